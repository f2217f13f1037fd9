# Partition clock pins and the root delay, then repair against the budgets that follow the tree
source [file join [file dirname [info script]] top_cts_report.tcl]
set ::top_clock $::env(TOP_CLOCK)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

proc input_terms_of_cell {inst} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_arrival {pin} {
  return [lindex [tree_arrival $pin $::top_clock] 2]
}

# mean midway arrival over the top's own registers, partitions left out, as the constraints count it
proc top_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $::top_clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set sum [expr {$sum + [pin_arrival $pin]}]
    incr count
  }
  if {!$count} {
    utl::error FLW 932 "no registers on $::top_clock"
  }
  return [expr {$sum / $count}]
}

# a register of the top's own, to measure the registers' tree by
proc top_register_pin {} {
  foreach pin [all_registers -rise_clock [get_clocks $::top_clock] -edge_triggered -clock_pins] {
    if {![get_property [get_property $pin instance] is_macro]} { return $pin }
  }
  utl::error FLW 932 "no registers on $::top_clock"
}

# Delay cells go in one at a time ahead of LOAD (an instance's input term), each legalized and
# measured at PROBE, while one more brings PROBE nearer TARGET. A cell that overshoots by more
# than the shortfall it mends comes out again. Returns the count and the arrival at PROBE.
proc add_delays {load probe target name limit} {
  set block [ord::get_db_block]
  set arrival [pin_arrival $probe]
  set step 10.0
  set count 0
  while {$target - $arrival > $step / 2} {
    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set cell [insert_buffer -buffer_cell $::delay_cell -load_pins $load_pin -location [instance_centre [$load getInst]] \
      -buffer_name $name -net_name $name]
    detailed_placement
    estimate_parasitics -placement
    set later [pin_arrival $probe]
    set step [expr {max(1.0, $later - $arrival)}]
    if {abs($later - $target) > abs($arrival - $target)} {
      set cell [$block findInst [get_full_name $cell]]
      set net [$load getNet]
      set feed [[lindex [input_terms_of_cell $cell] 0] getNet]
      $load disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $load connect $feed
      estimate_parasitics -placement
      set arrival [pin_arrival $probe]
      break
    }
    set_dont_touch [get_cells [get_full_name $cell]]
    set arrival $later
    if {[incr count] > $limit} {
      utl::error FLW 938 "$limit delay cells ahead of [$load getInst] did not reach [format %.1f $target] ps"
    }
  }
  return [list $count $arrival]
}

# delay cells ahead of a cell of the trunk, which is otherwise kept as it stands
proc delays_ahead_of {name probe target delay_name limit} {
  set cell [[ord::get_db_block] findInst $name]
  if {$cell eq "NULL"} {
    utl::error FLW 940 "no clock trunk cell $name"
  }
  unset_dont_touch [get_cells $name]
  set result [add_delays [lindex [input_terms_of_cell $cell] 0] $probe $target $delay_name $limit]
  set_dont_touch [get_cells $name]
  return $result
}

# Delay cells: the smallest LVT buffer that the flow may use. Hooks are sourced inside a proc, so
# what the procs above share is global.
set ::delay_cell ""
set least_area 1e30
foreach cell [get_lib_cells */BUF*_L] {
  if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
  if {[get_property $cell area] < $least_area} {
    set least_area [get_property $cell area]
    set ::delay_cell $cell
  }
}
if {$::delay_cell eq ""} {
  utl::error FLW 933 "no LVT buffer to build delays from"
}
utl::info FLW 934 "clock delays from [get_full_name $::delay_cell]"
report_tree_arrivals $::top_clock built

# The partition pins and the top's registers hang on trees of their own below the root. The later
# of the two sets the point: delay cells ahead of the other tree's own root bring its latest
# partition pin, or the registers' mean, to it. The partition pins then come early by their
# differences, and the builder's balance by the abstracts' clock tree arcs, which lie 9 to 15 ps
# above the latency with an ideal edge and more with a slow one, adds to that.
set latencies [join $::env(TOP_PARTITION_LATENCY)]
# A partition listed in TOP_PARTITION_OFFSET is balanced that many picoseconds after the mean, or
# before it if negative, as if its latency were that much shorter or longer.
set offsets [expr {[info exists ::env(TOP_PARTITION_OFFSET)] ? [join $::env(TOP_PARTITION_OFFSET)] : {}}]
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set module [[$inst getMaster] getName]
  if {![dict exists $latencies $module]} {
    utl::error FLW 936 "no clock latency given for $module ([$inst getName])"
  }
  set shift [expr {[dict exists $offsets $module] ? [dict get $offsets $module] : 0.0}]
  lappend partitions [list $inst [partition_clock_pin $inst $::top_clock] \
    [expr {[dict get $latencies $module] - $shift}]]
}
set top_mean [top_mean_arrival]
set latest -1e30
foreach entry $partitions {
  lassign $entry inst pin latency
  set offset [expr {[pin_arrival $pin] + $latency - $top_mean}]
  if {$offset > $latest} {
    set latest $offset
    set latest_pin $pin
  }
}
set probe [top_register_pin]
if {$latest > 0} {
  lassign [delays_ahead_of $::env(TOP_CLOCK_REGISTERS) $probe [expr {[pin_arrival $probe] + $latest}] \
    clock_registers_delay 20] count
  utl::info FLW 979 [format "partition pins %.1f ps late at the most; %d delay cells ahead of the registers' tree" \
    $latest $count]
} else {
  lassign [delays_ahead_of $::env(TOP_CLOCK_PARTITIONS) $latest_pin [expr {[pin_arrival $latest_pin] - $latest}] \
    clock_partitions_delay 20] count
  utl::info FLW 979 [format "partition pins %.1f ps early at the least; %d delay cells ahead of their tree" \
    [expr {-$latest}] $count]
}

# Each pin is then delayed until its arrival plus the published latency meets the mean arrival of
# the top's registers. The delays go ahead of the pin's own driver, which stays in the row nearest
# the pin, because the partition's latency was measured with the edge of such a driver. A pin that
# arrives late is only reported: moving its driver up the tree puts a long unbuffered wire on a
# net of the upper tree and makes it later still, and it slows every register on that net.
set top_mean [top_mean_arrival]
utl::info FLW 935 [format "mean arrival of the top's registers at %s: %.1f ps" $::env(TOP_CLOCK_CORNER) $top_mean]
foreach entry $partitions {
  lassign $entry inst pin latency
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set target [expr {$top_mean - $latency}]

  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || [llength [input_terms_of_cell $driver]] != 1} {
    utl::error FLW 943 "[get_full_name $pin] is not driven by a cell of the tree"
  }
  if {[llength [input_terms [$iterm getNet]]] > 1} {
    utl::error FLW 944 "[get_full_name $pin] shares its driver [$driver getName] with other loads"
  }
  lassign [add_delays [lindex [input_terms_of_cell $driver] 0] $pin $target [$inst getName]_clock_delay 20] \
    count arrival
  set offset [expr {$arrival + $latency - $top_mean}]
  utl::info FLW 939 [format "%s: clock pin %.1f ps, latency %.1f, offset %+.1f ps; driver %s, %d delay cells" \
    [$inst getName] $arrival $latency $offset [[$driver getMaster] getName] $count]
  if {$offset > $::env(TOP_CLOCK_BALANCE_PS)} {
    utl::warn FLW 977 [format "%s arrives %.1f ps late, over the %s ps that the balance allows" [$inst getName] \
      $offset $::env(TOP_CLOCK_BALANCE_PS)]
  }
}

# A chain of delay cells at the root, ahead of it, brings the mean arrival of the top's registers
# to TOP_CLOCK_ARRIVAL_PS. It delays the partition pins by as much, so their balance holds.
set probe [top_register_pin]
set start [pin_arrival $probe]
set aim [expr {$start + $::env(TOP_CLOCK_ARRIVAL_PS) - [top_mean_arrival]}]
lassign [delays_ahead_of $::env(TOP_CLOCK_ROOT) $probe $aim clock_delay 30] count arrival
utl::info FLW 942 [format "root delay %.1f ps in %d cells; mean arrival of the top's registers at %s: %.1f ps" \
  [expr {$arrival - $start}] $count $::env(TOP_CLOCK_CORNER) [top_mean_arrival]]
report_tree_arrivals $::top_clock balanced
foreach clock [all_clocks] {
  if {[get_name $clock] ne $::top_clock} { report_clock_spread [get_name $clock] balanced }
}

# The trunk gets the spacing rule that the builder gave the trees below it. Without it the router
# laid the same trunk wire at 93 um in one route and 119 um in another, and the root came 26 ps
# later.
set rule [[$block findNet $::env(TOP_CLOCK_REGISTERS)_out] getNonDefaultRule]
if {$rule eq "NULL"} {
  utl::warn FLW 984 "the builder gave $::env(TOP_CLOCK_REGISTERS)_out no spacing rule; the trunk keeps the default"
} else {
  set trunk_nets {}
  foreach cell [$block getInsts] {
    if {![regexp "^(clock_trunk_\\d+|clock_delay\\d*|$::env(TOP_CLOCK_ROOT))\$" [$cell getName]]} continue
    foreach term [$cell getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || !([$term isInputSignal] || [$term isOutputSignal])} continue
      if {[lsearch -exact $trunk_nets $net] < 0} { lappend trunk_nets $net }
    }
  }
  foreach net $trunk_nets { $net setNonDefaultRule $rule }
  utl::info FLW 985 "spacing rule [$rule getName] on [llength $trunk_nets] trunk nets"
}

# Port budgets follow the built tree: read the constraints again with the tree counted, then
# repair against them. The tree's cells stay as they are, since the builder ran without a skew
# limit (-max_skew 0), and the trunk and the delay cells are kept untouched.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

# The joint repair stops a few picoseconds above zero on the top's scan-in pins (RSZ-0064). A pass
# for hold alone on the legalized cells comes nearer the margin.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_tree_arrivals $::top_clock repaired

# Partition clock pins and the root delay, then repair against the budgets that follow the tree
set ::top_clock $::env(TOP_CLOCK)
set ::top_corner $::env(TOP_CLOCK_CORNER)
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# midway between early and late arrival of the rising clock at a pin, at TOP_CLOCK_CORNER
proc clock_arrival {pin} {
  with_output_to_variable report [list report_arrival -scene $::top_corner -digits 3 $pin]
  set head "($::top_clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    utl::error FLW 931 "no arrival of $::top_clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# mean arrival over the top's own registers, partitions left out, as the constraints count it
proc top_mean_arrival {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock [get_clocks $::top_clock] -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_macro]} continue
    set sum [expr {$sum + [clock_arrival $pin]}]
    incr count
  }
  if {!$count} {
    utl::error FLW 932 "no registers on $::top_clock"
  }
  return [expr {$sum / $count}]
}

proc input_terms {net} {
  set terms {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend terms $term }
  }
  return $terms
}

proc input_terms_of {inst} {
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

# tree cells that a move up the tree left without a load
proc remove_unloaded {net} {
  while {![llength [input_terms $net]] && ![llength [$net getBTerms]]} {
    set cell [driver_of $net]
    if {$cell eq "" || [llength [input_terms_of $cell]] != 1} return
    set feed [[lindex [input_terms_of $cell] 0] getNet]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
    set net $feed
  }
}

proc instance_centre {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# delay cells: the smallest LVT buffer that the flow may use
set delay_cell ""
set least_area 1e30
foreach cell [get_lib_cells */BUF*_L] {
  if {![get_property $cell is_buffer] || [get_property $cell dont_use]} continue
  if {[get_property $cell area] < $least_area} {
    set least_area [get_property $cell area]
    set delay_cell $cell
  }
}
if {$delay_cell eq ""} {
  utl::error FLW 933 "no LVT buffer to build delays from"
}
utl::info FLW 934 "clock delays from [get_full_name $delay_cell]"

# a buffer of the tree, for a pin whose driver serves other loads too
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match clkbuf* [$inst getName]] && [string match BUF* $master]} { dict incr counts $master }
}
if {![dict size $counts]} {
  utl::error FLW 944 "the tree has no buffers to copy"
}
set tree_buffer [lindex [get_lib_cells */[lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]] 0]

# The tree builder gives each partition clock pin a leaf of its own, but not at the depth that the
# partition's latency asks for: the partitions' flops came out about 95 ps ahead of the top's. Each
# pin is therefore delayed, or its driver moved up the tree, until the pin's arrival plus the
# partition's latency meets the mean arrival of the top's registers.
set latencies [join $::env(TOP_PARTITION_LATENCY)]
set top_mean [top_mean_arrival]
utl::info FLW 935 [format "mean arrival of the top's registers at %s: %.1f ps" $::top_corner $top_mean]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend partitions $inst }
}
foreach inst $partitions {
  set module [[$inst getMaster] getName]
  if {![dict exists $latencies $module]} {
    utl::error FLW 936 "no clock latency given for $module ([$inst getName])"
  }
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input"} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [lsearch -exact [get_name $clocks] $::top_clock] >= 0} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] != 1} {
    utl::error FLW 937 "[$inst getName] has [llength $clock_pins] pins on $::top_clock, not one"
  }
  set pin [lindex $clock_pins 0]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set target [expr {$top_mean - [dict get $latencies $module]}]

  # The pin keeps a strong driver of its own close by, since the partition's latency was measured
  # with a sharp edge at its pin. A delay cell at the pin itself would stand in the nearest row,
  # up to 80 um away across a channel, and its slow edge added up to 85 ps inside a bank.
  set driver [driver_of [$iterm getNet]]
  if {$driver eq "" || [llength [input_terms_of $driver]] != 1} {
    utl::error FLW 943 "[get_full_name $pin] is not driven by a cell of the tree"
  }
  if {[llength [input_terms [$iterm getNet]]] > 1} {
    set driver [insert_buffer -buffer_cell $tree_buffer -load_pins [get_full_name $pin] \
      -location [instance_centre $driver] -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock]
    set driver [$block findInst [get_full_name $driver]]
    detailed_placement
  }
  set driver_input [lindex [input_terms_of $driver] 0]
  estimate_parasitics -placement
  set arrival [clock_arrival $pin]

  # Late: the driver moves up the tree, past a buffer or a pair of inverters at a time.
  set levels 0
  while {$arrival > $target} {
    set net [$driver_input getNet]
    set inversions 0
    set climbed 0
    while {$climbed < 2} {
      set parent [driver_of $net]
      if {$parent eq "" || [llength [input_terms_of $parent]] != 1} break
      set net [[lindex [input_terms_of $parent] 0] getNet]
      incr climbed
      if {[string match *INV* [[$parent getMaster] getName]]} { incr inversions }
      if {$inversions % 2 == 0} break
    }
    if {$parent eq "" || $inversions % 2} break
    set left [$driver_input getNet]
    $driver_input disconnect
    $driver_input connect $net
    remove_unloaded $left
    incr levels $climbed
    estimate_parasitics -placement
    set arrival [clock_arrival $pin]
  }

  # Early: delay cells ahead of the driver, while one more brings the pin nearer the target. Each
  # is legalized before it is measured, since the tree's timing moves with the cell's place.
  set step 10.0
  set buffers 0
  set driver_pin "[$driver getName]/[[$driver_input getMTerm] getName]"
  while {$target - $arrival > $step / 2} {
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins $driver_pin -location [instance_centre $driver] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay]
    detailed_placement
    estimate_parasitics -placement
    set later [clock_arrival $pin]
    set step [expr {max(1.0, $later - $arrival)}]

    # a cell that overshoots by more than the pin was short comes out again
    if {abs($later - $target) > abs($arrival - $target)} {
      set cell [$block findInst [get_full_name $cell]]
      set net [$driver_input getNet]
      set feed [[lindex [input_terms_of $cell] 0] getNet]
      $driver_input disconnect
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $net
      $driver_input connect $feed
      estimate_parasitics -placement
      set arrival [clock_arrival $pin]
      break
    }
    set arrival $later
    if {[incr buffers] > 40} {
      utl::error FLW 938 "[$inst getName]: 40 delay cells did not reach the target"
    }
  }
  utl::info FLW 939 [format "%s: clock pin %.1f ps, latency %.1f, offset %+.1f ps; driver %s, %d levels up, %d delay cells" \
    [$inst getName] $arrival [dict get $latencies $module] [expr {$arrival + [dict get $latencies $module] - $top_mean}] \
    [[$driver getMaster] getName] $levels $buffers]
}

# A delay chain between the clock port and the tree's root, next to the root, brings the mean
# arrival of the top's registers to TOP_CLOCK_ARRIVAL_PS.
set source [lindex [get_property [get_clocks $::top_clock] sources] 0]
set port_net [[$block findBTerm [get_full_name $source]] getNet]
set loads [input_terms $port_net]
if {![llength $loads]} {
  utl::error FLW 940 "$::top_clock drives nothing"
}
set x 0.0
set y 0.0
foreach term $loads {
  lassign [pin_centre $term] term_x term_y
  set x [expr {$x + $term_x / [llength $loads]}]
  set y [expr {$y + $term_y / [llength $loads]}]
}
set probe [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
set start [clock_arrival $probe]
set shortfall [expr {$::env(TOP_CLOCK_ARRIVAL_PS) - $top_mean}]
set step 10.0
set buffers 0
set added 0.0
while {$shortfall - $added > $step / 2} {
  insert_buffer -buffer_cell $delay_cell -net [$port_net getName] -location [list $x $y] \
    -buffer_name clock_delay -net_name clock_delay
  detailed_placement
  estimate_parasitics -placement
  set now [expr {[clock_arrival $probe] - $start}]
  set step [expr {max(1.0, $now - $added)}]
  set added $now
  if {[incr buffers] > 60} {
    utl::error FLW 941 "60 delay buffers at the root did not reach $::env(TOP_CLOCK_ARRIVAL_PS) ps"
  }
}
utl::info FLW 942 [format "root delay %.1f ps in %d buffers; mean arrival of the top's registers at %s: %.1f ps" \
  $added $buffers $::top_corner [top_mean_arrival]]

# Port budgets follow the built tree: read the constraints again with the tree counted, then
# repair against them.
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

# The tree builder hangs each partition's clock pin on a leaf of its own, but not at the depth that
# the partition's own latency asks for: the partitions' flops came out about 95 ps ahead of the top's.
# Each clock pin therefore gets buffers of its own, or moves up the tree, until its arrival plus the
# partition's latency meets the mean arrival of the top's registers. A delay chain at the root then
# brings that mean to TOP_CLOCK_ARRIVAL_PS, the arrival to which the neighbours are balanced.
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

# partition clock pins
set latencies [join $::env(TOP_PARTITION_LATENCY)]
set top_mean [top_mean_arrival]
utl::info FLW 935 [format "mean arrival of the top's registers at %s: %.1f ps" $::top_corner $top_mean]
foreach inst [$block getInsts] {
  set module [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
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
  set pin_name [get_full_name $pin]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set target [expr {$top_mean - [dict get $latencies $module]}]
  set arrival [clock_arrival $pin]

  # late: up the tree, one buffer level at a time
  set levels 0
  while {$arrival > $target} {
    set driver ""
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set parent [[lindex [input_terms_of $driver] 0] getNet]
    $iterm disconnect
    $iterm connect $parent
    incr levels
    estimate_parasitics -placement
    set arrival [clock_arrival $pin]
  }

  # early: buffers of its own at the pin, while one more brings it nearer the target
  set step 10.0
  set buffers 0
  while {$target - $arrival > $step / 2} {
    insert_buffer -buffer_cell $delay_cell -load_pins $pin_name -location [pin_centre $iterm] \
      -buffer_name [$inst getName]_clock_delay -net_name [$inst getName]_clock_delay
    estimate_parasitics -placement
    set later [clock_arrival $pin]
    set step [expr {max(1.0, $later - $arrival)}]
    set arrival $later
    if {[incr buffers] > 40} {
      utl::error FLW 938 "[$inst getName]: 40 delay buffers did not reach the target"
    }
  }
  utl::info FLW 939 [format "%s: clock pin %.1f ps, latency %.1f, offset %+.1f ps; %d levels up, %d buffers" \
    [$inst getName] $arrival [dict get $latencies $module] [expr {$arrival + [dict get $latencies $module] - $top_mean}] \
    $levels $buffers]
}

# delay chain between the clock port and the tree's root, next to the root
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

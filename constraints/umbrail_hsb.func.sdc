# umbrail_hsb, functional mode (ps, fF)

# clocks
create_clock -name core_clk -period 690 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional operation holds scan_en at 0 (interface specification, Scan). Its tree reaches every
# scan flop's SE pin and cannot meet a functional budget; shift timing is checked in scan_shift.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# board drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets count from the mean clock arrival at our own port registers, not from the clock
# pin, through a reference register near that mean (specification, Port budgets).
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# neighbours balanced to the insertion limit
# The demapper and the LDPC decoder clock their registers at 640 ps at SS, the late arrival with
# the 5% derate, and at 415 ps at FF and 491 ps at TT by our tree's ratio to SS. Their early arrival
# is the same tree under the early derate. The timer counts their budgets from our reference
# register instead, so each budget moves by the gap between the two, where that makes it tighter.
set ::neighbour_late {slow 640 typical 491 typ 491 fast 415}
set ::neighbour_early_ratio [expr {0.95 / 1.05}]

# Early and late arrival of the rising clock at a pin, at one scene of the session.
proc ::clock_edge_at {pin clock scene} {
  with_output_to_variable report [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $report]
  if {$at < 0 || [scan [string range $report [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  return [list $early $late]
}

# The corner of each scene: sign-off and flat timing load one corner and name it in the environment,
# the flow loads its corners as scenes of their own names.
proc ::neighbour_corners {} {
  set scenes {}
  foreach scene [sta::scenes] {
    if {[catch {$scene name} name]} { set name $scene }
    lappend scenes $name
  }
  if {[llength $scenes] == 1 && [info exists ::env(SIGNOFF_ROLE)]} {
    return [list [lindex $scenes 0] $::env(SIGNOFF_ROLE)]
  }
  if {[llength $scenes] == 1 && [info exists ::env(FLAT_CORNER)]} {
    return [list [lindex $scenes 0] $::env(FLAT_CORNER)]
  }
  return [concat {*}[lmap scene $scenes { list $scene $scene }]]
}

# {late early}: how much later the neighbours launch and capture than the reference's late edge,
# and how much earlier than its early edge, each over the scenes loaded and never below 0. Before
# the tree the budgets count from the ideal edge and nothing moves.
proc ::neighbour_offsets {outside clock} {
  set at [lsearch -exact $outside -reference_pin]
  if {$at < 0} { return {0.0 0.0} }
  set reference [lindex $outside [expr {$at + 1}]]
  set later 0.0
  set earlier 0.0
  foreach {scene corner} [::neighbour_corners] {
    if {![dict exists $::neighbour_late $corner]} {
      error "no neighbour arrival for corner $corner of scene $scene"
    }
    lassign [::clock_edge_at $reference $clock $scene] early late
    set neighbour [dict get $::neighbour_late $corner]
    set later [expr {max($later, $neighbour - $late)}]
    set earlier [expr {max($earlier, $early - $neighbour * $::neighbour_early_ratio)}]
    puts [format "neighbour arrival %s: %.1f ps late, %.1f early; reference %s %.1f late, %.1f early" $corner \
      $neighbour [expr {$neighbour * $::neighbour_early_ratio}] [get_full_name $reference] $late $early]
  }
  return [list $later $earlier]
}
lassign [::neighbour_offsets $core_outside core_clk] neighbour_later neighbour_earlier
puts [format "neighbour offsets: %.1f ps later, %.1f ps earlier than the reference" $neighbour_later \
  $neighbour_earlier]

# Demapper and decoder ports count from the neighbour's edge. An input launched late leaves less
# for setup, one launched early less for hold; an output captured early needs more for setup, one
# captured late more for hold.
set neighbour_input_max [expr {$neighbour_later}]
set neighbour_input_min [expr {-$neighbour_earlier}]
set neighbour_output_max [expr {$neighbour_earlier}]
# The decoder's late capture is taken into the outputs' hold: their least delay falls by the gap.
# Run record 031 left it out, because its hold cells stalled detailed routing at the east end of
# the center strip while the router also buffered every net over the partitions for sharper edges
# (run record 033).
set neighbour_output_min [expr {-$neighbour_later}]

# demapper streams, west
set llr_in [get_ports {llr*_valid llr*_first llr*_data[*] llr*_geom[*]}]
set llr_out [get_ports {llr*_ready}]
set_input_delay {*}$core_outside -max [expr {310 + $neighbour_input_max}] $llr_in
set_input_delay {*}$core_outside -min [expr {0 + $neighbour_input_min}] $llr_in
set_output_delay {*}$core_outside -max [expr {310 + $neighbour_output_max}] $llr_out
set_output_delay {*}$core_outside -min [expr {0 + $neighbour_output_min}] $llr_out

# SCI descriptor, north
set desc_in [get_ports {desc_valid desc_data[*]}]
set desc_out [get_ports {desc_ready}]
set_input_delay {*}$core_outside -max 345 $desc_in
set_input_delay {*}$core_outside -min 0 $desc_in
set_output_delay {*}$core_outside -max 345 $desc_out
set_output_delay {*}$core_outside -min 0 $desc_out

# MAC events, north
set mac_out [get_ports {mac_evt_valid mac_evt_data[*]}]
set_output_delay {*}$core_outside -max 380 $mac_out
set_output_delay {*}$core_outside -min 0 $mac_out

# decoder request, east
set rd_req_in [get_ports {rd_req_valid rd_req_data[*]}]
set rd_req_out [get_ports {rd_req_ready}]
set_input_delay {*}$core_outside -max [expr {310 + $neighbour_input_max}] $rd_req_in
set_input_delay {*}$core_outside -min [expr {0 + $neighbour_input_min}] $rd_req_in
set_output_delay {*}$core_outside -max [expr {310 + $neighbour_output_max}] $rd_req_out
set_output_delay {*}$core_outside -min [expr {0 + $neighbour_output_min}] $rd_req_out

# decoder data, east
set rd_rsp_out [get_ports {rd_rsp_valid rd_rsp_last rd_rsp_miss rd_rsp_data[*]}]
set_output_delay {*}$core_outside -max [expr {280 + $neighbour_output_max}] $rd_rsp_out
set_output_delay {*}$core_outside -min [expr {0 + $neighbour_output_min}] $rd_rsp_out

# register ring, south, 40% of the ring period
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 1600 $ring_in
set_input_delay {*}$ring_outside -min 0 $ring_in
set_output_delay {*}$ring_outside -max 1600 $ring_out
set_output_delay {*}$ring_outside -min 0 $ring_out

# scan, south, 50% of the period of the chain's clock; chain 15 is the ring domain's
set scan_core_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_ring_in [get_ports {scan_in[15]}]
set scan_ring_out [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 345 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 345 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$ring_outside -max 2000 $scan_ring_in
set_input_delay {*}$ring_outside -min 0 $scan_ring_in
set_output_delay {*}$ring_outside -max 2000 $scan_ring_out
set_output_delay {*}$ring_outside -min 0 $scan_ring_out

# The chains do not shift in this mode. With scan_en at 0 every scan flop takes its D input, so
# scan_in reaches no register, and scan_out carries no defined value outside scan shift
# (interface specification, Scan). The timer still times the flops' SI pins and the partitions'
# abstract scan arcs against the core clock, which would put 500 um chain wires on a functional
# budget. Both ends are timed in scan_shift, and their hold is kept here.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# ring and core crossings
# The core copies of the ring registers and the ring's replies cross by a qualified four-phase
# req/ack handshake. Only req and ack pass two-flop synchronizers, and the data they qualify is
# held from before req until after ack, so no path between the clocks needs a cycle relation.
# A bound of one core period keeps data ahead of its synchronized req in both directions.
set_max_delay 690 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 690 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Hold between the clocks has no meaning, because their phase is free.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# resets
# Both resets are asynchronous at the pin and enter two-flop synchronizers of their own
# domain, so they get a bound on the wire and no cycle relation.
set_max_delay 690 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]

# The reset pins have no clock, so their hold is not checked.
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

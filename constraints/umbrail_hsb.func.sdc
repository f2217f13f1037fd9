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
# pin. The demapper, SCI decoder, LDPC decoder and MAC are balanced to the 640 ps insertion
# figure, so the tree must bring our port registers to just under 640 ps as well. At a lower
# arrival the difference comes off every input budget and is added to the hold that every
# output needs, and a budget counted from our own arrival does not show it.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# demapper streams, west
set llr_in [get_ports {llr*_valid llr*_first llr*_data[*] llr*_geom[*]}]
set llr_out [get_ports {llr*_ready}]
set_input_delay {*}$core_outside -max 310 $llr_in
set_input_delay {*}$core_outside -min 0 $llr_in
set_output_delay {*}$core_outside -max 310 $llr_out
set_output_delay {*}$core_outside -min 0 $llr_out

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
set_input_delay {*}$core_outside -max 310 $rd_req_in
set_input_delay {*}$core_outside -min 0 $rd_req_in
set_output_delay {*}$core_outside -max 310 $rd_req_out
set_output_delay {*}$core_outside -min 0 $rd_req_out

# decoder data, east
set rd_rsp_out [get_ports {rd_rsp_valid rd_rsp_last rd_rsp_miss rd_rsp_data[*]}]
set_output_delay {*}$core_outside -max 280 $rd_rsp_out
set_output_delay {*}$core_outside -min 0 $rd_rsp_out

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

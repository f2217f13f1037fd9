# hsb_stream, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# core_clk, on the partition's clk port
set period 690
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets: the top keeps 60% of the period on each side, counted from the registers' mean
# clock arrival. One set serves all four instances.
set outside [at_mean_arrival core_clk]
set budget [expr {0.6 * $period}]

# demapper stream, west edge
# At the top these inputs come straight from the die's edge with no delay at hold, and the top
# clocks us up to 76 ps later against them than our own run sees. Valid and first keep 30 ps of
# that hold delay here, which their shortest paths have room for without touching the longest.
# The top times valid, first and ready from the demapper's 640 ps, a few tens of picoseconds after
# our registers, so these three keep 64% of the period at the top's side, tighter than the 60%
# of the budget: at 60% the valid inputs missed setup at the top by 6.0 to 10.7 ps at sign-off
# and llr_ready by 2.2 ps in flat timing (run record 032_top_noise_cures).
set llr_control [get_ports {llr_valid llr_first}]
set_input_delay {*}$outside -max [expr {0.64 * $period}] $llr_control
set_input_delay {*}$outside -min -30 $llr_control
# Data and geometry bits go straight to one register each, where a hold delay here would cost the
# top more setup than its own hold cells do, so they keep the plain budget.
set llr_in [get_ports {llr_data[*] llr_geom[*]}]
set_input_delay {*}$outside -max $budget $llr_in
set_input_delay {*}$outside -min 0 $llr_in
set_output_delay {*}$outside -max [expr {0.64 * $period}] [get_ports llr_ready]
set_output_delay {*}$outside -min 0 [get_ports llr_ready]

# context table, east edge
set bind_in [get_ports {bind_ack bind_bg bind_ctx[*] bind_rv[*] bind_qm[*] bind_ncb[*] bind_zc[*]
  bind_f[*] bind_exp[*] bind_pages[*] bind_cov_valid[*] bind_cov_start[*] bind_cov_len[*]}]
set bind_out [get_ports {bind_req bind_geom[*] done_valid done_ctx[*] done_rv[*] done_start[*] done_len[*]}]
set_input_delay {*}$outside -max $budget $bind_in
set_input_delay {*}$outside -min 0 $bind_in
set_output_delay {*}$outside -max $budget $bind_out
set_output_delay {*}$outside -min 0 $bind_out

# crossbar, east edge
set request_in [get_ports {req_grant[*]}]
set request_out [get_ports {req_valid req_bank[*] req_addr[*] req_mask[*] req_old[*] req_data[*]
  req_ctx[*] req_exp[*]}]
# The crossbar's grant reaches our pins up to 469 ps into the cycle, so the top keeps 68% here.
set_input_delay {*}$outside -max [expr {0.68 * $period}] $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0 $request_out

# reset and run, north edge
set control_in [get_ports {rst_n core_run}]
# The reset and run wires cross the top and arrive up to 514 ps into the cycle, so the top keeps
# 75% here.
set_input_delay {*}$outside -max [expr {0.75 * $period}] $control_in
set_input_delay {*}$outside -min 0 $control_in

# scan, north edge
set test_in [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $budget [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]

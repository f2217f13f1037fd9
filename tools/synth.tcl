# gatesyn script shared by every level; tools.mk passes the level's settings in the environment
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(SYNTH_THREADS)

# libraries: LVT first, since the first file sets the units and the flops' flavour, then SLVT, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
flow_source $::env(SYNTH_RC_TCL)

# cells
# DFFHQx4 has no scan twin and the falling-edge, latch and asynchronous flops none either, so every
# register maps to DFFHQN and the layout swaps it for SDFH. Scan flops come only from that swap, and
# clock gates only from the RTL.
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port
set_port_buffer BUFx2_ASAP7_75t_L

# registers
# Keep every register as written, constant and equal ones too, storing its own value, so that the
# sign-off RTL check, the equivalence check and the scan chain see the RTL's registers.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources and constraints
read_rtl -top $top -unit_per_file {*}$::env(SYNTH_FILES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# The RTL instantiates each clock gate on purpose; one whose enable is tied would otherwise be
# removed.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# A level may set the clock tree's estimated latency; 0 times its ports as the constraints write them.
# It may also keep a share of the period free on paths whose wires cross its die (SYNTH_FIGURES).
set figures {}
if {[info exists ::env(SYNTH_TREE_LATENCY)] && $::env(SYNTH_TREE_LATENCY) ne ""} {
  lappend figures latency $::env(SYNTH_TREE_LATENCY)
}
if {[info exists ::env(SYNTH_FIGURES)] && $::env(SYNTH_FIGURES) ne ""} {
  lappend figures {*}$::env(SYNTH_FIGURES)
}
if {[llength $figures]} {
  set_layout_estimate -figures $figures
}

# The inner stages and their register ladder go beside the netlist for the equivalence check, which
# pairs registers through them. Writing them leaves the netlist as it is.
set stages [file join [file dirname $out] stages]
file delete -force $stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $stages

# results
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 20 > $reports/synth_paths.txt
report_checks -path_count 5 > $reports/synth_checks.txt
write_register_record $reports/synth_registers.tsv
write_netlist $out

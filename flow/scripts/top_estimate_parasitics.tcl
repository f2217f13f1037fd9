# Netlist and estimated SPEF of the clock-tree database, for flat timing before the top routes
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set kind $::env(TOP_ESTIMATE)
# global_routing takes a trial route with congestion allowed; placement takes Steiner trees
if {$kind eq "global_routing"} {
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_estimate.rpt -verbose
} elseif {$kind ne "placement"} {
  utl::error FLW 921 "TOP_ESTIMATE must be placement or global_routing, not $kind"
}
set_propagated_clock [all_clocks]
estimate_parasitics -$kind -spef_file $::env(RESULTS_DIR)/estimate_$kind.spef
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/estimate_$kind.v

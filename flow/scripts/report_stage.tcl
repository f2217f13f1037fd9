# Timing of a saved stage at each corner, with wires estimated from the placement or read from
# the extracted SPEF
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_DB) $::env(REPORT_SDC)
if {$::env(REPORT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  read_spef $::env(RESULTS_DIR)/$::env(REPORT_SPEF)
} else {
  estimate_parasitics -placement
}

puts "all corners"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach corner $::env(CORNERS) {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -group_path_count 1 -format end -digits 1
}
report_checks -path_delay max -corner slow -group_path_count 6 -endpoint_path_count 1 -fields {fanout capacitance slew} -digits 1
report_checks -path_delay max -corner slow -group_path_count 40 -format end -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

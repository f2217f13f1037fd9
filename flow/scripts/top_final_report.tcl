# Final timing at each corner

# The stock report reads the SPEF once for both corners, which left hold at the fast corner some
# picoseconds off sign-off's, so it is read again for each corner.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
foreach corner $::env(CORNERS) {
  puts "final timing, corner $corner"
  report_checks -path_delay max -scenes $corner -group_path_count 1 -format end -digits 1
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1
}
report_checks -path_delay min -scenes fast -digits 1 -fields {slew capacitance}
report_check_types -max_slew -max_capacitance -violators

# Top grid: the stock rails and M5/M6 straps under the logic, and an M7, M8 and M9 mesh over
# the whole core that reaches the banks' M6 supply pins through M7.

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# standard cell grid
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.300}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Over the logic and the banks alike: 0.544 um M7 straps, a pair every 10.8 um, which take 20
# of the 169 M7 tracks in that pitch.
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset {2.0}

# Every 16 um bump pad covers an M9 strap of its own net at a pitch of 14 um per net.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {5.4} -pitch {14.0} -offset {3.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {5.4} -pitch {14.0} -offset {3.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; V8 arrays break the GDS wire check.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that pass over them
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {hsb_bank hsb_stream} \
  -orient {R0 R180 MX MY} -halo {2.0 4.0 2.0 4.0}
add_pdn_connect -grid {bank} -layers {M6 M7} -cut_pitch 0.078

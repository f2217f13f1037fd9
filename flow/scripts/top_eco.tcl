# Timing ECO on a routed level: repair on extracted parasitics, legalize, route again incrementally
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
file mkdir $::env(ECO_DIR)
# The router's own settings (ROUTER_SETTINGS_TCL, from the make rules), which the routed database
# keeps already, read again so that they hold whatever stage the database comes from; the file
# gives each one's reason.
if {![info exists ::env(ROUTER_SETTINGS_TCL)] || ![file readable $::env(ROUTER_SETTINGS_TCL)]} {
  utl::error FLW 904 "ROUTER_SETTINGS_TCL names no readable file"
}
source $::env(ROUTER_SETTINGS_TCL)
set block [ord::get_db_block]

# Each corner reads the SPEF on its own, since one read for both left hold at the fast corner off
# sign-off's (see the final report hook).
define_process_corner -ext_model_index 0 X
proc extract_and_report {stage} {
  set spef $::env(ECO_DIR)/$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  puts [format "ECO %s: setup WNS %.1f ps, TNS %.2f ns; hold WNS %.1f ps, TNS %.3f ns" $stage \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e9}]]
  unset_case_analysis [get_ports scan_en]
  puts [format "ECO %s, scan_en free: %d pins over their slew limit, %d over their capacitance limit" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  set_case_analysis 0 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min_max -scenes $corner -group_path_count 5 -format end -digits 1
  }
}

# Signal nets with two or more pins and no wire, as the router left them
proc unrouted_nets {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  return $unrouted
}

# markers in the router's report of the violations left at its end
proc drc_markers {report} {
  if {![file readable $report]} {
    utl::error FLW 960 "the router wrote no violation report $report"
  }
  set stream [open $report]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

proc check_routing {report} {
  set markers [drc_markers $report]
  set unrouted [unrouted_nets]
  puts "ECO routing: $markers router DRC markers, [llength $unrouted] unrouted nets"
  if {$markers > 0} {
    puts "ECO FAIL: $markers router DRC markers left, see $report"
  }
  if {[llength $unrouted] > 0} {
    puts "ECO FAIL: [llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
  }
  if {$markers > 0 || [llength $unrouted] > 0} {
    utl::error FLW 961 "the ECO's route is not clean"
  }
}

# The router may end with a few markers on the routed level (its report ECO_ROUTE_DRC_IN), and
# extraction refuses a layout with a short. The nets of each marker lose their wires and are routed
# again, incrementally, as many times as ECO_ROUTE_CALLS allows: a further call of the router on
# the wires as they stood left one short of two nets beside a stream's pins in place.
proc marker_nets {report} {
  set stream [open $report]
  set nets [lsort -unique [regexp -all -inline {net:\S+} [read $stream]]]
  close $stream
  return [lmap name $nets { string range $name 4 end }]
}
set route_calls_in 0
set drc_in $::env(ECO_DIR)/route_drc_in.rpt
file copy -force $::env(ECO_ROUTE_DRC_IN) $drc_in
while {[drc_markers $drc_in] > 0 && $route_calls_in < $::env(ECO_ROUTE_CALLS)} {
  incr route_calls_in
  set nets [marker_nets $drc_in]
  puts "ECO routing of the routed level: call $route_calls_in, from [drc_markers $drc_in] markers on nets [join $nets]"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_in -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
if {[drc_markers $drc_in] > 0} {
  utl::error FLW 907 "the routed level keeps [drc_markers $drc_in] router DRC markers, see $drc_in"
}

# The constraints are read once the routed parasitics are in. The demapper and decoder budgets
# move by the gap between the neighbours' edge and a reference register's, which the tree stage
# measured on placement parasitics; routed, that register's arrival at FF came 10 ps earlier.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_DIR)/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_DIR)/routed.spef
}
set ::clock_tree_built 1
source $::env(ECO_SDC_IN)
set_propagated_clock [all_clocks]

# timing before
remove_fillers
extract_and_report before

# The clock trees, balanced on estimated wires, are evened out on the routed ones first, by the
# router's own step in ROUTER_ECO_TREE_TCL, when ECO_TREE_MAX_SKEW gives a limit. The repairs
# below then work on the trees as they will stay.
if {[env_var_exists_and_non_empty ECO_TREE_MAX_SKEW]} {
  if {![info exists ::env(ROUTER_ECO_TREE_TCL)] || ![file readable $::env(ROUTER_ECO_TREE_TCL)]} {
    utl::error FLW 905 "ROUTER_ECO_TREE_TCL names no readable file"
  }
  source $::env(ROUTER_ECO_TREE_TCL)
  remove_fillers
  extract_and_report tree
}

# The repairs do not place the die again, so that the incremental route takes in only the cells
# that they add, move or resize.
global_route -start_incremental

# The repair at global routing pads the input ports into the partitions on estimated wires, and
# routed, the llr valid ports kept 6 to 15 ps of hold over the margin at the fast corner while they
# missed setup by 60 to 90 ps at the slow one. Where such a path misses setup, its hold cells are
# taken out from the port's end as long as their delay at the fast corner fits in the hold above
# the margin. The last cell before the pin stays, as the port's buffer.
set trimmed {}
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL"} continue
  set cells {}
  set load ""
  while {$load eq ""} {
    set iterms {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend iterms $iterm }
    }
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] > 1} break
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set load [get_pins [$iterm getName /]]
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend cells $inst
    set net [[$inst findITerm Y] getNet]
  }
  if {$load eq "" || [llength $cells] < 2} continue
  if {[get_property $load slack_max] >= $::env(ECO_SETUP_MARGIN)} continue
  set spare [expr {[get_property $load slack_min] - $::env(ECO_HOLD_MARGIN)}]
  set names {}
  foreach inst [lrange $cells 0 end-1] next [lrange $cells 1 end] {
    if {![string match hold* [$inst getName]]} continue
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins [$next getName]/A] arrival_min_$edge] \
        - [get_property [get_pins [$inst getName]/A] arrival_min_$edge])}]
    }
    if {$delay > $spare} break
    set spare [expr {$spare - $delay}]
    lappend names [$inst getName]
  }
  if {[llength $names]} {
    remove_buffers {*}$names
    set gone 0
    foreach name $names {
      if {[$block findInst $name] eq "NULL"} { incr gone }
    }
    lappend trimmed [get_full_name $port]:$gone
  }
}
puts "ECO hold cells trimmed on port paths that miss setup: [llength $trimmed] ports, [lrange $trimmed 0 9]"

# The same holds for a port's branch that ends at a top register, and for an output port: the hold
# repair on estimated wires padded the accepted key's registers with seven cells each, and routed
# they kept over 40 ps of hold at the fast corner while they missed setup by 39 ps at the slow one.
# A chain of hold cells that each drive only the next is taken out from the endpoint's end while
# its fast delay fits in the endpoint's hold above the margin.
set chained 0
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
                -slack_max $::env(ECO_SETUP_MARGIN)] {
  set pin [get_property $path endpoint]
  set bterm [$block findBTerm [get_full_name $pin]]
  if {$bterm ne "NULL"} {
    # an output port, whose hold cells stand between its register and the pin
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
  } else {
    if {[get_property $pin direction] ne "input"} continue
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]} continue
    set net [$iterm getNet]
  }
  set spare [expr {[get_property $pin slack_min] - $::env(ECO_HOLD_MARGIN)}]
  set names {}
  while {$net ne "NULL" && $spare > 0} {
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
      if {[$term isInputSignal]} { incr loads }
    }
    if {$driver eq "" || $loads != 1 || ![string match hold* [$driver getName]]} break
    set input [$driver findITerm A]
    set delay 0.0
    foreach edge {rise fall} {
      set delay [expr {max($delay, [get_property [get_pins [$driver getName]/Y] arrival_min_$edge] \
        - [get_property [get_pins [$driver getName]/A] arrival_min_$edge])}]
    }
    if {$delay > $spare} break
    set spare [expr {$spare - $delay}]
    lappend names [$driver getName]
    set net [$input getNet]
  }
  if {[llength $names]} {
    remove_buffers {*}$names
    incr chained [llength $names]
  }
}
puts "ECO hold cells trimmed ahead of registers that miss setup: $chained"

# The hold repair pads no net that runs straight from an input port to a partition pin. Each such
# net that misses hold gets a buffer first, in the nearest free row, which the repair can pad. Where
# that row is so far off that the net misses setup, the buffer is taken out again. remove_buffers
# without a name would strip every buffer of the design, the clock tree's too.
set kept 0
set refused 0
foreach port [all_inputs -no_clocks] {
  set net [$block findNet [get_full_name $port]]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} continue
  set iterm [lindex [$net getITerms] 0]
  if {![[[$iterm getInst] getMaster] isBlock]} continue
  set load [get_pins [$iterm getName /]]
  if {[get_property $load slack_min] >= $::env(ECO_HOLD_MARGIN)} continue
  set buffer [get_full_name [insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) \
    -buffer_name eco_port]]
  if {[get_property $load slack_max] >= $::env(ECO_SETUP_MARGIN)} {
    incr kept
  } elseif {$buffer ne ""} {
    remove_buffers $buffer
    incr refused
  }
}
puts "ECO port buffers: $kept kept, $refused taken out again for setup"

# Every port that switches needs a buffer of its own. The repairs before the tree may take one out
# for setup (desc_valid on the layout of 5cd2fe1), so each port net that reaches anything but one
# buffer gets one back here, ahead of the repairs, which then see it. Outputs tied to a constant
# do not switch and keep their tie cell.
set restored {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} continue
  set master [[[lindex $iterms 0] getInst] getMaster]
  if {[llength $iterms] == 1 && [string match BUF* [$master getName]]} continue
  if {[llength $iterms] == 1 && [string match TIE* [$master getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $::env(ECO_PORT_BUFFER) -buffer_name eco_port_restore
  lappend restored [$bterm getName]
}
puts "ECO port buffers restored: [llength $restored] [lrange $restored 0 9]"

# The repairs after the tree can leave a driver too weak for its loads on the scan enable's tree
# (a BUFx2 drove eight BUFx12f in one layout, 388 ps of slew at SS against 320). The functional
# constraints hold scan_en at 0, so the timer sees no slew there, though scan shift needs it. The
# slew and load repair runs with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_placing_again
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_placing_again

# The hold cells can leave a slow edge behind them, so the slew and load repair runs once more,
# again with the scan enable free. It judges the wires that the route adds or moves by estimate:
# on one layout a bank port's register passed there and then saw 321.2 ps at SS against the limit
# of 320 once routed and extracted (run record 033), so this repair keeps a margin below the limits.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
global_route -end_incremental

# route the touched nets
set drc_report $::env(ECO_DIR)/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

# A call that ends with markers left can be followed by another, which goes on from its wires. On the
# third outline one call left 37 markers at the gather's hold cells.
set route_calls 1
while {[drc_markers $drc_report] > 0 && $route_calls < $::env(ECO_ROUTE_CALLS)} {
  incr route_calls
  puts "ECO routing: call $route_calls, from [drc_markers $drc_report] markers"
  detailed_route -output_drc $drc_report -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1
}
filler_placement $::env(FILL_CELLS)
check_placement

# The check's own case strips one net of its wire, as the router would leave an unrouted net.
if {[env_var_exists_and_non_empty ECO_CASE_UNROUTE]} {
  odb::dbWire_destroy [[$block findNet $::env(ECO_CASE_UNROUTE)] getWire]
}
check_routing $drc_report

extract_and_report after
report_design_area
write_db $::env(ECO_DB_OUT)

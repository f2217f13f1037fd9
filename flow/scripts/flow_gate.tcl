# Gate on a saved stage: constraints that match nothing, unconstrained endpoints, macro placement,
# supply connections, unrouted nets and slack. flow/check_flow_gate.py reads the lines marked GATE.
source $::env(SCRIPTS_DIR)/load.tcl

# The level's own constraints, copied beside the database, are read twice: first with ideal clocks,
# then again below once the clocks are propagated.
load_design $::env(GATE_DB) gate.sdc

set block [ord::get_db_block]

# macros: placed, fixed, inside the core, with no overlap, in an orientation that keeps M4 pins horizontal
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "GATE macro_status $name [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    puts "GATE macro_orient $name [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE macro_outside $name"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "GATE macro_overlap [[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
puts "GATE macros [llength $macros]"

# every supply pin of every instance on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      puts "GATE supply_open [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "GATE supply_pins $supply_pins"

# signal nets with two or more pins carry wires once routed
if {$::env(GATE_ROUTED)} {
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      puts "GATE unrouted [$net getName]"
    } else {
      incr routed
    }
  }
  puts "GATE routed_nets $routed"
}

# Timing with extracted parasitics where the stage has them. The constraints are read again once
# the clocks are propagated, as the flow reads them after the tree, so that the port budgets count
# from the registers' mean arrival; their warnings stand between the markers. A placed stage has
# no tree yet, so its clocks stay ideal.
set tree_built $::env(GATE_ROUTED)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built $tree_built
# A first timing pass here, so that the analysis's own notes (tied pins of a partition model) come
# ahead of the markers and only the constraints' warnings stand between them.
report_worst_slack -max
puts "GATE sdc begin"
read_sdc $::env(GATE_SDC)
puts "GATE sdc end"
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# Endpoints without a clock check; one that a path-delay exception times (the asynchronous reset
# pins' set_max_delay) still has a path, so only endpoints with no path at all count.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set unconstrained_report [sta::redirect_string_end]
set listed 0
foreach line [split $unconstrained_report "\n"] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match "Warning:*" $pin_name]} {
    continue
  }
  incr listed
  # an input port that drives nothing (a reserved bit) has no path to time
  set bterm [$block findBTerm $pin_name]
  if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" \
      && ([$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0)} {
    puts "GATE unloaded_input $pin_name"
    continue
  }
  set pins [get_pins -quiet $pin_name]
  if {[llength $pins] == 0} {
    set pins [get_ports -quiet $pin_name]
  }
  if {[llength $pins] == 0} {
    puts "GATE unconstrained_unknown $pin_name"
  } elseif {[llength [find_timing_paths -to $pins -path_delay max]] == 0} {
    puts "GATE unconstrained_pin $pin_name"
  } else {
    puts "GATE exception_timed $pin_name"
  }
}
puts "GATE unconstrained_listed $listed"
puts "GATE setup [sta::format_time [sta::worst_slack_cmd max] 1]"
puts "GATE hold [sta::format_time [sta::worst_slack_cmd min] 1]"
puts "GATE end"

# SRAM clock pins on the register tree: each is driven by a buffer of the tree, not by a gate
# and not straight from the port.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm $::env(MACRO_CLOCK_PIN)] getNet]
  set driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [[$term getInst] getName] }
  }
  if {![string match clkbuf* $driver]} {
    utl::error FLW 951 "[$inst getName] clock on [$net getName] is not driven by the tree"
  }
  utl::info FLW 952 "[$inst getName] clock from $driver"
}

# Port budgets follow the built tree: read the constraints again with the tree counted, then
# repair against them.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

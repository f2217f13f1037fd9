# Each SRAM clock pin goes onto the leaf net of the nearest tree buffer that clocks registers
# straight from the SRAM's own clock, never from behind a clock gate.
set block [ord::get_db_block]

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return [$term getNet] }
  }
  return NULL
}

# The clock net above a tree buffer, passing up through the tree's own buffers.
proc tree_root {inst} {
  while 1 {
    set input NULL
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { set input [$term getNet] }
    }
    if {$input eq "NULL"} { return NULL }
    set driver NULL
    foreach term [$input getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq "NULL" || ![string match clkbuf* [$driver getName]]} { return $input }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  foreach term [$net getITerms] {
    if {[regexp {^(SDFH|DFFHQN)} [[[$term getInst] getMaster] getName]]} {
      lappend leaves [list $inst $net [tree_root $inst]]
      break
    }
  }
}
foreach entry $::macro_clock_pins {
  lassign $entry macro root
  set pin [$macro findITerm $::env(MACRO_CLOCK_PIN)]
  lassign [$pin getAvgXY] found px py
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf buffer net top
    if {$top ne $root} continue
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 953 "no leaf of the [$root getName] tree clocks registers directly"
  }
  $pin connect $best
  utl::info FLW 952 "[$macro getName] clock on [$best getName]"
}

# Port budgets follow the built tree: read the constraints again with the tree counted, then
# repair against them.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement

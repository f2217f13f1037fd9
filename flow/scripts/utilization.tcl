# Utilization as the floorplan counts it: standard cells, taps included, over the rows, which are
# the core less the macros and their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows [expr {$rows + [$box dx] * double([$box dy])}]
}
set cells 0.0
set count 0
set macros 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {![$master isFiller]} {
    set cells [expr {$cells + $area}]
    incr count
  }
}
set die [$block getDieArea]
set core [$block getCoreArea]
set um2 [expr {double($dbu) * $dbu}]
puts [format "utilization: cells %d, cell area %.1f um2, row area %.1f um2, macro area %.1f um2, core %.1f um2, die %.2f x %.2f um" \
  $count [expr {$cells / $um2}] [expr {$rows / $um2}] [expr {$macros / $um2}] [expr {[$core dx] * double([$core dy]) / $um2}] \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts [format "utilization: %.1f%%" [expr {100.0 * $cells / $rows}]]

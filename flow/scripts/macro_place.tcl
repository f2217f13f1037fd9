# SRAMs in facing pairs along the south edge of the core: the left one of each pair mirrored (MY),
# so that both turn their pins into the shared channel between them. Pairs stand back to back and
# the row of pairs is centred, which leaves the north of the core to the logic.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match $::env(MACRO_INSTANCES) [$inst getName]]} {
    lappend macros $inst
  }
}
set macros [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] % 2} {
  utl::error FLW 911 "[llength $macros] macros match $::env(MACRO_INSTANCES); pairs need an even number"
}

set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set pair_width [expr {2 * $width + $::env(MACRO_CHANNEL)}]
set pairs [expr {[llength $macros] / 2}]
set row_width [expr {$pairs * $pair_width}]
if {$row_width > $core_width} {
  utl::error FLW 912 "SRAM pairs need $row_width um, the core is $core_width um wide"
}
set x [expr {$core_left + ($core_width - $row_width) / 2}]

foreach {left right} $macros {
  place_macro -macro_name [$left getName] -location [list $x $core_bottom] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $width + $::env(MACRO_CHANNEL)}] $core_bottom] -orientation R0
  set x [expr {$x + $pair_width}]
}

foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Partitions by query. The stream units stand in a column TOP_BAND_UM east of the core's west edge,
# beyond the west band, stream 0 at the north end beside its port pins, with channels of
# TOP_CHANNEL_UM. The banks stand in two columns of four, TOP_WEST_UM east of the streams and
# TOP_SPINE_UM apart, with channels of TOP_BANK_CHANNEL_UM, bank k in column k / 4 (west first)
# and row k % 4 (north first). Rows 1 and 2 stand TOP_CENTER_UM apart, which leaves the center
# strip between them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set left [expr {[$core xMin] / double($dbu) + $::env(TOP_BAND_UM)}]
set bottom [expr {[$core yMin] / double($dbu)}]
set top [expr {[$core yMax] / double($dbu)}]
set channel $::env(TOP_CHANNEL_UM)

proc partitions {pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# R0 everywhere: stream inputs and bank write pins face west, readout pins east.
proc put {name x y} {
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  puts [format "partition %s at %.3f %.3f R0" $name $x $y]
}

# Stream units, centerd on the core's height. place_macro moves a stream onto a 2.16 um grid in
# y, so the pitch is rounded up to that grid first, or a channel can come out 0.44 um narrower
# than TOP_CHANNEL_UM. The channels between streams are then 9.72 um.
set streams [partitions u_stream*]
if {[llength $streams]} {
  lassign [size_of [lindex $streams 0]] width height
  set count [llength $streams]
  set grid 2.16
  set step [expr {ceil(($height + $channel) / $grid - 1e-6) * $grid}]
  set stack [expr {($count - 1) * $step + $height}]
  set start [expr {floor(($top - ($top - $bottom - $stack) / 2.0 - $height) / $grid) * $grid}]
  foreach name $streams {
    set index [regsub {^u_stream} $name {}]
    put $name $left [expr {$start - $index * $step}]
  }
}

# banks
set banks [partitions u_bank*]
if {[llength $banks] != 8} {
  utl::error FLW 901 "expected eight u_bank* partitions, found [llength $banks]"
}
lassign [size_of [lindex $banks 0]] width height
set west [expr {$left + $::env(TOP_WEST_UM)}]
set south [expr {$bottom + $::env(TOP_SOUTH_UM)}]
set bank_channel [expr {[info exists ::env(TOP_BANK_CHANNEL_UM)] ? $::env(TOP_BANK_CHANNEL_UM) : $channel}]

# Rows 0 and 1 of each column stand above the center strip, rows 2 and 3 below it.
set center [expr {$::env(TOP_CENTER_UM) - $bank_channel}]
foreach name $banks {
  set index [regsub {^u_bank} $name {}]
  set row [expr {$index % 4}]
  set x [expr {$west + ($index / 4) * ($width + $::env(TOP_SPINE_UM))}]
  set y [expr {$south + (3 - $row) * ($height + $bank_channel) + ($row < 2 ? $center : 0.0)}]
  put $name $x $y
}

# Share of the standard-cell area taken by hold buffers, against the limit in HOLD_AREA_LIMIT (%).
# Hold repair names its buffers holdN. A database without any is taken as an error, because every
# layout of this block needs some and a rename in the repair would otherwise read as 0%.
proc fail {id message} {
  puts "HOLD AREA FAIL: $message"
  utl::error FLW $id $message
}

if {![file readable $::env(DB_IN)]} {
  fail 960 "$::env(DB_IN) cannot be read"
}
read_db $::env(DB_IN)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail 961 "$::env(DB_IN) holds no design"
}

set cells 0.0
set hold 0.0
set count 0
set masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set cells [expr {$cells + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold [expr {$hold + $area}]
    incr count
    dict incr masters [$master getName]
  }
}
if {$cells == 0} {
  fail 962 "$::env(DB_IN) holds no standard cells"
}
if {$count == 0} {
  fail 963 "$::env(DB_IN) holds no hold buffers"
}

set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set share [expr {100.0 * $hold / $cells}]
dict for {name number} $masters {
  puts [format "hold buffers: %5d %s" $number $name]
}
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 cell area, %.2f%% (limit %s%%)" \
  $count [expr {$hold / $um2}] [expr {$cells / $um2}] $share $::env(HOLD_AREA_LIMIT)]
if {$share >= $::env(HOLD_AREA_LIMIT)} {
  fail 964 [format "hold buffers take %.2f%% of the cell area, the limit is %s%%" $share $::env(HOLD_AREA_LIMIT)]
}
puts [format "HOLD AREA PASS: %.2f%% of the cell area, limit %s%%" $share $::env(HOLD_AREA_LIMIT)]

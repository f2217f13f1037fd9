# Routing layers and blockages of a level, ahead of global routing
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {[info exists ::env(SIGNAL_TOP_LAYER)] && $::env(SIGNAL_TOP_LAYER) ne ""} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(SIGNAL_TOP_LAYER)
  puts "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(SIGNAL_TOP_LAYER)"
}

if {[info exists ::env(ROUTE_BLOCKAGES)]} {
  foreach blockage $::env(ROUTE_BLOCKAGES) {
    lassign $blockage name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      utl::error FLW 975 "ROUTE_BLOCKAGES names no layer $name"
    }
    odb::dbObstruction_create $block $layer [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    puts "routing blockage on $name from ($x1, $y1) to ($x2, $y2) um"
  }
}

# Before the global placement, with the pins placed: registers held beside the output ports that
# they serve, such as the MAC event registers, which the context table in the center strip feeds,
# and beside the input ports that feed them through buffers alone, such as the descriptor queue's
# input register, which loads every cycle.
source [file dirname [info script]]/top_hold.tcl
hold_registers port
hold_registers input

# The context table and the descriptor queue stay in the center strip east of the west strip. With
# the readout queue's key compares the placer drew about 2,000 of the table's cells and half the
# queue into the west strip, the crossbar's place, and the crossbar's own nets then took detours of
# up to 300 um there (setup -278 ps routed). Their named cells form a group in a region that covers
# the center strip from the west column of banks to the core's east edge. Registers held beside
# their ports above stay out of the group.
set block [ord::get_db_block]
set banks_left {}
set strip_low {}
set strip_high {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "hsb_bank"} continue
  set box [$inst getBBox]
  if {$banks_left eq "" || [$box xMin] < $banks_left} { set banks_left [$box xMin] }
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    if {$strip_low eq "" || [$box yMax] > $strip_low} { set strip_low [$box yMax] }
  } elseif {$strip_high eq "" || [$box yMin] < $strip_high} {
    set strip_high [$box yMin]
  }
}
set region [odb::dbRegion_create $block center_strip]
odb::dbBox_create $region $banks_left $strip_low [[$block getCoreArea] xMax] $strip_high
set group [odb::dbGroup_create $region center_strip]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_ctx_table.* $name] && ![string match u_desc_queue.* $name]} continue
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}} continue
  $group addInst $inst
  incr members
}
utl::info FLW 906 [format "center strip region %.2f to %.2f um in x, %.2f to %.2f um in y: %d cells of the table and the descriptor queue" \
  [expr {$banks_left / double([$block getDbUnitsPerMicron])}] \
  [expr {[[$block getCoreArea] xMax] / double([$block getDbUnitsPerMicron])}] \
  [expr {$strip_low / double([$block getDbUnitsPerMicron])}] [expr {$strip_high / double([$block getDbUnitsPerMicron])}] $members]

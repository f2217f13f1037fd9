# scan_en reaches every scan flop, and so do the reset copies. A fanout limit for the repair that
# follows gives such nets a buffer tree; the limit binds no other net of this design.
set_max_fanout 24 [current_design]

# The registers held beside partition pins through global placement may move again, so that the
# repair can size them and the legalizer can make room.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}

# The llr ports feed the stream partitions directly, 13 um away across the die margin, which has no
# rows. Their port buffers stand in the first rows east of the streams and drag each such net round
# the partition and back, so they are taken out again.
set block [ord::get_db_block]
set feedthrough {}
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} {
    continue
  }
  set port_side 0
  set block_side 0
  set other 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      incr port_side
      continue
    }
    foreach far [$net getITerms] {
      if {[$far getInst] eq $inst} {
        continue
      }
      if {[[[$far getInst] getMaster] isBlock]} {
        incr block_side
      } else {
        incr other
      }
    }
  }
  if {$port_side == 1 && $block_side == 1 && $other == 0} {
    lappend feedthrough [$inst getName]
  }
}
puts "port buffers between a port and one partition pin: [llength $feedthrough]"
if {[llength $feedthrough]} {
  remove_buffers {*}$feedthrough
}

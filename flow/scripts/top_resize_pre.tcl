# scan_en reaches every scan flop, and so do the reset copies. A fanout limit for the repair that
# follows gives such nets a buffer tree; the limit binds no other net of this design.
set_max_fanout 24 [current_design]

# The registers and gates held beside pins through global placement may move again, so that the
# repair can size them and the legalizer can make room. Taps and other cells without signal pins
# stay as they are.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      $inst setPlacementStatus PLACED
      break
    }
  }
}

# A port buffer between a port and one partition pin, such as those of the llr ports, goes to the
# free site nearest that pin, which for the streams lies in the west band. Global placement had
# left them in the first rows east of the streams, and each net ran round the partition and back.
source [file dirname [info script]]/top_hold.tcl
set moved 0
set distance 0.0
foreach inst [$block getInsts] {
  if {![string match input* [$inst getName]] && ![string match output* [$inst getName]]} {
    continue
  }
  set pins {}
  set other 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    foreach far [$net getITerms] {
      if {[$far getInst] eq $inst} {
        continue
      }
      if {[[[$far getInst] getMaster] isBlock]} {
        lappend pins $far
      } else {
        incr other
      }
    }
  }
  if {[llength $pins] != 1 || $other} {
    continue
  }
  set distance [expr {$distance + [hold_near $inst {*}[centre [[lindex $pins 0] getBBox]]]}]
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 954 [format "%d port buffers moved beside the partition pins that they serve, %.1f um from them on average" \
  $moved [expr {$moved ? $distance / $moved / [$block getDbUnitsPerMicron] : 0}]]

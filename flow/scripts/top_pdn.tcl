# Top grid: the stock rails and M5/M6 straps under the logic, and an M7, M8 and M9 mesh over
# the whole core that reaches the banks' M6 supply pins through M7.

# West band: beside the span of each stream's west pins, rows from the core's west edge to
# TOP_BAND_GAP_UM short of the stream, with a tap at each end. They take the llr port buffers and
# their hold cells. The band must stay farther from the streams' clock pins, mid-way along their
# north edges, than the west strip is (73.8 um). The tree builder puts its last buffer for a
# stream in the nearest rows: a band along the whole stream, 57 um away, took the partitions'
# tree up and down it, and one 4.32 um past the pins, 70.6 um from the clock pin of the stream
# below, turned the whole tree to long hops. Both cost the trees 150 to 200 ps of insertion.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_left [[$block getCoreArea] xMin]
set band_right [expr {$band_left + round($::env(TOP_BAND_ROWS_UM) * $dbu)}]
set column [expr {$band_left + round($::env(TOP_BAND_UM) * $dbu)}]
set streams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getBBox] xMin] != $column} continue
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    set box [$iterm getBBox]
    if {[$box xMin] != $column} continue
    if {$low eq "" || [$box yMin] < $low} { set low [$box yMin] }
    if {$high eq "" || [$box yMax] > $high} { set high [$box yMax] }
  }
  if {$low ne ""} {
    lappend streams [list $low $high]
  }
}

# one row for each row height beside a stream that the band holds no row at
set slots [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  if {[$box xMin] < $band_right && [$box xMax] > $band_left} {
    dict set slots $y taken
  } elseif {![dict exists $slots $y]} {
    foreach span $streams {
      if {$y >= [lindex $span 0] && $y < [lindex $span 1]} {
        dict set slots $y [list [$row getSite] [$row getOrient]]
      }
    }
  }
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set mirror {R0 MY MX R180}
set band_rows 0
dict for {y slot} $slots {
  if {$slot eq "taken"} continue
  lassign $slot site orient
  set sites [expr {($band_right - $band_left) / [$site getWidth]}]
  odb::dbRow_create $block BAND_ROW_$band_rows $site $band_left $y $orient HORIZONTAL $sites [$site getWidth]
  set right_tap [expr {$band_left + $sites * [$site getWidth] - [$tap_master getWidth]}]
  foreach side {Left Right} x [list $band_left $right_tap] tap_orient [list $orient [dict get $mirror $orient]] {
    set tap [odb::dbInst_create $block $tap_master PHY_EDGE_BAND_${band_rows}_$side]
    $tap setOrient $tap_orient
    $tap setLocation $x $y
    $tap setPlacementStatus LOCKED
  }
  incr band_rows
}
utl::info FLW 953 [format "west band: %d rows of %.2f um from x %.2f um beside the west pins of %d streams" $band_rows \
  [expr {($band_right - $band_left) / double($dbu)}] [expr {$band_left / double($dbu)}] [llength $streams]]

# North and south edge rows. Where a level sets TOP_EDGE_ROWS_UM, the rows that lie within that
# depth of the core's north or south edge keep only the spans of TOP_NORTH_ROW_SPANS and
# TOP_SOUTH_ROW_SPANS (die x in um), with a tap at each end. The placer had spread the context
# table over thin rows round the die (run record 012_top_center_strip), so they stay islands under
# the pins whose registers they hold.
proc trim_edge_rows {low high spans} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set tap_width [$tap_master getWidth]
  set mirror {R0 MY MX R180}
  set pieces {}
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} continue
    set site [$row getSite]
    set width [$site getWidth]
    set orient [$row getOrient]
    set name [$row getName]
    set y [$box yMin]
    set x0 [$box xMin]
    set x1 [$box xMax]
    odb::dbRow_destroy $row
    incr removed
    set index 0
    foreach span $spans {
      lassign $span first last
      set first [expr {max($x0, round($first * $dbu))}]
      set last [expr {min($x1, round($last * $dbu))}]
      set start [expr {$x0 + (($first - $x0 + $width - 1) / $width) * $width}]
      set sites [expr {($last - $start) / $width}]
      if {$sites * $width < 4 * $tap_width} continue
      odb::dbRow_create $block ${name}_EDGE_$index $site $start $y $orient HORIZONTAL $sites $width
      lappend pieces [list $y $start [expr {$start + $sites * $width}] $orient]
      incr index
    }
  }

  # taps outside the kept pieces go, and every piece gets a tap at each end
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box yMin] < $low || [$box yMax] > $high} continue
    set kept 0
    foreach piece $pieces {
      lassign $piece y start end
      if {[$box yMin] == $y && [$box xMin] >= $start && [$box xMax] <= $end} { set kept 1 }
    }
    if {!$kept} { odb::dbInst_destroy $inst }
  }
  set count 0
  foreach piece $pieces {
    lassign $piece y start end orient
    foreach side {Left Right} x [list $start [expr {$end - $tap_width}]] \
      tap_orient [list $orient [dict get $mirror $orient]] {
      set taken 0
      foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $tap_master} continue
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] < $x + $tap_width && [$box xMax] > $x} { set taken 1; break }
      }
      if {$taken} continue
      set tap [odb::dbInst_create $block $tap_master PHY_EDGE_${low}_${count}_$side]
      $tap setOrient $tap_orient
      $tap setLocation $x $y
      $tap setPlacementStatus LOCKED
      incr count
    }
  }
  utl::info FLW 986 [format "edge rows from y %.2f to %.2f um: %d rows cut to %d pieces" \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $removed [llength $pieces]]
}

if {[info exists ::env(TOP_EDGE_ROWS_UM)] && $::env(TOP_EDGE_ROWS_UM) ne ""} {
  set core [$block getCoreArea]
  set depth [expr {round($::env(TOP_EDGE_ROWS_UM) * $dbu)}]
  trim_edge_rows [$core yMin] [expr {[$core yMin] + $depth}] $::env(TOP_SOUTH_ROW_SPANS)
  trim_edge_rows [expr {[$core yMax] - $depth}] [$core yMax] $::env(TOP_NORTH_ROW_SPANS)
}

# global connections
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# The band moves the core's west edge TOP_BAND_UM into the margin. The vertical straps' offsets grow
# by as much, so that every strap stays where it was on the die, the banks and the bump feed points
# see the same grid, and the band gets straps of the same lattice.
proc die_offset {offset pitch} {
  return [format %.3f [expr {fmod($offset + $::env(TOP_BAND_UM), $pitch)}]]
}

# standard cell grid
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
# M5 every 2.7 um: the center strip's register blocks dropped too far between straps at 5.4 um.
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {2.7} -offset [die_offset 0.300 2.7]
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Over the logic and the banks alike: 0.544 um M7 straps, a pair every 10.8 um, which take 20
# of the 169 M7 tracks in that pitch.
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {4.856} -pitch {10.8} -offset [die_offset 2.0 10.8]

# M8 and M9 carry no signals. Their straps stand 7 um apart per net, a fifth of the bump pitch,
# so a 16 um pad covers two or three M9 straps of its own net and every column of bumps meets the
# straps alike. The M9 straps run on over the ring to the die's edge, under the outer bump rows.
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {1.9} -pitch {7.0} -offset {3.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {1.9} -pitch {7.0} -offset [die_offset 3.0 7.0] \
  -extend_to_boundary

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
# Default V6 arrays break the cut spacing rule; V8 arrays break the GDS wire check.
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the M7 straps that pass over them
define_pdn_grid -name {bank} -voltage_domains {CORE} -macro -cells {hsb_bank hsb_stream} \
  -orient {R0 R180 MX MY} -halo {2.0 4.0 2.0 4.0}
add_pdn_connect -grid {bank} -layers {M6 M7} -cut_pitch 0.078

# On each layer of ABSTRACT_BAND_LAYERS the abstract blocks only the band of rows that the level's
# own signal wires and pins use, across the full width, and nothing where they use none. The
# supply straps are listed as pins anyway, so the level above can route between them elsewhere.
set lef_file $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# heights of the signal shapes on each band layer
set heights [dict create]
foreach name $::env(ABSTRACT_BAND_LAYERS) {
  dict set heights $name {}
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step != $odb::dbWireDecoder_POINT && $step != $odb::dbWireDecoder_POINT_EXT} continue
    set point [$decoder getPoint]
    set name [[$decoder getLayer] getName]
    if {[dict exists $heights $name]} { dict lappend heights $name [lindex $point 1] }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[dict exists $heights $name]} { dict lappend heights $name [$box yMin] [$box yMax] }
    }
  }
}

# Shapes less than 2 um apart share a band, and each band is widened by 1 um each way for the
# wires' width and spacing.
set bands [dict create]
dict for {name ys} $heights {
  if {![llength $ys]} {
    puts "abstract: no signal on $name, its obstruction dropped"
    dict set bands $name {}
    continue
  }
  set spans {}
  set ys [lsort -integer $ys]
  set low [lindex $ys 0]
  set high $low
  foreach y $ys {
    if {$y - $high > 2 * $dbu} {
      lappend spans [list $low $high]
      set low $y
    }
    set high $y
  }
  lappend spans [list $low $high]
  set rects {}
  foreach span $spans {
    lassign $span low high
    set low [expr {max([$die yMin], $low - $dbu) / double($dbu)}]
    set high [expr {min([$die yMax], $high + $dbu) / double($dbu)}]
    lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {[$die xMin] / double($dbu)}] $low [expr {[$die xMax] / double($dbu)}] $high]
    puts [format "abstract: %s blocked from y %.3f to %.3f um" $name $low $high]
  }
  dict set bands $name $rects
}

# rewrite the OBS entries of the band layers
set input [open $lef_file]
set lines [split [read $input] \n]
close $input
set kept {}
set found {}
set in_obs 0
set current ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set current ""
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set current ""
    if {[dict exists $bands $layer]} {
      set current $layer
      lappend found $layer
      if {[llength [dict get $bands $layer]]} {
        lappend kept $line {*}[dict get $bands $layer]
      }
      continue
    }
  }
  if {$current eq ""} { lappend kept $line }
}
foreach name $::env(ABSTRACT_BAND_LAYERS) {
  if {$name ni $found} {
    utl::error FLW 974 "the abstract has no obstruction on $name to cut to a band"
  }
}
set output [open $lef_file w]
puts -nonewline $output [join $kept \n]
close $output

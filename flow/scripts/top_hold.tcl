# Registers held beside the pins that they serve, for the global placement. A register whose only
# loads are partition pins or ports is a stage between far ends, which the placer is free to put
# anywhere along its path, and it had left the write port of bank 7 in the west strip, 430 um from
# the bank's pins. Such registers are held FIRM on the free sites nearest their loads and set free
# again before the repair. A register that an input port drives through buffers alone is the same
# kind of stage seen from the other end, and is held beside its port's pin. A ready register that
# drives its output port and takes the valid of the same handshake is held beside its port too, so
# that both port paths stay short; the state that it is worked out from has the whole cycle.

# blocked site ranges of each row, by the row's lower edge: taps and anything else already fixed
proc row_taken {y} {
  if {![info exists ::hold_taken]} {
    array set ::hold_taken {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      lappend ::hold_taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
  if {[info exists ::hold_taken($y)]} {
    return $::hold_taken($y)
  }
  return {}
}

proc is_free {taken x0 x1} {
  foreach range $taken {
    lassign $range a b
    if {$x0 < $b && $x1 > $a} { return 0 }
  }
  return 1
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return "" }
  return [lindex $inputs 0]
}

# the register behind a net, through at most three buffers or inverters
proc register_behind {net} {
  for {set level 0} {$level < 4 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set input [single_input $driver]
    if {$input eq ""} { return "" }
    set net [$input getNet]
  }
  return ""
}

# Centre of the loads of a register's output, through buffers and inverters, if every load is a
# partition pin or a port; otherwise empty.
proc load_centre {register} {
  set x 0
  set y 0
  set count 0
  set nets {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getBTerms] {
      lassign [centre [$term getBBox]] tx ty
      incr x $tx
      incr y $ty
      incr count
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lassign [centre [$iterm getBBox]] tx ty
        incr x $tx
        incr y $ty
        incr count
        continue
      }
      set master [[$inst getMaster] getName]
      # the scan chain's next flop
      if {[[$iterm getMTerm] getName] eq "SI"} continue
      if {![string match BUF* $master] && ![string match INV* $master]} { return {} }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
      }
    }
  }
  if {!$count} { return {} }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the rows, once, with their sites
proc hold_rows {} {
  if {![info exists ::hold_rows]} {
    set ::hold_rows {}
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend ::hold_rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
    }
  }
  return $::hold_rows
}

# distance from the point x y to the nearest row
proc row_distance {x y} {
  set best 1e30
  foreach entry [hold_rows] {
    lassign $entry row x0 y0 x1 y1 site
    set dx [expr {max($x0 - $x, $x - $x1, 0)}]
    set dy [expr {max($y0 - $y, $y - $y1, 0)}]
    set best [expr {min($best, $dx + $dy)}]
  }
  return $best
}

# one register, FIRM on the free site nearest the point x y
proc hold_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  set rows {}
  foreach entry [hold_rows] {
    lassign $entry row x0 y0 x1 y1 site
    lappend rows [list [expr {max($y0 - $y, $y - $y1, 0)}] $entry]
  }
  set best {}
  foreach candidate [lsort -integer -index 0 $rows] {
    lassign $candidate dy entry
    if {[llength $best] && $dy >= [lindex $best 0]} break
    lassign $entry row row_x0 row_y0 row_x1 row_y1 site
    if {$row_x1 - $row_x0 < $width} continue
    set taken [row_taken $row_y0]

    # free sites outwards from the one nearest the point
    set start [expr {min(max($x - $width / 2, $row_x0), $row_x1 - $width)}]
    set start [expr {$row_x0 + (($start - $row_x0) / $site) * $site}]
    set limit [expr {($row_x1 - $row_x0) / $site + 1}]
    for {set step 0} {$step < $limit} {incr step} {
      set found 0
      foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
        if {$left < $row_x0 || $left + $width > $row_x1} continue
        if {![is_free $taken $left [expr {$left + $width}]]} continue
        set cost [expr {$dy + abs($left + $width / 2 - $x)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $row $left $row_y0]
        }
        set found 1
      }
      if {$found} break
      if {[llength $best] && $dy + $step * $site >= [lindex $best 0]} break
    }
  }
  if {![llength $best]} {
    utl::error FLW 957 "no free site for [$inst getName]"
  }
  lassign $best cost row left bottom
  $inst setPlacementStatus PLACED
  $inst setOrient [$row getOrient]
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  lappend ::hold_taken($bottom) [list $left [expr {$left + $width}]]
  return $cost
}

# The register that a select cell loads when the cell's output goes only to that register's D
# input and the register's own output, directly or through an inverter, is among the cell's
# inputs: a register that takes a port's value under an enable, such as a waiting request's key.
proc loaded_under_enable {cell} {
  set output ""
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  if {$output eq "" || $output eq "NULL"} { return "" }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1} { return "" }
  set load [lindex $loads 0]
  set register [$load getInst]
  if {![[$register getMaster] isSequential] || [[$load getMTerm] getName] ne "D"} { return "" }
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq $register} { return $register }
    if {$driver ne "" && [string match INV* [[$driver getMaster] getName]]} {
      set input [single_input $driver]
      if {$input ne "" && [driver_of [$input getNet]] eq $register} { return $register }
    }
  }
  return ""
}

# registers whose D input an input port drives through at most three buffers or inverters, or
# loads under an enable, each with the centre of its port's pin
proc input_registers {} {
  set registers {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getIoType] ne "INPUT" || [$term getNet] eq "NULL"} continue
    set nets [list [$term getNet]]
    for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isSequential]} {
            # The first stage of a synchronizer stays beside its second.
            if {[[$iterm getMTerm] getName] eq "D" && ![string match *sync*meta* [$inst getName]]} {
              dict set registers [$inst getName] [list $inst [centre [$term getBBox]]]
            }
            continue
          }
          if {$level == 3} continue
          if {![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
            set register [loaded_under_enable $inst]
            if {$register ne ""} {
              dict set registers [$register getName] [list $register [centre [$term getBBox]]]
            }
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
      set nets $next
    }
  }
  return $registers
}

# whether an input port reaches the register's D input, or a gate's inputs, through at most five
# cells
proc fed_by_input {inst} {
  set nets {}
  set register [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {$register && [[$iterm getMTerm] getName] ne "D"} continue
    lappend nets [$iterm getNet]
  }
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} { return 1 }
      }
      if {$level == 5} continue
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return 0
}

# the gates ahead of a register's D input, up to three deep, that an input port feeds within five
# cells
proc port_cone {register} {
  set gates {}
  set nets {}
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
  }
  for {set level 0} {$level < 3 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      set driver [driver_of $net]
      if {$driver eq "" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} continue
      if {![fed_by_input $driver]} continue
      if {[lsearch -exact $gates $driver] < 0} { lappend gates $driver }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [$input getNet] }
      }
    }
    set nets $next
  }
  return $gates
}

# every register that serves only the pins of partitions (kind block) or ports (kind port), that
# an input port feeds through buffers (kind input), or that drives an output port and is fed by an
# input port (kind handshake)
proc hold_registers {kind} {
  set block [ord::get_db_block]
  set registers {}
  if {$kind eq "input"} {
    set held 0
    set distance 0.0
    dict for {name entry} [input_registers] {
      lassign $entry register point
      if {[$register getPlacementStatus] ni {PLACED UNPLACED NONE}} continue
      if {[row_distance {*}$point] > 20 * [$block getDbUnitsPerMicron]} continue
      set distance [expr {$distance + [hold_near $register {*}$point]}]
      incr held
    }
    utl::info FLW 956 [format "%d registers held beside the input pins that feed them, %.1f um from them on average" \
      $held [expr {$held ? $distance / $held / [$block getDbUnitsPerMicron] : 0}]]
    return
  }
  if {$kind eq "handshake"} {
    set held 0
    set gates 0
    set distance 0.0
    foreach term [$block getBTerms] {
      if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
      set register [register_behind [$term getNet]]
      if {$register eq "" || [$register getPlacementStatus] ni {PLACED UNPLACED NONE}} continue
      if {![fed_by_input $register]} continue
      # Only where rows reach near the pin: the ring's south pins face the banks, with rows 160 um away.
      lassign [centre [$term getBBox]] x y
      if {[row_distance $x $y] > 20 * [$block getDbUnitsPerMicron]} continue
      set distance [expr {$distance + [hold_near $register $x $y]}]
      incr held
      # The gates between the port and the register go with it, or the placer leaves the last select
      # beside the state that it picks from, and the port's path runs there and back.
      lassign [centre [$register getBBox]] rx ry
      foreach gate [port_cone $register] {
        if {[$gate getPlacementStatus] ni {PLACED UNPLACED NONE}} continue
        hold_near $gate $rx $ry
        incr gates
      }
    }
    utl::info FLW 961 "$gates gates of their input cones held beside them"
    utl::info FLW 960 [format "%d ready registers held beside their output pins, %.1f um from them on average" \
      $held [expr {$held ? $distance / $held / [$block getDbUnitsPerMicron] : 0}]]
    return
  }
  if {$kind eq "block"} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set register [register_behind [$iterm getNet]]
        if {$register ne ""} { dict set registers [$register getName] $register }
      }
    }
  } else {
    foreach term [$block getBTerms] {
      if {[$term getIoType] ne "OUTPUT" || [$term getNet] eq "NULL"} continue
      set register [register_behind [$term getNet]]
      if {$register ne ""} { dict set registers [$register getName] $register }
    }
  }
  set held 0
  set distance 0.0
  dict for {name register} $registers {
    if {[$register getPlacementStatus] ni {PLACED UNPLACED NONE}} continue
    set point [load_centre $register]
    if {![llength $point]} continue
    set distance [expr {$distance + [hold_near $register {*}$point]}]
    incr held
  }
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 955 [format "%d registers held beside the %s pins that they serve, %.1f um from them on average" \
    $held $kind [expr {$held ? $distance / $held / $dbu : 0}]]
}

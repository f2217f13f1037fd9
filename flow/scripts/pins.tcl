# Pin constraints by interface, for the pin placement that follows: each entry of PIN_SIDES names
# an edge, a span along it in microns and the port patterns placed there. Every bus stays together
# and in bit order.

proc bus_name {port} {
  regsub {\[[0-9]+\]$} $port {} base
  return $base
}

proc bit_index {port} {
  if {[regexp {\[([0-9]+)\]$} $port -> bit]} { return $bit }
  return 0
}

set placed {}
foreach side $::env(PIN_SIDES) {
  lassign $side edge first last patterns
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni $placed && $name ni $names} { lappend names $name }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "PIN_SIDES: no port matches $patterns"
  }
  set buses [dict create]
  foreach name $names { dict lappend buses [bus_name $name] $name }
  dict for {bus bits} $buses {
    set ordered [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} $bits]
    set_io_pin_constraint -pin_names $ordered -group -order
  }
  set_io_pin_constraint -pin_names $names -region $edge:$first-$last
  lappend placed {*}$names
}

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "PIN_SIDES leaves ports without an edge: $unplaced"
}

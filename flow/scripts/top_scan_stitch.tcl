# Scan chains of the top, after the first global placement and before the pins are placed. Each
# entry of TOP_SCAN_CHAINS names a scan input, a scan output and what the chain runs through:
# a partition, whose own chain it reaches through the partition's scan ports, or a clock port,
# whose domain's scan flops are shared out over every entry that names it. A domain's flops go
# in a snake over columns of the core, west to east, down the even columns and up the odd ones.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc net_of {term name} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $term connect $net
  }
  return $net
}

# The clock port behind a clock pin, through port buffers and clock gates.
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach term [$net getBTerms] { return [$term getName] }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# The out port's tie goes, with any port buffers between them, and the port takes the chain's
# last net.
proc drive_port {port net} {
  set block [ord::get_db_block]
  set out_term [$block findBTerm $port]
  set old_net [$out_term getNet]
  $out_term disconnect
  while {$old_net ne "NULL" && ![llength [$old_net getBTerms]]} {
    set driver ""
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$driver eq "" || $loads} break
    set master [[$driver getMaster] getName]
    set next NULL
    if {[regexp {^(BUF|HB)} $master]} { set next [[$driver findITerm A] getNet] }
    if {![string match TIE* $master] && $next eq "NULL"} break
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $next
  }
  $out_term connect $net
}

# scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set source [expr {$clock_net eq "NULL" ? "" : [clock_source $clock_net]}]
  if {$source eq ""} {
    utl::error FLW 961 "no clock port found behind [$inst getName]"
  }
  dict lappend domains $source $inst
}

# entries by domain, in the order given
set shares [dict create]
foreach entry $::env(TOP_SCAN_CHAINS) {
  lassign $entry in_port out_port through
  if {[$block findBTerm $through] ne "NULL"} { dict lappend shares $through $entry }
}
dict for {source flops} $domains {
  if {![dict exists $shares $source]} {
    utl::error FLW 962 "[llength $flops] scan flops on $source, which no entry of TOP_SCAN_CHAINS names"
  }
}

set columns [expr {2 * max(1, round([$core dx] / ($dbu * 12.0)))}]
set column_width [expr {[$core dx] / double($columns)}]
set first_stage $::env(TOP_SCAN_SYNC_FIRST)

foreach entry $::env(TOP_SCAN_CHAINS) {
  lassign $entry in_port out_port through
  set in_term [$block findBTerm $in_port]
  if {$in_term eq "NULL" || [$block findBTerm $out_port] eq "NULL"} {
    utl::error FLW 963 "no port $in_port or $out_port"
  }

  # a partition's own chain
  set partition [$block findInst $through]
  if {$partition ne "NULL"} {
    set scan_in [$partition findITerm scan_in]
    if {$scan_in eq "NULL" || [$partition findITerm scan_out] eq "NULL"} {
      utl::error FLW 968 "$through has no scan_in and scan_out pins for chain $in_port -> $out_port"
    }
    set old [$scan_in getNet]
    if {$old ne [$in_term getNet]} {
      if {$old ne "NULL"} { $scan_in disconnect }
      $scan_in connect [net_of $in_term $in_port]
    }
    drive_port $out_port [net_of [$partition findITerm scan_out] "${through}_scan_out"]
    utl::info FLW 964 "chain $in_port -> $out_port: through $through"
    continue
  }

  # this entry's share of its domain, in snake order
  set entries [dict get $shares $through]
  set index [lsearch -exact $entries $entry]
  set keyed {}
  foreach inst [dict get $domains $through] {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    lappend keyed [list $column [expr {$column % 2 ? $y : -$y}] $x $inst]
  }
  set order [lmap item [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {lindex $item 3}]
  set total [llength $order]
  set count [llength $entries]
  set members [lrange $order [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
  if {![llength $members]} {
    utl::error FLW 965 "chain $in_port -> $out_port gets no flop of $through"
  }

  # A chain must not end on a synchronizer's first stage: the last flop of another kind goes to
  # the end instead.
  set last [expr {[llength $members] - 1}]
  set place $last
  while {$place >= 0 && [string match $first_stage [[lindex $members $place] getName]]} { incr place -1 }
  if {$place < 0} {
    utl::error FLW 967 "chain $in_port -> $out_port holds only synchronizer first stages"
  }
  if {$place != $last} {
    set kept [lindex $members $place]
    set members [lreplace $members $place $place]
    lappend members $kept
  }

  set previous [net_of $in_term $in_port]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
  }
  drive_port $out_port $previous
  utl::info FLW 966 "chain $in_port -> $out_port: [llength $members] scan flops of $through"
}

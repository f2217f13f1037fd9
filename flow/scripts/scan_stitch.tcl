# Scan chains by location, after the first global placement and before the pins are placed. The
# chain takes the flops one clock-gate group at a time (the flops on one gated or free clock net),
# groups from west to east by their centroid. Flops of different groups hang on different branches
# of the tree, up to 35 ps apart at the fast corner, and a chain that snaked across all groups
# needed a hold buffer at nearly every hop. Inside a group the flops follow a snake over columns of
# the core, down the even columns and up the odd ones, every second group in reverse. The order is
# cut into one chain for each pair of ports in SCAN_CHAINS. ASAP7's SDFH has only QN, so every
# chain inverts at each flop.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}
if {![llength $flops]} {
  utl::error FLW 931 "no scan flops to stitch"
}

# clock-gate groups
set groups [dict create]
foreach inst $flops {
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    utl::error FLW 933 "scan flop [$inst getName] has no clock"
  }
  dict lappend groups [$clock_net getName] $inst
}
set ranked {}
dict for {name members} $groups {
  set sum 0.0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set sum [expr {$sum + $x}]
  }
  lappend ranked [list [expr {$sum / [llength $members]}] $name]
}

# snake order inside each group
set columns [expr {2 * max(1, round([$core dx] / ($dbu * 12.0)))}]
set column_width [expr {[$core dx] / double($columns)}]
set order {}
set reverse 0
foreach entry [lsort -real -index 0 $ranked] {
  set keyed {}
  foreach inst [dict get $groups [lindex $entry 1]] {
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, int(($x - [$core xMin]) / $column_width))}]
    set rank [expr {$column % 2 ? $y : -$y}]
    lappend keyed [list $column $rank $x $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]]
  if {$reverse} { set sorted [lreverse $sorted] }
  set reverse [expr {!$reverse}]
  foreach item $sorted { lappend order [lindex $item 3] }
}
utl::info FLW 934 "[llength $flops] scan flops in [dict size $groups] clock-gate groups"

proc output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set chains $::env(SCAN_CHAINS)
set count [llength $chains]
set total [llength $order]
set start 0
for {set chain 0} {$chain < $count} {incr chain} {
  lassign [lindex $chains $chain] in_port out_port
  set end [expr {($chain + 1) * $total / $count}]
  set members [lrange $order $start [expr {$end - 1}]]
  set start $end

  # scan input; the port buffers come with those of the other ports
  set in_term [$block findBTerm $in_port]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block $in_port]
    $in_term connect $previous
  }
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low: drop the tie and drive the port from the last flop.
  set out_term [$block findBTerm $out_port]
  set old_net [$out_term getNet]
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    $out_term disconnect
    if {![llength [$old_net getITerms]] && ![llength [$old_net getBTerms]]} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_term connect $previous
  utl::info FLW 932 "chain $in_port -> $out_port: [llength $members] scan flops"
}

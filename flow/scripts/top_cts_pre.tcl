# The router's own settings (ROUTER_SETTINGS_TCL, from the make rules), kept in the database from
# here on; the file gives each one's reason.
if {![info exists ::env(ROUTER_SETTINGS_TCL)] || ![file readable $::env(ROUTER_SETTINGS_TCL)]} {
  utl::error FLW 903 "ROUTER_SETTINGS_TCL names no readable file"
}
source $::env(ROUTER_SETTINGS_TCL)

# Clock wires are estimated on M5, where the tree is routed, not at the platform's blanket figure.
set_wire_rc -clock -layer M5

# A stage drives the given loads of the net that feeds it, every load by default. Its output net
# is named apart from the cell, since a netlist may not use one name for both.
proc insert_stage {net master input output name x y {loads {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {![llength $loads]} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} { lappend loads $term }
    }
  }
  set cell [odb::dbInst_create $block $master $name]
  set driven [odb::dbNet_create $block ${name}_out]
  $driven setSigType CLOCK
  foreach term $loads {
    $term disconnect
    $term connect $driven
  }
  [$cell findITerm $input] connect $net
  [$cell findITerm $output] connect $driven
  $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $cell setPlacementStatus PLACED
  return $cell
}

proc cell_pins {master} {
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} { set input [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { set output [$mterm getName] }
  }
  return [list $input $output]
}

# The core tree's root stands in the center strip at the die centre, or TOP_CLOCK_ROOT_WEST_UM west
# of it. No rows lie on the straight way north from the clock port: a single wire of 190 um from
# the port reached the root with a 301 ps edge and took 185 ps. The trunk therefore runs up the
# rows at TOP_CLOCK_SPINE_X (the spine, or the west strip), and turns to the root in the center
# strip. Its four stages are inverters, which took 35 ps a stage in the stock tree against 60 ps
# for a buffer. The builder then starts from the root's output net (CTS_ARGS -clk_nets), so the
# root stays where it is put.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
if {[info exists ::env(TOP_CLOCK_ROOT_WEST_UM)] && $::env(TOP_CLOCK_ROOT_WEST_UM) ne ""} {
  set centre_x [expr {$centre_x - $::env(TOP_CLOCK_ROOT_WEST_UM)}]
}
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set spine_x $::env(TOP_CLOCK_SPINE_X)
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set port [$block findBTerm $::env(TOP_CLOCK)]
if {$port eq "NULL"} {
  utl::error FLW 945 "no port $::env(TOP_CLOCK)"
}
set master [[ord::get_db] findMaster $::env(TOP_CLOCK_TRUNK_CELL)]
if {$master eq "NULL"} {
  utl::error FLW 946 "no cell $::env(TOP_CLOCK_TRUNK_CELL) for the clock trunk"
}
lassign [cell_pins $master] input output

# stages from the root back to the port, each inserted ahead of the one before
set stages [list \
  [list $::env(TOP_CLOCK_ROOT) $centre_x $centre_y] \
  [list clock_trunk_2 $spine_x $centre_y] \
  [list clock_trunk_1 $spine_x [expr {($core_y + $centre_y) / 2.0}]] \
  [list clock_trunk_0 $spine_x [expr {$core_y + 1.0}]]]
if {[llength $stages] % 2} {
  utl::error FLW 947 "the clock trunk must hold an even number of inverters"
}
set trunk {}
foreach stage $stages {
  lassign $stage name x y
  lappend trunk [insert_stage [$port getNet] $master $input $output $name $x $y]
}

# The root feeds two trees. The partitions' flops lie one partition latency (130 to 150 ps) below
# their clock pins, so the top's registers must come that much later than the pins. In one tree
# the builder put that delay into every branch below the root, where the derates count it on both
# sides of a path between registers on either side of the first branch. With a tree of its own for
# the partition pins and one for the top's registers, the hook puts the difference ahead of the
# registers' tree, where both ends of such a path share it.
set branch [[ord::get_db] findMaster $::env(TOP_CLOCK_BRANCH_CELL)]
if {$branch eq "NULL"} {
  utl::error FLW 950 "no cell $::env(TOP_CLOCK_BRANCH_CELL) for the clock branches"
}
lassign [cell_pins $branch] branch_input branch_output
set root_net [[[lindex $trunk 0] findITerm $output] getNet]
set partition_pins {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal] && [[[$term getInst] getMaster] isBlock]} { lappend partition_pins $term }
}
if {![llength $partition_pins]} {
  utl::error FLW 978 "no partition clock pins on [$root_net getName]"
}
lappend trunk [insert_stage $root_net $branch $branch_input $branch_output $::env(TOP_CLOCK_PARTITIONS) \
  $centre_x [expr {$centre_y - 2.0}] $partition_pins]
lappend trunk [insert_stage $root_net $branch $branch_input $branch_output $::env(TOP_CLOCK_REGISTERS) \
  $centre_x [expr {$centre_y + 2.0}] {}]
# the second stage takes the first as a load too: it goes back on the root
set partition_root [lindex $trunk end-1]
[$partition_root findITerm $branch_input] disconnect
[$partition_root findITerm $branch_input] connect $root_net

global_connect
detailed_placement
foreach cell $trunk {
  set_dont_touch [get_cells [$cell getName]]
  lassign [$cell getLocation] x y
  utl::info FLW 948 [format "clock trunk %s at (%.1f, %.1f) um" [$cell getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}]]
}
utl::info FLW 949 [format "root at (%.1f, %.1f) um; %d partition clock pins on their own tree" $centre_x \
  $centre_y [llength $partition_pins]]

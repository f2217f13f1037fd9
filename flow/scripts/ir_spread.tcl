# Static drop of the top with each partition's power spread over its supply pins
#
# The solver joins all shapes of a macro's supply pin in one node and loads the net there, so a
# partition whose cells draw all along its M6 pin rectangles is charged at the centre of each
# rectangle. We read each partition's LEF with its VDD and VSS rectangles cut into short pieces
# that overlap by 0.2 um, each piece a supply pin of its own, and join every piece to its net.
# The instance's current is then shared over the pieces, one load every IR_PIECE_UM along the pin.
# IR_PIECE_UM = 0 keeps the partitions' own LEFs.

proc fail {message} {
  puts "IR SPREAD FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    fail "missing file $path"
  }
  return $path
}

foreach name {IR_OUT IR_DEF IR_TECH_LEF IR_CELL_LEFS IR_PARTITIONS IR_TOP_MW IR_BUMPS IR_SETRC
              IR_RULES IR_SUPPLY IR_LIMIT_PCT IR_PIECE_UM IR_SOURCE_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set out $::env(IR_OUT)
file mkdir $out

# partition views, with the supply rectangles cut when asked
set piece_um $::env(IR_PIECE_UM)
set overlap_um 0.2
proc cut_lef {source target piece_um overlap_um} {
  set lines {}
  set extra {}
  set supply ""
  set pieces 0
  foreach line [split [read [open $source]] \n] {
    if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line -> supply]} {
      set use [expr {$supply eq "VDD" ? "POWER" : "GROUND"}]
      set index 0
    }
    if {$supply ne "" && [regexp {^\s*LAYER (\S+)} $line -> layer]} {
      lappend lines $line
      continue
    }
    if {$supply ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      set step [expr {$piece_um - $overlap_um}]
      set count [expr {max(1, int(ceil(($x2 - $x1 - $overlap_um) / $step)))}]
      set length [expr {($x2 - $x1 + ($count - 1) * $overlap_um) / $count}]
      for {set i 0} {$i < $count} {incr i} {
        set left [expr {$x1 + $i * ($length - $overlap_um)}]
        set right [expr {$i == $count - 1 ? $x2 : $left + $length}]
        set rect [format "RECT %.4f %s %.4f %s ;" $left $y1 $right $y2]
        if {$index == 0} {
          lappend lines "        $rect"
        } else {
          lappend extra "  PIN ${supply}_$index" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" \
            "      LAYER $layer ;" "        $rect" "    END" "  END ${supply}_$index"
        }
        incr index
        incr pieces
      }
      continue
    }
    lappend lines $line
    if {$supply ne "" && [regexp "^\\s*END $supply\\s*\$" $line]} {
      lappend lines {*}$extra
      set extra {}
      set supply ""
    }
  }
  set file [open $target w]
  puts $file [join $lines \n]
  close $file
  return $pieces
}

read_lef [need_file $::env(IR_TECH_LEF)]
foreach lef $::env(IR_CELL_LEFS) {
  read_lef [need_file $lef]
}
set partition_mw [dict create]
foreach {master lef power_mw} $::env(IR_PARTITIONS) {
  need_file $lef
  if {![string is double -strict $power_mw]} {
    fail "no power figure for $master"
  }
  dict set partition_mw $master $power_mw
  if {$piece_um > 0} {
    set cut $out/[file tail [file rootname $lef]].pieces.lef
    set pieces [cut_lef $lef $cut $piece_um $overlap_um]
    if {$pieces == 0} {
      fail "no VDD or VSS rectangle in $lef"
    }
    puts [format "%s: supply pins cut into %d pieces of about %.2f um" $master $pieces $piece_um]
    set lef $cut
  }
  read_lef $lef
}
read_def [need_file $::env(IR_DEF)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# every piece on its net
set joined 0
foreach inst [$block getInsts] {
  if {![dict exists $partition_mw [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^(VDD|VSS)_[0-9]+$} [[$iterm getMTerm] getName] -> net]} {
      $iterm connect [$block findNet $net]
      incr joined
    }
  }
}
if {$piece_um > 0} {
  if {$joined == 0} {
    fail "no supply piece of a partition in the layout"
  }
  puts "$joined supply pieces of partitions joined to their nets"
}

# Layer resistances of the kit: setRC.tcl gives kilohms per micron of a minimum-width wire for M1
# to M7 and kilohms per cut for V1 to V8, and the extraction rules give M8 and M9, which setRC.tcl
# leaves out, in the same units. Both go into the database as ohms a square and ohms a cut.
set resistance [dict create]
foreach line [split [read [open [need_file $::env(IR_SETRC)]]] \n] {
  if {[regexp {^set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)} $line -> kind layer value]} {
    dict set resistance $layer [list $kind $value setRC.tcl]
  }
}
set rules [read [open [need_file $::env(IR_RULES)]]]
foreach layer {M8 M9} {
  set index [string range $layer 1 end]
  if {![regexp "Metal $index RESOVER 0\\s+DIST count \\d+ width \\S+\\s+\\S+ \\S+ \\S+ (\\S+)" $rules -> value]} {
    fail "no resistance of $layer in $::env(IR_RULES)"
  }
  dict set resistance $layer [list layer $value rules]
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {![dict exists $resistance $layer]} {
    fail "no resistance of $layer"
  }
  lassign [dict get $resistance $layer] kind value source
  set tech_layer [$tech findLayer $layer]
  if {$kind eq "layer"} {
    set ohms [expr {$value * 1000.0 * [$tech_layer getWidth] / double([$tech getDbUnitsPerMicron])}]
  } else {
    set ohms [expr {$value * 1000.0}]
  }
  $tech_layer setResistance $ohms
  puts [format "resistance %s: %.4f ohm (%s)" $layer $ohms $source]
}

# Power of the top's own cells: each cell's figure from IR_CELL_POWER, the table of instances that
# the sign-off's power item writes from its workload, or without it a share of IR_TOP_MW taken from
# the typical corner at an input activity of 0.1 with the clocks at their periods.
set own_w 0.0
set own {}
set partitions {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_mw $master]} {
    lappend partitions [$inst getName] $master
  }
}
if {[info exists ::env(IR_CELL_POWER)] && $::env(IR_CELL_POWER) ne ""} {
  set file [open [need_file $::env(IR_CELL_POWER)]]
  gets $file header
  if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
    fail "unexpected header in $::env(IR_CELL_POWER): $header"
  }
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    set name [lindex $fields 0]
    set watts [lindex $fields end]
    if {[llength $fields] != 6 || ![string is double -strict $watts]} {
      fail "unparsed line in $::env(IR_CELL_POWER): $line"
    }
    if {[dict exists $partitions $name] || $watts <= 0} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      fail "$::env(IR_CELL_POWER) names $name, which the layout does not hold"
    }
    set name [$inst getName]
    lappend own $name $watts
    set own_w [expr {$own_w + $watts}]
  }
  close $file
  set activity "the sign-off's workload"
  set top_mw [expr {$own_w * 1000.0}]
} else {
  if {![info exists ::env(IR_LIBS)] || $::env(IR_LIBS) eq ""} {
    fail "IR_LIBS is not set"
  }
  set libs {}
  foreach pattern $::env(IR_LIBS) {
    set found [glob -nocomplain $pattern]
    if {$found eq ""} {
      fail "no Liberty file matches $pattern"
    }
    lappend libs {*}$found
  }
  foreach lib $libs {
    read_liberty $lib
  }
  create_clock -name core_clk -period 690 [get_ports core_clk]
  create_clock -name ring_clk -period 4000 [get_ports ring_clk]
  set_power_activity -input -activity 0.1
  foreach inst [$block getInsts] {
    if {[dict exists $partitions [$inst getName]]} continue
    set watts [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    if {$watts > 0} {
      lappend own [$inst getName] $watts
      set own_w [expr {$own_w + $watts}]
    }
  }
  set activity "input activity 0.1"
  set top_mw $::env(IR_TOP_MW)
}
if {$own_w <= 0} {
  fail "no power found for the top's own cells"
}
set scale [expr {$top_mw / 1000.0 / $own_w}]
foreach {name watts} $own {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
set total_mw $top_mw
foreach {name master} $partitions {
  set power_mw [dict get $partition_mw $master]
  set_pdnsim_inst_power -inst $name -power [expr {$power_mw / 1000.0}]
  set total_mw [expr {$total_mw + $power_mw}]
}
puts [format "power: top's own cells %.2f mW (%.2f mW from %s), %d partitions, %.1f mW in all" \
  $top_mw [expr {$own_w * 1000}] $activity [expr {[llength $partitions] / 2}] $total_mw]

# bump feed points on M9, one source file per net
set supply $::env(IR_SUPPLY)
set bumps [read [open [need_file $::env(IR_BUMPS)]]]
set worst {}
set failed {}
foreach net {VDD VSS} volts [list $supply 0.0] {
  if {![regexp "\nsources\\.$net = \\\[(\[^\n\]*)\\\]\n" $bumps -> list]} {
    fail "no sources.$net in $::env(IR_BUMPS)"
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
  set entries [regexp -all -inline {\[[^]\[]*\]} $list]
  if {[llength $points] == 0 || [llength $points] / 3 != [llength $entries]} {
    fail "sources.$net in $::env(IR_BUMPS): [llength $entries] entries, [expr {[llength $points] / 3}] on M9"
  }
  set vsrc [open $out/$net.vsrc w]
  foreach {- x y} $points {
    puts $vsrc "$x, $y, $::env(IR_SOURCE_UM), $volts"
  }
  close $vsrc
  puts "$net: [expr {[llength $points] / 3}] feed points"

  set_pdnsim_net_voltage -net $net -voltage $volts
  set voltage_file $out/$net.voltage.csv
  file delete $voltage_file
  set options {}
  if {[info exists ::env(IR_CURRENTS)] && $::env(IR_CURRENTS)} {
    set options [list -enable_em -em_outfile $out/$net.current.csv]
  }
  analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltage_file {*}$options

  # worst pin of the net, from the solver's voltage file
  set file [open [need_file $voltage_file]]
  gets $file header
  if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    fail "unexpected header in $voltage_file: $header"
  }
  set pins 0
  set drop_v -1.0
  set place {}
  set partition_v [dict create]
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    lassign $fields inst term layer x y v
    if {[llength $fields] != 6 || ![string is double -strict $v]} {
      fail "unparsed line in $voltage_file: $line"
    }
    set drop [expr {abs($volts - $v)}]
    if {$drop > $drop_v} {
      set drop_v $drop
      set place [list $inst $x $y]
    }
    if {[dict exists $partitions $inst]
        && (![dict exists $partition_v $inst] || $drop > [dict get $partition_v $inst])} {
      dict set partition_v $inst $drop
    }
    incr pins
  }
  close $file
  if {$pins == 0} {
    fail "no pin in $voltage_file"
  }
  set pct [expr {100.0 * $drop_v / $supply}]
  lassign $place inst x y
  puts [format "drop %s: %.3f%% (%.1f mV) at %s (%s, %s), %d pins, limit %s%%" $net $pct \
    [expr {$drop_v * 1000}] $inst $x $y $pins $::env(IR_LIMIT_PCT)]
  foreach name [lsort [dict keys $partition_v]] {
    puts [format "  %s %s: %.2f mV at worst" $net $name [expr {[dict get $partition_v $name] * 1000}]]
  }
  if {$pct > $::env(IR_LIMIT_PCT)} {
    lappend failed [format "%s %.3f%%" $net $pct]
  }
}

if {$failed ne ""} {
  fail "[join $failed {, }] against $::env(IR_LIMIT_PCT)%"
}
puts "IR SPREAD PASS"

# Flat timing of the top with every partition instance in context, at the corner FLAT_CORNER
set corner $::env(FLAT_CORNER)
set failures 0

proc need_file {path} {
  if {![file readable $path]} {
    utl::error FLW 991 "missing input $path"
  }
  return $path
}

proc verdict {name pass} {
  global failures
  if {$pass} {
    puts "FLAT PASS: $name"
  } else {
    puts "FLAT FAIL: $name"
    incr failures
  }
}

# libraries of this corner, cells and SRAM; the partitions come as netlists, not as their views
foreach lef $::env(FLAT_LEFS) { read_lef [need_file $lef] }
foreach lib $::env(FLAT_LIBS) { read_liberty [need_file $lib] }

read_verilog [need_file $::env(FLAT_TOP_NETLIST)]
set partition_modules {}
foreach entry $::env(FLAT_PARTITIONS) {
  lassign $entry module netlist spef figure
  read_verilog [need_file $netlist]
  need_file $spef
  if {![string is double -strict $figure]} {
    utl::error FLW 988 "no published clock latency for $module at $corner"
  }
  dict set partition_modules $module [list $spef $figure]
}
link_design -hier $::env(FLAT_TOP)

# partition instances by query: hierarchical cells of the top, by the module they were made from
set partitions {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} continue
  set reference [get_property $cell ref_name]
  set found ""
  dict for {module info} $partition_modules {
    if {$reference eq $module || [string match "${module}_*" $reference]} { set found $module }
  }
  if {$found eq ""} {
    utl::error FLW 992 "[get_full_name $cell] ($reference) is hierarchical but no partition netlist was given for it"
  }
  dict set partitions [get_full_name $cell] $found
}
dict for {module info} $partition_modules {
  if {$module ni [dict values $partitions]} {
    utl::error FLW 993 "no instance of $module in $::env(FLAT_TOP)"
  }
}
puts "partition instances: [dict size $partitions]"

# each partition's SPEF once for every instance of it
suppress_message STA 3280
proc read_parasitics {} {
  global partitions partition_modules
  read_spef [need_file $::env(FLAT_TOP_SPEF)]
  dict for {instance module} $partitions {
    read_spef -path $instance [lindex [dict get $partition_modules $module] 0]
  }
}

# The constraints take port budgets from the built tree's mean arrival, so the SPEF is read before
# them. Their set_load is timed wrongly until the SPEF is read again, which is done after them.
read_parasitics
set ::clock_tree_built 1
source [need_file $::env(FLAT_SDC)]
set_propagated_clock [all_clocks]
read_parasitics

# Drivers without parasitics count, except those whose net is constant (ties, scan_en under case
# analysis) or has no load at all (an unused adder output, a reserved input).
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  utl::error FLW 994 "report_parasitic_annotation gave no count of unannotated drivers"
}
set unannotated {}
set in_list 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} { set in_list 1; continue }
  if {[regexp {^Found} $line]} { set in_list 0; continue }
  if {!$in_list || [string trim $line] eq ""} continue
  set name [string trim $line]
  set driver [get_pins -quiet $name]
  set port 0
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
    set port 1
  }
  if {$driver eq ""} {
    utl::error FLW 989 "unannotated driver $name is neither a pin nor a port"
  }
  set net [expr {$port ? [get_nets -quiet -of_objects $driver] : [get_property $driver net]}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] <= 1} continue
  set pin [expr {$port ? [sta::get_port_pin $driver] : $driver}]
  if {[sta::pin_sim_logic_value $pin] in {0 1}} continue
  lappend unannotated $name
}
puts "unannotated drivers: $listed listed, [llength $unannotated] with loads and not constant; $partial partially annotated"
foreach name [lrange $unannotated 0 9] { puts "  unannotated $name" }

# setup and hold
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e9}]
puts [format "setup %s: WNS %.1f ps, TNS %.2f ns" $corner $setup_wns $setup_tns]
puts [format "hold %s: WNS %.1f ps, TNS %.3f ns" $corner $hold_wns $hold_tns]
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay min -digits 1 -fields {slew capacitance}
if {[info exists ::env(FLAT_REPORTS)]} {
  foreach script $::env(FLAT_REPORTS) { source [need_file $script] }
}

# Clock sinks of core_clk: flops and SRAM clock pins, grouped by the partition instance that holds
# them or the top. A pin's insertion delay is its late arrival, derates included, and its place in
# the tree is the midway between early and late, as the constraints count the mean arrival.
set clock [get_clocks $::env(FLAT_CLOCK)]
set sinks [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 995 "$name has no clock arrival"
  }
  set group top
  set slash [string first / $name]
  if {$slash > 0 && [dict exists $partitions [string range $name 0 $slash-1]]} {
    set group [string range $name 0 $slash-1]
  }
  dict lappend sinks $group [list $name $late [expr {($early + $late) / 2.0}]]
}
if {![dict exists $sinks top]} {
  utl::error FLW 996 "no clock sinks of $::env(FLAT_CLOCK) in the top's own logic"
}

proc spread {entries} {
  set least 1e30
  set most -1e30
  set late_sum 0.0
  set sum 0.0
  foreach entry $entries {
    lassign $entry name late middle
    if {$late < $least} { set least $late; set first $name }
    if {$late > $most} { set most $late; set last $name }
    set late_sum [expr {$late_sum + $late}]
    set sum [expr {$sum + $middle}]
  }
  set count [llength $entries]
  return [list $least $first $most $last [expr {$sum / $count}] [expr {$late_sum / $count}]]
}

puts ""
puts "insertion delay of $::env(FLAT_CLOCK) at $corner (ps): min, max, skew and mean of the late arrivals, and the"
puts "mean midway between early and late"
puts [format "%-12s %7s %8s %8s %8s %8s %8s" group sinks min max skew mean midway]
set all {}
foreach group [lsort -dictionary [dict keys $sinks]] {
  set entries [dict get $sinks $group]
  lassign [spread $entries] least first most last middle late
  puts [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [llength $entries] $least $most \
    [expr {$most - $least}] $late $middle]
  lappend all {*}$entries
}
lassign [spread $all] earliest first latest last middle late
puts [format "%-12s %7d %8.1f %8.1f %8.1f %8.1f %8.1f" all [llength $all] $earliest $latest \
  [expr {$latest - $earliest}] $late $middle]
puts "earliest sink $first, latest sink $last"
set top_mean [lindex [spread [dict get $sinks top]] 4]

# Each instance's own latency, from its clock pin to its sinks. The clock pin is the instance's
# input that the clock reaches.
puts ""
puts "partition latency at $corner (midway arrivals, ps)"
puts [format "%-12s %-10s %8s %8s %8s %8s %9s %9s" instance pin arrival min mean max published offset]
set latency_results {}
dict for {instance module} $partitions {
  set clock_pins {}
  foreach pin [get_pins -of_objects [get_cells $instance]] {
    if {[get_property $pin direction] ne "input"} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [lsearch -exact [get_name $clocks] $::env(FLAT_CLOCK)] >= 0} { lappend clock_pins $pin }
  }
  if {[llength $clock_pins] != 1} {
    utl::error FLW 997 "$instance has [llength $clock_pins] pins on $::env(FLAT_CLOCK), not one"
  }
  set pin [lindex $clock_pins 0]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 998 "[get_full_name $pin] has no clock arrival"
  }
  set pin_arrival [expr {($early + $late) / 2.0}]
  if {![dict exists $sinks $instance]} {
    utl::error FLW 999 "$instance has no clock sinks of $::env(FLAT_CLOCK)"
  }
  set least 1e30
  set most -1e30
  set sum 0.0
  foreach entry [dict get $sinks $instance] {
    set delay [expr {[lindex $entry 2] - $pin_arrival}]
    set least [expr {min($least, $delay)}]
    set most [expr {max($most, $delay)}]
    set sum [expr {$sum + $delay}]
  }
  set count [llength [dict get $sinks $instance]]
  set latency [expr {$sum / $count}]
  set published [lindex [dict get $partition_modules $module] 1]
  puts [format "%-12s %-10s %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" $instance [get_name $pin] $pin_arrival \
    $least $latency $most $published [expr {$pin_arrival + $latency - $top_mean}]]
  lappend latency_results [list $instance $latency $published [expr {$pin_arrival + $latency - $top_mean}]]
}
puts "offset: the instance's pin arrival plus its latency, less the mean arrival of the top's own sinks"

# registers on port paths of this clock: those that a data input reaches or an output comes from
set top_registers [dict create]
foreach entry [dict get $sinks top] {
  set name [lindex $entry 0]
  dict set top_registers [string range $name 0 [string last / $name]-1] [lindex $entry 2]
}
set clock_ports {}
foreach source_clock [all_clocks] {
  foreach source [get_property $source_clock sources] { lappend clock_ports [get_full_name $source] }
}
proc data_ports {ports} {
  global clock_ports
  set kept {}
  foreach port $ports {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set skip 0
    foreach pattern $::env(FLAT_PORT_SKIP) { if {[string match $pattern $name]} { set skip 1 } }
    if {!$skip} { lappend kept $port }
  }
  return $kept
}
set port_registers [dict create]
set ends [concat [get_fanout -from [data_ports [all_inputs]] -endpoints_only] \
  [get_fanin -to [data_ports [all_outputs]] -startpoints_only]]
foreach pin $ends {
  if {[catch {get_property $pin instance} instance] || $instance eq ""} continue
  set register [get_full_name $instance]
  if {[dict exists $top_registers $register]} {
    dict set port_registers $register [dict get $top_registers $register]
  }
}
if {![dict size $port_registers]} {
  utl::error FLW 990 "no registers of $::env(FLAT_CLOCK) found on port paths"
}
set values [lsort -real [dict values $port_registers]]
puts ""
puts [format "port registers of %s at %s: %d, mean arrival %.1f ps, midway %.1f to %.1f ps" $::env(FLAT_CLOCK) $corner \
  [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0] [lindex $values end]]
puts [format "top registers of %s at %s: mean arrival %.1f ps" $::env(FLAT_CLOCK) $corner $top_mean]

# Registers on the ports whose neighbours are balanced to the insertion limit, in the top and in the
# partitions, against the neighbours' late arrival that the constraints give for this corner
if {![info exists ::neighbour_late] || ![dict exists $::neighbour_late $corner]} {
  utl::error FLW 929 "the constraints give no neighbour arrival for $corner"
}
set neighbour [dict get $::neighbour_late $corner]
set balanced_in {}
set balanced_out {}
foreach port [data_ports [get_ports $::env(FLAT_NEIGHBOUR_PORTS)]] {
  if {[get_property $port direction] eq "input"} { lappend balanced_in $port } else { lappend balanced_out $port }
}
set all_sinks [dict create]
dict for {group entries} $sinks {
  foreach entry $entries {
    set name [lindex $entry 0]
    dict set all_sinks [string range $name 0 [string last / $name]-1] $entry
  }
}
# The fan-out walk stops at a partition's pin, so the paths that the timer finds supply the
# partitions' registers behind the llr ports.
set balanced_ends [concat [get_fanout -from $balanced_in -endpoints_only] [get_fanin -to $balanced_out -startpoints_only]]
foreach path [find_timing_paths -from $balanced_in -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  lappend balanced_ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $balanced_out -path_delay max -group_path_count 1000000 -endpoint_path_count 20 \
  -unique_paths_to_endpoint] {
  lappend balanced_ends [get_property $path startpoint]
}
set balanced_registers [dict create]
foreach pin $balanced_ends {
  if {[catch {get_property $pin instance} instance] || $instance eq ""} continue
  set register [get_full_name $instance]
  if {[dict exists $all_sinks $register]} {
    dict set balanced_registers $register [dict get $all_sinks $register]
  }
}
if {![dict size $balanced_registers]} {
  utl::error FLW 930 "no registers of $::env(FLAT_CLOCK) on the ports $::env(FLAT_NEIGHBOUR_PORTS)"
}
lassign [spread [dict values $balanced_registers]] least first most last_port middle late
puts [format "neighbour ports %s at %s: %d registers, late arrival %.1f to %.1f ps, mean %.1f ps, midway %.1f ps" \
  $::env(FLAT_NEIGHBOUR_PORTS) $corner [dict size $balanced_registers] $least $most $late $middle]
puts [format "neighbours' late arrival at %s: %s ps, latest port register %.1f ps under it (%s)" $corner $neighbour \
  [expr {$neighbour - $most}] $last_port]
foreach part {top partitions} {
  set entries {}
  dict for {register entry} $balanced_registers {
    if {([string first / $register] < 0) == ($part eq "top")} { lappend entries $entry }
  }
  if {![llength $entries]} continue
  lassign [spread $entries] least first most last_part middle late
  puts [format "neighbour ports at %s, %s: %d registers, late arrival %.1f to %.1f ps, mean %.1f ps" $corner $part \
    [llength $entries] $least $most $late]
}

# worst setup and hold over the paths from and to those ports, with the budgets that the
# constraints move to the neighbours' edge
proc port_slack {side ports direction} {
  set worst 1e30
  set where ""
  set paths [find_timing_paths -$direction $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      utl::error FLW 937 "a path of the neighbour ports has no slack"
    }
    if {$slack < $worst} {
      set worst $slack
      set where "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  if {![llength $paths]} {
    utl::error FLW 980 "no $side paths $direction the neighbour ports"
  }
  return [list $worst $where]
}
set port_results {}
foreach side {max min} check {setup hold} {
  lassign [port_slack $side $balanced_in from] in_slack in_where
  lassign [port_slack $side $balanced_out to] out_slack out_where
  if {$in_slack <= $out_slack} {
    lappend port_results [list $check $in_slack $in_where]
  } else {
    lappend port_results [list $check $out_slack $out_where]
  }
}

# limits
puts ""
puts [format "insertion %s: max %.1f ps at %s, limit %s ps" $corner $latest $last $::env(FLAT_MAX_INSERTION)]
verdict "insertion $corner" [expr {$latest <= $::env(FLAT_MAX_INSERTION)}]
set skew [expr {$latest - $earliest}]
puts [format "skew %s: %.1f ps across both levels, limit %s ps" $corner $skew $::env(FLAT_MAX_SKEW)]
verdict "skew $corner" [expr {$skew <= $::env(FLAT_MAX_SKEW)}]
foreach result $latency_results {
  lassign $result instance latency published offset
  puts [format "latency %s %s: %.1f ps against %.1f ps, tolerance %s ps" $instance $corner $latency $published \
    $::env(FLAT_LATENCY_TOLERANCE)]
  verdict "latency $instance $corner" [expr {abs($latency - $published) <= $::env(FLAT_LATENCY_TOLERANCE)}]
  puts [format "balance %s %s: %.1f ps from the top's mean, tolerance %s ps" $instance $corner $offset \
    $::env(FLAT_BALANCE_TOLERANCE)]
  verdict "balance $instance $corner" [expr {abs($offset) <= $::env(FLAT_BALANCE_TOLERANCE)}]
}
foreach result $port_results {
  lassign $result check slack where
  puts [format "port %s %s: %.1f ps, %s, limit %s ps" $check $corner $slack $where $::env(FLAT_PORT_MARGIN)]
  verdict "port $check $corner" [expr {$slack >= $::env(FLAT_PORT_MARGIN)}]
}
puts [format "setup %s: WNS %.1f ps, limit 0 ps" $corner $setup_wns]
verdict "setup $corner" [expr {$setup_wns >= 0}]
puts [format "hold %s: WNS %.1f ps, limit 0 ps" $corner $hold_wns]
verdict "hold $corner" [expr {$hold_wns >= 0}]
puts "unannotated drivers $corner: [llength $unannotated], limit $::env(FLAT_MAX_UNANNOTATED)"
verdict "parasitics $corner" [expr {[llength $unannotated] <= $::env(FLAT_MAX_UNANNOTATED)}]

if {$failures} {
  puts "flat timing at $corner: $failures limit(s) missed"
  exit 1
}
puts "flat timing at $corner: every limit met"

# Clock latency from the clock port to the flops and to the SRAM clock pins, at the one corner
# loaded. Early and late arrivals carry the SDC's derates; the mean is taken midway between them,
# as the port budgets count it. SRAM clock pins are looked for only in a level that has macros.
proc report_clock_latency {} {
  set groups [dict create flops {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set groups srams {}
      break
    }
  }
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match fakeram* $cell]} {
      set group srams
    } elseif {[regexp {^(SDFH|DFF)} $cell]} {
      set group flops
    } else {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $early eq "INF" || $late eq "-INF"} {
      utl::error FLW 981 "[get_full_name $pin] has no clock arrival"
    }
    dict lappend groups $group [list $early $late]
  }
  dict for {group times} $groups {
    if {![llength $times]} {
      utl::error FLW 982 "no $group clock pins found"
    }
    set least 1e30
    set most -1e30
    set sum 0.0
    set middles {}
    foreach pair $times {
      lassign $pair early late
      set least [expr {min($least, $early)}]
      set most [expr {max($most, $late)}]
      set middle [expr {($early + $late) / 2.0}]
      set sum [expr {$sum + $middle}]
      lappend middles $middle
    }
    set middles [lsort -real $middles]
    puts [format "clock latency %s %s: %d pins, min %.1f, max %.1f, mean %.1f ps; midway %.1f to %.1f ps" \
      $::env(CORNERS) $group [llength $times] $least $most [expr {$sum / [llength $times]}] \
      [lindex $middles 0] [lindex $middles end]]
  }
}

# Scan flops: each DFFHQN becomes the SDFH of the same drive and flavour, with SE on scan_en.
# SI stays open until the chain is stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]
if {$scan_net eq "NULL"} {
  utl::error FLW 921 "scan_en drives nothing, so the scan flops would have no enable"
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|SL|R)$} $name -> drive flavour]} continue
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan eq "NULL"} {
    utl::error FLW 922 "no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }
  # The two masters differ in pins, which swapMaster refuses: build the scan flop anew under the
  # same name and move the nets across.
  set inst_name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "${inst_name}_plain"
  set flop [odb::dbInst_create $block $scan $inst_name]
  odb::dbInst_destroy $inst
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
  }
  [$flop findITerm SE] connect $scan_net
  incr swapped
}
utl::info FLW 924 "$swapped flops swapped to scan flops"

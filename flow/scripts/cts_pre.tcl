# Clock wires are estimated on M5, where the tree is routed, not at the platform's blanket figure.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a tree of their own, clocked apart from the registers
# that talk to them. Take their clock pins off the net now and hang them on the register tree
# afterwards.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  lappend ::macro_clock_pins [list $inst [$pin getNet]]
  $pin disconnect
}
utl::info FLW 941 "[llength $::macro_clock_pins] macro clock pins held back from the tree"

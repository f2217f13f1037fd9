# Clock wires are estimated on M5, where the tree is routed, not at the platform's blanket figure.
set_wire_rc -clock -layer M5

# The SRAM clock pins stay on core_clk, so the tree builder takes them as sinks of the register
# tree and balances them with the flops. Hung on leaf nets after the tree was built, their 25 fF
# each made those leaves up to 60 ps late.
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 941 "[$inst getName] has no clock on $::env(MACRO_CLOCK_PIN)"
  }
  incr macro_pins
}
utl::info FLW 942 "$macro_pins macro clock pins on the register tree"

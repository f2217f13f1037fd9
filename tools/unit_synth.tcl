# gatesyn script for the unit proofs: one unit at the slow corner, registers kept as for the levels, and with
# -words the design as read, in words, under the names of the netlist's flip-flops
set top $::env(SYNTH_TOP)
set_thread_count $::env(SYNTH_THREADS)

foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Values that the language leaves open are fixed as the design is read, so that the words and the netlist agree.
read_rtl -top $top -unit_per_file -undefined fixed {*}$::env(SYNTH_FILES)
create_clock -name $::env(SYNTH_CLOCK) -period 690 [get_ports $::env(SYNTH_CLOCK)]

if {$::env(SYNTH_WORDS) ne ""} {
  synthesize -effort medium -words $::env(SYNTH_WORDS)
} else {
  synthesize -effort medium
}
write_netlist $::env(SYNTH_OUT)

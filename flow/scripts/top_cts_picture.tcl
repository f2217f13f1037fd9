# Picture of the top's clock tree from its DEF: each sink and tree cell by its arrival at SS
foreach lef $::env(IMAGE_LEFS) { read_lef $lef }
foreach lib $::env(IMAGE_LIBS) { read_liberty $lib }
read_def $::env(DEF_IN)
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
source $::env(IMAGE_RC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
save_clocktree_image -width 1400 -height 700 -clock $::env(IMAGE_CLOCK) $::env(IMAGE_OUT)

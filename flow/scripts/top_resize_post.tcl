# Setup repair at placement, so that the placed timing shows what the tree and routing start from
# rather than the unsized netlist of global placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

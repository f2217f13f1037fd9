# The ECO's first step on the routed top, in laypnr's own command: the clock trees are evened out on
# the extracted wires, rerouted and extracted again, before the timing repairs. The tree builder
# balances the registers' tree on estimated wires, where the top's registers spread over 8 ps at
# SS; routed, they spread over 50 ps and the latest came 4 to 10 ps over the 640 ps insertion
# limit. flow/scripts/top_eco.tcl sources this file through ROUTER_ECO_TREE_TCL, which
# tools/tools.mk passes, with ECO_TREE_MAX_SKEW (ps) from the level's configuration.
repair_clock_tree -max_skew $::env(ECO_TREE_MAX_SKEW) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)]

# Settings of laypnr's own for the top's layout, outside OpenROAD's commands. The top's tree hook
# (flow/scripts/top_cts_pre.tcl) and its ECO (flow/scripts/top_eco.tcl) source this file through
# ROUTER_SETTINGS_TCL, which tools/tools.mk passes to every stage. The settings are kept in the
# database, so the global route and the detailed route that follow the tree keep them too.
#
# set_signoff_parts -noise_cures 0: laypnr's repairs buffer nets into or over hardened blocks for
# sharper edges against crosstalk, which no limit of the sign-off asks for (its timing has no
# crosstalk, and its slew limit is the Liberty's and the constraints'). On the third outline the
# global route's repair_design counted 20,295 such nets and inserted 23,438 buffers (RSZ-9972,
# RSZ-0038), setup at SS went from the tree stage's -94.9 ps to -668.8 ps before repair_timing
# (-131.2 ps after it), and the ECO's repair_design added 450 more and took the ECO from -154.2 ps
# to -284.6 ps. With the cures off from the tree on, on the same placement, the global route's
# repair inserted 636 buffers and the ECO ended at -13.1 ps (run record 032_top_noise_cures).
set_signoff_parts -noise_cures 0

# set_opt_config -area_per_period 10: the price of speed in the repairs, as a percentage of area for
# 1% of the period (default 1.2). At the default the ECO's setup repair stopped with 33.9% of the
# rows free, and told that further steps gained less than that price (RSZ-9933). The top's rows
# start at 60% and its area has no limit of its own beyond that start, so the repairs from the tree
# on may spend more on setup. On one placement the ECO then ended at -29.1 ps against -32.9 ps, and
# flat timing met the insertion limit and every partition's latency (run record 033).
set_opt_config -area_per_period 10

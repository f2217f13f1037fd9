# Settings of laypnr's own for the top's layout, outside OpenROAD's commands. The top's tree hook
# (flow/scripts/top_cts_pre.tcl) and its ECO (flow/scripts/top_eco.tcl) source this file through
# ROUTER_SETTINGS_TCL, which tools/tools.mk passes to every stage. The setting is kept in the
# database, so the global route and the detailed route that follow the tree keep it too.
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

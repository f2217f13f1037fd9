# scan_en reaches every scan flop, and so do the reset copies. A fanout limit for the repair that
# follows gives such nets a buffer tree; the limit binds no other net of this design.
set_max_fanout 24 [current_design]

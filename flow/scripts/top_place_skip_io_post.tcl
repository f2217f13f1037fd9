# After the first global placement: registers held beside the partition pins that they serve,
# then the scan chains, which are stitched by location and so must see the held registers where
# they stay.
set here [file dirname [info script]]
source $here/top_hold.tcl
hold_registers block
source $here/top_scan_stitch.tcl

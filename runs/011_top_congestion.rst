Top: why global routing overflowed, and what brought it down
=============================================================

Record ``009_top_route`` stopped at global routing with 911,071 tracks of overflow on 45% of the die. This record
finds three causes and works on each. The partitions now block M6 only where their own signals run, the streams'
east-edge pins are spread along the whole edge, the top's rows stop 14 um beside and 16 um above and below every
partition, and 12.96 um lie between core and die. The first global route of the top's tree database then leaves 1,230
tracks over the router's derated capacity on 2.3% of the die, and no gcell edge short of real tracks. The flow's
global route stage now completes: after its repair and reroute, 1,147 tracks stay over the derated capacity, all with
free tracks. That is not yet a route without overflow, so the detailed routing that the flow started next was stopped
within its first minute.

Every figure comes from the global route of the flow's route stage on the tree database, with the flow's layer
adjustment of 0.25 on M2 to M7, unless a row says otherwise. Overflow is the router's total over those layers, and the
share of the die is its count of the area above 100%. The build is this branch's, with the bank and the stream copied
from the reference build (the stream at cdedf66) and then changed as below.

.. image:: img/top_congestion.png
   :width: 700
   :alt: overflow of the run of b382b4f over the partition outlines: the mouth of the channel between streams 0
         and 1, with a thin scatter along the north and south strips

The congestion maps come from ``flow/scripts/congestion_map.py``, which draws the router's congestion report over the
partitions of the tree DEF, and the layout picture is the image that ``flow/scripts/save_image.tcl`` makes of the tree
DEF, scaled down to 1,100 pixels.

Causes
------

The partitions' abstracts were written with every occupied layer blocked over the whole outline, so M1 to M6 were
closed over 72% of the core and the top had only M7 there, which runs vertically. Every net that crossed a column of
partitions from west to east had to use a channel or a strip. The bank's own wires used M6 across its whole height,
but the stream needs none (its own global route to M5 overflows by 30 tracks).

The streams' 535 east-edge pins each were packed into two spans of 34 and 30 um on M4, and they face the 18 um strip
that also holds the crossbar and the west banks' 176 write pins each. No rows lie west of the streams, so the
``llr`` input registers stand in that strip as well (all 672 loads of the ``llr`` ports lie east of the stream column),
and the ``llr`` nets cross the stream column twice.

Most of all, the strips were full. The top's cells start placement at 59% of the rows and leave the tree at 71%, and
rows reached to 2 um beside and 4 um above each partition. In the run of 24a9f4b the placer's own estimate had the
worst 5% of the die at 1.45 times capacity after it had raised its target density to 0.99, so it had no room left to
spread. Every partition pin and every crossing wire had to find a track among the strips' own wires.

The map below is the run of e8445c8, with the old rows and the bank's first band. Overflow runs the length of
the west strip and both ends of the spine, and along the north strip above both bank columns.

.. image:: img/top_congestion_strips.png
   :width: 700
   :alt: overflow of the run of e8445c8: the whole west strip, the north strip and the east strip beside banks 4 and 5

Partitions
----------

``flow/scripts/abstract_bands.tcl`` cuts the obstruction of each layer in ``ABSTRACT_BAND_LAYERS`` down to the bands
of rows in which the partition's own signal wires and pins run (shapes less than 2 um apart share a band, and each band
is widened by 1 um), and drops it where there are none. The supply straps are the partitions' pins, so the top's router
sees them and routes between them. The script stops with an error if the layer has no obstruction to cut, which was
seen once on the bank's abstract with M7 named.

The bank's read data and their select cross the SRAMs on M6 on their way to the logic strip, so the bank cannot give
M6 up altogether, and its global route with signals up to M5 overflowed by 11,310. ``flow/scripts/route_layers.tcl``
runs ahead of global routing and adds the routing blockages of ``ROUTE_BLOCKAGES`` (it stops on a layer that the
technology lacks, seen once with M66). Blockages were tried at the bank's global route, about 10 s each:

================================ ========== ============ ============ ================
M6 blockage in the bank (um)     Overflow   Setup before Free M6 for  Kept
                                            repair       the top
================================ ========== ============ ============ ================
none (the reference bank)        15         +5.7 ps      none         reference
y 0 to 20 and 28 to 43.2         144        -198.4 ps    35 um        no
y 0 to 30                        3,236      (stopped)    30 um        no
y 20 to 43.2                     48         -16.6 ps     21.5 um      e8445c8
y 24 to 60.34                    94         -6.9 ps      35 um        24a9f4b
y 20 to 60.34                    852        -3.1 ps      40 um        no
================================ ========== ============ ============ ================

With the lowest rows blocked, the read path's select ran two long wires through an INVx1 (112 ps), and the routed bank
missed setup by 51.5 ps. The bank now keeps M6 up to 24 um and leaves the 35 um above it to the top, next to the
channel above the bank.

=========================================== =============== ================ ================
Bank, from its own run                      reference       e8445c8          24a9f4b
=========================================== =============== ================ ================
setup WNS at SS (view session)              +19.2 ps        +14.1 ps         +3.0 ps
hold WNS at FF (view session)               +7.8 ps         +6.4 ps          +1.7 ps
flow gate: setup, hold                      (not run)       (not run)        +3.0 ps, +6.7 ps
detailed-route DRC                          0               0                0
mean flop latency at SS                     146.9 ps        148.2 ps         149.9 ps
M6 left to the top                          none            20.9 to 42.3 um  24.9 to 60.3 um
=========================================== =============== ================ ================

The bank still meets timing and passes its flow gate, but its hold at FF in the view session is below the 5 ps that
it keeps for flat timing at the top, which reads hold inside a block 4 to 6 ps worse.

The stream's flow settings are owned elsewhere, so its runs used make variables on a copy of its build. The stream
needs these settings:

======================================= ============================================================================
Setting                                 Value
======================================= ============================================================================
``PRE_GLOBAL_ROUTE_TCL``                ``$(FLOW_SCRIPTS)/route_layers.tcl``
``SIGNAL_TOP_LAYER``                    ``M5``, with ``MAX_ROUTING_LAYER`` left at ``M6`` for the supply pins
``ABSTRACT_BAND_LAYERS``                ``M6`` (no signal runs there, so the abstract drops M6)
``IO_PLACER_H``                         ``M2 M4``
``PIN_SIDES``                           ``{right 1 69 {bind_* done_* req_*}}`` in place of the two east spans
======================================= ============================================================================

Its own global route went from 30 to 103 tracks of overflow, and it routed with no DRC. Its setup at SS stayed where
it was (-388.2 ps at cdedf66, -391.1 ps with signals to M5 and -391.4 ps with the pins), because that miss belongs to
the RTL that is being changed.

Top floorplan
-------------

Rows now stop ``MACRO_ROWS_HALO_X`` beside and ``MACRO_ROWS_HALO_Y`` above and below every partition. The strips grow
by those margins while their rows keep their widths (14 um in the west strip and the spine, 6 um in the east strip, 20
um in the south strip), and the core's height is set so that utilization stays at 60%. The margins hold wires only.
The die grows from 499 x 317 to 555 x 337 um, 18% more area.

The placer moves a stream onto a 2.16 um grid, so one stream channel had come out at 7.56 um, under the floorplan
check's 7.9. ``top_macro_place.tcl`` now rounds the stream pitch up to that grid, which makes the stream channels
9.72 um.

The margin between core and die went from 2.16 to 12.96 um (a multiple of that grid). It holds no rows and none of
the grid's straps, so the edge pins and the wires that run along the die's edges have it to themselves. The die grows
from 499 x 317 um to 577 x 359 um, 31% more area, of which the row margins take 18 points. The floorplan check passes
on the run of b382b4f (utilization 59.8%, channels 8.0 to 9.72 um, pins, halos and scan chains).

.. image:: img/top_margins_cts.png
   :width: 700
   :alt: the top of b382b4f after the tree: streams in the west column, banks in two columns, with the M6
         obstruction of each bank over its lowest 24.9 um, row-free margins round every partition and a ring
         between core and die

Trials
------

Each run is a whole floorplan, placement, tree and global route, and changes what the first column names against the
row above it. A change in one unit's pins or in the floorplan moves the top's own logic, and single runs vary a good
deal: the stream pins took the west strip from 59,041 tracks of overflow to 10,497, while the total rose because the
context table moved south.

============================================ ========= ======== ========= ========== =============== =========
Run                                          Overflow  Die over Tightest  Die (um)   Utilization:    Commit
                                                                gcell                start, tree
============================================ ========= ======== ========= ========== =============== =========
record 009                                   911,071   44.6%    1262%     (record)   (record)        0280353
this build as in record 009, trial route     806,053   43.1%    1454%     499 x 317  59.1%, 70.8%    d456209
bank M6 band at 20.9 to 42.3 um, stream M5   681,518   44.1%    670%      499 x 317  59.1%, 71.2%    e8445c8
stream pins spread                           870,887   46.9%    1566%     499 x 317  58.7%, 70.9%    e8445c8
bank M6 band at 24.9 to 60.3 um              893,668   43.4%    1206%     499 x 317  58.7%, 71.7%    24a9f4b
rows 6 um beside, 8 um above partitions      225,397   27.1%    402%      515 x 325  60.1%, 71.7%    0d3c094
rows 10 um beside, 12 um above               96,771    15.9%    157%      535 x 333  57.8%, 69.8%    0d3c094
as above, top pins on M6 and M7              92,919    17.9%    155%      535 x 333  58.1%, 71.6%    0d3c094
rows 14 um beside, 16 um above               21,593    8.3%     137%      555 x 337  59.8%, 73.8%    0d3c094
as above, stream pitch on the 2.16 um grid   23,663    6.1%     122%      555 x 337  59.8%, 72.0%    a3c9e1b
8.64 um between core and die                 2,410     3.0%     113%      568 x 350  59.8%, 72.6%    a3c9e1b
12.96 um between core and die                1,230     2.3%     112%      577 x 359  59.8%, 71.8%    b382b4f
17.28 um between core and die                1,376     2.2%     112%      586 x 368  59.8%, 72.7%    b382b4f
============================================ ========= ======== ========= ========== =============== =========

The second row is the trial route of this build's tree database at d456209, in a session of its own with the flow's
layers and adjustment but without the flow's pin access step. The runs at 10 and 14 um before a3c9e1b and the runs at
8.64 and 17.28 um set their margins on the command line. The run at 10 um starts placement at 57.8%, under the
floorplan check's 58%, and the first run at 14 um had the 7.56 um channel, so neither was kept. Moving the top's own
pins to M6 and M7 did not help and was dropped.

The runs from a3c9e1b on left every gcell edge over the derated capacity with free tracks, and the route stage went on
to its repair. In the run of a3c9e1b that repair found 12,847 nets into or over partitions whose edges it wanted
sharper, and inserted 16,087 buffers. The reroute after it rose from 23,663 to 30,328 tracks, with three gcell edges
short of real tracks, and the router stopped the flow there: in the area from (365.4, 0.0) to (406.4, 38.2) um, 3,349
nets had to cross the edge against 3,402 tracks. At b382b4f the same repair inserted 12,877 buffers, the reroute held
at 1,197 tracks, and after the setup and hold repair 1,147 tracks remained, all with free tracks, so the stage
completed. The router's summary lines are kept with the tools' logs. The runs at 8.64 and 17.28 um, and a second look
at b382b4f, ran the global route stage alone with ``SKIP_INCREMENTAL_REPAIR=1``.

With ``SKIP_INCREMENTAL_REPAIR=1`` the stage ends after its first route, with the same 23,663 tracks at a3c9e1b, and
writes its database. That setting is not kept in the flow settings, because it also drops the setup and hold repair
on global-route parasitics, and the buffering that the repair wants over the partitions needs a look of its own.

Two trials changed only the router's settings on a saved database and are not kept either. Derating M6 and M7 by 0.15
in place of 0.25 took the run of e8445c8 from 681,518 to 587,673. With every partition's M6 open, on the placement
of the reference build, the overflow fell from 753,153 to 239,802, which bounds what the abstracts alone could give on
the old rows.

Timing
------

The larger die costs timing. The repair after the tree ended at -521.4 ps of setup at SS (TNS -3,166 ns) on the old
floorplan at d456209, and at -743.4 ps (TNS -4,397 ns) at b382b4f, by the repair's own estimate from placement
parasitics. On global-route parasitics at b382b4f the route stage's repair took setup from -1,261.1 to -784.6 ps (TNS
-6,575 ns) and hold to +1.1 ps with 2,753 hold buffers. The worst path still ends at the context table and the readout
controller, which record ``006_top_pipelined`` traced to the RTL. Single runs of one floorplan vary by a few hundred
picoseconds, so one run each does not settle the difference. The flow gate on the placed top at b382b4f passes, with
setup at -935.1 ps and hold at +8.2 ps.

What is left
------------

At b382b4f the remaining overflow lies at the east mouth of the channel between streams 0 and 1, where the crossbar
and the ``llr`` nets meet, and in a thin scatter along the north and south strips, the worst gcell at 112%. Each step
of the row margins took 57 to 76% of what was left, and the ring between core and die took 90% and then half of the
rest. A ring of 17.28 um gave no more (1,376 tracks, worst gcell in the west strip), so what is left lies inside the
strips, and the die is already 31% larger than the plan's.

The cheaper fix lies in the RTL. The binding's page chain (91 pins), coverage lengths (64) and starts (60) go to each
stream in one cycle, though the binding is not latency critical. Carried over four cycles on a bus of about
55 bits, they would take about 160 pins off each stream's east edge (535 to about 375) and about 640 nets out of the
west strip and out of the crossing of the west bank column, where they run to the context table. The ``llr`` input
registers could leave the west strip only with a strip of rows west of the streams, at least 14 um wide to get taps,
which would cost as much width as the margins.

Not run
-------

Detailed routing of the top was stopped within its first minute, because no run ended its global route without
overflow. Neither partition ran sign-off after its change: the bank's figures come from its own flow, its view
sessions and its flow gate, and the stream's from a copy of its build at cdedf66. Until the stream's flow takes
the settings above, the repository builds the stream with M6 blocked in its abstract and its pins in the two
spans. The top's bump feed points (``make top-bumps``) were not written again for the larger die, only one run of
each floorplan was timed, and the larger die has not been held against the outline of the parent die. The banks
now sit at other offsets to the top's M7 pitch, so the bank's supply feed points in
``signoff/hsb_bank.feeds.toml`` must be written again from the new floorplan before the bank's next drop check.

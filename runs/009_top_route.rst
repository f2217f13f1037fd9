Top: clock tree, first global route and flat timing
===================================================

This run takes the top of record ``006_top_pipelined`` from placement into the clock tree and the first global route,
with the bank and stream partitions of the build at cdedf66 as abstracts. The tree was built and balanced against the
partitions, but global routing overflowed on 45% of the die and stopped the flow, so detailed routing, fill, the final
report, the merged GDS and the routed picture were not reached. Flat timing across all twelve partition instances ran
on the tree's database with estimated top parasitics and each partition's extracted SPEF. The scripts are those of
commit 0280353, and every figure below comes from that run unless a row says otherwise.

.. image:: img/top_cts.png
   :width: 700
   :alt: the top after the clock tree, with four stream partitions in the west column and two columns of four banks

Clock tree
----------

The tree builder gave each of the twelve partition clock pins a leaf of its own, but in a trial tree each pin's arrival
plus its partition's latency came 85 to 105 ps before the mean arrival of the top's registers at SS. After the tree,
each pin is now delayed until its arrival plus the partition's latency meets the mean arrival of the top's registers,
and a chain of seven delay cells at the root then takes that mean from 424 to 551 ps at SS::

    [INFO FLW-0935] mean arrival of the top's registers at slow: 424.1 ps
    [INFO FLW-0939] u_bank1: clock pin 270.6 ps, latency 149.0, offset -4.5 ps; driver CKINVDCx20_ASAP7_75t_SL, 0 levels up, 2 delay cells
    [INFO FLW-0939] u_stream0: clock pin 318.3 ps, latency 113.3, offset +7.6 ps; driver BUFx24_ASAP7_75t_SL, 1 levels up, 1 delay cells
    [INFO FLW-0942] root delay 131.5 ps in 7 buffers; mean arrival of the top's registers at slow: 551.4 ps

The first version put the delay cells between the tree's leaf and the pin. The pins sit in the middle of the
partitions' north edges, and the channels above them hold no rows, so the last delay cell stood up to 80 um away and
its slow edge added up to 85 ps inside a bank. The tree's own driver now stays at the pin and the delays go ahead of it.

============================================= ====================== ======================
Flat figure at SS (placement parasitics)      Delays at the pins     Delays ahead of driver
                                              (3eca4b6)              (0280353)
============================================= ====================== ======================
aim of the root chain                         580 ps                 560 ps
largest insertion delay                       806.6 ps               627.4 ps
skew across both levels                       197.4 ps               39.8 ps
largest balance offset of an instance         171.8 ps               22.6 ps
mean arrival at the top's registers           572.3 ps               552.2 ps
============================================= ====================== ======================

The tree's drivers still stand in the nearest rows, 57 to 73 um from the pins of every instance but ``u_bank0`` and
``u_bank4``, whose pins face the north strip. Their edges are slow, so inside those ten instances the latency is 21 to
30 ps longer than the figure that the partition publishes (which its abstract measures with a sharp edge), and the
flat check of that figure fails for them. The balance absorbs most of it, because the tree is balanced at the pins.

Global route
------------

Global routing of the tree's database overflowed and the flow stopped with GRT-0116 before detailed routing::

    Total          8456664       6086199           71.97%            30 / 43 / 911071
    [INFO GRT-9011] Tightest area (110.6, 176.7) (112.9, 179.0) um: 1262% of what detailed routing can fill; 44.6% of the die is above 100%.
    [WARNING GRT-1285] 7763 nets must cross the edge of the area from (131.7, 0.0) to (321.5, 317.2) um, but at these settings the router counts 5860 tracks across it, so the route can't finish.

========= ============= ============ ======== ===========
Layer     Resource      Demand       Usage    Overflow
========= ============= ============ ======== ===========
M2        1,185,878     1,001,039    84.4%    190,554
M3        1,582,495     1,102,743    69.7%    106,501
M4        1,213,041     1,129,280    93.1%    196,462
M5        1,149,670       727,690    63.3%     84,695
M6          773,039       823,995    106.6%   201,103
M7        2,552,541     1,301,452    51.0%    131,756
========= ============= ============ ======== ===========

Most of the overflow is vertical, in the 18 um strip between the stream column and the west bank column, where the
crossbar, the streams' 535 east-edge pins each and the banks' write pins meet. The rest is horizontal, in the north
strip and in the crossings of the bank columns: over a bank only M7 is free, and M7 runs vertically, so every net from
the west strip to the spine and the east strip needs a channel or a strip. The worst gcells lie just inside the stream
partitions' east edge, at their pins.

Two trial floorplans, placed and then globally routed from placement with congestion allowed, without a tree, and not
kept, show that wider strips alone do not close it:

=============================== =========== =========== ========== ========== ============ ==============
Floorplan (um)                  West rows   Spine       East       Channels   Core height  Overflow
=============================== =========== =========== ========== ========== ============ ==============
this run                        14          22          8          8          312.9        911,071
trial B                         26          40          16         12         325          269,994
trial A                         40          60          30         12         340          358,111
=============================== =========== =========== ========== ========== ============ ==============

Trial A left 12.8% of the die above capacity and trial B 15.3%, both worst at the stream partitions' east-edge pins.
Both add rows, so both would also take the top below the 60% utilization that its floorplan check holds at the start
of placement (not measured). A trial route of the tree database of an earlier run of this record (commit 647a312)
with M8 open to signals, which the routing limit of M7 does not allow, still overflowed by 387,569. The floorplan
numbers stay as they were, because no setting tried here routes.

Flat timing
-----------

``make flat-timing`` reads the top's netlist and SPEF with each partition's routed netlist and SPEF (``read_spef -path``
for each instance), one corner a session. The top had no routed SPEF, so it was given the tree database's netlist with
parasitics estimated from placement, and once more with parasitics from the overflowing global route
(``flow/scripts/top_estimate_parasitics.tcl``). The placement figures show the tree as built, and the global-route
figures show what detours through the congested strips do to it.

=========================================== ===================== ===================== =====================
Figure                                      SS, placement         FF, placement         SS, global route
=========================================== ===================== ===================== =====================
setup WNS, TNS                              -453.1 ps, -3,627 ns  -134.8 ps, -4.8 ns    -783.2 ps, -7,680 ns
hold WNS                                    +15.3 ps              +2.5 ps               -9.7 ps (FF -56.8)
insertion delay, top's flops                587.7 to 599.7 ps     357.7 to 387.0 ps     749.5 to 832.2 ps
insertion delay, all sinks                  587.7 to 627.4 ps     343.7 to 403.4 ps     647.4 to 832.2 ps
skew across both levels (limit 120 ps)      39.8 ps               59.8 ps               184.9 ps
bank latency in context (149.0 / 88.0 ps)   152.6 to 178.5 ps     90.2 to 112.1 ps      152.7 to 195.6 ps
stream latency in context (113.3 / 74.5)    137.2 to 138.2 ps     95.3 to 96.2 ps       154.3 to 163.7 ps
balance offset of the instances             +2.5 to +22.6 ps      -21.6 to +26.0 ps     -124.7 to +33.7 ps
mean arrival, 919 port registers            554.0 ps              349.4 ps              750.1 ps
=========================================== ===================== ===================== =====================

With placement parasitics the insertion, skew, balance (30 ps), hold and annotation lines pass at both corners, and
the latency line fails for the ten instances whose pins get slow edges. The worst hold at FF is +2.5 ps, on scan-in
pins of the top's own flops (``u_ctx_table.rd_cov_len[23]``), where the repair after the tree stopped short of its
10 ps margin (RSZ-0064). The margin for the 4 to 6 ps that flat timing loses inside blocks is therefore not there. A
hold pass in a fresh session on the saved database also stopped at 2.5 ps, and reached 8.5 ps only with the barred
``*xp*`` delay cells allowed, so the list of barred cells is what limits it. Hold buffers take 0.66% of the cell area
(1,493 cells, ``make hold-area STAGE=cts``). The worst setup path at SS is the readout key compare into
``u_ctx_table.fq_count`` of record 006, and at FF ``scan_out[9]`` misses its functional budget by 135 ps on the wire
from ``u_stream1`` to the south edge.

Unannotated drivers are judged too: 627 were listed, and none has a load and a value that is not constant. The
partitions' own SPEF leaves 20 drivers partly annotated (in the bank's file 22,421 loads of 397 nets are not joined to
their drivers by resistors), which the check only reports.

``make flat-timing-case`` runs the SS corner with the skew limit of ``tests/cases/flat_skew_limit`` (1 ps) and finds
the expected line::

    skew slow: 39.8 ps across both levels, limit 1 ps
    FLAT FAIL: skew slow

Not run
-------

Detailed routing and its DRC count, fill, the final report with the SPEF read once for each corner
(``flow/scripts/top_final_report.tcl`` is in place and has not run), the merged GDS with the partitions' GDS and a
picture of the routed top were not reached. No sign-off ran on the top. The clock figures above rest on estimated top
parasitics.

Partitions: bank grid, whole sign-off runs, equivalence and views
=================================================================

Both partitions went through a whole sign-off run on the layouts that the flow makes. The bank ran twice: first on its
layout at cdedf66, then on the layout with the new grid at 94e178e. The stream ran once, on its layout at cdedf66,
although its RTL is being changed elsewhere. Each run used ``-j 3`` and ``--record``, so ``runs/signoff.csv`` holds the
bank's figures from the second run and the stream's from its run.

Bank supply drop
----------------

Sign-off feeds a block over its supply pins on their highest layer unless ``[power] sources`` says otherwise. The bank's
configuration named no sources, so the first run fed VDD and VSS along the whole length of the eleven M6 pins of each
net. The top joins those pins only where its M7 straps cross them, one strap of each net every 10.8 um, so the bank
is now fed at those crossings. ``flow/partition_feeds.py`` writes the points into ``signoff/hsb_bank.feeds.toml``
from the top's floorplan (the reference build at cdedf66) and the bank's final DEF. The west column of banks sits at
another offset to the M7 pitch than the east column, and dropped slightly more (0.407% on VDD, against 0.401% at an
offset close to the east column's), so its points are used.

The SRAMs count with 2.5 mW each from ``[power] macro_mw``, but sign-off adds that to the power that the SRAM's
Liberty model gives on the workload (4.06 mW), so each SRAM draws about 6.5 mW in the drop check and the macros take
52.3 of the bank's 56.3 mW. That is more than the plan's 2.5 mW an SRAM, and the setting was left as it is.

In the first run the drop on VDD was open, in the top rows of the channel between sram6 and sram7::

    OPEN  ir           1 of 2 items passed, 622 s
            fail drop/VDD: 0.72771 % (at most 0.5), 5.09 mV at clkbuf_leaf_30_core_clk (145.8, 42.93)
            note: static, with ideal supplies: VDD over its 11 pin shapes on M6; VSS over its 11 pin shapes on M6

The current map of that run shows where the drop lies. The row at y = 42.93 um carries 77 uA through a single via stack
at x = 147.37 um, and its cells, two leaf clock buffers among them, draw that current along 3 um of the 18 nm M1 and M2
rails. Everywhere else the drop stayed under 2.3 mV. The rails between M5 straps are the largest resistance in the
grid, so the M5 pitch of the standard-cell grid went from 5.4 to 2.7 um (``PDN_M5_PITCH`` in the bank's flow
settings). The M6 straps, the straps over the macros and the via arrays were left as they were, and the supply pins
are still the M6 straps that the top joins. One attempt was enough.

============================================ ================== ==================
Figure                                       M5 at 5.4 um       M5 at 2.7 um
============================================ ================== ==================
VDD drop, fed along the whole M6 pins        0.728%             0.369%
VSS drop, fed along the whole M6 pins        0.351%             0.311%
VDD drop, fed at the M7 crossings (west)     0.747%             0.407%
VSS drop, fed at the M7 crossings (west)     0.398%             0.396%
worst point, M7 crossings                    clkbuf_leaf_30     u_sram1 pins
setup at SS, sign-off                        +11.4 ps           +19.1 ps
hold at FF, sign-off                         +6.8 ps            +7.0 ps
global-route congestion, router's total      8                  15
detailed-route and sign-off DRC              0                  0
wire length                                  122,476 um         122,188 um
============================================ ================== ==================

The drops fed along the pins at 5.4 um and at the crossings at 2.7 um come from the two whole runs. The other two come
from ``--only ir`` runs on copies of the same two layouts, with the same configuration but for the feed points.
The M5 straps took 3% of the M5 routing resource. The flow's own analysis, which feeds the grid at its default bump
pattern at the slow corner, now reads 0.50% on VDD and 0.58% on VSS, against 1.03% and 0.88% before.

The drop check still fails in the second run, because ``signoff/pending`` holds a row for ``hsb_bank:ir`` under which
nothing fails any more::

    FAIL  ir           2 of 3 items passed, 714 s
            fail pending/*: nothing fails under the pending row hsb_bank:ir: remove the row
            note: static, with ideal supplies: VDD at the 165 points of power.sources; VSS at the 176 points of
                  power.sources

Whole runs
----------

Bank at 94e178e, with the new grid (checks with nothing to judge left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 6 s
    PASS  grid         7 of 7 items passed, 9 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 26 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  lvs          7 of 7 items passed, 54 s
    PASS  crossings    2 of 2 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 291 s
    PASS  bench        4 of 4 items passed, 298 s
    PASS  electrical   13 of 13 items passed, 328 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  corners      11 of 11 items passed, 329 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  rtl          6 of 6 items passed, 348 s
    PASS  macros       7 of 7 items passed, 434 s
    PASS  routing      6 of 6 items passed, 559 s
    PASS  power        3 of 3 items passed, 587 s
    PASS  gatesim      2 of 2 items passed, 607 s
    PASS  coverage     3 of 3 items passed, 607 s
    PASS  exceptions   3 of 3 items passed, 677 s
    PASS  clocks       10 of 10 items passed, 677 s
    PASS  constrained  19 of 19 items passed, 677 s
    PASS  sdc          20 of 20 items passed, 678 s
    FAIL  ir           2 of 3 items passed, 714 s
            fail pending/*: nothing fails under the pending row hsb_bank:ir: remove the row
    PASS  drc          3 of 3 items passed, 821 s
    FAIL  mutants      1 of 2 items passed, 897 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
    SIGNOFF FAIL hsb_bank (not signed off): 25 passed; failed: mutants, ir

Bank at cdedf66, before the grid change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 8 s
    PASS  size         2 of 2 items passed, 26 s
    PASS  structure    6 of 6 items passed, 28 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  lvs          7 of 7 items passed, 57 s
    PASS  equiv        6 of 6 items passed, 175 s
    PASS  crossings    2 of 2 items passed, 308 s
    PASS  parasitics   3 of 3 items passed, 329 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  corners      11 of 11 items passed, 329 s
    PASS  power        3 of 3 items passed, 414 s
    PASS  rtl          6 of 6 items passed, 419 s
    PASS  routing      6 of 6 items passed, 501 s
    PASS  macros       7 of 7 items passed, 502 s
    PASS  coverage     3 of 3 items passed, 503 s
    PASS  gatesim      2 of 2 items passed, 577 s
    PASS  exceptions   3 of 3 items passed, 614 s
    PASS  constrained  19 of 19 items passed, 614 s
    PASS  clocks       10 of 10 items passed, 614 s
    PASS  sdc          20 of 20 items passed, 615 s
    OPEN  ir           1 of 2 items passed, 622 s
            fail drop/VDD: 0.72771 % (at most 0.5), 5.09 mV at clkbuf_leaf_30_core_clk (145.8, 42.93)
    PASS  bench        4 of 4 items passed, 724 s
    PASS  drc          3 of 3 items passed, 846 s
    FAIL  mutants      1 of 2 items passed, 919 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 3 set aside)
    SIGNOFF FAIL hsb_bank (not signed off): 25 passed; failed: mutants; open: ir

The bank's mutant survivors were the same nine in both runs: 5, 13, 15, 18, 25 and 30 over all modules, and 93, 100
and 107 in control logic. The bank is tested only inside the top's bench, and these need tests there.

Stream at cdedf66::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  placement    4 of 4 items passed, 14 s
    PASS  grid         7 of 7 items passed, 24 s
    PASS  size         2 of 2 items passed, 25 s
    PASS  structure    6 of 6 items passed, 27 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  lvs          7 of 7 items passed, 84 s
    PASS  equiv        5 of 5 items passed, 114 s
    PASS  crossings    2 of 2 items passed, 380 s
    PASS  electrical   13 of 13 items passed, 559 s
    PASS  parasitics   3 of 3 items passed, 562 s
    PASS  corners      11 of 11 items passed, 562 s
    OPEN  slack        21 of 30 items passed, 562 s
            fail output_setup/func/SS: -0.37375 ns (at least 0), req_room[0] to req_data[94]; 191 of 262 endpoints miss
            fail setup/func/SS: -0.28135 ns (at least 0), blk_e[0]$_DFFE_PP_/QN to last_rank[4]$_DFFE_PP_/D
            fail output_setup/func/TT: -0.31732 ns (at least 0), req_room[5] to req_data[94]; 191 of 262 endpoints miss
            fail setup/func/TT: -0.094398 ns (at least 0), req_room[3] to u_align.queue[1][106]$_DFFE_PP_/D
            fail output_setup/func/FF: -0.28689 ns (at least 0), req_room[5] to req_data[94]; 182 of 262 endpoints miss
            fail setup/func/FF: -0.033728 ns (at least 0), req_room[3] to u_align.queue[1][106]$_DFFE_PP_/D
            fail output_setup/scan_shift/SS: -2.2358 ns (at least 0), req_room[0] to req_data[94]
            fail output_setup/scan_shift/TT: -2.1793 ns (at least 0), req_room[5] to req_data[94]
            fail output_setup/scan_shift/FF: -2.1489 ns (at least 0), req_room[5] to req_data[94]
    PASS  rtl          5 of 5 items passed, 603 s
    FAIL  coverage     2 of 3 items passed, 604 s
            fail branches: 85.069 % (at least 90), 245 of 288 covered
    PASS  gatesim      2 of 2 items passed, 614 s
    PASS  routing      6 of 6 items passed, 662 s
    PASS  bench        4 of 4 items passed, 844 s
    PASS  exceptions   3 of 3 items passed, 1087 s
    PASS  clocks       10 of 10 items passed, 1087 s
    PASS  constrained  19 of 19 items passed, 1087 s
    PASS  sdc          20 of 20 items passed, 1088 s
    PASS  power        3 of 3 items passed, 1163 s
    PASS  ir           2 of 2 items passed, 1206 s
    PASS  drc          3 of 3 items passed, 1270 s
    FAIL  mutants      1 of 2 items passed, 1615 s
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL hsb_stream (not signed off): 23 passed; failed: coverage, mutants; open: slack

The stream's slack misses are the feedthrough from ``req_room`` to the ``req_*`` outputs of record
``003_stream_partition``. In the scan-shift mode the same path misses by 2.2 ns, because the input and output budgets
of 60% each leave it -2 ns of the 10 ns shift period before its own delay. The branches left uncovered start with the
case items at ``rtl/hsb_stream.sv:223`` to ``226``. The eleven mutants that survived over all modules are 1, 2, 8, 9,
10, 12, 18, 22, 23, 25 and 28; in control logic 90, 96, 97, 98 and 108 survived, which that bar allows. The stream's
drop check passed at 0.482% on VDD (3.37 mV at ``clkbuf_4_15__f_clk``), fed along its whole M6 pins.

After that run the stream's configuration got its feed points at the top's M7 crossings too, where all four streams
stand at one offset. An ``--only ir`` run on the same layout then failed on both rails, at the leaf buffers of its clock
tree::

    FAIL  ir           0 of 2 items passed, 366 s
            fail drop/VDD: 0.52343 % (at most 0.5), 3.66 mV at clkbuf_4_15__f_clk (79.65, 15.39)
            fail drop/VSS: 0.51271 % (at most 0.5), 3.59 mV at clkbuf_4_11__f_clk (79.218, 58.32)

The stream uses the same grid script with M5 straps at 5.4 um. A probe layout with the bank's remedy,
``PDN_M5_PITCH = 2.7`` in a copy of the stream's flow settings, met the share with room, but cost timing in the flow's
own report. It was not kept, because the stream's RTL and layout are being changed elsewhere.

=========================================== ================== ==================
Stream figure                               M5 at 5.4 um       M5 at 2.7 um
=========================================== ================== ==================
VDD drop, fed at the M7 crossings           0.523%             0.318%
VSS drop, fed at the M7 crossings           0.513%             0.310%
setup WNS at SS, flow                       -391.2 ps          -398.8 ps
setup TNS, flow                             -188.5 ns          -314.0 ns
hold at FF, flow                            +8.9 ps            +1.4 ps
global-route congestion, router's total     0                  4
detailed-route DRC                          0                  0
=========================================== ================== ==================

Equivalence
-----------

The equivalence rules of the tools' make include (``tools/README.rst`` names the tool) prove each partition's routed
netlist (``build/LEVEL/final.v``, with the scan chain stitched) equal to its RTL. ``scan_en`` is held at 0, the scan
output is taken off both sides and the synchronous reset is named. Registers are matched by their behaviour after the
reset, because a job that paired them by name left the bank's registers unpaired and ended without an answer. The
stream's RTL reads past the end of an array at ``rtl/hsb_stream_align.sv:97``, where the reference holds an x, so its
job takes x as a don't-care.

============================== ================= =========== ======== ========================
Netlist                        Stores compared   Boxes        Time     Verdict
============================== ================= =========== ======== ========================
bank, routed, 94e178e          2,754             8 SRAMs      4 s      equivalent
stream, routed, cdedf66        6,479             none         14 s     equivalent
top, synthesized, cdedf66      21,595            12 blocks    13 s     equivalent
bank with one gate changed     2,754             8 SRAMs      3 s      not equivalent, exit 1
============================== ================= =========== ======== ========================

The stores are the flip-flops and the latches of the clock gates (2,732 flip-flops and 22 gates in the bank). In the
top, 22 of the RTL's registers have no partner in the netlist, and no output rests on them. The verdict lines of these
runs are kept in ``tools/logs/equivalence_010.txt``.

The top's routed netlist does not exist yet. The rule was run with ``LEVEL=umbrail_hsb`` on the top's synthesized
netlist in its place, with the eight banks and four streams as black boxes compared at 4,304 pins. The changed gate
is the port buffer of ``wr_credit``, turned into an inverter by ``tests/cases/eqcheck_bank_inverted_output/break.sed``.
The case rule requires that exact failure, with the ``wr_credit`` pin among the suspects, and it failed so.

Views
-----

``make views`` gathers each partition's GDS and LEF, its Liberty and SPEF at the slow, fast and typical corners, its
routed netlist and its two constraint files into ``build/views``. Each corner's Liberty is written in a session of its
own, from the constraints without ``set_driving_cell``, and the same session extracts and writes that corner's SPEF.
ASAP7 has one set of extraction rules, so the three SPEF files hold the same parasitics, but for the last digits of a
few coupling capacitances. The rebuilt abstracts give the
same clock latencies as before, for example 113.3 ps mean at SS for the stream. The views were gathered with the
partitions' targets taken as made (``make views -o bank -o stream -o top``); the top's floorplan and placement, which
``views`` also asks for, were not run.

Not checked
-----------

- The stream with M5 straps at 2.7 um in a whole run; only its drop and the flow's own timing were read.
- The bank's east-column feed alignment in a whole run; it was run with ``--only ir`` on a copy.
- Equivalence of the top's routed netlist. Its scan chains enter the banks' and streams' ``scan_in`` pins, which the
  top's job compares as box pins, and this may need the scan inputs of the boxes taken off as well.
- The DRC deck ran on 36 of the bank's 119 windows in each of four draws (the whole run at 94e178e and ``--only drc``
  with seeds 2, 3 and 4), all clean, and on 36 of the stream's 96 windows. How far the bank's draws overlap was not
  counted.

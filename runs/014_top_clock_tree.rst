Top: a clock tree for the center-strip floorplan
================================================

The first tree on the center-strip floorplan (run record ``012_top_center_strip``) put the top's registers at a mean
of 1,156.6 ps at SS, far over the 640 ps insertion limit. This run finds why and replaces the tree hooks. It starts
from the placed database of commit 2f6661d (placed setup -27.5 ps at SS) and runs only the flow's clock tree stage,
with 8 threads. The hooks are those of commit 770e843, and every figure below comes from that run unless a row names
another commit. A rerun at aac9a91, whose hooks differ only in comments, gave the same figures. Timing rests on parasitics estimated from the placement. With the new tree the top's registers sit at
a mean of 551.0 ps at SS, and in flat timing the latest sink is at 622.4 ps and the skew across both levels is 32.3 ps.

.. image:: img/top_clock_tree.png
   :width: 700
   :alt: the top's clock tree by arrival: the trunk to the root, the delay chain ahead of the registers' tree, the
         registers' tree on the left and the partition pins' tree on the right

The picture is drawn by ``flow/scripts/top_cts_picture.tcl`` in OpenROAD from the tree database's DEF. OpenROAD
estimates the wires itself, so its arrival scale runs about 40 ps later than the figures below.

Cause
-----

Three things added up in run 012.

* The tree builder ran with no skew limit, and then it spends skew on timing. In run 012 its sinks spread from 307.7
  to 471.1 ps (163.4 ps of skew, ``tools/logs/clock_tree_014.txt``). Run alone on the placement of 2f6661d, it left
  the top's registers within 7 ps of each other but banks 0 to 3 early by 74 to 110 ps.
* The post-tree hook handled a late pin by moving its driver up the tree. Each move connects the driver, which stands
  next to the pin, to a net of the upper tree, which lies somewhere else on the die, so it adds a long wire without
  buffers and makes the pin later, not earlier. The loop never checked whether a move helped and climbed until no
  level was left. In the database of run 012 eight partition pin drivers hang on the net that drives the tree's root,
  and the loads they put on the upper nets took the mean of the top's registers from 458.0 to about 736 ps.
* The root delay then went in as one ``BUFx2`` at the middle of the loads of the port net. By then those were the root
  and the eight climbed drivers, spread over the whole die, so the one cell took 420.5 ps::

    [INFO FLW-0939] u_stream1: clock pin 1200.6 ps, latency 131.1, offset +873.6 ps; driver BUFx24_ASAP7_75t_L, 7 levels up, 0 delay cells
    [INFO FLW-0942] root delay 420.5 ps in 1 buffers; mean arrival of the top's registers at slow: 1156.6 ps

Fix
---

The tree now follows the floorplan. ``core_clk`` enters at the middle of the south edge (296.4, 0) um, and the root
stands at the die centre (295.4, 188.7) um in the center strip. No rows lie on the straight way between them, since
the south margin, banks 3 and 2 and their channel hold none. A single wire of 190 um reached the root in 185 ps with a
301 ps edge, so the trunk runs through the spine's rows instead, the nearest to the port. It has four ``INVx11``
stages at (364.8, 13.5), (364.8, 100.7), (364.7, 188.7) and the root, about 35 ps a stage against 60 ps for a
``BUFx24`` stage, which we tried first.

Below the root the builder grows two trees from roots of their own. One holds the twelve partition clock pins and
the other the top's 26,457 registers. The partitions' flops lie 130 to 150 ps below their pins, so the registers must
come that much later than the pins. In one tree the builder spread that delay over every branch, where the derates
count it on both ends of a register path that crosses the first branch. Now it sits in one chain ahead of the
registers' tree, which both ends share. The builder runs with ``-max_skew 0``, which sets no skew on purpose and lets
the repair after the tree keep it as the hook leaves it.

The post-tree hook (``flow/scripts/top_post_cts.tcl``) then:

#. delays the earlier of the two trees until the latest partition pin meets the registers' mean (five delay cells,
   98.6 ps ahead of the registers' tree),
#. delays each partition pin that is still early until its arrival plus the partition's published latency meets the
   registers' mean, with the cells ahead of the pin's own driver so that the pin keeps a strong driver,
#. reports a pin that stays late by more than 30 ps rather than moving it, and
#. adds a delay chain ahead of the root while it brings the registers' mean nearer ``TOP_CLOCK_ARRIVAL_PS``
   (560 ps).

``flow/scripts/top_cts_report.tcl`` reports each sink group after the tree, after balancing and after repair: the
top's registers, and each partition as its pin's arrival plus its latency, with the spread of its abstract behind it.

Results
-------

The hook's figures at SS, on the placement estimate, with the partitions as abstracts. Skew here counts a
partition's earliest sink at its early figure, so it reads higher than flat timing does.

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 012 (75e5bdd)
     - Stock builder, placement of 2f6661d
     - One tree below the root (9d2613c)
     - Two trees (770e843)
   * - mean arrival of the top's registers
     - 1,156.6 ps
     - 538.2 ps
     - 547.0 ps
     - 551.0 ps
   * - late arrival of the top's registers
     - not recorded
     - 578.3 to 585.0 ps
     - 587.9 to 596.1 ps
     - 595.1 to 601.7 ps
   * - partition offsets (pin plus latency less the mean)
     - -9.2 to +873.6 ps
     - -109.5 to +4.8 ps
     - -10.7 to +8.3 ps
     - -9.9 to +1.6 ps
   * - root delay
     - 420.5 ps, 1 cell
     - none
     - 28.5 ps, 1 cell
     - none
   * - latest sink
     - not recorded
     - 590.9 ps
     - 612.9 ps
     - 606.4 ps
   * - skew across both levels
     - not recorded
     - 158.2 ps
     - 63.0 ps
     - 48.4 ps
   * - setup WNS, TNS
     - not recorded
     - not run
     - -79.9 ps, -26.9 ns
     - -82.6 ps, -30.8 ns
   * - hold WNS, TNS at FF
     - not recorded
     - not run
     - -49.5 ps, -6.2 ns
     - -65.4 ps, -8.2 ns

``ring_clk`` is built by the builder alone from its port: 376 registers between 160.8 and 162.0 ps, 1.3 ps of skew.
Hold buffers take 1.21% of the cell area (2,951 cells, ``flow/scripts/hold_buffer_area.tcl`` on the tree database
of 770e843), against the 7% limit.

``make flat-timing`` ran on the tree database of 770e843, with the netlist and SPEF that
``flow/scripts/top_estimate_parasitics.tcl`` writes from the placement, and each partition's routed netlist and SPEF:

============================================ ======================== ========================
Flat figure                                  SS                       FF
============================================ ======================== ========================
insertion delay, latest sink (limit 640 ps)  622.4 ps, pass           421.8 ps, pass
skew across both levels (limit 120 ps)       32.3 ps, pass            58.9 ps, pass
mean arrival, top's registers                551.0 ps                 351.5 ps
mean arrival, 918 port registers             551.4 ps                 357.3 ps
balance offsets (limit 30 ps)                -2.8 to +16.7 ps, pass   +9.1 to +32.0 ps, two fail
bank latency in context (149.9 / 89.1 ps)    155.9 to 183.9 ps        93.7 to 117.6 ps
stream latency in context (131.1 / 80.6 ps)  139.3 to 166.6 ps        86.6 to 110.0 ps
setup WNS, TNS                               -91.0 ps, -37.2 ns       +29.9 ps
hold WNS, TNS                                -44.7 ps, -4.0 ns        -54.0 ps, -7.2 ns
============================================ ======================== ========================

The latest sink sits 71 ps above the mean of the top's registers, so a mean of 560 ps would leave 9 ps under the
limit on these estimates, and routing will add to it. The hook stopped at 551.0 ps, because one more delay cell at the
root adds about 28 ps.

What is open
------------

* Ten partition clock pins get slow edges (58 to 68 ps at SS). The pins sit in the middle of the partitions' north
  edges, 74 to 84 um from the nearest rows, and the driver can stand no nearer. Only banks 2 and 6, whose pins face the
  center strip, and stream 0, whose pin faces the row above the stream column, get sharp ones. In flat timing the
  other ten instances run 30 to 35 ps above their published latency at SS and fail the 10 ps latency check. The
  streams' extra latency also takes ``u_stream1`` (+32.0 ps) and ``u_stream3`` (+31.1 ps) over the 30 ps balance at
  FF. The hook balances on the published latency and does not see the extra. A clock pin on the corner nearest a
  strip, or rows beside the pins, would remove the cause. Routing layers of M6 and M7 on three of these nets, tried
  in a session outside the flow, left the placement estimate unchanged, so they were not kept.
* Hold fails on the streams' ``llr`` inputs: -48.1 ps at SS and -65.4 ps at FF in the flow, -44.7 and -54.0 ps in flat
  timing. The ports feed the streams straight across the die margin, which has no rows, with a minimum input delay of
  0 from the registers' mean. The hold cells that the repair adds stand in the nearest rows, and on ``llr1_data`` they
  cost setup (-91.0 ps flat, a hold cell 136 ps away). The tree cannot mend this: an earlier stream pin gives hold
  what it takes from setup on the same nets.
* Setup at SS is -82.6 ps in the flow's repair (placed -27.5 ps with ideal clocks). The worst path
  (``u_ctx_table.b_walk`` to ``u_ctx_table.o_pages``) is inside the top. Its registers still part at the first branch
  of the registers' tree, so 45 ps of its clock derates remain after the 49.8 ps reconvergence credit (38.7 ps with
  one tree).
* The registers' mean is 551.0 ps, not the 560 ps that the integration notes expect.
* ``flow/scripts/top_cts_report.tcl`` is sourced by the post-tree hook but is not yet a prerequisite of the tree stage
  in the make include, so a change to it alone does not rerun the stage.

Not run
-------

Global and detailed routing of the tree database, flat timing on routed parasitics, sign-off and the top's
equivalence proof. The one-tree hooks of 9d2613c had no flat timing run. The tree report is a report and not a check
with a verdict, so it was not run on a bad input. The change has not been reviewed by anyone outside its own work.

Top: the clock tree after routing
=================================

The routed top of main (commit 493b3c1, its final database after the ECO stage) missed three clock targets in flat
timing at SS. Its latest sink came at 682.4 ps against the insertion limit of 640 ps, nine of the twelve partition
instances ran more than 10 ps over their published latency, and ``u_bank3`` stood 30.0 ps off the top's mean. This
run finds where routing adds to the tree, publishes the partitions' latency at the edge that the top delivers, and
puts the clock trunk under the builder's spacing rule. On the routed top of c9fcae6 the latest sink is at 628.5 ps
and every instance meets its latency at SS and FF, but ``u_bank5`` stands 31.2 ps early of the mean at SS, over the
30 ps balance.

Every stage ran at 4 threads through the make targets, on the placement of 493b3c1, which none of the changes
touches. Trees are judged on the tree database (``cts.odb``) and layouts on the final database, after the ECO stage.
Flat timing (``make flat-timing``) reads the routed top with every partition's routed netlist and SPEF.

Where routing adds to the tree
------------------------------

We timed every pin of ``core_clk``'s network twice at SS, once on the tree database with the hook's placement
estimate (clock wires at M5's values) and once on the final database with the flow's SPEF, both with the partitions
as abstracts, and matched the pins by name. The tree stage's log of 493b3c1 puts the top's registers at a mean of
558.4 ps, with late arrivals of 596.4 to 609.1 ps. Routed, the mean is 584.0 ps and the late arrivals run from
609.8 to 682.4 ps. The table gives the gain of each part of the path, averaged over the 26,457 registers, with the
largest gain on any one path. A part counts the delay of each cell with the wire that it drives.

=============================================== =============== =============== ===============
Routed less placement estimate, late, SS         493b3c1         2081787         c9fcae6
                                                 (mean / max)    (mean / max)    (mean / max)
=============================================== =============== =============== ===============
port to the first trunk stage                    -22.5 ps        -21.1 ps        -22.2 ps
trunk, four inverters to the root                +30.1 ps        +22.1 ps        +2.0 ps
delay chain and the registers' branch root       +2.8 ps         +1.6 ps         +1.7 ps
registers' tree, levels 1 to 4                   +2.1 / +10.6    +2.9 / +9.6     +2.5 / +15.6
registers' tree, levels 5 to 7                   +11.8 / +50.3   +10.4 / +25.7   +9.6 / +27.4
leaf nets                                        +2.2 / +9.0     +1.8 / +4.6     +1.7 / +4.5
all, at the register                             +26.4 / +77.6   +17.7 / +40.7   -4.7 / +25.9
=============================================== =============== =============== ===============

The common part is the trunk's. The estimate prices the port's wire too high (a 116 ps edge at the first inverter
against 62 ps routed) and the three trunk wires too low. The trunk wires had no spacing rule, and the router laid
them differently in each route. ``clock_trunk_1_out`` (88.4 um between its pins) came out at 104.7 um in main's
layout, 93.1 um in a second route and 119.3 um in a third, where it gave a 134 ps edge at the next inverter and put
the root 26 ps later than the second route did. Its SPEF in the second route gives about 16 ohm and 0.18 fF a
micron, close to M5's figures and not to M7's, on which most of it runs.

The outliers come from a few nets of levels 5 to 7 of the registers' tree, which the router lays far longer than the
estimate. The latest sink of 493b3c1 hangs on three of them:

::

    net                                   fanout  routed     half perimeter  arrival at the loads, estimate / routed
    clknet_5_0_0_clock_registers_out          2   161.3 um   113.5 um        467.9 / 503.3 ps (edge 55 / 99 ps)
    clknet_6_0_0_clock_registers_out          9   207.8 um   133.5 um        515.1 / 567.7 ps
    clknet_7_7__f_clock_registers_out        15   139.0 um    34.7 um        562.2 / 632.5 ps

The last runs as a comb from an M7 spine west of all its loads. In 493b3c1 the 6,969 registers that arrive after
640 ps all lie below four of the 32 nets of level 5 (3,119 below ``clknet_5_0_0``), mostly in the crossbar and the
context table. In the second route the clock nets whose gcells still overflowed after global
routing gained 3.5 ps each on average and the others 1.9 ps. Routed again, the same tree gave 134.1 um to the first
net of the table, and the largest gain on a path fell from 77.6 to 40.7 ps. The outliers move by some 40 ps from one
route to the next.

No hold cell sits on a clock net. The network holds only the tree's buffers, the trunk and the hook's delay cells.

Two other estimates, tried on the tree database of 493b3c1, foretell the route no better. A trial global route with
its own estimate puts the registers' mean at 641.7 ps (58 ps late), and the placement estimate from the extraction
rules at 547.2 ps (37 ps early).

Partition latency at the delivered edge
---------------------------------------

A partition published its latency with an ideal edge at its clock pin. In the routed top the first clock buffer of
each partition sees an edge of 27 to 35 ps at SS and 23 to 33 ps at FF where the pin's driver stands across a
channel, and 12 to 20 ps at ``u_bank2``, ``u_bank6`` and ``u_stream0``, whose drivers stand beside them. The tree
stage's estimate gives 58 to 68 ps at the pins, and the routed top, with the partitions as abstracts, 26 to 35 ps. The
abstract now puts ``ABSTRACT_CLOCK_TRANSITION`` from the partition's settings on the clock port before it measures
the latency: 31 ps at SS, 30 ps at TT and 28 ps at FF. The Liberty models and the LEF are written before that and come
out as before, apart from their dates.

============ ======== =========== ===============
Partition    Corner   ideal edge  delivered edge
============ ======== =========== ===============
hsb_bank     SS       149.9 ps    158.5 ps
hsb_bank     TT       110.9 ps    118.0 ps
hsb_bank     FF       89.1 ps     94.7 ps
hsb_stream   SS       131.1 ps    139.7 ps
hsb_stream   TT       98.5 ps     105.5 ps
hsb_stream   FF       80.6 ps     85.9 ps
============ ======== =========== ===============

On the routed top of 493b3c1, with only the published figures new, 11 of the 12 instances keep their latency within
10 ps at SS (was 3) and all 12 at FF (was 3). ``u_bank3`` misses by 0.1 ps at SS (168.6 against 158.5 ps). Flat
timing takes an instance's pin arrival at the hierarchical pin, which is the driver's output, so the top's last wire
to the pin (74 to 84 um, 7 to 10 ps) counts as the partition's latency.

With the new figures the banks need no delay cell at their pins (each had one), and on the tree database the
offsets lie between -9.0 and +2.0 ps (were -10.4 to +12.2 ps). Routed at 2081787, every instance met its latency and
its balance at both corners, ``u_bank3`` at -2.5 ps, but the latest sink came at 642.2 ps.

The trunk under the spacing rule
--------------------------------

The post-tree hook now gives the five trunk nets, from the port to the root's output, the rule that the builder put
on every net of the trees below the root (double spacing on M1 to M9)::

    [INFO FLW-0979] partition pins 81.5 ps late at the most; 4 delay cells ahead of the registers' tree
    [INFO FLW-0935] mean arrival of the top's registers at slow: 558.4 ps
    [INFO FLW-0985] spacing rule CTS_NDR_0 on 5 trunk nets

The tree and the hook's figures are those of 2081787. Routed, the trunk's wires came within 1 to 12 um of their pins'
half perimeter, the root came 20 ps earlier than on the estimate, and every sink of both trees moved with it.

Results
-------

Flat timing of the final database, after the ECO stage.

============================================== ================= ================= =================
Figure, flat                                   493b3c1           2081787           c9fcae6
============================================== ================= ================= =================
latest sink, SS (limit 640 ps)                 682.4 ps          642.2 ps          628.5 ps
top registers' late arrivals, SS               609.8 to 682.4    599.8 to 642.2    578.8 to 628.5
skew across both levels, SS (limit 120 ps)     72.5 ps           48.5 ps           65.8 ps
top registers' mean, SS                        584.0 ps          575.7 ps          554.1 ps
port registers' mean, SS (918 registers)       575.9 ps          566.3 ps          544.3 ps
latency within 10 ps, SS / FF                  3 / 3 of 12       12 / 12           12 / 12
balance offsets, SS (limit 30 ps)              -12.6 to +30.0    -23.1 to +5.0     -31.2 to +6.1
balance offsets, FF                            +0.5 to +30.0     -5.3 to +26.0     -9.6 to +27.0
setup WNS / TNS, SS                            -67.3 / -22.77 ns -82.5 / -21.64 ns -55.6 / -16.68 ns
hold WNS, SS / FF                              +16.7 / -8.2 ps   +14.1 / -5.6 ps   +17.7 / -3.5 ps
global route, edges over at its last pass      not read          not kept          407
router DRC markers                             0                 0                 0
============================================== ================= ================= =================

::

    insertion slow: max 628.5 ps at u_xbar.bank_wr_data[260]$_DFF_P_/CLK, limit 640 ps
    balance u_bank5 slow: -31.2 ps from the top's mean, tolerance 30 ps
    hold fast: WNS -3.5 ps, limit 0 ps

In the layout of c9fcae6 the banks' pins stand 5.4 to 31.2 ps early of the top's mean at SS and the streams -15.4 to
+6.1 ps, where the hook had them at -9.0 to +2.0 ps. The same happened at 2081787 (banks -2.5 to -23.1 ps), so the
bank pins route some 15 ps faster than the hook's estimate says, beside the route's own noise. Hold at FF misses on
the ``rd_rsp_data`` outputs in all three layouts. The worst setup paths are the context table's and the crossbar's,
as in record ``016_top_eco``.

Tried and not kept
------------------

================================================ ====================================================================
Trial                                            Result
================================================ ====================================================================
clock nets without the spacing rule              The tree database is the same, since the estimate ignores spacing.
(``-apply_ndr none``), routed, on 2081787        Routed, the registers' mean rose to 604.6 ps and the latest sink to
                                                 694.7 ps, ``u_bank1`` stood 32.7 ps early, and setup fell to -89.0
                                                 ps.
trunk of ``CKINVDCx20`` inverters, tree database The registers' mean rose from 558.1 to 574.3 ps: the larger inputs
                                                 load the long trunk wires more than the drive gains.
``-max_slew 30`` for the builder, tree database  The registers' tree got faster (264 to 278 ps), but the partitions'
                                                 tree grew to ten levels and 271 to 301 ps, nine delay cells went
                                                 ahead of the registers' tree, and the mean rose to 614.5 ps.
registers' tree delayed only until the latest    On the tree database the mean fell to 540.0 ps with one delay cell
pin stands 20 ps after its mean, routed          less, and the pins stood 9.4 to 19.9 ps after it. Routed without
                                                 the trunk's rule, the trunk took +47.9 ps and the latest sink came
                                                 at 650.2 ps (mean 578.8 ps). With the rule, the latest sink came at
                                                 609.6 ps, but the mean fell to 530.1 ps (port registers 522.1 ps),
                                                 and ``u_stream0`` and ``u_stream1`` stood 32.5 and 37.2 ps late at
                                                 FF. The lead was taken out again.
================================================ ====================================================================

What the layout changes
-----------------------

* The partitions' layouts and timing models are unchanged. Only the latency that their abstracts publish rises, by
  8.6 ps at SS for both, and the top's tree balances against it.
* The top's tree keeps its topology and its cells. Its bank pins lose their eight delay cells.
* The five trunk nets take double spacing, so each needs about two tracks along the spine and across the center strip.
  The global route ended with 407 edges over the derated capacity, and detailed routing cleared every marker.
* Every sink of ``core_clk`` arrives about 20 ps earlier. The port budgets count from the mean arrival at the port
  registers (544.3 ps at SS), so the ports move 31.6 ps further from the neighbours' 640 ps than in main's layout. The
  integration notes (Clock arrival at the port registers, Partition latency) still give the figures of record
  ``015_top_first_route``.

Open and not run
----------------

* ``u_bank5`` misses the balance by 1.2 ps at SS. The banks' pins route faster than the hook's estimate, and a
  delay cell at a bank pin adds about 20 ps, which is coarser than the miss.
* The outliers of the registers' tree move by some 40 ps between routes of the same tree, and nothing after routing
  evens the routed tree out. A repair of the routed tree in the ECO stage, or tracks kept for the clock where the
  crossbar and the context table crowd the gcells, would give the insertion limit a margin that one route does not.
  Only one route of c9fcae6 was made.
* Flat timing counts the top's last wire to each partition pin as the partition's latency. The banks with slow edges
  stand at 164.6 to 167.0 ps against 158.5 ps, 1.5 to 3.9 ps inside the tolerance.
* The TT edge of the abstracts (30 ps) was taken between the SS and FF edges, not measured, and TT was not timed flat.
* The sign-off command was not run on any of these layouts. The reset check, the scan shift, the flow gate and the
  equivalence proof were not run again.
* The abstract's check on ``ABSTRACT_CLOCK_TRANSITION`` was seen to fail on a setting without the typical corner
  (``FLW-0983``). The scripts that timed the clock network pin by pin were run from the build folder and are not part
  of the repository.

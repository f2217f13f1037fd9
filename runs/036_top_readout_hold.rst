Readout requests that hold only their own keys, and the top's drop
==================================================================

This run builds the layout of three corrections of function and tries to bring the top's static drop item under
2.5%. Each waiting readout request now protects only its own key, so that a third waiting request or an acceptance in
every cycle no longer stops every freeing and binding in the context table, and a held expiry candidate is judged
against the threshold in use. The readout request's key reaches its registers through one select from a register. At
8 lanes the stream's issue window holds twelve words (run record ``035_lanes8_combine``), which leaves the 16-lane
netlist as it was. The kept layout, G (commit e478644), routes with no router violation and meets hold, insertion
delay, skew and every instance's latency in flat timing, but misses setup at SS by 89.2 ps, and the drop item stays
over its limit.

.. image:: img/top_readout_036.png
   :width: 600
   :alt: the routed top of layout G, the streams in the west column and four columns of two banks on either side of
         the center strip

The picture is the overview rule (``make -f tools/tools.mk LEVEL=umbrail_hsb overview``) on the final layout of G.

Set-up
------

Every layout below was built at 8 threads from the synthesis of the corrected RTL (104,116 cells, 27,274 registers,
against 103,425 and 27,170 before), with the partitions of run record ``034_top_outline_fit``, whose netlists did not
change. The trials T1 to T3 ran on the layout or the netlist of F3 in that record.

=== ============================================================================== ==================
Run Change                                                                         Stopped at
=== ============================================================================== ==================
T1  F3's netlist, M7 straps a pair every 5.4 um instead of 10.8 um                 global route
T2  F3's final layout with its M8 and M9 straps 1.96 um wide instead of 1.6 um     own drop check
T3  F3's final layout with bumps in 11 rows of each rail (edge rule 4 um)          sign-off drop item
A   the corrected RTL with T1's grid                                               final
B   A with F3's grid                                                               final
C   B with M7 a pair every 5.4 um over the four bank columns, in the core grid     detailed route
D   B with a bank grid of its own, M7 a pair every 5.4 um over every bank          ECO
E   D over the six banks east of the west column                                   ECO
F   B with the table's and the queue's named cells in a region of the center strip global placement
G   B with a target density of 0.75 instead of 0.68 (kept)                         final, sign-off
H   D with a target density of 0.75                                                detailed route
=== ============================================================================== ==================

Waiting requests
----------------

The readout controller keeps its three waiting keys in slots of a ring, each loaded from the port while it is free.
The context table compares the accepted key with every record once, in the cycle after the acceptance, and keeps the
matches for the request's slot, so that it needs no compare of the third key every cycle. In that first cycle the
compare holds back eviction and expiry of the matching records only, and a binding waits only if its own key is the
accepted one. A freeing that this holds back has already won the freeing arbiter, so its page release and its event
are dropped a cycle later when its record is seen still live. The expiry request reads its record's expiry bit, which
is compared with the threshold in use every cycle, for as long as the candidate is held.

The evict run's new cases failed on the RTL before with

.. code-block:: text

   expiry behind waiting requests: idle key c229cf5 not freed by cycle 59696
   expiry behind waiting requests: first beat of key 0233011 offered at 59702, not yet taken
   expiry beside back-to-back requests: idle key a26f2c7 not freed by cycle 68189
   threshold raised behind waiting requests: idle key 5288914 freed with reason 1 at cycle 73763, after expire_slots 255 was in use (71940)

and pass now: C expires 54 and 111 cycles after the ring write in the first two, F binds 16 cycles after its first
beat is offered, and in the third nothing expires after the raise to 255. The random mix with expiry, which closes
each random run, failed in 14 of seeds 1 to 40 before and passes in all 40. The 8-lane ``banks`` run now judges the
combine rate at every Qm against 31.75 and reads 32.16, 32.06, 32.08 and 32.10 at Qm 8, 6, 4 and 2.

The mutant check in the CI run of fedbc07 passed with survivors 90, 101, 105 and 108, as the check on e366c8b had
(30 of 30 over all modules, 16 of 20 in control logic). Survivor 90 is new (``exp_base`` stuck at 1 where the expiry request is formed) and changes nothing at the
ports (verification notes, Surviving mutants).

Placement
---------

A placed the context table, the descriptor queue and the readout controller far from where F3's netlist had them on
T1's grid. The readout controller moved 104 um east, toward its pins, the descriptor queue 288 um west, and about
2,000 of the table's cells and half the queue went into the west strip, which the crossbar fills:

================= ================================ ================================
Unit              T1 (F3's netlist), centre x, um  A (corrected RTL), centre x, um
================= ================================ ================================
context table     287.5                            301.5
crossbar          166.6                            213.1
readout control   335.6                            439.7
descriptor queue  467.5                            179.1
================= ================================ ================================

Global routing of A then overflowed on 4,597 gcells around the west strip's north end, by the south-west corner of
``u_bank0`` (129% there). A missed setup by 185.4 ps before the ECO and 266.4 ps after it. B, with F3's grid, placed
the same units in the same places and global-routed with a total congestion of 270, but its crossbar paths still
missed by 167.4 ps before the ECO and 277.6 ps after, through detours in the west strip: a hop of 21.6 um between two
of the crossbar's inverters there carried 56.5 fF and took 168 ps. F put the table's and the queue's named
cells in a region over the center strip, but the placer closes a region to every other cell, and the rows left
outside it lacked 4,617 um2 (GPL-0301).

.. image:: img/top_readout_036_congestion_a.png
   :width: 500
   :alt: gcells over capacity in A's global route, crowded at the west strip's north end beside u_bank0

.. image:: img/top_readout_036_congestion_g.png
   :width: 500
   :alt: gcells over capacity in G's global route, fewer, at the west strip's north end and at the east end

The maps (``flow/scripts/congestion_map.py`` on each global route's congestion report) show A's overflow and G's.

G raises the target density to 0.75. Its units stand near B's (the table's centre at x 275.3 um, the crossbar's at
212.8, the readout controller's at 388.9 and the descriptor queue's at 200.7), its global route's total congestion is
1,033, and it missed setup by 90.9 ps before the ECO and 89.2 ps after. Its worst paths are the readout controller's
mask limits, fed from the table's records, and the descriptor queue's ready.

Routing
-------

B's router ended with one M4 short of two nets beside a stream's east pins, at (117.25, 193.54) um, and the ECO's
extraction refused the layout. Three further calls of the router on the wires as they stood left it in place. The ECO
now takes the nets of every marker that the routed level keeps, destroys their wires and routes them again
incrementally before its first extraction, and B's short went in one round. G's router left no marker.

The drop item
-------------

The drop item loads each partition at the middle of its M6 pins. Only the top's M7 straps reach those pins, a pair
every 10.8 um, so a bank's current runs up to 5.4 um along thin M6 to a strap of its rail. On F3 the worst banks
were those whose middle stands farthest from a strap of the rail: ``u_bank6`` and ``u_bank7`` at 5.05 um from a VSS
strap dropped 17.3 mV, ``u_bank4`` and ``u_bank5`` at 0.97 um 8.5 mV (own check with whole pins, 2.48% and 2.47% in
all). The attempts:

=================================================== =========================== ===========================================
Attempt                                             Drop, VDD / VSS             What stopped it
=================================================== =========================== ===========================================
M8 and M9 straps 1.96 um wide (T2)                  2.42% / 2.43% (own check)   little gain: the drop is below M8
bumps in 11 rows of each rail, 4 um from the edge   2.58% / 2.57% (sign-off)    the lattice's best offset moved the columns
(T3)
M7 a pair every 5.4 um everywhere (T1, A)           1.56% / 1.52% (own check,   A's west strip overflowed in global route
                                                    placed)
M7 a pair every 5.4 um over the bank columns (C)    not measured                global route: 6,838 total congestion
a bank grid of M7 a pair every 5.4 um (D, E, H)     not measured                D 4,559 and E 5,375 total congestion; H's
                                                                                detailed route stalled at 1,411 violations
=================================================== =========================== ===========================================

T1 global-routed F3's netlist with the denser grid as well as F3 did (a total congestion of 156 on both), so the
tighter M7 pitch cost the routing of the corrected netlist, not of the old one. G keeps F3's grid, and the miss stands
in ``signoff/pending`` with its figure and cause.

Results
-------

Flat timing (``make flat-timing THREADS=6``) on G:

=========================================== ================= =================
Figure                                      F3 (c829cec)      G (e478644)
=========================================== ================= =================
setup WNS / TNS at SS                       -22.3 ps / -3.23  -89.2 ps / -14.12
hold WNS at SS / FF                         +20.8 / +7.9 ps   +20.8 / +5.5 ps
port setup at SS, worst                     -22.3 ps          -56.7 ps
                                            (rd_req_data)     (rd_req_valid to rd_req_ready)
port hold at SS / FF                        +32.5 / +12.8 ps  +56.3 / +12.5 ps
latest sink at SS                           632.4 ps          638.8 ps
skew at SS                                  31.3 ps           33.3 ps
neighbour ports' late arrival at SS         606.0 to 628.3    622.9 to 638.3
=========================================== ================= =================

.. code-block:: text

   class setup slow in-top: -88.9 ps from desc_valid to u_desc_queue.desc_ready$_DFF_P_/D
   class setup slow in-partition: -25.5 ps from llr0_valid to u_stream0/accept_left[12]$_DFFE_PP_/D
   class setup slow top-top: -89.2 ps from u_rd_ctrl.stage2_mask[79]$_DFF_P_/QN to u_rd_ctrl.stage3_bounds[29]$_DFF_P_/D
   class setup slow top-partition: -53.0 ps from u_xbar.slot_valid[2][3]$_DFFE_PP_/QN to u_stream3/u_issue.out_hot[4]$_SDFF_PP0_/D
   class setup slow partition-top: -9.2 ps from u_bank6/wr_credit$_SDFF_PP0_/QN to u_xbar.credit_ok[6]$_DFF_P_/D
   class setup slow top-out: -38.7 ps from u_desc_queue.desc_ready$_DFF_P_/QN to desc_ready

The key of the readout request no longer passes the leave select on its way in: ``rd_req_data`` now holds by
56.3 ps at SS and is not the worst port path. The worst is its valid into ``rd_req_ready``, through the accept that
now also loads the free slot, which the synthesis of the readout controller alone had already put at -65.0 ps
against -57.6 ps before. So the request port is slower than before (-56.7 ps against -22.3 ps on F3), and the miss
stands in ``signoff/pending``.

Own checks on the routed G pass: scan shift through all 16 chains, the reset from an unknown state, hold buffers at
4.42% of the top's cell area, SLVT at 15.0% of the top's cells, channels of 7.968 to 8.100 um, and the hand-off views
(33 views). Both partitions sign off again on their unchanged layouts with feed points from G's grid
(``SIGNOFF PASS``): bank +24.2 / +7.9 ps, 0.38% drop, 55.56 mW; stream +7.5 / +9.1 ps, 0.32% drop, 24.42 mW.

The top's whole sign-off on G (``signoff run signoff/umbrail_hsb.toml -j 14 --record``) read the listed rows of
``signoff/pending`` as they stood before the drop row was rewritten as a miss of the layout, and ended
``SIGNOFF OPEN``, with 27 items passed (goals, levels, drc, lvs, crossings, equiv and mutants among them) and ir and slack open. Its lines:

.. code-block:: text

   OPEN  slack        34 of 36 items passed
           fail setup/func/SS: -0.091512 ns (at least 0), desc_valid to u_desc_queue.desc_ready$_DFF_P_/D; 415 of 58596 endpoints miss, by 7.601 ns in all
           fail output_setup/func/SS: -0.00078 ns (at least 0), u_desc_queue.desc_ready$_DFF_P_/QN to desc_ready; 1 of 846 endpoints miss
   OPEN  ir
           fail drop/VDD: 2.5211 % (at most 2.5), 17.6 mV at u_bank4 (391.944, 294.783)
           fail drop/VSS: 2.5066 % (at most 2.5), 17.5 mV at u_bank7 (485.064, 80.649)

Hold is met at every corner (+7.7 ps at FF, +15.2 ps at TT, +26.4 ps at SS), and the outputs' least-delay gap is
18.8, 17.3 and 25.1 ps at SS, TT and FF. The power item gives the top's own cells 94.73 mW on the workload. The drop
item run alone with the rewritten row (``--only ir``) reads OPEN, 2.5211% and 2.5066%, as a miss of the layout. The own spread check on G's power reads
0.62% and 0.71%, and with whole pins 2.48% and 2.47%, about 0.04% under the item.

Open
----

- Setup at SS (-89.2 ps flat), with its causes in ``signoff/pending``. The next steps are the accepted key's compare
  registered ahead of the freeing, which the dropping of a stopped freeing a cycle later already allows, the readout
  controller and the descriptor queue held beside the table, and the mask limits' stage fed from registers beside the
  controller.
- The request port (-56.7 ps at ``rd_req_valid``).
- The drop item, on F3's grid.
- Not run: the layouts C, D, E and H were not timed after routing, T2 and T3 were not built, and the 8-lane design has
  no layout.

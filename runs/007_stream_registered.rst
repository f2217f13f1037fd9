Stream partition: registered interface and a short setup
========================================================

Record ``003_stream_partition`` read -379 ps at SS because the crossbar's slot-room input ran through the issue window's
select straight to the ``req_*`` outputs. Inside the partition the window send, the stall chain from the window back
through the realigner, ``done_len``, the reset fan-out and the setup adders missed as well. The partition budget leaves
the stream 40% of the period at each port, so no input may reach an output.

The word outputs now come from an output register that the crossbar always takes. The stream keeps its own copy of its
eight crossbar slots, and the crossbar returns a grant vector for each stream from its flops and arbiters (``req_grant``
replaces ``req_room`` and ``req_empty``). The issue window holds four words and offers one candidate chosen from its own
flops, so the grant only decides whether that candidate leaves. A new word enters a free entry, or the entry of a word
that leaves for certain, so the stall chain toward the realigner also starts at flops. The reset and the block clear are
registered inside the partition, and only ``llr_ready`` keeps the port's reset, because it drives a chip output. The
binding answer is loaded in every cycle of BIND, ``done_len`` is registered, and the setup sums with three operands are
split over two steps.

We also shortened the setup, where record ``005_stream_credit_pool`` found the combine rate lost. A block used to spend
about ``45 + Qm`` cycles in setup while the input could only fill its register and the two group buffers (``2 Qm + 1``
beats), so each block stalled for most of that time at its start. ``R = E / Qm`` is now a shift except with 64QAM,
``R mod L`` is ``R`` when ``R < L``, the ``k0`` chain runs only for RV 1 to 3, and the block length is worked out while
the block runs. In the workload run a probe that counted input stalls (not kept) then saw 4 cycles at the start of each
block with Qm 2, 4 and 8, and 22 with 64QAM, which still waits for the divider.

.. image:: img/stream_registered.png
   :width: 500

Results
-------

The layout is the stream flow at commit 0bf5b75 (``floorplan place cts route final``, four threads), and the sign-off
figures are from ``signoff run signoff/hsb_stream.toml --only slack,electrical,clocks,sdc,constrained,exceptions`` on
its final DEF. The earlier figures are those of record ``003_stream_partition``, and the bench figures the workload run
at commits cdedf66 and 9d1a726, which gave the same figures in the simulator and in Verilator.

================================== =============================== ===============================
Figure                             Before                          This run
================================== =============================== ===============================
synthesized cells                  28,539                          29,281 (7,020 registers)
die                                104.06 x 70.20 um               114.86 x 70.20 um
utilization at floorplan           66.2%                           63.0%
setup at SS, placed                not recorded                    -23.9 ps, TNS -187 ps
setup at SS, routed                -379 ps (sign-off)              +13.8 ps (sign-off)
hold at FF                         +5.2 ps                         +6.4 ps (sign-off)
mean clock latency at SS, skew     116.3 ps, 8.5 ps                144.9 ps, 6.5 ps
hold buffers                       1.28% of cell area              1.47% of cell area
detailed-route DRC                 0                               0
input-to-output paths              ``req_room`` to ``req_*``       none
``combine_llrs_per_cycle``         63.31                           63.66
``retransmission_llrs_per_cycle``  62.69                           62.52
================================== =============================== ===============================

Sign-off's worst setup and hold items::

    setup/func/SS    0.013778 ns (at least 0), u_div_r.held[0]$_DFFE_PP_/QN to u_div_r.partial[5]$_DFFE_PP_/D
    hold/func/FF     0.006378 ns (at least 0), u_issue.row_hi[2][3]$_SDFFE_PP0P_/QN to u_issue.row_wrap[7]$_SDFFE_PP0P_/SI
    output_setup/func/SS  0.040408 ns (at least 0), bind_geom[17]$_DFFE_PP_/QN to bind_geom[17]

On the placed database the timer found no path from any input to any output, constrained or not. The worst path from
``req_grant`` ends at the output register's one-hot bank bits with +33.6 ps. The worst placed paths are setup adders
that synthesis built as ripple-carry chains (``cov_sum``, ``e_last_a``, ``s_row``), and they met after routing.

The same layout passed sign-off's size, structure, equivalence, crossings, rtl and gate-simulation checks, and its
placement, grid, routing, parasitics, corners, LVS, DRC (258 rules, no marker), power (22.67 mW at TT over the workload
run) and drop (0.42% against 0.5%) checks. Coverage read 84.5% of branches against 90% with the workload run alone,
which was all that the stream's bench list named, and 97.8% of branches and 98.9% of lines once the list named the
twelve runs (commit 8b7efaf).

Window and setup
----------------

Each row is the workload run in the simulator, seed 1. The first row is the design before this change and the row of
63.66 the committed one. The others were tried and not kept.

========================================================================= ==========
Variant                                                                   LLRs/cycle
========================================================================= ==========
room handshake, as in commit cdedf66                                      63.31
output register, 3 entries, any ready word may take a granted slot         62.29
the same with 4 entries                                                   63.33
4 entries, only the oldest word may take a granted slot                    63.07
the same with the short setup                                             63.46
the same, with the block length worked out while the block runs           63.42
candidate from the flops, a new word may replace a leaving one, 4 entries  63.66
the same with 5 entries                                                   63.79
========================================================================= ==========

Five entries synthesized to 29,773 cells (7,211 registers), 492 more than four and about 100 um2 more, which would leave
227 cells under the partition's 30,000 and need a wider die again, so four were kept. The rest of the loss inside the
window is the 256QAM stream: when its rows' banks collide the window fills, the realigner holds, and the input misses
one beat about every 33 cycles.

A variant that divides by 6 without the divider, as ``E / 2`` times 0xAAAB (the inverse of 3 modulo 2\ :sup:`17`) in two
registered steps, cut the 64QAM stall at the start of a block from 22 to 5 cycles, gave 63.65 in the workload run and
routed at +8.5 ps in the flow. Its placed setup WNS at SS was -84.2 ps, though, because its adders and the setup adders
already there (``cov_hi``, ``e_last_b``, ``s_row``) are single-cycle ripple-carry chains that this placement stretched,
so it was not kept.

The crossbar keeps its slots, arbiters and counters. Synthesized alone with a plain 690 ps clock it has 28,053 cells
against 28,062 before, so the top's own count hardly moves. The crossbar now asserts, in both simulators, that no stream
sends to a full slot. With the stream's send made to ignore its slot copy, the workload run stopped with 2,519 such
errors. In sign-off's bench the first form of the check fired at time 0 of the reset run from a random start state
(``+test=reset +seed=7 +verilator+rand+reset+2``), where the slots start full before any reset, so the check now starts
with the first reset.

Top level
---------

The bank partition was rebuilt from its unchanged RTL, and the top was synthesized and placed around both partitions
three times, with the flow's own timing and ideal clocks, each time with the crossbar of the commit that heads its
column. The top's own logic stays under the 105,000 cells that sign-off can run.

====================================================== ============= ============= =============
Figure                                                 9d1a726       9288978       9d0000d
====================================================== ============= ============= =============
top synthesized cells                                  91,414        92,222        91,673
top setup WNS at SS, placed                            -351.9 ps     -743.4 ps     -894.8 ps
worst path into a stream's ``req_grant``               +4.6 ps       -69.4 ps      -233.3 ps
worst path from a stream's ``req_*`` into the crossbar -98.0 ps      -28.6 ps      -110.5 ps
====================================================== ============= ============= =============

In the first run each stream's ``req_valid`` and ``req_bank`` were decoded into the load enables of its eight slots,
1,368 flops, behind a chain of buffers. An empty slot now loads its stream's word in every cycle, so the enable comes
from the slot's own flop and only the data crosses from the stream, at some cost in switching power. In the second run
the grant passed eight cells of arbiter logic, so the arbiters now keep the last grant one-hot and their credit test in
a flop, and the third run shows four. The runs differ by hundreds of picoseconds in their worst slack, as record
``004_top_placement`` found for this unfenced floorplan, and both crossbar paths follow the placement. In the third run
the grant to ``u_stream0`` crosses most of the west strip, with nine buffers and four cells of logic. These paths need
the crossbar placed beside the streams, and their figures are not settled.

Not done
--------

- The sign-off ``slack`` check failed only because the pending row ``hsb_stream:slack`` now has nothing under it, and
  the ``goals`` check (``--only bench,goals`` at commit 4587b85) only because the row
  ``umbrail_hsb:goals:bench_combine_llrs_per_cycle`` has nothing under it either. The pending rows are not changed here.
- The top's bench and mutant checks passed at commit 4587b85 (``--only design,bench,mutants``, all 16 bench runs, mutant
  bars met). Of the seven survivors one is new in the sampled set, ``u_stream3.real_fs[3]`` inverted in the issue
  stage's ``lane_live`` mask, and needs a better test. The survivors listed in the verification plan name ``win_send``
  and the crossbar's ``last_grant``, which this change rewrote, so that list is out of date. The stream's ``faults`` and
  ``record`` checks and the top's own sign-off were not run.
- The top's side of the ``req_grant`` and ``req_*`` budgets is not met in the last top placement, by 233.3 ps and
  110.5 ps.
- The die is 3.9 um wider than before, and the top's outline grows by the same width, to 503.06 x 317.25 um (1.59:1)
  in the top floorplans of this record.
- 64QAM blocks still stall about 22 cycles at their start, and the retransmission figure, which is for information only,
  fell by 0.17 LLRs a cycle.
- The setup sums are ripple-carry chains that synthesis judges to be in time, and their placed slack moves by tens of
  picoseconds from one netlist to the next. They need splitting over two setup cycles before the placed figure can be
  relied on.

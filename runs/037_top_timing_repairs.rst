Top setup, request port and combine rate after the readout correction
======================================================================

Layout G (run record ``036_top_readout_hold``) carried the readout correction and missed setup at SS by 91.5 ps at
sign-off and 89.2 ps in flat timing, against 22.8 and 22.3 ps before it, with the request port 56.7 ps short. At 16
lanes a sweep of E also found blocks of the combine-rate figure below 63.5 LLRs a cycle. This run mends the combine rate
with a new bank hash, and takes the top through ten layouts (T1 to T10) that answer the worst paths of each one in
turn. The combine rate now meets 63.5 LLRs a cycle at every point of the sweep. The top does not meet its setup
target: the layout kept, T9, misses by 112.2 ps in flat timing, and the request port by 71.4 ps.

.. image:: img/top_timing_037.png
   :width: 600
   :alt: the routed top of layout T9, the streams in the west column and four columns of two banks on either side of
         the center strip

The picture is the overview rule (``make -f tools/tools.mk LEVEL=umbrail_hsb overview``) on the final layout of T9.

Combine rate
------------

The testbench's new ``rates`` run sweeps E over every multiple of 16 Qm from 1,100 blocks of the lane count up to
Ncb = 25,344 at each Qm, then 32 seeded mixes, and ``banks`` takes the six worst blocks of the first sweep. On the RTL
before the mend the ``rates`` run failed at 16 lanes on eleven of 382 points (with the first lower bound of 20,000) and
the ``banks`` run on six:

.. code-block:: text

   BENCH ERROR at cycle ...: combine rate at Qm 6, E 23040 is 61.75 LLRs per cycle, below 63.50 at 16 lanes

The cause is the bank hash. It folded bit ``i`` of the group and bit ``i`` of the page onto the same bit, so where the
row stride E / Qm moves the page and the group by the same step the two cancel, and a stream's rows crowd onto two or
three banks. A sweep of candidate hashes on a copy of the bench, with pages in order and shuffled by earlier traffic,
picked the terms now in ``hsb_pkg::bank_hash`` (commit 014c106). The issue window keeps six words: a seventh added
0.15 LLRs a cycle for 207 registers a stream, which the partition's 62% start does not leave room for.

========================= ==================== ====================
Worst point, LLRs a cycle Before (a74d048)     After (014c106)
========================= ==================== ====================
16 lanes, Qm 8            62.99 (E 22,016)     63.57 (E 18,304)
16 lanes, Qm 6            61.75 (E 23,040)     63.80 (E 19,968)
16 lanes, Qm 4            63.38 (E 18,304)     63.73 (E 19,456)
16 lanes, Qm 2            63.87 (E 19,488)     63.86 (E 19,488)
16 lanes, mixes           63.15                63.84
8 lanes, all points       31.97                31.97 (Qm 6, E 8,832)
``banks`` run, 16 lanes   61.75                63.83
workload                  63.85                63.77
========================= ==================== ====================

The figures are ``make bench-rates CHECK_THREADS=2`` (539 points at 16 lanes, 1,112 at 8) and ``make bench``. The new
stream netlist is 31,375 cells against 31,201 and starts placement at 62.1%. The bank's netlist, which takes the
package but not the hash, synthesized byte for byte as before, so the bank's layout of run record
``036_top_readout_hold`` stands.

Top layouts
-----------

Every layout was built at 8 threads. T1 to T5 ran with the stream of layout G, T6 to T10 with the new stream, and T9 and T10 with its abstract published with the 55 ps edge.

=== =========================================================================== ========== ========== ===========
Run Change from the run before                                                  Flat WNS   Flat TNS   Latest sink
=== =========================================================================== ========== ========== ===========
G   layout of run record ``036_top_readout_hold``                               -89.2 ps   -14.12 ns  638.8 ps
T1  synthesis keeps 10% free on paths across the die; the request controller's -102.4 ps  -8.45 ns   605.2 ps
    next state picked by the accept at the last gate; one sum in stage 3; the
    two ready registers held at their pins
T2  synthesis aims at 93% everywhere; registers loaded from a port under an     -93.2 ps   -18.99 ns  622.9 ps
    enable held at their pins; root aim 552 ps
T3  no 93% aim; registers held only where rows lie within 20 um of the pin      -65.6 ps   -1.61 ns   625.6 ps
T4  descriptor room kept per accept; the crossbar's load enables and write     -45.5 ps   -2.58 ns   635.4 ps
    operation off the grant flops; gates ahead of a held ready register held
    with it; ECO takes spare hold cells out ahead of registers
T5  chain walk written a cycle later; lane mask decoded in stage 4; ECO also   -24.9 ps   -1.93 ns   639.1 ps
    trims hold cells ahead of output ports
T6  new bank hash and stream; page allocator's offer kept as one bit of the    -107.6 ps  -11.09 ns  652.4 ps
    map
T7  crossbar operation from the slot's word; descriptor room per input valid;   -187.5 ps  -12.91 ns  603.4 ps
    streams balanced 10 ps early; root aim 545 ps
T8  T7 with the descriptor room of T6 and the root aim of 552 ps               -85.1 ps   -8.00 ns   621.2 ps
T9  the stream's latency published with a 55 ps edge, streams at the mean;      -112.2 ps  -8.56 ns   636.9 ps
    the top synthesized again with the stream's new views
T10 the page allocator's offer decoded from the page number again               not routed
    (kept: T9)
=== =========================================================================== ========== ========== ===========

T5's flat timing read the new stream's routed netlist beside the old stream's views in the top, so it is not a figure
of one layout.

What each layout showed:

- G: the request port's registers stood 110 to 170 um from their east pins, with up to nine hold cells each (the
  accepted key kept 43 ps of hold at FF while it missed setup by 39 ps); the stage-3 sums were ripple chains of full
  adders; the crossbar's slot valids drove the slots' 171 load enables through fifteen inverters on their way to the
  grants; the write operation waited for the word's select tree.
- T1: with the ready registers at the pins the descriptor and request ports passed, but one of the 84 key-slot
  registers was placed 400 um west beside the binding's compare (-102.4 ps), and the tree came 40 ps early, because
  one root delay cell left the top's mean at 533 ps. An early tree costs every port twice: the inputs lose setup to
  the neighbours' later launch, and the readout outputs took seven hold cells each and missed setup by 27 ps.
- T2: the 93% aim and the registers held at the ring's south pins, which face the banks and have their nearest rows
  160 um away in the center strip, crowded the east end of the center strip; the table's and the lane mask's paths got
  longer wires (-93.2 ps).
- T3: the descriptor's ready register stood at its pin but the select of its room was placed beside the counts,
  160 um away (-65.6 ps); the lane mask's stage 4 stood 190 um from stage 5 (-49.1 ps).
- T4: the ECO's tree repair (``ECO_TREE_MAX_SKEW`` = 25 ps) moved setup from -30.7 to -45.4 ps and took 4,105 hold
  cells; the chain walk's page write crossed 300 um (-45.5 ps).
- T6: the descriptor's ready register at the pin and its input register there, with the counts between them in the
  queue, made a round trip of 320 um (-107.6 ps); the streams' flops came 9 to 24 ps after the top's mean, and their
  latest 12.4 ps over the insertion limit.
- T7: keeping the room for each input valid moved the round trip to the input register's stream field
  (-187.5 ps), and a single root delay cell left the tree 44 ps earlier than T6's.
- T8: the offer kept as one bit of the map needs the lowest free bit of all 128 pages, which the RTL wrote as a chain
  and synthesis built link by link (-85.1 ps, and -112.2 ps on T9); a stream's flops came 11.5 ps over its published
  latency and the flat hold at FF missed by 2.0 ps inside a stream.
- T9: with the 55 ps edge the stream publishes 128.7 ps (126.4 ps with the bank's 31 ps), and flat timing reads 135.6
  to 137.9 ps in context, within the 10 ps that the check allows; the streams sit at the top's mean again.

- T10: the same RTL as T5 in the allocator, but with everything else of T9, placed with 67.2% of the rows filled and
  4,715 hold cells from the tree step, and global routing left 11,782 edges over capacity against 180 on T1. The
  detailed route stood at 348 violations after fourteen passes and was stopped. The allocator's change was taken
  back, so that the committed state is T9's, which routes clean.

Layout T9 is the one kept. Its inputs are commit 04a4fa7, whose RTL, constraints and scripts equal those of df5fe7c,
which built it; CI rebuilds it from that commit. Flat timing on T9:

.. code-block:: text

   class setup slow in-top: -71.4 ps from rd_req_data[18] to u_rd_ctrl.rd_lookup_key[18]$_DFF_P_/D
   class setup slow top-top: -112.2 ps from u_page_alloc.release_q[13]$_DFF_P_/QN to u_page_alloc.alloc_page[1]$_DFF_P_/D
   class setup slow partition-top: -64.4 ps from u_bank5/wr_credit$_SDFF_PP0_/QN to u_xbar.credit_ok[5]$_DFF_P_/D
   class setup slow partition-out: -9.7 ps from u_stream1/llr_ready$_SDFF_PP0_/QN to llr1_ready
   insertion slow: max 636.9 ps at u_bank3/u_wbuf.u_fifo.g_slot[2].data[6]$_DFF_P_/CLK, limit 640 ps
   hold slow: WNS 20.8 ps, limit 0 ps
   hold fast: WNS 1.4 ps, limit 0 ps

Hold, insertion delay (636.9 ps), skew (34.5 ps at SS, 38.1 ps at FF) and every instance's latency and balance are
met. Setup misses by 112.2 ps at SS, worse than G's 89.2 ps, and the request port by 71.4 ps, against 17.9 ps asked.
The best layout of the run, T5, missed by 24.9 ps with the decoder in the allocator and the old bank hash, and no
layout with the new hash came near it.

Sign-off
--------

The stream's layout signs off (``signoff run signoff/hsb_stream.toml --record``): SIGNOFF PASS, setup +3.1 ps at SS,
hold +6.7 ps at FF, drop 0.30% on VDD and 0.29% on VSS, 24.12 mW. Its first run failed the bench from a random start
state on a new assertion of the page allocator that lacked the guard of the first reset; the assertion was mended
(a4c0aa5) and the run repeated.

The top's sign-off of T9 (``signoff run signoff/umbrail_hsb.toml -j 8 --record``) reads:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.10537 ns (at least 0), u_page_alloc.free_map[98]$_DFF_P_/QN to
           u_page_alloc.alloc_page[0]$_DFF_P_/D; 281 of 59628 endpoints miss, by 6.6 ns in all
   OPEN  ir           0 of 2 items passed
           fail drop/VDD: 2.5211 % (at most 2.5), 17.6 mV at u_bank4 (391.944, 294.783)
           fail drop/VSS: 2.5066 % (at most 2.5), 17.5 mV at u_bank7 (485.064, 80.649)
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed

Every other item that had ended passed: lock, size, design, placement, structure, equiv, grid, bench, crossings,
coverage, macros, rtl, electrical, parasitics, corners, power, gatesim, exceptions, clocks, constrained and sdc. The
DRC item had checked 145 of its 418 windows when this record was written, so the run has no verdict and its
``--record`` rows are not in ``runs/signoff.csv``. The power item puts the top's own cells at 96.91 mW, 637.87 mW in
all with each partition at its own run's power.

Hold at sign-off is +3.0 ps at FF, +13.6 ps at TT and +23.9 ps at SS. The output-hold gap between the neighbours' late
edge and our reference register is 24.2 ps at SS, 18.5 ps at TT and 23.5 ps at FF. ``make check-ir-spread`` on the
sign-off's power reads 0.619% on VDD and 0.707% on VSS. The own checks on T9 pass: scan shift through 16 chains, the
reset from an unknown state, hold cells 6.53% (bank), 1.50% (stream) and 5.46% (top) of the cell area, SLVT 18.8%,
8.9% and 16.6% of the cells, channels 7.968 to 8.100 um, and the 33 hand-off views. A CI dry run on a clean clone
with an empty environment at 04a4fa7 passed (22 steps, 0 failed, 2,362 s), and its top layout is the same file, byte
for byte, as T9's.

What was not done
-----------------

- No layout was repeated with another seed or thread count. Between layouts whose netlists differ in a few units the
  worst path moved by up to 80 ps and the latest sink by up to 50 ps, so a single layout's figures carry that spread.
- The root delay is built from whole buffers of about 25 ps at SS, so the aim of 552 ps lands anywhere from 537 to
  560 ps at the tree; the insertion limit and the port budgets sit on either side of that range.

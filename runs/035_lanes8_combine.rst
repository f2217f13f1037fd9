Combine rate at 8 lanes
=======================

With ``LANES`` at 8 the combine rate must be half its 16-lane figure, so at least 31.75 LLRs a cycle. The ``banks``
run of ``make bench-lanes8`` (four new transmissions of BG1, Zc 384, F 0, RV 0, Ncb = E = 25,344, all of one Qm,
offered together with valid held high) printed 31.52 at Qm 6 on 7370ebe. The other three Qm were just over the line.
With a twelve-word issue window at 8 lanes (16c1686) every Qm reads 32.06 or more, and the 16-lane stream synthesizes
to the same netlist as before.

Set-up
------

Every figure below is the simulator's ``banks`` run (seed 1), built at 8 lanes with ``HSB_LANES_8`` and the 256x32
macro's model, or at 16 lanes with the 64-bit one. To see where the cycles went we ran it with a monitor module beside
the bench, outside the repository, which counted for every stream and cycle inside the rate window whether the issue
window sent a word and, if not, why. For the sweep of E at the end we used a copy of the bench whose combine case
takes E as a plusarg (Ncb stays 25,344). Neither the monitor nor that copy is committed, and no file under ``tb/`` or
``model/`` changed.

Cause
-----

A stream at 8 lanes sends each 16-lane word as two bank words, on banks ``2i`` and ``2i + 1``, and its window offers
one word a cycle. Half the 16-lane rate, 8 LLRs a stream, therefore needs a send in every cycle, and a cycle without
one is never made up. The banks were not the limit. Their queues held 0.5 words on average and were never full, and
the east banks ran out of credit in under 1% of the cycles. Nearly all the loss was in the streams' own windows:

======================= ========== ========== ========== ==========
Qm 6, 3,178 cycles      stream 0   stream 1   stream 2   stream 3
======================= ========== ========== ========== ==========
cycles with a send      95.7%      97.6%      98.5%      97.4%
word's bank sent to     74         31         16         27
one cycle before
slot busy, grant lost   61         45         31         49
to another stream
no credit               1          1          0          1
window held the next    136        77         43         73
word out
======================= ========== ========== ========== ==========

A bank takes one word from a stream every second cycle, so a window that holds words for two banks only can send in
every cycle only while each grant comes at once. That is what happened at Qm 6. Each row starts 4,224 positions after
the one before, two pages and two 8-lane groups, and because the hash folds bit ``i`` of the group and bit ``i`` of the
page onto the same bit, the two steps cancel and the rows of a group crowd onto one bank pair. The monitor counted
how often a row word went to the same place as the words just before it:

=========================================== ======= ======= ======= =======
Row words on the place of the word before   Qm 2    Qm 4    Qm 6    Qm 8
=========================================== ======= ======= ======= =======
8 lanes, same pair, one before              27.7%   31.9%   43.5%   22.1%
8 lanes, same pair, both before             1.7%    12.1%   30.8%   4.4%
16 lanes, same bank, one before             12.2%   14.6%   6.0%    13.3%
16 lanes, same bank, both before            0.0%    2.4%    0.0%    1.4%
=========================================== ======= ======= ======= =======

A six-entry window at 8 lanes holds three row words, half the reach of the same window at 16 lanes, and three row words
on one pair fill it. At 8 lanes a row stride of a multiple of 2,112 positions (one page and one 8-lane group) moves
the page and the group by the same step, and E = 25,344 (12 x 2,112) gives such strides at Qm 2, 4 and 6. The sweep
below shows the same loss at Qm 8 with E = 16,896, 2,112 positions a row.

Attempts
--------

Both attempts change only what ``LANES`` = 8 elaborates.

1. The bank hash on 128-position groups at 8 lanes (``bank_hash`` folds the group number without its lowest bit, so
   the hash is the one that the 16-lane build uses). It reached 32.11, 32.05, 32.08 and 32.10 at Qm 8, 6, 4 and 2, and
   the same row words as above fell to 24.9% and 1.3% at Qm 6. It also changes the storage map that the readout
   follows, and the sweep shows that it only moves the cancelling stride. E = 23,040 fell to 31.48 at Qm 6 and E =
   15,360 to 31.56 at Qm 8. It was not kept.
2. An issue window of twelve entries at 8 lanes, the reach of the 16-lane window in row words
   (``WIN = (LANES == 16) ? 6 : 12``). Eight and ten entries were tried on the way.

======================================= ======= ======= ======= =======
``banks`` run, LLRs a cycle             Qm 8    Qm 6    Qm 4    Qm 2
======================================= ======= ======= ======= =======
8 lanes, six entries (7370ebe)          32.11   31.52   31.96   32.10
8 lanes, hash on 128-position groups    32.11   32.05   32.08   32.10
8 lanes, eight entries                  32.16   31.93   32.06   32.10
8 lanes, ten entries                    32.16   32.05   32.08   32.10
8 lanes, twelve entries (16c1686)       32.16   32.06   32.08   32.10
16 lanes, 7370ebe and both attempts     63.71   64.00   63.89   64.00
======================================= ======= ======= ======= =======

With twelve entries every stream sends in 99.5% to 99.8% of the cycles at Qm 6, and the window holds the next word out
in 3 cycles of 3,082 at most. The ``banks`` figure is the best window of 1,000 cycles, and it can pass 32 because the
input register and both group buffers fill as the blocks start. The ``banks`` run at 8 lanes on 16c1686 prints::

    combine Qm 8: 32.16 LLRs per cycle, best window of 1000 cycles or more in 230..3310
    combine Qm 6: 32.06 LLRs per cycle, best window of 1000 cycles or more in 5127..8217
    combine Qm 4: 32.08 LLRs per cycle, best window of 1000 cycles or more in 10046..13119
    combine Qm 2: 32.10 LLRs per cycle, best window of 1000 cycles or more in 14948..18025
  FIGURE combine_llrs_per_cycle 32.06

Sweep of E
----------

Four streams of new transmissions with Ncb 25,344 and E as given, on the bench copy, LLRs a cycle at Qm 8, 6, 4 and 2.
The sweep stops at E = 12,672, since at 8,704 the four blocks overlap for less than 1,000 cycles and the case fails.

========== =============================== =============================== ===============================
E          8 lanes, six entries            8 lanes, hash                   8 lanes, twelve entries
========== =============================== =============================== ===============================
25,344     32.11  31.52  31.96  32.10      32.11  32.05  32.08  32.10      32.16  32.06  32.08  32.10
24,576     32.16  32.06  32.08  32.08      32.16  32.06  32.08  32.10      32.16  32.06  32.08  32.10
24,000     32.06  31.91  32.00  32.10      32.19  32.03  32.03  32.10      32.22  32.06  32.08  32.10
23,040     32.11  32.05  32.05  32.02      31.79  31.48  32.03  32.10      32.16  32.06  32.08  32.10
21,120     32.08  32.03  32.03  32.10      31.94  32.05  32.00  32.10      32.16  32.06  32.08  32.10
19,200     32.06  32.00  32.00  32.10      31.70  31.86  31.97  32.10      32.16  32.06  32.08  32.10
16,896     31.40  32.05  31.91  32.02      31.61  31.97  31.97  32.10      32.13  32.06  32.08  32.10
15,360     32.16  31.81  32.08  32.10      31.56  32.06  31.98  32.06      32.16  32.06  32.08  32.10
12,672     31.99  31.40  32.00  32.10      32.14  31.60  32.03  32.10      32.16  32.06  32.08  32.10
========== =============================== =============================== ===============================

Ten entries read 31.98 at least over the same sweep, and eight entries 31.70 (E = 16,896, Qm 8). Twelve is the size
that gives the 16-lane window's reach, and the one kept.

The same sweep at 16 lanes, on the unchanged design, found a miss of the specification's figure: E = 23,040 at Qm 6
gives 61.75 against 63.5 (63.99, 63.87 and 64.00 at the other Qm). Each row there starts one page and 14 groups after
the one before, and the monitor shows the same kind of loss, stream 0 sending in 92.8% of the cycles. Eight entries at
16 lanes gave 63.46 for it, which is still short. The 16-lane design is not changed here, and below E = 19,200 the
16-lane blocks are too short for a window of 1,000 cycles, so the sweep says nothing about them.

Size
----

Synthesis of the stream alone at 8 lanes, with a copy of the sources whose package defines ``HSB_LANES_8``:

=========================== ========== ========== ============== ====================
Stream                      Cells      Registers  Area (um2)     Clock of 690 ps
=========================== ========== ========== ============== ====================
8 lanes, six entries        29,096     6,862      4,216.6        met by 1 ps
8 lanes, ten entries        31,220     7,394      4,537.2        met by 3 ps
8 lanes, twelve entries     32,119     7,684      4,682.9        met by 5 ps
16 lanes, six entries       31,201     7,434      4,514.9        met by 0 ps
=========================== ========== ========== ============== ====================

The clock column is the synthesis estimate of the layout, which synthesis meets by sizing cells. With ten entries the
window's valid-to-valid path came second among the worst (+3.6 ps), and with twelve the worst paths lie in the setup
arithmetic and the window's paths keep more than 11 ps. The twelve-entry stream is 3.7% larger than the 16-lane one, so an 8-lane stream in the present
outline of 104.22 x 82.62 um would start placement at about 64% instead of 62%. The 16-lane stream's netlist from the
new RTL is the same file, byte for byte, as the one from 7370ebe.

Not checked
-----------

- The 8-lane build has no layout, so its timing is the synthesis estimate above and nothing more. No equivalence check
  was run, since the 16-lane netlists are identical.
- The bench prints the 8-lane rates and does not judge them, so no run fails if the window shrinks again.
- The ``workload`` run does not pass at 8 lanes, because it places contexts for 128 pages. Its combine figure there
  moved from 31.90 to 31.99, which is only an indication.
- Sending both halves of a word in one cycle, to the two slots of a bank pair, would double a stream's send rate at 8
  lanes, but it changes the crossbar's inputs in the 8-lane build and was not tried.

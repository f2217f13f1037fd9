Umbrail-HSB specification
=========================

Umbrail-HSB is the sidelink HARQ soft buffer of the C-V2X modem. It takes four streams of 8-bit LLRs from the carrier
demappers, undoes the rate matching of each LDPC code block, and keeps the result as 4-bit companded codes in 64 SRAMs,
spread over eight bank partitions. A retransmission is combined into what is stored, and the LDPC decoder reads a
context back as 6-bit LLRs, 128 per cycle. The block is built in ASAP7 for 1.45 GHz (690 ps) at the slow corner and has
one instance in the modem.

What is seen at the ports and registers, with every rule that verification needs, is in the interface document
(``interface.rst``). This document is the plan: how the function is split, pipelined, placed and clocked.

Levels
------

=============== ======================= ========================================================================
Level           Instances               Contents
=============== ======================= ========================================================================
``umbrail_hsb`` top                     write crossbar, descriptor queues, context table, page allocator,
                                        readout controller, gather, ring node, reset synchronizers
``hsb_stream``  ``u_stream0`` to ``3``  one stream unit: binding, k0, de-interleaving, realigner, old-valid masks
``hsb_bank``    ``u_bank0`` to ``7``    eight ``fakeram_256x64`` macros, request queue, combine pipeline,
                                        write buffer, readout path
=============== ======================= ========================================================================

The bank is hardened once and placed eight times, and the stream unit once and placed four times. The top sees each
through its abstract (LEF and a Liberty view for each corner), and sign-off is flat, with every instance in context.
The stream unit was first part of the top's own logic, but the first synthesis gave the top 203,000 cells, of which
the four stream units took 107,000, while the sign-off command runs about 105,000 at one level on this machine.
Hardening the four identical units leaves the top near 95,000. The sizing parameter ``LANES`` was no help here,
because the stream units' width follows the 16-LLR beat of the demapper port, not the lane count.

Clocks and modes
----------------

============ ========== ============================ ==========================================
Clock        Port       Period                       Notes
============ ========== ============================ ==========================================
``core_clk`` core_clk   690 ps (``func``), 10 ns     setup uncertainty 20 ps, hold 8 ps
``ring_clk`` ring_clk   4 ns (``func``), 10 ns       asynchronous to ``core_clk``
============ ========== ============================ ==========================================

The modes are ``func`` and ``scan_shift``. In ``scan_shift`` both clocks run at 100 MHz and ``scan_en`` is 1 by case
analysis. Timing is signed off at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC, with 5% OCV derates on
cells and nets and 10% on the SRAMs, whose Liberty is a typical view only. Every figure that rests on that view is an
estimate.

The two domains meet only in the ring node. The ring side holds its registers stable and raises a request level, the
core side synchronizes it with a two-flop synchronizer, captures every register and raises an acknowledge, which goes
back the same way. This is a qualified crossing, so the constraints bound the request and acknowledge paths with a
maximum delay and take hold off them, and the captured registers are only read while the request is stable.

Resets
~~~~~~

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes a two-flop synchronizer on its own clock,
and everything behind it is reset synchronously, because no ASAP7 scan flop has an asynchronous reset. The reset
therefore acts on the third rising edge after the pin falls, and we ask for 8 cycles of low time, which covers the
synchronizer, one more register stage toward each bank and the handshake. A core reset alone loses every context, so
the tables and registers are reloaded from the ring side before any ready rises. A ring reset alone leaves the core's
copies alone, because the stored codes must always be expanded with the table that compressed them (review finding S5).

Function and pipeline
---------------------

Rate recovery
~~~~~~~~~~~~~

Each stream unit binds the next descriptor queued for its stream to the next code block that starts on its input. It
computes ``k0`` from RV, Ncb, Zc and the base graph with a short iterative divider, the filler bounds, ``L = Ncb - F``
and the start rank of each interleaver row (``rank(k0) + r E/Qm`` modulo ``L``). De-interleaving collects Qm beats
(16 symbols) in one of two buffers and hands out Qm row segments of 16 LLRs. Each row keeps its own running rank, which
skips the filler region and wraps at ``Ncb``, and a realigner per row merges the segments into whole 16-lane words, so
only the ends of a run give partial words.

The input waits only while the setup runs ahead of the group buffers, so the setup is kept short. ``R = E / Qm`` is a
shift except for 64QAM, which takes the 18-cycle divider, ``R mod L`` is ``R`` itself whenever ``R < L``, and the
multiplier and divider that give ``k0`` run only for RV 1 to 3. In the common case (RV 0, ``E < Qm L``, Qm other than
6) a block therefore starts emitting ``5 + Qm`` cycles after its binding. Meanwhile the input fills its register and
both group buffers, ``2 Qm + 1`` beats, and it waits only until the emitter has read the first group. The block's length
for the coverage report is worked out while the block runs. For example, a 256QAM block starts emitting 13 cycles after
its binding, and a 64QAM block of the same kind about 29 cycles after, because of the divider.

Each word carries a write mask and an old-valid mask. A lane is old-valid if its position is covered by an earlier
transmission of the context, or lies in a range that rows of this block have already issued. A word with no old-valid
lane is written without reading, and every other word is a read-modify-write. The second part of that rule matters
when a block wraps: with BG2, Zc 28, F 64, Ncb 1,400, QPSK and E 7,200, row 1 starts in its second pass and reaches
words that row 0 writes later in its first pass, so a mask of earlier coverage alone would let row 0 erase them
(review finding R2).

Storage map
~~~~~~~~~~~

The buffer holds 128 pages of 2,048 LLRs, 128 words of 16 lanes each. A context takes ``ceil(Ncb / 2048)`` pages,
linked in a chain that the allocator keeps with one 2-bit exponent per page. Position ``p`` of a context lies in page
``chain[p / 2048]``, word ``w = (p mod 2048) / 16`` and lane ``p mod 16``.

=================== ===================================================
Quantity            Value
=================== ===================================================
group ``j``         ``w / 8``, 0 to 15
bank                ``(w mod 8) XOR h(j, page)``
macro in bank       ``page / 16``
macro address       ``16 (page mod 16) + j``
bank address        ``{page, j}``, 11 bits
=================== ===================================================

``h(j, page)`` is the XOR of these bits of ``j`` and of the page number ``p``:

======= ============================================
Bit     Terms
======= ============================================
``h0``  ``p0 p1 p3 p6``
``h1``  ``j1 j3 p0 p1 p2 p4 p5``
``h2``  ``j0 j2 p1 p2 p3 p4``
======= ============================================

At 8 lanes the page number has six bits, so ``p6`` reads as 0, and bit 4 of ``j`` takes no part. Without a hash, Qm 8
with E 8,192 starts every row at a multiple of 64 words, and all eight rows of each stream would hit one bank while
seven stay idle (R8). A hash that folds bit ``i`` of ``j`` and bit ``i`` of the page onto the same bit is not enough
either: successive rows of a block start E / Qm positions apart, and where that step moves the page and the group by
the same amount the two cancel, so the rows of a stream crowd onto two or three banks (Qm 6 with E = 23,040 combined
61.75 LLRs a cycle). The terms above were chosen by a sweep of every E and Qm of the combine-rate figure, with pages
allocated in order and shuffled, and give 63.57 LLRs a cycle at the worst point (run record ``037_top_timing_repairs``). A readout beat is the
eight words of one group of one page, so it reads all eight banks at one address, and the gather undoes the 3-bit
permutation.

Context table
~~~~~~~~~~~~~

The table holds 32 records, matched in parallel by key. A record holds the key, NDI, priority, slot timer, Ncb, Zc, base
graph, F, the exponent, the chain head, page count and last readout beat, and for each RV a coverage interval (start
and length in positions). A new transmission only clears the intervals, so freed pages never need scrubbing: a lane
outside every interval, in the filler region or past ``Ncb`` is empty to the combine and the readout path.

One block writes a context at a time. A descriptor waits while an earlier descriptor with the same key is queued on
another stream or being written (review finding S3), and a readout waits from the binding of a block until its coverage is
recorded (S1). The crossbar counts each context's words from issue until they enter a bank's write buffer, and the
coverage is recorded only when that count is zero, so a readout can never overtake a word still in a bank queue (R7).
A new transmission to a context that is being read takes a fresh record and pages (R6). When a record or pages run out,
the victim is the idle context with the largest priority field, which in SCI is the least urgent, then the oldest slot
timer (S4). A context matching an accepted readout request is not idle (R4).

The table is the largest unit of the top, and placement spreads it over the strips between the partitions, so its
32-way decisions are pipelined wherever the contract allows a cycle. The readout lookup is the exception, because its
edges are fixed (see Readout). A waiting readout request holds only the records of its own key. The accepted key is
compared with every record once, in the cycle after its acceptance, and the records that it matches are kept for the
request's slot in the queue, because none of them can be claimed or freed while it waits. Those kept matches reach the
idle terms a cycle late. In the first cycle the compare itself keeps eviction and expiry off the matching records, and
a binding waits only if its own key is the accepted one, so the protection of R4 holds from the acceptance on while
other keys go on being freed and bound. An eviction or expiry that this holds back has already won the freeing arbiter,
so its page release and its event are dropped a cycle later, when its record is seen still live. The victim comes from
a pipelined tree four cycles deep and is checked again for idleness when it is used. The six compares within each group
of four records are registered beside the scores, so the tree's first stage only picks. A claim is judged on the free
records and pages of the previous cycle, which outside the binding engine can only grow. A freed record's pages count
three cycles after the freeing, when they also reach the allocator's map, and no eviction starts while a release is on
its way, so a record is never evicted for pages that are already coming back. A claim sets the record's bound flag at
once, so that no lookup or freeing can use the record, and writes the rest of it a cycle later through an enable
register beside each record, as the coverage write does. A readout request accepted in the cycle of the claim therefore
sees the context as it was before the binding, which is one of the two orders that the interface allows.

The binding matches its key in one cycle and selects the record in the next, reads the record in two cycles through a
register for each group of eight records, and gives its answer to the streams through one more register. The streams'
requests and reports and the descriptor queue heads are registered as they arrive, and a block's coverage is picked a
cycle after its words are counted out. Its length, the larger of the block's and the one saved at binding, is taken
while the report waits, since the stream cannot bind again before the coverage is written. Expiry compares every record's timer each cycle and scans the results. An event
leaves three cycles after its freeing.

The key is (source ID, destination ID, HARQ process), as the requirements give it, and a context holds exactly one
circular buffer. A transport block of several code blocks therefore needs a key per code block, which the MAC provides
by its process numbering (R14).

Write crossbar and banks
~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has a 4-to-1 round-robin arbiter for each bank that passes one word a cycle, with 8 credits per bank.
A credit returns when the word enters the bank's write buffer, which is also the point where the context's count falls.
A stream whose oldest word waits for a busy bank may send later words to other banks, never two words to one bank out of
order.

Each stream has one word slot per bank in the crossbar, and the stream's word outputs come straight from its output
register, which the crossbar always takes into the slot of the word's bank. The stream keeps its own copy of its eight
slots: a slot is set when the stream sends a word to that bank and cleared by the grant that the crossbar returns for it
(``req_grant``, eight bits a stream). The arbiters keep the last grant one-hot and their credit test in a flop, so a
grant is a few gates from the crossbar's flops, and an empty slot loads its stream's word in every cycle, so the
stream's valid and bank do not fan out to the slots' load enables. Because the last grant is one-hot, a bank grants
exactly when it has a credit and a full slot, so the bank's write valid, its credit and its count of words do not wait
for the round robin. The wide word select takes its grant from copies of the slots' valids and of the last grant.

A word may go to the output register only if its slot will be empty when the word arrives there, one cycle later. The
stream's issue window holds six words, and a word from the head enters only a free entry, so that the stall and the
entries' load enables come from the window's own valids. Each cycle it offers one candidate chosen from its own flops:
the oldest
word whose slot is empty with no word of the stream on its way to it, or else the oldest word, which may also take a
slot that is granted in the same cycle. The grant then only decides whether the candidate leaves, so no stream input
reaches a stream output and the grant passes through a few gates to the window's flops. A stream can send one word every
two cycles to each bank.

At 8 lanes a stream sends each 16-lane word as two bank words, the low half first, to a bank and its neighbour (banks
``2i`` and ``2i + 1``). A stream then needs one send in every cycle to carry half the 16-lane rate, so a cycle without a
send is lost for good, and every row word lands on one of four bank pairs instead of one of eight banks. The window
therefore holds twelve 8-lane words at 8 lanes, which looks as far ahead in rows as six words do at 16 lanes. With the
earlier hash the hardest case was a row stride that is a multiple of 2,112 positions. With Ncb = E = 25,344 at Qm 6,
for example, each row started 4,224 positions (two pages and two 8-lane groups) after the one before, so the row's page
and group bits cancelled and 31% of the row words fell on the pair of both words before them (run record "Combine rate
at 8 lanes", section "Cause").

The stream raises its coverage report once its window, output register and copy of the slots are all empty, four cycles
after the grant of its last word. The crossbar's count of the context includes that word from the cycle before, so the
context table, which records the coverage only at a zero count, never records it while a word of the block is still on
its way to a bank (R7).

Banks 4 to 7 stand in the two far columns, up to 355 um from the crossbar, so each of them takes its words through a
port register of its own beside its pins. The credit loop of a bank is 8 cycles from a grant to the cycle in which its
returned credit can be granted again, and the port register makes it 9 for those banks. With 8 credits such a bank
therefore takes at most 8 words in 9 cycles, against the 4 words a cycle that the four
streams bring to eight banks together. Full rate would need 9 credits for those banks, a 16-entry list of words in
flight in the crossbar and a one-word hold in the port register, because a readout burst can stop the bank's queue with
all 9 words outstanding and the queue holds 8.

A bank accepts one request a cycle into an 8-entry queue and makes one SRAM access a cycle over its eight macros.
Readout comes first, then a write-back that would otherwise overflow the write buffer, then combine reads, so the readout
latency is fixed. The write buffer holds four words. The head of the queue enters stage A only while the buffer has room
for it and for every request already in R, C1 and C2, because nothing stalls after A. The bank pipeline model found
that without this rule back-to-back readouts hold the port and the buffer overflows. A readout that samples its address
at edge ``n`` sees every request that entered the write buffer at edge ``n + 1`` or earlier. A burst of readouts
takes every port cycle, so writes wait until it ends.

========= ===========================================================================================
Stage     Work
========= ===========================================================================================
A         port arbitration, address and chip enable to one macro
R         macro read, word select over eight macros, forwarding from the write buffer
C1        expand old lanes, rescale the new LLR to the page exponent, saturating add
C2        recompress to 4 bits, enter the write buffer
W         the write buffer drains to the macro when the port is free
O         readout: expand, scale, saturate to 6 bits, zero empty lanes, output register
========= ===========================================================================================

The macro's output holds for one cycle only, so nothing stalls after stage A. The eight macros share one address,
write-data and write-enable bus, each with its own chip enable, and one expander serves both C1 and O, since only one
of them uses the captured word in a cycle. A request to a word that an older request
still holds in R, C1 or C2 waits before A and then reads through the write buffer. Every stage has its own clock gate,
enabled by its valid.

Readout
~~~~~~~

============ ============== =====================================================
Edge         Place          Work
============ ============== =====================================================
0            center strip   request registered
1            context block  tag match; hit, last beat, exponent and chain head registered
2            beside a bank  address and exponent in the read register of each bank;
                            Ncb, coverage and filler bounds of the record in the table's registers
3            every bank     address and exponent in the bank's ``rd_`` registers
4            bank, A        macro samples the address
5            bank, R        word captured
6            bank, O        6-bit lanes in the bank's output register
7            center strip   each bank's lanes in a response register beside the gather
8            center strip   gather register drives ``rd_rsp_*``
============ ============== =====================================================

The first beat's 128-lane mask needs the coverage arithmetic of four intervals and a decode to 128 lanes after edge 1,
which does not reach the far bank column by edge 2. The banks therefore read every lane, and the gather applies the
masks, which travel beside the bank reads in a six-stage pipeline. The record keeps the chain head, so the first beat's
address is known at edge 1, and the bank's output is one stage. An earlier draft counted nine edges, with two output
stages and a relay in the spine, over the limit of 8 (R3).

The plan first had six edges, with no register between the context block and the banks' ``rd_`` pins and none between
the banks' ``rsp_`` pins and the gather. Placed on the center-strip floorplan, both cycles were over the period: the
west column's lanes reached the gather register 153 ps late, and the addresses reached banks 4, 6 and 7 up to 103 ps
late (run record of the center strip). We spent the plan's two spare edges on two register stages, each of the same depth for all
eight banks, so that every bank's lanes of a beat still meet in one cycle and no lanes of two beats mix (R3). The
latency is 8 edges, which is the limit and leaves no spare edge. The read registers stand beside each bank's ``rd_``
pins, four copies for each column, and the response registers beside the gather, so that the permutation and the
lane masks are applied to registered lanes.

Only the fields that the first beat's address and framing need are read at edge 1, and the record keeps the number of
its last beat for this, so that no subtraction follows the read. The match is registered with them, and ``Ncb``, the
coverage and the filler bounds are read through it in the next cycle into registers of the table at edge 2, since the
mask pipeline needs them only in the cycle after edge 2. The readout controller uses the answer in the cycle before edge
2, and each of its registers that took the answer (the pending slot, the generator and the first mask stage) takes the
mask fields a cycle later, with a bypass from the table's registers for a read in that cycle. The answer is used only in
the cycle after its lookup and only for a record that was not bound, and no such record is claimed or written in
between, so both reads see one state of the record. Each bank column has its own copy of the few registers that pick a
beat's address, and the pick feeds the column's four read registers. The mask pipeline registers the mask fields again
in its second stage, works out the sums of the limits in its third, compares them with the beat in its fourth and
decodes the 128 lanes in its fifth, and its last stage only carries the mask to the gather. The fields come across the
die from the table's registers and through the bypass, so they are registered before any sum. The fourth stage compares
the beat with each interval's end, wrapped end and Ncb at once, and the third stage's flags (inside Ncb or wrapping)
pick among the results.

Register ring node
~~~~~~~~~~~~~~~~~~

The node holds the slot length, the expiry threshold, the exponent table and the companding tables. Timer and exponent
values apply as soon as they reach the core, but the slot timer of the context table takes a new slot length from the
second cycle after it arrives. It registers the length less two and a flag for lengths of 0 and 1, knows a cycle
ahead that the count reaches the last cycle of a slot, and steps the upper half of the count on a registered flag
that the lower half is full. A companding-table write would change the meaning of stored codes, so the
core applies it only after a flush that frees every context with a MAC report.

The core's copies reach the units through registers near their loads: each bank takes the companding tables through a
copy of its own, a cycle after they change, and the stream column takes the run flag through two registers, so the
streams start a cycle after the rest of the core once the registers are loaded.

Floorplan
---------

.. code-block:: text

                        pins: descriptor and MAC events
   +------+-------+-------------------------------------------------------+
   |      |       |           north island                                |
   | str0 |       |  +--------+  +--------+  +--------+  +--------+       |
   |      |       |  | bank 0 |  | bank 2 |  | bank 4 |  | bank 6 |       |
   |------|       |  |   MX   |  |   MX   |  |   MX   |  |   MX   |       |
   | str1 |       |  +--------+  +--------+  +--------+  +--------+       |
   |      | west     center strip: crossbar (west end), context table,    | rd
   |------| strip    allocator, descriptor queue, readout controller,     | pins
   | str2 |          gather (east end), port and read registers           |
   |      |       |  +--------+  +--------+  +--------+  +--------+       |
   |------|       |  | bank 1 |  | bank 3 |  | bank 5 |  | bank 7 |       |
   | str3 |       |  |   R0   |  |   R0   |  |   R0   |  |   R0   |       |
   |      |       |  +--------+  +--------+  +--------+  +--------+       |
   |      |       |                                                       |
   +------+-------+-------------------------------------------------------+
           clock                     pins: reset, scan (west), ring (east)

The four streams stand in a column flush with the core's west edge, with channels of 8.10 um. East of them the west
strip holds 18 um of rows for the crossbar and the registers that face the streams, and the west band keeps rows
beside each stream's ``llr`` pins. The eight banks stand in four columns of two, on either side of the center strip,
and the north row is mirrored (MX) so that every bank turns its logic strip and its pins toward that strip. Bank
``k`` stands in column ``k / 2`` and row ``k % 2`` (north first), so banks 4 to 7, which the RTL gives a write port
register each, are the two far columns. The columns stand 8 um apart with no rows between them, and the east column
8 um from the core's edge. Everything else of the top goes into the center strip, with the context table and the
allocator near the die centre. Each bank's readout leaves its east edge beside the center strip, and the response
pins stand on the die's east edge across that strip, beside both bank rows.

Along the north and south edges the core keeps 2.7 um rows only at the ends of the west strip and in one north island
of 80 um under the descriptor and MAC event pins, where the registers held beside those pins stand. Rows along the
whole edge would count 2,087 um2 toward utilization, although the placer must not spread the context table into
them, and the west band stays nearly empty. Utilization is therefore set by the rows meant for logic, the west strip
and the center strip.

Utilization counts standard cells and taps over the core less macros and halos, at the start of placement. The plan
asks for 62% in the partitions and 60% in the top, each within 2 points. The bank and the stream start at 62.0% and
the top at 58.5%.

The bank
~~~~~~~~

.. code-block:: text

             cfg, clock, reset and scan pins (M5)
       +---------------------------------------------+
    wr |       logic strip, 102 rows (27.5 um)       | rd, rsp
       +--------+----+--------+--------+----+--------+
       |   MY   |    |   R0   |   MY   |    |   R0   |
       |        | ch |        |        | ch |        |
       +--------+    +--------+--------+    +--------+
       |  R180  |    |   MX   |  R180  |    |   MX   |
       |        |    |        |        |    |        |
       +--------+----+--------+--------+----+--------+

The bank holds its eight SRAMs in two rows of two facing pairs under a logic strip. Each pair faces a shared 8 um pin
channel and joins its shared address and write-data pins across it on M4. The lower row is mirrored (MX and R180),
so the read-data pins of all four macros in a channel lie within 19 um of the rows' shared edge, where the channel's
rows take the first level of the word select. Their control pins are at the far ends, next to the strip for the
upper row and 86 um from it for the lower row. Every SRAM stays in R0, MY, MX or R180, so its M4 pins stay
horizontal. The write pins stand on the west edge and the readout pins on the east edge, both in the top 15 um of the
strip, and the configuration, clock, reset and scan pins on the strip's own edge. In the top all of them therefore
face the center strip.

The two SRAM rows stand 0.072 um apart. The SRAM's LEF asks for no halo, but its M4 supply stripes run to its edges,
and the flipped row sits half an M4 track off the other row's grid, so the rows cannot abut with both on their
tracks. At 0.024 um apart the router left six spacing and two corner markers on M4 between the stripes, because
stripes of 0.096 um are wide metal and need 0.072 um.

The rows are two channels of 3.94 x 86.1 um (678 um2) and the strip, 102 rows of 82.94 um (2,284 um2). The bank's
1,836 um2 of cells and taps fill 62.0% of its 2,963 um2 as placement starts.

The bank keeps M6 everywhere. With M6 blocked over both SRAM rows, to leave that M6 to the top, no horizontal layer
was left over the SRAMs, and the bank's global route overflowed on 8,210 gcell edges, worst beside the east pair's
channel, which carries the write data of both rows and the lower row's read data up to the strip. Its abstract
therefore blocks M6 over 115.6 of its 115.83 um, and the top crosses a bank on M7 only. That suits this floorplan,
because the traffic between the banks and the strips runs east and west in the center strip and the margins beside
it. The grid has M1 and M2 rails, M5 straps at 1.35 um, M6 straps at 5.4 um as the supply pins, and M5 straps at 2.7
um over each macro down to its M4 supply stripes, which gives 21 M6 pins per rail. The standard-cell straps reach to
within 1 um of each SRAM, so that the strip's first rows and the channel rows have straps of their own (section
"Clock, power and test").

The stream has no macros. With its issue window of six words its cells take 5,092 um2 with the scan flops and taps,
and its outline of 104.22 x 82.62 um holds them at 62.0% of 298 rows. Its signals stop at M5, so the top has all of M6 over a stream. Its
534 east-edge pins are spread over the whole edge on M2 and M4, since packed into two spans they overflowed the strip
beside it.

Die size
~~~~~~~~

The outline follows from the partitions' outlines, the top's own cell area and the wire margins. Rows stop 14 um
beside every partition and 18 um above and below it, and that margin holds wires only (see below). Every bank pin
opens onto a margin of the center strip (3,304 pins), and the write data to the far columns and the readout to the
gather run along it, so this is where the extra width is wanted. Between core and die lie 12.96 um on the west and
east and 4.32 um on the north and south, with no rows and no grid straps, for the edge pins and the wires along the
edges. The banks' own margins of 18 um give the north and south edges' wires their lane.

Across the die, the two core margins (25.92 um), the stream column (104.22 um), the margins on both sides of the west
strip (28 um), its rows (18 um), four bank columns (340.42 um), three channels (24 um) and the east margin (8 um) add
up to 548.56 um, which the core's rounding to whole pairs of sites makes 548.64 um. Up the die, the core margins, two
bank rows (231.66 um), four margins of 18 um, the north and south rows (5.4 um) and the center strip's rows (58.05 um)
make 375.75 um. The rows of the west strip, the center strip east of it, the west band and the north island hold
29,803 um2, and the top's cells take 17,380 um2 of them as placement starts, 58.3% (run record
``034_top_outline_fit``). The stream's width follows from its cells at 62%, and its
height lets four streams with channels on the placer's 2.16 um pitch stand within the core. The bank is 2 x 41.44 um
of pairs wide, and its height follows from its rows at 62%.

The die is 548.64 x 375.75 um (1.46:1, 206,152 um2). The requirements ask for a rectangle of about 1.4:1, fixed at
the RTL freeze, and the specification's limit for the top holds the frozen rectangle's width (590.76 um) and height
(377.28 um) as upper bounds, a ratio of 1.3 to 1.5 and a die area of at most 223,000 um2.

The RTL freeze fixed a first outline of 590.76 x 377.28 um (1.57:1), with the bank 167.94 um wide and its SRAMs in one
row, and the banks in two columns of four beside a spine. Two attempts near 1.4:1 that kept those shapes and only moved
rows lost the rows that some port registers needed and placed 144 and 291 ps short (run records
``017_top_port_rows`` and ``022_top_outline_study``). The present outline changed the partitions' shapes instead. On
the netlist of the RTL freeze it placed, built its tree and global-routed no worse than the first (run record
``027_top_third_outline``), and it was adopted and routed (run record ``028_top_third_outline_routed``). The flow
still builds the first outline with ``OUTLINE`` set to ``built``.

============================================ ============================== ==============================
                                             first (RTL freeze)             third (present)
============================================ ============================== ==============================
bank outline                                 167.94 x 60.34 um              85.10 x 115.83 um
bank SRAMs                                   four pairs in one row          two rows of two pairs
bank rows, utilization as placement starts   2,981 um2, 61.5%               2,963 um2, 62.0%
stream outline                               114.86 x 70.20 um (1.64:1)     104.22 x 82.62 um (1.26:1)
stream rows, utilization                     7,668 um2, 63.0%               7,795 um2, 62.0%
bank arrangement                             two columns of four            four columns of two
plain channels                               banks 8 um, streams 9.72 um    banks 8 um, streams 8.10 um
margins beside, above and below partitions   14 um, 16 um                   14 um, 18 um
rows: west strip, spine, east strip          18, 18 and 8 um                18 um, none, none
rows: center strip                           30 um                          58.05 um (215 rows)
rows: north and south edges                  none                           west strip ends, one island
core to die                                  12.96 um                       12.96 um, 4.32 um north and south
top rows, utilization as placement starts    28,664 um2, 60.5%              29,484 um2, 58.5%
die, width x height                          590.76 x 377.28 um             548.64 x 375.75 um
aspect ratio                                 1.57:1                         1.46:1
die area                                     222,880 um2                    206,152 um2
============================================ ============================== ==============================

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The context table, the allocator and the descriptor queue are placed in the center strip near the die centre. An
earlier floorplan had its rows in thin strips round the die, and the placer spread the context table's 10,700
registers over all of them, with a standard deviation of 124 um in each direction. The eviction score then crossed the
die twice in one cycle (setup -938.8 ps at SS after placement). With a center strip the coverage records stayed within
31 um across it and 79 um along it (run record ``012_top_center_strip``). The north island is kept to 80 um so that
little of the table fits there.

The placer's target density is 0.75. At 0.68 it spread about 2,000 of the table's cells and half the descriptor queue
into the west strip, where the crossbar's nets then took detours of up to 300 um (run record
``036_top_readout_hold``). A placement region cannot hold the table in the center strip, because the placer closes a
region to every cell outside its group, and the rows left outside it are too few.

Registers whose only loads are partition pins or ports are placed before the rest. Each of them is a stage between
two far ends, and the placer, which sees only wire length and a timing weight, may leave it anywhere on the way. It
had put the write port register of bank 7 in the west strip, 430 um from the bank's pins (-168 ps). The flow therefore
places every such register on the free site nearest the centre of its loads and holds it there through global
placement, then lets the repair and the legalizer move it again. These are the write ports, the read registers, the
banks' table copies and reset registers, the binding bus to the streams, the MAC event registers and the gather's
output register, about 3,400 registers in all. Registers that an input port loads, directly or under an enable (the
descriptor queue's input register and the readout controller's key slots and accepted key), are held beside their
pins in the same way, and so are the two ready registers of the descriptor and request handshakes, with the gates
between their port and their input, so that a port's path to its ready register stays beside the pin. Only pins with
rows within 20 um qualify, which leaves out the register ring's south pins in front of the banks. The readout request pins stand on the east edge just south of the
center strip and the response pins across it, beside the readout controller and the gather, and the descriptor and
MAC event pins stand over the north island.

The margins are there for routing. With rows 2 um beside and 4 um above the partitions and 2.16 um between core and
die, an early die was 499 x 317 um at the same utilization, but the cells in the strips rose to 71% of the rows after
the clock tree, and every partition pin and every wire between the partitions had to find a track among their wires.
Global routing then overflowed on 44% of the die. Margins of 6, 10 and 14 um beside the partitions left 27%, 16% and
6%, and the ring between core and die took that to 2.3% (run record ``011_top_congestion``).

The top routes to M7, which runs vertically, and over a partition it has M7 and whatever M6 the partition leaves open.
A partition's abstract blocks M1 to M5 over its whole outline, but M6 only in the bands of rows where its own signals
run, and its M6 supply straps are pins that the top routes between. The bank blocks nearly all of its M6, and the
stream none but its straps.

The plain channels between partitions, the streams' 8.10 um gaps and the banks' 8 um gaps between columns, must stay
within 12 um. A gap that holds rows, such as the center strip or the west strip, is a strip of logic and has no such
limit.

Reach
~~~~~

The distances below are Manhattan paths between pin groups and the places where their logic stands: the crossbar at
the middle of the west strip, the gather at the east end of the center strip beside the response pins, the context
table at the die centre and the request register beside its pins. They were taken on the proposal's die, 6.35 um
lower than the present one, except the clock row, which follows the trunk as built. The first outline's column is
the RTL freeze's floorplan.

============================================== ================================ ================================
Path                                           first outline                    present outline
============================================== ================================ ================================
crossbar to the farthest write port register   bank 4, 392 um                   banks 6 and 7, 355 um
crossbar to the banks without port registers   banks 0 to 3, 59 to 178 um       banks 0 to 3, 76 to 169 um
bank response pins to the gather (edge 7)      bank 0, 368 um                   bank 1, 340 um
context table to the farthest read register    bank 4, 347 um                   banks 6 and 7, 303 um
(edge 2)
stream 0's east pins to the context table      356 um                           296 um
readout request register to the context table  243 um                           283 um
descriptor pins to the descriptor queue        188 um, rows all the way         193 um, a 152 um hop without rows
clock port to the root                         328 um, four stages in rows      293 um, four stages in rows
============================================== ================================ ================================

The top has 414 ps on most bank inputs and outputs, 455.4 ps on ``rsp_*`` and 517.5 ps on ``wr_credit`` (see Port
budgets). The farthest bank's lanes reach the gather over 28 um less than
in the first outline and the farthest read register is 44 um nearer the context table, so the readout keeps its 8
edges with a little more room. Banks 2 and 3 have no port register and stand 169 um from the crossbar, which is less
than bank 0 saw in the first outline. The request register is 40 um farther from the context table, because the die
centre lies 68 um west of the bank array's middle, and that lookup has no spare edge.

Pins per edge
~~~~~~~~~~~~~

M4 and M5 tracks are 0.048 um apart and M2 tracks 0.036 um, and every pin takes one track.

====================== ================================= ================ =============== =================
Edge                   Pins                              Layers           Pins take       Edge
====================== ================================= ================ =============== =================
bank west              176 ``wr_*``                      M4               8.4 um          15.3 um of strip
bank east              127 ``rd_*``, ``rsp_*``           M4               6.1 um          15.3 um of strip
bank strip edge        110 ``cfg_*``, clock, reset, scan M5               5.3 um          81 um
stream east            534 ``bind_*``, ``done_*``,       M2 and M4        20.5 um         80 um
                       ``req_*``
stream west            169 ``llr_*``                     M2 and M4        6.1 um          54 um span
top east               801 ``rd_rsp_*``, ``rd_req_*``    M4               38.4 um         80 um in two
                                                                                          spans
top north              99 ``desc_*``, ``mac_*``          M5               4.8 um          68 um in two
                                                                                          spans
====================== ================================= ================ =============== =================

The stream's clock and control pins stand on its north edge at x 56 to 70 um. The stream above's band then stands
81 um from the clock pin and the west strip 50 um, so the tree builder takes the west strip for the stream's last
buffer (run record "Top: rows for the llr port buffers in the west margin"). The top's ``llr`` spans
face each stream's own west pins, at 8 to 62 um of its height, and follow the stream's pitch.

Clock port and supply straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock port stands at the south end of the west strip (x 134 to 136 um), not at the middle of the south edge where
the architecture puts it. The middle of the south edge lies under bank 3, and no rows lie on the way north from it. A
trunk from there would cross 152 um over the bank without a repeater, about 118 ps with a 193 ps edge, and the latest
sink would land near 671 ps against the limit of 640 ps. From the west strip the trunk keeps four inverters in rows:
at the port, half way up the strip, where the strip meets the center strip, and the root in the center strip. The
root stands 40 um west of the die centre, which shortens the streams' branches, the longest, and lengthens those of
the east banks, which are shorter. All eight bank clock pins lie within about 20 um of the center strip.

The tree's hook balanced every partition pin within 7.4 ps of the top registers' mean and then delayed the root by
70.7 ps to bring that mean to its aim of 545 ps on placement parasitics. Routed and timed flat at SS, the latest sink
is 616.5 ps, the skew across both levels 45.1 ps and the top registers' mean 546.6 ps, against 635.9, 48.5 and 566.1
ps in the first outline's routed freeze (run record ``028_top_third_outline_routed``). The partitions' own latencies
at SS are 159.2 ps for the bank and 125.2 ps for the stream, with the edge that the top delivers at the pin (158.5
and 139.7 ps in the first outline).

The top's M7 straps, a pair every 10.8 um, take 20 of the 169 M7 tracks in that pitch. Over a bank of 85.1 um that
is about 158 of 1,330 tracks. Each crossing of an M7 strap and a bank M6 pin carries a via stack, so a bank gets 147
to 168 feed points per rail on a 10.8 x 5.4 um lattice. The four bank columns stand at four offsets to the M7 pitch,
and the bank's drop check takes the worst of them (section "Clock, power and test"). The two orientations give the
same points, because the straps run over the whole bank.

Outline settings
~~~~~~~~~~~~~~~~

``OUTLINE`` selects the outline in the bank's, the stream's and the top's configuration. It is ``third`` by default,
and ``built`` rebuilds the RTL freeze's outline. The RTL and the constraints are the same in both. The settings below
are those that ``third`` selects.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Setting or script
     - Third outline
   * - ``flow/hsb_bank/config.mk``
     - ``DIE_AREA`` of 85.104 x 115.83 um with the core 1.08 um inside, ``MACRO_ROWS`` of 2 and ``MACRO_ROW_GAP``
       of 0.072 um. ``PIN_SIDES`` puts ``wr_*`` and ``rd_* rsp_*`` at 100 to 115.3 um on the west and east edges and
       the M5 pins at x 2 to 83 um. No ``ROUTE_BLOCKAGES``. ``PDN_SRAM_HALO`` of 1 um and ``PDN_M5_PITCH`` of
       1.35 um.
   * - ``flow/scripts/pdn.tcl``
     - The SRAM grid's halo from ``PDN_SRAM_HALO``.
   * - ``flow/scripts/macro_place.tcl``
     - Pairs in ``MACRO_ROWS`` rows, the lower row in R180 and MX, ``MACRO_ROW_GAP`` above its real top edge.
   * - ``flow/hsb_stream/config.mk``
     - ``DIE_AREA`` of 104.22 x 82.62 um. ``PIN_SIDES`` takes the east pins to 81 um and the clock and control
       pins to x 56 to 70 um.
   * - ``flow/umbrail_hsb/config.mk``
     - ``MACRO_ROWS_HALO_Y`` of 18, ``TOP_BANK_COLUMNS`` of 4, ``TOP_CENTER_ROWS_UM`` of 58.05 and ``TOP_EAST_UM``
       a plain 8 um margin, with no spine or east strip. ``TOP_EDGE_ROWS_UM`` of 2.7 with
       ``TOP_NORTH_ROW_SPANS`` and ``TOP_SOUTH_ROW_SPANS``. The ``llr`` spans follow the stream pitch, the
       descriptor and MAC spans stand over the north island, the response span ends 40 um above the die centre,
       ``core_clk`` stands at the west strip, and ``TOP_CLOCK_ROOT_WEST_UM`` is 40.
   * - ``flow/scripts/top_macro_place.tcl``
     - Banks in ``TOP_BANK_COLUMNS`` columns, with four columns of two and the north row in MX.
   * - ``flow/scripts/top_pdn.tcl``
     - The north and south edge rows cut to their spans, with a tap at each end of every piece.
   * - ``flow/scripts/top_cts_pre.tcl``
     - The root ``TOP_CLOCK_ROOT_WEST_UM`` west of the die centre. The trunk runs up the rows at
       ``TOP_CLOCK_SPINE_X``, which is now the west strip.

The floorplan checks read the settings that ``OUTLINE`` selects. The partitions' feed points
(``signoff/hsb_bank.feeds.toml`` and ``signoff/hsb_stream.feeds.toml``) and the top's bumps
(``signoff/umbrail_hsb.bumps.toml``) are written from the top's floorplan by ``flow/partition_feeds.py`` and
``make top-bumps``, and must be written again whenever the outline changes.

Risks
~~~~~

* The top crosses the banks on M7 alone. The routed top has no router violation, and its global route left 177 gcell
  edges over their derated capacity, none short of real tracks.
* The latest sink came to 642.8 ps on a first route and 616.5 ps on a second build of the same netlist, so the
  insertion limit of 640 ps is held by less than the two builds differ by.
* The readout request reaches the context table over about 283 um in one cycle, 40 um more than in the first outline.
* The key accepted at the last edge is compared with every record and with the binding's key in the cycle after the
  acceptance, and the result reaches the claim and the freeing of every record in that cycle. Its register is held
  beside the request pins, 136 um from the records' keys, and on layout G the path into the records' live and retiring
  flags missed setup at SS by 52.7 ps (run record ``036_top_readout_hold``).
* The top's worst path moved by up to 80 ps, and its latest sink by up to 50 ps, between layouts whose netlists differ
  in a few units (run record ``037_top_timing_repairs``). On the kept layout T9 the page allocator's search for the
  lowest free page misses by 112.2 ps and the request port by 71.4 ps; with the decoder in the allocator the same top
  did not route.
* The placer once spread the context table over thin strips round the die (run record ``012_top_center_strip``). The
  north island is kept to 80 um so that little fits there.
* Both partitions changed outline, so each needs its own sign-off again, and the partition latency figures in the
  integration notes change with them.
* The top's drop has been checked on power estimated from activity only. The denser M5 straps of the top's grid
  cost about 20 ps of setup at SS and 7 ps of hold at FF on one pair of routes, and the grid has not yet been through
  the sign-off's DRC (run record ``029_top_grid_third_outline``).

Port budgets
------------

A port budget is the time that the neighbour may take after its own clock edge, to launch into one of our inputs or
to capture from one of our outputs. What that edge is depends on the neighbour.

The demapper (``llr*``) and the LDPC decoder (``rd_req_*``, ``rd_rsp_*``) are balanced to the same figure as our
insertion limit, so their registers take the clock 640 ps after it enters our clock pin at SS. We read 640 ps in the
terms of the limit itself, as the late arrival with the 5% derate. The neighbour's early arrival is then the same tree
under the early derate, 640 x 0.95 / 1.05 = 579 ps. At another corner the figure scales with the delay of a clock
tree in the kit, which is mostly buffers and short wires and so changes with the corner about as a gate does. Our own
tree gives the ratio. In flat timing of the RTL freeze its sinks arrive at a mean of 395.8 ps late at FF against
611.0 ps at SS (0.648), and at sign-off its registers arrive at 436.2 ps at TT against 568.5 ps at SS (0.767).

============ ================= ================= =====================================
Corner       Neighbour, late   Neighbour, early  Derivation
============ ================= ================= =====================================
SS           640 ps            579.0 ps          stated
TT           491 ps            444.2 ps          640 ps x 0.767
FF           415 ps            375.5 ps          640 ps x 0.648
============ ================= ================= =====================================

So an ``llr`` input may change up to 310 ps after the demapper's late edge, 950 ps after the clock enters our pin at
SS, and an ``rd_rsp`` output must hold until the decoder's late edge.

The SCI decoder (``desc_*``), the MAC (``mac_*``) and the ring (``ring_*``, ``ring_clk``) are not stated to be
balanced to us, so we do not guess their arrival. Their budgets count from the mean clock arrival at our own port
registers, which the integration notes publish for them to balance to (R15). The ring ports count from the mean
arrival of the ring registers in the same way.

The timer counts every budget from one reference register whose arrival lies near the mean of the top's registers.
For the demapper and decoder ports the constraints move each budget by the gap between the neighbour's edge and the
reference's edge at the corner loaded, and keep the move only where it makes the budget tighter. With several corners
in one session the largest move of any corner is taken.

============= =========================== ===========================================================
Check         Neighbour                   Budget change
============= =========================== ===========================================================
input setup   launches at its late edge   maximum delay grows by neighbour late less reference late
input hold    launches at its early edge  minimum delay falls by reference early less neighbour early
output setup  captures at its early edge  maximum delay grows by reference early less neighbour early
output hold   captures at its late edge   minimum delay falls by neighbour late less reference late
============= =========================== ===========================================================

The moves count from the reference, so they stay near 26 ps at SS wherever the port registers are. On the outline of
the RTL freeze a tree of their own brought the port registers as near the neighbours' edge as the insertion limit
allows, so that the port paths won back most of what the moves take. The third outline keeps them on the registers'
tree (section "Clock, power and test"), so the inputs carry the whole move. The outputs' hold takes the decoder's
late edge as well. On the layout of run record 031 that move, about 25 ps at FF, needed some 2,500 hold cells on the
771 response outputs at the east end of the center strip, and detailed routing stalled there, while the router also
buffered every net over the partitions for sharper edges. Without that buffering the same move routed with no
violation (run record 033).

The partition budget, one set for all instances of a partition, gives the top 60% of the period on an input or
output (414 ps) and leaves the partition 276 ps less its 20 ps uncertainty, about 250 ps, from pin to flop and flop
to pin. The ports in the table below differ. Their figures come from the routed top of 983d5bd (run record
``030_partition_hold_reserve``) unless a row names another run.

A partition's own run sees only its own clock tree. At the top the clock reaches a partition through about 550 ps of
tree at SS and 360 ps at FF, and the 5% derates on the part that the two ends do not share open a hold window that the
partition never sees. On most ports the top's own register and wire are longer than that window. Where they are not,
the top puts hold cells at the partition's pin, and these delay the partition's long paths as much as its short ones.
Such a port gets a hold reserve, a negative ``-min`` in the partition's constraints, so that the partition's own hold
repair pads its short paths instead.

We size a reserve pin by pin. The top's hold slack at FF with the pin's hold cells taken away, less the top's 10 ps
margin, is what the pin lacks. The partition's own hold slack at that port is what its run already holds beyond its
5 ps margin, so the reserve is the lack plus the own slack less 5 ps, at the worst pin of the group. For example,
``rsp_data[59]`` of ``u_bank6`` lacked 12.4 ps at the top and had 50.5 ps of its own in the bank of the RTL freeze,
which gave 57.9 ps. In the third outline's bank the readout registers are clocked about 32 ps after the bank's mean,
and with 60 ps their outputs stayed 9.5 ps short of hold in the bank's own run, since the hold cells would have taken
setup that the 66% budget does not leave. With 40 ps they close (setup +17.5 ps, hold +7.9 ps), and 40 ps still
covers the 12.9 ps that the top lacked there, so the readout outputs keep 40 ps. The same figures show where the top needs more than 60% for setup. The top's setup slack
at SS without the pin's hold cells, against the partition's own slack at that port, gives the share that the top really
takes (on ``wr_credit`` 523 ps, so the bank keeps 75% for the top).

.. list-table::
   :header-rows: 1

   * - Partition
     - Ports
     - ``-min``
     - ``-max``
     - Reason
   * - stream
     - ``llr_valid``, ``llr_first``
     - -30 ps
     - 64% (60% in ``scan_shift``)
     - the top lacks up to 57 ps of hold at FF here, and 30 ps is what the short paths to ``accept_left``,
       ``in_valid``, ``bind_req`` and ``state`` have room for. The top times these pins from the demapper's 640 ps,
       and at 60% the valid inputs missed setup there by up to 10.7 ps (run record ``032_top_noise_cures``)
   * - stream
     - ``llr_ready``
     - 0
     - 64% (60% in ``scan_shift``)
     - the top times it to the demapper's 640 ps, and at 60% it missed setup in flat timing by 2.2 ps (run record
       ``032_top_noise_cures``)
   * - stream
     - ``req_grant``
     - 0
     - 68%
     - the crossbar's grant reaches the pins up to 469 ps into the cycle
   * - stream
     - ``rst_n``, ``core_run``
     - 0
     - 75%
     - the wires cross the top and arrive up to 514 ps into the cycle
   * - bank
     - ``rsp_valid``, ``rsp_data``
     - -40 ps
     - 66%
     - the top lacks up to 12.9 ps of hold at FF behind these pins, and its paths to the gather take up to 445 ps
   * - bank
     - ``wr_credit``
     - 0
     - 75%
     - the top's credit path to the crossbar takes up to 523 ps
   * - bank
     - ``scan_in``
     - -25 ps
     - 60%
     - the top lacks 17.8 ps of hold at FF from the chain's last top flop

The demapper's data and geometry bits keep the plain budget. The top lacks up to 68 ps of hold at FF on them too, but
each bit goes straight to one register, so a hold delay costs about 2.2 ps of setup at SS for every picosecond at FF,
wherever it sits. With a reserve of 80 ps on every demapper input, the stream's own run stayed short of hold at FF by
up to 45 ps, because the 60% budget has no room for that delay. Their window can only be closed at the top, by the
demapper's hold budget or the clock arrival at the partitions.

Clock, power and test
---------------------

``core_clk`` enters at the south end of the west strip and runs up that strip and east along the center strip through a
trunk of four inverters, whose wires take a double-spacing rule, to a root 40 um west of the die centre (section
"Clock port and supply straps"). Each bank and stream partition has its own tree, with one latency figure for all its
instances (published with each partition's abstract, with the edge that the top delivers at the pin), and SRAM clock
pins hang on the bank's register tree.

Below the root the top has one tree for the twelve partition clock pins and one for its own registers. The
partitions' flops lie one partition latency below their pins, so a delay chain ahead of the registers' tree makes up
the difference, and a path between two of the top's registers shares the chain, so its derates cancel. Each
partition pin is then delayed so that its arrival plus the partition's latency equals the mean arrival at the top's
registers (run record ``014_top_clock_tree``), and a delay chain at the root brings that mean to an aim of 552 ps at
SS, within half a delay cell (about 12 ps), which routing and extraction move to 590 to 630 ps of late arrival. The banks are balanced 10 ps before the mean,
because their own trees spread 25 ps and the latest sink must stay within the insertion limit. An
earlier tree costs every port twice: the inputs lose setup time to the neighbours' later launch and the outputs take
hold cells (run record ``037_top_timing_repairs``).
The latest sink must stay within 640 ps of late insertion, and skew within 120 ps, counted across both levels.

On the outline of the RTL freeze a third tree held the 832 registers on the demapper and decoder ports, delayed until
its latest register arrived just under 640 ps late at SS, where the neighbours' registers are (section "Port
budgets"). There the port registers arrived at 627.1 to 634.8 ps, the latest sink at 634.8 ps and the skew came to
50.6 ps (run record ``026_top_ports_640``). The third outline has no room for it. The gather's output registers then
stand 55 ps after the registers that feed them, and those paths took some 5,400 hold cells at the east end of the
center strip, where detailed routing stalled. The port registers therefore stay on the registers' tree, and the
integration notes publish their arrival (run record ``031_closing_third_outline``).

The bank grid uses M1 and M2 rails, M5 straps at a 1.35 um pitch and M6 straps at 5.4 um, with M5 straps over each
macro to its M4 supply pins. The M6 straps are the bank's supply pins. The top adds an M8 and M9 mesh joined to the
banks' M6 pins through M7 via stacks, so a bank is fed only where an M7 strap of the top crosses one of its pins, every
10.8 um along each pin. The 3% static drop is split into 0.5% in the bank and 2.5% in the top, because the drops add.
The top is fed at the parent die's bumps, each rail on a 35 um pitch, with the VDD and VSS bumps in a checkerboard 17.5
um apart. No signal is routed above M7, so the top's M8 and M9 straps are 1.6 um wide at 7 um per net, a fifth of
the bump pitch. Every 16 um pad then covers two or three M9 straps of its own rail, and the M9 straps run over the
ring to the die's edge. The bumps fill the die to within 8 um of its edges, in 31 columns and 22 rows, and their
offset is taken from the grid so that every pad lands on straps of its rail. The third outline has 165 VDD and 176
VSS bumps and 1,980 feed points per rail. The top's own cells have M5 straps every 2.7 um, because the registers of
the center strip dropped too far between straps 5.4 um apart. With power estimated from activity the top's own drop
check reads 1.65% on VDD and 1.57% on VSS against 2.5% on the routed top (run record
``029_top_grid_third_outline``). Each SRAM is taken at 2.5 mW, so the SRAMs alone draw about 1.3 W/mm2 (R11).

The bank's drop is checked with its feed points at those M7 crossings. The four columns of banks sit at four offsets
to the M7 pitch, and the second column from the west (banks 2 and 3) gives the largest drop, so its points are used.
Most of the drop lies in the thin rails between M5 straps. In the first outline, with the M5 straps at 5.4 um, the bank
dropped 0.73% on VDD even when fed along the whole of its M6 pins, and halving the M5 pitch brought it to 0.41% (run
record ``010_partition_signoff``). In the third outline the strip's first two rows lay in the SRAM grid's halo of 2
um, where no M5 strap crossed them, and the clock buffers at the channels' ends drew through a single via stack each,
so the bank dropped 0.51% to 0.52% on VDD in every column. With the grid's halo at 1 um and the straps at 1.35 um it
drops 0.38% to 0.40% on VDD and 0.37% to 0.41% on VSS, and the worst point lies in the SRAMs (run record
``028_top_third_outline_routed``). Note that the drop check adds the 2.5 mW to the power that the SRAM's Liberty model
gives on the workload (about 4.0 mW), so it counts about 6.5 mW per SRAM.

Scan is full, with chains per clock domain: chains 0 to 7 through the banks' own scan ports, 8 to 11 through the
stream units' scan ports, 12 to 14 through the top's core flops and 15 through the ring domain. Flops are swapped to scan flops after the floorplan and chains are stitched
by location after a first global placement. ``scan_en`` gets a buffer tree.

Sizes
-----

=============== ============================= =============== ============================
Level           Planned cells (synthesized)   Limit ``cells``  First synthesis
=============== ============================= =============== ============================
``hsb_bank``    22,000                        44,000          11,053
``hsb_stream``  about 27,000                  30,000          26,798
``umbrail_hsb`` 95,000 of its own             190,000         96,000 without the streams
=============== ============================= =============== ============================

The bank came out at half its planned size: its flops match the plan (2,732 against about 2,500), but its other logic
needs about 8,000 cells, not the 17,500 first estimated. ``LANES`` is at the top of its range (16), which is the value
that comes nearest the planned total, so the whole design is smaller than first planned.

The top must stay under about 105,000 synthesized cells of its own, which is what the sign-off command can run on
this machine.

RTL freeze
----------

The RTL is frozen at commit 983d5bd, together with an outline of 590.76 x 377.28 um. The present outline is the
third (section "Die size"), which changes the partitions' shapes and not their logic. Past the freeze the RTL changes
only where a timing report, a review finding or a failing test calls for it. The timing changes are listed below. Each
correction of function has its failing case in the testbench (``doc/verification.rst``, Runs) and its run record.
The floorplan, the clock and the closure scripts go on changing until sign-off.

=============== ======================= ========================== ==========================
Level           Synthesized cells       Outline at the freeze      Outline now
=============== ======================= ========================== ==========================
``hsb_bank``    11,053                  167.94 x 60.34 um          85.10 x 115.83 um
``hsb_stream``  29,281                  114.86 x 70.20 um          104.22 x 82.62 um
``umbrail_hsb`` 102,946 of its own      590.76 x 377.28 um         548.64 x 375.75 um
=============== ======================= ========================== ==========================

Changes after the freeze
~~~~~~~~~~~~~~~~~~~~~~~~

Each change below answers a path that misses setup at SS in the sign-off of the routed freeze (the setup report of
its timing item). Every one keeps the readout latency of 8 edges and the bench's rates.

=================== ====================================== ==================================================
Unit                Path in the sign-off                   Change
=================== ====================================== ==================================================
descriptor queue    ``desc_data`` stream field to          the count moves by a select among three values, so
                    ``desc_ready``, -47.6 ps               the room terms are early and the port's stream and
                                                           valid meet them at the last gates
descriptor queue    ``desc_valid`` to the input            the port's valid is registered alone, and the
                    register's valid, -22.1 ps             accept is formed after it from a copy of ready
readout controller  mask fields of the table to the        the fields take a stage of their own before the
                    readout limits, -45.9 ps               sums, the compares pick among results by the
                                                           sums' flags, and the decode moves one stage on, so
                                                           the mask still reaches the gather at stage 6
write crossbar      last grant to the banks' write valid   the write valid and credit count from the credit
                    (-41.1 ps), to the streams' grants     and the slots alone, and the word select from its
                    (-39.5 ps) and to the write data       own copies of the slots' valids and the last grant
                    (-24.4 ps)
context table       waiting report's length to the         the maximum with the saved length is registered as
                    coverage length, -39.9 ps              the report waits, so the pick only selects
context table       slot length to the slot count          the length is registered, the end of a slot is
                    (-36.7 ps) and the count's own carry   known a cycle ahead and the count's upper half
                    (-34.5 ps)                             steps on a flag, so a new length counts two
                                                           cycles later
eviction choice     scores to the best of each group,      the compares within each group are registered
                    -34.3 ps                               with the scores, the candidate bit at their last
                                                           gate
=================== ====================================== ==================================================

With all of these, the top synthesizes to 103,782 cells, 27,051 of them registers, against 102,946 and 26,833 at the
freeze (synthesis of commit 38588a6). Every routed top since then carries them.

The readout correction (run record ``036_top_readout_hold``) left the top 91.5 ps short at sign-off, and the changes
below answer the paths of its layout and of the trial layouts after it (run record ``037_top_timing_repairs``). They
keep the function, the readout latency and the bench's rates.

=================== ====================================== ==================================================
Unit                Path in the routed top                 Change
=================== ====================================== ==================================================
readout controller  ``rd_req_valid`` to ``rd_req_ready``   the next state is worked out for either value of
                    and the queue state, -94.0 ps          the accept and kept as wires, so that the port's
                                                           valid picks at the last gate beside the ready
                                                           register, which stands at the pin
readout controller  mask fields to the stage-3 sums,       one sum gives each interval's end, and the wrapped
                    -89.2 ps                               end and the compare with Ncb share one difference
readout controller  stage-4 limits to the lane mask,       each limit's low bits are held decoded per span of
                    -91.9 ps                               16 lanes and per lane, so each lane's compare is
                                                           two gates
descriptor queue    ``desc_valid`` to ``desc_ready``,      the room is kept for each value of the accept, and
                    -88.9 ps, and the output, -38.7 ps     the ready register and its last gates stand at the
                                                           pin
write crossbar      slot valid to the streams' grants,     the slot word loads under a copy of the valid, and
                    -53.0 ps, pick to the write            the operation is worked out from each slot's own
                    operation, -62.6 ps                    word
context table       chain walk to the chain's pages,       a page that the walk finds is written a cycle
                    -93.2 ps                               later from a register beside the link table, and
                                                           the binding's registers take it as it is written
page allocator      offered page to the next offer,        the page offered is also kept as one bit of the
                    -25.4 ps                               map, so that no decoder stands in the loop; its
                                                           search for the lowest free bit is written as one
                                                           chain over 128 pages and misses by 112.2 ps on the
                                                           kept layout (see Risks)
=================== ====================================== ==================================================

With these and the storage map's new hash, the top synthesizes to 106,410 cells, 27,804 of them registers (synthesis of
commit 04a4fa7), about 1,400 over the 105,000 that the sign-off command was planned to run on (section Sizes).

Umbrail-HSB verification
========================

The top-level testbench ``tb/hsb_tb.sv`` drives ``umbrail_hsb`` only at its ports and checks every output against
the reference model ``model/hsb_ref_pkg.sv``. Both are written from the interface specification, not from the RTL. The
bench has no DPI, writes no files, overrides no parameter and never looks inside ``dut``. Each run selects a group of
cases with ``+test=NAME``, takes its random choices from ``$urandom`` seeded by ``+seed=N``, and ends with
``BENCH PASS`` or ``BENCH FAIL`` as its last line.

The reference model
-------------------

The model is a SystemVerilog package of classes, so the same code runs in Verilator and in the simulator. It holds the
arithmetic of the specification to the bit: the bit de-interleaver for Qm 2, 4, 6 and 8, ``k0`` for every RV and base
graph, the rank and unrank of positions around the filler region, the wrap at ``L``, the companding tables with their
expand and compress functions, the combine with the page exponent and saturation, and the readout expansion to 6 bits.
It also holds the ring registers with their masks and reset values, the core's copies of them, the descriptor queues of
the four streams, and every live context with its data and coverage.

Several outcomes in the specification are free: a request and a binding in one cycle take either order, the cycle in
which a block is bound is not visible at the ports, and an eviction may race a readout request. The model does not
guess. It keeps, for every key, the last few states that a readout could return, each with the window of cycles in which
it became current. A readout is compared beat by beat with every state whose window overlaps the time between the
request's acceptance and its first beat, and it passes when one of them matches in full. A live context is being read
from the cycle after the acceptance, so a state whose binding window opens more than two cycles after the acceptance is
left out, because such a block must go to a fresh context or wait. A directed case can also pin a readout to the one
state that was live at its acceptance. A binding's window runs from the acceptance of its descriptor, or from the end of
the stream's previous block, to the acceptance of its first beat. An event's window covers the few cycles before it is
seen.

The same rule is applied to the exponent: a new transmission that binds while an exponent write is still on its way to
the core, or within 40 cycles after ``ring_in_ready`` returns, is checked for its beat count and format only. Tests that
check the exponent's effect bind well outside that window.

Checks
------

Data and order are checked wherever they are defined. Each check below has been seen to fail on a behavioural stand-in
of the block (kept outside the repository) with one fault injected at a time, for example a readout one cycle late, a
gap between two readouts, a victim chosen by the smallest priority field, an accepted request that does not protect its
context, or a retransmission that binds during a readout. The rule on the state at acceptance failed on the RTL before
its mend (commit 3b3938e), the single latency figure was seen to fail on a scratch copy of the bench that expects 7
edges, and the cases added for survivors 17 and 27, for 103 of the RTL freeze's run and for 92 of the run after it, fail
with those mutants applied to a scratch copy of the RTL. The random ``scan_in`` fails the workload, arith, order and
evict runs in Verilator and in the simulator on a scratch copy of the RTL that ORs ``scan_in[5]`` into the RV field of
every descriptor, and the same copy passes the workload and arith runs in the simulator when ``scan_in`` is held at 0.
The latency check fails on a copy whose responses leave one edge late, and the check that an accepted request holds its
context, with its window of 6 cycles, fails in the evict run on a copy whose accepted requests do not hold their
context. The cases for expiry and binding beside waiting requests and the slot timer bound failed on the RTL before
their mend (commit 8989ae7, run record ``036_top_readout_hold``). Their other checks were seen to fail on scratch copies
of the bench with one bad input each: no threshold written (the expiry bound and the miss of the expired key), contexts
for D and E in the wrong variant, H's request replaced by one for another key, 200 requests in place of 3,000 (the
bench's own guard) and a request that drives another key than the one the model records, so that its key expires while
the request waits (judged at the readout's last beat). Those copies ran the evict run on the present RTL.

============================ =======================================================================================
Check                        Rule
============================ =======================================================================================
readout data                 every beat equals an allowed state of the context, lanes past ``Ncb``, in the filler
                             region or not covered read 0, a miss is one beat with ``miss``, ``last`` and zero data;
                             no block that binds after the acceptance of a request for a live context
readout framing              ``ceil(Ncb / 128)`` beats without a gap, ``last`` on the final one, responses in the order
                             of the requests
readout latency              exactly 8 edges from acceptance to the first beat's register for every readout on an
                             idle block, a miss included
readout pipelining           a request accepted at least 8 edges before the previous last beat is seen starts on the
                             next cycle
binding order                a block binds only to a queued descriptor of its stream, never ahead of an earlier
                             descriptor of its key on another stream, never while the key's previous block is still
                             being received, and a retransmission never while its context is being read
events                       only for live contexts, bits 31 and 30 zero; no eviction of a context that a block or an
                             accepted request holds; an eviction only when records or pages run out, of an idle
                             context with the largest priority field and, among equal fields, the oldest slot timer,
                             never of a context that a waiting new transmission clears in place, when it is the only
                             one waiting;
                             expiry only where the slot timer can have reached a nonzero threshold that the core may
                             use at the freeing;
                             flushes only while a table update is pending; no eviction or expiry of a key whose
                             readout returns data, from the request's acceptance until 10 cycles before its last beat
expiry and binding time      in the cases beside waiting requests, an idle context whose timer has reached the
                             threshold is freed within 64 cycles of the core's use of the threshold, and a new
                             transmission that none of the interface's wait conditions holds binds within 64 cycles
                             of its first beat's offer
ring                         every accepted packet leaves in order and unchanged, a read of this node as a response
                             with the register's value, ``ring_out_valid`` and its packet held until ``ring_out_ready``
resets                       from the third edge after a pin falls, every ready and valid output of the domain low;
                             after a core reset no context survives and the core uses the reloaded ring registers; a
                             core ready never rises while the ring domain is in reset
combine rate                 at every point of the ``banks`` and ``rates`` runs, the best window of at least 1,000
                             cycles inside all four blocks reaches 63.5 LLRs a cycle, and 31.75 in the 8-lane build;
                             the four blocks overlap for at least 1,000 cycles
known outputs                no ready or valid output unknown once the domain's first reset has taken effect
watchdog                     a run stops with ``BENCH FAIL`` when traffic does not drain or the cycle limit is passed
============================ =======================================================================================

The slot timer is not seen at the ports, so the model bounds it from above. The bound restarts at the earliest cycle
at which the binding can have come, which is after the first beat was offered, and grows by one for every slot of the
shortest slot length that the core may use, and by one more each time the possible settings change. A slot length
and threshold may be in use from the acceptance of their ring write until 32 core cycles after ``ring_in_ready``
returns for the next write, as the interface specification (section Register ring) allows. An expiry passes when,
within 9 cycles before its event (3 for the event and 6 for races), the bound reaches a nonzero threshold that the
core may use. A threshold that rises before a due context is freed thus cancels its expiry as soon as the core may be
using it. An event for a key whose accepted request has not started yet is judged at that readout's last beat,
because a short readout may let its context go before its first beat is seen. A trial version of the random mix with
expiry showed this at seeds 3 and 13, where readouts of one and two beats saw their keys expire 3 and 2 cycles before
the last beat, before the first beat was seen.

The bench keeps to the sender's side of the specification: E is a multiple of Qm and at least 16 Qm, a retransmission
repeats the geometry, ``Ncb`` and Qm of its new transmission, ``valid`` is held until ``ready`` once raised, and a block
with ``E > L`` gives every copy of a position the same LLR. A block that breaks these rules stops the run as a bench
error.

Test plan
---------

========================= ===================================================================== ============ ============
Case                      What it checks                                                        Run          Covers
========================= ===================================================================== ============ ============
combine throughput        four streams of new transmissions with no partial words (E 24,576,    workload     R8
                          Ncb 24,576, k0 0, F 0, Qm 2 to 8), ``combine_llrs_per_cycle`` over
                          the window where every stream is inside a block, data of all
                          contexts read back
retransmission rate       RV 2 retransmissions of the same contexts,                            workload     R6
                          ``retransmission_llrs_per_cycle`` (informational)
readout throughput        eight back-to-back requests of 192 beats, ``readout_llrs_per_cycle``, workload
                          and no gap between responses
readout latency           32 contexts on an idle block whose first pages spread over the banks  workload     R3
                          and macros, and a miss, ``readout_latency_cycles``; lanes 0 and 127
                          of every first beat are part of the data check
stream 0 geometry         both base graphs with filler (BG2 Zc 28 F 64 Ncb 1,400 and BG1 Zc 96  workload
                          F 40 Ncb 6,000), every RV and Qm, on stream 0 alone after the
                          figures, where the stream partition's own bench reaches them
codes 1111 then 0000      a context written with all ones, then a new transmission of zeros     arith        R1
                          reads zeros; 0011 then 0100 reads 0100
wrapping blocks           BG2 Zc 28 F 64 Ncb 1,400 QPSK E 7,200 RV 2 and RV 3; BG2 Zc 64 Ncb    arith        R2
                          3,200 Qm 4 E 8,192 RV 0 and RV 2; one LLR per position
filler and RV             BG1 Zc 384 Ncb 25,344 F 96: RV 0, then RV 2, then RV 3 across the     arith        R12
                          wrap, each read back lane by lane
every Qm and RV           the specification's example geometry and a BG1 geometry with filler,  arith
                          each Qm with RV 0 to 3, E above and below L
missing context           a request for a key with no context, on an idle block                 arith,       R4
                                                                                                workload
RV coverage per record    after a core reset, one context on each of the 32 records (BG2 Zc 16  arith
                          F 32 Ncb 800 E 128): RV 0 runs across the filler region and RV 2
                          starts at position 400; positions 128 to 159 of RV 0 still read back
filler edges              BG2 Zc 16 with Ncb 128 equal to fe, so that RV 3 starts inside the    arith
                          filler region, with F 128 equal to fe, so that the filler region
                          starts at 0, and with Ncb 136, 8 past the filler region; BG2 Zc 2
                          F 8 Ncb 24 (L 16); every RV, one LLR per position
RV 3 from the filler      BG2 Zc 16 F 32 Ncb 128 written in full (E 192), then a new            arith
                          transmission of RV 3 alone, whose k0 of 96 lies in the filler region
                          at the end of the buffer: positions 0 to 63 hold the new block and
                          64 to 95 read 0
second pass of a row      QPSK rows 6, 8, 14 and 16 positions longer than L (BG2 Zc 29 F 0      arith
                          Ncb 1,329, RV 1 from k0 319), each alone on an idle stream 0: the
                          first row comes back to its start just below a word boundary, and
                          the copies of its second pass combine
readout during a block    a readout requested during a 60-cycle gap of a new transmission,      order        S1
                          and of a retransmission, starts after the block's last beat and
                          returns the whole block
request after last beat   under load on four streams, each request one cycle after its block's  order        R7
                          last beat
two streams, one context  RV 0 with E 12,000 on stream 0 and RV 2 from k0 10,368 on stream 1;   order        R6
                          the second binds after the first block's last beat, data exact
new transmission while    a new transmission presented at beat 50 of a readout goes to a fresh  order        R6
being read                context and the readout returns the old data
old data behind a         a request accepted behind a 162-beat readout, and a new transmission  order        R6
long readout              of its key bound 15 cycles later and complete before the readout
                          starts; the readout returns the state at acceptance
old data behind a         the same with the request queued behind one that waits for a block in order        R6
waiting request           a 300-cycle gap (see Known faults)
retransmission while      a retransmission presented during a readout binds after the readout   order
being read
acceptance order          a retransmission queued behind a long block on stream 0 and a new     order        S3
                          transmission of the same key on idle stream 1 bind in acceptance
                          order
priority 0 against 7      all 32 records idle, one at priority 0 and one at 7; a new            evict        S4
                          transmission evicts the one at 7
request after eviction    the evicted key misses                                                evict        R4
pages run out             nine contexts of 13 pages and eleven of one page fill all 128 pages   evict
                          with no event and read back exactly, then a tenth of 13 pages
                          evicts exactly the one with the largest priority field
eviction and request      a request for the only priority-7 context at offsets -10 to +16       evict        R4
in one cycle              cycles from the new transmission that needs its record; either order,
                          never both
slot timer order          32 contexts at one priority bound about 140 cycles apart with a       evict
                          200-cycle slot; the oldest goes first
slot timer order, late    32 contexts at one priority with a 100-cycle slot, all but the 31st   evict
binding                   retransmitted 10 slots later; the 31st, bound among the last records,
                          has the largest timer and is the one evicted
expiry                    slot 100, ``expire_slots`` 3: freed with reason 1 after two to three  evict
                          slots plus at most 64 cycles, and a context retransmitted every 1.5
                          slots survives
eviction after expiry     slot 1,000, ``expire_slots`` 5: eighteen contexts bound first         evict
                          expire, fourteen bound 1,500 cycles later hold 110 pages and stay;
                          with the timers stopped these are bound again at priority 0, a new
                          transmission of 13 pages waits in a 1,500-cycle gap, and a second
                          one of 13 pages must bind within 1,000 cycles by evicting an idle
                          context
short slots               slot lengths of 1 and 2 with ``expire_slots`` 64: an idle context is  evict
                          freed with reason 1 within 64 slots and 64 cycles of its first beat;
                          then 32 contexts bound under the short slot, the third and the
                          thirtieth at priority 6; 300 cycles later the third is bound again,
                          and a new transmission must evict the thirtieth, whose timer is the
                          larger
expiry behind waiting     slot 32, C idle; A (BG1 Zc 384 Ncb 25,344 E 8,000) stops after 20     evict
requests                  beats for 3,000 cycles while requests for A, D and E wait;
                          ``expire_slots`` 2: C expires within 64 cycles of the core's use of
                          the threshold, and F, a new key like C, binds within 64 cycles of
                          its first beat's offer; once with D and E as keys without contexts
                          and once with live ones, which must not leave
expiry beside             3,000 requests for keys without contexts, one a cycle, each a miss    evict
back-to-back requests     on the cycle after the one before; ``expire_slots`` 2 written during
                          them: C expires and F binds within the same bounds
threshold raised behind   ``expire_slots`` 3 and at once 255 while requests for A, a key        evict
waiting requests          without a context and H wait: the idle G, past 3, may expire only
                          while the core can use 3, and H not at all
register ring             reset values and masks of all addresses 0 to 31, read-only registers, ring
                          unlisted addresses, packets for other nodes and other commands, 30%
                          backpressure on ``ring_out``
exponent during traffic   an exponent write during retransmissions: the open contexts keep      ring         S2
                          their exponent, the next new transmissions use the new one
table write               a magnitude write while a block is bound: status pending, descriptor  ring         S5
                          and request readys low, the block finishes, nine flushes with reason
                          2, the waiting block binds afterwards with the new table, the waiting
                          readout misses
own tables                whole tables programmed, new transmissions and combines with them,    ring
                          then back to the reset tables
zero magnitude            ``mag[1]`` programmed to 0: four contexts of 2,048 LLRs of -4, read   ring
                          back, then combined with -3; the negative code of index 1 reads 0
row phases                every E/Qm mod 128 in steps of 16 with Qm 8, and 1, 8, 63 and 127     banks        R8
                          with other Qm, four streams in step, data exact (throughput printed)
combine rate at each Qm   four new transmissions of BG1 Zc 384 F 0 RV 0 Ncb 25,344, one a       banks        R8
                          stream, all of one Qm and E, offered together: E = Ncb at Qm 8, 6,
                          4 and 2, and the shorter blocks of Qm 6 with E 24,768, 24,384,
                          23,040, 21,696 and 21,312 and of Qm 8 with E 22,016; each read back
combine rate over E       the same blocks at every E that is a multiple of 16 Qm from 1,100     rates        R8
                          times the lane count to 25,344, at Qm 8, 6, 4 and 2, then 32 seeded
                          mixes of Qm and E across the streams; each read back
random mixes              16 to 28 keys, random BG, Zc, F, Ncb, Qm, RV, NDI, priority and E     random       R2, R12
                          (E above L only with one LLR per position), random stalls on every
                          port, readouts at random times and one cycle after a block, and a
                          phase with large buffers that forces evictions
random mix with expiry    120 blocks on 16 keys as above, with a slot of 8 to 32 cycles and     random
                          ``expire_slots`` swapping between 2 to 6 and 255 every 30 to 300
                          cycles
filler from the start     the first blocks of every stream after power-up have BG1 Zc 384,      reset
                          F 16 (fe 7,680), ``Ncb`` 25,344 and E 8,064, and each is
                          retransmitted with RV 0 and read back, so that every position below
                          fs combines
core reset alone          three times in mid-traffic at 8 cycles, with programmed tables and    reset        R5
                          exponents; a new transmission and readouts wait at the ports in the
                          first cycle after it; nothing survives and the reloaded registers are
                          used
ring reset alone          in mid-traffic at 8 ring cycles with packets waiting at ``ring_in``;  reset        R5, S5
                          the registers read their reset values and the core keeps its tables
                          and exponents
both resets together      fall and rise together at the ring's minimum in mid-traffic           reset
core waits for the ring   a core reset released while the ring domain is in reset; no core      reset
                          ready rises until the ring is out and the reset values are used
minimum lengths           each reset alone at 8 cycles with no traffic, and a longer core reset reset
random start state        the same run from a random register state                             reset        R5
                          (``+verilator+rand+reset+2``)
reset during a transfer   a core reset at every core cycle of a register write's transfer (the  reset_sweep
                          core then uses the new value), a ring reset at every ring cycle of it
                          under traffic (the registers return to reset, the core keeps one of
                          the two values), and both resets together at every ring cycle
scan inputs               ``scan_in`` takes a fresh random value in every core cycle while      every run
                          ``scan_en`` is low, so that any functional use of it shows as a
                          mismatch against the model; this is the assertion behind the false
                          path of mode func from ``scan_in`` (``scan_out`` has no defined value
                          outside shift and is not checked)
========================= ===================================================================== ============ ============

Runs
----

================================================= ==================================================================
Plusargs                                          Cases
================================================= ==================================================================
``+test=workload``                                throughput, latency, power activity, stream 0 geometry,
                                                  back-to-back one-beat readouts and a mix of one- to five-beat
                                                  readouts and misses, each starting on the cycle after the last beat
``+test=arith``                                   codes, wrapping blocks, filler and RV, missing context, RV coverage
                                                  per record, filler edges, RV 3 from the filler, second pass of a row
``+test=order``                                   readout and binding order, a request behind a one-beat readout
                                                  that waits for its block, a new transmission of a key without a
                                                  context while its request waits behind another; fails on a known
                                                  fault
``+test=evict``                                   eviction, timers and expiry, slot lengths of 1 and 2, expiry and
                                                  binding beside waiting requests; fails on known faults
``+test=ring``                                    register ring and table updates, the ring during a held core
                                                  reset
``+test=banks``                                   row phases with four streams in step, the combine rate at each Qm
                                                  with all four streams alike and at six shorter blocks
``+test=random +seed=2``                          random mixes, the last with expiry on
``+test=random +seed=3``                          random mixes, the last with expiry on
``+test=random +seed=5``                          random mixes, the last with expiry on
``+test=reset``                                   filler from the start, resets alone, together and at minimum
                                                  length
``+test=reset_sweep``                             resets in every cycle of a register transfer
``+test=reset +seed=7 +verilator+rand+reset+2``   the same from a random start state
``+test=rates``                                   the combine rate over a sweep of E and over mixed streams, outside
                                                  the sign-off (``make bench-rates``)
================================================= ==================================================================

The sign-off command's coverage check reaches 99.64% of the RTL's lines and 98.81% of its branches over the twelve
runs, at 28e873b and again in the whole sign-off of the RTL freeze (983d5bd), and the CI's function step runs the check
at every level. What stays uncovered is in the context table: races of the freeing arbiter, the unused state codes, the
engine giving up when no victim is valid (see survivor 107) and a coverage length shorter than the saved one, which the
fixed E of a context rules out. The partitions' own configurations run the testbench with the unit where it stands in
the top, and reach 100% and 100% for the bank and 99.8% and 99.7% for the stream (at 8c192af, whole sign-off runs of
record ``020_signoff_all_levels``). In the top's whole sign-off of commit c829cec the coverage item passes with 10
points left: nine in the context table (the same races, state codes and saved lengths, and the exponent loads and
flush grants that wait on the engine) and the default case of the stream's state machine (``rtl/hsb_stream.sv``, line
344).

The bench has the twelve runs that the sign-off allows, so new cases join the run whose subject they share.
``make bench-lanes8`` builds the RTL and the bench at 8 lanes (``HSB_LANES_8``) with the 256x32 macro's model and runs
``lanes`` (one fully written context of BG2, Zc 64, QPSK, E = Ncb = 1,024, read back position by position), ``arith``,
``order``, ``banks``, ``random`` with seed 2 and ``reset`` in the simulator. The workload and ``evict`` runs place
contexts for 128 pages and do not run at 8 lanes. The interface specification (section Lane count) halves the combine
figure at 8 lanes, so there the ``banks`` run fails on a rate below 31.75 at any Qm.

The ``rates`` run is a thirteenth run, outside the sign-off's list. ``make bench-rates`` runs it with seed 1 in the
simulator at 16 lanes and at 8 lanes, each in its own build folder, and fails if either run fails. Every point is one
new transmission on each of the four streams, BG1 with Zc 384, F 0, RV 0 and Ncb 25,344. The descriptors are accepted
first, and then the four blocks are offered together with valid held high. The sweep takes every E that is a multiple
of 16 Qm, so that every row starts on a whole word, from 1,100 times the lane count up to 25,344, at Qm 8, 6, 4 and 2
with all four streams alike. That is 17,600 at 16 lanes and 8,800 at 8. A stream takes at most 16 LLRs a cycle at 16
lanes and 8 at 8 lanes, so every block lasts at least 1,100 cycles. The four blocks start up to about 60 cycles apart,
and they were seen to overlap for at least 1,019 and 1,010 cycles. Then 32 mixes follow, where each stream draws its own Qm and E from the seed and at
least two Qm differ. Every point goes to keys 70 to 73 with the NDI flipped, so it clears the four contexts in place,
and it is read back and checked against the model before the next point starts. A point is judged as in the ``banks``
run, and its failure names its Qm, E and rate. Rate misses do not count toward the bench's stop at 20 errors, so the
run always reaches its summary: the worst E of each Qm, the worst mix and the worst point. The mixes differ between
the simulator and Verilator, whose random generators differ.

========== ========== ========== ================ ==========================
Build      Points     Cycles     Time, 2 threads  Worst point
========== ========== ========== ================ ==========================
16 lanes   539        1,237,940  29 s             63.57 (Qm 8, E 18,304)
8 lanes    1,112      4,319,124  73 s             31.97 (Qm 6, E 8,832)
========== ========== ========== ================ ==========================

These figures come from ``make bench-rates CHECK_THREADS=2`` on commit 4e2f263, and CI's rates step read the same
on commit 04a4fa7. The worst mixes read 63.84 and 32.03.

The sign-off bench adds ``+period_ns`` for ``core_clk``; ``ring_clk`` runs at 4 ns with a phase that never meets a core
edge. Every run also prints ``FIGURE cycles``, and the workload prints ``combine_llrs_per_cycle``,
``retransmission_llrs_per_cycle``, ``readout_llrs_per_cycle`` and ``readout_latency_cycles``. The ``banks`` run
prints ``combine_llrs_per_cycle`` too, as the worst over its ten points, which the sign-off reads as
``bench_min_combine_llrs_per_cycle``. ``+trace`` prints every
descriptor, binding, last beat, event and readout start, which helps to follow a failure.

To build and run one case by hand with Verilator, from the repository root:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
     --Mdir build/bench rtl/hsb_pkg.sv $(ls rtl/*.sv | grep -v hsb_pkg.sv) tb/macros/*.v tb/cells/*.v \
     model/hsb_ref_pkg.sv tb/hsb_tb.sv --top-module hsb_tb -o sim
   build/bench/sim +test=order +seed=1 +period_ns=0.69

What is not covered
-------------------

- The workload's throughput figures are measured and printed, and the limits file holds their bounds. The bench
  itself fails on the combine rate of the ``banks`` and ``rates`` runs below 63.5 at any point (31.75 at 8 lanes)
  and on a readout that does not start on the cycle after the one before it. Survivors 0 and 28 change only
  throughput and arbitration order, so the bench does not catch them.
- Data of a new transmission bound while an exponent write is in flight is checked for format only, and so is data
  after a ring reset that cut a transfer short, because the specification lets either value reach the core.
- For a request accepted while its key has no context, the reference model accepts either a miss or the data of a
  block that binds later, so only the binding case of the ``order`` run, which fixes the expected miss, catches a
  binding that does not wait for such a request.
- While readout requests wait, the bench checks that nothing is lost, not how long bindings, evictions and expiries
  wait. The RTL's own assertions check in every run that no eviction or expiry frees a record whose key a waiting
  request names, that no binding of such a key goes ahead and that an expiry meets the threshold of the cycle before.
  An eviction or expiry of the key accepted at the last edge, which the context table stops after the freeing arbiter
  has granted it, happens only when the acceptance meets the expiry scan or the victim in one cycle. A count of such
  stopped freeings in simulation at commit 9913f75 found one in the evict run and none in order or random seeds 2, 3
  and 5, so the bench checks that path about once.
- The register transfer after a core reset is safe only while two ring cycles last longer than three core cycles
  (8 ns against 2.07 ns at the specified clocks). No other clock ratio is simulated. A request that the node raises
  for one cycle and drops in a core reset changes nothing at the ports, so the bench cannot tell it from one never
  raised.
- The workload run does not run at 8 lanes, so only the ``banks`` and ``rates`` runs judge the 8-lane combine rate.
- The ``rates`` run sends only BG1 with Zc 384, F 0, RV 0 and Ncb 25,344, and E from 1,100 times the lane count.
  Other geometries, other Ncb and RV, and shorter blocks also fall under the figure's definition where they give no
  partial words, and are not sent. Its mixes are 32 draws of one seed. The sign-off bench sends only the ten points of
  the ``banks`` run, because ``rates`` is not one of its twelve runs.
- Retransmissions that differ are outside the specification's supported blocks and are not sent.
- ``Ncb`` is never above the mother code length N, although the specification does not forbid it.
- The exact cycle of binding, coverage recording and event generation is not checked, only the orders that the
  specification fixes. The readout is taken to hold its context until 10 cycles before its last beat is seen. The
  interface specification gives 8 edges from a request to its first beat, so the last word of a readout may leave the
  banks that long before its beat, and a binding may race a readout by two cycles.
- The specification gives no time for an eviction, nor for a binding that none of its conditions holds up. The case
  "eviction after expiry" holds a new transmission that can evict an idle context to 1,000 cycles from presenting its
  first beat to binding, and the cases beside waiting requests hold a binding on an idle stream to 64 cycles, about
  four times the 16 that the RTL takes in the evict run. Elsewhere only the watchdog catches a binding that never
  comes.
- The specification gives no time from a free to its event. An event is taken to stand for a free up to 3 cycles
  before it is seen (4 for a readout request, whose match reaches the idle terms a cycle late), so a block started or
  a request accepted within that window is not held against it, unless the readout returns the context's data. That last check leaves out a key to which a block bound after the
  acceptance, because the event may then belong to the fresh context.
- After a ring reset the bench rewrites the tables before any other register, because the specification does not say
  whether a transfer of reset tables that follows a write to another register flushes the buffer.
- A write of a magnitude or threshold with its present value may flush or not, and both are accepted.
- Expiry is checked against the slot timer's bound in every run, and for its upper bound (64 cycles) only in the
  directed expiry cases of the evict run, because elsewhere the model cannot tell when a context becomes idle. The
  bench reads the interface as cancelling a due expiry once a higher threshold may be in use at the core. An expiry
  that the core decided under the old threshold and carries out more than 9 cycles after the new one may be in use
  fails, also where it lies within 64 cycles of the context becoming due.
- The specification gives no bound on the time from a block's last beat to the recording of its coverage. For the
  eviction order, a context therefore counts as idle only once a readout has started after its last block or 2,000
  cycles have passed, and only 12 cycles after its last readout ended.
- The specification gives no time for the pages of a freed context to return. The bench counts them as held for 300
  cycles after the event, after a new transmission cleared their context in place, or after the end of a readout that
  kept an old context.
- An eviction counts as needed when the live records and pages, plus those that a readout may still hold, those freed
  in the last 300 cycles and the needs of every new transmission waiting to bind, exceed the 32 records or 128 pages.
  A new transmission to a live context that has no readout outstanding and none in the last 300 cycles clears it in
  place, so it needs no record and only the pages beyond those of its context. Otherwise the bench counts it as
  needing a fresh context. A design that evicts early within these allowances is not caught.
- The bench cannot tell which waiting new transmission an eviction serves. The context of every waiting new
  transmission is therefore left out of the priority and timer order, and a context cleared in place is checked
  never to be the victim only when its new transmission is the only one waiting and was presented at least 12 cycles
  before the event. This last check has not yet been seen to fail. With the lock of the reused record removed from the
  RTL, random seed 2 failed on readout data instead, and the stand-in of the other checks does not model it.
- Scan shift is not exercised: ``scan_en`` is held at 0, so ``scan_out`` is never checked.
- The bank of each page is not visible at the ports, so the latency over "every bank" rests on 32 contexts whose first
  pages differ, not on a known bank map.
- A register that is never loaded after reset shows only through its start value. Only one run starts from a random
  state, so the case "filler from the start" catches a filler start that is never loaded for about 23% of start
  values (see survivor 103), and the mutant check, which starts from all ones, sees such a fault only in that run.
- Survivors 100, 104 and 107 of the top's mutant check change no output under the inputs that the interface
  specification allows, and 103 changes none from the all-ones start (see Surviving mutants). No case can catch them,
  and they stay survivors of the check's control-logic draw.

Known faults
------------

Every run of the bench passes at 16 and at 8 lanes, ``rates`` included. Each case written for a fault stays in its run,
and the fault, the run that showed it and the mend are described in the run records.

Surviving mutants
-----------------

The top's mutant check in the CI run of commit 6429bd0, with the five corrections of function and their cases
(``-j 4``, 1,165 s), caught 30 of 30 mutants over all modules and 16 of 20 in control logic, with one more proved
equivalent. Its survivors are 100, 103, 104 and 107, at ``rtl/hsb_xbar.sv``, line 288, ``rtl/hsb_stream.sv``, line
377, ``rtl/hsb_bank_readout.sv``, line 35, and ``rtl/hsb_ctx_victim.sv``, line 158, the mutants of the table below,
which were not analysed again on this commit. The sections below keep the earlier runs.

The bank partition's own mutant check, which runs all twelve runs with the bank where it stands, caught 28 of 30
mutants over all modules and 18 of 20 in control logic at commit c84aef7 (``-j 4``, 260 s). Its survivors were
``read_valid`` stuck at 1 (``rtl/hsb_bank.sv``, line 245), bit 7 of a negated magnitude stuck at 1 in lane 10 of the
readout expansion (``rtl/hsb_bank_expand.sv``, line 18), and the reset values of ``u_readout.rsp_valid`` and
``u_readout.r_valid`` (``rtl/hsb_bank_readout.sv``, line 36).

The stream partition's own check, also with all twelve runs, caught 28 of 30 and 19 of 20 at commit c84aef7 (``-j 4``,
310 s), and its coverage reached 99.8% of lines and 99.7% of branches (only ``rtl/hsb_stream.sv``, line 344, is not
reached). Its survivors were ``rank_k0[8]`` stuck at 1 in the subtraction of line 438, ``gl_count[2]`` inverted where
a group is released (line 738), and the ``SU_START`` case match inverted in the logic of ``wrap_16`` (line 434).

The negated magnitude, ``rank_k0[8]`` and ``gl_count[2]`` now have cases, and so have the top's survivors 7 and 17
of the run on commit 489d118 (below). Each case was checked on a scratch copy of the RTL, kept outside the
repository, that switches one mutant on by a plusarg, in bank 0 or stream 0 alone for the partitions' mutants as
their checks place them. With no mutant on, all twelve runs pass on that copy, and each mutant fails its run in
Verilator and in the simulator, with the bench of commit 242d975. The other partition survivors (``read_valid``, the
two reset values and the ``SU_START`` match) have no new case and were not analysed here.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Mutant
     - Case (run)
     - With the mutant
   * - bit 7 of a negated magnitude stuck at 1 in lane 10 (``rtl/hsb_bank_expand.sv``, line 18)
     - zero magnitude (ring)
     - a negative code whose magnitude is 0 reads -31 in lane 10 of every bank word where 0 is due, 8 errors
   * - ``rank_k0[8]`` stuck at 1 in the subtraction of ``s0`` (``rtl/hsb_stream.sv``, line 438)
     - RV 3 from the filler (arith)
     - positions 64 to 95, which RV 3 does not cover, return the codes of the earlier new transmission
   * - ``gl_count[2]`` inverted where a group is released (``rtl/hsb_stream.sv``, line 738)
     - second pass of a row (arith)
     - all four blocks read back wrong at beat 2, for example 13 where 22 is due at position 321, because copies of
       the first row's second pass are stored as first copies
   * - 7: bit 11 of ``score[4*q]`` stuck at 1 (``rtl/hsb_ctx_victim.sv``, line 52)
     - eviction after expiry (evict)
     - the second new transmission binds 2,120 cycles after it is presented, once the block in the gap has ended,
       where the RTL binds it after 32
   * - 17: bit 15 of ``~alloc_mask`` inverted (``rtl/hsb_page_alloc.sv``, line 79)
     - pages run out (evict)
     - with all 128 pages in use, the first 13-page context reads the last one-page context's data in its first
       page, for example -6 where 22 is due at position 0

The top's mutant check on commit 7494637, after the RTL changes that answer the routed freeze's setup misses
(``-j 2``, 1,732 s), caught 30 of 30 mutants over all modules and 15 of 20 in control logic, against 16 of 20 at the
freeze. Survivors 100, 103, 104 and 107 survive at the freeze too. Survivor 92 is new: bit 0 of the constant in
``slot_cycles <= 24'd1`` inverted (``rtl/hsb_ctx_table.sv``, line 287), so that a slot length of 1 no longer counts as
a slot that ends in every cycle. No run set a slot length of 1 then, and the case "short slots" of the evict run was
added for it.

Survivor 92. The table registers whether the slot length is 1 or less, and a slot that short ends in every cycle.
With the mutant only a length of 0 counts as short, so a length of 1 waits for the count to reach the length less 2,
which wraps to 2\ :sup:`24` - 1. The timers then step once, on the end flag that a length of 0 leaves set, and not
again within a run. Lengths of 2 and more are unchanged. The case sets a length of 1 and then of 2, with
``expire_slots`` 64, and a context bound under it must expire within 64 slots and 64 cycles of its first beat. It then
binds 32 contexts under the same length, two of them at priority 6, binds the lower of those two again after 300
cycles, and has a new transmission evict the other one, whose timer is the larger. The contexts are bound under the
short slot, and not with the timers stopped, because the single step that the mutant takes when the length leaves 0
would then give the older context the larger timer, and the eviction half would pass with the mutant. With timers
that stand still, both are at 0 and the tree takes the lower record.

The case was checked on a scratch copy of the RTL, kept outside the repository, that switches the mutant on by a
plusarg, with the bench of commit fe7c8f8 in Verilator. Without the mutant the evict run passes. With it, the RTL's own
assertion on the slot timer fails first and stops the run, so the run was repeated with Verilator's error limit raised,
because the mutant check reads the RTL without assertions. The bench then fails on its own checks, three times:

.. code-block:: text

   BENCH ERROR at cycle 56019 (38653000): slot length 1: no expiry within 64 slots and 64 cycles
   BENCH ERROR at cycle 56045 (38671000): slot length 1: readout of an expired context did not miss
   BENCH ERROR at cycle 57358 (39577000): slot length 1, eviction: evicted 80d38e9, not 3111fa6, whose timer is the larger

Without the mutant the context expires 93 cycles after its first beat at a length of 1 and 159 cycles after it at a
length of 2, and the evictions come 110 and 109 cycles after the first beat of the retransmission. Only the evict run
was run on the scratch copy, and only in Verilator, not in the simulator.

The top's mutant check on commit fe7c8f8 (``-j 2``, bench 276 s, mutants 1,647 s) caught 30 of 30 mutants over all
modules (100%, at least 85% needed) and 16 of 20 in control logic (80%, at least 70%), with mutant 106 proved
equivalent. Mutant 92 is caught by the evict run. The twelve runs took 23.0 s together in that check's Verilator build.
Survivors 100, 103, 104 and 107 remain, now drawn at ``rtl/hsb_xbar.sv``, line 288, ``rtl/hsb_stream.sv``, line 377,
``rtl/hsb_bank_readout.sv``, line 35, and ``rtl/hsb_ctx_victim.sv``, line 157, and they were not analysed again on
this commit.

Survivor 7. The eviction tree scores each record as its candidate flag, priority field and slot timer, and ties go to
the lower record. The mutant sets the flag of record 16 where it enters the lower pick of its group of four, as the
check's mutated netlist shows, so a record 16 that is free or held counts as an idle context of priority 0 and timer 0. It
wins only when records 0 to 17 hold no idle context and every idle context has priority 0 and timer 0. The binding
engine then waits on a victim that is not idle and does not give up, so the new transmission waits while idle
contexts could be evicted, which the interface specification (section Binding, case 6) does not allow. Records are
taken lowest first, so the case fills records 0 to 17 with contexts that expire, keeps fourteen later ones in records
18 to 31, stops the timers and binds those again at priority 0, and puts a block of 13 pages into record 0 that waits
in a 1,500-cycle gap while a second new transmission needs pages.

Survivor 17. The inverted bit clears page 15 from the free map in every cycle in which it is not allocated, so page
15 is lost from the first cycle after a reset, while the free count still holds 128. When all 128 pages are in use,
the allocator offers the lowest page of an empty map, page 0, a second time, and the context that takes the last
page writes over the first page of the oldest context. Only a state with every page in use shows it. The page case
stopped at 117 pages before, and now fills all 128 and reads every context back before the eviction.

A first draft of the case for ``gl_count[2]`` sent rows 1,400 + 16 i long over ``L`` = 1,332 - 3 i with RV i mod 4,
and it passed with the mutant in the simulator, as did a sweep of ``L`` from 1,290 to 1,379 with RV 0 and rows 40
and 45 positions longer than ``L``. It was dropped. The mutant moves the point from which a row counts as having
covered the whole buffer by 4 positions, in every other group only. The data change only when the word that holds
the row's return to its start ends within those 4 positions and no other row has yet written the word after it. That
needs the first row to start 1 to 3 positions below a word boundary and the second row a few positions after it. The
case also needs the stream idle before each block: sent back to back on stream 0, three of the four blocks passed
with the mutant in the simulator.

The sign-off command's mutant check was run with ``-j 3`` on commit 165318c and again on e657641, each time without the
case "old data behind a waiting request" (it came later than 165318c, and was left out of a scratch copy of e657641),
because the check needs every run to pass with no mutant on. Both runs caught 28 of 30 mutants drawn over all modules
(at least 26 needed) and 16 of 20 in control logic (at least 14), and took 21 minutes each. The twelve runs took 25 s
and 27 s together in Verilator there. Survivors 17 and 27 of the earlier list are now caught by the evict and arith
runs. The other six survive, and each was also applied to a scratch copy of the RTL and run on all twelve runs in the
simulator.

The check ran again on commit 489d118 with the same bench (``-j 4``, 1,087 s) and caught 28 of 30 mutants over all
modules and 16 of 20 in control logic, each with one more proved equivalent. The RTL had changed since e657641, so the
draw numbers its mutants differently. Its survivors are 7 (bit 11 of ``score[4*q]`` stuck at 1 in
``rtl/hsb_ctx_victim.sv``, line 52), 17 (bit 15 of ``~alloc_mask`` inverted in the free-map update of
``rtl/hsb_page_alloc.sv``, line 79), 100 (``u_xbar.dec_count`` without its reset), 103 (``u_stream0.real_fs`` never
loaded), 104 (``u_bank4.u_readout.r_valid`` stuck at 1) and 107 (``u_ctx_table.u_victim.victim_valid`` stuck at 1).
The last four are the mutants of the table below under new numbers. Survivors 7 and 17 were new then, and are
analysed above.

The check ran on commit 242d975, with the readout latency of 8 and the cases above (``-j 4``, 1,127 s), and caught 29
of 30 mutants over all modules and 16 of 20 in control logic, each with one more proved equivalent. Mutant 7 is caught
by the evict run, and the page allocator's mutant, now number 16, by random seed 3 (and by the evict run on the
scratch copy). The survivors are 30 (``~hold_off`` stuck at 1 where ``u_ctx_table.evict_req`` is formed,
``rtl/hsb_ctx_table.sv``, line 524) and 100, 103, 104 and 107, the last four as in the table below.

Survivor 30 lets the binding engine evict in the cycle after a request is accepted, before the request's key compare
can hold the context. In the evict run's race sweep at offset 10, the request for the victim was accepted at cycle
29,616, the eviction event came at 29,621, and the readout still returned the context's data, which the interface
specification forbids (section Requests that meet, eviction against a readout). The bench let it pass, because the
event window had been widened from 4 to 6 cycles when the events gained a register, and an event 5 cycles after an
acceptance counted as a race. The window of 4 fails on the RTL itself, where at offset 11 an event came 4 cycles after
the acceptance and the readout missed, which is allowed. The new check on a readout that returns data (Checks,
events) fails on survivor 30 in the evict run on the scratch copy, in Verilator and in the simulator, and passes with
no mutant on, as do random seeds 1 to 24 in the simulator.

The check ran again on commit 8a576f0, with that readout check (``-j 4``, 951 s), and caught 30 of 30 mutants over all
modules (at least 26 needed) and 16 of 20 in control logic (at least 14), each with one more proved equivalent.
Mutants 7 and 30 are caught by the evict run and 16 by random seed 3. The twelve runs took 25 s together in Verilator
on a scratch build of that commit. The survivors are 100, 103, 104 and 107, the mutants of the table below under new
numbers: 100 is the lost reset of ``u_xbar.dec_count`` (101 in the table, here drawn at ``rtl/hsb_xbar.sv``, line
256), 103 is ``u_stream0.real_fs`` never loaded (103, here drawn at line 377, the ``SU_WAIT`` match), 104 is
``u_bank4.u_readout.r_valid`` stuck at 1 (105) and 107 is ``u_ctx_table.u_victim.victim_valid`` stuck at 1 (108,
here at line 112). Their reasons were not analysed again on this commit.

The check on the RTL freeze (983d5bd) gave the same figures, 30 of 30 and 16 of 20, with mutants 8 and 106 proved
equivalent and the same four survivors under the same numbers. Each of them was analysed again from the RTL and
applied to a scratch copy of it, kept outside the repository, that switches one mutant on by a plusarg. With no mutant
on, all twelve runs of the bench of commit 54e275c pass on that copy in Verilator, in 24.6 s together. With 100, 104
or 107 on, all twelve pass too, from the all-ones start that the check uses, and the table below says why no legal
input can show them. Survivor 103 depends on the start state alone, and the case "filler from the start" of the reset
runs was added for it.

Survivor 103. ``real_fs`` is the stream's filler start, and with the mutant it keeps its start value. From the all-ones
start it holds 32,767, so stream 0 sees no filler region at all. The filler region only decides for each written lane
whether its old value is added in a combine, and a stream never writes a filler position, so nothing changes. A start
value below fs moves the region's lower end down, and every combine then drops the old value of the positions from
there up to fs. The new case puts fs at 7,664, 16 below the largest fe of a supported block, and combines over every
position below it on all four streams, so it catches the mutant whenever the start value lies below 7,664, about 23% of
random starts. On the scratch copy the reset run fails with the mutant from a zero start (beat 0 of key 42a04ed reads
-14 in lane 0 where 8 is due). In the random-start run, Verilator's seeds (``+verilator+seed``) 1 to 12 gave start
values from 3,087 to 29,818. The run failed at seed 4, whose value of 3,087 is the only one below fs, at beat 24
(positions 3,072 and up), and passed at the eleven others. With no mutant on, the reset run passes from a zero start
and at seeds 1 to 12. In the simulator the same holds with the top started at zero in two states: the reset run fails
at beat 0 of key 42a04ed with the mutant and passes without it. From the simulator's unknown start, though, the run
passes with the mutant, because an unknown filler start compares as false and leaves the region empty. The check's
random-start run takes whatever value its own build gives the register, which the bench cannot choose.

The check ran on commit 54e275c with ``-j 2`` (bench 308 s, mutants 1,643 s) and caught 30 of 30 mutants over all
modules (100%, at least 85% needed) and 17 of 20 in control logic (85%, at least 70%), each with one more proved
equivalent. Its random-start run caught 103, with the first mismatch at beat 29 of key 42a04ed (position 3,836 reads
-23 where -9 is due), so its build starts ``real_fs`` below fs. A build that started it at 7,664 or above would let
the mutant survive again. Survivors 100, 104 and 107 remain, for the reasons in the table.

The top's mutant check on commit a095e92 leaves 100, 103, 104 and 107 in control logic, the four survivors of the
table below, now drawn at ``rtl/hsb_xbar.sv``, line 288, ``rtl/hsb_stream.sv``, line 377, ``rtl/hsb_bank_readout.sv``,
line 35, and ``rtl/hsb_ctx_victim.sv``, line 158. The check reads the RTL without assertions and starts its registers
from all ones, apart from the random-start run. Each survivor was analysed again from the RTL of that commit and from
the interface specification. None of them changes an output under the inputs that the specification allows, from that
start, so no bench case was added for them and the four remain survivors of the check.

Survivor 100. The mutant holds the core reset high in the reset of ``dec_count`` alone, so the counts take
``dec_sum`` in a reset as in any other cycle. ``dec_valid`` is cleared at the first edge of a reset, so ``dec_sum``
is 0 from the second edge on, and the counts hold 0 after the last edge as they do without the mutant. The word
counts that they feed are reset at every edge of the reset. A bank credit that comes in the first cycle of a reset,
while the banks' reset copies still lag by one edge, is dropped with ``dec_valid``. The core reset is low for as many
edges as the pin, because the synchronizer has no asynchronous path, and the interface specification (section
Resets) asks for at least 8 with the clock running. Only a pin held low across a single edge would leave a count
behind, and the bench does not send one, since the specification does not allow it.

Survivor 103. The mutant drops the ``SU_WAIT`` match from the load of ``real_fs`` in stream 0, so the register keeps
its start value. From all ones that is 32,767, which the issue stage compares as word 2,047, lane 15. That lies above
the largest ``Ncb`` of 25,344, so the filler region of stream 0 is empty for every block. The region only decides, for
each lane that a combine writes, whether the lane's old value is added. A stream never writes a filler position,
because ``P(k)`` skips the region, and the bank keeps every lane outside the write mask, so an empty region changes no
stored code. From all ones the mutant is therefore equivalent for every input. The case "filler from the start"
catches it from start values below 7,664, as shown above, so the check's random-start run cannot have started the
register below that value on this commit. No case can do much better, because a start value at or above a block's
``fs`` leaves no written position of that block inside the region, and no supported block with filler has its ``fs``
above 7,679.

Survivor 104. With ``r_valid`` stuck at 1, bank 4's O stage and response register load in every cycle. ``r_exp`` and
``r_mask`` change only when a request comes, and O takes them in the next cycle with or without the mutant, so
``o_exp`` and ``o_mask`` agree in every cycle. The response register then follows the stored word in cycles where it
held its value before. The gather uses a bank's response only in the lanes of the beat mask, one edge after the
register was loaded for that beat, since a readout owns the bank's port and every beat that is not a miss reads all
eight banks. The mask is 0 outside a beat and in a miss. The bank's ``rsp_valid`` is not used at the top. So
``rd_rsp_data`` is the same in every cycle, and only the activity of the clock gates changes.

Survivor 107. The victim flag is read only in the binding engine's check state, when a new transmission finds
neither a free record nor enough pages, to choose between an eviction and giving up. Without the mutant the flag is 1
in every such cycle. A stream binds its next block only after the coverage of its last one is written, so the other
three streams hold at most three bound contexts. Readouts hold at most three more, the one being sent and two
waiting, because ``rd_req_ready`` falls once two wait. With the record that the engine locks, at most seven contexts
are not idle, and they hold at most 91 pages. Room runs out only with all 32 records live or with more than 115 pages
held by other contexts, since a block needs at most 13 pages and its own count as free when it clears a context in
place. Some live context is then idle. The flag is five cycles old when it is read. In those cycles no record or page
is taken, because only the engine takes them and it spends seven cycles on a block before the check. A record freed in
that time has either had its pages counted already or still holds the engine through ``release_busy``. So room was
short, and some context idle, when the flag was formed. The give-up branch stays uncovered for the same reason.

The four mutants were put into a scratch copy of the RTL of commit a095e92, kept outside the repository, each switched
on by a plusarg in the instance that the check names. The copy was built in Verilator with the assertions left out and
started from all ones (``+verilator+rand+reset+1``), and it printed every change of the top's outputs, sampled at each
falling edge of ``core_clk``. With the bench of commit a095e92, all twelve runs pass with no mutant on and with each
of the four, and each mutant's output traces equal those without a mutant in every cycle. The same holds for 54 runs
in all (random seeds 1 to 24, reset and reset sweep seeds 1 to 8, evict seeds 1 to 4, order seeds 1 to 3, banks, arith
and workload seeds 1 and 2, and the ring run, 1.87 million cycles), and for the twelve runs from a random start
(``+verilator+rand+reset+2``, seed 11) with 100, 104 and 107. Monitors in the copy showed the states that the
arguments rest on. Over the 54 runs, 944 core resets ended with ``dec_sum`` at 0 in every context, and the victim flag
was read in 1,123 cycles of 40 runs and was 1 in all of them, with 813 evictions started. The twelve runs of the list
give 149 resets and 182 reads. From a zero start (``+verilator+rand+reset+0``) survivor 103 fails the reset runs, with
seeds 1 and 7, and the workload run on the bench's own checks, as before:

.. code-block:: text

   readout of key 42a04ed accepted at 1491, beat 0: miss 0 last 0, 1 candidate states
     lane 0 (position 0): seen -14 expected 8
   BENCH ERROR at cycle 1500 (1035000): readout of key 42a04ed does not match any allowed state at beat 0

Without a mutant those runs pass from a zero start. In the simulator, from its unknown start and with the assertions
left out, the twelve runs pass with no mutant on and with each of the four, and the output traces agree in every
cycle there as well. The check itself was not run again on this commit.

The check ran on commit e366c8b, bench and mutants only (``-j 4``, bench 149 s, mutants 1,176 s), and caught 30 of 30
mutants over all modules and 16 of 20 in control logic, with one more proved equivalent. Survivors 101, 105 and 108 are
100, 104 and 107 of the table under new numbers. Survivor 90 is new: ``exp_base`` stuck at 1 where
``u_ctx_table.exp_req`` is formed (``rtl/hsb_ctx_table.sv``, line 1057), so the expiry request may rise on the
candidate's expiry bit alone, without its load flag and without the test that the threshold is not 0. The per-record
freeing still takes ``exp_base``, so such a request frees nothing, and since its record is still live a cycle later,
its page release and event are dropped as for a freeing that an acceptance stopped. The scan moves on from the
candidate as it does without the mutant. What is left is one cycle of the freeing arbiter and of ``release_busy``,
which can delay an eviction or the release of a context cleared in place by a cycle, and the interface specification
gives no time for either, so no case at the ports can catch it. A count in simulation found the mutant's condition, a
record whose expiry bit rises in the cycle that the scan takes it, once in the twelve runs, in the evict run. In the
simulator, which starts from unknown values, the evict run fails with the mutant, but only because the candidate's
index is unknown after power-up and the unknown request then stops the scan for good. The argument for survivor 108
(107 in the table) counts two waiting readout requests, while the queue has held three since commit 8650c65, and the
pending slot one more, so up to nine contexts with 117 pages can be held and the argument no longer shows that some
context is idle when room runs out. It was not redone for this run.

The table gives the reasons found for each survivor, with the numbers of the freeze's run for the last four.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Survivor
     - Change
     - Why no test catches it
   * - 0
     - ``u_stream3.u_issue.win_send[1]`` stuck at 0 (``rtl/hsb_stream_issue.sv``, line 169): the issue window of
       stream 3 never sends its second word first
     - Only throughput changes. The workload's ``combine_llrs_per_cycle`` falls from 63.31 to 62.78 in the simulator,
       and no data or order changes. The bench prints the figure and the limits judge it. The RTL misses the
       specification's 63.5 already, so a bound in the bench would fail with no mutant on.
   * - 28
     - the write of bank 4's round-robin pointer ``u_xbar.last_grant`` goes to bank 5's
     - Bank 4 then grants its streams in a fixed order. Neither data, order nor any figure changes
       (``combine_llrs_per_cycle`` 63.33).
   * - 100
     - ``u_xbar.dec_count`` loses its reset (``rtl/hsb_xbar.sv``, line 256)
     - In a reset the counters take ``dec_sum``, which is 0 from the second reset edge on, because ``dec_valid`` is
       cleared at the first. Their only load, the word count of each context, is itself reset in those cycles. The
       core's reset comes from a two-flop synchronizer with no asynchronous path, so it is low for as many edges as
       the pin, and the interface asks for at least 8. Only a pin held low across a single edge could leave a count
       behind, which would underflow a word count so that the context's coverage is never recorded. The reset runs
       hold every core reset for 8 or 20 cycles, with accesses in the first cycle after it, and pass with the
       mutant.
   * - 103
     - ``u_stream0.real_fs`` is never loaded (the ``SU_WAIT`` match, ``rtl/hsb_stream.sv``, line 377)
     - From the all-ones start that the check uses, the filler region of stream 0 stays empty, which changes no
       output because the stream never writes a filler position. The case "filler from the start" fails on it from a
       zero start and from random starts below 7,664 (see above).
   * - 104
     - ``u_bank4.u_readout.r_valid`` stuck at 1 (``rtl/hsb_bank_readout.sv``, line 35)
     - Bank 4's O stage and response register then load in every cycle. The bank's ``rsp_valid`` is not used at the
       top. A readout always takes the bank's port and its pipeline never stalls, so the gather takes each bank's
       data in the cycle after its response register was loaded for that beat, and its lane mask is 0 outside a
       beat. ``rd_rsp_data`` is therefore the same in every cycle, and only the power of the clock gates changes.
   * - 107
     - ``u_ctx_table.u_victim.victim_valid`` stuck at 1 (``rtl/hsb_ctx_victim.sv``, line 111)
     - The flag is read only while the engine checks a new transmission that finds no room, and in those cycles it is
       1 without the mutant too. A context is held only by a bound block (four streams), by an accepted readout
       request (the one being served and two waiting) or as the record that the engine locks for the block it binds,
       so at most eight contexts, with at most 104 pages, are not idle. A block takes up to 13 pages, so room runs out
       only with 116 pages or all 32 records live, and some live context is idle then. The tree's answer is five
       cycles old, and no page or record is taken in those cycles, because only the engine takes them and it spends
       seven cycles on a block before its check, so room was short and some context idle when the answer was formed.
       The give-up branch of the check state stays uncovered for the same reason.

Own checks
----------

The sign-off command does not measure scan shift, known outputs after a power-up from an unknown state, the
hold-buffer area, the SLVT share or the channel widths, so the project checks them with short scripts of its own.
``make -k checks`` runs them all, and ``make check-cases`` runs each on a bad input kept in ``tests/cases``, where it
must fail for the planted reason alone. Every check ends with a ``PASS`` or ``FAIL`` line and a non-zero exit on a
miss. A missing input, a missing section or a line that cannot be read counts as a miss, and so does a run that ends
without its verdict line. Utilization is judged by the floorplan targets that CI already runs
(``check-partition-floorplans`` and ``check-top-floorplan``), and only its failing case is added here.

.. list-table::
   :header-rows: 1

   * - Check
     - Reads
     - Limit
     - Failing case
   * - ``check-scan``
     - each level's netlist, with the partitions' under the top, and the kit's cell models
     - every chain shifts a known pattern from ``scan_in`` to ``scan_out`` in exactly its traced length, with its traced inversion
     - a five-flop bank whose third flop has SE tied low
   * - ``check-reset-x``
     - the top's placed netlist with the partitions', and the RTL
     - no control output X or Z in any cycle after its domain's reset
     - a top whose ``rd_rsp_valid`` comes from a flop without reset
   * - ``check-hold-area``
     - each level's database after hold repair
     - hold buffers under 7% of the cell area
     - two hold buffers at 8.13% of a small row
   * - ``check-slvt``
     - each level's DEF and the cell LEFs
     - SLVT at most 25% of the standard cells
     - 3 SLVT cells among 10
   * - ``check-channels``
     - the top's DEF and the partitions' LEF outlines
     - 12 um at most between stacked partitions
     - ``u_bank2`` 6 um lower, a 14 um channel
   * - utilization
     - each level's floorplan DEF and the cell LEFs
     - 62% of the rows in a partition and 60% in the top, within 2 points, at the start of placement
     - 100 inverters on 75% of a stream's rows
   * - ``views-check``
     - ``build/views`` and its list ``VIEWS.tsv``
     - every view of every level listed, present, not empty, of its kind and listed size, with a commit, the netlist's
       ports in the LEF and every Liberty view, and no file left unlisted
     - one level whose Liberty view holds a LEF, whose SPEF is empty and whose netlist is missing, and one whose LEF
       lacks an input

Scan shift. The chains are first traced in the netlist from each ``scan_in`` to its ``scan_out``, through buffers,
inverters and the partitions' own chains, which gives each chain's length in flops and whether it inverts. ASAP7's
scan flop has only ``QN``, so every flop inverts, and an inverter on the path inverts once more. A flop on no chain,
a chain that forks or loops, or a netlist line that the trace cannot read fails the check. The simulator then starts
every flop unknown, holds ``scan_en`` high with both clocks at 100 MHz and the functional inputs open, and shifts
a 512-bit pattern (a few leading ones and pairs, then about one bit in 32 set, so that few flops toggle in a cycle)
into every chain at once. ``scan_out`` must stay unknown until the chain's length has passed and then repeat the
pattern, inverted where the trace says so, bit for bit. A chain one flop shorter or longer, or of the wrong polarity,
fails on its first set bit. Only shift is checked, in zero-delay simulation, and capture is not.

Reset from unknown. Every flop, latch and SRAM word starts unknown, every functional input is 0 and
``ring_out_ready`` is 1. Each reset pin is low from power-up for 8 rising edges of its own clock (the minimum in the
interface specification, section Resets), ``core_clk`` at 690 ps and ``ring_clk`` at 4 ns. The bench then samples,
in every cycle for 3,000 core cycles after ``core_rst_n`` rises and the matching time after ``ring_rst_n`` rises, the
top's ``llrN_ready``, ``desc_ready``, ``mac_evt_valid``, ``rd_req_ready`` and ``rd_rsp_valid``, ``_last`` and
``_miss``, the ring's ``ring_in_ready`` and ``ring_out_valid``, and each bank's ``wr_credit`` and ``rsp_valid`` and
each stream unit's ``llr_ready``, ``bind_req``, ``done_valid`` and ``req_valid``. It runs on the placed netlist of
the top with the partitions' routed netlists, and on the RTL, whose X propagation is optimistic. A second order
(``+reset=together``) holds the core pin until the ring pin rises, as the testbench's reset runs do.

The constraints set no slew limit on clock paths, so there is no own clock-slew check. The sign-off command's clock
check holds the slew at the registers' clock pins to 60 ps at the typical corner.

Results
~~~~~~~

The figures below come from the reference build of commit ``cdedf66`` (both partitions routed, the top placed), run
with the checks of commit ``4a5eedc``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Verdict
   * - scan, bank
     - 1 chain of 2,732 flops, not inverting, 515 bits checked
     - pass
   * - scan, stream
     - 1 chain of 6,479 flops, inverting
     - pass
   * - scan, top
     - chains 0 to 7 of 2,732 flops through the banks, 8 to 11 of 6,479 through the stream units, 12 to 14 of 7,073 core flops each, 15 of 376 ring flops
     - pass
   * - reset, own minimum
     - at ``cdedf66``: ``desc_ready`` and ``rd_req_ready`` unknown from the 6th core cycle after the core reset, and ``ring_in_ready`` from the 5th ring cycle after the ring reset, to the end of the run, on both the netlist and the RTL. With the ring-up synchronizer of commit ``23c17d5``: no unknown control output, netlist and RTL
     - fail at ``cdedf66``, pass at ``23c17d5``
   * - reset, held together
     - no unknown control output, ``desc_ready`` high 41 cycles after the reset
     - pass
   * - hold area, bank
     - 1,080 hold buffers, 98.4 of 2,095.6 um2, 4.70%
     - pass
   * - hold area, stream
     - 679 hold buffers, 54.9 of 4,881.7 um2, 1.13%
     - pass
   * - hold area, top
     - not run: the top has no clock tree, so no database after hold repair
     - fail
   * - SLVT, bank
     - 2,345 of 13,704 cells, 17.1% (routed)
     - pass
   * - SLVT, stream
     - 1,930 of 32,031 cells, 6.0% (routed)
     - pass
   * - SLVT, top
     - 23,364 of 119,494 cells, 19.6% (placed)
     - pass
   * - channels
     - 9 channels from 7.992 to 8.040 um
     - pass
   * - utilization
     - bank 61.5%, stream 62.0%, top 59.3% at the start of placement
     - pass

The reset miss was a fault of the power-up order, not of the bench. The core's reset ends after its 8 cycles, about
6 ns, while the ring's reset only acts at its third ring edge, about 11 ns. Until then the ring's transfer request is
unknown, and the core's synchronizer passed it on. The core's run flag took the unknown, so the core neither waited
for a transfer nor asked for one. In silicon the flag would take either value, and a core that comes up running
never reloads the ring registers (review finding R5). The core now synchronizes the ring's reset pin into its own
domain and takes no transfer while it is low, and both orders pass on the placed netlist and on the RTL, with all
twelve bench runs passing in Verilator.

The top's figures are taken at placement. Scan and reset will be run again on the routed top, and the hold area
once the top has a clock tree. The strips between the stream column and the banks (18.0 um) and between the bank
columns (22.0 um) hold rows of cells and are printed by the channel check without a limit.

Protocol models
===============

HARQ replay is the main job of the block, so its ordering rules are checked in two Murphi models before the context
table and bank RTL are written. The message model ``model/murphi/hsb_messages.m`` takes the context table, the stream
units and the readout controller one message at a time. The bank model ``model/murphi/hsb_bank_pipe.m`` takes one bank
pipeline cycle by cycle. Both are checked with rumur (Debian package ``rumur``), and ``make model`` generates, compiles
(``cc -O2 -mcx16``) and runs them on 4 threads. A run fails on any error, on a time-out of 300 s and on a log without the
verifier's clean status. The models are not part of CI.

Message model
-------------

Two keys share two context records and three pages over two streams and one readout port. Each message below is a rule,
and its handler raises an error when it arrives in a state that does not expect it (for example a word for a context
that has none outstanding, or a block end for a context with no block in progress).

=========================== ===================================================================================
Message                     Effect
=========================== ===================================================================================
descriptor accepted         key, NDI, priority (0 or 7), size (1 or 2 pages) into the named stream's queue
code-block start            binds the stream's head descriptor, as a retransmission or a new transmission
words issued                one word per page of the context, counted as outstanding
word reaches write buffer   checks page ownership and, for a combine, that the page holds the previous block
code-block end              after the last word is issued
coverage recorded           once the block has ended and none of its words is outstanding
eviction                    frees the victim when a binding that is otherwise ready is short of a record or pages
slot tick, timer expiry     timers count to 1, and an idle context at 1 may expire
readout request             registers one key
readout start               matches the key, or returns a miss
readout beat                one beat per page, the last one frees a retired record
=========================== ===================================================================================

The data of a block is modelled by its place in the acceptance order of its key. A page stores the key and the number
of the last block written into it. A new transmission writes the page without reading, a combine must find the previous
block of the same key, and every readout beat must return the last block bound before the readout started. The binding
rules are those of the interface specification (section Contexts): the older-descriptor wait, one unrecorded block per
key, no retransmission into a context being read, and no binding short of space while no context is idle. The victim is
the idle context with the largest priority field, then the largest slot timer.

The model checks:

- page ownership: every page is on the free list or in exactly one chain, never both, and a chain holds distinct pages,
- data: every combine finds the previous block, and every beat returns exactly the blocks bound before the readout,
- order: descriptors of one key bind in acceptance order (an assertion at binding),
- one writer per context, one current record per key, an outstanding count equal to the words in flight, and a retired
  record always under readout,
- deadlock: every rule but ``finished`` moves the model forward, so the state graph has no cycle, and rumur's
  ``stuck`` check then flags every state, other than the finished one, from which no rule can fire.

To bound the state space, the environment sends at most three descriptors and two readout requests in a run.

Bank model
----------

The model holds one bank with two words, a write requester that issues write-only and combine requests, and a readout
requester. Every cycle is one rule firing, with the requesters' choices as its parameters. The stages are A, R, C1,
C2, the write buffer W and the readout output O. The port goes first to a readout in A, then to a write-back when C2
would enter a full buffer, then to a combine in A, then to any other write-back. A combine waits before A while an older
request to its word is in R, C1 or C2, and both the combine and the readout read through the newest buffer entry of
their word at R. A write-only request passes A without the port. The write requester holds two credits, and a credit
returns when its request enters the write buffer. A readout is issued only for a word with no request before the write
buffer, which is the top's readout rule seen from the bank. Values are small counters (a write-only request stores 1,
a combine adds 1), and a reference applies every request at issue.

The model checks:

- data: while no request to a word is ahead of the write buffer, its newest buffer entry, or else the macro, equals the
  reference, and every readout returns the reference value at its issue,
- order: requests enter the write buffer in issue order,
- no write-buffer or queue overflow (errors in the cycle),
- no lost request and credit conservation (credits plus requests in the queue, R, C1 and C2 equal two),
- deadlock: from every state a state with every request written back and no readout in flight is reachable (a rumur
  ``liveness`` property).

The run sends at most eight write requests and six readouts.

Results
-------

Measured with ``make model`` on this machine, 4 threads, rumur 2025.02.02.

================ ============ ============== ============= ======================================
Model            States       Rules fired    Time          Sizes
================ ============ ============== ============= ======================================
hsb_messages     4,014,124    20,645,992     87 s          2 keys, 2 records, 3 pages, 2 streams,
                                                           queue 1, 3 descriptors, 2 readouts
hsb_bank_pipe    579,842      4,869,840      30 s          2 words, queue 2, write buffer 2,
                                                           8 writes, 6 readouts
================ ============ ============== ============= ======================================

The whole target took 2 min 3 s. The request queue is cut from 8 entries to 2 credits, the smallest depth at which two
requests to one word meet in the pipeline and in the write buffer. An earlier version of the message model with no bound on the run and
timers to 2 was stopped after 30 min and 85 million states, and one bounded to four descriptors, again with timers to 2,
was stopped at 300 s and 16 million states. We therefore cut it to three descriptors and timers to 1.

Decisions
---------

These are choices that the models had to make. They are stated here for the specification and the RTL.

1. The one-writer rule holds from binding until the block's coverage is recorded, not until its last beat, and it
   applies to the next block of the same stream as well as to other streams.
2. The older-descriptor wait is a bit per other stream in each queue entry, set at acceptance when that stream's queue
   holds a descriptor with the same key and cleared when that descriptor binds.
3. A new transmission to a context that is not being read clears the record in place and frees its pages before it
   takes new ones, so its own pages count as available and its own record is never the victim.
4. A readout reads the record when it starts, not when the request is accepted. A request whose context was freed in
   between returns a miss, and one whose context took a new transmission in between waits for that block's coverage and
   returns it.
5. Eviction frees one victim at a time, and only for a binding that is held by nothing but space.
6. Expiry uses the same idle rule as eviction. A context being read or matching the registered request never expires.
7. A request enters stage A only while the write buffer has a free entry for it and for every request in R, C1 and C2.
   A readout holds the port for every beat, and credits return at buffer entry, so without this the buffer overflows.
   With it, the write-back that would otherwise overflow is never needed in the model, and the RTL may keep it as a
   spare path.
8. A readout and a write to the same word issued in one cycle are ordered readout first.
9. A write-only request passes A in queue order without taking the port.

Left out
--------

- Four streams, queues of four descriptors and the global ``desc_ready`` rule. The model accepts a descriptor whenever
  its own stream's one-entry queue is free, which allows every acceptance order that the global rule allows.
- 32 records and 128 pages, contexts of more than two pages, priority values other than 0 and 7, and timers beyond 1.
- Coverage intervals, RVs, filler and several copies of a position in one block. Each block writes every page of its
  context once.
- The pipelined readout request queue, and the same-cycle race of an eviction with the match of a request (design review
  R4). Matching and starting are one step here, so that race is left to its directed test.
- Table updates with the pending bit, resets and the MAC event contents.
- Fairness. The deadlock checks show that all work can finish once inputs stop, not that a retransmission bound behind
  a stream of readouts of its context is ever served.
- In the bank, the eight macros and their addresses, lane masks, companding and exponents, the 4-to-1 crossbar
  arbiter and the clock gates.

Counterexamples
---------------

Each row was found by running the plan's earlier rule, or the specification with one rule removed, in a copy of the
model. Each is to become a testbench case.

=== ========================================= ================================================ ======================
No. Rule changed                              Failing check and trace                          Testbench case
=== ========================================= ================================================ ======================
1   readout waits only for outstanding words  a one-page new transmission binds, no word is    request a context while
                                              issued, and the readout starts and reads a page  its demapper holds
                                              with no data (5 steps)                           ``valid`` low mid-block
2   no older-descriptor wait                  descriptors of one key on stream 1 then stream   descriptor order case
                                              0, stream 0 binds first: order assertion         ``s3_order``
                                              (3 steps)
3   one writer released at the last beat      the second block of a key binds while the first  second block of a
                                              block's word is still in flight: second writer   context starts one
                                              (6 steps)                                        cycle after the first
                                                                                               block's last beat
4   retransmission binds during a readout     a combine lands between the readout start and    retransmission bound
                                              its beat: beat differs from the blocks bound     at beat 1 of a readout
                                              before the readout (13 steps)
5   new transmission reuses a record being    the readout's page is freed under it (10 steps)  new transmission at
    read                                                                                       beat 1 of a readout
6   expiry ignores the readout                an idle context expires while it is read         expiry time reached
                                              (10 steps)                                       during a readout
7   plan's bank arbitration without the       two writes wait in the buffer while four         back-to-back readouts
    stage A reservation (decision 7)          back-to-back readouts hold the port, and a       while the write buffer
                                              combine enters the full buffer: overflow         is full
                                              (10 cycles)
=== ========================================= ================================================ ======================

A relaxed hazard rule, in which a combine waits only for older requests in R and C1, also passed the bank model
(579,842 states), because a request in C2 is in the write buffer by the time the waiting combine reaches R. We keep the
rule as stated.

Seeded bugs
-----------

Copies with a bug put in on purpose, kept out of the repository, show that each check can fail. With readout
forwarding from the write buffer removed, ``make model`` on the copy stops with "readout differs from the requests
issued before it" after 7,978 states and exits non-zero. Without the combine's wait before A, and with forwarding
from the oldest buffer entry instead of the newest, the bank model fails its stored-value invariant.

Where the RTL goes beyond the message model
-------------------------------------------

The model starts a readout in the same step as its match, so a retired record is always under readout there and its
last beat frees it. In the RTL a matched request can wait in the readout controller's pending slot, and a request
accepted before a new transmission of its key can match the fresh record on its second lookup, so the retired record
is never read. The RTL therefore frees a retiring record as soon as no readout holds it. The model does not cover the
pending slot, and that race was found by the testbench's random runs instead.

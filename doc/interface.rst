Umbrail-HSB interface
=====================

Umbrail-HSB holds the sidelink HARQ soft buffer. Four demapper streams deliver code blocks of 8-bit LLRs, the SCI
decoder tells us with a descriptor which HARQ context each block belongs to, and we store the de-rate-matched LLRs as
4-bit companded codes. A new transmission replaces a context and a retransmission combines into it. The LDPC decoder
reads a context back as 6-bit LLRs, 128 per beat. This document gives what is seen at the ports and in the registers,
fully enough to verify the block from it. The reference model (``model/``) follows it to the bit.

All ports are synchronous to ``core_clk`` except the ring ports and ``ring_rst_n``, which belong to ``ring_clk``.
A transfer on a valid/ready port happens at a rising edge where both are high. A sender holds valid and its data
unchanged from the cycle it raises valid until the transfer. Every ready output comes from a register, so it never
depends on the same cycle's valid or data.

Ports
-----

======================== ===== ===== ===========================================================
Port                     Dir   Width Meaning
======================== ===== ===== ===========================================================
``core_clk``             in    1     core clock, 690 ps
``core_rst_n``           in    1     core reset, asynchronous, active low
``ring_clk``             in    1     register ring clock, 4 ns, asynchronous to ``core_clk``
``ring_rst_n``           in    1     ring reset, asynchronous, active low
``llrN_valid``           in    1     stream N (0 to 3) beat valid
``llrN_ready``           out   1     stream N beat accepted
``llrN_data``            in    128   16 LLRs, LLR ``i`` at bits ``[8i+7:8i]``, signed
``llrN_first``           in    1     first beat of a code block
``llrN_geom``            in    38    code-block geometry, read with ``first``
``desc_valid``           in    1     descriptor valid
``desc_ready``           out   1     descriptor accepted
``desc_data``            in    64    descriptor
``mac_evt_valid``        out   1     context event, one cycle, no backpressure
``mac_evt_data``         out   32    event word
``rd_req_valid``         in    1     readout request valid
``rd_req_ready``         out   1     readout request accepted
``rd_req_data``          in    28    context key
``rd_rsp_valid``         out   1     readout beat valid, no backpressure
``rd_rsp_last``          out   1     last beat of a readout
``rd_rsp_miss``          out   1     the request matched no context
``rd_rsp_data``          out   768   128 LLRs, LLR ``l`` at bits ``[6l+5:6l]``, signed
``ring_in_valid``        in    1     ring packet in
``ring_in_ready``        out   1     ring packet accepted
``ring_in_data``         in    36    ring packet
``ring_out_valid``       out   1     ring packet out
``ring_out_ready``       in    1     next node accepts
``ring_out_data``        out   36    ring packet
``scan_en``              in    1     scan shift enable, 0 in functional operation
``scan_in``              in    16    scan chain inputs
``scan_out``             out   16    scan chain outputs
======================== ===== ===== ===========================================================

Field layouts
-------------

The descriptor and the readout request carry the context key in the same bits.

=============== ========== ===========================================================
Descriptor bits Field      Notes
=============== ========== ===========================================================
``[7:0]``       source ID  key
``[23:8]``      dest. ID   key
``[27:24]``     process    HARQ process, key
``[28]``        NDI        new-data indicator
``[30:29]``     RV         redundancy version 0 to 3
``[33:31]``     priority   SCI priority field; 0 is the most urgent, 7 the least
``[35:34]``     Qm code    0 QPSK (Qm 2), 1 16QAM (4), 2 64QAM (6), 3 256QAM (8)
``[50:36]``     Ncb        circular-buffer size in LLRs
``[52:51]``     stream     the demapper stream that carries the block
``[63:53]``     reserved   ignored
=============== ========== ===========================================================

=============== ========= ==============================================
Geometry bits   Field     Notes
=============== ========= ==============================================
``[17:0]``      E         LLRs in the code block
``[26:18]``     Zc        lifting size
``[27]``        BG        base graph, 0 for BG1 and 1 for BG2
``[37:28]``     F         filler bits
=============== ========= ==============================================

=============== ========= ==============================================
Event bits      Field     Notes
=============== ========= ==============================================
``[27:0]``      key       the context's key
``[29:28]``     reason    0 evicted for space, 1 expired, 2 flushed
``[31:30]``     0
=============== ========= ==============================================

Supported code blocks
---------------------

The block serves one LDPC code block per context. A code block must satisfy the following, and the behaviour is not
defined otherwise.

- ``E`` is a multiple of ``Qm`` and at least 16 ``Qm``. ``E`` is below 2\ :sup:`18`.
- ``Zc`` is at most 384.
- ``K = 22 Zc`` for BG1 and ``10 Zc`` for BG2. The filler region is the positions ``fs = K - 2 Zc - F`` up to
  ``fe = K - 2 Zc`` (exclusive), and ``fe`` is at most ``Ncb``.
- ``F`` is at most ``K - 2 Zc``, and ``Ncb`` is at most ``N`` (66 Zc for BG1, 50 Zc for BG2).
- ``L = Ncb - F`` is at least 16. ``Ncb`` is at most 25,344 (13 pages of 2,048 LLRs) and at least 16.
- A retransmission is framed and de-interleaved with its own ``E`` and ``Qm``. The ``Ncb``, ``Zc``, BG and ``F`` that
  come with it are ignored, and the stored ones are used.

Code blocks on a stream
-----------------------

A code block is ``ceil(E / 16)`` beats. Its first beat has ``llrN_first`` high and carries the geometry. In the last
beat, LLRs past ``E`` are ignored. ``first`` on any other beat than the one after a block's last beat is an error of
the sender. The sender may hold ``valid`` low between any two beats.

The LLR with stream index ``f = j Qm + i`` (symbol ``j``, bit ``i``) is ``e[i E/Qm + j]``, undoing the bit interleaver
of TS 38.212, section 5.4.2.2. The LLR ``e[k]`` belongs to circular-buffer position
``P(k) = unrank((rank(k0) + k) mod L)``, where

- ``rank(p) = min(p, fs) + max(0, p - fe)`` counts the non-filler positions below ``p``,
- ``unrank(n) = n`` for ``n < fs`` and ``n + F`` otherwise,
- ``k0`` is the start of the redundancy version, as TS 38.212 table 5.4.2.1-2 gives it:

=== ================================= =================================
RV  BG1 (``N = 66 Zc``)               BG2 (``N = 50 Zc``)
=== ================================= =================================
0   0                                 0
1   ``floor(17 Ncb / N) Zc``          ``floor(13 Ncb / N) Zc``
2   ``floor(33 Ncb / N) Zc``          ``floor(25 Ncb / N) Zc``
3   ``floor(56 Ncb / N) Zc``          ``floor(43 Ncb / N) Zc``
=== ================================= =================================

For example, BG2 with Zc 28, F 64 and Ncb 1,400 has K 280, a filler region from 160 to 224 and L 1,336. RV 2
starts at ``k0 = floor(25 * 1400 / 1400) * 28 = 700``. With QPSK and E 7,200, row 1 of the interleaver starts at
``e[3600]``, which is position ``unrank((636 + 3600) mod 1336) = unrank(228) = 292``.

When ``E`` exceeds ``L`` a position receives several copies. Each copy is combined exactly once.

Storage arithmetic
------------------

A context stores at each position a 4-bit code: a sign bit ``c[3]`` and a magnitude index ``m = c[2:0]``. The
companding tables give eight magnitudes ``mag[0..7]`` and seven thresholds ``t[1..7]``, 7 bits each. The page exponent
``e`` (0 to 3) is taken from the exponent table by the Qm of the new transmission, when it is bound, and stays with the
context.

- ``expand(c) = -mag[m]`` if ``c[3]`` is set, else ``mag[m]``.
- ``compress(s)``, for ``s`` in -127 to 127: ``m`` is the number of thresholds ``t[k] <= |s|``, and the code is
  ``{s < 0 and m != 0, m}``.
- The first copy of a position after a new transmission stores ``compress(sat(x >>> e))``, and each later copy stores
  ``compress(sat(expand(c) + (x >>> e)))``. Here ``x`` is the 8-bit LLR, ``>>>`` is an arithmetic shift (rounding
  toward minus infinity), and ``sat`` limits to -127 to 127.
- A readout returns ``sat31((expand(c) <<< e) >>> 2)``, limited to -31 to 31, for a position that holds data, and 0
  for one that does not.

Copies combine in the order of the blocks' binding. Within one code block, the order in which several copies of one
position combine is free, because the rows of the interleaver are written side by side. With the reset tables the
result can then depend on that order. A test that sends a block with ``E > L`` must give every copy of a position the
same LLR, or accept each order.

Contexts
--------

A context is keyed by (source ID, destination ID, HARQ process) and holds one circular buffer. The block keeps up to
32 live contexts in 128 pages of 2,048 LLRs. A context of ``Ncb`` LLRs takes ``ceil(Ncb / 2048)`` pages.

A position holds data when it lies below ``Ncb``, outside the filler region, and was written by a block of the context
whose coverage has been recorded since its last new transmission. The coverage of a block is the set of positions
``P(k)`` for ``k`` below ``E``. It is recorded once all its LLRs have reached the banks. The delay from a block's last
beat to its coverage record is free.

Binding. Each accepted descriptor waits in the queue of the stream that it names (four entries a stream). A block binds
once its first beat is offered (``llrN_valid`` and ``llrN_first`` high), to the oldest descriptor in its stream's queue,
and ``llrN_ready`` stays low until it is bound. A binding waits while

1. no descriptor for the stream is queued,
2. an earlier accepted descriptor with the same key is still queued on another stream,
3. a block with the same key is bound and its coverage is not yet recorded,
4. it is a retransmission of a context that is being read,
5. it is a new transmission of a key that an accepted readout request names that has not yet been matched, whether
   or not the key has a context (a request waiting in the queue behind another, for example),
6. it needs a record or pages, none are free and no context is idle,
7. a table update is pending (see the ring registers).

A request is matched once it is the oldest request that has not started and its lookup has found its context, with
no block in flight, or none.

At binding the key is matched against the live contexts. A match with an equal NDI is a retransmission: the block
combines into the context, and the context's priority becomes the descriptor's. Anything else is a new transmission:
the context takes the descriptor's NDI, priority, Qm exponent and Ncb and the geometry of the block, it holds no data
any more, and it gets fresh pages. A new transmission to a context that is being read takes a fresh context, so the
readout goes on with the old data. Every binding sets the context's slot timer to 0.

Eviction. When a new transmission needs a record or pages and none are free, the block frees idle contexts one at a
time until it has enough. The victim is the idle context with the largest priority field, then the largest slot timer.
Between contexts equal in both the choice is free. A new transmission to a live context that is not being read clears that
context in place: its own record and pages count as free, and it is never the victim. A context is idle unless it is bound to a block whose coverage is not
recorded, is being read, or matches a readout request that has been accepted and not yet started. Each eviction gives
one event with reason 0.

Expiry. Slot timers count slot ticks, one every ``slot_cycles`` core cycles, and stop at 255. An idle context whose timer
is at least ``expire_slots`` (when that register is not 0) is freed within 64 cycles, with an event of reason 1.

An event leaves three cycles after its context is freed, so a request accepted after the event misses unless a block
of the key has bound since.

``desc_ready`` is high while every stream's queue has a free entry and no table update is pending.

Readout
-------

A readout request carries a key. If it matches a live context, the block returns ``ceil(Ncb / 128)`` beats, one a cycle
without a gap, with ``rd_rsp_last`` on the final one. Beat ``b`` carries positions ``128 b`` to ``128 b + 127``, position
``128 b + l`` in lane ``l``. Lanes past ``Ncb``, in the filler region or not covered read 0. If the key matches no
context, the block returns one beat with ``rd_rsp_miss`` and ``rd_rsp_last`` high and all data 0.

A context is being read from the cycle after its request is accepted until the cycle in which the controller sends
its last beat's address to the banks, 7 cycles before ``rd_rsp_last`` is seen high. A retransmission to it may bind and
combine from then on, because the banks have read every word of the readout before any new word can reach them.

A readout of a context that is bound to a block whose coverage is not yet recorded waits until it is recorded. A readout
returns the data of every block whose coverage was recorded before the readout started, and none of a later block.

Latency. When no earlier readout waits or sends and the context has no bound block whose coverage is unrecorded,
whatever the write traffic, a request accepted at edge ``t`` gives its first beat in the register that is updated at
edge ``t + 8``, so ``rd_rsp_valid`` is seen high at edge ``t + 9``. The figure ``readout_latency_cycles`` is this 8, for
a miss too. ``rd_req_ready`` is high while fewer than three accepted requests wait to start, so a request can be
accepted in every cycle. A readout starts when its
first beat's address goes to the banks, two edges after its acceptance at the earliest. If ``rd_rsp_last`` of the
current readout is seen high at edge ``L``, a request accepted at edge ``L - 8`` or earlier gives its first beat at edge
``L + 1``, also where either readout is a single beat or a miss, unless its own context waits for a block's coverage.

Lane count. The figures above are those of the built design, whose sizing parameter ``LANES`` is 16. With ``LANES`` at
8, ``rd_rsp_data`` is 384 bits, a beat carries 64 positions (position ``64 b + l`` in lane ``l`` of beat ``b``), a
readout is ``ceil(Ncb / 64)`` beats, the buffer holds 64 pages of 2,048 LLRs (32 beats each), and ``combine_llrs_per_cycle`` and ``readout_llrs_per_cycle`` are half their values at 16 lanes.

Register ring
-------------

The node sits in the chip's register ring on ``ring_clk``. Every packet that it accepts leaves on ``ring_out`` in the
same order, one or more cycles later, after any change below.

============= ========= ========================================================
Packet bits   Field     Notes
============= ========= ========================================================
``[15:0]``    data      write data, or read data in a response
``[23:16]``   register  register address
``[31:24]``   node      this node is ``0x2a``
``[35:32]``   command   1 write, 2 read, 3 read response, others pass
============= ========= ========================================================

A write to this node changes the register and passes on unchanged. A read to this node passes on as a read response with
the register's value in ``data``. Every other packet passes on unchanged. Bits that a register lacks read 0 and are
ignored on a write, and so are unlisted addresses.

========== ================ ======== ================================================
Address    Register         Reset    Meaning
========== ================ ======== ================================================
0x00       identity         0x4853   read only
0x01       slot_cycles_lo   0x0000   slot length in core cycles, bits 15 to 0
0x02       slot_cycles_hi   0x0000   bits 23 to 16; a slot length of 0 stops the timers
0x03       expire_slots     0x0000   bits 7 to 0; 0 disables expiry
0x04       exponent table   0x0050   bits ``[2q+1:2q]`` for Qm code ``q``
0x08-0x0f  mag[0] to mag[7] below    bits 6 to 0
0x11-0x17  t[1] to t[7]     below    bits 6 to 0
0x18       status           0x0000   read only; bit 0 a table update is pending
========== ================ ======== ================================================

The reset magnitudes are 0, 4, 8, 14, 22, 34, 54 and 90, and the reset thresholds 2, 6, 11, 18, 28, 44 and 72.

While the node transfers a write to the core domain, ``ring_in_ready`` is low. The core then uses the new timer and
exponent values within 32 core cycles. A new exponent applies to the next new transmission.

New magnitudes or thresholds would change the meaning of codes already stored, so the core applies them only to an
empty buffer. A write that leaves the tables as they are starts no update. Every write transfers all registers, so any
write that brings tables other than those in use starts a table update, whichever register it writes, such as the
first write after a ring reset when the tables in use had been programmed. In an update the core raises the pending
bit, stops accepting descriptors and readout requests and stops binding, lets bound blocks finish and every accepted
readout request complete, frees every live context with an event of reason 2, applies the tables and resumes.

Resets
------

Each reset is asynchronous at its pin and takes effect at the third rising edge of its own clock after the pin falls.
Transfers before that edge complete as usual, and a transfer into the domain at the third edge is dropped by the
reset. Every ready and valid output of the domain is low from the fourth edge until the domain is ready again. Each
reset must be held low for at least 8 cycles of its own clock, with that clock running.

A core reset frees every context without events, empties the queues, drops blocks and readouts in progress, and
leaves the stored codes unreadable. A code block whose beats had started before the reset must be sent again from its
first beat. After a core reset the core takes no transfer until ``ring_rst_n`` is high and the ring domain has sent its
registers, so at power-up it waits for both resets to end, whichever ends first.

During a core reset alone the ring goes on. From at most five ring cycles after the core reset takes effect, the
node passes every packet in order, and a write to its registers changes them in the ring domain without a transfer to
the core, so ``ring_in_ready`` is low for three cycles more than after other packets. A transfer under way when the
core reset takes effect is dropped. When the reset ends, the core reloads every register, with every write that the
node accepted before ``core_rst_n`` rose, before ``desc_ready``, ``llrN_ready`` or ``rd_req_ready`` rises.

A ring reset returns the ring registers to their reset values, drops the packet held in the node and holds
``ring_in_ready`` and ``ring_out_valid`` low. The core domain keeps the values it was using and goes on. Software
rewrites the registers it had changed after a ring reset, since the next write brings the others at their reset values.
A write accepted just before a ring reset may or may not reach the core.

Both resets together act as each one alone.

Requests that meet
------------------

=========================================================== ========================================================
Case                                                        Outcome
=========================================================== ========================================================
two streams, one context                                    the later descriptor binds after the earlier block's
                                                            coverage is recorded, in acceptance order
a stream and a readout of one context                       the readout waits for the bound block's coverage; a
                                                            retransmission binding waits for a started readout; a
                                                            request and a binding in one cycle take either order,
                                                            and the readout returns all or none of that block
two combines to one word                                    each combines once, in block order
copies of one position within one block                     each combines once; the order is free
eviction against a write                                    a context bound to a block is never evicted
eviction against a readout                                  a context being read, or matching an accepted request,
                                                            is never evicted
readout of a context that does not exist                    one beat with ``miss`` and ``last``, normal latency
new transmission to a context being read                    the readout returns the old data; the new block goes
                                                            to a fresh context
ring write during traffic                                   timers and exponents at once; tables after a flush
core reset alone                                            contexts gone; registers reloaded before readys rise
ring reset alone                                            ring registers reset; the core keeps its values
=========================================================== ========================================================

Scan
----

``scan_en`` selects shift in every scan flop. Chains 0 to 7 run through banks 0 to 7, chains 8 to 11 through stream units 0
to 3, chains 12 to 14 through the rest of the core domain and chain 15 through the ring domain. Chains are stitched after placement, so in the RTL ``scan_out`` is 0.
``scan_en`` must be 0 in functional operation. Outside scan shift, ``scan_in`` is ignored and ``scan_out`` carries no
defined value, so the tester samples ``scan_out`` only while the chains shift.

Figures
-------

========================================= ==========================================================================
Figure                                    Definition
========================================= ==========================================================================
``combine_llrs_per_cycle``                LLRs accepted on the four streams per cycle, over a window of at least
                                          1,000 cycles inside code blocks, four streams saturating with new
                                          transmissions that give no partial words, at any Qm, the same on all
                                          four streams or not
``readout_llrs_per_cycle``                LLRs delivered per cycle over a window of back-to-back readout requests
``readout_latency_cycles``                as defined under Readout, the worst over the eight banks
========================================= ==========================================================================

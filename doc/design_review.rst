Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and
recomputing its budgets. Later cases from a second reading of the plan are entered as S1 to S5, and the architecture
change A1 was reviewed in the same way once the plan described it, which gave A2 to A6. The center strip of the top's
floorplan was reviewed from the requirements and the plan's floorplan section, which gave A7 to A10. The proposal of a
third outline (section "Die size") was reviewed from the requirements and the plan alone, which gave C1, U1
and L1 and three minor mismatches of figures, and L2 holds that outline against the rectangle fixed at the RTL freeze. The plan now gives the stream's width as 114.86 um and its east edge
as 534 pins throughout. The built outline's 60.7% is the figure of run record 022 and its 60.5% that of the RTL
freeze's floorplan. Each row gives the failing case, its severity, the fix now in the plan or the interface
specification, and the test or run that covers it. The runs are those of the top-level testbench
(``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 35 17

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The kit's SRAM models OR each write into the array and start as X, so 0100 over 0011 reads 0111 and every combine fails in simulation.
     - The project's own macro models replace the word on a write; sign-off names them as the macro model.
     - run ``arith`` (codes 1111 then 0000); the bank's own models
   * - R2
     - serious
     - A block that wraps the buffer (BG2, Zc 28, F 64, Ncb 1,400, QPSK, E 7,200): row 1 starts in its second pass, and row 0 later blind-writes the same words in its first pass.
     - The old-valid mask is earlier coverage or what rows of this block have already issued; a word is written without reading only when neither covers any lane.
     - run ``arith`` (wrapping blocks, both cases)
   * - R3
     - serious
     - Counted from the plan's own registers the readout took 9 edges, over the limit of 8, and a relay on one column only would mix beats.
     - The record keeps the chain head and one output stage: 6 edges. Placement later needed a read register beside
       every bank and a response register for every bank beside the gather, the same depth for all eight, which gives
       8 edges and mixes no beats (A11 to A14).
     - run ``workload``: ``FIGURE readout_latency_cycles`` is 8, and lanes 0 and 127 of every first beat are checked
   * - R4
     - serious
     - A request for an evicted context found no match and the decoder waited forever; eviction and a match in one cycle walked reallocated pages.
     - ``rd_rsp_miss`` on one beat with ``last``; a context matching an accepted request is not idle.
     - run ``evict`` (request after eviction; eviction and request at offsets -10 to +6 cycles); run ``arith`` (missing context)
   * - R5
     - serious
     - A core reset alone left the core's table copies at reset values, and a ring reset lost packets for later nodes.
     - The core reloads its copies from the ring domain before any ready rises; the ring links have a ready, low during ring reset.
     - runs ``reset``, ``reset_sweep`` and ``reset`` from a random start state
   * - R6
     - serious
     - Two streams writing RV 0 and RV 2 of one context dropped or doubled LLRs; a new transmission during readout mixed two transport blocks.
     - One writer per context; a new transmission to a context being read takes a fresh record.
     - run ``order`` (two streams one context; new transmission while being read)
   * - R7
     - serious
     - A readout accepted one cycle after the last beat read stale words still queued in a bank.
     - Outstanding words are counted per context; the coverage is recorded when they reach the write buffers, and the readout waits for it.
     - run ``order`` (request one cycle after the last beat, four streams loaded); the bank pipeline model
   * - R8
     - serious
     - Qm 8, E 8,192: every row of a stream started on one bank, giving 8 to 16 LLRs per cycle.
     - The bank index XORs a hash of the group and page.
     - runs ``workload`` and ``banks`` (row phases with four streams in step)
   * - R9
     - serious
     - A bank of 160 x 58 um left no room for its scan flops and logic at 62%.
     - Bank and die are sized from a flop count at scan-flop size.
     - bank placement: 61.5% at the start of placement (run record 001)
   * - R10
     - serious
     - The context table spread over thin strips put 700 um of wire into the match cycle.
     - The context table and allocator form one block in the spine at the die centre.
     - placed timing: still failing, the readout key compare is the worst path (run record 006)
   * - R11
     - serious
     - 1.6 W/mm2 with bumps 50 um apart gave 2.7% drop, over the top's share.
     - 0.5% in the bank and 2.5% in the top, bumps on a 35 um pitch per rail.
     - not yet run at either level; the bank's own analysis reads 1.03% (run record 001)
   * - R12
     - serious
     - RV 2 with filler could not form its lane mask from the key alone.
     - The record holds a coverage interval for each RV and the filler bounds.
     - run ``arith`` (BG1 Zc 384 F 96: RV 0, 2, 3 lane by lane)
   * - R13
     - serious
     - At 8 lanes the map wrapped page 15 onto page 0.
     - The map, the page count and the beat width follow ``LANES``.
     - not run: the design uses 16 lanes
   * - R14
     - medium
     - The key had gained a code-block index that the requirements do not give.
     - The key is (source, destination, process); a context holds one circular buffer.
     - the specification, Context table
   * - R15
     - medium
     - Neighbours clocked at another arrival than our port registers would shift every budget unseen.
     - The integration notes publish our port registers' mean arrival, to which neighbours balance.
     - not yet run: the top has no clock tree
   * - S1
     - serious
     - A readout during a half-received block returned empty lanes as valid data.
     - A readout waits from binding until the block's coverage is recorded; a retransmission waits for a readout in progress.
     - run ``order`` (readout during a gap of a block); the message model
   * - S2
     - serious
     - Neighbours balanced to 640 ps against port registers at 450 ps would lose 190 ps of setup and break output hold.
     - The demapper's and decoder's ports are timed from the neighbours' 640 ps (late at SS, 415 ps at FF, section
       "Port budgets"), and the top's port registers hang on a tree of their own that brings them just under 640 ps.
     - flat timing of the port paths at SS and FF (run record ``026_top_ports_640`` and the closing run)
   * - S3
     - serious
     - A retransmission queued on stream 0 bound after a newer transmission on stream 1 and replaced it.
     - A descriptor waits while an earlier one with the same key is queued or being written.
     - run ``order`` (acceptance order); the message model
   * - S4
     - serious
     - "Lowest priority" read as the smallest field value evicts the most urgent context.
     - The victim is the largest field value (7 is least urgent), then the oldest slot timer.
     - run ``evict`` (priority 0 against 7)
   * - S5
     - serious
     - A ring reset or a table write changed the meaning of stored codes.
     - A ring reset leaves the core's copies; a table write applies after a flush of every context.
     - run ``ring`` (table update and flush); runs ``reset`` and ``reset_sweep``
   * - A1
     - serious
     - The first synthesis gave the top 203,000 cells of its own, 107,000 of them in the four stream units, where the sign-off command runs about 105,000 at one level on this machine. Lowering ``LANES`` would not help, because a stream unit's width follows the 16-LLR demapper beat.
     - The stream unit becomes a hardened partition, ``hsb_stream``, placed four times in the west strip, with the same 60% partition budget as the bank.
     - top synthesis: 92,391 cells of its own (run record 006)
   * - A2
     - serious
     - The floorplan does not route. Each stream word of at least 160 bits must reach slots for all eight banks over 265
       um, at least 640 wires across the west strip's middle, against about 770 usable vertical tracks in a 24 um strip.
       The gather's XOR moves every 96-bit group to another row pair when bit 1 of the hash is set, 768 wires across
       the east strip. An east bank's word of 161 wires crosses the west column in one 8 um channel of about 146
       usable horizontal tracks. The outline at 317 um of height cannot reach 1.4:1.
     - Open. Proposed: fix the outline at about 483 x 345 um by growing the height, channels at the 12 um limit, and
       the stream buses and the gather's cross-row wires on M7 over the bank columns, or horizontal tracks over the
       partitions.
     - global route of the top (run record 009: 911,071 overflow; run record 011)
   * - A3
     - serious
     - The port budgets take the whole period (414 ps top, 256 ps partition, 20 ps uncertainty) and leave nothing for
       the skew between the two registers or for 5% OCV on about 300 ps of clock on each side after the branches part,
       so a boundary path that meets both budgets needs about 760 ps in flat timing.
     - Open. Proposed: split 600 ps (690 less uncertainty, 40 ps skew and 30 ps OCV), 360 ps to the top and 240 ps to the
       partition, for both partitions, with a hold budget at FF.
     - flat timing (run record 009 shows the top's boundary paths failing at placement); the routed top of the RTL
       freeze misses setup at sign-off on the ``llr`` valid ports first, by 56.6 to 67.5 ps, where the hold cells for
       FF cost the setup (run records ``021_top_input_ports`` and ``024_signoff_freeze``)
   * - A4
     - serious
     - Each block still stalls its input at the start: about 4 cycles with Qm 2, 4 and 8 and 22 with 64QAM, while the
       divider runs. A QPSK block of 450 beats then gives 450 / 454 x 64 = 63.44 LLRs a cycle, and the longest 64QAM
       block 63.1, below 63.5. The figure's window of long blocks (E 24,576) does not show it.
     - Open. Proposed: start the setup with the binding, compute E / 6 as a multiply and shift, and buffer four beats at
       the input.
     - workload run (63.6 with long blocks, commit 9641fac); no run of short blocks yet
   * - A5
     - medium
     - A block's older word waiting in a slot for a bank without credits is not counted by the crossbar, so if the
       stream reported its coverage four cycles after the grant of its last word, a readout could start without that
       word.
     - Not a fault of the RTL: the stream reports only once its window, output register and copy of the slots are all
       empty, and the plan now says so.
     - order run, "request after last beat" (R7)
   * - A6
     - medium
     - The port registers' mean clock arrival (554 ps at SS in flat timing) is short of the neighbours' 640 ps, so the
       decoder sees the data about 110 ps early and the demapper paths lose about 90 ps of their budget.
     - As S2: the port registers on a tree of their own just under 640 ps, and the ports constrained against 640 ps.
     - flat timing (run records 009 and ``026_top_ports_640``)
   * - A7
     - medium
     - The die with the center strip is 590.76 x 377.28 um, 1.57:1 against about 1.4:1. At this width 1.4:1 needs a
       height of 422 um, at this height a width of 528 um.
     - Met by the third outline, which changes the partitions' shapes: the bank holds its SRAMs in two rows of
       pairs (85.10 x 115.83 um), the stream is squarer (99.04 x 82.62 um) and the banks stand in four columns of two,
       for a die of 543.46 x 393.03 um, 1.38:1 (213,593 um2). The first two attempts, which kept the partitions'
       shapes, placed at -144.1 and -291.1 ps; the third placed at +21.4 ps against -0.7 ps on the built outline with
       the same netlist and replaced it (Die size, "Third outline"; C1, U1 and L1 below).
     - run records ``017_top_port_rows``, ``022_top_outline_study``, ``027_top_third_outline`` and
       ``028_top_third_outline_routed``
   * - A8
     - minor
     - The plan said the north and south edges have no rows, but 4.7 um of rows remain above and below the stream
       column, which is shorter than the bank column. Without them the stated rows give 61.7%, not 59.6%.
     - The plan now names those rows. The floorplan check measures utilization from the rows themselves.
     - floorplan check at 75e5bdd (59.6%)
   * - A9
     - serious
     - No route or clock tree of the center-strip placement stands behind the floorplan. The die grew to 590.76 x
       377.28 um, and the worst clock path from the pin at the middle of the south edge to a corner is about 673 um.
     - The center-strip floorplan now has a tree (registers' mean 551.0 ps, run record 014) and a route with no router
       violation and its GDS (run record 015). The latest sink is 644.5 ps in flat timing, 4.5 ps over, and stays open
       with the outline.
     - run records 014 and 015
   * - A10
     - minor
     - The plan says each bank's readout lands on the east-edge pins beside its row, but output group m comes from bank
       m XOR h, so bank 3 can feed group 4, whose pins stand beside row 0, about 487 um of wire through the gather.
     - Open. Proposed: the gather at the middle of the east strip, within about 360 um of every bank and 175 um of
       every pin, and the sentence corrected.
     - placed timing of the gather (run record 012, -152.7 ps from bank 1)
   * - A11
     - serious
     - The readout change of commit c8c3106 gives 8 edges from the accepting edge to the first beat, but the
       testbench still accepted only 6 or 7, so its first latency probe fails and its back-to-back check expects a
       request 7 edges before the last beat to follow without a gap, where the RTL needs 8.
     - The bench follows the interface specification's 8 edges for both checks (commit 26bbfb5).
     - run ``workload`` (``FIGURE readout_latency_cycles`` 8 at 8a576f0)
   * - A12
     - medium
     - A retransmission waiting for a context under readout may bind 5 cycles before the readout's last beat is seen
       (3 before the change), while the interface said a context is read until its last beat. The data stay right,
       since the banks' last read of the readout comes at least 9 cycles before a new word can reach them, but the
       contract did not say so.
     - The interface specification (Readout) now says a context is read until its last beat's address is sent, 7
       cycles before ``rd_rsp_last``.
     - runs ``order`` and ``random`` (retransmission to a context under readout)
   * - A13
     - minor
     - The claim that the readout paths pass after placement had no run record behind it.
     - Run record ``013_top_held_registers`` places the committed netlist and gives the paths.
     - run record 013
   * - A14
     - minor
     - The plan put the read registers beside each bank's ``rd_`` pins, but nothing in the flow placed them there, and in
       one placement bank 0's read registers stood up to 305 um from its pins.
     - The placement now holds every register that serves only partition pins or ports on the free sites nearest its
       loads through global placement. The column copies of the pick are kept for fanout, and the comment says so.
     - run record 013 (placed positions and timing)
   * - A15
     - minor
     - About 1,140 new top registers (response, mask and read registers) take the clock every cycle, about 1.3 mW in
       their clock pins, while the bank's own output stage is gated by its valid.
     - Open. The bank pipelines keep their gates, and the top has none so far. A gate per bank on the response
       registers, enabled a cycle ahead by the mask pipeline's valid, is proposed once the top's tree is built,
       because gates in the top change the tree's balance.
     - not run
   * - A16
     - minor
     - The plan still gave the top as 101,000 cells, where the build with the readout stages has 103,305 (1,695 under
       the 105,000 ceiling).
     - The plan gives the new count (103,200 at e0d9220, which drops the MAC event's extra register again).
     - synthesis log of e0d9220
   * - C1
     - serious
     - The third outline's clock misses 640 ps. Each partition pin is delayed so that its arrival plus its latency
       meets the top registers' mean, so the slowest partition branch (the streams', 373 um from the root, 139.7 ps of
       latency) sets the mean, and the shorter bank branches give back only about 5 ps. The 152 um trunk hop over
       bank 3 without rows (about 118 ps with a 193 ps edge) adds about 40 ps to today's trunk, so the latest sink
       lands near 635.9 + 40 - 5 = 671 ps.
     - The clock port moves to the south end of the west strip, and the trunk's four inverters stand in the west
       strip's and the center strip's rows, to a root 40 um west of the die centre. The judging adds a clock-tree
       trial with the latest sink at most 640 ps at SS.
     - clock-tree trial of run record ``027_top_third_outline``: latest sink 606.4 ps on placement parasitics (639.5
       ps built); routed, flat at SS, 616.5 ps on the second build of run record ``028_top_third_outline_routed``,
       where the first route of the trial's tree missed at 642.8 ps
   * - U1
     - medium
     - The third outline reaches 60% only by counting 2,087 um2 of thin north and south rows and a west band that stays
       nearly empty or that the placer fills with spread context-table logic. The rows meant for logic are at 65.5%.
       The abutting SRAM rows of the bank fit only if no halo is needed between them.
     - Utilization counts the rows meant for logic. The center strip grows to 58.05 um (215 rows) and the die to
       543.46 x 393.03 um (1.38:1), and the north and south rows are cut to the west strip's ends and one island of
       80 um under the descriptor and MAC event pins. The SRAM's LEF asks for no halo, but its wide M4 supply stripes
       need 0.072 um between the rows, which the bank now keeps.
     - floorplan of run record 027 (58.5% as placement starts, 59.6% of the west and center strips); the bank's
       route with 0 router violations against 8 at 0.024 um
   * - L1
     - medium
     - Adopting the third outline changes the outline that was fixed at the RTL freeze.
     - The plan says so. The third outline is the flow's default, and ``OUTLINE=built`` still builds the first.
     - the plan (Die size); run records 027 and 028
   * - L2
     - serious
     - The third outline as first built, 543.46 x 393.03 um, is 15.75 um taller than the rectangle of 590.76 x 377.28
       um that chip integration reserved at the RTL freeze, so that rectangle does not hold it. The frozen rectangle
       itself is 1.57:1, outside the 1.3 to 1.5 that about 1.4:1 allows.
     - The specification's limit for the top holds the frozen width and height as upper bounds, the die-area goal of
       at most 223,000 um2 and a ratio of 1.3 to 1.5. The north and south margins between core and die go from
       12.96 to 4.32 um, since the banks' 18 um margins already give the edges' wires a lane, and the die becomes
       543.46 x 375.75 um (1.45:1, 204,205 um2), with the same rows as before, and 548.64 x 375.75 um (1.46:1) once
       the stream widens for its issue window of six words.
     - sign-off's die goals; floorplan and routed top of run record ``034_top_outline_fit``

Design review
=============

The plan was reviewed before design work by reading it against the requirements, working concrete cases through it and
recomputing its budgets. Later cases from a second reading of the plan are entered as S1 to S5. Each row gives the
failing case, its severity, the fix now in the plan or the interface specification, and the test or run that covers
it. The runs are those of the top-level testbench (``doc/verification.rst``).

==== ======== ================================================== ================================================== ==========================================
Id   Severity Failing case                                       Fix                                                Covered by
==== ======== ================================================== ================================================== ==========================================
R1   serious  The kit's SRAM models OR each write into the        The project's own macro models replace the word    directed case ``r1_overwrite``
              array and start as X, so 0100 over 0011 reads       on a write; sign-off names them as the macro
              0111 and every combine fails in simulation.         model.
R2   serious  A block that wraps the buffer (BG2, Zc 28, F 64,    The old-valid mask is earlier coverage or what     directed case ``r2_wrap`` (both cases)
              Ncb 1,400, QPSK, E 7,200): row 1 starts in its      rows of this block have already issued; a word is
              second pass, and row 0 later blind-writes the same  written without reading only when neither covers
              words in its first pass.                            any lane.
R3   serious  Counted from the plan's own registers the readout   The record keeps the chain head, one output stage  ``FIGURE readout_latency_cycles``; lanes 0
              took 9 edges, over the limit of 8, and a relay on   and no relay: 6 edges.                             and 127 of the first beat
              one column only would mix beats.
R4   serious  A request for an evicted context found no match     ``rd_rsp_miss`` on one beat with ``last``; a       directed cases ``r4_evicted``,
              and the decoder waited forever; eviction and a      context matching an accepted request is not idle.  ``r4_same_cycle``
              match in one cycle walked reallocated pages.
R5   serious  A core reset alone left the core's table copies at  The core reloads its copies from the ring domain    the reset runs
              reset values, and a ring reset lost packets for     before any ready rises; the ring links have a
              later nodes.                                        ready, low during ring reset.
R6   serious  Two streams writing RV 0 and RV 2 of one context    One writer per context; a new transmission to a    directed cases ``r6_two_streams``,
              dropped or doubled LLRs; a new transmission during  context being read takes a fresh record.          ``r6_new_during_read``
              readout mixed two transport blocks.
R7   serious  A readout accepted one cycle after the last beat    Outstanding words are counted per context; the     directed case ``r7_late_words``
              read stale words still queued in a bank.            coverage is recorded when they reach the write
                                                                  buffers, and the readout waits for it.
R8   serious  Qm 8, E 8,192: every row of a stream started on one The bank index XORs a hash of the group and page.   the workload; case ``r8_in_step``
              bank, giving 8 to 16 LLRs per cycle.
R9   serious  A bank of 160 x 58 um left no room for its scan     Bank and die are sized from a flop count at        first synthesis and placement, measured
              flops and logic at 62%.                             scan-flop size.                                    utilization
R10  serious  The context table spread over thin strips put      The context table and allocator form one block in  placed timing of the match cycle
              700 um of wire into the match cycle.                the spine at the die centre.
R11  serious  1.6 W/mm2 with bumps 50 um apart gave 2.7% drop,    0.5% in the bank and 2.5% in the top, bumps on a   sign-off ``ir`` at both levels
              over the top's share.                               35 um pitch per rail.
R12  serious  RV 2 with filler could not form its lane mask from  The record holds a coverage interval for each RV    directed case ``r12_rv2_filler``
              the key alone.                                      and the filler bounds.
R13  serious  At 8 lanes the map wrapped page 15 onto page 0.     The map, the page count and the beat width follow  synthesis of the 8-lane build if chosen
                                                                  ``LANES``.
R14  medium   The key had gained a code-block index that the      The key is (source, destination, process); a       the specification, Context table
              requirements do not give.                           context holds one circular buffer.
R15  medium   Neighbours clocked at another arrival than our      The integration notes publish our port registers'  flat timing report of port-register
              port registers would shift every budget unseen.     mean arrival, to which neighbours balance.         latency
S1   serious  A readout during a half-received block returned     A readout waits from binding until the block's     directed case ``s1_incomplete_block``
              empty lanes as valid data.                          coverage is recorded; a retransmission waits for a
                                                                  readout in progress.
S2   serious  Neighbours balanced to 640 ps against port          Open: the arrival and the budgets are taken up     flat timing (not yet run)
              registers at 450 ps would lose 190 ps of setup and  with the clock tree.
              break output hold.
S3   serious  A retransmission queued on stream 0 bound after a   A descriptor waits while an earlier one with the   directed case ``s3_order``; message model
              newer transmission on stream 1 and replaced it.     same key is queued or being written.
S4   serious  "Lowest priority" read as the smallest field value  The victim is the largest field value (7 is least  directed case ``s4_priority``
              evicts the most urgent context.                     urgent), then the oldest slot timer.
S5   serious  A ring reset or a table write changed the meaning   A ring reset leaves the core's copies; a table     directed case ``s5_table_flush``; reset runs
              of stored codes.                                    write applies after a flush of every context.
==== ======== ================================================== ================================================== ==========================================

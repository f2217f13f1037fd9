Sign-off of every level
=======================

The sign-off command ran whole on each level: first on the layouts that main held at the start of this work, then on
the partitions with their figures recorded again, and last on the top of 28e873b (the placement of record
``018_top_closure`` with the clock of record ``019_top_clock_study``). Both partitions sign off. The top does not: it
misses setup, its drop is over its share once the partitions' own power is counted, and its levels item failed on the
order of the runs. Each run went beside the other work of the machine, the top at ``-j 10`` and the partitions at ``-j
3``.

First runs
----------

Top of 9989a5f (record ``015_top_first_route``), in 102 minutes::

    PASS  lock size placement design structure grid bench equiv macros coverage crossings gatesim rtl parasitics
          corners power mutants lvs ir routing exceptions constrained clocks sdc drc goals
    OPEN  electrical   port_buffers: 125 ports meet logic with no buffer or pad between
    OPEN  slack        setup/func/SS: -0.06436 ns, u_victim.pair_score_q[3][1] to u_victim.victim_ctx[4]; 534 endpoints
                       hold/func/FF:  -0.047468 ns, llr1_data[33] to u_stream1/llr_data[33]; 163 endpoints
    FAIL  levels       hsb_bank, hsb_stream: no run of its own has judged this GDS
    ERROR record       runs/signoff.csv has no row for umbrail_hsb
    SIGNOFF FAIL umbrail_hsb (not signed off): 26 passed; failed: levels, record; open: slack, electrical

Its figures: coverage 99.64% of lines and 98.82% of branches, mutants 30 of 30 and 16 of 20, static drop 1.65% on
VDD and 1.50% on VSS against the top's 2.5%, 94.9 mW on the workload at TT, DRC clean of every rule that a stock block
keeps (456 of the die's 2,280 windows), clock-pin slew 25.5 ps at TT, port registers within 20.4 ps of their mean.
The top's hold at FF reads -47.5 ps here with every net annotated, where record 015 had -32.5 ps with the trunk's six
nets unannotated.

The partitions' whole runs failed on the record check alone, since their figures had moved since the last record
(bench cycles 14,418 to 21,007 and readout latency 6 to 8 with the top's bench of 8 edges, bank wire length
122,188 to 127,940 um)::

    SIGNOFF FAIL hsb_bank (not signed off): 27 passed; failed: record
    SIGNOFF FAIL hsb_stream (not signed off): 26 passed; failed: record

Partitions
----------

Their figures were recorded again with ``--record`` on the checks that make them (bench, size, placement, routing,
power, slack and exceptions, and for the stream constrained, whose endpoint count differs from the slack check's), and
both ran whole again::

    SIGNOFF PASS hsb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hsb_stream: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Both ran on main at 8c192af. The later change of record 019 touches only the figure that the partitions' abstracts
publish (their models and GDS come out the same), so the top's levels check sees the same GDS and RTL.

========================================== ======================== ========================
Figure                                     hsb_bank                 hsb_stream
========================================== ======================== ========================
setup / hold, worst corner                 +7.7 / +6.7 ps           +15.2 / +6.2 ps
coverage, lines / branches                 100% / 100%              99.8% / 99.7%
mutants, all / control logic               29 of 30 / 18 of 20      30 of 30 / 19 of 20
static drop VDD / VSS (limit 0.5%)         0.42% / 0.38%            0.29% / 0.29%
power on the workload                      55.7 mW                  23.1 mW
DRC, LVS, routing                          pass                     pass
========================================== ======================== ========================

The stream's whole run took 36 minutes (2,178 s to its last item).

Top of 28e873b
--------------

The whole run of the routed top of 28e873b, with ``--record``, went beside a CI run of the same commit and took 86
minutes::

    PASS  lock size placement design structure grid bench macros coverage crossings equiv gatesim rtl parasitics
          electrical corners mutants power lvs routing exceptions constrained clocks sdc drc goals
    OPEN  slack   setup/func/SS: -0.054554 ns, rd_req_valid to u_rd_ctrl.tail_key[13]; 842 of 57714 endpoints miss
                  hold/func/FF:  -0.000136 ns, llr1_data[14] to u_stream1/llr_data[14]; 2 endpoints miss
    FAIL  ir      drop/VDD: 5.1109 % (at most 2.5), 35.8 mV at u_bank7 (471.762, 57.969)
                  drop/VSS: 7.5631 % (at most 2.5), 52.9 mV at u_bank1 (257.826, 248.241)

    FAIL  levels  hsb_stream: no run of its own has judged this GDS
    N/A   record  18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL umbrail_hsb (not signed off): 26 passed; failed: ir, levels; open: slack

The levels check read the partitions' reports as the top's run began, when the stream's passing run had not yet
ended; that run judged the same GDS (the same SHA-256 as the top's view), so the item fails on the order of the runs,
and a top run after both partitions' passing runs would pass it. DRC is clean of every rule that a stock block keeps
(456 of the die's 2,280 windows), LVS traces every wire to the cells' pins, and routing has no open, short or
marker.

The worst setup ends, grouped, from the run's own timing at SS::

    -54.6    28  u_rd_ctrl.tail_key       <-  rd_req_valid
    -50.5     1  u_stream1/llr_valid      <-  llr1_valid
    -47.1    26  u_desc_queue.in_desc     <-  desc_data
    -43.7     2  u_ctx_table.rd_exp       <-  u_ctx_table.rec_key
    -40.6     5  u_xbar.bank_wr_op        <-  u_xbar.last_hot
    -38.2    63  u_ctx_table.o_pages      <-  u_ctx_table.b_walk
    -36.3    61  u_rd_ctrl.stage2_limit   <-  u_ctx_table.mask_len

The input ports lead. Their budgets count from the port registers' mean arrival, and with 5% OCV on about 550 ps of
clock on each side of a boundary path there is no room left in 690 ps (review finding A3). Hold is met everywhere
but on two ``llr1_data`` inputs at FF, by 0.14 ps.

The drop is new. The run of 9989a5f read 1.65% because the partitions had no passing runs then, and their instances
counted only their Liberty power. This time each bank counts with the 55.7 mW of its own run, 542 mW in all, and the
drop reaches 5.11% on VDD at bank 7 and 7.56% on VSS at bank 1 against the top's 2.5%. The streams, whose run had not
passed when the power item ran, still counted at their Liberty power. The same layout read 1.47% and 1.50% in a run
of the drop alone, with the top's own power. The likely cause, not yet checked, is that each bank takes its supply
only where the top's M7 straps cross its M6 pins, which the bank keeps over its lowest 24 um.

Coverage of this RTL is 99.64% of lines and 98.81% of branches, and the mutants are 30 of 30 and 16 of 20 (survivors
100, 103, 104 and 107, as before).

Open
----

* Setup at SS on the input ports and the context table's paths (A3).
* The top's static drop with the partitions' own power.
* Hold at FF, 0.14 ps on two ``llr`` inputs at sign-off and 3.5 ps on the ``rd_rsp_data`` outputs in flat timing.
* The port registers' mean arrival, 544.3 ps against the neighbours' 640 ps, and ``u_bank5``'s balance.

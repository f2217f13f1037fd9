Bank: first placement and first route
=====================================

The bank synthesized to 11,053 cells (2,732 registers) and was placed in a 167.94 x 60.34 um die, at 61.5%
utilization when placement started. The four SRAM pairs fill the core width with their pins facing 8 um channels, and
the logic strip runs along the north edge.

.. image:: img/bank_routed.png
   :width: 600

After placement setup missed by 3.8 ps on one path, from ``read_addr[3]`` through the write-buffer address compare to a
select with 45 loads and the mux into ``stored_word``. A trial clock tree then needed 2,954 hold buffers, 10.8% of the
cell area against the 7% limit. 914 of the 924 scan-in pins that sat within 5 ps of a hold miss were hops of the chain
between branches behind different clock gates, which arrive up to 35 ps apart at FF. The SRAM clock pins (25 fF each),
hung on register leaf nets after the tree was built, made those leaves 40 to 60 ps late.

The chain is now stitched one clock-gate group at a time, and the SRAM clock pins stay on the clock net so that the
tree builder gives each its own leaf buffer.

================================= ================= =================
Figure                            Trial tree         Routed
================================= ================= =================
hold buffers, share of cell area  10.8%             4.70%
setup at SS                       -0.3 ps           +10.5 ps
hold at FF                        +5.6 ps           +7.5 ps
mean clock latency at SS          161 to 177 ps     149.0 ps
skew at SS                        15.8 ps           15.1 ps
detailed-route DRC                                  0
================================= ================= =================

A sign-off run with ``--only`` on slack, electrical, clocks, placement, macros, grid, routing, drc and lvs passed, with
+11.4 ps setup and +6.8 ps hold. The DRC deck ran on 36 of 119 windows. The drop check did not run, because the bank
is tested only inside the top's bench. The flow's own drop analysis read 1.03% on VDD and 0.88% on VSS, over the bank's
0.5% share, so the grid is open. Four global-route edges stay one track over the router's adjusted capacity, on the
west pin edge of sram5, where the readout multiplexers gather bits from sram6 and sram7.

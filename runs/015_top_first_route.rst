Top: first route, GDS and sign-off
==================================

The top now goes the whole way. On the placement of record ``013_top_held_registers`` and the tree of record
``014_top_clock_tree``, global routing leaves 268 gcell edges over its derated capacity, detailed routing ends with no
violation, and the flow writes the merged GDS, all in 6.5 minutes at 8 threads. The layout misses setup by 64.4 ps
and hold by 32.5 ps at sign-off, and its worst sink comes 4.5 ps over the insertion limit. This record gives the
route, flat timing across both levels on the routed parasitics, and the sign-off command's whole run.

.. image:: img/top_first_route.png
   :width: 700
   :alt: the routed top of 9989a5f, with streams in the west column and banks in two columns of four

Route
-----

The stock global route stopped with overflow on earlier floorplans. On this one its last iteration leaves 268 edges
over the derated capacity, at most 4 tracks each, at the junctions of the strips, though no edge is short of real
tracks. The flow now lets it go on to detailed routing (``GLOBAL_ROUTE_ARGS`` with ``-allow_congestion``, with the
reason in ``config.mk``), which clears every marker::

    [INFO DRT-0199]   Number of violations = 34526.      (first iteration of a trial with the same settings)
    ...
    [INFO DRT-0199]   Number of violations = 0.

The first sign-off run found the netlist unreadable: the tree's trunk stages had the same name as their output nets
(``clock_partitions``), which the netlist reader refuses, and the trunk's six nets had no parasitics. Commit 9989a5f
names the nets apart. The layout of 9989a5f is the same as the first one in every other respect (same timing to the
tenth of a picosecond).

Flat timing
-----------

``make flat-timing`` on the routed top with the partitions' routed netlists and SPEF, at 9989a5f:

============================================ ================= =================
Figure                                       SS                FF
============================================ ================= =================
setup WNS                                    -76.8 ps          +86.3 ps
hold WNS                                     -33.3 ps          -38.5 ps
latest sink (limit 640 ps)                   644.5 ps, missed  414.1 ps
skew across both levels (limit 120 ps)       51.3 ps           35.7 ps
mean arrival, top registers                  570.5 ps          361.2 ps
mean arrival, port registers                 570.8 ps          366.9 ps
bank latency in context (published 149.9)    154.5 to 167.2 ps
stream latency in context (published 131.1)  137.0 to 148.0 ps
============================================ ================= =================

Every instance's pin arrival plus its latency stays within 19 ps of the top's mean (the balance limit is 30 ps), but
ten of the twelve instances run more than 10 ps over their published latency, because their clock pins sit mid-edge,
74 to 84 um from the nearest rows, and see 58 to 68 ps edges (record 014). The latest sink is the write-port register
of bank 4 (``g_east_port[4].u_port.out_old[5]``), 644.5 ps against 640.

Sign-off
--------

The whole run (``signoff run signoff/umbrail_hsb.toml -j 4``) was started on the layout before 9989a5f and on the
testbench before it followed the readout's 8 edges. Its items, as far as it went before this record was written::

    PASS  lock, size, placement, design, grid, macros, corners, lvs, constrained, clocks, sdc
    ERROR rtl, structure, crossings, equiv, power, ir   the netlist reader refused the trunk's names (fixed in 9989a5f)
    FAIL  parasitics   6 of 148508 loaded nets have no or partial parasitics: the trunk's nets (fixed in 9989a5f)
    FAIL  electrical   port_buffers: 125 ports meet logic with no buffer or pad between: llr0_ready, llr1_data[102], ...
    OPEN  slack        setup/func/SS: -0.064361 ns, u_ctx_table.u_victim.pair_score_q[3][1] to ...victim_ctx[4];
                         381 of 57714 endpoints miss
                       hold/func/FF: -0.032531 ns, llr1_data[33] to u_stream1/llr_data[33]; 121 endpoints miss
    FAIL  routing      pending/*: nothing fails under the pending row umbrail_hsb:routing: remove the row
    FAIL  bench, ERROR coverage, mutants   the bench of that commit still expected 6 or 7 edges

The drc item was still running on window 173 of 456 when this record was written (about 1.5 windows a minute beside
the other runs of the machine), so the whole run has no verdict here. The windows done so far hold markers of the kit's
deck in classes such as ``V5.M6.AUX.2``, ``V7.M8.AUX.2`` and ``M4.S.5``. The command judges the classes against
those of a stock block only at the end, so whether any of them counts was not seen.

On the layout of 9989a5f the items that the trunk's names had stopped were run again with ``--only`` (their own out
folders)::

    PASS  rtl          6 of 6 items passed, 996 s      (compared with scan_en = 0)
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   port_buffers, as above
    PASS  structure    7 of 7 items passed   after the reserved event and descriptor bits were listed (5e6258d)
    PASS  crossings    8 of 8 items passed   after scan_in was listed as scheme other in func (5e6258d)

equiv, power and ir were not run again. The drop analysis needs the bump feed points of the new die, which c27f37e
writes, and the banks' feed files for the new die were not written again. The testbench of 0c8d124 passes all twelve runs in Verilator, and the sign-off
command's bench and mutant items passed on the bench of 8a576f0 (30 of 30 and 16 of 20 mutants).

Open
----

* Setup -64.4 ps at sign-off: the victim search and the binding engine's page list in the context table, as at
  placement, with clock derate on both sides after the branches part.
* Hold at the ``llr`` inputs: the ports feed the streams across a die margin that has no rows, with a minimum input
  delay of 0, so the hold cells stand in rows 14 um or more away and cost setup on the same nets. The same nets have
  no port buffer, which the sign-off's port_buffers item fails. Rows in the margin beside the streams, or a hold
  budget on the demapper inputs, would serve both.
* Insertion 644.5 ps on one held write-port register, and the partitions' latency in context (record 014).
* The proof of the top's netlist against its RTL: the proof of the placed netlist of 84e89fd gave no answer in 2,047
  seconds at 4 threads.
* Not run: equiv, power, ir and drc to a verdict on the layout of 9989a5f.

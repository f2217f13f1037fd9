Top: extraction check and ECO on routed parasitics
==================================================

The routed top of the record "Top: first route, GDS and sign-off" missed setup by 76.8 ps at SS and hold by 38.5 ps
at FF in flat timing. Before repairing it we checked a worry about its parasitics: flat timing on the flow's SPEF put
the top's registers at a mean of 570.5 ps at SS, and the same timing on the sign-off command's SPEF at 444.1 ps. That
gap turned out to be an artefact of names, and the flow's extraction stands. The top then gets an ECO stage of its own
between routing and the final stage (``flow/scripts/top_eco.tcl``, ``make eco``). On the routed database of 9989a5f
it takes setup from -76.8 to -46.0 ps and routes clean, and it leaves the hold misses at the ``llr`` inputs as they
were, since the floorplan gives their buffers no room. The flow and flat timing ran at 4 threads, the sign-off command
at ``-j 2`` beside the machine's other runs. The ECO and final stages ran at commit 005e312. The ECO wrote the same
database in two runs there and in a third at 41721bb, whose script differs only in the check's messages and case.

Extraction
----------

We timed the routed netlist of 9989a5f flat, in the same script, on each extraction of its layout.

.. list-table::
   :header-rows: 1

   * - Top SPEF
     - Drivers without parasitics
     - Top registers' mean at SS
     - Latest sink at SS
   * - the flow's (final report)
     - 0
     - 570.5 ps
     - 644.5 ps
   * - the sign-off command's, as written
     - 1,433 (the check fails)
     - 444.1 ps
     - 503.1 ps
   * - the sign-off command's, clock nets renamed
     - 0
     - 577.3 ps
     - 647.9 ps

The sign-off's SPEF comes from the layout before 9989a5f, whose clock nets had no ``_out`` suffix
(``clknet_1_0_0_clock_registers`` against ``clknet_1_0_0_clock_registers_out``). Read against the netlist of 9989a5f,
none of the 1,433 nets of the clock tree got parasitics, and the tree was timed without wires. The flat script says
so and fails the run on it::

    unannotated drivers: 1543 listed, 1433 with loads and not constant; 1 partially annotated
    FLAT FAIL: parasitics slow

The sign-off's own timing (450.4 ps) was run on that older layout, where the netlist reader refused the trunk's names.
Its six trunk nets (``clock_root``, ``clock_trunk_0`` to ``2``, ``clock_partitions`` and ``clock_registers``) were
timed without parasitics, which its parasitics item failed at the time. With the nets of the sign-off's SPEF renamed
to the current names, that extraction puts the clock 6.8 ps later than the flow's, not 120 ps earlier.

An extraction of our own from the routed database, with the flow's settings, gives the flow's SPEF again: the same
capacitance on each of the 148,519 nets and the same total resistance to within 0.01%. The database holds the
platform's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), which are the
values that the sign-off command sets before its own extraction, and setting them again changes no net. Only V9
differs (0 in the flow, 6.3 ohm at sign-off), and no signal net reaches it. The total resistance of the two SPEFs
differs by 1.4%. So the extraction hook is left as it was, and the clock arrivals of the earlier records stand.

ECO stage
---------

``make eco`` reads the router's database and constraints and writes ``build/umbrail_hsb/eco.odb``, which the final
stage then copies over the router's result before fill, the final report, the SPEF and the GDS merge. The script
extracts the routed wires, reads the SPEF once per corner, and repairs setup and then hold on them with margins of 10
ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``). It takes the fillers out first, and puts them back after routing. The
repairs do not place the die again. Detailed placement legalizes what they changed, an incremental global route
takes in the touched nets, and detailed routing routes them. The stage fails unless the router's last violation
report is empty and every signal net with two or more pins has wire::

    ECO before: setup WNS -76.8 ps, TNS -16.16 ns; hold WNS -38.3 ps, TNS -3.852 ns
    ECO port buffers: 0 kept, 121 taken out again for setup
    [INFO RSZ-0032] Inserted 2206 hold buffers.
    [INFO DRT-0199]   Number of violations = 1691.      (first pass over the touched nets)
    [INFO DRT-0199]   Number of violations = 0.
    ECO routing: 0 router DRC markers, 0 unrouted nets
    ECO after: setup WNS -46.0 ps, TNS -14.71 ns; hold WNS -38.3 ps, TNS -3.847 ns

The setup repair resized 54 cells. The hold repair added 2,206 buffers and resized 91 cells, for endpoints that met
hold by less than the margin. The whole stage takes about a minute. Its check fails as it should on a route stopped
after its first pass (2,414 markers) and on the reset net stripped of its wire (``make eco-case``).

The ``llr`` inputs run straight from their ports to the stream partitions' pins, and hold repair does not pad such a
net. The stage therefore gives each of them that misses hold a buffer of its own before the repair. On this floorplan
the nearest free row lies east of each stream, 129 um from its pins (stream edge at 127.8 um, rows from 141.9 um),
and a net that runs there and back misses setup by up to 191 ps where it had 118 ps in hand. The stage takes out
each buffer that costs its net setup below the margin, here all 121. It will keep them on a floorplan with rows near
the stream pins.

Results
-------

Flat timing (``make flat-timing``) of the routed top before the ECO (9989a5f, the route of the earlier record) and
after it (final stage of 005e312):

================================================ ================= =================
Figure                                           before            after ECO
================================================ ================= =================
setup WNS, SS                                    -76.8 ps          -46.0 ps
setup TNS, SS                                    -14.25 ns         -12.05 ns
hold WNS, SS                                     -33.3 ps          -31.2 ps
setup WNS, FF                                    +86.3 ps          +84.4 ps
hold WNS, FF                                     -38.5 ps          -40.2 ps
hold TNS, FF                                     -4.289 ns         -4.545 ns
latest sink, SS (limit 640 ps)                   644.5 ps          644.8 ps
top registers' mean arrival, SS                  570.5 ps          570.8 ps
skew across both levels, SS (limit 120 ps)       51.3 ps           51.3 ps
cell area (fill excluded)                        134,683 um2       134,846 um2
hold buffers (limit 7% of cell area)             2.75%             3.49%
router DRC markers                               0                 0
================================================ ================= =================

Setup at SS now misses on the context table's read and victim paths, the readout controller's ``stage2_limit``
and the ``llr_valid`` input of stream 3, whose buffers from the flow's earlier hold repair cost it setup on routed
wires. Hold at FF moved by 1.7 ps on the ``llr`` inputs although the ECO touched none of them. Their input delay
counts from the registers' mean clock arrival, and its reference pin arrives 1.5 ps earlier at FF after the ECO.

Sign-off
--------

``signoff run signoff/umbrail_hsb.toml --only slack,electrical -j 2`` on the DEF and GDS of the final stage after the
ECO, and ``--only slack`` on those of 9989a5f (a copy of the configuration, not committed, named that layout). Both
layouts have all their nets annotated, unlike the sign-off run of the earlier record, which timed the trunk without
wires and read hold at FF as -32.5 ps.

================================= ================================ ================================
Item                              9989a5f                          after ECO
================================= ================================ ================================
setup/func/SS                     -64.4 ps, 534 endpoints, 9.50 ns -43.8 ps, 534 endpoints, 7.95 ns
hold/func/SS                      -26.6 ps, 127 endpoints          -27.0 ps, 120 endpoints
hold/func/TT                      -37.6 ps, 128 endpoints          -38.0 ps, 121 endpoints
hold/func/FF                      -47.5 ps, 163 endpoints          -49.3 ps, 121 endpoints
electrical                        not run                          12 of 13, port_buffers open
================================= ================================ ================================

::

    fail setup/func/SS: -0.043849 ns (at least 0), u_ctx_table.b_walk[2]$_DFFE_PP_/QN to u_ctx_table.o_pages[46]$_DFFE_PP_/D; 534 of 57714 endpoints miss, by 7.953 ns in all
    fail hold/func/FF: -0.049312 ns (at least 0), llr1_data[33] to u_stream1/llr_data[33]; 121 of 57727 endpoints miss, by 5.166 ns in all
    fail port_buffers: 125 ports meet logic with no buffer or pad between: llr0_ready, llr1_data[102], llr1_data[106], llr1_data[107], llr1_data[108] and 120 more

The 121 hold misses left at FF are as many as the ``llr`` inputs that the ECO found short of hold, and its hold
buffers cleared the 42 other endpoints that missed at FF before. The scan_shift mode gives the same figures as func.

Open
----

* Hold at the ``llr`` inputs, -40.2 ps flat and -49.3 ps at sign-off at FF, and the same ports in the sign-off's
  port_buffers item. Rows beside the streams' pins or a hold budget on the demapper inputs would cure both, as the
  earlier record says. The ECO's port buffers stay in once their rows are near enough.
* Setup at SS on the context table and the readout controller, -46.0 ps flat and -43.8 ps at sign-off. The repair
  stops where a further step costs more area than it gains, and sizing alone does not reach these logic depths.
* The latest sink (644.8 ps against 640 ps) and the partitions' latency in context are unchanged. The ECO leaves the
  clock tree alone.
* The flow gate still reads the route stage's log, not the ECO's, for the router's DRC count.
* ``make ci`` does not run ``make eco-case`` yet, and the tools' step table does not list the two new targets.
* The routing check finds nets without any wire. A net whose wire misses one of its pins is left to the router's
  report and to the sign-off's routing and LVS items.
* Not traced: why the sign-off's extraction, with 7% less capacitance in its SPEF over all nets, times the clock 6.8
  ps later than the flow's.

Top: restructured context table, port rows and ECO
==================================================

This record brings three changes together on the top. The
context table, the victim search, the readout controller and the descriptor queue were restructured without changing
any register's value in any cycle, which took the placed top from -27.5 to +1.0 ps at SS. The rows of record
``017_top_port_rows`` give the demapper ports their buffers and hold cells, and the ECO stage of record
``016_top_eco`` repairs the routed database. The top routes clean and meets hold at sign-off, but setup at SS and
three clock targets stay open. Record ``019_top_clock_study`` takes the clock targets further on this placement, and
record ``020_signoff_all_levels`` gives the sign-off of every level.

.. image:: img/top_closure.png
   :width: 700
   :alt: the routed top of 28e873b, with streams in the west column, the band of port rows at the west edge and
         banks in two columns of four

RTL restructures
----------------

Each change was proved equal to the unit before it by the unit proof (``make -f tools/unit_eqcheck.mk``, registers
paired by name), and all five units at 87ac689 against 4d33fd8 again. All twelve testbench runs pass at 87ac689 in
Verilator, and the workload still gives 63.60 and 128.00 LLRs a cycle at a latency of 8.

=========================================================== ==========================================
Change                                                      Paths it shortens
=========================================================== ==========================================
each best-of-four of the victim search compares all six     ``victim_ctx`` and ``quad_score`` from the
pairs at once and picks one-hot (lowest index wins ties)    scores, one compare deep instead of two
coverage pick selects each stream's length one-hot          ``cov_len`` from ``drained_q``
claim and freeing decoded per record                        ``live``, ``retiring``
lookup answer read without the lookup valid                 ``mask_len``, ``rd_last``
retire request compares the chosen index directly           ``retiring`` from ``b_sel_q``
readout limits from the sign of one sum                     ``stage2_limit`` from ``mask_len``
descriptor room worked out ahead of the port                ``desc_ready``
engine's held test takes the readout's bits of the pick     ``o_pages`` from ``b_walk``
=========================================================== ==========================================

Placed on the floorplan of record 013 at 4 threads (the same placement twice)::

    4d33fd8   setup -27.5 ps, TNS -1.19 ns, 133 endpoints; hold +2.3 ps at FF; 103,162 cells
    87ac689   setup  +1.0 ps, TNS 0,         0 endpoints;  hold +2.4 ps at FF; 103,561 cells

The placements between these commits swung from -26 to -88 ps on paths that are mostly wire (east port registers,
the gather, the request and descriptor ports), so +1.0 ps is one placement, not a margin.

Routed, with and without the port rows
--------------------------------------

Both layouts have the new RTL, the ECO stage and the clock aim of 545 ps, at 6 and 5 threads. The ECO lines come from
its log, and flat timing from ``make flat-timing`` on the final database.

=========================================== ============================ ============================
Figure                                      without rows (e9cb971)       with rows (5cd2fe1)
=========================================== ============================ ============================
ECO: setup at SS before / after             -123.7 / -57.1 ps            -104.7 / -58.3 ps
ECO: setup TNS after                        -25.01 ns                    -16.17 ns
ECO: hold after                             -45.1 ps (llr inputs)        +0.5 ps
flat setup at SS                            -56.8 ps, -26.45 ns          -67.3 ps, -22.77 ns
flat hold at SS / FF                        -38.0 ps / not read          +16.7 / -8.2 ps
latest sink at SS (limit 640)               653.3 ps                     682.4 ps
skew across both levels at SS               59.5 ps                      72.5 ps
top registers' mean at SS                   575.9 ps                     584.0 ps
port registers' mean at SS / FF             572.1 / 367.8 ps             575.9 / 374.4 ps
=========================================== ============================ ============================

We kept the rows. Without them the ECO takes out the llr port buffers again for setup, and the llr inputs miss hold
by 45 ps, with port_buffers failing. The worst setup paths of the layout without rows were the input ports
(``llr1_data`` -57.1 ps, ``desc_data`` -50.7 ps, ``rd_req_data`` -49.1 ps), which the port budgets leave with no room
for 5% OCV on about 550 ps of clock on each side (review finding A3).

The clock aim came down from 560 to 545 ps, but the tree stage's own figure was already 546.0 ps before any root
delay, so the aim changed nothing. Routing then adds about 30 ps to the mean and lengthens the clock of some
registers by up to 90 ps (``u_xbar.bank_wr_data[260]`` at 682.4 ps, where the tree stage put every top register at
587 to 593 ps late). That is why the latest sink got worse.

Partition latency in context at SS (flat, midway arrivals)::

    instance   pin arrival   latency   published   offset from the top's mean
    u_bank0    436.0         166.4     149.9       +18.3
    u_bank3    445.5         168.6     149.9       +30.0   (balance limit 30 ps, fails)
    u_bank6    423.2         154.4     149.9        -6.4
    u_stream0  446.1         136.7     131.1        -1.2
    u_stream3  433.6         147.3     131.1        -3.1

Nine of the twelve instances run more than 10 ps over their published latency, as before.

Port buffers and sign-off on this layout
----------------------------------------

The sign-off of the layout of 5cd2fe1 found one port without its buffer, ``desc_valid``, which a repair before the tree
had taken out for setup. The ECO stage now gives every port net that reaches anything but one buffer a buffer back,
ahead of its repairs (commit 8c192af; the two reserved event bits, tied low, keep their tie cells). On that layout
the sign-off run, stopped after its timing items when the clock study was taken in, gave::

    PASS  lock placement size design structure bench grid coverage macros equiv crossings gatesim rtl parasitics
          electrical corners mutants power
    OPEN  slack   setup/func/SS: -0.064098 ns, desc_valid to u_desc_queue.desc_ready; 960 of 57714 endpoints miss

Hold passes in every mode at SS, TT and FF. The worst setup path is the restored buffer's own, and the rest lie in a
plateau of -45 to -55 ps over the input ports, the readout limits, the page list and the crossbar (flat timing on
the same layout)::

    -67.9     1  u_desc_queue.desc_ready  <=  desc_valid
    -58.3     1  u_stream1/llr_valid  <=  llr1_valid
    -52.4    60  u_rd_ctrl.stage2_limit[]  <=  u_ctx_table.mask_start[]
    -52.0    15  u_rd_ctrl.head_key  <=  rd_req_data[]
    -51.4    50  u_ctx_table.o_pages  <=  u_ctx_table.b_walk[]
    -51.4    28  u_desc_queue.in_desc  <=  desc_data[]
    -48.5    10  u_xbar.bank_wr_data  <=  u_xbar.credit_ok[]

A drop analysis of an earlier sign-off run on this layout read 5.1% and 7.6% while the bump feed points were being
written again from a stale floorplan of the A7 trial. With the right points (unchanged, since the M9 stripes stand
where they stood) the drop is 1.47% on VDD and 1.50% on VSS (``--only ir``).

Not run
-------

The A7 outline, a later clock for the streams and a hold budget on the demapper inputs were not tried. DRC and LVS
of this layout were not run, since the clock study replaced it before its sign-off run got there.

Umbrail-HSB integration notes
=============================

Umbrail-HSB meets the demapper, the SCI decoder, the LDPC decoder, the MAC and the register ring at its ports, and
inside it the top meets its twelve partition instances (eight ``hsb_bank`` and four ``hsb_stream``) at their pins.
Chip integration receives the top as a hardened block with its two partitions inside, and with it the views and
figures below: the partition abstracts, the clock arrival that the port budgets count from, flat timing across both
levels, insertion delay and skew for every instance, and power and static drop. Ports and protocols are in the
interface specification, and the plan is in the specification.

Every figure here names the run it comes from. The layouts are those of run F3 on the third outline as it fits the
rectangle fixed at the RTL freeze (run record ``034_top_outline_fit``), built from commit c829cec. Both partitions sign off, the top does
not, so its timing figures are estimates. The SRAM's view is typical only, which the constraints cover with a doubled derate.

Hand-off views
--------------

Each level hands over the same set of views, all in ``build/views``.

================== ============================ =========== ===========================================================
View               File                         Corners     Contents
================== ============================ =========== ===========================================================
GDS                ``LEVEL.gds``                            the routed layout, the top's with both partitions merged in
LEF abstract       ``LEVEL.lef``                            outline, pins and blockages
Liberty            ``LEVEL_CORNER.lib``         SS, TT, FF  timing model from the routed layout, one corner a session
SPEF               ``LEVEL_CORNER.spef``        SS, TT, FF  extracted parasitics of the routed layout
netlist            ``LEVEL.v``                              the routed netlist, scan stitched, without fillers and taps
constraints        ``LEVEL.func.sdc``,                      functional and scan-shift modes, as the level was built
                   ``LEVEL.scan_shift.sdc``
================== ============================ =========== ===========================================================

The Liberty views come from the routed layout with propagated clocks, written with the level's functional constraints
less their ``set_driving_cell`` line. The integrator adds its own driver at every input, the clock included, so a
model that counted ours as well would carry it twice, which once made hold at the top look 23 ps better than flat
timing. Each corner is written in a session of its own, because with several corners loaded the fast view would get
the slow clock-to-output. On the freeze's top (run record ``025_handoff_views``), ``rd_rsp_valid`` comes 671 ps after ``core_clk`` at SS, 506 ps at TT
and 411 ps at FF at the smallest edge and load of its table. ASAP7 has one set of extraction rules, so the three SPEF
files of a level carry the same extraction. The top's Liberty views are written with each partition as its own Liberty
view of the same corner, so they carry the partitions' timing only as far as those models do.

The constraints source ``/opt/signoff/sdc.tcl``, the sign-off command's SDC library, for ``at_mean_arrival``, which
turns each port budget into a delay from the mean clock arrival at our registers once the tree is built. An
integrator's timer without it can use the figures of the section below in its place.

Partition abstracts
-------------------

Each partition has its own clock tree, with one latency figure for all its instances. The figure is the mean over the
partition's flops of the midway between early and late arrival from its clock pin, derates included, as its abstract
measures it with the edge that the top delivers at that pin. The top tree delays each instance's clock pin so that
the pin's arrival plus this figure meets the mean arrival of the top's own registers.

============== ============================== ========================= ======== ======== ========
Partition      Instances                      Figure                    SS       TT       FF
============== ============================== ========================= ======== ======== ========
``hsb_bank``   ``u_bank0`` to ``u_bank7``     latency, flops            145.4 ps 108.2 ps 86.9 ps
``hsb_stream`` ``u_stream0`` to ``u_stream3`` latency, flops            129.3 ps 99.6 ps  83.4 ps
both                                          edge at the clock pin     31 ps    30 ps    28 ps
============== ============================== ========================= ======== ======== ========

The figures are those of the abstracts of F3's partitions (run record ``034_top_outline_fit``). The edge is what the top delivers at each partition's first clock
buffer, where the pin's driver stands across a channel, and it moved the published figure by 8.6 ps at SS against an
ideal edge. The models are written before the edge is applied, so only the published figure depends on it.

One set of port budgets serves all instances of a partition. The top keeps 60% of the period on most inputs and
outputs of a bank or stream partition, and the partition keeps the rest less its 20 ps setup uncertainty. The
partition counts from the mean arrival inside it and the top from its own, and the balance above makes the two equal.
The table gives each group of pins with its share in ``func``. In ``scan_shift`` every pin keeps its share, except
the stream's ``llr_valid``, ``llr_first`` and ``llr_ready``, which keep 60% there. The stream's ``llr_valid`` and
``llr_first``, the bank's ``rsp_*`` and its ``scan_in`` carry a hold reserve of 30, 40 and 25 ps, a negative least
delay that the partition's own hold repair pads, so that the top needs fewer hold cells at those pins. The
specification (section "Port budgets") gives each with its reason.

============== ============================================================ ===== ========== ==========
Partition      Pins                                                         Share Top        Partition
============== ============================================================ ===== ========== ==========
``hsb_bank``   write port (``wr_*`` other than ``wr_credit``), read port    60%   414 ps     256 ps
               (``rd_*``), ``rst_n``, ``cfg_*``, scan
``hsb_bank``   ``rsp_*``                                                    66%   455.4 ps   214.6 ps
``hsb_bank``   ``wr_credit``                                                75%   517.5 ps   152.5 ps
``hsb_stream`` ``llr_data``, ``llr_geom``, bind and done (``bind_*``,       60%   414 ps     256 ps
               ``done_*``), request (``req_*`` other than ``req_grant``),
               scan
``hsb_stream`` ``llr_valid``, ``llr_first``, ``llr_ready``                  64%   441.6 ps   228.4 ps
``hsb_stream`` ``req_grant``                                                68%   469.2 ps   200.8 ps
``hsb_stream`` ``rst_n``, ``core_run``                                      75%   517.5 ps   152.5 ps
both           the pins at 60% in ``scan_shift`` (10 ns period)             60%   6,000 ps   3,980 ps
============== ============================================================ ===== ========== ==========

Clock arrival at the port registers
-----------------------------------

Every port budget of ``core_clk`` counts from the mean clock arrival at our port registers, not from the clock pin.
That mean is taken over the 918 registers that a data port reaches or that drive one (scan and reset ports left out),
each at the midway between its early and late arrival from the ``core_clk`` pin, derates included.

The demapper and the LDPC decoder clock their registers at 640 ps at SS (late, with the 5% derate), 491 ps at TT and
415 ps at FF, and our constraints time the ``llr``, ``rd_req`` and ``rd_rsp`` ports from that edge. The SCI decoder,
the MAC and the ring count from the figures below. On the third outline our port registers arrive earlier than the
demapper's and decoder's registers.

====== ============ ========================= ============================================================
Corner Mean arrival Port registers (midway)   Source
====== ============ ========================= ============================================================
SS     569.6 ps     560.9 to 577.8 ps         flat timing, layout of F3 (run record ``034_top_outline_fit``)
FF     367.3 ps     357.6 to 376.9 ps         flat timing, layout of F3 (run record ``034_top_outline_fit``)
====== ============ ========================= ============================================================

The registers of the ``llr``, ``rd_req`` and ``rd_rsp`` ports, in the top and in the partitions, arrive from 606.0 to
628.3 ps late at SS (mean 617.8 ps), so the latest stands 11.7 ps under the neighbours' 640 ps, and from 385.6 to
407.1 ps at FF against their 415 ps. They hang on the registers' tree. On the outline of the RTL freeze a tree of
their own brought them to 627.1 to 634.8 ps late (run record ``026_top_ports_640``), but on the third outline such a
tree padded the gather with hold cells until routing stalled (run record ``031_closing_third_outline``).
``ring_clk`` ports count from the mean arrival of the ring registers in the same way, which has not been measured
yet.

A budget is the time that the outside may take, after the mean arrival, to launch into an input or to capture from an
output. The rest of the period, less the 20 ps setup uncertainty, is ours. The least delay outside is 0 on every port
but the outputs to the demapper and the decoder (``llr*_ready``, ``rd_req_ready`` and ``rd_rsp_*``). Those neighbours
capture at their own late edge, so an output must hold until that edge, and its least delay is minus the gap between
that edge and our reference register's late arrival. In the top's sign-off of F3 the gap is 31.6 ps at SS, 22.7 ps
at TT and 24.6 ps at FF.

=================================== ====== ============ =============================
Ports                               Edge   Direction    Budget outside
=================================== ====== ============ =============================
``llr*``                            west   in and out   310 ps
``desc_*``                          north  in and out   345 ps
``mac_*``                           north  out          380 ps
``rd_req_*``                        east   in and out   310 ps
``rd_rsp_*``                        east   out          280 ps
``ring_in_*``, ``ring_out_*``       south  in and out   1,600 ps (40% of ``ring_clk``)
``scan_*`` in functional mode       south  in and out   345 ps (50% of the period)
``scan_in[15]``, ``scan_out[15]``   south  in and out   2,000 ps (50% of ``ring_clk``)
every port in ``scan_shift``        all    in and out   4,000 ps (40% of the 10 ns period)
=================================== ====== ============ =============================

Every input is driven from outside by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

Flat timing across both levels
------------------------------

``make flat-timing`` times the routed top with every partition instance as its own routed netlist and extracted
parasitics, at SS and at FF, each in a session of its own, with the top's functional constraints. Unlike the top's
sign-off, which times the partitions through their Liberty views, it sees every path inside a partition in its real
clock context. The figures below are from the flat run on F3's layouts (run record ``034_top_outline_fit``). Like the top's sign-off, flat timing has no crosstalk analysis, and the router's
buffering of nets into and over the partitions against crosstalk is turned off on the top from the clock tree on, so
coupling on the long wires over the partitions is not covered and is left to chip integration.

.. flat-tables: summary

.. generated by flow/scripts/flat_tables.py from build/umbrail_hsb/logs/flat_slow.log and build/umbrail_hsb/logs/flat_fast.log

.. list-table:: Flat timing
   :header-rows: 1
   :widths: 10 15 15 15 15

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - SS
     - -22.3 ps
     - -3.23 ns
     - 20.8 ps
     - 0.000 ns
   * - FF
     - 111.4 ps
     - 0.00 ns
     - 7.9 ps
     - 0.000 ns

.. flat-tables: end

A class is where a path starts and ends: a port, a register of the top's own, or a register inside a partition
instance. The tables give the worst path of each class, with its slack.

.. flat-tables: setup classes

.. generated by flow/scripts/flat_tables.py from build/umbrail_hsb/logs/flat_slow.log and build/umbrail_hsb/logs/flat_fast.log

.. list-table:: Worst setup path of each class
   :header-rows: 1
   :widths: 16 9 33 9 33

   * - Class
     - Slack at SS
     - Worst path at SS
     - Slack at FF
     - Worst path at FF
   * - input to top register
     - -22.3 ps
     - ``rd_req_data[18]`` to ``u_rd_ctrl.rd_lookup_key[18]$_DFF_P_/D``
     - 111.4 ps
     - ``desc_data[51]`` to ``u_desc_queue.desc_ready$_DFF_P_/D``
   * - input to partition register
     - -14.1 ps
     - ``llr3_valid`` to ``u_stream3/accept_left[12]$_DFFE_PP_/D``
     - 133.0 ps
     - ``llr1_valid`` to ``u_stream1/accept_left[12]$_DFFE_PP_/D``
   * - top register to top register
     - -21.7 ps
     - ``u_page_alloc.alloc_page[1]$_DFF_P_/QN`` to ``u_page_alloc.alloc_page[0]$_DFF_P_/D``
     - 231.1 ps
     - ``u_xbar.credit_ok[3]$_DFF_P_/QN`` to ``u_xbar.bank_wr_op[3]$_DFF_P_/D``
   * - top register to partition register
     - 3.9 ps
     - ``u_xbar.slot_valid[1][1]$_DFFE_PP_/QN`` to ``u_stream2/u_issue.out_hot[1]$_SDFF_PP0_/D``
     - 261.1 ps
     - ``u_xbar.slot_valid[0][6]$_DFFE_PP_/QN`` to ``u_stream0/u_issue.win_valid[1]$_SDFF_PP0_/D``
   * - partition register to top register
     - -6.3 ps
     - ``u_bank6/wr_credit$_SDFF_PP0_/QN`` to ``u_xbar.credit_ok[6]$_DFF_P_/D``
     - 203.6 ps
     - ``u_stream0/bind_req$_DFFE_PP_/QN`` to ``u_ctx_table.req_q[0]$_DFF_P_/D``
   * - partition register to partition register
     - 10.4 ps
     - ``u_stream2/blk_cov_len[16]$_DFFE_PP_/QN`` to ``u_stream2/cov_sum[1][15]$_DFFE_PP_/D``
     - 289.6 ps
     - ``u_stream1/u_div_r.held[0]$_DFFE_PP_/QN`` to ``u_stream1/u_div_r.partial[2]$_DFFE_PP_/D``
   * - top register to output
     - -15.7 ps
     - ``u_desc_queue.desc_ready$_DFF_P_/QN`` to ``desc_ready``
     - 126.5 ps
     - ``u_desc_queue.desc_ready$_DFF_P_/QN`` to ``desc_ready``
   * - partition register to output
     - 82.6 ps
     - ``u_stream1/llr_ready$_SDFF_PP0_/QN`` to ``llr1_ready``
     - 211.1 ps
     - ``u_stream1/llr_ready$_SDFF_PP0_/QN`` to ``llr1_ready``
   * - input to output
     - -
     - no path
     - -
     - no path

.. flat-tables: end

.. flat-tables: hold classes

.. generated by flow/scripts/flat_tables.py from build/umbrail_hsb/logs/flat_slow.log and build/umbrail_hsb/logs/flat_fast.log

.. list-table:: Worst hold path of each class
   :header-rows: 1
   :widths: 16 9 33 9 33

   * - Class
     - Slack at SS
     - Worst path at SS
     - Slack at FF
     - Worst path at FF
   * - input to top register
     - 32.5 ps
     - ``rd_req_data[0]`` to ``u_rd_ctrl.second_key[0]$_DFFE_PP_/D``
     - 12.8 ps
     - ``rd_req_data[0]`` to ``u_rd_ctrl.second_key[0]$_DFFE_PP_/D``
   * - input to partition register
     - 40.7 ps
     - ``llr0_valid`` to ``u_stream0/accept_left[12]$_DFFE_PP_/D``
     - 13.6 ps
     - ``llr1_geom[22]`` to ``u_stream1/bind_geom[22]$_DFFE_PP_/D``
   * - top register to top register
     - 29.4 ps
     - ``u_rd_ctrl.stage4_low[80]$_DFF_P_/QN`` to ``u_ctx_table.rec_fe[20][0]$_DFFE_PP_/SI``
     - 10.1 ps
     - ``u_rd_ctrl.stage2_mask[17]$_DFF_P_/QN`` to ``u_ctx_table.rec_fs[16][4]$_DFFE_PP_/SI``
   * - top register to partition register
     - 99.8 ps
     - ``u_core_regs.cfg_expand[387]$_DFF_P_/QN`` to ``u_bank6/magnitude_table[51]$_DFF_P_/D``
     - 45.0 ps
     - ``u_core_regs.cfg_thresh[20]$_DFF_P_/QN`` to ``u_bank0/thresh_table[20]$_DFF_P_/D``
   * - partition register to top register
     - 74.6 ps
     - ``u_bank6/u_readout.rsp_data[78]$_DFF_P_/QN`` to ``u_gather.bank_data[654]$_DFF_P_/D``
     - 22.3 ps
     - ``u_bank6/u_readout.rsp_data[48]$_DFF_P_/QN`` to ``u_gather.bank_data[624]$_DFF_P_/D``
   * - partition register to partition register
     - 20.8 ps
     - ``u_bank2/u_readout.r_mask[5]$_DFF_P_/QN`` to ``u_bank2/u_readout.o_mask[0]$_DFF_P_/SI``
     - 7.9 ps
     - ``u_bank1/wr_in_request[9]$_DFF_P_/QN`` to ``u_bank1/wr_in_request[145]$_DFF_P_/SI``
   * - top register to output
     - 40.8 ps
     - ``u_ctx_table.mac_word[0]$_DFF_P_/QN`` to ``mac_evt_data[0]``
     - 20.3 ps
     - ``u_ctx_table.mac_word[0]$_DFF_P_/QN`` to ``mac_evt_data[0]``
   * - partition register to output
     - 117.8 ps
     - ``u_stream2/llr_ready$_SDFF_PP0_/QN`` to ``llr2_ready``
     - 50.2 ps
     - ``u_stream0/llr_ready$_SDFF_PP0_/QN`` to ``llr0_ready``
   * - input to output
     - -
     - no path
     - -
     - no path

.. flat-tables: end

Setup at SS is missed in five classes, by 6.3 to 22.3 ps. The worst is the readout request's key into the readout
controller's lookup register (-22.3 ps), an input that the queue of three selects by its late leave signal, then
the allocator's own page register (-21.7 ps), the ``desc_ready`` output (-15.7 ps), the ``llr`` valid inputs into the
streams (-14.1 ps) and the banks' write credits into the crossbar (-6.3 ps). The context table's walk of the page
chain, a read of 128 chain links whose depth the RTL must cut, led at -35.6 ps on the layout before (F2). Hold is met
at SS and FF. The setup miss is listed as an open item with its causes (run record ``034_top_outline_fit``).

Insertion delay and skew per instance
-------------------------------------

The same run gives the clock arrival of every sink of ``core_clk``, grouped by the partition instance that holds it
or the top. Earliest and latest sink are late arrivals from the ``core_clk`` port, derates included. The pin arrival
is the midway arrival at the instance's clock pin, and the latency is the mean midway arrival over its flops counted
from that pin, to be compared with the partition's figure above. For the top's own registers the latency is their
mean midway arrival from the port. The last row spans both levels.

.. flat-tables: insertion slow

.. generated by flow/scripts/flat_tables.py from build/umbrail_hsb/logs/flat_slow.log and build/umbrail_hsb/logs/flat_fast.log

.. list-table:: Clock of every instance at SS
   :header-rows: 1
   :widths: 18 12 11 10 8 11 11 9

   * - Registers of
     - Clock pin
     - Pin arrival
     - Latency
     - Sinks
     - Earliest sink
     - Latest sink
     - Skew
   * - top's own registers
     - ``core_clk`` port
     - -
     - 565.9 ps
     - 26,792
     - 605.4 ps
     - 625.2 ps
     - 19.7 ps
   * - ``u_bank0``
     - ``core_clk``
     - 423.5 ps
     - 149.8 ps
     - 2,740
     - 606.8 ps
     - 632.4 ps
     - 25.6 ps
   * - ``u_bank1``
     - ``core_clk``
     - 422.7 ps
     - 149.4 ps
     - 2,740
     - 605.5 ps
     - 631.1 ps
     - 25.6 ps
   * - ``u_bank2``
     - ``core_clk``
     - 419.1 ps
     - 153.0 ps
     - 2,740
     - 605.7 ps
     - 631.2 ps
     - 25.4 ps
   * - ``u_bank3``
     - ``core_clk``
     - 421.6 ps
     - 149.4 ps
     - 2,740
     - 604.4 ps
     - 630.1 ps
     - 25.6 ps
   * - ``u_bank4``
     - ``core_clk``
     - 417.9 ps
     - 150.0 ps
     - 2,740
     - 601.1 ps
     - 626.7 ps
     - 25.6 ps
   * - ``u_bank5``
     - ``core_clk``
     - 418.3 ps
     - 150.7 ps
     - 2,740
     - 602.4 ps
     - 627.9 ps
     - 25.6 ps
   * - ``u_bank6``
     - ``core_clk``
     - 419.3 ps
     - 150.6 ps
     - 2,740
     - 603.2 ps
     - 628.8 ps
     - 25.6 ps
   * - ``u_bank7``
     - ``core_clk``
     - 419.7 ps
     - 150.5 ps
     - 2,740
     - 603.6 ps
     - 629.2 ps
     - 25.6 ps
   * - ``u_stream0``
     - ``clk``
     - 438.4 ps
     - 136.2 ps
     - 7,434
     - 614.0 ps
     - 624.7 ps
     - 10.7 ps
   * - ``u_stream1``
     - ``clk``
     - 441.0 ps
     - 137.2 ps
     - 7,434
     - 617.6 ps
     - 628.4 ps
     - 10.7 ps
   * - ``u_stream2``
     - ``clk``
     - 434.1 ps
     - 136.4 ps
     - 7,434
     - 609.6 ps
     - 620.3 ps
     - 10.7 ps
   * - ``u_stream3``
     - ``clk``
     - 437.0 ps
     - 139.3 ps
     - 7,434
     - 615.8 ps
     - 626.5 ps
     - 10.7 ps
   * - both levels
     - 
     - 
     - 
     - 78,448
     - 601.1 ps
     - 632.4 ps
     - 31.3 ps

.. flat-tables: end

.. flat-tables: insertion fast

.. generated by flow/scripts/flat_tables.py from build/umbrail_hsb/logs/flat_slow.log and build/umbrail_hsb/logs/flat_fast.log

.. list-table:: Clock of every instance at FF
   :header-rows: 1
   :widths: 18 12 11 10 8 11 11 9

   * - Registers of
     - Clock pin
     - Pin arrival
     - Latency
     - Sinks
     - Earliest sink
     - Latest sink
     - Skew
   * - top's own registers
     - ``core_clk`` port
     - -
     - 361.9 ps
     - 26,792
     - 382.0 ps
     - 407.1 ps
     - 25.1 ps
   * - ``u_bank0``
     - ``core_clk``
     - 273.8 ps
     - 90.5 ps
     - 2,740
     - 383.1 ps
     - 403.4 ps
     - 20.3 ps
   * - ``u_bank1``
     - ``core_clk``
     - 266.9 ps
     - 90.2 ps
     - 2,740
     - 375.4 ps
     - 395.7 ps
     - 20.3 ps
   * - ``u_bank2``
     - ``core_clk``
     - 270.2 ps
     - 93.8 ps
     - 2,740
     - 382.9 ps
     - 403.2 ps
     - 20.2 ps
   * - ``u_bank3``
     - ``core_clk``
     - 272.1 ps
     - 90.1 ps
     - 2,740
     - 381.0 ps
     - 401.3 ps
     - 20.3 ps
   * - ``u_bank4``
     - ``core_clk``
     - 266.0 ps
     - 90.5 ps
     - 2,740
     - 375.0 ps
     - 395.3 ps
     - 20.3 ps
   * - ``u_bank5``
     - ``core_clk``
     - 266.5 ps
     - 91.3 ps
     - 2,740
     - 376.3 ps
     - 396.6 ps
     - 20.3 ps
   * - ``u_bank6``
     - ``core_clk``
     - 267.7 ps
     - 91.2 ps
     - 2,740
     - 377.6 ps
     - 397.8 ps
     - 20.3 ps
   * - ``u_bank7``
     - ``core_clk``
     - 268.1 ps
     - 91.1 ps
     - 2,740
     - 377.9 ps
     - 398.1 ps
     - 20.3 ps
   * - ``u_stream0``
     - ``clk``
     - 275.8 ps
     - 89.4 ps
     - 7,434
     - 386.9 ps
     - 398.9 ps
     - 11.9 ps
   * - ``u_stream1``
     - ``clk``
     - 277.6 ps
     - 90.1 ps
     - 7,434
     - 389.6 ps
     - 401.5 ps
     - 11.9 ps
   * - ``u_stream2``
     - ``clk``
     - 275.5 ps
     - 89.5 ps
     - 7,434
     - 386.8 ps
     - 398.7 ps
     - 11.9 ps
   * - ``u_stream3``
     - ``clk``
     - 278.6 ps
     - 92.3 ps
     - 7,434
     - 393.2 ps
     - 405.1 ps
     - 11.9 ps
   * - both levels
     - 
     - 
     - 
     - 78,448
     - 375.0 ps
     - 407.1 ps
     - 32.1 ps

.. flat-tables: end

The limits are 640 ps of insertion on the latest sink and 120 ps of skew across both levels. Each instance must hold
its latency within 10 ps of the partition's figure, and its pin arrival plus latency within 30 ps of the top
registers' mean. On this layout every instance holds both at SS and FF.

Power and static drop
---------------------

Power is the sign-off's figure on the testbench's workload run. The top's figure counts each partition instance at its
own run's power. The static drop limit is 3% of the 0.7 V supply, split into 0.5% inside each partition and 2.5% in
the top, because the drops add.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 10 50

   * - Level
     - Power on the workload
     - Drop on VDD
     - Drop on VSS
     - Source
   * - ``hsb_bank``
     - 55.56 mW
     - 0.38%
     - 0.38%
     - sign-off of F3 (run record ``034_top_outline_fit``)
   * - ``hsb_stream``
     - 24.42 mW
     - 0.32%
     - 0.31%
     - sign-off of F3 (run record ``034_top_outline_fit``)
   * - ``umbrail_hsb``
     - 639.06 mW in all, each partition at its own run's power
     - 2.52%
     - 2.51%
     - sign-off of F3, over the 2.5% limit as the item loads the partitions; ``make check-ir-spread`` reads 0.62%
       and 0.71% on the same layout

The top's drop item loads each partition at the centre column of its pins, a current that no partition draws (run
record ``023_top_drop_spread``). On the die of 375.75 um it reads just over the top's 2.5%, and our own check, which
spreads each partition's power over pieces of its supply pins, reads about a quarter of it. The partitions' drop lies inside them
and adds to the top's.

Building the views
------------------

``make views`` builds every level through its abstract, then writes the top's abstract with the same script
(``flow/scripts/abstract.tcl``) at SS, TT and FF, copies every view into ``build/views``, lists them in
``build/views/VIEWS.tsv`` and checks the list (``flow/views.mk``). The top hands over no latency figure of its own,
because its arrivals come from flat timing. Each row of the list gives the view's level, kind, corner or mode, size and
the commit it comes from. For the layout's views that is the commit at which the level's final stage ran, which that
stage writes into ``build/LEVEL/final.commit``. A level taken from an earlier run is named on the command line
(``VIEW_COMMIT_hsb_bank=8c192af``). For the constraints it is the checkout that copied them. ``make views-check``
fails when a view is missing, empty or of the wrong kind, when it has another size or commit than listed or no known
commit, when the LEF or a Liberty view has other ports than the netlist, or when the folder holds a file that is not
listed. ``make views-check-case`` runs it on two small levels, one whose Liberty view is a LEF, whose SPEF is empty
and whose netlist is missing, and one whose LEF lacks an input, and it must fail on exactly these four.

The flat-timing tables above are written by ``flow/scripts/flat_tables.py`` from the logs of ``make flat-timing``
(``make integration-tables``), so a later run fills them with the same layout. The sizes and times of the freeze's
views are in run record ``025_handoff_views``.

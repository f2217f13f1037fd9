Umbrail-HSB integration notes
=============================

Umbrail-HSB meets the demapper, the SCI decoder, the LDPC decoder, the MAC and the register ring at its ports, and
inside it the top meets its twelve partition instances (eight ``hsb_bank`` and four ``hsb_stream``) at their pins.
Chip integration receives the top as a hardened block with its two partitions inside, and with it the views and
figures below: the partition abstracts, the clock arrival that the port budgets count from, flat timing across both
levels, insertion delay and skew for every instance, and power and static drop. Ports and protocols are in the
interface specification, and the plan is in the specification.

Every figure here names the run it comes from. The top's layout is that of run T9 (run record
``037_top_timing_repairs``), built from commit 04a4fa7 on the third outline. The bank's layout is that of run F3 (run
record ``034_top_outline_fit``, commit c829cec), whose netlist the later changes leave unchanged, and the stream's is
that of run record ``037_top_timing_repairs`` (commit 014c106, with its abstract from df5fe7c). Both partitions sign
off, the top does not, so its timing figures are estimates. The SRAM's view is typical only, which the constraints cover with a doubled derate.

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
``hsb_stream`` ``u_stream0`` to ``u_stream3`` latency, flops            128.7 ps 99.1 ps  83.0 ps
``hsb_bank``                                  edge at the clock pin     31 ps    30 ps    28 ps
``hsb_stream``                                edge at the clock pin     55 ps    51 ps    48 ps
============== ============================== ========================= ======== ======== ========

The bank's figures are those of F3's abstract (run record ``034_top_outline_fit``), and the stream's those of its
abstract in run record ``037_top_timing_repairs``. The edge is what the top delivers at each partition's clock pin.
A bank's pin driver stands across a channel, and its edge moved the published figure by 8.6 ps at SS against an ideal
edge. A stream's pin hangs on a long branch across the west strip, with an edge of 54 to 69 ps at SS, and with the
bank's 31 ps its published figure came 9 to 12 ps under flat timing's. The models are written before the edge is applied, so only the published figure depends on it.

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
SS     574.9 ps     567.4 to 581.9 ps         flat timing, layout T9 (run record ``037_top_timing_repairs``)
FF     368.8 ps     354.1 to 376.3 ps         flat timing, layout T9 (run record ``037_top_timing_repairs``)
====== ============ ========================= ============================================================

The registers of the ``llr``, ``rd_req`` and ``rd_rsp`` ports, in the top and in the partitions, arrive from 605.1 to
627.0 ps late at SS (mean 617.8 ps), so the latest stands 13.0 ps under the neighbours' 640 ps, and from 383.2 to
405.1 ps at FF against their 415 ps. They hang on the registers' tree. On the outline of the RTL freeze a tree of
their own brought them to 627.1 to 634.8 ps late (run record ``026_top_ports_640``), but on the third outline such a
tree padded the gather with hold cells until routing stalled (run record ``031_closing_third_outline``).
``ring_clk`` ports count from the mean arrival of the ring registers in the same way, which has not been measured
yet.

A budget is the time that the outside may take, after the mean arrival, to launch into an input or to capture from an
output. The rest of the period, less the 20 ps setup uncertainty, is ours. The least delay outside is 0 on every port
but the outputs to the demapper and the decoder (``llr*_ready``, ``rd_req_ready`` and ``rd_rsp_*``). Those neighbours
capture at their own late edge, so an output must hold until that edge, and its least delay is minus the gap between
that edge and our reference register's late arrival. In the top's sign-off of layout T9 the gap is 24.2 ps at SS,
18.5 ps at TT and 23.5 ps at FF.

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
clock context. The figures below are from the flat run on layout T9 (run record ``037_top_timing_repairs``). Like the top's sign-off, flat timing has no crosstalk analysis, and the router's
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
     - -112.2 ps
     - -8.56 ns
     - 20.8 ps
     - 0.000 ns
   * - FF
     - 113.5 ps
     - 0.00 ns
     - 1.4 ps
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
     - -71.4 ps
     - ``rd_req_data[18]`` to ``u_rd_ctrl.rd_lookup_key[18]$_DFF_P_/D``
     - 113.5 ps
     - ``rd_req_data[18]`` to ``u_rd_ctrl.rd_lookup_key[18]$_DFF_P_/D``
   * - input to partition register
     - 14.9 ps
     - ``llr3_data[3]`` to ``u_stream3/in_data[3]$_DFFE_PP_/D``
     - 143.5 ps
     - ``llr1_valid`` to ``u_stream1/accept_left[8]$_DFFE_PP_/D``
   * - top register to top register
     - -112.2 ps
     - ``u_page_alloc.release_q[13]$_DFF_P_/QN`` to ``u_page_alloc.alloc_page[1]$_DFF_P_/D``
     - 182.5 ps
     - ``u_xbar.slot_valid[2][5]$_DFFE_PP_/QN`` to ``u_xbar.credit_ok[5]$_DFF_P_/D``
   * - top register to partition register
     - 18.1 ps
     - ``u_xbar.slot_valid[0][0]$_DFFE_PP_/QN`` to ``u_stream3/u_issue.out_hot[6]$_SDFF_PP0_/D``
     - 266.9 ps
     - ``u_xbar.credit_ok[2]$_DFF_P_/QN`` to ``u_stream3/u_issue.win_valid[5]$_SDFF_PP0_/D``
   * - partition register to top register
     - -64.4 ps
     - ``u_bank5/wr_credit$_SDFF_PP0_/QN`` to ``u_xbar.credit_ok[5]$_DFF_P_/D``
     - 217.2 ps
     - ``u_bank5/wr_credit$_SDFF_PP0_/QN`` to ``u_xbar.credit_ok[5]$_DFF_P_/D``
   * - partition register to partition register
     - 8.7 ps
     - ``u_stream2/blk_cov_len[32]$_DFFE_PP_/QN`` to ``u_stream2/cov_sum[2][15]$_DFFE_PP_/D``
     - 282.5 ps
     - ``u_stream2/s_row[0]$_DFFE_PP_/QN`` to ``u_stream2/u_issue.row_hi[4][9]$_SDFFE_PP0P_/D``
   * - top register to output
     - 38.2 ps
     - ``u_gather.rd_rsp_data[598]$_DFF_P_/QN`` to ``rd_rsp_data[598]``
     - 157.3 ps
     - ``u_ctx_table.mac_word[25]$_DFF_P_/QN`` to ``mac_evt_data[25]``
   * - partition register to output
     - -9.7 ps
     - ``u_stream1/llr_ready$_SDFF_PP0_/QN`` to ``llr1_ready``
     - 161.0 ps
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
     - 46.1 ps
     - ``desc_data[52]`` to ``u_desc_queue.in_stream[1]$_DFF_P_/D``
     - 3.6 ps
     - ``rd_req_data[15]`` to ``u_rd_ctrl.slot_key[15]$_DFFE_PP_/D``
   * - input to partition register
     - 29.7 ps
     - ``llr3_valid`` to ``u_stream3/accept_left[12]$_DFFE_PP_/D``
     - 1.4 ps
     - ``llr3_valid`` to ``u_stream3/llr_ready$_SDFF_PP0_/D``
   * - top register to top register
     - 23.9 ps
     - ``u_ctx_table.rec_cov_start[9][17]$_DFFE_PP_/QN`` to ``u_ctx_table.group_q[0][77]$_DFFE_PP_/SI``
     - 6.4 ps
     - ``u_xbar.pick_hot[3][3]$_DFFE_PP_/QN`` to ``u_xbar.pick_hot[0][2]$_DFFE_PP_/SI``
   * - top register to partition register
     - 97.3 ps
     - ``u_core_regs.cfg_expand[171]$_DFF_P_/QN`` to ``u_bank3/magnitude_table[3]$_DFF_P_/D``
     - 40.0 ps
     - ``u_core_regs.cfg_expand[115]$_DFF_P_/QN`` to ``u_bank2/magnitude_table[3]$_DFF_P_/D``
   * - partition register to top register
     - 58.7 ps
     - ``u_stream0/bind_geom[30]$_DFFE_PP_/QN`` to ``u_ctx_table.geom_q[30]$_DFF_P_/D``
     - 35.0 ps
     - ``u_stream0/blk_ctx[4]$_DFFE_PP_/QN`` to ``u_ctx_table.done_ctx_q[4]$_DFF_P_/D``
   * - partition register to partition register
     - 20.8 ps
     - ``u_bank5/u_readout.r_mask[5]$_DFF_P_/QN`` to ``u_bank5/u_readout.o_mask[0]$_DFF_P_/SI``
     - 7.9 ps
     - ``u_bank4/wr_in_request[9]$_DFF_P_/QN`` to ``u_bank4/wr_in_request[145]$_DFF_P_/SI``
   * - top register to output
     - 75.8 ps
     - ``u_ctx_table.mac_word[22]$_DFF_P_/QN`` to ``mac_evt_data[22]``
     - 18.1 ps
     - ``u_ctx_table.mac_word[22]$_DFF_P_/QN`` to ``mac_evt_data[22]``
   * - partition register to output
     - 170.6 ps
     - ``u_stream3/group_buf0[4][6]$_DFFE_PP_/QN`` to ``scan_out[11]``
     - 74.3 ps
     - ``u_stream0/llr_ready$_SDFF_PP0_/QN`` to ``llr0_ready``
   * - input to output
     - -
     - no path
     - -
     - no path

.. flat-tables: end

Setup at SS is missed in four classes, by 9.7 to 112.2 ps. The worst are the page allocator's search for the lowest
free page, into the page that it offers next (-112.2 ps), the ``rd_req_data`` input into the readout controller's
lookup key (-71.4 ps), a bank's write credit into the crossbar (-64.4 ps) and a stream's ``llr_ready`` output
(-9.7 ps). Hold is met at SS and FF. The setup miss is listed as an open item with its causes (run record
``037_top_timing_repairs``).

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
     - 573.4 ps
     - 27,426
     - 609.7 ps
     - 628.7 ps
     - 19.0 ps
   * - ``u_bank0``
     - ``core_clk``
     - 419.5 ps
     - 150.0 ps
     - 2,740
     - 602.4 ps
     - 628.0 ps
     - 25.5 ps
   * - ``u_bank1``
     - ``core_clk``
     - 420.8 ps
     - 150.5 ps
     - 2,740
     - 604.4 ps
     - 629.9 ps
     - 25.5 ps
   * - ``u_bank2``
     - ``core_clk``
     - 422.1 ps
     - 151.0 ps
     - 2,740
     - 606.3 ps
     - 631.8 ps
     - 25.5 ps
   * - ``u_bank3``
     - ``core_clk``
     - 424.6 ps
     - 153.6 ps
     - 2,740
     - 611.6 ps
     - 636.9 ps
     - 25.4 ps
   * - ``u_bank4``
     - ``core_clk``
     - 422.9 ps
     - 150.3 ps
     - 2,740
     - 605.9 ps
     - 631.5 ps
     - 25.5 ps
   * - ``u_bank5``
     - ``core_clk``
     - 423.7 ps
     - 153.8 ps
     - 2,740
     - 610.8 ps
     - 636.1 ps
     - 25.4 ps
   * - ``u_bank6``
     - ``core_clk``
     - 420.5 ps
     - 150.1 ps
     - 2,740
     - 603.3 ps
     - 628.8 ps
     - 25.5 ps
   * - ``u_bank7``
     - ``core_clk``
     - 422.3 ps
     - 150.3 ps
     - 2,740
     - 605.5 ps
     - 631.0 ps
     - 25.5 ps
   * - ``u_stream0``
     - ``clk``
     - 430.5 ps
     - 135.8 ps
     - 7,434
     - 605.7 ps
     - 614.1 ps
     - 8.4 ps
   * - ``u_stream1``
     - ``clk``
     - 440.3 ps
     - 136.2 ps
     - 7,434
     - 616.2 ps
     - 624.7 ps
     - 8.4 ps
   * - ``u_stream2``
     - ``clk``
     - 428.1 ps
     - 135.7 ps
     - 7,434
     - 603.7 ps
     - 612.1 ps
     - 8.4 ps
   * - ``u_stream3``
     - ``clk``
     - 440.8 ps
     - 138.0 ps
     - 7,434
     - 619.6 ps
     - 628.1 ps
     - 8.4 ps
   * - both levels
     - 
     - 
     - 
     - 79,082
     - 602.4 ps
     - 636.9 ps
     - 34.5 ps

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
     - 362.3 ps
     - 27,426
     - 373.1 ps
     - 405.4 ps
     - 32.2 ps
   * - ``u_bank0``
     - ``core_clk``
     - 262.4 ps
     - 90.5 ps
     - 2,740
     - 371.1 ps
     - 391.3 ps
     - 20.3 ps
   * - ``u_bank1``
     - ``core_clk``
     - 263.8 ps
     - 91.0 ps
     - 2,740
     - 373.2 ps
     - 393.4 ps
     - 20.2 ps
   * - ``u_bank2``
     - ``core_clk``
     - 264.8 ps
     - 91.4 ps
     - 2,740
     - 374.6 ps
     - 394.8 ps
     - 20.2 ps
   * - ``u_bank3``
     - ``core_clk``
     - 263.2 ps
     - 94.1 ps
     - 2,740
     - 375.7 ps
     - 396.0 ps
     - 20.2 ps
   * - ``u_bank4``
     - ``core_clk``
     - 261.1 ps
     - 90.6 ps
     - 2,740
     - 369.7 ps
     - 390.0 ps
     - 20.3 ps
   * - ``u_bank5``
     - ``core_clk``
     - 262.5 ps
     - 94.4 ps
     - 2,740
     - 375.2 ps
     - 395.4 ps
     - 20.2 ps
   * - ``u_bank6``
     - ``core_clk``
     - 258.9 ps
     - 90.5 ps
     - 2,740
     - 367.3 ps
     - 387.6 ps
     - 20.3 ps
   * - ``u_bank7``
     - ``core_clk``
     - 260.6 ps
     - 90.7 ps
     - 2,740
     - 369.3 ps
     - 389.6 ps
     - 20.3 ps
   * - ``u_stream0``
     - ``clk``
     - 267.8 ps
     - 90.6 ps
     - 7,434
     - 380.6 ps
     - 391.2 ps
     - 10.6 ps
   * - ``u_stream1``
     - ``clk``
     - 272.5 ps
     - 90.6 ps
     - 7,434
     - 385.6 ps
     - 396.2 ps
     - 10.6 ps
   * - ``u_stream2``
     - ``clk``
     - 267.0 ps
     - 90.4 ps
     - 7,434
     - 379.9 ps
     - 390.4 ps
     - 10.6 ps
   * - ``u_stream3``
     - ``clk``
     - 276.5 ps
     - 92.9 ps
     - 7,434
     - 392.7 ps
     - 403.2 ps
     - 10.6 ps
   * - both levels
     - 
     - 
     - 
     - 79,082
     - 367.3 ps
     - 405.4 ps
     - 38.1 ps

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
     - sign-off of F3's bank with feed points from layout G's grid (run record ``036_top_readout_hold``)
   * - ``hsb_stream``
     - 24.12 mW
     - 0.30%
     - 0.29%
     - sign-off of the stream's layout of run record ``037_top_timing_repairs``
   * - ``umbrail_hsb``
     - 637.87 mW in all (96.91 mW in the top's own cells), each partition at its own run's power
     - 2.52%
     - 2.51%
     - sign-off of layout T9, over the 2.5% limit; ``make check-ir-spread`` reads 0.62% and 0.71% on the same
       layout

The top's drop item loads each partition at the middle of its M6 pins. Only the top's M7 straps reach those pins, a
pair every 10.8 um, so a bank's current runs up to 5.4 um along M6 to a strap of its rail, and the banks whose middle
stands farthest from a strap drop the most. The item reads just over the top's 2.5%, and our own check, which spreads
each partition's power over pieces of its supply pins, reads about a quarter of it (run records
``036_top_readout_hold`` and ``037_top_timing_repairs``). The partitions' drop lies inside them and adds to the top's.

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

Top: input-port registers and the request port
==============================================

The routed top of 28e873b missed setup at sign-off by 54.6 ps on 842 endpoints, and its worst groups were input
ports: ``rd_req_valid`` to ``u_rd_ctrl.tail_key``, ``desc_data`` to ``u_desc_queue.in_desc`` and ``llr1_valid`` into
stream 1 (record ``020_signoff_all_levels``). This run takes the request valid off the key registers, holds the
descriptor queue's input register beside its pins, and lets the ECO stage trade spare hold on the port paths into the
streams for setup. At sign-off the top now misses setup by 67.5 ps on 467 endpoints (TNS -6.72 ns), so the worst
slack is 12.9 ps worse than before while 375 fewer endpoints miss. The worst paths are the four ``llr`` valid ports,
which this layout padded for hold more heavily than the last one. The request ports and the descriptor data into
``in_desc`` meet setup in flat timing, but the descriptor's stream field still misses into ``desc_ready``. Hold and
the electrical items pass at sign-off.

.. image:: img/top_input_ports.png
   :width: 700
   :alt: the routed top of e41cb3a, with streams in the west column and banks in two columns of four

The picture is the flow's ``picture`` rule on the final database of e41cb3a, at 0.75 um a pixel.

Cause
-----

Input delays count from a reference register at the port registers' mean clock arrival. That reference is derated
late and the capturing register early, so about 55 ps of the 360 ps left after a 310 ps budget go to OCV (review
finding A3), and a port register clocked earlier than the reference loses the difference too. In the sign-off run of
28e873b the reference read 604 ps late-derated, and ``in_desc`` and ``tail_key`` captured at about 517 ps
early-derated. Three paths then had nothing to give:

* ``rd_req_valid`` went through the accept AND and its fanout to every ``tail_key`` and ``head_key`` mux, about 280
  ps of buffers.
* ``desc_data`` reached ``in_desc`` through about 190 ps of buffers and no logic. The register loads every cycle, and
  the placer had left it 166 um from its pins on average, 330 um at the most.
* ``llr1_valid`` reached the stream pin through four hold cells. Hold at FF and setup at SS pull against each other
  there, and sign-off missed hold by 0.14 ps at FF on two ``llr1_data`` ends.

Fix
---

* RTL (3c3db52): ``tail_key`` loads whenever ``rd_req_ready`` is high, without ``rd_req_valid``. Ready is registered
  from fewer than two waiting entries, and ``tail_valid_next`` implies ``head_valid_next``, so the tail is empty in
  every cycle that ready is high. ``tail_key`` is read only with ``tail_valid``, by ``head_key``'s mux and as
  ``rd_queued_key``, which the context table gates with ``rd_queued_valid``, so a key loaded without a request is never
  used. An assertion in the RTL (``ifndef SYNTHESIS``, from the first reset on, like the crossbar's) checks that ready
  implies an empty tail. The descriptor queue's input register already loads every cycle and its ``desc_ready`` needs
  the accept, and the ``llr`` ports reach no logic of the top, so nothing else changed.
* Placement (b9d9d36): ``top_hold.tcl`` finds every register whose D input an input port drives through at most three
  buffers or inverters and nothing else, and holds it FIRM on the free site nearest the port's pin through global
  placement, beside the output and partition-pin registers. ``top_resize_pre.tcl`` frees it for the repair with the
  others. The first stage of a synchronizer is left where it is, since it must stay beside its second. On this netlist
  that finds the 51 ``in_desc`` and 2 ``in_stream`` registers (the stream field of ``desc_data``), and nothing else.
* ECO (e41cb3a): where a path from an input port to a partition pin misses setup, its hold cells are taken out from
  the port's end for as long as their delay at FF fits in the hold above the ECO's margin (10 ps), and the last cell
  stays as the port's buffer. The ECO also runs the slew repair with ``scan_en``'s case analysis lifted, because the
  first route of this placement left a BUFx2 driving eight BUFx12f on the scan enable's tree (388 ps of slew at SS
  against 320), which the functional constraints hide from the timer and which failed the electrical item.

Placement
---------

Both placements ran on the netlist of 3c3db52, with the scripts of main and then with the held registers, at 8
threads through ``place-timing`` (estimated parasitics, ideal clocks). The distances come from the placed database,
from the register's centre to its pin's.

=============================================== ====================== ======================
Placed, SS                                      scripts of 125d24a     b9d9d36
=============================================== ====================== ======================
setup WNS / TNS                                 -7.5 ps / -0.042 ns    -0.7 ps / -0.001 ns
endpoints that miss setup                       16                     1
hold at FF                                      +1.1 ps                +1.7 ps
``in_desc`` worst setup slack                   +36.0 ps               +265.8 ps
``in_desc`` and ``in_stream`` from their pins   166.4 um mean, 330.1   16.1 um mean, 18.5 max
cells                                           136,140                135,499
=============================================== ====================== ======================

::

    [INFO FLW-0955] 802 registers held beside the port pins that they serve, 21.3 um from them on average
    [INFO FLW-0956] 53 registers held beside the input pins that feed them, 15.5 um from them on average

The placed misses are inner paths, not ports: the victim search's scores, the page list and a bank credit in the
first run, and one bank's configuration pin in the second. In the routed layout the held registers stand 17.0 um
from their pins on average and 20.4 um at the most, each behind 6 to 9 buffers, most of them hold cells from the
repairs. The data of a register beside its pin gets no wire for hold, and a cell of about 10 ps at FF
costs about 20 ps at SS, which the path now has to spare.

Routed
------

Both layouts ran synthesis through the final stage at 8 threads on the same placement, tree and route (b9d9d36). The
second reran only the ECO stage and the final stage with the ECO of e41cb3a. The sign-off runs are ``signoff run
signoff/umbrail_hsb.toml --only slack,electrical,clocks`` on each final database, 51 and 47 minutes long. The global
route of b9d9d36 ended with 281 edges over its derated capacity, and detailed routing and both ECO routes with no
marker.

================================================= ================= ================= =================
Figure                                            28e873b           b9d9d36           e41cb3a
================================================= ================= ================= =================
ECO, setup at SS before / after                   not read          -87.9 / -88.0 ps  -87.9 / -75.6 ps
flat setup at SS, WNS / TNS                       -55.6 / -16.68 ns -83.6 / -17.08 ns -70.2 / -15.18 ns
flat, endpoints that miss setup at SS             not read          930               756
flat hold at FF                                   -3.5 ps           +6.3 ps           -0.3 ps
sign-off setup at SS, WNS                         -54.6 ps          -76.6 ps          -67.5 ps
sign-off, endpoints that miss / TNS               842 / not read    550 / -7.14 ns    467 / -6.72 ns
sign-off hold at FF                               -0.14 ps          +7.3 ps           +3.9 ps
sign-off electrical                               pass              fail (slew)       pass
sign-off clocks                                   pass              pass              pass
top registers' mean arrival at SS, flat           554.1 ps          565.8 ps          566.1 ps
port registers' mean arrival at SS, flat          544.3 ps          561.6 ps          561.8 ps
latest sink at SS, flat (limit 640 ps)            628.5 ps          635.6 ps          635.9 ps
hold cells, share of cell area                    2.96%             3.58%             3.50%
cells, final (taps, no fill)                      not read          154,866           154,666
================================================= ================= ================= =================

The sign-off of e41cb3a, in its own words::

    PASS  electrical   13 of 13 items passed, 804 s
    OPEN  slack        35 of 36 items passed, 806 s
          fail setup/func/SS: -0.067532 ns (at least 0), llr0_valid to u_stream0/llr_valid; 467 of 57714 endpoints miss,
          by 6.716 ns in all
    PASS  clocks       16 of 16 items passed, 2798 s
    figures: period_ns=0.69 setup_slack_ns=-0.067532 hold_slack_ns=0.003927
    SIGNOFF PARTIAL umbrail_hsb (not signed off): 2 passed; open: slack; not run: lock, design, bench, ...

and of b9d9d36::

    FAIL  electrical   11 of 13 items passed, 948 s
          fail slew/func/SS: 9 pins over; worst load_slew50724/A 0.3877 ns (at most 0.32), rebuffer2854/A 0.3766 ns
    OPEN  slack        35 of 36 items passed, 951 s
          fail setup/func/SS: -0.076582 ns (at least 0), llr1_valid to u_stream1/llr_valid; 550 of 57714 endpoints miss,
          by 7.144 ns in all
    PASS  clocks       16 of 16 items passed, 3038 s

The ECO of e41cb3a::

    ECO before, scan_en free: 14 pins over their slew limit, 0 over their capacitance limit
    ECO hold cells trimmed on port paths that miss setup: 236 ports, {llr0_data[100]:1} {llr0_data[103]:1} ...
    ECO after: setup WNS -75.6 ps, TNS -12.59 ns; hold WNS 10.0 ps, TNS 0.000 ns
    ECO after, scan_en free: 0 pins over their slew limit, 0 over their capacitance limit

The ports of the three groups, flat at SS on the layout of e41cb3a (worst path from each port)::

    rd_req_valid     setup   +14.5 to u_rd_ctrl.rd_req_ready     (28e873b: -54.6 to tail_key at sign-off)
    rd_req_data[3]   setup   +29.3 to u_rd_ctrl.head_key[3]
    desc_data[45]    setup   +16.7 to u_desc_queue.in_desc[45]   (28e873b: -47.1 at sign-off)
    llr1_valid       setup   -60.1 to u_stream1/accept_left[0]   (28e873b: -50.5 at sign-off)

Worst groups after, flat at SS on the layout of e41cb3a (worst slack, endpoints, endpoint and start)::

    -70.2    15  u_stream0/accept_left  <-  llr0_valid
    -67.6    15  u_stream3/accept_left  <-  llr3_valid
    -60.1    15  u_stream1/accept_left  <-  llr1_valid
    -58.8    15  u_stream2/accept_left  <-  llr2_valid
    -56.4    14  u_ctx_table.cov_len  <-  u_ctx_table.dw_len
    -51.9    30  u_rd_ctrl.stage2_limit  <-  u_ctx_table.mask_start
    -51.1    83  u_ctx_table.u_victim.quad_score_q  <-  u_ctx_table.u_victim.score
    -50.3     1  u_xbar.bank_wr_valid  <-  u_xbar.last_hot
    -49.5     1  desc_ready  <-  u_desc_queue.desc_ready
    -41.4     1  u_desc_queue.desc_ready  <-  desc_data

At sign-off the fifth-worst path is ``desc_data[51]``, a bit of the stream field, into ``desc_ready`` at -47.6 ps.
That bit also feeds the held ``in_stream`` register, but its path to the room logic of ``desc_ready`` in the spine
is the longer one.

The ``llr`` valid paths are worse than in 28e873b for two reasons. The repairs left four to six hold cells on each
(``llr0_valid`` has three BUFx4 and a BUFx2, 125 ps at SS), where ``llr1_valid`` had four before. And the port
registers' mean arrival rose with this placement's tree, so the reference reads 616.5 ps late-derated at sign-off,
12.5 ps later than in 28e873b, which every input port loses. Routed, ``llr1_valid`` kept 24.6 ps of hold at FF in the
flow's timing with six cells, and the ECO took one out, which gained 24 ps at SS. The other three had less than one cell's delay above the
margin. The ``llr`` valid ports cannot meet both corners on these budgets by moving hold cells: each gives about 10
ps at FF and costs about 20 ps at SS, and ``llr1_valid`` stands at -60.1 ps at SS with 15.7 ps of hold at FF in flat
timing.

Hold at FF
----------

Sign-off meets hold at FF on both layouts, so the ECO's hold margin for the ``llr`` inputs was not raised. The worst
hold ends at sign-off are ``llr1_data`` inputs at +3.9 ps on the layout of e41cb3a (+7.3 ps on ``llr2_data`` before
the trim), where the flow's timing gives every end at least the 10 ps of the margin. Flat timing meets hold at FF on
the layout of b9d9d36 (+6.3 ps) and misses it by 0.3 ps on one ``rd_rsp_data`` output on that of e41cb3a, where
28e873b missed by 3.5 ps.

Checks of this run
------------------

* The twelve testbench runs pass in Verilator at 3c3db52 (``make bench-verilator``), with 63.60, 128.00 LLRs a cycle
  and a latency of 8 in the workload. The assertion was seen to fail on a scratch copy whose ready came from fewer than
  three waiting entries, in the order, workload and random (seed 2) runs.
* The routed netlist of e41cb3a is proved equal to its RTL by the top's equivalence target (exit 0). ``make -n``
  showed first that the rule rebuilds nothing but the reference and the proof.
* The top's equivalence case first failed at its own set-up: its edit named the AOI21 ``_165160_``, which this
  synthesis does not have, so it changed no line and the rule stopped at its count of changed lines. ``desc_ready``'s
  register is now fed by the AND3 ``_171049_``, and with the case's edit turning that gate into an OR3 (defa3fc) the
  case ends not equivalent at ``desc_ready``, as it must.
* The flow gate on the final stage passes, and the ECO's case fails on both faults as it must::

      umbrail_hsb: macros 12, supply_pins 469614, routed_nets 148497, unloaded_input 11, exception_timed 3,
        unconstrained 14, setup -72.7, hold 9.5, drc 0
      FLOW GATE PASS: umbrail_hsb
      ECO FAIL: 6517 router DRC markers left, see .../eco_case/route_drc.rpt
      ECO FAIL: 1 unrouted nets, such as core_rst_n

Open and not run
----------------

* The ``llr`` valid ports miss setup at sign-off by 56.6 to 67.5 ps and set the top's WNS. They need the port budgets
  of review finding A3 or a stage that the streams register first.
* ``desc_data[51]`` into ``desc_ready`` misses by 47.6 ps at sign-off. Whether holding ``in_stream`` at the pin
  lengthened the port's net to the room logic was not checked.
* ``u_bank7`` runs 10.4 ps over its published latency at SS in flat timing on both layouts (168.9 against 158.5 ps,
  tolerance 10 ps), so flat timing fails that item. Its balance is within 1 ps of the top's mean.
* The placement of main's scripts was not routed on the new netlist, so the RTL change and the held registers were not
  judged apart after routing. Only one route was made of this placement.
* The testbench did not run in the simulator. The sign-off command's bench, coverage, mutants, rtl, equivalence, DRC,
  LVS and drop items, and the rest of the whole run, were not run on these layouts. The scan shift bench and the reset
  check were not run again.
* The scripts that measured the registers' distances, the port paths and the groups above were run from the build
  folder and are not part of the repository.

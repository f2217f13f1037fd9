Closing run: the outputs' hold from the decoder's late edge, and a clean rebuild
=================================================================================

This run closes the round that run record ``032_top_noise_cures`` opened. The top is built from a clean checkout with
the router's buffering for sharper edges off, the stream's 64% budgets, the routed clock tree evened out in the ECO, and
two changes of this run: the response outputs' hold now takes the decoder's late edge, and the repairs from the clock
tree on may spend more area on setup. Both partitions pass their whole sign-off, with the release bars as well
(SIGNOFF PASS). The top routes with no router violation and meets hold, insertion, skew, every instance's latency and
the slew limit in flat timing, but misses setup at SS by 29.1 ps there (TNS -1.68 ns). Its sign-off passes every item
but slack (SIGNOFF OPEN), which misses setup at SS by 23.4 ps and hold at FF by 4.4 ps on the demapper's data pins.

.. image:: img/top_closing_033.png
   :width: 600
   :alt: the routed top of the closing run, with the streams in the west column and four columns of two banks on
         either side of the center strip

The picture is the overview rule (``make -f tools/tools.mk LEVEL=umbrail_hsb overview``) on the final layout of the
closing build below.

Set-up
------

Every trial ran the top at 8 threads, the partitions at 4. RC1 to P2 ran on the partitions of run record
``032_top_noise_cures``. RC4 was built from a checkout of 0943b45 through the route (partitions and top), and RC5 ran
the ECO and the final stage on that route at 37e654d. A clean build of a095e92, from synthesis at every level, then
gave the same final DEF and netlist as RC5, byte for byte, at all three levels. The partitions' release runs ran on
RC5's partitions. The views, flat timing, the own checks, the equivalence proofs and the whole sign-off of every level
ran on the clean build of a095e92, the sign-off at adbd40d, whose design files differ from a095e92's only in an
assertion that synthesis leaves out (the top's synthesized netlist is the same).

======= ============================================================================ ==============================
Trial   Change                                                                       Starts from
======= ============================================================================ ==============================
RC1     ``desc_ready``'s register held beside its pin (commit 975e5db)               synthesis
R2      that hold taken back again (808c1b2)                                         synthesis
P1      R2, and the response outputs' hold from the decoder's late edge              R2's placement
P2      P1, and the repairs' price of speed at 10% of area for 1% of the period      R2's placement
RC4     P2 from a clean checkout (0943b45)                                           synthesis
RC5     RC4, and the ECO's last slew repair with a 5% margin (37e654d)               RC4's route
======= ============================================================================ ==============================

desc_ready held at its pin
--------------------------

Run record ``032_top_noise_cures`` left ``desc_ready``'s register in the center strip, 170 um from its pin, so RC1
held it beside the pin. On a clean build its clock then came 99 ps early against the input's reference, since it
hung on a branch of its own at the north edge, and its input ran 440 um through the center and back. The ECO ended
at -102.7 ps on that path (-89.9 ps before it), so the hold was taken back (R2).

The outputs' hold
-----------------

The specification's port budgets (section "Port budgets") give the response outputs a least delay that takes the
decoder's late edge, so that the decoder's hold is met against its own tree. Run record ``031_closing_third_outline``
had left it out, since about 2,500 hold cells at the east end of the center strip had stalled detailed routing. With
the router's buffering for sharper edges off, P1 puts the move back in (``neighbour_output_min``, about 25 ps at
FF). The route is clean, and the ports' hold is met at SS and FF in flat timing, but the top's hold repair grew from
14,139 to 17,662 cells, and those at the gather pushed its clock pins late, so the latest sink came to 650.1 ps
against the limit of 640.

At the router's default the ECO's setup repair stopped with a third of the rows free and said that further steps
gained less than their price in area. The top's rows start at 60% and nothing else limits its area, so P2 lets the
repairs from the tree on spend up to 10% of area for 1% of the period (``tools/router_settings.tcl``). That brought
the ECO from -32.9 to -29.1 ps, and the latest sink back to 611.4 ps.

=============================================== ================= ================= ================= =================
Top, flat timing unless named                    R2                P1                P2 and RC4        RC5 (closing)
=============================================== ================= ================= ================= =================
ECO, setup at SS after / TNS                     -32.2 / -2.90 ns  -32.9 ps          -29.1 / -1.37 ns  -29.1 / -1.37 ns
ECO, pins over the slew limit after              0                 not read          1                 0
setup at SS / TNS                                -32.2 ps          -39.5 ps          -29.1 / -1.68 ns  -29.1 / -1.68 ns
hold at SS / FF                                  not read / +1.9   not read          +20.9 / +1.7 ps   +20.9 / +1.7 ps
ports' setup at SS (limit 0)                     -10.9 ps          not read          -17.9 ps          -17.9 ps
ports' hold at SS / FF                           outputs untimed   met               +32.9 / +1.7 ps   +32.9 / +1.7 ps
latest sink at SS (limit 640 ps)                 639.9 ps          650.1 ps          611.4 ps          611.4 ps
skew at SS / FF (limit 120 ps)                   not read          not read          39.1 / 44.3 ps    39.1 / 44.3 ps
``u_stream3`` latency against 124.2 ps           134.4 ps          not read          134.2 ps          134.2 ps
hold cells of the top                            14,139            17,662            not read          13,540
=============================================== ================= ================= ================= =================

R2's ``u_stream3`` missed its latency by 0.2 ps over the 10 ps tolerance, and RC5's meets it with nothing to spare
(134.2 ps against 124.2 ps). RC4 rebuilt P2 from a clean checkout and gave the same figures, with one pin 1.2 ps
over the slew limit at SS (``g_east_port[4].u_port.out_mask[8]``'s data pin, 321.2 ps against 320). The ECO's last slew and load repair runs
after the hold repair on the estimated wires of the cells that it adds or moves, and that pin passed there. RC5 gives
that repair a margin of 5% below the limits, and the pin is gone with no change in slack. A second round of repair on
the routed wires (``ECO_ROUNDS = 2``, not kept) gained 0.2 ps and left the pin as it was.

What stays open
---------------

Flat timing of RC5 at SS, worst path of each class that misses:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Path
     - Slack
     - Cause
   * - ``u_ctx_table.b_walk[1]`` to ``u_ctx_table.o_pages[16]``
     - -29.1 ps
     - the walk's read of the 128 chain links, 21 cells and 558 ps of data path, from the center strip to the links at the south end of the west column and up to the north end
   * - ``u_desc_queue.desc_ready`` to ``desc_ready``
     - -20.3 ps
     - the register stands in the center strip, 290 um from its pin at the north edge
   * - ``u_rd_ctrl.rd_req_ready`` to ``rd_req_ready``
     - -17.9 ps
     - the register stands 207 um from its pin
   * - ``llr3_valid`` to ``u_stream3/accept_left[11]``
     - -16.7 ps
     - ``u_stream3`` is the latest instance (606.5 ps mean at SS) against the demapper's 640 ps
   * - ``u_bank4/wr_credit`` to ``u_xbar.credit_ok[4]``
     - -16.5 ps
     - about 300 um from ``u_bank4`` to the crossbar's credit register in the west column
   * - ``desc_data[52]`` to ``u_desc_queue.desc_ready``
     - -11.4 ps
     - the same register, from the north pins

The first is logic depth, and the next step is in the RTL: the walk pointer kept one-hot next to the links, or the
read split over two cycles, which the binding's walk of at most 13 pages can afford. The others are wire length
between a register and its pin or its partition, on a placement that spreads the control logic along the west column.
The global route already named the first path as the worst (-70.6 ps before the ECO).

Sign-off
--------

The partitions' whole runs, on the clean build of a095e92 at adbd40d (``-j 3``, ``--record``), pass, as their release
runs (``--release``) on RC5's layouts did::

    SIGNOFF PASS hsb_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS hsb_stream: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's whole run on the same build (``-j 10``, ``--record``, 74 minutes) leaves slack open::

    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.023392 ns (at least 0), desc_data[51] to u_desc_queue.desc_ready$_DFF_P_/D; 70 of 58150 endpoints miss, by 0.5448 ns in all
            fail hold/func/FF: -0.004419 ns (at least 0), llr0_data[34] to u_stream0/llr_data[34]; 38 of 58163 endpoints miss, by 0.05992 ns in all
            fail hold/scan_shift/FF: -0.004419 ns (at least 0), llr0_data[34] to u_stream0/llr_data[34]; 38 of 58163 endpoints miss, by 0.05992 ns in all
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed        (2.41% on VDD, 2.47% on VSS)
    PASS  drc          3 of 3 items passed
    PASS  levels       2 of 2 items passed
    SIGNOFF OPEN umbrail_hsb (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Power on the workload is 630.30 mW, each partition counted at its own run's power. A first run of the top, made while
the partitions' runs stood in another folder than ``build/signoff``, failed ``levels`` and counted no partition power,
so its figures were not kept.

The sign-off times the partitions by their timing views, so its setup miss differs from flat timing's (-23.4 against
-29.1 ps). Its hold miss lies at the demapper's data pins of ``u_stream0``, where the stream's view at FF asks 50.2 ps
of hold at the pin. In flat timing the same paths meet hold by 1.7 ps at the flop inside, so the view reads them about
6 ps worse. The ECO's own timing read those pins 13 ps better than the sign-off, and most of them have under 10 ps
of setup to spare at SS, so its port trim had taken their hold cells out. A hold reserve of 10 ps on the demapper
inputs in the ECO's hold repair alone (``ECO_DEMAPPER_HOLD_RESERVE``, on RC4's route) left the final report's hold at
those pins where it was (+2.9 against +2.4 ps), since the repair would not pad a path short of setup, and it was not
kept.

Own checks on the clean build of a095e92 (``make flat-timing`` and the checks with ``TOP_NETLIST`` and ``TOP_LAYOUT``
set to the final layout, as ``make signoff`` now passes them)::

    FLAT FAIL: setup slow              setup slow: WNS -29.1 ps, limit 0 ps
    FLAT FAIL: port setup slow         port setup slow: -17.9 ps, u_rd_ctrl.rd_req_ready$_DFF_P_/QN to rd_req_ready
    FLAT PASS: insertion, skew, latency and balance of all twelve instances, port hold, hold, parasitics (SS and FF)
    FLAT PASS: setup fast, port setup fast
    insertion slow: max 611.4 ps at u_stream3/u_align.ring_data[2][76]$_DFFE_PP_/CLK, limit 640 ps
    skew slow: 39.1 ps across both levels, limit 120 ps
    hold fast: WNS 1.7 ps, limit 0 ps
    SCAN CHAINS PASS: 16 chains traced          SCAN PASS (bank, stream and top)
    RESET X PASS (netlist and RTL, each reset alone and both together)
    HOLD AREA PASS: 6.53% (bank), 1.00% (stream), 5.15% (top) of the cell area, limit 7%
    SLVT PASS: 18.8% (bank), 11.8% (stream), 15.4% (top, routed) of the cells, limit 25%
    CHANNELS PASS: 9 channels from 7.968 to 8.100 um, limit 12 um
    FLOORPLAN PASS (top and both partitions, at the start of placement and placed)
    equiv-bank, equiv-stream, equiv-top: EQUIVALENT (exit 0)

Every failing case of ``make check-cases`` failed as it must.

Changes this run made to the checks
-----------------------------------

- Flat timing gives setup at each corner a verdict of its own. It printed setup but judged only hold, so a layout that
  missed setup flat passed the script. On RC5 the new verdict fails at SS.
- The scan chain tracer stopped at a clock inverter (``CKINVDCx20``) that the repairs had put on chain 14 of the routed
  top. It now passes those inverters as it passes the others, and the shift runs on all 16 chains.
- ``make signoff`` ran the own checks on the placed top and stopped at the first that failed. It now passes the routed
  top and runs every check.
- The readout controller's stage 3 assertion compared limits that are unknown on both sides in four-state
  simulation, so every bench run in the simulator ended with an error exit after ``BENCH PASS``. It now compares
  exactly, all twelve runs pass there, and the top's synthesized netlist is unchanged (the verification notes,
  section "Known faults").
- The top's mutant survivors 100, 103, 104 and 107 were analysed again. None changes an output under the specified
  inputs from the check's all-ones start, so no case was added (the verification notes, section "Surviving
  mutants").

Not run or open
---------------

The trials' logs were not kept, only the figures above. P1's hold at SS, skew and stream latency were not read. The
top misses setup at SS and the sign-off's hold at FF on the demapper's data pins (the ``umbrail_hsb:slack`` row), and
the ports' setup at SS against the neighbours' 640 ps (the ``port_arrival`` row). The RTL change for the walk was not
tried. The ``rd_req_ready`` and ``desc_ready`` registers were not moved again, since RC1 showed that a register held
at its pin hangs on a branch of its own. The top's release run (``--release``) was not made, since the release bars
fail every open item.

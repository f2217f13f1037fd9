Top: the setup loss found, the routed tree evened out, and the stream's valid and ready budgets
==============================================================================================

Run record ``031_closing_third_outline`` ended with setup at SS missed by 301.0 ps and its cause not found. This run
found it: the router's repairs buffer every net that runs into or over a partition for sharper edges, against
crosstalk that no limit of the sign-off counts. On the closing placement, with that buffering off from the clock tree
on, the ECO ends at -13.1 ps, and the sign-off's own slack check reads -13.7 ps on 13 endpoints. Evening out the
routed clock tree before the ECO's repairs brings the latest sink under the 640 ps insertion limit, and the stream's
valid and ready ports get a tighter budget for the top's clocking from the demapper's 640 ps.

.. image:: img/top_noise_cures.png
   :width: 600
   :alt: the routed top of trial E4 on the third outline, with the streams in the west column and four columns of two
         banks on either side of the center strip

The picture is the overview rule (``make -f tools/tools.mk LEVEL=umbrail_hsb overview``) on the final layout of trial
E4 below.

Set-up
------

The trials ran on the closing run's top netlist (``build/umbrail_hsb/synth.v`` of 7487e22) and its partitions, each in
a build of its own at 5 threads, with the flow of 1b90b20 and the change named:

======= ======================================================================== ====================================
Trial   Change                                                                   Starts from
======= ======================================================================== ====================================
E1      buffering for sharper edges off from the floorplan on                    floorplan
E3      the same off from the clock tree on                                      the closing run's placement
E4      E3, and the ECO evens out the routed clock trees to 25 ps first          E3's routed database
S1      stream: ``llr_valid`` and ``llr_first`` at 64% of the period (was 60%)   stream synthesis, 4 threads
S2      S1, and ``llr_ready`` at 64% as well                                     stream synthesis, 4 threads
======= ======================================================================== ====================================

The router's summary lines of these runs are kept in ``tools/logs/noise_cures_032.txt``.

The cause
---------

The flow's timing path report of the closing layout (by register, with the share of logic, buffers and wire) showed
the worst paths as long chains of buffers, not of logic: ``b_sel_q[26]`` to ``group_q[3][44]`` in the context table
ran through 13 buffers and 3 gates, 462 ps in buffers and 316 ps in wire, over 358 um. The global route's repair of
the closing run counted 20,295 nets into or over partitions whose edges it wanted sharper and inserted 23,438 buffers;
setup at SS went from the tree stage's -94.9 ps to -668.8 ps before the setup repair, which ended at -131.2 ps. The
ECO's own repair of the same kind added 450 buffers and took the ECO from -154.2 to -284.6 ps. The sign-off has no
crosstalk in its timing and no limit of edge rate beyond the Liberty's and the constraints' slew limits, so this
buffering serves nothing that is judged. The router's settings for the top (``tools/router_settings.tcl``) now turn it
off from the clock tree on.

=============================================== ================= ================= ================= =================
Top, routed, same netlist and partitions         closing (031)     E1                E3                E4
=============================================== ================= ================= ================= =================
buffers of the global route's repair             23,438            569               636               (E3's route)
global route, setup at SS after repair           -131.2 ps         -137.0 ps         -114.3 ps         (E3's route)
ECO, setup at SS before                          -154.2 ps         -89.7 ps          -57.4 ps          -57.4 ps
ECO, setup at SS after / TNS                     -301.0 / -63.68   -60.9 / -3.60 ns  -13.1 / -0.50 ns  -9.5 / -0.22 ns
ECO, hold after                                  +5.3 ps           +0.6 ps           -5.1 ps           +5.8 ps
ECO, pins over the slew limit after              23                0                 0                 0
flat timing, setup at SS                         -301.0 ps         -60.9 ps          -38.5 ps          -34.1 ps
flat timing, hold at FF                          +7.8 ps           not read          -1.3 ps           +5.1 ps
flat timing, latest sink (limit 640 ps)          635.1 ps          650.3 ps          644.4 ps          633.0 ps
flat timing, skew (limit 120 ps)                 57.8 ps           70.4 ps           56.3 ps           38.0 ps
flat timing, port registers' mean at SS          553.8 ps          566.4 ps          559.6 ps          579.8 ps
=============================================== ================= ================= ================= =================

E1 placed without the buffering as well, and its placement ended better than the closing one before the tree (-67.7
against -86.6 ps), but its route ended worse (-137.0 against -114.3 ps), with the readout controller's
``stage2_mask`` to ``stage3_bounds`` left at -60.9 ps. One run of each cannot tell that difference from the spread
between placements, so the flow keeps the placement's own repair as it was and turns the buffering off from the tree
on, as in E3, whose result was the better one.

The sign-off's slack and electrical checks on E3 (``signoff run ... --only slack,electrical``, about 12 minutes at
``-j 4``)::

    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row umbrail_hsb:electrical: remove the row
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.013721 ns (at least 0), desc_data[51] to u_desc_queue.desc_ready$_DFF_P_/D; 13 of 58150 endpoints miss, by 0.05602 ns in all
            fail hold/func/FF: -0.002635 ns (at least 0), llr3_valid to u_stream3/llr_valid; 1 of 58163 endpoints miss
            fail hold/scan_shift/FF: -0.002635 ns (at least 0), llr3_valid to u_stream3/llr_valid; 1 of 58163 endpoints miss

The slew limit holds on every pin, so the electrical row is gone. Of the 13 setup misses, ``desc_data[51]`` to
``desc_ready`` is the worst, then the four ``llr_valid`` inputs at -6.0 to -10.7 ps.

The routed clock tree
---------------------

With the buffering off, the routed tree came later than before: in flat timing at SS E3's latest sink stood at 644.4 ps,
over the 640 ps limit. The builder balances the registers' tree on estimated wires, where the top's registers spread
over 8 ps of late arrival at SS; routed, they spread over 50 ps (594.6 to 644.4 ps). In E4 the ECO first evens out the
routed trees to a skew of 25 ps (``ECO_TREE_MAX_SKEW``, the router's own step in ``tools/router_eco_tree.tcl``), then
repairs as before. Tried alone on E3's ECO database, the step took 76 s and brought the top's registers to 613.5 to
630.5 ps of late arrival in the flow's timing, for 24 ps of setup, which the ECO's repairs then won back (E4's column
above). In flat timing every instance keeps its latency within 10 ps and its balance within 30 ps, the skew falls to
38.0 ps and the port registers come 20 ps nearer the neighbours' 640 ps.

desc_ready and the stream's valid inputs
-----------------------------------------

E4's flat timing leaves two kinds of miss. ``desc_ready``'s register stood in the center strip, 170 um from its pin at
the north edge: its output missed by 34.1 ps and the ``desc_data[51]`` input into it kept 0.3 ps, with two hold cells
of 86 ps on that input's shared wire. It drives the queue's accept logic as well as the pin, so the rule that holds
port registers beside their pins passed it by. The top's placement now holds registers named in
``TOP_PORT_REGISTERS`` beside the output pins that they drive; on the closing run's pin placement the register lands
13.7 um from its pin, and a name that matches nothing stops the hook (``FLW-0907``).

The ``llr_valid`` inputs are timed from the demapper's 640 ps, and inside the stream they pass two hold cells (51 ps)
that the stream's hold reserve of 30 ps asks for, on the path to ``accept_left``. At the stream's own budget of 60%
the stream kept 13.4 ps on that path, which the top's clocking used up. S1 gives ``llr_valid`` and ``llr_first`` 64%
of the period at the top's side, tighter than the locked 60%; S2 gives ``llr_ready`` the same, whose output missed by
2.2 ps in E4's flat timing. The stream's own sign-off slack and electrical checks pass on both:

===================================================== ================= ================= =================
Stream                                                 closing (031)     S1                S2
===================================================== ================= ================= =================
``llr_valid`` to ``accept_left``, inside the stream    205 ps            179 ps            not read
sign-off setup at SS / hold at FF                      +10.5 / +7.6 ps   +6.5 / +0.7 ps    +9.1 / +5.6 ps
sign-off electrical                                    pass              pass              pass
published latency at SS                                126.4 ps          125.6 ps          124.2 ps
===================================================== ================= ================= =================

Both changes go into the next closing run with the pinned thread counts (4 for a partition, 8 for the top), from a
clean checkout.

Not run or open
---------------

The whole sign-off was not run on any trial. E1's flat timing at FF was not read. The port registers stay on the
registers' tree, and the response outputs' hold does not take the decoder's late edge (the ``port_arrival`` row).

Top: an outline near 1.4:1 with the rows moved into the center strip
====================================================================

The built die is 590.76 x 377.28 um, 1.57:1 against about 1.4:1. Its width is fixed by the stream column, the two
bank columns and their wire margins (546.7 um) plus 44 um of rows in the west strip, the spine and the east strip.
Review finding A7 had tried a plain spine and a taller center strip (run record ``017_top_port_rows``). This run
keeps a thin strip of rows in the spine and the west strip instead and moves the rest into the center strip, to see
whether the port registers that A7 left without rows manage with 8 um.

.. image:: img/top_outline_study.png
   :width: 400
   :alt: the placed top of the study, 570.67 x 393.28 um, with the center strip of 46 um between bank rows 1 and 2

Set-up
------

The netlist and flow are those of the RTL freeze (the readout controller's tail key and the input registers held
beside their pins), with the floorplan's row widths given on make's command line and nothing else changed::

    make -f tools/tools.mk LEVEL=umbrail_hsb floorplan place place-timing THREADS=6 \
      TOP_WEST_ROWS_UM=8 TOP_SPINE_ROWS_UM=8 TOP_CENTER_ROWS_UM=46

Result
------

========================================== ======================== ========================
Placed, SS, estimated parasitics           built outline            rows moved
========================================== ======================== ========================
die                                        590.76 x 377.28 um       570.67 x 393.28 um
aspect ratio                               1.57:1                   1.45:1
rows / utilization at the start            28,664 um2 / 60.7%       30,354 um2 / 57.2%
worst setup slack / TNS                    -0.7 ps / -0.7 ns        -291.1 ps / -7.66 ns
worst hold slack at FF                     +1.7 ps                  +9.2 ps
========================================== ======================== ========================

The worst ends, from the stage's timing report::

    mac_evt_data[22] (output)                              -291.1
    u_core_regs.cfg_expand ... /SI                         -294.2   (slew)
    g_east_port.u_port.out_data ... /D                     -246.2
    u_xbar.credit_ok ... /D                                -201.5
    load_slew25325/A and about 40 more buffer inputs       -200 to -210 (slew)

The MAC event registers and the east banks' write ports stand beside their pins in the spine, and 8 um of rows hold
too few of them and their buffers, so the rest went into the center strip as in A7. The crossbar's credits lost the
west strip's rows in the same way. The center strip at 46 um also came out 1,700 um2 larger than its share, since its
rows span the whole core, so utilization fell to 57.2%; a strip of about 43 um would give 60% at about 570.7 x 390.7 um
(1.46:1). That was not placed, because the misses lie in the vertical strips and do not depend on it.

Not run
-------

Only floorplan and placement were run, once, at 6 threads: no clock tree, route, drop or sign-off. The partition feed
points and bump sources were not generated for this outline. The built outline's figures come from the same netlist
placed on the floorplan of record ``018_top_closure``.

Top: readout registers and held boundary registers
==================================================

After record ``012_top_center_strip`` the top placed at -152.7 ps of setup at SS (commit 75e5bdd). The west banks'
lanes reached the gather a cycle too late and the read addresses reached the far banks up to 103 ps late. This run adds
the two register stages that the readout's latency budget left room for, and places every register that only serves
partition pins or ports beside those pins. Placed setup at SS is now -27.5 ps with a TNS of -1.19 ns (commit 84e89fd),
inside the 5% of the period that the trial netlist aims at, and a trial global route leaves 261 gcell edges over the
router's derated capacity (was 1,108).

.. image:: img/top_held_registers.png
   :width: 700
   :alt: the placed top of 84e89fd: streams in the west column, banks in two columns of four, the center strip
         crossing the spine at the die center

Cause
-----

Three kinds of path failed, and each placement moved the blame between them. The readout's two cycles that crossed the
die (bank lanes to the gather, and the context table to the far banks' read pins) had no register on the way. The MAC
event word carried two reserved bits in registers whose inputs were tied, so the placer put them anywhere (one stood in
the east strip, 438 ps from its pin). And the registers that only pass a word from one end of the die to a partition or
a port, such as the write port of an east bank, were put wherever the placer liked along their path::

     0.0    0.0 ^ g_east_port[7].u_port.out_data[83]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)     at x 158 y 337 (west strip)
   ...
    37.4   34.2   86.5  395.7 v rebuffer13173/Y (BUFx6f_ASAP7_75t_SL)
     9.4   54.6  177.3  573.0 v rebuffer13174/Y (BUFx2_ASAP7_75t_SL)
                  8.3  581.3 v u_bank7/wr_data[83] (hsb_bank)                             bank 7 is at the south-east
                            -44.6   slack (VIOLATED)

The binding engine also picked the waiting stream's geometry with a multiplexer whose select came from the state
decode in the center strip and whose data came from registers beside the streams (-164.7 ps to ``b_geom_zc``).

Fix
---

* RTL (c8c3106, e0d9220): a read register beside every bank's ``rd_`` pins and a response register for every bank
  beside the gather, each the same depth for all eight banks, so the readout takes 8 edges, the limit (specification,
  Readout). The lane-mask pipeline carries its mask two stages further. The MAC event's reserved bits are tied. The
  engine picks the stream's geometry into a register every cycle and takes it in ``B_MATCH``.
* Placement (84e89fd): ``top_hold.tcl`` finds every register whose loads are only partition pins or ports (through
  buffers and inverters, the scan chain's next flop left out) and holds it FIRM on the free site nearest the centre of
  its loads. Registers for partition pins are held after the first global placement, before the scan chains are
  stitched, and registers for ports after the pins are placed. ``top_resize_pre.tcl`` frees them again before the
  repair. In this run 2,607 and 802 registers were held, on average 34.1 and 21.3 um from their loads.
* Pins: the readout request pins stand on the east edge just south of the center strip, the response pins across it,
  and the MAC pins just east of the descriptor pins.

Results
-------

=================================== ====================== ======================
Placed, SS, estimated parasitics    75e5bdd                84e89fd
=================================== ====================== ======================
worst setup slack                   -152.7 ps              -27.5 ps
total negative slack                -3.3 ns                -1.19 ns
worst hold slack (FF)               +2.5 ps                +2.3 ps
synthesized cells of the top        101,121                103,162
trial global route, edges over      1,108                  261 (2.8% of the die
derated capacity                                           above 100%)
=================================== ====================== ======================

The worst endpoints of 84e89fd (grouped by register, from the placed database)::

    -27.5    77  u_ctx_table.o_pages  <=  u_ctx_table.b_walk[]
    -14.9     2  u_xbar.bank_wr_data  <=  u_xbar.last_hot[][]
    -13.6     5  u_ctx_table.u_victim.victim_ctx  <=  u_ctx_table.u_victim.pair_score_q[][]
     -9.6    15  u_rd_ctrl.stage2_limit[]  <=  u_ctx_table.mask_len[]

Every readout, write-port, MAC and binding path now passes. The run repeats exactly at 8 threads (placed twice). One
trial with the response pins spread over 120 um at twice the pin pitch gave -41.9 ps (one crossbar credit path) and 245
edges of overflow, so the settings of this record stay.

.. image:: img/top_held_registers_congestion.png
   :width: 600
   :alt: gcells over capacity in the trial global route: short vertical runs in the west strip beside bank 2, where
         the spine meets the center strip, and at the gather

Not run
-------

The clock tree, routing and sign-off of this placement. The testbench was run on the RTL of e0d9220 only in a scratch
copy whose latency check accepted 8 edges (all twelve runs pass in Verilator, ``readout_latency_cycles`` 8,
``combine_llrs_per_cycle`` 63.60, ``readout_llrs_per_cycle`` 128.00). The bench that lands checks the interface
specification's 8 edges on its own.

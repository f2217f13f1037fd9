Sign-off of every level at the RTL freeze
=========================================

This record holds the whole sign-off runs of the RTL freeze (983d5bd): both partitions, then the top of record
``021_top_input_ports``. Both partitions sign off. The top passes every check but two, setup at SS and the drop item,
and both stand in ``signoff/pending``. Its first whole run failed the levels check on the order of the runs, and the
second, after the partitions had run again, gave the verdict below.

.. image:: img/top_input_ports.png
   :width: 400
   :alt: the routed top of the RTL freeze

Partitions
----------

The partitions' own RTL and layouts are those of 8c192af, but each one's bench runs the whole top around it, so the
change of the readout controller is part of what their runs judge. Their runs of the morning (on 125d24a) passed, and
both ran whole again on the freeze::

    SIGNOFF PASS hsb_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS hsb_stream: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

========================================== ======================== ========================
Figure                                     hsb_bank                 hsb_stream
========================================== ======================== ========================
setup / hold, worst corner                 +7.7 / +6.7 ps           +15.2 / +6.2 ps
coverage, lines / branches                 100% / 100%              99.8% / 99.7%
mutants, all / control logic               96.7% / 90%              100% / 95%
static drop (limit 0.5%)                   0.42%                    0.29%
power on the workload                      55.69 mW                 23.09 mW
bench: combine, readout, latency           63.6, 128, 8             63.6, 128, 8
DRC, LVS, routing                          pass                     pass
========================================== ======================== ========================

Top, first run
--------------

The first whole run went with ``--record`` (its figures are in ``runs/signoff.csv`` since 74376d2) and began once the
partitions' morning runs had passed::

    FAIL  levels       0 of 2 items passed, 0 s
          fail hsb_bank: build/signoff/hsb_bank/report.json says PASS, but changed since: rtl/hsb_rd_ctrl.sv
          fail hsb_stream: build/signoff/hsb_stream/report.json says PASS, but changed since: rtl/hsb_rd_ctrl.sv
    SIGNOFF FAIL umbrail_hsb (not signed off): 26 passed; failed: levels; open: ir, slack

The partitions' runs had judged the readout controller as it stood before the freeze. Every other item came out as in
the second run.

Top, second run
---------------

The second whole run began after both partitions' runs on the freeze had passed, and took 68 minutes at ``-j 12``::

    PASS  lock placement size structure design grid bench macros equiv crossings coverage gatesim rtl parasitics
          electrical corners power mutants lvs routing exceptions constrained clocks sdc drc levels goals record
    OPEN  slack   fail setup/func/SS: -0.067532 ns (at least 0), llr0_valid to u_stream0/llr_valid; 467 of 57714
                  endpoints miss, by 6.716 ns in all
    OPEN  ir      fail drop/VDD: 5.1107 % (at most 2.5), 35.8 mV at u_bank7 (471.762, 57.969)
                  fail drop/VSS: 7.5623 % (at most 2.5), 52.9 mV at u_bank1 (257.826, 248.241)
    SIGNOFF OPEN umbrail_hsb (not signed off): 28 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt,
    faults

Both open items are listed. The levels check now finds both partitions' passing runs on the same GDS and RTL, and the
record check finds the figures that the first run wrote.

========================================== ==================================================
Figure                                     umbrail_hsb
========================================== ==================================================
setup at SS / hold at FF                   -67.5 ps (467 endpoints, TNS -6.72 ns) / +3.9 ps
coverage, lines / branches                 99.64% / 98.81%
mutants, all / control logic               100% / 80% (survivors 100, 103, 104 and 107)
power on the workload                      633.4 mW, each partition at its own run's power
static drop, item / spread check           5.11% and 7.56% / 1.81% and 1.91% (VDD and VSS)
DRC, LVS, routing                          pass (DRC on 456 of the die's 2,280 windows)
synthesized cells / wire length            102,934 / 2.87 m
========================================== ==================================================

The spread check (``make check-ir-spread``) ran on the power table of the first run, on the same layout::

    drop VDD: 1.806% (12.6 mV) at clkbuf_6_41__f_clock_registers_out (570.3480, 167.6700), 243031 pins, limit 2.5%
    drop VSS: 1.912% (13.4 mV) at clkbuf_6_41__f_clock_registers_out (570.3480, 167.9400), 243031 pins, limit 2.5%
    IR SPREAD PASS

With the pins whole it reads 4.99% at ``u_bank7`` and 7.27% at ``u_bank0``, as the item does.

Open and not run
----------------

* Setup at SS, 67.5 ps on the ``llr`` valid ports and then inner paths of the context table and the readout
  controller (``signoff/pending``, review finding A3).
* The drop item, a fault of the item's model (``runs/023_top_drop_spread.rst``), with the spread check standing in.
* Flat timing's hold at FF (-0.3 ps on one ``rd_rsp_data`` output) and ``u_bank7``'s latency (168.9 against 158.5 ps),
  own checks in ``signoff/pending``.
* The outline, fixed at the freeze at 1.57:1.

Top: static drop with the partitions' power spread over their pins
==================================================================

The whole sign-off of the top of 28e873b failed its drop item at 5.11% on VDD (at ``u_bank7``) and 7.56% on VSS (at
``u_bank1``) against the top's 2.5%, once each bank counted with its own run's 55.7 mW (run record
``020_signoff_all_levels``). That record guessed that the banks' supply pins covered only their lowest 24 um. They
do not: the bank's LEF has 11 M6 rectangles for each rail from y 1.45 to 56.12 um of its 60.34 um, each across the
whole 165.8 um of the bank.

.. image:: img/top_closure.png
   :width: 400
   :alt: the routed top of 28e873b, whose drop this record reads

Cause
-----

The item's own files of that run (``ir/VDD.voltage.csv`` and ``ir/VDD.current.csv``, and the same for VSS) show how
its solver loads a partition. The voltage file holds one node for each partition instance, for ``u_bank7`` at
(471.762, 57.969), which is the bank's centre column (origin at x 387.792, 167.94 um wide) and the middle of its 11
VDD rectangles. In the current file every one of those rectangles carries current from x 471.762: 3.7 to 8.1 mA east
over 2.2 um of M6 to the M7 strap at 473.96, and 1.7 to 2.4 mA west over 8.6 um to the strap at 463.16, together 78.8
of the bank's 79.6 mA (55.7 mW at 0.7 V). At 0.38 ohm a square, the 2.2 um stub of 0.288 um M6 is about 2.9 ohm, so
about 23 mV of the 35.8 mV sit there. On VSS the west banks' centre (x 257.826) lies 5.3 and 5.5 um from the nearest
straps, which is why VSS is worse, while their VDD is nearly clean because a VDD strap runs 0.13 um from the centre.

A bank does not draw its current at its centre column. Its cells and SRAMs draw it all along those rectangles through
its own grid, whose drop the bank's own sign-off judges (0.42% on VDD, 0.38% on VSS). The item therefore charges the
top with a load that no partition draws. The drop is a fault of the item's model, so its pending row begins with
``tool:``, and a check of our own stands in.

The same run also counted the four streams at 0 mW, not at their Liberty power as record 020 says: their typical
Liberty views carry no power, and the streams' own run had not passed when the top's power item ran. The 541.8 mW
were the top's 96.3 mW and 8 x 55.7 mW.

Stand-in check
--------------

``make check-ir-spread`` (``flow/checks.mk``, ``flow/scripts/ir_spread.tcl``) runs the same solver in OpenROAD on the
top's final DEF. It feeds both rails at the bump points of ``signoff/umbrail_hsb.bumps.toml`` on M9 at 0.7 V, with the
platform's resistances for M1 to M7 and the extraction rules' for M8 and M9. Each partition instance counts with its
own run's power from ``runs/signoff.csv`` (55.69 mW a bank, 23.09 mW a stream), and each of its supply rectangles is
cut into pieces of 2.7 um, each a supply pin of its own, so that the solver shares the power evenly over 737 nodes a
bank. Pieces within one pin did not serve: the solver joins all shapes of a pin into one node, and only the pieces
beside vias carried current. The top's own cells count at the power that the sign-off's workload table gives them.
The check fails above 2.5% on either rail, and when a file, a figure or its verdict is missing.

==================================================== =========== =========== ==========================
Layout of 28e873b                                    VDD         VSS         worst at
==================================================== =========== =========== ==========================
sign-off drop item, pins whole (541.8 mW)            5.11%       7.56%       ``u_bank7``, ``u_bank1``
own check, pins whole, as the item counted the power 4.99%       7.27%       ``u_bank7``, ``u_bank1``
own check, power spread (634.2 mW)                   1.61%       1.84%       a leaf clock buffer at
                                                                             (570.5, 204.4)
failing case: the die's centre column of bumps only  79.4%       76.6%       fails, as it must
==================================================== =========== =========== ==========================

::

    drop VDD: 1.608% (11.3 mV) at clkbuf_leaf_975_clock_registers_out (570.4560, 204.3900), 240284 pins, limit 2.5%
    drop VSS: 1.839% (12.9 mV) at clkbuf_leaf_975_clock_registers_out (570.4560, 204.6600), 240284 pins, limit 2.5%
    IR SPREAD PASS

With the pins whole the check comes within 0.9 and 2.0 mV of the item, so the set-up matches it. In the spread run
the banks' worst pieces drop 5.9 to 9.0 mV on VDD and 7.9 to 11.5 mV on VSS, the streams 3.7 to 4.5 mV, and the
worst point lies in the east strip's leaf clock buffers. The run takes about 2.5 minutes at one thread in 2.1 GB.

Open and not run
----------------

* The item itself still fails, and its row stays in ``signoff/pending``.
* The check reads the top's cell power from the sign-off's power table. Without the table it shares the top's 96.3 mW
  by Liberty power at an input activity of 0.1, and then fails at 4.65% on VDD and 5.06% on VSS in the east end of
  the center strip, where the readout's registers stand close together. The drop there is spread over the whole
  stack (halving M1 and M2, V2 to M5 or M6 to M9 removes 4.0, 6.4 and 7.6 mV). The grid was not changed for it.
* The small gap to the item with whole pins (34.9 against 35.8 mV on VDD) is not explained.
* Current density, corners other than typical, and the bank's own drop on top of the top's were not judged. The even
  spread is a model too: the bank's real draw follows its cells.
* The router's own solver cannot show the item's figures: it shares a block pin's current over the pin's shapes by
  itself and read 1.67% with whole pins, so the check runs in OpenROAD.

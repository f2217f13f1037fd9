Top: rows for the llr port buffers in the west margin
=====================================================

The four stream partitions stood flush with the core's west edge, and their 169 west pins each (the
demapper's ``llr`` ports) faced the 12.96 um die margin, which held no rows. The flow therefore took
the port buffers of these ports out again, and the hold cells of the same nets stood 14 um or more
away, on the far side of the streams' halo. The first routed top (run record
``015_top_first_route``) failed the sign-off's port_buffers item on 125 ports and missed hold at FF
by 32.5 ps on 121 ``llr`` endpoints. This run gives those cells rows beside the pins. Every port now
has its buffer, and the ``llr`` hold miss at FF is down to 23.5 ps on 68 endpoints, but the top's
own setup at SS came out worse in this placement.

.. image:: img/top_port_rows.png
   :width: 400
   :alt: the routed top of 9e64f7e beside the west pins of stream 1: the edge lane with the port
         wires, the band of rows with port buffers and hold cells, and the stream's outline

Fix
---

* The core now reaches 5.4 um into the west margin (``TOP_BAND_UM``). Beside the span of each
  stream's west pins (y 8.0 to 36.3 um in the stream) the floorplan adds rows of 3.24 um
  (``TOP_BAND_ROWS_UM``) with a tap at each end, which end 2.16 um short of the stream
  (``TOP_BAND_GAP_UM``), so that the router reaches the pins. That gives 420 rows, and 7.56 um of
  the margin stay a lane for the wires from the edge pins. The partitions keep their places on the
  die.
* The vertical straps of the grid (M5, M7, M9) are offset by the band's width, so that every strap
  stays where it was on the die. The band takes an M5 pair of the same lattice, and its M6 straps
  run over the stream to the M7 straps, as before. The M7 and M9 straps were checked in the
  floorplan's DEF to stand where they stood, but ``make top-bumps`` was not run again.
* The port buffers stay. ``top_resize_pre.tcl`` moves each buffer between a port and one partition
  pin to the free site nearest that pin, which for the ``llr`` ports lies in the band (678 buffers,
  3.4 um from their pins on average). The hold repair after the tree puts its cells there too.
* The floorplan check lets rows and cells stand in the band. West of the west column its keep-out is
  the band's gap instead of the 14 um halo. A case with a buffer in that gap
  (``tests/cases/floorplan_band_gap``) must fail the halo item, and for that reason alone.

The first band ran along the whole height of each stream. The tree builder then put the last buffer
of each stream's clock in the band, 57 um from the clock pin in the middle of the stream's north
edge, and ran the partitions' tree up and down it. The top registers' mean arrival rose to 737.6 ps
at SS. A band that reached 4.32 um past the pins stood 70.6 um from the clock pin of the stream
below, nearer than the west strip (73.8 um). The builder then went over to hops of about 68 um for
every tree, with paths 16 to 19 cells deep, and the mean arrival rose to 787.2 ps. With rows only
beside the pins (75.0 um from the nearest clock pin) the trees came out as before, with the
partition pins' tree at 219.4 to 249.8 ps (``tools/logs/clock_tree_017.txt``)::

    [INFO FLW-0935] mean arrival of the top's registers at slow: 548.2 ps

Results
-------

The baseline is the placement of run record ``013_top_held_registers`` (placed again at 4 threads
at 4d33fd8, to the same setup and hold figures) and the routed layout of 9989a5f (run record 015).
The new figures are the layout of 9e64f7e, built at 4 threads, and its sign-off run with
``--only electrical,slack``.
Placed timing has ideal clocks, so its ``llr`` figures do not show the hold that the tree brings.

============================================== ======================== ========================
Figure                                         before                   9e64f7e
============================================== ======================== ========================
utilization at the start of placement          61.3%                    60.5%
placed setup at SS, WNS / TNS                  -27.5 ps / -1,188.6 ns   -116.1 ps / -454.1 ns
placed ``llr`` inputs, setup SS / hold FF      +146.5 / +29.8 ps        +119.5 / +41.2 ps
trial global route, edges over capacity        261                      507
global route after repair, edges over          268                      5,037
detailed route                                 0 violations             0 violations
hold cells, share of cell area                 2.75%                    3.65% (9,988 cells)
sign-off port_buffers                          125 ports fail           pass
sign-off setup at SS                           -64.4 ps, 381 ends       -121.2 ps, 827 ends
sign-off hold at FF                            -32.5 ps, 121 ends       -23.5 ps, 74 ends
``llr`` setup at SS                            missed, not recorded     -20.3 ps, 10 of 676 ends
``llr`` hold at FF                             -32.5 ps, 121 ends       -23.5 ps, 68 of 676 ends
``llr`` hold at SS / setup at FF               not read                 +7.2 / +142.8 ps
============================================== ======================== ========================

The band holds the 676 ``llr`` port buffers and 3,391 hold cells, about five for each input, where
the long wires round the stream had given the delay before. The sign-off's electrical items all pass::

    port_buffers  pass  0 ports meet logic with no buffer or pad between
    pending/*     fail  nothing fails under the pending row umbrail_hsb:electrical: remove the row

The worst ``llr`` ends in the sign-off run::

    setup/func/SS  -20.3 ps  llr3_valid to u_stream3/llr_valid     10 of 676 ends miss
    hold/func/FF   -23.5 ps  llr0_valid to u_stream0/llr_valid     68 of 676 ends miss
    hold/func/TT   -12.6 ps  llr0_valid to u_stream0/llr_valid      2 of 676 ends miss

The global route's 5,037 edges lie at the strip junctions beside the spine and at the west end of
the center strip, none in the band. Repair at global route added 12,550 buffers and 5,572 hold
cells (the baseline's counts were not read). Detailed routing still cleared every marker in 5.9
minutes.

What is left
------------

* ``llr_valid`` misses setup at SS and hold at FF on the same pins, so no delay cell mends both.
  The window between them is set by the stream's clock pin against the top's mean arrival (offsets
  of +1.7 to +3.9 ps here) and the budget of 310 ps on the inputs. Either a later clock for the
  streams or a hold budget on the demapper inputs has to decide it.
* The top's own setup at SS is worse in this placement: the descriptor inputs to
  ``u_desc_queue.in_desc`` (-121.2 ps), the decoder request inputs (-103.3 ps) and the context
  table's page list (-89.1 ps). Placed, the worst path was a single crossbar register
  (``u_xbar.bank_wr_valid[4]``, -116.1 ps), where the first band placement and the baseline had
  -113.1 and -27.5 ps. Each change to the rows moves the whole global placement, and two band
  placements gave -63.7 and -52.5 ps with TNS of -304 and -274 ns. The overflow after repair at
  global route (5,037 edges against 268) follows from that placement and was not taken apart.
* The pending row for the electrical check (``signoff/pending``) must go, since the item passes.

Outline of finding A7
---------------------

Finding A7 of the design review proposes the spine as a plain channel of at most 12 um and a taller
center strip, for a die of about 557 x 398 um (1.40:1). We placed it on top of the band: the spine
at 12 um with no rows, the center strip's rows at 50.4 um instead of 30, and the ``llr`` pins moved
up with the streams (10.8 um). The die came out at 556.74 x 397.68 um. It was placed once, at 4
threads, and not committed, since it places far worse than the baseline.

========================================== ================================ ====================
Placed, SS, estimated parasitics           baseline (run record 013)        A7 outline
========================================== ================================ ====================
die                                        590.8 x 377.3 um (1.57:1)        556.7 x 397.7 um (1.40:1)
utilization at the start of placement      61.3%                            52.9%, below 58%
worst setup slack / TNS                    -27.5 ps / -1.19 ns              -144.1 ps / -15.70 ns
worst hold slack at FF                     +2.3 ps                          +14.0 ps
``llr`` inputs, setup SS / hold FF         +146.5 / +29.8 ps                +119.5 / +41.2 ps
trial global route, edges over             261                              5,528
registers held beside partition pins       34.1 um from them on average     55.7 um
========================================== ================================ ====================

The spine's 18 um of rows went, but the center strip gained more, so the rows grew from 28,664 to
32,729 um2 and the floorplan check fails utilization. A center strip of about 40 um of rows would
bring it back to 60% at about 557 x 387 um (1.44:1). That was not placed, because the cause of the
misses does not depend on it: the east banks' write pins face the spine, and with no rows there
their port registers stand in the center strip, about 90 um from bank 4's pins, and their inputs
see edges of up to 778 ps against the limit of 320 ps (24 pins over). The MAC event outputs
(-144.1 ps) and the crossbar's credit paths to bank 4 (-132.5 ps) lost their rows in the spine too.
The overflow lies in the west strip beside banks 2 and 3 and streams 2 and 3.

The clock trunk would need a new way as well. It runs from the pin in the middle of the south edge
up the spine's rows (``TOP_CLOCK_SPINE_X``, three inverter stages) to the root at the die centre.
With a plain spine no rows lie between the south edge and the center strip, and one wire of 190 um
from the pin had taken 185 ps with a 301 ps edge. The tree would need a few rows for two trunk
stages in the channel, which the halo and the plain channel rule out, or the clock pin on the west
or east edge beside the center strip, which changes the plan's pin, or a trunk up the west strip,
about 110 um longer than the way up the spine.

Not run
-------

Flat timing, the reset check, drc, lvs, ir and the rest of the sign-off. On the placement of
9e64f7e the floorplan, channel and SLVT checks pass (SLVT 12.5% of the cells), the floorplan check
traces all 16 chains, and the scan shift passes through every chain of the placed netlist. The hold
cells' share comes from the flow's hold-area report on the final database. The trial global route
of the baseline was not run again. The A7 outline had no tree, route or second placement, and a
center strip of 40 um was not placed. The picture comes from the routed DEF by OpenROAD's
``save_image -area {0 196 34 234} -resolution 0.06``, with power nets hidden, as
``flow/scripts/save_image.tcl`` sets them.

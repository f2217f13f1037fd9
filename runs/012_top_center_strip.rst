Top: a center strip for the context table
==========================================

After record ``011_top_congestion`` the top placed at -938.8 ps of setup at SS on its routable floorplan (commit
4509ce1). Nearly every failing path started or ended in the context table, and the worst one, the eviction score, lost
430 ps in two long wires alone. This run moves the top's rows to where its logic has to sit. Placed setup at SS is now
-152.7 ps with a TNS of -3.3 ns (was -2,553 ns), and a trial global route of the placement leaves 1,108 tracks over
the router's derated capacity with no edge short of real tracks (was 15,839). The top still misses the 5% goal.

.. image:: img/top_center_strip.png
   :width: 700
   :alt: the placed top of 75e5bdd: streams in the west column, banks in two columns of four split by a center strip
         of rows, which crosses the spine at the die center

Cause
-----

The floorplan of 4509ce1 put the top's 25,391 um2 of rows in five thin strips round and between the partitions: 18 um
in the west strip and the spine, 8 um in the east strip, 20 um in the south strip and 15.6 um in the north strip. The
context table alone holds 10,679 of the top's 25,400 registers, about 6,000 um2 of cells with its read multiplexers,
and the spine's 6,000 um2 of rows could not take it. The placer spread it over every strip. The positions of its
registers in the placement of 4509ce1:

================================= ============================ ============================
Registers                         mean x, y (um)               standard deviation x, y (um)
================================= ============================ ============================
``u_ctx_table.rec_cov_len``       337, 171                     124, 142
``u_ctx_table.rec_key``           349, 340 (north strip)       46, 4
``u_ctx_table.rec_fe``            395, 21 (south strip)        108, 6
``u_ctx_table.u_victim``          479, 297                     56, 68
================================= ============================ ============================

The score registers of the victim search then drove their comparison tree over 150 um of wire twice in one cycle::

     1   34.7  326.1  172.8  172.8 v u_ctx_table.u_victim.score[9][8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     4   43.4   54.8  220.5  393.3 v rebuffer32074/Y (BUFx8_ASAP7_75t_L)
     2    1.6   27.4  210.8  604.1 v rebuffer32078/Y (BUFx2_ASAP7_75t_L)
     ...
     3   38.2  394.3  136.7  897.1 ^ remap50360/Y (OAI22x1_ASAP7_75t_SL)
     1   34.7  247.5  111.2 1008.2 v _144954_/Y (INVx2_ASAP7_75t_SL)
                            -938.8   slack (VIOLATED)

Fix
---

* A center strip of 30 um of rows crosses the die between bank rows 1 and 2 (``TOP_CENTER_ROWS_UM``), and the core ends
  at the margins above bank row 0 and below bank row 3, so the north and south strips are gone. The spine and the
  center strip meet at the die center, where the context table, the allocator and the descriptor queue now sit. The die
  is 590.76 x 377.28 um (1.57:1, was 1.65:1), and 59.6% of its 28,248 um2 of rows are filled when placement starts.
* The descriptor pins stand over the spine, and the MAC event pins east of them.
* The ``llr`` ports feed the streams directly across the 12.96 um die margin, which has no rows. Their port buffers
  stood in the first rows east of the streams and dragged each net round the partition and back (-113 ps on
  ``llr1_valid``). ``top_resize_pre.tcl`` removes the 678 buffers that sit between a port and one partition pin.
* In ``func`` the chains do not shift, yet the timer timed the scan flops' SI pins and the partitions' abstract scan
  arcs against the core clock (-508.9 ps from bank 4 to ``scan_out[4]``). The functional constraints now drop the setup
  check from ``scan_in`` and to ``scan_out``, with the reason, and keep their hold. Both are timed in ``scan_shift``.
* The floorplan check counts a gap between two partitions that holds rows as a strip, and judges only gaps without rows
  against the 12 um channel limit.

Results
-------

Each row is a whole floorplan and placement of the same netlist (the synthesis of 4509ce1, unchanged since). Setup is
the flow's own report at SS on placement parasitics, as ``make place-timing`` prints it.

==================================================== ========= ========== =========== =============
Run                                                  WNS (ps)  TNS (ns)   Utilization Die (um)
==================================================== ========= ========== =========== =============
floorplan of 4509ce1                                 -938.8    -2,553     59.0%       590.8 x 358.9
center strip of 24 um                                -521.5    not read   67.6%       590.8 x 371.3
center strip of 28 um, scan ports excepted           -204.9    -86.5      62.3%       590.8 x 375.3
as above, descriptor pins over the spine, no llr     -197.2    -14.9      62.3%       590.8 x 375.3
port buffers
center strip of 30 um (commit 75e5bdd)               -152.7    -3.3       59.6%       590.8 x 377.3
==================================================== ========= ========== =========== =============

The rows at 24 and 28 um missed the floorplan check's utilization window (60% +-2) and were not kept. Single runs of
one floorplan still differ by tens of picoseconds, so the last two steps are not measured apart from that noise. Hold
at FF is +2.5 ps.

The worst paths of the kept run, grouped by end and start::

  -152.7    38  u_gather.rd_rsp_data  <=  u_bank1/rsp_data[]
  -103.1     1  u_bank7/rd_addr  <=  u_rd_ctrl.col_pending_head[]
   -99.5     1  mac_evt_valid  <=  u_ctx_table.mac_evt_valid
   -98.2     1  u_bank7/rd_addr  <=  u_ctx_table.rd_col_head[]
   -60.7    21  u_gather.rd_rsp_data  <=  u_bank3/rsp_data[]
   -31.7     1  u_xbar.bank_wr_data  <=  u_xbar.slot_valid[][]
   -11.3    16  u_rd_ctrl.stage2_limit[]  <=  u_ctx_table.mask_start[]

Trial global route of the same placement (``make place-congestion``)::

  Total         19342375       5371618           27.77%             5 /  4 / 1108
  [INFO GRT-9011] Tightest area (155.0, 327.2) (157.3, 329.5) um: 111% of what detailed routing can fill; 3.6% of the die is above 100%.

What is left
------------

The readout now binds. The west banks' 96-bit read data cross the east bank column to the gather in one cycle, and the
read addresses cross to banks 4, 6 and 7. The plan leaves two cycles of the readout latency's eight for wire, so one
register stage for every bank on each of these paths would keep the latency at 8 or under. That is an RTL change and
was not made in this run. Earlier placements of this floorplan also showed the binding engine's geometry select
(``b_geom_*``, up to -197 ps) and the copies of the companding tables to banks 4 and 7 (up to -176 ps).

Clock tree
----------

The flow's tree stage ran once on this placement (commit 75e5bdd). Its hooks were written for the old floorplan, and
they report a root delay of 420.5 ps and a mean arrival of the top's registers of 1,156.6 ps at SS, with the streams'
clock pins at 517 to 1,201 ps::

  [INFO FLW-0939] u_stream1: clock pin 1200.6 ps, latency 131.1, offset +873.6 ps; driver BUFx24_ASAP7_75t_L, 7 levels up, 0 delay cells
  [INFO FLW-0942] root delay 420.5 ps in 1 buffers; mean arrival of the top's registers at slow: 1156.6 ps

That is far over the 640 ps insertion limit, so the tree must be redone for this floorplan before routing. The record
keeps the figure and nothing was tuned.

Not run
-------

Global and detailed routing of the tree database, sign-off and flat timing. The partitions and the
top's netlist did not change. The bump feed points of the top (``make top-bumps``) and the banks' feed files were not
written again for the new die. The change of floorplan has not been reviewed by anyone outside its own work.

Top: first placement with the partitions as abstracts
=====================================================

The top places four stream partitions in a west column, the eight banks in two columns of four, and its own 93,467
cells in the strips between them. The die is 483 x 317 um (1.52:1) at 59.0% utilization when placement starts.

.. image:: img/top_placed.png
   :width: 700

The first placement, with views made from the partitions' ports, missed setup by 1,659 ps. Holding ``scan_en`` at 0 in
``func`` removed 20,249 failing scan-enable pins, and the real bank and stream views removed the rest of that figure's
cause. Setup repair after global placement took the worst path to -415 ps, but a die only 0.054 um wider gave -644 ps,
so single runs cannot rank floorplans here.

============================= =========== ============ =============
Run                           WNS (ps)    TNS (ns)     Slew misses
============================= =========== ============ =============
scratch partition views       -1,659      -10,819      469
real views, stock placement   -813        -4,711       218
plus repair at placement      -415        -1,884       77
final settings                -644        -2,553       119
============================= =========== ============ =============

The registers coloured by unit show the cause: the context table, the largest unit, is spread in an L about 450 um
long along the spine and the south strip, and the crossbar wraps around the north and west strips.

.. image:: img/top_placed_units.png
   :width: 500

At 60% the strips between the partitions are 24 um wide or less, so the plan's 1.4:1 outline and a compact context
table cannot both hold with this partition arrangement. A 40 um spine placed each unit where the plan wants it and gave
-327 ps, but at 41.7% utilization. Rows in the 12 um channels cut the slew misses from 119 to 8.

The worst paths cross the die in one cycle, and each needs a pipeline register in the RTL: the 32-way record read at
binding (-644 ps), the crossbar's path to the east banks' ``wr_`` registers (-530 ps), the capture of the stream's
binding request (-525 ps), the coverage write enabled by the crossbar's idle flags (-488 ps, 3,520 endpoints), the
companding tables to the banks (-482 ps) and the readout lookup (-426 ps). Fences for the units, per-layer wire RC and
several seeds were not tried.

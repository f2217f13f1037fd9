Top: placed timing after registering the top's own long paths
=============================================================

The paths of the run record "Top: placement after pipelining the context table" and the others that these runs reported
got a register where the contract allows a cycle, or a copy of a register near its loads where one register fanned out
across the die. The readout latency stays at 6 edges, so the readout lookup and the first beat's bank address got no new
edge. Every run uses the floorplan, flow settings and partition views of that record (both partitions rebuilt at
cdedf66) and is ``synth floorplan place place-timing`` on the commit named. Each commit after the reference passes all
twelve bench runs in Verilator and in the simulator.

Results
-------

=========================== ========= ============ ============ =================== =========== ======== ==========
Run                         Commit    WNS at SS    TNS at SS    failing endpoints   WNS at FF   hold FF  cells
=========================== ========= ============ ============ =================== =========== ======== ==========
reference                   cdedf66   -631.3       -3,356 ns    15,174 of 21,046    -165.0      +10.4    93,387
first registers             90d2231   -443.3       -847 ns      10,639              -264.2      +6.7     98,246
binding and pick registers  069248f   -551.3       -1,733 ns    14,778              -177.6      -0.1     100,325
mask fields a cycle late    5f66f20   -579.3       -2,277 ns    13,778              -220.5      +1.6     101,277
record enable registers     092d535   -322.4       -642 ns      6,855               -65.2       -0.1     100,358
last beat in the record     50ef7c4   -380.9       -678 ns      7,170               -102.8      +7.8     101,256
unread registers removed    6c650bc   -380.9       -678 ns      7,170               -102.8      +7.8     101,256
=========================== ========= ============ ============ =================== =========== ======== ==========

Slack is in ps from the flow's placed timing (``place-timing``) with ideal clocks. "WNS at FF" is setup at the fast
corner, failing endpoints are counted at SS over a report of every endpoint of the same database, and cells are the
synthesized count of the top's own logic. The reference run places cdedf66, which frees retiring records differently
from the commit of that record, at -631.3 ps rather than -451.7 ps. The bench's workload run gives 63.38 LLRs per cycle
on four streams at 6c650bc, against 63.31 at 821ebd1, and a readout latency of 6.

The target of about -35 ps was not reached. The best placed figure is -322.4 ps at 092d535. Its successor shortens the
readout lookup from -322.4 to -181.7 ps, but placement put one bank's table copy 250 um from the bank, and that path
(-380.9 ps, two endpoints) sets the last figure. Each netlist scatters differently over the strips between the
partitions, so single runs move by 100 to 250 ps for changes that synthesis estimates as equal (-10 or -11 ps).

Causes and fixes
----------------

The worst path of the reference run ran from the readout controller's request key to the context table's freed-page
count, across 31 cells in one cycle::

    u_rd_ctrl.head_key[4]  ->  32 key compares, idle terms, victim check,
    freeing arbiter, 32:1 Ncb read  ->  u_ctx_table.fq_count[3]     1275.3 ps, slack -631.3

The key compares now reach the idle terms through a register, and nothing is freed, claimed or committed in the cycle
after a request is accepted, which keeps review finding R4. A freed record's page count is read from a per-record count
a cycle after the choice, and the release reaches the allocator through one more register. The allocator registers its
release mask and finds its next free page with and without the current allocation in parallel. Claims use the previous
cycle's free records and pages, set the bound flag at once and write the record a cycle later through an enable
register beside each record, as coverage writes now do. The binding's match, selection, record read and queue heads,
the victim tree, the coverage pick and the expiry candidates each got a register.

The readout lookup registers only the fields that the first beat needs, and the record keeps its last beat's number.
``Ncb``, the filler bounds and the coverage are read through the registered match into registers of the table, and the
readout controller's pending slot, generator and first mask stage take them a cycle after the answer, with a bypass for
that cycle. The mask pipeline compares the limits with the beat in its third stage and decodes the lanes in its fourth.
Each bank column has its own copy of the first beat's answer and of the registers that pick a beat's address.

The crossbar's east outputs (-530 ps in that record) pass a port register beside each east bank (``hsb_bank_port``).
That makes the credit loop of an east bank 9 cycles against 8 credits, so an east bank takes at most 8 words in 9
cycles. Each bank takes the companding tables through a copy register of its own, the stream column takes the run flag
through two registers and the binding answer through one more, and the streams' requests and reports are registered as
they arrive.

The binding now reaches an eviction about 5 cycles later than before, and the bench's sweep of a readout request against
the eviction of its context (offsets -10 to +6 cycles) no longer crossed it, and every offset returned data. The sweep
was extended to +16 cycles, where offset 10 returns data and 11 misses. With the table's hold-off for a request accepted
at the last edge removed, offset 10 fails at 994b097 with "freed (reason 0) while a readout request accepted at cycle
34807 matches it". A fourth register on the MAC events fails the same sweep, because the bench then sees an eviction
four cycles after an acceptance, so events stay three cycles after their freeing.

What remains
------------

The worst endpoints of the run at 6c650bc, by group:

=========================================== ========= =========== ==========================================
Endpoints                                   WNS (ps)  endpoints   cause
=========================================== ========= =========== ==========================================
``u_bank4/cfg_thresh``                      -380.9    2           table copy placed 250 um from the bank
``u_xbar.bank_wr_op``, ``bank_wr_data``     -287.1    671         crossbar arbiter and word multiplexer
``u_ctx_table.b_geom_zc``, ``b_key``        -262.3    33          binding load across the die
``u_streamN/llr_valid``                     -247.8    4           port to partition pin, partition's budget
``u_xbar.slot_word``                        -242.7    4,675       streams' ``req_bank`` outputs, crossbar
``u_rd_ctrl.stage2_limit``                  -212.4    120         mask limits
``scan_out``, ``u_bank4/scan_in``           -190.1    14          scan ports timed in ``func``
``mac_evt_data``                            -188.4    30          event register placed at the south edge
``u_ctx_table.rd_head_page``, ``rd_ncb``    -181.7    30          readout lookup, one cycle by the latency rule
=========================================== ========= =========== ==========================================

Most of the remaining slack is wire between strips rather than logic. The top's cells lie in strips 8 to 22 um wide
around the partitions, and a unit's cells spread into several of them. In the run at 069248f the worst path, five cells
long, crosses between the spine (x near 319 um) and the east strip (x near 491 um) three times::

    u_rd_ctrl.pending_valid  (391, 22)      49.4
    NOR2                     (319, 143)    467.4
    AO21                     (491, 139)    660.9
    AO32                     (492, 255)    920.8
    u_rd_ctrl.col_gen_active (473, 296)   1197.7   slack -551.3

Registers that were meant to sit beside their loads did not always get there. Bank 4's table copy stands at (388, 20)
and its wire to the bank at (321, 231) is buffered through the spine and the east strip twice. A second copy register
for each bank, tried together with one more load state in the binding, took the table paths to -94.8 ps but added 2,554
cells (103,810 in all, against the limit of about 105,000), and the worst path moved to the allocator's links (-545.7
ps), so neither was kept. Register fences for the context table, the crossbar and the readout units were tried once and
stopped at global placement, because the router closes a region's rows to every other cell and the fences covered all
the strips. Fences that take a unit's logic with its registers need its cells named by unit, which flat synthesis does
not give.

Not checked
-----------

- Hold was timed at placement only, with ideal clocks. At 069248f and 092d535 the descriptor input register, which now
  loads every cycle, missed hold at FF by 0.1 ps from its port.
- The clock tree, routing, sign-off and the equivalence check were not run on these commits.
- OR_SEED gave identical results for one netlist (-745.4 ps with seeds 7 and 13), so the scatter between runs could not
  be measured by seed.
- The streams' reset input (-158 to -276 ps over the runs) is untouched, because a copy of the reset synchronizer's
  output would hold some ready output high past the third edge.

The picture is the placed top at 6c650bc, drawn from ``build/umbrail_hsb/place.def`` by the flow's picture script at
0.5 um a pixel.

.. image:: img/top_timing.png
   :width: 700

Top: placement after pipelining the context table
=================================================

Four paths of record ``004_top_placement`` got a pipeline register each: the binding's record read now uses a
registered one-hot select, the binding takes its request a cycle after the pick, the coverage write is registered, and
each bank column has its own copy of the companding tables. The top's own logic synthesized to 92,391 cells (21,595
registers). The floorplan, the partition views and the flow settings are those of record 004, and the run is the one
that the CI sequence makes on a clean checkout (``make top``).

=========================== ================= =================
Figure                      Record 004        This run
=========================== ================= =================
setup WNS at SS             -644 ps           -451.7 ps
setup TNS at SS             -2,553 ns         -2,761 ns
hold WNS at FF              met               +5.6 ps
=========================== ================= =================

The worst setup path now starts at the readout controller's request key (``u_rd_ctrl.head_key``) and ends at
``u_ctx_table.fq_count``: the key compare against 32 records feeds the idle terms and from them the freeing logic, in
one cycle, across the spine. At the fast corner the worst setup path is ``core_run`` into the stream partitions
(-177 ps), a single register that fans out to the four west-strip partitions from the south-east. Both need a register
near their loads. The total slack grew, because the new registers moved the placement of the spine; single runs of
this floorplan vary by a few hundred picoseconds, as record 004 found.

.. image:: img/top_pipelined.png
   :width: 700

Stream partition: first route and sign-off
==========================================

The stream unit synthesized to 28,539 cells (6,479 registers) and was routed in a 104.06 x 70.20 um die, four of
which stack in a 305 um west strip. Utilization was 66.2% at floorplan, against 62% planned, because the RTL grew after
the die was sized.

.. image:: img/stream_routed.png
   :width: 500

A whole sign-off run passed placement, grid, size, structure, equivalence, rtl, LVS, DRC (36 of 88 windows), routing,
parasitics, electrical, clocks, crossings, constrained, sdc and exceptions. Slack failed: setup at SS is -379 ps in
``func``, on paths from the input ``req_room`` straight to the ``req_*`` outputs. That path enters and leaves the
partition in one cycle, so no budget split can meet it. Bench, coverage, mutants, gatesim, power and ir did not run,
because the stream is tested inside the top's bench and its own configuration names none.

================================= =========================
Figure                            Value
================================= =========================
setup at SS, without the ports    -284 ps, TNS -273.8 ns
hold at FF                        +5.2 ps
mean clock latency, SS and FF     116.3 ps and 75.3 ps
skew                              8.5 ps
hold buffers                      1.28% of cell area
detailed-route DRC                0
================================= =========================

A probe run that cut the feedthrough (not kept) still missed by about 75 ps, on the issue window's send mux, the
``llr_ready`` logic, the binding enables, the ``done_len`` adder and the reset fan-out to 330 flops. These need
registers in the RTL. Record ``005_stream_credit_pool`` has the attempt at a registered interface.

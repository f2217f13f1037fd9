Stream and crossbar: registered interface and throughput
========================================================

Four aligned streams of new transmissions reached 62.5 to 63.0 LLRs a cycle in the write path's unit bench, and 63.31
in the top's workload run, against the bound of 63.5. The stream partition also needs registered outputs, because its
slot-room input passed straight to its word outputs.

Counting idle cycles showed that the crossbar slots never held a waiting word. All the loss is at the start of each
block, where both group buffers fill during setup and the input then stalls for about Qm cycles until the emitter has
read a whole group. Inside a block the rate is one beat a cycle.

A registered interface was tried in the unit bench, with the function unchanged (every position matched, both R2 cases
included). One credit per stream and bank, with a fully registered loop, lets a slot take a word only every fourth
cycle, and rows whose page hashes collide then starve. A pool of word entries that any bank may use, one credit per
entry and an age matrix to keep each bank's order, recovered the rate:

=========================================== ======= ======= ======= =======
LLRs per cycle, four streams                Qm 2    Qm 4    Qm 6    Qm 8
=========================================== ======= ======= ======= =======
first RTL, room handshake                   62.48   62.98   62.75   62.65
one credit per bank, 3-word window          59.35   48.94   56.36   53.27
pool of 4 entries per stream                53.79   56.80   55.83   55.84
pool of 6 entries per stream                62.98   62.98   63.05   62.98
=========================================== ======= ======= ======= =======

With six entries the crossbar's per-bank output multiplexers grow it from about 17,000 to about 31,000 cells (a Yosys
estimate with enable flops counted as one cell), which would take the top over what sign-off can run. The change was
not kept. The next attempt halves those multiplexers by letting a stream release at most two words a cycle, or by
giving even and odd banks their own entries, and removes the start-of-block stall by starting a block's setup while the
previous block drains.

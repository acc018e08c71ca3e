Placement timing
================

The first full-size placement (commit 5ff1a0c, ideal clocks, scan flip-flops,
5% derate, 0.23 ns uncertainty) missed setup by 1.20 ns, with a TNS of
-412 ns over 814 endpoints. Two causes showed in the paths::

  u_decode.lane_a_high[2] -> u_lane2.ex1_x[1]     -1.20   nor4_1 into 0.13 pF, 3.49 ns slew
  u_lane0.wb_result[22]   -> u_ymem.a_din[13]     -1.13   store data across the die

Placement ran no timing repair, so slew and fanout on the decode-to-lane
operand selects were never mended. The memory input registers were held in
the bank channels by placement regions, so the whole transport from the
datapath to the macro edge fell into the RR logic of the store path.

We added repair after global placement and kept only the read-data capture
registers in the channel regions. With commit e4ca9c8 the placed design meets
setup by +0.199 ns in ``func`` and +0.684 ns in ``shift``, with no failing
endpoint. Hold before the clock tree reads -0.619 ns, which the tree and the
hold repair after it clear.

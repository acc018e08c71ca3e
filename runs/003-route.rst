First route and whole sign-off
==============================

Commit e4ca9c8 reached a routed, filled layout and GDS in about five minutes
of the flow. The clock tree hangs the SRAM clock pins on their own branch
ahead of the register tree.

.. list-table:: Clock tree, extracted final layout
   :header-rows: 1

   * - corner
     - ``clk`` register tree mean, skew (ns)
     - SRAM clock advance (ns)
     - largest port register offset (ns)
   * - slow
     - 2.097, 0.279
     - 1.027 to 1.116 (at least 0.8)
     - 0.055
   * - fast
     - 0.943, 0.087
     - 0.445 to 0.475 (at least 0.35)
     - 0.037

Hold buffers take 896 um2 of 1,484,087 um2 of standard cells, 0.06%. Global
routing ended with an overflow of 1,573 tracks before detailed routing, which
still finished with no violation.

The whole sign-off run on this layout gave SIGNOFF FAIL. Lines from its
report::

  OPEN  bench        15 of 16 items passed
  FAIL  crossings    1 of 2 items passed: 1138 crossings with no [[crossing]] entry
  FAIL  gatesim      22 of 24 items passed (the collide run, from every start)
  FAIL  electrical   slew/func/slow_1p08V_125C: 121 pins over; worst _118453_/B1 1.784 ns
  FAIL  slack        setup/func/slow_1p08V_125C: -0.16648 ns, u_decode.read_addr[51] to u_lane0.ex1_acc[24]; 6 of 19462 endpoints
  PASS  equiv, rtl, structure, placement, macros, grid, antenna, routing, power, ir, lvs, clocks, sdc, constrained, exceptions, corners

Coverage and mutants did not run, because the collide run of the bench fails.
The crossing entries have been written since, from the run's drafts, and are
not yet run. The setup miss comes from the sign-off extraction reading about
0.45 ns more than the flow's estimate on the decode-to-lane operand path; the
slew misses sit on nets that the repair after routing did not visit. DRC was
still running when this record was written; its result is in the README.

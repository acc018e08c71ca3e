011-release: release sign-off of both revisions on layout f16
=============================================================

A clean clone of commit 4c10dc4 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the frozen RTL, rebuilt the base
layout of run f16 (routed netlist SHA-256 0f220ecd, the same as x25 and the
record runs) and the ECO run e7 on it, and ran ``signoff run --release`` whole
on each configuration, each followed by the project's own checks.
``signoff/pending`` was empty. The make call ended with status 0 after
118 minutes. Both revisions were signed off from that one commit. The ECO
netlist (SHA-256 84cb7640) equals that of run e7.

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 50 s
  PASS  bench        16 of 16 items passed, 66 s
  PASS  coverage     3 of 3 items passed, 76 s
  PASS  structure    6 of 6 items passed, 174 s
  PASS  placement    3 of 3 items passed, 185 s
  PASS  crossings    9 of 9 items passed, 331 s
  PASS  grid         7 of 7 items passed, 378 s
  PASS  antenna      1 of 1 items passed, 411 s
  PASS  mutants      2 of 2 items passed, 458 s
  PASS  equiv        6 of 6 items passed, 486 s
  PASS  macros       11 of 11 items passed, 608 s
  PASS  gatesim      24 of 24 items passed, 690 s
  PASS  rtl          6 of 6 items passed, 706 s
  PASS  parasitics   3 of 3 items passed, 864 s
  PASS  electrical   19 of 19 items passed, 864 s
  PASS  slack        39 of 39 items passed, 873 s
  PASS  corners      12 of 12 items passed, 876 s
  PASS  exceptions   3 of 3 items passed, 1342 s
  PASS  clocks       16 of 16 items passed, 1344 s
  PASS  constrained  19 of 19 items passed, 1344 s
  PASS  sdc          23 of 23 items passed, 1349 s
  PASS  power        4 of 4 items passed, 1393 s
  PASS  routing      6 of 6 items passed, 1420 s
  PASS  ir           2 of 2 items passed, 2262 s
  PASS  drc          3 of 3 items passed, 2706 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2762 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 13 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5462e+06 wire_length_um=9.4999e+06 power_mw=106.12 period_ns=7.69
    setup_slack_ns=0.31922 hold_slack_ns=0.14262 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

Mutants: 29 of 30 caught and 18 of 20 in control logic. The survivors are
mutant 30 in fetch, which changes no signal (``runs/010-f16.rst``), and the
two in control logic known since the freeze: port B's read word compare in
``soap_dmem``, reached only while port A is busy, and the constant in
``fetching <= 1'b0`` in ``soap_fetch``, which keeps fetch reading while the
core is halted. The bench cannot see that one at the ports; the project's
fetch check catches it, and sign-off's planted fault on it passed.

The project's own checks of ``make signoff-base`` all passed: the floorplan
and scan check (8 of 8), the final timing (setup +0.242 ns and hold +0.389 ns
at the slow corner in ``func``, hold +0.142 ns at the fast one), the route
check and its twin, the overflow check (zero in both full global routes and
no incremental route over capacity) and its twin, the hold share (259
buffers, 0.164%), the scan flush through all eight chains and reset from X
with their twins, equivalence of the routed netlist (exit 0 after 74 s) and
its twin, the fetch check, and the reset release proof with its twin. The
clock report read the ``clk`` tree at 2.326 ns mean and 0.243 ns spread at
the slow corner, and the SRAM clock advance at 1.211 to 1.246 ns slow and
0.480 to 0.505 ns fast.

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  PASS  electrical   19 of 19 items passed, 757 s
  PASS  slack        39 of 39 items passed, 771 s
  PASS  frozen       6 of 6 items passed, 1205 s
  PASS  routing      6 of 6 items passed, 1498 s
  PASS  ir           2 of 2 items passed, 2153 s
  PASS  drc          3 of 3 items passed, 2754 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2940 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5464e+06 wire_length_um=9.4932e+06 power_mw=106.11 period_ns=7.69
    setup_slack_ns=0.31923 hold_slack_ns=0.12262 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69 cells_changed=41
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

The other 22 checks passed as in the base run. With 60 ps of hold
uncertainty and the 0.8 ns transition limit, sign-off's setup slack is
+0.319 ns and hold slack +0.123 ns.

The ECO's own checks of ``make signoff-eco`` all passed: its final timing
(setup +0.242 ns, hold +0.369 ns slow and +0.122 ns fast in ``func``; setup
+1.466 ns and hold +0.122 ns fast in ``shift``), the change count (25 added,
14 resized, 0 moved, 39 of 110,700 instances, 0.04%; no frozen cell or clock
net changed) and its twin, which rejects a copy with 5,116 cells moved, the
hold share before and after (0.164% each), the equivalence proof of the ECO
netlist, and the scan flush and reset from X on it with their twins.

Not run or not checked
----------------------

* The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells, and they have not been run on f16 or e7.
* Metal density: the block has no metal fill, so density is left to the chip.

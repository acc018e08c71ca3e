009-release: release sign-off of both revisions
================================================

A clean clone of commit 2c1424b with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the frozen RTL, rebuilt the base
layout of run f15 (routed netlist SHA-256 8b419dfc, the same as runs x5 and
f15) and the ECO run e6 on it (ECO netlist SHA-256 f5c05d40, the same as in
007-eco), and ran ``signoff run --release`` whole on each configuration, each
followed by the project's own checks. ``signoff/pending`` was empty. The make
call ended with status 0, about 1 hour 46 minutes after it started. Both
revisions were signed off from that one commit.

The record rows of the base in ``runs/signoff.csv`` had been written by a run
of every check but DRC and LVS on f15 (``--record``, commit c8843aa), since a
release compares its figures with the record and the rows then held run f14's
figures. The ECO rows are those of 008-signoff-f15.

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  bench        16 of 16 items passed, 46 s
  PASS  coverage     3 of 3 items passed, 51 s
  PASS  placement    3 of 3 items passed, 129 s
  PASS  structure    6 of 6 items passed, 156 s
  PASS  crossings    9 of 9 items passed, 228 s
  PASS  grid         7 of 7 items passed, 307 s
  PASS  antenna      1 of 1 items passed, 316 s
  PASS  equiv        6 of 6 items passed, 384 s
  PASS  mutants      2 of 2 items passed, 414 s
  PASS  macros       11 of 11 items passed, 518 s
  PASS  gatesim      24 of 24 items passed, 536 s
  PASS  rtl          6 of 6 items passed, 631 s
  PASS  parasitics   3 of 3 items passed, 676 s
  PASS  electrical   19 of 19 items passed, 678 s
  PASS  slack        39 of 39 items passed, 682 s
  PASS  corners      12 of 12 items passed, 692 s
  PASS  power        4 of 4 items passed, 838 s
  PASS  exceptions   3 of 3 items passed, 1052 s
  PASS  clocks       16 of 16 items passed, 1052 s
  PASS  constrained  19 of 19 items passed, 1052 s
  PASS  sdc          23 of 23 items passed, 1059 s
  PASS  routing      6 of 6 items passed, 1342 s
  PASS  ir           2 of 2 items passed, 1689 s
  PASS  drc          3 of 3 items passed, 2280 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2406 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 11 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5446e+06 wire_length_um=1.0037e+07 power_mw=106.84 period_ns=7.69
    setup_slack_ns=0.15759 hold_slack_ns=0.14295 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks that ``make signoff-base`` runs after it all passed:
the floorplan and scan check (8 of 8, utilization 0.660), the final timing
(setup +0.118 ns and hold +0.336 ns at the slow corner in ``func``, hold
+0.110 ns at the fast one), the route check and its twin, the hold share
(188 buffers, 0.102% of standard-cell area), the scan flush through all eight
chains and reset from X with their twins, equivalence of the routed netlist
with its twin, the fetch check, and the reset release proof with its twin.
The clock report read the ``clk`` register tree at 2.323 ns mean insertion
and 0.181 ns spread at the slow corner (1.019 and 0.086 ns at the fast one),
and the SRAM clock advance at 1.025 to 1.120 ns slow and 0.449 to 0.476 ns
fast.

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  PASS  frozen       6 of 6 items passed, 1174 s
  PASS  electrical   19 of 19 items passed, 734 s
  PASS  slack        39 of 39 items passed, 749 s
  PASS  routing      6 of 6 items passed, 1494 s
  PASS  ir           2 of 2 items passed, 1873 s
  PASS  drc          3 of 3 items passed, 2527 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2633 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5449e+06 wire_length_um=1.0037e+07 power_mw=106.85 period_ns=7.69
    setup_slack_ns=0.15719 hold_slack_ns=0.12297 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69 cells_changed=63
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

The other 22 checks passed as in the base run (lock, design, size, bench,
coverage, placement, structure, crossings, antenna, grid, mutants, equiv,
macros, gatesim, parasitics, corners, rtl, power, exceptions, clocks,
constrained, sdc). With 60 ps of hold uncertainty and the 0.8 ns transition
limit, sign-off's setup slack is +0.157 ns and hold slack +0.123 ns.

The ECO's own checks of ``make signoff-eco`` all passed: its final timing
(setup +0.118 ns, hold +0.316 ns slow and +0.098 ns fast in ``func``), the
change count (40 added, 22 resized, 0 moved, 62 of 111,409 instances, 0.06%;
no frozen cell or clock net changed) and its twin, which rejects a copy with
5,115 cells moved, the hold share before and after, the equivalence proof of
the ECO netlist, and the scan flush and reset from X on it with their twins.

Not run or not checked
----------------------

* The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells. They passed on run f14's layout in its whole run (005-freeze);
  on f15 their run had not ended after more than four hours (008-signoff-f15)
  and has not been run since.
* Metal density: the configuration does not turn on the kit's density rules,
  and the block has no metal fill of its own, so density is left to the chip.
* Global routing overflow is not a sign-off check; the base still ends global
  routing with 7 tracks (10 after the repairs that follow), all with free
  tracks (006-overflow).

The kit's extra DRC rules, after the release
--------------------------------------------

A later run of sign-off's DRC alone, without ``--release``, on the release's
base layout (``signoff run signoff/soapberry.toml --only drc`` in the release
clone of commit 2c1424b, GDS SHA-256 0c930f0f) ran the kit's extra rules as
well::

  PASS  drc          3 of 3 items passed, 16544 s
          note: density was not checked
  SIGNOFF PARTIAL soapberry (not signed off): 1 passed; not run: ...

It ran 862 KLayout rules with 0 violations. Its two longest parts took
10,784 s and 15,762 s, each on one core. The same run on the ECO revision,
started the same way at 14:31 in that clone, had passed every part but the
longest (``extra4.drc``) when this was written, with 0 violations in each; that
part had run for five hours on one core and had not ended. No verdict came
from it.

016-release: release sign-off of the three revisions (release 1.3)
==================================================================

A clean clone of commit 2de63c3 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the RTL of release 1.3 (frozen at
6fca0d2), rebuilt layout f18, ECO run e9 on it and fix run f2 on that, and ran
``signoff run --release`` whole on each configuration, each followed by the
project's own checks. ``signoff/pending`` was empty. The routed netlists and
DEFs of the three revisions equal those of the record runs (netlist SHA-256
52ebd337 base, d62d2a3c ECO, ff44fb00 fix). All three revisions gave
SIGNOFF PASS from that one commit (31, 31 and 32 checks passed), with the
workload power at 84.99 mW on each, and every own check after each passed,
their twins included. The make call ended with status 0 after 148 minutes,
its largest process at 13.6 GB resident, while the CI run of a clean clone
shared the machine for 23 minutes. DRC in a release run takes the kit's main
rules alone, and the extra rules have not run on these layouts.

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 29 s
  PASS  bench        16 of 16 items passed, 35 s
  PASS  coverage     3 of 3 items passed, 45 s
  PASS  placement    3 of 3 items passed, 118 s
  PASS  structure    6 of 6 items passed, 126 s
  PASS  crossings    9 of 9 items passed, 214 s
  PASS  antenna      1 of 1 items passed, 237 s
  PASS  grid         7 of 7 items passed, 254 s
  PASS  equiv        6 of 6 items passed, 321 s
  PASS  mutants      2 of 2 items passed, 378 s
  PASS  macros       11 of 11 items passed, 396 s
  PASS  gatesim      24 of 24 items passed, 461 s
  PASS  rtl          6 of 6 items passed, 503 s
  PASS  parasitics   3 of 3 items passed, 590 s
  PASS  electrical   19 of 19 items passed, 591 s
  PASS  slack        39 of 39 items passed, 597 s
  PASS  corners      12 of 12 items passed, 602 s
  PASS  clocks       16 of 16 items passed, 889 s
  PASS  constrained  19 of 19 items passed, 889 s
  PASS  exceptions   3 of 3 items passed, 890 s
  PASS  sdc          23 of 23 items passed, 904 s
  PASS  power        4 of 4 items passed, 926 s
  PASS  routing      6 of 6 items passed, 973 s
  PASS  ir           2 of 2 items passed, 1438 s
  PASS  drc          3 of 3 items passed, 1722 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1787 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 8 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87056 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.55e+06 wire_length_um=9.37e+06 power_mw=84.992 period_ns=7.69 setup_slack_ns=0.28028 hold_slack_ns=0.099483 timed_endpoints=56648 exceptions=12 excepted_endpoints=22298 max_delays_ns=7.69
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 38 s
  PASS  bench        16 of 16 items passed, 54 s
  PASS  structure    6 of 6 items passed, 166 s
  PASS  placement    3 of 3 items passed, 188 s
  PASS  coverage     3 of 3 items passed, 226 s
  PASS  crossings    9 of 9 items passed, 312 s
  PASS  antenna      1 of 1 items passed, 317 s
  PASS  grid         7 of 7 items passed, 360 s
  PASS  mutants      2 of 2 items passed, 401 s
  PASS  equiv        6 of 6 items passed, 475 s
  PASS  macros       11 of 11 items passed, 511 s
  PASS  gatesim      24 of 24 items passed, 609 s
  PASS  parasitics   3 of 3 items passed, 635 s
  PASS  electrical   19 of 19 items passed, 637 s
  PASS  slack        39 of 39 items passed, 657 s
  PASS  corners      12 of 12 items passed, 669 s
  PASS  rtl          6 of 6 items passed, 868 s
  PASS  exceptions   3 of 3 items passed, 1030 s
  PASS  constrained  19 of 19 items passed, 1031 s
  PASS  clocks       16 of 16 items passed, 1031 s
  PASS  sdc          23 of 23 items passed, 1032 s
  PASS  power        4 of 4 items passed, 1131 s
  PASS  frozen       7 of 7 items passed, 1143 s
  PASS  routing      6 of 6 items passed, 1434 s
  PASS  ir           2 of 2 items passed, 2252 s
  PASS  drc          3 of 3 items passed, 2807 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2918 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87056 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5502e+06 wire_length_um=9.3657e+06 power_mw=84.99 period_ns=7.69 setup_slack_ns=0.28164 hold_slack_ns=0.079553 timed_endpoints=56648 exceptions=12 excepted_endpoints=22298 max_delays_ns=7.69 cells_changed=44
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

Fix revision, ``signoff/soapberry_fix.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 37 s
  PASS  bench        16 of 16 items passed, 65 s
  PASS  placement    3 of 3 items passed, 182 s
  PASS  structure    6 of 6 items passed, 198 s
  PASS  coverage     3 of 3 items passed, 325 s
  PASS  crossings    9 of 9 items passed, 334 s
  PASS  antenna      1 of 1 items passed, 385 s
  PASS  grid         7 of 7 items passed, 389 s
  PASS  mutants      2 of 2 items passed, 436 s
  PASS  equiv        6 of 6 items passed, 577 s
  PASS  macros       11 of 11 items passed, 582 s
  PASS  gatesim      24 of 24 items passed, 659 s
  PASS  parasitics   3 of 3 items passed, 824 s
  PASS  electrical   19 of 19 items passed, 827 s
  PASS  slack        39 of 39 items passed, 841 s
  PASS  corners      12 of 12 items passed, 852 s
  PASS  rtl          6 of 6 items passed, 926 s
  PASS  frozen       11 of 11 items passed, 1004 s
  PASS  power        4 of 4 items passed, 1062 s
  PASS  exceptions   3 of 3 items passed, 1165 s
  PASS  constrained  19 of 19 items passed, 1166 s
  PASS  clocks       16 of 16 items passed, 1166 s
  PASS  sdc          23 of 23 items passed, 1168 s
  PASS  routing      6 of 6 items passed, 1387 s
  PASS  ir           2 of 2 items passed, 1787 s
  PASS  drc          3 of 3 items passed, 2195 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2261 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        8 of 8 items passed, 0 s
  PASS  faults       3 of 3 items passed, 115 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87001 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5502e+06 wire_length_um=9.3691e+06 power_mw=84.993 period_ns=7.69 setup_slack_ns=0.25336 hold_slack_ns=0.079658 timed_endpoints=56652 exceptions=12 excepted_endpoints=22300 max_delays_ns=7.69 rerouted_nets=21
  SIGNOFF PASS soapberry_fix: 32 passed; not applicable: rebuilt, levels

Views
-----

``make views views-check views-clocks`` with ``VIEWS_REVISIONS`` set to each
revision in turn, in the same clone and on its databases, built the hand-off
set of the base, ECO and fix revisions (7, 9 and 9 minutes) and read each back:
the LEF and Liberty in OpenROAD, the GDS in KLayout against the DEF, and the
netlists with each mode's SDC and each corner's SPEF in OpenSTA. All three
gave ``views-check-REVISION: PASS, every view of REVISION read back``. Timing
the views gave the flow's worst slack within 1 ps (base: +0.223 ns setup,
+0.099 ns hold at the fast corner), and the SRAM clock advance is 1.243 ns
(slow) and 0.488 ns (fast) at the least pin in each. Each timing view was
written in an OpenROAD session of its own corner. The fix revision's views
come from the databases that this release run built, so the finding on
release 1.2's fix views (built before the release run changed a tie net) does
not arise here.

Not run
-------

The kit's extra DRC rules on the three layouts (``signoff run ... --only
drc`` without ``--release``), to be run one by one or as memory allows at the
start of a session.

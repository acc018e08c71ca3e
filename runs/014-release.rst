014-release: release sign-off of the three revisions (release 1.2)
==================================================================

A clean clone of commit 3e716ba with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized the frozen RTL, rebuilt layout f17
(routed netlist SHA-256 df059ae7, DEF equal to that of the record runs), ECO
run e8 on it (netlist eb02ff9f, DEF equal), and fix run f1 on that, and ran
``signoff run --release`` whole on each configuration, each followed by the
project's own checks. ``signoff/pending`` was empty.
The make call ended with status 0 after 166 minutes. The fix DEF equals that
of the record run (fix netlist SHA-256 9a4182e5). All three revisions gave
SIGNOFF PASS from that one commit (31, 31 and 32 checks passed), and every
own check after each passed, their twins included. DRC in a release run takes
the kit's main rules alone, and the extra rules ran apart (below).

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 51 s
  PASS  bench        16 of 16 items passed, 99 s
  PASS  coverage     3 of 3 items passed, 197 s
  PASS  structure    6 of 6 items passed, 216 s
  PASS  placement    3 of 3 items passed, 236 s
  PASS  crossings    9 of 9 items passed, 356 s
  PASS  antenna      1 of 1 items passed, 438 s
  PASS  grid         7 of 7 items passed, 441 s
  PASS  equiv        6 of 6 items passed, 524 s
  PASS  mutants      2 of 2 items passed, 637 s
  PASS  gatesim      24 of 24 items passed, 792 s
  PASS  macros       11 of 11 items passed, 826 s
  PASS  rtl          6 of 6 items passed, 850 s
  PASS  parasitics   3 of 3 items passed, 1094 s
  PASS  electrical   19 of 19 items passed, 1095 s
  PASS  slack        39 of 39 items passed, 1195 s
  PASS  corners      12 of 12 items passed, 1205 s
  PASS  power        4 of 4 items passed, 1448 s
  PASS  exceptions   3 of 3 items passed, 1538 s
  PASS  clocks       16 of 16 items passed, 1539 s
  PASS  constrained  19 of 19 items passed, 1539 s
  PASS  sdc          23 of 23 items passed, 1540 s
  PASS  routing      6 of 6 items passed, 1576 s
  PASS  ir           2 of 2 items passed, 2178 s
  PASS  drc          3 of 3 items passed, 2522 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 2654 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       1 of 1 items passed, 13 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.557e+06 wire_length_um=9.6534e+06 power_mw=107.97 period_ns=7.69 setup_slack_ns=0.27723 hold_slack_ns=0.13535 timed_endpoints=56516 exceptions=12 excepted_endpoints=22254 max_delays_ns=7.69
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  bench        16 of 16 items passed, 70 s
  PASS  structure    6 of 6 items passed, 202 s
  PASS  placement    3 of 3 items passed, 224 s
  PASS  coverage     3 of 3 items passed, 278 s
  PASS  crossings    9 of 9 items passed, 347 s
  PASS  antenna      1 of 1 items passed, 391 s
  PASS  grid         7 of 7 items passed, 391 s
  PASS  mutants      2 of 2 items passed, 441 s
  PASS  equiv        6 of 6 items passed, 508 s
  PASS  macros       11 of 11 items passed, 612 s
  PASS  gatesim      24 of 24 items passed, 689 s
  PASS  parasitics   3 of 3 items passed, 840 s
  PASS  electrical   19 of 19 items passed, 841 s
  PASS  slack        39 of 39 items passed, 892 s
  PASS  corners      12 of 12 items passed, 910 s
  PASS  rtl          6 of 6 items passed, 910 s
  PASS  power        4 of 4 items passed, 1198 s
  PASS  frozen       8 of 8 items passed, 1205 s
          note: placement: frozen.except allows 1 changes
  PASS  exceptions   3 of 3 items passed, 1253 s
  PASS  clocks       16 of 16 items passed, 1253 s
  PASS  constrained  19 of 19 items passed, 1254 s
  PASS  sdc          23 of 23 items passed, 1254 s
  PASS  routing      6 of 6 items passed, 1490 s
  PASS  ir           2 of 2 items passed, 2053 s
  PASS  drc          3 of 3 items passed, 2644 s
  PASS  lvs          11 of 11 items passed, 2771 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5573e+06 wire_length_um=9.6502e+06 power_mw=107.97 period_ns=7.69 setup_slack_ns=0.27719 hold_slack_ns=0.11573 timed_endpoints=56516 exceptions=12 excepted_endpoints=22254 max_delays_ns=7.69 cells_changed=43
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

Fix revision, ``signoff/soapberry_fix.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  PASS  design       14 of 14 items passed, 3 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  bench        16 of 16 items passed, 60 s
  PASS  placement    3 of 3 items passed, 175 s
  PASS  structure    6 of 6 items passed, 180 s
  PASS  crossings    9 of 9 items passed, 281 s
  PASS  antenna      1 of 1 items passed, 314 s
  PASS  grid         7 of 7 items passed, 333 s
  PASS  coverage     3 of 3 items passed, 404 s
  PASS  mutants      2 of 2 items passed, 422 s
  PASS  equiv        6 of 6 items passed, 475 s
  PASS  macros       11 of 11 items passed, 500 s
  PASS  gatesim      24 of 24 items passed, 592 s
  PASS  parasitics   3 of 3 items passed, 642 s
  PASS  electrical   19 of 19 items passed, 643 s
  PASS  slack        39 of 39 items passed, 664 s
  PASS  corners      12 of 12 items passed, 669 s
  PASS  rtl          6 of 6 items passed, 874 s
  PASS  frozen       11 of 11 items passed, 969 s
  PASS  exceptions   3 of 3 items passed, 1064 s
  PASS  clocks       16 of 16 items passed, 1064 s
  PASS  constrained  19 of 19 items passed, 1065 s
  PASS  sdc          23 of 23 items passed, 1066 s
  PASS  power        4 of 4 items passed, 1068 s
  PASS  routing      6 of 6 items passed, 1340 s
  PASS  ir           2 of 2 items passed, 1898 s
  PASS  drc          3 of 3 items passed, 2303 s
  PASS  lvs          11 of 11 items passed, 2393 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  PASS  faults       3 of 3 items passed, 109 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87166 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5573e+06 wire_length_um=9.653e+06 power_mw=107.97 period_ns=7.69 setup_slack_ns=0.24868 hold_slack_ns=0.11573 timed_endpoints=56520 exceptions=12 excepted_endpoints=22256 max_delays_ns=7.69 rerouted_nets=16
  SIGNOFF PASS soapberry_fix: 32 passed; not applicable: rebuilt, levels

The frozen check kept ports, pins, pin order, outline, clock tree, placement
and base layers (cells and fill in their places) against the ECO revision's
DEF, and TopVia1 to TopMetal2, with 0 changes each. Its figures are 0 cells
added, removed, resized or moved, and 16 nets rerouted, the same 16 that the script
routed again (the 15 of run record 013 and the tie net ``spare_g073_high``,
whose only load moved away).
The change used six spare cells of four groups (``runs/013-fix.rst``). Bench,
coverage and mutants ran on the patched RTL and its bench, equiv against the
patched RTL synthesized again, and rtl against the patched RTL. The three
planted halt cause faults each failed the bench.

Time
----

The whole call took 166 minutes: about 40 minutes of sign-off a revision and
the layout and own checks around them, while one DRC run of the kit's extra
rules shared the machine at the lowest priority. The README of release 1.1
gave the release call as 1 hour 46 minutes. That was the time of release
1.0's run (009-release); release 1.1's run took 118 minutes (011-release).

The kit's extra DRC rules
-------------------------

A release run of over 10,000 cells leaves the kit's extra rules out, so
``signoff run ... --only drc`` without ``--release`` ran them apart, each with
its own output folder.

* Base, f17 (GDS SHA-256 a5690b04): started at 22:39 and ended by the kernel's
  out-of-memory killer at about 23:37, while the record runs shared the
  machine, before any part ended. Started again at 00:17 at the lowest
  priority, with the killer told to take it first. Parts extra1 (2,526 s),
  extra2 (2,896 s), extra3 (2,516 s) and extra5 (1,648 s) ended with 0
  errors, as did the main rule tables (front, wells, back). Parts extra0 and
  extra4 had run 2 hours 40 minutes on one core each when this record was
  written, had not ended, and end with the session. The base's extra rules
  therefore stay not run to the end.
* ECO, e8 (GDS SHA-256 3b46ea6a): started at 23:01 and ended by the
  out-of-memory killer at about 23:35 with the base run, before any part
  ended. It was not started again, since memory did not allow it beside the
  release run.
* Fix, f1: not started, for the same reason.

On release 1.0's layouts the extra rules passed on the base in 16,544 s, and
on the ECO revision every part but the longest passed (009-release).

Views
-----

``make views VIEWS_REVISIONS=fix`` built the fix revision's hand-off set, and
``make views-check VIEWS_REVISIONS=fix`` read every view back and passed
(``views-check-fix: PASS, every view of fix read back``). They were built at
commit 9507083, from the fix layout in which the script still removed the tie
net ``spare_g073_high``. The released f1 keeps that net with its one pin and
is otherwise the same DEF, so the views were not built again.

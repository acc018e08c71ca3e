022-release: release sign-off of the two revisions of release 1.5
=================================================================

A clean clone of commit 5c6d123 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` at 4 threads. It synthesized the RTL of release 1.5
(commit 28fc034), rebuilt layout f23 and ECO run e11 on it, and ran ``signoff
run --release`` whole on each configuration, each followed by the project's
own checks. ``signoff/pending`` held one row of the project's own,
``flow-overflow`` (one track of global routing overflow, run record
021-repairs), which names no check of sign-off. The routed netlist and DEF of
the base equal those of the record run (netlist SHA-256 a16a1d90, DEF
55a958f0), and so do the ECO's (25289ab0, 057bd695). Both revisions gave
SIGNOFF PASS at 7.14 ns from that one commit (31 checks passed each), and every
own check after each passed, their twins included. The make call ended with
status 0 after 78 minutes (4,659 s) at 4 threads, beside the CI run below.

CI of a clean clone of the same commit, with an empty ``HOME``, ran beside it
and ended with "CI: 13 passed, 0 failed" after 824 s. DRC in a release run
takes the kit's main rules alone.

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  bench        16 of 16 items passed, 43 s
  PASS  structure    6 of 6 items passed, 127 s
  PASS  placement    3 of 3 items passed, 128 s
  PASS  antenna      1 of 1 items passed, 231 s
  PASS  grid         7 of 7 items passed, 244 s
  PASS  crossings    11 of 11 items passed, 261 s
  PASS  coverage     3 of 3 items passed, 274 s
  PASS  equiv        6 of 6 items passed, 300 s
  PASS  macros       11 of 11 items passed, 375 s
  PASS  mutants      2 of 2 items passed, 375 s
  PASS  gatesim      24 of 24 items passed, 460 s
  PASS  parasitics   3 of 3 items passed, 504 s
  PASS  electrical   19 of 19 items passed, 505 s
  PASS  slack        39 of 39 items passed, 510 s
  PASS  corners      12 of 12 items passed, 516 s
  PASS  rtl          6 of 6 items passed, 559 s
  PASS  exceptions   3 of 3 items passed, 794 s
  PASS  clocks       16 of 16 items passed, 794 s
  PASS  constrained  19 of 19 items passed, 795 s
  PASS  sdc          23 of 23 items passed, 799 s
  PASS  power        4 of 4 items passed, 827 s
  PASS  routing      6 of 6 items passed, 869 s
  PASS  ir           2 of 2 items passed, 1371 s
  PASS  drc          3 of 3 items passed, 1562 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1634 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       4 of 4 items passed, 108 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=88206 ... power_mw=88.033 period_ns=7.14
    setup_slack_ns=0.098858 hold_slack_ns=0.10203 timed_endpoints=54223 exceptions=12
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

The project's own checks after it passed: the floorplan and scan check, the
final timing, the route and spare cell checks, the overflow check (LISTED under
the ``flow-overflow`` row) and every twin, the scan flush through all eight
chains and reset from X on the routed netlist, the equivalence proof, the fetch
check, the proofs, the hold share (0.035%) and the clock report.

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  bench        16 of 16 items passed, 45 s
  PASS  structure    6 of 6 items passed, 113 s
  PASS  placement    3 of 3 items passed, 121 s
  PASS  antenna      1 of 1 items passed, 216 s
  PASS  grid         7 of 7 items passed, 247 s
  PASS  crossings    11 of 11 items passed, 262 s
  PASS  coverage     3 of 3 items passed, 286 s
  PASS  equiv        6 of 6 items passed, 313 s
  PASS  macros       11 of 11 items passed, 321 s
  PASS  mutants      2 of 2 items passed, 328 s
          note: survivor 15 (all): rtl/soap_sync.sv:14: u_stream_in.u_core_reset_seen.sync_first stuck at 1
          note: survivor 96 (control): rtl/soap_dmem.sv:113: 'b_word[port] == a_next_word' stuck at 1, in the logic of u_xmem.b_held
          note: survivor 102 (control): rtl/soap_fetch.sv:227: bit 0 of a constant inverted in 'fetching <= 1'b0;', in the logic of u_fetch.fetching
  PASS  gatesim      24 of 24 items passed, 440 s
  PASS  parasitics   3 of 3 items passed, 448 s
  PASS  electrical   19 of 19 items passed, 450 s
  PASS  slack        39 of 39 items passed, 457 s
  PASS  corners      12 of 12 items passed, 482 s
  PASS  rtl          6 of 6 items passed, 595 s
  PASS  exceptions   3 of 3 items passed, 690 s
  PASS  clocks       16 of 16 items passed, 690 s
  PASS  constrained  19 of 19 items passed, 690 s
  PASS  sdc          23 of 23 items passed, 691 s
  PASS  power        4 of 4 items passed, 698 s
  PASS  frozen       8 of 8 items passed, 707 s
          note: placement: frozen.except allows 3 changes
  PASS  routing      6 of 6 items passed, 925 s
  PASS  ir           2 of 2 items passed, 1228 s
  PASS  drc          3 of 3 items passed, 1557 s
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1646 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

The ECO's own checks after it passed: its final timing (setup +0.022 ns slow,
hold +0.096 ns fast in the flow), the change count (110 of 113,816) and its
twin, the hold share (0.035% before and 0.037% after), the equivalence proof
of the ECO netlist and its twin, and the scan flush and reset from X on it.

Mutants
-------

Both runs drew the same 30 mutants: 29 caught, and 18 of the 20 in control
logic. Survivors 96 and 102 are those of the earlier releases (run record
010-f16). Survivor 15 is new with the repaired FIFO: ``rtl/soap_sync.sv:14``
stuck at 1 in ``u_stream_in.u_core_reset_seen``, so the front end never sees
the core reset and never clears its write pointer pair. That changes only a
power-up from a state whose binary and Gray copies disagree, which the bench's
start never makes, so no run of the bench sees it. The FIFO pointer proof sees
it: run on a copy of ``soap_stream_in`` whose ``u_core_reset_seen`` takes a
constant 1, it fails on ``write_gray_coded`` and ``seen_write_held`` (step 70).
That run was made by hand for this record; ``make proofs-broken`` does not
hold it as a twin.

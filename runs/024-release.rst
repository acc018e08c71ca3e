024-release: release sign-off of the two revisions of release 1.6
=================================================================

A clean clone of commit 7d05756 with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` at 4 threads. It synthesized the RTL of release 1.6
(commit 895b132), rebuilt layout f32 and ECO run e12 on it, and ran ``signoff
run --release`` whole on each configuration, each followed by the project's
own checks. ``signoff/pending`` held one row of the project's own,
``flow-overflow`` (12 tracks of global routing overflow, run record
023-portb), which names no check of sign-off. Sign-off's record check compared each revision with its record run and passed, 16 of 16 items on the base and 17 of 17 on the ECO revision, and both revisions gave SIGNOFF PASS at 7.14 ns from that one commit (31 checks passed each). Every own check after each passed, their twins included. The make call ended
with status 0 after 77 minutes (4,616 s) at 4 threads, beside the CI run
below.

CI of a clean clone of the same commit, with an empty ``HOME``, ran beside it
and ended with "CI: 13 passed, 0 failed" after 930 s. DRC in a release run
takes the kit's main rules alone.

Base revision, ``signoff/soapberry.toml``
-----------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 1 s
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 19 s
          note: the design has 78184 of the 220000 cells planned
  PASS  bench        16 of 16 items passed, 53 s
  PASS  structure    6 of 6 items passed, 102 s
  PASS  placement    3 of 3 items passed, 103 s
  PASS  grid         7 of 7 items passed, 202 s
  PASS  crossings    11 of 11 items passed, 221 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_port_reset.sync_last
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  antenna      1 of 1 items passed, 226 s
  PASS  coverage     3 of 3 items passed, 248 s
          note: 3 points in constant functions, or in code that constants switch off, are not counted
  PASS  equiv        6 of 6 items passed, 261 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  mutants      2 of 2 items passed, 347 s
          note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 15 (all): rtl/soap_sync.sv:14: u_stream_in.u_core_reset_seen.sync_first stuck at 1
          note: survivor 101 (control): rtl/soap_fetch.sv:227: bit 0 of a constant inverted in 'fetching <= 1'b0;', in the logic of u_fetch.fetching
  PASS  macros       11 of 11 items passed, 387 s
  PASS  gatesim      24 of 24 items passed, 390 s
  PASS  rtl          6 of 6 items passed, 441 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  parasitics   3 of 3 items passed, 482 s
  PASS  electrical   19 of 19 items passed, 483 s
  PASS  slack        39 of 39 items passed, 488 s
  PASS  corners      12 of 12 items passed, 489 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  constrained  19 of 19 items passed, 693 s
          note: timed by set_max_delay alone, with no port budget: fe_rst_n, rst_n
  PASS  exceptions   3 of 3 items passed, 694 s
  PASS  clocks       16 of 16 items passed, 694 s
  PASS  sdc          23 of 23 items passed, 698 s
  PASS  power        4 of 4 items passed, 698 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 786 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 1086 s
          note: static, with ideal supplies: VDD at the 607 points of power.sources; VSS at the 622 points of power.sources
  PASS  drc          3 of 3 items passed, 1310 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1418 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       9 of 9 items passed, 148 s
          note: the project is over 3 GB, so its copies lack 33 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS soapberry: 31 passed; not applicable: frozen, rebuilt, levels

ECO revision, ``signoff/soapberry_eco.toml``
--------------------------------------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 1 s
          note: this configuration includes no locked *.limits.toml, so its limits are its own
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 22 s
          note: the design has 78184 of the 220000 cells planned
  PASS  bench        16 of 16 items passed, 52 s
  PASS  structure    6 of 6 items passed, 101 s
  PASS  placement    3 of 3 items passed, 101 s
  PASS  grid         7 of 7 items passed, 212 s
  PASS  antenna      1 of 1 items passed, 222 s
  PASS  crossings    11 of 11 items passed, 234 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_port_reset.sync_last
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  coverage     3 of 3 items passed, 285 s
          note: 3 points in constant functions, or in code that constants switch off, are not counted
  PASS  mutants      2 of 2 items passed, 288 s
          note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 15 (all): rtl/soap_sync.sv:14: u_stream_in.u_core_reset_seen.sync_first stuck at 1
          note: survivor 101 (control): rtl/soap_fetch.sv:227: bit 0 of a constant inverted in 'fetching <= 1'b0;', in the logic of u_fetch.fetching
  PASS  equiv        6 of 6 items passed, 294 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  macros       11 of 11 items passed, 342 s
  PASS  gatesim      24 of 24 items passed, 410 s
  PASS  parasitics   3 of 3 items passed, 479 s
  PASS  electrical   19 of 19 items passed, 507 s
  PASS  slack        39 of 39 items passed, 528 s
  PASS  corners      12 of 12 items passed, 547 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  rtl          6 of 6 items passed, 554 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  power        4 of 4 items passed, 721 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  frozen       8 of 8 items passed, 740 s
          note: placement: frozen.except allows 15 changes
  PASS  clocks       16 of 16 items passed, 768 s
  PASS  exceptions   3 of 3 items passed, 768 s
  PASS  constrained  19 of 19 items passed, 768 s
          note: timed by set_max_delay alone, with no port budget: fe_rst_n, rst_n
  PASS  sdc          23 of 23 items passed, 768 s
  PASS  routing      6 of 6 items passed, 977 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 1320 s
          note: static, with ideal supplies: VDD at the 607 points of power.sources; VSS at the 622 points of power.sources
  PASS  drc          3 of 3 items passed, 1633 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1725 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS soapberry_eco: 31 passed; not applicable: rebuilt, levels, faults

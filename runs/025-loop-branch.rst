025-loop-branch: ERR_BRANCH after nested loops of different counts
===================================================================

A one-line fault in decode's program-order loop state passed every bench run
of commit 13f91f6 (tag ``v1.6``)::

  rtl/soap_decode.sv, the level 0 decrement at an outer end parcel
    loop_left_next[0] = loop_left[0] - 16'd1;   (RTL)
    loop_left_next[0] = loop_left[1] - 16'd1;   (fault)

Decode follows the loop levels in issue order only to judge whether a taken
branch meets an active loop (interface specification, section "Execution",
branches and hardware loops). Fetch keeps its own loop state, so the fault
changes no result word and no cycle count. It shows only in ``ERR_BRANCH``,
and only where a branch is taken around a nested loop whose outer count
differs from the inner one, at a time when decode's wrong count and the true
one disagree on whether level 0 is active. No case did that.

The test
--------

``tests/cases/loop_branch.s`` holds two sections, which the ``errors`` test
runs after the ``errors`` case (bench run ``halt_cause``, seed 7, then
``errors``). The reference model gives the expected status words.

1. Level 0 of four passes and level 1 of two passes, both ending on one
   parcel; a ``BRZ`` at the top of the outer body is taken in the fourth outer
   pass. The specification sets ``ERR_BRANCH``. Under the fault, the first
   outer end loads level 0's count with level 1's count less one (0, since
   level 1 is on its last pass), and the second outer end takes level 0 as
   ended, so decode sees no active loop in passes 3 and 4.
2. Level 0 of three passes and level 1 of five passes ending inside the outer
   body; a ``BR`` right after the outer end parcel. The specification sets no
   flag. Under the fault, each outer end loads level 0's count with 4 (level
   1's reloaded count less one), so decode never ends level 0 and the branch
   sets ``ERR_BRANCH``.

Runs
----

The simulator, on the RTL with the kit's cell and SRAM models, ``+test=halt_cause
+seed=7 +then=errors`` (as ``make fetch-idle`` builds its file list, without the
fetch check):

==============================================  ==========================================
RTL and cases                                   result
==============================================  ==========================================
RTL, new cases                                  ``BENCH PASS``
fault, cases of 13f91f6 (without loop_branch)   ``BENCH PASS``
fault, new cases                                ``BENCH FAIL``, 3 failures
==============================================  ==========================================

The failures under the fault, status word of each section::

  section 1: a500000000000023, expected a500800000000023  (ERR_BRANCH missing)
  section 2: a500800000000029, expected a500000000000029  (ERR_BRANCH raised)
  next dump: a500a00000000001, expected a500200000000001  (section 2's flag left over)

Sign-off configuration ``signoff/soapberry.toml`` plants the fault as
``outer_count_from_inner`` (``tests/faults/outer_count_from_inner.patch``),
which must fail the ``halt_cause``/``errors`` run. ``signoff run
signoff/soapberry.toml --only lock,design,bench,coverage,mutants,faults`` at
commit 1c50dfc passed every step: bench 16 of 16 items, coverage 99.832% of
lines (1,186 of 1,188) and 99.286% of branches (417 of 420), mutants 29 of 30
and 19 of 20 (survivors 15 and 101, as before), faults 10 of 10. The fault's
item reads::

  caught by bench:run/test=halt_cause,seed=7,then=errors: BENCH FAIL halt_cause:
  burst 135 word 8 (status): a500000000000023, expected a500800000000023

Neighbouring faults
-------------------

Ten other one-line faults of the same loop state were planted by hand, each in
a copy of the RTL, and run through the twelve bench runs of ``design.json`` in
the simulator (as above, stopping at a mutant's first failing run). Each
failed a run; sign-off's own mutant draw is unchanged.

=====  ==================================================  ============================
line   fault                                               first failing run
=====  ==================================================  ============================
510    inner end tested against level 0's end parcel       random, seed 1
511    outer end tested against level 1's end parcel       random, seed 1
512    inner loop-back tested on level 0's count           random, seed 2
517    level 1 steps down from level 0's count             halt_cause, then errors
519    level 1 reloads level 0's copied count              random, seed 2
521    level 1 stays active after its last pass alone      random, seed 1
525    level 0's last pass judged on level 1's count       random, seed 2
528    level 0's last pass leaves level 1 active           random, seed 1
534    LOOP loads the other level's count                  random, seed 2
535    LOOP copies the other level's count                 random, seed 2
526    the fault above                                     halt_cause, then errors
=====  ==================================================  ============================

The line 517 fault also fails the ``errors`` case of 13f91f6 alone (status
a50000000000001c, expected a50080000000001c). Each first failure read
differs from the model in one bit of a status word, ``ERR_BRANCH`` (flag bit
15); in the ``random`` runs the flag is raised where the model expects none. These
probes are not kept as twins.

The cases of release 1.6 stay as they were, since the sign-off lock holds
them; the new sections are a case file of their own. The RTL is unchanged.

Release sign-off of commit 1c50dfc
----------------------------------

A clean clone of commit 1c50dfc with an empty build folder ran ``make signoff
SIGNOFF_ARGS=--release`` at 4 threads. It synthesized the unchanged RTL
(commit 895b132), rebuilt layout f32 and ECO run e12, and ran ``signoff run
--release`` whole on each configuration, each followed by the project's own
checks with their twins. Both revisions gave SIGNOFF PASS at 7.14 ns (30
checks passed each), every own check after each passed, and the make call
ended with status 0 after 63 minutes (3,779 s). The figures equal those of
release 1.6 (run record 024-release): setup +0.075 ns on both revisions, hold
+0.101 ns (base) and +0.083 ns (ECO), power 94.22 and 94.24 mW, IR drop
0.882% and 0.905%, ECO changes 276.

The clone lay outside the folder that holds the lock's source, so sign-off
gave its lock check as not applicable there, with nothing to compare (its
line is shortened in the excerpts below). ``signoff run ... --only lock`` on a second clean
clone of the same commit, placed beside that folder, passed on both
configurations (3 of 3 and 2 of 2 items), as did the lock step of the bench
run above.

CI of a clean clone of commit 1c50dfc with an empty ``HOME`` ended with "CI:
13 passed, 0 failed" after 862 s, beside the release run.

Base revision, ``signoff/soapberry.toml``::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         (message shortened: no lock source beside this clone)
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 20 s
          note: the design has 78184 of the 220000 cells planned
  PASS  bench        16 of 16 items passed, 38 s
  PASS  placement    3 of 3 items passed, 87 s
  PASS  structure    6 of 6 items passed, 92 s
  PASS  coverage     3 of 3 items passed, 119 s
          note: 3 points in constant functions, or in code that constants switch off, are not counted
  PASS  grid         7 of 7 items passed, 170 s
  PASS  antenna      1 of 1 items passed, 184 s
  PASS  crossings    11 of 11 items passed, 195 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_port_reset.sync_last
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  equiv        6 of 6 items passed, 229 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  macros       11 of 11 items passed, 244 s
  PASS  mutants      2 of 2 items passed, 327 s
          note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 15 (all): rtl/soap_sync.sv:14: u_stream_in.u_core_reset_seen.sync_first stuck at 1
          note: survivor 101 (control): rtl/soap_fetch.sv:227: bit 0 of a constant inverted in 'fetching <= 1'b0;', in the logic of u_fetch.fetching
  PASS  gatesim      24 of 24 items passed, 356 s
  PASS  electrical   19 of 19 items passed, 388 s
  PASS  parasitics   3 of 3 items passed, 390 s
  PASS  slack        39 of 39 items passed, 392 s
  PASS  rtl          6 of 6 items passed, 394 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  corners      12 of 12 items passed, 395 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  constrained  19 of 19 items passed, 585 s
          note: timed by set_max_delay alone, with no port budget: fe_rst_n, rst_n
  PASS  clocks       16 of 16 items passed, 585 s
  PASS  exceptions   3 of 3 items passed, 586 s
  PASS  sdc          23 of 23 items passed, 589 s
  PASS  power        4 of 4 items passed, 604 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  routing      6 of 6 items passed, 685 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 1006 s
          note: static, with ideal supplies: VDD at the 607 points of power.sources; VSS at the 622 points of power.sources
  PASS  drc          3 of 3 items passed, 1190 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1225 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       10 of 10 items passed, 113 s
          note: the project is over 3 GB, so its copies lack 33 built files of over 1 MB; a fault's needs = [paths] adds some
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87219 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5815e+06 wire_length_um=1.0549e+07 power_mw=94.223 period_ns=7.14 setup_slack_ns=0.074663 hold_slack_ns=0.10091 timed_endpoints=54270 exceptions=12 excepted_endpoints=16326 max_delays_ns=7.14
  SIGNOFF PASS soapberry: 30 passed; not applicable: lock, frozen, rebuilt, levels

ECO revision, ``signoff/soapberry_eco.toml``::

  N/A   lock         (message shortened: no lock source beside this clone)
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 1 s
  PASS  size         2 of 2 items passed, 21 s
          note: the design has 78184 of the 220000 cells planned
  PASS  bench        16 of 16 items passed, 37 s
  PASS  structure    6 of 6 items passed, 95 s
  PASS  placement    3 of 3 items passed, 100 s
  PASS  antenna      1 of 1 items passed, 174 s
  PASS  grid         7 of 7 items passed, 181 s
  PASS  crossings    11 of 11 items passed, 190 s
          note: mode shift only shifts scan chains, and was not searched
          note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
          note: listed with a reason, and not verified: other/u_port_reset.sync_last
          note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
  PASS  coverage     3 of 3 items passed, 212 s
          note: 3 points in constant functions, or in code that constants switch off, are not counted
  PASS  equiv        6 of 6 items passed, 238 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  mutants      2 of 2 items passed, 247 s
          note: all: set aside by rule, without proof, and redrawn: 9. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
          note: survivor 15 (all): rtl/soap_sync.sv:14: u_stream_in.u_core_reset_seen.sync_first stuck at 1
          note: survivor 101 (control): rtl/soap_fetch.sv:227: bit 0 of a constant inverted in 'fetching <= 1'b0;', in the logic of u_fetch.fetching
  PASS  macros       11 of 11 items passed, 276 s
  PASS  gatesim      24 of 24 items passed, 326 s
  PASS  parasitics   3 of 3 items passed, 376 s
  PASS  electrical   19 of 19 items passed, 377 s
  PASS  slack        39 of 39 items passed, 382 s
  PASS  corners      12 of 12 items passed, 391 s
          note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
  PASS  rtl          6 of 6 items passed, 428 s
          note: compared only with scan_en = 0, test_mode = 0
          note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  PASS  power        4 of 4 items passed, 513 s
          note: activity comes from a run without cell delays, so glitch power is left out
  PASS  frozen       8 of 8 items passed, 525 s
          note: placement: frozen.except allows 15 changes
  PASS  clocks       16 of 16 items passed, 578 s
  PASS  exceptions   3 of 3 items passed, 578 s
  PASS  constrained  19 of 19 items passed, 583 s
          note: timed by set_max_delay alone, with no port budget: fe_rst_n, rst_n
  PASS  sdc          23 of 23 items passed, 583 s
  PASS  routing      6 of 6 items passed, 706 s
          note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
  PASS  ir           2 of 2 items passed, 933 s
          note: static, with ideal supplies: VDD at the 607 points of power.sources; VSS at the 622 points of power.sources
  PASS  drc          3 of 3 items passed, 1217 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: the kit's extra rules were not run: this is a release of over 10,000 cells
          note: density was not checked
  PASS  lvs          11 of 11 items passed, 1265 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_fir_cycles=4124 synth_cells=87219 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06 cell_area_um2=1.5831e+06 wire_length_um=1.0543e+07 power_mw=94.241 period_ns=7.14 setup_slack_ns=0.07518 hold_slack_ns=0.082615 timed_endpoints=54270 exceptions=12 excepted_endpoints=16326 max_delays_ns=7.14 cells_changed=276
  SIGNOFF PASS soapberry_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

010-f16: the base without global routing overflow, and its sign-off
=====================================================================

Run f16 is the flow of commit dca8889, which takes all the changes of
experiment x25 (006-overflow): a thinner grid where its via stacks crowd
global routing, the soft blockage over the whole core above the Y stack, no
vertical global routing in the core margin beside the stacks, Metal4 tracks at
the layer's least pitch, and a route of all nets after the repairs. Its routed
netlist equals that of x25 bit for bit (SHA-256 0f220ecd). The RTL is the one
frozen at commit 66257c2.

Global routing
--------------

Every global route of the step ends with zero overflow: the first route, the
incremental routes after the repairs, the route of all nets and the last
incremental route after the antenna diodes. The router's final tables of the
two full routes read::

  Total          4530206       1473430           32.52%             0 /  0 /  0
  Total          4530206       1483475           32.75%             0 /  0 /  0

``make overflow-check`` reads the step's log and passes. Detailed routing
ended with 0 violations. ``runs/congestion_f15.png`` and
``runs/congestion_f16.png`` show the same area (x = 1,400 to 2,530 um,
y = 450 to 1,550 um) after placement. In f16 the core above the Y stack holds
only what legalization and repair put there, and no gcell is marked, since
the first route had no overflow.

.. list-table:: Flow figures, f14, f15 and f16
   :header-rows: 1

   * - figure
     - f14
     - f15
     - f16
   * - global routing overflow, first and after repair (tracks)
     - 100
     - 7, 10
     - 0, 0
   * - setup, ``func``, slow corner
     - +0.099 ns
     - +0.118 ns
     - +0.242 ns
   * - hold, ``func``, fast corner
     - +0.093 ns
     - +0.110 ns
     - +0.142 ns
   * - setup and hold, ``shift``
     - +1.422, +0.303 ns
     - +0.592, +0.412 ns
     - +1.466 ns slow, +0.142 ns fast
   * - SRAM clock advance, slow corner
     - 1.185 to 1.302 ns
     - 1.025 to 1.120 ns
     - 1.211 to 1.246 ns (at least 0.8)
   * - SRAM clock advance, fast corner
     - 0.466 to 0.521 ns
     - 0.449 to 0.476 ns
     - 0.480 to 0.505 ns (at least 0.35)
   * - ``clk`` register tree, slow corner, mean and spread
     - 2.410, 0.297 ns
     - 2.323, 0.181 ns
     - 2.326, 0.243 ns
   * - floorplan check
     - 8 of 8, 0.658
     - 8 of 8, 0.660
     - 8 of 8, 0.658
   * - cells in the routed netlist, physical cells left out
     - 111,985
     - 111,391
     - 110,676
   * - hold buffers
     - 148, 0.103%
     - 188, 0.102%
     - 259, 0.164%
   * - scan enable buffers
     - 1,943
     - 1,680
     - 2,017
   * - detailed routing violations
     - 0
     - 0
     - 0

Setup, hold, the SRAM clock advance, the floorplan check and the cell count
are no worse than in f14. The ``clk`` tree's spread and the hold buffers grew
against f15 and stay within their limits.

Sign-off figures
----------------

A run of every check but DRC and LVS with ``--record`` on f16 (commit
dca8889, working tree) renewed the base rows of ``runs/signoff.csv``::

  PASS  slack        39 of 39 items passed, 877 s
  PASS  routing      6 of 6 items passed, 1492 s
  PASS  ir           2 of 2 items passed, 1860 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5462e+06 wire_length_um=9.4999e+06 power_mw=106.12 period_ns=7.69
    setup_slack_ns=0.31922 hold_slack_ns=0.14262 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69
  SIGNOFF PARTIAL soapberry (not signed off): 28 passed; not applicable: record; not run: frozen, drc, lvs, rebuilt, levels

Sign-off's setup slack is +0.319 ns (+0.158 ns in f15) and hold slack
+0.143 ns at the fast corner. The wire is 5% shorter (9.50 against 10.04 m).
The static drop rose from 0.111% to 0.957% of the supply (11.5 mV on VSS,
11.0 mV on VDD), against a limit of 3%. The worst points lie at
(702, 756) um, just east of the X stack inside the zone without rail via
stacks, where the rails between the stacks are fed along about 330 um of
Metal1 from the nearest stack outside the zone.

Mutants
-------

The record run caught 29 of 30 mutants (18 of 20 in control logic). Beside
the two known survivors in control logic, it drew mutant 30, which the
release 1.0 run had set aside by rule: ``u_decode.loop_clear`` stuck at 0 in
``flush | loop_clear`` in fetch (``rtl/soap_fetch.sv`` line 187). The mutant
changes no signal, so no test can catch it. Decode registers ``loop_clear``
from ``branch_taken || halt_begin`` in the same block, clock and reset as
``redirect`` (from ``branch_taken``) and ``stop`` (from ``halt_begin``), and
nothing else drives the three nets, so ``loop_clear`` always equals
``redirect | stop``. Fetch's ``flush`` is ``start | redirect | stop``, which
already holds both. We checked this twice in a scratch area that the project
does not keep: a k-induction proof of ``loop_clear == (redirect | stop)`` on
``soap_decode`` with free inputs after reset passed (and the weaker
``loop_clear == redirect`` failed at step 3, through the halt path), and all
twelve bench runs on a copy of the RTL with the mutation gave the same logs as
the unchanged RTL and, for the loops test, the same waveform dump byte for
byte, while the bench cleared an active loop three times. The survivor stays
listed with this reason.

ECO revision, run e7
--------------------

Against the ECO's constraints, the routed base f16 has 27 pins on 12 nets
over 0.8 ns at the slow corner in each mode (21 pins on 9 long wires, 6 on 3
other nets, the worst at 1.032 ns) and no hold miss with 60 ps of
uncertainty (``make eco-measure``). The ECO script as it stood for f15 (run
e6) left one pin in sign-off at 0.803 ns in both modes: a buffer that the
repair had added, whose input net from above the X stack to the stack's upper
channel was routed round by the channel's inner end, 1,644 um of wire for
320 um between its pins. Neither 10% of the slew limit in hand nor leaving
out the margin strips changed that (0.806 and 0.804 ns). The ECO stage now
runs its script twice (commit cea0bad), the second round from the first
one's routed database, which it extracts before it repairs:

.. list-table::
   :header-rows: 1

   * - round
     - cells changed
     - nets routed again
     - detailed routing violations
   * - first
     - 36
     - 67
     - 0
   * - second
     - 4
     - 5
     - 0

The change count against the base is 39 of 110,700 instances (0.04%): 25
added, 14 resized, 0 moved, no frozen cell or clock net changed. No hold
buffer was needed, so the hold buffers stay at 0.164% of standard-cell area.
In the flow, setup is +0.242 ns and hold +0.122 ns at the fast corner in
both modes.

The record run of ``signoff/soapberry_eco.toml`` (every check but DRC and
LVS, ``--record``) passed 28 checks, ``electrical`` with 19 of 19 items and
``frozen`` with 6 of 6::

  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.5464e+06 wire_length_um=9.4932e+06 power_mw=106.11 period_ns=7.69
    setup_slack_ns=0.31923 hold_slack_ns=0.12262 timed_endpoints=56294 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69 cells_changed=41
  SIGNOFF PARTIAL soapberry_eco (not signed off): 28 passed; not applicable: faults, record; not run: drc, lvs, rebuilt, levels

Sign-off counts 41 changed cells where the project's count gives 39.

Not run or not checked
----------------------

* DRC and LVS were left to the release run (``runs/011-release.rst``).
* The kit's extra DRC rules have not been run on f16 or e7.
* The clock report (tree and SRAM clock advance), the hold buffer count and
  the floorplan check in the table above were read from the reports of x25,
  whose routed netlist equals f16's; the release run repeats them.

Correction
----------

The sentence above that every global route of the step ends with zero
overflow holds for the two full routes only. The incremental routes after the
design and timing repairs start at 534 and 407 and the log prints no figure
after their reroute passes; the route of all nets replaces them and ends at 0.
Run record 012-spares gives the log lines and the change to the overflow check.

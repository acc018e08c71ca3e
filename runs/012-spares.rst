012-spares: spare cells in the base (layout f17) and ECO run e8
================================================================

Layout f17 is the flow of commit 313cb75: the flow of f16 with 111 groups of
spare cells placed after the power grid (``flow/spares.tcl``, the plan's
section on spare cells). The RTL is still the one frozen at commit 66257c2,
and synthesis gives the same netlist as for f16. ECO run e8 is the ECO script
of release 1.1, unchanged, on f17.

Spare cells
-----------

The groups lie on a 200 um grid over the core and a 100 um grid over the
areas of the control, decode, fetch and stream units, and none lies in a bank
channel, under a blockage or in the PLL keep-out. ``runs/spares_f17.png``
shows them (green) over the placed cells of f17. Placement, repair, the tree
and routing left all 1,332 cells where they were put, with their masters and
ties. The spare flip-flops joined the ``clk`` chains (1,207 or 1,208
registers each, from 1,191 or 1,192) and the ``clk`` tree. ``make
spare-check`` on the final DEF::

  spare groups: 111, cells 1332, area 20945 um2 of 1556713 um2 standard-cell area (1.35 %)
  logic cells 107283: distance to the nearest group median 88 um, 99th percentile 227 um, farthest 863 um at (2514, 265)
  cells in bank channels and soft blockages 3050: distance to the nearest group median 351 um, 99th percentile 824 um, farthest 873 um at (2498, 238)
  spare cells: PASS

The farthest logic cells are the Y memory's tie cells and pin buffers in the
gaps between its macros at the east core edge. ``make spare-check-broken``
leaves out the 39 groups below y = 947 um and fails (99th percentile 1,104 um).

The first run of f17 named each group's tie nets like its tie cells
(``spare_g000_hi`` for both). Sign-off's netlist reader refused that
(``Cannot add cell `\spare_g000_hi' because a signal with the same name was
already created``), and structure, crossings, equiv and rtl could not run. The
nets are now ``spare_g000_low`` and ``spare_g000_high``, and f17 was run again.
The project's timing scripts stopped on the 1,110 open spare outputs, which
have no net and so no parasitics. ``scripts/annotation.tcl`` now counts such
outputs apart and still fails on any driver on a net without parasitics.

Flow figures
------------

.. list-table:: f16 and f17, flow figures at 4 threads
   :header-rows: 1

   * - figure
     - f16
     - f17
   * - global routing overflow, final route of all nets (tracks)
     - 0
     - 0
   * - setup, ``func``, slow corner
     - +0.242 ns
     - +0.274 ns
   * - hold, ``func``, fast corner
     - +0.142 ns
     - +0.125 ns
   * - setup and hold, ``shift``
     - +1.466 ns slow, +0.142 ns fast
     - +0.919 ns slow, +0.125 ns fast
   * - SRAM clock advance, slow corner
     - 1.211 to 1.246 ns
     - 1.300 to 1.335 ns (at least 0.8)
   * - SRAM clock advance, fast corner
     - 0.480 to 0.505 ns
     - 0.509 to 0.537 ns (at least 0.35)
   * - ``clk`` register tree, slow corner, mean and spread
     - 2.326, 0.243 ns
     - 2.370, 0.191 ns
   * - floorplan and scan check
     - 8 of 8
     - 8 of 8, utilization 0.662
   * - hold buffers
     - 259, 0.164%
     - 210, 0.114% (spare cells left out)
   * - scan enable buffers
     - 2,017
     - 2,063
   * - detailed routing violations
     - 0
     - 0

Hold at the fast corner is 17 ps lower than in f16 and stays above the
flow's 0.1 ns margin.

Sign-off figures
----------------

A run of every check but DRC and LVS with ``--record`` on f17 (commit
9507083, working tree) renewed the base rows of ``runs/signoff.csv``. All 28
checks passed::

  PASS  equiv        6 of 6 items passed, 574 s
  PASS  rtl          6 of 6 items passed, 778 s
  PASS  slack        39 of 39 items passed, 1800 s
  PASS  ir           2 of 2 items passed, 3044 s
  figures: bench_fir_cycles=4124 synth_cells=87416 die_area_um2=4.7944e+06 core_area_um2=4.6963e+06
    cell_area_um2=1.557e+06 wire_length_um=9.6534e+06 power_mw=107.97 period_ns=7.69
    setup_slack_ns=0.27723 hold_slack_ns=0.13535 timed_endpoints=56516 exceptions=12
    excepted_endpoints=22254 max_delays_ns=7.69
  SIGNOFF PARTIAL soapberry (not signed off): 28 passed; not applicable: record; not run: frozen, drc, lvs, rebuilt, levels

.. list-table:: Sign-off figures, f16 and f17
   :header-rows: 1

   * - figure
     - f16
     - f17
   * - setup slack
     - +0.319 ns
     - +0.277 ns
   * - hold slack, fast corner
     - +0.143 ns
     - +0.135 ns
   * - static IR drop
     - 0.957%
     - 0.708% (8.5 mV)
   * - placed cells
     - 110,676
     - 111,723
   * - cell area
     - 1.546 mm2
     - 1.557 mm2
   * - wire
     - 9.50 m
     - 9.65 m
   * - power, workload
     - 106.1 mW
     - 108.0 mW

Equivalence and the RTL check pass with the spare flip-flops in the netlist,
which hold 0 and reach no output in functional mode. Setup slack is 42 ps
lower than in f16, and hold slack 8 ps. The static drop fell from 0.957% to
0.708% of the supply. We did not look into why when this was recorded; run
record 015-power finds the cause in the cells that the new placement put on
the rails of the trimmed grid zones, with the grid, feed points and power
unchanged. The mutant draw set aside mutants 10 and 30 by rule and redrew them,
and the two known survivors in control logic (96 and 102) remain.

Global routing overflow
-----------------------

The record of f16 (010-f16) said that every global route of the step ends with
zero overflow. That holds for the full routes only. The flow's design repair
and timing repair each close an incremental route, and the router reports the
overflow that the repair left before its reroute passes::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 534. Rerouting them with the nets around the congestion, in up to 50 passes.
  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 407. Rerouting them with the nets around the congestion, in up to 50 passes.

"0 nets" because the session covers only detailed placement, which moved no
cell, so each figure is the overflow of the routes as the repair left them.
After each line the log has only the command's run time: no pass figures, no
final figure and no congestion report, also with the router's verbose output
turned on (experiment x26, the routing step of f16 run again from its tree
database). Where passes leave overflow, the router says so, as in experiment
x18A (``GRT-9010 13 gcell edges exceed the adjusted capacity by 13 tracks``).
The silence fits passes that cleared it, but the log does not state it. The
route of all nets in the repair hook that follows replaces these routes whole,
and it ends with a table total of 0. In f17 the same routes start at 639 and
722, and the repair hook's own incremental route at 380, and the route of all
nets again ends at 0.

``tools/overflow_check.py`` now reads every line that reports overflow
(commits d7e1e81 and 9c0c11c), lists each global route with its start, pass
and final figures, and fails on any overflow line it cannot read. An
incremental route with no final figure fails unless a later route of all nets
replaces it, and is then listed as not judged, not as zero. Its twin plants
five faults: a final table total of 1, an incremental route left over
capacity, an unreadable GRT-0752 line, an overflow message of an unknown code,
and an incremental route with overflow and no final figure after the last full
route.

ECO run e8
----------

The ECO script of release 1.1 ran on f17 unchanged. The spare cells are under
``dont_touch`` from the base and were not changed. ``make eco-count`` (fill
aside)::

  cells_added 29
  cells_removed 0
  cells_resized 13
  cells_moved 1
  cells_changed 43
  resized and moved: rebuffer15379
  changed 43 of 111735, 0.04 % (limit 3.0 %)
  frozen cells (macros, registers, clock tree): 11057, changed: 0
  change count: PASS

Hold buffers are 0.114% of the standard-cell area before and 0.124% after
(spare cells left out). The ECO's own timing at the fast corner is +0.106 ns
of hold in both modes, with 60 ps of uncertainty.

Change count and frozen placement
---------------------------------

Sign-off counted 41 changed cells for e7 in the release run of release 1.1,
and the project's count 39. The two are resized cells that also moved
(``rebuffer15242``, sg13g2_inv_2 to sg13g2_inv_4, two sites west, and
``load_slew46569``, sg13g2_buf_2 to sg13g2_buf_1, one site east), found in
the instance lists of sign-off's frozen check. The project's count classed a
cell with a new master as resized only. Legalization moved nothing in either
round of the ECO script (``total displacement 0.0 u``, ``cells put back in
their places: 0``). The shifts come from the repair, which makes room for a
wider cell, and the script puts back only cells that keep their master.
``eco/count_changes.py`` now counts a resized cell that changed place as
moved too, and prints sign-off's figures one per line (commit 4834a81). On
e7 it gives 25 added, 14 resized, 2 moved, 41 changed, as sign-off does.

``[frozen]`` of the ECO revision keeps ``placement`` now, with an ``except``
entry for each shifted cell and its reason. On e7 the check without the
entries failed on exactly the two cells, and passed with them. In e8 one cell
shifted (``rebuffer15379``, sg13g2_inv_2 to sg13g2_inv_4, from (25.44,
1118.88) to (23.04, 1115.10) um, one row down at the core's west edge), and
the entry names it.

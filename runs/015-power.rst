015-power: workload power of release 1.3 (layout f18, ECO run e9, fix run f2)
=============================================================================

Release 1.2 takes 107.97 mW in sign-off's workload run on each revision, and
the limits hold every revision to 97.0 mW from release 1.3. Layout f18 is the
flow of commit cc2f061 on the RTL of commit 6fca0d2, ECO run e9 the ECO script
on f18, and fix run f2 the fix revision's metal change (commit 3bb72ed) on e9.

Breakdown of release 1.2
------------------------

``make power-breakdown POWER_RUN=build/signoff/record_base`` splits the
record run of f17 (the plan's section on power has the tables). Macros take
35.82 mW, flip-flops 33.01 mW (25.63 mW of it at their clock pins), logic
22.31 mW and the clock network 16.83 mW. Every SRAM was enabled in about 79% of
the workload's cycles. A probe bound into the RTL bench (not kept) counted the
causes in the workload run::

  program memory: 3,595 reads in 4,565 cycles, 2,944 of them of the line read last
  X memory: 1,026 / 1,025 / 1,025 / 1,025 loads at halfword offsets 0 / 1 / 2 / 3
  Y memory:   961 /   961 /   961 /   961 loads, and 260 stores

The inner loop of the FIR is one 64-bit bundle in one line, so fetch read the
same line in almost every cycle. A load at offset 1 to 3 enabled all four
macros of its memory, though one or two held none of its halfwords.

RTL changes
-----------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason from the breakdown
   * - db052c7
     - ``soap_pmem`` leaves the macros disabled on a fetch of the line they
       last read, until a program write. ``soap_dmem`` enables on port A only
       the macros whose halfwords a load or store uses.
     - program macros 11.88 mW and data macros 23.94 mW, in cycles that read
       a line already at the outputs or halfwords no load takes
   * - 6fca0d2
     - The held line is compared with fetch's next-line register, for
       sequential fetches only.
     - design review row P2: the compare of the muxed line sat in front of
       the macros' ``A_MEN``
   * - cc2f061
     - Logic cells keep 10 um off the keep-out's west and south edges
       (``flow/keepout_halo.tcl``).
     - the first layout of 6fca0d2 ended its first global route one Metal3
       edge over, at a cell beside the keep-out

With the RTL probe, the program macros are enabled in 677 cycles in place of
3,621, and each data macro's port A in about 2,560 in place of 3,590. The
twelve bench runs pass on the RTL and the FIR takes 4,124 cycles. The change
went to a review pass that had only the specification and the diff (design
review rows P1 to P6). The proofs ``pmem_hold`` and ``dmem_touch``
(``make proofs``, k-induction, 36 s with their twins) show that the fetched
line and the loaded halfwords equal the memory content, on macro models that
behave like the kit's. The proofs assume ``scan_en`` low and no fetch in a
cycle with a program write.

At placement of the first layout of 6fca0d2 the program macros' ``A_MEN``
missed setup by 0.503 ns before repair, which closed it (+0.162 ns). On f18
sign-off gives ``u_pmem.u_word3.u_macro/A_MEN`` +0.421 ns
(slow corner, from ``u_control.start``) against +1.140 ns in f17, and hold at
``A_REN`` from the new ``held`` flip-flop +0.666 ns at the fast corner. The
data macros' ``A_MEN`` keep +3.96 ns, since their enables stay registered.

The first layout of 6fca0d2 ended global routing with 2 tracks over on 2 edges
(GRT-0116). The last edge was at (2123, 1651) um, horizontal on Metal3 with no
capacity, in the gcell beside the keep-out's west edge, where an XOR gate's
output pin lay. A placement blockage along the keep-out's edges moved two spare
groups out when it was laid with the keep-out, and the spare check then failed
(99th percentile 261 um). It is now laid after the spare cells and leaves out
the spans of the groups that reach into it, and f18 keeps all 111 groups.

Base layout f18
---------------

.. list-table:: f17 (release 1.2) and f18, flow and sign-off figures
   :header-rows: 1

   * - figure
     - f17
     - f18
   * - synthesized cells (sign-off's count)
     - 87,416
     - 87,056
   * - global routing overflow, every route of the step
     - 0
     - 0
   * - setup, flow, ``func`` slow
     - +0.274 ns
     - +0.222 ns
   * - hold, flow, ``func`` fast
     - +0.125 ns
     - +0.099 ns
   * - setup, sign-off
     - +0.277 ns
     - +0.280 ns
   * - hold, sign-off
     - +0.135 ns
     - +0.099 ns
   * - SRAM clock advance, slow (fast), least of 20 pins
     - 1.300 (0.509) ns
     - 1.243 (0.488) ns
   * - ``clk`` mean insertion, slow
     - 2.370 ns
     - 2.329 ns
   * - hold buffers, share of cell area
     - 210, 0.114%
     - 116, 0.087%
   * - spare groups, 99th percentile distance
     - 111, 227 um
     - 111, 221 um
   * - floorplan and scan check
     - 8 of 8
     - 8 of 8
   * - cell area, wire length (sign-off)
     - 1,557,030 um2, 9.65 m
     - 1,549,955 um2, 9.37 m
   * - static IR drop (sign-off)
     - 0.708% (8.5 mV)
     - 0.545% (6.5 mV)
   * - workload power
     - 107.97 mW
     - 84.99 mW

The flow's hold margin of 0.1 ns is unchanged. Sign-off setup is 3 ps better
than on f17, so the recovery used no setup slack there; the flow's own final
timing reads 52 ps less.

Power by group
--------------

.. list-table:: Workload power (mW), sign-off's power check. Release 1.2's
   three revisions (f17, e8, f1) give the same groups to 0.01 mW.
   :header-rows: 1

   * - group
     - release 1.2
     - f18
     - e9
     - f2
   * - macros
     - 35.82
     - 13.34
     - 13.34
     - 13.34
   * - sequential
     - 33.01
     - 33.32
     - 33.31
     - 33.31
   * - combinational
     - 22.31
     - 20.51
     - 20.51
     - 20.52
   * - clock network
     - 16.83
     - 17.83
     - 17.83
     - 17.83
   * - total
     - 107.97
     - 84.99
     - 84.99
     - 84.99

The macros fell by 22.5 mW, more than the 16.6 mW estimated from the enabled
cycles. Sign-off's power check takes a macro's internal power from the Liberty
state whose condition holds (``A_MEN & A_REN & !A_WEN`` for a read), and the
timer gives that condition the product of the pins' duties. While ``MEN`` and
``REN`` were one signal at a duty of 0.79 the read state counted 0.62 of the
cycles, and at 0.56 it counts 0.32. The program macros went from 2.97 to
0.12 mW each, and the data macros from 2.85 to 3.09 mW each to 1.44 to
1.67 mW. The estimate in the plan is therefore low by the same product; the
figure we are held to is sign-off's.

The clock network rose by 1.0 mW: the new placement needed 428 trunk buffers
against 366. The logic fell by 1.8 mW, mostly where the read data and the
program line stop toggling. ``make power-breakdown POWER_RUN=build/signoff/p18``
gives the split by unit on f18 (program memory and fetch 6.95 mW from 18.38,
X and Y memory with their channels 13.02 and 13.13 mW from 18.59 and 18.52).

ECO run e9
----------

The ECO script of release 1.2, unchanged, on f18 changes 44 of 111,047
instances (0.04%): 28 added and 16 resized, none moved. Hold buffers are
0.088% of cell area, from 0.087% in the base. Flow timing after the ECO is
+0.221 ns setup and +0.080 ns hold. ``signoff run signoff/soapberry_eco.toml
--only frozen`` on e9 failed on one item, ``frozen.except names that match no
change: rebuffer15379``, the cell that run e8 shifted, and named no other
cell. The exception list is empty since commit a026d47.

Fix run f2
----------

The fix script first stopped on e9 with "the FIFO entries' bit 48 or bit 64
inputs come from more than one source". Timing repair on f18 carries the
status push signal to the eight result FIFO entries on two inverters
(``rebuffer30813`` and ``rebuffer9329``), behind an inverter and a buffer, and
the script followed only buffers. It now takes the earliest net behind buffers
and inverters that holds the signal in the same sense, and joins new loads only
to nets of that sense (commit 3bb72ed). Run f2 rewires 7 spare cells of 5
groups (flip-flop, mux and buffer of group 072, the AND-OR of group 009,
buffers of groups 067, 016 and 012), reroutes 21 nets on Metal1 to Metal5 and
changes no cell, fill included. Flow timing is +0.187 ns setup and +0.080 ns
hold.

Sign-off record runs
--------------------

``signoff run ... --record`` with every check but drc, lvs, rebuilt and levels
(and frozen on the base) wrote ``runs/signoff.csv`` at commit 2de63c3.

.. list-table::
   :header-rows: 1

   * - revision
     - checks passed
     - wall time
     - largest process (resident)
     - setup, hold (ns)
   * - base (f18)
     - 28 of 28
     - 30 min
     - 6.8 GB
     - +0.280, +0.099
   * - ECO (e9)
     - 27 of 28
     - 37 min
     - 9.4 GB
     - +0.282, +0.080
   * - fix (f2)
     - 29 of 29
     - 34 min
     - 8.9 GB
     - +0.253, +0.080

The ECO run's one failure is ``goals``: "nothing fails under the pending row
soapberry_eco:goals:power_mw: remove the row". The row was still listed when
the run started and was removed (commit fd847b1) before the fix run. Coverage
is 99.8% of lines and 99.3% of branches. The mutant draw catches 30 of 30 and
18 of 20 in control logic, with the survivors 96 and 102 of release 1.2; three
of its mutants sit in the new enable logic (a data-memory read enable and two
program-memory enables stuck at 0) and are caught by ``workload`` and
``loops``. On the patched RTL of the fix revision mutant 30 survives as well,
as in run record 013-fix.

Static IR drop between f16 and f17
----------------------------------

Release 1.2's record of f17 said that the static drop fell from 0.957% to
0.708% and that the cause was not looked into. We read both runs' reports, IR
scripts, voltage and current maps, ``power/instances.tsv`` and the special
wiring, and compared them with ``scripts/ir_compare.py``. We started no
sign-off run and solved no grid of our own.

The solver's inputs did not change in a way that lowers the drop. Both runs
feed VDD at the same 607 and VSS at the same 622 TopMetal1 points, the special
wiring is the same shape for shape, ``pdn_trim`` removed the same 9,372 vias
in the same two zones, and the power rose from 106.12 to 107.97 mW. The mean
drop rose with it (VDD 0.739 to 0.789 mV).

.. list-table:: Worst node of each net
   :header-rows: 1

   * - net, layout
     - worst drop
     - node (um)
     - along the rail to its via stack
   * - VDD, f16
     - 10.98 mV
     - (704, 756), X memory corner zone
     - 340 um
   * - VDD, f17
     - 8.49 mV
     - (1813, 976), Y memory corner zone
     - 316 um
   * - VSS, f16
     - 11.48 mV
     - (701, 760), X memory corner zone
     - 381 um
   * - VSS, f17
     - 8.30 mV
     - (710, 745), X memory corner zone
     - 372 um

In both runs the worst node is the far end of a Metal1 followpin inside a
``pdn_trim`` zone, 316 to 381 um from the first via stack outside it, with no
stack from the feed point above. The sign-off figure is therefore the largest
of about 110 rail ends. Each end's drop is that of its via stack (1.8 to
3.0 mV) plus the drop along that one rail, which carries the 85 to 130 uA of the
cells on it. f17 was placed anew around the spare cells, so every rail in the
zones holds different cells. The rail that was worst for VSS in f16 carries
109.6 uA in f17 and ends at 7.50 mV, against 127.4 uA and 11.48 mV in f16.

Part of the difference lies in short steps of 0.3 to 2.1 mV within 1 to 2 um
on the solver's rails, where the current map leads a rail's current through
short diagonal Metal1 pieces. We did not find why the solver builds them. The
worst rails of f16 held several of them (4.60 mV of the VDD rail's 8.54 mV),
and those of f17 few. The figure can thus move by a quarter either way when
the cells under the trimmed zones change, and both lie well inside the 3%
limit.

Not run
-------

* The kit's extra DRC rules on f18, e9 and f2.
* The release run from a clean checkout, and the views of all three revisions.

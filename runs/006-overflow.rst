006-overflow: global routing overflow at the Y memory stack
===========================================================

Run f14 (commit 6563e89, frozen RTL) ended global routing with 100 tracks of
overflow, which detailed routing cleared. Run f15 (commit 41270b8) ends it with
7. Both runs use 4 threads and 5% layer reserves. Experiments x1 to x6 were
stopped after global routing, since that is where the overflow is judged.

Cause
-----

The congestion report of f14 put 66 gcells over capacity. All but a few lie in
the gcell column at x = 1828.8 um, the open end of the Y memory's upper bank
channel (x = 1834.2 um, y = 786.8 to 884.5 um), and along the macro edges
beside it. The tightest area was (1828.8, 777.6) um at 129% of what detailed
routing can fill.

Every net of a bank leaves its channel through that open end, where only
Metal3 and Metal5 run across. We counted the nets with a pin in a bank (its two
macros and channel) and a pin outside it on the placed DEF:

.. list-table::
   :header-rows: 1

   * - bank
     - nets through the open end
     - cells in the channel other than capture registers
   * - X upper bank
     - 380
     - 676 logic, buffers and inverters
   * - Y upper bank
     - 513
     - 995, among them about 200 AND-OR gates fed from outside
   * - Y lower bank
     - 411
     - 818

The capture regions were inclusive and covered only the lower and upper
thirds of each channel, so global placement filled the middle third with
read-data multiplexers and repair buffers. Their other inputs came from
outside, so each such gate added nets through the open end (111 nets in the Y
upper bank fed only gate inputs in the channel, against 1 in the X upper
bank).

With the channels kept clear (x1), the overflow moved to the gcell column
just west of the Y stack above its top (x = 1828.8 um, y = 1101 to 1400 um),
94 tracks in all. Part of lane 2 (its EX2 carry, sum and result registers, 40
each) had been placed in the corner between the Y stack and the PLL keep-out,
which opens only to the west, and its buses to the other lanes and the
register file ran round the stack's northwest corner. That corner region held
6,257 cells at 59% while the core's west and south edges stayed nearly empty
at a placement density of 0.72. Every gcell over capacity lies just west of a
TopMetal1 strap: the via stacks from each Metal1 rail to TopMetal1 take about a
fifth of the horizontal tracks across a strap column, so crowded traffic
overflows there first.

Fix
---

``flow/floorplan.tcl`` and ``flow/place.mk`` (commit 41270b8):

* The capture regions are exclusive, and the channel cells without capture
  registers (40 of them over the four channels) take a soft blockage, so
  global placement puts nothing else in a channel. Buffers and tie cells for
  the macro pins can still be placed there by legalization and repair.
* The corner between the top of the Y stack and the keep-out takes a soft
  blockage.
* The target density of global placement is 0.70, a few points above the
  utilization, so the datapath spreads to the free edges of the core.

.. list-table:: Global routing, overflow in tracks
   :header-rows: 1

   * - run
     - change
     - Metal2 to Metal5
     - total
     - die above 100%
   * - f14
     - none
     - 11, 25, 35, 29
     - 100
     - 8.9%
   * - x1
     - channels kept clear
     - 3, 3, 27, 61
     - 94
     - 11.0%
   * - x2
     - x1 and density 0.68
     - 4, 0, 8, 16
     - 28
     - 7.3%
   * - x3
     - x1 and density 0.66
     - 3, 4, 5, 45
     - 57
     - 8.7%
   * - x4
     - x1, corner blockage, density 0.68
     - 1, 0, 4, 4
     - 9
     - 5.6%
   * - x5 (f15)
     - x1, corner blockage, density 0.70
     - 3, 0, 2, 2
     - 7
     - 4.4%
   * - x6
     - x5 and 100 router iterations
     - 3, 0, 2, 2
     - 7
     - 4.4%

Density alone (x2, x3) did not lower the overflow in step, so the corner
blockage is kept as the cause's fix and the density is set by the utilization.
x6 shows that more rip-up iterations do not help; the router stopped after 25
with no gain. The remaining 7 tracks lie at the northwest corner of the Y stack
(tightest area (1728.0, 1080.0) um at 120%), in the columns beside two
TopMetal1 straps. Zero overflow is not reached, and this stays open.

Before and after
----------------

``runs/congestion_f14.png`` (x = 1500 to 2530 um, y = 450 to 1250 um) and
``runs/congestion_f15.png`` (x = 1400 to 2530 um, y = 450 to 1550 um) show the
placed cells over the estimated congestion, with the Y stack's upper banks at
the right. They were made with ``make image-congestion`` (the f14 picture with
its area at the time). In f14 the channel's middle and open end hold logic
and a red band leaves the channel westwards; in f15 the channel holds only its
capture registers and the corner above the stack is empty.

.. list-table:: Flow figures, f14 against f15
   :header-rows: 1

   * - figure
     - f14
     - f15
   * - setup, ``func``, slow corner
     - +0.099 ns
     - +0.118 ns
   * - hold, ``func``, fast corner
     - +0.093 ns
     - +0.110 ns
   * - setup and hold, ``shift``, slow corner
     - +1.422, +0.303 ns
     - +0.592, +0.412 ns
   * - SRAM clock advance, slow corner
     - 1.185 to 1.302 ns
     - 1.025 to 1.120 ns (at least 0.8)
   * - SRAM clock advance, fast corner
     - 0.466 to 0.521 ns
     - 0.449 to 0.476 ns (at least 0.35)
   * - ``clk`` register tree, slow corner, mean and spread
     - 2.410, 0.297 ns
     - 2.323, 0.181 ns
   * - port register offset, slow and fast
     - 0.082, 0.049 ns
     - 0.085, 0.047 ns
   * - floorplan check utilization
     - 0.658
     - 0.660
   * - cells in the routed netlist, physical cells left out
     - 111,985
     - 111,391
   * - hold buffers
     - 148, 0.103%
     - 188, 0.102%
   * - scan enable buffers
     - 1,943
     - 1,680
   * - detailed routing
     - 272 s, 0 violations
     - 90 s, 0 violations

Setup, hold, skew, cell count and routing time improved. The SRAM clock
advance is about 0.16 ns smaller at the slow corner and still above its floor.
The scan flush, reset from X and route check passed on f15, and the floorplan
check passed 8 of 8 items. The f14 figures are those of its run record; its
global routing report was read from a rebuild of commit a41a248.

Experiments after f15
---------------------

Experiments x7 to x17 started from the synthesized netlist of f15 (commit
c8843aa) with one change each, as below, and ran the flow at 4 threads through
detailed routing. "First" is the overflow of the first global route, "after
repair" that of the last incremental route after the repairs that follow it
(f15 ends there with 10 tracks, not the 7 of its first route). Every run's
detailed routing ended with 0 violations, and every router report said that
all gcell edges over their adjusted capacity still had free tracks.

.. list-table:: Global routing after f15, overflow in tracks
   :header-rows: 1

   * - run
     - change against f15
     - first
     - after repair
     - tightest area (um)
   * - f15
     - none
     - 7
     - 10
     - (1728.0, 1080.0), Y stack northwest corner
   * - x7
     - TopMetal1 strap pitch 151.2 um (half the via stacks)
     - 5
     - 8
     - (1728.0, 1080.0)
   * - x8
     - soft blockage over all of the core above the Y stack
     - 7
     - 4
     - (705.6, 1080.0), X stack northeast corner
   * - x9
     - x7 and x8
     - 6
     - 4
     - (878.4, 734.4)
   * - x10
     - placement aims at 90% routing demand (-routability_target_rc_metric 0.9)
     - 14
     - 13
     - (1728.0, 763.2)
   * - x11
     - x9 and x10
     - 15
     - 14
     - (720.0, 1080.0)
   * - x12
     - upper banks 7 rows higher, so their top edges meet the gcell grid 0.35 um above a line
     - 17
     - 12
     - (748.8, 1108.8)
   * - x13
     - 30 um soft blockages round the top inner corner of each stack
     - 16
     - 11
     - (1828.8, 748.8)
   * - x14
     - x7 and x13
     - 8
     - 9
     - (1828.8, 734.4)
   * - x15
     - TopMetal1 straps moved 21.7 um east
     - 7
     - 27
     - (1814.4, 1108.8)
   * - x16
     - TopMetal1 straps moved 11.7 um east, about 16 um from both inner stack edges
     - 4
     - 17
     - (1742.4, 748.8)
   * - x17
     - Metal1-to-TopMetal1 via stacks at most two cuts wide (``-max_columns 2``)
     - 3
     - 10
     - (1728.0, 1080.0)

Each change was made against a cause read from the congestion report: the
via stacks under the TopMetal1 straps (x7, x15, x16, x17; a stack's landing
pads on Metal2 and Metal4 are as wide as the 2.2 um strap and take about a
third of the vertical tracks of its gcell column, and x17 gave back 3.5% of the
vertical capacity of the die), the logic above the Y
stack whose nets turn round its corner (x8), the placer's routing aim (x10),
macro edges that cut a gcell row (x12, after the same effect on another kit),
and cells at the stack corners (x13). None reached zero. The overflow moves
between the inner edges and top corners of the two stacks (x = 698 to 706 um
and 1,829 to 1,836 um, y = 735 to 1,137 um) and stays at 3 to 27 single-track
excesses, with 4.3 to 12.9% of the die above 100%. The placement changes move
it without lowering it, and the repairs after global routing add or remove a
few tracks in every run. No change was taken into the flow, and f15 stays the
base layout. The figures above were read from each run's global routing log;
the runs' build folders are not kept.

Zero overflow: experiments x18 to x25 and run f16
-------------------------------------------------

Reading the logs of f15 again showed where the last tracks go. The first
global route of f15 ran short on the cell pitch's Metal4 tracks and finished
only with closer Metal4 wires, which the router takes as a last resort; the
gcell edges over capacity all lie in the row just below the tops of the two
memory stacks (y = 1,094 to 1,109 um), which every bus between the lanes
above the stacks and the logic between them crosses; and each such edge sits
beside a TopMetal1 strap, in the core margin beside a stack, or at a stack's
inner top corner. The nets through them run from the Y upper bank's channel
and the logic west of the Y stack to the lanes and register file entries
that global placement put over the Y stack, and from registers above each
stack down the 10 um core margin into the outer end of a bank channel.

Runs named x18 with a letter, and x19s, ran the global routing step alone on
a copy of an earlier run's clock-tree database, with the change made in the
step before routing; x19 to x25 ran the whole flow. All used 4 threads.
"After repair" is the last incremental route after the repairs, "full
reroute" an added global route of all nets after them, which the flow now ends
with.

.. list-table:: Global routing, overflow in tracks
   :header-rows: 1

   * - run
     - change against f15
     - first route
     - after repair
     - full reroute
   * - x18
     - none: f15's placement and clock tree, global routing step alone
     - 7
     - 10
     - 
   * - x18A
     - x18, no Metal5 straps in the core grid
     - 9
     - 13
     - 
   * - x18B
     - x18A, rail via stacks at most two cuts wide
     - 1
     - 1
     - 3
   * - x18C, x18D
     - x18A or x18B, TopMetal1 strap pitch 151.2 um
     - 3, 4
     - 5, 5
     - 
   * - x18H
     - x18, rail via stacks at most two cuts wide
     - 7
     - 12
     - 
   * - x18I
     - x18A, rail via stacks one cut wide
     - 0
     - 10
     - 3
   * - x18L, x18M, x18N
     - x18B or x18I with the stack's vias on the tracks, or its metal at least width
     - 4, 2, 4
     - 1, 4, 6
     - 2, 3, 3
   * - x18O, x18P
     - x18B, no rail via stacks in a zone at each stack's inner top corner
       (small, large)
     - 1, 0
     - 2, 5
     - 0, 2
   * - x18E, x18F, x18G
     - x18, x18A or x18B with Metal4 tracks at 0.42 um, laid after placement
     - 9, 6, 1
     - stopped: gcell edges short of tracks at the X channel's west end
     - 
   * - x19
     - x18P as a flow change, whole flow
     - 3
     - 2
     - 2 (core margin beside both stacks, at their tops)
   * - x20
     - x19, soft blockage over the whole width of the core above the Y stack
     - 1
     - 8
     - 1 (margin beside the X stack)
   * - x21, x22
     - x19 or x20 with a 20 um core margin
     - 7, 5
     - 2, 5
     - 3, 6
   * - x19s
     - x19's placement, no vertical global routing in the margin beside
       the stacks
     - 2
     - 2
     - 1 (Y stack's inner top corner)
   * - x23
     - x20 and x19s
     - 4
     - 5
     - 3
   * - x24
     - x19s with Metal4 tracks at 0.42 um from the floorplan on
     - 3
     - 2
     - 2
   * - x25 (f16)
     - x20, x19s and Metal4 tracks at 0.42 um from the floorplan on
     - 0
     - 0
     - 0

Each change answers one of those causes: the rail via stacks under the
TopMetal1 straps take Metal2 to Metal5 tracks in the strap's gcell column
(narrower stacks, none at the stack corners, no Metal5 straps in the core),
the lanes placed over the Y stack route round its corner (the blockage over
the core above it), nets come down the core margin into a channel's outer end
(no vertical global routing there), the crossing over the stack tops is short
of vertical tracks (Metal4 at its least pitch), and incremental routing after
the repairs leaves overflow that a route of all nets removes. No single change
reached zero, and x21 and x22 show that a wider margin only packed the core
tighter (16 to 21% of the die above 100% of what detailed routing can fill,
against about 10%). Run x25 reached zero in every global route of the step:
the first, each incremental one after the repairs, the full reroute and the
last incremental one after the antenna diodes. Its detailed routing ended with
0 violations.

The flow takes all of x25 as run f16 (its commit is in runs.rst). The static IR drop of
the thinner grid is in the sign-off record of f16.

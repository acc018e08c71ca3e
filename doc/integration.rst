Soapberry-DSP integration notes
===============================

The chip carries two Soapberry-DSP blocks, one per receive chain. Each is a
hard macro with its own program and data memories, a 64-bit sample stream from
the adjacent front end and a 64-bit result stream to the channel decoder across
the die. This note gives what the chip needs to place, power, clock and time
the block. Port behaviour is in the interface specification.

Revisions
---------

Two revisions of the block are delivered, with the same ports, pins, outline,
clock tree, macros and flip-flops.

.. list-table::
   :header-rows: 1

   * - revision
     - hold uncertainty
     - maximum transition on core nets
     - made by
   * - base (``soapberry``)
     - 40 ps
     - 1.2 ns
     - the flow from the RTL
   * - ECO (``soapberry_eco``)
     - 60 ps
     - 0.8 ns
     - the ECO script in ``eco/`` on the routed base database

The ECO revision is for the industrial-temperature stepping. It differs from
the base only by resized drivers, added buffers and hold buffers placed near
their nets, and the wires that those changes touched. Its change count and
hold-buffer share are given in the README and its run record.

Status word bit 48 is ``HALT_REQ`` in both revisions (interface
specification, section "Result stream"). Releases 1.2 to 1.4 made it in a
third, metal-only revision (tag ``v1.4``).

Every revision carries 111 groups of spare cells over the standard-cell area,
each with a scan flip-flop, a mux, an AND-OR, NAND, NOR, XOR, two inverters, a
buffer, a delay cell and its ties (implementation plan, section "Spare
cells"). All groups are whole.

Views
-----

``make views`` builds the hand-off set of each revision under
``build/views/base/`` and ``build/views/eco/`` (``VIEWS_REVISIONS="base
eco"``), and ``make views-check`` reads every
view back. None of these are committed, since they are rebuilt from the repository.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``soapberry.gds``
     - the merged layout with the cells and SRAMs
   * - ``soapberry.lef``
     - abstract, 2,530 x 1,895 um, pins and obstructions on Metal1 to TopMetal1,
       nothing in the PLL keep-out and nothing on TopMetal2
   * - ``soapberry_slow.lib``, ``soapberry_fast.lib``
     - timing model of ``func`` mode, each written with one corner loaded and
       without a driving cell on the clock ports
   * - ``soapberry.v``, ``soapberry_physical.v``
     - routed netlist without and with fill, tap and antenna cells
   * - ``soapberry_slow.spef``, ``soapberry_fast.spef``
     - extracted parasitics, which go with the physical netlist, since they
       count the antenna diodes' pins into their nets
   * - ``soapberry_MODE_CORNER.sdc``
     - the constraints of ``func`` and ``shift`` written out resolved for each
       corner, with no file sourced

The port budgets count from the register nearest each corner's mean clock
arrival, and that register differs by corner, so the SDC comes for each mode
and corner. The timing model keeps no derate, so its early and late
clock-to-output times differ by at most 3 ps, and it leaves out the
exceptions between the two clocks. Timing the views in OpenSTA with each
mode's SDC and each corner's SPEF gave the block's own worst slack of the flow
on the base layout of release 1.6 (layout f32: +0.082 ns setup at the slow
corner and +0.101 ns hold at the fast corner, as the flow's own timing).

Placement
---------

* The northeast corner holds a 400 x 400 um keep-out for the chip's PLL and its
  guard ring, beside the reference clock pad. The block has no cells, no wires
  and no grid there, on any layer.
* Sample pins are on the west edge, result pins and ``done`` on the south
  edge, clocks, resets and test pins on the north edge. The east edge has no
  pins, so the two copies can sit side by side with their east edges facing.
* The block routes signals on Metal1 to Metal5. Its grid is Metal1 rails,
  TopMetal1 straps and Metal5 straps over the SRAMs only. TopMetal2 over the
  block belongs to the chip.
* Signal pins on the north and south edges are on Metal2, those on the west
  edge on Metal3.
* The block's GDS has no metal fill. Sign-off checked it with the kit's main
  DRC rules and without its density rules, so metal and active density over
  the block are left to the chip's fill (run record 009-release).

Power
-----

The block's ``VDD`` and ``VSS`` pins are TopMetal1 straps, 2.2 um wide at a
75.6 um pitch per pair, joined to the Metal1 rails by via stacks at most two
cuts wide. Inside a zone at each data memory stack's inner top corner the rails
have no via stack and are fed along Metal1 from outside it, and in the span
between the two zones they have via stacks under every other strap pair. The chip's
TopMetal2 straps cross them and connect with vias at every crossing. The
block's static IR drop is analysed with feed points at those crossings,
with the chip's straps at a 100 um pitch in each direction, and is held to 3%
of the supply per rail. The analysis takes the chip's TopMetal2 straps as running east
to west, VDD at y = 25 um + 100 um x k and VSS at y = 75 um + 100 um x k, which gives
607 VDD and 622 VSS feed points on the current layout (``scripts/ir_sources.py``
writes them into the sign-off configuration from the routed DEF). The chip's own grid takes its share of the drop above
the TopMetal1 pins.

The block has one supply: the SRAMs' array and periphery pins join ``VDD``
with the cells, so the whole power is drawn from ``VDD`` and returned on
``VSS``. In sign-off's workload run (the 64-tap FIR, typical corner 1.2 V
and 25 C) release 1.6 takes 94.22 mW at 7.14 ns on the base and 94.24 mW on
the ECO revision (layout f32, ECO run e12). Release 1.5 (tag ``v1.5``) took
88.03 to 88.04 mW at 7.14 ns, release 1.4 88.96 to 88.97 mW, release 1.3
84.99 mW at 7.69 ns and release 1.2 107.97 mW. The logic's share rose in
release 1.6 with 16% more wire in its layout (run record 023-portb).

.. list-table::
   :header-rows: 1

   * - group, mW
     - release 1.5 at 7.14 ns
     - release 1.6 at 7.14 ns
   * - SRAM macros
     - 14.09
     - 14.09
   * - flip-flops
     - 35.50 to 35.51
     - 35.89
   * - logic
     - 21.57 to 21.58
     - 26.66 to 26.69
   * - clock network
     - 16.87
     - 17.58
   * - leakage (inside the groups)
     - 0.02
     - 0.02

The saving of release 1.3 over 1.2 comes from fewer SRAM accesses: program
memory is not read again for the line its outputs hold, and a data-memory load
reads only the macros that hold its halfwords. No port, pin, timing arc, clock
gate or clock tree structure changes with it, and the power of another program
depends on how often it leaves a one-line loop and loads at odd halfword
offsets.

SRAM power for the chip budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power check prices each clock edge of an SRAM port by the Liberty
state of the port's enables (``A_MEN & !A_WEN & A_REN`` for a read), and the
timer takes the share of cycles in that state as the product of the pins'
duties. Since release 1.3 ``MEN`` and ``REN`` are high in only part of the
cycles, and the product then counts too few reads. A program macro reads in
0.143 of the workload's cycles, for example, and the product gives its read
state 0.021. We therefore also price the counted cycles. A probe bound into
the RTL's macro wrappers counts the edges of each port by state in the
workload run. The counts of release 1.6 equal those of releases 1.3 to 1.5,
since the workload makes no input write while the core runs, and apart from 2 or 3 clock edges at
power-up, whose enables are unknown until the first edge in reset and are
priced at the port's largest energy, they equal those that the macro pins'
duties give in sign-off's workload runs.

Both macro types take the same energy per clock edge from their Liberty at
sign-off's power corner (typical, 1.2 V and 25 C). A read is the clock pin's
``rise_power`` in the state ``MEN & !WEN & REN``, a write that in
``MEN & WEN & !REN``, and the leakage is the cell's ``cell_leakage_power``.

.. list-table::
   :header-rows: 1

   * - macro
     - read
     - write
     - leakage
   * - program, ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 36.01 pJ
     - 42.32 pJ
     - 198.0 nW
   * - data, ``RM_IHPSG13_2P_512x32_c2_bm_bist``, each port
     - 36.01 pJ
     - 42.32 pJ
     - 318.9 nW

Enabled, read and write cycles of each macro in the workload run:

.. list-table::
   :header-rows: 1

   * - macros
     - port
     - enabled
     - read
     - write
   * - program, each of 4
     - A
     - 677
     - 651
     - 26
   * - X memory, each of 4
     - A
     - 2,561 to 2,565
     - all
     - 0
   * - X memory, each of 4
     - B
     - 40 or 41
     - 0
     - all
   * - Y memory, each of 4
     - A
     - 2,371 to 2,564
     - 2,305 to 2,500
     - 64 or 66
   * - Y memory, each of 4
     - B
     - 40
     - 32
     - 8

Workload power in mW, sign-off's figure beside the one from counted cycles:

.. list-table::
   :header-rows: 1

   * - group
     - sign-off at 7.14 ns (1.5)
     - counted at 7.14 ns (1.5)
     - sign-off at 7.14 ns (1.6)
     - counted at 7.14 ns (1.6)
   * - program macros (4)
     - 0.49
     - 3.03
     - 0.49
     - 3.03
   * - data macros (8)
     - 13.60
     - 24.03
     - 13.60
     - 24.03
   * - all macros
     - 14.09
     - 27.06
     - 14.09
     - 27.06
   * - block
     - 88.03
     - 101.00
     - 94.22 to 94.24
     - 107.19 to 107.21

The counted columns spread the counted energy over sign-off's workload time
and add the leakage and sign-off's own power of the macros' address, data and
mask pins and output nets (1.47 mW at 7.14 ns), which the product does not
change. Their block figure is sign-off's total with the counted macros in
place of sign-off's. The chip should budget the larger total: 107.2 mW a block
at 7.14 ns (release 1.6). Sign-off's 94.22 mW is the figure that the power
goal of 97.0 mW holds, and the counted total is a budget figure only.

Sign-off's figures of release 1.6 come from the record runs of f32 and e12
(run record 023-portb), those of release 1.5 from the record run of f23 (run
record 021-repairs, ``runs/signoff.csv`` at commit 5c6d123). The counted ones come from ``make
macro-power`` with ``MACRO_POWER_RUNS`` naming those record runs (run record
"SRAM macro power from counted cycles"); release 1.3's figures at 7.69 ns are
in this file at tag ``v1.3``.

Clocks and resets
-----------------

``clk`` runs at 140 MHz (130 MHz in release 1.3, tag ``v1.3``) and
``fe_clk`` at 98.304 MHz from the front end; the two are asynchronous. Both
clocks must run while either reset is asserted, and
each reset must be held for at least 8 cycles of the slower clock. The
release order at power-up is free. In scan shift both clocks run at 25 MHz,
with ``test_mode`` high so that the resets act directly. They then reach every
register's reset pin without a synchronizer, and no removal check is timed on
them, so in shift a reset may change only at least 10 ns away from every rising
edge of either clock (most simply with both clocks stopped). The scan flush
run releases its resets that way, and a check bound into it fails on any
closer change.

Timing
------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``sample_*``
     - ``fe_clk``
     - 4.1 ns input and output delay
   * - ``result_*``
     - ``clk``
     - 4.2 ns input and output delay
   * - ``done``
     - ``clk``
     - 3.85 ns output delay
   * - ``scan_in``, ``scan_out``
     - both, shift mode
     - 10 ns

Port delays count from the mean arrival of the block's clock at its registers.
``result_ready`` enables the result output register through one gate inside
the block; every other input is captured by a flip-flop, and every output comes
from one.

Clock insertion delay and skew
------------------------------

Insertion delay from the clock port to the register clock pins, with
extracted parasitics, on the base layout of release 1.6 (layout f32, ``make
views-clocks``); the ECO freezes the tree:

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - registers
     - mean
     - range
     - SRAM clock advance, least
   * - ``clk``
     - slow
     - 8,489
     - 2.363 ns
     - 2.216 to 2.485 ns
     - 1.270 ns (at least 0.8)
   * - ``clk``
     - fast
     - 8,489
     - 1.025 ns
     - 0.960 to 1.071 ns
     - 0.500 ns (at least 0.35)
   * - ``fe_clk``
     - slow
     - 802
     - 1.405 ns
     - 1.389 to 1.427 ns
     -
   * - ``fe_clk``
     - fast
     - 802
     - 0.636 ns
     - 0.627 to 0.645 ns
     -

The chip's own clock tree should allow for this insertion at the block's
clock pins. The port registers lie within 0.081 ns (slow) and 0.033 ns (fast)
of the mean arrival. Release 1.5's figures (layout f23) are in this file at
tag ``v1.5``.

Port timing
-----------

From the base layout's timing models (layout f32, ``make views``), as ``make
views-check`` summarizes their arcs, relative to the clock at the block's pin:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - slow corner
     - fast corner
   * - ``sample_data`` setup, hold
     - ``fe_clk``
     - -0.732 to -0.457 ns, 0.754 to 1.002 ns
     - -0.363 to -0.269 ns, 0.391 to 0.475 ns
   * - ``sample_valid`` setup, hold
     - ``fe_clk``
     - -0.553 ns, 0.842 ns
     - -0.299 ns, 0.421 ns
   * - ``result_ready`` setup, hold
     - ``clk``
     - 0.040 ns, 1.435 ns
     - -0.015 ns, 0.669 ns
   * - ``result_data`` clock to output, late
     - ``clk``
     - 2.830 to 3.162 ns
     - 1.240 to 1.345 ns
   * - ``result_valid`` clock to output, late
     - ``clk``
     - 3.008 ns
     - 1.320 ns
   * - ``done`` clock to output, late
     - ``clk``
     - 3.433 ns
     - 1.441 ns
   * - ``sample_ready`` clock to output, late
     - ``fe_clk``
     - 2.116 ns
     - 0.928 ns

``result_ready`` has 2.71 ns inside the block at 7.14 ns (7.14 less its
4.2 ns input delay and the 0.23 ns uncertainty).

Reset sequence
--------------

1. At power-up assert ``rst_n`` and ``fe_rst_n``, with both clocks running,
   for at least 8 cycles of ``clk`` and 8 of ``fe_clk``, whichever is longer
   (82 ns in functional operation).
2. Release them in either order. Each reaches every domain that it resets
   through synchronizers, so neither edge needs a timing relation to either
   clock.
3. ``sample_ready`` rises once both releases have reached the ``fe_clk``
   domain. The block then takes a program packet on the sample stream and
   waits for a start.

A reset of one domain alone, and when ``sample_ready`` rises after it, follow
the interface specification, section Resets. In scan shift the resets follow
the rule under Clocks and resets.

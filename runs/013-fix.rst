013-fix: the halt cause as a metal-only change (revision soapberry_fix)
=======================================================================

Revision ``soapberry_fix`` makes status word bit 48 ``HALT_REQ`` (the
interface notes, section "Result stream"). The RTL change is a patch applied
by make to a copy of the frozen RTL (``eco/fix/rtl.patch``): a register in
decode takes ``halt_req`` at each halt begin and resets to 0, and the result
engine puts it into bit 48 of the status word. The layout change is
``eco/fix/metal_eco.tcl`` on the routed database of ECO run e8, which rewires
spare cells of layout f17 and routes the touched nets again. Run f1 is that
script at commit 8af83a1 (commit 989f49e before the tie was kept).

Bench
-----

The bench patch (``eco/fix/bench.patch``) teaches the model bit 48 and adds the
``halt_cause`` test, which shares the run of the error test, so that the bench
keeps its 12 runs. The test runs a 300-bundle program to its ``HALT`` word and
stops it by a request, with ``OUT_COUNT`` 0 and 1024, writes ``CTRL`` bits 0
and 1 together behind a full burst, and sweeps a halt request over 34 fe_clk
periods around the ``HALT`` issue of 40- to 43-bundle programs. From the ports
alone it sorts each run into stopped early (short run length, 1), met (full
length, 1) and after (full length, 0), and requires each kind, one request
latency that fits every run, and a request that reaches decode while the core
drains. Seed 7 gave 3 meets among 111 requests. Three planted faults in the
patched RTL (cause inverted, the ``HALT`` word winning the meet, a request
while draining setting the cause) each fail the test, and the fix
configuration lists them as ``[[fault]]`` entries. Sign-off's bench, coverage
(99.8% of lines, 99.3% of branches) and mutants (29 of 30, 18 of 20 in
control logic, the same three survivors as the base) passed on the patched RTL
(``build/signoff/fix_bench``, ``build/signoff/fix_mut``). The draw put no
mutant into the new register. Probes by hand (stuck at 0 or 1, no enable) were
caught, and a reset value of 1 is not, since no status word can show it.

Metal-only change
-----------------

The script finds its signals by the registers around them: ``halt_begin`` is
the data input of decode's ``stop`` register, ``halt_req`` the output of the
control register, and status bits 48 and 64 (``push_status``) the data inputs
of the result FIFO's eight entries, each followed back through buffers to the
cell that makes it. It then uses six spare cells of f17::

  spare spare_g073_dff at (445.0, 1200.2), 60 um from (422.6, 1238.0)
  spare spare_g073_mux at (456.5, 1200.2), 12 um from (445.0, 1200.2)
  spare spare_g008_ao at (1520.9, 311.9), 87 um from (1566.2, 270.3)
  spare spare_g073_buf at (449.3, 1203.9), 8 um from (445.0, 1200.2)
  spare spare_g103_buf at (809.3, 954.5), 56 um from (803.6, 904.1)
  spare spare_g011_buf at (1109.8, 516.0), 144 um from (1162.2, 608.0)

The flip-flop beside ``stop`` holds the cause, with the mux feeding its output
back except at a halt begin, and takes its reset from decode's reset tree. Its
clock and scan links stay as the base built them. Three spare buffers carry
the cause 1,960 um to the AND-OR beside the FIFO's bit 48 source, which now
drives the eight entries' bit 48 inputs with ``push_status & cause | old bit``.
Each new load joins its signal on the net of its buffer tree that runs nearest,
with fewer than 8 loads::

  tap net44328 for (456.5, 1200.2), a pin 327 um away
  tap _077985_ for (456.5, 1200.2), a pin 68 um away
  tap net49945 for (445.0, 1200.2), a pin 12 um away
  tap net31188 for (1520.9, 311.9), a pin 259 um away

The first try tapped the control register's own net, whose long wire gave
1.36 ns of slew at the mux, and then the reset net at its fanout limit of 8.
The script now fails on any slew, capacitance or fanout miss, as on a router or
antenna violation. The tie net ``spare_g073_high`` lost its only load, the
reset pin. A first version removed the net and left the tie unconnected, which
sign-off's frozen check counted as a removed cell (``cells_removed: 1 (at most
0)``). The tie now keeps its one-pin net, and the project's timing scripts count
such a driver apart, as they do open spare outputs. With the tie net, which
lost its wire, 16 nets were routed again, on Metal1 to Metal5 with vias 1 to 4.
The first version listed 15::

  nets to route again: 15 (_019919_, _077985_, fix_halt_cause_0, fix_halt_cause_1,
    fix_halt_cause_2, fix_halt_cause_next, fix_status_bit48, net31188, net44328,
    net49945, spare_g008_low, spare_g011_low, spare_g073_dff_scan_q, spare_g073_low,
    spare_g103_low)
  route violations left: 0, nets with antenna violations: 0, slew, capacitance and fanout violations: 0

``make fix-count`` compares the fix DEF with the ECO revision's, fill cells
included::

  instances in the base, fill included: 495620
  cells_added 0
  cells_removed 0
  cells_resized 0
  cells_moved 0
  frozen cells (macros, registers, clock tree): 11057, changed: 0
  clock nets: 1799, changed: 0
  change count: PASS

Checks
------

.. list-table:: Fix revision f1 against ECO run e8, flow timing with the ECO constraints
   :header-rows: 1

   * - figure
     - e8
     - f1
   * - setup, ``func``, slow corner
     - +0.274 ns
     - +0.218 ns
   * - hold, ``func`` and ``shift``, fast corner
     - +0.106 ns
     - +0.106 ns
   * - setup, ``shift``, slow corner
     - +0.919 ns
     - +0.919 ns

The worst setup path of f1 is the core reset's recovery check at a lane
register, which the cause register's reset load slowed by 56 ps. The new paths
have +0.481 ns (into the cause register) and +1.608 ns (into bit 48) at the
slow corner, and +0.263 and +0.728 ns of hold, in the script's own timing.

The project's equivalence proof of the fix netlist against the patched RTL
passed (``equiv: exit 0 after 508 s``), and its twin found the swapped gate.
The scan flush passed through all eight chains, with the lengths of the base,
and the reset from X passed, each with its twin.

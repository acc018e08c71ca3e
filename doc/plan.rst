Soapberry-DSP implementation plan
=================================

Soapberry-DSP is the signal-processing core of one receive chain of a
narrowband base-station baseband chip, which carries two of them. It is a
quad-MAC VLIW processor with 8 KB of program memory and two 8 KB data
memories, fed by a 64-bit sample stream on the front-end clock and emptied by
a 64-bit result stream on the main clock. It is built in IHP SG13G2 as one flat
hardened level, ``soapberry``, at 140 MHz. The programmer's view, the ports,
the packets and every collision rule are in the interface specification
(``doc/interface.rst``). This note covers the implementation: the
pipeline, memories, clocks and resets, floorplan, power grid, test and the
budgets behind them.

The block is flat because the accumulate forwarding loop spans all four lanes
and the register file. A lane partition would put the tightest loop of the
design across partition ports. Since the design is one level, its own timing
is flat timing, and no separate flat-timing run is needed.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - main clock ``clk``
     - 140 MHz (7.14 ns) from release 1.4, 130 MHz (7.69 ns) up to release
       1.3, at slow 1.08 V 125 C with 5% OCV, setup uncertainty 230 ps, hold
       uncertainty 40 ps (60 ps in the ECO revision)
   * - front-end clock ``fe_clk``
     - 98.304 MHz (10.172 ns), asynchronous to ``clk``, setup uncertainty
       300 ps
   * - modes
     - ``func``, and ``shift`` with both clocks at 25 MHz
   * - hold
     - slow and fast corners
   * - maximum transition
     - 1.2 ns (0.8 ns in the ECO revision)
   * - hold buffers
     - under 2% of standard-cell area after the ECO
   * - sample stream
     - input and output delay 4.1 ns
   * - result stream
     - input and output delay 4.2 ns
   * - ``done``
     - output delay 3.85 ns
   * - utilization
     - 63% at the start, outline 4:3, within 7 mm2
   * - static IR drop
     - 3% per rail
   * - throughput
     - 64-tap FIR over 256 samples in at most 4,128 cycles (4,096 plus fill)
   * - workload power
     - at most 97.0 mW in sign-off's workload run at the signed-off period,
       from release 1.3 (7.69 ns) and at 7.14 ns from release 1.4

The size target is about 110,000 placed standard cells. The sign-off limits
carry a cell count of 220,000 as a ceiling on the synthesized netlist, set at
twice the estimate because synthesis settings alone move the count by half,
and the sign-off size check reads it so.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - ``soap_mac_lane`` (x4)
     - 16x16 multiplier, 40-bit accumulate, add, shift, round, saturate,
       lane flags
   * - ``soap_forward``
     - accumulate forwarding network between the four lanes
   * - ``soap_regfile``
     - ``NUM_DATA_REGS`` x 40-bit registers, 14 read and 8 write ports
   * - ``soap_fetch``
     - line fetch, fetch buffer, predecode, bundle aligner, loop stack
   * - ``soap_decode``
     - slot decode, dispatch, interlock, write order, branch, error flags
   * - ``soap_agu`` (x2)
     - post-modify, modulo and bit-reversed address generation
   * - ``soap_dmem`` (x2)
     - X or Y memory, two banks of two two-port macros, port A and port B
   * - ``soap_pmem``
     - four single-port macros as one 128-bit line
   * - ``soap_stream_in``
     - skid buffer, crossing FIFO, packet parser, reset scheme of the front end
   * - ``soap_stream_out``
     - result engine, output FIFO, output register
   * - ``soap_control``
     - control registers, start and halt, flags, run length, ``done``
   * - wrappers
     - ``soap_sram_sp``, ``soap_sram_tp``, ``soap_clock_gate``,
       ``soap_sync``, ``soap_reset_sync``

Pipeline
--------

.. list-table::
   :header-rows: 1

   * - stage
     - fetch and lanes
     - loads and stores
   * - F1
     - next line address (sequential, loop-back, redirect), driven to the
       program memory, which samples it at the end of F1
     -
   * - F2
     - program memory access, line captured at the macro
     -
   * - F3
     - bundle align from the fetch buffer
     -
   * - ID
     - decode, register read addresses, interlock, forwarding selects
     - AGU address and update
   * - RR
     - register read and bypass
     - store data read and rounded; address, data and enables registered
       at the memory
   * - EX1
     - Booth recoding and partial-product compression
     - port-A clock edge at the end of EX1
   * - EX2
     - accumulate: forwarding mux and 40-bit add
     - SRAM access, read data captured at the macro
   * - EX3
     - shift, round, saturate
     - bank merge, halfword align, transport, register write
   * - WB
     - register write
     -

Store data cannot be registered at the memory in ID, because the register file
is read in RR. Every port-A access, load or store, therefore uses the edge that
ends EX1, so stores and loads keep one order and never meet on the port. The
load-to-use distance is four bundles, the limit that the requirements allow.
A taken branch resolves in RR, and its target issues five cycles after the
branch (six when the target bundle crosses a line).

Accumulate loop
~~~~~~~~~~~~~~~

Any lane's accumulate result must feed any lane's accumulate in the next
cycle. The four EX2 result registers and the register operand feed a
five-input mux, then a 3:2 compressor with the two product vectors from EX1,
then a 40-bit adder. The mux select is computed in EX1 and registered. Every
other bypass of the accumulate operand (distances 2 to 4) is resolved ahead of
EX2, so the loop holds nothing else.

.. list-table:: Accumulate loop budget, slow corner
   :header-rows: 1

   * - item
     - ns
   * - period
     - 7.69
   * - setup uncertainty
     - 0.23
   * - flip-flop clock to output and setup
     - 0.55
   * - 5% late derate on about 5.5 ns of path
     - 0.28
   * - left for mux, compressor, adder and the wire between lanes
     - 6.63

The four EX2 stages are placed together beside the register file, so the wire
between lanes stays under about 300 um.

SRAM read and macro clock advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slow-corner access time is 6.4 ns for the single-port macro and 6.6 ns for
the two-port macro. Read data is captured in flip-flops at the macro pins with
no logic in between. Without an advance the read path leaves 7.69 - 6.6 - 0.23
- 0.15 (setup) - 0.33 (5% of the access) = 0.38 ns before the wire to the
capture flip-flops and the tree's skew, and the macro inputs fail hold: the
two-port data and mask pins need up to 1.03 ns and the address 0.93 ns at the
slow corner, against 0.34 ns from a flip-flop beside the pin.

The macro clock pins therefore get a planned advance over the register tree's
mean arrival of at least 0.8 ns at the slow corner and 0.35 ns at the fast
corner. At the slow corner this gives the read path 1.18 ns and the registered
macro inputs 0.34 + 0.8 - 1.03 = 0.11 ns of hold slack before repair, and
leaves the inputs about 1 ns of setup slack. The program-memory address comes
from the F1 select logic straight to the macro, which samples it at its
advanced edge, so F1 has 7.69 - 0.8 - 0.23 - 0.3 (macro setup) = 6.36 ns. Any
macro input still short of hold is repaired in the base revision with a 60 ps
margin, so that the ECO's higher hold uncertainty does not reopen it.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - outside
     - inside, after uncertainty
   * - ``sample_data``, ``sample_valid``
     - ``fe_clk``
     - 4.1
     - 10.172 - 4.1 - 0.30 = 5.77
   * - ``sample_ready``
     - ``fe_clk``
     - 4.1
     - 5.77
   * - ``result_data``, ``result_valid``, ``done``
     - ``clk``
     - 4.2 (3.85 for ``done``)
     - 3.26 (3.61)
   * - ``result_ready``
     - ``clk``
     - 4.2
     - 3.26, through one gate to the output register's enable

``result_ready`` is the one input that reaches logic before a flip-flop. An
output stream with a registered ready must either halve its rate or repeat a
word, so the ready enables the output register directly. Every other input is
captured by a flip-flop with no logic in front, and every output comes from a
flip-flop, so the port budgets hold with the port registers placed near their
pins.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - organisation
   * - program
     - 4 x ``RM_IHPSG13_1P_512x32_c2_bm_bist``, 416.64 x 191.34 um
     - one 128-bit line per access, 8 KB
   * - X data
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 685.49 x 219.77 um
     - two banks of 64 bits, interleaved by word, 8 KB
   * - Y data
     - 4 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - as X

Macro area is 4 x 0.0797 + 8 x 0.1507 = 1.524 mm2. The two-port macros have no
collision logic, so ``soap_dmem`` compares the words of port A and port B. An
input write is never held off by port A. Where it meets a port-A access on one
word, port A makes no access in that bank, port B writes the word, and a load
takes that bank's halfwords from port B's output, which the macro's
write-through mode (write and read enables together) sets to the written word.
No row is then accessed on both ports at one edge, the core never waits for
port B, and the EX3 bank merge gains one select, from a registered flag, in
front of the two capture registers of each bank. BIST inputs are tied inactive, ``A_DLY`` and
``B_DLY`` are tied high, and ``MEN`` is held low while ``scan_en`` is high.

A macro is enabled only when an access needs it. Program memory stays disabled
on a sequential fetch of the line its outputs hold from the last read, until a
program write. Port A of a data memory enables the low macro of a bank (half
words 0 and 1) and the high one (2 and 3) only for the halfwords that the load
or store uses, so a load at offset 2 reads the high macro of word w and the low
macro of word w+1.

Clocks and resets
-----------------

Every macro and every core register runs on ``clk``. Only the write side of
the input FIFO, the sample skid buffer and the front end's reset synchronizers
run on ``fe_clk``. The crossing is an asynchronous FIFO with Gray pointers
through ``soap_sync``, bounded by ``set_max_delay`` of one ``clk`` period and
free of hold checks.

The core reset asserts and releases at ``clk`` edges. ``rst_n`` passes two
stages without a clear (``soap_reset_clocked``), at the second edge or, when it
changes inside the first stage's window, the third. The ``clk`` registers keep
their asynchronous clears, driven from the last stage, so a clear lands right
after an edge. The exceptions are named below: the data memories' macro input
registers, and the input FIFO's read pointer pair and synchronizers, which have
no clear. A memory macro may see a pin change only at an edge, so
the data memories' macro input registers have no asynchronous clear: their
enables clear synchronously at the edge after the core reset asserts, which
lets an access already registered complete whole, and their address, data and
mask registers are not reset. The program memory's pins come from fetch and
the parser through a multiplexer, so its enables are gated by the core reset on
a timed path, and its address and data change under the clears only while the
macros are disabled. The ports must fall while a reset is asserted, so
``result_valid`` and ``done`` take a second synchronizer that asserts at once
and releases in two stages (``soap_reset_sync``), and so does
``sample_ready`` in ``fe_clk``.

The front end takes ``fe_rst_n`` through a synchronizer that asserts at once.
In the ``clk`` domain the parser and the FIFO's read side are cleared
synchronously from a synchronized copy, because an asynchronous clear of the
parser's write enable and address could corrupt a write into logic that stays
out of reset. The FIFO is flushed by setting its read pointer to the
synchronized write pointer. No asynchronous clear is formed from both resets,
because their overlap can be as short as the gap between two edges and a
short pulse would clear part of a pointer pair. Each side instead clears its
own pointer pair at its own edges while it sees both resets asserted, the
front end through four stages of its reset so that a read side released just
before has stopped reading on ``fe_rst_n`` seen through two stages. A side
that misses a short overlap keeps its pair, and the read side follows the
write pointer while it flushes. The read pointer pair follows the
synchronized write pointer at every edge while the core reset or the
synchronized ``fe_rst_n`` is seen, and is cleared only while both are seen.

The minimum reset length of 8 cycles of the slower clock (82 ns) covers the
longest chain that a reset must pass before its release. With both resets
asserted together, the front end's four-stage view of its own reset (at most 5
cycles of ``fe_clk`` with the third-edge case, 51 ns) and its two-stage view of
the core reset (at most 3 cycles of ``clk`` and 3 of ``fe_clk``, 52 ns) run side
by side, and the write pointer is cleared at the next ``fe_clk`` edge, within
62 ns. The clk side sees both resets through its own stages side by side and
clears the read pointer within 4 cycles of ``clk`` (29 ns). A cleared write pointer
that crosses later is followed by the read side, which flushes until at least
2 cycles of ``clk`` after the later release. The reset rules seen
at the ports are in the interface specification, Resets.

Clock gating is explicit through ``soap_clock_gate`` (``sg13g2_slgcp_1``,
test enable on ``scan_en``): one gate for each data register, and gates for
each lane's pipeline, each AGU and the fetch buffer.

Test
----

The design is full scan. Synthesis keeps plain flip-flops. The flow swaps them
for scan flip-flops after the floorplan and stitches eight chains by location
after the first global placement. Chains 0 to 6 hold ``clk`` registers and are
balanced within 2%, chain 7 holds the ``fe_clk`` registers, and no chain mixes
clocks or ends on a synchronizer's first stage. Chains are ordered inside leaf
clock groups, so that shift paths keep their hold margin. ``scan_en`` gets a
buffer tree.

Constraints
-----------

One constraint file, ``constraints/soapberry.sdc``, serves every mode.
Synthesis and the layout flow read it with no mode set, and sign-off reads it
through ``func.sdc`` and ``shift.sdc``, which only name the mode. The file is
arranged by clock and interface: clocks, test controls, design rules, port
drivers and loads, the sample stream on ``fe_clk``, the result stream on
``clk``, the scan ports, the resets and the crossing between the two clocks.
The port budgets are derived under Port budgets above.

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - case analysis
     - read by
   * - ``flow``
     - ``clk`` 7.14 ns, ``fe_clk`` 10.172 ns
     - none, and ``scan_en`` and ``test_mode`` are timed as ``clk`` inputs
     - synthesis and layout
   * - ``func``
     - as ``flow``
     - ``scan_en`` 0, ``test_mode`` 0
     - sign-off
   * - ``shift``
     - both 40 ns
     - ``scan_en`` 1, ``test_mode`` 1
     - sign-off

The case analysis on ``test_mode`` decides how far each reset reaches. At 0
``rst_n`` reaches the first stage of the core reset synchronizer
(``soap_reset_clocked``, as data) and the asynchronous clears of the port
reset synchronizer (``soap_reset_sync``). ``fe_rst_n`` reaches the clears of
the front end's own synchronizer, the first stage of its four-stage clocked
copy, and the first stages of the two synchronizers that carry it into
``clk`` as data. At 1 the bypass multiplexers hand the raw resets to the whole
of each domain, so ``rst_n`` drives the reset pin of every ``clk`` register
and, through the clear of ``sample_ready``, one ``fe_clk`` register.

Exceptions
~~~~~~~~~~

Eight exception commands apply in both sign-off modes, and the constraints
hold no multicycle path. Sign-off's exception check reports 12 exceptions, which
matches these eight and the four case analyses, each with its reason and each
matching paths, over 16,326 of the 54,270 endpoints that the whole sign-off run
of layout f32 times (record run of release 1.6). The endpoint counts in the
table are from ``make exception-endpoints`` on f32's routed netlist, by mode. A
hold false path covers the same pins as the maximum delay with the same start.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - kind
     - ``func``
     - ``shift``
     - reason
     - backed by
   * - port ``rst_n``
     - every pin it reaches
     - ``set_max_delay -ignore_clock_latency 7.14``
     - 5
     - 7,783
     - asynchronous input, bounded to one ``clk`` period
     - slack check
   * - port ``rst_n``
     - every pin it reaches
     - ``set_false_path -hold``
     - 5
     - 7,783
     - no removal window to hold
     - reset release and clocked reset proofs in ``func``, shift reset timing
       check in ``shift`` (both below)
   * - port ``fe_rst_n``
     - every pin it reaches
     - ``set_max_delay -ignore_clock_latency 7.14``
     - 7
     - 214
     - asynchronous input, bounded to one ``clk`` period
     - slack check
   * - port ``fe_rst_n``
     - every pin it reaches
     - ``set_false_path -hold``
     - 7
     - 214
     - no removal window to hold
     - as for ``rst_n``
   * - clock ``clk``
     - clock ``fe_clk``
     - ``set_max_delay -ignore_clock_latency 7.14``
     - 7
     - 7
     - asynchronous clocks, Gray pointers through two-stage synchronizers
     - crossings check, FIFO pointer proof, bench reset runs
   * - clock ``clk``
     - clock ``fe_clk``
     - ``set_false_path -hold``
     - 7
     - 7
     - no hold relation between asynchronous clocks
     - crossings check, FIFO pointer proof, bench reset runs
   * - clock ``fe_clk``
     - clock ``clk``
     - ``set_max_delay -ignore_clock_latency 7.14``
     - 70
     - 70
     - pointers and FIFO words bounded to one ``clk`` period
     - crossings check, FIFO pointer proof, bench reset runs
   * - clock ``fe_clk``
     - clock ``clk``
     - ``set_false_path -hold``
     - 70
     - 70
     - no hold relation between asynchronous clocks
     - crossings check, FIFO pointer proof, bench reset runs

The ``flow`` mode adds a maximum delay and a hold false path from
``test_mode``, a static control, and has no case analysis, so there the reset
exceptions cover every reset pin. Sign-off does not read that mode.

The large count comes from ``shift``. With the synchronizers bypassed, the two
reset exceptions cover 7,783 and 214 pins there. The crossing exceptions cover
77 endpoints in each mode: 7 into ``fe_clk`` (the read pointer's synchronizer,
the read enable, the core reset seen by the front end and the clear of
``sample_ready``) and 70 into ``clk`` (the write pointer's synchronizer and the
64 bits of the register that takes a FIFO word). The split by capture clock
below comes from ``make exception-endpoints`` on f32's routed netlist.

.. list-table::
   :header-rows: 1

   * - mode
     - from
     - ``clk`` endpoints
     - ``fe_clk`` endpoints
     - held by case analysis
   * - ``func``
     - ``rst_n``
     - 3, the data input of ``u_core_reset`` and both stages of
       ``u_port_reset``
     - 0
     - 2
   * - ``func``
     - ``fe_rst_n``
     - 2, the data inputs of ``u_stream_in.u_fe_reset_seen`` and
       ``u_stream_in.u_fe_reset_level``
     - 3, both stages of ``u_stream_in.u_fe_reset_sync`` and the data input of
       ``u_stream_in.u_fe_clear_reset``
     - 2
   * - ``shift``
     - ``rst_n``
     - 7,777
     - 2
     - 4
   * - ``shift``
     - ``fe_rst_n``
     - 2
     - 212
     - 0

The last column counts multiplexer and gate inputs where a held select ends
the path.

Reset exceptions inside one clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold false paths from ``rst_n`` and ``fe_rst_n`` are the only false paths
that start and end in one clock. They remove hold and removal checks at the
first stages of the reset synchronizers. To see what they hide, ``make
exception-endpoints`` also times the final netlist at the fast corner on the
parasitics that sign-off extracted, with only these two hold false paths
lifted. The input delay of 0 on each reset then places its change at the clock
edge. The figures below are those of layout f32 on its record run's
parasitics.

.. list-table::
   :header-rows: 1

   * - mode
     - from
     - checks
     - failing
     - worst slack
   * - ``func``
     - ``rst_n``
     - 3
     - 3
     - -0.304 ns, ``u_port_reset.sync_last``
   * - ``func``
     - ``fe_rst_n``
     - 3
     - 0
     - +0.271 ns
   * - ``shift``
     - ``rst_n``
     - 7,777
     - 352
     - -0.408 ns, ``u_lane1.wb_result[39]``
   * - ``shift``
     - ``fe_rst_n``
     - 212
     - 0
     - +0.271 ns

In ``func`` the checks sit on the first stages of the synchronizers, and a
change inside their window is what a synchronizer is for. The proof
``proofs/reset_release.sby`` (``make proofs``) shows for ``soap_reset_sync``,
which the port flags and the front end take, that with ``test_mode`` low the
domain reset asserts as soon as the raw reset does, rises only at a rising
clock edge, and only at the second rising edge after the raw reset rose or
later. At the edge that can violate removal the last stage therefore still
loads the cleared first stage, so only the first stage can go metastable, and
the last stage does not pass it on. The proof fails as it should on a copy of
``soap_reset_sync`` whose last stage loads 1 (``make proofs-broken``). The
proof ``proofs/reset_clocked.sby`` shows the same for ``soap_reset_clocked``,
the core reset: its output changes only at a rising edge, always to the level
that the raw reset had at the edge before, so the edge whose window the raw
reset meets upsets only the first stage; its twin, whose stages all load the
raw reset, fails. The crossings check confirms on the final netlist that in
``func`` the raw resets reach only these chains.

In ``shift`` the written reason does not hold. The resets act directly on
7,769 ``clk`` and 212 ``fe_clk`` registers, and 487 of them would fail removal
if ``rst_n`` changed at a ``clk`` edge. The exception is therefore true only
for a test program that keeps the resets away from the clock edges, and we
set this rule for shift: ``rst_n`` and ``fe_rst_n`` change at least 10 ns (a
quarter of the shift period) away from every rising edge of ``clk`` and
``fe_clk``. A tester that drives both clocks in phase meets it by changing the
resets at the falling edge. Removal then gains the 10 ns, and recovery holds
because the reset reaches every pin within the 7.14 ns bound of its maximum
delay, which the slack check meets. The same rule covers the reset paths into
the other clock in ``shift`` (2 endpoints each way), which the crossings check
does not search, since it takes ``shift`` as a mode that only shifts.

The checker ``soap_exception_checks`` in ``tb/exception_checks.sv`` is bound
into ``soapberry`` and reports every reset change that breaks the rule while
``scan_en`` and ``test_mode`` are high. In a short simulation of the RTL with
both clocks at 40 ns it passed resets released at the falling edge, and it
failed a release at a rising edge and one 3 ns before a rising edge. Verilator
built the same run and failed the release at the rising edge as well.

The checker is compiled into every gate-level run of the project (the scan
flush and reset from X on the base and the ECO netlists). The scan flush
releases the resets with both clocks stopped, so it meets the rule: in the
release run (run record 009-release) the checker saw one reset change in shift
and no violation on each netlist; in reset from X it saw no reset change while
``scan_en`` and ``test_mode`` were high (0 checked). An earlier flush released a reset 1.6 ns before a
``clk`` edge, and the checker failed it. The rule is stated for the chip in the
integration notes, Clocks and resets. What is not covered: no bench of the
project runs a test program that shifts at 40 ns with resets changing between
patterns, so the rule rests on the chip's test program, and the checker sees
only the flush's one release.

Crossing exceptions
~~~~~~~~~~~~~~~~~~~

The crossing exceptions and the reset paths between the clocks in ``func``
are covered by sign-off's crossings check as far as it judges structure. In the
record run of layout f32 it passed 11 of 11 items: the Gray pointer
synchronizers (8 crossings), the FIFO words qualified by the synchronized
write pointer (512), the chains of ``fe_rst_n`` (2, 1 and 2), of ``rst_n`` (3),
of the core reset into ``fe_clk`` (1) and of the synchronized front-end reset
(1). It takes the entry for the port reset that clears ``sample_ready`` (1
crossing) on its reason alone and prints it as not verified, and by its own
description it leaves the Gray coding and pulse widths to the bench. The FIFO
pointer proof covers those for the pointers: each pair and its synchronizers
change only at their own clock's edges across any pair of legal resets, and
the read side sees the write pointer move by one step at a time. The rest
rests on the bench's reset runs (``reset_core``, ``reset_fe`` and
``reset_min``).

Floorplan
---------

The outline is a 4:3 rectangle sized so that standard-cell area (after the
scan swap) plus macro area is 63% of the core area less the PLL keep-out.
``make outline`` derives it from the synthesized netlist, rounding the height
up to 5 um and the width to the next 5 um above four thirds of it. For the
frozen RTL:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard cells after the scan swap (9,137 flip-flops)
     - 1,332,138 um2
   * - 12 SRAM macros
     - 1,524,081 um2
   * - core less keep-out needed at 63%
     - 4,533,680 um2
   * - core margin, keep-out
     - 10 um, 400 x 400 um
   * - die
     - 2,530 x 1,895 um (4.79 mm2)
   * - core less keep-out
     - 4,554,150 um2 (62.7% filled)

* A 400 x 400 um keep-out at the northeast die corner, for the chip's PLL and
  its guard ring, is a placement and routing blockage on every layer, the
  power grid included.
* Logic cells keep 10 um off the keep-out's west and south edges, where a pin
  in the gcell beside an edge has no horizontal or vertical tracks toward the
  keep-out (``flow/keepout_halo.tcl``). The blockage is laid after the spare
  cells and leaves their spans free.
* X memory is a stack of four two-port macros on the west edge and Y memory
  the same on the east edge, each from the south core edge upwards. In each
  bank the lower macro is mirrored (MX, pins up) and the upper one is not (R0,
  pins down), so the two macros of a bank face a channel of about 100 um. A
  bank has 216 signal pins per macro on its inner edge. Every net of the bank
  leaves its channel through the open end, where only Metal3 and Metal5 run
  across, so the channel holds the registers captured straight from the read
  data, in exclusive regions beside the pins they serve, and nothing else is
  placed there by global placement (a soft blockage over the rest of the
  channel). Buffers and tie cells for the macro pins may still be placed in it.
  Banks sit about 20 um apart back to back.
* The core above the Y stack, up to the keep-out's height, opens only to the
  west and north. It takes a soft blockage over the stack's whole width, so that
  no lane is placed in that dead end and routed round the stack's northwest
  corner.
* The bank channels also open toward the die edge, where only the 10 um core
  margin is left. Global routing takes no vertical track in the margin beside
  each stack, so nets reach a channel from the core side.
* Global placement aims at a density of 0.70, a few points above the
  utilization, so the datapath spreads to the free edges of the core.
* Program memory is a row of four single-port macros along the north edge
  from the northwest corner, pins down toward the fetch unit.
* The register file sits in the middle of the open region between the two
  stacks, with the lanes on both sides and their EX2 stages together. Decode
  lies between the register file and fetch.
* Sample pins are on the west edge between the top of the X stack and the
  program memory row, with the input FIFO and parser behind them. Result pins
  and ``done`` are on the south edge between the stacks, with the result
  engine behind them. Clock, reset and test pins are on the north edge between
  the program memory and the keep-out, the clocks nearest the keep-out. The
  east edge has no pins.
* Macros keep R0 or MX, since the two-port pins are Metal2 on one long edge
  and a rotated macro would put them on a side.

Signals route on Metal1 to Metal5. The macros block Metal1 to Metal4, so no
signal crosses a macro except on Metal5. The 128 bits of operand bus leave the
bank channels over those blockages toward the 14-read-port register file.

Power grid
----------

Metal1 follow-pins and TopMetal1 straps, joined by via stacks at most two
cuts wide, with a Metal5 macro grid that crosses each SRAM's Metal4 supply
pins (``VDD!``, ``VDDARRAY!``, ``VSS!``). The core has no Metal5 straps, and a
zone at each data memory stack's inner top corner has no via stacks from the
rails, since their blockages on Metal2 to Metal5 overflowed global routing
there (run record 006-overflow). In the span between the two zones, at the
same height, the rails keep their via stacks only under every other pair of
full-height straps, so each rail is fed every 151 um; that is done before
global routing (``flow/route_grid.tcl``, run record 021-repairs). Metal4 tracks lie at the layer's least pitch
of 0.42 um, the other signal layers at the cell pitch. The block's supply pins are on TopMetal1, and TopMetal2 is left to
the chip. Static IR drop is analysed with the grid fed where the chip's
TopMetal2 straps would cross the TopMetal1 pins, at the pitch stated in the
integration notes, and must stay within 3% per rail. The chip's own grid takes
its share of drop above that.

Repair after routing
--------------------

Timing is repaired at each stage on the parasitics that the stage has:
placement estimates, then global routes, then the extracted detailed routes.
After detailed routing the router's repair extracts at nominal, repairs setup
against a 0.5 ns margin for the slow corner's 12% more wire capacitance, routes
again, and keeps every round that gains. The routes are then extracted once
more and read for each corner with its capacitance factor, as sign-off reads
them, and cells are only upsized or swapped for 0.08 ns of setup slack at the
slow corner, so that only the nets of the changed cells are routed again
(``flow/route_resize.tcl``). The ECO revision does the same after its own
routing, with 0.05 ns, every cell that keeps its master staying locked, and
then repairs slew on the new routes for up to three rounds, since a buffer
placed by its net's straight span can get a route round a macro stack. Both
steps came with release 1.6, whose first layout missed setup by 1.006 ns after
routing with 13% more wire than release 1.5's placement (run record
023-portb).

Spare cells
-----------

A functional fix after the base layers are made should cost metal masks only,
so the base layout carries groups of spare cells (``flow/spares.tcl``), placed
right after the power grid and fixed before global placement. One group holds
12 cells in two rows about 28 um wide:

.. list-table::
   :header-rows: 1

   * - cells
     - use
   * - ``sg13g2_sdfrbp_1``
     - a scan flip-flop with reset, for new state
   * - ``sg13g2_mux2_1``, ``sg13g2_a21o_1``
     - selection, and an AND-OR that puts a term into an existing signal
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_xor2_1``, two ``sg13g2_inv_2``
     - small logic and inversions
   * - ``sg13g2_buf_4``
     - a buffer of middle drive for a long new wire
   * - ``sg13g2_dlygate4sd3_1``
     - a delay cell for a hold miss that a change brings
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - the group's ties

Every input of a group is tied to its ``sg13g2_tielo`` and the flip-flop's reset
to its ``sg13g2_tiehi``, and the outputs are left open. The groups lie on a
200 um grid over the standard-cell area, and on a 100 um grid over the areas
where the control, decode, fetch and stream units placed their registers in
layout f16, whose logic is the likeliest to change. A point is left out where
its group would come within 5 um of a bank channel's region or blockage, the
soft blockage above the Y stack, or the PLL keep-out (rows are already cut
under the macros and the keep-out). Every spare cell and tie net is under
``dont_touch``, so repair, resizing and the ECO stages leave them alone.

The spare flip-flop's clock pin is on ``clk`` when the tree is built, so the
tree drives it like any other register and using it changes no clock net. Its
scan enable is on ``scan_en`` and the stitch puts it into the ``clk`` chains by
place. Using one therefore costs nothing in scan: its scan links stay, and only
its functional input is rewired. The hold-share script leaves spare buffers and
delay cells out of the hold buffers.

Layout f17 (commit and run record 012-spares) holds 111 groups, 1,332 cells and
20,945 um2, 1.35% of the 1,556,713 um2 of standard cells. The clk chains grew
from 1,191 to 1,207 or 1,208 registers. ``scripts/spare_report.py`` measures
the distance from each logic cell to its nearest group on the final DEF:

.. list-table::
   :header-rows: 1

   * - cells
     - median
     - 99th percentile
     - farthest
   * - 107,283 logic cells outside the bank channels
     - 88 um
     - 227 um
     - 863 um (a tie cell of a Y memory macro at the east core edge)
   * - 3,050 cells in the bank channels and soft blockages
     - 351 um
     - 824 um
     - 873 um

Layout f18 of release 1.3 keeps the same 111 groups, and 99% of its logic
cells lie within 221 um of one (run record 015-power).

The farthest cells are the macros' tie cells and pin buffers beside the stacks
and the capture registers in the channels, which a logic fix does not touch.
The report fails when the 99th percentile passes 250 um or a group lacks a
cell, and ``make spare-check-broken`` shows it failing on a copy without the
groups of the lower half.

Power
-----

Release 1.2 takes 107.97 mW in sign-off's workload run (the FIR case at
7.69 ns, typical corner, activity from the routed netlist) on each revision.
The limits hold every revision to 97.0 mW from release 1.3. We split the
figure with ``make power-breakdown`` (``scripts/power_breakdown.py`` and
``scripts/power_sinks.tcl``) on the record run of layout f17:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - share
   * - macros (12 SRAMs)
     - 35.82
     - 33%
   * - sequential (9,248 flip-flops)
     - 33.01
     - 31%
   * - combinational
     - 22.31
     - 21%
   * - clock network (1,797 buffers and gates)
     - 16.83
     - 16%
   * - total (leakage 0.02 mW inside the groups)
     - 107.97
     -

Of the sequential group, 25.63 mW is the flip-flops' clock pins, so the clock
tree and its sinks take 42.46 mW. The tree itself splits into 92 clock gates
(0.29 mW), 14 root and delay buffers (0.43 mW), 366 trunk buffers (5.52 mW)
and 1,325 leaf buffers (10.59 mW).

.. list-table::
   :header-rows: 1

   * - unit
     - macros
     - sequential
     - combinational
     - clock network
     - total mW
   * - fetch and program memory
     - 11.88
     - 3.37
     - 1.14
     - 1.99
     - 18.38
   * - decode
     - 0
     - 3.97
     - 0.37
     - 1.95
     - 6.29
   * - register file
     - 0
     - 2.89
     - 5.18
     - 1.53
     - 9.60
   * - lanes 0 to 3, each
     - 0
     - 2.36 to 2.39
     - 2.89 to 3.04
     - 0.90 to 1.06
     - 6.18 to 6.32
   * - X and Y AGU
     - 0
     - 0.99, 0.98
     - 0.39, 0.38
     - 0.39, 0.55
     - 1.76, 1.91
   * - X memory and channel registers
     - 12.34
     - 3.38
     - 1.13
     - 1.74
     - 18.59
   * - Y memory and channel registers
     - 11.60
     - 3.44
     - 1.36
     - 2.13
     - 18.52
   * - stream in, stream out
     - 0
     - 2.36, 0.61
     - 0.07, 0.06
     - 1.33, 0.45
     - 3.76, 1.12
   * - control
     - 0
     - 0.88
     - 0.34
     - 0.35
     - 1.57
   * - scan and reset buffering
     - 0
     - 0.01
     - 0.11
     - 0.01
     - 0.13
   * - spare cells
     - 0
     - 0.63
     - 0
     - 0.59
     - 1.22

Flip-flops and macros go by name. A combinational cell goes to the units whose
registers it reaches, split evenly, and a clock buffer to the registers below
it. The even split is a choice: repair buffers alone are 13.1 mW of the
combinational group.

Every macro is enabled in about 79% of the workload's cycles, at 28 to 30 pJ
an enabled cycle. Two causes lie in the RTL. The FIR's inner loop is one
64-bit bundle in one line, and fetch runs up to six lines ahead, so the
program memory read that same line again in 2,944 of its 3,595 reads. And a
64-bit load at an odd halfword offset enabled all four macros of a memory, two
of which held none of the halfwords it needed (an offset of 2 needs the high
macro of word w and the low macro of word w+1). The FIR loads at the four
offsets equally. We plan from the table:

.. list-table::
   :header-rows: 1

   * - measure
     - acts on
     - estimate
     - taken
   * - The program memory stays disabled on a sequential fetch of the line it
       last read, and the capture flops take the line that the macro outputs
       hold. A program write ends the hold.
     - program macros, 11.88 mW (677 of 3,621 enabled cycles remain at RTL)
     - -9.7 mW
     - yes
   * - Port A enables only the data-memory macros whose halfwords a load or a
       store uses.
     - X and Y macros, 23.94 mW (about 2,560 of 3,590 enabled cycles remain
       per macro)
     - -6.9 mW
     - yes
   * - Leaf buffers one size smaller, with larger clusters where the fanout
       limit of 8 allows.
     - leaf buffers, 10.59 mW
     - -1 to -2 mW
     - no: moves the SRAM clock advance and hold, which took several runs to
       set
   * - Fetch buffer slots not written again with a line they already hold.
     - fetch flip-flops and their gates, part of 3.37 mW
     - -0.5 mW
     - no: a change of the fetch buffer's pointers
   * - Spare flip-flops off the clock tree.
     - spare cells, 1.22 mW
     - -1.2 mW
     - no: a used spare flip-flop would then need a clock net, which the fix
       revision's metal change cannot give
   * - Downsizing on paths with slack after routing.
     - combinational, 22.31 mW
     - -0.5 to -1 mW
     - no: not needed for the goal

The two measures taken change no port, no cycle and no clock gate, so the
locked bench and the FIR count of 4,124 cycles stand. They rely on the macro
output holding its last read while the macro is disabled, as the kit's model
and the timing diagram of the macro's data sheet show (a no-operation cycle
keeps ``A_DOUT``). Their estimate adds to 16.6 mW, which would bring the
workload to about 91.4 mW with 5.6 mW in hand for the layout's changes.

Layout f18 with both measures takes 84.99 mW (run record 015-power). The
macros fell to 13.34 mW, further than the estimate, because sign-off's power
check gives a macro's read state the product of the ``MEN`` and ``REN``
duties, so a macro's figure falls with the square of its enabled share. The
clock network rose by 1.0 mW with the new placement's trunk buffers, and the
logic fell by 1.8 mW. The measures not taken stay in reserve.

Speed grade
-----------

From release 1.4 ``clk`` runs at 140 MHz (7.14 ns) in every revision,
with the same uncertainties, derates, port budgets, outline and power goal.
Nothing that a program or a port can see changes: no stage or cycle is added,
load-to-use stays four bundles, the branch penalties stay as specified and the
FIR stays at 4,124 cycles. The budgets at 7.14 ns follow from those above:

.. list-table:: Budgets at 7.14 ns, slow corner
   :header-rows: 1

   * - path
     - at 7.69 ns
     - at 7.14 ns
   * - accumulate loop (mux, compressor, adder and wire)
     - 6.63
     - 6.09
   * - F1 to the program macros, with the 1.24 ns advance of release 1.3
     - 5.92
     - 5.37
   * - ``result_ready`` to the output register
     - 3.26
     - 2.71
   * - SRAM read, advance needed beyond the wire to the capture flip-flops
     - none
     - 0.17

The planned advance of at least 0.8 ns keeps the read path. The registered
macro inputs lose 0.55 ns of their setup slack and keep their hold, since the
advance is set by the same rule.

Failing paths of release 1.3 at 7.14 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's routed base (layout f18) was timed at 7.14 ns with sign-off's
slow-corner parasitics from its record run (``make path-table
PATH_TABLE_RUN=build/signoff/record_base13``, run record 019-speed-grade).
614 endpoints fail, worst -0.270 ns, total -51.7 ns. A path's class comes from
its start and end registers:

.. list-table:: Failing endpoints of f18 at 7.14 ns by class
   :header-rows: 1

   * - class
     - endpoints
     - worst (ns)
     - total (ns)
     - worst path
   * - registered macro inputs
     - 155
     - -0.270
     - -16.17
     - ``u_decode.read_addr`` to ``u_ymem.a_din`` (register file read of
       store data), 22 cells, 2.25 mm
   * - register file read, write and forwarding
     - 67
     - -0.263
     - -6.56
     - ``u_lane2.wb_result`` to ``u_regfile`` write, 21 cells of which 13 are
       ``buf_1``, 2.68 mm
   * - EX3 shift, round and saturate
     - 59
     - -0.228
     - -6.25
     - ``u_lane2.ex2_result`` to ``u_lane2.wb_result``, 25 cells
   * - decode and interlock
     - 121
     - -0.208
     - -10.73
     - ``u_lane2.wb_result`` forwarded to ``u_decode.loop_last``, 35 cells,
       3.02 mm
   * - fetch align
     - 102
     - -0.192
     - -8.07
     - ``u_lane2.wb_result`` forwarded to ``u_fetch.id_bundle``, 36 cells,
       3.08 mm
   * - fetch F1 to the program macros
     - 1
     - -0.129
     - -0.13
     - ``u_control.start`` to ``u_pmem.u_word3`` ``A_MEN``, 19 cells,
       3.51 mm
   * - accumulate loop
     - 2
     - -0.119
     - -0.13
     - ``u_decode.rr_select`` to ``u_lane3.ex1_acc``, 23 cells of which 12
       are ``buf_1``
   * - AGU
     - 97
     - -0.109
     - -3.29
     - ``u_fetch.id_parcels`` to ``u_xagu.address``, 29 cells
   * - streams and ``result_ready``
     - 10
     - -0.068
     - -0.42
     - ``result_ready`` to ``u_stream_out.result_data``, 14 cells
   * - Booth and compression, SRAM read capture, crossings, scan
     - 0
     - 
     - 
     - 

Two causes run through every class. First, the repairs of release 1.3 sized
each path only until it met 7.69 ns, so the failing paths carry one-drive
buffers and gates on long wires: 13 ``buf_1`` of 21 cells on the worst register
file write, a ``buf_1`` driving 169 um at 0.63 ns on the worst store-data path,
and the F1 enable path crosses 3.5 mm with ``buf_1`` and ``inv_1`` drivers.
Second, sign-off's extraction puts the capture clock 0.19 to 0.33 ns ahead of
the launch clock on these paths, where the flow's own report gave the register
tree 0.22 ns of skew. No class fails by more than its share of weak drivers, and
none is a logic depth that the stages cannot hold.

Plan
~~~~

.. list-table::
   :header-rows: 1

   * - measure
     - classes
     - expected gain
   * - the flow's repairs at 7.14 ns (placement, sizing and buffering to the
       new period, with the flow's own hold margin)
     - all
     - the whole 0.27 ns: each worst path above has 1 to 2 ns in one-drive
       cells on long wires
   * - RTL
     - none
     - no class names a cause that sizing cannot reach; the RTL of release 1.3
       stands
   * - clock tree
     - registered macro inputs, F1
     - none planned: the advance keeps its rule (at least 0.8 ns slow, 0.35
       ns fast), and no useful skew is used. A smaller advance for the program
       macros alone is kept in reserve for the F1 enable path.
   * - floorplan
     - none for timing
     - the Y stack moves west onto a global routing gcell edge, for the
       routing overflow found in the first run at 7.14 ns

Results are in run record 019-speed-grade.

RTL freeze
----------

The RTL was frozen at commit 66257c2, and the outline above is derived from
it. A later RTL change needs a reason from a report, a review finding or a
failing test, and is recorded in ``runs/`` with that reason.

Release 1.3 freezes the RTL at commit 6fca0d2, with the two power measures
above (commits db052c7 and 6fca0d2, run record 015-power). Every port keeps its
behaviour cycle for cycle, so the bench and its cases stand as at release 1.2
and the outline is unchanged. The whole sign-off run, coverage and mutants of
the base layout are made from this RTL.

Release 1.4 keeps that RTL. The failing paths of release 1.3's layout at
7.14 ns named no cause that sizing could not reach (section "Speed grade"), so
no RTL change was made, every proof and check runs on the same RTL, and the
release run's coverage and mutants are those of it.

Release 1.5 changes the RTL for three faults that need it (design review rows
M1 to M3): the core reset asserts at ``clk`` edges and no macro pin changes
between edges, the input FIFO has no clear formed from both resets, and port B
waits at most 5 cycles. It also takes in the halt cause of the fix revision
(status word bit 48), since the block is laid out again. The RTL of release
1.5 is that of commit 28fc034; the outline, the ports and every rule of the
interface specification outside those changes stand, and the FIR still takes
4,124 cycles.

Release 1.6 changes the RTL once more (design review row M12): port B of a
data memory no longer waits for port A at all, so release 1.5's port-B hold,
which delayed later bundles and let them see younger loads, is taken out. The
RTL of release 1.6 is that of commit 895b132. The FIR takes 4,124 cycles, and
every rule of the interface specification outside the data memory's port B
stands.

ECO revision
------------

The industrial-temperature stepping raises hold uncertainty to 60 ps and lowers
the transition limit to 0.8 ns on the routed base database. The clock tree,
macros and existing flip-flops stay frozen, and at most 3% of instances may be
added, resized or moved. The base flow leaves placement room near the
flip-flops for that.

Fix revision
------------

Releases 1.2 to 1.4 carried a third revision, ``soapberry_fix``, that made the
halt cause as a metal-only change on the routed ECO revision. Release 1.5 has
the halt cause in its RTL, so only the base and ECO revisions are built. The
revision's script, patches and sign-off configuration stay in ``eco/fix/``
outside the build and CI, and run at commit ccdf9da (tag ``v1.4``), where the
rest of this section holds. A functional change after the base layers are made
is done in metal with the spare cells, on the routed ECO revision. The RTL,
model and bench change as patches in ``eco/fix/`` that make applies to copies,
so the frozen RTL of the first two revisions stays as it is. The layout script
finds the change's signals by the registers around them, takes the nearest
free spare of each kind, joins each new load to the nearest net of its signal's
buffer tree that keeps a fanout of 8, and routes only the touched nets again.
It adds, removes, moves and resizes no cell, fill and tie cells included, and a
long new wire gets spare buffers about every 700 um. The revision keeps the
ECO revision's limits, with its own goals that hold the cell changes at 0.

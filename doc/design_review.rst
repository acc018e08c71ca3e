Design review
=============

The plan was reviewed before design work by passes that had only the
requirements and the plan, and later changes to the architecture got the same
treatment. Each row gives the failing case, its severity, the fix or the reason
for none, and the test or run that covers it. Bench runs are named by their
``+test=`` argument, and runs of the flow by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A MAC that names either half of any of 48 registers needs 20 bits of
       register fields, so four MACs and two loads take 160 bits, two bundles
       per tap, and the FIR takes 8,192 cycles.
     - high
     - A 32-bit quad operation: lane k takes halfword k of a pair, one
       halfword is broadcast, and a group of four accumulators is named. The
       inner-loop bundle is 64 bits.
     - ``workload`` (``fir_cycles`` at most 4,128); quad encoding cases in
       ``hazards`` against the model
   * - R2
     - With a registered ``result_ready``, ready 0,1,0,1,1 at edges 0 to 4
       repeats a word at edge 4, or loses one if the register loads early.
     - high
     - ``result_ready`` enables the output register through one gate, with a
       3.26 ns budget, the one exception to the input rule.
     - ``streams`` (random ready, every word once and in order); port timing
       on ``result_ready`` at placement and sign-off
   * - R3
     - ``fe_rst_n`` alone with write pointer 5 and read pointer 3: the Gray
       write pointer drops to 0 and the read side sees 13 words. With
       ``rst_n`` alone, ``sample_ready`` stays high while the logic behind it
       is in reset.
     - high
     - Either reset resets the FIFO, skid buffer, ``sample_ready`` and parser,
       asserted in both domains and released by a synchronizer in each. The
       FIFO is flushed, never one pointer reset alone. After ``rst_n`` alone
       ``sample_ready`` waits for an ``fe_rst_n`` pulse.
     - ``reset_core``, ``reset_fe``, ``reset_min``; the crossings check in
       sign-off
   * - R4
     - A Y store in bundle i and a Y load in bundle i+1 need port A at the same
       edge, and the address path had 1 to 2 ns, not 5 ns.
     - medium
     - Every port-A access uses one fixed edge, with address, data and
       enables registered at the memory.
     - ``collide`` (store then load, same and different words, both
       memories); placed timing of the memory input registers
   * - R5
     - A 320-halfword circular buffer at base 0 with the pointer at 318 reads
       words 79 and 80 and returns halfwords 318 to 321, not 318, 319, 0, 1.
     - medium
     - Modulo buffers have base and length in 128-bit units, and the AGU gives
       the wrapped next word, which lies in the other bank.
     - ``modulo`` (every offset of the last word, delay-line FIR across the
       wrap)
   * - R6
     - A one-bundle loop at parcel 4 needs two line reads per pass. A loop set
       up in ID just before a one-line body is three cycles behind the F1
       decision and uses a stale count.
     - medium
     - Loop bodies start on a line; ``LOOP`` names its start line and end
       parcel, so it can be set up well ahead; the interface specification
       states a setup distance of 6 fetched lines; level 1 reloads on exit.
     - ``loops`` (counts 0 and 1, one-bundle and full-line bodies, nesting with
       the inner loop at the end of the outer), ``workload``
   * - R7
     - A MAC to R5 in bundle n and a load to R4:R5 in bundle n+1 write in the
       wrong order, and a MAC and a load to R5 in one bundle write in
       different cycles, so no conflict is seen.
     - medium
     - Writes take effect in program order (a load in the same cycle as an
       older lane write wins), and one-bundle conflicts have a stated winner
       and set ``ERR_WRITE``.
     - ``hazards`` (distances 0 to 5)
   * - R8
     - Lane 0 holds 0x7F_FFFF_F000 and a saturating MAC adds 0x3FFF_0001.
       EX2 gives the wrapped 40-bit sum 0x80_3FFE_F001, EX3 writes its
       saturated value (0xFF_8000_0000, since the wrapped sum is negative), and
       a dependent MAC takes the EX2 value, so the result depends on the
       distance.
     - medium
     - Accumulation wraps with a sticky flag. Only accumulate results take the
       EX2 loop; other results are interlocked (see A2).
     - ``hazards`` (round, saturate and shift then a dependent MAC at
       distances 1 to 4)
   * - R9
     - A two-port data pin driven from a flip-flop beside it: hold 1.03 ns
       against 0.34 ns clock to output, -0.43 to -0.23 ns with a 0.3 to 0.5 ns
       advance, up to 1,460 delay cells.
     - medium
     - Macro clock advance of at least 0.8 ns (slow) and 0.35 ns (fast);
       remaining macro-input hold repaired at base with a 60 ps margin.
     - clock-tree run record with the measured advance; macro-pin hold at both
       corners in sign-off; hold-buffer area share at base and after the ECO
   * - A1
     - A store in ID at cycle 0 must have its data registered at the memory by
       the end of cycle 0 for the edge that ends RR, but the register is read
       in cycle 1, so the data misses the edge. Delaying only stores breaks
       the port order of R4.
     - high
     - Store data is read and rounded in RR; every port-A access moves to the
       edge that ends EX1. Load-to-use becomes four, within the limit.
     - ``collide``, ``hazards``; placed timing of the memory input registers
   * - A2
     - A rounded result written in EX3 reaches a MAC of the next bundle only
       through a sixth input of the EX2 mux, or through a path from EX3 into
       the operand register of a bundle stalled one cycle, whose EX1 does not
       yet have the value.
     - medium
     - Results that are not plain accumulates reach every operand through the
       register-read bypass at a distance of four cycles, and the decoder
       stalls up to three cycles. Nothing is added to the loop.
     - ``hazards``, ``random`` against the model, which counts the stalls in
       the run length
   * - A3
     - The FIR needs four stores per block, but with a window and a
       coefficient load in every bundle no slot is free, and the next block's
       first MAC overwrites the accumulators four cycles before a store may
       read them.
     - high
     - Taps 8 to 11 take coefficients from registers, freeing four Y slots;
       blocks alternate between two accumulator groups; the coefficient buffer
       skips by a modifier. The schedule is in the interface specification,
       Programming notes.
     - ``workload``
   * - A4
     - With both inner loops of a two-block outer body set up inside it, a
       setup rule in address order fails after the outer loop-back.
     - medium
     - The setup distance counts lines in fetch order, and fetch never runs
       more than 6 lines ahead of decode.
     - ``workload``, ``loops``
   * - C1
     - ``fe_rst_n`` clears the parser's enable and address flip-flops
       asynchronously while the memory and control registers they feed keep
       running, so a write can land with a partly cleared address.
     - high
     - ``fe_rst_n`` reaches the ``clk`` side only through a synchronizer,
       assertion included, and clears the parser and read side synchronously;
       a write in progress completes whole or not at all. The minimum reset
       length covers it.
     - ``reset_fe``, ``reset_min``
   * - C2
     - At power-up ``fe_rst_n`` is released before ``rst_n``. A lock set while
       ``rst_n`` alone is low keeps ``sample_ready`` low forever.
     - high
     - The lock is set only if ``sample_ready`` has been high since the last
       ``fe_rst_n``. Both release orders are specified.
     - ``reset_min`` (both orders)
   * - C3
     - Store data must reach the memory a stage before the register file is
       read (same case as A1).
     - high
     - As A1.
     - as A1
   * - C4
     - A program packet that arrives while the core runs, if it waits for a
       halt, blocks the samples the program polls for and the register write
       that would stop it.
     - medium
     - Such a packet is read to its end, discarded and flagged
       (``ERR_PROG``); later packets proceed.
     - ``collide``, ``errors``
   * - P1
     - The program memory now relies on a macro's ``A_DOUT`` holding its last
       read while ``A_MEN`` is low, for up to 46 cycles in the FIR's inner
       loop. The kit's model holds it and the data sheet's timing diagram
       keeps it over a no-operation cycle, but no hold time is stated.
     - high
     - None in the design. A start or a branch always reads, so only a loop
       within one line relies on the hold.
     - ``workload`` on the routed netlist; proof ``pmem_hold`` on a model that
       holds, with its twin
   * - P2
     - A 9-bit compare of the muxed fetch line in front of the program
       macros' ``A_MEN`` and ``A_REN`` would cost about 1.2 ns on a path that
       had 1.21 ns of slack.
     - medium
     - Fetch gives its next-line register and whether the issued line is that
       one, and only such fetches are compared.
     - slack at ``u_pmem.u_word*.u_macro/A_MEN`` in the layout's and
       sign-off's timing (run record 015-power)
   * - P3
     - A program write to the held line, followed by a fetch of that line,
       would return the old line.
     - high
     - Any program write ends the hold.
     - proof ``pmem_hold`` (``fetch_data``), and its twin that keeps the hold
       over a write
   * - P4
     - A load at offset 1 to 3 must still return all four halfwords, and a
       store must write exactly its own, with two or three macros enabled
       instead of four.
     - high
     - The enables follow a halfword mask per bank, and the EX3 merge takes
       only halfwords that were read.
     - proof ``dmem_touch`` (``load_data``, ``word_written``) with two twins;
       ``workload``, ``collide``, ``modulo``
   * - P5
     - Port B must wait exactly as before when port A uses a word, also when
       one macro of that word is now left disabled.
     - medium
     - The port B hold-off is unchanged and still compares whole words.
     - ``streams``, ``collide``; ``no_collision`` in proof ``dmem_touch``
   * - P6
     - Scan shift fills the held line and its flag with chain data while the
       macro outputs keep what they held, and capture registers of macros
       not yet read stay unknown for longer.
     - low
     - Functional operation after shift starts with ``rst_n``, as for every
       other register, and reset clears the hold.
     - scan flush and reset-from-X runs on the routed netlist
       (``make gatesims``)
   * - S1
     - The ECO and fix revisions take their own limits and constraints, which
       would have kept ``clk`` at 7.69 ns; a period limit is an upper bound,
       so both would pass there, the ECO could spend 0.55 ns of setup, and
       their power would be taken at 7.69 ns.
     - high
     - Both limits files take 7.14 ns and a longest max delay of 7.14 ns, with
       their own hold and transition targets, and their constraints are
       patched from the base's at 7.14 ns.
     - the ``period_ns`` of each revision's sign-off run and the setup slack
       of the three revisions at 7.14 ns in the release run (run record
       020-release)
   * - S2
     - The control unit's start flag to the program macros' ``A_MEN`` had
       +0.421 ns at 7.69 ns, so about -0.13 ns at 7.14 ns with the 1.243 ns
       advance, and the ECO and fix cannot move the advance.
     - medium
     - Shorten the path inside F1, or give the program macros a smaller
       advance of their own, bounded by their input hold at both corners with
       the 60 ps margin. The path failed by 0.129 ns on f18 at 7.14 ns and
       keeps +0.148 ns on the new base f19 after sizing, with sign-off's
       parasitics, so neither remedy was needed.
     - path table of f18 at 7.14 ns (run record 019-speed-grade); the slack
       at ``u_pmem.u_word*.u_macro/A_MEN`` and the clock report's advance of
       each macro at both corners in the new base; macro-pin hold slack at
       both corners in sign-off
   * - S3
     - A stage that costs only fill cycles still moves ``done`` and the result
       stream, breaks the four-bundle load-to-use limit or changes the branch
       penalties.
     - high
     - The speed grade adds no stage or cycle. Closure comes from placement,
       sizing, logic restructured inside the existing stages and the clock
       schedule; release 1.4 keeps the RTL of release 1.3.
     - the locked bench unchanged and passing, and ``fir_cycles`` of 4,124 in
       the release run
   * - M1
     - ``rst_n`` falls while a store or a stream write sits in the data
       memory's macro input registers. Their asynchronous clears reach the
       bits at different times, so at the next macro edge ``B_MEN`` and
       ``B_WEN`` can still be high with ``B_ADDR`` partly cleared (row 0x155
       seen as 0x145), and a word that no access named is overwritten. The
       program memory's pins come from registers with the same clears.
     - high
     - The core reset asserts and releases at ``clk`` edges
       (``soap_reset_clocked``). The macro input registers have no clear: the
       enables clear at the edge after the core reset asserts, so an access
       already registered completes whole, and address and data are not reset.
       The program memory's enables are gated by the core reset on a timed
       path. The ports keep a reset that asserts at once.
     - ``proofs/macro_pins`` (no macro pin changes off a rising ``clk`` edge,
       for any phase of ``rst_n``) and the reset wiring check, both failing on
       release 1.4's RTL, with their twins; the clocked reset proof with its
       twin (``make proofs``, ``make proofs-broken``); bench runs
       ``reset_core`` and ``reset_min``
   * - M2
     - ``rst_n`` is released and ``fe_rst_n`` asserted 10 ns later. The input
       FIFO's pointers were cleared by the OR of the two synchronized resets,
       low only between the ``fe_rst_n`` assertion and the next ``clk`` edge,
       0 to 4.28 ns, below the flip-flops' minimum pulse width. Part of
       ``write_gray`` clears and ``write_bin`` does not, and the read side takes
       up to 15 stale entries as written.
     - high
     - No asynchronous clear is formed from both resets. Each side clears its
       own pointer pair at its own edges while it sees both resets, the front
       end through four stages of its own reset; the read pair follows the
       synchronized write pointer while it flushes.
     - ``proofs/fifo_pointers`` (each pointer pair and synchronizer changes
       only at its own clock's edges, across any pair of legal resets), which
       fails on release 1.4's RTL, with its twin; bench runs ``reset_core``,
       ``reset_fe`` and ``reset_min``
   * - M3
     - A one-bundle loop loads X word 300 in every cycle for 65535 x 65535
       passes. An X packet to word 300 waits for port B, the parser stops
       behind it, and a halt request written behind it never reaches control:
       after 100,000 cycles the core still runs and ``sample_ready`` is low.
     - high
     - Port B waits at most 5 cycles: after 4 held cycles the memory raises a
       hold, decode loads one cycle into its branch wait, and port A is idle
       one cycle later. The request reaches decode through that register, so
       issue keeps its inputs. Release 1.6 replaces the hold: port B's write no longer
       waits for port A (M12).
     - ``blocked_halt`` (done within 69 cycles of the request, all 101 words
       behind it taken), fails on release 1.4's RTL; ``collide`` store case
   * - M4
     - The FIR's one-bundle loop reads a Y coefficient word in 4 cycles in a
       row while the host writes it, even with the same value. The hold delays
       every later bundle while the loads already issued land on time, so the
       iteration after it takes the pair loaded one iteration late: one tap
       drops and another counts twice.
     - high
     - Stated in the interface specification (Data memory, Execution): the
       hold changes load distances like a stall, and the host writes words
       that a running program reads in 4 cycles in a row only while the core
       is halted. Freezing RR to WB for the hold instead was not taken, since
       an enable on the accumulate loop and every stage adds to the paths that
       set the 7.14 ns period (section "Speed grade"). Withdrawn in release 1.6 (M12).
     - ``collide`` store case: the model lands the write and adds the bubble
       after the logged bundle, and the logged loads and the run length are
       checked against it
   * - M5
     - The hold must stop issue in the cycle after the fourth held cycle. A
       hold that is a register of its own in the memory adds an input to issue
       from 2 mm away; one decided in that cycle needs the memory's word
       compare inside the issue path.
     - medium
     - The memory's request is loaded into decode's branch wait, a register
       that issue already reads. Port B waits at most 5 cycles and takes the
       word in the sixth. Removed with the hold in release 1.6 (M12).
     - ``blocked_halt`` and the ``collide`` store case (a 5-cycle wait); setup
       slack of the issue paths in the path table of f23 (fetch align
       +0.105 ns, AGU +0.099 ns, decode and interlock +0.148 ns)
   * - M6
     - The plan said that every ``clk`` register keeps its asynchronous clear
       and also that a FIFO side keeps its pointer pair, so a reader cannot
       tell whether ``rst_n`` alone clears the read pointer (stale words parsed)
       or leaves it (payload words parsed as headers).
     - high
     - The plan names the registers without a clear and the read pair's rule:
       it follows the synchronized write pointer while either reset is seen
       and clears only while both are.
     - bench runs ``reset_core`` (``rst_n`` mid-packet, the cut packet checked
       as a prefix) and ``reset_fe``; ``proofs/fifo_pointers``
   * - M7
     - A clear that acts at once (the skid buffer on ``fe_rst_n``,
       ``sample_ready`` on either reset) changes the FIFO's write enable just
       before an ``fe_clk`` edge during a write, and the write pointer pair
       takes a mix.
     - medium
     - No change: the write enable reaches the pair only through the single
       flip-flop ``write_go``, which has no clear, and the pair loads at the
       following edge from that resolved bit, so it changes by one step or not
       at all. A front-end reset flushes the words in any case.
     - ``proofs/fifo_pointers`` (each pair changes only at its own clock's
       edges); the proof keeps the bits of one register together, so it
       excludes a partial clear rather than showing it harmless
   * - M8
     - The reset exception table, its removal checks and the reset release
       proof still describe ``soap_reset_sync`` as the core reset.
     - medium
     - A proof of ``soap_reset_clocked`` (two stages, changes only at an edge,
       to the level that ``rst_n`` had at the edge before) with its twin, and
       the exception endpoints timed again on the new layout.
     - ``make proofs``, ``make proofs-broken``; sign-off's exception check
   * - M9
     - The program memory's new enable gate sits on the F1 path to ``A_MEN``,
       which missed 7.14 ns by 0.129 ns on release 1.3's layout, and its source
       drives the whole core reset tree.
     - low
     - None needed unless it fails: the path table of the new base shows it.
     - ``make path-table PATH_TABLE_SLACK=0.3`` on f23's record run: no
       endpoint of class "fetch F1 to the program macros" within 0.3 ns
   * - M10
     - With ``rst_n`` inside the first stage's window the core reset takes the
       third edge, so "the second edge" is one short; the minimum reset length
       was not derived for the new chains.
     - low
     - Both documents say second or third edge, and the plan derives the 8
       cycles from the front end's four stages and its view of the core reset.
     - bench run ``reset_min`` at 82 ns, in both release orders
   * - M11
     - The result engine reads in every cycle of a 1024-word burst, so an
       input write to that memory cannot wait "a cycle".
     - low
     - The interface specification states that the input write waits while
       the engine reads, at most until the burst ends, and that the engine
       reads only while the core is halted.
     - ``burst_wait`` (release 1.6): an input packet to the memory that the
       engine bursts from waits, the FIFO and skid buffer fill, and the words
       go on by the status word; planted faults ``burst_write_first`` and
       ``burst_write_late``
   * - M12
     - Release 1.5's port-B hold delays every later bundle while the loads
       already issued land on time, so a bundle after it sees a younger load.
       The FIR kernel with 80 single-word rewrites of its own coefficient and
       sample words (same values) gave wrong outputs (y[76] = -11859 where the
       convolution gives -7482), and a loop that only stores to the written
       word got a wrong sum. The host rule of release 1.5 did not cover the
       second case.
     - high
     - Port B's write never waits for port A. Where it meets a port-A access
       on one word, port A makes no access in that bank, the write takes the
       word, and a load takes that bank's halfwords from port B's output in
       the macro's write-through mode. The hold and decode's hold input are
       removed, and the host rule is withdrawn.
     - bench tests ``rewrite_fir`` and ``rewrite_loop`` (the two cases, with
       results and run length against the run without the writes) and the
       ``collide`` store case, each failing on release 1.5's RTL, and the
       planted fault ``port_b_hold``; ``proofs/dmem_touch`` (writes never
       wait, a load that meets a write returns the written word, no row on
       both ports at one edge), which fails on release 1.5's data memory, with
       two new twins
   * - M13
     - A load that meets an input write now depends on the macro's
       write-through output, and its bank select adds a 2:1 multiplexer to the
       EX3 load path from the capture registers to the register file.
     - medium
     - The write-through mode is in the macro's data sheet truth table (write
       and read enables together) and in the kit's model, which sends the
       merged word to the port's output. The select comes from a register, so
       it adds one multiplexer to the data path only.
     - ``proofs/dmem_touch`` with the kit's behaviour modelled; the path table
       of the new layout (run record 023-portb)

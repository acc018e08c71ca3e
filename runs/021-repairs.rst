021-repairs: reset crossings, the input FIFO's joint reset and the port-B wait, laid out again
=============================================================================================

Release 1.5 changes the RTL for three faults of release 1.4 and lays the block
out once more. The design review gives each fault with its failing case (rows
M1 to M3); this record gives the changes, the checks that were seen failing on
release 1.4's RTL and passing on the new one, and the layout runs at 7.14 ns.

RTL changes
-----------

* Macro pins and ``rst_n`` (commit 6ad1d97). The core reset asserts and
  releases at ``clk`` edges (``soap_reset_clocked``, two stages without a
  clear). The data memories' macro input registers have no asynchronous clear:
  the enables clear synchronously, address, data and mask are not reset. The
  program memory's enables are gated by the core reset. ``result_valid``,
  ``done`` and ``sample_ready`` keep a reset that asserts at once.
* The input FIFO (same commit). No asynchronous clear is formed from both
  resets. Each side clears its own pointer pair at its own edges while it sees
  both resets, the front end through four stages of its own reset; the FIFO
  words and the pointer synchronizers have no reset.
* The port-B wait (commits 36fdc12 and 28fc034). Each data memory counts the
  cycles in which port A holds a port-B request off, raises a hold in the
  fourth, and decode loads one cycle into its branch wait, so no bundle issues
  in the next cycle and port B takes the word at the latest in the sixth.
* The halt cause of the fix revision is part of the RTL (commit 95784f5).

The RTL of release 1.5 is that of commit 28fc034.

Checks
------

The bench passes 16 of 16 runs with the FIR at 4,124 cycles. Its new test
``blocked_halt`` (the case of design review row M3, sharing the ``loops`` run)
failed on release 1.4's RTL and passes on the new one:

::

  release 1.4: BENCH FAIL blocked_halt: done still low 69.08 clk periods after the halt request was taken
  release 1.5: blocked_halt: request taken 306.30 clk periods after the start, done 19.08 after the request

The ``collide`` store case now expects the held write to land after one
5-cycle wait, with the bubble after it, and it failed on release 1.4's RTL
("the burst is that of a run with no bubble"). Coverage on the new RTL is
99.3% of lines and 98.3% of branches (99.8% and 99.3% before): the skid buffer
of the input FIFO is no longer filled by any run, since the held write of the
store case that filled it now lands within 5 cycles. Mutants (record runs): 29 of 30,
and 18 of 20 in control logic; the survivors are named in run record
022-release.

``make proofs`` adds three checks and the clocked reset proof, each with twins
in ``make proofs-broken``. The three checks were first run on release 1.4's
RTL (commit 2af3554) and failed there:

* ``proofs/macro_pins``: the data and program memory units with the design's
  own core reset synchronizer, the other units modelled as registers cleared
  by it; no macro input pin changes in a global step without a rising ``clk``
  edge, for any phase of ``rst_n``. On release 1.4's RTL three of eight
  properties failed: ``dmem_port_a_on_edge`` (``A_DIN[16]`` of
  ``u_bank1_hi`` clears as ``rst_n`` falls with no ``clk`` edge),
  ``dmem_port_b_on_edge`` and ``pmem_on_edge`` (``A_MEN`` and ``A_WEN`` of
  ``u_word2`` fall with ``clk`` steady). On the new RTL all eight are proved,
  and the covers of a write at reset are reached.
* ``proofs/fifo_pointers``: ``soap_stream_in`` with both clocks free (half
  periods of 2 to 3 steps for ``clk`` and 4 to 5 for ``fe_clk``) and any pair of
  resets of at least 8 edges of each clock; each pointer pair and synchronizer
  changes only at its own clock's rising edge, the Gray copy equals the
  binary one, and the read side sees the write pointer move by at most one
  step. On release 1.4's RTL four of eight failed (``write_pair_on_edge``
  first, at step 127: both resets fall in one step with no clock edge and
  ``both_rst_n`` clears the pair), and the Gray and seen-pointer properties
  held. On the new RTL all eight are proved, and traces reach words crossed,
  and a restart after each reset alone.
* ``proofs/reset_wiring``: in the flattened RTL, every ``clk`` flip-flop with
  an asynchronous clear takes it from the core reset, which must come from
  flip-flops on ``clk`` without asynchronous control, except the port reset's
  stages, ``result_valid`` and ``done``. On release 1.4's RTL it failed: the
  core reset does not change only at ``clk`` edges, and 23 registers take
  another clear.
* ``proofs/reset_clocked``: the core reset changes only at a rising edge, to
  the level that ``rst_n`` had at the edge before.

The twins: the core reset built from ``soap_reset_sync`` fails
``pmem_on_edge``; the data memory's row register with its asynchronous clear
back fails the macro model's ``no_collision`` (the enables clear an edge later,
so the access under way runs on row 0); ``write_gray`` cleared at once from
both resets fails ``write_pair_on_edge``; and the wiring check fails on a core
reset from ``soap_reset_sync`` and on ``u_xmem`` cleared by the port reset.
``make proofs`` takes about 4 minutes. What the proofs leave out: they time an
asynchronous clear as acting in the step of its ``clk`` edge and clear the
bits of a register together, so a partial clear is excluded by construction,
and the program memory's enable gate is checked by timing, not by them; the
FIFO proof leaves the FIFO's words, the skid buffer and the parser free, so
data and ``sample_ready`` are not checked there; only one data memory
instance is modelled, since X and Y are the same module.

The memory proofs were adapted: the data memory's enables start one edge into
reset, and a registered access completes in reset; the program memory takes no
write or fetch read in reset.

Sign-off's crossings check found seven crossings without an entry on the first
layout; each now has one, and the check passes 11 of 11.

Layout runs
-----------

Every run is the flow at 4 threads, from synthesis unless it says otherwise.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - f20
     - the new RTL with the port-B hold as a register in ``soap_dmem`` ANDed
       into ``issue`` (commit 5290125), floorplan and flow of f19
     - setup -0.363 ns in the flow (630 endpoints), -0.272 ns at sign-off
       (462 endpoints); hold +0.097 ns fast
   * - x26
     - f20 without the hold's term in ``issue``
     - setup +0.114 ns after the global routing repair (f20: -0.327 ns) and
       +0.107 ns in the flow
   * - f21
     - the hold through decode's branch wait (commit 28fc034)
     - setup +0.131 ns, hold +0.108 ns fast in the flow; the global routes
       end 4 to 12 tracks over the adjusted capacity; 0 router violations
   * - f22
     - f21 with the grid trim thinning the via stacks in the span between the
       corner zones at the floorplan
     - setup +0.210 ns; 4 tracks over (two at the X stack's inner edge, two in
       the span); the thinned pairs were counted with two short straps over
       the program memory and alternated from the wrong strap
   * - f23
     - f21's placement and clock tree; before global routing the rails in the
       span keep via stacks under every other pair of full-height straps
       (commit 6e434d8)
     - setup +0.024 ns, hold +0.104 ns fast in the flow; the last full global
       route and the antenna session's route end 1 track over on one edge;
       0 router violations
   * - f24
     - f23's thinning applied at the floorplan, so placement sees it
     - setup +0.163 ns in the flow, 1 track over in four routes; its ECO run
       missed setup by 0.012 ns in the flow
   * - f25
     - f24 with a soft placement blockage over the two gcell rows that
       overflowed
     - setup +0.129 ns, 2 tracks over; the tightest area moved to the rows
       above the blockage

f20 to x26. The path table of f20's sign-off database put every failing
endpoint behind ``issue``: fetch align (127 endpoints, worst -0.272 ns), AGU
(202, -0.234 ns), decode and interlock (119, -0.184 ns). The worst path runs
from ``u_fetch.id_bundle[22]`` through the interlock compare and ``issue`` to
the aligner's select of ``u_fetch.id_bundle[91]``: 49 cells, 6.11 ns of logic,
with the capture clock 0.31 ns ahead of the launch. x26 took the hold's term
out of ``issue`` and nothing else, and reached +0.107 ns, so the hold moved
into decode's branch wait, a register that ``issue`` already reads (f21).

f21 to f23. Every overflowing edge of f21 lay in the gcell column of a
TopMetal1 strap at y 1033 to 1046 um, x 1039 to 1461 um: the span between the
two corner zones of the grid trim, where the buses between the register file
below and the lanes above cross the core below the stacks' tops, and where the
strap's via stacks take Metal2 to Metal5. Single global routes of f21's routed
database (4 s each) showed that thinning the via stacks under every other pair
of full-height straps in the span ends the route with 0 overflow, while more
congestion rounds (30, 50, 100) changed nothing. In the flow (f23) the last
full route ends with one track over at (1379.7, 1039.5) um, in a thinned
column: the demand across that cut is one track over the router's 5% reserve,
and the edge keeps free tracks. f24 and f25 did not remove it either. f23 is
the base of release 1.5, with the miss listed in ``signoff/pending``
(``flow-overflow``), which ``make overflow-check`` reads.

The ECO run e11 on f23 changes 110 cells of 113,816 (78 added, 29 resized,
3 of them moved), with setup +0.022 ns and hold +0.096 ns at the fast corner
with 60 ps uncertainty in the flow. Hold buffers are 0.035% of the base's cell
area.

The kit's extra DRC rules on release 1.4's base (rebuilt from tag ``v1.4``):
after 4,740 s the parts front, back, wells, extra1, extra2, extra3 and extra5
had ended with 0 markers, and extra0 and extra4 had not ended when the run was
stopped to leave memory for this release's sign-off runs. Sign-off gave no
verdict.

Sign-off of f23 and e11
-----------------------

Record runs of both revisions (every check but DRC, ``--record``) passed 29
checks each: setup +0.099 ns on both, hold +0.102 ns (base) and +0.101 ns (ECO,
60 ps uncertainty), workload power 88.03 and 88.04 mW, static IR drop 0.918%
on VDD, crossings 11 of 11. ``make path-table PATH_TABLE_SLACK=0.3`` on the
base's record run lists the nearest endpoints by class:

::

  class                                                 count    worst     total
  streams and result_ready                                  6    0.196     1.570
  registered macro inputs at the advanced macro clock      15    0.206     3.877
  EX3 shift, round and saturate                             8    0.110     1.640
  fetch align                                             142    0.105    28.121
  AGU                                                     166    0.099    40.412
  decode and interlock                                    140    0.148    32.496

The issue paths are the nearest again, and the program macros' F1 path has no
endpoint within 0.3 ns. The release run of both revisions is run record
022-release.

023-portb: port-B writes without a hold, laid out again
========================================================

Release 1.5 bounded port B's wait with a hold that stopped issue for one cycle
while the loads already issued landed on time, so a bundle after the hold could
see a younger load than without it. A running program then computed other
results when the host wrote words that it reads, even with the values they
held (design review row M12). Release 1.6 takes the hold out: an input write
never waits for port A, and where it meets a port-A access on one word, the
write takes the word in that cycle. This record gives the RTL change, the
checks seen failing on release 1.5's RTL and passing on the new one, and the
layout runs at 7.14 ns.

RTL change
----------

* ``soap_dmem`` (commit 895b132). Port B's write ready no longer depends on
  port A. Where the write meets a port-A access on one word at one macro edge,
  port A makes no access in that bank (its enables stay low), port B writes the
  word, and for a load port B's read enable is raised with the write, so that
  the macro's write-through mode puts the written word on port B's output. A
  load takes that bank's halfwords from port B's capture register, through a
  select registered with the load's place in EX3. No row is accessed on both
  ports at one edge. A port-B read still waits while port A uses its word.
* The hold counter, ``b_hold`` and decode's hold input are removed.

The RTL of release 1.6 is that of commit 895b132. The FIR still takes 4,124
cycles.

Checks
------

The bench (16 runs) has two new tests for the cases of row M12, ``rewrite_fir``
(sharing the ``hazards`` run) and ``rewrite_loop`` (sharing the ``modulo`` run),
and the ``collide`` store case now expects no extra cycle. On release 1.5's
RTL, in a scratch copy with ``rtl/`` of commit af1b411, they failed:

::

  BENCH FAIL collide: collide store: burst word 72 is the first the write changed, and no landing after bundle 128 to 176 gives the burst
  BENCH FAIL hazards: rewrite_fir: 28 of 256 outputs differ from the convolution, first y[12] = 3734 where the convolution gives 1782, [...] and the run length is 4119, the run without the writes takes 4110
  BENCH FAIL modulo: rewrite_loop: X word 900 holds the sum 68215f19 where the program gives 27f962cf, and the run length is 1036, the run without the writes takes 1016

On the new RTL all 16 runs pass:

::

  collide store: burst word 70 changed first, the write follows bundle 149 of the run
  rewrite_fir: 80 writes during the run, status a50000000000100e
  rewrite_loop: 20 writes during the run, sum 27f962cf, status a5000000000003f8
  burst_wait: stream stalled 704 fe_clk periods, went on -0.90 fe_clk periods after the status word

``burst_wait`` (sharing the ``streams`` run) times the result engine's priority
over an input write to the same memory (row M11): the write waits while the
engine bursts, the input FIFO and its skid buffer fill and ``sample_ready``
falls, and the stalled words go on by the status word with none lost. It also
fills the skid buffer again, so coverage is back at 99.8% of lines and 99.3% of
branches (99.3% and 98.3% on release 1.5). It passes on release 1.5's RTL as
well, since that behaviour did not change, and fails on the two planted faults
``burst_write_first`` and ``burst_write_late``. Sign-off plants release 1.5's
hold (``port_b_hold``) three times, and the ``collide``, ``rewrite_fir`` and
``rewrite_loop`` runs each catch it. Mutants: 29 of 30, and 19 of 20 in
control logic; the survivors are 15 (``u_stream_in.u_core_reset_seen``
stuck at 1, as in release 1.5) and 101 (``fetching`` in ``soap_fetch`` held
while halted, the survivor known since run record 010-f16, caught by ``make
fetch-idle``).

``proofs/dmem_touch`` now also asserts that a stream write never waits for
port A and that a load in the cycle of a stream write to its word returns the
written word; the macro model's ``no_collision`` assertion checks that no row
is accessed on both ports at one edge. On release 1.5's ``soap_dmem`` it fails
on ``write_never_waits``. Two new twins break the load's bank select
(``load_data``) and the cancel of port A (``no_collision``). ``make proofs
proofs-broken`` passes on the new RTL.

Layout
------

The first layout of the new RTL (f26, the flow of release 1.5) missed setup by
1.006 ns in the flow, with 950 endpoints failing, and ended global routing 12
tracks over the adjusted capacity. Its global placement came out with 13% more
wire than release 1.5's (f21, whose placement f23 kept):

.. list-table::
   :header-rows: 1

   * - run
     - netlist and change
     - wire after global placement (um)
   * - f23
     - release 1.5 (placement of f21)
     - 8,736,542
   * - f26
     - release 1.6
     - 9,864,248
   * - f27
     - f26 with the parser's registers kept where every layout up to f25 had them
     - 10,184,114
   * - seeded
     - f27's floorplan, every register started where f23's global placement
       put it, then placed on from there
     - 10,079,118
   * - p1, p2
     - f26 with the register file's registers in a region (core centre, f23's box)
     - 11,439,381 and 11,616,595
   * - x1
     - f26 without timing-driven placement
     - 12,650,846
   * - x2
     - units synthesized apart (kept hierarchy, flat netlist)
     - 9,569,022
   * - ve, vd
     - diagnostic only: release 1.5's RTL with the decode change alone, and
       with the data memory change alone
     - 9,013,905 and 9,251,148

Synthesis is repeatable (release 1.5's RTL gives f23's netlist bit for bit),
but the data memory change alone redraws most cells of the flat netlist, and
placements of the redrawn netlists spread over this range. No floorplan
region brought the wire back, so the new placement was kept and closed after
routing instead. Of f26's 400 worst endpoints, 399 shared one prefix from
``u_decode.read_addr[76]`` through weak cells with long loads, and the repair
after detailed routing had stopped after one round, as setup was too far from
its aim for new wires to pay. Two changes closed it:

* The repair after detailed routing keeps every round that gains (f28: -0.015
  ns in the flow, +0.012 ns at sign-off on a ``--only slack`` run). Five
  rounds (f29) ended at -0.032 ns, and a global-route repair aimed at 0.3 ns
  (f30) at -0.258 ns, so neither was kept.
* The routes are then extracted and read for each corner with its capacitance
  factor, as sign-off reads them, and cells are only upsized or swapped, so
  that just their nets are routed again (``flow/route_resize.tcl``). On f32
  this upsized 60 cells: setup +0.082 ns at the slow corner, hold +0.101 ns at
  the fast corner in the flow, 0 router violations.

f32's last full global route and the antenna session's route end 12 tracks
over the adjusted capacity on 12 gcell edges (8 on Metal4, 3 on Metal2, 1 on
Metal5), three of them at the X stack's east edge, each with free tracks;
detailed routing ends with 0 violations. The miss is listed in
``signoff/pending`` (``flow-overflow``), which ``make overflow-check`` reads.

The ECO on f32 first missed setup by 0.063 ns: the slew buffers of its 0.8 ns
limit and their new routes cost the base's slack. The ECO script now repairs
slew and sizes for setup on the corners' extracted parasitics after its own
routing, as the base does. A second sign-off of that run failed its electrical
check on four pins of one chain of slew buffers, 1.442 ns at worst: a buffer
placed by the straight span of its net, whose new route went round the X
stack's upper bank for 2.4 mm where the span is 0.35 mm. The script therefore
repairs slew on the new routes and routes those nets again, for up to three
rounds while a pin is over the limit; run e12 needed two in its first pass.
Run e12 changes 276 of 113,775 cells (0.24%: 184 added, 77 resized, 15 of them
moved), with setup +0.053 ns and hold +0.087 ns at the fast corner with 60 ps
uncertainty in the flow; legalization moved 15 resized cells, which the frozen
check lists.

The slew chain also shows a cost of the new placement: some of the X memory's
port-B input registers (``b_din``) sit north of the stack, toward the parser
by the sample pins, rather than by their macro pins, so their nets to the
lower bank run round the stack. The floorplan groups only the capture
registers in the bank channels.

Sign-off
--------

Record runs of both revisions (every check but DRC, ``--record``) passed 29
checks on the base and 29 on the ECO revision: setup +0.075 ns
(base) and +0.075 ns (ECO), hold +0.101 ns and +0.083 ns (ECO, 60 ps
uncertainty), workload power 94.22 and 94.24 mW, static IR drop
0.882% and 0.905% on VDD, crossings 11 of 11, mutants 29 of 30 and 19 of 20,
coverage 99.8% and 99.3%. The workload power rose by 6.2 mW over release 1.5's
88.03 mW, 5.1 mW of it in the logic, with the wire. ``runs/layout_final.png``
is f32's routed layout (``make image``), scaled down.

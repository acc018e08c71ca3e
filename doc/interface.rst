Soapberry-DSP interface
=======================

Soapberry-DSP is a quad-MAC VLIW signal processor with its own program and data
memories. A host loads a program, coefficients and samples over the sample
stream, starts the core with a register write, and receives results on the
result stream when the program halts. This note gives everything that is
visible at the ports and in the programmer's registers. Where two requests can
meet on one address or resource, the outcome is given, or the order is stated
to be free.

All numbers are decimal unless written as ``0x``. Bit ranges are ``[msb:lsb]``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - main clock, 140 MHz (7.14 ns)
   * - ``fe_clk``
     - in
     - 1
     -
     - front-end clock, 98.304 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - main reset, active low
   * - ``fe_rst_n``
     - in
     - 1
     - async
     - front-end reset, active low
   * - ``sample_data``
     - in
     - 64
     - ``fe_clk``
     - input stream word
   * - ``sample_valid``
     - in
     - 1
     - ``fe_clk``
     - input word valid
   * - ``sample_ready``
     - out
     - 1
     - ``fe_clk``
     - the core takes the word at this edge
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - output stream word
   * - ``result_valid``
     - out
     - 1
     - ``clk``
     - output word valid
   * - ``result_ready``
     - in
     - 1
     - ``clk``
     - the receiver takes the word at this edge
   * - ``done``
     - out
     - 1
     - ``clk``
     - the program has halted
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - static test mode, bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - both
     - scan chain outputs

Both streams use valid/ready. A word is transferred at a rising edge of the
stream's clock at which valid and ready are both high. A sender keeps its
word and valid stable from the edge at which it raises valid until the word is
transferred. ``sample_ready`` and ``result_valid`` come straight from flip-flops.
``result_ready`` is the only input that reaches logic other than a capture
flip-flop: it enables the result output register.

In functional operation ``scan_en`` and ``test_mode`` are held low. Chain 7 holds
the ``fe_clk`` registers and chains 0 to 6 the ``clk`` registers.

Resets
------

Both resets may assert and release at any time, and both clocks must run
during every reset. The ports react at once: a reset that clears
``sample_ready``, ``result_valid`` or ``done`` pulls it low as soon as it
asserts. Inside the block, ``rst_n`` reaches the ``clk`` domain through a
two-stage synchronizer, so the core is cleared at the second rising edge of
``clk`` after ``rst_n`` falls and released at the second rising edge after it
rises, or at the third when ``rst_n`` changes inside the first stage's setup
window. ``fe_rst_n`` clears the front end at once, is released through a
two-stage synchronizer in ``fe_clk``, and reaches the ``clk`` domain through
two more stages.

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - what it leaves alone
   * - ``rst_n``
     - core pipeline, data registers, AGU registers, loop stack, control
       registers, error flags, result engine and output register, the
       ``clk`` side of the input FIFO and the packet parser; locks
       ``sample_ready`` low (below)
     - memory contents
   * - ``fe_rst_n``
     - skid buffer and ``sample_ready``, the packet in progress (the parser
       returns to waiting for a header), the words held in the input FIFO
     - core, data registers, AGU registers, control registers, error flags,
       memories, result stream

Until the core reset takes effect the core runs on: bundles may still issue,
the result engine may read, and the parser may take words from the input FIFO
and write them. A memory access that is under way at that edge completes
whole, none starts after it, and no other word of any memory changes, so
``rst_n`` at any time leaves every memory word either as it was or as a whole
access left it.

Minimum length: a reset must stay asserted for at least 8 cycles of ``clk``
and 8 cycles of ``fe_clk``, whichever is longer (82 ns in functional
operation, 320 ns with both clocks at 40 ns). That covers the synchronizers,
the clear of the input FIFO's pointers, and pointer updates that are still
crossing when the reset asserts.

Ports in reset:

* ``sample_ready`` is low while either reset is asserted, and until both
  synchronized releases have reached the ``fe_clk`` domain. Unless it is
  held low as below, it rises at most 6 cycles of ``clk`` plus 4 cycles of
  ``fe_clk`` after ``rst_n`` when that is the later release, and at most 7
  cycles of ``fe_clk`` after ``fe_rst_n`` when that is the later one (84 ns and
  72 ns at the rated clocks).
* ``result_valid`` is low while ``rst_n`` is asserted, and after release
  until the result engine has a word.
* ``done`` is low while ``rst_n`` is asserted and after its release.

After ``rst_n`` alone, the input stream must restart on a packet boundary.
If ``sample_ready`` has been high at a rising edge of ``fe_clk`` since the
last ``fe_rst_n`` release, ``sample_ready`` stays low after ``rst_n`` until
``fe_rst_n`` has been asserted and released. If ``sample_ready`` has not been high since then (at
power-up both resets are asserted, and ``fe_rst_n`` may be released before or
after ``rst_n``), ``sample_ready`` rises as soon as both domains are out of
reset. The lock is held in the ``fe_clk`` domain.

After ``fe_rst_n`` alone, the words of the interrupted packet that are still
in the FIFO are discarded, the parser waits for a header, and the core keeps
running untouched. A parser write that is in progress when the reset is seen
in the ``clk`` domain either completes whole or does not happen at all (the
order against the reset is free), because the reset reaches the parser only
through a synchronizer and clears it synchronously.

With ``test_mode`` high the reset synchronizers are bypassed, so that the
resets act directly.

Input stream packets
--------------------

The input stream carries packets. A packet is one header word followed by
``count`` payload words.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
   * - [63:60]
     - type
   * - [59:48]
     - reserved, 0
   * - [47:32]
     - count, payload words that follow (0 to 65535)
   * - [31:0]
     - address (meaning by type)

.. list-table:: Packet types
   :header-rows: 1

   * - type
     - name
     - address
     - payload word
   * - 1
     - program
     - first half-line index, [9:0]
     - 64 bits of program, written to consecutive half-lines; half-line h
       holds parcel addresses 4h to 4h+3, parcel 4h+j in bits [16j+15:16j]
   * - 2
     - X data
     - first 64-bit word of X memory, [9:0]
     - 64 bits written to consecutive words
   * - 3
     - Y data
     - first 64-bit word of Y memory, [9:0]
     - 64 bits written to consecutive words
   * - 4
     - register write
     - first control register index, [7:0], wrapping from 255 to 0
     - bits [31:0] written to consecutive control registers, bits [63:32]
       ignored

Address bits above each type's field are ignored. Addresses wrap within
their memory (1024 half-lines or words), and a register write that runs past
index 255 goes on at ``CTRL``. A header of
any other type sets ``ERR_PACKET``, and its ``count`` payload words are read
and discarded. A register write to an index that is not in the table below
sets ``ERR_PACKET`` and changes nothing.

Packets are handled strictly in order. Each payload word takes effect before
any later word does.

Outcomes when a packet meets the running core:

* A program packet whose header arrives while the core runs is read to its
  end and discarded, and sets ``ERR_PROG``. Later packets go ahead
  normally. The core counts as running from the cycle in which its start is
  taken, so a header right behind the start word is discarded in the same way.
  A program packet whose header arrives while the core is halted is written
  whole, also while the result engine is still sending, since only a later
  packet can start the core.
* X and Y data packets are written through port B of the data memory while
  the core runs. Their order against the program's own accesses is given
  under Data memory.
* Register writes take effect one at a time, in order. The program cannot
  read the control registers, so a write never meets a program access.
  ``START_ADDR`` is read when the core starts, ``OUT_ADDR`` and
  ``OUT_COUNT`` when it halts.

Control registers
-----------------

.. list-table::
   :header-rows: 1

   * - index
     - name
     - bits
     - reset
     - function
   * - 0
     - ``CTRL``
     - [2:0]
     - 0
     - write 1 to bit 0 to start, bit 1 to request a halt, bit 2 to clear
       the error flags; bits read as pulses and are not stored
   * - 1
     - ``START_ADDR``
     - [11:0]
     - 0
     - parcel address of the first bundle
   * - 2
     - ``OUT_ADDR``
     - [10:0]
     - 0
     - bit 10 selects X (0) or Y (1) memory, [9:0] the first 64-bit word
   * - 3
     - ``OUT_COUNT``
     - [10:0]
     - 0
     - 64-bit words sent at each halt (0 to 1024)

``CTRL`` bit 0 (start) while the core is halted starts it at ``START_ADDR``,
with the loop stack and both loop count registers cleared and the data and AGU registers as the last run left
them. A start that arrives while the result engine is still sending waits in
the parser until the status word has been sent. A start while the core runs
is ignored and sets ``ERR_START``.

``CTRL`` bit 1 (halt request) while the core runs stops it between two
bundles. Which bundle is the last to issue is free, but every bundle either
completes whole or does not issue. A halt request can stop a run before its
first bundle issues. A halt request while halted does nothing.
If one write sets bits 0 and 1, bit 1 is applied first. The start of that write
then waits in the parser until the core has halted and the status word of the
stopped run has been sent, so it starts the next run and sets no
``ERR_START``.

``CTRL`` bit 2 clears every sticky flag at once. If one write sets bits 0 and
2, the clear is applied first and the start in the same cycle, so an
``ERR_START`` raised by that start stays set. A write whose start waits in the
parser applies its clear only when the start is taken.

Result stream
-------------

Each time the core halts, by a ``HALT`` word or a halt request, the result
engine reads ``OUT_COUNT`` consecutive 64-bit words from the memory that
``OUT_ADDR`` selects, starting at its word and wrapping at 1024, and sends
them in order. It then sends one status word. With ``OUT_COUNT`` of 0 only
the status word is sent.

.. list-table:: Status word
   :header-rows: 1

   * - bits
     - field
   * - [63:56]
     - 0xA5
   * - [55:49]
     - 0
   * - 48
     - ``HALT_REQ``, the halt cause (below)
   * - [47:32]
     - error and lane flags, as in the table below
   * - [31:0]
     - run length: issue cycles from the first bundle of the run to the last
       bundle that issued, both included, so that stalls and branch bubbles
       count; saturates at 0xFFFFFFFF; 0 when a halt request stopped the run
       before its first bundle issued

.. list-table:: Flags
   :header-rows: 1

   * - bit
     - name
     - set by
   * - [3:0]
     - ``OVF``
     - lane k's 40-bit add overflowed (signed) in a MAC, MSU, ADD or SUB
   * - [7:4]
     - ``SAT``
     - lane k saturated a result
   * - 8
     - ``ERR_BUNDLE``
     - a second word for an occupied slot, a reserved encoding, a bundle
       longer than 8 parcels, or a register branch with an X store
   * - 9
     - ``ERR_WRITE``
     - two operations of one bundle write one data register
   * - 10
     - ``ERR_LOOP``
     - a ``LOOP`` whose end parcel lies before its start line
   * - 11
     - ``ERR_REG``
     - a register, pair or group index beyond ``NUM_DATA_REGS``
   * - 12
     - ``ERR_PROG``
     - a program packet while the core runs
   * - 13
     - ``ERR_PACKET``
     - an unknown packet type or control register index
   * - 14
     - ``ERR_START``
     - a start while the core runs
   * - 15
     - ``ERR_BRANCH``
     - a taken branch while a loop is active

The flags are sticky. Only ``rst_n`` and ``CTRL`` bit 2 clear them. A flag
set in the same cycle as the clear stays set.

The status word carries the flags as they stand in the cycle in which the core
halts, those set in that cycle included. A flag set later, for example by a
packet that arrives while the burst is sent, appears in the status word of the
next halt unless it is cleared first.

Only bundles that issue set flags. A bundle that reaches decode but does not
issue, such as one behind a taken branch, a ``HALT`` or a halt request, sets
none.

``done`` rises in the cycle after the core halts and falls in the cycle after
the next start is accepted. The core is halted once the last issued bundle
has completed every stage.

Halt cause
~~~~~~~~~~

Bit 48 of the status word is ``HALT_REQ``, and bits [55:49] are 0.

* ``HALT_REQ`` is 1 when the run that the status word closes was stopped by a
  halt request (``CTRL`` bit 1), and 0 when a ``HALT`` word stopped it.
* The core stops in the cycle in which a halt begins: a ``HALT`` word issues,
  or a halt request reaches decode while the core runs and is not already
  stopping. The cause is taken in that cycle and held until the next halt
  begins, so every status word shows the cause of the run that it closes.
* When a halt request reaches decode in the cycle in which a ``HALT`` word
  issues, the halt request wins: ``HALT_REQ`` is 1. The ``HALT`` bundle still
  issues and completes whole.
* A halt request that arrives after a ``HALT`` word has issued, while the
  core drains its pipeline, changes nothing: ``HALT_REQ`` is 0. A halt request
  while halted does nothing.
* The cause register resets to 0 (``rst_n``). Since a status word is sent only
  after a halt, and every halt writes the cause, no status word shows the
  reset value.
* A start that waits in the parser behind the result engine, including the
  start of a write that sets ``CTRL`` bits 0 and 1 together, does not touch
  the cause: the status word of the stopped run shows that run's cause (1 for
  the write with both bits), and the run that the start begins shows its own
  cause in its own status word.
* ``OUT_COUNT`` does not matter: with 0 words the status word alone carries
  the cause, and with a full burst the status word after the last data word
  does.

Memories
--------

Program memory holds 512 lines of 128 bits (8 KB). A line holds eight 16-bit
parcels, parcel p in bits [16p+15:16p]. A parcel address is 12 bits, the line
in [11:3] and the parcel in [2:0]. A half-line is 64 bits, parcels 0 to 3 or 4
to 7. Fetch goes on from parcel 4095 to parcel 0, so a bundle can cross from
line 511 to line 0. The program memory is read only by fetch and written only
by program packets.

X and Y memory each hold 1024 words of 64 bits (8 KB). Word w lies in bank
w[0], at row w[9:1]. Halfword h of word w has halfword address 4w+h, and
bits [16h+15:16h] of the word. The program addresses each memory by 12-bit
halfword address through its own AGU and port A. The stream engine uses
port B.

Data registers
--------------

There are ``NUM_DATA_REGS`` data registers, R0 upwards (16 to 48, planned 48),
each 40 bits: guard bits [39:32], high half [31:16], low half [15:0]. Pair p
is registers 2p and 2p+1. Group g is registers 4g to 4g+3. Every register
resets to 0. A read of a register beyond ``NUM_DATA_REGS`` gives 0 and a write
to one is dropped; both set ``ERR_REG``.

Arithmetic is two's complement. A 40-bit result wraps.

AGU registers
-------------

Each AGU (X and Y) has four sets of registers, n = 0 to 3. All reset to 0.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - ``An``
     - 12
     - halfword address
   * - ``Mn``
     - 12
     - modifier, two's complement
   * - ``Ln``
     - 9
     - modulo length in 128-bit units (8 halfwords); 0 is linear
   * - ``Bn``
     - 9
     - modulo base in 128-bit units

A load or store uses the address in ``An`` and then updates ``An`` by its
mode:

.. list-table::
   :header-rows: 1

   * - mode
     - update
   * - 0
     - none
   * - 1
     - add 1, then wrap as below
   * - 2
     - add ``Mn``, then wrap as below
   * - 3
     - bit-reversed add of ``Mn``: ``rev(rev(An) + rev(Mn))`` over 12 bits,
       no modulo

Wrap: with ``Ln`` of 0 the sum is taken modulo 4096. Otherwise the buffer is
halfwords ``lo = 8*Bn`` to ``hi = 8*(Bn+Ln) - 1``. A sum t above ``hi`` becomes
``t - 8*Ln``, and a sum below ``lo`` becomes ``t + 8*Ln``, once, then modulo
4096. Modifiers larger than the buffer are not wrapped further.

The sum t is compared before the wrap to 12 bits. It is ``An`` read as 0 to
4095 plus 1 or the signed ``Mn``, so it lies between -2048 and 6142, and
``hi`` lies above 4095 when ``Bn + Ln`` exceeds 512.

The next word after word w is w+1 modulo 1024, except that with ``Ln``
nonzero and w the last word of the buffer (w = ``(hi+1)/4 - 1``), the next
word is the buffer's first word ``lo/4``. Because base and length are whole
128-bit units, the next word always lies in the other bank.

A 64-bit load at halfword address a reads the four halfwords a, a+1, a+2, a+3
of the window that starts at a: halfwords ``a mod 4`` to 3 of word
``w = a/4``, then halfwords 0 up to ``a mod 4 - 1`` of the next word. Across the
end of a modulo buffer, the window therefore continues at the buffer's start.

An AGU setup word writes one AGU register. The new value is used from the
next bundle on. A setup word and a load or store update of the same register
in one bundle: the setup word wins.

Bundles
-------

A bundle is one to eight 16-bit parcels, made of slot words of one or two
parcels. Every slot word starts with a parcel whose bit 15 (``E``) is 1 on the
last word of the bundle, bit 14 (``W``) is 1 for a 32-bit word, and bits
[13:12] give the class. A 32-bit word is the parcel at the lower address in
bits [15:0] and the next parcel in bits [31:16]. Bundles follow each other
with no gaps, and may cross a line boundary.

.. list-table:: Slot word classes
   :header-rows: 1

   * - W
     - [13:12]
     - word
     - slot
   * - 0
     - 00
     - X load or store
     - X
   * - 0
     - 01
     - Y load or store
     - Y
   * - 0
     - 10
     - short control (NOP, HALT)
     - control
   * - 0
     - 11
     - pad, does nothing
     - none
   * - 1
     - 00
     - lane operation
     - lane k
   * - 1
     - 01
     - quad operation
     - all four lanes
   * - 1
     - 10
     - long control (BR, LOOP, LCOUNT)
     - control
   * - 1
     - 11
     - AGU setup
     - setup X or setup Y

A bundle has at most one word in each of the slots X, Y, control, setup X,
setup Y, and lane 0 to 3. A quad operation takes all four lane slots. Pads
may appear anywhere and any number of times. A word for a slot already taken
in the bundle, and any reserved encoding, is ignored and sets ``ERR_BUNDLE``.
An ignored word still ends the bundle when its ``E`` bit is set. A word with a
reserved encoding takes no slot, so a later word for the same
slot in the bundle is used.
If no word ends the bundle within eight parcels, the bundle ends after the
eighth parcel (a 32-bit word that would cross it is dropped) and
``ERR_BUNDLE`` is set. The next bundle starts at the parcel after the eighth.
When a dropped 32-bit word began at the eighth parcel, its second parcel is
therefore read as the first parcel of the next bundle.

Lane operation (W=1, class 00)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [5:0]
     - ``d``, destination register
   * - [8:6]
     - ``func``
   * - [10:9]
     - ``post``
   * - [11]
     - reserved, 0
   * - [21:16]
     - ``a``, register
   * - [22]
     - ``ah``, half of ``a`` (0 low, 1 high)
   * - [28:23]
     - ``b``, register
   * - [29]
     - ``bh``, half of ``b``
   * - [31:30]
     - ``lane``

.. list-table:: Lane functions
   :header-rows: 1

   * - func
     - name
     - result before ``post``
     - accumulate operand
   * - 0
     - MAC
     - ``R[d] + a.h * b.h``
     - ``R[d]``
   * - 1
     - MSU
     - ``R[d] - a.h * b.h``
     - ``R[d]``
   * - 2
     - MPY
     - ``a.h * b.h``
     - none
   * - 3
     - ADD
     - ``R[a] + R[b]``
     - ``R[a]``
   * - 4
     - SUB
     - ``R[a] - R[b]``
     - ``R[a]``
   * - 5
     - SHIFT
     - ``R[a]`` shifted by s, the field ``b`` read as a signed 6-bit number:
       left by s for s >= 0 (bits above 39 are lost), arithmetic right by
       -s otherwise
     - ``R[a]``
   * - 6
     - MOV
     - ``R[a]``
     - ``R[a]``
   * - 7
     - reserved
     -
     -

``a.h * b.h`` is the signed 16-bit half ``ah`` of register ``a`` times the
signed half ``bh`` of register ``b``, a 32-bit product sign-extended to 40
bits. MAC, MSU, ADD and SUB set the lane's ``OVF`` flag when the 40-bit signed
sum overflows. Fields that a function does not use (``b`` and ``bh`` of MOV,
``ah`` and ``bh`` of ADD, SUB, SHIFT and MOV) are ignored: they read no
register, set no flag and cause no stall. The same holds for bits [11:0] of a
pad.

``post`` is applied to the result after the function: 0 none, 1 round, 2
saturate, 3 round then saturate. Round adds 0x8000 and clears bits [15:0].
The rounding add wraps at 40 bits like every result, so a value within 0x8000
of the top of the range rounds to -2^39, and round then saturate gives the
negative limit.
Saturate clips the 40-bit value to the range -2^31 to 2^31-1, sign-extended,
and sets the lane's ``SAT`` flag when it clips.

An operation whose function is MAC, MSU, MPY, ADD, SUB or MOV and whose
``post`` is 0 is an accumulate operation. Its result is complete at EX2, and
only these results take the accumulate forwarding path.

Quad operation (W=1, class 01)

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - ``g``, accumulator group
   * - [6:4]
     - ``func``: 0 MAC, 1 MSU, 2 MPY, others reserved
   * - [8:7]
     - ``post``
   * - [11:9]
     - reserved, 0
   * - [20:16]
     - ``p``, operand pair
   * - [26:21]
     - ``b``, broadcast register
   * - [27]
     - ``bh``, half of ``b``
   * - [31:28]
     - reserved, 0

Lane k computes the lane function with destination ``R[4g+k]``, first operand
halfword k of pair p (k=0: ``R[2p][15:0]``, 1: ``R[2p][31:16]``, 2:
``R[2p+1][15:0]``, 3: ``R[2p+1][31:16]``), and second operand the half ``bh``
of ``R[b]``, the same in all four lanes.

X or Y load or store (W=0, class 00 for X, 01 for Y)

.. list-table::
   :header-rows: 1

   * - bits
     - load (S=0)
     - store (S=1)
   * - [0]
     - reserved, 0
     - ``rs``
   * - [1]
     - reserved, 0
     - register [0]
   * - [6:2]
     - ``p``, destination pair
     - register [5:1]
   * - [8:7]
     - ``n``, address register
     - ``n``
   * - [10:9]
     - ``mode``
     - ``mode``
   * - [11]
     - S = 0
     - S = 1

A load reads the window at ``An`` and writes halfwords 0 and 1 of it to bits
[31:0] of ``R[2p]`` and halfwords 2 and 3 to bits [31:0] of ``R[2p+1]``, each
register's guard bits copying its bit 31.

A store with ``rs`` of 0 writes bits [15:0] of the register to halfword
``An`` and bits [31:16] to the next halfword, which lies in the next word
when ``An mod 4`` is 3 (the next-word rule above applies). A store with
``rs`` of 1 writes one halfword: the register rounded (add 0x8000), shifted
right arithmetically by 16 and saturated to -32768 to 32767. The rounding add
wraps at 40 bits, so a value within 0x8000 of the top of the range stores
-32768. Saturation in a store sets no flag.

Short control (W=0, class 10): [11:0] of 0 is NOP, 1 is HALT, other values
are reserved.

Long control (W=1, class 10)

.. list-table::
   :header-rows: 1

   * - [11:10]
     - word
     - fields
   * - 0
     - BR
     - [9:8] condition (0 always, 1 ``R[r]`` is zero, 2 nonzero, 3
       negative); [7:2] ``r``; [27:16] target parcel address
   * - 1
     - LOOP
     - [9] level; [8:0] start line; [27:16] end parcel address
   * - 2
     - LCOUNT
     - [9] level; [31:16] count
   * - 3
     - reserved
     -

Unused bits of these words are reserved and 0. The ``r`` field of a BR with
condition 0 is not reserved. It is ignored, so no register is read and no
flag is set for it. A BR with a register condition
reads ``R[r]`` through the X store data port, so a bundle with both a register
branch and an X store drops the store and sets ``ERR_BUNDLE``. The dropped
store makes no access and does not update its ``An``.

AGU setup (W=1, class 11): [11] AGU (0 X, 1 Y), [10:9] register (0 ``An``, 1
``Mn``, 2 ``Ln``, 3 ``Bn``), [8:7] n, [6:0] reserved; the value in [31:16],
of which the register takes its low bits.

Execution
---------

Bundles issue in program order, at most one per cycle. The issue cycle of a
bundle is the cycle in which it leaves decode (ID). Every rule below counts
distances in issue cycles, so bubbles from stalls and branches count.

Load visibility. A register read by a bundle sees a load's write if the load
issued at least 4 cycles earlier, and never sees it otherwise. Loads never
stall a bundle. A one-bundle loop can therefore load into a pair in every
iteration and use the value four iterations later.

Lane results. A bundle that reads a register written by an older lane
operation that issued less than 4 cycles earlier is stalled until that
distance is 4, with one exception: when the youngest such writer is an
accumulate operation and the bundle reads that register only as the
accumulate operand of its own lane operations, it issues without a stall and
takes the forwarded value. A rounded, saturated or shifted result, and any
result read as a multiplier operand, ``R[b]`` of ADD or SUB, store data or a
branch condition, therefore waits up to three cycles. A read of a register
beyond ``NUM_DATA_REGS`` waits for no write. An ignored slot word, and the X
store that a register branch drops, read no register and cause no stall.

The lane-result stall is the only interlock. Port B of the data memories
never stalls the core (section Data memory).

Register write order. A register read gives the value of the youngest of the
writes it can see (lane results of every older bundle, and loads as above). Two
operations of one bundle that write one register set ``ERR_WRITE``. The stated
winner is the lane operation over a load, the Y load over the X load, and the
higher lane over the lower. Of two lane operations of one bundle that write
one register, the winner counts as the youngest writer for forwarding. Writes
to a register beyond ``NUM_DATA_REGS`` set no ``ERR_WRITE``, and a lane
operation whose destination lies there still sets its lane's ``SAT`` and
``OVF``.

Memory order. Every port-A access, load or store, takes place at one fixed
stage, in program order. A load in a bundle after a store sees the store, on
the same word or a different one. A store and a load in one bundle use
different memories and never meet. Two stores to one word in one bundle cannot
occur, since each memory has one store slot.

Branch. A taken BR is followed by four cycles in which nothing issues, or five
when the target bundle crosses a line boundary. A BR not taken costs nothing.
The condition register is read under the rules above. No bundle after a taken BR in program order issues. A
taken BR while a loop level is active clears both loop levels and sets
``ERR_BRANCH``.

Hardware loops. Two levels, 0 (outer) and 1 (inner). ``LCOUNT`` sets the count
register of its level, used from the next bundle on. ``LOOP`` activates its
level with the start line, the end parcel, and the level's count, which it
copies. The body starts at parcel 0 of the start line and ends after the
bundle whose last parcel is the end parcel. A body of count N runs N times; a
count of 0 runs it once, as does 1. When the body of level 1 ends its last
pass while level 0 is active, level 1 reloads the count it copied and stays
active; otherwise a level that ends its last pass becomes inactive, and level
0 ending its last pass also clears level 1. Where both levels end on the same
parcel, level 1 is handled first. ``LOOP`` with its end parcel before parcel 0
of its start line sets ``ERR_LOOP`` and activates nothing.

The end parcel must be the last parcel of a bundle, and an inner body must
lie inside its outer body. If the end parcel falls inside a bundle, that
bundle is cut after the end parcel on every pass that loops back, and no flag
is set. A taken branch clears both levels.

Loop setup distance. The bundle that holds a ``LOOP`` must issue before fetch
reaches the loop's end line: at least 6 lines must be fetched after the line
that holds the end of the ``LOOP`` bundle, before the end line. The loop-back
itself takes no cycle.

A ``LOOP`` that issues later than this still activates its level and sets no
flag, but fetch has already passed the end line. The first pass therefore runs
as straight-line code and the program goes on after the end parcel. The level
stays active after that pass. Whether fetch loops back when it reaches the end
line again, and whether a taken branch in that time sets ``ERR_BRANCH``, is
free.

Halt. ``HALT`` issues with its bundle, which completes whole. No later bundle
issues. The core is halted when every issued bundle has completed.

Fetch while halted. While the core is halted, fetch is idle and program memory
is not read. This holds from reset to the first start and from each halt to the
next start, so a program packet is always written while fetch is idle. A start
discards every line that fetch held from the last run. A program packet written
while the core is halted and followed by a start runs the new program from its
first word at ``START_ADDR``, also where it replaces the lines that followed
the last bundle of the old program.

Data memory
-----------

Port A serves the core and port B the stream engine (input writes and result
reads). Each memory has its own port B.

* An input write on port B never waits for port A and never stalls the core.
  When it meets a port-A access on one word in one cycle, the write takes the
  word in that cycle. A load in that cycle returns the word as the write leaves
  it, and a store in that cycle is overwritten in that word, as if the write
  had landed just after it. A load or store that touches both words of a
  window or store (an unaligned window, or a 32-bit store at a halfword
  address of 3 mod 4) meets the write on each word alone.
* An input write therefore lands in the cycle in which the stream engine
  presents it, between two bundles' accesses. Loads that reach port A in that
  cycle or later see the new word, earlier ones the old word, and no bundle
  issues later than it would without the write. A write that leaves a word
  unchanged changes nothing that a running program computes, whichever word
  it takes and whenever.
* A read on port B waits while port A uses its word, and then returns the
  word as port A's store left it. The result engine reads only while the core
  is halted, when port A is idle, so its reads never wait for port A.
* The result engine and an input data packet on the same memory: the result
  engine's read goes first, and the input write waits as long as the engine
  reads in consecutive cycles, at most until the engine's burst of that halt
  ends. The engine reads only while the core is halted.

Programming notes
-----------------

Loop bodies start on a line boundary, so code ahead of a loop start is padded
with pad words inside earlier bundles. The throughput kernel, a 64-tap real FIR
over 256 samples, runs in 64 blocks of four outputs, one quad MAC per tap and
one tap per cycle:

* Lane k of block b accumulates output 4b+k. Coefficients are stored
  reversed, c[i] = h[63-i], so that the sample window of tap i of block b
  starts at sample 4b+i-63, and the X pointer advances by one halfword per
  tap.
* Each bundle loads the sample window (X) and one coefficient (Y) for the tap
  four cycles later, into a pair for the window and a pair whose low half is
  the broadcast coefficient. The X load for tap 63 modifies the pointer by
  -59, which moves it to the next block.
* Consecutive blocks use accumulator groups 0 and 1 in turn, so that the four
  results of a block can be stored while the next block runs. An outer loop
  of 32 passes covers two blocks. Each block is 12 unrolled bundles, an
  inner loop of one bundle run 47 times, and 5 unrolled bundles.
* In bundles 4 to 7 of a block the Y slot stores the previous block's four
  results as rounded halfwords, at least 4 cycles after the last MAC of that
  block. Taps 8 to 11 take their coefficients from two registers loaded
  before the loop, since those bundles load none.
* The Y coefficient pointer runs through a 64-halfword modulo buffer that
  holds the coefficients in the order they are loaded (c[4..7], c[12..62],
  c[63], c[0..3]), and the load in the block's last bundle adds 5 to skip the
  four unused halfwords.
* Each inner loop is set up by a ``LOOP`` in the unrolled bundles after the
  other block's inner loop, more than 6 lines ahead in fetch order.

The kernel needs 14 data registers, so it runs at every register count.

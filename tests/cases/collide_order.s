; Store then load in the next bundle on both memories, to the same word and to another
; word, a store and a load of the other memory in one bundle, and a 32-bit store at a
; halfword address of 3 mod 4 read back by a window over both words.
.start prog
.out y, 128, 16
.xdata 40
.half 0x1111, 0x2222, 0x3333, 0x4444
.half 0x5555, 0x6666, 0x7777, 0x7888
prog:
  set xa0, 160 | set ya0, 160
  set xa1, 164 | set ya1, 168
  xld p2, a0 | yld p3, a0
  set xa2, 203 | set ya2, 512
  set xa3, 202 | set ym2, 2
  nop
  nop
  nop
  xst r4, a0 | yst r6, a0
  xld p4, a0 | yld p5, a0
  xst r5, a1 | yst r7, a1
  xld p6, a1 | yld p7, a1
  xst r6, a2 | yld p0, a1
  xld p1, a3 | yst r4, a1
  nop
  nop
  nop
  yst r8, a2+m
  yst r9, a2+m
  yst r10, a2+m
  yst r11, a2+m
  yst r12, a2+m
  yst r13, a2+m
  yst r14, a2+m
  yst r15, a2+m
  yst r0, a2+m
  yst r1, a2+m
  yst r2, a2+m
  yst r3, a2+m | halt

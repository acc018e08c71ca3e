; Read-out of R0 to R15, then of the same registers shifted right by 16 (guard bits),
; then of windows loaded through X and Y address registers 0 to 2 as they stand.
.equ DUMP, 3968
.start regdump
.out x, DUMP // 4, 22
.org 3072
regdump:
  set xa3, DUMP
  set xm3, 2
  xst r0, a3+m
  xst r1, a3+m
  xst r2, a3+m
  xst r3, a3+m
  xst r4, a3+m
  xst r5, a3+m
  xst r6, a3+m
  xst r7, a3+m
  xst r8, a3+m
  xst r9, a3+m
  xst r10, a3+m
  xst r11, a3+m
  xst r12, a3+m
  xst r13, a3+m
  xst r14, a3+m
  xst r15, a3+m
  shift l0 r0, r0, -16 | shift l1 r1, r1, -16 | shift l2 r2, r2, -16 | shift l3 r3, r3, -16
  shift l0 r4, r4, -16 | shift l1 r5, r5, -16 | shift l2 r6, r6, -16 | shift l3 r7, r7, -16
  shift l0 r8, r8, -16 | shift l1 r9, r9, -16 | shift l2 r10, r10, -16 | shift l3 r11, r11, -16
  shift l0 r12, r12, -16 | shift l1 r13, r13, -16 | shift l2 r14, r14, -16 | shift l3 r15, r15, -16
  xst r0, a3+m
  xst r1, a3+m
  xst r2, a3+m
  xst r3, a3+m
  xst r4, a3+m
  xst r5, a3+m
  xst r6, a3+m
  xst r7, a3+m
  xst r8, a3+m
  xst r9, a3+m
  xst r10, a3+m
  xst r11, a3+m
  xst r12, a3+m
  xst r13, a3+m
  xst r14, a3+m
  xst r15, a3+m
  xld p0, a0 | yld p1, a0
  xld p2, a1 | yld p3, a1
  xld p4, a2 | yld p5, a2
  nop
  nop
  nop
  xst r0, a3+m
  xst r1, a3+m
  xst r2, a3+m
  xst r3, a3+m
  xst r4, a3+m
  xst r5, a3+m
  xst r6, a3+m
  xst r7, a3+m
  xst r8, a3+m
  xst r9, a3+m
  xst r10, a3+m
  xst r11, a3+m | halt

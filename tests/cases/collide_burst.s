; Two short programs. The second overwrites the words that the first sends, so it must not
; run before the first burst has gone out.
.start prog
.out y, 0, 16
prog:
  set xa0, 0 | set ya0, 0
  set xm0, 4 | set ym0, 2
  xld p0, a0+m
  xld p1, a0+m
  xld p2, a0+m
  xld p3, a0+m
  yst r0, a0+m
  yst r1, a0+m
  yst r2, a0+m
  yst r3, a0+m
  yst r4, a0+m
  yst r5, a0+m
  yst r6, a0+m
  yst r7, a0+m
  yst r0, a0+m
  yst r1, a0+m
  yst r2, a0+m
  yst r3, a0+m
  yst r4, a0+m
  yst r5, a0+m
  yst r6, a0+m
  yst r7, a0+m
  yst r0, a0+m
  yst r1, a0+m
  yst r2, a0+m
  yst r3, a0+m
  yst r4, a0+m
  yst r5, a0+m
  yst r6, a0+m
  yst r7, a0+m
  yst r0, a0+m
  yst r1, a0+m
  yst r2, a0+m
  yst r3, a0+m
  yst r4, a0+m
  yst r5, a0+m
  yst r6, a0+m
  yst r7, a0+m | halt
.section
.start prog2
.out y, 0, 16
.org 512
prog2:
  set xa0, 200 | set ya0, 0
  set xm0, 4 | set ym0, 2
  xld p0, a0+m
  xld p1, a0+m
  xld p2, a0+m
  xld p3, a0+m
  yst r7, a0+m
  yst r6, a0+m
  yst r5, a0+m
  yst r4, a0+m
  yst r3, a0+m
  yst r2, a0+m
  yst r1, a0+m
  yst r0, a0+m
  yst r7, a0+m
  yst r6, a0+m
  yst r5, a0+m
  yst r4, a0+m
  yst r3, a0+m
  yst r2, a0+m
  yst r1, a0+m
  yst r0, a0+m
  yst r7, a0+m
  yst r6, a0+m
  yst r5, a0+m
  yst r4, a0+m
  yst r3, a0+m
  yst r2, a0+m
  yst r1, a0+m
  yst r0, a0+m
  yst r7, a0+m
  yst r6, a0+m
  yst r5, a0+m
  yst r4, a0+m
  yst r3, a0+m
  yst r2, a0+m
  yst r1, a0+m
  yst r0, a0+m | halt

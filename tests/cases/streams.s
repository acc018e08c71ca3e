; A program across the end of program memory: its packet wraps from half-line 1022 to 0.
.start top
.out y, 1020, 8
.ydata 1020
.half 1, 2, 3, 4, 5, 6, 7, 8
.org 4087
top:
  set ya0, 4080 | set xa0, 0
  xld p0, a0 | set ym0, 2
  br bottom
.org 0
bottom:
  nop
  nop
  yst r0, a0+m
  yst r1, a0+m | halt

; About 20,000 cycles of quad MACs over a modulo window, for requests that arrive while the
; core runs. It uses X words 0 to 3 and 64, Y words 0 to 49 and program half-lines 256 to 281.
.start long
.out y, 0, 32
.org 1024
long:
  lcount 0, 100 | set xa0, 0 | set ya0, 0
  lcount 1, 200 | set xl0, 2
  set xa1, 256
  loop 0, outer, outer_end | set xb0, 0 | xld p0, a1
  loop 1, inner, inner_end
  .nops 7
.line
outer:
  qmpy g1, p1, r0.l | xld p1, a0+
.line
inner:
  qmac g1, p1, r0.l | xld p1, a0+
inner_end:
  yst.h r4, a0+
  yst.h r5, a0+
outer_end:
  xst r4, a1 | halt

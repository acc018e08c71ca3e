; Points X AGU set 0 at halfword 1200 (X word 300), linear, and sends the old word 300.
.start prog
.out x, 300, 1
.xdata 300
.half 0x1357, 0x2468, 0x369c, 0x48ad
prog:
  set xa0, 1200
  set xl0, 0 | halt
.section
; Two nested loops of 65535 passes over a one-bundle inner body. Every bundle loads the
; window at A0, so port A reads X word 300 in every cycle and the run never ends on its own.
.start prog
.out x, 300, 1
prog:
  lcount 0, 65535 | xld p1, a0
  lcount 1, 65535 | xld p1, a0
  loop 0, outer, outer_end | xld p1, a0
.line
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
.line
outer:
  loop 1, inner, inner_end | xld p1, a0
.line
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
  xld p1, a0 | pad | pad | pad | pad | pad | pad | pad
.line
inner:
  xld p1, a0
inner_end:
outer_end:
  xld p1, a0 | halt

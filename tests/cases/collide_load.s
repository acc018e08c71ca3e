; Loads the window at X halfword 402 (words 100 and 101) every other cycle for 400
; passes and logs each window to Y words 0 to 399.
.start prog
.out y, 0, 400
prog:
  set xa0, 402 | set ya1, 0
  set ym1, 2 | xld p2, a0
  lcount 0, 400
  loop 0, body, body_end
  .nops 7
.line
body:
  xld p2, a0 | yst r4, a1+m
  yst r5, a1+m
body_end:
  halt

; Stores R6 to Y word 300 and loads that word back in alternate cycles for 500 passes,
; so that port A uses the word in every cycle, and logs each load to X words 0 to 499.
; An input write to word 300 takes the word between two bundles and costs no issue cycle.
; The log shows the old upper halfwords before it and the new ones after it, the stores after
; it put R6 back into the lower halfwords, and the run is as long as without the write.
.start prog
.out x, 0, 500
.xdata 600
.half 0x0123, 0x4567, 0x89ab, 0xcdef
prog:
  set xa0, 2400 | set ya2, 1200
  set xa1, 0 | xld p3, a0
  set xm1, 2
  lcount 0, 500
  loop 0, body, body_end
  .nops 7
.line
body:
  yst r6, a2 | xst r8, a1+m
  yld p4, a2 | xst r9, a1+m
body_end:
  halt

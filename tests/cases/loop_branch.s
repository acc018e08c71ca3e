; ERR_BRANCH against two loop levels whose outer count differs from the inner one. Each
; section clears the flags and reads the registers it touched out to Y words 64 to 71.
; ERR_BRANCH: a branch taken in the fourth of four outer passes, where an inner loop of two
; passes ends at the outer loop's end parcel
.clearflags
.start prog
.out y, 64, 8
.xdata 10
.half 3, 0, 1, 0
prog:
  set xa0, 40 | set ya0, 256
  xld p2, a0 | set ym0, 2
  lcount 0, 4 | sub l1 r6, r6, r6
  lcount 1, 2
  loop 0, outer, both_end
  loop 1, inner, both_end
  .nops 7
.line
outer:
  brz r4, out
  sub l0 r4, r4, r5
.line
inner:
  add l1 r6, r6, r5
both_end:
  add l1 r6, r6, r6
out:
  yst r4, a0+m
  yst r6, a0+m | halt
.section
; No ERR_BRANCH: a branch right after the last of three outer passes, where an inner loop
; of five passes ends before the outer loop's end parcel
.clearflags
.start prog
.out y, 64, 8
.xdata 10
.half 0, 0, 1, 0
prog:
  set xa0, 40 | set ya0, 256
  xld p2, a0 | set ym0, 2
  lcount 0, 3 | sub l1 r6, r6, r6
  lcount 1, 5
  loop 0, outer, outer_end
  loop 1, inner, inner_end
  .nops 7
.line
outer:
  add l0 r4, r4, r5
.line
inner:
  add l1 r6, r6, r5
inner_end:
  add l2 r7, r7, r5
outer_end:
  br out
  add l1 r6, r6, r6
out:
  yst r4, a0+m
  yst r6, a0+m | halt

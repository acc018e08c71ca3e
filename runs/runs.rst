Runs
====

Every figure is the slow corner in ``func`` unless stated. Layout runs use
4 threads. The commit is the one whose RTL and scripts made the run.

.. list-table::
   :header-rows: 1

   * - record
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - 001-size
     - a22248b
     - synthesis at 16, 32, 48 registers
     - 
     - 
     - 
     - 
     - 
     - 56,775 / 71,792 / 87,166 cells
   * - 002-place
     - 5ff1a0c
     - placement, no timing repair
     - -1.202
     - -412.4
     - not judged
     - 
     - 
     - 103,836 placed
   * - 002-place
     - e4ca9c8
     - placement with repair
     - +0.199
     - 0
     - -0.619 (before tree)
     - 
     - 
     - 
   * - 003-route
     - e4ca9c8
     - detailed route, final
     - +0.282 (flow), -0.166 (sign-off)
     - -0.505 (sign-off)
     - +0.269 slow, +0.103 fast
     - 1,573 after global route
     - 0
     - 1.484 mm2 cells, 102,579 instances
   * - 004-repair
     - a8847b8
     - detailed route, final (run f12)
     - +0.060 (flow), +0.098 (sign-off)
     - 0
     - +0.100 fast (sign-off)
     - 36,071 after global route
     - 0
     - 1.552 mm2 cells
   * - 005-freeze
     - 6563e89
     - detailed route, final, whole sign-off (run f14, frozen RTL)
     - +0.099 (flow), +0.143 (sign-off)
     - 0
     - +0.093 fast (flow), +0.093 fast (sign-off)
     - 100 after global route
     - 0
     - 1.547 mm2 cells, 111,985 instances

   * - 006-overflow
     - 41270b8
     - global route (x1 to x6), detailed route and final (run f15)
     - +0.118 (flow)
     - 0
     - +0.110 fast (flow)
     - 7 after global route (x1 to x6: 94, 28, 57, 9, 7, 7)
     - 0
     - 1.544 mm2 cells, 111,391 instances
   * - 007-eco
     - ba7a992
     - ECO run e6 on f15, 60 ps hold uncertainty, 0.8 ns transition
     - +0.118 (flow), +0.157 (sign-off)
     - 0
     - +0.098 fast (flow), +0.123 fast (sign-off)
     - touched nets only
     - 0
     - 1.545 mm2 cells, 111,431 instances, 62 changed
   * - 008-signoff-f15
     - 41270b8, ba7a992
     - whole sign-off of f15, ECO sign-off without DRC
     - +0.158 (sign-off, base)
     - 0
     - +0.143 fast (sign-off, base)
     - 
     - see record
     - 
   * - 006-overflow (x7 to x17)
     - c8843aa
     - detailed routing, eleven global routing experiments
     - not read
     - not read
     - not read
     - 3 to 17 first, 4 to 27 after repair
     - 0 in each
     - 
   * - 009-release
     - 2c1424b
     - release sign-off of both revisions, SIGNOFF PASS on each
     - +0.158 base, +0.157 ECO (sign-off)
     - 0
     - +0.143 base, +0.123 ECO, fast (sign-off)
     - 7 (10 after repair)
     - clean (main rules)
     - 111,391 base, 111,431 ECO instances
   * - 006-overflow (x18 to x25)
     - 66eb480, dca8889
     - global routing alone (x18 with a letter, x19s), detailed routing (x19
       to x25)
     - +0.242 (x25, flow)
     - 0
     - +0.142 fast (x25, flow)
     - 0 to 13 first, 0 to 8 after repair; 0 in every route of x25
     - 0 in each routed run
     - 
   * - 010-f16
     - dca8889, cea0bad
     - layout f16 and ECO run e7, sign-off without DRC and LVS
     - +0.242 (flow), +0.319 (sign-off)
     - 0
     - +0.142 fast (flow), +0.143 fast (sign-off)
     - 0
     - 0 router violations
     - 1.546 mm2 cells, 110,676 base, 110,701 ECO instances
   * - 011-release
     - 4c10dc4
     - release sign-off of both revisions
     - +0.319 base, +0.319 ECO (sign-off)
     - 0
     - +0.143 base, +0.123 ECO, fast (sign-off)
     - 0
     - clean (main rules)
     - 110,676 base, 110,701 ECO instances
   * - 012-spares
     - 313cb75, 9507083
     - layout f17 with spare cells and ECO run e8, sign-off without DRC and
       LVS
     - +0.274 (flow), +0.277 (sign-off)
     - 0
     - +0.125 fast (flow), +0.135 fast (sign-off); ECO +0.116 (sign-off)
     - 0 at the end of the routing step
     - 0 router violations
     - 1.557 mm2 cells, 111,723 base, 111,752 ECO instances
   * - 013-fix
     - 8af83a1
     - fix run f1, metal-only on e8, sign-off without DRC and LVS
     - +0.218 (flow), +0.249 (sign-off)
     - 0
     - +0.106 fast (flow), +0.116 fast (sign-off)
     - touched nets only
     - 0 router violations
     - 111,752 instances, none changed
   * - 014-release
     - 3e716ba
     - release sign-off of the three revisions
     - +0.277 base, +0.277 ECO, +0.249 fix (sign-off)
     - 0
     - +0.135 base, +0.116 ECO, +0.116 fix, fast (sign-off)
     - 0
     - clean (main rules)
     - 111,723 base, 111,752 ECO and fix instances
   * - 015-power
     - cc2f061, 3bb72ed
     - layout f18 on the RTL of 6fca0d2, ECO run e9 and fix run f2, sign-off
       without DRC and LVS; 84.99 mW workload power
     - +0.222 (flow), +0.280 (sign-off); fix +0.253 (sign-off)
     - 0
     - +0.099 fast (flow and sign-off); ECO and fix +0.080 (sign-off)
     - 0 at the end of the routing step
     - 0 router violations
     - 1.550 mm2 cells, 111,035 base, 111,063 ECO and fix instances
   * - 016-release
     - 2de63c3
     - release sign-off of the three revisions (release 1.3)
     - +0.280 base, +0.282 ECO, +0.253 fix (sign-off)
     - 0
     - +0.099 base, +0.080 ECO, +0.080 fix, fast (sign-off)
     - 0
     - clean (main rules)
     - 111,035 base, 111,063 ECO and fix instances
   * - 017-drc
     - 2de63c3
     - the kit's extra DRC rules on the release run's three GDS files
     - 
     - 
     - 
     - 
     - base and ECO clean (862 rules); fix: 8 of 9 parts clean, LU.c and
       LU.c1 not run to their end; fix second run: LU.c and LU.c1 clean,
       extra0 killed by the out-of-memory killer, no verdict
     - 
   * - 018-macro-power
     - 694e255, e07dbfc
     - RTL workload run with the SRAM enable probe; macros priced from counted
       cycles, 25.34 mW against sign-off's 13.34 mW, block 97.00 mW against
       84.99 mW at 7.69 ns
     - 
     - 
     - 
     - 
     - 
     - 
   * - 019-speed-grade
     - 2f8fdd0 (s1), 04259c6 (f19)
     - f18 timed at 7.14 ns; layouts s1 to s3 and f19 at 7.14 ns
     - -0.270 f18 at 7.14 (sign-off parasitics); +0.042 s1, +0.057 f19
       (flow); +0.108 f19 (sign-off)
     - -51.7 f18 at 7.14; 0 s1 and f19
     - +0.086 s1, +0.145 f19, fast (flow); +0.139 f19 (sign-off)
     - 1 track s1 to s3, 0 f19
     - 0 router violations f19
     - 114,970 s1, 115,728 f19 instances
   * - 020-release
     - ccdf9da
     - release sign-off of the three revisions at 7.14 ns (release 1.4)
     - +0.108 base, +0.099 ECO, +0.099 fix (sign-off)
     - 0
     - +0.139 base, +0.119 ECO, +0.119 fix, fast (sign-off)
     - 0
     - clean (main rules); extra rules on the base ended after 15 minutes
     - 115,728 base, 115,769 ECO and fix instances, fill aside
   * - 021-repairs
     - 5290125 (f20), 28fc034 (f21), 6e434d8 (f23)
     - layouts f20 to f25 and x26 of the repaired RTL at 7.14 ns; ECO run e11
       on f23; record runs of f23 and e11
     - -0.363 f20, +0.107 x26, +0.131 f21, +0.210 f22, +0.024 f23, +0.163
       f24, +0.129 f25 (flow); -0.272 f20, +0.099 f23 and e11 (sign-off)
     - -81.3 f20; 0 from x26 on
     - +0.097 f20, +0.108 f21, +0.104 f23, fast (flow); +0.102 f23, +0.101
       e11 (sign-off)
     - f21 8 tracks, f22 4, f23 1, f24 1, f25 2 in the last full route
     - 0 router violations
     - 115,797 f20, 113,816 f23, 113,894 e11 instances
   * - 022-release
     - 5c6d123
     - release sign-off of the two revisions at 7.14 ns (release 1.5)
     - +0.099 base, +0.099 ECO (sign-off)
     - 0
     - +0.102 base, +0.101 ECO, fast (sign-off)
     - 1 track in the last full route (listed)
     - clean (main rules); extra rules not run
     - 113,816 base, 113,894 ECO instances, fill aside
   * - 023-portb
     - 895b132 (RTL), 09c33b9 (f32), 8e74dfc (e12)
     - layouts f26 to f32 of the release 1.6 RTL at 7.14 ns and placement
       trials; ECO run e12 on f32; record runs of f32 and e12
     - -1.006 f26, -0.015 f28, -0.032 f29, -0.258 f30, +0.082 f32, +0.053 e12
       (flow); +0.012 f28 (slack-only run), +0.075 f32, +0.075 e12
       (sign-off)
     - -360.4 f26; 0 f32 and e12
     - +0.101 f32, +0.087 e12, fast (flow); +0.101 f32, +0.083 e12
       (sign-off)
     - 12 tracks in the last full route (listed)
     - 0 router violations
     - 113,775 f32, 113,959 e12 instances
   * - 024-release
     - 7d05756
     - release sign-off of the two revisions at 7.14 ns (release 1.6)
     - +0.075 base, +0.075 ECO (sign-off)
     - 0
     - +0.101 base, +0.083 ECO, fast (sign-off)
     - 12 tracks in the last full route (listed)
     - clean (main rules); extra rules not run
     - 113,775 base, 113,959 ECO instances, fill aside
   * - 025-loop-branch
     - 1c50dfc
     - bench case for ERR_BRANCH after nested loops of different counts and
       its planted fault; release sign-off of the two revisions at 7.14 ns
     - +0.075 base, +0.075 ECO (sign-off)
     - 0
     - +0.101 base, +0.083 ECO, fast (sign-off)
     - 12 tracks in the last full route (listed)
     - clean (main rules); extra rules not run
     - 113,775 base, 113,959 ECO instances, fill aside

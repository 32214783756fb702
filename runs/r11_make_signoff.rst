==========================================
R11 make signoff from a clean checkout
==========================================

1 Run
=====

``make signoff`` ran on a fresh clone of commit a6b1f79 with an empty
build folder, eight threads for each tool, and took 161 minutes. It rebuilt
both levels from their RTL to GDS with their ECOs, ran a whole signoff run of
each level, wrote the hand-off views and ran the project's checks. Its step
log (build/flow/steps/status) ended with ``signoff: 17 passed, 1 failed``.

2 Stages
========

Wall time of each stage, from build/flow/stage_times.log:

======================  =============  =============
Stage                   Partition      Top
======================  =============  =============
Synthesis               55 s           84 s
Floorplan               20 s           29 s
Global placement        239 s          700 s
Placement, clock tree   101 s          107 s
Global route            276 s          512 s
Detailed route          1,366 s        1,029 s
Fill, report, GDS       256 s          327 s
ECO and its GDS         563 s          886 s
======================  =============  =============

3 Sign-off
==========

The partition's run was SIGNOFF OPEN, 28 checks passing, with only mutants
open (pending, 24 of 30) and the record check passing: every main figure lay
within 2% of runs/signoff.csv (setup +0.250 ns, hold +0.016 ns, 65.20 mW).
The GDS itself differs from that of R06, so the flow does not repeat a
layout bit for bit, and the top built on it differs from that of R08.

The top's run was SIGNOFF FAIL. The checks that failed or stayed open:

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
clocks       fail    clock slew at the typical corner, 172.09 ps against
                     150 ps, at u_front_end.u_fft.u_butterfly.ai2[11]
                     (2 of 3,495 pins), in both modes
electrical   open    2 slew and 7 load misses at the slow corner, under the
                     pending rows of that commit (the ECO of R08)
levels       open    the partition's run is SIGNOFF OPEN on its mutants
record       open    runs/signoff.csv had no top row at that commit
===========  ======  ========================================================

Every other check passed, drc on the kit's main rules among them. Setup was
+0.121 ns and hold +0.046 ns.

4 Project checks
================

Each of the project's checks passed on the rebuilt layouts, and each bad
input failed as it must.

============================  ==============================================
Check                         Result
============================  ==============================================
flat-timing                   pass, both corners and modes
clock-report                  pass, insertion 3.19 to 3.76 ns, skew 0.576 ns
                              slow, 0.294 ns fast
scan-shift-top, -partition    pass, 11 and 2 chains, no wrong bit
x-check                       pass
check-layout-top, -partition  pass, 18 of 18 at the top
hold-area-top, -partition     2.86%, 1.36%
handoff                       pass
============================  ==============================================

5 The ECO of R10 on this base
=============================

The ECO of commit 2293e46 (R10) was then run on the base layout of this run,
followed by ``signoff run --only parasitics,clocks,electrical,slack``. It
mended 4 slew drivers and 11 loads, and left:

===========  ======  ========================================================
Check        Result  Note
===========  ======  ========================================================
slack        pass    setup +0.118 ns, hold +0.046 ns
electrical   fail    u_coord_arbiter.u_coord_store.u_macro/A_DOUT[41],
                     72.8 fF against 64 fF at the slow corner; the ECO mends
                     standard-cell drivers only
clocks       fail    the same two clock pins as above, 172.09 ps
===========  ======  ========================================================

Both are listed in signoff/pending, since they are what ``make signoff``
gives at this commit. The layout of R10 met both limits.

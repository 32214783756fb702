=====================================
R30: release 1.1
=====================================

R30 is ``make signoff`` from a clean checkout at commit 41ecc59 on eight
threads, and is release 1.1. It builds the clock trees of release 1.1
(runs/r28_release11.rst), with two changes since the candidate R28: the
top's clock stage stages early leaves toward the median flop (commit
4d2e3bf, the trial R29), and it turns each leg of the partition branch
round the coordinate store (commit 41ecc59, section 2). R31 repeats it
(section 10). Release 1.0 (R17, commit 45ffa54) stays buildable from its tag.

1 Release run (R30)
===================

R30 ran for 94.7 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 31 passed, 0 failed

Every project step passed, the clock-estimate step among them, and the
bad-input twin of each check failed as it must. The GDS MD5 sums are
ea563ece (okbf_partition, the same file as R28's) and 5af95847
(okotoks_bf). The top's ECO timed its base layout on signoff's own
extraction, found no net cut from its port, and left no load over its limit.
Excerpts are in runs/r30_exit/: the flat timing and clock summaries
(flat_timing.txt, clock.txt), the flat clock report at the slow and fast
corners, the clock network of each level, the clock estimate against the
routed top, and the top's model against the flat run (handoff_compare.txt).

2 Partition branch round the coordinate store
=============================================

The coordinate store (784.48 x 64.36 um, x 908.16 to 1,692.64 um) lies across
the straight run from the band centre to both south partitions' clk pins (x
1,180.32 and 1,420.56 um), and blocks Metal1 to Metal4. In R29 the global
router took each south leg round it (Metal4 and Metal5 NDR wire of 1,210 and
1,253 um, against 618 and 764 um for the north legs), and the routed pins
came 0.909 and 0.935 ns (north) against 1.026 and 1.022 ns (south), where
the clock stage had them all at 1.080 ns. The south partitions' SRAM clock
pins then set the five-block skew's late end, and the four partition pins
failed the clock estimate by 0.119 ns (design review DR-19).

The clock stage now moves every leg's column out beyond each macro of the
top that lies across any leg, 20 um from its edge, by the same distance
either side of the centre line (flow/okotoks_bf/clock.tcl, FLW-0036): the
columns are at x 888.16 and 1,712.72 um, and each leg is an L of 608.5 um
along its column and 292.16 um across to the buffer beside its pin. The
longer legs replace the branch's delay stage (no stage at either side in
R30). Routed in R30, the legs of u_part0 to u_part3 take 907, 891, 907 and
883 um of wire (Metal4 along the columns, Metal5 across), and
the root's net 850 um along the centre line.

The partition clk pins of R30 are given in the following table (ns, slow
corner, routed, from the flat clock report).

===========  ==========  ==========  ==========  ==========
Run          u_part0     u_part1     u_part2     u_part3
===========  ==========  ==========  ==========  ==========
R28          0.937       0.902       0.813       0.835
R29 (trial)  1.026       1.022       0.909       0.935
R30          0.886       0.894       0.877       0.885
===========  ==========  ==========  ==========  ==========

The four pins now lie within 0.017 ns of each other, and the four
partitions' flop ranges within 0.018 ns of each other (2.351 to 2.565 ns in
all).

3 Targets of release 1.1
========================

The targets of release 1.1 against R17 (release 1.0) and R30 are given in the
following table.

=============================================  ================  ==================  =====
Target                                         R17               R30                 Met
=============================================  ================  ==================  =====
Clock-tree cell power, block, at most 45 mW    102.0 mW          40.70 mW            yes
Power of okotoks_bf, at most 260 mW            316.4 mW          253.6 mW            yes
Five-block skew, slow, at most 0.60 ns         0.684 ns          0.574 ns            yes
Insertion, at most 5.1 ns                      3.167 ns          2.801 ns            yes
Clock slew, signoff (150 ps, typical)          76 ps             65 ps (top),        yes
                                                                 58 ps (partition)
Flat setup, slow, func, at least +0.05 ns      +0.011 ns         +0.140 ns           yes
Flat hold, fast, at least +0.02 ns             +0.063 ns         +0.055 ns           yes
Hold buffers under 10% of cell area            1.51%, 2.11%      1.01%, 2.08%        yes
IR drop within 1.5% per level                  0.106%, 0.148%    0.0715%, 0.0674%    yes
=============================================  ================  ==================  =====

The block's clock-tree cell power is 4 x 8.007 mW (partition) + 8.668 mW
(top). The clock stage's own slew limit (0.120 ns on estimated wires at the
three corners) held in the clock stage of both levels. Outlines, die areas,
the monitor corridor and the stand-in check are as in release 1.0
(check-layout, check-monitor and their bad twins pass).

4 Clock network before and after
================================

scripts/clock_network.py on R17 (runs/r17_exit/) and R30 (runs/r30_exit/)
gives the figures in the following table.

======================  ====================  ====================  ====================  ====================
Item                    Partition, R17        Partition, R30        Top, R17              Top, R30
======================  ====================  ====================  ====================  ====================
Tree cells              935                   635                   1,173                 1,167
of them dummy loads     268                   0                     308                   0
sg13g2_buf_16           697                   0                     895                   9
sg13g2_buf_8            57                    197                   63                    300
sg13g2_buf_4            0                     438                   0                     522
sg13g2_buf_2            0                     0                     0                     336
Small inverters         181                   0                     215                   0
Clock wire              67.2 mm               65.7 mm               117.0 mm              115.1 mm
Tree cell power         20.56 mW              8.01 mW               19.80 mW              8.67 mW
Flop clock pin load     1.63 mW               1.63 mW               1.47 mW               1.47 mW
Clocked flops (whole)   21.68 mW              21.60 mW              14.75 mW              14.66 mW
======================  ====================  ====================  ====================  ====================

The top's 336 sg13g2_buf_2 are the balance stages ahead of early leaves
(specification, section 11.1); they cost 0.15 mW against R28's top. The nine
sg13g2_buf_16 are the partition branch.

5 Tree structure
================

The partition's tree (R30, the same as R28's): levels 1 to 10 are
sg13g2_buf_8 trunk stages (2, 3, 4, 3 and the lane clock gate, 4, 5, 7, 12,
22, 74 cells), level 11 holds 345 sg13g2_buf_4 leaves and 33 sg13g2_buf_8,
level 12 the register tree's 93 leaves and 17 sg13g2_buf_8, and levels 13
to 17 the delay chain of the SRAM tree (2 to 3 cells each). Its clock nets
drive 1 to 8 sinks (197 nets of eight); 11 to 17 cells lie between the pin
and a sink.

The top's tree (R30, from the clk port): level 1 holds the branch root
(sg13g2_buf_16) and two sg13g2_buf_8 trunk stages, levels 2 and 3 the
branch's four corner and four pin buffers (sg13g2_buf_16) beside 3 and 4
trunk cells, levels 4 to 9 the trunk (5, 4, 5, 8, 12 and 37 sg13g2_buf_8,
with one clock gate at level 5), levels 10 to 12 the 336 balance stages
(170, 160 and 6) and the first 156 sg13g2_buf_4 leaves, levels 13 to 16 a
further trunk and 361 leaves, and levels 17 to 19 four clock gates and 28
sg13g2_buf_8 behind them; 3 to 19 cells lie between the port and a sink. reg_clk has three levels
(1, 4 and 32 sg13g2_buf_8). The full tables are in
runs/r30_exit/clock_network_*.txt.

6 Clock and skew
================

The flat clock report of R30 is given in the following table (ns, func
mode; insertion from the clk port, skew within each row).

=====================  ==================  ==================  ==================
Block                  R17, slow           R30, slow           R30, fast
=====================  ==================  ==================  ==================
top                    2.500 to 3.167      2.227 to 2.801      0.904 to 1.200
u_part0                2.634 to 3.097      2.360 to 2.721      1.012 to 1.193
u_part1                2.573 to 3.038      2.369 to 2.730      1.018 to 1.200
u_part2                2.483 to 2.949      2.351 to 2.713      1.008 to 1.190
u_part3                2.498 to 2.964      2.359 to 2.721      1.012 to 1.194
five blocks, skew      0.684               0.574               0.296
reg_clk                1.038 to 1.058      0.762 to 0.792      0.293 to 0.307
=====================  ==================  ==================  ==================

The top's own flops set both ends of the five-block skew: the earliest are
FFT butterfly flops (2.227 ns), the latest the 64 geom_u and geom_v flops
and the shift and snapshots registers behind u_reg_core's gates (2.79 to
2.80 ns). 90% of the top's flops lie within 2.240 to 2.493 ns (5% to 95%),
median 2.363 ns. The partitions' flops and SRAMs lie inside, at 2.351 to
2.730 ns. The five-block skew keeps 0.026 ns of the 0.60 ns target and
0.126 ns of the 0.7 ns limit.

make clock-estimate on R30 (runs/r30_exit/clock_estimate.txt)::

  Group                         Pins       Clock stage            Routed  Change, mean  (largest)  Less shift
  partition clk pins               4    1.092 to 1.095    0.874 to 0.891        -0.212     -0.221      +0.033
  top-level flops                514    2.524 to 2.786    2.245 to 2.801        -0.203     -0.328      +0.041
  u_coord_arbiter                109    2.584 to 2.683    2.325 to 2.537        -0.180     -0.279      +0.064
  u_reg_core                      78    2.567 to 2.623    2.338 to 2.451        -0.181     -0.279      +0.063
  u_front_end.u_fft             1261    2.513 to 2.905    2.227 to 2.692        -0.258     -0.318      -0.014
  all                           3367    1.092 to 2.905    0.874 to 2.801        -0.244
  pass  every group within 0.080 ns of the mean shift -0.244 ns

Every group closes within the 0.08 ns tolerance, the four partition clk pins
at +0.033 ns against +0.114 ns in R28. The largest groups are u_coord_arbiter
(+0.064) and u_reg_core (+0.063); the full table has 18 groups.

7 Timing
========

The figures of the two levels and the flat run are given in the following
table (ns).

=========================  ==========  ==========  ==========
Figure                     R17         R28         R30
=========================  ==========  ==========  ==========
Partition setup, slow      +0.276      +0.140      +0.140
Partition hold, fast       +0.023      +0.052      +0.052
Top setup, slow            +0.011      +0.096      +0.234
Top hold, fast             +0.067      +0.080      +0.083
Flat setup, slow           +0.011      +0.096      +0.140
Flat hold, fast            +0.063      +0.054      +0.055
Crossing setup, slow       +0.540      +1.015      +0.977
Crossing hold, fast        +0.151      +0.162      +0.179
=========================  ==========  ==========  ==========

R28's flat figures were read with reg_clk partly annotated. In R30 the
partition's own worst setup path sets the flat setup, and its own hold the
flat hold (+0.052 ns alone, +0.055 ns flat). The top's model matches the
flat run within 0.008 ns on all 338 port times (handoff_compare.txt).

8 Figures of R30
================

The main figures of R30 are given in the following table; runs/signoff.csv
holds those of ``--record``.

==============================  ======================  ======================
Figure                          okbf_partition          okotoks_bf
==============================  ======================  ======================
Verdict                         SIGNOFF PASS            SIGNOFF PASS
Power (typical, workload)       56.04 mW                253.6 mW
Clock power (signoff)           8.01 mW                 8.68 mW
Cell area                       508,623 um2             520,963 um2
Cells placed                    38,495                  36,189
Static IR drop                  0.0715%                 0.0674%
Hold buffers                    1.01% (315 cells)       2.08% (662 cells)
Clock slew, typical             58 ps                   65 ps
==============================  ======================  ======================

9 Antenna under the stricter deck
=================================

The kit's antenna deck, changed so that a diode counts only where it is
joined to the gate by the layer being judged, ran outside the repository on
one thread on the top GDS of R30 (21 minutes) and of R17 (22 minutes). It
marks four gates in each (ratio against the rule's 200):

===========  ==========================================================
Run          Gates
===========  ==========================================================
R17          200.6 (two gates, x 1,137 um, y 146 um, inside u_part0) and
             200.2 (two gates at x 658 um, y 1,646 um)
R30          221.3 and 201.3 inside the FFT stores (u_fft_store0 at x 433
             um, u_fft_store1 at x 355 um, near their address pins, whose
             nets run about 190 um on Metal3 from a wire buffer), and 214.6
             and 214.0 at the input buffers of reg_wdata[15] and
             reg_wdata[18], at the end of about 1,080 um of TopMetal1 from
             the south edge
===========  ==========================================================

signoff's antenna check passes at both levels in both runs. The net of
u_fft_store0's A_ADDR[5] shows the cause: from its pin it runs 146 um on
Metal3 to a Metal4 jog 37 um from its driver (a wire buffer), so at the
Metal3 step the SRAM's input gate carries that wire without the driver's
diffusion, which the kit's deck counts on the whole net. The four gates
of R30 are new since R17 and over the rule by up to 10.7%; the address pins
of the top's SRAMs and the register port's input buffers carry no diode of
their own. A rule for them (a diode beside an SRAM input or a port's first
gate when its driver lies more than 100 um away) would take 204 SRAM inputs
and 74 port loads on R30's layout, and is not built in release 1.1.

10 Repeat (R31)
===============

R31 is a second clean ``make signoff`` of commit 41ecc59 on eight threads,
run after R30 on the same machine. It ran for 89.4 minutes and ended
SIGNOFF PASS at both levels and ``signoff: 31 passed, 0 failed``. Its GDS
are R30's bit for bit (ea563ece and 5af95847), every hand-off view in
build/flow/handoff/MANIFEST.txt has R30's checksum except the six SPEF
files, which differ only in their ``*DATE`` line, and runs/signoff.csv, the
flat timing and clock summaries and the clock estimate table are R30's.

11 Open
=======

- The top's own tree sets both ends of the five-block skew, and the 64
  geom_u and geom_v flops behind u_reg_core's gates still sit at the end of
  the tree builder's delay chain (runs/r28_release11.rst, section 4).
- SRAM clock pins keep a buffer of their own after the tree's balancing and
  come about 0.17 ns after their partition's flops (design review DR-26).
- The four gates of section 9 under the stricter antenna deck.

=========================================
R21 to R28: clock trees for release 1.1
=========================================

The clock trees were rebuilt from their sinks, to recover the power that
release 1.0's trees spent and to give the five-block skew and the top's
setup more margin. R28, ``make signoff`` from a clean checkout at commit
73ff3e5 on eight threads, is the candidate for release 1.1 and is not signed
off: the partition passes, the top fails. R21 to R27 are the trials and
candidates on the way (section 8). Release 1.0 (R17) stays the signed-off
release.

1 Candidate run (R28)
=====================

R28 ran for 97.7 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF FAIL okotoks_bf (not signed off): 26 passed; failed: routing, lvs, parasitics, electrical
  signoff: 21 passed, 10 failed

The top's ECO left reg_clk open. Its base layout has the net whole (1,193 um
from the port at the south edge to the root buffer in the band); after the
ECO's detailed routing only 20 um near the buffer are left, with no error
from the router. signoff's routing and lvs checks find the open, its
parasitics check the unannotated net, and every project step that reads the
top's views or flat timing fails with it (handoff, flat-timing,
clock-report, handoff-compare and -bad, exit-reports, check-monitor and
-bad). The electrical check also fails on one load: load_slew16613, a
sg13g2_buf_1 that the ECO's repair added, drives 307.4 fF against 300 fF,
because a new buffer's net carries no parasitics in the ECO's session until
it is routed.

Both are mended in commit 380f50a, not yet in a whole run. After its
detailed routing the ECO checks that every routed net with a port reaches
the port's pin (flow/port_routes.py) and routes a net again that does not,
and the top's ECO repair leaves sg13g2_buf_1 out. The port check finds
reg_clk on R28's ECO layout and no net on R28's base layout, on R25's ECO
layout or on R28's partition.

The flat clock report of R28 is read with reg_clk partly annotated, which
leaves clk as measured: five-block skew 0.752 ns at the slow corner, over
the 0.7 ns limit (section 4).

2 Clock network before and after
================================

scripts/clock_network.py finds each level's clock network by query on the
final database. From the clock ports it follows every buffer, inverter and
delay cell on a clock net (a tree cell, or a dummy load if its output drives
nothing) and every latch-based clock gate, and takes every other pin as a
sink. Power is signoff's own instance power at the workload's activity
(power/instances.tsv), which charges a net's switching to its driver. The
sinks' pin load (half the pin capacitance times the supply squared times the
pin's transition density) is part of that switching and is shown apart. The
script runs in ``make signoff`` at both levels (clock-network-partition,
clock-network-top), and once on the partition's tables with the rows of its
clock buffers left out, which must fail (clock-network-bad). R17's figures
come from the script run on R17's build (runs/r17_exit/), R28's from its own
steps (runs/r28_exit/).

The clock networks of the two releases are compared in the following table.

======================  ====================  ====================  ====================  ====================
Item                    Partition, R17        Partition, R28        Top, R17              Top, R28
======================  ====================  ====================  ====================  ====================
Tree cells              935                   635                   1,173                 831
of them dummy loads     268                   0                     308                   0
sg13g2_buf_16           697                   0                     895                   9
sg13g2_buf_8            57                    197                   63                    300
sg13g2_buf_4            0                     438                   0                     522
Small inverters         181                   0                     215                   0
Clock wire              67.2 mm               65.7 mm               117.0 mm              111.4 mm
Tree cell power         20.56 mW              8.01 mW               19.80 mW              8.52 mW
Flop clock pin load     1.63 mW               1.63 mW               1.47 mW               1.47 mW
Clocked flops (whole)   21.68 mW              21.61 mW              14.75 mW              14.66 mW
======================  ====================  ====================  ====================  ====================

Over the whole block (four partitions and the top) the clock-tree cells take
40.5 mW against 102.0 mW in R17, within the 45 mW target of release
1.1, and signoff's power figure of okotoks_bf falls from 316.4 mW to
253.4 mW (target 260 mW), with the partitions at 56.04 mW each (68.92 mW in
R17). The leaves went from sg13g2_buf_16 to sg13g2_buf_4 and the trunks to
sg13g2_buf_8; the nine sg13g2_buf_16 left are the partition branch. The
clock wire is about the same, since the sinks' positions set it, and the
flops' own clock power is unchanged. The top's figures are R28's, taken
with reg_clk open, which leaves out at most reg_clk's one net.

3 Tree structure
================

The structure of each tree in R28 is given in the following table, from the
clock network reports (cells per level counted from the clock port; the
partition branch and delay chains are levels of their own).

The partition's tree (R28, from the clk pin): levels 1 to 10 are
sg13g2_buf_8 trunk stages (2, 3, 4, 3 and the lane clock gate, 4, 5, 7, 12,
22, 74 cells), level 11 holds 345 sg13g2_buf_4 leaves and 33 sg13g2_buf_8,
level 12 the register tree's 93 leaves, and levels 13 to 17 the delay chain
of the SRAM tree (2 to 3 cells each). The 2,814 sinks hang 197 leaf nets of
eight sinks, 57 of seven and 210 of one to six; 11 to 17 cells lie between
the pin and a sink.

The top's tree (R28, from the clk port): a root stage of sg13g2_buf_8 and
the partition branch (sg13g2_buf_16), nine trunk levels to the first 161
leaves of the register tree, a 12-stage delay chain to the clock gates of
u_reg_core, and the gated trees behind the five gates, 19 levels in all. Its
3,506 clk and reg_clk sinks hang on 243 leaf nets of eight sinks and 364 of
one to seven. reg_clk's root drives four buffers of eight leaves each after
the fanout split. The full tables are in runs/r28_exit/clock_network_*.txt.

4 Clock and skew
================

The flat clock report of R28 at the slow corner in func mode is given in the
following table (insertion in ns from the clk port, skew within the block).

======================  ==================  ==================  ==================
Block (flops)           R17                 R25                 R28
======================  ==================  ==================  ==================
top                     2.500 to 3.167      2.077 to 2.755      2.022 to 2.765
u_part0                 2.634 to 2.948      2.396 to 2.594      2.414 to 2.610
u_part1                 2.573 to 2.889      2.405 to 2.603      2.377 to 2.573
u_part2                 2.483 to 2.800      2.295 to 2.493      2.287 to 2.483
u_part3                 2.498 to 2.815      2.290 to 2.487      2.308 to 2.504
five blocks, all pins   0.684               0.688               0.752
five blocks, fast       0.397               0.378               0.420
======================  ==================  ==================  ==================

Each partition's flops now spread by 0.196 ns (0.317 ns in R17), and with
its SRAMs by 0.361 ns (0.466 ns). runs/r28_exit/clock_slow_func.txt has the
whole report of R28.

The five-block skew is 0.752 ns in R28, over the 0.7 ns limit, and was
0.688 ns in R25, whose top was built from the same settings on a partition
without R28's hold cells; the 0.60 ns target of release 1.1 is missed in
both. The top's own flops set both ends, as in release 1.0, but for another
reason. The partitions' flops lie well inside (2.287 to 2.610 ns in R28). The earliest top flops are FFT butterfly flops behind the
FFT's clock gate, whose clock pin the tree builder hangs on the first leaf of
its tree for clock gates and SRAMs. The latest are the 64 geom_u and geom_v
flops behind u_reg_core's two gates, whose clock pins sit at the end of a
12-stage delay chain that the tree builder adds to balance the gates' clock
pins against the register tree without counting the two levels of buffers
behind each gate. Both ends are already there on the clock stage's estimate
(FFT 2.29 ns, geom 2.79 ns in R28), so they come from the tree's balancing,
not from the estimate. The routed arrivals of R28 show how the top's pins
spread (ns):

==========================  =====  =====  =====  =====  =====  =====
Pins                        Count  Min    5%     50%    95%    Max
==========================  =====  =====  =====  =====  =====  =====
FFT flops (gated)           1,257  2.022  2.057  2.089  2.472  2.566
Other top flops             2,102  2.103  2.334  2.393  2.531  2.765
==========================  =====  =====  =====  =====  =====  =====

The FFT's gated tree as a whole comes about 0.3 ns ahead of the rest of the
top, and its own flops spread by 0.54 ns, while the other top flops have a
few outliers at each end (1% below 2.32 ns and 1% above 2.76 ns). A delay of
the FFT gate's clock alone would move its late flops past the others, so
the next step is to balance each gate's branch in the clock stage by its
flops' arrivals, and to find the FFT's late flops and the other outliers. The trimming of delay chains (flow/clock_trim.tcl)
does not take this chain, since the chain also clocks u_reg_core's other two
gates, whose flops are not late.

5 Clock estimate against the routed top
=======================================

make clock-estimate compares the arrival at every top clock pin of clk on the
clock stage's database and wire estimate with the routed top on signoff's
slow extraction. The groups are given in the following table (ns; the last
column is each group's mean change less the mean change of all pins).

::

  Group                         Pins       Clock stage            Routed  Change, mean  (largest)  Less shift
  partition clk pins               4    0.987 to 0.987    0.810 to 0.933        -0.119     -0.177      +0.114  over
  top-level flops                514    2.524 to 2.786    2.259 to 2.765        -0.197     -0.313      +0.035
  u_combiner                     234    2.576 to 2.771    2.320 to 2.535        -0.233     -0.313      -0.000
  u_coord_arbiter                109    2.584 to 2.683    2.354 to 2.532        -0.178     -0.265      +0.055
  u_feed0                          2    2.612 to 2.644    2.391 to 2.397        -0.234     -0.247      -0.001
  u_feed1                          2    2.605 to 2.644    2.381 to 2.397        -0.236     -0.247      -0.003
  u_feed2                          2    2.593 to 2.596    2.332 to 2.374        -0.242     -0.261      -0.009
  u_feed3                          2    2.593 to 2.595    2.332 to 2.370        -0.243     -0.261      -0.010
  u_front_end                     83    2.375 to 2.657    2.103 to 2.566        -0.235     -0.277      -0.003
  u_front_end.u_bin_writer        41    2.592 to 2.656    2.344 to 2.447        -0.230     -0.257      +0.002
  u_front_end.u_fft             1261    2.292 to 2.905    2.022 to 2.732        -0.249     -0.298      -0.016
  u_front_end.u_frame_input       60    2.584 to 2.699    2.336 to 2.507        -0.212     -0.269      +0.021
  u_map_integrator               275    2.539 to 2.771    2.294 to 2.464        -0.248     -0.307      -0.016
  u_pixel_output                 266    2.556 to 2.719    2.315 to 2.423        -0.249     -0.309      -0.016
  u_reg_core                      78    2.567 to 2.623    2.353 to 2.462        -0.165     -0.264      +0.068
  u_rst_sync_core                  2    2.625 to 2.635    2.376 to 2.386        -0.249     -0.249      -0.017
  u_seed_generator               384    2.538 to 2.768    2.275 to 2.538        -0.237     -0.313      -0.005
  u_sequencer                     48    2.584 to 2.742    2.335 to 2.537        -0.227     -0.282      +0.006
  all                           3367    0.987 to 2.905    0.810 to 2.765        -0.233
  spread: clock stage 1.919 ns, routed 1.955 ns
  FAIL  1 groups move more than 0.080 ns against the mean shift: partition clk pins

Every group of the top's own pins now closes within 0.08 ns of the mean
shift, in R25 as in R28, against u_reg_core at +0.174 ns and u_coord_arbiter
at +0.163 ns in R17 (the same comparison of R17's databases, run for this
record, failed on those two groups, which shows the step failing on a bad
input). The four
partition clk pins do not close: they come 0.114 ns late against the
mean shift. The top's tree came out 0.233 ns earlier than estimated and the
partition branch only 0.119 ns earlier, and the branch's north and south
legs part by 0.12 ns once routed, where the estimate has them equal. The
south legs cross the coordinate store on their way to u_part0 and u_part1.
The step fails (+0.092 ns in R25, +0.114 ns in R28).

6 Timing
========

The figures of the two levels and the flat run are given in the following
table (ns; flat figures from scripts/flat_timing.sh, R28's read with reg_clk
partly annotated).

=========================  ==========  ==========  ==========
Figure                     R17         R25         R28
=========================  ==========  ==========  ==========
Partition setup, slow      +0.276      +0.137      +0.140
Partition hold, fast       +0.023      -0.015      +0.052
Top setup, slow            +0.011      +0.143      +0.096
Top hold, fast             +0.067      +0.085      +0.080
Flat setup, slow           +0.011      +0.137      +0.096
Flat hold, fast            +0.063      -0.012      +0.054
Crossing setup, slow       +0.540      +0.892      +1.015
Crossing hold, fast        +0.151      +0.157      +0.162
=========================  ==========  ==========  ==========

The top's setup target of +0.05 ns and the flat hold target of +0.02 ns are
met in R28. The top's ECO, timed on signoff's slow extraction, repairs setup
to 0.15 ns in its own session, and the map integrator's read-modify-write
group that failed R20 passes. The partition's ECO put 21 delay cells ahead
of the SRAM data and address pins under 0.05 ns of hold.

7 Figures of R28
================

The main figures of R28 are given in the following table.

==============================  ======================  ======================
Figure                          okbf_partition          okotoks_bf
==============================  ======================  ======================
Verdict                         SIGNOFF PASS            SIGNOFF FAIL
Power                           56.04 mW                253.4 mW
Clock power (signoff)           8.01 mW                 8.53 mW
Cell area                       508,623 um2             517,830 um2
Cells placed                    38,495                  35,855
Static IR drop                  0.0715%                 0.0765%
Hold buffers                    1.01% (315 cells)       2.05% (651 cells)
==============================  ======================  ======================

R28's ``--record`` wrote these figures to its own checkout; runs/signoff.csv
keeps R17's, those of the signed-off release.

8 Trials and candidates (R21 to R27)
====================================

Each trial was built from a clean clone of the commit named, on six or seven
threads, and judged with signoff's extraction alone (``--only parasitics``)
and the flat clock report and timing (scripts/flat_timing.sh), unless a whole
``make signoff`` is named.

R21 (commit e3a4329, top only, on R17's partition) built the top's tree with
sg13g2_buf_4 leaves, sg13g2_buf_8 trunks and repeaters every 300 um, without
dummy loads, and ran the top's ECO on signoff's own extraction of the routed
base layout. Flat setup came out at +0.202 ns (slow, func) and flat hold at
+0.029 ns (fast, at the pix_data output ports), so the read-modify-write
group that failed R20 by 0.304 ns was mended by the ECO. The five-block skew
failed at 0.768 ns (0.433 ns fast). Two causes were found in the routed top:

- About 60 flops of the sequencer, the seed generator, u_reg_core and
  u_coord_arbiter came 0.245 ns later than the clock stage's estimate, all
  behind one register trunk net (clkbuf_5_16_0_clk_regs) that crosses the
  coordinate store. The SRAMs block Metal1 to Metal4, and the net, routed on
  the lower layers, went around the store at 0.167 pF against 0.050 pF
  estimated.
- Nine FFT flops hung by the tree builder on a trunk net beside the next
  level's buffers came at 2.370 ns, 0.16 ns before the next earliest top
  flop.

The first led to the trunk layers of the specification's section 11.2, the
second to the clock sink rule for sinks on trunk nets. sg13g2_buf_2 leaves,
tried first at the clock stage, put 1,515 of the partition's sinks over the
clock stage's slew limit, each of which the stage then buffered, so the
leaves are sg13g2_buf_4.

R22 (commit e3a4329, both levels) built both trees as R21. The partition's
clock network came to 7.97 mW against R17's 20.56 mW, and signoff's power
figure of the partition to 56.10 mW against 68.92 mW. Its top ECO stopped in
detailed routing with DRT-0206 ("checkConnectivity break, net reg_clk") on a
net that the ECO had not touched: the incremental global route had given
reg_clk new guides while it kept its old wires. The ECO now destroys the
wires of a net that the router names this way and routes again
(flow/eco_route.tcl); R25 and R28 each needed it once, on reg_clk.

R23 (commit 51b533e) added the trunk rule and layers and was stopped in the
partition's detailed routing when R24 was started from the commit that also
holds the fanout split of design review DR-25 and the estimate by direction
of DR-28.

R24 (commit 5cfc415, make signoff) had the top's trunk on Metal5 and
TopMetal1 alone. Its partition and the top's clock stage passed, but the
top's global route did not clear its overflow: after more than a hundred
extra iterations it had dropped the twice-spacing rule from 26 trunk nets
and was still running, and the run was stopped. TopMetal1 has a pitch of
3.28 um and lost 41% of its tracks to blockages, and the rule takes two
tracks a net. Metal4 to TopMetal1 routed in R25 with no overflow and no rule
dropped.

R25 (commit 3f7cf76, make signoff) ran every step. The top ended SIGNOFF
FAIL on the levels check alone, since the partition failed hold at the fast
corner by 0.015 ns at three SRAM data pins of u_spec_bank0 (bank_wdata[26],
[29] and [23] into A_DIN), which the flat timing found again at 8 endpoints
of three partition instances (-0.012 ns). Every other check of the top
passed, with the flat skew at 0.688 ns, flat setup +0.137 ns and the top's
own power figure at 253.3 mW. The partition's ECO had no hold repair, and
the flow's nominal extraction read those pins better than signoff's fast
one. R26, a backup of R25 without the trunk rule at the top, was stopped
once R25's global route had passed.

R27 (commit a234108) gave the partition's ECO signoff's own extraction and
the hold repair of the top's ECO, moved to flow/eco_hold.tcl. A check of the
new ECO on R25's partition base found no pin: the hold search read the
report's SRAM pins with their bus index escaped, which matches nothing, and
went on without a word (the top's ECO had skipped such pins the same way).
R27 was stopped, the search now finds an SRAM's bus pin unescaped and stops
on any endpoint it cannot find, and the same check then put 21 delay cells
into the partition and signoff read its hold at +0.052 ns and setup at
+0.137 ns. R28 is that commit.

9 Trial: early leaves brought to the median (R29)
==================================================

R29 (commit 4d2e3bf) rebuilt the top from its clock stage on R28's partition
and placement with the ECO fix of 380f50a and one more step in the top's
clock stage (flow/clock_balance.tcl): every leaf of the clk tree whose flops
all come more than 0.15 ns before the median flop gets a sg13g2_buf_2 stage
ahead of it, a round at a time on the estimate. It took three rounds and put
336 stages (170, 160 and 6) ahead of early leaves, mostly the FFT's, and the
clock stage then added one delay stage to the partition branch to centre the
partitions again. The ECO's port check found reg_clk cut from its port again
and routed it once more, after which every net with a port reached it. It
was judged with signoff's extraction and the flat reports:

=========================  ==========  ==========
Figure                     R28         R29
=========================  ==========  ==========
Top flops, slow            2.022 to    2.248 to
                           2.765       2.772
Top's own skew             0.743       0.524
Five-block skew, slow      0.752       0.615
Five-block skew, fast      0.420       0.366
Flat setup, slow           +0.096      +0.140
Flat hold, fast            +0.054      +0.023
=========================  ==========  ==========

The flops of all five blocks now lie within 0.524 ns (2.248 to 2.772 ns),
and the late end of the five-block figure is u_part0's SRAM clock pins
(2.863 ns), 0.17 ns after its latest flop (design review DR-26). The worst
flat hold is at the pix_data output ports (+0.023 ns), which the ECO leaves
as ports. signoff's routing, electrical and power checks alone on R29's top
pass: reg_clk is whole, no load is over its limit, and the top's own cells
take 29.44 mW. Its clock network (scripts/clock_network.py) has 1,168 tree
cells at 8.71 mW, 0.19 mW more than R28's for the 336 stages, which puts the
block's clock-tree cells at 40.7 mW. R29 is a trial, not a whole run; a
whole ``make signoff`` of its commit is the next step toward release 1.1.

10 Not done and open
====================

- The top's ECO fix of commit 380f50a (port check, no sg13g2_buf_1) has
  been through the trial R29 but not a whole run; R28's top is not signed
  off.
- Five-block skew 0.752 ns in R28 (0.688 ns in R25) against the 0.7 ns
  limit and the 0.60 ns target (section 4); 0.615 ns in the trial R29, set by
  a partition's SRAM clock pins.
- The partition clk pins miss the clock estimate's 0.08 ns (section 5); the
  clock-estimate step fails.
- SRAM clock pins keep a buffer of their own beside the pin, after the
  tree's balancing (design review DR-26), and the clock stage reads slew at
  the sinks only (DR-27).
- The partition ECO's two fixed edits from release 1.0 name a net that no
  longer exists in this layout (net13046, STA-0143 in its log), so that edit
  does nothing; signoff's electrical check passes without it.

=========================================================================
R55 to R57: the top's clock stage without unloaded buffers or late repair
=========================================================================

R52 (commit cbe1e4a) gave SIGNOFF PASS at both levels, but two steps of
``make signoff`` failed and the five-block skew missed release 1.1's target:
clock-path-slew-top's annotation verdict on five clock buffers that drove
nothing, clock-estimate on u_reg_core (+0.086 ns against the mean shift,
tolerance 0.08 ns), and a five-block skew of 0.675 ns against 0.60 ns. The
three stood in signoff/pending from commit 7239ea7. This record covers the
trials on a copy of R52's build (T55 to T57), which redid the top from its
clock stage with the partition left as it was, and the clean runs R55 to
R57. R57 is ``make signoff`` from a clean checkout at commit 585c0c9.

1 Causes on R52's layout
========================

Clock arrivals were dumped at every top clock pin with the chain of
buffers above it, on R52's clock-stage database (placed estimate) and on
signoff's extraction of the routed top, without derates.

- The rehang of clock loads across the stores moved every load of some
  buffers to other drivers. On R52's placement this left 18 buffers with no
  load, among them a whole chain of 13 delay stages (delaybuf_38 to
  delaybuf_50) and the five that the routed top kept with nets of no wire.
- The top's final slew repair, which ran after the balance stages and only
  added buffers (commit cbe1e4a, to avoid EST-0104), put two repeaters on
  clknet_2_3_0_clk_entry_net_715432_regs ahead of a rehang copy: its 267
  flops came at 3.753 to 3.876 ns routed, against a median top flop of
  3.485 ns. The net read 0.199 ns afresh after the first repair, but 0.095
  ns in the clock stage's own session, so the first repair, which resizes,
  had passed it (section 2).
- The FFT's first store (u_fft_store0) came at 3.292 ns, the earliest clock
  pin of all five blocks, after the rehang and the trim had shortened the
  delay chain ahead of it. No balance stage looks at SRAM pins.

2 Readings of the clock stage's session
=======================================

Probes in the clock stage (on R52's placement, before T55) compared the
session's readings with a new session on a database written at the same
point:

====================================  ==========  ==========================
Net after the first slew repair       In session  New session, same database
====================================  ==========  ==========================
clk_fanout_net_215442 (reg_clk)       0.107 ns    0.179 ns
clknet_2_3_0 of the register tree     0.095 ns    0.199 ns
====================================  ==========  ==========================

A full estimate in the session read the first right but not the second; once
the trim had edited the tree, the session read both as a new session does.
sta::network_changed before the estimate made the readings worse (no net over
the target, and the stage stopped later), and est::estimate_parasitic_net on
every clock net read the first right but stopped the next inserted buffer
with EST-0104; both were dropped. The final repair after the balance stages
takes the nets that the first repair passed, and the stage's own slew check
reads the saved database in a session of its own.

3 Changes
=========

- Commit 077aadc: okbf_prune_clock_buffers removes a clock buffer that drives
  nothing, with its net, and any buffer above it left without load in turn;
  a clock gate or other cell left without load stops the stage. The rehang
  calls it after its moves, and the top's clock stage ends with it. The
  clock slew repair takes a mode: the top's final repair resizes, estimates
  once, then adds cells, and where it adds cells for a buffer's far loads
  it puts them on a sg13g2_buf_16 copy of the buffer on the buffer's own
  input, half a span toward them, so that they keep their number of stages.
  okbf_balance_srams gives an SRAM whose clock pins come more than 0.10 ns
  before the median flop a sg13g2_buf_8 stage of its own. The ECO's stamp
  now holds the routed base database.
- Commit 3cbf5d0: the south column keeps only reg_clk's chain rows once the
  chain is placed (as 983ff46 did in R54).
- Commit e6b48f3: the partition branch is centred on the top's tree taken
  0.05 ns earlier than its estimate (section 4).
- Commit 585c0c9: the top's global route allows congestion, and the stage
  lists every gcell left over and stops at more than 10 (section 5).

4 Trials T55 to T57
===================

Each trial ran the top from its clock stage to the routed ECO on a copy of
R52's build (seven threads), with the partition as built in R52.

A first route at 077aadc stopped in global route: GRT-0232 at x 1,310 to 1,318 um,
y 1,066 to 1,073 um, the column's top, on reg_rdata[27] and the nets of two
repair buffers that repair_design had legalized into the column's free rows.
The column's rows were cut to the chain's own (3cbf5d0).

T55, at 3cbf5d0, routed with no overflow and no violation. Its clock stage
removed 18 unloaded buffers after the rehang and none at its end; the final
repair resized six drivers, then made two driver copies and one repeater.
On the placed estimate the top's clock pins spread 3.440 to 3.791 ns
(R52's clock stage, the same way: 3.369 to 4.027 ns). Routed, on signoff's
extraction at the slow corner without derates:

- five-block skew 0.620 ns: top flops 3.356 to 3.736 ns, top SRAM pins
  3.454 to 3.581 ns, partition flops up to 3.882 ns and their SRAM pins up
  to 3.976 ns;
- clock-estimate FAIL: u_reg_core +0.098 ns against the mean shift of
  -0.076 ns. The partition clk pins moved -0.026 ns.

The trunk nets of the tree builder carried 56 to 78% of their estimated
wire capacitance once routed (clknet_0 0.0395 against 0.0600 pF,
clknet_3_5_0 0.0288 against 0.0510 pF), and each stage of the register tree
read about 0.017 ns faster; the nets on u_reg_core's path, rehang copies
and sink buffers, read within 6%. Scaling the clock wire capacitance of the
estimate (0.85 and 0.70) moved every group alike and left u_reg_core at
+0.097 and +0.096 ns against the mean, so it was not taken. The partitions
came late against the top by the difference of the two mean shifts, and
commit e6b48f3 centres the branch on the top's tree taken 0.05 ns earlier.

T56, at e6b48f3, gave the top a seventh stage ahead of its tree and stopped
in global route: GRT-0232 on reg_wdata[4] in a gcell of no capacity over
u_part0's north-east corner (x 1,274.4 to 1,281.6 um, y 1,065.6 to 1,072.8
um), the spot of R53's reg_addr[11]. The first route of the stage had no
overflow; the incremental routes after its repairs left the net there.
Commit 585c0c9 allows congestion in the top's global route.

T57, at 585c0c9, left no congested gcell (FLW-0150), and routed with no
violation. Routed, on signoff's extraction at the slow corner:

- five-block skew 0.513 ns: top flops 3.455 to 3.798 ns (0.344 ns), top
  SRAM pins 3.564 to 3.690 ns, partition flops 3.640 to 3.873 ns, their
  SRAM pins up to 3.968 ns;
- clock-estimate passes: every group within 0.080 ns of the mean shift of
  -0.080 ns, u_reg_core +0.073 ns;
- flat setup +0.173 ns slow, flat hold +0.053 ns fast.

R57's top is T57's: its clock-stage, global-route, detailed-route and final
databases are T57's bit for bit, and its partition GDS is R52's.

5 Clean runs
============

R55 (``make signoff`` at 3cbf5d0) was stopped in the top's detailed route
once T55 had shown the skew and clock-estimate misses. R56 (at e6b48f3)
was stopped before the top's global route once T56 had stopped there.

R57 is ``make signoff`` from a clean checkout at commit 585c0c9. It ran for
96.4 minutes on eight threads and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 45 passed, 0 failed

Its clock stage removed 18 clock buffers without load after the rehang and
none at its end, resized six drivers in its final repair and then made two
driver copies and one repeater, put two stages ahead of u_fft_store0's
clock pins, and gave the top seven stages ahead of its tree. Its global
route left no congested gcell. clock-path-slew-top annotates every clock
net and passes at every corner and mode (0.137 ns worst at the slow corner,
at clkbuf_5_15_0_reg_clk_entry_net_615439/A; reg_clk's pin and first
repeater 0.060 ns); clock-estimate passes (runs/r57_exit/clock_estimate.txt)::

  u_reg_core      78    3.612 to 3.751    3.552 to 3.760    -0.007    -0.099    +0.073
  all           3367    1.477 to 3.886    1.415 to 3.799    -0.080
  pass  every group within 0.080 ns of the mean shift -0.080 ns

The flat clock report at the slow corner, func mode (runs/r57_exit/clock.txt)::

  block        flops  insertion    skew  srams  insertion    skew
  top           3356      3.798   0.344      7      3.690   0.125
  u_part0       2809      3.873   0.233      4      3.968   0.017
  five-block   14615 pins, insertion 3.455 to 3.968, skew 0.513

The following table compares the main figures of R49, R52 and R57.

====================================  ===========  ===========  ===========
Figure                                R49          R52          R57
====================================  ===========  ===========  ===========
make signoff steps                    42 passed    43 passed,   45 passed
                                                   2 failed
Five-block skew, slow, flat           0.571 ns     0.675 ns     0.513 ns
Top's own flops, slow, flat           0.304 ns     0.545 ns     0.344 ns
Top SRAM clock pins, slow             3.496 to     3.292 to     3.564 to
                                      3.718 ns     3.690 ns     3.690 ns
Insertion, slow, flat                 3.952 ns     3.967 ns     3.968 ns
Clock-path slew, top, slow            0.139 ns     0.132 ns     0.137 ns
Unannotated clock nets, top           n/a          5            0
clock-estimate, u_reg_core            pass         +0.086 ns    +0.073 ns
Flat setup, slow, func                +0.187 ns    +0.172 ns    +0.173 ns
Flat hold, fast                       +0.046 ns    +0.053 ns    +0.053 ns
Top hold, fast (signoff)              +0.046 ns    +0.027 ns    +0.024 ns
Clock-tree cells, top                 9.146 mW     9.341 mW     9.219 mW
Power, okotoks_bf                     255.2 mW     255.4 mW     255.3 mW
Hold buffers, top                     1.48%        1.30%        1.38%
Strict antenna deck, top              no gate      no gate      no gate
                                      over 200     over 200     over 200
====================================  ===========  ===========  ===========

R57's partition GDS is R52's bit for bit, and its top's clock-stage,
global-route, detailed-route, final and ECO databases are T57's. Excerpts
are in runs/r57_exit/. R57 is not a release.

6 Not checked or open
=====================

- clock-estimate passes with 0.007 ns in hand (u_reg_core +0.073 ns
  against 0.080 ns). The cause of the group's move, trunk nets that route
  lighter than the estimate while the nets on u_reg_core's path do not, is
  in the estimate, not mended; a per-class wire figure for the tree
  builder's trunk nets is the next step.
- The branch's 0.05 ns correction is the difference of two mean shifts in
  one trial (T55); R57 had the same placement.
- The top's global route allows congestion. FLW-0149 stops the stage at
  more than 10 congested gcells; it has not stopped a real run. After R57,
  make route-overflow-bad (in make ci and make signoff) runs the hook's
  overflow block as it stands on made-up reports in the router's format:
  two gcells as in T56 pass with two warnings, eleven stop the stage, and
  the check fails with the limit raised to 20.
- The clock stage's session can read a clock net lower than a new session
  on the saved database (section 2); sta::network_changed and per-net
  estimates did not serve. The final repair and the stage's own slew check
  cover it for slew; the balance and centring read the session's values.
- Unchanged: SRAM clock pins after their partition's flops (DR-26), the
  top's drc in signoff with the kit's main rules only, the antenna margin
  step at the top only, the SRAM delay-cell rule on the endpoint's own net
  only, and MnFil.c left to signoff's main deck.

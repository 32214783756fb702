======================================================
R51 and R52: top metal fill and reg_clk's south column
======================================================

The final top GDS of commit 096a733 broke the kit's filler rules on both
top metals (TM1Fil.a, a1, b and c, TM2Fil.a, a1, b and c), which signoff's
drc at the top did not report, and reg_clk's run from its south-edge pin
to its first repeater was over the 0.15 ns clock-path limit at every corner
and mode. R51 is ``make signoff`` from a clean checkout at 096a733, stopped
after the top's base GDS, which shows the fill faults. R52 is ``make
signoff`` from a clean checkout at cbe1e4a, with the partition's fill kept
off the top metals, a fill check on both levels, and a column of rows up
the south channel for reg_clk's repeaters. Trial T52a ran the partition's
fill stage alone, and T52b the top from floorplan to global route on a
copy of R51's build.

1 Fill on the top metals (R51)
==============================

The partition's fill rules (build/flow/okbf_partition/fill.json) leave out
TopMetal1 and TopMetal2, but the platform's config.mk sets FILL_CONFIG after
the design's, so density_fill read the platform's rules. R51's partition
GDS holds 7,742 TopMetal1 and 12,384 TopMetal2 fill shapes, which its
abstract does not show. At the top they overlap and crowd the top's own
fill and straps. scripts/fill_drc.py on R51's top base GDS (the kit's
main deck and sg13g2_maximal.drc on the fill and top metal layers) gives::

  FAIL  TM1Fil.a   10 markers, first at (2571.100, 3320.900) um
  FAIL  TM1Fil.a1  86 markers, first at (30.240, 3339.080) um
  FAIL  TM1Fil.b   636 markers, first at (2565.640, 2520.080) um
  FAIL  TM1Fil.c   161 markers, first at (37.420, 3220.019) um
  FAIL  TM2Fil.a   39360 markers, first at (2417.640, 3138.942) um
  FAIL  TM2Fil.a1  12154 markers, first at (1799.160, 2440.080) um
  FAIL  TM2Fil.b   66816 markers, first at (1933.927, 2446.800) um
  FAIL  TM2Fil.c   6681 markers, first at (1933.882, 2406.900) um
  CHECK FAIL 8 of 862 rules

The same GDS with the TopMetal fill of the partition cell deleted passes
both decks with no marker. The partition's FILL_CONFIG now goes on the
flow's command line (commit 03eab51). In T52a the partition's fill stage
filled Metal1 to Metal5 only, and R52's partition routed database is R51's
bit for bit.

2 The south column
==================

The column's rows, the TopMetal1 pair that feeds them and the chain are
described in the specification, sections 10.2 and 11.1 (commit cbe1e4a).
In R52 reg_clk's chain has seven sg13g2_buf_16, six in the column at x
1,300.32 um from y 30.24 um up and the last 25 um inside the band. After
placement the column held no cell; the clock stage put the chain there.

In T52b the top's final clock slew repair, after the balance stages,
stopped with EST-0104 when it inserted a buffer on a net whose driver it
had resized a round before. A full estimate before each round kept it
going, but then new nets read their old nets' slews and the repair split
107 nets in 12 rounds, so that was dropped. The final repair now adds
buffers only (9 in R52).

3 Results (R52)
===============

R52 ran for 146.4 minutes on eight threads and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 43 passed, 2 failed

fill-drc-top and fill-drc-partition pass, with no marker of either deck and
no TopMetal fill in the partition (runs/r52_exit/fill_drc.txt).
clock-path-slew-top passes every slew verdict, and reg_clk's port run now
reads::

  0.062  port     reg_clk                  (slow; 0.040 typical, 0.026 fast)
  0.062  input    reg_clk_entry_015435/A   (slow; 0.040 typical, 0.027 fast)

against 0.383 and 0.414 ns slow in R50. The worst pin of the top is 0.132
ns slow, 0.096 ns typical and 0.080 ns fast.

Two steps fail:

- clock-path-slew-top fails its annotation verdict at every corner and
  mode: ``5 clock nets unannotated or partly annotated``. The clock
  stage's rehang of loads across a store moved every load of five clock
  buffers to other drivers (clkbuf_1_1__f_clk_entry_net_715432,
  clkbuf_5_13__f_u_front_end.u_fft.gated_clk, clkbuf_5_16_0 and
  clkbuf_5_29_0 of clk_entry_net_715432_regs, delaybuf_3_clk), which then
  drive no wire, so signoff's extraction has none for them. R51's clock
  stage left none. Commit 3a5a5e4 keeps each driver's last load.
- clock-estimate: u_reg_core's 78 clock pins move +0.086 ns against the
  mean shift from the clock stage to the routed top, over the 0.08 ns
  tolerance (all groups: mean -0.100 ns)::

    u_reg_core   78   3.527 to 3.665   3.434 to 3.660   -0.014   -0.122   +0.086  over

The top's own clock tree spread wider than in R49: its flops span 0.545 ns
at the slow corner (R49: 0.304 ns), and the five-block skew is 0.675 ns,
within the 0.7 ns limit but over release 1.1's 0.60 ns target (R49: 0.571
ns). At the clock stage the top's flops already spread over 0.391 ns before
the final repair (R51: 0.308 ns), and the final repair's buffers came after
the balance stages.

The following table compares the main figures of R49 and R52.

====================================  ==================  ==========================
Figure                                R49 (0c1dc58)       R52 (cbe1e4a)
====================================  ==================  ==========================
Top fill, both decks                  not checked         0 markers
Partition TopMetal fill shapes        20,126 (R51)        0
reg_clk port run, slow                0.414 ns (R50)      0.062 ns
Clock-path slew, top, slow            0.139 ns, port run  0.132 ns, every pin
                                      left out
Flat setup, slow, func                +0.187 ns           +0.172 ns
Flat hold, fast                       +0.046 ns           +0.053 ns
Five-block skew, slow, flat           0.571 ns            0.675 ns
Insertion, slow, flat                 3.952 ns            3.967 ns
Clock-tree cells, whole block         42.09 mW            42.28 mW
Power, okotoks_bf                     255.2 mW            255.4 mW
Hold buffers, top                     1.48%               1.30%
Spare share, top                      2.44%               2.47%
Farthest flop from a spare flop, top  121.1 um            119.1 um
signoff, both levels                  PASS                PASS
make signoff steps                    42 passed           43 passed, 2 failed
====================================  ==================  ==========================

Excerpts are in runs/r52_exit/. R52 is not a release.

4 Unloaded clock buffers (R53)
==============================

Commit 3a5a5e4 kept each driver's last load in the clock stage's rehang.
R53 is ``make signoff`` at 3a5a5e4 on a copy of R52's build, which redid
the top from the clock stage. Its clock stage left no unloaded clock
buffer, but its global route stopped after repair_design::

  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The congestion report names reg_addr[11] in gcells of no capacity at x
1,267 to 1,282 um, y 1,066 to 1,073 um, over u_part0's north-east corner
beside the column's top. The column's free rows take cells that repairs
legalize there (R52 has a repair buffer, wire16221, at its foot), and the
placement of R53 differed from R52's below the clock stage. The rehang
change is taken back, so that the flow is R52's again, until a run with
the column's rows cut to the chain's own has passed.

5 Column rows cut to the chain (R54)
====================================

R54 is ``make signoff`` on a copy of R52's build with the flow of commit
983ff46: the rehang keeps each driver's last load, and after the chain is
inserted the column's rows are cut down to one under each of its fixed
repeaters. The top's ECO was redone by hand (its stamp does not follow the
base layout). The column held the six repeaters alone, no clock buffer was
unloaded, global route had no overflow, clock-estimate passed (u_reg_core
+0.066 ns) and the clock-path slew passed at the slow corner with every
net annotated (0.134 ns worst, reg_clk 0.060 ns). Both levels gave SIGNOFF
PASS, but the top's setup fell to +0.061 ns (R52: +0.172 ns) and its own
hold to +0.015 ns, and antenna-strict-top found one gate at 264.8 on Metal3
at (1,460.67, 1,060.18) um, by u_part1's north edge::

  FAIL  Ant.b  1 gate at or over 200 in cumulative metal ratio, worst 264.8 first at Ant.b_Metal3 (1460.67, 1060.18)

R54 was stopped there, and 7d9bd66 takes 983ff46 back, so that main builds
R52 again.

6 Not checked or open
=====================

- clock-path-slew-top's annotation verdict and clock-estimate fail on
  R52, as above. The rehang fix of the first stopped R53 in global route,
  and is taken back.
- The column's free rows can take cells that later repairs legalize, as in
  R52 (one buffer) and R53 (a route that failed). Cutting them to the
  chain's own (R54) cleared both failed steps of R52 but cost setup margin
  and left a gate over the strict antenna limit.
- A copied build keeps its ECO when only the base layout changes, since the
  ECO's stamp follows its scripts and settings alone.
- The five-block skew misses release 1.1's 0.60 ns target at 0.675 ns.
- fill_drc.py leaves Metal1 to Metal5 out of its cut, so the fill's
  space to those metals (MnFil.c) is judged by signoff's main deck alone.
- SRAM clock pins come after their partition's flops (DR-26). The top's
  drc in signoff runs the kit's main rules only.

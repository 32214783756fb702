=====================================
R46 to R48: release 1.3
=====================================

Release 1.3 mends two faults of the register port's reg_clk side at a port
reset alone (design review DR-39 and DR-40) and moves the top's clock loads
off drivers that reach them only across a store (DR-41). R48 is
``make signoff`` from a clean checkout at commit e48f396 on eight threads,
and is the run of release 1.3. R46 built the new register port on the clock
stage of release 1.2, trial T46 tried the new clock stage on R46's
placement, and R47 was the first clean run with it (section 4). The
partition's RTL did not change, and neither did its layout: R47 built the
partition GDS of R44 and R45 bit for bit (MD5 5c94f42d).

1 Release run (R48)
===================

R48 ran for 130.1 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 41 passed, 1 failed

The step that failed is antenna-strict-top: the strict antenna deck finds
one gate of the top at 200.3 against 200 (section 6)::

  FAIL  Ant.b  1 gate at or over 200 in cumulative metal ratio, worst 200.3 first at Ant.b_Metal2 (1393.80, 1959.99)

The flat timing passes, with setup +0.182 ns at the slow corner and hold
+0.012 ns at the fast corner, which is under release 1.1's +0.02 ns target
(R47: +0.053 ns). The five-block skew is 0.571 ns at the slow corner. The
partition's GDS is R45's bit for bit (MD5 5c94f42d; top c5589f47). Excerpts
are in runs/r48_exit/: the flat timing and clock summaries, the clock
network of each level, the clock-path slew of each level and corner, and
the strict antenna deck's verdicts.

2 Register port at a port reset alone
=====================================

The reg_clk side's core-reset synchronizer (u_sync_core) is cleared by the
port's own reset, so for two reg_clk edges after a port reset it showed the
core in reset while the core ran. A PORT_STATUS read served in those edges
returned CORE_RESET = 1. The top testbench's resets run reads PORT_STATUS as
the first access after three port resets alone, released at three phases of
reg_clk, and failed on the old port::

  fail run/test=resets: BENCH FAIL: resets: PORT_STATUS as the first access
  after a port reset alone: read 0x00000002 at 0xfffc, expected 0x00000000
  under mask 0x00000003 (cycle 20586, 152293.1 ns)

A second two-flop chain on the port reset (u_sync_seen) now holds every
request, PORT_STATUS included, until u_sync_core has sampled the core, two
reg_clk edges after the port reset releases (specification, sections 5.7
and 8.2). The bench passes at both levels' sign-off runs.

The port reset also cleared the held transfer words (xfer_write, xfer_addr,
xfer_wdata) while the clk side's synchronized request could still be 1 for
two clk edges, so a clk edge among the clears could decode a mix of old and
cleared bits. The words now have no reset and load only when a request is
raised. make reg-crossing runs the register port and core alone in Icarus
and asserts the port reset in every clk cycle of four writes' crossings, at
two points in each cycle. It checks that the words hold while the clk
side's synchronized request is 1 and that only the target changes, whole or
not at all. make reg-crossing-bad applies the old reset of the words to a
copy of the port::

  REG PASS 162 cases, 106 with the reset at req_sync 1, 154 writes performed
  REG FAIL case 5 (COORD_WS[3], cycle 2, 1.850 ns): transfer words changed
  from write 1 addr 0x0407 data 0x96573f6c to write 0 addr 0x0000 data
  0x00000000 while req_sync is 1 (8187.737 ns)

A zero-delay simulation clears every word bit at the same instant, so the
bench shows the cause (the words change under the request) and not the
misdirected write that staggered clears can give. A copy of the port that
clears only xfer_addr[13:7] was seen to make the bench report GEOM_V written
in place of the coordinate word.

3 Clock nets across the stores
==============================

R46 built the new register port with release 1.2's clock stage. Its top
missed the clock-path slew at 8 pins, worse than R45 (3 pins), since the
new netlist placed differently::

  FAIL  slew_func/slow  worst 0.271 ns at clk_sink_3815642/A (input), 8 pins over 0.150 ns
  FAIL  slew_func/typ   worst 0.226 ns at clk_sink_3815642/A (input), 4 pins over 0.150 ns

On R46's routed top the clock nets that a store lies across from south to
north routed far longer than their bounding box, and the others did not.
The worst of them are given in the following table, with their wire length
in the routed database.

============================================  ==========  ======  =========
Net                                           Bounding    Routed  Ratio
                                              box (um)    (um)
============================================  ==========  ======  =========
clknet_5_13_0 of reg_clk                      157         971     6.18
clknet_5_14_0 of reg_clk                      222         1,100   4.95
clknet_5_23_0 of reg_clk                      258         1,077   4.17
clknet_5_15_0 of reg_clk                      346         1,252   3.62
clknet_3_0_0 of clk                           393         1,031   2.62
clknet_5_5 of the FFT's gated tree            657         1,723   2.62
============================================  ==========  ======  =========

clknet_5_13_0's driver lies 33 um south of the coordinate store and two of
its flops 16 um north of it, but its wire runs 390 um west along the store
on Metal5, north past its west end on Metal4 and back on Metal3. The stores
block only Metal1 to Metal4, and TopMetal1 over them was nearly free (42
vertical runs over the coordinate store's 784 um, 2.3% of TopMetal1 used in
all), yet the global router took no clock net up over a store. Global
routes of R46's clock stage database with the clock layer range widened to
Metal2, with no capacity adjustment on TopMetal1, and with every clock net
marked as a signal net all gave the same detours (clknet_5_13_0: 958,
1,044, 958 and 986 um of guides). A rule that blocks only vertical runs
over a store predicted all twelve nets with a ratio over 1.8, and no net
that crosses a store east to west detoured.

The clock stage now moves each load that its driver reaches only across a
store (flow/clock_detour.tcl, specification section 11.2). A nearby driver
of the same tree takes it where one reaches it straight with a close output
arrival; otherwise a copy of the driver beside the store's end takes the
group on the driver's own input, so that the loads keep their number of
stages, or a buffer there on the driver's net where the input net is full.
Trial T46 ran the clock stage on R46's placement: 10 loads moved, 16 groups
on copies, and the global route gave no clock net over 1.85 times its
bounding box. On T46's routed base, before any ECO, signoff's extraction
gave::

  pass  slew_func/slow  worst 0.134 ns at clk_store_415658/A (input), 0 pins over 0.150 ns
  pass  slew_func/typ   worst 0.099 ns at clk_store_215656/A (input), 0 pins over 0.150 ns

The first version of the rule put a second buffer at the corner of each
detour and cost the moved loads two stages. The top's flops then spread
over 0.60 ns on the estimate, against 0.26 ns in R46, and the copies replaced
it. The copies' database edits also showed that a resize seen by the
estimator outside its own updates stops the next inserted buffer
(EST-0104): the clock stage now makes the estimate whole before its timing
repair.

The clock-path slew of R48 on signoff's extraction, at every pin of each
level's trees, is given in the following table. Shift mode gives the same
figures.

==============  ======  ======  =========  =========
Level           Mode    Corner  Worst pin  Pins over
==============  ======  ======  =========  =========
okbf_partition  func    slow    0.132 ns   0
okbf_partition  func    typ     0.088 ns   0
okbf_partition  func    fast    0.065 ns   0
okotoks_bf      func    slow    0.139 ns   0
okotoks_bf      func    typ     0.108 ns   0
okotoks_bf      func    fast    0.090 ns   0
==============  ======  ======  =========  =========

reg_clk's run from its pin to its first repeater is reported apart (design
review DR-34) and reads 0.414 ns at the slow corner.

4 First clean run (R47)
=======================

R47 (commit 3686412) ran for 125.6 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 36 passed, 6 failed

Flat setup was +0.186 ns and hold +0.053 ns, and the five-block skew
0.582 ns at the slow corner. Every pin of the top's trees met the clock-path
limit (0.132 ns worst, slow), but the following steps failed:

- clock-path-slew-top: six clock nets had no parasitics in signoff's
  extraction. Their drivers (clkbuf_1_1__f, clkbuf_2_0_0 of the FFT's gated
  tree, clkbuf_2_3_0 and three more) had lost every load to copies and drove
  nothing. A driver whose loads all lie across a store now moves there
  itself (commit e48f396; T46 on the new placement: 8 drivers moved, 7
  groups on copies, 2 behind a buffer, 19 loads on other drivers).
- spares-top, and with it handoff, handoff-compare and handoff-compare-bad:
  a logic gate lay 305.4 um from every spare group (_60434_, limit 300 um),
  and the top's hand-off stops at its spare list. The top now gets a cover
  group beside the logic gate farthest from every group while any lies over
  250 um from one (three groups in T46, 2.69% of the top's cell area).
- antenna-strict-top: one gate at 200.3 under the strict deck, the D or
  scan input of u_combiner.g_lane[0].sum23[31] at the end of 340 um and
  250 um nets. OpenROAD's own antenna check found no violation on R47's top
  even with a 20% ratio margin, so its repair cannot see it, and no change
  was made for it.

5 Targets
=========

The targets of release 1.2, and those of release 1.1 that stay, are given
in the following table with the figures of R45 (release 1.2) and R48.

====================================  ==================  ==========================
Target                                R45 (release 1.2)   R48 (release 1.3)
====================================  ==================  ==========================
Clock-path slew, partition            0.132 ns slow       0.132 ns slow (0.15 at most)
Clock-path slew, top                  0.193 ns slow,      0.139 ns slow, 0 pins over
                                      3 pins over
Spare share, partition and top        1.43%, 2.37%        1.43%, 2.44% (3% at most)
Farthest flop from a spare flop       124.2, 121.6 um     124.2, 121.1 um (150)
Farthest logic gate from a group      256.3, 273.8 um     256.3, 231.1 um (300)
Clock-tree cells, whole block         41.77 mW            42.09 mW (45 at most)
Power, okotoks_bf                     254.9 mW            255.2 mW (260 at most)
Five-block skew, slow, flat           0.472 ns            0.571 ns (0.60 at most)
Insertion, slow, flat                 3.93 ns             3.952 ns (5.1 at most)
Flat setup, slow, func                +0.216 ns           +0.182 ns (+0.05)
Flat hold, fast                       +0.053 ns           +0.012 ns (+0.02)
Hold buffers, partition and top       1.04%, 1.55%        1.04%, 1.47% (10%)
====================================  ==================  ==========================

6 Not checked or open
=====================

- The strict antenna deck finds one gate of the top at 200.3 in R47 and R48,
  each time the data input of a u_combiner.g_lane[0].sum23 flop at the end
  of a 340 um net from its xnor2 driver. OpenROAD's antenna check finds no
  violation there even with a 20% ratio margin, so the route stage's repair
  adds no diode, and no change was made for it. Listed in signoff/pending.
- The flat hold at the fast corner is +0.012 ns in R48, against the
  +0.02 ns target of release 1.1 (+0.053 ns in R47). The path was not
  examined before the end of the session. Listed in signoff/pending.
- reg_clk's port run reads 0.414 ns at its first repeater (slow), reported
  apart (DR-34). SRAM clock pins come after their partition's flops
  (DR-26). The top's drc runs the kit's main rules only.
- The integration notes keep R45's figures except where stated; R48's were
  not written into them.

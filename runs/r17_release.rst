=====================================
R16 and R17 make signoff, release 1.0
=====================================

1 Runs
======

Two clean checkouts ran ``make signoff`` side by side on eight threads each:

- R16 at commit 327b1ed: the flow of R15 with the fixes of its three misses
  (scan port buffers in the partition's ECO, output port buffers beside their
  driver, metal fill cleared from the monitor corridor) and the corridor case
  of ``make check-monitor-bad``.
- R17 at commit 45ffa54: R16's commit with three changes to the top's flow
  alone. The diodes at the partition inputs are placed after the route
  stage's repair and again in the ECO, where no hold cell can come between a
  diode and its pin, and a diode goes beside each top gate more than 100 um
  from the partition output that drives it (flow/okotoks_bf/diodes.tcl). The
  clock stage estimates clock wires with the resistance and capacitance per
  micron fitted to the long clock nets of the routed R15 top (1.02 ohm/um and
  0.1435 fF/um, against the kit's 2.49 ohm/um and 0.145 fF/um), and it trims
  delay chains of the tree builder whose sinks come later than all others
  (flow/clock_trim.tcl).

The partition's inputs are the same at both commits, and both runs built the
same partition GDS bit for bit. R17 took 119.5 minutes and R16 125.6 minutes,
with the two runs sharing the machine's fifteen cores.

R17 is release 1.0.

2 Verdicts
==========

===  ================  ===============================  ===========================
Run  okbf_partition    okotoks_bf                       make signoff
===  ================  ===============================  ===========================
R16  SIGNOFF PASS, 29  SIGNOFF PASS, 30                 25 passed, 2 failed
                                                        (clock-report, exit-reports)
R17  SIGNOFF PASS, 29  SIGNOFF PASS, 30                 27 passed, 0 failed
===  ================  ===============================  ===========================

Both levels passed every check of signoff in both runs, among them the
levels check, the die-area goals and the lock. signoff/pending holds no row.
R17 ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 27 passed, 0 failed

R16's flat clock report failed on the five-block skew, and its exit reports
failed with it, since they take only a passing source:

::

  slow_1p08V_125C  func   flat  clk 14615 pins insertion 2.470 to 3.259 ns skew 0.789 ns  ...  FAIL
      over the limit: clk skew, all five blocks 0.789 ns, at most 0.7 ns

3 Clock
=======

The flat clock report at the slow corner in func mode, per block (insertion
is the latest flop arrival in ns, skew the spread within the block):

=========  ===============  ===============
Block      R16              R17
=========  ===============  ===============
top        3.259, 0.741     3.167, 0.667
u_part0    2.892, 0.316     2.948, 0.315
u_part1    2.883, 0.316     2.889, 0.316
u_part2    2.787, 0.317     2.800, 0.317
u_part3    2.806, 0.317     2.815, 0.317
five       2.470 to 3.259,  2.483 to 3.167,
blocks     0.789            0.684
=========  ===============  ===============

At the fast corner the five-block skew is 0.454 ns in R16 and 0.397 ns in
R17. The R17 ECO added no clock buffer, and its clock stage logged clock
slew at the sinks of 0.111, 0.087 and 0.076 ns at the slow, typical and fast
corners against its 0.120 ns limit.

The five-block skew of R17 keeps 0.016 ns of the 0.7 ns limit. The top's own
flops set both ends: the earliest top flops (FFT butterfly, 2.50 ns) lie
close to the earliest partition flops (u_part2, 2.483 ns), and the latest are
40 clk flops at 2.95 to 3.17 ns: 21 in u_reg_core, 13 of the coordinate
register interface at the top and 6 in u_coord_arbiter.

The clock stage had estimated the top's flops and SRAMs at 2.678 to 2.990 ns
with the partitions' flop centre 0.010 ns from the top's. An arrival at every
top clock pin, taken on the clock stage's database with its estimate and on
the routed ECO database with its SPEF (top session at the slow corner, no
derates), shows where the two part:

==========================  =====  ================  ================  ================
Group (clk domain)          Pins   Clock stage       Routed            Change, mean
                                                                       (largest)
==========================  =====  ================  ================  ================
u_reg_core                  78     2.584 to 2.727    2.585 to 3.057    +0.090 (+0.331)
u_coord_arbiter             109    2.694 to 2.862    2.573 to 2.995    +0.080 (+0.289)
u_front_end.u_fft           1261   2.548 to 3.011    2.433 to 2.891    -0.083 (+0.137)
u_seed_generator            384    2.574 to 2.801    2.468 to 2.898    -0.082 (+0.198)
u_map_integrator            275    2.690 to 2.871    2.599 to 2.703    -0.091 (-0.077)
==========================  =====  ================  ================  ================

The latest u_reg_core flops hang on a separate register tree (clk_regs) of 13 stages
of sg13g2_buf_16 behind two delay stages, most of them repeaters on mid-length
nets. Those nets come out slower once routed than the fitted clock wire
estimate reads them, while the long upper-metal nets that the fit came from
come out as estimated. One figure per micron cannot fit both; the routed
clock nets of R15 ran at about 4.5 ohm/um below 100 um, 2.48 ohm/um from 100
to 300 um and 1.02 ohm/um above. The margin is open (design review DR-19).
Routing the clock nets on fixed upper layers, and estimating them with those
layers' own figures, is the fix that the figures point to.

4 Timing
========

=============  ==================  ==================
Figure         R16                 R17
=============  ==================  ==================
Top setup      +0.061 ns           +0.011 ns
Top hold       +0.023 ns           +0.067 ns
Flat setup     +0.061 ns (slow)    +0.011 ns (slow)
Flat hold      +0.023 ns (fast)    +0.063 ns (fast)
Crossings      setup +0.565,       setup +0.540,
(worst)        hold +0.239         hold +0.151
=============  ==================  ==================

The worst flat setup path of R17 is the top's own. Every path between the
top and each partition instance passes with 0.151 ns of hold and 0.540 ns of
setup at the worst (runs/r17_exit/flat_timing.txt).

The excerpts in runs/r17_exit/ are generated: clock.txt and flat_timing.txt
by scripts/exit_reports.py from the flat reports of this run, and
handoff_compare.txt is the output of scripts/handoff_compare.tcl in the
handoff-compare step, with the build folder's path cut to build/.

5 Project checks of R17
=======================

========================  ======  =============================================
Step                      Result  Note
========================  ======  =============================================
handoff                   pass    both levels, six models each, manifest
scan-shift-top            pass    every chain of both final netlists
check-layout-top, -bad    pass
hold-area-top             pass    707 delay cells, 2.11% of cell area
flat-timing               pass    setup +0.011 ns, hold +0.063 ns (fast)
clock-report              pass    insertion 2.48 to 3.17 ns, skew 0.684 ns
                                  slow, 0.397 ns fast
handoff-compare, -bad     pass    338 port times within 8 ps
exit-reports, -bad        pass    runs/r17_exit/
check-monitor             pass    six pins reach the north edge, no shape in
                                  the way
check-monitor-bad         pass    the stand-in moved by 20 um fails; a top
                                  Metal4 wire across the corridor fails the
                                  two Metal4 pins and no other
scan-shift-partition      pass
scan-shift-bad            pass
x-check, x-check-bad      pass
check-layout-partition    pass
hold-area-partition       pass    495 delay cells, 1.51% of cell area
partition-antenna-test    pass
saturation16, -bad        pass    sixteen snapshots in 22 s
========================  ======  =============================================

The ECO of R17 added 24 cells (one hold cell), six port buffers and no
diode: the route stage had placed 359 diodes at the partition inputs and at
far partition loads after its repair, and the ECO's own call found none
missing. It removed 6,551 fill shapes from the keep-out and 2,050 from the
corridor.

6 Antenna under the stricter deck
=================================

The kit's antenna deck was written again outside the repository with one
change: at each metal and via step the diode flag is taken from the net as
connected up to that layer, so that a diode counts only where it already
protects the gate. It ran on one thread in 35 minutes on each top GDS:

===  ======  ======================================================
Run  Gates   Ratio and place
===  ======  ======================================================
R16  4       203.1 at one top net (two gates), 200.6 at one net
             inside okbf_partition (two gates)
R17  4       200.2 at one top net (two gates), 200.6 at the same
             partition net
===  ======  ======================================================

All four are at Metal3 and at most 1.6% over the ratio of 200. The partition
net is found by the same deck on the partition's base GDS alone, so it is the
partition's own. On R15 the earlier copy of the deck had marked 21 gates at
200 to 623. That copy was lost with its machine and the R15 GDS with it, so
the two decks were not run on one layout: the drop to four gates is not shown
to come from the layout alone. The new deck was seen to fail on a bad input:
on the partition's base GDS with a 56 um² plate added at three input pins, it
marked the input buffer of seed_data[0] (a Metal4 pin) at 360.6 from Metal4
up. The plates at the two Metal2 pins were not marked: those nets reach their
buffers only through Metal3, so a plate is not joined to the gate while
Metal2 is formed, and the deck counts each layer's area as joined at that
layer. On
R16's final database, the diode rule of R17 would add 2 diodes at partition
inputs and 34 at far loads, where R15 had 11 partition inputs without a
diode. signoff's antenna check passes both runs.

7 Figures of R17
================

==============================  ======================  ======================
Figure                          okbf_partition          okotoks_bf
==============================  ======================  ======================
Setup, slow                     +0.276 ns               +0.011 ns
Hold, fast                      +0.023 ns               +0.067 ns
Power                           68.92 mW                316.4 mW
Cell area                       535,072 um2             547,426 um2
Cells placed                    38,962                  36,272
Static IR drop                  0.106%                  0.148%
Mutants, all / control          27 of 30 / 18 of 20     26 of 30 / 18 of 20
==============================  ======================  ======================

The figures are in runs/signoff.csv, written by R17's ``--record``.

8 Repeat of the release build (R18)
====================================

A third clean checkout of commit 45ffa54 ran ``make signoff`` on eight
threads after R17. Its partition GDS, the top's base GDS and the top's ECO
GDS are equal to R17's bit for bit (MD5 8d790922, e590a53f and 51017961), so
the release figures, the five-block skew among them, come back on a rebuild.
R18 ended SIGNOFF PASS at both levels and ``signoff: 27 passed, 0 failed``
in 103 minutes, and its recorded figures, flat timing and clock excerpts are
equal to R17's.

9 Trial: clock nets on Metal4 and Metal5 (R19)
==============================================

To test whether the late register tree comes from clock nets routed on the
thinner layers, the top was routed again from R17's clock stage at commit 12d2b1c with one
line, ``set_routing_layers -clock Metal4-Metal5``, added at the end of
flow/okotoks_bf/global_route.tcl (run before global routing; the line is not
kept), on six threads, followed by its ECO, signoff's extraction alone and the flat clock
report. The clock stage was R17's.

=============  ==================  ==================
Figure         R17                 R19 (trial)
=============  ==================  ==================
Top flops      2.500 to 3.167,     2.454 to 3.191,
               0.667               0.737
Partitions     2.483 to 3.097      2.435 to 3.022
Five-block     0.684 ns            0.756 ns (fails)
skew, slow
Five-block     0.397 ns            0.459 ns
skew, fast
=============  ==================  ==================

Holding the clock nets to Metal4 and Metal5 spreads the top's own flops
further, so the change is not taken. Global-route parasitics cannot stand in
for the routed clock: on R17's clock stage database they read the top's
clock arrivals 0.43 ns later on average than the extracted routed top, with a
spread of 0.72 ns against 0.62 ns.

10 Trial: clock tree repeaters every 300 um at the top (R20)
=============================================================

The late register tree of section 3 is a chain of repeaters 100 um apart
(CTS_BUF_DISTANCE of flow/common.mk), on nets short enough to route slower
per micron than the clock stage's estimate. The top was built again from its
floorplan at commit 12d2b1c with ``export CTS_BUF_DISTANCE = 300`` added at
the end of flow/okotoks_bf/config.mk (not kept), on six threads, through its
ECO, signoff's extraction alone, the flat clock report and the flat timing.

=============  ==================  ==================
Figure         R17                 R20 (trial)
=============  ==================  ==================
Delay stages   2                   6
ahead of the
top's tree
Top flops      2.500 to 3.167,     2.435 to 2.961,
               0.667               0.526
Five-block     0.684 ns            0.643 ns
skew, slow
Five-block     0.397 ns            0.341 ns
skew, fast
Flat setup,    +0.011 ns           -0.304 ns at 5
slow func                          endpoints (fails)
Flat hold,     +0.063 ns           +0.050 ns
fast
=============  ==================  ==================

The shallower tree pulls the top's latest flops in by 0.21 ns and leaves the
five-block skew 0.057 ns inside the limit, and the partitions now set its
late end (u_part1's SRAM clock pins at 3.078 ns). The five failing endpoints
are map_overflow and four bits of u_map_integrator.store_wdata, the map
integrator's read-modify-write group that already led the top's setup paths
in R13; its SRAM and its capture flops no longer share the clock arrival that
the repair of the clock stage had timed. The change is not taken as is: it
needs that group repaired on the new tree before a whole run.

=====================================
R40 to R45: release 1.2
=====================================

Release 1.2 prepares the base layers for metal-only fixes: spare cells at
both levels, the clock trees held to a slew limit at every pin, and the
antenna rule met with a diode counted only where it protects. R45 is
``make signoff`` from a clean checkout at commit e11bb02 on eight threads,
and is the run of release 1.2. R40 and R44 were the clean runs before it;
their misses and the trials that mended them are in section 6. Releases 1.0
(R17, commit 45ffa54) and 1.1 (R30, commit 41ecc59) stay buildable from
their commits.

1 Release run (R45)
===================

R45 ran for 98.3 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 39 passed, 1 failed

The step that failed is clock-path-slew-top, which measures the clock-path
slew target at the top, missed and listed (section 3). Every other step
passed, each new check's bad-input twin failed as it must, and the
partition's GDS is R44's bit for bit (MD5 5c94f42d; top fa1a328c). Both
levels are signed off. Excerpts are in runs/r45_exit/: the flat timing and
clock summaries, the clock network of each level, the clock-path slew of
each level and corner, and the strict antenna deck's verdicts.

2 Spare cells
=============

Both levels carry spare groups placed by query from their control logic
(Okotoks-BF specification, section 14). make spares-partition and
spares-top judge them on the final layouts and write the spare lists that
go into the hand-off views. The figures of R45 are given in the following
table.

==============================  ==================  ==================
Figure                          okbf_partition      okotoks_bf
==============================  ==================  ==================
Groups (full, cover)            51 (4, 47)          85 (10, 75)
Spare cells, spare flops        542, 51             930, 85
Spare area, share               7,374 um², 1.43%    12,574 um², 2.37%
Farthest flop from a spare      124.2 um            121.6 um
flop (limit 150 um)
Farthest logic gate from a      256.3 um            273.8 um
group (limit 300 um)
Tie cells over 8 loads          0 of 3,352          0 of 4,068
==============================  ==================  ==================

The check fails on a partition with two groups removed, one spare output
joined to a net and one input untied (make spares-bad, R45)::

  FAIL  flop_reach                   2809 flops, farthest 223.5 um from a spare flop (u_lane0.u_mac.c_diff\[8\]$_DFF_P_), limit 150 um
  FAIL  spare_inputs                 inputs not tied to a tie cell of their group: 1 spare_grid44_nor_0/A
  FAIL  spare_outputs                outputs connected to anything: 1 spare_lane_control_nand_1/Y
  CHECK FAIL 3 of 15

3 Clock slew at every pin of the trees
======================================

Both levels' constraints hold every clock-tree pin to 0.15 ns
(set_max_transition -clock_path). The partition's clk port and the top's
clk and reg_clk ports get a chain of sg13g2_buf_16 repeaters ahead of the
tree builder, every clock net over 0.135 ns on the placed estimate is
repaired after the tree, and the top's ECO holds its clock nets to the same
figure on signoff's extraction of the routed base (specification, section
11.1). make clock-path-slew-partition and clock-path-slew-top measure the
slew at every pin of each tree on signoff's extraction, at every corner and
in both modes. The worst pin of each level, corner and mode in R45 is given
in the following table.

==============  ======  ======  ===============================================  ============
Level           Mode    Corner  Worst pin                                        Pins over
==============  ======  ======  ===============================================  ============
okbf_partition  func    slow    0.132 ns, clk_slew_013078/A (lane gate buffer)   0 of 4,108
okbf_partition  func    typ     0.088 ns, clk_slew_013078/A                      0
okbf_partition  func    fast    0.065 ns, clk_sink_2213070/A                     0
okotoks_bf      func    slow    0.193 ns, clkbuf_leaf_37_u_front_end.u_fft...    3 of 5,214
okotoks_bf      func    typ     0.153 ns, clkbuf_leaf_37_u_front_end.u_fft...    2
okotoks_bf      func    fast    0.126 ns, clkbuf_leaf_37_u_front_end.u_fft...    0
==============  ======  ======  ===============================================  ============

Shift mode gives the same figures at every corner. The partition meets the
limit everywhere. At the top, the pins over the limit at the slow corner are
the inputs of clkbuf_leaf_37 and clkbuf_leaf_38 of the FFT's gated tree
(0.193 ns), which clknet_5_7 reaches round the FFT store from 440 um south
of them, and of clkbuf_leaf_1 (0.156 ns); at the typical corner the first
two (0.153 ns). The ECO sized twelve clock drivers to sg13g2_buf_16 on the
extraction and left five nets over its 0.135 ns target (FLW-0024), two of
them over the limit. reg_clk's run from its pin to its first repeater is
reported apart, since no row lies within 1 mm of the pin::

  run   0.413  input    reg_clk_entry_015729/A
  run   0.381  port     reg_clk

The target is missed at the top and listed in signoff/pending (section 7).

4 Antenna with a diode counted only where it protects
=====================================================

make antenna-strict-partition and antenna-strict-top build the strict copy
of the kit's antenna deck at run time and run it on each final GDS on four
threads, failing on any gate over 200. Before the change, on R30's top GDS
(release 1.1), the check gave::

  FAIL  Ant.b  4 gates at or over 200 in cumulative metal ratio, worst 221.3 first at Ant.b_Metal3 (433.11, 1577.71)
           ratio  first rule               x         y  polygons  through
  gate     221.3  Ant.b_Metal3        433.11   1577.71         2  Ant.b_TopMetal2 221.3
  gate     214.6  Ant.b_TopMetal1    1367.16   1082.89         2  Ant.b_TopMetal2 214.6
  gate     214.0  Ant.b_TopMetal1    1219.33   1082.89         2  Ant.b_TopMetal2 214.0
  gate     201.3  Ant.b_Metal3        355.07   1760.96         2  Ant.b_TopMetal2 201.3
  CHECK FAIL 1 of 8

With a diode beside every SRAM input and every port load more than 100 um
from its driver (specification, section 10.4), R45 gives at both levels::

  antenna deck on okbf_partition: 400 s, 4 threads, exit 0
  pass  Ant.b  no gate at or over 200 in cumulative metal ratio
  CHECK PASS 8
  antenna deck on okotoks_bf: 1209 s, 4 threads, exit 0
  pass  Ant.b  no gate at or over 200 in cumulative metal ratio
  CHECK PASS 8

The route stage placed 95 diodes in the partition (84 SRAM inputs, 11
port loads) and 242 at the top (215 SRAM inputs, 27 port loads).

make antenna-strict-bad builds three inverters at run time, two with 500 um
of Metal2 on their input (one of them with a diode joined only on Metal3)
and one with 5 um, and must see exactly the first two marked::

  gate     414.2  Ant.b_Metal2         10.71     11.89         2  Ant.b_TopMetal2 414.2
  gate     414.3  Ant.b_Metal2         50.72     11.89         2  Ant.b_TopMetal2 414.3
  CHECK FAIL 1 of 8

5 Targets
=========

The targets of release 1.2, and those of release 1.1 that stay, are given
in the following table with the figures of R30 (release 1.1) and R45.

====================================  ==================  ==========================
Target                                R30 (release 1.1)   R45 (release 1.2)
====================================  ==================  ==========================
Spare share, partition and top        none                1.43%, 2.37% (3% at most)
Farthest flop from a spare flop       none                124.2, 121.6 um (150)
Clock-path slew, partition            not measured        0.132 ns slow (met)
Clock-path slew, top                  not measured        0.193 ns slow, 3 pins over
                                                          (missed, listed)
Strict antenna deck                   4 gates, 201.3 to   none over 200 (met)
                                      221.3, top
Clock-tree cells, whole block         40.70 mW            41.77 mW (45 at most)
Power, okotoks_bf                     253.6 mW            254.9 mW (260 at most)
Five-block skew, slow, flat           0.574 ns            0.472 ns (0.60 at most)
Insertion, slow, flat                 2.80 ns             3.93 ns (5.1 at most)
Flat setup, slow, func                +0.140 ns           +0.216 ns (+0.05)
Flat hold, fast                       +0.055 ns           +0.053 ns (+0.02)
Hold buffers, partition and top       1.01%, 2.08%        1.04%, 1.55% (10%)
IR drop, partition and top            0.072%, 0.067%      0.069%, 0.068% (1.5%)
Clock estimate                        pass                pass (mean shift -0.077 ns)
====================================  ==================  ==========================

6 Runs before the release
=========================

The first clean run (commit 5563a33) stopped in the partition's global
placement: the flow sources its hooks inside a procedure, and the spare
script's procedures read its settings as globals. It now runs at global
scope. The second (769aec6) was stopped after its partition clock stage,
which a review of the changed clock plan (design review DR-31 to DR-38)
showed with its flops spread over 0.70 ns: the tree builder had padded the
538 free flops and the four SRAMs against its estimate of the gated lane
tree, whose gate drove its root over 766 um until the slew repair buffered
it. Both levels now trim the tree builder's chains against the sinks that no
chain feeds, SRAM clock pins included (DR-32).

R40 (commit ddc5944) ran for 97.5 minutes. Every step passed except the
following, each mended for R44 or R45:

- signoff-partition: electrical, u_spec_bank1's A_DIN[14] at 0.599 ns
  against 0.5952 ns. A route-stage hold cell drives the pin and a long
  branch to u_spec_bank0 (0.493 ns on the base layout's extraction), and the
  ECO's hand edit for the same pattern in R30 named nets that R40 did not
  have. The partition's ECO now mends drivers over their limit on signoff's
  extraction, SRAM inputs against their own limit less 20%, and gives the
  mended nets' loads hold cells (flow/eco_drive.tcl). On R40's partition
  (trial T41) it swapped two buffers and put a buffer beside the hold cell,
  and signoff's electrical and slack checks passed.
- signoff-top: levels only, on the partition's verdict.
- handoff, handoff-compare, handoff-compare-bad and spares-top: the spare
  check held every cell to 300 um of a group and failed at 498.1 um on
  wire16416, a repeater of the top's repair on a long wire with no logic
  near it. It now holds the logic gates (273.8 um at the top).
- clock-path-slew-top: 42 pins over 0.15 ns at the slow corner, worst
  0.286 ns at the FFT's leaf buffers, though the clock stage had every pin
  at 0.131 ns or less on the placed estimate. Nine trunk and leaf-level nets
  read 2 to 3 times their estimate once routed: clknet_6_3 (285 um between
  its pins) routed 1,082 um, most of it Metal5 round the coordinate store,
  whose Metal5 straps block the crossing. The top's ECO now judges its clock
  nets on signoff's extraction of the routed base: a buffer over 0.135 ns
  takes the next size up to sg13g2_buf_16, and a net still over 0.15 ns
  gets a buffer for its farther half. On R40's top (trial T43) sizing brought
  12 nets over 0.135 ns to 5, and splitting at 0.135 ns left 3 pins at 0.20
  to 0.21 ns and cost 8 hold misses at the fast corner behind the FFT's
  split net. R44 split only over 0.15 ns and picked hold pins again after
  the clock edits.

R40's partition and top passed the strict antenna deck (0 markers), the
flat timing (setup +0.211 ns, hold +0.053 ns), the flat clock report
(five-block skew 0.474 ns slow) and the clock estimate.

R44 (commit 7621cbd) passed at the partition (SIGNOFF PASS) and failed
signoff's slack check at the top: the ECO split clknet_5_7 of the FFT's
gated tree and clknet_6_3 of the register tree, both still over 0.15 ns
with sg13g2_buf_16 drivers, and eight FFT flops behind the split missed
hold at the fast corner by up to 0.080 ns (fly_q7[0] to fly_q8[0]). The
ECO's second hold pick had timed the split nets unrouted and passed them.
R44 was stopped there. The top's ECO now only sizes clock drivers on the
extraction and reports the nets that stay over (R45).

7 Not checked or open
=====================

- The top's clock-path slew is over 0.15 ns at 3 pins at the slow corner
  and 2 at the typical corner (section 3), after three attempts: the repair
  on the placed estimate in the clock stage (R40: 42 pins over), the ECO's
  sizing on the extraction (R45: 3), and the ECO's split of the nets still
  over (R44: the same slews, and eight hold misses). The nets route round
  the FFT stores and the coordinate store, whose Metal5 straps block the
  clock layers. reg_clk's port run reads 0.413 ns. Both are listed in
  signoff/pending.
- SRAM clock pins come about 0.09 ns after their partition's flops
  (DR-26).
- The top's drc runs the kit's main rules only.

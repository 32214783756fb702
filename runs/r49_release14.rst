=====================================
R49: release 1.4
=====================================

Release 1.4 closes the two items that release 1.3 (R48) left open: one gate
of the top at 200.3 under the strict antenna deck, and the flat hold at the
fast corner at +0.012 ns against the +0.02 ns target. Both were the top's
ECO (design review DR-42 and DR-43). R49 is ``make signoff`` from a clean
checkout at commit 0c1dc58 on eight threads, and is the run of release 1.4.
The RTL, the constraints and every stage before the top's ECO are those of
release 1.3: R49 built R48's partition GDS (MD5 5c94f42d) and R48's routed
top before the ECO (MD5 86f67a9d) bit for bit. Trial T49 ran the new ECO on
a copy of R48's build, and R49's top GDS is T49's bit for bit (MD5
2e8ccd18). Release 1.4 is not signed off: R49's clock-path-slew-top left
reg_clk's port run out of its verdict, and judged, the run fails at every
corner and mode (R50, runs/r50_port_run.rst).

1 Release run (R49)
===================

R49 ran for 155.8 minutes and ended::

  SIGNOFF PASS okbf_partition: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS okotoks_bf: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff: 42 passed, 0 failed

Every step of ``make signoff`` passed. The strict antenna deck finds no
gate over 200 at either level::

  pass  Ant.b  no gate at or over 200 in cumulative metal ratio

The flat timing passes, with setup +0.187 ns at the slow corner and hold
+0.046 ns at the fast corner, which meets release 1.1's +0.02 ns target
(R48: +0.182 and +0.012 ns). The five-block skew is 0.571 ns at the slow
corner and the clock-path slew 0.139 ns at the top (slow), as in R48. The
run took 155.8 minutes, against 130.1 for R48, while trial T49's antenna
deck and flat timing ran beside its first hour.

Excerpts are in runs/r49_exit/: the flat timing and clock summaries, the
clock network of each level, the clock-path slew of each level and corner,
and the strict antenna deck's verdicts.

2 Antenna margin at the top
===========================

In R47 and R48 the strict deck (the kit's antenna deck with a diode counted
only on the layers that already join it to the gate) marked one gate of the
top at 200.3 against 200, the data input of a u_combiner.g_lane[0].sum23
flop. On R48's routed top, check_antennas gives that pin::

  Pin:   u_combiner.g_lane\[0\].sum23\[29\]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    Layer: Metal2
      Cumulative area ratio:  199.31
      Required ratio:  200.00 (Cumulative area)

The deck reads 0.95 on Metal1 (the gate's own pin) and 199.3 on Metal2:
about 225 um of Metal2 from the flop towards its xnor2 driver, which is
joined only on Metal3. check_antennas counts the routed metal from Metal2
up and passes any ratio up to the limit, so the router's repair adds no
diode. Its ratio margin did not reach this pin either: repair_antennas
-ratio_margin 5, 10 and 20 on R48's routed top found no violation.

R48's routed top had 39 gate pins over 160 and 18 over 180 in check_antennas'
verbose report. The top's ECO now reads that report after its route round
and puts a diode beside each gate pin over 180 (90% of the limit) on some
layer that has no diode of its net within 30 um, and routes those nets
again (flow/okotoks_bf/antenna_margin.tcl, specification section 10.4). In
R49 it placed 17 diodes for 18 pins (one pin had a new diode within 30 um),
and the report after the round had no pin over 180. The step reads every
line of the report as one of its known forms and stops on any other, and
stops if the report has no cumulative ratio. A trial of it stopped in
detailed placement (DPL-0036): the route round ends with filler cells, so
the step now removes them and the metal fill before it places diodes.

3 Hold at the SRAM inputs of rerouted nets
==========================================

R48's flat hold of +0.012 ns was u_map_integrator.u_map_store0's A_ADDR[0]
(from rmw_column[1] through hold15993 and place14430). The top's ECO had
chosen its hold pins on signoff's fast extraction of the routed base, where
the pin read +0.17 ns, then sized place14430 from sg13g2_buf_4 to
sg13g2_buf_8 for its slow slew (0.499 ns) and routed its net again. With
the new driver on the old wire the session read +0.10 ns. The new wire came
back with 0.106 pF for 0.17, the pin's fast slew fell from 0.16 to 0.09 ns,
and the SRAM's hold time rose from 0.21 to 0.276 ns, which left +0.012 ns.

Each SRAM input on a net of a new or resized cell with under 0.2 ns of hold
in the ECO session, and setup in hand for a delay cell, now gets one as well
(specification section 11.3). In R49 that gave delay cells to A_ADDR[0]
and A_ADDR[5] of both map stores (0.091 to 0.106 ns in the session), and
the ECO placed 50 delay cells in all (46 in R48). The first trial of the
rule stopped at its pin lookup (FLW-0103), which had escaped the brackets of
an SRAM bus pin; SRAM instance names have none, so the pin is now looked up
by its name as it stands. The worst flat hold is now +0.046 ns, at
u_map_store0's A_ADDR[2] from rmw_column[3], and the top's own sign-off
reads the same.

4 Targets
=========

The targets of the earlier releases that stay are given in the following
table with the figures of R48 (release 1.3) and R49.

====================================  ==================  ==========================
Target                                R48 (release 1.3)   R49 (release 1.4)
====================================  ==================  ==========================
Strict antenna deck, both levels      top: 1 gate at      no gate over 200 (200 at
                                      200.3               most)
Flat setup, slow, func                +0.182 ns           +0.187 ns (+0.05)
Flat hold, fast                       +0.012 ns           +0.046 ns (+0.02)
Clock-path slew, partition            0.132 ns slow       0.132 ns slow (0.15 at most)
Clock-path slew, top                  0.139 ns slow       0.139 ns slow without the
                                                          port run (0.414 ns, R50)
Spare share, partition and top        1.43%, 2.44%        1.43%, 2.44% (3% at most)
Farthest flop from a spare flop       124.2, 121.1 um     124.2, 121.1 um (150)
Farthest logic gate from a group      256.3, 231.1 um     256.3, 231.1 um (300)
Clock-tree cells, whole block         42.09 mW            42.09 mW (45 at most)
Power, okotoks_bf                     255.2 mW            255.2 mW (260 at most)
Five-block skew, slow, flat           0.571 ns            0.571 ns (0.60 at most)
Insertion, slow, flat                 3.952 ns            3.952 ns (5.1 at most)
Hold buffers, partition and top       1.04%, 1.47%        1.04%, 1.48% (10%)
====================================  ==================  ==========================

5 Not checked or open
=====================

- reg_clk's port run reads 0.414 ns at its first repeater (slow), which
  R49's clock-path-slew-top left out of its verdict (DR-34, judged in
  R50). SRAM clock pins come after their partition's flops (DR-26). The
  top's drc runs the kit's main rules only.
- The partition has no antenna margin step; its layout is that of release
  1.2, and the strict deck passes it.
- The SRAM delay-cell rule covers the endpoint's own net only. A rerouted
  net further up a path can also change the slew at an endpoint; none did
  in R49.

=======================================
R02 Partition placement, first attempts
=======================================

1 Runs
======

``make partition`` through global and detailed placement, slow corner, func
mode, 5% OCV, 0.22 ns setup uncertainty, ideal clocks.

2 First run (commit 7d436ad)
============================

The first placed partition missed setup by 0.606 ns. Every failing path
started at the free-running slot phase register and ran through a wide phase
decode and a four-way operand select into a multiplier::

  Startpoint: phase[1] (rising edge-triggered flip-flop clocked by clk)
  Endpoint:   u_step.k2[29] (rising edge-triggered flip-flop clocked by clk)
  slack (VIOLATED)  -0.606

The select, the 16 x 17 Booth product and its final adder shared one cycle,
and the phase register drove more than a hundred select inputs.

3 Fix
=====

The RTL was changed at the cause (commit c843795): a registered one-hot copy
of the phase drives every select, the step and squarer operands are loaded a
phase ahead so that no select sits in front of a multiplier, the first and
last flags of the accumulators are registered a phase early, and each pair's
reads are delayed by 0 to 3 cycles instead of its read data, which removed
three 73-bit alignment registers.

4 Result
========

The table compares the two runs.

=================  ==========  ==========
Figure             7d436ad     c843795
=================  ==========  ==========
WNS (ns)           -0.606      +0.169
TNS (ns)           not kept    0
Worst path         phase to    u_lane0.phasor[2] to
                   u_step      u_lane0.u_rotate.k1[32]
Hold, ideal clock  not read    -0.636 (repaired after the clock tree)
=================  ==========  ==========

The remaining worst path is a whole 16 x 17 Booth product in one cycle. The
next step, if the routed run needs it, is a carry-save product with its final
add in the following stage.

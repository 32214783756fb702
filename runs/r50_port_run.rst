=====================================
R50: reg_clk's port run judged
=====================================

R49 (release 1.4) ended ``signoff: 42 passed, 0 failed``, but its
clock-path-slew-top left reg_clk's run from the south-edge pin to the first
repeater out of the verdict. The step took the nets of the ports named in
the Makefile's CLOCK_PORT_RUNS, printed their pins as "port run, not
judged" and counted only the rest against the 0.15 ns clock-path limit. At
commit fbdcdb6 scripts/clock_path_slew.tcl judges every pin of each tree.
R50 is make clock-path-slew-top, clock-path-slew-partition and
clock-path-slew-bad at fbdcdb6 on R49's build, that is R49's final
databases and signoff's extraction, on four threads each. No layout changed.

1 Results
=========

clock-path-slew-top fails at every corner and mode. Its slow func report
begins::

  okotoks_bf func/slow: 5514 clock pins, worst 0.414 ns, limit 0.150 ns, 2 over
    0.414  input    reg_clk_entry_015599/A
    0.383  port     reg_clk
    0.139  input    clk_sink_2815632/A

and its verdicts are::

  FAIL  slew_func/slow               worst 0.414 ns at reg_clk_entry_015599/A (input), 2 pins over 0.150 ns
  FAIL  slew_shift/slow              worst 0.414 ns at reg_clk_entry_015599/A (input), 2 pins over 0.150 ns
  FAIL  slew_func/typ                worst 0.264 ns at reg_clk_entry_015599/A (input), 2 pins over 0.150 ns
  FAIL  slew_shift/typ               worst 0.264 ns at reg_clk_entry_015599/A (input), 2 pins over 0.150 ns
  FAIL  slew_func/fast               worst 0.178 ns at reg_clk_entry_015599/A (input), 1 pins over 0.150 ns
  FAIL  slew_shift/fast              worst 0.178 ns at reg_clk_entry_015599/A (input), 1 pins over 0.150 ns

The pin reads 0.220 ns at the typical corner and 0.119 ns at the fast
corner, where it meets the limit. Every other pin of the top is at 0.139 ns
or less. clock-path-slew-partition passes at every corner and mode (0.132
ns slow), since the partition has no port run.

The following table compares the steps in R49 and R50.

=========================  =================================  =================================
Step                       R49 (0c1dc58)                      R50 (fbdcdb6, R49's layout)
=========================  =================================  =================================
clock-path-slew-top        pass, port run "not judged"        FAIL at 6 of 6 corners and modes
clock-path-slew-partition  pass, 0.132 ns slow                pass, 0.132 ns slow
clock-path-slew-bad        pass, 3 cases                      pass, 4 cases
=========================  =================================  =================================

2 Bad case
==========

clock-path-slew-bad now also holds the top's final database to 0.2 ns at
the slow corner in func mode, between the trees' worst pin and the port
run. The step must fail, name reg_clk in its verdict, and list no over pin
other than the port and its first repeater's input. R50 gives::

  FAIL  slew_func/slow               worst 0.414 ns at reg_clk_entry_015599/A (input), 2 pins over 0.200 ns
    over  0.414  input    reg_clk_entry_015599/A
    over  0.383  port     reg_clk

The same case with the script and Makefile of 0c1dc58, which pass
OKBF_PORT_RUNS=reg_clk, let the step pass, and the bad case stopped with
"the clock path check passed the top at 0.2 ns".

3 The run
=========

In R49 reg_clk leaves its TopMetal1 pin at x 1300.52 um, runs 997 um of
Metal4 up the centre of the channel between u_part0 and u_part1, and
reaches reg_clk_entry_015599 (sg13g2_buf_16) at y 1098.3 um on Metal5 and
TopMetal1. Signoff's slow extraction gives the net 0.197 pF, with 581 ohm
from pin to repeater, and 0.076 pF of the capacitance is coupling to
reg_addr[7], which runs beside it. The budget's sg13g2_buf_4 at the pin reaches 0.165 ns of output
transition at 0.094 pF in the slow Liberty table, so the pin meets 0.15 ns
only under about 0.08 pF, less than half of the run's load. Meeting the
limit needs a repeater near the pin, and the channel has no row or supply
rail for one (design review DR-34).

4 Not checked or open
=====================

- The clock stage's estimate check (flow/clock_slew.tcl) lists the run's
  pins in its report but does not stop the flow on them, since no row lies
  along the run. The final step judges them.
- Release 1.4 is not signed off while the run is over the limit. The row
  stays in signoff/pending with R50's figures.
- R50 ran the three steps alone, not a whole ``make signoff``. Every other
  step and signoff's own verdicts are R49's.

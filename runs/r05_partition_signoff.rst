==========================================
R05 Partition sign-off run and ECO
==========================================

1 Run
=====

``signoff run signoff/okbf_partition.toml -j 8`` on the routed partition of
R04 (commit 3f5716d, base variant), the full set of checks. The failures were
then fixed by a scripted ECO on the routed database (commit 29bcf40,
``make okbf_partition-eco``), and the checks that the ECO can touch were run
again on its result with ``--only electrical,routing,antenna,slack,placement``.

2 Full run on the base layout
=============================

The table lists every check group and its result on the base layout.

==============  =======  ==================================================
Check           Result   Note
==============  =======  ==================================================
lock            pass
design          pass
size            pass
structure       fail     scan_mode unread; allowed with its reason since
equiv           pass     compared with scan_en = 0 and scan_mode = 0
rtl             pass
bench           pass     tested in place as dut.u_part0 to dut.u_part3
gatesim         pass
coverage        pass
mutants         open     24 of 30 (26 needed), listed in signoff/pending
record          error    runs/signoff.csv has no row yet, listed in signoff/pending
crossings       pass
grid            pass
antenna         pass
routing         pass
placement       pass
macros          pass
parasitics      pass
lvs             pass
slack           pass     42 of 42 items, every mode and corner
corners         pass     IHP_rcx_patterns.rules is nominal; max and min RC are
                         its capacitance times 1.12 and 0.88
clocks          pass
electrical      fail     see section 3
constrained     pass
exceptions      pass
sdc             pass
power           pass     activity from a run without cell delays
ir              pass     static, fed over the TopMetal1 pin shapes
drc             pass     3,827 s; SRAMs as black boxes; density not checked
==============  =======  ==================================================

The run's main figures were::

  synth_cells=40899 die_area_um2=1.3344e+06 cell_area_um2=5.3265e+05
  wire_length_um=1.2245e+06 power_mw=65.19 setup_slack_ns=0.24995
  hold_slack_ns=0.017162 timed_endpoints=11760

The run took 64 minutes on eight threads, most of it in drc.

3 Electrical misses and the ECO
===============================

The run reported::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst u_spec_bank1.u_macro/A_DIN[15] 0.5997 ns (at most 0.5952)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The SRAM pin is driven by a hold delay cell, which also drives a 280 um
branch to the other bank; a delay cell exists only in one size. The last flop
of scan chain 0 drives scan_out[0] directly and also feeds logic.
flow/okbf_partition/eco.tcl adds a sg13g2_buf_2 on the long branch beside its
driver and a sg13g2_buf_4 beside the scan_out[0] pin, legalizes only those two
cells (moved 23.4 um at most), destroys the wires of the four touched nets and
routes them incrementally. The router needed four passes (83, 67, 66, 0
violations); three neighbouring nets were rerouted.

The ECO's rerun of the checks it can touch gives the figures below.

=======================  ==============  ==============
Figure                   Base            ECO
=======================  ==============  ==============
Worst data-pin slew      0.5997 ns       0.54 ns (limit 0.5952)
port_buffers             1 port          0
Setup, slow, func        +0.2500 ns      +0.2500 ns
Hold, fast, func         +0.0172 ns      +0.0163 ns
Router violations        0               0
Antenna violations       0               0
=======================  ==============  ==============

4 Not run
=========

drc, lvs, equiv, gatesim and the other groups were not run again on the ECO
layout in this session, and the ECO has no [frozen] entry yet. The hold slack
of 16 ps at the fast corner with minimum RC is thin.

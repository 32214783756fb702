==========================================
R06 Partition sign-off on the ECO layout
==========================================

1 Run
=====

``signoff run signoff/okbf_partition.toml --record -j 7`` on the ECO layout of
R05 (eco/6_final.odb and eco/6_final.gds), every check, with the figures
written to runs/signoff.csv. The run shared the machine with the top's flow
and took 83 minutes, 71 of them in drc.

2 Result
========

The verdict was SIGNOFF OPEN: 27 checks pass and mutants is open, as listed
in signoff/pending. frozen, rebuilt, goals and faults have nothing to judge,
levels has no hardened block below the partition, and record wrote its first
row. Every check that R05 left out on the ECO layout (drc, lvs, equiv,
gatesim and the rest) now passes on it.

The table lists the checks whose notes matter for the partition.

==============  =======  ==================================================
Check           Result   Note
==============  =======  ==================================================
slack           pass     42 of 42 items, every mode and corner
electrical      pass     19 of 19, after the ECO of R05
rtl             pass     325 of 9,087 compare points rest on 20,000 random
                         cycles, the rest are proved
equiv           pass     compared with scan_en = 0 and scan_mode = 0
mutants         open     24 of 30 in the draw over all modules (26 needed),
                         16 of 20 in control logic (14 needed)
drc             pass     4,974 s; SRAMs as black boxes
ir              pass     static, fed over the TopMetal1 pin shapes
==============  =======  ==================================================

The recorded figures were::

  synth_cells=40899 die_area_um2=1.3344e+06 cell_area_um2=5.3267e+05
  wire_length_um=1.2245e+06 power_mw=65.195 setup_slack_ns=0.24995
  hold_slack_ns=0.01632 timed_endpoints=11760

3 Partition views
=================

The top's views of the partition were written again from the same database,
each corner in a session of its own, with the flow's extraction
(eco/6_final.spef) and propagated clocks: the abstract LEF and a Liberty
model for the slow, typical and fast corners (``make partition-views``). The
models carry the partition's clock insertion as clock-tree-path arcs on clk,
from 1.68 to 2.17 ns at the slow corner and 0.79 to 0.82 ns at the fast one,
which the top's tree builder balances against.

On the routed database the abstract writer covered Metal1 to Metal5 whole,
pins included, which would have kept the top's router from the pins.
flow/abstract.tcl now writes those layers' obstructions itself, with a window
at each signal pin on the north edge, as the placed partition's abstract had.
The flow's extraction, which the views use, is nominal, while signoff times
the slow and fast corners with 1.12 and 0.88 times its capacitance. The fast
view therefore gives the partition's outputs slightly late, which flatters
hold at the top; the flat timing run reads signoff's per-corner parasitics
instead.

4 Second run on the stamped GDS
===============================

The stream writer stamps every GDS with the time of writing, so the
partition's GDS changed its hash when the ECO stage was run again, although
its database came out byte for byte the same. Signoff at the top accepts a
partition as clean only from a run on the same GDS file, so flow/gds_stamp.py
now writes each final GDS without time stamps, and the run was repeated on
the stamped file (``signoff run signoff/okbf_partition.toml --record -j 6``,
68 minutes). It gave the same verdict, SIGNOFF OPEN with 27 checks passed and
mutants open, and the same figures, so runs/signoff.csv did not change.

==========================================
R12 Partition sign-off with its own bench
==========================================

1 Run
=====

``signoff run signoff/okbf_partition.toml --record -j 8`` at commit 5005444,
on the partition's ECO layout of R06 (the same GDS), with the partition
testbench tb/okbf_partition_tb.sv as the partition's bench in place of the
top's bench run with the partition inside it.

2 Result
========

The run ended ``SIGNOFF PASS okbf_partition: 28 passed``, with frozen,
rebuilt, levels, goals, faults and record not applicable (record wrote the
figures). drc ran the kit's main and extra rules and took 68 minutes.

===================  ================  ================
Figure               R06               R12
===================  ================  ================
Mutants, all         24 of 30          27 of 30
Mutants, control     16 of 20          18 of 20
Setup, slow          +0.250 ns         +0.250 ns
Hold, fast           +0.016 ns         +0.016 ns
Power                65.19 mW          68.49 mW
Bench cycles         815,272           278,960
===================  ================  ================

Power rose because the workload's activity now comes from the partition
bench's pass of 1,024 pairs rather than from the top's run. The top counts
each partition at the power of its own run, so its next whole run will read
about 13 mW more than its recorded 302.6 mW, which is over the record check's
2%, and its record row must be written again then. The top's levels check
reads the partition's run on the GDS that the top holds; for the layout of
R10 that is this run.

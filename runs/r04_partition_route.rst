=======================================
R04 Partition to GDS
=======================================

1 Runs
======

okbf_partition from synthesis through scan stitching, clock tree, hold
repair, global and detailed routing, fill, final report and GDS, with the
make stages of commit 3f5716d (inputs of the partition unchanged since
8420501). Two runs: r1 with a hold margin of 0.05 ns, and r2 from the clock
tree on with 0.1 ns. Figures are read in one OpenROAD session for each mode
and corner, with the SDC read after the parasitics; setup at the slow corner,
hold at the fast corner, func mode.

2 First run and its fix
=======================

After extraction, r1 missed hold at the fast corner by 9 ps on four paths from
input ports (scan_in[0] to a scan input, ctl_shift[1], ctl_shift[4] and the
start pin flop). The flow repairs on estimated wires with both corners
loaded, and the extracted check with one corner read about 60 ps less. The
hold margin was raised to 0.1 ns in flow/okbf_partition/config.mk and r2 ran
again from the clock tree. It needed 443 hold buffers instead of 316.

3 Result (r2)
=============

The table gives the figures after each stage.

=========  ================  ================  ========  ========  ============  ====================  ===========
Stage      Setup WNS/TNS     Hold WNS/TNS      Overflow  DRC       Cell area     Hold buffers          Skew slow
=========  ================  ================  ========  ========  ============  ====================  ===========
3_place    +0.118 / 0        -0.267 / -7.9     n/a       n/a       489,859       0                     n/a
4_cts      +0.056 / 0        +0.098 / 0        n/a       n/a       530,271       6,320 um2 (1.19%)     0.402
5_1_grt    -0.099 / -0.447   +0.085 / 0        0         n/a       532,517       7,234 um2 (1.36%)     0.416
6_final    +0.458 / 0        +0.023 / 0        n/a       0 router  532,517       7,234 um2 (1.36%)     0.340
=========  ================  ================  ========  ========  ============  ====================  ===========

Times are in ns and areas in um2. At 6_final the clock insertion from the clk
pin is 2.01 to 2.35 ns at flops and 2.23 to 2.35 ns at SRAM clock pins (slow
corner), 0.91 to 1.08 ns at the fast corner, with a skew of 0.168 ns there.
The tree has 477 buffers and 40 delay buffers (32,124 um2). Global routing used
Metal2 49.5%, Metal3 43%, Metal4 11.6% and Metal5 5.5% with no overflow.
Detailed routing took 1,354 s on five threads::

  Total  809755  167594  20.70%  0 / 0 / 0
  [INFO DRT-0199]   Number of violations = 0.
  ANT-0002: Found 0 net violations.

The two scan chains hold 1,404 and 1,405 flops, stitched in serpentine columns
of about 37 um, and a walk from each scan_out back to its scan_in on the final
database reached every flop. No shift simulation was run.

4 Open
======

- The flow's KLayout deck (sg13g2_minimal.lydrc) reports 20 density markers:
  global Metal1 to Metal5 density, Metal2 to Metal4 windows and global Activ
  density (no Activ fill is added). There are no width or spacing markers.
- The flow's own IR report reads 7.67% on VDD and 5.48% on VSS at 0.407 W with
  its default activity and feed points. The sign-off ir check, with the
  workload's activity and the TopMetal1 pins as feeds, reads 0.10% (R05).
- The flow has one RC set, so hold at the fast corner was not timed with
  minimum RC; sign-off does, and may read less than +0.023 ns.
- The flow's func SDC leaves scan_en free, so repair worked on 192
  scan-enable endpoints (-0.105 ns at the tree) that sign-off never times.
- Skew at the partition's flops is 0.34 ns at the slow corner alone, half of
  the flat budget of 0.7 ns, mostly from the gated lane clock against the free
  one.

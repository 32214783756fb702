=====================================
R03 Both levels placed
=====================================

1 Run
=====

``make partition partition-views top`` at commit bd13780, with LANES = 1, the
12-bit seed phasor table and the sequencer's 256-cycle pair spacing. The
partition was synthesized with scan flops, floorplanned at 1265.28 x
1054.62 um, globally and detailedly placed, and its abstract and timing views
were written, one corner per session. The top was placed with the four
partitions as macros on a die of 2601.12 x 3379.32 um. Wall time was 853 s
for the whole chain on eight threads.

2 Result
========

The figures below come from the placed databases (3_place.odb) and
flow/report_timing.tcl.

=======================  ==================  ==================
Figure                   okbf_partition      okotoks_bf
=======================  ==================  ==================
Standard cells placed    37,325              34,250
Cell area (um2)          489,734             488,881
Macros                   3 SRAMs             6 SRAMs, 4 partitions
Utilization              53.3%               73.1% (partitions counted as macros)
WNS, func (ns)           +0.169              +0.339
TNS, func (ns)           0                   0
WNS, shift (ns)          +32.771             +29.058
Hold, ideal clock (ns)   -0.636              -0.629
=======================  ==================  ==================

The partition's worst paths end in the rotation multiplier of the lane::

  u_lane0.u_rotate.k1[32]$_DFF_P_/D   required 6.729   actual 6.560   slack 0.169 (MET)

The top's worst paths end in the map integrator's write data::

  u_map_integrator.store_wdata[29]$_DFFE_PP_/D   required 6.801   actual 6.462   slack 0.339 (MET)

Hold misses before the tree are at SRAM data inputs such as the coordinate
store (u_coord_store.u_macro/A_DIN[43], -0.01 ns) and at partition inputs; they
are left to hold repair after the clock tree.

3 Notes
=======

The placed total is 4 x 37,325 + 34,250 = 183,550 standard cells, about twice
the requirement's estimate of 90,000. The size limits hold (the synthesized
logic cells are within 1.5 times the limits' planned cells at both levels).
The top's scan outputs are not constrained until the chains are stitched, so
its own placement check is left out of CI; the partition's is in CI.

Not run: clock tree, routing, extraction, the fast corner and the signoff
timing checks. These are the next stage.

==========================================
R08 Top with fitted parasitics and ECO
==========================================

1 Run
=====

The top was rebuilt from its netlist with flow/okotoks_bf/layer_rc.tcl, the
20% slew and load margins and the keep-out fill hook of R07, then edited on
the routed database by ``make okotoks_bf-eco`` (flow/okotoks_bf/eco.tcl).
Signoff was run on the ECO layout with the layout and timing checks, and the
project's flat timing and clock report (``make flat-timing``,
``make clock-report``) on the final netlists and signoff's parasitics of both
levels. The whole signoff run of the top is recorded in r09_top_signoff.rst.

2 Base layout
=============

Global routing again had no overflow (14% in use). Repair at global route
now saw the long wires: it found 144 slew and 70 load misses and inserted
214 buffers, against 70 slew and 7 load misses and 66 buffers in R07. The rebuilt base timed by signoff:

=====================  ===============  ===============
Figure                 R07              R08 base
=====================  ===============  ===============
Setup, slow, func      -1.922 ns (31)   -0.200 ns (5)
Hold, fast, func       -0.020 ns (1)    +0.000 ns
Slew misses, slow      78               10
Load misses, slow      20               5
Unbuffered scan ports  not judged       3
=====================  ===============  ===============

The flat clock report of the base layout failed the skew limit: the flops of
the five blocks spread over 0.886 ns at the slow corner. The tree builder
balanced the macro branch of the two south partitions with four delay
buffers and left the north branch without, so the north partitions' clk pins
came 0.4 to 0.5 ns ahead of the south ones (1.07 and 1.05 ns against 1.41
and 1.55 ns), while the top's own flops spread over 0.50 ns.

3 ECO
=====

eco.tcl reads the routed base with the flow's extraction and makes, in
order, the edits below; it then legalizes only the new and resized cells and
reroutes their 83 nets incrementally, ending with no router and no antenna
violation.

==========================  ==================================================
Edit                        Cells
==========================  ==================================================
Hold                        17 delay cells, one ahead of each pin under 0.05 ns
                            in the ECO session (chosen before the other edits)
Scan port buffers           4 sg13g2_buf_4 on scan_in[8], scan_in[10],
                            scan_out[8] and scan_out[9], stitched after the
                            port buffers were placed
Partition clock pins        9 sg13g2_buf_16, one for each 0.12 ns that a clk
                            pin is ahead of the latest: 4 each for u_part2 and
                            u_part3, 1 for u_part0
Slew, load, setup           7 cells resized by repair_design and 3 by
                            repair_timing at a setup margin of 0.3 ns, since
                            the session's nominal extraction read the worst
                            path 0.35 ns better than signoff's slow corner
==========================  ==================================================

4 Result
========

The following table gives signoff's figures on the ECO layout and the
project's flat figures.

=====================================  ===================  ========
Figure                                 ECO layout           Limit
=====================================  ===================  ========
Setup, slow, func (signoff, top)       +0.023 ns            0
Hold, fast (signoff, top)              +0.043 ns            0
Setup, slow, func (flat)               +0.023 ns            0
Hold, fast (flat)                      +0.033 ns            0
Worst hold across a partition edge     +0.033 ns, out of    0
                                       u_part0
Clock insertion, slow (flat)           3.119 to 3.755 ns    5.1 ns
Clock skew, five blocks, slow (flat)   0.636 ns             0.7 ns
Clock skew, five blocks, fast (flat)   0.273 ns             0.7 ns
reg_clk insertion, slow                1.065 ns             5.1 ns
Hold buffers (scripts/hold_area.tcl)   2.89% of cell area   10%
Slew misses, slow                      6                    0
Load misses, slow                      4                    0
Keep-out, layers, outline (check)      18 of 18 pass
=====================================  ===================  ========

The flat runs took about two minutes a session, with no unannotated net.
Setup in the flat run equals the top's own, and the partitions' paths keep
their margins when timed in place.

5 Open
======

Six pins at the slow corner still exceed the slew limit (worst
u_front_end.u_fft.u_butterfly.br1[3]$_SDFF_PP0_/D, 2.845 ns against 2.507)
and four register-port output buffers exceed their load limit (worst
output3963/X, 354 fF against 300 fF). Each output buffer drives a TopMetal1
wire of about 1.1 mm across a south partition to its pin, where no cell can
stand, so the buffer itself must be stronger; repair_design in the ECO left
them as they were. Both are listed in signoff/pending. The clock balance is
made by the ECO; the clock stage should give the north branch its delay in
the first place.

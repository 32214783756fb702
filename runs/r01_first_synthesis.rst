==========================================
R01 First synthesis and the lane count
==========================================

1 Run
=====

Synthesis of okbf_partition with flow/synth.tcl (Yosys, Booth multipliers,
ABC area script on the slow 1.08 V 125 C library, scan flops, SRAMs as
macros) for LANES = 1 and LANES = 2, made by ``make lanes-study`` from build
copies of the sources with only rtl/okbf_params.vh changed. Commit 7d436ad.

2 Result
========

The study gives the counts below. Cells without buffers leave out the buffers
and tie cells that synthesis adds.

=========  ====================  ======================  ===================  ===================
LANES      Cells as synthesized  Cells without buffers   Cell area (um2)      Outline at 52%
=========  ====================  ======================  ===================  ===================
1          40,902                34,728                  469,850              1262.88 x 1054.62
2          97,560                52,180                  740,310              1493.28 x 1247.40
=========  ====================  ======================  ===================  ===================

A plain Yosys count of the same RTL (``synth -booth``, no scan) gave 21,628
cells for one lane and 32,328 for two. Each 16 x 17 Booth product costs about
1,200 cells, so one three-product complex multiplier is about 4,000 cells. Two
lanes need five of them and one lane three.

3 Decision
==========

LANES = 1. The requirements accept one or two lanes and ask for the count that
comes nearest 19,000 cells per partition. One lane is nearer on every count
above. A pass then takes 262,144 cycles (515 per second), and the two-lane
equivalent that the limits hold is 131,072 cycles. The arithmetic gives the
same pixels for either lane count, so the expected maps do not change.

Both counts are well above the estimate of 19,000. Every flop without a reset
gets a tie cell in this kit (about 3,200 per partition), and the squarer and
the step multiplier stay whole with one lane. The partition size limit (57,000
synthesized logic cells) holds.

==========================================
R10 Top ECO for slew and load, whole run
==========================================

1 Run
=====

The ECO of flow/okotoks_bf/eco.tcl was extended and run again on the routed
base of R08 (``make okotoks_bf-eco``), and the top then had a whole
``signoff run signoff/okotoks_bf.toml --record -j 6`` on the new ECO layout,
with the kit's main drc rules (``extra_rules = false``, see R09). The flow
files equal those of commit 2293e46.

2 Cause
=======

R09 left three drivers over the slew limit and four register-port output
buffers over their load at the slow corner. In the ECO session repair_design
prints ``[WARNING EST-0027] no estimated parasitics. Using wire load models.``
It found the misses on the extracted wires but judged its own fixes without
wire load, and ended with ``Remaining 0``:

::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0036] Found 12 capacitance violations.
    [INFO RSZ-0039] Resized 7 instances.

A session that loaded the same database with signoff's slow-corner SPEF
showed the same drivers still over their limits afterwards. The three slew
drivers (two sg13g2_o21ai_1, one sg13g2_nand3_1) have no stronger cell of
their function in the library, and each drives 0.18 to 0.21 pF of wire to a
single flop.

3 Fix
=====

After repair_design and repair_timing, the ECO now tightens the design's
slew and load limits by the flow's 20% margins for one report_check_types
run on the extracted wires, and mends each driver found. A driver with a
stronger cell of the same function that carries the load is swapped for it
(eight, among them the four reg_rdata buffers to sg13g2_buf_2); any other
gets an sg13g2_buf_4 beside it (four, among them the three slew drivers).
The ECO's antenna repair now repeats up to three rounds, since one scan
port net broke the rule again after the first round's reroute; the second
round ended with no violation.

4 Result
========

The whole run of the ECO layout, against R09:

=====================  ===============  ===============
Figure                 R09              R10
=====================  ===============  ===============
Setup, slow            +0.023 ns        +0.013 ns
Hold, fast             +0.043 ns        +0.043 ns
Slew misses, slow      6                0
Load misses, slow      4                0
Cell area              554,111 um2      554,189 um2
Power                  not recorded     302.6 mW
drc                    not ended        pass (main rules)
=====================  ===============  ===============

Every check passed but levels, which is open because the partition's own run
is SIGNOFF OPEN on its mutants, and electrical and record, which failed only
on their pending rows (``nothing fails under the pending row ...: remove the
row``). Those rows were removed and the record row written to
runs/signoff.csv. lvs and drc took the partition as a black box, clean by its
own run R06. The project's checks were not rerun on this layout.

========
Runs
========

Every run that decided something is listed below, with its record. Timing is at
the slow corner (1.08 V, 125 C) in func mode, with 5% OCV and 0.22 ns setup
uncertainty. Before the clock tree the clocks are ideal, so the hold column
shows the work left for hold repair, not a result. Overflow and DRC counts
exist only after global and detailed routing. From R04 on, hold is at the fast
corner after repair.

===  =======  ==============  ==================  ========  ========  =========  ========  ===  ==============  ===============
Run  Commit   Level           Stage reached       WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Cells           Cell area (um2)
===  =======  ==============  ==================  ========  ========  =========  ========  ===  ==============  ===============
R01  7d436ad  okbf_partition  synthesis, 1 lane   n/a       n/a       n/a        n/a       n/a  40,902 (synth)  469,850
R01  7d436ad  okbf_partition  synthesis, 2 lanes  n/a       n/a       n/a        n/a       n/a  97,560 (synth)  740,310
R02  7d436ad  okbf_partition  placement           -0.606    not kept  n/a        n/a       n/a  not kept        not kept
R03  bd13780  okbf_partition  placement           +0.169    0.000     -0.636     n/a       n/a  37,325 placed   489,734 (53.3%)
R03  bd13780  okotoks_bf      placement           +0.339    0.000     -0.629     n/a       n/a  34,250 placed   488,881
R04  3f5716d  okbf_partition  GDS                 +0.458    0.000     +0.023     0         0    38,816 routed   532,648
R05  29bcf40  okbf_partition  ECO, sign-off       +0.250    0.000     +0.016     0         0    38,818 routed   n/a
R06  71bb7bf  okbf_partition  sign-off, recorded  +0.250    0.000     +0.016     0         0    38,818 routed   532,672
R07  5269718  okotoks_bf      GDS, sign-off part  -1.922    -15.29    -0.020     0         n/a  36,493 routed   551,227
R08  cfc86cd  okotoks_bf      ECO, sign-off part  +0.023    0.000     +0.043     0         n/a  36,590 routed   554,111
R09  cfc86cd  okotoks_bf      sign-off, whole     +0.023    0.000     +0.043     0         run  36,590 routed   554,111
R10  2293e46  okotoks_bf      ECO, sign-off       +0.013    0.000     +0.043     0         0    not counted     554,189
R11  a6b1f79  okbf_partition  make signoff        +0.250    0.000     +0.016     0         0    not counted     532,670
R11  a6b1f79  okotoks_bf      make signoff        +0.121    0.000     +0.046     0         0    not counted     554,240
R12  5005444  okbf_partition  sign-off, PASS      +0.250    0.000     +0.016     0         0    38,818 routed   532,672
R13  d0bd135  okotoks_bf      ECO, sign-off part  +0.129    0.000     +0.009     0         0    35,988 placed   546,443
R14  d0bd135  okbf_partition  two clean builds    n/a       n/a       n/a        0         0    equal GDS       n/a
R15  27ad0f5  okbf_partition  make signoff        +0.276    0.000     +0.024     0         0    38,959 placed   535,028
R15  27ad0f5  okotoks_bf      make signoff        +0.034    0.000     +0.050     0         0    36,203 placed   548,027
R16  327b1ed  okbf_partition  make signoff        +0.276    0.000     +0.023     0         0    38,962 placed   535,072
R16  327b1ed  okotoks_bf      make signoff        +0.061    0.000     +0.023     0         0    36,351 placed   549,700
R17  45ffa54  okbf_partition  make signoff, PASS  +0.276    0.000     +0.023     0         0    38,962 placed   535,072
R17  45ffa54  okotoks_bf      make signoff, PASS  +0.011    0.000     +0.067     0         0    36,272 placed   547,426
R18  45ffa54  both levels     repeat of R17       +0.011    0.000     +0.067     0         0    equal GDS       547,426
R19  12d2b1c  okotoks_bf      trial, clock M4-M5  n/a       n/a       n/a        0         n/a  not counted     n/a
R20  12d2b1c  okotoks_bf      trial, CTS 300 um   -0.304    -0.750    +0.050     0         n/a  not counted     n/a
R21  e3a4329  okotoks_bf      trial, new tree     +0.202    0.000     +0.029     0         n/a  not counted     n/a
R22  e3a4329  both levels     trial, stopped      n/a       n/a       n/a        0         n/a  not counted     n/a
R23  51b533e  both levels     trial, stopped      n/a       n/a       n/a        n/a       n/a  not counted     n/a
R24  5cfc415  okotoks_bf      make signoff, GRT   n/a       n/a       n/a        yes       n/a  not counted     n/a
R25  3f7cf76  okbf_partition  make signoff        +0.137    0.000     -0.015     0         0    38,474 placed   508,281
R25  3f7cf76  okotoks_bf      make signoff        +0.143    0.000     +0.085     0         0    35,909 placed   517,906
R26  319d537  both levels     backup, stopped     n/a       n/a       n/a        n/a       n/a  not counted     n/a
R27  a234108  both levels     make signoff, stop  n/a       n/a       n/a        n/a       n/a  not counted     n/a
R28  73ff3e5  okbf_partition  make signoff, PASS  +0.140    0.000     +0.052     0         0    38,495 placed   508,623
R28  73ff3e5  okotoks_bf      make signoff, FAIL  +0.096    0.000     +0.080     0         0    35,855 placed   517,830
R29  4d2e3bf  okotoks_bf      trial, leaf stages  +0.140    0.000     +0.023     0         n/a  not counted     n/a
R30  41ecc59  okbf_partition  make signoff, PASS  +0.140    0.000     +0.052     0         0    38,495 placed   508,623
R30  41ecc59  okotoks_bf      make signoff, PASS  +0.234    0.000     +0.083     0         0    36,189 placed   520,963
R31  41ecc59  both levels     repeat of R30       +0.234    0.000     +0.083     0         0    equal GDS       520,963
R40  ddc5944  both levels     make signoff, FAIL  +0.211    0.000     +0.053     0         0    not counted     n/a
R44  7621cbd  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   n/a
R44  7621cbd  okotoks_bf      make signoff, FAIL  n/a       n/a       -0.080     0         0    not counted     n/a
R45  e11bb02  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   n/a
R45  e11bb02  okotoks_bf      make signoff, PASS  +0.243    0.000     +0.071     0         0    36,917 placed   n/a
R46  34806d1  okotoks_bf      trial, clock slew   n/a       n/a       n/a        0         0    not counted     n/a
R47  3686412  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   517,138
R47  3686412  okotoks_bf      make signoff, FAIL  +0.186    0.000     +0.061     0         0    37,154 placed   534,705
R48  e48f396  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   517,138
R48  e48f396  okotoks_bf      make signoff, FAIL  +0.182    0.000     +0.012     0         0    37,137 placed   534,535
R49  0c1dc58  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   517,138
R49  0c1dc58  okotoks_bf      make signoff, PASS  +0.187    0.000     +0.046     0         0    37,158 placed   534,693
R50  fbdcdb6  okotoks_bf      R49 judged, FAIL    +0.187    0.000     +0.046     0         0    37,158 placed   534,693
R51  096a733  okotoks_bf      base GDS, fill      n/a       n/a       n/a        0         n/a  not counted     n/a
R52  cbe1e4a  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   517,138
R52  cbe1e4a  okotoks_bf      make signoff, FAIL  +0.172    0.000     +0.027     0         0    37,109 placed   534,094
R53  3a5a5e4  okotoks_bf      global route, FAIL  n/a       n/a       n/a        GRT-0232  n/a  not counted     n/a
R54  983ff46  okotoks_bf      sign-off, stopped   +0.061    0.000     +0.015     0         0    not counted     536,830
R55  3cbf5d0  both levels     make signoff, stop  n/a       n/a       n/a        n/a       n/a  not counted     n/a
R56  e6b48f3  both levels     make signoff, stop  n/a       n/a       n/a        n/a       n/a  not counted     n/a
R57  585c0c9  okbf_partition  make signoff, PASS  +0.337    0.000     +0.053     0         0    39,145 placed   517,138
R57  585c0c9  okotoks_bf      make signoff, PASS  +0.173    0.000     +0.024     0         0    37,124 placed   534,368
===  =======  ==============  ==================  ========  ========  =========  ========  ===  ==============  ===============

Records:

- r01_first_synthesis.rst: cell counts for one and two lanes, and the lane count.
- r02_partition_placement.rst: the first placed partition, its phase-select paths and the RTL fix.
- r03_placement.rst: both levels placed on the designed floorplans at the same commit.
- r04_partition_route.rst: the partition through scan, clock tree, routing and GDS, and its hold margin.
- r05_partition_signoff.rst: the whole sign-off run of the partition, its two electrical misses and the ECO that fixed them.
- r06_partition_record.rst: the whole sign-off run on the ECO layout, recorded in runs/signoff.csv, and the partition views for the top.
- r07_top_first_route.rst: the first routed top, its sign-off misses and the wire parasitics fitted to its extraction.
- r08_top_eco.rst: the top rebuilt with the fitted parasitics, its ECO, the flat timing and the flat clock report.
- r09_top_signoff.rst: the whole sign-off run of the top and the project's checks on the same layout.
- r10_top_eco_electrical.rst: the ECO's slew and load mending and the whole top run on it, recorded in runs/signoff.csv.
- r11_make_signoff.rst: make signoff from a clean checkout, both levels from RTL to sign-off.
- r12_partition_pass.rst: the partition's whole run with its own testbench, SIGNOFF PASS.
- r13_clock_stage.rst: the top with the partition branch and clock sink rule in its clock stage, SRAM output buffers, the monitor corridor and annotated partition pins.
- r14_repeat.rst: two clean builds of one input, equal from synthesis to the partition's views.
- r15_release.rst: make signoff for release 1.0, its verdicts, project checks and exit reports.
- r17_release.rst: R16 to R20, make signoff side by side with and without the top's new clock estimate and diodes; R17 is release 1.0, SIGNOFF PASS at both levels with every project check passing; R18 repeats it bit for bit; R19 (clock nets on Metal4 and Metal5) and R20 (top clock repeaters every 300 um) are trials not taken.
- r28_release11.rst: R21 to R29, the clock trees for release 1.1 built from their sinks, the clock network report before and after, the ECOs on signoff's own extraction; R28, the candidate for release 1.1, passes at the partition and fails at the top (reg_clk left open by the ECO, five-block skew 0.752 ns); the trial R29 brings early leaves to the median and the skew to 0.615 ns.
- r30_release11.rst: R30, make signoff for release 1.1 with the partition branch's legs turned alike round the coordinate store; SIGNOFF PASS at both levels and every project check passing, with the targets of release 1.1 met (clock-tree cells 40.70 mW, top power 253.6 mW, five-block skew 0.574 ns, flat setup +0.140 ns, flat hold +0.055 ns); R31 repeats it bit for bit; the stricter antenna deck on R17 and R30.

- r49_release14.rst: R49, make signoff for release 1.4 with the top's ECO putting diodes beside gates over 180 in check_antennas' cumulative ratio and delay cells at SRAM inputs on nets that it routes again; SIGNOFF PASS at both levels and signoff: 42 passed, 0 failed, no gate over 200 under the strict deck, flat hold +0.046 ns, and the partition and the routed top before the ECO bit for bit R48's.
- r50_port_run.rst: R50, the clock-path slew step judging reg_clk's port run with every other pin on R49's layout, and its bad case at 0.2 ns; the step fails at every corner and mode, so release 1.4 is not signed off.
- r52_fill_column.rst: R51, the top metal fill faults of 096a733's layout, and R52, the partition's fill kept off the top metals, the fill check of both levels, and reg_clk's repeaters in a column of rows up the south channel; SIGNOFF PASS at both levels, signoff: 43 passed, 2 failed (clock-path-slew-top's annotation of five unloaded clock buffers, clock-estimate on u_reg_core); R53, the rehang fix for the first, stopped in the top's global route (GRT-0232 beside the column's top); R54, with the column's rows cut to the chain's own, passed both but lost setup margin and failed the strict antenna deck at one gate (264.8), and was taken back.
- r57_clock_stage.rst: the causes of R52's misses in the top's clock stage (clock buffers left without load by the rehang across the stores, a late repeater after the balance stages, an early SRAM, the session's stale readings), the trials T55 to T57 on a copy of R52's build (five-block skew 0.620 ns and clock-estimate failing on u_reg_core at 3cbf5d0, GRT-0232 over u_part0's corner at e6b48f3, 0.513 ns and clock-estimate passing at 585c0c9); R55 and R56 stopped; R57, make signoff at 585c0c9, SIGNOFF PASS at both levels and signoff: 45 passed, 0 failed, with every target met.
- r48_release13.rst: R46 to R48, the register port's mends at a port reset alone and their unit bench, the top's clock loads moved off drivers across a store (R46 missed the clock-path slew at 8 pins, 0.271 ns), the top's spare cover of far logic gates; R47 fails at six steps (drivers left without loads, a gate 305.4 um from the spares, a strict-deck gate at 200.3), R48 is release 1.3, SIGNOFF PASS at both levels with the strict-deck gate and the flat fast hold (+0.012 ns) missed.
- r45_release12.rst: R40 to R45, spare cells at both levels, clock slew held at every pin of the trees, diodes beside far gates and the strict antenna deck in make signoff; R40 misses at the partition's electrical check, the spare check's reach and the top's clock slew once routed, R44 at the top's hold behind a split clock net; R45 is release 1.2.

The RTL is frozen at commit d804556, after R06. The first full pass of both
levels (R06 to R09) asked for no RTL change.

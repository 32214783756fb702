# Okotoks-BF

Okotoks-BF is the frequency-domain acoustic beamformer of a handheld ultrasonic
leak imager, implemented as one hard block in IHP SG13G2 at 135.168 MHz. It
takes 64 microphone channels at 192 kS/s, applies a Hann window and a
128-point FFT, keeps the 16 bins of the 21 to 44 kHz band, and forms a 32 x 32
map of acoustic power in four hardened beamforming partitions. The top adds
the partitions' partial powers, integrates the map over a programmed number
of snapshots and streams it out. The design has two levels: the top
`okotoks_bf` and four instances of `okbf_partition`, with 17 SRAMs in all.

<img src="doc/images/okotoks_bf_routed.png" width="320" alt="Routed top level: four partitions, the band of top logic with its SRAMs, and the monitor keep-out free of routing below TopMetal1">

The picture shows the routed top of run R57 (the flow's final routing
picture of the top's ECO): the four partitions two by two, the band of top
logic between them with the FFT stores west, the map stores east and the
coordinate store south of the centre, the monitor keep-out, the dark square
north of the centre, with the corridor that runs from it up the north
channel to the die edge, and the column of rows for reg_clk's repeaters up
the south channel. The routed partition, the same in R45, R48, R49, R52 and
R57 but for its fill (R52 and R57 are the same bit for bit), is in
doc/images/okbf_partition_routed.png.

## Targets and results

The table compares each target of the requirements, and the targets set for
releases 1.1 and 1.2, with the figures of release 1.4 (run R49, commit
0c1dc58) and of run R57 (commit 585c0c9), each a `make signoff` from a
clean checkout. Runs are recorded in runs/ (runs/r49_release14.rst,
runs/r50_port_run.rst, runs/r52_fill_column.rst, runs/r57_clock_stage.rst; release 1.0 is
runs/r17_release.rst, release 1.1 runs/r30_release11.rst, release 1.2
runs/r45_release12.rst and release 1.3 runs/r48_release13.rst). Releases
1.0 and 1.1 are **signed off**. Each gave SIGNOFF PASS at both levels, and
every step of its `make signoff` passed. Releases 1.2, 1.3 and 1.4 are
**not signed off** (section Releases below). Release 1.4's layout also
breaks the kit's filler rules on TopMetal1 and TopMetal2 at the top (R51).
The partition GDS of every release carries TopMetal1 and TopMetal2 fill
from the same cause; only release 1.4's top was checked against the filler
rules. Releases 1.0 and 1.1 stay signed off in the requirements' sense,
since each `make signoff` passed.
R52 is not a release: both levels gave SIGNOFF PASS and its fill and
reg_clk's clock-path slew are met, but two of its steps failed
(clock-path-slew-top's annotation verdict and clock-estimate), and its
five-block skew missed release 1.1's target. R57, which mends the three, is
signed off: SIGNOFF PASS at both levels and every step of its `make
signoff` passing, with every target of the table met. It is not a release.

| Target | Requirement | Release 1.4 (R49) | R57 (585c0c9) |
|---|---|---|---|
| Core clock, both corners | 7.398 ns at the slow corner | partition: setup +0.337 ns, hold +0.053 ns; top: setup +0.187 ns, hold +0.046 ns; flat: setup +0.187 ns, hold +0.046 ns | partition: setup +0.337 ns, hold +0.053 ns; top: setup +0.173 ns, hold +0.024 ns; flat: setup +0.173 ns, hold +0.053 ns |
| Flat setup and hold (release 1.1) | at least +0.05 ns slow, +0.02 ns fast, top and partitions together | +0.187 ns, +0.046 ns (met) | +0.173 ns, +0.053 ns (met) |
| Snapshot pass | 131,072 cycles with two lanes (sign-off limit 131,231) | the same (RTL unchanged) | the same (RTL unchanged) |
| Pixel lanes | 1 or 2, nearest 19,000 cells per partition | the same | the same |
| Cells, partition | about 19,000 | 39,145 placed, 542 of them spares | 39,145 placed, 542 of them spares |
| Cells, top | about 14,000 | 37,158 placed, 966 of them spares | 37,124 placed, 978 of them spares |
| SRAMs | 17 | 17 | 17 |
| Partition outline | about 1.2:1 at 52% | the same outline, 55.4% routed; die-area goal met | the same outline, 55.4% routed; die-area goal met |
| Top outline | about 1.3:1, channels of 30 um at most | the same; die-area goal met | the same, with a column of rows up the south channel cut to reg_clk's repeaters; die-area goal met |
| Monitor keep-out | 160 x 160 um in the north half, no cells, no routing below TopMetal1 | the same (check-layout, check-monitor) | the same (check-layout, check-monitor) |
| Layers | partition Metal1 to Metal5, top to TopMetal1, TopMetal2 supply | as required | as required |
| Bin accumulator loop | closes within 4 cycles | the same | the same |
| Clock insertion | at most 5.1 ns | 3.38 to 3.95 ns slow, 1.48 to 1.78 ns fast, flat (met) | 3.46 to 3.97 ns slow, 1.51 to 1.79 ns fast, flat (met) |
| Clock skew | at most 0.7 ns across the five blocks, flat; 0.60 ns for release 1.1 | 0.571 ns slow (met), 0.295 ns fast | 0.513 ns slow (met, and release 1.1's 0.60 ns target met), 0.282 ns fast |
| Clock slew | 150 ps at the typical corner | 64 ps top, 60 ps partition | 78 ps top, 60 ps partition |
| Clock-tree cell power (release 1.1) | at most 45 mW, four partitions and the top | 42.09 mW (4 x 8.235 + 9.146, met) | 42.16 mW (4 x 8.235 + 9.219, met) |
| Power | recorded; at most 260 mW for release 1.1 | partition 56.3 mW, top 255.2 mW with the partitions (met) | partition 56.3 mW, top 255.3 mW with the partitions (met) |
| Hold buffers | under 10% of cell area | partition 1.04%, top 1.48% (436 delay cells) | partition 1.04%, top 1.38% |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.069%, top 0.077% | partition 0.069%, top 0.068% |
| Electrical | Liberty's limits | clean at both levels | clean at both levels |
| Antenna | the kit's rule | clean at both levels | clean at both levels |
| Spare cells (release 1.2) | at most 3% of each level's cell area, every flop within 150 um of a spare flop | partition 1.43%, 124.2 um; top 2.44%, 121.1 um (met) | partition 1.43%, 124.2 um; top 2.47%, 119.1 um (met) |
| Clock-path slew (release 1.2) | at most 0.15 ns at every pin of each clock tree, every corner and mode, both levels | partition 0.132 ns slow (met); top: reg_clk's port run 0.414 ns slow, 0.264 typical, 0.178 fast (missed, listed, R50), every other pin 0.139 ns slow or less | partition 0.132 ns slow (met); top 0.137 ns slow at every pin, every clock net annotated, reg_clk's port run 0.060 ns (met) |
| Strict antenna deck (release 1.2) | no gate over 200, diodes counted only where they protect, both levels | no gate over 200 at either level (met) | no gate over 200 at either level (met) |
| Top metal fill | the kit's filler rules (TM1Fil, TM2Fil) | broken at the top (R51, at 096a733), not checked | 0 markers of the kit's main and maximal decks at both levels, no TopMetal fill in the partition (met) |

## Status

Closed: the specification, interface, design review and integration
documents; the bit-exact reference model; the RTL of every unit (frozen at
d804556, with the register port's reset mends of release 1.3 at d2a49ec); both levels through scan stitching, clock tree, routing, ECO and
GDS from one `make signoff`; the clock plan in the top's clock stage (a
partition branch built by construction, far clock sinks buffered, clock slew
judged at three corners after the tree); the clock network report of both
levels (scripts/clock_network.py); buffers at SRAM outputs with far loads; diodes at
the partition inputs placed after the route stage's hold repair and beside
far partition loads, and in the top's ECO beside gates near the antenna
limit; delay cells at SRAM inputs on nets that the top's ECO routes again;
the monitor corridor in the floorplan and abstract; pin antenna areas
in the partition's abstract; stages stamped by content; hand-off views per
corner and mode, with the top's model within 8 ps of the flat run on every
port; the flat timing and clock reports with their exit excerpts; the
sixteen-snapshot bench run as a project check. Two clean builds of one input
give the same partition bit for bit (R14), R16 and R17 built the same
partition GDS, and R18, a second clean `make signoff` of the release commit,
gave the same partition and top GDS as R17 and the same figures. R28 and
R30 built the same partition GDS, and R31, a second clean `make signoff` of
release 1.1's commit, gave the same partition and top GDS as R30 and the
same figures.

**Release 1.0** is R17 and is signed off: SIGNOFF PASS at okbf_partition
(29 checks) and okotoks_bf (30 checks), `signoff: 27 passed, 0 failed` for
the project's steps, in 119.5 minutes on eight threads from a clean checkout
(runs/r17_release.rst).

**Release 1.1** is R30 and is signed off: SIGNOFF PASS at okbf_partition (29
checks) and okotoks_bf (30 checks), `signoff: 31 passed, 0 failed` for the
project's steps, in 94.7 minutes on eight threads from a clean checkout at
commit 41ecc59 (runs/r30_release11.rst). Its clock trees are built from their
sinks (specification section 11.2), and against release 1.0 its clock-tree
cells take 40.70 mW instead of 102.0 mW.

**Release 1.2** is R45, `make signoff` from a clean checkout at commit
e11bb02 (runs/r45_release12.rst), and is not signed off. The sign-off
command gave SIGNOFF PASS at okbf_partition (29 checks) and okotoks_bf (30
checks), but the project's steps ended `signoff: 39 passed, 1 failed` in
98.3 minutes on eight threads. The step that failed, clock-path-slew-top,
measures the clock-path slew at the top, a target of release 1.2 that is
missed and listed below. Release 1.2 adds, at both levels, spare cell
groups placed by query from the control logic (specification section 14),
with their list as a hand-off view; a clock-path slew limit of 0.15 ns in
the constraints, with repeater chains from the clock ports, a repair of slow
clock nets after the tree, the top's clock drivers sized again on signoff's
extraction in its ECO, and the slew measured at every pin of the trees at
every corner and mode (section 11.1); and diodes beside SRAM inputs and port
loads far from their drivers, with the kit's antenna deck, counting a diode
only where it protects, run on both final GDS (section 10.4). The four
gates that this deck marked in release 1.1 are gone, and neither level has
a gate over 200.

**Release 1.3** is R48, `make signoff` from a clean checkout at commit
e48f396 (runs/r48_release13.rst), and is not signed off. The sign-off
command gave SIGNOFF PASS at okbf_partition (29 checks) and okotoks_bf (30
checks), and the project's steps ended `signoff: 41 passed, 1 failed` in
130.1 minutes on eight threads. The step that failed, antenna-strict-top,
found one gate of the top at 200.3 under the strict deck, and the flat hold
at the fast corner, +0.012 ns, was under release 1.1's +0.02 ns target.
Release 1.3 mends the register port at a port reset alone (design review
DR-39 and DR-40), and its clock stage moves clock loads that their driver
reaches only across a store (DR-41), which meets the clock-path slew at
every pin of the top (0.139 ns slow, against 0.193 ns at 3 pins in release
1.2).

**Release 1.4** is R49, `make signoff` from a clean checkout at commit
0c1dc58 (runs/r49_release14.rst), and is not signed off. The sign-off
command gave SIGNOFF PASS at okbf_partition (29 checks) and okotoks_bf (30
checks), and the project's steps ended `signoff: 42 passed, 0 failed` in
155.8 minutes on eight threads, but that run's clock-path-slew-top left
reg_clk's port run out of its verdict. The step now judges every pin of the
trees, and on R49's final database and extraction it fails at every corner
and mode (run R50): reg_clk_entry_015599/A reads 0.414 ns slow, 0.264 ns
typical and 0.178 ns fast, and the reg_clk pin 0.383 ns slow and 0.220 ns
typical, against 0.15 ns. Release 1.4 changes only the top's ECO. A
gate pin whose cumulative antenna ratio in check_antennas' report is over
180 on some layer gets a diode beside it, and its net is routed again,
since that check counts no Metal1 and passed R48's gate at 199.31 that the
strict deck read at 200.3 (DR-42, specification section 10.4). An SRAM
input on a net that the ECO routes again, with under 0.2 ns of hold, gets a
delay cell, since the shorter new wire gives a faster slew and a longer
SRAM hold time (DR-43, section 11.3). No gate of either level is over 200
under the strict deck, and the flat hold is +0.046 ns. The RTL and every
stage before the top's ECO are release 1.3's: R49 built R48's partition GDS
and R48's routed top before the ECO bit for bit. Release 1.4's layout, as
rebuilt at 096a733 in R51, also breaks the kit's filler rules at the top
(TM1Fil.a, a1, b and c and TM2Fil.a, a1, b and c); the partition GDS of
every release carries the TopMetal1 and TopMetal2 fill that causes it, and
only release 1.4's top was checked against those rules. Its port run
misses okotoks_bf:electrical:slew/func/slow_1p08V_125C,
slew/func/typ_1p20V_25C, slew/func/fast_1p32V_m40C and the same three of
slew/shift (reg_clk_entry_015599/A at 0.4112, 0.261 and 0.1769 ns, reg_clk
at 0.3808 and 0.2177 ns, against 0.15 ns). Both are met in R52.

**R52** is `make signoff` from a clean checkout at commit cbe1e4a
(runs/r52_fill_column.rst). Both levels gave SIGNOFF PASS (29 and 30
checks), and the project's steps ended `signoff: 43 passed, 2 failed` in
146.4 minutes on eight threads. The partition's metal fill now stays on
Metal1 to Metal5 (design review DR-44, specification section 10.1), and
the kit's main and maximal decks find no marker on the fill and top metal
layers of either level (make fill-drc-top, fill-drc-partition). reg_clk's
repeaters climb a column of rows up the south channel from 10 um above the
core's edge (DR-34, sections 10.2 and 11.1), and its port run reads 0.062
ns at the slow corner, against 0.414 ns before; every clock pin of the top
is at 0.132 ns or less.

**R57** is `make signoff` from a clean checkout at commit 585c0c9
(runs/r57_clock_stage.rst). Both levels gave SIGNOFF PASS (29 and 30
checks), and the project's steps ended `signoff: 45 passed, 0 failed` in
96.4 minutes on eight threads, with every target of the table above met.
It mends R52's three misses in the top's clock stage (design review DR-45,
specification section 11.1): a clock buffer that a stage leaves without
load is removed with its net (18 after the rehang across the stores, none
at the stage's end), so clock-path-slew-top annotates every clock net
(0.137 ns worst at the slow corner, reg_clk's port run 0.060 ns); the final
slew repair resizes first and gives far loads a copy of their driver on its
own input rather than a repeater; an early SRAM gets a stage ahead of its
clock pins; and the partition branch is centred on the top's tree as it
routes, 0.05 ns earlier than its estimate. The five-block skew is 0.513 ns
at the slow corner (R52: 0.675 ns), the top's own flops spread over 0.344
ns (R52: 0.545 ns), and clock-estimate passes (u_reg_core +0.073 ns
against the mean shift, tolerance 0.08 ns). The south column keeps only
reg_clk's chain rows, and the top's global route allows congestion, listing
every gcell left over (none in R57), since incremental routes after the
stage's repairs stopped two trials and R53 with GRT-0232 over u_part0's
north-east corner (specification sections 10.2 and 11.1). The partition's
GDS is R52's bit for bit. signoff/pending is empty. R57 is not a release.

Open:

- clock-estimate passes in R57 with 0.007 ns in hand: u_reg_core's pins
  hang below rehang copies and sink buffers, whose nets are estimated within
  6%, while the tree builder's trunk nets carry 56 to 78% of their
  estimated wire capacitance once routed, so the group moves against the
  mean. The branch's 0.05 ns correction rests on one trial (T55).
- The top's global route now lets the detailed router take congested
  gcells; the stage stops at more than 10 (FLW-0149). The limit has not
  stopped a real run; make route-overflow-bad runs the hook's overflow
  block on made-up reports and sees it stop at eleven gcells (added after
  R57, so R57's 45 steps do not include it).
- The clock stage's session can read a clock net lower than a new session
  on the saved database (0.095 ns for 0.199 ns after the rehang); the final
  repair takes such nets, and the stage's slew check reads the saved
  database afresh.
- SRAM clock pins come after their partition's flops (design review DR-26),
  by about 0.09 ns (R45, partition unchanged since).
- The top's drc in signoff runs the kit's main rules, the partition's the
  extra rules too. The fill check runs both decks on the fill and top metal
  layers of both levels, but leaves the fill's space to Metal1 to Metal5
  (MnFil.c) to signoff's main deck. The cell counts are about twice the
  requirement's estimates (runs/r01_first_synthesis.rst).
- The antenna margin step is the top's only: the partition keeps release
  1.2's routing, which the strict deck passes. The SRAM delay-cell rule
  looks at the endpoint's own net only.

## Releases

| Release | Run | Commit | Tag | Record |
|---|---|---|---|---|
| 1.0 | R17 | 45ffa54 | v1.0 | runs/r17_release.rst |
| 1.1 | R30 | 41ecc59 | v1.1 | runs/r30_release11.rst |
| 1.2 | R45 | e11bb02 | v1.2 | runs/r45_release12.rst |
| 1.3 | R48 | e48f396 | v1.3 | runs/r48_release13.rst |
| 1.4 | R49 | 0c1dc58 | v1.4 | runs/r49_release14.rst |

A release is the layout, views and reports of its run: the GDS, abstracts,
Liberty models at the slow, typical and fast corners in func and shift mode,
netlists with and without supply pins, SPEF at each extraction corner and the
constraints of each mode of both levels, listed with their checksums in
build/flow/handoff/MANIFEST.txt, and the integration notes
(doc/integration.rst), and from release 1.2 the spare cell lists. The
notes and run records were written from each run after its commit, so they
are newer than the tag: those of release 1.4 are on main, those of release
1.3 (which kept R45's figures) are doc/integration.rst at commit 953fcef,
those of release 1.2 (R45's figures) at commit 898111f, those of
release 1.1 (R30's figures) at commit e024a3e, and those of release 1.0
(R17's figures) at commit 12d2b1c. No view is committed. Each rebuilds from
a new clone: `git checkout 45ffa54` (tag v1.0), `git checkout 41ecc59` (tag
v1.1), `git checkout e11bb02` (tag v1.2), `git checkout e48f396` (tag v1.3)
or `git checkout 0c1dc58` (tag v1.4), make build/ a link to an empty folder under /var/cache, then `make
signoff`; `make handoff` rebuilds the views from a finished run.
runs/signoff.csv holds the figures of R57.

## Tools

The project needs these installed tools, all present on the build machine:

- `signoff`, the sign-off command; only its SIGNOFF PASS counts as signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout
  and its Python module
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Python 3 with NumPy, for the reference model and the case generator
- Icarus Verilog, for the scan shift and reset checks, and OpenSTA (`sta`) for
  the flat timing

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition's flow through global placement with its placement and floorplan
checks (including one on a deliberately bad floorplan), `signoff run
--early` on both levels, the register crossing bench with its bad case
(make reg-crossing, reg-crossing-bad), the fill check's bad case (make
fill-drc-bad), and the top route stage's overflow limit on made-up
congestion reports (make route-overflow-bad, added after R57). It ends with
a line `ci: N passed, N failed`.

    make signoff

rebuilds both levels from their netlists to GDS with their ECOs, runs a whole
`signoff run` of each level, writes the hand-off views, and runs the project's
own checks: the scan shift through every chain of both final netlists
(scripts/scan_shift.py), the four-state reset check (scripts/x_check.py), the
register port and core alone with a port reset in every clk cycle of a
transfer's crossing (tb/okbf_reg_tb.sv), the
final layout and hold area checks, the flat timing and the flat clock report
(scripts/flat_timing.sh), the top's model against the flat run
(scripts/handoff_compare.tcl), the exit excerpts (scripts/exit_reports.py),
the stand-in monitor in the keep-out (scripts/check_monitor.tcl), the
partition abstract's antenna areas, the sixteen-snapshot bench run
(scripts/bench_run.sh), the clock network of each level
(scripts/clock_network.py), the clock stage's estimate against the routed
top (scripts/clock_arrivals.tcl, scripts/clock_compare.py), and the kit's
main and maximal decks on the fill and top metal layers of each final GDS
(scripts/fill_drc.py). Each check also
runs once on a bad input that it must fail; the clock estimate comparison
was seen to fail on R17's databases (runs/r28_release11.rst). Both signoff runs write their figures to runs/signoff.csv. Every step runs after a failure too, its log goes to
build/flow/steps, and the last line is `signoff: N passed, N failed`. It
took 119.5 minutes on eight threads in R17 and ended `signoff: 27 passed, 0
failed`; R30, with the clock network and clock estimate steps, took 94.7
minutes and ended `signoff: 31 passed, 0 failed`.

Other targets: `make partition-views`, `make handoff`, `make
okbf_partition-eco`, `make okotoks_bf-eco`, `make LEVEL-STAGE` for each stage
(each saves a database under build/flow), `make top-figures`, `make
lanes-study`, and `python3 model/gen_cases.py` to regenerate the bench cases.
`build/` should be a link to a folder under /var/cache.

The stages follow the content of their inputs, not file dates. Each stage
depends on a stamp in build/flow/LEVEL/stamps/ that holds the hashes of the
sources, constraints and hooks that it reads, the level's config.mk and
common.mk, the database before it, and the flow and kit paths. The stamp is
replaced only when a hash changes, so a stage is redone exactly when one of
its inputs changes, and a stage after it when the new database differs from
the old one. `make -n` and `make -q` show every stage after a redone stage as
redone, since its new database is not known before it is built. The ECOs
follow their own scripts and the level's settings, not the base database.
The stamps leave out the installed tools, the kit's files other than the fill
rules, the thread count and variables set in the shell, so after a change
there a stage is redone by deleting its stamp. A restored build/ must keep
its file dates (tar, `cp -p`), and a build without stamps, or one copied
without dates, is taken as current once with `make -t` on its targets.
`make stamps-check` edits inputs of a scratch copy without changing their
dates and checks which stages would be redone, and `make stamps-check-bad`
shows it failing on a stamp that leaves out the partition's clock.tcl.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; generated ROMs with scripts/gen_tables.py |
| tb/, tests/cases/ | top-level testbench and its generated cases |
| model/ | bit-exact reference model and case generator |
| constraints/ | SDC per level and mode |
| flow/ | synthesis, floorplan, power grid, placement, clock, routing and ECO scripts per level |
| scripts/ | the project's own checks and table generator |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design files read by signoff |
| doc/ | specification, interface, design review, integration notes (doc/integration.rst) |
| runs/ | table of runs and their records |

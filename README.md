# Okotoks-BF

Okotoks-BF is the frequency-domain acoustic beamformer of a handheld ultrasonic
leak imager, implemented as one hard block in IHP SG13G2 at 135.168 MHz. It
takes 64 microphone channels at 192 kS/s, applies a Hann window and a
128-point FFT, keeps the 16 bins of the 21 to 44 kHz band, and forms a 32 x 32
map of acoustic power in four hardened beamforming partitions. The top adds
the partitions' partial powers, integrates the map over a programmed number
of snapshots and streams it out. The design has two levels: the top
`okotoks_bf` and four instances of `okbf_partition`, with 17 SRAMs in all.

<img src="doc/images/okotoks_bf_placed.png" width="260" alt="Placed top level: four partitions around the band of top logic, the monitor keep-out in yellow">

The picture shows the placed top (run R03): the four partitions two by two,
the band of top logic between them with the FFT stores west and the map
stores east, and the monitor keep-out north of the die centre.

## Targets and results

The table compares each target of the requirements with the latest measured
figure. Runs are recorded in runs/. The design is **not signed off**: the
partition has been taken to GDS and the top through placement.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Core clock, both corners | 7.398 ns at the slow corner | partition, signoff after the ECO: setup +0.250 ns, hold +0.016 ns, every mode and corner; top after placement +0.339 ns (ideal clocks) | R05, R03 |
| Snapshot pass | 131,072 cycles with two lanes (limit 131,231) | 262,144 cycles with one lane, 131,072 two-lane equivalent | bench test=workload |
| Pixel lanes | 1 or 2, nearest 19,000 cells per partition | 1 (40,902 cells synthesized, 97,560 with two lanes) | R01 |
| Cells, partition | about 19,000 | 37,325 placed | R03 |
| Cells, top | about 14,000 | 34,250 placed | R03 |
| Cells, placed total | about 90,000 | 183,550 | R03 |
| SRAMs | 17 | 17 placed | R03 |
| Partition outline | about 1.2:1 at 52% | 1265.28 x 1054.62 um, 1.20:1, 53.3% after placement | R03 |
| Top outline | about 1.3:1, channels of 30 um at most | 2601.12 x 3379.32 um, 1.30:1, 30 um channels | R03 |
| Monitor keep-out | 160 x 160 um in the north half, no cells, no routing below TopMetal1 | placement and Metal1 to Metal5 routing blockages, checked by scripts/check_floorplan.tcl | R03 |
| Bin accumulator loop | closes within 4 cycles | every bin sum bit-exact against the model | bench |
| Clock insertion, skew | at most 5.1 ns, 0.7 ns flat | partition alone: 2.01 to 2.35 ns, skew 0.34 ns at flops and SRAM pins (slow); top tree and flat figure not built | R04 |
| Hold buffers | under 10% of cell area | partition 1.36%; top not built | R04 |
| Static IR drop | 3% per rail, 1.5% per level | partition 0.10% (signoff ir, fed at its TopMetal1 pins); top not routed | R05 |
| Flat timing, both corners | clean | not run | |

## Status

Closed: the specification, interface and review documents; the bit-exact
reference model; the RTL of every unit; the top-level testbench, whose four
sign-off runs pass on the RTL with every pixel compared against the model;
synthesis with scan flops and clock gates; floorplans, pin and macro
placement, power grids and placement of both levels with positive setup slack
at the slow corner; the partition through scan stitching, clock tree, routing
and GDS, and a whole signoff run of the partition in which every check
passes but mutants and record (both listed in signoff/pending), after a
scripted ECO for two electrical misses (runs/r05_partition_signoff.rst).

Open, each listed in signoff/pending where the signoff command reports it:
the top's scan chains, clock tree, routing and GDS; the hand-off views; drc,
lvs, equiv and gatesim again on the partition's ECO layout; the flat timing,
clock and IR reports. The
mutant check and the run with the largest snapshot count are described in
tb/README. The cell counts are about twice the requirement's estimates
(runs/r01_first_synthesis.rst).

## Tools

The project needs these installed tools, all present on the build machine:

- `signoff`, the sign-off command; only its SIGNOFF PASS counts as signed off
- OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, KLayout
- the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`, with its SRAM macros
- Python 3 with NumPy, for the reference model and the case generator

## Use

The test command, which CI runs through .ci/run, is:

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the
partition's flow through global placement with its placement and floorplan
checks (including one on a deliberately bad floorplan), and `signoff run
--early` on both levels. It ends with a line `ci: N passed, N failed`.

Other targets: `make partition`, `make partition-views`, `make top` (each
stage saves a database under build/flow), `make lanes-study`, and
`python3 model/gen_cases.py` to regenerate the bench cases. `build/` should be
a link to a folder under /var/cache.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog, one module per file; generated ROMs with scripts/gen_tables.py |
| tb/, tests/cases/ | top-level testbench and its generated cases |
| model/ | bit-exact reference model and case generator |
| constraints/ | SDC per level and mode |
| flow/ | synthesis, floorplan, power grid, placement and clock scripts per level |
| signoff/ | sign-off configurations, locked limits, pending list |
| designs/ | design files read by signoff |
| doc/ | specification, interface, design review |
| runs/ | table of runs and their records |

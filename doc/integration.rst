=============================
Okotoks-BF integration notes
=============================

1 Block
=======

Okotoks-BF is delivered to the chip as one hard block, okotoks_bf, in IHP
SG13G2. It holds four hardened instances of okbf_partition, the top logic
between them and 17 SRAMs, and runs its core on clk at 135.168 MHz and its
register port on reg_clk at 50 MHz. The chip places the block around its
process and temperature monitor, which sits in a 160 x 160 um keep-out in the
north half of the block where the block runs hottest.

Every figure below names the run that made it, as listed in the table of runs
in runs/. Geometry was read from the final database of R10; the floorplan
scripts place the outline, pins, keep-out and corridor by the same rules in
the release runs R17 (release 1.0), R30 (release 1.1), R45 (release 1.2)
and R49 (release 1.4), whose floorplan logs give the same keep-out and
corridor coordinates. A figure marked "estimate" rests on the partition's
abstract or timing model rather than on its layout. Releases 1.0 and 1.1
are signed off, and releases 1.2, 1.3 and 1.4 are not (section 11). The
figures of sections 3.3 and 6.1 are those of run R52, which adds the south
column and keeps the partition's fill off the top metals, those of section
6.2 R57's, which mends the top's clock stage and is signed off (section
11), those of sections 5.2 and 6.3 R49's unless a figure names R52, and
those of sections 6.4 and 9 still R30's where a table says so.

2 Outline and orientation
=========================

2.1 Outline
-----------

The outline of the block is given in the following table (R10).

==========================  ==================================================
Item                        Value
==========================  ==================================================
Die                         2,601.12 x 3,379.32 um, height to width 1.299
Origin                      Lower left corner at (0, 0), FOREIGN okotoks_bf 0 0
Core                        (20.16, 18.90) to (2,580.96, 3,360.42) um
Abstract class              BLOCK, no SYMMETRY statement
Orientation                 R0 (north up), the only one signed off
Signal layers               Metal1 to TopMetal1
Supply layer                TopMetal2, supply pins
==========================  ==================================================

The abstract names no symmetry, and the block is placed in R0, the
orientation that was signed off. The pin edges, the keep-out and the supply
straps in this document are given for R0. The abstract obstructs every layer
over the whole block up to the core's north edge at y = 3,360.42 um, with the
keep-out open below TopMetal1 and the monitor corridor open on its layers
(section 4). The 18.90 um strip along the north
die edge is open in the abstract and holds no shape in the layout (R10).

2.2 Contents
------------

Two partitions sit below and two above a horizontal band of top logic, with a
30 um channel between the two partitions of each pair. The layout follows the
floorplan of the Okotoks-BF specification, section 10.2. The placed objects
are listed in the following table, with coordinates in um from the block's
origin (R10).

=====================  ======  ====================  ====================  ===========================
Object                 Orient  Lower left (um)       Upper right (um)      Contents
=====================  ======  ====================  ====================  ===========================
u_part0                R0      (20.16, 18.90)        (1,285.44, 1,073.52)  Partition, south-west
u_part1                MY      (1,315.44, 18.90)     (2,580.72, 1,073.52)  Partition, south-east
u_part2                MX      (20.16, 2,305.80)     (1,285.44, 3,360.42)  Partition, north-west
u_part3                R180    (1,315.44, 2,305.80)  (2,580.72, 3,360.42)  Partition, north-east
Band of top logic              (20.16, 1,073.52)     (2,580.96, 2,305.80)  All top cells and the only
                                                                           rows, 1,232.28 um high
South channel                  (1,285.44, 18.90)     (1,315.44, 1,073.52)  No rows, no cells
North channel                  (1,285.44, 2,305.80)  (1,315.44, 3,360.42)  No rows, no cells
FFT working store 0    MX      (80.16, 1,489.32)     (782.99, 1,626.29)    RM_IHPSG13_2P_256x32
FFT working store 1    R0      (80.16, 1,750.14)     (782.99, 1,887.11)    RM_IHPSG13_2P_256x32
Coordinate store       MX      (908.16, 1,300.32)    (1,692.64, 1,364.68)  RM_IHPSG13_1P_64x64
Power map store 0      MX      (1,736.16, 1,508.22)  (2,520.64, 1,627.00)  RM_IHPSG13_1P_256x64
Power map store 1      R0      (1,736.16, 1,750.14)  (2,520.64, 1,868.92)  RM_IHPSG13_1P_256x64
Monitor keep-out               (1,220.56, 1,917.73)  (1,380.56, 2,077.73)  Nothing below TopMetal1
=====================  ======  ====================  ====================  ===========================

The three SRAMs of each partition lie inside its outline. The partitions'
pin groups face the band within 300 um of the vertical centre line.

3 Pins
======

3.1 West edge
-------------

The frame input, clk, rst_n and the scan ports lie on the west edge at x = 0,
with clk at the height of the band centre. Each pin is 0.80 x 0.20 um, and the
pins alternate between Metal3 and Metal5 at a pitch of 2.52 um. They are listed
from south to north in the following table (R10). A budget is the external
delay at the pin, minimum to maximum, as defined in the Okotoks-BF interface,
section 1.

=================  ===  ================  ========================  ========  ==================
Pins               Dir  Layer             y (um)                    Clock     Budget (ns)
=================  ===  ================  ========================  ========  ==================
scan_mode          in   Metal3            1,626.66                  none      static
scan_en            in   Metal5            1,629.18                  none      static
scan_in[0:9]       in   Metal3 even bits  1,631.70 to 1,654.38      clk       0 to 3.3
                        Metal5 odd bits
scan_in[10]        in   Metal3            1,656.90                  reg_clk   0 to 9.0
scan_out[0:9]      out  Metal5 even bits  1,659.42 to 1,682.10      clk       0 to 3.0
                        Metal3 odd bits
scan_out[10]       out  Metal5            1,684.62                  reg_clk   0 to 9.0
rst_n              in   Metal3            1,687.14                  none      asynchronous
clk                in   Metal5            1,689.66                  clk       clock
frame_valid        in   Metal3            1,692.18                  clk       0 to 3.3
frame_data[0:31]   in   Metal5 even bits  1,694.70 to 1,772.82      clk       0 to 3.3
                        Metal3 odd bits
frame_ready        out  Metal5            1,775.34                  clk       0 to 3.0
=================  ===  ================  ========================  ========  ==================

3.2 East edge
-------------

The pixel stream lies on the east edge at x = 2,601.12 um, with the same pin
size, layers and pitch as the west edge. Its pins are listed from south to
north in the following table (R10).

=================  ===  ================  ========================  ========  ==================
Pins               Dir  Layer             y (um)                    Clock     Budget (ns)
=================  ===  ================  ========================  ========  ==================
pix_ready          in   Metal3            1,646.82                  clk       0 to 3.3
pix_valid          out  Metal5            1,649.34                  clk       0 to 3.0
pix_data[0:31]     out  Metal3 even bits  1,651.86 to 1,729.98      clk       0 to 3.0
                        Metal5 odd bits
=================  ===  ================  ========================  ========  ==================

3.3 South edge
--------------

The 85 register port pins lie on TopMetal1 along the south edge at y = 0.
Each pin is 1.64 um wide and 3.28 um deep, on a pitch of 3.28 um, with gaps
where the south partitions' supply straps and the south column's supply pair
run (section 5.1). The control pins sit at the centre, and the bus bits are
shared out to both sides, so the position of each bit is taken from the
abstract. The groups are listed in the following table (R52).

=================  ===  ================  ========================  ========  ==================
Pins               Dir  Layer             x (um)                    Clock     Budget (ns)
=================  ===  ================  ========================  ========  ==================
reg_write          in   TopMetal1         1,290.68                  reg_clk   0 to 9.0
reg_req            in   TopMetal1         1,293.96                  reg_clk   0 to 9.0
reg_rst_n          in   TopMetal1         1,297.24                  none      asynchronous
reg_clk            in   TopMetal1         1,300.52                  reg_clk   clock
reg_addr[0:15]     in   TopMetal1         1,264.44 to 1,346.44      reg_clk   0 to 9.0
reg_wdata[0:31]    in   TopMetal1         1,195.56 to 1,405.48      reg_clk   0 to 9.0
reg_ack            out  TopMetal1         1,408.76                  reg_clk   0 to 9.0
reg_rdata[0:31]    out  TopMetal1         1,126.68 to 1,192.28,     reg_clk   0 to 9.0
                                          1,412.04 to 1,474.36
=================  ===  ================  ========================  ========  ==================

The north edge carries no pin.

3.4 Budget reference
--------------------

Each budget is referred to the mean arrival of its clock at the block's own
flops, not to the clock pin. In the written constraints this is the clock at
a reference pin, chosen as the flop nearest the mean:
``bank0_full$_DFF_PN0_/CLK`` for clk and ``reg_ack$_DFFE_PN0P_/CLK`` for
reg_clk. The chip's clock tree must therefore reach the block's clk and
reg_clk pins early by the block's insertion (section 6.4). The budgets are
the same in mode shift, against the 40 ns clocks. scan_mode and scan_en are
constants in each mode (section 7.2).

4 Monitor keep-out
==================

4.1 Box
-------

The keep-out is centred on the vertical centre line of the block, a quarter
of the band height north of the die centre, in front of the north partitions'
pin groups. Its box and its distances to the objects around it are given in
the following table (R10). The floorplan log of the top reports the same box
(``[INFO FLW-0032] keep-out from (1220.56, 1917.73) to (1380.56, 2077.73)``).

=======================================  =========================================
Item                                     Value
=======================================  =========================================
Lower left                               (1,220.56, 1,917.73) um
Upper right                              (1,380.56, 2,077.73) um
Size                                     160.00 x 160.00 um
Centre                                   (1,300.56, 1,997.73) um, 308.07 um north
                                         of the die centre
To the north partitions                  228.07 um
To FFT working store 1 (south-west)      30.62 um below, 437.57 um west
To power map store 1 (south-east)        48.81 um below, 355.60 um east
To the west and east die edges           1,220.56 um each
To the north die edge                    1,301.59 um
To the south die edge                    1,917.73 um
=======================================  =========================================

4.2 Layers above and below
--------------------------

Below TopMetal1 the keep-out is empty. It holds a placement blockage and
routing obstructions on Metal1 to Metal5, the rows are cut around it, and the
metal fill below TopMetal1 is removed from it. Above it the top's supply grid
runs on. The contents of each layer inside the box are given in the
following table (R10).

=====================  ========================================================
Layer                  Inside the keep-out
=====================  ========================================================
Cells and wells        None, not even fill cells
Metal1 to Metal5       No signal wire, supply shape or metal fill
Vias up to TopVia1     None
TopMetal1              Four vertical supply straps 3.28 um wide (VSS at x =
                       1,247.02 and 1,322.62 um, VDD at x = 1,284.82 and
                       1,360.42 um) and 172 fill shapes, but no signal wire
TopVia2                12 via stacks where the TopMetal1 straps meet the
                       TopMetal2 straps of their net
TopMetal2              Six horizontal supply straps 6.0 um wide (VDD at y =
                       1,920.90, 1,980.90 and 2,040.90 um, VSS at y =
                       1,950.90, 2,010.90 and 2,070.90 um) and 130 fill shapes
=====================  ========================================================

The project's final layout check holds the keep-out free below TopMetal1 in
every run that builds the top (check-layout-top, 18 of 18 in R09 and R11).

4.3 Route to the die edge
-------------------------

The monitor's supply and signals leave the keep-out through a corridor to the
north die edge, which carries no pin of the block. The corridor runs on the
centre line of the north channel between u_part2 and u_part3, which holds no
cell and no signal wire of the block below TopMetal1. The block keeps its own
wires out of it on the vertical layers, so the chip can route there, while
the band's Metal3 and Metal5 wires still cross it north of the keep-out. The
corridor is given in the following table. Its coordinates are the floorplan's
(``[INFO FLW-0035]`` in the top's floorplan log), and the abstract carries it
as holes in the obstructions of those layers, with a comment line for each.

=====================  =======================================================
Item                   Value
=====================  =======================================================
Layers                 Metal2, Metal4 and TopMetal1
x                      1,294.56 to 1,306.08 um (11.52 um, 24 tracks of Metal2
                       and Metal4), inside the 1,285.44 to 1,315.44 um channel
y, Metal2 and Metal4   2,077.73 um (the keep-out's north edge) to 3,379.32 um
y, TopMetal1           2,067.73 um (10 um inside the keep-out) to 3,379.32 um
Width on TopMetal1     Two supply wires of 3.28 um, 1.64 um apart and from
                       the block's wires on either side
Length                 228.07 um in the band, 1,054.62 um in the channel and
                       the 18.90 um margin
=====================  =======================================================

A monitor that fills the keep-out must have its pins in the corridor's window
on the keep-out's north edge (x 1,294.56 to 1,306.08 um), signals on Metal2
or Metal4. Its supply can rise from its own pins by TopVia1 into the
corridor's TopMetal1 landing, or take the block's supply from the six
TopMetal2 straps that cross the keep-out (section 4.2). Signals leave on
Metal2 and Metal4. The west, east and south edges are 1,220 um or more away
through band logic and the block's pins, and no path is reserved to them.

``make check-monitor`` places a 160 x 160 um stand-in monitor with a supply
pair and four signal pins in the keep-out of the block's database and
abstract and checks that no block shape below TopMetal1 lies under it and
that each pin reaches the north edge in the corridor. The stand-in moved by
20 um must fail it (``make check-monitor-bad``).

5 Supply
========

5.1 Supply pins and straps
--------------------------

The block has one supply, VDD and VSS at 1.2 V nominal (1.08 V at the slow
corner and 1.32 V at the fast corner), with no separate SRAM supply. Its pins
are the TopMetal2 straps of the top's grid, listed in the following table
(R10).

=====  ====  =========  ======  ============================  ======================
Net    Pins  Layer      Width   Position (um)                 Extent (um)
=====  ====  =========  ======  ============================  ======================
VSS    56    TopMetal2  6.0 um  y = 30.90 + 60 k, k = 0..55   x = 20.16 to 2,580.96
VDD    55    TopMetal2  6.0 um  y = 60.90 + 60 k, k = 0..54   x = 20.16 to 2,580.96
=====  ====  =========  ======  ============================  ======================

The straps run east to west across the whole core and end 20.16 um inside the
east and west die edges, where the chip's grid joins them. Below them the top
carries vertical TopMetal1 straps 3.28 um wide in the band, at 75.6 um per net,
joined by via stacks to the Metal1 rails, and one VSS and VDD pair of the
same width up the channel between the south partitions, which feeds the
rows of reg_clk's repeaters there (x 1,305.80 and 1,310.72 um, y 18.90 to
1,075.52 um, R52). Each partition brings its supply up to its own TopMetal1
straps, which the top's TopMetal2 straps cross and join through TopVia2.
The abstract obstructs TopMetal2 over the whole block, so the chip routes
none of its own there. The block's metal fill on TopMetal1 and TopMetal2 is
the top's alone, since the partitions fill Metal1 to Metal5 only.

5.2 Static IR drop
------------------

The limit of 3% per rail is shared between the two levels, because their
drops add: 1.5% inside a partition, measured from its TopMetal1 supply pins,
and 1.5% at the top, measured from its TopMetal2 pins (Okotoks-BF
specification, section 10.2). Both figures take ideal supplies at the pins,
so the drop in the chip's grid up to the TopMetal2 pins is not part of them.
The measured drops are given in the following table.

==================  ======  ================  ================  =====
Level               Share   VDD               VSS               Run
==================  ======  ================  ================  =====
Partition           1.5%    0.069% (0.82 mV)  0.065% (0.78 mV)  R49
Top (estimate)      1.5%    0.065% (0.78 mV)  0.077% (0.92 mV)  R49
Sum                 3.0%    0.134%            0.142%            R49
==================  ======  ================  ================  =====

The top's figure is an estimate, because it draws each partition's current
at the power of that partition's own run. The power behind it is given in
the following table, at the typical corner on the sustained workload.

=====================================  ======================  =====
Figure                                 Value                   Run
=====================================  ======================  =====
Partition, own run                     56.33 mW                R49
Top with four partitions (estimate)    255.2 mW, partitions    R49
                                       at 56.33 mW each
Clock-tree cells, whole block          42.09 mW (4 x 8.235     R49
                                       + 9.146)
=====================================  ======================  =====

At 1.2 V the top's figure is about 0.21 A in each rail (estimate). Release
1.0 read 68.92 mW for the partition and 316.4 mW for the top (R17); the
difference is almost all clock-tree cells (102.0 mW in R17).

6 Clocks
========

6.1 Clock entry
---------------

The clock plan is the Okotoks-BF specification, section 11. clk enters on the
west edge at the height of the band centre, and a chain of eight
sg13g2_buf_16 repeaters, the first 10 um inside the pin, carries it toward
the band centre. The four partition clk pins hang on a branch of their own
from a root at the band centre, whose four legs turn round the coordinate
store alike, and the top's flops, clock gates and SRAMs on the tree
builder's tree, with seven delay stages between the last repeater and the
tree in R49. reg_clk enters at the centre of the south edge, in the
channel between the south partitions, and a chain of seven sg13g2_buf_16
repeaters climbs a column of rows up that channel, the first about 30 um
from the pin and one every 200 um, to the band and the register block (R52).
Each clock pin therefore drives one buffer. The load of each clock and
reset pin, from the timing models, is given in the following table (views
of R52).

==========  =====  =========  =========  =========  ==========
Pin         Edge   Slow (fF)  Typ (fF)   Fast (fF)  Run
==========  =====  =========  =========  =========  ==========
clk         W      20.0       20.7       21.6       R52
reg_clk     S      24.5       24.7       25.1       R52
rst_n       W      25.4       23.1       20.9       R52
reg_rst_n   S      214.4      192.1      169.9      R52
==========  =====  =========  =========  =========  ==========

The load of reg_rst_n includes more than 1 mm of wire from the south edge
to the register block in the band.

6.2 Insertion and skew
----------------------

The insertion of clk is measured flat, from the clk pin with an sg13g2_buf_4
driving it to every flop and SRAM clock pin of all five blocks, and that of
reg_clk from its pin to its 141 flops. The limits are 5.1 ns of insertion and
0.7 ns of skew across the five blocks. The figures at each corner are given in
the following table.

=====================  ========  ========  ========  ========  ========================
Corner                 Min (ns)  Mean      Max (ns)  Skew      Run
                                 (ns)                (ns)
=====================  ========  ========  ========  ========  ========================
clk, slow              3.455     n/a       3.968     0.513     R57, flat
clk, typical           n/a       2.291     n/a       n/a       R57, top's own flops
clk, fast              1.507     n/a       1.789     0.282     R57, flat
reg_clk, slow          n/a       n/a       1.908     n/a       R57, flat
reg_clk, typical       n/a       0.879     n/a       n/a       R57
reg_clk, fast          n/a       n/a       0.822     n/a       R57, flat
=====================  ========  ========  ========  ========  ========================

The flat clock report runs at the slow and fast corners only, so the typical
corner has the sign-off figure of the top's own flops, without the
partitions. reg_clk's insertion includes the chain of seven repeaters up
the south column (R52 on). The clock slew limit of 150 ps is checked at the
typical corner and passes in R57 (78 ps at the worst flop of the top, 60 ps
in the partition). Release 1.2 also holds every pin of the trees to 0.15 ns
at every corner. The partition meets it in R49, R52 and R57 (0.132 ns at
the slow corner), and the top in R57 at every pin, with every clock net
annotated (0.137 ns slow), reg_clk's pin and first repeater included
(0.060 ns slow). In R57 the five-block skew is 0.513 ns at the slow corner
and 0.282 ns at the fast corner, with the top's own flops over 0.344 ns
(R52: 0.675, 0.345 and 0.545 ns).

6.3 Insertion by instance
-------------------------

The flat report splits the insertion of clk by block, as given in the
following table for the slow and fast corners (R49).

========  =================  ==========  =================  ==========
Block     Slow, min to max   Slow skew   Fast, min to max   Fast skew
          (ns)               (ns)        (ns)               (ns)
========  =================  ==========  =================  ==========
Top       3.381 to 3.718     0.336       1.484 to 1.630     0.147
u_part0   3.625 to 3.952     0.328       1.615 to 1.779     0.164
u_part1   3.623 to 3.951     0.328       1.615 to 1.779     0.164
u_part2   3.598 to 3.926     0.328       1.600 to 1.764     0.164
u_part3   3.590 to 3.918     0.328       1.594 to 1.758     0.164
========  =================  ==========  =================  ==========

Each partition's figures include its SRAM clock pins, which arrive later than
its flops. The SRAM Liberty files carry no internal clock delay, so the SRAM
figures are pin arrivals.

6.4 Target for the chip's clock tree
------------------------------------

The port budgets of section 3 assume that the chip's flops on the other side
of each port see their clock at the mean arrival at the block's own flops.
Chip-level clock tree synthesis should therefore treat each clock pin as a
sink with the insertion of the following table and reach the pin that much
earlier than those flops.

==========  ==========  ==========  ==========  ==========
Pin         Slow (ns)   Typ (ns)    Fast (ns)   Run
==========  ==========  ==========  ==========  ==========
clk         2.367       1.458       0.959       R30
reg_clk     0.775       0.472       0.299       R30
==========  ==========  ==========  ==========  ==========

At the slow corner the block's port flops lie within 0.138 ns of this mean
for clk and 0.017 ns for reg_clk, and the flops of all five blocks within
-0.140 to +0.434 ns of it (R30). The figures are taken with an
sg13g2_buf_4 driving the pin. The timing models carry the insertion as
clock-tree-path arcs, timed on both levels' netlists without a driving cell
on the pin: clk 2.038 to 2.612 ns, 1.276 to 1.667 ns and 0.848 to 1.144 ns
at the slow, typical and fast corners, reg_clk 0.569 to 0.599 ns at the slow
corner (views of R30).

7 Resets and scan
=================

7.1 Resets
----------

rst_n resets the core and reg_rst_n the register port. Both are active low,
assert asynchronously and are released inside the block through two-stage
synchronizers, and each must be held for at least 100 ns and at least five
reg_clk periods (Okotoks-BF specification, section 8.3). Their timing is given
in the following table.

==========  =====  =====================================  ============================
Pin         Edge   Constraint at the pin                  Synchronizer
==========  =====  =====================================  ============================
rst_n       W      At most 7.398 ns, clock latency        u_rst_sync_core, into clk
                   ignored, no hold check
reg_rst_n   S      At most 20.0 ns, clock latency         u_rst_sync_port, into
                   ignored, no hold check                 reg_clk
==========  =====  =====================================  ============================

Behind the synchronizers the worst recovery slack is +3.96 ns at the slow
corner, on the core's reset tree, and the worst removal slack +0.293 ns at
the fast corner, on the register port's reset tree (R10). The two resets may
overlap in any way, so the chip may drive both from one source. In scan_mode
each synchronizer passes its port reset straight through, so that rst_n and
reg_rst_n control the flops directly, and during shift the tester holds both
at 1.

7.2 Scan
--------

Scan uses scan_mode, scan_en and 11 chains. Every flip-flop is a scan flop,
and the clock gates take scan_en as their test enable, so every flop shifts.
The modes are set by the pins of the following table.

============  ===============  =================================================
Mode          Pins             Clocks
============  ===============  =================================================
func          scan_mode = 0,   clk 7.398 ns, reg_clk 20 ns
              scan_en = 0
shift         scan_mode = 1,   clk and reg_clk both 40 ns (25 MHz), rst_n and
              scan_en = 1      reg_rst_n held at 1
============  ===============  =================================================

The chains are stitched by location after placement, and no chain mixes
clocks. They are listed in the following table, with the run whose stitching
made them.

======  ==============================  ========  ======  =====================  =====
Chain   Ports                           Clock     Flops   Flops in               Run
======  ==============================  ========  ======  =====================  =====
2p      scan_in[2p], scan_out[2p]       clk       1,404   u_part<p>, p = 0 to 3  R06
2p + 1  scan_in[2p+1], scan_out[2p+1]   clk       1,405   u_part<p>, p = 0 to 3  R06
8       scan_in[8], scan_out[8]         clk       1,678   Top, west half         R08
9       scan_in[9], scan_out[9]         clk       1,678   Top, east half         R08
10      scan_in[10], scan_out[10]       reg_clk   139     Register port side     R08
Total                                             14,731                         R09
======  ==============================  ========  ======  =====================  =====

The longest chain takes 1,678 shift cycles, 67.1 us at 25 MHz. Chain 10 shifts
on reg_clk, so the tester must pulse reg_clk as well as clk during shift. The
scan shift simulation passed through every chain of both final netlists with
no wrong bit (R09, R11, R17, R30). In mode shift the flat run gives setup
+29.176 ns at the slow corner and hold +0.055 ns at the fast corner (R30).

8 Views
=======

``make handoff`` writes the views of each level into build/flow/handoff/LEVEL
from the database and parasitics of its signoff run, as described in the
Okotoks-BF specification, section 13, and lists every file with its checksum
and commit in build/flow/handoff/MANIFEST.txt. Each timing model is written in
a session of one corner and one mode. The top's models are timed on the
netlists and extracted parasitics of both levels, with the input slews that
the constraints' driving cells give at that corner. The corners and modes for
which each view holds are given in the following table.

===========================================  ==============================  ===========  ====================================
File                                         Corner                          Mode         Notes
===========================================  ==============================  ===========  ====================================
okotoks_bf.gds                               every corner                    every mode   Final layout, no time stamps
okotoks_bf.lef                               every corner                    every mode   Keep-out and monitor corridor open,
                                                                                          pin antenna areas
okotoks_bf_CORNER_MODE.lib                   slow, typ and fast              func, shift  Both levels timed flat
okotoks_bf.v, okotoks_bf.pg.v                every corner                    every mode   Without and with supply pins
okotoks_bf_CORNER.spef                       slow, typ and fast extraction   every mode   signoff's extraction
okotoks_bf.func.sdc, okotoks_bf.shift.sdc    written at the slow corner      func, shift  Reference pins resolved
okbf_partition.lef                           every corner                    every mode   Abstract that the top used, with pin
                                                                                          antenna areas
okbf_partition_CORNER_MODE.lib               slow, typ and fast              func, shift  The partition alone
okbf_partition.gds, .v, .pg.v, _CORNER.spef  as for the top                  every mode   Final partition layout
okbf_partition.func.sdc, .shift.sdc          written at the slow corner      func, shift  Reference pins resolved
===========================================  ==============================  ===========  ====================================

The slow functional model of the top agrees with the flat run of both levels
within 20 ps on every port's worst arrival and required time
(``make handoff-compare``), with two exceptions that a timing model cannot
carry: rst_n and reg_rst_n are bounded by a maximum delay that ignores the
clock latency, so the model's bound at these two ports is later than the
flat one by the capture clock's insertion (2.17 ns and 0.59 ns at the slow
corner in R30). The chip must time these two ports from the netlists or keep that
insertion in hand. The comparison is made without derates, since the model
writer sets them aside, and the chip applies its own on-chip variation to
the model.

9 Partition budgets
===================

The four partition instances share one set of port budgets, set by the longest
placed context, the route to u_part2 or u_part3 around the keep-out. Every
signal port other than scan_mode and scan_en has an external delay of 0 to
4.4 ns against the mean clock arrival at the partition's flops in both modes.
In mode func this leaves the partition 2.778 ns after the setup uncertainty.
rst_n has no pin flop in the partition. Its release runs from u_rst_sync_core
at the top to the asynchronous clear of every partition flop in one clk
period, and the flat run times it with its recovery and removal checks. The
budgets and their reasons are given in the Okotoks-BF specification, section
12.2, and the partition's hand-off constraints carry them resolved. The
results at the partition boundary are given in the following table.

=====================================  ==================  ==========
Figure                                 Value               Run
=====================================  ==================  ==========
Partition setup, slow                  +0.140 ns           R30
Partition hold, fast                   +0.052 ns           R30
Port flop spread from the mean, slow   0.094 ns            R30
Mean insertion from the clk pin        1.778 ns slow,      R30
                                       1.109 ns typical,
                                       0.738 ns fast
Worst hold across a partition edge     +0.179 ns fast,     R30, flat
                                       out of u_part3
Worst setup across a partition edge    +0.977 ns slow,     R30, flat
                                       into u_part3
=====================================  ==================  ==========

10 Metal-only fixes
===================

Both levels carry spare cell groups, placed by query from their control
logic so that every flop lies within 150 um of a spare flop (Okotoks-BF
specification, section 14). Each level's spares are listed by name, master,
location and orientation in the hand-off view LEVEL.spares.txt. A spare has
its inputs tied through its group's tie cells and its outputs open, its
flop's clock pin is tied, and it is on no clock net and no scan chain.

A fix is made on this layout in metal alone: Metal1 to TopMetal2 and their
vias may change, and Activ, GatPoly, Cont and the layers below them stay as
they are. No Metal1 inside a cell outline may change. A spare input is cut
from its tie net and joined to the fix's nets, a spare output joined to its
loads, and the touched nets routed again. A spare flop takes its clock from a
leaf net with fewer than eight sinks near its group, or from its group's
sg13g2_buf_4 joined to the trunk net above the leaves, and a fix must time
hold into it. No diode can be added in metal, so an antenna break on a fixed
net is mended by a jumper to an upper metal. The four partitions share one
layout, so a partition fix changes all four instances alike and gives one
new partition GDS and abstract.

11 Open items
=============

Releases 1.0 (R17) and 1.1 (R30) are signed off. Releases 1.2 (R45), 1.3
(R48) and 1.4 (R49) are not signed off. Each gave SIGNOFF PASS at both
levels, but one step of ``make signoff`` fails on its layout:
clock-path-slew-top in R45, antenna-strict-top in R48, and
clock-path-slew-top on R49's layout (R50). R49's own run ended ``signoff: 42
passed, 0 failed`` because that step then left reg_clk's port run out of
its verdict, and its top GDS, as rebuilt in R51, breaks the kit's filler
rules on TopMetal1 and TopMetal2. The partition GDS of every release
carries TopMetal1 and TopMetal2 fill from the same cause; only release
1.4's top was checked against the filler rules. Releases 1.0 and 1.1 stay
signed off in the requirements' sense, since each ``make signoff`` passed.
R52, which fixes both, is not a release:
``signoff: 43 passed, 2 failed``. R57 (commit 585c0c9) is signed off:
SIGNOFF PASS at both levels and ``signoff: 45 passed, 0 failed``, with every
target of the requirements and of releases 1.1 and 1.2 met. It is not a
release, so no views of it are handed off under a tag. The open items that
concern the chip are listed in the following table, with the run that found
each.

==================================  ============================================  ========
Item                                State                                         Run
==================================  ============================================  ========
Release 1.4's port run and fill     reg_clk reads 0.383 ns at the pin and 0.414   R50, R51
                                    ns at its first repeater at the slow
                                    corner, and the top's fill breaks TM1Fil
                                    and TM2Fil. Both are met in R52 (0.062 ns,
                                    no fill marker).
Unloaded clock buffers              Five clock buffers of R52's top drove no      R52, R57
                                    load. None in R57: the clock stage removes
                                    such buffers, and every clock net is
                                    annotated.
Five-block skew                     0.675 ns at the slow corner in R52; 0.513 ns  R52, R57
                                    in R57, against the 0.7 ns limit and the
                                    0.60 ns target.
Clock estimate                      u_reg_core's pins move +0.073 ns against the  R57
                                    mean shift from the clock stage to the
                                    routed top in R57, within 0.08 ns but with
                                    0.007 ns in hand.
Setup margin                        +0.173 ns at the slow corner, flat (R49:      R57
                                    +0.187 ns).
Top drc                             The kit's main rules only, without its extra  R52
                                    rules, but for the fill and top metal
                                    layers, which both decks check. The
                                    partition runs both.
Scan budget of chain 10             The constraints give 0 to 9.0 ns against      none
                                    reg_clk, where the Okotoks-BF interface,
                                    section 1, gives 0 to 3.3 and 0 to 3.0 ns.
==================================  ============================================  ========

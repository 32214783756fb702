==========================
Okotoks-BF specification
==========================

1 Design
========

Okotoks-BF is the frequency-domain beamformer of a handheld ultrasonic leak
imager. It turns 64 microphone channels into a 32 x 32 map of acoustic power in
the 21 to 44 kHz band. A capture neighbour sends each snapshot as 128-sample
frames, one channel after another. The top windows each frame, transforms the
channels in pairs with a 128-point complex FFT, separates the two real spectra
and keeps bins 14 to 29 (21.0 to 43.5 kHz at 1.5 kHz spacing). It scales each
channel by its shading weight and writes the bins into four instances of one
beamforming partition. Partition p holds bins 14 + 4p to 17 + 4p of all 64
channels.

Each partition runs LANES pixel lanes. The built design has LANES = 1
(rtl/okbf_params.vh). The RTL also supports LANES = 2, which is not built. A
lane generates its steering phasors by recursive complex rotation from
per-channel seeds, forms the weighted sum of each of its four bins over the 64
channels, squares the sums and adds its bins. The top adds the four partial
powers of a pixel and integrates the map over a programmed number of
snapshots. During the first pass of each integration the map of the previous
integration streams out on the pixel port.

The core runs on clk at 135.168 MHz, which is 704 times the 192 kS/s sample
rate. The register port has its own asynchronous clock, reg_clk.

1.1 Data flow
-------------

The units are listed below in the order of the data flow, from the west edge to
the east edge.

==================  =========  =================================================
Unit                Level      Function
==================  =========  =================================================
Frame input         Top        Takes frame words, checks channel and sample order
Window              Top        Hann coefficient from a 65-entry table, one
                               16 x 16 product per sample
FFT                 Top        Two channels per 128-point complex transform, one
                               radix-2 butterfly per cycle
Bin writer          Top        Bin separation, shading, spectrum writes into an
                               empty bank of the partitions
Sequencer           Top        Bank queue, passes, pair starts in lockstep
Seed generator      Top        Row phases from coordinates and geometry, one
                               unit phasor per cycle
Lanes               Partition  Bin rotation, step multiplier,
                               multiply-accumulate, squarer, lane power
Combiner            Top        Sum of the four partial powers per lane
Map integrator      Top        Saturating read-modify-write of the power map
Pixel output        Top        Eight-word FIFO and a register slice on the
                               pixel port
Register block      Top        reg_clk port, handshake into clk, control,
                               status, geometry and coordinate access
==================  =========  =================================================

1.2 Throughput
--------------

A pass computes each pixel once for one snapshot. That is 1,024 pixels x 64
channels x 16 bins, or 1,048,576 complex multiply-accumulates. Every lane does
one per cycle. With the built LANES = 1 the four lanes take 1,024 pairs of 256
cycles for a pass, and with LANES = 2 the eight lanes take 512. The pass time is
therefore 262,144 / LANES cycles. The arithmetic gives the same pixels for
either lane count. The requirement's pass time of 131,072 cycles applies to
the two-lane equivalent, which is the pass time times LANES / 2.

The following figures set the rates of the block.

==================================  ===============  ===========================
Quantity                            Cycles           Rate
==================================  ===============  ===========================
Pass, LANES = 1 (built)             262,144          515.6 per second
Pass, LANES = 2 (not built)         131,072          1,031.25 per second
Snapshot from the neighbour         90,112           1,500 per second
Snapshot into a bank, one word      24,420           5,535 per second
per cycle
==================================  ===============  ===========================

A snapshot sent at one word per cycle fills its bank in 24,420 cycles
(section 2.1). No snapshot fills faster, and a slower neighbour adds its own
gaps. When passes run back to back, the bank that one pass has read is EMPTY
63 cycles after the next pass begins. It is FULL again at most
90,112 + 24,420 = 114,532 cycles later, provided the neighbour begins a
snapshot with channel 0 at least once every 90,112 cycles and sends it at one
word per cycle. That is at most 114,595 cycles after the pass begins, 147,549
cycles before the pass ends with one lane and 16,477 with two.
In steady state a pass does not wait for a bank, and the pass time stays at
262,144 / LANES cycles. The built block uses about 515 of the 1,500 snapshots
per second (1,031 with two lanes), and frame_ready holds the neighbour off for
the rest.

1.3 Levels and memories
-----------------------

The design has two levels, named as below in the RTL, the flow and the sign-off
configuration.

=========  ===============  ====================  ============  ==============  ======
Level      Module           Instances             Estimate      Synthesized     SRAMs
=========  ===============  ====================  ============  ==============  ======
Top        okotoks_bf       1                     14,000        32,536          5
Partition  okbf_partition   u_part0 to u_part3    19,000 each   40,902 each     3 each
=========  ===============  ====================  ============  ==============  ======

The top count is taken with the partitions as black boxes, and the partition
count is that of LANES = 1 (R01). The placed cell counts of both levels are in
the table of run R03.

The partition estimate was the target for the first synthesis, which set
LANES. That synthesis ran the flow's script with scan flops for both lane
counts and gave the figures of the following table (R01). Cells without
buffers leave out the buffers that synthesis adds. The plain count is a Yosys
synthesis of the same RTL without scan flops.

=============  ===========  ===============  ===============  ===========
LANES          Cells        Cells without    Cell area        Plain count
                            buffers
=============  ===========  ===============  ===============  ===========
1 (built)      40,902       34,728           469,850 um²      21,628
2 (not built)  97,560       52,180           740,310 um²      32,328
=============  ===========  ===============  ===============  ===========

One lane comes nearest the estimate of 19,000 cells on every count, so the
built design has LANES = 1. The two-lane build remains supported by the RTL
and is described throughout this specification where it differs.

Each SRAM is an IHP SG13G2 macro behind a wrapper, listed in the following
table. The wrappers tie the BIST inputs inactive and the DLY inputs to 1.

====================  ======================  ========================  =========  ==========================================
Memory                Wrapper                 Macro                     Level      Contents
====================  ======================  ========================  =========  ==========================================
Spectrum bank 0, 1    okbf_sram_1p_256x32     RM_IHPSG13_1P_256x32      Partition  Address {bin[1:0], channel[5:0]}, data
                                                                                   {I[15:0], Q[15:0]} with I in [31:16]
Phasor store          okbf_sram_2p_256x32     RM_IHPSG13_2P_256x32      Partition  Word 4m + w, data {re[15:0], im[15:0]}
FFT working store     okbf_sram_2p_256x32     RM_IHPSG13_2P_256x32      Top        Radix-2 in place, bank = XOR of the
0, 1                                                                               address bits
Coordinate store      okbf_sram_1p_64x64      RM_IHPSG13_1P_64x64       Top        Word m: [15:0] x, [31:16] y,
                                                                                   [47:32] weight, [63:48] spare
Power map store 0, 1  okbf_sram_1p_256x64     RM_IHPSG13_1P_256x64      Top        Store r[4], address {r[3:0], pair[3:0]},
                                                                                   {pixel 2c+1 [63:32], pixel 2c [31:0]}
====================  ======================  ========================  =========  ==========================================

All macro names end in _c2_bm_bist, and the macro instance inside each wrapper
is u_macro. The wrapper instances are u_spec_bank0, u_spec_bank1 and
u_phasor_store in the partition, and u_fft_store0, u_fft_store1,
u_coord_store, u_map_store0 and u_map_store1 at the top.

Each wrapper captures the read data in a register beside the macro, because
the macro's read takes about 5.3 ns of the 7.398 ns period at the slow corner.
An access whose enable and address are sampled at edge t returns data after
edge t + 1, for logic clocked at edge t + 2. Mask bits at 1 are written.

2 Front end
===========

2.1 Frame input
---------------

The frame input registers frame_valid and frame_data at the pin and takes a
word at each edge where frame_valid and frame_ready are both 1. A frame word
holds one sample with its channel and sample index (Okotoks-BF interface,
section 3). A snapshot is channel 0 samples 0 to 127, then channel 1, and so on
to channel 63, 8,192 words in all. The input works in three states.

- HUNT. A word with channel 0 and sample 0 claims the bank at the write pointer
  and starts a snapshot. Any other word is taken and dropped. frame_ready is 1
  only while the bank at the write pointer is EMPTY.
- LOAD. Words must follow in channel and sample order. A word out of order,
  which includes a new channel 0 sample 0 that cuts the current frame, sets
  FRAME_ERROR and discards the snapshot. Its bank returns to EMPTY, the write
  pointer stays, and the same word is then handled as in HUNT.
- TRANSFORM. After sample 127 of channel 2i + 1, frame_ready is low for
  exactly 507 cycles while the pair is transformed and its bins are written.
  The input then returns to LOAD. After channel 63 the input returns to HUNT,
  and the bank is FULL and the write pointer toggles 512 cycles after sample
  127 was taken. frame_ready then stays low until the bank at the new write
  pointer is EMPTY, for 516 cycles in all if it already is. These lengths do
  not depend on the seed generator, the register port or the pixel port
  (section 2.3).

At one word per cycle a pair therefore takes 256 + 507 = 763 cycles, and a
snapshot fills its bank in 31 x 763 + 255 + 512 = 24,420 cycles, from the edge
at which channel 0 sample 0 is taken to the edge at which the bank is FULL.

frame_ready is also low while CONTROL.RUN is 0, while a start is pending
(section 7.1) and during a core reset. A stop or a start returns the input to
HUNT and abandons a transform in progress. No further bins are written into
that bank, it stays EMPTY, and FRAME_ERROR is not set.

2.2 Window and FFT
------------------

The window multiplies each sample by the Hann coefficient of its sample index
(section 6.3). Channel 2i and channel 2i + 1 form the real and imaginary parts
of one 128-point complex sequence. Channel 2i is written first into the real
halves of the working stores at bit-reversed addresses, and channel 2i + 1 into
the imaginary halves under the write mask.

The transform is radix-2 decimation in time, seven stages of 64 butterflies at
one butterfly per cycle, and each stage scales by one half. A point lies in
working store 0 or 1 according to the XOR of its seven address bits. The two
points of a butterfly differ in one address bit and therefore lie in
different stores. Each store then reads one operand on port A and writes one
result on port B per cycle.

2.3 Bin separation, shading and bin writer
------------------------------------------

After stage 6 the front end separates bins 14 to 29 of both channels, 32 words
per pair, and scales each by its channel's shading weight (section 6.3). It
asks the back end for the weight with weight_req and weight_channel, holds both
until the one-cycle weight_ack, and takes weight_data in the cycle of the
acknowledge. A request waits at most one cycle for a seed generator read
(section 5.6), and both weights of a pair are read while the pair loads, so
the coordinate store never lengthens the transform.

The bin writer sends the spectrum word of channel m and bin k to partition
(k - 14) >> 2 at address {b, m}, with b = (k - 14) & 3, in the bank that the
snapshot claimed. spec_valid has one bit per partition. spec_bank, spec_addr
and spec_data are common to all four partitions.

3 Spectrum banks
================

The two spectrum banks form a queue of two snapshots. The top keeps one state
for bank 0 and one for bank 1, each of which covers that bank in all four
partitions. A write pointer and a read pointer select the bank for the next
snapshot and for the next pass. Start sets both banks EMPTY and both pointers
to 0.

The states and their changes are given in the following table.

=========  ==========================================  ==========================================
State      Entered when                                Left when
=========  ==========================================  ==========================================
EMPTY      Start, discard of its snapshot, or end of   A snapshot claims it (write pointer)
           the pass that read it
FILLING    A snapshot claims it                        Channel 63 is written (FULL, the write
                                                       pointer toggles) or the snapshot is
                                                       discarded (EMPTY, the pointer stays)
FULL       Its snapshot is complete                    A pass begins on it (read pointer)
READING    A pass begins on it                         The last pair of the pass has written
                                                       its pixels to the map (EMPTY, the read
                                                       pointer toggles)
=========  ==========================================  ==========================================

A pass waits until the bank at the read pointer is FULL. A pass therefore
always reads a complete snapshot that no other pass has read, and each snapshot
is used by one pass only. A late snapshot delays the next pass. It is never
replaced by a second reading of the previous bank.

The front end writes only into a FILLING bank and cannot reach a bank that a
pair in flight reads. The last pair of a pass makes its last read of the bank at
E0 + 258 + d, E0 + 261 at the latest (section 4.1), and the next pass may start
its first pair 256 cycles after that pair on the other bank. STATUS.BANK0_FULL
and STATUS.BANK1_FULL read 1 while the bank is in state FULL.

4 Partition
===========

4.1 Pairs and slots
-------------------

The top starts a pair with a one-cycle pulse on ctl_start, with ctl_bank
naming the spectrum bank that the pair reads. With the built LANES = 1 a pair
is one pixel, column c of row r. With LANES = 2 lane 0 works on column 2c and
lane 1 on column 2c + 1. Let E0 be the clock edge at which the partition's pin
flop samples ctl_start = 1.

The partition keeps a free-running slot phase of four cycles. A pair may start
in any cycle, and its reads are delayed by d = 0 to 3 cycles so that its slots
fall on that phase. The pair then takes 64 channel slots of four cycles, and
slot m starts at S = E0 + 3 + d + 4m.

In slot m, port A of the phasor store reads word 4m + w at edge S + w, and the
spectrum bank reads word {b, m} at edge S + b. With two lanes both lanes use
the same spectrum word. The phasor store holds four words per channel, listed
in the following table.

=======  ======  ===========================================================
Word     Name    Contents
=======  ======  ===========================================================
4m + 0   A       Lane-0 phasor of the partition's first bin k0 = 14 + 4p
4m + 1   E       Bin-to-bin phasor
4m + 2   Sa      Column step of A
4m + 3   Se      Column step of E
=======  ======  ===========================================================

The phasor of bin k0 + b is A·E^b. A lane gets its four bin phasors by recursive
rotation, ph(b + 1) = ph(b)·E, in its own complex multiplier. A step multiplier
forms the write-back words. With the built single lane these are A·Sa and E·Se,
which move the pixel one column on. With two lanes lane 1 uses A·Sa and E·Se in
place of A and E, and the step multiplier, shared by the lanes, also forms the
write-back words A·Sa^2 and E·Se^2 that move the pair two columns on. Each
complex multiplier is a three-stage pipeline. A product issued at edge t can be
used by a product issued at edge t + 3.

4.2 Lane schedule
-----------------

Because the reads of a pair are delayed by d, word w of each channel reaches
the lanes in the same phase for every pair. The schedule below is counted from
the slot start S of section 4.1, which includes d, and the phase is the issue
time modulo 4. It is given for two lanes.

==================================  ==================  =======  ========  ==========
Operation                           Unit                Issue    Result    Phase
==================================  ==================  =======  ========  ==========
A, E, Sa, Se aligned                Phasor port A                2 to 5
Bins 0 to 3 aligned                 Spectrum bank                2 to 5
A·Sa                                Step multiplier     4        7         0
E·Se                                Step multiplier     5        8         1
(A·Sa)·Sa                           Step multiplier     7        10        3
(E·Se)·Se                           Step multiplier     10       13        2
ph1 = A·E                           Lane 0 rotation     3        6         3
ph2 = ph1·E                         Lane 0 rotation     6        9         2
ph3 = ph2·E                         Lane 0 rotation     9        12        1
ph1 = (A·Sa)·(E·Se)                 Lane 1 rotation     8        11        0
ph2                                 Lane 1 rotation     11       14        3
ph3                                 Lane 1 rotation     14       17        2
Write back A·Sa^2                   Phasor port B       12                 0
Write back E·Se^2                   Phasor port B       14                 2
Term of bin b, lane 0               Lane 0 MAC          12 + b             0 to 3
Term of bin b, lane 1               Lane 1 MAC          17 + b             1, 2, 3, 0
==================================  ==================  =======  ========  ==========

Each unit issues at most once per phase, which lets consecutive slots overlap
without conflict. In this schedule the step multiplier is busy in all four
phases, the lane 0 rotation multiplier is idle in phase 0 and the lane 1
multiplier in phase 1. Port B carries write-back in phases 0 and 2 and is free
for seeds in the other two. Spectrum words and early phasors wait in alignment
registers until their multiply-accumulate. With the built LANES = 1 the step
multiplier forms only A·Sa and E·Se, and port B writes them back at S + 9 and
S + 11 (phases 1 and 3). The write-back edges are those of the RTL for both
lane counts.

The table shows that the products fit. The RTL assigns the products to phases
under the same rule, but not always as in the table. Only the read edges, the
write-back edges and PWR_LATENCY are seen at the ports.

The delay d is needed because pairs are not always 256 cycles apart. With a
schedule fixed to E0, a start 257 cycles after the previous one would ask the
step multiplier for two products at E0 + 265, and a start 258 cycles after it
would collide in all three multipliers (in the lane 0 multiplier with one lane).
With the delay the slot starts of consecutive pairs are always a multiple of
four cycles apart, and the schedule repeats without collision. A pair may
therefore start at any spacing of 256 cycles or more. At 256 cycles the first
term of bin b of the new pair comes four cycles after the last term of the old
one. Each bin sum is copied to the squarer stage in the cycle in which the new
pair's first term loads the accumulator.

4.3 Multiply-accumulate and lane power
--------------------------------------

Each lane keeps four complex accumulators, one per bin, at 39 bits per
component, which holds the sum of 64 full-scale terms without loss. A bin
receives a term once in four cycles, and its accumulate loop may therefore hold
up to four pipeline registers. The first term of a pair loads the accumulator
instead of adding.

After channel 63 a squarer shared by the lanes forms Yr^2 + Yi^2 for the four
bin sums of each lane. Each lane adds its four bin powers, shifts the sum right
by ctl_shift and saturates it to 32 bits (section 6.5). The partition presents
the lane powers on pwr_data ({lane 1, lane 0} with two lanes) with a one-cycle
pwr_valid at E0 + PWR_LATENCY. pwr_data is 0 after reset and takes at most one
new value between two pulses, the value of the next pulse, so that it can be
read on any cycle from that change up to the pulse. PWR_LATENCY is a localparam
of okbf_partition.
The timing rules allow 256 < PWR_LATENCY <= 320, and the RTL sets 308. In the
schedule of section 4.2 the last term of a pair (channel 63, bin 3) is issued at
E0 + 270 + d with one lane and at E0 + 275 + d with two (lane 1), E0 + 278 at
the latest. The squarer, the adders, the shift, the saturation and the output
register fit in the 30 cycles that follow.

4.4 Port B, write-back and seeds
--------------------------------

Port B of the phasor store writes the write-back words and the seeds. In a pair
started without ctl_reseed, A and E of channel m are written back at two edges
within E0 + 3 + 4m + 4 to E0 + 3 + 4m + 24, with at most two port-B writes in
any four consecutive cycles. The RTL writes them at the edges of the following
table, which lie within that window for every d.

=============  ====================  ====================
LANES          A of channel m        E of channel m
=============  ====================  ====================
1 (built)      E0 + 12 + 4m + d      E0 + 14 + 4m + d
2              E0 + 15 + 4m + d      E0 + 17 + 4m + d
=============  ====================  ====================

A pair started with ctl_reseed writes nothing back. It is the last pair of a
row, and the seeds of the next row take its place.

A seed sampled at the pin at edge Es is written on port B at an edge from Es + 2
to Es + 8. The partition queues at least four seeds and gives write-back
priority on port B. The RTL writes a seed at Es + 3 when port B is free at that
edge, and later otherwise. The seed windows of section 5.2 and the write-back
window keep port A and port B on different words in each cycle. The design does
not rely on the macro's behaviour for a read and a write to one address.

4.5 Partition timing rules
--------------------------

The top relies on the timing rules in the following table, with E0 the edge at
which the pin flop samples ctl_start = 1.

=======================  ==========================================================
Item                     Rule
=======================  ==========================================================
Pair starts              Any spacing of 256 cycles or more, in any phase
                         (section 4.2).
Phasor reads             Word 4m + w is read at edge E0 + 3 + d + 4m + w, with
                         d = 0 to 3 set by the slot phase.
Spectrum reads           Word {b, m} of bank ctl_bank is read at edge
                         E0 + 3 + d + 4m + b.
Lane powers              pwr_valid at the pin at E0 + PWR_LATENCY,
                         256 < PWR_LATENCY <= 320 (308 in the RTL).
Write-back               A and E of channel m at two edges within
                         E0 + 3 + 4m + 4 to E0 + 3 + 4m + 24, at most two port-B
                         writes in any four consecutive cycles. None with
                         ctl_reseed.
Spectrum writes          A write sampled at the pin at edge E is in the bank by
                         edge E + 3. The top never writes a bank that a pair in
                         flight reads, and starts no pair on a bank within 4
                         cycles after its last write to that bank.
Seed writes              A seed sampled at edge Es is written at an edge from
                         Es + 2 to Es + 8. The partition queues at least 4 seeds.
Seeds, no pair running   With no pair started in the last 320 cycles, up to one
                         seed per cycle.
Seeds, reseed pair       Seeds A (word 4m) and E (word 4m + 1) of channel m at
                         edges from E0 + 4m + 8 to E0 + 256 + 4m - 12, at most two
                         in any five consecutive cycles.
ctl_shift                Changes only while no pair is in flight.
=======================  ==========================================================

5 Back end
==========

5.1 Sequencer
-------------

A pass is 1,024 pairs of one pixel each with the built LANES = 1, or 512 pairs
of two pixels with LANES = 2, in raster order. All four partitions run in
lockstep. The sequencer drives ctl_start, ctl_bank and ctl_reseed through
register stages of equal depth to the four partitions, and all of them sample
these signals at the same edge E0. An integration is SNAPSHOTS + 1 passes. A
pair is in flight from its start until its pixels are written to the map store
and, while the map streams, its old values are in the pixel FIFO.

A pair starts when all of the following hold.

- CONTROL.RUN is 1 and the start sequence has finished (section 7.1).
- The current pass holds a READING bank. A pass begins only when the bank at
  the read pointer is FULL.
- The previous start was at least 256 cycles ago.
- The pixel FIFO has room for the pixels of the pairs in flight and of the new
  pair (section 5.5).
- The bank has had no spectrum write in the last 4 cycles.

The last pair of a row (column 31, or column pair 15 with two lanes) carries
ctl_reseed and starts the seed generator for row (r + 1) mod 32. The last pair
of row 31 therefore seeds row 0 of the next pass.

5.2 Seed generator
------------------

The seed generator reads x and y of channel m from the coordinate store,
computes the row phase from the geometry registers (section 6.4) and looks up
one unit phasor per cycle with cis12, which rounds the phase to 4,096 points per
turn and reads the 1,025-entry quarter-wave table qs (section 6.2). The FFT
twiddles keep the 10-bit table q. For a row it makes five phasors per channel in
five consecutive cycles. E comes first and is written into all four partitions,
followed by A for partitions 0 to 3. In the start sequence it also makes Se and
the four values of Sa, ten phasors per channel, and writes them with the seeds
of row 0 while no pair has started for 320 cycles.

In a reseed pair started at E0, the two seeds of channel m must reach the
partition pins at edges from E0 + 4m + 8 to E0 + 256 + 4m - 12. The lower bound
places the write, at least two edges after the sample, after the channel's
last read of A and E in the reseed pair, at E0 + 4m + 4 + d (E0 + 4m + 7 at the
latest). The upper bound, with the partition's eight cycles to write a seed,
places it before the channel's first read in the next pair, at E0 + 259 + 4m
at the earliest. Both bounds hold for every delay d of section 4.1.

Let G be the delay from E0 to the edge at which the partitions sample E of
channel 0. Channel m then occupies the edges E0 + G + 5m to E0 + G + 5m + 4.
Channel 0 needs G >= 8, and channel 63 needs G + 319 <= 496. The generator's
start offset plus its latency through the coordinate read, the phase
arithmetic, the table and the register stages to the pins must therefore lie
between 8 and 177 cycles. The generator has the first call on the coordinate
store, and G does not depend on other traffic. Each partition receives two seeds
in five cycles, within the rate limit of section 4.5. The built generator
leaves measured margins of 84 cycles to the early bound and 85 to 88 cycles to
the late bound, in all four partitions.

5.3 Combiner and map integrator
-------------------------------

The combiner registers the partial powers of each partition next to that
partition's pins and adds the four partial powers of each lane in a pipelined
tree at 34 bits. The sum is saturated to 32 bits, and a clip sets OVERFLOW.

The map integrator reads the map word of the pair from store r[4] at address
{r[3:0], pair[3:0]}, which holds pixel 2c in bits [31:0] and pixel 2c + 1 in
bits [63:32]. In the first pass of an integration it writes the new pixels. In
later passes it writes the saturating sum of the old value and the new pixel,
and a clip sets OVERFLOW. With LANES = 1 each pair updates one half of the word
under the write mask. A map word is read and written once per pair, and the map
stores are idle in most cycles.

5.4 Map-valid and streaming
---------------------------

MAP_VALID is cleared by a core reset and by start. When the first pair of the
first pass of an integration starts, a stream enable for that pass takes the
value of MAP_VALID and MAP_VALID is cleared. MAP_VALID is set when the last pair
of the last pass of an integration starts. While the stream enable is 1, the
integrator pushes the old values that each pair reads into the pixel FIFO,
pixel 2c before pixel 2c + 1. The map of integration n therefore streams during
the first pass of integration n + 1, in raster order, and the word of pixel
(0, 0) carries the first-pixel marker.

The following outcomes follow from this rule.

- After a core reset or a start, nothing streams until one full integration
  has been written.
- A stop in any pass of an integration, followed by a start, streams nothing.
  A map that holds only some of its snapshots, or pixels of two integrations,
  is never sent.
- A stop or a core reset in mid-map ends the stream early. The next map begins
  with the marker, by which a receiver finds its start.

Since MAP_VALID is set when the last pair starts, STATUS.MAP_VALID can read 1
up to PWR_LATENCY plus the top's latency before the final pixel is in the
store. The stream does not depend on this, because the last pair always
completes, also across a stop.

5.5 Pixel FIFO and pair-start rule
----------------------------------

The pixel FIFO holds eight words. A pair starts only when the FIFO has room for
the pixels of the pairs in flight and of the new pair. This matters only while
the map streams, since nothing is pushed otherwise.

pix_valid and pix_data come from an output register behind the FIFO, which is
a standard register slice. pix_ready enables that register directly, so a word
stays offered until it is taken, and back-to-back words transfer at one per
cycle.

The delay from a pair's start to its pixels entering the FIFO is PWR_LATENCY
plus the combiner and integrator pipelines. It must stay below 512 cycles, so
that at most one earlier pair is in flight at any start. The rule then asks for
at most 2 x LANES free words, and the other 8 - 2 x LANES words hold pixels that
the receiver has not yet taken. With pix_ready at 1 the FIFO drains a word per
cycle against LANES words per 256 cycles, and the rule never delays a pair. When
pix_ready stays at 0 the FIFO fills and pair starts stop until words drain. No
pixel is dropped, and the map is the same as without back-pressure.

5.6 Coordinate store arbitration
--------------------------------

Three requesters share the single-port coordinate store, in the priority order
of the following table.

========  ======================  ====================  ===================================
Priority  Requester               Access                Active
========  ======================  ====================  ===================================
1         Seed generator          Read x, y             Start sequence and reseed pairs
2         Front-end shading       Read weight           Load of a channel pair
3         Register port           Read or masked write  COORD access, one at a time
========  ======================  ====================  ===================================

A register write to COORD while CONTROL.RUN is 1 is ignored (section 7.3), so
while running only register reads wait behind the other two. A waiting register
read is served at the latest when the current seed generator run and one
shading read have finished. The seed generator never waits.

5.7 Register block
------------------

The register block has a reg_clk side at the port and a clk side that holds the
registers. A transfer crosses with a four-phase level handshake.

1. The reg_clk side captures reg_write, reg_addr and reg_wdata and raises a
   level request, which okbf_sync_bit brings into clk.
2. The clk side copies the address, the write flag and the data when it takes
   the request, performs the access once and raises a level acknowledge, with
   the read data held.
3. The reg_clk side sees the acknowledge through okbf_sync_bit, captures the
   read data, drops its request and raises reg_ack.
4. The clk side drops its acknowledge when the request falls.

Only the request, the acknowledge and the core reset cross as single bits. The
address, data and read data are held stable while they are read in the other
domain. The address, write flag and data on the reg_clk side have no reset and
change only when a new request is raised, so a register port reset that
withdraws a request leaves them whole while the clk side may still take it.

A third okbf_sync_bit brings rst_n into reg_clk. While it shows the core in
reset, the reg_clk side raises no new request. A transfer that is outstanding
when it sees the core reset is completed with reg_ack and read data 0, sets
PORT_STATUS.ABORTED and is never repeated. PORT_STATUS is held on the reg_clk
side and is served at once, also during a core reset. After a register port
reset this synchronizer restarts from 0, so no request, PORT_STATUS included,
is served until a two-flop chain on the port reset shows that it has sampled
the core (two reg_clk edges after the port reset releases).

The read data held for the port on the clk side has no reset. A read that the
clk side finished just before a core reset therefore still returns its data
when its acknowledge reaches the reg_clk side ahead of the core reset.

The clk side watches the request during an access. If the request falls before
the access has finished, which happens only at a register port reset, the clk
side completes the access and raises no acknowledge for it, so a request
withdrawn by a register port reset gets no acknowledge. It then serves the
next request as a new one. This keeps a late acknowledge from completing the
first transfer after a register port reset.

6 Arithmetic
============

6.1 Formats
-----------

The model and the RTL agree bit for bit. The notation is as follows. ">>" is an
arithmetic shift of a signed integer (floor). sat16(v) clamps to the 16-bit
range from -32768 to 32767. round(x) is floor(x + 0.5). "mod 2^32" keeps the low 32 bits.

The numbers along the data path have the formats of the following table.

====================  ==========================  ====================================
Quantity              Format                      Rounding and limits
====================  ==========================  ====================================
Sample                16-bit signed
Hann coefficient      17-bit unsigned, 1.0 =      Table
                      32768
Windowed sample       16-bit signed               Round half up, always fits
FFT point             16 + 16 bits signed         Halved per stage, rounded, sat16
Separated bin         17 + 17 bits signed         Exact
Shading weight        16-bit unsigned, 1.0 =
                      65536
Spectrum word         16 + 16 bits signed         Rounded, sat16
Phasor                16 + 16 bits signed         Table value at most 32767,
                                                  products rounded, sat16
Bin sum Y             39 + 39 bits signed         Exact
Lane power before     up to 80 bits unsigned      Exact
shift
Lane power            32-bit unsigned             Shift 0 to 63, clamp to 2^32 - 1
Combiner sum          34-bit unsigned             Exact, clamp to 2^32 - 1, OVERFLOW
Map value             32-bit unsigned             Clamp to 2^32 - 1, OVERFLOW
Stream value          31-bit unsigned             Clamp to 2^31 - 1, no flag
====================  ==========================  ====================================

OVERFLOW is set only by the combiner and the map add. A lane power that
saturates and a map value clamped to 31 bits for the stream set no flag.

6.2 Tables
----------

scripts/gen_tables.py writes the three tables (rtl/okbf_hann_rom.v,
rtl/okbf_twiddle_rom.v and rtl/okbf_cis_rom.v)::

  h[n]  = round(32768 * 0.5 * (1 - cos(2*pi*n/128)))   n = 0..64, h[64] = 32768
  h[n]  = h[128 - n]                                   n = 65..127
  w[k]  = round(32767 * sin(2*pi*k/128))               k = 0..32, w[32] = 32767
  qs[j] = round(32767 * sin(2*pi*j/4096))              j = 0..1024, qs[1024] = 32767

FFT twiddle k (k = 0..63) is W^k = C - jS with::

  k = 0..32:   C =  w[32-k],  S = w[k]
  k = 33..63:  C = -w[k-32],  S = w[64-k]

The seed phasors use cis12(t), which takes a 32-bit phase t in turns (2^32 is
one turn), rounds it to 4096 points per turn and returns a 16-bit (re, im) pair. With i =
((t + 2^19) >> 20) mod 4096, quadrant = i[11:10] and j = i[9:0]::

  quadrant 0:  ( qs[1024-j],  qs[j]      )
  quadrant 1:  (-qs[j],       qs[1024-j] )
  quadrant 2:  (-qs[1024-j], -qs[j]      )
  quadrant 3:  ( qs[j],      -qs[1024-j] )

The finer table is needed because the partitions raise Sa and Se to the 31st
power, so the table error of one column step grows with the column. Against
exact phasors, the steering phase error of a bin phasor stays below 0.1 rad
with cis12 over the full signed 16-bit ranges of the coordinates and the
geometry, against up to 0.78 rad with a 10-bit truncated phase.

6.3 Front end
-------------

For sample x with sample index n, channel pair i and the FFT of section 2.2::

  xw    = (x * h[n] + 2^14) >> 15
  x[n]  = xw(channel 2i, n) + j * xw(channel 2i+1, n)
  a[bitrev7(n)] = x[n]

  for stage s = 0..6, half = 2^s, group g = 0, 2*half, ..., j = 0..half-1:
    p = g + j,  q = p + half,  k = j << (6 - s)
    (br, bi) = a[q],  (ar, ai) = a[p],  (C, S) = twiddle k
    tr = br*C + bi*S,  ti = bi*C - br*S                              (exact)
    a[p] = (sat16((ar*2^15 + tr + 2^15) >> 16), sat16((ai*2^15 + ti + 2^15) >> 16))
    a[q] = (sat16((ar*2^15 - tr + 2^15) >> 16), sat16((ai*2^15 - ti + 2^15) >> 16))
  Z[k] = a[k] after stage 6

For k = 14..29, with Zk = Z[k] and Zn = Z[128 - k], the bins and the spectrum
words with the channel's weight w (coordinate word [47:32]) are::

  channel 2i:    Xr = Zk.r + Zn.r    Xi = Zk.i - Zn.i
  channel 2i+1:  Xr = Zk.i + Zn.i    Xi = Zn.r - Zk.r
  Sr = sat16((Xr * w + 2^15) >> 16)
  Si = sat16((Xi * w + 2^15) >> 16)

Spectrum word {Sr, Si} of channel m and bin k goes to partition p = (k - 14)
>> 2 at address {b, m}, b = (k - 14) & 3.

6.4 Phases and seeds
--------------------

Coordinates x_m, y_m and the geometry U0, DU, V0, DV are signed 16-bit. For row
r = 0..31 and partition p with k0 = 14 + 4p::

  phi(m, r)   = (x_m*U0 + y_m*(V0 + r*DV)) mod 2^32
  g(m)        = (x_m*DU) mod 2^32
  A(p, m, r)  = cis12((k0 * phi) mod 2^32)
  E(m, r)     = cis12(phi)
  Sa(p, m)    = cis12((k0 * g) mod 2^32)
  Se(m)       = cis12(g)

6.5 Phasors, lanes and lane power
---------------------------------

The phasor product is exact before its rounding, whatever product form the RTL
uses (three real products are allowed)::

  pm(a, b) = (sat16((ar*br - ai*bi + 2^14) >> 15), sat16((ar*bi + ai*br + 2^14) >> 15))

With the built LANES = 1 a pair is one pixel (r, c), c = 0..31, and the
reseed pair is c = 31::

  lane 0:  P = A,  F = E
  ph[0] = P,  ph[b+1] = pm(ph[b], F)                 b = 0..2
  write-back (not in a reseed pair):
    A <- pm(A, Sa),  E <- pm(E, Se)

With LANES = 2 a pair covers columns 2*c2 and 2*c2 + 1, c2 = 0..15, and the
reseed pair is c2 = 15::

  lane 0:  P = A,           F = E
  lane 1:  P = pm(A, Sa),   F = pm(E, Se)
  ph[0] = P,  ph[b+1] = pm(ph[b], F)                 b = 0..2, each lane
  write-back (not in a reseed pair):
    A <- pm(pm(A, Sa), Sa),  E <- pm(pm(E, Se), Se)

Both give the same phasors and pixels. The reseed pair writes the seeds of row
(r + 1) mod 32 instead of a write-back.

For bin b with spectrum (Xr, Xi) of channel m and shift = SHIFT::

  Y[b]        = sum over m of (Xr*pr - Xi*pi, Xr*pi + Xi*pr)     (exact, 39 bits)
  Pw          = sum over b of (Yr[b]^2 + Yi[b]^2)                (exact)
  lane_power  = min(Pw >> shift, 2^32 - 1)

6.6 Combiner, map and stream
----------------------------

::

  total  = sum of the four partitions' lane powers of the pixel   (34 bits)
  pixel  = min(total, 2^32 - 1)                OVERFLOW if total > 2^32 - 1
  M      = pixel                               first pass of an integration
  M      = min(M + pixel, 2^32 - 1)            later passes, OVERFLOW if clipped
  word   = {first, min(M, 2^31 - 1)[30:0]}     first = 1 only for pixel (0, 0)

A partial power of 0x5000_0000 from each partition, for example, gives a pixel
of 0xFFFF_FFFF with OVERFLOW set.

7 Operation
===========

7.1 Start
---------

A write of CONTROL.RUN = 1 while RUN is 0 starts the beamformer. The start is
pending while the block carries out the following steps in order.

1. Wait until no pair is in flight, no pair has started in the last 320
   cycles and the seed generator is idle.
2. Mark both spectrum banks EMPTY, set both pointers to 0, clear MAP_VALID and
   the pass and integration counters, and set the frame input to HUNT.
3. Write Sa, Se and the seeds of row 0 into all four partitions.
4. Begin passes. The first pair starts at least 8 cycles after the last seed
   of step 3 was sampled at the partition pins, which places each seed write
   before the seed's first read.

The start is pending from the write until step 2 is taken, and frame_ready is
low during that time. Frames that arrive before the start reach no bank. The
320-cycle wait in step 1 matters after a stop, while the last pair's
write-backs may still be under way.

A write of RUN = 1 while RUN is already 1 changes nothing. A write of RUN = 0
while the start is pending cancels it. A write of RUN = 0 during steps 3 and 4
is a stop, and the seed writes may end at any point. In both cases the next
start carries out all four steps again.

7.2 Stop
--------

A write of CONTROL.RUN = 0 stops the beamformer. No new pair starts. Pairs in
flight complete, write the map and stream their old values if the pass is
streaming. frame_ready goes low, a snapshot being written is discarded and its
bank stays EMPTY. A FULL bank keeps its state until the next start empties it.

7.3 Configuration only while stopped
------------------------------------

SNAPSHOTS, SHIFT, GEOM_U, GEOM_V and the coordinate store can change only while
CONTROL.RUN is 0. A write to any of them while RUN is 1, which includes a
pending start, is acknowledged, ignored and sets CONFIG_IGNORED. A start
rewrites the phasor stores from the current configuration, which keeps the
step words and the row seeds in agreement. RUN changes only by a register
write, and register accesses are performed one at a time. Each access
therefore sees a settled RUN.

The top's copy of SHIFT on ctl_shift follows the register only while no pair
is in flight or starting. A SHIFT write accepted after a stop, while the last
pairs are still in flight, reaches the partitions after the last of them has
completed, and never changes the shift of a pair in flight.

7.4 Frames only while running
-----------------------------

frame_ready is low while RUN is 0 and while a start is pending. No frame is
taken while the weights can change. After a start the frame input accepts
frames only from the next channel 0 sample 0, and each snapshot that reaches a
pass was shaded with the configuration of that start. The coordinate store is
not cleared by any reset and holds unknown data after power-up. Software must
write the weights before the first start.

8 Resets
========

rst_n resets the clk domain, and reg_rst_n resets the reg_clk side of the
register port. Both are active low, assert asynchronously and release through
okbf_reset_sync. The partitions receive the top's synchronized clk reset. In
scan_mode each synchronizer passes its port reset straight through.

8.1 Core reset alone
--------------------

While rst_n is asserted the clk domain, including the four partitions, is held
in reset, and the following happens.

- CONTROL, STATUS, SNAPSHOTS, SHIFT and the geometry return to 0. The block is
  stopped, both banks are EMPTY, MAP_VALID is 0 and the FIFO is empty.
- frame_ready is 0. A snapshot in progress is lost, and after a start the frame
  input hunts for channel 0 sample 0.
- pix_valid is 0. A word offered and not yet taken is withdrawn, and the map
  in progress ends early.
- A register transfer outstanding when the reg_clk side sees the core reset is
  completed with reg_ack, read data 0 and ABORTED, and is never repeated. A
  transfer whose acknowledge had already crossed completes normally, and a
  read returns its data, because the held read data has no reset. New
  requests wait until the core is out of reset, except for PORT_STATUS.
- The coordinate store keeps its contents. A coordinate write cut by the reset
  may or may not have been written. The other SRAMs keep data that the next
  start makes irrelevant.

8.2 Register port reset alone
-----------------------------

While reg_rst_n is asserted the reg_clk side is idle with reg_ack at 0, and no
request is taken. PORT_STATUS.ABORTED is cleared. The core keeps running, and
the configuration, frames and pixels are not affected. A clk-side access that
had started completes once without an acknowledge and is not repeated, and a
write that had not reached the clk side is not performed. After the release, a
request is served once the reg_clk side's own synchronizer has released it and
the reg_clk side has then sampled the core's reset state (two more edges).

8.3 Minimum reset length
------------------------

Both resets must be held for at least 100 ns and at least five reg_clk
periods, which is 100 ns with reg_clk at 20 ns and more than 13 clk periods.
The asynchronous assertion clears the flops, the pipelines and the partitions
at once. The length is set by the handshakes that cross between the clocks.
The two cases are derived in the following table.

===========  ===========================================================  =================
Reset        Handshake to clear                                           Needed
===========  ===========================================================  =================
rst_n        The reg_clk side sees the core reset after at most three     Four reg_clk
             reg_clk edges and drops its request at the fourth. The clk   periods (80 ns),
             side must not see the old request when it leaves reset.      plus the two clk
                                                                          edges of the
                                                                          release
reg_rst_n    The request falls at assertion. The clk side sees the fall   about 30 ns
             within three clk edges (22.2 ns) and drops its acknowledge
             or marks its access, before the reg_clk side can raise a
             new request.
===========  ===========================================================  =================

Five reg_clk periods leave one period beyond the core reset case, and 100 ns
covers the register port reset case whatever the reg_clk period. A reset of
both domains together clears both sides and needs no more.

9 Clocks and modes
==================

The block has two clocks and two sign-off modes, listed in the following
table.

=========  =========  =========  ========  ==============================================
Clock      Port       func       shift     Relation
=========  =========  =========  ========  ==============================================
clk        clk        7.398 ns   40 ns     Core clock, 135.168 MHz
reg_clk    reg_clk    20 ns      40 ns     Register port, asynchronous to clk
=========  =========  =========  ========  ==============================================

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns in both modes. Mode
func holds scan_mode and scan_en at 0. Mode shift holds both at 1 and shifts
all chains at 25 MHz. All flip-flops are scan flip-flops, and the flow inserts
the chains. Chains 0 to 7 are the two chains of each partition
(scan_in[2p + 1:2p] of u_part<p>), chains 8 and 9 are top clk chains and chain
10 is the reg_clk chain. No chain mixes clocks.

Clock gates are okbf_clock_gate, a wrapper of sg13g2_slgcp_1 whose test enable
is scan_en. They are used only where a unit idles for long stretches. A pass
of 262,144 cycles (131,072 with two lanes) uses one snapshot, and the FFT
datapath is clocked in 24,032 cycles of it when the snapshot comes at one word
per cycle. The lanes stop whenever a pass waits for a bank or for the pixel
FIFO.

The clock-domain crossings are the register request, the register
acknowledge, the core reset into reg_clk, and the two reset synchronizers, each
through okbf_sync_bit or okbf_reset_sync. Multi-bit values cross only as held
values read under the handshake.

10 Floorplan
============

10.1 Partition
--------------

The partition outline is a rectangle with width to height of 1.2 to 1 at 52%
starting utilization. Utilization is standard-cell and macro area over core
area at the floorplan. The macro areas come from the kit's abstracts (spectrum
bank 416.64 x 118.78 um, phasor store 702.83 x 136.97 um), 0.195 mm² for the
three macros. Before the first synthesis the cell area was estimated at 17 um²
per cell, which gives the outlines of the following table.

================  ============  ============  ======================
Cells             Cell area     Macro area    Outline (estimate)
================  ============  ============  ======================
19,000            0.323 mm²     0.195 mm²     1,094 x 911 um
21,000            0.357 mm²     0.195 mm²     1,129 x 941 um
28,000            0.476 mm²     0.195 mm²     1,245 x 1,037 um
================  ============  ============  ======================

Five complex multipliers of four real products were estimated at about 28,000
cells with two lanes, and the three-product form at about 21,000.

The first synthesis replaced the estimate by the synthesized cell area. The
outline for each lane count, derived from that area with core margins of
10.08 um east and west and 11.34 um north and south and rounded up to whole
sites and rows, is given in the following table (R01).

=============  ==========================  ============  ======================
LANES          Cell area (synthesis)       Macro area    Outline at 52%
=============  ==========================  ============  ======================
1 (built)      0.470 mm²                   0.195 mm²     1,262.88 x 1,054.62 um
2 (not built)  0.740 mm²                   0.195 mm²     1,493.28 x 1,247.40 um
=============  ==========================  ============  ======================

The built die is 1,265.28 x 1,054.62 um, 1.200 to 1, with the core from
(10.08, 11.34) to (1,255.20, 1,043.28) um. Its utilization at the floorplan is
51.8% (R03).

The phasor store sits on the north edge at the west end in R0, with its pins
facing south. The two spectrum banks sit on the south edge toward the east end
in MX, with their pins facing north. The lanes fill the rows between them, about
770 um high. The north edge east of the phasor store is about 552 um long. The
pins lie there in one group, in data flow order from west to east (seeds,
spectrum, control, clock and test, partial powers). They alternate between
Metal2 and Metal4 at a pitch of 1.92 um (four tracks) and end 30 um from the
east edge. The 133 pins take 253 um, and the 165 pins of a two-lane build would
take 315 um.

The spectrum write pipeline runs from the pin corner to the banks. The three
edges from the pin flop to the write (section 4.5) give it two register stages
in between.

Partitions route signals on Metal1 to Metal5. They carry Metal5 straps over
their SRAMs and TopMetal1 straps as their supply pins, and leave TopMetal1
outside their straps free for the top. Their metal fill stays on Metal1 to
Metal5, so the top's TopMetal1 and TopMetal2 fill covers them without
meeting fill of theirs. The flow's platform configuration sets its own fill
rules after the design's, so the partition's rules are given on the flow's
command line (design review DR-44).

10.2 Top
--------

The top is 1.3 to 1 height to width. Two partitions sit below and two above a
horizontal band that holds all top logic, with a 30 um channel between the two
partitions of each pair. The core margins for the power ring are 20.16 um east
and west and 18.90 um north and south. The instances are placed as in the
following table.

========  ==========  ===========  ==========================================
Instance  Position    Orientation  Pins
========  ==========  ===========  ==========================================
u_part0   South-west  R0           North edge, east end
u_part1   South-east  MY           North edge, west end
u_part2   North-west  MX           South edge, east end
u_part3   North-east  R180         South edge, west end
========  ==========  ===========  ==========================================

All four pin groups face the band within 300 um of the vertical centre line. The
die width is twice the partition width plus the channel, rounded up to whole
sites, plus the margins. The core height is 1.3 times the die width less the
margins, rounded down to whole rows, and the band takes what the partitions
leave. The die and band follow from the partition outline as shown in the
following table. The built row is the flow's floorplan (R03), and its band
utilization takes the top's synthesized area of 0.926 mm², which includes its
five SRAMs.

=========================  ========================  ============  ===============
Partition outline          Die                       Band height   Top utilization
                                                                   in the band
=========================  ========================  ============  ===============
19,000 cells (estimate)    2,257 x 2,934 um          1,072 um      28%
28,000 cells (estimate)    2,559 x 3,327 um          1,213 um      22%
1,265.28 x 1,054.62 um     2,601.12 x 3,379.32 um    1,232.28 um   29%
(built)
=========================  ========================  ============  ===============

The built die is 1.299 to 1, and its band runs from 1,073.52 to 2,305.80 um
above the south edge. The band height is set by the aspect ratio, not by the
top's 32,536 cells and five SRAMs.

The FFT working stores sit at the west end of the band and the power map stores
at the east end, each pair 60 um from the core edge and on either side of the
band's horizontal centre line. The coordinate store sits on the vertical centre
line in the south half of the band, above the register block. The three macro
groups are 703, 784 and 784 um wide, 2,271 um together against 2,561 um of core
width, and lie side by side. The sequencer, seed generator, bin writer and
combiner sit at the centre.

The 160 x 160 um keep-out for the chip's process and temperature monitor is
centred on the vertical centre line, a quarter of the band height north of the
die centre. In the built floorplan it runs from (1,220.56, 1,917.73) to
(1,380.56, 2,077.73) um (R03), which leaves about 228 um to the north
partitions. It sits in front of the north pin groups, where the partitions' port
logic and the top's centre logic run hottest. It holds a placement blockage and
routing blockages on Metal1 to Metal5, and the rows are cut around it. Spectrum,
seed and control nets to u_part2 and u_part3 detour around it, up to about 1.1
mm from the centre logic (estimate).

The monitor's supply and signals leave the keep-out through a corridor to the
north die edge, which carries no pins of the top. The corridor lies on the
centre line of the channel between u_part2 and u_part3, which the top leaves
empty. Any other edge is at least 1,220 um away through band logic and meets
the top's own pins. The corridor holds routing blockages on the vertical layers
alone (Metal2, Metal4 and TopMetal1), so that the band's Metal3 and Metal5
wires still cross it north of the keep-out. Its width takes two TopMetal1
supply wires of the strap width (3.28 um), one spacing (1.64 um) apart and from
the top's wires on either side, which is 11.48 um, rounded up to 24 tracks of
Metal2 and Metal4 for the signals. On TopMetal1 it starts 10 um inside the
keep-out, so that the monitor's supply can rise by TopVia1 from its own pins.
The rows are cut along it as well. The built figures are given in the following
table.

=============================  ==============================================
Item                           Built floorplan
=============================  ==============================================
Channel                        x 1,285.44 to 1,315.44 um, centre 1,300.44 um
Corridor                       x 1,294.56 to 1,306.08 um, 11.52 um wide
Metal2 and Metal4              y 2,077.73 to 3,379.32 um (north die edge)
TopMetal1                      y 2,067.73 to 3,379.32 um
Length in the band             228.07 um
Length in the channel          1,054.62 um, then the 18.90 um margin
=============================  ==============================================

In the routed top without the corridor, 36 Metal2 nets and 6 Metal4 nets ran
within the corridor's band part and must move aside, while 78 Metal3 nets and 82
Metal5 nets crossed it and are kept. No top wire ran in the channel part. The
TopMetal1 straps nearest to it (x 1,284.82 to 1,288.10 and 1,322.62 to 1,325.90
um) lie outside. The monitor can also take the top's supply from the six
TopMetal2 straps, three of each rail, that cross the keep-out.
The monitor fills the keep-out, so its pins must lie in the corridor's window
on the keep-out's north edge (x 1,294.56 to 1,306.08 um): signals on Metal2
or Metal4, and supply on TopMetal1 within the 10 um landing, or taken from the
TopMetal2 straps over the keep-out.
``make check-monitor`` places a 160 x 160 um stand-in
(tests/cases/monitor_standin.lef) in the keep-out of the top's database and
abstract, and fails on any top shape below TopMetal1 under it or a pin that has
no free reserved path to the die edge. ``make check-monitor-bad``
moves the stand-in 20 um east and must fail.

The top routes signals on Metal1 to TopMetal1 and feeds its grid and the
partitions from TopMetal2 straps. The 85 register port pins sit on TopMetal1 on
the south edge, over 335 um centred on the vertical centre line, on the free
tracks between the south partitions' supply straps (R03). A TopMetal1 pin takes
one width and one spacing, 3.28 um, which is wider than the LEF pitch of 2.28
um. At the LEF pitch the pins would fit in about 200 um, but at 3.28 um they
need 279 um of free tracks, and the straps between them stretch the group to
335 um. Each net rises straight north over u_part0 or u_part1 to the register
block, which keeps the channel free for clocks, resets and repeaters.

A column of rows runs up the channel between u_part0 and u_part1 for the
repeaters of reg_clk, whose pin lies in the channel (section 11.1). The
column's geometry is given in the following table (R52).

=============================  ==============================================
Item                           Built floorplan
=============================  ==============================================
Rows                           x 1,288.80 to 1,314.24 um, y 18.90 to
                               1,073.52 um, 279 rows of 53 sites
West edge                      3.36 um from u_part0, clear of the grid's
                               TopMetal1 strap at x 1,284.82 to 1,288.10 um
East edge                      1.20 um from u_part1
VSS pair strap                 TopMetal1, x 1,305.80 to 1,309.08 um
VDD pair strap                 TopMetal1, x 1,310.72 to 1,314.00 um
Pair's north end               2 um above the column's top rail
=============================  ==============================================

The pair joins the column's Metal1 rails to the TopMetal2 straps that cross
it. While the grid is built a TopMetal1 obstruction above the column stops
the pair, and it is removed afterwards (flow/okotoks_bf/pdn_trim.tcl, which
fails on any pair shape north of the stop). The rows are removed again after
the grid and come back at the clock stage, so placement keeps the band's
logic out of the channel. Once reg_clk's entry chain is placed, each of its
repeaters is fixed on the site grid of its row and the column's rows are
cut down to one under each (column_keep_chain), so that no later repair
legalizes a cell in the column: a register port net beside the column's top
found no route past u_part0's north-east corner when repair buffers had
landed there (GRT-0232 in R53 and in a trial of commit 077aadc). The column
holds the six repeaters and nothing else. The register port pins keep clear
of the pair.

Static IR drop is at most 3% per rail, shared as 1.5% inside a partition and
1.5% at the top, because the drops of the two levels add.

10.3 Antenna rule at the partition pins
---------------------------------------

The partition abstract carries the antenna areas of each signal pin, summed
over the pin's net inside the partition from the cell and SRAM LEFs of the kit.
An input pin gets the gate area of the cell inputs that its net reaches, and
the diffusion area of any diode that the partition's own repair placed on it.
An output pin gets the diffusion area of its driver. Every pin also gets the
metal area of its net on the pin layer as partial metal area, taken from the
partition's routed wires. All areas are given on the pin layer (Metal2 or
Metal4), because the partition's gates and drivers join a top wire only when
that layer is formed.

The built abstract holds the values of the following table.

===================  ======  ==================  ===================
Pins                 Count   Area                Median (range)
===================  ======  ==================  ===================
Inputs               97      Gate                0.181 (0.109 to
                                                 2.902) um²
Inputs with a diode  16      Diffusion           2.015 um²
Outputs              35      Diffusion           0.709 (0.677 to
                                                 1.414) um²
Inputs and outputs   132     Partial metal       2.66 (0.10 to
                                                 152.7) um²
===================  ======  ==================  ===================

scan_mode reaches no gate inside the partition and carries no area.

The top's check_antennas and repair_antennas therefore see the partition
gates, and the gates that a partition drives get diodes from the flow's
antenna repair after global and detailed routing, only on nets that break the
rule. The metal rule is cumulative, though, and neither level's check sees
the ratio that a partition input builds inside the partition added to the
top's wire to it. Without a diode at the pin, 15 partition inputs reached
ratios of 200 to 295 in the flat GDS of run R13 under the kit's antenna deck
with diodes counted only where they protect, while both levels passed alone.
The top therefore puts a diode just outside the partition edge, nearest the
pin, at each partition input whose own net has no diode within 30 um of the
pin (flow/okotoks_bf/diodes.tcl). It does so after the route stage's repair
(a hook after global routing) and again in the ECO after its hold cells,
since a delay cell placed ahead of the pin leaves an earlier diode on its
driver's side: in R15 eleven inputs were so left without a diode, two of them
at ratios of 235 and 332. A top gate more than 100 um from the partition
output that drives it sees the whole top wire before the partition's driver
is joined to it (one of u_part2's scan outputs reached 623 at a buffer 650 um
away in R15), so such a gate gets a diode beside it. In R17 the route stage
placed 359 diodes for the 388 partition inputs and 36 far loads, and the ECO
found none missing.

The check was run with the plain and the annotated abstract on two databases
of the current top build, as given in the following table. The routed case is
the final ECO database of R10 with its 528 boundary diodes removed. The global route
case starts from the clock tree database and runs global routing and five
rounds of repair_antennas without the flow's timing repair. Both were made
before the diodes at the partition inputs came back.

==========================================  ===============  ===================
Case                                        Plain abstract   Annotated abstract
==========================================  ===============  ===================
Routed, boundary diodes kept                0 nets           0 nets
Routed, boundary diodes removed             11 nets          56 nets (51 at a
                                                             partition input)
Global route, before repair                 214 nets         260 nets (53 at a
                                                             partition input)
Diodes placed by repair_antennas            68               225
Global route, after repair                  0 nets           0 nets
==========================================  ===============  ===================

With the plain abstract the violations are all at top gates, since the
partition inputs are not seen as gates. The gates on a partition output net
stay open to the rule below the pin layer, where the partition's driver is not
yet connected.

The top's global route step stops when the abstract has no gate area on any
input, since the check would then pass without seeing the partition gates.
``make partition-antenna-test`` shows that step failing on the abstract
writer's own LEF and passing on the annotated one. The abstract carries no
ANTENNAMAXAREACAR, so the ratio that the partition's own wires build up below
the pin layer is not added at the top. Each partition net passes the rule on
its own (R05).

10.4 Diodes beside far gates
----------------------------

The kit's antenna deck counts a diode on a net for every metal layer, even
where only a higher layer joins it to the gate. Changed so that a diode
counts only on the layers that already join it to the gate, the deck marked
four gates of R30's top GDS at ratios of 201.3 to 221.3 against the rule's
200: a gate inside u_fft_store0 at its A_ADDR[5] input, behind 146 um of
Metal3 whose Metal4 jog lay next to its driver 180 um away, one inside
u_fft_store1, and the first gates of reg_wdata[15] and reg_wdata[18], at
the end of about 1,080 um of TopMetal1 from their pins. The SRAM LEFs give
their inputs no antenna area, and the flow's repair counts the port as a
driver, so neither was protected.

At both levels every SRAM input, and every gate on a net from an input port,
that lies more than 100 um from its driver gets a sg13g2_antennanp beside it,
unless the net already has one within 30 um (flow/far_diodes.tcl). A diode
for an SRAM pin goes just outside the macro edge nearest the pin. The diodes
go in after global routing and again in each ECO. The strict deck runs on
both final GDS in make signoff (make antenna-strict-partition and
antenna-strict-top, built at run time from the installed deck) and fails on
any gate over 200. make antenna-strict-bad shows it failing on a layout of
three inverters built at run time: two with 500 um of Metal2 on the input,
one of them with a diode joined only on Metal3, are marked, and one with
5 um is not.

The router's repair and check_antennas stop at the rule's 200 and count the
routed metal from Metal2 up, while the deck also counts the gate's own
Metal1. In R47 and R48 the deck marked one top gate at 200.3, the data input
of a u_combiner.g_lane[0].sum23 flop behind about 225 um of Metal2 whose
driver is joined only on Metal3, which check_antennas read at 199.31 and
passed. repair_antennas with a ratio margin of 5, 10 or 20% found no
violation on R48's routed top either. The top's ECO therefore reads
check_antennas' verbose report after its route round, puts a diode beside
each gate pin whose cumulative ratio on some layer is over 180 (90% of the
limit) and that has no diode of its net within 30 um, and routes those nets
again, up to two rounds (flow/okotoks_bf/antenna_margin.tcl). On R48's routed
top it found 18 such pins and placed 17 diodes, one pin having a new diode
within 30 um, and none was over 180 after the round. The partition has no
such step: its layout is that of release 1.2, and the strict deck passes it.

11 Clocking and hold
====================

11.1 Clock plan
---------------

The clk port enters on the west edge on the band's centre line. A chain of
sg13g2_buf_16 repeaters carries it from a buffer 10 um inside the port to
within 200 um of the centre of its sinks, one every 200 um where a row lies,
before the tree is built (flow/clock_entry.tcl). The last repeater feeds two structures: the top's
own tree, which the tree builder makes for the top's flops, clock gates and
SRAMs, and a branch to the four partition clock pins, which the clock stage
builds after the tree (flow/okotoks_bf/clock.tcl). The tree builder never
sees the partition pins, because they are taken off the clock net before it
runs and joined to the branch afterwards. reg_clk and the partition's clk
get the same entry chain. The repeaters are of a size that the tree builder
does not use, so it follows the chain and builds its tree below the last
repeater; with its own sg13g2_buf_8 on the chain it skips every net
(CTS-0105).

Every pin of each clock tree is held to 0.15 ns at every corner, the
clock-path limit of both levels' constraints. Without the entry chains the
partition's clk port drove 851 um to its tree's root and the top's clk port
1,312 um, and in R30 the roots' inputs read 0.215 and 0.337 ns at the slow
corner on signoff's extraction. Fanout nets of the tree builder of 370 to
780 um behind one sg13g2_buf_8, and sink buffers 900 um from their leaf, read
up to 0.27 ns. The register port's clock pin lies on the south edge with the
rest of the port, in the channel between u_part0 and u_part1, 1,074 um below
the band. Its chain climbs the column of rows up the channel (section 10.2)
at the pin's x, the first repeater 10 um above the core's edge and one every
200 um after it, to 25 um inside the band, where the tree builder takes over
(flow/okotoks_bf/clock_prepare.tcl). The port's budgeted sg13g2_buf_4 meets
0.15 ns at the slow corner only into about 0.08 pF, a few hundred um of
wire, and here it drives about 30 um and the first repeater. Both the clock
stage's check and the final measurement judge the port's run with every
other pin.

The branch starts at a root buffer at the centre of the four clk pins, which
is the band centre. From there a buffer on the band's centre line turns each
leg toward its partition, and a buffer beside the pin drives it. The four
pins face the band in mirror image. The coordinate store lies across the
straight run from the centre line to both south pins, and a leg held to the
straight run is routed round it: in R29 each south leg routed 1,210 to
1,253 um against 618 and 764 um for the north legs, and the south pins came
0.12 ns after the north pins (design review DR-19). So the clock stage puts
each leg's turn, its column, beyond every macro of the top that lies across
any leg, 20 um out from the macro's edge, at the same distance either side
of the vertical centre line. Each leg then runs as an L, along its column
from the centre line and across to the buffer beside its pin, and the four
legs have the same cells and the same wire lengths by construction and once
routed. Every branch buffer is sg13g2_buf_16. The geometry is given in the
following table.

==============================  ==============================================
Item                            Value
==============================  ==============================================
Branch root (band centre)       x 1,300.44 um, y 1,689.66 um
clk pins of u_part0, u_part1    x 1,180.32 and 1,420.56 um, y 1,073.12 um
clk pins of u_part2, u_part3    x 1,180.32 and 1,420.56 um, y 2,306.20 um
Coordinate store                x 908.16 to 1,692.64 um, y 1,300.32 to
                                1,364.68 um
Leg columns                     x 888.16 um (u_part0, u_part2) and
                                1,712.72 um (u_part1, u_part3)
Leg, root to corner             412.28 um along the centre line
Leg, corner to pin buffer       608.5 um along the column and 292.16 um
                                across, clear of the macros and the keep-out
Stages, port to partition pin   root, corner and pin buffer, plus the delay
                                stages below
==============================  ==============================================

The partitions add their own insertion behind the pin, which the clock stage
reads from the clock-tree-path arcs of their slow timing view (the figure of
the release run is in section 11.3). The clock stage sets the branch against
the top's tree so that the centre of the partitions' flop arrivals (pin
arrival plus the mean of those arcs) meets the centre of the top's flop and
SRAM arrivals. Delay stages of about 0.12 ns each go between the root and the
corners when the partitions would come early, and ahead of the top's tree,
beside the last clk entry repeater, when they would come late. The stages stop once the two
centres lie within 0.06 ns, or once a stage has carried one side past the
other, which leaves them less than a stage apart. More than 16 stages stop
the flow. The top's centre is taken 0.05 ns earlier than the estimate reads
it, since the top's tree routes faster against the partition pins than it
is estimated: in trial T55 its clock pins moved -0.076 ns on the mean from
the clock stage to signoff's extraction, and the partition clk pins -0.026
ns, and the routed trunk nets of the tree builder carried 56 to 78% of
their estimated wire capacitance. Without the correction the partitions'
flops came late and their SRAM pins set a five-block skew of 0.620 ns
(T55); with it the top takes a seventh stage (T57: 0.513 ns).

The clock stage estimates the trunk's wires with its two layers' own figures
by direction (section 11.2). After the tree, each clock net whose slowest
pin is over 0.135 ns at the slow corner on the estimate is repaired, in
rounds until none is (flow/clock_repair.tcl): a clock gate gets a
sg13g2_buf_8 beside it that takes its loads, since the kit has one size of
gate; else the net's buffer takes the next size up to sg13g2_buf_16, which
moves all its loads alike; else the loads more than 240 um from the driver
get a sg13g2_buf_8 repeater 200 um out toward the farthest of them; else the
farther half of the loads gets a buffer at its centre. At the top the repair
runs again after the partition branch, in two passes with one full estimate
between them: the first only resizes, and the second only adds cells, since
a buffer inserted on a net whose driver the same pass had resized stops the
stage (EST-0104). In the second pass the far loads of a buffer whose input
has fewer than eight loads go to a sg13g2_buf_16 copy of it, half a span
toward them and fed from the same input, in place of a repeater, so that
they keep their number of stages after the balance stages; a repeater alone
(R52) clocked one trunk net's 267 flops 0.3 ns late. The clock stage's
session can read a net lower than a new session on the saved database does
(after the rehang across the stores, 0.095 ns for 0.199 ns), so that such a
net passes the first repair and is taken by the second; the stage's slew
check below reads the saved database afresh.

No clock buffer may be left without load. The rehang across the stores
(section 11.2) can move every load of a buffer to other drivers; each such
buffer is removed with its net, and so is a buffer left without load above
it in turn, after the rehang and again at the end of the clock stage
(okbf_prune_clock_buffers, flow/clock_repair.tcl). A clock gate or other
cell left without load stops the stage. On R52's placement the rehang left
18 such buffers, a chain of 13 delay stages among them; R52's layout kept
five whose nets had no wire, which signoff's extraction could not annotate.

At both levels the clock stage then shortens each delay chain of the tree
builder by the stages by which all its sinks, SRAM clock pins included, come
later than every sink that no chain feeds (flow/clock_trim.tcl). The tree
builder pads the free tree and the SRAMs against its own estimate of the
gated trees, which the repair of a clock gate's long root net makes wrong:
in the first clean run of this release the partition's 538 free flops and
its four SRAMs came 0.5 ns after its 2,271 lane flops. A clock gate whose
flops still come more than 0.15 ns before the median flop then gets a
sg13g2_buf_8 stage beside it, one stage for all its flops, a round at a time
(flow/clock_balance.tcl). Every leaf of the clk tree whose flops all come
more than 0.10 ns before the median flop then gets a sg13g2_buf_2 stage
ahead of it, in up to eight rounds, because the tree builder balances a
clock gate's pin and not the flops behind it. At the top an SRAM whose clock
pins come more than 0.10 ns before the median flop then gets a
sg13g2_buf_8 stage ahead of its pins, in up to four rounds
(okbf_balance_srams): in R52 the FFT's first store was the earliest clock
pin of all five blocks (3.292 ns routed, against a median top flop of about
3.48 ns).

The clock stage then reports the slew at every pin of the trees at the slow,
typical and fast corners on estimated wires and fails when one is over
0.135 ns, the 0.15 ns limit less 10%. On R30 the estimate read the roots'
inputs within 0.01 ns of signoff's extraction. The final layout is measured
at every pin, corner and mode on signoff's extraction
(scripts/clock_path_slew.tcl, make clock-path-slew-partition and
clock-path-slew-top), and make signoff fails where one is over 0.15 ns.

11.2 Clock trees
----------------

Each level's tree is built by the tree builder from its own settings
(CTS_ARGS in flow/okbf_partition/config.mk and flow/okotoks_bf/config.mk),
chosen from the sinks rather than taken from the stock flow. The rules are
given in the following table.

================================  ==========================  ==========================
Item                              okbf_partition              okotoks_bf
================================  ==========================  ==========================
Sinks                             2,809 flops, 1 clock gate,  3,495 flops, 5 clock
                                  4 SRAM clock pins           gates, 7 SRAM clock pins
Leaf cluster                      at most 8 sinks within      at most 8 sinks within
                                  50 um                       50 um
Leaf buffer                       sg13g2_buf_4                sg13g2_buf_4
Trunk buffer (root, repeaters)    sg13g2_buf_8                sg13g2_buf_8
Repeater spacing                  200 um                      300 um
Dummy loads                       none                        none
Trunk nets                        twice the spacing,          twice the spacing,
                                  Metal4 and Metal5           Metal4 to TopMetal1
Trunk estimate, horizontal        0.684 ohm/um, 0.159 fF/um   0.684 ohm/um, 0.159 fF/um
Trunk estimate, vertical          0.631 ohm/um, 0.166 fF/um   0.631 ohm/um, 0.166 fF/um
Partition branch                  none                        sg13g2_buf_16, 3 stages
Entry chain                       sg13g2_buf_16 every 200 um  sg13g2_buf_16 every 200 um,
                                                              clk and reg_clk
================================  ==========================  ==========================

The leaves are held to eight sinks by the kit's fanout limit. The leaf
buffer is the smallest that keeps every sink within the clock stage's
0.120 ns at the slow corner: with sg13g2_buf_2, 1,476 of the partition's
2,813 flop and SRAM clock pins were over it on the placed estimate, and with
sg13g2_buf_4, 9 (SRAM clock pins and far flops, which get a buffer of their
own below). The
trunk needs no larger buffer than sg13g2_buf_8, because the leaves load it
lightly. The repeater spacing follows each level's size. The partition is
1.27 by 1.05 mm, so 200 um gives its H-tree five to six levels to the leaves.
The top's clocked logic lies in the band between the partitions, 2.6 mm wide,
and its register tree at 100 um spacing (release 1.0) was 13 stages deep,
most of them repeaters on mid-length nets that routed slower per micron than
the long nets. At 300 um it is 7 to 8. The tree builder's dummy loads,
which padded release 1.0's trees with 268 and 308 cells, are left out, since
the flat clock report meets the skew limit without them.

Every clock net above the leaves (the trunk) gets the tree builder's
non-default rule of twice the spacing and is routed on two named layers. The
global router holds only these nets to the clock layer range, and the clock
stage estimates them with the two layers' own resistance and capacitance by
direction (flow/LEVEL/layer_rc.tcl). The leaf nets route on the lower layers
and are estimated with the signal figure. The top's trunk also has
TopMetal1, because the SRAMs block Metal1 to Metal4 and the coordinate store
lies across the middle of the band. A trunk net held to the lower layers
detours around it. In one trial the detour made a register trunk net 3.3
times its estimated load, and its 60 flops came 0.245 ns late. TopMetal1
alone cannot carry the vertical trunk: at its 3.28 um pitch, with 41% of its
tracks blocked and two tracks taken by each net under the rule, the global
router could not clear its overflow. Metal4 carries the vertical runs, and
TopMetal1 the runs across the SRAMs, which are short next to the tree's
span, so the vertical estimate is Metal4's.

The global router still takes a clock net that crosses a store from south to
north round the store's end rather than up over it. In trial R46 the twelve
such nets routed 1.8 to 6.2 times their bounding box, while no net that
crosses a store from east to west on Metal5 detoured, and their far loads
read up to 0.271 ns once extracted. After the tree the clock stage therefore
finds each load that its driver reaches only across a store and moves it to
another driver of the same tree (below the same clock gate or port) that
reaches it without a crossing, lies within 250 um of it, has an output
arrival within 0.10 ns of the old driver's and fewer than eight loads. The
loads that no such driver serves go to a copy of their driver placed 8 um
beyond the store's nearer end at their mean height and fed from the
driver's own input, so that they keep their number of stages and both nets
run clear of the store. A driver whose loads all lie across the store moves
there itself, and where the driver's input has no room for another load the
group goes behind a buffer at that place instead (flow/clock_detour.tcl).

Where a clock's sinks all lie within one repeater span, the tree builder
hangs every leaf buffer on the root. At 300 um the top's reg_clk root drove
32 buffers, against the fanout limit of 8. After the tree the clock stage
splits the loads of any clock driver with more than eight by location into
groups of at most eight, each behind a sg13g2_buf_8 at its centre, and fails
if one remains (flow/clock_fanout.tcl).

After the tree the clock stage gives a sink a buffer of its own (sg13g2_buf_8,
beside its pin) in three cases: it is more than 150 um from its driver, its
slew is over 0.120 ns on the estimate, or it is a register or clock gate that
the tree builder hung on a trunk net beside the next level's buffers. The
last brings such a sink to its neighbours' depth (nine FFT flops came 0.16 ns
before the next earliest top flop without it).

The clock stage's estimate is compared with the routed top in every release
run (make clock-estimate). The top's clock pins are grouped by the first
name of their instance, and each group's mean change from the estimate to
the routed top on signoff's slow extraction, less the mean change of all
pins, must stay within 0.08 ns. A uniform shift moves every arrival alike and
leaves the skew as it was.

11.3 Derived figures
--------------------

The figures of the top's clock stage in R30, the run of release 1.1, are
given in the following table. They are estimates on placed wires at the slow
corner; the flat clock report of the routed levels judges the limits.

==================================  ========================================
Item                                Clock stage, R30 (estimate)
==================================  ========================================
Top flops and SRAMs                 2.632 to 2.926 ns
Partition clk pins                  1.147 to 1.149 ns, 2 ps apart
Partition insertion (timing view)   1.419 to 1.792 ns
Partition flops (pin + insertion)   2.566 to 2.941 ns
Delay stages                        none ahead of the top's tree, none in
                                    the branch
Centres apart                       0.026 ns
Balance stages                      336 (170, 160 and 6 in three rounds)
Clock slew, worst sink              0.097 ns slow, 0.064 ns typical,
                                    0.047 ns fast, limit 0.120 ns
Clock drivers split                 1 (reg_clk's root, 32 loads, 4 groups)
Clock sinks buffered                31 (35 in the partition)
Delay stages trimmed                0 of 6 chains
==================================  ========================================

The clock limits and the flat figures of the routed levels in R30 are given
in the following table.

==================================  ==========  ======================  ============
Item                                Limit       Measured, slow corner   Margin
==================================  ==========  ======================  ============
Insertion, clk pin to each flop     5.1 ns      2.23 to 2.80 ns         2.30 ns
and SRAM clock pin                              (0.90 to 1.20 ns fast)
Skew across all five blocks, flat   0.7 ns      0.574 ns (0.296 ns      0.126 ns
                                                fast)
Skew of the top's own flops         0.7 ns      0.574 ns                0.126 ns
Skew inside one partition, flops    0.7 ns      0.196 ns (0.361 ns      0.504 ns
                                                with its SRAMs)
Partition clk pins, flat            none        0.877 to 0.894 ns       n/a
SRAM read path at the slow corner   7.178 ns    6.1 ns (estimate)       about 1.1 ns
Hold buffer area, top               10% of      2.08%                   7.92 points
                                    cells
==================================  ==========  ======================  ============

Release 1.1 also sets a five-block skew of at most 0.60 ns, which R30 meets
with 0.026 ns in hand. The top's own flops set the skew at both ends. The
earliest are FFT butterfly flops behind the FFT's clock gate (2.227 ns); the
balance stages bring most of that tree to the median. The latest are the 64
geom_u and geom_v flops and the shift and snapshots registers behind
u_reg_core's gates (up to 2.801 ns), whose clock pins sit at the end of a
12-stage delay chain that balances them against the register tree without
the two levels of buffers behind each gate. The chain is not trimmed, since
it also clocks two other gates whose flops are not late. The partitions'
flops and SRAM pins lie inside (2.351 to 2.730 ns).

The SRAM read path runs from the macro clock through the 5.3 ns access to the
capture flop beside the macro, against the period less the setup uncertainty.
Hold is repaired at the fast corner with minimum RC, and again in each
level's ECO on signoff's own fast extraction. The ECO routes the nets of its
new and resized cells again, and a shorter wire gives a faster slew, at
which an SRAM's hold time is longer: in R48 the top's ECO sized up the
driver of four address pins for slew, the pins' fast slew fell from 0.16 to
0.09 ns once routed, their hold time rose from 0.21 to 0.28 ns, and the
flat hold ended at +0.012 ns. At the top, each SRAM input on such a net with
under 0.2 ns of hold in the ECO session now gets a delay cell as well. The
hold paths between the top
and the partitions are checked in the flat run, where the worst has
0.179 ns (R30).

Release 1.2 (R45) changes these figures: the entry chains add about 0.5 ns
of insertion at the top and in each partition, the partitions' timing view
gives 2.114 to 2.464 ns, the clock stage puts eight delay stages ahead of
the top's tree, and the flat report gives 3.454 to 3.926 ns of insertion and
0.472 ns of five-block skew at the slow corner (1.514 to 1.767 ns and
0.254 ns fast). The figures of R45 are in runs/r45_release12.rst.

12 Partition ports and budgets
==============================

12.1 Port list
--------------

Each spec, seed and ctl input of okbf_partition is captured by a flop at its
pin, and each output comes from a flop. rst_n has no pin flop and drives the
asynchronous clears of the partition's flops directly. The ports are listed in
the following table.

============  ===  ===========  ==================================================
Port          Dir  Width        Use
============  ===  ===========  ==================================================
clk           in   1            Core clock
rst_n         in   1            Top's synchronized clk reset
scan_mode     in   1            Static in each mode
scan_en       in   1            Static in each mode
scan_in       in   2            Two scan chains
scan_out      out  2            Two scan chains (tied 0 in RTL)
spec_valid    in   1            Write a spectrum word
spec_bank     in   1            Bank written
spec_addr     in   8            {bin[1:0], channel[5:0]}
spec_data     in   32           {I, Q}
seed_valid    in   1            Write a phasor store word
seed_addr     in   8            4m + word
seed_data     in   32           {re, im}
ctl_start     in   1            One-cycle pulse, start a pair
ctl_bank      in   1            Spectrum bank read by the pair
ctl_reseed    in   1            With ctl_start, the pair writes no write-back
ctl_shift     in   6            Lane power right shift
pwr_valid     out  1            One-cycle pulse
pwr_data      out  32 x LANES   {lane 1, lane 0} lane powers
============  ===  ===========  ==================================================

The built partition has 133 signal pins (LANES = 1), and a two-lane build has
165. ctl_shift carries the lane power shift into the partition because the shift
and the saturation happen in the lane. Moving them to the top would need the
full 80-bit lane power at the boundary, 160 pins per partition instead of 64.

12.2 Budgets
------------

Each partition data port path is a pin-to-flop or flop-to-pin path of under
1 ns inside the partition. The top takes 4.4 ns of the period, and the
partition keeps the rest after the setup uncertainty, as derived for a
top-to-partition path in the following table.

====================================================  ============
Share of the clk period (setup)                        ns
====================================================  ============
Period                                                 7.398
Setup uncertainty                                      0.220
Top share (flop, wire, detour and repeaters)           4.400
Partition share (pin paths and reset tree)             2.778
====================================================  ============

One set of budgets serves all four instances, and the longest placed context
sets it. That is the route to u_part2 or u_part3 around the keep-out. The
budgets are referred to the mean clock arrival at the partition's flops, so
the partition's own insertion does not enter them. The values are given in the
following table.

=================================  ==========  ==========  ==========================================
Ports                              Max         Min         Reason
=================================  ==========  ==========  ==========================================
spec_*, seed_*, ctl_* inputs       4.4 ns      0 ns        The top's share of the period
pwr_valid, pwr_data outputs        4.4 ns      0 ns        Same split in the other direction
rst_n release                      4.4 ns      0 ns        Recovery at every partition flop, timed
                                                           like a data input
scan_in, scan_out                  4.4 ns      0 ns        The chains take the same wires, so the
                                                           functional budget stands in mode shift
scan_mode, scan_en                 none        none        Static in each mode
=================================  ==========  ==========  ==========================================

The minimum of 0 ns makes each partition hold its pin flops against a change
at the clock edge. The clock skew between a top flop and a partition flop is
taken on the top side, where the top owns the wire. No share of the maximum is
set aside for clock skew or on-chip variation. The flat run times every path
across a partition edge, setup and hold, on the clock trees and parasitics of
both levels. rst_n asserts asynchronously. Its release runs from the second
flop of the top's core reset synchronizer (u_rst_sync_core) to the
asynchronous clear of every partition flop in one clk period. The partition
times its part of that recovery path against the 4.4 ns budget, and the flat
run times the whole path with its recovery and removal checks.

13 Hand-off views
=================

``make handoff`` writes the views of each level from the database and
parasitics of its signoff run into build/flow/handoff/LEVEL, as listed in the
following table. Each timing model is written in a session of one corner and
one mode, so that the fast model keeps the fast clock-to-output, with the
input slews that the constraints' driving cells give at that corner. The
top's models are timed on the netlists and parasitics of both levels.

================================  ==========================================
File                              Contents
================================  ==========================================
LEVEL.gds                         Final layout, without time stamps
LEVEL.lef                         Abstract; the top's leaves the monitor
                                  keep-out open below TopMetal1 and the
                                  monitor corridor open on its layers
LEVEL_CORNER_MODE.lib             Timing model per corner (slow, typ, fast)
                                  and mode (func, shift), clock insertion as
                                  clock-tree-path arcs
LEVEL.v, LEVEL.pg.v               Final netlist, without and with supply pins
LEVEL_CORNER.spef                 Extracted parasitics per corner, signoff's
MANIFEST.txt                      Every file with its checksum and commit
LEVEL.func.sdc, LEVEL.shift.sdc   Constraints as written by the timer, with
                                  the port budgets of section 12 resolved
LEVEL.spares.txt                  Spare cells by name, master, location and
                                  orientation (section 14)
================================  ==========================================

14 Spare cells
==============

14.1 Groups
-----------

Both levels carry spare groups, so that a later fix can be made in metal
alone. A group holds one spare flop and the gates that a fix around a flop
needs, chosen from the level's own netlist: the cells within three logic
levels ahead of the narrow registers (counters, state and handshakes of 16
bits or fewer) are 17 to 19% inverters, 15 to 16% NAND2, 13 to 14% OAI21, 11
to 12% NOR2 and 6 to 9% AOI21, with buffers, MUX2 and XNOR2 next. Every flop
of both levels is sg13g2_sdfrbpq_1 (the top also has 72 sg13g2_sdfrbpq_2),
so the spare flop is sg13g2_sdfrbpq_1, and sg13g2_dlygate4sd3_1 is the
cell that hold repair uses. Two mixes are placed, as given in the following
table.

==========================  ==========================================  =========
Group                       Cells                                       Area
==========================  ==========================================  =========
Full (control targets)      1 sg13g2_sdfrbpq_1, 2 inv_1, 2 nand2_1,     223.2 um²
                            2 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 mux2_1,
                            1 xnor2_1, 1 buf_2, 1 buf_4,
                            1 dlygate4sd3_1, 1 tiehi, 3 tielo
Cover (every other group)   1 sg13g2_sdfrbpq_1, 1 inv_1, 1 nand2_1,     137.9 um²
                            1 nor2_1, 1 a21oi_1, 1 o21ai_1, 1 buf_4,
                            1 tiehi, 2 tielo
==========================  ==========================================  =========

Every input of a spare is tied through its group's tie cells, each of which
drives at most eight pins (the kit's fanout limit). The spare flop's reset is
tied high and its clock, D, scan input and scan enable low, so it is no
clock sink, and no spare sits on a clock net. Outputs are left open. Each
spare and each spare tie net is marked dont_touch, so that resizing and the
timing, slew and hold repairs of the flow and the ECOs leave them alone, and
the groups are placed after the scan chains are stitched, so that no spare
flop is on a chain (flow/spares.tcl).

14.2 Placement
--------------

The groups are placed by query from each level's logic once the flops are
placed. A full group goes at the median of each control target's narrow
registers, two where its halves lie more than 230 um apart. The targets are
the lane, read, bank and power control of the partition, and at the top the
register core and port, the sequencer, the seed generator's control, the map
integrator's read-modify-write control, the coordinate arbiter, the frame
input and the pixel output. Cover groups then go on a 20 um grid of free
sites that hold three rows of 36 um clear of macros and blockages, each at
the site that reaches the most flops still uncovered (the least crowded of
equal sites), until every flop lies within 115 um (Manhattan) of a spare
flop. At the top, whose logic spreads wider than its flops, a cover group
then goes beside the logic gate farthest from every group while any lies
over 250 um from one. The spare share is held to 3% of the level's
standard-cell area, and the flow stops if it would be over (FLW-0128).

Every flop must lie within 150 um of a spare flop on the routed layout,
which leaves 35 um for legalization and the moves of later repair, and every
standard cell within 300 um of a group, the reach of a gate fix at about
60 fF of wire. make spares-partition and spares-top judge both, the share,
the ties, the open outputs, dont_touch and the chains, and write the list of
spares (name, master, location) that goes into the hand-off views. make
spares-bad shows the check failing on a partition with two groups removed,
one spare output joined to a net and one input untied.

14.3 Metal-only fixes
---------------------

The base layers are Activ, GatPoly, Cont and those below them. A fix may
change Metal1 to TopMetal2 and their vias, and no Metal1 inside a cell
outline: the kit's cells keep their pins and their own wiring on Metal1, so
a tie connection is a routed wire outside the cell that can be cut and made
again in metal. No diode can be added in metal alone, so an antenna break
on a fix is mended by a jumper to an upper metal. The four partitions share
one layout, so a partition fix changes all four alike.

A spare flop gets its clock in one of two ways, without passing the fanout
limit of eight. Where a leaf net with fewer than eight sinks lies near the
group, the flop's clock pin is cut from the tie net and joined to it: one
more sink adds about 13 fF to a sg13g2_buf_4 leaf, or about 16 ps at the
slow corner on its other sinks, and the spare flop arrives with them.
Otherwise the group's sg13g2_buf_4 is joined to the trunk net above the
nearest leaves and drives the flop alone, which makes the flop about 60 ps
earlier than its neighbours and adds a few picoseconds to that branch. A fix
must time hold into a spare flop in either case and may use the group's delay
cell on its D. A spare flop used for function keeps its scan input and
enable tied, so it holds its D in shift mode and is left out of the scan
test. Joining it to a chain would cut a chain net between two neighbours,
route scan_en to its enable and need the scan shift check again.

14.4 Figures
------------

The figures of the release run R45 are given in the following table.

==============================  ==================  ==================
Figure                          okbf_partition      okotoks_bf
==============================  ==================  ==================
Groups (full, cover)            51 (4, 47)          85 (10, 75)
Spare cells                     542                 930
Spare flops                     51                  85
Spare area                      7,374 um²           12,574 um²
Share of standard-cell area     1.43%               2.37%
Farthest flop from a spare      124.2 um            121.6 um
flop (limit 150 um)
Farthest logic gate from a      256.3 um            273.8 um
group (limit 300 um)
Tie cells over 8 loads          0                   0
==============================  ==================  ==================

========================
Okotoks-BF design review
========================

1 Findings
==========

The architecture was checked against its requirements before design work began,
by working concrete cases through it step by step. Area and pin counts were set
against the floorplan, timing budgets were recomputed across the boundaries and
corners, and the design's own hazards were traced cycle by cycle. Only faults
with a failing case were kept. DR-10 to DR-14 come from a second reading of the
architecture, and DR-15 to DR-17 cover changes made since. The fixes are part
of the Okotoks-BF specification.

The findings are listed in the following table with their severity, their fix
and the testbench run or flow check that covers them. A testbench run is named
by its +test value. The sign-off list of the testbench is test=workload,
test=resets, test=stall and test=frames. The built design has one lane per
partition. Two lanes are supported by the RTL but not built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - High
     - With two lanes a channel slot needs ten complex products (three bin
       rotations per lane, A·Sa, E·Se and two write-back products), while two
       multipliers issue eight in four cycles. The slot grows to five cycles
       and a pass to 163,840 cycles. One lane needs five products against
       four.
     - A step multiplier per partition forms A·Sa, E·Se and both write-back
       products on a fixed issue pattern with one product per slot phase.
     - test=workload (pass_cycles and lanes figures, held to 131,072 cycles
       in two-lane terms, and one map checked in full against the model)
   * - DR-2
     - High
     - Five complex multipliers of four 16 x 16 products each, in a kit
       without a full-adder cell, come to about 900 cells apiece. Two lanes
       then need 25,000 to 28,000 cells per partition, and the outline drawn
       for 19,000 would start at 62 to 70% utilization.
     - The three-product multiply is allowed, and LANES was set at the first
       synthesis to the count nearest 19,000 cells. LANES = 1 is built, and
       LANES = 2 is supported by the RTL but not built. The outline is derived
       from the synthesized cell area at 52%.
     - R01 (40,902 cells with one lane, 97,560 with two), partition
       floorplan check in CI (51.8% utilization, R03)
   * - DR-3
     - High
     - With pix_ready low during a streamed pass, a four-word FIFO that holds
       pairs back only when full overflows. A pair's pixels arrive about 256
       cycles plus the pipeline after its start, and the previous pair is still
       in flight at each decision. Six pixels meet four places, and the
       read-modify-write has already replaced their map values.
     - Eight-word FIFO. A pair starts only when the FIFO has room for the
       pixels of the pairs in flight and its own.
     - test=stall (pix_ready low for a whole pass, then random and in bursts,
       map checked in full)
   * - DR-4
     - High
     - Snapshots arrive every 90,112 cycles and passes take 131,072 with two
       lanes (262,144 with one). A bank swap at a fixed time falls inside a
       snapshot write about three times in ten, and the bank then mixes two
       snapshots for two passes. A cut frame or the first pass after reset
       reads a bank with no complete snapshot.
     - Each bank is EMPTY, FILLING, FULL or READING. The front end fills only
       an empty bank and marks it full after channel 63, a pass begins only on
       a full bank, and an order error or cut frame discards the snapshot.
     - test=workload (back-to-back snapshots at full input rate),
       test=frames (first pass waits for a full bank, cut frame, snapshots
       slower and faster than a pass)
   * - DR-5
     - Medium
     - The first integration after reset streams the power-up contents of the
       map stores. After a core reset in mid-map, a receiver that counts words
       stays offset by the pixels already sent.
     - A map-valid flag, cleared by reset and set by the last pass of an
       integration, gates the stream. Bit 31 of the pixel word marks the first
       pixel of each map, and bits 30 to 0 carry the power clamped to 31 bits.
     - test=stall (first integration streams nothing), test=frames (rst_n in
       mid-map, clean marked map after the restart)
   * - DR-6
     - Medium
     - Four 32-bit partial powers added into a 32-bit map wrap. Partials of
       0x5000_0000 sum to 0x1_4000_0000, stored as 0x4000_0000. A loud leak then
       shows as a dip. Over eight snapshots, partials of 0x0800_0000 integrate
       to 0.
     - Full-width bin accumulators, a programmed right shift with saturation
       of the lane power, a 34-bit combiner and a saturating map add, with a
       sticky OVERFLOW flag.
     - The sign-off runs (test=workload, test=resets, test=stall,
       test=frames) cover saturation with a two-snapshot integration, in
       test=stall. The run with the largest count, test=saturation16 (16
       snapshots, about 4.5 million cycles, about 40 s), passes but is run by
       hand, outside the sign-off list, because it alone takes the whole time
       budget of the bench.
   * - DR-7
     - Medium
     - A coordinate or geometry write while running changes the row seeds of
       later rows but not the step words Sa and Se. All later pixels of that
       channel are steered wrongly, in this pass and the ones after it. A write
       during seed generation splits one row's seeds.
     - Configuration changes only while stopped. A write while running is
       acknowledged, ignored and flagged, and a start rewrites the phasor
       stores.
     - test=frames (configuration writes while running are ignored and
       flagged, map unchanged), test=stall (restart with a new setup)
   * - DR-8
     - Medium
     - The 85 register port pins do not fit in the 30 um south channel. Only
       nine TopMetal1 tracks fit at the 3.28 um pitch, and on Metal2 and
       Metal4 the nets would fill most of the channel's vertical tracks for
       930 um, because nets in the channel cannot climb to TopMetal1 over the
       partitions.
     - Register port pins on TopMetal1 over 335 um of the south edge, centred
       on the vertical centre line between the south partitions' supply
       straps, each net rising straight north over a partition. A count at
       the LEF pitch of 2.28 um gives about 200 um, but a TopMetal1 pin needs
       one width and one spacing, 3.28 um.
     - Pin placement in the top floorplan script, top floorplan check of pin
       sides, layers and span (R03). That check is not in the CI list, and
       the global route check waits for a routed top.
   * - DR-9
     - Medium
     - If E is sent to each partition on its own (eight phasors per channel),
       the row seeds of channels above about 47 land at the end of their
       window and those above about 56 miss it. An FFT bank chosen by the
       lowest address bit puts both operands of a butterfly in one bank in six
       of the seven stages.
     - E is written to all partitions at once (five phasors per channel), and
       the generator's offset plus latency stays between 8 and 177 cycles.
       The FFT bank is the XOR of the address bits.
     - test=workload (one map checked in full against the model), measured
       seed window margins of 84 cycles to the early bound and 85 to 88
       cycles to the late bound
   * - DR-10
     - Medium
     - After power-up the coordinate store holds unknown weights and the
       banks are empty. A stopped block then takes frames and fills both banks
       with wrongly shaded spectra. The first pass after configuration and
       start integrates one of them, and no flag is set. A weight change
       between a stop and a start does the same.
     - frame_ready is low while stopped and while a start is pending. A start
       empties both banks, and the frame input accepts a snapshot only from
       the next channel 0 sample 0.
     - test=frames (frames refused while stopped), test=resets (frames
       refused after each reset)
   * - DR-11
     - High
     - When a pass ends and the other bank is not full (cut frame, pause of
       the neighbour), the next pass could read the old bank again. With four
       snapshots per integration the map holds snapshots 1, 1, 2 and 3.
     - A pass waits for a full bank that no pass has read, and each bank is
       read by one pass and then emptied.
     - test=frames (first pass waits for a full bank, cut frame, a snapshot
       slower than a pass makes the next pass wait)
   * - DR-12
     - Medium
     - Map-valid stays set across a stop and a start. A restart then streams a
       map that holds only part of its snapshots, or pixels of two
       integrations, with a normal first-pixel marker.
     - Start clears map-valid. The first pair of an integration copies it into
       the stream enable of that pass and clears it, and the last pair of the
       integration sets it.
     - test=stall (stop with MAP_VALID set, restart with a new setup clears
       MAP_VALID and streams no old map)
   * - DR-13
     - High
     - Without a defined frame word the channel order and cut frames cannot be
       checked. After a core reset 40 words into channel 5, the next word
       would be taken as channel 0 sample 0 and all later frames assigned to
       the wrong channel.
     - The frame word carries the channel and the sample index. After a
       reset, an error or a stop the input drops words until channel 0 sample
       0.
     - test=frames (cut frame, sample and channel out of order, rst_n in
       mid-channel, resynchronization on channel 0)
   * - DR-14
     - Medium
     - A core reset after the core has performed a start, but before its
       acknowledge has crossed to reg_clk, leaves the request high. After the
       release the core performs the start again with reset configuration, and
       the configuration writes that follow are ignored.
     - The register side completes a transfer cut by a core reset with
       ABORTED and never repeats it, and holds new requests until the core is
       out of reset. Both resets are at least 100 ns long. The held read data
       has no reset, so a read that the clk side finished just before a core
       reset still returns its data. A request withdrawn by a register port
       reset gets no acknowledge.
     - test=resets (each reset alone and both together at 100 ns, rst_n and
       reg_rst_n in every clk cycle of a transfer and of its return to idle)
   * - DR-15
     - Medium
     - The lane power is shifted and saturated inside the partition, but the
       partition ports carry no shift value, and SHIFT cannot reach the lanes.
       Shifting at the top instead would need the 80-bit lane powers at the
       boundary, 160 pins per partition instead of 64.
     - Partition port ctl_shift[5:0], captured at the pin with the same
       budget as the other control inputs. The top drives it from the value
       of SHIFT taken at start, and it does not change while a pair is in
       flight.
     - test=stall (lane saturation), test=frames (configuration writes while
       running)
   * - DR-16
     - High
     - The lane schedule repeats every four cycles. A pair started 257 cycles
       after the previous one asks the step multiplier for two products in one
       cycle, and one started 258 cycles after it collides in all three
       multipliers. Such gaps follow a wait for the pixel FIFO or a bank.
     - The partition keeps a free-running four-cycle phase and delays the
       reads of each pair by d = 0 to 3 cycles, so that the slot starts of
       consecutive pairs are always a multiple of four cycles apart. A pair
       may start at any spacing of 256 cycles or more, and its reads happen
       at E0 + 3 + d + 4m + w.
     - test=stall (random and bursty pix_ready delays pair starts),
       test=frames (a snapshot slower than a pass makes the next pass wait)
   * - DR-17
     - Medium
     - Seed phasors from the 10-bit table with a truncated index carry a
       small angle error in Sa and Se, which the column recursion raises up
       to the 31st power. The steering phase is off by up to 0.78 rad at the
       last column.
     - The seed phasors use a 12-bit rounded table (cis12, 1,025-entry
       quarter wave). The worst steering error against exact phasors is
       0.091 rad. The FFT twiddles keep the 10-bit table.
     - Self-test of the reference model (steering phase against exact
       phasors), every map of the bench

2 Checks not upheld
===================

The checks in the following table were worked through and showed no fault.

==========================================  ========================================
Check                                       Result
==========================================  ========================================
SRAM read path at the slow corner           About 6.1 ns of the 7.398 ns period
Clock insertion                             3.6 to 4.0 ns estimated, limit 5.1 ns
SRAM input hold                             About one delay cell per pin, 1 to 4%
                                            of cell area
Scan chains                                 Each chain stays in one clock, and the
                                            reset synchronizers are bypassed in
                                            scan_mode
==========================================  ========================================

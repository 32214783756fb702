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
architecture, and DR-15 and DR-16 cover changes made since. The fixes are part
of the Okotoks-BF specification.

The findings are listed in the following table with their severity, their fix
and the testbench run or flow check that covers them.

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
     - test=workload (131,072 cycles per pass, map against the model)
   * - DR-2
     - High
     - Five complex multipliers of four 16 x 16 products each, in a kit
       without a full-adder cell, come to about 900 cells apiece. Two lanes
       then need 25,000 to 28,000 cells per partition, and the outline drawn
       for 19,000 would start at 62 to 70% utilization.
     - The three-product multiply is allowed, LANES is set at the first
       synthesis to come nearest 19,000 cells, and both outlines are derived
       from that synthesis at 52%.
     - First synthesis record, floorplan utilization check in CI
   * - DR-3
     - High
     - With pix_ready low during a streamed pass, a four-word FIFO that holds
       pairs back only when full overflows. A pair's pixels arrive about 256
       cycles plus the pipeline after its start, and the previous pair is still
       in flight at each decision. Six pixels meet four places, and the
       read-modify-write has already replaced their map values.
     - Eight-word FIFO. A pair starts only when the FIFO has room for the
       pixels of the pairs in flight and its own.
     - test=backpressure (pix_ready low for a whole pass, released at random)
   * - DR-4
     - High
     - Snapshots arrive every 90,112 cycles and passes take 131,072. A bank
       swap at a fixed time falls inside a snapshot write about three times in
       ten, and the bank then mixes two snapshots for two passes. A cut frame
       or the first pass after reset reads a bank with no complete snapshot.
     - Each bank is EMPTY, FILLING, FULL or READING. The front end fills only
       an empty bank and marks it full after channel 63, a pass begins only on
       a full bank, and an order error or cut frame discards the snapshot.
     - test=banks, test=framing
   * - DR-5
     - Medium
     - The first integration after reset streams the power-up contents of the
       map stores. After a core reset in mid-map, a receiver that counts words
       stays offset by the pixels already sent.
     - A map-valid flag, cleared by reset and set by the last pass of an
       integration, gates the stream. Bit 31 of the pixel word marks the first
       pixel of each map, and bits 30 to 0 carry the power clamped to 31 bits.
     - test=integration, test=resets (core reset in mid-map)
   * - DR-6
     - Medium
     - Four 32-bit partial powers added into a 32-bit map wrap. Partials of
       0x5000_0000 sum to 0x1_4000_0000, stored as 0x4000_0000. A loud leak then
       shows as a dip. Over eight snapshots, partials of 0x0800_0000 integrate
       to 0.
     - Full-width bin accumulators, a programmed right shift with saturation
       of the lane power, a 34-bit combiner and a saturating map add, with a
       sticky OVERFLOW flag.
     - test=saturation (full-scale source, 16 snapshots)
   * - DR-7
     - Medium
     - A coordinate or geometry write while running changes the row seeds of
       later rows but not the step words Sa and Se. All later pixels of that
       channel are steered wrongly, in this pass and the ones after it. A write
       during seed generation splits one row's seeds.
     - Configuration changes only while stopped. A write while running is
       acknowledged, ignored and flagged, and a start rewrites the phasor
       stores.
     - test=config
   * - DR-8
     - Medium
     - The 85 register port pins do not fit in the 30 um south channel. Only
       nine TopMetal1 tracks fit at the 3.28 um pitch, and on Metal2 and
       Metal4 the nets would fill most of the channel's vertical tracks for
       930 um, because nets in the channel cannot climb to TopMetal1 over the
       partitions.
     - Register port pins on TopMetal1 along about 280 um of the south edge,
       between the south partitions' supply straps, each net rising straight
       north over a partition.
     - Pin placement script, CI check of pin sides and layers, top global
       route without overflow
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
     - test=seeds (phasors at each row start against the model),
       test=workload (spectra against the model)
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
     - test=config (frames sent before configuration and start)
   * - DR-11
     - High
     - When a pass ends and the other bank is not full (cut frame, pause of
       the neighbour), the next pass could read the old bank again. With four
       snapshots per integration the map holds snapshots 1, 1, 2 and 3.
     - A pass waits for a full bank that no pass has read, and each bank is
       read by one pass and then emptied.
     - test=banks (paused source, cut frame during a pass)
   * - DR-12
     - Medium
     - Map-valid stays set across a stop and a start. A restart then streams a
       map that holds only part of its snapshots, or pixels of two
       integrations, with a normal first-pixel marker.
     - Start clears map-valid. The first pair of an integration copies it into
       the stream enable of that pass and clears it, and the last pair of the
       integration sets it.
     - test=integration (stop in the first and second pass of a four-snapshot
       integration, then start)
   * - DR-13
     - High
     - Without a defined frame word the channel order and cut frames cannot be
       checked. After a core reset 40 words into channel 5, the next word
       would be taken as channel 0 sample 0 and all later frames assigned to
       the wrong channel.
     - The frame word carries the channel and the sample index. After a
       reset, an error or a stop the input drops words until channel 0 sample
       0.
     - test=resets (core reset in mid-frame), test=framing
   * - DR-14
     - Medium
     - A core reset after the core has performed a start, but before its
       acknowledge has crossed to reg_clk, leaves the request high. After the
       release the core performs the start again with reset configuration, and
       the configuration writes that follow are ignored.
     - The register side completes a transfer cut by a core reset with
       ABORTED and never repeats it, and holds new requests until the core is
       out of reset. Both resets are at least 100 ns long.
     - test=resets (each reset alone and together, in each cycle of a
       transfer, at 100 ns)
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
     - test=saturation (shift 0 and 63), test=config (SHIFT written while
       running and after a stop)
   * - DR-16
     - High
     - The lane schedule repeats every four cycles. A pair started 257 cycles
       after the previous one asks the step multiplier for two products in one
       cycle, and one started 258 cycles after it collides in all three
       multipliers. Such gaps follow a wait for the pixel FIFO or a bank.
     - The partition keeps a free-running four-cycle phase and delays each
       pair's read data by zero to three cycles, so that the slot starts of
       consecutive pairs are always a multiple of four cycles apart. The read
       edges stay where they are.
     - test=backpressure (random release of pix_ready), test=banks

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

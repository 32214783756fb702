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
architecture, and DR-15 to DR-17 cover changes made since. The fixes of DR-1
to DR-17 are part of the Okotoks-BF specification. DR-18 to DR-21 cover the
clock plan of section 11, DR-22 and DR-23 the monitor corridor of section 10.2,
DR-24 the antenna rule at the partition pins of section 10.3, and DR-25 to
DR-30 the clock trees of release 1.1 (section 11.2), from a review of the
changed clock plan against the requirements. DR-31 to DR-38 cover release
1.2's clock-path slew, spare cells and diodes beside far gates (sections
10.4, 11 and 14), from a review of those changes against the requirements. The fixes of
DR-20, DR-22, DR-24, DR-25, DR-28, DR-29 and DR-30 are in the specification
as changed, and DR-23's wire across the corridor is a bad case of make
check-monitor-bad. DR-19's legs are built round the coordinate store in
release 1.1 (R30), and DR-27's repeaters and clock-path limit in release
1.2 (R45). Those of DR-18 and DR-26 are not built, and their rows name the
check that bounds them; DR-28's check closes once DR-19's legs are built
(R30). The fixes of DR-31 to DR-38 are built in release 1.2 (R45), except
DR-34, whose column of rows is built in R52. DR-39 and DR-40 cover the
register port's reset alone (specification 5.7 and 8.2), DR-41 the clock
nets across the stores (specification 11.2), DR-42 and DR-43 the top ECO's
antenna margin and its hold on rerouted SRAM nets (specification 10.4 and
11.3), DR-44 the partition's fill on the top metals (specification
10.1), and DR-45 the top's clock buffers without load and its late repair
(specification 11.1).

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
       out of reset. Both resets are at least 100 ns and at least five
       reg_clk periods long. The held read data has no reset, so a read that
       the clk side finished just before a core reset still returns its data.
       A request withdrawn by a register port reset gets no acknowledge.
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
       quarter wave). The steering error against exact phasors stays below
       0.1 rad over the full ranges of the coordinates and the geometry. The
       FFT twiddles keep the 10-bit table.
     - Self-test of the reference model (steering phase against exact
       phasors), every map of the bench
   * - DR-18
     - High
     - The clock slew rule reads only the clock sinks, on estimated wires.
       The clk port drives the branch root over about 1,300 um of unbuffered
       wire, which has an RC of about 0.6 ns on the flow's clock wire
       estimate (about 2.5 ohm and 0.145 fF per um), so the root buffer's
       input sees about 0.5 ns of slew. Each pin buffer's input at the end of
       a 608.5 um leg sees about 0.14 ns. A sink 920 um from its driver gets
       a buffer beside it, which leaves the 920 um wire in place (about
       0.27 ns at the new buffer's input) and moves the violation to a pin
       that is not a sink. None of these pins is read, and section 11.3 has
       no routed clock slew figure, so the clock slew check of sign-off can
       fail while the clock stage passes.
     - Drive the branch from a buffer at the clk port, with repeaters about
       every 300 um to the root. Place a sink's added buffer where it splits
       the long wire into runs under about 300 um, not beside the sink. The
       clock stage and the routed flat check read the slew at every pin of
       the clock tree (buffer, delay stage, clock gate and mux inputs as well
       as the sinks) at the three corners in both modes and fail over the
       limit. Section 11.3 gives the routed worst pin.
     - signoff electrical (every pin of the clock tree against Liberty's
       slew and load limits, extracted, slow corner) and clocks (sink slew at
       the typical corner) pass in R13 and R15. The buffered port run and the
       split placement of sink buffers are not built.
   * - DR-19
     - Medium
     - The four legs are matched only in placement. The coordinate store
       (784.48 x 64.36 um, on the vertical centre line in the south half of
       the band) spans x 908 to 1,693 um and lies across both south legs (x
       1,180.32 and 1,420.56 um), while the north legs are clear of macros.
       Routed around it, each south leg grows by about 544 um, which delays
       u_part0 and u_part1 by about 0.06 ns on Metal4 and 0.17 ns on the
       clock wire estimate. The placed-wire estimate (pins 3 ps apart) cannot
       show this, and the centring is applied only on that estimate. The
       routed skew of 0.64 ns, with the top's own 0.50 ns and the partitions'
       0.32 ns, already puts the two centres about 0.23 ns apart instead of
       0.039 ns, so a further 0.06 ns on the late side breaks 0.7 ns.
     - Route the four legs before the signal route as fixed wires of equal
       length on one layer pair, either over the coordinate store on the
       same layers for both south legs or around it for all four legs.
       Centre the stages again on the extracted routed database, and hold
       the four pin arrivals within 10 ps and the two centres within half a
       stage in the flat clock report.
     - Flat clock report: the partition clk pins arrive 0.12 ns apart on
       the routed top of R13 and 0.14 ns apart in R15 (0.81 to 0.95 ns), and
       the five-block skew is 0.573 ns and 0.667 ns. Routed equal legs are
       not built, so the clock stage's matching holds on placed wires only,
       and the skew margin of R15 is 0.033 ns. R16, R15's flow with the
       fixes of its misses, failed at 0.789 ns. R17 estimates clock wires
       with figures fitted to the routed R15 top and passes at 0.684 ns with
       0.016 ns in hand; the partition pins now lie within the top's own
       spread, which sets both ends, and its latest flops (u_reg_core and the
       coordinate register interface) come out up to 0.33 ns later than the
       clock stage's estimate (runs/r17_release.rst, section 3). Routing
       the clock nets on Metal4 and Metal5 alone gave 0.756 ns (trial R19),
       so it was not taken. Top clock repeaters every 300 um gave 0.643 ns
       but -0.304 ns of setup at the map integrator (trial R20), which needs
       its repair on that tree first. With the trees of release 1.1 the
       south legs routed 1,210 and 1,253 um against 618 and 764 um for the
       north legs, and the south pins came 0.12 ns late (trial R29). Fixed
       in R30 by the second way: the clock stage moves all four legs' turns
       out beyond the coordinate store, by the same distance either side of
       the centre line (specification, section 11.1), so each leg is the
       same L once routed. The flat clock report of R30 has the four pins at
       0.877 to 0.894 ns and the five-block skew at 0.574 ns, and make
       clock-estimate closes the four pins within +0.033 ns of the mean
       shift (runs/r30_release11.rst, section 2). The legs are not fixed
       wires and the stages are centred on the estimate, not on the routed
       database.
   * - DR-20
     - Low
     - The stop window is half a nominal stage (0.06 ns), while a stage's
       delay depends on its place and load. A branch stage that drives both
       120.12 um runs and two buf_16 inputs, and a stage that drives the
       root of the top's tree, can each take about 0.14 ns. With the centres
       0.075 ns apart, a stage on one side leaves them 0.065 ns apart the
       other way, a stage on the other side restores 0.075 ns, and the loop
       never meets the window. Each round adds about 0.14 ns to every sink,
       so about nine rounds use up the 1.34 ns of insertion margin.
     - Compute the stage count once from the offset and the delay of the
       stage measured in its place, and put all stages on one side. Time
       once more and accept a residual of up to half the measured stage
       delay. Any other outcome stops the clock stage with an error.
     - The stages stop once one has carried a side past the other, so they
       never alternate, and more than 16 stop the flow (FLW-0095). Clock
       stage log of R13: two stages, one side, 0.039 ns apart.
   * - DR-21
     - Medium
     - The interface budgets are against clk at its port, but every top flop
       is clocked 3.12 to 3.76 ns after the port edge (routed, slow corner),
       which includes the 0.24 ns of the two stages now placed ahead of the
       top's tree. frame_ready, pix_valid and pix_data must reach their pins
       4.178 ns after the edge (7.398 ns less the 3.0 ns budget and 0.22 ns
       of uncertainty), which leaves a flop on the latest sink about 0.42 ns
       for its clock-to-output delay and the wire to the edge. Each further
       stage takes 0.12 ns more. The clock plan gives the chip team no
       latency target for the clk port and no insertion at the fast corner,
       and the stage count, and with it the block's insertion, is decided
       again in every build.
     - State the clk port latency target in section 11.3 as the mean and
       range of the insertion at the slow and fast corners from the routed
       flat run, and refer the interface budgets to it. Keep the top's
       insertion fixed by centring with branch stages only, which the faster
       buffered port run of DR-18 allows, and list the margin of each
       interface path at both corners.
     - No fault: the port budgets count from the mean clock arrival at the
       registers (section 9), not from the port edge. signoff slack and sdc
       in R15. The chip's latency target is given from the release run in
       the integration notes, section 6.4.
   * - DR-22
     - Medium
     - The corridor meets the keep-out only in an 11.52 um window at the
       middle of its north edge, on Metal2 and Metal4, with the TopMetal1
       landing 10 um deep. A 160 x 160 um monitor fills the keep-out and
       leaves no room inside it to route to the window, and outside it every
       layer below TopMetal1 belongs to the top. A monitor with its pins on
       another edge, or spread along the north edge (ten pins at a 5 um pitch
       take 45 um), cannot be connected without changing the block. Neither
       section 10.2 nor the hand-off views state where the monitor's pins
       must lie.
     - State the monitor's connection window in section 10.2 and in the
       hand-off table. Its signal pins lie on Metal2 or Metal4 on its north
       edge within x 1,294.56 to 1,306.08 um, and its supply pins on Metal5
       under the TopMetal1 landing (y 2,067.73 to 2,077.73 um). The stand-in
       carries pins only there. If the monitor cannot be held to this, open
       a strip along the whole north edge of the keep-out on Metal2 to
       Metal4 that joins the corridor.
     - Fixed: the pin window is stated in section 10.2 and in the
       integration notes, section 4.3, and the stand-in's pins lie in it.
       make check-monitor failed in R15 on metal fill in the corridor, which
       the fill step clears since; it passes in R16 and R17 with no shape in
       the way of any of the six pins.
   * - DR-23
     - Low
     - make check-monitor-bad moves the stand-in 20 um east, which puts 20 um
       of it over top cells, so it fails on that overlap alone. The clause
       for a pin without a free reserved path to the die edge has never been
       seen to fail. A top Metal4 wire left in the corridor (six such nets
       had to move aside) would pass the check, and the chip's monitor wire
       would short to it.
     - Add a bad case that leaves the stand-in in place and puts one Metal4
       wire across the corridor in the channel part, and one in which a
       stand-in pin lies outside the window. check-monitor must fail on
       each.
     - make check-monitor-bad must fail on the pin clause of its supply and
       signal pins (pin_VDD_MON, pin_mon_clk) as well as the overlap, and,
       with the stand-in in place and a top Metal4 wire added across the
       corridor 40 um north of the keep-out (tests/cases/bad_corridor.tcl),
       on the two Metal4 pins naming that net while the other pins and the
       overlap pass. Both cases fail as required in R16 and R17. A stand-in
       pin outside the window has no bad input.
   * - DR-24
     - High
     - The kit's metal antenna rule is cumulative (an area ratio of 200
       summed from Metal1 up to the layer being formed). The abstract gives
       the partition's gates at the pin layer only and carries no
       ANTENNAMAXAREACAR, so the top's check sees neither the ratio that a
       partition net builds below the pin layer nor the partition's own
       wires above a Metal2 pin. Each level passing alone does not bound the
       sum. A scan_in pin without a diode whose first chain flop lies 100 um
       away carries 0.181 um² of gate and 20 um² of Metal2 and Metal3 in the
       partition (ratio 110) and passes there. A top repeater 90 um from the
       pin adds 18 um² on Metal4 and above (ratio 99), which passes at the
       top, so no diode is placed. The flat net reaches about 210, and
       neither check sees it now that the 528 boundary diodes are gone.
     - The partition's own repair puts a diode at the pin flop of every
       input net that has none (81 of the 97), and the abstract then carries
       a diode's diffusion on every input. A 2.015 um² diode raises the
       cumulative limit to about 40,000. This takes 324 diodes in the four
       partitions against the 528 removed at the top.
     - The kit's antenna deck, changed to count a diode only where it
       protects, on the flat top GDS of R13: 15 partition inputs at ratios
       of 200 to 295 and three top nets at 212 to 256. The top puts a diode
       at each partition input again (388). On the GDS of R15 the same deck
       marks 21 gates at 200 to 623, three of them partition inputs (205 to
       332) and the worst (623) at two top buffers that u_part2's
       scan_out[0] and scan_out[1] drive over about 650 um of Metal4. Eleven
       partition inputs had lost their diode to the route stage's hold
       repair, which put a delay cell between the diode and the pin. The top
       now places the diodes at the partition inputs after that repair and
       again in the ECO, and a diode beside each top gate more than 100 um
       from the partition output that drives it (R17). A copy of the deck
       written again for R16 and R17 marks 4 gates at 200.2 to 203.1 in
       each, one net inside the partition and one at the top; the earlier
       copy and the R15 GDS were not kept, so the two decks were not
       compared on one layout. The partition's own pin diodes are not built.
       Open.
   * - DR-25
     - High
     - At 300 um between repeaters the top's 139 reg_clk flops lie within
       one span (312 by 109 um), so the tree builder hangs all 32 leaf
       buffers on its root. clkbuf_0_reg_clk (sg13g2_buf_8) then drives 32
       loads against the kit's fanout limit of 8: report_check_types
       -max_fanout on the routed top of that build reads
       "clkbuf_0_reg_clk/X 8 32 -24 (VIOLATED)", which signoff's electrical
       check fails.
     - After the tree the clock stage splits the loads of any clock driver
       with more than eight by location, behind a sg13g2_buf_8 at each
       group's centre, and fails if one remains (flow/clock_fanout.tcl,
       section 11.2).
     - Clock stage log of R25 (FLW-0046, FLW-0048); signoff electrical
       (fanout) at okotoks_bf in R25.
   * - DR-26
     - Medium
     - The tree builder's macro clustering is left at its defaults, so the
       SRAM clock pins hang on a separate tree up to 1,400 um from their
       driver and get a buffer beside the pin after the tree is balanced.
       The SRAMs then come last in each partition: in R17 u_part0's flops
       end at 2.948 ns and its SRAM pins at 3.097 ns, which takes the
       partition's spread from 0.317 to 0.466 ns.
     - Macro clustering of one and two pins within 50 um was tried on the
       placed partition and gave the same arrivals as the defaults, so it is
       not set. The SRAM pins keep their own buffer, and the flat clock
       report gives them apart from the flops in every block.
     - make clock-report, per-block flop and SRAM rows (R25). Open.
   * - DR-27
     - Medium
     - The clock stage's slew rule reads only the sinks. The partition's
       clk pin runs 851 um to its root with no repeater (0.311 ns at the
       root's input, slow corner, estimate), and the top's clk port runs
       1,312 um to the branch root (0.363 ns).
     - Release 1.2 sets a clock-path limit of 0.15 ns in both levels'
       constraints, puts a chain of sg13g2_buf_16 repeaters from each clock
       port ahead of the tree builder, repairs every clock net over 0.135 ns
       after the tree, and sizes the top's clock drivers again on signoff's
       extraction in its ECO (section 11.1).
     - make clock-path-slew-partition and clock-path-slew-top at every
       corner and mode (R45). Closed for the partition and the top's clk in R45; at the top 3 pins stay over the limit and reg_clk's port run is DR-34.
   * - DR-28
     - Medium
     - The clock stage centres the partition branch on one mean wire figure
       for the trunk (0.348 ohm/um), but the planned trunk layers differed
       53 times in resistance (Metal5 0.684 ohm/um, TopMetal1
       0.0128 ohm/um). The run from the clk port to the branch root is
       horizontal, on Metal5, and the legs vertical. With each run at its
       own layer's figure the partition pins move by about 0.06 ns, the
       whole of the centring window.
     - Trunk wires are estimated by direction with each layer's own figures
       at both levels (flow/LEVEL/layer_rc.tcl, section 11.2).
     - make clock-estimate, partition clk pins group: +0.092 ns in R25 and
       +0.114 ns against the 0.08 ns tolerance in R28, most of it the south
       legs' detour round the coordinate store (DR-19); +0.033 ns in R30,
       with the legs built round the store. Closed in R30.
   * - DR-29
     - High
     - The clock plan's figures in section 11.3 were those of release 1.0's
       tree, and the one routed run of a 300 um top tree (R20) failed flat
       setup by 0.304 ns at map_overflow and the map integrator's store data.
       On the placed top the map stores' clock pins come up to 0.32 ns after
       the integrator's capture flops, and the ECO's repair, timed on the
       flow's nominal extraction, had passed those paths by 0.3 ns.
     - The top's ECO times the routed base layout on signoff's own slow and
       fast extraction and repairs setup to 0.15 ns (section 11.2, R21: flat
       setup +0.202 ns). Section 11.3 gives the figures of R30.
     - make flat-timing (R25).
   * - DR-30
     - Low
     - Section 11.1 still gave release 1.0's clock wire figure (1.02 ohm/um)
       and the partition insertion of an older view, section 11.2 said that
       the leaves take the trunk's figure (the estimator gives the clock
       figure to the trunk only), and counted 2,813 partition sinks against
       2,814 in the clock slew report.
     - The text is corrected.
     - Review of sections 11.1 to 11.3.

   * - DR-31
     - High
     - With the clk entry chain, the net that the top's clock stage centres
       on is driven by the last entry repeater. The late-side delay stage
       took every pin of that net but the branch root as its loads, the
       repeater's output among them, so the stage net got two drivers and
       the branch root and the stage's input none.
     - The late-side stage takes only the net's input pins
       (flow/okotoks_bf/clock.tcl).
     - Top clock stage log of R40 (FLW-0094, one tree stage); signoff lvs
       and routing at okotoks_bf (R40).
   * - DR-32
     - High
     - After the partition's clock stage its flops spread over 0.80 ns on
       the slow estimate (2.548 to 3.346 ns): the tree builder padded the
       538 free flops and the four SRAMs with delay chains of 15 and 22
       stages against its estimate of the gated lane tree, whose gate drove
       its root over 766 um until the slew repair buffered it. The
       partition had no trim or balance.
     - Both levels trim the tree builder's chains against the sinks that no
       chain feeds, SRAM clock pins included, then delay early clock gates
       and balance early leaves (section 11.1). On the trial partition the
       flops come within 0.18 ns and the SRAMs 0.04 ns after them.
     - make clock-report and the five-block skew of R40.
   * - DR-33
     - Medium
     - The slew repair's repeater for a net's far loads delays them against
       the near loads of the same net (0.17 ns on 16 sinks of one trial
       partition net), and the partition never rebalanced them.
     - The repair now takes a larger driver before it adds a repeater, which
       moves all loads of the net alike, and both levels balance early
       leaves after it (section 11.1).
     - Clock stage logs of R40 (FLW-0009); make clock-report (R40).
   * - DR-34
     - High
     - The final clock slew measurement reports reg_clk's run from its pin
       to its first repeater apart and does not judge it: in the trial the
       pin read 0.323 ns and the first repeater's input 0.351 ns at the slow
       corner on the estimate. The six entry repeaters planned along the
       channel had no row and were all legalized into the band.
     - A column of rows up the channel between u_part0 and u_part1, fed by
       a TopMetal1 pair at its east end, takes reg_clk's entry chain from
       10 um above the core edge, one repeater every 200 um, so that the
       port drives about 30 um (specification 10.2 and 11.1). The rows are
       left out of placement, so the band's logic stays in the band. Both
       the clock stage's check and the final measurement judge the port's
       run with every other pin.
     - make clock-path-slew-top, clock-path-slew-bad (the top held to
       0.01 ns must list reg_clk and its first repeater).
   * - DR-35
     - High
     - The spare flops' tied clock pins are unclocked register pins, so the
       flow's check_setup -no_clock in make check-place failed on every
       level with spares (51 in the partition).
     - check_place judges unclocked registers itself and leaves out only
       the dont_touch spare flops. signoff's constrained check passes them
       (early run on the partition's placed database).
     - make check-place in CI.
   * - DR-36
     - Low
     - check_spares walked each scan chain back only through buffers and
       stopped at the first hold cell (126 of the partition's 2,809 scan
       flops reached in R30), so a spare behind a hold cell went unseen.
     - The walk passes hold cells, and the scan shift check fails where a
       spare flop lies on a chain.
     - make spares-partition, spares-top, scan-shift-partition and
       scan-shift-top (R40).
   * - DR-37
     - Low
     - The final clock slew measurement did not check that the extraction
       annotates the clock nets, so a stale or foreign SPEF read optimistic
       slews and passed.
     - It fails on any clock net left unannotated or partly annotated.
     - make clock-path-slew-bad, on the top's extraction (606 nets).
   * - DR-38
     - Low
     - Section 11.1 placed the late-side delay stages beside the clk port and
       ran reg_clk over u_part0 and the entry chain to the sinks' centre;
       section 14 gave group areas of 245 and 142 um² (223.2 and 137.9 as
       built), the cover order as least crowded first and no figures table;
       clock_balance.tcl still said four rounds.
     - The text is corrected.
     - Review of sections 11 and 14.
   * - DR-39
     - Medium
     - After a register port reset alone, the core-reset synchronizer on the
       reg_clk side restarts from 0. A PORT_STATUS read served in its first
       two edges returned CORE_RESET = 1 while the core ran.
     - A second two-flop chain on the port reset holds every request,
       PORT_STATUS included, until the synchronizer has sampled the core
       (specification 5.7).
     - test=resets (PORT_STATUS as the first access after three port resets
       alone, at three phases of reg_clk).
   * - DR-40
     - High
     - A register port reset cleared the held address, write flag and data
       while the clk side's synchronized request was still 1. A clk edge among
       the clears could decode a mix of old and cleared bits and write a
       coordinate word into GEOM_V, with no flag.
     - The transfer words have no reset and load only when a request is
       raised, so the clk side takes the whole transfer or none
       (specification 5.7).
     - make reg-crossing, with the old reset of the words as its bad case
       (make reg-crossing-bad).
   * - DR-41
     - Medium
     - The top's clock stage judged clock nets on the placed estimate, but
       the router takes a clock net that crosses a store from south to north
       round the store's end. In trial R46 twelve such nets routed 1.8 to 6.2
       times their bounding box, and 8 pins read up to 0.271 ns once
       extracted, against the 0.15 ns limit.
     - Loads across a store move to a nearby driver of the same tree, or to
       a copy of their driver beside the store's end on the driver's input,
       so that they keep their number of stages, and a driver whose loads
       all lie across the store moves there (specification 11.2).
     - make clock-path-slew-top on signoff's extraction of the release run,
       make clock-report for the five-block skew.
   * - DR-42
     - Medium
     - check_antennas and the router's repair pass a gate at up to the
       rule's 200 and leave out the gate's own Metal1, which the kit's deck
       counts. One top gate read 199.31 there and 200.3 under the strict
       deck in R48, and 17 more lay over 180.
     - The top's ECO puts a diode beside each gate pin over 180 on some
       layer with no diode within 30 um, and routes those nets again
       (specification 10.4).
     - make antenna-strict-top on the release run.
   * - DR-43
     - Low
     - The top's ECO chose its hold pins on the extracted wires, then
       resized a driver for slew and routed its net again. The shorter wire
       gave four SRAM address pins a faster slew and a longer hold time:
       u_map_store0's A_ADDR[0], read at +0.10 ns in the session, ended at
       +0.012 ns in R48's flat timing, against the +0.02 ns target.
     - Each SRAM input on a net of a new or resized cell with under 0.2 ns
       of hold gets a delay cell as well (specification 11.3).
     - make flat-timing on the release run.
   * - DR-44
     - High
     - The partition's fill rules leave out TopMetal1 and TopMetal2, but
       the platform's configuration sets FILL_CONFIG after the design's, so
       every partition GDS held TopMetal1 and TopMetal2 fill that its
       abstract does not show. In the top's GDS that fill overlapped and
       crowded the top's own fill and straps and broke TM1Fil.a, a1, b and
       c and TM2Fil.a, a1, b and c, which signoff's drc at the top, the
       main deck on tiles, did not report.
     - The partition's FILL_CONFIG goes on the flow's command line
       (specification 10.1). The kit's main and maximal decks run on the
       fill and top metal layers of each final GDS, and the partition's
       must hold no TopMetal1 or TopMetal2 fill.
     - make fill-drc-top, fill-drc-partition, fill-drc-bad.
   * - DR-45
     - Medium
     - The top's clock stage moved every load of some clock buffers to
       other drivers (R52: five buffers left driving nothing, with no wire
       for signoff's extraction to annotate), and its final slew repair,
       which came after the balance stages and only added buffers, put two
       repeaters ahead of one trunk net's 267 flops, 0.3 ns after the
       median. The FFT's first store, which no balance stage looked at,
       came earliest of all clock pins. The top's flops spread over
       0.545 ns and the five-block skew was 0.675 ns, against release
       1.1's 0.60 ns target.
     - A clock buffer left without load is removed with its net, the
       final repair resizes first and gives far loads a copy of their
       driver on its own input rather than a repeater, an early SRAM gets
       a stage ahead of its clock pins, and the partition branch is centred
       on the top's tree as it routes (specification 11.1). Built in R57:
       five-block skew 0.513 ns, every clock net annotated.
     - make clock-path-slew-top (annotation), make clock-report and make
       clock-estimate on the release run.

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
Five-block skew, clock stage estimate       The partitions at 2.956 to 3.283 ns (pin
                                            plus insertion) lie inside the top's
                                            2.939 to 3.380 ns, so the skew is the
                                            top's own 0.44 ns, and the centres are
                                            0.040 ns apart
Five-block skew, routed                     0.64 ns at the slow corner and 0.27 ns
                                            at the fast corner against 0.7 ns. The
                                            margin is taken up in DR-19
Branch geometry                             The root lies at the centre of the four
                                            clk pins, 120.12 um from each corner and
                                            616.54 um from each pin row. The north
                                            legs pass 40.24 um west and east of the
                                            keep-out
Insertion with the delay stages             3.12 to 3.76 ns routed against 5.1 ns,
                                            of which the partitions take at most
                                            2.008 ns
Hold between top and partitions             The two stages move every top capture
                                            0.24 ns later at the slow corner, which
                                            the partition-to-top paths absorb. The
                                            partition budgets' 0 ns minimum is
                                            referred to the partition's mean clock,
                                            which the stages do not move, and the
                                            flat run's worst hold is +0.033 ns at
                                            the fast corner
Clock slew threshold on estimates           0.120 ns plus 20% for extraction is
                                            0.144 ns, under the 150 ps limit, and
                                            the slow corner is among the three read
Corridor width                              Three spacings of 1.64 um and two wires
                                            of 3.28 um take 11.48 um of the
                                            11.52 um, at the kit's TopMetal1 width
                                            and spacing of 1.64 um. 11.52 um holds
                                            24 tracks at the 0.48 um Metal2 and
                                            Metal4 pitch
Corridor against the partitions             The corridor lies 9.12 and 9.36 um from
                                            u_part2 and u_part3, clear of their
                                            TopMetal1 straps, and between their pin
                                            groups (ending near x 1,255 um and
                                            starting near x 1,345 um), so no pin
                                            column is lost
Corridor against channel and band routing   No top wire, clock or reset runs in the
                                            north channel, and the north clock legs
                                            pass at x 1,180.32 and 1,420.56 um. The
                                            band keeps its 78 Metal3 and 82 Metal5
                                            crossings, and the 42 vertical nets that
                                            move aside keep the rest of the 228 um
                                            band part
Monitor fit                                 A 160 x 160 um monitor fills the
                                            keep-out exactly, centred at
                                            x 1,300.56 um on the die's centre line,
                                            with the 11.52 x 10 um TopMetal1
                                            landing inside its north edge
Keep-out position                           A quarter of the 1,232.28 um band north
                                            of the die centre gives y 1,917.73 to
                                            2,077.73 um and 228.07 um to the north
                                            partitions
Antenna pin counts                          97 inputs with gate area (98 less
                                            scan_mode) and 35 outputs make the 132
                                            pins with partial metal, of the 133
                                            signal pins
Antenna on partition output nets            The driver's diffusion joins at the pin
                                            layer, and the top checks its own gates
                                            below that layer as unprotected
==========================================  ========================================

The corridor's crossing of the power ring in the north margin was not
checked, because the specification does not give the ring's layers.

======================
Okotoks-BF interface
======================

1 Ports
=======

Okotoks-BF has three functional interfaces. The frame input on the west edge
takes microphone frames from the capture neighbour, the pixel stream on the
east edge delivers power maps, and the register port on the south edge gives
access to control, status and configuration. Each input is captured by a flop
near its pin, and each output comes from a flop.

The top ports are listed in the following table. A budget is the external
delay against the named clock at its port, as minimum and maximum. For an input
it is the time after the clock edge at which the value is valid, and for an
output the time that the receiver needs before the next edge.

===========  ===  =====  ====  ========  ===============  ==========================
Port         Dir  Width  Edge  Clock     Budget           During its reset
===========  ===  =====  ====  ========  ===============  ==========================
clk          in   1      W     clk       clock pin
rst_n        in   1      W     none      asynchronous
frame_valid  in   1      W     clk       0 to 3.3 ns
frame_data   in   32     W     clk       0 to 3.3 ns
frame_ready  out  1      W     clk       0 to 3.0 ns      0
pix_valid    out  1      E     clk       0 to 3.0 ns      0
pix_data     out  32     E     clk       0 to 3.0 ns      undefined
pix_ready    in   1      E     clk       0 to 3.3 ns
reg_clk      in   1      S     reg_clk   clock pin
reg_rst_n    in   1      S     none      asynchronous
reg_req      in   1      S     reg_clk   0 to 9.0 ns
reg_write    in   1      S     reg_clk   0 to 9.0 ns
reg_addr     in   16     S     reg_clk   0 to 9.0 ns
reg_wdata    in   32     S     reg_clk   0 to 9.0 ns
reg_ack      out  1      S     reg_clk   0 to 9.0 ns      0
reg_rdata    out  32     S     reg_clk   0 to 9.0 ns      undefined
scan_mode    in   1      W     none      static
scan_en      in   1      W     none      static
scan_in      in   11     W     both      0 to 3.3 ns
scan_out     out  11     W     both      0 to 3.0 ns
===========  ===  =====  ====  ========  ===============  ==========================

The reset of frame_ready, pix_valid and pix_data is rst_n, and that of reg_ack
and reg_rdata is reg_rst_n. clk and rst_n enter on the west edge at the height
of the centre of the band that holds the top logic. The 85 register port pins
are on TopMetal1 along 335 um of the south edge, centred on the vertical centre
line, on the free tracks between the supply straps of the south partitions.
The scan budgets apply in mode shift, against clk for chains 0 to 9 and
against reg_clk for chain 10. The frame, pixel and register budgets apply in
mode func.

2 Clocks and resets
===================

The two clocks have the periods of the following table in the two modes.

=========  ==========  ==========  =========================================
Clock      func        shift       Notes
=========  ==========  ==========  =========================================
clk        7.398 ns    40 ns       135.168 MHz core clock
reg_clk    20 ns       40 ns       Asynchronous to clk
=========  ==========  ==========  =========================================

In mode func scan_mode and scan_en are 0, and in mode shift both are 1.

rst_n resets the core and reg_rst_n the register port. Both are active low,
may be asserted and released at any time without relation to either clock, and
must be held for at least 100 ns and at least five reg_clk periods. The
reasons for this length are given in the Okotoks-BF specification, section 8.3.
The two resets may overlap in any way.

No port accepts a transfer while the logic behind it is in reset. During
rst_n, frame_ready and pix_valid are 0, and new register requests other than
those to PORT_STATUS are held without an acknowledge. During reg_rst_n, reg_ack is 0
and reg_req is ignored. The effects of each reset alone are listed in the
following table.

==============================  =======================================  =====================================
Item                            rst_n alone                              reg_rst_n alone
==============================  =======================================  =====================================
Frame input                     Not taken. A snapshot in progress is     Not affected
                                lost
Pixel stream                    A word offered and not taken is          Not affected
                                withdrawn. The map in progress ends
Register transfer               See section 5.2                          See section 5.2
Registers at 0x0000 to 0x001C   Return to their reset values, and the    Not affected
                                block is stopped
Coordinate store                Kept                                     Not affected
PORT_STATUS                     Not affected (CORE_RESET reads 1)        ABORTED cleared
==============================  =======================================  =====================================

After a core reset the block is stopped. frame_ready stays 0 until a start, and
no map streams until a full integration has completed after that start.
SNAPSHOTS, SHIFT and the geometry must be written again before the start. The
coordinate store keeps its contents.

3 Frame input
=============

3.1 Handshake
-------------

A frame word is taken at each rising edge of clk at which frame_valid and
frame_ready are both 1. frame_ready can fall in any cycle without a transfer.
The neighbour may change frame_valid and frame_data at any time, because a word
counts only when it is taken. The block can take a word in each cycle while
it loads a channel pair, except that the last word of the pair can wait one
cycle (section 3.3).

3.2 Frame word
--------------

Each frame word carries one sample and its place in the snapshot, in the
fields of the following table.

========  ====================  ==============================================
Bits      Field                 Values
========  ====================  ==============================================
[15:0]    Sample                Signed 16-bit
[21:16]   Channel               0 to 63
[28:22]   Sample index          0 to 127
[31:29]   Unused                Ignored
========  ====================  ==============================================

A snapshot is 8,192 words in the order channel 0 samples 0 to 127, channel 1
samples 0 to 127, and so on to channel 63 sample 127.

3.3 Acceptance
--------------

frame_ready is 0 in the following cases.

- CONTROL.RUN is 0, or a start is pending, and for 8 cycles after the start
  has emptied both banks.
- rst_n is asserted.
- The block is transforming a channel pair. frame_ready is 0 for exactly 507
  cycles, from the cycle after sample 127 of an odd channel is taken until the
  pair's bins are written, so the next word can be taken 508 cycles after that
  sample. After channel 63 it is 0 for 516 cycles, and longer if no bank is
  empty then. Neither length depends on the pixel port or on the traffic at
  the coordinate store.
- The next word expected is sample 127 of an odd channel. frame_ready is then
  0 in every second cycle, one cycle at a time, so that no word can follow the
  last word of the pair before its transform. This includes the cycle after a
  word out of order is taken in that position.
- The block waits for the start of a snapshot and has no empty bank, and for
  two cycles after a bank becomes empty. This holds the neighbour off while
  both banks hold snapshots that no pass has finished with.

In all remaining cycles in which the block loads a snapshot, or waits for the
start of one with an empty bank, frame_ready is 1.

A snapshot sent with a word in every cycle in which frame_ready is 1 takes
24,420 cycles from the edge at which channel 0 sample 0 is taken to the edge
at which its bank is full (STATUS.BANK0_FULL or BANK1_FULL). No snapshot is
faster, and a slower neighbour makes it longer.

While it waits for the start of a snapshot, the block takes and drops any
word other than channel 0 sample 0. A snapshot begins with the first word of
channel 0 sample 0 taken after a start, a core reset, an error or a completed
snapshot. A word that breaks the order of section 3.2, including a new channel
0 sample 0 inside a snapshot, sets STATUS.FRAME_ERROR and discards the snapshot.
That word is then handled as a possible start. A snapshot cut by a stop is
discarded without FRAME_ERROR.

The block uses one complete snapshot per pass, about 515 per second in the
built design with one lane per partition (about 1,031 with two lanes, which the
RTL supports but which is not built). The neighbour produces 1,500 per second
and is held off for the others.

4 Pixel stream
==============

4.1 Handshake
-------------

A pixel word is taken at each rising edge of clk at which pix_valid and
pix_ready are both 1. pix_valid and pix_data come from flops. Once pix_valid is
1, it stays 1 and pix_data stays unchanged until the word is taken. A core
reset is the only exception, and it withdraws the word. pix_ready enables the
output register directly, as in a standard register slice, so back-to-back
words transfer at one per cycle while pix_ready is 1. pix_ready can change in
any cycle. pix_data is defined only while pix_valid is 1.

4.2 Pixel word
--------------

Each pixel word holds the fields of the following table.

========  ====================  ==============================================
Bits      Field                 Values
========  ====================  ==============================================
[31]      First                 1 for pixel (0, 0) of a map, 0 otherwise
[30:0]    Power                 Map value M clamped to 2^31 - 1
========  ====================  ==============================================

4.3 Maps
--------

A map is 1,024 words in raster order, row 0 columns 0 to 31, then row 1, and
so on to row 31. The map of one integration streams during the first pass of
the next integration, at one word per 256 cycles in the built design (two with
two lanes). Nothing streams during the first integration after a start.
After a core reset, or a stop and a new start, the first map therefore streams
during the second integration.

A map can end before its 1,024th word when the block is stopped or reset
during it. The next map begins with First = 1, and a receiver finds the start of
a map by that bit alone.

pix_ready may be held at 0 for any time. The block then stops starting pixel
pairs when its eight-word FIFO cannot take the pixels in flight. No pixel is
lost, and the map values do not change, but the pass takes longer.

5 Register port
===============

5.1 Protocol
------------

The register port is a four-phase request and acknowledge interface on
reg_clk, with one transfer at a time.

1. The requester raises reg_req with reg_write, reg_addr and reg_wdata, and
   keeps all four stable until it sees reg_ack at 1.
2. The block performs the access once and raises reg_ack. reg_rdata holds the
   read data while reg_ack is 1, and 0 for a write.
3. The requester drops reg_req.
4. The block drops reg_ack.

reg_req may rise again in the first cycle after reg_ack is 0. reg_rdata is
undefined while reg_ack is 0. A transfer has no fixed latency. It waits for
the core to leave reset, and a coordinate store read while the beamformer runs
waits for the store (section 7).

reg_addr is a byte address, and reg_addr[1:0] are ignored. Addresses that no
register uses read 0, ignore writes and are acknowledged normally.

5.2 Resets during a transfer
----------------------------

The outcomes of a reset during a transfer are given in the following table.

==============================  ==========================================================
Event                           Outcome
==============================  ==========================================================
rst_n during a transfer         If the acknowledge has already crossed to reg_clk, the
                                transfer completes normally, and a read returns its data,
                                because the held read data has no reset. Otherwise it
                                completes with reg_ack, reg_rdata = 0 and
                                PORT_STATUS.ABORTED = 1. It is never repeated. A register
                                write is undone by the reset. A coordinate write may or
                                may not be in the store.
Request raised during rst_n     Held without reg_ack until the block sees the core out of
                                reset, then performed once. A request raised within three
                                reg_clk cycles after rst_n is asserted may instead be
                                completed as aborted.
Request to PORT_STATUS during   Served at once
rst_n
reg_rst_n during a transfer     reg_ack goes to 0 and the transfer ends at the port. An
                                access that the core had started completes once and raises
                                no acknowledge once the request has fallen, and one that
                                it had not started is never performed. A write may
                                therefore be performed or not.
Request held high through the   Taken as a new request after the release. A requester
release of reg_rst_n            reset with the port drops reg_req and avoids this.
First request after a release   After reg_rst_n, served once the port's own synchronized
                                reset has released (two reg_clk edges) and the port has
                                then sampled the core's reset state (two more edges).
                                This holds for PORT_STATUS too. After rst_n, served once
                                CORE_RESET reads 0 (at most three reg_clk edges).
==============================  ==========================================================

Each register write leaves the same state when it is performed twice. A
repeated write has no further effect.

6 Register map
==============

The registers are 32 bits wide at the byte addresses of the following table.
Bits that no field uses read 0, and writes to them are ignored.

==============  ============  ===========  ===========  ====================================
Address         Name          Access       Reset        Fields
==============  ============  ===========  ===========  ====================================
0x0000          ID            RO           0x4F4B4246   Block identifier
0x0004          CAPS          RO           see below    [3:0] LANES, [7:4] partitions (4),
                                                        [15:8] bins (16), [23:16] first bin
                                                        (14)
0x0008          CONTROL       RW           0            [0] RUN
0x000C          STATUS        RO, W1C      0            See the STATUS table
0x0010          SNAPSHOTS     RW*          0            [3:0] snapshots per integration
                                                        minus 1
0x0014          SHIFT         RW*          0            [5:0] lane power right shift
0x0018          GEOM_U        RW*          0            [15:0] U0, [31:16] DU
0x001C          GEOM_V        RW*          0            [15:0] V0, [31:16] DV
0x1000 + 8m     COORD_XY[m]   RW*          kept         [15:0] x, [31:16] y of channel m
0x1004 + 8m     COORD_WS[m]   RW*          kept         [15:0] weight, [31:16] spare of
                                                        channel m
0xFFFC          PORT_STATUS   RO, W1C      0            [0] ABORTED, [1] CORE_RESET
==============  ============  ===========  ===========  ====================================

CAPS reads 0x000E1041 in the built design with one lane, and 0x000E1042 in a
two-lane build. m runs from 0 to 63, and the coordinate registers occupy
0x1000 to 0x11FC. COORD_XY[m] is bits
[31:0] and COORD_WS[m] bits [63:32] of coordinate store word m. Their contents
are not changed by either reset and are unknown after power-up. x, y, U0, DU, V0
and DV are signed 16-bit. The weight is unsigned, with a scale of 65536 for
1.0.
SNAPSHOTS gives 1 to 16 snapshots per integration.

The access types are defined in the following table.

========  ==============================================================================
Access    Meaning
========  ==============================================================================
RO        Writes are acknowledged and ignored
RW        Read and write
RW*       Read and write while CONTROL.RUN is 0. A write while RUN is 1 is acknowledged,
          ignored and sets STATUS.CONFIG_IGNORED
W1C       Writing 1 to a sticky bit clears it, writing 0 leaves it
========  ==============================================================================

The STATUS fields are given in the following table. Bits 0 to 3 show the
current state, and bits 8 to 10 are sticky until cleared by a write of 1.

=====  ==============  =====================================================
Bit    Field           Meaning
=====  ==============  =====================================================
0      RUNNING         Equal to CONTROL.RUN
1      MAP_VALID       A completed map waits to stream in the next pass
2      BANK0_FULL      Bank 0 holds a complete snapshot that no pass has
                       begun to read
3      BANK1_FULL      As BANK0_FULL, for bank 1
8      OVERFLOW        The combiner or the map add has clipped a value
9      CONFIG_IGNORED  An RW* write arrived while RUN was 1
10     FRAME_ERROR     A frame word broke the snapshot order
=====  ==============  =====================================================

PORT_STATUS is held on the reg_clk side and is reset by reg_rst_n only. ABORTED
is set when a transfer is completed as aborted by a core reset. CORE_RESET is 1
while the register port sees the core in reset. MAP_VALID is set when the last
pixel pair of an integration starts, up to a few hundred cycles before its
final pixel is written.

A write of RUN = 1 while RUN is 0 starts the beamformer, and a write of RUN = 0
stops it. The start and stop sequences are given in the Okotoks-BF
specification, section 7.

7 Ordering and shared resources
===============================

Requests that can meet on one register or resource have the outcomes of the
following table.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
Back-to-back transfers                      Performed in the order of the requests, each once. A read
                                            after a write to the same register returns the written
                                            value, unless the write was ignored.
Configuration write while running           An RW* write while RUN is 1 is acknowledged, ignored and
                                            sets CONFIG_IGNORED. This includes a write during a
                                            pending start.
Write to CONTROL while a start is pending   RUN = 1 changes nothing. RUN = 0 cancels the start, and
                                            the next start carries out all steps again.
Start written after a stop                  The start waits until the pairs still in flight have
                                            completed, 320 cycles have passed since the last pair
                                            start and the seed generator is idle.
SHIFT written after a stop, pairs in        Accepted, and used from the next start
flight
Coordinate read while running against the   The seed generator comes first, front-end shading second
seed generator and the FFT shading          and the register port last. The read waits at most until
                                            the current seed generator run and one shading read have
                                            finished. It returns the stored word, which cannot change
                                            while running.
Coordinate write after a stop while the     The write waits for a free cycle of the store. Seeds made
last row's seeds are still generated        from the old or new value are replaced at the next start.
W1C write and a new event on the same       The flag stays set
sticky bit in one cycle
Read of STATUS or PORT_STATUS               Returns the value at the clock edge of the access. An
                                            event in that cycle appears at the next read.
Frames while stopped                        frame_ready is 0, and no word is taken
Frames while a start is pending             frame_ready is 0 until the start has emptied both banks
Stop during a snapshot                      The snapshot is discarded without FRAME_ERROR
Stop during a streamed map                  Pairs in flight complete and stream their words, then the
                                            map ends early. The next start clears MAP_VALID.
==========================================  ==========================================================

8 Scan
======

Scan uses scan_mode, scan_en and eleven chains, shifted at 25 MHz in mode
shift. Chains 0 to 7 pass through the partitions, chain 2p and chain 2p + 1
through u_part<p>. Chains 8 and 9 are the top's clk chains and chain 10 is its
reg_clk chain. In scan_mode each reset synchronizer passes its port reset
straight through, and rst_n and reg_rst_n control the flops directly during
shift.

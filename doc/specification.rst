================================
Avezzano-TMO Block Specification
================================

1 Design
========

Avezzano-TMO is the HDR tone-mapping and gamut-matching block of a
control-room video-wall processor. The processor drives four wall tiles and
carries one block for each output. Each block takes one window-composited
1920x1080p60 stream in PQ coding, maps its luminance with curves that adapt to
8x4 zones of the picture, converts the result to the gamut of its tile with a
3D LUT and hands it to the output formatter. The block accepts and delivers
one pixel per core cycle at 133 MHz, which gives 133 Mpixel/s against the
124.4 Mpixel/s of active video.

The block is built in IHP SG13G2 as one flat level, ``avezzano_tmo``. It
contains about 31,000 standard cells, a figure that remains an estimate until
synthesis, and 14 single-port SRAMs. Revision A0 carries spare cells for a
metal-only revision B0 (section 9.3).

1.1 Data flow
-------------

A pixel enters at the west edge through a skid buffer. Its luminance and its
position in the zone grid are computed, and the pixel is counted into the
histogram of its zone. The curves of the four zones nearest the pixel are read
from the curve banks, evaluated at the pixel's luminance and blended
bilinearly into one gain, which multiplies R, G and B. The gamut matcher then
interpolates the result in a 9x9x9 LUT, one of two tables chosen per window,
and the pixel leaves at the east edge as 10-bit RGB.

After each frame the curve generator builds a new 17-knot curve for every zone
from that frame's histograms, smooths it against the previous curve and writes
it back. Each tile then sends its westmost and eastmost curve columns to its
neighbours over two 32-bit exchange links and receives theirs, so that the
blend at a seam between tiles uses the same curves on both sides. A register
ring on its own clock loads the LUT tables, the window metadata and the
coefficients, and reads status.

1.2 Units
---------

The units and their modules are listed below.

===================  =====================================  ==================================================
Unit                 Module                                 Function
===================  =====================================  ==================================================
Input and output     ``video_skid``                         Two-entry skid buffers at both video ports
Luminance            ``luma_calc``                          Luminance, zone position, blend weights
Zone statistics      ``zone_stats``                         Per-zone histograms in two stats banks
Curve generator      ``curve_gen``                          Curve build and temporal smoothing
Edge-curve exchange  ``exchange_link`` (two)                Edge-column sets to and from the neighbours
Curve store          ``curve_store``                        Four curve banks, capture registers, arbitration
Local tone mapper    ``tone_mapper``                        Four curve evaluations, bilinear blend, gain
Gamut matcher        ``gamut_matcher``                      Tetrahedral interpolation, eight LUT banks
Register ring        ``ring_node``, ``ring_bridge``,        Ring protocol, clock-domain bridge, registers
                     ``config_regs``
Wrappers             ``sram_256x64``, ``sram_256x32``,      Kit SRAMs, clock gate cell, synchronizers
                     ``sram_256x48``, ``clock_gate``,
                     ``sync_2ff``, ``reset_sync``
===================  =====================================  ==================================================

1.3 Parameter
-------------

``HIST_BINS`` sets the number of histogram bins per zone. Its legal values
are 8, 16 and 32, and it is the only size parameter of the block. It is set
to 8, the value that brought the first synthesis nearest 31,000 cells (run
r01: 42,507 logic cells at 8 bins, 42,769 at 16 and 44,899 at 32). It
changes area, the smallest legal frame width and the occupancy of the stats
banks. The curve build and the minimum vertical blanking grow with it
(section 5.1), while the latency and the rate of one pixel per cycle within a
frame stay the same.

2 Pixel Pipeline
================

2.1 Flow control
----------------

The whole pipeline advances on one enable, ``advance``, which is registered
beside the output skid buffer. The valid, start-of-frame and end-of-line flags
of every stage are on the unit clock and load on each advance. The data
registers of a stage sit behind a stage clock gate that opens on advance
together with an incoming valid pixel. An empty stage therefore neither blocks
the pipeline nor makes it repeat a pixel.

Every SRAM read for a pixel is qualified by advance, so a held stage never
reads again. While a pixel waits at a capture stage (read issued, data not yet
captured), no other access reaches that bank, because the macro holds its
output only until its next read.

2.2 Latency budget
------------------

The latency is constant at 20 cycles, two under the specification's limit of
22. A pixel accepted at ``vin`` at rising edge *n* is accepted by the sink at
edge *n* + 20 when ``vout_tready`` is held high. Stage *k* loads the pixel
*k* - 1 edges after its acceptance. The stages are listed below.

========  ============================================================  ======
Stage     Work                                                          Cycles
========  ============================================================  ======
1         Input register (skid buffer output), window metadata lookup   1
2 to 3    Luminance, x and y position, zone and blend weights           2
4         Curve bank addresses                                          1
5 to 6    Curve bank read, capture register beside the macro pins       2
7 to 8    Four curve evaluations, four bilinear weights                 2
9 to 10   Bilinear blend (gain-by-weight products, then their sum)      2
11 to 12  Gain multiply on R, G and B, clip                             2
13        Lattice index and fraction, tetrahedron order, LUT addresses  1
14 to 15  LUT bank read, capture register beside the macro pins         2
16        Bank-to-vertex steering, vertex weights                       1
17        Twelve partial products of vertex values by weights           1
18        Sum and round                                                 1
19        Clip to 10 bits                                               1
20        Output register (skid buffer)                                 1
========  ============================================================  ======

The clock-to-output of the SRAMs is 5.3 to 5.45 ns at the slow corner, in a
period of 7.518 ns, so only a capture register may follow a macro output
(stages 6 and 15). These registers are placed within about 50 um of the macro
pins. Vertex steering and every multiply get a stage of their own.

The tone mapper evaluates each curve as (K[s]*(256-f) + K[s+1]*f) >> 8 and
blends the four zone gains as one sum of gain-by-weight products with the
bilinear weights (256-wx)(256-wy), wx(256-wy), (256-wx)wy and wx*wy. The gamut
matcher weights the four vertices by 512-fp, fp-fq, fq-ft and ft, which are
never negative. Neither truncates before its final shift, so both give
exactly the results of the formulas in section 3.

3 Arithmetic
============

Every quantity is an unsigned integer unless stated otherwise. A right shift
of a signed value rounds toward minus infinity. The results below are exact,
and the reference model and the RTL must agree with them bit for bit.

3.1 Position and geometry
-------------------------

The x and y counters follow the video flags. A pixel with start of frame
(``vin_tuser[0]``) is at x = 0, y = 0. After a pixel with ``vin_tlast``, x
returns to 0 and y increments. Otherwise x increments. The geometry comes
from the active copies of four registers, width W, height H and the
reciprocals RW and RH. A zone is ZW = W/8 pixels wide and ZH = H/4 lines
high. ::

   col = x / ZW      0 to 7          ox = x - col*ZW
   row = y / ZH      0 to 3          oy = y - row*ZH

Zone indices and offsets are kept as counters, so no divider is needed. The
frame's last pixel is the one accepted with x = W - 1 and y = H - 1 by count.

The legal geometry is given below. The lower width bound keeps a zone segment
at least as long as its own add into the stats bank, and a full-size zone of
240 x 270 = 64,800 pixels cannot overflow a 16-bit bin.

========  ===============================================  ========================
Quantity  Legal values                                     Reset value
========  ===============================================  ========================
W         Multiple of 8, from 8*(HIST_BINS/2 + 2) to 1920  1920
H         Multiple of 4, from 4 to 1080                    1080
RW        0 to 65535, meant to be round(65536/ZW)          273 (65536/240, rounded)
RH        0 to 65535, meant to be round(65536/ZH)          243 (65536/270, rounded)
========  ===============================================  ========================

3.2 Luminance
-------------

The luminance is taken from the 12-bit PQ codes. ::

   Y = (1076*R + 2777*G + 243*B) >> 12          0 to 4095

3.3 Zone pair and blend weights
-------------------------------

Each pixel is blended from a pair of columns c0 and c0+1 and a pair of rows
r0 and r0+1, the zones whose centres surround it. For the columns: ::

   half = ZW >> 1
   if ox < half:   c0 = col - 1,   dx = ox + (ZW - half)
   else:           c0 = col,       dx = ox - half
   wx = min(256, (dx*RW) >> 8)                  weight of column c0+1, in 1/256

Column -1 exists only while the west side is available and column 8 only while
the east side is available (section 6.4). The pair is clamped to the columns
that exist. ::

   lo = -1 if the west side is available, else 0
   hi =  7 if the east side is available, else 6
   if c0 < lo:   c0 = lo,   wx = 0
   if c0 > hi:   c0 = hi,   wx = 256

Rows use oy, ZH and RH in the same way to give r0 and wy, and have no
neighbours. If r0 < 0, then r0 = 0 and wy = 0. If r0 > 2, then r0 = 2 and
wy = 256. Because the indices are clamped together with the weights, the four
zones of a pixel always differ in column and row parity, and each pixel reads
each curve bank exactly once.

3.4 Curve evaluation, blend and gain
------------------------------------

A zone curve has 17 knots K[0] to K[16], unsigned 15-bit gains in Q2.13
(8192 is unity). It is evaluated at the pixel's luminance as follows. ::

   s = Y >> 8                                   segment, 0 to 15
   f = Y & 255                                  fraction
   g = K[s] + (((K[s+1] - K[s])*f) >> 8)        signed difference

The gains g00 of zone (c0, r0), g01 of (c0+1, r0), g10 of (c0, r0+1) and g11
of (c0+1, r0+1) are blended into one gain G, which is applied to each
channel. ::

   top = g00*(256 - wx) + g01*wx
   bot = g10*(256 - wx) + g11*wx
   G   = (top*(256 - wy) + bot*wy) >> 16
   R'  = min(4095, (R*G) >> 13)                 likewise G' and B'

G is 8192 while ``curves_valid`` is 0, and for every pixel whose window has
tone mapping off.

3.5 Gamut matcher
-----------------

Each of R', G' and B' (v below) gives a lattice index and a fraction. ::

   i  = v >> 9                                  0 to 7
   fr = v & 511

The base node is (iR, iG, iB) with fractions fR, fG and fB. The axes are
sorted by fraction in descending order. Ties are broken in the order R, G, B,
so R comes before G if fR >= fG, R before B if fR >= fB, and G before B if
fG >= fB. With p, q and t the first, second and third axes, and e the unit
step along an axis, the tetrahedron's vertices are: ::

   V0 = (iR, iG, iB)     V1 = V0 + e_p     V2 = V1 + e_q     V3 = V2 + e_t

For each output channel, Pn is that channel's field of vertex Vn in the table
that the pixel's window selects. Only bits 11:0 of the 16-bit field are used,
as an unsigned value. ::

   out = P0 + (((P1 - P0)*f_p + (P2 - P1)*f_q + (P3 - P2)*f_t) >> 9)
   out = min(4095, max(0, out))
   o10 = min(1023, (out + 2) >> 2)

The four vertices always differ in node parity, so each pixel reads four
different LUT banks.

3.6 Window metadata
-------------------

There are 16 metadata entries of 8 bits, one for each window ID. Stage 1 looks
up the active copy of the entry named by ``vin_tuser[4:1]``, and the bits
travel with the pixel. The reset value is 0x02. The fields are listed below.

====  ============  ================================================================
Bit   Field         Effect
====  ============  ================================================================
0     Table select  0 selects LUT table 0 (HDR sources), 1 selects table 1 (SDR)
1     Tone mapping  1 applies the gain G, 0 applies unity gain
2     Overlay       Reserved in A0, stored and readable without effect. In B0 the
                    window's pixels are left out of the statistics.
7:3   Spare         Stored and readable
====  ============  ================================================================

3.7 Statistics
--------------

Each zone has ``HIST_BINS`` bins of 16 bits. A pixel falls into the bin
given below and is counted once, at the edge where it leaves stage 3 with
advance high. ::

   bin = Y >> (12 - log2(HIST_BINS))

The counts of the current zone segment (the span of one zone in one line)
accumulate in flip-flop counters. When the segment closes, they are added into
the frame's stats bank with one read and one write per word. The first line of
a zone row (oy = 0) writes without reading, so a bank never needs clearing.
Frame f, counted from 0 after a core reset, uses stats bank f & 1. The last
segment of a frame is added as soon as the frame's last pixel is counted, and
the statistics of the frame are then complete.

3.8 Curve build
---------------

Each zone z, taken in any order, has a histogram h[0] to h[B-1] with B =
``HIST_BINS`` and sum S. Its new curve is computed as follows, where a is
CURVE_STRENGTH and alpha is SMOOTH_ALPHA, both from the active copies of the
frame just ended. ::

   if S == 0:   K is kept if curves_valid is 1, else K[k] = 8192 for every k
   Rinv  = floor(2^28 / S)
   C[k]  = sum of h[b] for b < floor(k*B/16)                   k = 0 to 16
   E[k]  = (C[k]*Rinv) >> 16
   T[k]  = (256*k*(256 - a) + E[k]*a) >> 8
   Gt[k] = min(32767, (T[k]*RK[k]) >> 16)                      k = 1 to 16
   RK[k] = floor(2097152 / k)
   Gt[0] = Gt[1]
   K[k]  = Kold[k] + (((Gt[k] - Kold[k])*alpha) >> 8)          if curves_valid is 1
   K[k]  = Gt[k]                                               if curves_valid is 0

E is the zone's cumulative distribution on a scale of 0 to 4096, T blends it
with the identity curve by strength a, and Gt turns each target level into a
gain. The curve is normalized by the sum actually counted, so a zone that
holds few counted pixels still gets a full-scale curve, and a zone with no
counted pixel keeps its previous curve, or unity gain before the first valid
build.

The curve is written as 16 words, one per segment (section 4.2). When every
zone has been written, ``curves_valid`` is set and ``build_done`` pulses. Only
a core reset clears ``curves_valid``, so the first build after a core reset
writes without smoothing and no pixel ever reads an unwritten curve word.

4 Memories
==========

4.1 Macros
----------

The fourteen macros are the kit's single-port SRAMs with a one-cycle read,
listed below. ``A_DLY`` is tied high, the BIST inputs are tied low, and the bit
mask is all ones except for a masked LUT field write. No macro content is
cleared by a reset.

======================================  ===============================  ===============  ==========  ========================
Instances                               Macro                            Size (um)        Words used  Content
======================================  ===============================  ===============  ==========  ========================
``u_stats_bank0``, ``u_stats_bank1``    RM_IHPSG13_1P_256x64_c2_bm_bist  784.48 x 118.78  64 to 256   Histograms of one frame
``u_curve_bank0`` to ``u_curve_bank3``  RM_IHPSG13_1P_256x32_c2_bm_bist  416.64 x 118.78  224         Zone curves
``u_lut_bank0`` to ``u_lut_bank7``      RM_IHPSG13_1P_256x48_c2_bm_bist  596.48 x 118.78  128 to 250  LUT nodes of both tables
======================================  ===============================  ===============  ==========  ========================

4.2 Curve banks
---------------

The curve of zone (col, row) is held in bank (col & 1) | (row & 1) << 1. One
word holds the two knots of segment s, K[s] in bits 14:0 and K[s+1] in bits
30:16, with bits 15 and 31 zero. The word map of each bank is given below.

=============  ===================================  ===================================
Words          Content                              Address of segment s
=============  ===================================  ===================================
0 to 127       Own zones, col 0 to 7, row 0 to 3    ((row >> 1)*4 + (col >> 1))*16 + s
128 to 223     Neighbour copies 0 to 2              128 + copy*32 + (row >> 1)*16 + s
224 to 255     Unused
=============  ===================================  ===================================

Column -1 holds the west neighbour's column 7 and lies in banks 1 and 3.
Column 8 holds the east neighbour's column 0 and lies in banks 0 and 2. A pixel
reads the copy that its side has in use.

Each pixel reads all four banks at the edge where it leaves stage 4 with
advance high. The other accesses wait for a free cycle of their bank, in this
order of priority:

1. pixel reads,
2. curve build reads and writes,
3. west link receive writes, then east link receive writes,
4. west link send reads, then east link send reads.

4.3 LUT banks
-------------

Node (r, g, b), with each index from 0 to 8, is held in bank
(r & 1) | (g & 1) << 1 | (b & 1) << 2 at address
table*128 + (r >> 1)*25 + (g >> 1)*5 + (b >> 1). A word holds the node's three
16-bit fields, R in bits 15:0, G in bits 31:16 and B in bits 47:32. Bank 0
holds 125 nodes of each table and bank 7 holds 64. The ring writes one field
at a time through the bit mask. A table access is granted only while no
pixel at stage 13 or 14 uses that bank, whether or not the pipeline advances,
so the grant does not depend on the advance enable of the same cycle.

4.4 Stats banks
---------------

A stats word holds four bins, bin 4w + j in bits 16j+15 to 16j. Zone
z = row*8 + col starts at word z*(HIST_BINS/4), so a frame fills 64, 128 or
256 words for 8, 16 or 32 bins.

5 Frame Sequence
================

The events of frame f follow in this order:

1. The start-of-frame pixel of frame f is accepted. At the edge where it
   enters stage 1, every active copy loads (geometry, coefficients, metadata,
   link availability and the neighbour copy in use), and the frame's first
   pixel already uses them.
2. Pixels are counted into stats bank f & 1 as they leave stage 3.
3. The frame's last pixel is accepted. From the next cycle on the input is
   held off and ``vin_tready`` stays low.
4. The last segment is added and the statistics are complete.
5. The curve build starts once the statistics are complete and the last pixel
   has left the curve capture stage. It reads stats bank f & 1 and writes the
   own-zone words of the curve banks.
6. When every zone is written, ``curves_valid`` is set, ``build_done``
   pulses and FRAME_COUNT increments. The hold-off ends and each enabled link
   starts a new set.
7. Sets from the neighbours arrive, and the newest complete set of each side
   is taken into use at the start of frame f + 1 if it completed before that
   start (section 5.1).

Frame f + 1 is therefore tone mapped with curves built from frame f. The first
frame after a core reset runs at unity gain.

5.1 Build time and vertical blanking
------------------------------------

The figures that bound the frame sequence are given below. The minimum
vertical blanking is counted in core cycles from the acceptance of a frame's
last pixel to the first cycle in which ``vin_tready`` is high again, with
``vout_tready`` held high.

=========================================  =======  =======  =======
Figure, in cycles                          8 bins   16 bins  32 bins
=========================================  =======  =======  =======
Curve build                                4,070    4,072    4,076
Minimum vertical blanking, H of 8 or more  4,082    4,088    4,100
Minimum vertical blanking, H = 4           4,080    4,084    4,092
=========================================  =======  =======  =======

The build length is the same for every histogram, because each zone takes a
fixed schedule, and grows only when a curve-bank access is refused. It was
measured by the curve generator's unit test with every access granted. The
blanking also covers the add of the frame's last segment into the stats bank.
At H = 4 every line is the first line of a zone row, whose add writes without
reading (section 3.7), so the blanking is shorter. The testbench's
``blanking`` run checks the figure at 8 bins, and the same run on copies of
the testbench and RTL built with 16 bins gave the figure at 16 bins (run
r34). The same runs on the edges case, written for each size, gave the
figures at H = 4 for 8 and 16 bins (run r35). The figures at 32 bins come
from trial simulations that were not kept as runs. A source that starts the
next frame earlier is held off. Its pixels wait at the input, none is lost,
and every pixel keeps the latency of 20 cycles.

A neighbour's set is used from the next frame only if it completes before that
frame starts (section 6.4). Each link sends a word every three cycles, so a
set ends about 194 cycles after ``build_done`` when the neighbour takes every
word. For both seams to use the curves of the same build, the blanking must
therefore exceed the hold-off by about 200 cycles, for neighbours whose builds
end in the same cycle. A source that offers the next frame as soon as the
hold-off ends gets every set a frame late, and from revision B0 on the
late-set flag is set. The 1080p60 raster has 45 blank lines, which at the
core clock is about 88,700 cycles.

6 Edge-Curve Exchange
=====================

6.1 Sets
--------

Each link carries sets of 65 words, a header followed by 64 data words. The
west link sends the tile's column 0 and the east link its column 7. The word
formats are given below.

========================  =====  =====================================================================
Word                      Bits   Content
========================  =====  =====================================================================
Header                    31     1
Header                    30:8   0
Header                    7:0    Set number, 0 for the first set after a core reset, counts modulo 256
Data word i, i = 0 to 63  31     0
Data word i               30:16  K[s+1] of zone row i >> 4, segment s = i & 15
Data word i               15     0
Data word i               14:0   K[s] of the same zone and segment
========================  =====  =====================================================================

6.2 Sender
----------

After each ``build_done`` an enabled link sends a new set, its header carrying
the next set number. A set still open at the next ``build_done`` is abandoned.
The word on the port completes its transfer, no further data word of that set
is sent, and the new set starts with its header. A disabled link sends
nothing. A link enabled after a ``build_done`` sends from the next
``build_done``. A ``build_done`` while the link is disabled starts no set and
takes no set number. The input hold-off never waits for a send, so a neighbour
that is absent, held in reset or disabled cannot stop the tile's video.

From revision B3 on, only ``tx_valid`` reads ``tx_ready``, so a neighbour's
core reset at any point of the clock period leaves the port either holding
its word until the neighbour takes it after its release or going on with the
next word, and every word is sent once and whole. In A0 to B2 such a reset
can send one word twice, drop one, or send a word that mixes two (section
9.7).

6.3 Receiver
------------

A header opens a new set and discards a partial one. A data word with no set
open is discarded. A set is complete after 64 data words, and its words go
into the bank addresses of column -1 (west) or column 8 (east). A disabled
link keeps ``rx_ready`` high and discards every word.

From revision B4 on, a disable discards the partial set in its first cycle,
whether or not a word arrives while the link is disabled. In A0 to B3 the set
stays open until a word arrives during the disable, so a disable and enable
that no word crosses leave it open, and the data words received after the
enable complete it (section 9.8).

6.4 Neighbour copies
--------------------

Each side has three copies, which at any time play three roles: the copy in
use, the newest complete copy and the receiving copy. A set is always received
into a copy that is neither in use nor the newest complete one. At each frame
start, if a complete set newer than the one in use exists, it becomes the copy
in use.

A set that spans a frame start is therefore written into a copy that no pixel
reads, and is used from the first frame start after it completes. With only
two copies such a set would have to overwrite either the copy in use, tearing
the frame, or the only complete copy, which would then never be used.

A side is available for a frame when its link enable is set at the frame
start and the link has delivered a complete set since the core reset. While a
side is unavailable, the pixels at that edge use the tile's own edge column
(section 3.3).

7 Register Ring
===============

The ring carries 16-bit flits on the ring clock from tile to tile, one flit a
cycle with a valid, and a packet is a run of consecutive valid flits. A
request names its tile by hop count. A tile forwards a request whose hop count
is not zero with the count decremented, and takes a request whose hop count is
zero. It answers with a response in place of the request once the access is
done. Responses pass every tile unchanged. The master keeps one access
outstanding, so the bridge holds at most one.

The ring node runs on ``clk_ring`` and the registers on ``clk_core``. The
bridge between them is a request and acknowledge handshake through two-stage
synchronizers, and the request's address and data stay stable while the
request is in flight. Packet formats, error codes and the register map are
given in the Avezzano-TMO Interface, sections 2 and 3.

Every register is readable. Writes to the coefficient, geometry and metadata
registers land in a written copy, which is loaded into the active copy at the
next frame start, and LUT writes take effect at once. Both copies of every
metadata entry can be read, so every metadata flip-flop, the overlay bits
included, is kept by synthesis for revision B0. The reserved bit 15 of STATUS
shares read-data bit 15 with other registers, so its read path exists in A0.

8 Clocks, Resets and Modes
==========================

8.1 Clocks
----------

The two clocks are asynchronous to each other. Their periods and uncertainty
are given below.

============  ==================  =============  =================  ================
Clock         Period, ``func``    Period,        Setup uncertainty  Hold uncertainty
                                  ``shift``
============  ==================  =============  =================  ================
``clk_core``  7.518 ns (133 MHz)  40 ns          0.22 ns            0.05 ns
``clk_ring``  40 ns (25 MHz)      40 ns          0.22 ns            0.05 ns
============  ==================  =============  =================  ================

Signals cross between the domains only through the ring bridge, the
core-reset state synchronized into the ring domain, and the reset
synchronizers.

8.2 Resets
----------

Each domain has its own active-low reset. It is asserted asynchronously and
released through a two-stage reset synchronizer on the domain's own clock.
Each reset must be held for at least 160 ns with both clocks running. This is
4 ring cycles and 22 core cycles, long enough for the synchronizer of the
other domain to see it. The effect of each reset alone is given below.

==============  ================================================================
Reset           Effect when asserted alone
==============  ================================================================
``rst_core_n``  The pixel pipeline, statistics, curve generator,
                ``curves_valid``, both links and every register (written and
                active copies, metadata) return to their reset values.
                ``vin_tready``, ``vout_tvalid``, both ``tx_valid`` and both
                ``rx_ready`` are low. The ring node keeps answering packets
                addressed to the tile with error 1, and the first access after
                the release is taken only once the ring side has seen the
                synchronized release. SRAM contents are kept.
``rst_ring_n``  The ring node and the bridge return to idle, packets in flight
                in this tile are lost and ``ring_out_valid`` is low. The core
                keeps processing video. An access whose last flit was taken
                less than three ring cycles and one core cycle (about 128 ns)
                before the ring reset may be dropped before the core starts
                it. A later one completes in the core. Either way the response
                is dropped, and the master, reset with the ring, repeats the
                access.
==============  ================================================================

While either domain is in reset the bridge accepts no access. No port accepts
a transfer while the logic behind it is in reset. The ring side of the bridge
reads the core reset only through a synchronizer of its own, so that a core
reset that falls at any point of the ring clock period reaches all of its
flip-flops at the same edge. Revisions A0 to B1 lack that synchronizer
(section 9.6).

8.3 Modes
---------

The block has two constraint modes, ``func`` and ``shift``. In ``shift`` both
clocks run at 40 ns and ``scan_en`` shifts the chains. ``scan_mode`` high makes
the synchronized resets follow the reset ports directly and forces every clock
gate open, so that the scan clocks reach every flip-flop and the resets are
controlled from the ports. ``scan_mode`` is held low in ``func``. Since it is
a constant in both modes, timing repair never buffers it: after the clock
tree, its loads get a buffer tree of their own, eight or fewer pins on each
buffer, grouped by halving the longer side of their spread.

8.4 Clock structure and idle power
----------------------------------

Each clock enters at the south edge in the hub (section 10.3), and the core
clock trunk runs north along the hub. The unit clock gates sit high in the
tree, on the trunk. There is one each for the pixel pipeline, the zone
statistics, the curve generator and the register bank, and one in the ring
domain for everything except the ring's input stage. Each closes whenever its
unit has nothing to do. The pipeline's unit gate clocks only its stage flags
and the output buffer. The stage and capture gates of the pipeline hang on the
trunk beside it rather than below it, because each of their enables already
needs a valid flag or a table request that the unit enable contains. No clock
therefore passes two gates. With ``vin_tvalid`` low and the ring quiet, only
the trunk, the input stages and leakage remain.

After the tree is built, each tree buffer moves to the point of least wire to
its driver and loads, and a register more than 120 um from its clock driver
joins the nearest leaf of the same gate or root that is within half that
distance. Buffers are then put ahead of any gate whose whole branch arrives
more than 0.45 ns before the latest core sink, and ahead of any SRAM clock pin
that does. The clock pin of an SRAM with a register of its own clock within
150 um is held out of the tree and joined to the nearest leaf of that clock,
so that it is clocked with the registers beside it. The LUT banks' clock
reaches only stage flags in the hub, so the tree builder clocks those SRAMs
itself. Clock nets are routed on Metal4 and Metal5, and the tree is balanced
against those layers' resistance.

An SRAM takes about 5.4 ns of the 7.518 ns period at the slow corner
from its clock to its outputs, so its read path is planned with a clock
lead. Every register that captures the read data of a LUT or curve bank
(found by following the bank's outputs through at most eight cells) is
clocked at least 0.30 ns after the bank. A gate whose registers all
capture read data is delayed as a whole, and other capture registers get
buffers on their own leaf. The lead stops 0.15 ns short of the latest
core sink, so that it stays inside the skew limit once the wires are
extracted, and within the setup slack of the paths that the capture
registers launch. The statistics banks' outputs pass
through the increment logic and need no lead. A leaf whose sinks arrive
more than 0.40 ns before the latest core sink then gets a chain of
buffers beside them, one for each 0.1 ns it lacks and at most four.

Before repair at placement, every SRAM output
with more than one load gets a buffer beside its pin, so that the macro
drives a short net with a single load and stays within its 64 fF output
limit.

The balance is judged on estimated wires. On the routed database, the ECO
extracts the wires at the slow corner's maximum, and gives every group of
sinks that arrives more than 0.55 ns before the latest core sink a chain of
buffers beside it, one for each 0.1 ns it lacks and at most four, and no
more than the setup slack of the paths that the group launches allows (less
the setup margin and 0.05 ns for the route). A register whose clock pin
still has more than 0.18 ns of slew at the slow corner gets a buffer of its
own beside it, where the paths that it launches can pay 0.30 ns. A gate
whose output slew exceeds 0.6 ns on a path with less than 0.4 ns of setup
slack moves to the next drive strength of its kind before setup is sized.
A driver over its capacitance limit on the extracted wires moves to the
next drive strength, and an SRAM output over its limit gets a buffer beside
the pin. The driver of a pin over its slew limit, and the leaf buffer of a
register with more than 0.18 ns of clock-pin slew at the slow corner, move
to the next drive strength too. The routed result is then extracted again,
and a second pass sizes it once more without the clock trim, since the
reroute moves setup by up to 0.2 ns from the first pass's estimate.

The standard-cell idle power must stay at or below 15% of full load, which is
measured with the activity of the sustained workload. The clock tree must keep
its insertion delay at or below 3.0 ns and its skew at or below 0.6 ns at the
slow corner, with maximum wire parasitics, over every register and SRAM
clock pin.

9 Test, Spare Cells and Revisions B0 to B4
==========================================

9.1 Scan
--------

Every flip-flop is replaced by a scan flip-flop. The block has eight chains,
chains 0 to 6 in the core domain and chain 7 in the ring domain, balanced in
length within each domain, so that no chain crosses a clock. Chains are
stitched by placement, and no chain ends on the first stage of a
synchronizer. The chain lengths are known only after stitching and are to be
measured.

9.2 Spare cells
---------------

Spare cells make up at least 2% of the instances. They are placed in
clusters of at least five kinds (scan flip-flop, 2:1 mux, NAND2, NOR2 and
inverter), on a grid that puts every flip-flop within 150 um of each kind.
Their inputs are tied. Spare flip-flops are clocked from nearby leaves of the
tree in A0, so that B0 changes no clock buffer.

9.3 Revision B0
---------------

Revision B0 is a metal-only change of A0's routed database. It uses only
spare cells, at most 30 gates per change, adds or moves no cell and changes
no clock buffer. Every layer up to and including Cont stays identical to A0,
checked by XOR. B0 is proved equivalent to the changed RTL and signed off
against the same targets. Both changes are prepared in A0, each beside a
dedicated spare group that counts toward the 2%. The changes are listed below.

+------------------------+----------------------------------------------------------+---------+
| Change                 | Implementation in B0                                     | Cells   |
+========================+==========================================================+=========+
| 1 Overlay skip,        | The window ID is registered one stage ahead of the       | 18      |
| awaiting the           | histogram increment. Fifteen spare muxes and an inverter |         |
| integrator's approval  | select the window's active overlay bit, a spare          |         |
|                        | flip-flop registers it, and one gate joins the increment |         |
|                        | enable. The increment enable keeps at least 1 ns of      |         |
|                        | setup slack at the slow corner.                          |         |
+------------------------+----------------------------------------------------------+---------+
| 2 Late-set flag        | STATUS bit 15 becomes a sticky flag, set when a          | 17      |
|                        | neighbour set completes after the next frame has         |         |
|                        | started. B0 takes each link's completing set and the     |         |
|                        | frame start from A0's logic, rebuilds the frame-started  |         |
|                        | register that synthesis removed from A0, and adds the    |         |
|                        | flag flip-flop, its set and clear gates, and an AND and  |         |
|                        | an OR at read-data bit 15.                               |         |
+------------------------+----------------------------------------------------------+---------+

The spare flip-flop of change 1 is clocked in A0 from the clock gate of the
increment stage, so the registered overlay bit loads and holds together with
its pixel during a stall. If that clock cannot be used, a sixteenth mux holds
the bit instead and the change takes 19 cells. The flip-flops of change 2 run
on leaves that are never gated, because a set can complete while the register
bank's gate is closed. Its dedicated group lies beside the status read path
and provides the read-data gates.

9.4 B0 sources and tests
------------------------

The B0 changes are kept as patches to the frozen RTL, testbench and reference
model, so that the A0 sources still rebuild A0. ``make b0-rtl`` applies them
to copies, and ``make b0-synth`` synthesizes each copy with the flow's own
settings. Change 2 also forms a variant of its own, so that B0 can be built
without change 1 while the integrator's approval is pending. The variants are
listed below.

=========  ===================================================  =================
Variant    Patches in ``eco/``                                  Copy
=========  ===================================================  =================
b0         ``overlay_skip``, ``overlay_skip_test``,             ``build/b0``
           ``late_set``, ``late_set_test``
b0_flag    ``late_set``, ``late_set_test``                      ``build/b0_flag``
b1         Those of b0, then ``link_abandon``,                  ``build/b1``
           ``link_abandon_test`` (section 9.5)
b1_flag    Those of b0_flag, then ``link_abandon``,             ``build/b1_flag``
           ``link_abandon_test`` (section 9.5)
b2         Those of b1, then ``core_ready_sync``                ``build/b2``
           (section 9.6)
b2_flag    Those of b1_flag, then ``core_ready_sync``           ``build/b2_flag``
           (section 9.6)
b3         Those of b2, then ``link_ready``,                    ``build/b3``
           ``link_ready_test`` (section 9.7)
b3_flag    Those of b2_flag, then ``link_ready``,               ``build/b3_flag``
           ``link_ready_test`` (section 9.7)
b4         Those of b3, then ``link_disable``,                  ``build/b4``
           ``link_disable_test`` (section 9.8)
b4_flag    Those of b3_flag, then ``link_disable``,             ``build/b4_flag``
           ``link_disable_test`` (section 9.8)
=========  ===================================================  =================

In change 1 the tally stage's window ID selects the window's active overlay
bit, which is registered in ``count_skip`` on the statistics unit clock beside
``count_bin``. The bin counters increment only while ``count_enable`` is high
and ``count_skip`` is low. The segment close and the add job are unchanged, so
an overlay pixel still closes its segment, and a zone can end a frame with a
partial or empty histogram (section 3.8). In change 2 the register bank holds
the flag ``status_late_set`` on the free-running core clock, and a read of
STATUS clears it (Avezzano-TMO Interface, section 3.3). The registered
set-complete pulse of A0 has no load, so synthesis removes it, and the A0
netlist holds no ``set_complete`` flip-flop. The flag is therefore set from
each link's ``set_completing`` and ``frame_open_next``, the completing set and
the frame-started state after the same edge, so that the flag is set at the
same edge as in the RTL. A0 computes the first, whose inverse toggles bit 0 of
``sets_completed`` through an XNOR. Synthesis also removed ``frame_open``
from A0, so B0 rebuilds it in a spare flip-flop.

The cells of each change are given below, from the netlists that ``make
b0-synth`` writes (``make b0-cones`` lists them) and as spare cells for the
ECO. The synthesized count takes the cells whose outputs reach only the new
flip-flops, and the gates that the flip-flops drive. The select of change 1 is
built there from AOI and OAI gates, and with 2:1 muxes in the ECO.

================  ============================================  =====  ===========  =====
Change            Synthesized                                   Cells  Spare cells  Limit
================  ============================================  =====  ===========  =====
1 Overlay skip    ``count_skip`` flip-flop, 28 gates of the     31     29           30
                  select, 2 gates at the increment enable
2 Late-set flag   ``status_late_set`` and ``frame_open``        8      27           30
                  flip-flops, 4 gates of the set and clear, an
                  A21O for the frame state, 1 gate at
                  read-data bit 15
================  ============================================  =====  ===========  =====

The ECO script (``flow/scripts/b0_eco.tcl``) places each spare that drives a
long wire beside the input that lies farthest from its load, so that an A0
net gains only a short branch. A spare's own wire longer than 500 um (300 um
where it loads only one or two gates, and for the window selects only where
they load four gates or fewer) is cut in three by two spare inverters
at a third and two thirds of its way, a relay, which keeps its polarity: such
wires broke the antenna rule at the far gate (a cumulative ratio of up to 320
against 200) and took up to 2 ns on the late-set path in trial layouts. Frame
start is tapped on a branch of its buffer tree that reaches no mux, because
the trunk also drives the metadata copy and the enable of the register bank's
clock gate, and an added load joins only a copy of a signal whose driver
stays within the fanout of 8. The spare cells of change 1 are listed below;
the whole selection lies among the ``meta_active`` registers, and the window
bits cross to it inverted, so each mux takes its lower entry on A1.

=====  ========  ==================================================  =====================  ==============================
Cells  Kind      Inputs                                              Output                 Placed beside
=====  ========  ==================================================  =====================  ==============================
4      inv       ``tally_window[3:0]``, after the hold buffer that   ``tally_window_*_n``   Each window-ID register or its
                 is a register's only load in A0                                            hold buffer
8      mux2      S ``tally_window_0_n``, A0 overlay bit of the odd   ``overlay_level0_*``   The two ``meta_active``
                 window, A1 of the even window                                              registers
4      mux2      S ``tally_window_1_n`` (relayed), A0 upper and A1   ``overlay_level1_*``   Between the two muxes that it
                 lower entry from level 0                                                   takes
2      mux2      S ``tally_window_2_n`` (relayed), A0 and A1 from    ``overlay_level2_*``   Between the two muxes that it
                 level 1 as above                                                           takes
1      mux2      S ``tally_window_3_n`` (relayed), A0 and A1 from    ``overlay_level3_0``   Between the two muxes that it
                 level 2 as above                                                           takes
8      inv       Relays of ``tally_window_1_n`` to                   ``*_relay_1``,         A third and two thirds of the
                 ``tally_window_3_n`` and ``overlay_level3_0``       ``*_relay_2``          way
1      sdfrbpq   D ``overlay_level3_0`` (relayed), unit gate's       ``count_skip``         The join mux
                 leaf, reset tied high
1      mux2      S ``count_skip``, A0 ``count_enable``, A1 low       ``count_increment``    Bin counters
=====  ========  ==================================================  =====================  ==============================

The spare cells of change 2 are listed below. ``set_completing_any`` is high
while either link completes a set.

=====  ========  ==================================================  =======================  ==============================
Cells  Kind      Inputs                                              Output                   Placed beside
=====  ========  ==================================================  =======================  ==============================
2      inv       Inverse of ``recv_last``, at the gate that forms    ``set_completing``       That gate
                 it, ahead of its buffers
1      nor2      ``set_completing`` of both links                    ``set_completing_n``     Between the two taps
1      inv       ``set_completing_n``                                ``set_completing_any``   The NOR2
1      mux2      S ``build_done``, A0 ``frame_open``, A1 low         ``frame_held``           ``build_done`` register
1      mux2      S and A1 ``frame_held``, A0 frame start             ``frame_open_next``      The frame-start branch
1      sdfrbpq   D ``frame_open_next``, free leaf, core reset        ``frame_open``           Nearest free leaf to the frame
                                                                                              start
1      mux2      S ``access_state[1]``, A0 ``access_state[0]``, A1   ``access_execute``       ``access_state``
                 low
1      mux2      S ``tbl_we``, A0 ``access_execute``, A1 low         ``execute_read``         ``access_execute``
1      nand2     ``execute_read``, STATUS select                     ``late_clear_n``         The select's sink nearest the
                                                                                              flag
2      inv       ``late_clear_n``                                    ``late_clear``,          The NAND2
                                                                     ``late_clear_read``
1      mux2      S ``status_late_set``, A0 ``frame_open_next``, A1   ``late_flag_or_open``    The flag
                 high (nearest tie-high cell)
1      mux2      S ``late_clear`` (relayed), A0                      ``late_held``            The flag
                 ``status_late_set``, A1 low
1      mux2      S ``late_clear`` (relayed), A0                      ``late_held_or_open``    The flag
                 ``late_flag_or_open``, A1 ``frame_open_next``
1      mux2      S ``set_completing_any`` (relayed), A0              ``late_next``            The flag
                 ``late_held``, A1 ``late_held_or_open``
1      sdfrbpq   D ``late_next``, free leaf, core reset              ``status_late_set``      Latest-clocked free leaf near
                                                                                              the frame start
1      and2      ``status_late_set`` through four relays,            ``late_read``            Read-data bit 15
                 ``late_clear_read``
1      or2       A0's D input of ``acc_rdata[15]``, ``late_read``    ``read_word_15``         Read-data bit 15
8      inv       Relays of ``set_completing_any`` and                ``*_relay_1`` to         A third and two thirds of the
                 ``late_clear`` (two each), ``status_late_set``      ``*_relay_4``            way; fifths for four
                 (four)
=====  ========  ==================================================  =======================  ==============================

Free-running spare flip-flops lie only in the west half of the core, so
``frame_open`` takes the one nearest the frame start, between it and the
links' receive logic, and the flag, of those within 40 um of the nearest,
the one whose clock arrives latest: in a trial layout on the r24 database
the flag's set path missed setup by 0.148 ns from a flip-flop clocked
0.235 ns before its neighbour in the same group. The flag's next state,
``late_held | (set_completing_any & frame_open_next)``, is formed as
``set_completing_any ? (late_held | frame_open_next) : late_held``, so that
the set, which arrives last, passes one mux: through two, it missed setup
by 0.048 ns (b0) and 0.149 ns (b0_flag) on the final A0 database. The
clear passes two muxes as well: ``late_held | frame_open_next`` is formed as
``late_clear ? frame_open_next : (status_late_set | frame_open_next)``, whose
OR takes the flag's own output, which is early. The STATUS select arrives
late in the cycle, so the register terms of the clear (EXECUTE, not a write)
are merged ahead of it, and the NAND2 of the two lies at the select's sink
nearest the flag: tapped beside the read-data register, 190 um off the
select's wire, the select took 37 fF more, and the clear, through three
muxes, missed setup by 0.105 ns (b0) and 0.212 ns (b0_flag). The flag's
850 um crossing to the read gate, cut in three, broke the antenna rule at
its last segment there, so it is cut in five by four relays, and the read
gate is an AND2 of it and ``late_clear_read``. A set can complete late in
the cycle, and so can
the frame start, so both reach the flag through one long wire each within
the cycle. Routing must end with no violation and no antenna. A diode would
be an added cell, so an antenna is mended only with jumpers, then by
routing the failing nets again, and last by moving their route guides from
Metal2 and Metal3 to Metal4 and Metal5 with a via stack at each pin. The
far gate then sees only its stack below Metal4, and the driver joins the
wire on Metal4. A long relay wire whose driver reached it through a short
Metal4 bridge beside its pin needs this last step.

The B0 testbench sends each neighbour set for frame f only after the hold-off
that follows frame f - 1, as a neighbour does whose build ends with the tile's
own. A set sent earlier would complete during the build and set the flag. The
B0 runs differ from those of A0 as given below, and the limit of twelve runs
leaves no room for ``exchange_span``, whose delayed sets ``late_set`` replaces
with sets that the model times exactly.

=====================================  ==========  ==========================================================
Run                                    Variants    Content
=====================================  ==========  ==========================================================
``+test=stall_positions``              b0          Case ``b0_overlay``: overlay windows on zone edges and
                                                   one pixel off them, a whole zone and half a zone
                                                   covered, a zone covered after a valid build, a window
                                                   turned to overlay at a frame start, and stalls that hold
                                                   an overlay pixel at stage 3 behind a counted one
``+test=tables +case=b0_tables``       b0          The ``tables`` case, whose window 2 is an overlay
``+test=late_set``                     both        Case ``b0_late``: sets on time and late on both links,
                                                   reads that return and clear the flag, a set that starts
                                                   inside a frame and completes before the next, then a
                                                   core reset with the flag set
=====================================  ==========  ==========================================================

The B0 cases are written by ``eco/gen_b0_cases.py`` with the model of the b0
copy, and ``make b0-check-cases`` compares them, and the A0 cases that B0
leaves unchanged, with fresh runs of the generators.

9.5 Revision B1
---------------

Revision B1 is a metal-only change of B0's routed databases, under the same
rules as B0 (section 9.3). It takes only spare cells that B0 left free and
keeps every cell and connection of B0's changes. It carries change 3 below
on both links, and it is built in two variants, one on each B0 variant.

=================  ============================================================  =====  =====
Change             Implementation in B1                                          Cells  Limit
=================  ============================================================  =====  =====
3 Link abandon     A new build or a disable also clears the send skid flag, so   2      30
                   that an abandoned set leaves only the word on the port
                   (section 6.2). A spare mux on each link passes the skid
                   flag to the send port's next state only while ``send_stop``
                   is low.
=================  ============================================================  =====  =====

The variants are listed below. Each applies the patches of its B0 variant,
then ``link_abandon`` and ``link_abandon_test`` (section 9.4), and ``make
b1-rtl`` writes the copies.

=========  ==========================  ==========
Variant    Laid out on                 Changes
=========  ==========================  ==========
b1         b0's final database         1, 2, 3
b1_flag    b0_flag's final database    2, 3
=========  ==========================  ==========

In B0 both next states of each link's send port, ``tx_valid`` and
``tx_skid_valid``, come from one AOI21 that forms
``~((fetch_full & ~send_stop) | skid_or_header)``, where ``skid_or_header``
is an inverted NOR2 of ``tx_skid_valid`` and the header term. ``send_stop``
is the NOR2 of ``build_done`` and ``~enable`` on the AOI21's other input.
Change 3 puts a spare mux ahead of the AOI21's B1 input, selected by
``~send_stop``, that passes ``skid_or_header`` while the link sends and the
header term alone while it stops. Its spare cells are listed below.

=====  ========  ==================================================  ===================================  ===========================
Cells  Kind      Inputs                                              Output                               Placed beside
=====  ========  ==================================================  ===================================  ===========================
2      mux2      S ``~send_stop``, A1 ``skid_or_header``, A0 the     ``u_link_*.skid_kept_or_header``,    The AOI21 (nearest free
                 header term                                         to the AOI21's B1 input              grid mux)
=====  ========  ==================================================  ===================================  ===========================

The ECO script (``flow/scripts/b1_eco.tcl``) finds each of these nets from
the skid flag's register and stops with an error where the structure
differs. The B1 testbench adds a case to the exchange run, in which the
testbench's neighbour holds its ready low across a build of the tile and
then releases it. A0 and both B0 variants fail it, so that it lives in a
test patch of its own.

9.6 Revision B2
---------------

Revision B2 is a metal-only change of B1's routed databases, under the same
rules as B0 (section 9.3). It takes only spare cells that B0 and B1 left
free and keeps every cell and connection of their changes. It carries
change 4 below, and it is built in two variants, one on each B1 variant.

=================  ============================================================  =====  =====
Change             Implementation in B2                                          Cells  Limit
=================  ============================================================  =====  =====
4 Core-reset sync  The ring side's state machine reads the core-reset state      4      30
                   only through a two-flop synchronizer on the free ring clock,
                   so that a core reset that falls at any point of the ring
                   clock period reaches all of its flip-flops at the same edge
                   (section 8.2).
=================  ============================================================  =====  =====

The variants are listed below. Each applies the patches of its B1 variant,
then ``core_ready_sync`` (section 9.4), and ``make b2-rtl`` writes the
copies. The patch changes only the ring bridge, and the testbench and model
of B1 serve B2 unchanged.

=========  ==========================  ==========
Variant    Laid out on                 Changes
=========  ==========================  ==========
b2         b1's final database         1, 2, 3, 4
b2_flag    b1_flag's final database    2, 3, 4
=========  ==========================  ==========

In A0 the bridge's core-ready flag, the output of the core-reset
synchronizer on the ring clock or the core reset itself in scan mode, is
read by every flip-flop of the ring side's state machine. The core reset
clears it at any point of the ring clock period, so a fall inside the setup
and hold window of a ring edge could leave the state machine idle with no
response sent, and the ring stopped. Synthesis folds the scan-mode mux into
one AOI21 that forms ``~core_ready``, whose output net is the only form of
the flag that the state machine reads. Change 4 inverts that net into the
first of two spare flip-flops and drives the AOI21's former loads from the
second through another spare inverter. Both flip-flops take the bridge's
ring reset, so that the copy reads "not ready" for two ring cycles after a
ring reset, as in the RTL. The spare cells are listed below.

=====  =======  =============================================  =================================================  ====================
Cells  Kind     Inputs                                         Output                                             Placed beside
=====  =======  =============================================  =================================================  ====================
1      inv      ``~core_ready``, the AOI21's output            ``u_ring_bridge.core_ready``                       The AOI21
1      sdfrbpq  D ``core_ready``, free ring clock, ring reset  ``u_ring_bridge.u_core_ready_sync.sync_meta``      Free ring clock leaf
1      sdfrbpq  D ``sync_meta``, free ring clock, ring reset   ``u_ring_bridge.core_ok``                          Free ring clock leaf
1      inv      ``core_ok``                                    ``u_ring_bridge.core_ok_n``, to the AOI21's loads  The AOI21
=====  =======  =============================================  =================================================  ====================

The spare flip-flops nearest the bridge run on the gated ring clock, which
stops while the ring is idle, so change 4 takes two of the cluster whose
flip-flops are on the free ring clock, about 175 um away, and keeps the
clock tree's sinks. The ECO script (``flow/scripts/b2_eco.tcl``) finds the
AOI21 from the synchronizer's register and stops with an error where the
structure differs. Error 1 answers an access at most two ring cycles later
than in B1, and an access may be answered with error 1 up to five ring
cycles after the release of ``rst_core_n`` (Avezzano-TMO Interface, section
5.3). The split bench of the Avezzano-TMO Test Plan, section 5.5, shows the
fault on A0's RTL and its absence on B2's.

9.7 Revision B3
---------------

Revision B3 is a metal-only change of B2's routed databases, under the same
rules as B0 (section 9.3). It takes only spare cells that B0 to B2 left
free and keeps every cell and connection of their changes. It carries
change 5 below, and it is built in two variants, one on each B2 variant.

=================  ============================================================  =====  =====
Change             Implementation in B3                                          Cells  Limit
=================  ============================================================  =====  =====
5 Link send ready  On each link only ``tx_valid`` reads ``tx_ready``. The word   4      30
                   register and the send skid load only while ``tx_valid`` is
                   low, so that a neighbour's core reset that clears
                   ``tx_ready`` at any point of the clock period never splits
                   the port's flip-flops (section 6.2).
=================  ============================================================  =====  =====

The variants are listed below. Each applies the patches of its B2 variant,
then ``link_ready`` and ``link_ready_test`` (section 9.4), and ``make
b3-rtl`` writes the copies. ``link_ready`` changes only the link's send
port. ``link_ready_test`` changes only the testbench's check of the east
send's pace after a release (Avezzano-TMO Test Plan, section 6.1), and the
model of B1 serves B3 unchanged.

=========  ==========================  =============
Variant    Laid out on                 Changes
=========  ==========================  =============
b3         b2's final database         1, 2, 3, 4, 5
b3_flag    b2_flag's final database    2, 3, 4, 5
=========  ==========================  =============

In A0 to B2 a word taken from the send port is decided by 34 flip-flops at
once: ``tx_valid``, the skid's valid flag and the load enable of the 32
``tx_data`` flip-flops all read ``tx_ready``. The tiles share ``clk_core``,
but a neighbour's core reset clears its ``rx_ready`` asynchronously, so a
fall inside the setup and hold window of an edge could leave one word on the
port and in the skid, drop a word, or put a word on the port that mixes the
bits of two. Synthesis forms ``tx_valid & ~tx_ready`` in one NOR2B, whose
output, directly or through an inverter and buffers, is the only form of
``tx_ready`` that the port's flip-flops read. Change 5 feeds the NOR2B's
``tx_ready`` input from a spare inverter of ``tx_valid``, which turns its
output into ``tx_valid``, and gives the NAND2 that forms the next state of
``tx_valid`` a spare mux that selects the inverse of that state, from
``tx_ready`` while a word is on the port and from the waiting word
otherwise. The spare cells of each link are listed below.

=====  =====  =======================================  ================================  =============
Cells  Kind   Inputs                                   Output                            Placed beside
=====  =====  =======================================  ================================  =============
1      inv    ``tx_valid``                             ``tx_empty``, to the NOR2B        The NOR2B
1      mux2   S ``tx_valid``, A0 the NAND2's former    ``tx_valid_next_n``, to both      The NAND2
              input, A1 ``tx_ready``                   inputs of the NAND2
=====  =====  =======================================  ================================  =============

After a word is taken the port is empty for one cycle before the next word
or the skid's word is loaded. The sender pushes a word every three cycles at
most, so a neighbour that takes every word at once sees the same cycles as
in B2. After a stall, the words waiting at the port, in the skid and in the
fetch register go out one every two cycles rather than back to back. The
ECO script (``flow/scripts/b3_eco.tcl``) finds the NOR2B from
``tx_valid``'s register and the NAND2 from its D input, and stops with an
error where the structure differs. The receive port reads ``rx_valid`` in
one flip-flop while its word register is free, and in the skid's valid flag
and ``rx_ready`` while the register is full, where a split leaves at most one
cycle in which ``rx_ready`` is high with the skid full or low with it empty.
The neighbour's ``tx_valid`` stays low for the whole of its core reset, so
a split decides only whether the word at the port was taken, never takes it
twice, and the receive port is unchanged. The split
bench of the Avezzano-TMO Test Plan, section 5.6, shows the fault on A0's
RTL and on B2's, and its absence on B3's on both ports.

9.8 Revision B4
---------------

Revision B4 is a metal-only change of B3's routed databases, under the same
rules as B0 (section 9.3). It takes only spare cells that B0 to B3 left
free and keeps every cell and connection of their changes. It carries
change 6 below, and it is built in two variants, one on each B3 variant.

==================  ===========================================================  =====  =====
Change              Implementation in B4                                         Cells  Limit
==================  ===========================================================  =====  =====
6 Receiver disable  On each link ``recv_open`` is cleared in every cycle in      2      30
                    which the link is disabled, so that a disable discards the
                    partial set whether or not a word arrives during it
                    (section 6.3).
==================  ===========================================================  =====  =====

The variants are listed below. Each applies the patches of its B3 variant,
then ``link_disable`` and ``link_disable_test`` (section 9.4), and ``make
b4-rtl`` writes the copies. ``link_disable`` changes only the receiver's
``recv_open`` register. ``link_disable_test`` makes a CONTROL write that
clears a link enable discard that link's partial set in the reference
model, and adds the testbench run ``link_disable`` (Avezzano-TMO Test Plan,
section 3.13), which B4's sign-off plays after the late-set case in one run.

=========  ==========================  ================
Variant    Laid out on                 Changes
=========  ==========================  ================
b4         b3's final database         1, 2, 3, 4, 5, 6
b4_flag    b3_flag's final database    2, 3, 4, 5, 6
=========  ==========================  ================

In A0 to B3 ``recv_open`` is written only in a cycle with a received word,
and the clear for a disabled link sits inside that condition. A disable and
enable that no word crosses therefore leave the set open with its word
index, and the data words received after the enable are stored as the rest
of the discarded set. The last of them completes it, counts it in
``sets_completed`` and makes it the newest copy, which the next frame start
puts into use. CONTROL's link enables reset to 1 and are held inverted in
flip-flops that reset to 0. Change 6 puts a spare mux ahead of the D input
of each link's ``recv_open``, selected by that inverted enable, which passes
the former next state while the link is enabled and the mux's tie-low input
while it is disabled. The select is taken from the buffered copy of the
enable that runs nearest the mux, because the register's own net spans the
core and broke the antenna rule when it was routed again with the new pin.
The spare cells of each link are listed below.

=====  =====  ===============================================  ==========================  ===============
Cells  Kind   Inputs                                           Output                      Placed beside
=====  =====  ===============================================  ==========================  ===============
1      mux2   S the inverted link enable, A0 the former next   ``recv_open_kept``, to the  ``recv_open``
              state of ``recv_open``, A1 tied low              D input of ``recv_open``
=====  =====  ===============================================  ==========================  ===============

The word index and the set number keep their values, because a header
restarts the index before the next set is stored. The ECO script
(``flow/scripts/b4_eco.tcl``) finds each ``recv_open`` and link enable
register by name, and stops with an error where the enable is not a
reset-to-1 register on a reset-to-0 flip-flop or the mux's A1 is not tied
low.

10 Floorplan
============

10.1 Core size
--------------

The core is sized first from the cell and macro area at 53% utilization and an
aspect ratio of about 1.6:1, long east-west, and the die margins are added
outside it. The outline is fixed at RTL freeze from the synthesized area of the
frozen netlist, which counts the tie cells of the scan flip-flops and leaves
out the buffers that synthesis inserts and placement removes. The derivation
is given below.

==================  ======================  ===================================================================
Quantity            Value                   Derivation
==================  ======================  ===================================================================
Macro area          0.951 mm2               2 x 784.48 x 118.78 + 4 x 416.64 x 118.78 + 8 x 596.48 x 118.78 um2
Standard-cell area  0.786 mm2               Frozen netlist, 5,876 tie cells in, 0.476 mm2 of synthesis buffers out
Core area           3.28 mm2                (0.786 + 0.951) / 0.53
Core width          2,289.60 um             sqrt(3.28 mm2 x 1.6), to the nearest of 4,770 sites of 0.48 um
Core height         1,432.62 um             Core area / width, to the nearest of 379 rows of 3.78 um
Utilization         52.9%                   (0.786 + 0.951) / (2,289.60 x 1,432.62 um2)
Cell density        34%                     Standard cells over the core area left free by the macros
Die margin          10.08 um                On each side, outside the core
Die                 2,309.76 x 1,455.30 um  3.36 mm2
==================  ======================  ===================================================================

10.2 Macro rows
---------------

The macros lie in six rows, each with a west slot and an east slot, around a
macro-free hub over the full core height. They keep orientation R0 or MX, so
their Metal4 supply pins run north-south under the Metal5 straps, and their
pins face a channel. The rows from north to south are listed below.

==============  =========  ===========  ====================================  ===============
Row             Pins face  Orientation  West slot                             East slot
==============  =========  ===========  ====================================  ===============
1 (north edge)  South      R0           ``u_stats_bank0``                     ``u_lut_bank0``
2               North      MX           ``u_stats_bank1``                     ``u_lut_bank3``
3               South      R0           ``u_curve_bank0``, ``u_curve_bank1``  ``u_lut_bank5``
4               North      MX           ``u_curve_bank2``, ``u_curve_bank3``  ``u_lut_bank6``
5               South      R0           ``u_lut_bank1``                       ``u_lut_bank2``
6 (south edge)  North      MX           ``u_lut_bank4``                       ``u_lut_bank7``
==============  =========  ===========  ====================================  ===============

Row 1 sits within a cell row of the core's north edge, row 6 on its south
edge, and every slot on the core's west or east edge. The two curve banks of
a west slot stand 12 sites (5.76 um) apart, which keeps their n-wells and
buried n-layers to the kit's spacing rules (NW.b1, NBL.c, NBL.d). Rows 2 and 3, and rows 4 and 5, stand back to back
with a gap of about two cell rows that keeps their Metal4 supply pins apart.
The rest of the height is split evenly into three channels and rounded to the
row grid, and each macro is placed on the row grid. The regions from south to
north are listed below, with y measured from the core's south edge.

================  ======================  ===============================================
Region            y (um)                  Contents
================  ======================  ===============================================
Row 6             0 to 118.78
South channel     118.78 to 343.98        Capture registers of LUT banks 1, 2, 4 and 7
Rows 5 and 4      343.98 to 591.28
Middle channel    591.28 to 827.82        Curve reads and capture, LUT banks 5 and 6
Rows 3 and 2      827.82 to 1,075.12
North channel     1,075.12 to 1,311.66    Statistics, LUT banks 0 and 3
Row 1             1,311.66 to 1,430.44
================  ======================  ===============================================

The north and middle channels are 236.5 um high, 62 cell rows plus the
rounding of the macro positions, and the south channel takes the remaining
225.2 um.

10.3 Hub
--------

The widest rows are rows 3 and 4, with 839.04 um of curve banks in the west
slot and 596.48 um in the east slot, which stands one site short of the
core's east edge. The hub between them is 853.4 um wide. Each slot keeps a
halo of 20 um toward the hub, which leaves 813.4 um for cells (x = 869.12 to
1,682.56 um). The outline follows the
synthesized area, so the hub width for other cell areas is given below.

==================  ==================  ================  ==================  ==============
Standard-cell area  Core (um)           Hub, macro-free   Hub, inside halos   Middle channel
==================  ==================  ================  ==================  ==============
0.60 mm2            2,163.8 x 1,353.2   733.1 um          693.1 um            210.1 um
0.50 mm2            2,092.8 x 1,307.9   662.1 um          622.1 um            195.0 um
0.35 mm2            1,981.9 x 1,239.8   551.2 um          511.2 um            172.3 um
==================  ==================  ================  ==================  ==============

The hub carries the clock trunk, the ring pins from the north edge, the test
and clock pins from the south edge, and every signal between channels. It
holds the luminance and zone logic, the tone mapper's evaluation and blend,
the curve generator, the LUT bank steering and the interpolator, the register
bank and the ring node. Soft blockages keep the placer from filling the mouths
of the channels beside the hub.

10.4 Pins
---------

The block has 270 signal pins. Video input and the west link enter on the west
edge, video output and the east link leave on the east edge, both within the
channels' height. The ring pins are on the north edge and the clock, reset and
test pins on the south edge, both within the hub's width. No pin faces a macro
row. Every functional input and output is registered at its port, so the port
budgets are spent on wire and no port feeds another port. The pin order is
given in the Avezzano-TMO Integration Notes, section 2.

10.5 Cell count
---------------

The synthesized netlist of run r21 (``HIST_BINS`` = 8) contains 49,723 logic
cells against the estimate of about 31,000. The count leaves out the 53,779
buffers and delay cells that synthesis inserts, the two tie cells and the 14
SRAMs, and equals the sign-off's ``logic_cells`` figure. Registers and clock
gates carry the instance names of their units. Every other cell is counted
with the unit whose registers, SRAMs or output ports its output reaches, and
a cell that reaches two or more units is counted apart. The count by unit is
given below.

===========================  =========  =======  =======
Unit                         Registers    Logic    Total
===========================  =========  =======  =======
Input and output                   154      188      342
Luminance                          258    2,975    3,233
Zone statistics                    304    1,626    1,930
Curve generator                    591    4,880    5,471
Edge-curve exchange                463      977    1,440
Curve store                        223    1,269    1,492
Local tone mapper                1,190   17,588   18,778
Gamut matcher                    1,295   12,252   13,547
Register ring                      593    2,175    2,768
Top level                            6        7       13
Shared by two or more units          0      709      709
All units                        5,077   44,646   49,723
===========================  =========  =======  =======

The registers include the 32 clock gates. The top level holds the two reset
synchronizers, the pixel clock gate and the input hold-off. The table is
printed by ``python3 scripts/unit_cells.py NETLIST`` from the flat netlist
that ``make synth`` writes (``1_2_yosys.v`` in the base results folder).

The estimate was not split by unit, so no unit has a budget of its own to
exceed. The excess of about 18,700 cells lies in the arithmetic of the pixel
path. The local tone mapper and the gamut matcher together hold 32,325 cells,
more than the whole estimate, because both multiply at one pixel per cycle.
For every pixel the tone mapper evaluates four curves, each from a 15-bit
knot times a 9-bit fraction complement plus the next knot times an 8-bit
fraction, forms four 9 x 9 bilinear weights, blends with four gains of 15
bits times weights of 17 bits and multiplies R, G and B by the 15-bit gain.
The gamut matcher multiplies four 12-bit vertex values of each channel by
10-bit weights (twelve products) and steers the 48-bit words of eight LUT
banks to four vertices. The curve, blend and interpolation products are
split into digit products, each ending in a register within one cycle of
7.518 ns, and this restructuring of the stages added about 7,000 cells (run
r03). The curve generator, the third largest unit, holds the 30-bit digit
products of the curve build and the restoring divider that normalizes each
zone. ``HIST_BINS`` is already at its smallest legal value, and the first
synthesis grew by only 262 cells from 8 to 16 bins (run r01).

10.6 Antenna diodes
-------------------

The gate of an SRAM input sees the metal of its pin inside the macro as well
as the routed wire, and the driver protects it only from the layer on which
the route joins the driver. The ECO stage therefore places a diode
(``sg13g2_antennanp``) beside every signal input of each SRAM, just outside
the halo of the macro edge that holds the pin, and beside every gate that an
SRAM output drives. Clock pins have none, because their nets reach the pin
as a via stack from Metal4. Each ECO pass adds a diode where a buffer has
moved a pin to a new net, or where legalization has left the first diode
more than 50 um from its SRAM pin. In run r36 A0 carries 2,863 diodes at SRAM
inputs and 692 at gates driven by SRAM outputs. Every revision's GDS is
checked with the kit's antenna rules, a diode or driver counted only from
the metal that joins it (``make check-antenna-gds``).

11 Power Grid
=============

The grid has Metal1 followpin rails, horizontal Metal5 straps and vertical
TopMetal1 straps, which are the block's supply pins (VDD and VSS). The Metal5
straps cross the Metal4 supply pins of every macro (``VDD!``, ``VDDARRAY!`` and
``VSS!``), and ``VDDARRAY!`` is joined to VDD. Signals route on Metal1 to
Metal5 and never above. TopMetal2 is left to the chip, and the block draws no
shape on it.

The static drop must stay at or below 3% of the supply on each rail. It is
computed with the grid fed where the chip's TopMetal2 straps cross the
TopMetal1 pins. The drops of the chip's grid and the block's grid add, so the
3% is the block's own share.

12 Targets
==========

The targets are those of the specification, at the slow corner (1.08 V,
125 C, with 5% OCV) unless stated, and are listed below. The measured figures
of each revision are given, with the run that made them, in the results table
of the project README, section Targets.

===============================  ================================================================
Target                           Limit
===============================  ================================================================
Setup and hold                   Met in ``func`` and ``shift``, hold also at the fast corner
Pixel latency                    Constant, at most 22 cycles (design 20)
Throughput                       At least 1.0 pixel per cycle
Clock insertion delay            At most 3.0 ns
Clock skew                       At most 0.6 ns
Idle standard-cell power         At most 15% of full load
Static IR drop                   At most 3% per rail
Antenna ratio                    At most 200 on the GDS, with the SRAMs' own metal and gates
Spare cells                      At least 2% of instances, five kinds, 150 um to every flip-flop
B0 changes                       At most 30 gates each, layers through Cont identical to A0
===============================  ================================================================

Throughput is the number of pixels accepted divided by the number of cycles in
which ``vin_tvalid`` was high, with ``vout_tready`` held high and the source
valid through every active line. Latency is counted from the edge at which
``vin`` accepts a pixel to the edge at which ``vout`` is accepted, with
``vout_tready`` held high, and must be the same for every pixel.

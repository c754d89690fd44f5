======================
Avezzano-TMO Interface
======================

1 Ports
=======

Every functional input and output of ``avezzano_tmo`` is registered at its
port. The ports are listed below. The arithmetic applied between the video
ports is given in the Avezzano-TMO Block Specification, section 3.

==================  =========  =====  ========  ===========================================================
Port                Direction  Width  Clock     Description
==================  =========  =====  ========  ===========================================================
``clk_core``        in         1                Core clock, 133 MHz
``clk_ring``        in         1                Ring clock, 25 MHz
``rst_core_n``      in         1      async     Core-domain reset, active low
``rst_ring_n``      in         1      async     Ring-domain reset, active low
``vin_tvalid``      in         1      core      Video input valid
``vin_tready``      out        1      core      Video input ready, registered
``vin_tdata``       in         36     core      R in bits 11:0, G in 23:12, B in 35:24, 12-bit PQ codes
``vin_tuser``       in         5      core      Bit 0 start of frame, bits 4:1 window ID
``vin_tlast``       in         1      core      End of line
``vout_tvalid``     out        1      core      Video output valid
``vout_tready``     in         1      core      Video output ready
``vout_tdata``      out        30     core      R in bits 9:0, G in 19:10, B in 29:20
``vout_tuser``      out        1      core      Start of frame
``vout_tlast``      out        1      core      End of line
``xw_tx_valid``     out        1      core      West link send valid
``xw_tx_ready``     in         1      core      West link send ready
``xw_tx_data``      out        32     core      West link send word, this tile's column 0
``xw_rx_valid``     in         1      core      West link receive valid
``xw_rx_ready``     out        1      core      West link receive ready
``xw_rx_data``      in         32     core      West link receive word, the west neighbour's column 7
``xe_tx_valid``     out        1      core      East link send valid
``xe_tx_ready``     in         1      core      East link send ready
``xe_tx_data``      out        32     core      East link send word, this tile's column 7
``xe_rx_valid``     in         1      core      East link receive valid
``xe_rx_ready``     out        1      core      East link receive ready
``xe_rx_data``      in         32     core      East link receive word, the east neighbour's column 0
``ring_in_valid``   in         1      ring      Flit valid from the previous tile
``ring_in_data``    in         16     ring      Flit from the previous tile
``ring_out_valid``  out        1      ring      Flit valid to the next tile
``ring_out_data``   out        16     ring      Flit to the next tile
``scan_en``         in         1                Scan shift enable
``scan_mode``       in         1                Scan mode, low in functional operation
``scan_in``         in         8                Chain inputs, chains 0 to 6 core, chain 7 ring
``scan_out``        out        8                Chain outputs, tied low until the chains are stitched
==================  =========  =====  ========  ===========================================================

1.1 Video input
---------------

A pixel is transferred at a rising edge of ``clk_core`` at which
``vin_tvalid`` and ``vin_tready`` are both high. The source must not withdraw
``vin_tvalid``, or change data or flags, while ``vin_tvalid`` is high and
``vin_tready`` is low. ``vin_tready`` is low in three cases:

1. while the core is in reset,
2. during the input hold-off, from the cycle after the acceptance of a frame's
   last pixel until the curve build of that frame is done,
3. while the input skid buffer is full because the output is stalled.

Otherwise it is high, so with ``vout_tready`` held high the block accepts one
pixel every cycle in which the source is valid. STATUS bit 4 shows the
hold-off. ``vin_tready`` rises within four core cycles of the release of
``rst_core_n``, and after an output stall within two cycles of
``vout_tready``.

A frame consists of exactly H lines of W pixels, as held in the active copies
of FRAME_HEIGHT and FRAME_WIDTH. Its first pixel carries start of frame and
the last pixel of each line carries ``vin_tlast``. The window ID may change
from pixel to pixel. After a core reset, the first pixel sent must carry start
of frame. A frame that does not match the active geometry is outside this
specification.

1.2 Video output
----------------

Pixels leave in the order in which they arrived, none lost and none repeated,
each with the start-of-frame and end-of-line flags of its input pixel. With
``vout_tready`` held high, a pixel accepted at ``vin`` at rising edge *n* is
accepted at ``vout`` at edge *n* + 20. While ``vout_tready`` is low,
``vout_tvalid`` and the data stay unchanged. ``vout_tvalid`` is low in the
cycles for which no pixel is ready, for example after gaps at the input.

1.3 Exchange links
------------------

Each link has a send port (``tx``) and a receive port (``rx``), which work
independently. Words follow the transfer rule of the video ports, and the
block never withdraws ``tx_valid`` or changes ``tx_data`` while ``tx_ready``
is low. Only revision B3 keeps this rule when the neighbour's core reset
clears ``tx_ready`` inside the setup and hold window of a clock edge. A0 to
B2 can then change ``tx_data`` under ``tx_valid``, so that one word is sent
twice, dropped or mixed with the next. The set and word formats and the rules for sending and receiving are
given in the Avezzano-TMO Block Specification, section 6.

The receive port keeps ``rx_ready`` high while its link is enabled and it can
take a word. It may drop ``rx_ready`` while received words wait for a free
cycle of their curve bank. A disabled link keeps ``rx_ready`` high and
discards every word, and its send port sends nothing. Disabling a link
abandons the set that it is sending, after the word on the port has been
taken, and discards the set that it is receiving. Only revision B4 discards
that set when no word arrives while the link is disabled. In A0 to B3 the
data words that follow the enable complete it, so a set that was discarded
can be counted in LINK_WEST or LINK_EAST and used at the seam.

1.4 Register ring ports
-----------------------

A flit is transferred at every rising edge of ``clk_ring`` at which its valid
is high. The ring has no ready, so a tile takes or forwards every flit. A
packet is a run of consecutive valid flits. A flit that the tile does not take
leaves on ``ring_out`` after a fixed delay, in the same order, and the flits
of a packet stay consecutive. A response leaves in place of the request that
it answers.

2 Ring Protocol
===============

2.1 Packets
-----------

Every packet starts with a header flit, whose fields are given below.

=====  =====  ===================================================================
Bits   Field  Values
=====  =====  ===================================================================
15:14  Kind   0 write request, 1 read request, 2 response OK, 3 response error
13:10  Hop    Number of tiles still to pass before the addressed tile
9:0    Tag    Chosen by the master, returned in the response
=====  =====  ===================================================================

The packets are listed below. A response header carries hop 0 and the tag of
its request.

================  =====  ==================  ============  =================
Packet            Flits  Flit 0              Flit 1        Flit 2
================  =====  ==================  ============  =================
Write request     3      Header, kind 0      Address       Write data
Read request      2      Header, kind 1      Address
OK to a write     2      Header, kind 2      0
OK to a read      2      Header, kind 2      Read data
Error response    2      Header, kind 3      Error code
================  =====  ==================  ============  =================

A tile forwards a request whose hop is not 0 with the hop decremented by 1,
and takes a request whose hop is 0. It answers with a response once the access
is done, and forwards every response unchanged. At the rated clocks the first
response flit leaves 8 or 9 ring cycles after the ring edge that took the
request's last flit, or 4 for error 1 from a core in reset, and at most 9 for
any access that is not a LUT access. A LUT access adds its wait for the bank, which ends with
error 2 after 1024 core cycles (section 2.2). The master keeps one access
outstanding and waits for its response before it sends the next, so at most
one packet travels on the ring. A packet whose length differs from the table,
or more than one packet on the ring, is outside this specification.

2.2 Error codes
---------------

The error codes and the state that each leaves are listed below.

====  ==========================================  ============================================
Code  Cause                                       Effect of the access
====  ==========================================  ============================================
1     The core is in reset, or a core reset       None on the registers, which are reset. A
      arrived during the access                   LUT write may or may not have been done.
2     A LUT table access waited 1024 core cycles  Cancelled, nothing written. The master
      for its bank, counted from the core's       retries.
      first request for it
3     Unmapped address, or a write to a           None
      read-only register
====  ==========================================  ============================================

3 Registers
===========

3.1 Register map
----------------

Addresses and data are 16 bits wide. Every register is readable, and bits not
listed read 0 and ignore writes. Every address not listed answers with error
3. The registers are listed below.

=================  ================  ======  ======  =========================================================
Address            Name              Access  Reset   Content
=================  ================  ======  ======  =========================================================
0x0000             ID                RO      0xA7E0  Block identifier
0x0001             CONTROL           RW      0x0003  Bit 0 west link enable, bit 1 east link enable
0x0002             FRAME_WIDTH       RW      1920    Bits 10:0, frame width W, clamped (section 3.2)
0x0003             FRAME_HEIGHT      RW      1080    Bits 10:0, frame height H, clamped (section 3.2)
0x0004             ZONE_W_RECIP      RW      273     Bits 15:0, RW
0x0005             ZONE_H_RECIP      RW      243     Bits 15:0, RH
0x0006             SMOOTH_ALPHA      RW      64      Bits 8:0, alpha, 0 to 256
0x0007             CURVE_STRENGTH    RW      128     Bits 8:0, a, 0 to 256
0x0008             STATUS            RO      0x0000  Section 3.3
0x0009             FRAME_COUNT       RO      0       Frames completed since core reset, wraps to 0
0x000A             LINK_WEST         RO      0       Bits 7:0 set number in use, bits 15:8 sets completed
0x000B             LINK_EAST         RO      0       As LINK_WEST, for the east link
0x0010 to 0x001F   META_WRITTEN[n]   RW      0x02    Bits 7:0, written copy of the metadata of window n
0x0020 to 0x002F   META_ACTIVE[n]    RO      0x02    Bits 7:0, active copy of the metadata of window n
0x4000 to 0x5FFF   LUT               RW      None    One 16-bit field of one LUT node (section 3.4)
=================  ================  ======  ======  =========================================================

3.2 Geometry and coefficients
-----------------------------

A write to FRAME_WIDTH, FRAME_HEIGHT, SMOOTH_ALPHA or CURVE_STRENGTH is
limited as given below. The limit applies to the whole 16-bit write data, and
a read returns the limited value of the written copy.

================  ================================  ==========================
Register          Stored value                      Example
================  ================================  ==========================
FRAME_WIDTH       Bits 2:0 cleared, then clamped    2000 stores 1920, 5 stores
                  to Wmin to 1920                   Wmin
FRAME_HEIGHT      Bits 1:0 cleared, then clamped    3 stores 4
                  to 4 to 1080
SMOOTH_ALPHA      Values above 256 store 256        0x0200 stores 256
CURVE_STRENGTH    Values above 256 store 256        0xFFFF stores 256
================  ================================  ==========================

Wmin is 8*(HIST_BINS/2 + 2), which is 48, 80 or 144 for 8, 16 or 32 bins.
ZONE_W_RECIP and ZONE_H_RECIP store any value. They should be written as
round(65536/ZW) and round(65536/ZH) for the zone size of the new geometry
(2731 for a zone of 24 pixels, for example).

3.3 Status
----------

The bits of STATUS are listed below. Every bit is 0 after a core reset.

=====  ==================  ==================================================================
Bit    Name                Meaning
=====  ==================  ==================================================================
0      curves_valid        The first curve build since the core reset is done
1      West available      Column -1 is used in the current frame
2      East available      Column 8 is used in the current frame
3      Build busy          A curve build is in progress
4      Input hold-off      Input held off until the curve build is done
14:5                       0
15     Late set            0 in A0. In B0, a neighbour set completed after its frame started
=====  ==================  ==================================================================

In B0, bit 15 is set when either link completes a set while a frame is open.
A frame is open from its frame-start edge, which counts, to the edge at which
the ``build_done`` of the curve build after it is taken, which does not. Such a
set was sent for a frame that has already started, and it is used from the
next frame start (section 4). The flag then stays set until it is read. The
events that act on it in B0 are listed below.

=============================================  ==============================================
Event                                          Effect on bit 15
=============================================  ==============================================
Set completed while a frame is open            Set
Set completed from the end of the build to     None
the next frame start
Read of STATUS answered OK                     Returns the flag and clears it
Write to STATUS                                None, answered with error 3 as in A0
Core reset                                     Clears it
Ring reset                                     None
=============================================  ==============================================

FRAME_COUNT increments with the ``build_done`` of each frame's curve build.
During the build STATUS therefore shows the build busy while FRAME_COUNT still
holds the previous count. LINK_WEST and LINK_EAST give, in bits 7:0, the set
number from the header of the set in use (0 before any set is in use) and, in
bits 15:8, the number of complete sets received since the core reset, which
counts modulo 256.

3.4 LUT
-------

An address from 0x4000 to 0x5FFF is decoded as 0x4000 + table*0x1000 +
node*4 + ch, with node = r*81 + g*9 + b for the lattice node (r, g, b), each
index from 0 to 8, and ch = 0, 1 or 2 for the R, G or B field. An address with
node above 728 or ch = 3 is unmapped and answers with error 3. A write stores
its 16-bit data in that field alone, and a read returns the field. The
interpolator uses bits 11:0 of each field. The LUT has no reset value and must
be loaded before any window selects it.

3.5 Effect of writes
--------------------

The time at which a write takes effect is given below. The frame start is the
edge at which a pixel with start of frame enters stage 1, which is always its
acceptance edge. Stage 1 is empty when a frame starts, and an empty stage
loads whether or not the output moves.

=============================  =================================================================
Register                       Takes effect
=============================  =================================================================
CONTROL                        At once for sending and receiving. The value at each frame start
                               decides the availability of each side for that frame.
FRAME_WIDTH to CURVE_STRENGTH  At the next frame start, when the active copy loads. The curve
                               build after a frame uses the coefficients active during it.
META_WRITTEN[n]                At the next frame start, when META_ACTIVE[n] loads
LUT                            At once
=============================  =================================================================

4 Shared Resources and Ordering
===============================

Accesses meet at the curve banks, at the LUT banks and at the register
copies. The curve banks serve, in order of priority, pixel reads, the curve
build, the west and then the east receive writes, and the west and then the
east send reads. An access that loses waits for a later cycle and is never
lost. The outcome wherever two requests can meet is given below.

+----------------------------------+----------------------------------------------------------+
| Meeting                          | Outcome                                                  |
+==================================+==========================================================+
| Pixel read and any other access  | The pixel read wins. Every valid pixel that leaves stage |
| at a curve bank                  | 4 reads all four banks, so other accesses use line gaps, |
|                                  | blanking and stalls.                                     |
+----------------------------------+----------------------------------------------------------+
| A pixel waiting at stage 5 and   | No other access reaches any curve bank until the pixel   |
| any other access at a curve bank | is captured.                                             |
+----------------------------------+----------------------------------------------------------+
| Curve build and a link access at | The curve build wins. During a build the input is held   |
| a curve bank                     | off, so no pixel read meets it.                          |
+----------------------------------+----------------------------------------------------------+
| West and east receive writes     | They never meet. Column -1 lies in banks 1 and 3, column |
|                                  | 8 in banks 0 and 2.                                      |
+----------------------------------+----------------------------------------------------------+
| Receive write and send read at   | The receive write wins. West receive meets east send in  |
| one curve bank                   | banks 1 and 3, east receive meets west send in banks 0   |
|                                  | and 2.                                                   |
+----------------------------------+----------------------------------------------------------+
| Send read of a set still open    | Words read after the build has rewritten them carry the  |
| when the next build starts       | new knots. This happens only when the neighbour has      |
|                                  | withheld ready for about a frame, and the next set       |
|                                  | replaces the mixed one.                                  |
+----------------------------------+----------------------------------------------------------+
| Pixel read and a table access at | The pixel read wins. The table access is granted only    |
| a LUT bank                       | while no pixel at stage 13 or 14 uses that bank, whether |
|                                  | or not the pipeline advances, and a table read is        |
|                                  | captured once no pixel at stage 15 still needs the       |
|                                  | bank's capture register.                                 |
+----------------------------------+----------------------------------------------------------+
| Table access while a pixel waits | The access to a bank that the pixel uses waits. If it is |
| at stage 13 or 14                | not granted within 1024 core cycles, it is cancelled     |
|                                  | with error 2 and nothing is written. The ring stays      |
|                                  | usable, and the retried access succeeds once no pixel at |
|                                  | stage 13 or 14 uses the bank, at the latest in the       |
|                                  | blanking.                                                |
+----------------------------------+----------------------------------------------------------+
| Table write to a table in use    | Pixels that read the node after the grant edge see the   |
|                                  | new value, so a frame may mix old and new values. To     |
|                                  | avoid this, write a table that no window uses and switch |
|                                  | the windows through their metadata.                      |
+----------------------------------+----------------------------------------------------------+
| Register access during video     | No conflict. Registers other than the LUT are            |
|                                  | flip-flops, served at any time without effect on the     |
|                                  | pixels.                                                  |
+----------------------------------+----------------------------------------------------------+
| Register write at a frame start  | The write lands in the written copy. The active copy     |
|                                  | loads the value that the written copy held before the    |
|                                  | frame-start edge, so a write at that same edge is active |
|                                  | from the following frame start.                          |
+----------------------------------+----------------------------------------------------------+
| Ring write in flight while a     | The order is free. A write whose response has arrived    |
| start-of-frame pixel is accepted | before the pixel is sent applies to that frame. A write  |
|                                  | still in flight applies to that frame or the next.       |
+----------------------------------+----------------------------------------------------------+
| Read of META_ACTIVE or STATUS at | The order is free. The read returns the value before or  |
| a frame start                    | after the edge.                                          |
+----------------------------------+----------------------------------------------------------+
| B0: a late set completing in the | The set wins. The read returns the flag as it was before |
| cycle in which a read of STATUS  | the edge that captures the read word, the flag is 1      |
| is executed                      | after that edge, and the next read returns it.           |
+----------------------------------+----------------------------------------------------------+
| Neighbour set completing against | A set whose last data word is accepted at ``rx`` two or  |
| a frame start                    | more cycles before the start-of-frame pixel is accepted  |
|                                  | is used from that frame. One accepted later is used from |
|                                  | the next frame start. The copy in use never changes      |
|                                  | within a frame.                                          |
+----------------------------------+----------------------------------------------------------+
| Several sets complete between    | The newest is used and the older ones are dropped.       |
| two frame starts                 |                                                          |
+----------------------------------+----------------------------------------------------------+
| Header during a set being        | The partial set is discarded and the new set starts.     |
| received                         |                                                          |
+----------------------------------+----------------------------------------------------------+
| Send still open at the next      | The word on the port completes, the rest of the set is   |
| ``build_done``                   | dropped, and a new set starts with its header.           |
+----------------------------------+----------------------------------------------------------+

5 Resets
========

5.1 Ports during reset
----------------------

The state of the control outputs during each reset is given below. Every
control output has a known value from the assertion of the reset on.

================================  ==================  ==================
Port                              ``rst_core_n`` low  ``rst_ring_n`` low
================================  ==================  ==================
``vin_tready``                    Low                 Unaffected
``vout_tvalid``                   Low                 Unaffected
``xw_tx_valid``, ``xe_tx_valid``  Low                 Unaffected
``xw_rx_ready``, ``xe_rx_ready``  Low                 Unaffected
``ring_out_valid``                Unaffected          Low
================================  ==================  ==================

5.2 Accesses and resets
-----------------------

The outcome of a ring access that meets a reset is given below. Packets
addressed to other tiles are forwarded as usual while only the core is in
reset.

+----------------------------------+----------------------------------------------------------+
| Event                            | Outcome                                                  |
+==================================+==========================================================+
| Request for this tile while the  | Taken, and answered with error 1. Nothing is written.    |
| core is in reset                 |                                                          |
+----------------------------------+----------------------------------------------------------+
| Core reset during a pending      | Answered with error 1, or OK where the core finished the |
| access                           | access before the reset. After error 1 a LUT write may   |
|                                  | or may not have been done. Registers return to their     |
|                                  | reset values either way.                                 |
+----------------------------------+----------------------------------------------------------+
| Ring reset during a pending      | An access whose last flit was taken less than three ring |
| access                           | cycles and one core cycle (about 128 ns) before the ring |
|                                  | reset may be dropped before the core starts it. A later  |
|                                  | one completes in the core. Either way the response is    |
|                                  | dropped, and the master, reset with the ring, repeats    |
|                                  | the access.                                              |
+----------------------------------+----------------------------------------------------------+
| A0 to B1: core reset during a    | A core reset that falls inside the setup and hold window |
| pending access                   | of a ring clock edge can leave the access unanswered and |
|                                  | the tile's ring node busy, so that the master waits      |
|                                  | until the ring is reset. Revision B2 reads the core      |
|                                  | reset through a synchronizer and answers every such      |
|                                  | access as above.                                         |
+----------------------------------+----------------------------------------------------------+
| B0: ring reset during a read of  | The read clears the late-set flag only if it reached the |
| STATUS                           | core. Its response is dropped, so the repeated read then |
|                                  | returns 0 for a late set that the lost response carried. |
+----------------------------------+----------------------------------------------------------+
| Any flit while the ring is in    | Lost, including packets for other tiles.                 |
| reset                            |                                                          |
+----------------------------------+----------------------------------------------------------+

5.3 First cycle after each reset
--------------------------------

Each reset is released through a two-stage synchronizer, so the logic leaves
reset a few cycles after the port. What happens to a transfer offered in the
first cycle after each release is given below.

+-------------------+--------------------------+----------------------------------------------+
| Released          | Transfer in the first    | Outcome                                      |
|                   | cycle                    |                                              |
+===================+==========================+==============================================+
| ``rst_core_n``    | Pixel at ``vin``         | Waits until ``vin_tready`` rises, within     |
|                   |                          | four core cycles of the release, then is     |
|                   |                          | accepted. It must carry start of frame.      |
+-------------------+--------------------------+----------------------------------------------+
| ``rst_core_n``    | Ring access to this tile | Answered with error 1 until the ring side    |
|                   |                          | has seen the synchronized release, and       |
|                   |                          | served normally after it. Either outcome is  |
|                   |                          | legal up to three ring cycles after the      |
|                   |                          | release in A0 to B1, and up to five in B2,   |
|                   |                          | whose state machine reads the release        |
|                   |                          | through a second synchronizer. No response   |
|                   |                          | is lost.                                     |
+-------------------+--------------------------+----------------------------------------------+
| ``rst_core_n``    | Word at ``xw_rx`` or     | Waits until ``rx_ready`` rises, within four  |
|                   | ``xe_rx``                | core cycles of the release. Data words       |
|                   |                          | before the first header are discarded.       |
+-------------------+--------------------------+----------------------------------------------+
| ``rst_ring_n``    | Flit at ``ring_in``      | Flits offered within three ring cycles       |
|                   |                          | (120 ns) of the release may be lost. The     |
|                   |                          | master sends its first flit after that, and  |
|                   |                          | every later flit is taken.                   |
+-------------------+--------------------------+----------------------------------------------+
| Both              | Any of the above         | As for each reset alone                      |
+-------------------+--------------------------+----------------------------------------------+

After a core reset the tile runs its first frame at unity gain, its first
build writes without smoothing, and each side stays unavailable until its
link has delivered a complete set.

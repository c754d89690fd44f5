======================
Avezzano-TMO Test Plan
======================

1 Verification Design
=====================

Avezzano-TMO is verified against a bit-accurate reference model of one tile,
written in Python. A case generator plays each test case through the model and
writes its stimulus and the expected responses as hex files. A self-checking
top-level testbench plays these files through the RTL and compares every
output pixel, link word and register response with them. The machine's
sign-off command runs the testbench on the RTL and on the gate-level netlists.
The project's own checks cover what the testbench does not: the model itself,
a unit test of the curve generator, the outputs through reset in four-state
simulation, the logic reserved for revision B0, scan shift, idle power, and
the placed and final databases of revisions A0, B0, B1 and B2, a split of
the ring bridge's flip-flops at a core reset, and a wall of four tiles
joined by their links.

Two make targets run the checks. ``make ci`` runs the model and RTL checks,
the sign-off's function checks, the flow through placement, the sign-off's
early check and the own checks of the placed database, most of them also on a
bad input that they must fail. ``make signoff`` builds the flow to GDS with
the ECO stage, runs the sign-off command and then the own checks on A0's final
database, and does the same for both variants of B0 and of B1. Every step
of ``make signoff`` runs even after a failure. Each failing step is written
to ``build/signoff_failures.txt``, and the target exits 0 only when every
sign-off verdict reads SIGNOFF PASS and every failing step is an own check
of A0 or B0 that a row of the project's own in ``signoff/pending`` lists
(section 7.5). A failing step of B1, of the flow, of a hand-off or of the
sign-off command is never accepted.

1.1 Cases
---------

Each case of the testbench is a folder of seven files, written for
``HIST_BINS`` = 8 by the case generator with a fixed seed. The files are
listed below.

==================================  ==================================================================
File                                Content
==================================  ==================================================================
``pixels.hex``                      Input pixels in order: window ID, start of frame, end of line and
                                    RGB
``expect.hex``                      The output pixel for each input pixel: start of frame, end of line
                                    and RGB
``ring.hex``                        Register accesses, each for the setup or for one frame, as a
                                    write, a read, a read without a data check or a write that must be
                                    rejected
``west_rx.hex``, ``east_rx.hex``    Words from each neighbour, each tagged with the frame ahead of
                                    which it arrives
``west_tx.hex``, ``east_tx.hex``    Words that the tile must send on each link
==================================  ==================================================================

The cases are listed below.

=========  =========================  ================================================================
Case       Frames                     Content
=========  =========================  ================================================================
workload   3 of 192 x 32              Both links with neighbour sets ahead of frames 1 and 2, windows
                                      on both LUT tables and one turned to unity gain, full tables,
                                      coefficient and metadata changes during video
basic      2 of 96 x 8                Links disabled, one window
edges      2 of 48 x 4, 2 of 56 x 12  Smallest legal width, extreme codes and luminance at segment
                                      edges on the zone edges, geometry changed during frame 1,
                                      strength and alpha of 256, a west neighbour only
tables     3 of 96 x 8                Four windows, LUT writes into the table not in use during video,
                                      read-back of LUT fields and of both metadata copies, clamped
                                      writes, eleven rejected writes
exchange   5 of 96 x 8                Stray data words, a set cut short by a header, a set split
                                      across frames 2 and 3, the west link disabled during frame 3
                                      while words still arrive, no east neighbour
=========  =========================  ================================================================

2 Top-Level Testbench
=====================

The testbench ``avezzano_tmo_tb`` holds one instance of the block and drives
its ports from the files of one case. The run is named by ``+test``, which
also selects the case, and ``+case`` can name another. ``+seed`` seeds the
random gaps, ready levels and idle data, and places the first ``clk_ring``
edge 3 to 37 ns after the first ``clk_core`` edge. ``+period_ns`` and
``+ring_ns`` set the clock periods, 7.518 ns and 40 ns by default. The scan
inputs are held low.

Both resets are asserted 1 ns into the run and held for 200 ns. ``rst_ring_n``
is released first and ``rst_core_n`` 3.3 ns later.

2.1 Agents
----------

The agents that drive the ports are listed below.

+----------------+----------------------------------------------------------------------------------------+
| Agent          | Behaviour                                                                              |
+================+========================================================================================+
| Video source   | Offers the pixels of ``pixels.hex`` in order and never withdraws one. After a frame's  |
|                | last pixel it waits the run's vertical blanking, 64 cycles unless the run sets         |
|                | another. A frame starts only when the neighbour words tagged for it have been taken    |
|                | and the neighbours have taken the tile's sets from the builds before it. A frame's     |
|                | last pixel waits until the ring accesses of that frame are answered. Data and flags    |
|                | are random while ``vin_tvalid`` is low.                                                |
+----------------+----------------------------------------------------------------------------------------+
| Video sink     | Holds ``vout_tready`` high, or high at random with a given probability. A planned      |
|                | stall takes it low when a given output pixel is next, for a given number of cycles     |
|                | with ``vout_tvalid`` high. A run can also hold a frame's last pixel at a given         |
|                | pipeline stage, or hold the output until it releases it.                               |
+----------------+----------------------------------------------------------------------------------------+
| West and east  | Offer the words of ``west_rx.hex`` and ``east_rx.hex`` in order. A word tagged with    |
| neighbours     | frame f is offered once the last pixel of frame f - 1 has been accepted. ``tx_ready``  |
|                | is high, or high at random with a given probability.                                   |
+----------------+----------------------------------------------------------------------------------------+
| Ring master    | Sends one access at a time and waits up to 800 ring cycles for its response. The setup |
|                | accesses go before the first pixel, and those of frame f once the start of frame f has |
|                | been accepted. An access that must succeed and is answered with error 2 is sent again, |
|                | up to 32 times.                                                                        |
+----------------+----------------------------------------------------------------------------------------+

2.2 Common checks
-----------------

The checks below apply in all runs. The pixel and link word checks pause from
a reset that cuts a case short until the case starts again. The first failure
ends the run with a line that starts with ``BENCH FAIL:`` and names the
message, the run, the case and the time. A run that ends without failure
prints the number of pixels checked, the range of latencies and the core
cycles, followed by ``BENCH PASS``.

+----------------+----------------------------------------------------------------------------------------+
| Check          | Requirement                                                                            |
+================+========================================================================================+
| Output pixels  | Each output pixel equals its word of ``expect.hex`` (flags and RGB), in order, with    |
|                | none missing, none extra, none unknown and none ahead of the acceptance of its input   |
+----------------+----------------------------------------------------------------------------------------+
| Latency        | Exactly 20 cycles from acceptance at ``vin`` to acceptance at ``vout`` for every       |
|                | pixel, in the runs marked in section 3                                                 |
+----------------+----------------------------------------------------------------------------------------+
| Link words     | Each word sent on either link equals its word of ``west_tx.hex`` or ``east_tx.hex``,   |
|                | in order, with none extra                                                              |
+----------------+----------------------------------------------------------------------------------------+
| Ring responses | Two flits, hop count 0, the tag of the request, the expected kind (OK, or error 3 for  |
|                | a rejected write) and for a read the expected data. No packet arrives unasked.         |
+----------------+----------------------------------------------------------------------------------------+
| Transfers      | ``vout_tvalid`` and both ``tx_valid`` stay high, with their data unchanged, until the  |
|                | transfer is taken                                                                      |
+----------------+----------------------------------------------------------------------------------------+
| Ports in reset | From the second core edge of a core reset, ``vin_tready``, ``vout_tvalid`` and both    |
|                | ``tx_valid`` and ``rx_ready`` are low. From the second ring edge of a ring reset,      |
|                | ``ring_out_valid`` is low.                                                             |
+----------------+----------------------------------------------------------------------------------------+
| Unknown values | After the first reset, no control output is X or Z while its domain is out of reset,   |
|                | and no data output is X or Z while its valid is high                                   |
+----------------+----------------------------------------------------------------------------------------+
| End of case    | Once every pixel, word and access is done, STATUS shows neither build nor hold-off     |
|                | within 200 reads, ``curves_valid`` is set, bits 15:5 are zero, and FRAME_COUNT equals  |
|                | the frames played since the last core reset. No packet, pixel or link word follows     |
|                | within 20 ring cycles.                                                                 |
+----------------+----------------------------------------------------------------------------------------+

2.3 Watchdog and time budget
----------------------------

A watchdog fails the run when none of its counts has moved for 40,000 core
cycles: pixels accepted and delivered, words taken and sent on each link, ring
packets sent and received. Its message gives each count against the case. A
second limit fails the run at 40 ms of simulated time.

The twelve runs together must end within 40 s, the bench time that the
sign-off allows, because it repeats them for every mutant and netlist. The
workload and exchange_span runs are the longest at about 412,000 and 405,000
core cycles (about 3.1 ms each). The sign-off of run r31 timed the twelve
at 2.668 s together.

3 Testbench Runs
================

The runs are listed below with their case, the latency required of each pixel
(in two reset runs only in the last play of the case), and the findings of the
Avezzano-TMO Design Review, sections 1, 2 and 7, that each covers.

================================  ============  ==============  =========
Run                               Case          Latency         Findings
================================  ============  ==============  =========
``+test=workload``                workload      20              R4
``+test=backpressure +seed=2``    basic         no              R5, R9
``+test=stall_positions``         basic         no              R5, R9
``+test=reset_core``              basic         20, last play   R4, R8
``+test=reset_ring +seed=3``      basic         20              R8
``+test=reset_both +seed=4``      basic         20, last play   R8
``+test=tables``                  tables        20              R2
``+test=exchange +seed=5``        exchange      20              R6, R7
``+test=edges``                   edges         20              R11, R12
``+test=blanking``                basic         20              R13
``+test=table_stall``             basic         no              R17
``+test=exchange_span``           workload      20              R15
``+test=link_disable``            link_disable  20              R33
================================  ============  ==============  =========

The run ``link_disable`` is in the testbench of revision B4 alone
(``eco/link_disable_test.patch``). The sign-off takes twelve runs at most,
so B4's sign-off runs ``+test=late_set_link_disable`` in place of
``+test=late_set``, which plays the late-set case of B0, asserts a core
reset and then plays ``link_disable`` in the same run.

3.1 workload
------------

The sink is always ready, and each frame is followed by 8,000 cycles of
vertical blanking, longer than a curve build, so the source never meets the
input hold-off. The first frame runs at unity gain and the two after it on
curves built from the frame before, blended with the neighbour sets of both
links. Besides the common checks, the latency must be the same for all pixels.
The run prints ``FIGURE latency_cycles``, ``FIGURE pixels_per_cycle`` (pixels
accepted over cycles with ``vin_tvalid`` high) and ``FIGURE cycles``, and the
sign-off holds the first two to its goals of at most 22 cycles and at least
1.0 pixel per cycle.

3.2 backpressure
----------------

The sink is ready in 60% of cycles. The source leaves 25% of its cycles empty
and waits up to 12 cycles at random after each line. Two long output stalls
are planned: 4,000 cycles when frame 0's last pixel is next at the output, and
3,000 cycles when the pixel ten ahead of frame 1's last is next. Besides the
common checks, each planned stall must have taken place.

3.3 stall_positions
-------------------

Output stalls are planned in each frame at its first pixel, at the middle of
line 1, at the end of line 2, before each of the 19 pixels ahead of its last
pixel, and at the last pixel, so that the last pixel waits at each stage in
turn. In frame 0 they last 40 cycles, 25 cycles for the 19 ahead of the last
pixel and 4,000 cycles for the last. In frame 1 they last one cycle, and two
for the last. The sink is otherwise always ready. Besides the common checks,
each planned stall must have taken place.

3.4 reset_core
--------------

The run places core resets against ring accesses and video in the order below.
Its writes go to META_WRITTEN of a window that the case never uses, and each
reset lasts the minimum of 160 ns unless stated.

1. After 200 pixels of frame 0 a write is sent, and a core reset is asserted
   two ring cycles after its last flit. Its response must arrive, either OK or
   error 1.
2. After a core reset, ID is read until it is answered OK. Each refusal must
   be error 1, at most eight may occur, and ID must read 0xA7E0.
3. A read of ID is sent and a core reset asserted 0 to 24 ring cycles after
   it, once at each offset. Each response must be OK with 0xA7E0, or error 1.
4. A write is received whole during a core reset of four ring cycles, which is
   released at seven phases of the ring cycle, 1 to 37 ns after an edge in
   steps of 6 ns. Each write must be answered with error 1 and must leave the
   register at its reset value.
5. Every register must read its reset value: ID, CONTROL, the geometry and
   coefficient registers, STATUS, FRAME_COUNT, LINK_WEST, LINK_EAST and both
   copies of all 16 metadata entries. A read of the unmapped address 0x000C
   and a write of ID must be answered with error 3.
6. The case is started again, and after 100 pixels of frame 1 the core reset
   is asserted and held. Meanwhile a read of ID, a write of CONTROL and a LUT
   write must each be answered with error 1, a write request with hop count 2
   must leave with its hop count decremented, and a response must pass
   unchanged. After the release CONTROL must read 0x0003.
7. The case is played again from its setup with the sink always ready, and
   FRAME_COUNT must count from the last reset.

3.5 reset_ring
--------------

The case plays with the source leaving 75% of its cycles empty, the sink
always ready and every pixel at exactly 20 cycles, and the video must pass the
ring resets untouched. Meanwhile the run measures the length of a read of ID
in ring cycles. For each offset from zero to one beyond that length, it reads
META_WRITTEN of an unused window, sends a write of a new value to it and
asserts a ring reset of 160 ns that many ring cycles after the write's first
flit. Three ring cycles after the release the register is read again. The read
must be answered OK. A response to the write that began before the release and
was not cut by the reset must be OK, and the register must then hold the new
value. Otherwise it must hold the new or the previous value.

3.6 reset_both
--------------

The case plays with the sink ready in 70% of cycles, the source leaving 20% of
its cycles empty and waiting up to 6 cycles after each line, while ID or
STATUS is read every 5 to 40 ring cycles. At a random core cycle up to 9,000
after the setup, both resets are asserted together for 160 ns. Five ring
cycles after the release, ID is read until it is answered OK, with at most
eight refusals, each error 1. All registers must then read their reset values,
as in step 5 of reset_core. The case is then played again from its setup with
the sink always ready and no gaps.

3.7 tables
----------

Before the case, four packets for other tiles are sent: a write with hop count
3, a read with hop count 1, an OK response with hop count 5 and an error
response. Each must leave within 20 ring cycles with its length and flits
unchanged, apart from a request's hop count, which must be decremented, and no
other packet may appear. FRAME_WIDTH must then still read 1920. The tables
case follows with the sink always ready. Its ring accesses check the LUT
fields written during video, both copies of the metadata of windows 0 to 3,
the clamping of written values, and error 3 on each rejected write.

3.8 exchange
------------

The neighbours leave 30% of their cycles empty and take the tile's words in
70% of cycles, and the sink is always ready. On each side the testbench adds a
partial set of its own, a header with set number 0xC3 and 20 data words, which
is not in the case files. On the west it goes ahead of the first header for
frame 1 or later, where that header must discard it. On the east, where the
case has no words, it follows the end of frame 0 and must never complete a
set. Besides the common checks, all added words must have been taken.

The east set sent after the build of frame 1 is held with ``xe_tx_ready``
low through frame 2, whose start does not wait for it, and released 330
cycles after the last pixel of frame 2, beside the next curve build, with
``xe_tx_ready`` high and both receive ports quiet. Of the first 24 words
after the release, the gaps from the third word on must all be equal, since
the build then works on a bank that the send does not read (section 6.1).

The testbench of revision B1 (``eco/link_abandon_test.patch``) adds two holds
to this run, as a neighbour held in core reset would make them. The west
send is held from data word 19 of the set of the build after frame 0 across
the build after frame 1, and the east send from data word 39 of the set of
the build after frame 2 across the builds after frames 3 and 4. Frames
inside a hold start without waiting for the held set, and each hold ends 16
cycles after its last build. After each release the testbench requires the
word that was on the port, then the header of the set of the last build in
the hold (``80000001`` west, ``80000004`` east) and that set in full, as the
Avezzano-TMO Block Specification, section 6.2, states. The RTL of A0 and of
both B0 variants fails the run with ``west link sent 343f3d50 after the word
on the port of the set abandoned at the build after frame 1``, because the
word left in the send skid follows the one on the port. With change 3 the
run passes. A0's and B0's testbenches stay as released, without these holds.

3.9 edges
---------

The edges case is played with the sink always ready. Its frames are the
smallest legal ones at ``HIST_BINS`` = 8, 48 x 4, followed by 56 x 12 after a
geometry change, with a west neighbour whose set holds extreme curves. Only
the common checks apply.

3.10 blanking
-------------

The source offers the next frame at once after each frame's last pixel, and
the sink is always ready. Fifty cycles after the last pixel of frame 0, STATUS
must show the input hold-off (bit 4) and a build (bit 3), without
``curves_valid`` (bit 0). Frame 1 must start at least 128 cycles after that
last pixel, ``vin_tready`` must rise exactly 4,082 cycles after it, the
minimum vertical blanking of the Avezzano-TMO Block Specification, section
5.1, and ``vout_tready`` must not fall in between. During frame 1, STATUS must
show ``curves_valid`` without build or hold-off, and FRAME_COUNT must read 1.

3.11 table_stall
----------------

The sink is always ready except where the run holds it. The run has three
parts, each built around a hold of the output.

1. After 60 pixels of frame 0 the output is held, so that a pixel waits at the
   LUT capture stage. A read of ID must be answered OK and a LUT read with
   error 2. A LUT write must be answered with error 2 no sooner than 1,024
   core cycles after it was sent and no later than 60 ring cycles after that.
   The output must not move meanwhile. After the release, the field must still
   hold its setup value, and the write sent again must succeed and read back.
2. The last pixel of frame 0 is held at stage 15, the LUT capture, for 3,000
   cycles. A read of a LUT field in a bank that this pixel does not read must
   be answered OK with its setup value before the hold ends.
3. The last pixel of frame 1 is held at stage 4, ahead of its curve read, for
   4,600 cycles. ``vin_tready`` must then stay low for at least 3 + 4,600 +
   4,070 cycles after that pixel's acceptance, which shows that the curve
   build waits until the pixel has left the curve capture stage and then takes
   its full length.

Before parts 2 and 3 the testbench checks that the hold placed the pixel at
the named stage.

3.12 exchange_span
------------------

The workload case is played with the data words after the 32nd of each west
set for frames 1 and 2 held back until 64 cycles after the start of that
frame. Each such set spans a frame start, and the block must use it from the
next frame on. Before the run, the testbench recomputes the left-edge pixels
(x below half a zone width) from the case's own link words. The same code must
first reproduce ``expect.hex`` for all 1,152 of them, and then gives their
values with each west set used one frame later, which changes 735 of them. The
run fails if the delay changes none. The source waits 600 cycles after each
frame and up to 8 cycles after each line, and the sink is always ready. The
case's reads of STATUS, LINK_WEST and LINK_EAST are sent without a data check.
Once the set for frame 1 has completed inside frame 1, STATUS bit 1 must show
the west side unavailable, and at the start of frame 2 it must show it
available.

3.13 link_disable
-----------------

The case ``link_disable`` (``eco/gen_b4_cases.py``, with the reference model
of B4) sends each link the header and 63 data words of a set (0x64 west,
0x96 east) before frame 0. At the start of frame 0 CONTROL is written 0x0002,
0x0003, 0x0001 and 0x0003, which disables each link and enables it again,
and the last data word of each set follows alone before frame 1. Frame 1
starts only after LINK_WEST and LINK_EAST have been read after the lone
words, and both must read 0x0000. The case then reads STATUS, LINK_WEST
and LINK_EAST in frames 1 and 2, with both sides unavailable in frame 1, and
its seam pixels follow the tile's own edge columns. Fresh sets before frame 2
show that both links still receive. The neighbours leave 30% of their cycles
empty, and the sink is always ready.

The testbench checks the order that the case relies on and fails with ``run
order not kept`` where it was broken: all 64 words taken before the first
CONTROL write, none offered until the last write is answered, and the lone
word offered only after it. The RTL of A0 and of B3 fails the run with ``set
abandoned by the CONTROL disable completed by the lone data word after the
enable on the west link (LINK_WEST reads 0100) and the east link (LINK_EAST
reads 0100), expected 0000``. With change 6 the run passes.

4 Sign-off Function Checks
==========================

The sign-off command builds the testbench with Verilator, and its bench check
requires ``BENCH PASS`` from each of the twelve runs on the RTL. Its coverage
check requires the runs together to reach 90% of the RTL's lines and branches,
and its mutant check requires them to catch single-bit mutants of the RTL, 26
of 30 drawn over all modules and 14 of 20 in control logic. Its gate-level
check repeats every run on the synthesized netlist and on the final netlist
after the ECO stage. ``make ci`` runs the bench, coverage and mutant checks,
and ``make signoff`` runs all four, on A0 and on the patched testbench of each
B0, B1 and B2 variant.

5 Own Checks
============

Each own check prints a PASS or FAIL line for each of its items and a count,
and fails on any FAIL. In ``make ci`` the checks of a layout read the placed
database, and the spare check estimates its wires from placement. In
``make signoff`` they read A0's final database after the ECO stage, with the
slow-corner maximum-RC extraction that the sign-off writes, while
``check-fourstate-synth`` and ``check-reserved`` read the synthesized netlist.

5.1 Checks of revision A0
-------------------------

The own checks of A0 are listed below.

+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| Target                    | Runs                             | Checks and limit                                   | Where        |
+===========================+==================================+====================================================+==============+
| ``check-model``           | ``model/check_model.py``         | Model functions and short tile runs against        | ci, signoff  |
|                           |                                  | hand-computed values: luminance, bins, zone pairs  |              |
|                           |                                  | and weights, curve evaluation, blend, gain, gamut  |              |
|                           |                                  | matcher, curve build and smoothing, register reset |              |
|                           |                                  | values, clamps and errors, frames and neighbour    |              |
|                           |                                  | sets. No check may fail.                           |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
|                           | ``model/gen_cases.py --check``   | The five cases regenerated into a temporary        | ci, signoff  |
|                           |                                  | folder, each file equal to the committed one       |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
|                           | ``tests/unit/run_curve_gen.sh``  | Curve case files equal to a fresh run of their     | ci, signoff  |
|                           |                                  | generator. The RTL curve generator in Icarus at    |              |
|                           |                                  | ``HIST_BINS`` of 8, 16 and 32, once with all       |              |
|                           |                                  | curve-bank requests granted and once with 25%      |              |
|                           |                                  | refused, through five builds of 32 zones with      |              |
|                           |                                  | empty, single-pixel, full, uniform and partial     |              |
|                           |                                  | histograms. Each word written equals the model's,  |              |
|                           |                                  | lies in the own zones and falls in a build, the    |              |
|                           |                                  | word count of each build matches, all 512 own-zone |              |
|                           |                                  | words match after each build, statistics reads     |              |
|                           |                                  | fall in a build and in range, ``build_done`` comes |              |
|                           |                                  | within 20,000 cycles and ``curves_valid`` is set   |              |
|                           |                                  | from the first build on.                           |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-fourstate``       | ``tests/fourstate/run.sh`` on    | Every input X except both resets, asserted from    | ci, signoff  |
|                           | the RTL in Icarus                | time 0 for 160 ns, and ``scan_mode`` and           |              |
|                           |                                  | ``scan_en``, held low. Inputs idle from the        |              |
|                           |                                  | release for 300 ring cycles. On each falling edge  |              |
|                           |                                  | of either clock, the ten control outputs are known |              |
|                           |                                  | once the reset has acted, and the four data        |              |
|                           |                                  | outputs whenever their valid is high.              |              |
|                           |                                  | ``vin_tready``, ``vout_tvalid``, both              |              |
|                           |                                  | ``tx_valid``, both ``rx_ready`` and                |              |
|                           |                                  | ``ring_out_valid`` are low at the end of the       |              |
|                           |                                  | reset.                                             |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-fourstate-synth`` | The same on the synthesized      | As ``check-fourstate``, with the kit's cell models | ci, signoff  |
|                           | netlist                          | given a clock-to-Q delay of 0.1 ns                 |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-reserved``        | ``scripts/check_reserved.py`` on | The 16 overlay flip-flops of each metadata copy    | ci, signoff  |
|                           | the synthesized netlist          | present, and the register of read-data bit 15      |              |
|                           |                                  | driven by logic rather than a tie cell             |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-scan``            | ``tests/scan/run.sh``, with the  | Each of the eight chains traced from ``scan_in``   | ci (placed), |
|                           | netlist and chains written from  | to ``scan_out`` without a branch, cut or loop.     | signoff      |
|                           | the database, in Icarus with the | With ``scan_mode`` and ``scan_en`` high and both   | (final)      |
|                           | kit's models                     | clocks at 40 ns, random bits shifted into each     |              |
|                           |                                  | chain come out after exactly the traced length,    |              |
|                           |                                  | over 256 bits beyond the longest chain. Eight of   |              |
|                           |                                  | eight chains.                                      |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-placed``          | ``scripts/check_placed.tcl``     | Every name in the functional constraints matches   | ci (placed), |
|                           |                                  | an object. ``check_setup`` finds no unconstrained  | signoff      |
|                           |                                  | endpoint, unclocked register, register on two      | (final)      |
|                           |                                  | clocks, loop or generated-clock problem. The 14    |              |
|                           |                                  | macros lie inside the core, on the manufacturing   |              |
|                           |                                  | grid and apart. All supply pins are on nets, and   |              |
|                           |                                  | the VDD and VSS grids reach all cells.             |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-floorplan``       | ``scripts/check_floorplan.tcl``  | Flow settings with signals on Metal2 to Metal5, a  | ci           |
|                           |                                  | utilization target of 53% and an aspect of 1.6.    |              |
|                           |                                  | Utilization at the floorplan within 1.5 points of  |              |
|                           |                                  | 53%. The 14 named macros inside the core, on grid, |              |
|                           |                                  | apart and in R0 or MX, no cell within the 20 um    |              |
|                           |                                  | halo. Each pin on the edge of its group and none   |              |
|                           |                                  | facing a macro row along its edge. No pin or strap |              |
|                           |                                  | on TopMetal2, no signal pin on TopMetal1. No       |              |
|                           |                                  | flip-flop without scan.                            |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-spares``          | ``scripts/check_spares.tcl``     | Spares at least 2% of the instances without fill   | ci (placed), |
|                           |                                  | and taps, of five kinds (scan flip-flop, mux2,     | signoff      |
|                           |                                  | NAND2, NOR2, inverter). Every flip-flop within     | (final)      |
|                           |                                  | 150 um of a spare of each kind. Spare inputs tied, |              |
|                           |                                  | the clock aside, and spare outputs unloaded. The   |              |
|                           |                                  | overlay group holds at least 16 mux2, 2 scan       |              |
|                           |                                  | flip-flops and 1 other gate within 60 um of the    |              |
|                           |                                  | ``count_enable`` register, with its flip-flops on  |              |
|                           |                                  | the statistics unit gate. The late-set group holds |              |
|                           |                                  | at least 5 cells with a scan flip-flop within      |              |
|                           |                                  | 60 um of the read-data bit 15 register, clocked    |              |
|                           |                                  | from the ``clk_core`` port through buffers alone.  |              |
|                           |                                  | At the slow corner, the worst setup slack from     |              |
|                           |                                  | ``count_enable`` to the bin counters is at least   |              |
|                           |                                  | 1.0 ns, with all drivers on those paths annotated. |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-clock``           | ``scripts/check_clock.tcl``, one | For ``clk_core`` and ``clk_ring`` in ``func`` and  | signoff      |
|                           | session for each mode            | ``shift``, the latest arrival at any register or   |              |
|                           |                                  | SRAM clock pin at most 3.0 ns and the skew at most |              |
|                           |                                  | 0.6 ns. No sink without a clock or on two, and an  |              |
|                           |                                  | extraction that matches the database. A missing    |              |
|                           |                                  | extraction fails.                                  |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-idle-power``      | ``tests/power/run.sh``, with the | The workload case replayed on the netlist. An idle | signoff      |
|                           | netlist written from the         | window of 3,000 cycles, starting 200 cycles after  |              |
|                           | database, Icarus with the kit's  | frame 0, its curve build and the link sets of that |              |
|                           | models and OpenROAD for power    | build have ended, with no activity at any port. A  |              |
|                           |                                  | full window of 3,000 cycles, 100 cycles into frame |              |
|                           |                                  | 1, with one pixel a cycle in and out. In both, the |              |
|                           |                                  | outputs follow the case. With all pins annotated   |              |
|                           |                                  | from the windows, the standard-cell power (all but |              |
|                           |                                  | the 14 SRAMs) of the idle window is at most 15% of |              |
|                           |                                  | that of the full window at the slow corner. The    |              |
|                           |                                  | typical corner is reported as a note.              |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-topmetal2``       | ``scripts/check_topmetal2.py``   | No shape on TopMetal2 (layer 134, any datatype).   | signoff      |
|                           | on the final GDS                 | Rule TM2.bR: no two drawn TopMetal2 lines closer   |              |
|                           |                                  | than 5 um along a parallel run of more than 50 um, |              |
|                           |                                  | where one is wider than 5 um.                      |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-antenna-gds``     | ``scripts/check_antenna_gds.py`` | No marker of the kit's antenna rules (Ant.a to     | signoff      |
|                           | on the final GDS, with the kit's | Ant.i, a cumulative metal ratio of at most 200) on |              |
|                           | antenna deck changed at run time | the GDS with the SRAMs' own metal and gates, where |              |
|                           | so that a diode or driver counts | a diode or driver protects a gate only from the    |              |
|                           | only from the metal that joins   | layer on which the wires join it. A deck that      |              |
|                           | it                               | stops early, an edit that does not apply or an     |              |
|                           |                                  | item of the report that is not read fails.         |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+

5.2 Checks of revision B0
-------------------------

Revision B0 is checked in ``make signoff`` for each variant on its final
database, against A0's final database. Each variant also runs ``check-clock``,
``check-placed``, ``check-scan``, ``check-idle-power``, ``check-topmetal2``
and ``check-antenna-gds`` on its own database with its own extraction, and
its sign-off runs the patched testbench, whose runs are given in the
specification, section 9.4. The checks made for B0 alone are listed below.

+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| Target                    | Runs                             | Checks and limit                                   | Where        |
+===========================+==================================+====================================================+==============+
| ``check-eco-gates``       | ``scripts/check_eco_gates.tcl``  | No cell added, removed, moved or changed to        | signoff      |
|                           |                                  | another master. Every rewired input is a spare's,  |              |
|                           |                                  | or takes a spare's output, and has exactly one     |              |
|                           |                                  | driver. No cell that drives a clock net is         |              |
|                           |                                  | rewired. Each used spare is wired to the dedicated |              |
|                           |                                  | group of exactly one change. At most 30 gates for  |              |
|                           |                                  | each change.                                       |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-base-layers``     | ``scripts/check_base_layers.py`` | XOR of every layer up to and including Cont, texts | signoff      |
|                           | on both final GDS files          | included, with no difference. A run past 20        |              |
|                           |                                  | minutes is stopped and fails.                      |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``check-spares-b0``       | ``scripts/check_spares.tcl``     | Spares rewired since A0 that drive a load are set  | signoff      |
|                           | with A0's database               | aside, the other spares are still inert, and all   |              |
|                           |                                  | exist in A0. The items of ``check-spares`` follow, |              |
|                           |                                  | with the increment enable timed from both          |              |
|                           |                                  | ``count_enable`` and ``count_skip``.               |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+
| ``b0-check-cases``        | ``eco/gen_b0_cases.py --check``, | The B0 cases equal fresh runs of the patched       | by hand      |
|                           | the patched generators and model | model, the A0 cases that B0 leaves unchanged equal |              |
|                           | check                            | fresh runs of the patched generators, and the      |              |
|                           |                                  | patched model's arithmetic passes.                 |              |
+---------------------------+----------------------------------+----------------------------------------------------+--------------+

5.3 Checks of revisions B1 to B4
--------------------------------

Revisions B1 to B4 are checked in ``make signoff`` for each variant on its
final database. Against A0 each runs the sign-off's frozen check,
``check-base-layers`` and ``check-spares-b0`` as B0 does, and against the
variant that it is laid out on it runs the checks below (``RESPIN_VARIANT``
names the variant). It also runs ``check-clock``, ``check-placed``,
``check-scan``, ``check-idle-power``, ``check-topmetal2``,
``check-antenna-gds`` and the wall
(section 7) on its own database and extraction. The bad inputs of its two
own checks run in ``make signoff`` beside them.

+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| Target                     | Runs                                | Checks and limit                                  | Where   |
+============================+=====================================+===================================================+=========+
| ``check-eco-gates-respin`` | ``scripts/check_eco_gates.tcl``     | The items of ``check-eco-gates`` against the      | signoff |
|                            | with ``ECO_CHANGE`` 3 (B1), 4 (B2), | variant below, with every spare put to use since  |         |
|                            | 5 (B3) or 6 (B4)                    | it counted for the revision's change, at most 30  |         |
|                            |                                     | gates                                             |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-eco-timing``       | ``scripts/check_eco_timing.tcl``    | Worst setup and hold path through each new gate   | signoff |
|                            | with the variant's slow-corner SPEF | at the slow corner, with the constraints' 5%      |         |
|                            |                                     | derates and propagated clocks, every driver on it |         |
|                            |                                     | annotated, slack at least 0                       |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-respin-views``     | ``cmp`` of the committed views      | The abstract and the pin table of each B1 to B4   | ci      |
|                            |                                     | variant equal A0's                                |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-wall-b1``,         | ``tests/wall/run.sh`` on the        | The wall checks of section 7.2 against the        | ci      |
| ``check-wall-b1-flag``     | variant's RTL                       | variant's own wall case                           |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-wall-b2``,         | ``tests/wall/run.sh`` on the        | The same against the wall case of the B1 variant  | signoff |
| ``check-wall-b2-flag``,    | variant's RTL                       | that it descends from                             | (B2,    |
| ``check-wall-b3``,         |                                     |                                                   | B3),    |
| ``check-wall-b3-flag``,    |                                     |                                                   | ci (B4) |
| ``check-wall-b4``,         |                                     |                                                   |         |
| ``check-wall-b4-flag``     |                                     |                                                   |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-wall-netlist-b1``, | ``tests/wall/run.sh`` on the        | The same on four instances of the final netlist   | signoff |
| ``check-wall-netlist-b2``, | variant's final netlist             |                                                   |         |
| ``check-wall-netlist-b3``, |                                     |                                                   |         |
| ``check-wall-netlist-b4``  |                                     |                                                   |         |
| and their ``-flag`` forms  |                                     |                                                   |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-core-reset-split`` | The split bench (section 5.5) on    | Every access answered once after a split core     | ci      |
| and its ``-flag`` form     | the variant's ring bridge           | reset, and served after the release               |         |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+
| ``check-link-split`` and   | The link split bench (section 5.6)  | The send port's rule and every word sent once and | ci      |
| its ``-flag`` form, and    | on the variant's exchange link      | whole after a split neighbour reset, and every    | (B3),   |
| ``check-link-split-b4``    |                                     | word received once with whole sets completed      | signoff |
| and its ``-flag`` form     |                                     |                                                   | (B4)    |
+----------------------------+-------------------------------------+---------------------------------------------------+---------+

The layout stage also writes ``b1_routing_changes.txt``,
``b2_routing_changes.txt``, ``b3_routing_changes.txt`` or ``b4_routing_changes.txt``
beside the flow's reports, from
``scripts/routing_changes.py`` on the DEF files of the variant below and of
the new one. It lists the nets that the revision added, the nets below that
it rewired, and the nets below that the detailed router routed again with their
connections unchanged, split by whether a moved point lies within 50 um of
a new cell. It is a report and has no limit.

5.4 Bad inputs
--------------

Each bad input below is made by its target, mostly from a good database,
netlist or file, and the check must fail on it with the lines given, or pass
where stated. Each target ends with ``cases: N passed, 0 failed``.
``model/check_model.py`` has no bad input, and ``check-fourstate-synth``
shares its script and bad input with ``check-fourstate``.

+----------------------------+----------------------------------------+----------------------------------------------+----------+
| Target                     | Bad input                              | Required lines                               | Where    |
+============================+========================================+==============================================+==========+
| ``test-model-check``       | The ``basic`` case with one word of    | ``CHECK FAIL basic/expect.hex differs``      | ci       |
|                            | ``expect.hex`` changed                 |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-curve-gen-check``   | A copy of the curve generator whose    | ``PASS HIST_BINS 8, refusals 0%`` and        | ci       |
|                            | ``product_low_q`` loads in every cycle | ``FAIL HIST_BINS 8, refusals 25%``           |          |
|                            | (mutant 90, section 6.2)               |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-placed-check``      | The functional constraints with one    | ``FAIL  names: get_ports                     | ci       |
|                            | more line that names no port           | vout_no_such_port``                          |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-fourstate-check``   | A copy of the RTL whose exchange link  | ``FAIL xw_tx_valid`` and                     | ci       |
|                            | has lost the reset of ``tx_valid``     | ``FAIL xe_tx_valid``                         |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-reserved-check``    | The synthesized netlist with the       | ``FAIL overlay flip-flops of meta_written    | ci       |
|                            | overlay flip-flop of window 3          | missing for windows [3]``                    |          |
|                            | (``meta_written[26]``) renamed         |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-scan-check``        | The placed netlist with the scan       | ``FAIL chain 3`` ending                      | ci       |
|                            | inputs at positions 100 and 400 of     | ``the pattern comes out after N shifts``,    |          |
|                            | chain 3 swapped                        | and seven PASS lines                         |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | The placed netlist with the scan input | ``FAIL chain 5`` ending ``the pattern comes  | ci       |
|                            | at position 350 of chain 5 tied low    | out at no shift count``, and seven PASS      |          |
|                            |                                        | lines                                        |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-floorplan-check``   | The placed database with               | ``FAIL  macro orientation``                  | ci       |
|                            | ``u_lut_bank0`` turned to R90          |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | Flow settings that route signals up to | ``FAIL  routing layers``                     | ci       |
|                            | TopMetal1                              |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-spares-check``      | The placed database without the grid's | ``FAIL  distance sg13g2_inv`` and            | ci       |
|                            | spare inverters, with the overlay      | ``FAIL  overlay group``                      |          |
|                            | group's flip-flops on the ``clk_core`` |                                              |          |
|                            | port                                   |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | The placed database with the           | ``FAIL  increment enable slack``             | ci       |
|                            | ``count_enable`` register moved to the |                                              |          |
|                            | farthest corner of the core            |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-clock-check``       | An insertion delay limit of 1.0 ns     | ``FAIL  func   clk_ring`` ending             | signoff  |
|                            |                                        | ``(limit 1.00)``                             |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | An extraction that does not exist      | ``FAIL  parasitics  slow-corner SPEF not     | signoff  |
|                            |                                        | found``                                      |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-idle-power-check``  | The idle window with ``scan_mode``     | ``FAIL idle power X mW of Y mW full load     | signoff  |
|                            | high, which opens every clock gate     | (Z%), limit 15%``                            |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-topmetal2-check``   | A layout of two TopMetal2 lines 10 um  | ``FAIL  TM2.bR``                             | signoff  |
|                            | wide and 200 um long, 3 um apart       |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-antenna-gds-check`` | A layout of two transistors whose      | ``FAIL  Ant.b_Metal3: 1 marker,``            | ci       |
|                            | gates climb to a Metal3 wire of        |                                              |          |
|                            | 250 um2 (ratio 500), one of them with  |                                              |          |
|                            | a diode joined on Metal1               |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-base-layers-check`` | A0 against itself                      | ``PASS  base layers:``                       | signoff  |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0 with one standard cell moved by one | ``FAIL    6/0   Cont.drawing`` and           | signoff  |
|                            | site (0.48 um)                         | ``FAIL  base layers:``                       |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-eco-gates-check``   | A0 with an inverter added              | ``FAIL  cells added: 1: added_inverter``     | signoff  |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0 with an input of a logic gate moved | ``FAIL  non-spare gates: 1 inputs``          | signoff  |
|                            | to another net                         |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0 with an overlay spare inverter      | Passes, with ``PASS  change 1 gates: 1`` and | signoff  |
|                            | taking a nearby net                    | a line starting                              |          |
|                            |                                        | ``change 1  spare_overlay_inv_``             |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0 with a grid spare inverter taking a | ``FAIL  change attribution: 1 used spares    | signoff  |
|                            | nearby net                             | wired to no dedicated group``                |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-spares-b0-check``   | A0 with an overlay spare inverter      | ``PASS  used spares: 0 spares wired`` and    | signoff  |
|                            | taking a nearby net, its output still  | ``FAIL  spare pins: 1 pins not inert, first  |          |
|                            | open                                   | {spare_overlay_inv_``                        |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-eco-gates-respin-`` | The variant below with an input of a   | ``FAIL  non-spare gates: 1 inputs``          | signoff  |
| ``check``                  | logic gate moved to another net,       |                                              |          |
|                            | against itself                         |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-eco-timing-check``  | The B1 or B2 variant timed with the    | ``FAIL  setup through spare_`` ending        | signoff  |
|                            | SPEF of the variant below, which lacks | ``unannotated drivers``                      |          |
|                            | the new nets                           |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-respin-views-check``| A copy of A0's pin table with one      | ``FAIL  b1 avezzano_tmo_pins.csv differs``,  | ci       |
|                            | position changed                       | the same for b2, and ``PASS  b2              |          |
|                            |                                        | avezzano_tmo.lef equals``                    |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-link-abandon-check``| The B1 testbench on A0's and on b0's   | ``BENCH FAIL: west link sent`` ... ``after   | ci       |
|                            | RTL (the fault itself), and on b1's    | the word on the port of the set abandoned at |          |
|                            | RTL, which must pass                   | the build after frame 1`` on both            |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-link-disable-check``| The B4 testbench's ``link_disable``    | ``BENCH FAIL: set abandoned by the CONTROL   | ci       |
|                            | run on A0's and on b3's RTL (the fault | disable completed by the lone data word      |          |
|                            | itself), and on b4's RTL, which must   | after the enable`` on both links, on both    |          |
|                            | pass                                   |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-wall-reset-check``  | Tile 0 rejoining without its register  | ``FAIL pixels tile 0 frame 10 pixel``        | ci       |
|                            | writes, on A0 with the link fix        |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A wall case that takes the accesses    | ``FAIL ring entry N (phase 09), tile 1 read  | ci       |
|                            | cut by a ring reset in their core as   | of 0016 returned 0003, expected 0001`` and   |          |
|                            | never done                             | ``FAIL pixels tile 1 frame 10 pixel``        |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-wall-ring-check``   | A ring node whose ``ring_out_valid``   | ``FAIL ports tile 1 has ring_out_valid 1 in  | ci       |
|                            | is not cleared by the ring reset, on   | ring reset``                                 |          |
|                            | A0 with the link fix                   |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A ring node that leaves the ring reset | ``FAIL ring packet of 1 flits with header``  | ci       |
|                            | in its response state                  | ... ``came back with no access outstanding`` |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-signoff-verdict-``  | Eleven PASS verdicts with A0's two     | Passes with six ``LISTED`` lines             | ci       |
| ``check``                  | wall runs failing on the listed items  |                                              |          |
|                            | ring, links and abandon                |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | The same with ``check-wall-b1``        | ``FAIL  b1 check-wall-b1 links: failed and   | ci       |
|                            | failing on links too                   | not listed`` and a non-zero exit             |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0's wall failing on pixels too        | ``FAIL  a0 check-wall pixels: failed and not | ci       |
|                            |                                        | listed``                                     |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0's wall failing on the bench, and    | ``FAIL  a0 check-wall bench: the run could   | ci       |
|                            | failing with no items named            | not be judged`` and ``FAIL  a0 check-wall:   |          |
|                            |                                        | failed and not listed``                      |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | A0's netlist wall passing on abandon   | ``FAIL  a0 check-wall-netlist abandon:       | ci       |
|                            |                                        | listed but passed``                          |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-wall-check``        | Tile 2 with its west and east receive  | ``FAIL links tile 2 west receive, set 0      | ci       |
|                            | links swapped                          | word`` and the same for east, with ``links`` |          |
|                            |                                        | and ``bench`` and not ``ring`` in its items  |          |
|                            |                                        | file                                         |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-core-reset-split-`` | The split bench on A0's ring bridge,   | ``FAIL response no response to the pending   | ci       |
| ``check``                  | which reads the core-ready flag        | access within N ring cycles``                |          |
|                            | unsynchronized                         |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
|                            | B2's ring bridge with the first stage  | ``FAIL release core_ready 1,``               | ci       |
|                            | of the core-reset synchronizer out of  |                                              |          |
|                            | its reset (mutant 99)                  |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+
| ``test-link-split-check``  | The link split bench on A0's exchange  | ``FAIL words duplicate data word N taken at  | ci       |
|                            | link, whose send port reads            | edge N, after the data word N``              |          |
|                            | ``tx_ready`` in 34 flip-flops          |                                              |          |
+----------------------------+----------------------------------------+----------------------------------------------+----------+

5.5 Core reset split bench
--------------------------

``tests/bridge/bridge_split_tb.sv`` tests the ring bridge alone against a
core reset that falls at a ring clock edge, which a zero-delay simulation of
the whole block cannot show. Two copies of the bridge, each with its own
ring-side driver and core model, run the same access. In one the core reset
falls 0.1 ns before a chosen ring edge, so that every flip-flop that samples
the core-ready flag takes the new value, and in the other 0.1 ns after it,
so that every one takes the old value. Just after that edge the bench picks
the copy that runs on and forces into it, bit by bit, either its own value
or the other copy's for each ring-side flip-flop that both A0 and B2 have
(``ring_state``, ``request``, ``ring_done``, ``ring_err``, ``ring_rdata``
and the stages of the acknowledge, free and reset synchronizers). A
flip-flop outside that list, such as B2's new synchronizer, follows the copy
that runs on, and both choices are run.

The split edge runs from two ring edges before the start of an access to
two after its response, so that the bridge is met in every state. Reads and
writes, core latencies of 1, 4 and 40 core cycles, three core clock phases,
and core resets of 3 and 22 core cycles are combined with every split that
differs. Each trial must give exactly one response to the pending access
within 100 ring cycles, with error 1, or OK with the right read data where
the core model finished the access, no response without an access, and a
read and a write served with OK after the release. The ``release`` check
requires the core-ready flag low at the first ring edge after the core
reset ends and high after the second, the two-stage release of the
Avezzano-TMO Block Specification, section 8.2, in the trials whose reset
spans a ring edge. Runs with no reset check the bench itself. The results below are from the runs of the targets in
run r34.

=========================================  ======  =====  =====================================================
RTL and target                             Trials  Time   Result
=========================================  ======  =====  =====================================================
B2, ``check-core-reset-split``             1,672   3 s    7 of 7 checks pass
A0, ``test-core-reset-split-check``        12,640  27 s   ``response`` fails 2,944 trials, among them every
                                                          split with ``ring_state`` idle and ``ring_done`` low
B2 with ``rst_meta`` never reset           1,672   3 s    ``release`` fails 1,254 of 1,254 trials
=========================================  ======  =====  =====================================================

A0's failures come only from mixed splits: a copy that runs on with its own
values never fails. A core reset of 3 core cycles, far below the 160 ns that
the Avezzano-TMO Block Specification, section 8.2, requires, can end before
the ring side lowers its request, and the core then takes the pending
access a second time, in A0 and B2 alike (260 of B2's trials). The bench
counts such repeats on a ``Retaken`` line and fails them only at the legal
length of 22 core cycles. The bench simulates the three bridge files alone,
with behavioural models of the node and the core.

5.6 Link split bench
--------------------

``tests/link/link_split_tb.sv`` tests one exchange link (the east one)
against a neighbour's core reset that falls at a ``clk_core`` edge. The
tiles share the clock, but the neighbour's reset clears its ``rx_ready``
and ``tx_valid`` at any point of the period. As in section 5.5, two copies
run the same case, one with the reset 0.1 ns before the split edge and one
0.1 ns after it, and just after the edge the copy that runs on takes, for
each flip-flop of the link, its own value or the other copy's. Every
flip-flop that differs is split alone and in every combination with the
others, and the 32-bit registers by nine fixed masks (all old, all new,
each half, alternate bits and three fixed pseudo-random words).

On the send side the neighbour takes every word, or stalls so that the skid
fills, and its reset clears ``tx_ready`` at the header or at data words 2
to 5, 29 to 32 and 60 to 63. After the split edge no word may be withdrawn
or changed while ``tx_ready`` is low. After the neighbour's release, 22 or
64 cycles later, the words that it takes must go on from the word on the
port or the one after it, each once and whole, through the end of the set
and the whole set after the next ``build_done``. On the receive side the
neighbour's reset clears ``rx_valid`` while the word register is free or
full, its data held. Every word written to the curve bank must be a word of
the neighbour's sets at its own address, written once, no set may complete
with a word of another, and the neighbour's next whole set must complete.
Runs with no reset check the bench itself. The results below are from the
runs of the targets in run r35.

=====================================  ======  =====  =========================================================
RTL and target                         Trials  Time   Result
=====================================  ======  =====  =========================================================
B3, ``check-link-split``               704     6 s    9 of 9 checks pass
B3 flag, ``check-link-split-flag``     704     8 s    9 of 9 checks pass
A0, ``test-link-split-check``          1,104   13 s   ``words`` fails 320 of 816 send trials; the port rule and
                                                      the receive side pass
B2                                     1,104   13 s   As A0
=====================================  ======  =====  =========================================================

A0's send failures are a data word taken twice (16), a word skipped (16), a
word that mixes two (224), and a stale word in place of the header (64),
from splits with the skid full, a word being pushed into the skid, or the
header on the port. On the receive side only ``word_valid``, or the skid's
valid flag and ``rx_ready`` together, differ at the split, and every
revision passes. The bench builds the east link only and splits at the
edges listed, not at every word of a set.

6 Surviving Mutants
===================

The sign-off's mutant check of the release run r30 left four survivors in
revision A0, and the B0 variants draw the same four from their patched
sources. The B2 variants draw a fifth in run r34 (99 of the control draw),
which A0, B0 and B1 do not draw. The B3 and B4 variants leave 2, 6, 90 and
99 (runs r36 and r37). Each is answered as listed below, either by a test that fails with
the mutant in and passes without it, or by the argument that no test of the
block's function can tell it from the design.

+----------------------------------------------------+----------------------------------------------------+
| Mutant                                             | Test or argument                                   |
+====================================================+====================================================+
| 20: ``cg_bank == east_tx_rd_bank`` stuck at 1 in   | Caught by ``+test=exchange``, whose east send      |
| ``u_curve_store.cg_east_tx``                       | released beside the curve build loses its pace     |
|                                                    | (section 6.1)                                      |
+----------------------------------------------------+----------------------------------------------------+
| 90: ``u_curve_gen.step`` stuck at 1 as the load    | Caught by the curve generator unit test with       |
| condition of ``product_low_q``                     | refused requests, ``make test-curve-gen-check``.   |
|                                                    | No top-level test can show it (section 6.2).       |
+----------------------------------------------------+----------------------------------------------------+
| 2: ``u_luma_calc.s3_sof`` never reset              | No output differs while ``scan_mode`` is low       |
|                                                    | (section 6.3)                                      |
+----------------------------------------------------+----------------------------------------------------+
| 6: ``u_curve_gen.knot_word_low[10]`` stuck at 1 in | Equivalent to the design under any grants and read |
| the mux of ``knot_old_low``                        | data (section 6.4)                                 |
+----------------------------------------------------+----------------------------------------------------+
| 99 (B2): ``u_ring_bridge.u_core_reset_sync.``      | Caught by the ``release`` check of the split bench |
| ``rst_meta`` never reset                           | (section 5.5), ``make test-core-reset-split-check``|
|                                                    | with ``tests/cases/unit_mutants/``                 |
|                                                    | ``rst_meta_unreset.patch``. The top-level          |
|                                                    | testbench accepts either outcome in the cycles     |
|                                                    | after a core reset.                                |
+----------------------------------------------------+----------------------------------------------------+

6.1 East send beside the curve build
------------------------------------

``cg_east_tx`` holds the east link's curve-bank read for a cycle when the
curve generator reaches the same bank. The mutant holds it whenever the
generator makes any request. The exchange run holds the east set sent after
the build of frame 1 with ``xe_tx_ready`` low through frame 2, and releases
it 330 cycles after the last pixel of frame 2, with ``xe_tx_ready`` high and
both receive ports quiet from 16 cycles before the release. At that point
the build works on zone 2 in bank 0, while the east send reads banks 1 and
3, so nothing may slow the send. Of the first 24 words after the release,
the gaps from the third word on must all be equal (3 cycles). In revision
B3 the words buffered at the port, in the skid and in the fetch register at
the release go out one every two cycles, so its testbench (``eco/``
``link_ready_test.patch``) compares the gaps from the fourth word on. With
the mutant in, the run fails with::

    BENCH FAIL: east link word 6 after the release beside the curve build took 4 cycles,
    the others 3, so a build access to another bank held it

and it passes without the mutant, with the words still equal to the case's.
B3's testbench fails the same way on B3's RTL with the mutant in (word 4,
4 cycles against 3), and passes without it (run r35).
The release point follows the RTL's zone order, which the specification
leaves free, so the check belongs to this RTL. Release points from 300 to
360 cycles pass on the design and fail on the mutant.

6.2 Product register load
-------------------------

The product registers of the curve generator's multiplier differ from the
design's only after a clock edge with ``step`` low. In the preparation and
divide phases the operands are held, and the stale product reaches only the
accumulator in cycle 1 of round 0, which ``mul_first`` restarts before any
use. Otherwise ``step`` is low only while a curve-bank request is refused.
At the top level a build request is granted unless a pixel read is made or
pending, and the build starts only after the frame's last pixel has left
stage 6, with the input held off until the build ends, so a build request is
never refused and no top-level test can show the mutant. The unit test
refuses 25% of the requests, and with the mutant in, its run at
``HIST_BINS`` = 8 fails (``FAIL build 0 bank 1 word 3 written 00006555,
expected 50006555``). ``make test-curve-gen-check`` applies the mutant to a
copy of the RTL and requires that failure, and a pass with every request
granted. It runs in ``make ci``.

6.3 Start-of-frame flag at stage 3
----------------------------------

``s3_sof`` carries the start-of-frame flag from stage 3 of the luminance unit
into the flag chain of the tone mapper and the gamut matcher, which ends at
``vout_tuser``. The mutant keeps the register's data and its enable
(``advance``) and loses only the asynchronous clear. While ``scan_mode`` is
low, the synchronized core reset stays asserted until the second rising edge
of ``clk_core`` after ``rst_core_n`` rises. Meanwhile the pixel clock gate
is open, because its enable contains the reset, and ``advance`` and
``s2_sof`` are held at 1 and 0 by their own resets. The first of those edges
therefore loads ``s3_sof`` with 0, the value of its reset, while the flag
chain behind it is still held at 0, so the old value reaches no register.
From that edge on both designs hold the same state in every cycle, for any
inputs. With ``scan_mode`` high the reset port acts directly, and a reset
pulse without a ``clk_core`` edge leaves the old flag, which then shows for
one cycle on ``vout_tuser`` with ``vout_tvalid`` low. ``scan_mode`` is held
low in functional operation (Avezzano-TMO Block Specification, section 8.3),
and ``vout_tuser`` is not defined while ``vout_tvalid`` is low, so no test of
the block's function can show the mutant.

6.4 Held knot word
------------------

The mux of ``knot_old_low`` takes ``cg_rdata`` in the cycle that a read
arrives and otherwise holds ``knot_word_low``, whose bit 10 the mutant forces
to 1. ``knot_old_low`` is loaded into ``knot_old_first`` only in cycle 2 of
round 2 of a zone's build, and that value reaches the curve bank only
through the smoothed knot written in round 17, with smoothing on and a zone
that is not empty. In that case the read of round 2 is requested in cycle 0
and waits there until it is granted, and no request is made in cycles 1
and 2, so the read arrives exactly in the cycle that loads ``knot_old_first``
and the mux passes ``cg_rdata``. With smoothing off, the new knot is the gain
itself, and the product formed from the old knot is dropped when the
accumulator restarts in cycle 4 of round 17. An empty zone after a valid
build writes nothing. Under any grants and read data no curve word differs,
so neither the top-level testbench nor the unit test, whose refusal run
passes with the mutant in, can show it.

7 Wall of Four Tiles
====================

``make check-wall`` joins four instances of the RTL in a row, as the
Avezzano-TMO Integration Notes, section 7, place them. The east link of tile
k is joined to the west link of tile k + 1 in both directions. The outer
links are disabled through CONTROL (0x0002 in tile 0, 0x0001 in tile 3), with
``rx_valid`` tied low and ``tx_ready`` tied high. The ring runs from the
master through tiles 0 to 3 and back, and tile k is addressed with hop
count k. The tiles share ``clk_core`` and ``clk_ring``, and each has a core
reset of its own. The simulation runs in Verilator.

7.1 Wall case
-------------

The wall model extends the tile model to four tiles. It cuts each frame of a
256 x 8 composited frame into four quarters of 64 x 8, plays each quarter
through the tile model of its tile, and trades the edge-curve sets between
neighbours as the Avezzano-TMO Block Specification, section 6, states, one
set and one set number for each build. The case has twelve frames, and
frames 8 to 11 reuse the pictures of frames 0 to 3. Four windows span the
seams: one on LUT table 1, one with tone mapping off, one on table 1 without
tone mapping, and window 3, which carries the overlay bit. Frames 1, 2, 6
and 7 use the neighbours' curves at every seam, and frame 3 starts before
the last sets for it have arrived. STATUS is read in such a frame only after
those sets have arrived. Only the LUT nodes that the pixels read are loaded,
which takes most of the run's 315,959 cycles.

Each revision has a case of its own, written with the model patches of its
changes: ``wall`` for A0, ``wall_b1`` with those of changes 1 and 2, and
``wall_b1_flag`` with that of change 2, since the link fix leaves the model
unchanged. Window 3 carries the overlay bit, so 3,520 of the 23,550 expected
pixels and 576 link words of ``wall_b1`` differ from ``wall_b1_flag``. In
both B1 cases, bit 15 of STATUS is set in four reads. B0 has no wall case of
its own. ``python3 model/wall_model.py --check`` compares every committed
case with a fresh run of the model.

7.2 Checks
----------

The checks of the wall run are listed below.

+-----------+-----------------------------------------------------------------------------------------+
| Check     | Requirement                                                                             |
+===========+=========================================================================================+
| pixels    | Every output pixel of every tile equals the wall model's                                |
+-----------+-----------------------------------------------------------------------------------------+
| alignment | Each pixel leaves all tiles that are running in the same cycle                          |
+-----------+-----------------------------------------------------------------------------------------+
| ring      | Every ring access, among them STATUS, LINK_WEST and LINK_EAST of every tile in every    |
|           | frame, is answered as the model gives. A read of a tile during its reset gets error 1.  |
+-----------+-----------------------------------------------------------------------------------------+
| links     | Every set completed at each receive port, header and 64 words, equals the model's       |
+-----------+-----------------------------------------------------------------------------------------+
| reset     | Tile 1, an inner tile, is reset after 254 of the 512 pixels of frame 3, while its own   |
|           | sends and both sends into it are in mid-set (finding R6). Tiles 0 and 2 start frame 4   |
|           | with their sends into tile 1 still waiting (finding R7). Tile 1 is released after frame |
|           | 4, loaded again and rejoins at frame 5. Tile 0, an end tile, is reset after 245 of the  |
|           | 512 pixels of frame 8, while its east send and the send of tile 1 into it are in        |
|           | mid-set, misses frame 9, is loaded again and rejoins at frame 10. The frames after each |
|           | rejoin are checked as above, with STATUS, LINK_WEST, LINK_EAST and FRAME_COUNT.         |
+-----------+-----------------------------------------------------------------------------------------+
| ringreset | In frame 9 the master resets the ring three times while tiles 1 to 3 take pixels and    |
|           | tile 0 is in core reset. The first reset cuts a read of STATUS in tile 2 that its core  |
|           | has taken, the second a write to tile 1 whose response is on the ring, and the third a  |
|           | write on its way to tile 3. No response may arrive, every ``ring_out_valid`` must be    |
|           | low from the second ring edge of each reset, and no packet may arrive without an access |
|           | outstanding. The first flit after each release is offered 159 ns after it. The reads    |
|           | that follow and the pixels of frame 10 must show the first two accesses done and the    |
|           | third not done (Avezzano-TMO Interface, section 5.2).                                   |
+-----------+-----------------------------------------------------------------------------------------+
| ports     | Ready and valid outputs are low during a core reset and never unknown otherwise         |
+-----------+-----------------------------------------------------------------------------------------+
| abandon   | After the release of a tile, at most one data word of an abandoned set, the word that   |
|           | was on the port, arrives ahead of the next header                                       |
+-----------+-----------------------------------------------------------------------------------------+

``make test-wall-check`` swaps the west and east receive links of tile 2,
and the run must fail with ``FAIL links tile 2 west receive, set 0 word``
and the same line for the east side. ``make test-wall-reset-check`` runs the
wall on A0 with the link fix, which passes, once with tile 0 rejoining
without its register writes, which must fail on its pixels of frame 10, and
once against a case that takes the two accesses done in their cores as
lost, which must fail on the read-back of the write to tile 1 and on its
pixels. ``make test-wall-ring-check`` runs the wall on two mutants of the
ring node, on A0 with the link fix. A node whose ``ring_out_valid`` is not
cleared by the ring reset must fail with ``FAIL ports tile 1 has
ring_out_valid 1 in ring reset``. A node that leaves the ring reset in its
response state sends one flit after each ring reset, and the flit after the
power-on reset must fail with ``FAIL ring packet of 1 flits with header ...
came back with no access outstanding``. ``make check-wall-netlist`` runs
the same wall on four instances of
the final netlist in Icarus, with the kit's cell models and a clock-to-Q
delay of 0.1 ns on the flip-flops, since zero-delay flip-flops behind clock
buffers would sample values from after the edge. It has no other delay.

7.3 Results
-----------

The wall runs give the results below, from release run r33 and, for B2,
from run r34, where each RTL wall simulated in 2 to 4 s after its build and
the netlist walls took 1,290 s and 1,313 s (b1, b1_flag) and 1,649 s and
1,737 s (b2, b2_flag). A0's walls failed in r34 as in r33, on the same
items and counts.

===========================================  ======  =========  =====  ======  =======  =========
Run                                          Pixels  Alignment  Ring   Links   Abandon  Ringreset
===========================================  ======  =========  =====  ======  =======  =========
``check-wall``, A0 RTL                       pass    pass       15 of  12 of   3 of 3   pass
                                                                2,293  51      fail
                                                                fail   fail
``check-wall-fix``, A0 RTL with the fix      pass    pass       pass   pass    pass     pass
``check-wall-b1``, b1 RTL                    pass    pass       pass   pass    pass     pass
``check-wall-b1-flag``, b1_flag RTL          pass    pass       pass   pass    pass     pass
``check-wall-b2``, b2 RTL                    pass    pass       pass   pass    pass     pass
``check-wall-b2-flag``, b2_flag RTL          pass    pass       pass   pass    pass     pass
``check-wall-netlist``, A0 final netlist     pass    pass       same   same    same     pass
``check-wall-netlist-b1``, b1 netlist        pass    pass       pass   pass    pass     pass
``check-wall-netlist-b1-flag``, b1_flag      pass    pass       pass   pass    pass     pass
``check-wall-netlist-b2``, b2 netlist        pass    pass       pass   pass    pass     pass
``check-wall-netlist-b2-flag``, b2_flag      pass    pass       pass   pass    pass     pass
===========================================  ======  =========  =====  ======  =======  =========

The reset and port checks pass in all of them. The failures of A0 come from
one fault of the exchange link's sender (design review, R24). While a tile is
held in reset, its neighbours abandon a set into it at a build. Each sender
keeps a data word of the abandoned set in its skid buffer, and after the
release that word follows the word that was on the port, against the
Avezzano-TMO Block Specification, section 6.2. The header of the set of the
first abandoning build is never queued, so that build takes no set number,
and from then on every header on those links carries a number one lower than
the model's::

    FAIL abandon tile 1 west receive took 2 data words of an abandoned set ahead of the next header, at most the word on the port may come
    FAIL links tile 1 west receive, set 2 word 0 is 80000003, expected 80000004
    FAIL ring entry 2184 (phase 05), tile 1 read of 000a returned 0103, expected 0104
    FAIL abandon tile 0 east receive took 2 data words of an abandoned set ahead of the next header, at most the word on the port may come

No pixel differs, because the receiver discards a data word with no set
open. On the A0 case, the RTL of b0 fails the same checks and also 3,271 of
23,029 pixels, which its overlay skip changes, and b0_flag fails the same
checks as A0 (trial runs, not in ``make signoff``). Change 3 of revision B1
clears the skid flag on a new build or a disable, and both B1 variants pass
on their own cases.

7.4 Limits of the wall run
--------------------------

The output of every tile is always ready. An end tile's outer link is never
checked for what it sends. No ring reset falls on a LUT access that waits
for its bank. A ring reset less than about 128 ns after a node takes a
request's last flit may drop the access before its core starts it
(Avezzano-TMO Interface, section 5.2), so the testbench resets the ring four
ring edges after the last flit and confirms in the RTL that the core has
taken the access, and the netlist run relies on the same cycle timing. No
core reset falls inside the setup and hold window of a ring clock edge,
because zero-delay simulation cannot show its effect (section 5.5). The
netlist walls take more setup cycles than the RTL walls, and the cause has
not been found: in run r34, 258,339 against 247,192 for A0 and b2_flag, and
248,060 against 237,360 for b2, the same figures as b1's in run r32. The check for a packet without an access sees only packets that
arrive while the master is idle, because a packet that arrives while an
access is awaited is taken as its response, and a response that survives a
ring reset is reported as a wrong response instead. The wall case takes its LUT tables
and some helpers from the tile case generator, so a change there is found by
the wall case comparison and needs a new wall case.

7.5 Listed misses
-----------------

A0 and both B0 variants are released with the link fault, so the wall runs
of A0 stay in ``make signoff`` and fail there on the items ring, links and
abandon. Each wall run writes its failed items to a file, and a run that
cannot be judged (a bench failure, a missing summary, a crash) writes the
item ``bench``. The failures are listed as rows of the project's own in
``signoff/pending``, one for each item, under keys that the sign-off does
not use (``own-a0:check-wall:ring`` and the like), each with R24.
``scripts/signoff_verdict.py`` accepts a failing step only where a row
names every item that it failed, and never accepts ``bench``. A row may name
only A0 or B0, so no check of B1 or B2 can be listed, and a listed item that
passes fails the target until its row is removed. B0's wall runs are not
part of ``make signoff``.


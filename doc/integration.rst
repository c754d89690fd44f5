==============================
Avezzano-TMO Integration Notes
==============================

1 Block View
============

``avezzano_tmo`` is delivered as a hard block. Its die is 2,309.76 x
1,455.30 um (3.36 mm2), fixed at RTL freeze from the synthesized area as
derived in the Avezzano-TMO Block Specification, section 10.1. Signals route
on Metal1 to Metal5 inside the block, its supply pins are on TopMetal1, and
TopMetal2 is left entirely to the chip.

The views are written from the final routed database by ``make handoff``.
The abstract, the timing models, the constraints and the pin table are also
committed under ``views/avezzano_tmo/``, and the sign-off compares those
copies with each rebuild. The views are listed below.

================================  ==========================================================
View                              Contents
================================  ==========================================================
``avezzano_tmo.gds``              Layout of the final database, after the ECO stage
``avezzano_tmo.lef``              Abstract with signal pins on Metal2 and Metal3, supply pins
                                  on TopMetal1 and obstructions on Metal1 to TopMetal1
``avezzano_tmo_slow.lib``         Timing model at 1.08 V and 125 C, maximum wire parasitics
``avezzano_tmo_fast.lib``         Timing model at 1.32 V and -40 C, minimum wire parasitics
``avezzano_tmo.v``                Netlist without supplies, fill or decap cells
``avezzano_tmo_power.v``          Netlist with supply connections and every instance, for LVS
``avezzano_tmo_slow.spef``        Parasitics at the slow corner (maximum RC)
``avezzano_tmo_typ.spef``         Parasitics at the typical corner (nominal RC)
``avezzano_tmo_fast.spef``        Parasitics at the fast corner (minimum RC)
``avezzano_tmo_func.sdc``         Functional mode constraints
``avezzano_tmo_shift.sdc``        Scan shift mode constraints
``avezzano_tmo_pins.csv``         Edge, layer and position of every signal pin
``avezzano_tmo_eco.tcl``          Timing repair script of the ECO stage
================================  ==========================================================

The SPEF files are the sign-off's extractions of the database. Each SDC
is the mode's constraint file as read on the routed layout with propagated
clocks and written back, so that it stands alone. Its port budgets refer to
the register clock pin nearest the mean clock arrival at all three corners.

Each timing model is written in a session that loads only its own corner, so
that the fast model keeps the fast clock-to-output times. The models are
written from the functional constraints without the driving cell at the
inputs, so that the chip's driver is timed once, and they carry no OCV
derate. The SRAM views of the fast corner are at -55 C, the nearest that the
kit provides.

The committed views are those of the final database of run r36, the first
with a diode beside every SRAM input, whose sign-off rebuilt them and found
them equal, and those of B4 come from run r37 in the same way. Their tables differ from those of release 1.1 by up to 0.32 ns
at the slow corner, in the clock-to-output of ``vout_tdata[27]``, so a chip
timed with the earlier views is timed again.

2 Pin Order
===========

The block has 270 signal pins. They are grouped by edge, and each group has
one prefix and one clock. The groups are listed below in their order along
each edge, with the span of their centres from the die's lower left corner.
West and east groups are listed north to south, north and south groups west
to east. Pins on the west and east edges are on Metal3 at a pitch of
0.84 um, and those on the north and south edges on Metal2 at 0.96 um. Every
pin is 0.2 x 0.72 um. The positions have not changed since run r21, and
the pin table gives each pin exactly.

=====  ======================================================================  ====  =======================
Edge   Groups, in order                                                        Pins  Span (um)
=====  ======================================================================  ====  =======================
West   ``vin_tvalid``, ``vin_tuser[4:0]``, ``vin_tready``, ``vin_tlast``,       44    y 1,191.54 to 1,155.42
       ``vin_tdata[35:0]``
West   ``xw_tx_valid``, ``xw_tx_ready``, ``xw_tx_data[31:0]``,                  68    y 761.46 to 705.18
       ``xw_rx_valid``, ``xw_rx_ready``, ``xw_rx_data[31:0]``
East   ``vout_tvalid``, ``vout_tuser``, ``vout_tready``, ``vout_tlast``,        34    y 1,134.42 to 1,106.70
       ``vout_tdata[29:0]``
East   ``xe_tx_valid``, ``xe_tx_ready``, ``xe_tx_data[31:0]``,                  68    y 736.26 to 679.98
       ``xe_rx_valid``, ``xe_rx_ready``, ``xe_rx_data[31:0]``
North  ``ring_in_data[0:15]``, ``ring_in_valid``, ``ring_out_data[0:15]``,      34    x 1,168.80 to 1,200.48
       ``ring_out_valid``
South  ``clk_core``, ``clk_ring``, ``rst_core_n``, ``rst_ring_n``,              22    x 1,125.60 to 1,145.76
       ``scan_en``, ``scan_in[0:7]``, ``scan_mode``, ``scan_out[0:7]``
=====  ======================================================================  ====  =======================

Within a bus, the highest bit is northmost on the west and east edges, and
bit 0 is westmost on the north and south edges.

Both links sit in the middle channel, and on each edge the send group lies
north of the receive group. When two tiles are placed side by side at the
same height, the east send group of one tile lies 3.36 um north of the west
receive group of its neighbour, bit for bit. The east receive group lies
53.76 um south of the neighbour's west send group, and the chip must route
that offset between the tiles.

3 Power Feed
============

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS,
2.2 um wide, which run the full height of the core. VDD and VSS straps
alternate, so each net repeats every 75.6 um. The straps, unchanged since r21,
are listed below.

====  ======  =============================
Net   Straps  Centres, first and last (um)
====  ======  =============================
VDD   30      x 61.48 and 2,253.88
VSS   31      x 23.68 and 2,291.68
====  ======  =============================

The chip's horizontal TopMetal2 straps cross these pins and join them by
vias at the crossings. The block's static drop is computed with the grid fed
at those crossings, for chip straps of VDD and VSS every 150 um, VDD centred
37.5 um above the die's south edge and VSS 75 um above each VDD strap: all
300 VDD and 279 VSS crossings, which ``make power-sources`` lists from the
floorplan. Run r36 read 1.63 mV (0.136%) on VDD and 1.45 mV (0.121%) on
VSS, against a limit of 3% on each rail, with the worst points in the
west. The chip's own drop adds to the block's,
and the chip's budget must leave room for it.

The block draws no TopMetal2 shape, and its abstract has no obstruction on
that layer, so the chip owns TopMetal2 and its rules. Where two TopMetal2
lines are wider than 5 um and run side by side for more than 50 um, they must
be at least 5 um apart (the kit's rule TM2.bR), in power straps and rings
too.

4 Clocks and Port Timing
========================

The clock tree of the block is built to an insertion delay of at most 3.0 ns
and a skew of at most 0.6 ns at the slow corner, to match the output
formatter and the exchange partners. The timing models give the insertion
delay from each clock port to the block's earliest and latest sinks, for a
rising edge with no transition at the port and without OCV. The figures of
the committed models (run r36) are listed below, with the mean arrival at
the registers, from which the port budgets count.

============  ======  =================  ===============  ===============
Clock         Corner  Earliest sink      Latest sink      Mean register
                      (ns)               (ns)             arrival (ns)
============  ======  =================  ===============  ===============
``clk_core``  Slow    1.841              2.355            1.984
``clk_core``  Fast    0.810              1.099            0.884
``clk_ring``  Slow    0.967              1.076            1.048
``clk_ring``  Fast    0.443              0.491            0.477
============  ======  =================  ===============  ===============

With the ``sg13g2_buf_4`` driver of the constraints at the port and 5% OCV,
the sign-off of run r36 reads a mean ``clk_core`` arrival of 2.208 ns at the
slow corner and 0.964 ns at the fast corner. The block's own clock check
reads an insertion delay of 2.708 ns and a skew of 0.540 ns on ``clk_core``
at the slow corner, with maximum wire parasitics (run r36). The chip balances
``clk_core`` at the pins of all tiles and at the output formatter against the
models' figures. ``clk_ring`` is asynchronous to ``clk_core`` and needs no
balancing against it.

The port budgets are input and output delays counted from the mean clock
arrival at the block's registers, with minimum delays of 0 ns. Every input is
driven by an ``sg13g2_buf_4`` and every output is loaded with 10 fF. The
maximum delays of each mode are given below.

=====================================  ========  ==============  ==============
Ports                                  Clock     ``func`` (ns)   ``shift`` (ns)
=====================================  ========  ==============  ==============
``vin_*``, ``vout_*``                  core      3.0             3.0
``xw_*``, ``xe_*``                     core      3.75            3.0
``ring_*``                             ring      18.0            18.0
``scan_in[6:0]``, ``scan_out[6:0]``    core      3.0             10.0
``scan_in[7]``, ``scan_out[7]``        ring      18.0            10.0
``scan_en``                            core      3.0             held at 1
``scan_mode``                                    held at 0       held at 1
=====================================  ========  ==============  ==============

The reset ports are asynchronous. Inside the block, each is bounded by one
core period (7.518 ns) in ``func`` and by 40 ns in ``shift``, with no hold
check. Every functional port is registered inside the block, so the block's
own port paths are short and the budgets are spent on the chip's wiring.

5 Ring Addressing
=================

The ring runs from the master through the tiles and back to the master,
``ring_out`` of one tile feeding ``ring_in`` of the next. A request names its
tile by hop count. The first tile after the master is reached with hop 0, the
next with hop 1, and so on, so the 4-bit hop field addresses up to 16 tiles.
A response passes the remaining tiles unchanged and returns to the master.
Every tile adds a fixed delay, so the round trip grows with the number of
tiles, and the master simply waits for the response with the tag of its
request. The packet formats are given in the Avezzano-TMO Interface, section 2.

6 Reset Sequencing
==================

Each reset is asserted asynchronously and released through a two-stage
synchronizer on its own domain's clock. The minimum lengths, from the
Avezzano-TMO Block Specification, section 8.2, are given below. They hold
for a reset asserted alone and for both together, and only while both clocks
run, because each domain's synchronizer must see the other's reset.

==============  ==============  ==========================================
Reset           Minimum length  Clock periods
==============  ==============  ==========================================
``rst_core_n``  160 ns          4 ring periods, 21.3 core periods
``rst_ring_n``  160 ns          4 ring periods, 21.3 core periods
==============  ==============  ==========================================

At power-up both resets are asserted for at least that length with both
clocks running, and they may be released in either order. The ring master
sends its first flit no earlier than three ring cycles (120 ns) after
``rst_ring_n`` rises. The master is reset together with the ring, because a
ring reset drops any response in flight.

After a core reset, every register returns to its reset value and must be
loaded again. The LUT contents are kept, but a LUT write answered with error 1
must be repeated. Until the ring side has seen the release, accesses are
answered with error 1, and the master retries them. The video source then
starts with a start-of-frame pixel. The first frame runs at unity gain, and
each link side stays unavailable until the neighbour has delivered a set.

Each tile can be reset alone. A tile in core reset neither sends nor takes
link words, and its neighbours keep the copy that they have in use. A set cut
short by the reset is discarded by the neighbour at the next header.
``scan_mode`` is held low in functional operation.

7 Exchange Links at the Wall
============================

The west link of a tile connects to the east link of its west neighbour,
``xw_tx_*`` to ``xe_rx_*`` and ``xe_tx_*`` to ``xw_rx_*``. At the ends of the
wall, the outer link is disabled through CONTROL, its ``rx_valid`` is tied
low and its ``tx_ready`` tied high. A link whose neighbour never takes a word
does not hold the tile's video.

Revision A0 and both variants of B0 deviate from the link protocol in one
case. When a tile is held in core reset across a build of its neighbour,
the neighbour abandons its set with a data word still in its send skid
buffer, and after the release it sends that word after the one that was on
the port. The receiver discards it, because no set is open. The build
whose header never left takes no set number, so from then on the set
numbers on that link, and LINK_WEST and LINK_EAST of the tile that was
reset, read one lower than the Avezzano-TMO Block Specification, section
6.2, gives. The curves and the pixels are not affected. Revision B1 carries
the fix, change 3 in section 9.

8 Scan Ports
============

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, all on the south edge. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_ring``, and both clocks shift at 40 ns.
``scan_mode`` high makes the synchronized resets follow ``rst_core_n`` and
``rst_ring_n`` and opens every clock gate, and ``scan_en`` selects shift. In
the RTL netlist ``scan_out`` is tied low and ``scan_in`` drives nothing. The
chains are stitched by placement, so the netlist delivered with the layout is
the one for test generation. After stitching, chains 0 to 5 hold 705
flip-flops each, chain 6 holds 700 and chain 7 holds 114 (run r30, scan
shift simulation of the final netlist).

9 Revisions B0 to B4
====================

A0 ships without two changes, which belong to revision B0, B0 without a
third, which belongs to revision B1, B1 without a fourth, which belongs to
revision B2, B2 without a fifth, which belongs to revision B3, and B3
without a sixth, which belongs to revision B4. Each is a
metal-only change of the
routed database before it that uses spare cells alone and adds no port and
no cell, so its outline and pins are those of A0. Its views are written from
its own database in the same way. The changes are listed below.

=================  ============================================================  ==============================
Change             Effect                                                        Status
=================  ============================================================  ==============================
1 Overlay skip     The zone statistics leave out the pixels of windows whose     In variant ``b0``; awaits the
                   metadata entry has the overlay bit (bit 2) set                integrator's approval
2 Late-set flag    STATUS bit 15 becomes a sticky flag, readable over the ring,  In both variants
                   set when a neighbour's edge curves arrive after the next
                   frame has started
3 Link abandon     A new build or a disable also clears the send skid buffer,    In both variants of B1 to B4
                   so that an abandoned set leaves no data word behind
4 Core-reset sync  The ring side reads the core reset through a synchronizer,    In both variants of B2 to B4
                   so that a core reset during a ring access never leaves the
                   access unanswered
5 Link send ready  Only ``tx_valid`` reads ``tx_ready``, so that a               In both variants of B3 and B4
                   neighbour's core reset never makes the send port repeat,
                   drop or mix a word
6 Receiver         A disable discards the set being received even when no word   In both variants of B4
  disable          arrives while the link is disabled, so that the words after
                   the enable never complete it
=================  ============================================================  ==============================

In A0 the overlay bit is stored and readable without effect (Avezzano-TMO
Block Specification, section 3.6). Change 1 is made only once the integrator
has approved it, so B0 is built in two variants: ``b0`` with both changes
and ``b0_flag`` with change 2 alone, which ships if the approval does not
come. Each variant's reviewable views are committed under
``views/avezzano_tmo-b0/`` and ``views/avezzano_tmo-b0_flag/``, and its
sign-off compares them with each rebuild.

B1 is laid out on each B0 variant, ``b1`` on ``b0`` and ``b1_flag`` on
``b0_flag``, so that the integrator's choice on change 1 carries over. Change
3 takes two spare muxes and moves two inputs, one of each on each link
(Avezzano-TMO Block Specification, section 9.5), and its views are committed
under ``views/avezzano_tmo-b1/`` and ``views/avezzano_tmo-b1_flag/``. B2
is laid out on each B1 variant in the same way, ``b2`` on ``b1`` and
``b2_flag`` on ``b1_flag``. Change 4 takes two spare flip-flops on the free
ring clock and two spare inverters, and moves the inputs of the bridge's
state machine that read the core-ready flag (Avezzano-TMO Block
Specification, section 9.6). Its views are committed under
``views/avezzano_tmo-b2/`` and ``views/avezzano_tmo-b2_flag/``. B3 is
laid out on each B2 variant, ``b3`` on ``b2`` and ``b3_flag`` on
``b2_flag``. Change 5 takes a spare inverter and a spare mux on each link
and moves three inputs of each send port (Avezzano-TMO Block
Specification, section 9.7). Its views are committed under
``views/avezzano_tmo-b3/`` and ``views/avezzano_tmo-b3_flag/``. B4 is
laid out on each B3 variant, ``b4`` on ``b3`` and ``b4_flag`` on
``b3_flag``. Change 6 takes a spare mux on each link and moves the D input
of each receiver's ``recv_open`` (Avezzano-TMO Block Specification, section
9.8). Its views are committed under ``views/avezzano_tmo-b4/`` and
``views/avezzano_tmo-b4_flag/``. The table below gives the revision that a
chip takes and the views that it is timed with.

=============================  ==========  ====================================  ==============================
Chip                           Revision    Timing models and constraints         Carries
=============================  ==========  ====================================  ==============================
Overlay skip approved          b4          ``views/avezzano_tmo-b4/``            Changes 1 to 6
Overlay skip not approved      b4_flag     ``views/avezzano_tmo-b4_flag/``       Changes 2 to 6
=============================  ==========  ====================================  ==============================

A0 to B3 stay released as they are. All of them keep a partly received
set open across a disable and enable of its link that no word crosses, so
that the data words after the enable complete it and the seam pixels of the
next frame use it (Avezzano-TMO Interface, section 1.3). A chip built with
one of them must disable a link only while no set is being received, or must
keep it disabled until a word has arrived, which closes the set in every
revision. A0, B0, B1 and B2 can also send a link word twice, drop one or send one that mixes two when a neighbour's core
reset falls inside the setup and hold window of a ``clk_core`` edge
(Avezzano-TMO Interface, section 1.3). A chip built with one of them must
accept that the neighbour may then take a wrong set number or miss a set
until the next build. A0, B0 and B1 can also leave a ring
access unanswered when a tile's core reset falls inside the setup and hold
window of a ring clock edge, and the master then waits until the ring is
reset (Avezzano-TMO Interface, section 5.2). A chip built with one of them
must reset the ring after any core reset that may have met an access. A0
and both B0 variants also carry the link fault of section 7. A chip built with one of them must hold no tile in core
reset across a build of its neighbours, or must read LINK_WEST and LINK_EAST
knowing that they can lag by one set. B1 changes the routing of a few B0
nets. It rewires 9 of them, and the detailed router routes 41 others again,
mainly of the clock tree, none of them beside the new wires. B2 rewires four
B1 nets, among them the bridge's ring reset, and the router routes 37 others
again with their connections unchanged, 3 of them beside the new wires. B3
rewires 13 B2 nets, and the router routes 35 others again, 3 of them beside
the new wires. These counts are those of run r36 and hold for both variants
of each revision. B4 rewires 6 B3 nets, and the router routes 27 others
again, none of them beside the new wires (run r37, both variants). The clock buffers and their placement are those of A0.

The pin table and the abstract of every B0 to B4 variant equal A0's. The clock tree
is A0's: the sign-off's frozen check compares it with A0's database, and the
block's clock check reads the same insertion delay (2.708 ns) and skew
(0.540 ns) on ``clk_core`` at the slow corner in A0 and in every variant
of runs r36 and r37. The timing models differ from A0's through the
parasitics of the changed routing, so a chip timed with A0's models is
re-timed with those of the variant that it takes. B3's differ from B2's
most on the send ports, where the setup constraint of ``xw_tx_ready`` and
``xe_tx_ready`` falls by up to 1.04 ns at the slow corner, their hold
constraint moves by up to 0.22 ns and the clock-to-output of
``xw_tx_valid`` and ``xe_tx_valid`` rises by up to 0.27 ns, against at
most 53 ps in every other table (run r36). B4's differ from B3's by at
most 45 ps at the slow corner and 13 ps at the fast one, most in the
clock-to-output of ``xe_tx_data`` (run r37).

10 Fill and Density
===================

The block carries no metal, Activ or GatPoly fill, because the flow's fill
step is left off. Its rows are closed with filler cells
(``sg13g2_fill_1`` and ``sg13g2_fill_2``, 19,120 and 287,048 of them in A0's
final database of run r36), which the ECO stage places after its last
routing pass. The block holds no decap cell, because decap cells placed
after routing broke the spacing to the routed wires. Its supply decoupling
is therefore only that of the cells, the SRAMs and the grid. The static IR
drop (section 3) is the only supply figure, and no dynamic drop has been
analysed.

The sign-off's DRC leaves the density rules out and says so in its notes.
The kit's density deck, run on its own on the A0 GDS of run r30, before the
SRAM diodes, reads the global densities over the die (3.361 mm2) that are
listed below. It has not been run on the GDS of run r36, which holds 3,835
antenna diodes (0.02 mm2), most of them beside the SRAMs.

=============  =======  ==============  ==================
Layer          Density  Kit limit       Result
=============  =======  ==============  ==================
Activ          30.29%   35% to 55%      below the minimum
GatPoly        17.80%   at least 15%    met
Metal1         26.81%   35% to 60%      below the minimum
Metal2         15.82%   35% to 60%      below the minimum
Metal3         20.88%   35% to 60%      below the minimum
Metal4         17.56%   35% to 60%      below the minimum
Metal5         15.43%   35% to 60%      below the minimum
TopMetal1      5.72%    25% to 70%      below the minimum
TopMetal2      0.00%    25% to 70%      the chip's layer
=============  =======  ==============  ==================

In 800 x 800 um windows, the coverage of Metal2, Metal3, Metal4 and
Metal5 falls below the kit's 25% in 15, 12, 14 and 15 windows. No window
and no layer exceeds a maximum density, and no metal plate needs slits.

The density rules apply to the whole chip, so the chip must fill the block's
area to the kit's minimum densities on every layer above, with the kit's
fill generator on the merged GDS. The abstract obstructs Metal1 to
TopMetal1 over the whole block, so a fill step that sees only the abstract
leaves the block empty. Fill adds coupling capacitance that the block's
extractions do not hold, and the block keeps only +0.050 ns of setup slack
(run r36). The chip must therefore keep the fill at the kit's spacing from
signal wires and time the block again on an extraction that includes its
fill. Revision B0 changes metal layers only, so the Activ and GatPoly fill
of A0 stands, and the metal fill is generated again around B0's routing.

==============================
Avezzano-TMO Integration Notes
==============================

1 Block View
============

``avezzano_tmo`` is delivered as a hard block with GDS, LEF, Liberty at the
slow, typical and fast corners, a netlist, SPEF and one SDC for each mode.
Its die is 2,309.76 x 1,455.30 um (3.36 mm2), fixed at RTL freeze from the
synthesized area as derived in the Avezzano-TMO Block Specification, section
10.1. Signals route on Metal1 to Metal5
inside the block, its supply pins are on TopMetal1, and TopMetal2 is left
entirely to the chip.

2 Pin Order
===========

Pins are grouped by edge, and each group has one prefix and one clock. The
groups are listed below in their order along each edge. Within a bus, bit 0
comes first, north to south on the west and east edges and west to east on
the north and south edges. The exact pin positions are set by the floorplan
script and are final with the block's LEF.

=====  =====================  ==================================================================  ====
Edge   Position               Groups, in order                                                    Pins
=====  =====================  ==================================================================  ====
West   North channel          ``vin_tvalid``, ``vin_tready``, ``vin_tlast``, ``vin_tuser[4:0]``,   44
                              ``vin_tdata[35:0]``
West   Middle channel         ``xw_rx_valid``, ``xw_rx_ready``, ``xw_rx_data[31:0]``,              68
                              ``xw_tx_valid``, ``xw_tx_ready``, ``xw_tx_data[31:0]``
East   Middle channel         ``xe_tx_valid``, ``xe_tx_ready``, ``xe_tx_data[31:0]``,              68
                              ``xe_rx_valid``, ``xe_rx_ready``, ``xe_rx_data[31:0]``
East   South channel          ``vout_tvalid``, ``vout_tready``, ``vout_tlast``, ``vout_tuser``,    34
                              ``vout_tdata[29:0]``
North  Hub                    ``ring_in_valid``, ``ring_in_data[15:0]``, ``ring_out_valid``,       34
                              ``ring_out_data[15:0]``
South  Hub                    ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``rst_ring_n``,        22
                              ``clk_ring``, ``clk_core``, ``rst_core_n``, ``scan_out[7:0]``
=====  =====================  ==================================================================  ====

Both links sit in the middle channel, ordered so that the east send group of
one tile faces the west receive group of its east neighbour, and the east
receive group faces the west send group. Two tiles placed side by side at the
same height therefore meet pin to pin. No pin faces a macro row.

3 Power Feed
============

The block's supply pins are its vertical TopMetal1 straps, VDD and VSS, which
run the full height of the core. The chip's horizontal TopMetal2 straps cross
them and join them by vias at the crossings. The block draws no TopMetal2
shape, so the chip owns that layer and its rules. Where two TopMetal2 lines
are wider than 5 um and run side by side for more than 50 um, they must be at
least 5 um apart (the kit's rule TM2.bR), in power straps and rings too.

The block's static drop is at most 3% of the supply on each rail, computed
with the grid fed at the crossings of the chip's TopMetal2 straps with the
TopMetal1 pins. The TopMetal2 pitch assumed for that figure is stated with the
views. The chip's own drop adds to the block's, so the chip's budget must
leave room for the block's share.

4 Clocks and Port Timing
========================

The clock tree of the block is built to an insertion delay of at most 3.0 ns
and a skew of at most 0.6 ns at the slow corner, to match the output
formatter and the exchange partners. The achieved insertion delay is to be
measured and is given in the Liberty view. The chip balances ``clk_core`` at
the pins of all tiles and at the output formatter against that figure.
``clk_ring`` is asynchronous to ``clk_core`` and needs no balancing against
it.

The port budgets are input and output delays counted from the mean clock
arrival at the block's registers, with minimum delays of 0 ns. They are given
below, in ``func`` mode.

=================================  ================  =================
Ports                              Input delay (ns)  Output delay (ns)
=================================  ================  =================
``vin_*``, ``vout_*``              3.0               3.0
``xw_*``, ``xe_*``                 3.75              3.75
``ring_*``                         18.0              18.0
=================================  ================  =================

Every functional port is registered inside the block, so the block's own port
paths are short and the budgets are spent on the chip's wiring.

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

At power-up both resets are asserted for at least 160 ns with both clocks
running, and they may be released in either order. The ring master sends its
first flit no earlier than three ring cycles (120 ns) after ``rst_ring_n``
rises. The master is reset together with the ring, because a ring reset drops
any response in flight.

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

8 Scan Ports
============

The scan ports are ``scan_en``, ``scan_mode``, ``scan_in[7:0]`` and
``scan_out[7:0]``, all on the south edge. Chains 0 to 6 are clocked by
``clk_core`` and chain 7 by ``clk_ring``, and both clocks shift at 40 ns.
``scan_mode`` high makes the synchronized resets follow ``rst_core_n`` and
``rst_ring_n`` and opens every clock gate, and ``scan_en`` selects shift. In
the RTL netlist ``scan_out`` is tied low and ``scan_in`` drives nothing. The
chains are stitched by placement, so the netlist delivered with the layout is
the one for test generation. The chain lengths are to be measured after
stitching.

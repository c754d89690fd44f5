.. ----------------------------------------------------------------
.. r06_spares.rst    Spare cells in the placement
.. ----------------------------------------------------------------

=============================
r06: spare cells placed
=============================

Spare cells are inserted by ``flow/scripts/spares.tcl`` after the
placement's repair and before detailed placement, which legalizes them. A
grid of 126 clusters, each at most 176 um across, holds three of each kind
(scan flip-flop, 2:1 mux, NAND2, NOR2, inverter). Every input is tied low and
every output is open. Each cluster's flip-flops take the clock of the nearest
functional flip-flop, so the tree hangs them on a nearby leaf. The two
groups for the B0 changes sit beside their sites.

The first clean placement with the hook failed the spare check on one item::

  FAIL  overlay group: 16 mux2, 2 scan flip-flops, 3 gates within 355.5 um of
        u_zone_stats.count_enable$_DFF_PN0_ (at most 60)

The group was centred on the increment enable and the four window-ID
registers one stage ahead of it. Those registers have no load in A0, so the
placer had put them far away. They are now moved beside the increment enable
before detailed placement, where B0 selects the overlay bit from them, and the
group is centred on the enable alone. The figures of ``scripts/check_spares.tcl``
on the placement after that change are listed below.

================================  ===================================  =========
Check                             Figure                               Limit
================================  ===================================  =========
Spares among instances            1,917 of 64,042 (2.99%)              2%
Kinds                             7 (five in the grid, and2 and or2)   5
Farthest flip-flop from a kind    111.5 um (inverter)                  150 um
Overlay group                     21 cells within 29.0 um              beside
Overlay group clock               ``u_zone_stats.gclk`` (gated)        gated
Late-set group                    6 cells within 20.6 um               beside
Late-set group clock              ``clk_core`` (never gated)           ungated
Increment enable setup slack      6.517 ns, ideal clocks               1.0 ns
================================  ===================================  =========

The 60 um reading of "beside" is the project's own. The slack is taken with
ideal clocks at placement and must be read again on the routed database.
Spare flip-flops on ungated leaves add clock load, whose share of the idle
power has not been measured.

Timing of this placement
========================

With the spares in, placed setup at the slow corner reads -0.51 ns (TNS
-10.31 ns, fast-corner hold -0.30 ns with ideal clocks), against -0.26 ns in
r03 and the placement bar of -0.376 ns. The worst paths now start at the
pipeline's advance register and end at the LUT banks' write enables and the
register bank's read data::

  u_output_skid.in_ready -> u_gamut_matcher.u_lut_bank0.u_macro/A_WEN   -0.51
  u_output_skid.in_ready -> u_config_regs.acc_rdata[11]/D               -0.47

The table port's grant is formed from ``advance`` in the same cycle, and the
placement left minimum-size gates driving long wires on that path (an or4_1
at 0.08 pF, a nand2_1 at 0.12 pF and a nor2_1 at 0.09 pF take 3.2 ns of the
7.4). The repair after the clock tree resizes such drivers, and in r04 and
r05 the worst path after repair lies elsewhere, but those runs had no spares.
The grant can be taken from the stage occupancy alone (a bank is refused
whenever a pixel at stage 13 or 14 uses it, whatever ``advance`` does), which
removes ``advance`` from the path. That change is made in r07.

.. ----------------------------------------------------------------
.. b0_trials.rst    Revision B0 layouts on A0 databases
.. ----------------------------------------------------------------

=====================================
B0 layouts on the A0 databases
=====================================

Revision B0 is laid out by ``make b0-layout`` (``flow/scripts/b0_eco.tcl``)
from A0's final database, with the spare cells only. The trials below ran
the layout stage on the database of run r24 with four threads, the
variant's sign-off and the gate-count and base-layer checks; they decided
the script's structure. The variants' final layouts on the A0 database of
run r26 are recorded in ``r26_r27_final.rst``.

Trial 1: selection split between two places
===========================================

As first written, change 1 placed level 0 of the window selection beside the
``meta_active`` registers and levels 1 to 3 beside the window-ID registers,
so eight level-0 outputs crossed, and the window registers' own nets drove
the far mux selects. Change 2 drove each long wire from one spare. Routing
left antenna nets (check_antennas, cumulative area ratio against 200)::

    B0 antennas after routing: 2 (u_zone_stats.overlay_level0_2, u_zone_stats.tally_window\[1\]), inserting jumpers
    B0 antennas after jumpers: 2 (u_zone_stats.overlay_level0_2, u_zone_stats.tally_window\[1\]), routing them again

``overlay_level0_2`` crossed 403 um to one mux input (ratio 271), and
``tally_window[1]``, an A0 net rerouted to four far selects, reached 209
on an A0 hold buffer. On r22's database the late-set flag had kept one or
two antenna nets (``status_late_set``, ratio 320; ``late_clear_n``) and
missed setup by 0.58 ns, where a NOR2 drove 0.189 pF in 1.99 ns. Jumpers
did not mend any of them, since the kit's rule is cumulative. The trial
was stopped.

Trial 2: selection beside the metadata, relays
==============================================

The whole selection moved beside the ``meta_active`` registers, each window
bit crossing inverted from a spare inverter beside its register, and every
spare wire longer than 500 um (300 um for one or two loads) was cut by two
spare inverters, a relay. Change 1 took 27 spare cells and change 2 23.
Variant b0 routed with 0 violations and no antenna net on the first pass,
and its sign-off passed equivalence against the patched RTL, the frozen
base (placement, base layers, clock tree, pins, outline), LVS, DRC and IR
drop. It failed two items of its own: setup on the flag's set path by
0.148 ns (``u_curve_gen.cg_req`` through the east link's tap, the NOR2 and
two relays into ``spare_grid_4_6_sdfrbpq_1_1``, whose clock arrived
0.235 ns before that of ``spare_grid_4_6_sdfrbpq_1_2`` beside it), and
fanout, where two added reset loads took a core-reset buffer
(``place21678``) to 10 against 8. It also carried r24's own slew miss. On this layout the gate-count check
passed (27 and 23 gates, every one a spare, no cell added, removed, moved
or resized, no clock buffer changed) and the XOR of every layer up to Cont
against A0 found no difference (10 of 10 layers).

Trial 3: latest-clocked flag, fanout room
=========================================

The flag now takes, of the free-running spare flip-flops within 40 um of the
nearest, the one with the latest clock, and an added load joins only a copy
whose driver has fewer than 8 loads. Variant b0 routed with 0 violations and
no antenna net, and its sign-off passed 29 checks, slack among them (39 of
39 items); it failed electrical only on r24's LUT data input slew, which
the A0 ECO of run r25 removed, and record, which had no row for the
variant yet. On its slow-corner extraction the flag's D input kept
+0.024 ns of setup, ``acc_rdata[15]`` (behind the added OR2) +0.040 ns
and ``count_skip`` +2.550 ns. Variant b0_flag routed after the stage's own second routing of
one antenna net, ``net24223``, an A0 net from the frame start that the
router had moved though B0 did not touch it.

On the final A0 database
========================

The final A0 database is that of run r27. Each layout below ran the
variant's ``make signoff-b0-variant`` (layout stage, hand-off, sign-off
with ``--record``, own checks) on it with four threads, and was stopped
once the next fix was known.

- Script of 0aeb495 (the flag through two muxes): b0 kept one antenna net
  after its second routing, ``tally_window[1]``, an A0 net rerouted with
  the added inverter (ratio 202.5 against 200 at its hold buffer's gate).
  b0_flag routed clean, and its sign-off missed setup on the flag's set
  path by 0.149 ns (from ``u_curve_gen.cg_req`` through the east link's
  tap, the NOR2, its repeater, two relays and two muxes).
- 963c84a (a window bit tapped after the hold buffer that is its
  register's only load, bit 1's select relayed): b0 routed clean on the
  first pass, and its sign-off missed setup on the same path by 0.048 ns.
- 1161a02 (the flag's next state as ``set_completing_any ? (late_held |
  frame_open_next) : late_held``, so the set passes one mux): b0_flag
  routed clean, but b0 kept one antenna net after its second routing,
  ``status_late_set_relay_2``, the last of the three segments of the
  flag's 850 um crossing to the read gate.
- 6865034 (the flag's crossing to the read gate cut in four, the read gate
  a NOR2 of the inverted flag and ``late_clear_n``): both variants routed
  with 0 violations and no antenna net on the first pass.

The sign-off of variant b0 on 6865034 (``b0_signoff.txt``; b0_flag in
``b0_flag_signoff.txt``) passed 29 checks: equivalence against the patched RTL, the frozen base (placement,
base layers, clock tree, pins, pin order, outline), electrical, the clock
checks, DRC, LVS, IR drop, the bench, coverage, mutants and the netlist
simulations. It failed setup by 0.105 ns at the flag's flip-flop, now on
the clear path: ``u_config_regs.command_addr[12]`` reaches the STATUS
select at 6.574 ns, and the clear then passes the NAND2, the NOR2, its
repeater, two relays and three muxes (``late_held``, ``late_held_or_open``
and ``late_next``), since the one-mux set path put ``late_held`` in front of
the OR. Variant b0_flag failed the same path by 0.212 ns. On b0 the own
checks passed where they ran: 29 and 24 gates, every one a spare, no cell
added, removed, moved or resized and no clock buffer changed; no
difference on any layer up to Cont against A0 (10 of 10); the spare check
in its B0 mode (53 used spares, every other spare inert, increment enable
2.232 ns); clock insertion 2.691 ns and skew 0.533 ns; the placed-database
check; scan through all eight chains; TopMetal2. The idle-power bench
failed on b0's netlist: in its full-load window a ring read of register
0x0008 answered 0x8127 where the case expects 0x8007, and the simulation
stopped (``build/power_b0/6_final/full.log``). That bench is a functional
simulation of the layout's netlist (a unit delay on each flip-flop output),
so this is a functional difference from the case on that netlist, while the
sign-off's bench and gate-level simulations of the same variant pass. Its
cause was not analysed; it is an open B0 miss. The own checks of b0_flag had not ended when these
records were written, and are not read here.

The next fix, not run: take the OR from the flag's own output, which is
early, so that the clear passes two muxes as the set passes one:
``late_held_or_open = late_clear_n ? (status_late_set | frame_open_next) :
frame_open_next``, with ``status_late_set | frame_open_next`` from one more
spare mux (S the flag, A1 high). One mux is about 0.29 ns on this path,
against misses of 0.105 and 0.212 ns.

Clear path through two muxes
============================

393a471 tapped the STATUS select at its sink nearest the flag, with the
register terms of the clear (EXECUTE, not a write) merged ahead of it in a
second mux, so that a NAND2 there and an inverter beside it drive the clear
toward the flag, and formed ``late_held | frame_open_next`` from the flag's
own output, so that the clear passes two muxes. Each variant ran ``make
signoff-b0-variant`` on r27's database at the flow's eight threads, side by
side.

- 393a471: b0_flag routed clean, and its sign-off timing met setup at the
  flag, clear path +0.103 ns and set path +0.128 ns (slow corner); the run
  was stopped once b0's result was known. b0 kept one antenna net after
  its second routing, ``late_clear_read``, 290 um from its inverter to the
  read AND2.
- ba65575 (that wire relayed beyond 200 um; change 2 takes 29 spare
  gates): b0 routed with 0 violations and no antenna net. b0_flag kept one
  antenna net, ``status_late_set_relay_4``, whose relay had been taken a
  spare group short of its share, 290 um from the read AND2.
- 4ccba2b (the flag's last relay taken within 100 um of the read gate):
  the script, run without routing on r27's database, takes exactly the
  same cells as ba65575 for b0, so b0's layout of ba65575 stands; b0_flag
  routed with 0 violations and no antenna net.

The release runs r28 and r29 laid both variants out again from a clean
checkout and wrote the same routed databases byte for byte; r29 signed
them off with the release bars (``r28_r29_release.rst``).

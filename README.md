# Avezzano-TMO

Avezzano-TMO is the HDR tone-mapping and gamut-matching block of a
control-room video-wall processor, one instance per wall tile. It takes one
window-composited 1920x1080p60 PQ stream as AXI4-Stream video (36-bit RGB and a
4-bit window ID, one pixel per clock), tone maps it with 8x4 zone curves built
from the previous frame's histograms and matched at the seams with the west and
east tiles, passes it through a 9x9x9 3D LUT by tetrahedral interpolation, and
sends 30-bit RGB to the output formatter. A register ring on its own clock loads
the tables and reads status. The block is closed flat in IHP SG13G2 at 133 MHz
with 14 SRAMs, as revision A0 with spare cells, respun in metal only as B0,
B1, B2, B3 and B4. A chip takes revision B4 (integration notes, section 9).

![Placed and routed layout of A0, run r36](runs/routed.png)

Every layout carries a diode (`sg13g2_antennanp`) beside each SRAM signal
input and beside each gate that an SRAM output drives, placed by A0's ECO
stage (specification, section 10.6). The metal of an SRAM pin inside the
macro counts toward the ratio of its input gates, and a route can join its
driver on a higher layer only, which left SRAM inputs above the kit's
ratio of 200 in every earlier layout (design review R32). The sign-off's
antenna check, `check_antennas` on the routed database, does not see the
metal and gates inside the macros, so `make check-antenna-gds` stands in
for it on every revision. It runs the
kit's antenna deck on the final GDS, made strict at run time so that a
diode or driver counts only from the metal that joins it, and fails on any
marker. A metal-only ECO cannot add a diode, so an antenna that jumpers and
a second routing leave on a new wire is routed on Metal4 and Metal5
(specification, section 9.4).

Run r36 (`runs/r36_antenna.rst`) laid A0 out again with the diodes, from
an empty build folder, and every revision on it, and signed each off with
`--record`. It is a development run on the committed flow, not a release
run: the steps of `make signoff` ran one by one, up to three sign-offs at
once. Its results are given below, the sign-off figures from each
report.json (`runs/r36_*signoff.txt`) and the own checks on the same
database.

| Revision | Sign-off | Setup (ns) | Hold (ns) | IR drop | Mutants, all and control | GDS antenna check | Own checks |
|----------|----------|------------|-----------|---------|--------------------------|-------------------|------------|
| A0 | SIGNOFF PASS, 30 checks | +0.050 | +0.039 | 0.136% | 28 of 30, 19 of 20 | pass | pass, but for the two listed wall runs (R24) |
| b0 | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 28 of 30, 19 of 20 | pass | pass |
| b0_flag | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 28 of 30, 19 of 20 | pass | pass |
| b1 | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 28 of 30, 19 of 20 | pass | pass |
| b1_flag | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 28 of 30, 19 of 20 | pass | pass |
| b2 | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 28 of 30, 18 of 20 | pass | pass |
| b2_flag | SIGNOFF PASS, 31 checks | +0.051 | +0.039 | 0.136% | 29 of 30, 18 of 20 | pass | pass |
| b3 | SIGNOFF PASS, 31 checks | +0.048 | +0.038 | 0.135% | 28 of 30, 18 of 20 | pass | pass |
| b3_flag | SIGNOFF PASS, 31 checks | +0.048 | +0.038 | 0.135% | 28 of 30, 18 of 20 | pass | pass |
| b4 (r37) | SIGNOFF PASS, 31 checks | +0.045 | +0.037 | 0.136% | 28 of 30, 18 of 20 | pass (r38) | pass (r37 and r38) |
| b4_flag (r37) | SIGNOFF PASS, 31 checks | +0.045 | +0.037 | 0.135% | 28 of 30, 18 of 20 | pass (r38) | pass (r37 and r38) |

The own checks are those that `make signoff` runs for each revision (test
plan, section 5), the GDS antenna check among them. A0's two wall runs
fail on the link fault R24, as listed below. Revision B4 was laid out later,
in run r37 (`runs/r37_b4.rst`), on the B3 databases of run r36, in the same
steps, with its figures from `runs/r37_b4_signoff.txt` and
`runs/r37_b4_flag_signoff.txt`. Four of its own checks were lost with the
machine of r37, and run r38 (`runs/r38_b4_rebuild.rst`) laid A0 to B4 out
again from an empty build folder and ran them: the GDS antenna check (32
rules, no marker), the link split bench and the wall on the RTL and on the
final netlist pass on both variants, and b4's sign-off, run again, reads
SIGNOFF PASS with all 18 figures equal to those that r37 recorded.

Revision B4 clears each link's `recv_open` in every cycle in which the
link is disabled (change 6), because in A0 to B3 a disable and enable of
CONTROL that no received word crosses leave a partial set open, and the
data words after the enable complete it. The set is then counted in
LINK_WEST or LINK_EAST, and the next frame maps its seam pixels with the
discarded words (design review R33). It is laid out on each B3 variant
from one spare mux per link, `b4` on `b3` and `b4_flag` on `b3_flag`
(specification, section 9.8). The mux takes its select from the buffered
copy of the inverted link enable nearest to it, because the register's own
net, routed again with the new pin, broke the antenna rule. The B4
testbench's `link_disable` run (`make test-link-disable-check`, in `make
ci`) fails on the RTL of A0 and of b3 with `LINK_WEST reads 0100` and
`LINK_EAST reads 0100` and passes on b4. Its sign-off plays that case after
the late-set case in one run, since the sign-off takes twelve runs at most.
In run r37 the worst path through each new mux keeps at least +1.125 ns of
setup and +0.960 ns of hold at the slow corner, and the sign-off's worst
setup path is B3's, 3 ps slower.

![B4 variant b4: the two spare muxes of change 6 (red) and lines to their loads, run r37](runs/routed_b4.png)

Revision B3 lets only `tx_valid` read `tx_ready` on each link's send port
(change 5), because in A0 to B2 a neighbour's core reset that clears
`tx_ready` inside the setup and hold window of a `clk_core` edge can split
the 34 flip-flops that read it and send a word twice, drop one or send one
that mixes two (design review R31). It is laid out on each B2 variant from
four spare cells, `b3` on `b2` and `b3_flag` on `b2_flag` (specification,
section 9.7). The link split bench (`make check-link-split`, in `make ci`)
gives each flip-flop of the link the old or the new `tx_ready` or `rx_valid`
at the neighbour's reset edge: A0's and B2's links fail 320 of 816 send
trials, B3's passes all 704 on both ports. The receive port is unchanged,
since a split there lasts one cycle and loses or repeats no word. After a
stall the buffered words now go out one every two cycles rather than back to
back, so B3's testbench patch skips one more gap in its pace check of the
east send; with mutant 20 in, the patched check still fails (run r35). In
run r36 it uses the same four spares as in r35, and its new gates keep at
least +0.340 ns of setup and +0.491 ns of hold at the slow corner. The
timing models of the send ports change against B2's, most in the `tx_ready`
setup and the `tx_valid` clock-to-output, so a chip is re-timed with the
views of the revision that it takes.

![B3 variant b3: the four spare cells of change 5 (red) and lines to their loads, run r36](runs/routed_b3.png)

Revision B2 reads the core reset through a synchronizer on the ring side of
the register bridge (change 4), because A0, B0 and B1 can leave a ring
access unanswered, and the ring stopped, when a tile's core reset falls
inside the setup and hold window of a ring clock edge (design review R29).
It is laid out on each B1 variant from four spare cells, `b2` on `b1` and
`b2_flag` on `b1_flag` (specification, section 9.6). The split bench (`make
check-core-reset-split`, in `make ci`) gives each ring flip-flop of the
bridge the old or the new core-ready value at the reset edge: A0's bridge
fails 2,944 of 12,640 trials with accesses unanswered or answered twice,
B2's passes all 1,672, and its release check catches the one new surviving
mutant. In run r36 its new gates keep at least +38.0 ns of setup and +0.48
ns of hold on the 40 ns ring clock. Its sign-off in r36 was stopped twice
when the machine ran short of memory with three sign-offs at once, and its
third run gives the figures above (run record, section 5).

![B2 variant b2: the four spare cells of change 4 (red) and lines to their loads, run r36](runs/routed_b2.png)

Revision B1 carries the link fix, change 3, on each B0 variant, `b1` on `b0`
and `b1_flag` on `b0_flag`: on each link a spare mux ahead of the gate that
forms the send port's next state passes the skid flag only while the link
sends (specification, section 9.5). The B1 testbench holds each send ready
low across a build of the tile, as a neighbour in reset does, and checks the
words after the release. A0 and both B0 variants fail it, B1 passes (`make
test-link-abandon-check`). In run r36 the worst path through each new gate
keeps +1.722 ns (west) and +0.949 ns (east) of setup and at least +1.329 ns
of hold at the slow corner in both variants.

![B1 variant b1: the two spare cells of change 3 (red) and lines to their loads, run r36](runs/routed_b1.png)

Revision B0 is laid out on A0's final database from its spare cells only,
in two variants: b0 carries changes 1 and 2, b0_flag the late-set flag
alone, which ships if change 1 is not approved (specification, section
9.4). Each change uses 29 spare gates, against 30. In run r36 both variants
needed the last step of the antenna repair for one relay wire of the
late-set flag (`set_completing_any_relay_1`), which crosses two macro rows
through their gaps and is now routed on Metal4 and Metal5.

Release 1.1 is run r33 (`runs/r33_release.rst`), `make signoff
SIGNOFF_ARGS=--release` in one command on a clean checkout of df8d380,
which signed off A0, B0 and B1 in 3 h 21 min. Its layouts predate the SRAM
diodes and break the antenna rule at SRAM inputs (R32), so the layouts of
r36 replace them. No release run has built the r36 layouts, or B2, B3 and B4
at all, so release 1.1 stays the last release.

**Listed miss.** A0 and both B0 variants are released with the link fault
(design review R24). When a tile is held in core reset across a build of
its neighbour, the neighbour sends one data word of the abandoned set after
the word that was on the port, and from then on its set numbers read one
low. No pixel differs. The wall runs of A0 (`check-wall` and
`check-wall-netlist`) fail on it in `make signoff` on exactly the items
ring, links and abandon, which are the six rows of `signoff/pending` (one
for each item of each run). Each wall run writes its failed items, and
`scripts/signoff_verdict.py` accepts a failing step only where every item
that it failed is listed, and never a run that could not be judged
(R30). B1 fixes the fault.

RTL freeze: commit 8805ccc ("Clock the pixel units' stage and capture gates
from clk_core"). The outline that it fixes at 53% utilization and about 1.6:1
is a core of 2,289.60 x 1,432.62 um in a die of 2,309.76 x 1,455.30 um
(3,361,394 um2), derived in the specification, section 10.1. Later RTL
changes need a reason from a report, a review finding or a failing test.

## Targets

The targets of the specification are listed below against the measured figures
and the run that produced each, for A0. The sign-off figures of each
revision are given above. Runs are described under `runs/`.

| Target                                   | Limit                          | Measured                         | Run            |
|------------------------------------------|--------------------------------|----------------------------------|----------------|
| Throughput                               | at least 1.0 pixel per cycle   | 1.0                              | bench workload |
| Pixel latency                            | constant, at most 22 cycles    | 20, constant                     | bench workload |
| Setup, every corner and mode             | met after routing              | +0.050 ns (sign-off)             | r36            |
| Hold, every corner and mode              | met after routing              | +0.039 ns (sign-off)             | r36            |
| Clock insertion delay, clk_core          | at most 3.0 ns, slow, max RC   | 2.708 ns (0.292 ns margin)       | r36            |
| Clock skew, clk_core                     | at most 0.6 ns, slow, max RC   | 0.540 ns (0.060 ns margin)       | r36            |
| Clock port skew, clock-pin slew          | sign-off limits                | 0.370 of 0.5 ns, 110 of 150 ps   | r36            |
| Slew and capacitance                     | Liberty limits                 | met; worst 0.538 ns, 58.2 fF     | r36            |
| Idle standard-cell power                 | at most 15% of full load, slow | 14.6% (9.616 of 65.795 mW)       | r36            |
| Idle standard-cell power, typical corner | reported beside the slow one   | 14.9% (12.062 of 81.073 mW)      | r36            |
| Static IR drop                           | at most 3% per rail            | 0.136% (1.63 mV)                 | r36            |
| Antenna ratio, GDS with SRAM metal       | at most 200                    | no marker of the kit's deck      | r36            |
| DRC, LVS                                 | clean                          | clean                            | r36            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.81%, five kinds, 116.4 um      | r36            |
| Histogram increment enable               | at least 1 ns setup slack      | 2.618 ns (1.618 ns margin)       | r36            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r36            |
| Cell count (estimate)                    | about 31,000                   | 49,723 logic cells at 8 bins     | r21 netlist    |

## Layout of the repository

| Folder       | Content                                                          |
|--------------|------------------------------------------------------------------|
| `rtl/`       | SystemVerilog RTL, one module per file, top `avezzano_tmo`       |
| `tb/`        | self-checking top-level testbench (twelve runs)                  |
| `model/`     | bit-accurate reference model and case generators                 |
| `tests/`     | generated test cases, unit tests and bad inputs for own checks   |
| `flow/`      | flow settings, constraints by mode, floorplan and grid scripts   |
| `scripts/`   | own checks, layout picture, sign-off record excerpt              |
| `signoff/`   | sign-off configuration and the list of open items               |
| `doc/`       | specification, interface, integration notes, test plan, review   |
| `runs/`      | table of runs and a record of each run that decided something    |
| `eco/`       | revision B0 to B3 patches, cases, variant designs and make files  |
| `views/`     | reviewable hand-off views (LEF, Liberty, SDC, pin table)         |

## Tools

The project needs the installed OpenROAD flow scripts, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK, and the
machine's `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

## Test command

    make ci

This runs the model checks and the curve generator's unit test, the
four-state reset simulation, the wall of four tiles on the RTL of A0 with
the link fix and on the RTL of both B1 and both B4 variants, the B1
testbench's held-send case on the RTL of A0, b0 and b1, the B4 testbench's
link-disable case on the RTL of A0, b3 and b4 and the B4 cases against
their generator, the core reset split
bench on the ring bridge of B2 and, as its bad input, of A0, the link split
bench on the exchange link of B3 and, as its bad input, of A0, the
comparison of the B1 to B4 abstracts and pin tables with A0's, the
sign-off's lock, design, bench, coverage and mutant checks, the flow through
placement, the reserved-logic netlist check, the scan shift simulation
through every chain, a check of the placed database for unconstrained
endpoints, unmatched constraints, illegal macros and unconnected supplies,
the sign-off's early check on the placed database, the floorplan check and
the spare-cell check. Each own check in it except the model's arithmetic is
also run once on a bad input that it must fail (the test plan, section 5.4,
lists them), as is the exit rule of `make signoff`
(`test-signoff-verdict-check`), and the GDS antenna check's bad input
(`test-antenna-gds-check`). The bad inputs of the other checks that only
`make signoff` runs are run there. `.ci/run` installs what it needs and
calls it. A clean run took 36.3 minutes on commit d2c647f, with an empty
HOME and A0's layout of run r38 running beside it, and 25.7 minutes alone
on the machine on commit 3a016ec.

Further checks of the project: `python3 model/check_model.py` (model
arithmetic), `python3 model/gen_cases.py --check` (cases match the
generator), `tests/unit/run_curve_gen.sh` (curve generator against the
model, including partial and empty histograms), `python3
scripts/check_reserved.py NETLIST` (the logic reserved for B0 is kept by
synthesis), `make check-clock` (clock insertion delay and skew at the slow
corner, on the sign-off's maximum-RC extraction, in both modes), `make
check-topmetal2` (no TopMetal2 shape, TM2.bR), `make check-antenna-gds` (the
kit's antenna deck on the final GDS, a diode or driver counted only from the
metal that joins it, about 20 minutes on four threads), `make
check-idle-power` (idle against full-load standard-cell power at the slow
corner, from a gate-level simulation of the final netlist that replays the
sustained workload and takes the idle window after a whole frame and its
curve build; `make test-idle-power-check` is its bad input), `make
check-spares` (spare count, kinds and distance, the B0 groups' clocks, and
at least 1 ns of slow-corner setup slack on the histogram increment enable),
and `make check-wall` and `make check-wall-netlist` (four tiles joined as a
wall, on the RTL and on four instances of the final netlist, against the
wall model; `make test-wall-check` is their bad input). Every test and its
bad input are listed in the test plan. `make handoff` writes the GDS, LEF
abstract, slow and fast timing models, netlists, SPEF at three corners, the
SDC of each mode, the ECO script and the pin table of the final database
into `build/handoff/`, and `make handoff-views` copies the reviewable ones
into `views/`. `make signoff SIGNOFF_ARGS=--record` writes the run's figures
to `runs/signoff.csv`; a release run, `SIGNOFF_ARGS=--release`, compares its
figures with that file and cannot record in the same run, so the views and
the record come from an earlier run of the same database.

Revision B0 is built by `make b0-rtl`, `make b0-synth` and
`make b0-layout B0_VARIANT=b0` (or `b0_flag`), from the patches in `eco/`,
and checked by `make check-eco-gates` (spare gates of each change, at most
30), `make check-base-layers` (XOR of every layer up to Cont against A0),
`make check-spares-b0` and `signoff run signoff/avezzano_tmo_b0.toml` (and
`_b0_flag`); `make signoff-b0` runs all of them, with the hand-off views,
the sign-off and the own layout checks, for both variants, and
`make signoff-b0-variant B0_VARIANT=...` for one. Each of the B0 checks has
a bad input (`test-eco-gates-check`, `test-base-layers-check`,
`test-spares-b0-check`).

Revisions B1 to B4 are built by `make b1-rtl` and `make b1-synth` (or
`b2-`, `b3-`, `b4-`), and laid out by `make respin-layout RESPIN_VARIANT=b1`
(or `b1_flag`, `b2`, `b2_flag`, `b3`, `b3_flag`, `b4`, `b4_flag`;
`make b1-layout` to `b4-layout` lay out the first variant) on the final
database of the variant below, with `flow/scripts/b1_eco.tcl` to
`b4_eco.tcl`, which share the spare queries and routing of
`spare_eco.tcl`. Each variant is checked by
`make check-eco-gates-respin` (the spares used since the variant below,
all of the revision's change, at most 30), `make check-eco-timing` (worst
setup and hold path through each new gate at the slow corner),
`make check-base-layers`, `make check-spares-b0`, the wall
(`make check-wall-b1` to `check-wall-b4`, `check-wall-netlist-b1` to
`check-wall-netlist-b4` and their `-flag` forms), for B2 the bridge split
bench (`make check-core-reset-split`), for B3 and B4 the link split bench
(`make check-link-split`, `check-link-split-b4`), both run by
`tests/split_run.sh`, and `signoff run signoff/avezzano_tmo_b1.toml` (and
`_b1_flag` to `_b4_flag`), each with `RESPIN_VARIANT` set. `make
signoff-b1` to `signoff-b4` run all of them for both variants of a
revision. The layout stage writes `b1_routing_changes.txt` to
`b4_routing_changes.txt` (`scripts/routing_changes.py`), which lists the
nets below that the revision rewired or that the router routed again.
`make layout-png-b1` to `layout-png-b4` draw `runs/routed_b1.png` to
`runs/routed_b4.png`.

The sign-off runs without the kit's extra DRC rules, as a release of a block
over 10,000 cells does. The idle-power figures of the sign-off (20.5 mW on
the workload) and of the own check differ because the sign-off averages
over the whole bench run, in which 4.5% of the cycles carry pixels (run
record r21, slow-corner checks). In the pin table, the west and east link
groups of neighbouring tiles stand up to 53.76 um out of line (integration
notes, section 2).

Margins remain small: setup +0.050 ns and hold +0.039 ns at A0's
sign-off (run r36), where the worst setup path runs from a curve bank's
output, which now drives a diode beside its load as well, and the ECO's reroute
has moved setup by up to 0.2 ns from its own estimate (runs r22 to r27).

A ring reset less than three ring cycles and one core cycle (about 128 ns)
after a node takes a request's last flit may drop the access before its core
starts it, as the Avezzano-TMO Interface, section 5.2, states (R27, closed).
Open: the walls on the final netlists take about 10,700 to 11,150 more setup
cycles than on the RTL, in A0 as in b1, b2 and b3, for a reason not found
(R28); the wall never stalls the output, never checks what an end tile sends
on its outer link and never resets the ring during a LUT access that waits
for its bank (test plan, section 7.4); the B1 held-send case is checked in
`make ci` on its west failure only, and its east and header checks were seen
to fail by hand.

A0 to B2 keep the send-port split of R31 as released; the link split bench
builds the east link only and splits at the header and at three groups of
four data words, not at every word. A core reset of a few core cycles, far
below the 160 ns that the specification requires, can make the core run a
pending access a second time in every revision, because the ring side has
not yet lowered its request (test plan, section 5.5). The split benches
simulate the ring bridge and the link alone. B2, B3 and B4 have not been
through a release run. The B4 testbench's `link_disable` case disables and
enables both links together, so a write that leaves one link enabled while
the other's set is discarded is not exercised, and no set is being sent
during the disable. The guide lift of the metal-only ECOs
(`flow/scripts/guide_lift.tcl`) drops a net's Metal4 and Metal5 guides, so
it stops with DRT-0218 on a net that has them, as it did on B4's first
layout (run r37); B0 to B3 did not meet it.

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The synthesized netlist holds 49,723 logic cells, and the
specification, section 10.5, gives them by unit: the tone mapper and the
gamut matcher alone exceed the estimate, because both multiply at one pixel
per cycle. The size check itself is looser than the specification by that
factor.

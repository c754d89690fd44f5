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
B1, B2 and B3. A chip takes revision B3 (integration notes, section 9).

![Placed and routed layout, run r27](runs/routed.png)

Revision B3 lets only `tx_valid` read `tx_ready` on each link's send port
(change 5), because in A0 to B2 a neighbour's core reset that clears
`tx_ready` inside the setup and hold window of a `clk_core` edge can split
the 34 flip-flops that read it and send a word twice, drop one or send one
that mixes two (design review R31). It is laid out on each B2 variant from
four spare cells, `b3` on `b2` and `b3_flag` on `b2_flag` (specification,
section 9.7), and reads **SIGNOFF PASS** in both variants in run r35
(`runs/r35_b3.rst`, `runs/r35_b3_signoff.txt`,
`runs/r35_b3_flag_signoff.txt`), 31 checks each with `--record`: setup
+0.0863 ns, hold +0.046 ns, IR drop 0.135%, DRC and LVS clean, no change of
placement, base layers or clock tree against A0, equivalence against the
patched RTL, and mutants 28 of 30, 18 of 20 in control logic, with the
survivors of B2. The link split bench (`make check-link-split`, in
`make ci`) gives each flip-flop of the link the old or the new `tx_ready`
or `rx_valid` at the neighbour's reset edge: A0's and B2's links fail 320 of
816 send trials, B3's passes all 704 on both ports. The receive port is
unchanged, since a split there lasts one cycle and loses or repeats no
word. After a stall the buffered words now go out one every two cycles
rather than back to back, so B3's testbench patch skips one more gap in
its pace check of the east send; with mutant 20 in, the patched check
still fails. The first sign-off of both variants failed on that check, and
the run record gives both runs. Its own checks pass on both variants: 4
spare gates of 30, no clock buffer changed, base layers identical to A0,
new gates with at least +0.41 ns of setup and +0.47 ns of hold, clock
(2.690 ns, skew 0.536 ns), scan, idle power (14.6%), TopMetal2, and the
wall on the RTL and on the final netlist. The timing models of the send
ports change by up to 1.03 ns (the `tx_ready` setup falls) and 0.17 ns
(the `tx_valid` clock-to-output rises), so a chip is re-timed with B3's
views.

![B3 variant b3: the four spare cells of change 5 (red) and lines to their loads, run r35](runs/routed_b3.png)

Revision B2 reads the core reset through a synchronizer on the ring side
of the register bridge (change 4), because A0, B0 and B1 can leave a ring
access unanswered, and the ring stopped, when a tile's core reset falls
inside the setup and hold window of a ring clock edge (design review R29).
It is laid out on each B1 variant from four spare cells, `b2` on `b1` and
`b2_flag` on `b1_flag` (specification, section 9.6), and reads **SIGNOFF
PASS** in both variants in run r34 (`runs/r34_b2.rst`,
`runs/r34_b2_signoff.txt`, `runs/r34_b2_flag_signoff.txt`), 31 checks each
with `--record`: setup +0.0902 ns (b2) and +0.0903 ns (b2_flag), hold
+0.046 ns, IR drop 0.136%, DRC and LVS clean, no change of placement, base
layers or clock tree against A0, equivalence against the patched RTL, and
mutants 28 and 29 of 30, 18 of 20 in control logic. The new gates keep at
least +38.0 ns of setup and +0.48 ns of hold on the 40 ns ring clock. The
split bench (`make check-core-reset-split`, in `make ci`) gives each ring
flip-flop of the bridge the old or the new core-ready value at the reset
edge: A0's bridge fails 2,944 of 12,640 trials with accesses unanswered or
answered twice, B2's passes all 1,672, and its release check catches the
one new surviving mutant.
Its own checks pass on both variants: 4 spare gates of 30, none outside the
spares, no clock buffer changed, base layers identical to A0, clock
(2.690 ns, 0.532 ns), scan, idle power (14.6%), TopMetal2, and the wall on
the RTL and on the final netlist; the bad input of the new-gate timing
check could run only after B1's extraction was written by hand (run
record, section 4).

![B2 variant b2: the four spare cells of change 4 (red) and lines to their loads, run r34](runs/routed_b2.png)

Runs r34 and r35 are development runs on the committed flow, not release
runs: `make signoff` on a clean checkout, which now runs B2 and B3 beside
B0 and B1, has not been run with them, so release 1.1 below stays the last
release.

Release 1.1 is run r33 (`runs/r33_release.rst`): `make signoff
SIGNOFF_ARGS=--release` in one command on a clean checkout of df8d380, with
the locked limits beside it, at the flow's eight threads. It ended after
12,044 s (3 h 21 min) with exit 0: every sign-off verdict SIGNOFF PASS and
the only failing steps the two listed wall runs of A0. The commit after it
adds only the run's records and figures. It carries the frozen RTL through synthesis,
placement, the clock tree, routing and GDS (`make finish`), an ECO on the
routed database (`make eco`: clock trim, weak-driver sizing and buffering,
setup sizing, hold repair, a buffer beside each SRAM pin near its slew or
load limit, on extractions scaled to each corner, then a second sizing pass
on the rerouted database), the hand-off views (`make handoff`), the sign-off
command in both modes with the release bars and the project's own scripts.
Then revision B0 in both variants (`make signoff-b0`: the metal-only ECO on
A0's final database, its views, sign-off and own checks) runs beside
revision B1 in both variants (`make signoff-b1`: the metal-only ECO on each
B0 variant's final database, its views, sign-off, own checks and wall).

Release 1.1 adds revision B1 to release 1.0.1 (run r31) and leaves A0 and
B0 as released: their RTL, patches, flow and views are those of 1.0.1, and
the routed databases of A0 and both B0 variants in r33 equal those of r31
byte for byte. What changed:

- Revision B1 carries the link fix, change 3, as a metal-only change on
  each B0 variant: `b1` on `b0` and `b1_flag` on `b0_flag`. On each link a
  spare mux ahead of the gate that forms the send port's next state passes
  the skid flag only while the link sends, 2 spare gates of the 30 allowed
  (specification, section 9.5).
- The B1 testbench holds each send ready low across a build of the tile, as
  a neighbour in reset does, and checks the words after the release. A0 and
  both B0 variants fail it, B1 passes (`make test-link-abandon-check`).
- The wall has a case of its own for each revision, twelve frames, and
  resets an end tile and the register ring while the core runs. No new
  fault was found. Both B1 variants pass it on the RTL and on the final
  netlist.
- `make signoff` writes every failing step to `build/signoff_failures.txt`
  and exits 0 only when every sign-off verdict is SIGNOFF PASS and every
  failing step is an own check of A0 or B0 listed in `signoff/pending`
  under a key that the sign-off does not use (`own-a0:...`, R24). The
  release run accepts such rows (trial run of b1 with `--release`, r32).
  The bad inputs of the checks that need A0's final database now run in
  `make signoff`.
- New review findings R26 to R28, and the records of B1 in the
  specification, the test plan, the integration notes and run r32.

Revision A0 reads **SIGNOFF PASS** (r33) with 31 checks
(`runs/r33_signoff.txt`), among them the locked limits (`lock`, 2 of 2),
setup (+0.090 ns) and hold (+0.046 ns) in both modes at every corner, the
clock checks, slew and capacitance, DRC, LVS, IR drop, equivalence, bench,
coverage and mutants (28 of 30, 19 of 20 in control logic), the netlist
simulations, the committed hand-off views (`rebuilt`, 6 of 6) and the
record. Every own script passes except the two wall runs, which fail on the
link fault and are listed.

Revision B0 reads **SIGNOFF PASS** in both variants (r33), 32 checks each
(`runs/r33_b0_signoff.txt`, `runs/r33_b0_flag_signoff.txt`), as in r31: b0
carries changes 1 and 2 and b0_flag the late-set flag alone, which ships if
change 1 is not approved. Each is laid out on A0's final database from its
spare cells only (29 gates a change at most, against 30), with setup
+0.090 ns and hold +0.046 ns, and its own checks pass.

Revision B1 reads **SIGNOFF PASS** in both variants (r33), 32 checks each
(`runs/r33_b1_signoff.txt`, `runs/r33_b1_flag_signoff.txt`): lock,
equivalence against the patched RTL, the frozen base against A0
(placement, base layers, clock tree, pins, pin order, outline), bench with
the held-send case, mutants (28 of 30, 19 of 20) and netlist simulations of
the B1 testbench, setup (+0.090 ns in both) and hold (+0.046 ns) at every
corner, electrical, DRC, LVS, IR drop (0.136%), the committed views
(`rebuilt`, 6 of 6) and the record. Its own checks pass on both: 2 spare
gates for change 3 against 30, none outside the spares, no cell added,
removed, moved or resized, no clock buffer changed; the worst path through
each new gate at the slow corner keeps +1.661 ns (west) and +1.022 ns
(east) of setup in b1, +1.668 ns and +1.015 ns in b1_flag; no difference on the 10 layers up to Cont against A0;
spares, clock (2.689 ns, 0.532 ns), placed database, scan, idle power
(14.6%), TopMetal2; and the wall on the RTL and on the final netlist.

![B1 variant b1: the two spare cells of change 3 (red) and lines to their loads, run r32](runs/routed_b1.png)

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
and the run that produced each. Runs are described under `runs/`.

| Target                                   | Limit                          | Measured                         | Run            |
|------------------------------------------|--------------------------------|----------------------------------|----------------|
| Throughput                               | at least 1.0 pixel per cycle   | 1.0                              | bench workload |
| Pixel latency                            | constant, at most 22 cycles    | 20, constant                     | bench workload |
| Setup, every corner and mode             | met after routing              | +0.090 ns (sign-off)             | r33            |
| Hold, every corner and mode              | met after routing              | +0.046 ns (sign-off)             | r33            |
| Clock insertion delay, clk_core          | at most 3.0 ns, slow, max RC   | 2.691 ns (0.309 ns margin)       | r33            |
| Clock skew, clk_core                     | at most 0.6 ns, slow, max RC   | 0.532 ns (0.068 ns margin)       | r33            |
| Clock port skew, clock-pin slew          | sign-off limits                | 0.357 of 0.5 ns, 96 of 150 ps    | r33            |
| Slew and capacitance                     | Liberty limits                 | met; worst 0.490 ns, 58.4 fF     | r33            |
| Idle standard-cell power                 | at most 15% of full load, slow | 14.6% (9.604 of 65.707 mW)       | r33            |
| Idle standard-cell power, typical corner | reported beside the slow one   | 14.9% (12.048 of 80.975 mW)      | r33            |
| Static IR drop                           | at most 3% per rail            | 0.136% (1.63 mV)                 | r33            |
| DRC, LVS                                 | clean                          | clean                            | r33            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.82%, five kinds, 116.4 um      | r33            |
| Histogram increment enable               | at least 1 ns setup slack      | 2.619 ns (1.619 ns margin)       | r33            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r33            |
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

This runs the model checks and the curve generator's unit test, the four-state
reset simulation, the wall of four tiles on the RTL of A0 with the link fix
and on the RTL of both B1 and both B3 variants, the B1 testbench's held-send
case on the RTL of A0, b0 and b1, the core reset split bench on the ring
bridge of B2 and, as its bad input, of A0, the link split bench on the
exchange link of B3 and, as its bad input, of A0, the comparison of the
B1, B2 and B3 abstracts and pin tables with A0's, the sign-off's lock, design, bench,
coverage and
mutant checks, the flow through placement, the reserved-logic netlist check,
the scan shift simulation through every chain, a check of the placed database
for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the sign-off's early check on the placed database, the
floorplan check and the spare-cell check. Each own check in it except the
model's arithmetic is also run once on a bad input that it must fail (the
test plan, section 5.4, lists them), as is the exit rule of `make signoff`
(`test-signoff-verdict-check`). The bad inputs of the checks that only
`make signoff` runs are run there. `.ci/run` installs what it needs and
calls it. A clean run took 25.7 minutes (commit 3a016ec, empty HOME,
alone on the machine), against about 17 before the B2 walls and the split
benches joined it.

Further checks of the project: `python3 model/check_model.py` (model arithmetic),
`python3 model/gen_cases.py --check` (cases match the generator),
`tests/unit/run_curve_gen.sh` (curve generator against the model, including
partial and empty histograms), `python3 scripts/check_reserved.py NETLIST`
(the logic reserved for B0 is kept by synthesis), `make check-clock` (clock
insertion delay and skew at the slow corner, on the sign-off's maximum-RC
extraction, in both modes), `make check-topmetal2` (no TopMetal2 shape,
TM2.bR), `make check-idle-power` (idle against full-load standard-cell
power at the slow corner, from a gate-level simulation of the final netlist
that replays the sustained workload and takes the idle window after a whole
frame and its curve build; `make test-idle-power-check` is its bad input),
`make check-spares` (spare count, kinds and distance, the B0 groups'
clocks, and at least 1 ns of slow-corner setup slack on the histogram
increment enable), and `make check-wall` and `make check-wall-netlist`
(four tiles joined as a wall, on the RTL and on four instances of the final
netlist, against the wall model; `make test-wall-check` is their bad
input). Every test and its bad input are listed in the test plan. `make handoff` writes the GDS, LEF abstract, slow and
fast timing models, netlists, SPEF at three corners, the SDC of each mode,
the ECO script and the pin table of the final database into
`build/handoff/`, and `make handoff-views` copies the reviewable ones into
`views/`. `make signoff SIGNOFF_ARGS=--record` writes the run's figures to
`runs/signoff.csv`; a release run, `SIGNOFF_ARGS=--release`, compares its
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

Revisions B1 to B3 are built by `make b1-rtl` and `make b1-synth` (or
`b2-`, `b3-`), and laid out by `make respin-layout RESPIN_VARIANT=b1` (or
`b1_flag`, `b2`, `b2_flag`, `b3`, `b3_flag`; `make b1-layout`,
`b2-layout` and `b3-layout` lay out the first variant) on the final
database of the variant below, with `flow/scripts/b1_eco.tcl`,
`b2_eco.tcl` or `b3_eco.tcl`, which share the spare queries and routing of
`spare_eco.tcl`. Each variant is checked by
`make check-eco-gates-respin` (the spares used since the variant below,
all of the revision's change, at most 30), `make check-eco-timing` (worst
setup and hold path through each new gate at the slow corner),
`make check-base-layers`, `make check-spares-b0`, the wall
(`make check-wall-b1`, `check-wall-b2`, `check-wall-b3`,
`check-wall-netlist-b1`, `check-wall-netlist-b2`, `check-wall-netlist-b3`
and their `-flag` forms), for B2 the bridge split bench
(`make check-core-reset-split`), for B3 the link split bench
(`make check-link-split`), both run by `tests/split_run.sh`, and `signoff
run signoff/avezzano_tmo_b1.toml` (and `_b1_flag`, `_b2`, `_b2_flag`,
`_b3`, `_b3_flag`), each with `RESPIN_VARIANT` set. `make signoff-b1`,
`signoff-b2` and `signoff-b3` run all of them for both variants of a
revision. The layout stage writes `b1_routing_changes.txt`,
`b2_routing_changes.txt` or `b3_routing_changes.txt`
(`scripts/routing_changes.py`), which lists the nets below that the
revision rewired or that the router routed again. `make layout-png-b1`,
`layout-png-b2` and `layout-png-b3` draw `runs/routed_b1.png`,
`runs/routed_b2.png` and `runs/routed_b3.png`.

The sign-off runs without the kit's extra DRC rules, as a release of a block
over 10,000 cells does. The idle-power figures of the sign-off (20.5 mW on
the workload) and of the own check differ because the sign-off averages
over the whole bench run, in which 4.5% of the cycles carry pixels (run
record r21, slow-corner checks). In the pin table, the west and east link
groups of neighbouring tiles stand up to 53.76 um out of line (integration
notes, section 2).

Margins remain small: setup +0.090 ns and hold +0.046 ns at sign-off, and
the ECO's reroute has moved setup by up to 0.2 ns from its own estimate
(runs r22 to r27). The B0 flag's worst path keeps +0.138 ns (b0) and
+0.114 ns (b0_flag) at the slow corner (r29).

A ring reset less than three ring cycles and one core cycle (about 128 ns)
after a node takes a request's last flit may drop the access before its
core starts it, as the Avezzano-TMO Interface, section 5.2, states (R27,
closed). Open: the walls on the final netlists take about 10,700 to 11,150
more setup cycles than on the RTL, in A0 as in b1, b2 and b3, for a reason not
found (R28); the wall
never stalls the output, never checks what an end tile sends on its outer
link and never resets the ring during a LUT access that waits for its bank (test plan,
section 7.4); the B1 held-send case is checked in `make ci` on its west
failure only, and its east and header checks were seen to fail by hand.

A0 to B2 keep the send-port split of R31 as released; the link split
bench builds the east link only and splits at the header and at three
groups of four data words, not at every word. A core reset of a few core cycles, far
below the 160 ns that the specification requires, can make the core run a
pending access a second time in every revision, because the ring side has
not yet lowered its request (test plan, section 5.5). The split benches
simulate the ring bridge and the link alone. B2 and B3 have not been
through a release run.

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The synthesized netlist holds 49,723 logic cells, and the
specification, section 10.5, gives them by unit: the tone mapper and the
gamut matcher alone exceed the estimate, because both multiply at one pixel
per cycle. The size check itself is looser than the specification by that
factor.

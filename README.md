# Avezzano-TMO

Avezzano-TMO is the HDR tone-mapping and gamut-matching block of a
control-room video-wall processor, one instance per wall tile. It takes one
window-composited 1920x1080p60 PQ stream as AXI4-Stream video (36-bit RGB and a
4-bit window ID, one pixel per clock), tone maps it with 8x4 zone curves built
from the previous frame's histograms and matched at the seams with the west and
east tiles, passes it through a 9x9x9 3D LUT by tetrahedral interpolation, and
sends 30-bit RGB to the output formatter. A register ring on its own clock loads
the tables and reads status. The block is closed flat in IHP SG13G2 at 133 MHz
with 14 SRAMs, as revision A0 with spare cells, to be respun in metal only as B0.

![Placed and routed layout, run r27](runs/routed.png)

Release 1.0.1 is run r31 (`runs/r31_release.rst`): `make signoff
SIGNOFF_ARGS=--release` in one command on a clean checkout of a1cd2f8, with
the locked limits beside it, at the flow's eight threads. It ended after 2 h
19 min with exit 2, on the two wall runs alone. It carries the frozen RTL
through synthesis, placement, the clock tree, routing and GDS (`make finish`),
an ECO on the routed database (`make eco`: clock trim, weak-driver sizing and
buffering, setup sizing, hold repair, a buffer beside each SRAM pin near its
slew or load limit, on extractions scaled to each corner, then a second sizing
pass on the rerouted database), the hand-off views (`make handoff`), the
sign-off command in both modes with the release bars, the project's own
scripts, and then revision B0 in both variants (`make signoff-b0`: the
metal-only ECO on A0's final database, its views, sign-off and own checks).

Release 1.0.1 adds tests and records to release 1.0 (run r30,
`runs/r30_release.rst`) and changes no layout. The RTL, the flow and the B0
patches of the layouts are those of release 1.0, and the four routed
databases of r31 equal those of r30 byte for byte. What changed:

- The testbench's exchange run holds an east set through a frame and
  releases it beside the next curve build, where its words must keep their
  pace. This catches one of the four mutants that survived r30. The other
  three are answered in the test plan (`doc/test_plan.rst`, section 6), a
  new document that also gives every testbench run and every own test.
- `make check-wall` joins four instances of the design by their links and
  ring and checks them against a wall model, on the RTL and on the final
  netlist (`check-wall-netlist`). It found a fault of the link sender,
  listed below.
- Bad inputs for the case comparison, the curve generator's unit test and
  the placed-database check, in `make ci`.
- The design review gives the run behind each finding and adds the findings
  of the release 1.0 review (R19 to R25), and the integration notes give
  fill, density, filler and decap cells, the chain lengths and the link
  fault.

Revision A0 reads **SIGNOFF PASS** (r31) with 31 checks
(`runs/r31_signoff.txt`), among them the locked limits (`lock`, 2 of 2),
setup (+0.090 ns) and hold (+0.046 ns) in both modes at every corner, the
clock checks, slew and capacitance, DRC, LVS, IR drop, equivalence, bench,
coverage and mutants (28 of 30, 19 of 20 in control logic), the netlist
simulations, the committed hand-off views (`rebuilt`, 6 of 6) and the
record. Every own script passes except the two wall runs, which fail on the
link fault, so `make signoff` fails (exit 2).

Revision B0 reads **SIGNOFF PASS** in both variants (r31): b0 carries both
changes and b0_flag the late-set flag alone, which ships if change 1 is not
approved. Each is laid out on A0's final database from its spare cells only,
routes with 0 violations and no antenna net, and reads SIGNOFF PASS with the
release bars, 32 checks (`runs/r31_b0_signoff.txt`,
`runs/r31_b0_flag_signoff.txt`): lock, equivalence against the patched RTL,
the frozen base (placement, base layers, clock tree, pins, pin order,
outline), bench, mutants (28 of 30, 19 of 20) and netlist simulations of the
patched testbench, setup (+0.090 ns in both, A0's own worst path; the flag's
worst path keeps +0.138 ns in b0 and +0.114 ns in b0_flag, slow corner, r29
on the same databases) and hold (+0.046 ns), electrical, DRC, LVS, IR drop
(0.136%), the committed views (`rebuilt`, 6 of 6) and the record. The own
checks pass on both: spare gates 29 and 29 (b0) and 29 (b0_flag) against 30
a change, every one a spare, no cell added, removed, moved or resized, no
clock buffer changed; no difference on any of the 10 layers up to Cont
against A0; the spare check in its B0 mode (increment enable 2.175 ns in
b0); clock insertion 2.691 ns and skew 0.533 ns; placed database; scan
through all eight chains; idle power 14.6%; TopMetal2.

![B0 variant b0: used spare cells (red) and lines to their loads, run r29](runs/routed_b0.png)

**Listed miss.** The wall runs fail on A0, and by hand on the RTL of both
B0 variants, whose patches leave the link sender as it is. When a tile is held in core reset across a build
of its neighbour, the neighbour sends one data word of the abandoned set
after the word that was on the port, and from then on its set numbers read
one low (design review R24, test plan section 7.3). No pixel differs.
`eco/link_abandon.patch` fixes it, and `make check-wall-fix` (in `make ci`)
passes the wall on the patched RTL. Read on the final netlist of r30, the
fix takes five spare gates (four NAND2 and one inverter) and two moved
inputs, within the limit of 30 gates for a metal-only change. It is not laid
out, and its timing has not been checked. `signoff/pending` is empty,
because the miss is in the project's own tests and not in a check of the
sign-off.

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
| Setup, every corner and mode             | met after routing              | +0.090 ns (sign-off)             | r31            |
| Hold, every corner and mode              | met after routing              | +0.046 ns (sign-off)             | r31            |
| Clock insertion delay, clk_core          | at most 3.0 ns, slow, max RC   | 2.691 ns (0.309 ns margin)       | r31            |
| Clock skew, clk_core                     | at most 0.6 ns, slow, max RC   | 0.532 ns (0.068 ns margin)       | r31            |
| Clock port skew, clock-pin slew          | sign-off limits                | 0.357 of 0.5 ns, 96 of 150 ps    | r31            |
| Slew and capacitance                     | Liberty limits                 | met; worst 0.490 ns, 58.4 fF     | r31            |
| Idle standard-cell power                 | at most 15% of full load, slow | 14.6% (9.604 of 65.707 mW)       | r31            |
| Idle standard-cell power, typical corner | reported beside the slow one   | 14.9% (12.048 of 80.975 mW)      | r31            |
| Static IR drop                           | at most 3% per rail            | 0.136% (1.63 mV)                 | r31            |
| DRC, LVS                                 | clean                          | clean                            | r31            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.82%, five kinds, 116.4 um      | r31            |
| Histogram increment enable               | at least 1 ns setup slack      | 2.619 ns (1.619 ns margin)       | r31            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r31            |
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
| `eco/`       | revision B0 patches, cases, variant designs and make fragments   |
| `views/`     | reviewable hand-off views (LEF, Liberty, SDC, pin table)         |

## Tools

The project needs the installed OpenROAD flow scripts, Yosys, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3, the IHP SG13G2 PDK, and the
machine's `signoff` command, which is the project's sign-off. Only its verdict
SIGNOFF PASS signs the block off.

## Test command

    make ci

This runs the model checks and the curve generator's unit test, the four-state
reset simulation, the wall of four tiles on the RTL with the link fix of
`eco/link_abandon.patch`, the sign-off's lock, design, bench, coverage and
mutant checks, the flow through placement, the reserved-logic netlist check,
the scan shift simulation through every chain, a check of the placed database
for unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the sign-off's early check on the placed database, the
floorplan check and the spare-cell check. Each own check in it except the
model's arithmetic is also run once on a bad input that it must fail (the
test plan, section 5.3, lists them). The bad inputs of the checks that only
`make signoff` runs (`test-clock-check`, `test-idle-power-check`,
`test-topmetal2-check` and the three of B0) are run by hand. `.ci/run`
installs what it needs and calls it. A clean run took 14.3 minutes
(commit a97b622, empty HOME).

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

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The synthesized netlist holds 49,723 logic cells, and the
specification, section 10.5, gives them by unit: the tone mapper and the
gamut matcher alone exceed the estimate, because both multiply at one pixel
per cycle. The size check itself is looser than the specification by that
factor.

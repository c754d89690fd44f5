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

Revision A0 is **signed off**: run r27, `make signoff-a0 SIGNOFF_ARGS=--release`
on a clean checkout, read SIGNOFF PASS with the release bars, and every own
script passes at the specification's conditions. `make signoff` carries the
frozen RTL through synthesis, placement, the clock tree, routing and GDS
(`make finish`), an ECO on the routed database (`make eco`: clock trim,
weak-driver sizing and buffering, setup sizing, hold repair, a buffer beside
each SRAM pin near its slew or load limit, on extractions scaled to each
corner, then a second sizing pass on the rerouted database), the hand-off
views (`make handoff`), the sign-off command in both modes, the project's
own scripts, and then revision B0 in both variants (`make signoff-b0`). On
the final database the sign-off passes 31 checks, among them setup
(+0.090 ns) and hold (+0.046 ns) in both modes at every corner, the clock
checks, slew and capacitance, DRC, LVS, IR drop, equivalence, the netlist
simulations, the committed hand-off views (`rebuilt`, 6 of 6) and the
record. `signoff/pending` is empty.

How r27 ran, exactly: it was cloned at 3521cab and fast-forwarded to
7ae7b3a while its flow ran, before its hand-off and sign-off steps; those
commits add the committed views and `runs/signoff.csv`, built and recorded
from the same final database by a separate run of the same ECO on the
routed database of run r26, and the B0 script, which `signoff-a0` does not
run (`runs/r26_r27_final.rst`). The flow repeats exactly at its thread
count: two runs of the clock stage and two runs of the ECO from the same
inputs wrote identical databases. Run r26, the whole `make signoff` of
c131242, missed setup by 0.0046 ns and one SRAM output's load by 1.3 fF;
the ECO's weak-driver buffers and SRAM output buffers of 4b8f801 closed
both.

Revision B0 is **not signed off**. Both variants are laid out on r27's final
database from its spare cells only and route with no violation and no
antenna net. For variant b0 (both changes), the gate-count check passes (29
and 24 gates against 30, every one a spare, no cell added, removed, moved
or resized, no clock buffer changed), the XOR of every layer up to Cont
against A0 finds no difference, and the sign-off passes 29 checks, among
them equivalence against the patched RTL, the frozen base, electrical, the
clock checks, DRC, LVS and IR drop, and the own scan, clock, spare,
placed-database and TopMetal2 checks pass; the own idle-power bench failed
on it (one ring read answered 0x8127 for 0x8007, not analysed). It misses
setup by 0.105 ns on the
late-set flag's clear path, and variant b0_flag misses the same path by
0.212 ns, because making the set path one mux shorter put a third mux on
the clear path (`runs/b0_trials.rst`, which gives the next fix, not run).
Both B0 layouts ran at four threads, where `make signoff` lays them out at
the flow's eight, and no B0 hand-off views are committed or listed as
`[[rebuilt]]`. `make signoff` as a whole, A0 and B0 in one command, has not
run on the final commit: A0 ran as `make signoff-a0` (r27), and each B0
variant as `make signoff-b0-variant` on r27's database.

Release 1.0 is declared on the commit that holds this README for revision
A0 only, signed off with the release bars as above, with the figures of run
r27. Revision B0 is not part of it: its two sign-offs fail on setup as
given, and its release runs (`--release`, which needs their recorded
figures and views) have not been made.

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
| Setup, every corner and mode             | met after routing              | +0.090 ns (sign-off)             | r27            |
| Hold, every corner and mode              | met after routing              | +0.046 ns (sign-off)             | r27            |
| Clock insertion delay, clk_core          | at most 3.0 ns, slow, max RC   | 2.691 ns (0.309 ns margin)       | r27            |
| Clock skew, clk_core                     | at most 0.6 ns, slow, max RC   | 0.532 ns (0.068 ns margin)       | r27            |
| Clock port skew, clock-pin slew          | sign-off limits                | 0.357 of 0.5 ns, 96 of 150 ps    | r27            |
| Slew and capacitance                     | Liberty limits                 | met; worst 0.490 ns, 58.4 fF     | r27            |
| Idle standard-cell power                 | at most 15% of full load, slow | 14.6% (9.604 of 65.707 mW)       | r27            |
| Static IR drop                           | at most 3% per rail            | 0.136% (1.63 mV)                 | r27            |
| DRC, LVS                                 | clean                          | clean                            | r27            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.82%, five kinds, 116.4 um      | r27            |
| Histogram increment enable               | at least 1 ns setup slack      | 2.619 ns (1.619 ns margin)       | r27            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r27            |
| Cell count (estimate)                    | about 31,000                   | 49,723 logic cells at 8 bins     | r21 netlist    |

## Layout of the repository

| Folder       | Content                                                          |
|--------------|------------------------------------------------------------------|
| `rtl/`       | SystemVerilog RTL, one module per file, top `avezzano_tmo`       |
| `tb/`        | self-checking top-level testbench (twelve runs)                  |
| `model/`     | bit-accurate reference model and case generators                 |
| `tests/`     | generated test cases, unit tests and bad inputs for own checks   |
| `flow/`      | flow settings, constraints by mode, floorplan and grid scripts   |
| `scripts/`   | the project's own checks                                         |
| `signoff/`   | sign-off configuration and the list of open items               |
| `doc/`       | specification, interface, integration notes, review record       |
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
reset simulation, the sign-off's lock, design, bench, coverage and mutant
checks, the flow through placement, the reserved-logic netlist check, the scan
shift simulation through every chain, a check of the placed database for
unconstrained endpoints, unmatched constraints, illegal macros and
unconnected supplies, the sign-off's early check on the placed database, the
floorplan check and the spare-cell check. Each of the project's own checks is
also run once on a bad input that it must fail. `.ci/run` installs what it
needs and calls it. A clean run took 14.5 minutes (commit 72316bc).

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
and `make check-spares` (spare count, kinds and distance, the B0 groups'
clocks, and at least 1 ns of slow-corner setup slack on the histogram
increment enable). `make handoff` writes the GDS, LEF abstract, slow and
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
(runs r22 to r27). Commits after r27 change only the B0 script, records and
documents, none of which `signoff-a0` reads.

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The synthesized netlist holds 49,723 logic cells, and the
specification, section 10.5, gives them by unit: the tone mapper and the
gamut matcher alone exceed the estimate, because both multiply at one pixel
per cycle. The size check itself is looser than the specification by that
factor.

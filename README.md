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

![Routed layout, run r21](runs/routed.png)

The block is **not signed off**. `make signoff` carries the frozen RTL through
synthesis, placement, the clock tree, routing and GDS (`make finish`), an ECO
on the routed database (`make eco`: clock trim, setup sizing and hold repair on
extractions scaled to each corner), the sign-off command in both modes and the
project's own scripts. On the final database (run r21) the sign-off passes 27
checks, among them hold in every mode at every corner, the clock checks, every
slew limit, DRC, LVS, IR drop, equivalence and the netlist simulations. It
misses setup by 0.006 ns on one endpoint at the slow corner and the
capacitance limit on two pins, which stand with their figures in
`signoff/pending`. The run itself read FAIL on slack, since the slack row
was added after it; with the committed rows the slack and electrical checks
read OPEN (`--only slack,electrical` on the same database). The B0 metal-only respin has not been
made.

`make signoff` ran whole from a clean checkout of 6527b99 in 1 h 43 min on 8
threads (run r13), and repeated the earlier flow's figures exactly. The
present flow ran from a clean checkout of 1acac21, whose flow files are those
of the final commit, through routing and GDS in 58 minutes (run r20); its ECO
was then changed twice, and the final ECO, sign-off and own scripts were run
on that routed database with the commands of `make eco` and `make signoff`
(run r21), not as one whole `make signoff`.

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
| Setup, every corner and mode             | met after routing              | -0.006 ns, one endpoint (miss)   | r21            |
| Hold, every corner and mode              | met after routing              | +0.026 ns (sign-off)             | r21            |
| Clock insertion delay, clk_core          | at most 3.0 ns                 | 2.694 ns                         | r21            |
| Clock skew, clk_core                     | at most 0.6 ns                 | 0.586 ns                         | r21            |
| Clock port skew, clock-pin slew          | sign-off limits                | met                              | r21            |
| Slew and capacitance                     | Liberty limits                 | slew met, 2 pins over cap (miss) | r21            |
| Idle standard-cell power                 | at most 15% of full load       | 14.8% (12.015 of 81.198 mW)      | r21            |
| Static IR drop                           | at most 3% per rail            | 0.12% (1.48 mV)                  | r21            |
| DRC, LVS                                 | clean                          | clean                            | r21            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.81%, five kinds, 114.9 um      | r21            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r21            |
| Cell count (estimate)                    | about 31,000                   | 49,595 logic cells at 8 bins     | r03            |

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
needs and calls it. A clean run takes about 19 minutes.

Further checks of the project: `python3 model/check_model.py` (model arithmetic),
`python3 model/gen_cases.py --check` (cases match the generator),
`tests/unit/run_curve_gen.sh` (curve generator against the model, including
partial and empty histograms), `python3 scripts/check_reserved.py NETLIST`
(the logic reserved for B0 is kept by synthesis), `make check-clock` (clock
insertion delay and skew), `make check-topmetal2` (no TopMetal2 shape, TM2.bR),
`make check-idle-power` (idle against full-load standard-cell power, from a
gate-level simulation of the final netlist; `make test-idle-power-check` is its
bad input). `make eco` extracts the routed database, scales the extraction
to each corner's extreme, trims the clock, sizes for setup and repairs hold,
and `make signoff` runs the flow, the ECO, the sign-off command in both modes
and these scripts on the final database (`make signoff SIGNOFF_ARGS=--record`
writes the run's figures to `runs/signoff.csv`).

The sign-off runs without the kit's extra DRC rules, as a release of a block
over 10,000 cells does. The idle-power figure rests on random pixels as the
full load and on the first frame after reset, with no curve build, so it is
an estimate, and it lies only 0.2 points under the limit (run r21).

The own clock check reads the flow's nominal extraction, while the sign-off
times the slow corner at maximum wire parasitics: on the ECO's scaled
extraction of r20 the latest core sink came at 2.799 ns, against 2.693 ns on
the nominal one, so the skew of 0.586 ns is read on the lighter wires and
lies 0.014 ns under the limit. Setup, hold and the skew all have under
0.03 ns to spare or miss, and the ECO's reroute has moved setup by up to
0.15 ns between its estimate and the sign-off (runs r20 and r21).

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The design is sized to the specification's figure as far as the
histogram bins allow (run r01); the size check itself is looser than the
specification by that factor.

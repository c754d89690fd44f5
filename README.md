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

![Routed layout, run r10](runs/routed.png)

The block is **not signed off**. The frozen RTL is carried from synthesis to
GDS by `make finish` (run r10), and a hold ECO on the routed database
(`make eco`, run r12) gives the final database. On it the whole sign-off in
both modes passes 27 checks, among them slack in every mode at every corner,
DRC, LVS, IR drop, equivalence and the netlist simulations. It fails the
electrical limits and the clock checks, which stand with their figures in
`signoff/pending`, as does the project's own clock skew check. The stages
that `make signoff` chains took 70 minutes (flow to GDS, r10), 14 minutes
(ECO, r12) and 16 minutes (sign-off, r12) on 8 to 10 threads, but the target
has not yet been run whole from a clean checkout. The B0 metal-only respin
has not been made.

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
| Setup, every corner and mode             | met after routing              | +0.041 ns (sign-off)             | r12            |
| Hold, every corner and mode              | met after routing              | +0.022 ns (sign-off)             | r12            |
| Clock insertion delay, clk_core          | at most 3.0 ns                 | 2.848 ns                         | r12            |
| Clock skew, clk_core                     | at most 0.6 ns                 | 0.886 ns (miss)                  | r12            |
| Clock port skew, clock-pin slew          | sign-off limits                | 0.596 ns, 445.7 ps (miss)        | r12            |
| Slew and capacitance                     | Liberty limits                 | 186 and 42 pins over (miss)      | r12            |
| Idle standard-cell power                 | at most 15% of full load       | 14.7% (12.011 of 81.445 mW)      | r12            |
| Static IR drop                           | at most 3% per rail            | 0.14% (1.676 mV)                 | r12            |
| DRC, LVS                                 | clean                          | clean                            | r12            |
| Spare cells                              | 2%, five kinds, 150 um         | 2.83%, five kinds, 113.4 um      | r12            |
| Scan chains                              | eight, shift through each      | 705 x 6, 700, 114, all shift     | r12            |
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
bad input). `make eco` repairs hold on the routed database, and `make signoff`
runs the flow, the ECO, the sign-off command in both modes and these scripts
on the final database.

The sign-off runs without the kit's extra DRC rules, as a release of a block
over 10,000 cells does. The idle-power figure rests on random pixels as the
full load and on the first frame after reset, with no curve build, so it is
an estimate, and it lies only 0.3 points under the limit.

The sign-off limits plan 62,000 cells, twice the specification's estimate of
31,000. The design is sized to the specification's figure as far as the
histogram bins allow (run r01); the size check itself is looser than the
specification by that factor.

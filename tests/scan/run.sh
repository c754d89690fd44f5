#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Scan shift check on the placed, chain-stitched netlist
# ----------------------------------------------------------------
#
#   tests/scan/run.sh                   netlist and chain lengths written
#                                       from the placed database
#   tests/scan/run.sh --netlist FILE    another netlist (a bad input), with
#                                       the lengths of the placed database
#
# Options: --odb FILE (default build/flow/.../3_place.odb), --dir DIR
# (default build/scan, where the netlist, the chain lengths and the runs
# go), --name NAME,
# --qdelay NS (clock-to-Q delay of the cell models, default 0.1; 0 runs the
# kit's models as they are), --extra N, --seed N. Exits non-zero on any
# failure.

set -euo pipefail

# Paths given are taken from where the script is called.
start="$PWD"
here() { case "$1" in /*) echo "$1" ;; *) echo "$start/$1" ;; esac; }
cd "$(dirname "$0")/../.."

odb=build/flow/results/ihp-sg13g2/avezzano_tmo/base/3_place.odb
scan_dir=build/scan
netlist=""
name=""
qdelay=0.1
extra=256
seed=1

while [ $# -gt 0 ]; do
    case "$1" in
        --odb)     odb="$(here "$2")"; shift 2 ;;
        --dir)     scan_dir="$(here "$2")"; shift 2 ;;
        --netlist) netlist="$(here "$2")"; shift 2 ;;
        --name)    name="$2"; shift 2 ;;
        --qdelay)  qdelay="$2"; shift 2 ;;
        --extra)   extra="$2"; shift 2 ;;
        --seed)    seed="$2"; shift 2 ;;
        *) echo "FAIL unknown argument $1"; exit 2 ;;
    esac
done

for tool in python3 iverilog vvp openroad timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$scan_dir"

# ----------------------------------------------------------------
# Netlist and chain lengths from the placed database
# ----------------------------------------------------------------

chains="$scan_dir/chains.txt"
if [ -z "$netlist" ] || [ ! -f "$chains" ] || [ "$odb" -nt "$chains" ]; then
    if [ ! -f "$odb" ]; then
        echo "FAIL placed database $odb not found (make place)"
        exit 1
    fi
    if ! PLACED_ODB="$odb" SCAN_DIR="$scan_dir" openroad -no_init -exit \
            tests/scan/write_netlist.tcl > "$scan_dir/write_netlist.log" 2>&1; then
        echo "FAIL chains not traced in $odb (see $scan_dir/write_netlist.log)"
        grep -E '^FAIL' "$scan_dir/write_netlist.log" || tail -n 5 "$scan_dir/write_netlist.log"
        exit 1
    fi
fi
netlist="${netlist:-$scan_dir/placed.v}"
name="${name:-$(basename "$netlist" .v)}"
work="$scan_dir/$name"
mkdir -p "$work"

plusargs=()
lengths=()
while read -r _ chain _ length _ inversions _; do
    plusargs+=("+len$chain=$length" "+inv$chain=$((inversions % 2))")
    lengths+=("$length")
done < "$chains"
echo "Scan shift check on $netlist"
echo "Chain lengths in $odb: ${lengths[*]}"

# The lengths printed by scan_chains.tcl when it stitched, for comparison.
flow_log=build/flow/logs/ihp-sg13g2/avezzano_tmo/base/3_1_place_gp_skip_io.log
if [ -f "$flow_log" ]; then
    logged="$(sed -nE 's/^Scan chain [0-9]+: ([0-9]+) flip-flops.*/\1/p' "$flow_log" | tr '\n' ' ')"
    echo "Chain lengths in the log of scan_chains.tcl: ${logged% }"
fi

# ----------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------

if [ "$qdelay" = "0" ]; then
    cells="$CELLS/sg13g2_stdcell.v"
    echo "Cell models: the kit's, zero delay"
else
    cells="$scan_dir/sg13g2_stdcell_q$qdelay.v"
    python3 scripts/sim_models/qdelay_cells.py "$CELLS/sg13g2_stdcell.v" "$cells" \
        --delay "$qdelay" > "$scan_dir/models.log"
    echo "Cell models: the kit's, with Q $qdelay ns after the clock"
fi

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

if ! iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s scan_tb \
        tests/scan/scan_tb.sv "$netlist" "$cells" "$CELLS/sg13g2_udp.v" \
        "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$work/compile.log" 2>&1; then
    echo "FAIL does not compile (see $work/compile.log)"
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
    exit 1
fi

status=0
timeout 1800 vvp -n "$work/sim" "${plusargs[@]}" "+extra=$extra" "+seed=$seed" \
    > "$work/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|Shift) ' "$work/run.log" || true
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)"
if [ -z "$summary" ]; then
    echo "FAIL no summary, simulation exit $status (see $work/run.log)"
    tail -n 20 "$work/run.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || [[ "$summary" != *" passed, 0 failed" ]]; then
    exit 1
fi

#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Four-state reset check on the RTL or a gate-level netlist
# ----------------------------------------------------------------
#
#   tests/fourstate/run.sh                    RTL files of design.json
#   tests/fourstate/run.sh --rtl DIR          the same files, taken from DIR
#   tests/fourstate/run.sh --netlist FILE     gate-level netlist of the top
#
# Options: --work DIR (default build/fourstate/<name>), --name NAME,
# --reset-ns N, --ring-cycles N, --qdelay NS (clock-to-Q delay given to
# the kit's flip-flop models for a netlist, default 0.1, 0 for none; see
# scripts/sim_models/qdelay_cells.py). Exits non-zero on any failure.

set -euo pipefail

# Paths given are taken from where the script is called.
start="$PWD"
here() { case "$1" in /*) echo "$1" ;; *) echo "$start/$1" ;; esac; }
cd "$(dirname "$0")/../.."

rtl_dir=""
netlist=""
name=""
work=""
reset_ns=160
ring_cycles=300
qdelay=0.1

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)         rtl_dir="$(here "$2")"; shift 2 ;;
        --netlist)     netlist="$(here "$2")"; shift 2 ;;
        --name)        name="$2"; shift 2 ;;
        --work)        work="$(here "$2")"; shift 2 ;;
        --reset-ns)    reset_ns="$2"; shift 2 ;;
        --ring-cycles) ring_cycles="$2"; shift 2 ;;
        --qdelay)      qdelay="$2"; shift 2 ;;
        *) echo "FAIL unknown argument $1"; exit 2 ;;
    esac
done

if [ -z "$name" ]; then
    if [ -n "$netlist" ]; then name=netlist; elif [ -n "$rtl_dir" ]; then name="$(basename "$rtl_dir")"; else name=rtl; fi
fi
work="${work:-build/fourstate/$name}"

for tool in python3 iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

mkdir -p "$work"

sram_models=(
    "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

if [ -n "$netlist" ]; then
    # The kit's cells, with the clock gate from the kit as well.
    cells="$CELLS/sg13g2_stdcell.v"
    if [ "$qdelay" != "0" ]; then
        cells="$work/sg13g2_stdcell_q$qdelay.v"
        python3 scripts/sim_models/qdelay_cells.py "$CELLS/sg13g2_stdcell.v" "$cells" \
            --delay "$qdelay" > "$work/models.log"
    fi
    sources=("$netlist" "$cells" "$CELLS/sg13g2_udp.v")
    what="netlist $netlist (kit cells, Q delay $qdelay ns)"
else
    mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    sources=()
    for f in "${files[@]}"; do
        if [ -n "$rtl_dir" ]; then
            sources+=("$rtl_dir/$(basename "$f")")
        else
            sources+=("$f")
        fi
    done
    sources+=(scripts/sim_models/sg13g2_slgcp_1.v)
    what="RTL ${rtl_dir:-rtl}"
fi

echo "Four-state reset check on $what"

# The kit's cell models carry specify blocks that Icarus only warns about.
if ! iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s fourstate_tb \
        tests/fourstate/fourstate_tb.sv "${sources[@]}" "${sram_models[@]}" \
        > "$work/compile.log" 2>&1; then
    echo "FAIL does not compile (see $work/compile.log)"
    tail -n 20 "$work/compile.log"
    exit 1
fi

status=0
timeout 1800 vvp -n "$work/sim" "+reset_ns=$reset_ns" "+ring_cycles=$ring_cycles" \
    > "$work/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|SKIP|Reset) ' "$work/run.log" || true
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed(, [0-9]+ skipped)?$' "$work/run.log" | tail -n 1 || true)"
if [ -z "$summary" ]; then
    echo "FAIL no summary, simulation exit $status (see $work/run.log)"
    tail -n 20 "$work/run.log"
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
if [ "$status" -ne 0 ] || [[ "$summary" != *" passed, 0 failed"* ]]; then
    exit 1
fi

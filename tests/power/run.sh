#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Idle against full-load power on the gate-level netlist
# ----------------------------------------------------------------

set -euo pipefail

# Paths given are taken from where the script is called.
start="$PWD"
here() { case "$1" in /*) echo "$1" ;; *) echo "$start/$1" ;; esac; }
cd "$(dirname "$0")/../.."

odb=build/flow/results/ihp-sg13g2/avezzano_tmo/base/6_final.odb
spef=""
power_dir=build/power
case_name=""
corner=typ
cycles=3000
settle=1000
seed=1

usage="options: --odb FILE, --spef FILE, --dir DIR, --case gates_open, --corner typ|slow, --cycles N, --settle N, --seed N"
while [ $# -gt 0 ]; do
    case "$1" in
        --odb)    odb="$(here "$2")"; shift 2 ;;
        --spef)   spef="$(here "$2")"; shift 2 ;;
        --dir)    power_dir="$(here "$2")"; shift 2 ;;
        --case)   case_name="$2"; shift 2 ;;
        --corner) corner="$2"; shift 2 ;;
        --cycles) cycles="$2"; shift 2 ;;
        --settle) settle="$2"; shift 2 ;;
        --seed)   seed="$2"; shift 2 ;;
        *) echo "FAIL unknown argument $1 ($usage)"; exit 2 ;;
    esac
done

for tool in python3 iverilog vvp openroad timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Scan mode held high opens every clock gate, so the idle window must fail.
idle_args=()
case "$case_name" in
    "")         ;;
    gates_open) idle_args=(+gates_open) ;;
    *) echo "FAIL unknown case $case_name"; exit 2 ;;
esac

# ----------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------

if [ ! -f "$odb" ]; then
    echo "FAIL database $odb not found"
    exit 1
fi
if [ -z "$spef" ] && [ -f "${odb%.odb}.spef" ]; then
    spef="${odb%.odb}.spef"
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    echo "FAIL parasitics $spef not found"
    exit 1
fi

work="$power_dir/$(basename "$odb" .odb)${case_name:+_$case_name}"
mkdir -p "$work"
echo "Idle power check on $odb"
if [ -n "$spef" ]; then
    echo "Parasitics: $spef"
else
    echo "Parasitics: none found, estimated from placement. The figures rest on estimated wires."
fi

# ----------------------------------------------------------------
# Netlist and cell models
# ----------------------------------------------------------------

# The scan check's netlist writer also traces the chains, which costs
# seconds, and a chain it cannot trace stops this check as well.
if ! PLACED_ODB="$odb" SCAN_DIR="$work" openroad -no_init -exit \
        tests/scan/write_netlist.tcl > "$work/write_netlist.log" 2>&1; then
    echo "FAIL netlist not written from $odb (see $work/write_netlist.log)"
    grep -E '^FAIL' "$work/write_netlist.log" || tail -n 5 "$work/write_netlist.log"
    exit 1
fi
netlist="$work/placed.v"

cells="$work/sg13g2_stdcell_q0.1.v"
if ! python3 scripts/sim_models/qdelay_cells.py "$CELLS/sg13g2_stdcell.v" "$cells" \
        --delay 0.1 > "$work/models.log" 2>&1; then
    echo "FAIL cell models not written (see $work/models.log)"
    exit 1
fi

# ----------------------------------------------------------------
# Activity windows
# ----------------------------------------------------------------

if ! iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s power_tb \
        tests/power/power_tb.sv "$netlist" "$cells" "$CELLS/sg13g2_udp.v" \
        "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
        "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
        > "$work/compile.log" 2>&1; then
    echo "FAIL does not compile (see $work/compile.log)"
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
    exit 1
fi

common=("+cycles=$cycles" "+settle=$settle" "+seed=$seed")
rm -f "$work/idle.vcd" "$work/full.vcd"
timeout 3600 vvp -n "$work/sim" +window=idle "+vcd=$work/idle.vcd" "${common[@]}" "${idle_args[@]}" \
    > "$work/idle.log" 2>&1 &
idle_job=$!
timeout 3600 vvp -n "$work/sim" +window=full "+vcd=$work/full.vcd" "${common[@]}" \
    > "$work/full.log" 2>&1 &
full_job=$!

check_window() {
    local window="$1" job_status="$2"
    grep -E '^(Window|FAIL) ' "$work/$window.log" | grep -v '^Window done' || true
    if [ "$job_status" -ne 0 ] || ! grep -q '^Window done' "$work/$window.log" \
            || grep -q '^FAIL' "$work/$window.log"; then
        echo "FAIL $window window, simulation exit $job_status (see $work/$window.log)"
        return 1
    fi
    if [ ! -s "$work/$window.vcd" ]; then
        echo "FAIL $window window wrote no VCD"
        return 1
    fi
}

idle_status=0
full_status=0
wait "$idle_job" || idle_status=$?
wait "$full_job" || full_status=$?
status=0
check_window idle "$idle_status" || status=1
check_window full "$full_status" || status=1
if [ "$status" -ne 0 ]; then
    exit 1
fi

# ----------------------------------------------------------------
# Power
# ----------------------------------------------------------------

status=0
POWER_ODB="$odb" POWER_SPEF="$spef" POWER_CORNER="$corner" \
    POWER_IDLE_VCD="$work/idle.vcd" POWER_FULL_VCD="$work/full.vcd" \
    timeout 3600 openroad -no_init -exit tests/power/idle_power.tcl \
    > "$work/power.log" 2>&1 || status=$?
grep -E '^NOTE ' "$work/power.log" || true
sed -n '/^Database /,$p' "$work/power.log" | grep -v -E '^(PASS|FAIL) ' || true
result="$(grep -E '^(PASS|FAIL) ' "$work/power.log" || true)"
if [ -z "$result" ]; then
    echo "FAIL no power result, openroad exit $status (see $work/power.log)"
    grep -E '^(Error|\[ERROR)' "$work/power.log" || tail -n 10 "$work/power.log"
    exit 1
fi
echo "$result"
echo "Done in $SECONDS s"
if [ "$status" -ne 0 ] || [[ "$result" != PASS* ]]; then
    exit 1
fi

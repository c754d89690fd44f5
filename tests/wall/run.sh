#!/usr/bin/env bash
# ----------------------------------------------------------------
# run.sh    Four-tile wall simulation on the RTL or a netlist
# ----------------------------------------------------------------

set -euo pipefail

# Paths given are taken from where the script is called.
start="$PWD"
here() { case "$1" in /*) echo "$1" ;; *) echo "$start/$1" ;; esac; }
cd "$(dirname "$0")/../.."

give_up() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    if [ -n "$items" ]; then echo bench > "$items"; fi
    exit 1
}

bench=tests/wall/wall_tb.sv
rtl_dir=""
netlist=""
name=""
work=""
items=""
case_dir=tests/cases/wall
qdelay=0.1
jobs=4
plusargs=()

while [ $# -gt 0 ]; do
    case "$1" in
        --bench)    bench="$(here "$2")"; shift 2 ;;
        --rtl)      rtl_dir="$(here "$2")"; shift 2 ;;
        --netlist)  netlist="$(here "$2")"; shift 2 ;;
        --name)     name="$2"; shift 2 ;;
        --work)     work="$(here "$2")"; shift 2 ;;
        --items)    items="$(here "$2")"; shift 2 ;;
        --case|--case-dir) case_dir="$(here "$2")"; shift 2 ;;
        --plusarg)  plusargs+=("$2"); shift 2 ;;
        --qdelay)   qdelay="$2"; shift 2 ;;
        --jobs)     jobs="$2"; shift 2 ;;
        *) echo "FAIL unknown argument $1"; exit 2 ;;
    esac
done

if [ -z "$name" ]; then
    if [ -n "$netlist" ]; then name=netlist; else name=rtl; fi
fi
work="${work:-build/wall/$name}"
mkdir -p "$work"

# The item bench stands until the summary is read, so a run that stops
# early for any reason can never pass as a listed failure.
if [ -n "$items" ]; then
    mkdir -p "$(dirname "$items")"
    echo bench > "$items"
fi

for file in "$bench" ${netlist:+"$netlist"}; do
    [ -f "$file" ] || give_up "$file not found"
done
for file in pixels expect ring links frames; do
    [ -f "$case_dir/$file.hex" ] || give_up "$case_dir/$file.hex not found"
done
if [ -n "$rtl_dir" ]; then
    [ -d "$rtl_dir" ] || give_up "RTL folder $rtl_dir not found"
fi

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

[ -n "${PDK_ROOT:-}" ] || give_up "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models=("$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
             "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

if [ -n "$netlist" ]; then
    # Zero-delay flip-flops behind clock buffers would sample values from
    # after the edge, so Q gets the project's small clock-to-Q delay.
    python3 scripts/sim_models/qdelay_cells.py "$cells/sg13g2_stdcell.v" "$work/sg13g2_stdcell_q.v" \
        --delay "$qdelay" > "$work/models.log" || give_up "cell models not written (see $work/models.log)"
    sources=("$netlist" "$work/sg13g2_stdcell_q.v" "$cells/sg13g2_udp.v" "${sram_models[@]}")
    tools=(iverilog vvp)
    what="netlist $netlist, four instances, kit cells with a $qdelay ns clock-to-Q delay"
else
    mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    if [ -n "$rtl_dir" ]; then
        sources=("${sources[@]/#rtl/$rtl_dir}")
    fi
    sources+=(scripts/sim_models/sg13g2_slgcp_1.v "${sram_models[@]}")
    tools=(verilator)
    what="RTL ${rtl_dir:-rtl}, four instances"
fi

for tool in python3 timeout "${tools[@]}"; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done

echo "Wall of four tiles on the $what, case ${case_dir#"$PWD"/}"

# ----------------------------------------------------------------
# Build
# ----------------------------------------------------------------

build_start=$SECONDS
if [ -n "$netlist" ]; then
    # The kit's cell models carry specify blocks that Icarus only warns about.
    build=(iverilog -g2012 -DFUNCTIONAL -o "$work/sim" -s wall_tb "$bench" "${sources[@]}")
    run=(vvp -n "$work/sim")
else
    build=(verilator --binary --timing -j "$jobs" -O2 -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD
           -DFUNCTIONAL -DUNIT_DELAY= -DWALL_RTL --top-module wall_tb -Mdir "$work/obj" -o wall_sim "$bench" "${sources[@]}")
    run=("$work/obj/wall_sim")
fi
if ! "${build[@]}" > "$work/compile.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile.log" | tail -n 20
    give_up "does not compile (see $work/compile.log)"
fi
echo "Built in $((SECONDS - build_start)) s"

# ----------------------------------------------------------------
# Run
# ----------------------------------------------------------------

run_start=$SECONDS
status=0
timeout 7200 "${run[@]}" "+case_dir=$case_dir" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|Reset|Ring|Case|Setup|Frames) ' "$work/run.log" || true
echo "Ran in $((SECONDS - run_start)) s"
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)"
if [ -z "$summary" ]; then
    tail -n 20 "$work/run.log"
    give_up "no summary, simulation exit $status (see $work/run.log)"
fi
echo "$summary"

# ----------------------------------------------------------------
# Failed items
# ----------------------------------------------------------------

# Only the summary lines count. A bench failure, a simulator error or a
# failed count that the summary lines do not account for adds the item
# bench, which no row can list.
mapfile -t failed < <(sed -nE 's/^FAIL ([A-Za-z0-9_]+) ([0-9]+ of [0-9]+ compared|nothing compared)$/\1/p' "$work/run.log")
if grep -q '^FAIL bench ' "$work/run.log"; then
    failed+=(bench)
fi
failed_count="${summary#*, }"
failed_count="${failed_count% failed}"
if [ "$status" -ne 0 ] || [ "${#failed[@]}" -ne "$failed_count" ]; then
    failed+=(bench)
fi
mapfile -t failed < <(printf '%s\n' "${failed[@]}" | sed '/^$/d' | LC_ALL=C sort -u)
echo "Failed items: ${failed[*]:-none}"
if [ -n "$items" ]; then
    : > "$items"
    if [ "${#failed[@]}" -gt 0 ]; then printf '%s\n' "${failed[@]}" > "$items"; fi
fi

if [ "$status" -ne 0 ] || [ "${#failed[@]}" -gt 0 ] || [[ "$summary" != *" passed, 0 failed" ]]; then
    exit 1
fi

#!/usr/bin/env bash
# ----------------------------------------------------------------
# split_run.sh    Reset split bench of one unit on an RTL folder
# ----------------------------------------------------------------

set -euo pipefail

# Paths given are taken from where the script is called.
start="$PWD"
here() { case "$1" in /*) echo "$1" ;; *) echo "$start/$1" ;; esac; }
cd "$(dirname "$0")/.."

give_up() {
    echo "FAIL $1"
    echo "0 passed, 1 failed"
    exit 1
}

# Bench, top, RTL files and title of each unit
unit="${1:-}"
[ $# -gt 0 ] && shift
case "$unit" in
    bridge)
        bench=tests/bridge/bridge_split_tb.sv
        top=bridge_split_tb
        files=(ring_bridge.sv sync_2ff.sv reset_sync.sv)
        title="Ring bridge split" ;;
    link)
        bench=tests/link/link_split_tb.sv
        top=link_split_tb
        files=(exchange_link.sv)
        title="Exchange link split" ;;
    *)
        echo "FAIL unit must be bridge or link, not '$unit'"; exit 2 ;;
esac

rtl_dir=rtl
work=build/$unit/rtl
limit=120
plusargs=()

while [ $# -gt 0 ]; do
    case "$1" in
        --rtl)     rtl_dir="$(here "$2")"; shift 2 ;;
        --work)    work="$(here "$2")"; shift 2 ;;
        --plusarg) plusargs+=("$2"); shift 2 ;;
        *) echo "FAIL unknown argument $1"; exit 2 ;;
    esac
done

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || give_up "$tool not found"
done
[ -d "$rtl_dir" ] || give_up "RTL folder $rtl_dir not found"
sources=("${files[@]/#/$rtl_dir/}")
for file in "$bench" "${sources[@]}"; do
    [ -f "$file" ] || give_up "$file not found"
done
mkdir -p "$work"

echo "$title on the RTL ${rtl_dir#"$PWD"/}"

# ----------------------------------------------------------------
# Build
# ----------------------------------------------------------------

rm -f "$work/sim"
if ! iverilog -g2012 -o "$work/sim" -s "$top" "$bench" "${sources[@]}" > "$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log"
    give_up "does not compile (see $work/compile.log)"
fi

# ----------------------------------------------------------------
# Run
# ----------------------------------------------------------------

run_start=$SECONDS
status=0
timeout "$limit" vvp -n "$work/sim" "${plusargs[@]}" > "$work/run.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|Sweep|State|Trials|Retaken) ' "$work/run.log" || true
echo "Ran in $((SECONDS - run_start)) s"
if [ "$status" -eq 124 ]; then
    give_up "simulation stopped after $limit s (see $work/run.log)"
fi
summary="$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$work/run.log" | tail -n 1 || true)"
if [ -z "$summary" ]; then
    tail -n 20 "$work/run.log"
    give_up "no summary, simulation exit $status (see $work/run.log)"
fi
echo "$summary"
if [ "$status" -ne 0 ] || [[ "$summary" != *" passed, 0 failed" ]] || [[ "$summary" == "0 passed, "* ]]; then
    exit 1
fi

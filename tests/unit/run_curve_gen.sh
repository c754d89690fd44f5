#!/usr/bin/env bash
# ----------------------------------------------------------------
# run_curve_gen.sh    curve_gen unit test at every HIST_BINS
# ----------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."

HIST_BINS_LIST="${HIST_BINS_LIST:-8 16 32}"
REFUSE_PERCENT="${REFUSE_PERCENT:-25}"
CASES=tests/cases/curve_gen
WORK="${CURVE_GEN_WORK:-build/unit/curve_gen}"
RTL="${CURVE_GEN_RTL:-rtl/curve_gen.sv}"

for tool in python3 iverilog vvp timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done

mkdir -p "$WORK"
fresh="$(mktemp -d)"
trap 'rm -rf "$fresh"' EXIT

# ----------------------------------------------------------------
# Case files against the generator
# ----------------------------------------------------------------

failures=()

python3 model/gen_curve_cases.py --out "$fresh" > "$WORK/gen.log"
if diff -r "$CASES" "$fresh" > "$WORK/cases.diff"; then
    echo "PASS case files match model/gen_curve_cases.py"
else
    echo "FAIL case files differ from model/gen_curve_cases.py (see $WORK/cases.diff)"
    failures+=("cases")
fi

# ----------------------------------------------------------------
# Testbench runs
# ----------------------------------------------------------------

# Each size runs once with every grant given and once with random refusals.
for bins in $HIST_BINS_LIST; do
    iverilog -g2012 -o "$WORK/sim_$bins" -P "curve_gen_tb.HIST_BINS=$bins" \
        tests/unit/curve_gen_tb.sv "$RTL" rtl/clock_gate.sv \
        scripts/sim_models/sg13g2_slgcp_1.v 2> "$WORK/compile_$bins.log" || {
        echo "FAIL HIST_BINS $bins does not compile (see $WORK/compile_$bins.log)"
        failures+=("compile_$bins")
        continue
    }

    for refuse in 0 "$REFUSE_PERCENT"; do
        log="$WORK/run_${bins}_${refuse}.log"
        status=0
        timeout 600 vvp -n "$WORK/sim_$bins" "+cases=$CASES/bins_$bins/" "+refuse=$refuse" +seed=1 > "$log" 2>&1 || status=$?
        summary="$(grep -oE '[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1 || true)"
        if [ "$status" -eq 0 ] && [[ "$summary" == *" passed, 0 failed" ]]; then
            echo "PASS HIST_BINS $bins, refusals $refuse%: $summary"
        else
            echo "FAIL HIST_BINS $bins, refusals $refuse%: exit $status, ${summary:-no summary} (see $log)"
            failures+=("run_${bins}_${refuse}")
        fi
    done
done

# ----------------------------------------------------------------
# Result
# ----------------------------------------------------------------

if [ "${#failures[@]}" -ne 0 ]; then
    echo "FAIL ${#failures[@]} checks failed: ${failures[*]}"
    exit 1
fi
echo "PASS curve_gen unit test"

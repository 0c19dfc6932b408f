#!/usr/bin/env bash
# ============================================================================
# run_all.sh  sign-off runs and own checks on the final levels
# ============================================================================
# Each step runs to its end and the summary counts them. A step that can't
# run counts as failed.

set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/signoff}
threads=${2:-4}
mkdir -p "$out"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    echo "=== $name"
    local start=$SECONDS
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures="$failures $name"
        tail -n 25 "$out/$name.log"
        echo "--- $name FAILED after $((SECONDS - start)) s (log $out/$name.log)"
    fi
}

engine=build/pair_engine
top=build/associator

# Sign-off command at each level
step signoff_engine signoff run signoff/pair_engine.toml --out "$out/pair_engine" -j "$threads"
step signoff_top    signoff run signoff/associator.toml  --out "$out/associator" -j "$threads"

# Utilization over the core outline, the L at the top
step utilization_engine python3 flow/check_floorplan.py "$engine/6_final.odb" pair_engine
step utilization_top    python3 flow/check_floorplan.py "$top/6_final.odb" associator

# Scan shift through every chain on the final netlists
step scan_engine python3 signoff/checks/scan_shift.py --level pair_engine \
    --netlist "$engine/6_final.v" --chains "$engine/reports/scan_chains.rpt" --out "$out/scan_pair_engine"
step scan_top    python3 signoff/checks/scan_shift.py --level associator \
    --netlist "$top/6_final.v" --engine-netlist "$engine/6_final.v" \
    --chains "$top/reports/scan_chains.rpt" --engine-chains "$engine/reports/scan_chains.rpt" \
    --out "$out/scan_associator"

# Four-state simulation after reset
step xprop bash signoff/checks/xprop.sh --out "$out/xprop"

# Flat timing and the top's clock tree across both levels
step flat_timing python3 signoff/checks/flat_timing.py --top-netlist "$top/6_final.v" \
    --engine-netlist "$engine/6_final.v" \
    --top-spef ss="$top/6_final.ss.spef" --top-spef tt="$top/6_final.tt.spef" --top-spef ff="$top/6_final.ff.spef" \
    --engine-spef ss="$engine/6_final.ss.spef" --engine-spef tt="$engine/6_final.tt.spef" \
    --engine-spef ff="$engine/6_final.ff.spef" --out "$out/flat_timing"

echo "signoff:$failures"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

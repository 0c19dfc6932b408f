#!/usr/bin/env bash
# ============================================================================
# run_all.sh  sign-off runs and own checks on the final levels
# ============================================================================
# Each step runs to its end and the summary counts them. A step that can't
# run counts as failed. The third argument picks the part: "engine" or
# "top" (the frozen level's sign-off and own checks; the top's part adds
# the four-state simulation), "engine_eco" or "top_eco" (the same after the
# late change), or "all". Each part writes its summary to OUT/PART.summary,
# which make signoff prints at the end.
#
#   bash signoff/run_all.sh OUT THREADS [engine|top|engine_eco|top_eco|all]

set -uo pipefail
cd "$(dirname "$0")/.."
out=${1:-build/signoff}
threads=${2:-4}
part=${3:-all}
case $part in
    engine|top|engine_eco|top_eco|all) ;;
    *) echo "run_all.sh: unknown part '$part'" >&2; exit 2 ;;
esac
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

# The sign-off command at one level with the release bars, under which an
# open item fails
release() {
    signoff run "signoff/$1.toml" --release --out "$out/$1" -j "$threads"
}

# Own checks of the engine of one release. The chain report is the
# level's own: the engine's ECO writes its chains again with the patch's
# registers in them (eco_finish.py), and the top's ECO keeps the top's.
engine_checks() {
    local suffix=$1
    local engine=build/pair_engine$suffix

    # Utilization over the core outline
    step utilization_engine$suffix python3 flow/check_floorplan.py "$engine/6_final.odb" pair_engine

    # Scan shift through every chain on the final netlist
    step scan_engine$suffix python3 signoff/checks/scan_shift.py --level pair_engine \
        --netlist "$engine/6_final.v" --chains "$engine/reports/scan_chains.rpt" \
        --out "$out/scan_pair_engine$suffix"
}

# Own checks of the top of one release, with the engine inside it
top_checks() {
    local suffix=$1
    local engine=build/pair_engine$suffix
    local top=build/associator$suffix

    # Utilization over the L
    step utilization_top$suffix python3 flow/check_floorplan.py "$top/6_final.odb" associator

    # Scan shift through every chain, through the engines
    step scan_top$suffix python3 signoff/checks/scan_shift.py --level associator \
        --netlist "$top/6_final.v" --engine-netlist "$engine/6_final.v" \
        --chains build/associator/reports/scan_chains.rpt --engine-chains "$engine/reports/scan_chains.rpt" \
        --out "$out/scan_associator$suffix"

    # Flat timing and the top's clock tree across both levels
    step flat_timing$suffix python3 signoff/checks/flat_timing.py --top-netlist "$top/6_final.v" \
        --engine-netlist "$engine/6_final.v" \
        --top-spef ss="$top/6_final.ss.spef" --top-spef tt="$top/6_final.tt.spef" --top-spef ff="$top/6_final.ff.spef" \
        --engine-spef ss="$engine/6_final.ss.spef" --engine-spef tt="$engine/6_final.tt.spef" \
        --engine-spef ff="$engine/6_final.ff.spef" --out "$out/flat_timing$suffix"

    # The engine's port budgets at each of its four places in the top, the
    # data ports in the functional mode and the scan ports in shift mode
    local mode
    for mode in func shift; do
        step budgets_$mode$suffix python3 signoff/checks/budgets.py --mode $mode --top-odb "$top/6_final.odb" \
            --top-spef "$top/6_final.ss.spef" --engine-odb "$engine/6_final.odb" \
            --engine-spef "$engine/6_final.ss.spef" --engine-lib "$engine/views/pair_engine_ss_100C_1v60.lib" \
            --out "$out/budgets_$mode$suffix"
    done
}

wants() {
    [ "$part" = all ] || [ "$part" = "$1" ]
}

if wants engine; then
    step signoff_engine release pair_engine
    engine_checks ""
fi
if wants top; then
    step signoff_top release associator
    top_checks ""
    # Four-state simulation after reset
    step xprop bash signoff/checks/xprop.sh --out "$out/xprop"
fi
if wants engine_eco; then
    step signoff_engine_eco release pair_engine_eco
    engine_checks _eco
fi
if wants top_eco; then
    step signoff_top_eco release associator_eco
    top_checks _eco
fi

summary="$part: $passed passed, $failed failed"
[ -n "$failures" ] && summary="$summary:$failures"
echo "$summary" | tee "$out/$part.summary"
[ "$failed" -eq 0 ]

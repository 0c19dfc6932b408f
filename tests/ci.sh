#!/usr/bin/env bash
# ============================================================================
# ci.sh  checks run on every landing
# ============================================================================
# Each step runs to its end; the summary line counts them. A step that can't
# run counts as failed.

set -uo pipefail
cd "$(dirname "$0")/.."
threads=${THREADS:-4}
out=build/ci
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

# Model and sizing parameter
step model         python3 -m pytest model -q
step sizes         bash tests/check_sizes.sh

# Bench, mutants and design description at both levels
step bench_top     signoff run signoff/associator.toml  --only lock,design,bench,coverage,mutants --out $out/signoff_associator -j "$threads"
step bench_engine  signoff run signoff/pair_engine.toml --only lock,design,bench,mutants --out $out/signoff_pair_engine -j "$threads"

# The late change on a patched copy of the sources
step eco_source    make eco-source
step model_eco     python3 -m pytest build/eco/source/model -q
step bench_eco     signoff run signoff/associator_eco.toml --only lock,design,bench --out $out/signoff_associator_eco -j "$threads"

# Point pin order against the serializer's interface description
step point_order   python3 flow/associator/point_order.py --check

# Four-state simulation of the control outputs after reset
step xprop         bash signoff/checks/xprop.sh --out $out/xprop

# Power-up of both resets from set and random start states
step power_up      bash tests/power_up.sh --out $out/power_up

# Both levels build in CI's own folder, so that no routed engine is needed
engine=$out/pair_engine
top=$out/associator

# Engine through global placement, then its placement checks
step flow_engine   make -f flow/Makefile DESIGN=pair_engine BUILD_DIR="$engine" THREADS="$threads" ci
step floorplan_engine python3 flow/check_floorplan.py "$engine/4_2_scan.odb" pair_engine
step early_engine  signoff run signoff/pair_engine.toml --early "$engine/4_2_scan.odb" --out $out/early_pair_engine -j "$threads"

# Top level against views of the engine's CI database, then its floorplan
# checks and early constraints
step views_engine  make -f flow/Makefile DESIGN=pair_engine BUILD_DIR="$engine" THREADS="$threads" VIEW_SOURCE=4_2_scan views
step flow_top      make -f flow/Makefile DESIGN=associator BUILD_DIR="$top" ENGINE_VIEWS="$engine/views" THREADS="$threads" floorplan
step floorplan_top python3 flow/check_floorplan.py "$top/2_floorplan.odb" associator
step early_top     signoff run signoff/associator.toml --early "$top/1_synth.v" --out $out/early_associator -j "$threads" \
                     -D engine_views="$engine/views" -D top_build="$top"

echo "ci:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

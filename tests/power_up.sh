#!/usr/bin/env bash
# ============================================================================
# power_up.sh  power-up bench from set and random start states
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/power_up
seeds=16
threads=${THREADS:-4}

while [ $# -gt 0 ]; do
  case $1 in
    --out)   out=$2; shift 2 ;;
    --seeds) seeds=$2; shift 2 ;;
    *)       echo "power_up: unknown argument $1 (options: --out, --seeds)"
             echo "FAIL"
             exit 2 ;;
  esac
done

fail() {
  echo "power_up: $*"
  echo "FAIL"
  exit 1
}

# ============================================================================
# Tools and sources
# ============================================================================

for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
bench=tb/power_up_tb.sv
for file in "$sram_model" "$bench" designs/associator.json; do
  [ -f "$file" ] || fail "missing file $file"
done

mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("designs/associator.json"))["files"]))')
[ "${#sources[@]}" -gt 0 ] || fail "no RTL files in designs/associator.json"

mkdir -p "$out" || fail "cannot create $out"

# The macro model prints every access at its default verbosity, which slows
# the runs down many times, so a quiet run-time copy is simulated.
sram_copy=$out/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram_model" > "$sram_copy" || fail "cannot copy the SRAM model"
grep -q 'parameter VERBOSE = 0 ;' "$sram_copy" || fail "SRAM model copy is not quiet"

# ============================================================================
# Build
# ============================================================================

rm -rf "$out/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j "$threads" \
  --top-module power_up_tb --Mdir "$out/obj" -o power_up \
  "$sram_copy" "${sources[@]}" "$bench" > "$out/build.log" 2>&1 \
  || fail "build failed (log $out/build.log)"
[ -x "$out/obj/power_up" ] || fail "build left no executable (log $out/build.log)"

# ============================================================================
# Runs
# ============================================================================

# The fault's start state first, then random starts of every flop and memory
runs=("start_report|+start=report")
for seed in $(seq 1 "$seeds"); do
  runs+=("start_random_$seed|+start=random +verilator+rand+reset+2 +verilator+seed+$seed")
done

passed=0
failed=0
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  read -r -a plusargs <<< "${entry#*|}"
  log=$out/$name.log
  timeout 300 "$out/obj/power_up" "${plusargs[@]}" > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q '^POWER_UP PASS' "$log" && ! grep -qE 'POWER_UP FAIL|ERROR|%Error' "$log"; then
    passed=$((passed + 1))
    echo "$name: PASS"
  else
    failed=$((failed + 1))
    echo "$name: FAIL (exit $status, log $log)"
    grep -m 3 -E 'ERROR|%Error' "$log" | sed 's/^/    /'
  fi
done

echo "power_up: $passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -ne "${#runs[@]}" ]; then
  echo "FAIL"
  exit 1
fi
echo "PASS"

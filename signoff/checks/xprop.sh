#!/usr/bin/env bash
# ============================================================================
# xprop.sh  four-state simulation of control outputs after reset
# ============================================================================
# Icarus cannot read the RTL directly (packed-array selects with loop indices
# in the dispatcher, concurrent assertions), so Yosys elaborates each design
# with read_slang and proc into a four-state netlist that Icarus simulates.

set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/xprop
designs="associator pair_engine"
replacements=()
plusargs=()
limit=600

while [ $# -gt 0 ]; do
  case $1 in
    --out)     out=$2; shift 2 ;;
    --only)    designs=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    *)         echo "xprop: unknown argument $1 (options: --out, --only, --replace, --plusarg, --timeout)"
               echo "FAIL"
               exit 2 ;;
  esac
done

fail() {
  echo "xprop: $*"
  echo "FAIL"
  exit 1
}

# ============================================================================
# Tools and kit files
# ============================================================================

for tool in yosys iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cell_dir=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cell_stubs=$cell_dir/sky130_fd_sc_hd__blackbox.v
cell_models=$cell_dir/sky130_fd_sc_hd.v
cell_primitives=$cell_dir/primitives.v
bench=tb/xprop_tb.sv

for file in "$sram_model" "$cell_stubs" "$cell_models" "$cell_primitives" "$bench"; do
  [ -f "$file" ] || fail "missing file $file"
done

mkdir -p "$out" || fail "cannot create $out"

# ============================================================================
# SRAM model
# ============================================================================

# Icarus 13 rejects the macro model's use of mem in $display ahead of its
# declaration, so a run-time copy with the declaration moved up is simulated.
sram_copy=$out/sky130_sram_2kbyte_1rw1r_32x512_8.v
memory_line='reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];'
sed -e "/^$memory_line/d" \
    -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0]    mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' \
    "$sram_model" > "$sram_copy" || fail "cannot copy the SRAM model"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$sram_copy")" -eq 1 ] || fail "SRAM model copy lost its memory declaration"
[ "$(diff "$sram_model" "$sram_copy" | grep -c '^[<>]')" -eq 2 ] || fail "SRAM model copy differs by more than the moved line"

# ============================================================================
# Designs
# ============================================================================

status=0
summary=()

for design in $designs; do
  case $design in
    associator)  engine=0 ;;
    pair_engine) engine=1 ;;
    *)           fail "unknown design $design" ;;
  esac
  start=$SECONDS
  folder=$out/$design
  mkdir -p "$folder"
  rm -f "$folder"/netlist.v "$folder"/bench.vvp "$folder"/sim.log

  # File list, with any replacement applied
  description=designs/$design.json
  [ -f "$description" ] || fail "missing file $description"
  mapfile -t files < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$description") \
    || fail "cannot read $description"
  [ "${#files[@]}" -gt 0 ] || fail "no RTL files in $description"
  for pair in "${replacements[@]}"; do
    original=${pair%%=*}
    copy=${pair#*=}
    found=0
    for index in "${!files[@]}"; do
      if [ "${files[$index]}" = "$original" ]; then
        files[$index]=$copy
        found=1
      fi
    done
    [ "$found" -eq 1 ] && echo "xprop: $design uses $copy in place of $original"
  done
  for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
  done

  # Elaboration
  # proc and bwmuxmap only: no opt pass, so no X is taken as a don't-care
  libraries="read_verilog -lib $cell_stubs;"
  [ "$engine" -eq 0 ] && libraries="read_verilog -lib $sram_model; $libraries"
  if ! yosys -q -l "$folder/yosys.log" -p "$libraries
      read_slang --top $design ${files[*]};
      hierarchy -check -top $design;
      proc;
      bwmuxmap;
      opt_clean;
      write_verilog -noattr $folder/netlist.v" > /dev/null 2>&1; then
    tail -n 20 "$folder/yosys.log"
    fail "$design: Yosys elaboration failed (log $folder/yosys.log)"
  fi
  [ -s "$folder/netlist.v" ] || fail "$design: no netlist written"

  # Compile
  models=("$folder/netlist.v")
  [ "$engine" -eq 0 ] && models+=("$sram_copy")
  if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -Pxprop_tb.ENGINE="$engine" -s xprop_tb \
      -o "$folder/bench.vvp" "$bench" "${models[@]}" -l "$cell_primitives" -l "$cell_models" \
      > "$folder/iverilog.log" 2>&1; then
    grep -v UNIT_DELAY "$folder/iverilog.log" | head -n 20
    fail "$design: Icarus compile failed (log $folder/iverilog.log)"
  fi

  # Simulation
  timeout "$limit" vvp -n "$folder/bench.vvp" "${plusargs[@]}" > "$folder/sim.log" 2>&1
  code=$?
  result=PASS
  grep '^XPROP FAIL' "$folder/sim.log"
  if grep -q '^XPROP FAIL' "$folder/sim.log"; then
    result=FAIL
  fi
  if grep -q '^ERROR:' "$folder/sim.log"; then
    grep -A1 '^ERROR:' "$folder/sim.log" | head -n 20
    echo "xprop: $design: assertion failed in the design"
    result=FAIL
  fi
  if [ "$code" -ne 0 ]; then
    echo "xprop: $design: simulator exited with $code"
    result=FAIL
  fi
  if ! grep -q '^XPROP DONE errors=0$' "$folder/sim.log"; then
    grep -q '^XPROP DONE' "$folder/sim.log" || echo "xprop: $design: simulation ended early"
    result=FAIL
  fi
  grep '^XPROP summary\|^XPROP engine' "$folder/sim.log"
  echo "xprop: $design $result ($((SECONDS - start)) s, log $folder/sim.log)"
  [ "$result" = PASS ] || status=1
  summary+=("$design=$result")
done

echo "xprop: ${summary[*]}"
if [ "$status" -eq 0 ]; then
  echo "PASS"
else
  echo "FAIL"
fi
exit "$status"

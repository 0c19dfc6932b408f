#!/usr/bin/env bash
# ============================================================================
# check_sizes.sh  elaboration of the design across HITS_PER_VIEW
# ============================================================================

set -u
cd "$(dirname "$0")/.."

sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
cell_stubs=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
message="HITS_PER_VIEW must be from 6 to 8"
status=0

for file in "$sram_model" "$cell_stubs" rtl/associator_pkg.sv; do
  if [ ! -f "$file" ]; then
    echo "missing $file"
    exit 1
  fi
done

for size in 5 6 7 8 9; do
  folder=build/check_sizes/$size
  rm -rf "$folder"
  mkdir -p "$folder"
  cp -r rtl "$folder/"

  sed -i -E "s/(localparam int HITS_PER_VIEW *= *)[0-9]+;/\1$size;/" "$folder/rtl/associator_pkg.sv"
  if ! grep -qE "localparam int HITS_PER_VIEW *= *$size;" "$folder/rtl/associator_pkg.sv"; then
    echo "N=$size: FAIL, HITS_PER_VIEW not set in the package copy"
    status=1
    continue
  fi

  sources=("$folder/rtl/associator_pkg.sv")
  for source in "$folder"/rtl/*.sv; do
    [ "$source" = "$folder/rtl/associator_pkg.sv" ] || sources+=("$source")
  done

  verilator --lint-only -Wno-fatal --top-module associator \
    "${sources[@]}" "$sram_model" -v "$cell_stubs" > "$folder/lint.log" 2>&1
  result=$?

  # Verilator reports an elaboration $error as USERERROR, which -Wno-fatal does not stop
  if [ "$size" -ge 6 ] && [ "$size" -le 8 ]; then
    if [ $result -eq 0 ] && ! grep -qE "%Error|%Warning-USERERROR" "$folder/lint.log"; then
      echo "N=$size: PASS, elaborates"
    else
      echo "N=$size: FAIL, does not elaborate ($(grep -m1 -E '%Error|USERERROR' "$folder/lint.log"))"
      status=1
    fi
  else
    if grep -E "%Error|%Warning-USERERROR" "$folder/lint.log" | grep -q "$message"; then
      echo "N=$size: PASS, rejected with \"$message\""
    else
      echo "N=$size: FAIL, elaborates without the design's own error"
      status=1
    fi
  fi
done

exit $status

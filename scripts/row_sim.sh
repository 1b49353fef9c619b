#!/bin/bash
# Row of three instances: reset recovery, packets cut by a reset and unit clocks, on the RTL with Verilator.
# ROW_RTL names another RTL folder, ROW_OUT the build folder.
set -euo pipefail
cd "$(dirname "$0")/.."
rtl=${ROW_RTL:-rtl}
out=${ROW_OUT:-build/row_sim}
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  sources="$sources $rtl/$(basename "$file")"
done

started=$(date +%s%N)
if ! verilator --binary --timing -j 4 -Wno-fatal --top-module tench_rld_row_tb -Mdir "$out/obj" -o sim \
    $sources tb/asap7_cells.sv models/fakeram_256x64.sv models/fakeram7_128x64.sv tb/tench_rld_row_tb.sv \
    > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "row_sim: FAIL, build"
  exit 1
fi
echo "row_sim: build $(( ($(date +%s%N) - started) / 1000000 )) ms"

# Runs: a cut point with resets of instance 1 and 0, and the splice resets of instance 1
status=0
for run in "reset1 +reset=1 +seed=2" "reset0 +reset=0 +seed=1" "splice +splice +seed=3"; do
  name=${run%% *}
  log="$out/$name.log"
  started=$(date +%s%N)
  if ! timeout 120 "$out/obj/sim" ${run#* } > "$log" 2>&1; then
    status=1
  fi
  grep -E "ROW|^reset |^row|^splice" "$log" | head -40
  if [ "$(tail -n 20 "$log" | grep -c '^ROW PASS$')" != 1 ] || grep -q "ROW FAIL" "$log"; then
    status=1
  fi
  echo "row_sim: $name $(( ($(date +%s%N) - started) / 1000000 )) ms"
done

if [ $status -ne 0 ]; then
  echo "row_sim: FAIL"
  exit 1
fi
echo "row_sim: PASS"

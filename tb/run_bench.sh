#!/usr/bin/env bash
# Build the testbench with Verilator and run every run listed in design.json

set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
threads=${BENCH_THREADS:-3}
period=${BENCH_PERIOD_NS:-1.25}
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=("$kit_models/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit_models/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$kit_models/asap7sc7p5t_INVBUF_RVT_TT_201020.v")

# Write SLVT and LVT shells over the kit's RVT models for the cells that the RTL instantiates
mkdir -p "$build"
cat rtl/*.v > "$build/rtl_cells.v"
python3 tests/scan/cell_variants.py "$build/rtl_cells.v" --models "$kit_models" --macros tb/macros/*.v \
  --output "$build/cell_variants.v" || exit 1
cells+=("$build/cell_variants.v")

# Design sources, or another set given for a trial
if [ -n "${BENCH_RTL:-}" ]; then
  design=($BENCH_RTL)
else
  design=(rtl/*.v tb/macros/*.v "${cells[@]}")
fi

# Run list, or the runs named on the command line
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json; [print(r) for r in json.load(open("design.json"))["bench"]["plusargs"]]')
fi

# Build
mkdir -p "$build"
echo "building the testbench in $build"
if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module porrima_tb -Itb -Imodel \
    model/porrima_model.sv "${design[@]}" tb/porrima_tb.sv \
    --Mdir "$build/obj" -o porrima_tb > "$build/build.log" 2>&1; then
  grep -E -A4 '%Error' "$build/build.log" | head -40
  echo "build failed, see $build/build.log"
  exit 1
fi

# Run each, keeping its log
failed=0
total=0
printf '%-28s %-6s %8s  %s\n' run result seconds figures
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/porrima_tb" $run +period_ns="$period" > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE' "$log" | grep -v 'FIGURE cycles' | awk '{printf "%s=%s ", $2, $3}')
  printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
  if [ "$result" = FAIL ]; then
    grep -m 3 -E '^ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
  fi
done
printf 'total run time %.2f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]

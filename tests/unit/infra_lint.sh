#!/usr/bin/env bash
# Lint the top at every lane count

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_infra}
models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cells=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
mux_cells="-v $models/asap7sc7p5t_AO_RVT_TT_201020.v -v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$build"

passed=0
failed=0

for lanes in 1 2 3; do
  log=$build/lint_lanes$lanes.log
  echo "lint: LANES=$lanes"
  verilator --lint-only -Wall -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps -GLANES=$lanes \
    --top-module rfc "$root/tests/unit/infra_kit.vlt" "$root"/rtl/*.sv "$root"/tb/macros/*.v -v "$cells" $mux_cells > "$log" 2>&1
  status=$?
  errors=$(grep -c "^%Error" "$log")
  warnings=$(grep -c "^%Warning" "$log")
  echo "lint: LANES=$lanes gave $errors errors and $warnings warnings, see $log"
  if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ]; then
    passed=$((passed + 1))
  else
    grep "^%Error" "$log" | head -20
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

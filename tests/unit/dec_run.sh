#!/bin/bash
# Decompression unit checks

set -u
cd "$(dirname "$0")/../.."

build=${1:-build/unit_dec}
mkdir -p "$build"
passed=0
failed=0

# Record one result
result() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1"
    failed=$((failed + 1))
  fi
}

# Every unit clocks its wide registers through the kit's clock gate
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_files="rtl/rfc_icg.sv $cells"
lane_files="rtl/rfc_lane.sv rtl/rfc_lane_unpack.sv rtl/rfc_lane_rebuild.sv"
align_files="rtl/rfc_align.sv rtl/rfc_align_beat.sv rtl/rfc_align_select.sv"
lstore_files="rtl/rfc_lstore.sv rtl/rfc_ram_64x256.sv tb/macros/fakeram7_64x256.v"
rbuf_files="rtl/rfc_rbuf.sv rtl/rfc_rf_128x64.sv tb/macros/fakeregfile_128x64.v"
kit_options="-Wno-SPECIFYIGN --timescale 1ns/1ps"

for lanes in 1 2 3; do
  # Lint every module at this lane count
  echo "== lint, $lanes lanes"
  for index in $(seq 0 $((lanes - 1))); do
    verilator --lint-only -Wall $kit_options tests/unit/dec_lint.vlt -GLANES=$lanes -GINDEX=$index \
      --top-module rfc_lane $lane_files $gate_files > "$build/lint_lane${lanes}_$index.log" 2>&1
    result "lint rfc_lane, $lanes lanes, lane $index" $?
  done
  verilator --lint-only -Wall $kit_options tests/unit/dec_lint.vlt -GLANES=$lanes --top-module rfc_align \
    $align_files $gate_files > "$build/lint_align$lanes.log" 2>&1
  result "lint rfc_align, $lanes lanes" $?
  verilator --lint-only -Wall $kit_options tests/unit/dec_lint.vlt -GLANES=$lanes --top-module rfc_lstore \
    $lstore_files $gate_files > "$build/lint_lstore$lanes.log" 2>&1
  result "lint rfc_lstore, $lanes lanes" $?
  verilator --lint-only -Wall $kit_options tests/unit/dec_lint.vlt -GLANES=$lanes --top-module rfc_rbuf \
    $rbuf_files $gate_files > "$build/lint_rbuf$lanes.log" 2>&1
  result "lint rfc_rbuf, $lanes lanes" $?

  # Build and run the lane bench
  echo "== lane bench, $lanes lanes"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $kit_options --top-module dec_lane_tb \
       -GLANES=$lanes -Mdir "$build/lane$lanes" tests/unit/dec_lane_tb.sv $rbuf_files $lane_files $gate_files \
       > "$build/lane$lanes.build.log" 2>&1; then
    timeout 120 "$build/lane$lanes/Vdec_lane_tb" 2>&1 | tee "$build/lane$lanes.log" | grep -E "^(batch|FAIL|dec_)"
    grep -q "^dec_lane_tb: PASS" "$build/lane$lanes.log"
    result "lane bench, $lanes lanes" $?
  else
    tail -5 "$build/lane$lanes.build.log"
    result "lane bench build, $lanes lanes" 1
  fi

  # Build and run the aligner bench
  echo "== aligner bench, $lanes lanes"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $kit_options --top-module dec_align_tb \
       -GLANES=$lanes -Mdir "$build/align$lanes" tests/unit/dec_align_tb.sv $align_files $lstore_files $gate_files \
       > "$build/align$lanes.build.log" 2>&1; then
    timeout 120 "$build/align$lanes/Vdec_align_tb" 2>&1 | tee "$build/align$lanes.log" | grep -E "^(largest|edges|random|rate|FAIL|dec_)"
    grep -q "^dec_align_tb: PASS" "$build/align$lanes.log"
    result "aligner bench, $lanes lanes" $?
  else
    tail -5 "$build/align$lanes.build.log"
    result "aligner bench build, $lanes lanes" 1
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

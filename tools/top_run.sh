#!/usr/bin/env bash
# Run one top-level test bench at one lane count and root period

set -u

out=$1
bench=$2
lanes=$3
period=$4
files=$5
timeout=${SIM_TIMEOUT:-600}
# Plusargs for every run, such as +seed=3 +any_order for rate_tb, split at spaces
read -r -a plusargs <<< "${TOP_PLUSARGS:-}"
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell

name=${bench}_lanes${lanes}_${period/./p}
log=$out/$name.log

# Simulate in four states from reset
status=0
timeout "$timeout" poppy sim -f "$files" -f "$out/$bench.f" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  --top "$bench" --timescale 1ns/1ps --seed 1 -G LANES="$lanes" +period_ns="$period" "${plusargs[@]}" > "$log" 2>&1 || status=$?

# Judge the log: exit code, no error line, and TEST PASS as the last line
verdict=PASS
reason=""
if [ "$status" = 124 ]; then
  verdict=FAIL
  reason="timed out after $timeout s"
elif [ "$status" != 0 ]; then
  verdict=FAIL
  reason="the simulator ended with exit code $status"
fi
if grep -q "^\(ERROR\|FATAL\): \|^TEST FAIL" "$log"; then
  verdict=FAIL
  reason="$reason $(grep -m 1 "^\(ERROR\|FATAL\): \|^TEST FAIL" "$log")"
fi
if [ "$(grep -v '^\s*$' "$log" | tail -n 1)" != "TEST PASS" ]; then
  verdict=FAIL
  reason="$reason; the last line is not TEST PASS"
fi
echo "top-tests: $name $verdict $reason"
[ "$verdict" = PASS ]

#!/bin/sh
# Build and run the compression side testbench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_comp}
seed=${SEED:-1}
tests=${TESTS:-"mixed noise errors stall wstall throughput reset"}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Lint the RTL of the compression side
echo "comp_bench: lint"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module rfc_comp "$root"/tests/unit/infra_kit.vlt \
  "$root"/rtl/rfc_comp.sv "$root"/rtl/rfc_comp_row.sv "$root"/rtl/rfc_comp_group.sv "$root"/rtl/rfc_comp_pack.sv \
  "$root"/rtl/rfc_icg.sv -v "$cells"
verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module rfc_pbuf "$root"/tests/unit/infra_kit.vlt \
  "$root"/rtl/rfc_pbuf.sv "$root"/rtl/rfc_pbuf_track.sv "$root"/rtl/rfc_ram_128x64.sv "$root"/rtl/rfc_icg.sv \
  "$root"/tb/macros/fakeram7_128x64.v -v "$cells"

# Build the testbench
echo "comp_bench: build in $build"
mkdir -p "$build"
verilator --binary --timing -j 4 --top-module comp_tb -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --Mdir "$build/obj" -o comp_tb \
  "$root"/tests/unit/comp_tb.sv \
  "$root"/rtl/rfc_comp.sv "$root"/rtl/rfc_comp_row.sv "$root"/rtl/rfc_comp_group.sv "$root"/rtl/rfc_comp_pack.sv \
  "$root"/rtl/rfc_pbuf.sv "$root"/rtl/rfc_pbuf_track.sv "$root"/rtl/rfc_ram_128x64.sv "$root"/rtl/rfc_icg.sv \
  "$root"/tb/macros/fakeram7_128x64.v -v "$cells" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Run every test and keep going past a failure
passed=0
failed=0
for test in $tests; do
  echo "comp_bench: run $test seed $seed"
  if "$build/obj/comp_tb" +test="$test" +seed="$seed" > "$build/$test.log" 2>&1 \
     && grep -q '^BENCH PASS$' "$build/$test.log" && ! grep -q 'ERROR\|BENCH FAIL' "$build/$test.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "comp_bench: $test failed, see $build/$test.log"
  fi
  grep -E '^comp_tb: [0-9]|^FIGURE|ERROR' "$build/$test.log" | head -12
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Lint and run the fetch side unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_fetch}
rtl=$root/rtl
seeds=${SEEDS:-"1 2 3"}
mkdir -p "$build"

kit_options="-Wno-SPECIFYIGN --timescale 1ns/1ps $root/tests/unit/fetch_lint.vlt"

fetch_files="$rtl/rfc_fetch.sv $rtl/rfc_fetch_units.sv"
issue_files="$rtl/rfc_issue.sv $rtl/rfc_issue_lane.sv"
axi_files="$rtl/rfc_axi.sv $rtl/rfc_axi_slice.sv"

# Clock gate wrapper and the kit's cell model, for every unit
cells=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate_files="$rtl/rfc_icg.sv $root/tests/unit/infra_kit.vlt -v $cells"

passed=0
failed=0

# Count one outcome
record() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# Warnings that lint is expected to give, each with its reason
# The issue unit takes the shared phase[1:0] but needs only phase[0], the DIV2 edge.
# B responses carry only IDs 0 and 1, so the switch routes them by axi_bid[0] alone.
# With two or three lanes each lane serves one bank, so its queue ignores the bank of a unit.
expected_warnings="rfc_issue.sv:.*'phase'\[1\]|rfc_axi.sv:.*'axi_bid'\[5:1\]|rfc_issue_lane.sv:.*'alloc_bank'"

# Lint one unit, allowing only the expected warnings
lint_unit() {
  local top=$1
  local tag=$2
  local options=$3
  local files=$4
  local log="$build/lint_${top}_$tag.log"
  echo "fetch_run: lint $top $tag"
  verilator --lint-only -Wall $kit_options $options --top-module $top $files $gate_files > "$log" 2>&1
  if grep -E "^%(Warning|Error)" "$log" | grep -v "Exiting due to" | grep -Ev "$expected_warnings" | sed "s/^/fetch_run:   /" | grep .; then
    record 1
  elif ! grep -q "V e r i l a t i o n" "$log" && ! grep -q "Exiting due to" "$log"; then
    echo "fetch_run:   lint of $top did not run, see $log"
    record 1
  else
    record 0
  fi
}

for lanes in 1 2 3; do
  lint_unit rfc_fetch lanes$lanes "-GLANES=$lanes" "$fetch_files"
  lint_unit rfc_issue lanes$lanes "-GLANES=$lanes" "$issue_files"
done
lint_unit rfc_axi switch "" "$axi_files"

# Build one bench and run it with each seed
run_bench() {
  local name=$1
  local tag=$2
  local options=$3
  local files=$4
  local seed
  local status
  echo "fetch_run: build $name $tag"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style $kit_options $options \
      --top-module "$name" -Mdir "$build/obj_${name}_$tag" \
      "$root/tests/unit/$name.sv" $files $gate_files > "$build/${name}_$tag.build.log" 2>&1; then
    echo "fetch_run: $name $tag does not build, see $build/${name}_$tag.build.log"
    record 1
    return
  fi
  for seed in $seeds; do
    timeout 300 "$build/obj_${name}_$tag/V$name" +seed=$seed > "$build/${name}_$tag.$seed.log" 2>&1
    status=$?
    if [ $status -eq 0 ] && grep -q "^[0-9]* passed, 0 failed$" "$build/${name}_$tag.$seed.log"; then
      record 0
    else
      record 1
      echo "fetch_run: $name $tag seed $seed failed, see $build/${name}_$tag.$seed.log"
    fi
    grep -E "FAIL|passed, |FIGURE|cycles:|samples per cycle" "$build/${name}_$tag.$seed.log" | head -12 \
      | sed "s/^/fetch_run: $name $tag seed $seed: /"
  done
}

for lanes in 1 2 3; do
  run_bench fetch_walk_tb lanes$lanes "-GLANES=$lanes" "$fetch_files"
  run_bench fetch_path_tb lanes$lanes "-GLANES=$lanes" "$fetch_files $issue_files $axi_files"
done
run_bench fetch_axi_tb switch "" "$axi_files"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

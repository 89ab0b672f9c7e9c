#!/usr/bin/env bash
# Run the infrastructure unit benches

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${1:-$root/build/unit_infra}
rtl=$root/rtl
models=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell
cells=$models/asap7sc7p5t_SEQ_RVT_TT_220101.v
mux_cells="-v $models/asap7sc7p5t_AO_RVT_TT_201020.v -v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$build"

clock_files="$rtl/rfc_clk_unit.sv $rtl/rfc_reset.sv $rtl/rfc_reset_sync.sv $rtl/rfc_sync.sv $rtl/rfc_icg.sv $rtl/rfc_clkmux.sv"
config_files="$clock_files $rtl/rfc_ahb.sv $rtl/rfc_cfg_cross.sv $rtl/rfc_regs.sv"

benches_passed=0
benches_failed=0

# Build one bench and run it with each seed
run_bench() {
  local name=$1
  local files=$2
  local seed
  echo "infra: building $name"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
      --x-assign unique --x-initial unique --timescale 1ns/1ps \
      --top-module "${name}_tb" -Mdir "$build/obj_$name" \
      "$root/tests/unit/${name}_tb.sv" $files -v "$cells" $mux_cells > "$build/$name.build.log" 2>&1; then
    echo "infra: $name does not build, see $build/$name.build.log"
    benches_failed=$((benches_failed + 1))
    return
  fi
  for seed in 1 2 3; do
    echo "infra: running $name with random start state, seed $seed"
    if timeout 60 "$build/obj_$name/V${name}_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$name.$seed.log" 2>&1 \
        && grep -q "^[0-9]* passed, 0 failed$" "$build/$name.$seed.log"; then
      grep "passed, " "$build/$name.$seed.log" | sed "s/^/infra: $name seed $seed: /"
      benches_passed=$((benches_passed + 1))
    else
      grep -E "FAIL|passed, " "$build/$name.$seed.log" | sed "s/^/infra: $name seed $seed: /"
      echo "infra: $name seed $seed failed, see $build/$name.$seed.log"
      benches_failed=$((benches_failed + 1))
    fi
  done
}

run_bench infra_clk "$clock_files"
run_bench infra_cfg "$config_files"

echo "$benches_passed passed, $benches_failed failed"
[ "$benches_failed" -eq 0 ]

#!/bin/sh
# Build the header cache unit testbench and run every test
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${HC_BUILD:-$root/build/unit_hc/sim}
rtl=${HC_RTL:-$root/rtl}
jobs=${HC_JOBS:-4}
tests=${HC_TESTS:-"hit_latency fill_collide back_to_back insert_wins wb_pop_race wb_inflight pend_wait errors lost_collide lost_fourth lost_fifth reset_mid flush flush_pend flush_full_buffer random random_errors random_flush"}
seeds=${HC_SEEDS:-"1 2 3"}

mkdir -p "$out"
echo "hc_run: building in $out from $rtl"
verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module hc_tb -Mdir "$out/obj" -o hc_tb \
  "$root/tests/unit/hc_tb.sv" \
  "$rtl/rfc_hdr_cache.sv" "$rtl/rfc_hc_miss.sv" "$rtl/rfc_hc_wbuf.sv" "$rtl/rfc_hc_lru.sv" \
  "$rtl/rfc_ram_256x32.sv" "$rtl/rfc_ram_256x64.sv" "$rtl/rfc_icg.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root/tb/macros/fakeram7_256x32.v" "$root/tb/macros/fakeram_256x64.v" \
  > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; echo "hc_run: build failed"; exit 1; }

passed=0
failed=0
for t in $tests; do
  case $t in
    random*) run_seeds=$seeds ;;
    *) run_seeds=1 ;;
  esac
  for s in $run_seeds; do
    log="$out/$t.$s.log"
    "$out/obj/hc_tb" +test=$t +seed=$s > "$log" 2>&1
    if grep -q "hc_tb: test $t PASS" "$log"; then
      passed=$((passed + 1))
      echo "hc_run: $t seed $s pass"
    else
      failed=$((failed + 1))
      echo "hc_run: $t seed $s FAIL"
      grep -m 10 "ERROR\|FAIL" "$log"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# =============================================================================
# run.sh : build the testbench once and run its tests
# =============================================================================
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BENCH_OUT:-build/bench}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
tests=(workload idle reset_core reset_apb hazard window delay detector descriptor maxrate apb saturate)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

# Build
mkdir -p "$out"
rm -f "$out/obj/bench"
verilator --binary --timing -j 4 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -DFUNCTIONAL --top-module tb_batangas_sic --Mdir "$out/obj" -o bench \
  -f rtl/files.f \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  -f tb/bench.f \
  > "$out/build.log" 2>&1
if [ ! -x "$out/obj/bench" ]; then
  tail -30 "$out/build.log"
  echo "build failed, see $out/build.log"
  exit 1
fi

# Runs
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$(date +%s.%N)
  "$out/obj/bench" +verilator+seed+1 +test="$test" +period_ns=8.333 > "$log" 2>&1
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^FIGURE' | grep -v '^$' | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass %6.1f s\n' "$test" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  %s\n' "$test" "$seconds" "$(grep -m1 'BENCH FAIL' "$log")"
  fi
  grep '^FIGURE' "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# =============================================================================
# run_bench.sh
# Builds the partition testbench once and runs every test
# =============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

build=${BENCH_BUILD:-build/tb_channel/bench}
period=${BENCH_PERIOD_NS:-7.518}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

runs=(
  "+test=workload +seed=1"
  "+test=rate2 +seed=2"
  "+test=rate4 +seed=3"
  "+test=stalls +seed=4"
  "+test=stalls +seed=5"
  "+test=reset +seed=6"
  "+test=bist +seed=7"
  "+test=errors +seed=8"
  "+test=sparse +seed=9"
  "+test=syndrome +seed=10"
)

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------
mkdir -p "$build"
start=$(date +%s.%N)
verilator --binary --timing -Wno-fatal -j 4 \
  --Mdir "$build" --top-module cre_channel_tb -o cre_channel_tb \
  +define+FUNCTIONAL \
  $(cat rtl/cre_channel.f) \
  "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v" \
  tb/cre_ref_pkg.sv \
  tb/cre_channel_tb.sv > "$build/build.log" 2>&1 || {
    tail -30 "$build/build.log"
    echo "build failed"
    exit 1
  }
printf "build %.1f s\n" "$(echo "$(date +%s.%N) - $start" | bc)"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g')
  log="$build/$name.log"
  run_start=$(date +%s.%N)
  "$build/cre_channel_tb" $run "+period_ns=$period" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $run_start" | bc)
  result=$(grep -v '^- ' "$log" | tail -1)
  figures=$(grep "^FIGURE" "$log" | awk '{printf " %s=%s", $2, $3}' || true)
  if [ "$result" != "BENCH PASS" ]; then
    result="BENCH FAIL"
    failed=$((failed + 1))
  fi
  printf "%-24s %-10s %6.2f s%s\n" "$name" "$result" "$seconds" "$figures"
done
printf "all runs %.2f s, %d failed\n" "$(echo "$(date +%s.%N) - $total_start" | bc)" "$failed"
[ "$failed" -eq 0 ]

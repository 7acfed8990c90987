#!/usr/bin/env bash
# =============================================================================
# run_top_bench.sh
# Build the top testbench once and run every test
# =============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

build_dir=build/tb_top/obj
period_ns=${PERIOD_NS:-7.518}
tests=(workload core_reset cfg_reset power_loss failures long_clear bist bitmap_race registers range_end)
if [ $# -gt 0 ]; then
  tests=("$@")
fi

sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Build
mkdir -p "$build_dir"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module cre_top_tb \
  -Mdir "$build_dir" -o cre_top_tb \
  "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$cell_dir/sg13g2_udp.v" \
  "$cell_dir/sg13g2_stdcell.v" \
  -f rtl/cre_top.f \
  tb/cre_ref_pkg.sv \
  tb/cre_top_tb_pkg.sv \
  tb/cre_top_sequencer.sv \
  tb/cre_top_decoder.sv \
  tb/cre_top_power.sv \
  tb/cre_top_axi_master.sv \
  tb/cre_top_tb.sv \
  > "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }

# Runs
failed=0
total_start=$(date +%s.%N)
for test in "${tests[@]}"; do
  start=$(date +%s.%N)
  log=$build_dir/$test.log
  timeout 120 "$build_dir/cre_top_tb" +verilator+quiet "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s.%N)

  # The simulator's own closing lines start with a dash
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  printf '%-12s %6.1f s  %s\n' "$test" "$(echo "$end - $start" | bc)" "$verdict"
  grep -h '^FIGURE' "$log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done
total_end=$(date +%s.%N)
printf 'total        %6.1f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $failed

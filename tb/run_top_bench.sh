#!/usr/bin/env bash
# =============================================================================
# run_top_bench.sh
# Build the top testbench once and run every test
# =============================================================================

set -euo pipefail

cd "$(dirname "$0")/.."

build_dir=build/tb_top/obj
period_ns=${PERIOD_NS:-7.518}
cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The runs are those that signoff makes; arguments pick runs by test name
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/cre_top.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  picked=()
  for test in "$@"; do
    for run in "${runs[@]}"; do
      if [[ " $run " == *" +test=$test "* ]]; then
        picked+=("$run")
      fi
    done
  done
  runs=("${picked[@]}")
fi

# Build, from fresh sources so that the largest file below is this build's
mkdir -p "$build_dir"
rm -f "$build_dir"/*.cpp
verilator --cc --exe --main --timing -Wno-fatal -Wno-lint -Wno-style \
  +define+FUNCTIONAL \
  --top-module cre_top_tb \
  -Mdir "$build_dir" -o cre_top_tb \
  tb/cre_sram_model.sv \
  tb/RM_IHPSG13_1P_256x64_c2_bm_bist.sv \
  tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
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

# Verilator inlines every task into the main initial block, which becomes one
# coroutine of about 170,000 lines in the largest file. That file is compiled
# without optimization, because gcc takes about 17 minutes on it at -Os and
# 20 s at -O0.
main_object=$(basename "$(ls -S "$build_dir"/Vcre_top_tb___024root__*.cpp | head -n 1)" .cpp).o
cat > "$build_dir/main_object.mk" <<EOF
$main_object: Vcre_top_tb__pch.h.slow.gch
$main_object: private OPT_FAST = \$(OPT_SLOW)
$main_object: private VK_PCH_I_FAST = \$(VK_PCH_I_SLOW)
EOF
make -C "$build_dir" -j "${BENCH_JOBS:-2}" -f Vcre_top_tb.mk -f main_object.mk \
  >> "$build_dir/build.log" 2>&1 || { tail -40 "$build_dir/build.log"; exit 1; }

# Runs
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/+//g; s/ /,/g; s/[:/]/_/g')
  start=$(date +%s.%N)
  log=$build_dir/$name.log
  timeout 120 "$build_dir/cre_top_tb" +verilator+quiet $run "+period_ns=$period_ns" > "$log" 2>&1 || true
  end=$(date +%s.%N)

  # The simulator's own closing lines start with a dash
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  if grep -q "%Error" "$log"; then
    verdict="BENCH FAIL (simulator error)"
  fi
  printf '%-40s %6.1f s  %s\n' "$name" "$(echo "$end - $start" | bc)" "$verdict"
  grep -h '^FIGURE' "$log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=1
  fi
done
total_end=$(date +%s.%N)
printf 'total %6.1f s\n' "$(echo "$total_end - $total_start" | bc)"
exit $failed

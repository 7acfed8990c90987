#!/usr/bin/env bash
# =============================================================================
# ci.sh
# CI gate in parallel lanes, with step times
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

# -----------------------------------------------------------------------------
# Threads
# -----------------------------------------------------------------------------
# Pinned for 15 cores: 8 for the top's function, 2 each for the partition's
# function, the top bench's failing case and the partition flow, and 1 for the
# top netlist. An early sign-off run adds a second timing session for a minute.
top_jobs=${CI_TOP_JOBS:-8}
channel_jobs=${CI_CHANNEL_JOBS:-2}
bench_jobs=${CI_BENCH_JOBS:-2}
place_cores=${CI_PLACE_CORES:-2}

out=build/ci
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.result
start=$(date +%s)

clock() {
  local seconds=$(( $(date +%s) - start ))
  printf '%3d:%02d' $((seconds / 60)) $((seconds % 60))
}

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------
# step NAME THREADS COMMAND... writes build/ci/NAME.log and NAME.result
step() {
  local name=$1 threads=$2
  shift 2
  local log=$out/$name.log
  local begin=$(date +%s) result=pass
  echo "$(clock) start  $name"
  "$@" > "$log" 2>&1 || result=FAIL
  local seconds=$(( $(date +%s) - begin ))
  echo "$result $threads $((begin - start)) $seconds" > "$out/$name.result"
  echo "$(clock) $result   $name, $seconds s"
}

# A signoff run must end PARTIAL with no failed check. This reads the log of
# the step that calls it.
signoff_partial() {
  "$@" || return 1
  grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log"
}

# Steps of one stage chain share its hash files, so they run in one lane.
# A lane that needs another's output waits for its result.
await() {
  for name in "$@"; do
    until [ -e "$out/$name.result" ]; do
      sleep 5
    done
  done
}

quick=lock,design,bench,coverage,mutants

# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------
# Top function, the longest lane
step quick_top "$top_jobs" signoff_partial make --no-print-directory signoff-quick-top \
  SIGNOFF_QUICK=$quick SIGNOFF_JOBS="$top_jobs" &

# Partition function, its bench at four rotators and its failing bench cases
{
  step quick_channel "$channel_jobs" signoff_partial make --no-print-directory signoff-quick-channel \
    SIGNOFF_QUICK=$quick SIGNOFF_JOBS="$channel_jobs"
  step bench_cases_bad "$channel_jobs" env BENCH_JOBS="$channel_jobs" make --no-print-directory bench-cases-bad
  step bench_sequencer_bad "$channel_jobs" make --no-print-directory bench-sequencer-bad BENCH_JOBS="$channel_jobs"
  step bench_channel_r4 "$channel_jobs" env BENCH_JOBS="$channel_jobs" make --no-print-directory bench-channel-r4
  step bench_channel_r4_bad "$channel_jobs" env BENCH_JOBS="$channel_jobs" make --no-print-directory bench-channel-r4-bad
  step documents 1 make --no-print-directory docs-check
} &

# The top bench's failing case builds a bench of its own.
# The other failing cases of both benches build a bench copy each and take
# about half an hour, so they are run by hand (bench-channel-bad,
# bench-top-cases-bad) and their results are kept in the README.
step bench_top_bad "$bench_jobs" env BENCH_JOBS="$bench_jobs" make --no-print-directory bench-top-bad &

# Partition flow through placement and its checks, then the failing
# four-state cases on both netlists
{
  step channel_synth "$place_cores" make --no-print-directory channel-synth NUM_CORES="$place_cores"
  step channel_place "$place_cores" make --no-print-directory ci-place NUM_CORES="$place_cores"
  step ci_place_bad 1 make --no-print-directory ci-place-bad NUM_CORES=1
  step floorplan_bad 1 make --no-print-directory check-floorplan-bad
  step early_channel 2 signoff_partial make --no-print-directory early-channel
  await top_synth
  step fourstate_bad 1 make --no-print-directory fourstate-bad
} &

# Top netlist and the checks on both netlists
{
  step top_synth 1 make --no-print-directory top-synth NUM_CORES=1
  step early_top 2 signoff_partial make --no-print-directory early-top
  await channel_synth
  step upf_check 1 make --no-print-directory upf-check
  step upf_check_bad 1 make --no-print-directory upf-check-bad
  step fourstate_sim 1 make --no-print-directory fourstate-sim
  step clamp_fanout 1 make --no-print-directory clamp-fanout
  step clamp_fanout_bad 1 make --no-print-directory clamp-fanout-bad
} &

wait

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
steps=(quick_top quick_channel bench_cases_bad bench_sequencer_bad
       bench_channel_r4 bench_channel_r4_bad documents bench_top_bad channel_synth channel_place
       ci_place_bad floorplan_bad early_channel fourstate_bad top_synth early_top
       upf_check upf_check_bad fourstate_sim clamp_fanout clamp_fanout_bad)

failures=()
{
  printf '%-20s %7s %7s %8s  %s\n' step threads "start s" seconds result
  for name in "${steps[@]}"; do
    if [ -s "$out/$name.result" ]; then
      read -r result threads offset seconds < "$out/$name.result"
    else
      result="FAIL (no result)" threads=- offset=- seconds=-
    fi
    [ "$result" = pass ] || failures+=("$name")
    printf '%-20s %7s %7s %8s  %s\n' "$name" "$threads" "$offset" "$seconds" "$result"
  done
  printf '%-20s %7s %7s %8s\n' total "" "" $(( $(date +%s) - start ))
} > "$out/times.txt"

for name in "${failures[@]}"; do
  echo
  echo "--- last lines of $out/$name.log"
  tail -n 40 "$out/$name.log" 2>/dev/null
done
echo
cat "$out/times.txt"
echo "ci: $(( ${#steps[@]} - ${#failures[@]} )) passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]

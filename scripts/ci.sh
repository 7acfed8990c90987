#!/usr/bin/env bash
# =============================================================================
# ci.sh
# Runs the CI gate and counts its steps
# =============================================================================
set -uo pipefail

cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# signoff's verdict line must be PARTIAL, with every run check passed
signoff_step() {
  local log=$1
  shift
  "$@" 2>&1 | tee "$log"
  grep -q '^SIGNOFF PARTIAL' "$log" && ! grep -q '^FAIL' "$log"
}

mkdir -p build/ci

step "lock, design, bench, coverage and mutants of cre_channel" \
  signoff_step build/ci/quick_channel.log make --no-print-directory signoff-quick-channel SIGNOFF_QUICK=lock,design,bench,coverage,mutants
step "lock, design, bench, coverage and mutants of cre_top" \
  signoff_step build/ci/quick_top.log make --no-print-directory signoff-quick-top SIGNOFF_QUICK=lock,design,bench,coverage,mutants
step "bench checks reject their failing cases" \
  make --no-print-directory bench-cases-bad
step "top bench rejects the outcome split into two events" \
  make --no-print-directory bench-top-bad
step "cre_channel flow through global placement" \
  make --no-print-directory ci-place
step "floorplan check rejects a bad configuration" \
  make --no-print-directory check-floorplan-bad
step "early sign-off of the placed cre_channel" \
  signoff_step build/ci/early_channel.log make --no-print-directory early-channel
step "cre_top synthesis" \
  make --no-print-directory top-synth
step "early sign-off of the synthesized cre_top" \
  signoff_step build/ci/early_top.log make --no-print-directory early-top
step "UPF against the synthesized netlists" \
  make --no-print-directory upf-check
step "UPF check rejects its failing cases" \
  make --no-print-directory upf-check-bad
step "four-state simulation with VDD_CH off, synthesized netlists" \
  make --no-print-directory fourstate-sim
step "four-state simulation rejects an unclamped output" \
  make --no-print-directory fourstate-bad
step "documents" \
  make --no-print-directory docs-check

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

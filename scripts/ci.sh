#!/usr/bin/env bash
# Runs each landing step, prints its verdict and ends with the pass/fail count
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failed_steps=()
mkdir -p build/ci

step() {
  local name="$1"
  shift
  local log="build/ci/${name}.log"
  local start=$SECONDS
  echo "== ${name}: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass (${name}, $((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAIL (${name}, $((SECONDS - start)) s); last lines of ${log}:"
    tail -n 40 "$log" | sed 's/^/   | /'
  fi
  grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -n 1 | sed 's/^/   /' || true
}

# sign-off: lock, design, bench, coverage and mutants at both levels, the
# two levels side by side with half the cores each
jobs=${SIGNOFF_JOBS:-7}
step signoff_channel signoff run -j "$jobs" signoff/lra_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_lra_channel >build/ci/signoff_channel.out &
step signoff_top signoff run -j "$jobs" signoff/coronado_lra.toml --only lock,design,bench,coverage,mutants --out build/ci/signoff_coronado_lra >build/ci/signoff_top.out &
wait
for name in signoff_channel signoff_top; do
  cat "build/ci/${name}.out"
  if grep -q "^   FAIL (${name}" "build/ci/${name}.out"; then
    failed=$((failed + 1))
    failed_steps+=("$name")
  elif grep -q "^   pass (${name}" "build/ci/${name}.out"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "   FAIL (${name}): no verdict"
  fi
done

# partition through global placement, its equivalence, early sign-off
step place_channel make place-ci
step equiv_channel make equiv-lra_channel
step early_channel make signoff-early-lra_channel
step early_top make signoff-early-coronado_lra

# floorplan and scan targets, and the check seen failing on a bad input
step floorplan_targets make check-floorplan
step floorplan_check_fails make check-floorplan-bad

# the reference model's self-test, and the check seen failing on a bad input
step model_selftest make model-test
step model_selftest_check_fails make model-test-bad

# bench cases against a copy of the RTL with one rule taken out
step confirm_restart make check-confirm-restart
step confirm_restart_check_fails make check-confirm-restart-bad
step far_training_hold make check-far-training-hold
step far_training_hold_check_fails make check-far-training-hold-bad
step join_sequence make check-join-sequence
step join_sequence_check_fails make check-join-sequence-bad

echo "failed steps: ${failed_steps[*]:-none}"
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Landing checks: sign-off function groups at every level, the bench at 256 and 1,024 tags per
# bank, the flow through global placement of ctx_bank, early constraint checks at every level and
# the floorplan check.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
jobs="${CI_JOBS:-12}"

step() {
  local name="$1"
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "--- $name: FAILED"
  fi
}

# verdict must be PASS or PARTIAL or OPEN, never FAIL or ERROR
signoff_step() {
  local log="build/ci/$1.log"
  shift
  mkdir -p build/ci
  signoff run "$@" > "$log" 2>&1
  local status=$?
  tail -n 40 "$log"
  [ $status -eq 0 ] || return 1
  tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

FUNCTION_CHECKS="${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}"

for level in ctx_bank lane_ingress sas_rx; do
  step "function-$level" signoff_step "function-$level" signoff/$level.toml \
    --only "$FUNCTION_CHECKS" -j "$jobs" --out build/signoff/ci-function-$level
done

step "tag-range" make check-tag-range

step "flow-ctx_bank" make ci-flow

step "synth-lane_ingress" make synth-lane_ingress
step "synth-sas_rx" make synth-sas_rx

step "early-ctx_bank" signoff_step early-ctx_bank signoff/ctx_bank.toml \
  --early build/ctx_bank/place.odb --out build/signoff/ci-early-ctx_bank
step "early-lane_ingress" signoff_step early-lane_ingress signoff/lane_ingress.toml \
  --early build/lane_ingress/synth.v --out build/signoff/ci-early-lane_ingress
step "early-sas_rx" signoff_step early-sas_rx signoff/sas_rx.toml \
  --early build/sas_rx/synth.v --out build/signoff/ci-early-sas_rx

step "floorplan-check-case" make check-floorplan-case
step "bus-tables" make check-bus-tables

[ -z "$failures" ] || echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]

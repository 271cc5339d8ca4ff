#!/usr/bin/env bash
# Continuous-integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

PYTHON=${PYTHON:-/usr/bin/python3}
JOBS=${JOBS:-8}
passed=0
failed=0
failures=()

# run one step and count it
step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# a sign-off run passes when its verdict is not FAIL or ERROR
signoff_step() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  [ "$status" -eq 0 ] && tail -n 3 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

step model make model-check
step unit make unit
step wire-rules make wire-rules-selftest
step function signoff_step build/ci/function.log signoff/are_top.toml -j "$JOBS" --only lock,design,bench,coverage,mutants,faults --out build/signoff/ci_function
step lane-place make lane-place
step lane-early signoff_step build/ci/lane_early.log signoff/are_lane.toml -j "$JOBS" --early build/lane/3_place.odb --out build/signoff/ci_lane_early
step top-synth make top-synth
step lane-views make top-lane-views
# the top reads the lane flow's final views where they exist, else those of the placed lane
lane_views=build/lane/views
[ -f "$lane_views/are_lane.lef" ] || lane_views=build/top/lane_views
step top-early signoff_step build/ci/top_early.log signoff/are_top.toml -j "$JOBS" --early build/top/synth.v \
  -D lane_views="$lane_views" --out build/signoff/ci_top_early
step floorplan-check make floorplan-check

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

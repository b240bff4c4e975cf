#!/usr/bin/env bash
# Continuous integration steps
set -u -o pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL ($((SECONDS - start)) s)"
  fi
}

# Check a signoff verdict line
verdict() {
  local log=$1
  shift
  signoff "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  if [ "$status" -ne 0 ]; then
    return 1
  fi
  tail -n 1 "$log" | grep -Eq 'SIGNOFF (PASS|OPEN|PARTIAL)'
}

# Run one step in the background, its output in a log; finish_step waits
# for it and counts it
background_step() {
  local name=$1
  shift
  echo "== $name: started in the background"
  ( step "$name" "$@" > "build/ci/$name.out" 2>&1 ) &
  eval "pid_${name//-/_}=\$!"
}
finish_step() {
  local name=$1
  local pid_var="pid_${name//-/_}"
  local status=0
  wait "${!pid_var}" || status=$?
  cat "build/ci/$name.out"
  if grep -q "^== $name: pass" "build/ci/$name.out" && [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "== $name: FAIL (exit $status)"
  fi
}

mkdir -p build/ci

step model-selftest python3 model/selftest.py
# The function checks (simulations on 6 cores) run beside synthesis and
# placement (8 threads), which share no file with them
background_step signoff-function verdict build/ci/function.log run signoff/dmu.toml --only lock,design,bench,coverage,mutants --out build/ci/function -j 6
step place make ci-place
finish_step signoff-function
step floorplan-check make check-floorplan
step signoff-early verdict build/ci/early.log run signoff/dmu.toml --early build/flow/placed.odb --out build/ci/early -j 8

echo
if [ "$failed" -ne 0 ]; then
  echo "failed steps:$failures"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

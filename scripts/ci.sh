#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build="${BUILD:-build/flow}"
mkdir -p build/ci
passed=0
failed=0
failures=""

# Run one step, keep its log and count it
step() {
  local name="$1"
  shift
  echo "ci: step $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
}

# Expect a check to fail on a bad input
step_fails() {
  local name="$1"
  shift
  echo "ci: step $name (must fail)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name passed a bad input"
  else
    passed=$((passed + 1))
    echo "ci: $name failed as it must"
  fi
}

# Sign-off groups that need only the sources
step function signoff run signoff/carabid_pcr.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci-function -j "$threads"

# ECO 1: its patched sources against the lock and the bench
step eco1 bash -c "make --no-print-directory eco1-source && signoff run signoff/carabid_pcr_eco1.toml --only lock,design,bench --out build/signoff/ci-eco1 -j $threads"

# Four-state check of the control outputs, and its bad case
step xcheck tests/xcheck/run.sh
step_fails xcheck-case tests/xcheck/run.sh tests/cases/xcheck_undriven.v

# Flow through global placement with its checks and the early sign-off
step flow make flow-ci THREADS="$threads" BUILD="$build"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "ci: failed steps:$failures"
  exit 1
fi

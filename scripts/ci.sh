#!/usr/bin/env bash
# Continuous-integration steps
set -uo pipefail

cd "$(dirname "$0")/.."
threads="${THREADS:-8}"
build="${BUILD:-build/flow}"
rm -rf build/ci
mkdir -p build/ci

# Run one step, keep its log, and write its result and time
step() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: step $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.result"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
  fi
  read -r result seconds < "build/ci/$name.result"
  echo "ci: $name $result after $seconds s"
}

# Expect a check to fail on a bad input
step_fails() {
  local name="$1"
  shift
  local start=$SECONDS
  echo "ci: step $name (must fail)"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.result"
    echo "ci: $name passed a bad input"
  else
    echo "passed $((SECONDS - start))" > "build/ci/$name.result"
    echo "ci: $name failed as it must"
  fi
}

# Sign-off's source items run side by side with the flow
step function signoff run signoff/carabid_pcr.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci-function -j "$threads" &

# Four-state check of the control outputs, and its bad case
{
  step xcheck tests/xcheck/run.sh
  step_fails xcheck-case tests/xcheck/run.sh tests/cases/xcheck_undriven.v
} &

# Flow through global placement with its checks and the early sign-off
step flow make flow-ci THREADS="$threads" BUILD="$build" &
wait

# Count the steps, and show the end of each failed one's log
passed=0
failed=0
for name in function xcheck xcheck-case flow; do
  if [ ! -f "build/ci/$name.result" ]; then
    echo "ci: $name left no result"
    failed=$((failed + 1))
  elif [[ "$(cat "build/ci/$name.result")" == passed* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "ci: $name FAILED, last lines of build/ci/$name.log:"
    tail -25 "build/ci/$name.log"
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# every step runs, and each one that fails or cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
passed=0
failed=0
names=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# the bench, coverage and mutants run beside the flow
mkdir -p build/signoff
signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function \
  -j "$jobs" > build/signoff/ci-function.log 2>&1 &
function_pid=$!

step model-test python3 -m pytest -q model
step flow-place make --no-print-directory ci-place
step early signoff run signoff/ccl.toml --early build/ccl/3_place.odb --out build/signoff/ci-early
step xprop make --no-print-directory xprop-netlist NETLIST=build/ccl/1_2_yosys.v

wait_function() {
  wait "$function_pid"
  local status=$?
  cat build/signoff/ci-function.log
  return $status
}
step function wait_function

echo "failed steps: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# every step runs, and each one that fails or cannot run counts as failed
set -u
cd "$(dirname "$0")/.."

# Four jobs for each sign-off run and four threads for the flow by default,
# because CI shares its machine.
jobs=${CI_JOBS:-4}
export CCL_THREADS=${CCL_THREADS:-$jobs}

begin=$(date +%s)
passed=0
failed=0
names=()
flow_failed=""
logs=build/ci
mkdir -p "$logs" build/signoff

count() {
  local name=$1 status=$2 seconds=$3
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $name passed in $seconds s"
  else
    failed=$((failed + 1))
    names+=("$name")
    echo "=== $name FAILED in $seconds s"
  fi
}

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name: $*"
  "$@"
  count "$name" $? $(( $(date +%s) - start ))
}

# A flow step after a failed one is not run, and counts as failed, because make
# would start the failed stage again.
flow_step() {
  local name=$1
  if [ -n "$flow_failed" ]; then
    echo "=== $name: not run, $flow_failed failed"
    count "$name" 1 0
    return
  fi
  local before=$failed
  step "$@"
  [ "$failed" -eq "$before" ] || flow_failed=$name
}

# steps beside the flow, each with its log and its own wall time
declare -A pids
start_beside() {
  local name=$1
  shift
  echo "=== $name started beside the flow: $*"
  ( start=$(date +%s); "$@"; status=$?; echo "$status $(( $(date +%s) - start ))" > "$logs/$name.status" ) \
    > "$logs/$name.log" 2>&1 &
  pids[$name]=$!
}

finish_beside() {
  local name=$1
  wait "${pids[$name]}"
  echo "=== $name output:"
  cat "$logs/$name.log"
  if [ -s "$logs/$name.status" ]; then
    count "$name" $(cat "$logs/$name.status")
  else
    echo "$name: no exit status"
    count "$name" 1 0
  fi
}

start_beside function signoff run signoff/ccl.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci-function -j "$jobs"
start_beside model-test python3 -m pytest -q model

# flow through global placement and scan stitching
flow_step synth make --no-print-directory synth
start_beside xprop make --no-print-directory xprop-netlist NETLIST=build/ccl/1_2_yosys.v
flow_step floorplan make --no-print-directory floorplan
flow_step global-place make --no-print-directory build/ccl/3_3_place_gp.odb

# checks of the placed database side by side
if [ -z "$flow_failed" ]; then
  start_beside early signoff run signoff/ccl.toml --early build/ccl/3_3_place_gp.odb \
    --out build/signoff/ci-early -j "$jobs"
fi
flow_step place-checks make --no-print-directory ci-place
if [ -n "${pids[early]:-}" ]; then
  finish_beside early
else
  echo "=== early: not run, $flow_failed failed"
  count early 1 0
fi

for name in xprop model-test function; do
  finish_beside "$name"
done

echo "stage times (build/ccl/stage_times.txt):"
cat build/ccl/stage_times.txt 2>/dev/null
echo "failed steps: ${names[*]:-none}"
echo "ci: $passed passed, $failed failed in $(( $(date +%s) - begin )) s"
[ "$failed" -eq 0 ]

#!/bin/sh
# Continuous-integration steps, each judged by its exit code

set -u
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# A step leaves its verdict in a file, so that steps run side by side can be
# counted at the end.
step() {
  name=$1
  shift
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    result=PASS
  else
    result=FAIL
  fi
  echo "$result" > "$logs/$name.result"
  {
    echo "== $name: $*"
    echo "$result $name ($(( $(date +%s) - start )) s), log $logs/$name.log"
    tail -n 15 "$logs/$name.log"
  } > "$logs/$name.summary"
  cat "$logs/$name.summary"
}

# Function checks on four cores, beside the flow on eight
function_checks() {
  # specification's model
  step model make -s model-check
  # sign-off's function checks on the RTL and the bench
  step signoff-function signoff run signoff/shama3df.toml \
    --only ${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage} -j 4 --out build/signoff-ci
  # the model against the RTL at other lane counts
  step lanes sh scripts/lanes_regression.sh
  # every bench run with the monitors bound into units
  step monitors make -s monitors
}
function_checks > "$logs/function.out" 2>&1 &
function_pid=$!

# the flow at full size, through the ECO, as far as it goes
# The later steps depend on the flow's files, so after a failed flow they
# would only run it again: they are counted as failed instead.
step flow make -s ${CI_FLOW_TARGETS:-eco check-floorplan clock-report}
if [ "$result" = PASS ]; then
  step flow-gate make -s flow-gate
  step checks make -s checks
  step early make -s early
  step equivalence make -s equivalence
else
  echo "FAIL flow-gate, checks, early, equivalence: not run after the failed flow"
  for name in flow-gate checks early equivalence; do
    echo FAIL > "$logs/$name.result"
  done
fi

wait "$function_pid"
cat "$logs/function.out"

passed=0
failed=0
for name in model signoff-function lanes monitors flow flow-gate checks early equivalence; do
  if [ "$(cat "$logs/$name.result" 2>/dev/null)" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

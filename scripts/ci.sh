#!/bin/sh
# Continuous-integration steps, each judged by its exit code

set -u
cd "$(dirname "$0")/.."

logs=build/ci
mkdir -p "$logs"
passed=0
failed=0

step() {
  name=$1
  shift
  echo "== $name: $*"
  start=$(date +%s)
  if "$@" > "$logs/$name.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  echo "$result $name ($(( $(date +%s) - start )) s), log $logs/$name.log"
  tail -n 15 "$logs/$name.log"
}

# specification's model
step model make -s model-check

# sign-off's function checks on the RTL and the bench
step signoff-function signoff run signoff/shama3df.toml --only ${CI_SIGNOFF_CHECKS:-lock,design,bench,mutants,coverage} -j 4 --out build/signoff-ci

# the model against the RTL at other lane counts
step lanes sh scripts/lanes_regression.sh

# the flow at full size, as far as it goes
# The later steps depend on the flow's files, so after a failed flow they
# would only run it again: they are counted as failed instead.
step flow make -s ${CI_FLOW_TARGETS:-eco check-floorplan}
if [ "$result" = PASS ]; then
  step flow-gate make -s flow-gate
  step checks make -s checks
  step early make -s early
  step equivalence make -s equivalence
else
  echo "FAIL flow-gate, checks, early, equivalence: not run after the failed flow"
  failed=$((failed + 4))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

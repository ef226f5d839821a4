#!/bin/bash
# Runs the CI steps in two groups side by side, the function checks and the
# flow, and prints one summary line. A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status

run_step() {
  local name="$1"
  shift
  local log="build/ci/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "failed $((SECONDS - start))" > "build/ci/$name.status"
  fi
}

# FUNCTION
function_group() {
  run_step cases bash -c 'python3 model/make_cases.py && git diff --quiet -- tests/cases'
  run_step lane-function signoff run signoff/lane.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-lane
  run_step classifier-function signoff run signoff/classifier.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-classifier
  run_step eco-function bash -c 'make eco-source && signoff run signoff/classifier_eco.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-classifier-eco'
  run_step eco-failing-case make eco-failing-case
  run_step eco-assertion-negative make eco-assertion-negative
  run_step eco2-function bash -c 'make eco2-source && signoff run signoff/classifier_eco2.toml --only lock,design,bench,coverage,mutants -j 6 --out build/ci/signoff-classifier-eco2'
  run_step eco2-failing-case make eco2-failing-case
}

# FLOW THROUGH GLOBAL PLACEMENT
flow_group() {
  run_step lane-flow make ci-flow NUM_CORES=8
  run_step lane-early signoff run signoff/lane.toml --early build/lane/results/sky130hd/lane/base/3_3_place_gp.odb -j 4 --out build/ci/early-lane
  run_step floorplan-negative make check-floorplan-negative NUM_CORES=8
  run_step classifier-synth make synth-classifier NUM_CORES=8
  run_step classifier-early signoff run signoff/classifier.toml --early build/classifier/results/sky130hd/classifier/base/1_2_yosys.v -j 4 --out build/ci/early-classifier
}

function_group &
flow_group &
wait

# SUMMARY
passed=0
failed=0
for name in cases lane-function classifier-function eco-function eco-failing-case eco-assertion-negative \
            eco2-function eco2-failing-case lane-flow lane-early floorplan-negative classifier-synth classifier-early; do
  status="build/ci/$name.status"
  log="build/ci/$name.log"
  if [ -f "$status" ] && [ "$(cut -d' ' -f1 "$status")" = passed ]; then
    passed=$((passed + 1))
    echo "PASS $name in $(cut -d' ' -f2 "$status") s"
  else
    failed=$((failed + 1))
    echo "FAIL $name, last lines of $log:"
    tail -n 30 "$log" 2>/dev/null || echo "(no log)"
  fi
  grep -E "^(SIGNOFF|FIGURE|figures:|PASS |FAIL |fail )" "$log" 2>/dev/null | head -n 30 | sed 's/^/    /'
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

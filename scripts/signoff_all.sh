#!/bin/bash
# A step that cannot run counts as failed.
set -u
cd "$(dirname "$0")/.."
cores="${NUM_CORES:-8}"
out=build/signoff_all
mkdir -p "$out"
rm -f "$out"/*.status

run_step() {
  local name="$1"
  shift
  local log="$out/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.status"
  else
    echo "failed $((SECONDS - start))" > "$out/$name.status"
  fi
}

passed() {
  [ -f "$out/$1.status" ] && [ "$(cut -d' ' -f1 "$out/$1.status")" = passed ]
}

LANE_FINAL=build/lane/results/sky130hd/lane/eco/6_final.odb
TOP_FINAL=build/classifier/results/sky130hd/classifier/eco/6_final.odb

# LANE
# The lane's final layout is its ECO round on the flow's own.
# The flows run at the Makefile's fixed thread count (FLOW_THREADS).
run_step lane-gds make eco-lane NUM_CORES="$cores"
run_step lane-abstract make abstract-lane NUM_CORES="$cores"

# LANE SIGN-OFF AND TOP FLOW
# The lane's run, with the release bars, takes half the cores beside the top's flow, which runs at
# its fixed eight threads. The top's final layout is its ECO round on the
# flow's own.
half=$(( cores > 1 ? cores / 2 : 1 ))
if passed lane-gds; then
  run_step lane-signoff signoff run signoff/lane.toml --release -j "$half" &
fi
if passed lane-abstract; then
  run_step classifier-gds make eco-classifier NUM_CORES="$cores" &
fi
wait

# ECO LAYOUT
# Release 1.1's ECO needs only the released top's final layout, so it runs
# beside the top's sign-off and checks, at its own fixed four threads.
run_step eco-source make eco-source
if passed classifier-gds && passed eco-source; then
  run_step eco-layout make eco-layout NUM_CORES="$cores" &
fi

# TOP SIGN-OFF
# The top's levels check reads the lane's run. It runs on half the cores
# beside the checks below, which need it only for the view SDC check.
signoff_pid=""
if passed classifier-gds; then
  run_step classifier-signoff signoff run signoff/classifier.toml -j "$half" &
  signoff_pid=$!
fi

# OWN CHECKS ON THE FINAL LAYOUTS
if passed lane-gds && passed classifier-gds; then
  run_step scan-shift make scan-shift SCAN_SHIFT_LANE_DB=$LANE_FINAL SCAN_SHIFT_TOP_DB=$TOP_FINAL
  run_step floorplan make check-floorplan
  run_step flat-timing make flat-timing
  run_step clock-report make clock-report
  run_step tap-arrival make tap-arrival TAP_DB=$TOP_FINAL TAP_SPEF=build/classifier/spef/%.spef
  run_step htree-layers make htree-layers
  run_step hold-area make hold-area
  run_step views make views
  [ -n "$signoff_pid" ] && wait "$signoff_pid"
  run_step views-sdc-check make views-sdc-check
fi
run_step four-state make four-state

# RELEASE 1.1
# The functional ECO on the released top: the patched copy, its synthesis,
# the failing case on the released RTL, the ECO on the routed top, its
# sign-off and the project's checks on it.
run_step eco-failing-case make eco-failing-case
wait
run_step eco-rectify-negative make eco-rectify-negative

# RELEASE 1.1.1
# The second functional ECO needs only release 1.1's final top. Release 1.1's
# sign-off and checks and release 1.1.1's layout, sign-off and checks run as
# two groups side by side, each sign-off on half the cores. Release 1.1.1's
# sign-off applies the release bars.
run_step eco2-source make eco2-source
run_step eco2-synth make eco2-synth NUM_CORES="$cores"
run_step eco2-failing-case make eco2-failing-case

release_1_1() {
  if passed eco-layout && passed lane-signoff; then
    run_step eco-signoff signoff run signoff/classifier_eco.toml -j "$half"
  fi
  if passed eco-layout; then
    run_step eco-scan-shift make eco-scan-shift
    run_step eco-floorplan make eco-check-floorplan
    run_step eco-floorplan-negative make eco-check-floorplan-negative
    run_step eco-flat-timing make eco-check-flat-timing
    run_step eco-clock-report make eco-check-clock-report
    run_step eco-tap-arrival make eco-check-tap-arrival
    run_step eco-htree-layers make eco-check-htree-layers
    run_step eco-hold-area make eco-check-hold-area
    run_step eco-views make eco-check-views
  fi
  if passed eco-signoff && passed eco-views; then
    run_step eco-views-sdc-check make eco-check-views-sdc-check
  fi
  run_step eco-four-state make eco-four-state
}

release_1_1_1() {
  if passed eco-layout; then
    run_step eco2-layout make eco2-layout NUM_CORES="$cores"
  fi
  if passed eco2-layout && passed eco2-synth && passed lane-signoff; then
    run_step eco2-signoff signoff run signoff/classifier_eco2.toml --release -j "$half"
  fi
  if passed eco2-layout; then
    run_step eco2-scan-shift make eco2-scan-shift
    run_step eco2-scan-shift-negative make eco2-scan-shift-negative
    run_step eco2-floorplan make eco2-check-floorplan
    run_step eco2-floorplan-negative make eco2-check-floorplan-negative
    run_step eco2-flat-timing make eco2-check-flat-timing
    run_step eco2-flat-timing-negative make eco2-check-flat-timing-negative
    run_step eco2-clock-report make eco2-check-clock-report
    run_step eco2-clock-report-negative make eco2-check-clock-report-negative
    run_step eco2-tap-arrival make eco2-check-tap-arrival
    run_step eco2-tap-arrival-negative make eco2-check-tap-arrival-negative
    run_step eco2-htree-layers make eco2-check-htree-layers
    run_step eco2-htree-layers-negative make eco2-check-htree-layers-negative
    run_step eco2-hold-area make eco2-check-hold-area
    run_step eco2-hold-area-negative make eco2-check-hold-area-negative
    run_step eco2-views make eco2-check-views
  fi
  if passed eco2-signoff && passed eco2-views; then
    run_step eco2-views-sdc-check make eco2-check-views-sdc-check
    run_step eco2-views-sdc-check-negative make eco2-check-views-sdc-check-negative
  fi
  run_step eco2-four-state make eco2-four-state
  run_step eco2-four-state-negative make eco2-four-state-negative
}

release_1_1 &
release_1_1_1 &
wait

# SUMMARY
failed=0
for name in lane-gds lane-abstract lane-signoff classifier-gds classifier-signoff scan-shift floorplan \
            flat-timing clock-report tap-arrival htree-layers hold-area views views-sdc-check four-state \
            eco-source eco-failing-case eco-rectify-negative eco-layout eco-signoff eco-scan-shift eco-floorplan \
            eco-floorplan-negative eco-flat-timing \
            eco-clock-report eco-tap-arrival eco-htree-layers eco-hold-area eco-views eco-views-sdc-check \
            eco-four-state eco2-source eco2-synth eco2-failing-case eco2-layout eco2-signoff eco2-scan-shift eco2-scan-shift-negative \
            eco2-floorplan eco2-floorplan-negative eco2-flat-timing eco2-flat-timing-negative eco2-clock-report \
            eco2-clock-report-negative eco2-tap-arrival eco2-tap-arrival-negative eco2-htree-layers \
            eco2-htree-layers-negative eco2-hold-area eco2-hold-area-negative eco2-views eco2-views-sdc-check \
            eco2-views-sdc-check-negative eco2-four-state eco2-four-state-negative; do
  log="$out/$name.log"
  if passed "$name"; then
    echo "PASS $name in $(cut -d' ' -f2 "$out/$name.status") s"
  else
    failed=$((failed + 1))
    echo "FAIL $name, see $log"
  fi
  grep -E "^(SIGNOFF|FIGURE|PASS |FAIL )" "$log" 2>/dev/null | head -n 20 | sed 's/^/    /'
done
echo "$failed steps failed"
[ "$failed" -eq 0 ]

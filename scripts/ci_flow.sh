#!/usr/bin/env bash
# CI flow: the lane through global placement with its gates, and the top's netlist
set -euo pipefail
cd "$(dirname "$0")/.."

# structure gates only, so the quick global placement serves
export PLACE_MODE=fast

# Four threads a tool, because the bench and the mutants run beside the flow.
flow() {
  make NUM_CORES=4 "$@"
}

lane_logs=build/flow/logs/asap7/wfe_lane/base
lane_results=build/flow/results/asap7/wfe_lane/base
lane_placed=$lane_results/3_4_place_resized.odb
top_netlist=build/flow/synth/wfe.v
failures=()

stage() {
  echo "ci_flow: $1 at $((SECONDS / 60)) min"
}

# a check that can't run fails too
fail() {
  echo "ci_flow: FAIL $1"
  failures+=("$1")
}

# The top's netlist takes seconds, so it is made first and its early run
# goes on beside the lane's placement.
stage "top netlist"
if flow "$PWD/$top_netlist"; then
  stage "signoff --early of wfe on its netlist (in the background)"
  ( signoff run signoff/wfe.toml --early "$top_netlist" -j 2 > build/ci/top_early.log 2>&1
    echo $? > build/ci/top_early.rc ) &
  top_early=$!
else
  fail "top netlist not built"
  top_early=""
fi

stage "lane synthesis to global placement and repair_design"
if ! flow lane-ci-place; then
  echo "ci_flow: FAIL the lane's flow stopped before global placement"
  exit 1
fi

# Constraints as the flow reads them: check_setup clean and every get_* matching.
for sdc in flow/constraints/lane_func.sdc flow/constraints/lane_shift.sdc; do
  stage "constraints $sdc"
  name=$(basename "$sdc" .sdc)
  if ! flow lane-ci-check CHECK_SDC="$sdc"; then
    fail "placed lane with $sdc (see $lane_logs/ci_checks_$name.log)"
  fi
  log="$lane_logs/ci_checks_$name.log"
  if [ ! -f "$log" ] || ! grep -q '^== read_sdc done' "$log"; then
    fail "$sdc was not read"
    continue
  fi
  unmatched=$(sed -n '/^== read_sdc /,/^== read_sdc done/p' "$log" \
    | grep -E '\[WARNING STA-[0-9]+\] .* not found' || true)
  if [ -n "$unmatched" ]; then
    echo "$unmatched"
    fail "$sdc names objects that do not exist"
  fi
done

stage "exceptions carried from synthesis to placement"
if ! flow lane-check-exceptions; then
  fail "timing exceptions changed between synthesis and placement"
fi

stage "signoff --early of wfe_lane on its placed database"
if ! signoff run signoff/wfe_lane.toml --early "$lane_placed" -j 2; then
  fail "signoff run --early, wfe_lane"
fi

stage "floorplan and scan targets of the lane"
if ! flow lane-check-floorplan; then
  fail "check_floorplan of the lane (see $lane_logs/check_floorplan.log)"
fi

# Each gate must also fail on its planted fault.
for target in lane-ci-check-bad lane-check-exceptions-bad lane-check-floorplan-bad; do
  stage "$target"
  if ! flow "$target"; then
    fail "$target: the gate did not fail as expected"
  fi
done

if [ -n "$top_early" ]; then
  stage "waiting for the early run of wfe"
  wait "$top_early" || true
  cat build/ci/top_early.log
  if [ "$(cat build/ci/top_early.rc 2>/dev/null || echo 1)" != 0 ]; then
    fail "signoff run --early, wfe"
  fi
fi

stage "done"
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci_flow: ${#failures[@]} failed"
  exit 1
fi
echo "ci_flow: all passed"

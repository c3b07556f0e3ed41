#!/usr/bin/env bash
# make signoff: the lane, then the top, each to its GDS and its sign-off,
# then our own checks on the final databases. A failing step does not stop
# the ones after it, and the run fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

lane_final=build/flow/results/asap7/wfe_lane/base/6_final.odb
top_final=build/flow/results/asap7/wfe/base/6_final.odb
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
failed=()

step() {
  local name="$1"
  shift
  echo "signoff_levels: $name at $((SECONDS / 60)) min"
  if ! "$@"; then
    echo "signoff_levels: FAIL $name"
    failed+=("$name")
  fi
}

# levels
step "wfe_lane to its GDS and views" make lane-views
step "top floorplan and the lane's feed points" make lane-supply
step "sign-off of wfe_lane" signoff run signoff/wfe_lane.toml "${record[@]}"
step "wfe to its GDS" make final
step "sign-off of wfe" signoff run signoff/wfe.toml "${record[@]}"

# our own checks, each with its planted fault
step "four-state reset" scripts/reset_x_check.sh
step "four-state reset fails on a planted fault" bash -c \
  '! WORK=build/reset_x_bad scripts/reset_x_check.sh "$PWD/tests/cases/reset_x_no_count_reset.patch" && grep -q "^RESET X FAIL" build/reset_x_bad/run.log'
step "lane floorplan and scan" make lane-check-floorplan lane-check-floorplan-bad \
  LANE_CHECK_ODB="$PWD/$lane_final"
step "utilization and SLVT of both levels" make check-utilization check-utilization-bad \
  check-vt check-vt-bad LANE_CHECK_ODB="$PWD/$lane_final" TOP_CHECK_ODB="$PWD/$top_final"
step "top registers against the lane registers" make clock-offset CLOCK_ODB="$PWD/$top_final"
step "flat timing of both levels" make flat-timing
step "top key entry proof" make formal

if [ ${#failed[@]} -gt 0 ]; then
  printf 'signoff_levels: FAIL %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff_levels: all passed"

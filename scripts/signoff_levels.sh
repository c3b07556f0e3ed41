#!/usr/bin/env bash
# make signoff: the lane to its GDS, views and sign-off, then both outlines of
# the top from one synthesised netlist to their GDS and sign-off, then our own
# checks on the final databases. A failing step does not stop the ones after
# it, and the run fails at the end if any step failed.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/signoff_levels
rm -rf "$logs"
mkdir -p "$logs"
results=build/flow/results/asap7
lane_final=$results/wfe_lane/vt/6_final.odb
lane_placed=$results/wfe_lane/base/3_place.odb
base_final=$results/wfe/eco/6_final.odb
cut_final=$results/wfe/cut_eco/6_final.odb
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
failed=()

# Thread counts are fixed, so that a run repeats: the lane alone takes most
# of the machine, and the steps that run side by side share it.
lane_threads=14
side_threads=6

# A step's output goes to its own log, and the end of the log is printed if
# it fails.
run_step() {
  local name="$1" log="$logs/$2.log"
  shift 2
  echo "signoff_levels: $name started at $((SECONDS / 60)) min"
  if "$@" > "$log" 2>&1; then
    echo "signoff_levels: $name passed at $((SECONDS / 60)) min"
    return 0
  fi
  echo "signoff_levels: FAIL $name at $((SECONDS / 60)) min ($log)"
  tail -20 "$log"
  return 1
}

step() {
  run_step "$@" || failed+=("$1")
}

# Steps side by side: each writes its verdict to a file, read after wait.
side() {
  local name="$1" tag="$2"
  ( run_step "$@"; echo $? > "$logs/$tag.rc" ) &
}

collect() {
  local name tag
  while [ $# -gt 0 ]; do
    name="$1" tag="$2"
    shift 2
    [ "$(cat "$logs/$tag.rc" 2>/dev/null)" = 0 ] || failed+=("$name")
  done
}

# the lane
step "wfe_lane to its GDS and views" lane_views make lane-views NUM_CORES=$lane_threads
step "the lane's clock insertion" lane_insertion make lane-insertion
insertion="$(sed -n 's/^LANE INSERTION slow \([0-9.]*\) ps.*/\1/p' \
  build/flow/logs/asap7/wfe_lane/base/lane_insertion_slow.log)"
insertion_fast="$(sed -n 's/^LANE INSERTION fast \([0-9.]*\) ps.*/\1/p' \
  build/flow/logs/asap7/wfe_lane/base/lane_insertion_fast.log)"
if [ -z "$insertion" ] || [ -z "$insertion_fast" ]; then
  echo "signoff_levels: FAIL the lane's clock insertion was not read"
  failed+=("the lane's clock insertion")
  insertion=0
fi
top=(WFE_LANE_INSERTION="$insertion $insertion_fast" NUM_CORES=$side_threads)
# the same settings as one string for the steps that run through bash -c,
# where an unquoted list split the insertion pair into a make target
top_words="WFE_LANE_INSERTION='$insertion $insertion_fast' NUM_CORES=$side_threads"
echo "signoff_levels: lane insertion $insertion ps slow, $insertion_fast ps fast"

# The lane's drop run is fed at the top's via sites, which the base
# outline's floorplan writes; the cut's must be the same. The base is placed
# before the cut, which stitches its chains in the base's order.
step "top floorplans, the lane's feed points and the base's placement" floorplans \
  bash -c "make lane-supply $top_words && make floorplan WFE_OUTLINE=cut $top_words \
    && cmp $results/wfe/base/wfe_lane_supply_sites.txt $results/wfe/cut/wfe_lane_supply_sites.txt \
    && make place NUM_CORES=$lane_threads WFE_LANE_INSERTION='$insertion $insertion_fast'"

# the lane's sign-off beside both outlines of the top, each to its ECO
side "sign-off of wfe_lane" lane_signoff signoff run signoff/wfe_lane.toml -j 3 "${record[@]}"
side "wfe base outline to its GDS and ECO" base_eco make eco "${top[@]}"
side "wfe cut outline to its GDS and ECO" cut_eco make eco WFE_OUTLINE=cut "${top[@]}"
wait
collect "sign-off of wfe_lane" lane_signoff \
  "wfe base outline to its GDS and ECO" base_eco "wfe cut outline to its GDS and ECO" cut_eco

# both outlines' sign-off and views
side "sign-off of wfe" base_signoff signoff run signoff/wfe.toml -j 6 "${record[@]}"
side "sign-off of wfe_cut" cut_signoff signoff run signoff/wfe_cut.toml -j 6 "${record[@]}"
side "views of both outlines" views \
  bash -c "make views $top_words && make views WFE_OUTLINE=cut $top_words"
wait
collect "sign-off of wfe" base_signoff "sign-off of wfe_cut" cut_signoff \
  "views of both outlines" views

# our own checks, each with its planted fault
step "pins of the two outlines" compare_outlines make compare-outlines compare-outlines-bad
step "four-state reset" reset_x scripts/reset_x_check.sh
step "four-state reset fails on a planted fault" reset_x_bad bash -c \
  '! WORK=build/reset_x_bad scripts/reset_x_check.sh "$PWD/tests/cases/reset_x_no_count_reset.patch" && grep -q "^RESET X FAIL" build/reset_x_bad/run.log'
step "lane clock gate and its planted faults" lane_gate make lane-gate
step "scan shift through both levels, base outline, and its planted faults" scan_sim \
  make scan-sim scan-sim-bad
# The floorplan's figure is the placed lane's: on the final database the
# fill counts as cells, and release-2 read 96.4% against 55.9%.
step "lane floorplan and scan" lane_floorplan make lane-check-floorplan lane-check-floorplan-bad \
  LANE_CHECK_ODB="$PWD/$lane_placed"
step "utilization and SLVT of both levels, base outline" utilization_base \
  make check-utilization check-utilization-bad check-vt check-vt-bad \
  LANE_CHECK_ODB="$PWD/$lane_final" TOP_CHECK_ODB="$PWD/$base_final"
step "utilization and SLVT of both levels, cut outline" utilization_cut \
  make check-utilization check-vt WFE_OUTLINE=cut LANE_CHECK_ODB="$PWD/$lane_final" \
  TOP_CHECK_ODB="$PWD/$cut_final"
step "buffers at the north and south ports, base outline" port_buffers_base \
  make check-port-buffers check-port-buffers-bad \
  LANE_CHECK_ODB="$PWD/$lane_final" TOP_CHECK_ODB="$PWD/$base_final"
step "buffers at the north and south ports, cut outline" port_buffers_cut \
  make check-port-buffers LANE_CHECK_ODB="$PWD/$lane_final" TOP_CHECK_ODB="$PWD/$cut_final"
step "top registers against the lane registers, base outline" clock_offset_base \
  make clock-offset CLOCK_ODB="$PWD/$base_final"
step "top registers against the lane registers, cut outline" clock_offset_cut \
  make clock-offset WFE_OUTLINE=cut CLOCK_ODB="$PWD/$cut_final"
# Each flat run goes on after one fails (-k), so that every mode and corner
# gives its figures.
step "flat timing of both levels, base outline, and its planted fault" flat_timing_base \
  make -k flat-timing flat-timing-bad
step "flat timing of both levels, cut outline" flat_timing_cut \
  make -k flat-timing WFE_OUTLINE=cut TOP_SIGNOFF_OUT="$PWD/build/signoff/wfe_cut"
step "top key entry proof" formal make formal
step "oldest_entered proof and its planted change" formal_oldest make formal-oldest-entered

grep -h '^LANE INSERTION\|^CLOCK OFFSET\|^SCAN SIM\|^PASS\|^FAIL\|^FLAT\|^COMPARE\|^north\|^south\|^west\|^east' \
  "$logs"/*.log > "$logs/summary.txt" 2>/dev/null
if [ ${#failed[@]} -gt 0 ]; then
  printf 'signoff_levels: FAIL %s\n' "${failed[@]}"
  exit 1
fi
echo "signoff_levels: all passed"

#!/usr/bin/env bash
# CI flow: synthesis to global placement, then the gates on the placed design
set -euo pipefail
cd "$(dirname "$0")/.."

# structure gates only, so the quick global placement serves
export PLACE_MODE=fast

logs=build/flow/logs/asap7/wfe/base
placed=build/flow/results/asap7/wfe/base/3_4_place_resized.odb
failures=()

stage() {
  echo "ci_flow: $1 at $((SECONDS / 60)) min"
}

# a check that can't run fails too
fail() {
  echo "ci_flow: FAIL $1"
  failures+=("$1")
}

stage "synthesis to global placement and repair_design"
if ! make ci-place; then
  echo "ci_flow: FAIL the flow stopped before global placement"
  exit 1
fi

# Constraints as the flow reads them: check_setup clean and every get_* matching.
for sdc in flow/constraints/func.sdc flow/constraints/shift.sdc; do
  stage "constraints $sdc"
  name=$(basename "$sdc" .sdc)
  if ! make ci-check CHECK_SDC="$sdc"; then
    fail "placed design with $sdc (see $logs/ci_checks_$name.log)"
  fi
  log="$logs/ci_checks_$name.log"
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

# The timing exceptions must reach placement as synthesis wrote them. An
# exception that loses an end to a rebuilt instance covers every path from the
# other end, and the tools say nothing.
stage "exceptions carried through"
exceptions() {
  awk '/^set_(max_delay|min_delay|false_path|multicycle_path)/ {keep = 1}
       keep {print} keep && !/\\$/ {keep = 0}' "$1"
}
results=build/flow/results/asap7/wfe/base
if [ ! -f "$results/1_synth.sdc" ] || [ ! -f "$results/2_floorplan.sdc" ]; then
  fail "flow SDC files missing"
elif ! diff <(exceptions "$results/1_synth.sdc") \
    <(exceptions "$results/2_floorplan.sdc") > /dev/null; then
  diff <(exceptions "$results/1_synth.sdc") <(exceptions "$results/2_floorplan.sdc") | head -20
  fail "timing exceptions changed between synthesis and placement"
fi

if [ -f signoff/wfe.toml ]; then
  stage "signoff --early"
  if ! signoff run signoff/wfe.toml --early "$placed" -j 4; then
    fail "signoff run --early"
  fi
fi

stage "floorplan and scan targets"
if ! make check-floorplan; then
  fail "check_floorplan (see $logs/check_floorplan.log)"
fi

stage "done"
if [ ${#failures[@]} -gt 0 ]; then
  echo "ci_flow: ${#failures[@]} failed"
  exit 1
fi
echo "ci_flow: all passed"

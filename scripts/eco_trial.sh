#!/bin/bash
# The ECO stage on the flow's small example design, routed without repair
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${ECO_TRIAL_WORK:-$root/build/eco_trial}
config=$root/tests/cases/eco_trial/config.mk
orfs=(make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES=2)
results=$work/results/asap7/gcd

rm -rf "$work"
"${orfs[@]}" finish > "$work.build.log" 2>&1

WFE_ECO_RESULTS=$results/eco WFE_ECO_SETUP=1 WFE_ECO_HOLD=1 \
  WFE_CTS_SDC=$root/tests/cases/eco_trial/constraint.sdc \
  "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco.tcl" RUN_LOG_NAME_STEM=7_eco > "$work.eco.log" 2>&1
cp "$results/base/6_final.sdc" "$results/eco/6_1_fill.sdc"
cp "$results/base/6_final.sdc" "$results/eco/6_final.sdc"
"${orfs[@]}" FLOW_VARIANT=eco do-6_report do-gds > "$work.final.log" 2>&1

grep -E '^Timing|^worst slack|^tns|FLW-024|DRT-0199' "$work.eco.log"
test -s "$results/eco/6_final.gds"
echo "ECO trial: GDS written"

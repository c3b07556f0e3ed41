#!/usr/bin/env bash
# Equivalence of the frame unit with its copy whose top end-window key entry
# also takes the shift of a one-row step. A patch (for patch -p1) given as the
# argument replaces that change, to show that the check can fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${WORK:-$root/build/formal_key_entry}"
rm -rf "$work"
mkdir -p "$work/mutant/rtl"

cp "$root/rtl/wfe_pkg.sv" "$root/rtl/wfe_lane_frame.sv" "$root/formal/top_key_entry.sby" "$work/"
cp "$root/rtl/wfe_lane_frame.sv" "$work/mutant/rtl/"
enable="if (5'(j) + advance < 5'(WINDOW)) begin"
if [ -n "${1:-}" ]; then
  (cd "$work/mutant" && patch -p1 --quiet < "$1")
else
  [ "$(grep -cF "$enable" "$work/mutant/rtl/wfe_lane_frame.sv")" -eq 1 ] \
    || { echo "FORMAL FAIL: the key write enable is not in rtl/wfe_lane_frame.sv"; exit 1; }
  sed -i "s/if (5'(j) + advance < 5'(WINDOW)) begin/if (5'(j == WINDOW - 1 ? j - 1 : j) + advance < 5'(WINDOW)) begin/" \
    "$work/mutant/rtl/wfe_lane_frame.sv"
fi
sed 's/^module wfe_lane_frame$/module wfe_lane_frame_mutant/' "$work/mutant/rtl/wfe_lane_frame.sv" \
  > "$work/wfe_lane_frame_mutant.sv"
cmp -s "$work/wfe_lane_frame.sv" "$work/wfe_lane_frame_mutant.sv" \
  && { echo "FORMAL FAIL: the copy is not changed"; exit 1; }
python3 "$root/formal/top_key_entry_miter.py" "$root/rtl/wfe_lane_frame.sv" "$work/top_key_entry_miter.sv"

# An undecided proof or a time-out fails like a counterexample.
status=0
(cd "$work" && timeout 1800 sby -f top_key_entry.sby > sby.log 2>&1) || status=$?
tail -4 "$work/sby.log"
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$work/sby.log"; then
  echo "FORMAL FAIL: sby ended with $status"
  exit 1
fi

# A proof with an assertion optimized away would pass too easily, so every
# assertion line of the miter must keep its check cell in the model.
checked=$(grep -B1 'attribute \\hdlname "_witness_ check' "$work/top_key_entry/model/design.il" \
  | sed -n 's/.*top_key_entry_miter\.sv:\([0-9]*\)\..*/\1/p' | sort -u)
for line in $(grep -n "assert (" "$work/top_key_entry_miter.sv" | cut -d: -f1); do
  grep -qx "$line" <<< "$checked" \
    || { echo "FORMAL FAIL: the assertion on line $line of the miter is not in the model"; exit 1; }
done
echo "FORMAL PASS"

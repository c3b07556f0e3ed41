#!/usr/bin/env bash
# Equivalence of the frame unit with its version at an earlier commit (the
# first argument): every output and every register of that version equal in
# every cycle after a reset. A patch (for patch -p1) given as the second
# argument is applied to the current unit, to show that the check can fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
base="${1:?usage: formal_frame_equiv.sh COMMIT [patch]}"
work="${WORK:-$root/build/formal_frame_equiv}"
rm -rf "$work"
mkdir -p "$work/current/rtl"

# both versions, on one package
git -C "$root" show "$base:rtl/wfe_pkg.sv" > "$work/wfe_pkg_base.sv" \
  || { echo "FORMAL FAIL: no rtl/wfe_pkg.sv at $base"; exit 1; }
cmp -s "$work/wfe_pkg_base.sv" "$root/rtl/wfe_pkg.sv" \
  || { echo "FORMAL FAIL: rtl/wfe_pkg.sv differs from $base"; exit 1; }
git -C "$root" show "$base:rtl/wfe_lane_frame.sv" > "$work/wfe_lane_frame_base.sv" \
  || { echo "FORMAL FAIL: no frame unit at $base"; exit 1; }
cp "$root/rtl/wfe_pkg.sv" "$root/formal/frame_equiv.ys" "$work/"
cp "$root/rtl/wfe_lane_frame.sv" "$work/current/rtl/"
if [ -n "${2:-}" ]; then
  (cd "$work/current" && patch -p1 --quiet < "$2")
  ! cmp -s "$root/rtl/wfe_lane_frame.sv" "$work/current/rtl/wfe_lane_frame.sv" \
    || { echo "FORMAL FAIL: the patch changed nothing"; exit 1; }
fi
python3 "$root/formal/frame_equiv.py" "$work/wfe_lane_frame_base.sv" "$work/current/rtl/wfe_lane_frame.sv" \
  "$work/gold.sv" "$work/gate.sv"

# A failed pass, an unproven signal or a time-out fails the check.
status=0
(cd "$work" && timeout "${FORMAL_TIMEOUT:-3600}" yosys -q -l yosys.log frame_equiv.ys > /dev/null 2>&1) || status=$?
grep -E "Of those cells|SAT proof finished" "$work/yosys.log" || true
if [ "$status" -ne 0 ] \
   || ! grep -qE "Of those cells [0-9]+ are proven and 0 are unproven" "$work/yosys.log" \
   || ! grep -q "SAT proof finished - no model found: SUCCESS!" "$work/yosys.log"; then
  echo "FORMAL FAIL: yosys ended with $status"
  exit 1
fi

# A signal that equiv_make left unmatched is not compared, so every output,
# every register and every stated relation must have been matched.
while read -r name; do
  grep -qE "^Presumably equivalent wires: $name(\[[0-9]+\])?_gold \(" "$work/yosys.log" \
    || { echo "FORMAL FAIL: $name was not matched"; exit 1; }
done < "$work/matched.txt"
echo "FORMAL PASS"

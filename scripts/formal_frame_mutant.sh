#!/usr/bin/env bash
# Equivalence of the frame unit with a copy that carries one of sign-off's
# mutants, named as the first argument. A patch (for patch -p1) given as the
# second argument replaces the mutant, to show that the check can fail.
#   oldest_entered: bit 4 of the 12-bit 'guard - row_number' stuck at 0 in
#     oldest_entered's sign test, proved by k-induction over two cycles in
#     7 to 8 minutes of Yices on one core (run mutants-5)
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
mutant="${1:?usage: formal_frame_mutant.sh oldest_entered [patch]}"
work="${WORK:-$root/build/formal_$mutant}"
rtl="$root/rtl/wfe_lane_frame.sv"
rm -rf "$work"
mkdir -p "$work/mutant/rtl"

# the mutated text and the RTL it stands for
case "$mutant" in
  oldest_entered)
    original='&& $signed(guard - row_number) >= 0 &&'
    changed="&& \$signed((guard - row_number) & ~ROW_BITS'(16)) >= 0 &&"
    # the compare's operand is 12 bits wide, so bit 4 is its value 16
    grep -qx '  localparam int ROW_BITS = 12;' "$root/rtl/wfe_pkg.sv" \
      && grep -qx '  logic \[ROW_BITS-1:0\] guard;' "$rtl" \
      && grep -qE '^  input  logic \[ROW_BITS-1:0\] row_number,$' "$rtl" \
      && grep -A1 -xF '  assign oldest_entered = row_starts_at_row && refill_caught_up' "$rtl" \
        | grep -qF -- "$original" \
      || { echo "FORMAL FAIL: oldest_entered is no longer a sign test of two 12-bit rows"; exit 1; }
    ;;
  *)
    echo "FORMAL FAIL: unknown mutant $mutant"
    exit 1
    ;;
esac

cp "$root/rtl/wfe_pkg.sv" "$rtl" "$root/formal/frame_mutant.sby" "$work/"
cp "$rtl" "$work/mutant/rtl/"
[ "$(grep -cF -- "$original" "$rtl")" -eq 1 ] \
  || { echo "FORMAL FAIL: the mutated text is not in rtl/wfe_lane_frame.sv exactly once"; exit 1; }
if [ -n "${2:-}" ]; then
  (cd "$work/mutant" && patch -p1 --quiet < "$2")
else
  ORIGINAL="$original" CHANGED="$changed" perl -0pi -e 's/\Q$ENV{ORIGINAL}\E/$ENV{CHANGED}/' \
    "$work/mutant/rtl/wfe_lane_frame.sv"
  [ "$(grep -cF -- "$changed" "$work/mutant/rtl/wfe_lane_frame.sv")" -eq 1 ] \
    || { echo "FORMAL FAIL: the mutant was not applied"; exit 1; }
fi
sed 's/^module wfe_lane_frame$/module wfe_lane_frame_mutant/' "$work/mutant/rtl/wfe_lane_frame.sv" \
  > "$work/wfe_lane_frame_mutant.sv"
changed_lines=$(diff "$work/wfe_lane_frame.sv" "$work/wfe_lane_frame_mutant.sv" | grep -c '^>' || true)
[ "$changed_lines" -eq 2 ] \
  || { echo "FORMAL FAIL: the copy does not differ in exactly one line besides its name"; exit 1; }
python3 "$root/formal/frame_miter.py" "$rtl" "$work/frame_miter.sv"

# An undecided proof or a time-out fails like a counterexample.
status=0
(cd "$work" && timeout "${FORMAL_TIMEOUT:-1800}" sby -f frame_mutant.sby > sby.log 2>&1) || status=$?
tail -4 "$work/sby.log"
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$work/sby.log"; then
  echo "FORMAL FAIL: sby ended with $status"
  exit 1
fi

# A proof with an assertion optimized away would pass too easily, so every
# assertion line of the miter must keep its check cell in the model.
checked=$(grep -B1 'attribute \\hdlname "_witness_ check' "$work/frame_mutant/model/design.il" \
  | sed -n 's/.*frame_miter\.sv:\([0-9]*\)\..*/\1/p' | sort -u)
for line in $(grep -n "assert (" "$work/frame_miter.sv" | cut -d: -f1); do
  grep -qx "$line" <<< "$checked" \
    || { echo "FORMAL FAIL: the assertion on line $line of the miter is not in the model"; exit 1; }
done
echo "FORMAL PASS"

#!/usr/bin/env bash
# Lane clock gate check in Icarus. An optional patch (for patch -p1) is
# applied to a copy of the RTL first, to show that the check can fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${WORK:-$root/build/lane_gate}"
rm -rf "$work"
mkdir -p "$work"
cp -r "$root/rtl" "$work/rtl"
if [ -n "${1:-}" ]; then
  (cd "$work" && patch -p1 --quiet < "$1")
fi
files=("$work/rtl/wfe_pkg.sv")
for file in "$work"/rtl/*.sv; do
  [ "$file" = "$work/rtl/wfe_pkg.sv" ] || files+=("$file")
done
iverilog -g2012 -o "$work/lane_gate.vvp" -s wfe_lane_gate_tb "${files[@]}" "$root"/sim/*.v \
  "$root/tests/lane_gate/wfe_lane_gate_tb.sv" 2> "$work/compile.log" || { cat "$work/compile.log"; exit 1; }
vvp -n "$work/lane_gate.vvp" > "$work/run.log" 2>&1 || true
tail -6 "$work/run.log"
grep -q "^LANE GATE PASS$" "$work/run.log"

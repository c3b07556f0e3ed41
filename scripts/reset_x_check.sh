#!/usr/bin/env bash
# Four-state reset check in Icarus. An optional patch (for patch -p1) is
# applied to a copy of the RTL first, to show that the check can fail.
set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
work="${WORK:-$root/build/reset_x}"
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
iverilog -g2012 -o "$work/reset_x.vvp" -s wfe_reset_x_tb "${files[@]}" "$root"/sim/*.v \
  "$root/tests/reset_x/wfe_reset_x_tb.sv" 2> "$work/compile.log" || { cat "$work/compile.log"; exit 1; }
vvp -n "$work/reset_x.vvp" > "$work/run.log" 2>&1 || true
tail -3 "$work/run.log"
grep -q "^RESET X PASS$" "$work/run.log"

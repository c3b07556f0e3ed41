#!/usr/bin/env bash
# Timing exceptions of the synthesis SDC against those of a later stage
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SYNTH_SDC LATER_SDC"
  exit 2
fi
synth=$1
later=$2

for sdc in "$synth" "$later"; do
  if [ ! -s "$sdc" ]; then
    echo "FAIL exceptions: no SDC $(basename "$sdc")"
    exit 1
  fi
done

# one exception a line, continuations joined
exceptions() {
  awk '/^set_(max_delay|min_delay|false_path|multicycle_path)/ {line = ""; keep = 1}
       keep {text = $0; sub(/\\$/, "", text); gsub(/^ +| +$/, "", text)
             line = line (line == "" ? "" : " ") text}
       keep && !/\\$/ {print line; keep = 0}' "$1" | LC_ALL=C sort
}

before=$(exceptions "$synth")
after=$(exceptions "$later")
count=$(printf '%s' "$before" | grep -c . || true)
echo "exceptions: $count in $(basename "$synth"), $(printf '%s' "$after" | grep -c . || true) in $(basename "$later")"

# Both levels' constraints bound the scan enable, so an SDC without an
# exception was not read as written.
if [ "$count" -eq 0 ]; then
  echo "FAIL exceptions: none found in $(basename "$synth")"
  exit 1
fi

# An exception that loses an end to a renamed instance covers every path
# from its other end, and the tools say nothing, so any change fails.
lost=$(LC_ALL=C comm -23 <(printf '%s\n' "$before") <(printf '%s\n' "$after") | grep . || true)
added=$(LC_ALL=C comm -13 <(printf '%s\n' "$before") <(printf '%s\n' "$after") | grep . || true)
if [ -n "$lost" ] || [ -n "$added" ]; then
  [ -n "$lost" ] && printf '%s\n' "$lost" | sed "s/^/FAIL only in $(basename "$synth"): /"
  [ -n "$added" ] && printf '%s\n' "$added" | sed "s/^/FAIL only in $(basename "$later"): /"
  exit 1
fi
echo "PASS exceptions: $count carried unchanged"

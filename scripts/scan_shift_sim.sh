#!/usr/bin/env bash
# Scan shift simulation of both levels: scripts/scan_shift_sim.sh [TOP_DATABASE [LANE_DATABASE]]
set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
results="$root/build/flow/results/asap7"
top_odb="${1:-${SCAN_TOP_ODB:-$results/wfe/eco/6_final.odb}}"
lane_odb="${2:-${SCAN_LANE_ODB:-$results/wfe_lane/vt/6_final.odb}}"
work="${SCAN_WORK:-$root/build/scan_shift}"
threads="${SCAN_THREADS:-3}"
flow_home="${FLOW_HOME:-/opt/orfs/flow}"
liberty="$flow_home/platforms/asap7/lib/NLDM"

fail() {
  echo "FAIL $*"
  echo "SCAN SIM FAIL"
  exit 1
}

# A step runs under a time limit, and its time and peak memory go to the log.
step() {
  local name="$1" limit="$2"
  shift 2
  local started=$SECONDS
  /usr/bin/time -o "$work/$name.time" -f "%e %M" timeout "$limit" "$@" > "$work/$name.log" 2>&1
  local status=$?
  read -r seconds memory < <(tail -1 "$work/$name.time") || true
  printf 'step %s: %s s, peak %.1f GB, exit %s\n' "$name" "$((SECONDS - started))" \
    "$(echo "${memory:-0} / 1048576" | bc -l)" "$status"
  if [ "$status" -eq 124 ]; then
    fail "$name timed out after $limit s"
  elif [ "$status" -ne 0 ]; then
    tail -20 "$work/$name.log"
    fail "$name exited with $status"
  fi
}

[ -r "$top_odb" ] || fail "top database $top_odb cannot be read"
[ -r "$lane_odb" ] || fail "lane database $lane_odb cannot be read"
simulator="${SCAN_SIMULATOR:-verilator}"
tools=(openroad yosys bc verilator)
[ "$simulator" = icarus ] && tools=(openroad yosys bc iverilog vvp)
for tool in "${tools[@]}"; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
rm -rf "$work"
mkdir -p "$work"
echo "top database $top_odb"
echo "lane database $lane_odb"

# netlists of both levels, flop counts and chain traces
WFE_ODB="$lane_odb" WFE_NETLIST="$work/wfe_lane.v" \
  step lane_netlist "${SCAN_NETLIST_TIMEOUT:-900}" \
  openroad -exit -no_init -threads "$threads" "$root/scripts/write_netlist.tcl"
WFE_ODB="$top_odb" WFE_NETLIST="$work/wfe.v" WFE_LANE_ODB="$lane_odb" WFE_CHAINS="$work/chains.txt" \
  step netlist "${SCAN_NETLIST_TIMEOUT:-900}" \
  openroad -exit -no_init -threads "$threads" "$root/scripts/write_netlist.tcl"
[ -s "$work/wfe.v" ] && [ -s "$work/wfe_lane.v" ] && [ -s "$work/chains.txt" ] \
  || fail "no netlist or chain counts written"
grep -q '^module wfe ' "$work/wfe.v" || fail "top netlist has no module wfe"
grep -q '^module wfe_lane ' "$work/wfe_lane.v" || fail "lane netlist has no module wfe_lane"
grep -q '^module wfe_lane ' "$work/wfe.v" && fail "top netlist defines wfe_lane itself"

# Cell models from the Liberty files: every cell of the netlist is a gate,
# flop or tie cell there. The clock gates have no function in Liberty, so
# their model comes from sim/ with the macros.
libraries=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT RVT SLVT; do
    file=$(ls "$liberty"/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$file" ] || fail "no Liberty file for $group $vt in $liberty"
    libraries+=("read_liberty -ignore_miss_func $file;")
  done
done
step cells "${SCAN_CELLS_TIMEOUT:-600}" \
  yosys -q -p "${libraries[*]} opt_clean; write_verilog -noattr $work/cells.v"
used_cells() {
  comm -23 \
    <(grep -ohE '^ [A-Za-z_][A-Za-z0-9_]* ' "$work/wfe.v" "$work/wfe_lane.v" | tr -d ' ' \
      | grep -vxE 'input|output|wire|assign' | sort -u) \
    <(grep -ohE '^module [A-Za-z_][A-Za-z0-9_]*' "$work/cells.v" "$work/gates.v" "$root"/sim/*.v \
      "$work/wfe_lane.v" | cut -d' ' -f2 | sort -u)
}

# Repair swaps clock gates to other sizes and thresholds. They all share one
# function and one set of pins, so each takes the model of ICGx1_ASAP7_75t_R.
: > "$work/gates.v"
for gate in $(used_cells | grep -xE 'ICGx[0-9]+_ASAP7_75t_(L|R|SL)'); do
  sed "s/\bICGx1_ASAP7_75t_R\b/$gate/" "$root/sim/ICGx1_ASAP7_75t_R.v" >> "$work/gates.v"
done
missing=$(used_cells)
[ -z "$missing" ] || fail "no model for" $missing

# expected lengths and inversions per chain
plusargs=("+window=0")
longest=0
for chain in 0 1 2 3 4 5 6 7 8; do
  expected=$(awk -v c="$chain" '$1 == "expected" && $2 == c { print $3 }' "$work/chains.txt")
  trace=$(awk -v c="$chain" '$1 == "trace" && $2 == c' "$work/chains.txt")
  [ -n "$expected" ] && [ -n "$trace" ] || fail "chain $chain missing from $work/chains.txt"
  inversions=$(echo "$trace" | awk '{ print $6 }')
  source=$(echo "$trace" | sed 's/.* from {\(.*\)}$/\1/')
  if [ "$source" != "scan_in[$chain]" ]; then
    echo "FAIL chain $chain: the netlist trace from scan_out[$chain] ends at $source after $(echo "$trace" | awk '{ print $4 }') flops"
    inversions=-1
    traced_badly=1
  else
    # A lockup latch is transparent for half a cycle and adds no shift
    # cycle, so the simulation cannot see one missing.
    latches=$(echo "$trace" | awk '{ print $8 }')
    wanted=$([ "$chain" -eq 0 ] && echo 1 || echo 0)
    if [ "$latches" != "$wanted" ]; then
      echo "FAIL chain $chain: $latches lockup latches in the netlist trace, $wanted expected"
      traced_badly=1
    fi
  fi
  plusargs+=("+expected_$chain=$expected" "+inversions_$chain=$inversions")
  [ "$expected" -gt "$longest" ] && longest=$expected
done
unclocked=$(awk '$1 == "flops" && $2 == "unclocked" { print $3 }' "$work/chains.txt")
[ "${unclocked:-1}" -eq 0 ] || echo "FAIL $unclocked scan flops have no clock from clk or pclk"
grep '^flops' "$work/chains.txt"

# A window of twice the longest expected chain lets a chain that runs into
# another one still be measured.
plusargs[0]="+window=$((2 * longest + 64))"
sources=("$work/cells.v" "$work/gates.v" "$root"/sim/*.v "$work/wfe_lane.v" "$work/wfe.v"
  "$root/tests/scan/wfe_scan_tb.sv")

# Icarus keeps unknowns, so one run from an unknown start judges them.
# It takes about 0.16 s a shift cycle here, against 0.4 ms in Verilator.
if [ "$simulator" = icarus ]; then
  step build "${SCAN_BUILD_TIMEOUT:-1800}" \
    iverilog -g2012 -o "$work/scan.vvp" -s wfe_scan_tb "${sources[@]}"
  step run_x "${SCAN_RUN_TIMEOUT:-14400}" vvp -n "$work/scan.vvp" "${plusargs[@]}"
  grep -v '^signature' "$work/run_x.log"
  grep -q '^SCAN SHIFT PASS' "$work/run_x.log" || run_failed=1
else
  step build "${SCAN_BUILD_TIMEOUT:-5400}" \
    verilator --binary --timing --top-module wfe_scan_tb -Mdir "$work/obj" --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
      --x-assign unique --x-initial unique -j "$threads" "${sources[@]}"
  [ -x "$work/obj/Vwfe_scan_tb" ] || fail "no simulation binary built"

  # Two runs, from all zeros and from all ones. A Verilator model has no
  # unknown value, so a scan_out that differs between them stands for one.
  for start in 0 1; do
    step "run_$start" "${SCAN_RUN_TIMEOUT:-3600}" \
      "$work/obj/Vwfe_scan_tb" "${plusargs[@]}" "+verilator+rand+reset+$start"
    grep -v '^- \|^signature' "$work/run_$start.log"
    grep -q '^SCAN SHIFT PASS' "$work/run_$start.log" || run_failed=1
  done
  for chain in 0 1 2 3 4 5 6 7 8; do
    first=$(awk -v c="$chain" '$1 == "signature" && $2 == c { print $3 }' "$work/run_0.log")
    second=$(awk -v c="$chain" '$1 == "signature" && $2 == c { print $3 }' "$work/run_1.log")
    if [ -z "$first" ] || [ -z "$second" ]; then
      echo "FAIL chain $chain: no signature in a run"
      run_failed=1
    elif [ "$first" != "$second" ]; then
      echo "FAIL chain $chain: scan_out after the flush depends on the initial state (unknown)"
      run_failed=1
    fi
  done
fi

# lengths against the counts, -1 where no single walking 1 came out
runs=("$work"/run_*.log)
printf 'lengths: chain, expected, measured in %s\n' "$(basename -a "${runs[@]}" | tr '\n' ' ')"
for chain in 0 1 2 3 4 5 6 7 8; do
  expected=$(awk -v c="$chain" '$1 == "expected" && $2 == c { print $3 }' "$work/chains.txt")
  measured=$(awk -v c="$chain:" '$1 == "chain" && $2 == c && $3 == "measured" { sub(",", "", $4); print $4 }' \
    "${runs[@]}" | tr '\n' ' ')
  printf '  %s %6s   %s\n' "$chain" "$expected" "${measured:-none}"
done

if [ -n "${run_failed:-}" ] || [ -n "${traced_badly:-}" ] || [ "${unclocked:-1}" -ne 0 ]; then
  echo "SCAN SIM FAIL"
  exit 1
fi
echo "SCAN SIM PASS"

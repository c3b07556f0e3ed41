# Compass-WFE

Compass-WFE is a four-lane window-function engine for RANGE frames. Each lane
takes rows sorted by partition and order key, keeps the last 512 of them in
three copies of a row buffer, finds every row's frame with a start and an end
pointer, and returns one result per row: SUM, COUNT, MIN or MAX over the frame
and a LEAD or LAG value. Configuration comes over a 32-bit APB on its own
clock. The block is built in ASAP7 at 900 MHz with 24 SRAM macros, in two
levels: the lane, hardened once as `wfe_lane` with its six macros, and the top
`wfe`, which places four copies of that layout beside its own logic at the
west end. The flow is OpenROAD-flow-scripts with our own Tcl hooks.

![Routed block, base outline](runs/wfe_routed.png)

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-8` of
`release-3`): four copies of the routed lane on the south core edge, the
top's logic in the west strip and its clock spine in the north channel,
drawn by `make picture`.

## Status

The block is **not signed off**. Unless a row names another run, every
figure below comes from `release-3` (`runs/release_3.rst`), a `make signoff
RECORD=1` from a clean checkout of `c87c6ae`, stopped during our own
checks after its sign-off of all three levels. Our own checks ran on its
databases from a second checkout of the same commit (run `own-checks-3`). The later commits change the records,
documents and pending rows only. The verdicts:

| level | verdict | what is open |
|---|---|---|
| `wfe_lane` (`lane-signoff-4`) | SIGNOFF OPEN, 22 checks pass | listed: `rate_misses` (bench, coverage, mutants, gatesim) and setup -1.9 ps at SS on 2 endpoints |
| `wfe`, base outline (`top-8`) | SIGNOFF FAIL, 19 checks pass | failed, and listed since the run: the top's VDD drop, 1.03% against 1% (ir), and one pin at 333.8 ps against 320 ps at SS, `u_status1/_72_/B` (electrical); open and listed: `rate_misses` (bench, coverage, mutants, gatesim), the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl) and the port buffer item, both limits of the command, and the lane not PASS (levels) |
| `wfe_cut`, cut outline (`cut-4`) | SIGNOFF FAIL, 20 checks pass, `frozen` among them | failed, and listed since the run: the VDD drop, 1.03% (ir); the rest as for the base, all listed |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload` |
| frames of 507 rows or more whose end lies after the current row, frames that end below the floor, and frames on keys in peer groups of 2 to 4 | 2.6 | 0.723 to 2.592 on 6,000-row partitions, **missed**, listed | same RTL | bench `rate_misses`, run `bench-4` at `c87c6ae` |
| cells, lane | 75,000 at most | 42,639 synthesised, 38,793 logic | same lane | `lane-signoff-4` |
| cells, top's own logic | 4,000 at most | 1,533 | 1,533 | `top-8`, `cut-4` |
| die area | 116,800 um2 at most | 116,770 | 113,262 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane -1.9 ps, **missed**; top +129.2 ps | top +63.6 ps | `lane-signoff-4`, `top-8`, `cut-4` |
| hold at SS and FF | 0 | lane +0.7 ps; top +23.4 ps | top +12.6 ps | as above |
| flat timing of both levels | 0 | setup -1.9 ps (the lane's own miss); hold -14.6 ps at FF in func, a chain input of lane 2, and -1.8 ps at FF in shift, **missed** | setup -1.9 ps; hold -33.1 ps at SS and -29.3 ps at FF in func, skid registers of lanes 2 and 1, and -17.4 ps at FF in shift, **missed** | `make flat-timing`, `own-checks-3` |
| clock slew at TT | 60 ps | lane 52.4 ps; top 23.5 ps | 27.2 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 14.0 ps | same lane | `lane-signoff-4` |
| top registers against the lane registers | 55.6 ps (20 aimed) | 56.1 ps SS, **missed**; 35.6 ps FF (estimated wires) | 34.3 ps SS, 45.3 ps FF (estimated wires) | `make clock-offset`, `own-checks-3` |
| slew at SS | 320 ps | lane passes; top one pin at 333.8 ps, **missed**, listed | pass | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.80% (estimate); top 1.03% VDD, **missed**, listed (estimate) | 1.03% VDD, **missed**, listed (estimate) | sign-off `ir` |
| power at TT | | 39.59 mW a lane (estimate); 158.8 mW the block (estimate) | 158.7 mW (estimate) | sign-off `power` |
| utilization of both levels over the core | 56% at most after the cut | 54.4% | 56.1%, **missed** | `make check-utilization`, `own-checks-3` |
| SLVT share | 32% at most | 16.90% | 16.92% | `make check-vt`, `own-checks-3` |
| routing, DRC, LVS | no violation | pass at both levels | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | north lowered by exactly 4.590 um, 0.000 um worst difference on every edge | `make compare-outlines`, `own-checks-3` |
| scan shift | every chain at its length | all nine chains (4,375, 4,245 (seven) and 343 flops), from both initial states | same netlist | `make scan-sim`, `own-checks-3` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30, 18 of 20 | same RTL | CI's copy at `ac4b81e` |

Figures that rest on the SRAMs' typical-only views (power, drop, paths
through the macros) are estimates.

Open:

- Throughput on keys in peer groups of 2 to 4 equal keys, listed with the
  long frames in `rate_misses`. A mend in the frame unit (`302af55`) met
  2.6 on every such segment but 127 PRECEDING in fours (2.594 on 6,000
  rows), but it added 142 um2 of cells to the placed lane. That took the
  lane's placed utilization to 57.60% against its floorplan target of 55.9%
  +/- 1.7 and would take the cut past 56%, so the layout does not carry it
  (`c87c6ae`).
- The cut outline fills 56.1% of its core, against 56% at most. The lane
  copies hold 7,884 um2 of cells each and the top 552 um2, about 0.26
  points more than release-2's 55.8% in all.
- Lane setup -1.9 ps at SS on two endpoints, `u_frame.group_aggregate_n[0]`
  into `u_back.group_total[21]`. The lane's routed ECO diverges, and the
  lane was not laid out again for these 2 ps.
- The base's top registers sit 56.1 ps after the lane registers at SS, over
  the 55.6 ps bound (placement-estimated wires). The tail's balancing step
  added one delay buffer when the tail was 20.3 ps short, and that buffer
  took it 52.8 ps past its target (`FLW-0212`: 713.3 ps before, 786.4 ps
  after, target 733.6 ps). The step's trial buffer needs to be dropped when
  it overshoots by more than the shortfall; `flow/clock.tcl` has not been
  changed.
- The top's drop check runs now that the locked limits leave the SRAMs'
  power to the lane, and reads 1.03% on VDD in both outlines, against 1%,
  at lane 2 (an estimate on the SRAMs' typical-only views). The base also
  has one pin over the slew limit, `u_status1/_72_/B` at 333.8 ps at SS.
  Both are listed; neither cause has been traced.
- Flat timing misses hold at the lane inputs in both outlines, where
  sign-off over the lane's timing model passes; the difference between the
  model and the flat run is not traced (`own:flat-timing`).
- The top's ECO session does not apply `DONT_USE_CELLS`, and `make
  clock-offset` estimates the clock wires from placement.
- Limits of the `signoff` command (`tool:` rows): `[[inserted]]` cannot
  name the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl), and the
  port buffer item cannot see the lane's buffers (`make
  check-port-buffers` stands in and passes on both outlines).
- An event taken less than 12 `pclk` cycles before `rst_n` falls may be
  dropped (specification, "Resets").
- The testbench's scoreboard does not model the two configuration slots in
  random traffic. It accepts any set between the oldest possible and the
  newest, so a lane that keeps an older set for whole partitions after
  CONTROL reads 0 passes there. The slot race has a directed test in the
  `commit` runs.
- The history of the flat block, the size rounds and the closure runs is in
  `runs/` (`runs/table.csv` and the records).

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices, GNU make, bash, Python 3.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks; coverage and mutants on a copy whose bench leaves out the listed `rate_misses`; the four-state reset check, the lane gate check and the proof of the top key entry, each with its planted faults; `scripts/ci_flow.sh` (the lane through global placement with its gates, `signoff run --early` of both levels, the lane's floorplan and scan check) |
| `make lane-synth` ... `make lane-grt`, `make lane-route`, `make lane-final` | the lane's stages; each restarts from the database of the one before, and reruns when the content of its inputs changes |
| `make lane-views`, `make lane-insertion`, `make lane-supply` | the lane's abstract, netlists, GDS and timing models (slow, fast, typical; one corner a session); its registers' clock arrival for the top's tree; its drop run's feed points from the top's floorplan |
| `make synth` ... `make final`, `make eco` | the top's stages over four copies of the lane's views (`WFE_LANE_VIEWS` can name another folder); `WFE_OUTLINE=cut` builds the cut outline from the base's netlist and chain order |
| `make views` | the hand-off views of an outline (`WFE_OUTLINE=base` or `cut`) into `build/views/` |
| `make signoff` | the lane, then both outlines side by side, from a clean checkout to their GDS and sign-off (`signoff/wfe_lane.toml`, `wfe.toml`, `wfe_cut.toml`), then our own checks (`scripts/signoff_levels.sh`) |
| `make compare-outlines`, `make check-port-buffers` | the pins of the two outlines against each other and their pin files; a buffer at every north and south port, the top's or the lane's own; each with a planted fault (`-bad`) |
| `make lane-check-floorplan`, `make check-utilization`, `make check-vt`, `make clock-offset`, `make flat-timing` | our own checks; each has a `-bad` case that must fail |
| `make scan-sim`, `make scan-sim-bad` | scan shift through all nine chains of the top's and the lane's final databases (`SCAN_TOP_ODB`, `SCAN_LANE_ODB`), and the planted faults that it must fail on |
| `make formal` | the proof that the top key entry's write enable mutant is equivalent, and its planted change |
| `make lane-gate` | the lane clock gate against its two rules on the RTL, and the two planted faults that it must fail on |

Make `build/` a link to a folder with room (the flow writes several GB).

Three trial flows stay in the tree but are not part of `make signoff` or CI:
`make lane-eco`, the lane's routed ECO (last run as `lane-eco-2` at
`e31d4b3` and `lane-eco-3` at `3ec8e97`, both diverging in the router),
`scripts/eco_trial.sh`, the top's ECO stage on the flow's small example
design (`eco-trial` at flow `fd5978f`, `runs/eco_trial.rst`), and
`scripts/repair_trial.tcl`, repair on a kept clock tree (`repair-trial-5`
at `5fb8fae`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists what is not met yet |
| `designs/` | the lane's design description for its sign-off |
| `flow/` | the top's ORFS configuration and hooks, `flow/lane/` the lane's, `flow/partition.tcl` the geometry both share, `flow/constraints/` the SDC by level and mode |
| `scripts/` | CI flow, own checks, layout picture, views |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's locked limits |
| `formal/` | the key entry proof |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | the four-state reset and lane gate benches, and the planted faults that checks must catch |

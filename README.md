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

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-13` of
`release-5`): four copies of the routed lane on the south core edge, the
top's logic in the west strip and its clock spine in the north channel,
drawn by `make picture`.

## Status

The block is **not signed off**. Unless a row names another run, every
figure below comes from `release-5` (`runs/release_5.rst`), a `make signoff
RECORD=1` from a clean checkout of `1cca0be`, fast-forwarded to `fd52468`
before the tops' ECO stage (its only flow change is the ECO's wire length,
and no input of an earlier stage differs). Our own checks ran on its
databases from a second checkout at `6d844e1` (run `own-checks-5`), which
counts the kit's hold buffers at lane ports as buffers in `make
check-port-buffers`. The later commits change records, documents and
pending rows only. The verdicts:

| level | verdict | what is open |
|---|---|---|
| `wfe_lane` (`lane-signoff-6`) | SIGNOFF OPEN, 21 checks pass | listed: `rate_misses` (bench, coverage, mutants, gatesim), setup -35.3 ps at SS on 93 endpoints, and 2 pins of one net at 320.1 and 320.0 ps at SS against 320 (electrical) |
| `wfe`, base outline (`top-13`) | SIGNOFF OPEN, 20 checks pass | listed: `rate_misses` (bench, coverage, mutants, gatesim), the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl) and the port buffer item, both limits of the command, and the lane not PASS (levels) |
| `wfe_cut`, cut outline (`cut-6`) | SIGNOFF FAIL, 20 checks pass, `frozen` among them | failed only on the stale pending row of its chain output, which now has +110.2 ps and whose row is removed; the rest as for the base, all listed |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload`, run `bench-7` |
| frames on keys in peer groups of 2 to 4 | 2.6, 0.65 a lane | 2.660 to 4.000 on 20 segments, frames behind, around and ahead of the current row and wider than the ring, from even and odd rows | same RTL | bench `rates`, run `bench-7` |
| frames that end after the current row and 507 rows or more past `lo` (within 4 rows of the reach or past it); frames that start 476 to 496 rows ahead and end 5 to 20 rows short of the reach; frames that start 504 rows or more back (at most 6 rows above the floor, or below it) and end within 46 rows above the floor; frames that end below the floor; frames of 15 rows, and at some places 21 to 27 rows, behind the current row | 2.6 | 0.889 to 2.599 on 6,000-row partitions, **missed**, listed | same RTL | bench `rate_misses`, run `bench-7`; class edges from run `rate-misses-3` |
| cells, lane | 75,000 at most | 43,330 synthesised | same lane | `lane-signoff-6` |
| cells, top's own logic | 4,000 at most | 1,703 | 1,703 | `top-13`, `cut-6` |
| die area | 116,800 um2 at most | 116,770 | 113,262 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane -35.3 ps, **missed**, listed; top +43.5 ps | top +110.2 ps | `lane-signoff-6`, `top-13`, `cut-6` |
| hold at SS and FF | 0 | lane +2.8 ps; top +19.9 ps | top +15.5 ps | as above |
| flat timing of both levels | 0; slew 320 ps | setup -59.0 ps at SS into lane 2 from `out2_ready`, and the lane's own -35.3 ps, **missed**; hold +2.8 ps; slew: the lane's own 2 pins in each copy | setup: the lane's own; hold -8.9 ps at FF into lane 1 from `in1_key[2]`, **missed** | `make flat-timing` in OpenSTA, `own-checks-5` |
| clock slew at TT | 60 ps | lane 53.5 ps; top 25.0 ps | 24.7 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 50.2 ps | same lane | `lane-signoff-6` |
| top registers against the lane registers | 55.6 ps (20 aimed) | -6.8 ps SS, 10.8 ps FF (estimated wires) | 22.2 ps SS, 36.0 ps FF (estimated wires) | `make clock-offset`, `own-checks-5` |
| slew at SS | 320 ps | lane 2 pins at 320.1 and 320.0 ps, **missed**, listed; top pass (231.1 ps worst, ports and lane pins now judged) | pass (218.2 ps worst) | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.68% VDD, 0.77% VSS (estimate); top 0.90% VDD, 0.30% VSS (estimate) | 0.90% VDD, 0.30% VSS (estimate) | sign-off `ir` |
| power at TT | | 39.87 mW a lane (estimate); 159.9 mW the block (estimate) | 159.9 mW (estimate) | sign-off `power` |
| utilization of both levels over the core | 50% at freeze, 56% at most after the cut | lane placed at 57.8% of its own core against its share of 55.9% +/- 1.7, **missed**, listed; both levels 55.0% | 56.7%, **missed**, listed | `make lane-check-floorplan`, `make check-utilization`, `own-checks-5` |
| SLVT share | 32% at most | 18.40% | 18.43% | `make check-vt`, `own-checks-5` |
| routing, DRC, LVS | no violation | pass at both levels | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | north lowered by exactly 4.590 um, 0.000 um worst difference on every edge | `make compare-outlines`, `own-checks-5` |
| scan shift | every chain at its length | all nine chains (4,376, 4,247 and 4,246 (seven) and 343 flops), from both initial states | same netlist | `make scan-sim`, `own-checks-5` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30, 19 of 20 | same RTL | CI's copy at `0ccda58` (`bench-5`) |

Figures that rest on the SRAMs' typical-only views (power, drop, paths
through the macros) are estimates.

Open:

- Throughput: `127 PRECEDING AND CURRENT ROW` on keys in fours runs at
  2.594 rows per cycle (0.649 a lane). Its frames of about 508 rows end at
  the reach, where the end waits a cycle for `lo`, and after each swap the
  refill waits for the macros. The other frame classes of the targets
  table stay listed, and the specification's Throughput section places them
  against the current row, the reach and the floor. A frame's figure near
  2.6 also depends on the frame run before it (`301 PRECEDING AND 281
  PRECEDING` 2.666 after the reset, 2.537 after itself). The peer-group
  changes of release-4 lowered four figures of `rate_misses`: `CURRENT ROW
  AND 506 FOLLOWING` 1.981 to 1.979, `507 FOLLOWING` 1.761 to 1.760, and the
  448/56 pattern, outside the requirement, 2.612 to 2.607 (PRECEDING from an
  even row) and 2.662 to 2.623 (FOLLOWING).
- The lane misses setup by 35.3 ps at SS on 93 endpoints (lane-7: 30.6 ps on
  163), from `u_frame.s[1]` into `u_frame.back_key`, `front_valid`, `guard`
  and `lo`. The frame unit's start and finish paths need to be shorter in
  the RTL. Two loads of one net sit at 320.1 and 320.0 ps at SS, over the
  320 ps limit, where lane-7 had 18 up to 326.1 ps. The lane has no routed
  ECO that converges.
- Flat timing (`own:flat-timing`): in the base, setup -59.0 ps at SS from
  `out2_ready` into lane 2, where a kit hold buffer on each side of the lane
  pin takes about 128 ps at SS (40 ps at FF), and the top's sign-off, over
  the lane model's single setup value at the pin, reads +43.5 ps; in the
  cut, hold -8.9 ps at FF from `in1_key[2]` into lane 1, where flat timing
  counts the budget from the mean of both levels and the top's sign-off
  from the top's own registers (+24.0 ps). Both need the levels laid out
  again: hold delay at the lane inputs chosen with the slow corner in view,
  and timing models written with a driving cell on the data inputs.
- Utilization: the lane's timing-driven placement holds 7,205 um2 of cells
  (57.8% of its core, over its 57.6% share of the block's 50%), and the cut
  outline fills 56.7% of its core, against 56% at most.
- `make clock-offset` estimates the clock wires from placement.
- Limits of the `signoff` command (`tool:` rows), tried again in
  release-5 and still open: `[[inserted]]` cannot name the stitched macro
  input `u_lane0/scan_in[0]` (equiv, rtl), and the port buffer item cannot
  see the lane's buffers (`make check-port-buffers` stands in and passes on
  both outlines).
- An event taken less than 12 `pclk` cycles before `rst_n` falls may be
  dropped (specification, "Resets").
- The testbench's scoreboard does not model the two configuration slots in
  random traffic. It accepts any set between the oldest possible and the
  newest, so a lane that keeps an older set for whole partitions after
  CONTROL reads 0 passes there. The slot race has a directed test in the
  `commit` runs.
- The history of the flat block, the size rounds and the closure runs is in
  `runs/` (`runs/table.csv` and the records).

Closed since release-4:

- Flat timing's hold -17.0 ps of `own-checks-4` came from OpenROAD's
  hierarchical link, which left the nets across the lane pins without
  parasitics. `make flat-timing` runs in OpenSTA, fails on any loaded
  driver without parasitics, and checks slew at every pin
  (`runs/flat_timing_1.rst`).
- Slew at the top's chain outputs (up to 1,615 ps) and at lane inputs (up to
  795 ps), which no check judged: the top's constraints set the kit's 320 ps
  on the design, and the ECO's second slew repair keeps its wires under
  100 um (`runs/top_11.rst`). Both outlines pass, ports and lane pins
  included.
- The cut's chain output (-15.9 ps in cut-5) has +110.2 ps.
- The lane's hold repair after the tree uses the kit's hold buffers: 3,788
  HB4xp67 and 212 BUFx2 in place of 6,116 BUFx2, and 2,438 fewer instances.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA
(`sta`, for `make flat-timing`), Verilator, Icarus Verilog, SymbiYosys with
Yices, GNU make, bash, Python 3.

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

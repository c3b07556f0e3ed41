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

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-5`):
four copies of the routed lane (`lane-4`) on the south core edge, the top's
logic in the west strip and its clock spine in the north channel, drawn by
`make picture`.

## Status

The block is **not signed off**. The figures below come from the lane of
`release-1` (a `make signoff RECORD=1` from a clean checkout of `cdaf49b`,
stopped after the lane by a stamp bug that `80b2190` fixes) and from the two
outlines run over its views with the flow of `80b2190` and the ECO of
`ce081ef` (`runs/release_1.rst`). `make signoff` has not yet run to its end
from one clean checkout, and no release is tagged. The sign-off verdicts:

| level | verdict | what fails |
|---|---|---|
| `wfe_lane` (`lane-signoff-2`) | SIGNOFF OPEN, 23 checks pass | all listed: `rate_misses` (bench, coverage, mutants, gatesim) and setup -13.5 ps on the rebuild paths |
| `wfe`, base outline (`top-5`) | SIGNOFF FAIL | hold -29.0 ps at FF into lane 1's `out_ready` and slew 451 ps at one status pin, neither listed at the time (the slew closed in `top-5-eco2`, the hold did not); the port buffer item, a limit of the command (`make check-port-buffers` stands in); the lane not PASS; SRAM power entry of the locked limits |
| `wfe_cut`, cut outline (`cut-2`) | SIGNOFF FAIL | `frozen` could not read its start database, which was being rewritten; alone afterwards it passed. The rest is listed as for the base, with setup and hold met |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload` |
| frames of about 512 rows reaching ahead | 2.6 | 0.826 to 1.249, **missed**, listed | same RTL | bench `rate_misses` |
| cells, lane | 75,000 at most | 41,874 synthesised, 38,105 logic | same lane | `lane-signoff-2` |
| cells, top's own logic | 4,000 at most | 1,533 | 1,533 | `top-5`, `cut-2` |
| die area | 116,800 um2 at most | 116,770 | 113,270 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane -13.5 ps, **missed**; top +50.4 ps | top +161.2 ps | `lane-signoff-2`, `top-5`, `cut-2` |
| hold at SS and FF | 0 | lane +3.8 ps; top -29.0 ps at FF, **missed** | +4.3 ps | as above |
| clock slew at TT | 60 ps | lane 53.2 ps; top 26.9 ps | 27.4 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 19.7 ps | same lane | `lane-signoff-2` |
| top registers against the lane registers | 55.6 ps (20 aimed) | 0.3 ps SS, 15.2 ps FF | 36.7 ps SS, 48.6 ps FF | `make clock-offset` |
| slew at SS | 320 ps | lane pass; top 451 ps at one status pin, **missed** | pass | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.77% (estimate); top not judged (locked SRAM power entry) | same | `lane-signoff-2` |
| power at TT | | 39.59 mW a lane (estimate) | same lane | `lane-signoff-2` |
| utilization of both levels over the core | 56% at most after the cut | 54.0% | 55.7% | `make check-utilization` |
| SLVT share | 32% at most | 17.52% | 17.52% | `make check-vt` |
| routing, DRC, LVS | no violation | pass at both levels | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | 0.000 um worst difference on every edge | `make compare-outlines` |
| scan shift | every chain at its length | all nine chains (4,369, 4,239, 343) | same netlist | `make scan-sim` on `top-5` and `lane-4` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30, 18 of 20 | same RTL | CI at `474eef2`; `lane-gate-1` |

Figures that rest on the SRAMs' typical-only views (power, drop, paths
through the macros) are estimates.

Open:

- Lane: setup -13.5 ps on the rebuild paths, which neither repair nor
  routing shortens, and a routed ECO that diverges on the lane.
- Base outline: hold at lane 1's `out_ready`, a south input with no rows
  for a buffer, where the ECO's hold repair inserts nothing even at a cap of
  20%. Sign-off of `top-5-eco2` fails on that hold alone (19 checks pass,
  the rest listed). The status wire's slew closed when the ECO of `e7c80ee` ran again on
  top-5's ECO database by hand (`top-5-eco2`); `make eco` has not run with
  it from the routed database.
- `make flat-timing` fails on the routed levels because its port budgets do
  not find the lanes' registers, so its figures say nothing yet.
- The locked limits give the SRAMs' power at the top, where the lanes now
  hold them, so the top's drop and power runs stop (a change of the lock).
- `rate_misses` stays a listed miss, and an event taken less than 12 `pclk`
  cycles before `rst_n` falls may be dropped (specification, "Resets").
- The history of the flat block, the size rounds and the closure runs is in
  `runs/` (`runs/table.csv` and the records).

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices, GNU make, bash, Python 3.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks; coverage and mutants on a copy whose bench leaves out the listed `rate_misses`; the four-state reset check, the lane gate check and the proof of the top key entry, each with its planted faults; `scripts/ci_flow.sh` (the lane through global placement with its gates, `signoff run --early` of both levels, the lane's floorplan and scan check) |
| `make lane-synth` ... `make lane-grt`, `make lane-route`, `make lane-final`, `make lane-eco` | the lane's stages; each restarts from the database of the one before, and reruns when the content of its inputs changes |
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

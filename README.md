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

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-7` of
`release-2`): four copies of the routed lane on the south core edge, the
top's logic in the west strip and its clock spine in the north channel,
drawn by `make picture`.

## Status

The block is **not signed off**. Unless a row names another run, every
figure below comes from `release-2` (`runs/release_2.rst`), a `make signoff
RECORD=1` at `26fa74e` (tag `v1.0`) whose lane was built in the same folder
from the same files at `580ecf3`, where a quoting fault in `make signoff` had
stopped the first attempt before the tops. The later commits change the
records and documents, the ECO's feed step (`c8d4b41`), the lane floorplan
step of `make signoff` (`e82dfef`) and the testbench's `rate_misses` run
(`857e982`); those three changes have not run through `make signoff`. The
verdicts:

| level | verdict | what is open |
|---|---|---|
| `wfe_lane` (`lane-signoff-3`) | SIGNOFF OPEN, 23 checks pass | listed: `rate_misses` (bench, coverage, mutants, gatesim) and setup -13.5 ps at SS on the rebuild paths |
| `wfe`, base outline (`top-7`) | SIGNOFF OPEN, 19 checks pass | all listed: `rate_misses` (bench, coverage, mutants, gatesim); the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl) and the port buffer item, both limits of the command; the locked SRAM power entry (power, ir); the lane not PASS (levels) |
| `wfe_cut`, cut outline (`cut-3`) | SIGNOFF OPEN, 20 checks pass, `frozen` among them | as for the base, all listed |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload` |
| frames of 507 rows or more whose end lies after the current row, and frames that end below the floor | 2.6 | 0.723 to 1.981 on 6,000-row partitions, **missed**, listed | same RTL | bench `rate_misses`, run `rate-misses-1` at `857e982` |
| cells, lane | 75,000 at most | 41,874 synthesised, 38,105 logic | same lane | `lane-signoff-3` |
| cells, top's own logic | 4,000 at most | 1,533 | 1,533 | `top-7`, `cut-3` |
| die area | 116,800 um2 at most | 116,770 | 113,270 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane -13.5 ps, **missed**; top +28.4 ps | top +160.8 ps | `lane-signoff-3`, `top-7`, `cut-3` |
| hold at SS and FF | 0 | lane +3.8 ps; top +21.5 ps | top +23.2 ps | as above |
| flat timing of both levels | 0 | setup -13.5 ps (the lane's own miss); hold -5.7 ps at FF in func, `scan_in[4]` into lane 2's first chain flop, **missed**; shift passes | setup -13.5 ps; hold -18.9 ps at FF in func, `in2_index[10]` into a skid register of lane 2, and -15.8 ps at FF in shift, **missed** | `make flat-timing` |
| clock slew at TT | 60 ps | lane 53.2 ps; top 27.5 ps | 27.6 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 19.7 ps | same lane | `lane-signoff-3` |
| top registers against the lane registers | 55.6 ps (20 aimed) | 1.0 ps SS, 12.1 ps FF (estimated wires) | 37.4 ps SS, 45.5 ps FF (estimated wires) | `make clock-offset` |
| lane clock pins, spread | | 13.9 ps at SS, 15.6 ps at FF (71 and 59 ps before the spacing rule) | | `runs/top_6.rst` |
| slew at SS | 320 ps | pass at both levels | pass | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.77% (estimate); top not judged (locked SRAM power entry) | same | `lane-signoff-3` |
| power at TT | | 39.59 mW a lane (estimate) | same lane | `lane-signoff-3` |
| utilization of both levels over the core | 56% at most after the cut | 54.1% | 55.8% | `make check-utilization` |
| SLVT share | 32% at most | 17.46% | 17.47% | `make check-vt` |
| routing, DRC, LVS | no violation | pass at both levels | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | 0.000 um worst difference on every edge | `make compare-outlines` |
| scan shift | every chain at its length | all nine chains (4,369, 4,239, 343) | same netlist | `make scan-sim` on `top-7` and `lane-5` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30, 18 of 20 | same RTL | CI at `474eef2`; `lane-gate-1` |

Figures that rest on the SRAMs' typical-only views (power, drop, paths
through the macros) are estimates.

Open:

- Lane: setup -13.5 ps on the rebuild paths, which neither repair nor
  routing shortens, and a routed ECO that diverges on the lane.
- Hold at the lane inputs in the flat run: sign-off reads the lane
  through its timing model and passes hold at the top (+21.5 ps base,
  +23.2 ps cut), while the flat run of both netlists with both extractions
  misses it by up to 5.7 ps (base) and 18.9 ps (cut) at FF, on lane 2's
  input registers, at least 27 ps (base) and 42 ps (cut) below sign-off's
  worst hold. The cause is not traced, and the top's ECO margin of 25 ps
  does not cover it everywhere. Listed as `own:flat-timing`.
- `make signoff` of `release-2` ends in FAIL on two of our own steps: flat
  timing (above) and the lane's floorplan check, which the script gave the
  lane's final database, where fill counts as cells (96.4% against 55.9%;
  on the placed lane it passes, 56.8%, and `e82dfef` gives it that
  database). That fix has not run through `make signoff`.
- The cut carries 252 feed delays that it does not need (pins at 25 to 40
  ps); `c8d4b41` starts them below 25 ps, not yet run through `make
  signoff`. The top's ECO put 842 HB4xp67 hold cells in the base and 438 in
  the cut, a cell family that the flow's `DONT_USE_CELLS` bars elsewhere,
  because the ECO's session does not apply that list.
- `make clock-offset` estimates the clock wires from placement, so it did
  not see the 71 ps that coupling put between the lane clock pins before
  the spacing rule; its figures are estimates.
- Limits of the `signoff` command (`tool:` rows): `[[inserted]]` cannot
  name the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl), and the
  port buffer item cannot see the lane's buffers (`make
  check-port-buffers` stands in and passes on both outlines).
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

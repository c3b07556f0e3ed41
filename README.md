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

![Routed lane](runs/wfe_lane_routed.png)

The routed lane, 181.224 x 140.4 um, with its six macros on the south edge
(run `lane-3`, signal layers M2 to M7, drawn by `make lane-picture` from its
final database).

## Status

The block is **not signed off**. Sign-off of the routed lane says FAIL on
four small timing and slew misses (`lane-signoff-1`). Sign-off of the routed
top after its ECO says FAIL only on a crossing entry that has since been
removed (`--only crossings` then passed); everything else that fails there
is listed in `tb/pending`: a functional scan-port path, slew and port
buffers, the lane's own verdict, and the checks that the locked SRAM power
entry stops. `make signoff` has not yet run from a clean checkout: the runs
below ran its stages one by one on RTL `2153f39` (the lane's RTL is the same
at this commit). `runs/table.csv` gives each run's commits and `runs/*.rst`
its record. Figures that rest on the SRAMs' typical-only views, or on
placement estimates of wires, are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | bench `workload` |
| frames of 1 to 512 rows, one- and two-row partitions | 2.6 | 2.671 to 4.000, every lane held to its floor | bench `rates` |
| 448 PRECEDING on the 448/56 key pattern | 2.6 where no pointer passes more than 4 rows for a row | 2.662 over 1,512 rows; 2.492 and 2.464 over 2,016 rows, where the start passes 8 rows for one row (the rate does not bind there) | bench `rates`, `rate_misses` |
| frames of about 512 rows reaching ahead, frames ending below the floor | 2.6 | 0.826 to 1.249 and 1.128, **missed**, listed | bench `rate_misses` |
| cells, lane | 75,000 at most | 41,874 | sign-off `size`, `lane-signoff-1` |
| cells, top's own logic | 4,000 at most | 1,533 logic cells (1,703 synthesised); 153,953 over both levels | sign-off `size`, `top-3` |
| die area (freeze outline) | 116,800 um2 at most | 116,770 um2 | sign-off `goals`, `top-3` |
| setup at SS, lane | 0 | -9.2 ps, 36 of 18,334 endpoints (the rebuild paths into `u_frame.b` and `back_key`), **missed** | `lane-signoff-1` |
| hold at SS and FF, lane | 0 | -0.4 ps at FF at three SRAM data pins, **missed** | `lane-signoff-1` |
| setup and hold, top | 0 | hold met at every corner; setup -12.5 ps at `scan_out[1]` (chain 1's wire to the east edge against its nominal 100 ps in the functional mode), **missed** | `top-3` with its ECO |
| clock insertion, lane registers | well below the flat 765 ps | 340 ps at SS (365.7 ps mean from the lane's pin, extracted) | `lane-signoff-1`, `make lane-insertion` |
| port registers against the mean | within 55.6 ps | 21.4 ps in the lane; the top's registers -1.7 ps (SS) and +17.0 ps (FF) from the lane registers | `lane-signoff-1`; `make clock-offset` on `top-2` |
| clock slew at TT | 60 ps | 62.5 ps at one of 8,478 lane register clock pins, **missed**; the top passes | `lane-signoff-1`, `top-3` |
| slew at SS | 320 ps | lane: five gate enable pins at 321.3 ps; top: five pins up to 408 ps on long status and port wires, **missed** | `lane-signoff-1`, `top-3` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.77%, fed at the 221 vias of each net under the top's M8 straps; top not judged (locked SRAM power entry, listed) | `lane-signoff-1` |
| power at full activity | | 39.65 mW a lane (macros 24.0, clock 5.9), an estimate | `lane-signoff-1` |
| utilization, cells and macros of both levels over the block's core | 50% at freeze, 56% at most after the cut | 54.1% routed; 50.2% in CI's fast placement | `check_utilization` on `lane-3` and `top-2`; CI |
| SLVT share over both levels | 32% at most | 16.81% | `check_vt` on `lane-3` and `top-2` |
| routing | no violation | lane: 0; top: 0 after its ECO (the ECO's first database lost the router's patches) | sign-off on `lane-3` and on `top-3`'s ECO |
| DRC, LVS | no violation | lane: DRC pass (57 of 285 windows), LVS pass; top: DRC pass (247 of 1,232 windows), LVS pass | `lane-signoff-1`; sign-off on `top-3`'s ECO |
| equivalence, RTL | proved | lane: pass; top: lane 0's scan input, stitched in the layout, differs (a limit of the command's `[[inserted]]`, listed) | `lane-signoff-1`, `top-3` |
| scan shift | every chain at its length | all nine chains at their counted lengths (4,369 for chain 0 with the top's 130 flops, 4,239 for chains 1 to 7, 343 for chain 8); fails on its four planted faults | `make scan-sim` and `scan-sim-bad` on `top-3`'s ECO and `lane-3` (`scan-shift-2`) |
| four-state reset | no unknown control output | pass | `scripts/reset_x_check.sh` in CI |
| lane clock gate | open on every edge of a lane's reset, closed after a cycle of idle | pass on every lane; fails on the three surviving gate mutants, applied by hand, and on both planted faults | `make lane-gate` in CI, `lane-gate-1` |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30 and 18 of 20: the top key entry's enable, proved equivalent by `make formal`, and three on the lane gate's enable, which the bench cannot see and `make lane-gate` fails on (run `lane-gate-1`) | CI's copy without `rate_misses`, at `d04c2ba`; the same at `474eef2` (`lane-gate-1`) |

Open:

- Lane: setup -9.2 ps on the rebuild paths, hold -0.4 ps, one clock pin at
  62.5 ps of slew and five enable pins at 321 ps. Two routed ECOs did not
  close them: the first rerouted too much around its changes, the second
  closed hold and slew but left setup at -13.6 ps (`runs/lane_signoff_1.rst`).
- Top: `scan_out[1]` in the functional mode, slew on long status and port
  wires, and no top buffer at the north and south ports, which drop straight
  onto the lane pins (`runs/top_1.rst`). The top's drop and power stop on
  the locked SRAM power entry, since the lanes hold the SRAMs.
- Not yet run: `make signoff` from a clean checkout and `runs/signoff.csv`,
  and flat timing of the routed levels. The cut outline (`WFE_OUTLINE=cut`,
  `signoff/wfe_cut.toml`) has run to its ECO on lane-3's views (`cut-1`,
  `runs/cut_1.rst`): the pin comparison passed, `frozen` passed, and its
  timing checks left only the port buffer item, which sign-off cannot judge
  through the lane macro (`make check-port-buffers` stands in).
- `rate_misses` stays a listed miss, and an event taken less than 12 `pclk`
  cycles before `rst_n` falls may be dropped (specification, "Resets").
- The flat block's history, its size rounds and runs up to `route-4`, is in
  `runs/flat_block.rst`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices, GNU make, bash, Python 3.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks; coverage and mutants on a copy whose bench leaves out the listed `rate_misses`; the four-state reset check, the lane gate check and the proof of the top key entry, each with its planted faults; `scripts/ci_flow.sh` (the lane through global placement with its gates, `signoff run --early` of both levels, the lane's floorplan and scan check) |
| `make lane-synth` ... `make lane-grt`, `make lane-route`, `make lane-final`, `make lane-eco` | the lane's stages; each restarts from the database of the one before, and reruns when the content of its inputs changes |
| `make lane-views`, `make lane-insertion`, `make lane-supply` | the lane's abstract, netlists, GDS and timing models (slow, fast, typical; one corner a session); its registers' clock arrival for the top's tree; its drop run's feed points from the top's floorplan |
| `make synth` ... `make final`, `make eco` | the top's stages over four copies of the lane's views (`WFE_LANE_VIEWS` can name another folder) |
| `make signoff` | both levels from a clean checkout to their GDS and sign-off, then our own checks (`scripts/signoff_levels.sh`) |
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

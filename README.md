# Compass-WFE

Compass-WFE is a four-lane window-function engine for RANGE frames. Each lane
takes rows sorted by partition and order key, keeps the last 512 of them in
three copies of a row buffer, finds every row's frame with a start and an end
pointer, and returns one result per row: SUM, COUNT, MIN or MAX over the frame
and a LEAD or LAG value. Configuration comes over a 32-bit APB on its own
clock. The block is one flat level, `wfe`, in ASAP7 at 900 MHz with 24 SRAM
macros (20 `fakeram_256x128`, 4 `fakeregfile_128x64`), implemented with
OpenROAD-flow-scripts and our own Tcl hooks.

![Routed layout of the base outline](runs/wfe_routed.png)

Signal routing on M2 to M7 of the first outline, 907.2 x 181.44 um, with the
six macros of each lane along the south edge and lane 0 at the west (run
`route-2`: RTL `83f120b`, flow `55d9718`; drawn by `make picture` from its
final database).

## Status

The design is **not signed off**. The flow has reached a GDS once
(`route-2`, `runs/route_2.rst`): every stage ran from a clean build folder on
the RTL of `83f120b`, with every timing repair after synthesis left out and
the detailed router stopped after its second pass, with 16,400 violations.
Sign-off judged that database in groups (`--only`), since a whole run of the
command does not fit a working session at this size; the results and what
was not run are in `runs/route_2.rst`. The RTL passes every functional run of
its testbench, and one throughput segment, the 448/56 key pattern under 448
PRECEDING, misses its figure (`tb/pending`).

The main open item is the block's size. The lane's queues and operators
were narrowed after `route-2` (`runs/lane_size_1.rst`), which took
sign-off's count of the synthesised netlist from 349,980 to 314,090 cells,
buffers and ties aside, against at most 150,000 and a ceiling of 100,000.
The rest sits in the frame windows, queues and stage registers held in
flip-flops, and only a lane rework closes it. The outline follows the cell
area at 50% utilization, so it shrank with the cells to 869.4 x 173.88 um.
The RTL is not frozen, because that rework is still to come. The block is
one flat level, so there is no hierarchy to time flat. Mutants and coverage
cannot run while a bench run misses its figure.

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines. Bench figures are from commit `4924e89`; flow figures name
their run, whose RTL and flow commits are in `runs/table.csv`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.298 | bench `workload`, `signoff run --only lock,design,bench` at 4924e89 (3.096 at 4e8d0e6) |
| frames of 1 to 8 rows | 2.6 | 4.000 | bench `rate_frames` at 4924e89 |
| frames of 64 rows | 2.6 | 3.250 and 3.243 | bench `rate_frames` at 4924e89 |
| frames of 512 rows | 2.6 | 3.846 and 3.844 | bench `rate_frames` at 4924e89 (0.987 and 0.986 at 37e7c6f) |
| frames of about 512 rows reaching ahead of the current row | 2.6 | 0.825 to 1.283, **missed** | a copy of the testbench outside the bench at 4924e89 (`runs/rate_partitions_1.rst`); no bench run yet |
| one- and two-row partitions | 2.6 | 4.000 | bench `rate_partitions` at 4924e89 |
| 448/56 key pattern, 448 FOLLOWING | 2.6 | 2.688 | bench `rate_partitions` at 4924e89 (2.319 at 4e8d0e6) |
| 448/56 key pattern, 448 PRECEDING | 2.6 | 2.569, **missed** | bench `rate_partitions` at 4924e89 (2.111 at 4e8d0e6, `runs/rate_partitions_1.rst`) |
| sliding frames of 9 to about 30 rows | 2.6 | about 1.6, **missed** | a lane-level probe outside the bench; no bench run yet |
| cells (ceiling) | 100,000 | 314,090 in the synthesised netlist, buffers and ties aside, **missed** | sign-off's size check on the synthesis of 2d0c67b (at most 150,000; 349,980 at 83f120b); one lane 87,083 cells in the flow's lane synthesis of 2d0c67b, 97,742 at 83f120b (`runs/lane_size_1.rst`), 86,342 at 4e8d0e6 (`runs/rate_frames_1.rst`), 88,892 at 4924e89 (`runs/rate_partitions_1.rst`) |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -143 ps, **missed** | `place-6` (RTL 609ee6e); -167 ps in `place-5`, -609 ps in `place-3` |
| setup at SS, routed | 0 ps | -404.5 ps, TNS -1,976 ns, no repair, **missed** | sign-off `slack` on `route-2` (func, SS); -377 ps after the tree in the flow |
| hold at SS and FF | 0 ps | -128.9 ps (SS), -92.2 ps (FF), no repair, **missed** | sign-off `slack` on `route-2`; +9.6 ps after repair on an earlier placement (`cts-1`) |
| SLVT share of cells | 32% at most | 18.49% | `check_vt` on `place-5` |
| utilization (cells and macros over the core) | 50% | 49.5% | `check_floorplan` in CI at d5fd90e, outline 869.4 x 173.88 um; 49.3% on `place-6` in the first outline |
| port registers' clock arrival, each lane | within 56 ps of the mean | 20.7 ps (SS), 15.8 ps (FF) worst; 3 SRAM clock pins 57 to 62 ps late at SS, **missed** | `clock_report` on the tree of `route-2`, placement parasitics |
| clock insertion at the registers | | 737 ps (SS), 491 ps (FF) mean | `clock_report`, `route-2` |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths | `scan_shift_sim.sh` on the detailed placement of `place-5` (`runs/scan_shift.rst`) |
| four-state reset | no unknown control output | pass | `reset_x_check.sh` in CI |
| global route | no overflow | 0 overflow, M2 37.8% used | `route-2` |
| detailed routing | no violation | 16,400 after the router's second pass, **missed** | `route-2` |
| GDS | from a committed script | 635 MB, with the router's residue | `make final`, `route-2` |
| placement, power grid, macros (sign-off) | pass | pass | sign-off `placement`, `grid`, `macros` on `route-2` |
| slew and port buffers (sign-off `electrical`) | within Liberty and the SDC | 115 pins over 320 ps at SS; 3 scan ports without a buffer, **missed** | sign-off `electrical` on `route-2` |
| LVS (sign-off, connectivity only in this kit) | no short or open | 674 shorts, **missed** | sign-off `lvs` on `route-2` |
| DRC, routing rules (sign-off) | no violation | not finished: the runs were stopped with 93 of 346 DRC windows done; the router's own count is 16,400 | sign-off `drc`, `routing` on `route-2` |
| IR drop, power | 3% | not run | |

The sign-off figures of `route-2` come from runs of groups of checks, not
from one whole run, and the function and logic checks, power and IR drop did
not run on it. Figures from the SRAM macros rest on their typical-only views
and are estimates.

CI (`.ci/run`) runs the bench beside the flow and signoff's early checks on
four cores; a clean clone at d5fd90e passed all four parts in 20 min 28 s
with a placement and a sign-off run on the same machine (45 and 46 minutes
at 83f120b and 2a2c212 before). Its flow part places without timing, since
it gates structure only.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, GNU make, bash, bc.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks, the four-state reset check and its planted fault, and `scripts/ci_flow.sh` (the flow through global placement without timing, with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS; each restarts from the database of the one before, and reruns when the content of its scripts, constraints, RTL or configuration section changes |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC, pin file) |
| `make check-vt`, `make check-pins`, `make check-utilization`, `make clock-report`, `make scan-sim` | our own checks on a database (`CHECK_ODB`, `CLOCK_ODB`, `SCAN_ODB`); each has a `-bad` target that must fail on a planted fault |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |
| `make picture` | a layout picture from `PICTURE_ODB` (`PICTURE_KIND=placed` for the one above, `routed` by default) |
| `make signoff` | every stage to the GDS, then `signoff run signoff/wfe.toml` and our own checks on the final database; not yet run to the end (`route-2` ran the stages to the GDS and sign-off in groups) |

Make `build/` a link to a folder with room (the flow writes several GB).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists the bench's misses |
| `sim/` | our own simulation models of the two macros and the two clock-gate cells |
| `flow/` | ORFS configuration and hooks: synthesis, scan, floorplan, pins, power grid, placement, clock tree; `flow/constraints/` the SDC by mode |
| `scripts/` | CI flow, own checks (floorplan, SLVT share, pins, clock arrival, scan shift, four-state reset), layout picture |
| `signoff/` | sign-off configuration; `wfe.limits.toml` is the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | the four-state reset bench, the scan shift bench and the planted faults that checks must catch |

# Compass-WFE

Compass-WFE is a four-lane window-function engine for RANGE frames. Each lane
takes rows sorted by partition and order key, keeps the last 512 of them in
three copies of a row buffer, finds every row's frame with a start and an end
pointer, and returns one result per row: SUM, COUNT, MIN or MAX over the frame
and a LEAD or LAG value. Configuration comes over a 32-bit APB on its own
clock. The block is one flat level, `wfe`, in ASAP7 at 900 MHz with 24 SRAM
macros (20 `fakeram_256x128`, 4 `fakeregfile_128x64`), implemented with
OpenROAD-flow-scripts and our own Tcl hooks.

![Placement of the base outline](runs/wfe_placed.png)

Placement density of the base outline, 907.2 x 181.44 um, after detailed
placement and setup repair, with the six macros of each lane along the south
edge and lane 0 at the west (run `place-5`: RTL and flow `b990b5a`; drawn by
`make picture PICTURE_KIND=placed`).

## Status

The design is **not signed off**, and no sign-off run of the whole command
has been made. The RTL passes every functional run of its testbench, and two
throughput runs miss their figure (`tb/pending`). The flow has reached
detailed routing once (`route-1`): the clock tree of the planned structure
was built on the placement of `place-6` without setup or hold repair, global
routing had no overflow, and the detailed router was stopped in its second
pass. It needed 47.7 GB and 88 minutes for its first pass, which left
129,105 violations. So there is no routed database, GDS or set of hand-off
views yet, and the sign-off checks that need them have not run. The cause is
the block's size, 405,000 cells against a ceiling of 100,000, which sits in
the lanes' state held in flip-flops; only a lane rework closes it. The RTL is
not frozen, because that rework is still to come. The block is one flat
level, so there is no hierarchy to time flat. Mutants and coverage cannot
run while two bench runs miss their figure.

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines. Bench figures are from commit `0dda4f8`; flow figures name
their run, whose RTL and flow commits are in `runs/table.csv`.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.096 | bench `workload`, `signoff run --only lock,design,bench` at 0dda4f8 (2.954 at 609ee6e) |
| frames of 1 to 8 rows | 2.6 | 4.000 | bench `rate_frames` at 0dda4f8 |
| frames of 64 rows | 2.6 | 3.126 and 3.131 | bench `rate_frames` at 0dda4f8 |
| frames of 512 rows | 2.6 | 0.987 and 0.986, **missed** | bench `rate_frames` at 0dda4f8 |
| one- and two-row partitions | 2.6 | 4.000 | bench `rate_partitions` at 0dda4f8 |
| 448/56 key pattern | 2.6 | 2.111 and 2.319, **missed** | bench `rate_partitions` at 0dda4f8 |
| sliding frames of 9 to about 30 rows | 2.6 | about 1.6, **missed** | a lane-level probe outside the bench; no bench run yet |
| cells (ceiling) | 100,000 | 413,648 placed with taps, **missed** | `check_utilization` on `place-6`; sign-off's size check on the synthesised netlist of 609ee6e: 347,650 cells, buffers and ties aside, against at most 150,000 |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -143 ps, **missed** | `place-6` (RTL 609ee6e); -167 ps in `place-5`, -609 ps in `place-3` |
| setup at SS after the clock tree | 0 ps | -192 ps before repair, **missed** | `route-1` |
| hold at SS and FF | 0 ps | -107 ps before repair, **missed**; +9.6 ps after repair on an earlier placement | `route-1`; `cts-1` |
| SLVT share of cells | 32% at most | 18.49% | `check_vt` on `place-5` |
| utilization (cells and macros over the core) | 50% | 49.3% | `check_utilization` on `place-6` |
| port registers' clock arrival, each lane | within 56 ps of the mean | 33.5 ps (SS), 33.1 ps (FF) worst | `clock_report` on the tree of `route-1`, placement parasitics |
| clock insertion at the registers | | 737 ps (SS), 491 ps (FF) mean | `clock_report`, `route-1` |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths | `scan_shift_sim.sh` on the detailed placement of `place-5` (`runs/scan_shift.rst`) |
| four-state reset | no unknown control output | pass | `reset_x_check.sh` in CI |
| global route | no overflow | 0 overflow, M2 37.4% used | `route-1` |
| detailed routing | no violation | 129,105 after the first pass, **stopped** | `route-1` |
| DRC, LVS, IR drop, power, GDS | see the specification | not run | |

Sign-off timing, the clocks check and every check on a routed database have
not run. Figures from the SRAM macros rest on their typical-only views and
are estimates.

CI (`.ci/run`) takes about 45 minutes, against an aim of about 20: clean clones at 83f120b and 2a2c212 passed all four parts in 45 and 46 minutes. Its flow
part places without timing, since it gates structure only.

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
| `make signoff` | every stage to the GDS, then `signoff run signoff/wfe.toml` and our own checks on the final database; not yet run to the end |

Make `build/` a link to a folder with room (the flow writes several GB).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists the bench's misses |
| `sim/` | our own simulation models of the two macros and the clock-gate cell |
| `flow/` | ORFS configuration and hooks: synthesis, scan, floorplan, pins, power grid, placement, clock tree; `flow/constraints/` the SDC by mode |
| `scripts/` | CI flow, own checks (floorplan, SLVT share, pins, clock arrival, scan shift, four-state reset), layout picture |
| `signoff/` | sign-off configuration; `wfe.limits.toml` is the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | the four-state reset bench, the scan shift bench and the planted faults that checks must catch |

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
`make picture`).

## Status

The design is **not signed off**, and no sign-off run of the whole command
has been made. The RTL passes every functional run of its testbench. The flow
has reached detailed placement with setup repair (`place-5`, and `place-6` for
the last RTL change), and the clock tree stage, a trial global route and the
scan shift simulation have run on placed databases. Routing, GDS and the hand-off views have not been
built, so `make signoff` and the sign-off checks that need a routed database
have not run. The block is one flat level, so there is no hierarchy to time
flat. Mutants and coverage cannot run while two bench runs miss their
throughput figure (`tb/pending`).

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines. The README's figures are from commit `609ee6e` and its
predecessors as named.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 2.954 | bench `workload`, `signoff run --only lock,design,bench` at 609ee6e (3.009 before it) |
| frames of 1 to 8 rows | 2.6 | 4.000 | bench `rate_frames` at 609ee6e |
| frames of 64 rows | 2.6 | 2.987 and 2.992 | bench `rate_frames` |
| frames of 512 rows | 2.6 | 0.799, **missed** | bench `rate_frames` |
| one- and two-row partitions | 2.6 | 4.000 | bench `rate_partitions` |
| 448/56 key pattern | 2.6 | 2.039 and 2.316, **missed** | bench `rate_partitions` |
| sliding frames of 9 to about 30 rows | 2.6 | about 1.6, **missed** | a lane-level probe outside the bench; no bench run yet |
| cells (ceiling) | 100,000 | 405,226 placed, **missed** | `place-5` (RTL b990b5a) |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -143 ps, **missed** | `place-6` (RTL 609ee6e); -167 ps in `place-5`, -609 ps in `place-3` |
| SLVT share of cells | 32% at most | 18.49% | `check_vt` on `place-5` |
| utilization (cells and macros over the core) | 50% | 49.8% after the clock tree | `cts-1` (earlier placement) |
| port registers' clock arrival, each lane | within 56 ps of the mean | 20.9 ps (SS), 16.2 ps (FF) worst | `clock_report` on `cts-1` (placement without timing, RTL 88dd36d); lane means within 9.4 ps on `place-5` (`cts-2`) |
| setup at SS after the clock tree | 0 ps | -288 ps before repair, **missed** | `cts-2` (placement of `place-5`) |
| hold at SS and FF | 0 ps | +9.6 ps after repair, placement parasitics | `cts-1`; on `place-5` the repair was stopped at -74 ps (`cts-2`) |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths | `scan_shift_sim.sh` on the detailed placement of `place-5` (`runs/scan_shift.rst`) |
| four-state reset | no unknown control output | pass | `reset_x_check.sh` in CI |
| global route | no overflow | 0 overflow, M2 35.7% used | `grt-trial` (placement without timing) |
| detailed routing, DRC, LVS, IR drop, power, GDS | see the specification | not run | |

Sign-off timing, the clocks check and every check on a routed database have
not run. Figures from the SRAM macros rest on their typical-only views and
are estimates.

CI (`.ci/run`) takes about 35 minutes, against an aim of about 20: a clean
clone at 609ee6e passed all four parts in 37 minutes on a machine shared with
other runs, 36 of them in the flow part. That part places without timing,
since it gates structure only.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, GNU make, bash, bc.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks, the four-state reset check and its planted fault, and `scripts/ci_flow.sh` (the flow through global placement without timing, with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place`, `make cts` | the flow stages; each stage restarts from the database of the one before |
| `make check-vt`, `make check-pins`, `make clock-report`, `make scan-sim` | our own checks on a database (`CHECK_ODB`, `CLOCK_ODB`, `SCAN_ODB`); each has a `-bad` target that must fail on a planted fault |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |
| `make picture` | the layout picture above, from `PICTURE_ODB` |
| `make signoff` | `signoff run signoff/wfe.toml`; it needs the routed database, which the flow does not build yet |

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

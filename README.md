# Compass-WFE

Compass-WFE is a four-lane window-function engine for RANGE frames. Each lane
takes rows sorted by partition and order key, keeps the last 512 of them in
three copies of a row buffer, finds every row's frame with a start and an end
pointer, and returns one result per row: SUM, COUNT, MIN or MAX over the frame
and a LEAD or LAG value. Configuration comes over a 32-bit APB on its own
clock. The block is one flat level, `wfe`, in ASAP7 at 900 MHz with 24 SRAM
macros (20 `fakeram_256x128`, 4 `fakeregfile_128x64`), implemented with
OpenROAD-flow-scripts and our own Tcl hooks.

![Global placement of the base outline](runs/wfe_placed.png)

Global placement of the base outline, 907.2 x 181.44 um: placement density,
with the six macros of each lane along the south edge, lane 0 at the west
(run `place-1`: RTL `e22a2f4`, flow `2b31c67`).

## Status

The design is **not signed off**. The RTL passes every functional run of its
testbench; the flow has reached global placement. What stands open is listed
in `tb/pending` and below. The block is one flat level, so there is no
hierarchy to time flat. Mutants and coverage cannot run while two bench runs
miss their throughput figure, and the scan shift simulation is not written
yet.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.009 | bench `workload`, `signoff run --only lock,design,bench` at f0e66e4 |
| frames of 1 to 8 rows | 2.6 | 4.000 | bench `rate_frames` |
| frames of 64 rows | 2.6 | 3.019 and 3.027 | bench `rate_frames` |
| frames of 512 rows | 2.6 | 0.800, **missed** | bench `rate_frames` |
| one- and two-row partitions | 2.6 | 4.000 | bench `rate_partitions` |
| 448/56 key pattern | 2.6 | 2.012 and 2.311, **missed** | bench `rate_partitions` |
| sliding frames of 9 to about 30 rows | 2.6 | about 1.6, **missed** | a lane-level probe outside the bench; no bench run yet |
| cells (ceiling) | 100,000 | 409,291 placed, **missed** | run `place-1` (RTL e22a2f4) |
| utilization (cells and macros over the core) | 50% | 49.0% | run `place-1` |
| setup at SS, placed and repaired | 0 ps | -609 ps, **missed** | run `place-3` (RTL 88dd36d, detailed placement with setup repair); global placement alone: -672 ps (`place-1`), -817 ps (`place-2`) |
| clock tree, hold, routing, DRC, LVS, power, IR | see the specification | not run | |

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, GNU make, bash.

| command | what it does |
|---|---|
| `.ci/run` | the test command (about 65 minutes, most of it global placement): sign-off's lock, design and bench checks, the four-state reset check and its planted fault, and `scripts/ci_flow.sh` (the flow through global placement with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place` | the flow stages; each stage restarts from the database of the one before |
| `make signoff` | `signoff run signoff/wfe.toml` |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |

Make `build/` a link to a folder with room (the flow writes several GB).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists the bench's misses |
| `sim/` | our own simulation models of the two macros and the clock-gate cell |
| `flow/` | ORFS configuration and hooks: synthesis, scan, floorplan, pins, power grid, placement; `flow/constraints/` the SDC by mode |
| `signoff/` | sign-off configuration; `wfe.limits.toml` is the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and the layout picture |
| `tests/` | the four-state reset bench and the planted faults that checks must catch |

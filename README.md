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
(run `lane-3`, signal layers M2 to M7, drawn by `make lane-picture` from its final database).

## Status

The block is **not signed off**. Neither level has been through a whole
`make signoff` yet. The figures below come from the runs named, on RTL and
flow of this commit's parents unless a run says otherwise; `runs/table.csv`
gives each run's commits and `runs/*.rst` its record. Figures that rest on the
SRAMs' typical-only views, or on stand-in lane views at the top, are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | bench `workload` |
| frames of 1 to 512 rows, one- and two-row partitions | 2.6 | 2.671 to 4.000, every lane held to its floor | bench `rates` |
| 448 PRECEDING on the 448/56 key pattern | 2.6 where no pointer passes more than 4 rows for a row | 2.662 over 1,512 rows; 2.492 and 2.464 over 2,016 rows, where the start passes 8 rows for one row (the rate does not bind there) | bench `rates`, `rate_misses` |
| frames of about 512 rows reaching ahead, frames ending below the floor | 2.6 | 0.826 to 1.249 and 1.128, **missed**, listed | bench `rate_misses` (`tb/pending`) |
| cells, lane | 75,000 at most | 41,874 (sign-off `size`) | `lane-3` synthesis |
| cells, top's own logic | 4,000 at most | 1,703 synthesised, 1,929 after routing with stand-in lanes | top flow on stand-ins |
| setup at SS, lane | 0 | -2.5 ps after the tree and repair; -26.3 ps after global-route repair (153 endpoints) | `lane-3` (`runs/lane_1.rst`) |
| hold at SS and FF, lane | 0 | +9.9 ps after the tree's repair | `lane-3` |
| clock insertion, lane registers | well below the flat 765 ps | 392.5 ps mean at SS | `lane-3` |
| top registers against lane registers | within 55.6 ps, aim 20 | -6.1 ps (SS), +14.8 ps (FF), estimates on stand-in lanes | `make clock-offset` on the top's tree |
| utilization, cells and macros of both levels over the block's core | 50% at freeze, 56% at most after the cut | 50.2% in CI's fast placement (lane 56.1% of its own core) | `check_utilization` on CI's lane with a top stand-in |
| SLVT share over both levels | 32% at most | 17.36% | `check_vt`, same databases |
| global route, lane | no overflow | none; M2 43.5% of its reserved capacity | `lane-3` |
| detailed routing, lane | no violation | 0 after the router's eighth pass (32 min on 7 threads, 20 GB) | `lane-3` |
| four-state reset | no unknown control output | pass | `scripts/reset_x_check.sh` in CI |
| coverage and mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 28 of 30 and 18 of 20: the top key entry's enable, proved equivalent by `make formal`, and three on the lane gate's enable (`runs/lane_1.rst`) | CI's copy without `rate_misses`, at `d04c2ba` |

Open:

- Neither level has run through `make signoff`, so no sign-off verdict,
  drop, DRC or LVS figure stands for the two-level block. The lane's views for
  the top come from its routed database once that exists.
- Lane setup after global route, -26.3 ps on the frame unit's rebuild paths
  into `b`, whose registers sit on an early branch. The routed ECO
  (`make lane-eco`) is the next step.
- The partition's flat timing across both levels, the top's hold into the
  lane pins and the scan shift through all nine chains have run only on
  stand-ins.
- `rate_misses` stays a listed miss, and an event taken less than 12 `pclk`
  cycles before `rst_n` falls may be dropped (specification, "Resets").
- The history of the flat block, its size rounds and runs up to `route-4`,
  is in `runs/flat_block.rst`.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices, GNU make, bash, Python 3.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks; coverage and mutants on a copy whose bench leaves out the listed `rate_misses`; the four-state reset check and the proof of the top key entry, each with its planted fault; `scripts/ci_flow.sh` (the lane through global placement with its gates, `signoff run --early` of both levels, the lane's floorplan and scan check) |
| `make lane-synth` ... `make lane-grt`, `make lane-route`, `make lane-final`, `make lane-eco` | the lane's stages; each restarts from the database of the one before, and reruns when the content of its inputs changes |
| `make lane-views` | the lane's abstract, netlists, GDS and a timing model for each corner, one corner a session, for the top |
| `make synth` ... `make final` | the top's stages over four copies of the lane's views (`WFE_LANE_VIEWS` can name stand-ins) |
| `make signoff` | both levels from a clean checkout to their GDS and sign-off, then our own checks (`scripts/signoff_levels.sh`) |
| `make lane-check-floorplan`, `make check-utilization`, `make check-vt`, `make clock-offset`, `make flat-timing` | our own checks; each has a `-bad` case that must fail |
| `make formal` | the proof that the top key entry's write enable mutant is equivalent, and its planted change |

Make `build/` a link to a folder with room (the flow writes several GB).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists the bench's misses |
| `designs/` | the lane's design description for its sign-off |
| `flow/` | the top's ORFS configuration and hooks, `flow/lane/` the lane's, `flow/partition.tcl` the geometry both share, `flow/constraints/` the SDC by level and mode |
| `scripts/` | CI flow, own checks, layout picture, views |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's locked limits |
| `formal/` | the key entry proof |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | the four-state reset bench and the planted faults that checks must catch |

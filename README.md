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

Signal routing on M2 to M7 of the current outline, 839.7 x 167.94 um, with
the six macros of each lane along the south edge and lane 0 at the west (run
`route-4`: RTL `bfba367`, flow `7f4d5a4`; drawn by `make picture` from its
final database).

![Placed layout of place-12](runs/wfe_placed.png)

Cell density of the placed design on the current outline, 839.7 x 167.94 um
(run `place-12`: RTL `bfba367`; drawn by `make picture PICTURE_KIND=placed`
from its placed database).

## Status

The design is **not signed off**. The RTL is **frozen at `4e8d0e6`**: later
RTL changes name their reason (a report, a review finding or a failing test)
in their commit. Since the freeze, the rebuild was changed for the failing
bench run `rate_partitions`, now part of `rates` (`runs/rate_partitions_1.rst`,
`runs/rate_partitions_2.rst`), the end pointer for the failing bench run
`floor_repeats` (`runs/floor_repeats_1.rst`), the end pointer and write
limit of an UNBOUNDED start for review row P21
(`runs/unbounded_floor_1.rst`), and the start window and background rebuild
for the failing bench run `rate_misses` (`runs/rate_sliding_1.rst`), and
the frame unit's windows for the size report (`runs/frame_size_1.rst`). The
outline was derived from the cell area at the freeze (specification, "Floorplan"): die
839.7 x 167.94 um, 49.9% utilization in CI at the freeze and 50.7% after
the rebuild change.

The flow has reached a GDS of the current outline (`route-4`,
`runs/route_4.rst`): the tree of `place-12` (RTL `bfba367`) routed with no
timing repair after the tree, and the detailed router stopped after its
second pass with 14,013 violations. Sign-off judged its final database and
GDS in groups, in both modes and at both corners; its lines are in the run
record, and the figures below that name `route-4` come from it. Five checks
(`clocks`, `sdc`, `constrained`, `exceptions`, `routing`) had no verdict yet
when these figures were taken. The RTL has
changed since `bfba367` (the start window and background rebuild for
`rate_misses`, and the frame unit's size cuts), so this GDS is of an older
RTL than main's. The first GDS, of the RTL of `83f120b` on the first outline,
is `route-2` (`runs/route_2.rst`, `runs/signoff_route_2.rst`).

Placement met its goal at `bfba367`: setup at SS after placement
repair is -37.4 ps at `bfba367` (`place-12`) and -52.8 ps at `680b1dc`
(`place-10`), against -55 ps (`runs/place_10.rst`).

The clock gates of synthesis were the largest timing miss after the tree
(review rows P18, P19 and P22). From `cd98770` on, the tree stage splits
every gate behind a lane gate into copies of at most 24 registers within
40 um that drive their registers directly, and delays each lane to the
latest lane's mean. On the placement of `place-8` this took the tree's setup
from -358.3 to -272.2 ps and hold from -304.5 to -129.6 ps before repair, and
the port registers to within 34.2 ps (SS) and 24.7 ps (FF) of the mean,
against 55.6 ps (`cts-3`, `runs/cts_3.rst`). On `place-10` the tree gave
-247.8 ps setup and -126.4 ps hold before repair, and on `place-12` -544.7 ps
and -122.8 ps. The worst setup endpoints are now the enables of deep enable
groups, whose paths are longer than the period; on `place-12` the worst is
the frame unit's `finishing`, the enable of its `done_*` registers, which is
not among the groups that can keep their muxes. Repair after the tree is slow at this size: setup repair on
`place-10` reached -76.4 ps after 770 iterations in about two hours, and hold
repair on the tree of `cts-3` stalled at -59.1 ps on one scan input (review
row P16). Neither ran to its end, so there is no repaired tree. Keeping the
twenty deepest enable groups' muxes (`WFE_UNGATE_DEEP_ENABLES=1`) gave
-30.0 ps at placement (`place-11`) but 51.7% of the core, past the floorplan
check's 51.5%, so it stays off until the outline is derived again.

The timing ECO stage on the routed database (`make eco`, `flow/eco.tcl`)
is written and has been run end to end only on the flow's small example
design (`runs/eco_trial.rst`), not on the block.

The RTL passes every run of its testbench but the listed `rate_misses`, the
throughput segments of `rates` and `floor_repeats` included. That run, written for the mutants,
stopped every lane on a frame that ends more than a ring behind the current
row (`520 PRECEDING AND 505 PRECEDING` on keys with repeats), and the end
pointer now passes rows below the floor without a key compare
(`runs/floor_repeats_1.rst`, review row P20). An UNBOUNDED start with a
PRECEDING end gave wrong results without a flag once the input ran ahead, and
whenever the end lay more than a ring behind (review row P21). From
`0fafd85` on the input keeps the rows that the end window has not read, and
an end more than a ring behind is raised to the row below the floor, with the
result flagged wide (`runs/unbounded_floor_1.rst`). `floor_repeats` covers
both. On `d232049` sign-off's coverage passed with 100% of lines and 99.8% of
branches, and its mutant check caught 28 of 30 mutants (93.3%, 18 of 20 in
the control group).

From `bf792c6` on, the bench run `rate_misses` holds the rate segments that
still miss 2.6 rows per cycle (frames of about 512 rows that reach ahead of
the current row, and frames that end below the floor). It checks every result
and fails on the rates, and `tb/pending` lists it. While it fails, sign-off's
coverage and mutant checks do not run at all, because both need every run to
pass (`runs/rate_sliding_1.rst`). So CI judges coverage and mutants on a copy
of the checkout whose bench leaves that run out and whose pending list drops
the rows that excuse it, and `tb/pending` lists both checks for the full
bench. On that copy at `bfaeb91` coverage passed and the mutant check caught
28 of 30 and 18 of 20.

The main open item is the block's size. Narrowing the lane
(`runs/lane_size_1.rst`) and clock gates inferred in synthesis
(`runs/clock_gates_1.rst`) took sign-off's count from 349,980 to 268,967
cells, buffers and ties aside, and the throughput work since brought it to
278,420 at `bfba367`. One-hot selects in place of computed indices in the
frame unit's windows, and suffixes kept at the 41 bits that the result reads,
took the frame unit from 36,493 to 26,478 cells and the whole design to about
239,200 at `193c08a` (sign-off prints 2.3918e+05; `runs/frame_size_1.rst`).
That is still far over the limit of 150,000 and the ceiling of 100,000. The
rest sits in the windows, queues and stage registers held in flip-flops, and
only a lane rework that moves them into memories closes it. The block is one
flat level, so there is no hierarchy to time flat.

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines, and `runs/table.csv` gives each run's RTL and flow
commits. Bench figures are from commit `d601db4`. Figures that rest
on the SRAM macros' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.633 | bench `workload`, `signoff run --only lock,design,bench` at d601db4 (3.298 at fd30835, 3.096 at 4e8d0e6) |
| frames of 1 to 9 rows | 2.6 | 4.000 | bench `rates` at d601db4 |
| sliding frames of 10 to 24 rows | 2.6 | 2.671 to 3.228 | bench `rates` at d601db4 (1.463 to 2.504 at bf792c6) |
| frames of 64 rows | 2.6 | 3.586 and 3.582 | bench `rates` at d601db4 |
| frames of 512 rows | 2.6 | 3.862 and 3.857 | bench `rates` at d601db4 (0.987 and 0.986 at 37e7c6f) |
| one- and two-row partitions | 2.6 | 4.000 | bench `rates` at d601db4 |
| 448/56 key pattern, 448 FOLLOWING | 2.6 | 2.700 | bench `rates` at d601db4 (2.681 at 31cd92e, 2.319 at 4e8d0e6) |
| 448/56 key pattern, 448 PRECEDING | 2.6 | 2.656 | bench `rates` at d601db4 (2.616 at 31cd92e, 2.111 at 4e8d0e6) |
| frames of about 512 rows reaching ahead of the current row | 2.6 | 0.826 to 1.249, **missed** | bench `rate_misses` at d601db4, listed in `tb/pending` |
| frames ending below the floor, keys repeating | 2.6 | 1.128, **missed** | bench `rate_misses` at d601db4, listed in `tb/pending` |
| cells (ceiling) | 100,000 | about 239,200 in the synthesised netlist at `193c08a`, buffers and ties aside, **missed**; 324,174 logic cells in `route-4`'s final database (RTL `bfba367`) | sign-off `size` (prints 2.3918e+05; at most 150,000; 278,420 at `bfba367`, 268,967 at 90e676d, 349,980 at 83f120b); `check_vt` on `route-4` |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -37.4 ps, TNS -36.3 ns | `place-12` (RTL bfba367); -52.8 ps in `place-10` (680b1dc), -30.0 ps in `place-11` with the deep enables' muxes (51.7% of the core) |
| setup at SS, after the tree | 0 at sign-off | -544.7 ps before repair on `place-12` and -247.8 ps on `place-10` (the deep enables of the frame unit's gates), -76.4 ps when setup repair on `place-10` was stopped, **missed** | `place-12` and `place-10` with the split gates, placement parasitics; -272.2 ps on `cts-3`, -358.3 ps in `place-8` |
| hold at SS and FF, after the tree | 0 | -126.4 ps before repair (the `in*` skid registers), **missed**; hold repair on `cts-3` stalled at -59.1 ps on a scan input | `place-10` before repair; `cts-3` with `scripts/repair_trial.tcl` (review row P16) |
| setup at SS, routed | 0 ps | -562.7 ps, TNS -559.3 ns (8,168 endpoints), no repair after the tree, **missed**; -55.5 ps at TT; FF and shift pass | sign-off `slack` on `route-4` (func, SS); -404.5 ps on `route-2` |
| hold at SS and FF, routed | 0 ps | -125.4 ps (SS), -86.7 ps (FF) at the `in*` skid registers, no repair, **missed** | sign-off `slack` on `route-4`, func and shift alike |
| SLVT share of cells | 32% at most | 16.60% | `check_vt` on `route-4`'s final database (16.83% on `place-12`) |
| utilization (cells and macros over the core) | 50% at freeze, 56% at most | 52.3% after the tree and routing; 51.2% placed | `check_utilization` on `route-4`; `check_floorplan` on `place-12`, outline 839.7 x 167.94 um |
| port registers' clock arrival, each lane | within 56 ps of the mean | 26.0 ps (SS) and 16.8 ps (FF) worst, routed parasitics; every SRAM clock pin within its limit | `clock_report.tcl` on `route-4`, one corner a session (34.2 and 24.7 ps on `cts-3`) |
| clock insertion at the registers | | 765.4 ps (SS) and 497.6 ps (FF) mean, spread 67.0 and 55.7 ps | `route-4` |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths (4,517 to 4,583 flops a chain, 343 on `pclk`) | `make scan-sim` on `route-4`'s final netlist |
| four-state reset | no unknown control output | pass | `reset_x_check.sh` in CI |
| RTL against the netlist (sign-off `rtl`) | proved | pass on the final netlist (8 of 113,854 points on 20,000 random cycles) | sign-off on `route-4` (384 registers differed by name on `route-2`) |
| gate-level runs (sign-off `gatesim`) | every run passes | every run passes on the synthesised and the final netlist from every start | sign-off on `route-4` |
| global route | no overflow | 0 overflow, M2 37.3% used | `route-4` |
| detailed routing | no violation | 14,013 after the router's second pass, **missed** | `route-4` (16,400 on `route-2`) |
| GDS | from a committed script | 510 MB, with the router's residue | `route-4` (`runs/route_4.rst`) |
| placement, power grid, macros, extraction, corners, crossings, netlist equivalence, structure, power, IR drop (sign-off) | pass | pass (IR drop rests on the SRAMs' stated power, an estimate) | sign-off on `route-4` |
| slew and port buffers (sign-off `electrical`) | within Liberty and the SDC | 333 pins over 320 ps at SS (split gates' scan enables, configuration gates' delay heads), no repair after the tree, **missed** | sign-off on `route-4` |
| LVS (sign-off, connectivity only in this kit) | no short or open | 537 shorts, **missed** | sign-off on `route-4` (674 on `route-2`) |
| DRC (sign-off, 286 of 1,428 windows) | no violation | 190 markers in 9 rules, **missed** | sign-off on `route-4` |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin file | LEF abstract, netlists, SPEF and Liberty for the slow and fast corners (one corner a session), pin file and SDC; the GDS copy not made | `make views` on `route-2` (`runs/views_route_2.rst`) |
| routing rules, clocks, constraint audit (sign-off `routing`, `clocks`, `sdc`, `constrained`, `exceptions`) | pass | no verdict yet | still running on `route-4` when these figures were taken |

CI (`.ci/run`) runs the bench beside the flow and signoff's early checks on
four cores. A clean clone at `193c08a` passed all five parts in about 27 min
beside sign-off runs (bench 15 of 16 with `rate_misses` listed; coverage and
mutants passed on the copy without it).
Its flow part places without timing, since it gates structure only.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, GNU make, bash, bc.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks, its coverage and mutant checks on a copy whose bench leaves out the listed `rate_misses` run, the four-state reset check and its planted fault, and `scripts/ci_flow.sh` (the flow through global placement without timing, with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS; each restarts from the database of the one before, and reruns when the content of its scripts, constraints, RTL or configuration section changes |
| `make eco` | the timing ECO on the routed database: repair on extracted parasitics, the changed nets and their neighbours routed again, then the final report and GDS in the `eco` variant (sign-off reads it with `-D variant=eco`); `scripts/eco_trial.sh` runs it on the flow's small example design |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC, pin file) |
| `make check-vt`, `make check-pins`, `make check-utilization`, `make clock-report`, `make scan-sim` | our own checks on a database (`CHECK_ODB`, `CLOCK_ODB`, `SCAN_ODB`); each has a `-bad` target that must fail on a planted fault |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |
| `make picture` | a layout picture from `PICTURE_ODB` (`routed` by default, as above; `PICTURE_KIND=placed` for the cell density, as in `runs/wfe_placed.png`) |
| `make signoff` | every stage to the GDS, then `signoff run signoff/wfe.toml` and our own checks on the final database; not yet run to the end (`route-4` ran the stages to the GDS from `place-12`'s kept tree, and sign-off ran on it in groups) |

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

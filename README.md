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

The design is **not signed off**. The RTL is **frozen at `4e8d0e6`**: later
RTL changes name their reason (a report, a review finding or a failing test)
in their commit. Since the freeze, the rebuild was changed for the failing
bench run `rate_partitions` (`runs/rate_partitions_1.rst`,
`runs/rate_partitions_2.rst`), the end pointer for the failing bench run
`floor_repeats` (`runs/floor_repeats_1.rst`), and the end pointer and write
limit of an UNBOUNDED start for review row P21
(`runs/unbounded_floor_1.rst`). The outline was
derived from the cell area at the freeze (specification, "Floorplan"): die
839.7 x 167.94 um, 49.9% utilization in CI at the freeze and 50.7% after
the rebuild change.

The flow has reached a GDS once (`route-2`, `runs/route_2.rst`), on the RTL
of `83f120b` and the first outline, with every timing repair after synthesis
left out and the detailed router stopped after its second pass with 16,400
violations. One whole `signoff run` judged it (`runs/signoff_route_2.rst`);
the run had not ended when these figures were taken, and the checks without
a verdict are listed there. The figures below that name `route-2` are
therefore of an older RTL and outline. A route of the frozen RTL on the new
outline (`route-3`, `runs/route_3.rst`) was stopped in the router's second
pass, short of memory beside a placement run, and wrote nothing. So there is
**no GDS of the frozen RTL yet**.

The clock gates of synthesis were the largest timing miss after the tree.
A gate's clock pin sees the clock before its registers do, and deep enables
missed the gate's check by up to 358 ps (`place-8`, review row P18). From
`8b6cab3` on, the registers behind the worst twenty enables can keep their
muxes (`WFE_UNGATE_DEEP_ENABLES=1`), and from `dc95df2` on, every gate whose registers would arrive early is
delayed in front of its clock pin (review row P19). On the same RTL this took
the tree's setup from -358.3 to -188.4 ps and hold from -304.5 to -145.6 ps
before repair, while placement closed 25.7 ps worse than before, at -76.2 ps
against the placement goal of -55 ps (`place-9`, `runs/place_9.rst`). The
gates' own branches still differ by up to 255 ps in a lane, which is where
the worst setup and hold now lie. Repair after this tree is reported in
`runs/place_9.rst`. The muxes take the placed design to 52.0% of the core,
past the floorplan check's 51.5%, so the committed configuration leaves them
out until the outline is derived again from that area.

The timing ECO stage on the routed database (`make eco`, `flow/eco.tcl`)
is written and has been run end to end only on the flow's small example
design (`runs/eco_trial.rst`), not on the block.

The RTL passes every run of its testbench from `0fafd85` on, the throughput
segments and `floor_repeats` included. That run, written for the mutants,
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

The main open item is the block's size. Narrowing the lane
(`runs/lane_size_1.rst`) and clock gates inferred in synthesis
(`runs/clock_gates_1.rst`) took sign-off's count from 349,980 to 268,967
cells, buffers and ties aside (288,250 when the deep enables keep their
muxes), against at most 150,000 and a ceiling of
100,000. The rest sits in the frame windows, queues and stage registers
held in flip-flops, and only a lane rework that moves them into memories
closes it. The block is one flat level, so there is no hierarchy to time
flat.

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines, and `runs/table.csv` gives each run's RTL and flow
commits. Bench figures are from commit `fd30835`, and those of the 448/56
key pattern from `31cd92e`, where the others are unchanged. Figures that rest
on the SRAM macros' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.298 | bench `workload`, `signoff run --only lock,design,bench` at fd30835 (3.096 at 4e8d0e6) |
| frames of 1 to 8 rows | 2.6 | 4.000 | bench `rate_frames` at fd30835 |
| frames of 64 rows | 2.6 | 3.250 and 3.243 | bench `rate_frames` at fd30835 |
| frames of 512 rows | 2.6 | 3.846 and 3.844 | bench `rate_frames` at fd30835 (0.987 and 0.986 at 37e7c6f) |
| one- and two-row partitions | 2.6 | 4.000 | bench `rate_partitions` at fd30835 |
| 448/56 key pattern, 448 FOLLOWING | 2.6 | 2.681 | bench `rate_partitions` at 31cd92e (2.688 at fd30835, 2.319 at 4e8d0e6) |
| 448/56 key pattern, 448 PRECEDING | 2.6 | 2.616 | bench `rate_partitions` at 31cd92e (2.569 at fd30835, 2.111 at 4e8d0e6) |
| frames of about 512 rows reaching ahead of the current row | 2.6 | 0.825 to 1.283, **missed** | a copy of the testbench outside the bench (`runs/rate_frames_1.rst`, `runs/rate_partitions_1.rst`); no bench run yet |
| sliding frames of 9 to about 30 rows | 2.6 | about 1.6, **missed** | a lane-level probe outside the bench; no bench run yet |
| cells (ceiling) | 100,000 | 288,250 in the synthesised netlist, buffers and ties aside, **missed** | sign-off `size` on the synthesis of `place-9` (at most 150,000; 268,967 in `clock-gates-1` with every enable group gated, 307,997 without the clock gates, 349,980 at 83f120b) |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -76.2 ps, TNS -91.5 ns, **missed** with the deep enables' muxes back in the data paths | `place-9` (RTL fd30835, flow 8b6cab3); -50.5 ps in `place-8` with those registers gated, -63.1 ps in `place-7` |
| setup at SS, after the tree | 0 at sign-off | -188.4 ps before repair, between gated branches of the front stack and frame, **missed** | `place-9` second tree (flow dc95df2), placement parasitics; -244.3 ps on its first tree, -358.3 ps in `place-8` (clock gates' enables) |
| hold at SS and FF, after the tree | 0 | -145.6 ps (SS) and -103.6 ps (FF) before repair, on scan inputs between gated branches, **missed** | `place-9` second tree; -304.5 ps in `place-8`; in `place-7` repair reached -48.3 ps and stalled (review row P16) |
| setup at SS, routed | 0 ps | -404.5 ps, TNS -1,976 ns, no repair, **missed** | sign-off `slack` on `route-2` (func, SS) |
| hold at SS and FF, routed | 0 ps | -128.9 ps (SS), -92.2 ps (FF), no repair, **missed** | sign-off `slack` on `route-2`; shift the same since the shift constraints of 90e676d (-536.6 ps before) |
| SLVT share of cells | 32% at most | 18.49% | `check_vt` on `place-5` |
| utilization (cells and macros over the core) | 50% | 50.7% | `check_floorplan` in CI at 14fbab2, outline 839.7 x 167.94 um (49.9% at 146565e, before the rebuild change after the freeze) |
| port registers' clock arrival, each lane | within 56 ps of the mean | 58.2 to 69.4 ps (SS) worst by lane, **missed**; 49.9 to 53.6 ps (FF); every SRAM clock pin within its limit | `clock_report.tcl` on the tree of `place-8` (no repair, placement parasitics), one corner a session; 45.8 ps (SS) on the fast placement of `clock-gates-1` |
| clock insertion at the registers | | 787.8 ps (SS) and 520.8 ps (FF) mean | `place-8` |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths (4,471 and 4,406 flops a chain, 343 on `pclk`) | `make scan-sim` on the fast placement of 146565e |
| four-state reset | no unknown control output | pass | `reset_x_check.sh` in CI |
| RTL against the netlist (sign-off `rtl`) | proved | pass on the whole design's synthesised database (7 of 7 items; 8 of 113,434 points on random cycles); on the final netlist of `route-2` 384 registers differ by name, **missed** | synthesis of 14fbab2 (`runs/rtl_check_1.rst`); `runs/signoff_route_2.rst`, before the names were kept |
| gate-level runs (sign-off `gatesim`) | every run passes | every functional run passes on both netlists; the two throughput runs of that RTL fail as on the RTL | sign-off on `route-2` |
| global route | no overflow | 0 overflow, M2 37.8% used | `route-2` |
| detailed routing | no violation | 16,400 after the router's second pass, **missed** | `route-2` |
| GDS | from a committed script | 635 MB, with the router's residue | `make final`, `route-2` |
| placement, power grid, macros, extraction, corners, crossings, netlist equivalence, power (sign-off) | pass | pass | sign-off on `route-2` |
| slew and port buffers (sign-off `electrical`) | within Liberty and the SDC | 115 pins over 320 ps at SS; 3 scan ports without a buffer (buffered in the flow since 90e676d), **missed** | sign-off on `route-2` |
| LVS (sign-off, connectivity only in this kit) | no short or open | 674 shorts, **missed** | sign-off on `route-2` |
| DRC (sign-off, 346 of 1,729 windows) | no violation | 177 markers in 8 rules, **missed** | sign-off on `route-2` |
| hand-off views | GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin file | LEF abstract, netlists, SPEF and Liberty for the slow and fast corners (one corner a session), pin file and SDC; the GDS copy not made | `make views` on `route-2` (`runs/views_route_2.rst`) |
| IR drop, routing rules, clocks, constraint audit (sign-off) | 3% IR drop | no verdict yet | the whole run on `route-2` had not reached them when these figures were taken (`runs/signoff_route_2.rst`); `power` passed |

CI (`.ci/run`) runs the bench beside the flow and signoff's early checks on
four cores. Clean clones at 146565e and 14fbab2 passed all four parts in
20 min 4 s and 22 min 27 s, with other runs on the machine. Its flow part
places without timing, since it gates structure only.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, GNU make, bash, bc.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the four-state reset check and its planted fault, and `scripts/ci_flow.sh` (the flow through global placement without timing, with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS; each restarts from the database of the one before, and reruns when the content of its scripts, constraints, RTL or configuration section changes |
| `make eco` | the timing ECO on the routed database: repair on extracted parasitics, the changed nets and their neighbours routed again, then the final report and GDS in the `eco` variant (sign-off reads it with `-D variant=eco`); `scripts/eco_trial.sh` runs it on the flow's small example design |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC, pin file) |
| `make check-vt`, `make check-pins`, `make check-utilization`, `make clock-report`, `make scan-sim` | our own checks on a database (`CHECK_ODB`, `CLOCK_ODB`, `SCAN_ODB`); each has a `-bad` target that must fail on a planted fault |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |
| `make picture` | a layout picture from `PICTURE_ODB` (`routed` by default, as above; `PICTURE_KIND=placed` for the cell density, as in `runs/wfe_placed.png`) |
| `make signoff` | every stage to the GDS, then `signoff run signoff/wfe.toml` and our own checks on the final database; not yet run to the end (`route-2` ran the stages to the GDS, and sign-off ran on it separately) |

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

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

Signal routing on M2 to M7 of the freeze outline, 839.7 x 167.94 um, with
the six macros of each lane along the south edge and lane 0 at the west (run
`route-4`: RTL `bfba367`, flow `7f4d5a4`; drawn by `make picture` from its
final database).

![Placed layout of place-21](runs/wfe_placed.png)

Cell density of the placed and repaired design on the outline of 764.1 x
152.82 um (run `place-21`: RTL `53cc1c2`; drawn by `make picture
PICTURE_KIND=placed` from its placed database).

## Status

The design is **not signed off**. The RTL is **frozen at `4e8d0e6`**: later
RTL changes name their reason (a report, a review finding or a failing test)
in their commit. Since the freeze, the rebuild was changed for the failing
bench run `rate_partitions`, now part of `rates` (`runs/rate_partitions_1.rst`,
`runs/rate_partitions_2.rst`), the end pointer for the failing bench run
`floor_repeats` (`runs/floor_repeats_1.rst`), the end pointer and write
limit of an UNBOUNDED start for review row P21
(`runs/unbounded_floor_1.rst`), the start window and background rebuild
for the failing bench run `rate_misses` (`runs/rate_sliding_1.rst`), the
finished-row registers' enable for review row P18
(`runs/done_enable_1.rst`), and every lane unit for the size report
(`runs/frame_size_1.rst`, `runs/input_size_1.rst`,
`runs/result_size_1.rst`, `runs/frame_size_2.rst`,
`runs/port_inverters_1.rst`, `runs/size_2.rst`, `runs/size_4.rst`), and the
fast-path values for the result unit's worst placed path
(`runs/flat_lane_1.rst`). Each size change kept every result of the bench.
Results leave the result unit one cycle earlier since the first round, and
the last round's 10-entry boundary queue and start window in slots moved the
one-row partitions to 3.077 rows per cycle and the frames of 16 to 64 rows by
at most 0.031, all above the goal.

The size rounds took sign-off's count from 239,183 cells at `193c08a` to
181,670 at `81fea24`, with the lane synthesised flat but for its aggregate
operators (`runs/size_2.rst`, `runs/flat_lane_1.rst`). The last round
(`runs/size_4.rst`) brings the block **within the size limit**: 149,601 cells
at `53cc1c2`, buffers and ties aside, against at most 150,000 (one lane
37,017 cells). It came from the windows' slots by row number, the step group
shared between the back aggregate and the fast path, a 10-entry boundary
queue, register polarity for the flat lane and one mapping pass for the
lane's logic. The block is still above the specification's ceiling of
100,000 and almost three times the plan, and the margin to the limit is 399
cells. The cell area fell with it, so the outline was derived again
(specification, "Floorplan"): die 764.1 x 152.82 um, 5.0:1, where CI's fast
placement reads 50.3%. On it the placement with setup repair closes
to -4.7 ps at SS (`place-21`, TNS -0.11 ns), within the placement goal of -55 ps. The RTL
of `5d6f5b7`, with the end window's keys in slots as well, placed only to
-73.9 ps there (`place-20`), and the keys shift again. The routed runs, `route-4`
included, were made on the freeze outline of 839.7 x 167.94 um with older
RTL. The tree on `place-18` (`cts-5`, `runs/cts_5.rst`) no longer shows the
finished-row gate of P18; before any repair it reads -233.4 ps at the enables
of gates of synthesis and of the lane gates, and -123.7 ps of hold at the
`in*` skid registers. The tree on `place-21` (`cts-6`, `runs/cts_6.rst`)
shows the same three kinds of miss before repair: -214.8 ps at lane 3's gate
enable, TNS -128.1 ns, and -134.9 ps of hold. Sign-off's `equiv` and `rtl`
checks pass on `place-21`'s placed netlist.

The flow has reached a GDS (`route-4`, `runs/route_4.rst`): the tree of
`place-12` (RTL `bfba367`) routed with no timing repair after the tree, and
the detailed router stopped after its second pass with 14,013 violations.
Sign-off judged its final database and GDS in groups, in both modes and at
both corners, and the figures below that name `route-4` come from it.
`routing` fails on the router's residue (884 shorts and 12,268 rule
markers, no open net). `sdc`, `constrained` and `exceptions` pass, after
a constraint audit of 4 h 24 min on this database. `clocks` fails on clock
slew at TT: 4,556 of 36,613 register clock pins over 60 ps, up to 98.5 ps,
nearly all behind the split gate copies (review row P24); the tree and the
port skew pass. `goals` and `record` need a whole run. The GDS is of an older RTL than main's.

Setup after the tree is the largest timing miss. On `route-4`, 7,134 of the
8,168 failing endpoints at SS lie in the frame units, the worst by 562.7 ps
at the enables of the gate of the finished-row registers (review row P18),
and next the end pointer's window shift at up to 195 ps, before any repair.
From `88b2073` on, that gate's enable is the unit's `busy` register instead
of the end of the pointer loops, which took its arrival from 673.3 to
108.3 ps in the frame unit alone, unwired (`runs/done_enable_1.rst`), and
on the tree of `place-18` (`cts-5`) that gate no longer appears among the
failing endpoints.
Repair after the tree is slow at this size: setup repair on `place-10`
reached -76.4 ps after 770 iterations in about two hours, and hold repair on
the tree of `cts-3` stalled at -59.1 ps on one scan input (review row P16).
Neither ran to its end, so there is no repaired tree. Keeping the twenty
deepest enable groups' muxes (`WFE_UNGATE_DEEP_ENABLES=1`) gave -30.0 ps at
placement (`place-11`) on more area. The tree stage with the fixed names of
the split gates' clock nets (review row P23) was run on `place-12`'s
placement without repair (`cts-4`, `runs/cts_4.rst`), and no net there
shares an instance's name.

The timing ECO stage on the routed database (`make eco`, `flow/eco.tcl`)
is written and has been run end to end only on the flow's small example
design (`runs/eco_trial.rst`), not on the block.

The RTL passes every run of its testbench but the listed `rate_misses`. That
run holds the rate segments that miss 2.6 rows per cycle: frames of about
512 rows that reach ahead of the current row, frames that end below the
floor, and 448 PRECEDING on the 448/56 key pattern over 2,016 rows, where the
start passes 8 rows for one row, more than the 4 keys compared per cycle
(`runs/rate_sliding_1.rst`, `runs/mutants_2.rst`). It checks every result
and fails on the rates, and `tb/pending` lists it. While it fails, sign-off's
coverage and mutant checks do not run, because both need every run to pass.
So CI judges them on a copy of the checkout whose bench leaves that run out
and whose pending list drops the rows that excuse it, and `tb/pending` lists
both checks for the full bench. A new segment of the `frames` run catches a
second rebuilt segment's wrong end (`runs/mutants_2.rst`), and three
survivors of earlier draws are argued there: one costs only rate, two are
judged equivalent from the RTL. The background-rebuild fault, which costs
only rate, is now caught by a floor on every lane's rate in each segment of
the `rates` run. A write enable of the top key entry, which survives the draw
on `53cc1c2`, is proved equivalent by `make formal` and still counts as a
survivor in sign-off's figure (`runs/mutants_3.rst`). The block is one flat
level, so there is no hierarchy to time flat.

Figures below come from the runs named; the run records in `runs/` give the
tool's own lines, and `runs/table.csv` gives each run's RTL and flow
commits. Bench figures at `53cc1c2` come from the testbench built with
Verilator outside sign-off; CI's bench check at `62c8793` printed the same workload figure, 3.635. Figures that rest on the
SRAM macros' typical-only views are estimates.

| target | specification | measured | run |
|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | bench `workload` at `53cc1c2` (3.633 at d601db4, 3.298 at fd30835, 3.096 at 4e8d0e6) |
| frames of 1 to 9 rows | 2.6 | 4.000 | bench `rates` at `53cc1c2` |
| sliding frames of 10 to 24 rows | 2.6 | 2.671 to 3.206 | bench `rates` at `53cc1c2` (2.671 to 3.228 at d601db4, 1.463 to 2.504 at bf792c6) |
| frames of 64 rows | 2.6 | 3.559 and 3.559 | bench `rates` at `53cc1c2` (3.586 and 3.582 at d601db4) |
| frames of 512 rows | 2.6 | 3.862 and 3.857 | bench `rates` at `53cc1c2` (0.987 and 0.986 at 37e7c6f) |
| one- and two-row partitions | 2.6 | 3.077 and 4.000 | bench `rates` at `53cc1c2`, 10-entry boundary queue (4.000 with 16 entries) |
| 448/56 key pattern, 448 FOLLOWING | 2.6 | 2.700 | bench `rates` at `53cc1c2` (2.681 at 31cd92e, 2.319 at 4e8d0e6) |
| 448/56 key pattern, 448 PRECEDING | 2.6 | 2.662 over 1,512 rows; 2.492 and 2.464 over 2,016 rows, where the start passes 8 rows for one row, **missed** | bench `rates` and `rate_misses` at `53cc1c2` (2.656, 2.484 and 2.458 at d601db4); the longer segments listed in `tb/pending` |
| frames of about 512 rows reaching ahead of the current row | 2.6 | 0.826 to 1.249, **missed** | bench `rate_misses` at d601db4, listed in `tb/pending` |
| frames ending below the floor, keys repeating | 2.6 | 1.128, **missed** | bench `rate_misses` at d601db4, listed in `tb/pending` |
| cells (limit 150,000; ceiling 100,000) | 100,000 | 149,601 in the synthesised netlist at `53cc1c2`, buffers and ties aside: within the limit, above the ceiling; 170,609 logic cells in `place-21`'s placed database; 324,174 in `route-4`'s final database (RTL `bfba367`) | sign-off `size` (prints 1.496e+05, passed; 145,865 at `5d6f5b7`, 181,670 at `81fea24`, 188,415 at `51ea2ff`, 239,183 at `193c08a`), `runs/size_4.rst`; `check_vt` on `place-21` and `route-4` |
| setup at SS, placed, before repair | | -85.5 ps, TNS -4.5 ns | `place-21` (RTL `53cc1c2`, `runs/size_4.rst`); -196.4 ps in `place-20` (`5d6f5b7`), -145.6 ps in `place-19` (`954251c`, previous outline) |
| setup at SS, placed and repaired | -55 ps at placement, 0 at sign-off | -4.7 ps, TNS -0.11 ns (45 endpoints, the worst the frame unit's finished-row suffix and `mid_key`) | `place-21` (RTL `53cc1c2`, outline 764.1 x 152.82 um); -73.9 ps in `place-20` (`5d6f5b7`), -20.1 ps in `place-19` (`954251c`) and -30.1 ps in `place-18` (`81fea24`) on the previous outline |
| setup at SS, after the tree | 0 at sign-off | -214.8 ps before repair, TNS -128.1 ns on `cts-6` (`place-21`); -233.4 ps before repair, TNS -219.3 ns on `cts-5` (enables of gates of synthesis and of the lane gates), **missed**; -544.7 ps on `place-12`, -76.4 ps when setup repair on `place-10` was stopped | `cts-6` on `place-21` and `cts-5` on `place-18`, placement parasitics (`runs/cts_6.rst`, `runs/cts_5.rst`); `place-12` and `place-10` with the split gates |
| hold at SS and FF, after the tree | 0 | -134.9 ps before repair on `cts-6`, -123.7 ps on `cts-5` (the `in*` skid registers), **missed**; hold repair on `cts-3` stalled at -59.1 ps on a scan input | `cts-6` and `cts-5` before repair; `cts-3` with `scripts/repair_trial.tcl` (review row P16) |
| setup at SS, routed | 0 ps | -562.7 ps, TNS -559.3 ns (8,168 endpoints), no repair after the tree, **missed**; -55.5 ps at TT; FF and shift pass | sign-off `slack` on `route-4` (func, SS); -404.5 ps on `route-2` |
| hold at SS and FF, routed | 0 ps | -125.4 ps (SS), -86.7 ps (FF) at the `in*` skid registers, no repair, **missed** | sign-off `slack` on `route-4`, func and shift alike |
| SLVT share of cells | 32% at most | 17.23% placed; 16.60% routed | `check_vt` on `place-21`; on `route-4`'s final database |
| utilization (cells and macros over the core) | 50% at freeze, 56% at most | 50.0% estimated for the outline 764.1 x 152.82 um; 50.3% in CI's fast placement; 50.4% after placement and repair in `place-21`; 52.3% after the tree and routing of `route-4` on the freeze outline | specification, "Floorplan"; `check_floorplan` on CI's placement and on `place-21`; `check_utilization` on `route-4` |
| port registers' clock arrival, each lane | within 56 ps of the mean | 26.0 ps (SS) and 16.8 ps (FF) worst, routed parasitics; every SRAM clock pin within its limit | `clock_report.tcl` on `route-4`, one corner a session (34.2 and 24.7 ps on `cts-3`) |
| clock insertion at the registers | | 765.4 ps (SS) and 497.6 ps (FF) mean, spread 67.0 and 55.7 ps | `route-4` |
| pins against the pin file | no miss | 930 of 930 | `check_pins` on `place-5` |
| scan chains | nine, flushed through | all nine pass at their counted lengths (4,237 to 4,303 flops a chain, 343 on `pclk`; 52,020 cycles) | `scripts/scan_shift_sim.sh` on `place-21`'s placed netlist; the planted fault failed as expected on `place-18` (4,517 to 4,583 flops a chain on `route-4`'s final netlist) |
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
| routing rules (sign-off `routing`) | no violation, no open | 884 shorts and 12,268 rule markers, no open net, **missed** | sign-off on `route-4` |
| clocks (sign-off `clocks`) | sharp edges, port registers near the mean | clock slew at TT over 60 ps at 4,556 of 36,613 register clock pins (up to 98.5 ps), **missed**; tree and port skew pass (35.7 ps at SS) | sign-off on `route-4` |
| constraint audit (sign-off `sdc`, `constrained`, `exceptions`) | pass | pass | sign-off on `route-4`; `signoff run --early` in CI |
| coverage and mutants (sign-off, on the bench without `rate_misses`) | 90% of lines and branches; mutants 85% and 70% | 100% of lines, 99.8% of branches; 29 of 30 and 20 of 20 mutants caught | CI's copy run by hand on the RTL of `53cc1c2` with the lane floors of the `rates` run (`runs/mutants_3.rst`), not yet on `fef2751`, whose bench fails `resets` and `reset_sweep`; the survivor, a write enable of the top key entry, is proved equivalent by `make formal` |

CI (`.ci/run`) runs the bench beside the flow and signoff's early checks on
four cores. Clean clones at `62c8793` and `167e9ec` passed all five parts in about 14 min
beside other runs: bench 15 of 16 with `rate_misses` listed, coverage and
mutants on the copy without it, the four-state reset check and its planted
fault, and the flow part with the floorplan check at 50.3% on the outline of
764.1 x 152.82 um. Its flow part places without timing, since it gates
structure only.

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator,
Icarus Verilog, SymbiYosys with Yices, GNU make, bash, bc.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks, its coverage and mutant checks on a copy whose bench leaves out the listed `rate_misses` run, the four-state reset check and its planted fault, the top key entry's equivalence proof and its planted change, and `scripts/ci_flow.sh` (the flow through global placement without timing, with its gates, `signoff run --early` and the floorplan and scan check) |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final` | the flow stages to the GDS; each restarts from the database of the one before, and reruns when the content of its scripts, constraints, RTL or configuration section changes |
| `make eco` | the timing ECO on the routed database: repair on extracted parasitics, the changed nets and their neighbours routed again, then the final report and GDS in the `eco` variant (sign-off reads it with `-D variant=eco`); `scripts/eco_trial.sh` runs it on the flow's small example design |
| `make views` | the hand-off views from the final database (GDS, LEF abstract, netlists, SPEF and Liberty per corner, SDC, pin file) |
| `make check-vt`, `make check-pins`, `make check-utilization`, `make clock-report`, `make scan-sim` | our own checks on a database (`CHECK_ODB`, `CLOCK_ODB`, `SCAN_ODB`); each has a `-bad` target that must fail on a planted fault |
| `scripts/reset_x_check.sh [PATCH]` | the four-state reset simulation in Icarus; with a patch from `tests/cases/` it must fail |
| `make formal` | the proof that the frame unit with its top key entry also written on a one-row step is equivalent to the RTL (`scripts/formal_key_entry.sh`, about 10 min on one core), and the planted change in `tests/cases/` that must fail it |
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

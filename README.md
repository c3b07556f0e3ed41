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

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-15` of
`release-8`): four copies of the routed lane on the south core edge, the
top's logic in the west strip and its clock spine in the north channel,
drawn by `make picture`. The routed lane of `release-8` (run `lane-12`) is
in `runs/wfe_lane_routed.png`, drawn by `make lane-picture`.

## Status

The block is **not signed off**. The figures below come from `release-8`
(`runs/release_8.rst`), a `make signoff RECORD=1` from a clean checkout of
`9fd798e`, taken forward during the run to `4152ac4`, which changes only the
pending list. The testbench gained a case in the `frames` run after the
run (`f9b36d3`, run `mutants-6`); CI passed on it (`ci-15`).

| level | verdict | what is open |
|---|---|---|
| `wfe_lane` (`lane-signoff-10`) | SIGNOFF FAIL, 21 checks pass | the one failure is the pending list's setup row, which the run still carried while setup passed; `signoff run --only slack` with the row removed passes (`lane-signoff-10-slack`). Listed: `rate_misses` (bench, coverage, mutants, gatesim) and one clock pin at 61.3 ps at TT |
| `wfe`, base outline (`top-15`) | SIGNOFF OPEN, 20 checks pass | listed: `rate_misses`, the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl) and the port buffer item, both limits of the command, and the lane not PASS (levels) |
| `wfe_cut`, cut outline (`cut-8`) | SIGNOFF OPEN, 21 checks pass | as for the base |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload`, `lane-signoff-10` |
| frames on keys in peer groups of 2 to 4 | 2.6, 0.65 a lane | 2.660 to 4.000 on 20 segments, frames behind, around and ahead of the current row and wider than the ring, from even and odd rows | same RTL | bench `rates`, run `bench-9`; every bench run unchanged since (`frame-timing-1`, `mutants-6`) |
| frames that end after the current row and 507 rows or more past `lo` (within 4 rows of the reach or past it); frames that start 476 to 496 rows ahead and end 5 to 20 rows short of the reach; frames that start 504 rows or more back (at most 6 rows above the floor, or below it) and end within 46 rows above the floor; frames that end below the floor; frames of 15 rows, and at some places 21 to 27 rows, behind the current row | 2.6 | 0.889 to 2.599 on 6,000-row partitions, **missed**, listed | same RTL | bench `rate_misses`, run `bench-9`; class edges from run `rate-misses-3` |
| cells, lane | 75,000 at most | 43,525 synthesised | same lane | `lane-signoff-10` |
| cells, top's own logic | 4,000 at most | 1,703 | 1,703 | `top-15`, `cut-8` |
| die area | 116,800 um2 at most | 116,770 | 113,262 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane +11.1 ps; top +98.6 ps | top +87.6 ps | `lane-signoff-10`, `top-15`, `cut-8` |
| hold at SS and FF | 0 | lane +0.6 ps; top +18.4 ps | top +9.3 ps | as above |
| flat timing of both levels | 0; slew 320 ps | met: setup +11.1 ps at SS (the lane's own), +34.7 ps from the top into a lane; hold +15.8 ps at SS and +0.6 ps at FF (the lane's own), +12.8 ps from the top; shift met | setup met (+11.1 ps); hold -21.5 ps at SS and -25.9 ps at FF from the ports into lane 0's input skid buffer, -10.0 ps at FF in shift, **missed**, listed | `make flat-timing` in OpenSTA, `own-checks-8` |
| clock slew at TT | 60 ps | lane 61.3 ps on one pin, **missed**, listed; top 28.2 ps | 26.2 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 18.7 ps | same lane | `lane-signoff-10` |
| top registers against the lane registers | 55.6 ps (20 aimed) | -5.7 ps SS, 11.1 ps FF (estimated wires) | 23.6 ps SS, 37.0 ps FF (estimated wires) | `make clock-offset`, `own-checks-8` |
| slew at SS | 320 ps | lane 267.6 ps worst; top 268.1 ps | 222.8 ps | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.68% VDD, 0.77% VSS (estimate); top 0.90% VDD, 0.30% VSS (estimate) | 0.90% VDD, 0.32% VSS (estimate) | sign-off `ir` |
| power at TT | | 39.75 mW a lane (estimate); 159.4 mW the block (estimate) | 159.4 mW (estimate) | sign-off `power` |
| utilization of both levels over the core | 50% at freeze, 56% at most after the cut | lane placed at 57.4% of its own core against its share of 55.9% +/- 1.7; both levels 54.0% | 55.7% | `make lane-check-floorplan`, `make check-utilization`, `own-checks-8` |
| SLVT share | 32% at most | 17.43% | 17.45% | `make check-vt`, `own-checks-8` |
| routing, DRC, LVS | no violation | lane pass; top pass | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | north lowered by exactly 4.590 um, 0.000 um worst difference on every edge | `make compare-outlines`, `own-checks-8` |
| scan shift | every chain at its length | all nine chains (4,392, seven of 4,262 or 4,263, and 343 flops), from both initial states | same netlist | `make scan-sim`, `own-checks-8` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.84% of branches; 27 of 30, 19 of 20 | same RTL | CI's copy at `f9b36d3` (`ci-15`) |

Figures that rest on the SRAMs' typical-only views (power, drop, paths
through the macros) are estimates.

Open:

- Throughput: the frame classes of the targets table stay listed, and the
  specification's Throughput section places them against the current row,
  the reach and the floor (run `rate-misses-3`). A frame that ends far
  behind the current row keeps the rebuild's reads ahead of the input's
  writes, so its front-stack segments take their size from the rows in hand
  at the first background rebuilds and keep it (`301 PRECEDING AND 281
  PRECEDING` 2.666 after the reset, 2.537 after itself, where the partition
  before left the ring full, run `rate-order-1`). A trial that gives the
  rebuild priority only while the ring also holds 16 rows past the current
  row runs both at 3.035 and 3.145, but lowers the workload from 3.635 to
  3.588 and `510 PRECEDING AND 500 PRECEDING` from 1.846 to 1.714, and is
  not in the RTL.
- `448 FOLLOWING` on the 448/56 pattern, outside the requirement, reads
  2.639 on 14,400 rows (`rate_misses`, run `bench-9`), below release-3's
  2.662.
- One lane clock pin, `u_front_stack.first_word/CLK`, reads 61.3 ps at TT
  against 60 ps (`lane-signoff-10`). The tree builder hung this register
  straight on a branch net whose BUFx12 also drives seven leaf buffers and
  reaches the register 52 um away. One of those leaves is now a BUFx16f for
  the front stack's macro clock pins, which loads the branch more. The
  delay line's leaf, over the limit in release-7, is now under it.
- The lane's sign-off verdict of the run is FAIL, because the pending list
  still carried the setup row when setup passed. The row was removed during
  the run, and `--only slack` then passed (`lane-signoff-10-slack`); the
  lane's whole sign-off was not run again, so the tops' `levels` item read
  the FAIL verdict.
- Hold at FF in the lane is met by 0.6 ps only (`lane-signoff-10`), where the
  flow's repair aims at 10 ps on estimated wires.
- Flat timing across both levels (`own-checks-8`): the base meets setup,
  hold and shift. The cut misses hold from its ports into lane 0's input
  skid buffer by 21.5 ps at SS and 25.9 ps at FF, where the top's sign-off,
  over the lane's timing models, reads +9.3 ps (`cut-8`); release-7 read
  -11.9 ps at FF there. In the shift mode it misses hold at FF by 10.0 ps
  into the same buffer's count (release-7: -8.0 ps). The base's ECO added 6
  feed delays at lane pins, the cut's none.
- Limits of the `signoff` command (`tool:` rows), tried again in
  release-8: `[[inserted]]` cannot name the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl), and the port buffer item cannot see the lanes' buffers (478 ports in `top-15`, 726 in `cut-8`).
  `make check-port-buffers` stands in (`own-checks-8`).
- `make clock-offset` estimates the clock wires from placement.
- An event taken less than 12 `pclk` cycles before `rst_n` falls may be
  dropped (specification, "Resets").
- The testbench's scoreboard does not model the two configuration slots in
  random traffic. It accepts any set between the oldest possible and the
  newest, so a lane that keeps an older set for whole partitions after
  CONTROL reads 0 passes there. The slot race has a directed test in the
  `commit` runs.
- Mutants of sign-off's draw: 24 is proved equivalent by `make
  formal-oldest-entered` (run `mutants-5`), but sign-off's check still
  counts it as a survivor. 90 and 28 are caught by checks on result timing
  that the specification does not fix. The `wide` run fails on 90 by the
  gap before an UNBOUNDED start's first result, which holds only while the
  end window is full at that row. The `frames` run fails on 28 by a 34-cycle
  gap after a one-row partition (the limit is 16), which needs one of its
  16 passes to hold the second row in a full result queue, so a change of
  the queue's depth could hide it again (run `mutants-6`).
- `make formal-frame-timing` starts its base case from the all-zero state,
  so registers without a reset are taken as equal and zero in both units
  at the start.
- The history of the flat block, the size rounds and the closure runs is in
  `runs/` (`runs/table.csv` and the records).

Closed since release-7:

- Lane setup at SS: +11.1 ps (release-7: -11.3 ps on 15 endpoints). The
  frame unit keeps `e - b` in a register and forms the fast start's sums
  from one-hot places, which took 118 to 179 ps off its paths from `e` in a
  synthesis proxy (run `frame-timing-1`). Every bench run gives the same
  results, and `make formal-frame-timing` proves the unit equal to its
  earlier version at every output and register. The lane's tree stage took
  13 minutes instead of 58, and the threshold ECO had no setup path to mend.
- The lane's placement holds 7,111 um2 of cells, 57.4% of its core, inside
  its share of the block's 50% (release-7: 57.7%).
- The delay line's clock leaf gets its BUFx16f: the tree builder's dummy
  loads no longer count as clock buffers (`u_result.emit_from_buffer/CLK`:
  61.5 ps in release-7, under the limit now).
- Mutant 28, which the frame unit's change brought into sign-off's draw, is
  caught by the `frames` run (`mutants-6`, CI `ci-15`).

## Using it

Tools: the installed `signoff` command (the project's sign-off), Yosys with
`read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA
(`sta`, for `make flat-timing`), Verilator, Icarus Verilog, SymbiYosys with
Yices, GNU make, bash, Python 3.

| command | what it does |
|---|---|
| `.ci/run` | the test command: sign-off's lock, design and bench checks; coverage and mutants on a copy whose bench leaves out the listed `rate_misses`; the four-state reset check, the lane gate check, the proof of the top key entry and that of `oldest_entered` (mutant 24), each with its planted faults; `scripts/ci_flow.sh` (the lane through global placement with its gates, `signoff run --early` of both levels, the lane's floorplan and scan check) |
| `make lane-synth` ... `make lane-grt`, `make lane-route`, `make lane-final` | the lane's stages; each restarts from the database of the one before, and reruns when the content of its inputs changes |
| `make lane-vt` | the lane's threshold ECO: cells on the routed lane's failing setup paths go to their SLVT twins, which keep every wire, and any swap that breaks hold goes back; the views, the top and the lane's sign-off read its result |
| `make lane-views`, `make lane-insertion`, `make lane-supply` | the lane's abstract, netlists, GDS and timing models (slow, fast, typical; one corner a session); its registers' clock arrival for the top's tree; its drop run's feed points from the top's floorplan |
| `make synth` ... `make final`, `make eco` | the top's stages over four copies of the lane's views (`WFE_LANE_VIEWS` can name another folder); `WFE_OUTLINE=cut` builds the cut outline from the base's netlist and chain order |
| `make views` | the hand-off views of an outline (`WFE_OUTLINE=base` or `cut`) into `build/views/` |
| `make signoff` | the lane, then both outlines side by side, from a clean checkout to their GDS and sign-off (`signoff/wfe_lane.toml`, `wfe.toml`, `wfe_cut.toml`), then our own checks (`scripts/signoff_levels.sh`) |
| `make compare-outlines`, `make check-port-buffers` | the pins of the two outlines against each other and their pin files; a buffer at every north and south port, the top's or the lane's own; each with a planted fault (`-bad`) |
| `make lane-check-floorplan`, `make check-utilization`, `make check-vt`, `make clock-offset`, `make flat-timing` | our own checks; each has a `-bad` case that must fail |
| `make scan-sim`, `make scan-sim-bad` | scan shift through all nine chains of the top's and the lane's final databases (`SCAN_TOP_ODB`, `SCAN_LANE_ODB`), and the planted faults that it must fail on |
| `make formal` | the proof that the top key entry's write enable mutant is equivalent, and its planted change |
| `make formal-oldest-entered` | the proof that bit 4 of `guard - row_number` in `oldest_entered` changes nothing (mutant 24), and its planted change |
| `make formal-frame-timing` | the proof that the frame unit behaves exactly as it did before it kept `e - b` (run `frame-timing-1`), and its planted change |
| `make lane-gate` | the lane clock gate against its two rules on the RTL, and the two planted faults that it must fail on |

Make `build/` a link to a folder with room (the flow writes several GB).

Three trial flows stay in the tree but are not part of `make signoff` or CI:
`make lane-eco`, the lane's routed ECO (last run as `lane-eco-2` at
`e31d4b3` and `lane-eco-3` at `3ec8e97`, both diverging in the router),
`scripts/eco_trial.sh`, the top's ECO stage on the flow's small example
design (`eco-trial` at flow `fd5978f`, `runs/eco_trial.rst`), and
`scripts/repair_trial.tcl`, repair on a kept clock tree (`repair-trial-5`
at `5fb8fae`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `wfe_pkg.sv` holds the sizes |
| `model/`, `tb/` | reference model and the self-checking top-level testbench; `tb/pending` lists what is not met yet |
| `designs/` | the lane's design description for its sign-off |
| `flow/` | the top's ORFS configuration and hooks, `flow/lane/` the lane's, `flow/partition.tcl` the geometry both share, `flow/constraints/` the SDC by level and mode |
| `scripts/` | CI flow, own checks, layout picture, views |
| `signoff/` | sign-off configuration of each level; `*.limits.toml` are the specification's locked limits |
| `formal/` | the key entry proof, the frame unit's miter for mutant 24, and its equivalence with an earlier version |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
| `tests/` | the four-state reset and lane gate benches, and the planted faults that checks must catch |

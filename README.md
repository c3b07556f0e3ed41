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

The base outline, 764.1 x 152.82 um, after its timing ECO (run `top-14` of
`release-7`): four copies of the routed lane on the south core edge, the
top's logic in the west strip and its clock spine in the north channel,
drawn by `make picture`. The routed lane of `release-7` (run `lane-10`,
after its threshold ECO) is in `runs/wfe_lane_routed.png`, drawn by `make
lane-picture`.

## Status

The block is **not signed off**. The figures below come from `release-7`
(`runs/release_7.rst`), a `make signoff RECORD=1` from a clean checkout of
`6cce523`, taken forward during the run to `3b40d61`, whose changes reach
only the lane's threshold ECO, the top's ECO, the testbench, the proofs and
the records; the tree's RTL is that of the run. Its last
steps, after both ECOs, were run one by one from the same checkout. All
three levels end SIGNOFF OPEN: every check that fails is on the pending
list.

| level | verdict | what is open |
|---|---|---|
| `wfe_lane` (`lane-signoff-9`) | SIGNOFF OPEN, 21 checks pass | listed: `rate_misses` (bench, coverage, mutants, gatesim), setup -11.3 ps at SS on 15 endpoints, and one clock pin at 61.5 ps at TT |
| `wfe`, base outline (`top-14`) | SIGNOFF OPEN, 20 checks pass | listed: `rate_misses`, the stitched macro input `u_lane0/scan_in[0]` (equiv, rtl) and the port buffer item, both limits of the command, and the lane not PASS (levels) |
| `wfe_cut`, cut outline (`cut-7`) | SIGNOFF OPEN, 21 checks pass | as for the base |

| target | specification | base outline | cut outline | run |
|---|---|---|---|---|
| throughput, sustained workload | 2.6 rows per cycle | 3.635 | 3.635 | bench `workload`, run `bench-9` |
| frames on keys in peer groups of 2 to 4 | 2.6, 0.65 a lane | 2.660 to 4.000 on 20 segments, frames behind, around and ahead of the current row and wider than the ring, from even and odd rows | same RTL | bench `rates`, run `bench-9` |
| frames that end after the current row and 507 rows or more past `lo` (within 4 rows of the reach or past it); frames that start 476 to 496 rows ahead and end 5 to 20 rows short of the reach; frames that start 504 rows or more back (at most 6 rows above the floor, or below it) and end within 46 rows above the floor; frames that end below the floor; frames of 15 rows, and at some places 21 to 27 rows, behind the current row | 2.6 | 0.889 to 2.599 on 6,000-row partitions, **missed**, listed | same RTL | bench `rate_misses`, run `bench-9`; class edges from run `rate-misses-3` |
| cells, lane | 75,000 at most | 43,024 synthesised | same lane | `lane-signoff-9` |
| cells, top's own logic | 4,000 at most | 1,703 | 1,703 | `top-14`, `cut-7` |
| die area | 116,800 um2 at most | 116,770 | 113,262 | sign-off `goals` |
| setup at SS, 5% OCV | 0 | lane -11.3 ps on 15 endpoints, **missed**, listed; top +67.0 ps | top +114.6 ps | `lane-signoff-9`, `top-14`, `cut-7` |
| hold at SS and FF | 0 | lane +2.7 ps; top +17.9 ps | top +9.8 ps | as above |
| flat timing of both levels | 0; slew 320 ps | setup -15.4 ps at SS into lane 2 from `out2_ready`, **missed**, listed; hold and shift met | setup -11.3 ps (the lane's own), hold -11.9 ps at FF into lane 2, -8.0 ps in shift, **missed**, listed | `make flat-timing` in OpenSTA, `own-checks-7` |
| clock slew at TT | 60 ps | lane 61.5 ps on one pin, **missed**, listed; top 30.1 ps | 24.1 ps | sign-off `clocks` |
| port registers against their mean | 55.6 ps | lane 20.8 ps | same lane | `lane-signoff-9` |
| top registers against the lane registers | 55.6 ps (20 aimed) | 3.0 ps SS, 15.9 ps FF (estimated wires) | 29.6 ps SS, 38.5 ps FF (estimated wires) | `make clock-offset`, `own-checks-7` |
| slew at SS | 320 ps | lane 263.3 ps worst; top 215.9 ps | 219.1 ps | sign-off `electrical` |
| static IR drop | 2% in the lane, 1% in the top | lane 0.67% VDD, 0.77% VSS (estimate); top 0.89% VDD, 0.29% VSS (estimate) | 0.89% VDD, 0.29% VSS (estimate) | sign-off `ir` (`top-14-levels`, `cut-7-levels` for the tops) |
| power at TT | | 39.47 mW a lane (estimate); 158.3 mW the block (estimate) | 158.3 mW (estimate) | sign-off `power` (`top-14-levels`, `cut-7-levels`) |
| utilization of both levels over the core | 50% at freeze, 56% at most after the cut | lane placed at 57.7% of its own core against its share of 55.9% +/- 1.7, **missed**, listed; both levels 54.1% | 55.8% | `make lane-check-floorplan`, `make check-utilization`, `own-checks-7` |
| SLVT share | 32% at most | 18.89% | 18.91% | `make check-vt`, `own-checks-7` |
| routing, DRC, LVS | no violation | lane pass; top pass | pass | sign-off |
| pins of the two outlines | south, west and east unchanged, north lowered by the cut | | north lowered by exactly 4.590 um, 0.000 um worst difference on every edge | `make compare-outlines`, `own-checks-7` |
| scan shift | every chain at its length | all nine chains (4,386, 4,257 and 4,256 (seven) and 343 flops), from both initial states | same netlist | `make scan-sim`, `own-checks-7` |
| coverage and mutants | 90%; 26 of 30 and 14 of 20 | 100% of lines, 99.83% of branches; 27 of 30, 19 of 20 | same RTL | CI's copy at `0d45b7e` (`ci-12`) |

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
- The lane misses setup by 11.3 ps at SS on 15 endpoints (-0.087 ns in
  all), from `u_frame.rebuild_last` into `u_frame.start_slots`, and into
  `u_frame.s`, `u_frame.b` and `u_frame.done_empty_n`. Repair at global
  routing stopped at -41.7 ps with the worst paths already 95% SLVT, and
  their capture registers were clocked up to 77 ps before their launch
  registers. The threshold ECO took the routed lane from -17.6 to -11.3 ps;
  the rest needs shorter paths in the frame unit or a tree that clocks those
  capture registers later.
- One lane clock pin, `u_result.emit_from_buffer/CLK`, reads 61.5 ps at TT
  against 60 ps. Its leaf also carries the delay line's two 25 fF
  register-file clock pins. The tree stage gives such a leaf a larger buffer
  unless it drives a clock buffer, and the tree builder's dummy load on the
  leaf counts as one, so the leaf kept its BUFx12; the ECO's SLVT twin took
  it from 65.3 ps.
- The lane's timing-driven placement holds 7,182 um2 of cells (57.7% of its
  core, over its 57.6% share of the block's 50%). CI's fast placement reads
  7,078 um2 (57.3%) and passes.
- Limits of the `signoff` command (`tool:` rows), tried again in
  release-7 with the same result: `[[inserted]]` cannot name the stitched
  macro input `u_lane0/scan_in[0]` (equiv, rtl), and the port buffer item
  cannot see the lane's buffers (470 ports in `top-14`, 609 in `cut-7`).
  `make check-port-buffers` stands in and passed on both outlines
  (`own-checks-7`).
- The tops' sign-off runs started before the lane's ended, so their
  `levels` item found no lane run and their power counted the top's own
  cells alone (0.43 mW). `--only levels,power,ir` was run again on both
  outlines once the lane's run had ended (`top-14-levels`,
  `cut-7-levels`); its figures are in the table and in `runs/signoff.csv`.
- Flat timing across both levels (`own-checks-7`): the base misses setup
  by 15.4 ps at SS from `out2_ready` into lane 2, where the top's ECO put
  four BUFx2 feed buffers (121 ps) ahead of the lane pin and the lane has its
  own HB4xp67 hold buffer behind it (111 ps); release-5 read -59.0 ps there.
  The cut misses hold at FF into lane 2's inputs by 11.9 ps (8.0 ps in the
  shift mode). The tops' own sign-off, over the lane's timing models, reads
  both outlines met.
- `make clock-offset` estimates the clock wires from placement.
- An event taken less than 12 `pclk` cycles before `rst_n` falls may be
  dropped (specification, "Resets").
- The testbench's scoreboard does not model the two configuration slots in
  random traffic. It accepts any set between the oldest possible and the
  newest, so a lane that keeps an older set for whole partitions after
  CONTROL reads 0 passes there. The slot race has a directed test in the
  `commit` runs.
- Mutants 24 and 90 of sign-off's draw (`runs/mutants_4.rst`), run
  `mutants-5` (`runs/mutants_5.rst`): 24 is proved equivalent by `make
  formal-oldest-entered`. 90 is not equivalent. It settles the end of an
  UNBOUNDED start's first row a cycle early, with the same results, and the
  `wide` run now fails on it by the gap before that row's result, so CI's
  mutant check catches it (run `ci-12`). Sign-off's check still counts 24
  as a survivor, and the gap check holds only while the end window is full
  at that row.
- The history of the flat block, the size rounds and the closure runs is in
  `runs/` (`runs/table.csv` and the records).

Closed since release-6:

- `448 FOLLOWING` on the 448/56 pattern is back above its release-5
  figure: a CURRENT ROW or FOLLOWING start loads the write limit as it
  enters only while the end window has at most 8 written rows left, so the
  input's word write no longer takes the end window's refill slot (2.679 to
  2.703 on 1,512 rows, 2.608 to 2.639 on 14,400 rows, run `bench-9`). The
  rates run's lane floor for it rises to 0.675, which the RTL of release-6
  fails at 0.670.
- The cut outline's cells and macros of both levels fill 55.8% of its core
  (release-5: 56.7%), under the 56% of the requirement.
- The lane's setup miss fell from 20.9 ps to 11.3 ps with the threshold ECO
  (`make lane-vt`), which swaps cells and clock leaves between the kit's
  thresholds on the routed lane without touching a wire.
- Mutant 24 is proved equivalent, and mutant 90 is caught by the `wide` run
  (run `mutants-5`).
- The base outline's ECO stopped in its setup repair with `GRT-0013`, since
  removing a buffer merges two nets that the incremental global route
  cannot take; the repair now keeps its buffers.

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

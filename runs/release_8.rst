Release run, release-8
======================

The frame unit now keeps ``e - b`` in a register and forms the fast
start's sums from one-hot places (run ``frame-timing-1``), the lane's tree
stage upsizes the clock leaves of the macros, and the threshold ECO also
moves the branch buffer above a leaf. So the lane and both outlines were
laid out again with ``make signoff RECORD=1``, from a clean checkout of
``9fd798e`` on an empty build folder, starting at 23:23.

Changes
-------

=================================== ============================================ =====================================
change                              what and why                                 measured before the run
=================================== ============================================ =====================================
frame unit (``1f177ac``, merged     ``e - b`` kept in ``back_gap``; the fast     frame-timing-1: e-to-start paths of
at ``9fd798e``)                     start's sums, the slots after a jump and     the unit's SS proxy 118 to 179 ps
                                    the empty-frame test from one-hot places     shorter; ``make formal-frame-timing``
                                                                                 PASS; every bench run unchanged
macro clock leaves (``54c345e``)    the tree builder's dummy loads no longer     lane-11 (below): the far register of
                                    count as clock buffers, so each macro leaf   the delay line's leaf at 59.3 ps at
                                    gets its BUFx16f                             TT before the ECO (lane-10: 65.3)
threshold ECO (``5c79546``)         useful skew also on the buffer above each    vt-trial-1 on lane-10: -11.29 to
                                    leaf; each buffer tried once each way        -10.05 ps, total -86.9 to -54.6 ps
=================================== ============================================ =====================================

The lane, lane-12
-----------------

The lane reached its views in 67 minutes with 14 threads (release-7: 120 to
the routed database). The tree stage took 13 minutes (lane-10: 58), global
routing 16 (31) and detailed routing 20 (18), since repair had far less to
do. Its timing-driven placement holds 7,111 um2 of cells, 57.4% of the
lane's core, and passes the floorplan's 55.9% +/- 1.7 (lane-10: 7,182 um2,
57.7%). The placer's own repair added 428 um2 (lane-10: 532 um2), and setup
repair after placement started at -88.9 ps on 681 endpoints (-135.0 ps on
855) and ended at +0.15 ps after 135 resizes (707).

======================================== ============== ==============
stage, setup at SS (flow's estimate)     lane-10        lane-12
======================================== ============== ==============
placement, after repair                  +0.15 ps       +0.15 ps
tree, before repair                      -67.8 ps       -89.7 ps
tree, after repair (aim +5 ps)           -22.3 ps       +5.0 ps
global routing, before repair            -96.9 ps       -73.7 ps
global routing, after repair             -41.7 ps, 350  -9.7 ps, 18
routed, flow's extraction                -17.6 ps       +11.1 ps
after the threshold ECO                  -11.3 ps       +11.1 ps
======================================== ============== ==============

The worst path at the tree stage is now a clock gate's enable
(``_53840_/ENA``), and at global routing ``u_back.group_total[1]``, outside
the frame unit. Hold repair after the tree added 1,341 buffers (lane-10:
616), and 142 more at global routing. Insertion is 356.0 ps at SS and
212.2 ps at FF over 8,525 registers (lane-10: 369.4 and 221.4).

The threshold ECO found no setup path under its 3 ps margin. It swapped the
six macro clock leaves, each now a BUFx16f, to SLVT and nothing else::

  before the swap: setup 11.14 ps at slow, hold 0.58 ps at fast, 15.79 ps at slow
  clkbuf_leaf_1_lane_clk_regs BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL for its macro clock pins: worst 11.14 ps
  ...
  0 cells swapped to SLVT, 0 barred for hold, 6 clock buffers swapped

A first lane, lane-11
---------------------

Before the frame unit's change was ready, the lane was laid out once with
the new tree stage on the placement of lane-10 (``54c345e``, 8 threads). The
tree stage upsized all six macro leaves this time, and the far register of
the delay line's leaf read 59.3 ps at TT on the routed lane, before any
threshold swap, in a probe of our own (lane-10: 65.3 ps). But setup came out
worse: -22.3 ps after the tree, -43.3 ps on 247 endpoints at global routing,
and -32.1 ps routed, with hold at -0.66 ps at FF. The threshold ECO stopped
at -25.9 ps after its cell swaps, and the run was ended there in favour of
lane-12.

Trials
------

``place-keep-1``: the timing-driven placer's repair kept only below 30%
overflow (``GPL_KEEP_OVERFLOW = 0.3``), on the netlist and floorplan of
lane-10. The repair at 19% then added 2,369 buffers on 661 nets, 664 um2,
against 532 um2 for both repairs of lane-10, and setup repair after
placement ended at -1.4 ps. The placed lane held 7,329 um2 (58.3%). The
buffers are needed for the placed wires, not only for the spread placement,
so the setting was not kept and the run was stopped in its tree stage.

``vt-trial-1``: the threshold ECO of ``5c79546`` on lane-10's routed
database, 2 threads. It tried the branch buffer above each leaf as well,
and each buffer in both directions. The worst slack went from -11.29 to
-10.05 ps and the total from -86.9 to -54.6 ps, with 17 clock buffers
swapped (release-7: 15). One of them, ``clkbuf_4_10__f_lane_clk_regs`` to
SLVT, is a branch buffer.

``skew-probe-1``: worst setup slack at SS by start and end group on lane-10's
routed database, before its threshold ECO. Paths from ``s`` (-17.0 ps), ``b``
(-6.6 ps), ``start_slots`` (-11.2 ps) and ``e`` (-17.6 ps) all failed, while
those from ``done_empty_n`` (+849.3 ps) and ``prev_key`` (+267.2 ps) had room.
So ``e``, ``s``, ``b`` and ``start_slots`` form a loop of failing paths, and
no clock arrival could close it. That is why the frame unit was changed
instead of the tree.

The lane's sign-off, lane-signoff-10
------------------------------------

``signoff run signoff/wfe_lane.toml -j 3 --record`` on the threshold ECO's
database ended SIGNOFF FAIL with 21 checks passed. Its only failure was the
pending list's setup row, which the run still carried::

  == slack: fail
      pending/* fail nothing fails under the pending row wfe_lane:slack: remove the row

Setup at SS is +11.1 ps, hold +15.1 ps at SS and +0.6 ps at FF. The row was
removed during the run (``4152ac4``), and ``signoff run signoff/wfe_lane.toml
--only slack --out build/signoff/wfe_lane_slack`` then passed
(``lane-signoff-10-slack``). The lane's whole sign-off was not run again, so
the tops' ``levels`` item read the FAIL verdict.

One clock pin is over the limit at TT::

  slew/func/TT fail 61.275 ps (at most 60), u_front_stack.first_word$_SDFFE_PP1P_/CLK; 1 of 8525 pins over

The tree builder hung this register straight on the branch net
``clknet_4_10__leaf_lane_clk_regs``, whose BUFx12 (``clkbuf_4_10__f``) also
drives seven leaf buffers and reaches the register 52 um away. One of those
leaves, ``clkbuf_leaf_189``, is now a BUFx16f for the front stack's macro
clock pins, and its larger input loads the branch. The tree stage should
upsize the branch buffer with the leaf, or move the register to a leaf; that
needs a new tree and was not done. The pin of release-7,
``u_result.emit_from_buffer``, is under the limit.

Other figures: 43,525 cells synthesised (release-7: 43,024), 7,678 um2 of
cells at the end (7,699), port skew 18.7 ps, slew 267.6 ps worst at SS, drop
0.68% VDD and 0.77% VSS, 39.75 mW on the workload (the last two estimates).
The run took 49 minutes.

The tops, top-15 and cut-8
--------------------------

Both outlines were built from one synthesised netlist over the lane's new
views, each to its GDS and timing ECO, beside the lane's sign-off (74 minutes for
the base, 67 for the cut), and signed off once the lane's run had ended, so their ``levels``
and power items read it.

=============================== ================ ================ ================ ================
figure                          top-14           top-15           cut-7            cut-8
=============================== ================ ================ ================ ================
verdict                         OPEN, 20 pass    OPEN, 20 pass    OPEN, 21 pass    OPEN, 21 pass
setup at SS                     +67.0 ps         +98.6 ps         +114.6 ps        +87.6 ps
hold                            +17.9 ps         +18.4 ps         +9.8 ps          +9.3 ps
clock slew at TT                30.1 ps          28.2 ps          24.1 ps          26.2 ps
slew at SS, worst               215.9 ps         268.1 ps         219.1 ps         222.8 ps
drop VDD / VSS (estimate)       0.89% / 0.29%    0.90% / 0.30%    0.89% / 0.29%    0.90% / 0.32%
power (estimate)                158.3 mW         159.4 mW         158.3 mW         159.4 mW
feed delays at lane pins        13               6                2                0
=============================== ================ ================ ================ ================

The open items are the listed ones: ``rate_misses`` (bench, coverage,
mutants, gatesim), the stitched macro input ``u_lane0/scan_in[0]`` (equiv,
rtl) and the port buffer item (478 and 726 ports), both limits of the
command, and ``levels`` on the lane's FAIL verdict. The top-14 and cut-7
figures for power and drop are from their ``--only levels,power,ir`` runs.

Own checks, own-checks-8
------------------------

=============================================== ===================================================
check                                           result
=============================================== ===================================================
pins of the two outlines                        PASS, north lowered by 4.590 um, 0.000 um worst
                                                difference on every edge
four-state reset, lane gate                     PASS, each with its planted faults failing
scan shift, nine chains                         PASS, 4,392, 4,263 and 4,262 (seven chains) and
                                                343 flops, 53,088 cycles from each initial state
lane floorplan and scan                         PASS, 57.4% (release-7: FAIL at 57.7%)
utilization of both levels                      PASS, base 54.0%, cut 55.7% (54.1%, 55.8%)
SLVT share                                      PASS, 17.43% and 17.45% (18.89%, 18.91%)
buffers at the north and south ports            PASS, longest drop 10.0 um (base) and 5.4 um (cut)
top registers against the lane registers        PASS, base -5.7 ps SS and 11.1 ps FF, cut 23.6 ps
                                                and 37.0 ps (estimated wires)
flat timing of both levels                      base PASS; cut FAIL on hold at SS and FF into lane 0
                                                (shift: hold -10.0 ps at FF)
=============================================== ===================================================

Flat timing reads both netlists with every copy's parasitics in OpenSTA.
In the base outline everything is met: setup +11.1 ps at SS (the lane's own
path into ``u_frame.floor_ahead``), +34.7 ps from the top into a lane, and
hold +15.8 ps at SS and +0.6 ps at FF (the lane's own), +12.8 ps from the
top. Release-7 missed setup there by 15.4 ps, where the top's ECO had put
four feed buffers ahead of lane 2's ``out_ready``; this ECO put two. The
cut outline meets setup, but misses hold from its ports into lane 0's
input skid buffer::

  top to lane              hold        -21.5  u_lane0/u_input.skid_data[0][45]$_DFFE_PP_/D   (SS)
  top to lane              hold        -25.9  u_lane0/u_input.skid_data[0][51]$_DFFE_PP_/D   (FF)

The cut's own sign-off reads hold +9.3 ps on these inputs over the lane's
timing models (``in0_key[22]`` into ``u_lane0/in_key[22]``), and its ECO
added no feed delay. The models and the flat netlist differ by about 30 ps
here, against 14 ps when the ECO's margin was set (top-5). In the shift
mode the cut meets setup and hold at SS and misses hold at FF by 10.0 ps,
from ``in0_valid`` into ``u_lane0/u_input.skid_count[0]`` (release-7:
-8.0 ps).

``make formal-frame-timing`` ran on the run's checkout beside it and passed,
with its planted change failing as it must. ``make formal`` passed in the
run. ``make formal-oldest-entered``, the last step, was stopped unfinished
to land the release; CI ran it on ``f9b36d3`` (``ci-15``) and on
``9cff25a`` (``ci-16``, 9 of 9), where it passed with its planted change
failing.

CI
--

``.ci/run`` passed 9 of 9 on a clean clone of ``9fd798e`` (``ci-14``), in
12 minutes, with coverage at 100% of lines and 99.84% of branches and 26 of
30 and 19 of 20 mutants caught. The new survivor there was mutant 28, which
``mutants-6`` gave a test. On a clean clone of ``f9b36d3`` (``ci-15``) it
passed 9 of 9 again, with 27 of 30 and 19 of 20 caught. The commits after
``f9b36d3`` change documents and the pending list only.

Not run
-------

The lane's whole sign-off was not run again after its setup row was
removed, so its verdict of this run stays FAIL and the tops' ``levels`` item
read that. The tool rows were tried again in the tops' sign-off and gave the same
result; ``make check-port-buffers`` stands in for the port buffer item.

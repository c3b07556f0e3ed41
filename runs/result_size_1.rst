Result unit size
================

The result unit (``wfe_lane_result``, ``u_result`` in each lane) combines the
fast-path, front, middle and back aggregates of every row, attaches the
index, flags and LEAD or LAG value, and drives the result port. With it we
took on the two other units built from the same aggregate operator
(``wfe_combine``): the back aggregate (``u_back``) and the front-stack
rebuild (``u_front_stack``). In the flow's lane synthesis of ``dc5062d`` the
three held 26,403 of the lane's 66,053 cells and 3,059 of its 9,105
flip-flops. In this run we measured where their cells go and cut what the
function and the rate do not need. Every bench rate is unchanged.

Measurement
-----------

Each commit was measured by the flow's lane synthesis (ORFS ``do-yosys`` with
``flow/config.mk``, ``flow/synth.tcl`` and its clock gates, the Makefile's
list of cells not to use, ``DESIGN_NAME = wfe_lane``, about 4 minutes a
run) on a copy of the commit's ``rtl/`` and ``flow/``. A unit's figure is its
own module plus its operator instances, from the report's design hierarchy.
From the report of ``dc5062d``::

     7676 1.05E+03 wfe_lane_result$wfe_lane.u_result
     1052  110.837   wfe_combine$wfe_lane.u_result.u_front_rest
      563   61.455     wfe_combine$wfe_lane.u_result.g_group[0].u_reduce.g_split.g_high.u_high.g_split.u_combine
      738    78.98     wfe_combine$wfe_lane.u_result.u_second.g_split.u_combine

ABC maps every module of the hierarchy alone, yet a module whose RTL did not
change still moved between runs: the frame unit between 25,416 and 26,826
cells, the result unit by +172 and -167 cells in two runs where only other
units changed. We therefore credit a change with its own unit's move, and
give the attribution of the touched registers where a change is smaller than
that spread.

We attributed the cells from the netlist, as in run frame-size-1: from every
flip-flop's D input and clock-gate enable, and from every output port and
operator input, back through the combinational cells to the nearest
flip-flops. A cell reached from several groups is shared between them in
equal parts. The script is not in the repository. Timing was checked with
OpenSTA on the whole lane netlist, unwired, at SS with an ideal 1,111 ps
clock, 30 ps of setup uncertainty and a 5% late derate.

Where the cells go
------------------

In ``dc5062d`` the three units held 21 operators of 16 to 21 cells a bit,
14,213 cells a lane. The ABC speed script builds each one as a fast adder
beside a separate compare, and a module boundary stops any sharing between
them.

=========================================== ======= ===============================
operators at ``dc5062d``                    cells   work
=========================================== ======= ===============================
result, fast-path tree (11 operators)       6,352   12 rows: 3 groups of 4, then 2
result, middle and back, front and rest     2,104   56 bits each
back aggregate, step group (3 operators)    1,658   33 and 34 bits
back aggregate, accumulator and merge       2,104   56 bits each
front stack, pair, suffix, odd suffix       1,995   33 and 41 bits
=========================================== ======= ===============================

The result unit's own 7,676 cells and 1,780 flip-flops, by register group.
Logic is a group's own cells plus its part of the shared ones, buffers
included:

=============================================== ========== ===== ========== =====
register group                                  flip-flops       logic
----------------------------------------------- ---------------- ----------------
\                                               before     after before     after
=============================================== ========== ===== ========== =====
result queue (8 x 116, now 6 x 93)              928        558   254        194
output buffer (3 x 112)                         333        333   637        378
emit stage (aggregate, flags, value, controls)  95         107   1,178      482
delay-buffer ports (combinational)              0          0     1,071      447
result port bits (combinational)                0          0     606        149
index (``next_index`` and first-index select)   24         24    489        233
LEAD flush                                      29         13    451        346
stages (``stage1`` to ``stage4``, ``rest4``)    243        196   317        230
fast-path group totals                          102        170   0          2
fast-path leaves (selects into the tree)        0          0     588        485
queue pointers and take decision                13         58    157        265
operand selects of the stage 3 operator         0          0     1          208
other                                           13         12    146        125
all                                             1,780      1,471 5,895      3,544
=============================================== ========== ===== ========== =====

Most of the emit stage, delay-buffer port and LEAD flush logic of
``dc5062d`` was the queue head's read: a binary 8-way select of 116 bits
through entries whose flip-flops give only the inverted value, so each entry
took an inverter or an inverting gate. The same pattern cost five cells a bit
at the result port (a 3-way select) and most of the 1,650 cells behind the
front stack's write queue (4 x 161), whose head feeds both the macro write
data and the start window's entries. The index took a
16-way binary select of the partition's first index.

Cause
-----

Three patterns made up most of the excess:

- Operators that never work in the same cycle as another of the same width.
  A restart of the back accumulator needs no operator, and a fast row needs
  neither the middle and back values nor the front suffix.
- Registers whose ASAP7 flip-flop gives the inverted value. A select over such
  entries takes an inverter or an inverting gate per entry, and a plain copy
  from one stage register to the next takes an inverter per bit. Holding every
  other copy inverted, and every selected entry inverted, removes them.
- Fields and stages that the data does not need: row numbers, places and
  partitions that follow from row order, an empty reduction stage in the back
  aggregate with its waiting stage in the result, a queue entry above what
  one row a cycle needs, and resets that keep enable muxes.

Changes
-------

Each change was committed alone, measured by its own lane synthesis and
judged by the bench (``signoff run signoff/wfe.toml --only lock,design,bench``).

======= ============================================== ============== ====== ===== ==========
commit  change                                         unit           cells  flip- without
                                                                             flops buffers
======= ============================================== ============== ====== ===== ==========
dc5062d start                                          result         16,132 1,780 14,700
\                                                      back aggregate 4,914  252   4,423
\                                                      front stack    5,357  1,027 4,574
17da9ca one operator for the accumulator and the       back aggregate -975   0     -946
        middle merge
ee93193 fast path's group totals combined by the stage result         -1,079 +102  -974
        4 and 5 operators
22c3246 row, place and partition counted at the queue  result         -141   -172  -210
        head
8db3f0d result queue held inverted, read one-hot       result         -871   +5    -751
9d40385 output buffer held inverted, read one-hot      result         -655   -1    -660
0e65d9a write queue without row numbers, held          front stack    -877   -53   -830
        inverted, read one-hot
8449ce8 partitions selected one-hot                    result         -845   +20   -748
8f3a947 stages 2 and 4 hold their copies inverted      result         -188   0     -186
8711731 7 queue entries, one-hot write pointers        result         -104   -86   -102
c328466 back and middle values without reset           back aggregate -160   0     -57
2cc324a edge rows from the first and last word         front stack    -94    -20   -98
9cfdfe0 one pipeline stage less, 6 queue entries       result         -104   -211  -155
\                                                      back aggregate -84    -42   -84
6714f00 third group total selected after stage 1       result         -136   +34   -131
e3408e8 head partition as a vector (Icarus)            result         +16    0     +25
======= ============================================== ============== ====== ===== ==========

Against the previous commit's run, ``8449ce8`` is -845 cells. Against the
last run that changed the result (``9d40385``, 13,386) it is -673, since the
unchanged result moved by +172 in between. ``8f3a947`` is within the spread,
so its attribution shows it: the stage registers' own logic fell from 233 to
97 cells and the group totals' from 139 to 3.

================= ================ ================ =============== ===============
unit              ``dc5062d``      ``e3408e8``      change          without buffers
================= ================ ================ =============== ===============
result            16,132 / 1,780   12,110 / 1,471   -4,022 / -309   14,700 to 10,879
back aggregate    4,914 / 252      3,695 / 210      -1,219 / -42    4,423 to 3,336
front stack       5,357 / 1,027    4,370 / 954      -987 / -73      4,574 to 3,631
the three         26,403 / 3,059   20,175 / 2,635   -6,228 / -424   23,697 to 17,846
lane              66,053 / 9,105   60,016 / 8,681   -6,037 / -424   59,411 to 53,583
================= ================ ================ =============== ===============

Cells are followed by flip-flops. The lane's figure includes the other units'
moves by mapping alone (frame 25,755 to 25,750, input 7,618 to 7,620, current
5,695 to 5,889). Without buffers and ties, which the sign-off size check
leaves aside, the three units lost 5,851 cells a lane, about 23,400 for the
block. This is an estimate from the lane synthesis, since the block was not
synthesised again.

How the changes keep the function
---------------------------------

- Shared back operator. A reset or a move gives the accumulator the group
  alone, which needs no operator, so in exactly those cycles the operator
  forms the middle merge. The loop enters the operator at one port and
  leaves through one 2:1 select, a select shorter than before.
- Fast path on the stage operators. The three group totals of stage 1 travel
  on (the third in the suffix field), the stage 3 operator combines the first
  two in place of the middle and back values, and the stage 4 operator adds
  the third as it would a front suffix. Sums are exact at 56 bits, so SUM,
  COUNT, MIN and MAX give the same value as the old 36-bit tree.
- Counted fields. Rows leave the result queue in row order from row 0 and
  partition 0 after a reset, one result per row. The head's row is a counter,
  its place is 0 at a partition's first row and one more than the last,
  saturating at 255 as in the current-row unit, and its partition is the
  last one or the next. A LEAD flush starts after the partition's last row
  has left the queue, so it ends one row below the head's number. The front
  stack's rebuild starts only while the front stack is idle, so the write
  queue holds one rebuild's words, two rows apart from the region's last
  word down.
- Inverted entries. An entry that is written inverted and read through an
  AND-OR of the inverted outputs gives the same value. The read pointers are
  one-hot rings of 6, 3 and 4 flip-flops.
- Shorter pipeline. With four keys the back aggregate's second reduction
  stage held no operator. Removing it and the result's waiting stage keeps
  the result reading the values of exactly its row's last step, now three
  cycles after it. The result queue then needs four rows in the stages and
  one at the head, six entries, for one row a cycle.
- Resets. The back region restarts at every partition's first group, and the
  middle value is read only after a move writes it, so neither needs a reset.

No change lengthens one of the four one-cycle loops (specification, Timing).
The end and start pointers lie in the frame unit, which no change touched.
From the unwired STA of the lane netlists:

================================== ================ ================
endpoint                           ``dc5062d``      ``6714f00``
================================== ================ ================
back accumulator (``back_value``)  +334.7 ps        +412.4 ps
suffix loop (``suffix``)           +323.8 ps        +367.1 ps
middle value                       +443.0 ps        +414.9 ps
result stage 3 (``rest``)          +464.6 ps        +383.7 ps
result queue aggregate             +162.8 ps        +221.5 ps
result queue read pointer          not one-hot      +366.8 ps
front-stack write queue            +323.8 ps        +331.4 ps
fast-path group totals, stage 1    -271.6 ps        -271.6 ps
lane worst                         -271.6 ps        -271.6 ps
lane total negative slack          -48.9 ns         -26.7 ns
================================== ================ ================

The suffix loop's logic did not change, so its move is the mapping. The
middle value's merge path now passes the operand select in front of the
operator, and stage 3 the select of the group totals. The lane's worst path
at both commits is the fast path's stage 1: from the finished row's
aggregate select (``done_aggregate``) through the identity selects of 12
leaves and two operators to the group totals. It failed by the same margin
before this run. After ``ee93193`` the third total was selected into the
suffix field behind those operators, which took the path to -339.4 ps, and
``6714f00`` moved that select behind the stage register.

Bench, coverage and mutants
---------------------------

The bench ran on every commit. Up to ``8f3a947``, and for ``c328466``,
``2cc324a``, ``6714f00`` and ``e3408e8`` against the commit before, every
run gave the
same rows, results and cycles, line for line. The two queue changes leave
every rate unchanged, with the workload at 3.633 rows per cycle and
``rate_misses`` at 0.826, 0.936, 1.249 and 1.128. ``9cfdfe0`` gives results a
cycle earlier, so the ``rates`` run took 51,658 cycles instead of 51,703 and
``wide`` 58,976 instead of 59,039 for the same rows. The runs that draw their
traffic against the lane's ready signals moved, and checked every result:

================= ================= ================= =================
run               ``e3408e8`` rows  ``dc5062d`` rows  cycles, before to
                  (cycles)          (cycles)          after
================= ================= ================= =================
commit            36,453 (16,735)   34,121 (18,265)   -1,530
commit, seed 2    33,652 (17,944)   28,727 (16,333)   +1,611
frames            20,971 (19,543)   22,232 (19,993)   -450
frames, seed 2    21,379 (19,672)   22,204 (19,834)   -162
resets            27,728 (9,786)    28,310 (9,957)    -171
reset_sweep       104,197 (33,134)  105,247 (33,197)  -63
================= ================= ================= =================

At ``e3408e8``::

    PASS  design       14 of 14 items passed, 5 s
    OPEN  bench        15 of 16 items passed, 47 s
    figures: bench_rows_per_cycle=3.633

Coverage and mutants need every run to pass, so they ran as CI judges them,
on a copy whose bench leaves out ``rate_misses``, at ``6714f00`` and again
at ``402d38b`` with the final RTL. The coverage check gave 100% of lines
(1,274 of 1,274, then 1,275 of 1,275) and 99.83% of branches (589 of 590,
the missed one in the reset synchroniser). The mutant check caught 28 of 30
mutants (2 others proved equivalent) and 18 of 20 in the control group both
times, the figures of ``d601db4``. The four survivors lie in the frame and
input units, which this run did not change (the background rebuild's start
test, the second segment's end, ``group_valid`` and the boundary queue's
last row). At ``402d38b``::

    PASS  coverage     3 of 3 items passed, 90 s
    PASS  bench        15 of 15 items passed, 85 s
    PASS  mutants      2 of 2 items passed, 892 s

The four-state reset check (``scripts/reset_x_check.sh``, Icarus) was run
only at the end, and it no longer compiled: Icarus cannot select a bit of a
struct field by a loop index, which the one-hot partition read of
``8449ce8`` did. ``e3408e8`` reads a vector of its own instead. The check
then passed (``RESET X PASS``), and with its deliberate patch, which still
applies with fuzz, it failed as it should (``RESET X FAIL: 200 cycles with
an unknown control output``). The STA above was run on the netlist of
``6714f00``, whose logic ``e3408e8`` keeps.

Tried and dropped
-----------------

- One adder for the sum and the compare. ``wfe_combine`` computes ``a + b``
  and ``a < b`` with two carry chains. Forming ``b + ~a`` for MIN and MAX, so
  that the sign of the sum gives the compare, made a 56-bit operator 1,473
  cells instead of 1,052 in a synthesis of the operator alone. A carry-in
  form gave 1,637, and the compare from a 57-bit difference 1,085. The speed
  script builds a shared chain as a full adder behind a select, and we kept
  the operator as it was.
- Narrow operands inside the operator. Sign-extending a 34-bit operand inside
  a 56-bit operator gave 1,197 cells against 1,052, since the sign bit's
  fanout gets buffered. We kept the widths at the ports.
- Inverted copies in the back aggregate. Holding the group total and the
  second value inverted removed their own 52 cells, but the accumulator's
  selects grew by the same amount (3,939 to 3,941 cells), so we took it back.
- Fewer write-queue entries in the front stack. With three words in flight
  a rebuild reads every cycle only while the queue holds at most one word,
  so three entries would halve the rebuild's rate whenever the start window
  takes the macro ports.

What is left
------------

At ``e3408e8`` the operators are 11,783 of the three units' 20,175 cells. The
fast-path tree's nine first-level operators alone are 4,974 cells. They are
idle for front and back rows, but at 33 and 34 bits they cannot take those
rows' 56-bit work, so we see no further sharing within the present
pipeline. Estimates for what would still help:

- The frame unit substitutes 1 for COUNT and passes 12 masked values, and
  the result selects an identity for every masked leaf (485 cells). Masked
  values already set to the identity in the frame's registers would save
  most of them.
- ``done_row`` and ``done_part`` no longer enter the result, but the frame
  unit still registers and drives them (16 flip-flops and their port
  inverters, some 40 cells).
- The front stack drives its queue head twice, once to the macros and once
  to the start window, and sign-extends the suffixes to 48 bits on both.
  About 490 of its 739 buffers sit on these ports. They are not counted by
  the sign-off size check, but a single set of ports would need a change in
  the lane and the frame unit.
- The ABC speed script maps every 56-bit operator at about 19 cells a bit,
  18 operators a lane at ``e3408e8``. ABC's area script or an adder map might
  map them smaller. We did not try either, since both are flow settings for
  the whole design and need the timing of a placed design to judge.

Not run or not checked
----------------------

- Placement, routing and every timing run on a placed design. The STA above
  has no wires, no port constraints and no clock tree, and the SRAM views
  behind the lane are typical only, so its figures are estimates of logic
  depth.
- The whole-design synthesis and the sign-off ``size`` check. The block's
  count comes down by about four times the lane's change, an estimate.
- The scan shift simulation.
- Equivalence of the old and new RTL. The bench was the judge.

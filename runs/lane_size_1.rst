Lane size, first pass outside the frame stage
=============================================

The flow's lane synthesis of ``55d9718`` counted 97,742 cells for one lane,
10,157 of them flip-flops, where the plan allows about 12,500 a lane. In this
pass we left the frame stage as it was and took out of the other units the
state and the operators that the design does not use. Every change keeps the
function and the rate, and the bench was run on each commit.

Cause
-----

Most of the removed logic sat in the result's fast-path tree. It had 16
leaves for the 12 rows of the fast path (``FAST_ROWS``), so four leaves were
identity constants. Every module keeps its boundary in the flow's synthesis
(``SYNTH_MINIMUM_KEEP_SIZE = 0``), so a constant at an operator's input does
not simplify that operator, and the last quarter of the tree and one operator
of the second level worked on constants only. Each single leaf was also an
instance of its own, a 40-bit pass-through that the synthesis buffers. Two
lines of the design hierarchy in the report of ``55d9718`` show both, an
operator of the constant quarter and one of its 20 leaf instances::

      763   81.283     wfe_combine$wfe_lane.u_result.g_quarter[3].u_reduce.g_split.u_combine
       40    2.916       wfe_reduce$wfe_lane.u_result.g_quarter[3].u_reduce.g_split.u_high.g_split.u_high

The tree now has 11 operators for its 12 rows, and a level with one value
passes it straight to the operator above. Its second level reads the group
totals from their stage register, which made a second copy of them
unnecessary, and the fast-path total travels on in the suffix field, since a
row uses one or the other.

The other reductions are widths and entries that the data never needs:

- A rebuild region never holds more than the ring's 512 rows, so a suffix
  lies between -2^40 and 2^40 - 1. The rebuild now computes it in 41 bits
  (``SUFFIX_BITS``) and sign-extends it to the 48 bits that the macros and
  the start window keep. Its pair operator works at 33 bits.
- The step-group tree of the back aggregate and the fast-path tree grow by
  one bit per level (33 and 34 bits for a step group, 33 to 36 for the fast
  path), instead of 40 throughout.
- The result's room test lets at most three results wait in the output
  buffer, so its fourth entry was never used.
- The current-row queue receives rows in row order, so the head's row number
  is a counter and the queue keeps none.
- The result queue's credit reserves a row's entry before the row enters the
  pipeline. The row's waiting fields now go into that entry at once, so the
  four stages carry 46 bits (aggregate select, source, middle flag, suffix)
  instead of 113.
- The current-row queue takes the current copy's read data directly, so the
  128-bit capture register before it is gone. The queue is the register
  behind the macro, so no compare or add sees the read data before a
  register.

Results
-------

Lane synthesis (``make .../lane/1_2_yosys.v``) of each commit, cells with
the unit's operators, then flip-flops. The frame stage is listed, but its RTL
did not change.

============================ =============== ============== =======
unit                         55d9718         0839900        change
============================ =============== ============== =======
result                       28,612 / 2,480  20,902 / 2,045 -7,710
input                        9,938 / 1,658   9,938 / 1,658  0
current row                  7,515 / 1,059   6,857 / 953    -658
front stack                  8,599 / 1,106   7,451 / 1,027  -1,148
back aggregate               4,319 / 204     3,656 / 192    -663
configuration                1,036 / 238     1,036 / 238    0
lane top and memory wrappers 94              94             0
all but the frame stage      60,113          49,934         -10,179
frame stage (RTL unchanged)  37,629 / 3,412  36,102 / 3,412 -1,527
lane                         97,742 / 10,157 86,036 / 9,525 -11,706
============================ =============== ============== =======

The commits one by one, with the lane's cells and flip-flops, the cells
without the frame stage, and the frame stage's cells:

======= ========================================== ======= ========== ============= ======
commit  change                                     lane    flip-flops without frame frame
======= ========================================== ======= ========== ============= ======
55d9718 start                                      97,742  10,157     60,113        37,629
b74109d front-stack suffix at 41 bits              96,606  10,078     58,977        37,629
3d36227 back aggregate tree widths                 95,239  10,066     58,314        36,925
fa0581b fast-path tree of 12 rows                  87,673  9,740      51,174        36,499
a9bfd21 output buffer of 3 entries                 87,244  9,631      50,668        36,576
0839900 current-row queue without row numbers      86,036  9,525      49,934        36,102
73668f9 result stages of 46 bits                   not run
0dda4f8 current-row queue without capture register not run
======= ========================================== ======= ========== ============= ======

The lane's cell area without its six macros went from 11,295 to 10,051 um2
(``Chip area for top module``, less 7,155 um2 of macros).

The frame stage's RTL did not change, yet its count moved between 36,102 and
37,629 cells across these runs, always with 3,412 flip-flops. ABC maps each
module in a run of its own, and its result for an unchanged module still
shifted when other modules changed. We did not find the cause, so we count
that spread of about 4% as mapping noise and credit only the units that
changed. Outside the frame stage the lane went from 60,113 to 49,934 cells,
17% less, and from 6,745 to 6,113 flip-flops.

The bench (``signoff run signoff/wfe.toml --only lock,design,bench``) gave
the figures of ``55d9718`` at every commit, with one exception. Without the
capture register a row of the current copy reaches the queue a cycle earlier.
Frames of 512 rows, where every pair of rows waits for that read, went from
0.884 and 0.883 to 0.987 and 0.986 rows per cycle (even and odd start). They
are still listed as a miss.

============================================ ============= =============
run                                          55d9718       0dda4f8
============================================ ============= =============
workload (``FIGURE rows_per_cycle``)         3.096         3.096
frames of 1, 3, 7 and 8 rows                 4.000         4.000
frames of 64 rows, even and odd              3.126, 3.131  3.126, 3.131
frames of 512 rows, even and odd             0.884, 0.883  0.987, 0.986
one-row and two-row partitions               4.000         4.000
448/56 pattern, PRECEDING and FOLLOWING      2.111, 2.319  2.111, 2.319
bench runs passed                            13 of 15      13 of 15
============================================ ============= =============

The ``frames``, ``resets`` and ``reset_sweep`` runs draw their traffic against
the lane's ready signals, so their row counts change with the lane's timing.
They checked every result and passed at every commit.

Not run
-------

- The lane synthesis of the last two commits. A detailed route of the block
  held all of the machine's memory from about 21:00, so it could not start.
  By count they remove 265 flip-flops (result stages) and 131 (capture
  register). At the three or so cells that an enabled flip-flop costs in this
  lane, that is about 1,200 cells, an estimate that no run has confirmed.
- The top-level synthesis, placement and every timing run. The paths that
  changed have not been timed: the current copy's read data now goes through
  a 2:1 select and the queue's write enable into the current-row queue, and
  the result queue is written from the finished-row register. The suffix
  loop is shorter, 41 bits instead of 48.
- Equivalence and the sign-off size check of the whole block.
- Mutants and coverage, which cannot run while two bench runs miss 2.6.
- The 41-bit suffix rests on the capacity rule, which keeps a rebuild region
  within the ring. We did not check whether a bench run sums a full 512-row
  region of extreme values through a rebuild.
- The bench of the branch head ran on its RTL before one comment in the
  result unit was reworded. The bench of ``73668f9`` ran on its own.
- The benches of the intermediate commits ran in a second checkout, where the
  lock check found no lock to compare (N/A). At the branch head it passed.

Sliding frames of 9 to 30 rows (rates, rate_misses)
===================================================

The specification listed three kinds of frame that miss 2.6 rows per cycle,
measured so far only by probes outside the bench. The bench now runs them in
``rate_misses``, which checks every result, judges each segment and each lane
like the other rate runs and fails, and stands in ``tb/pending`` under its own
key (``wfe:bench:run/test=rate_misses``). The bench already had the twelve
runs that it may have, so ``rate_frames`` and ``rate_partitions`` became one
run, ``rates``, with every segment, seed and check of both. The first commit
of the run (``bf792c6``, RTL of ``7f4d5a4``) gave, in the bench check of
``signoff run signoff/wfe.toml --only lock,design,bench``::

    RATE frames of 9 rows from even rows              1.526 rows per cycle
    RATE frames of 16 rows from even rows             1.949 rows per cycle
    RATE frames of 24 rows from even rows             2.502 rows per cycle
    RATE CURRENT ROW AND 511 FOLLOWING                0.825 rows per cycle
    RATE 520 PRECEDING AND 505 PRECEDING, keys repeating 1.128 rows per cycle
    rate_misses: 87660 rows in, 87660 results checked, 17 commits, 64736 cycles

The sliding frames are ``n PRECEDING AND CURRENT ROW`` on consecutive keys.
Outside the bench, a copy of the testbench with one segment per frame length
put the edge of the miss between 26 rows (2.575) and 28 rows (2.635).

Cause
-----

A monitor in a scratch copy of the testbench (not kept) printed lane 0's
frame stage every cycle. For ``15 PRECEDING AND CURRENT ROW``, a 16-row
frame, the lane took 18 or 19 cycles for every 9 rows. Here ``front`` is the
front stack's rows left (``b - s``), ``window`` the entries in the start
window, and a row that finishes leaves the frame stage in that cycle::

    cycle  c    e    s    b    front  window  middle    rebuild     event
    908    315  314  299  306  7      5                             background start, row finishes
    909    316  315  300  306  6      6       building  reads       row finishes
    913    320  319  304  306  2      2       building  reads       row finishes
    914    321  320  305  306  1      1       building  writes      front used up
    915    321  321  306  306  0      0       building  writes      row finishes
    917    322  322  306  306  0      0       building  last write
    918    322  322  306  306  0      0       ready                 swap
    919    322  322  306  315  9      0
    924    322  322  306  315  9      2                             row finishes

The back region reaches 9 rows, the least a middle segment may have, only
when 7 rows are left in the front. The rebuild of 9 rows then takes 9 cycles
from its start to its last write: a cycle to start, 5 word reads, and 3
cycles through the read register, the pair stage and the suffix loop into the
write queue, from which the last word is written. The front lasts 6 more
cycles. The middle is marked ready a cycle after its last write, the swap
takes a cycle, and the swap emptied the start window, which then refilled
from the front-stack macros in another 5 cycles
(a restart, the read request, the macro read, the load, and a second word for
the start's own entry). Finding the front used up cost one more cycle. So
each rebuild cost about 9 cycles that no row used, 9 rows in 18 cycles.

Frames of 9 to 14 rows never got a middle segment, because the back reaches
9 rows only after the front is gone. Every 9 rows the start waited for a
foreground rebuild, 14 cycles: 9 from the request to the last write, one for
the entry that the window takes straight from the rebuild, and 4 to read the
rest back from the macros. A 9-row frame missed the fast path by one row. Its
start lies one row before the recent rows, at the back region's second row.

Change
------

``6365ddd`` (frame stage only):

- Every start window entry sits at its row's distance from ``s`` with a
  valid bit of its own, instead of a count of entries from the front. A
  rebuild's entries come last row first, and each goes into the window
  wherever it falls, while it is also written to the macros. The refill from
  the macros skips a word whose rows the window already holds. A swap keeps
  the window, since the middle segment's entries are then mostly in it.
  A rebuild's entry gives way to a refill word in the same cycle, and is read
  back from the macros later.
- The swap comes in the cycle of the middle's last write, whose entries enter
  the window in that cycle, instead of a cycle after it.
- A start that pops the rest of the front stack and stops at the middle's
  first row finishes in that cycle, instead of in the next one.
- A back region of 9 rows is served by the fast path when its first row
  cannot hold the start (its key, held in ``back_key``, lies below ``Ts``, or
  the row lies below the floor). The start then lies among the recent rows.
  Where the fast search stops at the window's first row, the row below it is
  ``b``, so the wide flag takes ``back_key``.

``b59b153`` keeps a background rebuild out of the cycle of such a fast move.
A back of 9 rows can now be both fast and long enough for a middle segment,
and the rebuild would take the old ``b``. A monitor counted no such cycle in
111 runs on ``6365ddd`` (the bench runs, seeds 1 to 12 of ``frames``,
``wide``, ``floor_repeats`` and ``commit``, and 60 runs of random frames that
end 490 to 700 rows behind the current row), so no run shows the fault. The
guard only restores the rule that the fast path and a background start never
meet, which held before the fast path took 9 rows.

``aabaed9`` starts the middle segment of a frame of 10 to 14 rows once the
back holds 5 rows rather than 9. In those frames the back reaches 9 rows only
as the front runs out. A threshold of 5 rows for every frame slowed frames of
7 and 8 rows to 1.818 and 2.000, which then built middle segments where the
fast path serves them, and frames of 16 rows to 2.775. On the RTL of
``7f4d5a4`` the same threshold also gave a wrong SUM in ``wide`` (``600
PRECEDING AND 505 PRECEDING``, lane 1, row 14612), because a fast move and a
background start came in one cycle, the case that ``b59b153`` excludes. The
frame length limit keeps short middle segments away from frames that the
fast path serves.

Each pointer loop keeps one compare level. The pop test reads a valid bit
instead of comparing an index with the count. The window's placement compares
are formed from registers (the row of a refill word or of the rebuild's queue
head, and ``s``) ahead of the shift by the pops, as the append position was
before. The new start settle and swap terms are gates on signals that the
loops already form.

The same 16-row frame after the change, 13 cycles for every 9 rows::

    cycle  c    e    s    b    front  window  middle    rebuild     event
    830    405  404  389  396  7      5                             background start
    831    406  405  390  396  6      4       building  reads
    835    409  409  394  396  2      0       building  reads
    837    410  409  394  396  2      4       building  writes
    838    411  410  395  396  1      5       building  writes      front used up, row finishes
    840    412  412  396  396  0      6       building  last write  swap
    841    412  412  396  405  9      8                             row finishes

The window still runs dry in cycles 834 and 835. After the swap the refill
first skips the rows that the rebuild put into the window (387 to 393), one
word a cycle, and reads rows 394 and 395 only then. A refill that skipped past
``b`` before the swap, tried outside the bench, changed no rate of frames of
9 to 16 rows and moved longer frames by -0.09 to +0.21, so it was not kept.

Results
-------

Rates of the block from the bench check (``signoff run signoff/wfe.toml
--only lock,design,bench``), on the first bench commit and on ``d601db4``.
In every segment the four lanes run at the same rate. The middle column
comes from a build of the bench outside the sign-off command on ``6365ddd``.

=============================================== ============= ============= =============
segment                                         ``bf792c6``   ``6365ddd``   ``d601db4``
=============================================== ============= ============= =============
frames of 9 rows, even and odd                  1.526, 1.535  4.000, 4.000  4.000, 4.000
frames of 10 rows                               1.463, 1.473  1.993, 2.004  2.671, 2.671
frames of 12 rows                               1.602, 1.603  2.254, 2.254  2.736, 2.743
frames of 14 rows                               1.759, 1.759  2.575, 2.575  2.791, 2.791
frames of 16 rows                               1.949, 1.949  2.884, 2.879  2.884, 2.879
frames of 24 rows                               2.502, 2.504  3.228, 3.228  3.228, 3.228
CURRENT ROW AND 511 FOLLOWING                   0.825         0.826         0.826
100 PRECEDING AND 411 FOLLOWING                 0.935         0.936         0.936
300 PRECEDING AND 211 FOLLOWING                 1.246         1.249         1.249
520 PRECEDING AND 505 PRECEDING, keys repeating 1.128         1.128         1.128
workload, 64 PRECEDING AND CURRENT ROW, MIN     3.298         3.633         3.633
frames of 1, 3, 7 and 8 rows                    4.000         4.000         4.000
frames of 64 rows                               3.250, 3.243  3.586, 3.582  3.586, 3.582
frames of 512 rows                              3.846, 3.844  3.862, 3.857  3.862, 3.857
one-row and two-row partitions                  4.000         4.000         4.000
448 PRECEDING, keys 448 by 1 then 56 by 8       2.616         2.656         2.656
448 FOLLOWING, keys 448 by 1 then 56 by 8       2.681         2.700         2.700
=============================================== ============= ============= =============

Outside the bench, one segment per length on ``d601db4`` gave 2.671 (10
and 15 rows) to 3.648 for every frame length from 9 to 64 rows, so every
sliding frame from 1 to 64 rows now meets 2.6. The sliding segments
moved to ``rates`` as each change made them pass (``a4a8906`` and
``d601db4``), and ``rate_misses`` keeps the frames of about 512 rows that
reach ahead and the frames that end below the floor. Their figures hardly
moved, because their waits come from the write limit and the full ring, not
from the rebuild.

Functional checks on ``d601db4``, each result against the reference model:
the twelve bench runs in the sign-off bench check, and a Verilator build of
the same testbench outside it with seeds 1 to 200 of ``frames``, 1 to 30 of
``wide``, ``floor_repeats``, ``commit`` and ``resets``, 1 to 12 of
``reset_sweep`` and 1 to 3 of ``overflow``, ``workload`` and ``rates``
(341 runs). All passed. The
four-state reset check (``scripts/reset_x_check.sh``) passes on
``d601db4``.

Sign-off with a failing run
---------------------------

A bench run that fails and stands in ``tb/pending`` makes the bench check
OPEN, but coverage and mutants then do not run at all. Both need every run to
pass, and the row does not change that::

    OPEN  bench        15 of 16 items passed
    ERROR coverage     1 of 2 items passed
            error run: run test=rate_misses of wfe_tb does not pass: BENCH FAIL: ...
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=rate_misses of wfe_tb does not pass on the RTL as Yosys reads it: ...
    SIGNOFF FAIL

So the command of CI (``--only lock,design,bench,coverage,mutants``) ends
with exit 1 while ``rate_misses`` fails, on the RTL of ``7f4d5a4`` with a
first form of the run and on ``d601db4`` alike. Without the row the bench
check fails as well, and a second failing run that no row lists (a copy of
``d601db4`` with one run renamed to an unknown test) fails the bench check
next to the listed one, also with exit 1.
Rows for ``wfe:coverage:run`` and ``wfe:mutants:run`` give exit 0 (SIGNOFF
PARTIAL), but coverage and mutants then measure nothing, which was tried in a
copy of the project and not kept. The coverage and mutant figures below
therefore come from a copy of ``d601db4`` whose bench leaves out
``rate_misses`` (15 runs), with ``--only lock,design,bench,coverage`` and
``--only lock,design,bench,mutants -j 3``:

================================= ==================== ====================
figure                            ``b7d55be`` (before) ``d601db4``, no
                                                       ``rate_misses``
================================= ==================== ====================
coverage, lines                   100% (1,193)         100% (1,210)
coverage, branches                99.83% (573 of 574)  99.83% (575 of 576)
mutants, group "all"              28 of 30 (93.3%)     28 of 30 (93.3%)
mutants, group "control"          18 of 20 (90%)       18 of 20 (90%)
mutant check                      716 s (-j 4)         993 s (-j 3)
================================= ==================== ====================

The branch that coverage misses is still the ``test_mode`` bypass of the
reset synchroniser. Survivors 19, 107 and 108 are the earlier 17, 106 and
107 of ``runs/mutants_1.rst``. The earlier 26, the reset value of
``second_ready``, is now proved equivalent, since a swap reads it only while
a second segment exists. Survivor 22 is new: bit 3 of ``e`` held at 0 where
lane 3 records the second segment's end. The same fault placed by hand in all
four lanes fails ``wide`` (lane 3, row 17939) and ``workload`` (lane 2, row
2120), so the bench reaches the second segment's end, but no run caught the
mutant of lane 3 alone, and no test was added for it.

Not run
-------

- Synthesis and timing of the changed frame stage, because the machine had
  less than 6 GB of memory free throughout. The start window gains 10 valid
  bits and loses its 5-bit count, and the entries' placement adds three
  12-bit subtractions and twenty 12-bit compares with constants a lane.
- Gate-level simulation, which is not in CI.
- A fix of the frames of about 512 rows that reach ahead and of the frames
  that end below the floor, which still miss (``tb/pending``). The same
  monitor on ``CURRENT ROW AND 511 FOLLOWING`` shows the chain that the
  specification describes. Row 1000's start pops to row 1000 in its first
  cycle in the frame stage, ``lo`` and the write limit reach row 1000 in its
  third, the input writes rows 1510 and 1511 in its fourth, and the end
  window reads them and steps to row 1511 in its eighth, which finishes the
  row. Row 1001 then takes 3 cycles. Shortening that chain by a register or
  two would not reach 0.65 rows per cycle a lane, so the rows at the reach
  would have to pass to the end window as they are written.

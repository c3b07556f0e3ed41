Frames that end behind the floor (floor_repeats)
================================================

The bench run ``floor_repeats`` gives each lane a 1,500-row partition whose
keys start between -1,000 and 1,000 and grow by 1, except that about one key
in seven repeats. The frame is ``520 PRECEDING AND 505 PRECEDING`` (MIN, LAG
80), and then ``520 PRECEDING AND 509 PRECEDING`` (MAX, LEAD 120). On the RTL
of ``680b1dc`` every lane stopped in the first segment. The bench check
(``signoff run signoff/wfe.toml --only lock,design,bench``) gave::

    lane 0: in_valid 1 in_ready 0 out_valid 0 out_ready 1, 514 rows accepted, 511 results, 985 rows queued
    lane 0: next result is row 511 of partition 0, rows 0 to -1 (-1: end not yet known)
    error: no row accepted and no result given for 20000 cycles; lane 0 holds 514 rows and has given 511 results

Cause
-----

A monitor bound into a scratch build of the bench (not kept in the
repository) printed lane 0's frame stage and input every cycle. Lane 0's
partition starts at row 0 with key 919 or so, and row 511 has key 1363, so
``Te = 858`` lies below every key of the partition. The frame end therefore
stays at ``e = -1``, while the floor of row 511 is ``f = 2``. Here ``b`` is
the first row of the back region, ``guard`` the first row that a rebuild
may still read, ``oldest`` the ring's oldest row sent to the input and
``next`` the input's next row::

    time (ns)  c    e    s   b   floor  guard  oldest  next  input
    861.6      510  -1   0   0   0      0      0       512   word not permitted
    862.7      511  -1   0   0   2      0      0       512   word not permitted
    863.8      idle -1   0   0   2      0      0       512   word not permitted

Row 511 finished with an empty frame, and nothing moved after that. The end
pointer keeps the row after the end (row 0) for its next compare, and the
frame stage holds the ring at ``max(guard, s)``, which is at most that row,
so the ring's oldest row stayed 0. The pair of rows 512 and 513 would
overwrite rows 0 and 1, so the input could not write it, and row 512 never
reached the frame stage. The result of row 511 waited for row 512 as well,
to learn whether row 511 was the partition's last. On consecutive keys the
same frame ends 505 rows behind the current row, above the floor, so the
ring never has to pass the end.

The capacity rule puts ``lo`` at ``max(s, f) = 2`` for row 511, so that the
next row always fits. No hardware can keep the row after such an end: on
these keys the end lies about 600 rows behind the current row, and the rows
between the end and the current row do not fit in the ring. No result needs
them either, because a frame that ends below the floor covers no row.

Change
------

``d671f78`` lets the end pointer pass every row below the floor without a
key compare (specification, Frame pointers). A register holds the floor
minus ``e``, like the count of the previous partition's rows, so each
look-ahead row adds one compare of a register with a constant, and the end
pointer's loop gains no adder. The rule is off for an UNBOUNDED start, which
has no floor. In every run that passed before, the end never lay more than
one row below the floor, or the lane would have stopped, and a row below the
end steps anyway, so those runs do not change.

Row 511 now steps over rows 0 and 1, the start moves to the floor through the
fast path, and the input takes row 512 two cycles later::

    time (ns)  c    e    s   b   floor  guard  oldest  next  input
    862.7      511  -1   0   0   2      0      0       512   word not permitted
    863.8      idle 1    2   2   2      0      0       512   word not permitted
    864.9      idle 1    2   2   2      2      2       512   row 512 taken
    866.0      idle 1    2   2   2      2      2       513   row 513 taken, pair written
    871.6      512  1    2   2   2      2      2       514   (row 512 in the frame stage)

The result of row 511 is then empty and wide, because rows 0 and 1 have keys
of at least ``Ts = 843``. The specification's capacity rule had set ``sc`` to
``min(max(s, f), ec + 1)``, which makes row 511 not wide, since no row has a
key between ``Ts`` and ``Te``. The reference model sets ``sc`` to
``max(s, f)`` and expects it wide. Only the model's form can be built. The
other one asks whether any row between the end and the floor has a key of at
least ``Ts``, and the end can lie any number of rows behind the ring. The
specification now uses ``max(s, f)`` (``1c1e7ba``), and the bench and
the model are unchanged.

The change also ends two more hangs of the same kind, which probes outside
the bench found on ``680b1dc``: ``520 PRECEDING AND 505 PRECEDING`` (COUNT)
on keys that repeat half the time (lane 0 stopped at 506 results), and
``CURRENT ROW AND 600 PRECEDING`` (MIN) on consecutive keys (511 results).
``b7d55be`` adds both to ``floor_repeats`` as segments of their own. Alone,
each of them stops the RTL of ``680b1dc``, and on ``d671f78`` the whole run
checks 23,594 results. Two faults placed by hand in the new lines were each
caught by ``floor_repeats``: a compare that also passes the floor row itself
(lane 0, row 509 wrong), and a count of the rows below the floor that the
end pointer's steps do not lower (lane 1, row 1501 wrong).

Results
-------

================================= ================== ==================
figure                            ``680b1dc``        ``b7d55be``
================================= ================== ==================
bench runs passed                 15 of 16           16 of 16
``floor_repeats``                 hang, lane 0 at    23,594 results
                                  511 results        checked
coverage, lines                   not run            100% (1,193)
coverage, branches                not run            99.83% (573 of 574)
mutants, group "all"              not run            28 of 30 (93.3%)
mutants, group "control"          not run            18 of 20 (90%)
bench check                       32 s               42 s
bench simulation, 12 runs         2.7 s              2.8 s
================================= ================== ==================

The figures after the change come from ``signoff run signoff/wfe.toml
--only lock,design,bench,coverage`` and ``--only
lock,design,bench,mutants -j 4`` (716 s of mutants) on ``b7d55be``. The same
two commands on ``d671f78``, with the two-segment ``floor_repeats``, gave the
same coverage and mutant figures (710 s of mutants). The branch that coverage
misses is the ``test_mode`` bypass of the reset synchroniser. The mutant
survivors are the four of ``runs/mutants_1.rst`` (17, 26, 106 and 107), and
no mutant of the check fell on the new lines, which is why the two faults
above were placed by hand. The simulation time varies with the load of the
machine (2.7 to 5.6 s in the runs of this change). Every rate of the bench is
unchanged to the third decimal, also in the lanes' own figures:

=============================================== ============= =============
run                                             ``680b1dc``   ``b7d55be``
=============================================== ============= =============
workload, 64 PRECEDING AND CURRENT ROW, MIN     3.298         3.298
frames of 1, 3, 7 and 8 rows, even and odd      4.000         4.000
frames of 64 rows, even and odd                 3.250, 3.243  3.250, 3.243
frames of 512 rows, even and odd start          3.846, 3.844  3.846, 3.844
one-row and two-row partitions                  4.000         4.000
448 PRECEDING, keys 448 by 1 then 56 by 8       2.616         2.616
448 FOLLOWING, keys 448 by 1 then 56 by 8       2.681         2.681
=============================================== ============= =============

Probes outside the bench
------------------------

A scratch copy of the testbench ran further cases on ``d671f78``, each
checked against the reference model. These pass:

- ``700 PRECEDING AND 650 PRECEDING`` (SUM) on keys that step by 1 to 3 and
  repeat 30% of the time.
- ``30000 PRECEDING AND 20000 PRECEDING`` (SUM) on keys that step by 1 to 60.
- ``600 FOLLOWING AND 700 FOLLOWING`` (MAX) on consecutive keys.

Two cases show what is still missing:

- Frames that end behind the floor run at 1.056 rows per cycle for the block
  (0.264 a lane) on the keys of ``floor_repeats``, against 2.6. The ring is
  full, so every row waits for the row before it to leave the frame stage,
  for the start to reach the new floor, and for the input's write and the
  current-row read of the next pair.
- An UNBOUNDED start with a PRECEDING end more than a ring behind the
  current row gives wrong results without stopping. ``UNBOUNDED PRECEDING
  AND 600 PRECEDING`` (SUM) on consecutive keys is wrong from row 608 on, and
  ``UNBOUNDED PRECEDING AND 505 PRECEDING`` (COUNT) on the keys of
  ``floor_repeats`` from row 599. An UNBOUNDED start keeps only the current
  row, so the rows after the end are overwritten before the end pointer reads
  them. Both fail in the same way on ``680b1dc``. The capacity rule promises
  these results exactly, which a 512-row ring cannot give, so the rule needs
  a cut for this case first (review row P21).

Not checked
-----------

Neither case above is in the bench. The bench holds its 12 runs, and a
failing case would hide the rest of the run that it joined.

The flow's synthesis, timing and the gate-level runs were not made on the
change, so the end pointer's loop with its four new compares is not timed. A
generic Yosys and ABC synthesis of the frame unit alone (``synth -flatten``,
``abc -g`` with simple gates, no ASAP7 cells) gave 28,158 cells against
27,456 before, 12 more flip-flops, and a longest path of 74 gates against 73.
In both the path runs from ``e`` through ``advance`` to the start pointer's
``floor_gap``. These are rough signs only, and ABC's own variation is of the
same size. The four-state reset check passes, and still fails on its planted
fault.

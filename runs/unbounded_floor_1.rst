Running aggregates that end behind the floor (unbounded_floor)
==============================================================

Probes outside the bench on ``d671f78`` had found two running aggregates with
wrong results and no flag (review row P21): ``UNBOUNDED PRECEDING AND 600
PRECEDING`` (SUM) on consecutive keys, and ``UNBOUNDED PRECEDING AND 505
PRECEDING`` (COUNT) on the keys of ``floor_repeats``. The same cases, as
segments of ``floor_repeats`` run alone on the RTL of ``ca4de31``, gave::

    BENCH FAIL: floor_repeats: lane 0 row 608 (partition 0, rows 0..-1, key -3592): got index 608
      agg 0xffffa840486b offset_value 0x1c6c3cef flags 0x00; under [UNBOUNDED PRECEDING AND 600 PRECEDING,
      SUM,  LAG 5] expected index 608 agg 0xffff3c7f6179 offset_value 0x1c6c3cef flags 0x00
    BENCH FAIL: floor_repeats: lane 0 row 600 (partition 1, rows 1..-1, key 773): got index 1492936
      agg 0x000000000007 offset_value 0x9a9a9840 flags 0x00; under [UNBOUNDED PRECEDING AND 505 PRECEDING,
      COUNT, LEAD 5] expected index 1492936 agg 0x000000000008 offset_value 0x9a9a9840 flags 0x00

Cause
-----

For an UNBOUNDED start the frame stage gave the input ``c`` as its write
limit, the oldest row the ring must keep. With a PRECEDING end the end pointer
still has to read the rows after the end, and their values go into the
running aggregate. The end window holds only 8 look-ahead rows and refills
from the end copy as the end moves, so any row further ahead could be
overwritten before the window read it. On the rows above, the end lies 600
rows behind the current row. The first 8 rows of the partition were read into
the window while the frames were still empty, and from row 608 on the window
read rows that the input had already replaced.

The fault was wider than the review row said. Whether the input overwrote a
row depended only on how far it ran ahead of the frame stage, so a frame that
ends well within the ring failed too, once the input got ahead. A copy of the
testbench outside the bench gave wrong results on ``ca4de31`` for
``UNBOUNDED PRECEDING AND 490 PRECEDING`` at full input and output rate,
after a segment whose drain let the input run ahead, and for ``UNBOUNDED
PRECEDING AND 100 PRECEDING`` and ``400 PRECEDING`` with the outputs ready
5% and 20% of the cycles.

Rule
----

Once the end lies more than a ring behind, no rule over a 512-row ring can be
exact. The result at row ``c`` is the aggregate up to ``e``, and rows ``e + 1``
to ``c`` are more than the ring holds, so the lane would have to keep their
values or a running aggregate for each of them. We therefore took the rule
with the least hardware that still flags every inexact result. For an
UNBOUNDED start the floor ``f`` now holds the end at or after ``f - 1``, so
the covered end is ``f - 1`` when ``e < f - 1``, and such a result is wide.
The end pointer already passes rows below the floor without a key compare for
a bounded start (review row P20), so the rows below the floor simply go into
the running aggregate before the ring drops them. The result is wide exactly
when row ``f - 1`` has a key above ``Te``, and once the end catches up with
the floor the results are exact again. In ``UNBOUNDED PRECEDING AND 600
PRECEDING`` from row 0 on consecutive keys, rows 0 to 510 are exact and every
later result covers rows 0 to ``f - 1`` and is wide.

The wide-frame flag used to read as "the ring may have cut rows from the
frame". It now also covers rows added past the frame end. The interface
document names the EVENT bits only and refers to the specification for the
flag, so it did not change.

Change
------

``4fcf35e`` writes the rule into the specification (capacity rules 1 and 4,
an example, and the flag) and into the reference model, which raises the
covered end to ``f - 1`` and sets the flag. ``0fafd85`` changes the frame
stage in three places:

- ``below[i]`` no longer depends on the start mode, so an UNBOUNDED start
  passes rows below the floor without a key compare, as a bounded one does.
- The key of the last row passed is compared with ``Te`` and picked with the
  stop from the first entry that does not step, like ``stop_found`` and
  ``blocked``. This needs one more 34-bit compare, for row ``e`` itself,
  since the end may not move at all for a row that shares its floor with the
  row before. A result is wide (``end_cut``) when that key lies above ``Te``
  and a row of the partition has been passed. Nothing is added to the end
  pointer's loop.
- The write limit of an UNBOUNDED start is ``fetch_row``, the end window's
  next read, or ``c`` if that is older. Rows in the window may be
  overwritten, so the input can still run up to 8 rows further ahead than
  the row after the end. A first version held the ring at ``e + 1``. It passed as
  well, but ``UNBOUNDED PRECEDING AND 509 PRECEDING`` took 5,069 cycles for
  6,002 rows against 2,099 on ``ca4de31``, because the input could only run
  a few rows ahead of the current row.

``d232049`` adds four segments to ``floor_repeats``: the two cases of the
review row, ``UNBOUNDED PRECEDING AND 700 PRECEDING`` (MIN, LAG 100) on keys
that step by 1 to 3 and repeat 30% of the time, and ``UNBOUNDED PRECEDING AND
400 PRECEDING`` (MAX, LEAD 3) with the outputs ready 20% of the cycles. Run
alone on the RTL of ``ca4de31``, each of them gives a wrong result without a
flag: with the old model at lane 0 row 608, lane 0 row 600, lane 2 row 544
and lane 3 row 413, and with the new one the first three already at row 511,
where the flag is missing, and the fourth at lane 3 row 413. On the fix the
whole run checks 48,006 results.

Four faults placed by hand in the new lines were each caught by
``floor_repeats``:

========================================================== ====================
fault                                                      first wrong result
========================================================== ====================
``end_cut`` stuck at 0                                     lane 1, row 6711
                                                           (flag missing)
no compare for row ``e`` itself (the end does not move)    lane 1, row 6712
                                                           (flag missing)
write limit ``c``, as before                               lane 1, row 6719
write limit two rows past ``fetch_row``                    lane 1, row 6719
========================================================== ====================

Results
-------

======================================= ==================== ====================
figure                                  ``ca4de31``          ``d232049``
======================================= ==================== ====================
bench runs passed                       16 of 16 (P21 not    16 of 16
                                        in the bench)
``floor_repeats``                       23,594 results;      48,006 results
                                        new segments wrong   checked
coverage, lines                         100% (1,193)         100% (1,200)
coverage, branches                      99.83% (573 of 574)  99.83% (577 of 578)
mutants, group "all"                    28 of 30 (93.3%)     28 of 30 (93.3%)
mutants, group "control"                18 of 20 (90%)       18 of 20 (90%)
bench check                             42 s                 41.6 s
bench simulation, 12 runs               2.8 s                4.1 s
======================================= ==================== ====================

The figures of ``d232049`` come from ``signoff run signoff/wfe.toml --only
lock,design,bench``, ``--only lock,design,bench,coverage`` and ``--only
lock,design,bench,mutants -j 4`` (724 s of mutants). Those of ``ca4de31``
are from ``runs/floor_repeats_1.rst``. The branch that coverage misses is
still the ``test_mode`` bypass of the reset synchroniser, and the mutant
survivors are the four of ``runs/mutants_1.rst`` (17, 26, 106 and 107). No
mutant of the check fell on the new lines, which is why the faults above were
placed by hand. Every rate of the
bench is unchanged to the third decimal, also in the lanes' own figures:
3.298 for the workload, 4.000 for frames of 1 to 8 rows and for short
partitions, 3.250 and 3.243 for frames of 64 rows, 3.846 and 3.844 for frames
of 512 rows, 2.616 and 2.681 for the 448/56 pattern.

A copy of the testbench outside the bench timed ``UNBOUNDED PRECEDING AND n
PRECEDING`` (SUM) on 3,000 consecutive keys per lane, as the bench times its
throughput segments:

=============================== ================== ==================
end                             ``ca4de31``        ``0fafd85``
=============================== ================== ==================
100 PRECEDING                   4.000              4.000
490 PRECEDING                   wrong result       4.000
505, 509, 600, 2,000 PRECEDING  not run (stopped   4.000
                                at 490)
CURRENT ROW                     not run            4.000
=============================== ================== ==================

The same copy ran ``floor_repeats``, ``frames``, ``commit`` and ``wide``
with seeds 3 to 12 on ``d232049``, and all 40 runs passed. A random run was
added to it as well: 24 configurations, 70% of them an UNBOUNDED start with a
PRECEDING end of up to 2,500 or another end, the rest bounded PRECEDING frames,
each on 500 to 3,000 rows per lane in partitions of 1 to 2,500 rows, with key
steps of 1 to 4, up to 60% repeats, input gaps and outputs ready 5% to 60% of
the cycles. Seeds 1 to 4 passed on ``d232049`` (1,036,159 results checked).
On ``ca4de31`` with the new model seed 1 failed at lane 0 row 559 (``UNBOUNDED
PRECEDING AND 1701 PRECEDING``, MIN) and seed 2 at lane 2 row 7118
(``UNBOUNDED PRECEDING AND 693 PRECEDING``, COUNT, a wrong count without a
flag). The random run is not in the bench.

Not checked
-----------

The flow's synthesis, timing and the gate-level runs were not made on the
change, so the new compare and the write limit's mux are not timed. A generic
Yosys and ABC synthesis of the frame unit alone (``synth -flatten``, ``abc -g
simple``, no ASAP7 cells) gave 29,375 cells against 29,714 on ``ca4de31``,
3,523 flip-flops in both, and a longest path of 71 gates against 73. These
are rough signs only, and ABC's own variation is of the same size.
The four-state reset check passes, and still fails on its planted fault.

The rate of bounded frames that
end below the floor (1.056 for the block, specification, Throughput) was not
measured again. Their write limit is still the floor, and the end window's
next read might serve them as it now serves an UNBOUNDED start, but that was
not tried.

Mutants on the RTL of dc5062d
=============================

The mutant check runs on the copy of the checkout that CI makes, whose bench
leaves out the listed ``rate_misses`` run (``passing_copy`` in ``.ci/run``,
which runs ``signoff run signoff/wfe.toml --only
design,bench,coverage,mutants -j 4``). On main at ``dc5062d`` it caught 28 of
30 mutants of group "all" and 18 of 20 of group "control", and proved two
more of group "all" equivalent (17 and 27). Four survived:

====== ======= =========================== =================================================
number group   place                       mutation
====== ======= =========================== =================================================
19     all     frame, ``background_start`` ``s[0]`` inverted in ``s - b`` (lane 2)
21     all     frame, ``second_end``       ``e[3]`` stuck at 0 at ``second_start`` (lane 3)
107    control frame, ``group_valid``      stuck at 1 (lane 3)
108    control input, ``part_last_row``    the last flag ``head[89]`` stuck at 1 as the
                                           condition of the write at a partition's last row
                                           (lane 0)
====== ======= =========================== =================================================

The draw follows the netlist, so the numbers differ from those of the first
record, but 19, 21, 107 and 108 are the faults that survived there as 17,
22, 106 and 107.

Second middle segment
---------------------

Mutant 21 clears bit 3 of the second middle segment's end as the segment is
started. After the swap that makes it the middle segment, and the next swap
that makes it the front stack, the lane takes the segment to end 8 rows early
whenever its true last row has bit 3 set. The front-stack suffixes still run
to the true end, so every result whose start lies in the front stack is
right. A start that stops on the row after the false end, however, is taken
to stop on the middle's first row, and its result leaves out the 8 rows up to
the true end.

A second middle segment forms behind a front stack that drains slowly, and
before a partition's start first moves, once the back holds as many rows as
the first segment. The bench had both, in ``wide``, ``workload`` and
``rates``, but a false end gives a wrong result only where the start stops
on the row after it, and in lane 3 no start did. In ``rates`` a segment end
with bit 3 set came 10 times in each lane with every result right, and
``workload`` is MIN, where the 8 rows left out change the result only if they
hold the frame's minimum. With the mutant in every lane of a copy of the RTL,
``workload`` fails in lane 2 and ``wide`` in lane 3 on other data.

The ``frames`` run now ends with ``n PRECEDING AND CURRENT ROW`` for ``n`` of
40, 64, 100 and 160, SUM and COUNT in turn, on four partitions a lane of 100,
164, 244 and 356 rows with consecutive keys. Each length is 4 rows past a
multiple of 16, so the segment ends of one offset fall on four different row
numbers modulo 16, two of them with bit 3 set. Lanes 0 and 2 start on even
rows and lanes 1 and 3 on odd rows. With the mutant applied to one lane at a
time in a copy of the RTL, 14 of the 16 pairs of offset and lane fail on
their own at seed 1 (64 PRECEDING with COUNT misses it in lanes 1 and 3),
and the segment as a whole fails in every lane at both seeds. The check's own run now
catches the mutant there::

    21472.852 ns: error: lane 3 row 6169 (partition 171, rows 6097..-1, key 415):
    got index 1220083 agg 0x00000108650a ... under [40 PRECEDING AND CURRENT ROW,
    SUM,  LAG 0] expected index 1220083 agg 0x00002a8f458b ...

The segment adds about 13,800 rows and 4,500 cycles to each ``frames`` run
(36,058 results and 24,511 cycles at seed 1, 0.25 s of simulation).

Survivors left
--------------

Mutant 19 moves the test ``s < b`` that starts a background rebuild by one row
for odd ``s``. A start on the first row of the back region, on an odd row,
then counts as inside the front stack. At a partition's first row, when that
row is odd, the first rebuild therefore starts as soon as the back holds 9
rows, instead of when the start threshold comes within half the offset of
the first key. The start's first front stack then holds 9 rows instead of half
the frame, and the start later waits for a rebuild of most of the frame. In
the three segments where we counted them, the early start came once in each
such partition and nowhere else. Results do not change, since every rebuild
still covers exactly the rows between its ends. Only the rate does, and only
for partitions that start on odd rows.

We measured the rate in a copy of the testbench outside the bench, with the
mutant in every lane:

=============================================== ============ ============
segment (lane rate, odd start)                  RTL          mutant
=============================================== ============ ============
frames of 512 rows (``rates``)                  0.964        0.753
frames of 64 rows (``rates``)                   0.896        0.848
frames of 24 rows (``rates``)                   0.807        0.747
400 PRECEDING, one 2,000-row partition          0.977        0.842
300 PRECEDING, eight 316-row partitions         0.825        0.702
300 PRECEDING, twelve 316-row partitions        0.797        0.663
=============================================== ============ ============

Over 75 random frames (offsets of 30 to 480, eight frame ends, partitions of
0.9 to 2 times the offset) the lowest lane rate with the mutant was 0.665.
Partitions just longer than the offset come nearest to the limit, because
every partition pays the wait once. The floor near 0.667 follows from the
scheme, a cycle per result and half a cycle per rebuilt row, and the mutant
rebuilds no row twice. Six partitions of 316 rows gave 0.638, because the
window of 15% to 85% of the results then leaves out a faster partition start,
but eight gave 0.702 and partitions of 310 rows gave 0.996 (the partition ends
before the start needs the second rebuild). We judged no such segment a
dependable test and added none, so 19 stays a weakness of the bench: a fault
that costs a lane up to a fifth of its rate goes unseen while the rate stays
above 0.65.

Mutant 107 holds ``group_valid`` at 1, which differs from the RTL only in the
first cycle after the core reset. The step group of that cycle was formed
during the reset from the reset values (``busy`` and ``partition_started``
clear, so no mask bit, reset, move, clear or shift is set), because the
reset lasts at least 4 edges (Compass-WFE specification, Resets). It adds
the identity of SUM to a back value of 0. We judge it equivalent.

Mutant 108 writes ``part_last_row`` on every row of an open partition instead
of its last. Every reader (the end pointer's stop test and the result's
last-row test) uses the entry only with ``part_end_known`` set, and both are
written at the same acceptance. Once a partition's end is known, its next row
starts a new partition, so the open entry is never written again. We judge it
equivalent. The tool proved neither 107 nor 108.

Results
-------

=============================== ================ ================
figure                          dc5062d          1020a86
=============================== ================ ================
group "all" caught              28 of 30         29 of 30
group "all" percent             93.333           96.667
group "control" caught          18 of 20         18 of 20
proved equivalent               2 (17, 27)       2 (17, 27)
coverage, lines and branches    100%, 99.826%    100%, 99.826%
mutant check                    736 s            680 s
=============================== ================ ================

The second column is the run of ``passing_copy`` on ``1020a86``, which adds
the ``frames`` segment to ``dc5062d``. Its check reports::

    PASS  bench        15 of 15 items passed, 74 s
    PASS  coverage     3 of 3 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 680 s
    all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

A second run of ``passing_copy`` on ``f60c007``, which adds the
``rate_misses`` segments below and this record, gave the same figures (mutant
check 688 s, mutant 21 caught in ``frames`` at seed 2). The bench check on the
full list (``--only lock,design,bench``) passes every run except the listed
``rate_misses``.

Seen on the way
---------------

The ``rates`` run holds ``448 PRECEDING`` on the 448/56 key pattern to 2.6
over 1,512 rows from an even row, where it gives 2.656. Over 2,016 rows the
same frame gives 2.484 from an even row and 2.458 from an odd row, 0.621 and
0.614 a lane, and a copy of the testbench gave 2.550 from an odd row over
5,040 rows. The start passes 8 rows for one row there, more than
``KEYS_PER_CYCLE``. Both segments are now in ``rate_misses``, listed in the
pending list, and the cause is not traced.

Not run
-------

The mutant check leaves out ``rate_misses``, so its new segments meet no
mutant. The rate figures for mutant 19 come from a copy of the RTL with the
fault applied by hand in every lane, not from the check, and 107 and 108
were judged from the RTL alone, with no simulation of a reset shorter than
the minimum.

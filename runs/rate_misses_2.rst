Edges of the listed rate misses (rate-misses-2, bench-6)
========================================================

The listing of ``rate_misses`` named two classes of frames, those of 507
rows or more whose end lies after the current row and those that end below
the floor. Frames outside both also ran below 2.6 rows per cycle. We timed a
grid of frames to find where the misses lie, and ``9adf2cf`` adds one frame
of each new class to ``rate_misses``. The RTL is that of ``1db796e`` and does
not change.

The grid ran in a copy of the testbench outside the repository, with a test
that takes a list of frames from a plusarg and times each with
``frame_rate``, as ``rate_misses`` does: one 6,000-row partition per lane,
consecutive keys, a row valid in every cycle, outputs always ready, and the
rate taken between 15% and 85% of the results. The table below counts
19,395 segments of 12,658 frames, most from both even and odd starts, and
about 250 more segments timed the effect of the segments' order. All ran in
single-thread Verilator processes, four at a time. Every result was checked and every
lane ran at the same rate in every segment. The aggregate does not move the
figures (SUM, COUNT, MIN and MAX gave the same four figures to three
decimals on four frames), but the start's parity can
(``505 PRECEDING AND 475 PRECEDING`` 2.413 from an even row, 2.610 from an
odd one).

Classes
-------

Counts are segments. A miss is a segment below 2.6:

=================================================== ======== ====== ==============
frames timed (start, end)                           segments missed rows / cycle of
                                                                    the misses
=================================================== ======== ====== ==============
CURRENT ROW, 440 to 520 FOLLOWING                   82       16     0.723 to 1.979
1 to 600 FOLLOWING, 506 to 520 FOLLOWING            1,536    1,536  0.816 to 2.286
476 to 496 FOLLOWING, 491 to 505 FOLLOWING          746      241    2.182 to 2.588
other n FOLLOWING AND m FOLLOWING, m up to 505      2,942    0
506 PRECEDING or more, 460 PRECEDING to the floor   1,432    1,427  0.889 to 2.592
504 or 505 PRECEDING, 460 PRECEDING to the floor    325      200    2.058 to 2.598
504 PRECEDING or more, 227 to 459 PRECEDING         4,464    1,759  2.234 to 2.599
504 PRECEDING or more, 0 to 226 PRECEDING           947      0
15 rows behind the current row                      308      180    2.570 to 2.598
21 and 23 rows behind the current row               525      410    2.513 to 2.550
10 to 500 rows behind the current row, other        4,058    2      2.534 to 2.545
frames of 10 to 24 rows around the current row      249      0
=================================================== ======== ====== ==============

With a start after the current row, ``lo`` is the current row and the reach
lies 510 or 511 rows ahead, so an end at 506 FOLLOWING lies within 5 rows of
the reach. Every such frame missed, including those that start at or past
the reach (0.889). The misses with an end at 491 to 505 FOLLOWING are mostly
frames of 10 to 16 rows: for ``n FOLLOWING AND m FOLLOWING`` with n from
481 to 490 they miss for m from about n + 9 to n + 15 (163 of 179 segments),
and at 505 FOLLOWING a few longer frames miss as well.

With a start 504 or more rows back the start lies at most 6 rows above the
floor or below it. An end within 8 rows above the floor runs at 0.889 once
the start lies 509 or more rows back (160 segments), and at 1.000 for 508
PRECEDING. Further from the floor the figures climb unevenly, with odd and
even ends apart by up to 0.2 (``510 PRECEDING AND 499 PRECEDING`` 1.41,
``498 PRECEDING`` 1.70).

The short frames behind the current row were timed for every length from 10
to 24 rows, and at four starts for every length up to 497 rows. Of those
starting less than 500 rows back, only lengths 15, 21, 23, 25 and 27 missed.

Order of segments
-----------------

A frame's figure near 2.6 depends on the frame that the lane ran before it.
Each column is one process, so the first segment follows the reset:

=============================== ============ ============ =========================================
frame                           after reset  after itself after another frame
=============================== ============ ============ =========================================
301 PRECEDING AND 281 PRECEDING 2.666        2.537        2.537 (299 AND 279 PRECEDING)
300 PRECEDING AND 286 PRECEDING 2.570        2.626        2.570 (10 AND 1), 2.574 (100 AND 80)
101 PRECEDING AND 81 PRECEDING  2.668                     2.668 (10 AND 1), 2.516 (99 AND 79)
600 PRECEDING AND 400 PRECEDING 2.613        2.581        2.583 (600 AND 399)
600 PRECEDING AND 450 PRECEDING 2.412        2.460        2.460 (600 AND 449), 2.388 (bench-6)
=============================== ============ ============ =========================================

The frames in brackets are PRECEDING AND PRECEDING, and bench-6 runs
``600 PRECEDING AND 450 PRECEDING`` from an odd row after ``510 PRECEDING
AND 500 PRECEDING``. Most of the grid's segments follow a frame one row away
from their own, so its edges hold for that order. Frames far from 2.6 gave
the same figure, within 0.001, in every order tried from the same start
parity (``10 FOLLOWING AND 515 FOLLOWING`` 0.884, ``510 PRECEDING AND 500
PRECEDING`` 1.500, ``490 FOLLOWING AND 505 FOLLOWING`` 2.400 and 2.401).

The bench
---------

``rate_misses`` gains six segments. The bench check of ``signoff run
signoff/wfe.toml --only lock,design,bench -j 2`` at ``9adf2cf`` (run
bench-6) fails only ``rate_misses``, as listed, and gives its other
segments the figures of bench-5::

    OPEN  bench        15 of 16 items passed, 84 s
    RATE 10 FOLLOWING AND 515 FOLLOWING               0.884 rows per cycle
    RATE 490 FOLLOWING AND 505 FOLLOWING              2.400 rows per cycle
    RATE 510 PRECEDING AND 500 PRECEDING              1.500 rows per cycle
    RATE 600 PRECEDING AND 450 PRECEDING              2.388 rows per cycle
    RATE 600 PRECEDING AND 505 PRECEDING              0.889 rows per cycle
    RATE 64 PRECEDING AND 50 PRECEDING                2.571 rows per cycle
    rate_misses: 556860 rows in, 556860 results checked, 20 commits, 384394 cycles

Not checked
-----------

The grid does not cover every frame. Frames behind the current row were
timed at 5-row steps of the end below 380 PRECEDING, and longer frames after
the current row only with ends from 440 FOLLOWING. Keys with peers, other
partition lengths and the gate-level runs were not timed. We have not traced
what the lane carries from one segment to the next, so the edges of the
classes near 2.6 hold for the order of the grid only. Coverage and mutants
were not run on the new segments, which lie in the run that both leave out.

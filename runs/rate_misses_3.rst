Edges of the listed rate misses after the reach change (rate-misses-3)
======================================================================

The reach and write-limit change and the wide-frame change of the frame unit
moved most rate figures near the reach, so we timed the grid of run
rate-misses-2 again, with the same copy of the testbench outside the
repository, on the RTL of ``5eab4ad``. That RTL differs from release-6's
``1e6dc4b`` only by one-hot selects that were taken out again, and both take
the same value in every register in every cycle (bench logs equal line for
line, and a k-induction proof of the frame unit against its copy without
them). The grid ran 19,395 segments of 12,658 frames on 6,000-row
partitions of consecutive keys, in single-thread Verilator processes, four
at a time. Every result was checked.

=================================================== ======== ====== ============== ============
frames timed (start, end)                           segments missed rows / cycle   missed in
                                                                    of the misses  rate-misses-2
=================================================== ======== ====== ============== ============
CURRENT ROW, 440 to 520 FOLLOWING                   82       14     0.994 to 1.327 16
1 to 600 FOLLOWING, 506 to 520 FOLLOWING            1,536    1,473  0.909 to 2.597 1,536
476 to 496 FOLLOWING, 491 to 505 FOLLOWING          746      231    2.200 to 2.588 241
other n FOLLOWING AND m FOLLOWING, m up to 505      2,942    0                     0
506 PRECEDING or more, 460 PRECEDING to the floor   1,432    1,018  0.889 to 2.599 1,427
504 or 505 PRECEDING, 460 PRECEDING to the floor    325      66     2.286 to 2.572 200
504 PRECEDING or more, 227 to 459 PRECEDING         4,464    0                     1,759
504 PRECEDING or more, 0 to 226 PRECEDING           947      0                     0
15 rows behind the current row                      308      180    2.570 to 2.598 180
21 and 23 rows behind the current row               525      407    2.513 to 2.550 410
10 to 500 rows behind, other lengths                4,058    2      2.534 to 2.545 2
frames of 10 to 24 rows around the current row      249      0                     0
=================================================== ======== ====== ============== ============

The edges move as follows. Ahead of the current row every frame that ends
507 FOLLOWING or further still misses (1,441 of 1,441 segments), and 32 of
the 95 that end at 506 FOLLOWING, where before every one of them missed.
``CURRENT ROW AND 506 FOLLOWING`` runs at 2.652 and moves to the rates run.
Behind the current row, a start 504 or more rows back now misses only with
its end within 46 rows above the floor (``464 PRECEDING`` or further back),
and ``600 PRECEDING AND 450 PRECEDING`` (2.709 in the rates run) moves to the
rates run as well. The short frames behind the current row are unchanged.

The order runs repeat the earlier finding that a figure near 2.6 depends on
the segment before it: ``301 PRECEDING AND 281 PRECEDING`` 2.666 after the
reset and 2.537 after itself, ``600 PRECEDING AND 450 PRECEDING`` 2.644 and
2.826. The cause is not traced.

Not run: ends below 380 PRECEDING were sampled at 5-row steps, long frames
ahead only with ends from 440 FOLLOWING, and no peer-group keys or other
partition lengths were timed in the grid.

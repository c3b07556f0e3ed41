Sustained rates of the listed misses (rate-misses-1)
=====================================================

The bench run ``rate_misses`` timed its frames on partitions of 1,500 to
2,016 rows, and its figures were higher than those of a sustained stream of
the same frames. It also named only frames of about 512 rows, while the miss
takes in every frame of 507 rows or more whose end lies after the current
row. ``857e982`` changes only the testbench. The run now times CURRENT ROW
AND n FOLLOWING for n = 506, 507, 511, 600 and 1,000, three frames with rows
on both sides of the current row, and the frame that ends below the floor, all
on 6,000-row partitions, and the 448/56 key pattern on 14,400 rows. The RTL
is that of ``2988e00``.

The run is the bench check of ``signoff run signoff/wfe.toml --only
lock,design,bench -j 2`` at ``857e982``. ``rate_misses`` fails as listed and
takes 3.9 s of the 7.9 s that the bench's twelve runs take together::

    OPEN  bench        15 of 16 items passed, 55 s
    RATE CURRENT ROW AND 511 FOLLOWING                0.723 rows per cycle
    RATE 520 PRECEDING AND 505 PRECEDING, keys repeating 0.889 rows per cycle
    RATE 448 PRECEDING, keys 448/56, from odd rows    2.566 rows per cycle
    rate_misses: 388836 rows in, 388836 results checked, 13 commits, 277329 cycles

Partition length
----------------

The same bench binary was run with ``+miss_rows`` and ``+pattern_rows`` to
find where the figures stop falling. Block rates in rows per cycle, four lanes
at the same rate in every segment:

=============================================== ===== ===== ===== =====
frame (partition rows)                          3,000 4,000 6,000 8,000
=============================================== ===== ===== ===== =====
CURRENT ROW AND 506 FOLLOWING                   2.009 1.983 1.981 1.982
CURRENT ROW AND 507 FOLLOWING                   1.800 1.763 1.761 1.762
CURRENT ROW AND 511 FOLLOWING                   0.741 0.724 0.723 0.723
CURRENT ROW AND 600 FOLLOWING                   0.764 0.724 0.723 0.723
CURRENT ROW AND 1000 FOLLOWING                  0.741 0.724 0.723 0.723
100 PRECEDING AND 411 FOLLOWING                 0.942 0.881 0.879 0.881
300 PRECEDING AND 211 FOLLOWING                 1.325 1.325 1.324 1.325
400 PRECEDING AND 299 FOLLOWING                 1.300 1.325 1.324 1.325
520 PRECEDING AND 505 PRECEDING, keys repeating 0.909 0.889 0.889 0.889
=============================================== ===== ===== ===== =====

Before this change the run gave 0.826, 0.936 and 1.249 for the 511, 411 and
211 FOLLOWING frames on 2,000 rows, and 1.128 for the frame below the floor on
1,500 rows. The figures stop falling at 4,000 rows, and the run uses 6,000.

On the 448/56 pattern the figure depends on where the timed window falls in
the 504-row pattern. The timed 70% of 14,400 rows is exactly 20 periods:

=========================================== ===== ===== ====== ======
frame (partition rows)                      2,016 7,200 14,400 28,800
=========================================== ===== ===== ====== ======
448 PRECEDING from an even row              2.567 2.629 2.600  2.596
448 PRECEDING from an odd row               2.464 2.567 2.566  2.566
448 FOLLOWING                               2.600 2.661 2.662  2.662
=========================================== ===== ===== ====== ======

The 2,016-row column is from a scratch copy of the testbench with one
segment per run. The same copy gave 448 PRECEDING from an odd row at 2.387 on
3,024 rows, 2.666 on 4,032 and 2.494 on 6,048.

Edge of the miss
----------------

The scratch copy also placed the edge of the miss on 4,000 and 6,000-row
partitions. Frames of 506 rows meet the rate (CURRENT ROW AND 505 FOLLOWING
at 2.625, 100 PRECEDING AND 405 FOLLOWING at 3.008 and 3.017), and frames of
507 rows miss it (CURRENT ROW AND 506 FOLLOWING at 1.983 and 1.981, 100
PRECEDING AND 406 FOLLOWING at 2.446 and 2.451). Frames that meet the rate
hold their figures on long partitions as well: 10, 16, 64, 65 and 512-row
frames behind the current row moved by at most 0.020 between 1,200 and 6,000
rows.

Not checked
-----------

The gate-level runs of ``rate_misses`` (``gatesim``) were not run, so their
time on the netlists with the longer partitions is not known. In the scratch
copy, a 21,600-row partition of 448 PRECEDING from an even row ended with
every result right but STATUS still showing the lanes busy (0x000000ff
against 0x000000f0) when the testbench read it; 20 us later the read passed.
The bench's own partitions are shorter and do not show it.

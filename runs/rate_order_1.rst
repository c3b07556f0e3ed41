Frames behind the current row after a long partition (rate-order-1)
===================================================================

``301 PRECEDING AND 281 PRECEDING`` on 6,000-row partitions of consecutive
keys from even rows runs at 2.666 rows per cycle right after the reset and at
2.537 when it follows itself. We ran a copy of the testbench outside the
repository, with a test that times a list of frames with ``frame_rate`` as
``rate_misses`` does, on the RTL of ``4cebea4``, and traced lane 0's frame
unit. Every result was checked and the four lanes ran at the same rate in
every segment. The run gives the figures of the specification's Throughput
section again:

=================================== ========= ============ ============
frame                               first row after reset  after itself
=================================== ========= ============ ============
301 PRECEDING AND 281 PRECEDING     even      2.666        2.537
301 PRECEDING AND 281 PRECEDING     odd       2.668        2.838
300 PRECEDING AND 286 PRECEDING     even      2.570        2.626
600 PRECEDING AND 450 PRECEDING     even      2.644        2.826
=================================== ========= ============ ============

Cause
-----

The lane carries its ring over from the partition before. The last row of a
301 to 281 PRECEDING partition ends its frame 281 rows back, so the next
partition's first row waits 280 cycles while the end pointer passes those
rows, and the input fills the ring up to its write limit meanwhile. When the
first background rebuild starts (row 290, rows 0 to 8), 222 rows are written
past the current row. After the reset the input is only 6 rows ahead there.

With the end 281 rows behind ``c``, ``written_end - e`` is always above 16,
so the rebuild's reads of the start copy always go ahead of the input's
writes. Without rows in hand, the odd row of the next word waits behind those
reads and the current-row stream runs dry. After the reset row 296 waits for
its word, which is written only after the rebuild's five reads, and ``e``
stands at 14 until cycle 11. After itself the rows keep coming, and ``e``
has reached 18 in the first cycle after the rebuild is done. The start has
not moved yet, so the second segment is cut at the first cycle after that in
which ``e - mid_end`` reaches the first segment's 9 rows: rows 9 to 17 after
the reset, rows 9 to 18 after itself. In the excerpt cycle 0 is
``background_start`` at row 290, rows are counted from the partition's first
row, "ahead" is ``written_end - c``, "busy" is the frame unit's ``busy`` and
"we" the ring write::

          after the reset                        after itself
    cycle c    e   ahead busy we rebuild second  c    e   ahead busy we rebuild second
      4   294  12    2   1    0  busy            294  12   218  1    0  busy
      5   295  13    1   1    0  busy            295  13   217  1    0  busy
      6   295  14    1   0    1  busy            296  14   216  1    0  busy
      7   295  14    3   0    0  busy            297  15   215  1    0  busy
      8   295  14    3   0    1  busy            298  16   214  1    0  busy
      9   295  14    5   0    0  done            299  17   213  1    0  done
     10   295  14    5   0    1                  300  18   212  1    0          9..18
     11   296  14    6   1    0                  301  19   211  1    0  busy
     12   297  15    5   1    1                  302  20   210  1    0  busy
     13   298  16    6   1    0                  302  21   210  1    0  busy
     14   299  17    5   1    1          9..17    303  21   209  1    0  busy

Each later background rebuild starts at the swap and takes the rows from
``b`` to ``e``, so the segment sizes repeat for the whole partition: 9 and 13
rows after the reset (rows 9 to 17, 18 to 30, 31 to 39, and so on), 10 and
12 rows after itself (9 to 18, 19 to 30, 31 to 40). From row 1,059 on the
second run has used up its rows in hand, and both runs are then held by the
input's writes behind the rebuild's reads. In the second run every segment
starts on an odd row, whose word the segment before has read already, so the
rebuilds read 13 words per 22 rows instead of 12. The frame unit idles 11
cycles per 22 rows instead of 9 (35 cycles against 33), which is 0.629 rows
per cycle a lane against 0.667. The timed rows, 900 to 5,100, lie almost all
in this state.

From odd rows the same two splits occur at the same rows of the partition,
but its rows lie one place further in the ring's words. The split after
itself then starts every segment on an even row, and the order turns the
other way (2.668 and 2.838). Any frame that ends far enough
behind the current row keeps the rebuild priority on, so its figure depends
on how many rows the input had in hand at its first background rebuilds.

Trial
-----

A scratch copy gave the rebuild priority from the ring's depth only while
the ring also holds more than 16 rows past the current row, so that a held
write cannot starve the current-row stream. The change is one compare beside
the existing one in front of a register:

``($signed(written_end - e) > 16 && $signed(written_end - c) > 16)``

All 12 bench runs of ``design.json`` passed except the listed
``rate_misses``, with the same rows in and results checked. We compared
every RATE and LANE line with the unmodified RTL. These changed, every other
one is the same to three decimals, and every lane still meets its floor:

====================================================== ========= ========= ============
segment                                                4cebea4   trial     lane, trial
====================================================== ========= ========= ============
rates, frames of 16 rows, even and odd                 2.884     2.882     0.720
rates, frames of 24 rows, even, odd                    3.197,    3.225,    0.806, 0.808
                                                       3.212     3.231
rates, frames of 64 rows, even, odd                    3.559     3.613,    0.903, 0.901
                                                                 3.605
rates, 169 PRECEDING AND CURRENT ROW, threes, odd      2.933     2.936     0.734
rates, 600 PRECEDING AND 450 PRECEDING                 2.709     2.918     0.729
rate_misses, 64 PRECEDING AND 50 PRECEDING             2.571     2.666     0.667
rate_misses, 510 PRECEDING AND 500 PRECEDING           1.846     1.714     0.429
workload, 64 PRECEDING AND CURRENT ROW, MIN            3.635     3.588     0.897
====================================================== ========= ========= ============

The order runs of the first table, with the trial:

=================================== ============ ============
frame                               after reset  after itself
=================================== ============ ============
301 AND 281 PRECEDING, even rows    3.035        3.145
301 AND 281 PRECEDING, odd rows     3.036        3.143
300 AND 286 PRECEDING, even rows    2.666        2.692
300 AND 286 PRECEDING, odd rows     2.666        2.692
600 AND 450 PRECEDING, even rows    2.918        2.918
600 AND 450 PRECEDING, odd rows     2.918        2.918
=================================== ============ ============

The trial is not in the RTL of this release, which is already laid out. It
was neither synthesised nor timed. The workload's fall to 3.588 and that of
``510 PRECEDING AND 500 PRECEDING`` to 1.714 were not traced. The order runs
cover frames on consecutive keys only, and the grid of run rate-misses-3 was
not timed again with the trial, so the class edges of the listed misses may
move with it. Coverage, mutants and gate-level runs were not run.

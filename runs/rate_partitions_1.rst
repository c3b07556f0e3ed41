The 448/56 key pattern
======================

The last two segments of the bench's ``rate_partitions`` run send one
partition of 1,512 rows through each lane, with keys that step by 1 for 448
rows and then by 8 for 56 rows, three times over. The frame is ``448
PRECEDING AND CURRENT ROW`` (MIN) in one segment and ``CURRENT ROW AND 448
FOLLOWING`` (MAX) in the other. At ``4e8d0e6`` they ran at 2.111 and 2.319
rows per cycle for the block against 2.6, and they were the bench's only
miss.

Cause
-----

A probe bound into a scratch build of the testbench (not kept in the
repository) sorted every cycle of lane 0 by what the frame stage waited for,
over the whole partition. It also printed each rebuild's start and end. At
``4e8d0e6``, 448 FOLLOWING, the second stretch of keys stepping by 8 looks
like this (``j`` is the row's place in its partition, ``fl`` the rows left in
the front stack)::

    EV 2 cyc 8713 j 452 c 2369 s 2369 b 2415 e 2453 fl 46 need 0 bg 1 swap 0 done 0 midv 0 midr 1 midend 2414 wend 2880
    EV 2 cyc 8742 j 458 c 2375 s 2375 b 2415 e 2499 fl 40 need 0 bg 0 swap 0 done 1 midv 1 midr 0 midend 2453 wend 2886
    EV 2 cyc 8944 j 499 c 2416 s 2415 b 2415 e 2821 fl 0 need 0 bg 0 swap 1 done 0 midv 1 midr 1 midend 2453 wend 2926
    EV 2 cyc 8945 j 499 c 2416 s 2415 b 2454 e 2825 fl 39 need 0 bg 1 swap 0 done 0 midv 0 midr 1 midend 2453 wend 2926
    EV 2 cyc 9193 j 538 c 2455 s 2454 b 2454 e 2873 fl 0 need 0 bg 0 swap 0 done 1 midv 1 midr 0 midend 2825 wend 2966

A background rebuild (``bg``) of rows 2415 to 2453 started at row 452 and was
done (``done``) six rows later. At row 499 the start swapped to it, and the
rebuild of the back region, rows 2454 to 2825, started. Row 2455 needed the
start at row 2454 and waited 182 cycles for that rebuild.

The middle segment was started when the 46 rows left in the front were about
as many as the 39 back rows. That rule assumes that the front drains by about
a row a cycle. Here the end pointer passes eight rows for every row, and a row
takes five cycles, so the front lasted some 230 cycles while the back region
grew by 372 rows. The next such stretch waited 104 cycles. In the PRECEDING
segment the front stack drains by one row every eight rows while the back
grows by one row a cycle, with the same result, and every partition also
began with a rebuild of its first 449 rows in the foreground.

Two smaller losses showed in the same trace. A rebuild read the start copy
only about four cycles in five, even with the port free, because its read
test counted the word leaving the write queue in that cycle as still there.
The 449-row rebuild took 286 cycles instead of about 225. The end window's
refill also stopped one cycle in five during the stretches of keys stepping
by 8, because its room test counts the reads in flight, and 8 look-ahead
places left no room for a third read.

Lane 0, cycles by what the row in the frame stage waited for:

============================================ ========= ========= ========= =========
                                             PRECEDING           FOLLOWING
-------------------------------------------- ------------------- -------------------
wait                                         4e8d0e6   4924e89   4e8d0e6   4924e89
============================================ ========= ========= ========= =========
none, the row finishes                       1,512     1,512     1,513     1,513
start window's refill from the front stack   627       646       56        67
end window's refill                                              889       912
middle segment not ready                     384       209       286
foreground rebuild                           286                 286       230
other                                        36        36        28        30
total                                        2,845     2,403     3,058     2,752
============================================ ========= ========= ========= =========

The totals cover the whole partition with its first and last rows, and the
bench measures the rate between 15% and 85% of the results, so the totals do
not follow the rates exactly.

Change
------

Six changes, one of them taken back:

- ``d215e99``, front-stack rebuild. A word may be read from the start copy in
  the cycle in which a word leaves the write queue, so a rebuild that meets no
  other access reads every cycle. This helped every run with rebuilds.
- ``f5f6bce``, frame. The background rebuild now weighs the front stack by
  how fast it drains. A front stack whose last pop came four or more cycles
  after the one before counts four times its rows, and the measure restarts
  with every new front stack. In the FOLLOWING segment the middle segment is
  now started at 131 rows instead of 39, and the next rebuild, of 280 rows, is
  done as the start reaches it (trace at ``e3486df``)::

      EV 2 cyc 8476 j 464 c 2381 s 2381 b 2415 e 2545 fl 34 need 0 bg 1 swap 0 done 0 midv 0 midr 1 midend 2414 wend 2892
      EV 2 cyc 8555 j 481 c 2398 s 2398 b 2415 e 2685 fl 17 need 0 bg 0 swap 0 done 1 midv 1 midr 0 midend 2545 wend 2910
      EV 2 cyc 8633 j 499 c 2416 s 2415 b 2415 e 2821 fl 0 need 0 bg 0 swap 1 done 0 midv 1 midr 1 midend 2545 wend 2926
      EV 2 cyc 8634 j 499 c 2416 s 2415 b 2546 e 2825 fl 131 need 0 bg 1 swap 0 done 0 midv 0 midr 1 midend 2545 wend 2926
      EV 2 cyc 8841 j 630 c 2547 s 2546 b 2546 e 2884 fl 0 need 0 bg 0 swap 0 done 1 midv 1 midr 0 midend 2825 wend 3050

- ``e3486df``, frame. The end window got ``K + 6`` look-ahead rows instead of
  ``K + 4``, room for a step and three reads in flight, which raised 448
  FOLLOWING from 2.634 to 2.710. The lane synthesis then counted 1,288 more
  cells and 136 um2 more area, and FOLLOWING meets the rate without it, so
  ``0aba92b`` took it back.
- ``df16ed4``, frame and back aggregate. Behind a ready middle segment and a
  front stack that drains at the slow pace above, the back region is rebuilt
  as a second middle segment once it holds as many rows as the first. The
  back aggregate keeps that segment's value beside the combined middle value
  and makes it the middle value at the swap. The second rebuild's guard is
  its own first row, since the front-stack macros already hold the first
  segment. In a scratch build whose second segment was not yet limited to
  slowly draining front stacks, the old guard made the ring keep the first
  segment's rows, the input could not run ahead, and frames of 512 rows fell
  to 2.653. In the PRECEDING segment the second segment (``sec``) now
  takes rows 1030 to 1157 while the front stack still lasts::

      EV cyc 5717 j 626 c 1030 s 868 b 902 e 1029 fl 34 need 0 bg 1 sec 0 swap 0 done 0 midv 0 midr 0 midend 0 secv 0 secr 0 secend 0 wend 1234 lo 867 k 902 g 902
      EV cyc 5845 j 754 c 1158 s 884 b 902 e 1157 fl 18 need 0 bg 0 sec 1 swap 0 done 0 midv 1 midr 1 midend 1029 secv 0 secr 0 secend 0 wend 1304 lo 883 k 902 g 902
      EV cyc 5997 j 905 c 1309 s 902 b 902 e 1308 fl 0 need 0 bg 0 sec 0 swap 1 done 0 midv 1 midr 1 midend 1029 secv 1 secr 1 secend 1157 wend 1396 lo 902 k 902 g 902
      EV cyc 6004 j 906 c 1310 s 903 b 1030 e 1309 fl 127 need 0 bg 0 sec 1 swap 0 done 0 midv 1 midr 1 midend 1157 secv 0 secr 1 secend 1157 wend 1402 lo 902 k 1030 g 1030

  Without the pace condition, but with the new guard, the second segment
  also formed behind ordinary sliding frames. The workload rose to 3.204 and
  the frames of 512 rows to 3.283 in that scratch build, but the frames of
  64 rows from even rows fell from 3.228 to 3.206, so the second segment is
  limited to slowly draining front stacks.
- ``87596fd``, front-stack rebuild. The read test of ``d215e99`` subtracted
  the queue's write, which depends on the start window's port register, from
  the count of held words. The input's write decision and the end window's
  fetch follow the read request, and the unwired timing below showed the end
  window's fetch at -28.0 ps. The same test is now written so that the port
  register enters only the last gate: with four words held one is queued, and
  it is written unless the window reads.
- ``4924e89``, frame. Until a partition's start first moves there is no front
  stack, and each partition began with a foreground rebuild of its first 449
  rows. With a PRECEDING start the back region is now rebuilt in the
  background once the start threshold lies at most half the offset below the
  first row's key, row 224 here, and a second middle segment may follow while
  the start has not moved. A first try that measured the remaining distance
  against the keys up to the frame end, instead of against the offset, gave
  2.564 here and a workload of 3.258. With that measure a rule at a third of
  the way gave smaller segments for the rest of the partition and lowered the
  workload to 3.113, and one at two thirds left too little time and gave
  2.362.

Two other changes were tried in the scratch build and dropped:

- Rebuilding a ready middle segment again together with the back region once
  the back had grown past it. The start copy, shared with the input's writes,
  lets a rebuild run only about as fast as rows arrive, so each new rebuild
  covered about half the rows again. PRECEDING fell to 2.031 to 2.115 and
  FOLLOWING to 2.215 to 2.366, depending on when the rebuild restarted.
- A start window room test that leaves out this cycle's pops, or a start
  window of ``K + 8`` entries instead of ``K + 6``. Either raised 448
  PRECEDING from 2.301 to 2.350 but lowered the workload from 3.185 to 3.183
  and, for the larger window, the frames of 512 rows from 3.273 to 3.269. On
  ``4924e89`` they gave 2.595 and 2.597, still short of 2.6, and lowered the
  workload from 3.298 to 3.295 and 448 FOLLOWING from 2.688 to 2.652 and
  2.684.

Results
-------

Bench, ``signoff run signoff/wfe.toml --only lock,design,bench``:

=================================== ============ ============ ============ ============ ============ ============
run                                 4e8d0e6      d215e99      f5f6bce      e3486df      df16ed4      4924e89
=================================== ============ ============ ============ ============ ============ ============
workload (``rows_per_cycle``)       3.096        3.185        3.185        3.185        3.185        3.298
frames of 1, 3, 7 and 8 rows        4.000        4.000        4.000        4.000        4.000        4.000
frames of 64 rows, even and odd     3.126, 3.131 3.203, 3.209 3.228, 3.225 3.228, 3.225 3.228, 3.225 3.250, 3.243
frames of 512 rows, even and odd    3.153, 3.153 3.273, 3.273 3.273, 3.273 3.273, 3.273 3.273, 3.273 3.846, 3.844
one-row and two-row partitions      4.000        4.000        4.000        4.000        4.000        4.000
448 PRECEDING, 448/56 pattern       2.111        2.238        2.301        2.301        2.389        2.569
448 FOLLOWING, 448/56 pattern       2.319        2.385        2.634        2.710        2.688        2.688
bench runs passed                   14 of 15     14 of 15     14 of 15     14 of 15     14 of 15     14 of 15
=================================== ============ ============ ============ ============ ============ ============

Lock passed and design gave 14 of 14 in each run. ``0aba92b`` gave the
figures of ``f5f6bce`` except 448 FOLLOWING, and ``87596fd`` those of
``df16ed4``. The FOLLOWING segment now meets the rate, and every other bench
figure rose or stayed. At ``4924e89`` the four-state reset check
(``scripts/reset_x_check.sh``) passes, and its planted fault still fails. A
Verilator build of the same testbench outside the sign-off command also passed
``frames`` with seeds 3 to 24, ``wide``, ``commit`` and ``overflow`` with
seeds 3 to 8, and ``reset_sweep`` with seeds 9 to 16, and ``rate_partitions``
gave the same two figures with seeds 2 to 4.

The bench's rate runs use MIN and MAX only, so a copy of the testbench kept
outside the repository ran the 448/56 pattern under SUM, COUNT, MIN and MAX,
with LEAD and LAG, ``300 PRECEDING AND 100 PRECEDING`` and ``200 PRECEDING
AND 300 FOLLOWING``, each with and without back-pressure, seeds 1 and 2. It
checked all 84,676 results of each seed against the model at ``df16ed4`` and
``4924e89``, and lane 0 formed 65 to 76 second middle segments. Without
back-pressure, ``300 PRECEDING AND 100 PRECEDING`` ran at 2.460 and 2.555 and
``200 PRECEDING AND 300 FOLLOWING`` at 2.520 and 2.426 there. That frame
and ``200 PRECEDING AND 200 FOLLOWING`` from even rows in the table below
(3.875 to 3.862) are the rates that fell at ``4924e89``. No bench run has
either frame.

The copy of the testbench with frames of about 512 rows that
``runs/rate_frames_1.rst`` describes, kept outside the repository, checked
all 128,004 results at ``df16ed4`` and ``4924e89``:

================================================ ============= ============= =============
frame, consecutive keys, even and odd start      4e8d0e6       df16ed4       4924e89
================================================ ============= ============= =============
510 PRECEDING AND CURRENT ROW                    3.173         3.292         3.873, 3.870
600 PRECEDING AND CURRENT ROW                    3.173         3.292         3.751, 3.748
611 PRECEDING AND 100 PRECEDING                  2.696         2.808         2.851
400 PRECEDING AND CURRENT ROW                    3.292, 3.288  3.400, 3.396  3.867, 3.849
200 PRECEDING AND 200 FOLLOWING                  3.859, 3.851  3.875, 3.862  3.862, 3.875
CURRENT ROW AND 511 FOLLOWING                    0.825         0.825         0.825
100 PRECEDING AND 411 FOLLOWING                  0.917         0.917         0.935
300 PRECEDING AND 211 FOLLOWING                  1.183         1.183         1.283
================================================ ============= ============= =============

The last three still miss for the reason that record gives.

Lane synthesis (``make .../lane/1_2_yosys.v``), cells and flip-flops, and
the cell area without the six macros (``Chip area for top module`` less
7,155 um2). The ``4e8d0e6`` column is the one in ``runs/rate_frames_1.rst``,
and ``0aba92b`` has the RTL of ``f5f6bce``.

==================== =============== =============== =============== =============== =============== ===============
unit                 4e8d0e6         f5f6bce         e3486df         df16ed4         87596fd         4924e89
==================== =============== =============== =============== =============== =============== ===============
frame stage          37,949 / 3,424  37,822 / 3,427  39,109 / 3,555  37,324 / 3,475  38,425 / 3,475  39,241 / 3,487
back aggregate       3,656 / 192     3,656 / 192     3,656 / 192     5,021 / 252     5,021 / 252     5,021 / 252
front-stack rebuild  7,451 / 1,027   7,468 / 1,027   7,468 / 1,027   7,468 / 1,027   7,500 / 1,027   7,500 / 1,027
result               19,981 / 1,780  19,918 / 1,780  19,903 / 1,780  19,834 / 1,780  19,834 / 1,780  19,825 / 1,780
other units          17,305 / 2,718  17,305 / 2,718  17,321 / 2,718  17,305 / 2,718  17,305 / 2,718  17,305 / 2,718
lane                 86,342 / 9,141  86,169 / 9,144  87,457 / 9,272  86,952 / 9,252  88,085 / 9,252  88,892 / 9,264
cell area, um2       9,951.2         9,975.1         10,111.5        10,080.4        10,179.2        10,254.3
==================== =============== =============== =============== =============== =============== ===============

The second middle segment adds 108 flip-flops (its end, first key and flags
in the frame stage, its 56-bit value in the back aggregate) and one 56-bit
operator, 149 um2 in the back aggregate. The first rebuild's rule keeps the
partition's first row, 12 flip-flops that synthesis had removed before, and
adds two 36-bit subtractions. The frame stage's figures move by about 1,100
cells and 100 um2 between runs without a change of its own RTL (``df16ed4``
to ``87596fd``), the mapping spread that ``runs/lane_size_1.rst`` describes,
so only the back aggregate's growth and the 123 flip-flops are firm. At
``4924e89`` the lane has 2,550 cells (3.0%), 123 flip-flops and 303 um2
(3.0%) more than at ``4e8d0e6``.

Timing, unwired
---------------

OpenSTA read the lane netlists of ``4e8d0e6``, ``df16ed4``, ``87596fd`` and
``4924e89`` with the same scratch script as ``runs/rate_frames_1.rst`` (SS
NLDM libraries of the three Vt flavours, SRAM and register-file views, an
ideal clock of 1,111 ps, 30 ps of setup uncertainty, a late derate of 5% and
10% on the macros, no wires). Worst slack into register groups that the
changes touch, in ps:

=================================== ========== ========== ========== ==========
endpoint                            4e8d0e6    df16ed4    87596fd    4924e89
=================================== ========== ========== ========== ==========
end window ``fetch_row``            +121.8     -28.0      +98.5      +114.7
start copy enable (``ce_in``)       +291.9     +214.1     +271.8     +264.7
rebuild ``low_row``                 +49.1      +82.0      +115.0     +113.0
``guard``                           +667.6     +133.1     +168.8     +192.6
``mid_valid``                       +177.0     +217.4     +237.8     +207.4
``mid_ready``                       +172.9     +144.5     +173.8     +186.4
``quiet`` and ``slow``                         +177.0     +203.8     +211.0
second segment registers                       +140.2     +159.0     +197.2
``middle_value`` (back aggregate)   +860.4     +385.5     +385.5     +385.5
``front_count``                     +157.7     +82.6      +132.6     +201.8
worst frame endpoint                -2.8       -28.0      +67.5      +114.7
worst of the lane                   -336.6     -336.8     -336.6     -336.8
lane TNS, ns                        -32.7      -32.5      -32.5      -32.5
=================================== ========== ========== ========== ==========

At ``df16ed4`` the worst frame path ran from the start window's port
register through the rebuild's read request, the input's write decision and
the end window's fetch::

    u_frame/front_ce$_SDFF_PP0_/QN (DFFHQNx1_ASAP7_75t_L)       66.18 v
    u_front_stack/_6224_/Y (XOR2x2_ASAP7_75t_SL)                 319.48 v
    u_input/_09052_/Y (NAND2x1_ASAP7_75t_SL)                     677.79 v
    u_frame/fetch_row[11]$_SDFFE_PP0P_/D                        1093.27 ^
    slack (VIOLATED)                                              -28.03

The second middle segment's combine into ``middle_value`` is one operator
from registers. The lane's worst paths stay in the result unit.

What is left
------------

448 PRECEDING still misses, at 2.569. Per 504 rows the start pointer passes
448 rows during the 56 rows whose keys step by 8, and its window refills two
entries per read of the front-stack macros, so those 56 rows take at least 224
cycles (646 cycles of lane 0's 2,403 wait for the refill). The rows that the
start will pass there arrive one a cycle during the 448 rows before, while the
front stack drains by one row every eight. The input writes the start copy
for half of those cycles, so a rebuild can only keep pace with the arriving
rows, and the two middle segments hold only part of them when the keys start
to step by 8. The rest is rebuilt there while the start waits (209 cycles),
and its writes share the front-stack ports with the window's reads. A start
window that reads keys ahead of the suffixes would pass four rows per read,
and more middle segments would let the rebuild follow the arriving rows
further. Neither was tried. With ``KEYS_PER_CYCLE = 4`` the requirement's
rate covers pointers that move at most 4 rows for one row, so the run stays
in the bench as a listed miss.

Not run
-------

- Coverage and mutants, which need every bench run to pass.
- Top-level synthesis, placement and timing with wires. The unwired figures
  above show logic depth only.
- Equivalence, gate simulation and the sign-off size check.

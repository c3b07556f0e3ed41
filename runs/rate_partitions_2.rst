448 PRECEDING on the 448/56 key pattern
=======================================

After the first pass on the 448/56 key pattern, the bench's
``rate_partitions`` run still missed in one segment. Each lane gets one
partition of 1,512 rows whose keys step by 1 for 448 rows and then by 8 for
56 rows, three times over, and the frame is ``448 PRECEDING AND CURRENT ROW``
(MIN). At ``330dd12`` it ran at 2.569 rows per cycle for the block against
2.6, and it was the bench's only miss.

Cause
-----

A probe bound into a scratch build of the testbench (not kept in the
repository) sorted every cycle of lane 0 by what the row in the frame stage
waited for, over the whole partition, and printed each rebuild's start, end
and swap. The largest loss after the window's own refill was the middle
segment that was not ready when the start reached it, 209 cycles.

During the 56 rows whose keys step by 8 the start passes 448 rows, and the
front-stack macros serve both the start window's reads and the rebuild's
writes through their single port. Every word that a rebuild still has to
write in that stretch therefore costs the start a cycle. In the second such
stretch of lane 0 (the partition's rows 952 to 1007) the stretch took 316
cycles, with 220 window reads, 84 rebuild writes and 12 idle cycles.

The trace of the 448 rows before that stretch shows why so much was left to
write. Here ``c`` is the current row, ``s`` the start, ``b`` the first row of
the back region and ``fl`` the rows left in the front stack::

    cyc  5592 j  631 c 1035 s  868 b  903 e 1034 fl  35 bg   rows 903 to 1034
    cyc  5667 j  706 c 1110 s  878 b  903 e 1109 fl  25 done
    cyc  5724 j  763 c 1167 s  885 b  903 e 1166 fl  18 sec  rows 1035 to 1166
    cyc  5800 j  839 c 1243 s  894 b  903 e 1242 fl   9 done
    cyc  5875 j  913 c 1317 s  903 b  903 e 1316 fl   0 swap
    cyc  5882 j  913 c 1317 s  904 b 1035 e 1317 fl 131 sec  rows 1167 to 1317
    cyc  5993 j  968 c 1372 s 1035 b 1035 e 1372 fl   0 swap
    cyc  6090 j  985 c 1389 s 1167 b 1167 e 1389 fl   0 done
    cyc  6133 j  993 c 1397 s 1230 b 1318 e 1397 fl  88 bg   rows 1318 to 1397
    cyc  6213 j 1004 c 1408 s 1318 b 1318 e 1408 fl   0 done

The front stack of the previous stretch drains by one row every eight cycles.
The second middle segment started as soon as the back held as many rows as
the first (cycle 5724) and was ready 76 cycles later. Both places were then
full, so the rebuild stood idle for 75 cycles while rows kept arriving. The
151 rows that had arrived by the swap were rebuilt from cycle 5882, mostly
inside the stretch, and the start waited for them from cycle 6074. The next
background rebuild started only at cycle 6133, because a front stack that the
start drained at two rows a cycle was counted at one row a cycle, and the
start waited for it too.

Change
------

``31cd92e`` changes two rules of the frame stage (specification, Frame
pointers):

- Behind a slow front stack the second middle segment now starts when a
  rebuild at two rows a cycle would just finish before the front runs out:
  twice the front's rows times its pace is at most the back rows plus 16.
  The pace is the number of cycles between the front's last two pops. The
  rebuild reads two rows a cycle there, because the ring holds more than 16
  rows past the frame end and the input's writes wait for it. Before the
  start's first move the old rule stays. The front's rows times its pace is
  formed in a register, so no multiplier sits in front of the decision.
- The background rebuild counts a front stack whose last pop took two or more
  entries at half its rows.

The same stretch after the change::

    cyc  5700 j  742 c 1146 s  882 b  897 e 1145 fl  15 sec  rows 922 to 1145
    cyc  5819 j  860 c 1264 s  897 b  897 e 1263 fl   0 done
    cyc  5824 j  865 c 1269 s  897 b  897 e 1268 fl   0 swap
    cyc  5831 j  865 c 1269 s  898 b  922 e 1269 fl  24 sec  rows 1146 to 1269
    cyc  5901 j  935 c 1339 s  906 b  922 e 1338 fl  16 done
    cyc  5926 j  954 c 1358 s  922 b  922 e 1358 fl   0 swap
    cyc  5933 j  954 c 1358 s  924 b 1146 e 1358 fl 222 sec  rows 1270 to 1358
    cyc  6148 j  998 c 1402 s 1270 b 1270 e 1402 fl   0 done
    cyc  6157 j  998 c 1402 s 1274 b 1359 e 1402 fl  85 bg   rows 1359 to 1402

The second segment now takes 224 rows and is ready five cycles before the
front runs out, and the rows that arrive after it are ready before the
stretch begins. The stretch takes 281 cycles (218 reads, 49 writes, 14 idle).

The pace register counts only from a front stack's second pop, because the
first pop follows the window's refill after a swap. With no pace yet the rule
passes, so the rows that arrived since the last rebuild are rebuilt as soon
as a swap frees the second place (cycles 5831 and 5933).

Lane 0, cycles by what the row in the frame stage waited for, over the whole
partition (the rate is measured between 15% and 85% of the results, so the
totals do not follow the rates exactly):

========================================= ========= ========= ========= =========
                                          PRECEDING           FOLLOWING
----------------------------------------- ------------------- -------------------
wait                                      330dd12   31cd92e   330dd12   31cd92e
========================================= ========= ========= ========= =========
none, the row finishes                    1,512     1,512     1,513     1,513
start window's refill from the front      646       652       67        89
end window's refill                                           908       902
middle segment not ready                  209       122
foreground rebuild                                            229       229
other                                     11        12        12        15
total                                     2,378     2,298     2,729     2,748
========================================= ========= ========= ========= =========

The first stretch of keys stepping by 8 did not change (361 cycles). In the
partition's first 448 rows the input runs only a few rows ahead of the frame
stage, so the rebuild shares the start copy with the input's writes and
reads one row a cycle, and the first middle segment is ready only as that
stretch begins.

Tries not taken
---------------

Each of these was run in the scratch build, rate runs only:

- The new rule added to the old one instead of replacing it: 448 PRECEDING
  2.535 and 448 FOLLOWING 2.556, since after a swap the back rarely holds as
  many rows as the middle segment.
- The new rule alone, without the half count of the background rebuild:
  2.595 (FOLLOWING 2.681).
- The new rule at one row a cycle (the back rows plus 8): 2.573.
- The background rebuild weighing a slow front stack by its measured pace
  instead of four times: 2.503.
- The first rebuild of a partition at a third of the offset instead of half:
  2.542, with the workload at 3.113 and the frames of 512 rows at 3.496.

Results
-------

Bench, ``signoff run signoff/wfe.toml --only lock,design,bench``:

=================================== ============ ============
run                                 330dd12      31cd92e
=================================== ============ ============
workload (``rows_per_cycle``)       3.298        3.298
frames of 1, 3, 7 and 8 rows        4.000        4.000
frames of 64 rows, even and odd     3.250, 3.243 3.250, 3.243
frames of 512 rows, even and odd    3.846, 3.844 3.846, 3.844
one-row and two-row partitions      4.000        4.000
448 PRECEDING, 448/56 pattern       2.569        2.616
448 FOLLOWING, 448/56 pattern       2.688        2.681
bench runs passed                   14 of 15     15 of 15
=================================== ============ ============

Lock passed and design gave 14 of 14 in both. The rates do not change with
the bench's seed (seeds 2 to 4 give the same two figures), because the keys
of the pattern are fixed.

With every bench run passing, sign-off's coverage ran for the first time
(``signoff run signoff/wfe.toml --only coverage``): 1,185 of 1,185 lines
(100%) and 570 of 571 branches (99.8%), against at least 90% each. The one
branch not taken is the ``test_mode`` side of the reset synchroniser's
output mux, which the functional runs never select. No exclusion was added.

A Verilator build of the same testbench outside the sign-off command passed
``frames`` with seeds 3 to 24, ``wide``, ``commit`` and ``overflow`` with
seeds 3 to 8, ``reset_sweep`` with seeds 9 to 16 and ``resets`` with seed 2.
The four-state reset check (``scripts/reset_x_check.sh``) passes, and its
planted fault still fails.

A copy of the testbench kept outside the repository ran more frames on the
448/56 pattern, and frames on keys that step by 1 for 100 rows and then by 1
to 8 at random for 100 rows, each partition of 1,512 rows per lane, without
and with back-pressure (gaps on the input, the output ready 70% of the
cycles). It checked all 157,312 results of both commits against the model.
Rates for the block:

====================================================== ============== ==============
frame and keys                                         330dd12        31cd92e
====================================================== ============== ==============
448 PRECEDING, 448/56, SUM, COUNT, MIN, MAX            2.559 to 2.569 2.607 to 2.616
CURRENT ROW AND 448 FOLLOWING, 448/56, same            2.684 to 2.688 2.672 to 2.684
300 PRECEDING AND 100 PRECEDING, 448/56, SUM           2.555          2.562
200 PRECEDING AND 300 FOLLOWING, 448/56, MAX           2.415          2.517
64 PRECEDING, random steps, MIN                        2.190          2.200
448 PRECEDING, random steps, SUM                       2.953          2.882
100 PRECEDING AND 100 FOLLOWING, random steps, COUNT   2.393          2.378
the same 13 frames, with back-pressure                 2.061 to 2.480 2.066 to 2.450
====================================================== ============== ==============

The random steps move the start by up to 8 rows for one row, beyond the 4
that the requirement's rate covers with ``KEYS_PER_CYCLE = 4``. No bench run
has these frames.

Lane synthesis
--------------

Lane synthesis (``make .../lane/1_2_yosys.v``, one run each), cells and
flip-flops by unit, and the cell area without the six macros (``Chip area for
top module`` less 7,155 um2). ``330dd12`` has the RTL of ``4924e89``.

==================== =============== ===============
unit                 330dd12         31cd92e
==================== =============== ===============
frame stage          35,955 / 3,487  35,861 / 3,511
back aggregate       4,914 / 252     4,914 / 252
front-stack rebuild  5,341 / 1,027   5,341 / 1,027
result               16,154 / 1,780  16,296 / 1,780
other units          14,161 / 2,718  14,161 / 2,718
lane                 76,525 / 9,264  76,573 / 9,288
cell area, um2       9,123.4         9,133.3
==================== =============== ===============

The change adds 24 flip-flops to the frame stage (a 4-bit pop gap in place of
a 2-bit counter, a 4-bit pace, two flags and a 16-bit drain time) and a 12 by
4 bit multiplier. The lane grows by 48 cells and 9.9 um2 (0.1%). The frame
stage itself lost 94 cells and the result, whose RTL did not change, gained
142, the mapping spread that the lane size record describes, so only the 24
flip-flops are firm. These counts come from this flow's synthesis and are
lower than those of the first pass on this pattern, which were taken before
the clock gates of synthesis.

The new logic enters no one-cycle loop. The product is registered, and the
second segment's start compares registers through one subtraction and one
compare, as the rule before it did. No macro output is used before its
register.

What is left
------------

448 PRECEDING passes with a small margin. The start window still refills two
entries a read, so each stretch of keys stepping by 8 takes at least 224
cycles, and the first stretch of a partition still waits for a rebuild that
can only follow the arriving rows at one row a cycle. 448 FOLLOWING fell from
2.688 to 2.681 and stays above the rate.

Not run
-------

- Mutants. The pending list keeps them as not yet run.
- Top-level synthesis, placement and timing, with or without wires. No
  timing was run on the lane netlists either, so the depth of the new
  compare is argued from the RTL, not measured.
- Equivalence, gate simulation and the sign-off size check.
- The copy of the testbench with frames of about 512 rows from the first
  pass. Its frames run on consecutive keys, where no pop takes two entries.

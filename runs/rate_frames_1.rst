Frames of 512 rows at the required rate
=======================================

The bench's ``rate_frames`` run sends ``511 PRECEDING AND CURRENT ROW`` on
consecutive keys through all four lanes, from even and odd start rows. At
``90e676d`` these frames ran at 0.987 and 0.986 rows per cycle for the block
against 2.6, and every other segment of the run passed.

Cause
-----

The input could write a word only while ``(next_row | 1) - lo <= 511``. For
a frame of 512 rows the start sits on the floor, so ``lo`` is the floor and
the ring holds exactly the frame. The floor moves by two rows when an odd row
enters the frame stage, and only then may the next word be written. That row
needs the key of the row after it to close its frame, and the next row needs
its own record from the current copy, so both wait for the write and the reads
behind it.

A probe bound into a scratch build of the testbench (not kept in the
repository) printed lane 0 each cycle. At ``90e676d`` an odd row takes 8
cycles to reach the next odd row. Row 725 is in the frame stage, ``lo`` moves
two cycles later, the pair 726 and 727 is written, the current copy is read,
and rows 726 and 727 follow::

    16138  c  725  enter 0  lo  214  next_row  726  written_end  726  write 0  cur_read 0  cur_queue 0  end_ahead 1
    16139  c  725  enter 0  lo  216  next_row  726  written_end  726  write 0  cur_read 0  cur_queue 0  end_ahead 0
    16140  c  725  enter 0  lo  216  next_row  727  written_end  726  write 1  cur_read 0  cur_queue 0  end_ahead 0
    16141  c  725  enter 0  lo  216  next_row  728  written_end  728  write 0  cur_read 1  cur_queue 0  end_ahead 0
    16142  c  725  enter 0  lo  216  next_row  728  written_end  728  write 0  cur_read 0  cur_queue 0  end_ahead 0
    16143  c  725  enter 0  lo  216  next_row  728  written_end  728  write 0  cur_read 0  cur_queue 2  end_ahead 0
    16144  c  725  enter 1  lo  216  next_row  728  written_end  728  write 0  cur_read 0  cur_queue 1  end_ahead 2
    16145  c  726  enter 1  lo  216  next_row  728  written_end  728  write 0  cur_read 0  cur_queue 0  end_ahead 2
    16146  c  727  enter 0  lo  216  next_row  728  written_end  728  write 0  cur_read 0  cur_queue 0  end_ahead 1

In the same cycles the front stack held rows 216 to 232, and the middle
segment, already rebuilt, began at row 233. The ring kept those 17 rows, and in other stretches over a
hundred, only because ``lo`` counted them, although the start pointer reads
them from the front-stack macros and no unit reads them from the ring again.

Change
------

Three changes in the frame stage, ``0de19ea`` and ``4e8d0e6``:

- The input's writes are limited by ``k = min(c, max(guard, s))`` instead of
  ``lo`` while the guard lies behind the current row, so the ring keeps only
  the rows that the front stack does not hold. ``k`` is a register, selected
  by the compares that form ``lo`` and one more, of the guard against ``c``.
  Where the guard has reached the current row, ``k`` is ``lo`` as before.
- The end pointer counts a look-ahead row past the reach of ``lo`` as absent.
  Before, such a row could not be in the window, because the input had not
  been allowed to write it. The reach test is now one subtraction,
  ``e - (lo & ~1)``, against constants, in place of one subtraction per probe
  row.
- A row whose floor lies above the start but not above the guard loads ``lo``
  from that floor as it enters, so the reach does not lag the row by a cycle.

The capacity rule of the specification, and with it every result and wide
flag, is unchanged. Frames are exact up to 510 rows as before, and frames of
511 and 512 rows are wide where the rule says.

Two attempts failed on the way. The write limit alone, applied everywhere,
gave 3.162, but the ``wide`` run then failed, because the end pointer stepped
over rows past the reach that were now in its window::

    BENCH FAIL: wide: lane 3 row 540 (partition 1, rows 1..-1, key 352): got index 539 agg 0xfffc71b2639c
    offset_value 0x9105c033 flags 0x04; under [379 PRECEDING AND CURRENT ROW, SUM, LEAD 0] expected index 539
    agg 0xfffc75a153fa offset_value 0x9105c033 flags 0x04

With the reach test in the step, the frames of 512 rows fell back to 2.318,
since ``lo`` reached the new floor a cycle after the row entered, which the
third change fixes. Applying the write limit also where the guard has reached
the current row moved the 448 FOLLOWING segment of ``rate_partitions`` from
2.319 to 2.318, so that case keeps ``lo``.

After the change the probe shows one row a cycle in the same stretch, with the
input writing ahead of the frame stage::

    14673  c  725  enter 1  lo  216  next_row  731  written_end  730  write 1  cur_read 0  cur_queue 1  end_ahead 3  k  233
    14674  c  726  enter 1  lo  216  next_row  732  written_end  732  write 0  cur_read 1  cur_queue 2  end_ahead 2  k  233
    14675  c  727  enter 1  lo  218  next_row  733  written_end  732  write 1  cur_read 0  cur_queue 1  end_ahead 3  k  233

Results
-------

Bench, ``signoff run signoff/wfe.toml --only lock,design,bench``:

============================================ ============= ============= =============
run                                          90e676d       0de19ea       4e8d0e6
============================================ ============= ============= =============
workload (``FIGURE rows_per_cycle``)         3.096         3.096         3.096
frames of 1, 3, 7 and 8 rows                 4.000         4.000         4.000
frames of 64 rows, even and odd              3.126, 3.131  3.126, 3.131  3.126, 3.131
frames of 512 rows, even and odd             0.987, 0.986  3.153, 3.153  3.153, 3.153
one-row and two-row partitions               4.000         4.000         4.000
448/56 pattern, PRECEDING and FOLLOWING      2.111, 2.319  2.111, 2.319  2.111, 2.319
bench runs passed                            13 of 15      14 of 15      14 of 15
============================================ ============= ============= =============

Lock passed and design gave 14 of 14 in each run. The ``rate_frames`` row left
``tb/pending``. The four-state reset check (``scripts/reset_x_check.sh``)
passes at ``4e8d0e6``, and its planted fault still fails. A Verilator build
of the same testbench outside the sign-off command also passed ``frames``
with seeds 3 to 40, ``wide``, ``commit`` and ``overflow`` with seeds 3 to 8,
and ``reset_sweep`` with seeds 9 to 20.

Lane synthesis (``make .../lane/1_2_yosys.v``), cells and flip-flops, and the
cell area without the six macros (``Chip area for top module`` less
7,155 um2):

================ =============== =============== ===============
unit             90e676d         0de19ea         4e8d0e6
================ =============== =============== ===============
frame stage      37,209 / 3,412  37,852 / 3,424  37,949 / 3,424
result           19,900 / 1,780  19,981 / 1,780  19,981 / 1,780
other units      28,412 / 3,937  28,412 / 3,937  28,412 / 3,937
lane             85,521 / 9,129  86,245 / 9,141  86,342 / 9,141
cell area, um2   9,913           9,968           9,951
================ =============== =============== ===============

The 12 new flip-flops hold ``k``. The frame stage's area grew by 33 um2
(0.8%), while its cell count grew by 740 (2.0%). The result unit did not
change, yet it moved by 81 cells, so part of the frame stage's figure is the
mapping spread that ``runs/lane_size_1.rst`` describes.

A copy of the testbench with one more run, kept outside the repository,
measured frames of about 512 rows that the bench does not run. It checked
all 128,004 results against the model at ``4e8d0e6``:

================================================ ============= =============
frame, consecutive keys, even and odd start      90e676d       4e8d0e6
================================================ ============= =============
510 PRECEDING AND CURRENT ROW                    1.056         3.173
600 PRECEDING AND CURRENT ROW                    1.056         3.173
611 PRECEDING AND 100 PRECEDING                  1.053, 1.052  2.696
400 PRECEDING AND CURRENT ROW                    3.292, 3.288  3.292, 3.288
200 PRECEDING AND 200 FOLLOWING                  3.859, 3.851  3.859, 3.851
CURRENT ROW AND 511 FOLLOWING                    0.825         0.825
100 PRECEDING AND 411 FOLLOWING                  0.774         0.917
300 PRECEDING AND 211 FOLLOWING                  0.725         1.183
================================================ ============= =============

The last three still miss 2.6. Their guard lies past the current row for most
rows, so ``k`` is ``lo``, and ``lo`` follows the start, which moves a cycle
after the row enters. Each row then waits for the start, for ``lo`` and for
the write and read of the row at the reach. The specification lists them as
a miss, and they need a bench run.

Timing, unwired
---------------

OpenSTA read the two lane netlists above (``90e676d`` and ``4e8d0e6``) with
the SS NLDM libraries of the three Vt flavours and the SRAM and register-file
views, an ideal clock of 1,111 ps, 30 ps of setup uncertainty, a late derate
of 5% (10% on the macros) and no wires. The script was a scratch one and is
not in the repository. Worst slack into each register group of the frame
stage:

=========================== ========== ==========
register                    90e676d    4e8d0e6
=========================== ========== ==========
``e`` (``rebuild_last``)    +409.9 ps  +374.6 ps
``ahead``                   +187.6 ps  +108.9 ps
``end_done``                +154.8 ps  +184.2 ps
``lo``                      +142.3 ps  +143.1 ps
``k`` (``ring_oldest``)                +174.1 ps
``s``                       +72.4 ps   +83.4 ps
``front_left``              +56.5 ps   +77.2 ps
``front_suffix``            +13.4 ps   -2.8 ps
worst of the lane           -336.6 ps  -336.6 ps
lane TNS                    -32.8 ns   -32.7 ns
=========================== ========== ==========

``k`` is formed by one level of compares and four of selects into a
register, and the input's capacity test starts from that register as before.
The end pointer's step now also depends on the reach test, one subtraction
from the ``e`` and ``lo`` registers. The path from ``e`` through the step
count to ``ahead`` lost 79 ps and keeps 109 ps. The worst frame endpoint,
``front_suffix``, lies on the path from the rebuild's entries into the start
window, which the change does not touch, so its 16 ps come from the new
mapping. The lane's worst paths stay in the result
unit.

Not run
-------

- Top-level synthesis, placement and timing with wires. The unwired figures
  above show logic depth only.
- Equivalence, gate simulation and the sign-off size check.
- Mutants and coverage, which cannot run while ``rate_partitions`` misses
  2.6.
- A bench run of frames of about 512 rows that reach ahead of the current
  row. The figures above come from the scratch copy of the testbench only.

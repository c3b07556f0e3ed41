Frame unit size, second pass
============================

The frame unit (``wfe_lane_frame``, ``u_frame`` in each lane) holds the end
window of 16 keys and values, the start window of 10 front-stack entries, both
pointers, the fast path over the recent rows, and the registers that hand a
finished row to the result. In the flow's lane synthesis of ``193c08a`` it had
25,755 of the lane's 66,059 cells and 3,328 flip-flops, still the largest unit
by far. In this pass we measured which window depths the rate needs and took
out the cells that the first pass (run frame-size-1) had left at the module's
ports, in the finished-row registers and in the pointers' picks. Every change
keeps the behaviour cycle for cycle, and the windows keep their depths.

The frame unit ends at 24,743 cells and 3,157 flip-flops in the lane synthesis
of ``1edf95d`` (-1,012 cells and -171 flip-flops), and at 25,018 cells alone
(-1,460 from 26,478):

=============================== ================ ================
lane synthesis, frame unit      ``dc5062d``      ``1edf95d``
=============================== ================ ================
cells                           25,755           24,743
without buffers and ties        22,902           21,874
flip-flops                      3,328            3,157
cell area                       3,304.4 um2      3,209.4 um2
the whole lane                  66,059           65,234
=============================== ================ ================

From the reports of ``1edf95d``::

    65234 1.54E+04 wfe_lane                                   (1edf95d, lane)
    24743  3209.35 wfe_lane_frame$wfe_lane.u_frame

    25018 3.22E+03 cells                                      (1edf95d, alone)
     3157  920.581   DFFHQNx1_ASAP7_75t_L

Measurement
-----------

The frame module was synthesised alone as in frame-size-1 (ORFS ``do-yosys``
with ``flow/config.mk`` and the flow's synthesis script, ``DESIGN_NAME =
wfe_lane_frame``, one thread, about 1.5 min a run), after every commit and for
every idea below. At ``dc5062d`` this gave 26,478 cells, the same figure as
``676a5d8`` in frame-size-1. The lane synthesis (``make
.../lane/1_2_yosys.v``) ran on ``dc5062d``, ``452eea6`` and ``1edf95d`` and on
two variants that were not committed. We attributed cells to register groups
from the netlist by the fan-in method of frame-size-1 (a cell reached from
several groups is shared equally). That script is not in the repository.

ABC maps the module in one piece, and its result moves by several hundred
cells when any part of the module changes. Between our commits the two
windows, whose RTL did not change, moved by up to 520 cells either way, and a
change of 41 flip-flops once came out 581 cells larger in all. The commit
messages therefore give the change's own groups beside the totals.

Window depths
-------------

The end window has 8 recent rows and 8 look-ahead rows (``AHEAD = K + 4``), and
the start window 10 entries (``FRONT = K + 6``), for 4 compares per pointer.
A read of the end copy brings two rows, takes three cycles to enter the window
and is issued only while the window has room for every row in flight, so a
refill at two rows a cycle needs about 2 look-ahead rows beside the 4 in
flight and the 2 of the read being issued. We ran the bench with smaller
windows on the RTL of ``dc5062d``. Every result was right, but the rate fell:

================================ ============================================================
window                           runs that fell (rows per cycle, from the figures of dc5062d)
================================ ============================================================
end, 7 look-ahead rows (15)      448 FOLLOWING 2.700 -> 2.520
end, 6 look-ahead rows (14)      workload 3.633 -> 3.226, 448 FOLLOWING 2.700 -> 2.514,
                                 frames of 24 rows 3.228 -> 3.126, of 64 rows 3.586 -> 3.537
start, 9 entries                 workload 3.633 -> 3.593, 448 PRECEDING 2.656 -> 2.367,
                                 frames of 14 rows 2.791 -> 2.553, of 24 rows 3.228 -> 3.080
start, 8 entries                 workload 3.633 -> 3.510, 448 PRECEDING 2.656 -> 2.365,
                                 frames of 12 rows 2.736 -> 2.314, of 64 rows 3.586 -> 3.493
================================ ============================================================

So both depths are what the rate needs, and they stay.

Changes
-------

Module alone, after each commit. The last column gives the unwired worst
setup slack (see Timing).

======= ===================================================== ====== ========== =============== ====== ==========
commit  change                                                cells  flip-flops without buffers change slack (ps)
======= ===================================================== ====== ========== =============== ====== ==========
dc5062d start                                                 26,478 3,328      23,415                 +6.9
d87ac60 port registers held inverted                          25,226 3,328      22,344          -1,252 -9.1
3cc9dc7 front suffix written at the settle                    25,807 3,287      22,896          +581   +142.9
412a5d4 ``front_left``, ``floor_gap`` off their own registers 24,951 3,287      22,186          -856   +20.3
2e1e389 configuration offsets without reset                   25,225 3,287      22,482          +274   +79.3
9dcd6b6 fast search one-hot from the hits                     24,606 3,287      21,821          -619   +82.7
452eea6 start pointer's picks one-hot from the pops           24,428 3,287      21,659          -178   -4.9
1edf95d fast path's last four values from the step group      25,018 3,157      22,104          +590   +114.3
======= ===================================================== ====== ========== =============== ====== ==========

The first change is the largest. ASAP7 has only flip-flops with an inverted
output (``DFFHQNx1``), and every module keeps its boundary in the flow's
synthesis, so each port bit driven by a register took an inverter that ABC
cannot fold into the unit that reads it: 664 of the unit's 710 port bits at
``dc5062d``. The step group, finished-row, ``ring_oldest`` and
``rebuild_priority`` registers now hold the inverted value and drive their
ports through an inverter in the RTL, which cancels the flip-flop's own. In
the netlist the port then comes straight from ``QN``::

    DFFHQNx1_ASAP7_75t_L \done_fast_value_n[0][0]$_DFFE_PP_  (
      ...
      .QN(done_fast_value[352])

One port bit alone, and two in the lane synthesis, still pass an inverter.
The list of registers that keep their enable muxes with
``WFE_UNGATE_DEEP_ENABLES`` in ``flow/synth.tcl`` follows the three renamed
ones there.

The other changes, by the register groups of the attribution:

- The start window's suffix at the pop count went to ``held_suffix`` when the
  start settled and to ``done_suffix`` when the row finished. ``done_suffix``
  now takes it at the settle, since the result reads it only for rows whose
  source is the front stack and only in the cycle after the previous row
  finished. ``held_suffix`` (41 flip-flops, 142 cells) goes.
- ``front_left`` is b - s and ``floor_gap`` the floor - s, but while b and the
  floor stayed both were formed again from b, the floor and s less the pops.
  They now subtract the pops from themselves: 919 to 691 and 376 to 252 cells.
- Only the modes and the aggregate of the row stage's configuration reach
  logic that runs with no row in the stage. The PRECEDING offset, the LEAD
  flag and the LEAD/LAG offset lose their reset and share a clock gate: 178
  to 48 cells. The four-state reset check passes.
- The fast search encoded its first hit and decoded it again for the key
  selects and the mask. The one-hot row now comes from the hits and a running
  OR: ``back_key`` and ``prev_key`` 1,955 to 1,724 cells.
- The start pointer did the same with its pops, and picked the popped key
  through a priority chain. ``pop_stop`` now comes from the pops and drives
  the shift selects, the suffix read, the found and exhausted tests and the
  popped key: 236 cells off the start window, ``prev_key`` and ``floor_gap``.
- The step group registers of the cycle in which a row finishes hold through
  the cycle in which the result reads the row. Their four values are the rows
  stepped in that cycle, the fast path's last four, with COUNT's 1 already in
  place, and their aggregate select is the row's. The finished-row register
  keeps only the 8 recent rows' values and no aggregate select (130
  flip-flops and 73 cells), and the lane passes the step group's values to
  the result's last four leaves. Driving both ports from one register inside
  the frame unit instead cost 128 port buffers, and the lane synthesis of
  that variant gave 25,272 cells, 22,285 without buffers and ties.

In the lane synthesis the frame unit went from 25,755 cells at ``dc5062d``
(the size report's figure of ``193c08a``) to 24,984 at ``452eea6`` and 24,743
at ``1edf95d``, a smaller step than alone. The lane maps the unit afresh, and
the figures alone and in the lane differed by 723 cells at the start and by
275 at the end. Without buffers and ties the unit went from 22,902 to 22,259
and 21,874 cells.

Timing, unwired
---------------

OpenSTA read each netlist as in frame-size-1 (SS NLDM libraries of the three
Vt flavours, ideal 1,111 ps clock, 30 ps setup uncertainty, 5% late derate,
no wires, register to register). The worst endpoints are clock gates'
enables throughout, then ``b``, ``s``, ``floor_gap`` or ``mid_key``, as
before. The slack moved between -9.1 and +142.9 ps with the mapping, and at
``1edf95d`` it is +114.3 ps with no endpoint within 50 ps of failing, against
+6.9 ps and 238 endpoints at ``dc5062d``. The changes that touch a loop (``412a5d4``, ``9dcd6b6`` and
``452eea6``, all in the start pointer's) replace a three-operand subtraction
by a two-operand one, or an encoder and decoder by one AND term, so no loop
gains logic. Only a placed design will show whether the loops close.

Tried and dropped
-----------------

- The end copy's read word straight into the end window. The window's entries
  are registers, so no compare would see the macro's data before a register,
  and the 128-bit capture register would go, with two more entries at 6
  look-ahead rows (24,687 cells and 3,068 flip-flops alone on ``d87ac60``,
  against 25,226 and 3,328).
  The earlier refill raised the listed misses (0.826 to 0.905, 0.936 to 1.003,
  1.249 to 1.257) but took 448 FOLLOWING from 2.700 to 2.676 at 8 look-ahead
  rows and to 2.661 at 6. A count in a copy of the testbench showed the cause:
  the start's front stacks no longer drained slowly enough for a second middle
  segment (4 a lane instead of 11), so the start waited 88 cycles a lane for a
  middle segment. A limit of 12 or 20 rows instead of 16 for the rebuild's
  priority, and a slow front from two cycles between pops instead of three,
  changed nothing.
- The front-stack words straight into the start window. Together with the end
  window's change above, the workload fell from 3.633 to 3.591 and frames of
  24 rows from 3.228 to 3.123, which the end window's change alone did not do.
- The end pointer's step pick taken one-hot from the steps, like the start
  pointer's. On ``452eea6`` it came out 947 cells larger alone and 33 larger
  in the lane synthesis (25,017 against 24,984), so it was not committed.
- The start window in place, with a head pointer. The four compared entries
  would then need a select ahead of the compares, inside the start pointer's
  loop. With a shifting head of four entries and the rest in place, the reads
  at the head's offsets cost about as many terms a bit (74) as the shift does
  now (70).
- Narrower threshold compares. Clamping ``Ts`` and ``Te`` to the key range
  as the row enters would save about two bits on each of 23 compares, some 70
  cells after the clamp, and the first rebuild's timing reads the full start
  threshold. Not tried.

What is left
------------

At ``1edf95d`` the two windows hold 1,754 of the unit's 3,157 flip-flops and
about 10,800 of its 21,900 logic cells alone (``window_key`` 2,855,
``window_value`` 2,802, ``front_suffix`` 2,868, ``front_key`` 2,266), and
their depths are what the rate needs. The rest that a change of other units
could take:

- COUNT's 1 formed at the leaves. The frame unit substitutes 1 for every value
  under COUNT before it registers the fast-path values and the step group,
  one gate on each of 384 bits. The result and the back aggregate could do it
  with one gate per leaf, about 350 cells a lane less.
- Port registers of the other units. In the lane netlist of ``1edf95d`` these
  port bits still come from an inverted flip-flop through an inverter: 894 in
  the input unit, 262 in the current-row unit, 237 in the lane's
  configuration and 112 in the back aggregate, about 1,500 cells a lane.
- The finished row's fields that only wait in the result queue (row, value,
  position, partition, LEAD or LAG setting, 64 flip-flops) could be written
  into the queue as the row finishes instead of a cycle later, which needs
  the result's queue to take them from the row stage.

Bench, coverage and mutants
---------------------------

The bench (``signoff run signoff/wfe.toml --only lock,design,bench``) ran on
every commit. Every run printed the same rates, row counts and cycle counts
as ``dc5062d``, line for line. Fifteen of 16 runs passed,
and ``rate_misses`` failed as it is listed, at 0.826, 0.936, 1.249 and 1.128
rows per cycle, with the workload at 3.633::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    OPEN  bench        15 of 16 items passed, 48 s
    figures: bench_rows_per_cycle=3.633

Coverage and mutants need every run to pass, so they ran on the copy that CI
makes, whose bench leaves out ``rate_misses``, at ``1edf95d`` and again at
``f5874ff``, which corrects two comments, with the same figures. The coverage
check gave 100% of lines (1,278 of 1,278) and 99.825% of branches (569 of
570, the missed one in the reset synchroniser). The mutant check caught 28
of 30 mutants (2 others proved equivalent) and 19 of 20 in the control group
(1 other proved equivalent). Two survivors lie in the frame unit, in logic
that this run did not change (``s - b`` in the background rebuild's start
test, and the second segment's end), and one in the input's boundary
queue::

    PASS  coverage     3 of 3 items passed, 92 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 846 s

The same checks at ``39cbbe4``, before the last change, gave the same
figures with 1,271 lines.

Not run or not checked
----------------------

- The whole design's synthesis and the sign-off ``size`` check. Four lanes of
  this unit would take about 4,100 cells off the size figure of ``193c08a``
  (239,183 buffers and ties aside), an estimate from the lane synthesis.
- Placement and every timing run on a placed design.
- Equivalence of the old and the new RTL. The bench was the judge.

Frame unit size
===============

The frame unit (``wfe_lane_frame``, ``u_frame`` in each lane) holds both
pointers: the 16-entry end window of keys and values, the 10-entry start
window of front-stack keys and suffixes, the fast path over the recent rows,
and the registers that hand a finished row to the result. In the flow's lane
synthesis of ``bfba367`` it had 36,447 of the lane's 77,023 cells, 3,523 of
them flip-flops, so it is the largest unit by far. In this run we measured
where its cells go and cut the ones that the function does not need. Every
change keeps the behaviour cycle for cycle.

The changes were made and measured on the RTL of ``7f4d5a4``. The start
window was reworked beside them (run rate-sliding-1, ``2535194``): its
entries now sit at their rows with a valid bit each, a rebuild's entries go
straight into it, and a swap keeps it. We then carried the changes onto that
RTL, and the parts that touch the start window were written afresh for the
new structure (see Carrying the changes over).

Measurement
-----------

The frame module was synthesised alone with the flow's own settings (ORFS
``do-yosys`` with ``flow/config.mk``, ``flow/synth.tcl`` and its clock gates,
the Makefile's list of cells not to use, ``DESIGN_NAME = wfe_lane_frame``,
one thread, about 2.5 min a run). At ``7f4d5a4`` this gave 36,576 cells and
3,523 flip-flops, 0.4% above the frame's share of the lane synthesis, so the
figures below compare with the lane's. From the report of that run::

    36576 4.16E+03 cells
     3523 1.03E+03   DFFHQNx1_ASAP7_75t_L
       20    5.249   ICGx1_ASAP7_75t_R
   Chip area for module '\wfe_lane_frame': 4160.461320

We attributed the cells from the netlist itself. For every flip-flop we
walked back from its D input (and from the enable of its clock gate) through
the combinational cells to the nearest flip-flops and input ports, and did the
same from every output port that no flip-flop drives. A cell reached from one
register group alone counts for that group, and a cell reached from several
is shared between them in equal parts. Every cell but one tie cell was
reached. The script that did this is not in the repository.

The same synthesis at ``2535194``, whose reworked start window added a valid
bit to every entry and the refill's skip test, gave 36,493 cells and 3,528
flip-flops. With every change carried over (``676a5d8``) it gave 26,478 cells
and 3,328 flip-flops::

    36493 4.17E+03 cells                                       (2535194)
     3528 1.03E+03   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wfe_lane_frame': 4173.729120

    26478 3.34E+03 cells                                       (676a5d8)
     3328  970.445   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wfe_lane_frame': 3340.977840

Where the cells go
------------------

By register group, at ``7f4d5a4`` and with every change of this run on
``7f4d5a4``, where the changes were first measured. Logic cells are the
group's own cells plus its part of the shared ones, with buffers.

=========================================================== ================= ===== ================== ======
register group                                              flip-flops before after logic before       after
=========================================================== ================= ===== ================== ======
end window (keys and values)                                1,024             1,024 10,679             5,654
start window (keys and suffixes)                            800               730   8,079              4,087
start keys (back, previous, middle, second)                 128               128   2,730              2,081
start pointer (``s``, ``b``, ``front_left``, ``floor_gap``) 54                54    2,693              2,439
other finished-row registers (``done_*``)                   142               73    1,392              1,288
rebuild pacing and middle segments                          71                71    1,249              1,216
output ports (inverters, combinational outputs)             0                 0     1,035              944
fast-path values and mask to the result                     396               396   630                575
window refill (read pipelines and read data)                364               350   632                629
row stage (row, value, thresholds, configuration)           227               194   764                591
partition end copy (``last_row``, ``last_known``)           13                13    866                430
finished and held suffix                                    96                82    673                400
step groups to the back aggregate                           140               140   523                472
ring bounds (``lo``, guard, ``ring_oldest``)                36                36    568                567
end pointer state (``e``, skips, floor, ``ahead``)          31                31    486                477
other                                                       1                 1     53                 51
all                                                         3,523             3,323 33,053             21,900
=========================================================== ================= ===== ================== ======

The inverters at the output ports are a cost of the flow's hierarchy. ASAP7
has only flip-flops with an inverted output, and ABC can fold that inversion
into the logic behind a register but not into the next module, so every
output bit driven by a register takes an inverter: 740 of them at
``7f4d5a4``, 384 for the fast-path values alone.

By function, the shared logic at ``7f4d5a4`` splits into a few large blocks:

============================================================= ===== ======================================================
logic                                                         cells registers it feeds
============================================================= ===== ======================================================
fast-path search (compares with ``Ts``, row tests, first hit) 2,174 ``s``, ``b``, start keys, ``floor_gap``, ``done_wide``
finishing and the end pointer's step pick                     1,136 78 register groups
rebuild start decisions                                       657   middle segment, guard
start window read at the pop count                            486   ``done_suffix``, ``held_suffix``
selects shared by the end window's keys and values            474   end window
============================================================= ===== ======================================================

So before this run the two windows' shift and fill muxes alone were 17,756
cells, about 10 and 9.5 cells a bit, where an entry chooses among only K + 3
sources. The selects by a computed index were the next largest item.

The same attribution at ``2535194`` and ``676a5d8``, for the registers that
the changes touch. Here a group is the register alone, with its own cells and
its part of the shared ones:

==================================================== ================= ===== ================== =====
registers                                            flip-flops before after logic before       after
==================================================== ================= ===== ================== =====
end window (``window_key``, ``window_value``)        1,024             1,024 10,628             5,727
start window (keys, suffixes, valid bits)            810               740   7,829              5,348
``back_key`` and ``prev_key``                        64                64    2,516              1,892
fast-path results (six registers)                    61                61    2,826              2,434
``last_row`` and ``last_known``                      13                13    870                435
``done_suffix`` and ``held_suffix``                  96                82    640                524
configuration copy (``cfg``)                         76                44    321                181
==================================================== ================= ===== ================== =====

The fast-path results are ``s``, ``b``, ``floor_gap``, ``front_left``,
``done_wide`` and ``done_fast_mask``.

Cause
-----

Two patterns produced most of the excess. First, every window entry read
``window_key_in[j + advance]`` (and the start window ``front_key_in[j +
front_take]``). Synthesis cannot tell that the index lies between ``j`` and
``j + K``, so it built a mux over all 16 entries for every entry, behind the
insert muxes. ASAP7 has no mux cell, so every 2-way mux is an AND-OR and an
inverter. Second, several registers read the window at a binary index
(``fast_start``, ``pop_count``, ``kept_first``, the partition number) through
the same kind of mux tree, and the fast path formed 12 row numbers and
compared each with ``b`` and the floor. The remaining items were bits that no
unit reads: suffix bits above the 41 that the result uses, and configuration
fields that the result never looks at.

Changes
-------

Each change was committed alone, and the frame module was synthesised after
every commit. The last column gives the same change's figure on
``7f4d5a4``, where the unit started at 36,576 cells and 3,523 flip-flops.

======= ========================================= ====== ===== ======= ====== ========
commit  change                                    cells  flip- without change on
                                                         flops buffers        7f4d5a4
======= ========================================= ====== ===== ======= ====== ========
2535194 start                                     36,493 3,528 32,565
4a87d6a start window, held and finished suffix in 35,792 3,430 31,984  -701   -1,072
        41 bits
d235d26 end window shift and refill, one-hot      30,672 3,430 27,359  -5,120 -3,959
ae14395 start window shift and fill, one-hot      28,337 3,430 25,294  -2,335 -3,640
0ed0712 finished-row fields that the result reads 28,845 3,328 25,612  +508   +47
068270b suffix at the pop count, one-hot          27,694 3,328 24,637  -1,151 -78
aee1d51 keys at the fast start and the first kept 28,520 3,328 25,479  +826   -241
        row, one-hot
4e8b89c fast-path and stop row distances from one 26,687 3,328 23,656  -1,833 -1,471
        subtraction each
676a5d8 partition end and last row, one-hot       26,478 3,328 23,415  -209   -939
        partition selects
======= ========================================= ====== ===== ======= ====== ========

The frame unit went from 36,493 to 26,478 cells (-10,015, 27%) and from
4,173.7 to 3,341.0 um2 of cell area. Without buffers and ties, which the
sign-off size check leaves aside, it went from 32,565 to 23,415 (-9,150). On
``7f4d5a4`` the same changes took it from 36,576 to 25,223 cells. The ported
unit ends 1,255 cells above that, most of it in the start window (5,348
cells of logic here against 4,087 there), whose entries each compare both new
entries' 12-bit slots and keep a valid bit.

The one-hot rewrites keep each loop's order of steps: the compares, the pick
of the step or pop count, then the shift. Only the encoding of the shift
select changes. An entry of the end window now takes ``(advance == a) &&
!insert`` for each of its K + 1 sources and one select for each of the two
rows read, and each bit is an AND-OR of those terms. The row-distance change
uses ``(e - RECENT + 1 + i) - b == (e - RECENT + 1 - b) + i`` in 12-bit
arithmetic, which gives the same bits, so the compares are unchanged.

ABC maps the module in one piece, and its result moves when anything in the
module changes. When the configuration fields went (``0ed0712``), the
configuration copy's own logic fell from 313 to 186 cells and 102 flip-flops
went, yet the total rose by 508, because the two windows, whose RTL did not
change, came out about 650 cells larger. With the one-hot key reads
(``aee1d51``) the cells of ``back_key`` and ``prev_key`` fell from 2,237 to
2,120, and the total rose by 826, 430 of them in the two windows. The final
RTL with that change taken back out gave 27,231 cells against 26,478, so with
the later changes in place it saves 753 cells. Between other commits the
windows moved by 100 to 400 cells either way. Changes below a few hundred
cells therefore show only in their own groups, which the commit messages give.

One more change was tried on ``7f4d5a4`` and dropped. ``ahead`` never
exceeds 8, so a row read from the end copy lands at entry ``RECENT`` or
above, and the insert selects of the entries below can go. The end window
lost 173 cells, the total rose by 182 through the same spread, and the change
rests on a range that the logic itself does not show, so we kept the
selects.

Carrying the changes over
-------------------------

Five of the changes touch nothing that the start window's rework changed and
went over as they were: the end window's selects, the finished-row fields,
the suffix at the pop count, the row distances and the partition selects.
Three needed the new structure:

- Suffix width. The window's entries now hold a key, a 41-bit suffix and a
  valid bit, 74 bits. Both kinds of new entry, a word read from the macros
  and a rebuild's word going straight in, are cut to 41 bits where they
  enter.
- Start window shift and fill. In ``2535194`` each entry compares both new
  entries' slots (``add_slot``, the row less ``s``) with its own index and
  then shifts by ``front_take`` through an indexed read of the entry
  itself and of its valid bit. Each new entry's slot is now decoded once
  (``add_first``, ``add_second``), ``front_take`` gives K + 1 selects, and
  an entry and its valid bit take the terms of entries ``j`` to ``j + K``
  and the two new entries. The second new entry still wins, though the two
  never share a slot.
- Popped key at a fast move. ``2535194`` takes ``back_key`` when
  ``fast_start`` is 0 and the window's entry before ``fast_start``
  otherwise. The port keeps the ``back_key`` case and reads the other one
  through the one-hot select of ``fast_start``.

The refill's skip test also reads the start window at a computed index, the
valid bits at ``fetch_slot`` and ``fetch_slot + 1``. These are two 1-bit
reads of 10 entries, some tens of cells, well inside the mapping's spread,
so we left them as they are. The two changes that were written on
``7f4d5a4`` but never synthesised (``fast_start``'s one-hot taken straight
from the hits, and COUNT's 1 formed at the result's and the back aggregate's
leaves) were not carried over either.

Bench, coverage and mutants
---------------------------

The bench (``signoff run signoff/wfe.toml --only lock,design,bench``) ran at
``2535194``, after the second, third, fourth, sixth and eighth ported commits
and with this record. Every run printed the same rates, row counts and cycle counts as ``2535194``, line for
line, including the lane rates. Fifteen of 16 runs passed, and
``rate_misses`` failed as it is listed, with the workload at 3.633 rows per
cycle::

    RATE CURRENT ROW AND 511 FOLLOWING                0.826 rows per cycle
    RATE 100 PRECEDING AND 411 FOLLOWING              0.936 rows per cycle
    RATE 300 PRECEDING AND 211 FOLLOWING              1.249 rows per cycle
    RATE 520 PRECEDING AND 505 PRECEDING, keys repeating 1.128 rows per cycle
    OPEN  bench        15 of 16 items passed, 71 s
    figures: bench_rows_per_cycle=3.633

Coverage and mutants need every run to pass, so they ran on a copy whose
bench leaves out ``rate_misses``, as CI judges them, on the RTL of
``676a5d8``. The coverage check gave 100% of lines (1,257 of 1,257) and
99.83% of branches (573 of 574, the missed one in the reset synchroniser).
The mutant check caught 28 of 30 mutants (2 others proved equivalent) and 18
of 20 in the control group, the figures of ``d601db4``. The four survivors
lie in logic that this run did not change (the background rebuild's start
test, the second segment's end, ``group_valid`` and the input's boundary
queue)::

    PASS  coverage     3 of 3 items passed, 127 s
    PASS  bench        15 of 15 items passed, 131 s
    PASS  mutants      2 of 2 items passed, 1107 s

Timing, unwired
---------------

OpenSTA read each netlist with the SS NLDM libraries of the three Vt
flavours, an ideal 1,111 ps clock, 30 ps of setup uncertainty, a 5% late
derate and no wires. The ports have no delays, so only register-to-register
paths count, and the figures show logic depth only.

================================== ============= ============== =============== ===============
figure                             ``7f4d5a4``   every change   ``2535194``     ``676a5d8``
                                                 on 7f4d5a4
================================== ============= ============== =============== ===============
worst setup slack                  +3.2 ps       +121.3 ps      +127.9 ps       +6.9 ps
worst endpoint                     gate of       gate of        a clock gate's  a clock gate's
                                   ``mid_key``   ``mid_key``    enable          enable
next endpoints                     ``b``,        ``b``,         ``floor_gap``,  ``mid_key``,
                                   ``mid_key``   ``floor_gap``  ``back_key``    ``s``
endpoints within 50 ps of failing  137           0              0               238
================================== ============= ============== =============== ===============

After each ported commit the worst slack was +117.4, +65.9, +129.7, +46.8,
+106.6, +102.8 and +126.2 ps, and +6.9 ps after the last (``676a5d8``). The
worst paths at ``676a5d8`` start at ``floor_row`` and ``start_threshold`` and
run through the start pointer's compares to a clock gate's enable, to
``mid_key`` and to ``s``. The last commit changed only the copy of the
partition's last row, which lies on none of them, so the loss is ABC's
mapping moving, as the cell counts do. Still, the margin in this measure is
about what ``7f4d5a4`` had, and only a placed design will show whether the
start pointer's loop closes. Without the last commit the unit has 209 more
cells and +126.2 ps.

What is left
------------

At ``676a5d8`` the two windows still hold 1,764 flip-flops and about 11,100
logic cells, over two fifths of the unit. An entry's K + 3 sources cost
about five cells a bit, buffers included, and the select terms cannot be
fewer while every entry shifts. What a lane rework could do,
with estimates from the figures above:

- Start window in place. The reworked window keeps entry ``i`` at row ``s +
  i``, so it still shifts by the pops. If its entries stayed where they were
  written and a head pointer moved instead, each bit would need one select
  between the two new entries behind an entry's clock gate (740 bits at about
  1.3 cells), and the pops would read K keys and K + 1 suffixes (333 bits)
  through 10-way one-hot selects at the head, at about 4.5 cells a bit. That
  is some 2,500 cells against about 5,300 now, so about 2,800 cells a lane.
  The read select then sits in the start pointer's loop ahead of the compares,
  so it needs the loop's timing margin on a placed design. - End window in
  place. Here every entry is read every cycle (the step compares, the 12 fast-
  path compares, the fast-path values and the step group), so a read select at
  a pointer would cost about what the shift costs. Only a design with fewer
  read points, for example a fast path over fewer recent rows, would save
  here. At ``RECENT_ROWS = 4`` the window would lose 4 entries (256 flip-flops
  and about 1,400 logic cells) and the fast path 4 compares and 128 value
  bits, at the cost of the rate of frames of 5 to 8 rows. - Refill registers.
  The end copy's read word (128 flip-flops) and the two front-stack words (146
  used bits) are held a cycle before they enter a window. The windows are
  registers themselves, so the read data could enter them directly and still
  be registered before any compare. That saves about 274 flip-flops and makes
  each refill one cycle shorter, which changes the cycle timing, so the rates
  would have to be measured again. - The flow's hierarchy. Synthesis keeps
  every module's boundary, so the frame unit has about 700 inverters and other
  cells at its outputs. Synthesising the lane flat would let ABC fold them
  into the result unit and the back aggregate, and the same holds at the
  lane's other module boundaries. The module paths that the flow's scripts use
  would then have to come from names instead. - Count values. The frame unit
  substitutes 1 for every value under COUNT before it registers the fast-path
  values and the step group (about 280 and 90 cells). The result and the back
  aggregate could do it at their leaves with one gate per leaf, about 330
  cells a lane less.

The start pointer's own state (``floor_gap``, ``front_left``, ``s`` and
``b``, about 2,400 cells) forms each outcome in parallel and selects it late,
which is what lets its loop close. We left it as it is.

The whole design was not synthesised again, so the sign-off size figure
(268,967 cells) stands. Scaled by four lanes, the frame unit's change would
take about 36,600 cells off that count, buffers and ties aside, which would
still leave the block far above its 150,000 limit. This is an estimate from
the frame module alone, since the lane's synthesis maps the module with the
rest of the lane.

Not run or not checked
----------------------

- The lane and whole-design synthesis, the sign-off ``size`` check,
  placement and every timing run on a placed design. A route held most of
  the machine's memory through this run.
- Equivalence of the old and the new RTL. The bench was the judge, and every
  run gave the same rates and cycle counts.
- The result unit, the lane and the top were not synthesised after the port
  changes of ``4a87d6a`` and ``0ed0712``. The result unit only lost inputs
  that it ignored.

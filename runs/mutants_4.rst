Mutants 24, 90, 97 and 106 on the RTL of 1e6dc4b
=================================================

CI's mutant check on the RTL of ``1e6dc4b`` left four survivors in the frame
unit besides the older 1, 103 and 2:

====== ======= ================================================================
number group   mutation (sign-off's own words)
====== ======= ================================================================
24     all     ``rtl/wfe_lane_frame.sv:865: bit 4 of 'guard - row_number' stuck
               at 0 in '$signed(guard - row_number) >= 0', in the logic of
               u_lane1.u_frame.oldest_entered``
90     control ``rtl/wfe_lane_frame.sv:310: '!start_reach_valid' stuck at 0 in
               '!start_reach_valid || $signed(start_reach_gap) >
               $signed(ROW_BITS'(RING_ROWS - 2 - i))', in the logic of
               u_lane1.u_frame.past_reach``
97     control ``rtl/wfe_lane_frame.sv:1373: 'lo == s && !s_below_floor'
               inverted, in the logic of u_lane1.u_frame.lo_reached``
106    control ``rtl/wfe_lane_frame.sv:960: '!start_slots[q]' stuck at 1 in
               'start_slots[(q + FRONT - 1) % FRONT] && !start_slots[q]', in
               the logic of u_lane2.u_frame.close_slot``
====== ======= ================================================================

Each mutant was applied by hand to its own lane in a copy of the RTL, in the
same place as in the check's netlist (``mutated.v``). That copy also printed
every cycle in which the mutated signal differed from the RTL's. The check's
own mutated netlist was then built again with the new testbench, with the
check's Verilator options, and run with ``+signoff_mutant=N``. Two of the
four mutants change results and now fail the bench. We judge the other two
equivalent.

Mutant 106: the entry after a pop of four
-----------------------------------------

The netlist mutates slot 8 alone, so ``close_slot[8]`` follows
``start_slots[7]``. When ``s mod 16`` is 5, 6 or 7, the compare after a pop of
four rows takes the OR of two keys: the key of row ``s + 4``, and the key of a
row already popped, the one in slot 8. Ascending keys of one sign give an OR
at least as large as either key. The OR can therefore reach the start
threshold while row ``s + 4`` still lies below it, and the start then stops a
row early. In the ``rates`` run this happened twice in lane 2, on
``448 PRECEDING`` over the 448/56 pattern, whose MIN seldom changes with one
more row.

The ``frames`` run now ends with ``290 PRECEDING AND CURRENT ROW`` with
COUNT, on three partitions of 420 rows, each after a one-row partition. Keys
step by one up to row 300, and from there every fifth step is a step of five.
Each step of five moves the start five rows inside the front stack, from a new
slot each time. 421 rows move the slots on by 5, so the three passes start on
three different slots. Outside the bench, one such partition after 0 to 15
one-row partitions failed with the mutant on 12 of the 16 slot offsets (all
but the multiples of 4), so any three passes meet at least two failing
offsets. With the mutant in the copy::

    BENCH FAIL: frames: lane 2 row 29364 (partition 201, rows 29035..-1, key 353):
    got index 11761700 agg 0x00000000010c ... under [290 PRECEDING AND CURRENT ROW,
    COUNT,  LAG 1] expected index 11761700 agg 0x00000000010b ...

``frames +seed=2`` fails the same way, at row 29396.

Mutant 97: settling from lo's old reach
---------------------------------------

With ``s`` below ``c``, the mutant makes ``lo_reached`` false where lo equals
the start and true wherever it does not. The false case can only hold the end
back until ``start_final`` settles it at the same place, and the ``rates`` run
printed the same RATE and LANE lines with the mutant. The true case
matters in the cycle after the start moves. ``start_done`` is already set,
but lo still holds the old start for one more cycle. If the end has just
stepped to the new start's reach and the next row has not been taken yet,
the mutant settles from the old lo's reach. It does so without knowing
whether that row opens a new partition, so it flags the frame wide.

The end can reach the new reach in that cycle only if the rows up to it were
already in the window. That happens where the write limit follows the guard,
with the front stack between the start and ``c``. In the old case of
``100 PRECEDING AND UNBOUNDED FOLLOWING`` over 601 rows, the guard had passed
``c``. The limit therefore followed lo, and the rows at the new reach came
only after lo had moved.

The ``wide`` run now also runs the partition-end case with
``400 PRECEDING AND UNBOUNDED FOLLOWING`` on a 650-row partition from an even
row. Row 538 is the first row whose start (row 138) reaches the last row,
649. In lane 1 the next partition's first row comes late. With the mutant in
the copy::

    BENCH FAIL: wide: lane 1 row 2170: got agg 0x200 flags 0x04, expected agg 0x200 flags 0x00

Outside the bench, 16 of 64 runs of such partitions failed with the mutant
(offsets of 100 to 400, FOLLOWING 111 to 500 or UNBOUNDED, 601 to 651 rows,
each from an even and an odd row), all with an offset of 300 or 400.

Mutant 24: equivalent
---------------------

The mutated bit enters ``$signed(guard - row_number) >= 0`` after the
subtraction. The netlist reads it as ``$signed({a[11:5], a4, a[3:0]}) >=
$signed(1'h0)`` on the 12-bit difference. A signed compare with zero is
decided by bit 11 alone, so bit 4 cannot change ``oldest_entered``. The
check's proof ran out of its CPU limit and gave no verdict.

Mutant 90: equivalent in every result
-------------------------------------

The netlist mutates the close probe alone (``i = K``, the row ``e + 5`` after
a step of four). With an UNBOUNDED start, or a start above ``c``, the mutant
tests that probe against the start register's reach as well as lo's. It can
only turn a row past lo's reach into a present row, never the reverse. The
close probe is used only while the window holds that row (``K < ahead``), and
the window holds only rows the input has written. In those two cases lo is
``c`` from the second cycle of the row, and the write limit is at most ``c``
(``fetch_row`` or ``c``, or the row's own number as it enters), so no row past
lo's reach has been written. The first cycle of a partition's first row can
still see the previous partition's lo, and rows that the previous write limit
let in. Such a row holds its own key, and the RTL takes the same stop a cycle
later, when lo is ``c``. So the mutant can at most settle the end a cycle
early, with the same end and flags. In the copy, the mutated term never
differed from the RTL's in any cycle of the eleven bench runs.

Results
-------

All figures are from single-thread runs at ``+period_ns=1.111``, seed 1
unless named. The first table covers the eleven runs of the bench list
without ``rate_misses``.

=============================== ==================== ====================
run                             tb at f91f3e3        tb with the new cases
=============================== ==================== ====================
RTL                             all pass             all pass
netlist, no mutant              not run              all pass
mutant 106, copy and netlist    all pass             ``frames`` and
                                                     ``frames +seed=2`` fail
mutant 97, copy and netlist     all pass             ``wide`` fails
mutants 24 and 90, copy and     all pass             all pass
netlist
=============================== ==================== ====================

The netlist run with mutant 97 stops with::

    14201.357 ns: error: lane 1 row 2170: got agg 0x200 flags 0x04, expected agg 0x200 flags 0x00

and the one with mutant 106 at row 29364 of lane 2, as in the copy.

=============================== ==================== ====================
run                             tb at f91f3e3        tb with the new cases
=============================== ==================== ====================
``frames``                      117,012 rows,        122,064 rows,
                                57,446 cycles        59,165 cycles
``wide``                        83,976 rows,         86,584 rows,
                                65,871 cycles        69,903 cycles
=============================== ==================== ====================

``frames`` took 0.77 s and ``wide`` 1.14 s of wall time, against 0.63 s and
0.80 s before. The ``rates`` run printed the same 255 RATE and LANE lines as
before, on the RTL and on the netlist with mutant 24, mutant 90 or none.

``.ci/run`` on a clean clone of ``fe7f69c``, which holds the new cases,
passed 8 of 8. Its mutant check on the copy without ``rate_misses`` caught
27 of 30 mutants of the whole draw and 18 of 20 of the control draw. The
survivors are 1 and 103 (``lane_rst`` in the lane gate's enable), 2 (the end
window's entry constant), and 24 and 90 above. Coverage was 100% of lines
and 99.83% of branches.

Not run
-------

The mutants in the copy of the RTL were applied by hand. Mutant 90
is judged equivalent from the reasoning above and from the eleven runs, not
from a proof. The older survivors 1, 103 and 2 were not looked at again.

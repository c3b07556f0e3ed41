Mutant 28: the carry of b after an empty settle
===============================================

Sign-off's mutant check on the RTL of ``9fd798e`` left a new survivor in the
frame unit:

====== ======= ================================================================
number group   mutation (sign-off's own words)
====== ======= ================================================================
28     all     ``rtl/wfe_lane_frame.sv:131: bit 4 of 'low | ({5{place[i]}} &
               (5'(base[3:0]) + 5'(i)))' stuck at 0, in the logic of
               u_lane1.u_frame.b_update``
====== ======= ================================================================

Line 131 is the loop of ``plus_place``, and bit 4 of ``low`` is the carry that
picks the upper row bits plus one. The only call that ``b_update`` has alone
is the empty settle, ``b = plus_place(e + 1, advance_place)``. Without the
carry, ``b`` lands 16 rows low whenever ``(e + 1) mod 16`` plus the step count
reaches 16 in that cycle. The mutant changes the result timing of one case,
and the ``frames`` run now fails on it.

Where the wrong b matters
-------------------------

An empty settle with a step happens only on a partition's first row, while
``b`` still lies more than one row past ``e``. The end passes the last rows
of the partition before and stops on row ``b - 1``, so the RTL's new ``b`` is
the old one and only the carry can change it. In most cases the next row's
settle (a fast move, a follow, another empty settle or a rebuild) writes
``b`` again a cycle later. Until then, ``b`` feeds only terms that give the
same value for any ``b`` below ``s``, such as the guard, the write limit, the
early load and the value slot of the first row (``b mod 16``).

The exception is a second row whose end steps onto the first row while the
result queue is full. Its start cannot settle in that cycle, and in the next
it settles on the first row through ``back_holds_start``, which leaves ``b``
as it is. With ``40 PRECEDING AND 1 PRECEDING`` on consecutive keys, the
start then stays on the first row until row 41 of the partition. In the
mutant, ``untouched`` (``s == b`` and ``b`` on the first row) is false, so
the first segment is not rebuilt in the background from row 20 on. At row
41 the start waits for a foreground rebuild, which also begins 16 rows
below the partition. Every result is the same, and the result of row 41
leaves 34 cycles after the one before instead of 6.

Before the new case, a copy with the mutant printed every such settle and
every cycle in which its ``b`` differed from the RTL's. The settle happened
3 times in each ``frames`` run, 16 and 24 times in the ``commit`` runs and
21 times in ``resets``. A random mix of ``PRECEDING`` ends, tried outside
the bench, met it 211 and 237 times at seeds 1 and 2, with ``b`` wrong for
up to 61 cycles. No rebuild started while ``b`` was wrong, and every port
transfer (rows, results, ``in_ready``, ``out_valid``, ``irq`` and APB data)
came in the same cycle as on the RTL. The bench could therefore not see the
mutant.

The new case
------------

``frames`` now ends with ``first_rebuild_after_empty_row``. Each pass lines
a partition of 64 rows up on row ``16n``, holds the output, and puts 0 to 15
one-row partitions before it, so that one pass leaves the second row waiting
for the result queue, whichever queue depth the result pipeline has. The
case then releases the output and fails if any result of the partition leaves
more than 16 cycles after the one before. A foreground rebuild of the 41
back rows takes at least 21 cycles at two rows a cycle. The RTL's longest gap
is 5 or 6 cycles in every pass and lane, and the mutant gives 34 in the pass
with 8 one-row partitions held.

The patch ``tests/cases/b_update_carry_lost.patch`` drops the carry in the
empty settle's call only, in all four lanes. Built with it, both ``frames``
runs fail::

  BENCH FAIL: frames: lane 0 row 31561: result taken 34 cycles after the one
  before with out_ready high, expected at most 16 (partition from row 31520,
  8 one-row partitions held)
  BENCH FAIL: frames: lane 0 row 31449: result taken 34 cycles after the one
  before with out_ready high, expected at most 16 (partition from row 31408,
  8 one-row partitions held)

Results
-------

The runs are Verilator builds of ``design.json``'s files at
``+period_ns=1.111``, one run at a time.

============================ ========================= ========================
run                          RTL                       copy with the patch
============================ ========================= ========================
``frames``                   pass, 127,136 rows,       fails at lane 0 row
                             64,169 cycles (59,165     31561
                             before)
``frames +seed=2``           pass, 127,264 rows,       fails at lane 0 row
                             64,344 cycles (59,330     31449
                             before)
other ten runs               rows, cycles, RATE and    not run
                             LANE lines as before;
                             ``rate_misses`` fails as
                             listed
============================ ========================= ========================

The new passes add about 5,000 cycles and 0.2 s of wall time to each
``frames`` run.

Not run
-------

Sign-off's mutant check and its mutated netlist were not run, so the mutant
was applied by hand, to every lane rather than lane 1 alone, and to every
place of the loop. The case steps one row in the settling cycle, so it
meets the carry of place 1, which every ``$or`` of the loop from place 1 on
passes. The ``$or`` of place 0 never carries. Outside the bench, the same
sweep with the patch printed a 34-cycle gap in each of the four lanes, lane 1
among them. No proof
was attempted, because the mutant is not equivalent. The check depends on
the result pipeline holding the second row in one of the 16 passes. A change
to the result queue's depth or to the sweep can take the case out of that
state, and the check would then pass on the mutant as well.

Mutants 24 and 90: a proof and a timing case
============================================

Run mutants-4 left two survivors in the frame unit that we judged equivalent
by reasoning alone. This run checks both again on the RTL of ``4cebea4``,
whose frame unit differs from that of ``1e6dc4b`` only in the write limit's
``refill_caught_up`` term, so mutant 24's line is now 874. Mutant 24 is
proved equivalent. Mutant 90 is not: it changes the cycle in which a result
leaves, though never a result, and the ``wide`` run now fails on it.

Mutant 24: proved
-----------------

``scripts/formal_frame_mutant.sh oldest_entered`` (``make
formal-oldest-entered``) follows the key entry proof of run mutants-3. It
checks that ``ROW_BITS`` is 12, that ``guard`` and ``row_number`` are
``ROW_BITS`` wide, and that ``$signed(guard - row_number) >= 0`` stands once
in the RTL, in ``oldest_entered``. In a copy it replaces that operand with
``(guard - row_number) & ~ROW_BITS'(16)``, the same 12 bits with bit 4 at 0,
which is the mutant on pin A of Yosys's ``$ge``. The miter that
``formal/frame_miter.py`` writes from the RTL starts both units from zeros
with every input shared, and asserts all 37 outputs and all 107 registers
equal in every cycle. These assertions are also the induction's only lemmas.
The script fails unless sby ends in PASS and every assertion line kept its
check cell::

  SBY 16:42:20 [frame_mutant] engine_0.induction: ##   0:07:47  Temporal induction successful.
  SBY 16:42:20 [frame_mutant] summary: successful proof by k-induction.
  SBY 16:42:20 [frame_mutant] DONE (PASS, rc=0)
  FORMAL PASS

The proof took 7 min 54 s on one core, and 7 min 2 s when ``make
formal-oldest-entered`` ran it again on the final script, which took
10 min 5 s with its planted change. That change
(``tests/cases/oldest_entered_sign_bit.patch``) holds bit 11, the sign bit,
at 0 instead. It fails in the induction step after 3 min 46 s (3 min 2 s in
the second run), on ``ring_oldest`` and ``ring_oldest_n``::

  SBY 16:50:10 [frame_mutant] summary:   failed assertion frame_miter._witness_.check_9501 at frame_miter.sv:391.5-391.55
  SBY 16:50:10 [frame_mutant] DONE (UNKNOWN, rc=4)
  FORMAL FAIL: sby ended with 4

Mutant 90: a result one cycle early
-----------------------------------

As in mutants-4, the mutant was applied by hand to the close probe alone:
``(i != K && !start_reach_valid)`` in place of ``!start_reach_valid``. The
copy also printed every cycle in which the mutated term differed from the
RTL's. The term differs while the start is UNBOUNDED or above ``c`` and the
close probe lies past ``lo``'s reach but not past that of ``s``. It can only
change a settle where the four probes before it step, so ``e - (lo & ~1)``
must be 507 exactly. We found one way to reach that. In the first cycle of a partition's
first row with an UNBOUNDED start, ``lo`` still holds the previous
partition's start, while ``s`` is already the new row. The previous write
limit, ``max(guard, s)``, has let in rows past that old reach. The RTL
counts the fifth look-ahead row as absent, steps four rows and settles in the
next cycle. The mutant counts it as present and settles at the same row in
the first cycle. The end, the flags and every result are the same. The row
finishes a cycle early, and so does its result at the port.

The case needs the end window to hold five rows past ``e`` in that cycle.
Under steady traffic it held only two to four, so the new case ends the old
partition with a peer group of 8 rows, during which the end stands still and
the window fills. ``125 PRECEDING AND CURRENT ROW`` on keys in fours from
an even row gives the last rows a frame of 508 rows, and the next partition
is ``UNBOUNDED PRECEDING AND CURRENT ROW`` on keys in fours. The copy
printed, for example::

  17154.395 ns: ... u_lane0.u_frame term differs: busy 1 e 2883 lo 2376 s 2884 c 2884 ahead 8 step 1111 ...

At the port, in the first trial of the case, with ``out_ready`` high::

  RTL:    cycle 2066 result 1483 ... cycle 2068 result 1484 ... cycle 2069 result 1485
  mutant: cycle 2066 result 1483 ... cycle 2067 result 1484 ... cycle 2068 result 1485

``wide`` now runs the case twice on all four lanes. It checks, besides every
result, that the new partition's first result leaves at least two cycles
after the one before it (specification, Frame pointers). With the mutant
applied, 6 of the 8 lane passes settle early and the run stops at the first::

  BENCH FAIL: wide: lane 0 row 2884: result taken 1 cycle after the one before, expected 2 or more

Results
-------

The bench runs are single-thread Verilator builds of ``design.json``'s files
at ``+period_ns=1.111``, seed 1, and the proofs ran on one core.

================================= ==================== ======================
check                             before (mutants-4)   this run
================================= ==================== ======================
``wide`` on the RTL               86,584 rows,         92,394 rows,
                                  69,903 cycles, pass  71,739 cycles, pass
``wide``, mutant 90 in the copy   pass                 fails at lane 0 row
                                                       2884
mutant 24                         undecided            proved, 7 min 2 s to
                                                       7 min 54 s
planted sign bit for mutant 24    not run              fails, 3 min 2 s to
                                                       3 min 46 s
================================= ==================== ======================

``wide`` took 1.03 s of wall time against 1.07 s before. The other ten runs
of ``design.json`` without ``rate_misses`` passed on the RTL with the new
testbench. With the gap check changed to print instead of fail, the mutant's
``wide`` run checked every result and printed BENCH PASS. The mutant
therefore changes timing alone.

Not run
-------

Sign-off's mutant check was not run, nor its mutated netlist, so mutant 90
was applied by hand and only to ``i = K``, as run mutants-4 read the draw.
The proof for mutant 90 was not attempted: a miter with every register equal
is false in a reachable state, and its counterexample lies some 500 cycles
deep. That the mutant changes no result is shown by the runs above, not by a
proof. The gap check holds only while the end window is full at that row.
A change to the refill can take the case out of that state, and the check
would then pass on the mutant as well. The planted sign bit of mutant 24 was
not run on the bench. ``make formal-oldest-entered`` is not part of CI.

Mutants 22 and 1: a lane floor in the rates run and a proof for the top key entry
==================================================================================

CI's mutant check at ``62c8793`` (RTL of ``53cc1c2``) caught 28 of 30 mutants
of group "all" and 20 of 20 of group "control". The two survivors were:

====== ======= ================================================================
number group   mutation (sign-off's own words)
====== ======= ================================================================
22     all     ``rtl/wfe_lane_frame.sv:1120: u_lane2.u_frame.s[0] inverted in
               's - b', in the logic of u_lane2.u_frame.background_start``
1      all     ``rtl/wfe_lane_frame.sv:563: bit 0 of a constant inverted in
               '5'(j) + advance', in the logic of u_lane2.u_frame.window_key_n``
====== ======= ================================================================

Mutant 22: a lane floor per segment
-----------------------------------

Mutant 22 starts a partition's first background rebuild too early when the
start sits on an odd row (``runs/mutants_2.rst``). Every result stays right
and only lane 2 slows down, so the block's figure stays above 2.6 and the
lane's above 0.65. With the mutant on, the ``rates`` run printed::

  LANE 2 rate 0.753 rows per cycle
  RATE frames of 512 rows from odd rows             3.659 rows per cycle

against 0.964 and 3.857 without it. The 64 and 24-row frames from odd rows
fell from 0.890 to 0.855 and from 0.802 to 0.748 in lane 2.

The ``rates`` run now holds each lane to a floor in every segment, and the
floors stand in the specification's rate table. We ran the run at ``fef2751``
with seeds 1 to 5. Every segment gave the same lane rate in all four lanes and
at all five seeds, to three decimals, so we took the measured rate less 2%,
rounded down. The smallest loss of the mutant (3.9%, 64 rows from odd rows)
lies well above that margin. The run also checks that every floor names a
segment that ran, and that every segment has a floor.

The planted fault ``tests/cases/late_background_rebuild.patch`` applies the
mutant by hand in all four lanes. The bench built with it fails the run::

  BENCH FAIL: rates: 12 lane rates below their floor: frames of 64 rows from
  odd rows, lane 0 at 0.855 (floor 0.872); ... frames of 512 rows from odd
  rows, lane 2 at 0.753 (floor 0.944); ... frames of 24 rows from odd rows,
  lane 3 at 0.748 (floor 0.785);

Without it the run passes with the same rates and the same 52,594 cycles as
before.

Mutant 1: the top key entry, proved equivalent
----------------------------------------------

In the mutant, key entry 15 of the end window is written whenever the end
pointer steps one row, and the RTL holds it then. Nothing shifts into entry
15 on such a step, so the mutant writes all ones into the key. The entry lies
beyond the rows ahead after that step (Compass-WFE specification, Frame pointers),
and no bench run can show the difference. Sign-off's own proof does not decide
it within its minute.

``scripts/formal_key_entry.sh`` (``make formal``) proves it. It copies
``rtl/wfe_lane_frame.sv``, changes the enable of entry 15 as the mutant does,
and runs SymbiYosys on a miter that ``formal/top_key_entry_miter.py`` writes
from the RTL's ports and registers. Both units start from zeros and share
every input, reset included, in every cycle. The miter asserts, in every
cycle:

- every output of the two units equal,
- every register equal except the end window's keys (97 variables and arrays),
- the keys equal in entries 0 to ``7 + ahead``, and
- ``ahead`` plus the rows on their way at most 8, with no read of 3 rows.

The last three are the induction's own lemmas and are proved with the first.
The script fails unless sby ends in PASS and every assertion line of the miter
kept its check cell. ``make formal`` printed::

  SBY [top_key_entry] engine_0.basecase: Status returned by engine for basecase: pass
  SBY [top_key_entry] engine_0.induction: ##   0:08:19  Temporal induction successful.
  SBY [top_key_entry] summary: successful proof by k-induction.
  SBY [top_key_entry] DONE (PASS, rc=0)
  FORMAL PASS

The induction step took 8 to 10 minutes of Yices on one core in our two runs.

The planted change ``tests/cases/top_key_entry_never_written.patch`` never
writes entry 15. The check fails on it in about 1.5 minutes, in its induction
step at the lemma on the keys (sby's UNKNOWN, with no trace in the two-cycle
base case)::

  SBY [top_key_entry] summary:   failed assertion top_key_entry_miter._witness_.check_8533 at top_key_entry_miter.sv:394.48-394.102
  SBY [top_key_entry] DONE (UNKNOWN, rc=4)
  FORMAL FAIL: sby ended with 4

That change is a real fault. With it in the RTL, four bench runs give wrong
results, for example::

  BENCH FAIL: workload: lane 2 row 123 (partition 0, rows 0..-1, key -13739): got index 123
  agg 0xffff898f47f6 ... expected index 123 agg 0xffff843743ca

A first attempt compared the two units' outputs alone with ABC's PDR. After
about 20 minutes it was still at its frame 5 and was stopped.

Results
-------

We ran CI's ``passing_copy`` by hand, with ``-j 3`` instead of 4 (the figures
do not depend on it).

=============================== ================ ================
figure                          ``62c8793``      this run
=============================== ================ ================
group "all" caught              28 of 30         29 of 30
group "control" caught          20 of 20         20 of 20
coverage, lines and branches    100%, 99.8%      100%, 99.826%
``rates`` run                   52,594 cycles    52,594 cycles
=============================== ================ ================

Sign-off reported::

  PASS  bench        15 of 15 items passed, 96 s
  PASS  coverage     3 of 3 items passed, 127 s
  PASS  mutants      2 of 2 items passed, 588 s
        note: survivor 1 (all): rtl/wfe_lane_frame.sv:563: bit 0 of a constant inverted in '5'(j) + advance', ...
  all 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Mutant 22 is now caught by ``rates``. Mutant 1 still counts as a survivor in
``mutants/mutants.csv``, because sign-off knows nothing of ``make formal``.
The sign-off configuration has no entry that marks one mutant as proved.
``[[mutants.keep]]`` only keeps a whole module free of mutants, so we added no
entry. Every bench run gave the same results checked and cycles as the
testbench before this change, and ``rates`` gave the same rates.

What was not run
----------------

At ``fef2751`` the bench fails its ``resets`` and ``reset_sweep`` runs with
the testbench as it was before these changes::

  BENCH FAIL: resets: lane 0 shows in_ready 1 out_valid 1 while the core is in reset

The lane's new reset register holds its ports one cycle longer, and the
testbench does not yet allow for it. With a failing run, sign-off's coverage
and mutant checks stop at once. So the results above come from a copy of the
checkout with ``rtl/wfe.sv`` and ``rtl/wfe_lane.sv`` taken from ``e9a7d32``,
which is the RTL of ``53cc1c2`` with the testbench of this change. The frame
unit is the same in both. The mutant check has not run on ``fef2751`` itself.

The proof covers the frame unit alone with every input free, which includes
inputs that the lane never gives it. It starts from zeros, as sign-off's own
proofs do, not from any state. The planted change fails the check through the
induction step, since its counterexample needs more cycles than the base case
unrolls. A bounded search over the outputs alone was stopped in its fifth cycle
after about 3 minutes there, so the fault was shown by the bench instead.

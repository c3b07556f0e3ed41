Peer-group frames that end at the reach (peer-reach-1)
======================================================

Four peer-group frames ran below 2.6 rows per cycle with every result right:
``254 PRECEDING AND CURRENT ROW`` on key pairs, ``169 PRECEDING AND CURRENT
ROW`` on keys in threes, ``CURRENT ROW AND 125 FOLLOWING`` on keys in fours,
and the listed miss ``127 PRECEDING AND CURRENT ROW`` on keys in fours.

Cause
-----

``lo`` is registered from ``lo_now``, which is formed from the registered
start, so ``lo`` takes a moved start one cycle after ``s`` does and two cycles
after the start's decision. The write limit ``ring_oldest`` is registered from
the same value and lags the same way. On keys in groups the start moves at
every new key. A frame that ends within a few rows of the reach then waits for
``lo`` before the end may see the row that stops it. In 254 PRECEDING on pairs
the first row of a pair took three cycles, so a pair took four. In CURRENT ROW
AND 125 FOLLOWING the reach does not bind, and the wait sits in the write
limit instead. The next group's rows can be written only once ``ring_oldest``
has taken the moved start, and the end window then waits for their write and
read. That case was not traced cycle by cycle. The two changes of the write
limit below took it from 2.389 to 2.515 (``lo`` from the row) and then to
2.665 (the load at entering).

Fix
---

- The end's reach test also counts a probe row as present when it lies within
  the reach of ``s``, as long as the start is bounded and ``s <= c``. Such an
  ``s`` never lies above the rule's ``lo``, which is ``min(max(s, f), c)`` of
  the settled start. The gap ``e - (s & ~1)`` is formed beside the one from
  ``lo`` and the two compares are ANDed, so the end decision gains one gate.
  The new path from ``s`` through the reach test is as deep as the one from
  ``lo`` plus that gate, and the start loop's paths are unchanged.
- The end may settle at the reach of ``s`` when that start is final (settled,
  a peer's repeated start, or equal to ``c``) and lies between the floor and
  ``c``, since ``s`` is then the rule's ``lo``. The row after that reach must
  have been taken at the port, as for ``lo``.
- A CURRENT ROW start on a new key and a FOLLOWING start with an offset above
  0 settle at or after ``c``, so ``lo`` is ``c`` for such a row from its first
  cycle. The flag that says so (``start_from_row``) is set as the row enters,
  from the configuration and the start-threshold compare that the lane
  already makes. A PRECEDING end is left out, because its end can still read
  rows below ``c`` from the ring.
- Such a row also loads ``ring_oldest`` with its own number as it enters, when
  both ``guard`` and ``b`` lie at or above it. The guard's next value is ``b``,
  the rebuild's first row (at or above ``b``) or the guard itself, so the
  limit is the one that ``ring_oldest_now`` gives a cycle later.

The input may overwrite row ``r`` only once the write limit lies past ``r``.
The limit changes only for a row whose start settles at or after ``c``, and
then only in time: it takes ``c`` as the row enters or in the row's first
cycle, where it took ``c`` once the start had got there. The rows below ``c``
that the start still passes are read from the front stack, a rebuild's rows
lie at or above the guard, whose branch of the limit is kept, and a PRECEDING
end, which may still read rows below ``c``, is left out. The end never passes
a row past the rule's reach, because each bound that it uses (``lo``, ``s`` or
``c``) lies at or below the rule's ``lo``. The frame rule is therefore the
same, and the scoreboard found every result right.

Runs
----

The testbench was built with Verilator from the parent ``1db796e`` with the
new testbench (before) and from ``c29e36e`` (after), and run with
``+period_ns=1.111``. The rates run gains the three segments from even and odd
rows, and ``127 PRECEDING AND CURRENT ROW, keys in fours`` moves to it from
``rate_misses``. Block rates, with the lowest lane in brackets:

=============================================== =============== ===============
segment, 6,000-row partitions                   before          after
=============================================== =============== ===============
254 PRECEDING AND CURRENT ROW, pairs, even      1.992 (0.498)   2.621 (0.655)
254 PRECEDING AND CURRENT ROW, pairs, odd       3.889 (0.972)   3.889 (0.972)
169 PRECEDING AND CURRENT ROW, threes, even     2.393 (0.598)   2.979 (0.745)
169 PRECEDING AND CURRENT ROW, threes, odd      2.353 (0.588)   2.973 (0.743)
CURRENT ROW AND 125 FOLLOWING, fours, even      2.389 (0.597)   2.665 (0.666)
CURRENT ROW AND 125 FOLLOWING, fours, odd       2.378 (0.594)   2.665 (0.666)
127 PRECEDING AND CURRENT ROW, fours            2.594 (0.649)   3.176 (0.794)
=============================================== =============== ===============

The 254 PRECEDING segment from an odd row meets the requirement before the
mend too. The other six fail the rates run before it. The new floors are the
lowest lane after the mend, less 2% and rounded down. Before::

    RATE 254 PRECEDING AND CURRENT ROW, key pairs from even rows 1.992 rows per cycle
    BENCH FAIL: rates: 24 lane rates below their floor: 127 PRECEDING AND CURRENT ROW, keys in fours, lane 0 at 0.649 (floor 0.778); ...

After::

    RATE 254 PRECEDING AND CURRENT ROW, key pairs from even rows 2.621 rows per cycle
    rates: 487828 rows in, 487828 results checked, 44 commits, 164583 cycles
    BENCH PASS

The other segments of the rates run are unchanged except ``448 FOLLOWING,
keys 448 by 1 then 56 by 8``, which falls from 2.700 (0.675) to 2.679 (0.670)
against its floor of 0.661. It came with the write limit loaded at entering,
and its cause was not traced. The workload run stays at 3.635.

``rate_misses`` (6,000-row partitions) rises on the frames that reach ahead:

=============================================== ======= =======
segment                                         before  after
=============================================== ======= =======
CURRENT ROW AND 506 FOLLOWING                   1.979   2.652
CURRENT ROW AND 507 FOLLOWING                   1.760   2.256
CURRENT ROW AND 511, 600 and 1000 FOLLOWING     0.723   0.994
100 PRECEDING AND 411 FOLLOWING                 0.879   1.037
300 PRECEDING AND 211 FOLLOWING                 1.326   1.980
400 PRECEDING AND 299 FOLLOWING                 1.326   1.980
448 FOLLOWING, keys 448/56, from odd rows       2.623   2.602
=============================================== ======= =======

The lanes of CURRENT ROW AND 506 FOLLOWING reach 0.663, so it now meets the
requirement but stays in ``rate_misses``. The 448/56 figure moves because the
127 PRECEDING segment no longer runs before it. With that segment still in
place the mend gave 2.626. The frames below the floor and 448 PRECEDING on the
448/56 pattern are unchanged.

Every bench run of ``design.json`` prints BENCH PASS except ``rate_misses``,
which fails as listed. Every result was checked by the scoreboard. The same
binary also passed ``frames``, ``wide``, ``floor_repeats``, ``rates`` and
``commit`` with seeds 3 to 12, and ``resets``, ``reset_sweep`` and
``workload`` with seeds 3 to 5 (59 runs), and the new segments gave the same
rates with every seed. ``scripts/reset_x_check.sh`` printed RESET X PASS and
``scripts/lane_gate_check.sh`` LANE GATE PASS. ``make formal`` proved the
frame unit equal to its copy with the changed top key entry (k-induction in
11 min 36 s), and its planted fault still failed::

    SBY 10:35:50 [top_key_entry] summary: successful proof by k-induction.
    SBY 10:36:59 [top_key_entry] DONE (UNKNOWN, rc=4)

Synthesis and depth
-------------------

``make lane-synth`` of ``1db796e`` gave 43,134 cells and 13,346.3 um2
(``synth_stat.txt``), and of ``c29e36e`` 43,427 cells and 13,367.4 um2, with
one more flip-flop (``start_from_row``). The same logic with one assignment
placed earlier in the file, which slang rejects as a use before declaration,
had given 43,216 cells and 13,357.0 um2. An unwired STA of the netlists at SS
(OpenSTA, the ASAP7 SS libraries, the synthesis SDC, no parasitics and no
repair) gave these worst slacks from ``u_frame.s`` in ps:

================== =========== =========== =============
endpoint           1db796e     c29e36e     earlier order
================== =========== =========== =============
``lo``             61.7        108.5       81.5
``guard``          49.7        49.1        88.2
``back_key``       37.2        29.1        63.0
``front_valid``    64.6        97.0        89.7
``end_done``       111.2       125.4       122.1
``ring_oldest_n``  232.8       73.0        108.6
================== =========== =========== =============

The same logic moves by up to 40 ps between two mappings, so these figures
cannot show a change of one gate. In all three netlists the worst path from
``s`` into ``back_key`` runs through the start loop's slot select and key
compare (30, 32 and 26 cells). The path into ``ring_oldest_n`` now runs
through the late ``entering`` select, as the path into ``lo`` already did, and
keeps at least 73 ps here. No layout was run, so the placed slack of the
paths from ``s`` is not known.

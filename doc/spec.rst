Compass-WFE specification
=========================

Compass-WFE computes RANGE-frame window functions over four independent row
streams. Each lane receives rows sorted by partition and order key, keeps the
most recent rows on chip, finds each row's frame with two pointers and returns
one result per row: an aggregate (SUM, COUNT, MIN or MAX) over the frame and a
LEAD or LAG value. The block is one flat level, ``wfe``, in ASAP7 at 900 MHz
(SS, 0.63 V, 100 C). The chip carries 16 copies, one per query pipeline.

The ports and registers are listed in :doc:`interface`. This document gives the
behaviour that a result must show, then the implementation: memories, clocks,
resets, floorplan and the budgets behind them.

Rows and partitions
-------------------

Each lane numbers its accepted rows 0, 1, 2 and so on from the end of the core
reset. The number is internal, but its parity matters for the capacity rule
below, because rows are stored in pairs.

A row starts a new partition when it is the first row after the core reset,
when its ``flags[0]`` (first row) is set, or when the previous row had
``flags[1]`` (last row) set. A row is the last of its partition when its
``flags[1]`` is set or when the next row starts a partition. Without
``flags[1]`` the lane learns that a partition has ended only when the next row
arrives, so results that depend on it wait. The sort engine should therefore
mark every last row.

Keys are signed 32-bit values and must not decrease within a partition. Values
are signed 32-bit. Within a partition the row indices are expected to be
consecutive: row ``j`` of a partition carries the first row's index plus ``j``,
modulo 2^24. A row that breaks this is an index error (see Results). The result
always carries the expected index.

Frames
------

Each partition uses the configuration that its lane holds when the partition's
first row is accepted. The configuration gives a start mode, an end mode, two
unsigned 32-bit offsets, the aggregate and the offset function.

For the current row ``c`` with key ``k``, in a partition of rows ``p0`` to
``p1``, the thresholds are computed in 34-bit signed arithmetic, so they never
wrap:

================== ======================= =====================
mode               start threshold ``Ts``  end threshold ``Te``
================== ======================= =====================
UNBOUNDED          (first row ``p0``)      (last row ``p1``)
``n`` PRECEDING    ``k - n``               ``k - n``
CURRENT ROW        ``k``                   ``k``
``n`` FOLLOWING    ``k + n``               ``k + n``
================== ======================= =====================

The true frame start ``s`` is the first row of the partition whose key is at
least ``Ts`` (``p1 + 1`` if there is none). The true frame end ``e`` is the last
row of the partition whose key is at most ``Te`` (``p0 - 1`` if there is none).
CURRENT ROW therefore includes every peer, as SQL requires. The frame holds the
rows ``s`` to ``e`` and is empty when ``e < s``.

Ring capacity and wide frames
-----------------------------

A lane stores its rows in a ring of 512 rows kept as 256 pairs. A pair is
overwritten only when both of its older rows have been released, so a row
``r`` can be present only while ``(r | 1) <= lo + 511``, where ``lo`` is the
oldest row still needed. Frames that need more are cut, and their results carry
the wide-frame flag. The rule is exact:

1. Floor. Unless the start is UNBOUNDED, the start is held at or after
   ``f = ((c + 1) | 1) - 511``, so that the next row always fits.
2. ``lo = c`` for an UNBOUNDED start, otherwise ``lo = min(max(s, f), c)``.
3. Reach. ``R`` is the largest row with ``(R | 1) <= lo + 511``, which is
   ``lo + 511`` when that is odd and ``lo + 510`` otherwise.
4. Covered end ``ec = min(e, R)``. If ``e >= R`` and ``R`` is not the last row
   of the partition, the result is wide, even when ``e`` equals ``R``, because
   the lane cannot read the row after ``R`` to close the frame.
5. Covered start ``sc = p0`` for an UNBOUNDED start, otherwise
   ``sc = min(max(s, f), ec + 1)``. If ``sc > p0`` and the row ``sc - 1`` has
   a key of at least ``Ts``, a row of the frame was dropped at the start and
   the result is wide.
6. The result covers rows ``sc`` to ``ec`` and is empty when ``ec < sc``.

Frames whose span from ``lo`` through the row after the frame is at most 510
rows are therefore always exact. An UNBOUNDED start keeps no rows behind the
current row, so running aggregates are exact over partitions of any length.
Examples:

- ``100 PRECEDING AND CURRENT ROW`` on keys 0, 1, 2 and so on is exact.
- ``511 PRECEDING AND CURRENT ROW`` on consecutive keys: for row 600 the true
  start is 89 and the floor is 601 | 1 = 601, minus 511, so 90. The result
  covers rows 90 to 600 and is wide.
- ``CURRENT ROW AND UNBOUNDED FOLLOWING`` on a 2,000-row partition that starts
  at row 0: row 0 has ``lo = 0`` and ``R = 511``. The result covers rows 0 to
  511 and is wide.

Aggregates
----------

================ ==============================================================
aggregate        result over the covered rows, in ``agg[47:0]``
================ ==============================================================
SUM              two's-complement sum. If the exact sum lies outside the signed
                 48-bit range, the low 48 bits are returned and the overflow
                 flag is set.
COUNT            number of covered rows, unsigned.
MIN, MAX         smallest or largest value, sign-extended to 48 bits.
================ ==============================================================

An empty frame gives 0 for every aggregate and sets the empty flag. The lane
keeps sums at 56 bits inside, so the overflow flag reflects the exact sum of
partitions up to 2^24 rows.

LEAD and LAG
------------

``LAG n`` returns the value of row ``c - n`` and ``LEAD n`` the value of row
``c + n``, for ``n`` from 0 to 127. When that row lies outside the current
row's partition the value is 0 and the outside flag is set. ``n = 0`` returns
the current row's own value.

Results
-------

Each lane returns exactly one result per accepted row, in row order.

======== ======================================================================
flag bit meaning
======== ======================================================================
0        first row of its partition
1        last row of its partition
2        wide frame: the result covers fewer rows than the frame (see above)
3        LEAD or LAG row outside the partition
4        SUM overflow
5        index error: the row's index was not the expected one
6        empty frame
7        reserved, 0
======== ======================================================================

Every result with flag 2, 4 or 5 also sets the lane's sticky bit of that kind
in the EVENT register.

Configuration
-------------

Software writes the staging registers over APB and then writes COMMIT. The
whole set crosses to the core clock as held data with one synchronised toggle,
lands in a core copy at the west end and travels east through one register
stage per lane. Each lane keeps two configuration slots. A partition takes the
newest set that its lane holds when its first row is accepted, and its entry in
the boundary queue names the slot, so rows that are still draining keep their
own set. A lane does not accept rows (``inK_ready`` low) until it holds a set.
While both slots are in use, a newer set waits in the lane's pipeline register
until the older partition has drained.

After the core reset ends, the core copy asks for the committed set again, and
the register file sends it. After the APB reset ends, the register file holds
its reset values and sends them as if they had been committed, so the lanes
and the registers always agree.

Resets
------

Each clock domain has its own reset. Both the assertion and the release are
synchronised to the domain's clock with two flip-flops, so the ports change
only on clock edges and a neighbour never sees a partial transfer. Clocks must
run while a reset is asserted.

================ =============================================================
event            behaviour
================ =============================================================
``rst_n`` low    Two ``clk`` edges after ``rst_n`` falls, every core register
                 is cleared: rows and results in flight are discarded,
                 ``inK_ready`` and ``outK_valid`` go low. A transfer that
                 completes before that edge is part of the old run.
``rst_n`` high   Two ``clk`` edges after ``rst_n`` rises the core leaves reset,
                 requests the configuration and raises ``inK_ready`` once the
                 lane holds it. The APB registers, including EVENT, keep their
                 contents.
``presetn`` low  Two ``pclk`` edges after ``presetn`` falls, the register file
                 is cleared and ``pready`` goes low. The lanes keep running
                 with the sets they hold.
``presetn`` high The registers hold their reset values and the register file
                 sends them to the core as one commit.
================ =============================================================

The minimum reset length is 4 cycles of the domain's clock: two to pass the
synchroniser and two more for the registers that the reset clears and for the
crossings that it must restart. Both resets may be asserted together in any
order.

In ``test_mode`` the synchronisers are bypassed, so the reset ports act on the
registers directly during scan test.

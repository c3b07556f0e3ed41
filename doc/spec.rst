Compass-WFE specification
=========================

Compass-WFE computes RANGE-frame window functions over four independent row
streams. Each lane receives rows sorted by partition and order key, keeps the
most recent rows on chip, finds each row's frame with two pointers and returns
one result per row: an aggregate (SUM, COUNT, MIN or MAX) over the frame and a
LEAD or LAG value. The block, ``wfe``, is built in ASAP7 at 900 MHz (SS,
0.63 V, 100 C) in two levels: one lane layout, hardened as ``wfe_lane``,
placed four times by the top beside its own logic at the west end. The chip
carries 16 copies, one per query pipeline.

The ports and registers are listed in the Compass-WFE interface document, and
the Compass-WFE integration notes cover clocks, resets, scan and hand-off
views. This document first gives the behaviour that a result must show, then
the implementation: the lane as built, its memories, throughput, size, timing,
floorplan and power grid.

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

Each partition uses the configuration set that its lane holds at the ``clk``
edge where the handshake of the partition's first row completes. The set gives
a start mode, an end mode, two unsigned 32-bit offsets, the aggregate and the
offset function.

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

A lane stores its rows in a ring of 512 rows kept as 256 pairs. The rows that
a result may cover follow a rule that takes the ring as holding the pairs from
``lo``, the oldest row still needed, so a row ``r`` counts as present only
while ``(r | 1) <= lo + 511``. Frames that need more are cut, or for an
UNBOUNDED start stretched, and their results carry the wide-frame flag. The
lane's ring can in fact run further ahead (see Frame pointers), but the end
pointer reads no row past this reach, so a result does not depend on timing.
The rule is exact:

1. Floor. The floor ``f = ((c + 1) | 1) - 511`` is the oldest row that the ring
   can keep, so that the next row always fits. Unless the start is UNBOUNDED,
   the start is held at or after ``f``. For an UNBOUNDED start the end is held
   at or after ``f - 1`` instead.
2. ``lo = c`` for an UNBOUNDED start, otherwise ``lo = min(max(s, f), c)``.
3. Reach. ``R`` is the largest row with ``(R | 1) <= lo + 511``, which is
   ``lo + 511`` when that is odd and ``lo + 510`` otherwise.
4. Covered end ``ec = min(e, R)``. If ``e >= R`` and ``R`` is not the last row
   of the partition, the result is wide, even when ``e`` equals ``R``, because
   the row after ``R``, which would close the frame, lies outside the reach.
   For an UNBOUNDED start with ``e < f - 1``, ``ec = f - 1`` instead, and the
   result is wide because it covers rows past the frame's end.
5. Covered start ``sc = p0`` for an UNBOUNDED start, otherwise
   ``sc = max(s, f)``. If ``sc > p0`` and the row ``sc - 1`` has a key of at
   least ``Ts``, rows from the frame's start were dropped and the result is
   wide.
6. The result covers rows ``sc`` to ``ec`` and is empty when ``ec < sc``.

In practice a frame of up to 510 rows is always exact. A frame of 511 rows is
exact only when ``lo`` is even, and one of 512 rows only when it also ends on
the partition's last row, so the lane falls two rows short of the plan's 512.
An UNBOUNDED start needs no row behind the current row except those after a
PRECEDING end, so a running aggregate is exact over a partition of any length
while its end lies at most 510 rows behind the current row. Examples:

- ``100 PRECEDING AND CURRENT ROW`` on keys 0, 1, 2 and so on is exact.
- ``511 PRECEDING AND CURRENT ROW`` on consecutive keys: for row 600 the true
  start is 89 and the floor is 601 | 1 = 601, minus 511, so 90. The result
  covers rows 90 to 600 and is wide.
- ``CURRENT ROW AND UNBOUNDED FOLLOWING`` on a 2,000-row partition that starts
  at row 0: row 0 has ``lo = 0`` and ``R = 511``. The result covers rows 0 to
  511 and is wide.
- ``520 PRECEDING AND 505 PRECEDING`` on a partition that starts at row 0
  with every key twice, so row ``r`` has key ``1000 + r / 2`` rounded down.
  Row 511 has key 1255, so ``Ts = 735`` and ``Te = 750``. No row has a key of
  at most 750, so ``e = -1``, while ``s = 0`` and ``f = 2``. The result covers
  no rows and is wide. So is every later result, including those up to row
  1009, whose frames hold no row at all.
- ``UNBOUNDED PRECEDING AND 600 PRECEDING`` on keys 0, 1, 2 and so on, from
  row 0. Row 700 has ``Te = 100``, so ``e = 100``, and the floor is
  701 - 511 = 190. The end lies below ``f - 1 = 189``, so the result covers
  rows 0 to 189 and is wide. Rows 0 to 510 are exact, and every later result
  is wide, including those of rows 511 to 599, whose frames hold no row but
  whose results cover rows 0 to ``f - 1``.

With a bounded start, a frame that ends below the floor is always empty, and
it is wide whenever its start lies below the floor, even when no row has a key
between ``Ts`` and ``Te``. The lane cannot tell these cases apart, because the
row that would decide it, the last one with a key of at most ``Te``, can lie
any number of rows behind the ring.

An UNBOUNDED start cannot be kept exact once its end lies below ``f - 1``. Its
result is the aggregate of the rows up to ``e``, and the rows between ``e`` and
the current row are more than the ring holds, so the lane would have to keep a
running aggregate for each of them. It takes every row into the running
aggregate instead before the ring drops it, which needs no storage, and flags
the result. The lane finds these results by the key of row ``f - 1``, which
then lies above ``Te``. Once the end catches up with the floor, the results are
exact again.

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
2        wide frame: the ring may have cut rows from the frame or, for an
         UNBOUNDED start, added rows past its end (see above)
3        LEAD or LAG row outside the partition
4        SUM overflow
5        index error: the row's index was not the expected one
6        empty frame
7        reserved, 0
======== ======================================================================

Every result with flag 2, 4 or 5 also sets the lane's sticky bit of that kind
in the EVENT register. The bit is set as the result enters the lane's output
buffer, before it is taken at ``outK``, so a clear written while the result
waits there clears it.

Configuration
-------------

Software writes the staging registers over APB and then writes COMMIT
(CONTROL bit 0). The whole set crosses to the core clock as held data with one
synchronised toggle, lands in a core copy at the west end and travels east
through one register stage per lane. We call one such transfer a send. A send
starts after a COMMIT, once after the APB reset, and in answer to the core's
request after a core reset. CONTROL bit 0 reads 1 while any send is in flight
or waiting to start. A COMMIT written meanwhile waits with ``pready`` low until
no send is in flight or waiting, that is until the core has acknowledged
them.

Each lane keeps two configuration slots. A partition binds the set that its
lane holds at the ``clk`` edge where its first row's handshake completes, and
its entry in the boundary queue names the slot, so rows that are still draining
keep their own set. A new set goes into the slot that does not hold the lane's
newest set. It waits in the lane's hop register while a partition in flight, or
a row still in the lane's input buffer, uses that slot, and a later set that
arrives meanwhile replaces it. A partition is in flight from its first row's
acceptance until its last result enters the lane's output buffer. A lane does not accept rows (``inK_ready`` low)
until it holds a set.

When no other send is in flight, a set committed by a COMMIT access reaches
every lane within 3 ``pclk`` plus 8 ``clk`` cycles after the access completes
(38.9 ns at the functional clocks). A partition whose first row is accepted
before the COMMIT transfer starts uses an older set. One accepted after that
bound uses the new set, unless the slot rule above holds the set back. In
between the order is free, and a partition uses either set as a whole.

After the core reset ends, the core copy asks for the committed set again, and
the register file sends it. After the APB reset ends, the register file holds
its reset values and sends them as if they had been committed, so the lanes
and the registers agree again. Before them a lane may receive one extra set
equal to the last one sent, because the APB reset returns the send toggle to
its reset value and the core may take that as a new send. The order of the two
is fixed and their timing is free, but the reset values reach every lane
within 5 ``pclk`` plus 8 ``clk`` cycles after ``presetn`` rises. A commit that
has not reached the lanes when ``presetn`` falls may be lost.

Lane status (STATUS busy and holds a set) and events reach the ``pclk`` side
within 12 ``pclk`` cycles. Events are held in the core until the ``pclk`` side
acknowledges them through a toggle handshake, so two events of one lane in
quick succession both set their bits. EVENT bits are sticky, and a new event
wins over a clear in the same cycle.

Resets
------

Each clock domain has its own reset. Both the assertion and the release pass a
two-flop synchroniser on the domain's clock, so the ports change only on clock
edges and a neighbour never sees a partial transfer. Clocks must run while a
reset is asserted.

The synchronised ``clk`` level is made at the west end, where it resets the
top's own ``clk`` registers (the core side of the configuration and status
crossings). Each lane registers that level once more at its ``rst`` pin, so
that the long wire from the west end is one plain register-to-register path
before the level fans out in the lane. Every lane register, the enable of the
lane clock gate and the gating of the lane's ports take this lane level, so a
lane enters and leaves reset exactly one ``clk`` cycle after the west end, and
its ports are gated exactly while its registers are held.

Edges are counted from the port change, so edge 1 is the first ``clk`` edge
after ``rst_n`` falls or rises. When ``rst_n`` falls:

====== =======================================================================
edge   behaviour
====== =======================================================================
1, 2   The west level rises on edge 2. Both lane handshakes run as usual.
3      The core sides of the crossings are cleared, and the lane level rises.
       A transfer on this edge still completes, and ``inK_ready`` and
       ``outK_valid`` drop after it.
4      The lane registers are cleared, and rows and results in flight are
       discarded. No row or result is transferred from here until the lane
       runs again.
====== =======================================================================

A transfer that completes on edge 1, 2 or 3 belongs to the old run. A row taken
then is discarded without a result, and a result taken then is valid. The APB
registers, including EVENT, keep their contents, but events that have not yet
reached the ``pclk`` side are dropped with the core side of the status crossing
on edge 3. Events take up to 12 ``pclk`` cycles to cross, so the EVENT bit of
a result taken less than 12 ``pclk`` cycles before ``rst_n`` falls, or on edges
1 to 3, may stay unset.

When ``rst_n`` rises:

====== =======================================================================
edge   behaviour
====== =======================================================================
2      The west level falls.
3      The lane level falls, and the core asks for the committed set (see
       Configuration). The lane registers still take their reset values on
       this edge.
4      The lanes run. ``inK_ready`` is low, because no lane holds a set yet,
       and ``outK_valid`` is low. A row offered now waits.
====== =======================================================================

Each lane raises ``inK_ready`` once the resent set has reached it. The
request takes up to 3 ``clk`` cycles to rise and 3 ``pclk`` cycles to start
the send, one ``pclk`` cycle more if a send dropped in the reset has to be
acknowledged first. The set then needs 10 ``clk`` cycles, one of them for the
synchroniser's phase, to be held by lane 3 and raise its ``inK_ready``. Every
lane therefore holds the committed set again, and raises ``inK_ready``,
within 5 ``pclk`` plus 16 ``clk`` cycles after ``rst_n`` rises. The set
cannot reach a lane that is still in reset. The core side of the configuration
crossing leaves reset one cycle before the lanes, but the first set that it
passes on is captured on edge 3 and enters lane 0's hop register on edge 4,
after the lane level has fallen, and lane K on edge 4 + K. On assertion, a set
that leaves the core side on edge 2 enters lane 0 on edge 3 and is cleared with
the lane on edge 4, and the lanes east of it see it only in reset. No lane
keeps a set from before the reset, and the request brings the committed set to
all of them.

``presetn`` behaves like ``rst_n`` without the lane stage. The APB level rises
on the second ``pclk`` edge after ``presetn`` falls, ``pready`` drops with it,
and the register file is cleared on the third edge. The level falls two
``pclk`` edges after ``presetn`` rises. The registers then hold their reset
values, and the register file sends them to the core (see Configuration). The
lanes keep running with the sets they hold.

Each reset must be low across at least 4 rising edges of its domain's clock:
two to pass the synchroniser and two more for the registers that the reset
clears and for the crossings that it must restart. The lane stage delays the
rise and the fall of the lane level by the same edge, so a lane is held for as
many edges as ``rst_n`` is low and the minimum stays at 4. What grows is the
time until the lanes run again, from the third edge after ``rst_n`` rises to
the fourth. Either reset may be asserted alone, and both may be asserted
together in any order.

At power-up both resets must be asserted. The send toggle of the configuration
crossing has no defined value until the APB reset clears it on its third
``pclk`` edge, and the held set has none until the first send. The toggle's
change at that edge takes up to 4 ``clk`` edges to reach the core copy, which
must still be in reset to drop it. ``rst_n`` must therefore stay low until
``presetn`` has been low across 3 ``pclk`` edges and 2 more ``clk`` edges have
passed. The core copy takes the west level, and a set that it passes on after
its reset reaches the lanes only after theirs, so the lane stage leaves this
rule as it was. At the functional clocks it holds when ``rst_n`` stays low
until ``presetn`` has been low across 4 ``pclk`` edges.

In ``test_mode`` the synchronisers are bypassed, so the reset ports drive the
west levels directly during scan test. Each lane level still follows one
``clk`` edge later.

Lane as built
-------------

A lane is a pipeline from the row port to the result port, with its six
memories beside it. Rows enter the input unit, which writes them in pairs into
three copies of the row buffer. The current-row reader streams them back in
order and computes each row's thresholds. The frame stage moves the two
pointers for one row at a time, and the result pipeline combines the partial
aggregates, attaches LEAD or LAG and leaves through a small output buffer.

The aggregate over a frame is split into three parts. Take ``64 PRECEDING AND
CURRENT ROW`` on consecutive keys at row 1000, whose frame is rows 936 to 1000.
The front stack might hold rows 936 to 970 as suffix aggregates, so its entry
for row 936 is the aggregate of 936 to 970. Rows 971 to 990 might form the
middle segment, being rebuilt into the front-stack macros in the background,
with their aggregate held as one value. Rows 991 to 1000 form the back region,
summed by a running accumulator as the end pointer steps over them. The result
is the combination of the three. When the start pointer has used up the front
stack, the middle segment becomes the new front stack and the back region the
next middle segment. Behind a front stack that drains slowly, a second middle
segment can follow the first (see Frame pointers).

ASAP7 flip-flops have only an inverted output. While the units kept their
boundaries in synthesis, a register that drove a unit's port took an
inverter there, so such registers hold the inverted value wherever that
saved the inverter, and the RTL inverts it back at the port. The lane is now
synthesised flat but for its aggregate operators (run flat-lane-1), where
synthesis folds the inversion either way, and the inverted registers stay as
they are. Outside the frame stage these are the boundary
queue's row numbers and indices and its free bits (the inverse of
``part_valid``), the current-row record except the floor, both configuration
slots, the back and middle values, and the front stack's word and head
counters. A register stays upright where the inversion would only move to its
input, as in the configuration hop, whose data comes straight from a port, or
where the logic in front of it grew by more than the inverters saved, as for
the floor and the input's pair register (run port-inverters-1).

Input
~~~~~

The input unit has a two-entry skid buffer with a registered ready, so
``inK_ready`` comes from a register. The slot of the lane's newest set is
stored with every row as it is taken at the port. Rows are numbered in 12 bits
in arrival order. Every two rows that the lane compares lie within a frame's
512 rows behind the current row, the 511 rows that the input may write ahead
of it (see Frame pointers) and the few rows in the lane's queues, about 1,040
in all. That is far inside the 2,048 rows that a signed 12-bit difference
resolves. The 127 rows that LEAD holds back lie within the first of these.

An even row waits in the pair register. The odd row after it completes the
word, and one write stores both rows in all three copies of the row buffer. An
even row whose partner is not accepted in the next cycle is written alone, and
the word is written again when the partner comes. A word may be overwritten
only while ``(next_row | 1) - k <= 511``, where ``k``, the oldest row that the
ring must keep, comes back from the frame stage (see Frame pointers).

Partition boundaries go into a 10-entry queue, one entry per partition in
flight: first row number, first index, configuration slot and last row. Every
accepted row writes its number into its partition's last row, and readers use
that field only once the partition's end is known. The end is known for every
entry but the partition that the input is still filling, and for that one as
soon as its last row has come or a ``flags[0]`` row waits in the skid buffer,
so it needs no bit of its own. An entry lives
from the partition's first row to its last result, which is about as many
cycles as the lane's pipeline is long, so one-row partitions at one a cycle
need that many entries. With 10 entries the one-row partitions of the bench
run at 3.077 rows per cycle, 18% above the goal. With 8 they ran at 2.463,
with 9 at 2.767, with 12 at 3.691 and with 16 at the full 4.000 (run size-4).
The queue's pointers wrap at 10.

The index check shifts one error bit per accepted row into a 512-bit
register, the newest row at bit 0. The current-row reader takes a row's bit at
its distance from the newest row, which stays below 512 while the row's ring
place still holds it.

Current row
~~~~~~~~~~~

The current-row reader reads the current copy in row order, a word (two rows)
per read, into an 8-row queue. The queue takes the macro's read data directly,
so it is the register behind the macro. Rows enter it in row order, so it keeps
no row numbers and the head's number is a counter. Row ``r`` goes to entry
``r`` mod 8, so each entry takes one fixed half of the read word and needs no
select. For the row at its head it computes both thresholds in 34 bits, the
floor ``f``, the partition's first row and the row's position in its
partition. The position saturates at 255 in 8 bits, which is enough because
LEAD and LAG only ask whether it is at least ``n``.

Frame pointers
~~~~~~~~~~~~~~

The end pointer works on a window of 16 keys and 16 values: the 8 most recent
rows behind the frame end and 8 look-ahead rows, refilled from the end copy
two rows per read. Each cycle it compares ``KEYS_PER_CYCLE = 4`` look-ahead
keys with ``Te`` and the partition's last row, steps over the rows of the
frame and shifts the keys by the step count, so that every compare reads its
key straight from a register. The values do not shift. Row ``r``'s value sits
in slot ``r mod 16`` from its load until row ``r + 16`` replaces it, and an
even row's value always comes from the low half of the word read. Every row
that the end pointer passes goes to the back aggregate as part of a step
group of four masked values. The back aggregate does not depend on the order
of a group's rows, so group entry ``g`` takes the stepped row whose number is
``g mod 4``, which lies in one of four slots. The keys were held in slots as
well for a time, with every slot compared with both thresholds, but the turn
of those compares into row order lengthened the fast path's decision, and
placement repaired only to -73.9 ps (run size-4).

The end window holds ``ahead`` look-ahead rows in key entries 8 to
``7 + ahead``. A read of the end copy is issued only while ``ahead`` plus the
rows already on their way is 6 or less, so ``ahead`` never passes 8. The
entries from ``8 + ahead`` up hold no row, and no step, result or port depends
on them until a load writes them. Entry ``j`` takes its shift only when
``j + advance < 16``. An entry above that lies beyond the rows ahead after the
step, so whether it is written changes nothing. ``make formal`` proves this
for entry 15 and a step of one row, which sign-off's mutant check leaves
undecided. The frame unit is compared with a copy whose entry 15 is also
written on such a step, from a start of zeros with every input free, by
induction over two cycles (run mutants-3).

The start pointer works on a window of 16 front-stack entries, each a key and a
41-bit suffix aggregate, refilled from the front-stack macros one word of each
(an even and an odd entry) per read, or loaded straight from a rebuild. Row
``r`` sits in slot ``r mod 16`` while it lies less than 16 rows past ``s``,
with a valid bit of its own, and its slot is freed when the start pops it. A
rebuild's entries, which come last row first, therefore go into the window
wherever their rows fall in it, and the refill skips a word whose rows the
window already holds. A read loads only the rows that lay below the refill's
end when it was issued. That end moves up when a middle segment's rebuild is
done, and a word read before the rebuild wrote it still holds old entries,
which a valid slot would then keep. The refill reads at most 8 rows past
``s``, because reading further took the front-stack port from the rebuild and
the workload fell from 3.635 to 3.419 rows per cycle. The next four rows fall
into the four classes ``r mod 4``, so each class reads one of four slots and
compares its key with ``Ts``, and the compares are then put back in row order.
The slots of those four rows are kept as a 16-bit mask that turns with every
pop, so the selects do not wait for a decode of ``s``. Each cycle the start
pointer pops up to 4 entries whose keys lie below ``Ts`` or whose rows lie
behind the floor.

The oldest row still needed, ``lo``, is the start raised to the floor, or the
current row if that is older (the current row for an UNBOUNDED start), as in
the capacity rule. It is registered from the registered start, so it takes a
moved start one cycle after ``s`` does. A rebuild reads the start copy down to
the first row of its region (the guard), and the key of the row just below the
covered start decides the wide flag, so ``lo`` stays at or below the guard
until the start has passed it. While no rebuild runs, the guard follows ``b``
a cycle later. Once a middle segment is ready, the guard moves to the row
after the middle's last row instead, as long as that row lies behind the
current row. The front-stack macros already hold the middle's rows, and a
frame that the floor cuts would otherwise wait at every swap for a word that
those rows held back. The guard is kept behind the current row because the
write limit falls back to ``lo`` once the guard reaches it (see below).

The floor counts from the cycle after the row enters, before the start has
moved. A row whose floor lies above the start but not above the guard loads
``lo`` from that floor as it enters, so the reach of a long frame moves with
the row. A CURRENT ROW start on a new key, or a FOLLOWING start with an offset
above 0, always settles at or after ``c``, where the rule's ``lo`` is ``c``.
For such a row ``lo`` is therefore loaded with ``c`` at the end of the row's
first cycle, whatever the start does in that cycle (``start_from_row``, set as
the row enters). This is the one case in which ``lo`` may lie above the guard,
and the rows that a rebuild still reads are then kept by the guard term of the
write limit. A row with a PRECEDING end is left out, because its end can still
read rows below ``c`` from the ring.

The end pointer counts a look-ahead row past the reach as absent, even when
its window already holds the row. For a bounded start at or below ``c``, a row
also counts as present while it lies within the reach counted from ``s`` in
the same way as from ``lo``, so the end need not wait for ``lo`` to take a
moved start. This is safe because within one row ``s`` never lies above the
rule's ``lo``. The start only moves up, towards the true start or the floor,
and here lies at or below ``c``. Every bound that the end uses (``lo``, ``s``
or ``c``) thus lies at or below the rule's ``lo``, and the end never reads a
row past the rule's reach ``R``. The two reach compares start at registers and
are ANDed, so the end decision gains one gate.

In the first cycle of a partition's first row, ``lo`` still holds its value
for the row before. A look-ahead row past that old reach counts as absent
there, even for an UNBOUNDED start, so an end that stops on that row settles
in the row's second cycle. The ``wide`` run checks this at the result port.
After a partition whose last frame spans 508 rows from an even row, a
partition with an UNBOUNDED start on keys in fours gives its first result at
least two cycles after the last result before it.

An end that stops at the reach settles only once the row after that reach has
been taken at the port, because a ``flags[0]`` in that row makes the reach the
partition's last row and the result exact. It settles at the reach of ``lo``
once ``lo`` holds the rule's value for the row and the start can no longer move
it, for example once the start has settled. It may also settle at the reach of
``s`` once that start is final and lies between the floor and ``c``. A start is
final when it has settled, when the row is a peer of the row before and keeps
its start, or when ``s`` equals ``c``, and such a start is the rule's ``lo``
itself. The input often cannot write the row after the reach yet, because its
word would overwrite rows that the frame still needs, so a ``flags[0]`` row
waiting in the skid buffer already ends the partition.
For ``CURRENT ROW AND UNBOUNDED FOLLOWING`` on a partition of rows 0 to 511
with no ``flags[1]``, row 0's result waits until the next row arrives, and is
exact if that row carries ``flags[0]`` and wide otherwise.

The end pointer also passes every row below the floor without comparing its
key. Otherwise a frame that ends more than a ring behind the current row
(``520 PRECEDING AND 505 PRECEDING`` on keys that repeat) would keep the row
after its end, and with it the ring, below the floor, and the next row could
never be written. With a bounded start no result covers such a row. The start
moves up to the floor as for any frame that the floor cuts, and the key of the
row just below the floor decides the wide flag. With an UNBOUNDED start the
rows go into the running aggregate like any other passed row, and the result is
wide when the last row passed lies in the partition and has a key above
``Te``. That key is compared alongside the look-ahead keys and picked with the
stop, so the end pointer's loop gains no logic. A register holds the floor
minus ``e``, so each look-ahead row needs only a compare with a constant, as
for the rows of the previous partition.

The ring itself need not keep the rows that the front stack holds. The
input's write limit ``k`` is therefore ``min(c, max(guard, s))`` while the
guard lies behind the current row, and ``lo`` otherwise. Take ``511 PRECEDING
AND CURRENT ROW`` on consecutive keys at row 600, with the front stack holding
rows 90 to 340 and the back region starting at row 341, the guard. The floor
makes ``lo`` 90, so the reach ends at row 601, but ``k`` is 341 and the input
may write up to row 851. The current-row reader and the end window then find the next rows
already written, and no row waits for the one before it to enter the frame
stage. Where the guard has reached the current row, ``k`` stays at ``lo``,
because earlier writes there delayed the end window's refill in the 448/56
pattern and brought no such frame to the required rate.

A row with such a start (a CURRENT ROW start on a new key or a FOLLOWING start,
as above) also loads ``k`` with its own number as it enters, a cycle before
``k`` would take ``c`` from ``lo``, when the guard and ``b`` both lie at or
above that row, and while the end window has at most 8 written rows left to
read. Further behind, the early load moves the input's word write into the
cycle of the end window's refill read, which then slips a cycle (``448
FOLLOWING`` on the 448/56 keys), and ``k`` takes ``c`` a cycle later as
without the load. This only brings forward the value that ``k`` takes anyway. The
tests against the row read only the sign of each difference, and ``make
formal-oldest-entered`` proves that bit 4 of ``guard - row_number`` changes
nothing, which sign-off's mutant check leaves undecided (run mutants-5). The
rows below ``c`` that the start still passes are read from the front stack, and
the rows that a rebuild still reads lie at or above the guard. After the row
enters, the guard's next value is ``b``, the first row of a new rebuild (at or
above ``b``) or the guard itself, so testing both against the row covers every
case.

An UNBOUNDED start has no front stack, and its ``k`` is the older of ``c`` and
the next row that the end window will read. The rows after a PRECEDING end
still go into the running aggregate, so the input must not overwrite them
before the window holds them. Rows already in the window may go, which lets
the input run up to the window's 8 look-ahead rows further ahead than the row
after the end would. In a copy of the testbench outside the bench,
``UNBOUNDED PRECEDING AND n PRECEDING`` on consecutive keys ran at 4.000 rows
per cycle for ``n`` from 100 to 2,000.

Five mechanisms keep the start pointer supplied once the front stack runs
out:

- Background rebuild. While the front stack still serves, the back region is
  handed to the rebuild as the middle segment once the rows left in the front
  are at most the back rows plus 8 and the back holds more than 8 rows. In a
  frame of 10 to 14 rows the back holds 9 rows only once the front has run out,
  so there the middle segment starts once the back holds more than 4 rows. A
  front stack whose last pop came four or more cycles after the one before
  counts four times its rows, one whose last pop took two or more entries
  counts half its rows, and this pace is measured again for every new front
  stack. In ``CURRENT ROW AND 448 FOLLOWING`` on keys that step by 8, for
  example, a row takes about five cycles while the back grows by eight rows, so
  a front stack of 34 rows waits for 128 back rows rather than 26. When the
  front runs out, the start swaps to the middle segment, at the earliest in the
  cycle of the middle's last write. The swap keeps the start window, which by
  then holds most of the middle's first rows, put there by the rebuild, and the
  rest comes from the macros. A start that pops the rest of the front and stops
  at the middle's first row needs no swap and finishes in the same cycle.
- Second middle segment. Behind a ready middle segment and a front stack that
  drains at that slow pace, the back region is rebuilt as a second middle
  segment once it holds more than 8 rows and a rebuild at two rows a cycle
  would just finish before the front runs out. The front's time is its rows
  times its pace, the cycles between its last two pops, so the rule is that
  twice that time is at most the back rows plus 16. Two rows a cycle is the
  rebuild's rate while the input's writes wait for it (see Throughput), as
  they do while the ring holds more than 16 rows past the frame end. With
  ``448 PRECEDING`` on the 448/56 key pattern, a front stack of rows whose
  keys step by 8 pops a row every 8 cycles, so with 15 of its rows left the
  second segment starts once the back holds 224 rows. The pace is known from a
  front stack's second pop on. Its first pop follows the window's refill after
  the swap and counts as slow, and with no pace yet the second segment starts
  at once, so rows that arrived since the last rebuild are rebuilt while the
  start passes the new middle segment. A swap makes the second segment the
  middle one. Its rebuild reads the ring down to its own first row, which is
  then the guard.
- First rebuild of a partition. Until the start first moves, a partition has
  no front stack. The back region is rebuilt in the background once the
  start threshold lies at most half the PRECEDING offset below the key of the
  partition's first row, or once the floor lies less than 256 rows (half the
  ring) below that row (``floor_near``), whichever comes first. With ``448
  PRECEDING`` on consecutive keys, for example, the threshold comes first, at
  the partition's row 224, so rows 0 to 224 form the middle segment when the
  start first moves at row 449. The floor test is needed because a frame
  wider than the ring first moves its start at the floor, at the partition's
  row 511 whatever the offset, and the threshold alone would then leave the
  whole back region of 512 rows to a foreground rebuild. With ``599
  PRECEDING AND CURRENT ROW`` on key pairs the floor starts the first rebuild
  at about row 255, and the segments behind it hold about 256 rows each. A
  second middle segment may follow while the start has not moved, once the
  back holds more than 8 rows and at least as many as the first segment.
- Fast path. A start that lies among the 8 recent rows, or the rows stepped in
  this cycle, is summed straight from the window by a tree in the result
  pipeline. A back region of 9 rows, one more than the recent rows, is served
  the same way when its first row cannot hold the start (its key lies below
  ``Ts`` or the row lies below the floor), because the start then lies among
  the recent rows. Frames of up to 9 rows therefore never rebuild on distinct
  keys. On keys with peers the end can step 4 rows at once, so a start
  found among the recent rows moves there before the end settles
  (``follow``), and ``b`` with it. Otherwise the back region would hold up
  to 12 rows and the row would wait for a foreground rebuild. A start that
  the fast search left on a recent row is marked (``first_kept``). Once
  that row has left the recent rows, a back region of 9 rows that begins
  there is still summed by the fast path, with the row's value read from its
  own window slot, which is one of the step group's. The mark drops when the
  end window loads that slot again and while a middle segment is pending, and
  the frame is then rebuilt as before. A background rebuild does not start in
  the cycle of a fast move or a follow, which change ``b``.
- Foreground rebuild. A start that must enter a back region of more than 8
  rows with no middle segment ready waits while the back region is rebuilt.
  The rebuild's entries go straight into the start window.

The frame unit hands each finished row to the result pipeline in its
finished-row register. ``done_valid`` is set for exactly the cycle after a row
finishes, and the result reads the register only in that cycle. Its fields
other than the suffix are therefore written in every cycle in which a row is
in the stage, not only as the row finishes, and their clock gate is enabled
by the stage's ``busy`` register. The finishing condition settles only at the end of both pointer
loops, too late for a gate's enable, which is timed against the gate's own
earlier clock. A write in the cycle of a read takes effect at the edge at
which the result captures the old value, so no read sees it. For example,
when rows finish in cycles 10 and 12 and the second enters in cycle 10, the
register is written at the ends of cycles 10, 11 and 12, and the result reads
it in cycles 11 and 13, each time with the values written as the row
finished.

The suffix field is written when the start settles in the front stack, which
can be cycles before the row finishes, because the result reads the suffix
only for such rows and only in the cycle after the previous row finished. The
register keeps the fast-path values of the 8 recent rows only, with the
aggregate's identity (0, the largest or the smallest 32-bit value) in place of
every recent row outside the fast frame, so the result adds them without a
select. The other 4 fast-path rows are the ones stepped in the finishing
cycle. The step group of that cycle is masked to the frame, and the back
aggregate's group total of it reaches the result in the cycle in which the
result needs it. The aggregate select comes from the step group registers,
which still hold it in the cycle in which the result reads the row.

Most registers that drive a port of the frame unit hold the inverted value
and drive the port through an inverter in the RTL. ASAP7 flip-flops have
only an inverted output, so the port then comes straight from the flip-flop.
The lane is now synthesised flat, so what counts is the sense that a
register's readers want, and a few registers (the finished row's value among
them) are held true for that reason.

Front stack
~~~~~~~~~~~

A rebuild reads its rows from the start copy, last word first, forms each
pair's aggregate one stage ahead, and runs the suffix loop with one operator
per cycle, two rows a cycle. A word is read while the write queue has room for
it and the words in flight, and the word that leaves the queue in the same
cycle counts as gone, so a rebuild that meets no other access reads every
cycle. Its operators work at the widths that the data needs (33 bits for a
pair, 41 for a suffix, see Memories and sizes). A suffix is sign-extended to 48
bits on its way to the macros, and the start window takes its low 41 bits.
Finished words wait in a 4-word queue and are written into the even and odd
macros whenever the start window is not reading them. A rebuild starts only
once the previous one has written its last word, so the queue keeps no row
numbers and the head's row is counted down from the region's last word. As a
word is written, its
entries also go into the start window where their rows fall in it, unless a
word read from the macros enters the window in that cycle. Each macro has its
own write enable, because the word at a region's edge can hold one row of the
working front stack. COUNT is a sum of ones here and in every other sum, so no
unit counts rows by subtraction.

Back aggregate
~~~~~~~~~~~~~~

Each step group is reduced in one registered stage (pairs at 33 bits, then
the two pairs at 34) ahead of a 56-bit accumulator. At a background rebuild
the accumulator value moves to the middle value and the accumulator restarts
from the group alone. At the start of a second middle segment the accumulator
value is combined into the middle value and also kept alone as the second
value, which becomes the middle value when the start swaps. A restart leaves
the accumulator's operator free, so that operator forms the combination. A
result reads these values exactly three cycles after its row's last step,
which its pipeline matches.

Result and LEAD/LAG
~~~~~~~~~~~~~~~~~~~

The result pipeline has four stages: the finished-row register, the stage
that reduces the fast path's recent rows to two group totals, one that reads
the middle and back values and one that adds the front suffix. Results then wait
in a 6-entry queue. The queue's credit counts the rows in
the stages, so a full queue holds the pointers and no result is dropped. At
one row a cycle four rows are in the stages and one at the queue's head, so
six entries keep that rate.
Because the credit already reserves a row's entry, the fields that only wait
for the aggregate (value, LEAD or LAG setting and flags) are written into the
entry as the row leaves the finished-row register. Rows leave the queue in
row order, so the row number, the place in the partition and the partition
are counted at its head, and an entry only marks a partition's first row. The stages carry only the aggregate select, the source, the middle
flag and the suffix, and the aggregate joins the entry from the last stage.
A fast row
needs neither the middle and back values nor the front suffix, so the last
two stages' operators finish its tree. The rows stepped in its finishing cycle
reach the result through the back aggregate's group total, because the frame
unit masks that cycle's step group to the frame. After a fast move the back
value is not read until the next rebuild or partition restarts it, unless the
start stayed at ``b``, where every stepped row lies in the frame anyway. The
stepped rows' total travels in the suffix field and the two group totals
beside it, the third stage combines the two group totals in place of the
middle and back values, and the fourth adds the stepped rows' total as it
would a front suffix. The recent rows' tree does not depend on their order
either, so value ``q`` of the finished-row register takes the recent row whose
number is ``q mod 8``, from slot ``q`` or ``q + 8``, with the aggregate's
identity in place of a row outside the frame.

The LEAD and LAG stage uses the 128 x 64 delay buffer, one write and at most
one read per row. Every row's value is written for LAG, and ``LAG n`` reads
the value written ``n`` rows earlier. ``LEAD n`` writes each finished result
(aggregate and flags) instead, and emits the result of row ``c - n`` with row
``c``'s value when row ``c`` is taken. At the partition's end the results still
waiting are flushed with the outside flag, and the only row of a one-row
partition leaves at once. An offset of 0 takes the row's own value, because
its entry is being written in the same cycle. Indices are counted in emission
order from the partition's first index. A 3-entry output buffer with a
registered valid drives the result port. A row leaves the queue only while
the buffer and the emit stage hold at most two results, so three entries are
never exceeded and the result port still takes one result per cycle.

Clocking and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one clock gate in the RTL. The configuration hop, the two slots
and the input's skid buffer stay on the free clock, so a lane loads a set and
takes rows while its own clock is stopped. The gate is enabled by the lane's
reset level, a registered copy of the busy state, a row waiting in the skid
buffer or a low ``inK_ready``, and each of these comes from flip-flops. The
registered busy state keeps the clock on for one cycle after the lane goes
idle, which changes nothing because an idle lane has no work to do. A waiting
row enables the gate directly, so a row that arrives at an idle lane is taken
from the skid buffer in the next cycle, as before.

Two rules hold the gate to its purpose. First, the gate must pass every
``clk`` edge on which the lane's reset level is high, that is edges 4 to
N + 3 of a reset in which ``rst_n`` is low across N edges, so every lane
register takes its reset on each of them. A lane whose clock was stopped when
the reset arrived depends on the reset term alone for edge 4, because the
registered busy state takes the reset level one edge late. Second, we call a
lane idle in a cycle in which its reset level is low, no work is pending, no
row waits in the skid buffer and ``inK_ready`` is high. The gate must be closed
in every cycle in which the lane is idle and was idle in the cycle before, so
it closes one cycle after the lane's work ends. Neither rule can be seen at
the ports, so the top-level testbench cannot check them. ``make lane-gate``
probes the enable of every lane on the RTL instead.

The skid buffer's free entry copies the row port in every cycle in which
``inK_ready`` is high, and only a row offered with ``inK_valid`` is counted.
``inK_valid`` therefore ends at flip-flops and reaches no gate's enable.

Synthesis adds gates of its own. Flip-flops that share a clock and an enable
go behind one ``ICGx1_ASAP7_75t_R``, where the group holds 8 or more, instead
of each taking a mux in front of its D input. In the lane's synthesis of run
gate-enables-1, 115 of these gates sit behind the lane gate and five on the
free clock, one for the hop's data register, one for each slot and one for
each skid buffer entry. Eight more groups, entries of the start and
end windows (592 flip-flops), have an enable that logic optimization reduces
to a constant 1, so their gates are removed again and they take the clock in
front of them. A register whose synchronous reset overrides its enable keeps
its mux (364 flip-flops a lane), because a closed gate would hold off the
reset. The test enable of every gate is connected to ``scan_en`` when the
flip-flops are swapped for scan flip-flops, so every gate is open in
``shift``.

The minimum group comes from the lane's enables, which form groups of 1 to 3
flip-flops or of 11 and more. The 512 groups of one are the index-error bits,
each written for its own row. An ``ICGx1_ASAP7_75t_R`` (0.262 um2) takes the
area of two ``AO22x1`` muxes, and every gated net needs a clock tree of its
own, so a gate over one to three flip-flops saves nothing. Any minimum from 4
to 11 gives the same gates, and we set 8.

A gate's clock arrives ahead of its flip-flops' clock, by the gate's own
delay and the tree below it, so its enable has that much less of the cycle
than a D input would. For the lane gate the lead is the whole lane tree
(365 ps at SS on lane 0 in ``cts-6``), and for a split copy of a gate of
synthesis it is the copy's own delay. Synthesis builds each group's enable
from whatever decides the load, and where that is a pointer's decision of the
same cycle the enable misses its check after the tree (design review, row
P26). We therefore keep late decisions out of enables where a group allows
it. A group that nobody reads while it is empty copies its input in every
empty cycle, and its gate is enabled by the valid or busy bit alone. The
decision that fills it then reaches only the D inputs.

.. list-table::
   :header-rows: 1

   * - registers
     - gate enabled by
     - read only while
   * - start window slots (``front_key_n``, ``front_suffix``)
     - the slot's valid bit
     - the slot is valid
   * - middle segment place (``mid_key``, ``mid_end``)
     - its valid bit, or the swap
     - it is valid
   * - second segment place (``second_key``, ``second_end``)
     - its valid bit
     - it is valid
   * - rebuild region (``low_row``, ``high_row``, ``op``)
     - the rebuild's busy state
     - the rebuild is busy
   * - rebuild read and write rows (``word_row_inverted``,
       ``head_row_inverted``)
     - the busy state, or a read or a write
     - the rebuild is busy

These registers take a clock edge in every empty cycle, so they toggle with
their inputs where they used to hold. A start window slot that is already
valid is offered, if at all, only the entry that it holds, because a slot has
one row within 16 rows of the start and that row's entry changes only after
a flush or a pop has freed the slot. Its write can therefore be left out.

The row hand-off between the current-row reader and the frame stage, and
the start pointer's back key, previous key and fetch row, must change exactly
when a row finishes or the start moves. Their enables are that decision, and
they stay as they are.

Memories and sizes
------------------

================== ================== ========== ==================================
instance           macro              words      contents
================== ================== ========== ==================================
``u_rowbuf_cur``   fakeram_256x128    256 x 128  rows ``2w`` and ``2w+1``, key and
                                                 value each
``u_rowbuf_end``   fakeram_256x128    256 x 128  same
``u_rowbuf_start`` fakeram_256x128    256 x 128  same
``u_front_even``   fakeram_256x128    256 x 128  even rows: key and 48-bit suffix
``u_front_odd``    fakeram_256x128    256 x 128  odd rows: key and 48-bit suffix
``u_delay``        fakeregfile_128x64 128 x 64   LAG values or waiting LEAD results
================== ================== ========== ==================================

The widths follow from the data:

- A row is 32 bits of key and 32 of value, so a 128-bit word holds two rows
  and 256 words hold 512. The 24-bit index does not fit, since two rows with
  their indices would need 2 x 88 = 176 bits, so the lane rebuilds indices.
- A threshold is a signed 32-bit key plus or minus an unsigned 32-bit offset.
  It lies between -2^31 - (2^32 - 1) and 2^31 - 1 + 2^32 - 1, about
  3 x 2^31 either way, which needs 34 signed bits.
- A sum over 2^24 rows of 32-bit values stays below 2^55 in magnitude, so 56
  bits hold it exactly. The front stack never covers more than 512 rows, so a
  suffix lies between -2^40 and 2^40 - 1 and the rebuild computes it in 41
  bits. The macros keep it sign-extended to 48, and the start window keeps
  the 41 bits.
- A sum of ``n`` 32-bit values needs ``32 + log2(n)`` bits, so each level of
  a reduction tree is one bit wider than the level below. A step group of 4
  rows ends at 34 bits, and so does each of the fast path's two groups of
  four recent rows. The result's middle and front operators then combine the
  two groups and the step group's totals at 56 bits.
- LAG 127 needs the 127 previous values plus the entry being written, 128
  entries of 32 bits. A waiting LEAD result is 48 bits of aggregate and 6 flag
  bits, 54 of the 64.

Throughput
----------

The requirement is 2.6 rows per cycle over four lanes, which is 2.6 / 4 = 0.65
rows per cycle per lane. The frame stage finishes at most one row per cycle,
so a lane cannot pass 1.0 and the block cannot pass 4.0.

Every memory is single-ported except the delay buffer. The input's writes win
over reads on the row-buffer copies, with one exception. The rebuild's reads
of the start copy go first while the start waits for the rebuild, or while the
ring already holds more than 16 rows past the frame end, and the input's write
to all three copies waits. Either way the held write delays no result, and the
rebuild runs at two rows a cycle instead of one. The rebuild's writes to the
front stack wait for the start window's reads. A pair write stores two rows,
and each row passes through at most one rebuild, so the port use per row is:

========================== ============== ==================== ==============
memory                     writes per row reads per row        use at 0.65
                                                               rows per cycle
========================== ============== ==================== ==============
each row-buffer copy       0.5            0.5 (current, end or 0.65
                                          rebuild reads)
each front-stack macro     0.5 (rebuild)  0.5 (start window)   0.65
delay buffer               1 (own port)   at most 1 (own port) 0.65 per port
========================== ============== ==================== ==============

At the required rate every port therefore has 35% of its cycles free, and a
port is fully booked only at one row per cycle, where the lane stops anyway.
A lone write while the input idles adds one write per word, which costs
nothing at full input rate.

The figures below come from the bench check of the sign-off command
(``signoff run signoff/wfe.toml --only lock,design,bench``) of release-7, run
bench-9: run ``workload`` for the sustained workload, run ``rates`` for the
frames that meet the requirement, and run ``rate_misses`` for the rest.
Inputs are always valid and outputs always ready, keys are consecutive unless
the table says otherwise, and a segment's rate is measured between 15% and
85% of its results. Each lane takes one partition of the length given, or a
stream of one-row or two-row partitions, 1,500 rows in all. Each lane is also
timed over 15% to 85% of its own results and must reach 0.65 rows per cycle,
since a slow lane barely moves the block's figure. In every segment the four
lanes run at the same rate.

================================================= ========= ============= ============= ============
run                                               partition rows / cycle  against 2.6   lane floor
                                                  rows
================================================= ========= ============= ============= ============
workload, 64 PRECEDING AND CURRENT ROW, MIN       3 x 1,000 3.635         met           none
frames of 1, 3, 7, 8 and 9 rows, even and odd     1,200     4.000         met           0.980
frames of 10 rows, even and odd                   1,200     2.671, 2.671  met           0.654, 0.654
frames of 12 rows, even and odd                   1,200     2.736, 2.743  met           0.670, 0.672
frames of 14 rows, even and odd                   1,200     2.791, 2.791  met           0.684, 0.684
frames of 16 rows, even and odd                   1,200     2.884, 2.884  met           0.706, 0.706
frames of 24 rows, even and odd                   1,200     3.197, 3.212  met           0.783, 0.785
frames of 64 rows, even and odd                   1,200     3.559, 3.559  met           0.872, 0.872
frames of 512 rows, even and odd start            2,000     3.886, 3.886  met           0.946, 0.944
one-row partitions                                1         3.077         met           0.753
two-row partitions                                2         4.000         met           0.980
448 PRECEDING, keys 448/56                        1,512     2.666         outside the   0.652
                                                                          requirement
448 FOLLOWING, keys 448/56                        1,512     2.703         outside the   0.675
                                                                          requirement
400 PRECEDING AND CURRENT ROW, key pairs          6,000     3.901         met           0.836
3 PRECEDING AND 3 FOLLOWING, key pairs            6,000     2.909         met           0.711
1 PRECEDING AND CURRENT ROW, keys in fours        6,000     4.000         met           0.980
2 PRECEDING AND CURRENT ROW, keys in threes       6,000     4.000         met           0.980
20 PRECEDING AND 20 FOLLOWING, keys in fours      6,000     2.834         met           0.695
CURRENT ROW AND 112 FOLLOWING, keys in fours      6,000     2.944         met           0.721
CURRENT ROW AND 8 FOLLOWING, pairs, odd start     6,000     3.077         met           0.754
127 PRECEDING AND CURRENT ROW, keys in fours      6,000     3.184         met           0.778
254 PRECEDING AND CURRENT ROW, pairs, even, odd   6,000     2.660, 3.906  met           0.641, 0.952
169 PRECEDING AND CURRENT ROW, threes, even, odd  6,000     2.982, 2.933  met           0.730, 0.728
CURRENT ROW AND 125 FOLLOWING, fours, even, odd   6,000     2.665, 2.665  met           0.652, 0.652
599 PRECEDING AND CURRENT ROW, pairs, even, odd   3,000     2.679, 3.905  met           0.656, 0.956
255 PRECEDING AND CURRENT ROW, fours, even, odd   3,000     2.677, 3.191  met           0.655, 0.782
599 PRECEDING AND CURRENT ROW, pairs, even        6,000     2.660         met           0.651
255 PRECEDING AND CURRENT ROW, fours, even        6,000     2.660         met           0.651
CURRENT ROW AND 506 FOLLOWING                     6,000     2.652         met           0.649
600 PRECEDING AND 450 PRECEDING                   6,000     2.709         met           0.663
CURRENT ROW AND 507 FOLLOWING                     6,000     2.256         missed        none
CURRENT ROW AND 511, 600 and 1000 FOLLOWING       6,000     0.994         missed        none
100 PRECEDING AND 411 FOLLOWING                   6,000     1.037         missed        none
300 PRECEDING AND 211 FOLLOWING                   6,000     1.996         missed        none
400 PRECEDING AND 299 FOLLOWING                   6,000     1.996         missed        none
10 FOLLOWING AND 515 FOLLOWING                    6,000     0.994         missed        none
490 FOLLOWING AND 505 FOLLOWING                   6,000     2.322         missed        none
510 PRECEDING AND 500 PRECEDING                   6,000     1.846         missed        none
600 PRECEDING AND 505 PRECEDING                   6,000     0.889         missed        none
64 PRECEDING AND 50 PRECEDING                     6,000     2.571         missed        none
520 PRECEDING AND 505 PRECEDING, keys repeating   6,000     0.889         missed        none
448 PRECEDING, keys 448/56, even and odd start    14,400    2.607, 2.571  outside the   none
                                                                          requirement
448 FOLLOWING, keys 448/56                        14,400    2.639         outside the   none
                                                                          requirement
================================================= ========= ============= ============= ============

The rates run also holds every lane to the floor in the last column, in each
of its segments. The floor is the lane rate that run mutants-3 measured at
``fef2751`` with seeds 1 to 5, less 2% and rounded down to three decimals.
The five seeds and the four lanes gave the same lane rate to three decimals in
every segment, so the margin is left for small changes of the RTL that keep
the requirement. A lane that falls below its floor fails the run even while
the block meets 2.6, and a new floor needs a run record that gives the cause.
For example, a background rebuild that starts too early on an odd start row
keeps every result right but takes the lanes of the 512-row frames from
0.964 to 0.753 rows per cycle (run mutants-3). The two segments on key pairs
take their floors from the rates run with seed 1, less 2%, and so do the five
peer-group segments, from the rates run at ``302af55``. The segments of 127,
169 and 254 PRECEDING and 125 FOLLOWING on peer groups take theirs from run
peer-reach-1, less 2%.

The frames of 1 to 24 rows are ``n PRECEDING AND CURRENT ROW`` on consecutive
keys. A copy of the testbench outside the bench ran every length from 9 to 64
rows at d601db4, at 2.671 (10 and 15 rows) to 3.648. A copy of the testbench
with more frames of about 512 rows, run outside the bench at 4924e89, checked
every result and gave these rates for the block:

================================================ ==============
frame, consecutive keys, even and odd start      rows / cycle
================================================ ==============
510 PRECEDING AND CURRENT ROW                    3.873, 3.870
600 PRECEDING AND CURRENT ROW                    3.751, 3.748
611 PRECEDING AND 100 PRECEDING                  2.851
================================================ ==============

The 448/56 key pattern steps the key by 1 for 448 rows and by 8 for the next
56. In the 56 sparse rows a pointer passes 8 rows for one row, more than
``KEYS_PER_CYCLE = 4``, so the requirement's rate does not bind there and
both frames lie outside it. Their figures swing with the place of the timed
window in the 504-row pattern, so ``rate_misses`` times them over 14,400
rows, where the timed 70% holds exactly 20 periods, and judges them against
2.6 like its other segments. The rates run keeps both frames on 1,512-row
partitions (2.666 and 2.679) to hold each lane to its floor. Those two figures
are not sustained ones.

These frames miss the requirement, and ``rate_misses`` stands as a listed
miss in ``tb/pending``. Each class is placed by where the frame's start and
end lie against the current row ``c``, the reach ``R`` and the floor ``f``
of the capacity rule. The floor lies 510 rows behind an even ``c`` and 509
behind an odd one. For a start at or behind ``c`` and not below the floor,
``lo`` is the start and ``R`` lies 510 or 511 rows past it. For a start after
``c``, ``lo`` is ``c`` and ``R`` lies 510 or 511 rows ahead of ``c``.
Figures in the list that the table above does not give come from run
rate-misses-3, described below.

- Frames whose end lies after ``c`` and 507 rows or more past ``lo``, so
  within 4 rows of ``R`` or past it. With a start at or behind ``c`` these
  are the frames of 508 rows or more. The shortest in the run is ``CURRENT
  ROW AND 507 FOLLOWING`` (2.256), while ``CURRENT ROW AND 506 FOLLOWING``
  runs at 2.652. With a start after ``c`` every frame that ends 507
  FOLLOWING or further misses, and about a third of those that end at 506
  FOLLOWING (2.182 to 2.597). Those that start at or past ``R`` are among
  them (``510 FOLLOWING AND 520 FOLLOWING`` runs at 1.000). For most of
  their rows the guard lies past ``c``, so ``k`` stays at ``lo``, and the row
  at the reach can be written only once ``k`` holds the row's own ``lo``.
  With a PRECEDING start that is the start, which ``lo`` takes a cycle
  after ``s``. With a CURRENT ROW or FOLLOWING start ``k`` takes ``c`` as the
  row enters. Either way each row still waits for the write and the read of
  the row at the reach.
- Frames that start 476 to 496 rows after ``c`` and end 491 to 505 rows
  after it, 5 to 20 rows short of ``R``. About a third of them miss, at
  2.200 to 2.588, most of them frames of 10 to 16 rows such as ``490
  FOLLOWING AND 505 FOLLOWING``.
- Frames that start 504 rows or more behind ``c``, so at most 6 rows above
  the floor or below it, and end within 46 rows above the floor
  (``464 PRECEDING`` or further back). The nearer the end lies to the floor,
  the slower they run, and with the start 509 or more rows back an end
  within 8 rows above the floor (``502 PRECEDING`` or further back) runs at
  0.889, as a frame that ends below the floor does. No such frame with its
  end nearer ``c`` than ``464 PRECEDING`` was found to miss.
- Frames that end below the floor, such as ``520 PRECEDING AND 505
  PRECEDING`` on keys that repeat about one time in seven. The ring
  is full, so each row waits for the one before it to leave the frame stage,
  for the start to reach the new floor, and for the write and the read of the
  next pair.
- Frames of 15 rows that lie behind ``c`` (``n PRECEDING AND n - 14
  PRECEDING``), at 2.570 to 2.598 for most ``n``, and at some places frames
  of 21 to 27 rows behind ``c``, at 2.513 to 2.550. A frame of 15 rows that
  ends at ``c`` meets the requirement (2.668).

Their figures in the table are sustained ones. On shorter partitions these
frames run faster, and their rates stop falling at about 4,000 rows (run
rate-misses-1 with ``+miss_rows`` at 3,000, 4,000 and 8,000), so
``rate_misses`` uses 6,000-row partitions. To measure again, run the bench
check above and read the ``RATE`` and ``LANE`` lines of the ``rate_misses``
log.

The class edges come from a copy of the testbench outside the bench, whose
test takes its frames from a plusarg and times each as ``rate_misses`` does,
on 6,000-row partitions of consecutive keys with every result checked (run
rate-misses-3, RTL of ``5eab4ad``, whose frame unit behaves as release-6's in
every cycle). Its segments, counted over even and odd starts:

=================================================== ======== ====== ==============
frames timed (start, end)                           segments missed rows / cycle of
                                                                    the misses
=================================================== ======== ====== ==============
CURRENT ROW, 440 to 520 FOLLOWING                   82       14     0.994 to 1.327
1 to 600 FOLLOWING, 506 to 520 FOLLOWING            1,536    1,473  0.909 to 2.597
476 to 496 FOLLOWING, 491 to 505 FOLLOWING          746      231    2.200 to 2.588
other n FOLLOWING AND m FOLLOWING, m up to 505      2,942    0
506 PRECEDING or more, 460 PRECEDING to the floor   1,432    1,018  0.889 to 2.599
504 or 505 PRECEDING, 460 PRECEDING to the floor    325      66     2.286 to 2.572
504 PRECEDING or more, 227 to 459 PRECEDING         4,464    0
504 PRECEDING or more, 0 to 226 PRECEDING           947      0
15 rows behind ``c``, 14 to 503 PRECEDING start     308      180    2.570 to 2.598
21 and 23 rows behind ``c``                         525      407    2.513 to 2.550
10 to 500 rows behind ``c``, other lengths          4,058    2      2.534 to 2.545
frames of 10 to 24 rows around ``c``                249      0
=================================================== ======== ====== ==============

A frame's figure near 2.6 also depends on the frame that the lane ran before
it. A frame that ends far behind the current row keeps the rebuild's reads
ahead of the input's writes, so the first background rebuilds cut the front
stack's segments by the rows that the input has already written, and every
later rebuild keeps those sizes. Segments that start on odd rows then cost a
rebuild word more per segment. ``301 PRECEDING AND 281 PRECEDING`` gives 2.666
after the reset and 2.537 when it follows itself, whose last frames left the
ring full, ``300 PRECEDING AND 286 PRECEDING`` 2.570 and
2.626, and ``600 PRECEDING AND 450 PRECEDING`` 2.644 and 2.826. Most of the
grid's segments follow a frame one row away from their own. The bench runs
its segments in a fixed order, so its figures repeat from run to run, but a
frame listed here as met can fall below 2.6 in another order.

Size and KEYS_PER_CYCLE
-----------------------

The plan sized the block at about 50,000 cells with ``KEYS_PER_CYCLE = 8`` and
allowed 4 to 12 after trial synthesis. A trial synthesis of one lane at 8
(generic Yosys and ABC mapping on ASAP7 LVT cells) gave about 85,000 cells, far
over the 50,000 planned for the whole block. At 4 the same trial gave about
67,000 cells per lane, so we set ``KEYS_PER_CYCLE = 4``, the smallest value
allowed, and added the 8 recent rows so that frames of up to 8 rows keep one
row per cycle. The flow's synthesis gives the block's figure of record, in the
run table, and the README gives the placed count.

The plan's size assumed ``KEYS_PER_CYCLE`` at 8. At 4, the bottom of its
range, a lane still synthesises to about 37,000 cells, so the planned size is
corrected to about 37,500 cells a lane and 2,000 for the top's own logic,
about 152,000 for the block. Both levels now have a ceiling of their own,
twice the corrected plan: 75,000 cells for ``wfe_lane`` and 4,000 for the
top's own logic (APB registers, crossings, reset synchronisers), the lanes
being a level of their own. The lane's synthesis of ``53cc1c2`` gave
37,017 cells and the top's about 1,533 (run size-4). All cell counts are
estimates until the levels are placed and repaired.

The block is still almost three times its first plan. The synthesis of
``53cc1c2`` gives a lane 37,017 cells and the block 149,601, buffers and ties
aside (run size-4). That was within the flat block's limit of 150,000 by
399 cells, and each level is now held to its own ceiling above. With the end window's keys in
slots as well the block was 145,865 (``5d6f5b7``), and shifting them again
for the fast path's timing cost 3,736 cells. The lane is synthesised flat but for its
aggregate operators (run flat-lane-1), and its logic outside the operators is
mapped with one pass of delay-driven mapping with area recovery instead of
the platform's five balancing rounds. Most of the lane sits in three kinds of
logic that the plan counted too lightly:

- Windows. The start window's entries and the end window's values sit in
  slots by row number and need no shift network, but the end window's keys
  still shift, so that the pointer loop and the fast path compare registers.
- Reduction trees: the step group, the 8-row fast-path tree, the three
  operators of the rebuild and the result's two 56-bit operators.
- Queues held in flip-flops rather than memories.

Until synthesis inferred clock gates, every enabled flip-flop also took a
mux, and the lane's count fell by about 11,000 cells once most of them went
behind gates (run clock-gates-1). ASAP7 has only flip-flops with an inverted
output, so a register whose readers want the other sense takes an inverter
per bit, and many registers are held inverted for that reason.

The queues and windows alone hold about 5,100 flip-flops per lane:

=========================== ====================== =========
structure                   entries x bits         bits
=========================== ====================== =========
rebuild write queue         4 x 149                596
end window                  16 x 64                1,024
result queue                6 x 93                 558
boundary queue              10 x 50                500
start window                16 x 73                1,168
current-row queue           8 x 64                 512
index-error bits            512 x 1                512
output buffer               3 x 112                336
fast-path values            8 x 32                 256
=========================== ====================== =========

Timing
------

The clock period is 1,111 ps. With 30 ps of setup uncertainty, 1,081 ps remain
for clock-to-output, logic and setup, and the 5% late derate lengthens every
delay in them. Four loops must close in one cycle:

============================ ==================================================
loop                         logic in the cycle
============================ ==================================================
end pointer                  four 34-bit compares with ``Te`` and four 12-bit
                             compares with the partition end, the pick of the
                             leading steps, the 5-way shift of the 16 keys
                             and the pointer add
start pointer                four 4-way slot selects, four 34-bit compares
                             with ``Ts`` put back in row order, four 12-bit
                             compares with the floor, the pick and the
                             pointer add
back accumulator             one 56-bit add or compare and select
suffix loop                  one 41-bit add or compare and select
============================ ==================================================

The thresholds are computed in the current-row reader and the pair aggregates
a stage ahead of the suffix loop, so each loop holds one compare level or one
operator. Every macro output is registered before use. Macro addresses and
data come from registers through the port's address mux, but the enables are
decoded in the same cycle, the row-buffer enables behind the input's 12-bit
capacity compare. No timing run on a placed design has measured these loops
yet. The SRAM views are typical only, so paths through a
macro carry a 10% derate, and their figures are estimates.

Port budgets count from the mean clock arrival at the port registers, so the
clock's insertion delay does not reduce them. What does is a register's offset
from that mean, held to 5% of the period, 56 ps (design review finding R8):

============== ============= =============================================
ports          outside       inside, after uncertainty and the worst offset
============== ============= =============================================
north, in*     400 ps        1,111 - 400 - 30 - 56 = 625 ps
south, out*    450 ps        1,111 - 450 - 30 - 56 = 575 ps
APB and irq    5.0 ns        10,000 - 5,000 - 30 = 4,970 ps
============== ============= =============================================

``inK_ready`` and ``outK_valid`` leave a register through the reset gate, and
the ``outK_ready`` path passes the output buffer's pointer logic. ``inK_valid``
ends at the skid buffer's count and ``inK_ready`` flip-flops on the free
clock, so it keeps the whole 625 ps. A gate that synthesis adds behind the
lane gate takes its clock from a leaf of the lane's tree, and each copy of
it stands in its group and drives it directly, so its enable loses only the
copy's own delay.

Each lane has its own tree, built in the lane's flow from its ``clk`` pin.
The macros' clock pins are taken off before the tree builder runs and hung
afterwards on the nearest leaf of the lane gate's register tree, because the
builder would give them a tree of their own, clocked well ahead of the
registers. Each gate of synthesis behind the lane gate is copied for every 16
of its flip-flops within 30 um, on ``ICGx5``, and each copy drives its group
with no buffer. With 24 flip-flops on ``ICGx3`` the clock slew at TT reached
98.5 ps against 60 ps (review row P24). The lane gate's own branches, the
free registers (the reset stage and the configuration hop) and every gate
whose flip-flops come more than 20 ps early are then delayed by buffers at
their root to the mean arrival of the gated flip-flops. Clock wires are
estimated on M5. The lane's registers arrive at a mean of 392.5 ps at SS
(run lane-3), against 765 ps in the flat tree.

The top's tree runs ``clk`` from the west pin along the north channel to the
four lane clock pins with equal wire and buffers. The top's own ``clk``
registers leave that tree at lane 0's branch point, after the same channel
length, with a tail of the lane tree's cell types and levels, so that they
land with the lane registers at both corners (review row T1).

Floorplan
---------

The outline is 5:1, width to height, between the sort engine to the north and
the result writer to the south. This section derives the block's outline as
the flat implementation did. Since the lane is hardened on its own, each slice
is a lane slot of the top (see "Lane partition" for the slots, the channel and
the lane's own floorplan). The four lanes lie west to east, lane 0 at the
west. Each slice holds its six macros upright in one row, flush with the south
core edge. The macros' pins lie on one vertical edge, so they stay R0 or MY and
face each other in pairs across three channels:

``u_rowbuf_cur`` (MY), current-row channel, ``u_delay`` (R0) and
``u_rowbuf_end`` (MY), pointer channel, ``u_rowbuf_start`` (R0) and
``u_front_even`` (MY), aggregate channel, ``u_front_odd`` (R0).

================= =============================================================
region            contents
================= =============================================================
west end          clock and reset entry, reset synchronisers, APB registers,
                  crossings, configuration root
lane slices       six macros each, flush with the south edge, with each lane's
                  windows and aggregator in its own channels
north band        input stages, current-row units, thresholds, configuration
                  and status pipeline, clock trunk
east end          scan ports
================= =============================================================

The macro sizes fix the rest. A fakeram_256x128 is 16.72 by 84.0 um and a
fakeregfile_128x64 8.36 by 33.6 um, so the macros cover
20 x 1,404.48 + 4 x 280.90 = 28,089.6 + 1,123.6 = 29,213 um2. A slice needs
5 x 16.72 + 8.36 = 91.96 um of macro width, and 84.0 um of the core height.

The outline follows from the placed cell area at 50% utilization, so the core
area is twice the cells plus the macros. The plan's estimate of 7,500 um2 of
cells gave (7,500 + 29,213) / 0.5 = 73,426 um2, about 606 by 121 um at 5:1,
with a north band of 121 - 84 = 37 um. The cells came out far larger, so the
outline grew with them. The first outlines held the cells of the first RTL,
a die of 907.2 by 181.44 um, on which the runs up to ``route-2`` were made.
Once the lane's queues and operators were narrowed, the cells after
``repair_design`` in CI came to 44,147 um2, and the outline followed them to
a die of 869.4 by 173.88 um, on which ``place-7`` was made.

At the RTL freeze (``4e8d0e6``, with the clock gates of synthesis) the cells
after ``repair_design`` came to 38,980 um2, and the die of 839.7 by 167.94 um
held them at 49.9%. The runs up to ``route-4`` were made on that outline.

The size rounds after the freeze (runs size-2 and size-3) took the cells after
``repair_design`` on CI's fast placement to 32,162 um2 (RTL of ``bb17089``),
and the outline followed them to a die of 796.5 by 159.3 um. The last size
round (run size-4) took the cells below that outline's band: ``place-19``
read 48.2% there, and the later changes took another 9% off the cells before
placement. The cells of ``5d6f5b7`` before placement are 24,969 um2, and
``place-19`` grew its cells by 9.1% from that stage to the placed and
repaired design, which gives about 27,240 um2 placed. The core must then hold
2 x (27,240 + 29,213) = 112,906 um2. A die of 764.1 by 152.82 um (5.0:1, 566
rows of 0.27 um) with a 2.16 um margin gives a core of 759.78 by 148.5 um,
112,827 um2. CI's fast placement of that RTL then read 27,019 um2 of cells and
49.8% (run size-4). With a 20 um west end and an 8 um east end a slice is
(759.78 - 28) / 4 = 182.95 um wide. After the macros and three 1.08 um
back-to-back gaps each channel is (182.95 - 91.96 - 3.24) / 3 = 29.25 um,
and the north band is 148.5 - 84.0 = 64.5 um.

The late change takes 3% of the block's height off the north edge,
0.03 x 152.82 = 4.5846 um, which rounds up to 17 rows of 0.27 um, 4.59 um.
The macros, flush with the south edge, stay put, the north band shrinks to
59.91 um, and the same cells then fill 50 / (1 - 4.59 / 148.5) = 51.6% of the
core, which leaves 4.4 points below
the 56% limit for the buffers and resizing that the smaller outline needs.

Lane partition
--------------

The first full pass ran the block flat, and its detailed routing, repair
after the tree and sign-off's constraint checks did not fit this machine
(runs route-4 and repair-trial-5). The lane is therefore hardened once as
``wfe_lane``, and the top places four copies of that one layout in a row on
its south core edge, lane 0 at the west. The lane's flow and sign-off then run
on a quarter of the block, and the late change redoes only the top.

The slots follow from the block's core of 759.78 by 148.5 um
(``flow/partition.tcl``):

==================== ============ ===========================================
region               size         contents
==================== ============ ===========================================
west strip           19.872 um    clock and reset entry, reset synchronisers,
                                  APB registers, crossings, configuration root
lane slots           4 x 181.224  one ``wfe_lane`` each, R0, flush with the
                     by 140.4 um  south core edge
gaps                 3 x 2.376 um the configuration hop from lane to lane
east strip           7.884 um     scan ports and chain ends
north channel        8.1 um       the top's buffers and tree, status, reset
                                  and scan wires, the drops from the north
                                  pins to the lane pins
==================== ============ ===========================================

The channel's depth is the late change's strip (17 rows, 4.59 um) and 13
rows of 0.27 um (3.51 um) that the top keeps after the cut. About 30 wires
run along it (status and reset per lane, the scan enable and chains) and the
rows hold the clock buffers and the top's repair buffers, which take a few
hundred cells. The lane's height is 148.5 - 8.1 = 140.4 um, 520 rows, and
its width 181.224 um, about a quarter of the core less the strips. Every lane
origin is a multiple of 0.432 um, the least common multiple of the 0.054 um
site and the 0.048 um pitch of the M4 and M5 tracks, so that the lane's pins
fall on the top's tracks; with a 19.98 um west strip and 2.16 um gaps they
fell a quarter pitch off. The lanes therefore stand at a pitch of 183.6 um.
The lane's core lies 0.54 um inside its outline, 180.144 by 139.32 um.

Inside the lane the six macros stand in one row on its south core edge as in
the flat floorplan, with channels of
(180.144 - 91.96 - 3 x 1.08) / 3 = 28.31 um. The lane's own utilization,
cells and macros over its core, is what its floorplan check holds. The
block's target of 50% counts cells and macros of both levels over the block's
core, so with the top's own cells at about 300 um2 a block at 50% puts each
lane at (0.5 x 112,827 - 300) / 4 / 25,097.7 = 56.0% of its own core. The
lane's floorplan came to 13,680 um2, 54.5%, before placement (run lane-1).

Lane pins
~~~~~~~~~

=============================== ====== ========================================
pins                            edge   place
=============================== ====== ========================================
``in_valid``, ``in_ready``,     north  one row over the middle of the lane,
``in_key``, ``in_value``,              0.96 um pitch, M5. The block's
``in_index``, ``in_flags``             ``inK_*`` pins stand exactly above them
``clk``, ``rst``, ``scan_en``,  north  west of the row, same pitch, M5
``scan_in``, ``scan_out``,
``busy``, ``loaded``, ``ev_*``
``out_*``, ``out_ready``        south  split over the three channels, 0.384 um
                                       pitch, M5. The block's ``outK_*`` pins
                                       stand exactly below them
``cfg_in_*``                    west   from 136.4 um down, 0.576 um pitch, M4
``cfg_out_*``                   east   at the heights of ``cfg_in_*``, so that
                                       a lane's output meets the next lane's
                                       input across the gap
=============================== ====== ========================================

The lane's supply pins are its M7 straps (0.544 um wide, 10.8 um pitch). The
top's M8 straps cross them, and the vias at the crossings feed the lane.

Top floorplan
~~~~~~~~~~~~~

The top's own cells sit in rows in the west strip, the channel, the east
strip and the gaps, 1,929 cells after routing with stand-in lane views
(320 um2). The block's north pins ``inK_*`` stand exactly above lane K's
``in_*`` pins, and its south pins ``outK_*`` exactly below its ``out_*`` pins,
both on M5, so each is a straight drop in the channel or the 2.16 um below
the lanes. These ports have no port buffer in the top: the flow's
``buffer_ports`` put its buffers beside the lanes, and their wires then
crossed the lane abstracts. Each is driven and loaded by the lane's own
cells, within the lane's budget. The west pins (``clk`` at the top, down to
``irq``) and the east pins (``scan_en``, ``test_mode``, then each chain's
``scan_in`` and ``scan_out``) lie on M4 at 0.576 um pitch below 140 um, under
the cut line of 148.23 um.

The top's grid has M1 and M2 rails in its rows, M5 to M7 straps for its own
cells, M8 straps across the whole block and M9 straps with the block's
supply pins. The M8 straps are 1.6 um wide at a 10.8 um pitch, VDD centred
2.0 um above the south core edge and VSS 3.2 um above VDD. In lane
coordinates VDD lies at 1.2 to 2.8 um and VSS at 4.4 to 6.0 um, plus
10.8 um steps, in both outlines. They cross the lane's 17 M7 straps of each
net in 13 rows, 221 vias of each net over each lane (``flow/supply_sites.tcl``
writes their places), and the lane's drop run is fed at exactly those
vias. M9 straps are 1.6 um wide at a 10.8 um pitch, so that no point of an
M8 strap lies more than 5.4 um from an M9 strap.

The top's clock tree runs an unloaded trunk of ``BUFx12f`` from the west pin
to the middle of the lanes along the channel (at 144.32 um, inside what is
left after the cut), then a two-level H to the four lane clock pins. The
top's own ``clk`` registers hang on a tail from lane 0's tap that copies the
lane's clock path from its pin down to two levels above its gate copies,
cell for cell and wire for wire, so that they follow the lane registers at
both corners. With stand-in lane views the top registers came 6.1 ps before
the lane registers at SS and 14.8 ps after them at FF (``make
clock-offset``), where a plain buffer chain matched at SS came 21 ps early at
SS and 85 ps early at FF. ``pclk`` gets a stock tree.

Partition budgets
~~~~~~~~~~~~~~~~~

The block's port budgets count from the mean clock arrival at the port
registers, which are lane registers. The lane's own run counts from its own
mean, so each lane budget adds what lies between a block pin and the lane pin
and what the lane's run cannot see: the top's wire and port buffer (20 ps),
the offset between the top's registers and the lane's (20 ps as aimed), and
5% OCV on the top tree's part of the clock path (about 200 ps of insertion,
so 10 ps). The one lane layout serves both outlines, so it is held to the
worse of the two tops, and the channel after the cut is shorter.

==================== ========== =================== ============================
lane ports           block      lane budget         what the rest covers
==================== ========== =================== ============================
``in_*``,            400 ps     450 ps              wire and buffer 20, offset
``in_ready``                                        20, top tree OCV 10
``out_*``,           450 ps     500 ps              the same
``out_ready``
``cfg_in_*``,        none       581 ps, which       2 x 500 + 30 uncertainty
``cfg_out_*``                   leaves 500 ps       leaves 81 ps for the gap
                                each side           wire and the lanes' offset
``rst``, ``busy``,   none       650 ps              the top's wire of up to
``loaded``, ``ev_*``                                600 um in the channel
``scan_in``,         100 ps     800 ps (func),      the top's wire between lane
``scan_out``         (func)     5.0 ns (shift)      0 and the east edge, 660 ps
                                                    at SS in ``top-3``, offset
                                                    20, top tree OCV 10
==================== ========== =================== ============================

Every hold budget is 0 ps from the mean, as at the block. At the top the
reference of the block's ports is one of the top's own registers, and the
derates on the shared trunk come twice with no reconvergence credit on a path
from a port, so the lane inputs lost 40.6 ps of hold at SS in ``top-2``. The
top's ECO takes that up with hold buffers on the drops from the north pins,
in the channel (``top-3``).

Power grid and IR drop
----------------------

Signals route on M2 to M7, and M8 and M9 carry power only. The grid has M1 and
M2 rails, M5 straps, denser over the macros to reach their M4 pins, and M6 to M9
straps, with the block's supply pins on M9.

Static IR drop is held to 3% per rail, VDD and VSS each. That 3% is the
block's own share, measured from its M9 supply pins. The chip's grid above
those pins takes its own share of the chip's budget, and the two drops add.
At full activity the macros draw 20 x 1.5 + 4 x 0.7 = 32.8 mW, about 52 mA at
0.63 V. The cells' power comes from the workload run's activity, and no power
run has been made yet.

448 FOLLOWING on the 448/56 keys after the entry load of the write limit (write-limit-refill-1)
===============================================================================================

With the reach change, a CURRENT ROW or FOLLOWING start loads the write
limit ``k`` with its own row as the row enters. On ``CURRENT ROW AND 448
FOLLOWING`` over the 448/56 keys that lowered two figures: the rates run's
1,512-row segment from 2.700 to 2.679 rows per cycle and the 14,400-row
segment of ``rate_misses`` from 2.623 to 2.608. The pattern lies outside the
requirement, but both figures were stated before.

Cause
-----

We traced lane 0 on the 1,512-row segment in Verilator, with the entry load
switched off in a scratch copy and as it is in ``5eab4ad``. On this pattern
the input sits at the write limit, about 510 rows past ``c``, while the end
window reads about 376 rows behind it. The entry load moves the input's word
write to the cycle right after the row enters. Writes take the ring macro
before the end window's refill, so the read of the pair that holds the end's
stop row slips a cycle, the window runs dry for two cycles, and the row takes
6 cycles instead of 5::

    entry load off                                   as in 5eab4ad
    1313 ro=459 adv=4 fr=594 wr=970 we=0 ce=0        1313 ro=460 adv=4 fr=594 wr=970 we=0 ce=0
    1314 ro=460 adv=2 fr=594         we=0 ce=1       1314        adv=2 fr=594         we=1 ce=0
    1315        adv=2 fr=596         we=1 ce=0       1315        adv=2 fr=594         we=0 ce=1
    1316        adv=0 fr=596 wr=972  we=0 ce=1       1316        adv=0 fr=596         we=0 ce=1
    1317 row finishes                                1317        adv=0 fr=598              ce=1
                                                     1318 row finishes

This repeats on every second sparse row in stretches. The slower sparse rows
also shift the second middle segment's start by a row, and a later swap then
waits 15 cycles for a rebuild.

Trial
-----

A scratch copy took the entry load only while the end window has at most 8
written rows left to read (``written_end`` less the window's next read row).
In ``CURRENT ROW AND 125 FOLLOWING`` on keys in fours, 5,117 of 5,995 row
entries see 0 to 3 rows left, so the load stays there. All 12 bench runs
passed except the listed ``rate_misses``, and only these figures changed:

===================================================== ============= =========
segment                                               5eab4ad       trial
===================================================== ============= =========
rates, 448 FOLLOWING, 1,512 rows                      2.679         2.703
rate_misses, 448 FOLLOWING, 14,400 rows               2.608         2.626
rates, CURRENT ROW AND 125 FOLLOWING, fours, both     2.665, 2.665  same
===================================================== ============= =========

Switching the entry load off altogether takes ``CURRENT ROW AND 125
FOLLOWING`` on fours to 2.515 and 2.511, below its floor. The trial is not in
the RTL of release-6, which was laid out before it ran, and it was neither
synthesised nor timed. Its bound of 8 rows was chosen from traces of two
patterns, not derived, and 2.626 is still below the 2.662 of release-3.

First pass towards GDS: clock tree, global and detailed route
=============================================================

The run is ``route-1``: ``make final`` on the detailed placement of
``place-6`` (RTL ``609ee6e``), with the flow as committed in ``5125d1c``
and 12 threads. The clock tree stage ran with ``WFE_CTS_SETUP_REPAIR=0`` and
``WFE_CTS_HOLD_REPAIR=0``, because at this size each repair runs for more than
an hour (``cts-2``), so every slack figure below is before any repair after
placement. The detailed router was stopped during its second pass, after
2 h 10 min, at the session's end. No routed database, GDS or sign-off run
came from it.

Clock tree
----------

The stage took 1,947 s and 17.4 GB. The tree has the designed structure of
``cts-1``: each lane's gated net got 904 to 917 leaf buffers at a depth of 6
or 7, and the 28 SRAM clock pins went onto leaves whose drivers lie 3.2 to
17.4 um away. The balancing step put every free branch within 10 ps of its
lane::

  [INFO FLW-0211] lane 0 gated registers 9676, mean arrival 788.3 ps
  [INFO FLW-0211] lane 3 gated registers 9676, mean arrival 781.5 ps
  [INFO FLW-0212] clk_free_lane0123820: 238 registers, 618.0 ps before, 7 delay buffers, 798.2 ps after, lane 0 at 788.3 ps

The clock report (``make clock-report`` on ``4_cts.odb``, one corner a
session, placement parasitics) passes every line at both corners:

============================================ ============ ============
figure                                       SS           FF
============================================ ============ ============
insertion delay, mean over 39,786 registers  737.0 ps     491.4 ps
spread of insertion (max - min)              65.6 ps      51.0 ps
port registers, worst lane off the mean      33.5 ps      33.1 ps
  (limit 55.6 ps, review finding R8)
SRAM clock pins against their lane's         +2.2 to      -0.3 to
registers                                    +28.5 ps     +16.0 ps
============================================ ============ ============

Timing with the tree, before any repair (the stage's own report, SS for
setup, the worse corner for hold)::

  tns max -863964.75
  wns max -192.01
  worst slack min -106.79

Setup lost 49 ps to the tree against ``place-6`` (-143 ps). The worst
endpoints are the paths named in ``runs/place_6.rst``: ``done_wide``,
``front_left``, ``floor_gap`` and ``back_key`` in the frame unit. Hold misses
come in two groups. Scan inputs of flip-flops that follow each other in a
chain miss by up to 107 ps, since the flow's constraints leave ``scan_en``
free. The ``in*`` skid registers of the input unit miss by up to 67 ps at SS
and 56 ps at FF, because an input budget of 0 ps at the low end meets a
register clocked about 740 ps after the pin. Both need the hold repair that
this run left out.

Global route
------------

The stock stage runs the router's pin access first. On the ``cts-1``
database it took 1,539 of the stage's 1,963 s on 8 threads, and the detailed
router then ran the same pass again. ``flow/grt_pre.tcl`` now leaves pin
access to the detailed router, and the stage took 412 s. The route has no
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             3507578       1310019           37.35%             0 /  0 /  0
  M3             4659092       1440527           30.92%             0 /  0 /  0
  M4             3597688        643112           17.88%             0 /  0 /  0
  M5             3727272        229989            6.17%             0 /  0 /  0
  M6             2677559        253340            9.46%             0 /  0 /  0
  M7             2708706         11143            0.41%             0 /  0 /  0
  Total         20877895       3888130           18.62%             0 /  0 /  0

Detailed route
--------------

Pin access took 17 min for 251,443 instance groups. The first pass took
88 min and 15.5 h of CPU time and left 129,105 violations, most of them on
M2::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4
  EOL                  0      0   9145      0   1161      0    402
  Metal Spacing      174      0   3055      0   5525      0    273
  Recheck             39      0  21865      0  13465      0   2618
  Short                0      5  11091    354   1945     49    359
  eolKeepOut           0      0  50610      0   4081      0   1588
  [INFO DRT-0267] cpu time = 15:30:09, elapsed time = 01:28:23, memory = 40882.12 (MB), peak = 47735.71 (MB)

The router's memory reached 47.7 GB on 12 threads, more than the machine's
48 GB with the other work on it, so swap was added during the run and part of
the router was paged out. The second pass had 85,612 violations at 40%, after
42 min, when the run was stopped.

Cause and next steps
--------------------

The block's size decides this stage as it does placement: 405,000 cells give
4.4 million vias, a first pass of an hour and a half and a router larger than
the machine. The M2 misses sit where the global route is most used (37% of
M2 against 31% of M3), in the lane channels. The steps, in order:

- Fewer cells. The lane's state in flip-flops is the cause (``doc/spec.rst``,
  "Size and KEYS_PER_CYCLE"), and only a lane rework that moves the queues
  into memories reaches the ceiling of 100,000.
- Until then, the detailed router on 8 threads, alone on the machine, to stay
  within memory, and a stop after the first passes
  (``DETAILED_ROUTE_END_ITERATION``) to reach a first GDS at all.
- A global-route layer adjustment that moves demand from M2 to M3 and M4,
  judged at global route.
- Hold repair after the tree, now that the stage can run it alone, or as the
  routed ECO.

Not run: the clock tree's setup and hold repair, detailed routing to the end,
fill, extraction, GDS, the hand-off views and ``signoff run`` on a routed
database.

Trial global route of the placed strip
======================================

Before the clock tree existed we wanted to know whether the strip routes at
all. We took the database of ``place-fast`` after ``repair_design`` (RTL
``88dd36d``, placed without timing), legalized it with ``detailed_placement``
and ran ``global_route`` on 2 threads with the platform's layer adjustment of
0.25, signals and clocks on M2 to M7.

================================ ======================================
figure                           value
================================ ======================================
cells after legalization         358,081, no placement failure
nets routed                      360,903 (no clock tree yet)
overflow                         0 on every layer, no extra iteration kept any
total wirelength                 2,780,804 um
runtime                          17 min 22 s in the router, 18 min in all
================================ ======================================

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             3512801       1254425           35.71%             0 /  0 /  0
  M3             4659092       1383445           29.69%             0 /  0 /  0
  M4             3597688        631021           17.54%             0 /  0 /  0
  M5             3727272        193891            5.20%             0 /  0 /  0
  M6             2677559        193409            7.22%             0 /  0 /  0
  M7             2708706          7370            0.27%             0 /  0 /  0
  Total         20883118       3663561           17.54%             0 /  0 /  0

The strip is not short of tracks: the busiest layer, M2, is about a third
used, and M5 to M7 are nearly free above the macros. Routing at this size is
a question of run time, not of congestion.

The router warned ``GRT-0036 Pin ... is outside die area`` for all 930
pins. The pin file placed each pin's centre on the die edge, so half of every
pin lay outside. ``cd35c10`` moves each pin half its length inside, and
``check_pins`` now fails on the old floorplan.

Not run: detailed routing. No clock tree was in this database, so clock nets
and their rules are not in these figures.

With the clock tree
-------------------

The same command on ``4_cts.odb`` of ``cts-1`` (the same placement with the
designed tree and hold repair) routed 373,446 nets with no overflow in
1 min 56 s, since no overflow iteration was needed this time. No SDC was read,
so the router took the clock nets as signal nets::

  M2             3512803       1282897           36.52%             0 /  0 /  0
  M3             4659092       1412676           30.32%             0 /  0 /  0
  Total         20883120       3743584           17.93%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2840568 um

That database predates the pin fix, so all 930 pins were again reported
outside the die.

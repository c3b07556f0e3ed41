Global placement with the start window's read decided a cycle ahead
===================================================================

The RTL at ``609ee6e`` decides the start window's front-stack read a cycle
before it goes to the macros (review row P10), so the rebuild's write port and
the window append wait for a register and the ripple fetch compare of
``place-5`` is no longer on a path into the start window. The window holds 10
entries for the longer refill. The run is ``make place`` on 8 threads with the
flow as committed in ``609ee6e``. The first figures are from the global
placement (``3_3_place_gp.odb``, 1,875 s in the placer), read with placement
parasitics at SS as for ``place-4`` and ``place-5``.

=============================== ============ ============
figure, global placement        ``place-5``  ``place-6``
=============================== ============ ============
worst lane register path        -351 ps      -350 ps
total negative slack (with the  -1,724 ns    -1,614 ns
scan paths of the flow's SDC)
=============================== ============ ============

The start-window paths are gone, but the worst slack did not move, because
the next paths were only a picosecond behind. They run through the start
pointer's pop and then a second compare with the same threshold::

  Startpoint: u_lane3/u_frame/start_threshold[11]$_DFFE_PP_
       640 v u_lane3/u_frame/_41938_/Y (NOR2x1_ASAP7_75t_R)    pops of the start window
       932 ^ u_lane3/u_frame/_42004_/Y (OR3x1_ASAP7_75t_R)     pop count, key select
      1407 v u_lane3/u_frame/done_wide$_DFFE_PP_/D             compare of the last popped key
      -350   slack (VIOLATED)

The start-wide flag compares the last popped key with the start threshold
once more, after the pop count has chosen it. Each window entry's own compare
with the threshold is already made for its pop, so the flag can be selected
from those bits instead of computed again. That change, and the same pattern
in the back key's update (``back_key``, -337 ps, from the end pointer's step
count), are the next RTL work and are not made.

After detailed placement and setup repair on the worst fifth of the failing
endpoints (5,029 s, the machine shared with other runs):

=============================== ============ ============
figure, after setup repair      ``place-5``  ``place-6``
=============================== ============ ============
worst lane register path        -167 ps      -143 ps
total negative slack            -654 ns      -615 ns
=============================== ============ ============

The repair ended with ``RSZ-0062 Unable to repair all setup violations``
after 6,819 resizes (5,724 of them Vt swaps), 207 buffers and 45 clones. The
worst endpoints are the start-wide flag and the start pointer's
``front_left`` register of lanes 0 and 1 (-143 and -142 ps), the paths named
above. Not run on this placement: the clock tree, hold repair, routing, and
the cell and Vt counts.

Detailed placement after the start-window read fix
==================================================

The RTL at ``b990b5a`` lets the start window's front-stack read issue in the
cycle of a flush (review row P9), on top of the partition-end register of
``place-4``. The pins now end on the die edge (``cd35c10``). The run is
``make place`` on 8 threads with the flow as committed in ``b990b5a``:
synthesis, scan swap, floorplan, timing-driven global placement, scan stitch,
``repair_design``, detailed placement and setup repair on the worst fifth of
the failing endpoints, timed at SS with placement parasitics, 5% OCV and the
flow's reading of the constraints (``scan_en`` free).

=============================== ============ ============ ============
figure                          ``place-3``  ``place-4``  ``place-5``
=============================== ============ ============ ============
worst path, global placement    -834 ps      -678 ps      -351 ps
worst path, after setup repair  -609 ps      not run      -167 ps
total negative slack, after     -3,173 ns    not run      -654 ns
global placement time           39 min       41 min       34 min
setup repair time               33 min       not run      59 min
=============================== ============ ============ ============

The repair time rose because a CI run and two other jobs shared the machine.
It ended as before with ``RSZ-0062 Unable to repair all setup violations``
after 6,854 resizes (5,795 of them Vt swaps), 128 buffers and 57 clones.

=============================== ==============================================
placed design                   value
=============================== ==============================================
standard cells                  387,642 logic cells and 17,584 taps
logic cell area                 48,066 um2
SLVT share (``check_vt``)       18.49% of the logic cells by count, limit 32%
pins (``check_pins``)           930 of 930 at the pin file's place, 0 misses
=============================== ==============================================

With the write-port path gone, the worst path at global placement starts at
the fetch compare of the start window's read::

  Startpoint: u_lane1/u_frame/rebuild_first[0]$_SDFF_PP0_
       629 ^ u_lane1/u_frame/_43298_/Y (XNOR2x2_ASAP7_75t_R)   after 10 MAJx2
       712 v u_lane1/u_front_stack/_5161_/Y (NOR2x1_ASAP7_75t_SL)
  Endpoint: u_lane1/u_frame/front_key[0][60]$_DFFE_PN_
      -351   slack (VIOLATED)

The 12-bit compare of the fetch row with the back region's first row was
mapped as a ripple of ten majority gates (450 ps). The frame is synthesised as
a module of its own, so ABC took the frame's port as the end of the path,
with the whole period left, and chose the small ripple. ``609ee6e`` decides
the read a cycle ahead, so the front stack's write port waits for a register
(review row P10). That change is in ``place-6``.

After the repair the worst paths are spread over the frame and the result:

=========================================== ======= ================================
endpoint                                    slack   start
=========================================== ======= ================================
``u_lane1/u_frame/done_wide``               -167 ps ``rebuild_last`` (the end row)
``u_lane1/u_result/partial1[0][34]``        -163 ps ``done_config`` (aggregate select)
``u_lane2/u_frame/floor_gap[11]``           -162 ps ``rebuild_last``
``u_lane2/u_frame/front_left[11]``          -162 ps ``window_key[8]``
=========================================== ======= ================================

Not run on this placement: the clock tree (see ``cts-2``), hold repair,
routing. The fast corner was loaded during the repair but its figures were
not read.

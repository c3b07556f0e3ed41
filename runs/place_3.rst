Detailed placement with setup repair
====================================

The RTL at ``88dd36d`` (the same lane as ``place-2``) went through every
placement stage with the flow as committed in ``89b9ce0``: synthesis of lane
and top, the scan swap on the synthesised database, the floorplan, timing-
driven global placement, the scan stitch, ``repair_design``, detailed
placement, and setup repair on the legal placement with both corners loaded
(``flow/place_repair.tcl``, the worst 20% of the failing endpoints). It is
the first run in which the crossing bounds reached placement intact
(``scan_swap_exceptions.rst``). Timing is with placement parasitics, 5% OCV
and the flow's reading of the constraints (``WFE_SCAN_FREE=1``).

=============================== ================ ==================
figure                          before repair    after repair
=============================== ================ ==================
worst setup slack, SS           -834 ps          -609 ps
total negative slack, SS        -2,022 ns        -3,173 ns
failing endpoints               12,131           not counted
crossing bounds (path delay)    met              met, +851 ps worst
=============================== ================ ==================

Total negative slack rose during the repair because it resized only the
worst fifth of the endpoints, and detailed placement moved cells after it.
The repair ended with ``RSZ-0062 Unable to repair all setup violations``
after 5,328 resizes (4,912 of them Vt swaps), 74 buffers and 18 clones.

=============================== ==================================
placed design                   value
=============================== ==================================
standard cells, taps included   407,831
flip-flops, all scan            39,385 in nine chains
chains 0 to 7, chain 8          4,864 to 4,929 flops, 343 flops
cell area                       48,765 um2
utilization, cells and macros   48.8% of 159,918 um2
Vt share of cells               SLVT 16.8%, LVT 30.5%, RVT 52.7%
check_floorplan                 7 passed, 0 failed
=============================== ==================================

================================ ==========================================
stage, 8 threads                 time
================================ ==========================================
synthesis, lane and top          7.4 min
scan swap                        about 2.5 min
floorplan (2_1 to 2_4)           3.5 min
global placement (3_3)           39 min, 2,235 s of it in the placer
``repair_design`` (3_4)          5.3 min
detailed placement and repair    41 min, 1,998 s of it in the setup repair
whole ``make place``             97 min
================================ ==========================================

Every one of the 40 worst endpoints is a start-window register of a lane's
frame unit, and every path starts at the frame's partition index::

  Startpoint: u_lane0/u_frame/part[0]$_DFFE_PP_
  Endpoint: u_lane0/u_frame/front_suffix[0][29]$_DFF_P_
     1661.3   data arrival time
    -609.2   slack (VIOLATED)

The path runs through about 55 cells, 60% of them SLVT already, and
through one gate of ``u_front_stack`` on its way back into the frame. The
other endpoints among the 40 are ``front_key[0..4]`` and ``front_suffix[0..4]``
of lanes 0, 2 and 3. The APB group's worst path is +4,412 ps.

The outline was set from the first synthesis. From the placed cell area it
would be 2 x (48,765 + 29,213) = 155,956 um2 of core, a die of about 896 by
179.2 um at 5:1; the present 907.2 by 181.44 um die holds the design at 48.8%,
inside the 50% +/- 1.5 of the floorplan check, so it was not changed while the
lane is still being reworked.

On this database ``tests/cases/floorplan_bad.tcl`` (a mirrored macro turned to
R0, a result pin moved north, chain 3 opened, ``MAX_ROUTING_LAYER=M8``) made
the floorplan check fail with exactly the four misses of
``floorplan_bad.expected``, and no other.

Not run: clock tree, hold repair, routing, sign-off timing. Shift timing was
not judged. The fast corner was loaded during the repair but its figures were
not read.

Placement and clock tree with repair on the narrowed lane
=========================================================

The run is ``place-7``: synthesis, floorplan, placement with setup repair and
the clock tree with hold repair, from an empty build folder, on the RTL and
flow of ``ac4923a`` (RTL as in ``37e7c6f``: the narrowed lane of
``runs/lane_size_1.rst`` and the frame compares of ``runs/rtl_timing_7.rst``),
on the outline of 869.4 x 173.88 um and 8 threads::

  make place WFE_PLACE_REPAIR=1
  make cts WFE_PLACE_REPAIR=1 WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=1

The first attempt stopped after global placement, because the scan-port
buffers of ``90e676d`` read a variable that the flow's hook procedure did not
share. ``ac4923a`` fixed that, and the stage ran again from global placement.

Placement
---------

The synthesised netlist has 344,297 cells, 307,997 of them without buffers
and ties, and 36,989 registers (sign-off's size check on this run's
``1_2_yosys.v``; 349,980 logic cells at ``83f120b``).

========================================== =============
step                                       time
========================================== =============
global placement (timing and routability)  959 s
repair_design                              101 s
detailed placement and setup repair        1,259 s
========================================== =============

Setup at SS after detailed placement, with ideal clocks, 30 ps of
uncertainty and 5% derate, from the flow's own report
(``3_place_timing.rpt``):

============================== ================= ================
figure                         before repair     after repair
============================== ================= ================
worst slack                    -213.7 ps         -63.1 ps
total negative slack           -132.3 ns         -116.9 ns
worst endpoint                 ``out3_valid``    ``u_back`` stage
============================== ================= ================

The repair worked on the worst fifth of the 8,693 failing endpoints. It
resized 5,013 cells (4,408 of them Vt swaps), inserted 97 buffers, cloned 48
cells and swapped pins on 230, and ended with ``RSZ-0062``. The placement
goal of -55 ps is missed by 8 ps. ``place-6`` on the first outline and RTL
``609ee6e`` ended at -143 ps.

The worst 40 endpoints lie within 6 ps of each other, in four groups: the
back aggregate's quad stage (``stage_quad``), the end pointer's ``back_key``,
the start pointer's ``floor_gap`` and the result's ``partial1``. The worst
path has two of the aggregate's operators in one cycle, a pair and then a
quad, each with its own carry chain::

  Startpoint: u_lane0/u_frame/group_mask[3]$_DFF_P_
     209.9 v u_lane0/u_back/place88942/Y (BUFx6f_ASAP7_75t_L)        step select, fanout 17
     648.2 v u_lane0/u_back/g_pair[1].u_pair/_1092_/Y (AO21x1)       pair MIN/MAX and add
    1036.7 ^ u_lane0/u_back/g_quad[0].g_two.u_quad/place62981/Y     quad compare and select
    1114.1 ^ u_lane0/u_back/stage_quad[0][7]$_DFF_P_/D
     -63.1   slack (VIOLATED)

A register between the pair and the quad stage would take about 400 ps off
this path, at one cycle more of latency in the back aggregate. That change is
not made.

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

Clock tree
----------

The tree stage ran twice on this placement, each time with hold repair after
the tree and without setup repair. The lane taps and the free branches
balanced as designed (``FLW-0211``/``FLW-0212``)::

  [INFO FLW-0211] lane 0 gated registers 8563, mean arrival 771.7 ps
  [INFO FLW-0211] lane 2 gated registers 8563, mean arrival 762.3 ps
  [INFO FLW-0212] clk_free_lane1103731: 238 registers, 669.9 ps before, 4 delay buffers, 775.7 ps after, lane 1 at 772.0 ps

With the tree and placement parasitics, before any repair, the worst setup
slack was -308.2 ps (TNS -284.7 ns) and the worst hold slack -100.3 ps, so
the tree cost about 245 ps of setup against the ideal clock of placement.

Hold repair did not converge:

================ ============ ============ ============
iteration        buffers      worst hold   hold TNS
================ ============ ============ ============
0                0            -100.3 ps    -43.1 ns
570              1,871        -48.3 ps     -15.8 ns
2,370            4,189        -48.3 ps     -0.44 ns
4,240            6,001        -48.3 ps     -0.35 ns
================ ============ ============ ============

From about iteration 2,400 it added a buffer an iteration while the total
stayed put, and the worst endpoint, the scan input of a lane 3 start-window
flop (``u_lane3/u_frame/front_suffix[5][30]$_DFFE_PN_/SI``), never moved.
The first attempt was stopped after 4,240 iterations (58 minutes). The second
had ``-max_iterations 2500`` added to the repair, which did not stop it
either, and it was stopped after 2,900 iterations. Neither wrote a database,
so there is no clock report, global route or routed figure from this
placement. The stalled endpoint is not diagnosed.

What the run shows for the next pass: placement with repair comes within 8
ps of its goal on this RTL, the tree itself takes about 245 ps of setup that
a setup repair after the tree must recover, and hold repair after the tree
needs a bound or a fix for the endpoints it cannot mend.

Placement at the frozen RTL with the clock gates of synthesis
=============================================================

The run is ``place-8``: synthesis, floorplan and placement with setup repair
from an empty build folder, at ``92ed777`` on 8 threads::

  make place WFE_PLACE_REPAIR=1

Against ``place-7`` it has the RTL changes for the throughput runs
(``runs/rate_frames_1.rst``, ``runs/rate_partitions_1.rst``), the clock gates
of synthesis (``runs/clock_gates_1.rst``), the scan-port buffers and the
outline derived at the freeze, 839.7 x 167.94 um. The window array's names
(``runs/rtl_check_1.rst``) came after it and are not in this netlist.

========================================== =============
step                                       time
========================================== =============
synthesis (lane and top side by side)      about 3 min
global placement (timing and routability)  1,476 s
repair_design                              124 s
detailed placement and setup repair        1,557 s
========================================== =============

The flow reports 65,921 um2 of cells and macros after placement, 48.2% of the
core.

Setup at SS after detailed placement, with ideal clocks, 30 ps of
uncertainty and 5% derate, from the flow's own report
(``3_place_timing.rpt``):

============================== ================= ================= ================
figure                         ``place-7``       ``place-8`` before ``place-8`` after
                               after repair      repair            repair
============================== ================= ================= ================
worst slack                    -63.1 ps          -211.6 ps         -50.5 ps
total negative slack           -116.9 ns         -136.3 ns         -78.2 ns
failing endpoints              8,693             8,779             not counted
============================== ================= ================= ================

The placement goal of -55 ps is met by 4.5 ps. The repair worked on the
worst fifth of the failing endpoints, resized 5,092 cells (4,295 of them Vt
swaps), inserted 125 buffers, cloned 37 cells and swapped pins on 209, and
ended with ``RSZ-0062``.

Of the worst 40 endpoints, which lie within 2 ps of each other, 24 are the
end pointer's ``back_key``, 14 the result's ``partial1``, one the start
pointer's ``floor_gap`` and one the start window. The worst runs from the frame's rebuild bookkeeping through
the end pointer's step count to the back key::

  Startpoint: u_lane2/u_frame/rebuild_last[2]$_SDFF_PP1_
     437.8 v u_lane2/u_frame/_36075_/Y (AO221x2_ASAP7_75t_SL)
     796.7 v u_lane2/u_frame/_47059_/Y (OA211x2_ASAP7_75t_SL)
     984.0 v u_lane2/u_frame/place57362/Y (BUFx3_ASAP7_75t_L)    fanout 18
    1099.8 ^ u_lane2/u_frame/back_key[31]$_DFFE_PP_/D
     -50.5   slack (VIOLATED)

The back aggregate's pair and quad stage, the worst in ``place-7``, is no
longer among the worst forty.

Clock tree
----------

``make cts`` with no repair after the tree (``WFE_CTS_SETUP_REPAIR=0
WFE_CTS_HOLD_REPAIR=0``) took 17 minutes, and ``make clock-report`` then
read the tree with placement parasitics at the slow corner. The lane gates'
registers came out unbalanced between the lanes::

  [INFO FLW-0211] lane 0 gated registers 8995, mean arrival 817.9 ps
  [INFO FLW-0211] lane 1 gated registers 8995, mean arrival 883.0 ps
  [INFO FLW-0211] lane 2 gated registers 8995, mean arrival 828.4 ps
  [INFO FLW-0211] lane 3 gated registers 8995, mean arrival 839.0 ps

and the port registers miss the 5% limit in every lane, lane 1 the most::

  FAIL slow lane 0 port registers within 55.6 ps of the mean (mean 795.7 ps, worst 58.2 ps)
  FAIL slow lane 1 port registers within 55.6 ps of the mean (mean 795.7 ps, worst 69.4 ps)
  registers on clk 36126, min 559.8 ps, mean 787.8 ps, max 937.0 ps, skew 377.2 ps

Every SRAM clock pin now lies within the report's limit of its lane's
registers (the worst, lane 0's delay buffer, +46.6 ps), so review row P14 did
not recur on this tree. The make target stops at the first failing corner, so the
fast corner was reported by the same script in a session of its own. It
passes, 49.9 to 53.6 ps off a mean of 530.9 ps, with every register between
380.5 and 630.2 ps.

With the tree, before any repair, setup at SS is -358.3 ps (TNS -629.8 ns)
and hold -304.5 ps. Both worst groups are new with the clock gates of
synthesis:

- Setup: the enables of the inferred gates (``ICGx1_ASAP7_75t_R/ENA``). The
  worst gate's clock pin sees the clock at 650.9 ps, 321.7 ps before the
  register that launches its enable (972.6 ps), and the enable path itself
  is 1,105 ps long::

    Startpoint: u_lane1/u_frame/start_threshold[1]$_DFFE_PP_
    Endpoint: u_lane1/u_frame/_67246_ (rising clock gating-check end-point clocked by clk)
       972.6   clock network delay (propagated)
      2078.1 ^ u_lane1/u_frame/_67246_/ENA (ICGx1_ASAP7_75t_R)
       650.9   clock network delay (propagated)
       -87.5   library setup time
      -358.3   slack (VIOLATED)

  A gate's clock must lead its registers by the delay of its own branch, so
  its enable has a cycle less that branch and the gate's setup. Synthesis
  infers gates without looking at the enable's depth.

- Hold: scan inputs between registers on branches of different depth, the
  configuration slot of lane 1 into its current-row registers and the APB
  register file's chain, for example
  ``u_lane1/u_config/slot_config[129]`` to ``u_lane1/u_current/row_config[51]/SI``.

What the tree needs next: no inferred gate on an enable too deep for the
gating check (or the enable registered a cycle ahead where the RTL allows);
the lanes' gated trees balanced to one another; scan chains ordered by clock
branch as well as by place, or hold buffers on the chain. None of these is
made, and no repair, global route or routing ran on this placement.

``runs/wfe_placed.png`` was drawn from this run's tree database by ``make
picture PICTURE_KIND=placed`` (it now shows ``place-12``): cell density over the new outline, with the
six macros of each lane along the south edge.

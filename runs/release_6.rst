Release run, release-6
======================

The frame unit changed in five ways (a refill read carries its rows to its
load, the start window's slot mask, the end's reach counted from a final
start, the floor-driven first rebuild and the guard past a ready middle
segment), the lane's scan chains follow the clock branches, and the lane's
timing models keep the driving cell on the data inputs. So the lane and both
outlines were laid out again with ``make signoff RECORD=1``.

The run started at 11:21 from a clean checkout of ``1e6dc4b`` on an empty
build folder, after a first start from ``5eab4ad`` was stopped 23 minutes
in: that RTL held one-hot selects that cost 189 um2 of synthesised cells and
broke CI's lane floorplan check (58.2%), and ``1e6dc4b`` takes them out
again. At 12:15 and 12:20, before the lane's sign-off, the checkout was
fast-forwarded to ``a9ad49c`` and ``fe7f69c``, which change the testbench,
records and documents only, so the lane's sign-off read ``fe7f69c``'s bench.
No input of a flow stage differs.

The lane, lane-9
----------------

The lane reached its GDS and views in 149 minutes with 14 threads. Repair at
global routing took 70 minutes (lane-8: 26) and ended at -33.3 ps on 126
endpoints (lane-8: -37.5 ps on 246). Insertion 366.4 ps at SS and 220.5 ps
at FF (lane-8: 367.0 and 218.4).

The scan chains hold 4,256 and 4,257 flops. After the tree, the hold repair
put 1,363 hold buffers on scan hops, against 3,004 in lane-8, and the final
lane holds 2,294 HB4xp67 and 132 BUFx2 hold buffers, 244 um2 (lane-8: 3,788
and 201, 402 um2).

Sign-off of lane-9 (``lane-signoff-7``, ``-j 3`` beside both tops)::

  SIGNOFF FAIL wfe_lane (not signed off): 20 passed; failed: clocks,
  electrical; open: bench, coverage, mutants, gatesim, slack

============================== =========================== ===========================
item                           lane-8 (release-5)          lane-9
============================== =========================== ===========================
setup at SS                    -35.3 ps, 93 endpoints,     -20.9 ps, 9 endpoints,
                               -1.455 ns in all            -0.091 ns in all
hold (worst)                   +2.8 ps                     +4.1 ps
slew at SS                     2 pins, 320.1 and 320.0 ps  pass
clock slew at TT               53.5 ps                     65.8 ps on one pin
port registers, mean           50.2 ps                     16.2 ps
IR drop, worst rail (est.)     0.77%                       0.77%
power at TT (estimate)         39.87 mW                    39.63 mW
cell area (sign-off)           7,954 um2                   7,756 um2
synthesised cells              43,330                      43,127
lane placed utilization        57.8%                       57.7%
============================== =========================== ===========================

``electrical`` failed only on the two slew rows of lane-8, under which
nothing fails now; they are removed. ``clocks`` failed on one pin,
``u_result.emit_from_buffer/CLK``, at 65.8 ps at TT against 60 ps. It hangs
on ``clkbuf_leaf_204_lane_clk_regs`` (BUFx12) with five other loads within a
13 by 19 um box; the cause is not traced, and the pin is now listed.

The worst setup path runs from ``u_frame.end_threshold[2]`` into
``u_frame.done_wide_n``, through the end window's key compare and the end's
settle. The other endpoints are six bits of ``u_frame.b``,
``u_back.group_total[28]`` and ``u_frame.back_key[10]``. A routed-database
STA on the flow's own parasitics read the same -20.87 ps before sign-off.

The two outlines
----------------

Both tops started over lane-9's views at 157 minutes, side by side on 6
threads each. They were in their ECO stage at 238 minutes, when this record
was written, and the run was stopped with the session. Their sign-off, flat
timing and our own checks on them were not run in this release.

Our own checks
--------------

From a second checkout (run ``own-checks-6``):

=========================================== ==================================
check                                       result
=========================================== ==================================
``make lane-check-floorplan`` and ``-bad``  **FAIL** 57.7% against 55.9% +/-
                                            1.7 (7,187 um2 of cells); the
                                            other six items pass
reset-x and its fault, lane-gate, formal    PASS, each with its planted fault
``make lane-picture``                       ``runs/wfe_lane_routed.png``
=========================================== ==================================

Not run on release-6: ``make check-utilization``, ``check-vt``,
``check-port-buffers``, ``clock-offset``, ``compare-outlines``,
``scan-sim`` and ``flat-timing``, which need the tops.

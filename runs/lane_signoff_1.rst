Sign-off of the routed lane
===========================

The run is ``lane-signoff-1``: ``signoff run signoff/wfe_lane.toml -j 4`` on
the final database and GDS of ``lane-3`` (RTL and flow ``2153f39``; the
sign-off configuration of ``1b641fc``, whose lane RTL is the same). It took
24 min 15 s at a peak of 8.9 GB. The verdict::

  SIGNOFF FAIL wfe_lane (not signed off): 21 passed; failed: gatesim, slack,
  clocks, electrical, record; open: bench, coverage, mutants; not applicable:
  frozen, antenna, levels, goals, faults

Passed: lock, rebuilt, placement, size, grid, structure, design, equiv,
crossings, lvs, parasitics, corners, routing, macros, power, ir, sdc,
constrained, exceptions, drc and rtl. The figures that the targets name::

  synth_cells=41874 logic_cells=38105 registers=8478
  cell_area_um2=7722.9 macro_area_um2=7303.3 utilisation_pct=60.28
  router_violations=0 drc_violations=0 (57 of 285 windows)
  power_mw=39.65 (macros 24.02, clock 5.94) ir_drop_pct=0.770 (limit 2)
  setup_slack_func_SS_ns=-0.009155 hold_slack_func_FF_ns=-0.000419
  setup_slack_func_TT_ns=0.219 setup_slack_func_FF_ns=0.285
  clock_arrival_clk_func_SS_ns=0.340 clock_skew_ns=0.051 port_skew_ns=0.021
  clock_slew_ps=62.46

The drop run was fed at the 221 VDD and 221 VSS vias of the top's M8 straps
over the lane (``signoff/wfe_lane_supply.toml``), as review row T3 asks.
The figures of power and drop rest on the SRAMs' stated power and are
estimates.

What failed
-----------

================ ============================================================
check            misses
================ ============================================================
slack            setup -9.2 ps at SS in func, 36 of 18,334 endpoints, -0.136 ns
                 in all, from ``u_frame.rebuild_last`` through 34 SLVT cells
                 into ``u_frame.back_key`` and ``u_frame.b``; hold -0.4 ps at
                 FF at three data pins of ``u_rowbuf_cur``
clocks           slew 62.5 ps at TT (60 at most) at one register clock pin of
                 8,478, ``u_result.emit_outside``
electrical       five enable pins of one split gate group at 321.3 ps of slew
                 at SS (320 at most)
gatesim          only the listed ``rate_misses`` run, on both netlists
record           no ``runs/signoff.csv`` yet
================ ============================================================

The setup paths are the ones that global-route repair left at -26.3 ps; the
extracted parasitics read 17 ps better. The capturing registers sit on a
branch that arrives about 48 ps before the launching register's, so the
path loses that to skew as well as to its depth.

The constraint audit (``sdc``, ``constrained`` and ``exceptions``) took 749 s
here, against 4 h 24 min on the flat block's ``route-4``. The lane has a
quarter of the flat block's registers, 3 exceptions against 20, no excepted
endpoint against 331, and 605 gate copies against the flat block's 1,832. We
did not time the audit's parts, so which of these made the flat run so long
is not known. On the two levels the audit no longer limits a run.

The ECO
-------

``make lane-eco`` repaired the database of ``lane-3`` on its extracted
parasitics (``lane-eco-1``): repair_design mended the two slew nets, setup
repair took the 36 endpoints to +0.49 ps by resizing 26 cells, and hold
repair inserted 362 buffers::

  Timing before the ECO
  worst slack max -9.15
  worst slack min -0.42
  final |       0 |      26 |        0 |      0 |    10 |    +0.0% |    0.488 |        0.0 |        0.0 |      0 | u_frame.b\[10\]$_SDFFE_PP0P_/D
  final |       0 |     362 |            0 |    +0.2% |  10.007 |   0.000 | u_frame.value_n[5]$_DFFE_PP_/SI
  [INFO FLW-0241] 824 nets changed in the ECO
  [INFO FLW-0242] 13185 unchanged nets near new or moved cells rerouted

The detailed router's first pass then grew to 489,303 violations at 60% of
the lane, against 17,555 for the whole lane in ``lane-3``, and we stopped it.
The ECO now routes every signal net again from the kept guides unless
``WFE_ECO_REROUTE=near`` asks for the old way.

The second ECO (``lane-eco-2``, flow of ``e31d4b3``) repaired the same way,
then routed every signal net again from the kept guides: the router went
17,304, 2,562, 1,856 and on to no violation. Its own extraction afterwards::

  Timing after the ECO
  worst slack max -13.64
  worst slack min 7.47
  tns max -229.62

Hold and the slew nets are closed there, but the full reroute moved setup on
the rebuild paths to -13.6 ps, worse than the -9.2 ps it started from.

A third ECO (``lane-eco-3``, flow of ``3ec8e97``) routed only the nets whose
pins changed, with a 5 ps setup margin. Its repair left the placement at
+5.2 ps of setup (35 resized cells) and +10.0 ps of hold (364 buffers), but
the router's first pass reached 630,483 violations halfway through, and we
stopped it. Routing only the changed nets diverges on this lane as routing
the nets near them did, so the lane has no routed ECO, and ``make signoff``
takes the lane's final database as the flow writes it.

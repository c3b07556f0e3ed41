Tree on place-18
================

The run is ``cts-5``: the flow's tree stage (``do-cts`` with
``WFE_CTS_SETUP_REPAIR=0`` and ``WFE_CTS_HOLD_REPAIR=0``, 8 threads, 20 min,
8.7 GB) on the repaired placement of ``place-18`` (RTL ``81fea24``, the lane
synthesised flat but for its operators, outline 796.5 x 159.3 um). It is the
first tree on the flattened lane and on the present outline, and it was built
to see what is left for repair after the tree. No repair ran.

The tree scripts found the lane gates and the gates of synthesis under their
flattened names::

  [INFO FLW-0214] 404 gates of synthesis split into 1531 more copies of at most 24 registers
  [INFO FLW-0211] lane 0 gated registers 8133, mean arrival 752.5 ps
  [INFO FLW-0211] lane 3 gated registers 8133, mean arrival 734.7 ps
  [INFO FLW-0213] 411 gates of synthesis delayed in front of their clock pins

Timing with the tree, before repair, at SS with placement parasitics::

  worst slack max -233.35
  worst slack min -123.66
  tns max -219263.00

================================ ============= =============
figure                           cts-4         cts-5
================================ ============= =============
placement                        place-12      place-18
setup before repair              -544.7 ps     -233.4 ps
TNS before repair                -264.6 ns     -219.3 ns
hold before repair               -125.5 ps     -123.7 ps
================================ ============= =============

The finished-row gate of review row P18, worst in ``cts-4`` at -544.7 ps, no
longer appears. Three kinds of endpoint now lead:

- Enables of gates of synthesis, up to -233.4 ps. The worst gates hold the
  frame unit's ``mid_key`` (the background rebuild's start decision),
  ``value`` and ``back_key``, and the current-row unit's
  ``row_value_inverted``. These are deep enables of the kind that
  ``WFE_UNGATE_DEEP_ENABLES`` takes off the gates, but ``mid_key`` and
  ``value`` are not on its list, and the option is off.
- The lane gates' enables, -240.9 ps in lane 3 when traced alone: the reset
  level from ``rst_n`` through the core reset synchroniser's combinational
  assertion and about 880 ps of buffers along the strip into the OR in front
  of each lane gate.
- Hold at the ``in*`` skid registers, -123.7 ps: the register's clock arrives
  at 772.4 ps (late, with the 5% derate), while the port's budget counts from
  a reference pin at 647.8 ps (early), and the report credits no clock
  reconvergence between the two (``clock reconvergence pessimism 0.0``).
  This is the miss of review row P16.

Setup repair trial
------------------

``scripts/repair_trial.tcl`` with setup repair only, on the kept tree
(``4_1_tree.odb``), 4 threads. It reads the constraints again with the tree,
so its first line differs a little from the stage's report (the lane 3 gate
leads at -240.9 ps). It repairs the worst fifth of the 6,584 failing
endpoints. We stopped it after 672 iterations and about 50 minutes, because
the worst slack had not moved for 500 of them::

       0* |  ... | -240.930 |  -197045.5 |  -219284.0 |   6584 | u_lane3/u_lane_gate.u_icg/ENA
     170* |  ... | -124.362 |   -81186.5 |  -206225.4 |   6584 | u_lane3/_63054__part1/ENA
     672* |  ... | -124.019 |   -69467.8 |  -181382.8 |   6584 | u_lane3/_63054__part1/ENA

Sizing and buffers do not move a gate enable that is deep in logic, ahead
of a gate whose clock arrives early. Those groups need their enable muxes
back or a shallower enable in the RTL.

Scan shift on the placed netlist of ``place-18``
----------------------------------------------------

``scripts/scan_shift_sim.sh`` first failed on ``place-18``'s placed database
with ``FAIL no model for ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL``: placement
repair had swapped some clock gates to SLVT, and ``sim/`` holds models only
for the gates that synthesis and the tree pick. The script now gives every
``ICGx*`` cell of the netlist the model of ``ICGx1_ASAP7_75t_R``, since they
share one function and one set of pins. With that it passes, and the planted
fault of ``scan-sim-bad`` fails as expected::

  chain 0: length 4250, expected 4250 from the netlist; non-inverting by flush, 4250 inversions in the netlist
  chain 8: length 343, expected 343 from the netlist; inverting by flush, 343 inversions in the netlist
  SCAN SHIFT PASS: 9 chains, 51396 cycles

Not run: hold repair after the tree, a complete setup repair, routing and
sign-off. The
database stays outside the repository.

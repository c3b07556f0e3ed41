Placement and tree with fewer clock gates and balanced gate branches
===================================================================

The run is ``place-9``: synthesis, floorplan and placement with setup
repair from an empty build folder at ``8b6cab3``, on 5 threads beside a
detailed route, then the tree without repair::

  make place WFE_PLACE_REPAIR=1 NUM_CORES=5
  make cts WFE_PLACE_REPAIR=1 WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0 NUM_CORES=5

The RTL is that of ``place-8`` (``fd30835``). Against ``place-8`` the flow
keeps the window array's names (``runs/rtl_check_1.rst``) and makes the two
changes below. A second tree on the same placement (``dc95df2``) followed.

Cause
-----

``place-8``'s tree missed setup by 358.3 ps and hold by 304.5 ps before any
repair. A script of its own read every clock gate of that tree at SS with
placement parasitics:

- 112 of 431 gates of synthesis missed their enable check, 40 of them by
  more than 100 ps. Every such enable came from a compare chain of the
  pointers, the rebuild bookkeeping, the current row's thresholds or the
  partition table. A gate's clock pin sees the clock before its registers
  do, by the gate and the tree below it (150 to 320 ps here), and the
  placement repair, with ideal clocks, never saw that lead.
- The worst hold ran from the lane configuration into the lane. The
  configuration's registers sit behind gates of synthesis on the free clock,
  at the lane's tap, and were clocked at 558 ps against 954 ps for the lane
  register they feed.

Changes
-------

- Synthesis (``8b6cab3``, review row P18). Twenty register groups whose
  gates missed by more than 60 ps in some lane keep their enable muxes:
  ``dffunmap -ce-only`` on them ahead of ``clockgate``. A lane's gated
  flip-flops fell from 6,153 to 4,893, and its gates from 106 to 102.
- Tree (``8b6cab3``, review row P19). The configuration's gates were
  delayed behind their outputs to the lane's mean, which now counts only
  the lane gate's registers.

Placement
---------

============================== ============= ================
step                           ``place-8``   ``place-9``
============================== ============= ================
global placement               1,476 s       1,392 s (swap in use)
repair_design                  124 s         156 s
detailed placement and repair  1,557 s       2,621 s (swap in use)
setup at SS after repair       -50.5 ps      -76.2 ps
TNS after repair               -78.2 ns      -91.5 ns
============================== ============= ================

The ungated registers now take their enable through a mux on the data
input, so the enables' depth moved from the gates' check into the data
paths, and placement closed 25.7 ps worse than ``place-8``, missing the
placement goal of -55 ps. The worst endpoints are the current row's
``row_end_threshold`` and the result's ``partial1``.

First tree
----------

With the tree, before repair, at SS with placement parasitics:

==================== ============= ================
figure               ``place-8``   ``place-9``
==================== ============= ================
setup, worst         -358.3 ps     -244.3 ps
setup, total         -629.8 ns     -388.8 ns
hold, worst          -304.5 ps     -135.1 ps
==================== ============= ================

The worst setup endpoint is still a gate's enable (``u_lane1/u_frame``, an
enable from ``last_row`` through 31 levels, with the gate's clock at
615.2 ps against 872.3 ps at the launching register). The worst hold is a
scan input between two gated branches of the front stack, launched at
728.7 ps and captured at 981.8 ps. The configuration's gates came to the
lane's mean, but overshot it by 30 to 91 ps, because the step was taken from
the first delay buffer alone::

  [INFO FLW-0212] clk_gate_lane0_0: 78 registers, 592.1 ps before, 13 delay buffers, 916.9 ps after, target 826.3 ps
  [INFO FLW-0212] clk_gate_lane1_1: 78 registers, 634.2 ps before, 12 delay buffers, 934.1 ps after, target 860.0 ps

The tree builder gives every gate's registers a tree of their own, so small
gates clock their registers early and large ones late. ``dc95df2`` therefore
delays every gate of synthesis whose registers come more than 20 ps before
the lane's mean, in front of its clock pin, which moves its enable check
later by the same amount, and adds the delay in parts so that it stops short
of the target.

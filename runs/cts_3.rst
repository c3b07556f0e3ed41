Clock tree with split gates of synthesis
========================================

The run is ``cts-3``: two trees without repair on the placement of
``place-8`` (RTL ``fd30835``, default clock gates), each from that
placement's database. The first tree ran the tree scripts of ``ff121ad``,
the second those of ``cd98770``::

  make -C $FLOW_HOME ... WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0 do-cts

Cause
-----

In the trees of ``place-8`` and ``place-9`` every gate of synthesis was a
leaf of its lane's tree, and the tree builder gave the gate's registers a
tree of their own. A gate of a few hundred registers therefore clocked them
about 175 ps after the lane gate's own registers, which set the worst setup
and hold paths of ``place-9`` (``queue[2][153]`` launched at 974.9 ps into
``front_key[1][13]`` at 716.4 ps). The same depth put the gate's clock pin
that much ahead of its registers, so its enable lost it too (review row P18).

Changes
-------

- First tree. Every gate of more than 24 registers is copied for each group
  of at most 24 that lie together (halving by position), and each copy is
  placed at its group's register nearest the middle. The tree builder still
  built a tree below each copy. Lane 1 lost 14 registers in a first attempt,
  because two copies stood on the same point and the tree builder drops one
  of two sinks at one point. Copies now move on by a site where a point is
  taken, and the stage fails on any clock pin left without a net.
- Second tree. Every gate behind a lane gate is split into groups of at
  most 24 registers within 40 um, and the copies drive their groups with no
  tree of their own, so gated registers come one gate after the lane's
  leaves. Each lane is then delayed behind its lane gate to the latest
  lane's mean, because the lane trees differ by up to 66 ps and the port
  budgets count from one mean for the whole block.

Results
-------

At SS with placement parasitics, before any repair:

==================== ============== ============= =============
figure               place-8 tree   first tree    second tree
==================== ============== ============= =============
gates of synthesis   431            431 + 1,068   412 + 2,243
setup, worst         -358.3 ps      -296.8 ps     -272.2 ps
setup, total         -629.8 ns      -447.2 ns     -288.7 ns
hold, worst SS       -304.5 ps      -153.4 ps     -129.6 ps
hold, worst FF       not recorded   not recorded  -94.8 ps
lane means           65 ps apart    80 ps apart   20 ps apart
==================== ============== ============= =============

In the second tree the lane means before the lane delay were 795.4,
861.7, 802.8 and 815.7 ps, and 842.0, 861.7, 844.5 and 853.1 ps after it
(two delay buffers each for lanes 0, 2 and 3). Of the 987 gate branches
the balancing reported, the registers ended 24.6 ps before to 10.4 ps after
their lane's mean (median 3.4 ps before).

The worst setup endpoints are now enables of the frame unit's gates whose
enable paths are longer than the period, with the gate's clock close to its
registers::

  u_lane1/u_frame/_67249_/ENA (ICGx3_ASAP7_75t_R) 1744.98 2017.13 -272.15 (VIOLATED)
  u_lane3/u_lane_gate/u_icg/ENA (ICGx2_ASAP7_75t_L) 1424.92 1690.43 -265.50 (VIOLATED)

In the worst path of the first tree the enable took 1,124 ps from its
launching register (``start_threshold[1]``) and the gate's setup time was
90.7 ps at a slew of 156.9 ps. These are the enables of review row P18,
which only its synthesis option removes. The worst hold is an input port
into the ``in*`` skid registers of lane 1 (the port budget's reference
register at 747.1 ps early, the skid register at 875.6 ps late), which
hold repair mends with delay on the input.

The clock report (``scripts/clock_report.tcl``, one corner a session) on
the second tree puts every lane's port registers within 34.2 ps (SS) and
24.7 ps (FF) of the mean, against 55.6 ps (review finding R8). The tree of
``place-8`` missed that by 2.6 to 13.8 ps at SS. Every SRAM clock pin passed::

  lane   registers       min      mean       max   off mean, ps
  0            525     762.1     790.6     811.5           34.2
  1            525     762.1     802.1     818.4           34.2
  registers on clk 36126, min 749.8 ps, mean 798.5 ps, max 841.6 ps, skew 91.9 ps

Two clock pins missed the slew limit, the inputs of two head buffers of
the lane configuration's gates (360.9 and 328.2 ps against 320 ps).

The tree stage took 30 min on 6 threads (peak 13.8 GB), 24 min of it in
the branch balancing, which estimates parasitics once a round.

Not checked
-----------

No repair ran on these trees, and neither went to routing. The copies'
enable nets were buffered by ``repair_design`` before the tree, and their
slew is not reported separately.

Placement at the fixed frame RTL, and repair after the split tree
=================================================================

Three placements with setup repair, each from an empty build folder on 7 or
8 threads (``make place WFE_PLACE_REPAIR=1``), and the tree of ``cts-3`` on
two of them:

============ =========== ================================================
run          RTL         configuration
============ =========== ================================================
place-10     ``680b1dc`` clock gates of synthesis on every enable group
place-11     ``ca4de31`` the twenty deep enable groups keep their muxes
                         (``WFE_UNGATE_DEEP_ENABLES=1``, review row P18)
place-12     ``bfba367`` clock gates of synthesis on every enable group
============ =========== ================================================

``ca4de31`` adds the end pointer's pass over rows below the floor (review
row P20), and ``bfba367`` the floor for an UNBOUNDED start (P21). The
placement scripts are those of ``place-9``.

Placement
---------

================================== ============ ============= ============
figure                             place-10     place-11      place-12
================================== ============ ============= ============
global placement                   1,253 s      1,445 s       1,408 s
detailed placement and repair      1,655 s      2,576 s       1,830 s
setup at SS after repair           -52.8 ps     -30.0 ps      -37.4 ps
TNS after repair                   -27.9 ns     -19.0 ns      -36.3 ns
logic cells (``check_vt``)         312,356      323,090       316,838
SLVT share by count                17.05%       17.63%        16.83%
utilization (``check_floorplan``)  50.9%        51.7%, fails  51.2%
================================== ============ ============= ============

All three meet the placement goal of -55 ps (``place-8``: -50.5 ps,
``place-9``: -76.2 ps). The worst endpoints are the result unit's
``partial1`` and the frame unit's ``back_key`` in ``place-10`` and
``place-12``, and the frame unit's ``floor_gap`` in ``place-11``::

  u_lane1/u_result/partial1[94]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1051.92 1089.32  -37.40 (VIOLATED)
  u_lane1/u_frame/back_key[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1052.89 1089.75  -36.86 (VIOLATED)

``place-11`` closes 22.8 ps better than ``place-10``, unlike ``place-9``,
where the same option closed 25.7 ps worse than ``place-8``. Its core is
51.7% full, past the floorplan check's 51.5%, so the option stays off until
the outline is derived again. Its tree was not built.

``runs/wfe_placed.png`` is drawn from the placed database of ``place-12``
by ``make picture PICTURE_KIND=placed``.

Tree of place-10
----------------

The tree of ``cts-3`` (gates of synthesis split, lanes delayed to one mean),
then setup repair on the worst fifth of the failing endpoints::

  [INFO FLW-0214] 412 gates of synthesis split into 2238 more copies of at most 24 registers
  [INFO FLW-0211] lane 0 gated registers 8785, mean arrival 818.6 ps
  [INFO FLW-0211] lane 1 gated registers 8785, mean arrival 827.6 ps
  [INFO FLW-0211] lane 2 gated registers 8785, mean arrival 817.5 ps
  [INFO FLW-0211] lane 3 gated registers 8785, mean arrival 819.5 ps

Before repair, at SS with placement parasitics, setup was -247.8 ps (TNS
-241.0 ns) and hold -126.4 ps. The worst setup endpoints are the enables of
the frame unit's gates. Setup repair works through them at about ten
iterations a minute, each iteration one endpoint::

    Iter  | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
      80* |       1 |      48 |       24 |      0 |     9 |    +0.0% | -141.041 |  -126095.3 |  -228499.2 |   6814
     280* |       3 |     177 |       67 |      0 |    38 |    +0.0% | -109.477 |   -94725.5 |  -218863.0 |   6814
     480* |       6 |     309 |      122 |      0 |    56 |    +0.0% |  -94.326 |   -79199.2 |  -201755.9 |   6814
     770* |       7 |     517 |      178 |      1 |    86 |    +0.0% |  -76.403 |   -61864.1 |  -172903.8 |   6814

It was stopped at iteration 770, about two hours into the repair, with
setup at -76.4 ps, so hold repair never started and nothing was written.

Tree of place-12
----------------

The same tree on ``place-12`` (lane means 809.5 to 823.2 ps) was kept before
repair in ``4_1_tree.odb`` and read again with ``scripts/repair_trial.tcl``
and no repair. Setup was -544.7 ps (TNS -265.1 ns) and hold -122.8 ps. The
worst endpoints are the copies of one gate of the frame unit in every lane::

  u_lane2/u_frame/_68246_/ENA (ICGx3_ASAP7_75t_R) 1741.25 2285.98 -544.73 (VIOLATED)
  u_lane0/u_frame/_68246_/ENA (ICGx3_ASAP7_75t_R) 1748.24 2133.61 -385.37 (VIOLATED)

That gate takes the frame's ``finishing`` as its enable and clocks the
``done_*`` registers such as ``done_config``. ``finishing`` waits for the end
pointer's decision of the same cycle, so it ends the end pointer's loop, and
as a gate's enable it must arrive a gate's delay before the registers' clock.
On the second tree of ``cts-3`` (RTL ``fd30835``) the same group missed by
109.5 ps, so the floor changes since then have most likely lengthened that
loop; the paths of the two RTLs were not compared. ``done_config`` is
not among the twenty groups of review row P18 that can keep their muxes.
Setup repair in the tree stage took it to -178.8 ps in its first 110
iterations, and the run was still going when this record was written.

Hold repair on the tree of cts-3
--------------------------------

Hold repair alone, on the second tree of ``cts-3`` (``scripts/repair_trial.tcl``
with ``WFE_TRIAL_HOLD=1``, 4 threads), started from -156.5 ps and a total of
-133.5 ns at the worse corner. It mended the port and skid paths within a few
hundred iterations and then stopped gaining on one endpoint, a scan input
of the frame unit, as in ``place-7`` (review row P16)::

        0 |       0 |       0 |            0 |    +0.0% | -156.526 | -133526.984 | u_lane1/u_input/skid_data[0][20]$_DFF
      990 |       0 |    2684 |            0 |    +0.3% |  -59.128 |  -73505.562 | u_lane3/u_frame/front_suffix[5][40]$_DF
     2990 |       0 |    5626 |            0 |    +0.6% |  -59.128 |  -44542.340 | u_lane3/u_frame/front_suffix[5][40]$_DF

It was stopped after 49 minutes at iteration 3,110 (total -43.2 ns), and
wrote nothing.

Not checked
-----------

No repair after a tree ran to its end, so there is no repaired tree, no
global route and no routed figure of these placements. The clock report was
run on ``cts-3`` only. The stuck hold endpoint was not diagnosed.

Global placement after the partition-end register
=================================================

The RTL at ``1d50ae3`` copies the current partition's last row and end-known
bit into the frame's own registers every cycle, so the end pointer's stop test
starts from a register and not from the 16-entry boundary-queue select that
began every worst path of ``place-3``. The flow at ``9a410d8`` took it through
timing-driven global placement on 8 threads (2,481 s in the placer). We read
the timing of ``3_3_place_gp.odb`` with placement parasitics at SS, then
stopped the run before ``repair_design`` to place the next fix.

============================= =============== ===============
figure, global placement      ``place-2``     ``place-4``
============================= =============== ===============
worst lane register path      -817 ps         -678 ps
worst path start              ``u_frame/part``  ``u_frame/end_threshold``
============================= =============== ===============

The register took 139 ps off. The worst path now starts at the end
threshold, and the end pointer's decision is still the root of it::

  Startpoint: u_lane2/u_frame/end_threshold[26]$_DFFE_PP_
  Endpoint: u_lane2/u_frame/front_key[0][106]$_DFFE_PN_
       466 ^ u_lane2/u_frame/_34333_/Y (OAI22x1_ASAP7_75t_SL)    compare with Te
       713 v u_lane2/u_frame/_35042_/Y (AO21x1_ASAP7_75t_SL)     pick of the steps
       990 v u_lane2/u_front_stack/_5161_/Y (NOR2x1_ASAP7_75t_SL)
      1289 ^ u_lane2/u_frame/place76217/Y (BUFx2_ASAP7_75t_L)    fanout 93
      1731 ^ u_lane2/u_frame/front_key[0][106]$_DFFE_PN_/D
      -678   slack (VIOLATED)

The decision reached the start window through the rebuild's write port. The
frame's read of the front-stack macros waited for this cycle's flush, the
rebuild's queue writes only when that read is idle, and each written word is
offered to the start window in the same cycle. ``b990b5a`` lets the read issue
in a flush cycle and drops its data, so the port and the window append no
longer wait for the pointers. The bench is unchanged by it (every functional
run passes, ``rows_per_cycle`` 3.009).

Other units' worst paths at the same point, all from the same end decision:

=========================== ======= ============================================
endpoint                    slack   path after the end pointer's decision
=========================== ======= ============================================
``u_front_stack/high_row``  -306 ps rebuild start
``u_current/queue_count``   -280 ps the frame's row ready
``u_result/partial1``       -204 ps fast-path values into the first tree stage
``u_back/stage_quad``       -6 ps   step group
``u_input/error_bits``      -4 ps
=========================== ======= ============================================

The flow reads scan ports with ``scan_en`` free, so the chain hops are timed in
``func`` too. ``scan_out[0]`` showed -1,182 ps before any repair, because chain
0 turns in lane 0 and returns about 800 um to the east edge, and the worst scan
input -958 ps. Sign-off times these only in ``shift``.

Not run on this placement: ``repair_design``, detailed placement, setup repair,
and anything after.

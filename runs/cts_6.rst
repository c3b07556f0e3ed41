Tree on place-21
================

The run is ``cts-6``: the flow's tree stage (``do-cts`` with
``WFE_CTS_SETUP_REPAIR=0`` and ``WFE_CTS_HOLD_REPAIR=0``, 7 threads, 866 s,
6.5 GB) on the repaired placement of ``place-21`` (RTL ``53cc1c2``, outline
764.1 x 152.82 um). It shows what is left for repair after the tree on the
present RTL. No repair ran.

::

  [INFO FLW-0214] 468 gates of synthesis split into 1832 more copies of at most 24 registers
  [INFO FLW-0211] lane 0 gated registers 8237, mean arrival 728.4 ps
  [INFO FLW-0211] lane 3 gated registers 8237, mean arrival 713.5 ps
  [INFO FLW-0213] 460 gates of synthesis delayed in front of their clock pins

Timing with the tree, before repair, at SS with placement parasitics, from
the stage's report::

  tns max -128070.59
  wns max -214.78
  worst slack min -134.94

================================ ============= =============
figure                           cts-5         cts-6
================================ ============= =============
placement                        place-18      place-21
setup before repair              -233.4 ps     -214.8 ps
TNS before repair                -219.3 ns     -128.1 ns
hold before repair               -123.7 ps     -134.9 ps
================================ ============= =============

The same three kinds of endpoint lead as on ``cts-5``::

  u_lane3/u_lane_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1381.04 1595.82 -214.78 (VIOLATED)
  u_lane0/_47786_/ENA (ICGx3_ASAP7_75t_R) 1633.20 1806.37 -173.17 (VIOLATED)
  u_lane2/u_input.skid_data[1][22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  785.39  650.45 -134.94 (VIOLATED)

The lane gate's enable, whose reset level runs along the strip, the enables
of gates of synthesis, and hold at the ``in*`` skid registers (review row
P16). 143 endpoints fail setup in the report's list. We did not trace the
gates of synthesis to their registers in this run.

Sign-off's ``equiv`` and ``rtl`` checks passed on the placed database of
``place-21`` (read as the final database through a variant that names it),
6 of 6 items each, compared with ``scan_en`` and ``test_mode`` at 0.

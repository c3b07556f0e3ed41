First runs of the lane partition
================================

The lane is hardened on its own as ``wfe_lane`` in its slot of the top,
181.224 by 140.4 um (specification, "Lane partition"). These runs brought its
flow up from synthesis to routing, each on 6 or 7 threads of this machine.

lane-1: synthesis to placement
------------------------------

RTL ``fef2751``, flow ``738dfd8``. Synthesis took about 8 minutes, the
floorplan under a minute, and placement with setup repair about 8 minutes::

  Scan swap: 8476 flops now SDFH
  Placed 376 lane pins from .../wfe_lane.pins
  Lane channels of 28.31 um, macros up to y 84.54 um
  Design area 13680 um^2 55% utilization.
  Scan stitch: chain 0, 4238 flops
  Scan stitch: chain 1, 4238 flops
  tns max -3.81
  wns max -2.85

The flat block's placement of the same logic took 45 to 50 minutes.

lane-cts-1: the lane's own tree
-------------------------------

The tree stage of ``31b2167`` on lane-1's placement. The lane's registers
arrive at a mean of 377 ps at SS, against 765 ps in the flat tree::

  [INFO FLW-0214] 117 gates split into 710 more copies of at most 16 registers
  [INFO FLW-0211] gated registers 8237, mean arrival 377.3 ps
  Timing with the tree, before repair
  worst slack max -160.30
  worst slack min -88.72
  tns max -27470.28

548 endpoints failed setup, nearly all clock-gate enables of synthesis (the
worst ``u_front_stack.queue_count`` through 17 cells to a gate of the
rebuild, -163.2 ps), and hold failed at the ``in*`` skid registers, which sat
on branches 120 ps after the lane's mean. The setup repair crept from -160 to
-71 ps in 450 iterations and about 30 minutes, on the enables alone, and we
stopped it. The enables went back to the RTL (run gate-enables-1) and the
registers with no earlier cause keep their enable muxes (``flow/synth.tcl``).

lane-grt-1: global route of the unrepaired tree
-----------------------------------------------

lane-cts-1's tree before repair, routed globally with the platform's 0.25 on
every layer: no overflow, but M2 and M3 carried most of the wire while M5 to
M7 stayed nearly empty::

  M2              444624        165413           37.20%
  M3              620491        194917           31.41%
  M4              478188        108248           22.64%
  M5              530018         42231            7.97%
  M6              412162         61543           14.93%
  M7              415765          1969            0.47%

The repair on global-route parasitics then led with the ``busy`` port at
-233.6 ps: ``busy`` was an AND of four idle terms from all over the lane, and
its 650 ps budget leaves 431 ps inside. It now leaves from a register
(``5faa2fa``). With 0.45 on M2, 0.35 on M3 and 0.2 above
(``flow/lane/grt_pre.tcl``) the same design routed with M2's demand down by
20% and M4 and M5 taking it::

  M2              318579        132304           41.53%
  M3              517548        175613           33.93%
  M4              483289        131666           27.24%
  M5              536331         60143           11.21%

lane-3: the lane with its enables moved
---------------------------------------

RTL and flow of ``2153f39``: the gate enable changes, the registers with no
earlier cause on enable muxes, ``busy`` from a register. Sign-off's ``size``
reads 41,874 cells on its synthesis (limit 75,000). Synthesis inferred 108
gates instead of 120, and placement with repair ended at -5.6 ps, TNS
-34.5 ps. The tree::

  [INFO FLW-0214] 103 gates split into 605 more copies of at most 16 registers
  [INFO FLW-0212] clk_own_0: 1859 registers, 359.6 ps before, 1 delay buffers, 386.6 ps after, target 394.3 ps
  [INFO FLW-0211] gated registers 8051, mean arrival 392.5 ps
  [INFO FLW-0212] clk_free: 11 registers, 159.9 ps before, 9 delay buffers, 388.7 ps after, target 392.5 ps
  Timing with the tree, before repair
  worst slack max -48.46
  worst slack min -60.44
  tns max -6153.19

================================ ============== ==============
after the tree, before repair    lane-cts-1     lane-3
================================ ============== ==============
setup (SS, placement RC)         -160.3 ps      -48.5 ps
TNS                              -27.5 ns       -6.2 ns
hold (SS)                        -88.7 ps       -60.4 ps
================================ ============== ==============

After the tree the stage repaired setup on all 339 failing endpoints (857 s)
and then hold with a margin of 10 ps. Hold repair found 4,022 endpoints and
sat at -41.3 ps on an input of ``u_front_odd`` for most of its run while the
total fell, and then closed::

  final |       8 |     364 |       80 |     11 |    96 |    +0.1% |   -1.318 |       -1.3 |       -1.3 |      1 | u_frame.b\[10\]$_SDFFE_PP0P_/D
  final |       1 |    3421 |            0 |    +3.1% |  10.000 |   0.000 | u_frame.front_key_n[1][6]$_DFFE_PN_/SI
  tns max -5.20
  wns max -2.45
  worst slack min 9.90

The stage took 21 minutes on 7 threads. Its report lists no slew,
capacitance or fanout violation.

Mutants on the lane's new gate enable
-------------------------------------

CI's mutant check at ``d04c2ba`` (the bench without ``rate_misses``) caught
28 of 30 and 18 of 20, above the bars of 26 and 14. Besides the top key
entry's enable (proved equivalent by ``make formal``), three survive on the
lane gate's enable, which the RTL of ``gate-enables-1`` built from
flip-flops::

  survivor 1 (all): rtl/wfe_lane.sv:81: u_lane3.lane_rst stuck at 0 in 'lane_rst || lane_busy'
  survivor 103 (control): rtl/wfe_lane.sv:81: u_lane2.lane_rst stuck at 0 in 'lane_rst || lane_busy'
  survivor 109 (control): rtl/wfe_lane.sv:69: u_lane2.lane_busy stuck at 1

Without the reset term an idle lane's gate opens one edge later in reset,
because ``lane_busy`` takes the reset level a cycle later, and every reset
lasts at least four edges. With ``lane_busy`` stuck at 1 the gate never
closes, which costs power only. The bench cannot reach inside the lane to
see its clock, and we have neither a test nor a proof for these three yet.

lane-3: routing
---------------

Global routing with the adjustments of ``flow/lane/grt_pre.tcl`` had no
overflow, and the repair on its parasitics (1,203 s) ended at -26.3 ps, TNS
-1.3 ns on 153 endpoints, with hold at its 10 ps margin::

  M2              318785        138736           43.52%
  M3              517548        180824           34.94%
  final |       6 |    1368 |      172 |      6 |   208 |    +0.1% |  -26.289 |     -938.8 |    -1295.8 |    153 | u_frame.b\[10\]$_SDFFE_PP0P_/D
  final |       0 |     174 |            0 |    +0.1% |  10.004 |   0.000 | u_input.error_bits[296]$_DFFE_PP_/SI

The worst path runs from ``u_frame.rebuild_last`` through 34 cells, all SLVT,
into ``u_frame.b``, whose registers sit on a branch about 48 ps earlier than
the launching register's. The detailed router reached no violation after its
eighth pass, in 32 minutes on 7 threads at a peak of 20 GB::

  Number of violations = 17555.
  Number of violations = 2793.
  Number of violations = 2029.
  Number of violations = 69.
  Number of violations = 5.
  Number of violations = 0.

The final stage then wrote the database and the GDS.

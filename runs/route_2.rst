First routed database and GDS of the full design
================================================

The run is ``route-2``: every stage from a clean build folder to the GDS, on
RTL ``83f120b`` with the flow as committed in ``55d9718``, on 8 threads::

  make cts WFE_PLACE_REPAIR=0 WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0
  make final WFE_PLACE_REPAIR=0 WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0 \
    DETAILED_ROUTE_END_ITERATION=1

The aim was one routed database and GDS of the whole design, however dirty,
so that sign-off can judge it while the RTL can still change. So every
timing repair after synthesis was left out: setup repair after detailed
placement (85 minutes in ``place-6``), and setup and hold repair after the
clock tree. The detailed router was given ``-droute_end_iter 1``, which
runs its first two passes (0 and 1) and not one as we expected.

Stages
------

=================================== ========= ========== =====================
stage                               time      peak mem   result
=================================== ========= ========== =====================
synthesis, lane and top in parallel 11 min    --         41,101 flip-flops
                                                         swapped to scan
global placement, timing-driven     22 min    6.1 GB     HPWL 1.94 m
repair_design                       3 min     3.5 GB
detailed placement                  6 min     4.1 GB     setup -351 ps, TNS
                                                         -1,517 ns (no repair)
clock tree                          15 min    14.5 GB    setup -377 ps, hold
                                                         -139 ps (no repair)
global route                        4 min     7.2 GB     0 overflow, M2 37.8%
detailed route, pin access          13 min    5.1 GB     253,634 groups
detailed route, pass 0              63 min    47.7 GB    127,252 violations
detailed route, pass 1              80 min    45.4 GB    16,400 violations
=================================== ========= ========== =====================

The router ran alone on the machine, and it still needed more than the
machine's 47 GB, so swap was added (up to 21 GB used). The second pass ran
slower for it. Most of the first pass's violations were on M2 and in its
end-of-line rules, as in ``route-1``; the second pass cleared seven in eight
of them::

  [INFO DRT-0199]   Number of violations = 16400.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
  Metal Spacing       93    296      0   2274      0     62      0      5      0      5
  Short                0    678     12    385      1     46      0      1      0      0
  eolKeepOut           0   7782      0    585      0    304      0     12      0     21

The route has no antenna violation by the router's own check
(``ANT-0002 Found 0 net violations``).

Fill, final report and GDS
--------------------------

The platform has no metal fill rules, so the fill step copied the routed
database. The final report (extraction and the flow's own drop analysis)
took 25 min and 18.7 GB, and the GDS merge 44 s (635 MB). The flow's drop
analysis read 2.88% on VDD and 3.55% on VSS with its own source model, which
is not the one sign-off uses, so these are for information only.

Sign-off, in groups
-------------------

A whole ``signoff run`` does not fit a working session at this size, so the
final database and GDS were judged in groups, each with ``--only`` and its
own folder, with the configuration of ``0721f26`` (``patience = 4``)::

  signoff run signoff/wfe.toml --only placement,macros,grid,routing,antenna -j 2
  signoff run signoff/wfe.toml --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 2
  signoff run signoff/wfe.toml --only drc,lvs -j 2

The tool's lines::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 301 s
  PASS  grid         7 of 7 items passed, 929 s
  PASS  macros       11 of 11 items passed, 1971 s
  FAIL  lvs          6 of 7 items passed, 701 s
          fail shorts: 674 shorts: VSS to net125947 to u_lane0/u_frame/net117507 to u_lane0/u_frame/net118019, ...
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  parasitics   3 of 3 items passed, 4539 s
  PASS  corners      11 of 11 items passed, 4546 s
  FAIL  electrical   6 of 13 items passed, 4527 s
          fail slew/func/SS: 115 pins over; worst u_lane0/u_frame/_55971_/A 0.365 ns (at most 0.32), ...
          fail slew/func/FF: 162 pins over; worst u_lane0/u_frame/_55971_/A 0.3905 ns (at most 0.32), ...
          fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[6], scan_in[7], scan_out[7]
  FAIL  slack        27 of 36 items passed, 4545 s
          fail setup/func/SS: -0.40453 ns (at least 0), u_lane3/u_frame/start_threshold[4]$_DFFE_PP_/QN to u_lane3/u_frame/front_left[11]$_SDFF_PP0_/D; 11707 of 83022 endpoints miss, by 1976 ns in all
          fail output_setup/func/SS: -0.11646 ns (at least 0), u_core_reset/second_stage$_DFF_P_/QN to out2_valid; 5 of 496 endpoints miss, by 0.3198 ns in all
          fail hold/func/SS: -0.12894 ns (at least 0), scan_in[7] to u_lane3/u_frame/front_suffix[6][30]$_DFFE_PN_/SI; 886 of 83010 endpoints miss, by 30.84 ns in all
          fail hold/func/FF: -0.092201 ns (at least 0), scan_in[7] to u_lane3/u_frame/front_suffix[6][30]$_DFFE_PN_/SI; 2065 of 83010 endpoints miss, by 43.21 ns in all
          fail hold/shift/SS: -0.53665 ns (at least 0), u_cfg_cdc/held[40]$_DFFE_PP_/QN to u_cfg_cdc/cfg_data[40]$_DFFE_PP_/D; 969 of 83015 endpoints miss, by 71.9 ns in all
          fail hold/shift/FF: -0.38066 ns (at least 0), u_cfg_cdc/held[72]$_DFFE_PP_/QN to u_cfg_cdc/cfg_data[72]$_DFFE_PP_/D; 2148 of 83015 endpoints miss, by 72.84 ns in all

The other checks of these groups had not given a verdict when the runs were
stopped at the session's end: ``drc`` had finished 93 of its 346 windows in
about 40 minutes on two cores, ``routing`` 18 of its tiles, and ``clocks``,
``sdc``, ``constrained`` and ``exceptions`` were still running. Three scan
ports reach logic without a buffer, and 115 pins at SS have slews over
320 ps, the worst in the frame unit, since the run had no repair after
placement.

Timing in ``func`` at the three corners that sign-off extracted, read from
its own result tables (``timing/func/*/sta.tsv``):

====== ===================== ============================ =====================
corner setup, worst and TNS  hold, worst and endpoints    outputs, worst setup
====== ===================== ============================ =====================
SS     -404.5 ps,            -128.9 ps, 886               -116.5 ps
       -1,976 ns (11,707)                                 (``out2_valid``)
TT     -31.7 ps, -0.1 ns (9) -106.6 ps, 1,275             +65.6 ps
FF     +176.6 ps             -92.2 ps, 2,065              +170.2 ps
====== ===================== ============================ =====================

In ``shift`` at SS, setup passes (+4,321 ps) and hold misses by up to
536.6 ps at 969 endpoints, the worst on the data inputs of the configuration
crossing's registers (``u_cfg_cdc/cfg_data``). That miss is not diagnosed
yet.

The worst setup endpoint at SS is the start pointer's ``front_left`` in lane
3, and the worst hold endpoint at every corner is the scan input of the
first flip-flop of a chain, the paths named above under the clock tree. The
parasitics come from a route with 16,400 open violations and 674 shorts, so
these figures are a first look and not a sign-off result.

Cause and next steps
--------------------

The run did what it was for: it gave a GDS, and the sign-off checks that
need one now have their first figures. Placement, the power grid and the
macros pass. The misses are those of a route that was stopped early and a
design without timing repair:

- The router's residue (16,400 violations, 674 shorts in the GDS) needs
  more passes, which at this size need more memory than the machine has.
  Fewer cells are the way there (``runs/lane_size_1.rst``), and a global
  route that keeps demand off M2.
- Setup at SS needs the placement repair of ``place-6`` and the RTL changes
  of ``runs/rtl_timing_7.rst``. Hold needs the tree's hold repair, which at
  this size runs for more than an hour, or an ECO on the routed database.
- The three late ``front_odd`` SRAM clock pins need a leaf of their own.

Not run on this database: ``signoff run`` as a whole, and the function and
logic groups (gate simulation, equivalence, the RTL and structure checks,
crossings), power and IR drop, the hand-off views, the scan shift
simulation and our SLVT, pin and utilization checks.

Clock tree
----------

The tree has the planned structure of ``route-1``: the balancing step put
each lane's free branch and the west tap within 10 ps of its lane::

  [INFO FLW-0211] lane 0 gated registers 9689, mean arrival 781.7 ps
  [INFO FLW-0211] lane 1 gated registers 9689, mean arrival 793.2 ps
  [INFO FLW-0212] clk_free_lane0126444: 238 registers, 610.7 ps before, 7 delay buffers, 790.7 ps after, lane 0 at 781.7 ps

``make clock-report`` on ``4_cts.odb`` (placement parasitics, one corner a
session):

============================================ ============ ============
figure                                       SS           FF
============================================ ============ ============
insertion delay, mean over 39,838 registers  736.7 ps     491.1 ps
spread of insertion (max - min)              94.1 ps      76.7 ps
port registers, worst lane off the mean      20.7 ps      15.8 ps
  (limit 55.6 ps, review finding R8)
SRAM clock pins against their lane's         +2.7 to      pass
registers                                    +61.6 ps,
                                             **3 fail**
============================================ ============ ============

The ``front_odd`` macros of lanes 1 to 3 are clocked 56.8, 60.4 and 61.6 ps
after their lane's registers at SS, over the script's 55.6 ps::

  FAIL slow u_lane3/u_front_odd/u_ram/clk at 800.4 ps, +61.6 ps from lane 3 registers (738.8 ps)

Their leaf drivers lie 9 to 14 um from the pin, and the tree builder put
those leaves deeper than the ones of ``route-1`` (+28.5 ps at most there).
The pins should get a leaf of their own at the lane's mean depth, or a
shorter leaf, in ``flow/cts_balance.tcl``. Not done in this run.

Timing before any repair
------------------------

The worst setup endpoints after the tree are the current-row reader's row
number and thresholds in lane 3 (-377 ps), then the frame unit's
``done_wide``, ``front_left`` and ``back_key`` (-349 to -337 ps), the paths
of ``runs/place_6.rst``. The current-row paths were repaired in ``place-6``
and show here because this run had no placement repair. Hold misses by up to
139 ps on a scan input port into the first flip-flop of a chain, and by up to
64 ps on the ``in*`` skid registers of the input unit, as in ``route-1``.

Release run, release-3
======================

The lane's RTL changed in four places and its constraints in one, and the
cut outline moved by 10 nm, so the lane and both outlines were laid out again
from a clean checkout of ``c87c6ae`` with ``make signoff RECORD=1``.

RTL repairs
-----------

Each repair has a test in the project's testbench that failed on the RTL
before it and passes after.

============================== ============================================ ============================================
fault                          cause and mend                               test, before and after
============================== ============================================ ============================================
a set replaced in the hop      ``pending`` took its set from                the slot race inside the ``commit`` runs
register is loaded twice       ``cfg_out_valid`` ahead of its clear by      (48 release delays on every lane): lane 0
                               ``take``, so a set that arrived as the       row 11288 got the replaced set; passes
                               older slot freed was loaded and stayed
                               pending. The clear now wins
a frame that reaches the       the input knew the open partition's end      ``wide``: lane 0 row 0 got flags 0x05 and
partition's last row is wide   only from flags[1] or a row taken into       the wide EVENT bit; passes, with the
when the next row's flags[0]   the ring, and the end settled at the reach   frames that are truly wide still flagged
closes the partition           at once. A flags[0] row in the skid buffer
                               now ends the partition, and the settle at
                               the reach waits until the row after R has
                               been taken
STATUS busy up to 32.6 pclk    ``busy`` followed the frame unit's           the STATUS check inside the ``commit``
cycles after the last result   ``idle``, which counts a background          runs: 13.8 pclk cycles after the last
                               rebuild. It now follows the rows in          result of 1000 PRECEDING on 506 rows;
                               flight (``rows_idle``), and the lane clock   passes
                               gate still waits for the rebuild
============================== ============================================ ============================================

The slot race and STATUS tests run inside the two ``commit`` runs, since the
bench takes at most 12 runs; the sign-off command's design check failed on 14.
A copy of the bench with the old hop flag failed the ``commit`` run at lane 0
row 11288, and one with the old busy bit failed it at 13.8 pclk cycles.

The peer-group mend, held out of the layout
-------------------------------------------

``302af55`` met 2.6 rows per cycle on keys in peer groups of 2 to 4 (1
PRECEDING in fours 1.778 to 4.000, 2 PRECEDING in threes 2.087 to 4.000,
CURRENT ROW AND 112 FOLLOWING in fours 2.588 to 2.936, CURRENT ROW AND 8
FOLLOWING in pairs 2.500 to 3.077, 20 PRECEDING AND 20 FOLLOWING in fours
2.526 to 2.756, on 1,200 to 2,000 rows) with every result right, but two
things kept it out:

- 127 PRECEDING in fours fell with the partition's length, from 2.753 on
  2,000 rows to 2.594 on 6,000 and 8,000 (run bench-3 at ``c6bf9d1``), so
  the miss would have stayed.
- CI's placement of the lane read 7,052 um2 of cells against 6,910 without
  it, 57.60% of the lane's core against the floorplan target of 55.9% +/-
  1.7 (``ci_flow``: ``FAIL utilization 55.9% +/- 1.7``). On release-2's
  figures that would take the cut outline from 55.8% to about 56.3%,
  against 56% at most.

``c87c6ae`` takes the frame unit back to its state before it, and the
peer-group segments that fail without it are timed in ``rate_misses`` on
6,000-row partitions (run bench-4), listed with their causes.

Constraints and outline
-----------------------

- The lane's outside delay on ``cfg_in_*`` and ``cfg_out_*`` is 581 ps in
  ``flow/constraints/lane_func.sdc`` and ``signoff/wfe_lane.toml``, so each
  side of the hop keeps the derivation's 500 ps with the setup uncertainty
  counted once. At 500 ps each side kept 581 ps, and 581 + 581 + 30 + 81 is
  more than the 1,111 ps cycle.
- The cut lowers the north edge by 4.59 um, 17 rows and the first row count
  at or above 0.03 x 152.82 = 4.5846 um. At 4.58 um, 4.6 nm of the strip
  stayed with the block. The cut die is 764.1 by 148.23 um.
- The locked limits no longer give the SRAMs' power at the top, so the top's
  power and drop checks run, and their pending rows are gone.

The lane, lane-6
----------------

``make signoff RECORD=1`` started at 17:44 from a clean checkout of
``c87c6ae`` on an empty build folder, with 14 threads for the lane. The lane
reached its GDS and views in 81 minutes: placement 3.5 minutes for global
placement, the tree and its repair 16 minutes, global route and repair 29
minutes, detailed route 21 minutes at 22.3 GB to 0 violations. Global
route's repair ended at::

  final |  9 | 1448 | 223 | 24 | 374 | +0.2% | -12.665 | -72.8 | -244.7 | 37 | u_back.group_total\[21\]$_DFF_P_/D

Insertion 365.9 ps at SS and 220.6 ps at FF (363.7 and 216.9 in lane-5).

Sign-off of lane-6 (``lane-signoff-4``, 52 minutes with ``-j 3`` beside both
tops)::

  SIGNOFF OPEN wfe_lane (not signed off): 22 passed; open: bench, coverage,
  mutants, gatesim, slack; not applicable: lock, frozen, antenna, levels,
  goals, faults, record

``lock`` reads N/A because the run's checkout has no lock folder beside it.
Setup is -1.9 ps at SS in func on 2 of 18,351 endpoints (-3.1 ps in all),
``u_frame.group_aggregate_n[0]`` into ``u_back.group_total[21]``, against
-13.5 ps on 39 endpoints in lane-5, whose worst paths ended at
``u_frame.back_key``. Hold +0.7 ps at FF, clock slew 52.4 ps at TT, port
registers within 14.0 ps of their mean, IR drop 0.80% and 39.59 mW at TT
(estimates, on the SRAMs' typical-only views), 42,639 cells synthesised and
38,793 logic cells. The gate-level runs of ``rate_misses`` on the final
netlist took about 270 s each.

The two outlines, top-8 and cut-4
---------------------------------

Both tops ran over lane-6's views side by side on 6 threads each. The cut's
ECO finished at 158 minutes into the run and the base's at 167.

============================ ========================= =========================
item                         base (top-8)              cut (cut-4)
============================ ========================= =========================
hold buffers (tree, global   135, 35, 5                245, 81, 93
route, ECO)
feed delays                  6, on the four            0 (292 pins checked)
                             ``out_ready``
ECO, own extraction          setup +137.4, hold +23.4  setup +80.2, hold +22.4
detailed route of the ECO    950 violations, then 0    1,013, then 0
sign-off verdict             **SIGNOFF FAIL**, 19      **SIGNOFF FAIL**, 20
                             passed                    passed (frozen too)
failed                       ir (VDD 1.028%), and      ir (VDD 1.028%)
                             electrical (one pin at
                             333.8 ps at SS)
setup at SS (func)           +129.2 ps                 +63.6 ps
hold (worst)                 +23.4 ps                  +12.6 ps
clock slew at TT             23.5 ps                   27.2 ps
clock skew, port skew        38.5 ps, 20.8 ps          65.2 ps, 40.0 ps
cell area (sign-off)         423.9 um2                 393.3 um2
power at TT (estimate)       158.8 mW                  158.7 mW
DRC, LVS, routing            pass                      pass
die                          116,770 um2               113,262 um2
============================ ========================= =========================

The top's drop and power checks ran for the first time since the locked
limits gave the SRAMs' power to the lane. Power passes. The drop reads::

  fail drop/VDD: 1.0279 % (at most 1), 7.19 mV at u_lane2 (478.676, 72.36)
  pass drop/VSS 0.49114 % (at most 1), 3.44 mV at u_lane1 (293.572, 72.36)

The base's slew miss is one pin in lane 1's status crossing::

  fail slew/func/SS: 1 pins over; worst u_status1/_72_/B 0.3338 ns (at most 0.32)

Both are on the pending list since this run, and neither cause has been
traced. The other open items are those of release-2, all listed.

Our own checks
--------------

The run's own checks start after both top sign-offs. So that they could
be read in time, they also ran on the run's databases, from a second
checkout of ``c87c6ae`` (run ``own-checks-3``):

=========================================== ==================================
check                                       result
=========================================== ==================================
lane floorplan and scan, placed lane        PASS, 7 of 7, 57.2% against
                                            55.9% +/- 1.7; the bad lane fails
four-state reset, and its planted fault     PASS; the fault failed
``make lane-gate``                          PASS; both planted faults failed
``make formal``                             PASS; the planted change failed
``make compare-outlines`` and its planted   PASS: north 368 pins lowered by
move                                        4.590 um, south 456, west 86 and
                                            east 20 unchanged, 0.000 um worst
                                            difference; the planted move
                                            failed
``make check-utilization``                  base 54.4% (bad cases fail); cut
                                            **56.1%**, over 56%
``make check-vt``                           16.90% base, 16.92% cut (32%)
``make check-port-buffers``                 PASS on both: 367 and 76 ports on
                                            a buffer of the top's, 457 and
                                            748 on their lane pin, drops of
                                            at most 10.02 and 5.43 um
``make clock-offset`` (wires estimated      base **56.1 ps** SS (bound 55.6),
from placement)                             35.6 ps FF; cut 34.3 ps, 45.3 ps
``make scan-sim scan-sim-bad``              PASS: chains 0 to 8 at 4,375,
                                            4,245 (seven) and 343 flops from
                                            both initial states; the planted
                                            faults failed
``make flat-timing``                        **FAIL**, see below
=========================================== ==================================

The cut's utilization::

  lane   standard cells      55862       7884 um2
  lane   macros                  6       7303 um2
  top    standard cells       8164        552 um2
  block core                           109340 um2 (759.78 by 143.91 um)
  FAIL utilization 56.1% is above the specification's limit of 56%

The base's clock offset comes from the tail's balancing step, which added
one delay buffer when the tail was 20 ps short and took it 53 ps past its
target::

  [INFO FLW-0212] clk_tail: 131 registers, 713.3 ps before, 1 delay buffers, 786.4 ps after, target 733.6 ps

The step keeps its trial buffer whatever the result. It should drop the
buffer when the overshoot is larger than the shortfall.

Flat timing, one mode and corner a session, with both netlists and both
extractions:

=============== ======================================= =======================================
run             base (top-8)                            cut (cut-4)
=============== ======================================= =======================================
func, SS        setup -1.9 ps (the lane's own); hold    setup -1.9 ps; hold -33.1 ps into
                +2.1 ps                                 ``u_lane2/u_input.skid_data[1][89]``
func, FF        hold -14.6 ps into                      hold -29.3 ps into
                ``u_lane2/u_frame.group_mask_n[3]``     ``u_lane1/u_input.skid_data[1][86]``
                (scan input)
shift, SS       PASS (hold +26.2 ps)                    hold -1.5 ps into lane 1's
                                                        ``skid_count[0]``
shift, FF       hold -1.8 ps, lane 1's ``skid_count``   hold -17.4 ps, the same endpoint
=============== ======================================= =======================================

Sign-off over the lane's timing model passes hold at both tops (+23.4 and
+12.6 ps), so the model and the flat run still differ at the lane inputs,
as in release-2. The cause is not traced.

``make signoff`` itself ran its own steps from 198 minutes: the pins of the
two outlines, the four-state reset and its planted fault, and the lane clock
gate with its planted faults all passed by 199 minutes. It was stopped in
the scan shift step, so that CI could have the machine, and it has no final
line. The steps after it are the ones of ``own-checks-3`` above.

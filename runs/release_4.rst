Release run, release-4
======================

The lane's frame unit takes the peer-group changes again in a smaller form,
the lane's flow repairs setup to 5 ps over the limit, and the top's grid,
clock tail and ECO changed. So the lane and both outlines were laid out
again from a clean checkout of ``0ccda58`` with ``make signoff RECORD=1``.

Changes
-------

============================== ============================================ ============================================
change                         what and why                                 measured before the run
============================== ============================================ ============================================
peer groups of 2 to 4 keys     ``302af55``'s frame-pointer changes, with    bench-5 at ``0ccda58``: five peer-group
                               the kept first row read from its own         segments 2.834 to 4.000, from 1.778 to
                               window slot instead of a 32-bit copy         2.592; 127 PRECEDING in fours 2.594, still
                               (43 um2 less at synthesis than               missed; lane synthesis 13,364.8 um2
                               ``302af55``)                                 against 13,278.4
lane setup margin              repair after the tree and at global          (none)
                               routing aims 5 ps over the limit, since
                               lane-signoff-4 missed by 1.9 ps
M9 straps                      10.8 um pitch instead of 21.6 um             top-9: VDD drop 0.235%, from 1.028%
tail's trial buffer            taken out when it lands further past the     top-9: offset -5.5 ps SS, 9.5 ps FF,
                               target than the tail was short               from 56.1 and 35.6 ps
ECO slew margin                the ECO's second slew repair aims 20%        top-9: worst pin 278.3 ps at SS, from
                               under the limit                              333.8 ps
ECO cell list                  the flow's cell list applies in the ECO,     (none)
                               with the kit's hold buffers left free
============================== ============================================ ============================================

The testbench of the run is that of ``0ccda58``. ``5673929`` later added one
``frames`` segment (end steps of one and three rows with a full end window),
which CI runs; the sign-off bench figures below are from the run's own
testbench.

The lane, lane-7
----------------

``make signoff RECORD=1`` started at 23:07 from a clean checkout on an empty
build folder, with 14 threads for the lane. The lane reached its GDS and
views in 112 minutes, the first 40 of them beside other runs: global
placement 7.5 minutes, the tree and its repair 35, global route and repair
29, detailed route 21, with 0 violations. Insertion 364.9 ps at SS and
216.4 ps at FF.

The peer-group changes made the frame unit's start and finish paths longer.
The tree read -62.5 ps before repair, setup repair after the tree stopped at
-24.1 ps, and repair at global routing at::

  final | 18 | 1469 | 337 | 37 | 267 | +0.3% | -39.871 | -2628.1 | -3482.9 | 322 | u_frame.prev_key\[10\]$_DFFE_PP_/D

The worst path after the tree ran 28 cells from ``u_frame.last_row`` into
``u_frame.done_wide_n``, and its capture clock, on a branch that leaves the
launch clock's near the root, took about 64 ps of the 5% OCV less the
reconvergence credit.

Sign-off of lane-7 (``lane-signoff-5``, with ``-j 3`` beside both tops)::

  SIGNOFF FAIL wfe_lane (not signed off): 21 passed; failed: electrical;
  open: bench, coverage, mutants, gatesim, slack

============================== =========================== ===========================
item                           lane-6 (release-3)          lane-7
============================== =========================== ===========================
setup at SS                    -1.9 ps, 2 endpoints        -30.6 ps, 163 endpoints,
                                                           -1.897 ns in all
hold (worst)                   +0.7 ps                     +1.0 ps
slew at SS                     pass                        18 pins of ``net15050``
                                                           (``place15051``, BUFx5, 69
                                                           loads) up to 326.1 ps
clock slew at TT               52.4 ps                     55.5 ps
port registers, mean           14.0 ps                     47.1 ps
IR drop, worst rail (est.)     0.80%                       0.77%
power at TT (estimate)         39.59 mW                    40.02 mW
cells synthesised              42,639                      43,330
cell area (sign-off)           7,783 um2                   7,996 um2
lane placed utilization        57.2%                       57.8% (7,205 um2 of cells)
============================== =========================== ===========================

The worst setup path runs from ``u_frame.s[0]`` into the enable of the
clock gate ``_53484_`` and into ``u_frame.back_key``. The setup repair's
5 ps margin did not help here, because repair could not reach 0. The slew
and the setup misses are listed, and both need the lane laid out again
with a shorter start path. The lane has no routed ECO that converges
(``runs/lane_signoff_1.rst``).

The two outlines, top-10 and cut-5
----------------------------------

Both tops ran over lane-7's views side by side on 6 threads each; the cut's
ECO ended at 190 minutes into the run and the base's at 210. The tail
needed no delay in either (base: 732.2 ps against a target of 731.7 ps).

============================ ========================= =========================
item                         base (top-10)             cut (cut-5)
============================ ========================= =========================
feed delays at ``out_ready`` 10                        4
sign-off verdict             **SIGNOFF FAIL**, 19      **SIGNOFF FAIL**, 19
                             passed                    passed (frozen too)
failed                       ir and electrical, only   ir, only on its stale
                             on the stale pending      pending row; slack:
                             rows of the drop and      output setup -15.9 ps,
                             the slew pin              ``u_lane1/scan_out[1]``
                                                       to ``scan_out[3]``
setup at SS (func)           +8.2 ps at a chain        -15.9 ps (same kind of
                             output, +100.9 ps         path)
                             register to register
hold (worst)                 +22.4 ps                  +11.0 ps
slew at SS, worst pin        272.9 ps                  250.2 ps
drop, VDD and VSS (est.)     0.90%, 0.30%              0.90%, 0.30%
clock slew at TT             24.4 ps                   28.7 ps
cell area (sign-off)         433.7 um2                 418.7 um2
power at TT (estimate)       160.5 mW                  160.5 mW
DRC, LVS, routing            pass                      pass
============================ ========================= =========================

The run's checkout still held the pending rows of release-3's drop and slew
misses. Both checks met their limits, so they failed only on those rows,
which ``1d03fcd`` had already removed. The cut's chain output miss is new and
now listed. The drop is higher than in top-9 (0.235%) because the lanes draw
more and their supply node sits on lane 3, but it is under 1%.

Our own checks
--------------

They ran on the run's databases from a second checkout with the same RTL
and flow (run ``own-checks-4``), while ``make signoff`` went on with its own
copies, which were not read for these records.

=========================================== ==================================
check                                       result
=========================================== ==================================
``make lane-check-floorplan`` and ``-bad``  **FAIL** 57.8% against 55.9% +/-
                                            1.7; the planted faults caught
``make check-utilization``, base            PASS 55.1%
``make check-utilization``, cut             **FAIL** 56.9%
``make check-vt``                           PASS 17.88% base, 17.89% cut
``make check-port-buffers``                 PASS both outlines, drops of at
                                            most 5.430 um in the cut
``make clock-offset``                       PASS base 13.6 ps SS, 29.0 ps FF;
                                            cut 31.4 ps SS, 44.5 ps FF
``make compare-outlines`` and ``-bad``      PASS, north lowered by exactly
                                            4.590 um
``make scan-sim`` and ``-bad``              PASS, nine chains (4,376, 4,247
                                            and 4,246, 343 flops)
reset-x and its fault, lane-gate, formal    PASS, each with its planted fault
``make flat-timing``, func                  **FAIL**: setup -30.6 ps (the
                                            lane's own); hold -17.0 ps at FF
                                            (base), -8.1 ps SS and -18.5 ps
                                            FF (cut), at lane inputs
``make flat-timing``, shift                 not read: still running when
                                            these records were written
=========================================== ==================================

The utilization of the cut::

  lane   standard cells      57683       8097 um2
  lane   macros                  6       7303 um2
  top    standard cells       8389        577 um2
  block core                           109340 um2 (759.78 by 143.91 um)
  FAIL utilization 56.9% is above the specification's limit of 56%

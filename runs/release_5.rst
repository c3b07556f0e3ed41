Release run, release-5
======================

The top's constraints now set a slew limit on the design, the lane's hold
repair may use the kit's hold buffers, the lane's repair at global routing
aims 20% under the slew limit, the top's ECO keeps its new wires under
100 um, and flat timing runs in OpenSTA. So the lane and both outlines were
laid out again with ``make signoff RECORD=1``.

The run started at 05:12 from a clean checkout of ``1cca0be`` on an empty
build folder. At 07:27, while both tops were in detailed routing and before
their ECO stage, the checkout was fast-forwarded to ``fd52468``, whose only
change to the flow is the ECO's wire length (``flow/eco.tcl``); the rest is
records and documents. Stages are redone when the content of their inputs
changes, and no input of the lane or of the tops' stages before the ECO
differs between the two commits, so a clean run of ``fd52468`` builds the
same databases. Both ECOs' stamps hold ``fd52468``'s ``flow/eco.tcl``.

Changes
-------

============================== ============================================ ============================================
change                         what and why                                 measured before the run
============================== ============================================ ============================================
slew limit on the design       the kit's 320 ps in the top's constraints,   flat-timing-1: chain outputs up to
(``7060e42``)                  since neither the ports nor the lane         1,615 ps and lane inputs up to 795 ps at
                               model's pins carried one                     SS, unseen; top-11: lane inputs mended
lane hold buffers              hold repair after the tree may use           (none)
(``7060e42``)                  HB*xp67 (RVT, LVT), barred by the
                               platform's ``*xp*`` pattern
lane slew margin at global     20% under the limit, from 10%, since         (none)
routing (``7060e42``)          lane-7 kept one net at 326.1 ps
ECO wire length (``fd52468``)  the second slew repair keeps wires under     top-11: chain outputs at up to 1,369 ps
                               100 um                                       at SS on 300 um of M2
flat timing (``1cca0be``)      in OpenSTA; every loaded driver annotated;   flat-timing-1 (release-4 read again)
                               slew at every pin
============================== ============================================ ============================================

The lane, lane-8
----------------

The lane reached its GDS and views in 103 minutes with 14 threads, most of
it beside two trials. Insertion 367.0 ps at SS and 218.4 ps at FF (lane-7:
364.9 and 216.4).

Hold repair after the tree now ends at -1.8 ps over 2.6% more area, where
lane-7's ended at -7.3 ps over 2.8%; repair at global routing then needed
173 hold insertions instead of 451 and ended at +10.0 ps. The final lane
holds 3,788 HB4xp67 and 212 BUFx2 (RVT), against 6,116 BUFx2 in lane-7, and
127,094 instances against 129,532.

Sign-off of lane-8 (``lane-signoff-6``, ``-j 3`` beside both tops)::

  SIGNOFF OPEN wfe_lane (not signed off): 21 passed; open: bench, coverage,
  mutants, gatesim, slack, electrical

============================== =========================== ===========================
item                           lane-7 (release-4)          lane-8
============================== =========================== ===========================
setup at SS                    -30.6 ps, 163 endpoints,    -35.3 ps, 93 endpoints,
                               -1.897 ns in all            -1.455 ns in all
hold (worst)                   +1.0 ps                     +2.8 ps
slew at SS                     18 pins up to 326.1 ps      2 pins, 320.1 and 320.0 ps
clock slew at TT               55.5 ps                     53.5 ps
port registers, mean           47.1 ps                     50.2 ps
IR drop, worst rail (est.)     0.77%                       0.77%
power at TT (estimate)         40.02 mW                    39.87 mW
cell area (sign-off)           7,996 um2                   7,954 um2
lane placed utilization        57.8%                       57.8% (the same placement)
============================== =========================== ===========================

The worst path runs from ``u_frame.s[1]`` into ``u_frame.back_key[1]``; 32
of the 93 endpoints are ``back_key`` bits, the rest ``front_valid``,
``guard``, ``lo`` and the current unit's ``next_position``. Both misses are
listed, and every other check of the lane passes.

The two outlines, top-13 and cut-6
----------------------------------

Both tops ran over lane-8's views side by side on 6 threads each, and both
ECOs ended 192 minutes into the run. The ECO's second slew repair found 80
long wires in the base and 79 in the cut and put 99 and 96 buffers on them.

============================ ========================= =========================
item                         base (top-13)             cut (cut-6)
============================ ========================= =========================
feed delays at ``out_ready`` 6                         2
sign-off verdict             **SIGNOFF OPEN**, 20      **SIGNOFF FAIL**, 20
                             passed, all misses        passed; failed only on
                             listed                    the stale pending row
                                                       of its chain output
setup at SS (func)           +43.5 ps (``out2_ready``  +110.2 ps
                             to ``u_lane2``)
hold (worst)                 +19.9 ps                  +15.5 ps
slew at SS, worst pin        231.1 ps, chain outputs   218.2 ps
                             and lane pins included
drop, VDD and VSS (est.)     0.90%, 0.30%              0.90%, 0.30%
clock slew at TT             25.0 ps                   24.7 ps
top logic cells              1,703                     1,703
cell area (sign-off)         450.5 um2                 422.7 um2
power at TT (estimate)       159.9 mW                  159.9 mW
DRC, LVS, routing            pass                      pass
============================ ========================= =========================

The chain outputs meet the slew limit in both outlines, and the cut's chain
output, -15.9 ps in cut-5, now has +110.2 ps. Its pending row was stale in the
run's checkout and is removed. The top logic grew from 1,533 to 1,703 cells
with the buffers on long wires.

Our own checks
--------------

They ran on the run's databases and sign-off folders from a second checkout
(run ``own-checks-5``, at ``6d844e1``, which changes ``make
check-port-buffers`` only, to count the kit's hold buffers at lane ports as
buffers, as it already did at the top's ports), while ``make signoff`` went on
with its own copies, which were not read for these records.

=========================================== ==================================
check                                       result
=========================================== ==================================
``make lane-check-floorplan``               **FAIL** 57.8% against 55.9% +/-
                                            1.7 (the placement is lane-7's)
``make check-utilization``, base            PASS 55.0%
``make check-utilization``, cut             **FAIL** 56.7% (56.9% in
                                            release-4)
``make check-vt``                           PASS 18.40% base, 18.43% cut
``make check-port-buffers``                 PASS both outlines, drops of at
                                            most 10.020 um (base), 5.430 um
                                            (cut)
``make clock-offset``                       PASS base -6.8 ps SS, 10.8 ps FF;
                                            cut 22.2 ps SS, 36.0 ps FF
``make compare-outlines`` and ``-bad``      PASS, north lowered by exactly
                                            4.590 um
``make scan-sim`` and ``-bad``              PASS, nine chains (4,376, 4,247
                                            and 4,246, 343 flops)
reset-x and its fault, lane-gate, formal    PASS, each with its planted fault
``make flat-timing-bad``                    PASS: budgets from the ideal edge
                                            and a lane net without parasitics
                                            both fail the run
``make flat-timing``, base                  **FAIL** (below)
``make flat-timing``, cut                   **FAIL** (below)
=========================================== ==================================

Flat timing, in OpenSTA from the sign-off folders; every loaded driver is
annotated (1,422 drivers without loads are passed over)::

  outline  mode   corner  check  all     top to lane  lane to top  slew
  base     func   SS      setup  -59.0   -59.0        +176.6       8 pins over
  base     func   SS      hold   +4.3    +54.1        +97.0
  base     func   FF      hold   +2.8    +26.4        +41.5        pass
  base     shift  SS      setup  +4127.1 +4487.8      +4661.2      8 pins over
  base     shift  SS      hold   +54.2   +57.3        +147.8
  base     shift  FF      hold   +13.6   +13.6        +62.8        pass
  cut      func   SS      setup  -35.3   +75.6        +172.0       8 pins over
  cut      func   SS      hold   +1.6    +1.6         +96.1
  cut      func   FF      hold   -8.9    -8.9         +42.1        pass
  cut      shift  SS      setup  +4265.2 +4600.4      +4680.6      8 pins over
  cut      shift  SS      hold   +50.0   +50.0        +138.6
  cut      shift  FF      hold   +8.4    +8.4         +44.0        pass

The 8 slew pins at SS are the lane's own 2 in each copy. The chain outputs
and the lane inputs, 15 pins in release-4, meet the limit. Two misses are
new and cross the levels:

- Base, setup -59.0 ps at SS from the port ``out2_ready`` into
  ``u_lane2/u_result.out_valid``. The hold repairs put a kit's hold buffer on
  each side of the lane pin, the top's ``hold2145`` and the lane's own
  ``hold16578``, both HB4xp67, which take 129.0 and 128.1 ps at SS (about
  40 ps at FF). The top's sign-off reads +43.5 ps at the lane pin over the
  lane's timing model, whose setup arc there is one value, written without
  a driving cell, while the pin sees 67.3 ps of slew from ``hold2145``.
- Cut, hold -8.9 ps at FF from the port ``in1_key[2]`` into
  ``u_lane1/u_input.skid_data[0][2]``. Flat timing counts the budget from
  the register nearest the mean of both levels (``u_lane3/...``, 382.4 ps),
  the top's sign-off from the top's own (402.2 ps), and lane 1's input
  registers arrive at 434.5 ps; the top's sign-off reads +24.0 ps at the
  lane pin.

Both are listed under ``own:flat-timing``. Neither can be mended without
laying out the levels again.

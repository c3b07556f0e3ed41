Release run, release-7
======================

The write limit's entry load is now gated on the end window's rows left,
and the lane gains a threshold ECO on its routed database. So the lane and
both outlines were laid out again with ``make signoff RECORD=1``.

The run started at 15:44 from a clean checkout of ``6cce523`` on an empty
build folder, after a first start from ``a359886`` was stopped in the lane's
floorplan to take the new stage. At 17:49 and 17:53, once the lane was
routed and while its threshold ECO was being written, the run was stopped in
that stage and restarted from ``3118450`` and ``0d45b7e``, which change the
ECO script, the testbench, the proofs and records. Stages are redone when
the content of their inputs changes, and no input of the lane's stages up to
its final database differs between these commits, so the lane's synthesis,
placement, tree and routing are those of the first start.

Changes
-------

=================================== ============================================ =====================================
change                              what and why                                 measured before the run
=================================== ============================================ =====================================
write limit's entry load            a CURRENT ROW or FOLLOWING start loads the   bench-8: ``448 FOLLOWING`` on 448/56
(``a359886``)                       write limit on entry only while the end      2.679 to 2.703 (1,512 rows) and
                                    window has at most 8 written rows left       2.608 to 2.639 (14,400 rows); no
                                                                                 other RATE or LANE line changed
threshold ECO (``6cce523`` to       cells on failing setup paths to their SLVT   the routed lane of this run, below
``0d45b7e``, ``make lane-vt``)      twins, the macro clock leaves to SLVT, and
                                    clock leaves of failing paths one threshold
                                    up or down for useful skew; no wire changes
=================================== ============================================ =====================================

The lane, lane-10
-----------------

The lane reached its routed database in 120 minutes with 14 threads: the
tree stage took 58 minutes, most of it setup repair after the tree, global
routing 31 (lane-9: 70), detailed routing 18. Its timing-driven placement
holds 7,182 um2 of cells, 57.7% of the lane's core (lane-9: 7,187 um2). Repair
at global routing ended at -41.7 ps on 350 endpoints (lane-9: -33.3 ps on
126); 820 of its 995 resizes were threshold swaps already. Insertion 369.4 ps
at SS and 221.4 ps at FF (lane-9: 366.4 and 220.5).

The worst paths at global routing ran through 1,593 SLVT cells, 79 LVT and 3
RVT on the 50 worst, and their launch registers were clocked up to 77 ps
after their capture registers (``u_frame.last_row[2]`` into
``u_frame.prev_key[31]``: 404.8 ps against 328.0 ps). So the ECO swaps the
few remaining cells and moves the clock leaves. On the flow's extraction::

  before the swap: setup -17.59 ps at slow, hold 2.68 ps at fast, 15.43 ps at slow
  round 1: 67 endpoints under 3.0 ps, 42 cells swapped, worst -14.13 ps
  ...
  clock leaves, round 1: 16 tried, 10 kept
  after the swap: setup -11.29 ps at slow, hold 2.68 ps at fast, 15.43 ps at slow
  58 cells swapped to SLVT, 0 barred for hold, 15 clock leaves swapped

Of the 15 clock leaves, 5 carry macro clock pins and went to SLVT; a sixth,
``clkbuf_leaf_137_lane_clk_regs``, kept its cell because hold at FF fell to
2.65 ps. The other 10 moved for useful skew, 7 of them later (RVT) and 3
earlier (SLVT).

The total setup miss fell from -325.5 to -86.9 ps. The ECO took 13 minutes,
and the final report and GDS of the ``vt`` variant 4 more.

One clock pin, ``u_result.emit_from_buffer/CLK``, read 65.3 ps at TT on the
routed lane in a probe of our own (lane-9: 65.8 ps at sign-off). Its leaf,
``clkbuf_leaf_3_lane_clk_regs`` (BUFx12), also carries both 25 fF clock pins
of the delay line's register file, 58 fF in all. The tree stage gives such a
leaf a BUFx16f, but not where the leaf also drives a clock buffer, and the
tree builder's dummy load ``clkload60`` (CKINVDCx5p33, no fanout) counts as
one. The ECO's SLVT twin brought the pin to 61.5 ps, and an SLVT buffer one
level up gained 0.06 ps more in a probe, so it was not taken.

A first sign-off of this ECO's database (18:13 to 19:03) failed routing,
DRC and LVS: 15,266 M2 minimum-area and 17,027 V1 enclosure misses, and 8
wires of the database missing from the GDS. The ECO session had extracted
the parasitics before it wrote the database, and the extraction rewrites
each net's wire in its own order. The written lane held 469,394 wire entries
against the router's 2,539,352. The flow's final report writes its database
before it extracts, which is why the base variant was clean. The analysis
now only lists its swaps, and ``flow/lane/vt_apply.tcl`` makes them on the
routed database; on the same listing that keeps all 2,539,352 entries. The
lane was taken again from its threshold ECO, at ``3b40d61``, and the tops,
which had started over the faulty views, were stopped and started again
over the new ones.

The base outline's first ECO, over the faulty views, had also stopped in
its setup repair with ``GRT-0013`` (``net1324 is not present in FastRouteCore
structures``): removing a buffer merges two nets, which the incremental
global route cannot take. Setup repair in the ECO now keeps its buffers
(``9b462b0``).

Sign-off of lane-10 (``lane-signoff-9``, ``-j 3`` beside both tops)::

  SIGNOFF OPEN wfe_lane (not signed off): 21 passed; open: bench, coverage,
  mutants, gatesim, slack, clocks

============================== =========================== ===========================
item                           lane-9 (release-6)          lane-10
============================== =========================== ===========================
setup at SS                    -20.9 ps, 9 endpoints,      -11.3 ps, 15 endpoints,
                               -0.091 ns in all            -0.087 ns in all
hold (worst)                   +4.1 ps                     +2.7 ps
clock slew at TT               65.8 ps on one pin          61.5 ps on the same pin
port registers, mean           16.2 ps                     20.8 ps
IR drop, worst rail (est.)     0.77%                       0.77%
power at TT (estimate)         39.63 mW                    39.47 mW
cell area (sign-off)           7,756 um2                   7,699 um2
synthesised cells              43,127                      43,024
lane placed utilization        57.7%                       57.7%
routing, DRC, LVS              pass                        pass
============================== =========================== ===========================

Its bench check (``bench-9``) printed the same RATE and LANE lines as the
Verilator bench of ``bench-8``, with 484,852 results checked in
``rate_misses``.

The two outlines
----------------

Both tops went from the lane's views to their ECO side by side on 6
threads each; since the lane's Liberty views came out the same from the
faulty and the mended database, their stages up to the final merge were
kept, and the merge took the new lane GDS. Their sign-off (``top-14``,
``cut-7``) ran beside the lane's last minutes, so its ``levels`` item found
no lane run and its power counted the top's own cells alone (0.43 mW).
``--only levels,power,ir`` was run again once the lane's run had ended
(``top-14-levels``, ``cut-7-levels``), and ``--only levels,power --record``
renewed the two power rows of ``runs/signoff.csv``.

============================ ========================= =========================
item                         top-14 (base)             cut-7 (cut)
============================ ========================= =========================
verdict                      SIGNOFF OPEN, 20 passed   SIGNOFF OPEN, 21 passed
setup at SS (func)           +67.0 ps (``out2_ready``  +114.6 ps
                             to ``u_lane2``)
hold (worst)                 +17.9 ps                  +9.8 ps
slew at SS, worst pin        215.9 ps                  219.1 ps
clock slew at TT             30.1 ps                   24.1 ps
drop, VDD and VSS (est.)     0.89%, 0.29%              0.89%, 0.29%
power at TT (estimate)       158.3 mW                  158.3 mW
top logic cells              1,703                     1,703
cell area (sign-off)         442.3 um2                 424.8 um2
DRC, LVS, routing            pass                      pass
============================ ========================= =========================

The open items are the listed ``rate_misses`` runs, the stitched macro input
``u_lane0/scan_in[0]`` (equiv, rtl) and the port buffer item (470 and 609
ports), which the command still refuses as before, and ``levels``, since the
lane is OPEN.

Our own checks
--------------

From the run's checkout, after the ECOs (run ``own-checks-7``):

=========================================== ==================================
check                                       result
=========================================== ==================================
``make compare-outlines`` and ``-bad``      PASS, north lowered by 4.590 um,
                                            0.000 um worst difference
reset-x and its fault, lane-gate            PASS, each with its planted fault
``make scan-sim`` and ``-bad``              PASS, nine chains (4,386, 4,257,
                                            4,256 (seven), 343)
``make lane-check-floorplan`` and ``-bad``  **FAIL** 57.7% (7,182 um2), the
                                            six other items pass
``make check-utilization``, ``check-vt``    PASS: base 54.1%, cut 55.8%;
                                            SLVT 18.89% and 18.91%
``make check-port-buffers``                 PASS, drops of at most 10.0 and
                                            5.4 um
``make clock-offset``                       PASS: base 3.0 ps SS, 15.9 ps FF;
                                            cut 29.6 ps SS, 38.5 ps FF
``make flat-timing`` and ``-bad``           **FAIL**: base setup -15.4 ps at
                                            SS from ``out2_ready`` into lane
                                            2; cut hold -11.9 ps at FF into
                                            lane 2 (-8.0 ps in shift) and the
                                            lane's own -11.3 ps; both planted
                                            faults fail as they must
``make formal``, ``formal-oldest-entered``  PASS, each with its planted
                                            change
=========================================== ==================================

On the base's flat path from ``out2_ready``, the top's ECO put four BUFx2
feed buffers (121 ps at SS) ahead of the lane pin, and the lane has its own
HB4xp67 hold buffer behind it (111 ps), so both levels delay the path for
hold; release-5 read -59.0 ps there.

``make formal`` and ``make formal-oldest-entered`` passed on the run's
checkout (9 and 8 minutes), and their planted changes failed as they must.
``.ci/run`` on a clean clone of ``4a28951`` passed 9 of 9 (run ``ci-13``).

Not run in this release: a routed ECO of the lane's clock leaf for the
61.5 ps pin, and any change to the tree stage's rule for macro leaves, which
would need the lane's tree again.

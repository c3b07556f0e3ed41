Frame pointer updates from the per-entry compares
=================================================

After setup repair on ``place-6`` the worst endpoints were the start-wide
flag ``done_wide`` and the start pointer's ``front_left`` (-143 ps at SS),
followed by ``back_key`` and ``floor_gap``. All of them sat at the end of the
same kind of path. The end pointer's step count or the start pointer's pop
count chose a row, and then a compare or a subtraction was made on that row
once more. The start-wide flag, for example, compared the last popped key
with the start threshold, although each window entry's compare with that
threshold had already been made to decide its pop.

Change
------

We now make every such decision once per entry, before the counts, and let
the counts only select among the results. The function is unchanged, and
every bench log is the same as before the change.

==================== ======================================== ==========================================
register or signal   before                                   now
==================== ======================================== ==========================================
``done_wide``        popped key compared with the threshold   compare bit of the popped entry, selected
                                                              with the key
``back_key``         enable from ``advance > skip_count`` and entries that step and are not skipped, and
                     ``fast_s - e_final``                     whether the fast search found a row
``front_left``       ``b_update - s_update``                  difference formed for each outcome, then
                                                              selected (zero after a fast settle)
``floor_gap``        floor minus ``s_update``                 as ``front_left``, with ``entering`` as
                                                              the last select
ring-block test      ``e + step_count + 1`` against ``lo``    test made for each probe row, picked at
                                                              the first row that does not step
empty frame          ``final_s == e_final + 1``               ``s - e - 1 + front_take == advance``, or no
                                                              fast hit
==================== ======================================== ==========================================

Two facts carry the rewrite, and both hold for every input, not only for
reachable states. The skipped rows of a step are always its first entries,
since ``skip[i]`` is ``i < skip_left``, so ``advance > skip_count`` is the same
as "some stepped entry is not skipped". A fast search without a hit returns
the row just past the frame end, so ``fast_s - e_final > 0`` is the same as
no bit of ``at_least`` being set.

A second change made the fourth quarter of the result's first-stage tree the
aggregate's identity, since its leaves 12 to 15 lie past the 12 fast rows. It
was not kept, because the size work of ``runs/lane_size_1.rst`` replaced the
16-leaf tree by one over the 12 rows that exist, which removes the same
leaves.

Timing, unwired
---------------

The lane netlist is not placed, so these figures show logic depth and
fanout only. OpenSTA read the flow's netlist with the SS NLDM libraries of
the three Vt flavours and the SRAM and register-file views, with an ideal
clock of 1,111 ps, 30 ps setup uncertainty, a late derate of 5% (10% on the
macros, as in the functional constraints) and no wires. The ports have no
delays, so only register and macro paths are timed.

The lane could not be synthesised again after the change, because the
machine's memory was taken by a routing run (under 3 GB free). The frame
module was therefore synthesised alone with the flow's settings
(``DESIGN_NAME = wfe_lane_frame``, about 2 min) at ``83f120b`` and after the
change, and each netlist was put into the lane netlist of ``83f120b`` in
place of its frame module. The other modules of the lane are those of the
flow's synthesis in both columns.

================================== ============== ============== ==============
figure                             lane netlist   frame alone,   frame alone,
                                   ``83f120b``    ``83f120b``    ``ffe35b9``
================================== ============== ============== ==============
worst frame endpoint               -166.6 ps      -130.5 ps      +34.5 ps
                                   (done_wide)    (front_left)   (floor_gap)
``done_wide``                      -166.6 ps      -118.4 ps      above +42 ps
``back_key``                       -159.7 ps      -102.8 ps      +39.2 ps
``floor_gap``                      -152.1 ps      -89.8 ps       +34.5 ps
``front_left``                     -139.6 ps      -130.5 ps      above +42 ps
``done_empty``                     -138.4 ps      -38.6 ps       above +42 ps
failing endpoints in the lane      708            819            219
total negative slack in the lane   -66.3 ns       -75.8 ns       -45.3 ns
frame cells                                       36,693         37,939
================================== ============== ============== ==============

The frame slacks of the last column come from the frame netlist timed on its
own, whose report lists the thirteen worst endpoints down to +42 ps. In the
lane netlist no ``u_frame`` endpoint is among the failing ones after the
change. For the frame netlist of ``83f120b`` the two ways of timing agree to
within 0.1 ps. The two ``83f120b`` columns differ only in how ABC mapped the
same frame module, which shows the spread to expect from a new synthesis.

The worst ten endpoints of the lane are the same before and after the frame
change, bits of the result's fourth first-stage quarter::

  u_result/partial1[3][16]$_DFFE_PP_/D   -678.4 ps   (after: -678.5 ps)
  u_result/partial1[3][31]$_DFFE_PP_/D   -677.6 ps
  u_result/partial1[3][34]$_DFFE_PP_/D   -677.6 ps
  u_result/partial1[3][33]$_DFFE_PP_/D   -674.6 ps
  u_result/partial1[3][30]$_DFFE_PP_/D   -673.7 ps
  u_result/partial1[3][21]$_DFFE_PP_/D   -672.6 ps
  u_result/partial1[3][32]$_DFFE_PP_/D   -672.5 ps
  u_result/partial1[3][27]$_DFFE_PP_/D   -672.4 ps
  u_result/partial1[3][28]$_DFFE_PP_/D   -671.6 ps
  u_result/partial1[3][3]$_DFFE_PP_/D    -671.2 ps

Their path starts at ``done_config`` and loses 563 ps in one inverter that
drives 156 loads, the identity leaves of all four quarters::

     843.5 ^ u_result/_16262_/Y (INVx1_ASAP7_75t_R)    fanout 156, slew 1,147 ps
    1751.3 v u_result/partial1[3][16]$_DFFE_PP_/D      two combine levels later

Placement buffers such a net, so most of this figure will not be seen after
repair. The change to the fourth quarter takes its tree off the net, but it
was not measured. After the frame change the next failing endpoints in the
lane are the other three quarters (-162.9 ps) and ``u_current``'s
``next_position`` (-91.0 ps) and ``queue_count`` (-67.7 ps).

Bench
-----

``signoff run signoff/wfe.toml --only lock,design,bench`` gave the same
figures before and after the frame change (on the RTL of ``83f120b``): lock
passed, design 14 of 14, bench 13 of 15 with ``rows_per_cycle`` 3.096. The two listed misses stay as they were, frames of
512 rows at 0.884 and 0.883 rows per cycle and the 448/56 key pattern at
2.111 and 2.319. Apart from the simulator's run time, every test log is the
same as before the change.

Not run
-------

The lane was not synthesised again, so the cell count and timing of the lane
after the change were not measured. Nothing was placed, so the gain against the -143 ps of
``place-6`` is not known. A formal equivalence check of the frame module
before and after the change was started in Yosys and stopped after 25
minutes without a result, so equivalence rests on the bench alone. The
sign-off equivalence, gate simulation and coverage checks were not run.

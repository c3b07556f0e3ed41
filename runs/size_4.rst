Size within the limit: slot windows, a shared step group and the flat lane's polarity
=====================================================================================

At ``0866a6e`` sign-off counted 181,670 cells against at most 150,000. The
run is ``size-4``: a series of lane syntheses, one change at a time, with the
bench after each change and sign-off's ``size`` check on the flow's whole
synthesis. At ``5d6f5b7`` the check passed with 145,865 cells, but that RTL
placed badly on the new outline (``place-20`` below), and shifting the end
window's keys again cost 3,736 cells. At ``53cc1c2`` the check passes::

  pass cells: 1.496e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

That is 149,601 logic cells (164,183 with buffers and ties, 34,373
flip-flops), 399 under the limit. It is still almost three times the plan
and above the specification's ceiling of 100,000.

Where the cells were
--------------------

We counted, for every register group of the frame unit synthesised with its
boundary, the combinational cells in the fan-in cone of its inputs, each cell
shared between cones counted in equal parts. The script is not in the
repository. At the start the two window shift networks led: the end window's
keys took 2,585 cells and the start window's keys and suffixes 3,318, about 5
cells for each bit that the 7-way shift and insert select feeds. The value
slots, once placed in slots, still took 564, one mux per bit, because
synthesis mapped the unpacked array as a memory. And 1,694 inverters stood
right behind flip-flops in one lane, because the lane is synthesised flat
and many registers were held in the sense that suited a unit's port rather
than their readers.

Changes
-------

Each change kept every result of the bench. The counts are one lane's logic
cells in the flow's lane synthesis (buffers and ties aside).

============ ================================================================ =========
commit       change                                                           lane
============ ================================================================ =========
``0866a6e``  start                                                            45,032
``954251c``  the step group of a fast row's finishing cycle masked to the     43,327
             frame, and the result's third group tree dropped (mapped with
             the platform's script)
``954251c``  the lane's logic mapped with one ``&dch``/``&nf`` pass           42,041
``891bf9b``  10-entry boundary queue                                          41,695
``7bf6516``  end window values in slots by row number                         41,171
``d0e6675``  start window entries in slots by row number                      39,538
``632a092``  end window keys in slots, every slot compared with both          39,288
             thresholds
``9e39005``  end window slots as packed arrays                                38,903
``96a854b``  register polarity: window slots, start keys, waiting row and     37,658
             rest inverted, first index true
``b04bcec``  slot selects decoded from binary places, front-stack queue       36,994
             true, value chain polarity, one adder per threshold
``5d6f5b7``  back region's first key through one select, popped key by       36,083
             class
``53cc1c2``  end window keys shifting again, with the back region's two      37,017
             keys selected before the fast decision; next partition entry
             registered; start suffix slot from the one-hot stop
============ ================================================================ =========

Sign-off's count for the whole design was 149,509 at ``b04bcec`` and 145,865
at ``5d6f5b7``, so the top and its wrappers hold about 1,530 cells.

The step group. The back aggregate and the result both reduced the four rows
stepped in a fast row's finishing cycle, with different masks. The frame unit
now masks that cycle's group to the fast frame, and the result takes the back
aggregate's group total. After a fast move with a hit, ``back_ok`` is clear and
no back value is read until a rebuild or a partition restarts it. Where the
start stayed at ``b`` the two masks are equal.

The slots. Row ``r`` sits in slot ``r mod 16`` in both windows, so nothing
shifts. Readers that need a row's place take it from its slot: the end
pointer takes the compares of rows ``e`` to ``e + 4``, the start pointer's four
rows fall into four classes ``r mod 4`` with one 4-way select each, and the
step group and the recent rows reach their order-free trees through 4-way and
2-way selects. The end window now has 32 key compares instead of 17, which is
why its keys saved only 250 cells.

The start window in slots first fell to a workload of 3.419 rows per cycle,
because its refill read up to 14 rows past the start and took the
front-stack port from the rebuild. The refill's reach is back at 8 rows.

The mapping. The platform's ABC script balances the logic five times. On the
lane at ``0866a6e`` we tried other scripts for the logic outside the aggregate
operators, which keep the platform's script. Unwired timing is OpenSTA on the
lane netlist at SS with an ideal clock of 1,111 ps.

=============================================== =========== ===========
script for the lane's logic                     lane cells  unwired TNS
=============================================== =========== ===========
platform's speed script                         45,032      -19.2 ns
``&dch; &nf``                                   43,995      -19.1 ns
``&dch -f; &nf -R 1000``                        43,472      -72.9 ns
``&dc2; &dch -f; &nf -p``                       42,896      -37.5 ns
``&dc2; &dch -f; &nf -R 1000 -p``               42,638      -121.4 ns
platform's area script                          52,175      -19.1 ns
``&dch; &nf`` on the operators too              44,960      not timed
=============================================== =========== ===========

The worst unwired path (-294.6 ps, an operator path of the result) was the
same for all. We placed the first two rows that save cells, each with the
fast-group RTL and setup repair on the outline of 796.5 x 159.3 um. The
``&dc2`` mapping stood at -139.1 ps and TNS -133.6 ns after 700 repair
iterations and was stopped. The ``&dch; &nf`` mapping became ``place-19``:

=============================== ==================
figure                          ``place-19``
=============================== ==================
RTL and flow                    ``954251c``
slack before repair             -145.6 ps
slack after repair              -20.1 ps
stage report after repair       -22.07 ps, TNS -0.68 ns
worst endpoint                  ``u_lane1/u_back.group_total[23]``
logic cells placed              193,028
SLVT share                      15.18%
utilization                     48.2%
=============================== ==================

``place-19`` repairs 10 ps further than ``place-18`` with a fifth of its TNS.
The floorplan check failed on its utilization (48.2% against 50.0 +/- 1.5),
since the cells had shrunk, and every later change took them further down.

Placement on the new outline
----------------------------

``place-20`` placed ``5d6f5b7`` on the new outline with setup repair. It began
at -196.4 ps (``place-19``: -145.6 ps) and the repair stopped at -67.7 ps,
with -73.9 ps and TNS -82.6 ns in the stage's report. Two kinds of path led::

  u_lane2/u_current.row_end_threshold_inverted[32]$_DFFE_PP_/D  -73.94 (VIOLATED)
  u_lane2/u_frame.back_key[12]$_DFFE_PP_/D                      -70.68 (VIOLATED)

The first ran from ``part_index`` through the wrap of the partition number at
10 (a compare and a mux the 16-entry queue did not need) to the selected
slot's offsets and the threshold adder. The second ran from a key slot
through its compare with ``Ts``, the turn of the 16 slot compares into row
order, the fast decision at 990 ps and the merged slot select of the back
region's key. With the keys in slots every fast-path compare passed a 16-way
select before the priority pick, which a shifting window does not need.

``53cc1c2`` shifts the keys again (values stay in slots), selects the fast
search's and the kept steps' keys before the fast decision picks one, keeps
the next partition number in a register, and takes the start suffix's slot
from the one-hot stop instead of the binary count. Its placement with setup
repair on the new outline is ``place-21``:

=============================== ================== ==================
figure                          ``place-20``       ``place-21``
=============================== ================== ==================
RTL                             ``5d6f5b7``        ``53cc1c2``
slack before repair             -196.4 ps          -85.5 ps
TNS before repair               -252.0 ns          -4.5 ns
slack at the repair's end       -67.7 ps           +0.1 ps
stage report after repair       -73.9 ps           -4.7 ps
TNS in the stage report         -82.6 ns           -0.11 ns
failing endpoints (report)                         45
logic cells placed              172,811            170,609
SLVT share                      18.25%             17.23%
utilization                     50.5%              50.4%
=============================== ================== ==================

The repair of ``place-21`` closed its own view, and the legalization after it
left 45 endpoints at up to -4.7 ps, the worst the finished-row suffix
register of lane 0::

  u_lane0/u_frame.done_suffix_n[3]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1058.37 1063.07   -4.70 (VIOLATED)
  u_lane0/u_frame.mid_key[29]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1043.94 1047.38   -3.44 (VIOLATED)

The outline
-----------

The outline follows the placed cells at 50% (specification, "Floorplan").
The core cells of the design before placement fell from 27,416 um2 at
``954251c`` to 24,969 um2 at ``5d6f5b7``, and ``place-19`` placed 29,910 um2
from its 27,416. The same growth gives 27,240 um2 for ``5d6f5b7``, and a die of
764.1 x 152.82 um (566 rows of 0.27 um, 5.0:1) holds them and the macros at
an estimated 50.0%. CI's fast placement of ``5d6f5b7`` on it (``make ci-place``
and the floorplan check) read 27,019 um2 of cells and 49.8%.

Tried and dropped
-----------------

- A start window of K + 4 entries (8): frames of 12 rows fell to 2.314 rows
  per cycle, and the workload to 3.510.
- An end window of K + 2 look-ahead rows: 448 FOLLOWING on the 448 by 1 then
  56 by 8 keys fell to 2.514, and the workload to 3.226.
- A boundary queue of 8 entries: one-row partitions at 2.463.
- One adder shared between the sum and the compare in ``wfe_combine``: ABC
  mapped a 40-bit operator to 1,051 cells instead of 684.

Mutants
-------

CI at ``62c8793`` (RTL of ``53cc1c2``) caught 28 of 30 mutants over all
modules and 20 of 20 in control logic. Survivor 22 is the background-rebuild fault of
``runs/mutants_2.rst`` (``s[0]`` inverted in ``s - b``), which costs only
rate. Survivor 1 is new with the shifting keys::

  survivor 1 (all): rtl/wfe_lane_frame.sv:563: bit 0 of a constant inverted in '5'(j) + advance', in the logic of u_lane2.u_frame.window_key_n

In the mutated netlist the constant is 15, so the mutant lets key entry 15
take its shift when the end pointer steps one row, where the RTL holds it
(``14 + advance < 16`` instead of ``15 + advance < 16``). After a step of one
row, entry 15 stands for row ``e + 8`` of the new ``e``, which no shift and no
load can bring in that cycle: a load goes in at most at entry 15 before the
shift, and a shift of one moves it to entry 14. Entry 15 therefore holds no
row of the window in that cycle with or without the mutant, and the entries
that it later shifts into stay beyond ``ahead`` until a load writes them. We
judge the mutant equivalent from the RTL. Sign-off's proof does not decide
it, because it rests on ``ahead`` staying at most 8. A segment tried outside
the bench, CURRENT ROW ends on consecutive keys behind a result port ready 25%
of the time, did not catch it either, as expected, and was not added.

The scan shift simulation (``scripts/scan_shift_sim.sh``) passed on the
placed database of ``place-21``: eight chains of 4,237 to 4,303 flip-flops and
one of 343 on ``pclk``, flushed in 52,020 cycles.

What was not checked
--------------------

The equivalence and RTL checks of sign-off did not run on these netlists,
and no clock tree was built on them. The planted fault of the scan shift
simulation was not run again.

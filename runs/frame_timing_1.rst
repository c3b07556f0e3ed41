Frame unit: shorter paths from the frame end
============================================

In ``lane-signoff-9`` the lane missed setup at SS by 11.3 ps on 15
endpoints (release-7 record). As reported for that run, its failing paths
start at the frame end ``e`` of the frame unit (``u_frame.rebuild_last[8]``,
since ``e`` drives the port ``rebuild_last``) and end at ``start_slots``,
``s``, ``b``, ``done_empty_n`` and ``prev_key`` of the same unit, with a data
path of about 1.0 ns in cells that are already about 95% SLVT. We did not
open the run's reports for this record.

Cause
-----

A path of about 30 logic levels did the same arithmetic on ``e`` several
times over. ``e - b`` was formed four times (``back_span``, the window's
distance past ``b``, ``back_rows`` and ``$signed(e - b) >= 0``), mostly
followed by a constant add and a compare, before the start decision.
``empty_back`` added the end pointer's ``advance`` to ``e`` and then
subtracted ``b``. After the decision, ``fast_s = e - (RECENT - 1) + fast_start`` put a 12-bit adder behind
the fast search's priority encoder, and ``slots_from(fast_s)``, ``fast_s !=
b`` and ``s - e + 7 != fast_start`` each waited for that adder. In the
proxy below the worst path (``e`` to ``b``, 33 levels) spends its first
350 ps in a carry chain from ``e``.

Change
------

``rtl/wfe_lane_frame.sv`` at ``1f177ac``. Every output of the unit stays
the same in every cycle.

============================ =============================================== ===============================================
item                         before                                          now
============================ =============================================== ===============================================
``e - b``                    subtracted where used                           register ``back_gap``, updated from early
                                                                             differences plus this cycle's steps
back region tests            ``back_span``, ``e - b``, ``window_past_b``     ``back_gap`` against constants
empty back region            ``(e + advance) - b < 0``                       ``back_gap + a < 0`` for each step count
                                                                             ``a``, picked by the one-hot ``advance``
floor distance of the window ``e - 7 - floor_row``                           ``~floor_ahead - 7``, since ``floor_ahead``
                                                                             is the floor ``- e - 1``
``fast_s``                   adder after the priority encoder                low four bits per one-hot place, carry picks
                                                                             the upper bits (``plus_place``)
slots after a jump           ``slots_from(fast_s)``                          slots of window row 0 turned by the one-hot
start stays at ``b``         ``fast_s != b``, ``s - e + 7 != fast_start``    ``back_gap`` decoded per place, ANDed with
                                                                             the one-hot (``s`` is ``b`` at a jump)
new ``b``, ``floor_gap``,    adders after ``advance`` or ``fast_start``      ``plus_place`` and ``minus_place`` on early
``front_left``, ``skip_left``,                                               values
``floor_ahead``
empty frame                  ``s - e - 1 + front_take == advance``           compares of ``s - e - 1`` with each
                                                                             difference of the two counts
============================ =============================================== ===============================================

``back_gap`` takes ``back_gap + advance`` when ``b`` stays, ``advance - 1``
after a rebuild, ``(e - mid_end - 1) + advance`` at a swap, ``-1`` when the
back region empties and ``(e - row_first) + advance`` at a new partition.
After a jump ``b`` is ``fast_s``, so the gap is ``advance + 7 - i`` for the
search's one-hot ``i``, formed by ``minus_place`` like the rest. Its update
has the same selects as ``b``'s and ends at 871 ps in the proxy, below the
unit's new worst path.

Timing proxy
------------

The unit was synthesised alone and timed with no wires. The commands, with
``L`` for ``$FLOW_HOME/platforms/asap7/lib/NLDM``::

  read_slang rtl/wfe_pkg.sv rtl/wfe_lane_frame.sv --top wfe_lane_frame
  synth -flatten -top wfe_lane_frame -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v
  opt -purge
  dfflibmap -liberty L/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib (platform's dont_use list)
  rename (each flip-flop after its register, from write_json)
  opt; setundef -zero
  abc -D 1111 -script flow/abc_logic.script -constr (driver BUFx2_ASAP7_75t_SL, load 3.898)
      -liberty L/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_SLVT_SS_nldm_211120.lib (unzipped), SEQ as above
  sta: the same five libraries, create_clock -period 1111 clk, ports at 0 ps,
       no uncertainty, no derate, find_timing_paths -from e_*_reg/CLK -to <group>_*_reg/D

The lane's own ABC script is used because plain ``abc -D 1111`` leaves
high fanout nets unbuffered, and its netlist of the old unit read 2.24 ns.
With the script the old unit's worst path is 1,014 ps, close to the
layout's data path. The figures below are arrivals at the register's
D pin before its setup time. Before is ``54c345e``, after is ``1f177ac``.

========================================= ========= ========= =========
paths                                     before    after     change
========================================= ========= ========= =========
``e`` to ``start_slots``                  972.7 ps  840.0 ps  -132.7 ps
``e`` to ``s``                            975.8 ps  838.1 ps  -137.7 ps
``e`` to ``b``                            1014.3 ps 858.2 ps  -156.1 ps
``e`` to ``done_empty_n``                 925.9 ps  746.9 ps  -179.0 ps
``e`` to ``prev_key``                     965.9 ps  847.6 ps  -118.3 ps
``e`` to ``back_gap`` (new)                         871.0 ps
unit, register to register                1014.3 ps 879.1 ps  -135.2 ps
                                          (``b``)   (``back_key``)
``e`` to ``e``                            730.4 ps  772.3 ps  +41.9 ps
any to ``window_key_n``                   721.9 ps  739.4 ps  +17.5 ps
unit's register outputs, ports at 0 ps    952.5 ps  827.4 ps  -125.1 ps
cell area                                 3,419 um2 3,452 um2 +1.0%
cells                                     24,151    24,593    +442
========================================= ========= ========= =========

The worst path from ``e`` to ``b`` had 33 levels and has 29 now. The
unit's worst path (``e`` to ``back_key``, 32 levels) now runs through the end
pointer's reach test on ``e - lo``, the steps, the fast search's one-hot and
the jump into ``back_key``'s select. A copy that kept those signals as nets
put them at 323 ps (``e - lo``), 475 ps (steps), 662 ps (one-hot) and
767 ps (jump)::

  Startpoint: e_1_reg (rising edge-triggered flip-flop clocked by clk)
  Endpoint: back_key_12_reg (rising edge-triggered flip-flop clocked by clk)
                 879.1   data arrival time
                 214.1   slack (MET)

Two paths got longer and stay far below the old worst. ``e + advance``
waits on ``advance``, which now also selects the places of six sums, and
the window's shift, which waits on it too, is 17 ps longer. A few tens of
picoseconds either way are within what ABC varies between nearly equal
inputs: a trial that kept the old adders for ``skip_left`` and
``floor_ahead`` came out 37 and 97 ps slower on those two registers, and
also 39 ps slower on the unit's worst path, which does not pass them.

Equivalence
-----------

``make formal-frame-timing`` (``scripts/formal_frame_equiv.sh``) takes the
unit at ``54c345e`` from git and the checkout's unit, and
``formal/frame_equiv.py`` names the new register's value in the old unit
(``back_gap = e - b``) and the two relations the new unit relies on, in both
units: ``floor_ahead`` is ``floor_row - e - 1``, and ``front_left`` is ``b - s``.
Yosys's ``equiv_make`` then pairs every signal of the same name, 8,975 in
all, among them every output and every one of the old unit's 107 registers,
which the script checks in the log.

The proof is a k-induction with k = 2 in two parts. ``equiv_simple -seq 2``
and ``equiv_induct -seq 2`` show that every paired signal equal in two
consecutive cycles stays equal in the next, and ``equiv_status -assert``
fails on any that is not proved. The base is a SAT check from the all-zero
state with ``rst`` in the first cycle, over the three cycles after it
(``sat -seq 4 -set-init-zero -set-at 1 rst 1 -prove-skip 1``) on a miter of
every pair. An unproved pair, a model found or a time-out fails the check.

``make formal-frame-timing`` at ``ced15cc`` passed in 10 min 2 s on one
core. The proof itself took 8 min 27 s, of which the base took 6 min 48 s::

  frame_equiv: 37 outputs, 107 shared and 1 added registers, 2 kept relations
    Of those cells 8975 are proven and 0 are unproven.
  SAT proof finished - no model found: SUCCESS!
  FORMAL PASS

The planted change ``tests/cases/frame_jump_slots_turned.patch`` turns the
slots after a jump by one. The induction leaves the 16 bits of
``slots_update`` unproved, and the check fails in about 1.5 minutes::

  Of those cells 8959 are proven and 16 are unproven.
  ERROR: Found 16 unproven $equiv cells in 'equiv_status -assert'.
  FORMAL FAIL: yosys ended with 1

We first wrote the check as a SymbiYosys miter in the manner of
``formal/frame_miter.py``, both units in one module with every output and
old register asserted equal after a reset, and the three relations above as
assertions. Its k-induction at depth 2 passed, but took 45 min 23 s of Yices
on one core for a draft of the change, against about 9 minutes for the
pairing above, so it was not kept. Run again on the final unit (the RTL of
``ced15cc`` but for three comments), it passed once more after 45 min 37 s,
with all 147 assertion lines kept in the model::

  SBY 23:13:14 [frame_equiv] engine_0.induction: ##   0:45:31  Temporal induction successful.
  SBY 23:13:14 [frame_equiv] DONE (PASS, rc=0)

Simulation
----------

The testbench was built with Verilator from ``54c345e`` and from
``ced15cc`` (``-j 3`` and ``-j 1``), and all 12 runs of ``design.json`` ran
on each. Every log is the same line for line once the checkout's path and
the host's run time and memory are left out. ``rate_misses`` prints the same listed miss on both
(``BENCH FAIL: rate_misses: 70 segments or lanes below 2.6 rows per cycle
(0.650 a lane)`` with the same 80 LANE and RATE lines), ``workload`` prints
``FIGURE rows_per_cycle 3.635``, ``rates`` the same 255 rate lines, and the
other nine runs ``BENCH PASS``.

Not run
-------

The lane was not synthesised, placed or routed with the change, so the
figures above are the unit's alone, with no wires, ideal clocks and SLVT
cells only, and the lane's slack at SS after layout is not known yet.
Sign-off (its equivalence, mutants and bench on netlists) was not run. In
the proxy the change adds about 33 um2 of cells to each lane, which the
block's utilization (55.8% of 56% in the cut outline, release-7) has not
been measured against. ``make formal`` and ``make formal-oldest-entered`` were
not run again on the changed unit, and neither was ``.ci/run``.

Scan shift simulation of both levels (scan-shift-2)
===================================================

Since the block is built in two levels, the scan shift simulation reads two
final databases: the top's and the lane's. ``scripts/scan_shift_sim.sh``
(``make scan-sim``, inputs ``SCAN_TOP_ODB`` and ``SCAN_LANE_ODB``) writes the
netlist of each level with OpenROAD, the top with its four instances of
``wfe_lane`` and the lane as the module ``wfe_lane``, and builds both with
the standard cells from the ASAP7 Liberty files, the clock gate and macro
models from ``sim/`` and the testbench ``tests/scan/wfe_scan_tb.sv`` in
Verilator 5.046. The shift is the same as in the flat block's runs: six
windows of zeros, a walking 1, ones, a walking 0, a pseudo-random pattern
and zeros, each twice the longest expected chain plus 64 cycles, at 10 ns on
both clocks with ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` at 1.
The testbench runs twice, from all zeros and from all ones.

Expected lengths come from the scan flops of both databases. Every scan flop
is assigned to a clock port by tracing its clock pin. The lane's flops are
split in halves between its two chains, as the lane's stitch does, and chain
0 adds the top's own ``clk`` flops ahead of lane 0. The lockup latch
``scan_lockup_lane0`` is open while ``clk`` is low and passes the top's last
bit on within the same cycle, so it adds no shift cycle. Each block chain is
also traced back from its ``scan_out`` through both levels: at a lane
instance the trace takes that lane's own chain and goes on from the matching
``scan_in`` pin. The trace must end at the chain's own ``scan_in`` and pass
exactly one lockup latch on chain 0 and none elsewhere, because a latch that
is missing changes no length in a simulation without delays.

Run ``scan-shift-2`` read the final database of ``top-3`` after its ECO and
the final database of ``lane-3``, whose views ``top-3`` placed (RTL
``2153f39``), with the scripts of ``6a84b91`` and three threads, first by
calling the script and then through ``make scan-sim``. Its planted faults
are those of ``5a872ea``.

Results
-------

============ =============================== ========== =================
chain        expected                        measured   inverts by flush
============ =============================== ========== =================
0            130 top + 4,239 lane 0 = 4,369  4,369      yes
1            4,239 (lane 0)                  4,239      yes
2, 4, 6      4,239 (lanes 1, 2, 3)           4,239      yes
3, 5, 7      4,239 (lanes 1, 2, 3)           4,239      yes
8            343 top ``pclk``                343        yes
============ =============================== ========== =================

The lane holds 8,478 scan flops, all on ``clk``, and the top 130 on ``clk``
and 343 on ``pclk``. Both runs gave the same lengths and the same outputs
after the first flush, and the script ended::

  lengths: chain, expected, measured in run_0.log run_1.log
    0   4369   4369 4369
    1   4239   4239 4239
    ...
    8    343   343 343
  SCAN SIM PASS

Every chain is of odd length and returned the complement of its input, as
the inversions counted along each trace predict (each flop's ``QN``).

===================================== =============== ==================
figure                                ``scan-run4``   ``scan-shift-2``
                                      (flat, placed)  (two levels, final)
===================================== =============== ==================
netlists from the databases           9 s             1 to 2 s each
Verilator build                       1,943 s         212 s and 217 s
threads of the build                  2               3
peak memory of the build              6.5 GB          2.1 GB
shift cycles per run                  59,616          52,812
time per run                          16 s            15 to 16 s
whole target                                          254 s
===================================== =============== ==================

The build is about nine times faster, because the four lanes are one module
that Verilator translates and compiles once (``Walltime 210.837 s``,
``allocated 2399.938 MB`` in its own report). The peak is that of the
largest single process of the step.

Planted faults
--------------

``make scan-sim-bad`` applies ``tests/cases/scan_bad.tcl`` to copies of both
databases. In the top, chain 8 crosses over at its flop 101 with chain 2
where chain 2 enters ``u_lane1``, and chain 0 skips its flop 51 and loses its
lockup latch, so that lane 0 takes the top's last chain 0 flop directly. In
the lane, chain 1 is opened at its flop 2,000, which opens block chains 1, 3,
5 and 7, since all four lanes are the one layout. On the ``scan-shift-2``
databases the simulation failed with exactly the 22 lines of the planting
script's list, and the target passed in 394 s (build 203 s at 2.2 GB, runs
of 91 s and 94 s, slower than the good case's because the failing chains are
searched for their source)::

  FAIL chain 0: 0 lockup latches in the netlist trace, 1 expected
  FAIL chain 1: the netlist trace from scan_out[1] ends at open in u_lane0 after 2240 flops
  FAIL chain 2: the netlist trace from scan_out[2] ends at scan_in[8] after 4339 flops
  FAIL chain 8: the netlist trace from scan_out[8] ends at scan_in[2] after 243 flops
  chain 0: measured 4368, expected 4369
  FAIL chain 0: length 4368, expected 4369
  FAIL chain 1: walking 1 after -1 cycles, walking 0 after -1 (-1: none or several)
    scan_out[1] follows no scan input; 0 changes after the first flush, level 0 at the end
  FAIL chain 2: pseudo-random pattern not returned after 4339 cycles
    scan_out[2] carries scan_in[8] after 4339 cycles, inverted
  FAIL chain 8: pseudo-random pattern not returned after 243 cycles
    scan_out[8] carries scan_in[2] after 243 cycles, inverted
  FAIL chain 1: scan_out after the flush depends on the initial state (unknown)
  SCAN SIM FAIL

Chains 3, 5 and 7 fail as chain 1 does, and each open chain also fails the
flush of ones. Without its latch, chain 0 still shifted at the length of its
remaining flops, so only the trace caught the latch. The case grew in two
steps. Its first form, chains 3 and 8 crossed and lane chain 0 opened,
failed with exactly its 20 lines, but no fault in it reached the latch check
or the length check. The latch, and then the skipped flop, were added so
that both checks are seen to fail, and each form matched its list (21 lines
in 416 s, then the 22 above).

A lane database that cannot be read, the two databases given in the wrong
order (the lane's place then holds ``wfe``) and a build cut off by a 20 s
limit each ended in ``SCAN SIM FAIL``. A copy of the top database with the
clock pin of one chain 8 flop left open (``u_cfg_cdc/held[75]``) gave::

  FAIL 1 scan flops have no clock from clk or pclk
  flops top_pclk 342

and its build was cut off on purpose, so the simulation of that copy was
not run. The comparison of each chain's parity by flush with the inversions
of its trace has not been seen to fail: no planted cell makes the two
disagree, because the trace counts every inverter that it passes.

Not checked
-----------

- The simulation has no delays, so the lockup latch's hold margin and shift
  timing along the chains are left to the ``shift`` mode of the timing
  check. The latch is checked for its presence on chain 0 only.
- Capture is not simulated, and neither is the order of flops within a
  chain.
- The split in halves is the lane stitch's rule. A change of that rule needs
  the same change in ``scripts/write_netlist.tcl``.
- The latch is checked by its cell type (``DLL``, open while its clock is
  low) and its place on chain 0, not by the net on its clock pin.
- The script checks that the lane database holds ``wfe_lane`` and that the
  top places four instances of it, and Verilator would stop on a missing
  pin. It does not check that the lane database is the one whose abstract
  the top placed.
- No four-state (Icarus) run was made on these netlists, so unknowns are
  judged by the two Verilator starts alone.
- The cut outline's ECO database was not run. ``make signoff`` now runs
  ``scan-sim`` and ``scan-sim-bad`` on the base outline, but it has not been
  run with them.

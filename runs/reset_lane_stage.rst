Bench reset runs with the lane's reset stage
============================================

From ``fef2751`` each lane registers its ``rst`` pin, and its registers, its
clock gate and its port gating take that lane level. The lane ports now drop
after the third ``clk`` edge after ``rst_n`` falls and the lanes run again from
the fourth edge after it rises, one edge later than the west level. The
testbench still expected two edges, so ``resets`` and ``reset_sweep`` failed at
their first core reset::

  579.386 ns: error: lane 0 shows in_ready 1 out_valid 1 while the core is in reset
  BENCH FAIL: resets: lane 0 shows in_ready 1 out_valid 1 while the core is in reset
  1268.206 ns: error: lane 0 shows in_ready 1 out_valid 1 while the core is in reset

We brought the bench's reset model to the specification (Resets): transfers
on edges 1 to 3 belong to the old run, the lanes are checked from edge 4, and
the run state comes back on the fourth edge after release. Every run now fails
if a lane shows ``inK_ready`` or ``outK_valid`` on that first edge. The
``resets`` run ends with 48 more core resets. Each starts in a different tenth
of the cycle, drives ``outK_ready`` through all eight patterns on edges 1 to 3
with rows offered on every lane, and holds ``inK_valid`` and ``outK_ready``
high on the first edge after release. A settled commit comes before every
fifth reset, so the rows after release must match the model under exactly the
resent set. At the end the run fails unless every lane took a row, gave a
result and had a result refused on each of edges 1 to 3. Sign-off allows 12
bench runs, so these resets are part of ``resets`` and not a run of their own.

With the model fixed, ``resets`` failed once more::

  10358.352 ns: rst_n low
  10360.630 ns: EVENT bit 7 of results taken since 10238.352 ns may be lost, the newest at 10340.632 ns
  BENCH FAIL: resets: EVENT reads 0x070; bit 7 must be set by a result at 10323.967 ns

The index-error result of lane 3 was taken 17.7 ns before ``rst_n`` fell, and
its event was still on the core side of the status crossing when the west
level cleared it. The crossing drops such events by design, but the
specification did not say so. It now states that the EVENT bit of a result
taken less than 12 ``pclk`` cycles before ``rst_n`` falls, or on edges 1 to 3,
may stay unset, and the bench demands only older events.

Results
-------

Bench runs through sign-off (``--only design,bench``) at ``c76b961``. The
other runs were compared with the old bench at ``fef2751``, whose stimulus is
unchanged. Leaving the boot state one edge later would have shifted every
generator's random stream, so the bench still starts its stimulus on the
second edge of the first reset.

================= ================================ ================================
run               ``fef2751``, old bench           ``c76b961``
================= ================================ ================================
resets            fail at 579 ns                   pass, 57,099 rows, 40,773
                                                   results, 19,408 cycles
reset_sweep       fail at 1,268 ns                 pass, 104,855 rows, 95,766
                                                   results, 33,179 cycles
workload          3.635 rows per cycle, 3,890      the same
                  cycles
rates, commit,    pass                             the same rows, cycles and
frames, wide,                                      RATE lines
overflow,
floor_repeats
rate_misses       open (listed miss)               the same RATE lines, open
================= ================================ ================================

The edge counts of the passing ``resets`` run (rows taken, results taken,
results refused, on edges 1, 2 and 3)::

  lane 0 rows/results/refused on edges 1 to 3: 57/28/15 56/30/16 56/30/16
  lane 3 rows/results/refused on edges 1 to 3: 53/18/21 52/23/18 54/24/17

Each planted fault in tests/cases/ was applied to a copy of the RTL and built
with the same bench:

============================== ============================================ =========================================
patch                          fault                                        first failing line
============================== ============================================ =========================================
lane_ports_west_reset          both ports gated by the west level           ``resets``: lane 3 withdrew or changed an
                                                                            offered result before it was taken;
                                                                            ``reset_sweep`` likewise
lane_in_ready_west_reset       ``inK_ready`` gated by the west level        ``resets``: lane 0: no row taken, result
                                                                            taken or result refused on edge 3 after
                                                                            rst_n fell in any core reset of the run
                                                                            (0/32/23). ``reset_sweep`` passes
lane_ready_reset_high          input ready register resets to 1             ``resets`` and ``reset_sweep``: lane 0
                                                                            shows in_ready 1 out_valid 0 on the first
                                                                            edge after its reset
============================== ============================================ =========================================

The four-state reset simulation now also holds ``inK_ready`` and
``outK_valid`` at a known 0 from the third ``clk`` edge of the power-up reset.
It passes, and both of its planted faults fail it::

  RESET X FAIL: 200 cycles with an unknown control output, 0 in reset with a lane port not low
  lane ports not low after clk edge 3 of the reset: in_ready 0000 out_valid xxxx
  RESET X FAIL: 0 cycles with an unknown control output, 1 in reset with a lane port not low

Not checked
-----------

No run checks the EVENT loss itself, only that the bench no longer demands
those bits. A commit whose set reaches the core side of the configuration
crossing on the edge where the lanes leave reset is reached only by the sweep
in ``reset_sweep``, which does not report whether that edge was hit. The
power-up rule for ``rst_n`` against ``presetn`` is still untested, as before.
No gate-level or mutant run was made with the new checks.

Lane gate check (lane-gate-1)
=============================

CI's mutant check at ``d04c2ba`` left three survivors on the enable of the
lane clock gate (First runs of the lane partition, "Mutants on the lane's
new gate enable")::

  survivor 1 (all): rtl/wfe_lane.sv:81: u_lane3.lane_rst stuck at 0 in 'lane_rst || lane_busy'
  survivor 103 (control): rtl/wfe_lane.sv:81: u_lane2.lane_rst stuck at 0 in 'lane_rst || lane_busy'
  survivor 109 (control): rtl/wfe_lane.sv:69: u_lane2.lane_busy stuck at 1

The first two take edge 4 of a reset away from a lane whose clock was
stopped, so its registers take the reset one edge later. The third keeps the
clock of lane 2 running for good. None of them changes a transfer at the
ports. By reasoning, the first two can only move by one edge what the result
fields show while ``outK_valid`` is held low in reset, which the interface
leaves open. Sign-off's rules keep the top-level testbench at the ports, and
the same bench runs on the netlists and on sign-off's mutant copy, which is
flat. That copy (``mutated.v``) keeps only instance names such as
``\u_lane3.u_lane_gate.u_icg``, so a probe of ``lane_rst`` would not even
compile there.

Fix
---

The specification now states two rules for the gate (Clocking and
configuration): it passes every edge on which the lane's reset level is high,
and it is closed in every cycle in which the lane is idle and was idle in the
cycle before. A bench of our own, ``tests/lane_gate/wfe_lane_gate_tb.sv``,
holds every lane to both in Icarus on the RTL. It probes each lane's reset
level, gate enable, pending work, skid buffer and ready, and runs power-up,
three core resets of idle lanes (4, 5 and 7 edges), one after traffic, one in
mid-traffic, a stalled result port and an APB reset alone. It fails unless
every lane saw at least three resets on a stopped clock, 100 checked idle
edges and 50 busy edges. ``make lane-gate`` runs it with two planted faults,
and CI and ``make signoff`` run that target. It takes about a second.

Results
-------

At ``62d2481``, on the unchanged RTL::

  lane 0: 24 reset edges, 4 resets on a stopped clock, 555 idle edges, 126 busy edges, 0 closed in reset, 0 open while idle
  lane 1: 24 reset edges, 4 resets on a stopped clock, 473 idle edges, 201 busy edges, 0 closed in reset, 0 open while idle
  lane 2: 24 reset edges, 4 resets on a stopped clock, 534 idle edges, 135 busy edges, 0 closed in reset, 0 open while idle
  lane 3: 24 reset edges, 4 resets on a stopped clock, 430 idle edges, 232 busy edges, 0 closed in reset, 0 open while idle
  LANE GATE PASS

Each survivor was then applied to its own lane alone in a scratch copy of the
RTL, through a parameter of that lane's instance, and the check failed on the
mutated lane only. For 109 the register takes 1 on every edge, which differs
from the survivor only before the first edge. Survivor 1 gave::

  lane 3: gate closed on a reset edge at 123000
  lane 3: 24 reset edges, 4 resets on a stopped clock, 430 idle edges, 232 busy edges, 4 closed in reset, 0 open while idle
  LANE GATE FAIL: 4 edges or lanes against the contract

======================================= ==================== ================================
mutant                                  sign-off bench       lane gate check
======================================= ==================== ================================
none                                    pass                 pass
1, reset term of lane 3                 survives             fail, 4 reset edges closed
103, reset term of lane 2               survives             fail, 4 reset edges closed
109, busy state of lane 2 stuck at 1    survives             fail, 534 idle edges open
======================================= ==================== ================================

The planted faults in ``tests/cases/`` change every lane.
``lane_gate_no_reset_term.patch`` gives 4 closed reset edges on each lane,
and ``lane_gate_busy_held.patch`` leaves each gate open on all its idle edges
and no reset on a stopped clock.

Sign-off's coverage and mutant checks then ran on a copy of ``474eef2``
made as CI makes it, whose bench leaves out ``rate_misses``, on three pinned
cores. The commits of this check change no RTL, bench or design description,
so the figures hold for them too. Sign-off simulates only its own bench, and
the three are still survivors there::

  PASS  bench        15 of 15 items passed, 134 s
  PASS  coverage     3 of 3 items passed, 135 s
  PASS  mutants      2 of 2 items passed, 674 s
  all: 28 of 30 caught (2 others proved equivalent)
  control: 18 of 20 caught (1 others proved equivalent)

CI had the same figures at ``d04c2ba``. The fourth survivor, the top key
entry's enable in ``wfe_lane_frame.sv``, is the one that ``make formal``
proves equivalent. The bench runs kept their rows and cycles, for example
``workload`` at 3.635 rows per cycle over 3,890 cycles, ``resets`` at 19,408
cycles and ``reset_sweep`` at 33,179.

Not checked
-----------

The check runs on the RTL only, since its probes do not exist in the
netlists, so the gate enables of the synthesised and final netlists are not
held to the rules. Sign-off's own mutants were not simulated under this
bench. The three were applied by hand, as the survivor lines describe them.
The bench takes the lane's idle state from the same pending-work term as the
RTL, so a fault that wrongly reports a lane idle is left to the top-level
testbench.

The interface document still says that the ready register runs on the lane's
gated clock, so a lane raises ``inK_ready`` after a core reset only once
``inK_valid`` rises. The register runs on the free clock (``free_clk`` of
``u_input``), and in this bench every
lane raised ``inK_ready`` after each reset with no row offered. The document
was not changed here.

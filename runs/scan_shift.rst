Scan shift simulation of the placed netlist
===========================================

``scripts/scan_shift_sim.sh`` (``make scan-sim``) writes the netlist of a
placed database with OpenROAD, takes the standard cells from the ASAP7 Liberty
files (Yosys ``read_liberty``, typical corner, LVT, RVT and SLVT) and the clock
gate and macro models from ``sim/``, and builds the whole netlist with the
testbench ``tests/scan/wfe_scan_tb.sv`` in Verilator 5.046. With ``scan_en``,
``test_mode``, ``rst_n`` and ``presetn`` at 1 and both clocks at 10 ns, every
chain is shifted through six windows of 9,922 cycles (twice the longest
expected chain plus 64): zeros, a walking 1, ones, a walking 0, a
pseudo-random pattern with its own bits for each chain, and zeros again,
59,532 cycles in all. A chain's length is the delay of the walking 1, which
the walking 0 and the pseudo-random pattern must confirm bit for bit.

The expected length comes from the netlist, not from the stitch's own list.
Every scan flop is assigned to ``pclk`` or ``clk`` by tracing its clock pin to
a port, and a ``clk`` flop to its lane by its instance path, or by its slice
when it lies outside the lanes (as the stitch does). The two chains of a lane
share its flops in halves, the even chain taking the smaller half. The parity
is learned from the zero flush and compared with the inversions counted along
each chain from ``scan_out`` back to ``scan_in``. Every inversion there is a
flop's QN, so chains of odd length invert.

A Verilator model has no unknown value, so the testbench runs twice, from all
zeros and from all ones, and a chain whose output after the first flush
differs between the two runs fails as unknown. ``SCAN_SIMULATOR=icarus``
runs the same testbench once in Icarus, where an unknown at ``scan_out``
after the flush fails directly.

Results
-------

Run ``scan-base`` is the base database after ``repair_design`` that the CI
gates read (375,689 instances, 17,584 of them tap cells), and ``scan-run4``
the same stage rebuilt from ``9a410d8``.

===== =============== =============== =============== ===============
chain ``scan-base``   measured        ``scan-run4``   measured
      expected                        expected
===== =============== =============== =============== ===============
0     4,929           4,929, inverts  4,935           4,935, inverts
1     4,929           4,929, inverts  4,936           4,936
2     4,864           4,864           4,870           4,870
3     4,864           4,864           4,871           4,871, inverts
4     4,864           4,864           4,870           4,870
5     4,864           4,864           4,871           4,871, inverts
6     4,864           4,864           4,870           4,870
7     4,864           4,864           4,871           4,871, inverts
8     343             343, inverts    343             343, inverts
===== =============== =============== =============== ===============

Both runs of each database passed (``SCAN SIM PASS``), with equal outputs
from both starts.

================================== ============= ============= =============
figure                             ``scan-base`` ``scan-bad``  ``scan-run4``
================================== ============= ============= =============
netlist from the database          15 s          11 s          9 s
Verilator build                    1,987 s       1,724 s       1,943 s
threads of the build               3             3             2
of which Verilator's own passes    1,177 s       977 s         902 s
peak memory of Verilator           6.2 GB        6.1 GB        6.5 GB
shift cycles per run               59,532        59,532        59,616
time per run                       22 s          83 s          16 s
================================== ============= ============= =============

A chain marked ``inverts`` returns the complement of its input. The flush
showed that for every chain of odd length, as the netlist count predicts.

The C++ compiler runs inside Verilator's build, and each of its jobs held 1 to
1.5 GB. In ``scan-run4`` the build's processes together peaked at about
9.1 GB with two jobs (11.1 GB with the Icarus run beside it, whose ``vvp`` held
1.9 GB), so three jobs stay near 10.5 GB. A run is fast because ``scan_en`` and
``test_mode`` are constants in the testbench: Verilator drops the capture
logic, which cannot reach a flop during shift, and keeps about 150,000 signals,
those of the flops and of the nets that reach their ``SI``, ``SE`` and clock
pins. The bad case's runs are slower because its failing chains are searched
for their source. ``scan-base`` shared the machine with an experiment for part
of its build.

Bad case
--------

``make scan-sim-bad`` applies ``tests/cases/scan_bad.tcl`` to a copy of the
database. It crosses chains 4 and 6 over at flop 1,000 of chain 4 and flop
3,000 of chain 6, and opens chain 1 at its flop 2,000. On the base database
the simulation failed with exactly the eight misses of
``tests/cases/scan_bad.expected``, and the diagnosis named the crossing::

  FAIL chain 1: the netlist trace from scan_out[1] ends at open after 2930 flops
  FAIL chain 4: the netlist trace from scan_out[4] ends at scan_in[6] after 6864 flops
  FAIL chain 6: the netlist trace from scan_out[6] ends at scan_in[4] after 2864 flops
  FAIL chain 1: scan_out does not follow a flush of ones
  FAIL chain 1: walking 1 after -1 cycles, walking 0 after -1 (-1: none or several)
    scan_out[1] follows no scan input; 0 changes after the first flush, level 0 at the end
  FAIL chain 4: pseudo-random pattern not returned after 6864 cycles
    scan_out[4] carries scan_in[6] after 6864 cycles
  FAIL chain 6: pseudo-random pattern not returned after 2864 cycles
    scan_out[6] carries scan_in[4] after 2864 cycles
  FAIL chain 1: scan_out after the flush depends on the initial state (unknown)
  SCAN SIM FAIL

The open ``SI`` pin ended at level 0 from the zero start and at 1 from the
ones start, which is how the unknown of a four-state simulator shows here.
The target passed again with the script of ``c7354d0`` and a build on two
threads (2,090 s). A missing database, a file that is not a database and a
netlist step cut off by its time limit each ended in ``SCAN SIM FAIL``.

Four-state run
--------------

The same testbench in Icarus (``SCAN_SIMULATOR=icarus``), which keeps
unknowns, built the base netlist in 72 s at 4.5 GB and then ran at about
0.16 s a shift cycle (1.8 GB). It was stopped after 48,596 of its 59,532
cycles (2 h 8 min), before a verdict, and the script reported
``SCAN SIM FAIL`` for the missing result. On a netlist of nine short chains
with one open ``SI`` pin, written by hand for the purpose, it reported the
unknown directly. For the placed netlist the judgement of unknowns therefore
rests on the two Verilator starts.

Not checked
-----------

- The simulation has no delays, and the database has no clock tree yet, so
  shift timing and hold along the chains are left to the ``shift`` mode of
  the timing check. The run should be repeated on the routed netlist.
- Capture is not simulated, and neither is the order of flops within a chain.
- A clock flop outside the lanes counts for the lane of the slice it stands
  in, the rule of the stitch itself. A flop placed across a slice edge from
  where the stitch saw it, after detailed placement, would show as a
  mismatch of one in each of two lanes.
- The split in halves is the stitch's rule. A change of that rule needs the
  same change in ``scripts/write_netlist.tcl``.
- The Verilator build takes about half an hour, so the check does not fit the
  CI time and runs with the full flow.
- No four-state run of the placed netlist has finished. At about 2.6 hours a
  run, it suits a final netlist rather than every placement.

Detailed placement of ``place-5``
---------------------------------

Run ``scan-place5`` read ``3_place.odb`` of ``place-5`` (RTL ``b990b5a``,
after detailed placement and setup repair). Its first attempt stopped at once
with ``FAIL no model for assign``: setup repair had left ``scan_out[7]``
driven straight by a net of the frame, the netlist carried it as an
``assign``, and the model check read that keyword as a cell. The check now
skips it. The second attempt built in 1,527 s (6.1 GB) and passed from both
starts, every chain at its counted length (4,935, 4,936, then 4,870 and
4,871 alternating, and 343), so detailed placement moved no flop across a
slice edge.

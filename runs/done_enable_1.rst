Finished-row registers behind a shallow gate enable
===================================================

In ``route-4`` the worst setup path at SS ends at the enable of the frame
unit's clock gate ``_68246_`` and its split copies, -562.7 ps before any
repair, from ``rebuild_last`` (run record route-4, "Where setup misses"). The
gate clocks the finished-row registers ``done_*_n``, which were written
``if (finishing)``. ``finishing`` is ``busy && end_ready && start_ready &&
done_ready``, and ``end_ready`` and ``start_ready`` come from the settle
tests at the end of both pointer loops. A gate's enable is checked against
the gate's own clock, which arrives ahead of its registers' clock, so the
whole loop depth plus that lead and the gate's setup fall on it (review row
P18). Repair cannot shorten a path of that depth.

Cause and fix
-------------

The result unit reads the finished-row register only in the cycle in which
``done_valid`` is set. Every read there is qualified by it: the first stage
(``stage1``, ``groups1``), the queue entry (``queue_row`` at
``write_select``) and the fast-path leaves, which feed ``groups1`` only.
``done_row`` and ``done_part`` are not read at all. ``done_valid_n`` is
written ``!finishing`` in every cycle, so ``done_valid`` is set for exactly
the cycle after a row finishes. The register therefore only has to hold the
values of the finishing cycle for one cycle, and any enable that is true
whenever ``finishing`` is true gives the same reads. A write in the cycle of
a read takes effect at the edge at which the result captures the old value.

We now write the fields in every cycle in which the stage holds a row (``if
(busy)``). ``finishing`` implies ``busy``, and ``busy`` is a register, so the
gate's enable is one flip-flop and an inverter. ``done_valid_n`` and the
suffix field, which is written when the start settles, are unchanged. The
data inputs of these registers are the same expressions as before.

Measurement
-----------

The frame module was synthesised alone as in frame-size-1 (ORFS
``do-yosys`` with ``flow/config.mk`` and the flow's synthesis script,
``DESIGN_NAME = wfe_lane_frame``, one thread) at ``e9d742e`` and at
``913d8ec``. OpenSTA read each netlist with the SS NLDM libraries of the
three Vt flavours, an ideal 1,111 ps clock, 30 ps of setup uncertainty, a
5% late derate and no wires. ``ICGx1_ASAP7_75t_R`` has a setup check on
``ENA``, so the gate's enable is timed as an endpoint. With an ideal clock
the gate's clock does not lead its registers here, so these figures show
logic depth only. The ports have no delays.

Before, from the gate that clocks the 338 finished-row flip-flops::

    Startpoint: rebuild_last[6]$_SDFF_PP1_
    Endpoint: _44395_ (rising clock gating-check end-point clocked by clk)
        2   25.5  673.3 v _43494_/Y (NOR2x1_ASAP7_75t_R)
             673.3   data arrival time
      -57.3 1023.7   library setup time
             350.4   slack (MET)

After::

    Startpoint: busy$_SDFFE_PP0P_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: _44233_ (rising clock gating-check end-point clocked by clk)
        7   35.7  108.3 ^ _22484_/Y (INVx1_ASAP7_75t_SL)
             108.3   data arrival time
      -67.1 1013.9   library setup time
             905.5   slack (MET)

=================================== ================== ==================
frame unit alone                    ``e9d742e``        ``913d8ec``
=================================== ================== ==================
finished-row gate, enable arrival   673.3 ps           108.3 ps
finished-row gate, enable slack     +350.4 ps          +905.5 ps
worst setup slack of the module     +114.3 ps          +54.4 ps
worst endpoint                      ``back_key`` gate  ``back_key`` gate
endpoints within 50 ps of failing   0                  0
cells                               25,018             24,937
without buffers and ties            22,104             21,988
flip-flops                          3,157              3,157
clock gates                         21                 21
cell area                           3,224.7 um2        3,215.5 um2
=================================== ================== ==================

The change keeps the gate, so it needs no data-path mux, and the unit lost
81 cells. The module's worst slack fell by 59.9 ps at the gate of
``back_key``, whose enable logic the change does not touch. Its path now
starts at ``rebuild_last[3]`` instead of ``start_threshold[1]`` and arrives
at 965.1 ps instead of 907.9 ps. ABC maps the module in one piece, and as in
frame-size-1 and frame-size-2 its result moves by tens of picoseconds and
hundreds of cells when any part of the module changes.

In ``route-4`` the same enable had 913.1 ps less slack than in this unwired
measure of ``e9d742e`` (-562.7 against +350.4 ps), for wires, the split
copies, the gate's clock lead and the derates. The change takes 565.0 ps of
logic off the path. If the rest stayed as it was, the enable would meet its
check by about 2 ps, and a shorter path also carries less wire, so the done
group's gates should leave the worst setup paths (``window_value`` at
-195.4 ps in ``route-4``). This is an estimate until a routed run shows it.

The finished-row flip-flops now take a clock edge in every cycle of a busy
stage, not only as a row finishes. In the workload run a lane finishes
0.908 rows a cycle (3.633 for four lanes), so these 338 flip-flops of a lane
take at most about a tenth more clock edges there. This is an estimate, and
no power analysis ran.

Bench
-----

The bench (``signoff run signoff/wfe.toml --only lock,design,bench``) ran at
``e9d742e`` and with the change. Every one of the 12 run logs is the same,
line for line, apart from the simulator's run time: every rate, row count,
result count and cycle count, and the clock cycle counts that the runs
print. Eleven runs passed, and ``rate_misses`` failed as it is listed::

    OPEN  bench        15 of 16 items passed, 71 s
    figures: bench_rows_per_cycle=3.633

The comment above these registers was shortened afterwards (``b90f361``),
with no change of logic, and the bench gave the same logs again there.

To see that the bench observes these registers, a copy with the enable
``busy && done_valid_n`` (no write in a cycle that is read) was run once and
not committed. A row that finishes in the cycle after another then leaves
with the fields of the one before, and every run failed at its second row::

    FAIL  bench        0 of 12 items passed, 72 s
    fail run/test=frames: BENCH FAIL: frames: lane 0 row 1 (partition 0, rows 0..10, key 53): got index 11 ...

Coverage and mutants need every run to pass, so they ran on the copy that CI
makes, whose bench leaves out ``rate_misses``, on the RTL of ``913d8ec``.
The coverage check gave 100% of lines (1,291 of 1,291) and 99.825% of
branches (572 of 573, the missed one in the reset synchroniser). The mutant
check caught 28 of 30 mutants (1 other proved equivalent) and all 20 of the
control group (1 other proved equivalent). One control mutant inverted the
new enable (``busy`` inverted in ``if (busy)``), and the workload run caught
it. The two survivors lie in logic that this run did not change (``s - b``
in the background rebuild's start test, and the reset of the second
segment's ready flag)::

    PASS  coverage     3 of 3 items passed, 211 s
    PASS  bench        15 of 15 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 1042 s
    note: survivor 21 (all): rtl/wfe_lane_frame.sv:1010: u_lane2.u_frame.s[0] inverted in 's - b', ...
    note: survivor 30 (all): rtl/wfe_lane_frame.sv:1038: bit 0 of a constant inverted in 'if (rst || partition_reset) begin', ...

Not run or not checked
----------------------

- The lane and whole-design synthesis, placement, the tree and every timing
  run with wires. The figures above are of the frame unit alone.
- Equivalence of the old and the new RTL. The registers differ in the cycles
  that no unit reads, so only the bench judges the change.
- ``flow/synth.tcl`` still lists ``done_fast_mask_n`` and
  ``done_fast_value_n`` among the registers that keep their enable muxes
  with ``WFE_UNGATE_DEEP_ENABLES``. Their enable is now shallow, so the list
  needs another pass before that option is used.

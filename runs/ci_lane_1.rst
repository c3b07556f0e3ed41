CI on the lane partition
========================

CI now places the lane instead of the flat block. We ran ``.ci/run`` at
``8af0ac7`` on a clean clone, with an empty home folder, four threads a tool
and ``PLACE_MODE=fast``. The flow part reached the end in 8 minutes: the lane
from synthesis to ``repair_design`` took 5, the gates and the planted faults
3, and the top's netlist and its early run went on beside them.

=========================================== ============================
step                                        result
=========================================== ============================
lane to ``3_4_place_resized.odb``           done, 5 min
CI gate, ``lane_func.sdc``                  pass, 0 failed
CI gate, ``lane_shift.sdc``                 pass, 0 failed
exceptions from synthesis to placement      pass, 2 carried unchanged
lane floorplan and scan targets             pass, 7 of 7
``signoff --early`` of ``wfe_lane``         **fail**, sdc 16 of 20
``signoff --early`` of ``wfe``              **fail**, netlist not read
planted faults of the three gates           each failed as listed
bench runs ``resets`` and ``reset_sweep``   fail, testbench reset model
=========================================== ============================

The lane's early run passed placement, exceptions and constrained, and
failed four items of sdc::

  fail driver/func: cfg_in_data[0], cfg_in_data[10], cfg_in_data[11] and 172 more:
    driven by BUFx4_ASAP7_75t_L, and no [[timing.port]] gives its driver
  fail load/func: busy, cfg_out_data[0], cfg_out_data[10] and 196 more:
    no [[timing.port]] gives load_ff (the SDC has 5)

The lane's SDC drives every input with ``BUFx4_ASAP7_75t_L`` and loads every
output with 5 fF, as the block's ports are, but the lane's sign-off
configuration gives neither. With one more port entry for both modes
(``name = ["*"]``, ``driver = "BUFx4_ASAP7_75t_L"``, ``load_ff = 5.0``) in a
trial copy that was not kept, the same database gave ``SIGNOFF PARTIAL`` with
sdc 20 of 20, constrained 19 of 19 and exceptions 3 of 3.

The top's early run read ``build/flow/results/asap7/wfe/top/1_2_yosys.v``
and stopped on the black box's parameter, which Yosys writes on each lane
instance::

  [ERROR STA-0171] .../1_2_yosys.v line 1279, syntax error

  wfe_lane #(
    .K(32'b00000000000000000000000000000100)
  ) u_lane0 (

With the parameter removed (as the join of the flat netlist does), the run
stopped on ``[ERROR ORD-2013] instance u_lane0 LEF master wfe_lane not
found``, because the top's sign-off configuration has no ``[[macro]]`` for the
lane. With both, in a trial copy, it gave ``SIGNOFF PARTIAL``: sdc 21 of 21,
constrained 12 of 12, exceptions 3 of 3, with the note that the lane has no
Liberty yet, so paths into and out of it, unconstrained endpoints and
unclocked registers were not judged. So the top's early run needs a netlist
without the lane parameter and a ``[[macro]]`` entry named ``wfe_lane``, and
needs neither LEF nor Liberty of the lane.

The bench failures are the two reset runs, in which lane 0 shows ``in_ready``
and ``out_valid`` high while the core is in reset. They follow the lane's new
reset register, which the testbench's reset model does not have yet.

Not run in CI: the top's floorplan, pins and chain 0, because the top has no
layout yet. The utilization and SLVT checks of both levels and the flat
timing run need the top's layout and are run outside CI. On the CI-placed
lane with the top's stand-in (``make top-standin``, the top's netlist with a
lane abstract in each slot) the block reads 50.2% of its core, a lane 56.1% of
its own, and 17.36% SLVT by count.

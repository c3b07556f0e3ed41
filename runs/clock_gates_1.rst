Clock gates inferred in synthesis
=================================

Until this run the only clock gates in the netlist were the four lane gates
of the RTL. ASAP7 has no flip-flop with an enable, so the stock synthesis
script mapped every enabled register to a ``DFFHQN`` and a mux in front of
its D input. In one lane 8,037 of the 9,129 flip-flops had an enable, and the
block is far above its cell ceiling, so those muxes were worth removing.

Cause
-----

Yosys keeps an enabled register as an enable flip-flop until ``dfflibmap``,
which splits it into a plain flip-flop and a mux when the library has no
enable flip-flop. The flip-flops of one lane before that step, counted in the
measurement run described under Results:

=================================================== ==========
flip-flops before mapping                           lane
=================================================== ==========
enable, no reset (``$_DFFE_``)                      7,407
synchronous reset inside the enable (``$_SDFFCE_``) 266
synchronous reset over the enable (``$_SDFFE_``)    364
no enable                                           1,092
all                                                 9,129
=================================================== ==========

Yosys ``clockgate`` turns the first two kinds into plain flip-flops behind a
gate per clock and enable. It leaves the third kind alone, because a gate
closed by the enable would also hold off the reset.

Change
------

The flow's ``SYNTH_SCRIPT`` is now a short script of our own that sources
the stock one. It renames ``dfflibmap`` and puts a procedure of that name in
its place, which runs ``clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo
SE -min_net_size 8`` and then the stock mapping. The stock script imports the
Yosys commands again, and that import leaves an existing command in place, so
the wrapper stays in force. ``ICG*`` stays on the flow's don't-use list,
because ``clockgate`` names its cell directly. The lane and the top part both
run through it.

The minimum group comes from the group sizes in a run with a minimum of 1
(626 gates over the 7,673 eligible flip-flops):

============ ====== ==========
flip-flops   groups flip-flops
============ ====== ==========
1            512    512
2 to 3       2      5
4 to 10      0      0
11 to 31     26     353
32 to 127    75     4,583
128 to 585   11     2,220
============ ====== ==========

The 512 single flip-flops are the input's index-error bits, each written for
its own row. An ``ICGx1_ASAP7_75t_R`` has an area of 0.262 um2 against
0.131 um2 for an ``AO22x1``, so a gate costs about two muxes, and each gated
net needs a tree of its own. A gate over one to three flip-flops therefore
saves nothing. Every minimum from 4 to 11 gives the same 112 groups, and we
set 8.

Three later steps of the flow had to follow:

- The scan swap connects the test enable of every inferred gate to
  ``scan_en``, which synthesis had tied low, and removes the tie cells left
  without loads. Otherwise the flip-flops behind a gate would not shift. On
  the final netlist it moved 419 gates (104 a lane and 3 in the top) and
  removed 13 tie cells.
- The pre-tree hook lists for the tree builder every gated net at any depth
  below the taps, the free branches, the west end and ``pclk``. Before, it
  listed only the nets behind the lane gates, and a gated net that is not
  listed gets no tree. Each lane's three gates on the free clock (the
  configuration hop's data register and the two slots) now stand at the tap
  with the lane gate. The post-tree hook counts the registers behind gates
  in the lane means and the free branches, and puts a macro clock pin only on
  a leaf of the lane gate's own tree. It also delays each lane's own register
  branch to the registers behind the gates (see below).
- The scan shift simulation needs a model of ``ICGx1_ASAP7_75t_R``, which
  ``sim/`` now has.

Gates with a constant enable
----------------------------

The first pass to the clock tree (synthesis at ``0dbdbba``) showed a lane
mean of minus infinity::

  [INFO FLW-0211] lane 0 gated registers 8797, mean arrival -inf ps

and the clock report stopped with ``no clock arrival at
u_lane0/u_frame/front_key[1][0]$_DFFE_PN_/CLK``. In lane 0, 557 flip-flops
of the placed database had no clock arrival, all behind eight gates of the
frame stage whose ``ENA`` was driven by a ``TIEHI``. ``clockgate`` runs
before ABC, and ABC then reduced these eight enables to a constant 1. They
belong to entries of the start window (``front_key``, ``front_suffix``) and
of the end window (``window_key``, ``window_value``), 592 flip-flops in the
netlist. In ``ICGx1_ASAP7_75t_R`` the falling arcs from ``CLK`` to ``GCLK``
have ``when`` conditions on ``ENA`` and ``SE``, and the rising arc has none.
With ``ENA`` held at 1 OpenSTA takes the conditional arcs and drops the
unconditional one, so only the falling edge reached ``GCLK``::

  u_lane0/u_frame/_65909_/GCLK arrival_max_rise -INF arrival_max_fall 1508.457886

The synthesis script now wraps ``hilomap`` too, and before the tie cells are
mapped it replaces every ``ICGx1_ASAP7_75t_R`` whose ``ENA`` is the constant 1
by a connection from ``CLK`` to ``GCLK`` (``flow/clock_gate_open.v``, a
techmap rule that applies only to a constant 1). A lane keeps 104 gates, and
the 592 flip-flops take the clock in front of them, as they did before the
change without their mux. The gates whose enable is logic are unaffected.

Results
-------

The lane synthesis (``make .../lane/1_2_yosys.v``, one thread, about 3 min)
before the change, on the RTL and flow of ``90e676d``, and after it at
``cb3a236``, with the same RTL:

=========================================== ============ ============
figure (one lane)                           before       after
=========================================== ============ ============
cells                                       85,521       74,350
flip-flops                                  9,129        9,129
clock gates                                 1            105
flip-flops behind a gate of synthesis       0            6,564
flip-flops with an enable mux               8,037        881
muxes after flop mapping, before ABC        32,060       24,904
buffers                                     8,991        7,480
chip area (um2)                             17,068.4     16,013.7
area without the six macros (um2)           9,913.5      8,858.8
=========================================== ============ ============

The lane lost 11,171 cells (13%) and 1,054.7 um2 (11% of its cells' area).
The 104 gates take 27.3 um2. The buffers fell by 1,511, since an enable no
longer fans out to a mux at every flip-flop. From the report of the run
after the change::

       74350 1.6E+04 wfe_lane
   Chip area for top module '\wfe_lane': 16013.671840
     of which used for sequential elements: 2662.016400 (16.62%)

The top part went from 2,237 to 1,811 cells and from 289.0 to 249.8 um2, with
3 gates over 188 of its 473 flip-flops (the configuration crossing's held set
on each clock and one APB register). The before figures of the top part come
from a CI build of ``5049500``, whose RTL, constraints and synthesis settings
match ``90e676d``. The sign-off size check (``signoff run signoff/wfe.toml
--only size``) on the joined netlists, after the change at ``cb3a236``, gave:

======================================= ============ ============
figure (block)                          before       after
======================================= ============ ============
cells, buffers and ties aside           307,997      268,967
cells in the synthesised netlist        344,297      299,187
registers                               36,989       36,989
======================================= ============ ============

The block is still above the ceiling of 150,000, and the check stays open.

The mux counts and the flip-flop kinds come from a measurement run of the
same synthesis at ``0dbdbba`` with a ``stat`` before and after flop mapping,
from a script outside the repository. Its netlist was the same as the
flow's, line for line. The later change acts after ABC, so these counts
still hold.

Placement and the steps after it
--------------------------------

CI's placement part (``make ci-place PLACE_MODE=fast``, with
``WFE_PLACE_REPAIR=0`` so that the clock tree stage could reuse the
placement, on 4 threads) then ran at ``cb3a236`` in 8.5 min, and the clock
tree stage without any repair (``make cts WFE_PLACE_REPAIR=0
WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0 PLACE_MODE=fast``) on that
placement, last at ``99b5beb``. The first attempt at the placement stopped
in the post-global-placement hook on ``can't read "::scan_port_buffer"``, an
error of ``90e676d`` that has nothing to do with the gates. ORFS sources that
hook inside a procedure, so the stitch script now sets the name as a global.
On the placed design:

============================================ ===================================
step                                         result at ``cb3a236``
============================================ ===================================
``make ci-check`` with ``func.sdc``          0 failed
``make ci-check`` with ``shift.sdc``         0 failed
``make check-floorplan``                     6 passed, utilization failed
``signoff run --early`` on the placement     lock, placement, constrained,
                                             exceptions and sdc pass (5 min,
                                             4 cores)
``make scan-sim``                            pass, both starts, every chain at
                                             its counted length
``make cts`` without any repair              completed in 14 min
``make clock-report``                        every check passed at both corners
============================================ ===================================

The chains have the same lengths as in the CI build of ``5049500`` (4,465,
4,466, then 4,400 and 4,401 alternating, and 343), since the gates move no
flip-flop. The scan shift simulation also ran on the first pass's placement
and passed there. To see that it covers the new test enables, we tied the
test enables of lane 2's 112 gates low again in a copy of that placement.
The simulation then failed on exactly that lane's chains::

  FAIL chain 4: scan_out does not follow a flush of ones
  FAIL chain 5: scan_out does not follow a flush of ones

The floorplan check fails on utilization. The outline was derived for the
44,147 um2 of cells after ``repair_design`` at ``82a7fbe``, and with the
gates the placed design holds less::

  cells 38828 um2, macros 29213 um2, core 146683 um2, utilization 46.4%
  FAIL utilization
    utilization 46.4%, target 50.0% +/- 1.5

The first clock tree on this placement (flow of ``cb3a236``) failed the
clock report at the slow corner on lanes 1 to 3::

  FAIL slow lane 2 port registers within 55.6 ps of the mean (mean 906.8 ps, worst 66.7 ps)

The tree builder balances each net on its own. It put the gates' clock pins
about 85 ps ahead of the lane's own registers, but the gate and the tree
below it take some 140 ps, so in lane 1 the 6,108 registers behind gates
arrived at 965.6 ps on average and the 2,455 on the lane gate's own tree at
911.0 ps. The port registers lie in both groups. The post-tree hook now
finds, below each gate on a tap, the branches that hold registers and no
further gate, and delays them by buffers at their root to the gated
registers' mean, before it brings the free branches to the lane's mean::

  [INFO FLW-0212] clk_own_1: 2455 registers, 911.0 ps before, 2 delay buffers, 963.1 ps after, target 965.6 ps

Clock report (``make clock-report`` on ``4_cts.odb``, placement parasitics):

============================================ ============== ===============
figure                                       slow           fast
============================================ ============== ===============
port registers, worst lane off the mean,     59.1 to 66.7   not run
lanes 1 to 3, before the branch delay        (fail)
port registers, worst lane off the mean,     32.9 to 45.8   26.9 to 35.0
after it (limit 55.6 ps)
insertion delay, mean over 35,334 registers  898.4 ps       619.0 ps
macro clock pins against their lane's        +8.1 to +43.4  -3.2 to +29.2
registers, all passed (ps)
============================================ ============== ===============

The insertion delay is some 160 ps longer at the slow corner than on the
timing-driven placement of route-2 (736.7 ps), because the registers behind
a gate now sit two gates and two trees below the tap. With the fast placement
and no repair the worst slack after the tree was -1,646.4 ps for setup and
-235.1 ps for hold. Without a tree of the same placement before the change we
cannot say how much of that the gates cause.

Not run or not checked
----------------------

- The outline is not derived again for the smaller cell area, so CI's
  floorplan check fails on this branch until it is.
- Timing-driven placement, setup and hold repair, routing and every sign-off
  group but ``size``. The clock tree ran on the fast placement without repair,
  so its slack figures say little.
- Equivalence and the RTL proof with the inferred gates, and the crossing
  check on the configuration crossing, whose held set is now clocked through
  a gate on each side instead of taking a mux. The crossing scheme
  ``qualified`` accepts a clock gate as the qualifier, but it has not been run.
- The bench and the four-state reset check, since the RTL did not change.
- The scan shift simulation's own planted fault (``make scan-sim-bad``). Its
  expected misses count 2,930 flip-flops from chain 1's output to the open,
  which fits the earlier chain of 4,929 and not the present 4,466, so we
  expect it to fail on that line.
- The minimum group was derived on the lane only. The top part's gated groups
  hold 32, 78 and 78 flip-flops, and its smaller groups were not counted.

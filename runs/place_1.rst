First placement of the full design
==================================

The first flow run took the RTL at ``e22a2f4`` (``KEYS_PER_CYCLE = 4``)
through synthesis, floorplan and global placement with the flow at
``2b31c67``: hierarchical synthesis of one lane and of the top, the 907.2 by
181.44 um outline, macros by query, the pin file, the power grid, tap cells,
the scan swap and stitch, and timing-driven global placement.

Figures from the flow's global-placement metrics and from our own timing
report on ``3_3_place_gp.odb`` with placement parasitics, slow corner:

================================ ==========================
figure                           value
================================ ==========================
standard cells (with taps)       409,291
cell area                        49,106 um2
macro area                       29,213 um2 (24 macros)
utilization, cells and macros    49.0% of 159,918 um2
global placement time            1,757 s on 8 threads
worst lane register path         -672 ps
================================ ==========================

The worst register path ran from the start pointer's position ``s`` to the
start window's key registers (``u_lane2/u_frame/front_key[0]``): 55 cell levels
through ``s + i`` and ``- b`` adders, the pop compare, the pop count, the
window's append slot (``front_count - front_take``) and the shift mux. The
fix in ``7220757`` keeps ``b - s`` and ``floor - s`` in registers, appends new
entries before the shift and takes ``lo`` from the registered start; this
placement predates it, so the fix is not measured here.

The flow's own worst slack, -12.8 ns, is not a register path. It is a
1,111 ps maximum-delay bound from ``clk`` that reaches the delay buffer's
clock pin through the lane's clock gate. The cause was traced after this run:
the scan swap rebuilt the flip-flops while the constraints were loaded, which
stripped the ``-to`` lists of the crossing bounds and left them covering every
path from ``clk`` and ``pclk`` (record ``scan_swap_exceptions.rst``). Scan shift
paths into ``SI`` pins also read -0.9 to -1.4 ns before hold and shift repair;
they are open.

Not run: clock tree, routing, hold, DRC, LVS and sign-off timing.

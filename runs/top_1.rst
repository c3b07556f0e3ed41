The top over four stand-in lanes
================================

The run is ``top-standin-1``: the top's flow (``flow/config.mk``, RTL and
flow of ``067422f``) from its synthesis to detailed routing on 4 threads,
with stand-in lane views made from the lane's database of ``lane-1``: an
abstract of its floorplan and timing models of its tree before repair. Every
timing figure here rests on those models and on placement parasitics, so all
of them are estimates. The lane's own insertion in the tail of the top's tree
(``WFE_LANE_INSERTION``) is typed in from the same tree.

Floorplan and grid
------------------

The top's synthesis gave 1,703 cells of its own (limit 4,000), 1,929 after
routing (320 um2). The rows: 520 in the west strip, 30 in the channel, 520 in
the east strip and 3 x 520 in the gaps. ``check_power_grid`` found every VDD
and VSS shape connected. Over lane 0 the M8 straps cross the lane's M7
supply pins in 13 rows of 17 vias for each net::

  VDD strap y 1.200 to 2.800: 17 vias at x 3.044 13.844 ... 175.844
  VSS strap y 4.400 to 6.000: 17 vias at x 1.540 12.340 ... 174.340

The floorplan of the cut outline (die top at 148.24 um) wrote the same via
sites, moved all 368 north pins down by exactly 4.58 um at the same x, and
left all 562 south, west and east pins where they were.

Two first attempts failed and changed the flow:

- With a 19.98 um west strip and 2.16 um gaps every lane pin fell 0.012 um
  off the top's M5 tracks. The lane origins are now multiples of 0.432 um
  (west strip 19.872 um, gaps 2.376 um).
- ``buffer_ports`` put 824 port buffers beside the lanes, whose wires then
  crossed the lane abstracts, and global routing went into its overflow
  iterations and was stopped. The north and south ports now drop straight to
  the lane pins with no buffer of the top's.

Clock tree
----------

Arrival at the lane clock pins at SS: 367.0, 363.8, 363.1 and 362.6 ps, lane 0
latest because its tap also drives the tail of the top's registers. The
offset of the top's registers from the lane registers' mean
(``make clock-offset``, one corner a session)::

  slow: top 721.0 ps, lanes 727.1 ps, PASS -6.1 ps
  fast: top 481.3 ps, lanes 466.4 ps, PASS +14.8 ps

A first tail of plain buffers, matched at SS, came about 21 ps early at SS
and about 85 ps early at FF, the drift of review row T1. The tail that copies
the lane's own clock path, cell for cell and wire for wire, removed it.

Routing and timing
------------------

Global routing had no overflow (38,229 um of wire), and the detailed router
went 643, 62, 6, 5 and 0 violations. Read again at the routed stage, one
corner a session, functional mode:

- setup at SS: -11.1 ps at ``u_lane0/scan_in[1]``, chain 1's wire from the
  east edge;
- hold: -106 ps at SS and -65 ps at FF at the lanes' ``in_*`` pins, against
  the stand-in model's 374 ps hold time there, taken from the lane's tree
  before its repair;
- hold at FF: -1.8 ps at ``u_cfg_cdc/held*/SI`` on ``pclk``.

No hold repair ran at the top: with the stand-ins it stopped with RSZ-0060
after about 1,700 buffers, all at lane inputs. The final stage, the GDS, the
drop and sign-off wait for the lane's real views.

top-2: the top over the routed lane
-----------------------------------

The same flow of ``62c90d9`` with the views of the routed lane of ``lane-3``:
its abstract, its GDS and its timing models for the slow, fast and typical
corners, each written in a session of its own from the lane's SDC without
``set_driving_cell``. The lane's registers arrive 365.7 ps (SS) and 218.1 ps
(FF) after its clock pin on its extracted parasitics (``make
lane-insertion``), and the top's tail was balanced to that. One row above the
lanes is left out (the M2 rail of the first row touched the lanes'
obstruction in ``top-1``, which sign-off read as a short).

::

  Scan stitch: chain 8, 343 flops
  Scan stitch: chain 0, 130 flops and a lockup latch into u_lane0
  [INFO FLW-0243] tail of 6 cells over 317.8 um
  [INFO FLW-0241] u_lane0/clk arrival 367.9 ps
  [INFO FLW-0241] u_lane3/clk arrival 362.6 ps
  [INFO FLW-0242] top clk registers 131, mean arrival 728.3 ps, lane registers about 733.6 ps (slow)

After the tree and its repair the top read 0 ps of setup and +9.6 ps of hold
with placement parasitics. Global routing had no overflow, and the detailed
router reached no violation in 8 min 23 s. The offset of the top's
registers from the lane registers on the final database (``make
clock-offset``, one corner a session, placement estimates of the wires)::

  PASS offset -1.7 ps at slow (aim 20 ps, bound 55.6 ps)
  PASS offset 17.0 ps at fast (aim 20 ps, bound 55.6 ps)

Cells and macros of both levels over the block's core, from the final
databases of ``lane-3`` and ``top-2`` (``make check-utilization
check-vt``)::

  PASS utilization 54.1%, limit 56%
  PASS SLVT share 16.81%, limit 32%

The figure of 54.1% is for the routed block, with the lane's tree, repair
and hold buffers. The target of 50% is for placement at the RTL freeze, and
CI's fast placement of the lane with the top reads 50.2%.

Sign-off of top-2
-----------------

``signoff run signoff/wfe.toml -j 4`` on ``top-2``'s final database, with
the lane's views and its sign-off of ``lane-signoff-1``. We stopped it after
29 checks, once ``top-3`` was under way. Placement, size, design, routing,
parasitics, corners, grid, clocks (the tree and port skew), exceptions,
sdc, macros and lvs passed. What failed, and what followed:

==================== ==========================================================
check                miss and what followed
==================== ==========================================================
slack                hold -40.6 ps at SS (166 endpoints) and -22.5 ps at FF
                     from the north ports into the lanes' ``in_*`` pins; the
                     routed top's ECO repairs it (below)
electrical           five pins up to 404 ps of slew at SS on the status wires
                     and their repair buffers; the ECO's repair_design
structure            the lockup latch into lane 0 was not listed; now allowed
crossings,           the lanes' reserved flag bit has no arc in their timing
constrained          model, so it read as asynchronous and its ports as
                     unconstrained; it is now held at its constant 0 in the
                     SDC and named as a static crossing
equiv, rtl           lane 0's ``scan_in[0]`` differs from synthesis, where
                     chain 0 reaches it through the top's registers and the
                     lockup latch; it is now listed as inserted in the layout
power, ir            the locked limits give the SRAMs' power at the top,
                     where the lanes hold them, so both checks stop (listed
                     in ``tb/pending``)
==================== ==========================================================

The hold misses come from where the port budgets count from. Sign-off took
a synchroniser on a free group of the top's tree as the reference of the
block's ports (``u_cfg_cdc/u_toggle_sync/first_stage``), 593 ps after the
clock pin at SS with the early derate, while lane 1's clock pin came at
370 ps with the late derate and its model asks 261 ps of hold behind it. The
shared trunk carries about 37 ps of that derate twice, and no reconvergence
credit comes back on a path from a port.

top-3: free groups balanced, and the ECO
----------------------------------------

The tree of ``top-3`` (flow of ``bad5601``) also delays each free group of
the top's registers to the lane registers' arrival::

  [INFO FLW-0212] clk_free_31468: 7 registers, 694.2 ps before, 1 delay buffers, 721.3 ps after, target 733.6 ps
  [INFO FLW-0242] top clk registers 131, mean arrival 738.1 ps, lane registers about 733.6 ps (slow)

These are placement estimates of the clock wires, which read the tail about
75 ps slower than its extraction did in ``top-2``. The ECO on the routed top
(``make eco``) then read its own extracted parasitics::

  Timing before the ECO
  worst slack max 19.02
  worst slack min -35.70
  tns min -2772.21
  [INFO RSZ-0034] Found 5 slew violations.
  [INFO RSZ-0046] Found 221 endpoints with hold violations.
  final |       0 |     205 |            0 |    +0.0% |  10.004 |   0.000 | u_cfg_cdc/held[45]$_DFFE_PP_/SI
  [INFO FLW-0243] every signal net rerouted (3021)
  Timing after the ECO
  worst slack max -11.96
  worst slack min 9.68

205 hold buffers at the lane inputs and two for slew closed hold, and the
detailed router went back to no violation. Routing every net again moved
setup at ``scan_out[1]`` to -12.0 ps, chain 1's wire from lane 0 to the east
edge against its nominal 100 ps outside in the functional mode.

The ECO's first database was written after its extraction, which drops the
router's patches, and sign-off's routing check found 2,403 minimum-area and
181 corner-spacing markers on it. With the database written before the
extraction (``1b2e96b``) the same ECO gave the same timing and a clean
routing check.

Sign-off of top-3's ECO
-----------------------

``signoff run signoff/wfe.toml -D variant=eco -j 5`` on the second ECO
database, with the lane's views and ``lane-signoff-1``:

- Pass: lock, placement, size, structure, parasitics, corners, design,
  clocks (tree and port skew), constrained, exceptions, sdc, routing, grid,
  macros and lvs. Crossings passed once its entry for the flag bit, which
  the SDC now holds at its constant, was removed (``--only crossings``).
- Listed misses: setup -12.5 ps at ``scan_out[1]`` in func (hold met at
  every corner); slew up to 408 ps at five pins and 634 unbuffered north and
  south ports; equiv and rtl on lane 0's stitched scan input; power and ir
  on the locked SRAM power entry; the listed ``rate_misses`` in bench,
  gatesim, coverage and mutants.

The whole run took 28 min 29 s, half of it in the DRC deck::

  PASS  drc          3 of 3 items passed, 1704 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL wfe (not signed off): 17 passed; failed: crossings; open: bench, coverage, mutants, gatesim, equiv, rtl, power, ir, slack, electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults
  figures: synth_cells=1703 logic_cells=1533 all_levels_cells=153953 die_area_um2=116769.8
           setup_slack_ns=-0.012526 hold_slack_ns=0.009684 port_skew_ns=0.0127 clock_slew_ps=24.0

The deck ran on 247 of the die's 1,232 windows. ``levels`` is open because
the lane's own run says FAIL, and ``record`` because no ``runs/signoff.csv``
exists yet.

Release run, first attempt
==========================

``make signoff RECORD=1`` ran from a clean checkout of ``cdaf49b`` on an
empty build folder (``release-1``). It built the lane to its GDS and views in
76 minutes (``lane-4``), and then stopped being a clean run: the top's
``make lane-supply``, given the lane's measured insertion as
``WFE_LANE_INSERTION``, found the lane's tree stamp changed and started the
lane's tree, routing and views again. The lane stamps carried the top's list
of command-line settings, which holds ``WFE_LANE_INSERTION``. We stopped the
run, and ``80b2190`` gives the lane stamps their own lists. The figures below
come from finishing the pieces by hand, and no ``make signoff`` has yet run
to its end from a clean checkout.

The lane, lane-4
----------------

Flow of ``cdaf49b`` on 14 threads. The rerun had already written the lane's
tree again when it was stopped, so the lane was taken from that tree to its
GDS once more by the flow's own steps (``do-5_1_grt`` to ``do-gds``, 8
threads). Its netlist, powered netlist and abstract came out byte for byte
equal to those of the first pass, whose views the top used.

========================== ================================================
step                       result
========================== ================================================
placement                  +0.2 ps after repair, 3.6 min
tree and repair            -8.9 ps setup, 5,536 hold buffers; one SRAM
                           leaf on BUFx16f (the other five leaves with SRAM
                           pins also drive clock buffers and kept BUFx12)
global route and repair    no overflow, -32.5 ps setup
detailed route             0 violations, 18.7 min, 22 GB
insertion (make            363.7 ps at SS, 216.9 ps at FF, mean over 8,478
lane-insertion)            registers
========================== ================================================

Sign-off of lane-4 (``lane-signoff-2``, 15 minutes, ``-j 7``) says **SIGNOFF
OPEN**: 23 checks pass, and every failing item is on the pending list::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.013489 ns (at least 0), u_frame.last_row[1]$_DFF_P_/QN
        to u_frame.back_key[0]$_DFFE_PP_/D; 39 of 18339 endpoints miss, by 0.1265 ns in all
  PASS  clocks       10 of 10 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF OPEN wfe_lane (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, slack

Against ``lane-signoff-1`` on lane-3:

==================== ======================= =========================
item                 lane-3                  lane-4
==================== ======================= =========================
setup at SS          -9.2 ps, 36 endpoints   -13.5 ps, 39 endpoints
hold                 -0.4 ps at FF           +3.8 ps
clock slew at TT     62.5 ps (one pin)       53.2 ps
slew at SS           321.3 ps (five pins)    pass
IR drop              0.77%                   0.77% (VSS), 0.68% (VDD)
power (TT)           39.65 mW                39.59 mW
==================== ======================= =========================

The clock slew passed, although the delay line's leaf, the one over the
limit in lane-3, kept its BUFx12 here, so this run does not show whether the
larger buffer is needed. The slew closed with ``SLEW_MARGIN = 10``. Setup on the rebuild paths got worse by 4 ps and
stays open, since neither the repair nor the router shortens its 34 levels of
logic.

The two outlines, top-5 and cut-2
---------------------------------

Both tops ran over lane-4's views with the flow of ``80b2190``
(``WFE_LANE_INSERTION`` 363.7 and 216.9 ps, 7 threads each, side by side).
The cut took the base's synthesised netlist and chain order. Its ECO (flow
of ``80b2190``) found hold at +3.6 ps before repair and changed 30 nets.
The base's first ECO stopped in the incremental global route on congestion
(GRT-0116), after its hold repair, capped at 5% of the cells, had put in
buffers for 204 lane inputs at up to -50.7 ps. With ``ce081ef`` the route
goes on with its congestion, and the router ended at 0 violations.

==================== ====================== ======================
item                 base (top-5)           cut (cut-2)
==================== ====================== ======================
verdict              FAIL                   FAIL (frozen, see below)
setup at SS          +50.4 ps               +161.2 ps
hold                 -29.0 ps at FF,        +4.3 ps
                     ``out1_ready`` to
                     ``u_lane1/out_ready``
slew                 451 ps at a status     pass
                     gate input
port_buffers         616 ports (listed)     819 ports (listed)
DRC, LVS, routing    pass                   pass
die                  116,770 um2            113,270 um2
top cells            1,533 logic cells      1,533 logic cells
==================== ====================== ======================

The cut's ``frozen`` check could not run in its sign-off, because the
base's ECO database it starts from was being written again at the time; run
afterwards on its own (``--only frozen``), it passed 2 of 2. The base's hold
miss is a south input, whose lane pin lies 2.16 um from the edge with no
rows for a buffer, and its slew is a status wire that the ECO's repair
priced on the global routes. ``e7c80ee`` raises the top's hold buffer cap to
20% and repairs the extraction's slews once more. Its ECO, run by hand a
second time on top-5's ECO database (``top-5-eco2``, 14 nets changed),
closed the slews (4 buffers in 4 nets) but inserted no hold buffer at all
on ``out1_ready``'s net::

  [INFO RSZ-0046] Found 5 endpoints with hold violations.
      0 |       0 |       0 |            0 |    +0.0% | -28.538 | -34.128 | u_lane1/out_ready
  final |       0 |       0 |            0 |    +0.0% | -28.283 | -33.618 | u_lane1/out_ready
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

So the cap was not what stopped it, and the hold at that pin needs a buffer
placed by hand in the rows of the gap beside lane 1, or a lane pin further
from the edge. Sign-off of top-5-eco2 left hold -28.9 ps there and the port
buffer item, and passed every slew (``SIGNOFF FAIL wfe (not signed off): 19 passed; failed: slack``, setup +48.8 ps, DRC pass on the deck's windows).

Own checks on these databases
-----------------------------

======================================= ==================================
check                                   result
======================================= ==================================
``make compare-outlines``               PASS: 368 north pins lowered by
                                        4.580 um, 456 south, 86 west and
                                        20 east pins unchanged, worst
                                        difference 0.000 um on every edge;
                                        the planted move failed
``make views`` (both outlines)          13 files each
``make check-utilization``              54.0% base, 55.7% cut (56% limit)
``make check-vt``                       17.52% SLVT (32% limit)
``make check-port-buffers``             PASS on both; 620 and 822 ports on
                                        their lane pin, drops of at most
                                        10.02 um; the planted case failed
``make clock-offset``                   base 0.3 ps (SS), 15.2 ps (FF);
                                        cut 36.7 ps, 48.6 ps (55.6 ps bound)
``make scan-sim``                       PASS, all nine chains at their
                                        counted lengths on top-5 and lane-4
``make flat-timing``                    FAIL, see below
======================================= ==================================

Flat timing read both netlists with the lanes' extraction at each instance,
and failed at -611.8 ps of setup at ``scan_out[0]`` and -615.0 ps of hold
into ``u_lane1``. Both paths count the port's outside delay from a clock
arrival of 0 ps, while the lanes' registers are clocked 706 to 740 ps after
the pin, so the port budgets' reference to the mean arrival at the port
registers does not reach through the lane instances there. The check is
open until that is mended, and its figures say nothing yet about the block.
The four-state reset check, the lane gate check and the key entry proof
were not run on these databases; they do not read layouts, and CI ran them
at ``cdaf49b``.

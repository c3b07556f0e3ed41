Clock tree with the designed trunk and H
========================================

The clock tree stage ran on the placed database of ``place-fast`` (RTL
``88dd36d``, placement without timing, scan chains stitched, ``repair_design``
done), legalized with ``detailed_placement`` and no timing repair. The tree comes from ``flow/cts_tree.tcl`` and ``flow/cts_balance.tcl``
as committed in ``3b905b8``, and the run is ``make cts`` with 4 threads and
``WFE_CTS_SETUP_REPAIR=0`` (the reason is below). Timing is from placement
parasitics with clock wires on M5, 5% OCV, both corners loaded.

Structure
---------

The clock pin sits on the west edge at y = 173.4 um. The trunk and the H run
on a spine in the middle of the north band (y = 132.7 um). Every buffer of
the trunk, the H and the taps is a BUFx12f. The H segments are 109.4 um, the
trunk's 91.9 um, and the trunk's first segment also drops 41 um from the
pin's height to the spine.

=============================== ===================================================
part                            as built
=============================== ===================================================
trunk, unloaded                 one buffer beside the pin, five more every 91.9 um to
                                x = 459.6 um, the middle of the four lane slices
H, first level                  a buffer 109.4 um west and east of the middle, then
                                the quarter points at x = 240.9 and 678.3 um
H, second level                 one tap at each lane centre (x = 131.5, 350.2, 569.0,
                                787.7 um), 109.4 um from its quarter point
pin to each lane tap            9 buffers, 3 x 109.4 um of H wire for every lane
west-end branch                 third branch of the west quarter point, tapped at
                                the middle of its 130 registers (configuration root
                                and crossing, reset synchroniser, status crossings),
                                x = 139.6 um, y = 149.3 um, 118 um from the quarter
                                point
lane clock gates                moved onto their taps, so the four gated trees start
                                from the same point of their slices
free branches                   one head per lane for the 238 configuration-hop
                                registers, and the west tap, each delayed by BUFx4
                                buffers to its lane's arrival
SRAM clock pins                 28, taken off before the tree and put on the lane
                                leaf whose driver is nearest (2 to 27 um away)
=============================== ===================================================

The tree builder got the four gated nets, the four free branches, the west
branch and ``pclk``, which has no designed structure::

  [INFO CTS-0010]  Clock net "u_lane0/lane_clk" has 9490 sinks.
  [INFO CTS-0099]  Sinks 10263
  [INFO CTS-0100]  Leaf buffers 925
  [INFO CTS-0102]  Path depth 6 - 7
  [INFO CTS-0207]  Dummy loads inserted 773
  Took 69 seconds: clock_tree_synthesis -clk_nets "clk_free_lane024175 ...

It built 4,567 BUFx12 buffers and 3,253 dummy loads for all ten nets. Two
limits of the stock builder shaped the scripts. It skips every net that a
cell of its own buffer list drives (``CTS-0105 ... already has clock buffer``,
seen on the first trial, in which the free branches got no tree), so the
designed buffers are the f variant and the tree uses the plain BUFx12. It
also balances each net on its own, so the free branches arrived a clock gate
and a gated tree ahead of the lane registers. The reset synchroniser in the
west end drives every lane's ``inK_ready`` and ``outK_valid``, so it is a port
register of each lane and must arrive with them. ``flow/cts_balance.tcl``
measures both sides after the tree and adds delay buffers at each free head
(mean late arrival at the slow corner)::

  [INFO FLW-0211] lane 0 gated registers 9490, mean arrival 895.2 ps
  [INFO FLW-0211] lane 3 gated registers 9490, mean arrival 882.1 ps
  [INFO FLW-0212] clk_free_lane024185: 238 registers, 724.1 ps before, 7 delay buffers, 904.1 ps after, lane 0 at 895.2 ps
  [INFO FLW-0212] clk_tap_west24192: 130 registers, 732.5 ps before, 6 delay buffers, 886.8 ps after, lane 0 at 895.2 ps

The four free branches and the west tap took 25 delay buffers in all, and
each ended within 12 ps of its lane.

Arrival
-------

``make clock-report`` on ``4_cts.odb``, one corner a session, arrival midway
between early and late:

====== =========== ===================== ===================== =============
lane   port regs   slow mean, worst off  fast mean, worst off  limit
====== =========== ===================== ===================== =============
0      636         839.3 ps, 17.4 ps     587.1 ps, 14.1 ps     55.6 ps
1      636         837.0 ps, 13.2 ps     580.8 ps, 10.2 ps     55.6 ps
2      636         829.3 ps, 16.1 ps     575.2 ps, 11.8 ps     55.6 ps
3      636         826.9 ps, 20.9 ps     573.4 ps, 16.2 ps     55.6 ps
all    2,544       833.1 ps              579.1 ps
====== =========== ===================== ===================== =============

Each lane's set includes the reset synchroniser's second stage, which is why
three lanes share a maximum of 846.3 ps at the slow corner. Lanes 0 and 1
are about 10 ps later than lanes 2 and 3, because the west quarter point also
drives the west-end branch.

================================ =================== ===================
figure                           slow                fast
================================ =================== ===================
insertion, 39,042 registers      808.6 / 832.6 /     560.3 / 579.3 /
(min / mean / max)               867.6 ps            612.9 ps
spread over all registers        59.0 ps             52.6 ps
SRAM clock pins, from their      +3.3 to +42.5 ps    -0.9 to +32.3 ps
lane's register mean
================================ =================== ===================

Every check of both corners passed. The latest SRAM pins are the
``u_front_odd`` macros, whose nearest leaf driver is 17 to 27 um away. The
insertion is long because every lane register is 16 or 17 cells from the pin
(9 trunk and H buffers, the clock gate, 6 or 7 tree levels) over about 830 um
of trunk and H. ``report_clock_skew`` at the slow corner::

  Clock clk
   900.85 source latency u_core_reset/second_stage$_DFF_P_/CLK ^
  -524.37 target latency u_lane2/u_lane_gate/u_icg/CLK ^
   363.00 setup skew
  Clock pclk
    71.00 setup skew

The largest clk figure is the clock gate itself, whose clock pin is a gated
tree ahead of the registers that drive its enable. Those enable paths have
that much less of the cycle.

On the same database ``make clock-report-bad`` moved lane 2's 64 key registers
behind six BUFx4 buffers. The slow report then failed lane 2 alone, as listed
in ``tests/cases/clock_report_bad.expected``::

  FAIL slow lane 2 port registers within 55.6 ps of the mean (mean 838.6 ps, worst 235.3 ps)

Timing after the tree
---------------------

================================= ===================== =====================
figure                            before repair         after hold repair
================================= ===================== =====================
worst setup slack                 -2,486.2 ps           -2,486.2 ps
total negative setup slack        -15,575 ns            -15,665 ns
worst hold slack                  -114.2 ps             +9.6 ps (fast corner)
hold endpoints failing            4,707                 0 (10 ps margin)
max slew violations               not read              90, at most 2.4 ps
                                                        over 320 ps
================================= ===================== =====================

The hold repair inserted 7,932 buffers (+0.7% area) in 1,754 s. The worst
hold paths left are input ports into the skid registers (``in3_key[13]`` to
``u_lane3/u_input/skid_data[1][13]``, +9.6 ps behind six hold buffers) and
scan inputs of the frame and result registers.

The input skipped placement's setup repair, so it came with 20,432 failing
setup endpoints. A first run of the stage with setup repair reached
``-2124 ps`` after 80 iterations in about 14 minutes on the worst fifth of the
endpoints (4,086), so it was stopped, and this run left setup to the
placement stage (``WFE_CTS_SETUP_REPAIR=0``). The committed setting repairs
setup first. Every worst setup path is a lane's frame path
(``u_lane1/u_frame/part[1]`` to ``front_key[0][64]``), the same family as in
``place-3``.

=================================== ====================================
stage, 4 threads                    time
=================================== ====================================
trunk, H, taps                      under a minute
``clock_tree_synthesis``            69 s
balancing of the free branches      about 6 min, three parasitics
                                    estimates
constraints again, first timing     about 10 min
hold repair                         1,754 s
whole ``make cts``                  56 min, peak 8.8 GB
clock report                        about 13 min a corner, 2 threads
=================================== ====================================

Not run or not judged: setup repair after the tree, routing and extracted
parasitics, the clock slew at the typical corner that the clocks check holds
to 60 ps, the other clk port registers (the reset synchroniser's first stage,
the scan chain ends) and the 90 slew misses. The clock wires are estimated on
M5, and nothing yet keeps the router to it. The newer placement of the
current RTL was not used.

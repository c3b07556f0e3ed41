Clock tree on the repaired placement
====================================

The clock tree stage of ``cts-1`` ran on the placed and setup-repaired
database of ``place-5`` (RTL ``b990b5a``), with the flow's clock tree scripts
as committed in ``7237e2c``, 4 threads and ``WFE_CTS_SETUP_REPAIR=0``, so that
the stage's run time stayed bounded. It was stopped during hold repair, after
89 minutes, to free the machine, so it wrote no database and the clock report
did not run on it. The figures below are the stage's own log lines, with
placement parasitics and the clock wires estimated on M5.

The tree has the structure of ``cts-1``. The builder gave each lane's gated
net 882 to 893 leaf buffers at a depth of 6 or 7, and 776 to 806 dummy loads,
and the 28 SRAM clock pins went onto leaves whose drivers lie 3.1 to 14.5 um
away. Mean arrival of each lane's gated registers at the slow corner, as the
balancing step measured it::

  [INFO FLW-0211] lane 0 gated registers 9503, mean arrival 795.1 ps
  [INFO FLW-0211] lane 1 gated registers 9503, mean arrival 791.1 ps
  [INFO FLW-0211] lane 2 gated registers 9503, mean arrival 787.7 ps
  [INFO FLW-0211] lane 3 gated registers 9503, mean arrival 785.7 ps
  [INFO FLW-0212] clk_free_lane0121041: 238 registers, 614.7 ps before, 7 delay buffers, 794.8 ps after, lane 0 at 795.1 ps
  [INFO FLW-0212] clk_tap_west121048: 130 registers, 616.4 ps before, 7 delay buffers, 796.2 ps after, lane 0 at 795.1 ps

The four lanes' means lie within 9.4 ps of each other, and every free branch
ended within 9 ps of its lane.

======================================= ================ =================
figure                                  ``place-5``      after the tree,
                                                         before repair
======================================= ================ =================
worst setup slack, SS                   -167 ps          -288 ps
worst hold slack                        not read         -106 ps
hold endpoints failing (10 ps margin)   not read         4,280
======================================= ================ =================

The hold repair took the hold slack to -74 ps and its total from -37,973 ps
to -316 ps in 1,880 iterations (3,671 buffers). The endpoint left at -74 ps
is the scan input of ``u_lane3/u_frame/front_suffix[5][38]``. Setup lost
121 ps to the tree; the paths behind that were not read before the stop.

Not run: the clock report on this tree, setup repair after the tree, the end
of hold repair, routing.

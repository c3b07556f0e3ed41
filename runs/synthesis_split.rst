Synthesis of one lane and the top
=================================

The first flow synthesis read the whole RTL with ``read_slang`` and kept the
hierarchy (``SYNTH_HIERARCHICAL = 1``). Elaboration names every instance's
module after its path, for example ``wfe_lane_frame$wfe.u_lane1.u_frame``, so
the four lanes became four separate modules and ABC mapped each of them. The
log showed the cost::

  13.140. Extracting gate netlist of module `\wfe_lane_frame$wfe.u_lane0.u_frame'
  13.141. Extracting gate netlist of module `\wfe_lane_frame$wfe.u_lane1.u_frame'

Each frame module took more than five minutes of ABC, and the run was stopped
after 31 minutes, before the third lane. Yosys runs single-threaded, so the
eight cores of the flow did not help.

We now synthesise in two parts that run side by side: ``wfe_lane`` as its own
top, and ``wfe`` with the lane as a black box (``SYNTH_BLACKBOXES``). The
Makefile joins the two netlists and hands the result to ORFS as
``SYNTH_NETLIST_FILES``. The four lane instances share one netlist module, so
each lane still keeps its own registers, and no register is merged across
lanes. The black-box instances carry the lane's local parameter ``K``, which
the lane module does not have, so it is dropped when the parts are joined.

=========================== ========================== =====================
figure                      whole design in one run    lane and top in parallel
=========================== ========================== =====================
synthesis time              stopped after 31 min       7 min 24 s
ABC on one frame module     over 5 min, four times     4.5 to 5.3 min, once
=========================== ========================== =====================

The netlists of the two forms were not compared for area, since the first
never finished. Equivalence of the joined netlist to the RTL is left to the
sign-off equivalence check, which was not run here.

All modules keep their boundaries (``SYNTH_MINIMUM_KEEP_SIZE = 0``), so the
synchroniser instances keep their paths for the scan stitch and for the
crossing constraints.

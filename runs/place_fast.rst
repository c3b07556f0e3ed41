Global placement without timing for CI
======================================

CI's flow part took 60 min in its run at ``52c6533``, 47 of them up to global
placement, against an aim of about 20. Global placement alone took 37 to
39 min, timing-driven and routability-driven, at 408,000 cells. We placed the
floorplan of ``place-3`` (RTL ``88dd36d``) again with
``GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0`` in a separate flow variant
and took it through ``repair_design`` and detailed placement. This run had 6
threads, because another run held 8 of the machine's cores.

===================================== ================= =================
figure                                ``place-3``       without timing
===================================== ================= =================
global placement stage (3_3)          2,345 s, 8 thr.   461 s, 6 thr.
time in ``global_placement``          2,235 s           336 s
buffers from ``repair_design``        110               22,546
worst setup slack after detailed      -834 ps           -2,425 ps
placement, before setup repair
total negative slack, same point      -2,022 ns         -6,835 ns
failing setup endpoints               12,131            19,948
===================================== ================= =================

Timing-driven placement keeps the lanes' long paths short on a 900 um strip,
so the flow keeps it. The CI gates on the placed design judge constraints,
macros, supplies, the floorplan and the chains, none of which depends on the
placer's timing mode, so ``scripts/ci_flow.sh`` places with
``PLACE_MODE=fast``. The mode is part of the placement stage's settings, so a
tree placed for CI places again when ``make place`` follows.

The first CI run with the fast placement failed the floorplan check on
utilization::

  cells 44030 um2, macros 29213 um2, core 159918 um2, utilization 45.8%
  FAIL utilization

Timing-driven placement keeps the buffers of its own sizing passes, and the
fast one leaves them to ``repair_design``, so the gates now read the database
after ``repair_design`` (``3_4_place_resized.odb``) in both modes.

The setup repair was stopped before it ended, to free the cores for a CI run,
so the repaired slack of the fast placement was not measured.

With the supplies of the ``repair_design`` buffers connected
(``flow/post_resize.tcl``), the gates on the fast database passed: the func
constraint gate with 0 failures and the floorplan check with 7 of 7. The CI
flow part then took 21 min on a tree whose synthesis and floorplan were
already built (8 min to the placed database, 3 min of constraint gates,
8 min of ``signoff run --early``, 1 min of the floorplan check). From a clean
checkout synthesis, the scan swap and the floorplan add about 13.5 min, so
about 35 min in all, still above the aim of 20, because the design is four
times the specification's cell ceiling. The shift gate was not run again
after the supply fix.

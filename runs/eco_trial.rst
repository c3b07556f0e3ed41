The timing ECO stage on a small routed design
=============================================

``make eco`` repairs timing on the routed database with extracted
parasitics and routes the changed nets again, so that the last setup and
hold misses of the block can be closed without a new placement. It has not
yet run on the block. To see it work end to end, ``scripts/eco_trial.sh``
routes the flow's small example design (``gcd``, about 500 cells) at a
250 ps clock with no repair after the tree or at global route, and then runs
``flow/eco.tcl`` and the final report and GDS of the ``eco`` variant on it,
on 2 threads (run ``eco-trial``, flow ``fd5978f``).

The first tries stopped in the detailed router with ``pin not visited`` on
24 nets and then a crash. None of those nets had changed in the repair, but
they ran over the sites where the new hold buffers were placed. The stage
now also removes the wires of every net whose guides pass within a micron
of a new or moved cell, and the router then finished::

  Timing before the ECO
  worst slack max -822.78
  worst slack min -20.49
  tns min -39.62
  [INFO FLW-0241] 74 nets changed in the ECO
  [INFO FLW-0242] 334 unchanged nets near new or moved cells rerouted
  [INFO DRT-0199]   Number of violations = 81.
  [INFO DRT-0199]   Number of violations = 8.
  [INFO DRT-0199]   Number of violations = 5.
  [INFO DRT-0199]   Number of violations = 0.
  Timing after the ECO
  worst slack max -815.01
  worst slack min 29.61
  tns min 0.00

=============================== ============ ============
figure (both corners)           before       after
=============================== ============ ============
hold, worst                     -20.5 ps     +29.6 ps
hold, total                     -39.6 ps     0
setup, worst                    -822.8 ps    -815.0 ps
hold buffers inserted                        19
router violations at the end                 0
=============================== ============ ============

Hold closed. The 250 ps clock is far beyond what this design can reach, so
setup stays missed; the trial shows that setup repair runs and that its
changes route, not that it closes anything. On a small design most nets lie
near some new cell, so 334 of about 500 nets were rerouted. On the block the
share will be far lower, but the stage's time there is not known, and its
hold repair may stall as it did after the tree (review row P16).

Hand-off views from the routed database of route-2
==================================================

``make views`` ran on the final database of ``route-2`` (RTL ``83f120b``,
flow ``55d9718``, the first outline of 907.2 x 181.44 um), from a checkout of
``55d9718`` whose build folder held that run, with 4 threads. The views are
of an older RTL and outline than main's and of a database with the router's
residue, so they show that the targets work and what they cost, not a
design to hand off.

The GDS copy's rule reaches back through the stage databases, and make
judged that run's placement out of date against its stage stamp. It cleared
the placement databases and began to place the design again. That was
stopped, and ``make -k`` went on with the other views.

======================= ============ ============================================
view                    size         time
======================= ============ ============================================
``wfe.lef``             148 kB       under a minute with the netlists
``wfe.v``, ``wfe_pg.v`` 101, 153 MB  (same session as the LEF)
``wfe_slow.spef``       716 MB       extraction, then the slow model, 12.5 min
``wfe_slow.lib``        799 kB       in all
``wfe_fast.spef``       716 MB       extraction, then the fast model, 11.3 min
``wfe_fast.lib``        791 kB       in all
======================= ============ ============================================

The LEF abstract is one ``CLASS BLOCK`` macro ``wfe`` of 907.2 by 181.44 um.
The slow model is one cell ``wfe`` of 79,015.7 um2 with 932 pins and 1,350
timing groups, written in a session of its own from the constraints without
``set_driving_cell`` (``wfe_model.sdc``), as is the fast one.

The pin file (90 kB) and the SDC were copied. Not made: the GDS copy.
Not run: any check of the views against the database (a top-level timing run
with the Liberty views, or a LEF comparison).

Route of place-8's tree, stopped in the router's second pass
==========================================================

The run is ``route-3``: global and detailed routing of ``place-8``'s tree
(RTL ``fd30835``, flow ``92ed777``, no repair after the tree), on 8
threads, with the router given its usual 20 passes::

  make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk \
    NUM_CORES=8 SKIP_INCREMENTAL_REPAIR=1 do-route

It was meant to give a GDS of the frozen RTL on the new outline while the
tree's misses (review rows P18 and P19) were worked on in ``place-9``.

================================ =========== ============ ======================
step                             time        memory       result
================================ =========== ============ ======================
global route                     251 s                    0 overflow, M2 37.3%,
                                                          M3 31.3% used
pin access                       13 min      4.3 GB       198,772 groups
detailed route, pass 0           81 min      45.8 GB      106,412 violations
                                                          (peak)
detailed route, pass 1           stopped     45.1 GB      34,190 violations at
                                 at 93 min                80% of the pass
================================ =========== ============ ======================

The machine has 47 GB. A placement and tree of ``place-9`` ran beside the
router on 5 threads, so the router used up to 20 GB of swap from its first
pass on, and its second pass was slower than ``route-2``'s whole second pass
(80 min). At that pace the remaining passes, the final report (25 min in
``route-2``) and the GDS would not have ended within the working session,
and the run was stopped in pass 1 to free the machine. Nothing of it was
written: no routed database, no GDS, no sign-off.

Against ``route-2`` (the older RTL and the first outline), pass 0 left fewer
violations (106,412 against 127,252) on 22% fewer cells. The next route
should start from a tree that meets hold and nearly meets setup, alone on
the machine.

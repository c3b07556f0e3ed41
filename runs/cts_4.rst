Clock tree with the gate copies' net names
=========================================

The run is ``cts-4``: the tree stage of ``85061b6`` (tree scripts of
``d99c348``) on ``place-12``'s placement (RTL ``bfba367``), with both repairs
off::

  make -C $FLOW_HOME ... NUM_CORES=8 WFE_CTS_SETUP_REPAIR=0 WFE_CTS_HOLD_REPAIR=0 do-cts

``route-4`` took its tree from ``place-12``'s own tree stage, which was built
before ``d99c348``, so its split gate copies drove clock nets that had the
copies' own names (review row P23), and its database had to be renamed for
sign-off. This run builds the tree again with the fixed scripts, to see the
names come out right from the stage itself.

Results
-------

The stage took 28 minutes on 8 threads, with a peak of 14.1 GB. It split the
same gates as before and balanced the lanes to the same means::

  [INFO FLW-0214] 412 gates of synthesis split into 2167 more copies of at most 24 registers
  [INFO FLW-0211] lane 0 gated registers 8797, mean arrival 823.2 ps
  [INFO FLW-0211] lane 3 gated registers 8797, mean arrival 809.5 ps
  [INFO FLW-0213] 1049 gates of synthesis delayed in front of their clock pins

  Timing with the tree, before repair
  worst slack max -544.73
  worst slack min -125.53
  tns max -264607.16

The setup figures equal those of ``place-12``'s kept tree (-544.7 ps, TNS
-264.6 ns), so the renaming changed nothing else. A short OpenROAD script
read ``4_cts.odb`` and compared every net's name with every instance's
name::

  NETS_NAMED_AS_INSTANCES 0
  SPLIT_GATE_CLOCK_NETS 2167

The script is not in the repository. Neither repair was run, and the tree
was not routed.

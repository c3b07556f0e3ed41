Trial top-11: the top with a slew limit on the design
=====================================================

The flat timing of release-4 read again in OpenSTA (``flat-timing-1``)
showed slew over the limit at the top's chain outputs and at lane inputs
that the top drives over long wires. Neither the ports nor the pins of the
lane's timing model carried a limit, so the top's repair and the check
``electrical`` passed them over. From ``7060e42`` the top's constraints set
the kit's 320 ps on the design.

Trial ``top-11``: the base outline at ``7060e42`` from synthesis to its ECO,
over release-4's lane views (``lane-7``), with
``make eco WFE_LANE_VIEWS=... WFE_LANE_TREE_ODB=... "WFE_LANE_INSERTION=364.9
216.4" NUM_CORES=4``, then ``signoff run signoff/wfe.toml --only
electrical,slack,clocks``:

========================== ============================== =================
item                        top-11                         top-10 (release-4)
========================== ============================== =================
slew misses before the ECO  31 at placement, 12 at         22 and 6
                            global route
ECO, its own extraction     setup +70.4 ps, hold +21.0 ps   +8.7 ps, +22.4 ps
sign-off setup at SS        +69.6 ps                        +8.2 ps
sign-off hold at FF         +21.7 ps                        +22.4 ps
clocks                      pass, 24.9 ps clock slew        pass, 24.4 ps
slew at lane inputs         none over                       not judged
slew at the chain outputs   8 over at SS, up to 1,369 ps    not judged
========================== ============================== =================

The lane inputs were mended by the repairs. The chain outputs were not::

  fail slew/func/SS: 8 pins over; worst scan_out[5] 1.369 ns (at most 0.32),
  scan_out[3] 1.127 ns (at most 0.32)

In the trial's database ``scan_out[5]`` sits on the east edge at x = 763.9 um
and its last buffer (``wire1216``, BUFx16f) at x = 456.5 um; the global
routes give the net 298 um of M2, 11 of M3 and 9 of M4, and ``scan_out[3]``
and ``[4]`` alike. The ECO's second slew repair reads the extraction but
prices the wires it creates from placement, and left them whole.

From ``fd52468`` that repair keeps every wire under 100 um
(``-max_wire_length 100``). A second trial of the ECO with it (``top-12``)
found 82 long wires and put 100 buffers on them. Beside the release run, the
kernel's out-of-memory killer then ended it in the router's first
optimization pass (14 GB), so it gave no routed figure. The release run ``release-5``
takes the change.

The cut outline on the routed lane's views
==========================================

The runs are ``top-4`` (the base outline) and ``cut-1`` (the cut outline),
both with the flow of ``3ec8e97`` over the views of ``lane-3``
(``WFE_LANE_INSERTION`` 365.7 ps and 218.1 ps), on 7 threads each, side by
side. The cut takes the base's synthesised netlist (``make synth
WFE_OUTLINE=cut`` copies it) and differs only in ``DIE_AREA`` and
``CORE_AREA``, 4.58 um lower at the north edge. These runs tried the scripts
of the late change before the release run, and their figures rest on the
lane-3 views.

Floorplan and chains
--------------------

Both floorplans wrote the same 442 via sites for the lane's drop run, byte
for byte. A first cut that stitched its chains by its own placement failed
sign-off's ``frozen`` check against the base's synthesised netlist with 476
changes (every scan input and the lockup latch), as expected, since the
synthesised netlist has no chains. The cut now stitches chains 0 and 8 in the
base's order (``WFE_SCAN_ORDER``), and ``[frozen]`` compares it with the
base's final database. It then passed::

  PASS  frozen       2 of 2 items passed, 16 s

Routing and ECO
---------------

Both outlines routed to 0 violations in the router. With the ECO of
``3ec8e97``, sign-off's timing checks (``--only timing``) gave:

=========== ============= ============ ================================
outline     setup at SS   hold         electrical
=========== ============= ============ ================================
base        +5.9 ps       +10.0 ps     5 pins over 320 ps (410 ps worst)
cut         +12.2 ps      +1.1 ps      4 pins up to 574 ps, one output at
                                       31.0 fF against 23.0
=========== ============= ============ ================================

The ECO's ``repair_design`` had found the slew misses but priced its buffers
by wire load models, because only the extraction was read::

  [WARNING EST-0027] no estimated parasitics. Using wire load models.
  [INFO RSZ-0034] Found 4 slew violations.
  [INFO RSZ-0038] Inserted 1 buffers in 4 nets.

On the cut's routed database one status wire read 403 ps from the
extraction, 281 ps from placement estimates and 446 ps from the global
routes. The ECO now runs ``repair_design`` on the global routes' parasitics
with 10% margins and reads the extraction again for timing repair
(``fe40d19``). On the cut, that ECO (``cut-1-eco2``) inserted 5 buffers in 6
nets and left::

  OPEN  electrical   12 of 13 items passed
        fail port_buffers: 819 ports meet logic with no buffer or pad between
  figures: setup_slack_ns=0.062187 hold_slack_ns=0.001752

``port_buffers`` stays, because sign-off reads the lane as a macro and does
not see the buffer at each lane pin. ``make check-port-buffers`` shows it on
the top-3 and lane-3 pair::

  lane: 375 ports with one buffer, 1 outputs tied
  top: 824 north and south ports, 186 on a buffer of the top's, 638 on their lane pin, longest drop 10.020 um
  PORT BUFFERS PASS

Its planted case, a lane output with its buffer taken out, failed on that
port alone.

Pins and views
--------------

``make compare-outlines`` on the two ECO databases::

  north 368 pins, lowered by 4.580 um, worst difference 0.000 um
  south 456 pins, unchanged, worst difference 0.000 um
  west   86 pins, unchanged, worst difference 0.000 um
  east   20 pins, unchanged, worst difference 0.000 um
  COMPARE OUTLINES PASS

The same comparison with ``out2_index[5]`` moved east by one M5 track in the
cut failed on that pin alone, against the cut's pin file and against the
base. ``make views`` and ``make views WFE_OUTLINE=cut`` wrote all 13 files of
each outline in about a minute each.

Not run here: the whole sign-off of either outline, the utilization of the
cut, and flat timing. The scan-port path that missed in ``top-3``
(``scan_out[1]``) passed in both outlines, and the lane's scan budgets were
widened afterwards in any case (``156d1a2``).

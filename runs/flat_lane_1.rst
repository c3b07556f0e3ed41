Lane synthesised flat
=====================

Until this run every module kept its boundary in synthesis
(``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``). Inside a lane
that cost cells in two ways. ASAP7 has only flip-flops with an inverted
output, so a register that drives a unit's port took an inverter unless the
RTL held it inverted, and ABC could not fold that inverter into the unit that
reads it. And ABC mapped each unit alone, so logic on both sides of a port
was never merged. The size rounds had already held most port registers
inverted (run port-inverters-1), but a lane still had 4,120 inverters.

The lane is now synthesised flat, except for its aggregate operators
(``wfe_combine`` and ``wfe_reduce``), which keep their boundary and are mapped
for delay each on its own. ``WFE_LANE_SYNTH`` in ``flow/config.mk`` sets
``SYNTH_HIERARCHICAL = 0`` for the lane part of ``make synth`` only, and
``flow/synth_arrays.tcl`` marks the operators ``keep_hierarchy``. The top keeps
its hierarchy, and each lane is still its own module, so every lane keeps its
own registers and every path that the constraints and scripts name above the
lane is unchanged. Inside the lane, flattened names join with a dot
(``u_lane1/u_rowbuf_end.u_ram``, ``u_lane0/u_lane_gate.u_icg``), and the
floorplan script, its check and the clock tree scripts look the macros and
the lane clock gate up that way.

We judged three ways of flattening at placement, because the lane's unwired
timing did not predict the placed timing at all.

Synthesis
---------

The lane part of the flow's synthesis (one thread) at the RTL of ``609f6b5``,
and sign-off's ``size`` check on the whole design. Unwired timing is OpenSTA
on the lane netlist alone at SS with an ideal 1,111 ps clock, 30 ps of setup
uncertainty, a 5% late derate and ports at zero delay.

=================================== ============ ============ ============ ============
lane synthesis                      units kept   flat         flat, kept   flat, kept
                                                              wrappers     operators
=================================== ============ ============ ============ ============
cells                               52,314       49,139       49,692       49,594
cells without buffers and ties      46,719       44,502       44,901       44,510
inverters                           4,120        3,038        3,045        3,700
flip-flops                          8,397        8,379        8,379        8,379
unwired worst slack (ps)            -219.6       -108.4       -199.9       -314.1
unwired TNS (ns)                    -26.5        -22.8        -79.0        -40.0
sign-off ``size`` (whole design)    188,415      179,550      181,140      179,580
=================================== ============ ============ ============ ============

The first column's sign-off figure is the one of record at ``51ea2ff`` (run
size-3), whose RTL and flow equal ``609f6b5``'s. Sign-off's line for the kept
operators::

  fail cells: 1.7958e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The wrappers of the memories and clock gates are flattened in the version we
kept, since keeping them cost 400 logic cells and gave worse unwired timing
for no reason that we found.

Placement
---------

Each netlist was placed from an empty build folder with the flow's
timing-driven placement and setup repair on the worst fifth of the failing
endpoints (``make place WFE_PLACE_REPAIR=1``, 7 or 8 threads), except
``place-16``, which stopped before repair. Slack and TNS are at SS with
placement parasitics, from the repair's first and last lines and the stage's
own report.

========================= ============= ============= ============= =============
run                       place-17      place-15      place-16      place-18
========================= ============= ============= ============= =============
lane synthesis            units kept    flat          flat, kept    flat, kept
                                                      operators     operators
RTL                       ``609f6b5``   ``609f6b5``   ``609f6b5``   ``81fea24``
slack before repair       -243.1 ps     -319.1 ps     -240.5 ps     -186.2 ps
failing endpoints         4,878         11,824                      7,594
TNS before repair         -234.9 ns     -1,183.8 ns   -545.2 ns     -355.2 ns
slack after repair        -26.7 ps      -174.2 ps     not run       -30.1 ps
TNS after repair          -12.2 ns      -945.6 ns     not run       -3.2 ns
logic cells placed        219,940                                   210,735
utilization               50.2%                                     49.4%
========================= ============= ============= ============= =============

Flat throughout (``place-15``), the result unit's fast-path group totals
were worst before repair, at -333.1 ps on the global placement, from the
aggregate select of the step group through its fanout of 43 and 19 to the
leaf selects and two operators. Repair got no further than -170 ps there,
and over 11,000 endpoints stayed failing. With the operators kept apart the
same path still led (-314.1 ps unwired), and ``81fea24`` took the aggregate
select off the eight recent-row leaves (the identities are now written in
the frame unit). Its placement, ``place-18``, repairs to -30.1 ps, within the
placement goal of -55 ps, 3.4 ps short of the hierarchical ``place-17`` and
with a quarter of its TNS. Its worst endpoints are the current-row unit's
threshold registers::

  u_lane0/u_current.row_start_threshold_inverted[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1048.96 1079.09  -30.13 (VIOLATED)
  u_lane0/u_current.row_end_threshold_inverted[32]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1058.32 1087.40  -29.08 (VIOLATED)

``place-17`` is the hierarchical design of ``609f6b5`` on the present outline,
and its worst endpoint was again a fast-path group total
(``u_lane1/u_result/groups1[0][23]``, -26.7 ps).

The sign-off ``size`` check at ``81fea24`` counts 181,670 cells, 2,090 more
than the same flattening without the RTL change, although the change removes
the select of eight leaves. Between syntheses the count moves by that much
with ABC's mapping (``runs/size_2.rst``).

Checks
------

``signoff run signoff/wfe.toml --only equiv,rtl,structure`` ran on the
synthesis database of the flat lane with kept wrappers, whose registers carry
the same flattened names. ``equiv`` passed (6 of 6 items) and ``rtl`` passed
(6 of 6 items, 1,154 s), so the flattened register names pair with the RTL's.
``structure`` failed on 33,989 undriven scan inputs, because the chains are
stitched only in placement, so it says nothing before then. The floorplan
check passes on the placed database of ``place-18`` (49.4%), and so does the
SLVT check (17.06% of 210,735 logic cells). CI passed on the fully flat
version at ``5d7ca66``, with the floorplan check at 49.5%.

Tried and dropped
-----------------

- A Brent-Kung carry tree (a ``$lcu`` map of our own through
  ``SYNTH_OPERATIONS_ARGS``) in place of the flow's Kogge-Stone map. The
  lane came out 465 logic cells smaller (44,567 against 45,032 at
  ``81fea24``), within what ABC's mapping moves between syntheses, so it was
  not placed.
- ABC scripts for area on one 40-bit operator alone (``wfe_combine``, timed
  from flip-flop outputs at SS). The flow's script gives 684 logic cells and
  401.7 ps. The platform's area script, with a delay target of 350 or
  500 ps, gives 1,087 cells and 323.8 ps. One ``&nf`` pass gives 671 cells
  and 915.9 ps.
- Fewer recent rows, on the bench's ``rates`` run at ``609f6b5``. Each
  depth only moves the frames that just miss the fast path, and these fall
  below 2.6 rows per cycle:

  ===================== ============ ============== ==============
  rows, from even rows  8 recent     6 recent       4 recent
  ===================== ============ ============== ==============
  7                     4.000        4.000          1.818
  8                     4.000        2.000          2.000
  9                     4.000        2.500          2.500
  10                    2.671        2.378          2.665
  12                    2.736        2.545          2.884
  ===================== ============ ============== ==============

  Every result was still right and the workload stayed at 3.633.

What is left
------------

The block is still 31,670 cells over the limit of 150,000 at ``81fea24``.
Flattening takes about 2,000 cells off each lane; the frame unit's windows,
start keys and fast path remain the bulk (``runs/size_2.rst``). Fewer recent
rows would shrink the fast path and the end window, but only with a rebuild
path that keeps frames of 5 to 9 rows at the rate, which we do not have.

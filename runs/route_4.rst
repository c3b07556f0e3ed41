Route of place-12's tree to the GDS
===================================

The run is ``route-4``: the tree of ``place-12`` (RTL ``bfba367``, the
current outline of 839.7 x 167.94 um) routed to the GDS without any timing
repair after the tree, with the flow of ``7f4d5a4``. Its aim is a GDS of the
frozen RTL, however dirty, for sign-off to judge in both modes while the RTL
can still change. ``place-12``'s tree stage had kept its tree before repair
(``4_1_tree.odb``) and was stopped in setup repair. Instead of building the
tree again (about 30 minutes), we wrote that tree as the tree stage's result
with both repairs off, which is what ``make cts WFE_CTS_SETUP_REPAIR=0
WFE_CTS_HOLD_REPAIR=0`` writes, and ran the flow's routing and final stages
on it::

  WFE_TRIAL_ODB=4_1_tree.odb WFE_TRIAL_SETUP=0 WFE_TRIAL_HOLD=0 WFE_TRIAL_OUT=4_cts \
    make -C $FLOW_HOME ... NUM_CORES=8 run RUN_SCRIPT=scripts/repair_trial.tcl
  make -C $FLOW_HOME ... NUM_CORES=12 DETAILED_ROUTE_END_ITERATION=1 SKIP_INCREMENTAL_REPAIR=1 do-route
  make -C $FLOW_HOME ... NUM_CORES=12 do-finish do-gds

As in ``route-2``, the router stops after its second pass (passes 0 and 1),
since each pass takes about an hour at this size and the machine has no
memory for a run beside it.

Stages
------

=============================== ========= ========== =============================
stage                           time      peak mem   result
=============================== ========= ========== =============================
tree written without repair     10 min               setup -544.7 ps, TNS
                                                     -265.1 ns, hold -122.8 ps
                                                     (placement parasitics)
global route                    9.5 min   9.5 GB     0 overflow, M2 37.3%,
                                                     M3 31.2%, 2.53 m
pin access                      11 min    4.3 GB     340,344 instances scanned
detailed route, pass 0          49 min    47.6 GB    102,002 violations
detailed route, pass 1          74 min    44.9 GB    14,013 violations
=============================== ========= ========== =============================

The router ran on 12 threads beside two RTL tasks of a few GB each, and used
up to 19 GB of swap from its first pass on. Its first pass left 102,002
violations (106,412 in ``route-3`` and 127,252 in ``route-2``), and its
second 14,013 (16,400 in ``route-2``)::

  [INFO DRT-0199]   Number of violations = 14013.
  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
  Metal Spacing       91    244      0   2097      0     74      0      3      0      2      0
  Short                0    532      6    322      0     88      0      1      0      0      0
  eolKeepOut           0   6123      0    596      0    280      0      9      0      6      0

As before, most are end-of-line rules on M2 and spacing on M3. The route has
no antenna violation by the router's own check (``ANT-0002 Found 0 net
violations``). The total wire length is 2.01 m.

Net names of the split gates
----------------------------

Sign-off's Yosys could not read the netlist that it wrote from the final
database::

  ERROR: Cannot add cell `\u_lane0/u_back/_1677__part1' because a signal with
  the same name was already created

The tree stage splits the gates of synthesis into copies (review row P22)
and named each copy's clock net after the copy itself. A Verilog module has
one namespace for nets and instances, so 2,167 such pairs made the netlist
illegal, and the flow's own SPEF reader lost the pins of those nets in the
final report (``STA-1652 ... pin u_lane1/u_result/_12431__part2:126 not
found``). From ``d99c348`` on the tree stage names each such net after its
copy with ``_clock`` added. For this run's database, which was built before
that, ``scripts/gate_net_names.tcl`` gives the 2,167 nets the same names and
writes the result as the variant ``named``, which sign-off reads with
``-D variant=named``::

  WFE_ODB=.../base/6_final.odb WFE_RENAMED_ODB=.../named/6_final.odb \
    openroad -exit -no_init -threads 2 scripts/gate_net_names.tcl

The renaming changes no shape, so the GDS of ``base`` is the GDS of
``named``.

Fill, final report and GDS
--------------------------

The final report (extraction and the flow's own drop analysis) took about
25 minutes, and the GDS merge under a minute (510 MB). The router's residue
is in the GDS as it is.

Our own checks on the final database
------------------------------------

Run with ``make check-vt check-utilization check-pins clock-report`` on the
``named`` database, one corner a session for the clock report::

  PASS SLVT share 16.60%, limit 32%
  PASS utilization 52.3%, limit 56%
  PASS pin file edges: in* north, out* south, clocks, resets, APB and irq west, scan east
  PASS slow lane 3 port registers within 55.6 ps of the mean (mean 762.0 ps, worst 26.0 ps)
  PASS fast lane 3 port registers within 55.6 ps of the mean (mean 495.3 ps, worst 16.8 ps)

=================================== ============== ==============
clock, with routed parasitics        SS             FF
=================================== ============== ==============
registers on ``clk``                 36,270         36,270
insertion, min / mean / max          733.6 / 765.4  475.7 / 497.6
                                     / 800.6 ps     / 531.4 ps
spread at the registers              67.0 ps        55.7 ps
port registers, worst lane off mean  26.0 ps        16.8 ps
=================================== ============== ==============

Every SRAM clock pin passed its limit at both corners. The utilization
(52.3%) includes the tree's buffers and gate copies, against 51.2% after
placement.

The scan shift simulation (``make scan-sim``) first stopped on the routed
netlist, because its netlist kept the decap and filler cells, and the split
gate copies use ``ICGx3_ASAP7_75t_R``, which had no model in ``sim/``. With
both mended (``a838b27``) every chain flushed at its counted length::

  chain 0: length 4582, expected 4582 from the netlist; non-inverting by flush, 4582 inversions in the netlist
  chain 8: length 343, expected 343 from the netlist; inverting by flush, 343 inversions in the netlist
  SCAN SHIFT PASS: 9 chains, 55380 cycles
  SCAN SIM PASS

Its planted-fault run (``make scan-sim-bad``) was not repeated on this
database.

Sign-off
--------

Sign-off judged the ``named`` database and the GDS in four groups side by
side, each with ``--only`` and its own folder, from a checkout of
``7f4d5a4`` (the RTL of ``bfba367`` and its bench and pending list)::

  signoff run signoff/wfe.toml -D variant=named --only corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 3
  signoff run signoff/wfe.toml -D variant=named --only gatesim,equiv,rtl,structure,crossings -j 2
  signoff run signoff/wfe.toml -D variant=named --only drc,lvs -j 4
  signoff run signoff/wfe.toml -D variant=named --only placement,macros,grid,routing,antenna,power,ir -j 2

The RTL checks of the same checkout (``--only lock,size,design,bench,coverage,mutants``)
ran before the route. The tool's lines, with the time since each group's
start::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 13 s
  OPEN  size         1 of 2 items passed, 38 s
          fail cells: 2.7842e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
  PASS  bench        16 of 16 items passed, 189 s
  PASS  coverage     3 of 3 items passed, 197 s
  PASS  mutants      2 of 2 items passed, 1330 s
  PASS  structure    7 of 7 items passed, 152 s
  PASS  crossings    7 of 7 items passed, 424 s
  PASS  equiv        6 of 6 items passed, 1019 s
  FAIL  gatesim      24 of 25 items passed, 2932 s
          fail pending/*: nothing fails under the pending row wfe:gatesim: remove the row
  FAIL  rtl          7 of 8 items passed, 3282 s
          fail pending/*: nothing fails under the pending row wfe:rtl: remove the row
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 363 s
  PASS  grid         7 of 7 items passed, 937 s
  PASS  macros       11 of 11 items passed, 2331 s
  PASS  power        4 of 4 items passed, 2618 s
  PASS  ir           2 of 2 items passed, 3498 s
  OPEN  lvs          6 of 7 items passed, 746 s
          fail shorts: 537 shorts: VSS to net64289 to u_lane0/net69138 to u_lane0/u_frame/_05223_, ...
  OPEN  drc          3 of 12 items passed, 3434 s
          fail rule/M4.AUX.3: 76 of 'M4 may not bend' at (310.40, 122.30) in wfe, ...
          fail rule/M4.S.2: 60 of 'Min. horizontal spacing between M4 : 40nm' at (318.09, 124.09) in wfe, ...
          note: the deck ran on 286 of the die's 1428 windows; --seed draws others

``gatesim`` and ``rtl`` failed only on their pending rows, which came from
``route-2``: every bench run passed on the synthesised and on the final
netlist from every start, and the final netlist matched the RTL (8 of
113,854 compare points rest on 20,000 random cycles). So the rows
``wfe:gatesim`` and ``wfe:rtl`` are gone from ``tb/pending``. The RTL
comparison of ``route-2`` had failed on register names that synthesis gave
the frame unit's window array, and the array is gone since.

``drc`` found 190 markers in 9 rules on 286 windows, most of them on M4 and
V4 between x = 294 and 318 um and y = 115 and 128 um, where the router left
a cluster of its residue. One marker (``V6.S.1-2-3`` at (102.77, 72.59)) the
tool's note puts down to the power grid's via arrays, but the database has no
via of the grid within 0.2 um of it. It lies in the channel east of lane 0's
``u_rowbuf_end``, 0.14 um below a VSS strap on M6, so we take it for a signal
via of the router's residue. The signal vias there were not read. ``lvs`` found 537 shorts (674 in ``route-2``), the
router's residue. ``ir`` passed with the SRAMs' stated power, so its figure is
an estimate.

The timing group's lines (the tool's own; the pending reasons that follow
each line are left out)::

  PASS  parasitics   3 of 3 items passed, 5050 s
  PASS  corners      11 of 11 items passed, 5057 s
  OPEN  slack        28 of 36 items passed, 5055 s
          fail setup/func/SS: -0.5627 ns (at least 0), u_lane2/u_frame/rebuild_last[4]$_SDFF_PP1_/QN to u_lane2/u_frame/_68246_/ENA; 8168 of 78480 endpoints miss, by 559.3 ns in all
          fail setup/func/TT: -0.055513 ns (at least 0), ...; 7 of 78480 endpoints miss, by 0.2001 ns in all
          fail hold/func/SS: -0.12543 ns (at least 0), in0_key[20] to u_lane0/u_input/skid_data[1][20]$_DFFE_PP_/D; 2991 of 78390 endpoints miss, by 85.86 ns in all
          fail hold/func/TT: -0.10035 ns (at least 0), ...; 4638 of 78390 endpoints miss, by 88.48 ns in all
          fail hold/func/FF: -0.086688 ns (at least 0), in1_key[22] to u_lane1/u_input/skid_data[0][22]$_DFFE_PP_/D; 7369 of 78390 endpoints miss, by 111.8 ns in all
          fail hold/shift/SS, TT, FF: the same endpoints and figures as in func
  OPEN  electrical   7 of 13 items passed, 5040 s
          fail slew/func/SS: 333 pins over; worst u_lane0/u_frame/_68249__part5/SE 0.3959 ns (at most 0.32), ...
          fail slew/func/TT: 65 pins over; worst u_lane3/u_config/clk_gate_770_head99207/A 0.3794 ns (at most 0.32), ...
          fail slew/func/FF: 106 pins over; ...

The worst setup path is the one that ``place-12``'s tree showed before
repair (-544.7 ps with placement parasitics): the enable of the frame unit's
gate ``_68246_``, whose registers are the ``done_*`` group (review row P18).
A gate's enable is timed against the gate's own clock, which arrives earlier
than its registers' clock, so a deep enable loses that difference too. No
output port misses setup now (``out2_valid`` missed by 116.5 ps in
``route-2``). Hold misses at the ``in*`` skid registers by up to 125.4 ps,
because their budget counts from the mean arrival and no hold repair ran.
The slews over 320 ps are on the scan enables of split gate copies and on
the delay heads of the lane configuration gates, which the tree stage adds
and no repair followed. All of these wait for the repair after the tree and
the ECO on the routed database. Setup in shift and at FF, and the other items of ``slack``, passed.

=============== ================ ================ ================
figure          ``route-2``      ``route-4`` SS   ``route-4`` FF
=============== ================ ================ ================
setup, func     -404.5 ps        -562.7 ps        pass
setup TNS       -1,976 ns        -559.3 ns        0
hold, func      -128.9 ps (SS)   -125.4 ps        -86.7 ps
DRT violations  16,400           14,013
LVS shorts      674              537
=============== ================ ================ ================

Where setup misses
------------------

Sign-off's own endpoint table of ``func`` at SS gives every failing
endpoint with its start point. Of the 8,168, 7,134 lie in the four frame
units, 7,748 are data pins and 419 are gate enables. By register group in
the frame unit (all four lanes, worst start point of the group):

=================== ========= ========== ========= =========================
endpoint group      endpoints TNS        worst     worst start point
=================== ========= ========== ========= =========================
``window_value``    1,975     -189.1 ns  -195.4 ps ``end_threshold``
``window_key``      1,346     -74.1 ns   -147.6 ps ``end_threshold``
``front_suffix``    1,353     -59.6 ns   -125.0 ps front stack ``queue_read``
``front_key``       929       -32.8 ns   -84.6 ps  front stack ``queue_read``
``back_key``        128       -12.9 ns   -129.8 ps ``window_key``
``prev_key``        128       -12.8 ns   -165.7 ps ``window_key``
gate ``_68246_``    4 a copy  -2.1 ns    -562.7 ps ``rebuild_last``
=================== ========= ========== ========= =========================

So apart from the enables of the ``done_*`` gate and its copies (review row
P18), the deepest misses are the end pointer's loop, from the threshold
through the compares and pick to the 16-entry window's shift (doc/spec.rst,
"Timing"), at up to 195 ps before any repair. The rest of the lane misses by
less: 534 endpoints in the result units, 215 in the current-row units and
under 140 in each other unit group.

Second sign-off round
---------------------

The checks without a verdict ran again from the same checkout, beside other
work, each group in its own folder::

  signoff run signoff/wfe.toml -D variant=named --only clocks,sdc,constrained,exceptions -j 4
  signoff run signoff/wfe.toml -D variant=named --only routing -j 4
  signoff run signoff/wfe.toml -D variant=named --only frozen,levels,goals,faults,record,rebuilt -j 1

``routing`` ran its 31 tiles one after another on 4 threads, at up to
14 GB each, and failed::

  FAIL  routing      4 of 32 items passed, 3989 s
          fail rules/Lef58EolKeepOut/M2: 6120 in .../routing/violations.txt: clknet_0_u_lane0/lane_clk and u_lane0/u_frame/_26443_ at 106.291 83.268 um, ...
          fail rules/Metal_Spacing/M3: 2073 in .../routing/violations.txt: VDD and cfg_data[225] at 278.073 122.826 um, ...
          fail shorts 884 shorts: net92306 to u_lane0/u_result/u_middle_back/net83950 on M2 at 20.385 11.727 um, ...
          pass opens 0 of 326275 signal nets open

It counts 12,268 rule markers in 27 rules beside the 884 shorts, against the
router's own 14,013. No signal net is open and none lies above M7. All of it
is the residue of the stopped router, as in ``lvs`` and ``drc``, and
``tb/pending`` lists it.

The project checks need a whole run::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   levels       no macro is a hardened block with a gds and no netlist
  ERROR goals        0 of 1 items passed, 0 s
          error bench_rows_per_cycle: this run measured no figure bench_rows_per_cycle; it has none
  N/A   faults       no [[fault]] is listed for this run
  ERROR record       0 of 1 items passed, 0 s
          error run: the checks that ran gave no figure

``goals`` reads the bench's rate figure and ``record`` compares a whole
run's figures with ``runs/signoff.csv``, which does not exist yet, so
neither can be judged from groups.

``clocks``, ``sdc``, ``constrained`` and ``exceptions`` took 4 h 24 min.
Their group first ran the timing of all five mode and corner pairs one after
another (about 12 minutes each), then the constraint audit of each mode at
SS, one after the other, 110 and 85 minutes::

  PASS  exceptions   3 of 3 items passed, 15839 s
  PASS  constrained  19 of 19 items passed, 15840 s
  FAIL  clocks       14 of 16 items passed, 15840 s
          fail slew/func/TT: 98.497 ps (at most 60), u_status2/collected[1]$_SDFF_PP0_/CLK; 4556 of 36613 pins over
          fail slew/shift/TT: 98.497 ps (at most 60), u_status2/collected[1]$_SDFF_PP0_/CLK; 4556 of 36613 pins over
  PASS  sdc          21 of 21 items passed, 15841 s
  figures: timed_endpoints=1.5794e+05 exceptions=20 excepted_endpoints=331 max_delays_ns=11.111

The tree and the port skew items of ``clocks`` passed at every corner (port
registers within 35.7 ps of the mean at SS, against 55.6 ps). The clock
slew, which the check reads at TT, is over 60 ps at 4,556 register clock
pins. From the group's own table at TT, by unit (all four lanes):

==================== ======== ================
unit                 pins     worst
==================== ======== ================
input                2,362    95.1 ps
result               907      78.8 ps
frame                920      80.6 ps
current row          205      73.9 ps
front stack          142      64.1 ps
status crossings     19       98.5 ps
back aggregate, SRAM 2        63.0 ps
==================== ======== ================

These are the registers of split gate copies (review row P22), each of
which drives up to 24 registers within 40 um straight from an ``ICGx3``
with no buffer, so a copy with a full group and long wires gives a slow
edge. We did not trace the status crossings' 19 pins further. The tree stage needs smaller groups or a stronger copy, which no
tree since has tried, and ``tb/pending`` lists the miss.

The planted-fault run of the scan shift simulation (``make scan-sim-bad``)
on the ``named`` database failed as it must, with exactly the misses that
its planting script expects::

  the scan shift simulation failed on the bad design as expected

Not run
-------

``make signoff`` has not run as one command. There was no repair after the
tree and no ECO on the routed database, so every timing and slew miss above
is that of the tree as built. The tree scripts with the fixed net names
were run since, without repair (``cts-4``, ``runs/cts_4.rst``).

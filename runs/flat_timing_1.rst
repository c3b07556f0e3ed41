Flat timing in OpenSTA, release-4 read again (run flat-timing-1)
================================================================

``make flat-timing`` times both levels as one design: the top's routed
netlist and SPEF, and the lane's, read at each of the four lane instances.
Release-4's flat run (``own-checks-4``) read hold -17.0 ps at FF in func, from
``scan_in[4]`` into ``u_lane2/u_frame.load_slot[2]``, where the top's
sign-off over the lane's timing model read +107.9 ps on the same path.

The cause
---------

The flat run then ran in OpenROAD with ``link_design -hier``. In a session of
our own on the same files, ``report_net`` gave the top's net to the lane pin
(``net1076``, driven by ``wire1077``) 0.000 fF of wire, where the top's SPEF
holds 40.5 fF on it, and ``report_parasitic_annotation`` listed 2,217
unannotated drivers, among them every lane output buffer and the top's
drivers of lane inputs. Each such net was timed with its pin capacitance
alone::

  OpenROAD, hierarchical link (own-checks-4)
       0.4    3.8   11.4  392.3 v wire1077/Y (BUFx12f_ASAP7_75t_R)
  top's sign-off, lane as a macro (top-10)
      41.16   7.44   13.44  398.82 v wire1077/Y (BUFx12f_ASAP7_75t_R)
             348.94  105.22  504.03 v u_lane2/scan_in[0] (wfe_lane)

A join of the two levels' nets into one SPEF, read after both files, changed
nothing there. OpenSTA's own network, read with the same files and
``read_spef -path`` for each lane, annotates every driver that has a load.

The change
----------

``scripts/flat_timing.tcl`` now checks the settings in the flow's session
and starts ``scripts/flat_timing_sta.tcl`` in ``sta`` with the corner's
libraries, the lane's timing model left out (it would stand in for the
lane's netlist). The run fails unless every driver with a load is
annotated with all of its loads, and it now also holds every pin to the slew
limits (the kit's 320 ps and the constraints'). ``make flat-timing-bad``
plants a lane SPEF without the net of ``scan_in[0]``, and the run fails on
it: four drivers, the one in front of each lane, lack a load.

Release-4 read again
--------------------

Base outline (``top-10`` over ``lane-7``), at ``1cca0be``, from release-4's
sign-off folders; 1,417 drivers without loads (the tree's dummy loads and
macro outputs that drive nothing) are passed over::

  mode   corner  check  all      top to lane  lane to top
  func   SS      setup  -30.6    +46.5        +17.9
  func   SS      hold   +3.2     +66.8        +94.4
  func   FF      hold   +1.0     +10.9        +39.4
  shift  SS      setup  +4131.3  +4602.2      +4679.5
  shift  SS      hold   +50.0    +50.0        +127.9
  shift  FF      hold   +7.7     +7.7         +45.3

The setup miss is the lane's own (``wfe_lane:slack``), the hold figures pass.
Slew fails in all four runs: 87 pins at SS, 15 at FF. At SS 72 of them are
the lane's own net of 18 loads (``wfe_lane:electrical``, 326.1 ps in each
copy); the other 15 are at the top's chain outputs and at lane inputs that
the top drives over long wires::

  Pin                                    Limit    Slew   Slack
  scan_out[1]                           320.00 1615.48 -1295.48 (VIOLATED)
  scan_out[2]                           320.00 1305.70 -985.70 (VIOLATED)
  scan_out[0]                           320.00 1139.90 -819.90 (VIOLATED)
  scan_out[5]                           320.00 1057.67 -737.67 (VIOLATED)
  scan_out[4]                           320.00  943.22 -623.22 (VIOLATED)
  u_lane3/hold20791/A                   320.00  795.26 -475.26 (VIOLATED)
  u_lane1/hold20473/A                   320.00  702.96 -382.96 (VIOLATED)
  u_lane2/hold20791/A                   320.00  643.27 -323.27 (VIOLATED)
  u_lane2/scan_in_1_buffer/A            320.00  561.42 -241.42 (VIOLATED)
  scan_out[3]                           320.00  544.07 -224.07 (VIOLATED)

Sign-off did not see them: the top's ports and the lane model's pins carry no
slew limit, and the top's constraints set none, so neither repair nor the
check ``electrical`` looked there. The top's constraints now set the kit's
320 ps on the design (``flow/constraints/func.sdc``, ``shift.sdc``), from the
commit ``7060e42`` on.

Top over the released lane, top-9
=================================

The base outline was laid out again over lane-6's views (release-3) to try
three changes of the top's flow before the next release: M9 straps at a
10.8 um pitch instead of 21.6 um, the tail's trial delay buffer taken out
when it overshoots, and the ECO's second slew repair at a 20% margin. The
run used a checkout whose floorplan stage ran at ``8eac839`` and whose tree
and ECO stages ran at ``cf7e286`` (the tree's hook was mended at
``da17b85``, see below). Each stage's inputs then had the content they have
at ``cf7e286``. The lane was not laid out again.

The drop
--------

In release-3 the top's grid read 1.028% on VDD at the lanes' centres. Most
of the current crossed the M8 straps sideways to the nearest M9 strap,
which lay up to 10.8 um away (3.2 mA in single M8 segments). With M9 every
10.8 um the distance halves, and sign-off's drop check on the ECO's
database reads::

  pass drop/VSS 0.24757 % (at most 1), 1.73 mV at clk_tail_51460 (44.496, 143.1)
  pass drop/VDD 0.23457 % (at most 1), 1.64 mV at clk_tail_51460 (44.496, 142.83)

The supply now has 70 pin shapes a net on M9 instead of 35. The figures
rest on the SRAMs' typical-only views and are estimates.

The tail
--------

The first trial failed in the tree stage: the hook looked for the buffer
under the name it had passed to ``insert_buffer``, which the command had
changed (``FLW-0214 delay buffer clk_tail_delay_0 not found``). The branch
now keeps the names that the command returns. The tree stage then read::

  [INFO FLW-0216] clk_tail: trial buffer removed, 52.7 ps past the target
  [INFO FLW-0212] clk_tail: 131 registers, 713.3 ps before, 0 delay buffers, 713.3 ps after, target 733.6 ps

``make clock-offset`` on the ECO's database reads -5.5 ps at SS and 9.5 ps
at FF (bound 55.6 ps), against 56.1 and 35.6 ps in release-3. With the top's
registers earlier, hold at the lanes' ``out_ready`` pins read -9.9 to
-16.5 ps before the ECO's feed delays, which added 12 buffers (6 in
release-3) and left +43.8 to +50.3 ps.

Slew and timing
---------------

============================ ========================= =========================
item                         release-3 (top-8)         top-9
============================ ========================= =========================
slew at SS, worst pin        333.8 ps (fail)           278.3 ps
drop, VDD and VSS            1.028%, 0.491%            0.235%, 0.248%
setup at SS                  +129.2 ps                 +128.1 ps
hold (worst)                 +23.4 ps                  +24.0 ps
clock slew at TT             23.5 ps                   25.9 ps
top registers against lane   56.1 ps SS, 35.6 ps FF    -5.5 ps SS, 9.5 ps FF
============================ ========================= =========================

Only the ``ir``, ``electrical``, ``slack`` and ``clocks`` checks of sign-off
ran, with ``--only``. The ``ir`` and ``electrical`` checks failed only on
their pending rows, which no longer had a miss under them. DRC, LVS, the cut
outline and flat timing were not run.

Compass-WFE integration notes
=============================

Compass-WFE sits in each query pipeline between the sort engine to the north
and the result writer to the south, as one hard block of 5:1 outline. Rows
enter on the north edge over their own lane, results leave on the south edge
under their own lane, and the clocks, resets and APB enter at the west end.
Inside, the block is built in two levels: one lane layout, hardened as
``wfe_lane``, placed four times by the top beside its own logic at the west
end. It integrates as one hard block all the same. The behaviour at the ports
and registers is in the Compass-WFE interface document, and the timing of
configuration and resets in the Compass-WFE specification.

Ports and edges
---------------

========= ====== ==============================================================
edge      pins   ports
========= ====== ==============================================================
north     368    ``in0_*`` to ``in3_*``, lane 0 at the west, 92 a lane
south     456    ``out0_*`` to ``out3_*``, lane 0 at the west, 114 a lane,
                 spread over the lane's three channels
west      86     ``clk``, ``rst_n``, ``pclk``, ``presetn``, APB, ``irq``
east      20     ``scan_en``, ``test_mode``, ``scan_in[8:0]``,
                 ``scan_out[8:0]``
========= ====== ==============================================================

That makes 930 pins. A lane's north pins are its 90 bits of row plus valid and
ready, and its south pins its 112 bits of result plus valid and ready. Pins
keep lane order west to east and bit order within a bus, at a fixed pitch per
edge, and the pin file lists their coordinates. Each pin is 0.24 um long and
lies inside the die with its outer end on the edge, so the pin file gives
centres 0.12 um inside the die line (north pins at y = 152.70 um on the
base outline of 764.1 by 152.82 um).

Every port is timed as driven by a ``BUFx4_ASAP7_75t_L`` and loaded with
5 fF, and the constraints hold every pin, the ports among them, to the kit's
320 ps of slew. Budgets count from the mean clock arrival at the block's port
registers.
In ``func`` they are:

==================================== ========== ==================================
ports                                clock      outside, inputs and outputs alike
==================================== ========== ==================================
``in*``                              ``clk``    400 ps
``out*``                             ``clk``    450 ps
APB and ``irq``                      ``pclk``   5.0 ns
``scan_in[7:0]``, ``scan_out[7:0]``  ``clk``    100 ps
``scan_in[8]``, ``scan_out[8]``      ``pclk``   100 ps
==================================== ========== ==================================

The scan ports carry nothing in ``func``, but the chain ends are ordinary
registers, so they keep a nominal 100 ps outside. In ``shift`` every port has
5.0 ns of the 10 ns period.

``inK_ready`` and ``outK_valid`` come from registers, so the neighbours can
register them in turn. ``inK_valid`` must not wait for ``inK_ready``.

Clocks and resets
-----------------

================ ========= ========= ==========================================
clock            ``func``  ``shift`` sinks
================ ========= ========= ==========================================
``clk``          1.111 ns  10 ns     every lane register and macro, the
                                     west-end core logic
``pclk``         10 ns     10 ns     APB register file and its side of the
                                     crossings
================ ========= ========= ==========================================

The two clocks are asynchronous to each other in ``func``, and the block
crosses between them itself. Inside the block the ``clk`` tree reaches the
registers of both levels about 676 ps at SS and about 383 ps at FF after the ``clk`` pin, on their
mean, as the flat timing run of ``release-2`` measures it (``top-7`` over
``lane-5``): the top's tree to the four lane pins, which it reaches within
14 ps of each other at SS, followed by each lane's own tree. The port budgets
count from that mean arrival, so the neighbours' clocks must arrive that much
after the block's ``clk`` pin for the budgets above to hold. Both clocks must run while
either reset is asserted, because each reset is synchronised on its own
clock.

Each reset must be low across at least 4 rising edges of its own clock, alone
or together with the other in any order. At power-up both resets must be
asserted, and ``rst_n`` must stay low until ``presetn`` has been low across 3
``pclk`` edges and 2 more ``clk`` edges have passed. Holding ``rst_n`` until
``presetn`` has been low across 4 ``pclk`` edges meets this at the functional
clocks. After a reset the ports change only on clock edges. ``pready`` drops
after the second ``pclk`` edge after ``presetn`` falls. ``inK_ready`` and
``outK_valid`` drop after the third ``clk`` edge after ``rst_n`` falls, one
edge later than the west end's level, because each lane registers the reset
at its own pin. Both come back after the port rises, ``inK_ready`` only once
the lane holds a configuration.

Configuration
-------------

The block powers up with a running SUM (UNBOUNDED PRECEDING to CURRENT ROW)
and LAG 0. To load a new set:

1. Write START_MODE, START_OFFSET, END_MODE, END_OFFSET and FUNCTION. These
   are staging registers, and the lanes see none of them yet.
2. Write 1 to CONTROL. The access waits with ``pready`` low if a send is
   still in flight.
3. Poll CONTROL until bit 0 reads 0.

When bit 0 reads 0 again, the core has taken the set, and every lane holds it
unless that lane's other slot is still used by partitions in flight. The
acknowledge needs at least one ``pclk`` period, 10 ns, to come back, while the
set needs at most 6 ``clk`` cycles, 6.7 ns, to pass the lane hops. Each
partition uses the set that its lane held when its first row was accepted, so
software that needs a clean switch holds the next partition back until bit 0
reads 0. A COMMIT during traffic is safe: every partition uses one set as a
whole, and rows already in the lane keep theirs.

A reset of either side alone restores agreement by itself. After ``rst_n``
the core asks for the committed set again, and after ``presetn`` the register
file sends its reset values, so software must commit its set again after an
APB reset.

Interrupt
---------

``irq`` is a level on ``pclk``, high while any bit of EVENT is set with its
IRQ_ENABLE bit. It is registered and follows EVENT one ``pclk`` cycle later.
EVENT has one sticky bit per lane for wide frames, index errors and SUM
overflow. Software clears a bit by writing 1 to it, and an event in the cycle
of the clear keeps the bit set. STATUS gives each lane's busy and holds-a-set
levels.

Row indices
-----------

The lanes do not store a row's index. Within a partition the sort engine must
send consecutive indices: row ``j`` of a partition carries the first row's
index plus ``j``, modulo 2^24. Each result carries the index that the lane
expects from this rule, so after a break in the sequence every result of the
partition keeps the expected index rather than the row's own. The lane flags
every row whose index is not the first row's index plus its position, so after
a jump every later row of the partition carries the index-error flag. Each
such result sets the lane's EVENT bit, which software can take as an
interrupt.

Supply
------

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS, 0.77 V at FF)
and VSS, brought in on M9. The M9
straps run north to south, 1.6 um wide at a 10.8 um pitch. Below them the
top's M8 straps run east to west, 1.6 um wide at a 10.8 um pitch from the
south core edge, and feed each lane's M7 supply pins through their vias. The
block's 3% of static drop is shared as 1% in the top's grid and 2% inside each
lane, and the lane's drop run is fed at the same vias (0.68% on VDD and 0.77%
on VSS of the lane's 2% in ``lane-signoff-6``, an estimate, since the SRAMs'
power is the nominal figure of the limits). The top's own grid reads 0.90% on
VDD and 0.30% on VSS in ``top-13`` and ``cut-6``, also an estimate.

Scan
----

The block has full scan in nine chains, inserted and stitched in the layout.
Chains 2K and 2K+1 run through lane K alone, on ``clk``. Chain 0 first takes
the top's own ``clk`` registers and then enters lane 0's first chain through a
lockup latch, which holds the last top bit through the high phase of the
clock, so the hop keeps its hold whichever of the two levels is clocked
first. Chain 8 holds the ``pclk`` registers. Every chain enters at its
``scan_in`` and leaves at its ``scan_out`` on the east edge.

======= ========= ============================================== ==========
chain   clock     flops in shift order                           length
======= ========= ============================================== ==========
0       ``clk``   the top's 130 ``clk`` flops, the lockup latch, 4,392
                  lane 0's first chain
1       ``clk``   lane 0's second chain                          4,263
2 to 7  ``clk``   lanes 1 to 3, two chains each                  4,262 (even
                                                                 chains),
                                                                 4,263 (odd)
8       ``pclk``  the top's 343 ``pclk`` flops                   343
======= ========= ============================================== ==========

The lengths count scan flops, as the layout of release-8 stitched them, so a
pattern appears at ``scan_out`` after that many shift edges. The scan flops
(``SDFHx1``) have only an inverted output, so a chain of odd length returns
the pattern inverted and one of even length returns it as it went in (run
``own-checks-8``, ``make scan-sim``).

=========== =========== ============= ========================================
mode        ``scan_en`` ``test_mode`` clocks
=========== =========== ============= ========================================
``func``    0           0             ``clk`` 900 MHz, ``pclk`` 100 MHz
``shift``   1           1             both at 100 MHz
=========== =========== ============= ========================================

In ``shift`` every clock gate is open and ``test_mode`` bypasses the reset
synchronisers, so ``rst_n`` and ``presetn`` act on the registers directly.
``scan_en`` and ``test_mode`` may change only while the clocks are stopped.
The tester must hold both resets inactive (high) during shift, because the
bypass would otherwise reach ``inK_ready``, ``outK_valid`` and ``pready``
within
one shift cycle; the shift constraints assume it.

Hand-off views
--------------

``make views`` writes the hand-off set of each outline from the final database
of its timing ECO, into ``build/views/base`` and (with ``WFE_OUTLINE=cut``)
``build/views/cut``. The lane's own views, which the top reads, are in
``build/views/wfe_lane``.

==================================== =========================================
file                                 contents
==================================== =========================================
``wfe.gds``                          the flow's GDS, with the lane's merged in
``wfe.lef``                          abstract, with the occupied routing layers
                                     blocked
``wfe.v``                            netlist without power pins, taps, fill and
                                     decap, for timing and simulation
``wfe_pg.v``                         netlist with power pins and every cell, for
                                     LVS
``wfe_slow.spef``,                   parasitics extracted with the platform's
``wfe_fast.spef``                    rules
``wfe_slow.lib``, ``wfe_fast.lib``   timing models of the functional mode at SS
                                     and FF
``wfe_func.sdc``, ``wfe_shift.sdc``  the constraints of each mode
``wfe_model.sdc``                    the functional constraints without
                                     ``set_driving_cell``, read by the models
``wfe.pins``                         the pin file of the outline
==================================== =========================================

Each timing model is written in a session of its own that holds only its
corner's libraries, because with both corners loaded the fast model was given
the slow corner's clock-to-output. The models read the constraints without the
driving cell, since ``write_timing_model`` would otherwise add the clock
port's driver to every arc. The scan controls are held at 0, as in ``func``,
so the models carry no arcs on ``scan_en`` and ``test_mode``, and no model of
scan shift is written. The models contain the 5% on-chip variation of the
constraints and the macros' 10%, and their figures rest on the typical-only
SRAM views, so they are estimates. The handed-off SDC sources the sign-off
tool's port-budget procedures (``/opt/signoff/sdc.tcl``), so it is not
self-contained.

Both view sets were written by ``make signoff`` from the ECO databases of
``top-13`` and ``cut-6``, over the views of ``lane-8`` (run record
``release_5``): twelve files for each outline. Neither outline is
signed off, and the README lists what is open.

Two outlines
------------

The sort engine may take a strip of 3% of the block's height off the north
edge, so the block comes in two outlines from the same synthesised netlists.
The base outline is 764.1 by 152.82 um, and the cut outline lowers the north
edge by 4.59 um (17 rows, at least 3% of 152.82 um) to 148.23 um. The four lanes, the lane GDS, the west strip and
every south, west and east pin keep their exact coordinates. The north pins
move down with the edge (centres at y = 148.11 um) and keep their order, x
offsets and layer. In the cut the top's cells may move, resize or gain
buffers, and its chains follow the base's order. The north channel above the
lanes is 8.1 um deep in the base and 3.51 um in the cut, and carries the top's
clock spine and status wires in both.

In ``top-10`` and ``cut-5``, ``make compare-outlines`` found the 368 north pins
lowered by exactly 4.590 um and the 456 south, 86 west and 20 east pins
unchanged, with a worst difference of 0.000 um on each edge. The cells and
macros of both levels fill 55.1% of the base core and 56.9% of the cut's,
against a limit of 56%, so the cut is over it. The top's own registers land
13.6 ps (SS) and 29.0 ps (FF) after the lanes' registers in the base, and
31.4 ps and 44.5 ps in the cut, within the bound of 55.6 ps, by ``make
clock-offset``, which estimates the clock wires from placement.

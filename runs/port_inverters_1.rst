Port inverters outside the frame unit
=====================================

ASAP7's scan-ready flip-flop in this flow (``DFFHQNx1``) has only an inverted
output. A register read by logic costs nothing extra, because synthesis folds
the inversion into that logic. A register that drives a unit's port takes an
inverter per bit, because every module keeps its boundary and the reader sits
on the other side. The frame unit and the input's boundary queue already hold
such registers inverted and invert them back in the RTL. In this run we did
the same for the other units of the lane, where it saves cells.

Cause
-----

We counted, in the flow's lane synthesis of ``e9d742e``, the port bits that an
inverter drives straight from a flip-flop's ``QN``. The script is not in the
repository.

==================== ========= ======================================================
unit                 port bits registers
==================== ========= ======================================================
configuration copy   236       both slots (156), the hop register (78), two state bits
current row          198       the row record (46 configuration, 34 and 33 thresholds,
                               32 value, 12 number, 12 first row, 11 floor, 18 others)
back aggregate       112       back value (56), middle value (56)
input                99        pair register (64), valid bits (16), slot bits (16), 3 others
front stack          11        head row counter
result               4         ``out_valid`` and three status events
frame                1         ``front_ce``
==================== ========= ======================================================

No inverter of this kind in these units drove a large fan-out inside its unit.
The largest was ``total_clear`` of the back aggregate with 10 loads.

Measurement
-----------

Each unit was synthesised alone with the flow's settings, as in run
input-size-1 (ORFS ``do-yosys-canonicalize do-yosys``, ``flow/config.mk``, the
Makefile's list of cells not to use, ``DESIGN_NAME`` set to the module, about
20 s a run). The back aggregate and the front stack count with their operator
instances. This measure repeats exactly, and renaming a register left the
input at 3,161 cells and the front stack at 4,369. The lane synthesis moves
units whose RTL did not change by a few hundred cells, so the commits give the
unit figures and the lane synthesis gives the sum at the end.

Changes
-------

Every register kept its width and the cycles in which it is written, and
only the stored polarity changed. Reset values are inverted with it, which concerns only the input's
free bits (all set at reset).

======= ============================================= =============== ====== ====== ======
commit  change                                        unit            before after  saved
======= ============================================= =============== ====== ====== ======
b13f555 both configuration slots inverted             configuration   494    338    156
5a38e65 row record inverted, the floor kept upright   current row     3,279  3,094  185
c0eab38 middle value inverted                         back aggregate  3,676  3,620  56
da017d8 back value inverted                           back aggregate  3,620  3,552  68
6135153 head row counter inverted                     front stack     4,369  4,361  8
5f81cf0 free bits in place of the valid bits          input           3,161  3,109  52
82afa29 word row counter inverted                     front stack     4,361  4,353  8
======= ============================================= =============== ====== ====== ======

Together the units alone lost 533 cells a lane. No flip-flop was added or
removed. The back value is the only change on a one-cycle loop. Its flip-flops
now give the accumulator the true value without an inverter, and the cells
that write the register are of the same kinds and number as before. The other
registers are end points of paths that the plan's loops do not contain.

The current row's record behaves unevenly, because the threshold adders take
the inversion at their outputs. With every field inverted the unit gave
3,164 cells, with the floor upright 3,094, and with only the thresholds
inverted 3,297. We kept the floor upright.

``flow/synth.tcl`` lists the registers that keep their enable muxes when
``WFE_UNGATE_DEEP_ENABLES`` is set. It now names ``row_first_inverted``,
``row_config_inverted`` and ``word_row_inverted`` for the three renamed
registers. The setting is off in the flow, so this run did not exercise it.

The lane synthesis
------------------

The flow's lane synthesis (``make .../lane/1_2_yosys.v``) of ``82afa29``
against that of ``e9d742e``, from the design hierarchy of its report::

    52506 1.42E+04 wfe_lane                                    (e9d742e)
    51485 1.42E+04 wfe_lane                                    (82afa29)
     8397 2.45E+03   DFFHQNx1_ASAP7_75t_L                      (both)
   Chip area for top module '\wfe_lane': 14213.814580           (e9d742e)
   Chip area for top module '\wfe_lane': 14153.409640           (82afa29)

========================= ========= ========= =======
unit (own cells)          e9d742e   82afa29   change
========================= ========= ========= =======
configuration copy        494       338       -156
current row               3,388     3,159     -229
back aggregate            985       887       -98
front stack               2,374     2,357     -17
input                     3,397     3,309     -88
frame (RTL unchanged)     24,727    24,512    -215
result (RTL unchanged)    5,264     5,046     -218
lane                      52,506    51,485    -1,021
========================= ========= ========= =======

The operator instances came out the same in both. The five changed units lost
588 cells (585 without buffers and ties). The frame and result units lost 433
more with RTL that did not change, the mapping spread that run input-size-1
describes, and we do not count it as a saving. The lane's inverters went
from 4,596 to 3,798.

The flow's synthesis of the whole design at ``82afa29`` (``make synth``, with
the top built first on its own, because the parallel make let ORFS's two
steps for the top race) and sign-off's ``size`` check on it gave::

  fail cells: 1.8452e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
  figures: synth_cells=2.0773e+05

============================= ========= =========
figure                        1b527ad   82afa29
============================= ========= =========
logic cells (sign-off size)   188,603   184,523
cells with buffers and ties   211,811   207,727
flip-flops                    34,061    34,061
============================= ========= =========

The first column is run size-2, whose RTL ``e9d742e`` keeps. The block lost
4,080 cells, four times the lane's 1,020. Only about 2,340 of
them come from the changed units, and the rest is the spread in the frame and
result units, which the next synthesis can take back. The block is still
about 34,500 cells over the limit of 150,000.

Timing, unwired
---------------

OpenSTA read each unit's module from the two lane netlists with the SS NLDM
libraries of the three Vt flavours, an ideal 1,111 ps clock, 30 ps of setup
uncertainty, a 5% late derate, no wires and ports at zero delay. Slack in ps:

============================================ ========= =========
path                                         e9d742e   82afa29
============================================ ========= =========
back accumulator loop (back value to itself) +501.9    +561.7
back aggregate, worst register path          +407.0    +403.0
current row, worst register path             +78.9     +82.1
input, worst register path                   +510.6    +516.6
input, boundary queue registers to their own +682.5    +697.8
front stack, worst register path             +324.5    +336.1
front stack, suffix loop                     +506.4    +507.8
configuration copy, worst register path      +927.2    +924.2
============================================ ========= =========

The current row's worst path, from ``part_index`` through the configuration
select and an adder to a threshold bit, is the tight one. Synthesised alone
the unit gave it +61.8 ps at ``e9d742e`` and +38.2 ps at ``82afa29``, with
no added cell on the path, so the two mappings differ by about 25 ps in either
direction. A placed design will have to show where it lands.

Tried and dropped
-----------------

Each of these was measured on its unit alone.

- The input's pair register inverted: from 3,161 to 3,323 cells. The head of the
  skid buffer also feeds the upper half of the write data true, so the
  inverted copy took inverters of its own, and the unit's mapping grew.
- The input's slot bits inverted: from 3,161 to 3,196 cells. Each bit is a register of its
  own with its enable mux, so the inversion moved into the mux.
- The current row's read counter inverted: from 3,094 to 3,133 cells.
- The result's three status events inverted: from 12,202 to 12,210 cells
  with its operators.
- The front stack's odd-row value, which feeds its operator instance,
  inverted: from 4,361 to 4,360 cells. The inverters only moved to its input.
- The front stack's keys held inverted in the pair stage and upright in the
  write queue, read through an inverting select: from 4,353 to 4,412 cells.
  The select took the inverters back.
- The configuration hop was not tried. Its data comes straight from the lane
  before it, so an inverted hop register would take the same 78 inverters at
  its input.

Bench, coverage and mutants
---------------------------

The bench (``signoff run signoff/wfe.toml --only lock,design,bench -j 2``) ran
on every commit that changed the RTL and on the branch head, in a separate
checkout of the branch. Every run log gave the
same rates, row counts and cycle counts as ``e9d742e``, line for line. Fifteen
of 16 items passed, and ``rate_misses`` failed as listed, with 0.826, 0.936,
1.249 and 1.128 rows per cycle (2.484 and 2.458 for the 448/56 pattern). The
workload gave 3.633 rows per cycle throughout.

Coverage and mutants ran on the copy of ``82afa29`` that CI makes without
``rate_misses`` (``--only design,bench,coverage,mutants``, two jobs instead of
CI's four). Coverage gave 100% of lines (1,291 of 1,291) and 99.82% of
branches (564 of 565, the missed one in the reset synchroniser). The mutant
check caught 29 of 30 mutants (1 other proved equivalent) and 20 of 20 in the
control group. The survivor lies in the frame stage. Of the 12 mutants that
fell in the units of this run, one sat on a new inversion
(``row_first_inverted``), and the bench caught all of them::

    PASS  bench        15 of 15 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 231 s
    PASS  mutants      2 of 2 items passed, 919 s

The four-state reset check (``scripts/reset_x_check.sh``) passed on
``82afa29`` and failed, as it must, with its planted fault.

What remains
------------

In the lane synthesis of ``82afa29``, 184 port bits of the lane's units
outside the frame stage still come through an inverter. The configuration hop
(77) and the input's pair register (64) and slot bits (16) are explained
above. The rest are the floor (11), the row counters read at ports (7) and
single bits.

Inside the front stack, 185 more inverters follow flip-flops whose values go
to its operator instances (the suffix 41, the pair aggregate 33 and the
odd-row value 32) or on to the next register (the keys of the two read words,
64). The first group is written at one module boundary and read at another,
so holding it inverted only moves the inverter, and only a synthesis that
merges the operators into the front stack would remove it, about 100 cells a
lane. The keys pass from the read word through the pair stage into the write
queue, which holds them inverted, and an inverter sits wherever two registers
in a row hold the same polarity (see Tried and dropped).

Not run or not checked
----------------------

- Placement and every timing run with wires or on a placed design.
- Equivalence of the old and the new RTL. The bench was the judge.
- The flow with ``WFE_UNGATE_DEEP_ENABLES`` set, which reads the renamed list.

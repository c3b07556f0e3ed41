Input and current-row unit size
===============================

The input unit (``wfe_lane_input``, ``u_input``) and the current-row reader
(``wfe_lane_current``, ``u_current``) sit between the row port and the frame
stage of every lane. In the flow's lane synthesis of ``193c08a`` they had
7,618 and 5,695 of the lane's 66,059 cells, with 1,658 and 822 flip-flops. In
this run we measured where their cells go and cut those that neither the
function nor the rate needs. Every change keeps the behaviour cycle for cycle,
and the lane's other units did not change, apart from two lines of the lane
top.

Measurement
-----------

Each module was synthesised alone with the flow's own settings (ORFS
``do-yosys-canonicalize do-yosys`` with ``flow/config.mk``, the Makefile's
list of cells not to use, ``DESIGN_NAME = wfe_lane_input`` or
``wfe_lane_current``, one thread, about 30 s a run), on a snapshot of each
commit. At ``dc5062d`` this gave 7,661 and 5,799 cells, within 2% of the
units' share of the lane synthesis. From the reports::

     7661  993.423 cells
     1658  483.473   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wfe_lane_input': 993.422880

     5799  697.347 cells
      822  239.695   DFFHQNx1_ASAP7_75t_L
   Chip area for module '\wfe_lane_current': 697.346820

We attributed the cells from the netlist in the way of run frame-size-1. From
every flip-flop we walked back from its D input, and from the enable of its
clock gate, through the combinational cells to the nearest flip-flops and
input ports, and did the same from every output port that no flip-flop drives
directly. A cell reached from one register group counts for that group, and a
cell reached from several is shared between them in equal parts. The script
is not in the repository.

Where the cells go
------------------

Input unit, at ``dc5062d`` and at the end of the run. Logic counts the group's
own cells and its part of the shared ones, with buffers. The index-error read
is the logic behind ``check_error``, which no register of the unit drives.

================================ ========== ========== ========== ==========
group                            flip-flops flip-flops logic      logic
                                 before     after      before     after
================================ ========== ========== ========== ==========
index-error bits (512)           512        512        2,085      61
index-error read                 0          0          1,096      581
boundary queue, last rows        192        192        1,068      55
boundary queue, first indices    384        384        439        42
boundary queue, first rows       192        192        218        18
boundary queue, end bits, slots  32         16         217        94
boundary queue, valid, pointers  33         28         169        118
pair register and ring write     90         66         446        339
skid buffer                      186        186        33         36
index check                      24         24         168        147
row counter and capacity         13         13         64         57
all                              1,658      1,613      6,003      1,548
================================ ========== ========== ========== ==========

Current-row reader, at ``dc5062d`` and at the end. The queue's read select
is shared between the key, the value and both thresholds, so part of it
appears under the thresholds.

================================ ========== ========== ========== ==========
group                            flip-flops flip-flops logic      logic
                                 before     after      before     after
================================ ========== ========== ========== ==========
row queue (8 x 64) and pointers  522        516        1,381      43
thresholds (2 x 34)              68         68         1,598      1,416
key and value                    64         32         782        230
partition lookup and first row   22         22         544        222
configuration                    78         46         297        244
position                         16         16         149        140
read issue                       15         17         131        133
row number, floor, error bit     36         36         88         90
other                            1          1          8          8
all                              822        754        4,977      2,525
================================ ========== ========== ========== ==========

Cause
-----

Most of the logic was per-entry write selects and binary-indexed reads. The
512 index-error bits were written at ``next_row``'s ring place, so every bit
had a decode term and its own select, and the read was a 512-way mux tree.
Each boundary queue entry's last row had three sources. The 8-row queue of
the current-row reader took either half of the read word at a write pointer
and was read at a binary pointer. The rest were registers that held state kept
elsewhere already (``pair_number``, ``written_end``, the queue count, the
end-known bits), a register that no unit reads (``row_key``) and one field
that the frame stage never keeps (the end offset in ``row_config``).

The flow keeps every module's boundary, and ASAP7 flip-flops have only an
inverted output. A register that drives a port directly therefore takes an
inverter per bit, which synthesis cannot fold into the reader's selects. The
input's boundary queue lost 768 such inverters by storing its row numbers and
indices inverted.

Changes
-------

Each change was committed alone, with its module synthesised after it. None
touches a one-cycle loop: both units only feed registers of the frame stage
and the result.

======= ========================================= ======= ========= ======= ======
commit  change                                    unit    cells     flip-   cells
                                                                    flops   saved
======= ========================================= ======= ========= ======= ======
dc5062d start                                     input   7,661     1,658
                                                  current 5,799     822
b4e4485 last row written by every row             input   6,713     1,658   948
5bd3afd index-error bits shift, no write selects  input   5,102     1,658   1,611
21f3586 ring address and written end from the     input   4,958     1,634   144
        row counter
f352c89 queue entry ``r`` mod 8, fixed halves     current 4,480     821     1,319
65f7ec5 index-error bits inverted at every step   input   4,584     1,634   374
157019d first row held from its own leaving       current 4,074     821     406
8a47564 end offset not registered                 current 4,064     789     10
cc37391 queue full from the valid bits            input   4,526     1,629   58
6947c41 queue row numbers and indices inverted    input   3,784     1,629   742
89ebfb4 index-error read, two one-hot levels      input   3,324     1,629   460
bdffefc queue head through a one-hot select       current 3,366     786     698
6827322 end known from the input's own state      input   3,161     1,613   163
d36cba0 no key register                           current 3,279     754     87
======= ========================================= ======= ========= ======= ======

The input unit went from 7,661 to 3,161 cells (59% less) and from 993.4 to
635.1 um2, the current-row reader from 5,799 to 3,279 (43% less) and from
697.3 to 479.7 um2. Without buffers and ties, which the sign-off size check
leaves aside, they went from 7,070 to 2,967 and from 5,351 to 3,046.

Some details that a reader of the RTL would not guess:

- The shifting index-error bits are read at ``next_row - 1 - check_row``. That
  distance stays below 512 exactly as long as the old ring place held the row,
  so the bound that the reader relies on is unchanged. Each shift step inverts
  the bit, because a plain shift through ``QN`` outputs took 512 inverters, and
  a bit at an odd distance is read inverted.
- A partition's last row is now written by every accepted row of it. The frame
  stage and the result use the field only while the end is known, and the
  last write lands no later than the end-known state. The end is known for
  every valid entry but the partition that the input is still filling, and
  for that one once ``start_pending`` is set, so the end-known bits are formed
  from ``part_valid``, ``part_current`` and ``start_pending``. A released entry
  now reads 0 where it kept its old 1, and no reader looks at a released
  entry.
- The pair register is full exactly while ``next_row`` is odd, so the ring
  address is ``next_row[8:1]`` and the written end is ``next_row`` with bit 0
  taken from ``pair_written``.
- Row ``r`` of the current-row queue sits in entry ``r`` mod 8. The queue
  holds at most 8 rows with those in flight, so two rows never share an entry,
  and the occupancy rule and read timing are those of ``dc5062d``.
- ``row_key`` went to the lane and no further. Its port and its lane wire were
  removed, the only edit outside the two units (``wfe_lane.sv``, two lines).

The lane synthesis
------------------

The flow's lane synthesis (``make .../lane/1_2_yosys.v``) of the final RTL
(``d36cba0``) gives, from the design hierarchy of its report, against the
lane synthesis of ``193c08a``, whose RTL ``dc5062d`` keeps::

    60209 1.49E+04 wfe_lane
     3268  479.186 wfe_lane_current$wfe_lane.u_current
    26660  3356.52 wfe_lane_frame$wfe_lane.u_frame
     3228  641.301 wfe_lane_input$wfe_lane.u_input
     7747 1.05E+03 wfe_lane_result$wfe_lane.u_result

================= ============================ ============================
unit              ``193c08a`` (cells / flops)  ``d36cba0`` (cells / flops)
================= ============================ ============================
input             7,618 / 1,658                3,228 / 1,613
current row       5,695 / 822                  3,268 / 754
frame (unchanged) 25,755 / 3,328               26,660 / 3,328
result            7,676 / 1,780                7,747 / 1,780
lane              66,059 / 9,105               60,209 / 8,992
================= ============================ ============================

The two units lost 6,817 cells a lane. The frame stage's RTL did not change,
yet it came out 905 cells larger, the mapping spread that runs lane-size-1 and
frame-size-1 describe. Scaled by four lanes, the two units take about 27,000
cells off the block, against its 239,183 at ``193c08a``. Without buffers
and ties, which the sign-off size check leaves aside, the units synthesised
alone give about 25,600. This is an estimate, since the whole design was not synthesised
again.

Timing, unwired
---------------

OpenSTA read each module's netlist with the SS NLDM libraries of the three Vt
flavours, an ideal 1,111 ps clock, 30 ps of setup uncertainty, a 5% late
derate and no wires. Ports had zero input and output delay, so a port path
shows only the unit's own part of a path that continues in its neighbour.

=========================================== ========== ==========
figure                                      dc5062d    final
=========================================== ========== ==========
input, worst register path                  +594.7 ps  +448.3 ps
input, ``ring_we`` at its port              402 ps     513 ps
input, ``check_error`` at its port          367 ps     592 ps
current row, worst register path            +85.9 ps   +61.8 ps
=========================================== ========== ==========

The input's worst register path at the end runs from the capacity compare to
a clock gate's enable. The capacity compare now starts from ``next_row``, whose
register drives 38 loads unbuffered in this netlist (149 ps from clock to
output), because the queue's row numbers take it without a select. Placement
will buffer that net. The index-error read now adds the 9-bit distance ahead of its selects, so the
path from the current-row reader's ``head_number`` through the input and back
to its ``row_error`` register is about 225 ps longer. Neither is a one-cycle
loop. The current-row reader's worst path was already its longest: from
``part_index`` through the next partition's first-row compare, the slot and
configuration selects and the 34-bit adder to a threshold bit. No change of
this run lies on it, so its 24 ps loss is the mapping's spread, but the path
is tight and only a placed design will show whether it closes.

Tried and dropped
-----------------

- A boundary queue of 8 entries, as the plan had it (``PARTITIONS = 8``).
  One-row partitions fell from 4.000 to 2.288 rows per cycle (``rates``).
  With 12 and 14 entries, whose pointers then wrap at a compare, they gave
  3.426 and 4.000. An entry lives for about 14 cycles, so 14 entries leave no margin for a stage
  added elsewhere, and two entries are worth only about 140 cells of the
  input and a little of each reader's select. We kept 16.
- A current-row queue of 4 rows. The workload fell from 3.633 to 3.226 rows
  per cycle and frames of 64 rows from 3.586 to 3.294.
- Each threshold as one adder with the inverted PRECEDING offset and a carry,
  instead of a negation and an add: +99 cells.
- The partition lookups of the current-row reader through one-hot selects:
  +51 cells on the final RTL, -82 on an earlier one.
- The current-row reader's record and the input's waiting even row stored
  inverted like the queue fields: +52 and +36 cells. Their port inverters
  went, and the mapping of the logic in front of them grew by as much.
- Any representation of the index errors that is not one bit per row in
  flight. A short list of error rows would have to stop the input when it is
  full, and a frame that waits for a later row, such as UNBOUNDED FOLLOWING
  over a partition of bad indices, would then deadlock.

Changes of a few tens of cells lie within the mapping's spread, which was
about 100 cells in these modules. The commits of that size were kept because
they remove flip-flops.

What is left
------------

The input unit now holds 1,613 flip-flops and about 1,550 logic cells: the
512 index-error bits with their read (about 640 cells), the boundary queue
(about 800 flip-flops), the skid buffer (186) and the pair register (64). The
current-row reader holds the 512-bit queue, which the rate needs, and two
34-bit threshold adders with their operand selects (about 1,400 cells). Only
changes of structure reach further:

- Boundary queue lifetime. An entry lives until the partition's last result
  only for its first index and last row. If the result took the first index
  with the partition's first row, and the frame stage kept the last row, the
  entry could be freed as the current-row reader passes the partition, and 8
  entries might hold the rate. That is about 400 flip-flops and 550 cells of
  the input a lane, with changes in three units, and the rate would have to be
  measured again.
- Flat lane synthesis. The cells that only the two units' output ports reach,
  the index-error read aside, are still about 590, mostly inverters behind
  registered outputs and the ring write data, and the same holds at every
  module boundary of the lane (see run frame-size-1).
- ``synth.tcl`` names ``part_first_index``, ``row_floor`` and ``row_config``
  among the registers whose enables are too deep for a gate. The first is now
  ``first_index_inverted``, so that list needs the new name before
  ``WFE_UNGATE_DEEP_ENABLES`` is turned on.

Bench, coverage and mutants
---------------------------

The bench (``signoff run signoff/wfe.toml --only design,bench``) ran on a
snapshot of every commit, and ``--only lock,design,bench`` ran on the branch
head. Every run printed the same rates, row counts and cycle counts as
``dc5062d``, line for line. Fifteen of 16 runs passed, and ``rate_misses``
failed as it is listed, with 0.826, 0.936, 1.249 and 1.128 rows per cycle.
The workload gave 3.633 rows per cycle throughout.

Coverage and mutants ran on the copy of the branch head that CI makes without
``rate_misses`` (``signoff ... --only design,bench,coverage,mutants``, with
three jobs instead of CI's four). Coverage gave 100% of lines (1,252 of 1,252)
and 99.82% of branches (560 of 561, the missed one in the reset
synchroniser). The mutant check caught 28 of 30 mutants (2 others proved
equivalent) and 19 of 20 in the control group. The three survivors lie in the
frame stage, which this run did not change. Four mutants fell in the two
units, and the bench caught all of them::

    PASS  coverage     3 of 3 items passed, 156 s
    PASS  bench        15 of 15 items passed, 156 s
    PASS  mutants      2 of 2 items passed, 883 s

Not run or not checked
----------------------

- The whole-design synthesis, the sign-off ``size`` check, placement and
  every timing run on a placed design.
- Equivalence of the old and the new RTL. The bench was the judge.
- The clock power of the index-error bits. All 512 now take a clock edge with
  every accepted row, where one bit did before, about 2,000 flip-flops of the
  block at full rate. Their shift paths run from flip-flop to flip-flop behind
  one gate, and their hold margin was not checked.
- The 12- and 14-entry boundary queues ran only the ``rates`` and
  ``workload`` tests.

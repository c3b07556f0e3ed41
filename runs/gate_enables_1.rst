Clock-gate enables on the tree of place-21
==========================================

After the tree of ``cts-6`` the worst setup endpoints were clock-gate
enables. A gate's clock arrives ahead of its flip-flops' clock, so its enable
has less of the cycle than their D inputs. In this run we read the stage's
final database (``4_cts.odb`` of ``cts-6``, RTL ``53cc1c2``) again with
OpenROAD through the flow's environment, traced every failing enable to its
gate's registers and to the RTL expression behind it, and changed the RTL at
each cause that allowed it. The run is ``gate-enables-1``.

Measurement
-----------

The script read the database and its SDC, then ``flow/constraints/func.sdc``
again with the tree in place (as the tree stage does), set propagated clocks
and estimated placement parasitics. It reported every ``ENA`` pin of an ICG
with negative slack at SS, and each gate's clock net loads::

  worst slack max -253.82
  tns max -130852.31
  u_lane3/u_lane_gate.u_icg/ENA (ICGx2_ASAP7_75t_L) 1515.61 1769.43 -253.82 (VIOLATED)
  u_lane0/_47786_/ENA (ICGx3_ASAP7_75t_R) 1809.25 1987.09 -177.84 (VIOLATED)

The stage's own report had -214.78 ps and -128,070.59 ns. It was taken before
the stage's last detailed placement, and the database after it. We did not
check that this accounts for the difference.

489 enable checks fail, on 30 gates of synthesis (with their split copies)
and on the lane gates of lanes 2 and 3. Grouped by the RTL expression that
loads the registers:

.. list-table::
   :header-rows: 1

   * - registers (unit)
     - loaded when
     - failing checks, 4 lanes
     - worst slack
     - start of worst path, logic cells
   * - lane gate (lane)
     - reset level from the west end
     - 2
     - -253.8 ps
     - ``rst_n``, 2
   * - row record ``row_*`` (current row), 183 bits
     - the frame takes the row
     - 57
     - -177.8 ps
     - ``start_threshold``, 16
   * - ``row_first_inverted`` (current row)
     - same, first row of a partition
     - 4
     - -89.5 ps
     - ``start_threshold``, 17
   * - ``value_n``, thresholds, ``first``, ``position``, ``part``,
       ``index_error`` (frame), 125 bits
     - a row enters
     - 69
     - -155.6 ps
     - ``start_threshold``, 17
   * - ``cfg`` (frame)
     - a row enters
     - 15
     - -140.2 ps
     - ``end_threshold``, 21
   * - ``low_row``, ``high_row``, ``op`` (rebuild)
     - a rebuild starts
     - 13
     - -167.4 ps
     - ``start_threshold``, 20
   * - ``word_row_inverted``, ``head_row_inverted`` (rebuild)
     - a rebuild starts, reads or writes
     - 8
     - -88.2 ps
     - ``start_threshold``, 19
   * - ``mid_key``, ``mid_end`` (frame)
     - background rebuild starts, or swap
     - 8
     - -150.2 ps
     - ``start_threshold``, 18
   * - ``second_key``, ``second_end`` (frame)
     - second segment starts
     - 8
     - -141.5 ps
     - ``end_threshold``, 22
   * - ``back_key`` (frame)
     - the back region's first row changes
     - 8
     - -140.1 ps
     - ``start_threshold``, 20
   * - ``prev_key`` (frame)
     - the start moves
     - 8
     - -97.3 ps
     - ``end_threshold``, 23
   * - ``front_fetch`` (frame)
     - refill restarts or steps
     - 4
     - -81.1 ps
     - ``end_threshold``, 22
   * - start window slots ``front_key_n``, ``front_suffix`` (frame), 16
       gates
     - an entry is written into the slot
     - 284
     - -138.1 ps
     - rebuild ``queue_count``, 17
   * - ``flush_row`` (result)
     - LEAD flush
     - 1 (lane 3)
     - -2.5 ps
     - ``read_select``, 10

The lane gates of lanes 2 and 3 fail on the reset level, which the lane's
reset register at its pin (``fef2751``) already takes off the path. The
``in_valid`` part met its check. From ``in0_valid`` to lane 0's gate::

         400.00 1294.27 ^ input external delay
      1   79.75 1410.92 ^ u_lane0/_47556_/Y (OR4x1_ASAP7_75t_SL)
          25.11 1436.03 ^ u_lane0/u_lane_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)
         529.38 1640.38   clock network delay (propagated)
                 104.24   slack (MET)

The gate's clock arrives at 529.4 ps against the 894.3 ps mean from which the
port budget counts, a lead of about 365 ps. Lanes 1 to 3 met by 88.1, 65.3
and 53.7 ps.

The row hand-off's decision also misses at plain D inputs. The current-row
reader's ``part_next`` takes it through a mux and reads -143.2 ps, along the
same nets as the worst enable (``place33266`` in both paths)::

  Startpoint: u_lane0/u_frame.end_threshold[5]$_DFFE_PP_
    929.14  929.14   clock network delay (propagated)
     87.06 1911.45 v u_lane0/place33266/Y (BUFx2_ASAP7_75t_L)
      0.02 2053.79 v u_lane0/u_current.part_next[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
    764.96 1875.96   clock network delay (propagated)
           -143.18   slack (VIOLATED)

Its register is clocked 164.2 ps before the launching one, but with equal
clocks the path would still miss by about 64 ps. An enable mux in place of
the gate would therefore not close the hand-off either. The finish decision
of the two pointers is itself too late for the cycle.

Changes
-------

Each change keeps the gate and takes the late decision out of its enable.

- ``af619d4``: the input's skid buffer, its count and ``in_ready`` run on the free
  clock. The free entry copies the port whenever ``in_ready`` is high, and
  only a pushed row is counted, so ``in_valid`` reaches no gate's enable,
  neither the lane gate's nor the skid entries' own gates.
- ``3fcb8bf``: the rebuild's region registers follow the frame's request while
  the rebuild idles (the frame starts a rebuild only then), and the middle
  and second segment places copy the back region's end and key while they
  are empty.
- ``507c281``: a start window slot copies the offered entry while it is
  empty. Its gate's enable is the slot's valid bit.
- ``4cab95a``: the lane gate is enabled by ``lane_rst``, a registered copy
  of ``busy``, a row waiting in the skid buffer and ``!in_ready``, all
  flip-flops. At ``507c281`` ABC had mapped the lane gate's enable 18 cells
  deep (from ``accepted_end`` through a carry chain), against 8 before, and
  that gate has the largest clock lead in the lane.

The longest enable cone of each group, in cells, in the flat lane synthesis
(``do-yosys`` as the flow runs it for ``wfe_lane``, one thread), before at
``fef2751`` and after at ``4cab95a``:

============================== ======== ======== ==============================
group                          before   after    cone starts at, after
============================== ======== ======== ==============================
lane gate                      8        4        ``lane_rst`` (no port)
``low_row``, ``high_row``      31       6        rebuild ``sum_valid``
``head_row_inverted``          32       5        rebuild ``queue_count``
``word_row_inverted``          32       19       input ``accepted_end``
``mid_key``, ``mid_end``       30       16       ``start_threshold`` (swap)
``second_key``, ``second_end`` 29       0        ``second_valid``
start window slots             22       0        ``front_valid``
skid entries                   8        8        ``skid_read`` (no port)
row record ``row_*``           27       27       ``s``
frame row registers            27       30       ``s``
``cfg``                        27       30       ``s``
``back_key``                   33       34       ``s``
``prev_key``                   28       30       ``rebuild_last``
``front_fetch``                28       29       ``s``
============================== ======== ======== ==============================

Before, the lane gate's and both skid gates' cones reached the ``in_valid``
port. After, the only enable cone that reaches a port is the configuration
hop's, from ``cfg_in_valid``, which a neighbouring lane's register drives.

Size
----

============================== ========== ===========
lane synthesis                 cells      flip-flops
============================== ========== ===========
``fef2751``                    36,976     8,476
``af619d4``                    36,618     8,476
``3fcb8bf``                    37,096     8,476
``507c281``                    36,751     8,476
``4cab95a``                    36,563     8,477
============================== ========== ===========

Cells are counted without buffers and ties. The lane has 413 fewer cells than
at ``fef2751``. The steps move by a few hundred cells each way because ABC
maps the flat lane in one piece, so any change moves its result. The two
parts of ``3fcb8bf`` alone gave 36,846 (rebuild registers) and 36,840
(segment places). The lane now has 115 gates of synthesis behind
the lane gate and five on the free clock (117 and three before).

For comparison, the row hand-off groups were synthesised once with enable
muxes instead of gates (``WFE_UNGATE_DEEP_ENABLES`` with those names in a
copy of the synthesis script, not committed). The lane then had 37,526
cells, 775 more, which the block's margin under its cell limit cannot take,
and as shown above the muxes would not meet timing either.

Bench
-----

The quick bench (Verilator, seed 1) ran ``frames``, ``commit``, ``rates``,
``workload``, ``overflow``, ``wide`` and ``floor_repeats`` at ``fef2751``
and after each change. Every run passed, and every ``FIGURE``, ``RATE`` and
cycle count is the same as at ``fef2751``::

  frames: 35414 rows in, 35414 results checked, 28 commits, 23665 cycles
  FIGURE rows_per_cycle 3.635
  RATE frames of 64 rows from even rows             3.559 rows per cycle
  RATE frames of 512 rows from odd rows             3.857 rows per cycle

Three copies that were not committed backed the changes:

- With the lane gate's enable tied to 1, the seven runs gave the same results
  and cycle counts, so an idle lane that takes an extra edge does nothing,
  which ``4cab95a`` relies on.
- With checks added to the RTL, the seven runs never saw a rebuild start
  while the rebuild was busy, a second segment without a middle one, or a
  swap without a middle segment. A start window slot that was already valid
  was offered an entry 460 times, each time the entry it held.
- Copies in which the segment places, or the start window slots, follow
  their inputs in every cycle failed the bench, so the bench observes these
  registers.

Not run or not checked
----------------------

- No placement or tree ran on the new RTL, so the slacks after the change are
  not measured. The depths above are of the unplaced lane netlist.
- The row hand-off, ``back_key``, ``prev_key``, ``front_fetch`` and
  ``flush_row`` groups are unchanged and still fail as above.
- ``word_row_inverted`` keeps an enable 19 cells deep through the input's
  ring write, which yields to the rebuild's read.
- About 190 skid flip-flops move from the lane gate's tree to the free clock.
  The tree script balances the free branch to the lane's mean, but no tree
  has been built with it. The hold misses at the skid registers (review row
  P16) were not looked at.
- The list of registers that keep enable muxes with
  ``WFE_UNGATE_DEEP_ENABLES`` in the synthesis script still names
  ``mid_end``, ``second_end``, ``word_row_inverted`` and ``high_row``, whose
  enables are now shallow, and lacks the row hand-off. It needs another pass
  before that option is used.
- ``resets`` and ``reset_sweep`` fail with the same first message before and
  after (``lane 0 shows in_ready 1 out_valid 1 while the core is in
  reset``), because the testbench's reset model predates the lane's reset
  register.
- The gate-level and four-state simulations, equivalence and scan were not
  run.

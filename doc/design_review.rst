Compass-WFE design review
=========================

The plan was reviewed twice, each time from the requirements and the plan
alone, by working concrete cases through it. The first review gave findings R1
to R8 and the second S1 to S6. When the block was split into the lane and the
top, the partition was reviewed the same way and gave T1 to T5. Rows P1 to P27 are faults found while the block
was built. Bench runs name the top-level testbench's test (for example
``wide``). Severity is high where a result is wrong, the lane deadlocks or a
target is missed, medium where the neighbours must follow a rule or a margin
is at risk, and low where only a document was wrong. A row marked open is not
fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - 400 PRECEDING AND CURRENT ROW with LEAD 127 on consecutive keys: a
       current stream 127 rows ahead needs 528 rows in a 512-row ring, and the
       lane deadlocks on a frame that is not wide.
     - high
     - The current stream never runs ahead. LEAD keeps finished results in
       the delay buffer, the row after a frame is compared from the window,
       and the floor keeps the next row's word free. Frames are exact up to
       510 rows (see P1).
     - ``wide``: spans of 380 to 513 rows with LEAD 0, 1 and 127 and LAG 127
   * - R2
     - LAG 0 on a partition of more than 128 rows reads the delay-buffer entry
       being written and returns the row 128 earlier.
     - high
     - Offset 0 takes the row's own value from the stream.
     - ``wide``: LAG 0 and LEAD 0 on 300-row partitions
   * - R3
     - Two APB writes switch the frame and a partition starting between them
       gets half of each. A reset of one side leaves lanes and registers
       disagreeing. A lane with one copy applies new offsets to rows still
       draining.
     - high
     - Staging registers and one COMMIT. The core asks for the set after its
       reset and the register file resends after its own. Two slots per lane,
       named by the boundary queue entry.
     - ``commit``, ``resets``, ``reset_sweep``
   * - R4
     - ``rst_n`` falls while a row is on the port: the registered ready stays
       high to the next edge and the row is counted as sent, then lost.
       A lane clock gate enabled by lane state gives no edge in reset.
     - high
     - ``inK_ready``, ``outK_valid`` and ``pready`` are gated by the
       synchronised reset level. The level is in every clock gate enable.
     - ``resets``: ``rst_n`` in each tenth of the cycle with rows offered.
       ``reset_sweep``: random start. The four-state reset simulation
       (``scripts/reset_x_check.sh``). The lane gate check (``make
       lane-gate``): every lane's gate is open on each edge of its reset,
       four of them on a stopped clock.
   * - R5
     - 3 PRECEDING AND CURRENT ROW: the start copy carries writes, refills and
       rebuild reads, 7 cycles per 4 rows, 2.29 rows per cycle for the block.
     - high
     - Lazy rebuilds, and a start window of front-stack entries loaded
       straight from the rebuild, so the start copy serves only writes and
       rebuild reads. The fast path and the middle segment came later (S2).
     - ``rates``: 1 to 9 rows at 4.000, 64 rows at 3.586 and 3.582,
       512 rows at 3.862 and 3.857 from even and odd starts (``d601db4``).
       Frames of 507 rows or more whose end lies after the current row stay
       open (S4)
   * - R6
     - One-row partitions on all lanes, with only two partitions tracked:
       1.3 to 1.6 rows per cycle.
     - high
     - Boundary queue per lane, 10 entries as built (P3).
     - ``rates``: one-row partitions at 3.077, two-row at 4.000
   * - R7
     - A three-row partition, then idle input: the last row waits in the pair
       register for a partner, and LEAD results past the end wait too.
     - high
     - A lone even row is written when its partner does not follow, and
       rewritten with it. LEAD results left at the end are flushed flagged.
     - ``frames`` and ``wide``: odd partitions and a LEAD partition followed
       by idle input
   * - R8
     - A clock trunk tapping each lane in turn puts lanes 0 and 3 some 65 to
       87 ps from the mean arrival, against 56 ps.
     - high
     - Unloaded trunk to the middle of the strip, then a balanced two-level
       H to one tap per lane.
     - ``make clock-report`` after the tree. Passed on the trees of
       ``route-1``, ``route-2`` and ``clock-gates-1`` (worst 45.8 ps at SS).
       Failed on the tree of ``place-8`` (58.2 to 69.4 ps at SS), where the
       lanes' gated trees came out up to 65 ps apart. Open.
   * - S1
     - Rows of a partition whose indices are not consecutive: every result
       after the break carries the expected index, not the row's own.
     - high
     - Not fixed. The row index is not stored, because the 128-bit word
       holds two rows of key and value with no room for two 24-bit indices.
       The specification states the consecutive-index contract, and the
       index-error flag and EVENT bit mark each break. Open.
     - ``frames``: indices broken at 2% of rows, flag and expected index
       checked
   * - S2
     - Sliding frames a little longer than the fast path wait for a rebuild
       on almost every row.
     - high
     - Fixed. Frames starting among the 8 recent rows take the fast path, and
       a background rebuild prepares a middle segment. Frames of 9 to 26 rows
       still ran at 1.463 to 2.575, because each rebuild cost about 9 idle
       cycles: a middle segment needs 9 back rows, its rebuild outlasted the
       front, and the swap emptied the start window, which then refilled from
       the macros. The start window now takes the rebuild's entries straight
       in and keeps them across the swap, the swap comes with the middle's
       last write, a back region of 9 rows takes the fast path when its first
       row cannot hold the start, and a frame of 10 to 14 rows starts its
       middle segment from 5 back rows (run ``rate-sliding-1``).
     - ``rates``: frames of 9, 10, 12, 14, 16 and 24 rows at 4.000, 2.671,
       2.736 to 2.743, 2.791, 2.879 to 2.884 and 3.228 (``d601db4``), 1.526
       to 2.504 before in ``rate_misses``
   * - S3
     - An asynchronous reset assertion drops ``inK_ready`` between edges,
       so a neighbour sees a partial transfer.
     - high
     - Fixed. Assertion is synchronised as well as release, and the ports
       are gated by the clocked reset level.
     - ``resets``, ``reset_sweep``
   * - S4
     - A 512-row frame fills the ring, so the row that would move the frame
       on cannot be written.
     - high
     - Handled differently. The floor keeps the next row's word free, so the
       lane never deadlocks, and 512-row frames are wide. The ring keeps only
       the rows that the front stack does not hold, so frames of 512 rows
       behind the current row run at 3.846 and 3.844 rows per cycle from even
       and odd starts (``4924e89``, 0.987 and 0.986 before the write limit).
       Frames of 507 rows or more whose end lies after the current row run
       at 0.723 to 1.979 on 6,000-row partitions (run bench-5). Open
       for those.
     - ``wide``; ``rates``. The frames that reach ahead fail in
       ``rate_misses``, listed as a miss
   * - S5
     - Keys 448 by 1 then 56 by 8: the pointers need eight rows for one row,
       but the windows refill two rows a cycle. A front stack that drains
       slowly while the back region grows fast leaves most of the back to a
       rebuild that the start waits for.
     - high
     - Outside the requirement, because the pointer passes 8 rows for one
       row, more than ``KEYS_PER_CYCLE = 4``. The background rebuild weighs
       a slowly draining front stack four times and one that pops two or
       more entries at a time half, a second middle segment follows the first
       behind a slow front stack and is timed to finish as the front runs
       out, a partition's first rebuild runs in the background, and a
       rebuild reads every free cycle. On 14,400-row partitions FOLLOWING
       runs at 2.623 and PRECEDING at 2.607 and 2.571 from even and odd
       starts (run bench-5), against 2.662, 2.612 and 2.566 before the
       peer-group changes of row P27.
     - ``rate_misses`` on 14,400-row partitions; ``rates`` holds each lane
       to its floor on 1,512-row partitions
   * - S6
     - A one-cycle lane event is lost while it crosses to ``pclk``, or
       cleared by a write in the same cycle.
     - high
     - Fixed. Events are held in the core until the ``pclk`` side
       acknowledges them through a toggle handshake. EVENT bits are sticky,
       and a new event wins over a clear.
     - ``commit`` and ``frames``: EVENT read and checked after each phase
   * - T1
     - A branch of plain buffers for the top's own ``clk`` registers, matched
       to the lanes' 765 ps at SS, comes to about 382 ps at FF while the
       lanes come to about 440 ps, because about 115 ps of the lane path is
       wire. Hold from the top's configuration register into lane 0 then
       needs about 118 ps against a path of 40 to 70 ps, and the reset into
       the lanes and chain 0's hop into lane 0 fail alike.
     - high
     - The top registers' clock leaves the top tree at lane 0's branch point
       after the same channel length, with a tail of the lane tree's cell
       types and levels, aiming at 20 ps from the lane registers' mean at SS
       and FF. Hold padding on top-to-lane paths sits in the west strip, and
       a lockup latch at chain 0's hop into lane 0.
     - ``make clock-offset`` on the routed top over the routed lane
       (``top-2``): the top's registers -1.7 ps from the lane registers at SS
       and +17.0 ps at FF, where a plain buffer chain matched at SS came
       85 ps early at FF (``runs/top_1.rst``). Sign-off of ``top-2`` then
       missed hold by 40.6 ps at the lane inputs, against a free group of
       the top's registers; ``top-3`` delays those groups too and its ECO
       closed hold. The lanes' clock pins, 71 ps apart at SS in
       ``top-5-eco2`` through coupling on the west half of the H, come
       within 14 ps with four times the spacing on the trunk and the H
       (``runs/top_6.rst``). ``make flat-timing`` on ``top-8`` and ``cut-4``
       over the lane of ``release-3`` reads every path between top registers
       and lane pins at SS and FF in both modes, and ``make clock-offset``
       gives the offset per corner and outline (``runs/release_3.rst``).
       The flat run now runs in OpenSTA: OpenROAD's hierarchical link had
       left the nets across the lane pins without parasitics
       (``runs/flat_timing_1.rst``). Open in ``release-5``: hold -8.9 ps at
       FF into a lane input of the cut, and setup -59.0 ps at SS into lane
       2's ``out_ready`` in the base, behind a kit hold buffer on each side
       of the lane pin (``own:flat-timing``). The base's offset is -6.8 ps at
       SS and 10.8 ps at FF.
   * - T2
     - A lane input budget of 400 ps plus the channel wire counts from the
       lane's own registers, while the block's counts from the top registers'
       mean. With the top 55 ps late and 15 ps of OCV on the top tree's part,
       a path with 50 ps of slack in the lane run reads -20 ps at the top.
     - high
     - Every lane budget adds the aimed offset (20 ps) and 5% OCV on the top
       tree's part of the clock (10 ps) to the block's budget and the top's
       wire (specification, "Partition budgets"). The one lane layout is held
       to the worse of the two tops.
     - Lane sign-off's port budgets (``signoff/wfe_lane.toml``). Sign-off of
       ``top-2`` shows the same loss on hold, which the budgets reserve only
       for setup: 40.6 ps at the lane inputs, taken up by hold buffers in
       the top's ECO (``top-3``). The top's ECO repairs hold to 25 ps, and
       puts delay buffers in the nearest rows on the south inputs that feed
       lane pins with no row beside them (``runs/top_6.rst``). The flat
       timing run of ``release-3`` reads the port paths of both outlines
       (``runs/release_3.rst``).
   * - T3
     - The lane's drop run fed at its whole supply pins counts the strap
       metal between the top's vias at neither level.
     - medium
     - The top's M8 straps have a pitch and offset fixed from the south core
       edge, equal in both outlines, and the lane's drop run is fed at the
       vias where they cross the lane's M7 supply pins.
     - Sign-off ``ir`` of the lane fed at the 221 vias of each net: 0.77%
       against 2% (``lane-signoff-1``). Open: the top's ``ir`` and its power
       read against four lanes' own.
   * - T4
     - ``rst_n`` falls between two edges while ``in3_valid`` and
       ``in3_ready`` are high. A lane that gates its ports with the west
       level while its registers take the lane's registered level a cycle
       later (or the reverse) takes a row at one edge and drops it at the
       next.
     - high
     - Every lane register, the lane's clock gate and its port gating take
       the lane's reset register at its ``rst`` pin, one ``clk`` cycle after
       the west end, and the specification counts that cycle in every reset
       length.
     - ``resets``: 48 core resets, each in a different tenth of the cycle,
       with ``outK_ready`` through all eight patterns on edges 1 to 3 and a
       row and a result in the first cycle after release on every lane;
       ``reset_sweep``; the four-state reset simulation. Planted faults:
       ``tests/cases/lane_ports_west_reset.patch``,
       ``lane_in_ready_west_reset.patch``, ``lane_ready_reset_high.patch``
       and ``reset_x_ungated_out_valid.patch`` fail them
       (``runs/reset_lane_stage.rst``).
   * - T5
     - A lane holds 7,303 um2 of macros and about 7,200 um2 of cells, so a
       lane check held to the block's 50% fails by construction, and the top
       alone reads about 90% with the lanes as macros.
     - medium
     - The 50% and 56% targets are block figures, cells and macros of both
       levels over the block's core. The lane's own figure, 56.0% of its
       core, follows from them (specification, "Lane partition").
     - The lane's floorplan came to 54.5% (run lane-1). ``make
       check-utilization`` on the routed lane and top reads 54.1% for the
       block (``top-2``), under 56%; CI's fast placement reads 50.2%. The
       cut outline reads 56.9%, over 56%, and the base 55.1% in
       ``release-4`` (``runs/release_4.rst``), where the lane's placement
       also reads 57.8% against its 55.9% +/- 1.7. Open for the cut and the
       lane.
   * - P1
     - 510 PRECEDING AND CURRENT ROW on consecutive keys, a 511-row frame:
       at row 601 the floor, (602 | 1) - 511 = 92, cuts the true start 91,
       so the result is wide (R1 holds only in part).
     - medium
     - None. Rows are stored in pairs and the next row's word must stay
       free, so frames are exact up to 510 rows, 511 and 512 only in the
       cases that the specification lists.
     - ``wide``: frames of 510 to 513 rows from even and odd rows
   * - P2
     - One lane at ``KEYS_PER_CYCLE = 8`` gave about 85,000 cells in a trial
       synthesis, against 50,000 planned for the whole block.
     - high
     - ``KEYS_PER_CYCLE = 4``, with 8 recent rows for short frames. The
       size rounds, the flat lane, windows held in slots by row number, the
       step group shared between the back aggregate and the fast path, a
       10-entry boundary queue, register polarity for the flat lane and one
       mapping pass for the lane's logic brought a lane to 37,017 cells and
       the block to 149,601, within the limit of 150,000 but above the
       specification's ceiling of 100,000 and the plan.
     - Sign-off ``size`` on the flow's synthesis of ``53cc1c2``: 1.496e+05
       cells, passed (run size-4).
   * - P3
     - One-row partitions with an eight-entry boundary queue: a partition
       stays in the queue until its last result leaves, so eight entries and
       an idle cycle at each restart held a lane to 0.49 rows per cycle in a
       lane-level check.
     - high
     - 16 entries, and a partition restart without an idle cycle. From
       ``891bf9b`` 10 entries, which keep one-row partitions at 3.077 rows
       per cycle (8 entries give 2.463).
     - ``rates``: one-row partitions at 3.077
   * - P4
     - Power-up with ``rst_n`` released just after the third ``pclk`` edge
       of ``presetn``: the APB reset's return of the send toggle reaches the
       core after the core reset has ended, and the lanes load the held set,
       which no send has defined, as a configuration.
     - medium
     - ``rst_n`` must stay low for 2 ``clk`` edges after that third edge
       (4 ``pclk`` edges of ``presetn`` are enough at the functional clocks),
       stated in the specification.
     - Not tested. The testbench's power-up holds ``presetn`` low for 6
       ``pclk`` edges first, and its random-start power-up offers no row
       before the reset values arrive.
   * - P5
     - After a core reset the ready register runs on the lane's gated clock,
       so ``inK_ready`` stays low until ``inK_valid`` rises. A sender that
       waits for ready before raising valid never sends.
     - medium
     - None in the RTL. The interface requires that valid never waits for
       ready.
     - Every bench run raises valid without waiting. No run waits.
   * - P6
     - ``inK_valid`` enables the lane's clock gate, which sits above the
       lane's register tree. Its clock arrives early by the tree below it,
       which comes out of the 625 ps left inside the north budget.
     - medium
     - None yet. The gate must sit near the north band and its tree below
       be kept short.
     - Port budget checks after clock tree synthesis. Not run yet.
   * - P7
     - The interface said ``outK_ready`` goes straight into a register. It
       drives the output buffer's pointer and count logic first.
     - low
     - Interface corrected. The path is a few gates inside 575 ps.
     - Port budget checks in sign-off timing. Not run yet.
   * - P8
     - Trial global route of the placed strip: every one of the 930 pins
       is reported outside the die (GRT-0036). The pin file placed each
       pin's centre on the die line, so half of every pin lay outside, and
       the LEF abstract would have carried it.
     - high
     - The pin script places each centre half a pin length inside, so the
       pin ends on the edge. The pin check holds the pin file to that.
     - ``check_pins``, which fails on the old floorplan
       (``runs/grt_trial.rst``).
   * - P9
     - Global placement of ``1d50ae3``: the end pointer's decision reached
       the start window through the rebuild's write port. The frame's
       front-stack read waited for this cycle's flush, the rebuild writes
       only when that read is idle, and a written word is appended to the
       start window in the same cycle (-678 ps).
     - high
     - The read issues in a flush cycle too and is then dropped
       (``b990b5a``). Global placement of the same floorplan then read
       -351 ps (``place-5``).
     - ``place-5``. The bench shows the same figures before and after.
   * - P10
     - ``place-5``: the worst path begins at the 12-bit compare of the
       front-stack fetch row with the back region's first row, which is
       mapped as a ripple of 10 majority gates (450 ps), and then follows
       the same write-port path into the start window. Each unit is
       synthesised as its own module, so ABC sees a path that leaves the
       frame as ending at the module's port, with the whole period to spare.
     - high
     - The start window's macro read is decided a cycle ahead, so the
       rebuild's write port waits for a register (``609ee6e``). The window
       holds 10 entries for the longer refill, and the workload runs at
       2.954 rows per cycle instead of 3.009. Synthesis still maps each unit
       on its own, which is open.
     - ``place-6``. The bench shows every functional run passing.
   * - P11
     - ``route-1``: the stock global-route stage runs the router's pin
       access before routing (1,539 of 1,963 s on 8 threads on the ``cts-1``
       database), and the detailed router runs the same pass again.
     - low
     - The global-route hook leaves pin access to the detailed router, and
       the stage takes 412 s with no overflow.
     - ``route-1``.
   * - P12
     - ``route-1``: after the tree, the ``in*`` skid registers of the input
       unit miss hold by up to 67 ps at SS and 56 ps at FF. Their input
       budget starts at 0 ps, and the registers are clocked about 740 ps
       after the pin.
     - high
     - Open. Hold repair after the tree or in the routed ECO buffers these
       inputs. The budget itself stands as the specification gives it.
     - None yet. Sign-off timing will cover it once the block is routed.
   * - P13
     - ``route-1``: the detailed router needs 47.7 GB on 12 threads and
       88 min for its first pass, which leaves 129,105 violations, most of
       them on M2 in the lane channels.
     - high
     - Open. The cell count is the cause (specification, "Size and
       KEYS_PER_CYCLE"). Until the lane rework, the router runs alone on 8
       threads and stops after its first passes.
     - ``route-1`` (stopped in the second pass).
   * - P14
     - ``route-2``: the ``front_odd`` macros of lanes 1 to 3 are clocked 56.8
       to 61.6 ps after their lane's registers at SS, over the 55.6 ps that
       the clock report allows. Their leaf drivers lie 9 to 14 um away.
     - medium
     - Open. The tree's balancing step should give these pins a leaf at the
       lane's mean depth.
     - ``make clock-report`` on ``route-2``.
   * - P15
     - ``route-2``: in ``shift`` at SS, sign-off's hold check misses by up to
       536.6 ps at 969 endpoints, the worst on the data inputs of the
       configuration crossing's registers.
     - high
     - Fixed in the shift constraints. The shift mode had no exceptions for
       the paths between ``clk`` and ``pclk``, so their hold was judged
       against the core tree's full insertion delay. No chain crosses the
       domains, and with ``scan_en`` at 1 every scan flop takes its chain
       input, so hold on those paths is not checked in ``shift``.
     - The whole sign-off run on ``route-2`` with the new constraints: the
       shift hold misses are the ports and skid registers of ``func``
       (-128.9 ps at SS), none at the crossing.
   * - P16
     - ``place-7``: hold repair after the tree took the total from -43.1 ns
       to -0.35 ns and then added a buffer an iteration with no gain, with
       the scan input of a lane 3 start-window flop stuck at -48.3 ps. Its
       ``-max_iterations`` did not stop it.
     - high
     - Fixed in the lane's own flow. The skid buffer runs on the free clock
       (P26), and hold repair after the lane's tree, with a 10 ps margin,
       found 4,022 endpoints and closed them with 3,421 buffers in one run.
     - ``lane-3`` (+9.9 ps after the tree's repair, ``runs/lane_1.rst``);
       sign-off of the routed lane reads -0.4 ps at FF at three SRAM data
       pins, none at the skid registers (``lane-signoff-1``).
   * - P17
     - ``route-2``: sign-off's RTL comparison fails on 384 registers of the
       frame unit's window array, whose flip-flops synthesis names as two
       256-bit words instead of 16 entries of 32 bits.
     - high
     - Fixed in synthesis. The array's ports were merged into two wide words
       because every access has a constant address, so its flip-flops lost
       their entry numbers. The canonicalize step keeps it unmerged
       (``memory -nowiden``), and the comparison then pairs every bit.
     - Sign-off ``rtl`` on the synthesised database of ``14fbab2``: 7 of 7
       items pass for the whole design (``runs/rtl_check_1.rst``). A final
       netlist with the change has not been judged yet.
   * - P18
     - ``place-8``: after the tree the enable checks of the clock gates of
       synthesis miss setup by up to 358 ps at SS. A gate's clock leads its
       registers by the delay of its own branch (the worst by 321.7 ps
       against the register that launches its enable), and the worst enable
       path is 1,105 ps long. Synthesis infers gates without regard to the
       enable's depth.
     - high
     - Fix in synthesis, not yet measured after a tree. Of 431 gates, 112
       missed the check, 40 by more than 100 ps, all on enables that come
       from the pointers' compare chains, the rebuild bookkeeping or the
       partition table. Twenty register groups whose gates missed by more
       than 60 ps in some lane keep their enable muxes (``dffunmap
       -ce-only`` ahead of ``clockgate``). The gates that missed by less are
       left to repair after the tree. The muxes raise the placed design to
       52.0% of the core, past the floorplan's 51.5%, so the fix stays off
       (``WFE_UNGATE_DEEP_ENABLES``) until the outline is derived again.
       On the split tree of ``place-12`` the worst miss is a group outside
       the twenty, the frame's ``done_*`` registers behind ``finishing``
       (-544.7 ps before repair, -562.7 ps in ``route-4``), so the list needs
       another pass before the option is used. Fixed in the RTL for that
       group: the result reads it only in the cycle after a row finishes, so
       it is now written in every cycle that holds a row, and its gate's
       enable is the ``busy`` register. In the frame unit synthesised alone
       and timed unwired at SS, that enable arrives at 108.3 ps instead of
       673.3 ps. On the tree of ``place-18`` (``cts-5``) the group no longer
       appears among the failing endpoints. The worst there, before repair,
       are gates of synthesis whose enables come from the rebuild's start
       decision and the row handshake (``mid_key``, ``value``, ``back_key``,
       ``row_value_inverted``, up to -233.4 ps), which the list does not
       hold yet, and the lane gates, whose enable ORs in the reset level
       from ``rst_n`` (-240.9 ps). The enables on the tree of ``cts-6`` are
       row P26.
     - The tree of ``place-8`` (``runs/place_8.rst``); ``place-9`` for the
       fix; ``place-12`` (``runs/place_10.rst``); ``done-enable-1``
       (``runs/done_enable_1.rst``) for the ``done_*`` group; ``cts-5``
       (``runs/cts_5.rst``).
   * - P19
     - ``place-8``: after the tree the lane configuration's registers, behind
       gates of synthesis on the free clock, are clocked about 260 ps ahead
       of the lane's registers (558 against 954 ps at SS for the worst
       pair), and hold from them into the lane misses by up to 304.5 ps. The
       branch balancing treated only the lane gate's own registers and the
       free branches.
     - high
     - Fix in the tree script, not yet measured. The gates of synthesis at a
       lane's tap are delayed behind their output to the lane's mean
       arrival, which now counts the lane gate's registers only.
     - The tree of ``place-8``; ``place-9`` for the fix.
   * - P20
     - Bench run ``floor_repeats``: with ``520 PRECEDING AND 505 PRECEDING``
       (MIN) on keys with about 15% repeats, every lane stops at its
       partition's 512th row. Lane 0 holds 514 rows of the partition, has
       given 511 results, and neither takes input nor gives a result. The
       same frame on consecutive keys passes.
     - high
     - Fixed in the frame stage. On these keys the frame ends about 600 rows
       behind the current row, so from row 511 on the floor lies above the
       frame end. The end pointer kept the row after the end for its next
       compare, and that row, the first of the back region, also held the
       ring's oldest row, so the next pair could never be written. The
       512th result waited for the next row to learn whether its row was
       the partition's last. The end pointer now passes rows below the
       floor without a key compare. The capacity rule's covered start is
       now ``max(s, f)``, as in the reference model, because the old rule
       could need the key of a row any distance behind the ring.
     - ``floor_repeats`` (``runs/floor_repeats_1.rst``).
   * - P21
     - ``UNBOUNDED PRECEDING AND 600 PRECEDING`` (SUM) on consecutive keys
       gives wrong sums from row 608 on, without stopping, and ``UNBOUNDED
       PRECEDING AND 505 PRECEDING`` (COUNT) on keys that repeat about one
       time in seven is wrong from row 599. An UNBOUNDED start keeps only the
       current row in the ring, so the rows after an end that lies more than
       a ring behind are overwritten before the end pointer reads them.
     - high
     - Fixed in the capacity rule and the frame stage. The input's write
       limit for an UNBOUNDED start was the current row, so the input could
       overwrite the rows after any PRECEDING end once it ran ahead, also
       within the ring (``400 PRECEDING`` on slow output was wrong as well).
       It is now the end window's next read. No ring of 512 rows keeps an
       end more than a ring behind exact, so the floor now also holds an
       UNBOUNDED start's end at or after ``f - 1``. The end pointer passes
       the rows below the floor into the running aggregate, and the result
       is wide when the last row passed has a key above ``Te``. The
       wide-frame flag now also stands for rows added past the frame end.
     - ``floor_repeats`` (``runs/unbounded_floor_1.rst``).
   * - P22
     - ``place-9``, second tree: every gate of synthesis was a leaf of its
       lane's tree with a tree of its own below it, so a large gate clocked
       its registers up to 255 ps after the lane gate's own registers
       (``queue[2][153]`` at 974.9 ps into ``front_key[1][13]`` at 716.4 ps,
       setup -188.4 ps and hold -145.6 ps before repair), and its clock pin
       led its registers by as much, which its enable lost. The lane trees
       also ended up to 80 ps apart, against one port budget for the block.
     - high
     - Fixed in the tree script. Every gate behind a lane gate is copied for
       each group of at most 24 of its registers within 40 um and placed in
       the group, and the copies drive their registers with no tree of their
       own. Each lane is delayed behind its lane gate to the latest lane's
       mean. On the placement of ``place-8`` this took the tree's setup from
       -358.3 to -272.2 ps and hold from -304.5 to -129.6 ps before repair,
       with the lane means within 20 ps. The worst setup is now the enables
       of row P18.
     - ``cts-3`` (``runs/cts_3.rst``); ``place-10``.
   * - P23
     - ``route-4``: sign-off's Yosys could not read the final netlist, because
       each split gate copy of row P22 drove a clock net of its own name, and
       a Verilog module has one namespace for nets and instances (2,167
       pairs). The flow's own SPEF reader lost those nets' pins too.
     - high
     - Fixed in the tree script from ``d99c348``: the copy's net is named
       after the copy with ``_clock`` added. ``scripts/gate_net_names.tcl``
       renames the nets of a database built before the fix.
     - Sign-off's logic checks on ``route-4``'s renamed database
       (``runs/route_4.rst``). The tree of ``cts-4`` (``runs/cts_4.rst``),
       built with the fix, has no net with an instance's name. That tree was
       not routed.
   * - P24
     - ``route-4``: sign-off's ``clocks`` check reads clock slew over 60 ps at
       TT on 4,556 of 36,613 register clock pins, up to 98.5 ps. Nearly all
       sit behind split gate copies of row P22, which drive up to 24
       registers within 40 um straight from an ``ICGx3`` with no buffer.
     - high
     - Partly fixed. The lane's tree copies each gate for at most 16
       registers within 30 um on ``ICGx5``. One register clock pin of 8,478
       is still over, at 62.5 ps.
     - Sign-off on ``route-4`` (``runs/route_4.rst``); sign-off of the
       routed lane (``lane-signoff-1``, ``runs/lane_signoff_1.rst``).
   * - P25
     - ``place-20``: with the end window's keys held in slots, every compare
       of the fast path passed a 16-way select into row order before the
       priority pick, and the back region's key select waited for the fast
       decision. Setup repair stopped at -73.9 ps, TNS -82.6 ns. The wrap of
       the partition number at 10 entries also sat at the start of the
       threshold path (-73.9 ps there).
     - medium
     - The keys shift again and the values stay in slots, the two candidate
       keys of the back region are selected before the fast decision, and
       the next partition number has a register of its own (``53cc1c2``).
     - ``place-21`` (``runs/size_4.rst``)
   * - P26
     - ``cts-6``: after the tree, before repair, 489 clock-gate enable
       checks miss setup at SS, up to -253.8 ps. The lane gates of lanes 2
       and 3 take the reset level from the west end. ``in_valid`` reaches
       the lane gate and the skid entries' gates, whose enables then share
       the port's 400 ps budget with the gate's clock lead (the lane gates
       met by 53.7 to 104.2 ps, with a lead of about 365 ps). On
       30 gates of synthesis the enable is a decision of the pointers in the
       same cycle, 16 to 23 logic cells deep: the row hand-off between the
       current-row reader and the frame stage (-177.8 ps), the rebuild's
       region registers (-167.4 ps), the segment places (-150.2 ps), the back
       and previous keys, the fetch row and the start window's 16 slots
       (284 of the checks, -138.1 ps).
     - high
     - Partly fixed in the RTL, not yet measured after a tree. The lane's
       reset register at its pin takes the reset path. The skid buffer runs
       on the free clock and its free entry copies the port while
       ``in_ready`` is high, so no enable reaches ``in_valid``. The lane gate
       is enabled by flip-flops only, with the busy state registered. The
       rebuild's region registers, the segment places and the start window
       slots follow their inputs while empty, so their gates take a valid or
       busy bit. In the synthesised lane these cones fell from 22 to 32
       cells to 0 to 6, and the write row and middle segment to 19 and 16.
       The lane has 36,563 cells against 36,976 before. Open: the row
       hand-off, ``back_key``, ``prev_key`` and ``front_fetch``, whose
       registers must change exactly when a row finishes or the start moves.
       The hand-off's decision misses at D inputs as well (``part_next``,
       -143.2 ps), so enable muxes, 775 cells a lane, would not close it.
       The pointers' finish decision needs a shorter path. These registers,
       with the rebuild's word row, keep their enable muxes in the lane's
       synthesis (``flow/synth.tcl``), which took synthesis from 120 gates to
       108, so that their enables meet the registers' own clock and setup.
       The lane's tree before repair then read -48.5 ps and 6.2 ns in all,
       against -160.3 ps and 27.5 ns without these changes, and repair
       closed it to -2.5 ps. Routed, the worst paths run into ``u_frame.b``
       and ``back_key`` at D, not at an enable (-9.2 ps).
     - ``gate-enables-1`` (run record "Clock-gate enables on the tree of
       place-21"): the measurement, the synthesised cones and the quick
       bench (``frames``, ``commit``, ``rates``, ``workload``,
       ``overflow``, ``wide``, ``floor_repeats``) with the same results and
       cycle counts. ``lane-cts-1`` and ``lane-3`` (``runs/lane_1.rst``),
       ``lane-signoff-1``.
   * - P27
     - Keys in peer groups of 2 to 4 equal keys: ``1 PRECEDING AND CURRENT
       ROW`` in fours ran at 1.778 rows per cycle, because an end that steps
       4 rows leaves a back region of 12 rows from ``b``, and the row waits
       for a foreground rebuild about once every three key groups. Frames
       ahead of the row took two cycles for each 4-row end step, and frames
       of about 512 rows behind stopped at the reach every other cycle.
     - high
     - Fixed. The start follows to a recent row before the end
       settles, and ``b`` with it. A start left on a recent row is marked,
       so that a 9-row back region from it is still summed from the window
       slot of its first row. The row after a full end step and the entry
       after a full pop are compared in the same cycle, and a peer of the row
       before keeps its start, so ``lo`` is final from its first cycle. The
       end also counts rows within the reach of a bounded start at or below
       the current row, and may settle there once that start is final, so it
       does not wait for ``lo`` to take a moved start. Five peer-group
       segments meet 2.6 (2.834 to 4.000), and ``127 PRECEDING AND CURRENT
       ROW`` in fours runs at 3.176 (run peer-reach-1).
     - ``rates``: peer-group segments on 6,000-row partitions,
       127 PRECEDING in fours among them; ``frames``: 2 PRECEDING in threes
       with the output ready 20% to 65% of cycles, where a kept row's slot is
       loaded again

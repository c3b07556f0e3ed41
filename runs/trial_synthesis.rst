Trial synthesis and the choice of KEYS_PER_CYCLE
================================================

The plan sets ``KEYS_PER_CYCLE`` once after the first synthesis, within 4 to
12, so that the placed design comes nearest 50,000 cells. We synthesised one
lane (``wfe_lane``, with its six macros as black boxes) with Yosys and ABC on
the ASAP7 LVT slow libraries, flattened, before the flow was ready.

============== ================= ========== ================ =====================
KEYS_PER_CYCLE recent rows       cells      cell area (um2)  flip-flops
============== ================= ========== ================ =====================
8              8                 84,802     8,865            11,038
4              4                 67,208     7,245            10,088
============== ================= ========== ================ =====================

Four lanes at 8 keys would be about 340,000 cells, nearly seven times the
planned block and far past the ceiling of 100,000 in the specification's
limits, so ``KEYS_PER_CYCLE`` went to the bottom of its range, 4. The recent
window was then widened back to 8 rows (``RECENT_ROWS``) so that frames of up
to 8 rows keep one row per cycle; that costs four window entries and four
more leaves in the recent-row tree.

Even at 4 the block stays several times over the plan. The flow's own
synthesis (``make synth``, hierarchical, ``SYNTH_ARGS = -noabc``) counted
100,598 cells for one lane including its macros. The size comes from state
that the plan's estimate did not carry: the end window and the start window
are shift registers of 16 and 8 entries of 64 and 80 bits, the recent-row
and step-group reduction trees hold 19 operators of 40 bits, and the result
pipeline, its queue and the boundary queue are all flip-flops. This is listed
as a miss; the next step is to move the windows into narrower storage and to
share one reduction tree.

Since then the row numbers went from 26 to 12 bits, COUNT is computed as a
sum of ones, the recent-row tree starts from the frame's output registers and
the rebuild's write queue holds four words instead of eight. By our count of
the registers removed that is about 1,300 flip-flops per lane; the lane was not
synthesised again on its own to measure it.

Two synthesis trials at RTL ``1d50ae3`` looked for a cheaper mapping before any
further RTL rework. Both were measured and neither was kept:

- The lane with ABC's area script (``ABC_AREA = 1``, the flow's lane synthesis
  otherwise unchanged) gave 105,944 cells against 94,511 with the delay script,
  12% more, so the delay script stays.
- An aggregate operator that forms the sum and the compare in one adder,
  synthesised alone at 48 bits with Yosys and ABC on the RVT slow library,
  gave 699 cells (59.9 um2) against 685 cells (55.3 um2) for the separate add
  and compare, so the operator was left as it was.

The size therefore comes from the state and the multiplexers of the lane's
structures, not from the mapping. A flip-flop count of the lane, read from
Yosys before mapping, found 5,319 bits of registers and 4,730 bits of arrays
held in flip-flops, about 10,000 a lane, against the plan's estimate of a few
thousand for the whole block.

Compass-WFE interface
=====================

This document lists what is seen at the block's ports and registers. The
behaviour of a result is in :doc:`spec`.

Ports
-----

``K`` is the lane, 0 to 3. Lane ports are timed on ``clk``, APB ports and
``irq`` on ``pclk``.

==================== ===== ===== ==============================================
port                 dir   width meaning
==================== ===== ===== ==============================================
``clk``              in    1     core clock, 900 MHz
``rst_n``            in    1     core reset, active low
``pclk``             in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``          in    1     APB reset, active low
``inK_valid``        in    1     row offered
``inK_ready``        out   1     row accepted on a ``clk`` edge with both high;
                                 driven by a register
``inK_key``          in    32    order key, signed
``inK_value``        in    32    value, signed
``inK_index``        in    24    row index
``inK_flags``        in    2     bit 0 first row of a partition, bit 1 last row
``outK_valid``       out   1     result offered; driven by a register
``outK_ready``       in    1     result taken on a ``clk`` edge with both high;
                                 goes straight into a register
``outK_index``       out   24    row index of the result
``outK_agg``         out   48    aggregate
``outK_offset_value`` out  32    LEAD or LAG value
``outK_flags``       out   8     result flags (see the specification)
``psel`` ...         in          APB3 slave: ``psel``, ``penable``,
                                 ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``
``prdata``           out   32    read data
``pready``           out   1     transfer complete
``pslverr``          out   1     error response
``irq``              out   1     level interrupt, ``EVENT & IRQ_ENABLE`` non-zero
``scan_en``          in    1     scan shift enable, 0 in functional mode
``test_mode``        in    1     scan test, 0 in functional mode
``scan_in``          in    9     chain inputs; chains 0 to 7 on ``clk``, 8 on
                                 ``pclk``
``scan_out``         out   9     chain outputs
==================== ===== ===== ==============================================

Both handshakes follow the usual valid and ready rules. The payload must hold
while ``inK_valid`` is high and ``inK_ready`` is low. ``outK_valid`` and the
result stay until taken. ``outK_ready`` may be held low for any time, and the
lane then stops accepting rows once its buffers are full.

Registers
---------

All registers are 32 bits at word addresses. Fields not listed read 0 and
ignore writes.

======== ============ ====== ========= ==========================================
address  name         access reset     fields
======== ============ ====== ========= ==========================================
0x000    ID           R      0x57464501 block identifier
0x004    CONTROL      R/W    0         write bit 0 = 1: commit the staged set;
                                        read bit 0: a commit is in flight
0x008    START_MODE   R/W    0         [1:0] 0 UNBOUNDED PRECEDING,
                                        1 PRECEDING, 2 CURRENT ROW, 3 FOLLOWING
0x00C    START_OFFSET R/W    0         [31:0] start offset, unsigned
0x010    END_MODE     R/W    1         [1:0] 0 PRECEDING, 1 CURRENT ROW,
                                        2 FOLLOWING, 3 UNBOUNDED FOLLOWING
0x014    END_OFFSET   R/W    0         [31:0] end offset, unsigned
0x018    FUNCTION     R/W    0         [1:0] aggregate: 0 SUM, 1 COUNT, 2 MIN,
                                        3 MAX; [8] 0 LAG, 1 LEAD;
                                        [22:16] offset, 0 to 127
0x020    STATUS       R      0         [3:0] lane busy, [7:4] lane holds a set
0x024    EVENT        R/W1C  0         [3:0] wide frame, [7:4] index error,
                                        [11:8] SUM overflow, one bit per lane
0x028    IRQ_ENABLE   R/W    0         same layout as EVENT
======== ============ ====== ========= ==========================================

The reset set is therefore a running SUM (UNBOUNDED PRECEDING to CURRENT ROW)
with LAG 0. Reads of the staging registers return what was written, not what
the lanes use. A lane is busy while it holds any row or result.

An access to an address that is not listed, or a write to ID or STATUS,
completes with ``pslverr`` high, reads 0 and changes nothing. Every transfer
completes in its access phase (``pready`` high), except a commit written while
another is in flight, whose access phase waits with ``pready`` low until the
first has reached the core.

Where requests meet
-------------------

================================================ ==============================
case                                             outcome
================================================ ==============================
APB write to a staging register while a commit   the commit carries the set as
is in flight                                     it was at the COMMIT write;
                                                 the new value waits for the
                                                 next commit
COMMIT while a commit is in flight               ``pready`` stays low until the
                                                 first one has been taken by
                                                 the core, then the second is
                                                 taken
commit while lanes are busy                      partitions already started
                                                 keep their set. A partition
                                                 whose first row is accepted
                                                 after the lane has loaded the
                                                 new set uses it. Between the
                                                 COMMIT access and the load
                                                 (at most 3 ``pclk`` plus 8
                                                 ``clk`` cycles) the order is
                                                 free: a partition uses either
                                                 set as a whole
row offered in the cycle ``rst_n`` falls         the row is accepted or not as
                                                 ``inK_ready`` shows on that
                                                 edge; an accepted row is then
                                                 discarded by the reset two
                                                 edges later, with no result
result offered when ``rst_n`` falls              taken if ``outK_ready`` is
                                                 high on an edge before the
                                                 reset acts, otherwise lost
access in the first cycle after a reset ends     ``inK_ready`` is low until the
                                                 lane holds a set, so the row
                                                 waits; an APB access after
                                                 ``presetn`` completes normally
read of EVENT in the cycle a bit is set          the read returns the old
                                                 value; the bit is set from the
                                                 next cycle
write 1 to an EVENT bit in the cycle it is set   the bit stays set: a new event
again                                            wins over the clear
two results with events in one lane before the   the lane keeps them and both
first reaches ``pclk``                           set their bits (one sticky bit
                                                 per kind and lane)
================================================ ==============================

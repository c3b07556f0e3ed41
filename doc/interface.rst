Compass-WFE interface
=====================

This document lists what is seen at the block's ports and registers. The
behaviour of a result, and the timing of configuration and resets, are in the
Compass-WFE specification.

Ports
-----

``K`` is the lane, 0 to 3. Lane ports are timed on ``clk``, APB ports and
``irq`` on ``pclk``.

===================== ===== ===== ==============================================
port                  dir   width meaning
===================== ===== ===== ==============================================
``clk``               in    1     core clock, 900 MHz
``rst_n``             in    1     core reset, active low
``pclk``              in    1     APB clock, 100 MHz, asynchronous to ``clk``
``presetn``           in    1     APB reset, active low
``inK_valid``         in    1     row offered
``inK_ready``         out   1     row accepted on a ``clk`` edge with both
                                  high; a register gated by the lane's reset
                                  level
``inK_key``           in    32    order key, signed
``inK_value``         in    32    value, signed
``inK_index``         in    24    row index
``inK_flags``         in    2     bit 0 first row of a partition, bit 1 last
                                  row
``outK_valid``        out   1     result offered; a register gated by the
                                  lane's reset level
``outK_ready``        in    1     result taken on a ``clk`` edge with both
                                  high; feeds the output buffer's pointers
``outK_index``        out   24    row index of the result
``outK_agg``          out   48    aggregate
``outK_offset_value`` out   32    LEAD or LAG value
``outK_flags``        out   8     result flags (see the specification)
``psel`` ...          in          APB3 slave: ``psel``, ``penable``,
                                  ``pwrite``, ``paddr[11:0]``,
                                  ``pwdata[31:0]``
``prdata``            out   32    read data
``pready``            out   1     transfer complete; gated by the APB reset
                                  level
``pslverr``           out   1     error response
``irq``               out   1     level interrupt, a register that follows
                                  ``EVENT & IRQ_ENABLE`` non-zero one
                                  ``pclk`` cycle later
``scan_en``           in    1     scan shift enable, 0 in functional mode
``test_mode``         in    1     scan test, 0 in functional mode
``scan_in``           in    9     chain inputs; chains 0 to 7 on ``clk``, 8 on
                                  ``pclk``
``scan_out``          out   9     chain outputs
===================== ===== ===== ==============================================

Both handshakes follow the usual valid and ready rules. The payload must hold
while ``inK_valid`` is high and ``inK_ready`` is low. ``outK_valid`` and the
result stay until taken. ``outK_ready`` may be held low for any time, and the
lane then stops accepting rows once its buffers are full.

The ready register and the two-entry skid buffer behind it run on the free
clock, ahead of the lane's clock gate, so a lane that holds a set raises
``inK_ready`` in the cycle after its reset ends, with no row offered. The sort
engine should still not wait for ``inK_ready`` before it raises ``inK_valid``,
since a lane that holds no set keeps ``inK_ready`` low.

Registers
---------

All registers are 32 bits at word addresses. Fields not listed read 0 and
ignore writes.

======== ============ ====== ========== ==========================================
address  name         access reset      fields
======== ============ ====== ========== ==========================================
0x000    ID           R      0x57464501 block identifier
0x004    CONTROL      R/W    1, then 0  write bit 0 = 1: commit the staged set;
                                        read bit 0: a send to the core is in
                                        flight or waiting
0x008    START_MODE   R/W    0          [1:0] 0 UNBOUNDED PRECEDING,
                                        1 PRECEDING, 2 CURRENT ROW, 3 FOLLOWING
0x00C    START_OFFSET R/W    0          [31:0] start offset, unsigned
0x010    END_MODE     R/W    1          [1:0] 0 PRECEDING, 1 CURRENT ROW,
                                        2 FOLLOWING, 3 UNBOUNDED FOLLOWING
0x014    END_OFFSET   R/W    0          [31:0] end offset, unsigned
0x018    FUNCTION     R/W    0          [1:0] aggregate: 0 SUM, 1 COUNT, 2 MIN,
                                        3 MAX; [8] 0 LAG, 1 LEAD;
                                        [22:16] offset, 0 to 127
0x020    STATUS       R      0          [3:0] lane busy, [7:4] lane holds a set
0x024    EVENT        R/W1C  0          [3:0] wide frame, [7:4] index error,
                                        [11:8] SUM overflow, one bit per lane
0x028    IRQ_ENABLE   R/W    0          same layout as EVENT
======== ============ ====== ========== ==========================================

The reset set is therefore a running SUM (UNBOUNDED PRECEDING to CURRENT ROW)
with LAG 0. Reads of the staging registers return what was written, not what
the lanes use.

CONTROL bit 0 reads 1 while any send of a set to the core is in flight or
waiting to start: after a COMMIT, after the APB reset (so it reads 1 from the
end of that reset until the reset values have been sent), and while the
register file answers the core's request after a core reset. A lane is busy
from the moment it takes a row until that row's result has been taken at
``outK``. STATUS and EVENT follow the lanes within 12 ``pclk`` cycles.

An access to an address that is not listed, or a write to ID or STATUS,
completes with ``pslverr`` high, reads 0 and changes nothing. Every transfer
completes in its first access cycle (``pready`` high), except a COMMIT written
while CONTROL bit 0 reads 1, whose access phase waits with ``pready`` low
until bit 0 would read 0, that is until the core has acknowledged every send
in flight or waiting, and the first transfers after ``presetn`` (below). Read
data is taken at the edge that ends the setup phase.

Where requests meet
-------------------

================================================ ==============================
case                                             outcome
================================================ ==============================
APB write to a staging register while a send is  the send carries the set as it
in flight                                        was at the COMMIT write; the
                                                 new value waits for the next
                                                 commit
COMMIT while a send is in flight                 ``pready`` stays low until the
                                                 core has acknowledged that
                                                 send, then the COMMIT
                                                 completes and its set is sent
commit while lanes are busy                      partitions already started
                                                 keep their set. A partition
                                                 whose first row is taken
                                                 before the COMMIT transfer
                                                 starts uses an older set. One
                                                 taken more than 3 ``pclk``
                                                 plus 8 ``clk`` cycles after
                                                 the COMMIT access completes
                                                 uses the new set, unless the
                                                 lane's other slot is still in
                                                 use. In between the order is
                                                 free: a partition uses either
                                                 set as a whole
two commits reach a lane whose other slot is in  the first waits in the lane
use                                              and the second replaces it;
                                                 partitions may go from the
                                                 old set straight to the second
COMMIT during the core reset                     completes normally; the core
                                                 drops the set and asks for the
                                                 committed set after its reset
``presetn`` falls while a send is in flight      the set may be lost. The lanes
                                                 may receive one extra copy of
                                                 the last set sent, then the
                                                 reset values, in that order,
                                                 the reset values within 5
                                                 ``pclk`` plus 8 ``clk`` cycles
                                                 after ``presetn`` rises
row offered when ``rst_n`` falls                 the row is accepted or not as
                                                 ``inK_ready`` shows on each
                                                 edge; ``inK_ready`` drops
                                                 after the third edge, and a
                                                 row accepted on the first,
                                                 second or third is discarded
                                                 on the fourth, with no result
result offered when ``rst_n`` falls              taken if ``outK_ready`` is
                                                 high on the first, second or
                                                 third edge, otherwise lost
result with an event taken shortly before        the result is valid, but its
``rst_n`` falls                                  EVENT bit may stay unset if it
                                                 was taken less than 12
                                                 ``pclk`` cycles before
                                                 ``rst_n`` falls or on the
                                                 first three edges after
access in the first cycle after a reset ends     the lanes run from the fourth
                                                 ``clk`` edge after ``rst_n``
                                                 rises, and ``inK_ready`` is
                                                 low until the lane holds the
                                                 resent set, so the row waits;
                                                 ``outK_valid`` is low. Every
                                                 lane holds the committed set
                                                 again, and raises
                                                 ``inK_ready``, within 5
                                                 ``pclk`` plus 16 ``clk``
                                                 cycles after ``rst_n`` rises.
                                                 A transfer whose setup phase
                                                 is sampled on the first or
                                                 second ``pclk`` edge after
                                                 ``presetn`` rises completes on
                                                 the fourth edge, with wait
                                                 states, and its read data is
                                                 taken on the third. Later
                                                 transfers complete in their
                                                 first access cycle
read of EVENT whose setup phase ends on the      the read returns the old
edge that sets a bit                             value, and the bit reads 1
                                                 from that edge on. ``irq``
                                                 follows EVENT one cycle later,
                                                 so it can be high just after a
                                                 read that returned the bit
                                                 clear
write 1 to an EVENT bit in the cycle it is set   the bit stays set: a new event
again                                            wins over the clear
two results with events in one lane before the   the lane keeps them and both
first reaches ``pclk``                           set their bits (one sticky bit
                                                 per kind and lane)
================================================ ==============================

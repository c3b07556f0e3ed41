Second placement, after the start-window fix
============================================

The RTL at ``e87e467`` carries the start-window change of ``7220757``: the
front-stack limit ``b - s`` and the floor gap ``floor - s`` come from
registers, new window entries are written before the shift, and ``lo`` follows
the registered start. It went through synthesis and timing-driven global
placement (``make ci-place``, flow as at ``e87e467``) and was timed with
placement parasitics at the slow corner, the flow's constraints variant.

====================================== ============ ============
figure                                 place-1      place-2
====================================== ============ ============
worst lane register path               -672 ps      -817 ps
worst path of the run                  (bound)      -1,160 ps
global placement time                  1,757 s      2,436 s
====================================== ============ ============

The change did not help. The worst lane path now starts at the frame's
partition index (``u_lane1/u_frame/part``), goes through the 16-way select of
the partition's last row in the boundary queue and its compare with the rows
in the end window, the end pointer's stop and step logic, and ends at the
start window's key and suffix registers through the row-finish enable. The
next change is to keep the current partition's last row and its known flag in
registers of the frame, refreshed every cycle, which costs one cycle of delay
when a partition's end becomes known; it is not made yet.

The run's worst path, -1,160 ps, ends at ``scan_out[0]``: in the flow's
variant the scan ports carry the nominal 100 ps budget while the chain-end
wires cross the die. Shift timing at 10 ns was not judged here.

Not run: detailed placement, clock tree, routing and sign-off timing for this
RTL. Three well-founded attempts at the -55 ps gate have not been made yet;
this is the second measured placement and the first RTL pass against it.

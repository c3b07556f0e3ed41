Scan swap and the crossing bounds
=================================

Run ``place-1`` reported a worst slack of -12.8 ns on a path from the ``clk``
source to the delay buffer's ``wclk`` pin, and -4.2 to -4.6 ns on APB and
``scan_in[8]`` paths, all in the group ``path delay`` with a bound of
1,111 ps::

  Startpoint: clk (clock source 'clk')
  Endpoint: u_lane0/u_delay/u_ram/wclk (internal path endpoint)
  Path Group: path delay
   13240.5 13926.4 ^ u_lane0/u_lane_gate/u_icg/GCLK (ICGx2_ASAP7_75t_L)
        -12815.4   slack (VIOLATED)

The constraints bound each crossing with ``set_max_delay -from CLOCK -to
CELLS``. The flow's SDC after synthesis still had the cell lists, but the one
written after the floorplan had lost them::

  1_synth.sdc      set_max_delay -ignore_clock_latency -from [get_clocks {clk}]
                     -to [list [get_cells {u_status0/set_index_error$_SDFF_PP0_}] ...
  2_floorplan.sdc  set_max_delay -ignore_clock_latency -from [get_clocks {clk}] 1111.0000

The scan swap rebuilt every flop under its own name after the SDC was read.
OpenSTA dropped the destroyed instances from the exceptions, and an exception
without its ``-to`` end covers every path from its clock. The hold false paths
went the same way, so every hold check from ``clk`` and ``pclk`` was off in
the flow. A small case (one flop, one ``set_max_delay``) showed the same.

The swap now runs on the synthesised database before any constraint is read
(``flow/scan_swap.tcl``, called by the Makefile after ``1_synth.odb``), so the
floorplan reads the SDC against the scan flops by name. CI compares the
exception commands of ``1_synth.sdc`` and ``2_floorplan.sdc`` and fails when
they differ.

=================================== ============================= ===================
figure                              ``place-1`` (swap after SDC)  ``place-2``
=================================== ============================= ===================
``set_max_delay`` with a ``-to``    0 of 6                        6 of 6
hold false paths with a ``-to``     0 of 4                        4 of 4
worst slack in ``path delay``       -12,815 ps                    see ``place_2.rst``
=================================== ============================= ===================

The seventh bound and the fifth hold false path start at ``scan_en`` and
``test_mode`` and have no ``-to`` in the constraints themselves.

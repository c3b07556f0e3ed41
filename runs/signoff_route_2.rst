Whole sign-off run on route-2
=============================

This is ``signoff run signoff/wfe.toml -j 4`` as one run, on the final
database and GDS of ``route-2`` (``runs/route_2.rst``). The run used a
checkout of ``55d9718`` (the RTL of ``83f120b``, the flow that made the
layout) with three files taken from ``90e676d``: the sign-off configuration
(``patience = 4``), the pending list, and the shift constraints, which no
longer check hold on the functional paths between ``clk`` and ``pclk``. So
the function and logic checks judge the RTL that the layout was made from,
and the shift mode is judged with the constraints of main. The run started
at 01:13 and had not ended when this record was written (see "Not finished"
below). The reserved flag bit that ``structure`` flagged was listed under
``[[allow]]`` in ``5713782``, after the run had started.

Verdicts
--------

The tool's lines, in the order they came, with the time since the run's
start::

  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 68 s
  PASS  design       14 of 14 items passed, 81 s
  N/A   antenna      the kit has no antenna rules
  OPEN  bench        13 of 15 items passed, 128 s
  OPEN  coverage     1 of 2 items passed, 154 s
  FAIL  structure    5 of 6 items passed, 190 s
  OPEN  mutants      0 of 1 items passed, 195 s
  PASS  placement    4 of 4 items passed, 335 s
  PASS  equiv        6 of 6 items passed, 549 s
  PASS  crossings    7 of 7 items passed, 640 s
  FAIL  gatesim      18 of 22 items passed, 2232 s
  OPEN  lvs          6 of 7 items passed, 3594 s
  FAIL  rtl          4 of 6 items passed, 3704 s
  FAIL  drc          3 of 11 items passed, 5626 s
  PASS  grid         7 of 7 items passed, 6121 s
  OPEN  electrical   6 of 13 items passed, 6887 s
  PASS  parasitics   3 of 3 items passed, 6900 s
  OPEN  slack        27 of 36 items passed, 6910 s
  PASS  corners      11 of 11 items passed, 6910 s
  PASS  power        4 of 4 items passed, 12957 s
  PASS  macros       11 of 11 items passed, 13090 s

OPEN means that every failing item is on the pending list, FAIL that one is
not.

Findings
--------

``size``: 349,980 cells, buffers and ties aside, against at most 150,000
(the RTL of ``83f120b``).

``bench``, ``coverage``, ``mutants``: the two throughput runs of that RTL
miss (frames of 512 rows 0.884 and 0.883, the 448/56 pattern 2.111 and
2.319), so coverage and mutants cannot run. Main has since met the first and
half of the second (``runs/rate_frames_1.rst``,
``runs/rate_partitions_1.rst``).

``structure``: ``outK_flags[7]`` is constant, as the specification says of
the reserved bit. Listed under ``[[allow]]`` since.

``gatesim``: the synthesised and the final netlist pass every functional run
from every start (seeds 1 to 3 and all ones), and fail only the two
throughput runs, by the same figures as the RTL::

  fail final/test=rate_frames: fails from seed1, seed2, seed3, ones: BENCH FAIL: rate_frames:
       2 segments below 2.6 rows per cycle: frames of 512 rows from even rows 0.884; ...

``equiv`` passed: the final netlist, scan aside, matches the synthesised one.

``rtl`` failed::

  fail registers: 384 of 40309 registers' next states differ from the RTL:
       u_lane0.u_frame.window_value[1][0], u_lane0.u_frame.window_value[1][10], ... and 379 more
  error macros: 4 of 3364 macro inputs are undecided, with differences elsewhere:
       u_lane3.u_delay.u_ram/wdata_in[51], ...
  note: 128 registers of the final netlist have no partner: u_lane0.u_frame.window_value[0][32], ...

The points that are not proved are 128 differing (``window_value[1]`` of each
lane), 256 unmatched (``window_value[0]`` and ``done_fast_value``), 128 only
in the final netlist (``window_value[0][32..63]``), 621 undecided registers
and 4 undecided macro inputs. In the netlist the 16 x 32 window array is
named as ``window_value[0][0..255]`` and ``window_value[1][0..255]``, as if
synthesis had made it a memory of two 256-bit words before mapping it to
flip-flops, so the names no longer give the RTL's entry and bit. Our reading
is that the comparison pairs the wrong bits. That is not proved, and the
``equiv`` pass does not show that the RTL and the netlist agree.

``lvs``: 674 shorts, the residue of the unfinished detailed route.

``drc``: the deck ran on 346 of the die's 1,729 windows. 177 markers in 8
rules that stock blocks do not break, mostly on M4 in the north band::

  fail rule/M4.S.2: 78 of 'Min. horizontal spacing between M4 : 40nm' at (362.05, 150.44) ...
  fail rule/M4.AUX.3: 37 of 'M4 may not bend' at (364.40, 146.06) ...
  fail rule/M4.S.1: 30 of 'Min. vertical spacing between M4 : 24nm' at (364.31, 152.29) ...
  fail rule/V4.S.1-2-3: 17 of 'Min. spacing between V4 : 33nm' at (148.64, 114.49) ...
  note: 201126 markers lie in 18 rules that stock blocks break too, and are not judged

The router reported 16,400 violations after its second pass, so these are
expected where it stopped.

``slack`` (no repair after synthesis)::

  fail setup/func/SS: -0.40453 ns, u_lane3/u_frame/start_threshold[4] to u_lane3/u_frame/front_left[11];
       11707 of 83022 endpoints miss, by 1976 ns in all
  fail output_setup/func/SS: -0.11646 ns, u_core_reset/second_stage to out2_valid; 5 of 496 endpoints miss
  fail hold/func/SS: -0.12894 ns, scan_in[7] to u_lane3/u_frame/front_suffix[6][30]/SI; 886 of 83010 endpoints miss
  fail hold/func/FF: -0.092201 ns, scan_in[7] to ...; 2065 of 83010 endpoints miss
  fail hold/shift/SS: -0.12894 ns, scan_in[7] to ...; 886 of 82996 endpoints miss

With the shift constraints of ``90e676d`` the shift hold misses are the same
ports and skid registers as in ``func``. The earlier group run, with the old
constraints, read -536.6 ps at the configuration crossing's registers (review
row P15).

``electrical``: 115 pins at SS (64 TT, 162 FF) with slews over 320 ps, worst
365 ps in lane 0's frame unit, and ``scan_in[6]``, ``scan_in[7]`` and
``scan_out[7]`` without a port buffer. Every scan port has a buffer from
``90e676d`` on.

``placement``, ``grid``, ``parasitics``, ``corners``, ``crossings``,
``equiv``, ``macros`` and ``power`` passed. The power check notes that its
activity comes from a run without cell delays, so glitch power is left out,
and that the macros' power is only what their views state, so power and IR
drop are estimates.

Not finished
------------

When this record was written, five hours and seven minutes into the run,
it had finished the audit of the shift constraints
(``timing/shift/SS/audit.tcl``, about two hours) and was in the second
phase of that of ``func`` (120 of 920 ports), and ``routing``, ``ir``,
``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``levels``, ``goals``
and ``faults`` had no verdict. A second run with ``--only
power,ir,clocks,macros,routing -j 2``, started after three hours, was
stopped after an hour and a half without a verdict, since it had to time
every corner again first. The run's totals (power, IR drop) are written
only when it ends, so none is quoted here. At this size a whole run takes
longer than a working session, mostly in the constraint audits.

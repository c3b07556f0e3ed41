Register names of the frame window and the RTL comparison
=========================================================

The full sign-off run on the routed database of ``route-2`` (RTL ``83f120b``)
failed the ``rtl`` check, which compares the final netlist with the RTL
register by register. The equivalence check of the synthesised netlist
against the final netlist passed, so the fault lay between the RTL and
synthesis. The tool's lines::

  384 of 40309 registers' next states differ from the RTL: u_lane0.u_frame.window_value[1][0] ...
  4 of 3364 macro inputs are undecided: u_laneK.u_delay.u_ram/wdata_in[51]
  128 registers of the final netlist have no partner: u_lane0.u_frame.window_value[0][32] ...

Every register that differed or had no partner belonged to the frame
window, 32 bits of ``window_value`` and 32 bits of ``done_fast_value`` in
each lane. The 621 undecided registers were mostly in the frame stage.

Cause
-----

``window_value`` and ``window_key`` are arrays of 16 entries of 32 bits in
the frame stage, written entry by entry in a loop, and ``read_slang`` hands
both to synthesis as memories. Every read and write of ``window_value`` is at
a constant, adjacent address, so the memory pass of the synthesis script
merges its ports into wide ones and maps the array as two words of 256 bits.
The flip-flops take the word's name and a bit number up to 255
(``window_value[1][0]`` to ``window_value[1][255]``), which no longer name
the entry and bit of the RTL. ``window_key`` is also read at a variable
index by the start pointer, so its ports stay one entry wide and its
flip-flops keep their names.

The comparison pairs registers by their names where it can. The netlist's
``window_value[1][0..31]`` were therefore compared with the RTL's entry 1,
and differed, and 32 netlist flip-flops of each lane found no partner. The
fast-path results (``done_fast_value``) are loaded from the window, and 32 of
their bits were left unmatched with it. The names were our reading of the
failure until the change below, which renames the flip-flops and nothing
else, cleared every miss.

We checked this on one lane before the whole design. ``signoff run --only
rtl`` was pointed at a scratch configuration whose top is ``wfe_lane``, with
a database read from the lane's synthesised netlist, on the unchanged flow::

  FAIL  rtl          5 of 6 items passed, 241 s
          fail registers: 96 of 8837 registers' next states differ from the RTL: u_frame.window_value[1][0], ...
          note: 32 registers of the final netlist have no partner: u_frame.window_value[0][32], ...

The lane alone gives exactly one quarter of the top's misses, so the fault
is inside the lane.

Change
------

A short script in the synthesis canonicalize step (``flow/synth_arrays.tcl``,
``SYNTH_CANONICALIZE_TCL``) maps ``window_value`` to flip-flops with Yosys's
memory pass and ``-nowiden`` before the synthesis script runs. The other
memories go through the stock pass as before. The flip-flops are now
``window_value[0][0]`` to ``window_value[15][31]``, entry and bit, like those
of ``window_key``. The RTL is unchanged.

Mapping every array early also gives the right names, but it cost 1,926
cells per lane with ``memory_collect`` and ``memory_map`` (88,268 cells) and
946 with the memory pass and ``-nowiden`` (87,288), because the early pass
runs before the logic is optimised. With ``window_value`` alone the lane came
out 521 cells smaller than before.

Results
-------

Lane figures are from ``make`` of the lane netlist at ``5713782`` (before)
and ``20a8b17`` (after). The comparisons ran on the synthesised netlists,
not on a routed database.

========================================= ============== ==============
figure                                    before         after
========================================= ============== ==============
lane cells                                86,342         85,821
lane cell area, um2 (macros aside)        9,951          9,909
lane flip-flops                           9,141          9,141
lane ``rtl``: registers that differ       96 of 8,837    0 of 8,837
lane ``rtl``: next state differs          32             0
lane ``rtl``: RTL register unmatched      64             0
lane ``rtl``: netlist registers unpaired  32             0
lane ``rtl``: undecided registers         136            2
lane ``rtl``: macro inputs proved         841 of 841     841 of 841
lane ``rtl``: verdict                     FAIL (241 s)   PASS (299 s)
========================================= ============== ==============

After the change the lane passes with one note::

  PASS  rtl          7 of 7 items passed, 299 s
          note: not a full proof: 2 of 27518 compare points rest on 20000 random cycles (u_frame.done_fast_mask[11], u_input.pair_number[0])

The random item reads ``0 differences from the RTL in 64 random runs of
20000 cycles``. The lane check took about 5 min and 2.2 GB.

The undecided delay-buffer input
--------------------------------

Bit 51 of the delay buffer's write data is the last-row flag of the word that
a LEAD row holds back, ``{8'd0, wide, empty, overflow, error, last, first,
2'b00, agg}``. The flag is ``part_end_known[part] && part_last_row[part] ==
row`` for the row at the head of the result queue, and the bit is written
only while a LEAD row is held; otherwise the upper half of the word is 0. The
RTL has no fault there. On the lane alone, with its inputs free, all 841
macro inputs were proved before and after the change, so the top's undecided
bit 51 is a point that the solver left open at the top level, not a
difference. Whether it stays open there was not checked.

The whole design
----------------

``make synth`` built the whole design on both flows (3 min 46 s and
3 min 37 s, 1.4 GB), and the scan swap turned 37,037 flip-flops into scan
flip-flops in each. The lane modules of these netlists are byte for byte the
netlists that the lane checks above judged. The joined netlist of the change
has ``window_value[0]`` to ``window_value[15]`` in every lane, and that of the
unchanged flow ``window_value[0]`` and ``window_value[1]``.

The whole design was then checked on the synthesised database of
``14fbab2``, which has the clock gates of synthesis as well, with a scratch
copy of the sign-off configuration whose database is ``1_synth.odb``
(``signoff run ... --only rtl -j 2``, 31 min 34 s, 7.1 GB at most)::

  PASS  rtl          7 of 7 items passed, 1862 s
          note: compared only with scan_en = 0, test_mode = 0
          note: not a full proof: 8 of 113434 compare points rest on 20000 random cycles
                (u_lane0.u_frame.done_fast_mask[11], u_lane0.u_input.pair_number[0], ...)

So every register of the whole design and every macro input, the delay
buffer's bit 51 among them, matched the RTL, and the clock gates of synthesis
were proved as enables.

Not run
-------

The whole design was not checked on the unchanged flow, so the top-level
before figure is that of ``route-2``. No database was placed or routed with
the change, so the check has not yet judged a final netlist from it.

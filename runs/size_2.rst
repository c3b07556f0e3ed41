Block size after the second round of unit cuts
==============================================

The run is ``size-2``: the flow's synthesis of the whole design (``make
synth``, lane and top side by side) and sign-off's ``size`` check on it, at
the RTL of ``1b527ad``. That RTL holds three rounds of cuts made side by
side, one unit group each, every one with the bench's figures unchanged:

- input and current-row units (``runs/input_size_1.rst``)
- result unit, back aggregate and front stack (``runs/result_size_1.rst``)
- frame unit, second round (``runs/frame_size_2.rst``)

Each record gives its own changes, measured on its unit alone. This record
gives the figure that the three make together.

Result
------

Sign-off's lines, at ``193c08a`` (the start of the round), at
``85061b6`` (input and current-row cuts merged) and at ``1b527ad`` (all
three)::

  fail cells: 2.3918e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
  fail cells: 2.1844e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
  fail cells: 1.886e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

============================= ========= ========= =========
figure                        193c08a   85061b6   1b527ad
============================= ========= ========= =========
logic cells (sign-off size)   239,183   218,440   188,603
cells with buffers and ties   266,023   242,620   211,811
flip-flops                    36,893    36,441    34,061
============================= ========= ========= =========

One lane in the same synthesis, cells with buffers and each unit's operator
instances:

===================== ========= =========
unit                  193c08a   1b527ad
===================== ========= =========
frame                 25,755    24,727
result                16,132    12,342
front stack           5,357     4,369
back aggregate        4,914     3,695
input                 7,618     3,397
current row           5,695     3,388
configuration copy    494       494
lane                  66,059    52,506
===================== ========= =========

Every unit's count moves by a few hundred cells between syntheses when
anything in the lane changes, so a unit's figure here need not equal its own
record's to the cell.

What remains
------------

The block is still 38,603 cells over the limit of 150,000, and 88,603 over
the ceiling of 100,000. The frame unit is now almost half of every lane. The
cuts that the three rounds found but left (estimates from their records):

- ports of the input, current-row, configuration and back aggregate units
  still take an inverter after a flip-flop's inverted output, about 1,500
  cells a lane
- the fast path's masked values could be set to the operator's identity in
  the frame unit, which saves leaf selects in the result, up to about 485
- COUNT's constant at the operators' leaves, about 350

Together these come to about 9,000 cells for the block. Shallower windows
were measured in the frame round and lose rate (a 15-entry end window takes
448 FOLLOWING from 2.700 to 2.520), and an 8-entry boundary queue takes
one-row partitions from 4.000 to 2.288. The limit therefore needs a change
of structure in the frame unit, whose windows, start keys and fast path hold
most of its cells.

This RTL was also placed on the freeze outline (839.7 by 167.94 um) with
timing-driven placement and no repair (``make place WFE_PLACE_REPAIR=0``, run
``place-13``). Setup at SS after detailed placement was -260.3 ps, TNS
-307.4 ns, the worst endpoints in lane 2's start window refill
(``front_fetch``), before any repair. That outline is no longer the block's
(specification, "Floorplan"). The same RTL placed the same way on the new
outline of 796.5 by 159.3 um (run ``place-14``, flow of ``bb7cb27``) gave
-188.7 ps, TNS -275.0 ns, with ``prev_key`` of lane 3's frame unit and the
result unit's first group stage the worst endpoints. Its database was lost
when a floorplan check was started without ``WFE_PLACE_REPAIR=0``, whose
value the placement stage's inputs include, so the stage began again and
was stopped, and only the stage's own timing report remains. No check
beyond ``size`` ran on this synthesis here. The bench, coverage and mutant figures of the merged RTL come
from CI (README).

Two later merges
----------------

The port inverter cuts (``runs/port_inverters_1.rst``) and the finished-row
registers' new enable (``runs/done_enable_1.rst``) followed. The same
synthesis and check at ``51ea2ff``, with both merged::

  fail cells: 1.8842e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

That is 188,415 cells, with buffers and ties 211,067, and one lane of
52,320. The units of the port inverter round lost 588 cells a lane, as their
record gives, but the frame unit came out 620 cells larger than at
``1b527ad`` (25,347 against 24,727), although its only change saved 81 cells
on the unit alone. On the port inverter branch without that change the same
check gave 184,523. So between syntheses the whole-design figure moves by a
few thousand cells with the frame unit's mapping, and only a larger change of
structure will show clearly in it.

SLVT share and pin checks on the placed base outline
====================================================

Two of the specification's targets are measured by our own scripts and not by
the sign-off command: the SLVT share of the cells (32% at most) and the pin
coordinates of the two outlines of the late north-edge cut.
``scripts/check_vt.tcl`` counts the cells of a database by Vt, and
``scripts/check_pins.tcl`` holds a database to the pin file, or a
reduced-height database to the base one. Both were run at ``0cbe27e`` through
the flow's environment with two threads, on copies of the base tree's
``3_4_place_resized.odb`` (global placement without timing, as CI places it,
then ``repair_design``) and of the ``wfe.pins`` that the floorplan stage wrote.
``WORK`` pointed to a separate folder, so the build tree was only read::

  make WORK=<folder> NUM_CORES=2 CHECK_ODB=<copy>/3_4_place_resized.odb \
    PIN_FILE=<copy>/wfe.pins check-vt check-pins check-vt-bad \
    check-pins-bad check-outlines-bad

Results
-------

=============================== ================ ==============================
check                           limit            placed base outline
=============================== ================ ==============================
SLVT share, logic cells, count  32%              17.98%, **pass**
SLVT share with taps, count     for information  17.14%
SLVT share of logic cell area   for information  15.27%
pin file against the database   no miss          930 ports, 0 misses, **pass**
pin file edges and order        no miss          0 misses, **pass**
outline comparison              no miss          not run, no reduced outline
=============================== ================ ==============================

The judged share counts every standard-cell instance that holds logic, tie
cells included, and leaves out taps, fill, decap and the 24 macros. Taps,
fill and decap hold no logic, and counted in they would mostly dilute the
share. At this stage the database has taps (all LVT) but no fill or decap::

  standard cells                     LVT       RVT      SLVT       all
  logic cells, by count            67058    226639     64384    358081
  taps, fill, decap, by count      17584         0         0     17584
  logic cells, area um2            17676     23012      7333     48021
  PASS SLVT share 17.98%, limit 32%

The pin check found every one of the 930 ports in the pin file once, and each
database pin on the file's layer, at its centre and with its size, compared
in database units. In the file the in* pins are on the north edge, out* on
the south, the clocks, resets, APB and ``irq`` on the west and the scan ports
on the east. Lanes run west to east, and the bits of all 37 buses are in
order at one pitch a bus::

  ports: 930 in the database, 930 in the pin file
  PASS pin file read, every port once
  PASS database pins at the pin file's layer, position and size
  PASS pin file edges: in* north, out* south, clocks, resets, APB and irq west, scan east
  buses: 16 north, 16 south, 3 west, 2 east
  PASS pin file order: lanes west to east, bus bits in order at a fixed pitch

The bus pitch is the bus's most common step and must be a whole number of
edge pitches. ``scan_in`` and ``scan_out`` step two side pitches, because each
chain's input and output stand together. A result bus may step off pitch
where it crosses from one of its lane's channels to the next.

Bad cases
---------

Each check failed on its bad input with exactly the misses listed in
``tests/cases/``, which the targets compare with the coordinates masked.

``check-vt-bad`` swapped 60,945 LVT and RVT logic cells to their SLVT twins,
the first in netlist order, up to 35%::

  SLVT share 35.00% of 358081 logic cells by count (judged)
  SLVT share 33.36% of 375665 standard cells with taps, fill and decap
  SLVT share 32.48% of the logic cell area
  FAIL SLVT share
    SLVT share 35.00% by count is above the limit of 32%

``check-pins-bad`` moved ``out1_agg[30]`` east by one M5 track (48 nm) and
swapped ``in2_value[10]`` and ``in2_value[11]``. Against the good pin file the
database shows the three pins off their places, and with the same two edits
in the pin file too, the order check shows the swap and the two uneven steps::

  FAIL database pins at the pin file's layer, position and size
    out1_agg[30] is M5 at (345.900 0.000), 0.024 x 0.240 um in the database, the pin file has M5 at (345.852 0.000), 0.024 x 0.240 um
    in2_value[10] is M5 at (568.476 181.440), 0.024 x 0.240 um in the database, the pin file has M5 at (567.516 181.440), 0.024 x 0.240 um
    in2_value[11] is M5 at (567.516 181.440), 0.024 x 0.240 um in the database, the pin file has M5 at (568.476 181.440), 0.024 x 0.240 um
  FAIL pin file order: lanes west to east, bus bits in order at a fixed pitch
    in2_value[11] lies west of in2_value[10]
    out1_agg[29] to out1_agg[30] 0.432 um, out1_agg pitch 0.384 um
    out1_agg[30] to out1_agg[31] 0.336 um, out1_agg pitch 0.384 um

``check-outlines-bad`` lowered the die's north edge of a copy by 3% of the
height (5.443 um) and moved the 368 north pins down with it. That copy passed,
with 562 south, west and east pins compared. A second copy with
``out2_index[5]`` also moved east by a track failed on that pin alone::

  north edge lowered by 5.443 um, 3.000% of the base height of 181.440 um
  PASS outlines differ only at the north edge
  PASS same ports in both outlines
  FAIL south, west and east pins at the same coordinates
    out2_index[5]: base M5 (493.008 -0.120) to (493.032 0.120), reduced M5 (493.056 -0.120) to (493.080 0.120)
  PASS north pins at the same x offsets and depth below the edge

Outside the listed cases, a copy whose die was lowered but whose north pins
stayed put failed on all 368 north pins, the base against itself failed the
outline test with no cut, and a pin file with an unreadable line, a port
listed twice and a port left out failed on all three.

Open and unchecked
------------------

The SLVT share was taken before setup repair, the clock tree and hold repair,
which swap and add cells. No repaired database was at hand, so the share must
be taken again on the routed design. Neither check is in CI or in
``make signoff`` yet.

No reduced-height outline exists yet, so the comparison has run only on the
copies above, which move the die and the pins and nothing else. It accepts a
cut within 0.05 points of 3% of the height (5.35 to 5.53 um at 181.44 um), so
a cut rounded to whole rows passes. Note that the floorplan check's 5:1 test
(within 0.05) will fail on a reduced outline of 907.2 by 176.0 um, which is
5.15:1.

The floorplan check already holds the database's pins to their edges, lane
slices, bit order and spacing, and the pin check holds the pin file to its
edges and order, so the two overlap on different inputs. A bus of two bits
(the flags) has a single step, so that step is held only to a whole number of
edge pitches. The pins' placement status is not checked.

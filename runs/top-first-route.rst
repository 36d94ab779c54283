First detailed route of the top
===============================

The runs below are the first detailed routes of the top on the floorplan
with the slices' bus pins in lines along the logic band (record *Slice pins
over the SRAM rows*). All use the final views of run slice-r1 and the RTL,
placement and tree of run top-t11 (commit a494200, flow d363142), built
again without repair as run top-t11n. Detailed routing ran on 8 threads.

Unrepaired tree, stock grid (top-r1)
------------------------------------

Run top-r1 took the tree of top-t11n through CUGR
(``SKIP_INCREMENTAL_REPAIR=1``: 12,864 nets over capacity, wire overflow
1,432) into the detailed router, which reached 42.6 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 5
     - 10
     - 15
     - 16
     - 17
     - 20
   * - violations
     - 25,281
     - 2,961
     - 2,114
     - 889
     - 593
     - 439
     - 393
     - 392
     - 1,035
     - 569
   * - minutes
     - 32
     - 36
     - 7
     - 3
     - 1
     - 1
     - 2
     - 3
     - 1
     - 3

In the reports of iterations 5, 10 and 15 (593, 439 and 393 markers),
every marker lay within 1.5 um of one of the slices' two pin lines, at
y = 44.90 um (egress) and 152.99 um (ingress). Of the 393 of iteration 15,
230 were on M6, 116 on M7, 43 on V6 and 4 on M5, and 217 were shorts, for
example::

    violation type: Short
        srcs: net:eg_data\[1751\] net:eg_data\[1753\]
        bbox = (834.6130, 44.9920) - (834.7310, 45.0240) on Layer M6

94 of them name VDD or VSS. None lay in the centre, although the global
route's overflow is mostly there (below). The run was stopped in iteration
21, after about 1 hour 50 minutes of routing, since it had stopped
converging.

Global-route overflow by region
-------------------------------

The top's M6 straps (offset 0.513 um, pitch 10.8 um) put a VSS and VDD pair
from 44.109 to 44.781 um, 0.12 um below the egress line, and from 152.109
to 152.781 um below the ingress line, since ``pins.tcl`` places each line
only 0.1 um clear of such a pair. The global router has 2.85 M6 tracks on
each gcell edge along the egress line. The capacity model of the record
*Top buses in the channels, and the top's first tree on the new
floorplan*, rebuilt on this database, gives the overflow by region (wire
units, vias left out):

.. list-table::
   :header-rows: 1

   * - region
     - top-r1
     - top-r3
   * - over the eight slices (M5 to M7)
     - 117
     - 22
   * - channels
     - 45
     - 17
   * - centre, M4
     - 380
     - 455
   * - centre, M6
     - 671
     - 684

Over the slices nearly all of it lay on the gcell row of the egress line.
In the centre, 84% of the overflow in top-r1 is on the centre's own nets
(sequencer and pending table), from y = 33 to 100 um around x = 490 um; the
densest 19 um bins of the placement there hold 50 to 59% cells against 35%
over the whole centre. The detailed router resolved all of it in top-r1.
Top-r3 carries 6,411 more cells, most of them hold cells in the centre.

The top-r3 column is after the M6 straps were moved (below).

Repaired tree and hold in rounds (top-r2)
-----------------------------------------

Run top-r2 repaired setup on the tree of top-t11n as the tree stage does
(worst fifth of the endpoints): -184.7 ps (TNS -8,510 ps) to +0.02 ps
(TNS 0) in 55 minutes, as in top-t11. Hold was then repaired in rounds with
``hold_batch.tcl``: one HB delay cell for each endpoint under the 10 ps
margin at FF, chosen from one timing update and only where the endpoint's
setup slack at SS carries the cell, then legalization and a new round.

.. list-table::
   :header-rows: 1

   * - round
     - endpoints under 10 ps at FF
     - cells in
     - worst hold after (ps)
   * - 1
     - 4,301
     - 4,301
     - -38.2 (TNS -10,034)
   * - 2
     - 1,564
     - 1,564
     - -2.7 (TNS -109)
   * - 3
     - 496
     - 496
     - -1.0
   * - 4
     - 49
     - 49
     - -1.0
   * - 5
     - 1
     - 1
     - -1.0

No endpoint was left under the margin at FF; the -1.0 ps is the worst hold
over both corners, at SS. Setup moved to -0.38 ps (TNS -0.60 ps). The five
rounds took about 6 minutes and 6,411 cells, where ``repair_timing -hold``
stood at -26.7 ps after 2,000 iterations and 1 hour 44 minutes on the same
tree (run top-t11). The tree stage now repairs the top's hold this way
(``CTS_HOLD_ROUNDS``); the committed script, run alone on the same
database, inserted the same 6,411 cells in 317 s and left the same slacks.

With global-route parasitics and before any repair, the same database
(with the moved straps of top-r3) reads setup -616.1 ps (TNS -32,821 ps)
and hold -151.9 ps at FF (TNS -60,398 ps). So the hold found on placement
parasitics is not the hold after routing, and the top needs its repair
after global routing. That repair did not run: the first slew report on
the CUGR routes stopped with::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    '_094028_/Y' and net '_041376_' at grid (424935, 149055): found route to
    2 pins, expected 3

Moved M6 straps (top-r3)
------------------------

Run top-r3 is the database of top-r2 with its grid ripped up and generated
again with the M6 offset at 6.54 um (``pdngen -ripup``, then ``pdngen``), so
that each M6 pair stands midway between the two lines, 4.9 um from each.
CUGR left 13,340 nets over capacity and a wire overflow of 1,372, and the
overflow over the slices fell from 117 to 22 (table above). The detailed
router did not follow:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - top-r1
     - 25,281
     - 2,961
     - 2,114
     - 889
     - 678
     - 593
   * - top-r3
     - 25,729
     - 2,919
     - 2,120
     - 861
     - 736
     - 633

In the report of iteration 5, 624 of the 633 markers still lay within
1.5 um of a pin line. The run was stopped there, and the M6 offset is not in
the flow.

Cause: the M7 straps over the pin lines
---------------------------------------

The markers at the lines follow the top's M7 straps, VDD and VSS pairs
1.216 um wide every 10.8 um that run north to south over the slices, across
both lines (184 of them cross the strip at the egress line). The bands
within 0.5 um of an M7 strap take 29% of the strip's length, but:

.. list-table::
   :header-rows: 1

   * - report
     - markers at the lines
     - within 0.5 um of an M7 strap
     - overlapping a strap
   * - top-r1, iteration 5
     - 593
     - 592
     - 211
   * - top-r1, iteration 15
     - 393
     - 393
     - 153
   * - top-r3, iteration 5
     - 624
     - 622
     - not counted

A pin under or beside an M7 strap can't take the M7 drop that the pin plan
gives it, so its net must reach it along M6, beside the M6 landings of its
neighbours 0.25 um apart. The pin access test of the record *Slice pins
over the SRAM rows* (run slice-pins-access-2) had the top's M6 straps but
no M7 straps, so it did not see this. With the top's M7 straps added
(``flow/pin_access_test.tcl`` now places them; its global route then
overflows, which the test allows so that the detailed router runs), the
same test in R0 went from 263 violations to 105, 136, 71, 55, 53 and 53
over iterations 0 to 6 and was stopped there (run pin-access-m7-1), where
without them it reached 0 after four iterations.

Two variants of that test, not in the repository, had the M6 straps at the
offset of top-r3 and every M7 strap cut 1.5 um (run pin-access-gap-1) or
4 um (run pin-access-gap-2) either side of each pin line, with no via left
in the gap. They went 216, 156, 108, 32, 19, 17, 17 and then 10 from iteration
7 to 24, and 229, 118, 115, 37, 32, 32 and then 10 to 21 from iteration 6
to 27, and were stopped there. The cut takes the test from 53 violations to
10 but not to 0, and where the last 10 lie was not read.

The fix is still to be made: either the top's M7 straps stop short of each
pin line (M8 straps of each rail cross every M7 strap every 6 um) and the
last violations of the test are found, or the pin columns avoid the top's
M7 straps, which moves the slice's pins.

What was not run
----------------

No top has been routed to the end: top-r1 and top-r3 were stopped. No
extraction, sign-off, IR or power figure comes from these runs. The
committed flow has not been run from the tree with the hold rounds, and the
M7 cut has been tried only in the small test. The repair after global
routing is open (the error above), and hold with global-route parasitics
misses by 151.9 ps.

Slice pins over the SRAM rows
=============================

The first full pass could not route the top: every slice pin stood in one
108 um band of the slice's centre-facing edge, and over a slice the top has
only M6 for horizontal wires. This pass narrows the slice to its 53% outline
and moves its two buses to M5 pins over its SRAM rows (specification:
*Floorplan after the first full pass*). The runs below were made on the
flow of commit 38987c0; the slice's placement and views on the RTL of commit
75d2eb3, before the clock gating change of e864569.

Outline and placement (run slice-pins-place-1)
----------------------------------------------

With 10 um access channels the slice is 90.936 by 196.35 um (17,855 um2).
Its synthesized cells with scan flops come to 6,213 um2, 53.4% of its core
less macros (6,173 um2 and 53.0% on the RTL of e864569, run slice-pins-1),
and the placed slice to 6,305 um2 (54.2%, floorplan check).
The pins were placed as planned::

    [INFO FLW-0733] 361 ingress pins on M5 over the north row, 392 slots and 417 columns free.
    [INFO FLW-0733] 354 egress pins on M5 over the south row, 394 slots and 417 columns free.
    [INFO FLW-0731] 141 slice pins on the east edge from 44.104 to 152.168 um.
    pass: bus pins over the banks: 361 ingress north (361), 354 egress south (354)

Access to the top-layer pins (run slice-pins-access-1)
------------------------------------------------------

``flow/pin_access_test.tcl`` builds a small top around one abstract of the
placed slice, standing 0.576 um up as in the strip with the top's M6 straps,
joins each of the 715 top-layer pins to a port on the die's north or south
edge, and routes globally and in detail (four router iterations).

.. list-table::
   :header-rows: 1

   * - orientation
     - violations after iterations 0 to 3
     - V5 down to the pins
   * - R0
     - 362, 105, 87, 0
     - 727 vias from M5
   * - MY
     - 342, 67, 84, 0
     - 727 vias from M5

The first abstract wrote the opened M5 obstruction as rectangles that
touched, which the reader merges into one polygon with 715 holes. The
router's pin access then took over 40 minutes on one thread and was
stopped; a stack trace showed it in the design-rule worker's polygon
corners (``FlexGCWorker::initNet_pins_polygonCorners_helper``) for every
access point. Strips that stop 1 nm short of each other took it to seconds.
A first test with the ports on the east and west edges left 8 and 11
violations, every one at a port against the test's own straps at the die's
edge, and none at a slice pin.

The global router's capacity
----------------------------

FastRoute gives M5 no capacity at all over an SRAM bank, not half as the
flow's notes had it. In run slice-lean-1 the slice's M5 had 484,896
track-gcells where its tracks give about 723,000 less its straps; the banks
cover 28% of the slice, and 477,000 is what remains with none of them
counted. Over the slice abstract it gives the layer above the obstructions,
M6, half its tracks: in the pin-access test top, 300,353 track-gcells on M6
against 597,885 on M7 over the same area.

The global route of the placed slice (FastRoute, the slice's settings)
therefore overflows on the bus nets over the rows:

.. list-table::
   :header-rows: 1

   * - region
     - gcells over capacity, horizontal
     - vertical
   * - north row
     - 1,690
     - 2,026
   * - south row
     - 1,761
     - 2,155
   * - logic band
     - 0
     - 108
   * - access channels
     - 36
     - 8

Every one of these gcells over the banks reports a capacity of 0, and 99%
of the nets named in them are the bus pins' nets. The channels and the band
have almost none. Taking the platform's 25% derating off M5 over the rows
changed nothing (the capacity there is zero before derating). CUGR on the
same placement left 12,509 nets over capacity and a wire overflow of 7,857.

The detailed router sees every free M5 column over a bank, and each bus pin
has a column of its own straight down to the band, so the overflow is the
global router's model and not the layout. Whether the detailed route of the
slice follows that column is shown by the slice's own route (run
slice-pins-1, below).

Pins along the band's edges (runs slice-pins-2 and slice-pins-access-2)
---------------------------------------------------------------------

Two faults of the first arrangement were found in review (*Design review*,
DR-20 and DR-21): its columns stood 12 nm off the slice's M5 track grid, and
over the banks the global router had no M5 to offer. The pins now stand in
a line along each edge of the logic band, on the track grid and 0.5 um from
the SRAM row, and the top drops to them on M7 from its bus over the row
(specification: *Floorplan after the first full pass*, *Slice pins*)::

    [INFO FLW-0733] 361 ingress pins on M5 along the band's north edge at 152.412 um, 415 columns free.
    [INFO FLW-0733] 354 egress pins on M5 along the band's south edge at 44.324 um, 415 columns free.

The slice was placed again on the RTL of 4cb2fbd (run slice-pins-2, 54.1%
placed), with its SRAM rows, their 10 um access channels and the logic
band between them:

.. image:: fre_slice_pins_placed.png

(``scripts/layout_image.tcl``, reduced with ``convert -resize 400x -colors
64``.) Its placement was then routed globally with the same settings:

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - overflow (FastRoute)
     - wire length
   * - slice-pins-place-1
     - over the rows
     - M2 2,459, M3 2,864, M4 2,664, M5 2,880
     - 422,471 um
   * - slice-pins-2
     - along the band's edges
     - none on any layer
     - 374,895 um

The small top around one abstract of the new placement routed all 715 pins
in each orientation with no violation after four iterations (run
slice-pins-access-2: 116, 106, 82, 0 in R0 and 125, 88, 111, 0 in MY; 743
and 911 vias up from M5).

The global route after the slice's tree, which the flow's repair uses, ends
with no overflow either (416,693 um of wire)::

    M2              277072        117733           42.49%             0 /  0 /  0
    M3              420625        232388           55.25%             0 /  0 /  0
    M4              320787        105956           33.03%             0 /  0 /  0
    M5              308890        113728           36.82%             0 /  0 /  0

The repair after that global route (margins of 25 ps and 20%, hold bounded)
leaves six endpoints short, all at the root clock gate's enable (setup
-245.2 ps with global-route parasitics), and hold at +4.8 ps, where it
stopped at its buffer bound; no other endpoint of the slice misses::

    final |       0 |      94 |       32 |      0 |    11 |    +0.0% | -245.234 |  -113255.4 |     -640.8 |      6 | u_root_gate.u_icg/ENA
    final |       0 |    1987 |            0 |    +1.1% |   4.832 |   0.000 | u_match.s2_data_q[162]$_DFF_P_/SI

The slice of this run was not routed in detail.

After the slice's tree, its root clock gate's enable still misses setup,
by 219.5 ps after repair (491.9 ps before, 6 endpoints left), now from the depth of its own
cone: the gate stands at the root of the tree, about 450 ps ahead of the
registers that launch its enable.

Routing bands of the top (run top-pins-place-1)
-----------------------------------------------

The top of commit 75d2eb3 placed on these views, with setup repair after
placement, has these demands at each slice's centre-facing edge
(``scripts/slice_crossings.tcl``), against about 627, 1,001 and 1,212 free
M6 tracks in the north, south and control bands:

.. list-table::
   :header-rows: 1

   * - slice
     - north
     - south
     - control
   * - 0, 1, 2, 3
     - 361, 362, 366, 376
     - 350, 700, 518, 523
     - 279, 342, 323, 311
   * - 7, 6, 5, 4
     - 361, 362, 363, 402
     - 346, 696, 567, 519
     - 0, 134, 205, 212

The worst edges take 64%, 70% and 28% of their bands.

The congestion of that global route, read per gcell and layer from the
router's own map (``gui::dump_heatmap``), puts the overflow in three places.
Over the slices' interiors no gcell is over capacity: M6 over the north
band of a slice is about 50% used on average and over the south band about
42%. Along the die's north and south edges one row of gcells over each slice
is over capacity on M4 and on M6, 154 of them in each row over slice 2: the
router runs nets along the strips of 0.77 and 0.58 um that the slices leave
at the die's edges. In the centre, 1,556 gcells of M4 and 458 of M6 are over
capacity in the height of the control band.

.. list-table:: Gcells over capacity (CUGR, placed top of run top-pins-place-1)
   :header-rows: 1

   * - region
     - M4
     - M5
     - M6
     - M7
   * - each slice, north and south die-edge rows
     - 137 to 160
     - 0 to 12
     - 107 to 173
     - 0 to 1
   * - centre, control band
     - 1,556
     - 0
     - 458
     - 0
   * - channels, south band
     - 123
     - 92
     - 219
     - 15 Setup after the
placement repair is -442.6 ps at SS, worst at ``scan_out[33]`` and
``scan_out[34]``, whose functional-mode budget of 100 ps is met only by a
wire across the strip.

The top on the new pins (run top-pins-place-2)
----------------------------------------------

The top of 4cb2fbd, placed on the views of slice-pins-2 with routing blocked
in the strips beside the slices at the die's edges (and without the setup
repair after placement), routes globally with 13,401 nets over capacity and
a wire overflow of 3,118 (CUGR), against 8,496 and 12,858 for
top-pins-place-1. The router names its bottleneck at the height of the
north pin lines. The stages of the egress collection drifted towards the
centre in this placement, so that the south band's demand rose to 938 nets
at the edge of slice 3 and 929 at slice 4 (94% of its free tracks), against
523 and 519 before:

.. list-table::
   :header-rows: 1

   * - slice
     - north
     - south
     - control
   * - 0, 1, 2, 3
     - 361, 362, 363, 365
     - 358, 706, 796, 938
     - 311, 336, 333, 305
   * - 7, 6, 5, 4
     - 361, 362, 363, 364
     - 346, 696, 823, 929
     - 0, 134, 207, 212

The router's map of that global route (``gui::dump_heatmap`` per layer,
from a second run of it in a session with the GUI, which left 11,488 nets
over capacity and a wire overflow of 2,841) shows where the overflow went. The strips at the die's edges are clear.
Over the slices only the pin lines remain, on M6, where each bus net
leaves its M7 drop for its pin: 196 gcells over capacity along the south
line and 89 along the north one. The rest lies in the channels and above
all in the centre:

.. list-table:: Gcells over capacity (CUGR, run top-pins-place-2)
   :header-rows: 1

   * - region
     - M4
     - M5
     - M6
     - M7
   * - slices
     - 1
     - 25
     - 368
     - 19
   * - channels
     - 483
     - 217
     - 491
     - 38
   * - centre
     - 3,063
     - 0
     - 916
     - 0

A fence for the driver of each stage's link, in the channel beside the
slice whose word it takes and up to the south band's height (692 stages in
four regions), was tried on the same synthesis (run top-pins-place-3). The
global placer diverged with it::

    [INFO GPL-1012] Total routability artificial inflation: 7366.97 (+60.67%)
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

so the fence is not in the flow, and the stages' placement stays open.

ECO stage on run slice-lean-1
-----------------------------

``make slice-final`` now runs an ECO on the routed slice (``flow/eco.tcl``)
before the final stage. On the routed database of run slice-lean-1 it read
sign-off's setup and clock slew, repaired them and routed the touched nets
again::

    [INFO FLW-0940] ECO before: setup -16.0 ps at slow, hold slow 18.6, typ 13.2, fast 1.6 ps, 1 clock pins over 60 ps at typ (worst ... at 61.8 ps)
    [INFO FLW-0943] Split clock net clknet_3_0_0_u_store.g_queue\[2\].g_slot\[1\].clk_slot (6 sinks, worst 61.79 ps): 3 sinks moved to clock_split_1.
    [INFO FLW-0940] ECO after repair, before routing: setup 10.7 ps at slow, hold slow 23.7, typ 16.7, fast 10.0 ps, 0 clock pins over 60 ps at typ (worst ... at 52.0 ps)
    [INFO FLW-0945] ECO: 269 cells new or changed, 550 nets to route again.
    [WARNING FLW-0946] Detailed route stopped on DRT-1231; 1 more nets are routed again.
    [INFO DRT-0199]   Number of violations = 0.
    [ERROR FLW-0947] ECO detailed route left 0 violations or open nets.

The detailed route of the touched nets ends with no violation (17 minutes,
17.0 GB at its peak), but the routed check then finds unrouted nets, which
the database before the ECO did not have (``design_is_routed`` gives 1 on
its 5_3_fillcell.odb). Which nets they are was not found in this pass, so
the stage stops there and ``make slice-final`` fails at it;
``SLICE_ECO_TARGET=`` leaves it out.

What was not run
----------------

Sign-off's DRC and LVS have not seen a top-layer pin of the slice: they run
only on a routed top, and no top has been routed on these views.

Gaps in the top's M7 straps
===========================

The record *First detailed route of the top* left the top's detailed router
stalled at about 400 violations, every one at the slices' two pin lines and
nearly all within 0.5 um of one of the top's M7 straps. A pin line holds one
M5 pin every 0.144 um (2.25 M7 tracks), with four M6 tracks over its
0.256 um height. A pin under an M7 strap pair (1.216 um, about nine pins)
can't climb to M7 where it stands, so its net has to leave along those
four M6 tracks, past its neighbours' V5 landings.

The fix, now in the flow:

- over each slice, every M7 strap of the top's grid stops 1.5 um short of
  each pin line, and the vias from and to M7 in the gap go with it
  (``flow/pauillac_fre/pdn_pin_gaps.tcl``, run after pdngen as
  ``POST_PDN_TCL``, gap ``PDN_PIN_GAP``). Each M7 piece keeps its vias to
  the M8 straps of its rail, which cross it every 6 um. On the top it cuts
  137 straps in the gaps from 43.400 to 46.656 um and from 151.488 to
  154.744 um;
- the west pins stay off the M6 straps (``flow/pauillac_fre/pins.tcl``, see
  below).

Run top-r4 and the first placement of run top-f1 also had the M6 straps
moved midway between the pin lines (offset 6.54 um, where it is 0.513 um,
which puts a pair 0.12 um under the egress line and 0.21 um under the
ingress line). That move doubled the grid's drop over the slices in the
pre-route analysis (below) and the pin access test did not need it, so the
M6 straps stay at 0.513 um.

Pin access test (runs pin-access-gap-3 and -4)
----------------------------------------------

``flow/pin_access_test.tcl`` now builds the top's M6 and M7 straps and
cuts the M7 straps with the flow's own ``pdn_pin_gaps.tcl``. On the final
slice abstract of run slice-r1, with every one of the 715 top-layer pins
joined to a port on the die's north or south edge (every net climbs to M7
and runs the die's full height):

.. list-table::
   :header-rows: 1

   * - run
     - M6 offset
     - orientation
     - violations after iterations 0 to 3
   * - pin-access-gap-3
     - 6.54 um
     - R0
     - 99, 78, 69, 0
   * - pin-access-gap-3
     - 6.54 um
     - MY
     - 92, 73, 93, 0
   * - pin-access-gap-4
     - 0.513 um (committed)
     - R0
     - 105, 77, 66, 0
   * - pin-access-gap-4
     - 0.513 um (committed)
     - MY
     - 85, 69, 85, 0
   * - pin-access-gap-5
     - 0.113 um
     - R0
     - 101, 71, 63, 0

Each took 3 to 4 minutes on 2 or 3 threads.

The two variants of the earlier record (runs pin-access-gap-1 and -2),
which stalled at 10, made their grid with ``-pins M7``. The cut changed
the M7 straps' wires but not the supply pins that pdngen had drawn on
them. Two of the last 10 markers of a run of that variant, written at
iteration 8, were shorts between a signal on M7 and VDD or VSS inside the
gap, where the database held no supply wire. So the router still saw the
uncut pin shapes there. That they caused the other 8 (M6 shorts at the
lines, each under an M7 strap) is likely but not shown. The committed test
makes no supply pins.

Top route with the gaps (run top-r4)
------------------------------------

Run top-r4 took the database of run top-r3 (the repaired tree of run
top-r2 with the M6 straps already at 6.54 um), cut the M7 straps with
``pdn_pin_gaps.tcl``, and routed it with the committed flow of that time
and ``SKIP_INCREMENTAL_REPAIR=1``. CUGR: 12,965 nets over capacity, wire
overflow 1,319 (top-r3: 13,340 and 1,372). Detailed routing on 8 threads,
peak 41.7 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6 to 42
   * - violations
     - 23,555
     - 1,968
     - 1,009
     - 26
     - 16
     - 16
     - 9, with rises to 26, 15 and 22
   * - minutes
     - 35
     - 40
     - 8
     - 3
     - 0.5
     - 0.5
     - 0.5 to 2.5 each

At iteration 5 no marker lay at a pin line; top-r1 had 593 there and top-r3
624. Of the 16, 9 were at the die's west edge, 4 on M3 in the centre and
3 on M2 at (488.7, 43.9) um. From iteration 6 on the same 9 were left,
all on M6 at x = 0 between a west port and a supply strap, for example::

    violation type: Short
        srcs: net:apb_pwdata[6] net:VSS
        bbox = (0.0000, 61.1200) - (0.0830, 61.1520) on Layer M6

These are not routing faults. The core reaches the die's west edge, so the
M6 straps run to x = 0, and the pin placer had put 7 of the 48 M6 west
pins on a strap or within 0.04 um of one. Six of them stand at
y = 60.99 to 61.66 um, on the pair at 60.936 to 61.608 um; scan_out[3]
stands at 83.14 um. The placement of top-r4 dates from the old offset,
but a new placement on the new grid (first placement of run top-f1) still
put 2 west pins within 0.04 um of a strap, so the placer does not keep its
pins off them. ``pins.tcl`` now excludes every M6 strap pair at the west
edge, widened by 0.1 um, from the placer's slots.

The run was stopped at iteration 43, since these 9 can't be routed away.
Its database is not the top's release. It has the placement pins above,
and no repair after global routing, which reads setup -616.1 ps and hold
-151.9 ps with global-route parasitics on this tree (run top-r2).

Top route with the gaps at the committed offset (run top-r5)
-------------------------------------------------------------

Run top-r5 took the repaired tree of run top-r2 (M6 straps at 0.513 um,
west pins as placed with that grid) and cut the M7 straps with
``pdn_pin_gaps.tcl``: 137 straps, 548 vias in the gaps (the V6 vias of the
M6 pairs under the lines among them). It was then routed as top-r4 was.
CUGR: 13,630 nets over capacity, wire overflow 1,489. Detailed routing on
8 threads, 1 h 31 min, peak 42.9 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 24,474
     - 2,020
     - 1,017
     - 20
     - 2
     - 2
     - 0

The 2 of iteration 5 were M3 spacing to VSS in the centre, at
(416.1, 106.9) and (502.5, 91.8) um. The router left no violation, the
first top on this floorplan that it has finished. The database is not a
release: it has no repair after global routing and has not been through
the final stage, extraction or sign-off.

.. image:: pauillac_fre_gaps_routed.png

The routed top of run top-r5 (``scripts/layout_image.tcl`` with
``ROUTING=1``): M6 (blue) along the strip and M7 (pink) across it, the
centre in the middle, the eight slices and their channels either side.

Repair after global routing (run top-g4)
----------------------------------------

The flow's own repair after global routing stopped with RSZ-0074 on the
top (record *First detailed route of the top*). The top's global-route
stage now runs ``flow/pauillac_fre/grt_repair.tcl`` in its place
(``SKIP_INCREMENTAL_REPAIR=1``, ``POST_GLOBAL_ROUTE_TCL``). It repairs the
design on the global routes, and on placement estimates where a net's route
can't be read as a tree. Then it repairs setup on the worst
``GRT_TNS_END_PERCENT`` (20%) of the failing endpoints and hold in rounds
(``hold_batch.tcl``, which now takes ``hold_parasitics global_routing`` and
routes each round's changed nets again). Each step's changes are routed
incrementally, and the guides are written again at the end.

Run top-g4 ran that stage on the database of run top-r4 (4 threads,
margins 25 ps setup and hold, 20% slew and capacitance), with global-route
parasitics:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - after CUGR
     - -549.8
     - -23,659.7
     - -74.6
     - -13,629.9
   * - after design repair
     - -337.0
     - -19,609.0
     - -74.6
     - -13,654.2
   * - setup repair, iteration 450 (55 min)
     - -103.0
     - -7,128.2 over the 225 endpoints repaired
     - not read
     - not read

Design repair stopped with RSZ-0074 on the same net as before (``_041376_``,
driver ``_094028_/Y`` at (424.9, 149.1) um) and ran again on placement
estimates: 540 slew violations, 173 buffers, 53 s. The setup repair found
1,128 failing endpoints and worked on 225. After 450 iterations its worst
endpoint had stood at -103.0 ps (``u_regs.slice_rdata_q[4]``, the register
read-back from a slice) for about 20 minutes. The run was stopped there to
free memory for run top-r5, so the hold rounds on global routes have not
run, and the stage has not yet run to its end on any database.

The hold rounds on global routes were then tried alone on the database of
run top-r5 (run top-g5: CUGR, global-route parasitics, ``hold_batch.tcl``
with ``hold_parasitics global_routing``, margin 25 ps, no setup repair
before). Round 1 found 10,272 endpoints under 25 ps at FF and inserted
10,242 delay cells (30 left for lack of setup slack), and legalized them
(maximum displacement 43.9 um). The incremental global route of the changed
nets that follows had not ended after 13 minutes, and the run was stopped
at the end of the session. So the rounds work on global routes as written
but can't be used like this: the incremental route must be made faster or
run once after all rounds, and the number of endpoints at this margin must
come down first (the tree stage's rounds used 10 ps on placement
estimates).

Static drop of the grids (runs top-grid-3 and top-grid-4)
---------------------------------------------------------

``scripts/grid_drop.tcl`` (record *Top grid from the bumps*) on the first
placement of run top-f1, and on the repaired tree of run top-r2, each
grid solved on the same cells and power, worst drop over the slices
(VDD / VSS, mV):

.. list-table::
   :header-rows: 1

   * - run
     - database
     - grid
     - slices, worst
   * - top-grid-3o
     - top-f1 placed
     - M6 at 0.513 um, no gaps (``--pdn`` of the grid before this record)
     - 6.79 / 6.36
   * - top-grid-3n
     - top-f1 placed
     - M6 at 6.54 um, no gaps
     - 14.33 / 14.36
   * - top-grid-3
     - top-f1 placed
     - M6 at 6.54 um, M7 gaps (as built)
     - 14.33 / 14.36
   * - top-grid-3a
     - top-f1 placed
     - M6 at 0.113 um, no gaps
     - 7.58 / 9.86
   * - top-grid-4o
     - top-r2 tree
     - M6 at 0.513 um, no gaps (as built)
     - 6.79 / 6.36
   * - top-grid-4
     - top-r2 tree
     - M6 at 0.513 um, M7 gaps (run top-r5's database)
     - 6.80 / 6.36

The gaps change the slices' drop by at most 0.01 mV; the M6 offset of
6.54 um doubles it (2.05% of 0.7 V against the top's 1.8%). Why was not
found: the V5 crossings onto a slice's M5 straps are about as many (306
against 323 a rail over slice 1), and at 6.54 um the M6 straps nearest a
slice's ends stand about 6 um in from them, against under 1.5 um.

In every run the worst cell of the west channels is strip_repeater_1292
(51 mV on top-f1, 35.6 mV on top-r2). It drives ``scan_en`` beyond
slice 2, 17,014 pins, a net that the flow buffers only at the start of
global routing (``buffer_test_nets.tcl``), and the analysis gives it
0.27 mW of switching power at its default activity, although the
functional mode holds ``scan_en`` constant. That figure is the estimate's,
not the grid's; it was not read on a routed top.

What was not run
----------------

No extraction, sign-off or power figure comes from these runs, and no
sign-off IR has run on the cut grid.

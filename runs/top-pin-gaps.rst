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
  137 straps and drops 274 vias in the gaps from 43.400 to 46.656 um and
  from 151.488 to 154.744 um;
- the M6 straps stand midway between the lines (offset 6.54 um in
  ``flow/pauillac_fre/pdn.tcl``, where it was 0.513 um, which put a pair
  0.12 um under each line), so that a net climbing to M7 in the gap finds
  free M6 tracks on both sides of its line;
- the west pins stay off the M6 straps (``flow/pauillac_fre/pins.tcl``, see
  below).

Pin access test (run pin-access-gap-3)
--------------------------------------

``flow/pin_access_test.tcl`` now builds the top's M6 straps at the new
offset and its M7 straps, and cuts the M7 straps with the flow's own
``pdn_pin_gaps.tcl``. On the final slice abstract of run slice-r1, with
every one of the 715 top-layer pins joined to a port on the die's north or
south edge (every net climbs to M7 and runs the die's full height):

.. list-table::
   :header-rows: 1

   * - orientation
     - violations after iterations 0 to 3
     - time (3 threads)
   * - R0
     - 99, 78, 69, 0
     - 3 min
   * - MY
     - 92, 73, 93, 0
     - 3 min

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

What was not run
----------------

No extraction, sign-off, IR or power figure comes from these runs. The
static IR of the cut grid has not been measured; the gaps take out M7 over
3.3 um of each strap at each line over the slices, and with them the V7
vias onto the M8 strap pair that crosses the egress line. The committed
flow with the gaps and the new pin exclusions is being run from the
floorplan as run top-f1.

Runs
====

Each run that decided something has a record beside this table. Slack is
setup slack at the slow corner (SS, 0.63 V, 100 C) from OpenROAD with
parasitics estimated from placement; hold, global-route overflow and DRC are
not measured before routing. Areas are standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first-synthesis
     - *First synthesis of both levels*
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 11,400; top 109,000 with its macros
   * - slice-place-first
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - -402.0
     - -46,182
     - not run
     - not run
     - not run
     - 12,569
   * - slice-timing r1
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - -62.5
     - -842
     - not run
     - not run
     - not run
     - 12,491
   * - slice-timing r2
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - +29.7
     - 0
     - not run
     - not run
     - not run
     - 12,482
   * - slice-timing r3
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - +54.5
     - 0
     - not run
     - not run
     - not run
     - 12,470
   * - slice-place-six
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 6 contexts, 110.16 by 170.91 um
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 12,064 (66%)
   * - top-place-first
     - *Top placement at 1.0 GHz*
     - ``pauillac_fre``, slices of 8 contexts before their timing fixes
     - detailed placement
     - -650.7
     - -588,167
     - +38.6 (ideal clocks)
     - 15.7% of tiles in placement
     - not run
     - 13,208 of its own cells

   * - slice-cts-1
     - *Slice clock tree and hold repair*
     - ``fre_slice``, 10 um SRAM channels
     - clock tree, stopped in hold repair
     - +0.1
     - 0
     - -25,600 ps TNS left, BUFx2 only
     - not run
     - not run
     - +4.9% in repair
   * - slice-cts-3
     - *Slice clock tree and hold repair*
     - ``fre_slice``, 10 um SRAM channels
     - clock tree
     - +1.0
     - 0
     - +6.6 ps
     - 7,575 in global route (not removed)
     - not run
     - +5.1% in repair
   * - slice-cts-15
     - *Slice routing*
     - ``fre_slice``, 15 um SRAM channels
     - clock tree, then global route
     - +0.5
     - 0
     - +10.0 ps
     - 1,076 (M2 606, M3 268, M4 131, M5 71)
     - see *Slice routing*
     - 12,075 at floorplan (66% with the SRAMs), +4.6% in repair
   * - top-place-2
     - *Top placement and clock tree*
     - ``pauillac_fre``, RTL before freeze
     - detailed placement
     - -360.9
     - -409,136
     - not run
     - placement reverted with 22% of bins over density
     - not run
     - 11,891 um2 of its own cells at floorplan
   * - top-cts-2
     - *Top placement and clock tree*
     - ``pauillac_fre``, RTL before freeze
     - clock tree, no repair
     - -606.3 (5,249 endpoints)
     - -344,032
     - -236.5 ps, 11,717 endpoints
     - see *Top placement and clock tree*
     - not run
     - 577 delay buffers on core_clk

   * - slice-route-1
     - *Slice routing*
     - ``fre_slice``, 15 um SRAM channels
     - detailed routing, not finished
     - not measured
     - not measured
     - not measured
     - 1,076
     - 21,563 after the first pass, 15,814 halfway through the second
     - 
   * - top-grt-1
     - *Top placement and clock tree*
     - ``pauillac_fre``, RTL before freeze
     - global route
     - not measured
     - not measured
     - not measured
     - 670,586 (M2 267,582, M4 194,633, M6 207,321)
     - not run
     - 
   * - slice-frozen-1
     - *Frozen outline*
     - ``fre_slice``, 100.93 by 196.35 um, SRAM rows blocked
     - final database and GDS; full ``signoff run``
     - -71.2 (sign-off, SS)
     - -3,729 (138 endpoints)
     - -17.0 ps at FF (56 endpoints)
     - 0
     - 0 after detailed routing; sign-off drc passed
     - 13,390 with the SRAMs, 46.9% placed
   * - top-frozen-1
     - *Frozen outline*
     - ``pauillac_fre``, 988.5 by 197.7 um
     - clock tree without repair; global route; detailed route stopped in its first pass
     - -296.1 (after the tree)
     - -211,549
     - -176.4 ps
     - 20,751 nets over capacity (CUGR)
     - 6,528 at 20% of the first pass
     - 
   * - slice-balanced-1
     - *Balanced clock tree*
     - ``fre_slice``, 100.93 by 196.35 um, tree balanced after the tree builder
     - final database and GDS; full ``signoff run``
     - -11.8 (sign-off, SS)
     - 15 endpoints
     - -5.9 ps at FF (15 endpoints)
     - 0
     - 0 after detailed routing; sign-off drc passed
     - 7,688 of standard cells
   * - top-balanced-1
     - *Balanced clock tree*, *First pass: full sign-off and what it found*
     - ``pauillac_fre``, 988.5 by 197.7 um
     - final database and GDS; full ``signoff run`` (19 checks pass)
     - -1,365 (sign-off, SS)
     - -567,900 (4,455 endpoints)
     - -369 ps at FF (4,828 endpoints)
     - 20,835 nets over capacity (CUGR)
     - 3,025 after two router iterations; sign-off drc fails in 11 rules (356 markers, all but two in the centre)
     - 13,809 of standard cells
   * - top-chain-place-1
     - *First pass: full sign-off and what it found*
     - ``pauillac_fre``, egress collected along the strip, on the slice views of slice-balanced-1
     - detailed placement, then a global route of the placed database
     - not read
     - 
     - not run
     - 11,137 nets over capacity (CUGR, placed, no tree), against 14,233 for top-balanced-1 placed
     - not run
     - 10,411 of standard cells at synthesis
   * - slice-lean-1
     - *First pass: full sign-off and what it found*
     - ``fre_slice``, tree of BUFx4 to BUFx8, repair margins after global routing
     - final database and GDS; full ``signoff run``
     - -16.0 (sign-off, SS)
     - 1 endpoint
     - met at every corner (+3.0 ps at FF)
     - 0
     - 0 after detailed routing; sign-off drc passed
     - 7,317 of standard cells
   * - top-lean-grt-1
     - *First pass: full sign-off and what it found*
     - ``pauillac_fre``, egress chain, trees of BUFx8, on the final views of slice-lean-1
     - global route
     - -527.5 (global-route parasitics, SS)
     - -81,678
     - -166.5 ps (global-route parasitics)
     - 16,708 nets over capacity (CUGR)
     - not run
     - 
   * - slice-pins-place-1
     - *Slice pins over the SRAM rows*
     - ``fre_slice``, 90.936 um wide, buses as M5 pins over the SRAM rows (flow of 38987c0, RTL of 75d2eb3)
     - detailed placement, global route of the placement
     - 
     - 
     - not run
     - about 7,600 gcells over the rows at capacity 0 (FastRoute), all on the bus pins' nets; 12,509 nets (CUGR)
     - not run
     - 6,305 cells, 54.2% placed
   * - slice-pins-access-1
     - *Slice pins over the SRAM rows*
     - one slice abstract of slice-pins-place-1 in a small top, R0 and MY
     - detailed route, four iterations
     - 
     - 
     - 
     - none
     - 0 violations in each orientation
     - 
   * - slice-s1
     - *Slice closure on the new floorplan*
     - ``fre_slice`` of 8d5f0e9 (flow of 84aebcf)
     - detailed route, ECO
     - -22.8 with global-route parasitics at the timeout gate's enable; -57.7 after the ECO (OpenRCX)
     - 
     - +5.0 ps (global-route parasitics); +3.9 ps at FF after the ECO
     - none (FastRoute)
     - 0 router violations
     - 
   * - slice-s2
     - *Slice closure on the new floorplan*
     - ``fre_slice`` of 2544069, tree of 6927d11, ECO at 10 ps margins
     - final, sign-off
     - -2.2 in sign-off (one endpoint); +27.2 after global routing
     - 
     - +9.2 ps at FF in sign-off
     - none (FastRoute)
     - 0 (sign-off DRC passes)
     - 
   * - slice-s2n
     - *Slice closure on the new floorplan*
     - as slice-s2, no ECO
     - final, sign-off
     - +12.2 in sign-off
     - 
     - +5.1 ps at FF in sign-off
     - none
     - 0 (sign-off DRC passes); 40 pins over the slew limit
     - 
   * - slice-s2e2
     - *Slice closure on the new floorplan*
     - as slice-s2, ECO at 30 ps setup and 15 ps hold margins
     - final, sign-off with ``--record``
     - +26.0 in OpenRCX after the ECO
     - 
     - +8.9 ps at FF in OpenRCX
     - none
     - 0
     - 
   * - top-grid-0, top-grid-2
     - *Top grid from the bumps*
     - placed top of 84aebcf on the placed views of slice-s1, first-pass grid and the mesh grid
     - placement, static drop before routing (``scripts/grid_drop.tcl``)
     - 
     - 
     - 
     - 
     - 
     - worst drop 34.7 mV (first-pass grid), 6.8 mV VDD and 6.4 mV VSS (mesh)
   * - top-pins-place-1
     - *Slice pins over the SRAM rows*
     - ``pauillac_fre`` of 75d2eb3 on the views of slice-pins-place-1, setup repair after placement
     - detailed placement, global route of the placement
     - -442.6
     - -17,276
     - not run
     - 8,496 nets over capacity, wire overflow 12,858 (CUGR)
     - not run
     - centre 30.6% of 191.0 um
   * - slice-pins-2
     - *Slice pins over the SRAM rows*
     - ``fre_slice`` of 4cb2fbd, bus pins in lines along the band's edges (flow of 355f818)
     - global route with repair
     - -245.2 with global-route parasitics, 6 endpoints, all at the root gate's enable (-219.5 after the tree)
     - -640.8 (endpoints)
     - +4.8 ps (global-route parasitics)
     - none (FastRoute, placement and after the tree)
     - not run
     - 6,290 cells, 54.1% placed
   * - top-pins-place-2
     - *Slice pins over the SRAM rows*
     - ``pauillac_fre`` of 4cb2fbd on the views of slice-pins-2, routing blocked beside the slices at the die's edges, no setup repair after placement
     - detailed placement, global route of the placement
     - 
     - 
     - not run
     - 13,401 nets over capacity, wire overflow 3,118 (CUGR)
     - not run
     - 
   * - top-pins-place-3
     - *Slice pins over the SRAM rows*
     - as top-pins-place-2, with the egress stages fenced into their channels
     - global placement, failed (GPL-0307, divergence)
     - 
     - 
     - not run
     - not run
     - not run
     - 
   * - slice-pins-access-2
     - *Slice pins over the SRAM rows*
     - one slice abstract of slice-pins-2 in a small top, R0 and MY
     - detailed route, four iterations
     - 
     - 
     - 
     - none
     - 0 violations in each orientation
     - 

   * - slice-r1
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - ``fre_slice`` of 2544069 built again from synthesis (flow of 884ee20)
     - sign-off, SIGNOFF PASS
     - +26.0 (sign-off)
     - 0
     - +9.6 ps at FF
     - none
     - 0 violations, DRC clean
     - as slice-s2e2
   * - top-t1d
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - ``pauillac_fre`` of 7c514b6 before its spreading step, on the views of the placed slice-r1
     - detailed placement, global route of the placement
     - not read
     - 
     - not run
     - 21,049 nets over capacity, wire overflow 17,509 (CUGR)
     - not run
     - 
   * - top-t1e
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - ``pauillac_fre`` of 7c514b6, channel cells spread, RVT repeaters
     - detailed placement, global route of the placement; tree with repair, stopped
     - -79.8
     - -1,730
     - not run
     - 13,280 nets over capacity, wire overflow 4,135 (CUGR)
     - not run
     - 
   * - top-t2
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - as top-t1e with LVT repeaters, final views of slice-r1
     - detailed placement, global route of the placement; tree with repair, stopped
     - -18.5
     - -156.6
     - not run
     - 14,258 nets over capacity, wire overflow 6,242 (CUGR)
     - not run
     - 
   * - top-t3
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - as top-t2, each channel's cells in an interleaved order of height
     - detailed placement, global route of the placement
     - -137.7
     - -3,957
     - not run
     - 22,127 nets over capacity, wire overflow 7,504 (CUGR)
     - not run
     - 
   * - top-t2s
     - *Top buses in the channels, and the top's first tree on the new floorplan*
     - placement of top-t2, tree and global route without their repair
     - global route
     - -215.8 after the tree, -510.7 with global-route parasitics
     - -71,773 after the tree, -23,945 with global-route parasitics
     - -120.9 ps after the tree, -150.9 ps with global-route parasitics, not repaired
     - 17,194 nets over capacity, wire overflow 6,688 (CUGR)
     - not run
     - 
   * - top-t4n
     - *Early gate enables and the channel cells*
     - RTL dd516bf, placement of top-t4 (channel cells as top-t2), tree without repair
     - tree
     - -228.1
     - -35,317
     - not read
     - not run
     - not run
     - 
   * - top-t4
     - *Early gate enables and the channel cells*
     - as top-t4n, centre egress register clocked late, tree with repair
     - tree repair, stopped
     - -104.2 after 2,425 repair iterations
     - -17,713
     - not read
     - not run
     - not run
     - 
   * - top-t5
     - *Early gate enables and the channel cells*
     - channel crossings against the channels' edges, egress bits at one height, soft blockages
     - detailed placement; tree repair stopped
     - -17.6 placed; -201.2 after the tree (top-t5n); -133.1 after 1,132 repair iterations
     - -21.6 placed; -24,247 after the tree
     - not read
     - 10,223 nets over capacity, wire overflow 2,193 (CUGR, placed)
     - not run
     - 
   * - top-t6
     - *Early gate enables and the channel cells*
     - RTL 804114f (oldest flags on clk)
     - detailed placement
     - -24.9
     - -124.2
     - not read
     - not run
     - not run
     - 
   * - top-t7
     - *Early gate enables and the channel cells*
     - RTL 8ee2d22 (launch and timeout copies for each half)
     - detailed placement; tree without repair (top-t7n)
     - -28.6 placed; -176.0 after the tree
     - -76.6 placed; -28,118 after the tree
     - not read
     - 9,363 nets over capacity, wire overflow 1,450 (CUGR, placed)
     - not run
     - 
   * - top-t8
     - *Early gate enables and the channel cells*
     - as top-t7, register file in the centre's south-east corner
     - tree repair, stopped
     - -30.2 placed; -221.6 after the tree before repair; -80.8 after 380 repair iterations
     - -65.3 placed; -11,025 after the tree
     - not read
     - 7,939 nets over capacity, wire overflow 711 (CUGR, placed)
     - not run
     - 
   * - top-t8n
     - *Early gate enables and the channel cells*
     - placement of top-t8, tree without repair, CUGR global route
     - global route
     - -221.6 after the tree, -513.1 with global-route parasitics
     - -11,025 after the tree, -44,703 with global-route parasitics
     - -119.3 ps with global-route parasitics, not repaired
     - 10,463 nets over capacity, wire overflow 894 (CUGR)
     - not run
     - 
   * - top-t9
     - *Straight strip hops and clock gate copies*
     - channel cells at their heights, OR2x6 egress stages, placer's buffering virtual
     - detailed placement, global route of the placement
     - -39.3 after placement repair (-770.3 before it)
     - not read
     - not read
     - 8,463 nets over capacity, wire overflow 710 (CUGR, placed)
     - not run
     - 
   * - top-t9k
     - *Straight strip hops and clock gate copies*
     - channel cells at their heights, OR2x6 egress stages (flow fc2d6f3)
     - tree with repair; hold repair stopped
     - -26.4 placed; -206.4 after the tree; -64.1 after its repair
     - -26.4 placed; -11,258 after the tree; -300.1 after its repair
     - 5,896 endpoints at FF before repair, -10.9 ps when stopped
     - 8,882 nets over capacity, wire overflow 795 (CUGR, placed)
     - not run
     - 
   * - top-t10
     - *Straight strip hops and clock gate copies*
     - RTL e676ce7 (``dgram_tready`` off the egress gate enables)
     - tree repair, stopped
     - +0.1 placed; -158.6 after the tree; -138.9 after 600 repair iterations
     - -46,960 after the tree
     - not read
     - not run
     - not run
     - 
   * - top-t10c
     - *Straight strip hops and clock gate copies*
     - placement of top-t10, clock gates copied, tree without repair
     - tree
     - -495.2 (unbuffered enables of the copies)
     - -75,450
     - -134.6 ps, not repaired
     - not run
     - not run
     - 
   * - top-t11
     - *Straight strip hops and clock gate copies*
     - RTL a494200, flow d363142 (gate copies, repair after them)
     - tree with setup repair; hold repair stopped
     - +7.3 placed; -184.7 after the tree; +0.02 after its repair
     - -8,510 after the tree; 0 after its repair
     - 4,323 endpoints at FF, -126.0 ps before repair, -26.7 ps (TNS -1,313 ps) when stopped
     - not run
     - not run
     - 
   * - top-t12
     - *Straight strip hops and clock gate copies*
     - as top-t11, two channel cells to a row instead of three
     - detailed placement, global route of the placement
     - +2.4 after placement repair
     - 0 after placement repair
     - not read
     - 8,251 nets over capacity, wire overflow 855 (CUGR, placed)
     - not run
     - 
   * - top-t11n
     - *Straight strip hops and clock gate copies*
     - placement of top-t11, tree without repair, CUGR global route
     - global route
     - -184.7 after the tree, -1,063.0 with global-route parasitics
     - -8,510 after the tree, -57,922 with global-route parasitics
     - -128.7 ps with global-route parasitics, not repaired
     - 12,803 nets over capacity, wire overflow 1,331 (CUGR)
     - not run
     - 
   * - top-r1
     - *First detailed route of the top*
     - tree of top-t11n without repair, CUGR, detailed route
     - detailed route, stopped at iteration 21
     - not read
     - not read
     - not read
     - 12,864 nets over capacity, wire overflow 1,432 (CUGR)
     - router: 25,281 after iteration 0, 392 after 16, 569 after 20, all at the slices' pin lines
     - 
   * - top-r2
     - *First detailed route of the top*
     - tree of top-t11n, setup repair as the tree stage, hold in rounds
     - tree with setup and hold repair
     - +0.02 after setup repair; -0.38 after hold rounds; -616.1 with global-route parasitics
     - 0; -0.60 after hold rounds; -32,821 with global-route parasitics
     - 4,301 endpoints under 10 ps at FF to none, 6,411 cells; -151.9 ps (TNS -60,398) with global-route parasitics
     - not run
     - not run
     - 
   * - top-r3
     - *First detailed route of the top*
     - top-r2 with the M6 straps moved midway between the pin lines
     - detailed route, stopped at iteration 6
     - not read
     - not read
     - not read
     - 13,340 nets over capacity, wire overflow 1,372 (CUGR)
     - router: 25,729 after iteration 0, 633 after 5, 624 of them at the pin lines
     - 
   * - pin-access-m7-1
     - *First detailed route of the top*
     - the final slice abstract of slice-r1 in a small top, R0, with the top's M6 and M7 straps
     - detailed route, stopped at iteration 6
     - 
     - 
     - 
     - global route overflows
     - 263 violations after iteration 0, 53 after 5 and 6
     - 
   * - pin-access-gap-1, pin-access-gap-2
     - *First detailed route of the top*
     - as pin-access-m7-1, M6 straps at offset 6.54 um, M7 straps cut 1.5 or 4 um either side of each pin line
     - detailed route, stopped at iterations 24 and 27
     - 
     - 
     - 
     - not read
     - 10 violations from iteration 7 (1.5 um) and 6 (4 um) on, with a few rises to 25
     - 
   * - pin-access-gap-3
     - *Gaps in the top's M7 straps*
     - the final slice abstract of slice-r1 in a small top, R0 and MY, M6 straps at 6.54 um, M7 straps cut by the flow's pdn_pin_gaps.tcl, no supply pins
     - detailed route
     - 
     - 
     - 
     - global route overflows
     - 0 after iteration 3 in both orientations
     - 
   * - top-r4
     - *Gaps in the top's M7 straps*
     - database of top-r3 with the M7 straps stopped 1.5 um short of each pin line over the slices, CUGR, detailed route
     - detailed route, stopped at iteration 43
     - not read
     - not read
     - not read
     - 12,965 nets over capacity, wire overflow 1,319 (CUGR)
     - router: 23,555 after iteration 0, 16 after 5 (none at the pin lines), 9 from iteration 6 on, all west ports placed on M6 straps
     - 
   * - pin-access-gap-4, pin-access-gap-5
     - *Gaps in the top's M7 straps*
     - as pin-access-gap-3 with the M6 straps at 0.513 um (R0 and MY) and 0.113 um (R0)
     - detailed route
     - 
     - 
     - 
     - global route overflows
     - 0 after iteration 3 in each
     - 
   * - top-grid-3, -3o, -3n, -3a, top-grid-4, -4o
     - *Gaps in the top's M7 straps*
     - scripts/grid_drop.tcl on the first placement of top-f1 and the tree of top-r2, M6 at 0.513, 6.54 or 0.113 um, with and without the M7 gaps
     - pre-route static drop
     - 
     - 
     - 
     - 
     - 
     - slices' worst 6.8 mV at 0.513 um with or without gaps, 14.3 mV at 6.54 um
   * - top-f1
     - *Gaps in the top's M7 straps*
     - committed flow with the M6 straps at 6.54 um and the M7 gaps, from the floorplan
     - placement (twice, the second with the west pins off the straps); tree stopped, since the M6 offset went back
     - +0.6 and +0.8 after placement repair
     - not read
     - 
     - 
     - 
     - 
   * - top-r5
     - *Gaps in the top's M7 straps*
     - repaired tree of top-r2 (M6 at 0.513 um) with the M7 gaps, CUGR, detailed route
     - detailed route to the end
     - not read
     - not read
     - not read
     - 13,630 nets over capacity, wire overflow 1,489 (CUGR)
     - router: 24,474 after iteration 0, 2 after 5, 0 after 6
     - 
   * - top-f2
     - *Gaps in the top's M7 straps*
     - committed flow at 475b096 from the floorplan
     - placement
     - +4.9 after placement repair
     - not read
     - 
     - 
     - 
     - 
   * - top-g5
     - *Gaps in the top's M7 straps*
     - hold rounds on global routes alone (hold_batch.tcl, 25 ps margin) on the database of top-r5
     - stopped in the first round's incremental global route
     - not read
     - 
     - 10,272 endpoints under 25 ps at FF, 10,242 delay cells in round 1
     - 
     - 
     - 
   * - top-g4
     - *Gaps in the top's M7 straps*
     - the top's own repair after global routing (grt_repair.tcl) on the database of top-r4
     - global route, stopped in setup repair
     - -549.8 after CUGR, -337.0 after design repair, -103.0 after 450 setup repair iterations (global-route parasitics)
     - -23,660, -19,609, -7,128 over the 225 endpoints repaired
     - -74.6 ps, hold rounds not reached
     - 
     - 
     - 
   * - slice-r2
     - *Read-back chains in the channels*
     - ``fre_slice`` of f8d8c48 built again from synthesis on a new machine (8 threads)
     - sign-off, SIGNOFF PASS
     - +26.0 (sign-off), as slice-r1
     - 0
     - ECO +35.4 ps setup before its re-route, as slice-r1
     - none
     - 0 violations after the ECO's full re-route
     - as slice-r1
   * - top-p3
     - *Read-back chains in the channels*
     - ``pauillac_fre`` of f8d8c48 on the views of the placed slice-r2 (comparison only), CUGR on the placement
     - placement, global route of the placement
     - +7.9; -605.1 on global routes, ideal clocks
     - 0; -6,358.3 on global routes (86 endpoints)
     - 
     - 9,279 nets over capacity, wire overflow 893 (CUGR)
     - not run
     - 
   * - top-f4t
     - *Read-back chains in the channels*
     - as top-p3 with the read-back chains (RTL and flow of 2b13c11)
     - placement, global route of the placement
     - +12.2; -458.9 on global routes, ideal clocks
     - 0; -5,459.5 on global routes (143 endpoints)
     - 
     - 9,457 nets over capacity, wire overflow 981 (CUGR)
     - not run
     - 
   * - top-f4
     - *Read-back chains in the channels*
     - ``pauillac_fre`` of 2b13c11, committed flow on the final views of slice-r2
     - tree with setup repair and hold rounds
     - +1.49 placed; -590.9 after the tree; +0.21 after its repair and hold rounds
     - 0; -28,430.7 after the tree; 0
     - 3,794 endpoints under 10 ps at FF to none in five rounds, 5,751 cells; worst -7.30 ps over both corners
     - not run
     - not run
     - 
   * - top-g6
     - *Read-back chains in the channels*
     - global-route stage of 2b13c11 on top-f4's tree
     - global route, stopped in setup repair
     - -457.7 after CUGR, -314.3 after design repair, -173.6 after 150 setup repair iterations (global-route parasitics)
     - -16,105, -17,101, -14,640
     - -67.9 ps, hold rounds not reached
     - 13,819 nets over capacity, wire overflow 1,745 (CUGR)
     - 
     - 
   * - top-g7
     - *Read-back chains in the channels*
     - as top-g6 with the first clock balance on global routes (whole design routed again after each change)
     - stopped with GRT-0076 in the balance's second global route
     - -457.7 after CUGR
     - -16,105
     - -67.9 ps
     - 70,906 wire overflow from the second global route
     - 
     - 
   * - top-g8
     - *Read-back chains in the channels*
     - as top-g7 with the balance routing its changes incrementally (not in the flow)
     - stopped with EST-0104 at the start of design repair
     - -457.7 after CUGR, -425.7 after the balance
     - -16,105, -17,067
     - -67.9 ps, -72.7 ps after the balance (TNS -5,153, -7,168)
     - 13,819 nets over capacity, wire overflow 1,745 (CUGR)
     - 
     - 
   * - top-f5
     - *Read-back chains in the channels*
     - top-f4's placement through the tree with the slices' clock trunk in the control band (flow of 93510f5)
     - tree with setup repair and hold rounds; CUGR of the tree
     - -590.9 after the tree; +0.01 after its repair and hold rounds; -525.1 on CUGR's routes
     - -28,398.8 after the tree; 0; -14,217.8 on CUGR's routes
     - 3,736 endpoints under 10 ps at FF to none in five rounds, 5,639 cells; +10.00 ps over both corners; -33.8 ps (TNS -5,287) on CUGR's routes
     - 13,769 nets over capacity, wire overflow 1,740 (CUGR)
     - not run
     - 
   * - top-sl0
     - *Slew and load at the slice pins*
     - ``pauillac_fre`` of 99bb166 on views of the placed slice-r3 with no pin limits
     - placement
     - +8.2
     - 
     - 
     - not run
     - not run
     - 
   * - top-sl1
     - *Slew and load at the slice pins*
     - as top-sl0 on views with the slice pins' slew and load limits
     - placement
     - +0.3
     - 
     - 
     - not run
     - not run
     - 
   * - top-sl2
     - *Slew and load at the slice pins*
     - as top-sl1 with a second design repair after the setup repair's legalization
     - placement
     - -0.3
     - 
     - 
     - not run
     - not run
     - 

   * - slice-r3
     - *Reset edges, egress slots and the pending entries*
     - ``fre_slice`` of 2544069 built again from synthesis on a new machine (8 threads)
     - sign-off, SIGNOFF PASS (29 checks), on the bench of the repaired top RTL
     - +26.0 (sign-off), as slice-r1; hold +9.6 ps at FF; 13.27 mW; IR 0.24%
     - 
     - 
     - none
     - 0 violations after the ECO's full re-route
     - as slice-r1
   * - top-p4
     - *Reset edges, egress slots and the pending entries*
     - ``pauillac_fre`` of 99bb166 on the views of the placed slice-r3, CUGR on the placement
     - placement, global route of the placement; the tree stopped with FLW-0776 (the placed slice's views have no clock tree arc)
     - -458.9 on global routes, ideal clocks, as top-f4t
     - -5,459.5 on global routes
     - 
     - 9,457 nets over capacity, wire overflow 981 (CUGR), as top-f4t
     - not run
     - 
   * - top-h1
     - *Reset edges, egress slots and the pending entries*
     - ``pauillac_fre`` of 217d84a (the repaired RTL; later commits change no RTL but a comment) on the final views of slice-r3, committed flow (8 threads)
     - tree, stopped in its setup repair
     - -3.04 placed; -224.0 after the tree; -44.28 after 190 repair iterations
     - -33,599 after the tree (1,649 endpoints); -13,085 after 190 iterations
     - not reached
     - not run
     - not run
     - 
   * - top-h2
     - *Reset edges, egress slots and the pending entries*
     - ``pauillac_fre`` of 6ad070e (leave, retire and free vectors bit by bit) on the final views of slice-r3, committed flow (8 threads)
     - tree, stopped in its setup repair
     - -0.77 placed; -268.8 after the tree; -50.1 after 100 repair iterations, -46.7 after 131
     - -16,474 after the tree (606 endpoints)
     - not reached
     - not run
     - not run
     - 
   * - top-h3
     - *Reset edges, egress slots and the pending entries*
     - top-h2's placement, tree stage with ``-max_iterations 100`` (11d585c)
     - tree, as top-h2 iteration by iteration; the repair went on past iteration 100 and ended; CUGR of the tree (top-h3g)
     - -44.7 at iteration 128, -42.9 at 179; +1.16 after the repair's last phase (490 Vt swaps, 67 min); -437.6 on CUGR's routes
     - 0 after the repair; -11,070 on CUGR's routes
     - 3,871 endpoints under 10 ps at FF to none in five rounds, 5,453 cells, +7.31 ps; -51.0 ps on CUGR's routes
     - 13,922 nets over capacity, wire overflow 1,404 (CUGR)
     - not run
     - 
   * - top-gp1
     - *Reset edges, egress slots and the pending entries*
     - top-h2's placement, CUGR and design repair on the global routes with held nets (script of the run)
     - global route of the placement; design repair stopped after 17 minutes in an incremental route
     - -221.6 on global routes, ideal clocks, before repair
     - -8,831.2
     - 
     - 10,148 nets over capacity, wire overflow 984 (CUGR); 17,738 slew violators
     - not run
     - 
   * - top-h3s
     - *Reset edges, egress slots and the pending entries*
     - top-h3's tree on CUGR's routes, setup repair by sizing and Vt swaps only (script of the run)
     - stopped after 20 iterations in FastRoute's incremental maze route
     - -437.6 to -352.1 on CUGR's routes
     - -11,070 to -10,752 on CUGR's routes
     - 
     - as top-h3g
     - not run
     - 
   * - top-gp2
     - *Reset edges, egress slots and the pending entries*
     - as top-gp1 without ``global_route -start_incremental``
     - design repair stopped at the same driver, in the same maze route
     - as top-gp1
     - 
     - 
     - as top-gp1
     - not run
     - 
   * - top-h3-grt
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - top-h3's tree through the global-route stage of be3202e (no repair after global routing)
     - global route, 24 minutes
     - 
     - 
     - 
     - 14,356 nets over capacity, wire overflow 1,608 (CUGR, with the test nets buffered)
     - 
     - 
   * - top3
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of 8c891fb (every RTL repair) on the final views of slice-r3, committed flow (8 threads)
     - detailed route, stopped in its first iteration at 40% (35 minutes, 33.9 GB) to end the session
     - +0.55 placed; -269.0 after the tree; +0.36 after its repair (475 iterations, 7,185 s); -0.21 after the hold rounds
     - -16,535 after the tree (888 endpoints); -0.28 after the hold rounds
     - 4,240 endpoints under 10 ps at FF to none in five rounds, 6,310 cells, +8.60 ps
     - 16,015 nets over capacity, wire overflow 2,226 (CUGR)
     - router: 4,921 violations at 40% of iteration 0
     - 
   * - slice-r4
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``fre_slice`` of 2544069 built again from synthesis on a new machine (8 threads, 2 hours to its views)
     - sign-off, SIGNOFF PASS (29 checks with the lock), on the bench of ``fcf0e8c``
     - +26.0 (sign-off), as slice-r1 to slice-r3; ECO +12.2 to +35.4; hold +9.6 ps at FF; 13.27 mW; IR 0.24%
     - 
     - 
     - none
     - 0 violations after the ECO's full re-route
     - as slice-r1
   * - top4-pg
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - placement of top4, CUGR's routes with ideal clocks (a session of reports only)
     - global route of the placement
     - +0.26 on placement estimates; -149.9 on CUGR's routes (egress collection from slice 0)
     - -5,993 on CUGR's routes
     - 
     - 11,110 nets over capacity, wire overflow 1,272 (CUGR); 294 bus nets routed through another band
     - not run
     - 
   * - top-x1
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of ``56ef75d`` with the egress heights spread from 1 to 110 um (trial, not in the flow), placement and CUGR's routes with ideal clocks
     - global route of the placement
     - -3.47 on placement estimates; -175.5 on CUGR's routes
     - -5,640 on CUGR's routes
     - 
     - 10,592 nets over capacity, wire overflow 1,125 (CUGR); 186 bus nets routed through another band
     - not run
     - 
   * - top4
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of ``fcf0e8c`` (the top RTL of 8c891fb) on the final views of slice-r4, committed flow (8 threads)
     - global route (the flow's global-route stage, no repair)
     - +0.55 placed; -269.0 after the tree; +0.36 after its repair (6,273 s); -0.21 after the hold rounds, as top3; -441.5 on CUGR's routes
     - -0.28 after the hold rounds; -21,773 on CUGR's routes
     - 4,240 endpoints under 10 ps at FF to none in five rounds, 6,310 cells, +8.60 ps, as top3; -44.5 ps (TNS -6,300 ps, 400 endpoints) on CUGR's routes
     - 16,015 nets over capacity, wire overflow 2,226, as top3 (CUGR)
     - not run
     - 
   * - top4-r
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - global route of top4, the flow's route stage (8 threads)
     - detailed route, extraction
     - -377.1 after extraction (sign-off's rules)
     - not read
     - -32.3 ps at FF, -36.9 ps at TT, -43.0 ps at SS after extraction
     - 16,015 nets over capacity, wire overflow 2,226 (CUGR, as top4)
     - 0 after iteration 6 (25,810 after iteration 0), no antenna violation, 1 h 47 min, 44.0 GB
     - 
   * - top4-eco
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - the top's ECO stage (top-eco) on the routed top4-r, changed nets on placement estimates
     - stopped in setup repair
     - -377.1 before; -326.2 after slew repair (224 buffers on 688 nets)
     - -43,244 over the 2,962 endpoints under the 30 ps margin
     - not reached
     - 
     - not run
     - 
   * - slice-r5
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``fre_slice`` of ``79f3c72`` (the drop counts), committed flow from synthesis (8 threads)
     - ECO and its re-route; final stage, views and sign-off not run
     - -4.7 routed before the ECO; +30.0 after its repair; +14.4 after its re-route
     - not read
     - +2.4 ps at FF routed; +11.0 ps after the ECO's repair; +4.5 ps after its re-route
     - 
     - 0 after iteration 7 of the first route and of the ECO's re-route
     - 
   * - top-p5
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of ``79f3c72`` on the views of slice-r4 (comparison only), committed flow (4 threads)
     - placement
     - +1.52 after placement repair
     - not read
     - 
     - 
     - not run
     - 
   * - top-gs0 to top-gs5
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of ``c2ff189`` on views of the placed slice of ``79f3c72``, committed flow but for the buses' heights (2 threads each)
     - placement, then CUGR with ideal clocks in a scratch session (no pin access step)
     - -248.4 (top-gs0, the heights before) to -19.7 (top-gs4, the heights taken) on CUGR's routes
     - -2,282 to -492 on CUGR's routes
     - 
     - 9,217 nets over capacity, wire overflow 776 (top-gs0); 9,451, 851 (top-gs4); 266 egress and 419 ingress bus nets through another band (top-gs0), 185 and 142 (top-gs4)
     - not run
     - 
   * - slice-r6
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``fre_slice`` of ``79f3c72``, committed flow of ``c2ff189`` from synthesis (8 threads, 2 h 0 min)
     - views; ``signoff run`` SIGNOFF FAIL (electrical, record)
     - -4.7 routed; +30.0 after the ECO's repair; +14.4 after its re-route; +11.7 in sign-off
     - not read
     - +2.4 ps at FF routed; +11.0 ps after the ECO's repair; +4.5 ps after its re-route; +4.2 ps in sign-off
     - 
     - 0 after iteration 7 of the first route and of the ECO's re-route; 34 pins over the slew limit at FF in sign-off (325.9 ps, one net)
     - 7,313.8 (sign-off's cell area)
   * - slice-r7
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - slice-r6's routed database, its ECO stage again with a slew margin of 20% (6 threads)
     - ECO and its full re-route
     - +30.0 after the ECO's repair; -8.9 after its re-route
     - not read
     - +11.0 ps at FF after the repair; +2.5 ps after the re-route
     - 
     - 0 after the re-route
     - 
   * - slice-r8
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - slice-r6's re-routed database, the slew repair stage (``flow/eco_slew.tcl``, 6 threads), final stage and views
     - ``signoff run --record``: SIGNOFF PASS
     - +13.3 before and after the stage (flow's extraction); +11.7 in sign-off
     - not read
     - +4.5 ps at FF before and after the stage; +4.2 ps in sign-off
     - 
     - 0 (one buffer, two nets routed again); no slew violation
     - 7,314.1 (sign-off's cell area)
   * - top-r6
     - *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*
     - ``pauillac_fre`` of ``79f3c72``, committed flow of ``071841c`` on the views of slice-r6 (8 threads)
     - global route (the flow's global-route stage, no repair)
     - +0.42 placed; -37.5 on CUGR's routes of the placement (ideal clocks); -120.3 after the tree; +0.00 after its repair (7,163 s) and hold rounds; -255.9 on CUGR's routes
     - 0 after the hold rounds; -23,312 on CUGR's routes
     - 3,910 endpoints under 10 ps at FF to none in five rounds, 5,853 cells, +9.52 ps; -63.4 ps (TNS -9,454 ps, 445 endpoints) on CUGR's routes
     - 12,919 nets over capacity, wire overflow 1,091 (CUGR)
     - not run
     - 

   * - slice-r9
     - *Repair on the top's global routes*
     - ``fre_slice`` of ``79f3c72``, committed flow from synthesis (``make -f flow/Makefile slice-views``, 8 threads)
     - ``signoff run``: SIGNOFF PASS
     - -4.7 routed; +30.0 after the ECO's repair; +14.4 after its re-route; +13.3 after the slew stage; +11.7 in sign-off
     - not read
     - +4.5 ps at FF after the re-route; +4.2 ps in sign-off
     - 
     - 0 after the ECO's re-route
     - 7,314.1 (sign-off's cell area)
   * - top-r7
     - *Repair on the top's global routes*
     - ``pauillac_fre`` of ``79f3c72``, committed flow of ``455e8fa`` on the views of slice-r9 (8 threads)
     - global route, stopped in the first round of its repair
     - +0.42 placed; +0.00 after the tree's repair (4,671 s) and hold rounds; -255.85 on CUGR's routes; -170.0 after the design repair on them; -51.4 after 270 iterations of the setup repair (1 h 32 min), stopped
     - -23,312 on CUGR's routes
     - +9.52 ps after the hold rounds; -63.4 ps at SS and -48.8 ps at FF on CUGR's routes (445 endpoints)
     - 12,919 nets over capacity, wire overflow 1,091 (CUGR)
     - not run
     - 
   * - top-r7n
     - *Repair on the top's global routes*
     - as top-r7 with no repair in the tree stage (``SKIP_CTS_FINISH_REPAIR=1``)
     - global route, stopped by hand in the first round of its repair
     - -336.8 on CUGR's routes after the tree; -261.0 after the design repair; -70.2 after 410 iterations of the setup repair (2 h)
     - -66,893 on CUGR's routes; -25,897 in the setup repair
     - -135.4 ps (2,134 endpoints) on CUGR's routes
     - 12,590 nets over capacity, wire overflow 1,103 (CUGR)
     - not run
     - 


Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run --only lock,design,bench``, both levels, six contexts
     - pass; ``bench_reentry_latency_cycles`` 18, ``bench_throughput_gbps``
       256, ``bench_egress_gbps`` 256; 15.5 s of simulation for the eleven
       runs
   * - ``signoff run --only mutants``, top, eight contexts (after the
       second bench pass)
     - 26 of 30 and 14 of 20 caught
   * - ``signoff run --only mutants``, both levels, six contexts, before the
       third bench pass
     - top 24 of 30 (bar 26), control passed; slice 24 of 30, control passed
   * - ``signoff run --only lock,design,bench,mutants`` (``make bench``) on a
       clean clone, after the third bench pass
     - slice: bench passed, mutants 28 of 30 and 17 of 20, passed; top: bench
       passed, mutants 25 of 30 (open in ``signoff/pending``) and 14 of 20
   * - ``signoff run --early``, slice on ``3_place.odb`` and top on
       ``1_2_yosys.v``
     - lock, placement, exceptions, constrained and sdc passed at both levels
   * - ``make model``
     - protocol 549,995 states in 11 to 13 s, pipeline 867,334 states in
       60 to 72 s, no error; 15 of 16 weakened variants give a
       counterexample
   * - ``signoff run --only design,bench``, top, on the repaired RTL (twelve
       runs, the new one ``sequencer``)
     - pass; latency 18 cycles, 256 Gb/s in and out
   * - ``make model`` on the repaired RTL
     - protocol 3,816,025 states in 114 s, pipeline 1,127,822 states in
       89 s, no error
   * - ``signoff run --only lock,design,bench,coverage,mutants``, top, and
       ``make four-state`` at ``6ad070e``
     - pass; 16 of 16, 9 of 9, mutants 28 of 30 and 19 of 20 (survivors
       18, 21 and control 101); 835 core and 83 APB edges
   * - Yosys equivalence of the sequencer before and after ``6ad070e`` (a
       script of that record's run, not a check of the project)
     - all 44,866 points proven in 55 min; a copy with
       ``retire_vector = leave_vector`` left 128 unproven

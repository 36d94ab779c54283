Slice routing
=============

The slice was routed on M2 to M5 from its tree-stage database, with scan_en
and test_mode buffered first (819 buffers for their 9,800 loads, which case
analysis had kept away from every earlier repair).

Global-route overflow over the SRAM rows
----------------------------------------

Global routing of the first floorplan (10 um SRAM access channels) ran thirty
extra iterations without removing its overflow, and then began to drop the
tree's double-spacing rule from one clock net of the write queues at a time,
with thirty more iterations after each (GRT-0273 on
``clknet_0_u_store.g_queue[2].g_slot[0].clk_slot`` and others). Its
congestion report after 25 iterations::

    6487 cells over capacity (5334 horizontal, 1153 vertical), overflow 7575
    5942 of them with a capacity of 0
    by y: 0-50 um 2554, 120-170 um 5018, 50-120 um 3

Nearly all of it lies over the SRAM rows, in cells of zero capacity: up to
M5, M2 and M4 are the only horizontal layers and the SRAMs block both, so a
net that meets an SRAM pin at the row's edge, or that runs from a channel
across a row, has no horizontal track there. Widening the channels to 15 um
(728 M3 and M5 tracks each, against 485) moved the overflow but did not
remove it (6,284 cells, 8,323 overflow after five iterations, now mostly over
the middle pair of each row).

Fix in the flow: the tree's rule is cleared from the 187 clock nets before
global routing, and global routing goes on with its overflow
(``-allow_congestion``) to detailed routing, which sees the real tracks at
the SRAM pins.

Next fix, not made in this pass: keep cells out of the strips beside the
rows and out of the access channels except the SRAM input buffers (a partial
placement blockage), so that no net has to cross a row, which the floorplan
of the specification intended.

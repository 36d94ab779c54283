Slice routing
=============

.. image:: fre_slice_cts.png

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
the SRAM pins. With the rule cleared, five iterations took two minutes and
left this overflow::

    Layer   Resource   Demand   Usage   Total overflow
    M2        307024   143468   46.73%   606
    M3        454750   274091   60.27%   268
    M4        349616   148861   42.58%   131
    M5        333538   119993   35.98%    71
    Total    1444928   686413   47.50%  1076

Three later steps of the flow's global-route stage then stopped on that
overflow, each found by a run that failed:

- the incremental global route after repair ran over 15 minutes without an
  end, so repair after global routing is off at both levels in this pass;
- the incremental route around power recovery stopped (GRT-0116), and with
  the overflow allowed it left no routes for the parasitics (EST-0005), so it
  is skipped, since power recovery is off;
- the antenna step, which the kit has no rules for, also cleared the routes
  (EST-0005), so it is skipped.

Next fix, not made in this pass: keep cells out of the strips beside the
rows and out of the access channels except the SRAM input buffers (a partial
placement blockage), so that no net has to cross a row, which the floorplan
of the specification intended.

Detailed routing
----------------

Detailed routing started from that global route with 10 threads. Its first
pass ended with 21,563 violations, mostly at the SRAM rows, and the second
was at 15,814 halfway when the pass ended; it did not finish in this pass,
so the slice has no final database, GDS or views from routing yet::

    [INFO DRT-0199]   Number of violations = 21563.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    320      0    176      0

Early gate enables and the channel cells
========================================

The top's tree of run top-t2s missed setup by 215.8 ps, worst at the
enables of the pending table's clock gates, and its global route left
17,194 nets over capacity (record *Top buses in the channels, and the top's
first tree on the new floorplan*). The runs below take both to their causes.
All use the final views of run slice-r1 and the slow corner with parasitics
estimated from placement. The runs named with an ``n`` leave out the repair after the tree
(``SKIP_CTS_FINISH_REPAIR=1``), so that the tree's own slack is read. The
repair of runs top-t4, top-t5 and top-t8 was stopped before it ended.

Gate enables from registers
---------------------------

A gate checks its enable at its clock pin, which stands 85 to 100 ps above
the registers behind it (the gate and one or two buffers). Each row of the
pending table opened its gates on the late decisions themselves: the free,
the promotion found through the freed entry's link, the append after the
hold decision, the opening after the 64-way hit. The RTL of dd516bf opens
every row gate on a wake term built from registers, such as the picked
entry, the flow's youngest entry, the free candidate and the entry that the
last match stage selects, and lets the decisions reach the data inputs
alone. List tails hold their value unless they append. The release queue's
slots and the hold memory's link groups open in the same way.

On the placement of run top-t4 the key, link and list gates met after the
tree, but the state gate still missed by 160.7 ps (run top-t4n)::

    Startpoint: u_seq.free_candidate[3]$_SDFF_PN0_
    Endpoint: u_seq.g_entry[12].u_entry.u_state_gate.u_icg
    ...
                  -160.7   slack (VIOLATED)

Its wake term for a promotion ran from the free candidate through the
64-way select of the links and a decode. Since no earlier superset of a
promotion exists, the RTL of 804114f clocks each row's ``oldest`` flag by
``clk`` (64 flops) and takes the promotion out of the state gate. On the
tree of run top-t7n four state gates are left at the end of the failing
list, against 64 in run top-t5n.

Channel cells
-------------

A search of run top-t2s's global route found most of its overflow in the
west channels, not over the slices. ``strip_buses.tcl`` had tested each
channel crossing against the channel's middle, and an OR stage stands half
a cell east of it, so every net into a west stage and out of an east one
got a repeater in its own channel: 2,076 needless repeaters. The spreading
of each channel's cells by rank then put these and the OR stages at heights
that had nothing to do with their nets, which climbed up and down the 10 um
channels until M3, M5 and M7 there ran out. The channels also held 1,934
cells of the register block and the APB bridge, pulled west by the APB
ports.

The flow now tests a crossing against the channel's two edges, pins each
egress bit's stages and repeaters at one height from 1 to 85 um, and keeps
the top's own logic out of the channels during global placement with soft
blockages, lifted afterwards (run top-t5). What was left lay in one column
in the middle of the centre, where the register file had stood under the
sequencer's wiring. In the south-east corner of the centre it no longer
takes that column's M4 and M6 (run top-t8).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup at SS
     - CUGR nets over capacity
     - CUGR wire overflow
   * - top-t2
     - before
     - -18.5 ps, TNS -156.6 ps
     - 14,258
     - 6,242
   * - top-t5
     - channel crossings, egress heights, soft blockages (RTL dd516bf)
     - -17.6 ps, TNS -21.6 ps
     - 10,223
     - 2,193
   * - top-t7
     - as top-t5, RTL 8ee2d22
     - -28.6 ps, TNS -76.6 ps
     - 9,363
     - 1,450
   * - top-t8
     - as top-t7, register file in the centre's south-east corner
     - -30.2 ps, TNS -65.3 ps
     - 7,939
     - 711

The figures are CUGR's on the placed top (``flow/grt_place.tcl``), before a
tree. Run top-t5 placed 4,502 channel repeaters instead of 6,578. Over the
slices only the egress pin row keeps some overflow, where an M6 strap pair
leaves CUGR 2.85 tracks a gcell edge over pins whose real tracks are free.
Moving the straps by 0.4 um took it from 110 to 34 units on a copy of run
top-t5, but changes the grid and its IR figures and is not in the flow.

Boundary paths and the tree
---------------------------

With the channels clear the top's tree is smaller: the top's registers on
run top-t4n stood from 519.7 to 644.1 ps before the delay chain (10th to
90th percentile 568.1 to 614.2 ps), on run top-t7n from 436.0 to 563.9 ps
(503.4 to 535.3 ps).

The paths from the top into the slices then came first. On run top-t5n the
ingress bus to slice 7 missed by 201.2 ps and the timeout by 58.3 ps, from
one launch register and one timeout register in the centre. The RTL of
8ee2d22 loads a copy of each for each half of the strip. The timeout then
met (+7.7 ps on run top-t7n), but the ingress bus still missed by 176.0 ps:

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - setup after the tree (no repair)
     - TNS
     - worst
   * - top-t2s
     - 2544069
     - -215.8 ps
     - -71,773 ps
     - entry state gate enable
   * - top-t4n
     - dd516bf
     - -228.1 ps
     - -35,317 ps
     - ``cfg_timeout`` into slice 7 (state gate -160.7 ps)
   * - top-t5n
     - dd516bf
     - -201.2 ps
     - -24,247 ps
     - ``ing_data`` into slice 7
   * - top-t7n
     - 8ee2d22
     - -176.0 ps
     - -28,118 ps
     - ``ing_data`` into slice 7
   * - top-t8
     - 8ee2d22
     - -221.6 ps
     - -11,025 ps
     - an egress buffer's gate enable; ``ing_data`` next

The ingress path of run top-t7n leaves its register at 1,095 ps and reaches
slice 7 at 1,953 ps, 858 ps for about 400 um, against the 530 ps that the
specification's budget gives the wire. Each channel hop takes a repeater and
up to three buffers that the placement repair hung on the long net, 200 to
250 ps a hop with parasitics estimated from placement. These nets run on
M6, which the placement estimate does not model, so the figure needs a
global route to be judged. The top's registers stand about 545 ps after the
slice's clock pin (the slices' insertion delay, which the top's tree
matches), and the slice's view asks for the data 364 ps after its clock pin.

The egress collection's centre register is clocked late by a chain of
BUFx4 on each of its leaf nets (``CTS_LATE_REGISTERS``), which moved its
mean arrival from 959.6 to 1,066.4 ps on run top-t8. None of its paths
is among the failing endpoints of runs top-t5n and top-t7n.

Repair after the tree
---------------------

The tree stage's setup repair worked on 548 to 1,051 endpoints and gained
little once its worst endpoint could not be mended:

.. list-table::
   :header-rows: 1

   * - run
     - before repair
     - where it was stopped
     - stuck at
   * - top-t4
     - (not read)
     - 2,425 iterations, -104.2 ps, TNS -17,713 ps
     - ``cfg_timeout`` into slice 7
   * - top-t5
     - -201.2 ps, TNS -24,247 ps
     - 1,132 iterations, -133.1 ps, TNS -12,647 ps
     - ``ing_data`` into slice 7
   * - top-t8
     - -221.6 ps, TNS -11,025 ps
     - 380 iterations, -80.8 ps, TNS -6,122 ps
     - ``ing_data`` into slice 7

Global route after the tree
---------------------------

The tree of run top-t8, built again without its repair (run top-t8n), was
routed by CUGR with the flow's settings and timed with global-route
parasitics (``estimate_parasitics -global_routing``, clock wires on M5):
10,463 nets over capacity and a wire overflow of 894, setup -513.1 ps, TNS
-44,703 ps, hold -119.3 ps at SS. Placement estimates read -221.6 ps on the
same database. The worst paths::

    u_egress.centre_beat_q[23]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1875.46 2388.57 -513.11 (VIOLATED)
    u_regs.slice_rdata_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  1852.52 2334.21 -481.69 (VIOLATED)
    u_slice_7/ing_data[0] (fre_slice)                         1696.94 2146.81 -449.87 (VIOLATED)
    u_slice_7/timer_tick (fre_slice)                          1658.37 2097.11 -438.74 (VIOLATED)
    u_slice_0/cfg_timeout[4] (fre_slice)                      1543.02 1972.18 -429.16 (VIOLATED)

On M6 the ingress bus crosses a slice in 46 to 91 ps a hop, faster than the
placement estimate, but its last repeater takes 369.9 ps to reach slice 7's
pin (40.2 fF, 363.9 ps of slew at the pin). In the egress collection the
first OR2x2 of slice 0's word now drives the 100 um link across slice 1
itself, 65.6 fF in 599.3 ps, since the repeater beside it is gone with the
needless ones; the placement estimate had not asked for a buffer there. The
OR stages need a size that drives a slice's width, or a repeater of their
own at the channel's east edge, before the next run.

What was not done
-----------------

No top of these runs was routed in detail, so no DRC, LVS or IR figure is
new here. The tree's repair has not been seen to end on any of them. The
remaining misses inside the sequencer (the entry counters, the match stages
and the held flags, -30 to -85 ps on run top-t4n) lose about 80 ps there to
skew and OCV between registers that a tree of about 1 ns reaches. The timing of
the register file's paths at its new place was not read apart from the
worst paths of run top-t8.

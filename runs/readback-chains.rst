Read-back chains in the channels
================================

The build folder did not survive into this work, so both levels were built
again from the sources. The slice was built from synthesis with the
committed flow (run slice-r2, RTL and flow of f8d8c48,
``make -f flow/Makefile slice-views`` on 8 threads). It repeated run
slice-r1 exactly: its ECO read setup +12.2 ps and 40 slew misses before its
repair and +35.4 ps after it, the full re-route ended with 0 violations, and
``signoff run signoff/fre_slice.toml -j 4`` gave SIGNOFF PASS (29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults). The top runs
below read its views.

The top's worst paths on global routes
--------------------------------------

The top's synthesis was placed with the committed flow on the views of the
placed slice (run top-p3: ``3_place`` views, which have the final
abstract's ports but not its clock tree or obstructions, so its figures
are for comparison only), and then globally routed with the flow's CUGR
settings and timed with global-route parasitics and ideal clocks
(a script of this record's run, not in the flow). The placement estimate
read +7.9 ps; on the global routes, 86 endpoints failed, worst -605.1 ps
(TNS -6,358.3 ps): 21 in the register block, 18 in the egress unit, 42 in
the sequencer and 5 at slice inputs. CUGR left 9,279 nets over capacity
and a wire overflow of 893.

Of the 20 worst endpoints, 13 were in the register block:
``u_regs.slice_rdata_q`` and ``slice_ack_q``, the register read-back from
the slices. Each
slice drives its answer as 0 outside its answer cycle, and the register
block ORed the eight answers. Synthesis made that an OR4 and an OR5, and
the placer put the OR4 in the channel between slices 5 and 6 (x = 688 um)
and the OR5 at x = 306 um, west of the register block (407 to 471 um), so
slice 7's answer ran west past its register and back:

.. list-table::
   :header-rows: 1

   * - cell
     - x, y (um)
     - delay on global routes (ps)
   * - ``u_slice_7/rb_rdata[10]``
     - slice 7
     - 142.8 (slice clock to output)
   * - three channel repeaters
     - 888.7, 789.6, 688.8
     - 187.7
   * - OR4x1 and the placement's BUFx6f
     - 688.1, 687.6
     - 72.1
   * - BUFx6f (wire repair)
     - 591.8
     - 230.6
   * - BUFx3, BUFx3, BUFx2 (placement)
     - 541.4, 539.2, 408.2
     - 266.5
   * - OR5x1
     - 306.4
     - 319.7
   * - two BUFx6f
     - 309.9, 406.6
     - 307.4
   * - ``u_regs.slice_rdata_q[10]``
     - 
     - setup slack -605.1

RTL 2b13c11 ORs the answers in two chains, one for each half, as the
egress collection is: stage k of the west chain joins slice k to the
stages west of it, and the east chain is mirrored, each link a kept net.
``strip_buses.tcl`` stands each stage, an OR2x6, in the channel beside its
slice at the height of its answer pins, where egress stage k stands.
Synthesis still joined two stages into an OR3 where it could (66 of 198),
and dropped the link between them from the netlist; the script rebuilds
each such OR3 as two OR2 with the link made again between them. The same
placement with these chains (run top-f4t, views of the placed slice):

.. list-table::
   :header-rows: 1

   * - run
     - placed setup (ps)
     - channel repeaters
     - CUGR nets over capacity / wire overflow
     - setup on global routes (ps)
     - TNS (ps)
     - failing endpoints
     - worst read-back endpoint (ps)
   * - top-p3
     - +7.9
     - 4,502 on 2,041 nets
     - 9,279 / 893
     - -605.1
     - -6,358.3
     - 86 (register block 21)
     - -605.1
   * - top-f4t
     - +12.2
     - 4,172 on 1,909 nets
     - 9,457 / 981
     - -458.9
     - -5,459.5
     - 143 (register block 2, sequencer 116)
     - -148.3

The chains took the read-back from -605.1 to -148.3 ps. The sequencer's
count rose from 42 to 116 with the placement of the centre, which the
chains do not touch. The worst endpoints of top-f4t are now:

- ``cfg_timeout`` into slices 7, 6, 5 and 0 (-458.9 ps into slice 7): the
  east copy of the timeout register drives an INV, a BUFx3 and a BUFx2
  that the placer inserted, and the BUFx2 drives 68.4 fF to the first
  channel repeater, 240.7 ps and then 504.0 ps of wire on global routes.
  The slice's own setup time at that pin is 348.8 ps.
- The egress centre register (``u_egress.centre_beat_q``, -429.9 ps with
  ideal clocks). The tree stage clocks it about 100 ps late.
- The egress unit's ``slots_left_q`` (-105.7 ps) and 116 sequencer
  endpoints, the worst -37.7 ps.

These are the paths that the repair after global routing has to take.

The committed flow on the final slice views (top-f4)
----------------------------------------------------

Run top-f4 is the committed flow of 2b13c11 on the final views of
slice-r2, from the floorplan on 8 threads. Its synthesis netlist is the one
made on the placed slice's views (top-f4t), since synthesis reads only the
slice's ports from them; the database was made again from it on the final
views, so that it keeps the final abstract.

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - TNS (ps)
     - hold
     - time
   * - placement, after its repair
     - +1.49
     - 0
     - not read
     - 9 min from the floorplan
   * - tree, before repair (placement parasitics)
     - -590.9
     - -28,430.7 (253 endpoints)
     - 
     - 
   * - tree, after setup repair (worst 20% of endpoints)
     - +0.49
     - 0
     - 
     - 371 iterations, 23 min
   * - tree, after hold rounds
     - +0.21
     - 0
     - 3,794, 1,328, 532, 97, 0 endpoints under 10 ps at FF, 5,751 cells; worst hold over both corners -7.30 ps
     - tree stage 45 min in all

The tree's worst endpoint before repair was the enable of a copy of the
ingress launch gate (``u_ingress.u_launch_gate.u_icg_clone_30/ENA``). The
tree delays the top's own tree by 21 buffers to meet the slices' insertion
delay (their registers at 991.0 ps, the top's at 980.9 ps), and clocks the
egress centre register 110 ps late (1,088.2 ps). Both as in the earlier
trees (records *Straight strip hops and clock gate copies*, *First detailed
route of the top*).

Global route of top-f4: the blocks' clock on the routes
-------------------------------------------------------

Run top-g6 ran the committed global-route stage of 2b13c11 on top-f4's
tree (8 threads; its copy of ``hold_batch.tcl`` carried the change to the
hold rounds described below, which it did not reach). CUGR left 13,819 nets over capacity and a
wire overflow of 1,745.

.. list-table::
   :header-rows: 1

   * - step (global-route parasitics)
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - after CUGR
     - -457.7
     - -16,105.2
     - -67.9
     - -5,153.1
   * - after design repair
     - -314.3
     - -17,101.1
     - -64.0
     - -5,119.2
   * - setup repair, iteration 150 (about 20 min)
     - -173.6
     - -14,639.5
     - not read
     - not read

Design repair stopped with RSZ-0074 on another net (``seq_rel_data[17]``)
and ran again on placement estimates (455 slew violations, 151 buffers).
Setup repair found 1,761 endpoints under its 25 ps margin and worked on
352; from its first iterations its worst endpoint was
``u_regs.slice_rdata_q[2]``, and the run was stopped there.

The cause was read on the same tree (a script of this record's run, not in
the flow): the arrival of the clock at each slice's clock pin at SS, on the
placement estimate with clock wires as M5 (as the tree stage estimates
them) and on the CUGR routes:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - placement estimate (ps)
     - 495.7
     - 519.9
     - 536.2
     - 554.0
     - 567.2
     - 548.2
     - 530.3
     - 505.4
   * - global routes (ps)
     - 673.9
     - 500.8
     - 507.7
     - 503.4
     - 499.3
     - 479.3
     - 449.8
     - 492.9

On the routes, the trunk's hop from the repeater at slice 1 to the one at
slice 0 took 263.8 ps (69.6 fF, against 23.5 to 35.5 fF for the other hops
of about the same length), so slice 0 came 170 ps after the others, and
slices 1 to 7 came 20 to 80 ps earlier than the estimate. The top's
registers moved about 20 ps. So every path from the top into slices 1 to 7
lost that much setup (``cfg_timeout``), every path from them into the top
lost it from hold (456 of the 10,468 endpoints under 25 ps at FF), and
slice 0's answers and egress beats lost 130 ps of setup (the read-back's
worst endpoint). The estimate itself also left the pins 72 ps apart, with
the slices nearest the centre latest: the tree stage levels them with
buffers of an assumed 25 ps each.

Clock balance on the global routes (runs top-g7 and top-g8, not in the flow)
----------------------------------------------------------------------------

A balance step was tried first in the repair after global routing (a
script of these runs, ``grt_balance.tcl``, not committed). Each pass
measured the slices' clock pins on the global routes, put BUFx4 delay
buffers (an assumed 23 ps each) in front of every pin that was early
against the latest, then set the slices' registers (pins plus their
458.9 ps of insertion delay) level with the mean of the top's registers,
with buffers in front of the top's delay chain or of every slice pin.

Its first version (run top-g7) routed the whole design again after each
change. The second ``global_route`` of the session left a wire overflow of
70,906, against 1,745 from the first, and estimating parasitics then
stopped with GRT-0076 (a net with no route guides). A second full global
route in one session can't be used on the top, so the same way out for the
hold rounds' incremental route (run top-g5) is closed too.

The second version (run top-g8) routed the changed nets incrementally.
Four passes and 65 buffers took the pins from 445.8 to 604.4 ps to 737.1
to 757.0 ps, and the slices' registers from 1,158.9 ps against the top's
995.9 ps to 1,218.5 against 1,207.6 ps. The buffers delayed about twice the
assumed 23 ps each, so every pass overshot and the next one levelled the
others up to the new latest. Timing got worse, not better:

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - after CUGR
     - -457.7
     - -16,105.2
     - -67.9
     - -5,153.1
   * - after the balance
     - -425.7
     - -17,067.2
     - -72.7
     - -7,168.3

The design repair that followed stopped at once with EST-0104
("inconsistent parasitics state"). The balance is therefore not in the
flow. Balancing the slices on their mean leaves the paths from the top
into the slices with less hold than before, and adds about 210 ps of
insertion delay to both trees. The cause to take is the trunk's hop to
slice 0 itself.

The trunk
---------

The blocks' trunk (``cts_finish.tcl``) is a BUFx24 at the clock port
(592.3, 196.9 um), a chain west and one east, with one BUFx24 repeater in
each channel beside a slice's clock pin at y = 64 um (x = 102, 203, 304,
405, 592, 693, 794, 895 um), and each slice's own chain of delay buffers
in front of its pin (none at slice 0, 3, 6 and 9 at slices 1 to 3, 12 at
slice 4, 9, 6 and 3 at slices 5 to 7) and one late buffer. Every hop is about
101 um across one slice. On the global routes only the hop from the
repeater at slice 1 to the one at slice 0 took 263.8 ps; the hops further
in took 93.5 and 55.2 ps. The global route's length of each trunk net
(``report_wire_length -global_route`` on top-f4's tree; each tap net also
reaches its own slice's chain at the same x):

.. list-table::
   :header-rows: 1

   * - net
     - straight length (um)
     - global route (um)
   * - root to the repeaters at slices 3 and 4
     - about 320
     - 457.7 (M7 132.8, M6 160.2, M5 133.4, M4 31.4)
   * - repeater at slice 1 to slice 0
     - about 101
     - 381.3 (M6 110.6, M5 254.8, M4 13.7)
   * - slice 2 to slice 1
     - about 101
     - 114.0
   * - slice 3 to slice 2
     - about 101
     - 184.1
   * - slice 4 to slice 5, slice 5 to slice 6
     - about 101
     - 103.2, 103.2
   * - slice 6 to slice 7
     - about 101
     - 231.4

The hop to slice 0 ran 127 um up its channel on M5 and back to find M6,
and two more hops ran 1.8 and 2.3 times their length. The repeaters stand
at the slices' clock pins, y = 64 um, inside the south band that carries
the egress collection (specification: *Routing bands*), the band whose
M6 the buses use most (70% at the worst edge, against 28% for the control
band).

The flow now stands the trunk's repeaters in the control band
(``CTS_BLOCK_TRUNK_Y`` = 119.4 um, ``cts_finish.tcl``), and each slice's
own delay chain stays at its pin, 55 um below, reached along the channel.

Run top-f5 is top-f4's placement through the committed tree stage with the
trunk in the control band (8 threads, beside a CI run for part of it). The
trunk took 8 repeaters, the slices' pins 49 level buffers, and the top's
tree 20 delay buffers (21 in top-f4): the slices' registers then stood at
958.3 ps and the top's at 954.8 ps on the tree stage's estimate. Before
repair the tree read -590.9 ps (TNS -28,398.8 ps, 252 endpoints), as
top-f4; setup repair met it (+0.013 ps, 31 min), and the hold rounds took
3,736, 1,352, 516 and 35 endpoints to none with 5,639 cells, leaving setup
+0.01 ps and hold +10.00 ps over both corners (top-f4: +0.21 and
-7.30 ps).

On CUGR's routes of top-f5's tree (the same script as for top-f4, with the
flow's test-net buffering first; CUGR 13,769 nets over capacity, wire
overflow 1,740), every trunk hop now runs at about its length (each tap net
158 to 178 um: the 101 um hop and the 55 um drop to its slice's pin; the
root's net 351.7 um against 457.7), and the slices' clock pins stand
within 98 ps of each other, against 224 ps on top-f4:

.. list-table::
   :header-rows: 1

   * - slice
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - placement estimate (ps)
     - 466.5
     - 487.1
     - 498.9
     - 536.5
     - 523.8
     - 510.1
     - 496.9
     - 475.0
   * - global routes (ps)
     - 411.2
     - 443.3
     - 460.0
     - 509.5
     - 486.1
     - 470.8
     - 444.9
     - 417.0

.. list-table::
   :header-rows: 1

   * - CUGR routes of the tree
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - hold TNS (ps)
   * - top-f4 (trunk at the pins; top-g6's stage)
     - -457.7
     - -16,105.2
     - -67.9
     - -5,153.1
   * - top-f5 (trunk in the control band)
     - -525.1
     - -14,217.8
     - -33.8
     - -5,286.6

The worst hold halved and setup TNS fell by 1,887 ps, but the worst setup
endpoint is 67 ps worse. Read on the same routes afterwards (a second CUGR
of the same tree, same figures), the worst setup endpoints are the top's
control inputs into the outer slices: ``timer_tick`` into slices 7, 6 and 5
(-525.1, -456.1 and -219.7 ps), ``rb_sel`` into slice 0 (-430.5 ps),
``cfg_timeout`` into slices 7 and 6 (-428.2 and -356.3 ps) and ``eg_slot``
into slices 0 and 1 (-353.9 and -282.5 ps); then the egress centre
register (-269.4 ps). Their paths were not read further. The
estimate's own spread (70 ps, the slices nearest the centre latest) and
the 25 to 55 ps by which the routes bring every slice earlier remain:
the tree stage levels the pins with buffers of an assumed 25 ps and on
clock wires estimated as M5. The global-route stage's repair was not run
on top-f5.

What was not run
----------------

No detailed route, extraction, sign-off, IR, power, gating or SLVT figure
of the top comes from these runs. The repair after global routing has not
run to its end on any database, and its hold rounds have never run on
global routes. The figures of runs top-p3 and top-f4t come from the placed
slice's views, whose timing has no clock tree inside the slice.

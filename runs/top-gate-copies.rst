Straight strip hops and clock gate copies
=========================================

Run top-t8n had left two faults at the top's tree that global-route
parasitics made plain (record *Early gate enables and the channel cells*):
the ingress bus's last hop into slice 7 took 369.9 ps, and the egress
collection's OR2x2 stages drove a slice's width of link themselves. The
runs below take those to their causes, then the clock gate enables that
come from ports. All use the final views of run slice-r1, the RTL and
floorplan of run top-t8 unless a row says otherwise, and the slow corner
with parasitics estimated from placement. The runs named with an ``n`` or
``c`` build the tree without its repair (``SKIP_CTS_FINISH_REPAIR=1``).

Channel cells at their heights
------------------------------

On the tree of run top-t8n the ingress bit 0 for the east half ran::

    strip_repeater_3320  BUFx6f   (687.4, 88.6)   channel east of slice 4
    wire1663             BUFx16f  (532.4, 90.9)   in the centre
    wire12899            BUFx16f  (532.9, 91.1)   in the centre
    wire21733            BUFx16f  (687.5, 91.1)
    strip_repeater_3321  BUFx12f  (788.3, 74.1)   channel east of slice 5
    strip_repeater_3322  BUFx12f  (888.7, 55.8)   channel east of slice 6
    u_slice_7/ing_data[0]         (986.4, 153.1)

Two things bent it. ``strip_buses.tcl`` set every channel cell that serves
no egress bit evenly over the channel's rows by rank, so a repeater stood up
to 97 um below the pins it drives, and each hop climbed the channel and the
slice twice. And two buffers on the link between two channels stood
155 um away in the centre, most likely buffers of the timing-driven
placer's own repair, which it keeps (``keep resizer changes at: 1``) and
goes on moving; with each cell at its height no such detour is left on
this bit in runs top-t9 and top-t9k.

The flow now sets each channel cell at the row of the height it serves (its
sinks' mean height beyond the channel) or the nearest row with room, three
such cells to a row, and makes every egress OR stage an OR2x6 (commit
fc2d6f3). Making the placer's buffering virtual was tried as well
(``GPL_KEEP_OVERFLOW = 0``, run top-t9): its placement repair started from
-770.3 ps and 4,760 endpoints and ended at -39.3 ps, while with the kept
buffers it started from -137.1 ps and ended at +0.9 ps (run top-t9k), so the
kept buffers stay. On both, the ingress bit 0 runs straight at 153.5 um::

    place16976           BUFx3    (589.7, 154.0)
    strip_repeater_3320  BUFx6f   (686.9, 153.5)
    strip_repeater_3321  BUFx6f   (787.8, 153.5)
    strip_repeater_3322  BUFx6f   (889.3, 153.2)
    u_slice_7/ing_data[0]         (986.4, 153.1)

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placed setup at SS
     - CUGR nets over capacity
     - CUGR wire overflow
   * - top-t8
     - before
     - -30.2 ps, TNS -65.3 ps
     - 7,939
     - 711
   * - top-t9
     - channel cells at their heights, OR2x6, placer's buffers virtual
     - -39.3 ps after placement repair
     - 8,463
     - 710
   * - top-t9k
     - channel cells at their heights, OR2x6
     - -26.4 ps, TNS -26.4 ps (one endpoint, ``u_slice_7/rb_rdata[15]``)
     - 8,882
     - 795
   * - top-t12
     - as top-t9k, two such cells to a row instead of three (RTL a494200)
     - +2.4 ps after placement repair
     - 8,251
     - 855

Placed setup is read by ``make top-timing`` for run top-t9k and from the
placement repair's log for the others; CUGR's figures are of the placed top
(``flow/grt_place.tcl``). Two cells to a row (run top-t12, not in the flow)
left fewer nets over capacity but more wire overflow than three, so
neither setting is shown better by these figures.

Gate enables from ports
-----------------------

The tree of run top-t9k (8ee2d22) missed setup by 206.4 ps before its
repair (TNS -11,258 ps, 460 endpoints), worst at the egress skid entries'
gate enables. Their enable ran from ``dgram_tready``, an input with a
400 ps budget. The repair after the tree took 97 minutes and 696 iterations
and ended at -64.1 ps, TNS -300.1 ps, five endpoints, all of them those
gates; from its 43rd iteration on the worst slack did not move. Its hold
repair started at 5,896 endpoints at FF and stood at -10.9 ps after 1,610
iterations (about 1.5 hours), when the run was stopped.

Below a gate of about 345 registers the tree builder put three or four
levels of BUFx8, and on the tree of run top-t8n the gate's clock led its
registers' by 140 to 200 ps::

    gate                             gate clock  registers
    u_desc_port.u_main_gate          860.6 ps    998.5 ps
    u_egress.g_buffer[1].u_gate      791.6 ps    982.3 ps
    u_ingress.u_port_gate            765.0 ps    962.4 ps
    u_egress.u_port_gate             770.2 ps    967.1 ps

With the early derate at the slow corner the gate's clock at the check was
696.9 ps for an egress skid entry, and every enable that came from a port
missed: ``dgram_tready`` at the skid entries (-221.6 ps) and at the port
register's gate (-195.3 ps), ``frag_tvalid`` at the ingress port register's
gate (-104.0 ps).

- RTL e676ce7 takes ``dgram_tready`` off the skid entries' enables (an
  entry opens on each beat at the centre register while the write pointer
  is on it, unless the beat surely passes through) and off the port
  register's gate, where it became a load or hold select. Run top-t10
  placed at +0.1 ps after repair, but after the tree missed by 158.6 ps,
  TNS -46,960 ps, 1,009 endpoints, 345 of them the port register's data
  inputs behind the select's fanout, and its repair stood at -138.9 ps after
  600 iterations. RTL a494200 opens the port register's gate on a load
  again and keeps the skid entries' enables.
- The flow copies each gate of more than 40 sinks before the tree
  (``CTS_GATE_CLONE_SINKS``, commit d363142). Without repair after the
  copies (run top-t10c) the ingress launch gate's 32 copies missed by up to
  495.2 ps on their unbuffered enable net, so the design is repaired for
  slew, capacitance and fanout once more after the copies.

Run top-t11 (RTL a494200, flow d363142) copied 104 gates into 302 more
copies. Its registers stood at 478.4 ps before the delay chain, against
559.7 ps on run top-t9k. After the tree and before repair it missed by
184.7 ps, TNS -8,510 ps, 371 endpoints, worst at a copy of an ingress buffer
entry's gate, whose enable now spreads over its group. Its repair, on the
worst fifth of the failing endpoints, ended after 344 iterations and 46.5
minutes with setup met (+0.02 ps, TNS 0), the first of the top's trees to
do so. Its hold repair started from 4,323 endpoints at FF, -126.0 ps, TNS
-61,280 ps, worst at the ingress port register (``port_keep_q``, from the
port), and stood at -26.7 ps, TNS -1,313 ps, after 2,000 iterations (1 hour
44 minutes), when the run was stopped at the end of this pass.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - after the tree, before repair
     - TNS
     - endpoints
     - worst
   * - top-t9k
     - 8ee2d22, fc2d6f3
     - -206.4 ps
     - -11,258 ps
     - 460
     - egress skid entry gate enable (``dgram_tready``)
   * - top-t10
     - e676ce7, fc2d6f3
     - -158.6 ps
     - -46,960 ps
     - 1,009
     - descriptor port gate enable; port register data inputs
   * - top-t11
     - a494200, d363142
     - -184.7 ps
     - -8,510 ps
     - 371
     - a copy of an ingress buffer entry's gate

Global route of the tree
------------------------

The same tree without its repair (run top-t11n, the tree is built alike:
its late egress register stood at 1,088.9 ps in both runs) was routed by
CUGR with the flow's settings and timed with global-route parasitics
(clock wires on M5), as run top-t8n was:

.. list-table::
   :header-rows: 1

   * - run
     - CUGR nets over capacity
     - wire overflow
     - setup at SS
     - TNS
     - hold at FF
   * - top-t8n
     - 10,463
     - 894
     - -513.1 ps
     - -44,703 ps
     - -119.3 ps
   * - top-t11n
     - 12,803
     - 1,331
     - -1,063.0 ps
     - -57,922 ps
     - -128.7 ps (TNS -69,104 ps)

Neither tree is repaired here, and the worst paths are those that the
repair after global routing would take first: the read-back data from
slice 7 into ``u_regs.slice_rdata_q`` passes an OR4x1 and an OR5x1 of the
read-back collection, each driving about 58 fF with 647 and 661 ps of
slew::

    u_slice_7/rb_rdata[1] (fre_slice)        586.2  1244.9
    strip_repeater_837/Y (BUFx6f)             34.3  1279.3
    strip_repeater_838/Y (BUFx6f)             83.9  1363.2
    strip_repeater_839/Y (BUFx6f)            190.9  1554.1
    _069922_/Y (OR4x1)                       138.6  1692.7
    wire21193/Y (BUFx6f)                     379.0  2071.8
    ...
    _069923_/Y (OR5x1)                       223.4  2564.1
    place15526/Y (BUFx5)                     287.4  2851.5
    slack                                          -1063.0

The egress collection's OR2x6 stages take 170 to 455 ps a hop with these
parasitics (slice 7's word into ``u_egress.centre_beat_q[184]``, -618.3 ps),
where a straight hop of about 100 um on M6 would take well under 100 ps by
the layer's resistance and capacitance, so the routes detour. The overflow
grew from run top-t8n's. A likely cause, not mapped in this pass, is that
the channel cells now stand at the heights that they serve, so each bus's
repeaters crowd the rows at its pins' height. Hold at FF fails mostly at the
egress centre register (283 endpoints), the ingress port register (256,
from the ports) and scan inputs.

Repair time
-----------

Every setup repair of the top after its tree took about 8 s an iteration
(696 in 97 minutes on run top-t9k, 344 in 46.5 minutes on run top-t11), and
no hold repair ended: about 1.5 hours on run top-t9k, 1 hour 44 minutes
(2,000 iterations) on run top-t11. In a session
of its own on the tree of run top-t11n, with three threads, the same setup
repair took about 3.6 s an iteration (130 in about 8 minutes), and
``-max_iterations 40`` did not stop it at 40. With a shorter move sequence
(``-sequence "SizeUpMove BufferMove"`` and the other moves skipped) the
tool aborted. With global
routing and its repair still ahead of a detailed route whose first two
iterations took 1 hour 52 minutes in the first pass, no top of these runs
reached a detailed route in this pass.

What was not done
-----------------

No top of these runs was routed in detail, and none was routed globally
after a repaired tree, so no DRC, LVS, IR or routed timing figure is new
here. No hold repair of the top has ended. The overflow of run top-t11n was
not mapped by region, so the cause of its growth over run top-t8n is
inferred from the change, not measured.

Slice clock tree and hold repair
================================

The placed slice (six contexts, 110.16 by 170.91 um) was taken through the
clock tree stage with both corners loaded: setup repaired at SS, hold at FF,
after the SRAM clock pins were hung on register leaves and the constraints
read again with the built tree (port budgets from the mean clock arrival).

Tree
----

The tree runs from the slice's clock pin through the root clock gate to the
stage and context-group gates. From placement parasitics with clock wires on
M5, register clock arrivals at SS spread from 477 to 580 ps (median 525 ps,
5th to 95th percentile 495 to 553 ps)::

    flop clock arrivals: n=9726 min=476.9 p5=495.2 median=525.5 p95=553.1 max=580.1

Hold repair
-----------

.. list-table::
   :header-rows: 1

   * - attempt
     - settings
     - endpoints under margin
     - end
   * - 1
     - BUFx2 only (the platform bars the HB cells), margin 15 ps, inputs
       ``-min 0``
     - 7,796
     - stopped after 7,300 moves at -25,600 ps TNS, +4.9% area
   * - 2
     - HB delay cells freed, margin 10 ps, inputs ``-min 0``
     - 5,878
     - stalled at -51 ps on ``cfg_timeout`` into ``u_holes.timeout_q``,
       -1,004 ps TNS, stopped after 4,600 moves
   * - 3
     - as 2, inputs ``-min 100``
     - 6,037
     - setup +1.0 ps, hold -3.4 ps against the 10 ps margin (+6.6 ps of
       slack), +5.1% area, 959 s

The second attempt stalled on input ports: at FF the registers behind some
inputs are clocked up to 146 ps after the reference register that the port
budget counts from, and the repair kept adding cells that did not move the
slack. Every slice input is driven from a top register through the channel's
wire, so the slice now takes inputs as changing no earlier than 100 ps after
the mean clock arrival (the slice's constraints and its sign-off
configuration). The slice's timing view keeps the true hold requirement at
each pin, so the top repairs the rest at the slice pins, and flat timing
checks both together.

Not judged here: timing with extracted parasitics, which comes from the
routed slice (*Slice routing*).

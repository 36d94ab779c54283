Top placement at 1.0 GHz
========================

The top was synthesized with the eight slices as macros (their LEF and a
slow-corner timing view written from the placed slice, one corner per
session) and the register file, then floorplanned and placed at 1.0 ns at the
slow corner, with scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty. This run used the slice RTL before its timing fixes and eight
contexts.

Outline
-------

The top's own logic came out at 72,335 cells and 10,609 um2 after synthesis
(15,952 flops, 10,750 of them in the pending table), against a plan of about
18,000 instances. At 53% the centre must be 127 um wide, not 60 um, and the
slice, sized the same way from its scan netlist, is 110.16 by 170.91 um. The
strip became 1078 by 172.26 um, with a 10 um channel on the west edge for
the APB and scan pins. The die is 172.26 um tall so that no rail lies on its
edge and the slices stay on their pin pitch.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed standard-cell area
     - 13,208 um2; the centre holds 12,209 um2 at 56.8%
   * - worst setup slack, total
     - -650.7 ps, -588,167 ps
   * - worst hold (ideal clocks)
     - +38.6 ps
   * - scan chains
     - three on ``core_clk`` (5,287, 5,287 and 5,288 flops), one on
       ``apb_pclk`` (80)
   * - routing tiles over capacity in global placement
     - 15.7%
   * - floorplan check
     - 27 of 27 passed

The worst groups, from the flow's report::

    Worst into u_regs         -650.7 ps from u_regs.addr_q[4]
    Worst into u_seq          -409.9 ps from u_seq.inflight_valid

Causes and planned RTL fixes
----------------------------

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - cause
     - planned fix
   * - ``u_regs.addr_q`` through the read decode to ``u_regs.xfer_rdata``
       and ``rb_sel``
     - -651 ps
     - the register read decode and the slice select fan out across the
       strip through repeater chains in one cycle
     - register the decoded select before it leaves the centre, and take the
       slices' answers through a registered stage (the APB access has eight
       cycles to spare)
   * - ``u_slice_*/cfg_timeout`` at the slice pins
     - -556 ps
     - the slice's view asked for 725 ps of setup, because the slice used
       the input in its timer compare
     - done in the slice RTL since (registered at the slice edge); the views
       must be written again
   * - ``u_seq.inflight_valid`` to ``u_seq.status_held``
     - -410 ps
     - the held-descriptor count for ``STATUS`` is summed in the same cycle
       as the release decision
     - keep the count as a register updated by increments and decrements
   * - ``fre_seq`` drain next-pointer read to the row head
     - -278 ps (unit estimate without wires)
     - the walk reads the next pointer of the popped slot and writes the
       row's head in one cycle, through a 64-way fan-out
     - update the head one cycle later from the slot in flight, with a
       bypass for a back-to-back pop of the same list

Not done: the clock tree, hold repair at the fast corner, routing. With 15.7%
of tiles over capacity the top would not route as it stands; the centre
needs to be sized again once the pending table is made smaller (*First
synthesis of both levels*).

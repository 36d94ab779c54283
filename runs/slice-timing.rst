Slice placement at 1.0 GHz
==========================

The slice was taken through placement (floorplan, scan flop swap, global
placement, repair, detailed placement) at 1.0 ns with the slow corner (SS,
0.63 V, 100 C), scan flops, clock gates, 5% derates and 30 ps of setup
uncertainty, with eight contexts. Slack is OpenROAD's, with parasitics
estimated from placement, read on ``3_place.odb``.

First run
---------

The first placement missed by 402 ps::

    tns max -46181.73
    wns max -401.98
      -402.0     3  cfg_timeout[*] -> u_input.wr_ptr_q[*]
      -212.5    15  u_read.job_rd_q[*] -> u_read.const_sum_q[*]
      -107.0    24  u_match.s3_end[*] -> u_holes.g_ctx[*].ctx_state_q[*]
       -59.9     6  cmp_ready -> u_read.cmp_entry[*]
       -47.6     1  ing_valid -> u_root_gate.u_icg
       -38.5     7  u_mbist.active -> u_store.queue_count_q[*]

Four causes stood behind the groups:

- The context timer compare ran from the ``cfg_timeout`` input (600 ps of
  its budget spent outside the slice) through the expiry choice into the
  input queue pointers, because an expiry takes the S2 slot from the head
  beat.
- The egress planner read the job queue head and searched the stored ranges
  in one chain of compare-and-select steps.
- Every magnitude compare came out as a ripple of majority cells at about
  45 ps a bit, with the empty adder map and ``-noabc``; the S3 hole update
  held several.
- Inputs that cross the strip (``cmp_ready``, ``ing_valid``, ``rb_sel``) fed
  deep logic or the root clock gate directly.

Fixes
-----

``cfg_timeout``, ``timer_tick`` and the eviction request are registered at the
slice edge, and each context's timeout compare is registered a cycle ahead.
The planner keeps a copy of the head job's context, searches its ranges in
parallel and sums the header checksum constant in two steps. Compares are
written as trees. The S4 stall uses a rotating mask of the banks a beat
touches instead of an adder. ``cmp_ready`` only enables the completion
register's load, and the landing register and register-bus request flag have
their own clock gates, so the root gate no longer sees a raw input. The
reentry latency is unchanged at 18 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - placed instances
     - cell area (um2)
   * - first
     - -402.0
     - -46,182
     - 47,421
     - 12,569 (69%)
   * - r1: expiry, planner, tree compares, ``cmp_ready``
     - -62.5
     - -842
     - 46,271
     - 12,491
   * - r2: stall mask, read pointer, head copy during stalls
     - +29.7
     - 0
     - 46,148
     - 12,482
   * - r3: completion data without reset
     - +54.5
     - 0
     - 45,958
     - 12,470 (68%)

The closest endpoints of r3, all positive, are the packet-queue count into
the planner's copy enable (+54.5 ps) and the S2 key match into the S3 hole
registers (+54.7 ps).

Not checked here: hold, the fast corner, the clock tree and routing. The
32-bit counters and the checksum sum are still ripple adders, which pass
after placement with little margin. The slice was then set to six contexts
(*First synthesis of both levels*), which removes two ways of the key match;
the six-context slice is placed by the CI flow.

Six contexts, final outline
---------------------------

With six contexts and the outline sized from the synthesized area at 53%
(110.16 by 170.91 um), the CI flow placed the slice at a worst setup slack of
+0.9 ps and no negative slack, with 43,363 instances and 12,064 um2 (66%).
The wider slice lengthens the wires, which takes most of the margin of r3.
The picture is ``fre_slice_placed.png`` beside this record, drawn by
``scripts/layout_image.tcl`` from that run's ``3_place.odb``.

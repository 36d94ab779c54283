Top placement and clock tree
============================

The top was synthesized from the RTL with the register bus, held count, head
update and completion port fixes (70,346 cells of its own, 10,378 um2 before
scan), and placed in the 1078 by 172.26 um strip with the slices as macros.
The slices' views at placement and at the tree stage came from the slice's
tree-stage database (one corner a session), not from the routed slice.

Placement
---------

Global placement did not converge: it reverted to the iteration with 22% of
bins over density (GPL-0999), and detailed placement then legalized the
centre. Setup at SS with ideal clocks and placement parasitics::

    tns max -409135.53
    wns max -360.87
      -360.9     8  u_seq.buffer_valid[*] -> u_seq.apply_frags_negated[*]
      -212.7   192  u_seq.held_append -> u_seq.g_next_group[*].g_member[*].next_q[*]
      -206.6   384  u_seq.held_append -> u_seq.g_entry[*].u_entry.plain_head[*]
      -203.8   512  u_seq.held_append -> u_seq.u_release.g_slot[*].data_q[*]
      -196.4     1  u_seq.last_open_entry[*] -> u_seq.fl_room
      -193.2     4  u_reset_sync.rst_n -> u_regs.select_q[*]
      -183.4   131  u_reset_sync.rst_n -> u_egress.port_beat_q[*]

The register-bus path (-650.7 ps in *Top placement at 1.0 GHz*) is gone. The
rest have four causes, each fixed in the RTL afterwards: the completion grant
selects and negates its payload in one cycle, one register fans out to every
pending-table row, the core reset leaves one synchronizer flop for about
16,000 loads, and the free count feeds ``fl_room`` in the cycle it changes.

Clock tree
----------

The tree builder balanced the top's registers against the slices' insertion
delay from their views (587 ps at SS), with 577 delay buffers on core_clk,
so the top's registers see the clock about 1.09 ns after the pin. Two faults
stopped or misled the first runs:

- Legalization after the tree failed on one of the wire repeaters that the
  builder put on the clock nets to the far slices (DPL-0036 on
  ``wire41289``): it lay over a slice, beyond the legalizer's 500-site reach.
  Every legalization from the tree on now reaches 1,200 sites.
- The reset inputs were referred to the registers' mean clock arrival, so
  their 1,000 ps bound, which ignores clock latency, failed by 95 ps, and
  ``scan_in[3]`` (the APB chain) was timed against core_clk (-246 ps). The
  resets now count from the clock edge and each scan port from its chain's
  clock.

After the tree, setup missed by 606 ps on 5,249 endpoints, and repair moved
it by 70 ps in 224 moves. Since the causes are in the RTL, this pass repairs
hold alone at the top and routes it as it stands, so that the routing, GDS
and sign-off of the top can be judged.

Global route
------------

The top's global route (scan and test controls buffered, clock rules
cleared, overflow allowed, three extra iterations) ended far over capacity on
every horizontal layer::

    Layer   Resource   Demand    Usage   Total overflow
    M2        911877   573661   62.91%   267582
    M3       1231968   521010   42.29%      381
    M4        959151   519908   54.21%   194633
    M5        902428   296910   32.90%      239
    M6       1698341  1189268   70.03%   207321
    M7       3054685    95154    3.12%      430

Over the slices, which block M1 to M5, M6 is the only horizontal layer below
the grid, and the top's broadcast and collection buses cross up to four
slices on it. The centre holds 74,000 cells in 127 um, with M2 and M4 as its
horizontal layers. The top cannot be routed in this floorplan, so detailed
routing was not started. What the next floorplan must give is horizontal
capacity: the slices' pins spread along their full height, the buses fed to
each slice from the nearest channel on M6 in both halves, and a taller strip
(the outline at RTL freeze is 197.7 um against 172.26 um).

The top after its clock tree, with the slices as black boxes, the centre and
the cells in the channels:

.. image:: pauillac_fre_cts.png

Integration
===========

Pauillac-FRE is delivered as one hard block, ``pauillac_fre``, with eight
copies of the slice partition ``fre_slice`` inside it. It sits between the
parser to its north and the queue manager to its south. You connect it with
two 256-bit AXI4-Stream interfaces and a descriptor input to the parser, a
release output to the queue manager, APB3 and scan from the west, and the
power grid from bumps above it. The behaviour at the ports is specified in
*Interface*.

Hand-off views
--------------

The hand-off views below come from the routed databases of both levels. The
flow builds the GDS, the netlist (``6_final.v``), the parasitics
(``6_final.spef``) and the constraints of each level, and the slice's LEF and
Liberty for each corner (``make slice-views``), but there is no
``make handoff`` target that gathers them, and the first routed pass was made
on the RTL before freeze. The table gives what the hand-off will contain. You
need the top's views to integrate the block; the slice's netlist and
parasitics will be there for flat timing of the whole block.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``pauillac_fre.gds``
     - full layout, slices and SRAM abstracts merged
   * - abstract
     - ``pauillac_fre.lef``
     - outline, pins, routing blockages on M1 to M9
   * - timing model
     - ``pauillac_fre_slow.lib``, ``pauillac_fre_fast.lib``
     - one Liberty view for each corner, written from the routed block
   * - netlist
     - ``pauillac_fre.v``
     - final netlist with scan, the slices as instances of ``fre_slice``
   * - parasitics
     - ``pauillac_fre_slow.spef``, ``pauillac_fre_fast.spef``
     - extracted parasitics of the top for each corner
   * - constraints
     - ``pauillac_fre_func.sdc``, ``pauillac_fre_shift.sdc``
     - the block's constraints for each mode, in ps and fF

The SRAM views are those of the ASAP7 platform (``fakeram_256x64`` and
``fakeregfile_64x64``) and are not copied into the hand-off. Their models
are abstract and have only a typical view, and the timing and power
figures that rest on them are estimates.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - notes
   * - ``core_clk``
     - 1.0 GHz in functional mode, 100 MHz in scan shift
     - the block's own tree, balanced to its port registers
   * - ``apb_pclk``
     - 100 MHz
     - asynchronous to ``core_clk``
   * - ``core_rst_n``
     - 
     - asserted asynchronously, synchronized inside
   * - ``apb_presetn``
     - 
     - asserted asynchronously, synchronized inside

Each reset acts on its own domain only, and you can reset the core while APB
stays up, or the other way round. The minimum reset length and the first
cycle in which each port accepts a transfer are given in *Interface*, section
*Clocks and resets*.

Port budgets
------------

Each port is registered next to its pin. Budgets are input and output delays
against the mean arrival of the port's clock at those registers, with a
minimum delay of 0. The block is timed with a ``BUFx2_ASAP7_75t_R`` driving
each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - clock
     - budget outside the block
   * - fragment stream in
     - ``frag_*``
     - north
     - ``core_clk``
     - 400 ps
   * - datagram stream out
     - ``dgram_*``
     - north
     - ``core_clk``
     - 400 ps
   * - descriptors in
     - ``desc_*``
     - north
     - ``core_clk``
     - 400 ps
   * - release out
     - ``rel_*``
     - south
     - ``core_clk``
     - 500 ps
   * - APB3
     - ``apb_*``
     - west
     - ``apb_pclk``
     - 5 ns
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - west
     - ``core_clk`` and ``apb_pclk`` at 10 ns
     - 5 ns in scan shift

The port registers of each interface sit within 30 ps of the mean clock
arrival. In functional mode ``scan_out`` carries no data and is not timed.

Parser and queue manager
------------------------

The block keeps the order of each flow only if the parser follows the rules
in *Interface*, section *Ordering*. In short, the parser must number its
fragments and descriptors in one sequence, present a PLAIN descriptor only
after the first beats of all earlier fragments have been accepted, answer
every packet returned on ``dgram_*`` with exactly one REENTRY that carries the
pending entry from ``dgram_tuser``, and after a core reset abandon every cut
packet and send no REENTRY for a packet returned before the reset. The parser
must not make ``frag_*`` wait on ``desc_*``, and must not hold back a REENTRY
behind fragments.

The fragment stream runs at up to 0.9375 words per cycle and the descriptor
port at one descriptor per cycle. ``desc_ready`` falls only when the release
queue is full. The queue manager must take ``rel_*`` at the descriptor rate
to keep the descriptor port open. A descriptor released with bit 62 set has
left out of order, and the counters ``ORDER_BREAKS`` and ``AGED_OUT`` tell
you how often this happened.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 988.5 by 197.7 um at RTL freeze, 5:1 (*Outline at RTL freeze* in the
       specification); the first routed pass was made at 1078 by 172.26 um
   * - north edge
     - ``frag_*``, ``dgram_*``, ``desc_*``, ``core_clk``, ``core_rst_n``,
       across the 60 um centre on M5 and M7
   * - south edge
     - ``rel_*``, in the centre
   * - west edge
     - APB3 and the 36 scan chains
   * - east edge
     - no pins
   * - routing inside the block
     - M1 to M7 for signals, M8 and M9 for its power grid
   * - supply
     - VDD and VSS, from bumps directly above the block

Place the block with its north edge towards the parser and its south edge
towards the queue manager. The parser's 778 nets arrive at a window 60 um
wide in the middle of the north edge, and the block's constraints leave
400 ps of the cycle for the logic and wire outside it. Do not route chip
signals over the block, because its grid occupies M8 and M9 and its own
routing fills M1 to M7.

Power grid and bumps
--------------------

The block's grid is fed from bumps on a 50 um pitch for each rail, with the
VSS bumps offset by 25 um from the VDD bumps. The chip's bump array must line
up with this pitch over the block's outline. The block's IR analysis takes
the bumps as ideal sources.

The block is held to a static drop of 3% per rail at 1.25 times full-load
power, which is 2.4% at full-load power, counted from the bumps. Of this the
top takes 1.8% and each slice 0.6%. Any drop in the package and the bumps
themselves falls outside the block's budget and is yours to allow for.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - result
   * - static drop of the top at full load
     - 1.8%
     - not yet measured
   * - static drop inside a slice at full load
     - 0.6%
     - not yet measured
   * - standard-cell power at full load
     - 
     - not yet measured
   * - standard-cell power at idle
     - at most 15% of full load
     - not yet measured
   * - standard-cell power at 25% offered load
     - at most 45% of full load
     - not yet measured

Test
----

Scan shift runs at 100 MHz on ``core_clk`` and ``apb_pclk`` with
``test_mode`` and ``scan_en`` high. The 36 chains are listed, with their
numbering, in *Interface*, section *Scan*. Each scan flop passes its data on
inverted, and your pattern generator must model that inversion at every
link. Memory
BIST is built into each slice and runs over APB, and needs no pins of its
own.

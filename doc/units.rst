Units and their interfaces
==========================

This page gives the ports between the units of Pauillac-FRE, so that each
unit can be built and tested on its own terms. All signals are on
``core_clk`` unless stated. Every unit resets its control registers synchronously from its level's
synchronized reset, active low (``rst_n``); data registers have no reset
(see the specification, section *Reset*). Package ``fre_pkg`` holds the
shared sizes and field positions.

Shared sizes
------------

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - meaning
   * - ``NUM_SLICES``
     - 8
     - slices
   * - ``NUM_CONTEXTS``
     - 6
     - contexts per slice
   * - ``NUM_ENTRIES``
     - 64
     - pending entries, and descriptors in the hold memory
   * - ``SLICE_CREDITS``
     - 6
     - beats that a slice can always take at its edge
   * - ``TICK_CYCLES``
     - 256
     - cycles per timer tick

Slice partition ``fre_slice``
-----------------------------

The slice is placed eight times, as ``u_slice_0`` to ``u_slice_7``, with no
parameter. Its number comes in on ``slice_id`` (tied at the top). The top
decodes each slice's register select (``rb_sel``), so no logic of the slice
reads ``slice_id``; sign-off's structure check lists it as an unread input.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - ``core_clk``; the slice's constraints name its clock ``core_clk`` on
       this port, so both levels time one clock of one name
   * - ``rst_n``
     - in
     - 1
     - synchronized core reset from the top; the slice registers it once
       before use
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls; ``scan_en`` drives every clock gate's test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains; ``scan_out`` is tied to 0 in RTL
   * - ``slice_id``
     - in
     - 3
     - slice number
   * - ``timer_tick``
     - in
     - 1
     - one-cycle pulse every ``TICK_CYCLES``
   * - ``cfg_timeout``
     - in
     - 16
     - ``TIMEOUT`` register, static between writes
   * - ``ing_valid``
     - in
     - 1
     - a beat for this slice (one-hot across slices)
   * - ``ing_data``, ``ing_keep``, ``ing_last``
     - in
     - 256, 32, 1
     - the beat
   * - ``ing_first``
     - in
     - 1
     - first beat of a packet
   * - ``ing_user``
     - in
     - 64
     - ``frag_tuser`` of the packet (valid with ``ing_first``)
   * - ``ing_entry``
     - in
     - 6
     - pending entry of the packet (valid with ``ing_first``)
   * - ``ing_credit``
     - out
     - 1
     - one beat has left the slice's input buffer; the top holds
       ``SLICE_CREDITS`` credits per slice after reset
   * - ``eg_req``
     - out
     - 1
     - a packet is ready to send (level)
   * - ``eg_len``
     - out
     - 7
     - its length in beats, or 0 if not known (a bypassed fragment longer
       than the slice's bypass buffer)
   * - ``eg_grant``
     - in
     - 1
     - one-cycle pulse from the top register: send the packet
   * - ``eg_slot``
     - in
     - 1
     - the collection bus advances this cycle (same register depth as
       ``eg_grant``)
   * - ``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_last``, ``eg_user``
     - out
     - 1, 256, 32, 1, 64
     - output register; all zero when the slice is not sending. ``eg_user``
       is ``dgram_tuser`` of the beat, except bits 47:40 (see
       `Completions`_)
   * - ``cmp_valid``, ``cmp_ready``
     - out, in
     - 1
     - completion handshake
   * - ``cmp_entry``, ``cmp_frags``, ``cmp_pkts``
     - out
     - 6, 9, 3
     - completion: pending entry, fragments covered, packets returned (at
       most five: the pieces of one context)
   * - ``evict_valid``, ``evict_entry``
     - in
     - 1, 6
     - expire the context that holds this entry early (broadcast)
   * - ``rb_sel``, ``rb_write``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 1, 4, 32
     - register bus request, one cycle; ``rb_addr`` is the word offset in the
       slice's register page
   * - ``rb_ack``, ``rb_rdata``
     - out
     - 1, 32
     - register bus answer, 1 to 4 cycles after ``rb_sel``

Egress slots
~~~~~~~~~~~~

The top registers ``eg_grant`` and ``eg_slot`` in one stage and the slice
registers both again at its edge. A slice that sees its grant becomes active
in that same cycle. In every cycle in which an active slice sees ``eg_slot``,
it loads its next beat into its output register with ``eg_valid`` 1; after the
beat with ``eg_last`` it goes idle. A packet of known length ``L`` fills
exactly the next ``L`` slots, so the top grants the next packet in the cycle
after the ``L``-th slot of the current one, as counted at the top's registers,
and packets of different slices follow back to back. For a packet of unknown
length, the slice may leave a slot empty (``eg_valid`` 0) while its next beat
has not arrived, and the top grants the next packet only when the ``eg_last``
beat has reached the centre register. Up to three slots issued after that
beat find the slice idle and carry nothing. The top drops them from its slot
pipeline in the cycle in which the ``eg_last`` beat is at the centre
register, because counted as committed beats they would delay the next
packet's slots and split that packet. ``eg_user`` is valid on every beat.

``eg_len`` is valid whenever ``eg_req`` is 1. Within two cycles after a
slice sees its grant, it shows either ``eg_req`` 0 or the next packet's
``eg_len``; the top does not grant the same slice again for four cycles after
a grant.

A slice raises ``eg_req`` for an assembled datagram or unassembled piece
only once every unit is written and its first beats are in the egress FIFO,
so it can fill every slot that follows the grant. A completion is posted no
later than the cycle of the ``eg_req`` for the first packet that it covers.
The top relies on this: it holds a packet's first beat in its port register
while ``cmp_pending`` of the packet's slice, taken as the beat enters the
centre register, stands. It knows each beat's slice from the slot that
fetched it.

Completions
~~~~~~~~~~~

Every fragment that enters a slice is covered exactly once. A datagram or set
of pieces is a completion that covers all the fragments stored in the
context, and a bypassed fragment is a completion of one fragment and one
packet. A fragment dropped against a context is counted in the context
(``slice_holes``), and the context's last packet carries the count on its
last beat in ``eg_user[47:40]``, which is 0 on every other beat. Every
completion therefore returns at least one packet. Completions of one entry
may be merged.

``slice_read`` takes the count into the packet queue in the cycle in which
the context's job ends, which is the cycle of the free, or straight from the
context when the last beat is loaded in that cycle. A fragment that meets its
context in S3 in that cycle is bypassed, because a drop counted then would
miss the last beat. The count stops at 127, and a fragment that would be
dropped while it is full is bypassed, as is one whose first beat carries
another entry than the context's (``slice_match`` compares the two in S2 and
registers the result). ``fre_egress`` registers a nonzero count with the
beat's entry from the centre register, and ``fre_seq`` applies it in place of
the next completion grant (``drop_valid``, ``drop_entry``, ``drop_count``).
With cycle ``t`` the cycle in which the slice loads the last beat, the beat
is on ``dgram_*`` in ``t+3``, the count is written into the table at the end
of ``t+4``, and a first beat taken with the REENTRY in ``t+4`` reads the
table in ``t+6``.

Pending table ``fre_seq``
-------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``fl_valid``
     - in
     - 1
     - fragment lookup: the first beat of a fragment was accepted
   * - ``fl_hash``, ``fl_ident``, ``fl_seq``
     - in
     - 32, 16, 16
     - its flow hash, identification and sequence number
   * - ``fl_entry_valid``, ``fl_entry``
     - out
     - 1, 6
     - the entry of the lookup, a fixed ``FL_LATENCY`` cycles after
       ``fl_valid``
   * - ``fl_room``
     - out
     - 1
     - registered; at least four entries are free, so the ingress may accept
       a beat
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - in, out, in
     - 1, 1, 64
     - from the port register
   * - ``rel_valid``, ``rel_ready``, ``rel_data``
     - out, in, out
     - 1, 1, 64
     - to the port register
   * - ``port_reentry``, ``port_entry``
     - in
     - 1, 6
     - a REENTRY taken at the ``desc_*`` pins in this cycle, and the entry
       that it names
   * - ``cmp_valid``, ``cmp_ready``
     - in, out
     - 8 each
     - one completion port per slice
   * - ``cmp_entry``, ``cmp_frags``, ``cmp_pkts``
     - in
     - 8 x 6, 8 x 9, 8 x 3
     - completions
   * - ``cmp_pending``
     - out
     - 8
     - registered, to ``fre_egress``; per slice, a completion with a nonzero
       ``cmp_pkts`` is between the pins and the apply stage
   * - ``drop_valid``, ``drop_entry``, ``drop_count``
     - in
     - 1, 6, 8
     - from ``fre_egress``: the drop count of a last beat that was in the
       centre register in the cycle before, and its entry; applied in place
       of that cycle's completion grant
   * - ``evict_valid``, ``evict_entry``
     - out
     - 1, 6
     - early expiry request to the slices
   * - ``timer_tick``, ``cfg_timeout``
     - in
     - 1, 16
     - entry ageing
   * - ``status_free``, ``status_held``
     - out
     - 7, 7
     - for ``STATUS``: free entries and descriptors in the hold memory, both
       as they stood one cycle earlier
   * - ``cnt_aged_out``, ``cnt_evict``
     - out
     - 1 each
     - one-cycle pulses for the counters

A lookup is made in the cycle after the first beat is accepted into the port
register, whether or not the beat can move on. The entry opened or counted by
it is visible to every descriptor that enters the match in the same cycle or
later, through forwarding into the three match stages.

A REENTRY counts into its entry in the cycle after the pins take it, whether
it then waits in the port register or not, so that a first beat taken in the
same cycle or later finds the entry complete. The REENTRY is still matched in
the three stages, which decide whether it is held or released. From the
cycle after its count until the cycle after it leaves the last stage, its
entry drains no PLAIN descriptor and is not freed. ``fre_seq`` keeps the
entries of these REENTRY descriptors in a queue of eight places, filled in the
order of the pins and emptied by the last stage, and registers the entries
that the queue names as a vector.

An entry leaves its flow once it is the oldest, holds nothing, and is
complete or aged out, and its successor is promoted. A complete entry is then
free. An aged entry that is not yet complete retires: it takes no descriptor
of its flow, while completions and REENTRY descriptors still count into it,
and a REENTRY that names it is released at once with bit 62. From the cycle
it ages, an entry takes a first beat only while fragments counted into it are
not yet returned.
Its number returns to the free list once it is complete, so it counts as
taken in ``status_free`` and ``fl_room`` until then.

``RELEASED`` and ``ORDER_BREAKS`` count at the ``rel_*`` pins, from a register
in ``pauillac_fre`` that takes each transfer and its bit 62.

The list walk reads one held descriptor per cycle. The head of the list it
reads from moves to the next slot in the following cycle, and a second read
of the same list in that cycle takes the next slot directly. A descriptor
appended in the cycle that takes the last one of its list is linked behind
that slot, so the head reaches it in the same way. The held count
behind ``status_held`` is updated from registered appends and releases, so it
takes no part in the hold or release decision.

Register bus
------------

``fre_regs`` decodes APB requests that reach the core domain. Addresses from
0x100 go to slice ``(addr - 0x100) / 0x40`` on ``rb_sel`` with
``rb_addr = addr[5:2]``. A slice that does not raise ``rb_ack`` within 5
cycles after its ``rb_sel`` is not answering, and the access ends with
``apb_pslverr``.

Every register bus signal leaves the centre from a flop and arrives at the
centre into a flop, because the slices lie up to 500 um away. The select is
decoded into one register and copied into ``rb_sel`` by a second, which has
no logic in front of it. ``rb_write``, ``rb_addr`` and ``rb_wdata`` come from
the request register and are stable while the access lasts. A slice must
drive ``rb_ack`` and ``rb_rdata`` as 0 in every cycle in which it is not
answering, because the top ORs the eight answers with no slice select and
registers the result. The responder acts on it in the next cycle.

SRAM and cell wrappers
----------------------

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``fre_sram_sp``
     - ``fakeram_256x64``: ``clk``, ``ce``, ``we``, ``addr[7:0]``,
       ``wdata[63:0]``, ``rdata[63:0]``; read data one cycle after the read
   * - ``fre_sram_tp``
     - ``fakeregfile_64x64``: ``clk``, write port ``wen``, ``waddr[5:0]``,
       ``wdata[63:0]``, read port ``ren``, ``raddr[5:0]``, ``rdata[63:0]``;
       read data one cycle after the read; write mask tied to all ones
   * - ``fre_clock_gate``
     - ``ICGx1_ASAP7_75t_R``: ``clk``, ``enable``, ``test_enable``,
       ``gated_clk``
   * - ``fre_sync``
     - two flip-flops in series, named so that scan stitching leaves them out
   * - ``fre_reset_sync``
     - asynchronous assertion, two-stage synchronized release; both stages
       are built once per output (``COPIES``), so outputs can release one
       cycle apart when the release meets the clock edge

Pauillac-FRE
============

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. The parser sends the fragments of tunneled packets
on a 256-bit AXI4-Stream. The block rebuilds each datagram in one of eight
identical slices and returns it on a second 256-bit stream for the parser to
classify by its inner header. A reentry sequencer at the centre of the block
holds the descriptors of flows that have a reassembly pending and releases
them to the queue manager in the order of each flow. Configuration, counters
and memory BIST are reached over APB3 on a clock of their own.

The block is built in ASAP7 and runs at 1.0 GHz at the slow corner (SS,
0.63 V, 100 C). The behaviour at the ports and registers is specified in
*Interface*, and the ports between units in *Units and their interfaces*.
Figures marked as estimates hold until the first synthesis of both levels.

.. list-table:: Levels, clocks and modes
   :header-rows: 1

   * - item
     - name
   * - top level
     - ``pauillac_fre``
   * - slice partition, hardened once
     - ``fre_slice``, placed as ``u_slice_0`` to ``u_slice_7``
   * - core clock
     - ``core_clk``, 1.0 ns in ``func`` and 10 ns in ``shift``
   * - APB clock
     - ``apb_pclk``, 10 ns, asynchronous to ``core_clk``
   * - resets
     - ``core_rst_n`` and ``apb_presetn``, active low
   * - modes
     - ``func`` and ``shift`` (scan shift at 100 MHz)

Data flow
---------

Ingress
~~~~~~~

The first beat of a fragment is registered next to its pins, and its key is
hashed to select one of the eight slices. In the cycle after the beat enters
the port register, its flow hash and identification are looked up in the
pending table of the sequencer, whether or not the beat can move on. The beat
is then launched, with its pending entry, on the broadcast bus towards the
slices, and a one-hot valid selects the slice that takes it. The bus is
repeated in the channels between the slices and has no register between the
centre and any slice. Later beats of a packet follow its first beat to the
same slice, one per cycle.

The ingress keeps a credit counter for each slice. It lowers ``frag_tready``
only when the selected slice has no credit, when the pending table is short
of free entries, or in reset. The fragments of one datagram are then accepted
back to back.

Slice pipeline
~~~~~~~~~~~~~~

Each slice has six contexts (see *Sizes set after the first synthesis*). A
context holds the key, four hole descriptors
(first and last 8-byte unit), a timer, the header of the first fragment to
arrive (replaced by that of the fragment at offset 0), the total length once
the last fragment has been seen, its pending entry, a fragment count and a
count of the fragments dropped against it.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - S1 input
     - beat registered at the slice edge, header fields decoded
   * - S2 match
     - six-way 104-bit key compare against the contexts as S3 leaves them
       in the same cycle
   * - S3 update
     - one-cycle hole update of the matched context, or opening of a free
       context, with completion and overflow detection
   * - S4 write
     - payload realigned from byte 20 to 8-byte units, up to four bank writes
       into the per-bank write queues
   * - S5 to S9 egress
     - completion queue, bank reads, header rebuild (total length, checksum,
       fragment fields), realignment behind the header, egress FIFO and
       output register

The hole registers are read and written within S3. Because S2 compares
against the state that S3 is writing, the next fragment of the same datagram,
one cycle behind, sees the holes and contexts as updated. The outcome of each
fragment is given in *Interface*, section *Outcome of a fragment*.

Payload storage
~~~~~~~~~~~~~~~

A slice stores payload in eight single-port banks of 256 words by 64 bits
(``fakeram_256x64`` behind ``fre_sram_sp``), 16 KB in all. Each bank word
holds one 8-byte unit, because the macros have no write mask. Context
``c`` owns addresses ``32c`` to ``32c + 31`` of every bank, which is eight
cells of 256 bytes, or 2 KB. Unit ``u`` of its datagram is in bank
``u mod 8`` at address ``32c + u div 8``. With six contexts, addresses 192 to
255 of each bank are not used. A context cannot run out
of cells, and a datagram over 2 KB is returned unassembled because of its
length.

A beat writes at most four consecutive banks. The egress reads four new units
for each output beat and keeps the unit that straddles the beat boundary in a
register, which limits a read to four banks as well. Reads win. A write that finds its
bank being read waits in a two-entry queue for that bank, and S4 stops the
slice through its credits when a queue is full. A bank's read data is
captured in the cycle after the read, and its chip enable is asserted only in
a cycle in which it is read or written.

Egress
~~~~~~

A slice asks for the egress only when it can fill every slot after the grant.
Its request carries the packet length in beats, and the arbiter at the centre
grants one packet at a time in round robin over the requesting slices. A
packet of known length is followed by the next grant as soon as its last slot
has been issued, so packets from different slices leave back to back. Packets
that follow each other from one slice leave four to six cycles apart (see
RC-5 under *Hazards and their handling*). Only a bypassed fragment that
is longer than the slice's four-beat bypass buffer has an unknown length, and
the arbiter then waits for its last beat to reach the centre register. The
slot protocol is given in *Units and their interfaces*, section *Egress
slots*.

Each half of the strip has a collection bus of AND-OR stages in the channels.
A slice that is not sending drives zeros. The centre register takes the bus
of the granted slice, and a skid FIFO between it and the port register passes
beats straight through when it is empty and absorbs ``dgram_tready`` going
low.

Reentry sequencer
~~~~~~~~~~~~~~~~~

The sequencer ``fre_seq`` keeps a pending table of 64 entries, one for each
datagram that is in a slice or on its way back through the parser. An entry
is opened by the first fragment of a datagram and records the flow hash, the
identification and the sequence number of that fragment (its opening number).
Each descriptor passes a three-stage match on the flow hash, and each update
of the table (an opening, a completion, a list change, a release) is
forwarded into the three stages. A descriptor thus sees the table as it
stands in its own cycle. An entry that the last stage selects is not freed in
that cycle, so the decision to hold never waits on the free.

A descriptor that must wait is kept in the hold memory, a 64 by 64 two-port
register file (``fakeregfile_64x64`` behind ``fre_sram_tp``). The lists that
chain it, and its free list, are flops. Each entry has a list of REENTRY
descriptors and a list of PLAIN descriptors, both in arrival order. The
release rules seen at the ports are in *Interface*, sections *Pending
entries* and *Release order*.

The slices post a completion for each packet that they return, with the
count of fragments covered and packets returned. A slice posts a packet's
completion as it asks for the packet's egress slot, and the completion reaches the table through a capture stage, a
buffer and a round-robin grant of one a cycle over the eight slices, so it
can wait behind seven others. The sequencer keeps a flag for each slice
while a completion with a nonzero packet count is on this way, from the pins
to the apply stage (``cmp_pending``). The egress takes the flag of a
packet's slice as the first beat enters the centre register, before the
slice can post the completion of its next packet, and holds that beat in the
port register until the flag falls. A first beat that waits in the skid
buffer keeps the flag that it took at the centre register, and is held in
the port register in the same way if its slice's flag still stands when it
gets there. The entry is thus complete, as the
lookup sees it, before the packet's REENTRY can be taken. In the latency
run the flag falls two cycles before the beat reaches the port. A fragment
dropped against a context is counted in the context instead of being posted,
and the context's last packet carries the count on its last beat. The egress
passes the count from the centre register to the sequencer, which applies it
ahead of the completions, so that it is in the table before the REENTRY of
that packet can be taken. The descriptor input never waits on a condition that only a later descriptor can
clear. If the hold memory is full, a descriptor that should be
held is released at once with its order-break bit set.

A REENTRY counts into its entry in the cycle after the pins take it, ahead of
the port register and the match, so that a first beat taken in the same
cycle or later sees the entry complete. The entry numbers of REENTRY
descriptors between that count and the last match stage stand in a queue of
eight places, and while a REENTRY for an entry is in it, the entry drains no
PLAIN descriptor and does not free. ``RELEASED`` and ``ORDER_BREAKS`` count
from a register at the ``rel_*`` pins.

Entry ages are kept in epochs of half a ``TIMEOUT``, and a wrap of the epoch
phase carries at most one half tick into the next epoch, so an epoch never
runs short after ``TIMEOUT`` is lowered. An aged entry that has drained and
left its flow is retired, not freed, until it is complete: its number is not
given out again while a packet that carries it can leave a slice or its
REENTRY can come. A retired entry counts as taken for ``STATUS`` and for the
reserve of four free entries. An aged entry still takes a first beat while
fragments counted into it are not yet returned (``frags_pending``), because
a slice stores a fragment with its datagram's context whatever entry the
lookup gives it, and posts the context's fragments to the entry that the
context opened with.

Registers and APB
~~~~~~~~~~~~~~~~~

``fre_apb`` is the APB3 slave on ``apb_pclk``. Each access crosses to the core
domain by a four-phase request and acknowledge through ``fre_sync``, with
address, write flag and data held stable while the request is high.
``fre_regs`` answers in the core domain, holds the block registers and
counters, and reaches the slice registers over a register bus.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - contents
   * - ``fre_ingress``
     - top
     - port and skid registers, key hash, slice select, credits, fragment
       lookup, broadcast bus launch
   * - ``fre_egress``
     - top
     - egress arbiter, collection buses, centre register, skid FIFO, port
       register
   * - ``fre_seq``
     - top
     - pending table with its lookup and match ports, hold memory, release
       queue, ageing and early expiry
   * - ``fre_apb``, ``fre_regs``
     - top
     - APB3 slave, clock-domain handshake, registers, counters, register bus
   * - ``slice_match``, ``slice_holes``
     - slice
     - key compare, context state, hole update, drop counts
   * - ``slice_store``, ``slice_read``
     - slice
     - realignment, write queues, bank arbitration, header rebuild, egress
       FIFO, drop count on the last beat
   * - ``slice_regs``, ``fre_mbist``
     - slice
     - counters, timers, memory BIST (March C-) over the eight banks
   * - wrappers
     - both
     - ``fre_sram_sp``, ``fre_sram_tp``, ``fre_clock_gate``, ``fre_sync``,
       ``fre_reset_sync``

Rates and margins
-----------------

Stream rate
~~~~~~~~~~~

Fragmented traffic is 15% of the 1.6 Tb/s line rate, or 240 Gb/s each way.
At 256 bits per word and 1 GHz that is 240 / 256 = 0.9375 words per cycle, so
the ingress must accept a beat in 15 of every 16 cycles and the egress must
send one at the same rate. Because all fragments of a datagram go to
one slice, a slice must take one beat per cycle.

The descriptor port carries one descriptor per cycle, PLAIN and REENTRY
together. Fragments carry no descriptor of their own. Their entries are opened
by the first beats at the ingress, which keeps the descriptor load within the
port even with minimum-size fragments.

Bank bandwidth
~~~~~~~~~~~~~~

A beat of payload is 32 bytes, or four units. A slice that takes one beat per
cycle writes four of its eight banks per cycle, and an egress that sends one
beat per cycle reads four. At full rate in both directions each bank sees 0.5
reads and 0.5 writes per cycle, the one access per cycle that a single-port
bank allows. The reads move to the other four banks in the next cycle,
where a write that lost to a read drains from its queue. A two-entry queue
is therefore enough. At the required 0.9375 words per cycle the banks keep
6.25% in hand.

Credit loop
~~~~~~~~~~~

A credit is spent when a beat is launched and returns when the beat leaves
the slice's input buffer. The loop runs through the launch register, the
slice input register, the slice's credit register and the top's credit
counter, about four cycles in all; the slice's unit bench sustained one beat
per cycle with six credits over that loop. Four credits
would just sustain one beat per cycle. Each slice is given six
(``SLICE_CREDITS``), which leaves two beats of margin for one more register on
either path, and the slice can always absorb six beats at its edge.

Latency
~~~~~~~

The reentry latency is counted from the cycle in which the last beat of the
last fragment is accepted to the cycle in which the first beat of the datagram
is valid on ``dgram_tdata``, with no other traffic. The requirement is at most
18 cycles, and the RTL takes 18.

The table follows a datagram of two fragments, 1,480 and 520 bytes of
payload, sent back to back as in the ``latency`` run of the testbench. Cycle
0 is the cycle in which the last beat of the second fragment is accepted,
and each row names the register that holds the leading item of the datagram
in that cycle. Up to cycle 8 this item is the last beat itself, from cycle 9
the egress job of the datagram, from cycle 12 its request and grant, and
from cycle 16 its first beat.

.. list-table::
   :header-rows: 1
   :widths: 6 12 36 46

   * - cycle
     - unit
     - register
     - in that cycle
   * - 1
     - ``fre_ingress``
     - port register (``port_valid_q``, ``port_data_q``)
     - The beat is registered next to the pin.
   * - 2
     - ``fre_ingress``
     - beat buffer (``g_buffer[*].beat_q``)
     - The beat waits behind the one before it.
   * - 3
     - ``fre_ingress``
     - beat buffer
     - The beat is at the head and is launched towards its slice.
   * - 4
     - ``fre_ingress``
     - launch register (``launch_valid_q``, ``g_launch[0..1].data_q``)
     - The beat crosses the broadcast bus, from one copy of the register for
       each half of the strip.
   * - 5
     - ``slice_input``
     - landing register (``land_valid_q``, ``land_data_q``)
     - The header fields are decoded and the beat is taken into S2.
   * - 6
     - ``slice_match``
     - S2 register (``s2_valid_q``, ``s2_data_q``)
     - The key is compared with every context.
   * - 7
     - ``slice_match``
     - S3 register (``s3_valid``, ``s3_data``)
     - The holes are updated. A beat after the first passes through.
   * - 8
     - ``slice_store``
     - S4 register (``s4_valid_q``, ``s4_data_q``)
     - The last units are queued for their banks. The egress job, held back
       since the first beat of the fragment completed the datagram, is
       pushed (``job_release``), and the copy of the head job is loaded.
   * - 9
     - ``slice_read``
     - job queue and head job copy (``job_count_q``, ``job_head_index_q``,
       the copied holes)
     - The planner finds the first received range.
   * - 10
     - ``slice_read``
     - planner in ``P_SIZE`` (``plan_q``, ``piece_first_q``,
       ``piece_last_q``)
     - The piece is sized and pushed into the packet queue.
   * - 11
     - ``slice_read``
     - planner in ``P_READ`` (``total_len_q``, ``beats_q``,
       ``read_unit_q``) and packet queue (``pq_count_q``)
     - The first read is issued, and the egress controller starts.
   * - 12
     - ``slice_read``
     - request register (``egress_q`` in ``E_REQ``, ``eg_req_q``)
     - ``eg_req`` crosses to the centre. Read stage A drives the banks.
   * - 13
     - ``fre_egress``
     - request register (``request_q``)
     - The arbiter grants the slice. Read stage B realigns the bank data
       behind the rebuilt header.
   * - 14
     - ``fre_egress``
     - grant and slot registers (``grant_q``, ``slot_q``)
     - ``eg_grant`` and ``eg_slot`` cross to the slice. The first beat is in
       the egress FIFO.
   * - 15
     - ``slice_read``
     - grant and slot registers at the slice edge (``grant_q``, ``slot_q``)
     - The first beat is loaded from the egress FIFO.
   * - 16
     - ``slice_read``
     - output register (``eg_valid_q``, ``eg_data_q``)
     - The beat crosses the collection chain. The slot pipeline at the
       centre (``slot_arrive_q``) opens the centre register for it.
   * - 17
     - ``fre_egress``
     - centre register (``centre_valid_q``, ``centre_beat_q``)
     - The beat passes the empty skid buffer straight through.
   * - 18
     - ``fre_egress``
     - port register (``port_valid_q``, ``port_beat_q``)
     - ``dgram_tvalid`` is asserted.

The beat buffer holds the last beat for two cycles. The first beat of each
fragment waits at the head of the buffer for its entry number, which the
pending table returns two cycles after the port register takes the beat. It
leaves one cycle later than an empty buffer would allow, and each beat that
follows it without a gap keeps that cycle of backlog to the end of the
fragment.

The datagram is complete nine cycles before cycle 0, when the first beat of
the second fragment updates the holes in S3. The slice holds the egress job
back until the last beat of that fragment reaches S4, and the planner starts
in cycle 9.

The grant round trip takes four registers, in cycles 12 to 15: the request
register in the slice, the request register at the centre, the grant and
slot registers of the arbiter, and the grant and slot registers at the slice
edge. The slice raises ``eg_req`` in the cycle after its first read is
issued, and the reads run inside the round trip (stage A in cycle 12, stage
B in cycle 13, the egress FIFO from cycle 14). They end one cycle before the
grant arrives, and the first beat waits a cycle in the egress FIFO. The round
trip, not the reads, sets the latency. The count does not depend on which
slice reassembles the datagram (slice 6 in the latency run), since each
slice has the same stages.

The latency has no cycle in hand. You must not add a register on the
broadcast bus (cycles 4 to 5), the grant path (cycles 12 to 15) or the
collection chain (cycles 16 to 17). These paths have to close within one
cycle with repeaters and their port budgets alone. Before you add a
register anywhere else on the path in the table, you must take a cycle out
elsewhere on it.

The ``latency`` run of the testbench prints the count as ``FIGURE
reentry_latency_cycles`` and fails above 18. On the RTL at commit
``4cb2fbd`` it measures 18, with every run of the bench passing (``signoff
run signoff/pauillac_fre.toml --only bench``).

Hazards and their handling
--------------------------

A second reading of the plan worked six more cases through it. Each is listed
here with the rule that the design follows. They are also rows RC-1 to RC-6
of *Design review*.

RC-1, incomplete datagrams filling the pending table
   If 64 datagrams each wait for a lost fragment, all pending entries are
   taken, and a new first beat would stop the fragment stream until the first
   timeout. To avoid this, while fewer than eight entries are free the
   sequencer asks the slice that holds the oldest incomplete entry to expire
   it early, as on a timeout. The ingress stops only while fewer than four
   entries are free. The four kept in reserve cover the first beats that are
   accepted while the registered room signal catches up, and no accepted
   first beat goes without an entry.

RC-2, a PLAIN queued behind a later datagram
   Parser rule 1 lets a PLAIN descriptor arrive after the first beat of a
   fragment that the parser numbered after it. If the PLAIN joined the
   youngest entry of its flow, it would wait for a datagram that came after
   it. Each entry therefore stores its opening number, and a PLAIN joins the
   youngest live entry of its flow whose opening number is lower than its own
   (compared modulo 2^16 as serial numbers). If there is none, it is released
   at once.

RC-3, a first beat held in the port skid register
   A first beat can wait in the skid register for a slice credit while the
   parser, already allowed by rule 1, sends a later PLAIN of the same flow.
   If the lookup waited for the beat to be launched, the PLAIN could pass the
   match before the entry existed and leave ahead of the datagram. The lookup
   is therefore made at a fixed delay after the beat is accepted, independent
   of slice credits, and its result is forwarded into the match stages.

RC-4, REENTRY descriptors overtaken or held for good
   An entry that is not the oldest of its flow can receive several REENTRY
   descriptors, one for each piece it returns. Held as a single descriptor at
   the head of the entry's list, a second one had no defined place, and a
   REENTRY held until the entry completed could never be released, because
   completion waits for the REENTRY descriptors. Each entry therefore keeps
   its REENTRY descriptors in arrival order and releases them as soon as it is
   the oldest live entry of its flow, ahead of its PLAIN descriptors and
   without waiting for completion.

RC-5, one-beat packets and the grant round trip
   With the grant held until ``tlast`` and an end signal raised a fixed number
   of beats early, a one-beat packet cannot announce its end in time, and each
   one costs the three-cycle grant round trip. A stream of minimum-size
   bypassed fragments would then leave at a third of a word per cycle.
   Requests therefore carry the packet length, and the arbiter schedules the
   next grant from the lengths it has granted. It waits for the last beat only
   for a bypassed fragment of unknown length.
   A limit remains for packets that follow each other from one slice. A
   slice raises its next request only once the packet before has left its
   output register and the next packet's first beat is in its egress FIFO,
   and the request and the grant each pass registers at the slice and at the
   top. Such packets therefore leave four to six idle cycles apart while the
   slice's ingress keeps taking a beat a cycle: one-beat bypassed fragments
   (such as those of one datagram with options) every five cycles, an
   assembled datagram of ``L`` beats every ``L`` + 5 cycles up to four beats
   and every ``L`` + 6 from five beats up (a 2,068-byte datagram of 65 beats
   every 71 cycles, 0.92 of a word a cycle, and one of 32 beats every 38).
   The required 240 Gb/s is met with traffic spread over the slices, which
   this limit does not affect.

RC-6, a core reset in the middle of a packet
   After a core reset the block cannot tell the remaining beats of a packet
   cut by the reset from a new packet, and a REENTRY for a packet returned
   before the reset names an entry that no longer exists or now belongs to
   another datagram. Parser rule 3 settles both. The parser abandons every
   packet cut by the reset, restarts ``frag_*`` at a first beat, and sends no
   REENTRY for a packet returned before the reset. A stray REENTRY that still
   arrives for an entry that is not live is released at once with its
   order-break bit set. The count at the pins does not compare the flow hash,
   so a stray REENTRY that names a live entry is counted into it, and if that
   entry then ages out, it keeps its number until a core reset.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func`` period
     - ``shift`` period
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 1.0 ns
     - 10 ns
     - 30 ps in ``func``, 300 ps in ``shift``
     - 8 ps
   * - ``apb_pclk``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps

The clocks in the constraints are named after their ports, and there are no
virtual or generated clocks. Hold uncertainty is 8 ps on both clocks, also in
``shift``, because a 300 ps hold margin on each of about 50,000 chain links
would cost several hold buffers on each. Scan shift runs both clocks at 10 ns,
and no chain mixes the two domains.

The only crossings are between ``apb_pclk`` and ``core_clk``. They pass
through ``fre_sync`` in the APB handshake, and the asynchronous reset inputs
pass through ``fre_reset_sync``. Each crossing is bounded by a maximum delay
of 1.0 ns without clock latency and has no hold check.

Each port is registered next to its pin, and its registers sit on one leaf
of the clock tree, within 30 ps of their mean arrival. Each slice has its own
tree behind its root gate. The top's tree must reach each slice's clock pin
early by that tree's insertion delay. The slice registers at the ends of the
broadcast and collection buses then see the same clock arrival as the top
registers at the other ends. The flow does this in three steps: it takes the
slices' clock pins off the top's tree before the tree is built, feeds them
from a trunk of its own (a repeater in the channel beside each slice,
standing in the control band at 119.4 um, where the buses leave the most
M6, and a short chain at each slice's clock pin that brings it level with
the latest; at the pins' own height, in the egress band, the global route
took one hop 3.8 times its length, runs: *Read-back chains in the
channels*), and then delays the
root of the top's own tree by a chain of buffers until the top's registers
meet the slice registers (the slice's pin arrival plus the insertion delay
of its slow view). The tree builder, left to balance the slices itself,
put chains of up to 40 delay buffers on the top's registers, which came out
at 1.47 ns of latency at the median, against 1.0 ns this way (runs: *Frozen
outline*). Each SRAM clock pin
likewise gets a buffer of its own beside it, fed from the register tree two
levels above its nearest leaf. After the tree, the flow
(``flow/balance_clock.tcl``) takes buffers off the end of each of the tree
builder's delay chains until the registers below it come within half a
stage of the median register, and puts delay buffers in front of each SRAM's
clock buffer, or moves it up the tree, until its pin does too. On the slice
the tree builder had put the 598 registers right under the root gate 77 ps
after the median at SS, and the SRAM clock pins from 47 ps before to 31 ps
after it at FF; balanced, the registers lie between 465 and 519 ps at SS
(median 488 ps) and the SRAM pins between 465 and 488 ps, at the tree stage
with estimated wires (run slice-balanced-1). The two levels are also timed
flat (``scripts/flat_timing.tcl``), because sign-off times the top against
the slice's timing view. Flat timing reports setup and hold, and the slew
and load at every slice pin against the slice views' limits.

The far slice sits about 300 um from the centre registers, and repeated wire
on M6 with the AND-OR stages in the channels covers that in about 530 ps
(estimate). The 1,000 ps cycle of each bus is shared between the levels as
below, and the slice constraints give the top's part as input and output
delay at the slice pins.

.. list-table::
   :header-rows: 1

   * - path
     - top part
     - slice part
   * - broadcast, from the launch register to S1
     - 600 ps (clock-to-output 60, wire 530, margin 10)
     - 400 ps for the edge buffer and the S1 register
   * - collection, from the slice output register to the centre register
     - 600 ps (wire 530, setup 20, margin 50)
     - 400 ps for the clock-to-output and the edge buffer

Clock gating
~~~~~~~~~~~~

Clock gating is hierarchical. Each slice has one gate at its clock root.
Below it each pipeline stage, each context register group and each queue or
holding register of the egress has a gate of its own. The root gate is
enabled in every cycle in which a gate below it opens, a register or bank
clocked directly by the root can change, a BIST runs, or the slice is in
reset. Its enable is an OR of flops with no slice input in it, because the
gate sits at the root of the clock tree, about 450 ps ahead of the registers
that launch the enable. Each unit asks for the root from its state: a
beat landed or queued in the input buffer, a credit to return, a valid S2,
S3 or S4 stage, an expiry waiting between packets, a unit waiting in a bank's
write queue, the egress planner busy or a job queued, a read in flight, a
packet waiting to start, being posted or granted, a slot while a packet is
sent, the output or completion register holding a value, a register access
or a BIST. The root can therefore open in a cycle in which
nothing below it changes, for example while a beat waits in S4. A timer tick
asks for the root while any context is open. A due flag can change only in
the cycle after a tick or a change of the timeout, and the expiry request
only in the cycle after a due flag or a context's state changes, so a flop
set in the cycle before asks for each. A slice that holds contexts waiting
for their next fragment or their timeout, or a packet waiting for its grant,
draws no clock below its root. A completion that waits for ``cmp_ready``
keeps the root open, because ``cmp_ready`` arrives too late in the cycle to
reach the root gate.

The slice's inputs from the strip never reach the root gate. The landing
register of the input, the register-bus request, the eviction entry and the
timeout copy sit on gates of their own clocked by ``clk``, opened by
``ing_valid``, ``rb_sel``, ``evict_valid`` and a flop that flags a change of
``cfg_timeout``, so that the timeout copy follows the register one cycle
later.
The flags of the landing register and the request, and the registered
``timer_tick``, ``evict_valid``, ``eg_grant`` and ``eg_slot``, are flops on
``clk``. The root gate opens in the cycle after one of them is set, so the top
needs no wake signal ahead of a beat or a grant.

In the egress, the job queue is clocked by a gate opened by its push, each
packet-queue slot by its own push, its drop count by that push or the end of
its job, the head job's copy of its context by the copy, the packet being
sent by its start, and the completion register by a completion being
posted. Each context's drop count opens for every fragment routed to the
context.

The top gates its stages and the rows of the pending table in the same way.
Each slice's completion capture register is clocked only when a completion
arrives, and the ingress's control registers only when a beat is accepted or
launched, a lookup answer or a credit comes back, or ``frag_tready`` changes,
and its queue of entry numbers only on a lookup answer. The credits returned by the slices land on ``clk`` to keep the slice pins off
that enable. The ageing scan reads one entry per cycle into registers that
load only for a live entry that has not aged out, since no other entry can
age out or be evicted. At least 95% of all flops must sit behind a gate.

A gate checks its enable at its own clock pin, which the tree places about
100 ps ahead of the registers behind it, so the pending table's gates take
no decision that is made late in the cycle. Each row's gates open on a wake
term built from registers alone: the picked entry on every lookup (key
gate), the youngest entry of the looked-up flow (link gate), the free
candidate, the entry that the last match stage selects, the entry being
drained and the entries that the ageing scan reads (state gate), and the
selected entry for the list heads and tails. The open, link, free, append,
pop, age and evict decisions themselves reach only the registers' data
inputs. A promotion is found through the link of the entry being freed, too
late for any gate, so each row's oldest flag is clocked by ``clk`` itself. A row's state fields and list tails hold their
value unless their own update is set. A key or link loaded without an
opening or link is never read, because the picked entry is not live and a
link is read only once the entry is no longer the youngest. A list head
loaded without an append belongs to an empty list. The release queue's slots
and the hold memory's link groups open in the same way, on the last match
stage's valid at the write index and on the slots that the match stage and
the slot in flight name.

The egress port's ``dgram_tready`` comes from outside, 400 ps into the
cycle, so it stays off the skid entries' enables. A skid entry opens for
each beat at the centre register while the write pointer is on it, unless
the beat surely passes through (buffer empty and port register free); a
beat that passes through all the same leaves the entry free, since the
pointer stays. With ``dgram_tready`` on their enables the entry gates
missed setup by 206.4 ps after the tree (run top-t9k). The port register's
own gate still opens on a load, which ``dgram_tready`` decides: as a load
or hold select at the register's 345 data inputs it missed by 151.2 ps
after the tree (run top-t10c), while the gate's copies (*Clock gate
copies*, below) take it at nine enable pins.

Clock gate copies
~~~~~~~~~~~~~~~~~

Below a gate of about 345 registers the tree builder puts three or four
levels of buffers, so that the gate's clock led its registers' by 140 to
200 ps (run top-t8n), and the enables that come from ports (``frag_tvalid``,
``desc_valid``, ``dgram_tready``) missed by up to 221.6 ps there. Before the
tree the flow copies every gate of the top that has more than 40 sinks, so
that each copy drives at most 40 registers (two of the tree builder's sink
clusters), splitting the sinks by place and setting each copy at its
group's centre (``CTS_GATE_CLONE_SINKS``, ``cts_prepare.tcl``). The copies
share the gate's enable and test enable, and the design is repaired for
slew, capacitance and fanout once more, since each enable net now reaches
its gate's copies over the whole group.

Each gate is ``ICGx1_ASAP7_75t_R`` or larger behind ``fre_clock_gate``. The
enable of a gate in front of flops with a reset ORs in the synchronized reset,
to avoid a flop keeping its state behind a closed gate through a reset. Its test enable is ``scan_en``, and shift
clocks all flops. An SRAM is enabled only in the cycles in which it is
accessed, which makes its enable duty equal to its access duty.

Reset
-----

Each reset is asserted asynchronously and released through ``fre_reset_sync``
in its own domain. Control flops use a synchronous reset, because no scan
flop in ASAP7 has an asynchronous one. These are every valid bit, state,
pointer, counter, credit and timer, and every register that reaches an output
while that output is idle. Data registers (payload pipelines, queue and FIFO
storage, stored keys and headers) have no reset, since they are read only
while a control flop with a reset says that they hold something. This saves
one gate on each of several thousand flops per slice. A synchronous reset
reaches its flop only at the next edge, so each handshake output of a port
(``frag_tready``, ``desc_ready``, ``dgram_tvalid``, ``rel_valid``,
``apb_pready`` and ``apb_pslverr``) is its flop ANDed with its unit's
synchronized reset, which is 0 from the moment the reset falls, also at
power-up. The core reset
synchronizer is built six times, both of its stages each time, once for each
of the ingress, the egress, the two port registers together, the sequencer,
the register block and the slices. Each copy drives the reset tree of its own
unit. All copies are asserted together. When the release meets the clock
edge, each copy's first stage resolves on its own, so two copies can leave
reset one cycle apart; the testbench's reset runs, which have no
metastability, release them on the same edge. The slices' copy goes to each slice's ``rst_n``
pin, and each slice registers it once before use to keep its reset tree
inside the slice.

A core reset on its own clears the contexts, the pending table, the lists of
held descriptors and the counters, and whatever was in flight is lost. The
banks and the hold memory keep their contents, but nothing points to them
after the reset, because the context states, list pointers and free list
are flops. While the core is in reset, no core
port accepts a transfer, and the core side of the APB handshake stays active
and answers each request with an error, touching no register. The APB side
therefore never waits on a core in reset, and an APB access during a core
reset completes with ``apb_pslverr``.

A reset of the APB domain alone returns the APB slave to idle and leaves the
core domain untouched. The APB side never abandons a handshake. After its
reset it waits until the acknowledge of any request that the reset cut has
fallen, and only then starts the next access. A late acknowledge cannot
complete the wrong access. While ``apb_presetn`` is low, ``apb_pready`` is
held at 0 and no APB access completes.

The reset lengths, the first cycle in which each port accepts a transfer, and
the outcome of an access in the first cycle after each reset are given in
*Interface*, sections *Clocks and resets* and *APB3*.

Power
-----

Full load is minimum-size fragments on all slices while datagrams drain, as
run by the testbench's ``workload`` run. Idle (clocks running, no traffic) and
25% offered load are two more runs. The three are measured on the final
netlist with the activity of those runs, by the project's power script.

The 25% offered load (``load25``) is the traffic of full load as a gateway
would offer it at a quarter of the rate. As in the ``workload`` run, every
fragment carries one 8-byte unit, datagrams are 256 to 512 bytes long, 40
datagrams are open at a time, and their keys spread them over all eight
slices. After each beat the fragment input stays idle for a random gap with a
mean of 3.0 cycles (geometric, at most 24 cycles), so that about one cycle in
four carries a beat. In the power window of the ``load25`` run, 24.7% of the
cycles carry an accepted beat.

.. list-table::
   :header-rows: 1

   * - measurement
     - run
     - target
     - result
   * - standard-cell power at full load
     - ``workload``
     - reference for the two below
     - 82.0 mW (final netlists with extracted parasitics, runs slice-balanced-1
       and top-balanced-1)
   * - standard-cell power at idle
     - ``idle``
     - at most 15% of full load
     - 18.0%, over the target: 13.3 of its 14.7 mW is the clock network
   * - standard-cell power at 25% offered load
     - ``load25``
     - at most 45% of full load
     - 59.9%, over the target
   * - flops behind a clock gate
     - final netlist
     - at least 95%
     - 99.69% (the routed slice of run slice-balanced-1, 99.97%, and the
       top's netlist after its tree in run top-balanced-1, 98.35%)

The figures come from ``scripts/power/run_power.sh`` and
``scripts/power/gating_share.sh``. Both run on the final netlists with their
parasitics in ``make signoff``; the figures above come from runs of the two
scripts on the databases of those runs (record *Balanced clock tree*).

For the IR analysis an SRAM draws 3 mW at full access rate and 0.1 mW when
disabled, and in between its power is linear in the access duty measured in
the ``workload`` run. The SRAM models are abstract and have only a typical
view, so timing through them is derated by 10% and every figure that rests
on them is an estimate.

Power grid
~~~~~~~~~~

Static drop is linear in current. The requirement of at most 3% at 1.25 times
full-load power is therefore 3 / 1.25 = 2.4% at full-load power. The drops of
the two levels add, and the budget is shared as follows.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - drop at full load
   * - top
     - bumps through the M8 and M9 mesh and the M7 and M6 straps, to the
       slices' M5 pins and the top's rails
     - at most 1.8% (12.6 mV at 0.7 V)
   * - slice
     - from its M5 straps to its M1 rails
     - at most 0.6%

The slice is given the smaller share because its path is short, from straps
over the whole slice down to the rails, while the top carries the
current of all eight slices from the bumps. The IR analysis runs at the
typical corner, 0.7 V.

Each rail has a bump every 50 um in both directions, with the VSS bumps
offset by 25 um from the VDD bumps. Over the 988.5 by 197.7 um outline that
is 80 bumps per rail, in 20 columns and 4 rows (VDD columns from x = 36.7 um
and rows at y = 37.2, 87.2, 137.2 and 187.2 um, VSS 25 um lower and to the
west). The bumps are the only sources of the IR analysis. Each is fed over
the 16 um of M9 strap under its pad.

Currents
^^^^^^^^

The currents follow from the project's power figures at full load, per rail
at 0.7 V.

.. list-table::
   :header-rows: 1

   * - load
     - power
     - current
     - density
   * - slice (sign-off's workload run of the slice, SRAMs included, run
       slice-lean-1)
     - 22.0 mW
     - 31.4 mA
     - 1.76 uA/um2 over 17,855 um2
   * - the top's own cells (power script on run top-balanced-1)
     - 34.6 mW, of which 32.3 in the centre and 2.3 in the channels
     - 49.4 mA
     -
   * - register file of the hold memory (its Liberty model, both clocks at
       1 GHz, 5.38 mW, and 0.22 mW for its access duty)
     - 5.6 mW
     - 8.0 mA
     - 34 uA/um2 over its 8.36 by 28 um
   * - centre (cells and register file)
     - 37.9 mW
     - 54.1 mA
     - 1.45 uA/um2 on average over 37,322 um2, 6.0 uA/um2 in the densest
       10 by 10 um tile (the ingress buffers)
   * - whole block
     - 216.2 mW
     - 309 mA
     -

A bump feeds 2,500 um2 of its rail, so it carries 4.4 mA over a slice,
3.6 mA over the centre on average and 3.9 mA on average over the block.
Of the register file's 8.0 mA, most flows to the VDD bump at (586.7,
37.2) um, about 25 um away, since the file stands in the south-east corner
of the centre.
The 16 VDD and 16 VSS bumps over the centre carry its 54.1 mA.

The grid below is sized so that no element between a bump and a cell takes
more than a few tenths of the top's 12.6 mV at the centre's densest tile.
Straps and cuts carry the following per rail, with sign-off's resistances
(M5 0.463, M6 0.380, M7 to M9 0.401 ohm a square; V4 and V5 11.8, V6 and
V7 8.2, V8 6.3 ohm a cut). A strap segment between two feeds that draws I
evenly drops I R / 8, where R is the segment's resistance.

.. list-table::
   :header-rows: 1

   * - element
     - area it feeds
     - current over a slice
     - centre, mean and densest tile
     - drop in the densest tile
   * - M5 strap segment between M6 straps (top, 0.12 um wide, 41.7 ohm)
     - 5.4 x 10.8 um
     - (the slice's own straps)
     - 0.085 and 0.35 mA
     - 1.8 mV
   * - V5 crossing, 2 cuts (5.9 ohm)
     - 5.4 x 10.8 um
     - 0.10 mA, 0.05 mA a cut
     - 0.085 and 0.35 mA
     - 2.1 mV
   * - M6 strap segment between M7 straps (0.288 um, 14.2 ohm)
     - 10.8 x 10.8 um
     - 0.21 mA
     - 0.17 and 0.70 mA
     - 1.2 mV
   * - V6 crossing, 21 cuts (0.39 ohm)
     - 10.8 x 10.8 um
     - 0.21 mA, 10 uA a cut
     - 0.17 and 0.70 mA
     - 0.3 mV
   * - M7 strap segment between M8 straps (0.544 um, 4.4 ohm)
     - 10.8 x 6 um
     - 0.11 mA
     - 0.09 and 0.39 mA
     - 0.2 mV
   * - V7 crossing, 168 cuts
     - 10.8 x 6 um
     - 0.11 mA, under 1 uA a cut
     - 0.09 and 0.39 mA
     - 0.02 mV
   * - V8 crossing under a bump pad, 288 cuts (0.022 ohm)
     - a third of a bump's
     - 1.5 mA, 5 uA a cut
     - 1.2 mA
     - 0.03 mV
   * - M8 and M9 mesh, from a bump to its 2,500 um2
     -
     - 4.4 mA
     - 3.6 mA
     - 2 to 4 mV

Below M8 that is about 6 mV in the densest tile and 1.4 mV at the centre's
mean, and the mesh adds its spreading from the bumps. In the first pass's
grid each rail's M9 straps stood under its bumps alone, so M9 met its own
M8 only there, and every bump's current crossed into M8 at one point and
ran 25 um along one 1.6 um M8 strap (about 7 mV over a slice) and then up
to 25 um along M7. That grid also fed the register file's 8.0 mA through
6 V5 crossings (1.3 mA each, 7.9 mV) and one M7 strap, which met the
nearest M8 strap of its rail at y = 37.2 um, 9 to 36 um above the file's
rails.

The register file's own straps take its 8.0 mA as follows: 270 V4
crossings of its 18 VDD rails by 15 M5 straps (30 uA each), 195 V5
crossings onto 13 M6 straps (41 uA each), 52 V6 crossings onto 4 M7
straps (0.15 mA each) and 16 V7 crossings onto 4 M8 straps (0.5 mA each,
3 uA a cut).

Straps and vias
^^^^^^^^^^^^^^^

Widths and pitches are per rail, and the two rails of a layer alternate.

.. list-table::
   :header-rows: 1

   * - layer
     - level and region
     - width, pitch
     - use
   * - M1, M2
     - both
     - 0.018 um on every row edge (0.54 um)
     - standard-cell rails
   * - M5
     - slice
     - 0.12 um, 5.4 um
     - straps over the slice, which are also its supply pins, joined to the
       M4 supply pins of the SRAMs
   * - M5
     - top, centre and channels
     - 0.12 um, 5.4 um
     - joined to the rails by stacked vias
   * - M5
     - top, over the register file
     - 0.12 um, 0.54 um
     - joined to the file's M4 rails
   * - M6
     - top, whole strip
     - 0.288 um, 10.8 um
     - joined to the slices' M5 straps and the top's; the slices' pin
       lines stand clear of them (a pair 0.12 um under the egress line and
       0.21 um under the ingress line)
   * - M6
     - top, over the register file
     - 0.288 um, 2.16 um
     -
   * - M7
     - top, whole strip
     - 0.544 um, 10.8 um
     - over the slices each strap stops 1.5 um short of each pin line,
       with no via in the gap
   * - M7
     - top, over the register file
     - 0.544 um, 2.16 um
     -
   * - M8
     - top
     - 1.9 um, 6 um (rails 3 um apart)
     - mesh, as dense as the 1 um spacing of wide M8 allows
   * - M9
     - top
     - 2.0 um, 10 um (rails 5 um apart)
     - mesh; every fifth strap lies under a column of its rail's bumps

M8 and M9 are at most 2.0 um wide. The core's M5 to M7 straps stop at the
register file's 1 um halo, where its own straps take over.

.. list-table::
   :header-rows: 1

   * - cut
     - cuts at a crossing
     - cut pitch
     - rule it keeps
   * - V4, register file rails to M5
     - 2
     - 0.058 um
     - V4 spacing 33 nm
   * - V5, M5 to M6
     - 2
     - 0.058 um (the kit's via rule)
     - V5 spacing 33 nm
   * - V6, M6 to M7
     - 21 (3 by 7)
     - 0.08 um both ways
     - V6 spacing 45 nm
   * - V7, M7 to M8
     - 168 (7 by 24)
     - 0.078 um
     - V7 spacing 45 nm
   * - V8, M8 to M9
     - 288 (16 by 18)
     - 0.114 um
     - V8 spacing 57 nm

The grid takes the same M6 tracks over the slices as the first pass's:
48 of the north band's 675 tracks, 84 of the south band's 1,085 and 96 of
the control band's 1,308 (7.1, 7.7 and 7.3%). M8 and M9 carry no signal.
In the centre it changes M6 and M7 only over the register file, where M1
to M4 are blocked anyway: over its 7.9 um width, 13 pairs of M6 straps
take 156 of the 417 tracks up to y = 27.5 um (37%) where the core's 3 pairs
took 36, and the core's pairs give way over the 16 um from x = 491.8 to
508.0 um.

Drop before routing
^^^^^^^^^^^^^^^^^^^

The placed top was analysed with OpenROAD's static solver (run top-grid-2,
``scripts/grid_drop.tcl``), with the bumps as the only sources and
sign-off's resistances. The slices draw 22.0 mW each and the register
file 5.6 mW. The top's cells draw their power at OpenSTA's default activity
(0.1 on the inputs, with the SDC's clocks), scaled to the 34.6 mW of full
load, with each clock gate's switching power moved to the cells that it
clocks, because no tree is built yet. The figures are estimates for that
reason.

.. list-table::
   :header-rows: 1

   * - region
     - VDD, grid of the first pass (run top-grid-0)
     - VDD, present grid (run top-grid-2)
     - VSS, present grid
   * - centre
     - 34.7 mV (4.96%), at the register file
     - 6.1 mV (0.87%), at the ingress buffers; the register file 5.0 mV
     - 5.4 mV (0.78%)
   * - west half (slices 0 to 3 and their channels)
     - 15.1 mV (2.15%), slice 1
     - 6.8 mV (0.97%), slice 1
     - 6.4 mV (0.91%), slice 1
   * - east half (slices 4 to 7 and their channels)
     - 15.1 mV (2.16%), slice 6
     - 6.8 mV (0.97%), slice 6
     - 6.4 mV (0.91%), slice 6
   * - channels
     - 12.3 mV (1.76%)
     - 4.7 mV (0.67%)
     - 4.7 mV (0.67%)

The slices' own figures are in the record *Top grid from the bumps* in the
run records.

The first pass's grid measured 5.16% on VDD and 3.39% on VSS in sign-off
on its routed top (run top-balanced-1), and 4.96% and 3.28% in this
analysis. The solver reads each slice as one load across all its M5 pins,
as sign-off does, so the spread of drop over a slice's own pins is in the
slice's share.

Floorplan
---------

The block is a strip in a 5:1 ratio. The parser lies to its north and the
queue manager to its south, and APB and scan enter from the west. Slices 0 to
3 are placed west of the centre in R0 and slices 4 to 7 east of it mirrored
about the y axis (MY). The pins of all slices face the centre.

.. list-table:: Regions (estimates until the first synthesis)
   :header-rows: 1

   * - region
     - size
     - contents
   * - slice
     - 92 by 171 um
     - eight SRAMs in a north row and a south row of four, logic in the
       middle band
   * - centre
     - 60 by 171 um
     - ingress, egress, sequencer with its register file, APB, registers
   * - channel
     - 10 by 171 um, between neighbouring slices
     - the top's repeaters and AND-OR stages

Outline
~~~~~~~

The strip is 8 x 92 + 60 + 6 x 10 = 856 um wide, with six channels because
the two innermost slices abut the centre. At a 5:1 ratio its height is
856 / 5 = 171 um. Utilization is counted as standard-cell area over core area
less macro area, and the outline is fixed at RTL freeze from the synthesized
areas at 53%.

The slice width is set by its SRAM rows. A ``fakeram_256x64`` is 16.72 by
42.0 um. In each row the macros are paired with their pin edges facing a
15 um access channel. A row is 4 x 16.72 + 2 x 15 = 96.9 um wide, and the
slice adds about 2.5 um on each side for the keep-out and the boundary.

.. list-table:: Area at 53% utilization
   :header-rows: 1

   * - item
     - slice
     - centre
   * - core area
     - 92 x 171 = 15,732 um2
     - 60 x 171 = 10,260 um2
   * - macros
     - 8 x 702.2 = 5,618 um2
     - one ``fakeregfile_64x64``, 234 um2
   * - free area
     - 10,114 um2
     - 10,026 um2
   * - cells that fit at 53%
     - 5,360 um2
     - 5,314 um2
   * - cells estimated
     - 4,800 um2 (27,000 instances)
     - 3,200 to 3,900 um2 (18,000 to 22,000 instances)
   * - utilization at the estimate
     - 47%
     - 32% to 39%
   * - cells after first synthesis
     - 5,932 um2 (eight contexts)
     - 10,609 um2

The slice is below 53% because its width follows the SRAM rows, and it can
grow to about 30,000 instances at its mean cell area of 0.18 um2. Note that
the cells crowd into the middle band, 92 by 87 um between the rows, since the
access channels and the strips beside the rows hold only the SRAM hold
buffers. The estimate fills 60% of that band.

The first synthesis put both levels well above these estimates (see
*First synthesis of both levels* and *Top placement at 1.0 GHz* in the run
records). The flow therefore sizes each region from its synthesized area at
53%: the slice is 110.16 by 170.91 um, the centre 127 um wide, and a 10 um
channel on the west edge carries the APB and scan pins past slice 0, which
makes the strip 1078 by 172.26 um. The first routed pass of both levels was
made in that outline (see *Outline at RTL freeze* for the frozen one).

The centre's estimate applies the slice's mean cell area to the top's
instance count. Its flops alone,
about 4,900 in the pending table and about 2,600 in the port, skid, launch,
centre and egress registers, take about 2,700 um2 as ``SDFHx1_ASAP7_75t_R``
(0.3645 um2). The centre is 60 um wide for its pins as well as its cells (see
below).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - interfaces
     - pins
   * - north, centre
     - ``frag_*``, ``dgram_*``, ``desc_*``, ``core_clk``, ``core_rst_n``
     - 778
   * - south, centre
     - ``rel_*``
     - 66
   * - west
     - APB3 and scan
     - 157

The north pins are on M5 (48 nm pitch) and M7 (64 nm pitch), at every second
track across the 60 um centre. That gives 625 + 468 = 1,093 slots for 778
pins, a fill of 71%, and the pins alone would need a centre of at least 43 um.

Slice pins are on M4 along the slice's centre-facing edge, in the 87 um middle
band between the SRAM rows. The slice has 863 signal pins. At the M4 pitch of
48 nm the band offers 1,812 tracks, or 906 at every second track, and the
pins fill 95% of the band at that spacing. This is the tightest pin margin of
the design, and the pin placement check in the floorplan script reports it.

Routing layers
~~~~~~~~~~~~~~

A slice routes on M1 to M5, and the top on M1 to M7. The top's broadcast and
collection buses run on M6 over the slices, with their repeaters and AND-OR
stages in the channels. M8 and M9 carry only the power grid.

Over an SRAM, M1 to M4 are blocked. The nets of the two macros that face an
access channel leave along it on M3 (36 nm pitch) and M5 (48 nm pitch).
Each macro has 139 such nets (64 read data, 64 write data, 8 address, write
enable, chip enable and clock), 278 per channel. A 15 um channel has 416 M3
and 312 M5 tracks, 728 in all. The nets take 38% of them and leave room for
the straps, the write queues placed in the channel and the hold buffers of
the SRAM inputs. Global routing derates every layer by 25%, and with 10 um
channels it could not remove the overflow around the write queues.

Test
----

Scan flops are ``SDFHx1_ASAP7_75t_R``. A script of the project swaps them
in for the functional flops after synthesis and stitches the chains by
location after global placement. Each slice has 4 chains and the top has 4 of its own,
so the block has 36 chains, with ``scan_in`` and ``scan_out`` on the west
edge. At the top, three chains run on ``core_clk`` and one on ``apb_pclk``,
since chains never mix the two domains. The chains invert, because the scan flop has only an inverted output.
The synchronizer flops and the reset synchronizers stay off the chains. The
numbering of the chains and the levels of ``scan_en`` and ``test_mode`` are
given in *Interface*, section *Scan*. A simulation of the project shifts a
pattern through each chain of the final netlist.

Each slice has its own memory BIST in RTL (``fre_mbist``), which runs March C-
over the eight banks. It is started and read over APB, and the testbench's
``mbist`` run exercises it on the final netlist.

Model checking
--------------

The ordering protocol and the descriptor match pipeline are model-checked in
Murphi with ``make model``, outside CI. The protocol model exchanges the
messages between the parser, the ingress, the slices and the sequencer, and
treats any message that a state does not expect as an error. The pipeline
model follows the three match stages, the fragment lookup, the forwarding of
table updates and the list walk cycle by cycle. Both check ownership of
entries and list slots, that each descriptor is released once, the per-flow
order, and freedom from deadlock.

The sizes, the state counts and run times, the decisions the models forced,
each counterexample and what the models leave out are given in *Model
checking of the reentry ordering*.

Outline at RTL freeze
---------------------

The RTL is frozen at the commit that the README names. The outline follows
from the synthesized areas of the frozen RTL with scan flops
(``SDFHx1_ASAP7_75t_R``, 0.3645 um2 against 0.2916 um2 for the functional
flop), at 53% of the core less macros.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - centre
   * - synthesized standard cells, with scan flops
     - 5,492 + 9,726 x 0.0729 = 6,201 um2
     - 10,270 + 16,115 x 0.0729 = 11,445 um2
   * - macros
     - 8 x 702.2 = 5,618 um2
     - one register file, 234 um2
   * - core area at 53%
     - 17,319 um2
     - 21,829 um2

The slice's width is bound by its SRAM rows, not by its area. A row is
4 x 16.72 + 2 x 15 = 96.88 um, so with the 1 um keep-out and the 1.026 um
boundary on each side the slice die is 100.93 um wide. At 53% its core would
be 175.2 um tall, which makes a strip of 1000 by 179 um (5.6:1).

The 5:1 strip therefore takes its height from the ratio. With seven 10 um
channels and the centre at 53%, the width is 8 x 100.93 + 70 + 21,829 /
(H - 1.08) and equals 5H at H = 197.7 um.

.. list-table::
   :header-rows: 1

   * - region
     - outline at RTL freeze
   * - strip (die)
     - 988.5 by 197.7 um, 0.195 mm2, 5:1
   * - slice (die)
     - 100.93 by 196.35 um, 45.7% utilized (bound by its SRAM rows)
   * - centre
     - 111.0 um wide, 53% utilized
   * - channels
     - seven of 10 um, one on the west edge

The slice stays under 53% because its SRAM rows fix its width and the 5:1
ratio fixes its height. The next layout pass uses this outline.

The first routed pass asked for one more RTL change, which moved the freeze
to the commit that the README names: the egress unit now ORs the slices'
buses as a chain of kept stages along each half of the strip, the
collection bus of stages that *Data flow*, *Egress* describes, where before
synthesis was free to merge the eight buses into one OR wherever the placer
put it (see *First pass: full sign-off and what it found* in the run
records). It costs 137 um2 more standard cells in the centre. The outline
stays as above; the centre then starts at 11,582 of its 21,590 um2 less
macros, 53.6%.

Three more changes followed, each called for by a report of a later run:
the slice's bypass select is copied for each 64-bit lane of the egress word
(a setup miss of 16 ps at its fan-out), each copy of the core reset
synchronizer has both stages of its own (the crossing check), and every
clock gate opens only with work, and the slice's root gate enable is an OR
of flops with no slice input in it (the power ratios and that enable's
setup after the tree). See *Clock gating* and *Reset*.

Floorplan after the first full pass
-----------------------------------

The first routed pass showed that the top could not be routed in the plan
above (see *First pass: full sign-off and what it found* in the run
records). Over a slice the top has exactly one horizontal layer, M6, and all
of a slice's 856 pins stood in one 108 um band of its centre-facing edge, so
the buses across the strip and the pins fought for the same M6 tracks and
the global route left about 16,700 nets over capacity. This section replaces
the slice's outline and pins. The strip keeps the outline of RTL freeze.

Outline
~~~~~~~

The slice's SRAM access channels are 10 um wide, the width that the
requirements allow. A row of four banks is then 4 x 16.72 + 2 x 10 =
86.88 um, and with the 1 um keep-out and the 1.026 um boundary on each side
the slice is 90.936 um wide (rounded up to the 0.054 um site). Its height
stays 196.35 um, set by the strip.

.. list-table::
   :header-rows: 1

   * - item
     - slice
     - centre
   * - die or region
     - 90.936 x 196.35 um, 17,855 um2
     - 191.01 um wide
   * - core less macros
     - 88.884 x 194.13 - 5,618 = 11,637 um2
     - 191.01 x 196.62 - 234 = 37,322 um2
   * - synthesized standard cells with scan flops
     - 5,464 + 9,726 x 0.0729 = 6,173 um2 (run slice-pins-1)
     - about 11,600 um2
   * - starting utilization
     - 53.0%
     - about 31% (30.6% placed, run top-pins-place-1)

The strip is 988.5 um wide: a 10 um channel on the west edge, four slices
and three 10 um channels on each side, and the centre, which grows from
111.0 to 191.0 um. The centre's lower density also eases its congestion and
its power density.

The write queues' congestion that the first pass saw with 10 um channels is
taken in the slice's placement. Only the SRAM-side registers and the hold
buffers of the SRAM inputs stand in a channel; the rest of the logic stays in
the band between the rows.

Slice pins
~~~~~~~~~~

The ingress bus (``ing_valid``, ``ing_data``, ``ing_keep``, ``ing_last``,
``ing_first``, ``ing_user``, ``ing_entry``, 361 pins) stands as a line of M5
pins along the logic band's north edge, under the north SRAM row, and the
egress bus (``eg_valid``, ``eg_data``, ``eg_keep``, ``eg_last``, ``eg_user``,
354 pins) as a line along its south edge. The top runs each bus on M6 over
its SRAM row and reaches each pin with a short M7 drop and one V5. The
other 141 pins (clock, reset, scan, completions, credits, register access,
eviction) stay on M4 on the centre-facing edge, in the logic band.

Each top-layer pin is 0.024 by 0.256 um, on the slice's M5 track grid. Bit
``k`` of a bus takes the ``k``-th of the columns spread evenly under the
banks, every third M5 track and 0.1 um clear of the slice's own M5 straps.
A line stands at least 0.5 um from its SRAM row, since the global router
counts no M5 over a bank (see *Slice pins over the SRAM rows* in the run
records), and 0.1 um clear of the top's M6 straps, which repeat every
10.8 um and lie 0.333 to 1.005 um above the slice's origin in each period
(the slice stands 0.576 um up in the top). Because the slices of the east half are mirrored about the y
axis, the lines stand at the same heights in every slice: 44.900 um
(egress) and 152.988 um (ingress) in the top.

The top's M7 straps (VDD and VSS pairs 1.216 um wide every 10.8 um) stop
1.5 um short of each line over the slices, with no via in the gap. A pin
under an M7 strap can then climb to M7 where it stands and leave its line
on M6 beside it. With the straps running across the lines, the detailed
router stalled at about 400 violations, all at the lines and nearly all
within 0.5 um of an M7 strap. With the gaps (and the M6 straps moved
midway between the lines) it left none there after five iterations (see
*Gaps in the top's M7 straps* in the run records, run top-r4). The M6
straps stay where they were, since moving them doubled the grid's drop over
the slices in the pre-route analysis; the pin access test reaches every
pin with the gaps at either offset, and with the gaps alone the router
finished the top with no violation in six iterations (run top-r5).

The slice's abstract covers each routing layer with one obstruction. Its M5
obstruction is opened around each top-layer pin: the pin's width plus the
0.024 um M5 spacing on each side, and its length plus 0.05 um at each end.
The opened obstruction is written as strips that stop 1 nm short of each
other, because the detailed router's pin access checks each access point
against the merged obstruction, and one polygon with 715 holes kept it busy
for over 40 minutes. The top's access to such pins was routed on one slice
view in each orientation before the slices were rebuilt (run
slice-pins-access-1).

Routing bands
~~~~~~~~~~~~~

Over a slice the top routes its buses in three bands of M6. M6 has a 64 nm
pitch, and each pair of the top's M6 straps takes about 12 tracks every
10.8 um.

.. list-table::
   :header-rows: 1

   * - band
     - height in the top (um)
     - free M6 tracks
     - carries
   * - north, over the north SRAM row
     - 153.7 to 196.9
     - about 627
     - the ingress bus, broadcast to the four slices of each half, with
       M7 drops to the pin line under the row
   * - south, over the south SRAM row and the lowest 41 um of the logic band
     - 0.6 to 85.0
     - about 1,217
     - the egress collection: at each interior slice edge the link from the
       outer slices and the slice's own word
   * - control, the rest of the logic band
     - 85.0 to 153.7
     - about 985
     - completions, credits, register access, scan, test, reset and timeout

The demand at each slice's centre-facing edge is counted by
``scripts/slice_crossings.tcl`` on the placed top: the nets whose pins lie
on both sides of the edge, by band. A net split by repeaters counts in the
band of the whole net.

.. list-table:: Demand at the centre-facing edge (placed top of run top-pins-place-1)
   :header-rows: 1

   * - slice
     - north
     - south
     - control
   * - 0 and 7 (outermost)
     - 361 and 361
     - 350 and 346
     - 279 and 0
   * - 1 and 6
     - 362 and 362
     - 700 and 696
     - 342 and 134
   * - 2 and 5
     - 366 and 363
     - 518 and 567
     - 323 and 205
   * - 3 and 4 (next to the centre)
     - 376 and 402
     - 523 and 519
     - 311 and 212

The worst edges use 64% of the north band, 70% of the south band and 28%
of the control band. The egress stages that OR two slices' words at once
(OR3 cells) leave two words on the south band at the edges of slices 1
and 6, so the flow rebuilds them as two OR2 (below).

Channel cells
~~~~~~~~~~~~~

The global placer does not keep the strip's stages in the channels, so the
flow places them before global placement (``strip_buses.tcl``). Stage ``k``
of the west egress chain stands in the channel east of slice ``k``, and the
east chain is mirrored; the last stage of each half stands within 11 um of
the centre's edge. Every net whose driver and a sink lie beyond the two edges
of a channel gets a repeater (BUFx6f, LVT) in that channel, which drives
the pins beyond it, so that no wire runs more than one slice and one channel
(about 101 um) without a buffer. Each bit ``b`` of the egress collection
keeps one height from its first stage to the centre, 1 + (b + 0.5) x 84 /
346 um above the core's edge, and the repeaters on its path stand at the
same height, so that its links cross the slices on M6 and never climb a
channel. Every OR stage is an OR2x6, since it drives that link, about 100 um
of M6, itself. Every other cell of a channel takes the row at the height
that it serves (its sinks' mean height beyond the channel), or the nearest
row with room, at most three such cells to a row, about one for each M6
track over the row, so that each hop of a bus runs straight across the next
slice at its pins' height. The placer holds these cells
fixed, and soft blockages keep the rest of the top's logic out of the
channels, until the legalizer takes the channel cells over after global
placement. Run top-t5 placed 2,076 OR stages and 4,502 repeaters, and read
-17.6 ps of setup at SS after placement with ideal clocks (*Early gate
enables and the channel cells* in the run records). Spread evenly over the
channel's rows instead, as on runs top-t5 to top-t8, the ingress bus's
repeaters stood up to 97 um below the pins that they drive, and its last
hop into slice 7 took 369.9 ps with global-route parasitics (run top-t8n);
with each cell at its height the ingress bus into slice 7 is one straight
chain of repeaters at 153.5 um (run top-t9k, *Straight strip hops* in the
run records).

Sizes set after the first synthesis
-----------------------------------

The number of contexts per slice was planned at eight, with six to ten
allowed, to be set after the first synthesis so that the slice comes nearest
its estimate of 27,000 placed instances. The first syntheses came out well
above the estimate at any setting, because most of the slice is 256-bit
storage (input queue, bypass buffer, egress FIFO, write queues) and not the
contexts. Six contexts come nearest, so the slice has six. Each context still
owns eight cells, so a datagram of up to 2 KB always fits. The outline
follows at RTL freeze.

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - measured (run in runs/)
   * - contexts per slice
     - 8 (6 to 10 allowed)
     - 6
   * - slice cells after synthesis
     -
     - 42,168 at 8 contexts, 39,695 at 6 (first-synthesis)
   * - slice instances, placed
     - about 27,000
     - 45,958 at 8 contexts (slice-timing)
   * - top cells of its own logic after synthesis
     - about 72,000 (corrected from 18,000 once the pending table's rows
       were sized; at most 144,000)
     - 71,072 (top-pins-place-1)
   * - slice cells after synthesis, second pass
     - 
     - 39,346 at 6 contexts (slice-pins-1)
   * - whole design, placed instances with taps
     - about 420,000
     - about 421,600: 8 x 41,325 for the slices and 90,963 for the top
       (slice-pins-1, top-pins-place-1)
   * - SLVT cells
     - at most 28% of cells
     - 4.8% slice, 13.3% top, 6.6% whole design, placed (``scripts/vt_share.tcl``)
   * - outline
     - 856 by 171 um
     - 988.5 by 197.7 um at RTL freeze (*Outline at RTL freeze*)

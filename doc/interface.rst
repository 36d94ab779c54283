Interface
=========

Pauillac-FRE has four data interfaces on ``core_clk``, an APB3 slave on
``apb_pclk`` and a scan interface. This page gives what you see at each port
and register, which is enough to verify the block from its pins. Sizes are
those of the delivered configuration (eight slices of six contexts).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``core_clk``
     - in
     - core clock, 1.0 GHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - core reset, active low, asserted asynchronously, released through a
       synchronizer; must stay low for at least 16 ``core_clk`` cycles
   * - ``apb_pclk``
     - in
     - APB clock, 100 MHz, asynchronous to ``core_clk``; may stop between
       accesses, and the core does not need it
   * - ``apb_presetn``
     - in
     - APB reset, active low, asserted asynchronously, released through a
       synchronizer

While ``core_rst_n`` is low, and until its release has passed the
synchronizer and the one-cycle reset stage of every slice, ``frag_tready``
and ``desc_ready`` are 0 and ``dgram_tvalid`` and ``rel_valid`` are 0. The
first beat or descriptor can be accepted four ``core_clk`` cycles after
``core_rst_n`` rises. A core reset alone drops every fragment, context,
pending entry, held descriptor and counter, and leaves the APB side and the
configuration registers in ``apb_pclk`` as they are. Configuration registers
that live in the core domain (``TIMEOUT``, ``SCRATCH``) return to their reset
values.

An APB reset alone returns the APB slave to idle and leaves the core domain
untouched. While ``apb_presetn`` is low, ``apb_pready`` and ``apb_pslverr``
are 0. See `APB3`_ for the access in the first cycle after either reset.

Fragment stream in (``frag_*``)
-------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``frag_tvalid``
     - 1
     - beat valid
   * - ``frag_tready``
     - 1
     - beat accepted when both are 1
   * - ``frag_tdata``
     - 256
     - packet byte ``k`` of the beat in bits ``8k+7:8k``
   * - ``frag_tkeep``
     - 32
     - byte enables; all ones except on the ``tlast`` beat, where the valid
       bytes start at lane 0 and are contiguous
   * - ``frag_tlast``
     - 1
     - last beat of the packet
   * - ``frag_tuser``
     - 64
     - on the first beat: flow hash (31:0), sequence number (47:32), tunnel
       identifier (63:48); ignored on later beats. Every fragment of a
       datagram must carry the same flow hash.

Each packet is one IPv4 fragment. Its first beat starts with the 20-byte IPv4
header in lanes 0 to 19, and the fragment's payload follows it. The block
reads the header fields below and no others. Multi-byte fields are in network
byte order (lane 2 holds the high byte of the total length).

.. list-table::
   :header-rows: 1

   * - field
     - lanes
     - use
   * - version and IHL
     - 0
     - version 4 and IHL 5 are reassembled; any other value is bypassed
   * - identification
     - 4 to 5
     - part of the key
   * - flags and fragment offset
     - 6 to 7
     - MF (bit 13 of the field) and offset (bits 12:0, in 8-byte units)
   * - protocol
     - 9
     - part of the key
   * - source and destination address
     - 12 to 19
     - part of the key

The reassembly key is 104 bits: source address, destination address,
identification, protocol and the tunnel identifier from ``frag_tuser``. The
payload length of a fragment is the header's total length less 20, because the
slice must place the fragment when its first beat arrives. The parser must send
exactly total length bytes; a fragment whose stream is longer has the excess
ignored, and one whose stream is shorter leaves the missing bytes of the
datagram undefined. The header checksum is not checked on input.

The block stalls ``frag_tready`` only when the slice of the next beat has no
credit, when its pending table is nearly full (see `Ordering`_), or in reset.
Gaps in ``frag_tvalid`` are allowed anywhere, also inside a packet.

Outcome of a fragment
~~~~~~~~~~~~~~~~~~~~~

The slice is chosen by a CRC-16 of the key (polynomial 0x1021, initial value
0xFFFF, key bytes in the order source, destination, identification,
protocol, tunnel identifier, most significant byte first) whose bits 2:0 are
XORed with bits 5:3, 8:6, 11:9 and 14:12, and with bit 15 in bit 0, to give
the slice number. Within the slice the fragment meets one of the following.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - version is not 4 or IHL is not 5
     - the fragment is bypassed
   * - the payload is empty (total length 20 or less), or MF is 1 and the
       payload is not a multiple of 8 bytes
     - the fragment is bypassed; no context changes
   * - no context has the key, and a context is free
     - a context opens, with one hole covering units 0 to 255; the fragment
       is then treated as below
   * - no context has the key and none is free
     - the fragment is bypassed
   * - the context is collecting and the fragment lies within one hole
     - the data is stored, and the hole is cut; completion when no hole is
       left and the last fragment (MF 0) has been seen
   * - the fragment lies entirely in data already received, whatever its MF
     - duplicate: dropped. An MF 0 fragment that gives a different end turns
       the context unassembled even when its data was already received.
   * - MF is 0, the end is not yet known, and the fragment lies in a hole that
       does not reach unit 255
     - the context turns unassembled, as below
   * - the fragment overlaps received data in part, ends past a known end
       (ends and holes are compared in 8-byte units), gives a second,
       different end, ends past unit 255 (over 2 KB of payload), or would
       leave a fifth hole
     - the context turns unassembled: it returns what it holds as pieces,
       and the fragment itself is bypassed
   * - the context is complete
     - the fragment is dropped until the datagram has been read out (one that
       meets the free may be bypassed)
   * - the context is unassembled, or expired and returning its pieces
     - the fragment is bypassed
   * - the context's timer expires before completion
     - the context returns what it holds as pieces, then frees

A context counts the fragments dropped against it and reports them to the
pending table with its last packet (*Pending entries*). It counts at most
127. A fragment that would be dropped is bypassed instead when its context
has already counted 127, or when the pending entry of its first beat is not
the one that the context opened with. The second case arises only when the
context's entry aged out after the context completed, or when fragments of
one datagram carry different flow hashes.

A context's timer counts ticks of 256 ``core_clk`` cycles from the context's
opening. It expires when it reaches ``TIMEOUT``, and a context already older
than a newly written ``TIMEOUT`` expires at once. An expiry, timed or early,
takes effect between two packets of the slice's egress. A context that turns
unassembled before it has stored any data returns nothing. An unassembled
context stays allocated until its timer expires, so that later fragments of
the same key are bypassed rather than opening a new context.

Datagram stream out (``dgram_*``)
---------------------------------

Same widths and lane order as the fragment stream. ``dgram_tuser`` on every
beat of a packet holds the flow hash (31:0), the pending entry (37:32), the
outcome (39:38), zero (47:40) and the tunnel identifier (63:48). The outcome
codes are 0 for an assembled datagram, 1 for an unassembled piece and 2 for
a bypassed fragment.

.. list-table::
   :header-rows: 1

   * - outcome
     - header
     - payload
   * - assembled
     - the stored header of the fragment with offset 0, with total length set,
       flags and offset set to zero except DF, and the checksum recomputed
     - every byte of the datagram, in order
   * - unassembled piece
     - the header of the fragment with offset 0 if it was stored, else of
       the fragment that opened the context, with total length, offset and MF of the piece,
       and the checksum recomputed
     - one contiguous range of received data; MF is 0 only if the range ends
       at the known end of the datagram
   * - bypassed
     - unchanged
     - unchanged

The pieces of one context leave in order of their offset. A packet leaves as
consecutive beats, with ``dgram_tvalid`` gaps only inside a bypassed
fragment that is longer than four beats. Its first beat can wait with
``dgram_tvalid`` low for some cycles when several slices finish packets at
once, until the pending table has counted the packet as returned (*Pending
entries*).

Descriptors in (``desc_*``) and release out (``rel_*``)
-------------------------------------------------------

Both are valid/ready interfaces with 64-bit data. The release carries the
descriptor as it came in, except bit 62.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - flow hash
   * - 47:32
     - sequence number
   * - 53:48
     - pending entry, for a REENTRY (copied from ``dgram_tuser``); passed
       through for a PLAIN
   * - 61:54
     - passed through
   * - 62
     - ignored on input; on release, 1 marks a descriptor released out of
       order (hold memory full, entry aged out, or a REENTRY whose entry is
       not live)
   * - 63
     - kind: 0 PLAIN, 1 REENTRY

``desc_ready`` is 0 only when the release queue is full, or in reset, except
that a held descriptor that has waited a cycle takes the last place of the
release queue, and ``desc_ready`` is 0 meanwhile. With ``rel_ready`` held at 0
and nothing held, the block takes 12 descriptors before ``desc_ready`` falls.

Ordering
--------

The parser numbers every packet it sends, fragments and descriptors alike,
in one sequence (16 bits, compared modulo 2^16 as serial numbers). The block
relies on the following parser rules.

1. A PLAIN descriptor is presented no earlier than the cycle after the first
   beat of every fragment with a lower sequence number has been accepted.
2. A REENTRY descriptor is sent for every packet returned on ``dgram_*``,
   with the pending entry from its ``dgram_tuser``, once. It may come any
   time after the packet's last beat; until it comes, its entry stays
   allocated, also after ageing (see `Pending entries`_).
3. After a core reset the parser abandons every packet cut by the reset on
   both streams, starts ``frag_*`` at a first beat, and sends no REENTRY for a
   packet returned before the reset.
4. Descriptors are presented in sequence order, except that a REENTRY may
   pass a PLAIN that rule 1 still holds back. Without this rule a PLAIN
   numbered before a datagram, but presented after that datagram's REENTRY,
   would be released after the datagram.

Pending entries
~~~~~~~~~~~~~~~

The pending table has 64 entries. The first beat of every fragment is matched
against it on the flow hash and identification. A match with an entry that
is not yet complete counts the fragment into that entry; otherwise a free
entry opens with the fragment's flow hash, identification and sequence number
(its opening number). A fragment of a datagram whose entry is already complete
therefore opens a new entry, because the complete entry may already have
released PLAIN descriptors numbered before the fragment. Two live entries can
then hold the same flow hash and identification. The entry number
travels with the fragment and comes back in ``dgram_tuser``.

An entry is complete when every fragment counted into it has been returned or
dropped and a REENTRY has arrived for every packet returned. A REENTRY has
arrived when ``desc_*`` takes it, even while it waits behind a full release
queue, so a first beat taken in the same cycle or later opens a new entry. A
packet's first beat leaves ``dgram_*`` only after the table has counted the
packet as returned, and the fragments dropped against a context are counted
by the time the REENTRY of the context's last packet can be taken.
The entry then releases what it holds (below), and frees when nothing is
held, but not before every REENTRY that names it has passed the release
decision.

``frag_tready`` is held at 0 while fewer than four entries are free, so that
every accepted first beat finds an entry. To keep the table from filling with
incomplete datagrams, while fewer than eight entries are free the oldest
entry (to within half a ``TIMEOUT``) whose datagram is still in a slice is
expired early, one request per tick of 256 cycles: its slice returns what it
holds as pieces, as on a timeout. An entry still live after twice
``TIMEOUT`` (and at most two and a half times ``TIMEOUT`` and 64 cycles,
since entry ages are kept in steps of half a ``TIMEOUT`` and checked one
entry per cycle) ages out; ``TIMEOUT`` 0 and 1 age as 2. If ``TIMEOUT``
changes during the entry's life, it ages out between twice the smallest and
two and a half times the largest ``TIMEOUT`` in force since it opened
(rounded up to a tick), and 64 cycles.
An aged entry takes no more fragments once every fragment counted into it
has been returned or dropped. Until then a first beat of its flow hash and
identification still counts into it, because a datagram counted into it may
still be collecting in a slice, which stores the fragment with that
datagram. Such a datagram carries the aged entry's number, and its REENTRY
completes the aged entry. Once the aged entry is the oldest entry of its
flow it releases everything it holds with bit 62 set and leaves the flow,
but it keeps its number until it is complete, because a packet that carries
the number may still leave a slice and its REENTRY may still come. A REENTRY
for it is released at once with bit 62 set. Ageing therefore needs no bound
on the delay of a REENTRY.

Release order
~~~~~~~~~~~~~

Within one flow hash, descriptors are released in sequence order, with the
datagram of an entry standing at its opening number. You see the following.

.. list-table::
   :header-rows: 1

   * - descriptor
     - outcome
   * - PLAIN, some live entry of the flow has a lower opening number
     - held in the list of the youngest such entry
   * - PLAIN, no such entry
     - released at once
   * - REENTRY, its entry is the oldest live entry of its flow and holds no
       earlier REENTRY
     - released at once
   * - REENTRY, otherwise
     - held in its entry, behind the earlier REENTRY descriptors of that
       entry and ahead of its PLAIN descriptors
   * - REENTRY, its entry is not live, or has aged out
     - released at once with bit 62 set
   * - any descriptor to be held while the hold memory (64 descriptors) is
       full
     - released at once with bit 62 set

An entry drains once it is the oldest live entry of its flow: its held REENTRY
descriptors as they arrive, then, once the entry is complete, its held PLAIN
descriptors, one per cycle. While it drains, new PLAIN descriptors of the
flow join its tail. The order between different flows is free. When several
descriptors are ready in one cycle, a descriptor from the port goes first,
then held ones, except that a held descriptor that has waited a cycle takes
the last place of the release queue, and ``desc_ready`` is 0 meanwhile.

APB3
----

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1
     - APB3 control
   * - ``apb_paddr``
     - 12
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - 32
     - write and read data
   * - ``apb_pready``
     - 1
     - 0 while the access crosses to the core domain
   * - ``apb_pslverr``
     - 1
     - error: unmapped address, or core domain in reset

Every access crosses to ``core_clk`` by a four-phase request and acknowledge
and takes about eight ``apb_pclk`` cycles. An access while the core domain is
in reset completes with ``apb_pslverr`` 1, read data 0, and changes nothing.
An access that starts after ``core_rst_n`` rises completes normally. An access in the first cycle after
``apb_presetn`` rises waits until any handshake cut by the APB reset has
returned to idle, then completes normally; a write cut by an APB reset may or
may not have taken effect.

Registers
~~~~~~~~~

Writes to read-only registers are ignored without error. Bits that a register
does not name read 0, and writes to them are ignored. Counters are 32 bits,
wrap, and clear on a core reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x46524501
     - block identifier
   * - 0x004
     - ``TIMEOUT``
     - RW
     - 0x0100
     - bits 15:0, reassembly timeout in ticks of 256 cycles; 0 acts as 1
   * - 0x008
     - ``STATUS``
     - RO
     - 0x40
     - bits 6:0, free pending entries; bits 14:8, held descriptors
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x010
     - ``FRAGMENTS``
     - RO
     - 0
     - fragments accepted on ``frag_*``, counted at a fragment's first beat
   * - 0x014
     - ``DESCRIPTORS``
     - RO
     - 0
     - descriptors accepted on ``desc_*``, counted at acceptance
   * - 0x018
     - ``RELEASED``
     - RO
     - 0
     - descriptors released on ``rel_*``, counted at the transfer
   * - 0x01C
     - ``ORDER_BREAKS``
     - RO
     - 0
     - descriptors released with bit 62 set, counted at the transfer on
       ``rel_*``
   * - 0x020
     - ``AGED_OUT``
     - RO
     - 0
     - entries aged out after twice ``TIMEOUT``
   * - 0x024
     - ``EVICTIONS``
     - RO
     - 0
     - early expiries requested by the pending table
   * - 0x100 + 0x40 s
     - slice ``s`` registers
     -
     -
     - see below, for ``s`` from 0 to 7

.. list-table:: Slice registers (offset from 0x100 + 0x40 s)
   :header-rows: 1

   * - offset
     - name
     - access
     - description
   * - 0x00
     - ``ASSEMBLED``
     - RO
     - datagrams returned assembled, counted as the packet's last beat leaves
       the slice, a few cycles before ``dgram_*``
   * - 0x04
     - ``PIECES``
     - RO
     - unassembled pieces returned, counted as for ``ASSEMBLED``
   * - 0x08
     - ``BYPASSED``
     - RO
     - fragments bypassed, counted as for ``ASSEMBLED``
   * - 0x0C
     - ``DROPPED``
     - RO
     - fragments dropped
   * - 0x10
     - ``EXPIRED``
     - RO
     - contexts expired by timer or early expiry
   * - 0x14
     - ``BIST_CTRL``
     - RW
     - write 1 to bit 0 to start March C- on the slice's eight banks; reads
       0; a write while the test runs is ignored
   * - 0x18
     - ``BIST_STATUS``
     - RO
     - bit 0 busy, bit 1 done, bits 15:8 failing banks
   * - 0x1C
     - ``CONTEXTS``
     - RO
     - bits 3:0, contexts in use

Memory BIST destroys the slice's data. Start it only while no traffic flows;
while it runs the slice takes no beats, and ``frag_tready`` falls when a beat
is for that slice. Any other address reads 0 with ``apb_pslverr`` 1.

Scan
----

``scan_en``, ``test_mode``, ``scan_in[35:0]`` and ``scan_out[35:0]``. With
``test_mode`` 1 and ``scan_en`` 1, every flip-flop but the synchronizers
shifts on its clock. Chains 0 to 3 are the top's; chain 4 + 4 s + k is chain
k of slice s. Every chain inverts, because the scan flip-flop has only an
inverted output. In functional mode both are 0 and ``scan_out`` is 0: the
RTL ties it to 0, and the script that stitches the chains drives each
``scan_out`` from the end of its chain through an AND gate with ``scan_en``.

No logic reads ``test_mode``: ``scan_en`` alone switches the scan
flip-flops and the clock gates' test enables, and ``test_mode`` only reaches
the slices' ports. This is a weakness of the frozen RTL, found by sign-off's
structure check on the routed slice, and is listed there.

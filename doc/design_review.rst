Design review
=============

The plan of Pauillac-FRE was reviewed before design work started, against the
requirements alone. Each fault below was shown by working a concrete case
through the plan, and the plan was changed to fix it. No requirement was
relaxed. Rows DR-1 to DR-14 come from the review of the first plan, and rows
RC-1 to RC-6 from a second reading of the revised plan, which the
specification describes in its section *Hazards and their handling*.

Tests are runs of the testbench ``pauillac_fre_tb``, named by their plusargs
(``test=order``). The Murphi models run with ``make model``. A cover marked
"planned" does not exist yet. The bench results are those of the sign-off
bench run recorded in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A two-fragment datagram with a 520-byte tail completes while the tail
       streams in. With writes winning, the tail's four-bank writes blocked
       the five-bank reads of the egress for 16 cycles inside its granted
       slot.
     - high
     - Reads win, and each bank has a two-entry write queue. A read takes four
       new units and keeps the boundary unit. A slice asks for the egress
       only when every unit is written.
     - ``test=throughput``: a long fragment into every slice while it sends a
       2 KB datagram, and ``FIGURE egress_gbps``

   * - DR-2
     - A descriptor for each fragment and a REENTRY for each datagram come
       to 1.5 descriptors per cycle with minimum-size fragments, on a port
       that takes one.
     - high
     - Fragment descriptors removed. Entries are opened by first beats at the
       ingress, and order between the two inputs follows the sequence number
       under a stated parser rule.
     - ``test=throughput`` (minimum-size fragments with PLAIN traffic,
       ``FIGURE throughput_gbps``) and the protocol model

   * - DR-3
     - Flow F has datagram D1 pending, then PLAIN P2, then datagram D3, which
       completes first. REENTRY(D3), released on arrival, overtook P2.
     - high
     - A REENTRY whose flow has an older live entry waits in its own entry.
     - ``test=order`` case P1, and the protocol model's counterexample P1

   * - DR-4
     - An entry was freed when its list walk started. A new PLAIN of the flow
       found no entry and left ahead of the list's tail.
     - high
     - The entry stays live while it drains, and new PLAINs of its flow join
       its tail.
     - ``test=order`` case DR-4 (PLAINs join the tail of a draining entry),
       and the pipeline model

   * - DR-5
     - A core reset in mid-traffic left context and pending-table flops
       behind closed clock gates, so they missed the synchronous reset and
       stale contexts reused freed cells.
     - high
     - The synchronized reset is ORed into every gate enable at both levels.
       A core reset lasts at least 16 cycles.
     - ``test=reset_core`` on the RTL; gate simulation from all-ones starts
       (planned, with the first full sign-off run)

   * - DR-6
     - Fixed egress start slots. A bank conflict, or a gap in a bypassed
       fragment, left a slot empty, and the slice then collided with the next
       granted slice on the AND-OR bus.
     - high
     - Flow-controlled collection bus with a valid on every beat, and bank
       read data captured in the cycle after the read. Superseded in part by
       RC-5.
     - ``test=errors`` (bypassed fragments with ``frag_tvalid`` gaps) and
       ``test=throughput`` (every slice backed up behind a held
       ``dgram_tready``)

   * - DR-7
     - A duplicate fragment one cycle behind the completing fragment hit the
       completed context. No completion covered it, so its entry never freed
       and its flow was held for good.
     - high
     - Each dropped fragment is reported. Completions carry the fragments
       covered and packets returned, and an entry ages out at twice the
       timeout.
     - ``test=errors`` case DR-7 (duplicate one cycle behind the completing
       fragment) and the duplicate and overlap cases

   * - DR-8
     - With 64 datagrams pending and one between completion and REENTRY, a
       65th datagram found no entry and its later packets overtook it.
     - medium
     - The first beat of a new datagram waits for a free entry. REENTRY
       descriptors never wait behind fragments, so entries always free.
       Refined by RC-1.
     - ``test=order`` case DR-8 (65th datagram behind a full table), and
       the protocol model

   * - DR-9
     - An APB write during a core reset pulse took effect after the reset,
       though the APB side had already ended it with ``pslverr``.
     - medium
     - The APB side never abandons a handshake. The core side stays active in
       reset and answers with an error, touching nothing.
     - ``test=reset_core`` and ``test=reset_apb``, with accesses during and
       in the first cycle after each reset

   * - DR-10
     - A centre 32 um wide held 2,674 um2 of cells at 53%, but its port,
       launch, landing and pending-table flops alone took 2,877 um2.
     - high
     - Landing registers dropped, since the repeated bus reaches 300 um in
       about 530 ps. Centre widened to about 60 um and the outline to about
       856 by 171 um.
     - first synthesis area per level (recorded in runs/); placed
       utilization by the floorplan check

   * - DR-11
     - A 6 um SRAM access channel had to carry the 278 nets of two macros on
       291 vertical tracks of M3 and M5, before straps and hold buffers.
     - high
     - Access channels of 10 um, with 485 tracks.
     - global-route congestion map of the slice (planned, with the first
       routed run)

   * - DR-12
     - Four-bank writes and five-bank reads on eight single-port banks, with
       writes winning, let a draining slice send at most 0.88 words per
       cycle against the 0.9375 required.
     - high
     - As DR-1.
     - ``test=throughput``, ``FIGURE egress_gbps`` of at least 240

   * - DR-13
     - 778 north pins against 666 M5 tracks in a 32 um centre.
     - medium
     - Pins on M5 and M7 at every second track across the 60 um centre, 1,093
       slots.
     - pin placement check in the floorplan script

   * - DR-14
     - The latency table counted 14 cycles but named 15 registers, and the
       far slice's grant round trip did not fit behind the read stages.
     - medium
     - Landing registers dropped, and the skid FIFO passes beats through when
       empty. 13 cycles with the grant round trip overlapped.
     - ``test=latency``, ``FIGURE reentry_latency_cycles`` of at most 18

   * - RC-1
     - 64 incomplete datagrams take all pending entries, and the next first
       beat stops the fragment input until a timeout.
     - high
     - The oldest incomplete entry is expired early while fewer than eight
       entries are free. The ingress stops only while fewer than four are
       free.
     - ``test=order`` case DR-8 (early expiry frees entries behind a full
       table)

   * - RC-2
     - A PLAIN numbered before a fragment of its flow, but accepted after its
       first beat, is queued behind a datagram that came after it.
     - high
     - Entries store their opening number. A PLAIN joins the youngest entry of
       its flow with a lower opening number, modulo 2^16.
     - ``test=order`` case P3, and the protocol model's counterexample P3

   * - RC-3
     - A first beat waiting in the port skid register for a slice credit is
       invisible to the descriptor match, and a later PLAIN of its flow leaves
       first.
     - high
     - The lookup is made at a fixed delay after acceptance, independent of
       credits, and forwarded into the match stages.
     - ``test=order`` cases P4 and Q5, and the pipeline model

   * - RC-4
     - A second REENTRY held in a younger entry has no place in the order, and
       a REENTRY held until completion is never released.
     - high
     - An entry keeps its REENTRYs in arrival order and drains them once it is
       the oldest of its flow, ahead of its PLAINs.
     - ``test=order`` cases P5 and P6, and the protocol model

   * - RC-5
     - One-beat packets each cost the three-cycle grant round trip, so the
       egress falls to a third of a word per cycle.
     - high
     - Requests carry the packet length and grants are scheduled by length.
       The arbiter waits for the end only for a bypassed fragment of unknown
       length. Still open: one slice alone is granted at most once in five
       cycles, because it shows its next request only two cycles after a
       grant, so one-beat packets that all fall in one slice (the bypassed
       fragments of a single datagram) leave at a fifth of a word per cycle.
     - ``test=throughput`` (one-beat bypassed fragments over every slice,
       ``FIGURE egress_gbps``); the one-slice case has no test yet

   * - RC-6
     - After a core reset in mid-packet, the rest of a cut packet looks like a
       new one, and a REENTRY for a packet returned before the reset names a
       stale entry.
     - medium
     - Parser rule 3: cut packets are abandoned, ``frag_*`` restarts at a
       first beat, and no REENTRY is sent for a packet returned before the
       reset.
     - ``test=reset_core`` (the bench abandons cut packets as parser rule 3
       says)

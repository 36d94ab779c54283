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

Review of the floorplan after the first full pass
-------------------------------------------------

The specification's section *Floorplan after the first full pass* narrows
the slice, moves its two buses to M5 pins over the SRAM rows and gives the
top's buses routing bands over the slices. It was read twice against the
requirements and the whole plan. The first reading gave rows DR-15 to DR-19,
and the plan carries their fixes. The second worked the re-pinned slice of
run slice-pins-place-1, its abstract, and the placed top of run
top-pins-place-1 through the plan, and gave rows DR-20 to DR-27. Figures
taken from a placed database use placement parasitics and ideal clocks, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-15
     - With the egress ORed beside each slice, the link from the outer
       slices and the slice's own word cross each interior slice edge
       together, 692 nets on M6 against about 611 tracks over the south SRAM
       row (113%).
     - high
     - The south band takes the south row and the lowest 26 um of the logic
       band (about 1,001 tracks), or the word is collected inside the slices
       with a budget of its own.
     - Demand by band at each centre-facing edge
       (``scripts/slice_crossings.tcl`` on run top-pins-place-1). The top's
       global route with its use per band is planned (DR-23).

   * - DR-16
     - M5 pins over the SRAM rows lie inside the abstract's bloated M5
       obstruction, so the top finds no access point on them. Pins on the
       north and south edges would have only 0.81 um and 0.54 um of die
       beyond the slices.
     - high
     - The abstract opens its M5 obstruction around each top-layer pin, and
       the top's access is routed on one slice before the slices are
       rebuilt.
     - Run slice-pins-access-1 (no violation in R0 or MY), within the limits
       that DR-22 gives. The top's detailed route with no violation at a
       slice pin is planned.

   * - DR-17
     - With 15 um access channels the slice is 100.93 um wide and starts at
       46%, and at the strip's height no slice could reach 53%.
     - medium
     - Access channels of 10 um, a slice 90.936 um wide that starts at 53%,
       a centre of about 191 um, and the slice's die area as a locked goal.
     - Floorplan check of run slice-pins-place-1 (54.2% placed). The slice's
       global route with no overflow is planned (DR-21).

   * - DR-18
     - Holding each band below 70% of its tracks is no gate. The first pass
       put 968 nets on 1,570 M6 tracks (62%) and still overflowed, and
       FastRoute counted only part of M6's tracks over a slice.
     - medium
     - The router's own capacity over one slice is read, and the
       overflowing nets are located, before the slice is re-pinned.
     - The capacity figures in the run record *Slice pins over the SRAM
       rows*.

   * - DR-19
     - The top's cell ceiling goes from 36,000 to 144,000 while its own
       logic is 71,216 cells.
     - medium
     - Not accepted. The requirements give the counts as estimates, the
       function is unchanged, and the pending table's per-row state and
       compares are what the order cases of the first review called for.
       The smaller row stays the first measure if the centre's congestion,
       IR or idle power calls for fewer cells.
     - Sign-off's size check at each level.

   * - DR-20
     - The bus pins stand off the slice's M5 track grid. ``pins.tcl`` puts
       each column on a multiple of 0.048 um, and the slice's M5 tracks lie
       at 0.012 um plus multiples of 0.048 um. The router warns for all 715
       pins (DRT-0422, run slice-pins-place-1). For example ``ing_data[0]``
       is centred at x = 2.064 um, between the tracks at 2.052 and 2.100 um.
       Over a bank M5 is the slice's only layer, so the one wire that can
       reach a pin runs on the track 12 nm beside it and covers half of it.
       The joined shape is 0.036 um wide and not a rectangle, which breaks
       M5's on-grid and rectangle-only rules, and above 0.025 um of width M5
       asks for 0.072 um of spacing.
     - high
     - Place each column on a track of the slice (x = 0.012 + 0.048k um), so
       that each pin is the end of its own track.
     - Done: the columns stand on the slice's tracks (run slice-pins-2);
       the small top routed every pin of its abstract with no violation (run
       slice-pins-access-2). The slice's detailed route with no violation at
       a bus pin and no DRT-0422 warning is planned.

   * - DR-21
     - The slice's global route sends most bus nets over the banks on the
       layers that the SRAMs block. FastRoute on the placed slice of run
       slice-pins-place-1, with the slice's layers and derating, gives 461
       of the 699 routed bus nets guides on M2, M3 or M4 over a bank away
       from their pin (2,118 gcells). The pin of ``eg_data[163]`` is at
       (42.9, 18.2) um over bank 5. Its guide goes down an M3 column over
       bank 4 at x = 15.4 um and back east on M2 at y = 23.9 um across bank
       5, 112 um of guide where a straight M5 column of about 40 um is the
       only legal route. The bus nets' guides add up to 38,795 um against
       29,646 um of bounding box, and the repair after global routing times
       these lengths. With pin access run first, as the flow does, FastRoute
       also wraps the capacity of 119 gcells round to 65,530 (GRT-0114), so
       its M5 resources read 8,125,853 against 416,639 before derating, and
       none of its M5 congestion figures can be trusted.
     - high
     - Draw each bus pin as its whole M5 column, from the row's edge at the
       logic band to its slot, and open the abstract around that column. The
       slice's router then meets each pin at the band and routes nothing
       over a bank, and the top may reach the pin from any M6 track over the
       row. The slice's global route must then end with no overflow over the
       rows.
     - Fixed otherwise: the pins stand in a line along each edge of the
       logic band, 0.5 um from the row, and the top drops to them from its
       bus over the row on M7. The placed slice's global route then ends
       with no overflow on any layer (run slice-pins-2, against about 7,600
       gcells over capacity on the rows before). Its detailed route with no
       violation is planned.

   * - DR-22
     - The top's access is shown only for the test's pattern. Run
       slice-pins-access-1 joins each pin to a port on the die's north or
       south edge, so each net leaves by V5, about 0.1 um of M6 and then M7
       (61 um of M6 and 16,106 um of M7 in R0), around one slice, under the
       top's M6 straps but none of its M7 straps. In the strip the buses run
       along M6. Bit k of the ingress passes four slices on one track, and
       each outer slice's egress word must leave its slot's track before the
       inner slice's pin of the same bit, with a jog on M7 between the M7
       straps.
     - medium
     - Repeat the test in the strip's pattern, with two slices in a row in
       each orientation, the top's M6 and M7 straps, and ports at the
       centre-facing end, so that every net runs along M6 and an outer word
       crosses the inner slice's pins.
     - That test with no violation, then the top's detailed route with no
       violation at a slice pin (planned).

   * - DR-23
     - The top's global route of run top-pins-place-1 still overflows. CUGR
       leaves 8,496 nets over capacity and a wire overflow of 12,858, with
       its bottleneck (layer 3, gcell 530, 345) at the north edge of slice
       2, where 0.8 um of die lies beyond the slice. Run again on the same
       placement without pin access, it guides 75 nets through M3 to M5
       inside a slice (1,482 gcells), where the abstract allows nothing.
       For example ``u_egress.g_chain[0].west_link[249]``, bit 249 of slice
       0's word, has 113 gcells of M3 inside slice 1. The demand table
       counts only the centre-facing edges. Counted every micron across each
       slice, demand is highest at the outer edges. The north band carries
       508 nets (81% of 627 tracks) at slice 2's west edge and 497 at slice
       3's, and the south band 700 (70% of 1,001) at slice 2's west edge and
       537 at slice 3's. Part of each bus crosses a slice twice. Slice 2's
       egress word runs west to its OR stage in the outer channel and comes
       back east in the link, and at slice 2's west edge the ingress crosses
       on 508 nets for its 361 bits.
     - high
     - Build the ingress as a repeater chain with one repeater per bit in
       each channel, on the bit's own track, so that each segment serves the
       slice between two channels. Place each egress OR stage in the channel
       on the centre side of the slice whose word it takes, or collect the
       word inside the slice. Hold each band to 70% at every point across a
       slice, counted by ``scripts/slice_crossings.tcl`` as a profile.
     - The top's global route on the re-pinned views with no overflow, no
       guide below M6 inside a slice, and the band profile (planned).

   * - DR-24
     - On the placed top of run top-pins-place-1 at SS, 214 of the 2,760
       ingress pins that the slices read see their data later than the
       600 ps that the slice's constraints grant (61 in slice 0, 14 in
       slice 1, 35 in slice 6, 104 in slice 7). The latest is
       ``u_slice_7/ing_data[163]`` at 719.3 ps. One BUFx6f at the centre's
       east edge (``place28375``, x = 592.1 um) drives that bit of slices 5
       to 7 over 354 um of wire with no repeater in the three channels it
       crosses, with 413.4 ps of wire delay and a 1,240 ps slew at the pin.
       In all, 1,101 ingress pins are over the 320 ps slew limit, up to
       1,290 ps (``u_slice_7/ing_user[32]``). Nothing flags them. The
       slice's timing model gives its pins no slew limit, so the top's
       repair leaves these nets unbuffered, and the model's setup and hold
       are scalar, so input slew does not reach them. The top's timing shows
       +155 ps on this path, because the model asks for 95.7 ps of setup at
       that pin where the budget allows 400 ps, and sign-off does not judge
       whether the levels' budgets match. The egress of slice 7 reaches the
       centre register with 16 ps of its 600 ps left (543.7 ps from the pin
       plus 40.7 ps of setup), before routing and the 5% OCV.
     - high
     - Write the slice's timing model with the library's 320 ps slew limit
       on every signal pin, so that the top's repair sees these nets. Repeat
       the ingress in every channel (DR-23), at most one slice per hop. Add
       a flow check that reports the arrival at every slice bus pin against
       600 ps at SS, after placement and after the tree, and fails on a
       miss.
     - The slice's views carry the 320 ps limit on every signal input and
       a load limit on every output, and flat timing
       (``scripts/flat_timing.tcl`` in ``make signoff``) fails on any slice
       pin over its slew or load limit, seen to fail on a bad input; on the
       placed top of run top-sl2 no data input is over the limit (record
       *Slew and load at the slice pins*). The arrival check against 600 ps
       is not written; flat timing's setup check stands in for it.

   * - DR-25
     - The slice's constraints assume that its inputs change no earlier than
       100 ps after the clock. On the placed top of run top-pins-place-1 at
       FF, ideal clocks, the ingress of slice 3 arrives at 68.2 ps
       (``u_slice_3/ing_user[61]``). With the trees of run top-lean-grt-1,
       the path from ``u_ingress.ing_data[3]`` to slice 3 holds by 61.9 ps
       at SS and by 2.8 ps at FF, and a path out of slice 3 into
       ``u_egress.length_q[21]`` misses hold by 72.7 ps at FF (+29.3 ps at
       SS), before any repair. The tree stage balances the slices' trunk
       against the top's tree with the slow views alone.
     - medium
     - Repair hold at FF with the slices' fast views up to the slice pins,
       and report the top's registers against the slices' registers at SS
       and FF after the tree. Either the top holds the 100 ps at every slice
       pin, or the slice's minimum input delay is lowered after its own hold
       margin at FF has been measured.
     - That report after the top's tree (planned). Flat timing of the
       routed levels at FF.

   * - DR-26
     - The latency run measures 18 cycles (``FIGURE
       reentry_latency_cycles``), the bound itself, while the specification's
       Latency table counts 13 registers and promises 5 in hand. The plan
       keeps the bound only if every bus path closes within one cycle. With
       the ingress at 719 ps (DR-24), a register in a channel, the usual
       fix, would make it 19 cycles.
     - high
     - Correct the Latency table to the 18 registers of the RTL and state
       that no register may be added on the broadcast, collection or grant
       paths. DR-24 is then closed with repeaters and the budget split
       alone, and a register anywhere on the reentry path first needs a
       cycle taken out elsewhere.
     - The table of the specification's section *Latency*, corrected to
       the 18 registers of the RTL and stating the rule of the fix, and
       ``test=latency``, which measures ``FIGURE reentry_latency_cycles`` at
       18 on the RTL at ``4cb2fbd``. The figure does not depend on the
       slice, since no stage of the RTL depends on the distance.

   * - DR-27
     - ``pins.tcl`` places the slots against M6 straps 0.333 um above the
       slice's origin every 10.8 um, numbers typed in from the top's power
       grid (offset 0.513 um from the core's 0.54 um edge) and from the
       slice's 0.576 um height in the strip. They agree today (VSS from
       0.909 to 1.197 um and VDD from 1.293 to 1.581 um in the placed top),
       but a change to the top's grid, core edge or slice height would put
       pins under straps, and the floorplan check holds only each pin's
       layer and row.
     - low
     - Check on the placed top that each slice bus pin has an M6 track clear
       of the straps inside its window. With the pins of DR-21 this reduces
       to a check that each column crosses free tracks.
     - That check in the floorplan check, seen to fail with the strap offset
       moved (planned).

The second reading found no fault in the following. The top's M6 straps in
the placed top lie where ``pins.tcl`` expects them, and every slot keeps at
least three M6 tracks clear of them. At its sides each M5 opening is the pin
plus the layer's spacing, so no other net of the slice can stand in it. At
its ends the 0.05 um margin is 0.01 um more than M5's end-to-end spacing,
but over a bank the slice's only M5 wires are the bus columns, each of which
ends at its own pin. The platform's layer map writes M5 pin shapes (50/251)
and their labels (50/2) into the GDS. DRC and LVS have not yet seen a
top-layer pin, since no top has been routed on these views.

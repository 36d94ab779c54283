Model checking of the reentry ordering
======================================

The ordering rules of the reentry sequencer were model-checked in Murphi
(Rumur) before ``fre_seq`` was written. Two models are kept in ``model/``:

``protocol.m``
   The messages between the parser, the ingress lookup, the slice contexts,
   the egress, the parser's answers and the sequencer, and the ageing of an
   entry. Each step is one message taken in whole, in any order the rules
   allow. A message that the receiving state does not expect is an error.

``pipeline.m``
   ``fre_seq`` cycle by cycle: the two-stage fragment lookup, the three match
   stages with their forwarding, the count of a REENTRY in the cycle after
   the port takes it, the pending table, the hold memory with its one-cycle
   read latency, the list walk, completions in any cycle, and a full release
   queue in any cycle.

You run both with ``make model`` (or ``make -C model``), outside CI. Each run
prints its state count and time and fails on any error or after 300 s.
``make -C model counterexamples`` runs every model once with each rule below
removed, and fails if any of those runs finds no counterexample.

What is checked
---------------

.. list-table::
   :header-rows: 1

   * - property
     - how it is checked
   * - ownership
     - an entry is freed only with no fragment in a slice, no completion or
       returned packet in flight and no descriptor held, also after it has
       aged out; a slice never posts more fragments to an entry than were
       counted into it; at most one entry at a time takes the first beats of
       a datagram; a REENTRY must find its entry live with the same opening
       number; a first beat never counts into an entry that is complete at
       the ports (decision 13); every used slot of the hold memory is reached
       from exactly one list
   * - data
     - every descriptor is released exactly once; a second release, a
       REENTRY released for a free entry and an entry freed with held
       descriptors are errors
   * - order
     - per flow, every release without bit 62 has a higher key than the last
       one: a PLAIN stands at its sequence number, a REENTRY at its entry's
       opening number and then its arrival index; it is also an error to
       release a descriptor while a lower-numbered one of the flow is held
   * - deadlock
     - ``protocol``: from every reachable state a state with every
       descriptor released and every entry free can be reached (a Rumur
       liveness property). ``pipeline``: once the parser and the slices have
       nothing left to send and the pipeline is empty, some live entry can
       still drain or free (an invariant)

Sizes and results
-----------------

Both models use one flow, the smallest size at which datagrams and PLAIN
descriptors collide: two datagrams of two fragments each, two PLAIN
descriptors, two pending entries and two hold slots, so eight sequence
numbers at most.

In the protocol model a first beat travels from the lookup to its slice with
its entry number. The slice stores it in the context of its datagram, drops
it, or returns it alone as a bypassed packet. A context keeps the entry of
the fragment that opened it, and later fragments of the datagram are stored
in it whatever entry the lookup gave them. A context returns everything it
holds as one or two packets (assembled, pieces or timeout) and posts them to
its own entry, while a bypassed fragment posts to the entry it carries. A
fragment is dropped only against a context of its datagram that opened with
the fragment's entry. The context counts the drop and reports it with what it
returns, or, once it has returned and until its completion is applied, adds
it to that completion. A context that has returned stores nothing more until
then. A packet leaves, and its REENTRY can come, once its completion has
been applied. One entry may age out at any time while it is live. It then
drains with bit 62 once it is the oldest of its flow, leaves its flow, and
keeps its number until it is complete. The runs below use six threads.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``protocol``
     - 1,469,486
     - 5,090,050
     - 41 s
     - no error
   * - ``pipeline``
     - 1,127,822
     - 7,472,244
     - 44 s
     - no error

A two-flow run of ``protocol`` before it had ageing (three datagrams, three
PLAIN descriptors, three entries) passed 47 million states without an error,
but did not finish in seven minutes and was stopped, so independence of
flows is shown only by the rules, which never compare descriptors of
different flows.

With two entries and a reserve of one, a first beat is accepted only while an
entry is free. A beat therefore never counts into a live entry while both
entries are live, which a larger table allows. A run of ``protocol`` that
also accepts such a beat passed 6,926,018 states without an error in 268 s on
four threads, which is too close to the limit for ``make model``. Only the
run of P5 keeps this acceptance.

Assumed timing of ``fre_seq``
-----------------------------

The pipeline model assumes the stage timing below, with cycle ``a`` the cycle
in which a first beat is accepted at ``frag_tready``. Compare
``rtl/fre_seq.sv`` against it.

.. list-table::
   :header-rows: 1

   * - cycle
     - fragment lookup
     - descriptor
   * - a
     - first beat accepted into the port register
     - a PLAIN numbered after the fragment is not yet presented
   * - a+1
     - compare: match on flow hash and identification against the table
       (``fl_valid``)
     - earliest cycle at the ``desc_*`` pins (parser rule 1)
   * - a+2
     - allocate: count into the matched entry or open the lowest free one;
       table written at the end of the cycle (``FL_LATENCY`` = 2)
     - match stage 1: flow compare against the table, from the port register
   * - a+3
     - entry visible in the table
     - match stage 2
   * - a+4
     -
     - match stage 3: release at once, or write the hold memory and link
       the slot

The entry opened in cycle a+2 is not seen by the table read of match stage
1 in that cycle, so it is forwarded into the registers of match stages 1
and 2 and into a held match stage 3, and into the compare stage of a first
beat that follows one cycle behind. Frees are forwarded the same way.

A REENTRY taken at the pins in cycle c counts into its entry in cycle c+1,
and the table is written at the end of that cycle, whether the REENTRY then
waits in the port register or not. The allocate stage of a first beat taken
in cycle c comes in c+2 and finds the entry complete, and that of a first
beat taken in c-1 comes in c+1 and still counts into it. From c+2 until the
cycle after the REENTRY leaves match stage 3, its entry drains no PLAIN
descriptor and is not freed (decision 10).

In the RTL, ``fre_seq`` has an input register of its own on the descriptor
path, so a PLAIN presented at the pins in cycle a+1 reaches match stage 1 in
a+3, and a descriptor leaves four cycles after it is accepted. Being matched
later is the same as being presented later, which the protocol model allows,
and the opening of a+2 is then read from the table instead of forwarded. The
RTL also reserves a release-queue place for each descriptor in the match
stages and lowers ``desc_ready`` in place of stalling the pipeline (decision
8), and its list walk never keeps read data (decision 6), because the release
queue takes two writes per cycle, the match stage first. The unit regression
of ``fre_seq`` and the bench's cases P1 to P8, Q5, Q7 and Q8 were run on the
RTL as it stands.

Counting the reserve
~~~~~~~~~~~~~~~~~~~~

``fl_room`` is a register computed from the free count at the start of the
cycle before acceptance. A beat accepted at the end of cycle ``c`` opens its
entry at the end of ``c + 2``. Three earlier beats can still take an entry
after the count was sampled (those accepted at the end of ``c - 3``,
``c - 2`` and ``c - 1``), so the beat needs four free entries. This is the
reserve of four in the interface. The model uses the exact condition (free
entries more than the beats still in the lookup) and asserts that every
lookup finds an entry.

Decisions
---------

The models needed these choices. Decisions 1 to 3, 12 and 13 close gaps in
the contract and must go into the interface and unit descriptions.

1. **Parser rule for REENTRY descriptors.** A REENTRY may pass only a PLAIN
   descriptor that rule 1 still holds back. Otherwise a PLAIN numbered
   before a datagram's first fragment, but presented late, is released after
   that datagram's REENTRY (counterexample P7). The rule cannot deadlock: a
   REENTRY that must wait answers a fragment numbered above the PLAIN, and
   that fragment was accepted after every fragment the PLAIN waits for.
2. **A first beat counts only into an entry that is not complete.** If the
   entry of its datagram is complete (draining or waiting to become the
   oldest), the beat opens a new entry with its own opening number. A
   complete entry may already have released PLAIN descriptors numbered
   before the fragment (counterexample P8). Two live entries can then have
   the same flow hash and identification, and the lookup matches only the
   one that is not complete.
3. **Completeness is taken from the start of the cycle.** The allocate stage
   and the list walk both use the complete flag as registered at the start
   of the cycle. A walk that saw an entry complete in the cycle in which a
   REENTRY counts into it would drain a PLAIN descriptor before the hold of
   decision 10 starts, ahead of that REENTRY (counterexample Q8). An
   allocate stage that saw it would open a new entry for a first beat that
   came before the REENTRY.
4. Each entry keeps two lists in the hold memory, REENTRY descriptors in
   arrival order and PLAIN descriptors in sequence order, with head and tail
   pointers per list in flip-flops and the next pointers in flip-flops
   beside the 64x64 SRAM, which holds only the descriptors. The walk drains
   the REENTRY list whenever the entry is the oldest of its flow, and the
   PLAIN list only when the entry is also complete.
5. When the walk unlinks the last slot of a list in the cycle in which match
   stage 3 appends to that list, the appended descriptor must still be
   reached (counterexample Q7). The model links the append to the new head.
   The RTL moves a list's head one cycle after the pop, from the next pointer
   of the slot just popped, so it links the append behind the popped slot
   and the head reaches it a cycle later. Both give the same order at the
   ports, and the bench's case Q7 covers the RTL.
6. The walk never reads a slot that is written in the same cycle. It reads
   one head per cycle and releases the data in the next cycle, unless a
   descriptor from match stage 3 takes the release queue in that cycle, in
   which case the walk keeps the data and issues no new read.
7. An entry frees in a cycle in which it is the oldest of its flow, complete
   at the start of the cycle, both lists are empty, and no append or count
   is made to it.
8. The whole descriptor pipeline stalls while the release queue is full,
   and ``desc_ready`` is 0. The lookup, completions and the count of a
   REENTRY that the port has taken go on, and their updates are forwarded
   into the stalled stages.
9. **A REENTRY counts into its entry when the port takes it**, not when it
   is matched, because *Interface* defines completeness by the REENTRY
   descriptors that have arrived. Counted at the match, a REENTRY that waits
   behind a full release queue leaves its entry incomplete, and a new
   datagram of the same flow hash and identification is counted into it
   (counterexamples P9 and Q9).
10. An entry whose REENTRY has been counted but not yet matched drains no
    PLAIN descriptor and does not free. Otherwise the entry, complete by
    the count, frees while its REENTRY is still on its way, and the REENTRY
    is then released for a free entry (P10, Q10).
11. **An aged entry keeps its number until it is complete.** Once it is the
    oldest of its flow and has drained, it retires: it leaves its flow, so
    its successor is promoted, and takes no descriptor of its flow and no
    first beat beyond those of decision 12. Completions and REENTRY
    descriptors still count into it, and a REENTRY that names it is released
    at once with bit 62. Freed once drained, the entry can open again while a
    packet that carries its number is still in a slice or its REENTRY still
    to come (P11). Ageing therefore needs no bound on the delay of a REENTRY.
12. **An aged entry takes first beats while its fragments are uncovered.**
    A first beat counts into a live entry of its flow hash and identification
    that is not complete and either has not aged, or has aged with fragments
    counted into it that applied completions do not yet cover. A slice
    stores the fragment in its datagram's context and posts it with the rest
    of the context to the entry that opened the context. If the aged entry
    refused the fragment, the table would count it into a new entry, the aged
    entry would get one fragment more than it counted, and neither entry
    would complete (P12).
13. **A packet leaves only once its completion is applied, and a drop is
    reported with its context's packets.** The egress holds the first beat
    of a packet while a packet completion of its slice is on its way to the
    table, so the lookup sees the entry complete by the time the packet's
    REENTRY can be taken. Without the hold, a first beat taken with or after
    the REENTRY is counted into the entry that the REENTRY completed (P13).
    A fragment dropped against a context is counted in the context and
    carried on the last beat of its last packet, and the top applies the
    count ahead of the completion grant, so it reaches the table before that
    packet's REENTRY can be taken. A fragment that its context can't report
    to its own entry is bypassed. The check of completeness at the ports
    therefore counts a packet as soon as it has left and a drop as soon as
    the slice makes it, and a REENTRY that completes its entry at the ports
    must find no drop of that entry on its way to the table. With drops
    reported by completions of their own, which a slice can post behind its
    packet's, the check fails in nine steps (P14).

Counterexamples
---------------

Each counterexample below comes from a run with one rule removed (``WEAKEN``
in the model). Sequence numbers are given as ``#n``. All descriptors and
datagrams are of one flow hash. Every case must pass on the RTL as a bench
test, with the outcome given last.

Protocol model
~~~~~~~~~~~~~~

P1. REENTRY released on arrival overtakes a held PLAIN (DR-3).
   1. First beat of datagram D0 #1 accepted, entry E0 opens at #1.
   2. PLAIN #2 arrives and is held in the list of E0.
   3. First beat of D1 #3 accepted, entry E1 opens at #3.
   4. The slice returns that fragment alone. Once its completion is applied,
      its REENTRY arrives while E0 is still waiting for the fragment of D0.

   Without the rule, the REENTRY of D1 is released ahead of PLAIN #2. The
   correct release order is D0's packets, PLAIN #2, then D1.

P2. Entry freed at the start of its list walk (DR-4).
   1. First beat of D0 #1 accepted, E0 opens. PLAIN #2 and PLAIN #3 are
      numbered.
   2. PLAIN #2 arrives and is held in E0. The slice returns the fragment as
      a bypassed packet and its REENTRY arrives, so E0 is complete with
      PLAIN #2 in its list.
   3. E0 is freed as its walk starts, and PLAIN #3 then arrives.

   Without the rule, PLAIN #3 finds no live entry and is released ahead of
   PLAIN #2. Correct: #2 then #3.

P3. PLAIN numbered before a fragment but accepted after it (opening number).
   1. PLAIN #1 is numbered, then the first beat of D0 #2.
   2. The first beat is accepted and E0 opens at #2 before PLAIN #1 is
      matched (``desc_ready`` low, or PLAIN presented late).
   3. D0 is returned and its REENTRY arrives.

   Without the opening-number compare, PLAIN #1 is held behind E0 and D0 is
   released first. Correct: PLAIN #1 is released at once, then D0.

P4. Lookup made later than at its fixed delay.
   1. First beat of D0 #1 accepted, but its lookup is delayed.
   2. PLAIN #2 is presented (rule 1 is met) and matched before the lookup,
      finds no entry and is released.
   3. The lookup opens E0 at #1, D0 is returned and its REENTRY released.

   Correct: D0, then PLAIN #2.

P5. REENTRY descriptors of one entry out of arrival order.
   1. D0 #1 opens E0 and D1 #2 opens E1. The first beat of D1 #3 is accepted
      while no entry is free and counted into E1, which this run allows.
   2. The slice returns both fragments of D1 as packets, and their
      completion is applied.
   3. The first REENTRY of E1 arrives while E0 is live and is held in E1.
      The port takes the second.
   4. E0 ages out and retires, so E1 is the oldest.

   Without the arrival-order rule, the second REENTRY is released at once,
   ahead of the first that E1 still holds. Correct: the first, then the
   second.

P6. Held REENTRY descriptors drained only on arrival.
   A REENTRY held in an entry that is not the oldest is never released once
   the older entry frees, and the entry never frees (the liveness property
   fails after 22 steps). Correct: the held REENTRY is released as soon as
   its entry becomes the oldest.

P7. REENTRY presented ahead of a presentable PLAIN (decision 1).
   1. PLAIN #1 is numbered, then the first beat of D0 #2, which is accepted
      and opens E0 at #2.
   2. D0 is returned, and its REENTRY is presented and released before the
      parser presents PLAIN #1.
   3. PLAIN #1 is then released.

   This breaks order with every rule of the block in place, so the parser
   must not do it. A bench must present PLAIN #1 first.

P8. First beat counted into a complete entry (decision 2).
   1. First beat of D0 #1 opens E0. PLAIN #2 is numbered, then the second
      first beat of D0 #3.
   2. PLAIN #2 arrives and is held in E0. The slice returns fragment #1 as a
      bypassed packet and its REENTRY arrives, so E0 is complete, drains
      PLAIN #2 and is about to free.
   3. The first beat of #3 is accepted and counted into E0. It returns as a
      piece and its REENTRY stands at #1, behind PLAIN #2 already released.

   Correct: #3 opens a new entry at #3, and its REENTRY follows PLAIN #2.

P9. REENTRY counted only when it is matched (decision 9).
   1. First beat of D0 #1 opens E0, and the second first beat of D0 #2 is
      numbered.
   2. The slice returns #1, its completion is applied, and the port takes
      its REENTRY, which waits to be matched.
   3. The first beat of #2 is accepted and counted into E0, because E0 does
      not yet count the REENTRY.

   Correct: E0 is complete once the port has taken the REENTRY, and #2 opens
   a new entry at #2. The bench repeats this with the REENTRY held in the port
   register behind a full release queue (run ``sequencer``).

P10. Entry freed while its REENTRY waits to be matched (decision 10).
   1. First beat of D0 #1 opens E0, and the slice returns it.
   2. The port takes the REENTRY, which counts into E0, so E0 is complete.
   3. E0 frees before the REENTRY is matched, and the REENTRY then finds its
      entry free.

   Correct: E0 stays live until the REENTRY has been matched and released
   (run ``sequencer``, with a PLAIN held in E0).

P11. Aged entry freed once drained (decision 11).
   1. First beat of D0 #1 opens E0.
   2. E0 ages out and, with nothing held, frees at once, while the fragment
      is still in its slice.

   Correct: E0 retires and keeps its number until the slice's packet and its
   REENTRY have come back (run ``sequencer``).

P12. Aged entry refuses a late fragment of its datagram (decision 12).
   1. First beat of D0 #1 opens E0, and the slice stores it in a new context
      of D0, which carries E0.
   2. E0 ages out.
   3. The first beat of D0 #2 is accepted and, since E0 has aged, opens E1.
   4. The slice stores #2 in the context of D0, which returns both
      fragments to E0.

   E0 then covers two fragments but counted one, and E1 never sees its
   fragment, so neither entry completes. Correct: #2 counts into E0, which
   still has #1 uncovered, and every entry is free once the REENTRY of the
   packet has been taken (run ``sequencer``, parts S8.0 to S8.2).

P13. Packet returned before its completion is applied (decision 13).
   1. First beat of D0 #1 opens E0, and the second first beat of D0 #2 is
      numbered.
   2. The slice returns #1 as a bypassed packet, which leaves while its
      completion is still on its way to the table. The port takes its
      REENTRY.
   3. The first beat of #2 is accepted. The table does not yet see E0
      complete and counts #2 into it.

   Correct: the egress holds the packet until its completion is applied, so
   E0 is complete when its REENTRY is taken and #2 opens a new entry at #2
   (run ``sequencer``, part S12: three pieces of every slice, each with a
   drop count, leave on one tick while ``dgram_tready`` falls in one cycle
   of every three or four, so that first beats reach the port register
   from the skid buffer while their completions wait behind the drop
   reports).

P14. Drop reported behind its context's packet (decision 13).
   1. The first beats of D0 #1 and #2 are accepted and counted into E0.
   2. The slice stores #1 in a new context and drops #2 against it, but
      keeps the drop in a queue of its own.
   3. The context returns #1 as one packet, whose completion is applied, and
      the port takes its REENTRY. E0 is complete at the ports, while the
      table still waits for the drop.

   Correct: the context counts the drop and reports it with its packet, so
   E0 is complete in the table when the REENTRY is taken (run
   ``sequencer``, part S10, and the slice's own bench).

Pipeline model
~~~~~~~~~~~~~~

The pipeline model removes the same rules at cycle level, plus two of its
own (Q7 and Q8). Q1 to Q4 repeat P1 to P4, and Q9 and Q10 repeat P9 and
P10, with cycle timing. The pipeline model has no ageing and no slice
contexts, and returns a packet together with its completion, so P11 to P14
have no pipeline case. Its completion of fragments without a packet stands
for the drop count that a last beat carries, which ``fre_seq`` applies in
the same apply stage. The rule of P5 gives no counterexample at this size:
the walk drains a held REENTRY within two cycles of its entry becoming the
oldest, and a second REENTRY of the same entry needs a further first beat,
which waits for a free entry. P5 is therefore left to the protocol model.
Their traces are in ``build/model`` after ``make -C model counterexamples``,
which searches with one thread to get the shortest trace and took 11
minutes for all variants of both models. The run of P6 explores the whole
protocol model on that one thread, in about 90 s.

.. list-table::
   :header-rows: 1

   * - case
     - rule removed
     - protocol steps
     - pipeline cycles
     - check that fails
   * - P1, Q1
     - REENTRY waits while an older entry of its flow is live
     - 11
     - 12
     - release ahead of a held lower number
   * - P2, Q2
     - entry stays live until its list is empty
     - 13
     - 9
     - release ahead of a held lower number
   * - P3, Q3
     - opening-number compare
     - 9
     - 10
     - release ahead of a held lower number
   * - P4, Q4
     - lookup at a fixed delay after acceptance
     - 10
     - 13
     - sequence order
   * - Q5
     - forwarding of openings into the match stages
     -
     - 15
     - release ahead of a held lower number
   * - P5
     - REENTRY behind held REENTRY descriptors of its entry
     - 16
     - none
     - sequence order
   * - P6
     - held REENTRY descriptors drain when the entry is the oldest
     - 22
     -
     - liveness
   * - P7
     - parser rule of decision 1
     - 9
     -
     - sequence order
   * - P8
     - first beat counts only into an incomplete entry
     - 16
     -
     - sequence order
   * - Q7
     - append in the cycle of the last read links to the new head
     -
     - 9
     - slot ownership (descriptor lost)
   * - Q8
     - completeness from the start of the cycle
     -
     - 10
     - sequence order
   * - P9, Q9
     - REENTRY counted when the port takes it
     - 7
     - 9
     - first beat counted into an entry with every REENTRY taken
   * - P10, Q10
     - no PLAIN drain or free while a counted REENTRY waits to be matched
     - 6
     - 9
     - entry freed before its REENTRY left
   * - P11
     - aged entry keeps its number until complete
     - 4
     -
     - entry freed with a fragment in a slice
   * - P12
     - aged entry takes first beats while its fragments are uncovered
     - 8
     -
     - more fragments posted than counted
   * - P13
     - packet leaves once its completion is applied
     - 6
     -
     - first beat counted into an entry complete at the ports
   * - P14
     - drop reported with its context's packets
     - 9
     -
     - REENTRY completes its entry at the ports while a drop is on its way

Three pipeline cases give bench timing that the protocol cases do not:

Q5. Entry opening not forwarded into match stage 1.
   1. The first beats of D0 #1 and #2 are accepted, and E0 opens at #1.
   2. Cycle a: the first beat of D1 #3 is accepted.
   3. Cycle a+1: PLAIN #4 is at the ``desc_*`` pins and is accepted.
   4. Cycle a+2: match stage 1 reads the table, which does not yet hold E1.
      The allocate stage opens E1 at #3 at the end of this cycle.
   5. Without forwarding, PLAIN #4 is held in E0 in cycle a+4, the youngest
      entry that it saw.
   6. D1 returns as one packet, and its REENTRY is held in E1 behind E0.
      Both fragments of D0 are dropped, E0 completes and releases PLAIN #4
      ahead of D1.

   Correct: PLAIN #4 is held in E1 and leaves after the REENTRY of D1. The
   bench must present the PLAIN in exactly the cycle after the handshake of
   the first beat.

Q7. Append in the cycle of the last read.
   1. First beat of D0 #1 opens E0. PLAIN #2 and PLAIN #3 are presented in
      consecutive cycles, and #2 is held in E0.
   2. The slice drops the fragment, so E0 is complete, and the walk reads
      #2 in the cycle in which #3 is in match stage 3.
   3. In the next cycle the walk releases #2 and unlinks it while match
      stage 3 appends #3 behind it.

   Without the forwarding, the head of E0 takes the old next pointer of #2
   (none), and #3 is lost in a slot that no list reaches. Correct: #3 becomes
   the head and is released after #2. This is the bench test of
   back-to-back PLAIN descriptors during a drain.

Q8. Completeness read in the cycle of the count.
   1. First beat of D0 #1 opens E0, and PLAIN #2 is held in E0.
   2. The slice returns D0 as one packet. Cycle c: the port takes its
      REENTRY.
   3. Cycle c+1: the REENTRY counts into E0. With same-cycle completeness
      the walk sees E0 complete in this cycle, before the REENTRY holds back
      the PLAIN list of E0, and reads PLAIN #2, which leaves ahead of the
      REENTRY.

   Correct: the walk reads completeness as it stood at the start of the
   cycle, so E0 can drain from c+2 on, when its PLAIN list waits for the
   REENTRY to leave match stage 3. In the RTL the count reaches the table
   through a register, so the walk reads it only in c+2 (bench: case Q8 of
   run ``order``, and the held PLAIN case of run ``sequencer``).

What the models leave out
-------------------------

- The time at which an entry ages, and early expiry. The protocol model lets
  one entry of a run age at any moment while it is live, and a slice may
  return what it holds at any time, which covers the effect of a timeout on
  the slice side. An aged entry keeps its number until it is complete, so it
  is never reopened while a packet that carries its number is in a slice or
  a REENTRY for its datagram is on its way, however late. The pipeline
  model has no ageing, so the cycles in which an aged entry retires and the
  hold on retiring while its REENTRY is matched are covered by the bench
  alone (run ``sequencer``).
- Sequence-number wrap. Numbers are small integers, not serial numbers
  modulo 2^16.
- More than one flow in the pipeline model, and more than one flow in a run
  of the protocol model that finishes (see above).
- Several completions in one cycle, and the order of one slice's
  completions. The pipeline model takes at most one completion per cycle.
  The protocol model applies everything posted to an entry in one step. In
  both models a packet leaves only once its completion is applied. The
  egress does this with one flag per slice, set while a packet completion of
  that slice is on its way to the table, and the flag is not modelled, nor
  is the cycle in which the top applies a last beat's drop count.
- The time between a completion's apply and the free of its context. In the
  protocol model a context that has returned frees when its completion is
  applied. In the design it stays until its last beat is loaded, so a
  fragment whose lookup found the entry aged and covered can still meet it,
  and the slice bypasses it because its entry is not the context's. The
  slice's own bench (case D3) and the reference model of the top's bench
  cover that case.
- Datagrams that share flow hash and identification but differ in key. The
  model's datagram is the table's key, and a slice holds at most one context
  for it at a time.
- A first beat that counts into a live entry while no entry is free, except
  in the run of P5 (see `Sizes and results`_).
- Hold memory full. With two slots, the flagged release is reached in the
  protocol model, but no case checks the ``ORDER_BREAKS`` count.
- Core reset.
- The pipeline model proves deadlock freedom only through the invariant
  above, not through a liveness property, because Rumur's liveness proof
  did not finish within five minutes at this size.

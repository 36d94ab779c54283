Completions ahead of the REENTRY, and aged entries shared with a collecting datagram
====================================================================================

Two faults of the pending table were left by the repairs of *Reset edges,
egress slots and the pending entries*. Both were seen at the block's ports
with legal input. A third, of the same cause as the first, was found by
reasoning while the protocol model was extended, and shown in the bench
before it was mended. All three are mended in the top's own units. The
slice's RTL did not change.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit)
   * - a first beat taken with, or after, the REENTRY of a packet was counted
       into the entry that the REENTRY completed, and the held PLAIN of the
       flow left after the new datagram's REENTRY, without bit 62
     - a slice posts a packet's completion as it asks for its slot, and the
       completion passes a capture stage, a buffer, a round-robin grant of
       one a cycle over the eight slices and an apply stage; behind seven
       others it reached the table after the packet had left and its
       REENTRY had been taken
     - ``fre_seq`` flags each slice with a packet completion on its way
       (``cmp_pending``), and ``fre_egress`` holds a packet's first beat in
       its port register while the flag of its slice, taken at the centre
       register, stands (``9d34514``, ``a916f4f``, ``918485d``)
   * - the same, for the second of two packets of one slice
     - the flag was set from the pins and cleared by the apply of any
       packet completion of the slice, so the first packet's apply cleared
       it while the second's completion still waited in the buffer
     - the flag is the OR of a register of the pins and the capture,
       buffer and apply stages, each holding a completion with a nonzero
       packet count (``8c891fb``)
   * - an aged entry shared with a datagram that still collected never
       freed, nor did the entry that the datagram's late fragment opened;
       with sixteen such flows in two rounds the table ran out of entries
     - the aged entry took no more fragments, so the late fragment opened a
       new entry, while the slice stored it in the datagram's context and
       posted it to the aged entry with the rest of the context
     - an aged entry still takes a first beat while fragments counted into
       it are not returned (``frags_pending``); the datagram carries the
       aged entry's number and its REENTRY completes that entry
       (``9d34514``)

The slice number of each beat first rode the collection chain in three more
bits. The chain's links for those bits were then driven by no OR gate, and
the placement of the chain's stages stopped (``FLW-0782``, first placement
of run top3). The slice now follows each slot through the slot pipeline. In
a scratch copy that compared it with the slice whose ``eg_valid`` was set,
it matched on all 13,190 beats of seven bench runs. The first-beat flag,
taken from the collection, made synthesis buffer the chain's last valid link
(``FLW-0782`` again, second placement), so it follows the centre register.

Tests
-----

Run ``sequencer`` has three new parts, each failing on the RTL before its
mend:

.. code-block:: text

   S7 (before 9d34514): BENCH FAIL cycle 16703: assembled datagram of S7.2 n3/0 carries entry 3, which a live entry of flow 2ebfc6a4 held when the packet's entry opened
   S8 (before 9d34514): BENCH FAIL S8.0: STATUS shows 62 free entries and 0 held descriptors with nothing in flight
   S9 (sequencer of 918485d): BENCH FAIL cycle 17987: assembled datagram of S9.4 n/0 carries entry 8, which a live entry of flow bed4fc95 held when the packet's entry opened

S7 follows the faults' input for slices k = 2 and 7: a bypassed packet sets
the egress's round robin to slice k, eight one-fragment-short datagrams
open one per slice with a PLAIN each, a duplicate in slice k+1 moves the
completion grant past it, and at the expiry tick each piece's REENTRY is
taken with a first beat of its flow hash and identification. S8 runs one
flow and then two rounds of sixteen at ``TIMEOUT`` 8 (on the RTL before the
mend the first round of sixteen ends with 32 free entries). S9 sends two
one-beat packets of one slice while the seven others post drops. The
reference model lets an aged entry take a first beat while one of its
fragments may still be collecting.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench, 12 runs, on ``8c891fb`` with the new parts
     - pass; latency 18 cycles, 256.0 Gb/s in, 253.5 Gb/s out over the
       drain (256.0 before the hold)
   * - ``signoff run --only lock,design,bench,coverage,mutants`` on
       ``bdeaa5d`` (the RTL of ``8c891fb`` and the new parts)
     - pass; bench 16 of 16; 99.94% lines, 99.71% branches; 28 of 30 and
       19 of 20 mutants caught (survivors 18, 21 and control 101, the same
       as on the RTL before these mends)
   * - ``make model``
     - protocol 2,926,403 states in 94 s, pipeline 1,127,822 states in
       85 s, no error; new counterexamples P12 (8 steps) and P13 (6 steps)
   * - four-state, on ``9d34514``
     - pass, 835 core edges and 83 APB edges

The protocol model now keeps a slice context per datagram, which posts to
the entry it opened with, and lets a packet leave only once its completion
is applied (*Model checking of the reentry ordering*, decisions 12 and 13).

Weaknesses found
----------------

- A fragment dropped as a duplicate while its datagram is read out can be
  reported after the datagram's packet completion, because a slice posts
  the packet's completion ahead of its queued drops. A first beat taken in
  that window after the last REENTRY still counts into the entry (stated
  in *Interface*, *Pending entries*; the hold covers packet completions
  only, and a change would be in the slice). Part S10 of run ``sequencer``
  shows it. It is repaired in *Drops behind the REENTRY*, below.
- Run ``order`` failed on seeds 6, 8, 17, 19 and 26 (of 1 to 30) with
  "fragment C5/1 needs a context while one may be freeing", on this RTL and
  on the RTL before the mends. The design's behaviour was legal in each: the
  credit case P4 drew a slice in which an earlier case's unassembled context
  was still busy, so its sixth datagram was bypassed and its second fragment
  arrived while the other five contexts were freeing, where the model can't
  tell whether the slice stores it. P4 now moves on to a slice whose
  contexts are all free in the model (``6f622ec``) and checks, before the
  second fragments, that the model stored all six first fragments in that
  slice (``bef95d6``). With the selection taken out, seed 6 stops at that
  check ("first fragment C5/0 was not stored in a context of slice 4, the
  model decided bypassed (no free context)"). All 30 seeds of ``order``,
  and seeds 1 to 30 of ten more runs (300 runs), pass on ``6f622ec``.
- Sign-off runs each bench run at the default seed of its name, so a miss
  on another seed shows only in a sweep by hand, as above. The bench reads
  its seed from ``+seed=N``.
- The directed cases of ``order`` run on the same cycles for every seed and
  inherit the contexts that earlier cases leave busy (an unassembled
  context keeps its slice until its timer expires at ``TIMEOUT`` 16).
  Seeds vary only hashes, slices and sizes there.
- The model's ``busy_contexts`` query frees the contexts that it finds
  free, so it changes the model's state. The bench calls it only at the
  current cycle, where that is harmless.
- The hold can delay a first beat for another packet of the same slice
  whose completion joined the flag, since the flag is per slice. The egress
  over the drain of run ``throughput`` fell from 256.0 to 253.5 Gb/s.

Surviving mutants
-----------------

The three mutants that survive every run were applied by hand to copies of
the RTL at ``bdeaa5d`` and the twelve bench runs repeated. Every run passed
on every copy, and a trace of every port output in every core cycle matched
the unchanged RTL's in all runs.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no bench run sees it
   * - 18, slice 0's root gate enable stuck at 1
     - slice 0's root clock runs in every cycle (8,118 rising edges in the
       ``idle`` run, 41 on the RTL)
     - only clock activity changes, which no port shows; a check of the
       root clock in ``idle`` caught it, but sign-off's design check fails a
       bench that reaches inside the design, so the check is not in the
       bench. The idle power ratio on the final netlists covers the
       behaviour.
   * - 21, the hold memory's write clock inverted
     - each write lands half a cycle early
     - equivalent: the write enable, address and data come from rising-edge
       flops, and the registered read never takes the slot written in the
       same cycle (a popped list's head, its successor or the free list's
       head, which are disjoint; 107 cycles with an append and a pop
       together in the runs, none on one slot)
   * - control 101, no reset of ``u_store.s4_op_q`` in slice 3
     - the register starts unknown
     - equivalent: it is read only as ``s4_valid_q & !s4_op_q``, and
       ``s4_valid_q`` keeps its reset and rises at the edge that loads
       ``s4_op_q``

Sign-off's own proof that a mutant changes no output did not finish on
these, so they stay counted as survivors; both draws pass their bars.

Layout
------

Run top3 builds the top of ``8c891fb``, with these repairs and those of
*Reset edges, egress slots and the pending entries*, by the committed flow
on the final views of slice-r3 (8 threads). Its first two placements
stopped at the egress OR-stage check (above).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - +0.55 ps after placement repair
   * - tree, before repair
     - -269.0 ps, 888 failing endpoints (top-h3: -268.8 ps, 606)
   * - tree's setup repair
     - +0.36 ps after 475 iterations in 7,185 s; it stood at -26.6 to
       -24.5 ps from iteration 160 to about 300 on sequencer paths
       (``plain_held``, ``next_q`` of the hold list, ``match2_next_lower``)
   * - hold rounds
     - 4,240 endpoints under 10 ps at FF to none in five rounds, 6,310
       cells; setup -0.21 ps (TNS -0.28 ps), hold +8.60 ps
   * - global route (CUGR, no repair)
     - 16,015 nets over capacity, wire overflow 2,226, 14 minutes
   * - detailed route
     - stopped in its first iteration, at 40% with 4,921 violations after
       35 minutes and 33.9 GB on 8 threads, to end the session (top-r5 on the
       RTL before the repairs finished in six iterations, 1 h 31 min)

The global-route stage no longer runs the top's repair after global
routing. Each of its steps had stood in FastRoute's incremental maze route
(runs top-gp1, top-gp2, top-h3s). On top-h3's tree the stage as committed
ran in 24 minutes (run top-h3-grt). A script that compared the route
length of the worst paths' nets on CUGR's routes with their pins' bounding
box read lengths from ``grt::route_layer_lengths`` that could not be right
(a 97 um net at 12 um), so it gave no figure.

Rebuild on a new machine
------------------------

The build folder did not survive into this work, so both levels were built
again from the sources at 8 threads. Run slice-r4 (``make -f flow/Makefile
slice-views``, 2 hours) repeated slice-r1 to slice-r3 exactly: the ECO took
setup from +12.2 to +35.4 ps, the full route after it ended with no
violation, and ``signoff run signoff/fre_slice.toml -j 4`` gave SIGNOFF PASS
in 32 minutes::

    PASS  slack        36 of 36 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1712 s
    PASS  mutants      2 of 2 items passed, 1918 s
    figures: ... power_mw=13.268 period_ns=1 setup_slack_ns=0.026019 hold_slack_ns=0.009643 ...
    SIGNOFF PASS fre_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock was compared in a run of its own from the checkout (``--only
lock``, pass). Mutants 28 of 30 and 18 of 20, lines 99.9% and branches
99.5%, static drop 0.24% (1.7 mV).

Run top4 builds the top of ``fcf0e8c`` (the top RTL of ``8c891fb``) on
slice-r4's views with the committed flow, which now reports the slack and
the worst paths on CUGR's parasitics at the end of the global-route stage
(``flow/pauillac_fre/grt_report.tcl``, reports only). It repeated top3 to the
picosecond up to its global route, and the global-route stage ended in
14 minutes.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - +0.55 ps after placement repair
   * - tree, before repair
     - -269.0 ps, 888 failing endpoints
   * - tree's setup repair
     - +0.36 ps in 6,273 s (top3: 7,185 s for the same iterations)
   * - hold rounds
     - 4,240 endpoints to none in five rounds, 6,310 cells; setup -0.21 ps
       (TNS -0.28 ps), hold +8.60 ps
   * - global route (CUGR, no repair)
     - 16,015 nets over capacity, wire overflow 2,226
   * - timing on CUGR's routes
     - setup -441.5 ps (TNS -21,773 ps, 835 endpoints), hold -44.5 ps
       (TNS -6,300 ps, 400 endpoints), 678 slew violations

The worst path is a copy of ``TIMEOUT`` for the east half, into slice 7.
The placement repair left a BUFx2 in the centre to drive the net to the
first channel repeater, which CUGR routes at 73.7 fF::

     2   73.7  309.7   84.5 1300.4 v place18364/Y (BUFx2_ASAP7_75t_L)
              1107.2  364.8 1665.2 v strip_repeater_4133/A (BUFx6f_ASAP7_75t_L)
                            -441.5   slack (VIOLATED)

The next worst are the egress collection into the centre register (-302.5
ps from slice 7), the register read-back (-216.0 ps) and the egress slot
count (-186.3 ps). The detailed route of this global route has not run.

Bus hops on CUGR's routes
-------------------------

A session on top4's placed database (ideal clocks, reports only) timed the
placement estimates and then CUGR's routes of the same placement. Worst
setup went from +0.26 ps to -149.9 ps (TNS -5,993 ps). The two worst
endpoints are bits of the egress collection's centre register fed from
slice 0, and each hop from channel to channel there reads about three
times its estimated wire::

    placement, u_slice_7 to centre_beat_q[187]
       18.5   29.1   40.2  145.6 v strip_repeater_1212/Y (BUFx6f_ASAP7_75t_L)
              85.6   26.4  172.0 v _093466__first/A (OR2x6_ASAP7_75t_L)
    CUGR, u_slice_0 to centre_beat_q[187]
       60.8   28.6   39.7  140.4 v strip_repeater_1558/Y (BUFx6f_ASAP7_75t_L)
             801.0  267.1  407.5 v _093121__first/A (OR2x6_ASAP7_75t_L)

The net ``strip_net_1558`` joins two channel cells 99 um apart at the same
height (105, 47 um to 204, 47 um). CUGR's guide takes it up the channel on
M3 to the north band (y = 176 um), across slice 1 on M6 and back down the
next channel on M3, about 370 um. Of the 7,196 bus nets between channel
cells (repeaters, OR stages and chain links), 294 have guides that span
over 60 um in height, most with pins at 43 to 80 um and hops between
x = 100 and 300 um or 700 and 900 um. A count of M6 guides in each gcell row over slice 1 shows where:
at x = 130 um the egress band's rows carry 1 to 7 of the 8 tracks that
CUGR counts, at x = 180 to 203 um, where the hops come into the channel,
most rows carry all 8. The crowding is at the channels' mouths on M6, not
across the band.

A trial placement with the egress heights spread from 1 to 110 um in place
of 1 to 85 um (``strip_buses.tcl``, run top-x1, the same flow otherwise)
cut the bus nets with such guides from 294 to 186 and CUGR's overflow from
11,110 nets and 1,272 wire overflow to 10,592 and 1,125, but its worst
setup on CUGR's routes was -175.5 ps (TNS -5,640 ps), again on a bit of the
egress collection's centre register, against -149.9 ps (TNS -5,993 ps).
The change is not in the flow. The channel mouths of the egress band are
open in ``signoff/pending`` (``global_route_overflow_pauillac_fre``).

Drops behind the REENTRY
------------------------

A fragment that meets its datagram's context complete is dropped. Before
this repair the slice reported the drop from a drop queue, behind any packet
completion that it posted. A copy that came while the datagram was read out
was counted into the datagram's entry, because the entry still waited for
its REENTRY, and its drop could reach the table after that REENTRY had been
taken. A first beat of the same flow hash and identification taken with the
REENTRY then counted into the entry, and a PLAIN held in the entry left after
the new datagram's REENTRY. The hold of the first beat covered packet
completions only, and the copy came long after the first beat had left.

Part S10 of run ``sequencer`` shows it. S10.0 sends a datagram of two
1,024-byte fragments to slice 3 with a PLAIN behind it, a copy of the first
8 bytes of its first fragment taken a few cycles before its last beat leaves
``dgram_*``, and a one-beat datagram of the same flow hash and
identification (another key) taken with the REENTRY. A scratch copy of the
RTL of ``9be4b24`` that printed the completions gave these cycles for a
copy taken 10 cycles before the last beat.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - 277
     - the copy's first beat is taken
   * - 279
     - the copy is counted into entry 0
   * - 284
     - the copy meets the complete context in S3 and is dropped; in the same
       cycle the slice frees the context and loads the datagram's last beat
   * - 285
     - the drop enters the drop queue
   * - 287
     - the drop is at the completion port; the last beat is on ``dgram_*``
   * - 288
     - the REENTRY and the new datagram's first beat are taken
   * - 289
     - the REENTRY is counted; the drop is granted
   * - 290
     - the drop is applied, written at the end of the cycle; the new
       datagram's lookup reads entry 0 incomplete

The top alone can't close this window. With ``t`` the cycle in which the
slice loads the last beat, the beat is on ``dgram_*`` in ``t+3``, the REENTRY
and a first beat can be taken in ``t+4``, and that beat's lookup reads the
table in ``t+6``. A drop decided in ``t`` reaches the completion port in
``t+3`` at the earliest, later when the slice posts its next packet first or
the port waits for ``cmp_ready``, and the top would need to apply it within
two register stages with up to seven grants to other slices ahead. Nor can
the lookup wait, because until the drop arrives a dropped copy can't be told
from one that meets the free and comes back.

Repair
~~~~~~

The drops now travel with the data, which nothing overtakes.

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``slice_holes``
     - each context counts the fragments dropped against it (8 bits),
       duplicates while it collects and copies that meet it complete
   * - ``slice_read``
     - the count is taken into the packet queue as the context's job ends,
       which is the free, or straight from the context when the last beat is
       loaded in that cycle, and leaves on the last beat of the context's
       last packet in ``eg_user[47:40]``; the drop queue and its completions
       are gone
   * - ``slice_holes``, ``slice_match``
     - a fragment that would be dropped is bypassed instead when it is in S3
       in the cycle of the free, when the count is full (127), or when its
       beat carries another entry than its context's (a flag registered in
       S2)
   * - ``fre_egress``
     - carries bits 47:40 to the centre register and registers a nonzero
       count with the beat's entry; ``dgram_tuser[47:40]`` stays 0
   * - ``fre_seq``
     - gives that report the apply stage in place of the cycle's completion
       grant

The count is written into the table at the end of ``t+4``, a cycle before
the lookup of a first beat taken with the REENTRY needs it, whatever the
other slices post. Each bypass case closes a path on which a dropped
fragment would otherwise escape the count. A copy in S3 in the cycle of the
free would be counted after the last beat took the count. A full counter
would wrap. A copy whose beat carries another entry, which happens when the
context's entry aged out after the context completed or when fragments of
one datagram carry different flow hashes, would be reported to the wrong
entry, and sending it through a drop queue instead would leave the same
trailing window for its own entry. Bypassed, each comes back as a packet
with its own entry, under the first-beat hold. The latest copy that is still
dropped is now taken 11 cycles before the last beat, where it was 10.

Tests
~~~~~

S10 runs by default. S10.0 takes its copy 11 cycles before the datagram's
last beat. S10.1 to S10.6 send four copies, the last again 11 cycles before
the last beat, while the seven other slices post piece completions on one
tick and a bypassed packet of slice 3 waits behind the datagram. They place
the datagram's drop report after 0 to 5 grants of the pieces' completions,
so the report always meets buffered completions. On the slice RTL before the
repair the run fails at S10.1 (S10.0 passes there at 11 cycles)::

   BENCH FAIL S10.1: S10.1 n, taken with the REENTRY of S10.1 d/0, came back with that datagram's entry 7

The slice's own bench (``tb/fre_slice_tb.sv``, an extra bench of
``signoff/fre_slice.toml``) reads ``eg_user[47:40]``, which the top's bench
can't see. Each case below was run alone (``+case=D1`` and so on) on the
slice RTL of ``da007f7``.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - result on the RTL before the repair
   * - D1
     - three copies against a complete context are counted on its last beat
     - ``BENCH FAIL D1: the datagram's last beat reports 0 drops in eg_user[47:40], not 3``
   * - D2
     - a duplicate while the context collects is counted the same way
     - ``BENCH FAIL D2: the datagram's last beat reports 0 drops in eg_user[47:40], not 1``
   * - D3
     - a copy with another entry comes back bypassed with its own entry
     - ``BENCH FAIL D3: 1 of 2 packets came back``
   * - D4
     - the count stops at 127 and the 128th copy comes back
     - ``BENCH FAIL D4: 1 of 2 packets came back``
   * - D5
     - one copy a case, from 6 cycles before the grant to 10 after: counted
       up to 1 after, returned from 2 after, never lost
     - ``BENCH FAIL D5.0: the datagram's last beat reports 0 drops in eg_user[47:40], not 1``
   * - D6
     - with ``cmp_ready`` held, a second packet is not offered to the egress
     - passes; it covers the wait for the completion port, which only the
       drops used to load

With the free-cycle rule taken out of the repaired RTL, D5 fails at the copy
that reaches S3 in the cycle of the free::

   BENCH FAIL D5.8: the datagram's last beat reports 0 drops in eg_user[47:40], not 1

Part S11 of run ``sequencer`` keeps a datagram's count in the packet queue.
A three-beat datagram collects three drops while ``dgram_tready`` is held
and a seven-beat packet of the next slice fills the port's buffer, so its
job ends while the slice plans a one-beat datagram behind it. The PLAIN
behind the first datagram leaves only if the count reaches its entry. It
runs in slices 1 and 6, with the datagram in each place of the queue. It was
written for control mutant 96 of the top's first draw (below).

Run ``order`` made an entry of one dropped fragment in cases P2 and P8, with
a copy of a stored fragment that carries another flow hash. Such a copy now
comes back, so P2 sweeps the second PLAIN and P8 the first beat around the
copy's REENTRY. The reference model bypasses a fragment whose entry is not
its context's, and no longer lets a drop arrive late after the last
REENTRY.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - check on ``9cbb0db`` (output folder)
     - result
   * - ``signoff run signoff/fre_slice.toml --only design,bench,coverage -j 3``
       (``slice-final``)
     - pass; bench 15 of 15; lines 99.88%, branches 99.49% (99.5% and
       98.0% by the top's bench alone); latency 18 cycles, 256.0 Gb/s in,
       253.5 Gb/s out over the drain
   * - ``signoff run signoff/pauillac_fre.toml --only design,bench,coverage
       -j 3`` (``top-final``)
     - pass; bench 16 of 16; lines 99.75%, branches 98.86% (99.94% and
       99.71% before the repair); same figures
   * - ``signoff run signoff/fre_slice.toml --only mutants -j 3``
       (``slice-mut2``)
     - pass; 28 of 30 and 18 of 20 caught; survivors 5 and 20, control 96
       and 102 (below)
   * - ``signoff run signoff/pauillac_fre.toml --only mutants -j 3``
       (``top-mut2``)
     - pass; 28 of 30 and 19 of 20 caught; survivors 18, 21 and control
       101, the same as before the repair
   * - ``make model BUILD=... THREADS=3`` (``model2``)
     - protocol 1,469,486 states in 50 s, pipeline 1,127,822 states in
       92 s, no error
   * - ``make -C model counterexamples`` (``model1``)
     - every variant gives its counterexample, P14 in nine steps
       (*Model checking of the reentry ordering*, decision 13)
   * - ``scripts/four_state.sh``
     - pass, 835 core edges and 83 APB edges

On ``79f3c72`` (the count stopping at 127, a change in ``slice_holes`` and
case D4 alone), both levels' ``--only design,bench,coverage -j 4`` and the
slice's ``--only mutants -j 6`` passed again with the same figures: bench 15
of 15 and 16 of 16, lines 99.88% and 99.75%, branches 99.49% and 98.86%,
latency 18 cycles, 256.0 and 253.5 Gb/s, slice mutants 28 of 30 and 18 of
20 with the same survivors. The top's ``--only mutants -j 4`` passed (28 of
30, survivors 18 and 21, every control mutant caught or set aside by rule),
and ``make model`` passed (protocol 1,469,486 states in 53 s, pipeline
1,127,822 states in 136 s). The four-state run was not repeated on it.

The top's first mutant run, on ``7dd1e88``, left control mutant 96 alive:
the drop-count gate of packet-queue slot 0 in slice 6 held open, so that the
slot follows the planner's context and is cleared by the next push. The
bench then had no case in which a count waited in the queue past the end of
its job, since a long datagram's last beat is loaded in the cycle of the
free. S11 was written for it. With that change made in every slice, S11.1a
fails::

   BENCH FAIL traffic did not drain in 4000 cycles: 0 packets expected, 1 descriptors outstanding, 0 live entries, 0 collecting contexts; waiting for   PLAIN seq 0161 S11.1a p

The slice's four survivors change no port. Survivor 5 drops the reset of
the S2 valid, operation and packet flags, which the open S2 gate clears in
reset all the same (the packet flag keeps its value until the first beat
after reset, which no expiry can precede). Survivors 20, 96 and 102 keep
the planner's root request, the tick request or the planner's clock gate
open longer, which only clock activity shows. Sign-off's proof did not
finish on them, and a bench may not probe the clocks.

Latency and throughput are unchanged, because the count rides on a beat
that leaves anyway and the report takes the apply stage for one cycle per
packet that carries drops.

Neither level has been laid out with this repair. The slice's RTL changed,
so its sign-off of ``2544069`` no longer applies: the slice must be built
again from synthesis and signed off, and the top laid out on its new views.
Timing of the new paths (the entry flag into S3, the drop decision and
counter, the count into the output register, and the report's select at
the apply stage) has not been measured.

Weaknesses found
~~~~~~~~~~~~~~~~

- Parts S7 and S9 and the throughput run's completion burst used copies
  dropped against collecting contexts to load or steer the completion
  grant. Such copies are now counted in their contexts, so S7 no longer
  grants the completion of the first slice to leave last, S9's second
  completion no longer waits behind drops, and the burst no longer fills the
  completion ports. The parts pass and check their outcomes, but the cases
  of ``9d34514`` and ``8c891fb`` now run with less contention, and the
  top's bench reaches no packet that waits for its completion port
  (``E_POST`` in ``slice_read``, the six branches that the top's coverage
  misses). The slice's bench reaches it (D6). Part S12 (*First beats
  through the port's buffer*) loads the grant with drop reports, so that
  first beats wait for their completions again; no part fills the
  completion ports, and ``E_POST`` is still not reached by the top's bench
  (``make ci`` on ``313750a``).
- The collection chain carries eight more bits on every link, into an
  egress band that CUGR already overflows at the channel mouths
  (``global_route_overflow_pauillac_fre``).
- A context keeps the fragments dropped against it uncovered in its entry
  until its last beat, on top of up to 256 stored ones, while the entry's
  fragment count has 9 bits. With the count stopping at 255, 256 one-unit
  fragments stored, 255 drops counted and one more copy on its way to S3
  made 512, which the count reads as 0. The count now stops at 127, which
  leaves 128 fragments of room for those on their way to S3. The bound
  holds for one context; an entry that several datagrams share (an aged
  entry that takes another datagram's first beat) adds their counts, as it
  did before this repair.
- The slice's extra bench counts for coverage and mutants but not at a
  release, where the top's bench alone binds.

Detailed route of top4
----------------------

Run top4-r took top4's global route through the flow's route stage
(``make -f flow/Makefile top-route``, 8 threads). The router ended with no
violation and no antenna violation in 1 h 47 min, at a peak of 44.0 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 25,810
     - 2,049
     - 1,058
     - 40
     - 9
     - 9
     - 0

Extracted with the platform's rules and cut resistances (``eco_extract.tcl``),
the routed top reads -377.1 ps setup at SS, hold -32.3 ps at FF, -36.9 ps at
TT and -43.0 ps at SS, 752 slew violations, and 44 clock pins over 60 ps at
TT. The routes keep CUGR's detours. After the repair of slew alone (224
buffers on 688 nets), the worst path is a bit of the egress collection from
slice 0, whose three hops from channel to channel take 373, 435 and 280 ps,
each on a net of 50 to 61 fF::

    Fanout    Cap   Slew  Delay   Time   Description
         1    7.2   37.0  549.1  963.1 v u_slice_0/eg_keep[23] (fre_slice)
         1   53.4   18.8   35.4  998.4 v strip_repeater_1660/Y (BUFx6f_ASAP7_75t_L)
         1   61.4   54.6  373.4 1371.8 v _093029__first/Y (OR2x6_ASAP7_75t_L)
         1   50.6   62.8  434.7 1806.5 v _093029__second/Y (OR2x6_ASAP7_75t_L)
         1    9.2   44.2  279.7 2086.2 v _093719_/Y (OR2x6_ASAP7_75t_L)
                                  -326.2   slack (VIOLATED)

The picture shows the routed top of top4-r (``scripts/layout_image.tcl`` with
``ROUTING=1``).

.. image:: pauillac_fre_top4_routed.png

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The top's ECO stage (``top-eco``) runs the slice's ECO scripts on the routed
top. The slice's ECO times a changed net with no wire, which on the top's
hops of up to 200 um would hide the misses, so with
``ECO_NET_PARASITICS=placement`` the changed nets are estimated from their
placement while every other net keeps its extraction. Estimating every net
before reading the extraction stopped the first repair with EST-0104;
setting the estimator's source to placement after reading it did not.

On top4-r the stage split 21 clock leaves and repaired slew (692 nets) to
-326.2 ps. Its setup repair then had 2,962 endpoints under the 30 ps margin
(TNS -43,244 ps) and had not ended its first ten iterations after 23
minutes, so it was stopped. The routed top needs its detours removed at
global routing before a post-route ECO can close it, since an ECO routes the
top again from CUGR and meets the same channel mouths. The ECO stage and
its re-route have not yet run to the end on the top.

Placement of the drop counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The drop counts ride the egress collection chain, so each link carries eight
more bits. Run top-p5 placed the top RTL of ``79f3c72`` on the views of
slice-r4 (whose ports and abstract are those of the new slice), for
comparison only. The placement script put 2,124 OR stages in the channels
(2,076 in top4, eight bits on each of the six links) and 4,188 repeaters
(4,172), and the placement reads +1.52 ps after its repair (top4: +0.55 ps).
The register that takes the counts at the centre stands on the chain's end,
as the centre register does, so the tree stage clocks it late with that
register (``CTS_LATE_REGISTERS``). The tree and routes of this RTL have not
run.

Slice build of the drop counts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run slice-r5 built the slice of ``79f3c72`` from synthesis with the
committed flow (``make -f flow/Makefile slice-views``, 8 threads). Its first
detailed route ended with no violation after its iteration 7, as slice-r4's
did. Extracted, it read -4.7 ps setup at SS (slice-r4: +12.2 ps) and
+2.4 ps hold at FF (+4.7 ps), with no slew violation and no clock pin over
the limit. The ECO stage took setup to +30.0 ps and hold at FF to +11.0 ps
(slice-r4: +35.4 and +12.9 ps) with 552 new or changed cells; its hold
repair stopped at its buffer bound (RSZ-0060), as the stage allows.
The full re-route after the ECO ended with no violation after its
iteration 7 and, extracted, reads +14.4 ps setup at SS and +4.5 ps hold at
FF (slice-r4: +26.0 and +8.9 ps). The final stage, the views and the
slice's sign-off had not run when the session ended, so the slice of this
RTL is not signed off. Flat timing took 4 to 6 ps of hold from a block
inside a top against the block alone on this kit, which +4.5 ps may not
cover.

Bus heights on CUGR's routes
----------------------------

Runs top-gs0 to top-gs5 placed the present top RTL on views of the placed
slice of ``79f3c72`` (``SLICE_VIEW_STAGE=3_place``, the same abstract and
ports as the routed slice), each with the committed flow but for the
heights of the buses' channel cells (2 threads each), and then routed the
placement with CUGR in a scratch session: the global-route stage's layer
settings and router with ideal clocks, but without its pin access step,
which took 20 minutes at 2 threads and changes CUGR's result (top-gs0 with
it: -136.2 ps, TNS -5,054 ps). A bus net counts as routed through another
band when it spans more than 50 um along the strip, has a pin on a channel
cell or a slice, and its guides reach more than 20 um above or below its
pins.

.. list-table::
   :header-rows: 1

   * - run
     - egress OR stages
     - ingress repeaters
     - worst setup (ps), endpoint
     - TNS (ps)
     - nets over capacity, wire overflow
     - egress, ingress, other nets through another band
   * - top-gs0
     - 1 to 85 um, bit order (the flow before)
     - at their pins' height (about 137 to 169 um)
     - -248.4, ``centre_beat_q[227]`` from slice 0
     - -2,282
     - 9,217, 776
     - 266, 419, 29
   * - top-gs1
     - 1 to 130 um, bit order
     - as top-gs0
     - -205.4, slice 0's ingress pin from ``g_launch[0].data_q[111]``
     - -2,651
     - 9,106, 734
     - 189, 411, 48
   * - top-gs2
     - 1 to 89 um, folded about the pin line
     - as top-gs0
     - -110.4, slice 0's ingress pin from ``g_launch[0].last_q``; the
       egress at -41.2
     - -1,009
     - 9,366, 754
     - 153, 414, 32
   * - top-gs3
     - 1 to 130 um, folded
     - as top-gs0
     - -596.6, slice 0's ingress pin from ``g_launch[0].user_q[12]``
     - -5,205
     - 9,789, 838
     - 129, 450, 56
   * - top-gs4
     - 1 to 89 um, folded
     - 110 to 196 um in the order of their pins
     - -19.7, ``u_seq.fl_room`` (sequencer); no bus path among the 20
       worst
     - -492
     - 9,451, 851
     - 185, 142, 52
   * - top-gs5
     - 1 to 89 um, folded
     - 125 to 196 um
     - -56.6, ``u_seq.match2_flow[12]`` (sequencer)
     - -5,120
     - 9,108, 912
     - 208, 175, 23

In top-gs0 the egress band's rows at the channels' mouths carried 7 or 8
nets of CUGR's 8 from 35 to 65 um, and 3 to 6 above 66 um (x = 180 to
201 um, over slice 1). A slice's egress pins stand in one line at 45.0 um,
in bit order from west to east, and in bit order the westmost pins met the
lowest OR stages, so that their nets ran up to 90 um along the strip and
44 um down to the channel; the placement's repair buffered many of them,
putting the buffer in the channel west of the slice, so that the buffered
net crossed the whole slice again (the worst path of top-gs0 with pin
access, ``u_slice_1/eg_data[9]`` to a BUFx3 at x = 109.6 um and back 94 um
east to its OR stage, 486.7 ps of wire on CUGR's detour). Folded, the pins
farthest from their stage's channel take the heights nearest the pin line,
so that their nets run straight along it, and the pins nearest the channel
climb or fall at the channel's mouth. The ingress repeaters stood three to
a row at their pins' height, so that about 360 hops of each slice crossed
it within 16 um of the ingress pin line; from 110 to 196 um each bit keeps
its height across the strip and climbs to its pin on M7. The control band
between 89 and 110 um keeps the slices' control pins and the clock trunk.

Two scratch sessions on top-gs0's placement, with the pin access step, first
lowered M6's capacity by 90% in a band of 2 and of 4 um either side of each
slice's egress pin line (``set_global_routing_region_adjustment``), to steer
the pin nets off the line. CUGR's result was the same as without, to the
picosecond (-136.2 ps, TNS -5,054 ps, 9,412 nets over capacity), so CUGR
does not read region adjustments here, and the heights were changed
instead.

The six runs differ in one placement each, and CUGR's result moves by
tens of picoseconds between runs that differ little (top-gs4 and top-gs5);
the ingress count falls from about 415 to 142 with the repeaters spread,
and the egress count from 266 to 129 to 185 when folded. The flow takes
top-gs4's heights (``STRIP_EGRESS_*`` and ``STRIP_INGRESS_*`` in the top's
settings).

Slice sign-off of the drop counts
---------------------------------

Run slice-r6 built the slice of ``79f3c72`` from synthesis again with the
committed flow on a new machine (``make -f flow/Makefile slice-views``, 8
threads, 2 h 0 min to its views), and matched slice-r5 at every figure that
both logged: -4.7 ps setup at SS and +2.4 ps hold at FF extracted after the
first route, +30.0 and +11.0 ps after the ECO's repair with 552 cells, and
+14.4 and +4.5 ps after its full re-route. ``signoff run
signoff/fre_slice.toml -j 4`` on it (28 min) failed in two checks:

- electrical: 34 pins over the 320 ps slew limit at FF in both modes, worst
  ``_41709_/B`` at 325.9 ps. All 34 hang on one net of 118 loads,
  ``net5406``, driven by a BUFx10 that the placement put in (``place5407``).
  On the first route's extraction the net reached 266.4 ps at SS, under the
  ECO's slew margin of 10% (288 ps), so the ECO left it alone; its full
  re-route took it to 316.9 ps at SS (met by 3.1 ps), which sign-off read as
  325.9 ps at FF. The flow's own extraction gives 284.4 ps at its fast
  corner. On the re-routed slice no other net came within 10% of the limit
  at any corner.
- record: the wire length, 341,490 um, is more than 2% over the figure
  recorded for the slice of ``2544069`` (332,420 um).

Every other check passed, among them setup +11.7 ps at SS and hold +4.2 ps
at FF in sign-off's timing, bench 15 of 15, coverage, mutants (28 of 30 and
18 of 20, the same survivors), LVS, DRC and IR drop.

Two repairs were tried from slice-r6's databases:

- Run slice-r7 ran the ECO stage again with a slew margin of 20% (256 ps),
  6 threads. The repair found 11 nets over 256 ps and put in 9 buffers, and
  the stage changed 567 cells where slice-r6 changed 552. Its full re-route
  ended with no violation but read -8.9 ps setup at SS and +2.5 ps hold at
  FF (slice-r6: +14.4 and +4.5 ps), so it was not signed off. A copy with
  the hold repair's buffer bound doubled put in 1,004 hold buffers in place
  of 502 and raised hold at FF before the re-route only from +11.0 to
  +12.5 ps; it was stopped.
- Run slice-r8 added a stage after the ECO's re-route
  (``flow/eco_slew.tcl``): it reads the re-routed slice's extraction,
  repairs slew on the nets within 10% of the limit, and routes only the nets
  that it touched. On slice-r6 it put one buffer on ``net5406`` and routed
  ``net5406`` and the new net (no violation, no antenna violation); the
  extraction after it reads setup +13.3 ps at SS and hold +4.5 ps at FF, as
  before it (the ECO stage's own reading of the re-routed slice was
  +14.4 ps setup), no slew violation, and 41 pin edges within 10% of the
  limit where there were 148. The stage took 18 minutes at 6 threads, 11 of
  them in the detailed route (17.9 GB).

``signoff run signoff/fre_slice.toml -j 5 --record`` on slice-r8 gives
SIGNOFF PASS in 23 minutes: setup +11.7 ps at SS and hold +4.2 ps at FF,
no slew or load over its limit, static drop 0.21% on VDD and 0.24% on VSS,
LVS and the DRC deck clean (on 40 of the die's 200 windows, the check's
draw), bench 15 of 15, coverage, and mutants 28 of 30 and 18 of 20 with the
survivors above. ``runs/signoff.csv`` holds its figures, written by that
run. The views of slice-r8 differ from those of slice-r6 by at most 0.23 ps
in any arc, and their abstracts are the same.

Hold at FF inside the slice, +4.2 ps, is less than the 4 to 6 ps that flat
timing took from a block inside its top on this kit. The top's flat timing
has not run on this slice, and may show hold misses inside the slices.

The routed slice of run slice-r8 (``scripts/layout_image.tcl`` with
``ROUTING=1``, ``QT_QPA_PLATFORM=offscreen``, reduced with ``convert -resize
400x -colors 64``): the SRAM rows north and south with their access
channels, and the logic band between them.

.. image:: fre_slice_signed_routed.png

Top on the signed-off slice
---------------------------

Run top-r6 laid out the top RTL of ``79f3c72`` with the committed flow of
``071841c`` (the new bus heights) on the views of slice-r6, from synthesis
to its global route (``make -f flow/Makefile top-grt TOP_VIEWS_TARGET=
NUM_CORES=8``, 2 h 40 min). Those views differ from slice-r8's by at most
0.23 ps in any arc, with the same abstract.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - placement
     - +0.42 ps after its repair (placement parasitics); 2,124 egress OR
       stages and 4,188 repeaters in the channels, as in top-p5
   * - CUGR of the placement, ideal clocks, no pin access (scratch session)
     - -37.5 ps (TNS -3,759 ps, 221 endpoints), worst in the sequencer; 8,861
       nets over capacity, wire overflow 721; 180 egress, 195 ingress and 64
       other bus nets through another band (top-gs0: 266, 419, 29)
   * - tree, before its repair
     - -120.3 ps (TNS -20,821 ps, 603 endpoints); top4: -269.0 ps, 888
       endpoints
   * - tree, after setup repair (7,163 s) and five hold rounds
     - setup +0.00 ps, TNS 0; 3,910 endpoints under 10 ps at FF to none,
       5,853 delay cells, hold +9.52 ps (placement parasitics); the stage
       took 2 h 21 min at 5.7 GB
   * - global route (CUGR with pin access, the flow's stage, no repair)
     - setup -255.9 ps (TNS -23,312 ps, 928 endpoints), hold -63.4 ps (TNS
       -9,454 ps, 445 endpoints), 420 slew violations; 12,919 nets over
       capacity, wire overflow 1,091 (top4: -441.5 ps, -44.5 ps, 16,015 and
       2,226); 9 min

The worst paths on CUGR's routes are no longer the egress collection's
hops. They are the ingress broadcast into the far slices (``g_launch[0]``
into slice 0 at -255.8 ps, ``g_launch[1]`` into slice 7 at -142.9 ps) and
the sequencer (``buffer_valid[4]`` to ``apply_entry[0]`` at -217.6 ps,
``match3_select[0]`` to the entries at -99.0 ps). On the worst, the launch
register stands at x = 558 um in the centre and its inverter drives 131 um
west (94.5 ps of wire; in CUGR's route of the placement its guides stay on
M1 to M4) to a
BUFx3 that the placement's repair put in, whose BUFx2 then drives 52.2 fF
across slice 3 to the first channel repeater (138.7 ps of wire, 509 ps of
slew); each hop after it across a slice takes 113 ps of wire on a BUFx6f.
The launch register's clock arrives at 976.2 ps, 520 ps of it in the delay
chain ahead of the top's tree, and slice 0's clock pin at 316.7 ps.

SLVT share (``scripts/vt_share.tcl``) on slice-r8's final database and
top-r6's global-route database: 5.3% of the slice's cells, 8.5% of the
top's own, 6.0% of the whole design (limit 28%). Clock-gating share
(``scripts/power/gating_share.sh``) on slice-r8's final netlist and
top-r6's netlist after global route: 78,216 of 78,288 flops in the eight slices and
16,392 of 16,772 in the top behind a clock gate, 99.52% in all (at least
95%).

Power ratios (``scripts/power/run_power.sh`` on the same two netlists,
given no parasitics, so that wire capacitance is left out; 28 min):
full load 41.537 mW of standard cells (145.252 mW with the SRAMs), idle
7.419 mW or 17.9% of full load, **over the 15% limit**, and 25% load
16.020 mW or 38.6% (limit 45%). In the top at idle the clock tree takes
2.552 mW and the slices' clock trunk 0.871 mW. With placement parasitics on
the earlier netlists of runs slice-r1 and top-t2s (no hold cells, no timing
repair) the idle share was 13.8%. The ratio on final netlists with
extracted parasitics has not been measured, and the idle share is open.

The picture shows top-r6's global-route database (``scripts/layout_image.tcl``
without ``ROUTING``, reduced with ``convert -resize 1000x -colors 64``): the
centre's cells between four slices either side, and the channel cells.

.. image:: pauillac_fre_r6_grt.png

The top has not been routed in detail on this RTL, and no layout of the top
has passed sign-off. The next steps are a repair of these paths at or before
global routing (the far slices' ingress launch and the placement's weak
buffers on the first hops, and the sequencer in the centre), then the
flow's detailed route (1 h 47 min and 44 GB on top4-r), its post-route ECO,
and sign-off.

First beats through the port's buffer
-------------------------------------

A first beat that finds the port register busy waits in the egress's skid
buffer, and each buffer entry keeps the completion flag that the beat took
at the centre register. In the ``sequencer`` run before part S12, a monitor
added to a scratch copy of ``fre_egress`` (not committed) saw no first beat
whose slice's flag stood at the centre register: since dropped copies are
counted in their contexts, nothing in the run loads the completion grant
enough for a completion to trail its packet.

Part S12 of run ``sequencer`` loads it. In S12.3 and S12.4, three pieces of
every slice, each from a context that dropped a copy of its fragment,
expire on one tick; each piece's last beat carries a drop count, which
takes the pending table's apply stage ahead of the completions.
``dgram_tready`` falls in every cycle whose number is a multiple of 3
(S12.3) or 4 (S12.4), so that first beats reach the port register from the
buffer. A first beat of each piece's flow hash and identification is taken
with the piece's REENTRY, in the cycle after the piece's last beat, and must
open an entry of its own. The part also checks that the 24 pieces left as
one stream (cycles 40,748 to 40,806 in S12.3), that ``dgram_tready`` was low
with a beat waiting (22 and 15 cycles), and that each REENTRY was taken with
its follower's first beat.

With the same scratch monitor, 10 first beats in each part took their
slice's flag at the centre register, all 10 entered the buffer, and 2 of
them reached the port register with the flag still standing and were held
there.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run signoff/pauillac_fre.toml --only design,bench`` on
       ``313750a``
     - pass, bench 16 of 16; run ``sequencer`` 3.3 s of simulation
   * - the same with ``assign buffer_wait[index] = wait_q;`` removed from
       ``fre_egress`` (scratch copy)
     - fails in S12.3: "assembled datagram of S12.3 n5.0/0 carries entry 5,
       which a live entry of flow 9d90196f held when the packet's entry
       opened"
   * - the same, with S12.3 taken out of the run
     - fails in S12.4 with the same line at cycle 40,780
   * - ``.ci/run`` (``make ci``) in a clean clone of ``313750a`` with an
       empty HOME
     - passed in 719 s; top: bench 16 of 16, lines 99.75%, branches
       98.86%, mutants 28 of 30 (survivors 18 and 21) and 20 of 20 in
       control logic (93 and 98 set aside by rule, 101 proved equivalent
       by sign-off's proof in this run); slice: bench 15 of 15, mutants 28
       of 30 and 18 of 20 (survivors 5, 20, control 96, 102, as before)
   * - scratch runs of the same stimulus on seeds 2 to 5: three pieces per
       slice with a dip every 3, 4 or 5 cycles, and two per slice with a
       dip every 4 (16 runs of two cases each)
     - the RTL passed all 16; with the line removed all 16 failed on the
       reference model's entry check
   * - scratch runs on seed 1, three cases each: a dip in every second
       cycle (two or three pieces per slice), random dips of 30% (three or
       four pieces per slice)
     - with the line removed, no follower came back with its piece's entry
       in the six cases with a dip every second cycle, and five followers
       did in one of the six cases with random dips; so S12 uses dips every
       3 and 4 cycles

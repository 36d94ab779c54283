Reset edges, egress slots and the pending entries
==================================================

Six faults of the top's RTL were reproduced at the block's ports with legal
input after the slice had been signed off and the top laid out. Each was
mended at its cause in the top's own units, and each has a test in the
project's testbench that fails on the RTL before the repair and passes after
it. The slice's RTL did not change. This record gives the causes, the tests
with their failing lines, the checks on the repaired RTL, and the layout
runs that followed.

Faults and repairs
------------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - repair (commit)
   * - ``frag_tready``, ``desc_ready``, ``dgram_tvalid``, ``rel_valid`` and
       ``apb_pready`` still 1 at the first edge after their reset falls, and
       at power-up until the first edge
     - each comes from a flop with a synchronous reset, which sees the
       synchronizer's output only at the next edge
     - each output, and every acceptance behind it, is its flop ANDed with
       its unit's synchronized reset; ``apb_pslverr`` too (``d7089cf``)
   * - a packet of four beats or fewer left with a gap after its first beat
       when it followed a bypassed fragment of unknown length
     - ``fre_egress`` counted the up to three empty slots issued after that
       fragment's last beat as committed beats, so a dip of
       ``dgram_tready`` spaced the next packet's slots
     - the empty slots are dropped from the count when the ``eg_last`` beat
       is at the centre register (``d35214f``)
   * - ``RELEASED`` and ``ORDER_BREAKS`` counted descriptors that had not
       left on ``rel_*``
     - ``fre_seq`` counted the pop of its release queue, which only fills
       the port register
     - a register at the ``rel_*`` pins counts the transfers (``92652a0``)
   * - after ``TIMEOUT`` was lowered from 0x100 to 8, new entries aged out
       within a few ticks
     - each epoch wrap kept the phase's leftover, tens of half ticks after a
       lowering, so the epoch stepped on every tick until it drained
     - a wrap carries at most one half tick (``58efa5b``)
   * - a REENTRY that waited at the descriptor port left its entry
       incomplete, so a new datagram with the same key was counted into it
       and released out of order
     - a REENTRY counted into its entry only at match stage 3
     - it counts in the cycle after the pins take it, and its entry drains
       no PLAIN and does not free until it has passed stage 3, through a
       queue of eight entry numbers (``7c5bd7f``)
   * - an aged entry was freed while its piece still waited in a slice; the
       piece's REENTRY then counted into the entry's next datagram
     - the free took an aged entry whatever packets carrying its number were
       still to leave or to come back
     - an aged entry leaves its flow as before but is retired, not freed,
       until it is complete; a REENTRY for it leaves at once with bit 62
       (``af72e3e``)

Tests
-----

The reset checks are in runs ``reset_core`` and ``reset_apb`` and in a check
of every run from the power-on reset's fall to each clock's first edge. The
egress gap is judged on every packet of every run, and the ``throughput``
run ends with 800 packets of three to six beats behind a ``dgram_tready``
that is low in 20 to 40% of cycles. The sequencer's cases are in the new run
``sequencer`` (parts S2, S3, S4 and S6). On the RTL before each repair:

.. code-block:: text

   reset_core: BENCH FAIL cycle 68: edge 1 of core reset, frag_tready 1 desc_ready 1 dgram_tvalid 1 rel_valid 1
   reset_apb:  BENCH FAIL cycle 2428: edge 1 of APB reset, apb_pready 1 apb_pslverr 1
   all flops starting at 1: BENCH FAIL 0.201 ns: before the first core_clk edge, frag_tready 1 desc_ready 1 dgram_tvalid 1 rel_valid 1
   throughput: BENCH FAIL cycle 10320: bypassed fragment SB61 (version or IHL) has 1 dgram_tvalid gaps
   sequencer S2: BENCH FAIL RELEASED with nothing taken on rel_* reads 2, expected 0
   sequencer S4: BENCH FAIL cycle 7713:   PLAIN S4 bp released with bit 62 set, not expected
   sequencer S3: BENCH FAIL S3: the new datagram came back with entry 1, the entry of the REENTRY taken before it
   sequencer S6: BENCH FAIL S6: STATUS shows 64 free entries while two aged entries wait, expected 62

Without the checks that stopped them first (in scratch copies), the same runs
also showed ``REENTRY seq ff0f R(S3 d2/0) released before PLAIN seq ff0d S3
p`` and, in S6, a bypassed fragment carrying the number of an aged entry of
its flow. Counted without stopping, 11 of the 800 packets of the egress case
had a gap; after the repair none had one, nor did about 16,000 more over 12
other seeds. In S4 the entry opened at ``TIMEOUT`` 8 aged out 4,263 cycles
after its opening, inside the 4,096 to 5,200 that the case allows.

Checks on the repaired RTL
--------------------------

Each branch was checked on its own, and the merged RTL again where given.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench (12 runs), merged RTL at ``217d84a``
     - pass, 16 of 16 items; latency 18 cycles, 256 Gb/s in and out
   * - top coverage and mutants, sequencer branch
     - 99.94% lines, 99.71% branches; 28 of 30 and 19 of 20 caught
       (survivors 18, 21 and control 101, none in the sequencer)
   * - top coverage and mutants, reset and egress branch
     - 99.93% lines, 99.70% branches; 27 of 30 and 19 of 20 caught
       (survivors 18, 20, 30 and control 101, as before)
   * - slice bench, coverage and mutants, each branch
     - pass; 99.88% lines, 99.49% branches; 28 of 30 and 18 of 20
   * - four-state, merged RTL at ``9718bd2``
     - pass, 835 core edges and 83 APB edges
   * - ``make model``, merged at ``9718bd2``
     - protocol 3,816,025 states in 114 s, pipeline 1,127,822 states in
       89 s, no error; new counterexamples P9, P10, P11, Q9 and Q10 for the
       weakened rules

Weaknesses found
----------------

- The count at the pins does not compare the flow hash, so a stray REENTRY
  (against parser rules 2 or 3) that names a live entry of another flow is
  counted into it, and if that entry ages out it keeps its number until a
  core reset.
- A first beat taken in the REENTRY's cycle or later sees the entry complete
  only once the completions of the entry's packets have reached the
  sequencer; under contention they can trail a packet's last beat by some
  cycles (estimated, not measured).
- ``TIMEOUT`` 0 and 1 age as 2, so for 1 the upper bound of two and a half
  times ``TIMEOUT`` does not hold. This was so before the repair.
- The pipeline model has no ageing, and the protocol model lets only one
  entry of a run age, so the cycles of a retirement are covered by the
  bench alone.
- Each gate on a handshake output adds a timed path from a reset
  synchronizer copy through its unit's reset tree to a port. No layout had
  timed it when this record was written.

Slice
-----

The machine was new, so the slice was built again from synthesis (run
slice-r3, 8 threads, about 3 h 40 min beside the other work), and its views
were written again with the slice pins' slew and load limits (record *Slew
and load at the slice pins*). ``signoff run signoff/fre_slice.toml`` on it,
with the repaired top RTL's bench, gave SIGNOFF PASS with 29 checks: setup
+26.0 ps at SS and hold +9.6 ps at FF as on slice-r1 and slice-r2, static
drop 0.24% (1.68 mV), and 13.27 mW in the workload run (13.42 mW with the
bench before the repairs).

Top
---

Run top-p4 placed the top of ``99bb166`` on views of the placed slice-r3,
to read paths while the slice was routed. CUGR's routes of its placement
with ideal clocks gave the figures of top-f4t exactly (-458.9 ps, TNS
-5,459.5 ps, 9,457 nets over capacity), so the flow repeats on this machine.
Its tree stopped at once, because a placed slice's views have no clock tree
arc:

.. code-block:: text

   [ERROR FLW-0776] No slow view with a max_clock_tree_path arc for fre_slice.

The worst endpoint is ``cfg_timeout[7]`` of slice 7. Its path leaves the
east copy of the timeout register through the placement's buffers, and a
BUFx2 drives 68 fF of route to the first channel repeater, with a 1,066 ps
slew there and 352.8 ps of wire:

.. code-block:: text

     2   68.38  287.12  118.09  409.03 v place17837/Y (BUFx2_ASAP7_75t_L)
               1066.38  352.83  761.86 v strip_repeater_4157/A (BUFx6f_ASAP7_75t_L)
                               1080.09   data arrival time
                        -348.82  621.18   library setup time
                               -458.92   slack (VIOLATED)

The placement's repair, on estimated wires, left that net so, and only a
repair on global routes can see the route's length. The egress centre register (-429.9 ps) and the
egress slot count ``slots_left_q`` (-105.7 ps) follow.

Run top-h1 took the repaired RTL (``217d84a``) through the committed flow on
the final views of slice-r3, whose inputs now carry the 320 ps limit. After
placement setup stood at -3.04 ps: the second design repair that now
follows the setup repair's legalization (record *Slew and load at the slice
pins*) inserted 97 buffers on 50 nets. The tree levelled the slices' pins
and the top's registers (16,620 from 431.6 to 530.8 ps, median 477.2 ps)
and read -224.0 ps before its repair, with TNS -33,599 ps over 1,649
endpoints, against -590.9 ps and -28,431 ps on top-f4 of ``2b13c11``. Its
setup repair on the worst fifth of those endpoints reached -55.0 ps (TNS
-16,439 ps) after 40 iterations in about 13 minutes and -44.28 ps (TNS
-13,085 ps) after 190 iterations in 45 minutes, where top-f4 took under
4 s an iteration, and the run was stopped there. From iteration 100 on the
worst endpoint stayed at ``u_seq.match3_select[1]`` (-44.28 ps), a
register of the sequencer's match path, whose select now also takes the
entries that leave their flow; its path was not read. The reason for the
slower iterations was not looked into. No global route,
detailed route or sign-off of the repaired top has run, and the timed paths
that the gates on the handshake outputs add have not been read.

The sequencer's paths after the tree
------------------------------------

Read on top-h1's placement (ideal clocks, placement parasitics, SS), the
path into ``u_seq.match3_select[1]`` had 51.5 ps to spare, and after the
tree and 190 repair iterations it read -44.28 ps. It ran from ``u_seq.opened`` through the reduction of
the leave condition over the 64 entries and its broadcast back to every
entry (a BUFx6f with a fan-out of 22 after an AOI21). Commit ``6ad070e``
forms the leave, retire and free vectors bit by bit from the one-hot
candidate, so that the lookup waits for no reduction. The function is
unchanged: Yosys (``equiv_make``, ``equiv_simple``, ``equiv_induct``, on
the sequencer flattened with its memory as flops and its clock gates'
latches made synchronous by ``async2sync``) proved all 44,866 points of
the sequencer before and after it equal in 55 minutes, and left 128
unproven, ``retire_en`` of every entry among them, on a copy with
``retire_vector = leave_vector``. The script, with the sequencer of
``6ad070e~1`` renamed ``fre_seq_gold`` and the project's models of the clock
gate cell and the register file read first, is not a check of the
project::

    read_slang <models, rtl/fre_pkg.sv, fre_clock_gate.sv, fre_sram_tp.sv,
               seq_entry.sv, seq_release_queue.sv, fre_seq.sv>
               fre_seq_gold.sv --top fre_seq --top fre_seq_gold
    proc; opt_clean; memory; opt_clean; async2sync
    equiv_make fre_seq_gold fre_seq equiv
    hierarchy -top equiv
    equiv_simple; equiv_induct; equiv_status -assert

The top bench (16 of 16), coverage (9 of 9), mutants (28 of 30 and 19 of
20, the same survivors) and four-state (835 core and 83 APB edges) pass
on it.

Run top-h2 took ``6ad070e`` through the committed flow of that commit (8
threads, final views of slice-r3). Placement ended at -0.77 ps (+0.61 ps
before the second design repair, which inserted 53 buffers on 27 nets).
The tree levelled the top's registers as in top-h1 (16,620 from 438.8 to
531.1 ps, median 486.0 ps) and read -268.8 ps before its repair, with TNS
-16,474 ps over 606 endpoints (top-h1: -224.0 ps, -33,599 ps, 1,649
endpoints); the worst endpoint is now the enable of a clone of an
ingress clock gate. The setup repair reached -50.1 ps after 100
iterations in about 10 minutes and -46.7 ps after 131 in about 30, and
the run was stopped. Run top-h3 repeated it with ``-max_iterations 100``
(``11d585c``): its figures are the same iteration by iteration, and the
repair went on past iteration 100 at up to 50 s an iteration (-44.7 ps at
iteration 128), so that option was taken out of the flow again
(``9f18ab7``). The worst endpoints of the stalled repair are all in the
sequencer: ``u_seq.match2_next_lower[13]``, ``plain_held`` of entry 12
and ``plain_head[3]`` of entry 49. Top-h3 was left to run: after 179
iterations at -42.9 ps the repair's last phase swapped 490 cells to a
faster Vt and ended at +1.16 ps (TNS 0), 67 minutes in all; the hold
rounds then took 3,871 endpoints under 10 ps at FF to none in five rounds
with 5,453 delay cells, worst hold +7.31 ps, and the tree stage ended
after 1 h 52 min. So the repaired RTL meets setup and hold after its tree
on placement parasitics (picture of that database, ``scripts/layout_image.tcl``
at 1,400 pixels: ``pauillac_fre_repaired_cts.png``), with ``-max_iterations 100``, which the flow at
``9f18ab7`` no longer passes (not run without it to the end).

On top-h2's placement the path into ``u_seq.match2_next_lower[13]`` misses
by 4.6 ps with ideal clocks: from ``u_seq.match3_valid`` through three
buffers (fan-out up to 20), a NAND3 with a 158.8 ps slew and 14 more
cells to the lookup's forwarding of the entry opened in the same cycle;
``u_seq.match3_select[1]`` now has 23.1 ps, on a path from
``u_seq.opened``. So the change removed the path that top-h1 stalled on,
but the sequencer's match and drain paths all stand within a few ps of
the clock at placement, read 45 to 96 ps worse after the tree and its
repair (these two endpoints in top-h1 and top-h2), and the repair's
iterations win little of that back; in top-h3 its last phase, Vt swaps,
did. Why the tree costs these paths so much was
not read.

Design repair on the global routes (run top-gp1)
------------------------------------------------

The top's repair after global routing had fallen back to placement
estimates for every net at its first RSZ-0074, and those can't see a
route's length (top-p4). ``7ff5f2a`` and
``7d9d95f`` hold only the nets that stop it (their names read from the
log, since the error's message carries only its number) and run it again
on the global routes. Run top-gp1 tried that on top-h2's placement (a
script of this run, not in the flow: CUGR, then the same loop; ideal
clocks; 6 threads):

.. list-table::
   :header-rows: 1

   * - CUGR of the placement, ideal clocks
     - setup at SS (ps)
     - TNS (ps)
     - slew violators
     - nets over capacity
     - wire overflow
   * - top-p4 (``99bb166``, views of the placed slice-r3)
     - -458.9
     - -5,459.5
     - not counted
     - 9,457
     - 981
   * - top-gp1 (``6ad070e``, final views with the pin limits)
     - -221.6
     - -8,831.2
     - 17,738
     - 10,148
     - 984

The worst endpoints on these routes are the egress centre register (-221.6
ps with ideal clocks; the tree clocks it 100 ps late), the read-back
register ``u_regs.slice_rdata_q[7]`` (-125.7 ps), the ``plain_held``
registers of the pending entries (-54 to -63 ps) and ``cfg_timeout[6]``
into slice 7 (-57.3 ps), where ``cfg_timeout[7]`` was the worst at
-458.9 ps in top-p4. That path was not read; besides the RTL, the views'
pin limits and the second design repair after placement lie between the
two runs.

The loop held six nets in turn (``u_ingress.port_slice[1]``,
``seq_rel_data[14]``, ``seq_rel_data[35]``, ``fl_hash[5]`` and two
placement buffer nets, each with a route that misses one of its pins),
and each new attempt went further through the drivers, about 100 nets
repaired in all. The seventh attempt then stood for over 17 minutes at
the same driver, half-way through the design: a stack trace showed it in
FastRoute's maze routing of the nets that the repair had changed
(``GlobalRouter::updateDirtyRoutes`` under ``updateParasitics``), the
same incremental route that had not ended in run top-g5. The run was
stopped there. So on this placement, with over 10,000 nets over capacity,
no repair that routes its changes incrementally is practicable. Run
top-gp2 ran the same loop without ``global_route -start_incremental``: it
held the same six nets and stopped at the same driver, and a stack trace
showed the same FastRoute maze route, called from the parasitics update of
``repair_design`` itself. The top's congestion has to come down before its
global-route stage can repair it.

Run top-h3g read top-h3's finished tree on CUGR's routes (propagated
clocks, SS): setup -437.6 ps (TNS -11,070 ps), hold -51.0 ps, with 13,922
nets over capacity and a wire overflow of 1,404 (top-f5: -525.1 ps,
-33.8 ps, 13,769 and 1,740). The worst path is again ``cfg_timeout[6]`` into
slice 7: a BUFx2 of the placement drives 69.7 fF to the first channel
repeater, 494.2 ps of wire, as in top-p4. Then come the egress centre
register (-377.2 ps), ``cfg_timeout`` into slices 6, 5, 0 and 1 (-366.1 to
-124.9 ps), the sequencer's capture gate enable and ``cmp_ready`` (-164.9
and -152.8 ps) and the read-back register (-132.5 ps). The script stopped
with STA-0562 at a hold total that it asked for with a wrong option, after
these figures.

Run top-h3s then repaired setup on those routes with sizing and Vt swaps
alone (``repair_timing -setup -sequence "sizeup,vt_swap" -skip_buffering
-skip_gate_cloning -skip_buffer_removal -repair_tns 100``, 430 endpoints),
which add no net. In 20 iterations it took the worst from -437.6 to
-352.1 ps (``cfg_timeout[6]`` to -379.1 ps after 10), with 19 cells
resized; then it stood for over ten minutes, and a stack trace showed the
same FastRoute maze route under its parasitics update. It was stopped. So
even a resized cell sends its nets back to the incremental router, and on
this congestion that does not end.

What was not run
----------------

The top's tree stage of the repaired RTL finished once (top-h3, with
``-max_iterations 100``); its global-route stage, detailed route and
sign-off did not run, since the repair on global routes does not end on
this congestion (top-gp1, top-gp2). Gate-level simulation and the
crossing check of the top need its layout and did not run.

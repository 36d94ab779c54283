Repair on the top's global routes
=================================

The top's tree stage repairs setup and hold on placement parasitics, and
on CUGR's routes the same database reads -255.9 ps (run top-r6). The
flow's own repair at the global-route stage routes each changed net again
by FastRoute's incremental route, which has never ended on the top. The
repair on CUGR's routes now works as the post-route ECO does
(``flow/pauillac_fre/grt_eco.tcl``): the unchanged nets keep the parasitics
of CUGR's routes, each net that the repair changes is estimated from its
placement, and only the changed cells are legalized. It runs after the
global-route stage in steps of its own (``make top-grt``), each of which
routes the whole design with CUGR first: per round a setup step with the
slow corner alone and a hold step at both corners, then a last route
step. No round has finished on the top yet.

Mechanics on the slice
----------------------

The ECO was tried on a scratch copy of the slice's global route (run
slice-r9, FastRoute), with margins raised so that it had work to do
(setup 45 ps, hold 25 ps). A net that the repair did not change kept its
route's parasitics: after ``est::set_parasitics_src placement`` and a
repair, the slice read +20.9 ps as on its routes, against +30.8 ps with
every net estimated from placement. A second ``global_route`` in the same
session ran. The first version let the hold rounds legalize every cell,
which moved clock buffers, and hold fell from 25.0 to 13.2 ps on the new
routes. With every cell but the delay cells locked during the hold rounds,
it fell to 17.3 ps, and after a second round to 15.6 ps. Each new route
took 8 to 10 ps from the hold that the rounds had reached on estimates,
so the hold margin of the repair on CUGR's routes (10 ps) may not hold on
the next route; this is open. The committed steps, each a session of its
own (setup with the slow corner alone, hold, route), ran on the same copy
in 17 minutes on 6 threads: setup +18.7 to +21.2 ps, 6,327 delay cells to
25.0 ps of hold at FF and 31.3 ps at SS on estimates, and +19.0 ps setup
and 21.1 ps hold at FF on the last step's routes.

Hold at the slow corner
-----------------------

On CUGR's routes after the tree, the worst hold miss is at the slow
corner, not the fast one: slice 3's egress beats into
``u_egress.centre_beat_q``, which is clocked about 100 ps late, read
-63.4 ps at SS and -48.8 ps at FF (run top-r7). The delay chain of the late
clock grows more at SS than the short path from the slice next to the
centre. The tree stage's hold rounds judge the fast corner only, so the
hold rounds of the global-route ECO now judge both corners
(``hold_corners`` in ``flow/hold_batch.tcl``). The tree stage keeps the
fast corner, and its choices are unchanged.

Runs
----

Both top runs used the views of slice-r9 and the top RTL of ``79f3c72``,
on 8 threads each, side by side.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - slice-r9
     - ``make -f flow/Makefile slice-views NUM_CORES=8`` from synthesis (1 h
       50 min), then ``signoff run signoff/fre_slice.toml -j 4`` (28 min)
     - SIGNOFF PASS, 29 checks passed: setup +11.7 ps at SS, hold +4.2 ps at
       FF, 13.356 mW, cell area 7,314.1 um2, the figures of slice-r8
   * - top-r7
     - ``make -f flow/Makefile top-grt TOP_VIEWS_TARGET= NUM_CORES=8`` at
       ``455e8fa``
     - placed +0.42 ps; the tree's setup repair took 4,671 s (7,163 s in
       top-r6) to +0.00 ps, five hold rounds 5,853 cells, +9.52 ps; on
       CUGR's routes -255.85 ps (TNS -23,311.73 ps, 928 endpoints), hold
       -63.4 ps at SS and -48.8 ps at FF (445 endpoints), 420 slew
       violations, 12,919 nets over capacity, as top-r6. ECO round 1:
       design repair -170.0 ps (665 endpoints), 64 slew violations; setup
       repair on 203 of 1,019 endpoints at -51.4 ps (TNS -16,014 ps) after
       270 iterations (1 h 32 min), stopped
   * - top-r7n
     - as top-r7 with ``SKIP_CTS_FINISH_REPAIR=1`` (no repair in the tree
       stage)
     - on CUGR's routes after the tree -336.8 ps (TNS -66,893 ps, 2,483
       endpoints), hold -135.4 ps (2,134 endpoints), 469 slew violations,
       12,590 nets over capacity;
       design repair -261.0 ps (83 slew violations); setup repair on 609 of
       3,045 endpoints at -70.2 ps (TNS -25,897 ps) after 410 iterations in
       2 h; stopped by hand

The setup repair is the slow part at both stages. It runs on up to 8
threads (about 4 cores on average), and with the two runs side by side
each iteration took about 10 s. On the routes of top-r7n, the worst
endpoints that it stood on longest were the ingress into slice 7
(``u_slice_7/ing_data[86]``) and the sequencer's entries
(``u_seq.match2_next_lower[59]``, ``u_seq.g_entry[26]``).

What the worst path shows
-------------------------

On top-r7n's routes, ``u_ingress.g_launch[0].data_q[40]`` to slice 0
(-336.8 ps) leaves the launch register at 960.4 ps of clock and must
reach the slice's pin by 1,712.6 ps, since the slice's view asks for
379.9 ps of setup after its clock pin at 362.7 ps. A BUFx2 from the
placement's repair drives 73.2 fF, which took 406.5 ps of wire and a
1,219.5 ps slew. The three channel repeaters after it take 47 to 169 ps
each. The design repair on the routes took the run to -261.0 ps.

Setup repair with one corner
----------------------------

Runs top-r7 and top-r7n repaired inside the global-route stage, with both
corners loaded. A scratch session on top-r7's database before its repair,
routed again with CUGR and with the slow corner alone, read the same
-255.85 ps and -169.98 ps after the design repair, and its setup repair
then took 110 iterations in ten minutes, while top-r7's took 35 in the same
ten minutes (iterations 170 to 205; it had taken about 30 minutes for
iterations 30 to 140 with the local CI alongside). So the setup step now
runs with the slow corner alone, and the hold step loads both.

Routes read back from the database
----------------------------------

The ECO writes CUGR's routes before its first round (``5_1_grt_cugr.odb``).
Read back in a session of its own, that database timed on
``estimate_parasitics -global_routing`` gave -83.2 ps, not -255.85 ps, with
over 1,000 EST-0026 warnings ("Missing route to pin", first on the
placement's buffers and the delay cells). The clock nets lost most of their
wire: the launch register of ``g_launch[0]`` was clocked at 867.2 ps
against 976 ps in the stage, and slice 0's clock pin at 203.5 ps against
316.7 ps. So a scratch session that times a saved global route of the top
must route it again first.

Not done
--------

No round of the global-route ECO has finished on the top, so its result
on CUGR's routes, the detailed route, the post-route ECO and the top's
sign-off are open. The next run is ``make -f flow/Makefile top-grt
TOP_VIEWS_TARGET= NUM_CORES=8`` from top-r7's tree database, run alone.

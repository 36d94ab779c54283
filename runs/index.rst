Runs
====

Each run that decided something has a record beside this table. Slack is
setup slack at the slow corner (SS, 0.63 V, 100 C) from OpenROAD with
parasitics estimated from placement; hold, global-route overflow and DRC are
not measured before routing. Areas are standard cells and macros.

.. list-table::
   :header-rows: 1

   * - run
     - record
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - first-synthesis
     - *First synthesis of both levels*
     - both
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - slice 11,400; top 109,000 with its macros
   * - slice-place-first
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - -402.0
     - -46,182
     - not run
     - not run
     - not run
     - 12,569
   * - slice-timing r1
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - -62.5
     - -842
     - not run
     - not run
     - not run
     - 12,491
   * - slice-timing r2
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - +29.7
     - 0
     - not run
     - not run
     - not run
     - 12,482
   * - slice-timing r3
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 8 contexts
     - detailed placement
     - +54.5
     - 0
     - not run
     - not run
     - not run
     - 12,470
   * - slice-place-six
     - *Slice placement at 1.0 GHz*
     - ``fre_slice``, 6 contexts, 110.16 by 170.91 um
     - detailed placement
     - +0.9
     - 0
     - not run
     - not run
     - not run
     - 12,064 (66%)
   * - top-place-first
     - *Top placement at 1.0 GHz*
     - ``pauillac_fre``, slices of 8 contexts before their timing fixes
     - detailed placement
     - -650.7
     - -588,167
     - +38.6 (ideal clocks)
     - 15.7% of tiles in placement
     - not run
     - 13,208 of its own cells

Function runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``signoff run --only lock,design,bench``, both levels, six contexts
     - pass; ``bench_reentry_latency_cycles`` 18, ``bench_throughput_gbps``
       256, ``bench_egress_gbps`` 256; 15.5 s of simulation for the eleven
       runs
   * - ``signoff run --only mutants``, top, eight contexts (after the
       second bench pass)
     - 26 of 30 and 14 of 20 caught
   * - ``signoff run --only mutants``, both levels, six contexts, before the
       third bench pass
     - top 24 of 30 (bar 26), control passed; slice 24 of 30, control passed
   * - ``signoff run --only lock,design,bench,mutants`` (``make bench``) on a
       clean clone, after the third bench pass
     - slice: bench passed, mutants 28 of 30 and 17 of 20, passed; top: bench
       passed, mutants 25 of 30 (open in ``signoff/pending``) and 14 of 20
   * - ``signoff run --early``, slice on ``3_place.odb`` and top on
       ``1_2_yosys.v``
     - lock, placement, exceptions, constrained and sdc passed at both levels
   * - ``make model``
     - protocol 549,995 states in 11 to 13 s, pipeline 867,334 states in
       60 to 72 s, no error; 15 of 16 weakened variants give a
       counterexample

Slew and load at the slice pins
===============================

The slice's timing views came from ``write_timing_model`` with no
``max_transition``, no ``max_capacitance`` and no library default, and their
setup and hold tables are scalar. The top therefore took every slice input
as a sharp edge, its repair had no limit to meet at a slice pin unless a
standard cell on the same net carried one, and flat timing reported setup
and hold only. Nothing judged the slew that reaches a slice pin or the load
on a slice output.

The fix, now in the flow:

- ``flow/write_views.tcl`` writes the kit's ``default_max_transition``
  (320 ps at every corner) as the view's default and as ``max_transition``
  on each of the 437 signal inputs, and on each output the
  ``max_capacitance`` of its driver less the wire and pins inside the
  slice (84.2 to 92.2 fF on the placed slice). The 8 outputs that TIELO
  cells drive get no limit, since the cell has none.
- ``flow/place_repair.tcl`` runs ``repair_design`` again after the setup
  repair has been legalized, and legalizes once more.
- ``scripts/flat_timing.tcl`` judges every slice pin for slew and load and
  fails on any pin over its limit.

The views are written with no driving cell on the clock port, as before:
on the placed slice the model's min clock tree arc is 0 ps, and 32.3 ps
with the driving cell. ``signoff run --early`` on the top's synthesis, with
the new views, passed exceptions, constrained and sdc.

Runs
----

All three runs place the top's synthesis of ``99bb166`` on views of the
placed slice of run slice-r3, with the committed settings
(``make -f flow/Makefile top-place``, 4 threads). Slews are read at SS with
the top's placement parasitics, at the slice pins as the views see them;
the flat figures come from ``scripts/flat_timing.tcl`` on both placed
databases (func, SS, ideal clocks), at the cells inside the slice.

.. list-table::
   :header-rows: 1

   * - run
     - views
     - placement repair
     - data inputs over 320 ps
     - worst data input (ps)
     - flat: worst data input (ps)
     - output load nearest its limit (fF)
   * - top-sl0
     - no limits
     - committed
     - 52
     - 368.6, ``u_slice_4/ing_data[40]``
     - 368.9
     - 24.2 against 84.3
   * - top-sl1
     - with limits
     - committed
     - 49
     - 362.9, ``u_slice_4/ing_data[40]``
     - not run
     - 23.4 against 84.4
   * - top-sl2
     - with limits
     - with the second design repair
     - 0
     - 313.3, ``u_slice_4/ing_data[10]``
     - 313.4
     - 23.3 against 84.4

On run top-sl1 the design repair on the global placement left no slice
data input over the limit (72 before it). The setup repair's legalization
then moved cells in the centre up to 82.9 um, and the broadcast nets into
slice 4 came out over it again. The worst one is driven by an INVx1 that
moved 20 um west, which took its own slew from 286 to 347 ps. The views
alone changed little, because most broadcast nets also feed a channel
repeater that carries the same limit. The second design repair on run
top-sl2:

::

    [INFO RSZ-0034] Found 50 slew violations.
    [INFO RSZ-0038] Inserted 99 buffers in 50 nets.
    max displacement           36.2 u
    worst slack max -0.31

The setup repair of run top-sl1 had ended at +0.33 ps.

What is left open
-----------------

Flat timing of run top-sl2 still fails on the test nets:

::

    FAIL: flat timing: negative setup slack in func slow, 5 slice inputs over their slew limit in func slow, 7 slice outputs over their slew limit in func slow

The 5 inputs are ``scan_en`` pins, which reach the placed slice's scan_en
net of about 9,800 loads before the slice buffers it, and the 7 outputs are
``scan_out`` pins of slices 0 and 4 (worst 398.8 ps), whose top nets are
buffered before global routing. The same buffering tried on run top-sl2
left ``test_mode`` at 198 ps or less and ``scan_en`` at 10.7 ns, because the
placed view's ``scan_en`` pin holds 11.2 pF. The slow view of the routed
slice of run slice-r3 (its filled database before the ECO, with the ECO's
extraction) gives that pin 10.2 fF and its outputs limits of 81.9 to
92.1 fF; the top was not placed on it.

The tree and global-route stages, a routed top and sign-off's electrical
check on the slice pins were not run. Both stages legalize their hold cells
after their last design repair, as placement did before this fix. Flat
timing can't judge the 408 slice inputs that drive no cell inside a slice
(for example ``ing_user[47:32]``), and only the views cover them.

The new check was seen to fail on a bad input:
``tests/cases/flat_timing_slew.sdc`` (limits of 5 ps and 0.1 fF) gave
3,077 inputs and 3,288 outputs over their slew limit and 3,256 outputs over
their load limit on run top-sl2.

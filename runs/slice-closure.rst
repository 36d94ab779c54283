Slice closure on the new floorplan
==================================

The slice of the new floorplan (90.936 um wide, bus pins in lines along the
logic band's edges) was built from synthesis to its final database for the
first time, on the RTL whose root clock gate takes its enable from flops
(8d5f0e9), and then on the RTL of 2544069. Stages ran with 8 threads to
global routing and 6 for detailed routing and the ECO
(``make -f flow/Makefile slice-grt``, ``slice-route``, ``slice-final`` with
``FLOW_WORK`` set to the run's folder).

Root gate and the timeout gate (runs slice-s1 and slice-s2)
-----------------------------------------------------------

With the enable built from flops, the root gate no longer limits the slice.
After the tree's repair run slice-s1 missed setup at one endpoint by 7.8 ps,
and after the repair at global routing by 22.8 ps, both at the timeout
copy's clock gate::

    Startpoint: cfg_timeout[12] (input port clocked by core_clk)
    Endpoint: u_holes.u_timeout_gate.u_icg
    ...   XNOR2x2, OR4x1, OR4x2, OR2x2  1273.2   data arrival time
    ...   u_holes.u_timeout_gate.u_icg/CLK   1333.1
                                   -22.8   slack (VIOLATED)

The gate is clocked at 333 ps and its 16 registers at 462 ps, while the
input's budget counts from the registers' tree, so a 16-bit compare of a
slice input had about 160 ps. Extracted after routing the miss was 60.6 ps,
which the ECO's repair could not reduce (57.3 ps). The compare is now
registered (``timeout_changed_q``, commit 2544069), so that the timeout copy
follows the register one cycle later; ``due_check_q`` still announces the due
flags, because the compare stays true until the copy has changed.

The first tree of run slice-s2 showed a fault of the tree's completion
script. The SRAM clock buffers climb two levels from the nearest leaf, and
for three SRAMs of the north row that reached the root gate's own net. Its
ICGx1 then drove 25.4 fF over 100 um at a slew of 405 ps, and setup was
-124.2 ps after the tree and -148.3 ps after global routing. The climb now
stops below any net that a clock gate drives (commit 6927d11), and the
second tree of the run passed:

.. list-table::
   :header-rows: 1

   * - run
     - after the tree's repair
     - after global routing and its repair
     - detailed route
   * - slice-s1 (8d5f0e9)
     - -7.8 ps, 1 endpoint
     - -22.8 ps setup, +5.0 ps hold, no overflow
     - 0 violations, 33 min, 16.4 GB
   * - slice-s2, first tree (2544069)
     - -124.2 ps, 6 endpoints
     - -148.3 ps
     - not run
   * - slice-s2, second tree (2544069)
     - +1.1 ps
     - +27.2 ps setup, +14.4 ps hold, no overflow
     - 0 violations, 33 min

Hold repair stopped at its buffer bound in both stages (2,648 buffers after
the tree, 1,914 after global routing), with every hold check met at its
margin's end except a few scan-in pins within 1 ps of zero after the tree.

ECO stage
---------

The ECO's incremental route of the touched nets, with the guides of the
other nets cleared, stalled at 19 violations on run slice-s1 and grew past
38 GB within 15 router iterations until the machine stopped it. The stage
now writes its repaired database and routes the slice again in full from a
new global route in a session of its own (``flow/eco_route.tcl``, commit
70f9cf4). That route converged with no violation and no open net on all
three ECOs it ran (slice-s1, slice-s2, slice-s2e2), in 38 minutes on 6
threads. It does not keep the routed wires, so the margins of the repair
must cover the change: on run slice-s2, whose repair used margins of 10 ps,
setup fell from +12.2 ps to -2.2 ps at the slow corner and hold at the fast
corner from +10.0 ps to +6.5 ps (OpenRCX). The Makefile now sets a setup
margin of 30 ps and a hold margin of 15 ps (run slice-s2e2).

Sign-off
--------

``signoff run signoff/fre_slice.toml -j 4`` with ``-D flow=`` the run's folder:

.. list-table::
   :header-rows: 1

   * - run
     - ECO
     - setup SS / hold SS / hold FF (ps)
     - electrical
     - result
   * - slice-s2n
     - none
     - +12.2 / +18.6 / +5.1
     - 40 pins over the 320 ps slew limit (worst 339.3 ps)
     - 25 checks pass; electrical fails
   * - slice-s2
     - margins 10 ps, 77 cells, 154 nets
     - -2.2 (one endpoint, ``u_read.fifo_rd_q[1]`` to ``eg_data[9]``) / +15.7 / +9.2
     - passes
     - 26 checks pass; slack fails
   * - slice-s2e2
     - margins 30 and 15 ps, 519 cells, 1,043 nets
     - see below
     - passes
     - SIGNOFF PASS, 28 checks pass

In each run the static IR drop is 0.24% (1.7 mV) against the slice's 0.6%,
DRC and LVS pass, and the slice draws 13.4 mW in sign-off's workload run
(22.0 mW in run slice-lean-1, before the gates opened only with work).

.. image:: fre_slice_closure_routed.png

The routed slice of run slice-s2 (``scripts/layout_image.tcl`` with
``ROUTING=1``, ``QT_QPA_PLATFORM=offscreen``, reduced with ``convert -resize
400x -colors 64``): the SRAM rows north and south with their access
channels, and the logic band between them.

Sign-off of run slice-s2e2
--------------------------

The ECO with the new margins repaired setup to +35.4 ps and hold at the fast
corner to +12.9 ps before its route, and the routed slice read +26.0 ps and
+8.9 ps in OpenRCX. ``signoff run signoff/fre_slice.toml -j 5 --record``
on it (18 minutes) gave::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    SIGNOFF PASS fre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the slice's row of ``runs/signoff.csv``. Its setup slack is +26.0 ps at SS, hold
+20.9 ps at SS and +9.6 ps at FF, the clock reaches the registers at 443 ps
at SS, the static drop is 0.24% (1.7 mV) and the slice draws 13.4 mW.

What was not run
----------------

The top has not been built on the views of this slice. The views for the
top's tree must come from the routed slice (``make slice-views``), since
the placed slice's views carry no insertion delay to balance against. The
slice's gate-level power at idle and 25% load (``scripts/power/run_power.sh``)
has not been run on this netlist.

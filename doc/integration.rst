Integration
===========

Pauillac-FRE is delivered as one hard block, ``pauillac_fre``, a strip of
988.5 by 197.7 um with eight copies of the slice partition ``fre_slice``
inside it. It sits between the parser to its north and the queue manager to
its south. You connect it with two 256-bit AXI4-Stream interfaces and a
descriptor input to the parser, a release output to the queue manager, APB3
and scan from the west, and the power grid from bumps above it. The behaviour
at the ports is specified in *Interface*.

The block is not signed off. The figures on this page come from the runs
that they name, which are the latest routed runs of each level (run
slice-lean-1 for the slice and run top-balanced-1 for the top, built on the
RTL before the egress change). They will be replaced by those of the release
build, which has not been made yet.

Hand-off views
--------------

You get the views from ``make handoff``, which reads the final database of
each level and the output of its sign-off run, and writes everything under
``build/handoff``. Run ``make signoff`` first. Each input can be pointed
elsewhere with a variable (``HANDOFF_TOP_RESULTS``, ``HANDOFF_TOP_SIGNOFF``,
``HANDOFF_SLICE_VIEWS`` and so on, listed at the top of
``scripts/handoff/handoff.mk``), and ``HANDOFF_TOP_RUN`` and
``HANDOFF_SLICE_RUN`` name the runs in the manifest.

.. list-table::
   :header-rows: 1

   * - file (``LEVEL`` is ``pauillac_fre`` or ``fre_slice``)
     - contents
     - made from
   * - ``LEVEL.gds``
     - layout, the top's with the slice's layout eight times in it
     - the flow's ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract with pins, supply pins and obstructions
     - the final database
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model of each corner, written in a session of its own with
       ``scan_en`` free so that one model serves both modes
     - the final database with sign-off's parasitics (the top) or the
       flow's (the slice, whose views the top was built on)
   * - ``LEVEL.v``, ``LEVEL.pg.v``
     - final netlist without and with supply ports, in which the top
       instantiates ``fre_slice``
     - sign-off's export of the final database
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets
     - sign-off's extraction
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, in ps and fF
     - the committed constraints, resolved on the final netlist at SS
   * - ``LEVEL_scan_chains.txt``
     - length and inversions of each chain
     - the final database
   * - ``reports/timing/MODE_CORNER/``
     - sign-off's setup, hold, slew, capacitance, fanout, skew and pulse
       width reports
     - sign-off's timing check
   * - ``reports/ir_VDD.log``, ``reports/ir_VSS.log``
     - static IR report of each rail
     - sign-off's IR check
   * - ``power/``
     - the three power measurements and their ratios
     - ``scripts/power/run_power.sh``
   * - ``mbist/``
     - memory BIST runs on the final netlists
     - ``scripts/handoff/mbist.sh``
   * - ``MANIFEST``
     - size, SHA-256, level, run and commit of every file above
     - ``scripts/handoff/manifest.py``

The constraints that the repository keeps count the port budgets from the
mean clock arrival at the block's registers, through a procedure of the sign-off
tool. The hand-off SDC has that arrival resolved, so each budget is written
against the clock pin of a register that lies at the mean (``-reference_pin``).
Use it when you time the block's netlist with its parasitics. When you time
the chip with the block's Liberty model, the model already holds the block's
clock tree, and the budgets below apply at the pins.

The SRAM views (``fakeram_256x64`` and ``fakeregfile_64x64``) are the ASAP7
platform's and are not copied. They have no layout, so both GDS files hold
them as empty cells that you must fill from the platform. Their models are
abstract and have only a typical view, so every timing and power figure
that rests on them is an estimate.

Checks made by ``make handoff``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target fails when any of the checks below fails, and it prints what it
read and found at each step.

.. list-table::
   :header-rows: 1

   * - check
     - tool
     - fails when
   * - sources
     - Python
     - a database, layout or slice view is not one that the level's sign-off
       run read, or no commit holds the RTL, bench and constraints that it
       read
   * - netlist
     - OpenROAD
     - the netlist does not link against the kit's LEF and Liberty and the
       hand-off views of the slice
   * - abstract and timing views
     - OpenROAD
     - a port of the netlist has no pin in the LEF or the Liberty, or the
       latest clock to output does not shrink from the slow to the fast model
   * - parasitics
     - sta
     - a driver with loads has no parasitics in a corner's SPEF
   * - constraints
     - sta
     - a mode's constraints do not read on the annotated netlist
   * - layout
     - KLayout
     - the top cell is not the level's, the outline differs from the LEF,
       a cell other than an SRAM is empty, or the slice inside the top
       differs from the slice's own GDS
   * - scan chains
     - OpenROAD
     - a chain breaks, a scan flop is on no chain, or a flop, clock gate or
       slice does not take ``scan_en``
   * - power and BIST
     - Verilator, sta
     - a measurement could not be made, or a BIST run does not pass

``make handoff-cases`` damages a copy of each view (a net dropped from the
SPEF, a pin from the LEF, the slow model in place of the fast one, a renamed
top cell, a netlist whose first bank never writes) and checks that each
read-back fails. ``make handoff-mbist`` runs the memory BIST alone, and
``make handoff-image`` draws the routed top for the README.

On the top of run top-balanced-1 with the slices of run slice-balanced-1,
which it was built and signed off with, every check passes and the target
takes 55 minutes, most of it in the power measurement. With the slices of
run slice-lean-1 every read-back passes but two, which show that the two
runs do not belong together. The top's sign-off run read the slice views of
run slice-balanced-1, not those of run slice-lean-1, and the top's GDS holds
that slice (510,092 shapes against 506,855). A release build of both levels
from one checkout has neither fault.

Ports and budgets
-----------------

Each port is registered next to its pin. A budget is the input or output
delay outside the block, counted from the mean arrival of the port's clock at
the block's registers, with a minimum delay of 0. The block is timed with a
``BUFx2_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - pins
     - edge
     - clock
     - budget outside the block
   * - fragment stream in
     - ``frag_*``
     - 355
     - north, centre
     - ``core_clk``
     - 400 ps
   * - datagram stream out
     - ``dgram_*``
     - 355
     - north, centre
     - ``core_clk``
     - 400 ps
   * - descriptors in
     - ``desc_*``
     - 66
     - north, centre
     - ``core_clk``
     - 400 ps
   * - release out
     - ``rel_*``
     - 66
     - south, centre
     - ``core_clk``
     - 500 ps
   * - APB3
     - ``apb_*``
     - 83
     - west
     - ``apb_pclk``
     - 5 ns
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 74
     - west
     - ``core_clk``, chain 3 on ``apb_pclk``
     - 5 ns in scan shift
   * - clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - north, centre
     -
     -

In functional mode ``scan_en`` and ``test_mode`` are 0, ``scan_out`` is 0,
and the scan ports take a nominal 100 ps. Inside the block the slices'
``scan_out`` pins are set to 0 in that mode, and their ``scan_in`` pins take
hold checks but no setup check, because each reaches only scan inputs whose
enables come from ``scan_en``. The scan shift script fails when its trace
finds a chain that breaks either rule. The resets are bounded to 1.0 ns
from their pins to the reset synchronizers and have no hold check, because
they are asserted asynchronously.

The block's M1 to M7 are its own, and M8 and M9 carry its grid. Don't route
chip signals over the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - mean arrival at the registers (SS, TT, FF)
   * - ``core_clk``
     - 1.0 GHz
     - 100 MHz
     - 1,026, 805 and 681 ps
   * - ``apb_pclk``
     - 100 MHz
     - 100 MHz
     - 171, 123 and 97 ps

The two clocks are asynchronous and every crossing between them goes through
a synchronizer. The arrivals are sign-off's figures for run top-balanced-1.
The top's port registers lie within 42.3 ps of the mean arrival at SS, and
the spread over all its registers is 382 ps. The block's clock tree sits between
the pin and the registers, so your tree must deliver ``core_clk`` to the
block's pin earlier than to the parser's and queue manager's registers by the
block's mean arrival, or the port budgets don't hold. In the slow model the
latest output outside the scan chains, ``rel_data[56]``, changes 1,223.5 ps
after ``core_clk`` rises at the pin (930.2 ps in the typical model and
768.5 ps for ``dgram_tdata[171]`` in the fast one), and the latest
``scan_out`` 3,540.2 ps after it (with the slice views of run slice-balanced-1,
which the top was built on).

Each slice has its own tree behind a clock gate at its root (mean arrival
444, 318 and 247 ps at SS, TT and FF in run slice-lean-1). The top feeds the
slices' clock pins from a trunk of its own, and starts its own tree after a
delay chain that brings its registers level with the slices' registers, so
that the buses between them see one clock. In run top-balanced-1 the top's
registers come 51 ps after the slices' registers. In run top-lean-grt-1 the
gap is 13 ps, but that run stopped after its global route.

Resets
------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain, so you can release them in either order.

.. list-table::
   :header-rows: 1

   * - reset
     - alone it
     - while it is low
   * - ``core_rst_n``
     - drops every fragment, context, pending entry, held descriptor and
       counter, and returns ``TIMEOUT`` and ``SCRATCH`` to their reset values
     - ``frag_tready``, ``desc_ready``, ``dgram_tvalid`` and ``rel_valid``
       are 0, and an APB access completes with ``apb_pslverr`` 1 and changes
       nothing
   * - ``apb_presetn``
     - returns the APB slave to idle and leaves the core untouched
     - ``apb_pready`` is 0

Hold ``core_rst_n`` low for at least 16 ``core_clk`` cycles. The block
accepts a first beat or descriptor four ``core_clk`` cycles after
``core_rst_n`` rises, and an APB access that starts after the release has
passed the synchronizer completes normally. After a core reset the parser
must abandon every packet that the reset cut and send no REENTRY for a
packet returned before it (*Interface*, section *Ordering*).

Power grid and bumps
--------------------

The block's grid takes its supply from bumps on a 50 um pitch for each rail.
The chip's bump array must match the positions below over the block's
outline, and the IR analysis takes each bump as an ideal source.

.. list-table::
   :header-rows: 1

   * - rail
     - bumps
     - columns (x, um)
     - rows (y of the pad centre, um)
   * - VDD
     - 80, a 16 um pad each
     - 20, from 36.7 to 986.7
     - 4, at 37.2, 87.2, 137.2 and 187.2
   * - VSS
     - 80, a 16 um pad each
     - 20, from 11.7 to 961.7
     - 4, at 12.2, 62.2, 112.2 and 162.2

Each bump lands on an M9 strap of its rail. M8 and M9 form a mesh of both
rails over the whole outline (M9 straps every 10 um a rail, every fifth one
under a column of bumps, and M8 straps every 6 um a rail), M6 and M7 straps
carry the rails down to the slices' M5 straps and the top's cells (over
each slice the M7 straps stop 1.5 um short of its two pin lines), and each
slice has M5 straps over its whole area down to its M1 and M2 rails. The
register file of the hold memory has denser M5 to M7 straps of its own.
The bump points in sign-off's configuration were generated by
``scripts/bump_sources.tcl`` from the first pass's grid, whose M9 straps
stood only under the bumps, and each of them lies on an M9 strap of the
present grid.

Sign-off puts 219.2 mW into the top's IR analysis in run top-balanced-1,
which is 313 mA for each rail at 0.7 V and 3.9 mA per bump on average. The
per-bump current is not reported. The present grid has not been through
sign-off yet. Its drop was estimated on the placed top before routing (run
top-grid-2), with the bumps as the only sources, as sign-off places them.

.. list-table::
   :header-rows: 1

   * - level
     - static drop, limit at full load
     - VDD
     - VSS
     - run
   * - top, from the bumps, grid of the first pass
     - 1.8%
     - 5.16% (36.2 mV), worst at the hold memory
     - 3.39%
     - top-balanced-1
   * - top, from the bumps, present grid, estimate before routing
     - 1.8%
     - 0.97% (6.8 mV), worst at slice 1
     - 0.91%
     - top-grid-2
   * - slice, from its M5 straps
     - 0.6%
     - 0.36%
     - 0.33%
     - slice-lean-1

The limit of 3% per rail at 1.25 times full-load power is 2.4% at full
load, which is shared between the levels because their drops add. Any drop
in the package and the bumps themselves is yours to allow for.

Test
----

Scan chains
~~~~~~~~~~~

Set ``test_mode`` and ``scan_en`` to 1 and shift at 100 MHz on ``core_clk``
and ``apb_pclk``. Every flip-flop but the synchronizers is on a chain, and
each scan flop passes its data on inverted, so a chain of odd length inverts.
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain ``n``.

.. list-table::
   :header-rows: 1

   * - chains
     - part
     - clock
     - length of each
   * - 0, 1, 2
     - top
     - ``core_clk``
     - 5,343, 5,344, 5,344
   * - 3
     - top, APB slave
     - ``apb_pclk``
     - 80
   * - 4 + 4 s + k, k from 0 to 3
     - chain k of slice s
     - ``core_clk``
     - 2,431, 2,432, 2,431, 2,432

The lengths are those of run top-balanced-1 with the slices of run
slice-balanced-1, 93,919 flip-flops in all, so a full load takes 5,344 shift
cycles. The hand-off lists the chains of the delivered databases in
``LEVEL_scan_chains.txt``. ``test_mode`` is read by no logic, and ``scan_en``
alone switches the scan flops and the clock gates' test enables.

Memory BIST
~~~~~~~~~~~

Each slice tests its eight banks with March C- on request over APB. Run it
only while no traffic flows, because it overwrites the slice's data, and the
slice takes no beats while it runs. For each slice ``s`` from 0 to 7:

1. Write 1 to ``BIST_CTRL`` at 0x114 + 0x40 s.
2. Read ``BIST_STATUS`` at 0x118 + 0x40 s until bit 0 (busy) is 0 and
   bit 1 (done) is 1. This takes about 3,000 ``core_clk`` cycles.
3. Bits 15:8 of ``BIST_STATUS`` name the failing banks, and must be 0.

You can start all eight slices one after the other and then read each status.
The testbench's ``mbist`` run does so, sends traffic while the slices test
and after they finish, and checks every status. ``make handoff`` runs it on
the routed top with its eight routed slices, all of them gate-level netlists
without delays, from two random starts and from all ones. Sign-off's own gate
simulation runs it as well, on each level's final netlist with the other
level as RTL, from three random starts and from all ones. On the top of run
top-balanced-1, with the slices of run slice-lean-1 and with those of run
slice-balanced-1, every run passes and each slice reports done with no
failing bank. No run with delays is made, since the top misses timing.

Power
-----

The three measurements are the testbench's ``workload`` run (minimum-size
fragments on every slice while datagrams drain), its ``idle`` run (clocks
running, no traffic) and its ``load25`` run (25% offered load).
``scripts/power/run_power.sh`` simulates each run on the final netlists of
both levels, records the activity of each cell over the run's measurement
window, and reports power in sta at the typical corner with the slow
corner's extracted parasitics. Standard-cell power is the total less the
SRAMs, whose models are abstract.

.. list-table::
   :header-rows: 1

   * - measurement
     - standard-cell power
     - share of full load
     - limit
   * - full load (``workload``)
     - 72.2 mW
     - 100%
     -
   * - idle
     - 12.0 mW
     - 16.6%
     - 15%
   * - 25% offered load (``load25``)
     - 40.1 mW
     - 55.5%
     - 45%

The figures come from the slices of run slice-lean-1 and the top of run
top-balanced-1, whose clock tree of BUFx24 cells draws most of the top's
9.7 mW at idle. Both ratios are over their limits. With the slices of run
slice-balanced-1, whose tree is of BUFx24 cells too, the same runs give
82.0, 14.7 and 49.1 mW (18.0% and 59.9%).

Known limits
------------

- The block is not signed off at either level, and the open items below
  stand.
- The SRAM models have only a typical view and no layout.
- ``test_mode`` is read by no logic.
- A descriptor released with bit 62 set has left out of order, and the
  counters ``ORDER_BREAKS`` and ``AGED_OUT`` count such releases.
- The parser must follow the ordering rules in *Interface*, section
  *Ordering*, or the block doesn't keep the order of a flow.

Open items
----------

Every item below stands in ``signoff/pending`` with its figure, and is
repeated here for your planning.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - slice setup
     - -16.0 ps at SS at one endpoint, with hold met at every corner
     - slice-lean-1
   * - slice clock slew
     - one register clock pin at 62.4 ps against 60 ps at TT
     - slice-lean-1
   * - top setup and hold
     - setup -1,365 ps at SS (4,455 endpoints), hold -369 ps at FF (4,828
       endpoints), with no timing repair after placement
     - top-balanced-1
   * - flat timing across both levels
     - setup -1,450.9 ps at SS, hold -384.3 ps at FF in functional mode
     - slice-balanced-1, top-balanced-1
   * - top slew and capacitance
     - 1,261 pins over the 320 ps slew limit, 36 over the capacitance limit
     - top-balanced-1
   * - top clock slew
     - one register clock pin at 96.8 ps against 60 ps at TT
     - top-balanced-1
   * - top routing
     - 3,025 violations left after two router iterations, which give DRC
       356 markers and LVS 80 shorts
     - top-balanced-1
   * - top global route
     - 16,708 nets over capacity, 6,699 wire overflow
     - top-lean-grt-1
   * - top static IR
     - 5.16% on VDD and 3.39% on VSS against 1.8%
     - top-balanced-1
   * - power ratios
     - idle 16.6% against 15%, 25% load 55.5% against 45%
     - slice-lean-1, top-balanced-1
   * - levels
     - the slice's own sign-off fails, so the top's check of its levels fails
       too
     - top-balanced-1
   * - slice start utilization
     - 45.7% at synthesis and 46.9% placed against 53%
     - frozen outline
   * - top placed slack
     - -149.5 ps at SS after placement against an aim of -50 ps
     - frozen outline
   * - top slice views
     - the top's database keeps the LEF of the placed slice it was created
       with
     - top-balanced-1
   * - records
     - no row yet in ``runs/signoff.csv`` for either level
     -

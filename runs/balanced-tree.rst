Balanced clock tree
===================

Both levels rebuilt from synthesis with the clock tree balanced after the
tree builder (``flow/balance_clock.tcl``, sourced by ``cts_finish.tcl``):
run slice-balanced-1 (``make -f flow/Makefile slice-final``, 8 threads) and
run top-balanced-1 (``top-grt`` with 6 threads, then ``top-final`` with 10),
with the slow and fast corners loaded. The top was placed on views of the
slice's placed database, built its tree on views of the slice's tree-stage
database, and was routed and finished with the views of the slice's final
database (see *Top* below).

Why the tree is balanced
------------------------

The slice's earlier rebuild (record *Frozen outline*, *Slice rebuild with
the fixes*) stalled in hold repair after global routing at -30.6 ps on
scan-in paths into a late leaf. Read on that rebuild's routed database at
FF, the 598 registers right under the slice's root clock gate, behind five
of the tree builder's delay buffers, were clocked at 346 ps against a median
of 292 ps for all registers (576 against 507 ps at SS); at the tree stage,
with estimated wires, they were 58 ps late as well, so the skew came from
the tree builder and not from routing. The SRAM clock pins lay between 229
and 314 ps at FF. Scan-in paths from the median registers into the late
ones missed hold at 6,259 endpoints (worst -81 ps) and the port registers
among them broke the port-register skew limit (69.9 ps against 50 ps).

The balancing takes buffers off the end of each of the tree builder's delay
chains (``delaybuf_*``) until the registers below the chain come within half
a stage of their clock's median register, and puts delay buffers in front of
each SRAM's clock buffer, or moves it up the tree, until the SRAM's clock pin
does too. Each arrival is read from the timer with the tree's estimated
wires.

Slice
-----

Tree stage, from the log of run slice-balanced-1::

    [INFO FLW-0802] Balanced the tree: 6 delay buffers out, 19 SRAM delay buffers in, 0 SRAM moves up.
    [INFO FLW-0804] Clock core_clk: 9734 registers from 464.7 to 518.9 ps, median 487.7 ps, 10th and 90th percentiles 475.3 and 505.0 ps.

The SRAM clock pins then lay between 465.4 and 487.9 ps (SS). The delay
chain in front of the root gate's own 598 registers lost 2 of its 5 buffers
(their mean arrival 564.8 ps against the median 487.9 ps). Repair at the
tree stage:

- setup: 57 endpoints, repaired to +0.6 ps (15 buffers, 41 cells resized);
- hold: 5,749 endpoints under the 10 ps margin, repaired to the margin
  (+10.0 ps) with 601 buffers, within the bound of 6% of the instances. Before
  the balancing the same repair had stalled (2,658 buffers, the bound reached,
  -30.6 ps left after global routing).

Global routing had no overflow::

    M2              334421        127924           38.25%             0 /  0 /  0
    M3              489325        263281           53.80%             0 /  0 /  0
    M4              375836        140432           37.37%             0 /  0 /  0
    M5              359015        108390           30.19%             0 /  0 /  0

Repair after it, with global-route parasitics: 36 setup endpoints to
+2.5 ps, then 763 hold endpoints from -11.95 ps to the 10 ps margin with 988
buffers; the stage ended at +2.4 ps of setup slack. Detailed routing (8
threads, 78 minutes, 21 GB) went from 11,996 violations after its first pass
to 2,451, 1,802, 68, 10, 8, 8 and none.

.. image:: fre_slice_balanced_routed.png

Slice sign-off
--------------

``signoff run signoff/fre_slice.toml -j 4`` on the final database of run
slice-balanced-1 (59 minutes), verdict and check lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 47 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  size         2 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  lvs          7 of 7 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 341 s
    PASS  crossings    2 of 2 items passed, 606 s
    OPEN  electrical   7 of 13 items passed, 888 s
    FAIL  parasitics   3 of 4 items passed, 890 s
    PASS  corners      11 of 11 items passed, 892 s
    OPEN  slack        31 of 36 items passed, 892 s
    PASS  bench        14 of 14 items passed, 1458 s
    PASS  macros       7 of 7 items passed, 1607 s
    PASS  coverage     8 of 8 items passed, 2048 s
    PASS  routing      6 of 6 items passed, 2302 s
    FAIL  power        3 of 4 items passed, 2435 s
    OPEN  ir           0 of 2 items passed, 2736 s
    PASS  exceptions   3 of 3 items passed, 2744 s
    FAIL  clocks       10 of 11 items passed, 2746 s
    PASS  constrained  19 of 19 items passed, 2746 s
    PASS  sdc          20 of 20 items passed, 2748 s
    FAIL  gatesim      22 of 23 items passed, 3025 s
    PASS  drc          3 of 3 items passed, 3354 s
    PASS  rtl          6 of 6 items passed, 3377 s
    PASS  mutants      2 of 2 items passed, 3523 s
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fre_slice (not signed off): 20 passed; failed: gatesim, power, parasitics, clocks; open: ir, slack, electrical, record

Each FAIL is a pending row with nothing left under it (``fail pending/*:
nothing fails under the pending row fre_slice:gatesim: remove the row``):
the gate-level bench, the workload power run, the parasitics of every net and
the port-register skew now pass, and their rows are gone. What is left:

- ``slack``: setup -11.8 ps at SS (15 endpoints, worst
  ``u_read.job_done_ctx[0]`` to ``u_read.const_save_q[7]``); hold -5.9 ps at
  FF (15 endpoints, worst ``u_read.pq_user_q[9]`` to the scan input of
  ``u_read.g_bypass[3].hash_q[9]``) and -1.0 ps at TT (2 endpoints), in both
  modes. Against 138 setup and 56 hold endpoints, -71.2 and -17.0 ps, in run
  slice-frozen-1.
- ``electrical``: 26 pins over the 320 ps slew limit at SS, 18 at TT and 19
  at FF, the worst ``_40311_/A1`` at 367 ps (387 ps at FF), on long nets of
  the read path, against 138 pins in run slice-frozen-1.
- ``ir``: static drop 0.742% on VDD and 0.642% on VSS against the slice's
  0.6%. The worst instances are the SRAM clock buffers and the delay buffers
  in front of them (``sram_clkbuf_*`` and ``sram_clkdly_*``, BUFx24 cells
  that switch every cycle) at the ends of the SRAM access channels, at
  (20.7, 42.4) and (69.1, 194.7) um, and a tree delay buffer at the east
  edge. The balancing uses the tree's BUFx24 for its delay buffers; a
  smaller delay cell would draw less there. Not changed in this pass.
- ``record``: no ``--record`` run while the slice fails.

Figures from the run: 40,064 cells at synthesis, 7,688 um2 of standard
cells, 23.1 mW in the workload run, 41,052 timed endpoints.

During the run a command meant for the top's synthesis stopped four
``yosys-abc`` processes of the ``mutants`` check, which then passed; the
mutant runs of CI are the ones to rely on for this run's sources.

``scripts/scan_shift.sh`` on the final database: ``scan shift: PASS``
(4 chains).

An ECO round on the routed slice
--------------------------------

An ECO script was tried on a copy of the routed database (before fill):
extraction of the routed wires (OpenRCX with the platform's rules gave
setup -11.8 ps, hold -7.3 ps and 26 slew violations, next to sign-off's
-11.8 ps, -5.9 ps and 26), ``repair_design`` (8 buffers), setup repair
to +10.3 ps against a 10 ps margin (26 cells resized), hold repair (518
buffers, stopped at its bound of 1% of the instances with the worst endpoint
at +6.1 ps against a 10 ps margin), legalization of the new and resized
cells only, the wires of the 1,162 touched nets destroyed, and an
incremental global and detailed route. The detailed route, in a session of
its own on the saved database, did not keep to the touched nets: it reported
733,197 violations at 30% of its first pass, with 19 GB, and was stopped. The
cause was not found in this pass, and the script is not part of the flow.
While it ran, the top's detailed route, running beside it, was killed by the
kernel for want of memory at 80% of its first pass (31 GB), and had to start
again.

Top
---

The top was synthesized and placed on views of the slice's placed database
(``SLICE_VIEW_STAGE=3_place``) while the slice went on, and its tree was built
on views of the slice's tree-stage database; routing and the final stage read
the views of the slice's final database. The tree-stage views put the slice's
registers 32 to 42 ps later than the final views do (max clock tree path 497
and 532 ps at SS, rise and fall, against 465 and 491 ps), so that the top's
tree was levelled against slice registers that the final slice clocks
earlier. Writing the views changed their files' dates, and the flow's make
rules then took the top's synthesis as stale twice; both times the results
were given back their order of dates by hand, after checking that the
synthesis netlist had not been written again. From a clean checkout, ``make
top-final`` builds the slice's final views first, so that neither happens.

Tree stage (6 threads, 48 minutes, 35 of them in the balancing, which
re-estimates the wires after each chain that it shortens)::

    [INFO FLW-0802] Balanced the tree: 14 delay buffers out, 12 SRAM delay buffers in, 0 SRAM moves up.
    [INFO FLW-0804] Clock core_clk: 16043 registers from 878.3 to 1094.3 ps, median 1042.9 ps, 10th and 90th percentiles 977.4 and 1054.5 ps.
    [INFO FLW-0804] Clock apb_pclk: 84 registers from 185.3 to 191.7 ps, median 191.0 ps, 10th and 90th percentiles 189.9 and 191.4 ps.
    [INFO FLW-0779] Built the blocks' clock trunk with 8 repeaters.
    [INFO FLW-0780] Levelled the blocks' clock pins with 44 buffers.
    [INFO FLW-0777] Block registers at 983.7 ps (pins plus 497.5 ps inside), the top's 16126 registers at 1034.4 ps.
    [INFO FLW-0778] Delayed the top's tree by -2 buffers: block registers at 983.7 ps, the top's at 1034.4 ps.

The top's own tree came out 51 ps later than the slices' registers, so the
delay chain that ``cts_finish.tcl`` puts at the root of the top's tree was
not needed, and nothing delays the slices' trunk instead: paths from the top
into the slices lose those 51 ps of setup, and paths from the slices into the
top the same of hold (about 83 ps with the final views). Delaying the trunk
when the top is the later one is the next change to ``cts_finish.tcl``; it is
not in this pass. The top's tree stage runs no repair
(``SKIP_CTS_FINISH_REPAIR``).

Global routing (CUGR, 24 minutes with 6 threads, 16 of them in pin access)
left about as much overflow as in run top-frozen-1::

    Nets with overflow: 20835.
    Total wire overflow:   11149
    Bottleneck:            (3, 777, 345)

Detailed routing, bounded by ``DETAILED_ROUTE_END_ITERATION = 1`` to the
router's iterations 0 and 1 (12 threads, up to 33 GB), ended its iteration 0
after 45 minutes with 32,285 violations, most of them end-of-line keep-out on
M2 and M4 and shorts and spacing on M2 to M6::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    903      0    533      0    562      0    195      0
    EOL                  0    353      0    232      0    365      0     71      0     40      0      5
    Metal Spacing       41    277      0   1447      0    616      0     94      0     71      0      5
    Recheck             12   3029      0   4955      0   2705      0   1048      0    320      0     43
    Short                0    435     22    765     36   1088     43    687     49   1093      4      4
    eolKeepOut           0   5367      0    806      0   2386      0   1121      0    441      0     15

Iteration 1 brought the violations down to 3,025 (56 minutes; the stage took
1 hour 52 minutes in all, peak 34 GB)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    138      0     49      0     27      0    111      0
    EOL                  0     99      0     36      0     81      0      9      0      6      0      0
    Metal Spacing       12     43      0    616      0     54      0      9      0      5      0      1
    Recheck              8    101      0     88      0     15      0      0      0      0      0      0
    Short                0     51      2     94      0     60      0      8      0     28      0      0
    eolKeepOut           0    723      0    145      0    343      0     36      0     27      0      0

The router stops there (``DETAILED_ROUTE_END_ITERATION = 1``) and the top went
on to its final database and a GDS of 214 MB with the eight slices' layout
merged in, with those violations in it. Its wires: 979,184 um on M6 of
1,798,636 um in all, 95,799 um on M7.

.. image:: pauillac_fre_balanced_routed.png

The picture shows the routed top: the slices' abstracts in black at the two
ends, M6 (blue) across every slice but the outermost two, and the M7 (pink)
columns over the centre and the channels.

The final stage first stopped in the flow's own drop analysis
(``[ERROR PSM-0021] Resistance map constains invalid values.``, after
``M8 has zero resistance``): the top's grid has straps on M8 and M9, which
the platform gives no resistance. ``final_report_rc.tcl`` now sets them
before the report; the report then ran, and its drop analysis, with the
flow's default supply points and not the bumps, read 6.92% on VDD. That is
not the sign-off figure, which was not run (see below), but it is well over
the 3% of the requirements and is to be read against the bumps first.

Top sign-off
------------

``signoff run signoff/pauillac_fre.toml -j 8`` on the top's final database,
with ``--only`` the groups that fit in this pass: lock, placement, grid,
size, structure, design, parasitics, electrical, slack, corners, macros,
crossings, exceptions, clocks, constrained, sdc, routing and levels. DRC,
LVS, equivalence, power, IR, gate simulation, bench, coverage, mutants and
the RTL match were not run on the routed top. Check lines as printed::

    PASS  lock         2 of 2 items passed, 0 s
    OPEN  size         1 of 2 items passed, 69 s
    PASS  placement    4 of 4 items passed, 75 s
    PASS  design       14 of 14 items passed, 76 s
    FAIL  structure    4 of 6 items passed, 109 s
    PASS  grid         7 of 7 items passed, 124 s
    FAIL  crossings    1 of 2 items passed, 154 s
    FAIL  macros       10 of 11 items passed, 230 s
    PASS  parasitics   3 of 3 items passed, 944 s
    FAIL  electrical   1 of 13 items passed, 944 s
    FAIL  slack        32 of 42 items passed, 948 s
    PASS  corners      11 of 11 items passed, 948 s
    FAIL  routing      4 of 32 items passed, 2258 s
    (exceptions, clocks, constrained, sdc and levels had printed no line when this pass ended)

- ``structure``: 8 constant outputs (``dgram_tuser[47:40]``) and 3 unread
  inputs (``apb_paddr[1:0]``, ``desc_data[62]``) had no ``[[allow]]`` entry
  at the top; each is what the specification says (*Interface*), and each
  now has one. ``signoff run --only structure`` on the same database then
  passed (7 of 7).
- ``crossings``: the top had no ``[[crossing]]`` entry at all, and 89
  crossings between ``apb_pclk`` and ``core_clk`` and from the resets were
  unlisted. The entries now name the request and acknowledge synchronisers,
  the data that they qualify in each direction, the APB reset, and the core
  reset, whose first stage feeds one second stage for each reset tree and is
  therefore taken on its reason (scheme ``other``, not verified by the
  check). ``signoff run --only crossings`` then passed (7 of 7).
- ``macros``: ``lef/fre_slice: 11 differences from the LEF that the layout
  was made with``. The top's database was created with the views of the
  placed slice, whose obstructions start at 1.026 um from the slice's west
  edge; the routed slice has metal from 0.859 um. A top built from a clean
  checkout reads the final views from its synthesis on.
- ``electrical``: 1,261 pins over the 320 ps slew limit at SS (worst
  ``place27257/A`` at 1,459 ps) and 36 over the capacitance limit (worst
  ``_067772_/Y``, 299.6 fF against 184.3 fF).
- ``slack``: setup -1,365 ps at SS (4,455 of 35,907 endpoints, worst
  ``u_regs.cfg_timeout[9]`` to ``u_slice_7/cfg_timeout[9]``, across the
  strip), -1,002 ps at TT, -787 ps at FF; output setup -52 ps on two
  ``scan_out`` ports from ``u_slice_7``; hold -334 ps at SS, -339 ps at TT
  and -369 ps at FF (4,828 endpoints at FF, worst ``u_slice_3/eg_data[231]``
  to ``u_egress.centre_beat_q[231]``). No timing repair runs on the top
  after placement, so its long nets keep their placement buffering and
  nothing repairs hold; the top's tree ending 51 ps (83 ps with the final
  views) after the slices' registers adds to every hold miss from a slice.
- ``routing``: the detailed route's violations, as the router left them, for
  example ``rules/Lef58EolKeepOut/M2: 723`` and
  ``rules/Lef58CutSpacingTable/V3: 138``; most lie in the centre (x 450 to
  540 um), several against the supply straps.

Project checks on these databases
---------------------------------

- ``scripts/vt_share.tcl`` on the slice's final database and the top's
  global-route database (routing adds only fill): SLVT 5.9% of the slice's
  cells, 10.9% of the top's own and 6.8% of the whole design, against at most
  28%.
- ``scripts/power/gating_share.sh`` on the slice's final netlist and the
  top's netlist after its tree (the same cells as its final database but
  fill): 99.69% of flops behind a clock gate (slice 99.97%, top 98.35%).
- ``scripts/utilization.tcl`` on the placed databases: slice 46.9%, centre
  50.5%, channels 1.8% to 26.0%.
- ``scripts/scan_shift.sh`` on the slice's final database: PASS.
- ``scripts/flat_timing.tcl`` on both levels' sign-off netlists and
  parasitics: functional mode at SS gave setup -1,450.9 ps (4,716 failing
  endpoints), hold -333.7 ps (2,295), -1,450.9 and -323.2 ps on paths across
  a slice boundary, and -11.8 ps setup and +33.0 ps hold between registers
  inside the slices (``RESULT func slow``); it printed ``6097 drivers without
  parasitics`` at each corner. The fast corner and shift mode had not
  finished when this pass ended, so the script gave no verdict.
- ``scripts/power/run_power.sh`` on the top's final netlist with the flow's
  extracted parasitics and the slice's sign-off netlist and parasitics:
  FAIL on both ratios (``power: FAIL idle standard-cell power is 18.0% of
  full load, over 15%`` and ``load25 ... 59.9% of full load, over 45%``;
  50 minutes). Standard-cell power is 82.0 mW at full load, 14.7 mW idle and
  49.1 mW at 25% load, besides 186 mW of SRAMs. At idle, 13.3 of the 14.7 mW
  is the clock network (the trees' BUFx24 buffers, the trunk, the delay
  chains and the SRAM clock buffers, which no gate stops), against 40.8 mW of
  the clock network at full load. The earlier estimates (6.0% and 33.4%)
  came from placement-stage netlists with no clock tree and no wires. The
  fix lies in the clock network: smaller buffers where the tree builder and
  the balancing use BUFx24, and gates higher in the tree; not tried in this
  pass.

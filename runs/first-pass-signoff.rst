First pass: full sign-off and what it found
===========================================

This record completes the first pass of both levels (record *Balanced clock
tree*): the top's ``signoff run`` in full, flat timing in both modes at both
corners, and the causes that these runs point to. It then gives three
changes that those causes call for and what each measured: a slice rebuilt
with smaller clock buffers and margins on its repair after global routing
(run slice-lean-1), the slices' egress data collected along the strip (run
top-chain-place-1, placement and global route only), and two fixes to the
project's power and IR inputs.

Top sign-off in full
--------------------

``signoff run signoff/pauillac_fre.toml -j 6`` on the top's final database
of run top-balanced-1, every group, 3 hours 6 minutes. Check lines as
printed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 71 s
    OPEN  size         1 of 2 items passed, 73 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 122 s
    PASS  structure    7 of 7 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 266 s
    PASS  crossings    7 of 7 items passed, 314 s
    PASS  bench        15 of 15 items passed, 931 s
    PASS  coverage     9 of 9 items passed, 1022 s
    OPEN  macros       10 of 11 items passed, 1192 s
    PASS  parasitics   3 of 3 items passed, 1355 s
    OPEN  electrical   1 of 13 items passed, 1356 s
    OPEN  slack        32 of 42 items passed, 1371 s
    PASS  corners      11 of 11 items passed, 1373 s
    PASS  gatesim      22 of 22 items passed, 1456 s
    PASS  power        4 of 4 items passed, 1551 s
    ERROR ir           0 of 2 items passed, 1576 s
    FAIL  lvs          6 of 7 items passed, 2003 s
    PASS  rtl          7 of 7 items passed, 2436 s
    OPEN  routing      4 of 32 items passed, 4002 s
    PASS  exceptions   3 of 3 items passed, 5199 s
    PASS  constrained  19 of 19 items passed, 5201 s
    FAIL  clocks       14 of 16 items passed, 5201 s
    PASS  sdc          23 of 23 items passed, 5203 s
    PASS  mutants      2 of 2 items passed, 7135 s
    FAIL  drc          3 of 14 items passed, 11153 s
    FAIL  levels       0 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL pauillac_fre (not signed off): 19 passed; failed: ir, drc, lvs, clocks, levels, record; open: size, macros, routing, slack, electrical; not applicable: frozen, antenna, rebuilt, faults

What is new against the partial run in *Balanced clock tree*:

- ``equiv``, ``rtl``, ``bench``, ``coverage``, ``gatesim``, ``power``,
  ``mutants``, ``exceptions``, ``constrained``, ``sdc``, ``crossings`` and
  ``structure`` pass on the routed top.
- ``lvs``: 80 shorts, for example ``VDD to _002328_ to _002816_`` and
  ``eg_data[1001] to eg_data[783] to ...``: the detailed route's
  violations, which the router left after two iterations, include shorts
  (243 in its last report), so this follows from ``routing``.
- ``clocks``: one register clock pin over the 60 ps clock slew limit at TT
  in both modes, ``u_seq.cnt_aged_out`` at 96.8 ps.
- ``ir``: ERROR, ``power.sources: ['M9', 1036.7, 29.24] lies on no wire of
  VDD``. The bump points in ``signoff/pauillac_fre.bumps.toml`` had been
  generated from a placed database of the 1,078 um strip that came before
  the 5:1 outline, and three of their columns lay beyond the die's
  988.5 um. They were
  generated again from the final database (``tclsh scripts/bump_sources.tcl
  --top build/flow/results/asap7/pauillac_fre/base/6_final.odb``: 80 bumps
  per rail, 20 M9 columns by 4 M8 rows, 720 points per rail), and the check
  was run again on its own:
  ``signoff run signoff/pauillac_fre.toml --only ir -j 4 --out
  build/signoff/pauillac_fre.ir`` (14 minutes) then read::

      FAIL  ir           0 of 2 items passed, 836 s
              fail drop/VDD: 5.1644 % (at most 1.8), 36.2 mV at u_seq.u_hold.u_ram (499.235, 14.496)
              fail drop/VSS: 3.3886 % (at most 1.8), 23.7 mV at u_seq.u_hold.u_ram (499.235, 14.496)

  The drop is worst in the south of the centre, at the hold memory's
  register file and the cells beside it (24 mV at x = 505 um, y = 1 to 9
  um); outside the centre no cell sees more than 16.2 mV (2.3% of 0.7 V),
  which is still over the top's 1.8%. Read from the check's
  ``VDD.voltage.csv``. The register file's power in this check is what its
  Liberty model and ``power.macro_mw`` give; at idle its model alone draws
  5.4 mW (below). A denser grid in the centre and at the strip's edges is
  the next step; not tried in this pass.
- ``drc``: 356 markers in 11 rules that stock blocks do not break, all but
  two in the centre (x 500 to 520 um): spacing on M4 to M6 and V3 to V6,
  where the detailed route's violations lie; the deck ran on 396 of the
  die's 1,980 windows.
- ``levels``: the slice's own report (run slice-balanced-1) says FAIL.
- ``record``: no ``--record`` run while the top fails.

Flat timing
-----------

``tclsh scripts/flat_timing.tcl --top build/signoff/pauillac_fre --slice
build/signoff/fre_slice --jobs 2`` on both levels' sign-off netlists and
parasitics (runs slice-balanced-1 and top-balanced-1), both modes, both
corners, 1 hour 25 minutes::

    mode   corner  setup WNS    setup TNS  failing   hold WNS     hold TNS  failing  cross setup   cross hold  slice setup   slice hold
    func   slow     -1450.9    -596781.6     4716     -333.7    -220377.2     2295      -1450.9       -323.2        -11.8         33.0
    func   fast      -841.6     -11632.7       75     -384.3    -259691.0     4966       -841.6       -384.3        368.0          4.4
    shift  slow       710.4          0.0        0     -333.7    -220377.2     2295       3161.4       -323.2       8718.2         33.0
    shift  fast       859.3          0.0        0     -384.3    -259691.0     4966       3568.6       -384.3       9098.0          4.4
    Drivers without parasitics, unloaded ports and tie cells among them: 6097
    FAIL: flat timing: negative setup slack in func slow, negative hold slack in func slow, negative setup slack in func fast, negative hold slack in func fast, negative hold slack in shift slow, negative hold slack in shift fast

The 6,097 drivers are 692 in each slice (the same count as a slice read on
its own with its own parasitics: tie cells and unloaded outputs), which
leaves 561 in the top. No SPEF name went unmatched. Between the slices' registers, the
flat figures agree with the slice's own sign-off at SS (-11.8 ps setup); at
FF the flat hold is +4.4 ps where the slice's own run reads -5.9 ps. Here
the slice's clock pin is driven by the top's trunk and its ports by the
top's wires, there by the slice's own constraints; the difference was not
traced further.

Why the top misses timing
-------------------------

The worst setup path (``u_regs.cfg_timeout[9]`` to ``u_slice_7``, -1,365 ps
at SS) and the worst hold path (``u_egress.g_buffer[2].beat_q[13]`` to
``u_egress.centre_beat_q[129]``, -333.7 ps) were read on the final database
with its parasitics (``report_checks -format full_clock_expanded``) and the
nets on them were traced in the final DEF:

- The first net of the ``cfg_timeout[9]`` chain, from the inverter at x =
  116 um to the placement buffer at x = 224 um, should cross one slice on
  M6 (108 um). It is routed 151 um up the channel on M3 to the die's top
  edge, 112 um along it on M6 at y = 197.3 um, and 152 um down again on M3:
  659.5 ps for that one net. The next four hops east take 68 to 107 ps
  each; the last, to slices 6 and 7, 571.9 ps.
- ``u_egress.centre_beat_q`` stands in the 10 um channel between slices 2
  and 3 (x = 335 um), not in the centre. Its clock comes from a BUFx24 in the
  centre over a net that goes down to y = 16.5 um to cross slice 3 (360 um
  of wire, 126 um of it on M5, for a 109 um span): 370 ps on that net alone,
  which puts these registers 414 ps after ``g_buffer[2]`` and every path into
  them 300 ps and more short of hold.

Both detours have one cause. Every slice has its 856 signal pins on its east
edge between y = 44.1 and 152.1 um, the band between its SRAM rows, where
M4 is free (``flow/fre_slice/pins.tcl``); the west slices face the centre
with that edge and the east ones are mirrored. Over a slice the top has M6
alone for horizontal wires, 0.064 um pitch, and each bit of each slice's
bus leaves its slice at the same height as in every other slice. Nets that
pass over a slice, counted by their pins' x on the placed top of run
top-balanced-1 (``scripts/slice_crossings.tcl``)::

    slice      0     1     2     3  centre    4     5     6     7
    nets     148   959  1325  1359        1294  1266   845     0

Over slice 3 that is 1,359 nets. Kept to the 108 um pin band they would
need 12.6 tracks per um, against 15.6 M6 tracks per um at its 0.064 um
pitch, less the supply straps and the top's own M6 wiring. The router can
spread them over the slice's full height only by turning them onto M7 and
back, so the band fills and some nets find detours through the channels, as
the two above did. The congestion map of the final database:

.. image:: pauillac_fre_balanced_congestion.png

(The flow's final report draws this map; it is reduced to 2,000 pixels with
``convert -resize 2000x`` and committed as it is.) It shows the pin band
over slices 2, 4 and 5 and the centre, where the buses of both sides turn
into the logic, as the most used; the detailed route's 3,025 violations lie
mostly in the centre.

Most of those nets are the slices' egress buses: ``eg_data``, ``eg_keep``,
``eg_last``, 56 bits of ``eg_user`` and ``eg_valid``, 346 bits a slice, which the
egress unit ORs into its centre register (a slice drives zeros unless it is
granted). Synthesis turned the OR of eight into wide gates (an OR4 and an OR5 on the
bits traced), so each slice's bus travelled whole to wherever the placer put
them, and three buses crossed slice 3.

Egress collected along the strip (run top-chain-place-1)
--------------------------------------------------------

``fre_egress`` now ORs each half of the strip as a chain from its outermost
slice inward (slices 0 to 3 and 7 to 4), with each link kept (``(* keep
*)``) so that synthesis leaves one OR stage for each slice and the placer can
put it beside that slice; the function is the same OR. The top was
synthesized and placed on the same slice views as run top-balanced-1, in a
work folder of its own, and both placed databases were globally routed by
the same script with CUGR (``flow/grt_place.tcl``: ``load_design
3_place.odb``, the top's layer adjustments, ``pin_access``, ``global_route
-use_cugr -verbose -allow_congestion``; no tree, so clock nets are routed as
placed):

.. list-table::
   :header-rows: 1

   * - placed top
     - cells after synthesis
     - standard-cell area (um2)
     - nets over slice 3
     - nets with overflow
     - wire overflow
     - min resource
     - wire length (um)
   * - run top-balanced-1
     - 69,561
     - 10,275
     - 1,359
     - 14,233
     - 10,250
     - -10.1
     - 1,863,685
   * - run top-chain-place-1
     - 71,216
     - 10,411
     - 968
     - 11,137
     - 4,592
     - -4.5
     - 1,627,639

Crossing nets over slices 2 to 5 fall by 25 to 29% (979, 968, 960 and 920),
the wire overflow by 55% and the wire length by 13%, for 136 um2 (1.3%) more
standard cells. The global route still overflows: the remaining nets over
each slice are the broadcast ingress bus (one net a bit for all four slices
of a side), the register read data and the other per-slice signals, and the
centre still takes both sides' buses into its logic. With the change, ``signoff run signoff/pauillac_fre.toml --only
bench,coverage,mutants`` passed (bench 15 of 15, coverage 9 of 9, mutants 2
of 2), with the same seven surviving mutants as the full run above and none
in the egress unit (they are listed under *Open after this pass*). The top
has not been built past placement with it.

Clock power at idle
-------------------

The power run of *Balanced clock tree* found 13.3 of the 14.7 mW of idle
standard-cell power in the clock network. Read per instance at idle (OpenSTA
``report_power -instances`` with the idle run's activity, the top's
sign-off netlist and parasitics): the top's own tree, delay chains and trunk
draw about 8 mW, 3.0 mW of it in the tree builder's 222 delay buffers
(``delaybuf_*``, all BUFx24) that bring the top's registers level with the
slices, 4.1 mW in its ``clkbuf_*`` cells and 0.8 mW in the slices' trunk.
The rest is the slices' trees, about 0.6 mW a slice. The tree builder, left
to choose (``CTS_BUF_LIST`` unset), built every tree of BUFx24 alone, which
in the typical library takes about 5.6 fJ a cycle inside and 2.4 fF at its
input, against 1.9 fJ and 0.9 fF for a BUFx8. The register file of the hold
memory draws 5.4 mW at idle in its own Liberty model; it is a macro and not
counted in the ratios. The project's unit table had put the top's tree under
``u_seq`` (6.5 mW at idle), since the tree's cells carry no unit of their
own.

The power script read the slice's parasitics onto 32 instances, the eight
slices and 24 tie cells named after them (``u_slice_0_14``), which gave 5.3
million warnings; no slice name exists under a tie cell, so those reads
annotated nothing (reasoned from the warnings, not measured by a second
run). It now picks the slices by their reference
(``scripts/power/report_power.tcl``).

Slice with smaller clock buffers and repair margins (run slice-lean-1)
----------------------------------------------------------------------

Three changes to the flow, each for a figure of run slice-balanced-1:

- ``CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L``
  for both levels (``flow/common.mk``), for the clock power above.
- The balancing's delay buffers in front of the SRAM clock buffers are
  BUFx4 instead of BUFx24 (``flow/balance_clock.tcl``): sign-off's IR check
  had its worst drops at those BUFx24 cells, at the ends of the SRAM access
  channels.
- The repair after global routing works to margins of its own
  (``flow/global_route_margins.tcl``, sourced by ``buffer_test_nets.tcl``):
  setup 25 ps, hold 25 ps, slew and capacitance 20% in the slice, since
  sign-off's extraction had found setup 14.2 ps and hold 15.9 ps worse than
  that repair left them and slews up to 15% over the limit it had met. Its
  buffer bound goes from 2% to 4% of the instances for the wider hold
  margin.

The slice was built again from its placed database with these
(``make -f flow/Makefile FLOW_WORK=build/flow-next NUM_CORES=4
slice-cts``, then ``slice-grt`` with 4 threads and ``slice-final`` with 6),
its views written, and judged by ``signoff run signoff/fre_slice.toml -D
flow=build/flow-next -j 4`` (44 minutes; the configuration now names its
work folder as ``$flow``).

Tree stage, from its log::

    [INFO CTS-0050] Root buffer is BUFx8_ASAP7_75t_L.
    [INFO CTS-0051] Sink buffer is BUFx8_ASAP7_75t_L.
    [INFO FLW-0802] Balanced the tree: 11 delay buffers out, 17 SRAM delay buffers in, 0 SRAM moves up.
    [INFO FLW-0804] Clock core_clk: 9734 registers from 443.2 to 533.3 ps, median 481.6 ps, 10th and 90th percentiles 469.2 and 508.6 ps.

The tree has 1,517 BUFx8 buffers and 57 BUFx8 delay buffers where run
slice-balanced-1 had 1,102 BUFx24 in all, and 525 dummy loads of the tree
builder. Its registers spread wider (443 to 533 ps against 465 to 519 ps),
so hold repair did more: at the tree stage it stopped at its bound of 6%
(2,709 buffers, against 601) with hold at +8.1 ps against its 10 ps margin,
and setup was repaired from -97.1 ps (clock-gate enables) to +0.05 ps. After
global routing, with no overflow, the test nets took 1,058 buffers, setup
was repaired to its margin (28 buffers, 75 cells resized) and hold stopped
at the 4% bound (1,958 buffers) at +6.3 ps. Detailed routing (6 threads, 1
hour 33 minutes, 17 GB) went from 16,774 violations after its first pass to
2,607, 2,146, 66, 6, 3 and none.

Sign-off, check lines as printed::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  grid         7 of 7 items passed, 53 s
    PASS  size         2 of 2 items passed, 59 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  design       14 of 14 items passed, 103 s
    PASS  macros       7 of 7 items passed, 184 s
    PASS  crossings    2 of 2 items passed, 211 s
    PASS  lvs          7 of 7 items passed, 251 s
    PASS  parasitics   3 of 3 items passed, 476 s
    FAIL  electrical   13 of 14 items passed, 476 s
    OPEN  slack        35 of 36 items passed, 478 s
    PASS  corners      11 of 11 items passed, 478 s
    PASS  equiv        6 of 6 items passed, 656 s
    PASS  routing      6 of 6 items passed, 1074 s
    PASS  bench        14 of 14 items passed, 1711 s
    PASS  exceptions   3 of 3 items passed, 1717 s
    PASS  constrained  19 of 19 items passed, 1717 s
    FAIL  clocks       8 of 10 items passed, 1717 s
    PASS  sdc          20 of 20 items passed, 1719 s
    PASS  coverage     8 of 8 items passed, 1725 s
    PASS  power        3 of 3 items passed, 1801 s
    FAIL  ir           2 of 3 items passed, 1914 s
    PASS  gatesim      22 of 22 items passed, 2150 s
    PASS  drc          3 of 3 items passed, 2358 s
    PASS  rtl          6 of 6 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2610 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL fre_slice (not signed off): 23 passed; failed: ir, clocks, electrical; open: slack, record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Against run slice-balanced-1:

- ``electrical`` now passes (was 26 pins over the slew limit), and
  ``ir`` passes at 0.36% on VDD and 0.33% on VSS (was 0.742% and 0.642%,
  limit 0.6%); both FAIL lines only ask for their pending rows to go, and
  they are gone.
- ``slack``: hold is met at every corner (+3.0 ps at FF, was -5.9 ps);
  setup misses by 16.0 ps at one endpoint at SS (was 11.8 ps at 15), on a
  select that fans out through four BUFx5 of 32 to 49 loads each
  (``u_read.cur_bypass_q`` to ``u_read.eg_data[115]``), which lost 41 ps
  between the global-route parasitics and the extracted wires.
- ``clocks``: one register clock pin over the 60 ps clock slew limit at TT
  (62.4 ps), which the BUFx24 tree met; port skew 44.9 ps against 50 ps.
- Standard cells 7,317 um2 (was 7,688 um2), with 4,667 hold buffers against
  1,589. The slice draws 22.0 mW in sign-off's workload run (was 23.1 mW),
  1.78 mW of it in the clock network.

.. image:: fre_slice_lean_routed.png

The picture shows the routed slice of run slice-lean-1 (``scripts/
layout_image.tcl`` with ``ROUTING=1``), laid out as in run
slice-balanced-1.

Power ratios with these slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power/run_power.sh`` on the top's sign-off netlist and parasitics
of run top-balanced-1 (unchanged, its tree still of BUFx24) and the slice's
of run slice-lean-1 (``POWER_REPORTS=build/reports/power-next
POWER_BUILD=build/power-next POWER_THREADS=3``, 42 minutes)::

    power: run          total mW    macros mW     cells mW    of full    limit
    power: workload      258.224      186.005       72.220     100.0%
    power: idle           25.760       13.758       12.001      16.6%    15.0%
    power: FAIL idle standard-cell power is 16.6% of full load, over 15%
    power: load25        226.049      185.947       40.102      55.5%    45.0%
    power: FAIL load25 standard-cell power is 55.5% of full load, over 45%

Against run slice-balanced-1's slices (82.0, 14.7 and 49.1 mW, 18.0% and
59.9%), each slice draws 4.79 mW at full load (was 5.98), 0.28 mW at idle
(was 0.61) and 2.98 mW at 25% load. The top's own cells are unchanged at
34.6, 9.7 and 16.1 mW; its tree, trunk and delay chains are the larger part
of its idle power and are built with the same buffer list at its next
build. Both ratios still fail.

Top on these slices, to its global route (run top-lean-grt-1)
-------------------------------------------------------------

The top of the committed RTL (with the egress chain) and flow (its trees of
BUFx4 to BUFx8) was synthesized, placed, given its tree and globally routed
on the final views of run slice-lean-1, in a work folder of its own
(``make -f flow/Makefile FLOW_WORK=... TOP_VIEWS_TARGET= NUM_CORES=4
top-grt``; the tree stage took 46 minutes, the global route 21). It was not
routed further in this pass. From its logs::

    [INFO FLW-0802] Balanced the tree: 21 delay buffers out, 7 SRAM delay buffers in, 0 SRAM moves up.
    [INFO FLW-0804] Clock core_clk: 16043 registers from 786.1 to 1000.7 ps, median 935.4 ps, 10th and 90th percentiles 907.8 and 975.3 ps.
    [INFO FLW-0777] Block registers at 930.6 ps (pins plus 477.1 ps inside), the top's 16126 registers at 944.0 ps.
    Nets with overflow: 16708.
    Total wire overflow:   6699
    Min resource:          -5.5
    [INFO GRT-0018] Total wirelength: 1748716 um

The top's tree is 3,163 BUFx8 buffers and 156 BUFx8 delay buffers (the
trunk's 52 are still BUFx24, set in ``cts_finish.tcl``), and it ends 13 ps
after the slices' registers (51 ps in run top-balanced-1). Against run
top-balanced-1 after its tree, the global route leaves 16,708 nets over
capacity (was 20,835), a wire overflow of 6,699 (was 11,149) and 11% less
wire. Timing on that database with global-route parasitics
(``estimate_parasitics -global_routing``, SS; no repair has run since
placement): worst setup -527.5 ps (TNS -81,678 ps), again on a
``cfg_timeout`` chain to ``u_slice_7`` with one 435 ps hop, worst hold
-166.5 ps, 371 pins over the slew limit. Sign-off's extraction after a
detailed route is what judges it; that is the next pass.

Open after this pass
--------------------

Every item below stands in ``signoff/pending`` with its figure.

- The top has not been built with the committed RTL and flow (the egress
  chain, the smaller clock buffers, the slice of run slice-lean-1). Its
  figures above are those of run top-balanced-1; run top-lean-grt-1 took
  it to its global route, which still overflows.
- Top timing: no timing repair runs on the top after placement
  (``SKIP_CTS_FINISH_REPAIR``, ``SKIP_INCREMENTAL_REPAIR``), the detours
  above dominate the worst paths, and the top's tree ends after the slices'
  registers (nothing delays the slices' trunk yet). The slices' pins could
  spread over more of their east edge only if the SRAM rows stood back from
  it; not tried.
- Top routing: DRC, LVS and routing fail on the violations that two router
  iterations leave; the global route overflows in the centre.
- Top IR: 5.16% against 1.8%, worst at the register file in the south of
  the centre.
- Slice: setup -16.0 ps at one endpoint and one clock pin at 62.4 ps; an ECO
  stage on the routed database would take both, and is not working yet
  (record *Balanced clock tree*).
- The power ratios (above) and the top's size (71,216 cells after synthesis
  against 54,000).
- Surviving mutants of the top's mutant check, the same with and without the
  egress change; each needs a test that kills it, and none has one yet:

  - ``rtl/seq_entry.sv:195``, ``live`` stuck at 1 in ``live && !free_en``
    (an entry that is freed stays live);
  - ``rtl/fre_slice.sv:69``, the slice's busy terms stuck at 1 in its root
    clock gate's enable (the gate stays open: power, not function);
  - ``rtl/fre_sram_tp.sv:12``, the hold memory's write clock inverted (the
    bench, with no cell delays, cannot tell the edge);
  - ``rtl/slice_input.sv:176``, ``queue_empty`` and ``land_valid_q`` stuck
    at 1 in the input unit's ``busy`` (clock gate enables);
  - ``rtl/slice_store.sv:98``, ``rst_n`` stuck at 1 in the reset of
    ``u_store.s4_op_q`` (no reset while a write is in flight);
  - ``rtl/fre_mbist.sv:91``, ``element_q[2]`` inverted where a March
    element ends.

  Since then the mbist run kills the last one and ``slice_input.sv:176``,
  and a throughput step with a full bypass buffer behind a stuck egress
  kills the slice's ``bypass_now`` stuck at 1 in the hold. On the RTL of
  6e1fde8 the others were checked by reading the RTL and by runs with
  more seeds, and none changes a port. ``s4_op_q`` and the slice's
  ``s2_op_q`` are reloaded from reset values within the 16 reset edges
  that the interface requires, and each is read only with its stage's
  valid bit. A non-live entry's state gate opens only with ``open_en`` or
  reset, because every other update of an entry is masked by its liveness,
  so ``live`` stuck at 1 changes nothing. The hold memory's write inputs
  all come from registers and no word is read on the edge that writes it,
  so its inverted write clock writes the same words half a cycle early.
  Inverting the bank term of the store's root request only opens the root
  gate in cycles in which nothing below it changes. The inverted term in
  the planner's compare tree (``slice_read.sv:97``) makes a piece's last
  beat read one bank past its end, masked by the byte count, and can hold
  S4 for a cycle; no port trace of the eleven runs, 72 seeded runs and a
  40-seed stress differs, but it is neither killed nor shown equivalent.
  The shallow root gate enable of 8d5f0e9 brings survivors that only open
  a gate more often (slice 0's root enable stuck at 1, ``ctx_any_q``'s
  reset stuck at 1, a constant of the planner's busy flag, the planner
  gate's job term), which a check of gate duty in the bench would kill;
  leaving ``due_check_q`` out of that enable delays an expiry by up to one
  tick and passes the whole bench, a gap of the bench.

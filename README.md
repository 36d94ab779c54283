# Pauillac-FRE

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. Fragments arrive on a 256-bit AXI4-Stream, are
rebuilt in one of eight identical slices (six contexts and eight 256x64
SRAMs each), and leave on a second 256-bit stream; a reentry sequencer with a
64-entry pending table and a 64x64 hold memory releases the parser's
descriptors to the queue manager in per-flow order. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a top level `pauillac_fre` with the hardened
slice `fre_slice` placed eight times.

The slice `fre_slice` is signed off (`signoff run signoff/fre_slice.toml`
gives SIGNOFF PASS on run slice-s2e2, record *Slice closure on the new
floorplan*, and again on run slice-r2, built from the sources on a new
machine, record *Read-back chains in the channels*, and on run slice-r3,
again on a new machine and with the bench of the repaired top RTL, record
*Reset edges, egress slots and the pending entries*); the top `pauillac_fre`
is not. The slice's RTL is frozen at commit `2544069`. Since the first full
pass it has taken five changes, each called for by a report: the slices'
egress buses collected along the strip (`55485a7`, the first routed top), a
copy of the slice's bypass select for each 64-bit lane of the egress word
(`16c0a78`, a setup miss of 16 ps at that select's fan-out), a reset
synchronizer of two stages for each copy (`c4db7f9`, the crossing check),
clock gates that open only with work (`e864569`, `c045cc1`, `4cb2fbd` and
`8d5f0e9`, the power ratios and the root gate's timing: its enable is now
an OR of flops, 273.7 ps deep at SS with ideal clocks where it was
541.3 ps), and a registered enable for the slice's timeout gate
(`2544069`, a setup miss of 22.8 ps at that gate in run slice-s1). The
top's own RTL has taken six more, each for a timing report of the top:
clock gate enables from registers in the sequencer (`dd516bf`, `804114f`),
a copy of the ingress launch and timeout registers for each half of the
strip (`8ee2d22`), `dgram_tready` off the egress skid entries' gate
enables (`e676ce7`, `a494200`), and the register read-back collected in
two chains along the strip (`2b13c11`, a setup miss of 605 ps on global
routes). After layout, six faults found at the block's ports were mended in
the top's RTL, each with a test that fails on the RTL before it: every
handshake output of a port is gated with its unit's synchronized reset, so
that no transfer completes at the first edge of a reset (`d7089cf`); the
empty slots that follow a packet of unknown length are dropped from the
egress's slot count, so that the next packet leaves as consecutive beats
(`d35214f`); `RELEASED` and `ORDER_BREAKS` count the transfers on `rel_*`
(`92652a0`); ageing keeps its bounds after `TIMEOUT` is lowered (`58efa5b`);
a REENTRY counts into its entry when the pins take it (`7c5bd7f`); and an
aged entry keeps its number until it is complete (`af72e3e`). The record is
*Reset edges, egress slots and the pending entries* in `runs/`. Two more
faults of the pending table were mended after them (record *Completions
ahead of the REENTRY, and aged entries shared with a collecting datagram*):
a packet's first beat now waits in the egress port register while a packet
completion of its slice is still on its way to the table, so that the entry
is complete before the packet's REENTRY can be taken (`9d34514`,
`a916f4f`), and an aged entry still takes a fragment while fragments counted
into it are in a slice, so that the slice's completion reaches the entry
that counted them (`9d34514`). The slice's RTL is unchanged by them, and the slice was signed off again with the
repaired bench (run slice-r3). The top has not yet been laid out to the end
with them: on the committed flow its tree read -224.0 ps before repair
(-590.9 ps on `2b13c11`), and the run was stopped in the tree's setup
repair at -44.28 ps after 190 iterations (run top-h1). The sequencer's
leave, retire and free vectors are now formed bit by bit (`6ad070e`, the
same function, proved equal by Yosys's equivalence passes), which removed
that path; the tree's repair then stood at -46.7 to -42.9 ps on other
sequencer paths for about an hour and its last phase, 490 Vt swaps, ended
it at +1.16 ps, with hold +7.31 ps after 5,453 delay cells (runs top-h2
and top-h3). On CUGR's routes that tree reads setup -437.6 ps and hold
-51.0 ps (run top-h3g). With every repair, at `8c891fb`, the committed
flow's tree read -269.0 ps before repair and +0.36 ps after it (475
iterations, 2 hours), and -0.21 ps setup and +8.60 ps hold after 6,310
hold cells, on placement parasitics; CUGR then left 16,015 nets over
capacity and a wire overflow of 2,226 (run top3). Its detailed route was stopped in the first iteration. So no
routed figure of the top below comes from the repaired RTL, and the top is
not signed off. The strip keeps its outline of 988.5 by 197.7 um
(0.195 mm2, 5:1).

The first full pass of both levels is complete (records *Balanced clock
tree* and *First pass: full sign-off and what it found* in `runs/`). It
showed that the top can't be routed with every slice pin on the slice's
centre-facing edge, and the second pass now under way changes the
floorplan (specification: *Floorplan after the first full pass*):

- **Slice outline and pins** (record *Slice pins over the SRAM rows*): the
  slice is 90.936 um wide with 10 um SRAM access channels and starts at
  53.0% (run slice-pins-1). Its ingress bus stands as 361 M5 pins in a
  line along the logic band's north edge and its egress bus as 354 along
  its south edge; the top runs each bus on M6 over the SRAM row beside it
  and drops to each pin. The top's router reached all 715 pins of the
  first arrangement, spread over the rows, in both orientations with no
  violation (run slice-pins-access-1), but the global router counts no M5
  over an SRAM bank, so that arrangement left the slice's global route over
  capacity on the bus nets; the lines along the band's edges stand where it
  counts every track (run slice-pins-2).
- **Top bands** (runs top-pins-place-1 and top-pins-place-2): with the
  egress stages in the channels the buses take 64% of the north band's M6
  tracks at the worst slice edge, 70% of the south band's and 28% of the
  control band's.
- **Top placement and tree** (records *Top buses in the channels, and the
  top's first tree on the new floorplan*, *Early gate enables and the
  channel cells* and *Straight strip hops and clock gate copies*): the
  egress OR stages (OR2x6) and a repeater for every net that crosses a
  channel are placed in the channels before global placement
  (`flow/pauillac_fre/strip_buses.tcl`), each egress bit at one height
  from 1 to 85 um and every other channel cell at the height of the pins
  that it drives; the register file stands in the centre's south-east
  corner. Clock gates of more than 40 sinks are copied for their register
  groups before the tree, and no gate enable takes `dgram_tready`. Run
  top-t11 (RTL a494200): placed setup +7.3 ps at SS after placement
  repair; after the tree -184.7 ps before repair and met after it (+0.02
  ps, TNS 0, placement parasitics), the first of the top's trees to get
  there. Its hold repair (4,323 endpoints at FF, -126.0 ps) had not ended
  after 2,000 iterations in 1 hour 44 minutes (-26.7 ps); setup repair takes
  about 8 s an iteration. The tree stage now repairs the top's hold in
  rounds (`flow/hold_batch.tcl`): on the same repaired tree, 4,301
  endpoints to none under the 10 ps margin at FF in five rounds, 317 s
  and 6,411 delay cells (run top-r2). With global-route parasitics that
  tree still reads -616.1 ps setup and -151.9 ps hold; the flow's own
  repair after global routing stopped with RSZ-0074 (see below).
- **Top detailed route** (records *First detailed route of the top* and
  *Gaps in the top's M7 straps*): with the top's M7 straps running across
  the slices' two pin lines, the detailed router stalled at about 400
  violations, all at the lines (runs top-r1 and top-r3). Over the slices the
  M7 straps now stop 1.5 um short of each line
  (`flow/pauillac_fre/pdn_pin_gaps.tcl`). On the repaired tree of run
  top-r2, with the gaps and the M6 straps moved, the router went from
  23,555 violations to 9 in six iterations, none at a pin line. The 9 were
  west ports that the pin placer had put on M6 straps, which `pins.tcl` now
  keeps off (run top-r4, stopped). Moving the M6 straps doubled the grid's
  estimated drop over the slices (6.8 to 14.3 mV), so they stay where they
  were; the pin access test reaches every pin with the gaps at either
  offset. With the gaps and the M6 straps where they were, the router
  finished the top with no violation in six iterations (24,474, 2,020,
  1,017, 20, 2, 2, 0; run top-r5, 1 h 31 min on 8 threads). That database
  has no repair after global routing and has not been signed off, and the
  committed flow has not yet been routed to the end.
- **Top repair after global routing** (records *Gaps in the top's M7
  straps* and *Read-back chains in the channels*): the top's global-route
  stage runs its own repair (`flow/pauillac_fre/grt_repair.tcl`). On the
  tree of the committed flow of `2b13c11` (run top-f4: placed +1.49 ps,
  after the tree and its repair +0.21 ps on placement parasitics, 5,751
  hold cells), CUGR's routes read -457.7 ps setup and -67.9 ps hold; design
  repair took setup to -314.3 ps and setup repair to -173.6 ps after 20
  minutes, where it was stopped (run top-g6). On the routes the slices'
  clock trunk puts slice 0's pin up to 170 ps after the other slices' (one
  hop of 263.8 ps), and the others 20 to 80 ps earlier than the tree stage
  estimated; levelling them with delay buffers on the routes made TNS and
  hold worse (run top-g8) and is not in the flow. The trunk's repeaters
  stood at the slices' clock pins in the egress band; in the control band
  (`93510f5`) every hop routes at about its length, and the same placement's
  tree reads -525.1 ps setup (TNS -14,218 ps against -16,105 ps) and
  -33.8 ps hold on CUGR's routes (run top-f5). Its design repair now holds
  only the nets whose routes miss a pin (RSZ-0074) and judges the rest on
  their routes (`7ff5f2a`, `7d9d95f`). On the placement of the repaired RTL
  (run top-gp1, ideal clocks) CUGR's routes read -221.6 ps with 10,148 nets
  over capacity and 17,738 slew violators; the repair held six nets and
  then stood for over 17 minutes in FastRoute's incremental route of its
  changes, half-way through the drivers, and was stopped (without the
  incremental mode the same, run top-gp2). The repair after
  global routing has not yet run to its end, nor its hold rounds on global
  routes (runs top-g5, top-g7, top-gp1): with this congestion no
  incremental route of a repair's changes has ended, even of a repair by
  sizing alone (run top-h3s). The global-route stage therefore now writes
  CUGR's routes without it (`TOP_GRT_REPAIR=1` runs it as before), and the
  routed top keeps the tree stage's repair on placement parasitics.
- **Register read-back** (record *Read-back chains in the channels*): the
  slices' answers are ORed in two chains along the strip, each stage in the
  channel beside its slice, as the egress collection is (`2b13c11`). On
  global routes of the placement, before and after, the read-back's worst
  endpoint went from -605.1 to -148.3 ps (runs top-p3 and top-f4t, on the
  placed slice's views).
- **Slew and load at the slice pins** (record *Slew and load at the slice
  pins*): the slice's timing views carry the kit's 320 ps slew limit as
  their default and on every signal input, and each output carries the load
  limit of the cell that drives it less the wire inside the slice (81.9 to
  92.2 fF), so that the top's repair and sign-off's electrical check judge
  the slice pins (`0badcde`). The top's placement repairs slew again once its
  setup repair is legalized (`fb2ec60`). On views of the placed slice no
  slice data input is over 320 ps after placement (worst 313.3 ps, run
  top-sl2), where the earlier flow left 52 over, up to 368.6 ps (run
  top-sl0). Flat timing judges every slice pin for slew and load and fails
  on any pin over its limit (`d1af9c2`). The check stays open in
  `signoff/pending` (`slice_pin_limits`): it has run only on placed
  databases, where the test nets are not yet buffered, and not on a routed
  top.
- **Slice sign-off** (run slice-s2e2): 28 checks pass, setup +26.0 ps at
  SS, hold +9.6 ps at FF, static drop 0.24%, DRC and LVS clean. Built again
  from synthesis on other machines (runs slice-r1 and slice-r2, the latter
  with 29 checks passing), the slice gave the same figures. `make
  slice-final` runs the ECO stage (`flow/eco.tcl`, `flow/eco_route.tcl`),
  which repairs the routed slice and routes it again in full.
- **Top**: last signed-off figures are of run top-balanced-1 (19 checks
  pass; setup -1,365 ps, hold -369 ps, routing, DRC, LVS and IR open), on
  the earlier floorplan and RTL. Its new grid (record *Top grid from the
  bumps*) reads 0.97% on VDD and 0.91% on VSS on the placed top before
  routing, against the first pass's 4.96% in the same analysis; sign-off's
  IR check has not run on it.

Every open item stands in `signoff/pending`.

![The routed top of run top-r5: the strip with the centre in the middle
and four slices either side, M6 along it and M7 across
it](runs/pauillac_fre_gaps_routed.png)

![The routed slice of run slice-s2: SRAM rows north and south with their
10 um access channels, and the logic band between them](runs/fre_slice_closure_routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | +26.0 ps setup at SS, +9.6 ps hold at FF in sign-off on the routed slice (SIGNOFF PASS) | *Slice closure on the new floorplan* in runs/, run slice-s2e2 at commit 2544069 |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | -1,365 ps setup (4,455 endpoints) and -369 ps hold at FF in sign-off on the routed top, built without timing repair and with 3,025 routing violations left; flat timing across both levels -1,450.9 ps setup at SS, -384.3 ps hold at FF (open) | *First pass: full sign-off and what it found* in runs/, run top-balanced-1 |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 253.5 Gb/s (256 Gb/s before the completion hold of `9d34514`) | bench `test=throughput` on the RTL at `8c891fb` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| size, top's own logic | at most 144,000 cells (about 72,000 planned) | 71,072 cells after synthesis of the RTL at `75d2eb3` (`signoff run --only size` passes) | run top-pins-place-1 |
| size, slice | at most 54,000 cells (27,000 estimated) | 39,346 cells after synthesis of the RTL at `e864569`, 41,325 placed instances with taps; the whole design about 421,600 placed instances (8 slices and the top's 90,963) | runs slice-pins-1 and top-pins-place-1 |
| SLVT share of cells | at most 28% | 4.4% slice (final database, run slice-r1), 9.0% top (after its tree, run top-t2s), 5.3% whole design | `scripts/vt_share.tcl` on those databases |
| static IR drop at 1.25x full load | at most 3% per rail (2.4% at full load: 1.8% for the top, 0.6% for the slice) | top 5.16% VDD, 3.39% VSS with the bumps as sources, worst at the hold memory's register file (open, run top-balanced-1); slice 0.24% (1.7 mV, run slice-s2e2) | `signoff run --only ir` and the slice's full run, *First pass: full sign-off and what it found* |
| idle standard-cell power | at most 15% of full load | 13.8% (7.3 of 53.1 mW) on the RTL of `2544069`, with the final slice of run slice-r1 and the top of run top-t2s after its tree (placement parasitics, no timing repair); an estimate until the top is routed (open in `signoff/pending`) | `scripts/power/run_power.sh`, record *Top buses in the channels, and the top's first tree on the new floorplan* |
| 25% load standard-cell power | at most 45% of full load | 35.1% (18.6 mW) on the same netlists; 54.2% before the clock gating change | `scripts/power/run_power.sh`, same record |
| flops behind a clock gate | at least 95% | 99.63% (slice 99.91% on the final netlist of run slice-r1, top 98.27% on its netlist after the tree, run top-t2s) | `scripts/power/gating_share.sh` |
| SRAM enable duty | equals access duty | equal for all 65 SRAMs in the workload run of the RTL at commit 55485a7 (register file 4.222%) | `scripts/power/sram_duty.sh` |
| memory BIST on the final netlists | every bank passes March C- | pass at both levels, gate-level without delays, from two random starts and from all ones, on the top of run top-balanced-1 with the slices of runs slice-lean-1 and slice-balanced-1 | `make handoff-mbist` |
| four-state outputs after reset | no unknown control output | none, 835 core edges and 83 APB edges | `scripts/four_state.sh` on the RTL at commit 9718bd2 |

Figures on placement-stage netlists are estimates until the project's checks
run on the routed databases of the frozen RTL (`make signoff`).

## Using the repository

The tools come with the machine image: `signoff`, Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog and
KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad-input case, and the four-state simulation; the parts run side by side on 15 cores, and the slice's flow into the top's early run, which waits on the slice's views, is the longest of them |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then the project's checks (flat timing, scan shift, four-state, power ratios, gating share, SRAM duty, SLVT share, utilization), and a list of where each result lies; it takes hours |
| `make script-tests` | each project check on its bad input |
| `make bench` | the bench runs, coverage and mutants on the RTL at both levels |
| `make model` | the Murphi models of the reentry ordering (outside CI) |
| `make slice-final`, `make top-final` | each level to its final database and GDS (the slice through its ECO stage) |
| `make handoff` | after `make signoff`: the hand-off views of both levels (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC per mode, timing, IR and power reports) from the final databases and sign-off runs, each read back once, with a manifest of runs and commits |
| `make handoff-cases`, `make handoff-mbist`, `make handoff-image` | the hand-off's read-backs on damaged views, the memory BIST on the final gate-level netlists, and a picture of the routed top |

`build/` holds every generated file and is never committed.

## Documents

The specification is kept in `doc/` as reStructuredText: *Pauillac-FRE* (the
design), *Interface* (ports, registers and ordering), *Units and their
interfaces*, *Model checking of the reentry ordering*, *Design review* and
*Integration*. The runs that decided something are recorded in
`runs/`, with their table in *Runs*.

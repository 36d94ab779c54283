# Pauillac-FRE

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. Fragments arrive on a 256-bit AXI4-Stream, are
rebuilt in one of eight identical slices (six contexts and eight 256x64
SRAMs each), and leave on a second 256-bit stream; a reentry sequencer with a
64-entry pending table and a 64x64 hold memory releases the parser's
descriptors to the queue manager in per-flow order. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a top level `pauillac_fre` with the hardened
slice `fre_slice` placed eight times.

## Status

The slice is signed off on the present RTL. The top is not signed off: no
layout of the top has passed sign-off, and the present top RTL has been laid
out through its clock tree and global route only.

| level | state | run and record |
|---|---|---|
| `fre_slice` | on the RTL of `79f3c72` (the present RTL), `signoff run signoff/fre_slice.toml` gives SIGNOFF PASS: setup +11.7 ps at SS, hold +4.2 ps at FF, static drop 0.24%, DRC and LVS clean, bench 15 of 15, mutants 28 of 30 and 18 of 20 | runs slice-r8 and slice-r9 (built again from synthesis, the same figures), record *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*, *Slice sign-off of the drop counts*; *Repair on the top's global routes* |
| `pauillac_fre` | not signed off. The present top RTL, on the views of the signed-off slice, meets setup and hold after its tree on placement parasitics and reads -255.9 ps setup and -63.4 ps hold at SS on CUGR's routes (runs top-r6 and top-r7); the global-route stage's repair on those routes has not finished a round, and the top has not been routed in detail. The last top routed in detail (the top RTL of `8c891fb`, run top4-r) read -377.1 ps setup and -32.3 ps hold at FF extracted and was never signed off | runs top4-r, top-r6 and top-r7, record *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*, *Top on the signed-off slice*; record *Repair on the top's global routes* |

The slice of the present RTL, built from synthesis on this machine (run
slice-r6), gave the same figures as run slice-r5 on another up to its
ECO's re-route. Its sign-off then failed on one net's slew, which the
flow's slew repair after the re-route (`flow/eco_slew.tcl`) mends on the
touched nets alone (run slice-r8). Built again from synthesis with the
committed flow (run slice-r9), the slice passed sign-off with the figures
of slice-r8. The slice's RTL of `2544069` was signed off before
(runs slice-r1 to slice-r4).

The RTL carries the repairs of the faults that were found at the block's
ports after the first layouts. Each has a test in the bench that fails on
the RTL before it. The last of them changed the slice as well as the top.
The slice is signed off with all of them; the top has been laid out with
them through its global route only.

| fault | repair | record |
|---|---|---|
| handshake outputs still 1 at the first edge after their reset falls | each output, and every acceptance behind it, ANDed with its unit's synchronized reset (`d7089cf`) | *Reset edges, egress slots and the pending entries* |
| a gap in a short packet that followed a bypassed fragment of unknown length | the empty slots after that fragment dropped from the egress's slot count (`d35214f`) | same |
| `RELEASED` and `ORDER_BREAKS` counted descriptors that had not left on `rel_*` | both count the transfers at the pins (`92652a0`) | same |
| new entries aged out within a few ticks after `TIMEOUT` was lowered | an epoch wrap carries at most one half tick (`58efa5b`) | same |
| a REENTRY that waited at `desc_*` left its entry incomplete | a REENTRY counts into its entry in the cycle after the pins take it (`7c5bd7f`) | same |
| an aged entry was freed while its piece still waited in a slice | an aged entry is retired, not freed, until it is complete (`af72e3e`) | same |
| a packet's completion could trail its REENTRY | a first beat waits in the egress port register while a packet completion of its slice is on its way (`9d34514`, `a916f4f`, `918485d`, `8c891fb`) | *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram* |
| an aged entry shared with a datagram that still collects never freed | an aged entry takes a fragment while fragments counted into it are in a slice (`9d34514`) | same |
| a copy dropped against its complete context while the datagram left could reach the table after the datagram's REENTRY | a context counts the fragments dropped against it, its last packet carries the count on its last beat, and the top applies it ahead of the completion grant (`2751138`, `8230933`, `79f3c72`) | same, *Drops behind the REENTRY* |

The top of the present RTL (run top-r6) meets its tree on placement
parasitics: -120.3 ps before the tree's repair, +0.00 ps after it and after
the hold rounds, hold +9.52 ps at FF. Its flow repairs setup after
placement and after the tree, and hold after the tree, all on placement
estimates. A repair on CUGR's routes follows the global-route stage
(`flow/pauillac_fre/grt_eco.tcl`): the nets that it changes are estimated
from placement, and each of its steps routes the whole design again with
CUGR, since FastRoute's incremental route of a repair's changes has not
ended on the top's congestion in any run. That repair has not yet
finished a round on the top. In run top-r7, which repeated top-r6 to its
CUGR routes and repaired inside the global-route stage with both corners
loaded, the design repair took setup from -255.9 to -170.0 ps, and the
setup repair was stopped at -51.4 ps. The setup step now loads the slow
corner alone, which ran about three times faster (record *Repair on the
top's global routes*). The egress OR stages now stand folded about the
egress pin line and the ingress repeaters spread from 110 to 196 um, which
took the bus nets that CUGR routes through another band from 266 egress and
419 ingress to 180 and 195 on the placement (runs top-gs0 and top-r6,
record *Completions ahead of the REENTRY, and aged entries shared with a
collecting datagram*, *Bus hops on CUGR's routes*, *Bus heights on CUGR's
routes*). On CUGR's routes after the tree the top reads -255.9 ps setup
(928 endpoints) and -63.4 ps hold at SS (445 endpoints; -48.8 ps at FF), against -441.5 ps and
-44.5 ps for the top RTL of `8c891fb` (run top4); the worst paths are now
the ingress broadcast into the far slices and the sequencer, not the
egress collection (*Top on the signed-off slice*). The top has not been
routed in detail on this RTL; the last top routed in detail, of the top
RTL of `8c891fb`, ended with no violation and read -377.1 ps setup and
-32.3 ps hold at FF extracted (run top4-r).

Every open item stands in `signoff/pending`, with the run that measured it.
The main ones are the top's timing on its routes, its routing and its
sign-off, and the power ratios, which have been measured only with a top
netlist from before routing.

## Layout

The die is a strip of 988.5 by 197.7 um (0.195 mm2, 5:1). Four slices
stand on each side of the centre, which holds the top's own logic and the
register file in its south-east corner. Seven channels of 10 um lie between
the slices and on the west edge, and the top's repeaters and the egress
collection's OR stages stand in them.

| item | how it is built | record |
|---|---|---|
| slice outline and pins | 90.936 um wide, SRAM rows north and south with 10 um access channels and the logic band between them; the ingress bus as 361 M5 pins along the band's north edge and the egress bus as 354 along its south edge | *Slice pins over the SRAM rows* |
| slice flow | the committed flow to detailed route, then an ECO on the extracted routes (`flow/eco.tcl`), a full route again (`flow/eco_route.tcl`), and a slew repair on the re-routed slice's extraction that routes only the nets it touched (`flow/eco_slew.tcl`) | *Slice closure on the new floorplan*, *Slice sign-off of the drop counts* |
| top buses | the egress OR stages and a repeater for every net that crosses a channel are placed in the channels before global placement (`flow/pauillac_fre/strip_buses.tcl`); each egress bit keeps one height from 1 to 89 um, the bits whose slice pins lie farthest from their stage's channel nearest the egress pin line, and each ingress bit's repeaters one height from 110 to 196 um; the register read-back is ORed in two chains along the strip in the same way | *Top buses in the channels, and the top's first tree on the new floorplan*, *Read-back chains in the channels*, *Bus heights on CUGR's routes* |
| top clock | the slices get a trunk of their own in the control band, the top's tree starts after a delay that meets the slices' insertion delay, and clock gates of more than 40 sinks are copied for their register groups (`flow/cts_prepare.tcl`, `flow/cts_finish.tcl`) | *Balanced clock tree*, *Straight strip hops and clock gate copies* |
| top repair | setup after placement and after the tree on the worst fifth of the failing endpoints, hold after the tree in rounds of one delay cell an endpoint (`flow/hold_batch.tcl`) | *First detailed route of the top*, *Reset edges, egress slots and the pending entries* |
| top global route | CUGR, then rounds of repair on its routes, each step a session that routes the whole design again with CUGR, with the changed nets estimated from placement (`flow/pauillac_fre/grt_eco.tcl`): setup with the slow corner alone, hold at both corners; no incremental route, since FastRoute's has not ended on this congestion in any run | *Repair on the top's global routes*, *Reset edges, egress slots and the pending entries* |
| top grid | M8 and M9 straps of both rails every 6 and 10 um from the bumps, denser over the register file; over the slices the M7 straps stop 1.5 um short of each pin line (`flow/pauillac_fre/pdn_pin_gaps.tcl`) | *Top grid from the bumps*, *Gaps in the top's M7 straps* |

![The routed top of run top-r5, on the RTL before the repairs: the strip
with the centre in the middle and four slices either side, M6 along it and
M7 across it](runs/pauillac_fre_gaps_routed.png)

![The routed slice of run slice-s2: SRAM rows north and south with their
10 um access channels, and the logic band between
them](runs/fre_slice_closure_routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | +11.7 ps setup at SS, +4.2 ps hold at FF in sign-off on the routed slice of the present RTL (SIGNOFF PASS) | run slice-r8, record *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*, *Slice sign-off of the drop counts* |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | not met on routes. On the present RTL, after its tree, +0.00 ps setup and +9.52 ps hold on placement parasitics, and -255.9 ps setup and -63.4 ps hold at SS on CUGR's routes (runs top-r6 and top-r7); the global-route stage's repair has not finished a round; not routed in detail. The last sign-off of a routed top, on an earlier floorplan and RTL and with no timing repair, read -1,365 ps setup and -369 ps hold (open) | runs top-r6 and top-r7, record *Completions ahead of the REENTRY, and aged entries shared with a collecting datagram*, *Top on the signed-off slice*; *Repair on the top's global routes*; *First pass: full sign-off and what it found*, run top-balanced-1 |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 253.5 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| size, top's own logic | at most 144,000 cells (about 72,000 planned) | 71,072 cells after synthesis of the RTL at `75d2eb3` (`signoff run --only size` passes) | run top-pins-place-1 |
| size, slice | at most 54,000 cells (27,000 estimated) | 39,679 cells after synthesis of the present RTL (run slice-r8; 39,346 at `e864569`, with 41,325 placed instances with taps); the whole design about 421,600 placed instances (8 slices and the top's 90,963) | runs slice-pins-1 and top-pins-place-1 |
| SLVT share of cells | at most 28% | 5.3% slice (final database, run slice-r8), 8.5% top (global-route database, run top-r6), 6.0% whole design | `scripts/vt_share.tcl` on those databases |
| static IR drop at 1.25x full load | at most 3% per rail (2.4% at full load: 1.8% for the top, 0.6% for the slice) | slice 0.24% (1.7 mV, run slice-r8); top 5.16% VDD and 3.39% VSS on the first pass's grid (open, run top-balanced-1), 0.97% and 0.91% on the present grid on a placed top with estimated activity (run top-grid-2) | `signoff run --only ir`, *Top grid from the bumps* |
| idle standard-cell power | at most 15% of full load | 17.9% (7.419 of 41.537 mW), over the limit, on the final slice of run slice-r8 and the top of run top-r6 after global route without wire capacitance (open); 13.8% with placement parasitics on the earlier netlists of runs slice-r1 and top-t2s | `scripts/power/run_power.sh`, record *Top on the signed-off slice* |
| 25% load standard-cell power | at most 45% of full load | 38.6% (16.020 mW) on the same netlists without wire capacitance (open until the final netlists) | `scripts/power/run_power.sh`, same record |
| flops behind a clock gate | at least 95% | 99.52% (slice 99.91% on the final netlist of run slice-r8, top 97.73% on its netlist after global route, run top-r6) | `scripts/power/gating_share.sh` |
| SRAM enable duty | equals access duty | equal for all 65 SRAMs in the workload run of the RTL at commit 55485a7 (register file 4.222%) | `scripts/power/sram_duty.sh` |
| memory BIST on the final netlists | every bank passes March C- | pass at both levels, gate-level without delays, from two random starts and from all ones, on the top of run top-balanced-1 with the slices of runs slice-lean-1 and slice-balanced-1 | `make handoff-mbist` |
| four-state outputs after reset | no unknown control output | none, 835 core edges and 83 APB edges | `scripts/four_state.sh` on the RTL at commit c2ff189 |

Figures on netlists from before routing are estimates until the project's
checks run on the routed databases (`make signoff`).

## Using the repository

The tools come with the machine image: `signoff`, Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog and
KLayout. `make model` also needs Debian's `rumur`. The flow's runs repeat
exactly at a fixed thread count, and the records' runs use 8
(`NUM_CORES=8`).

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad-input case, and the four-state simulation, side by side on 15 cores (about 20 minutes) |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then the project's checks (flat timing, scan shift, four-state, power ratios, gating share, SRAM duty, SLVT share, utilization), and a list of where each result lies; it takes hours |
| `make script-tests` | each project check on its bad input |
| `make bench` | the bench runs, coverage and mutants on the RTL at both levels |
| `make model` | the Murphi models of the reentry ordering (outside CI) |
| `make slice-views` | the slice from synthesis through its ECO stage to GDS, and its abstract and timing views for the top (about 2 hours on 8 threads) |
| `make top-grt`, `make top-route`, `make top-eco`, `make top-final` | the top on the slice's views to its global route with the repair on CUGR's routes (hours: its first round has not finished in any run), its detailed route, its post-route ECO and full re-route, or its final database and GDS |
| `make handoff` | after `make signoff`: the hand-off views of both levels (GDS, abstract LEF, Liberty at three corners, netlists, SPEF, SDC per mode, timing, IR and power reports) from the final databases and sign-off runs, each read back once, with a manifest of runs and commits |
| `make handoff-cases`, `make handoff-mbist`, `make handoff-image` | the hand-off's read-backs on damaged views, the memory BIST on the final gate-level netlists, and a picture of the routed top |

`build/` holds every generated file and is never committed.

## Documents

The specification is kept in `doc/` as reStructuredText: *Pauillac-FRE* (the
design), *Interface* (ports, registers and ordering), *Units and their
interfaces*, *Model checking of the reentry ordering*, *Design review* and
*Integration*. The runs that decided something are recorded in `runs/`,
with their table in *Runs*.

# Pauillac-FRE

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. Fragments arrive on a 256-bit AXI4-Stream, are
rebuilt in one of eight identical slices (six contexts and eight 256x64
SRAMs each), and leave on a second 256-bit stream; a reentry sequencer with a
64-entry pending table and a 64x64 hold memory releases the parser's
descriptors to the queue manager in per-flow order. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a top level `pauillac_fre` with the hardened
slice `fre_slice` placed eight times.

The design is not signed off. The RTL is frozen at commit `860bfa2`
(see *Outline at RTL freeze* in the specification for the outline that
follows from it, 988.5 by 197.7 um). This pass lays both levels out in that
5:1 outline (record *Frozen outline* in `runs/`):

- **Slice:** routed to its final database and GDS with no detailed-routing
  violation, and judged by a full `signoff run` (SIGNOFF FAIL). DRC, LVS,
  equivalence, the RTL match, bench, coverage, mutants, crossings and
  routing pass. It failed on the gate-level bench, power and IR (the
  stitched `scan_out` toggled in functional mode), unread and constant
  ports (now listed, each with its reason), 16 nets whose bracketed names
  lost their parasitics, 138 pins over the slew limit, setup (-71.2 ps),
  hold (-17.0 ps at the fast corner) and port-register skew (70 ps). The
  flow now gates each `scan_out` with `scan_en`, names its port buffers
  without brackets and repairs timing after global routing, with a bound on
  the buffers it may add. The rebuild with those fixes met setup after
  global routing (+1.3 ps) but its hold repair stalled at -30.6 ps on
  scan-in paths into a late leaf of the tree. Its detailed route ended with
  no violation, but it had no sign-off run when this pass ended, so none of
  the fixes is judged by sign-off yet.
- **Top:** placed (-149.5 ps), clock tree built with the slices on a trunk
  of their own (-296.1 ps setup, -176.4 ps hold, no repair), globally routed
  with CUGR (20,751 nets still over capacity) and started in detailed
  routing, which was stopped a fifth of the way through its first pass
  (6,528 violations, 23 GB). The top has no routed database, GDS or
  sign-off run yet: over the slices it may route only on M6, and up to
  1,707 nets cross the slice next to the centre.

Every open item stands in `signoff/pending`.

![The routed slice: SRAM rows north and south with their 15 um access
channels kept free of logic, the logic in the middle band and its pins on
the east edge](runs/fre_slice_routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | -71.2 ps setup (138 endpoints) and -17.0 ps hold at FF (56 endpoints) in sign-off on the routed slice, built without repair after global routing (open) | *Frozen outline* in runs/, run slice-frozen-1 |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | -149.5 ps after placement of the frozen RTL, -296.1 ps after its clock tree without repair (open) | *Frozen outline* in runs/, run top-frozen-1 |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| SLVT share of cells | at most 28% | 5.9% slice (final database, run slice-frozen-1), 11.2% top (after its clock tree, run top-frozen-1), 6.8% whole design | `scripts/vt_share.tcl` on those databases |
| static IR drop at 1.25x full load | at most 3% per rail | not yet measured; the top is fed from its bumps (`signoff/pauillac_fre.bumps.toml`) | |
| idle standard-cell power | at most 15% of full load | 6.0% on placement-stage netlists of the earlier RTL, without wires (estimate) | `scripts/power/run_power.sh` |
| 25% load standard-cell power | at most 45% of full load | 33.4%, same netlists (estimate) | `scripts/power/run_power.sh` |
| flops behind a clock gate | at least 95% | 99.76% on placement-stage netlists of the earlier RTL | `scripts/power/gating_share.sh` |
| SRAM enable duty | equals access duty | equal for all 65 SRAMs in the workload run of the frozen RTL | `scripts/power/sram_duty.sh` |
| four-state outputs after reset | no unknown control output | none, 835 core edges | `scripts/four_state.sh` on the frozen RTL |

Figures on placement-stage netlists are estimates until the project's checks
run on the routed databases of the frozen RTL (`make signoff`).

## Using the repository

The tools come with the machine image: `signoff`, Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog and
KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks at both levels, the slice through placement with its checks, `signoff run --early` at both levels, the floorplan check with its bad-input case, and the four-state simulation |
| `make signoff` | both levels from the sources to GDS, `signoff run` on each, then the project's checks (flat timing, scan shift, four-state, power ratios, gating share, SRAM duty, SLVT share, utilization), and a list of where each result lies; it takes hours |
| `make script-tests` | each project check on its bad input |
| `make bench` | the bench runs, coverage and mutants on the RTL at both levels |
| `make model` | the Murphi models of the reentry ordering (outside CI) |
| `make slice-final`, `make top-final` | each level to its final database and GDS |

`build/` holds every generated file and is never committed.

## Documents

The specification is kept in `doc/` as reStructuredText: *Pauillac-FRE* (the
design), *Interface* (ports, registers and ordering), *Units and their
interfaces*, *Model checking of the reentry ordering*, *Design review* and
*Integration*. The runs that decided something are recorded in
`runs/`, with their table in *Runs*.

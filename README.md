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
follows from it, 988.5 by 197.7 um). Both levels are laid out in that 5:1
outline, with the clock tree balanced after the tree builder (record
*Balanced clock tree* in `runs/`):

- **Slice:** rebuilt from synthesis to its final database and GDS with no
  detailed-routing violation, and judged by a full `signoff run` (run
  slice-balanced-1, SIGNOFF FAIL, 20 checks pass). DRC, LVS, equivalence,
  the RTL match, bench, coverage, mutants, crossings, routing, the
  gate-level bench, power, parasitics and the clock checks (port-register
  skew among them) pass. Open: setup -11.8 ps at SS (15 endpoints), hold
  -5.9 ps at FF (15 endpoints), 26 pins over the 320 ps slew limit, and
  static IR drop of 0.74% against the slice's 0.6%, worst at the SRAM clock
  buffers. An ECO round against the extracted wires was tried and did not
  work yet.
- **Top:** placed, clock tree built and balanced (run top-balanced-1, no
  timing repair at any stage), globally routed with CUGR (20,835 nets still
  over capacity), detailed-routed for two router iterations (3,025
  violations left) and taken to its final database and a GDS with the
  slices merged in. A `signoff run` on it with the logic, layout and timing
  groups that fit in this pass (no DRC, LVS, equivalence, power, IR, gate
  simulation, bench, coverage or mutants) reads setup -1,365 ps at SS (4,455
  endpoints, long unbuffered nets such as `cfg_timeout` to the far slice),
  hold -334 ps at SS and -369 ps at FF (slice egress data into the centre;
  the top's own tree ends 51 ps after the slices' registers and nothing
  repairs hold), 1,261 pins over the slew limit, and the slice's final LEF
  differing from the one the top was placed with. Over the slices the top
  may route only on M6, and up to 1,707 nets cross the slice next to the
  centre.

Every open item stands in `signoff/pending`.

![The routed slice of run slice-balanced-1: SRAM rows north and south with
their 15 um access channels kept free of logic, the logic in the middle band
and its pins on the east edge](runs/fre_slice_balanced_routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | -11.8 ps setup (15 endpoints) and -5.9 ps hold at FF (15 endpoints) in sign-off on the routed slice (open) | *Balanced clock tree* in runs/, run slice-balanced-1 |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | -1,365 ps setup (4,455 endpoints) and -369 ps hold at FF in sign-off on the routed top, built without timing repair and with 3,025 routing violations left (open) | *Balanced clock tree* in runs/, run top-balanced-1 |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| SLVT share of cells | at most 28% | 5.9% slice (final database, run slice-balanced-1), 10.9% top (after global routing, run top-balanced-1; routing adds only fill), 6.8% whole design | `scripts/vt_share.tcl` on those databases |
| static IR drop at 1.25x full load | at most 3% per rail | not measured at the top by sign-off (its `ir` check was not run); the slice's own drop is 0.74% VDD, 0.64% VSS against its 0.6% (run slice-balanced-1); the top flow's own analysis with its default supply points, not the bumps, reads 6.92% (run top-balanced-1) | *Balanced clock tree* in runs/ |
| idle standard-cell power | at most 15% of full load | 18.0% (14.7 of 82.0 mW) on the final netlists with extracted parasitics; 13.3 mW of it is the clock network (open) | `scripts/power/run_power.sh`, runs slice-balanced-1 and top-balanced-1 |
| 25% load standard-cell power | at most 45% of full load | 59.9% (49.1 mW), same netlists (open) | `scripts/power/run_power.sh`, same runs |
| flops behind a clock gate | at least 95% | 99.69% (slice 99.97% on its final netlist, top 98.35% on its netlist after the tree; runs slice-balanced-1 and top-balanced-1) | `scripts/power/gating_share.sh` |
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

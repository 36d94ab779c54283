# Pauillac-FRE

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. Fragments arrive on a 256-bit AXI4-Stream, are
rebuilt in one of eight identical slices (six contexts and eight 256x64
SRAMs each), and leave on a second 256-bit stream; a reentry sequencer with a
64-entry pending table and a 64x64 hold memory releases the parser's
descriptors to the queue manager in per-flow order. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a top level `pauillac_fre` with the hardened
slice `fre_slice` placed eight times.

The design is not signed off. The RTL is frozen at commit `55485a7`, which
collects the slices' egress buses along the strip (the first routed pass
called for it; see *Outline at RTL freeze* in the specification for the
outline, 988.5 by 197.7 um, and what the change costs). The first pass of
both levels is complete: each level has a routed database, a GDS and a full
`signoff run` report (records *Balanced clock tree* and *First pass: full
sign-off and what it found* in `runs/`):

- **Slice, run slice-lean-1** (the committed flow: a clock tree of BUFx4 to
  BUFx8 cells and margins on the repair after global routing): routed with
  no violation and judged by a full `signoff run`: 23 checks pass, among
  them IR (0.36%, was 0.74%), electrical (no pin over the slew limit, was
  26) and hold at every corner. Open: setup -16.0 ps at one endpoint at SS
  and one clock pin at 62.4 ps against the 60 ps clock slew limit.
- **Slice, run slice-balanced-1** (the tree of BUFx24 cells that the top of
  run top-balanced-1 was built on): full `signoff run`, 20 checks pass;
  setup -11.8 ps, hold -5.9 ps at FF, 26 pins over the slew limit and IR
  0.74% against 0.6% open.
- **Top, run top-balanced-1** (the RTL before the egress change, no timing
  repair after placement): routed for two router iterations (3,025
  violations left), final database and GDS, full `signoff run`: SIGNOFF
  FAIL with 19 checks passing (equivalence, the RTL match, bench, coverage,
  mutants, gate-level bench, power, crossings and the constraint checks
  among them). Open: setup -1,365 ps at SS and hold -369 ps at FF, 1,261
  pins over the slew limit, DRC (356 markers) and LVS (80 shorts) from the
  routing violations, one clock pin over the clock slew limit, static IR
  5.16% on VDD against 1.8%, worst at the hold memory's register file, and
  the slice's LEF changed since the top was placed. The timing misses come
  from detours: the slices' 856 pins share one 108 um band of their east
  edge, over a slice the top has only M6 for horizontal wires, and up to
  1,359 nets cross the slice next to the centre. The egress change brings
  that to 968 and the placed top's global-route wire overflow from 10,250
  to 4,592 (run top-chain-place-1). The top of the committed RTL and flow
  reached its global route on the slices of run slice-lean-1 (run
  top-lean-grt-1: 16,708 nets over capacity against 20,835, its tree 13 ps
  after the slices' registers against 51 ps); it has not been routed
  further.

Every open item stands in `signoff/pending`.

![The routed slice of run slice-lean-1: SRAM rows north and south with their
15 um access channels kept free of logic, the logic in the middle band and
its pins on the east edge](runs/fre_slice_lean_routed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | -16.0 ps setup at one endpoint in sign-off on the routed slice, hold met at every corner (open) | *First pass: full sign-off and what it found* in runs/, run slice-lean-1 |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | -1,365 ps setup (4,455 endpoints) and -369 ps hold at FF in sign-off on the routed top, built without timing repair and with 3,025 routing violations left; flat timing across both levels -1,450.9 ps setup at SS, -384.3 ps hold at FF (open) | *First pass: full sign-off and what it found* in runs/, run top-balanced-1 |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| SLVT share of cells | at most 28% | 5.9% slice (final database, run slice-balanced-1), 10.9% top (after global routing, run top-balanced-1; routing adds only fill), 6.8% whole design | `scripts/vt_share.tcl` on those databases |
| static IR drop at 1.25x full load | at most 3% per rail (2.4% at full load: 1.8% for the top, 0.6% for the slice) | top 5.16% VDD, 3.39% VSS with the bumps as sources, worst at the hold memory's register file (open, run top-balanced-1); slice 0.36% VDD, 0.33% VSS (run slice-lean-1) | `signoff run --only ir` and the slice's full run, *First pass: full sign-off and what it found* |
| idle standard-cell power | at most 15% of full load | 16.6% (12.0 of 72.2 mW) with the slices of run slice-lean-1 and the top of run top-balanced-1, whose tree of BUFx24 cells is most of its 9.7 mW at idle (open); 18.0% with the slices of run slice-balanced-1 | `scripts/power/run_power.sh` on the final netlists with extracted parasitics |
| 25% load standard-cell power | at most 45% of full load | 55.5% (40.1 mW), same netlists (open); 59.9% before | `scripts/power/run_power.sh`, same runs |
| flops behind a clock gate | at least 95% | 99.69% (slice 99.97% on its final netlist, top 98.35% on its netlist after the tree; runs slice-balanced-1 and top-balanced-1) | `scripts/power/gating_share.sh` |
| SRAM enable duty | equals access duty | equal for all 65 SRAMs in the workload run of the RTL at commit 55485a7 (register file 4.222%) | `scripts/power/sram_duty.sh` |
| four-state outputs after reset | no unknown control output | none, 835 core edges | `scripts/four_state.sh` on the RTL at commit 55485a7 |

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
| `make slice-final`, `make top-final` | each level to its final database and GDS |

`build/` holds every generated file and is never committed.

## Documents

The specification is kept in `doc/` as reStructuredText: *Pauillac-FRE* (the
design), *Interface* (ports, registers and ordering), *Units and their
interfaces*, *Model checking of the reentry ordering*, *Design review* and
*Integration*. The runs that decided something are recorded in
`runs/`, with their table in *Runs*.

# Pauillac-FRE

Pauillac-FRE reassembles fragmented IPv4 datagrams on the hairpin path of a
1.6 Tb/s security gateway. Fragments arrive on a 256-bit AXI4-Stream, are
rebuilt in one of eight identical slices (six contexts and eight 256x64
SRAMs each), and leave on a second 256-bit stream; a reentry sequencer with a
64-entry pending table and a 64x64 hold memory releases the parser's
descriptors to the queue manager in per-flow order. It is built in ASAP7 at
1.0 GHz (SS, 0.63 V, 100 C) as a top level `pauillac_fre` with the hardened
slice `fre_slice` placed eight times.

The design is not signed off. It is at the trial-netlist stage: RTL, bench,
models and constraints are complete, and both levels are taken through
placement; clock trees, routing, GDS and the full sign-off run are not done
yet. The slice meets 1.0 GHz after placement; the top does not yet (see
below and `signoff/pending`).

![The slice partition after placement: SRAM rows north and south with their
access channels, logic in the middle band](runs/fre_slice_placed.png)

## Targets and results

| target | requirement | measured | run |
|---|---|---|---|
| clock, slice, SS 0.63 V 100 C | 1.0 GHz | +0.9 ps worst setup slack after placement | *Slice placement at 1.0 GHz* in runs/, six contexts |
| clock, top, SS 0.63 V 100 C | 1.0 GHz | -650.7 ps after placement (open) | *Top placement at 1.0 GHz* in runs/ |
| fragment throughput | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` under `signoff run --only bench` |
| egress while draining | at least 240 Gb/s | 256 Gb/s | bench `test=throughput` |
| reentry latency | at most 18 cycles | 18 cycles | bench `test=latency` |
| SLVT share of cells | at most 28% | 11.1% slice, 19.9% top, at first synthesis | *First synthesis of both levels* in runs/ |
| static IR drop at 1.25x full load | at most 3% per rail | not yet measured | |
| idle standard-cell power | at most 15% of full load | not yet measured | |
| 25% load standard-cell power | at most 45% of full load | not yet measured | |
| flops behind a clock gate | at least 95% | not yet measured on a netlist | |
| SRAM enable duty | equals access duty | by design; not yet measured | |

Every known miss stands in `signoff/pending` with its figure and cause.
Checks that need a routed database (clock trees, hold, IR drop, power, DRC,
LVS) have not run yet.

## Using the repository

The tools come with the machine image: `signoff`, Verilator, Yosys,
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Icarus Verilog and
KLayout. `make model` also needs Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design and bench checks at both levels, the slice through global placement with its checks, `signoff run --early` at both levels, and the floorplan check with its bad-input case |
| `make bench` | the bench runs on the RTL at both levels |
| `make model` | the Murphi models of the reentry ordering (outside CI) |
| `make slice-place`, `make top-place` | each level through placement |

`build/` holds every generated file and is never committed.

## Documents

The specification is kept in `doc/` as reStructuredText: *Pauillac-FRE* (the
design), *Interface* (ports, registers and ordering), *Units and their
interfaces*, *Model checking of the reentry ordering*, *Design review* and
*Integration*. The runs that decided something are recorded in
`runs/`, with their table in *Runs*.

Top buses in the channels, and the top's first tree on the new floorplan
=========================================================================

The slice was built again from synthesis on this machine (run slice-r1, RTL
2544069, ``make -f flow/Makefile slice-views`` with 8 threads). It repeated
run slice-s2e2 exactly: the ECO read setup +12.2 ps and 40 slew misses before
its repair and +35.4 ps after it, the full re-route ended with 0 violations,
and ``signoff run signoff/fre_slice.toml`` gave SIGNOFF PASS with the same
figures (setup +26.0 ps at SS, hold +9.6 ps at FF, 13.422 mW in the workload
run). Its views of the placed database (stage 3_place), the tree (4_cts) and
the final database served the top runs below.

Placement of the channel cells
------------------------------

Left to the global placer, the egress collection's stages drifted to the
centre, and buffers inserted over the slices were pushed up to 100 um by the
legalizer (*Slice pins over the SRAM rows*). ``strip_buses.tcl`` now runs
before global placement. It puts each egress OR stage in the channel beside
its slice, rebuilds the 692 OR3 cells that synthesis made of stages 1 and 2 as
two OR2 (so that each stage stands beside its own slice), and cuts every net
that crosses a channel with a repeater in that channel. The cells stay fixed
during global placement and are released to the legalizer after it.

The first version packed a channel's cells at the height of the pins that
they serve. A bus's pins stand in one line, so hundreds of cells wanted the
same row, and the legalizer moved them up to 1,851 sites (100 um) across the
slices. The second spreads each channel's cells evenly over its rows in the
order of their heights. The third uses BUFx6f of LVT for the repeaters, since
BUFx4 of RVT took 117 to 177 ps for each 100 um stage.

CUGR figures are from ``global_route`` on the placed top after the test nets
are buffered, as the global-route stage does.

.. list-table::
   :header-rows: 1

   * - run
     - channel cells
     - placed setup at SS
     - CUGR nets over capacity
     - CUGR wire overflow
   * - top-t1d
     - 2,076 OR stages and 6,578 repeaters, packed at their pins' height
     - not read (cells moved up to 100 um)
     - 21,049
     - 17,509
   * - top-t1e
     - as top-t1d, spread over the channel's rows
     - -79.8 ps (-45.4 ps at the end of the placement repair, before
       detailed placement)
     - 13,280
     - 4,135
   * - top-t2
     - as top-t1e, LVT repeaters
     - -18.5 ps, TNS -156.6 ps (``make top-timing``), all into
       ``u_egress.centre_beat_q``
     - 14,258
     - 6,242

A fourth attempt (run top-t3) spread each channel's cells in an interleaved
order instead, so that every bus would use the M6 of all three bands over the
slices. It lost on both counts: placed setup -137.7 ps, and CUGR 22,127 nets
over capacity with a wire overflow of 7,504, its bottleneck on M4 in the
channel between slices 2 and 3 (310 um, 152 um), where the nets jog between
heights. The flow keeps the order of heights.

Run top-t2 meets the aim of -50 ps after placement (ideal clocks, estimated
wires; the sequencer's worst is +10.1 ps). Its bottleneck is M6 at 203 um,
50 um, in the channel between slices 1 and 2 at the egress band, and M4 in
the centre. The global route is not clean, so no top was routed in detail.
The placement is shown below (run top-t2).

.. image:: pauillac_fre_channels_placed.png

Scan ports in functional mode
-----------------------------

The worst placed paths on the strip had been the slices' scan ports in
functional mode. Each slice's ``scan_out`` passes an AND gate with
``scan_en`` inside the slice, and each ``scan_in`` reaches only the scan
inputs of its flops, so the functional constraints now set the slices'
``scan_out`` pins to 0 and take no setup check at their ``scan_in`` pins
(hold stays). The scan trace checks both on every chain. On two damaged
copies of the placed slice it fails as it should::

    scan trace: FAIL: chain 0: scan_out[0] is not held at 0 while scan_en is low
    scan trace: FAIL: scan_in[1] also reaches 1 pins that are not scan inputs, such as {u_holes.ctx_hole_last\[102\]$_DFF_P_/D}

The tree
--------

The tree of run top-t2s (placement of top-t2, final slice views, tree stage
without its repair) balances the slices against the top as planned: the
top's own registers stand from 553 to 682 ps (10th to 90th percentile 599
to 649 ps), and 14 BUFx24 ahead of the top's tree bring them to the slices'
registers at 965 ps::

    [INFO FLW-0778] Delayed the top's tree by 14 buffers: block registers at 965.4 ps, the top's at 987.6 ps.

Setup after the tree is -215.8 ps at SS (TNS -71,773 ps), with the clock
wires estimated on M5 as the flow does. The misses, by kind:

.. list-table::
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - ``u_egress.centre_beat_q``
     - 233
     - -155.3 ps from ``u_slice_7/eg_data[0]``
   * - entry counters ``reentries_q``, ``frags_q``
     - 375
     - -45.5 ps
   * - entry clock gate enables (state, key, link, list heads)
     - 64 each, 44 and 24
     - -215.8 ps
   * - release slots ``data_q``
     - 203
     - -34.4 ps
   * - ``match3_select``, ``match2_*``
     - 199
     - -91.5 ps

The worst path runs from ``u_seq.g_entry[11].u_entry.frags_q[8]`` through 16
gates to the enable of entry 49's state gate (931 ps of logic). The launch
register's clock arrives at 1,014.5 ps, and the gate's at 773.3 ps with the
early derate: the gate stands at a leaf of the tree, 85 ps above its own
registers (the gate and two buffers), and 5% OCV on a clock path of about
1 ns takes most of the rest. This is the cause named in the record *Frozen
outline*, now measured on the new floorplan, and it needs the enables taken
from registers or a shorter enable cone in the sequencer. Repair after the
tree did not converge: on runs top-t1 and top-t2 it took 12 to 20 minutes for
10 to 40 iterations on 1,667 to 2,282 endpoints (-232.8 to -196.1 ps and
-215.8 to -189.2 ps) and was stopped.

Power on the new RTL
--------------------

``scripts/power/run_power.sh`` ran the bench's workload, idle and 25% load
runs on the final netlist of run slice-r1 with its extraction and on the
top of run top-t2s after its tree, with parasitics estimated from placement
and no timing repair (23 minutes, 6 threads). These are the first netlists
of the RTL with clock gates that open only with work::

    power: run          total mW    macros mW     cells mW    of full    limit
    power: workload      156.458      103.398       53.061     100.0%
    power: idle           21.079       13.758        7.321      13.8%    15.0%
    power: load25         59.551       40.922       18.628      35.1%    45.0%
    power: PASS idle and 25% load standard-cell power within their shares of full load

Both ratios are met on these netlists (54.2% at 25% load before the gating
change). At idle the top's clock tree (2.28 mW), the slices' trunk (1.05 mW)
and the top's delay chain ahead of its tree (0.72 mW) draw most of the
7.3 mW; the delay chain exists to match the slices' insertion delay. The
figures are estimates until the top is routed and extracted.

Global route after the tree
---------------------------

The global route of run top-t2s ran without its repair, to measure the
detours (``make -f flow/Makefile top-grt SKIP_INCREMENTAL_REPAIR=1``, 11
minutes on 4 threads)::

    Nets with overflow: 17194.
    Total wire overflow:   6688
    Bottleneck:            (5, 355, 85)

The bottleneck is M6 at 202 um, 48 um, in the channel between slices 1 and
2 at the egress band. With global-route parasitics setup is -510.7 ps
(TNS -23,945 ps), worst in the egress collection from ``u_slice_6``; the
inputs of the first OR stages see slews up to 1,365 ps, because the links
from the outer slices detour around the congested band (129 pins over the
320 ps limit). The entry gates' enables read -162.1 ps and hold -150.9 ps.
The egress band, not the centre, limits the top's route now: its link nets
need a wider band or fewer crossings of channel 1 and channel 5.

Not done: the global route with repair, the detailed route and sign-off of
the top. Hold after the tree (-120.9 ps before repair) was not repaired.

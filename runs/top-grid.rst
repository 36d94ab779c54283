Top grid from the bumps
=======================

The routed top of the first pass dropped 5.16% on VDD and 3.39% on VSS with
the bumps as sources, against the top's 1.8% (run top-balanced-1, record
*First pass: full sign-off and what it found*). The worst cells were the
hold memory's register file ``u_seq.u_hold.u_ram`` (36.2 mV) and its
neighbours in the south of the centre, and outside the centre the drop
reached 16.2 mV. This record gives the cause, the grid
that replaces it (``flow/pauillac_fre/pdn.tcl``, specification: *Power
grid*) and its drop on the placed top before routing.

Cause
-----

Each rail's M8 and M9 straps stood 50 um apart, one under each row and
column of its bumps, so a rail's M9 met its own M8 only under its bumps. A
bump's current went down at that one crossing and then ran up to 25 um
along a single 1.6 um M8 strap (0.25 ohm/um in sign-off's resistances, about
7 mV at a slice's 4.4 mA a bump) and up to 25 um along the 0.544 um M7
straps to reach it. M9 carried nothing beyond its pad. The register file's
8.0 mA a rail (5.38 mW from its Liberty model with both clocks at 1 GHz, and
0.22 mW for its access duty) entered two core M5 straps and left through 6
V5 crossings of 2 cuts (1.3 mA and 7.9 mV each) and one M7 strap, which met
its rail's nearest M8 strap at y = 37.2 um.

Fix
---

- M8 and M9 are a mesh of both rails: M9 2.0 um every 10 um a rail, every
  fifth strap under a bump column, and M8 1.9 um every 6 um a rail, as dense
  as the 1 um spacing of wide M8 allows. The bump plan is unchanged, and
  every point of ``signoff/pauillac_fre.bumps.toml`` lies on an M9 strap of
  its rail.
- The register file has M5 straps every 0.54 um, M6 and M7 straps every
  2.16 um, joined to the M8 mesh; the core's M5 to M7 stop at its halo.
- V6 takes a cut pitch of 0.08 um both ways, 21 cuts at an M6 and M7
  crossing where the first pass had 6.
- M6 and M7 over the slices and in the channels and centre are as before,
  so the slices' pin lines and the routing bands keep their tracks.

Analysis
--------

``scripts/grid_drop.tcl`` builds a grid on a placed top and solves each
rail with OpenROAD's ``analyze_power_grid``, fed only at the points of
``signoff/pauillac_fre.bumps.toml`` (squares as wide as the M9 strap, as
sign-off places them), with sign-off's resistances for the kit (M8 and M9
0.401 ohm a square, V8 6.3 ohm a cut). The top is the placed database of the
current RTL from the baseline top run (``3_place.odb``, 91,333 placed
cells), with its grid removed and built again.

Power, per rail at 0.7 V: each slice 22.0 mW (sign-off's workload run of
the slice, run slice-lean-1), the register file 5.6 mW, and the top's
cells 34.6 mW (full load, power script on run top-balanced-1). No workload
activity exists for a placed netlist, so each cell draws its power at
OpenSTA's default activity (0.1 on inputs, with the SDC's clocks; 25.86 mW
in all) scaled by 1.338 to 34.6 mW. A clock gate drives its whole gated
net until the tree is built, so its switching power (1.06 mW of the 25.86)
goes evenly to the cells that it clocks. 32.3 mW of the cells' power lies
in the centre and 2.3 mW in the channels.

The solver misplaces a macro's current when Liberty is loaded in its
session: the register file read -0.82 V on VDD. The script therefore finds
cell power in one session and solves in another with no Liberty, as sign-off
does.

.. list-table::
   :header-rows: 1

   * - run
     - grid
     - centre VDD / VSS (mV)
     - slices VDD / VSS (mV)
     - channels VDD / VSS (mV)
     - worst VDD at
   * - top-grid-0
     - first pass's
     - 34.71 / 22.95
     - 15.10 / 15.91
     - 12.32 / 12.06
     - register file
   * - top-grid-1
     - M8 and M9 both 2.0 um every 10 um, register file M5 every 1.08 um
     - 8.17 / 6.07
     - 7.44 / 6.97
     - 5.02 / 5.05
     - register file
   * - top-grid-2
     - as committed
     - 6.06 / 5.42
     - 6.81 / 6.37
     - 4.72 / 4.71
     - slice 1
   * - top-grid-2b
     - top-grid-2 with the register file's M6 every 1.08 um and M7 every
       1.344 um
     - 6.06 / 5.42
     - 6.81 / 6.37
     - 4.72 / 4.70
     - slice 1 (register file 4.70 mV against 5.03)
   * - top-grid-2c
     - top-grid-2 with a V5 cut pitch of 0.058 by 0.07 um
     - 6.06 / 5.42
     - 6.81 / 6.37
     - 4.72 / 4.71
     - slice 1; pdngen still made 2 cuts

The runs were made as::

    tclsh scripts/grid_drop.tcl --db 3_place.odb --sdc 3_place.sdc \
      --pdn flow/pauillac_fre/pdn.tcl --out build/grid/top-grid-2

(top-grid-0 without ``--pdn``, so on the grid that the placed top was built
with; the variants with ``--power`` on run top-grid-0's cell power), about
4 minutes each on 2 threads.

Run top-grid-0 reads 4.96% and 3.28% where sign-off read 5.16% and 3.39% on
the routed top of the first pass, with the same worst cell. Run
top-grid-2b costs 25% more of the M6 tracks over the register file for
0.3 mV, and top-grid-2c changes no cut, so neither was kept.

Run top-grid-2, worst drop per region (``regions.txt``)::

    region            VDD mV   VDD %    VSS mV   VSS %  worst VDD at
    centre              6.06   0.865      5.42   0.775  place30344 (456.6240, 167.1300)
    west half           6.81   0.973      6.37   0.910  u_slice_1 (156.8940, 98.7510)
    east half           6.79   0.970      6.35   0.907  u_slice_6 (841.6260, 98.7510)
    west channels       3.88   0.554      3.11   0.445  u_regs.g_counter[1].count_q[26]$_SDFF_PN0_ (106.0290, 98.0100)
    east channels       4.72   0.675      4.71   0.672  place26828 (687.0420, 153.6300)
    slice 0             6.06   0.866      5.17   0.738  u_slice_0 (55.9500, 98.7510)
    slice 1             6.81   0.973      6.37   0.910  u_slice_1 (156.8940, 98.7510)
    slice 2             6.56   0.938      6.30   0.900  u_slice_2 (257.7900, 98.7510)
    slice 3             5.60   0.800      5.22   0.746  u_slice_3 (358.7340, 98.7510)
    slice 4             5.29   0.756      5.65   0.807  u_slice_4 (639.7860, 98.7510)
    slice 5             6.71   0.959      6.00   0.857  u_slice_5 (740.6820, 98.7510)
    slice 6             6.79   0.970      6.35   0.907  u_slice_6 (841.6260, 98.7510)
    slice 7             5.35   0.765      6.07   0.868  u_slice_7 (942.5700, 98.7510)

The west half's worst is slice 1 (6.81 and 6.37 mV), the east half's slice
6 (6.79 and 6.35 mV). In the centre the register file reads 5.03 mV on VDD
and 3.73 mV on VSS, and the worst cells lie among the ingress buffers, the
densest tile of the centre (6.0 uA/um2). With the clock gates' switching
power left at the gates (run top-grid-2r), the five gates of the ingress
buffers, side by side at (450, 149) um, draw 62 uW each and read the
centre's worst drop, 11.44 mV (1.63%) on VDD and 10.09 mV (1.44%) on VSS;
that load belongs to the tree's buffers once the tree is built.

Checks on the grid
------------------

- The flow builds it: ``make -f flow/Makefile top-floorplan TOP_VIEWS_TARGET=
  FLOW_WORK=... NUM_CORES=3`` on the slice views of the current slice build
  ran its grid stage with no warning and no error (12 s).
- ``signoff run signoff/pauillac_fre.toml --only grid`` on the baseline's
  placed top with this grid: ``PASS  grid  7 of 7 items passed, 110 s``.
  The solver found every shape of both nets connected.
- The kit's deck (``asap7.lydrc``, as sign-off reads it) on six windows of
  16 to 32 um of the grid cut from its DEF (register file, a VDD and a VSS bump
  of the centre, over slice 1, the centre, a channel), counting markers
  more than 0.6 um inside each window: only V2.M3.AUX.2, V4.M5.AUX.2,
  V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2, all of them rules that stock
  blocks break too. No V4 to V8 spacing, enclosure or width marker and no
  M8 or M9 marker. The windows held the grid, the register file's pins and
  slice 1's pins, and no signal wire.

Not checked
-----------

- The drop after routing with the workload's activity, the tree and repair
  buffers: that is sign-off's ``ir`` check on the next routed top.
- Current density: the kit gives no limit. The largest currents a cut are
  about 0.18 mA in a V5 of the centre's densest tile.
- ``signoff/pauillac_fre.bumps.toml`` was not written again.
  ``scripts/bump_sources.tcl`` now takes the bumps from the bump plan and
  checks that every bump has an M9 strap of its rail under its centre and
  pad and an M8 strap of its rail under its pad. On this grid's floorplan
  (``2_floorplan.odb``) it passes with 80 bumps and 720 points a rail. Its
  points have the same x as the committed ones and lie 0.04 um further
  south, on the plan's rows (37.2 um and so on), because the committed
  file was written from the first pass's grid and took each row at the
  centre of its M8 strap (37.24 um). Both sets lie on the M9 straps of
  this grid.
- The deck on the whole die: only the six windows above.
- The spread of drop over a slice's own M5 pins: the solver, as sign-off,
  takes each slice as one load across all its pins.

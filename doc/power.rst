Cero-FCU power grid and bumps
=============================

The unit takes VDD and VSS only from bumps over its own outline. Each bump lands on the M9 straps
of its rail, and the grid carries the current down through M8, M7 and M6 to the tiles' M5 supply
pins, through M5 to the SRAMs' M4 stripes, and through M5 and the M2 and M1 rails to the cells of
the spine. The grid is built by the power grid stage right after the floorplan
(`flow/fcu/pdn.tcl` for the unit, `flow/fcu_tile/pdn.tcl` for the tile). No later stage adds or
removes a strap, and the grid is never thinned to gain routing tracks.

The widths, pitches, offsets and via rules on this page are those of the two scripts. The counts
of straps and vias come from `make handoff` in run handoff_r4, whose grid reports
(`fcu/grid_report.txt` and `fcu_tile/grid_report.txt` in the hand-off folder) read the routed
databases of the build at commit 4ed02a7. In that run every strap width, pitch and first centre
of the routed unit equals the script's figure.

Bumps
-----

Each rail has its bumps on a 50 um square pitch, and the VSS bumps are offset by 25 um in both
axes from the VDD bumps, so every VSS bump sits at the centre of a square of four VDD bumps and
neighbouring bumps of opposite rails are 35.4 um apart. `flow/fcu/bump_map.tcl` places a 25 um
lattice centred on the outline, as many points as fit with a whole 16 um pad inside it, and puts
VDD on the even rows and columns and VSS on the odd ones. On the 217.728 by 635.04 um unit of
run handoff_r4 that is a lattice of 9 columns and 25 rows from (8.864, 17.520) um, with 65 VDD and
48 VSS bumps.

The table below gives the bump centres in um from the unit's lower left corner, as placed in R0.
It is generated from the bump file that `flow/fcu/bump_map.tcl` writes (`fcu_bumps.csv`), by
`flow/handoff/bump_table.tcl` (`make bump-table`), and `make handoff` fails while the committed
table differs from the bump file of the build.

.. include:: power_bumps.rst

In the unit's abstract (`fcu.lef` of the hand-off) each bump is one port of VDD or VSS. The port
holds the parts of the M9 straps of that rail that lie under the 16 um pad, two or three straps a
bump (169 shapes for VDD and 108 for VSS in run handoff_r4). The same straps carry the feed points
of the sign-off IR check, three points on each strap under a pad (`signoff/fcu.bumps.toml`).

Unit grid
---------

Every layer carries straps of both rails in pairs. The pitch is that of a pair, and the VSS strap
of a pair lies one width plus the spacing beyond its VDD strap. Offsets are strap centres from the
core's lower left corner, which is the die's.

======= ============ ======== ======== ========== ========== ========= ====================================
Layer   Direction    Width    Spacing  Pair pitch First VDD, Share of  Feeds
                     (um)     (um)     (um)       VSS (um)   the layer
======= ============ ======== ======== ========== ========== ========= ====================================
M1, M2  horizontal   0.018             0.54       0.27, 0    6.7% each Cell rails on every row boundary
M5      vertical     0.12     0.96     2.16       0.5, 1.58  11.1%     Spine cells through M2 to M5 stacks,
                                                                       SRAM M4 stripes
M6      horizontal   0.288    1.872    4.32       0.6, 2.76  13.3%     Tile M5 pins, unit M5 straps
M7      vertical     0.544    2.156    5.4        2.0, 4.7   20.1%     M6 straps
M8      horizontal   2.0      1.2      6.4        1.0, 4.2   62.5%     M7 straps
M9      vertical     1.8      1.4      6.4        1.0, 4.2   56.3%     M8 straps, fed by the bumps
======= ============ ======== ======== ========== ========== ========= ====================================

The share is the part of the layer's width that the straps of both rails take (two widths over
the pair pitch, or one rail width over the 0.27 um row for M1 and M2). M3 and M4 carry only the
pads of the via stacks from M2 to M5.

The reasons for each layer are these.

- M5 straps a pair every 2.16 um, so that every spine cell is within about 1.1 um of a strap of
  each rail, and three or four straps of each rail cross every 8.36 um wide SRAM.
- M6 is the lowest layer that crosses the tiles, since the tile's abstract blocks M1 to M5. Its
  straps run across the tiles' vertical M5 pins and land on each of them.
- M7 takes a fifth of the layer. The outer tiles' spine-facing signals cross the inner tiles on
  M7, and the grid leaves 2,387 of the 3,240 M7 tracks over each tile free (26.3% taken, unit
  track report of run handoff_r4), for at most 884 crossing nets. A pair every 5.4 um is as dense
  as the spine SRAMs' current needs at the 2.0% share of the unit.
- M8 and M9 carry power only, as the specification requires. M8 takes its widest strap (2.0 um),
  and M9 1.8 um, since its first strap is centred 1.0 um from the west edge. They spread the
  current of each bump over its 50 um square before it descends through the sparser layers
  below.

The vias between the layers follow the script's connections. A via array fills each crossing of
two straps of the same rail, and the table counts arrays.

=================== ============================================== ================ ================
Connection          Rule in the script                             VDD arrays       VSS arrays
=================== ============================================== ================ ================
M1 to M2            one array along each rail segment              3,173            3,170
M2 to M5            stacks through M3 and M4 pads                  38,917           37,785
M4 to M5            SRAM stripes, macro grid with a 0.5 um halo    5,456            5,280
M5 to M6            unit straps and tile pins, macro grid for the  14,566           14,511
                    tiles with a 0.5 um halo
M6 to M7            cut pitch 0.078 um                             5,880            5,919
M7 to M8            default arrays                                 3,960            3,960
M8 to M9            cut pitch 0.114 um                             3,366            3,366
=================== ============================================== ================ ================

The cut pitches on M6 to M7 and M8 to M9 keep the cuts of each array far enough apart for the
kit's via spacing rules, which the default arrays break on those layers.

Tile supply pins
^^^^^^^^^^^^^^^^

A tile has cell rails on M1 and M2 and vertical M5 straps of 0.12 um, 11.1% of M5, which are its
supply pins. Each 4.32 um of its width holds two straps of each rail, at 0.54 (VSS), 1.08 (VDD),
2.70 (VDD) and 3.24 um (VSS) from the core's west edge. The pair at 1.08 and 3.24 um is where the
unit's M6 straps land on both rails. The pair 0.54 um west of it brings every cell within 1.35 um
of a strap of either rail. Where the last strap of a rail ends more than 1.08 um from a core edge,
the script adds an edge strap. In run handoff_r4 the tile has 96 straps of each rail, fed by
8,256 (VDD) and 8,352 (VSS) stacks from M2 to M5, and nothing of the grid above M5.

The unit's M6 straps cross all of a tile's M5 straps, and the macro grid of the tile in
`flow/fcu/pdn.tcl` places an M5 to M6 via at each crossing of two straps of one rail. In run
handoff_r4 seven tile copies take 1,056 via arrays of each rail and one takes 960 (`u_tile_6` on
VDD, `u_tile_1` on VSS).

SRAM supply pins
^^^^^^^^^^^^^^^^

An SRAM brings VDD and VSS as horizontal M4 stripes across its full width, one stripe of each rail
every 0.768 um, 44 stripes of each rail over its height. It has no straps of its own. The unit's
M5 straps run over the SRAM columns at their normal pitch, and the macro grid of the SRAMs places
an M4 to M5 via at each crossing of a strap with a stripe of its rail. In run handoff_r4 most
SRAMs have 176 via arrays of each rail, four straps of 44. Where only three straps of a rail cross
an SRAM it has 132, which holds for VDD on the four SRAMs of bank group 1 and for VSS on the
eight of bank groups 0 and 5.

Fixed grid
----------

The grid, the bump lattice and the feed points follow from the outline alone. They are set when
the floorplan is, and they stay valid until the outline changes. Placement, the clock tree,
routing and the ECO add no supply shape and remove none. The routed unit's grid report shows the
script's straps unchanged. `make fcu` fails when the committed feed points of sign-off differ from
the bump map, and `make handoff` fails when the bump table above differs from it.

The IR drop limit and its share between the levels are given in the specification, section Power
grid.

IR maps at the margin load
--------------------------

`make ir-maps` analyses both levels at 1.25 times the power of the testbench's workload run, with
the tile fed at its M5 pins and the unit fed only at its bumps. The maps below come from the build
of 1ad8352 (tile of 14e72fd), run in the flow's build folder.

============ ====== ============ ================================ ==========================
Level        Rail   Worst drop   Place                            Share of the limit
============ ====== ============ ================================ ==========================
`fcu_tile`   VDD    0.329%       (130.4, 17.6) um                 0.4% at the workload power
`fcu_tile`   VSS    0.355%       (137.0, 4.3) um                  0.4% at the workload power
`fcu`        VDD    0.903%       (99.4, 346.4) um, spine          2.0% at the workload power
`fcu`        VSS    1.117%       (0.9, 503.3) um, west edge       2.0% at the workload power
============ ====== ============ ================================ ==========================

The combined drop at 1.25 times the power is at most 0.355% + 1.117% = 1.47% on VSS, against the
specification's 3%. The unit's power is 418.5 mW at the workload (top cells 76.6 mW, 32 SRAMs at
the specification's 2.0 mW each, tiles 277.9 mW).

.. image:: images/ir_fcu_VDD.png
   :width: 120
.. image:: images/ir_fcu_VSS.png
   :width: 120
.. image:: images/ir_fcu_tile_VDD.png
   :width: 400
.. image:: images/ir_fcu_tile_VSS.png
   :width: 400

The unit's map takes each tile as one load at its centre and each SRAM's 2.0 mW at its pins, as
the flow states, so it leaves out how the current spreads inside a tile. Scaled to the workload
power it reads 0.72% on VDD and 0.89% on VSS, where the unit's sign-off ir check of the same
layout reads 0.69% and 0.74% (runs/runs.rst, whole run at 07e1a90). The sign-off counts each tile
at the 24.53 mW of its own run, and the map the busiest tile's 34.8 mW for every tile, which
accounts for part of the difference on VSS. The sign-off figure is the one that counts.

Cero-FCU integration notes
==========================

The unit is delivered as one hard block, `fcu`, which holds eight copies of the hardened tile
`fcu_tile` and 32 SRAMs. You place it as a macro with its lanes facing the expansion lanes, feed
it from the bumps above it, and connect its ports as the Cero-FCU interface describes. The unit is
not signed off yet (the README and `signoff/pending` list what is open), so the figures below are
those of one build and will change when the layout is rebuilt.

Every figure on this page comes from run handoff_r4 unless it names another. That run built the
hand-off with `make handoff` at commit 4ed02a7 from the routed databases of the same commit's
build, and the floorplan and placement figures are read from that build's logs. The unit was laid
out again from synthesis at 4ea62d8 with the register port's repairs, so the figures of the clock
entry and of the timing views' arcs come from run handoff_r7 at that commit and from
`make fcu-clock-report` on its build. Figures marked as
estimates rest on the tile's timing view or on the SRAM's typical-only model.

Outline and placement
---------------------

The unit measures 217.728 by 635.04 um (1:2.917). Tiles 0 to 3 stack down from the north edge in
R0 and tiles 4 to 7 up from the south edge mirrored (MX), each 207.36 by 47.52 um, with the 32
SRAMs in a spine between them (x from 21.31 to 196.42 um, y from 247.82 to 382.22 um).

Place the unit in R0, so that its lanes face west, its outputs east, and its register and test
pins north. MX serves too if your floorplan needs those pins on the south edge. Never turn the
unit by 90 degrees, because ASAP7 fixes the direction of fins and gates over the die. Its outline
is a whole number of 0.432 um steps wide and 2.16 um steps high. Put its origin on the same
steps, which keeps its pins on the platform's M3 and M4 tracks and its rows on the row grid.

The unit is fed only from its bumps, so its bump lattice must coincide with the chip's, VDD on
VDD. Placed in R0, its first VDD bump is at (8.864, 17.520) um from its lower left corner and the
lattice steps by 25 um. Placed in MX, the lowest row again holds VDD bumps at y 17.520 um from
x 8.864 um, because the lattice is symmetric about the unit's horizontal centre line. The bump
table and the grid are given in `Cero-FCU power grid and bumps <power.rst>`_.

Keep-outs and halos
^^^^^^^^^^^^^^^^^^^

The abstract blocks every layer from M1 to M9 over the whole outline, so you route around the
unit and never across it. M8 and M9 inside it carry power only. The unit needs no halo of its own,
but every pin sits on an edge, and your cells and wires must leave each pin's track free up to
it. Inside the unit, no cell comes within 1.0 um of a tile or an SRAM, the supply macro grids keep
a 0.5 um halo around them, the channels between tiles are 4.992 um, and the core stops 0.54 um
short of the east edge.

Ports
-----

All 4,657 signal pins lie on the west, east and north edges. Each tile's lanes and outputs are
level with it, so a lane group of the expansion lanes meets its tile directly across the edge.

====== ===== ====== ===========================================================================
Edge   Layer Pins   Ports
====== ===== ====== ===========================================================================
West   M4    2,122  `lane_valid`, `lane_id`, `lane_ready`; `clk` at y 315.04 um and `rst_n` at
                    y 313.02 um, at the centre of the spine
East   M4    2,376  `out_valid`, `out_id`, `out_offset`, `out_ready`
North  M3    159    `reg_*` with `reg_clk` and `reg_rst_n` (77 pins, x from 1.41 to 217.13 um,
                    `reg_clk` at 33.53 um), `scan_en`, `test_mode`, `scan_in`, `scan_out`
South        none
====== ===== ====== ===========================================================================

========== ================== ==================== ====================================
Tile       Lanes, west (um)   Outputs, east (um)   Tile outline, y (um)
========== ================== ==================== ====================================
0          583.26 to 616.19   583.36 to 626.94     582.53 to 630.05
1          530.75 to 563.68   530.84 to 574.43     530.02 to 577.54
2          478.24 to 511.16   478.33 to 521.92     477.50 to 525.02
3          425.72 to 458.65   425.82 to 469.40     424.99 to 472.51
4          171.42 to 204.35   160.67 to 204.25     157.56 to 205.08
5          118.91 to 151.84   108.16 to 151.74     105.05 to 152.57
6          66.40 to 99.32     55.64 to 99.23       52.54 to 100.06
7          13.88 to 46.81     3.13 to 46.72        0.02 to 47.54
========== ================== ==================== ====================================

Tile t takes `lane_valid[8t+7:8t]`, `lane_id[256t+255:256t]` and `lane_ready[t]`, and drives
`out_valid[8t+7:8t]`, `out_id[256t+255:256t]`, `out_offset[32t+31:32t]` with `out_ready[t]`.
Every port has a buffer inside the unit.

Budgets and clocks
^^^^^^^^^^^^^^^^^^

The budgets are those of the unit's constraints (`constraints/fcu.func.sdc` and
`constraints/fcu.shift.sdc`), given outside the unit and counted from the mean arrival of the
port's clock at the unit's registers. The constraints take a BUFx4 driver at each input and 4 fF
at each output. The timing views are written without the drivers, so you time your own.

==================== ========= ================================ ==================================
Ports                Clock     Outside the unit (max)           Notes
==================== ========= ================================ ==================================
`lane_valid`,        clk       300 ps                           The expansion lanes abut the west
`lane_id` in,                                                   edge
`lane_ready` out
`out_*` out,         clk       330 ps                           The queue writer sits across a
`out_ready` in                                                  channel
`reg_*`              reg_clk   2.5 ns                           Half the register-port period
`scan_in`,           clk,      4 ns in shift mode               Chain 39 on reg_clk, the others
`scan_out`           reg_clk                                    on clk, in both modes. In func
                                                                mode `scan_in` is held still
                                                                (10 ps) and `scan_out` is not
                                                                timed
`rst_n`, `reg_rst_n` none      asynchronous, 740.7 ps bound     Synchronized inside
==================== ========= ================================ ==================================

======= ======================= ====================== =========================================
Mode    `clk`                   `reg_clk`              Test pins
======= ======================= ====================== =========================================
func    740.7 ps (1.35 GHz)     5 ns (200 MHz), no     `scan_en` = 0, `test_mode` = 0
                                phase relation to clk
shift   10 ns (100 MHz)         10 ns                  `scan_en` = 1, `test_mode` = 1
======= ======================= ====================== =========================================

Clock entry and insertion delay
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

`clk` enters on the west edge at the centre of the spine and drives a balanced trunk to the eight
tiles and the tree of the spine. `reg_clk` enters on the north edge. The timing views give the
insertion delay from each clock pin as their clock tree paths, read here at a sharp rising edge.
The paths of `clk` reach the tiles' registers through the tile's timing view, so they are
estimates.

================== =================== =================== ===================
Clock              SS (ps), min to max TT (ps), min to max FF (ps), min to max
================== =================== =================== ===================
clk (estimate)     347.62 to 418.38    261.40 to 315.69    210.49 to 259.61
reg_clk            132.64 to 139.69    104.43 to 110.49    88.71 to 94.04
================== =================== =================== ===================

On the extracted wires (`make fcu-clock-report`, latency from the `clk` pin with early and late
arrivals averaged) the unit's own registers see the arrivals below, on the layout of run
handoff_r7. Tile registers count the tile's insertion delay from its timing view, so their figures
are estimates.

================================== ================= =================
Figure                             SS (ps)           FF (ps)
================================== ================= =================
Spine registers, latency           415.7 to 466.1    235.2 to 274.9
Spine registers, mean and skew     428.4, 50.4       254.1, 39.8
SRAM clock pins, mean              456.4             269.3
Tile clock pins, spread            208.8 to 215.4    118.5 to 129.8
Tile registers, mean (estimate)    419.9             253.8
================================== ================= =================

The port budgets count from the mean arrival at the registers, not from the edge at the `clk`
pin. You meet them by clocking the registers that drive and receive the unit's ports at about the
unit's own mean arrival, or you time the ports directly against the unit's timing views, whose
setup, hold and clock-to-output arcs count from the edge at its clock pin. `make check-fcu-lib`
compares the views with the unit's own timing at eight arcs a corner, and they agree within
0.88 ps (3 ps allowed) at SS, TT and FF in run handoff_r7.

========================================== ========= ========= =========
Arc of the timing view (estimate)          SS (ps)   TT (ps)   FF (ps)
========================================== ========= ========= =========
`lane_valid[0]` setup                      -21.17    -40.83    -47.19
`lane_valid[0]` hold                       259.06    216.90    193.01
`out_valid[0]` clock to output, late       619.26    462.93    377.54
`out_valid[0]` clock to output, early      529.42    401.50    326.48
`reg_ack` clock to output, late            649.81    454.96    345.65
`clk` minimum period                       727.65    565.15    492.17
========================================== ========= ========= =========

The arcs are taken at a sharp input edge and a 4 fF load, under the constraints' 5% derates, with
no uncertainty. The `reg_ack` arc passes no tile and no SRAM and is not an estimate. The slow
view's minimum period of `clk` is 727.65 ps, below the 740.7 ps period.

Resets
------

Both resets are active low, may be asserted and released at any time, and are synchronized inside
the unit to their own clocks. The Cero-FCU interface, section Resets, gives what each one clears
and its minimum length in cycles of both clocks. The clocks must run during reset.

============ ======================== =========================== ===========================
Reset        Minimum length           At the func clocks          At the shift clocks
============ ======================== =========================== ===========================
`rst_n`      16 `clk` and 2 `reg_clk` 11.85 ns: 16 `clk` cycles,  160 ns: 16 cycles of each
             cycles                   2.4 `reg_clk` cycles        clock
`reg_rst_n`  4 `reg_clk` and 16 `clk` 20 ns: 4 `reg_clk` cycles,  160 ns: 16 cycles of each
             cycles                   27 `clk` cycles             clock
============ ======================== =========================== ===========================

After a core reset the unit clears its bitmap before it opens the lanes. Wait for `lane_ready`
(or STATUS.LANES_OPEN) rather than a fixed time.

Scan
----

The unit has 40 chains, each from `scan_in[i]` to `scan_out[i]` on the north edge, and every flop
is on one. In shift mode both clocks run at 10 ns (100 MHz), and `scan_en` and `test_mode` are 1.
Hold both at 0 in functional use. The lengths are those of the placement logs of the tile in run
handoff_r4 and of the unit in run handoff_r7.

=========== =================================== =========== ===================================
Chains      Contents                            Clock       Flops a chain
=========== =================================== =========== ===================================
0 to 31     Chain 4t+i passes chain i of tile t clk         2,102
32 to 38    The top's own flops on `clk`        clk         4,034
39          The top's own flops on `reg_clk`    reg_clk     40
=========== =================================== =========== ===================================

The longest chain holds 4,034 flops, so a full load takes 4,034 shift cycles, 40.3 us at 10 ns.
Chain 39 shifts on `reg_clk`, so you must drive `reg_clk` as well as `clk` while you shift. Its
ends are timed against `reg_clk` in both modes. The ASAP7 scan flop has only an inverted output,
and the inversion of each chain follows from the netlist.

Views
-----

`make handoff` builds the hand-off folder (`BUILD/handoff`) from the routed databases of both
levels, through the flow's own view targets.

============================== =================================================================
File                           Contents
============================== =================================================================
`fcu_tile.gds`, `fcu.gds`      Layout, the unit with the tiles' layout merged in. The SRAMs stay
                               empty cells, because the kit ships no layout for them, and DRC
                               and LVS take them as black boxes
`fcu_tile.lef`                 Tile abstract: pins, every layer from M1 to M5 blocked, supply
                               pins on its M5 straps
`fcu.lef`                      Unit abstract: pins on the edges, every layer blocked, and one
                               VDD or VSS port a bump on the M9 straps under its pad
`*_SS.lib`, `_TT`, `_FF`       Timing views, each written in a session with one corner loaded
                               and without the port drivers
`fcu_tile.v`, `fcu.v`          Final netlists without fill and taps
`*_physical.v`                 Final netlists with fill, taps and supply pins
`*_SS.spef`, `_TT`, `_FF`      Extracted parasitics. The kit has one set of extraction rules, so
                               the tile's three files hold the same wires
`*.func.sdc`, `*.shift.sdc`    Constraints of each mode, written from the routed layout. They
                               read without the flow's helpers, propagate the clocks and count
                               the port budgets from a named register of each clock (below)
`fcu_bumps.csv`                Bump map: net, centre and pad of each bump
`grid_report.txt`              Each level's grid as built, strap by strap and via by via
`MANIFEST.tsv`                 Each file's size, checksum, run, commit and the check that
                               reads it
============================== =================================================================

The constraints in the repository find the register nearest the mean clock arrival through a
helper of the sign-off command, which your timer does not have. The hand-off constraints name the
register instead: the one nearest the mean arrival at SS among the registers whose clock passes no
clock gate, because the open timer passes only the falling edge through the kit's clock gate while
`scan_en` is held at 1. A comment above each reference gives the mean and that register's arrival.
`make check-handoff-sdc` reads each of the four files alone in the open timer, with the kit's cells
at SS and the hand-off netlist, views and parasitics, and checks that no message is printed while
it reads and that an input of each clock counts from the stated arrival. Note that this timer
times no path from a scan chain input in shift mode, where the flow's timer does, so check the
chains in your own timer.

The timing views of the unit count the tiles through the tile's timing view and the SRAMs through
their typical-only model, derated by 10%, so every unit arc through a tile or an SRAM is an
estimate. The unit's IR check counts each SRAM at the specification's 2.0 mW in place of the
model's own power.

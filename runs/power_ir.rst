Power and IR drop on the workload
=================================

The unit's power and its static drop were taken from the bench's sustained workload run on the
routed layouts of both levels. The activity, power, maps and target checks were run with the
scripts at commit da50b28, on the routed tile (``final.odb`` with its extracted SPEF, built from
the RTL at 896d50d) and the unit's final database built on that tile (``10_final.odb`` with its
extracted SPEF). The bump map was written by the unit's bump script from that unit's grid. You can
repeat the run with ``make power-tile power-fcu ir-maps targets``, and point it at other
databases with the ``TARGET_*`` variables of ``flow/targets.mk``.

Activity
--------

``make activity`` builds the bench with a SAIF trace of the whole unit, tiles included, and runs
``+test=workload`` with seed 1. A monitor bound into the bench opens the trace after the run's
500-cycle warm-up and closes it after its 2,000-cycle window, so the file holds that window only.
The monitor also counts what the lanes and banks did in the window.

=============================================== ============== ======================================
Property of the specification's worst case      Measured       Verdict
=============================================== ============== ======================================
All 64 lanes accepted every cycle               64.00 a cycle, Met
                                                minimum 64
Every bank busy each cycle (SRAM read enable)   100.0%, no     Met
                                                idle bank
                                                cycle
Distinct random IDs on the 64 lanes             46.60 distinct Not met: 32 lanes a cycle carry new
                                                a cycle,       IDs, the others repeat IDs of the
                                                minimum 40     batch or of the tile's window
=============================================== ============== ======================================

The lanes and banks are at full load. The IDs are not all distinct, because the banks take at most
32 test-and-sets a cycle. A stream of 64 distinct IDs would stall the lanes, as the plan's review
found, so the bench offers 32 new IDs a cycle and fills the other lanes with repeats. The power
below is therefore that of full-rate lanes with half of them repeats. An earlier run, on the bench
before its repeats were taken from the whole window, held 32.00 distinct IDs a cycle.

Power
-----

Each tile instance is analysed on the tile's layout with the activity of its own scope, and the
top's cells on the unit's layout with the activity of the unit's scope. Registers and clock gates
keep their RTL names in the netlists (``name$_DFF_P_`` and the gate cell's instance path), so
their outputs take the toggle rate and duty of their RTL signals, and the power tool propagates
activity through the combinational cells from them and the ports. All 7,232 registers of the tile
and 15,429 of the top were found in the activity. The clock trees are in both databases.

The SRAM's Liberty has internal power tables and leakage that give about 7.4 mW at 1.35 GHz. The
run reads a copy written at run time with every power table and the leakage set to zero
(``flow/targets/sram_power_lib.tcl``), checks that each SRAM instance then reports no power, and
adds the specification's 2.0 mW for each of the 32 SRAMs. The tile's timing view carries no power
that is counted either, since each tile instance takes its own figure from the tile run.

===================== ============ ============ ======================================
Part                  TT (mW)      SS (mW)      Notes
===================== ============ ============ ======================================
Tile, busiest         31.84        27.38        ``u_tile_4``, the other seven within
                                                0.4%
Eight tiles           254.20       218.67
Top's own cells       46.71        40.29
32 SRAMs              64.00        64.00        Fixed 2.0 mW each, estimate
Unit                  364.91       322.95
===================== ============ ============ ======================================

TT is 0.7 V and 25 C, SS 0.63 V and 100 C. The specification's first estimate was about 196 mW, with
14 mW a tile. The busiest tile splits into 15.8 mW internal, 15.9 mW switching and 0.2 mW leakage,
and its clock network takes 3.2 mW of it. The SRAM figure and every figure that contains it are
estimates, because they rest on the fixed figure and not on a model of the memory.

IR drop at the margin load
--------------------------

The drop is solved at TT, with every instance loaded at 1.25 times its workload power. The unit is
fed only at its bumps: 65 VDD and 52 VSS bumps on a 50 um pitch for each rail, VSS offset 25 um in
both axes, each standing on its rail's M9 straps under the 16 um pad at three points. The tile is
fed at its supply pins, its M5 straps, every 4.32 um along each strap, where the unit's M6 straps
of the same rail cross them. The shares at the margin load are the locked limits times 1.25.

======================== ========== ========== ============ ============
Level and rail           Worst (mV) Worst      Share at     Verdict
                                    (% of      1.25 times
                                    0.7 V)
======================== ========== ========== ============ ============
``fcu_tile`` VDD         3.747      0.535%     0.5%         FAIL
``fcu_tile`` VSS         6.181      0.883%     0.5%         FAIL
``fcu`` VDD              7.384      1.055%     2.5%         PASS
``fcu`` VSS              7.627      1.090%     2.5%         PASS
Both levels, VDD         11.13      1.590%     3.0%         PASS
Both levels, VSS         13.81      1.973%     3.0%         PASS
======================== ========== ========== ============ ============

The unit's drop is well inside its share. The worst points lie on clock buffers in the spine
(``clkbuf_leaf_42_clk`` at (137.9, 297.8) on VDD). Over the tiles the unit's map gives one point
for each tile instance, since the tile is a block there, and the tile's own map covers its inside.

The tile misses its share on both rails, while the sum of both levels stays inside the
specification's 3%. The drop is highest along the tile's west and east edges, where the lane
register and the window compare sit, and at the very edge beyond the last M5 strap of a rail. The
worst VSS point, ``clkbuf_leaf_0__07297_`` at (1.0, 52.4), lies west of the first VSS strap
(3.24 um from the die edge), so its cells reach a strap only along the M1 and M2 rails. Straps on
both rails closer to the west and east edges, or a finer M5 pitch there, are the first things to
try. The grid is the tile's layout engineer's to change.

.. code-block:: text

   ir: u_tile_4 on the workload 31.84 mW, analysed at 1.25 times, 39.79 mW
   ir: fcu_tile VDD 3.747 mV 0.535% at _64232_ at (185.3, 53.2)
   ir: fcu_tile VSS 6.181 mV 0.883% at clkbuf_leaf_0__07297_ at (1.0, 52.4)
   ir: workload power 364.9 mW (top cells 46.7, 32 SRAMs at 2.0, tiles 254.2), analysed at 1.25 times, 456.1 mW
   ir: fcu VDD 7.384 mV 1.055% at clkbuf_leaf_42_clk at (137.9, 297.8)
   ir: fcu VSS 7.627 mV 1.090% at clkbuf_2_0__f__019278_ at (158.2, 334.8)

``make ir-maps`` writes, for each level and rail, the solver's voltage file, a CSV map of the worst
drop in each 0.5 um (tile) or 2 um (unit) square, and a PNG of that map, shaded from blue at no
drop through green to red at the level's share and white above it.

The drop estimate that this replaces assumed an input activity of 0.5 and gave 3.37% on VDD and
3.98% on VSS at the unit on an older placement.

=========================== ======================= ========================
Unit drop at 1.25 times     Assumed activity 0.5,   Workload activity,
                            placed unit (42f28c7)   routed unit (da50b28)
=========================== ======================= ========================
Power analysed              about 1 W               456.1 mW
VDD                         3.37%                   1.055%
VSS                         3.98%                   1.090%
=========================== ======================= ========================

Sign-off drop at the bumps
--------------------------

The sign-off's ir check of the routed unit (the layout of the table above) failed at 2.46% on VDD
and 2.62% on VSS against the unit's 2.0%, worst at spine SRAMs, while the map above read about
0.85% at the workload power. The two analyses were compared on that layout by solving it again
with each model and changing one thing at a time. These diagnostic solves ran outside the project.

The load made most of the difference. Sign-off counts each SRAM at the power of its Liberty view
(7.40 mW on the workload) plus the 2.0 mW of ``power.macro_mw``, so 9.40 mW, and counts the tiles
at nothing, because the tile's timing view carries no power. The map counts each SRAM at the
specification's 2.0 mW and each tile at its own 31.8 mW.

=================================== ======================= =======================
Load                                Sign-off                The map
=================================== ======================= =======================
32 SRAMs                            300.9 mW (9.40 each)    64.0 mW (2.0 each)
8 tiles                             0                       254.2 mW
Top's own cells                     49.5 mW                 46.7 mW
Unit                                350.4 mW                364.9 mW
=================================== ======================= =======================

With the sign-off's load the spine draws 430 mA, and the four VDD bumps around the worst SRAM
carry 44 to 53 mA each against 7.7 mA on average. The worst SRAM (``u_group_2.gen_bank[1]``)
passes 13.4 mA through 176 M4 to M5 vias, 11.4 mA through 28 M5 to M6 vias and 9.6 mA through
the 7 M6 to M7 via arrays of the one M7 strap of its rail above it. The sign-off's solver run on
the map's own load gave 1.29% and 1.31%, within the 2.0%, and the map's solver run on the
sign-off's load gave 2.28% on VDD. The rest of the difference came from three smaller items:

- M8 and M9: the kit gives them no resistance, and sign-off takes M7's 0.401 ohm a square. The map
  had 0.336 and 0.356 ohm a square.
- Feed points: sign-off makes each point a square as wide as its M9 strap (1.6 um), where the map
  used 0.4 um squares. On one solver this moved VDD from 2.47% to 2.37%.
- Tiles: the sign-off's solver puts all of a tile's current on the row of nodes where the tile's
  M5 pins cross its middle, and the map's solver spreads it over every node of the pins. One tile
  at 31.7 mW dropped 8.6 mV at its middle in the first and 2.3 mV in the second. The map's way is
  nearer the layout, where the tile's cells draw current along the full length of its pins.

The sign-off's figure was therefore right for the load that it was given, and the map's load was
the specification's. The grid itself passed at the specification's load.

Where the drop builds
^^^^^^^^^^^^^^^^^^^^^

The sign-off's VDD case (2.46%) was solved again with one group of layers made nearly ideal:

=========================== ==========
Layers made ideal           VDD drop
=========================== ==========
None                        2.46%
M1 to M3 and their vias     2.31%
V4, V5, V6                  2.22%
V7, V8                      2.16%
M4 and V4                   1.84%
M5 and V5                   1.60%
M6 and V6                   1.19%
M7 and V7                   1.00%
M8, V8, M9                  0.99%
=========================== ==========

Vias matter little. The drop builds in the spread of the spine's current through M5 to M9, and
making any one of M6, M7 or the pair M8 and M9 ideal more than halves it.

Grid change
^^^^^^^^^^^

Grid variants were built on the same layout and solved with the sign-off's model and load:

============================================ ============ ============
Variant                                      VDD          VSS
============================================ ============ ============
Grid as before                               2.46%        2.61%
M8 and M9 2.0 and 2.2 um wide                2.05%        2.21%
M7 pairs every 5.4 um                        2.19%        2.15%
Both                                         1.81%        1.80%
Both, and M6 pairs every 2.16 um             1.56%        1.52%
Both, and M5 straps 0.216 um wide            1.64%        1.60%
============================================ ============ ============

The M6 variant routed, but its timing ECO left 120 faults on M6, V5 and V6 in the crowded east
end of the spine, so it was dropped. The wider M5 straps were not taken, since the floorplan keeps
the north pins clear of 0.12 um straps. An M9 of 2.0 or 2.2 um put its first strap, centred 1.0 um
from the west edge, partly outside the die (two router faults at 2.0 um, the strap dropped at
2.2 um). The grid of ``flow/fcu/pdn.tcl`` now has M7 pairs every 5.4 um, M8 at its maximum width of
2.0 um and M9 at 1.8 um, all at the pitches and offsets as before, so the M9 strap centres and the
bump feed points stay the same. M5 and M6 are unchanged.

Before and after
^^^^^^^^^^^^^^^^

The unit was built twice from the RTL and scripts at 8cdd66a, with the tile views of the tile
built at d2f4c81 (the same RTL and tile flow), through the ECO route and the final database: once
with the grid as before and once with the new grid (``flow/fcu/pdn.tcl`` of 255671c). Each was
judged with ``signoff run signoff/fcu.toml --only ir``, and the map (``flow/fcu/ir.tcl`` of
255671c, placement estimates of the wires) was run on the same databases. At the sign-off's load
the map was given 9.403 mW for each SRAM, as sign-off counts them, and no tile power.

====================================== ============== ============== ============== ==============
Analysis                               Before, VDD    Before, VSS    After, VDD     After, VSS
====================================== ============== ============== ============== ==============
Sign-off, its own load                 2.487%         2.793%         1.865%         1.767%
Map, same load, script before 255671c  2.285%         2.684%
Map, same load                         2.373%         2.789%         1.788%         1.884%
Sign-off, specification's load                                       0.669%         0.729%
Map, specification's load              0.734%         0.912%         0.606%         0.740%
Map at 1.25 times (hand-off maps)      0.918%         1.140%         0.758%         0.925%
====================================== ============== ============== ============== ==============

.. code-block:: text

   PASS  drop/VDD: 1.8653 % (at most 2), 13.1 mV at u_group_2.gen_bank[1].u_bank.u_ram.u_ram (79.348, 346.032)
   PASS  drop/VSS: 1.767 % (at most 2), 12.4 mV at u_group_6.gen_bank[2].u_bank.u_ram.u_ram (152.788, 312.048)
   ir: fcu VDD 0.758% at 1.25 times the workload, limit 2.500%: PASS
   ir: fcu VSS 0.925% at 1.25 times the workload, limit 2.500%: PASS
   ir: fcu_tile + fcu VSS 1.274% at 1.25 times the workload, limit 3.000%: PASS

The sign-off at the specification's load ran on a copy of the configuration that gives the SRAM
the Liberty view without power and adds 31.8 mW for each tile through ``power.macro_mw``. Its
worst points are the tiles' middles (``u_tile_3`` on VDD, ``u_tile_7`` on VSS). The map at 1.0
times is its 1.25 times figure divided by 1.25. The tile's own map on the tile at d2f4c81 read
0.273% and 0.349% at 1.25 times (share 0.5%), so ``make targets``' IR check passes on both rails.

At the same load the map and sign-off now agree within 4.1% on VDD and 6.6% on VSS of the figure
(sign-off's load), and within 9.4% and 1.5% at the specification's load. The rest is the way the
two solvers spread a macro's current: sign-off's on one row of a tile, the map's over all of its
pins, and the SRAMs' current over their M4 pins in a slightly different pattern.

The new M7 straps take 26.5% of the M7 tracks over a tile, against 13.3% before (2,450 free tracks
over ``u_tile_3``, which 1,052 nets of the outer tiles cross at 8cdd66a). The global router's M7
capacity fell by 16% and its use rose from 24.9% to 28.0%. The unit routed with no faults, and its
timing ECO ended at -0.6 ps, against -8.6 ps with the grid as before.

Other targets
-------------

================================ =============================== ========== =======
Target                           Measured                        Limit      Verdict
================================ =============================== ========== =======
Tile utilization at RTL freeze   51.18% (6,194.6 um2 of scan     66% within FAIL
                                 netlist cells in a 12,104.2 um2 1 point
                                 core)
Channels between tiles           4.992 um, all six               10 um      PASS
SLVT share, tile                 26.6% (14,852 of 55,911)        35%        PASS
SLVT share, top's own logic      15.6% (14,636 of 94,040)        35%        PASS
SLVT share, unit with 8 tiles    24.7% (133,452 of 541,328)      35%        PASS
================================ =============================== ========== =======

The tile outline of the routed database (212.5 by 58.3 um) holds its scan netlist at 51.2%, well
under the specification's 66%. At its height, 66% would give a tile of 165.1 by 58.3 um. The
outline was chosen by the tile's floorplan with a margin for the cells that repair adds, so the
utilization target and that margin now disagree, and the target is listed as missed.

Each check was seen to fail on its planted case: ``target-util-faults`` (a fifth of the cells
removed, 40.9%), ``target-channels-faults`` (``u_tile_1`` moved up 5.5 um, an overlap and a
10.49 um channel), ``target-slvt-faults`` (two of every three RVT and LVT tile cells turned SLVT,
75.5%), and ``target-ir-faults`` (a tile drop over its share, and a unit summary without VSS).

Not checked
-----------

- The SRAMs are a fixed 2.0 mW each, spread by the solver over the macro's supply pins. No current
  profile of the memory was used.
- The tile is analysed with one instance's activity (the busiest). The unit takes the current of
  each tile at its pins, and the drop along the tile's M5 straps between the unit's M6 straps
  falls in the tile's analysis only as far as the 4.32 um feed pitch models it.
- Activity comes from one seed of the bench on the RTL. Glitches of the gate netlist are not in
  it, because the combinational activity is propagated by the power tool.
- The unit's final database was not traced back to a single commit of the RTL, and the tile's
  routed database is from the RTL at 896d50d.
- The new grid was built and judged at 8cdd66a only. The RTL revised after it (outline 216.432 by
  635.04 um) was not built with it. The M9 strap centres do not move, so the feed points of
  ``signoff/fcu.bumps.toml`` should stay as generated, which ``make check-fcu-bumps`` confirms on
  the next build.
- The sign-off at the specification's load ran on a copy of the configuration, not on the
  project's, which still counts each SRAM at 9.40 mW and each tile at nothing.

Not yet applied
---------------

The grid change of 255671c (M7 pairs every 5.4 um, M8 2.0 um and M9 1.8 um wide, and the map's
M8/M9 resistance and feed squares) was measured only on units built at 8cdd66a. It landed after
the last CI trial of the revised unit and was reverted, together with its plan text, so that
main stays on the grid that CI has built; it comes back with a build and CI trial on the revised
unit (216.432 by 635.04 um). The fcu:ir row stays open until then.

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

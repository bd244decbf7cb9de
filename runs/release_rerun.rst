Rebuild, the ECO's flat margin and the unit's timing audits
===========================================================

Rebuild at ec807ba
------------------

The build folder was empty, so both levels were built again by the flow from the committed files
at ec807ba, at four threads::

    make -j 3 tile fcu build/targets/power/fakeregfile_128x64_no_power.lib THREADS=4

It took 17 minutes. The layouts time as those of the build of 4da0236 that the release record
(signoff_release) used: ``make route-timing`` read the tile at +1.7 ps setup at SS and +9.6 ps
hold at FF, the unit at +0.5 ps and +8.7 ps, one corner a session, and ``make flat-timing`` read
setup -14.0 ps (TNS -187.2 ps) at SS in ``func`` and hold +8.6 ps at FF, the same figures as
before.

Tile at ec807ba
---------------

``signoff run signoff/fcu_tile.toml -D build=build -j 6 --record --out build/signoff/fcu_tile``
from a clean checkout of ec807ba, on that build, gives SIGNOFF OPEN in 71 minutes, on the outline
goal alone (pending row ``fcu_tile:goals``):

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1438 s
   PASS  ir           2 of 2 items passed, 3058 s
   PASS  drc          3 of 3 items passed, 3261 s
   PASS  gatesim      24 of 24 items passed, 3419 s
   PASS  mutants      2 of 2 items passed, 3697 s
   PASS  sdc          20 of 20 items passed, 4258 s
   OPEN  goals        0 of 1 items passed, 0 s
   SIGNOFF OPEN fcu_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Its 18 recorded figures equal those of runs/signoff.csv (f392b9d): setup +6.2 ps, hold +9.3 ps,
9,853.7 um2, 36,301 synthesized cells, 24.53 mW, drop 0.18% on each rail. The mutation check
caught 30 of 30 and 19 of 20 control mutants, with survivor 100 left
(``rtl/fcu_tile.sv:148: reset stuck at 0 ... in the logic of tile_idle``).

The unit's timing audits
------------------------

The unit's whole run at bb0d978 had no verdict because the timing audits behind clocks, sdc,
constrained and exceptions had not ended after more than two hours. Their time was measured on
this build with ``signoff run signoff/fcu.toml --only clocks -j 4`` and a sampling profiler on
the audit's session, and with a session of the same timer that loads the sign-off's database,
parasitics and constraints in the same order and times the search that the audit makes for each
port (``find_timing_paths -path_delay min_max -from PORT``):

================================== ============================= ============================
Search                             Sign-off's timer              The flow's timer
================================== ============================= ============================
Parasitics read                    46 s                          not timed
Full timing update                 49 s                          4.4 s
From ``lane_id[0]``                5.4 s                         2 ms
From ``lane_id[300]``              4.9 s                         under 1 ms
From ``lane_valid[48]``            5.4 s                         1 ms
From ``out_ready[3]``              6.2 s                         under 1 ms
From ``reg_addr[2]``               8.3 s                         under 1 ms
To ``out_id[100]``                 21 ms                         under 1 ms
================================== ============================= ============================

The sign-off's timer is an older build than the flow's (its database schema is 0.129, the flow's
0.139, so neither reads the other's database). In every sample the profiler took during the
port searches, the timer was walking the path ends of every endpoint of the unit
(``PathGroups::makeGroupPathEnds`` over the endpoint set, through ``VisitPathEnds``), so each
search from an input costs about as much as a search of the whole design, whatever the port
reaches. A search to an output is quick. The unit has 2,208 inputs (2,206 without the two clocks)
and 2,449 outputs, the audit searches each input once before and once after the exceptions are
applied, and it runs once for ``func`` and once for ``shift``, each on one thread. At about 5.4 s
a search that is 2 times 2,206 searches, about 6.6 hours for each mode, after about 25 minutes of
loading and of the audit's other searches. This agrees with the earlier run (1,382 ports in
2 hours 10 minutes). A whole run of the unit therefore takes about 7 hours, and a run of its
checks without these four takes about 2 hours 30 minutes, most of it drc. Only an early run
groups the bits of a bus that the constraints treat alike, and a whole run has no setting that
does.

The profile puts the time in the walk over the endpoints, which the design's size sets; no
variant of the constraints was timed. The unit's clocks, sdc, constrained and exceptions checks
therefore still have no verdict on the routed unit. They pass on the placed unit in the early
sign-off of CI, which groups the bus bits.

Flat timing: three attempts
---------------------------

Flat timing of the unit with its eight tiles missed setup on paths from the lane ports into the
tiles. The worst, from ``lane_valid[48]`` (``[55]`` after attempt 2) to ``u_tile_6/held[5]``,
passed the port buffer and two hold buffers of about 30 ps each before it entered the tile. The
flat session counts the port budgets from the mean arrival of all registers at SS (439.8 ps),
which lay 14.5 ps after the mean of the unit's own registers (424.9 ps) that the unit's timing
counts from, because the tiles' registers arrived 17.8 to 24.6 ps after the unit's own in the
routed layout. In the unit's own view the same paths have 14.5 ps more setup and 14.5 ps less
hold, and hold repair and the ECO's pads spent that setup. The clock tree stage had balanced the
tiles' registers to within 5.8 ps of the unit's at SS on placement estimates (``fcu: balance
step 1``), with the tiles' insertion taken as the midpoint of the timing views' earliest and
latest clock tree paths (207.9 ps at SS), while the routed tile's own clock report gives a mean
register arrival of 218.3 ps.

Attempt 1, a layout margin in the constraints (not kept). The layout stages read the functional
constraints with the lane and ``out_ready`` input budgets 15 ps tighter than written, while
sign-off, synthesis and the timing views kept the budgets as written. The unit got worse: the
clock tree stage traded the tighter tile inputs against the tile outputs, the ECO ended at
-15.1 ps on ``out_id`` outputs in its own session, and routed timing read -5.6 ps at SS on a
queue counter and ``out_id`` outputs, with flat timing at -9.2 ps (TNS -47.3 ps).

Attempt 2, the ECO keeps the flat margin on these paths (c79e455, kept). Only the ECO changes:
hold buffers on paths that end at a tile's ``lane_valid``, ``lane_id`` or ``out_ready`` pin are
searched up to 15 ps further from a setup miss, and a pad goes ahead of such a pin only with
22 + 15 ps of setup to spare. The ECO took 16 hold buffers off (12 before) and added 1 pad (9
before). Five flat misses were left, the ``held`` registers of tiles 6, 5 and 0 behind
``lane_valid[55]``, ``[46]`` and ``[4]`` (-5.2 to -10.0 ps), each still behind hold buffers
that the unit's own hold at FF needed.

Attempt 3, the tile trunk balanced to the tiles' mean register arrival (470d109, kept). The clock
tree stage takes the tiles' insertion from the routed tile's clock report (218.3 ps at SS,
132.7 ps at FF) instead of the views' midpoint. It then put two delay stages ahead of the
register tree instead of one and ended with the tiles 2.8 ps before the unit's registers at SS
(5.8 ps after them before). In the routed unit the tiles' mean register arrival now lies at most
4.3 ps before to 3.1 ps after the unit's own at SS (late means), and the ECO took 449 hold buffers off paths near a setup miss
and added 4 pads. An experimental build from a copy of the build folder gave the same figures as
the build of 470d109 itself:

======================================= ================= ================= =================
Figure                                  Build of ec807ba  Build of c79e455  Build of 470d109
======================================= ================= ================= =================
Routed setup at SS, ``func``            +0.5 ps           +2.7 ps           +6.0 ps
Routed hold at FF, ``func``             +8.7 ps           +8.7 ps           +8.7 ps
Flat setup at SS, ``func``              -14.0 ps          -10.0 ps          +2.2 ps
Flat setup TNS at SS, ``func``          -187.2 ps         -77.9 ps          0.0 ps
Flat hold at FF                         +8.6 ps           +8.6 ps           +9.4 ps
Tiles' mean arrival after the unit's    17.8 to 24.6 ps   not measured      -4.3 to +3.1 ps
======================================= ================= ================= =================

Routed figures are ``make route-timing`` (one corner a session), flat figures ``make
flat-timing``. Flat timing passes in both modes at both corners on the build of 470d109.

Unit at c79e455 without the timing audits
-----------------------------------------

From a clean checkout of c79e455, on its build::

    signoff run signoff/fcu.toml -D build=build -j 8 --only lock,design,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,gatesim,levels,goals --out build/signoff/fcu_partial

It ended in 84 minutes with SIGNOFF FAIL, with 20 checks passed, drc (5,032 s) among them, the
unit's sign-off slack at +7.0 ps setup and +5.8 ps hold, levels open on the tile's outline goal,
and goals in error because the run left out the bench whose figures two goals read:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2196 s
   PASS  gatesim      24 of 24 items passed, 2580 s
   PASS  ir           2 of 2 items passed, 2920 s
   PASS  routing      6 of 6 items passed, 4424 s
   PASS  drc          3 of 3 items passed, 5032 s
   OPEN  levels       0 of 1 items passed, 0 s
   ERROR goals        0 of 2 items passed, 0 s
           error bench_culled_ids_per_cycle: this run measured no figure bench_culled_ids_per_cycle; ...
   SIGNOFF FAIL fcu (not signed off): 20 passed; failed: goals; open: levels; not applicable: antenna; not run: bench, coverage, mutants, frozen, clocks, sdc, constrained, exceptions, rebuilt, faults, record

The layout of c79e455 was replaced by that of 470d109 before this run was used further.

Unit at 470d109 without the timing audits
-----------------------------------------

From a clean checkout of 470d109, on its build, with the bench this time so that goals can read
its figures::

    signoff run signoff/fcu.toml -D build=build -j 8 --only lock,design,bench,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,gatesim,levels,goals --out build/signoff/fcu_partial2

Coverage and mutants read only the RTL and the bench, which have not changed since the unit's
run at bb0d978 where they passed, and were left out to keep the run short. Clocks, sdc,
constrained and exceptions were left out for the time of their audits (above).

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1522 s
   PASS  slack        36 of 36 items passed, 1524 s
   PASS  gatesim      24 of 24 items passed, 2476 s
   PASS  ir           2 of 2 items passed, 3354 s
   PASS  routing      6 of 6 items passed, 4452 s
   PASS  drc          3 of 3 items passed, 5431 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PARTIAL fcu (not signed off): 22 passed; open: levels; not applicable: antenna; not run: coverage, mutants, frozen, clocks, sdc, constrained, exceptions, rebuilt, faults, record

It ended in 91 minutes. Lock, design, size, placement, structure, grid, crossings, rtl, equiv,
lvs, parasitics, electrical, corners, macros and power passed as well. The sign-off's slack is
+7.7 ps setup at SS (``lane_valid[8]`` to ``u_tile_1/lane_valid[0]``) and +3.9 ps hold at FF
(``lane_valid[3]`` to ``u_tile_0/lane_valid[3]``), the drop 0.81% on VDD and 0.73% on VSS
against 2.0%, the power 326.55 mW, and the bench's figures those of the tile's run (63.99 IDs per
cycle, latency 14 cycles, 64 IDs per cycle at full load, every bank busy). Levels is open on the
tile's outline goal.

Project scripts
---------------

``make -k signoff-scripts equiv-fcu cell-classes THREADS=4`` on the build of c79e455 passed the
target checks and each of their planted faults, the scan shift and reset simulations of both
levels with their faults, and the flat timing's planted faults; flat timing itself failed at
-10.0 ps. On that build the top's own cells were 143,892 after the ECO, 11,132 of them hold
cells: 3,876 ahead of the tiles' ``lane_id`` pins, 2,282 ahead of ``out_id`` outputs, 1,301
ahead of SRAM pins and 1,727 ahead of flop inputs.

The same call on the build of 470d109 passed every step (exit 0): the target checks (tile
utilization 65.98%, channels at most 4.992 um, SLVT 21.8% in the tile, 16.1% in the unit's own
cells and 20.1% with the tiles, IR at 1.25 times the workload 1.612% on VDD and 1.357% on VSS
combined, the unit's share 1.283% and 1.002%) with their planted faults, the scan shift and reset
simulations with their faults, flat timing (below) and its planted faults. The unit's final
netlist is EQUIVALENT to its RTL over 15,113 compare points. The top's own cells are 145,128 after
the ECO, 12,123 of them hold cells: 2,975 ahead of the tiles' ``lane_id`` pins (3,876 before) and
3,314 ahead of ``out_id`` outputs (2,282 before), since the tiles are now clocked earlier against
the unit's registers, which moves hold delay from the tile inputs to the tile outputs.

.. code-block:: text

   Mode   Corner    Setup WNS      Setup TNS     Hold WNS       Hold TNS
   func   SS           2.2 ps         0.0 ps      23.7 ps         0.0 ps
   func   FF         167.3 ps         0.0 ps       9.4 ps         0.0 ps
   shift  SS        4752.9 ps         0.0 ps      23.7 ps         0.0 ps
   shift  FF        5321.0 ps         0.0 ps       9.4 ps         0.0 ps
   flat-timing: PASS

Continuous integration
----------------------

A CI trial at c79e455 (a clean clone, ``.ci/run`` with an empty home folder, a build folder of
its own) passed all seven steps in 2,271 s (38 minutes), while the unit's sign-off above ran on
the same machine. Its routed gate read the unit at +2.7 ps setup at SS and +8.7 ps hold at FF, and
the tile at +1.7 ps and +9.6 ps, as in the build of this record, and it proved both final netlists
equal to their RTL (721 and 15,113 compare points).

A CI trial at 470d109, the same way, passed all seven steps in 2,213 s (37 minutes), beside the
unit's sign-off of 470d109. Its own build of both levels gave the same routed figures as the
build of this record: the unit at +6.0 ps setup at SS and +8.7 ps hold at FF, the tile at
+1.7 ps and +9.6 ps, and both final netlists EQUIVALENT to their RTL (721 and 15,113 compare
points).

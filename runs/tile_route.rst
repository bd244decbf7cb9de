Tile routed on M2 to M5
=======================

This is the first pass of `fcu_tile` from placement to a routed GDS and the hand-off views. The
tile RTL is that of commit 896d50d (the same tile sources as 8732178, with the configuration
registered at the tile entry), and the flow is that of commit dd60138. You rebuild it with

    make BUILD=/var/cache/cero-fcu/tile-pnr THREADS=4 tile

which runs the clock tree, global route, detailed route, ECO, fill and final stages, the GDS merge,
the LEF and the timing views at SS, TT and FF, and the clock report. The run is called "route at
dd60138" below.

Outline and fill
----------------

At the outline sized for 66% of the scan netlist (194.4 by 49.7 um) the tile did not route. The
global router reported, after its extra iterations,

.. code-block:: text

   M2              207818        204811           98.55%
   M4              242720        254836          104.99%
   [WARNING GRT-9012] 66% of the die asks for more than detailed routing can fill, up to 240%
   [ERROR GRT-0116] Global routing finished with congestion.

The horizontal layers carry the load: lanes enter on the west edge, outputs leave on the east
edge, and the batch slots spread across the whole width between them, while M3 and M5 stayed
near 70%. Two causes were found and one was fixed.

The global placement had been run with the option that lets unplaced pins float. The pins are
placed at the floorplan, and with that option the placer also drops its timing and routability
aims, so the cells were spread for wire length alone. Without it the worst congestion fell from
240% to 152% of what detailed routing can fill, the worst slack after the clock tree and its
repair went from -45.8 ps to -8.9 ps, and the tile still did not route at 66%.

The rest is area. The outline was then sized for lower fills of the scan netlist, with the same
netlist and scripts, and each was taken as far as it would go:

============ ================= ============================ ======================= =========== ==========
Scan fill    Outline (um)      Global route                 Detailed route          Final fill  WNS at SS
============ ================= ============================ ======================= =========== ==========
66%          194.4 by 49.7     456 gcell edges short, fails not run
62%          198.3 by 51.8     1 gcell edge short, fails    not run
58%          203.0 by 54.0     routes, M4 at 95%            91 to 132 violations
                                                            after 28 min, stopped
54.3%        209.5 by 56.2     routes, M4 at 90%            clean in 193 s          67.0%       -24.3 ps
54.7%        207.8 by 56.2     routes, M4 at 92%            166 violations after
                                                            6 min, stopped
50.2%        210.0 by 60.5     routes, M4 at 83%            clean in 108 s          61.3%       -20.1 ps
51.5%        212.5 by 58.3     routes, M4 at 92%            clean in 159 s          64.0%       -55.2 ps
============ ================= ============================ ======================= =========== ==========

The two runs near 54.5% differ only in their placement, so a final fill of 67% is at the edge of
what routes. The fill budget (``flow/fcu_tile/fill_budget.tcl``) now sizes the outline for a
final fill of 64%. From the scan netlist to the final tile the cell area grows by about 25%: the
port buffers, timing-driven placement and its repair add about 11%, and the clock tree, hold
repair at both corners (about 6,000 buffers, most of them on scan paths), repair on the global
routes and the ECO about 14%. The scan netlist therefore fills 64% / 1.25 = 51.2% of the core.
The floorplan check reads the same budget and holds the placed fill between 50.2% and 58.4%
(51.2% less one point for the snap to the grid, and 51.2% plus 14%). It still fails on exactly its
three planted faults and passes the placed tile at 57.0%.

The specification's "Tile utilization 66% at RTL freeze" is therefore not met: the scan netlist
fills 51.5% of the core. The tile grows from 192.7 by 49.7 um to 212.5 by 58.3 um, and the unit
that the floorplan derives from it to 222.9 by 663.1 um (1:2.97). Meeting 66% needs fewer
east-west wires in the tile or more routing layers for it.

Stages
------

The table gives the route at dd60138, four threads, with placement estimates up to the clock tree,
global routes for the global route stage and extracted parasitics from the detailed route on.
Area is the standard-cell area without taps and fill.

====================== ======== ============= =========== ========== ============= ======= ==========
Stage                  Time (s) WNS SS (ps)   TNS SS (ns) Hold (ps)  Overflow      DRC     Area (um2)
====================== ======== ============= =========== ========== ============= ======= ==========
Floorplan to placement 66       +21.2 (ideal) 0           +13.6      not run       not run 6,897
Clock tree             135      +1.0          0           +10.0 (FF) not run       not run 7,558
Global route           82       -99.5         -18.02      +6.6 (FF)  29,822 tracks not run 7,692
Detailed route         159      -77.8         -16.51      +4.4 (FF)                0       7,692
ECO                    185      -55.2         -11.91      +6.1 (FF)                0       7,751
Fill and final         13       -55.2         -12.01      +6.1 (FF)                0       7,751
GDS                    17
====================== ======== ============= =========== ========== ============= ======= ==========

The tree reaches 7,232 registers through 74 clock gates. The clock report of the final tile
(``make tile-clock``) reads, from the midway arrival at each register clock pin,

.. code-block:: text

   clock: clk at SS, 7232 sinks, insertion 327.6 / 338.6 / 357.2 ps (min / mean / max), skew 29.6 ps
   clock: clk at TT, 7232 sinks, insertion 229.2 / 240.3 / 256.5 ps (min / mean / max), skew 27.3 ps
   clock: clk at FF, 7232 sinks, insertion 173.7 / 184.7 / 200.7 ps (min / mean / max), skew 27.0 ps

The worst setup paths run from the batch slots to the request and output registers. The slots sit
behind their clock gates, four buffer levels deeper than the registers they feed, and arrive about
44 ps later:

.. code-block:: text

   Startpoint: u_slots.g_slot[4].data[27]$_DFF_P_
   Endpoint: u_issue.req_bit[13]$_DFF_P_
                 1.3  361.7 ^ u_slots.g_slot[4].data[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                 0.7 1058.7 ^ u_issue.req_bit[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                      -77.8   slack (VIOLATED)

A second ECO round on the routed tile gained 3 ps (-52.3 ps), so the ECO has reached what
sizing and buffering give. The slots' clock gates and the issue select are where the next
picoseconds are.

Hold is met at both corners, the scan enable has a buffer tree (the port drives 9 pins), and
the SLVT share is 26.6% of the cells. The detailed route went from 24,881 violations in its
first iteration to none in its sixth.

Sign-off
--------

The first sign-off run (``--only layout,timing,logic``, 69 minutes) read the tile at 50.2% scan
fill, before the port buffers and the scan enable repair after routing were added. Placement,
size, grid, equivalence, crossings, RTL, parasitics, corners, routing (no violations, opens or
shorts), power (21.6 mW), clocks, constraints and exceptions passed. Setup and hold passed at
every mode and corner, with 0.0 ps of setup slack and 8.4 ps of hold slack, where the flow's own
report of the same tile read -20.1 ps of setup. It failed on

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   fail slew/func/SS: 214 pins over; worst u_slots.g_slot[20].u_data_gate.u_icg/SE 0.4036 ns (at most 0.32)
   fail port_buffers: 39 ports meet logic with no buffer or pad between
   fail drop/VSS: 0.40243 % (at most 0.4), 2.82 mV at clkbuf_leaf_2__07297_ (1.026, 13.5)

The tile's test_mode pin is unread by design and is now allowed with its reason. Every port now
gets a buffer at placement, and the ECO repairs the scan enable's slew on the routed tile. The
drop is at a clock buffer 1 um from the west edge, in the first half strap pitch, where no VSS
strap is near.

The second run (``--only drc,lvs``) read the GDS of the route at dd60138 and passed both. DRC
ran the flow's deck on 36 of the die's 132 windows in 794 s, and its 15,420 markers lie in the 9
rules that stock blocks break too. LVS traced the metal and vias to every cell pin in 154 s.

The third run (``--only layout,timing,logic``) read the route at dd60138. Structure, electrical
(slew, load and a buffer at every port), routing, placement, grid, equivalence, crossings,
parasitics and corners passed, so the port buffers, the allowed test_mode pin and the scan
enable repair in the ECO cleared the first run's failures. Setup missed at SS:

.. code-block:: text

   fail setup/func/SS: -0.037252 ns (at least 0), u_issue.bank_select[3]$_SDFF_PP1_/QN to
   u_issue.req_row[16]$_DFF_P_/D; 372 of 14521 endpoints miss, by 6.593 ns in all

The flow's report of the same tile read -55.2 ps, so the flow is again about 20 ps more
pessimistic than sign-off. The RTL check failed on 8 of 7,232 registers (``tile_idle`` and
``held``), because the tile RTL in the work tree had moved to 36cb1d2 during the run, and that
commit rewrites exactly the next states of these registers. It says nothing about the netlist of
896d50d, whose equivalence with its own RTL passed. Power passed. The drop failed again, now worse:

.. code-block:: text

   fail drop/VSS: 0.51629 % (at most 0.4), 3.61 mV at clkbuf_leaf_1__07297_ (1.026, 41.58)

Both runs find the worst drop at a clock buffer 1 um from the west edge. The grid's first M5
strap is VDD at 1.62 um and the first VSS strap is at 3.78 um, so cells at the west edge reach
VSS only along the M2 rails. The tree's leaf buffers draw much current and sit there in both
layouts. A VSS strap at the west edge, or keeping clock buffers off the first strap pitch, is the
next change to the grid. The clock and constraint checks had not ended when this record was
written.

The tile's own checks pass on the same build: the floorplan check (13 items) and its three
planted faults, the clock report and its two faulty inputs (a missing database, and a database
whose clock pins are cut), and the equivalence of the final netlist with the RTL (14 s).

Route at 36cb1d2
----------------

The tile RTL changed at commit 36cb1d2 (out_ready kept off the slot count and the idle flag), and
the whole tile was built again from synthesis with the same flow, in a build of its own. It took
14 minutes at four threads.

================================ ================ ================
Figure                           Tile RTL 896d50d Tile RTL 36cb1d2
================================ ================ ================
Synthesized cells                38,798           37,714
Outline (um)                     212.5 by 58.3    213.4 by 58.3
Scan netlist fill                51.5%            51.4%
Placed fill                      57.0%            56.6%
Global route overflow (tracks)   29,822           11,826
Detailed route                   clean, 159 s     clean, 135 s
Final fill                       64.0%            64.5%
WNS at SS, final (flow)          -55.2 ps         -11.8 ps
TNS at SS, final (flow)          -12.01 ns        -0.12 ns
Hold WNS, final                  6.1 ps (FF)      9.4 ps (FF)
Skew at SS, final                29.6 ps          33.8 ps
SLVT share of cells              26.6%            33.6%
================================ ================ ================

The SLVT share at 36cb1d2 is close to the specification's 35%, because repair on the global
routes swaps thresholds to close setup. The floorplan check, the clock report and the equivalence
of the final netlist (26 s) pass at 36cb1d2. Sign-off has not read this build.

Grid, setup and tool settings at tile RTL 36cb1d2
------------------------------------------------

The tile was built again from synthesis at the RTL of HEAD (tile sources as at 36cb1d2), four
threads, first with the new grid alone (run "grid", ``/var/cache/cero-fcu/tile-close``, flow of
fab46d2) and then with the repair settings below (run "repair", ``/var/cache/cero-fcu/tile-close/b2``,
flow of e5cc998). Each took about 7 minutes from synthesis to the views.

The drop
~~~~~~~~

In the grid of dd60138 each rail had one M5 strap every 4.32 um, VDD centred at 1.62 um and VSS at
3.78 um from the west die edge. Cells west of the first VSS strap and east of the last VDD strap
(208.98 um, 3.0 um from the core edge of the 212.5 um tile) reach their rail only from one side
along the 18 nm M1 and M2 rails, and the worst drop sat there at a leaf clock buffer. The project's
map also found VDD over its share in the middle of the tile (0.535% at (185.3, 53.2)), so the
strap pitch was too coarse as well.

``flow/fcu_tile/pdn.tcl`` keeps the first set of straps where it was, since the unit's M6 straps
land on them, and adds a second set 0.54 um west of each strap of the first set, of the other rail
(VSS at 1.08 um and VDD at 3.24 um, then every 4.32 um). Each rail then alternates spans of 1.62
and 2.70 um. Where a rail's last strap is more than 1.08 um from a core edge, the script adds one
edge strap of that rail, at least 0.3 um from the other straps, and stops if a rail is still
further than that from either edge. On the 213.4 um tile that is one VDD strap at 212.42 um on the
east side. Each rail has 99 M5 straps and pins, against 49 and 50 before. The detailed route stayed
clean (no violations after 119 s in run "grid", 134 s in run "repair").

.. code-block:: text

   PASS  ir   drop/VDD: 0.14786 % (at most 0.4), 1.04 mV at clkbuf_5_0__f_clk (47.358, 35.91)
   PASS  ir   drop/VSS: 0.21729 % (at most 0.4), 1.52 mV at clkbuf_0__07298_ (2.808, 24.3)
   ir: fcu_tile VDD 1.931 mV 0.276% at rebuffer5256 at (160.7, 18.1)
   ir: fcu_tile VSS 2.433 mV 0.348% at clkbuf_0__07298_ at (2.8, 24.3)

============================== ========================= ===================== ==========
Drop                           Route at dd60138          Run "grid"            Limit
============================== ========================= ===================== ==========
Sign-off, VDD, 1.0 times       passed, not recorded      0.148%                0.4%
Sign-off, VSS, 1.0 times       0.516% at (1.026, 41.58)  0.217%                0.4%
Project's map, VDD, 1.25 times 0.535%                    0.276%                0.5%
Project's map, VSS, 1.25 times 0.883% at (1.0, 52.4)     0.348%                0.5%
============================== ========================= ===================== ==========

The sign-off figures are from ``signoff run signoff/fcu_tile.toml --only ir,grid`` on run "grid"
(``/var/cache/cero-fcu/tile-close/signoff-ir1``, 26 minutes, grid 7 of 7 items passed). The
project's map is the ``ir_fcu_tile.txt`` target on the same database with the workload SAIF of the
targets run, whose tiles draw 31.9 mW at TT (``/var/cache/cero-fcu/tile-close/tir1``). The unit's
map and ``target-ir`` were not run, because the unit has not been built on this tile.

Setup
~~~~~

Run "grid" ended at -26.9 ps at SS after the ECO, on 372 paths of three kinds: the slot registers
into the issue state (``held_bank``, ``picked_last``, ``bank_select``), that state into the request
registers (``req_row``, ``req_bit``, ``req_bank``, ``req_tag``), and ``retire_following`` and
``out_ready`` into ``head_data``. In run "repair" the slots launch only about 8 ps after the
issue registers, so the late slot clock of the route at dd60138 is no longer the cause. Two causes remain.

The clock tree is balanced on estimated wires (skew 11.5 ps at the clock tree stage), and on the
global routes its long branches come out later than the short ones padded with small buffers
(estimated skew 63.1 ps), and the worst slack falls from +2.3 ps to -110.8 ps between the two
stages. The 5% derate on an insertion delay of about 340 ps costs about 28 ps on every path
between branches, because they part right after the root buffer, and the pessimism removal gives
back only 8.5 ps of it.

The second cause is depth. The failing paths form a chain of two stages, slots to issue state and
issue state to request registers, both with 20 or more levels, so skew can only move slack from
one stage to the other. The request registers themselves keep only 14.7 ps on their port paths
(run "grid").

The fix taken is high repair effort (the layout tool's own setting, through the settings hook) on
the global routes and in the ECO, which rebuilds the logic of the late paths on the routed wires.

.. code-block:: text

   fcu_tile: before ECO at SS, WNS -44.9 ps, TNS -4.59 ns, hold WNS 16.2 ps
   fcu_tile: eco at SS, WNS -18.4 ps, TNS -2.61 ns, hold WNS 16.3 ps
   fcu_tile: eco at FF, WNS 128.7 ps, TNS 0.00 ns, hold WNS 8.7 ps

====================== ============= ============= =============
Figure                 Route at      Run "grid"    Run "repair"
                       36cb1d2
====================== ============= ============= =============
WNS at SS, global route                -35.1 ps      -32.3 ps
WNS at SS, route                       -39.1 ps      -44.9 ps
WNS at SS, final       -11.8 ps        -26.9 ps      -18.4 ps
TNS at SS, final       -0.12 ns        -2.00 ns      -2.39 ns
Hold WNS, final        9.4 ps (FF)     9.1 ps (FF)   8.7 ps (FF)
SLVT share of cells    33.6%           27.6%         27.5%
Final fill             64.5%           63.8%         63.8%
Skew at SS, final      33.8 ps         37.7 ps       36.4 ps
====================== ============= ============= =============

Two useful-skew steps were tried and left out. Evening out the tree on the global routes
(``repair_clock_tree`` through the hook) made a round with 99.6 ps of skew, which the tool took back,
and the small changes it left moved the detailed route to -48.4 ps and the ECO to -27.4 ps (SLVT
31.3%). The same tool's useful-skew repair on the routed ECO database, 25 ps allowed, made a round
at -41.9 ps of setup and -10.8 ps of hold, which it also took back. A second ECO round at high
effort on the first round's extracted wires ended at -19.4 ps against -18.4 ps after the first
(``/var/cache/cero-fcu/tile-close/b3``), so the ECO keeps one round. Note that runs that differ in a
few cells end up to 9 ps apart, so a gain of that size is not shown by one run.

The build at 36cb1d2 with the old grid reached -11.8 ps with 33.6% SLVT, and run "grid" ends
15 ps worse with 27.6%. The added straps take M5 tracks and M3 and M4 via pads, but no build of
the old grid at HEAD was made, so how much of that comes with the grid is not known. Setup at SS
is still missed.

Sign-off timing
~~~~~~~~~~~~~~~

``signoff run signoff/fcu_tile.toml --only timing`` read run "repair"
(``/var/cache/cero-fcu/tile-close/signoff-timing2``). Setup at SS in functional mode is still
missed, by far less than in the route at dd60138:

.. code-block:: text

   fail setup/func/SS: -0.007961 ns (at least 0), u_issue.bank_select[1]$_SDFF_PP1_/QN to
   u_issue.req_row[40]$_DFF_P_/D; 71 of 14523 endpoints miss, by 0.1695 ns in all

============================= ======================== ==========================
Sign-off timing               Route at dd60138         Run "repair"
============================= ======================== ==========================
Setup WNS, func, SS           -37.3 ps                 -8.0 ps
Endpoints that miss setup     372 of 14521             71 of 14523
Setup TNS, func, SS           -6.593 ns                -0.170 ns
Hold WNS                      met, not recorded        8.4 ps (func, FF)
============================= ======================== ==========================

The worst path is the same kind as in the flow's report: the issue state into a request register,
21 cells deep, launched by a clock that arrives at 369.6 ps and captured by one at 313.9 ps, with 8.5 ps
of pessimism given back. Sign-off again reads about 10 ps less pessimistically than the flow
(-18.4 ps). The slack group's other 29 items, hold at every mode and corner among them, and the
electrical, parasitics and corners groups passed.
The clocks, sdc, constrained and exceptions checks had not ended when this record was written.

Tool settings
~~~~~~~~~~~~~

Three settings of the layout tool's own stood in the tile scripts: ``set_effort`` in the placement
repair, the tree builder's ``-max_skew`` and the detailed router's ``-droute_time_limit``. They
now come from ``tools/pnr_settings.tcl`` through neutral procs (``set_repair_effort``,
``clock_skew_options``, ``route_time_options``), which the tile setup sources from
``PNR_SETTINGS`` in ``tools/tools.mk``. No other command of the layout tool's own is named under
``flow/`` or ``tests/``. The floorplan check passes on run "repair" (13 items).

Not done
--------

Setup at SS is missed in run "repair". The unit has not been rebuilt on the larger tile, nor
on the tile with the new grid and pins. The timing views are written from the routed tile with
extracted parasitics, but no flat timing across both levels has been run. The kit has one set of
extraction rules, so the SPEF files of the three corners hold the same wires.

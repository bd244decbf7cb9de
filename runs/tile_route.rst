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
strap is VDD at 1.08 um and the first VSS strap is at 3.24 um, so cells at the west edge reach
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

Not done
--------

The build at 36cb1d2 has had no sign-off run, and the drop limit is missed at the west edge. The unit
has not been rebuilt on the larger tile. The timing views are written from the routed tile with
extracted parasitics, but no flat timing across both levels has been run. The kit has one set of
extraction rules, so the SPEF files of the three corners hold the same wires.

Unit route
==========

The unit was taken from placement through the clock tree, global and detailed routing, a timing
ECO, fill, the GDS merge and its hand-off views, first on the placed tile's views and then on the
routed tile's. The runs were made in a build folder of their own at 4 threads, with the layout
scripts at commit 64eac66 (the SRAM columns from 46b2752, the tree and routing stages from
6e69bdc on).

================================= ==================================================================
Input                             Used
================================= ==================================================================
Unit RTL, routed run              commit 36cb1d2 (zero enable registered in each bank)
Unit RTL, placed-view run         commit 9f881a7
Tile views, placed-view run       placed tile of the main build, 198.7 by 54.0 um, no clock tree
Tile views, routed run            routed tile at RTL 896d50d, 212.5 by 58.3 um: LEF, SS, TT and FF
                                  Liberty and final GDS, copied with their checksums
Unit outline, routed run          222.9 by 663.1 um, 1:2.98
================================= ==================================================================

Routed run
----------

Timing is at SS and FF together with the constraints' 5% derates, on placement estimates up to
the clock tree, global-route estimates at global route, and extracted wires from detailed route
on. Area is the standard-cell area of the top without taps and fill. Overflow is counted against
the capacity that the global router keeps after its 20% adjustment, and every such edge still
had free tracks.

=============== ======== ========= ======== ========== ========= ========== ========
Stage           WNS (ps) TNS (ns)  Hold     Overflow   DRC       Area (um2) Wall (s)
                                   (ps)     (tracks)
=============== ======== ========= ======== ========== ========= ========== ========
Placement       -42.1    -1.73     30.2     not run    not run   11,360     52
Clock tree      -55.3    -3.94     2.7      not run    not run   12,529     68
Global route    -53.5    -3.09     8.1      48         not run   13,301     72
Detailed route  -37.6    -12.47    4.1      routed     0         13,301     33
Timing ECO      -37.3    -13.05    3.9      routed     0         13,595     43
Final, fill     -37.3    -13.05    3.9      routed     0         13,595     2
=============== ======== ========= ======== ========== ========= ========== ========

The final database holds 94,041 cells of the top (41,258 after synthesis), 20,151 of them hold
buffers and 15.6% SLVT. Placement repair and the port buffers added about 29,000 cells. The hold
buffers go mostly onto scan paths between neighbouring flops and onto the tile ports, which share
no clock buffer with the spine's registers and so meet the full on-chip variation of both trees.

The clock report (make fcu-clock-report) on the final wires gives these figures.

================================== ================= =================
Clock figure                       SS                FF
================================== ================= =================
Spine registers, latency           505.6 to 555.6    289.8 to 329.4
Spine registers, skew              50.0              39.6
Tile pins, spread                  16.5              14.8
Tile insertion, from its view      324.9             183.4
Tile registers from spine mean     +13.0             +6.6
SRAM clock pins from spine mean    +28.9             +20.1
================================== ================= =================

The register tree is built from LVT buffers in clusters of 30 sinks. With the stock choice its
latency was about 495 ps, and with this one about 360 ps. The balance then added seven delay
stages ahead of the register tree, because the tile's own insertion delay (325 ps at SS) and the
trunk together come later than the tree. The trunk's eight pins spread by 15 to 17 ps against
the 10 ps planned, the inner tiles being earliest.

Sign-off
--------

``signoff run signoff/fcu.toml -D build=BUILD -D tile_views=BUILD/tile_views/routed -D
tile_gds=BUILD/tile_views/routed/final.gds --only layout,timing,logic`` ran on the routed run
made with the scripts at 018da53, before the shift enable's repair (signoff-1). Its lines:

::

    PASS  placement, grid, macros, power, size, equiv, rtl, parasitics, corners, clocks, sdc,
          constrained, exceptions
    FAIL  structure    14 unread inputs: reg_wdata[18] to reg_wdata[31]
    FAIL  crossings    68 crossings with no [[crossing]] entry
    FAIL  electrical   slew/func/SS: 40 pins over; worst u_group_4...entry_0[5]/SE 0.333 ns (at most 0.32)
    OPEN  slack        setup/func/SS: -0.0326 ns, lane_valid[26] to u_tile_3/lane_valid[2]; 73 of 39389 miss, 1.334 ns in all
                       min_period/func/SS: -0.0553 ns, u_tile_0/clk
    ERROR routing      openroad exited with -9 in the router's rule check
    FAIL  ir           drop/VDD 15.3%, drop/VSS 15.3% (at most 2), fed over the M8 pin shapes

The verdict was SIGNOFF FAIL in 88 minutes, with cell area 13,687 um2, wire 1,074,500 um, power
286.6 mW, setup slack -32.6 ps and hold slack +0.7 ps. Hold passed at every mode and corner, and
so did the clock checks (tree, clock slew, port registers within 30 ps of the mean). The slew misses were on the shift enable, whose buffer
tree had been built on placement estimates and was not repaired again, because case analysis
hides the net from repair. The global route stage now lifts the case analysis for its
repair_design and keeps a tenth of each slew limit in hand. The rule check of the routing was
ended by the machine while other sign-off runs held most of its memory.
A second run on the layout of 64eac66 (signoff-2, ``--only parasitics,slack,electrical,routing``)
passed electrical (13 of 13) and routing (6 of 6: the router's rules, no open, no short, nothing
outside the die), kept hold at +0.4 ps, and left setup at -27.6 ps (74 endpoints, 1.108 ns in all)
and the same minimum period. The setup misses are tile ports (lane inputs, tile_clear), where the tile's view asks more than
the unit's budget leaves, and min_period is the tile's own view, which asks about 796 ps.

Placed-view run
---------------

The first pass through the new stages used the placed tile's views. Their clock pin carries the
880 fF of all the tile's register clock pins and no clock tree path, so the trunk's last stage took
about 300 ps at SS and 160 ps at FF. No number of delay stages balanced both corners, and the
tiles were early at one and late at the other.

=============== ======== ========= ============== ========== ======= ==========
Stage           WNS (ps) TNS (ns)  Hold SS / FF   Overflow   DRC     Area (um2)
=============== ======== ========= ============== ========== ======= ==========
Placement       -198.2   -28.00    25.6           not run    not run 11,036
Clock tree      -319.5   -85.03    -64.4 / -87.7  not run    not run 12,591
Global route    -312.6   -144.30   -71.3 / -96.7  23         not run 14,403
Detailed route  -297.9   -105.18   -85.1 / -112.7 routed     0       14,403
=============== ======== ========= ============== ========== ======= ==========

Hold repair stopped at its buffer limit in both stages (16,161 and 16,699 buffers). The ECO then
destroyed the wires of 11,521 nets, and its route left 322 violations, on which extraction
refused to run. The ECO now locks every cell that repair leaves alone while it legalizes. With
the routed views the three repairs added about 20,400 hold buffers in all, against about 36,300.

Changes on the way
------------------

The first detailed route left 1,675 spacing violations, all on M4 at the east edge between
output pins and the M4 pads of the via stacks under the last VSS strap, 0.09 um inside the
edge. The core now stops 0.54 um short of the east edge, the last strap stands 1.2 um inside,
and the route closed with none. The router also found no access point for three tile clock pins,
because the tiles had been shifted onto the M3 track grid alone and their M5 clock pin lay 12 nm
off its track. The floorplan now searches one shift for all pin layers of a macro.

On the placed views the clear enable of each bank group drove the write data of its four SRAMs,
and repair made it a chain of about 30 buffers along the column (-299 ps). A small tree per SRAM
took the unit's own worst path to -82 ps. The RTL at 36cb1d2 registers the enable in each bank,
and the flow no longer builds that tree.

What is open
------------

- Setup at SS misses by 33 ps on the tile ports, and the tile's minimum period by 55 ps.
- The ECO gains little: on the extracted wires its repair left WNS at -37 ps and TNS slightly
  worse.
- The IR drop is judged over the unit's M8 pin shapes, not the bumps, and the SRAMs count their
  Liberty power; neither is set in the sign-off configuration yet.
- Crossings and unread register-port inputs need entries in the sign-off configuration or RTL
  changes.
- The second run checked only parasitics, slack, electrical and routing. The logic, grid, IR and
  constraint checks rest on the first run, one layout earlier.
- The trunk is balanced on the mean of SS and FF, and the tile pins spread by 15 to 17 ps.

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

Sign-off configuration, scan domains and CI
-------------------------------------------

The failures of the first sign-off run that were configuration rather than layout were taken up
next. The 68 unlisted crossings fall into nine groups, and each now has a ``[[crossing]]`` entry
with the scheme that the RTL builds. The request and both acknowledge levels are two-flop
synchronizers. The held command, address and write data are qualified by the synchronized request,
and the read data by the synchronized acknowledge. Both raw resets and the core reset's return
into clk reach only synchronizer chains. One entry is ``other``: ``rst_n`` reaches
``u_reset.core_rst_n_center`` only through the test-mode branch of the reset select, which the
search still saw in functional mode although the constraints hold ``test_mode`` at 0. The write
data bits 31:18 are allowed as unread inputs, because no register field of the interface reaches
above bit 17 (HASH_SEED).

The scan check of the netlist had found a top chain that switched between clk and reg_clk 20
times, while the shift constraints dropped hold between the two clocks. The placement stage now
sorts the scan flops by the clock port behind their clock pin, stitches the 15,390 clk flops into
chains 32 to 38 and the 39 reg_clk flops into chain 39, and the shift constraints time chain 39's
ends against reg_clk. The floorplan check fails any chain that mixes the clocks, and its planted
case (a reg_clk flop moved into chain 33) was seen to fail it.

============================== =============================== ===============================
Item                           Before                          After
============================== =============================== ===============================
structure                      FAIL, 14 unread inputs          PASS, 7 of 7 (signoff-logic)
crossings                      FAIL, 68 with no entry          PASS, 10 of 10 (signoff-logic)
Clock switches in top chains   20, all in chain 32             0 (floorplan check)
Longest top chain              1,929 flops                     2,199 flops
============================== =============================== ===============================

The logic run (``--only crossings,structure``, folder signoff-logic) read the routed unit of the
second sign-off run with the configuration at eba059b. Its notes:

::

    PASS  structure    7 of 7 items passed, 58 s
            note: unread inputs that are listed: 14
    PASS  crossings    10 of 10 items passed, 125 s
            note: mode shift only shifts scan chains, and was not searched
            note: listed with a reason, and not verified: other/rst_n

The IR check now takes the bumps as its only feed points, three points on each M9 strap under a
pad (65 VDD and 52 VSS bumps), and counts 2.0 mW for each SRAM. The points are generated from the
grid into the configuration's included file by ``make fcu-bumps-toml``, and ``make fcu`` fails
through ``check-fcu-bumps`` when the committed copy differs from the bump map. That check passed
on the CI build below and failed, as it must, on a copy with one point moved by 1 nm.

The power and IR run (``--only power,ir``, folder signoff-ir, configuration at eba059b) read the
same routed unit. The drop fell from 15.3% to about 2.5%, but still misses the unit's 2.0% on
both rails, and the worst points are SRAMs in the middle of the spine:

::

    PASS  power        4 of 4 items passed, 1196 s
    FAIL  ir           0 of 2 items passed, 1672 s
            fail drop/VDD: 2.4577 % (at most 2), 17.2 mV at u_group_2.gen_bank[1].u_bank.u_ram.u_ram (78.916, 346.032)
            fail drop/VSS: 2.616 % (at most 2), 18.3 mV at u_group_6.gen_bank[2].u_bank.u_ram.u_ram (152.356, 312.048)
            note: static, with ideal supplies: VDD at the 468 points of power.sources; VSS at the 390 points of power.sources
    figures: power_mw=350.38

The power rose from 286.6 mW to 350.4 mW, mostly the 64 mW of the SRAMs at 2.0 mW each. The plan
estimated 0.5% in the spine, so the current into an SRAM through the few M5 straps that cross its
M4 stripes, or the spine's own current, is larger than estimated there. The per-segment currents
(ir/VDD.current.csv in the run folder) have not been read yet, and no grid change was tried.

``make fcu`` no longer runs the IR estimate, whose rules needed the workload's activity and built
the tile's placement in any build folder. The IR maps come from ``make ir-maps``. From an empty
build folder at 4 threads, ``make ci-flow ci-early ci-floorplan ci-route`` (scripts at bed58a8,
tile scripts as committed then) passed in 1,729 s. The tile's ECO ended at -19.4 ps setup and
+9.0 ps hold at SS, the unit's at -7.1 ps and +8.1 ps, both with no router violation and both
setup misses listed as open items. Both early sign-off runs passed (the unit's sdc check 21 of 21 in both
modes, chain 39 timed against reg_clk), and so did both floorplan checks and their planted cases.

What is open
------------

- Setup at SS misses by 33 ps on the tile ports, and the tile's minimum period by 55 ps.
- The ECO gains little: on the extracted wires its repair left WNS at -37 ps and TNS slightly
  worse.
- The drop at the bumps is 2.46% on VDD and 2.62% on VSS against 2.0%, worst at spine SRAMs.
- The crossing of ``rst_n`` into ``u_reset.core_rst_n_center`` rests on its written reason.
- The longest top chain grew from 1,929 to 2,199 flops, so a full load takes about 22 us.
- The second run checked only parasitics, slack, electrical and routing. The logic, grid, IR and
  constraint checks rest on the first run, one layout earlier.
- The trunk is balanced on the mean of SS and FF, and the tile pins spread by 15 to 17 ps.

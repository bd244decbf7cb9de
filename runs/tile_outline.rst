Tile outline for a 1:3 unit
===========================

The tile had been 268.7 by 43.2 um, which made the unit about 280 by 540 um (1:1.9) against the
specification's 1:3. The floorplan script now derives the outline from the netlist's area with
scan flops at 66% and from the unit's stacking, as the specification's Floorplan section sets
out. The same tile netlist (45,732 cells, 7,705 flops, registered issue and output paths) was
placed at both outlines with the same scripts.

============================= ==================== ====================
Figure                        268.7 by 43.2 um     205.2 by 54.0 um
============================= ==================== ====================
Unit outline and aspect       about 280 by 540,    215.6 by 628.6,
                              1:1.9                1:2.92
Fill with scan flops          63.5%                66.2%
Placed fill                   66.4%                69.5%
Buffers added by repair       4,355                5,075
WNS at SS                     -115.1 ps            -63.5 ps
TNS at SS                     -88.6 ns             -26.3 ns
Worst hold before the tree    -11.6 ps             -11.9 ps
============================= ==================== ====================

At the long outline the worst paths ran from ``u_issue.column_select`` to the request registers
(-115.1 ps), and the next group from ``cfg_hash_seed`` on the south edge to
``u_output.head_data`` (-112.2 ps), whose loads are spread along the whole 268 um of the tile.
At the new outline no port path is among the ten worst. The worst path is

.. code-block:: text

   Startpoint: u_issue.column_select[7]$_SDFF_PP0_
   Endpoint: u_issue.req_row[16]$_DFF_P_
     11   15.4   88.5   43.5  625.9 ^ rebuffer6885/Y (INVx2_ASAP7_75t_SL)
                             -63.5   slack (VIOLATED)

which has 20 levels of logic and no long wire, so the issue select needs an RTL change, not a
shape change. The pins fit on one layer each: 265 lane pins take 25.4 um of the 54 um west edge,
297 output pins 28.5 um of the east edge, and 377 pins 27.1 um of the 205 um south edge.

The floorplan and scan check (``make check-floorplan-tile``) passes on the new placement. Routing,
the clock tree and hold repair were not run.

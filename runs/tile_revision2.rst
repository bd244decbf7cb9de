Tile on the lane channels
=========================

The tile of the revised request path (RTL at 689cb12, flow at 2e02800) was built by ``make tile``
at four threads from an empty tile folder, and laid out at the specification's 66% for the first
time. The whole tile flow took about six minutes.

Outline
-------

The floorplan sizes the core so that the scan netlist fills 66% of it, keeping the unit near 1:3
and the tile at least as wide as the spine's SRAM columns and channels (174.88 um):

.. code-block:: text

   fcu_tile: scan netlist 6281.7 um2, core 9517.7 um2 at 66.0%, outline for a 1:3 unit 202.91 x 48.24 um
   fcu_tile: outline 206.064 x 47.520 um, unit 216.432 x 635.040 um, aspect 1:2.93
   util: utilization 65.99%, target 66.0% within 1.0 points: PASS

The 66% outline of this RTL is 206.064 by 47.52 um, 9,792 um2.

Results
-------

=================================== ==================== ====================
Figure                              Tile at e5cc998      Tile at 2e02800
=================================== ==================== ====================
Synthesized cells                   37,714               35,819
Scan netlist fill of the core       51.2%                66.0%
Routed cells                        53,931               44,127
Hold cells inserted                 6,537                2,169
Setup buffers at placement          4,596                1,572
Global route, M4 use                overflowed at 62%    87.1%, none short
Detailed route violations           0                    0
Setup WNS at SS after route         -18.4 ps             +2.0 ps
Hold WNS at FF after route          +8.7 ps              +10.2 ps
SLVT share                          27.5%                21.0%
Clock insertion at SS, skew         342 ps, 36 ps        294 ps, 19.3 ps
=================================== ==================== ====================

The global route at 66% ended with 3,138 gcell edges over the router's adjusted capacity by 3,364
tracks, every one with free tracks, and 7% of the die above what the router expects detailed
routing to fill (tightest near the north-west corner, where the lanes enter). Detailed routing
cleared it in its first passes and ended with 0 violations in 68 s. The old tile ran out of M4 at
62%: its 64-way issue select carried every slot's lanes east and west to eight group channels.
Lane l now issues only on channel l, so those wires are gone.

The ECO stage found no setup or hold miss and did nothing. These are the flow's figures on its own
parasitics; the tile's sign-off run is recorded separately.

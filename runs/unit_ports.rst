Unit timing at the tile ports
=============================

The unit of the revised request path, built with the grid of 707f136, missed setup at SS by
24.3 ps after its ECO (TNS -11.9 ns). Sorting the failing endpoints of that routed database by
start and end, one corner at a time as sign-off times it, left a single class: paths from a tile
output to a unit port, and one lane input.

.. code-block:: text

   986   -24.7  tile:out_id     -> port:out_id
   236   -17.4  tile:out_offset -> port:out_offset
     7   -16.8  tile:lane_ready -> port:lane_ready
     1    -0.1  port:lane_valid -> tile:lane_valid

Cause
-----

The worst path ran from the trunk (tile pin at 226 ps, late) through the tile's own tree and
output register (598 ps in its timing view) and a port buffer, against the unit's reference
register at 432 ps (early). Three effects added up:

- The trunk was balanced on the larger gap of the two corners. At SS the tile registers came out
  25 ps after the unit's registers (491 against 466 ps, both mean arrivals after extraction),
  which the output paths lose and the lane inputs pay for in hold buffers (two on
  ``lane_valid[60]``, 57 ps).
- A tile register and the reference register share no clock buffer, so the 5% derates act on
  the whole trunk and tile tree against the whole unit tree. The plan's 40 ps between the unit
  budget and the tile budget held the port buffer and wire only. The tile's own ``out_id`` paths
  had 4.9 ps against their 370 ps budget, behind an INVx1 and a BUFx2 (190 ps).
- The flow's ECO times both corners in one session. Sign-off picks the register that the budgets
  count from at each corner alone, and read the lane inputs up to 6 ps worse.

Fixes
-----

===================== ================================================================
Commit                Change
===================== ================================================================
3fce899               Tile lane ports at 370 ps and output ports at 400 ps outside, 30 ps
                      more for the variation between the unit's clock paths (plan,
                      section on the port budgets)
14e72fd               Tile ECO to a 3 ps setup margin; the final report reads the
                      parasitics after the constraints (it had read 1.8 ps worse)
1fcdba4               Trunk balanced at the slow corner alone; fast corner left to hold
                      repair
b0e1505, 1ad8352      Unit ECO to a 10 ps setup margin; surplus hold buffers taken off
                      paths within 25 ps of a setup miss; hold repair kept from using
                      the setup margin
===================== ================================================================

The tighter budgets made the synthesized tile larger (36,301 cells against 35,819), so its 66%
outline grew to 207.36 by 47.52 um and the unit to 217.728 by 635.04 um, and the feed points
were written again. A tile hold budget of -30 ps on the lane inputs and ``out_ready`` was tried
next and withdrawn: the tile's own hold repair then put the delay on the same shared input nets,
and the routed tile missed setup by 23.7 ps.

Results
-------

The flow's figures are from its ECO session with both corners. The one-corner figures come from
a session per corner on the routed unit (``9_eco.odb`` with its extracted parasitics, the
constraints read before the parasitics), which is how sign-off times it. The sign-off runs of
this build are recorded in runs/runs.rst.

==================================== ====================== ======================
Figure                               Before (707f136)       After (1ad8352)
==================================== ====================== ======================
Tile outline                         206.064 by 47.52 um    207.36 by 47.52 um
Tile setup at SS, final              +2.0 ps                +2.2 ps
Tile hold at FF, final               +10.2 ps               +9.6 ps
Tile clock insertion at SS (mean)    293.8 ps               218.3 ps
Unit trunk delay stages              2 on the unit tree     1 ahead of the trunk
Unit setup at SS, flow ECO           -24.3 ps, -11.93 ns    +0.8 ps, 0.00 ns
Unit setup at SS, one corner         -24.7 ps (1,230)       +1.8 ps
Unit hold at FF, one corner          not measured           +9.2 ps
Unit shift mode, one corner          not measured           met (hold 28.1 ps at SS,
                                                            9.2 ps at FF)
Unit hold buffers, final netlist     not counted            9,756 of 143,735 cells
Surplus hold buffers taken off       none                   106
==================================== ====================== ======================

The tile's clock insertion fell with the synthesis for the new budgets. The cause of that change
was not analysed.

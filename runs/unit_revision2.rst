Unit on the lane channels
=========================

The unit of the revised request path was built by ``make fcu`` at four threads on the tile of
2e02800 (runs/tile_revision2.rst), first at 13630b8 and again from its floorplan at 31994da.

First route: SRAM pins without access
-------------------------------------

At 13630b8 the spine channels were 27.0 um wide. The detailed route stopped after four rounds
with 1,056 violations, 1,051 of them within 0.4 um of x = 143.5 um:

.. code-block:: text

   Violations left: 506 Metal Spacing on M4, 312 Short on M4, 204 Lef58EolKeepOut on M4, 27 Cut Spacing on V4, ...
     17 at ( 143.37 265.06 ) - ( 143.68 266.38 ): pins or wires hemmed in by obstructions or supply wires

That is the west edge of group 5's column, where its M4 pins are. A pair of columns with a 27 um
channel spans 43.72 um, which is not a multiple of 0.144 um, the common period of the M3 and M5
tracks, so each pair met the vertical tracks at another offset and group 5's pins had no access
from above. The earlier spine (20 um channels, 36.72 um pairs, 255 periods) had every column at
one offset. The ECO's extraction then stopped on the shorts (RCX-0577).

Fix (31994da): channels of 27.056 um, so a pair spans 43.776 um (304 periods), and the columns
start on a multiple of 0.144 um. The next detailed route ended with 0 violations in 66 s.

Results at 31994da
------------------

=================================== =====================================
Figure                              Unit at 31994da
=================================== =====================================
Outline                             216.432 by 635.04 um, 1:2.93
Spine                               219.88 um high, columns 175.104 um
Top synthesized cells               87,183 (28,277 registers)
Port buffers at placement           4,639
Placement repair buffers            710 (slew, length), 4,026 (setup)
Scan hops between clock leaves      16,594 before the reorder, 2,581 after
Hold cells                          3,930 at the tree, 8,223 at global
                                    route, 1,040 at the ECO
Global route                        64 gcell edges over the adjusted
                                    capacity, all with free tracks
Detailed route violations           0
Setup WNS / TNS at SS after the ECO -24.1 ps / -3.30 ns
Hold WNS after the ECO              SS 25.3 ps, FF 9.4 ps
=================================== =====================================

These are the flow's figures. Before the ECO's repair, 656 endpoints missed setup, the worst
(-33.5 ps) at ``u_group_6.gen_bank[2].u_bank.read_forward``: the queue read pointer, head select
and crossbar into the forward compare, in the SRAM address cycle, which synthesis already left at
6 ps. The other failing paths have not yet been sorted by class, and no
sign-off run of this unit has been made. The global route's repair inserted 6,054 buffers on 5,530
nets and hold repair 8,213 cells there, so the tile ports and the long links over the tiles are
where the cells grow; that is the next analysis.

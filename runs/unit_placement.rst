Unit placement
==============

The unit was placed three times through this stage, each time with the tiles as blocks by their
placed abstract, the 32 SRAMs in the spine and the grid with its bumps. Timing is at SS with the
constraints' 5% derates and 22 ps uncertainty, with ideal clocks. The drop is the static analysis
at the typical corner, fed only from the bumps, with every load at 1.25 times its power.

================================ ================= ================== =====================
Figure                           Tile 268.7 by     Same, bumps on     Tile 205.2 by 54.0
                                 43.2 um           their own pitch    um (commit 42f28c7)
================================ ================= ================== =====================
Unit outline and aspect          279.1 by 542.2,   same               215.6 by 628.6,
                                 1:1.9                                1:2.92
WNS / TNS                        -133.8 ps /       same               -329.7 ps / -14.5 ns
                                 -13.6 ns
Worst hold, ideal clocks         25.2 ps           same               9.4 ps
Drop, VDD / VSS (estimate)       1.69% / 1.33%     2.50% / 3.39%      3.37% / 3.98%
================================ ================= ================== =====================

Bumps
-----

The first bump map put a bump of one rail or the other on every point of a 25 um lattice. That
gives each rail twice the feed points that the specification allows, and the drop read low. In
the map now (commit b8d4ba4) VDD takes the even rows and columns of the lattice and VSS the odd
ones, so each rail stands on a 50 um square pitch with VSS offset 25 um in both axes.

Drop
----

The drop is over the unit's share of 2.0% in every run. Its power is an estimate: each SRAM at
2.0 mW, and every cell at an assumed input activity of 0.5, which gives 130 mW a tile and about
1 W for the unit against about 196 mW in the specification's estimate. The workload's activity
from the bench replaces it at sign-off. The figure is listed as open.

Worst paths on the 205.2 um tile
--------------------------------

======================================== ========= =============================================
Family                                   Worst     Cause and fix
======================================== ========= =============================================
Tile scan_out to the north scan_out      -343.9 ps Budget: 600 um of route in one core period
                                                   for ports used only in shift mode. The
                                                   functional constraints now exclude the chain
                                                   ends, with the reason (commit 69e1547).
cfg_* to the outer tile                  -206.6 ps The tile's timing view asks 468 ps of setup.
                                                   RTL fix: register cfg_* at the tile entry.
lane_valid and out_ready into the tile   -166.9 ps The tile's view asks 560 ps and 528 ps.
                                                   RTL fix in the tile's input logic.
Tile counts to the counter sum           -163.4 ps RTL fix: pipeline the eight-tile sum.
zero_enable to the SRAM write pins       -92.5 ps  RTL fix: one enable register per bank.
Arbiter round-robin state                -15.0 ps  RTL: about 24 levels in the grant.
======================================== ========= =============================================

The clock tree, routing and hold repair were not run.

Surviving mutants
-----------------

The mutant bars passed at both levels in CI at e32b304. These survivors remain, each without a
port behaviour that the Cero-FCU interface states, as far as was worked out by hand: the reset of
``tile_idle`` (settled by registers that are in reset anyway), the reset term of the output
register's clock-gate enable (it changes only ``out_id`` and ``out_offset`` while ``out_valid``
is 0), the reset value of ``zero_enable`` (the clear after every core reset zeroes the bitmap),
the retire condition on ``output_valid`` (it makes ``out_valid`` wait for ``out_ready``, which the
interface does not forbid), and enables that only change clock gating. The survivors in the
window's ``slack_next`` and the filter's ``staged_slot`` shift were not reproduced by hand.

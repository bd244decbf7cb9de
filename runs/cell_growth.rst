Cell growth and hold cells
==========================

The tile of the CI build at fd44e5c grew from 37,714 synthesized cells to 53,931 routed, and the
top from 41,298 to 94,041. The counts below are read from the databases of that build by a short
odb script that sorts the inserted cells by the name that repair gives them and follows each hold
cell to the pin that it finally feeds.

Where the cells come from
-------------------------

=========================================== ============ ============
Cells                                       Tile         Top
=========================================== ============ ============
Port buffers (placement)                    935          4,639
Slew, load and length repair (placement)    169          1,018
Timing-driven placement and setup repair    4,596        23,910
Setup repair after the tree and on routes   1,550        2,123
Hold cells, all stages                      7,073        16,075
=========================================== ============ ============

In the tile, 5,527 of the hold cells feed a scan flop's SI pin, 1,323 a flop's D pin, and the rest
other cells. So most of them pad scan shift hops.

Scan hops and the clock tree
----------------------------

Chains were stitched by location after the first global placement, before the tree existed. The
tree builder then put neighbouring flops of one chain on different leaf buffers, and a hop between
leaves sees the tree's skew:

=================================== ========== ==========
Hops in the routed tile             Padded     Clean
=================================== ========== ==========
Both flops on one leaf net          109        1,650
Flops on different leaf nets        4,135      862
=================================== ========== ==========

A hop inside one leaf meets hold unaided in 94% of cases, and a hop between leaves needs a hold
cell in 83%. The chains are therefore reordered after the tree is built
(``flow/common/scan_reorder.tcl``, called from both levels' clock tree stage): each chain keeps
its flops, ports and length, and its flops are chained leaf by leaf, leaves in a serpentine by
their centres and each leaf's flops in a serpentine by rows. Link cells that no longer drive
anything are removed.

On the tile's placed database of the CI build, the tree stage was run again with the reorder
(scratch run ``/var/cache/cero-fcu/lead2/reorder``, commit a5d0c44):

=================================== ========== ==========
Tree stage of the tile              Before     After
=================================== ========== ==========
Hops between leaves                 5,265      796
Hold cells inserted at the tree     5,739      1,967
Cells after the stage               52,538     49,075
Fill after the stage                62.3%      60.2%
Setup WNS at SS after repair        +2.3 ps    +2.0 ps
Hold WNS at FF after repair         +1.9 ps    +1.8 ps
SLVT share after the stage          26.8%      31.7%
=================================== ========== ==========

The later stages were not run on this database. The SLVT share rose, which is read again on the
next whole build.

Open
----

- Setup repair and timing-driven placement add most of the top's cells (23,910), mostly on the
  long wires between the tiles and the spine. Not yet analysed by net.
- The kit's delay cells (HB*xp67) are barred from repair with every ``*xp*`` cell. A hop needs at
  most one hold cell, so freeing them would change area more than the count. Not tried.

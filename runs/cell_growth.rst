Cell growth and hold cells
==========================

Both levels grow between synthesis and the routed database, because placement, the clock tree,
routing and the ECO each add cells to meet timing and the electrical limits. Repair names every
cell that it adds by its cause, so the counts below are read from the stage databases by name.
``make cell-classes`` runs ``flow/targets/cell_classes.tcl`` on each level and writes
``build/targets/cells/cells_fcu_tile.csv`` and ``cells_fcu.csv``, with the printed lines in a log
beside them. Taps, fill, decaps, SRAMs and tiles are not counted.

The scan database comes first in each list. Its flops were swapped for scan flops one for one
under their own names, so its cells are the synthesized netlist, and a later cell is taken as
synthesized when its name is found there. Every other cell is sorted by its name:

=================================== ==================================================
Class                               Instance names
=================================== ==================================================
Port buffers                        ``input*``, ``output*``
Slew, load and length repair        ``load_slew*``, ``max_length*``, ``wire*``
Setup repair buffers                ``rebuffer*``, ``split*``, ``clone*``
Logic rebuilt by setup repair       ``remap*``
Clock tree                          ``clkbuf_*``, ``sram_clock_*``, ``clock_trunk_*``,
                                    ``clock_spine_*``
Hold cells                          ``hold*``, ``hold_port*``
Scan link cells                     ``scan_out_buffer_*``
Tie cells                           new cells of a ``TIE*`` master
=================================== ==================================================

Each hold cell is followed through buffers and inverters to the pins that it finally feeds,
and is counted by their kind. A cell that feeds pins of several kinds is counted apart.

Build of 47042e4
----------------

The counts are from the build of 47042e4, made from an empty build folder. The
tile grew from 36,301 synthesized cells to 44,118 after the ECO, and the unit from 87,143 to
143,901. No cell carries a scan link name in any database that was read, and none is left
unclassified.

Cells by class and stage
~~~~~~~~~~~~~~~~~~~~~~~~

The tile's global placement is read on its own, before the stitch and the placement repair:

=============================== ======== ========== ========== ========== ========== ==========
Tile                            Scan     Global     Placement  Tree       Routed     ECO
                                         placement
=============================== ======== ========== ========== ========== ========== ==========
Synthesized                     36,301   36,037     35,558     34,767     34,731     34,731
Tie cells                       0        0          15         15         15         15
Port buffers                    0        0          880        876        876        876
Slew, load and length repair    0        0          3          1          31         31
Setup repair buffers            0        3,957      4,406      4,694      4,664      4,664
Logic rebuilt by setup repair   0        0          405        1,381      1,448      1,448
Clock tree                      0        0          0          577        577        577
Hold cells                      0        0          0          1,372      1,769      1,776
Total                           36,301   39,994     41,267     43,683     44,111     44,118
=============================== ======== ========== ========== ========== ========== ==========

=============================== ======== ========== ========== ========== ==========
Unit                            Scan     Placement  Tree       Routed     ECO
=============================== ======== ========== ========== ========== ==========
Synthesized                     87,143   86,844     85,606     85,391     85,391
Port buffers                    0        4,630      4,622      4,621      4,621
Slew, load and length repair    0        618        570        3,681      3,949
Setup repair buffers            0        34,348     33,597     33,867     33,867
Logic rebuilt by setup repair   0        353        2,027      2,375      2,375
Clock tree                      0        0          2,557      2,557      2,557
Hold cells                      0        0          2,230      9,141      11,141
Total                           87,143   126,793    131,209    141,633    143,901
=============================== ======== ========== ========== ========== ==========

Repair also changes synthesized cells in place. After the ECO:

=============================================== ========== ==========
Synthesized cells                               Tile       Unit
=============================================== ========== ==========
Resized to another drive or function            1,275      5,581
Swapped to another threshold voltage            8,992      12,295
Removed                                         1,570      1,752
=============================================== ========== ==========

Hold cells by the pin fed
~~~~~~~~~~~~~~~~~~~~~~~~~

=================================== ========== ==========
Pin fed, after the ECO              Tile       Unit
=================================== ========== ==========
Scan flop SI                        544        559
Flop D                              1,146      1,727
Tile input pin                      none       3,951
SRAM input pin                      none       1,302
Output port                         10         2,771
Other logic                         74         742
Pins of several kinds               2          89
Total                               1,776      11,141
=================================== ========== ==========

At the unit, the hold cells ahead of tile input pins sit almost all on the lane IDs:

=================================== ========== ========== ==========
Tile pin                            Tree       Routed     ECO
=================================== ========== ========== ==========
``lane_id``                         182        1,995      3,876
``lane_valid``                      1          22         71
``out_ready``                       0          0          4
=================================== ========== ========== ==========

The unit's output ports take 2,282 hold cells on ``out_id`` and 489 on ``out_offset``, all of
them added with the repair on global routes. The SRAM input pins take most of theirs on the
write address (638 after the ECO) and the write data (326).

Where the growth comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the tile, setup repair buffers come mostly from the timing-driven global placement, which
names its buffers as setup repair does (3,957 before any repair). Hold cells are the next
largest class, and the repair at the tree and on global routes adds nearly all of them.

At the unit, placement adds the most (34,348 setup repair buffers and 4,630 port buffers). The
unit has no database between its global placement and its placement repair, so the split of
those buffers between the two is not read here. Hold cells rise from 2,230 after the tree to
9,141 after routing and 11,141 after the ECO, and slew and length repair buffers from 570 to
3,681 with the repair on global routes.

The flow already addresses two causes. The chains are reordered by clock leaf after the tree is
built (``flow/common/scan_reorder.tcl``), so 544 of the tile's hold cells feed a scan input,
where most of them did in the build of fd44e5c. The unit's ECO takes surplus hold buffers off
paths near a setup miss (``flow/fcu/eco.tcl``), yet the hold cells ahead of the tiles' lane ID
pins still grow from 1,995 to 3,876 in the ECO, because its hold repair pads those pins again.

Open
~~~~

- The hold cells ahead of the unit's ``out_id`` and ``out_offset`` ports (2,771) and ahead of
  the tiles' lane ID pins (3,876) are not yet analysed by path.
- The final databases, which add fill alone, were not read.

Build of fd44e5c
----------------

The tile of the CI build at fd44e5c grew from 37,714 synthesized cells to 53,931 routed, and the
top from 41,298 to 94,041. The counts below are read from the databases of that build by a short
odb script that sorts the inserted cells by the name that repair gives them and follows each hold
cell to the pin that it finally feeds.

Where the cells come from
~~~~~~~~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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
(a scratch run at commit a5d0c44):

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

Open at that build
~~~~~~~~~~~~~~~~~~

- Setup repair and timing-driven placement add most of the top's cells (23,910), mostly on the
  long wires between the tiles and the spine. Not yet analysed by net.
- The kit's delay cells (HB*xp67) are barred from repair with every ``*xp*`` cell. A hop needs at
  most one hold cell, so freeing them would change area more than the count. Not tried.

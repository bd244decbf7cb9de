Hand-off views
==============

Run handoff_r7
--------------

The hand-off of both levels was built by ``make handoff`` at commit 4ea62d8 from the routed
databases of that commit's build (the tile as built at ec807ba, the unit laid out again from
synthesis after the register port's repairs; runs/register_port_repair.rst)::

    make handoff THREADS=4 HANDOFF_RUN=handoff_r7

The manifest lists 27 files. The bump table matches the bump map, the unit's abstract has 4,657
signal pins with no shape off the outline's edges, and the unit's timing views agree with its
layout at the 24 arcs that ``make check-fcu-lib`` compares, within -0.19 to +0.88 ps (8 arcs
within 3.0 ps at each of SS, TT and FF).

The SDC of both levels and both modes is now written from the routed layout with each clock's
reference register named (``flow/handoff/sdc.tcl``), and ``make check-handoff-sdc`` read each file
alone in ``sta`` with the kit's cells at SS and the hand-off netlist, views and parasitics. No
message was printed while a file was read, every clock is propagated, and the probed inputs count
from the stated register:

.. code-block:: text

   sdcread: fcu_tile func, lane_valid[0] counts from 218.39 ps of clk (early 202.20, late 234.57), reference 218.3 ps, mean 218.3 ps: PASS
   sdcread: fcu_tile shift, lane_valid[0] counts from 218.39 ps of clk (early 202.20, late 234.57), reference 218.3 ps, mean 218.3 ps: PASS
   sdcread: fcu func, lane_valid[0] counts from 428.31 ps of clk (early 398.84, late 457.79), reference 428.4 ps, mean 428.4 ps: PASS
   sdcread: fcu func, reg_req counts from 165.42 ps of reg_clk (early 154.57, late 176.27), reference 165.5 ps, mean 165.5 ps: PASS
   sdcread: fcu shift, lane_valid[0] counts from 428.31 ps of clk (early 398.84, late 457.79), reference 428.4 ps, mean 428.4 ps: PASS
   sdcread: fcu shift, reg_req counts from 165.42 ps of reg_clk (early 154.57, late 176.27), reference 165.5 ps, mean 165.5 ps: PASS
   sdcread: 4 hand-off constraints files read alone: PASS

The worst slack that ``sta`` reads on the hand-off files at SS is +10.7 ps setup and +31.8 ps
hold for the unit in ``func``, and +2.5 ps and +26.9 ps for the tile. In ``shift`` mode this
timer times no path from a scan chain input, so those figures cover the functional ports only.
The references are ``u_output.follow_count[71]`` in the tile, and
``u_counters.high_step[152]`` (``clk``) and
``u_reset.u_reg_sync.stage2`` (``reg_clk``) in the unit. The integration notes take their clock
and arc figures from this run.

Run handoff_r6
--------------

The hand-off of both levels was built by ``make handoff`` at commit 470d109 from the routed
databases of that commit's build (the tile as built at ec807ba, the unit from its clock tree
stage at 470d109; runs/release_rerun.rst)::

    make handoff THREADS=4 HANDOFF_RUN=handoff_r6

No stage was run again. The manifest lists 27 files. The bump table matches the bump map, the
unit's abstract has 4,657 signal pins with no shape off the outline's edges, and the unit's timing
views agree with its layout at the 24 arcs that ``make check-fcu-lib`` compares, within -0.18 to
+0.92 ps (8 arcs within 3.0 ps at each of SS, TT and FF).

Run handoff_r5
--------------

The hand-off of both levels was built by ``make handoff`` at commit c79e455 from the routed
databases of that commit's build (the tile as built at ec807ba, the unit after the ECO of
c79e455; runs/release_rerun.rst)::

    make handoff THREADS=4 HANDOFF_RUN=handoff_r5

No stage was run again. The manifest lists 27 files. The bump table in the documents matches the
bump map (65 VDD and 48 VSS bumps of 16 um in 25 rows), the unit's abstract has 4,657 signal pins
with no shape off the outline's edges, and the unit's timing views agree with its layout at the
24 arcs that ``make check-fcu-lib`` compares, within -0.23 to +0.45 ps (8 arcs within 3.0 ps at
each of SS, TT and FF). The unit's layout differs from that of run handoff_r4 only in the ECO's
hold buffers; the integration notes keep the figures of handoff_r4, which were not measured again
on this layout.

Run handoff_r4
--------------

The hand-off of both levels was built by ``make handoff`` at commit 4ed02a7 from the routed
databases of that commit's build, which the flow had made from an empty build folder (the tile
at 44,118 cells and the unit at 143,901, the layouts of the sign-off runs in signoff_release)::

    make handoff THREADS=2 HANDOFF_RUN=handoff_r4

No stage was run again, and every view, netlist, GDS copy and bump file came from that build.
The manifest lists 27 files, each with its size, SHA-256, run and commit. The bump table in the
documents matches the bump map (65 VDD and 48 VSS bumps of 16 um in 25 rows), the unit's abstract
has 4,657 signal pins with no shape off the outline's edges, and the unit's timing views agree
with its layout at every corner::

    libcheck: SS clock_to_out_max out_valid[0]    at clk     layout   618.63 ps, view   618.89 ps, off by   0.26 ps: PASS
    libcheck: SS clock_to_out_max reg_ack         at reg_clk layout   747.36 ps, view   747.81 ps, off by   0.45 ps: PASS
    libcheck: SS 8 arcs within 3.0 ps: PASS
    libcheck: TT 8 arcs within 3.0 ps: PASS
    libcheck: FF clock_to_out_min out_valid[0]    at clk     layout   327.05 ps, view   326.92 ps, off by  -0.12 ps: PASS
    libcheck: FF 8 arcs within 3.0 ps: PASS

The largest difference over the 24 arcs is 0.45 ps. The tile's abstract and its three timing
views are the ones that the unit's sign-off reads (macros and levels checks), and the GDS of both
levels is the one that their drc and lvs checks read.

Run handoff_r2
--------------

The hand-off of both levels was built by `make handoff` from the routed databases of the CI build
at commit bed58a8, in a build folder of its own at 4 threads. The scripts of the hand-off are
those of commit 14e78ba. The run took 4 minutes 49 seconds from the routed databases to the
manifest.

================================ ==================================================================
Input                            Used
================================ ==================================================================
Tile database                    `final.odb` of `unit-close/ci/fcu_tile`, with its DEF, netlist
                                 and SPEF. Its ECO and final stages were run a second time in that
                                 folder (05:04), with the tile scripts of bed58a8.
Unit database                    `10_final.odb` of `unit-close/ci/fcu` (04:48), with its DEF,
                                 netlist and the grid database `3_pdn.odb`
Build folder                     `/var/cache/cero-fcu/handoff_r2`, a copy of both folders without
                                 the stage databases before the final ones
Routed unit's tile               Laid out with the LEF of the tile's first ECO, which equals the
                                 LEF of the second: all 1,149 pin and obstruction shapes of the
                                 tile master in the unit's database match it
================================ ==================================================================

The hand-off reuses the flow's own targets (tile GDS, tile views, unit GDS merge, unit views,
bump map) and adds the unit's abstract with bump ports, the netlists with fill and taps, the grid
reports, the bump table check, the comparison of the unit's timing views and the manifest. Since
the stage stamps hash the checkout's RTL, which is being revised, the copied databases were held
as they are with make's `-o`::

    make BUILD=/var/cache/cero-fcu/handoff_r2 THREADS=4 HANDOFF_RUN=handoff_r2 \
      HANDOFF_SOURCE_RUN=unit-close/ci HANDOFF_SOURCE_COMMIT=bed58a8 \
      -o /var/cache/cero-fcu/handoff_r2/fcu_tile/final.odb -o /var/cache/cero-fcu/handoff_r2/fcu/10_final.odb \
      -o /var/cache/cero-fcu/handoff_r2/fcu/3_pdn.odb handoff

Every view, GDS and bump file was written in this run. A first pass before the hand-off scripts
were committed was deleted, and the files were written again at 14e78ba. The netlists without
fill and taps and the tile's SPEF are those that the final stages wrote, and the manifest gives
them the run and commit of the CI build.

Timing views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`make check-fcu-lib` times the unit at each corner twice, with the same constraints, without
drivers and with the checked ports at their clock's edge: once flat from the final database and
its extracted parasitics, and once as one cell of the corner's timing view under the
constraints' derates. It then compares eight arcs within 3 ps.

A first comparison on the views copied from the CI build failed at SS on one arc::

    libcheck: SS clock_to_out_max out_offset[255] at clk     layout   668.22 ps, view   698.53 ps, off by  30.31 ps: FAIL
    libcheck: SS 1 of 8 arcs beyond 3.0 ps: FAIL

The unit's SS view there had been written at 04:51 on the tile's SS view of the first ECO, while
the tile's SS view in the folder had been rewritten at 05:05 after the second ECO, so the flat
timing read a different tile than the view had. The same comparison at TT, where both views were
still of the first ECO, passed. The view targets of the unit depend on the unit's database alone,
so nothing rebuilt the unit's views when the tile's changed. The hand-off builds the tile's views
before the unit's, and the rebuilt views agree:

========================================= ============== ================== =================
Arc at SS                                 Layout (ps)    Copied view (ps)   Rebuilt view (ps)
========================================= ============== ================== =================
`out_offset[255]` clock to output, late   668.22         698.53 (FAIL)      669.10
`out_valid[0]` clock to output, late      662.86         664.04             663.69
`reg_ack` clock to output, late           824.73         825.69             825.69
`lane_valid[0]` setup                     -84.16         -84.10             -84.16
========================================= ============== ================== =================

::

    libcheck: SS 8 arcs within 3.0 ps: PASS
    libcheck: TT 8 arcs within 3.0 ps: PASS
    libcheck: FF 8 arcs within 3.0 ps: PASS

The largest difference left is 0.96 ps (`reg_ack` at SS), from interpolating the view's tables
between their load points. `make check-fcu-lib-faults` moves the delays of `out_valid[0]` in a
copy of the SS view by 20 ps, and the comparison failed on exactly its two arcs (21.83 and
18.73 ps off).

Other checks and reports
~~~~~~~~~~~~~~~~~~~~~~~~

================================= ================================================ ===============
Step                              Reads                                            Result
================================= ================================================ ===============
Unit abstract (`unit_lef.tcl`)    the flow's `views/fcu.lef`, `fcu_bumps.csv`,     4,657 signal
                                  the M9 straps of `10_final.odb`                  pins on edges;
                                                                                   65 VDD and 52
                                                                                   VSS ports
Bump table (`check-bump-table`)   `fcu_bumps.csv`, `doc/power_bumps.rst`           matches
Grid reports                      `final.odb` of both levels                       straps as the
                                                                                   scripts give
Manifest                          the hand-off folder                              27 files
Clock report, SS and FF           `10_final.odb`, the views' SPEF                  skew 50.7 and
                                                                                   37.2 ps
Floorplan checks, both levels     `5_place.odb` copied from the CI build           13 and 35
                                                                                   items, 0 failed
================================= ================================================ ===============

Each check of the hand-off was seen to fail on a bad input. The unit abstract's step stopped on a
bump map with one VDD bump moved 200 um east (no strap under it) and on a flow abstract with the
pin of `reg_ack` moved 63 um inside the outline. The bump table check failed on a copy of the
table with one centre moved by 1 nm. The manifest failed in the first invocation, in which the
grid reports were not yet built::

    manifest: FAIL, missing or empty: fcu_tile/grid_report.txt, fcu/grid_report.txt

The unit's abstract was read back by the layout tool with the technology LEF: 223.776 by
663.12 um, 4,659 terms, 65 VDD and 52 VSS ports.

The grid reports show that the SRAMs mirrored to MY take 132 VSS via arrays against 176 on the
others, because three VSS straps of M5 cross them instead of four.

What was not run
~~~~~~~~~~~~~~~~

- DRC and LVS of either GDS, and the sign-off command on the hand-off. The SRAMs stay empty cells
  in the unit's GDS.
- IR maps at the margin load (`make ir-maps`), which need the workload's activity. No drop figure
  comes from this run.
- A comparison of the tile's timing views with the tile's own timing. Only the unit's views are
  compared.
- No check of the project reads the netlists with fill and taps or the unit's abstract after it is
  written.
- The checkout in which the tile's second ECO ran at 05:04 was not recorded. No commit touched the
  tile's flow between bed58a8 and then, so the manifest names bed58a8.
- The databases hold the frozen RTL, not the revised request path. After the rebuild, `make
  handoff` writes every view again, and it fails on the bump table until `make bump-table` is run
  if the outline changes.

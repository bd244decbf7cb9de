Runs
====

Figures are at the slow corner with placement parasitics and ideal clocks unless the record says
otherwise. Area is the standard-cell area without taps.

============================= ======== ========= ========== ========== ========= ======== ===== ===========
Run                           Level    Stage     WNS (ps)   TNS (ns)   Hold (ps) Overflow DRC   Area (um2)
============================= ======== ========= ========== ========== ========= ======== ===== ===========
Outline 268.7 by 43.2 um      fcu_tile placement -115.1     -88.6      -11.6     not run  not   7,490
                                                                                          run
Outline 205.2 by 54.0 um      fcu_tile placement -63.5      -26.3      -11.9     not run  not   7,510
                                                                                          run
Unit, first placement         fcu      placement -133.8     -13.6      25.2      not run  not   not
                                                                                          run   recorded
Unit on the 205.2 um tile     fcu      placement -329.7     -14.5      9.4       not run  not   not
                                                                                          run   recorded
CI at e32b304                 fcu_tile placement -69.4      -21.9      -12.9     not run  not   6,456
                                                                                          run
CI at e32b304                 fcu      placement -83.2      -5.0       25.2      not run  not   not
                                                                                          run   recorded
============================= ======== ========= ========== ========== ========= ======== ===== ===========

CI at e32b304 is the whole CI (``.ci/run``) on a fresh clone at that commit, with the window depth
at 8: the tile came to 37,272 cells and an outline of 192.7 by 49.7 um, the unit to 203.0 by
594.0 um (1:2.93). Every step passed in 22 minutes: the bench at both levels (culled stream 63.98
IDs per cycle, latency 16, workload 64 IDs per cycle), the mutant bars at both levels, the early
sign-off of both placed levels, the floorplan checks and their planted faults, and the tile's
equivalence (14 s). The surviving mutants are listed in the closing section of ``unit_placement``.

CI at 5dbdd90 ran the same steps on the tile's timing changes (configuration registered at the
tile entry, out_ready choosing between prepared outcomes, a shorter offset loop). The bench and
mutants passed at both levels, with the same figures, but the tile grew to 38,798 cells and its
placed fill to 70.2%, over the 70% bound of the floorplan check, which failed. The change was
reverted, to come back with an outline margin for the cells that repair adds.

The bench on the RTL, through the sign-off command (``--only lock,design,bench``) on the unit at
commit 2335e10: every run passed, with ``culled_ids_per_cycle`` 63.98, ``latency_cycles`` 16,
``workload_ids_per_cycle`` 64 and ``bank_busy_pct`` 100, in 764 s, most of it the simulator's
build. The record is ``unit_placement``.

Records
-------

.. toctree::

   tile_outline
   unit_placement
   tile_route
   unit_route
   bench
   netlist_checks
   power_ir

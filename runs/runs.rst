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
============================= ======== ========= ========== ========== ========= ======== ===== ===========

The bench on the RTL, through the sign-off command (``--only lock,design,bench``) on the unit at
commit 2335e10: every run passed, with ``culled_ids_per_cycle`` 63.98, ``latency_cycles`` 16,
``workload_ids_per_cycle`` 64 and ``bank_busy_pct`` 100, in 764 s, most of it the simulator's
build. The record is ``unit_placement``.

Records
-------

.. toctree::

   tile_outline
   unit_placement

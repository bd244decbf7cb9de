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
============================= ======== ========= ========== ========== ========= ======== ===== ===========

Records
-------

.. toctree::

   tile_outline

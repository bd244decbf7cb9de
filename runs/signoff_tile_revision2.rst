Tile sign-off on the lane channels
==================================

A whole sign-off run of the tile (``signoff run signoff/fcu_tile.toml -D build=build -j 4
--record``) was started at 46367e1 on the tile built at 2e02800 (runs/tile_revision2.rst). The
checks that had ended when the session stopped:

.. code-block:: text

   PASS  placement    4 of 4 items passed, 43 s
   PASS  size         2 of 2 items passed, 62 s
   PASS  grid         7 of 7 items passed, 67 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 98 s
   PASS  lvs          7 of 7 items passed, 230 s
   PASS  equiv        5 of 5 items passed, 1043 s
   PASS  crossings    2 of 2 items passed, 1124 s
   PASS  electrical   13 of 13 items passed, 1467 s
   PASS  parasitics   3 of 3 items passed, 1472 s
   FAIL  slack        30 of 31 items passed, 1473 s
           fail pending/*: nothing fails under the pending row fcu_tile:slack: remove the row
   PASS  corners      11 of 11 items passed, 1473 s
   PASS  power        3 of 3 items passed, 3024 s
   PASS  routing      6 of 6 items passed, 3100 s
   PASS  rtl          5 of 5 items passed, 3770 s
   PASS  bench        15 of 15 items passed, 3916 s
   PASS  ir           2 of 2 items passed, 3919 s

Setup and hold are met in every mode at every corner; the one failed item is the pending row that
no longer applied, which was then removed (a5166ad). The run had not given its verdict, and drc,
gatesim, coverage, mutants and the project checks had not reported, so no line
was written to runs/signoff.csv and the record check stays open.

Whole run at 3e30915
--------------------

The tile of the port timing fixes (runs/unit_ports.rst), built by the flow of 14e72fd, was run
whole with ``--record`` from a clean checkout of 3e30915 (``signoff run signoff/fcu_tile.toml -D
build=build -j 4 --record``). The verdict is SIGNOFF OPEN in 65 minutes: 26 checks pass, and the
only open item is the outline goal listed in signoff/pending.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 2934 s
   PASS  ir           2 of 2 items passed, 3333 s
   PASS  drc          3 of 3 items passed, 3697 s
   PASS  gatesim      24 of 24 items passed, 3748 s
   PASS  mutants      2 of 2 items passed, 3921 s
   OPEN  goals        0 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN fcu_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

====================== ===================================================================
Figure                 Sign-off value
====================== ===================================================================
Setup                  +6.2 ps, ``out_ready`` to ``u_issue.outstanding[75]``
Hold                   +9.3 ps
IR drop                0.18% on both rails against 0.4%, fed at the M5 pins
Outline                9,853.7 um2 against the goal of 9,626 um2 (open)
Culled stream          63.99 IDs per cycle
Latency                14 cycles
====================== ===================================================================

The figures are written to runs/signoff.csv by the run itself.

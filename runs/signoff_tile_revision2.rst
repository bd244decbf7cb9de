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

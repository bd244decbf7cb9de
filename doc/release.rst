Release 1.0
===========

Release 1.0 of Cero-FCU holds the RTL of the revised request path, its testbench and reference
model, the constraints of both levels in the `func` and `shift` modes, the flow that takes both
levels from RTL to routed GDS, the sign-off configurations and the documents. It is **not signed
off**. The tile and the unit are laid out at full size and pass every sign-off check but those
listed below.

Contents
--------

============================== ===============================================================
Item                           Source
============================== ===============================================================
RTL                            Frozen at 689cb12 for the design. Only the tile's assertions
                               changed since (47042e4), which synthesis does not read
Layout of both levels          Built by ``make tile fcu`` from an empty build folder at
                               ec807ba, the unit again from its clock tree stage at 470d109
Hand-off views                 Run handoff_r6 (``make handoff``): GDS, LEF, Liberty at SS, TT
                               and FF, netlists with and without fill, SPEF and SDC of both
                               levels, the bump file and a manifest of 27 files
Bump map and grid              Power grid and bumps, and the grid reports of run handoff_r6
Integration                    Integration notes, on the layout of run handoff_r4; the
                               unit's clock tree and hold buffers changed since
============================== ===============================================================

Sign-off verdicts
-----------------

Each run started from a clean checkout, on the build named above. The records are
runs/release_rerun.rst and runs/signoff_release.rst.

========== ========== ================= ========================================================
Level      Commit     Verdict           Open items
========== ========== ================= ========================================================
fcu_tile   ec807ba    SIGNOFF OPEN      goals (outline), 26 checks pass
fcu        470d109    not reached       22 checks pass, drc among them; clocks, sdc, constrained and
                                        exceptions not run; levels follows the tile
========== ========== ================= ========================================================

The unit has no verdict. The timing audits behind clocks, sdc, constrained and exceptions search
the paths from each of the unit's 2,206 data inputs before and after the exceptions, in each mode,
and the sign-off's timer walks every endpoint of the unit for each search, about 5.4 s. A whole run
of the unit therefore takes about 7 hours, and none was made to its end. Its other checks passed
on the layout of this release (setup +7.7 ps, hold +3.9 ps, drop 0.81% and 0.73%); coverage and
mutants, which read the unchanged RTL, passed in the whole run at bb0d978, and the bench, mutants and coverage of both levels pass through the
sign-off command in CI. The verdict can be no better than OPEN, since levels follows the tile's
outline goal. The release is tagged ``v1.0`` without a unit verdict.

Listed misses
-------------

Tile outline goal
  The tile is 207.36 by 47.52 um (9,854 um2) against a goal of at most 9,626 um2. The goal is the
  66% outline of the RTL frozen before the revised request path. The revised RTL fills its own
  outline at 66% of the scan netlist, as the specification asks, so the goal states the earlier
  netlist's outline. The unit's levels check is open for the same reason.

Surviving mutants
  The mutation checks pass, with survivor 100 of the tile and survivors 3, 19, 27 and 102 of the
  unit left. Each was also made by hand in every place that it can take, and the whole bench
  passed with each of them, so none changes what a simulation of the RTL without delays shows at
  the ports: two clock inversions that move a load by half a cycle onto data that is stable, a
  response flag that arrives without its valid bit, and two changes that only cost power or touch
  the first cycle of a reset. The reasons are in runs/signoff_release.rst, section Surviving
  mutants.

Estimates
---------

The SRAM has an abstract with a typical-only timing view, derated by 10% in the constraints, and
the specification's 2.0 mW for power. The unit is timed at sign-off through the tile's timing
views, so paths inside the tiles count only as the views give them. The unit's own timing views
agree with its layout within 0.45 ps at the 24 arcs that ``make check-fcu-lib`` compares.

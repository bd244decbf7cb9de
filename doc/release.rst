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
Layout of both levels          Built by ``make tile fcu`` from an empty build folder, the unit
                               last at 4da0236
Hand-off views                 Run handoff_r4 (``make handoff``): GDS, LEF, Liberty at SS, TT
                               and FF, netlists with and without fill, SPEF and SDC of both
                               levels, the bump file and a manifest of 27 files
Bump map and grid              Power grid and bumps, and the grid reports of run handoff_r4
Integration                    Integration notes, on the layout of run handoff_r4
============================== ===============================================================

Sign-off verdicts
-----------------

Each level was run whole with ``--record`` from a clean checkout, on the build named above. The
record is runs/signoff_release.rst.

========== ========== ================= ========================================================
Level      Commit     Verdict           Open items
========== ========== ================= ========================================================
fcu_tile   f392b9d    SIGNOFF OPEN      goals (outline), 26 checks pass
fcu        bb0d978    not reached       23 checks pass, drc and mutants among them; the timing
                                        audits of clocks, sdc, constrained and exceptions had
                                        not ended; levels follows the tile
========== ========== ================= ========================================================

The unit's whole run passed every check that reported in 3 hours 25 minutes: slack, ir, gatesim,
crossings, equiv, rtl, lvs, bench, coverage, macros, power, routing, mutants and drc among them.
The timing audits of ``func`` and ``shift`` walk the paths of each of the unit's 4,657 ports in
turn and had covered 1,382 of them after 2 hours 10 minutes, so the run has no verdict. The unit's
whole run takes about 7 to 8 hours, most of it in these audits, and no run that long was made. The verdict
can be no better than OPEN, since levels follows the tile's outline goal. The release is tagged
``v1.0`` on the record's commit without a unit verdict.

The bench changed after these runs (653fdeb). Survivor 17 of the tile's mutation check now has a
test that catches it. The bench, mutants and coverage of both levels pass through the sign-off
command on that commit in CI.

Listed misses
-------------

Tile outline goal
  The tile is 207.36 by 47.52 um (9,854 um2) against a goal of at most 9,626 um2. The goal is the
  66% outline of the RTL frozen before the revised request path. The revised RTL fills its own
  outline at 66% of the scan netlist, as the specification asks, so the goal states the earlier
  netlist's outline. The unit's levels check is open for the same reason.

Flat timing of the unit with its tiles
  The project's flat timing meets hold and misses setup at SS in `func` by 14.0 ps (total
  -187.2 ps), on paths from the unit's lane ports into the tiles. Sign-off times the unit with
  the tiles as blocks, and its slack passes with 4.4 ps on the same layout. The flat session
  counts the port budgets from the mean arrival of all registers, the tiles' included, which is
  later than that of the unit's own registers. An earlier build met flat setup with 2.2 ps.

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

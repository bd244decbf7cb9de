Release 1.0
===========

Release 1.0 of Cero-FCU holds the RTL of the revised request path, its testbench and reference
model, the constraints of both levels in the `func` and `shift` modes, the flow that takes both
levels from RTL to routed GDS, the sign-off configurations and the documents. It is **not signed
off**. The tile and the unit are laid out at full size, and each level's whole sign-off gives
SIGNOFF OPEN with every check passing but those listed below.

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
Integration                    Integration notes, on the layout of run handoff_r4, with the
                               clock entry, insertion delays and timing-view arcs from run
                               handoff_r6 on the layout of this release
============================== ===============================================================

Sign-off verdicts
-----------------

Each run started from a clean checkout, on the build named above. The records are
runs/unit_signoff.rst, runs/release_rerun.rst and runs/signoff_release.rst.

========== ========== ================= ========================================================
Level      Commit     Verdict           Open items
========== ========== ================= ========================================================
fcu_tile   ec807ba    SIGNOFF OPEN      goals (outline), 26 checks pass
fcu        76a9c9c    SIGNOFF OPEN      24 checks pass, drc among them; clocks, sdc, constrained and
                                        exceptions open as a fault of the command; levels follows
                                        the tile
========== ========== ================= ========================================================

The unit's run used the layout of 470d109; later commits changed no layout input. The timing
audit behind clocks, sdc, constrained and exceptions searches the paths from each of the unit's
2,206 data inputs before and after the exceptions, in each mode, and the command's timer walks
every endpoint of the unit for each search, 5 to 7 s. The audit would need 7 to 9 hours, more than
a working session, so the unit's configuration lets it run 2 hours and the four checks stand open
with a reason that starts with ``tool:``. The project's routed constraints check (``make
routed-constraints``) stands in: in both modes it finds every clock pin clocked through the tree,
the clocks as the limits state, every register, macro input, input and output timed, only the
allowed inputs unread, and every exception matching paths with a written reason (31 items), and
it fails on seven planted faults. The early sign-off in CI passes the four checks on the placed
unit. The release is tagged ``v1.0``.

Listed misses
-------------

Timing audit of the unit (tool item)
  Clocks, sdc, constrained and exceptions of the unit are open because the command's audit does
  not end within a session (above); ``make routed-constraints`` stands in.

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
agree with its layout within 0.92 ps at the 24 arcs that ``make check-fcu-lib`` compares (run
handoff_r6).

Release 1.1
===========

Release 1.1 of Cero-FCU holds the RTL of the revised request path with the register port's
repairs, its testbench and reference model, the constraints of both levels in the `func` and
`shift` modes, the flow that takes both levels from RTL to routed GDS, the sign-off configurations
and the documents. It is **not signed off**. The tile and the unit are laid out at full size, and
each level's whole sign-off gives SIGNOFF OPEN with every check passing but those listed below.

Changes from release 1.0
------------------------

- A read acknowledged at the first `reg_clk` edge of a register-port reset returns its data.
- The register file's reset follows the last possible rise of `reg_ack` by one `reg_clk` cycle,
  so an acknowledged write is never performed a second time after a core reset.
- The hand-off SDC reads without the sign-off command's helper and names the register that the
  port budgets count from.
- The interface states the rules of the `cfg_*` inputs, the clear's configuration writes, STATUS,
  the access bound's edges and the reset timings as the design behaves.

Contents
--------

============================== ===============================================================
Item                           Source
============================== ===============================================================
RTL                            The revised request path frozen at 689cb12, with the register
                               port mended at 86a19c2
Layout of both levels          Built by ``make tile fcu`` at 4ea62d8: the tile as at ec807ba,
                               the unit laid out again from synthesis
Hand-off views                 Run handoff_r7 (``make handoff``): GDS, LEF, Liberty at SS, TT
                               and FF, netlists with and without fill, SPEF, SDC with named
                               references, the bump file and a manifest of 27 files
Bump map and grid              Power grid and bumps, and the grid reports of run handoff_r7
Integration                    Integration notes, on the layout of run handoff_r4, with the
                               clock entry, insertion delays, timing-view arcs and unit scan
                               chains from run handoff_r7 on the layout of this release
============================== ===============================================================

Sign-off verdicts
-----------------

Each run started from a clean checkout, on the build named above. The records are
runs/register_port_repair.rst, runs/unit_signoff.rst and runs/release_rerun.rst.

========== ========== ================= ========================================================
Level      Commit     Verdict           Open items
========== ========== ================= ========================================================
fcu_tile   ec807ba    SIGNOFF OPEN      goals (outline), 26 checks pass; the same at 98e86c8 on
                                        the build of this release
fcu        4ea62d8    SIGNOFF OPEN      24 checks pass, drc among them; clocks, sdc, constrained and
                                        exceptions open as a fault of the command; levels follows
                                        the tile
========== ========== ================= ========================================================

The tile's RTL, layout and views are those of ec807ba. The timing audit
behind the unit's clocks, sdc, constrained and exceptions searches the paths from each of the
unit's 2,206 data inputs before and after the exceptions, in each mode, and the command's timer
walks every endpoint of the unit for each search, 5 to 7 s. The audit would need 7 to 9 hours,
more than a working session, so the unit's configuration lets it run 2 hours and the four checks
stand open with a reason that starts with ``tool:``. The project's routed constraints check
(``make routed-constraints``) stands in: in both modes it finds every clock pin clocked through
the tree, the clocks as the limits state, every register, macro input, input and output timed,
only the allowed inputs unread, and every exception matching paths with a written reason (31
items), and it fails on seven planted faults. The early sign-off in CI passes the four checks on
the placed unit. The release is tagged ``v1.1``.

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

Tile power in the unit's run
  The unit's whole run at 4ea62d8 found no run of the tile in its build folder, so it counted the
  tiles without power (129.51 mW). The tile's whole run on that build (98e86c8, SIGNOFF OPEN on
  its outline goal alone) and a run of the unit's power, ir and levels after it count each tile
  at 24.53 mW: 325.78 mW, with the same drop of 0.67% on VDD and 0.62% on VSS.

Surviving mutants
  The mutation checks pass, with survivor 100 of the tile and survivors 3, 19, 27 and 102 of the
  unit left, the same as in release 1.0. On the RTL of that release each was also made by hand in
  every place that it can take, and the whole bench passed with each of them, so none changes what a simulation of the RTL without delays shows at
  the ports: two clock inversions that move a load by half a cycle onto data that is stable, a
  response flag that arrives without its valid bit, and two changes that only cost power or touch
  the first cycle of a reset. The reasons are in runs/signoff_release.rst, section Surviving
  mutants.

Scan chain inputs in the open timer
  The hand-off SDC reads alone in the open timer, but in shift mode that timer times no path from
  a scan chain input, where the flow's timer does. Check the chains in your own timer.

Estimates
---------

The SRAM has an abstract with a typical-only timing view, derated by 10% in the constraints, and
the specification's 2.0 mW for power. The unit is timed at sign-off through the tile's timing
views, so paths inside the tiles count only as the views give them. The unit's own timing views
agree with its layout within 0.88 ps at the 24 arcs that ``make check-fcu-lib`` compares (run
handoff_r7).

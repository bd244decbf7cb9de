The unit's whole sign-off and its timing audit
============================================

Unit at 919ec72, stopped
------------------------

The unit's whole run from a clean checkout of 919ec72, on the build of 470d109 (the layout of the
release)::

    signoff run signoff/fcu.toml -D build=build -j 8 --record --out build/signoff/fcu

had passed 25 checks after 1 hour 53 minutes, every check but drc and the four that read the
timing audit:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1007 s
   PASS  coverage     3 of 3 items passed, 1030 s
   PASS  slack        36 of 36 items passed, 3288 s
   PASS  gatesim      24 of 24 items passed, 3562 s
   PASS  ir           2 of 2 items passed, 4739 s
   PASS  routing      6 of 6 items passed, 5360 s
   PASS  mutants      2 of 2 items passed, 6126 s

Lock, size, placement, design, structure, grid, crossings, equiv, lvs, rtl, macros, parasitics,
electrical, corners and power passed as well. The mutation check left survivors 19, 27 and 102
(and 3, listed in the release note with the others).

The audit sessions of ``func`` and ``shift`` (one thread each) began their searches from the
unit's ports about 70 minutes after the start. Counted from the rows that each session had
written, ``func`` had searched 338 inputs at 03:19 and 423 at 03:29, ``shift`` 376 and 505: 8.5
and 12.9 inputs a minute while drc ran beside them, 10 a minute over the first half hour. Each
session searches every one of the 2,206 data inputs twice (before and after the exceptions), so
the two sessions needed another 7 to 9 hours, and the run could not end within the 8 hours of a
working session; the command's own time-out of the audit at a patience of 8 (8 hours) would have
come first in ``func``. The run was stopped at 1 hour 53 minutes.

The audit as a tool item
------------------------

The command cannot judge clocks, sdc, constrained and exceptions on the unit within a session:
its timer walks every endpoint of the unit for each search from an input (record
``release_rerun``, section The unit's timing audits), 5 to 7 s a search against about 1 ms in
the flow's timer, and a whole run groups no bus bits. The four checks are listed in
signoff/pending as ``fcu:clocks``, ``fcu:sdc``, ``fcu:constrained`` and ``fcu:exceptions``, each
with a reason that starts with ``tool:``, and the unit's configuration has a patience of 2, which
lets the audit run 2 hours and then stops it, so that the run reaches its verdict with the four
checks open. The other tool calls of the unit's runs at 8 jobs took at most about half of their
doubled time-outs: 21 minutes for a gate-level run (40 allowed), 14 for a mutant's proof (30),
25 for a drc window (180) and 30 for a timing session (120).

The project's own check stands in: ``make routed-constraints``
--------------------------------------------------------------

``flow/common/routed_constraints.tcl`` reads the routed unit, its extracted wires and one mode's
constraints at SS in the flow's timer, and ``flow/common/constraint_limits.py`` gives it the
clocks' periods and uncertainties and the inputs allowed unread from the unit's sign-off
configuration. It judges:

- every register and macro clock pin has a clock, and a latency above zero through the tree;
- each clock's period and uncertainty are no easier than the limits;
- every data pin of a register and input pin of a macro has a finite setup slack, unless a held
  port (``set_case_analysis``) drives it through buffers and inverters alone; in ``shift`` the
  functional data pins are left out and the scan pins judged;
- every data input reaches a timed check or a bounded delay, and the only inputs that drive
  nothing are those that the configuration allows unread;
- every output has a timed or bounded path, or is the target of a false path;
- every path exception, as the timer holds it, matches at least one path (a false path from a
  start point is searched once without it, since it leaves no arrival), a delay bound times at
  least one path as bounded, and every exception in the SDC as written stands in a paragraph
  with a comment.

It does not judge the port budgets, drivers and loads against the limits, the reference of the
port budgets, or clock slew; the early sign-off in CI judges the same constraint files on the
placed unit, and electrical judges slew at sign-off.

On the routed unit of 470d109 (the build of this release) it passes every item in both modes, in
about 25 s a mode:

.. code-block:: text

   constraints: PASS  clocked registers: 28317 clock pins, 0 without a clock
   constraints: PASS  clock clk: period 740.7 ps (limit 740.7), uncertainty setup 22.0000 and hold 10.0000 ps (limits 22.0 and 10.0)
   constraints: PASS  data pins: 92663 pins, 28293 held, 0 with no timed check
   constraints: PASS  inputs: 2204 data inputs, 0 that reach no timed check
   constraints: PASS  unread inputs: 14 drive nothing, 0 of them not allowed unread
   constraints: PASS  outputs: 2449 outputs, 40 behind a false path, 0 with no timed path
   constraints: PASS  exception 7: 40 paths (max) for set_false_path -to scan_out[0], scan_out[10], ...
   constraints: func, 16 items, 0 failed
   constraints: shift, 15 items, 0 failed

``make routed-constraints-faults`` runs it on planted constraints (the functional ones with four
exceptions added, tests/cases/routed_constraints/fcu.func.faults.sdc) and planted limits (a
tighter core clock, one unread input left off the allowed list), and fails on each:

.. code-block:: text

   constraints: FAIL  clock clk: period 740.7 ps (limit 700.0), ...
   constraints: FAIL  data pins: 92663 pins, 28293 held, 2 with no timed check u_tile_0/lane_valid[0], u_reg_port.reg_rdata[0]$_DFF_P_/D
   constraints: FAIL  inputs: 2204 data inputs, 1 that reach no timed check lane_valid[0]
   constraints: FAIL  unread inputs: 14 drive nothing, 1 of them not allowed unread reg_wdata[31]
   constraints: FAIL  outputs: 2449 outputs, 40 behind a false path, 1 with no timed path out_valid[0]
   constraints: FAIL  exception 3: 0 paths (max) for set_max_delay -from reg_wdata[31] -to out_id[0] 500.0000
   constraints: FAIL  exception reasons: 1 exceptions in fcu.func.faults.sdc without a comment in their paragraph line 11

Its first version read every false path's search with the exception in place, and so failed the
planted false paths from ``lane_valid[0]`` and from ``clk`` to ``out_valid[0]`` as matching
nothing, which they do; the search without the exception mended that. Both checks run in CI and
in ``make signoff``.

Build folders across checkouts
------------------------------

The stage stamps held the settings of each stage, and those named the layout settings by the
checkout's absolute path, so a build folder made in one checkout had every layout stage redone in
another. The unit's views, clock reports, the tile's placed netlist and the hand-off netlists,
abstract and grid reports also depended on their scripts' dates, which a fresh clone renews. Since
ca839ce the stamps count paths inside the checkout as relative, and those steps have stamps of their
own. A build from an empty folder with the change (four threads, two jobs, 26 minutes) gave the same
final DEF of both levels, the same final netlist, abstract and timing views byte for byte as the
build of 470d109, and GDS files that klayout's layout comparison finds identical (their bytes differ
in the time stamps). ``make tile fcu`` and the newly stamped hand-off steps in a second checkout at
another path then redid nothing, and ``make fcu-clock-report`` after a comment was added to the
clock report script redid its four reports.

Unit at 76a9c9c: SIGNOFF OPEN
-----------------------------

From a clean checkout of 76a9c9c (the pending rows and the patience above), on the build of
470d109, with the tile's whole run at ec807ba in the build folder::

    signoff run signoff/fcu.toml -D build=build -j 8 --record --out build/signoff/fcu

It gave its verdict after 2 hours 56 minutes:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 1576 s
   PASS  coverage     3 of 3 items passed, 2548 s
   PASS  slack        36 of 36 items passed, 3273 s
   PASS  gatesim      24 of 24 items passed, 4092 s
   PASS  ir           2 of 2 items passed, 4436 s
   PASS  routing      6 of 6 items passed, 6139 s
   PASS  mutants      2 of 2 items passed, 7170 s
   PASS  drc          3 of 3 items passed, 7897 s
   OPEN  sdc          0 of 1 items passed, 10564 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); ...
   OPEN  exceptions   0 of 1 items passed, 10564 s
   OPEN  constrained  0 of 1 items passed, 10564 s
   OPEN  clocks       0 of 1 items passed, 10564 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail fcu_tile: build/signoff/fcu_tile/report.json says OPEN
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF OPEN fcu (not signed off): 24 passed; open: clocks, sdc, constrained, exceptions, levels; not applicable: frozen, antenna, rebuilt, faults, record

Lock, size, design, placement, structure, grid, equiv, crossings, lvs, rtl, power, macros,
parasitics, electrical and corners passed as well. Its figures equal those of the run without
the audits at 470d109 (record ``release_rerun``): setup +7.7 ps at SS (``lane_valid[8]`` to
``u_tile_1/lane_valid[0]``), hold +3.9 ps at FF (``lane_valid[3]`` to ``u_tile_0/lane_valid[3]``),
drop 0.81% on VDD (at ``sram_clock_13``) and 0.73% on VSS against 2.0%, 326.55 mW, 145,128 placed
cells, no router or drc violation on the 282 windows that the deck ran. The run wrote the unit's
15 figures to runs/signoff.csv. The open items are the four checks of the timing audit (tool
item, above) and levels, which follows the tile's outline goal (``fcu_tile:goals``).

The CI of 88847df (``.ci/run`` on a fresh clone with an empty home folder, beside this run at a
lower priority) passed its 8 steps in 2,327 s, the routed constraints check and its planted
faults among them, and the CI of e7667b4 (this record before this sentence) passed them in 2,247 s.

Unit at 4ea62d8
---------------

The unit laid out again after the register port's repairs gave SIGNOFF OPEN with the same open
checks, the audit again timing out at 2 hours. The record is ``register_port_repair``.

Release sign-off
================

Both levels were built by the flow from an empty build folder at 70bf63b (``make tile fcu``) and
the unit again at 4da0236 after the change to its functional constraints. The tile and the unit
were then run whole by the sign-off command with ``--record``, each from a clean checkout, on
that build. The project's own scripts (``make -k signoff-scripts``), the hand-off (run
handoff_r4) and the equivalence script ran on the same build.

The stage stamps count the thread count, so a call at two threads later redid every stage of
both levels. Every database came out identical to the eight-thread build (the unit's DEF
differs only in its header line, and the tile's abstracts were not rewritten), so the layouts of
this record are those of both builds.

Fixes before the run
--------------------

Crossing at the register clock's scan chain
  The unit's whole run at 07e1a90 failed crossings because chain 39, which shifts on
  ``reg_clk``, ended on ``u_reg_port.ack_out``, the source of the acknowledge crossing into
  ``clk``. The scan reorder now traces the output of each chain's last flop through logic to a
  register of another clock and hands the last place to the nearest flop that is neither a
  crossing source nor a synchronizer's first stage (70bf63b). On the new build the chain ended
  on ``u_ack_sync.stage2``, and crossings still failed on one item::

      fail unlisted/func: 1 crossings with no [[crossing]] entry: u_reg_port.u_ack_sync.stage2 (reg_clk) to scan_out[39] (clk)

  The functional constraints timed every chain end against ``clk``, so the last flop of chain 39
  reached a port of the other clock whatever it was. Chain 39's ends are now timed against
  ``reg_clk`` in functional mode too, as the shift constraints already did (4da0236). A run of
  crossings alone on the rebuilt unit passed all 11 items, and the pending row was removed.

Gate-level assertion on the final netlist
  At 07e1a90 the tile's ``credit_overflow`` check fired in 12 of 24 gate-level runs of the unit.
  On the new build it fired at 2 ns from seed 3 on the final netlist, and passed from the other
  starts. The tile's checks were armed by any cycle of reset. The unit's reset reaches the tiles
  through a synchronizer and two registers, which start random in these runs, so a tile could see
  a one-cycle reset pulse ahead of the real reset and then check its random credit state. The
  spine's checks already waited for eight reset cycles in a row, and the tile's issue and
  response checks now do the same (47042e4). The synthesized tile is unchanged (the netlist is
  byte for byte the same). A gatesim run on the rebuilt unit then passed all 24 items, and the
  pending row was removed.

Tile at f392b9d
---------------

``signoff run signoff/fcu_tile.toml -D build=build -j 4 --record`` from a clean checkout of
f392b9d gives SIGNOFF OPEN in 120 minutes. Every check passes but the outline goal, which is the
pending row ``fcu_tile:goals``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 4074 s
   PASS  equiv        5 of 5 items passed, 4864 s
   PASS  rtl          5 of 5 items passed, 4869 s
   PASS  ir           2 of 2 items passed, 5700 s
   PASS  bench        15 of 15 items passed, 5734 s
   PASS  drc          3 of 3 items passed, 6504 s
   PASS  gatesim      24 of 24 items passed, 6820 s
   PASS  mutants      2 of 2 items passed, 7192 s
   OPEN  goals        0 of 1 items passed, 0 s
           fail die_area_um2: 9853.7 (at most 9626)
   SIGNOFF OPEN fcu_tile (not signed off): 26 passed; open: goals; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The 18 recorded figures equal those of the run at 3e30915 (runs/signoff_tile_revision2.rst), so
runs/signoff.csv is unchanged: setup +6.2 ps, hold +9.3 ps, 36,301 synthesized cells, 63.99 IDs
per cycle and a latency of 14 cycles. The run took twice as long as the one at 3e30915 because
the unit's runs of gatesim and slack, the hand-off and the project's scripts shared the machine
with it.

Unit at bb0d978
---------------

The unit's run at 939e7bd passed every check that had reported after 3 hours 20 minutes, but drc
and mutants had not ended. The run was repeated from a clean checkout of bb0d978 on the same build,
with nothing else heavy on the machine and eight workers
(``signoff run signoff/fcu.toml -D build=build -j 8 --record``). Between 939e7bd and bb0d978 only
the bench (two added tests in the ``same_bank`` run), runs/ and the documents changed. After 3 hours
25 minutes every check that had reported had passed, drc and mutants among them:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  placement    4 of 4 items passed, 106 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  structure    7 of 7 items passed, 118 s
   PASS  crossings    10 of 10 items passed, 348 s
   PASS  rtl          6 of 6 items passed, 686 s
   PASS  equiv        6 of 6 items passed, 837 s
   PASS  grid         7 of 7 items passed, 930 s
   PASS  bench        16 of 16 items passed, 1346 s
   PASS  lvs          7 of 7 items passed, 1540 s
   PASS  coverage     3 of 3 items passed, 2413 s
   PASS  macros       11 of 11 items passed, 2692 s
   PASS  electrical   13 of 13 items passed, 3609 s
   PASS  parasitics   3 of 3 items passed, 3615 s
   PASS  slack        36 of 36 items passed, 3631 s
   PASS  corners      11 of 11 items passed, 3634 s
   PASS  gatesim      24 of 24 items passed, 4490 s
   PASS  power        4 of 4 items passed, 4628 s
   PASS  ir           2 of 2 items passed, 5776 s
   PASS  routing      6 of 6 items passed, 7092 s
   PASS  mutants      2 of 2 items passed, 7300 s
   PASS  drc          3 of 3 items passed, 8446 s
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others

The drop is 0.80% on VDD and 0.62% on VSS against 2.0%, fed at the 507 and 324 bump points. The
mutation check left survivors 3, 19, 27 and 102 (section Surviving mutants). clocks, sdc,
constrained and exceptions wait for the timing audits of ``func`` and ``shift`` at SS, each a
session of one thread that walks the paths of every port in turn. After 2 hours 10 minutes both
had passed 1,382 of the unit's 4,657 ports, all of them ``lane_id`` bits, so the audits would need
about 7 hours in all if the other ports cost as much. They had not ended when this was written,
and the run had to stop before they could, so it has no verdict, and runs/signoff.csv has no unit line. The verdict can be no better than OPEN,
since levels follows the tile's outline goal. A whole run of the unit therefore takes about 7 to 8 hours, and no run that long was made.

Project scripts
---------------

``make -k signoff-scripts`` on the same build passed the target checks and their planted faults,
the scan shift and reset simulations of both levels with their faults, and the flat timing's
planted faults. The flat timing of the unit with its eight tiles failed setup at SS in ``func``:

.. code-block:: text

   Mode   Corner    Setup WNS      Setup TNS     Hold WNS       Hold TNS
   func   SS         -14.0 ps      -187.2 ps      26.5 ps         0.0 ps
   func   FF         166.3 ps         0.0 ps       8.6 ps         0.0 ps
   shift  SS        4761.7 ps         0.0 ps      26.5 ps         0.0 ps
   shift  FF        5321.4 ps         0.0 ps       8.6 ps         0.0 ps

The report lists five failing endpoints, the ``held`` registers of tiles 5, 6 and 7 behind
``lane_valid[46]``, ``[48]`` and ``[56]`` (-8.3 to -14.0 ps), and the total of -187.2 ps counts
more endpoints than it lists. The worst runs from ``lane_valid[48]`` through the port buffer, a
hold buffer of the routing stage (31.3 ps at SS) and a hold pad of the ECO (19.7 ps) to
``u_tile_6/held[5]``. The input budget counts from the mean register arrival, which the flat
session takes over the unit's and the tiles' registers (439.4 ps at SS). In the same session the
unit's own 28,270 registers have a late mean of 424.9 ps and the tiles' registers 442.7 to 449.5
ps, so the reference lies 14.5 ps after the unit's own mean, about as much as the miss. Sign-off
times the unit with the tiles as blocks and counts from the unit's own registers, and its slack
passes on the same layout. The build of 07e1a90 met flat setup with 2.2 ps, so this build lost
about 16 ps on these paths. The ECO pads tile inputs from unit ports only where the unit's own
timing leaves 22 ps of setup, and that margin does not cover the difference of reference. Not fixed
in this release.

The IR target check at 1.25 times the workload power (``make targets``) reads 0.329% and 0.355% for
the tile, 1.263% and 0.998% for the unit, and 1.592% (VDD) and 1.353% (VSS) combined, against 3%.

Continuous integration
----------------------

A CI trial at ad64c89 (a clean clone, ``.ci/run`` with an empty home folder) failed its routed
gate on the unit::

    route: fcu: setup WNS -1.2 ps and signoff/pending has no fcu:slack row

The gate read the ECO stage's session with SS and FF loaded together, where the unit's port paths
read up to 8 ps apart from sign-off's sessions of one corner. The gate now reads ``make
route-timing``, which times each level in ``func`` and ``shift`` at SS and FF, one corner a session
(about 30 seconds). A second trial at 3a8b7f7, the commit of that change, passed all seven steps in
about 40 minutes, with the same routed figures as the build of this record::

    route: fcu_tile: setup WNS 1.7 ps
    route: fcu_tile: hold WNS 9.6 ps
    route: fcu: setup WNS 0.5 ps
    route: fcu: hold WNS 8.7 ps
    ci: 7 passed, 0 failed

A third trial at 653fdeb, after the bench's new tests, passed all seven steps in 49 minutes with
the same routed figures. Its mutation checks (``--only``, three workers) caught every mutant of the
tile but survivor 100 and left the unit's four survivors::

    PASS  mutants      2 of 2 items passed, 2576 s
    PASS  mutants      2 of 2 items passed, 2957 s
    ci: 7 passed, 0 failed

The early sign-off of the placed unit in the same trial ran exceptions, constrained and sdc in
about 26 minutes, against the hours that the routed unit's audits take.

Surviving mutants
-----------------

The tile's mutation check passed (28 of 30 and 19 of 20 caught) with three survivors. Two got
tests after the runs of this record, in the ``same_bank`` run of the bench: ``answer_bound``
(survivor 17, ``rtl/fcu_tile_issue.sv`` line 337, the answer bound of a bank met by a retire that
frees nothing in it) and ``catch_up`` (survivor 20, line 186, the younger issue slot behind a
contended batch). Each was run on the RTL with that mutation made by hand and failed::

    BENCH FAIL answer_bound,catch_up edge 437: answer bound, out_ready rising at cycle 16: output of the twelfth request to bank 4 2 cycles after the eleventh's, expected 1
    BENCH FAIL answer_bound,catch_up edge 1220: catch up: tile 0 took its batch 65 at edge 1080, expected edge 1078

With the tests, the tile's bench (15 runs), coverage and mutants pass through the sign-off
command (``--only lock,design,bench,mutants,coverage``, 2,722 s for mutants). Survivor 20 is now
caught, and survivor 17 still survived there. The runs of the bench took 49 s in all, over the 40 s
that the design file gives, which the check notes without failing. Survivor 100
(``rtl/fcu_tile.sv`` line 148, reset stuck at 0 in the logic of ``tile_idle``) changes
``tile_idle`` only in the first cycle of a reset, when the sequencer that reads it is in reset too
and the register port holds every access, so no test can see it.

Survivor 17 escaped because the comparison of line 337 sits in a loop over the 32 banks. The
mutation check faults the copy of one bank (bit 0 of ``freed`` stuck at 1 in ``freed < 11``, which
differs only when ``freed`` is 10), while the hand-made mutation above faulted every bank.
``answer_bound`` sent its twelve requests to one bank drawn from the run's seed, bank 22 in the
``same_bank,answer_bound,catch_up`` run, and the fault shows only in the bank that holds it. A
hand-made fault in bank 26 failed the old test in a run whose seed drew bank 26, and the same test
passed with the fault in bank 5. The test now loads the four banks of each group in turn, ten
requests each, and then an eleventh and a twelfth to each in two batches, with the retire swept over
the eleventh at cycles 15 to 17. The bench holds the first output, so the retire that meets the
eleventh requests frees nothing in these banks. Made by hand in one bank at a time, the fault failed
the test in each of the 32 banks, at cycle 16, for example::

    BENCH FAIL same_bank,answer_bound,catch_up edge 7702: answer bound, banks 6 14 22 30, out_ready rising at cycle 16: output of Q 2 cycles after P's, expected 1

On the RTL as it stands, P and Q leave at cycles 26 and 27 in every step. The run grew from 8,380 to
8,880 cycles (3.7 s). The tile's and the unit's bench pass through the sign-off command (``--only
lock,design,bench``). The same twelve runs took 40 s in all in the tile's check and 48 s in the
unit's, on a machine shared with other work.

The unit's survivors 3, 19, 27 and 102 change nothing that a simulation of the RTL without delays
can see at the unit's ports, so they have no test:

- Survivor 3 inverts the clock at an entry's clock gate in ``fcu_bank_queue``. The entry then loads
  at the falling edge of its write cycle instead of the next rising edge, with the same data. The
  bank reads only the head of a granted queue, which is not empty, and a queue is written only
  when it is not full, so the entry being written is never the head that a bank reads.
- Survivor 19 inverts the write clock of a bank's SRAM, so the masked write lands half a cycle
  early. Only a read of the same row at the next edge can see it. That read tests its own bit
  alone, which the forward compare sets anyway when the two bits are the same, and the clear's
  zero writes never meet a read.
- Survivor 27 (``rtl/fcu_bank_group.sv`` line 130, the tile compare stuck at 1 in the logic of
  ``u_group_3.response_new``) gives a tile the new flag of an answer to another tile, but without
  the valid bit. The tile pushes a flag only with its valid bit, which the same compare sets at the
  same edge.
- Survivor 102 holds the enable of a tile answer queue's clock gate at 1. With the enable low, both
  next values equal the held ones (no answer, and a retire that takes nothing from that bank), so
  the gate only saves power.

Each of the four was also made by hand in every place that it can take (27 in every bank and tile
of group 3), and all twelve runs of the bench passed with each of them.

The tile's mutation check was then run through the sign-off command on a clean checkout of
653fdeb, the commit of the new ``answer_bound`` (``--only lock,design,bench,mutants``, two
workers). Survivor 17 is caught there, and survivor 100 is the only one left:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 1293 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1939 s
           note: survivor 100 (control): rtl/fcu_tile.sv:148: reset stuck at 0 in 'if (reset) begin', in the logic of tile_idle

The bench's 56 s were measured next to the unit's whole run. The unit's mutation check in its
whole run at bb0d978 ran on the earlier ``answer_bound`` and left survivors 3, 19, 27 and 102, the four
explained above.

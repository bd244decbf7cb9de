Bench: review cases, window repeats and coverage
================================================

The bench gained three runs for cases worked through in review, a picker of repeated IDs that
reaches the window at the depth of the build, and a check of COUNTER_RESET during traffic. The
runs were made with the sign-off command (``--only design,bench,coverage,mutants``) on clean
clones of the repository in ``/var/cache/cero-fcu/bench``. Each run folder below is named there.

New runs
--------

================ ========================================================== =========== ===========
Run              What it sends and checks                                   a889624     e450ffb
================ ========================================================== =========== ===========
``back_to_back`` One, two and three batches on tile 0 in consecutive        fails       fails
                 cycles, each with four new vertices in the four banks of
                 one group, every group, two seeds. Each batch's latency
                 is held to 18 cycles.
``clear_race``   CONTROL.CLEAR with ``reg_req`` in each quarter of the      passes      passes
                 ``clk`` cycle, and batches offered on every tile from
                 each of the first 16 cycles after it. Every vertex of the
                 ended traversal and of the batches is resent and must be
                 new.
``reset_write``  ``rst_n`` swept over six ``reg_clk`` cycles around a       fails       fails
                 PARTITION or HASH_SEED write or a PARTITION read, with
                 ``reg_req`` held up to three cycles after ``reg_ack``.
================ ========================================================== =========== ===========

``smoke`` and ``filter`` now share one run (``+test=smoke,filter``), which keeps the bench at
twelve runs. Every run also checks that ``reg_ack`` does not rise from the third ``reg_clk`` edge
of a core reset until the core is out of it, and that ``lane_ready`` is 0 two cycles after
``reg_ack`` rises for a clear command (one cycle more is allowed for sampling). The registers run
now writes COUNTER_RESET during traffic and bounds each counter afterwards (ACCEPTED_IDS read
3,228 within 2,633 to 3,719 on e450ffb).

back_to_back
^^^^^^^^^^^^

A single batch of four survivors in one group takes 16 cycles. The second of two such batches
takes 19 and the third of three takes 22, in every group and at both seeds::

   BENCH FAIL back_to_back edge 515: back to back: group 0, batch 2 of 2 took 19 cycles, limit 18
   back to back: 96 batches over 18 cycles
   FIGURE back_to_back_latency_cycles 22

No request waits for a bank, since bank 0 gets one request every four cycles, so this is within
the bound as the Cero-FCU interface defines contention. The requests of the later batches wait
for the earlier ones on the tile's group channel, three cycles a batch. The ``latency`` run's
figure (16) does not send such batches. Either the design must overlap the channel or the
interface must count channel sharing as contention.

reset_write
^^^^^^^^^^^

On a889624, where the register port gained the rule of the Cero-FCU interface (section Resets),
every write and read read back as the rule gives (19 acknowledged before the reset, 29 after it,
none wrong). The run fails on the handshake. Where ``reg_ack`` rose at the first or second
``reg_clk`` edge after ``rst_n`` fell and the host kept ``reg_req`` high, ``reg_ack`` fell at the
third or fourth edge, before ``reg_req`` dropped::

   BENCH FAIL reset_write edge 13650: reg_ack fell while reg_req was held after an access to 0x03,
   4 reg_clk edges after rst_n fell

The interface says that a ``reg_ack`` already 1 when the reset arrives stays 1 until the host
drops ``reg_req``, and the four-phase handshake has the unit drop ``reg_ack`` only after that. On
46b2752, before that change, an earlier form of the sweep also saw ``reg_ack`` rise 10 to 17
cycles into the reset, and writes acknowledged after the reset that had not taken effect.

Window repeats
--------------

The picker of recent survivors reached only the first ``WINDOW_DEPTH - 8`` window entries, none
at depth 8, so the streams' repeats were all batch duplicates. A stream offers one batch of a tile
at a time, so the model's window is the one that the batch meets and every entry can be picked.
The bench also checks WINDOW_DEPTH against ``TILE_WINDOW_DEPTH`` of the package.

================================ ================ ================
Figure (culled and workload)     Before (f8c98ad) After (e450ffb)
================================ ================ ================
culled_ids_per_cycle             63.98            63.92
Window duplicates, culled run    0                46,115 of 159,712
Window duplicates, workload run  0                36,454 of 159,936
workload_ids_per_cycle           64               64
bank_busy_pct                    100              100
latency_cycles                   16               16
================================ ================ ================

Coverage and mutants
--------------------

Both checks need every run to pass, so they ran on a copy at e450ffb with ``back_to_back`` and
``reset_write`` left out of the run lists (``so-2``, ``so-3``), before the test_mode resets were
added. The other ten runs and their figures are those above.

=============================== ============= ============= =====================================
Check                           fcu (so-2)    fcu_tile      Not reached
                                              (so-3)
=============================== ============= ============= =====================================
Lines                           99.5%         100%          the sequencer's default state
                                (878 of 882)  (527 of 527)
Branches                        96.9%         98.8%         test_mode arms of the reset selects,
                                (218 of 225)  (85 of 86)    the window's slack limit
Mutants, all                    28 of 30      28 of 30
Mutants, control                19 of 20      17 of 20
=============================== ============= ============= =====================================

No exclusion was needed. The unit's survivors were a write clock of one SRAM inverted (the write
then lands half a cycle early, and the forward compare gives the same answers), the response
clock gate's enable stuck at 1 (it loads registers that nothing reads while their valid is 0), and
the test_mode arm of the register file's reset inverted. The last is now killed by a core reset
and a register-port reset in test_mode at the end of the ``resets`` run (passed on 95bd8b8), which
also reaches the test_mode arms. The first two change no port that the interface defines.

The tile's five survivors each change nothing that the interface defines at the unit's ports, so
no test can kill them from the specification:

- Three clock-gate enables of the batch slots stuck at 1 (a test enable and two flag-gate enables).
  The gated registers then load values that nothing reads while the slot is free.
- The reset of ``tile_idle`` lost. The flag settles from registers that are in reset in the second
  reset cycle, and the minimum reset of 16 cycles ends long after that.
- The reset term of the output register's clock-gate enable lost. ``out_id`` and ``out_offset``
  then keep old values after a reset, while ``out_valid`` is 0, where the interface leaves them
  undefined.

The list of survivors in the unit placement record also named the reset value of the banks' zero enable and ``out_valid`` waiting for
``out_ready``. Neither was drawn in these runs. The first would write zeros during a reset, which the
clear after every reset does anyway. The second is allowed, since the interface does not require
``out_valid`` to rise while ``out_ready`` is 0.

Run time
--------

The twelve runs take 12.3 s of simulation together (``rtl_simulation_s`` in ``so-1``), against
the 40 s of the designs' ``seconds`` entry. The simulator turns the bench into 35.5 MB of C++ in
41 s, against 33.1 MB in 28 s before these changes (both measured on a loaded machine, where the
C++ compile took 3.5 to 10 minutes and cannot be compared).

Not done
--------

The netlist simulations and a whole sign-off run were not made. The behaviours below are not
stated by the Cero-FCU interface and are not tested:

- Which tile gets a vertex that two tiles send in different cycles. The bench takes the winner as
  free and checks only that exactly one tile emits it.
- ``reg_req`` held high through a register-port reset and after its release.
- When, relative to ``reg_ack``, a clear command is performed. The bench checks only the bound
  that follows from the command coming before ``reg_ack``.
- Whether ``out_valid`` may wait for ``out_ready``, and the values of ``out_id`` and
  ``out_offset`` after a core reset, which the interface leaves undefined.

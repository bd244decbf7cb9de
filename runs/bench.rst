Bench: revised request path
===========================

The revised request path replaces the group channels with eight lane channels, a queue for each
tile and bank, per-bank grants and answer queues in the tile. The bench was extended from the
specification and the interface as revised in 3bd5169, before the RTL landed, and then run on the
top of f3002f5 and the tile of 5d0d39e and 689cb12. Every run below was made with the sign-off
command (``--only design,bench,coverage,mutants``) on a clean clone in
``/var/cache/cero-fcu/bench_r2``, at the commit and in the run folder named.

At 1395f19 the bench also sends every case that the protocol model document lists for the
counterexamples of its seeded faults (section Testbench cases). Those runs were made the same way
in ``/var/cache/cero-fcu/bench_r3``, in the run folders ``so-fcu`` and ``so-tile``.

Runs
----

The bench keeps twelve runs. ``back_to_back`` now shares a run with ``latency`` and the new
``one_bank``, so that ``latency_cycles`` is the largest latency over every contention-free batch.

==================================== ==================================================================
Run                                  What it sends and checks
==================================== ==================================================================
``smoke,filter``                     Batches on a few tiles, resent after a clear. Foreign IDs, window
                                     eviction at the build's depth, the window disabled.
``culled``                           The culled stream on every tile, at least 63.5 IDs per cycle.
``latency,back_to_back,one_bank``    Single batches 26 cycles apart, aligned runs and four tiles on
                                     distinct banks. One, two, three and 40 batches back to back on
                                     tile 0, each with four new vertices in banks g, g+8, g+16 and g+24,
                                     every g, at seeds 0 and 0x2B1C5. One tile sending one survivor to
                                     one bank in every cycle for 200 cycles, all new and then new and hit
                                     in turn, and single requests two to six cycles apart. Every batch
                                     is taken in its cycle and offered within 18 cycles.
``workload``                         One new vertex per bank and cycle, counters read during traffic.
``collisions``                       A vertex sent by several tiles at one edge, and by two tiles one to
                                     six cycles apart, where the earlier tile must win. Same-row
                                     sequences, a small pool, window enabled and disabled. The model
                                     cases of two tiles on bank 0.
``clear``                            Clear commands in traffic, with ``out_ready`` low, merged, and with
                                     a new configuration.
``resets``                           Each reset alone and both together in traffic, in each phase of an
                                     access and of a lane transfer, in test mode. ``reg_req`` held or
                                     raised through a register-port reset.
``registers``                        Reset values, field widths, FOREIGN_SEEN, COUNTER_RESET idle and in
                                     traffic with all seven counters bounded.
``backpressure``                     ``out_ready`` held low for up to 60 cycles and toggled each cycle,
                                     then random, on every tile.
``same_bank,answer_bound,catch_up``  The model cases of many survivors in bank 0 at seed 0, among them the
                                     eight local indices of review R18 and 512 requests from every tile,
                                     then a core reset at each cycle of one request's trip. Twelve
                                     requests from tile 0 to each bank behind a held output, with a
                                     retire that frees nothing swept over the eleventh. Batches with
                                     four survivors in one bank between batches that the younger issue
                                     slot sends, taken without a stall.
``clear_race``                       A clear command meeting batches on every tile, 16 offsets. A clear
                                     swept over one batch of tile 0 and one of tile 1.
``reset_write``                      A core reset swept over six ``reg_clk`` cycles around an access. A
                                     core reset swept over requests queued for bank 0.
==================================== ==================================================================

Every run also checks the interface's new output rules in each cycle. An idle lane beside valid
ones reads {PARTITION, 0}, a tile with no valid lane shows its last output on every lane or 0
before its first output after a reset, and every bit of ``out_valid``, ``out_id`` and
``out_offset`` holds while ``out_ready`` is low.

The COUNTER_RESET bounds take the cut as the interface states it. Counts presented from two cycles
after the write are kept. A batch accepted after ``reg_ack`` rose must count, and one accepted
no later than a batch of its tile whose output was offered before ``reg_req`` rose must not.
STALL_CYCLES is bounded by the stall cycles from six cycles before ``reg_req`` to the cycle after
``reg_ack``. Every exact zeroing now reads STATUS until BUSY is 0 first.

Cases from the protocol models
------------------------------

No run sent any of these sequences exactly before 1395f19. ``same_bank`` sent the batch of
``one_bank_batch`` with the window enabled and cleared at once, so that case replaced it, and
``queue_full`` and the eight batches of ``one_bank_batch`` replaced its two larger loads. Every
case runs with seed 0, the window disabled and ``out_ready`` at 1, from a traversal in which its
vertices are new (a clear comes first where an earlier case set them). Cycle 0 is the edge at which
the case's first batch is offered. The bench checks the edge at which each batch is taken, and the
reference model checks every output, its offset and the order, and fails a vertex that is never
emitted when the next clear starts.

================================ =============== ================================================================
Case                             Run             How it is sent
================================ =============== ================================================================
``one_bank_batch``               ``same_bank``   As listed, with ``reg_req`` raised at the first ``reg_clk`` falling
                                                 edge after cycle 40, and the batch again after the clear. Then
                                                 eight batches of eight in rows 8 to 15 of bank 0 in cycles 0 to 7.
``credit_exhaustion``            ``same_bank``   Five batches in rows 16 to 20 of bank 0, then a clear.
``two_banks_one_batch``          ``same_bank``   As listed, after that clear.
``bank_order_in_batch``          ``same_bank``   As listed, after a clear. BITMAP_HITS is read before tile 0's batch
                                                 and after its output and must rise by exactly one.
``queue_full``                   ``same_bank``   Tile t, cycle n: eight survivors in row 32 + 8t + n of bank 0, 512
                                                 in all.
``reset_after_grant``            ``same_bank``   ``rst_n`` first low at cycle k, for k = 0 to 16, then 0x00021 on
                                                 tile 1, which is held valid so that the first open cycle takes it.
                                                 Then the first cycle of the ``queue_full`` load (see below).
``reset_with_answer_in_flight``  ``same_bank``   The same steps as ``reset_after_grant``.
``back_to_back_same_row``        ``collisions``  Both runs, each after a clear.
``back_to_back_same_bit``        ``collisions``  As listed. Tile 1, which took the vertex a cycle earlier, must emit
                                                 it, as the interface gives for requests without bank contention.
``one_bank_two_lanes``           ``collisions``  As listed.
``answer_to_own_tile``           ``collisions``  Both runs, each after a clear.
``clear_with_answers_pending``   ``clear_race``  The batch is offered in one cycle only, and the clear is placed so
                                                 that the lanes close at every cycle from -1 to 16 of the batch
                                                 (18 steps). The batch of each step is the first batch after the
                                                 clear of the step before, and it is sent once more at the end.
``clear_around_accept``          ``clear_race``  The same with tile 1 and 0x00000, the lanes closing at cycles -1
                                                 to 4 (6 steps).
``reset_with_queued_request``    ``reset_write`` As listed, ``rst_n`` first low at cycle 2 + k, for k = 0 to 20.
                                                 Tiles 1 to 7 stop offering once the reset has reached the lanes.
================================ =============== ================================================================

The bench cannot see the cycle in which the core performs a clear command, only the edge at which
``lane_ready`` falls, which the interface puts at most two cycles after the command (and at least
one, since ``lane_ready`` comes from a register). The sweeps
therefore place the lanes' closing rather than the command. In ``so-fcu`` the lanes closed 5
cycles after the first ``clk`` edge that saw ``reg_req``, and the steps met every closing cycle::

   clear_with_answers_pending: the lanes closed 5 cycles after the request edge, at these cycles of
   the batch: 5 16 15 14 13 12 11 10 9 8 7 6 4 3 2 1 0 (not taken) -1 (not taken)

A closing at cycle -1 to 16 covers every command cycle from -2 to 14 whichever the delay. Where the
lanes were closed at cycle 0 the batch was not taken, which the case allows. The clear then met no
batch in flight.

Three parts differ from the listed sequences, to keep the run time under the limit:

- After each step of ``reset_after_grant`` the load is one batch of eight bank-0 survivors on every
  tile (64 requests), the first cycle of ``queue_full``, not all eight cycles. Eight requests a tile
  exceed its six credits while the bank serves each tile once in eight cycles, so every tile
  reaches its last credit for bank 0. The full load runs once, as ``queue_full``. A copy of the
  RTL whose spine queues keep their pointers across a core reset passed this sweep at the ports
  with loads of one, two and eight batches alike (section Checks seen to fail).
- In ``reset_with_queued_request`` the batch before the reset meets bits that the step before set,
  from the second step on, so its answers are hits. The requests, which the seeded fault concerns,
  are the same. The batch after the reset is new, as listed.
- A core reset sets CONTROL back to its reset value, so the window is enabled after each reset in
  both reset cases. No lane changes class, because the clear empties the windows. Between steps of
  ``reset_with_queued_request`` tile 0 takes eight fresh vertices, which push the case's two out of
  its window before the next step.

Four expected results lie inside the unit and are not checked by the bench, which may not reach
inside the design: no spine queue holds more than six entries (``queue_full``), no two request
channels of a tile carry one bank in a cycle (``one_bank_two_lanes``), every credit counter holds
REQUEST_CREDITS after the reset (``reset_after_grant``), and no ``rsp_valid`` reaches a tile before
its request's answer (``reset_with_queued_request``, ``reset_with_answer_in_flight``). They are
checked through the outputs. The RTL's own assertions (``queue_overflow``, ``credit_overflow`` and
``one_request_per_bank``) run in every bench simulation and fail the run, but they belong to the
design.

Changes to the bench
^^^^^^^^^^^^^^^^^^^^

The cases add about 13,000 cycles. To make room, a drain now ends after 20 quiet cycles once no
batch in flight can still give an output (every survivor left in flight is a sure hit), and after
80 otherwise, as before. A wait for one tile ends on the same condition, where it used to wait out
its limit of 400 cycles for a batch whose survivors were all hits. That cost ``collisions`` up to
800 cycles a round in ``raced_in_different_cycles``. A batch can now be offered in one cycle only,
which the clear sweeps need.

Figures
-------

============================= ===================== ===================== =====================
Figure                        87dd148 (so-base-fcu) 006b5fa (so-3-fcu)    1395f19 (so-fcu)
============================= ===================== ===================== =====================
culled_ids_per_cycle          63.92                 63.99                 63.99
latency_cycles                16                    14                    14
back_to_back_latency_cycles   22 (fails)            14                    14
one_bank_latency_cycles       not run               14                    14
workload_ids_per_cycle        64                    64                    64
bank_busy_pct                 100                   100                   100
============================= ===================== ===================== =====================

Every run passes at 1395f19 at both levels (``so-fcu``, ``so-tile``), the model cases included.

The tile-level run (``so-3-tile``) gives the same figures. In ``so-3-fcu`` the culled stream met
46,217 window duplicates and 60,378 batch duplicates among 159,896 IDs. The earlier tile won all
30 vertices raced in different cycles. Outputs waited on ``out_ready`` for 2,493 tile cycles in
``backpressure``. After COUNTER_RESET in traffic the counters read inside their bounds, for example::

   counter 0x0d after COUNTER_RESET in traffic: 1648, bounds 1094 to 1699
   counter 0x0e after COUNTER_RESET in traffic: 195, bounds 172 to 197

On the group channels of 87dd148, built locally with this bench, every run passed except
``latency,back_to_back,one_bank``. There ``back_to_back`` reached 127 cycles at 40 batches and
``one_bank`` 63, as review R14 and R16 expected::

   back to back, group 0, 2 batches: batch 2 of 2, accepted at edge 3698, offered its output at
   edge 3717, 19 cycles, limit 18

Checks seen to fail
-------------------

- The output rule. An uncommitted state of the tile's output stage changed ``out_offset`` while
  ``out_valid`` was 0, and eight runs failed with lines such as ``tile 5 out_id or out_offset
  changed with out_valid 0: offset 4, last output's 2``. The tile of 5d0d39e passes.
- The idle-lane rule. A copy of the RTL with bit 0 of lane 7's local index forced to 1 failed
  both runs it was tried on (``tile 0 out_id[7] 0x00000001 on an idle lane beside valid ones``).
- The held request. A copy of the register port that ignores a request still up at the release
  failed ``resets`` with ``no reg_ack within 12 reg_clk cycles of the release of reg_rst_n`` at
  every delay of the sweep.
- The model cases, on copies of the RTL and the bench built in ``/var/cache/cero-fcu/bench_r3``
  with a run list that holds only the cases. A bank whose forward compare ignores the bit (the
  seeded fault of ``back_to_back_same_row``) failed the ``collisions`` cases with
  ``back_to_back_same_row: tile 0 batch accepted at edge 729 has 1 survivors and no output`` and
  the same for ``one_bank_two_lanes``. Spine queues that keep their pointers across a core reset
  (the fault of ``reset_with_queued_request``) failed its sweep with ``tile 0 output mismatch at
  offset 0, shown: 00802`` and ``reset_with_queued_request, core reset at cycle 4: tile 0 batch
  accepted at edge 1191 has 2 survivors and no output``. In ``same_bank`` that copy failed only
  the RTL's ``credit_overflow`` assertion, twice, and no check of the bench, with a load of one,
  two or eight batches a tile after each reset.
- The sweep of a clear over one batch. A copy of the bench that placed the batch at half the
  planned lead failed with ``clear_with_answers_pending: no step closed the lanes at cycle -1 of
  the batch`` and seven more such lines.
- The winner check of ``back_to_back_same_bit`` and the BITMAP_HITS check of
  ``bank_order_in_batch`` have not been seen to fail.

Coverage and mutants
--------------------

=============================== ==================== ==================== ====================
Check                           fcu (so-3-fcu)       fcu_tile (so-3-tile) 1395f19, both levels
=============================== ==================== ==================== ====================
Lines                           99.6% (1011 of 1015) 100% (614 of 614)    unchanged
Branches                        99.4% (327 of 329)   99.4% (162 of 163)   unchanged
Mutants, all                    27 of 30             28 of 30             unchanged
Mutants, control                19 of 20             19 of 20             unchanged
=============================== ==================== ==================== ====================

Both levels meet every bar. At 1395f19 (``so-fcu``, ``so-tile``) the lines and branches not
reached and the surviving mutants are the same as at 006b5fa, so the model cases reach no line and
kill no mutant that the bench missed before. Not reached are the sequencer's default state and the window's
slack limit, as before. The survivors change nothing that the interface defines at the unit's
ports, so no test written from it can kill them:

- Unit 3 and 19: the clock of one queue entry's gate and the write clock of one SRAM inverted. The
  entry or the row is then written half a cycle early with the same data.
- Unit 27: the tile select of a group's ``rsp_new`` stuck, so every tile sees bank b's new flag.
  The interface gives ``rsp_new[b]`` no meaning while ``rsp_valid[b]`` is 0.
- Unit 102: a tile answer queue's clock-gate enable stuck at 1, which loads registers that nothing
  reads. The command could not prove this on a design of this size.
- Tile 17: the answer bound one place smaller for some counts. The bound is not stated at the
  ports, and 10 or 11 places still cover a one-request-a-cycle stream and a batch of eight.
- Tile 20: the second issue slot not seen as done when both slots finish in one cycle, which costs
  a cycle. The second slot issues only when the first slot has two survivors in one bank, which
  is bank contention, and the culled stream still runs at 63.99 with it.
- Tile 100: the reset of ``tile_idle`` lost, as on the group channels.

Run time
--------

The revised RTL takes about twice the simulation time a cycle of 87dd148, and the first bench for
it took 44.7 s (so-1-fcu). It now runs 74,000 cycles: ``clear_race`` meets each offset in one
quarter of the ``clk`` cycle, ``reset_write`` steps by 1.7 ``clk`` cycles over the same six
``reg_clk`` cycles, and one_bank's hit streams end on a new vertex. The runs took 37.6 s in
``so-3-fcu`` and 39.2 s in ``so-3-tile``, both made at once on a loaded machine, and 31.9 s run
one at a time. The margin against the 40 s limit is small. ``reset_write`` no longer reaches an
access acknowledged during the reset (8 before it, 16 after it).

At 1395f19 the runs take 85,400 cycles against 74,000. The shorter drains and tile waits give
back 1,600 cycles over the eight runs that take no case. The sign-off command's sum of run times varies by several seconds from run to
run on this machine, so the table also gives times from one build run one at a time in
``/var/cache/cero-fcu/bench_r3``.

==================================== =============== ============================
Measure                              46367e1         1395f19
==================================== =============== ============================
Cycles, all twelve runs              74,000          85,400
Sign-off bench, both levels at once  not run         34.9 s (unit), 39.0 s (tile)
Sign-off bench, tile level alone     39.5 s          37.7 s
Own build, one run at a time         29.4 s          34.4 s
==================================== =============== ============================

The cases cost about 17% more time than the bench had, which the own build shows. The sign-off
figures stayed under 40 s in every run, but the margin is two or three seconds at the tile
level. ``same_bank`` (7,042 cycles), ``clear_race`` (9,035) and ``reset_write`` (15,211) grew
most. Every run stays under the bench's watchdog of 25,000 cycles a test.

Not done
--------

- The port checks that review R19 and R23 ask for (one answer and one credit pulse for each
  request, at most six credits a bank, every answer six cycles after its request) need the tile's
  visited port, which lies inside the unit. The sign-off bench may not reach inside the design,
  so they are covered only through the outputs (``one_bank`` with single requests, latency 14).
- The S1 and S2 case of review R22 is not run. The interface counts only the batch's own
  contention, and the fix that would count a stream is not part of the specification yet.
- The culled stream draws its new IDs at random, as review R15 assumes. The interface's throughput
  statement does not say so, and a stream with many survivors of one batch in one bank would not
  reach 63.5 IDs per cycle.
- Gate-level runs and a whole sign-off run were not made, at 006b5fa or at 1395f19.
- Every check at both levels failed at 006b5fa only on the pending rows for ``test=back_to_back``,
  coverage and mutants, which no longer matched anything. Those rows are gone, and at 1395f19
  design, bench, coverage and mutants pass at both levels.
- Four expected results of the model cases lie inside the unit (section Cases from the protocol
  models) and are checked only through the outputs and the RTL's own assertions.

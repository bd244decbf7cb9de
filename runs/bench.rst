Bench: revised request path
===========================

The revised request path replaces the group channels with eight lane channels, a queue for each
tile and bank, per-bank grants and answer queues in the tile. The bench was extended from the
specification and the interface as revised in 3bd5169, before the RTL landed, and then run on the
top of f3002f5 and the tile of 5d0d39e and 689cb12. Every run below was made with the sign-off
command (``--only design,bench,coverage,mutants``) on a clean clone in
``/var/cache/cero-fcu/bench_r2``, at the commit and in the run folder named.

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
                                     sequences, a small pool, window enabled and disabled.
``clear``                            Clear commands in traffic, with ``out_ready`` low, merged, and with
                                     a new configuration.
``resets``                           Each reset alone and both together in traffic, in each phase of an
                                     access and of a lane transfer, in test mode. ``reg_req`` held or
                                     raised through a register-port reset.
``registers``                        Reset values, field widths, FOREIGN_SEEN, COUNTER_RESET idle and in
                                     traffic with all seven counters bounded.
``backpressure``                     ``out_ready`` held low for up to 60 cycles and toggled each cycle,
                                     then random, on every tile.
``same_bank``                        The eight local indices of review R18 in bank 0 at seed 0, then a
                                     clear. Eight tiles with eight survivors each in one bank, and four
                                     such batches back to back on tile 0, each followed by a clear.
``clear_race``                       A clear command meeting batches on every tile, 16 offsets.
``reset_write``                      A core reset swept over six ``reg_clk`` cycles around an access.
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

Figures
-------

============================= ===================== =====================
Figure                        87dd148 (so-base-fcu) 006b5fa (so-3-fcu)
============================= ===================== =====================
culled_ids_per_cycle          63.92                 63.99
latency_cycles                16                    14
back_to_back_latency_cycles   22 (fails)            14
one_bank_latency_cycles       not run               14
workload_ids_per_cycle        64                    64
bank_busy_pct                 100                   100
============================= ===================== =====================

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

Coverage and mutants
--------------------

=============================== ==================== ====================
Check                           fcu (so-3-fcu)       fcu_tile (so-3-tile)
=============================== ==================== ====================
Lines                           99.6% (1011 of 1015) 100% (614 of 614)
Branches                        99.4% (327 of 329)   99.4% (162 of 163)
Mutants, all                    27 of 30             28 of 30
Mutants, control                19 of 20             19 of 20
=============================== ==================== ====================

Both levels meet every bar. Not reached are the sequencer's default state and the window's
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
- Gate-level runs and a whole sign-off run were not made.
- Every check at both levels fails only on the pending rows for ``test=back_to_back``, coverage
  and mutants, which no longer match anything.

Protocol model
==============

The visited bitmap is a read-modify-write memory shared by eight tiles. In the revised request
path each tile sends a survivor on the request channel of its lane to any of the 32 banks, the
spine holds one queue per tile and bank with one credit per entry, each bank grants round-robin
among the tiles, and each bank answers a tile in the order the tile sent to it. The tile keeps one
in-order answer queue per bank and retires its oldest batch once every survivor's answer is in.
Two Murphi models check this path before its RTL is written. The message model holds the
requests, credits, answers and clears as messages in any order. The pipeline model holds one bank
and two tiles cycle by cycle, with every register from the tile's request register to the tile's
answer queue. Both are at the smallest size at which requests collide.

You run both with ``make model`` (outside CI). It needs the rumur package. Each model is
translated by rumur, compiled with ``cc -O2 -mcx16`` and run on four threads with a limit of five
minutes. The target fails unless each model ends with no error and with the state count listed in
``protocol/model.mk``, and unless each seeded fault in ``protocol/faults`` ends in an error that
its ``# expect:`` line matches. Seeded faults run on one thread, so that their traces are the
same from run to run. Results and error traces go to ``build/protocol``, or to the folder that you
pass as ``MODEL_BUILD``.

Message model
-------------

``protocol/visited_messages.m`` holds two tiles and two banks. Three vertices are enough for
every collision: vertices 0 and 1 lie in two rows of bank 0, and vertex 2 in bank 1. Tile 0 holds
two batch slots and tile 1 holds one, because with two slots on both tiles the check had not
finished after 20 million states and more than six minutes.

============================ ===========================================================
Part                         Held as
============================ ===========================================================
Tile                         Batches of two lanes, one or two survivors, in a slot ring
Issue                        Any survivor whose bank has a credit and a free place in the
                             answer bound, with no older unsent survivor for its bank
Credits                      Two per tile and bank
Spine queues                 Two entries per tile and bank, in order
Grant                        Any non-empty queue, then an atomic test-and-set
Answer queues                Three entries per tile and bank, also the answer bound
Retire                       Oldest batch once each survivor's answer is in, in slot order
Sequencer                    Lanes open, stopping, zeroing one row per step
Core reset                   Empties every tile, queue and answer queue and starts a clear
============================ ===========================================================

The credit count equals the queue depth, as in the unit, but both are two and not six. The answer
bound (three) is larger than the credit count and at least the survivors of one batch (two), as
in the unit's twelve against six and eight. A request is written into its queue when it is sent,
because the link has a fixed delay and cannot reorder the requests of one tile to one bank.

A message that a state does not expect is an error: a request written to a full queue, a credit
returned to a full counter, an answer for a survivor that is not waiting for one, an answer
written to a full answer queue, and an answer read at retire that belongs to another survivor.
Each request and answer carries its slot and lane for these checks only. The model also checks
the following.

================ ================================================================================
Property         Check
================ ================================================================================
Ownership        Each survivor is answered once, by its own tile's queue. No vertex is emitted
                 twice between two clears, and at the start of zeroing the emitted vertices are
                 exactly the set bits.
Data             In every state each bit is set exactly when some request for its vertex was
                 answered new in this traversal (rows still to be zeroed excepted).
Order            When a bank answers a survivor, every older survivor of that tile for that bank
                 has been answered. Retire reads each survivor's answer at its index among the
                 slot's earlier survivors of the same bank.
Credits          Credits held and queue entries add up to the credit count for each tile and bank.
Bound            The bound counter of each tile and bank equals its sent and unretired requests.
Deadlock         Every reachable state has a successor that differs from it.
================ ================================================================================

Pipeline model
--------------

``protocol/bank_pipeline.m`` holds one bank of two rows of two bits and two tiles, clocked one
edge per step. Vertex 0 and 1 share row 0, and vertex 2 is in row 1. At each edge tile 0 may take
a batch of one or two survivors in any order, and tile 1 may take vertex 0 alone. A clear command
or a core reset may come between any two edges. Tile 0 holds two slots and tile 1 one. Credits
and the queue depth are two, and the answer bound is three.

The table gives the edge at which each register takes a request that the issue logic loads into
the request register at edge E, with no other request for the bank.

======== ======================================================================================
Edge     Register
======== ======================================================================================
E        Request register of the lane's channel. The credit and a place in the bound are taken.
E+1      Spine entry (link) register
E+2      Spine queue of the tile, written from the one channel whose bank matches
E+3      Grant: bank register, queue pop, spine credit register, round-robin priority to the
         other tile
E+4      SRAM read and the registered forward compare. The tile's credit entry register.
E+5      Response register and the masked write of the bit. The tile's credit counter.
E+6      Group output register. A request on the returned credit can load the request register.
E+7      The tile's answer entry register
E+8      Answer queue
E+9      Retire: the slot frees, the answer queue pops, the bound frees.
E+10     A request on the freed place in the bound can load the request register.
======== ======================================================================================

The credit loop is therefore six cycles, so six credits let one tile send one request a cycle to
one bank. The loop through the answer bound is ten cycles at these stages. The unit's answer
queues of twelve (`ANSWER_DEPTH`) cover it, and they also hold the eight survivors of one batch,
so the model's argument for the bound holds at that depth. Every stage that the RTL adds to the
response path or to retire lengthens that loop by one cycle, and twelve covers the two stages
that the specification still allows.

The model checks that every response's new flag equals "bit clear before this request" in grant
order, that the SRAM holds exactly the granted bits apart from those still in the pipeline, that
the set write and a zero write never share the write port, and that no grant is made while the
rows are zeroed. It checks ownership, order, credits, the bound and deadlock as the message model
does, and also that the answer reaches the tile that sent the request, that one tile's channels
never write one queue twice in a cycle, and that no request leaves without a credit.

Decisions
---------

The models fix these points of the design. The specification and the unit interface must state
each of them.

- The issue logic reads the credit counter and the bound counter as registers. A credit that
  arrives at the tile's entry register, and a place that retire frees, are used from the next
  cycle on. This gives the six-cycle credit loop and the ten-cycle bound loop above.
- Within a slot, a survivor waits while a lower unsent lane of the slot has its bank, whatever the
  reason that lane waits. Across slots, a survivor never goes ahead of an older unsent survivor
  for its bank. One bank therefore receives at most one request per tile and cycle, and its
  answers come back in (slot, lane) order.
- A survivor's index in its bank's answer queue is its count of earlier survivors of the same slot
  and the same bank. Counting the slot's earlier survivors of every bank hangs the tile.
- The answer bound must be at least the survivors of one batch. With a bound below that, a batch
  whose survivors all lie in one bank hangs the tile and every later clear.
- The spine queue is popped by a grant and written from the link at the same edge. The answer
  queue is popped by retire and written from the tile's entry register at the same edge, and
  retire sees only answers written before that edge. Neither queue can then overflow, because
  credits count the request register, the link register and the queue, and the bound counts
  every unretired request.
- The response carries its tile from the grant to the group output register, and the answer is
  routed by that field, never by the round-robin priority, which has moved by then.
- A core reset must also empty the spine credit registers, the tile's credit entry registers, the
  response and group output registers and the tile's answer entry registers. A credit pulse kept
  across the reset gives the tile one credit more than its queue holds. A response kept across it
  reaches a tile that sent nothing.
- The drain before a clear waits until every tile is idle and its lanes are closed, with the batch
  in the lane register counted. A tile is idle only after every answer of its batches is in, so
  idle tiles imply empty queues, link registers and bank pipelines. The spine check is kept, but
  no reachable state depends on it (both models explore the same states without it).

Results
-------

The figures come from ``make -j3 model`` on the model files of commit c4d2fc5, with four threads
for each model on a shared machine.

================ ============ =========== ========== ======================
Model            States       Rules fired Check time Compile time (-O2)
================ ============ =========== ========== ======================
visited_messages 3,450,676    15,473,105  71 s       about 45 s
bank_pipeline    2,808,303    5,645,953   50 s       about 3 minutes
================ ============ =========== ========== ======================

``make -j3 model`` took 12.5 minutes in all, most of it compiling the fifteen faulty variants.
Every fault's error was found within 12 s and 194,000 states on one thread.

Neither model found an error in the planned design. Every counterexample below comes from a fault
seeded into a model, and each is a case for the unit's testbench. Traces are in
``build/protocol/faults``.

============================================== =================================================== ==============================
Seeded fault                                   Counterexample                                      Testbench case
============================================== =================================================== ==============================
Answer bound of one (messages)                 Tile 0 takes vertices 0 and 1 (both bank 0). Lane   ``one_bank_batch``
                                               0 is sent and answered. Lane 1 waits for a place
                                               that only its own batch's retire frees, and the
                                               next clear never completes.
Answer bound of one (pipeline)                 Tile 0 takes vertices 0 and 1 at edge 1. Lane 0 is  ``one_bank_batch``
                                               sent at edge 3, granted at edge 6 and in the answer
                                               queue at edge 11. Lane 1 is never sent.
Answer index counts every bank                 Tile 0 takes vertex 0 (bank 0) and vertex 2 (bank   ``two_banks_one_batch``
                                               1). Both are answered, but lane 1 looks for a
                                               second answer of bank 1 and the tile hangs.
Credit not returned                            Tile 0 sends vertex 0 and it is granted. Credits    ``credit_exhaustion``
                                               and queue entries no longer add up to two.
Three credits for a queue of two               Tile 0 takes vertices 0 and 1 twice and sends       ``queue_full``
                                               three requests to bank 0 before any grant. The
                                               third is written to a full queue.
Issue overtakes a lower lane of one bank       Tile 0 takes vertices 0 and 1 and sends lane 1      ``bank_order_in_batch``
                                               first. Bank 0 answers it ahead of lane 0.
Core reset keeps the spine queues              Tile 0 sends vertex 0, and a core reset refills     ``reset_with_queued_request``
                                               its credits while the request stays queued.
Zeroing starts with batches in flight          Tile 0's lane 0 is answered new, a clear starts     ``clear_with_answers_pending``
                                               zeroing while lane 1 waits, and vertex 0 is set but
                                               not emitted.
Forward compares the row only                  Tile 1 takes vertex 0 at edge 1 and tile 0 takes    ``back_to_back_same_row``
                                               vertex 1 at edge 2. They are granted at edges 6 and
                                               7, and vertex 1 answers hit although its bit was
                                               clear.
No forward compare                             Tile 1 takes vertex 0 at edge 1 and tile 0 takes    ``back_to_back_same_bit``
                                               vertex 0 at edge 2. Both answer new.
Idle ignores the lane register                 A clear is commanded, tile 1 takes vertex 0 at the  ``clear_around_accept``
                                               next edge while its lanes are still open, zeroing
                                               starts at edge 2, and the batch retires after the
                                               zeroing.
One bank on two channels                       Tile 0 takes vertex 0 at edge 1 and vertices 0 and  ``one_bank_two_lanes``
                                               1 at edge 2. At edge 4 both lanes of the second
                                               batch are sent to bank 0 with one credit left.
Core reset keeps the spine credit register     Tile 1's vertex 0 is granted at edge 6 and a core   ``reset_after_grant``
                                               reset follows. The pulse in flight gives tile 1 a
                                               third credit.
Core reset keeps the group output register     Tile 1's vertex 0 is answered into the group        ``reset_with_answer_in_flight``
                                               output register at edge 9 and a core reset follows.
                                               At edge 10 the answer reaches tile 1, which sent
                                               nothing.
Answer routed by the round-robin priority      Tile 1 alone sends vertex 0. The grant at edge 6    ``answer_to_own_tile``
                                               moves the priority to tile 0, and the answer goes
                                               to tile 0.
============================================== =================================================== ==============================

Testbench cases
---------------

Every case runs after the clear that follows power-up, with HASH_SEED 0, the window disabled,
`out_ready` held at 1 and each ID written as {PARTITION, local}. Cycle 0 is the edge at which the
first batch of the case is accepted. Where a case sweeps a reset or a clear over several cycles,
each offset is one run. The local indices and their (bank, row, bit) at seed 0 are these.

=========== ================ =============================================================
Local index (bank, row, bit) Model vertex
=========== ================ =============================================================
0x00000     (0, 0, 0)        Vertex 0 of both models
0x00021     (0, 0, 1)        Vertex 1 of the pipeline model
0x00802     (0, 1, 0)        Vertex 1 of the message model, vertex 2 of the pipeline model
0x00001     (1, 0, 0)        Vertex 2 of the message model
0x00803     (1, 1, 0)        A second survivor in bank 1
=========== ================ =============================================================

================================ ==========================================================================================
Case                             Stimulus and expected outcome
================================ ==========================================================================================
``one_bank_batch``               Cycle 0: tile 0 takes lanes 0 to 7 = 0x00000, 0x00420, 0x00840, 0x00C60, 0x01080, 0x014A0,
                                 0x018C0, 0x01CE0 (all bank 0). Cycle 40: CONTROL.CLEAR is written. Tile 0 emits the
                                 eight on output lanes 0 to 7 at offset 0, STATUS.CLEARING falls, and the same batch
                                 sent after the clear is emitted again. A second run sends such a batch (other rows) from
                                 tile 0 in each of cycles 0 to 7. All 64 are emitted in acceptance order.
``two_banks_one_batch``          Cycle 0: tile 0 takes lanes 0 to 3 = 0x00000, 0x00001, 0x00802, 0x00803 (banks 0, 1, 0,
                                 1). Tile 0 emits all four in lane order.
``credit_exhaustion``            Cycles 0 to 4: tile 0 takes a batch of eight distinct survivors in bank 0 in every
                                 cycle. All 40 are emitted in acceptance order. A clear written afterwards completes.
``queue_full``                   Cycles 0 to 7: every tile takes, in every cycle, a batch of eight survivors in bank 0,
                                 all 512 distinct. Bank 0 serves one a cycle, so every tile's queue for bank 0 fills to
                                 six and the tiles stop on credits. Each vertex is emitted once by its own tile, in
                                 acceptance order, and no queue holds more than six entries.
``bank_order_in_batch``          Cycle 0: tile 1 takes 0x00802 alone. After tile 1 has emitted it, tile 0 takes lane 0 =
                                 0x00000 and lane 1 = 0x00802. Tile 0's output holds 0x00000 alone. Tile 0's hit count
                                 rises by one.
``reset_with_queued_request``    Cycles 0 to 7: tiles 1 to 7 take batches of eight survivors in bank 0 in every cycle.
                                 Cycle 2: tile 0 takes lanes 0 and 1 = 0x00000, 0x00802. A core reset of the minimum
                                 length starts at cycle 2 + k, for k = 0 to 20. After the reset's clear, tile 0 takes
                                 the same batch in the first cycle its `lane_ready` is 1. Its first output holds both,
                                 at offset 0, and no `rsp_valid` reaches tile 0 before that request's answers.
``clear_with_answers_pending``   Cycle 0: tile 0 takes lanes 0 and 1 = 0x00000, 0x00802. CONTROL.CLEAR is written so
                                 that the command lands at cycle k, for k = -2 to 14. The batch's output (both new)
                                 leaves before STATUS.CLEARING falls, and both answer new in the first batch after the
                                 clear.
``back_to_back_same_row``        Cycle 0: tile 1 takes 0x00000. Cycle 1: tile 0 takes 0x00021. Both are emitted. A second
                                 run sends 0x00802 from tile 0, which is also emitted.
``back_to_back_same_bit``        Cycle 0: tile 1 takes 0x00000. Cycle 1: tile 0 takes 0x00000. Exactly one tile emits it
                                 and the other counts a bitmap hit.
``clear_around_accept``          CONTROL.CLEAR is written so that the command lands at cycle k, for k = -2 to 2, and
                                 tile 1 takes 0x00000 at cycle 0 if its `lane_ready` is 1. An accepted batch is emitted
                                 before STATUS.CLEARING falls, and 0x00000 answers new in the first batch after the clear.
``one_bank_two_lanes``           Cycle 0: tile 0 takes 0x00000. Cycle 1: tile 0 takes lanes 0 and 1 = 0x00000, 0x00021.
                                 The outputs are 0x00000, then 0x00021 alone. At the ports of `fcu_tile`, no two valid
                                 request channels of one tile carry one bank in the same cycle.
``reset_after_grant``            Cycle 0: tile 1 takes 0x00000. A core reset of the minimum length starts at cycle k, for
                                 k = 0 to 16. After the reset's clear, every credit counter holds REQUEST_CREDITS, and the
                                 ``queue_full`` load then passes as above.
``reset_with_answer_in_flight``  Cycle 0: tile 1 takes 0x00000. A core reset of the minimum length starts at cycle k, for
                                 k = 0 to 16. After the reset's clear, tile 1 takes 0x00021 in the first cycle its
                                 `lane_ready` is 1. Its first output is 0x00021 at offset 0, and no `rsp_valid` reaches
                                 any tile between the reset and that request's answer.
``answer_to_own_tile``           Cycle 0: tile 1 takes 0x00000. Tile 1 emits it and no `rsp_valid` reaches tile 0. A
                                 second run adds tile 0 taking 0x00021 at cycle 1 and tile 1 taking 0x00802 at cycle 2.
                                 Each tile emits only its own vertices.
================================ ==========================================================================================

What the models leave out
-------------------------

The message model has two banks, not 32, two lanes a batch, not eight, and two tiles of which
the second holds one slot. Its issue rule lets any survivor go that has no older unsent survivor
for its bank, which covers the rule of the two oldest slots without checking that rule itself.
Grants are any choice of a non-empty queue, which covers round-robin but does not check that it is
fair. A credit returns at the grant, and an answer reaches the answer queue at the grant, which
stands for the fixed latency. The lane register between the lanes and the slot is left out, and
the clear closes every tile's lanes at once.

The pipeline model has one bank, so the one-hot bank select, the answers of several banks in one
cycle and the second slot's issue are not exercised in it. Tile 1 sends vertex 0 alone into one
slot, which keeps the state count in reach (with two lanes on tile 1 the model took 24.9 million
states and ten minutes). Its credits (two) are below the loop of six, so the
model checks that credits never overflow but not that one tile reaches one request a cycle. The
round-robin grant covers two tiles, so a queue waits at most one cycle for its bank. With two rows
the zeroing takes two cycles. The sequencer reads the idle flags of the same cycle, without the
delays of the `lane_stop` and `tile_idle` links. The output register and `out_ready` are left
out, and every survivor is retired at once.

The pipeline model pops the spine queue at the grant edge and copies the head into the grant
register. The unit registers only the grant, reads the head through the crossbar in the next
cycle and pops it at the end of that cycle, and it keeps a queue out of the next grant when that
entry is its last (review R19). The model does not check that rule. The bench covers it, with the
RTL's own checks of queue underflow and credit overflow.

Neither model holds the filter (partition, batch and window duplicates), the hash, the counters,
the compaction or the append offset. A core reset is taken at one edge for every register, and
only from normal operation, because a reset keeps nothing but the bitmap and so reaches the same
states from any phase. Scan and clock gating are in neither model.

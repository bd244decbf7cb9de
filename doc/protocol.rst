Protocol model
==============

The visited bitmap is a read-modify-write memory shared by eight tiles, so its ordering is checked
by two Murphi models before the spine's RTL is written. The message model holds the requests,
credits, queues, joint grant, test-and-set, responses and the clear of two tiles and one bank
group. The pipeline model holds one bank cycle by cycle, with its SRAM, registers and the
sequencer's zero writes. Each model is at the smallest size at which requests collide.

You run both with ``make model`` (outside CI). It needs the rumur package. Each model is
translated by rumur, compiled with ``cc -O2 -mcx16`` and run on two threads with a limit of five
minutes. The target fails unless each model ends with no error and with the state count listed
below, and unless each seeded fault in ``protocol/faults`` ends in its expected error. Results and
error traces are written to ``build/protocol``.

Message model
-------------

``protocol/visited_messages.m`` holds two tiles and one bank group of two banks. Three vertices
are enough for every collision: vertices 0 and 1 lie in two rows of bank 0, and vertex 2 in
bank 1.

============================ ===========================================================
Part                         Held as
============================ ===========================================================
Tile                         Two batch slots of one lane, in a ring, oldest first
Lane pipeline                One batch between the lane register and its slot write
Credits                      Two per tile and bank
Group channel                One request in flight from each tile
Spine queues                 Two entries per tile and bank, in order
Joint grant                  Either bank or both, never both to one tile
Bank                         Test-and-set of one bit per row, atomic at the grant
Response                     One register per tile, taken before the next grant
Sequencer                    Lanes open, stopping, zeroing one row per step
============================ ===========================================================

A message that a state does not expect is an error: a batch that finds every slot full, a request
written to a full queue, a returned credit beyond two, a response for a lane that is not waiting
for one, and a second response on a group channel in one cycle. The model also checks the
following.

================ ================================================================================
Property         Check
================ ================================================================================
Ownership        No vertex is emitted twice between two clears, and at the start of zeroing the
                 emitted vertices are exactly the set bits.
Data             In every state each bit is set exactly when some request for its vertex was
                 answered new in this traversal (rows still to be zeroed excepted).
Order            When the bank tests a request, every older survivor of that tile for that bank
                 has been tested, so the earlier batch of a vertex gets new.
Clear            No test happens while the rows are zeroed, no batch is accepted then, and no batch
                 accepted before the zeroing is emitted after it.
Credits          Credits held, queue entries and a request on the channel add up to two per tile
                 and bank.
Deadlock         Every reachable state has a successor that differs from it.
================ ================================================================================

After a clear command every rule except the clear itself moves a batch, a request or a response
forward, so every run ends either in a reopened, idle unit or in a state without successors. The
deadlock check therefore also shows that every issued request is answered and that every clear
completes.

Pipeline model
--------------

``protocol/bank_pipeline.m`` holds one bank of two rows of two bits, clocked one edge per step.
At each edge the arbiter may grant any row and bit or nothing, and a clear may be commanded.

==================== =========================================================================
Register             Contents
==================== =========================================================================
Request register     Granted row and bit
SRAM                 Two words, read at the edge after the grant, written under a bit mask
Read word            Word returned at the read edge, the stored word even if that edge writes
                     the row
Bit select stage     Row, bit and the registered forward match
Sequencer            Running, draining (no grants), zeroing one row per edge
==================== =========================================================================

The model checks that every response's new flag equals "bit clear before this request", counting
every earlier grant, that the SRAM holds exactly the granted bits apart from those whose write is
still in the pipeline, that the set write and a zero write never share the write port, and that
every clear completes.

Decisions
---------

The models fix these points of the design. The specification and the unit interface agree with
each of them.

- The bank needs one stage of forwarding. The row and bit of the request register are compared
  with those of the bit select stage at the read edge, and the registered match is ORed into the
  selected bit. A request two edges behind reads the written word from the SRAM.
- The set write is issued for every request, hit or new, under a one-bit mask. Its enable does not
  depend on the read, and a stale read word never clears a bit.
- A tile may issue a younger survivor ahead of an older one only when their banks differ. Taking
  the oldest survivor that has a credit, or waiting on the oldest, both keep the order that the
  outcome needs, since each spine queue holds one tile and one bank in order.
- Responses on a group channel arrive in grant order, which is not issue order across banks. The
  tile takes each by its tag.
- The sequencer starts zeroing only after `lane_ready` is low on every tile and each tile's
  accepted and retired batch counts are equal. A tile is idle only after every response of its
  batches has arrived, and each credit leaves its queue before its response, so idle tiles also
  imply empty queues and bank pipelines. The spine check in the drain rule is kept, but no
  reachable state depends on it (the model explores the same 3,476,172 states without it).
- A request cannot meet a clear. Grants stop before the drain, and the zero writes start only when
  the request register and the bit select stage are both empty. The first grant after a clear may
  load the request register no earlier than the edge of the last zero write. In the unit the lanes
  reopen after the zeroing, so the first request reaches a bank at least five cycles later.

Results
-------

================ ============ =========== ========== ===============================
Model            States       Rules fired Check time Compile time (-O2)
================ ============ =========== ========== ===============================
visited_messages 3,476,172    15,280,662  82 s       about 65 s
bank_pipeline    1,780        9,700       below 1 s  about 4 s
================ ============ =========== ========== ===============================

Times are from two threads on a shared machine. ``make model`` takes about eight minutes in all,
most of it compiling the seven variants of the message model, and ``make -j2 model`` runs two at
once.

Neither model found an error in the planned design. Each counterexample below comes from a fault
seeded into a model, one for each decision, and each is a case for the unit's testbench. The
traces in ``build/protocol/faults`` can differ from run to run in the order of independent steps,
because two threads search at once.

=========================================== ================================================ =============================
Seeded fault                                Counterexample                                   Testbench case
=========================================== ================================================ =============================
Drain ignores the batch between lane        Tile 1 accepts vertex 0, the clear is commanded, ``clear_around_accept``
register and slot                           both tiles close their lanes, zeroing starts,
                                            and the batch then reaches its slot and is
                                            tested during the zero writes.
Drain does not wait for `lane_ready` to     A tile accepts a batch while the rows are        ``clear_around_accept``
fall                                        zeroed.
One tile granted by both banks of a group   Tile 0 has requests for both banks and gets two  ``group_two_banks_one_tile``
                                            responses on its channel in one cycle.
Issue overtakes an older survivor of the    The later batch of a vertex reaches the bank     ``same_tile_same_vertex``
same bank                                   first and gets new.
Credit not returned                         Credits, queue and channel no longer add up to   ``credit_exhaustion``
                                            two.
Credit not returned, count unchecked        The tile waits for a credit forever and the      ``credit_exhaustion``
                                            clear never completes.
No forward compare                          Two grants of one bit on consecutive cycles      ``back_to_back_same_bit``
                                            both answer new.
Forward compares the row only               Bit 0, then bit 1 of one row on consecutive      ``back_to_back_same_row``
                                            cycles. The second answers hit although its bit
                                            was clear.
Zero writes start with the bit select       The last set write and the first zero write      ``clear_after_last_request``
stage full                                  meet on the write port.
Grants resume during the zero writes        A request granted while row 0 is zeroed reads    ``first_request_after_clear``
                                            row 1 at the edge that zeroes it and answers
                                            hit for a cleared bit.
=========================================== ================================================ =============================

The testbench cases are these.

============================== ==================================================================
Case                           Stimulus and expected outcome
============================== ==================================================================
``clear_around_accept``        Write CONTROL.CLEAR so that the command lands in each cycle from two
                               before to two after a batch is accepted, with the batch's vertex in
                               row 0. The batch is emitted before STATUS.CLEARING falls, and the
                               vertex answers new again in the first batch after the clear.
``group_two_banks_one_tile``   Tile 0 sends survivors for two banks of one group while tile 1 sends
                               survivors for the same two banks. Every survivor is answered once.
``same_tile_same_vertex``      With the window disabled, one tile sends a vertex in two
                               consecutive batches, with other requests for its bank between. The
                               earlier batch emits it, the later one counts a bitmap hit.
``credit_exhaustion``          One tile sends five survivors for one bank in consecutive batches,
                               which needs more than two credits. All are answered, and a clear
                               afterwards completes.
``back_to_back_same_bit``      Two tiles send the same vertex so that its bank grants it on
                               consecutive cycles. Exactly one emits it.
``back_to_back_same_row``      Grants on consecutive cycles to one row of one bank, one bit, then
                               another bit, then the first again. The first two answer new, the
                               third answers hit.
``clear_after_last_request``   A clear commanded in the cycle of the last grant, and in each of
                               the next three cycles. Every bit reads clear afterwards.
``first_request_after_clear``  A vertex set before a clear is sent in the first batch accepted
                               after the lanes reopen. It answers new.
============================== ==================================================================

What the models leave out
-------------------------

The message model has one lane per slot. Two lanes per slot ran past five minutes with more than
ten million states, so survivors of one batch for different banks are only covered as survivors of
two batches. The model holds one bank group of two banks, not four, and two tiles, not eight.
Grants are any choice that obeys the joint grant, which covers the round-robin arbiter but does
not check that it is fair. A credit returns at the grant, without its delay, and a response is
taken before the next grant, which stands for the fixed latency. Neither delay adds an outcome,
because a tile that holds a credit may always wait. The filter (partition, batch and window
duplicates), the hash, the counters, the compaction and the append offset are not modelled, and
the window is taken to have lost every vertex. An empty slot ring restarts at slot 0.

The pipeline model holds one bank and two rows of two bits. It takes the SRAM's collision
behaviour from the specification (a read at the edge of a write to the same row returns the old
word) and relies on no other. Resets, scan and clock gating are in neither model.

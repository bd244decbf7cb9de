Design review
=============

The architecture was reviewed against the requirements before design work began. Each finding
below was shown with a worked case, and the fix is part of the Cero-FCU specification. The last
column names the bench run or flow stage that covers it. After the first full pass the request and
response path was revised (lane channels that reach every bank, queues per tile and bank, a grant
per bank and answer queues in the tile), and the revision was reviewed the same way against the
requirements and the specification before its RTL was written. R15 to R18 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - New IDs with local indices 0x100 to 0x107 reach eight banks but, with the group taken from
       bank bits 4 to 2, only two group channels. The fourth request of a group leaves three
       cycles late, and with the stages then allowed the latency reached 19 cycles.
     - Serious
     - The group is bank bits 2 to 0, which spreads an aligned run over all eight channels. The
       latency table counts three cycles for four survivors in one group (16 in all), and at most
       two stages may be added.
     - Bench run `latency` (four survivors in one group, aligned runs), limit of 18 cycles.
   * - R2
     - Three tiles hold bank 0 at the head of their queue for group 0. Bank 0 grants one of them
       while banks 1 to 3 idle with work queued behind. With one queue per tile and group the
       banks saturate near 76%, and the culled stream runs at about 89% of full rate.
     - Serious
     - A two-entry queue per tile and bank, two credits per tile and bank, and a joint grant per
       group in which no tile gets two grants in one cycle.
     - Bench runs `culled` (at least 63.5 IDs per cycle) and `workload` (bank busy figure).
   * - R3
     - The workload offered 64 distinct random IDs per cycle, of which the banks accept fewer than
       30. The lanes stalled in most cycles, and the filter and slot logic ran far below the
       activity that IR drop is judged at.
     - Serious
     - The workload places 32 new IDs per cycle, one per bank, and fills the other 32 lanes with
       repeats, so the lanes run at full rate and all banks are busy.
     - Bench run `workload` (IDs per cycle and bank busy figures beside the power figure).
   * - R4
     - About 7,500 scan flops (2,730 um2) took 69% of the cell area that a 150 by 40 um tile holds
       at 66%, which left less than a NAND2 for each other cell. The queues needed about twice
       the area left between the SRAM rows.
     - Serious
     - Tile and spine enlarged, with 20 um channels that hold the queues of each pair of groups.
       The specification derives about 8,300 flops and a tile of 172.8 by 43.2 um, to be redone
       from synthesis.
     - Synthesis of both levels (cell count and area), floorplan utilization check of the tile.
   * - R5
     - The SRAMs put 64 mW into the spine, about 3.4 W/mm2. Scaled from ASAP7 grids at a 50 um
       bump pitch, the drop in the spine was 2.8% to 5.8% against the 2.0% of the unit, with M8
       straps covering 4% of the layer.
     - Serious
     - M8 and M9 filled to about half of each layer with straps of both rails, bumps modelled as
       points over their pads, and the drop in the spine estimated before the grid is fixed, with
       the SRAM rows spread if it does not fit.
     - Power grid stage estimate, IR run on the placed unit with the bump sources, sign-off IR.
   * - R6
     - The M7 track count over the innermost tile took the grid as free and the demand as 840
       signals. A usual grid takes about 17% of M7, and the demand is about 1,000 signals or
       more.
     - Minor
     - Tracks are counted after the straps and via keep-outs, and any added grid goes on M8 and
       M9.
     - Floorplan track count, global route overflow over the tiles.
   * - R7
     - A clear raised the stop one cycle after the command, but the registered `lane_ready` let a
       tile accept batch B. The sequencer saw no slot in use and zeroed row 0 before the vertex
       of B in row 0 was read and set, which left it visited into the next traversal. A batch
       waiting on `out_ready` also took offset 0 of the new traversal.
     - Serious
     - A tile is idle only when its accepted and retired batch counts are equal, and the
       sequencer takes the write ports only when all tiles are idle and all queues and bank
       registers are empty.
     - Bench runs `clear` (a clear in each cycle around an accept, and with `out_ready` low) and
       `clear_race` (batches offered on every tile in each of the first 16 cycles after the
       command, in each quarter of the clock cycle). A second reading of this case, with one
       register each way on the spine link, found the sequencer's first idle compare five cycles
       after the last batch can enter, so the plan already covered it.
   * - R8
     - Slot flags behind a clock gate enabled by the slot write never saw their synchronous
       reset. From an all-ones start each tile emitted 32 batches of {PARTITION, 0x3FFFF}, and
       from a random start a slot marked issued but unanswered hung the clear after reset.
     - Serious
     - The enable of the clock-gate wrapper includes the synchronized reset and `scan_en`.
     - Gate-level bench runs from all-ones and random starts at sign-off, and the four-state
       reset simulation.
   * - R9
     - `rst_n` fell within a cycle while the registered `lane_ready` stayed high. The lanes handed
       over a batch at the edge that reset the lane register, and the batch was lost. The raw
       reset also reached some tiles a cycle later than others.
     - Serious
     - Each reset is synchronized to its clock for assertion and release, the core reset is a
       timed pipelined net, and `lane_ready`, `out_valid` and `reg_ack` are gated by the
       synchronized reset.
     - Bench run `resets` (reset asserted in each phase of a lane transfer and of a register
       access).
   * - R10
     - A two-cycle window compare saw the window from before the previous batch was pushed. An
       ID that batch had pushed out counted as a window duplicate, where the single-cycle rule
       makes it a bitmap hit. The output matched, the counters did not.
     - Minor
     - Matches on the entries that the previous batch pushes out are masked, and a bypass
       compares the survivors of that batch.
     - Bench run `filter` (an ID repeated just after it left the window, counters checked).
   * - R11
     - A core reset one cycle after the core acknowledged a PARTITION write cleared the
       acknowledge. The register side caught the pulse about 15% of the time and reported a
       write that the reset had undone, and otherwise the write was performed again after the
       reset.
     - Minor
     - The core side of the handshake is reset only by the register-port reset, the core takes no
       new request while in reset, and a core reset undoes any write acknowledged before or
       during it.
     - Bench runs `resets` and `registers` (a core reset in each cycle of an access, then an
       access in the first cycle after the reset ends).
   * - R12
     - The plan turned all 32 SRAMs by 90 degrees. The kit fixes the direction of fins and gates
       over the whole die, so a macro may be mirrored or turned by 180 degrees but not by 90.
       The SRAM has no GDS and DRC and LVS treat it as a black box, so the turned macros would
       have signed off clean.
     - Serious
     - The spine holds eight columns of four SRAMs in R0 and MY only, one bank group a column,
       each pair of columns facing a shared 20 um channel. The M5 straps cross the SRAMs'
       horizontal M4 supply pins.
     - Floorplan check of the unit (orientation of every SRAM, with a planted case that turns
       one by 90 degrees).
   * - R13
     - A core reset one reg_clk cycle after the core performed a PARTITION write erased it, while
       the acknowledge, reset only by the register-port reset, still reached `reg_ack` after the
       reset. The host took the write as done. The fix of R11 left this case open.
     - Serious
     - The core reset is also synchronized to `reg_clk`, where it stops `reg_ack` from rising
       from its third edge on. An acknowledge at the first two edges belongs to an access
       performed before the reset, and such a write is undone. An access not yet acknowledged when the reset arrives is held
       and performed again, once, after the reset, and `reg_ack` rises only then.
     - Bench run `reset_write` (the core reset swept over six reg_clk cycles around a write and a
       read, with `reg_req` held after `reg_ack`).
   * - R14
     - Tile 0 alone takes batches in consecutive cycles, each with four new vertices in banks 0,
       8, 16 and 24. No request waits for a bank, but the four share the tile's channel to
       group 0, which carries one request a cycle. The second batch leaves after 19 cycles and a
       third after 22, against the bound of 18 without bank contention.
     - Serious
     - The revised request path replaces the group channels. Lane l goes out on its own channel
       with the full bank, each tile has a queue for each bank behind one link register, each bank
       grants on its own, and each bank answers each tile on its own wire pair into an in-order
       answer queue. Six credits per tile and bank cover the six-cycle credit loop (R16). The
       latency without bank contention is 14 cycles for every batch of a stream. A channel for
       each bank, which needed about 3,300 M7 tracks over the innermost tile, is not needed.
     - Bench run `back_to_back` (one, two, three and 40 such batches, every group, at two seeds).
       It passes at 006b5fa with a largest latency of 14 cycles, against 22 on the group
       channels at 87dd148.
   * - R15
     - A tile that issues from its oldest slot only spends a whole cycle more on each slot with two
       survivors in one bank, and the next slot waits. With new IDs spread at random over 32
       banks a slot of the culled stream takes 1.054 issue cycles on average (1.072 for a
       repeating pattern of 3, 3 and 2 survivors). The 32 slots fill after about 590 cycles, and
       the tile then accepts 64 / 1.054 = 60.7 IDs per cycle, under the limit of 63.5.
     - Serious
     - The tile issues from the two oldest slots that hold unissued survivors. Lane l of the
       younger slot uses channel l only when the older slot's lane l does not, and only if its
       bank is not among the older slot's unissued banks, which keeps each bank's order and one
       request per bank and cycle.
     - Bench run `culled` (at least 63.5 IDs per cycle). It measured 63.99 at 006b5fa.
   * - R16
     - The credit loop counts five cycles without the link register (issue, queue write, grant,
       spine credit register, tile entry register), not three. Tile 0 alone sends back-to-back
       batches with new IDs in banks 0, 8, 16 and 24. With three credits per tile and bank only
       three requests per bank leave in each loop, and batch 9 takes 19 cycles.
     - Serious
     - Credits and queue depth equal the counted loop, which the link register makes six
       (`REQUEST_CREDITS` = `QUEUE_DEPTH` = 6), plus one for each stage later added on the
       request or credit path.
     - Bench run `back_to_back` extended to 40 batches, and `one_bank` (one tile sends one request
       to one bank in every cycle, every batch within 18 cycles). Both measured 14 cycles at
       006b5fa.
   * - R17
     - The request link from the tile's request register to the queue write already takes the
       whole period (320 ps in the tile and 400 ps in the spine, against 718.7 ps). A same-cycle
       bypass into an idle bank adds the one-hot select, the empty check with an eight-way
       round-robin and the crossbar, about 14 levels or 490 ps at SS. A bypassed request also
       frees no entry, so it returns no credit.
     - Serious
     - No bypass. The spine registers each request at its entry (one link stage, one cycle more
       of latency and credit loop), and the queues are six deep. They need 19,968 flops against
       10,752, so the spine channels widen from 20 to about 27 um, taken from the rows beside the
       SRAM columns.
     - Placement of the unit (fill of the spine channels and timing of the request link, from the
       tile's request register to the link register and from there to the queue), and the
       floorplan check of the unit. The placement at 2e02800 filled the channels to 53.5% to
       56.1% (see R21). The timing of the request link on the revised unit is not recorded yet.
   * - R18
     - The local indices 0x000, 0x420, 0x840, 0xC60, 0x1080, 0x14A0, 0x18C0 and 0x1CE0 fold to
       bank 0 with seed 0. With the bound on issued but unretired requests per bank equal to a
       seven-cycle loop, lanes 0 to 6 issue and lane 7 waits for a place that frees only when the
       slot retires, which needs lane 7's answer. The tile stops, `tile_idle` never rises, and
       every later clear waits forever.
     - Serious
     - The answer bound is at least eight, the lanes of one batch, and at least its own loop from
       issue to retire (ten cycles). It is 12 (`ANSWER_DEPTH`). Sixteen would cost about 1,700
       more tile cells.
     - Bench run `same_bank` (all eight survivors of one batch in one bank, then a clear that must
       end, also on eight tiles at once and four times back to back). It passes at 006b5fa.

Review of the revised sections
------------------------------

The revised sections of the Cero-FCU specification and interface were reviewed once more against
the requirements and those two documents only, by working cases through them by hand. No run was
made for this review. R19 to R23 are its findings. Their fixes are built in the RTL frozen at
689cb12 and stated in the specification, and the last column names the run that covers each.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - Tile 0 sends one request to bank 5, and no other request for the bank is queued. The grant
       is registered at edge 7, but the entry leaves its queue only at edge 8, so in the cycle that
       decides the grant of edge 8 the queue still holds it and counts as not empty. The bank
       grants tile 0 a second time, reads whatever the empty queue's next entry holds at edge 9,
       and sends a second answer and a second credit pulse. The next request of tile 0 to bank 5
       then takes the answer of that phantom test, and the tile holds seven credits for a queue of
       six entries.
     - Serious
     - Built as proposed. A spine queue takes part in the grant only while it holds an entry
       besides the one being popped by the registered grant (`waiting` in `fcu_bank_queue`). The
       specification states the rule under Grant per bank.
     - Bench run `one_bank` (single requests to one bank two to six cycles apart, and one request
       a cycle), which passes at 006b5fa with the RTL's checks of queue underflow and credit
       overflow active. The port check of one answer and one credit a request is not made,
       because the bench cannot reach the tile's visited port. The protocol models check the
       credit and answer counts, but pop the queue at the grant, so they do not check this rule.
   * - R20
     - One tile sends one survivor to bank 9 in each of two consecutive batches A and B, A new and
       B a hit. A's answer is written into the answer queue at edge 12, A's completion flags are
       loaded at the same edge, and A pops its answer at edge 13. For one retire a cycle, B's flags
       must be loaded at edge 13, so they are formed while A's answer is still at the head. Read
       as the specification states it (the queue holds B's place 0), B takes A's answer and its
       vertex, a hit, is emitted as new. If B waits for the pop instead, every slot that shares a
       bank with the slot before it retires a cycle late. That is about one slot in five on the
       culled stream, which then runs near 53 IDs per cycle, and every slot of `one_bank`, whose
       latency then grows past 18.
     - Serious
     - Built with the read point advanced at retire. The slot behind the head checks its
       completion a cycle ahead against the head's survivors in each bank plus its own, with the
       answer in the entry register counted. Each answer queue drops the head's answers at the
       retire edge, which also loads the next slot's completion flag, and that slot then reads its
       flags from the front of each queue (`fcu_tile_output`). The places of the answer bound
       free at the same edge.
     - Bench run `one_bank` (new and hit in turn, one batch a cycle to one bank, every output
       checked against the reference model) measured 14 cycles at 006b5fa, and `culled` 63.99 IDs
       per cycle.
   * - R21
     - At 27 um the specification's own estimate fills each spine channel to about 75%, and the
       floorplan check stops at 70%, so the first placement fails it. The estimate also leaves
       out the bank decodes that the count of the top includes (92 um2 a channel), the growth of
       each queue's head select and entry clock gates from two entries to six (about 215 um2).
       It gives 168 um2 to the bank registers, arbiters and crossbar, but the bank, group-output
       and credit flops of a channel alone take 187 um2, and the arbiters and crossbar about
       75 um2 more. A channel then needs about 2,920 um2, which is 87% at 27 um and 78% at the
       fallback width of 30 um.
     - Serious
     - Built differently. The channels stay near 27 um (27.056 um, so that each pair of columns
       spans 304 periods of the 0.144 um M3 and M5 track grid), and the spine takes rows of
       42.74 um above and below the columns for the queue logic that does not fit in the
       channels. The spine is then 219.88 um high.
     - Synthesis of `fcu` at 2e02800 (87,183 cells, about 14,800 um2 of its own cells) and the
       placement of the unit at 2e02800, with 27.0 um channels, which filled them to 53.5% to
       56.1% against the 70% of the floorplan check.
   * - R22
     - Bank contention is defined for one batch, but a contended batch delays the later batches
       of its tile. Tile 0 takes batch S1 with all eight survivors in bank 0 and, one cycle later,
       S2 with one survivor in bank 1. S2 has no two survivors in one bank and meets no other
       request, yet it retires after S1, whose last request leaves at edge 11, and its latency is
       21. In the same way two earlier batches of tile 0 with four survivors in bank 3 and three
       in bank 5 hold both issue places for two cycles, so the next batch, accepted at edge 0,
       sends its request for vertex V at edge 6. Tile 1 accepts a batch with V at edge 1, sends V
       at edge 5 and gets it as new, although no two requests for V's bank could be granted in
       one cycle.
     - Minor
     - Built as a rule for a stream. The interface states that a batch's latency bound, and the
       order of the race between two tiles, hold when no batch of that tile's stream since the
       tile was last idle met bank contention. The design keeps this, because each such batch
       issues at its own edge 4 and every loop covers one request per bank and cycle.
     - Bench run `latency,back_to_back,one_bank` at 006b5fa (14 cycles), whose streams each start
       from an idle tile and meet no contention, and the raced vertices of `collisions`, whose
       tiles are idle first (the earlier tile won all 30). The S1 and S2 case and a race behind a
       contended batch are not run, since the bound does not apply to them.
   * - R23
     - The paragraph on the bank test-and-set still loads the granted request into a bank register
       and reads its row at the next edge, as in the group channels. Built that way, the SRAM
       reads at edge 9, the answer is on the port in cycle R + 7 instead of the R + 6 that the
       interface states, and the latency is 15. The latency table reads the SRAM at edge 8,
       straight from the crossbar.
     - Minor
     - Built as proposed. The stale paragraph is replaced. The SRAM reads at edge 8 straight from
       the crossbar, the read stage takes row, bit and tile at the same edge, and the
       specification gives the path from the grant register to the SRAM pins about 660 ps at
       SS.
     - Latency 14 in `latency`, `back_to_back` and `one_bank` at 006b5fa, which an answer at
       R + 7 would make 15. The answer at R + 6 and the credit at R + 4 were measured at the tile
       port of the top alone, with stub tiles, and not in the bench, which cannot reach that
       port.

The following were also worked through and gave no further failing case: the credit loop and
queue depth (no overflow, and one request per cycle from one tile to one bank), the answer bound
and the issue from two slots (no hang, and never two requests for one bank in a cycle), the order
of answers per bank and of retires, a core reset, a register-port reset and a clear with requests
in the link, the queues and the answer queues, the latency count of 14, the M7 demand over tile 3
(about 1,070 signals, 38% of the free tracks), the sizes of the spine's columns and rows, and the
culled stream's throughput.

Cero-FCU specification
======================

Cero-FCU is the frontier compaction unit of the graph-analytics accelerator. The accelerator
carries 16 of them, and each owns a partition of 256K vertices. In each cycle the unit takes up to
64 vertex IDs from the edge-expansion lanes, drops the IDs that it has already seen in the current
traversal, and emits the new ones in order, with a 32-bit append offset for each tile's output. It
is built in ASAP7 for 1.35 GHz at SS, 0.63 V and 100 C.

The unit has two levels. `fcu_tile` is hardened once and placed eight times (`u_tile_0` to
`u_tile_7`, tile t on lanes 8t to 8t+7). `fcu`, the top, holds the 32 visited banks with their
request queues and crossbar, the sequencer that clears the bitmap, the register port and the
counters. The ports and registers, the outcome wherever requests meet on one bit, and the effect
of each reset are given in the Cero-FCU interface. This page tells you how the unit is built to
meet it, and derives the sizes and margins that the floorplan and the power grid rest on.

A tile filters each batch of eight IDs, writes the survivors into a batch slot, and sends one
test-and-set request per survivor to the spine, which lies between the upper and the lower tiles.
Each of the tile's eight request channels carries one input lane and can reach every bank. The
bank of the vertex sets its bit and answers, on a wire pair of its own to each tile, whether the
bit was clear. Once all survivors of the oldest batch in a tile have their answers, the tile
compacts the new vertices and emits them.

Tile pipeline
-------------

Each stage loads its register at the edge given, counted from the edge at which the batch is
accepted. The table follows a survivor without bank contention. All survivors of such a batch
issue together at edge 4, so the last of them takes no longer than the first.

===== =================================================================================
Edge  Register loaded
===== =================================================================================
0     Lane register (the batch is accepted)
1     Partition check, batch compare, first window compare
2     Second window compare with the bypass, class of each lane decided
3     Bank hash, batch slot written
4     Request register of the lane's channel
5     Link register at the entry of the spine
6     Spine queue for the tile and bank, through the one-hot select
7     Grant register of the bank
8     SRAM read address, through the crossbar from the granted queue head
9     Bit select and forward into the bank's response register, masked write of the row
10    Response register at the output of the bank group
11    Response and credit at the tile's entry register
12    Answer queue of the bank, and the head slot's completion and new flags
13    Output register with the append offset, compacted from the head slot
===== =================================================================================

The output is first offered at edge 14, and the latency without bank contention is therefore 14
cycles against the limit of 18. The bench at 006b5fa measured exactly 14 over the `latency`,
`back_to_back` and `one_bank` runs. Against the group channels that the design first had, the three
cycles that a fourth survivor in one group waited on its channel are gone, and the link register
adds one. The link register is needed because the request link already takes the whole period.
The tile spends about 320 ps from its request register to the pin and the top about 400 ps on the
wire to the spine, together the 718.7 ps that remain after uncertainty, which leaves no room for
the bank decode and the one-hot select in front of each queue (review R17). Up to two more
register stages may be added for timing, on the request or response link or in the crossbar, and
only for all tiles alike, to keep the round trip fixed. They would give 16 cycles. A stage on the
request or credit path also lengthens the credit loop by one cycle, and it then needs one more
credit and queue entry per tile and bank (see Flow control).

Lane register
   A batch is captured when `lane_ready` is high and any `lane_valid` bit is set. `lane_ready`
   comes from a register. It falls while fewer slots are free than batches that can still reach
   the slot stage, and the filter stages therefore never stall. A batch that retires is taken off
   that count one cycle later, from a register, so that `out_ready` reaches neither the count nor
   `lane_ready`.

Filter
   Each valid ID is checked against the working PARTITION, and a foreign ID is dropped and
   counted. The rest are reduced to their 18-bit local index and classified by the rule in the
   Cero-FCU interface, section Filtering. The window compare takes two cycles. In the first, the
   batch is compared with all window entries as they stand. In the second, its matches on the
   entries that the previous batch pushes out are masked, and a bypass compares it with the
   survivors of that batch. The result equals the single-cycle rule in all cases, counters
   included. The window holds `WINDOW_DEPTH` entries (32 planned, 8 to 48 accepted). The build
   sets 8, the accepted depth nearest the planned 29,000 cells a tile. With answer queues of 16,
   synthesis of the tile gave 37,506, 39,074, 41,755 and 43,404 cells at 8, 16, 24 and 32 entries.

Hash and slot write
   Bank, row and bit follow the map in the Cero-FCU interface, section Vertex numbering. The batch
   is written into the next of 32 slots with, for each lane, its local index (kept as row, bit and
   bank, 18 bits) and a survivor flag. A survivor's place among the lower survivors of the slot
   that have the same bank (three bits) later finds its answer. It is formed from the stored banks
   when the slot moves up to the head. A batch without survivors still takes a slot to keep the
   outputs in order.

Request issue
   Lane l of every slot goes out on request channel l, which carries the full bank (5 bits), row
   (7) and bit (6) with its valid, 19 wires a channel and 152 for the tile. No select across lanes
   is needed. In each cycle the tile issues from the two oldest slots that still hold unissued
   survivors. A survivor issues when its bank has a credit and a place in its answer queue (see
   Flow control), and when no lower unissued lane of its slot has the same bank. Lane l of the
   younger slot also needs channel l to be free of the older slot's lane l, and its bank must not
   be among the unissued banks of the older slot. Requests for one bank therefore leave in
   (slot, lane) order, at most one a cycle, which keeps each bank's answers in that order and
   lets the top select its queues one-hot. Two survivors of one slot in one bank are bank
   contention, and the second waits a cycle. With issue from the oldest slot alone, a slot of the
   culled stream takes about 1.054 issue cycles, and the tile would accept only about 60.7 IDs per
   cycle once its slots fill (review R15).

Response
   Bank b answers the tile on its own wire pair (`rsp_valid[b]`, `rsp_new[b]`), without a tag.
   The answers of one bank come back in the order in which the tile sent the requests, so the
   tile keeps an in-order answer queue of `ANSWER_DEPTH` = 12 new flags for each bank, written
   from its entry register. Up to 32 answers, one from each bank, can arrive in one cycle.

Flow control
   The tile holds `REQUEST_CREDITS` = 6 credits for each bank, one for each entry of its queue at
   the spine. It spends one with each request and gets one back with each pulse on
   `credit_return`. The credit loop runs from an issue at edge E through the link register (E+1),
   the queue write (E+2), the grant register (E+3), the credit register of the spine (E+4) and the
   tile's entry register (E+5) to the next issue on that credit at E+6, six cycles. Six credits
   therefore let one tile send one request to one bank in every cycle (review R16). Each stage
   later added on the request or credit path adds one credit and one queue entry.

   A second bound limits each bank to 12 requests that are issued and not yet retired, because
   each of them holds a place in the bank's answer queue until its slot retires. It must be at
   least eight, so that a batch with all eight survivors in one bank can issue all of them before
   it retires (review R18). It must also cover the loop from issue to retire, so that one request
   per cycle to one bank goes on. That loop runs from an issue at edge E to the answer at the
   entry register (E+7), the answer queue (E+8), the retire that pops it (E+9) and the next issue
   on the freed place (E+10), ten cycles. Twelve covers both, and also the two register stages
   that may still be added. Sixteen would cost about 1,700 more cells a tile (37,506 against
   35,819 at a window of eight).

Compaction and append
   The oldest slot is complete when, for each survivor, the answer queue of its bank holds the
   survivor's place. The new flags are read there, the slot retires, and each answer queue pops as
   many answers as the slot has survivors in its bank. The new vertices are compacted in lane
   order onto output lanes 0 upward and loaded into the output register with the append offset.
   The offset adds the count of each output taken and is zeroed by a clear. This add and select is
   one of the two one-cycle loops. The output register holds while `out_ready` is low. A slot with
   no new vertex frees without an output cycle. The tile is idle when its accepted and retired
   batch counts are equal and the output register is empty. The idle flag is formed from
   registers and the accept of the current cycle. It falls at the edge that captures a batch and
   rises one or two cycles after the last batch has left, which keeps `out_ready`, which enters on
   the east edge, away from the flag at the spine-facing edge.

   One slot can retire in every cycle, because the slot behind the head is checked a cycle ahead.
   Its check counts the head's survivors in each bank before its own, and it counts the answer in
   the entry register. Its completion flag is loaded at the edge at which the head retires, and
   the answer queues drop the head's answers at that same edge, so the slot then reads its flags
   from the front of each queue (review R20).

Event counts
   In each cycle the tile sends the number of accepted, foreign, batch-duplicate and
   window-duplicate lanes of the batch just classified, the number of hit and new lanes of the
   slot that retires (four bits each) and a stall bit, all from registers. Hits and new vertices
   are counted at retire, at most eight a cycle, because up to 32 answers can reach a tile in one
   cycle and four bits could not count them.

Top
---

Link register and request queues
   The spine registers the eight request channels of each tile at its entry (the link register,
   152 flops a tile). In the next cycle the bank of each channel is decoded, and each queue takes
   the one channel of its tile that names its bank. The select is one-hot, because a tile sends at
   most one request to a bank in a cycle. Each tile has a queue for each bank, 256 in all, of
   `QUEUE_DEPTH` = 6 entries of row and bit (13 bits). With six credits per tile and bank a queue
   cannot overflow.

   A request never bypasses an empty queue into an idle bank. That path would add the one-hot
   select, the empty check with an eight-way round-robin and the crossbar, about 14 levels or
   490 ps at SS, behind a link that already takes the whole period. A bypassed request would also
   free no entry and so return no credit (review R17).

Grant per bank
   In each cycle each bank grants, round-robin, one of the tiles whose queue for it is waiting,
   and the grant is registered. Banks grant independently of each other. In the next cycle the
   crossbar takes the granted head to the SRAM address, and the entry leaves its queue at the end
   of that cycle. A queue is therefore waiting only if it holds an entry besides the one granted
   at the previous edge. Otherwise a queue with one entry would be granted twice, and the second
   grant would read a stale entry and send a second answer and credit (review R19). The banks
   keep their grouping of four (group g holds banks g, g + 8, g + 16 and g + 24) only for the
   floorplan, where each group is one column of SRAMs.

Bank test-and-set
   The SRAM reads the row of the granted head at the edge after the grant register (edge 8 of the
   table), straight from the crossbar, and the bank's read stage takes the row, bit and tile at
   the same edge. No bank register stands in front of the SRAM. The path from the grant register
   through the queue's head select and the crossbar to the SRAM pins therefore has the whole
   period less uncertainty and the SRAM's derated setup of 55 ps, about 660 ps at SS. In the
   following cycle the bit is selected from the read word and loaded into the response register,
   while the row is written with that bit set by a masked write. The write does not depend on the
   read. A read of the same row taken at the edge of that write returns the old word. The bank
   therefore compares the row and bit at the crossbar with those of the request in the read
   stage, and the registered match is ORed into the selected bit. One stage of forwarding is
   enough because the read after that sees the written word. The SRAM model returns the stored
   word for a read and a write of one row at the same edge, and the bank relies on no other
   collision behaviour.

Response and credit return
   The response register of the bank feeds a register at the output of its group, which drives
   bit b of `rsp_valid` and `rsp_new` of the granted tile. The latency from the grant is the same
   for all banks and tiles, so the answers of one bank reach a tile in grant order, which is the
   order of its queue. When an entry leaves its queue, a register in the spine sends one pulse on
   bit b of the tile's `credit_return`, which the tile registers at its entry. A pulse therefore
   never reaches the issue logic before its entry has left the queue.

Sequencer and clear
   After a core reset, and when CONTROL.CLEAR is written with 1, the sequencer raises `lane_stop`
   on all tiles. It then waits until all tiles are idle and all queues and bank registers are
   empty. Only then does it take the write ports of the banks and write zero to rows 0 to 127 of
   all 32 banks together, which takes 128 cycles. It then pulses `tile_clear`, which empties the
   windows and zeroes the offsets. Last, it loads the working copies of HASH_SEED, PARTITION and
   CONTROL.WINDOW_ENABLE and reopens the lanes. Because idle means equal accepted and retired
   counts, the wait covers a batch taken in the cycle before `lane_ready` falls and a batch whose
   slot has freed while its output still waits on `out_ready`. A clear without traffic takes about
   135 cycles. The working copies are the only ones the datapath reads, and a write while traffic
   runs changes nothing until the next clear. They pass one register in the spine for each half
   of the unit and one at the entry of each tile. Since they change only while every tile is idle,
   and the lanes reopen two cycles after the sequencer loads them, the stages are never seen. The
   zero enable of the sweep is registered in each bank, because it drives the data and mask pins
   and the row select of that bank's SRAM.

   A tile is idle only after the answer to its last request, and the credit for that request came
   back two cycles earlier (the pulse is on the port four cycles after the request, the answer
   six). When the zeroing starts, every link register and queue is therefore empty, every credit
   counter is full and every answer queue is empty. The clear leaves them so.

   The idle flags that the sequencer holds in the first cycles after it raises `lane_stop` can be
   older than the last batch. `lane_stop` reaches the tiles in the cycle after it rises, and a tile
   whose `lane_ready` is still 1 can take a batch in that cycle. Its idle flag falls at the edge
   that captures the batch and passes two more registers before the sequencer's compare, so the
   compare reflects that batch from the fourth cycle after `lane_stop` rises. The sequencer
   therefore reads the compare only from the ninth cycle on. The five cycles to spare cover a
   register stage added on the `lane_stop` or the `tile_idle` link (two cycles for both) with
   three left over.

Register port crossing
   The register file lives in the core domain. The `reg_clk` side registers the request of the
   host, and the request crosses into the core by a two-flop synchronizer while address, write
   flag and write data stay stable under the handshake. The core performs the access, holds the
   read data, and raises its acknowledge, which crosses back by a two-flop synchronizer on
   `reg_clk`. The return to idle crosses the same way. The core side of the handshake is reset by
   the register-port reset, synchronized into the core domain, and not by the core reset.

   A core reset must not erase a write whose acknowledge is still on its way to `reg_ack`. The core
   reset is therefore also synchronized to `reg_clk`, where it stops `reg_ack` from rising, and that
   view of it is brought back into the core domain as the reset of the register file. The register
   file is thus reset only after `reg_ack` has stopped rising. The core keeps each access until
   `reg_ack` is known to have risen, through a third synchronizer from `reg_ack` back to `clk`.
   `reg_ack` can rise at the latest at the edge at which the stop takes effect, and the stop passes
   one more `reg_clk` register before it returns. Every rise therefore enters its synchronizer at
   least one `reg_clk` cycle ahead of the register file's reset, and both cross by two flops. While
   the core reset is in the tiles' pipeline or the register file, the core performs nothing and
   withdraws an acknowledge that has not reached `reg_ack`. When the register file's reset arrives,
   an access whose `reg_ack` never rose is set to be performed again after the reset.

Counters
   The top registers the event counts of the eight tiles and sums them in three stages of
   two-input adds, neighbouring tiles first, so that no stage has to gather counts from the whole
   height of the unit. Each 32-bit counter adds the sum to its low eight bits and steps its upper
   bits on their carry, taking them from a register that already holds the upper bits plus one. A
   sum is at most 64, so carries come at least two cycles apart, and the counter's loop is an 8-bit
   add and a select. A counter lags its events by six cycles, which the interface allows because it
   compares counters only after traffic has drained. COUNTER_RESET is registered once and then
   clears the adder stages together with the counters, which makes the cut between counted and
   uncounted IDs exact, as the interface states.

Latency and throughput
----------------------

The latency table above gives 14 cycles. It holds for every batch of a stream, not only for one
batch alone. Back-to-back batches of one tile whose survivors fall in the same banks share no
channel, and six credits over the six-cycle loop let each of those banks take one request from
the tile in every cycle. Two survivors of one batch in one bank are bank contention, and bank
contention adds queueing beyond the table that is outside the bound. Because a tile issues and
retires in order, a contended batch also delays the batches that the tile accepts after it. The
bound is therefore stated for a stream. It holds for a batch when no batch that its tile
accepted since the tile was last idle met bank contention (review R22).

The unit takes 64 IDs per cycle. On a stream that the tiles cull by two thirds, about 21.3
survivors per cycle remain. Each of the 32 banks is then loaded to about 0.67, and each request
channel to about 0.33. Four other limits stay clear of this load.

- A tile that accepts one batch per cycle holds as many batches as its mean latency in cycles. The
  32 slots cover a mean latency of up to 32 cycles, more than twice the contention-free 14.
- Six credits per tile and bank over the six-cycle loop allow one request per cycle, against a
  mean of 0.083 per tile and bank on the culled stream.
- The answer bound of 12 per bank over the ten-cycle loop from issue to retire allows 1.2
  requests per cycle, more than the credits.
- Issue from the oldest slot alone would cap a tile at about 60.7 IDs per cycle, because about
  one slot in 19 needs a second issue cycle for two survivors in one bank. The younger slot issues
  in that cycle on the channels and banks that the older one leaves free, so a tile that falls
  behind catches up.

Queues per tile and bank with a grant per bank leave no head blocking between banks, which had
held the banks near 76% busy (3 − √5) with one queue per tile and group. A queueing estimate of
the group channels gave about 63.9 IDs per cycle on the culled stream, and the bench measured
63.92 on them (run so-fcu-bench1 at 9ad60e5). No such estimate was made for the revised path.
The bench measured 63.99 on it at 006b5fa.

======================== ============================================================ ======= ========
Figure                   Run and what it measures                                     Limit   006b5fa
======================== ============================================================ ======= ========
culled_ids_per_cycle     `culled`: IDs accepted per cycle over 2,000 cycles after a   ≥ 63.5  63.99
                         500-cycle warm-up, all 64 lanes offering in each cycle, two
                         of every three IDs repeating the batch or recent survivors
                         of the tile
latency_cycles           `latency`, `back_to_back` and `one_bank`: largest            ≤ 18    14
                         accept-to-output latency over contention-free streams
workload_ids_per_cycle   `workload`: 32 new IDs per cycle placed one per bank (four   aim 64  64
                         per tile in four groups, rotated over the tiles), the other
                         32 lanes repeating recent survivors or lanes of the batch
bank_busy_pct            `workload`: share of bank cycles with a test-and-set         aim 100 100
======================== ============================================================ ======= ========

The workload run gives the activity for power and IR drop. Two runs hold every batch of a stream to
the same 18 cycles. They are `back_to_back` (40 batches in consecutive cycles on one tile, each
with four survivors in the banks of one group) and `one_bank` (one tile sends one request to one
bank in every cycle), and both measured 14 at 006b5fa. `same_bank` sends a batch with all eight
survivors in one bank, which must retire, and then a clear, which must end.

Clocks, modes and constraints
-----------------------------

========= ========================== ======================= =====================================
Mode      `clk`                      `reg_clk`               Test inputs
========= ========================== ======================= =====================================
func      0.7407 ns (1.35 GHz)       5 ns (200 MHz),         `scan_en` = 0, `test_mode` = 0
                                     asynchronous to `clk`
shift     10 ns (100 MHz)            10 ns                   `scan_en` = 1, `test_mode` = 1
========= ========================== ======================= =====================================

Uncertainty is 22 ps for setup and 10 ps for hold in both modes. Setup is met at SS (0.63 V,
100 C) and hold at SS and at FF (0.77 V, 25 C). Sign-off applies 5% OCV, early and late, on cells
and nets, and derates the typical-only Liberty of the SRAM by 10%. Constraint files, limits and
sign-off modes all use the names `func` and `shift`.

================================================== ========= ==============================
Unit ports                                         Clock     Budget outside the unit
================================================== ========= ==============================
`lane_valid`, `lane_id`, `lane_ready`              clk       300 ps
`out_valid`, `out_id`, `out_offset`, `out_ready`   clk       330 ps
Register port except `reg_clk` and `reg_rst_n`     reg_clk   2.5 ns (50% of the period)
================================================== ========= ==============================

The top spends at most 40 ps between a unit pin and the tile pin, in a port buffer and under
10 um of wire. It loses about 30 ps more to on-chip variation, because a tile register and the
unit register that the port budgets count from share no clock buffer. The trunk and the tile's
own tree take about 490 ps at SS, the unit's tree about 470 ps, and the 5% derates act on each
path apart. The lane ports of the tile are therefore constrained at 370 ps and its output ports
at 400 ps. All spine-facing tile ports are registered inside the tile, and its SDC gives them
400 ps outside, which leaves the tile about 320 ps from its register to the pin or back. The top
spends the 400 ps on the repeated M7 link. A request runs from an outer tile to its link register
at the entry of the spine, about 180 um (three tiles, three 5 um channels and half the rows above
the SRAM columns). A response or credit runs from the far end of a spine channel back to an outer
tile, about 335 um. The cycle after the link register carries the request to all four spine
channels, decodes its bank and writes it through the one-hot select into its queue. The flat
timing run across both levels checks the split.

The two one-cycle loops have these budgets at SS:

- In the test-and-set, 718.7 ps remain after uncertainty. The SRAM takes 240 ps from clock to
  data (218 ps derated by 10%), which leaves about 440 ps after OCV for the 64-to-1 bit select,
  the forward OR and the setup of the response register.
- The append offset is a 32-bit add of the output count and a select for the clear, from the
  offset register back to itself. `out_ready` arrives late and enters at the select.

=============================== ================== ==================================== =======
Crossing                        Direction          Scheme                               Bound
=============================== ================== ==================================== =======
Register request                reg_clk to clk     Two-flop synchronizer                0.74 ns
Write flag, address, write data reg_clk to clk     Held stable by handshake             0.74 ns
Core acknowledge                clk to reg_clk     Two-flop synchronizer                0.74 ns
Read data                       clk to reg_clk     Held stable while acked              0.74 ns
`rst_n`                         pin to clk         Two-flop synchronizer                0.74 ns
`reg_rst_n`                     pin to reg_clk     Two-flop synchronizer                0.74 ns
`reg_rst_n`, core side          pin to clk         Two-flop synchronizer                0.74 ns
`rst_n`, register side          pin to reg_clk     Two-flop synchronizer                0.74 ns
Register file reset             reg_clk to clk     Register, two-flop synchronizer      3.24 ns
`reg_ack` returned              reg_clk to clk     Two-flop synchronizer                3.24 ns
=============================== ================== ==================================== =======

Each bound is a maximum delay without clock latency, with hold false: one core period, or for
paths from `reg_clk` registers into the core the 2.5 ns pin budget plus one core period that the
constraints give every such path. It is shorter than the time that the receiving side waits before
it uses the data, because a held word is sampled only after its strobe has passed two synchronizer
stages. No other path crosses between the clocks. Synthesis mixes RVT, LVT and SLVT cells, with SLVT at most 35% of the cells.

Resets
------

The two resets, their minimum lengths and what each clears are given in the Cero-FCU interface,
section Resets. All flops have a synchronous reset, because no ASAP7 scan flop has an asynchronous
one. Each reset pin passes a two-flop synchronizer on its own clock, for assertion and release
alike, and `test_mode` bypasses the synchronizers. The synchronized core reset is a timed,
pipelined net that ends in one register at the entry of each tile. It reaches all registers within
six edges of the pin, and the 16-cycle minimum then holds it there for at least ten more, where a
synchronous reset needs one. The register-port reset needs four `reg_clk` cycles for its
synchronizer and the handshake registers, and 16 `clk` cycles because its copy in the core domain
passes the same depth as the core reset. The core reset also needs two `reg_clk` cycles, so that
the register port sees it and every acknowledge already in the `reg_clk` synchronizer has left it
before `reg_ack` may rise again. At the specified clocks the 16 `clk` cycles (11.85 ns) are longer.
The clock runs during reset.

`lane_ready`, `out_valid` and `reg_ack` are gated by the synchronized reset of the logic behind
them, and `reg_ack` cannot rise while the register port sees the core in reset. No port can then
complete a transfer in a cycle in which that logic is in reset. The enable
of the clock-gate wrapper includes the synchronized reset and `scan_en`, and a gated register
therefore sees its reset.

Scan
----

Scan is full. The flow swaps the flops for scan flops after the floorplan and stitches the chains
by location after the first global placement. Each tile has four chains, and the top has eight for
its own flops, which makes 40 chain pairs, all on the north edge. Tile t uses chains 4t to 4t+3,
and the top uses chains 32 to 39.

The tile at the frozen RTL (689cb12) has 8,408 flops after synthesis, so a tile chain holds about
2,100. The top stitches its `clk` flops into chains 32 to 38 and its `reg_clk` flops into chain 39,
so that no chain passes between the two clocks. With 28,277 flops in the top, the longest top chain
holds about 4,000 flops, and a full load at 10 ns takes about 40 us. The ASAP7 scan flop has only
an inverted output, and the shift simulation reads each chain's inversion from the netlist rather
than assuming it. In shift mode the tester drives `clk` and `reg_clk` at 10 ns, and chain 39's ends
are timed against `reg_clk`. No chain ends on the first stage of a synchronizer. `scan_en` opens
all clock gates and is buffered as a tree.

Memories
--------

Each visited bank is one `fakeregfile_128x64` of the ASAP7 platform, behind the wrapper
`fcu_bank_ram`. It holds 128 words of 64 bits, with a read port (`rclk`, `ren_in`, `raddr_in`,
`rdata_out`) and a write port with bit mask (`wclk`, `wen_in`, `waddr_in`, `wdata_in`,
`wmask_in`). Both clocks take `clk`. It measures 8.36 by 33.6 um, has all 212 signal pins on its
west edge in M4, obstructs M1 to M4, and brings its supplies as M4 stripes across its width,
alternating VDD and VSS at a 0.384 um pitch.

Its Liberty is a typical view only (218 ps clock to data, 50 ps setup and hold), and it is derated
by 10%. It has no GDS, and DRC and LVS take it as a black box. The Verilog model of the platform is
a single-port memory whose pins (`clk`, `ce_in`, `we_in`, `addr_in`, `wd_in`, `rd_out`) are not
those of the LEF. The project therefore writes its own model of the two ports. The model reads the
stored word, does not show a write at the same edge to the read, and writes only the masked bits.

Each SRAM counts 2.0 mW at full activity. Its Liberty gives 1.345 pJ for each edge of `rclk` and
of `wclk` and 129 uW of leakage, about 7.4 mW at 1.35 GHz. The power run therefore reads a copy of
the Liberty, written by the flow at run time with internal power and leakage set to zero, and
sign-off adds 2.0 mW to each instance.

Floorplan
---------

The RTL of the revision is frozen at 689cb12, and the tile's outline follows from its synthesis
(see Tile size). The unit is stacked around that tile.

================================= ===================== ============================================
Region                            Size (um)             Contents
================================= ===================== ============================================
Unit                              216.432 by 635.04     Eight tiles and the spine, 1:2.93
Tile                              206.064 by 47.52      172 rows of 0.27 um in a core 0.54 um inside
Channel between tiles             5.0                   Top routing and buffers
Spine                             216.432 by 219.88     32 SRAMs in eight columns, four channels of
                                                        27.056 um, rows above and below the columns
West, east and north margins      5.0                   Port buffers
================================= ===================== ============================================

The outline is 5 + 2 × (4 × 47.52 + 3 × 5) + 2 × 5 + 4 × 33.6 + 2 × 36.72 = 633.0 um high,
rounded up to a multiple of 2.16 um (635.04 um), and 206.064 + 10 = 216.064 um wide, rounded up to
a multiple of 0.432 um (216.432 um). The 2 × 5 um are the turn of the visited ports onto M6 and M7
between the inner tiles and the spine, and the 2 × 36.72 um are the rows that the spine's logic
needs above and below the SRAM columns (see Spine size). The rounding adds 2.04 um to the spine,
which is then 219.88 um high between the inner tiles. The south edge has no pins, and tile 7 sits
on it.

Tiles 0 to 3 stack down from the north margin to the spine and are placed R0. Tiles 4 to 7 stack
up from the south edge and are placed MX, which turns the spine-facing edge of each tile (its south
edge in R0) toward the spine. A tile takes its lanes on its west edge and emits on its east edge,
level with the lane and output pins of the unit. The register port, `reg_clk`, `reg_rst_n` and the
test pins are on the north edge. `clk` and `rst_n` enter on the west edge at the centre of the
spine.

The core stops 0.54 um short of the east edge. The grid's M5 straps follow the core, and without
that margin the last VSS strap would stand 0.09 um from the edge, where the via stacks from the
cell rails leave M4 pads against the output pins.

ASAP7 fixes the direction of fins and gates over the die, so a macro may be mirrored or turned by
180 degrees, but never by 90. The spine therefore holds the SRAMs upright, in eight columns of
four, and each column is one bank group. The SRAM has all its pins on its west edge, in M4. In
each pair of columns the right one is placed R0 and the left one MY, which turns its pins east, so
both face a common channel. The four SRAMs of a column are stacked without gaps, and the pairs
stand back to back. The channels were 20 um wide for queues of two entries and are 27.056 um for
the six-deep queues. A pair then spans 2 × 8.36 + 27.056 = 43.776 um, which is 304 times
0.144 um, the common period of the M3 and M5 tracks, and the columns start on that period. Every
column's pins then meet the tracks at the same offset. With 27.0 um channels one column in four
had no pin access, and the unit's detailed route left 1,051 violations at those pins (31994da).

================================= ========================================================
Figure                            Value
================================= ========================================================
Width of the columns              4 × 43.776 = 175.104 um
Height of the columns             4 × 33.6 = 134.4 um
Rows above and below the columns  (219.88 − 134.4) / 2 = 42.74 um on each side
Rows beside the columns           (216.432 − 175.104) / 2 = 20.66 um on each side
================================= ========================================================

The columns sit at the centre of the spine. Each channel holds the arbiters and bank controllers
of its two groups, the hold buffers of their SRAM inputs and as much of their queues as fits, and
it runs straight from the upper to the lower tiles, so the requests of every tile enter it from
its ends. The link registers of the upper tiles sit in the rows above the columns and those of the
lower tiles in the rows below, beside the rest of the queue logic. The logic of the top that serves
all groups (sequencer, register file, counters) takes the remaining rows above, below and beside
the columns. Every macro is shifted so that the pins of all its layers lie on their routing tracks
at once, which for the tile means a shift that suits both its M3 pins and its M5 clock pin. Rows
narrower than 14 um beside a macro get no tap cells.

The SRAMs' M4 supply stripes run across each macro at a 0.384 um pitch, and the unit's M5 straps
cross them. Each SRAM lies under four pairs of straps, and the grid places an M4 to M5 via at each
crossing of a strap with a stripe of its own rail, 176 on each rail of an SRAM. The check of the
placed unit fails on any SRAM that is turned by 90 degrees, and on a column that is out of order
or whose pins do not face its channel.

Tiles route on M1 to M5, and the top on M1 to M7. M8 and M9 carry power only.

Every request channel reaches every bank, so each of the 152 request wires of a tile must reach
all four channels, which span 175.104 um. Above the spine the 608 request wires of the upper tiles
and their 256 response and 128 credit wires, about 990 in all, run east and west. They have the
42.74 um rows above the columns on M4 and M6, about 1,430 tracks after the M6 straps, and M6 over
tile 3, about 610 tracks after the straps, about 2,040 in all (49%). The same holds below the
spine. The rows also carry the wiring of the queue logic placed there. No global route of the
revised unit is recorded yet to check these figures.

Tile size
^^^^^^^^^

Synthesis of the tile at the frozen RTL (`make tile-synth` with the flow of 2e02800) gives 35,819
cells, 8,408 of them flops, on 5,668.7 um2. The first estimate for the revised path was about
9,500 flops and 5,260 um2 in about 29,000 cells. The flops come in below it mainly because a slot
keeps a survivor flag for each lane and no place, and the window holds eight entries, not 32. The
cells stay above the planned 29,000 at the smallest accepted window depth (see Filter). The
group-channel tile had 37,714 cells.

The tile's floorplan script counts every flop at the area of its scan twin, takes the core at 66%
of that area, and solves for the tile of w by h um whose unit is 1:3, that is
8h + 252.84 = 3(w + 10), with the core 0.54 um inside the die. The tile is never narrower than the
SRAM columns and channels (175.104 um). The height is then a whole number of 2.16 um, on the side
of the root that gives the unit aspect closer to 3, and the width the least multiple of 0.432 um
that keeps 66%. For the frozen RTL the scan netlist takes 6,281.7 um2, the core needs 9,517.7 um2,
the root is 202.91 by 48.24 um, and the tile is 206.064 by 47.52 um (9,792 um2), which fills its
core to 65.99%. You can rerun the derivation after any change of the RTL, because the script takes
the area from the netlist each time.

Routed at that outline, the tile has 44,127 cells, 2,169 of them for hold, and no routing
violation. The flow's own timing gives +2.0 ps of setup at SS and +10.2 ps of hold at FF, and the
clock tree has a mean insertion delay of 294 ps at SS with 19.3 ps of skew (run record "Tile on
the lane channels"). The 265 lane pins and 297 output pins fit the 47.52 um edges in 25.4 um and
28.5 um.

Spine size
^^^^^^^^^^

Synthesis of the top at the frozen RTL (`make fcu-synth` with the flow of 2e02800) gives 87,183
cells, 28,277 of them flops, on 23,605.4 um2 with the SRAMs, of which the top's own standard cells
take about 14,800 um2. The estimate was about 25,800 flops and about 69,500 cells of the top's
own logic on 13,300 um2, against the 38,000 cells planned. Most of the flops are the 256 queues of
six 13-bit entries (19,968). The planned size is corrected from synthesis, not trimmed to fit.

Once placed and repaired, the top's cells are expected to take about 18,000 um2, which at 65% needs
about 27,700 um2 of rows. The four channels give about 13,500 um2 between the SRAM halos, and rows
of 36.72 um above and below the columns about 15,000 um2 more. The first estimate had put the
queues in the channels alone and needed 75% of a 27 um channel, over the 70% that the floorplan
check allows (review R21). With the rows above and below taking the rest, the placement of the unit
at 2e02800, with 27.0 um channels, filled the channels to between 53.5% and 56.1%.

Pins
^^^^

========================== ========= ================================= ========== ==========
Edge                       Signals   Layer and pitch                   Length     Edge
========================== ========= ================================= ========== ==========
Tile west (lanes)          265       M4, 0.096 um (two tracks)         25.4 um    47.52 um
Tile east (outputs)        297       M4, 0.096 um                      28.5 um    47.52 um
Tile spine-facing          321       M3, 0.072 um (two tracks)         23.1 um    206.064 um
Unit west, per tile        265       M4, 0.096 um, level with tile     25.4 um    47.52 um
Unit west, `clk`, `rst_n`  2         M4, at the centre of the spine
Unit east, per tile        297       M4, 0.096 um, level with tile     28.5 um    47.52 um
Unit north                 159       M5, 0.096 um                      15.3 um    216.432 um
========================== ========= ================================= ========== ==========

The unit has 4,657 pins, with 2,122 on the west edge, 2,376 on the east edge and 159 on the north
edge (77 for the register port and 82 for test). The spine-facing edge of a tile carries its
visited port (152 request, 32 credit and 64 response signals), 33 configuration bits,
`lane_stop`, `tile_clear`, `tile_idle`, 25 event-count bits, the clock, reset and test inputs, and
its four chain pairs.

M7 over the innermost tile
^^^^^^^^^^^^^^^^^^^^^^^^^^

The channels of the outer tiles cross the inner ones on M7, which runs vertically at a 0.064 um
pitch. A 206.064 um tile lies under 3,220 M7 tracks. The grid has an M7 strap of 0.544 um each
5.4 um, alternating VDD and VSS, and its straps and the vias between M6, M7 and M8 inside them
take 13.1% of the tracks, which leaves 2,797.

Tile 3, the innermost upper tile, is crossed by the visited ports of tiles 0 to 2, each of 152
request, 64 response and 32 credit wires, 744 in all, and by their other spine-facing signals and
the signals from the north edge to the spine. The estimate was about 1,060 signals. The track
count of the placed unit at 2e02800 gives 884 nets over tile 3 and over tile 4, 31.6% of the free
tracks. The group channels needed 304 visited wires a tile and about 1,230 signals over tile 3.
Any grid added later goes on M8 and M9, not on M6 or M7.

Clock tree
----------

`clk` enters on the west edge at the height of the spine and feeds a root at its centre. A
balanced trunk on M7 with a double-width, double-spacing rule reaches the clock pin of each tile,
at the middle of its spine-facing edge. The pins lie about 110, 162, 215 and 268 um from the root
for tiles 3 to 0 (and 4 to 7). The trunk has the same number of buffer stages to each pin, and the
branches to the inner tiles get added delay until the eight pins arrive within 10 ps of each other
at SS. The tree of the spine is balanced to the pin arrival plus the internal insertion delay of
the tile, taken from its timing view. The SRAM clock pins hang on the register tree of the spine,
not on a separate macro tree. Clock gates with a test enable gate the batch slots, the window, the
queues and the bank registers. The flat timing run reports the skew between the registers of the
tiles and those of the spine.

Power grid
----------

VDD bumps lie on a 50 um square grid over the whole outline, and VSS bumps on the same grid offset
by 25 um in both axes, at the centres of the VDD squares. The bump map centres a 25 um lattice of 9
by 25 points on the 216.432 by 635.04 um outline, with VDD on the even rows and columns and VSS on
the odd ones, which gives 65 VDD and 48 VSS bumps of 16 um. Neighbouring bumps are 35.4 um apart.
The bumps are the only feed points of the IR analysis of the top. Each is modelled as three points,
5.3 um apart, on every M9 strap of its rail that lies under its pad, and the sign-off configuration
includes these points as generated from the grid by the flow.

======= ============ ========================================== ======================================
Layer   Direction    Straps                                     Serves
======= ============ ========================================== ======================================
M1, M2  horizontal   0.018 um rails on all rows                 Cells
M5      vertical     0.12 um, VDD and VSS pair every 2.16 um    Tiles (their supply pins), spine cells
                                                                and SRAMs
M6      horizontal   0.288 um, pair every 4.32 um               Tiles and spine
M7      vertical     0.544 um, pair every 5.4 um                Tiles and spine
M8      horizontal   2.0 um, pair every 6.4 um                  Whole unit, 63% of the layer
M9      vertical     1.8 um, pair every 6.4 um                  Whole unit, 56% of the layer
======= ============ ========================================== ======================================

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 one of 0.114 um, as the
spacing rules need. The SRAMs are placed in R0 and MY, so their M4 supply stripes run horizontally
across the full 8.3 um width of each macro, one stripe per rail every 0.768 um. The M5 straps of
the unit's grid run over the SRAM columns at their normal pitch and cross every stripe, so three
or four straps of each rail land on every stripe of an SRAM through M4 to M5 vias, and the SRAMs
need no straps of their own. Each tile is fed by the M6 straps dropped onto its M5 supply pins.
M7 straps come twice as often as the tiles need, and M8 and M9 are near their widest, because
the spine's SRAMs draw their current through M5 to M9 in a small area. The grid is set at
floorplan and is not thinned later.

The drop limit is 3% per rail at 1.25 times the power of the workload. Sign-off computes the drop
at the power of the workload, and static drop scales with current. The share of each level at the
margin load is therefore divided by 1.25 in its limits. The drops of the two levels add.

======================================== ========================== =========================
Level                                    Share at 1.25 × workload   Limit at workload power
======================================== ========================== =========================
`fcu_tile`, its pins to its cells        0.5%                       0.4%
`fcu`, bumps to tile pins and cells      2.5%                       2.0%
Total                                    3.0%                       2.4%
======================================== ========================== =========================

The percentages are of the supply at the power corner of sign-off, the typical one (0.7 V). A
script of the project renders the IR maps at the margin load.

Power and IR estimate
^^^^^^^^^^^^^^^^^^^^^

The estimate takes the register counts above, about 2 fJ for each clocked flop in a cycle, 1 fJ
for each gate toggle at 20% activity, and the slots and queues gated except when written. A tile
then takes about 14 mW and the logic of the top about 20 mW. With 64 mW for the SRAMs, the unit
takes about 196 mW. The spine carries about 84 mW on 27,500 um2 (3.1 W/mm2), and the tiles about
1.9 W/mm2.

In the spine, each VDD bump feeds 2,500 um2, about 10.9 mA. M8 and M9 give each rail a quarter of
each layer at about 0.4 Ω/sq (sign-off's 0.01 kΩ/um at the 0.04 um minimum width, since the kit
gives these layers no resistance). Each rail then spreads through about 1.6 Ω/sq, or 1.3 Ω/sq with
M6 and M7. Spreading from a feed of about 5 um radius to the edge of its cell drops about 2.8 mV.
The segments down to the cells (M7 between M8 straps, M6 between M7 straps, M5 between M6 straps,
and the rails) add about 0.7 mV, and over an SRAM the M5 straps between M6 straps add about 0.2 mV.
The drop in the spine is then about 3.5 mV, 0.5% of 0.7 V, against the 2.0% of the unit. Taken as
a single point per bump, the spreading term grows to about 8.1 mV and the drop to about 1.3%,
which still fits. Over the tiles the drop of the top is about 2.1 mV (0.3%).

Inside a tile, fed along its M5 pins, the rails and the via stacks from M2 to M5 drop about
0.15 mV, 0.02% against 0.4%. The drop along the M5 straps of the tile between the M6 straps of the
top, about 0.05 mV, falls in neither analysis when the top takes the current of the tile at its
pins, and the margin covers it.

This estimate was made for the spine of the first floorplan, 150.1 um high, and has not been
redone for the revision. The power and drop of the unit have been measured only on the group
channels so far.

Estimates and measured figures
------------------------------

The first column gives the estimate for the revised request and response path, from the
architecture and the ASAP7 views. The second gives the figure measured on the RTL frozen at
689cb12, with its run, or says that it has not been measured yet.

======================================= ======================== ===========================================
Figure                                  First estimate           Measured
======================================= ======================== ===========================================
Tile cells, flops and cell area         29,000, 9,500,           35,819, 8,408, 5,668.7 um2 (synthesis,
                                        5,260 um2                flow of 2e02800)
Tile core at 66%                        about 7,970 um2          9,517.7 um2 in 206.064 by 47.52 um,
                                                                 65.99% (floorplan, 2e02800)
Top cells, flops and cell area          69,500, 25,800,          87,183, 28,277, 23,605.4 um2 with the
                                        13,300 um2               SRAMs (synthesis, flow of 2e02800)
Spine channel width and fill            27 um, about 75%         27.0 um, 53.5% to 56.1% (placement of the
                                                                 unit, 2e02800), now 27.056 um
M7 demand over tile 3                   about 1,060 signals      884 nets, 31.6% of the free tracks
                                                                 (placed unit, 2e02800)
East-west request wires above the spine about 990, 49% of tracks Not measured, no global route recorded
Unit power                              about 196 mW             Not measured on the revision
Drop in the spine at workload power     0.5% (1.3% point-fed)    Not measured on the revision
Culled throughput                       not estimated (≥ 63.5)   63.99 IDs per cycle (bench, 006b5fa)
Latency without contention              14 cycles                14 cycles (bench, 006b5fa)
======================================= ======================== ===========================================

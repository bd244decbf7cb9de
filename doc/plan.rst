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
test-and-set request per survivor over eight group channels to the spine, which lies between the
upper and the lower tiles. There the bank of the vertex sets its bit and answers whether the bit
was clear. Once all survivors of the oldest batch in a tile have their answers, the tile compacts
the new vertices and emits them.

Tile pipeline
-------------

Each stage loads its register at the edge given, counted from the edge at which the batch is
accepted. The request stages follow the last of four survivors in one bank group, which is the
slowest case without bank contention.

===== =================================================================================
Edge  Register loaded
===== =================================================================================
0     Lane register (the batch is accepted)
1     Partition check, batch compare, first window compare
2     Second window compare with the bypass, class of each lane decided
3     Bank hash, batch slot written
4     First request of a group channel
7     Fourth request of the same group channel
8     Spine queue for the tile and bank
9     Bank register after the grant and crossbar
10    SRAM read address
11    Bit select and forward into the response register, masked write of the row
12    Response at the tile's entry register
13    Slot flags (answered, new)
14    Compaction register
15    Output register with the append offset
===== =================================================================================

The output is first offered at edge 16, and the latency without bank contention is therefore 16
cycles against the limit of 18. At most two register stages may be added for timing, on the
request or response link or in the crossbar, and only for all tiles alike, to keep the round trip
fixed.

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
   included. The window holds `WINDOW_DEPTH` entries (32 planned, 8 to 48 accepted). The build sets 8, the
   accepted depth nearest the planned 29,000 cells a tile: the first synthesis gave 45,732 cells at 32
   entries and 37,272 at 8.

Hash and slot write
   Bank, row and bit follow the map in the Cero-FCU interface, section Vertex numbering. The bank
   group is bank bits 2 to 0, which spreads an aligned run of eight consecutive indices over all
   eight group channels. The batch is written into the next of 32 slots with eight local indices
   and five flags per lane (valid, survivor, issued, answered, new). A batch without survivors
   still takes a slot to keep the outputs in order.

Request issue
   A group channel sends at most one request per cycle. It takes the oldest unissued survivor of
   its group from the eight oldest slots that still hold one, and only if the tile holds a credit
   for the bank of that survivor. The tile holds two credits for each of the 32 banks. A request
   carries the bank within the group, row, bit and a tag of slot and lane (24 bits with its valid).

Response
   A group channel returns at most one response per cycle, with its tag and the `new` flag, which
   is written into the slot.

Compaction and append
   When all survivors of the oldest slot are answered, its new vertices are compacted in lane
   order onto output lanes 0 upward and loaded into the output register with the append offset.
   The offset adds the count of each output taken and is zeroed by a clear. This add and select is
   one of the two one-cycle loops. The output register holds while `out_ready` is low. A slot with
   no new vertex frees without an output cycle. The tile is idle when its accepted and retired
   batch counts are equal and the output register is empty. The idle flag is formed from
   registers and the accept of the current cycle. It falls at the edge that captures a batch and
   rises one or two cycles after the last batch has left, which keeps `out_ready`, which enters on
   the east edge, away from the flag at the spine-facing edge.

Event counts
   In each cycle the tile sends the number of accepted, foreign, batch-duplicate,
   window-duplicate, hit and new lanes (four bits each) and a stall bit, all from registers.

Top
---

Request queues
   At the spine each tile has a two-entry queue for each bank, 256 queues in all. A queue is
   written from the group channel of its tile and returns one credit to the tile when an entry
   leaves. With two credits per tile and bank a queue cannot overflow.

Joint grant per group
   The four banks of a group choose together in each cycle. Each bank grants, round-robin, one of
   the tiles whose queue for it is not empty, and no tile gets two grants in one group in the same
   cycle. A group channel of a tile therefore gets at most one grant per cycle, and a queue head
   that waits for a busy bank does not keep the other banks of its group idle.

Bank test-and-set
   A granted request is loaded into the bank register, and its row is read at the next edge. In
   the following cycle the bit is selected from the read word and loaded into the response
   register, while the row is written with that bit set by a masked write. The write does not
   depend on the read. A read of the same row taken at the edge of that write returns the old
   word. The bank therefore compares, one cycle ahead, the row and bit of each request with those
   of the request before it, and the registered match is ORed into the selected bit. One stage of
   forwarding is enough because the read after that sees the written word. The SRAM model returns
   the stored word for a read and a write of one row at the same edge, and the bank relies on no
   other collision behaviour.

Response and credit return
   The response goes back on the group channel of its tile. Its latency from the grant is the same
   for all banks and tiles. A channel that received at most one grant per cycle then also receives
   at most one response per cycle. A credit goes back through a register in the spine and the entry
   register of the tile, and the credit loop takes about five cycles from one issue to the next
   issue on that credit.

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

   A core reset must not erase a write whose acknowledge is still on its way to `reg_ack`. The
   core reset is therefore also synchronized to `reg_clk`, where it stops `reg_ack` from rising,
   and that view of it is brought back into the core domain as the reset of the register file.
   The register file is thus reset only after `reg_ack` has stopped rising. The core keeps each
   access until `reg_ack` is known to have risen, through a third synchronizer from `reg_ack`
   back to `clk`. A rise before the stop arrives there at least one `reg_clk` cycle ahead of the
   register file's reset, because both cross by two flops. While the core reset is in the tiles'
   pipeline or the register file, the core performs nothing and withdraws an acknowledge that
   has not reached `reg_ack`. When the register file's reset arrives, an access whose `reg_ack`
   never rose is set to be performed again after the reset.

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

The latency table above gives 16 cycles. Four survivors in one group take three cycles more on
their channel than a batch spread over the groups, and the table counts them. Bank contention
adds queueing beyond this and is outside the bound.

The unit takes 64 IDs per cycle. On a stream that the tiles cull by two thirds, about 21.3
survivors per cycle remain. Each of the 32 banks is then loaded to about 0.67, and each group
channel to about 0.33. Three other limits stay clear of this load.

- A tile that accepts one batch per cycle holds as many batches as its mean latency in cycles. The
  32 slots cover a mean latency of up to 32 cycles, twice the contention-free 16.
- Two credits per tile and bank over a five-cycle loop allow 0.4 requests per cycle, against a
  mean of 0.083 per tile and bank on the culled stream.
- With one queue per tile and group, a head waiting for a busy bank idles the others, and the
  banks saturate near 76% (3 − √5). Queues per bank with the joint grant remove that limit.

A queueing estimate of this arrangement gives about 63.9 IDs per cycle on the culled stream, and
about 29 IDs per cycle with the banks 92% busy on distinct random IDs. The bench measures the real
figures.

======================== =================================================================== =======
Figure                   Run and what it measures                                            Limit
======================== =================================================================== =======
culled_ids_per_cycle     `culled`: IDs accepted per cycle over 2,000 cycles after a           ≥ 63.5
                         500-cycle warm-up, all 64 lanes offering in each cycle, two of
                         every three IDs repeating the batch or recent survivors of the tile
latency_cycles           `latency`: largest accept-to-output latency without bank             ≤ 18
                         contention, with four survivors in one group and aligned runs
workload_ids_per_cycle   `workload`: 32 new IDs per cycle placed one per bank (four per       aim 64
                         tile in four groups, rotated over the tiles), the other 32 lanes
                         repeating recent survivors or lanes of the batch
bank_busy_pct            `workload`: share of bank cycles with a test-and-set                 aim 100
======================== =================================================================== =======

The workload run gives the activity for power and IR drop.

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
10 um of wire. The lane ports of the tile are therefore constrained at 340 ps and its output ports
at 370 ps. All spine-facing tile ports are registered inside the tile, and its SDC gives them
400 ps outside, which leaves the tile about 320 ps from its register to the pin or back. The top
spends the 400 ps on the repeated M7 link from an outer tile to the farthest spine channel, about
315 um, and on the queue write or the launch of a response at the spine. The flat timing run
across both levels checks the split.

The two one-cycle loops have these budgets at SS:

- In the test-and-set, 718.7 ps remain after uncertainty. The SRAM takes 240 ps from clock to
  data (218 ps derated by 10%), which leaves about 440 ps after OCV for the 64-to-1 bit select,
  the forward OR and the setup of the response register.
- The append offset is a 32-bit add of the output count and a select for the clear, from the
  offset register back to itself. `out_ready` arrives late and enters at the select.

=============================== ================== =========================== =================
Crossing                        Direction          Scheme                      Bound
=============================== ================== =========================== =================
Register request                reg_clk to clk     Two-flop synchronizer       0.74 ns
Write flag, address, write data reg_clk to clk     Held stable by handshake    0.74 ns
Core acknowledge                clk to reg_clk     Two-flop synchronizer       0.74 ns
Read data                       clk to reg_clk     Held stable while acked     0.74 ns
`rst_n`                         pin to clk         Two-flop synchronizer       0.74 ns
`reg_rst_n`                     pin to reg_clk     Two-flop synchronizer       0.74 ns
`reg_rst_n`, core side          pin to clk         Two-flop synchronizer       0.74 ns
`rst_n`, register side          pin to reg_clk     Two-flop synchronizer       0.74 ns
Register file reset             reg_clk to clk     Two-flop synchronizer       3.24 ns
`reg_ack` returned              reg_clk to clk     Two-flop synchronizer       3.24 ns
=============================== ================== =========================== =================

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

The tile at the frozen RTL has 7,233 flops, so a tile chain holds about 1,808. The top stitches
its `clk` flops into chains 32 to 38 and its `reg_clk` flops into chain 39, so that no chain
passes between the two clocks, and the longest top chain holds about 2,200 flops. A full load at
10 ns takes about 22 us. The ASAP7 scan flop has only an inverted output, and the shift
simulation reads each chain's inversion from the netlist rather than assuming it. In shift mode
the tester drives `clk` and `reg_clk` at 10 ns, and chain 39's ends are timed against `reg_clk`.
No chain ends on the first stage of a synchronizer. `scan_en` opens all clock gates and is buffered as a tree.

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

================================= ===================== ============================================
Region                            Size (um)             Contents
================================= ===================== ============================================
Unit                              215.6 by 628.6        Eight tiles and the spine, about 1:3
Tile                              205.2 by 54.0         200 rows of 0.27 um
Channel between tiles             5.0                   Top routing and buffers
Channel between tile and spine    5.0                   Turn of the visited ports onto M6 and M7
Spine                             215.6 by 150.1        32 SRAMs in eight columns, four 20 um channels
West, east and north margins      5.0                   Port buffers
================================= ===================== ============================================

The outline is 5 + 2 × (4 × 54.0 + 3 × 5) + 5 + 150.1 + 5 = 627.1 um high, rounded up to a
multiple of 2.16 um (628.56 um), and 205.2 + 10 = 215.2 um wide, rounded up to a multiple of
0.432 um (215.57 um). The aspect is then 1:2.92. The south edge has no pins, and tile 7 sits on
it.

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
both face a common 20 um channel. The four SRAMs of a column are stacked without gaps, and the
pairs stand back to back.

================================= ========================================================
Figure                            Value
================================= ========================================================
Width of the columns              8 × 8.36 + 4 × 20 = 146.9 um
Height of the columns             4 × 33.6 = 134.4 um
Rows above and below the columns  (150.1 + 2 × 5 − 134.4) / 2 = 12.9 um on each side
Rows beside the columns           (215.6 − 146.9) / 2 = 34.4 um on each side
================================= ========================================================

The columns sit at the centre of the spine. Each channel holds the queues, arbiters and bank
registers of its two groups and the hold buffers of their SRAM inputs, and it runs straight from
the upper to the lower tiles, so the requests of every tile enter it from its ends. The logic of
the top that serves all groups (sequencer, register file, counters) takes the rows above, below
and beside the columns. Every macro is shifted so that the pins of all its layers lie on their
routing tracks at once, which for the tile means a shift that suits both its M3 pins and its M5
clock pin. Rows narrower than 14 um beside a macro get no tap cells.

The SRAMs' M4 supply stripes run across each macro at a 0.384 um pitch, and the unit's M5 straps
cross them. Each SRAM lies under four pairs of straps, and the grid places an M4 to M5 via at each
crossing of a strap with a stripe of its own rail, 176 on each rail of an SRAM. The check of the
placed unit fails on any SRAM that is turned by 90 degrees, and on a column that is out of order
or whose pins do not face its channel.

Tiles route on M1 to M5, and the top on M1 to M7. M8 and M9 carry power only.

Tile size
^^^^^^^^^

========================================================= =========
Tile registers                                            Flops
========================================================= =========
Lane register (8 IDs of 32 bits, 8 valid)                 264
Filter stages (indices, flags, window match vectors)      about 600
Window (32 entries of 18 bits, 32 valid)                  608
Batch slots (32 × 8 lanes × (18 + 5))                     5,888
Slot pointers and batch counts                            about 30
Request registers (8 channels × 24)                       192
Credit counters (32 banks × 2)                            64
Response registers (8 channels × 10)                      80
Compaction, output register and append offset             480
Configuration, reset entry, event counts                  about 90
Total                                                     about 8,300
========================================================= =========

As scan flops (SDFHx1, 1.35 by 0.27 um, 0.3645 um2) these take about 3,020 um2. The other 20,700
of the 29,000 planned cells, at about 0.09 um2 each (a NAND2 takes 0.058 to 0.087 um2, an XOR2
0.131 um2), add about 1,860 um2, and clock gates and taps about 40 um2. A tile then needs about
4,930 um2 of cells, and 7,470 um2 at 66%, which a tile of 172.8 by 43.2 um (7,465 um2) gives. The
earlier estimate of 162 by 43 um would sit at about 71%, because it counted about 7,500 flops and
left out the filter stages and the output side.

The tile's floorplan script replaces this estimate with the synthesized netlist. It counts every
flop at the area of its scan twin, takes the core at 66% of that area, and solves for the tile
of w by h um whose unit is 1:3, that is 8h + 195.1 = 3(w + 10), with the core 0.54 um inside the
die. The height is then a whole number of 2.16 um, on the side of the root that gives the unit
aspect closer to 3, and the width the least multiple of 0.432 um that keeps 66%. The first
synthesis with registered issue and output paths gave 45,700 cells and 7,121 um2 with scan
flops, so the core needs 10,789 um2, the root is 201.5 by 54.9 um, and the tile is 205.2 by
54.0 um. Placement repair adds about 5% of cells, and the placed tile fills 69.5% of its core.
You can rerun the derivation after any change of the RTL, because the script takes the area
from the netlist each time. With the window depth set to 8 (CI at e32b304) the tile came to
6,140 um2 with scan flops, a core of 9,302 um2, and an outline of 192.7 by 49.7 um, which makes the
unit 203.0 by 594.0 um (1:2.93). The tables of this section still give the figures of the
205.2 by 54.0 um tile at depth 32. On the smaller tile the 265 lane pins and 297 output pins
still fit their 49.7 um edges, in 25.4 um and 28.5 um.

Spine size
^^^^^^^^^^

The queues hold 256 × 2 entries of 21 bits (row, bit and tag), 10,752 flops, and their valid bits
and pointers add 768. Bank registers, forward and response stages add about 60 flops per bank, the
response and credit returns about 900, and the register file, counters, crossings and sequencer
about 800. The top then has about 15,200 flops (5,520 um2) and, with the other 23,000 of its
38,000 planned cells, about 7,580 um2 of cells.

Each 20 um channel leaves about 18 by 134.4 um for cells between the SRAM halos, 2,420 um2. The
four channels give about 9,700 um2, and the rows above, below and beside the columns, the two 5 um
gaps included, about 14,800 um2 more, so the cells of the top fill about 30% of the spine. The two
groups of one channel need 2,880 queue flops, about 1,050 um2, which is 43% of the channel. The
floorplan check holds each channel between 10% and 70% full, and the first placement in columns
filled them to between 44% and 50%.

Pins
^^^^

========================== ========= ================================= ========== ==========
Edge                       Signals   Layer and pitch                   Length     Edge
========================== ========= ================================= ========== ==========
Tile west (lanes)          265       M4, 0.096 um (two tracks)         25.4 um    54.0 um
Tile east (outputs)        297       M4, 0.096 um                      28.5 um    54.0 um
Tile spine-facing          377       M3, 0.072 um (two tracks)         27.1 um    205.2 um
Unit west, per tile        265       M4, 0.096 um, level with tile     25.4 um    54.0 um
Unit west, `clk`, `rst_n`  2         M4, at the centre of the spine
Unit east, per tile        297       M4, 0.096 um, level with tile     28.5 um    54.0 um
Unit north                 159       M5, 0.096 um                      15.3 um    215.6 um
========================== ========= ================================= ========== ==========

The unit has 4,657 pins, with 2,122 on the west edge, 2,376 on the east edge and 159 on the north
edge (77 for the register port and 82 for test). The spine-facing edge of a tile carries its
visited port (192 request, 32 credit and 80 response signals), 33 configuration bits,
`lane_stop`, `tile_clear`, `tile_idle`, 25 event-count bits, the clock, reset and test inputs, and
its four chain pairs.

M7 over the innermost tile
^^^^^^^^^^^^^^^^^^^^^^^^^^

The channels of the outer tiles cross the inner ones on M7, which runs vertically at a 0.064 um
pitch. A 205.2 um tile lies under 3,206 M7 tracks. The grid has an M7 strap of 0.544 um each
5.4 um, alternating VDD and VSS, and a strap with its spacing blocks about 10 tracks. The 38 straps
over the tile take 380 tracks, and the vias between M6, M7 and M8 lie inside them. Three clock
trunks with a double-width rule take about 15 more, which leaves about 2,810 tracks.

Tile 3, the innermost upper tile, is crossed by the spine-facing signals of tiles 0 to 2 (368 each
without the clock and the chains, 1,104 in all) and by the signals from the north edge to the
spine, namely 77 for the register port, `scan_en` and `test_mode`, the 16 chain wires of the top
and the 32 of the lower tiles. That is about 1,230 signals, 44% of the free tracks. Tile 4 carries
about 1,130. Any grid added later goes on M8 and M9, not on M6 or M7.

Clock tree
----------

`clk` enters on the west edge at the height of the spine and feeds a root at its centre. A
balanced trunk on M7 with a double-width, double-spacing rule reaches the clock pin of each tile,
at the middle of its spine-facing edge. The pins lie about 80, 139, 198 and 257 um from the root
for tiles 3 to 0 (and 4 to 7). The trunk has the same number of buffer stages to each pin, and the
branches to the inner tiles get added delay until the eight pins arrive within 10 ps of each other
at SS. The tree of the spine is balanced to the pin arrival plus the internal insertion delay of
the tile, taken from its timing view. The SRAM clock pins hang on the register tree of the spine,
not on a separate macro tree. Clock gates with a test enable gate the batch slots, the window, the
queues and the bank registers. The flat timing run reports the skew between the registers of the
tiles and those of the spine.

Power grid
----------

VDD bumps lie on a 50 um square grid over the whole outline, and VSS bumps on the same grid
offset by 25 um in both axes, at the centres of the VDD squares. The bump map centres a 25 um
lattice of 9 by 26 points on the 222.9 by 663.1 um outline, with VDD on the even rows and columns
and VSS on the odd ones, which gives 65 VDD and 52 VSS bumps of 16 um. Neighbouring bumps are
35.4 um apart. The bumps are the only feed points of the IR analysis of the top. Each is modelled
as three points, 5.3 um apart, on every M9 strap of its rail that lies under its pad, and the
sign-off configuration includes these points as generated from the grid by the flow.

======= ============ ========================================== ======================================
Layer   Direction    Straps                                     Serves
======= ============ ========================================== ======================================
M1, M2  horizontal   0.018 um rails on all rows                 Cells
M5      vertical     0.12 um, VDD and VSS pair every 2.16 um    Tiles (their supply pins), spine cells
                                                                and SRAMs
M6      horizontal   0.288 um, pair every 4.32 um               Tiles and spine
M7      vertical     0.544 um, pair every 10.8 um               Tiles and spine
M8      horizontal   1.6 um, pair every 6.4 um                  Whole unit, half the layer
M9      vertical     1.6 um, pair every 6.4 um                  Whole unit, half the layer
======= ============ ========================================== ======================================

Vias between M6 and M7 use a cut pitch of 0.078 um, and between M8 and M9 one of 0.114 um, as the
spacing rules need. The SRAMs are placed in R0 and MY, so their M4 supply stripes run horizontally
across the full 8.3 um width of each macro, one stripe per rail every 0.768 um. The M5 straps of
the unit's grid run over the SRAM columns at their normal pitch and cross every stripe, so three
or four straps of each rail land on every stripe of an SRAM through M4 to M5 vias, and the SRAMs
need no straps of their own. Each tile is fed by the M6 straps dropped onto its M5 supply pins.
The grid is set at floorplan and is not thinned later.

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

Estimates and the runs that replace them
-----------------------------------------

Nothing on this page is measured yet. Each figure below is a first estimate from the architecture
and the ASAP7 views, and the run named replaces it.

========================================= ========================= ====================================
Figure                                    First estimate            Replaced by
========================================= ========================= ====================================
Tile flops and cell area                  8,300, 4,930 um2          Synthesis of `fcu_tile`
Tile utilization                          66% at 172.8 by 43.2 um   Floorplan of `fcu_tile`
Top flops and cell area                   15,200, 7,580 um2         Synthesis of `fcu`
M7 demand over tile 3                     about 1,230 signals       Floorplan track count, global route
Unit power                                about 196 mW              Sign-off power on the workload run
Drop in the spine at workload power       0.5% (1.3% point-fed)     IR run on the placed unit
Culled throughput                         63.9 IDs per cycle        `culled` run
Latency without contention                16 cycles                 `latency` run
========================================= ========================= ====================================

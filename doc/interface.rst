Cero-FCU interface
==================

Cero-FCU takes batches of eight 32-bit vertex IDs on each of eight tiles, drops the IDs that
belong to another partition, that repeat within the batch or that repeat a recent survivor of the
same tile, and tests the rest against a visited bitmap of 256K bits. Each vertex that is new in the
current traversal is emitted once, by exactly one tile, in the order in which its tile accepted the
batches. This page gives what is seen at the ports and registers of the unit (`fcu`) and of one
tile (`fcu_tile`), fully enough to verify from.

All core-domain signals are sampled at the rising edge of `clk`. A "cycle" is one period of
`clk` unless a register-port clock cycle is named.

Vertex numbering
----------------

An ID is split into a partition number and a local index.

========== ======== =========================================================
Field      Bits     Use
========== ======== =========================================================
partition  31:18    Must equal the working PARTITION value, else the ID is foreign
local      17:0     Index into the unit's 256K-bit visited bitmap
========== ======== =========================================================

The bitmap is held in 32 banks of 128 rows of 64 bits. A local index `L` and the working hash seed
`S` (18 bits) give its bank, row and bit::

    mixed[12:0] = L[17:5] ^ S[12:0]
    fold[4:0]   = mixed[4:0] ^ mixed[9:5] ^ {2'b00, mixed[12:10]} ^ S[17:13]
    bank[4:0]   = L[4:0] ^ fold
    row[6:0]    = L[17:11]
    bit[5:0]    = L[10:5]

The map from `L` to (bank, row, bit) is one-to-one for every seed, since row and bit keep L[17:5]
and bank then gives back L[4:0]. Eight consecutive local indices that start at a multiple of eight
fall in eight different banks. A seed only renames the banks, so two local indices share a bank
under every seed or under none.

Lane input
----------

Each tile `t` (0 to 7) has its own lane port. In `fcu` the tile's signals are the slices of the
unit's buses shown.

=================== ===== ====== ===================================================
Port (fcu)          Width Dir    Tile t's slice and meaning
=================== ===== ====== ===================================================
lane_valid          64    in     [8t+7:8t], lane k of the batch holds an ID
lane_id             2048  in     [256t+32k+31:256t+32k], ID of lane k
lane_ready          8     out    [t], tile t takes a batch at this edge
=================== ===== ====== ===================================================

A batch is accepted at a rising edge where `lane_ready[t]` is 1 and `lane_valid[8t+7:8t]` has any
bit set. The batch is taken whole. Lanes whose valid bit is 0 are ignored, and valid bits need not
be contiguous. `lane_ready` is driven from a register and does not depend on `lane_valid` in the
same cycle. It is 0 during reset, during a clear, and while the tile has no room for another batch.
A batch offered while `lane_ready` is 0 is not taken, and the sender can hold or change it.

Filtering
---------

The lanes of an accepted batch are classified in this order. Each valid lane falls in exactly one
class, and each class has a counter.

1. Foreign: ID[31:18] differs from the working PARTITION. The lane is dropped and the sticky
   STATUS.FOREIGN_SEEN bit is set.
2. Batch duplicate: a lower lane of the same batch that is valid and not foreign has the same
   local index.
3. Window duplicate: the working window enable is 1 and the tile's window holds the local index.
4. Survivor: every other valid lane. Its local index is sent to its bank.

A survivor is then a bitmap hit if its bit was already set in this traversal, and new otherwise.
Only new vertices are emitted.

The window of each tile holds the local indices of the last `WINDOW_DEPTH` survivors of that tile
(8 in this build; the parameter accepts 8 to 48), newest first. After the filtering of each batch,
its survivors are pushed in ascending lane order, so the highest surviving lane becomes the newest
entry, and the oldest entries fall out. Each batch is compared with the window exactly as it stands
after the previous accepted batch of the same tile was pushed. The window is updated whether the
window enable is 1 or 0. A clear empties it.

Bitmap test
-----------

Each survivor's bit is tested and set in one atomic step in its bank. The survivor is new exactly
when the bit was 0 before that step. Every local index therefore answers new at most once between
two clears, whichever tiles and batches it arrives in.

Where requests meet on one bit the outcome is:

=================================================== ===============================================
Case                                                Outcome
=================================================== ===============================================
Two tiles send the same vertex in one cycle         Exactly one of them gets new and emits it.
                                                    Which tile is free.
Two tiles send the same vertex in different cycles  Exactly one of them gets new and emits it, the
                                                    one whose request its bank tests first. When
                                                    the latency bound holds for both batches
                                                    (section Latency), that is the tile that
                                                    accepted its batch first. Otherwise the bank's
                                                    round-robin decides, and which tile is free.
One tile, two batches hold the same vertex          The earlier accepted batch gets new, unless it
(after the window has lost it or is disabled)       lost it to another tile first. The later one
                                                    is a bitmap hit.
Requests to one row of one bank on consecutive      Each sees the bits set by every earlier request
cycles                                              to that row, so the second request for the same
                                                    bit is a hit and a different bit is unaffected.
A survivor and a clear                              Cannot meet. A clear starts only when every
                                                    batch has been emitted or dropped.
=================================================== ===============================================

Compacted output
----------------

=================== ===== ====== ===================================================
Port (fcu)          Width Dir    Tile t's slice and meaning
=================== ===== ====== ===================================================
out_valid           64    out    [8t+7:8t], output lane k holds a new vertex
out_id              2048  out    [256t+32k+31:256t+32k], the vertex as {PARTITION, local}
out_offset          256   out    [32t+31:32t], the tile's append offset
out_ready           8     in     [t], the queue writer takes the output at this edge
=================== ===== ====== ===================================================

Each accepted batch with at least one new vertex gives exactly one output. Its new vertices are
placed on output lanes 0 upward in ascending order of their input lane, so `out_valid` is always
of the form 0...01...1. A batch without new vertices gives no output. Outputs of a tile leave in the
order in which the tile accepted the batches.

`out_offset` is the number of vertices that the tile emitted since the last clear, before this
output. It counts modulo 2^32. The queue writer stores output lane k at offset + k.

An output is taken at a rising edge where `out_ready[t]` is 1 and `out_valid[8t+7:8t]` is not zero.
Each such edge takes exactly one output, and the tile can offer its next output from that edge
on, so `out_valid` can stay nonzero from one output to the next. While `out_valid[8t+7:8t]` is
not zero and `out_ready[t]` is 0, the next edge changes none of tile t's `out_valid`, `out_id`
and `out_offset`. No output is dropped, replaced or added while one waits. The only exception is
a core reset, which clears `out_valid` (section Resets).

`out_id` and `out_offset` change only at an edge that loads a new output, and during a core reset.
A lane whose `out_valid` bit is 0 therefore reads as follows.

================================================ ==================================================
Cycle                                            `out_id` of that lane, and `out_offset`
================================================ ==================================================
Some other lane of the tile is valid             {working PARTITION, 18'h00000}. `out_offset` is
                                                 that of the output offered.
No lane of the tile is valid, and the tile has   The values of the last output that the tile
offered an output since the core reset           offered, on every lane, valid or not. A clear
                                                 changes neither.
No lane of the tile is valid, and the tile has   0 on every lane, and `out_offset` 0
offered no output since the core reset ended
During a core reset                              No meaning
================================================ ==================================================

`out_valid` is 0 during reset.

Latency
-------

The latency of a batch is the number of rising edges from the edge at which it is accepted to the
first edge at which its output is offered (`out_valid` not zero).

A batch meets bank contention when two of its survivors are in one bank, or when one of its
requests and a request for the same bank from any tile could be granted in the same cycle. A
request can be granted from the second cycle after it is on the tile's port (section Visited
port), and a bank grants one request a cycle. A tile is idle in a cycle in which every batch that
it accepted has been emitted or has left without an output.

The latency of a batch is at most 18 when no batch that its tile accepted since the tile was last
idle met bank contention, the batch itself included, and `out_ready` of the tile was held at 1
over that time. The condition covers the earlier batches because a tile sends its requests and
emits its outputs in order, so a contended batch can delay every batch behind it. The bound holds
for every batch of an unbounded stream that meets it, including back-to-back batches of one tile
whose survivors fall in the same banks, and a tile that sends one request to the same bank in
every cycle.

Throughput
----------

A tile can accept one batch per cycle. It holds 32 batches in its slots and one more in its output
register. On a stream in which two of every three IDs repeat an ID of the same batch or a recent
survivor of the same tile, all 64 lanes are taken at full rate (at least 63.5 IDs per cycle over
2,000 cycles). The unit performs up to 32 bitmap tests per cycle, one per bank.

Clear
-----

A clear empties the bitmap for the next traversal. It runs after every core reset and whenever
CONTROL.CLEAR is written with 1. It proceeds as follows.

1. `lane_ready` goes to 0 on every tile, at the latest two cycles after the command, and so before
   `reg_ack` rises for the write.
2. The sequencer waits until every batch accepted before that has been emitted or dropped, which
   needs `out_ready`, and until the banks are idle.
3. Every row of all 32 banks is written with zeros (128 cycles).
4. The windows and append offsets are cleared, and the working copies of HASH_SEED, PARTITION and
   CONTROL.WINDOW_ENABLE are loaded from the registers.
5. `lane_ready` returns to 1 on every tile that has room.

STATUS.CLEARING is 1 from the cycle after the command to the cycle in which the lanes reopen, and
during the clear that follows a core reset. A clear command written while a clear runs is merged
into it. A write to HASH_SEED, PARTITION or WINDOW_ENABLE that is acknowledged before the clear
command is acknowledged takes effect at that clear. One acknowledged while STATUS.CLEARING is 1,
or requested before the lanes reopen and acknowledged after, takes effect at that clear or the
next (the order is free). Writes during traffic change nothing until the next clear.

Register port
-------------

The register port runs on `reg_clk` (200 MHz), asynchronous to `clk`.

=========== ===== ==== =====================================================
Port        Width Dir  Meaning
=========== ===== ==== =====================================================
reg_clk     1     in   Register-port clock
reg_rst_n   1     in   Register-port reset, active low
reg_req     1     in   Request, held until `reg_ack` is 1
reg_we      1     in   1 for a write, held with `reg_req`
reg_addr    8     in   Word address, held with `reg_req`
reg_wdata   32    in   Write data, held with `reg_req`
reg_ack     1     out  Acknowledge
reg_rdata   32    out  Read data, valid while `reg_ack` is 1
=========== ===== ==== =====================================================

An access is a four-phase handshake on `reg_clk`. The host raises `reg_req` with `reg_we`,
`reg_addr` and `reg_wdata` stable. The unit performs the access once and raises `reg_ack`, with
`reg_rdata` valid for a read. The host then drops `reg_req`, the unit drops `reg_ack`, and the host
can start the next access in the cycle after `reg_ack` is seen at 0. An access takes at most 12
`reg_clk` cycles while the core is out of reset, counted from the first `reg_clk` edge that samples
`reg_req` at 1 to the edge at which `reg_ack` rises. `reg_rdata` is 0 after a write. Addresses that
are not listed read 0 and ignore writes, and are acknowledged as usual.

===== ================== ====== =========== =================================================
Addr  Name               Access Reset       Fields
===== ================== ====== =========== =================================================
0x00  ID                 R      0x46435501  Unit identifier
0x01  CONTROL            RW     0x00000001  0 WINDOW_ENABLE. 1 CLEAR (write 1 to start a clear,
                                            reads 0). 2 COUNTER_RESET (write 1 to zero every
                                            counter, reads 0).
0x02  STATUS             R/W1C  see fields  0 BUSY (an accepted batch has not been emitted or
                                            dropped, including an output that waits on
                                            `out_ready`). 1 CLEARING.
                                            2 FOREIGN_SEEN (sticky, write 1 to clear).
                                            3 LANES_OPEN (lanes not held by reset or a clear).
0x03  HASH_SEED          RW     0x00000000  17:0 seed for the bank hash
0x04  PARTITION          RW     0x00000000  13:0 partition of this unit
0x05  WINDOW_DEPTH       R      8           The window depth parameter
0x08  ACCEPTED_IDS       R      0           Valid lanes of accepted batches
0x09  FOREIGN_IDS        R      0           Foreign lanes
0x0A  BATCH_DUPLICATES   R      0           Batch duplicates
0x0B  WINDOW_DUPLICATES  R      0           Window duplicates
0x0C  BITMAP_HITS        R      0           Survivors that found their bit set
0x0D  NEW_VERTICES       R      0           Survivors that were new (vertices emitted)
0x0E  STALL_CYCLES       R      0           Sum over tiles of cycles with lane_valid not zero
                                            and lane_ready 0
===== ================== ====== =========== =================================================

Unused bits read 0. The counters are 32 bits wide and wrap. Each tile reports the accepted,
foreign, batch-duplicate and window-duplicate lanes of a batch once they are classified, and its
hits and new vertices when the batch retires, on its count outputs (section Tile port). The
counters add what the tiles report, so after all traffic has drained ACCEPTED_IDS equals the sum
of the five class counters, counted from a core reset or from a COUNTER_RESET that no batch
straddles (below). The counters and STATUS.FOREIGN_SEEN are read as they stand when the access is
performed in the core domain.

COUNTER_RESET zeroes every counter together with the counts still in the adder stages. Let W be
the `clk` cycle in which the core performs the write. Counts that the tiles present on their count
outputs in cycle W + 1 or earlier are lost, wherever they are by then. Every count presented in
cycle W + 2 or later is kept. This holds for all seven counters, STALL_CYCLES included. A batch
whose filter counts are presented by cycle W + 1 and whose hit and new counts come later is
counted in part. No batch straddles the cut if the lanes offer nothing from the moment the host
starts a read of STATUS that returns BUSY at 0 until `reg_ack` rises for the COUNTER_RESET write.
The counters then count exactly the batches accepted after that. STATUS.FOREIGN_SEEN is not
affected.

Resets
------

Both resets are active low and are synchronized inside the unit to their own clock, for assertion
and release alike. The clocks run during reset.

=========== ===================================== ============================================
Reset       Minimum length                        What it clears
=========== ===================================== ============================================
rst_n       16 `clk` cycles and 2 `reg_clk`       Every register of the core domain. This
            cycles (16 `clk` cycles cover both    includes the tiles with their credit and
            at the clocks of this page)           answer entry registers, the link registers,
                                                  queues and bank pipelines, the spine's
                                                  credit registers, the response registers of
                                                  the banks and the group outputs, the
                                                  sequencer, the register file and the
                                                  counters. Not the SRAM contents, which the
                                                  clear that follows zeroes.
reg_rst_n   4 `reg_clk` cycles and 16 `clk`       The register port's `reg_clk` side and the
            cycles                                core side of its handshake.
=========== ===================================== ============================================

The core reset reaches the tiles through a synchronizer and a pipeline, so `lane_ready` and
`out_valid` are 0 from the sixth `clk` edge after `rst_n` falls (the seventh if its synchronizer
resolves late), in the cycle in which the reset reaches the logic behind them. No lane or output
transfer completes in a cycle in which that logic is in reset. A batch accepted before then is
discarded by the reset with everything else in flight. `lane_ready` stays 0 until the clear that
follows the reset reopens the lanes.

A core reset alone leaves the register port working, and `reg_ack` tells the host which accesses
the reset has undone. The register port takes the core reset at the second `reg_clk` edge after
`rst_n` is low, and the register file is reset only after the third.

- `reg_ack` can still rise at the first and second `reg_clk` edges after `rst_n` is low, for an
  access that the core performed before the reset. Such a write is undone by the reset, like
  every write acknowledged earlier, and such a read stands.
- From the third edge on, `reg_ack` never rises while the core is in reset. An access whose
  `reg_ack` has not risen by the second edge is performed again, once, after the core leaves
  reset, even if the core had performed it already, and `reg_ack` rises only then. Its write
  therefore stands, and its read returns values from after the reset.
- A request made during the reset waits and is performed once after it.
- A `reg_ack` that is already 1 when the reset arrives stays 1 until the host drops `reg_req`.

The core leaves reset, for the register port, at most four `reg_clk` cycles after `rst_n` is seen
high, and the access then takes the usual time.

A register-port reset alone stops the handshake. `reg_ack` is 0 from the second `reg_clk` edge after
`reg_rst_n` is low until it rises for the first access after the release. A write that the core
had performed before the reset stands. Traffic on the lanes continues. What follows depends on
`reg_req` at the release:

- If `reg_req` is 0 when `reg_rst_n` rises and stays 0, the access in flight is abandoned, and one
  that the core had not performed is never performed.
- If `reg_req` is 1 when `reg_rst_n` rises and the host holds it until `reg_ack` rises, whether it
  was held through the reset or raised during it, the unit takes it as a new access. It performs
  the access once, with `reg_we`, `reg_addr` and `reg_wdata` as they are then, and raises
  `reg_ack` within 12 `reg_clk` cycles of the first `reg_clk` edge at which `reg_rst_n` is high. A
  write that the core had performed before the reset is then performed a second time. For
  CONTROL.CLEAR that is a second clear (merged into the first if it still runs), for
  COUNTER_RESET a second zeroing, and for STATUS a second clear of FOREIGN_SEEN.
- A host that drops `reg_req` after the release and before `reg_ack` rises breaks the handshake,
  and the access may or may not be performed.

With both resets together each behaves as above. After either reset ends, the host can start an
access in the first `reg_clk` cycle after `reg_rst_n` is seen high, and the lanes take a batch in
the first cycle in which `lane_ready` is 1.

Test ports
----------

=========== ===== ==== ========================================================
Port        Width Dir  Meaning
=========== ===== ==== ========================================================
scan_en     1     in   Shift enable, opens every clock gate. 0 in functional mode
test_mode   1     in   Bypasses the reset synchronizers. 0 in functional mode
scan_in     40    in   Chain inputs. Chains 0 to 31 run in the tiles (four each),
                       chains 32 to 39 in the top
scan_out    40    out  Chain outputs
=========== ===== ==== ========================================================

Tile port
---------

`fcu_tile` is hardened once and placed eight times. Its lane and output ports are those of one
tile above, without the tile index (`lane_valid[7:0]`, `lane_id[255:0]`, `lane_ready`,
`out_valid[7:0]`, `out_id[255:0]`, `out_offset[31:0]`, `out_ready`). The rest faces the spine.

================= ===== ==== ==========================================================
Port              Width Dir  Meaning
================= ===== ==== ==========================================================
clk               1     in   Core clock
rst_n             1     in   Synchronized core reset from the top, active low. The tile
                             registers it once at its entry.
scan_en           1     in   Shift enable
test_mode         1     in   Test mode
scan_in           4     in   Chain inputs
scan_out          4     out  Chain outputs
req_valid         8     out  [l], request channel l carries a request
req_bank          40    out  [5l+4:5l], bank of channel l's request
req_row           56    out  [7l+6:7l], row
req_bit           48    out  [6l+5:6l], bit within the row
credit_return     32    in   [b], one entry of this tile's queue for bank b was freed
rsp_valid         32    in   [b], bank b answers one request of this tile
rsp_new           32    in   [b], with `rsp_valid[b]`, 1 if the bit was clear before
                             the test
cfg_window_enable 1     in   Working copy of CONTROL.WINDOW_ENABLE
cfg_partition     14    in   Working copy of PARTITION
cfg_hash_seed     18    in   Working copy of HASH_SEED
lane_stop         1     in   Holds `lane_ready` at 0 from the next cycle on
tile_clear        1     in   One-cycle pulse, empties the window and zeroes the offset
tile_idle         1     out  No accepted batch is still in the tile, and every count of
                             its batches has been presented
count_accepted    4     out  Lanes of each class in the batch just classified, one
count_foreign     4     out  field per counter
count_batch_dup   4     out
count_window_dup  4     out
count_hit         4     out  Hits and new vertices of the batch just retired
count_new         4     out
count_stall       1     out  1 for a cycle with `lane_valid` not zero and `lane_ready` 0
================= ===== ==== ==========================================================

During a core reset the `cfg_*` inputs carry their reset values (window enable 1, partition and
seed 0). Otherwise they change only while `lane_stop` is 1 and the tile is idle, at the latest at
the edge at which `lane_stop` falls.

Visited port
^^^^^^^^^^^^

The tile sends one test-and-set request for each survivor to the bank of its vertex, and the top
answers each request exactly once. The `req_*` outputs come straight from registers in the tile,
and the tile registers `credit_return`, `rsp_valid` and `rsp_new` at its entry. A request is on
the port in each cycle in which its `req_valid[l]` is 1. `req_bank`, `req_row` and `req_bit` of a
channel whose valid bit is 0, and `rsp_new[b]` while `rsp_valid[b]` is 0, have no meaning. The
port has no other flow control than the credits. The top takes every request that the credits
allow, and the tile takes every response and credit pulse in the cycle in which it arrives. The
constants below are those of the package `fcu_pkg`.

Requests follow three rules.

- Channel l carries only survivors of input lane l, from any batch.
- In one cycle the valid channels of a tile name distinct banks, so a tile sends at most one
  request to a bank in a cycle.
- The requests of a tile to one bank leave in the order in which the tile accepted their batches,
  and in ascending lane order within a batch.

Credits. After its reset the tile holds `REQUEST_CREDITS` = 6 credits for each bank, spends one
with each request to that bank and gets one back with each pulse on `credit_return[b]`. It never
sends to a bank for which it holds no credit. Counted at the ports, for every bank b and every
cycle c, the requests to bank b in cycles up to c number at most 6 plus the pulses on
`credit_return[b]` in cycles up to c − 2, because a pulse passes the tile's entry register before
it can be spent. The top sends exactly one pulse for each request, after the request's entry has
left its queue, and at the earliest four cycles after the request was on the port. Six credits
therefore cover the loop, and a tile can send one request to one bank in every cycle.

Responses. For each request that the tile sent to bank b, the top returns exactly one pulse on
`rsp_valid[b]`, with `rsp_new[b]` at 1 when the bit was clear before the test (the vertex is new)
and at 0 when it was set. The k-th pulse on `rsp_valid[b]` after a core reset answers the k-th
request to bank b. A bank answers a tile at most once in a cycle. Different banks can answer in
the same cycle, up to 32 at once, and the order between banks is free. A request on the port in
cycle R is answered in cycle R + 6 at the earliest, and exactly then without bank contention
(section Latency). Under contention each bank serves the tiles' queues for it round-robin, one
request a cycle, so every request is answered.

The bank tests the requests for it in the order of its answers. Of two requests for one vertex,
from any tiles, the one answered first is new and the other is a hit (section Bitmap test).

Each reset and a clear act on the state of this path as follows.

============================== ======================== ============ ============================
State                          Core reset               Register-    Clear
                                                        port reset
============================== ======================== ============ ============================
Request registers              Cleared (`req_valid` 0)  Not touched  Not touched, idle
Link registers at the spine    Emptied                  Not touched  Not touched, empty when the
                                                                     zeroing starts
Spine queues                   Emptied                  Not touched  Not touched, empty
Credit registers of the spine  Emptied, no pulse sent   Not touched  Not touched, empty
Response registers of the      Emptied, no answer sent  Not touched  Not touched, empty
banks and group outputs
Credit and answer entry        Emptied                  Not touched  Not touched, empty
registers of the tile
Credit counters of the tile    6 for every bank         Not touched  Not touched, 6 for every
                                                                     bank
Answer queues and answer       Emptied, 12 places free  Not touched  Not touched, empty
bounds of the tile
============================== ======================== ============ ============================

A credit pulse kept across a core reset would give the tile one credit more than its queue at the
spine holds, and an answer kept across it would reach a tile that sent no request. Every register
in the table is therefore reset.

The core reset acts on the tile's side and the spine's side of this path at the same edge, and
holds both for at least ten cycles (the 16 of section Resets less the six that it takes to
arrive). From that edge until the reset ends, `req_valid`, `credit_return` and `rsp_valid` are 0,
and whatever the port carried in the cycle before is dropped with the batches in flight. A clear
starts its zeroing only when every tile is idle. A tile is idle only after the answer to its last
request, which arrives two cycles after the credit pulse for it, so every entry of the table is
then in its reset state, and the clear leaves it so.

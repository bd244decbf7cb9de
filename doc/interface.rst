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
and bank then gives back L[4:0]. The bank group is bank[2:0] and the bank within the group is
bank[4:3]. Eight consecutive local indices that start at a multiple of eight fall in eight
different groups.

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
While it waits, `out_valid`, `out_id` and `out_offset` hold. `out_id` and `out_offset` are
undefined on lanes and in cycles where `out_valid` is 0. `out_valid` is 0 during reset.

Latency
-------

The latency of a batch is the number of rising edges from the edge at which it is accepted to the
first edge at which its output is offered (`out_valid` not zero). Without bank contention (no two
requests, from any tiles, waiting for one bank at the same time) and with `out_ready` held at 1,
every batch's latency is at most 18. This includes batches with four survivors in one bank group.

Throughput
----------

A tile can accept one batch per cycle. It holds 32 batches in flight. On a stream in which two of
every three IDs repeat an ID of the same batch or a recent survivor of the same tile, all 64 lanes
are taken at full rate (at least 63.5 IDs per cycle over 2,000 cycles). The unit performs up to 32
bitmap tests per cycle, one per bank.

Clear
-----

A clear empties the bitmap for the next traversal. It runs after every core reset and whenever
CONTROL.CLEAR is written with 1. It proceeds as follows.

1. `lane_ready` goes to 0 on every tile, at the latest two cycles after the command.
2. The sequencer waits until every batch accepted before that has been emitted or dropped, which
   needs `out_ready`, and until the banks are idle.
3. Every row of all 32 banks is written with zeros (128 cycles).
4. The windows and append offsets are cleared, and the working copies of HASH_SEED, PARTITION and
   CONTROL.WINDOW_ENABLE are loaded from the registers.
5. `lane_ready` returns to 1 on every tile that has room.

STATUS.CLEARING is 1 from the cycle after the command to the cycle in which the lanes reopen. A
clear command written while a clear runs is merged into it. A write to HASH_SEED, PARTITION or
WINDOW_ENABLE that is acknowledged before the clear command is acknowledged takes effect at that
clear. One acknowledged while STATUS.CLEARING is 1 takes effect at that clear or the next (the
order is free). Writes during traffic change nothing until the next clear.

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
`reg_clk` cycles from `reg_req` to `reg_ack` while the core is out of reset. `reg_rdata` is 0 after
a write. Addresses that are not listed read 0 and ignore writes, and are acknowledged as usual.

===== ================== ====== =========== =================================================
Addr  Name               Access Reset       Fields
===== ================== ====== =========== =================================================
0x00  ID                 R      0x46435501  Unit identifier
0x01  CONTROL            RW     0x00000001  0 WINDOW_ENABLE. 1 CLEAR (write 1 to start a clear,
                                            reads 0). 2 COUNTER_RESET (write 1 to zero every
                                            counter, reads 0).
0x02  STATUS             R/W1C  see fields  0 BUSY (some batch is in flight). 1 CLEARING.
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

Unused bits read 0. The counters are 32 bits wide and wrap. A counter counts an ID when the ID's
class is decided, so after all traffic has drained ACCEPTED_IDS equals the sum of the five class
counters. The counters and STATUS.FOREIGN_SEEN are read as they stand when the access is
performed in the core domain.

COUNTER_RESET zeroes the counters together with the counts still on their way to them. The
counters then count exactly the IDs whose class is decided after the cycle in which the write is
performed, and no ID decided in that cycle or before it. STATUS.FOREIGN_SEEN is not affected.

Resets
------

Both resets are active low and are synchronized inside the unit to their own clock, for assertion
and release alike. The clocks run during reset.

=========== ===================================== ============================================
Reset       Minimum length                        What it clears
=========== ===================================== ============================================
rst_n       16 `clk` cycles and 2 `reg_clk`      Every register of the core domain: tiles,
            cycles (16 `clk` cycles cover both    queues, bank pipelines, sequencer, register
            at the clocks of this page)           file and counters. Not the SRAM contents,
                                                  which the clear that follows zeroes.
reg_rst_n   4 `reg_clk` cycles and 16 `clk`       The register port's `reg_clk` side and the
            cycles                                core side of its handshake.
=========== ===================================== ============================================

The core reset reaches the tiles through a synchronizer and a pipeline, so `lane_ready` and
`out_valid` fall to 0 at most 6 cycles after `rst_n` is low at the pin, in the cycle in which the
reset reaches the logic behind them. No lane or output transfer completes in a cycle in which that
logic is in reset. A batch accepted before then is discarded by the reset with everything else in
flight. `lane_ready` stays 0 until the clear that follows the reset reopens the lanes.

A core reset alone leaves the register port working, and `reg_ack` tells the host which accesses
the reset has undone. The register port takes the core reset at the second `reg_clk` edge after
`rst_n` is low, and the register file is reset only after that edge.

- `reg_ack` can still rise at the first and second `reg_clk` edges after `rst_n` is low, for an
  access that the core performed before the reset. Such a write is undone by the reset, like
  every write acknowledged earlier, and such a read stands.
- From the third edge on, `reg_ack` never rises while the core is in reset. An access whose
  `reg_ack` has not risen by the second edge is performed again, once, after the core leaves
  reset, even if the core had performed it already, and `reg_ack` rises only then. Its write
  therefore stands, and its read returns values from after the reset.
- A request made during the reset waits and is performed once after it.
- A `reg_ack` that is already 1 when the reset arrives stays 1 until the host drops `reg_req`.

The core leaves reset, for the register port, at most three `reg_clk` cycles after `rst_n` is seen
high, and the access then takes the usual time.

A register-port reset alone stops the handshake. `reg_ack` is 0 from the second `reg_clk` edge after
`reg_rst_n` is low until the first access after its release. An access in flight is abandoned. A
write that the core had already performed stands, and one it had not performed is not performed.
Traffic on the lanes continues.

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
req_valid         8     out  Group channel g carries a request
req_bank          16    out  [2g+1:2g], bank within the group (bank[4:3])
req_row           56    out  [7g+6:7g], row
req_bit           48    out  [6g+5:6g], bit within the row
req_tag           64    out  [8g+7:8g], {slot[4:0], lane[2:0]}
credit_return     32    in   [b], one credit back for bank b (bank index bank[4:0])
rsp_valid         8     in   Group channel g carries a response
rsp_tag           64    in   [8g+7:8g], the request's tag
rsp_new           8     in   [g], 1 if the bit was clear before the test
cfg_window_enable 1     in   Working copy of CONTROL.WINDOW_ENABLE
cfg_partition     14    in   Working copy of PARTITION
cfg_hash_seed     18    in   Working copy of HASH_SEED
lane_stop         1     in   Holds `lane_ready` at 0 from the next cycle on
tile_clear        1     in   One-cycle pulse, empties the window and zeroes the offset
tile_idle         1     out  No accepted batch is still in the tile
count_accepted    4     out  Event counts of this cycle, one field per counter
count_foreign     4     out
count_batch_dup   4     out
count_window_dup  4     out
count_hit         4     out
count_new         4     out
count_stall       1     out
================= ===== ==== ==========================================================

The tile holds two credits for each of the 32 banks, sends a request for a bank only when it holds
a credit for it, and gets the credit back on `credit_return` when the request leaves the spine's
queue for that tile and bank. Each group channel carries at most one request and at most one
response per cycle. Responses come back in any order. The `cfg_*` inputs change only during a
clear, while the tile is idle, and are stable otherwise.

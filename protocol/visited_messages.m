-- Visited bitmap request, response and credit messages

const
  TILES: 2;
  BANKS: 2;
  ROWS: 2;
  VERTICES: 3;
  SLOTS: 2;
  LANES: 1;
  CREDITS: 2;
  QUEUE_DEPTH: 2;

type
  Tile: scalarset(TILES);
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Vertex: 0..VERTICES-1;
  Slot: 0..SLOTS-1;
  Lane: 0..LANES-1;
  Credit: 0..CREDITS;
  Fill: 0..QUEUE_DEPTH;
  Occupancy: 0..SLOTS;

  -- Waiting: survivor not yet sent. Issued: on the channel or in a spine queue.
  -- Tested: the bank has answered and the response is on its way back.
  LaneState: enum { Empty, Waiting, Issued, Tested, Answered };

  LaneEntry: record
    state: LaneState;
    vertex: Vertex;
    new: boolean;
  end;

  Batch: record
    lanes: array [Lane] of LaneEntry;
    stale: boolean;
  end;

  Request: record
    valid: boolean;
    slot: Slot;
    lane: Lane;
    vertex: Vertex;
  end;

  Queue: record
    fill: Fill;
    entry: array [0..QUEUE_DEPTH-1] of Request;
  end;

  Response: record
    valid: boolean;
    slot: Slot;
    lane: Lane;
    new: boolean;
  end;

  TileState: record
    open: boolean;
    entering: Batch;
    entering_valid: boolean;
    head: Slot;
    occupancy: Occupancy;
    slots: array [Slot] of Batch;
    credits: array [Bank] of Credit;
    channel: Request;
    response: Response;
  end;

  Phase: enum { Open, Stopping, Zeroing };

var
  tiles: array [Tile] of TileState;
  queues: array [Tile] of array [Bank] of Queue;
  bitmap: array [Bank] of array [Row] of boolean;
  phase: Phase;
  zero_row: Row;
  emitted: array [Vertex] of boolean;

-- Vertex 0 and 1 share bank 0 in two rows, vertex 2 is alone in bank 1
function BankOf(v: Vertex): Bank;
begin
  return v / ROWS;
end;

function RowOf(v: Vertex): Row;
begin
  return v % ROWS;
end;

procedure ClearBatch(var batch: Batch);
begin
  undefine batch;
  for l: Lane do
    batch.lanes[l].state := Empty;
  end;
end;

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure ClearResponse(var response: Response);
begin
  undefine response;
  response.valid := false;
end;

function SlotAt(t: Tile; offset: Slot): Slot;
begin
  return (tiles[t].head + offset) % SLOTS;
end;

function TileIdle(t: Tile): boolean;
begin
  return !tiles[t].entering_valid & tiles[t].occupancy = 0;
end;

function SpineEmpty(): boolean;
begin
  for t: Tile do
    if tiles[t].channel.valid | tiles[t].response.valid then
      return false;
    end;
    for b: Bank do
      if queues[t][b].fill != 0 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Check that every older survivor of the tile for this bank was tested first
function OlderUntested(t: Tile; slot: Slot; lane: Lane; b: Bank): boolean;
var
  s: Slot;
  position: Slot;
begin
  for offset: Slot do
    if offset < tiles[t].occupancy & SlotAt(t, offset) = slot then
      position := offset;
    end;
  end;
  for offset: Slot do
    if offset <= position then
      s := SlotAt(t, offset);
      for l: Lane do
        if (offset < position | l < lane) & tiles[t].slots[s].lanes[l].state != Empty then
          if BankOf(tiles[t].slots[s].lanes[l].vertex) = b
             & (tiles[t].slots[s].lanes[l].state = Waiting | tiles[t].slots[s].lanes[l].state = Issued) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Check whether an older survivor of the tile for this bank is still unsent
function OlderWaiting(t: Tile; position: Slot; lane: Lane; b: Bank): boolean;
var
  s: Slot;
begin
  for offset: Slot do
    if offset <= position then
      s := SlotAt(t, offset);
      for l: Lane do
        if (offset < position | l < lane) & tiles[t].slots[s].lanes[l].state = Waiting then
          if BankOf(tiles[t].slots[s].lanes[l].vertex) = b then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Check whether a vertex was answered new in this traversal
function Owned(v: Vertex): boolean;
begin
  if emitted[v] then
    return true;
  end;
  for t: Tile do
    for s: Slot do
      for l: Lane do
        if (tiles[t].slots[s].lanes[l].state = Tested | tiles[t].slots[s].lanes[l].state = Answered)
           & tiles[t].slots[s].lanes[l].vertex = v then
          if tiles[t].slots[s].lanes[l].new then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Accept a batch of survivors on the lanes
-- A lane value of VERTICES leaves that lane empty. Lane 0 always holds a survivor.
ruleset t: Tile; first: Vertex; second: 0..VERTICES do
  rule "accept batch"
    tiles[t].open & !tiles[t].entering_valid & tiles[t].occupancy < SLOTS
    & first != second & (LANES > 1 | second = VERTICES)
  ==>
  var
    value: 0..VERTICES;
  begin
    ClearBatch(tiles[t].entering);
    for l: Lane do
      value := (l = 0 ? first : second);
      if value < VERTICES then
        tiles[t].entering.lanes[l].state := Waiting;
        tiles[t].entering.lanes[l].vertex := value;
      end;
    end;
    assert phase != Zeroing "batch accepted while the bitmap is zeroed";
    tiles[t].entering.stale := false;
    tiles[t].entering_valid := true;
  end;
end;

-- Write the batch into the next slot
ruleset t: Tile do
  rule "write slot"
    tiles[t].entering_valid
  ==>
  var
    s: Slot;
  begin
    assert tiles[t].occupancy < SLOTS "batch arrives with every slot full";
    s := SlotAt(t, tiles[t].occupancy);
    tiles[t].slots[s] := tiles[t].entering;
    tiles[t].occupancy := tiles[t].occupancy + 1;
    ClearBatch(tiles[t].entering);
    tiles[t].entering_valid := false;
  end;
end;

-- Send one survivor on the group channel
-- Any survivor may go whose bank has a credit and that has no older unsent survivor for the
-- same bank, which covers the oldest-first choice.
ruleset t: Tile; position: Slot; l: Lane do
  rule "issue request"
    position < tiles[t].occupancy
    & !tiles[t].channel.valid
    & tiles[t].slots[SlotAt(t, position)].lanes[l].state = Waiting
    & tiles[t].credits[BankOf(tiles[t].slots[SlotAt(t, position)].lanes[l].vertex)] > 0
    & !OlderWaiting(t, position, l, BankOf(tiles[t].slots[SlotAt(t, position)].lanes[l].vertex))
  ==>
  var
    s: Slot;
    b: Bank;
  begin
    s := SlotAt(t, position);
    b := BankOf(tiles[t].slots[s].lanes[l].vertex);
    tiles[t].credits[b] := tiles[t].credits[b] - 1;
    tiles[t].slots[s].lanes[l].state := Issued;
    tiles[t].channel.valid := true;
    tiles[t].channel.slot := s;
    tiles[t].channel.lane := l;
    tiles[t].channel.vertex := tiles[t].slots[s].lanes[l].vertex;
  end;
end;

-- Write the request into the spine queue of its tile and bank
ruleset t: Tile do
  rule "enqueue request"
    tiles[t].channel.valid
  ==>
  var
    b: Bank;
  begin
    b := BankOf(tiles[t].channel.vertex);
    assert queues[t][b].fill < QUEUE_DEPTH "request written to a full queue";
    queues[t][b].entry[queues[t][b].fill] := tiles[t].channel;
    queues[t][b].fill := queues[t][b].fill + 1;
    ClearRequest(tiles[t].channel);
  end;
end;

-- Pop a granted request, test-and-set its bit and send the response
procedure Grant(t: Tile; b: Bank);
var
  request: Request;
  new: boolean;
begin
  assert queues[t][b].fill > 0 "grant to an empty queue";
  request := queues[t][b].entry[0];
  queues[t][b].entry[0] := queues[t][b].entry[1];
  undefine queues[t][b].entry[QUEUE_DEPTH-1];
  queues[t][b].fill := queues[t][b].fill - 1;

  -- Return the credit
  assert tiles[t].credits[b] < CREDITS "credit returned beyond two";
  tiles[t].credits[b] := tiles[t].credits[b] + 1;

  -- Test and set
  assert phase != Zeroing "bank test meets the clear";
  assert tiles[t].slots[request.slot].lanes[request.lane].state = Issued "bank answers a lane not issued";
  assert !OlderUntested(t, request.slot, request.lane, b) "bank tests a request ahead of an older one";
  new := !bitmap[b][RowOf(request.vertex)];
  bitmap[b][RowOf(request.vertex)] := true;
  tiles[t].slots[request.slot].lanes[request.lane].state := Tested;
  tiles[t].slots[request.slot].lanes[request.lane].new := new;

  -- Answer on the tile's group channel
  assert !tiles[t].response.valid "two responses on one group channel in one cycle";
  tiles[t].response.valid := true;
  tiles[t].response.slot := request.slot;
  tiles[t].response.lane := request.lane;
  tiles[t].response.new := new;
end;

-- Check that no response of an earlier grant is still on its way
-- Responses return with fixed latency, so each grant cycle's responses are taken before the next.
function ChannelsFree(): boolean;
begin
  return forall t: Tile do !tiles[t].response.valid end;
end;

-- Grant one bank of the group
ruleset t: Tile; b: Bank do
  rule "grant one bank"
    ChannelsFree() & queues[t][b].fill > 0
  ==>
  begin
    Grant(t, b);
  end;
end;

-- Grant both banks of the group in one cycle, to different tiles
ruleset first: Tile; second: Tile do
  rule "grant both banks"
    ChannelsFree() & first != second & queues[first][0].fill > 0 & queues[second][1].fill > 0
  ==>
  begin
    Grant(first, 0);
    Grant(second, 1);
  end;
end;

-- Take a response from the group channel
ruleset t: Tile do
  rule "take response"
    tiles[t].response.valid
  ==>
  var
    s: Slot;
    l: Lane;
  begin
    s := tiles[t].response.slot;
    l := tiles[t].response.lane;
    assert tiles[t].slots[s].lanes[l].state = Tested "response for a lane not issued";
    assert tiles[t].slots[s].lanes[l].new = tiles[t].response.new "response flag differs from the test";
    tiles[t].slots[s].lanes[l].state := Answered;
    ClearResponse(tiles[t].response);
  end;
end;

-- Emit the oldest batch once every survivor is answered
ruleset t: Tile do
  rule "emit batch"
    tiles[t].occupancy > 0
    & forall l: Lane do
        tiles[t].slots[tiles[t].head].lanes[l].state = Empty
        | tiles[t].slots[tiles[t].head].lanes[l].state = Answered
      end
  ==>
  var
    s: Slot;
  begin
    s := tiles[t].head;
    assert !tiles[t].slots[s].stale "batch emitted after the zeroing that followed its acceptance";
    for l: Lane do
      if tiles[t].slots[s].lanes[l].state = Answered then
        if tiles[t].slots[s].lanes[l].new then
          assert !emitted[tiles[t].slots[s].lanes[l].vertex] "vertex emitted twice in one traversal";
          emitted[tiles[t].slots[s].lanes[l].vertex] := true;
        end;
      end;
    end;
    ClearBatch(tiles[t].slots[s]);
    tiles[t].head := (s + 1) % SLOTS;
    tiles[t].occupancy := tiles[t].occupancy - 1;

    -- Restart an empty ring at slot 0 to merge states that differ only in slot numbering
    if tiles[t].occupancy = 0 then
      tiles[t].head := 0;
    end;
  end;
end;

-- Raise lane_stop on a clear command
rule "clear command"
  phase = Open
==>
begin
  phase := Stopping;
end;

-- Drop lane_ready on a tile after lane_stop
ruleset t: Tile do
  rule "close lanes"
    phase = Stopping & tiles[t].open
  ==>
  begin
    tiles[t].open := false;
  end;
end;

-- Take the write ports once the unit has drained
rule "start zeroing"
  phase = Stopping
  & forall t: Tile do !tiles[t].open & TileIdle(t) end
  & SpineEmpty()
==>
begin
  for v: Vertex do
    assert bitmap[BankOf(v)][RowOf(v)] = emitted[v] "bitmap differs from the emitted vertices at the clear";
    emitted[v] := false;
  end;
  for t: Tile do
    if tiles[t].entering_valid then
      tiles[t].entering.stale := true;
    end;
    for s: Slot do
      if s < tiles[t].occupancy then
        tiles[t].slots[SlotAt(t, s)].stale := true;
      end;
    end;
  end;
  phase := Zeroing;
  zero_row := 0;
end;

-- Zero one row of every bank, then reopen the lanes
rule "zero row"
  phase = Zeroing
==>
begin
  for b: Bank do
    bitmap[b][zero_row] := false;
  end;
  if zero_row = ROWS-1 then
    undefine zero_row;
    phase := Open;
    for t: Tile do
      tiles[t].open := true;
    end;
  else
    zero_row := zero_row + 1;
  end;
end;

startstate "reset"
begin
  for t: Tile do
    tiles[t].open := true;
    ClearBatch(tiles[t].entering);
    tiles[t].entering_valid := false;
    tiles[t].head := 0;
    tiles[t].occupancy := 0;
    for s: Slot do
      ClearBatch(tiles[t].slots[s]);
    end;
    for b: Bank do
      tiles[t].credits[b] := CREDITS;
      undefine queues[t][b];
      queues[t][b].fill := 0;
    end;
    ClearRequest(tiles[t].channel);
    ClearResponse(tiles[t].response);
  end;
  for b: Bank do
    for r: Row do
      bitmap[b][r] := false;
    end;
  end;
  phase := Open;
  undefine zero_row;
  for v: Vertex do
    emitted[v] := false;
  end;
end;

-- Check that the bitmap holds exactly the vertices answered new in this traversal
invariant "bitmap equals the answered vertices"
  forall v: Vertex do
    (phase = Zeroing & RowOf(v) >= zero_row)
    | bitmap[BankOf(v)][RowOf(v)] = Owned(v)
  end;

-- Check that a tile's credits, queue entries and requests in flight add up to two per bank
invariant "credits are conserved"
  forall t: Tile do
    forall b: Bank do
      tiles[t].credits[b] + queues[t][b].fill
      + (tiles[t].channel.valid & BankOf(tiles[t].channel.vertex) = b ? 1 : 0) = CREDITS
    end
  end;

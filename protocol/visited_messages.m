-- Visited bitmap requests, answers and credits

const
  TILES: 2;
  BANKS: 2;
  ROWS: 2;
  VERTICES: 3;
  SLOTS: 2;
  SECOND_TILE_SLOTS: 1;
  LANES: 2;
  QUEUE_DEPTH: 2;
  CREDITS: 2;
  ANSWER_DEPTH: 3;

type
  Tile: 0..TILES-1;
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Vertex: 0..VERTICES-1;
  Slot: 0..SLOTS-1;
  Lane: 0..LANES-1;
  Credit: 0..CREDITS;
  Fill: 0..QUEUE_DEPTH;
  AnswerFill: 0..ANSWER_DEPTH;
  Occupancy: 0..SLOTS;

  -- Issued: in the spine queue. Answered: its answer waits in the tile's answer queue.
  LaneState: enum { Empty, Waiting, Issued, Answered };

  LaneEntry: record
    state: LaneState;
    vertex: Vertex;
  end;

  Batch: record
    lanes: array [Lane] of LaneEntry;
    stale: boolean;
  end;

  -- Slot and lane travel with a request and its answer for the checks only. The hardware
  -- carries no tag.
  Request: record
    vertex: Vertex;
    slot: Slot;
    lane: Lane;
  end;

  Queue: record
    fill: Fill;
    entry: array [0..QUEUE_DEPTH-1] of Request;
  end;

  Answer: record
    new: boolean;
    slot: Slot;
    lane: Lane;
  end;

  AnswerQueue: record
    fill: AnswerFill;
    entry: array [0..ANSWER_DEPTH-1] of Answer;
  end;

  TileState: record
    head: Slot;
    occupancy: Occupancy;
    slots: array [Slot] of Batch;
    credits: array [Bank] of Credit;
    outstanding: array [Bank] of AnswerFill;
    answers: array [Bank] of AnswerQueue;
  end;

  Phase: enum { Open, Stopping, Zeroing };

var
  tiles: array [Tile] of TileState;
  queues: array [Tile] of array [Bank] of Queue;
  bitmap: array [Bank] of array [Row] of boolean;
  phase: Phase;
  zero_row: Row;
  emitted: array [Vertex] of boolean;
  after_reset: boolean;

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

procedure ClearQueue(var queue: Queue);
begin
  undefine queue;
  queue.fill := 0;
end;

procedure ClearAnswers(var answers: AnswerQueue);
begin
  undefine answers;
  answers.fill := 0;
end;

procedure ClearTile(var tile: TileState);
begin
  tile.head := 0;
  tile.occupancy := 0;
  for s: Slot do
    ClearBatch(tile.slots[s]);
  end;
  for b: Bank do
    tile.credits[b] := CREDITS;
    tile.outstanding[b] := 0;
    ClearAnswers(tile.answers[b]);
  end;
end;

function SlotAt(t: Tile; offset: Slot): Slot;
begin
  return (tiles[t].head + offset) % SLOTS;
end;

function TileIdle(t: Tile): boolean;
begin
  return tiles[t].occupancy = 0;
end;

function SpineEmpty(): boolean;
begin
  return forall t: Tile do forall b: Bank do queues[t][b].fill = 0 end end;
end;

function Unretired(state: LaneState): boolean;
begin
  return state = Issued | state = Answered;
end;

-- Position of a slot from the head of the ring
function PositionOf(t: Tile; slot: Slot): Slot;
var
  position: Slot;
begin
  for offset: Slot do
    if SlotAt(t, offset) = slot then
      position := offset;
    end;
  end;
  return position;
end;

-- Check whether an older survivor of the tile for this bank is in the state given
function OlderIn(t: Tile; position: Slot; lane: Lane; b: Bank; waiting_only: boolean): boolean;
var
  s: Slot;
  state: LaneState;
begin
  for offset: Slot do
    if offset <= position & offset < tiles[t].occupancy then
      s := SlotAt(t, offset);
      for l: Lane do
        state := tiles[t].slots[s].lanes[l].state;
        if (offset < position | l < lane) & state != Empty then
          if BankOf(tiles[t].slots[s].lanes[l].vertex) = b
             & (state = Waiting | (!waiting_only & state = Issued)) then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Index in the answer queue of a survivor: its earlier survivors of the slot with its bank
function AnswerIndex(t: Tile; s: Slot; lane: Lane): AnswerFill;
var
  count: AnswerFill;
  b: Bank;
begin
  count := 0;
  b := BankOf(tiles[t].slots[s].lanes[lane].vertex);
  for l: Lane do
    if l < lane & tiles[t].slots[s].lanes[l].state != Empty then
      if BankOf(tiles[t].slots[s].lanes[l].vertex) = b then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function AnswerArrived(t: Tile; s: Slot; lane: Lane): boolean;
begin
  if tiles[t].slots[s].lanes[lane].state = Empty then
    return true;
  end;
  return AnswerIndex(t, s, lane) < tiles[t].answers[BankOf(tiles[t].slots[s].lanes[lane].vertex)].fill;
end;

function UnretiredFor(t: Tile; b: Bank): AnswerFill;
var
  count: 0..SLOTS*LANES;
begin
  count := 0;
  for s: Slot do
    for l: Lane do
      if Unretired(tiles[t].slots[s].lanes[l].state) then
        if BankOf(tiles[t].slots[s].lanes[l].vertex) = b then
          count := count + 1;
        end;
      end;
    end;
  end;
  return count;
end;

-- Check whether a vertex was answered new in this traversal
function Owned(v: Vertex): boolean;
var
  answer: Answer;
begin
  if emitted[v] then
    return true;
  end;
  for t: Tile do
    for b: Bank do
      for i: 0..ANSWER_DEPTH-1 do
        if i < tiles[t].answers[b].fill then
          answer := tiles[t].answers[b].entry[i];
          if answer.new & tiles[t].slots[answer.slot].lanes[answer.lane].vertex = v then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Accept a batch of survivors into the next slot
-- A lane value of VERTICES leaves that lane empty. Lane 0 always holds a survivor. Tile 1 uses
-- one slot only, which keeps the state count in reach.
ruleset t: Tile; first: Vertex; second: 0..VERTICES do
  rule "accept batch"
    phase = Open & first != second
    & tiles[t].occupancy < (t = 0 ? SLOTS : SECOND_TILE_SLOTS)
  ==>
  var
    s: Slot;
    value: 0..VERTICES;
  begin
    s := SlotAt(t, tiles[t].occupancy);
    ClearBatch(tiles[t].slots[s]);
    for l: Lane do
      value := (l = 0 ? first : second);
      if value < VERTICES then
        tiles[t].slots[s].lanes[l].state := Waiting;
        tiles[t].slots[s].lanes[l].vertex := value;
      end;
    end;
    tiles[t].slots[s].stale := false;
    tiles[t].occupancy := tiles[t].occupancy + 1;
  end;
end;

-- Send one survivor on its lane channel into the spine queue of its tile and bank
-- The link delay is fixed, so requests of one tile reach a queue in the order they were sent.
ruleset t: Tile; position: Slot; l: Lane do
  rule "issue request"
    position < tiles[t].occupancy
    & tiles[t].slots[SlotAt(t, position)].lanes[l].state = Waiting
    & tiles[t].credits[BankOf(tiles[t].slots[SlotAt(t, position)].lanes[l].vertex)] > 0
    & tiles[t].outstanding[BankOf(tiles[t].slots[SlotAt(t, position)].lanes[l].vertex)] < ANSWER_DEPTH
    & !OlderIn(t, position, l, BankOf(tiles[t].slots[SlotAt(t, position)].lanes[l].vertex), true)
  ==>
  var
    s: Slot;
    b: Bank;
  begin
    s := SlotAt(t, position);
    b := BankOf(tiles[t].slots[s].lanes[l].vertex);
    tiles[t].credits[b] := tiles[t].credits[b] - 1;
    tiles[t].outstanding[b] := tiles[t].outstanding[b] + 1;
    tiles[t].slots[s].lanes[l].state := Issued;

    -- Write the queue
    assert queues[t][b].fill < QUEUE_DEPTH "request written to a full queue";
    queues[t][b].entry[queues[t][b].fill].vertex := tiles[t].slots[s].lanes[l].vertex;
    queues[t][b].entry[queues[t][b].fill].slot := s;
    queues[t][b].entry[queues[t][b].fill].lane := l;
    queues[t][b].fill := queues[t][b].fill + 1;
  end;
end;

-- Grant the head of one queue, test-and-set its bit and answer the tile
-- Any non-empty queue may win, which covers every round-robin order.
ruleset t: Tile; b: Bank do
  rule "grant"
    queues[t][b].fill > 0
  ==>
  var
    request: Request;
    new: boolean;
    position: Slot;
    fill: AnswerFill;
  begin
    request := queues[t][b].entry[0];
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queues[t][b].fill then
        queues[t][b].entry[i] := queues[t][b].entry[i+1];
      else
        undefine queues[t][b].entry[i];
      end;
    end;
    queues[t][b].fill := queues[t][b].fill - 1;

    -- Return the credit
    assert tiles[t].credits[b] < CREDITS "credit returned to a full counter";
    tiles[t].credits[b] := tiles[t].credits[b] + 1;

    -- Test and set
    assert phase != Zeroing "bank test meets the clear";
    new := !bitmap[b][RowOf(request.vertex)];
    bitmap[b][RowOf(request.vertex)] := true;

    -- Answer on the tile's wire pair for this bank
    assert tiles[t].slots[request.slot].lanes[request.lane].state = Issued "answer for a survivor not waiting for one";
    position := PositionOf(t, request.slot);
    assert !OlderIn(t, position, request.lane, b, false) "answer ahead of an older survivor of the bank";
    fill := tiles[t].answers[b].fill;
    assert fill < ANSWER_DEPTH "answer written to a full answer queue";
    tiles[t].answers[b].entry[fill].new := new;
    tiles[t].answers[b].entry[fill].slot := request.slot;
    tiles[t].answers[b].entry[fill].lane := request.lane;
    tiles[t].answers[b].fill := fill + 1;
    tiles[t].slots[request.slot].lanes[request.lane].state := Answered;
  end;
end;

-- Retire the oldest batch once each survivor's answer is in its bank's answer queue
ruleset t: Tile do
  rule "retire batch"
    tiles[t].occupancy > 0
    & forall l: Lane do AnswerArrived(t, tiles[t].head, l) end
  ==>
  var
    s: Slot;
    b: Bank;
    index: AnswerFill;
    answer: Answer;
    popped: array [Bank] of AnswerFill;
    v: Vertex;
  begin
    s := tiles[t].head;
    assert !tiles[t].slots[s].stale "batch retired after the zeroing that followed its acceptance";

    -- Read the new flags
    for c: Bank do
      popped[c] := 0;
    end;
    for l: Lane do
      if tiles[t].slots[s].lanes[l].state != Empty then
        v := tiles[t].slots[s].lanes[l].vertex;
        b := BankOf(v);
        index := AnswerIndex(t, s, l);
        answer := tiles[t].answers[b].entry[index];
        assert answer.slot = s & answer.lane = l "answer read for another survivor";
        if answer.new then
          assert !emitted[v] "vertex emitted twice in one traversal";
          emitted[v] := true;
        end;
        popped[b] := popped[b] + 1;
      end;
    end;

    -- Pop the answer queues and free the bound
    for c: Bank do
      for i: 0..ANSWER_DEPTH-1 do
        if i + popped[c] < tiles[t].answers[c].fill then
          tiles[t].answers[c].entry[i] := tiles[t].answers[c].entry[i + popped[c]];
        else
          undefine tiles[t].answers[c].entry[i];
        end;
      end;
      tiles[t].answers[c].fill := tiles[t].answers[c].fill - popped[c];
      tiles[t].outstanding[c] := tiles[t].outstanding[c] - popped[c];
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

-- Close the lanes of every tile on a clear command
rule "clear command"
  phase = Open
==>
begin
  phase := Stopping;
end;

-- Take the write ports once the unit has drained
rule "start zeroing"
  phase = Stopping
  & forall t: Tile do TileIdle(t) end
  & SpineEmpty()
==>
begin
  for v: Vertex do
    assert after_reset | bitmap[BankOf(v)][RowOf(v)] = emitted[v] "bitmap differs from the emitted vertices at the clear";
    emitted[v] := false;
  end;
  after_reset := false;
  for t: Tile do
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
  else
    zero_row := zero_row + 1;
  end;
end;

-- Reset the core in traffic, which empties every queue and starts a clear
-- A reset from another phase leads to the same states, because it keeps only the bitmap.
rule "core reset"
  phase = Open
==>
begin
  for t: Tile do
    ClearTile(tiles[t]);
    for b: Bank do
      ClearQueue(queues[t][b]);
    end;
  end;
  for v: Vertex do
    emitted[v] := false;
  end;
  after_reset := true;
  phase := Stopping;
end;

startstate "reset"
begin
  for t: Tile do
    ClearTile(tiles[t]);
    for b: Bank do
      ClearQueue(queues[t][b]);
    end;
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
  after_reset := false;
end;

-- Check that the bitmap holds exactly the vertices answered new in this traversal
invariant "bitmap equals the answered vertices"
  after_reset
  | forall v: Vertex do
      (phase = Zeroing & RowOf(v) >= zero_row)
      | bitmap[BankOf(v)][RowOf(v)] = Owned(v)
    end;

-- Check that a tile's credits and queue entries add up to the credit count
invariant "credits are conserved"
  forall t: Tile do
    forall b: Bank do
      tiles[t].credits[b] + queues[t][b].fill = CREDITS
    end
  end;

-- Check that the bound counts every request sent and not yet retired
invariant "bound counts the unretired requests"
  forall t: Tile do
    forall b: Bank do
      tiles[t].outstanding[b] = UnretiredFor(t, b)
    end
  end;

-- Bank request and answer pipeline, cycle by cycle

const
  TILES: 2;
  LANES: 2;
  SLOTS: 2;
  SECOND_TILE_SLOTS: 1;
  ROWS: 2;
  BITS: 2;
  VERTICES: 3;
  QUEUE_DEPTH: 2;
  CREDITS: 2;
  ANSWER_DEPTH: 3;
  CHOICES: 10;
  SECOND_TILE_CHOICES: 2;

type
  Tile: 0..TILES-1;
  Lane: 0..LANES-1;
  Slot: 0..SLOTS-1;
  Row: 0..ROWS-1;
  Bit: 0..BITS-1;
  Vertex: 0..VERTICES-1;
  Word: array [Bit] of boolean;
  Credit: 0..CREDITS;
  Fill: 0..QUEUE_DEPTH;
  AnswerFill: 0..ANSWER_DEPTH;
  Occupancy: 0..SLOTS;
  Choice: 0..CHOICES-1;

  -- Issued: sent and not yet answered. Answered: its answer is in the tile's answer queue.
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
    valid: boolean;
    vertex: Vertex;
    slot: Slot;
  end;

  Entry: record
    vertex: Vertex;
    slot: Slot;
    lane: Lane;
  end;

  Queue: record
    fill: Fill;
    entry: array [0..QUEUE_DEPTH-1] of Entry;
  end;

  -- Owner repeats the granted tile for the checks.
  Stage: record
    valid: boolean;
    tile: Tile;
    owner: Tile;
    vertex: Vertex;
    slot: Slot;
    lane: Lane;
    forward: boolean;
    expected: boolean;
  end;

  Answer: record
    valid: boolean;
    tile: Tile;
    owner: Tile;
    new: boolean;
    slot: Slot;
    lane: Lane;
  end;

  AnswerQueue: record
    fill: AnswerFill;
    entry: array [0..ANSWER_DEPTH-1] of Answer;
  end;

  TileState: record
    open: boolean;
    entering: Batch;
    entering_valid: boolean;
    head: Slot;
    occupancy: Occupancy;
    slots: array [Slot] of Batch;
    request: array [Lane] of Request;
    credits: Credit;
    credit_entry: boolean;
    outstanding: AnswerFill;
    answer_entry: Answer;
    answers: AnswerQueue;
  end;

  Spine: record
    link: array [Tile] of array [Lane] of Request;
    queue: array [Tile] of Queue;
    credit_return: array [Tile] of boolean;
    priority: Tile;
    grant: Stage;
    select: Stage;
    read_word: Word;
    response: Answer;
    group_output: Answer;
  end;

  Phase: enum { Running, Draining, Zeroing };

  Unit: record
    tiles: array [Tile] of TileState;
    spine: Spine;
    memory: array [Row] of Word;
    phase: Phase;
    zero_row: Row;
  end;

var
  unit: Unit;
  reference: array [Vertex] of boolean;
  emitted: array [Vertex] of boolean;
  after_reset: boolean;

-- Vertex 0 and 1 share row 0, vertex 2 is in row 1
function RowOf(v: Vertex): Row;
begin
  return v / BITS;
end;

function BitOf(v: Vertex): Bit;
begin
  return v % BITS;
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

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure ClearAnswer(var answer: Answer);
begin
  undefine answer;
  answer.valid := false;
end;

procedure ClearTile(var tile: TileState);
begin
  tile.open := false;
  ClearBatch(tile.entering);
  tile.entering_valid := false;
  tile.head := 0;
  tile.occupancy := 0;
  for s: Slot do
    ClearBatch(tile.slots[s]);
  end;
  for l: Lane do
    ClearRequest(tile.request[l]);
  end;
  tile.credits := CREDITS;
  tile.credit_entry := false;
  tile.outstanding := 0;
  ClearAnswer(tile.answer_entry);
  undefine tile.answers;
  tile.answers.fill := 0;
end;

procedure ClearSpine(var spine: Spine);
begin
  undefine spine;
  for t: Tile do
    for l: Lane do
      ClearRequest(spine.link[t][l]);
    end;
    spine.queue[t].fill := 0;
    spine.credit_return[t] := false;
  end;
  spine.priority := 0;
  ClearStage(spine.grant);
  ClearStage(spine.select);
  ClearAnswer(spine.response);
  ClearAnswer(spine.group_output);
end;

function Capacity(t: Tile): Occupancy;
begin
  return (t = 0 ? SLOTS : SECOND_TILE_SLOTS);
end;

function SlotAt(tile: TileState; offset: Slot): Slot;
begin
  return (tile.head + offset) % SLOTS;
end;

function LaneReady(t: Tile): boolean;
begin
  return unit.tiles[t].open
         & unit.tiles[t].occupancy + (unit.tiles[t].entering_valid ? 1 : 0) < Capacity(t);
end;

function TileIdle(t: Tile): boolean;
begin
  return !unit.tiles[t].entering_valid & unit.tiles[t].occupancy = 0;
end;

function SpineEmpty(): boolean;
begin
  for t: Tile do
    if unit.tiles[t].answer_entry.valid | unit.spine.queue[t].fill != 0 then
      return false;
    end;
    for l: Lane do
      if unit.tiles[t].request[l].valid | unit.spine.link[t][l].valid then
        return false;
      end;
    end;
  end;
  return !unit.spine.grant.valid & !unit.spine.select.valid
         & !unit.spine.response.valid & !unit.spine.group_output.valid;
end;

-- Lane values of an input choice: none, one survivor, or two in either order
function ChoiceLane(choice: Choice; l: Lane): 0..VERTICES;
begin
  if choice = 0 then
    return VERTICES;
  elsif choice <= VERTICES then
    return (l = 0 ? choice - 1 : VERTICES);
  else
    return (l = 0 ? (choice - VERTICES - 1) / (VERTICES - 1)
                  : ((choice - VERTICES - 1) / (VERTICES - 1) + 1
                     + (choice - VERTICES - 1) % (VERTICES - 1)) % VERTICES);
  end;
end;

-- Check whether an older survivor of the tile is in the state given
function OlderIn(tile: TileState; slot: Slot; lane: Lane; state: LaneState): boolean;
var
  s: Slot;
  position: Slot;
begin
  for offset: Slot do
    if offset < tile.occupancy & SlotAt(tile, offset) = slot then
      position := offset;
    end;
  end;
  for offset: Slot do
    if offset <= position then
      s := SlotAt(tile, offset);
      for l: Lane do
        if (offset < position | l < lane) & tile.slots[s].lanes[l].state = state then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function Unretired(state: LaneState): boolean;
begin
  return state = Issued | state = Answered;
end;

function UnretiredCount(tile: TileState): 0..SLOTS*LANES;
var
  count: 0..SLOTS*LANES;
begin
  count := 0;
  for s: Slot do
    for l: Lane do
      if Unretired(tile.slots[s].lanes[l].state) then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Index in the answer queue of a survivor: its earlier survivors of the slot
-- Every survivor goes to the one bank of this model.
function AnswerIndex(tile: TileState; s: Slot; lane: Lane): AnswerFill;
var
  count: AnswerFill;
begin
  count := 0;
  for l: Lane do
    if l < lane & tile.slots[s].lanes[l].state != Empty then
      count := count + 1;
    end;
  end;
  return count;
end;

function SlotAnswered(tile: TileState; s: Slot): boolean;
begin
  for l: Lane do
    if tile.slots[s].lanes[l].state != Empty then
      if AnswerIndex(tile, s, l) >= tile.answers.fill then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Step the issue logic of one tile
-- Lane l of the oldest slot with unsent survivors takes channel l. With one bank the second
-- oldest slot never issues ahead of it, so it is left out.
procedure Issue(var tile: TileState; before: TileState);
var
  first: 0..SLOTS;
  s: Slot;
  credits: Credit;
  outstanding: AnswerFill;
begin
  first := SLOTS;
  for offset: Slot do
    if offset < before.occupancy & first = SLOTS then
      s := SlotAt(before, offset);
      if exists l: Lane do before.slots[s].lanes[l].state = Waiting end then
        first := s;
      end;
    end;
  end;

  credits := before.credits;
  outstanding := before.outstanding;
  for l: Lane do
    ClearRequest(tile.request[l]);
    if first != SLOTS & before.credits > 0 & before.outstanding < ANSWER_DEPTH then
      if before.slots[first].lanes[l].state = Waiting & !OlderIn(before, first, l, Waiting) then
        tile.request[l].valid := true;
        tile.request[l].vertex := before.slots[first].lanes[l].vertex;
        tile.request[l].slot := first;
        tile.slots[first].lanes[l].state := Issued;
        assert credits > 0 "request sent without a credit";
        credits := credits - 1;
        outstanding := outstanding + 1;
      end;
    end;
  end;
  tile.credits := credits;
  tile.outstanding := outstanding;
end;

-- One rising edge of clk with the lane inputs of both tiles
-- Tile 1 sends vertex 0 alone, into one slot, which keeps the state count in reach.
ruleset first_choice: Choice; second_choice: Choice do
  rule "clock"
    (first_choice = 0 | LaneReady(0))
    & (second_choice = 0 | LaneReady(1)) & second_choice < SECOND_TILE_CHOICES
  ==>
  var
    before: Unit;
    choice: Choice;
    s: Slot;
    granted: 0..TILES;
    writes: 0..LANES;
    index: AnswerFill;
    answer: Answer;
    popped: AnswerFill;
    v: Vertex;
    value: 0..VERTICES;
    drained: boolean;
  begin
    before := unit;
    drained := (forall t: Tile do !unit.tiles[t].open & TileIdle(t) end) & SpineEmpty();

    -- Drive the write port
    if before.phase = Zeroing then
      assert !before.spine.select.valid "set write meets a zero write on the write port";
      for b: Bit do
        unit.memory[before.zero_row][b] := false;
      end;
    elsif before.spine.select.valid then
      unit.memory[RowOf(before.spine.select.vertex)][BitOf(before.spine.select.vertex)] := true;
    end;

    -- Register the response from the bit select stage
    ClearAnswer(unit.spine.response);
    if before.spine.select.valid then
      unit.spine.response.valid := true;
      unit.spine.response.tile := before.spine.select.tile;
      unit.spine.response.owner := before.spine.select.owner;
      unit.spine.response.new := !(before.spine.read_word[BitOf(before.spine.select.vertex)]
                                   | before.spine.select.forward);
      unit.spine.response.slot := before.spine.select.slot;
      unit.spine.response.lane := before.spine.select.lane;
      assert unit.spine.response.new = before.spine.select.expected "response new flag differs from the bit before the request";
    end;
    unit.spine.group_output := before.spine.response;

    -- Read the row of the granted request and compare it with the write in flight
    -- The SRAM returns the stored word even when this edge writes the same row.
    ClearStage(unit.spine.select);
    undefine unit.spine.read_word;
    if before.spine.grant.valid then
      unit.spine.read_word := before.memory[RowOf(before.spine.grant.vertex)];
      unit.spine.select := before.spine.grant;
      unit.spine.select.forward := false;
      if before.spine.select.valid then
        unit.spine.select.forward := before.spine.select.vertex = before.spine.grant.vertex;
      end;
    end;

    -- Grant one queue round-robin and pop it
    granted := TILES;
    if before.spine.queue[before.spine.priority].fill > 0 then
      granted := before.spine.priority;
    elsif before.spine.queue[1 - before.spine.priority].fill > 0 then
      granted := 1 - before.spine.priority;
    end;
    ClearStage(unit.spine.grant);
    for t: Tile do
      unit.spine.credit_return[t] := (granted = t);
    end;
    if granted != TILES then
      assert before.phase != Zeroing "bank test meets the zero writes";
      unit.spine.grant.valid := true;
      unit.spine.grant.tile := granted;
      unit.spine.grant.owner := granted;
      unit.spine.grant.vertex := before.spine.queue[granted].entry[0].vertex;
      unit.spine.grant.slot := before.spine.queue[granted].entry[0].slot;
      unit.spine.grant.lane := before.spine.queue[granted].entry[0].lane;
      undefine unit.spine.grant.forward;
      unit.spine.grant.expected := !reference[unit.spine.grant.vertex];
      reference[unit.spine.grant.vertex] := true;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < before.spine.queue[granted].fill then
          unit.spine.queue[granted].entry[i] := before.spine.queue[granted].entry[i+1];
        else
          undefine unit.spine.queue[granted].entry[i];
        end;
      end;
      unit.spine.queue[granted].fill := before.spine.queue[granted].fill - 1;
      unit.spine.priority := 1 - granted;
    end;

    -- Write each queue from the one link channel that holds a request
    for t: Tile do
      writes := 0;
      for l: Lane do
        if before.spine.link[t][l].valid then
          writes := writes + 1;
          assert writes = 1 "two channels of one tile write one queue in one cycle";
          assert unit.spine.queue[t].fill < QUEUE_DEPTH "request written to a full queue";
          unit.spine.queue[t].entry[unit.spine.queue[t].fill].vertex := before.spine.link[t][l].vertex;
          unit.spine.queue[t].entry[unit.spine.queue[t].fill].slot := before.spine.link[t][l].slot;
          unit.spine.queue[t].entry[unit.spine.queue[t].fill].lane := l;
          unit.spine.queue[t].fill := unit.spine.queue[t].fill + 1;
        end;
      end;
      unit.spine.link[t] := before.tiles[t].request;
    end;

    for t: Tile do
      -- Retire the oldest batch once its answers are in
      if before.tiles[t].occupancy > 0 & SlotAnswered(before.tiles[t], before.tiles[t].head) then
        s := before.tiles[t].head;
        assert !before.tiles[t].slots[s].stale "batch retired after the zeroing that followed its acceptance";
        popped := 0;
        for l: Lane do
          if before.tiles[t].slots[s].lanes[l].state != Empty then
            v := before.tiles[t].slots[s].lanes[l].vertex;
            index := AnswerIndex(before.tiles[t], s, l);
            answer := before.tiles[t].answers.entry[index];
            assert answer.slot = s & answer.lane = l "answer read for another survivor";
            if answer.new then
              assert !emitted[v] "vertex emitted twice in one traversal";
              emitted[v] := true;
            end;
            popped := popped + 1;
          end;
        end;
        for i: 0..ANSWER_DEPTH-1 do
          if i + popped < before.tiles[t].answers.fill then
            unit.tiles[t].answers.entry[i] := before.tiles[t].answers.entry[i + popped];
          else
            undefine unit.tiles[t].answers.entry[i];
          end;
        end;
        unit.tiles[t].answers.fill := before.tiles[t].answers.fill - popped;
        ClearBatch(unit.tiles[t].slots[s]);
        unit.tiles[t].head := (s + 1) % SLOTS;
        unit.tiles[t].occupancy := before.tiles[t].occupancy - 1;
      else
        popped := 0;
      end;

      -- Write the answer from the tile's entry register into the answer queue
      answer := before.tiles[t].answer_entry;
      if answer.valid then
        assert answer.owner = t "answer reaches another tile";
        assert before.tiles[t].slots[answer.slot].lanes[answer.lane].state = Issued "answer for a survivor not waiting for one";
        assert !OlderIn(before.tiles[t], answer.slot, answer.lane, Issued) "answer ahead of an older survivor of the bank";
        assert unit.tiles[t].answers.fill < ANSWER_DEPTH "answer written to a full answer queue";
        unit.tiles[t].answers.entry[unit.tiles[t].answers.fill] := answer;
        unit.tiles[t].answers.fill := unit.tiles[t].answers.fill + 1;
        unit.tiles[t].slots[answer.slot].lanes[answer.lane].state := Answered;
      end;
      ClearAnswer(unit.tiles[t].answer_entry);
      if before.spine.group_output.valid then
        if before.spine.group_output.tile = t then
          unit.tiles[t].answer_entry := before.spine.group_output;
        end;
      end;

      -- Send requests, spending credits
      Issue(unit.tiles[t], before.tiles[t]);
      unit.tiles[t].outstanding := unit.tiles[t].outstanding - popped;

      -- Take back a credit from the tile's entry register
      if before.tiles[t].credit_entry then
        assert before.tiles[t].credits < CREDITS "credit returned to a full counter";
        unit.tiles[t].credits := unit.tiles[t].credits + 1;
      end;
      unit.tiles[t].credit_entry := before.spine.credit_return[t];

      -- Restart an empty ring at slot 0 to merge states that differ only in slot numbering
      if unit.tiles[t].occupancy = 0 then
        unit.tiles[t].head := 0;
      end;

      -- Write the batch of the lane register into the next slot
      if before.tiles[t].entering_valid then
        assert unit.tiles[t].occupancy < Capacity(t) "batch arrives with every slot full";
        s := SlotAt(unit.tiles[t], unit.tiles[t].occupancy);
        unit.tiles[t].slots[s] := before.tiles[t].entering;
        unit.tiles[t].occupancy := unit.tiles[t].occupancy + 1;
      end;

      -- Take the lane inputs
      choice := (t = 0 ? first_choice : second_choice);
      ClearBatch(unit.tiles[t].entering);
      unit.tiles[t].entering_valid := false;
      if choice != 0 then
        assert before.phase != Zeroing "batch accepted while the bitmap is zeroed";
        for l: Lane do
          value := ChoiceLane(choice, l);
          if value < VERTICES then
            unit.tiles[t].entering.lanes[l].state := Waiting;
            unit.tiles[t].entering.lanes[l].vertex := value;
          end;
        end;
        unit.tiles[t].entering.stale := false;
        unit.tiles[t].entering_valid := true;
      end;

      -- Register lane_stop at the tile
      unit.tiles[t].open := before.phase = Running;
    end;

    -- Step the sequencer
    switch before.phase
    case Running:
    case Draining:
      if drained then
        for w: Vertex do
          assert after_reset | before.memory[RowOf(w)][BitOf(w)] = emitted[w] "bitmap differs from the emitted vertices at the clear";
          emitted[w] := false;
          reference[w] := false;
        end;
        after_reset := false;
        for t: Tile do
          if unit.tiles[t].entering_valid then
            unit.tiles[t].entering.stale := true;
          end;
          for offset: Slot do
            if offset < unit.tiles[t].occupancy then
              unit.tiles[t].slots[SlotAt(unit.tiles[t], offset)].stale := true;
            end;
          end;
        end;
        unit.phase := Zeroing;
        unit.zero_row := 0;
      end;
    case Zeroing:
      if before.zero_row = ROWS-1 then
        unit.phase := Running;
        undefine unit.zero_row;
      else
        unit.zero_row := before.zero_row + 1;
      end;
    end;
  end;
end;

-- Write CONTROL.CLEAR, which raises lane_stop
rule "clear command"
  unit.phase = Running
==>
begin
  unit.phase := Draining;
end;

-- Reset the core, which empties every register, queue and counter and starts a clear
-- A reset in another phase leads to the same states, because it keeps only the SRAM.
rule "core reset"
  unit.phase = Running
==>
begin
  for t: Tile do
    ClearTile(unit.tiles[t]);
    for l: Lane do
      ClearRequest(unit.spine.link[t][l]);
    end;
    undefine unit.spine.queue[t];
    unit.spine.queue[t].fill := 0;
    unit.spine.credit_return[t] := false;
  end;
  unit.spine.priority := 0;
  ClearStage(unit.spine.grant);
  ClearStage(unit.spine.select);
  undefine unit.spine.read_word;
  ClearAnswer(unit.spine.response);
  ClearAnswer(unit.spine.group_output);
  for v: Vertex do
    emitted[v] := false;
    reference[v] := unit.memory[RowOf(v)][BitOf(v)];
  end;
  after_reset := true;
  unit.phase := Draining;
end;

startstate "reset"
begin
  for t: Tile do
    ClearTile(unit.tiles[t]);
    unit.tiles[t].open := true;
  end;
  ClearSpine(unit.spine);
  for r: Row do
    for b: Bit do
      unit.memory[r][b] := false;
    end;
  end;
  unit.phase := Running;
  undefine unit.zero_row;
  for v: Vertex do
    reference[v] := false;
    emitted[v] := false;
  end;
  after_reset := false;
end;

-- Set of one bit granted and not yet written
function Pending(v: Vertex): boolean;
begin
  if unit.spine.grant.valid then
    if unit.spine.grant.vertex = v then
      return true;
    end;
  end;
  if unit.spine.select.valid then
    if unit.spine.select.vertex = v then
      return true;
    end;
  end;
  return false;
end;

-- Check that no set is lost or survives a clear
invariant "bitmap holds exactly the granted bits"
  forall v: Vertex do
    (unit.phase = Zeroing & RowOf(v) >= unit.zero_row)
    | ((unit.memory[RowOf(v)][BitOf(v)] -> reference[v])
       & (reference[v] -> (unit.memory[RowOf(v)][BitOf(v)] | Pending(v))))
  end;

-- Check that credits held and requests in the loop add up to the credit count
invariant "credits are conserved"
  forall t: Tile do
    unit.tiles[t].credits
    + (unit.tiles[t].request[0].valid ? 1 : 0) + (unit.tiles[t].request[1].valid ? 1 : 0)
    + (unit.spine.link[t][0].valid ? 1 : 0) + (unit.spine.link[t][1].valid ? 1 : 0)
    + unit.spine.queue[t].fill
    + (unit.spine.credit_return[t] ? 1 : 0) + (unit.tiles[t].credit_entry ? 1 : 0)
    = CREDITS
  end;

-- Check that the bound counts every request sent and not yet retired
invariant "bound counts the unretired requests"
  forall t: Tile do
    unit.tiles[t].outstanding = UnretiredCount(unit.tiles[t])
  end;


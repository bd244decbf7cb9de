-- Visited bank pipeline, cycle by cycle

const
  ROWS: 2;
  BITS: 2;
  CHOICES: 4;

type
  Row: 0..ROWS-1;
  Bit: 0..BITS-1;
  Word: array [Bit] of boolean;
  Offer: 0..CHOICES;

  Stage: record
    valid: boolean;
    row: Row;
    bit: Bit;
    forward: boolean;
    expected: boolean;
  end;

  Phase: enum { Running, Draining, Zeroing };

var
  memory: array [Row] of Word;
  read_word: Word;
  request: Stage;
  select: Stage;
  reference: array [Row] of Word;
  phase: Phase;
  zero_row: Row;

-- Empty stage with its fields undefined
procedure Retire(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function PipelineEmpty(): boolean;
begin
  return !request.valid & !select.valid;
end;

-- One rising edge of clk.
-- An offer below CHOICES is a grant of (row, bit) from the arbiter this cycle.
ruleset offer: Offer; command: boolean do
  rule "clock"
    (offer = CHOICES | phase = Running) & (!command | phase = Running)
  ==>
  var
    stored: array [Row] of Word;
    new_flag: boolean;
    forward: boolean;
    row: Row;
    bit: Bit;
  begin
    stored := memory;

    -- Drive the write port
    if phase = Zeroing then
      assert !select.valid "set write meets a zero write on the write port";
      for b: Bit do
        memory[zero_row][b] := false;
      end;
    elsif select.valid then
      memory[select.row][select.bit] := true;
    end;

    -- Check the response registered at this edge
    if select.valid then
      new_flag := !(read_word[select.bit] | select.forward);
      assert new_flag = select.expected "response new flag differs from the bit before the request";
    end;

    -- Read the row of the request register
    -- The SRAM returns the stored word even when this edge writes the same row.
    if request.valid then
      read_word := stored[request.row];
    else
      undefine read_word;
    end;

    -- Compare with the write in flight, then advance to bit select
    if request.valid then
      forward := false;
      if select.valid then
        forward := select.row = request.row & select.bit = request.bit;
      end;
      select := request;
      select.forward := forward;
    else
      Retire(select);
    end;

    -- Load the request register from the grant
    if offer < CHOICES then
      row := offer / BITS;
      bit := offer % BITS;
      request.valid := true;
      request.row := row;
      request.bit := bit;
      undefine request.forward;
      request.expected := !reference[row][bit];
      reference[row][bit] := true;
    else
      Retire(request);
    end;

    -- Step the sequencer
    switch phase
    case Running:
      if command then
        phase := Draining;
      end;
    case Draining:
      if PipelineEmpty() then
        phase := Zeroing;
        zero_row := 0;
        for r: Row do
          for b: Bit do
            reference[r][b] := false;
          end;
        end;
      end;
    case Zeroing:
      if zero_row = ROWS-1 then
        phase := Running;
        undefine zero_row;
      else
        zero_row := zero_row + 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for r: Row do
    for b: Bit do
      memory[r][b] := false;
      reference[r][b] := false;
    end;
  end;
  undefine read_word;
  Retire(request);
  Retire(select);
  phase := Running;
  undefine zero_row;
end;

-- Pending set of one bit, granted but not yet written
function Pending(r: Row; b: Bit): boolean;
begin
  if request.valid then
    if request.row = r & request.bit = b then
      return true;
    end;
  end;
  if select.valid then
    if select.row = r & select.bit = b then
      return true;
    end;
  end;
  return false;
end;

-- Check that no set is lost or survives a clear
invariant "bitmap holds exactly the granted bits"
  forall r: Row do
    forall b: Bit do
      (phase = Zeroing & r >= zero_row)
      | ((memory[r][b] -> reference[r][b]) & (reference[r][b] -> (memory[r][b] | Pending(r, b))))
    end
  end;

liveness "clear completes"
  phase = Running;

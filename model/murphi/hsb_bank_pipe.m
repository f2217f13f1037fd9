-- Umbrail-HSB bank pipeline, one rule firing per core cycle

const
  CREDITS: 2;
  BUFFER_DEPTH: 2;
  WRITE_BUDGET: 8;
  READ_BUDGET: 6;
  MAX_VALUE: WRITE_BUDGET + 1;

type
  Word: scalarset(2);
  Value: 0..MAX_VALUE;
  Index: 0..WRITE_BUDGET;
  QueueSlot: 0..CREDITS-1;
  BufferSlot: 0..BUFFER_DEPTH-1;
  Operation: enum { WRITE_ONLY, COMBINE };

  -- index numbers the write requests in issue order; checking state only
  Request: record
    valid: boolean;
    operation: Operation;
    word: Word;
    index: Index;
    value: Value;
  end;

  Entry: record
    valid: boolean;
    word: Word;
    index: Index;
    value: Value;
  end;

  ReadStage: record
    valid: boolean;
    word: Word;
    expect: Value;
    value: Value;
  end;

var
  queue: array [QueueSlot] of Request;
  stageR: Request;
  stageC1: Request;
  stageC2: Request;
  buffer: array [BufferSlot] of Entry;
  macro: array [Word] of Value;
  macroOut: Value;
  readA: ReadStage;
  readR: ReadStage;
  readO: ReadStage;
  credits: 0..CREDITS;
  reference: array [Word] of Value;
  issued: Index;
  written: Index;
  readsLeft: 0..READ_BUDGET;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearRead(var r: ReadStage);
begin
  undefine r;
  r.valid := false;
end;

function BufferCount(): 0..BUFFER_DEPTH;
var n: 0..BUFFER_DEPTH;
begin
  n := 0;
  for b: BufferSlot do
    if buffer[b].valid then n := n + 1; end;
  end;
  return n;
end;

function QueueCount(): 0..CREDITS;
var n: 0..CREDITS;
begin
  n := 0;
  for q: QueueSlot do
    if queue[q].valid then n := n + 1; end;
  end;
  return n;
end;

-- newest write-buffer entry of a word, else the macro output
function Forward(w: Word; fromMacro: Value): Value;
var v: Value;
begin
  v := fromMacro;
  for b: BufferSlot do
    if buffer[b].valid & buffer[b].word = w then v := buffer[b].value; end;
  end;
  return v;
end;

function InFlight(w: Word): boolean;
begin
  return (exists q: QueueSlot do queue[q].valid & queue[q].word = w endexists)
       | (stageR.valid & stageR.word = w)
       | (stageC1.valid & stageC1.word = w)
       | (stageC2.valid & stageC2.word = w);
end;

function Hazard(w: Word): boolean;
begin
  return (stageR.valid & stageR.word = w)
       | (stageC1.valid & stageC1.word = w)
       | (stageC2.valid & stageC2.word = w);
end;

function Pipelined(): 0..3;
var n: 0..3;
begin
  n := 0;
  if stageR.valid then n := n + 1; end;
  if stageC1.valid then n := n + 1; end;
  if stageC2.valid then n := n + 1; end;
  return n;
end;

-- The write requester may issue (operation 1 write-only, 2 combine), and the
-- readout requester may read a word that has no write before its buffer.
ruleset operation: 0..2; target: Word; read: boolean; readWord: Word do
  rule "cycle"
    (operation = 0 | (credits > 0 & issued < WRITE_BUDGET))
    & (!read | (readsLeft > 0 & !InFlight(readWord)))
  ==>
  var head: Request;
  var enterA: boolean;
  var readPort: boolean;
  var writeBack: boolean;
  var nextR: Request;
  var nextC1: Request;
  var nextC2: Request;
  var arriving: Request;
  var nextOut: Value;
  var nextReadR: ReadStage;
  var nextReadO: ReadStage;
  var n: 0..CREDITS;
  var count: 0..BUFFER_DEPTH;
  begin
    -- readout output and check
    if readO.valid & readO.value != readO.expect then
      error "readout differs from the requests issued before it";
    end;
    ClearRead(nextReadO);
    if readR.valid then
      nextReadO := readR;
      nextReadO.value := Forward(readR.word, macroOut);
    end;

    -- port arbitration
    head := queue[0];
    readPort := readA.valid;
    writeBack := false;
    enterA := false;
    undefine nextOut;
    if readPort then
      nextOut := macro[readA.word];
    elsif stageC2.valid & BufferCount() = BUFFER_DEPTH then
      writeBack := true;
    elsif head.valid & head.operation = COMBINE & !Hazard(head.word)
          & BUFFER_DEPTH - BufferCount() > Pipelined() then
      enterA := true;
      nextOut := macro[head.word];
    elsif BufferCount() > 0 then
      writeBack := true;
    end;
    if head.valid & head.operation = WRITE_ONLY
       & BUFFER_DEPTH - BufferCount() > Pipelined() then
      enterA := true;
    end;
    ClearRead(nextReadR);
    if readA.valid then
      nextReadR := readA;
    end;

    -- combine pipeline
    ClearRequest(nextR);
    if enterA then
      nextR := head;
    end;
    nextC1 := stageR;
    if stageR.valid then
      if stageR.operation = COMBINE then
        nextC1.value := Forward(stageR.word, macroOut);
      else
        nextC1.value := 0;
      end;
    end;
    nextC2 := stageC1;
    if stageC1.valid then
      if stageC1.value < MAX_VALUE then
        nextC2.value := stageC1.value + 1;
      else
        error "value out of the model's range";
      end;
    end;
    arriving := stageC2;

    -- write buffer, oldest entry first
    if writeBack then
      macro[buffer[0].word] := buffer[0].value;
      for b: BufferSlot do
        if b < BUFFER_DEPTH - 1 then
          buffer[b] := buffer[b + 1];
        end;
      end;
      ClearEntry(buffer[BUFFER_DEPTH - 1]);
    end;
    if arriving.valid then
      if arriving.index != written then
        error "requests enter the write buffer out of issue order";
      end;
      count := BufferCount();
      if count = BUFFER_DEPTH then
        error "write buffer overflow";
      end;
      buffer[count].valid := true;
      buffer[count].word := arriving.word;
      buffer[count].index := arriving.index;
      buffer[count].value := arriving.value;
      written := written + 1;
      credits := credits + 1;
    end;

    stageR := nextR;
    stageC1 := nextC1;
    stageC2 := nextC2;
    if isundefined(nextOut) then
      undefine macroOut;
    else
      macroOut := nextOut;
    end;
    readR := nextReadR;
    readO := nextReadO;

    -- request queue
    if enterA then
      for q: QueueSlot do
        if q < CREDITS - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      ClearRequest(queue[CREDITS - 1]);
    end;

    -- requesters
    ClearRead(readA);
    if read then
      readA.valid := true;
      readA.word := readWord;
      readA.expect := reference[readWord];
      readsLeft := readsLeft - 1;
    end;
    if operation != 0 then
      n := QueueCount();
      if n = CREDITS then
        error "request queue overflow";
      end;
      queue[n].valid := true;
      queue[n].operation := operation = 1 ? WRITE_ONLY : COMBINE;
      queue[n].word := target;
      queue[n].index := issued;
      undefine queue[n].value;
      issued := issued + 1;
      credits := credits - 1;
      if operation = 1 then
        reference[target] := 1;
      else
        reference[target] := reference[target] + 1;
      end;
    end;
  end;
end;

startstate "reset"
begin
  for q: QueueSlot do ClearRequest(queue[q]); end;
  ClearRequest(stageR);
  ClearRequest(stageC1);
  ClearRequest(stageC2);
  for b: BufferSlot do ClearEntry(buffer[b]); end;
  for w: Word do
    macro[w] := 0;
    reference[w] := 0;
  end;
  undefine macroOut;
  ClearRead(readA);
  ClearRead(readR);
  ClearRead(readO);
  credits := CREDITS;
  issued := 0;
  written := 0;
  readsLeft := READ_BUDGET;
end;

invariant "credit conservation"
  credits + QueueCount() + Pipelined() = CREDITS;

invariant "no lost request"
  written + QueueCount() + Pipelined() = issued;

invariant "stored value follows issue order"
  forall w: Word do
    InFlight(w) | Forward(w, macro[w]) = reference[w]
  endforall;

liveness "every request written back"
  written = issued & BufferCount() = 0 & !readA.valid & !readR.valid & !readO.valid;

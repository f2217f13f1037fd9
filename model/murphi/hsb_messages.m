-- Umbrail-HSB context table, stream binding and readout, one message at a time

const
  KEY_COUNT: 2;
  RECORD_COUNT: 2;
  PAGE_COUNT: 3;
  STREAM_COUNT: 2;
  MAX_PAGES: 2;
  WORD_SLOTS: 4;
  DESCRIPTOR_BUDGET: 3;
  READOUT_BUDGET: 2;
  TIMER_MAX: 1;
  EXPIRE_SLOTS: 1;
  URGENT: 0;
  RELAXED: 7;

type
  Key: scalarset(KEY_COUNT);
  RecordId: scalarset(RECORD_COUNT);
  Page: scalarset(PAGE_COUNT);
  Stream: scalarset(STREAM_COUNT);
  Slot: scalarset(WORD_SLOTS);
  Chain: 0..MAX_PAGES-1;
  Size: 1..MAX_PAGES;
  Count: 0..MAX_PAGES;
  Seq: 0..DESCRIPTOR_BUDGET;
  Priority: 0..7;
  Timer: 0..TIMER_MAX;

  -- seq numbers the descriptors of one key in acceptance order; it is
  -- checking state only and has no counterpart in the hardware
  Descriptor: record
    key: Key;
    ndi: boolean;
    priority: Priority;
    size: Size;
    seq: Seq;
    older: array [Stream] of boolean;
  end;

  QueueEntry: record
    full: boolean;
    entry: Descriptor;
  end;

  BlockState: record
    active: boolean;
    context: RecordId;
    combine: boolean;
    size: Size;
    issued: Count;
    table: array [Chain] of Page;
  end;

  ContextState: enum { FREE, LIVE, RETIRED };

  ContextEntry: record
    state: ContextState;
    key: Key;
    ndi: boolean;
    priority: Priority;
    timer: Timer;
    size: Size;
    chain: array [Chain] of Page;
    bound: boolean;
    ended: boolean;
    outstanding: Count;
    last: Seq;
  end;

  WordMessage: record
    valid: boolean;
    context: RecordId;
    page: Page;
    key: Key;
    seq: Seq;
    combine: boolean;
  end;

  Stored: record
    key: Key;
    seq: Seq;
  end;

  RequestState: record
    valid: boolean;
    key: Key;
  end;

  ReadoutState: record
    active: boolean;
    miss: boolean;
    context: RecordId;
    beat: Chain;
    expect: Seq;
  end;

var
  queue: array [Stream] of QueueEntry;
  block: array [Stream] of BlockState;
  context: array [RecordId] of ContextEntry;
  pageFree: array [Page] of boolean;
  stored: array [Page] of Stored;
  word: array [Slot] of WordMessage;
  request: RequestState;
  readout: ReadoutState;
  descriptorsLeft: 0..DESCRIPTOR_BUDGET;
  readoutsLeft: 0..READOUT_BUDGET;
  acceptCount: array [Key] of Seq;
  bindCount: array [Key] of Seq;

-- Clearing

procedure ClearQueue(s: Stream);
begin
  queue[s].full := false;
  undefine queue[s].entry;
end;

procedure ClearBlock(s: Stream);
begin
  block[s].active := false;
  undefine block[s].context;
  undefine block[s].combine;
  undefine block[s].size;
  undefine block[s].issued;
  undefine block[s].table;
end;

procedure ClearWord(w: Slot);
begin
  word[w].valid := false;
  undefine word[w].context;
  undefine word[w].page;
  undefine word[w].key;
  undefine word[w].seq;
  undefine word[w].combine;
end;

procedure ClearRequest();
begin
  request.valid := false;
  undefine request.key;
end;

procedure ClearReadout();
begin
  readout.active := false;
  undefine readout.miss;
  undefine readout.context;
  undefine readout.beat;
  undefine readout.expect;
end;

procedure FreeContext(r: RecordId);
begin
  for i: Chain do
    if i < context[r].size then
      pageFree[context[r].chain[i]] := true;
      undefine stored[context[r].chain[i]];
    end;
  end;
  undefine context[r];
  context[r].state := FREE;
end;

-- Context table queries

function Current(k: Key): boolean;
begin
  return exists r: RecordId do context[r].state = LIVE & context[r].key = k endexists;
end;

function BeingRead(r: RecordId): boolean;
begin
  return readout.active & !readout.miss & readout.context = r;
end;

function Requested(r: RecordId): boolean;
begin
  return request.valid & context[r].state = LIVE & request.key = context[r].key;
end;

function Idle(r: RecordId): boolean;
begin
  return context[r].state = LIVE & !context[r].bound & context[r].outstanding = 0
       & !BeingRead(r) & !Requested(r);
end;

function Retransmission(d: Descriptor): boolean;
begin
  return exists r: RecordId do
    context[r].state = LIVE & context[r].key = d.key & context[r].ndi = d.ndi
  endexists;
end;

-- The record that a new transmission clears in place: the key's record,
-- unless a readout holds it.
function Reused(d: Descriptor; r: RecordId): boolean;
begin
  return context[r].state = LIVE & context[r].key = d.key & !BeingRead(r);
end;

function FreePages(): Count;
var n: 0..PAGE_COUNT;
begin
  n := 0;
  for p: Page do
    if pageFree[p] then n := n + 1; end;
  end;
  if n > MAX_PAGES then return MAX_PAGES; end;
  return n;
end;

function SpaceEnough(d: Descriptor): boolean;
var pages: 0..PAGE_COUNT;
var haveRecord: boolean;
begin
  if Retransmission(d) then return true; end;
  pages := FreePages();
  haveRecord := exists r: RecordId do context[r].state = FREE endexists;
  for r: RecordId do
    if Reused(d, r) then
      pages := pages + context[r].size;
      haveRecord := true;
    end;
  end;
  return haveRecord & pages >= d.size;
end;

-- Binding waits
function BindWaits(s: Stream): boolean;
var d: Descriptor;
begin
  if !queue[s].full | block[s].active then return true; end;
  d := queue[s].entry;
  if exists t: Stream do d.older[t] endexists then return true; end;
  if exists r: RecordId do
       context[r].state = LIVE & context[r].key = d.key & context[r].bound
     endexists then
    return true;
  end;
  if exists r: RecordId do
       context[r].state = LIVE & context[r].key = d.key & context[r].ndi = d.ndi & BeingRead(r)
     endexists then
    return true;
  end;
  return false;
end;

function Victim(d: Descriptor; v: RecordId): boolean;
begin
  if !Idle(v) | Reused(d, v) then return false; end;
  return forall u: RecordId do
    !Idle(u) | Reused(d, u)
    | context[u].priority < context[v].priority
    | (context[u].priority = context[v].priority & context[u].timer <= context[v].timer)
  endforall;
end;

function InChain(r: RecordId; p: Page): boolean;
begin
  return exists i: Chain do i < context[r].size & context[r].chain[i] = p endexists;
end;

function WordsInFlight(r: RecordId): 0..WORD_SLOTS;
var n: 0..WORD_SLOTS;
begin
  n := 0;
  for w: Slot do
    if word[w].valid & word[w].context = r then n := n + 1; end;
  end;
  return n;
end;

-- SCI decoder

ruleset s: Stream; k: Key; ndi: boolean; urgent: boolean; size: Size do
  rule "descriptor accepted"
    !queue[s].full & descriptorsLeft > 0
  ==>
  begin
    queue[s].full := true;
    queue[s].entry.key := k;
    queue[s].entry.ndi := ndi;
    queue[s].entry.priority := urgent ? URGENT : RELAXED;
    queue[s].entry.size := size;
    queue[s].entry.seq := acceptCount[k];
    for t: Stream do
      queue[s].entry.older[t] := t != s & queue[t].full & queue[t].entry.key = k;
    end;
    acceptCount[k] := acceptCount[k] + 1;
    descriptorsLeft := descriptorsLeft - 1;
  end;
end;

-- Stream unit: code-block start binds the head descriptor

ruleset s: Stream do
  rule "code-block start"
    !BindWaits(s) & SpaceEnough(queue[s].entry)
  ==>
  var d: Descriptor;
  var r: RecordId;
  var found: boolean;
  var n: Count;
  begin
    d := queue[s].entry;
    assert d.seq = bindCount[d.key] "descriptors of one key bind in acceptance order";
    bindCount[d.key] := bindCount[d.key] + 1;

    found := false;
    for q: RecordId do
      if !found & context[q].state = LIVE & context[q].key = d.key then
        r := q;
        found := true;
      end;
    end;

    if found & context[r].ndi = d.ndi then
      block[s].combine := true;
      context[r].priority := d.priority;
    else
      block[s].combine := false;

      -- a readout keeps the old record and pages until its last beat
      if found & BeingRead(r) then
        context[r].state := RETIRED;
        found := false;
      end;
      if found then
        FreeContext(r);
      else
        for q: RecordId do
          if !found & context[q].state = FREE then
            r := q;
            found := true;
          end;
        end;
      end;
      assert found "new transmission without a record";

      context[r].state := LIVE;
      context[r].key := d.key;
      context[r].ndi := d.ndi;
      context[r].priority := d.priority;
      context[r].size := d.size;
      context[r].bound := false;
      context[r].outstanding := 0;
      n := 0;
      for p: Page do
        if n < d.size & pageFree[p] then
          pageFree[p] := false;
          context[r].chain[n] := p;
          n := n + 1;
        end;
      end;
      assert n = d.size "new transmission without pages";
    end;

    assert !context[r].bound "second writer bound to a context";
    context[r].bound := true;
    context[r].ended := false;
    context[r].timer := 0;
    context[r].last := d.seq;

    block[s].active := true;
    block[s].context := r;
    block[s].size := context[r].size;
    block[s].issued := 0;
    undefine block[s].table;
    for i: Chain do
      if i < context[r].size then
        block[s].table[i] := context[r].chain[i];
      end;
    end;

    ClearQueue(s);
    for t: Stream do
      if queue[t].full then
        queue[t].entry.older[s] := false;
      end;
    end;
  end;
end;

-- Context table: eviction for space

ruleset s: Stream; v: RecordId do
  rule "eviction"
    !BindWaits(s) & !SpaceEnough(queue[s].entry) & Victim(queue[s].entry, v)
  ==>
  begin
    FreeContext(v);
  end;
end;

-- Stream unit: words leave for the banks

ruleset s: Stream do
  rule "words issued"
    block[s].active & block[s].issued < block[s].size
  ==>
  var r: RecordId;
  var placed: boolean;
  begin
    r := block[s].context;
    placed := false;
    for w: Slot do
      if !placed & !word[w].valid then
        word[w].valid := true;
        word[w].context := r;
        word[w].page := block[s].table[block[s].issued];
        word[w].key := context[r].key;
        word[w].seq := context[r].last;
        word[w].combine := block[s].combine;
        placed := true;
      end;
    end;
    assert placed "more words in flight than the model holds";
    context[r].outstanding := context[r].outstanding + 1;
    block[s].issued := block[s].issued + 1;
  end;
end;

ruleset s: Stream do
  rule "code-block end"
    block[s].active & block[s].issued = block[s].size
  ==>
  var r: RecordId;
  begin
    r := block[s].context;
    if context[r].state != LIVE | !context[r].bound | context[r].ended then
      error "block end for a context without a block in progress";
    end;
    context[r].ended := true;
    ClearBlock(s);
  end;
end;

-- Bank: a word reaches its write buffer

ruleset w: Slot do
  rule "word reaches write buffer"
    word[w].valid
  ==>
  var r: RecordId;
  var p: Page;
  begin
    r := word[w].context;
    p := word[w].page;
    if context[r].state != LIVE | context[r].outstanding = 0 then
      error "word for a context with no words outstanding";
    end;
    if pageFree[p] | !InChain(r, p) then
      error "word for a page that its context does not own";
    end;
    if word[w].combine then
      if isundefined(stored[p].key) then
        error "combine into a page that holds no data";
      end;
      if stored[p].key != word[w].key | stored[p].seq + 1 != word[w].seq then
        error "combine into data other than the previous block of the context";
      end;
    end;
    stored[p].key := word[w].key;
    stored[p].seq := word[w].seq;
    context[r].outstanding := context[r].outstanding - 1;
    ClearWord(w);
  end;
end;

-- Crossbar: coverage recorded once every word is in a write buffer

ruleset r: RecordId do
  rule "coverage recorded"
    context[r].state = LIVE & context[r].bound & context[r].ended & context[r].outstanding = 0
  ==>
  begin
    context[r].bound := false;
    context[r].ended := false;
  end;
end;

-- Slot timers

rule "slot tick"
  exists r: RecordId do context[r].state = LIVE & context[r].timer < TIMER_MAX endexists
==>
begin
  for r: RecordId do
    if context[r].state = LIVE & context[r].timer < TIMER_MAX then
      context[r].timer := context[r].timer + 1;
    end;
  end;
end;

ruleset r: RecordId do
  rule "timer expiry"
    Idle(r) & context[r].timer = EXPIRE_SLOTS
  ==>
  begin
    FreeContext(r);
  end;
end;

-- Decoder and readout controller

ruleset k: Key do
  rule "readout request"
    !request.valid & readoutsLeft > 0
  ==>
  begin
    request.valid := true;
    request.key := k;
    readoutsLeft := readoutsLeft - 1;
  end;
end;

rule "readout start"
  request.valid & !readout.active
  & !exists r: RecordId do
       context[r].state = LIVE & context[r].key = request.key & context[r].bound
     endexists
==>
var found: boolean;
begin
  found := false;
  for r: RecordId do
    if context[r].state = LIVE & context[r].key = request.key then
      readout.context := r;
      readout.expect := context[r].last;
      found := true;
    end;
  end;
  readout.active := true;
  readout.miss := !found;
  readout.beat := 0;
  ClearRequest();
end;

rule "readout beat"
  readout.active
==>
var r: RecordId;
var p: Page;
var last: boolean;
begin
  if readout.miss then
    ClearReadout();
  else
    r := readout.context;
    if context[r].state = FREE then
      error "readout beat from a freed context";
    end;
    p := context[r].chain[readout.beat];
    if pageFree[p] | isundefined(stored[p].key) then
      error "readout beat from a page that holds no data";
    end;
    if stored[p].key != context[r].key | stored[p].seq != readout.expect then
      error "readout beat differs from the blocks bound before the readout";
    end;
    last := readout.beat = context[r].size - 1;
    if last then
      if context[r].state = RETIRED then
        FreeContext(r);
      end;
      ClearReadout();
    else
      readout.beat := readout.beat + 1;
    end;
  end;
end;

-- Every rule but this one moves the model forward, so the state graph has
-- no cycle and a state with no enabled rule other than a finished one is a
-- deadlock.
rule "finished"
  forall s: Stream do !queue[s].full & !block[s].active endforall
  & forall w: Slot do !word[w].valid endforall
  & forall r: RecordId do context[r].state = FREE | !context[r].bound endforall
  & !request.valid & !readout.active
==>
begin
end;

-- Reset

startstate "reset"
begin
  for s: Stream do
    ClearQueue(s);
    ClearBlock(s);
  end;
  for r: RecordId do
    undefine context[r];
    context[r].state := FREE;
  end;
  for p: Page do
    pageFree[p] := true;
    undefine stored[p];
  end;
  for w: Slot do
    ClearWord(w);
  end;
  ClearRequest();
  ClearReadout();
  descriptorsLeft := DESCRIPTOR_BUDGET;
  readoutsLeft := READOUT_BUDGET;
  for k: Key do
    acceptCount[k] := 0;
    bindCount[k] := 0;
  end;
end;

-- Properties

invariant "page ownership"
  forall p: Page do
    (pageFree[p] ->
       forall r: RecordId do context[r].state = FREE | !InChain(r, p) endforall)
    & (!pageFree[p] ->
       exists r: RecordId do context[r].state != FREE & InChain(r, p) endexists)
    & forall r: RecordId do
        forall q: RecordId do
          r = q | context[r].state = FREE | context[q].state = FREE
          | !InChain(r, p) | !InChain(q, p)
        endforall
      endforall
  endforall;

invariant "chain holds distinct pages"
  forall r: RecordId do
    context[r].state = FREE | context[r].size = 1
    | context[r].chain[0] != context[r].chain[1]
  endforall;

invariant "one current record per key"
  forall r: RecordId do
    forall q: RecordId do
      r = q | context[r].state != LIVE | context[q].state != LIVE
      | context[r].key != context[q].key
    endforall
  endforall;

invariant "one writer per context"
  forall s: Stream do
    forall t: Stream do
      s = t | !block[s].active | !block[t].active | block[s].context != block[t].context
    endforall
  endforall;

invariant "outstanding count matches words in flight"
  forall r: RecordId do
    context[r].state = FREE | context[r].outstanding = WordsInFlight(r)
  endforall;

invariant "a retired record is being read"
  forall r: RecordId do
    context[r].state != RETIRED | (BeingRead(r) & !context[r].bound)
  endforall;

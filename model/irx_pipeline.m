-- ============================================================================
-- irx_pipeline.m  Cycle model of the ordering lookup pipeline
-- ============================================================================

const
  ENTRIES  : 3;
  REQUESTS : 4;
  HELD     : 3;
  BANKQ    : 8;

  -- 0 safe, 1 masks cleared by free events only, 2 masks never cleared,
  -- 3 write freed by the acknowledge of its last doubleword,
  -- 4 entry freed in a cycle may be taken in the same cycle,
  -- 5 atomic entry matches until it is dispatched
  VARIANT  : 0;

type
  Entry   : 0..ENTRIES-1;
  Word    : 0..1;
  Seq     : 0..REQUESTS;
  Slot    : 0..HELD-1;
  Kind    : enum { READ, ATOMIC, WRITE };
  Mask    : array [Entry] of boolean;
  Values  : array [Word] of Seq;

  Request : record
    kind   : Kind;
    first  : Word;
    last   : Word;
    seq    : Seq;
    expect : Values;
    entry  : Entry;
  end;

  TrackerEntry : record
    valid    : boolean;
    kind     : Kind;
    first    : Word;
    last     : Word;
    count    : 0..2;
    matching : boolean;
    seq      : Seq;
  end;

  BankRequest : record
    kind   : Kind;
    word   : Word;
    seq    : Seq;
    expect : Seq;
    entry  : Entry;
  end;

  Bank : record
    count   : 0..BANKQ;
    slot    : array [0..BANKQ-1] of BankRequest;
    phase   : 0..2;
    atomic  : BankRequest;
    fabric  : boolean;
  end;

var
  tracker    : array [Entry] of TrackerEntry;

  -- lookup stage and lookup register
  lookup     : record full : boolean; request : Request; end;
  looked     : record full : boolean; hold : boolean; request : Request; mask : Mask; end;

  -- held requests, oldest in slot 0
  held       : record
                 count : 0..HELD;
                 request : array [Slot] of Request;
                 mask : array [Slot] of Mask;
               end;

  dispatch   : record full : boolean; request : Request; word : Word; end;

  -- committed writes, oldest in slot 0
  engine     : record
                 count : 0..ENTRIES;
                 entry : array [Entry] of Entry;
                 word  : Word;
               end;

  bank       : array [Word] of Bank;
  ack        : array [Word] of record valid : boolean; entry : Entry; end;

  memory     : Values;
  lastWriter : Values;
  issued     : Seq;

  -- one start state puts both doublewords in bank 0, where reads and
  -- writes to different doublewords can want the bank in one cycle
  oneBank    : boolean;
  readTurn   : boolean;
  readWaited : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function bankOf(w : Word) : Word;
begin
  if oneBank then
    return 0;
  end;
  return w;
end;

function overlaps(first : Word; last : Word; entry : TrackerEntry) : boolean;
begin
  return entry.first <= last & first <= entry.last;
end;

function empty(mask : Mask) : boolean;
begin
  for e : Entry do
    if mask[e] then
      return false;
    end;
  end;
  return true;
end;

function contended(w : Word) : boolean;
begin
  return bank[w].phase = 0 & bank[w].count > 0 & !bank[w].fabric;
end;

function idle() : boolean;
begin
  if lookup.full | looked.full | held.count > 0 | dispatch.full | engine.count > 0 then
    return false;
  end;
  for w : Word do
    if bank[w].count > 0 | bank[w].phase != 0 | ack[w].valid then
      return false;
    end;
  end;
  for e : Entry do
    if tracker[e].valid then
      return false;
    end;
  end;
  return true;
end;

-- an older read or atomic has not sent every doubleword to its bank
function olderUnsent(seq : Seq) : boolean;
begin
  if looked.full & looked.request.kind != WRITE & looked.request.seq < seq then
    return true;
  end;
  for s : Slot do
    if s < held.count & held.request[s].seq < seq then
      return true;
    end;
  end;
  if dispatch.full & dispatch.request.seq < seq then
    return true;
  end;
  return false;
end;

-- doublewords of a write not yet acknowledged, counted where they sit
function unwritten(i : Entry) : 0..4;
var n : 0..4;
begin
  n := 0;
  for k : Entry do
    if k < engine.count & engine.entry[k] = i then
      if k = 0 then
        n := n + tracker[i].last - engine.word + 1;
      else
        n := n + tracker[i].last - tracker[i].first + 1;
      end;
    end;
  end;
  for w : Word do
    for q : 0..BANKQ-1 do
      if q < bank[w].count & bank[w].slot[q].kind = WRITE & bank[w].slot[q].entry = i then
        n := n + 1;
      end;
    end;
    if ack[w].valid & ack[w].entry = i then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure push(w : Word; kind : Kind; seq : Seq; expect : Seq; e : Entry);
var
  b : Word;
  n : 0..BANKQ;
begin
  b := bankOf(w);
  n := bank[b].count;
  assert n < BANKQ "bank queue overflow";
  bank[b].slot[n].kind := kind;
  bank[b].slot[n].word := w;
  bank[b].slot[n].seq := seq;
  if kind = WRITE then
    undefine bank[b].slot[n].expect;
  else
    bank[b].slot[n].expect := expect;
  end;
  if kind = READ then
    undefine bank[b].slot[n].entry;
  else
    bank[b].slot[n].entry := e;
  end;
  bank[b].count := n + 1;
end;

procedure pop(w : Word);
begin
  for i : 0..BANKQ-2 do
    if i + 1 < bank[w].count then
      bank[w].slot[i] := bank[w].slot[i + 1];
    end;
  end;
  bank[w].count := bank[w].count - 1;
  undefine bank[w].slot[bank[w].count];
end;

procedure free(e : Entry);
begin
  if tracker[e].kind = WRITE then
    for w : Word do
      if tracker[e].first <= w & w <= tracker[e].last then
        assert memory[w] >= tracker[e].seq "write answered before its doublewords were written";
      end;
    end;
  end;
  undefine tracker[e];
  tracker[e].valid := false;
end;

procedure loadDispatch(request : Request);
begin
  dispatch.full := true;
  dispatch.request := request;
  dispatch.word := request.first;
  if request.kind = ATOMIC then
    tracker[request.entry].matching := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

ruleset input : 0..8; stall0 : boolean; stall1 : boolean do
rule "cycle"
  (input = 0 | issued < REQUESTS) & (!stall0 | contended(0)) & (!stall1 | contended(1))
==>
var
  seen         : array [Entry] of TrackerEntry;
  valid        : Mask;
  matching     : Mask;
  freed        : Mask;
  heldCount    : 0..HELD;
  dispatchFree : boolean;
  lookedFree   : boolean;
  lookupFree   : boolean;
  stall        : boolean;
  writeReady   : boolean;
  writeSend    : boolean;
  readSend     : boolean;
  conflict     : boolean;
  word         : Word;
  e            : Entry;
  found        : boolean;
  request      : Request;
  mask         : Mask;
  seq          : Seq;
begin
  -- registered state seen by every stage in this cycle
  seen := tracker;
  for i : Entry do
    valid[i] := tracker[i].valid;
    matching[i] := tracker[i].valid & tracker[i].matching;
    freed[i] := false;
  end;
  heldCount := held.count;

  -- write acknowledges from the last cycle
  for w : Word do
    if ack[w].valid then
      e := ack[w].entry;
      assert tracker[e].valid & tracker[e].count > 0 "acknowledge for an idle entry";
      tracker[e].count := tracker[e].count - 1;
      if VARIANT = 3 & tracker[e].kind = WRITE then
        if w = tracker[e].last then
          freed[e] := true;
        end;
      elsif tracker[e].count = 0 then
        freed[e] := true;
      end;
      undefine ack[w];
      ack[w].valid := false;
    end;
  end;
  for i : Entry do
    if freed[i] then
      free(i);
    end;
  end;

  -- banks
  for b : Word do
    if b = 0 then stall := stall0; else stall := stall1; end;
    if bank[b].phase = 1 then
      bank[b].phase := 2;
    elsif bank[b].phase = 2 then
      memory[bank[b].atomic.word] := bank[b].atomic.seq;
      ack[b].valid := true;
      ack[b].entry := bank[b].atomic.entry;
      undefine bank[b].atomic;
      bank[b].phase := 0;
    elsif bank[b].count > 0 then
      if stall then
        bank[b].fabric := true;
      else
        bank[b].fabric := false;
        word := bank[b].slot[0].word;
        switch bank[b].slot[0].kind
        case READ:
          assert memory[word] = bank[b].slot[0].expect "read returned the wrong value";
        case ATOMIC:
          assert memory[word] = bank[b].slot[0].expect "atomic read the wrong value";
          bank[b].atomic := bank[b].slot[0];
          bank[b].phase := 1;
        case WRITE:
          assert memory[word] < bank[b].slot[0].seq "writes landed out of order";
          memory[word] := bank[b].slot[0].seq;
          ack[b].valid := true;
          ack[b].entry := bank[b].slot[0].entry;
        end;
        pop(b);
      end;
    end;
  end;

  -- turns at a shared bank
  writeReady := false;
  if engine.count > 0 then
    writeReady := !olderUnsent(tracker[engine.entry[0]].seq);
  end;
  conflict := writeReady & dispatch.full & bankOf(engine.word) = bankOf(dispatch.word);
  writeSend := writeReady & !(conflict & readTurn);
  readSend := dispatch.full & !(conflict & !readTurn);
  if conflict then
    readTurn := !readTurn;
  end;
  assert !(writeSend & readSend & bankOf(engine.word) = bankOf(dispatch.word))
    "two requests for one bank in a cycle";
  assert !(readWaited & dispatch.full & !readSend) "read held back by writes twice in a row";
  readWaited := dispatch.full & !readSend;

  -- write engine
  if engine.count > 0 then
    e := engine.entry[0];
    if writeSend then
      push(engine.word, WRITE, tracker[e].seq, 0, e);
      if engine.word = tracker[e].last then
        for i : 0..ENTRIES-2 do
          if i + 1 < engine.count then
            engine.entry[i] := engine.entry[i + 1];
          end;
        end;
        engine.count := engine.count - 1;
        undefine engine.entry[engine.count];
        if engine.count > 0 then
          engine.word := tracker[engine.entry[0]].first;
        else
          undefine engine.word;
        end;
      else
        engine.word := engine.word + 1;
      end;
    end;
  end;

  -- dispatch register
  dispatchFree := !dispatch.full;
  if readSend then
    request := dispatch.request;
    push(dispatch.word, request.kind, request.seq, request.expect[dispatch.word], request.entry);
    if dispatch.word = request.last then
      undefine dispatch;
      dispatch.full := false;
      dispatchFree := true;
    else
      dispatch.word := dispatch.word + 1;
    end;
  end;

  -- held requests
  for s : Slot do
    if s < held.count then
      for i : Entry do
        if VARIANT != 1 & VARIANT != 2 then
          held.mask[s][i] := held.mask[s][i] & valid[i];
        elsif VARIANT = 1 & freed[i] then
          held.mask[s][i] := false;
        end;
      end;
    end;
  end;
  if held.count > 0 & dispatchFree then
    for i : Entry do
      if VARIANT = 1 then
        mask[i] := held.mask[0][i];
      else
        mask[i] := held.mask[0][i] & valid[i];
      end;
    end;
    if empty(mask) then
      loadDispatch(held.request[0]);
      dispatchFree := false;
      for s : 0..HELD-2 do
        if s + 1 < held.count then
          held.request[s] := held.request[s + 1];
          held.mask[s] := held.mask[s + 1];
        end;
      end;
      held.count := held.count - 1;
      undefine held.request[held.count];
      undefine held.mask[held.count];
    end;
  end;

  -- lookup register
  lookedFree := !looked.full;
  if looked.full then
    for i : Entry do
      if VARIANT != 1 & VARIANT != 2 then
        looked.mask[i] := looked.mask[i] & valid[i];
      elsif VARIANT = 1 & freed[i] then
        looked.mask[i] := false;
      end;
    end;
    if looked.hold | heldCount > 0 then
      if held.count < HELD then
        held.request[held.count] := looked.request;
        held.mask[held.count] := looked.mask;
        held.count := held.count + 1;
        lookedFree := true;
      end;
    elsif dispatchFree then
      loadDispatch(looked.request);
      dispatchFree := false;
      lookedFree := true;
    end;
    if lookedFree then
      undefine looked;
      looked.full := false;
    end;
  end;

  -- lookup stage, against the registered tracker
  lookupFree := !lookup.full;
  if lookup.full then
    request := lookup.request;
    found := false;
    for i : Entry do
      if !found & (!valid[i] | (VARIANT = 4 & freed[i])) then
        found := true;
        e := i;
      end;
    end;
    if request.kind = WRITE then
      if found then
        tracker[e].valid := true;
        tracker[e].kind := WRITE;
        tracker[e].first := request.first;
        tracker[e].last := request.last;
        tracker[e].count := request.last - request.first + 1;
        tracker[e].matching := true;
        tracker[e].seq := request.seq;
        engine.entry[engine.count] := e;
        if engine.count = 0 then
          engine.word := request.first;
        end;
        engine.count := engine.count + 1;
        lookupFree := true;
      end;
    elsif lookedFree & (request.kind = READ | found) then
      for i : Entry do
        if matching[i] then
          mask[i] := overlaps(request.first, request.last, seen[i]);
        else
          mask[i] := false;
        end;
      end;
      if request.kind = ATOMIC then
        tracker[e].valid := true;
        tracker[e].kind := ATOMIC;
        tracker[e].first := request.first;
        tracker[e].last := request.last;
        tracker[e].count := 1;
        tracker[e].matching := VARIANT = 5;
        tracker[e].seq := request.seq;
        request.entry := e;
      end;
      looked.full := true;
      looked.hold := !empty(mask);
      looked.request := request;
      looked.mask := mask;
      lookupFree := true;
    end;
    if lookupFree then
      undefine lookup;
      lookup.full := false;
    end;
  end;

  -- new request from the window stage
  if input != 0 & lookupFree then
    issued := issued + 1;
    seq := issued;
    undefine request;
    request.seq := seq;
    switch input
    case 1, 2, 3:
      request.kind := READ;
    case 4, 5:
      request.kind := ATOMIC;
    else
      request.kind := WRITE;
    end;
    switch input
    case 1, 4, 6:
      request.first := 0;
      request.last := 0;
    case 2, 5, 7:
      request.first := 1;
      request.last := 1;
    else
      request.first := 0;
      request.last := 1;
    end;
    for w : Word do
      if request.first <= w & w <= request.last then
        if request.kind != WRITE then
          request.expect[w] := lastWriter[w];
        end;
        if request.kind != READ then
          lastWriter[w] := seq;
        end;
      end;
    end;
    lookup.full := true;
    lookup.request := request;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- Start and restart
-- ----------------------------------------------------------------------------

procedure reset();
begin
  for i : Entry do
    undefine tracker[i];
    tracker[i].valid := false;
  end;
  undefine lookup;
  lookup.full := false;
  undefine looked;
  looked.full := false;
  undefine held;
  held.count := 0;
  undefine dispatch;
  dispatch.full := false;
  undefine engine;
  engine.count := 0;
  for w : Word do
    undefine bank[w];
    bank[w].count := 0;
    bank[w].phase := 0;
    bank[w].fabric := false;
    undefine ack[w];
    ack[w].valid := false;
    memory[w] := 0;
    lastWriter[w] := 0;
  end;
  issued := 0;
end;

ruleset together : boolean do
startstate "reset"
begin
  oneBank := together;
  readTurn := false;
  readWaited := false;
  reset();
end;
end;

rule "restart"
  issued = REQUESTS & idle()
==>
begin
  reset();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "held request waits only for older entries"
  (looked.full ->
     forall i : Entry do
       (looked.mask[i] & tracker[i].valid) -> tracker[i].seq < looked.request.seq
     end)
  &
  forall s : Slot do
    s < held.count ->
      forall i : Entry do
        (held.mask[s][i] & tracker[i].valid) -> tracker[i].seq < held.request[s].seq
      end
  end;

-- an atomic entry holding later requests would space atomics to one
-- doubleword by a whole bank write and acknowledge
invariant "held requests wait only for writes"
  (looked.full ->
     forall i : Entry do
       (looked.mask[i] & tracker[i].valid) -> tracker[i].kind = WRITE
     end)
  &
  forall s : Slot do
    s < held.count ->
      forall i : Entry do
        (held.mask[s][i] & tracker[i].valid) -> tracker[i].kind = WRITE
      end
  end;

invariant "write count equals its unwritten doublewords"
  forall i : Entry do
    (tracker[i].valid & tracker[i].kind = WRITE) -> tracker[i].count = unwritten(i)
  end;

invariant "final value is the last write in request order"
  (issued = REQUESTS & idle()) -> forall w : Word do memory[w] = lastWriter[w] end;

liveness "every request completes"
  issued = REQUESTS & idle();

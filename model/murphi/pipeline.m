-- Etesian-DIR, one bank pipeline cycle by cycle

const
  WAYS: 2;
  LINES: 3;
  MACROS: 2;
  HALVES: 2;
  ENTRIES: 2;
  CHAIN: 2;
  REQUESTS: 3;
  QUEUE_DEPTH: 1;
  RETRY_DEPTH: REQUESTS;
  FILL_CREDITS: 2;
  VICTIM_CREDITS: 1;
  VALUES: REQUESTS + 2;

  -- one tag or entry error in the memories at the start
  FAULTS: false;

  -- Rules under test. Setting one to false takes the rule out, and the
  -- check must then fail.
  FIX_B4_BYPASS: true;
  FIX_PENDING_AHEAD: true;
  FIX_VICTIM_CHOICE: true;
  FIX_PARK: true;
  FIX_SCOREBOARD: true;
  FIX_VICTIM_BUFFER: true;
  FIX_DISPLACED_WORD: true;
  FIX_CLEAN_VICTIM: true;
  FIX_UPDATE_IN_FLIGHT: true;
  FIX_EVICTING_LINE: true;
  FIX_CREDIT_RETRY: true;
  FIX_ENTRY_CHECK: true;
  FIX_TAG_CHECK: true;
  FIX_FILL_CLOSES_CHAIN: true;
  FIX_REPLAYS_GO_ON: true;
  FIX_SKIP_WAITING: true;

  -- pipeline stages, by the register that holds the op during the cycle
  B0: 0;
  TAG: 1;
  DATA: 2;
  B3: 3;
  B4: 4;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Macro: scalarset(MACROS);
  Half: scalarset(HALVES);
  Entry: 0..ENTRIES-1;
  Id: 0..REQUESTS-1;
  Value: 0..VALUES-1;
  StageIndex: B0..B4;
  Op: enum { Lookup, Update, Hint };
  Kind: enum { Request, Fill, Victim, TagFix };
  Content: enum { Empty, Clean, Dirty };
  Injected: enum { NoFault, TagSingle, TagDouble, EntrySingle, EntryDouble };
  MissState: enum { Waiting, Filling, Replaying };

  -- Silent is a word re-encoded from bits that were never corrected, so
  -- its check bits match and nothing downstream can see the error.
  Fault: enum { Good, Single, Double, Silent };

  Cell: record
    value: Value;
    fault: Fault;
  end;

  Word: array [Half] of Cell;
  LineData: array [Macro] of Word;
  Values: array [Macro] of array [Half] of Value;
  Flags: array [Macro] of array [Half] of boolean;

  TrackerRequest: record
    live: boolean;
    op: Op;
    line: Line;
    macro: Macro;
    half: Half;
    expect: Value;
    poisoned: boolean;
  end;

  Stage: record
    valid: boolean;
    kind: Kind;
    id: Id;
    replay: boolean;
    entry: Entry;
    pending: boolean;
    hit: boolean;
    stop: boolean;
    tagError: boolean;
    way: Way;
    answer: Cell;
    word: Word;
    lineData: LineData;
  end;

  MissEntry: record
    busy: boolean;
    state: MissState;
    line: Line;
    way: Way;
    count: 0..CHAIN;
    next: 0..CHAIN;
    chain: array [0..CHAIN-1] of Id;
  end;

  Buffer: record
    valid: boolean;
    undrained: boolean;
    way: Way;
    word: Word;
  end;

  Displaced: record
    valid: boolean;
    way: Way;
    word: Word;
  end;

  FillRegister: record
    valid: boolean;
    started: boolean;
    entry: Entry;
    lineData: LineData;
  end;

  Bank: record
    -- tracker, memory and the reference values
    issued: 0..REQUESTS;
    req: array [Id] of TrackerRequest;
    latest: array [Line] of Values;
    committed: array [Line] of Values;
    poisonedLatest: array [Line] of Flags;
    poisoned: array [Line] of Flags;
    lost: array [Line] of boolean;
    memory: array [Line] of LineData;
    input: array [0..QUEUE_DEPTH-1] of Id;
    inputCount: 0..QUEUE_DEPTH;

    -- tags, flags and data macros
    tag: array [Way] of Line;
    tagFault: array [Way] of Fault;
    tagFix: array [Way] of boolean;
    valid: array [Way] of boolean;
    dirty: array [Way] of boolean;
    evicting: array [Way] of boolean;
    victimStarted: array [Way] of boolean;
    lru: Way;
    data: array [Macro] of array [Way] of Word;
    buffer: array [Macro] of Buffer;
    displaced: array [Macro] of Displaced;

    -- miss handling
    miss: array [Entry] of MissEntry;
    retry: array [0..RETRY_DEPTH-1] of Id;
    retryCount: 0..RETRY_DEPTH;
    retryEnabled: boolean;
    fill: FillRegister;

    -- A request stays in the retry queue from its park until it leaves the
    -- decision stage without parking, though the model issues it from retry.
    queued: array [Id] of boolean;

    -- pipeline and credits
    pipe: array [StageIndex] of Stage;
    fillCredits: 0..FILL_CREDITS;
    victimCredits: 0..VICTIM_CREDITS;
    victimReturns: 0..VICTIM_CREDITS;
    finished: boolean;

    -- set when a victim is a line that a queued update waits for
    evictedWaiting: boolean;
  end;

var
  bank: Bank;


-- Helpers

function Other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; end;
end;

function IsRequest(var s: Stage): boolean;
begin
  return s.valid & s.kind = Request;
end;

-- A park takes the requests behind it out of the pipeline, except replays,
-- which are older than anything that can park.
function Flushed(var s: Stage): boolean;
begin
  return s.valid & s.kind = Request & (!FIX_REPLAYS_GO_ON | !s.replay);
end;

function IsWrite(var b: Bank; var s: Stage): boolean;
begin
  return s.valid & s.kind = Request & b.req[s.id].op = Update & s.hit;
end;

function Reserved(var b: Bank; w: Way): boolean;
begin
  return exists e: Entry do b.miss[e].busy & b.miss[e].way = w end;
end;

function EntryFor(var b: Bank; l: Line; var e: Entry): boolean;
begin
  for f: Entry do
    if b.miss[f].busy & b.miss[f].line = l then
      e := f;
      return true;
    end;
  end;
  return false;
end;

function Pending(var b: Bank; l: Line): boolean;
var
  e: Entry;
begin
  return EntryFor(b, l, e);
end;

procedure Finish(var b: Bank; id: Id);
begin
  undefine b.req[id];
  b.req[id].live := false;
end;


-- Entry check code

function Corrected(x: Cell): Cell;
var
  y: Cell;
begin
  y := x;
  if x.fault = Single then
    y.fault := Good;
  end;
  return y;
end;

function Encoded(x: Cell): Cell;
var
  y: Cell;
begin
  y := x;
  if x.fault = Single | (x.fault = Double & !FIX_ENTRY_CHECK) then
    undefine y.value;
    y.fault := Silent;
  end;
  return y;
end;

-- Does a copy of the line hold the newest data?
function Holds(var b: Bank; l: Line; var d: LineData): boolean;
begin
  if b.lost[l] then
    return true;
  end;
  for m: Macro do
    for h: Half do
      if b.poisoned[l][m][h] then
        if d[m][h].fault != Double then
          return false;
        end;
      elsif d[m][h].fault = Double | d[m][h].fault = Silent
            | d[m][h].value != b.committed[l][m][h] then
        return false;
      end;
    end;
  end;
  return true;
end;


-- A request ahead that missed and will allocate an entry for the line

function Allocating(var b: Bank; var s: Stage; hit: boolean; stop: boolean;
                    tagError: boolean; l: Line): boolean;
begin
  return IsRequest(s) & b.req[s.id].line = l & !hit & !stop & !tagError & !s.pending;
end;


-- Scoreboard. A word that is in the buffer next cycle, undrained, must
-- drain in that cycle when the update now in B3 arrives behind it, so a
-- request at B0 whose data read would fall in that cycle is held.

function DrainNeeded(var b: Bank; m: Macro; busyNow: boolean): boolean;
begin
  return IsWrite(b, b.pipe[B3]) & b.req[b.pipe[B3].id].macro = m
         & ((IsWrite(b, b.pipe[B4]) & b.req[b.pipe[B4].id].macro = m)
            | (b.buffer[m].valid & b.buffer[m].undrained & busyNow));
end;

-- Updates that have passed the tag stage and will write the way
function UpdateToWay(var b: Bank; w: Way; tagHit: boolean; tagWay: Way): boolean;
begin
  if IsRequest(b.pipe[TAG]) & b.req[b.pipe[TAG].id].op = Update & tagHit & tagWay = w then
    return true;
  end;
  return exists i: DATA..B4 do IsWrite(b, b.pipe[i]) & b.pipe[i].way = w end;
end;


-- Newest copy of one word, ranked B4, write buffer, displaced word, macro

function Newest(var b: Bank; m: Macro; w: Way; read: Word): Word;
begin
  if FIX_B4_BYPASS & IsWrite(b, b.pipe[B4])
     & b.req[b.pipe[B4].id].macro = m & b.pipe[B4].way = w then
    return b.pipe[B4].word;
  end;
  if b.buffer[m].valid & b.buffer[m].way = w
     & (FIX_B4_BYPASS | b.buffer[m].undrained) then
    return b.buffer[m].word;
  end;
  if FIX_DISPLACED_WORD & b.displaced[m].valid & b.displaced[m].way = w then
    return b.displaced[m].word;
  end;
  return read;
end;


-- Victim choice

-- Is an update of the line queued behind the request?
function UpdateQueued(var b: Bank; id: Id; l: Line): boolean;
begin
  return exists j: Id do
           j != id & b.queued[j] & b.req[j].live & b.req[j].op = Update & b.req[j].line = l
         end;
end;

-- A request from the retry queue leaves alone the lines that the queued
-- updates behind it wait for.
function Barred(var b: Bank; id: Id; w: Way): boolean;
begin
  return FIX_SKIP_WAITING & b.queued[id] & b.valid[w] & UpdateQueued(b, id, b.tag[w]);
end;

function Open(var b: Bank; id: Id; w: Way): boolean;
begin
  return !Reserved(b, w) & !Barred(b, id, w);
end;

function ChooseWay(var b: Bank; id: Id; var chosen: Way): boolean;
begin
  for w: Way do
    if !b.valid[w] & (!FIX_VICTIM_CHOICE | !Reserved(b, w)) then
      chosen := w;
      return true;
    end;
  end;
  if Open(b, id, b.lru) then
    chosen := b.lru;
    return true;
  end;
  if Open(b, id, Other(b.lru)) then
    chosen := Other(b.lru);
    return true;
  end;
  return false;
end;


-- Response check at B4

procedure Answer(var b: Bank; id: Id; x: Cell; tagError: boolean);
var
  l: Line;
begin
  if !b.req[id].live | b.req[id].op = Hint then
    error "response to no outstanding request";
  end;
  l := b.req[id].line;
  for j: Id do
    if j < id & b.req[j].live & b.req[j].op != Hint & b.req[j].line = l then
      error "response overtakes an earlier request to its line";
    end;
  end;

  -- After an uncorrectable tag the tracker no longer knows the line.
  if tagError then
    b.lost[l] := true;
  elsif x.fault = Silent then
    error "response carries corrupted data with status ok";
  elsif x.fault = Single then
    error "response carries an uncorrected entry with status ok";
  elsif x.fault = Double then
    if !b.req[id].poisoned then
      error "uncorrectable status for an entry that was rewritten";
    end;
  elsif b.req[id].poisoned then
    error "entry with an uncorrectable error answered as good";
  elsif !b.lost[l] & x.value != b.req[id].expect then
    error "response carries stale data";
  end;
  Finish(b, id);
end;


-- One cycle of the bank

procedure Step(var b: Bank);
var
  c: Bank;
  s: Stage;
  next: Stage;
  tagOut: Stage;
  id: Id;
  l: Line;
  m: Macro;
  w: Way;
  e: Entry;
  tagHit: boolean;
  tagStop: boolean;
  tagError: boolean;
  tagWay: Way;
  busy: array [Macro] of boolean;
  toB3: boolean;
  holdData: boolean;
  park: boolean;
  holdB0: boolean;
  freeB0: boolean;
  closing: boolean;
  trigger: boolean;
  found: boolean;
  dirtyVictim: boolean;
  flushed: array [0..2] of Id;
  flushCount: 0..3;
  buffer: Buffer;
begin
  c := b;
  trigger := false;
  park := false;
  holdData := false;
  for x: Macro do busy[x] := false; end;

  -- tag compare and tag check of the request in the tag stage
  tagHit := false;
  tagStop := false;
  tagError := false;
  undefine tagWay;
  s := c.pipe[TAG];
  if IsRequest(s) then
    l := c.req[s.id].line;
    for v: Way do
      if (c.valid[v] | !FIX_TAG_CHECK) & c.tagFault[v] = Single then
        tagStop := true;
        b.tagFix[v] := true;
      elsif (c.valid[v] | !FIX_TAG_CHECK) & c.tagFault[v] = Double then
        if FIX_TAG_CHECK then
          tagError := true;
          b.lost[c.tag[v]] := true;
          b.valid[v] := false;
          b.dirty[v] := false;
          undefine b.tag[v];
        else
          tagStop := true;
        end;
      end;
    end;
    for v: Way do
      if !tagStop & c.valid[v] & c.tagFault[v] = Good & c.tag[v] = l then
        if c.evicting[v] then
          tagStop := FIX_EVICTING_LINE;
        else
          tagHit := true;
          tagWay := v;
        end;
      end;
    end;
    tagError := tagError & !tagStop;
    tagHit := tagHit & !tagError;
  end;

  -- B4: response, buffered update and victim write
  s := c.pipe[B4];
  if IsRequest(s) then
    id := s.id;
    l := c.req[id].line;
    if IsWrite(c, s) then
      if !c.valid[s.way] | c.tag[s.way] != l then
        error "update lands on a line that is no longer cached";
      end;
      b.dirty[s.way] := true;
      b.committed[l][c.req[id].macro][c.req[id].half] := s.word[c.req[id].half].value;
      b.poisoned[l][c.req[id].macro][c.req[id].half] := false;
    end;
    Answer(b, id, s.answer, s.tagError);
  elsif s.valid & s.kind = Victim then
    l := c.tag[s.way];
    if !Holds(c, l, s.lineData) then
      error "victim carries stale data";
    end;
    if Pending(c, l) then
      error "fetch of a line was sent before its victim left the bank";
    end;
    b.memory[l] := s.lineData;
    b.valid[s.way] := false;
    b.dirty[s.way] := false;
    b.evicting[s.way] := false;
    b.victimStarted[s.way] := false;
    undefine b.tag[s.way];
    b.victimReturns := b.victimReturns + 1;
    trigger := true;
  end;

  -- B3: newest word, update, re-encode and response
  s := c.pipe[B3];
  next := s;
  if IsRequest(s) & s.hit then
    m := c.req[s.id].macro;
    next.word := Newest(c, m, s.way, s.word);
    next.answer := next.word[c.req[s.id].half];
    if c.req[s.id].op = Update then
      for h: Half do
        next.word[h] := Encoded(next.word[h]);
      end;
      next.word[c.req[s.id].half].value := c.req[s.id].expect + 1;
      next.word[c.req[s.id].half].fault := Good;
    end;
  elsif s.valid & s.kind = Victim then
    for x: Macro do
      if FIX_VICTIM_BUFFER then
        next.lineData[x] := Newest(c, x, s.way, s.lineData[x]);
      end;
    end;
  end;
  b.pipe[B4] := next;

  -- DATA: entry check, hits go on, misses chain, allocate or park
  s := c.pipe[DATA];
  next := s;
  toB3 := false;
  if IsRequest(s) then
    id := s.id;
    l := c.req[id].line;
    if s.hit | s.tagError then
      if c.req[id].op = Hint then
        Finish(b, id);
      else
        if s.hit then
          b.lru := Other(s.way);
          for h: Half do
            if FIX_ENTRY_CHECK | h = c.req[id].half then
              next.word[h] := Corrected(s.word[h]);
            end;
          end;
        end;
        toB3 := true;
      end;
    elsif s.stop then
      if c.req[id].op = Hint then
        Finish(b, id);
      else
        park := true;
      end;
    elsif s.pending & EntryFor(c, l, e) then
      if c.req[id].op = Hint then
        Finish(b, id);
      elsif c.miss[e].count < CHAIN then
        b.miss[e].chain[c.miss[e].count] := id;
        b.miss[e].count := c.miss[e].count + 1;
      else
        park := true;
      end;
    else
      found := ChooseWay(c, id, w);
      dirtyVictim := found & c.valid[w]
                     & (c.dirty[w] | (FIX_UPDATE_IN_FLIGHT & UpdateToWay(c, w, tagHit, tagWay)));
      found := found & c.fillCredits > 0 & !(dirtyVictim & c.victimCredits = 0);
      if found then
        found := false;
        for f: Entry do
          if !found & !c.miss[f].busy then
            e := f;
            found := true;
          end;
        end;
      end;
      if !found then
        if c.req[id].op = Hint then
          Finish(b, id);
        else
          park := true;
        end;
      else
        b.miss[e].busy := true;
        b.miss[e].state := Waiting;
        b.miss[e].line := l;
        b.miss[e].way := w;
        b.miss[e].next := 0;
        if c.req[id].op = Hint then
          b.miss[e].count := 0;
          Finish(b, id);
        else
          b.miss[e].count := 1;
          b.miss[e].chain[0] := id;
        end;
        b.fillCredits := b.fillCredits - 1;
        if c.valid[w] & UpdateQueued(c, id, c.tag[w]) then
          b.evictedWaiting := true;
        end;
        if dirtyVictim then
          b.victimCredits := b.victimCredits - 1;
          b.evicting[w] := true;
        elsif c.valid[w] & FIX_CLEAN_VICTIM then
          if !Holds(c, c.tag[w], c.memory[c.tag[w]]) then
            error "clean victim dropped while memory is stale";
          end;
          b.valid[w] := false;
          undefine b.tag[w];
        end;
      end;
    end;
    if park & !FIX_PARK then
      park := false;
      holdData := true;
    end;
    if !park & !holdData then
      b.queued[id] := false;
    end;
  elsif s.valid & s.kind = Fill then
    b.miss[s.entry].state := Replaying;
  elsif s.valid & s.kind = Victim then
    toB3 := true;
  end;
  if toB3 then
    b.pipe[B3] := next;
  else
    undefine b.pipe[B3];
    b.pipe[B3].valid := false;
  end;

  -- TAG: data macro read or fill write
  s := c.pipe[TAG];
  tagOut := s;
  if IsRequest(s) then
    tagOut.hit := tagHit;
    tagOut.stop := tagStop;
    tagOut.tagError := tagError;
    if tagHit then
      tagOut.way := tagWay;
      if c.req[s.id].op != Hint then
        m := c.req[s.id].macro;
        busy[m] := true;
        tagOut.word := c.data[m][tagWay];
      end;
    end;
  elsif s.valid & s.kind = Fill then
    w := s.way;
    l := c.miss[s.entry].line;
    if !Holds(c, l, c.fill.lineData) then
      error "fill carries stale data";
    end;
    for x: Macro do
      busy[x] := true;
      b.data[x][w] := c.fill.lineData[x];
    end;
    b.valid[w] := true;
    b.dirty[w] := false;
    b.lru := Other(w);
    undefine b.fill;
    b.fill.valid := false;
    b.fill.started := false;
  elsif s.valid & s.kind = Victim then
    for x: Macro do
      busy[x] := true;
      tagOut.lineData[x] := c.data[x][s.way];
    end;
  end;

  -- write buffers: drain, clear for fills and victims, take B4's update
  for x: Macro do
    buffer := c.buffer[x];
    undefine b.displaced[x];
    b.displaced[x].valid := false;
    if buffer.valid & buffer.undrained & !busy[x] then
      b.data[x][buffer.way] := buffer.word;
      buffer.undrained := false;
    end;
    if FIX_VICTIM_BUFFER & buffer.valid then
      if (c.pipe[TAG].valid & c.pipe[TAG].kind = Fill & c.pipe[TAG].way = buffer.way)
         | (c.pipe[B3].valid & c.pipe[B3].kind = Victim & c.pipe[B3].way = buffer.way) then
        if buffer.undrained & c.pipe[TAG].valid & c.pipe[TAG].kind = Fill then
          error "fill discards an undrained update";
        end;
        undefine buffer;
        buffer.valid := false;
      end;
    end;
    if IsWrite(c, c.pipe[B4]) & c.req[c.pipe[B4].id].macro = x then
      if buffer.valid & buffer.way != c.pipe[B4].way then
        if buffer.undrained then
          error "write buffer overwrote an undrained word";
        end;
        if FIX_DISPLACED_WORD then
          b.displaced[x].valid := true;
          b.displaced[x].way := buffer.way;
          b.displaced[x].word := buffer.word;
        end;
      end;
      buffer.valid := true;
      buffer.undrained := true;
      buffer.way := c.pipe[B4].way;
      buffer.word := c.pipe[B4].word;
    end;
    b.buffer[x] := buffer;
  end;

  -- park the DATA request with the younger requests behind it
  flushCount := 0;
  if park then
    flushed[0] := c.pipe[DATA].id;
    flushCount := 1;
    for i: B0..TAG do
      if Flushed(c.pipe[TAG - i]) then
        flushed[flushCount] := c.pipe[TAG - i].id;
        flushCount := flushCount + 1;
      end;
    end;
    for i: 0..RETRY_DEPTH-1 do
      if i + flushCount < RETRY_DEPTH & i < c.retryCount then
        b.retry[i + flushCount] := c.retry[i];
      end;
    end;
    for i: 0..2 do
      if i < flushCount then
        b.retry[i] := flushed[i];
      end;
    end;
    b.retryCount := c.retryCount + flushCount;
    b.retryEnabled := false;
    for i: 0..2 do
      if i < flushCount then
        b.queued[flushed[i]] := true;
      end;
    end;
  end;

  -- hold at B0 for the scoreboard, a victim's updates or a full DATA stage
  s := c.pipe[B0];
  holdB0 := holdData;
  if IsRequest(s) then
    if FIX_SCOREBOARD & c.req[s.id].op != Hint
       & DrainNeeded(c, c.req[s.id].macro, busy[c.req[s.id].macro]) then
      holdB0 := true;
    end;
  elsif s.valid & s.kind != TagFix then
    if FIX_SCOREBOARD & exists x: Macro do DrainNeeded(c, x, busy[x]) end then
      holdB0 := true;
    end;
    if s.kind = Victim & FIX_VICTIM_BUFFER & UpdateToWay(c, s.way, tagHit, tagWay) then
      holdB0 := true;
    end;
  end;
  if park & Flushed(s) then
    freeB0 := true;
  else
    freeB0 := !s.valid | !holdB0;
  end;

  -- TAG to DATA, B0 to TAG
  if holdData then
    b.pipe[DATA] := c.pipe[DATA];
  elsif park & Flushed(c.pipe[TAG]) then
    undefine b.pipe[DATA];
    b.pipe[DATA].valid := false;
  else
    b.pipe[DATA] := tagOut;
  end;
  if holdData then
    b.pipe[TAG] := c.pipe[TAG];
  elsif s.valid & s.kind = TagFix & !holdB0 then
    b.tagFault[s.way] := Good;
    trigger := true;
    undefine b.pipe[TAG];
    b.pipe[TAG].valid := false;
  elsif s.valid & !holdB0 & !(park & Flushed(s)) then
    next := s;
    if s.kind = Request then
      l := c.req[s.id].line;
      next.pending := Pending(c, l)
        | (FIX_PENDING_AHEAD
           & (Allocating(c, c.pipe[TAG], tagHit, tagStop, tagError, l)
              | Allocating(c, c.pipe[DATA], c.pipe[DATA].hit, c.pipe[DATA].stop,
                           c.pipe[DATA].tagError, l)));
    elsif s.kind = Fill then
      if c.valid[s.way] & c.dirty[s.way] then
        error "fill overwrites a dirty line";
      end;
      if c.valid[s.way] & !Holds(c, c.tag[s.way], c.memory[c.tag[s.way]]) then
        error "fill overwrites a clean line while memory is stale";
      end;
      b.tag[s.way] := c.miss[s.entry].line;
      b.tagFault[s.way] := Good;
    end;
    b.pipe[TAG] := next;
  else
    undefine b.pipe[TAG];
    b.pipe[TAG].valid := false;
  end;

  -- load B0: tag write-back, victim read, fill, replay, retry, new request
  if freeB0 then
    undefine next;
    next.valid := false;
    for v: Way do
      if !next.valid & c.tagFix[v] then
        next.valid := true;
        next.kind := TagFix;
        next.way := v;
        b.tagFix[v] := false;
      end;
    end;
    for v: Way do
      if !next.valid & c.evicting[v] & !c.victimStarted[v] then
        next.valid := true;
        next.kind := Victim;
        next.way := v;
        b.victimStarted[v] := true;
      end;
    end;
    if !next.valid & c.fill.valid & !c.fill.started
       & !c.evicting[c.miss[c.fill.entry].way] then
      next.valid := true;
      next.kind := Fill;
      next.entry := c.fill.entry;
      next.way := c.miss[c.fill.entry].way;
      b.fill.started := true;
      b.miss[c.fill.entry].state := Filling;
    end;
    for f: Entry do
      if !next.valid & c.miss[f].busy & c.miss[f].state != Waiting
         & c.miss[f].next < b.miss[f].count then
        next.valid := true;
        next.kind := Request;
        next.id := b.miss[f].chain[c.miss[f].next];
        next.replay := true;
        next.entry := f;
        b.miss[f].next := c.miss[f].next + 1;
      end;
    end;

    -- A request that enters behind a fill can hit the new line ahead of
    -- older requests that chain a cycle later, so only replays enter until
    -- the fill has passed the tag stage.
    closing := FIX_FILL_CLOSES_CHAIN
               & exists i: B0..TAG do c.pipe[i].valid & c.pipe[i].kind = Fill end;
    if !next.valid & !closing & c.retryEnabled & c.retryCount > 0 & !park then
      next.valid := true;
      next.kind := Request;
      next.id := c.retry[0];
      next.replay := false;
      for i: 0..RETRY_DEPTH-1 do
        if i + 1 < c.retryCount then
          b.retry[i] := c.retry[i+1];
        end;
      end;
      undefine b.retry[c.retryCount-1];
      b.retryCount := c.retryCount - 1;
    end;
    if !next.valid & !closing & b.retryCount = 0 & c.inputCount > 0 then
      next.valid := true;
      next.kind := Request;
      next.id := c.input[0];
      next.replay := false;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < c.inputCount then
          b.input[i] := c.input[i+1];
        end;
      end;
      undefine b.input[c.inputCount-1];
      b.inputCount := c.inputCount - 1;
    end;
    b.pipe[B0] := next;
  end;

  -- free entries whose fill and replays are through
  for f: Entry do
    if b.miss[f].busy & b.miss[f].state = Replaying & b.miss[f].next = b.miss[f].count
       & !(exists i: B0..DATA do
             IsRequest(b.pipe[i]) & b.pipe[i].replay & b.pipe[i].entry = f end) then
      undefine b.miss[f];
      b.miss[f].busy := false;
      trigger := true;
    end;
  end;

  if trigger & b.retryCount > 0 then
    b.retryEnabled := true;
  end;
  if b.retryCount = 0 then
    b.retryEnabled := false;
  end;
end;

function Quiet(): boolean;
begin
  return bank.issued = REQUESTS
       & (forall i: Id do !bank.req[i].live end)
       & bank.inputCount = 0 & bank.retryCount = 0 & !bank.fill.valid
       & (forall i: StageIndex do !bank.pipe[i].valid end)
       & (forall e: Entry do !bank.miss[e].busy end)
       & (forall w: Way do !bank.evicting[w] & !bank.tagFix[w] end)
       & (forall m: Macro do !bank.buffer[m].valid | !bank.buffer[m].undrained end)
       & bank.victimReturns = 0;
end;

function Stored(l: Line): boolean;
var
  d: LineData;
begin
  for w: Way do
    if bank.valid[w] & bank.tag[w] = l then
      for m: Macro do
        d[m] := bank.data[m][w];
      end;
      return Holds(bank, l, d);
    end;
  end;
  return Holds(bank, l, bank.memory[l]);
end;


-- Start from any legal cache content, with empty pipeline and buffers

ruleset first: Content; second: Content; a: Line; b: Line; older: Way;
        injected: Injected; faultWay: Way; faultMacro: Macro; faultHalf: Half do
startstate "cache content"
  undefine bank;
  bank.issued := 0;
  for i: Id do
    bank.req[i].live := false;
  end;
  for l: Line do
    bank.lost[l] := false;
    for m: Macro do
      for h: Half do
        bank.latest[l][m][h] := 0;
        bank.committed[l][m][h] := 0;
        bank.poisonedLatest[l][m][h] := false;
        bank.poisoned[l][m][h] := false;
        bank.memory[l][m][h].value := 0;
        bank.memory[l][m][h].fault := Good;
      end;
    end;
  end;
  bank.inputCount := 0;

  for w: Way do
    bank.valid[w] := false;
    bank.dirty[w] := false;
    bank.evicting[w] := false;
    bank.victimStarted[w] := false;
    bank.tagFault[w] := Good;
    bank.tagFix[w] := false;
  end;
  if first != Empty then
    bank.valid[0] := true;
    bank.tag[0] := a;
    bank.dirty[0] := first = Dirty;
  end;
  if second != Empty & a != b then
    bank.valid[1] := true;
    bank.tag[1] := b;
    bank.dirty[1] := second = Dirty;
  end;
  for w: Way do
    if bank.valid[w] then
      for m: Macro do
        for h: Half do
          bank.data[m][w][h].fault := Good;
          if bank.dirty[w] then
            bank.data[m][w][h].value := 1;
            bank.latest[bank.tag[w]][m][h] := 1;
            bank.committed[bank.tag[w]][m][h] := 1;
          else
            bank.data[m][w][h].value := 0;
          end;
        end;
      end;
    end;
  end;
  bank.lru := older;

  -- Tags of invalid ways hold whatever the macro woke up with. A double
  -- entry error goes into a dirty line only, where no other copy exists.
  if FAULTS then
    switch injected
    case TagSingle:
      bank.tagFault[faultWay] := Single;
    case TagDouble:
      bank.tagFault[faultWay] := Double;
    case EntrySingle:
      if bank.valid[faultWay] then
        bank.data[faultMacro][faultWay][faultHalf].fault := Single;
      end;
    case EntryDouble:
      if bank.dirty[faultWay] then
        bank.data[faultMacro][faultWay][faultHalf].fault := Double;
        undefine bank.data[faultMacro][faultWay][faultHalf].value;
        bank.poisonedLatest[bank.tag[faultWay]][faultMacro][faultHalf] := true;
        bank.poisoned[bank.tag[faultWay]][faultMacro][faultHalf] := true;
      end;
    else
    end;
  end;

  for m: Macro do
    bank.buffer[m].valid := false;
    bank.displaced[m].valid := false;
  end;
  for e: Entry do
    bank.miss[e].busy := false;
  end;
  bank.retryCount := 0;
  bank.retryEnabled := false;
  for i: Id do
    bank.queued[i] := false;
  end;
  bank.fill.valid := false;
  bank.fill.started := false;

  for i: StageIndex do
    bank.pipe[i].valid := false;
  end;
  bank.fillCredits := FILL_CREDITS;
  bank.victimCredits := VICTIM_CREDITS;
  bank.victimReturns := 0;
  bank.finished := false;
  bank.evictedWaiting := false;
end;
end;


-- Clock, with what the top does in the cycle. The top may send a fill and
-- return a victim credit in any cycle. The fill credit comes back with the
-- fill, because the top returns it once the fill has left its slot.

function FillReady(e: Entry): boolean;
begin
  return bank.miss[e].busy & bank.miss[e].state = Waiting & !bank.fill.valid;
end;

ruleset fill: boolean; e: Entry; credit: boolean do
rule "clock"
  (fill ? FillReady(e) : e = 0) & (!credit | bank.victimReturns > 0)
==>
begin
  if fill then
    bank.fill.valid := true;
    bank.fill.started := false;
    bank.fill.entry := e;
    bank.fill.lineData := bank.memory[bank.miss[e].line];
    bank.fillCredits := bank.fillCredits + 1;
  end;
  if credit then
    bank.victimReturns := bank.victimReturns - 1;
    bank.victimCredits := bank.victimCredits + 1;
  end;
  if FIX_CREDIT_RETRY & (fill | credit) & bank.retryCount > 0 then
    bank.retryEnabled := true;
  end;
  Step(bank);
end;
end;


-- Tracker, between clock edges

ruleset op: Op; l: Line; m: Macro; h: Half do
rule "tracker sends a request"
  bank.issued < REQUESTS & bank.inputCount < QUEUE_DEPTH
==>
var
  id: Id;
begin
  id := bank.issued;
  bank.req[id].live := true;
  bank.req[id].op := op;
  bank.req[id].line := l;
  if op != Hint then
    bank.req[id].macro := m;
    bank.req[id].half := h;
    bank.req[id].expect := bank.latest[l][m][h];
    bank.req[id].poisoned := bank.poisonedLatest[l][m][h];
  end;
  if op = Update then
    bank.latest[l][m][h] := bank.latest[l][m][h] + 1;
    bank.poisonedLatest[l][m][h] := false;
  end;
  bank.input[bank.inputCount] := id;
  bank.inputCount := bank.inputCount + 1;
  bank.issued := bank.issued + 1;
end;
end;

-- The toggle keeps the final state from looking like a deadlock to the
-- checker, which flags every state whose rules all leave it unchanged.
rule "all requests answered"
  Quiet()
==>
begin
  bank.finished := !bank.finished;
end;


-- Properties

invariant "a line is cached in one way at most"
  forall v: Way do forall w: Way do
    v = w | !bank.valid[v] | !bank.valid[w] | bank.tag[v] != bank.tag[w]
  end end;

invariant "a line has one miss entry at most"
  forall e: Entry do forall f: Entry do
    e = f | !bank.miss[e].busy | !bank.miss[f].busy | bank.miss[e].line != bank.miss[f].line
  end end;

invariant "only valid lines are dirty"
  forall w: Way do !bank.dirty[w] | bank.valid[w] end;

invariant "no update is lost when the bank is idle"
  !Quiet()
  | forall l: Line do
      (bank.lost[l] | bank.committed[l] = bank.latest[l]) & Stored(l)
    end;

-- The victim choice of a request from the retry queue leaves alone every
-- line that an update queued behind it waits for.
invariant "no line is evicted while an update of it waits behind a parked request"
  !bank.evictedWaiting;

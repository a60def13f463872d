-- Etesian-DIR, messages between the tracker, one bank, the top and memory

const
  WAYS: 2;
  LINES: 3;
  ENTRIES: 2;
  CHAIN: 2;
  REQUESTS: 4;
  QUEUE_DEPTH: 1;
  RSP_CREDITS: 2;
  FILL_CREDITS: 1;
  VICTIM_CREDITS: 1;
  MEM_CREDITS: 2;
  VERSIONS: 6;
  UP_DEPTH: FILL_CREDITS + VICTIM_CREDITS;

  -- Rules under test. Setting one to false takes the rule out, and the
  -- check must then fail.
  FIX_VICTIM_CHOICE: true;
  FIX_CLEAN_VICTIM: true;
  FIX_EVICTING_LINE: true;
  FIX_CREDIT_RETRY: true;
  FETCH_WAITS_FOR_VICTIM: true;
  FILL_WAITS_FOR_VICTIM: true;
  CONTROLLER_ORDERS: true;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Id: 0..REQUESTS-1;
  Count: 0..REQUESTS;
  Version: 0..VERSIONS-1;
  Op: enum { Lookup, Update, Hint };
  Content: enum { Empty, Clean, Dirty };

  Request: record
    live: boolean;
    op: Op;
    line: Line;
    expect: Version;
  end;

  Response: record
    id: Id;
    value: Version;
  end;

  WayState: record
    valid: boolean;
    evicting: boolean;
    dirty: boolean;
    line: Line;
    data: Version;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    way: Way;
    count: 0..CHAIN;
    chain: array [0..CHAIN-1] of Id;
  end;

  UpMessage: record
    victim: boolean;
    line: Line;
    entry: Entry;
    data: Version;
  end;

  FetchState: enum { Free, Queued, Reading, Ready };

  FetchSlot: record
    state: FetchState;
    line: Line;
    data: Version;
  end;

  Victim: record
    line: Line;
    data: Version;
  end;

  Command: record
    write: boolean;
    line: Line;
    slot: Entry;
    data: Version;
  end;

  ReadBeat: record
    slot: Entry;
    data: Version;
  end;

  FillRegister: record
    valid: boolean;
    entry: Entry;
    data: Version;
  end;

var
  -- tracker
  issued: Count;
  req: array [Id] of Request;
  latest: array [Line] of Version;
  committed: array [Line] of Version;
  rsp: array [0..RSP_CREDITS-1] of Response;
  rspCount: 0..RSP_CREDITS;

  -- bank
  input: array [0..QUEUE_DEPTH-1] of Id;
  inputCount: 0..QUEUE_DEPTH;
  way: array [Way] of WayState;
  lru: Way;
  miss: array [Entry] of MissEntry;
  parked: boolean;
  parkedId: Id;
  retry: boolean;
  rspCredits: 0..RSP_CREDITS;
  fillCredits: 0..FILL_CREDITS;
  victimCredits: 0..VICTIM_CREDITS;
  fillRegister: FillRegister;

  -- top
  up: array [0..UP_DEPTH-1] of UpMessage;
  upCount: 0..UP_DEPTH;
  fetch: array [Entry] of FetchSlot;
  victims: array [0..VICTIM_CREDITS-1] of Victim;
  victimCount: 0..VICTIM_CREDITS;
  fillRegisterFree: boolean;
  fillReturns: 0..FILL_CREDITS;
  victimReturns: 0..VICTIM_CREDITS;

  -- memory channel and controller
  cmdCredits: 0..MEM_CREDITS;
  cmd: array [0..MEM_CREDITS-1] of Command;
  cmdCount: 0..MEM_CREDITS;
  owed: 0..MEM_CREDITS;
  beats: array [Entry] of ReadBeat;
  beatCount: 0..ENTRIES;
  mem: array [Line] of Version;
  finished: boolean;


-- Cache lookups

function Evicting(l: Line): boolean;
begin
  return exists w: Way do way[w].valid & way[w].evicting & way[w].line = l end;
end;

function Reserved(w: Way): boolean;
begin
  return exists e: Entry do miss[e].busy & miss[e].way = w end;
end;

function Other(w: Way): Way;
begin
  if w = 0 then return 1; else return 0; end;
end;


-- Responses and hits

procedure Respond(id: Id; value: Version);
begin
  assert rspCount < RSP_CREDITS "response without a credit";
  rsp[rspCount].id := id;
  rsp[rspCount].value := value;
  rspCount := rspCount + 1;
end;

procedure DropHint(id: Id);
begin
  undefine req[id];
  req[id].live := false;
end;

procedure Perform(id: Id; w: Way);
begin
  assert way[w].valid & way[w].line = req[id].line "perform on a wrong way";
  if req[id].op = Hint then
    DropHint(id);
  else
    Respond(id, way[w].data);
    if req[id].op = Update then
      way[w].data := req[id].expect + 1;
      way[w].dirty := true;
      committed[req[id].line] := way[w].data;
    end;
  end;
  lru := Other(w);
end;


-- Victim choice

function ChooseWay(var chosen: Way): boolean;
begin
  for w: Way do
    if !way[w].valid & (!FIX_VICTIM_CHOICE | !Reserved(w)) then
      chosen := w;
      return true;
    end;
  end;
  if !Reserved(lru) then
    chosen := lru;
    return true;
  end;
  if !Reserved(Other(lru)) then
    chosen := Other(lru);
    return true;
  end;
  return false;
end;


-- Bank serves one request

procedure Park(id: Id);
begin
  parked := true;
  parkedId := id;
  retry := false;
end;

procedure Serve(id: Id);
var
  l: Line;
  w: Way;
  found: boolean;
  free: boolean;
  e: Entry;
begin
  l := req[id].line;

  -- A request to a line under eviction waits until the victim has left.
  if FIX_EVICTING_LINE & Evicting(l) then
    if req[id].op = Hint then
      DropHint(id);
    else
      Park(id);
    end;
    return;
  end;

  -- hit
  for v: Way do
    if way[v].valid & !way[v].evicting & way[v].line = l then
      Perform(id, v);
      return;
    end;
  end;

  -- chain on a pending miss
  for f: Entry do
    if miss[f].busy & miss[f].line = l then
      if req[id].op = Hint then
        DropHint(id);
      elsif miss[f].count < CHAIN then
        miss[f].chain[miss[f].count] := id;
        miss[f].count := miss[f].count + 1;
      else
        Park(id);
      end;
      return;
    end;
  end;

  -- allocate
  free := false;
  for f: Entry do
    if !free & !miss[f].busy then
      e := f;
      free := true;
    end;
  end;
  found := ChooseWay(w);
  if !free | !found | fillCredits = 0
     | (way[w].valid & way[w].dirty & victimCredits = 0) then
    if req[id].op = Hint then
      DropHint(id);
    else
      Park(id);
    end;
    return;
  end;

  miss[e].busy := true;
  miss[e].line := l;
  miss[e].way := w;
  miss[e].count := 0;
  if req[id].op != Hint then
    miss[e].chain[0] := id;
    miss[e].count := 1;
  else
    DropHint(id);
  end;

  if way[w].valid & way[w].dirty then
    victimCredits := victimCredits - 1;
    way[w].evicting := true;
  elsif way[w].valid & FIX_CLEAN_VICTIM then
    undefine way[w];
    way[w].valid := false;
    way[w].evicting := false;
    way[w].dirty := false;
  end;

  fillCredits := fillCredits - 1;
  assert upCount < UP_DEPTH "bank to top channel overflows";
  up[upCount].victim := false;
  up[upCount].line := l;
  up[upCount].entry := e;
  upCount := upCount + 1;
end;


-- Data safety

function NewestOutside(l: Line): Version;
var
  found: boolean;
  v: Version;
begin
  found := false;
  for i: 0..UP_DEPTH-1 do
    if i < upCount & up[i].victim & up[i].line = l then
      v := up[i].data;
      found := true;
    end;
  end;
  if found then return v; end;
  for i: 0..VICTIM_CREDITS-1 do
    if i < victimCount & victims[i].line = l then
      v := victims[i].data;
      found := true;
    end;
  end;
  if found then return v; end;
  for i: 0..MEM_CREDITS-1 do
    if i < cmdCount & cmd[i].write & cmd[i].line = l then
      v := cmd[i].data;
      found := true;
    end;
  end;
  if found then return v; end;
  return mem[l];
end;

function Quiet(): boolean;
begin
  return issued = REQUESTS
       & (forall i: Id do !req[i].live end)
       & inputCount = 0 & rspCount = 0 & !parked & upCount = 0
       & victimCount = 0 & cmdCount = 0 & beatCount = 0
       & !fillRegister.valid & fillReturns = 0 & victimReturns = 0 & owed = 0
       & (forall e: Entry do !miss[e].busy & fetch[e].state = Free end)
       & (forall w: Way do !way[w].evicting end);
end;


-- Start from any legal cache content

ruleset first: Content; second: Content; a: Line; b: Line; older: Way do
startstate "cache content"
  issued := 0;
  for i: Id do
    undefine req[i];
    req[i].live := false;
  end;
  for l: Line do
    latest[l] := 0;
    committed[l] := 0;
    mem[l] := 0;
  end;
  undefine rsp;
  rspCount := 0;

  undefine input;
  inputCount := 0;
  for w: Way do
    undefine way[w];
    way[w].valid := false;
    way[w].evicting := false;
    way[w].dirty := false;
  end;
  if first != Empty then
    way[0].valid := true;
    way[0].line := a;
    way[0].dirty := first = Dirty;
  end;
  if second != Empty & a != b then
    way[1].valid := true;
    way[1].line := b;
    way[1].dirty := second = Dirty;
  end;
  for w: Way do
    if way[w].valid then
      if way[w].dirty then
        way[w].data := 1;
        latest[way[w].line] := 1;
        committed[way[w].line] := 1;
      else
        way[w].data := 0;
      end;
    end;
  end;
  lru := older;
  for e: Entry do
    undefine miss[e];
    miss[e].busy := false;
  end;
  parked := false;
  undefine parkedId;
  retry := false;
  rspCredits := RSP_CREDITS;
  fillCredits := FILL_CREDITS;
  victimCredits := VICTIM_CREDITS;
  undefine fillRegister;
  fillRegister.valid := false;

  undefine up;
  upCount := 0;
  for e: Entry do
    undefine fetch[e];
    fetch[e].state := Free;
  end;
  undefine victims;
  victimCount := 0;
  fillRegisterFree := true;
  fillReturns := 0;
  victimReturns := 0;

  cmdCredits := MEM_CREDITS;
  undefine cmd;
  cmdCount := 0;
  owed := 0;
  undefine beats;
  beatCount := 0;
  finished := false;
end;
end;


-- Tracker

ruleset op: Op; l: Line do
rule "tracker sends a request"
  issued < REQUESTS & inputCount < QUEUE_DEPTH
==>
begin
  req[issued].live := true;
  req[issued].op := op;
  req[issued].line := l;
  if op != Hint then
    req[issued].expect := latest[l];
  end;
  if op = Update then
    latest[l] := latest[l] + 1;
  end;
  input[inputCount] := issued;
  inputCount := inputCount + 1;
  issued := issued + 1;
end;
end;

rule "tracker takes a response"
  rspCount > 0
==>
var
  id: Id;
begin
  id := rsp[0].id;
  if !req[id].live | req[id].op = Hint then
    error "response to no outstanding request";
  end;
  for j: Id do
    if j < id & req[j].live & req[j].op != Hint & req[j].line = req[id].line then
      error "response overtakes an earlier request to its line";
    end;
  end;
  if rsp[0].value != req[id].expect then
    error "response carries stale data";
  end;
  undefine req[id];
  req[id].live := false;

  for i: 0..RSP_CREDITS-1 do
    if i + 1 < rspCount then
      rsp[i] := rsp[i+1];
    end;
  end;
  undefine rsp[rspCount-1];
  rspCount := rspCount - 1;
  rspCredits := rspCredits + 1;
end;


-- Bank

rule "bank takes a request"
  inputCount > 0 & !parked
  & (req[input[0]].op = Hint | rspCredits > 0)
==>
var
  id: Id;
begin
  id := input[0];
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < inputCount then
      input[i] := input[i+1];
    end;
  end;
  undefine input[inputCount-1];
  inputCount := inputCount - 1;
  if req[id].op != Hint then
    rspCredits := rspCredits - 1;
  end;
  Serve(id);
end;

rule "bank retries the parked request"
  parked & retry
==>
var
  id: Id;
begin
  id := parkedId;
  parked := false;
  undefine parkedId;
  retry := false;
  Serve(id);
end;

ruleset w: Way do
rule "bank reads out a dirty victim"
  way[w].valid & way[w].evicting
==>
begin
  assert upCount < UP_DEPTH "bank to top channel overflows";
  up[upCount].victim := true;
  up[upCount].line := way[w].line;
  up[upCount].data := way[w].data;
  upCount := upCount + 1;
  undefine way[w];
  way[w].valid := false;
  way[w].evicting := false;
  way[w].dirty := false;
  if parked then
    retry := true;
  end;
end;
end;

rule "bank installs a fill"
  fillRegister.valid
  & !(FILL_WAITS_FOR_VICTIM & miss[fillRegister.entry].busy
      & way[miss[fillRegister.entry].way].evicting)
==>
var
  e: Entry;
  w: Way;
  l: Line;
  id: Id;
begin
  e := fillRegister.entry;
  if !miss[e].busy then
    error "fill for a free miss entry";
  end;
  w := miss[e].way;
  l := miss[e].line;
  if fillRegister.data != committed[l] then
    error "fill carries stale data";
  end;

  way[w].valid := true;
  way[w].evicting := false;
  way[w].dirty := false;
  way[w].line := l;
  way[w].data := fillRegister.data;
  lru := Other(w);

  -- replay the chain in arrival order
  for i: 0..CHAIN-1 do
    if i < miss[e].count then
      id := miss[e].chain[i];
      Perform(id, w);
    end;
  end;

  undefine miss[e];
  miss[e].busy := false;
  undefine fillRegister;
  fillRegister.valid := false;
  fillRegisterFree := true;
  if parked then
    retry := true;
  end;
end;

rule "fill credit returns to the bank"
  fillReturns > 0
==>
begin
  if fillCredits = FILL_CREDITS then
    error "fill credit beyond the bank's count";
  end;
  fillReturns := fillReturns - 1;
  fillCredits := fillCredits + 1;
  if FIX_CREDIT_RETRY & parked then
    retry := true;
  end;
end;

rule "victim credit returns to the bank"
  victimReturns > 0
==>
begin
  if victimCredits = VICTIM_CREDITS then
    error "victim credit beyond the bank's count";
  end;
  victimReturns := victimReturns - 1;
  victimCredits := victimCredits + 1;
  if FIX_CREDIT_RETRY & parked then
    retry := true;
  end;
end;


-- Top

rule "top takes a fetch or victim from the bank"
  upCount > 0
==>
var
  e: Entry;
begin
  if up[0].victim then
    if victimCount = VICTIM_CREDITS then
      error "victim without a line-buffer slot";
    end;
    victims[victimCount].line := up[0].line;
    victims[victimCount].data := up[0].data;
    victimCount := victimCount + 1;
  else
    e := up[0].entry;
    if fetch[e].state != Free then
      error "fetch for a busy slot";
    end;
    fetch[e].state := Queued;
    fetch[e].line := up[0].line;
  end;
  for i: 0..UP_DEPTH-1 do
    if i + 1 < upCount then
      up[i] := up[i+1];
    end;
  end;
  undefine up[upCount-1];
  upCount := upCount - 1;
end;

rule "top sends a victim write"
  victimCount > 0 & cmdCredits > 0
==>
begin
  cmd[cmdCount].write := true;
  cmd[cmdCount].line := victims[0].line;
  cmd[cmdCount].data := victims[0].data;
  cmdCount := cmdCount + 1;
  cmdCredits := cmdCredits - 1;
  for i: 0..VICTIM_CREDITS-1 do
    if i + 1 < victimCount then
      victims[i] := victims[i+1];
    end;
  end;
  undefine victims[victimCount-1];
  victimCount := victimCount - 1;
  victimReturns := victimReturns + 1;
end;

ruleset e: Entry do
rule "top sends a fetch read"
  fetch[e].state = Queued & cmdCredits > 0
  & !(FETCH_WAITS_FOR_VICTIM
      & exists i: 0..VICTIM_CREDITS-1 do
          i < victimCount & victims[i].line = fetch[e].line end)
==>
begin
  cmd[cmdCount].write := false;
  cmd[cmdCount].line := fetch[e].line;
  cmd[cmdCount].slot := e;
  cmdCount := cmdCount + 1;
  cmdCredits := cmdCredits - 1;
  fetch[e].state := Reading;
end;

rule "top sends a fill to the bank"
  fetch[e].state = Ready & fillRegisterFree
==>
begin
  if fillRegister.valid then
    error "fill into a full fill register";
  end;
  fillRegister.valid := true;
  fillRegister.entry := e;
  fillRegister.data := fetch[e].data;
  fillRegisterFree := false;
  undefine fetch[e];
  fetch[e].state := Free;
  fillReturns := fillReturns + 1;
end;
end;

rule "top takes read data"
  beatCount > 0
==>
var
  e: Entry;
begin
  e := beats[0].slot;
  if fetch[e].state != Reading then
    error "read data for a slot with no read";
  end;
  fetch[e].state := Ready;
  fetch[e].data := beats[0].data;
  for i: 0..ENTRIES-1 do
    if i + 1 < beatCount then
      beats[i] := beats[i+1];
    end;
  end;
  undefine beats[beatCount-1];
  beatCount := beatCount - 1;
end;


-- Memory controller

ruleset i: 0..MEM_CREDITS-1 do
rule "controller performs a command"
  i < cmdCount
  & !(CONTROLLER_ORDERS
      & exists j: 0..MEM_CREDITS-1 do
          j < i & cmd[j].write & cmd[j].line = cmd[i].line end)
==>
begin
  if cmd[i].write then
    mem[cmd[i].line] := cmd[i].data;
  else
    assert beatCount < ENTRIES "read data channel overflows";
    beats[beatCount].slot := cmd[i].slot;
    beats[beatCount].data := mem[cmd[i].line];
    beatCount := beatCount + 1;
  end;
  for j: 0..MEM_CREDITS-1 do
    if j >= i & j + 1 < cmdCount then
      cmd[j] := cmd[j+1];
    end;
  end;
  undefine cmd[cmdCount-1];
  cmdCount := cmdCount - 1;
  owed := owed + 1;
end;
end;

rule "controller returns a command credit"
  owed > 0
==>
begin
  owed := owed - 1;
  cmdCredits := cmdCredits + 1;
end;

-- The toggle keeps the final state from looking like a deadlock to the
-- checker, which flags every state whose rules all leave it unchanged.
rule "all requests answered"
  Quiet()
==>
begin
  finished := !finished;
end;


-- Properties

invariant "a line is cached in one way at most"
  forall v: Way do forall w: Way do
    v = w | !way[v].valid | !way[w].valid | way[v].line != way[w].line
  end end;

invariant "a line has one miss entry at most"
  forall e: Entry do forall f: Entry do
    e = f | !miss[e].busy | !miss[f].busy | miss[e].line != miss[f].line
  end end;

invariant "a present line is not being fetched"
  forall w: Way do forall e: Entry do
    !way[w].valid | way[w].evicting | !miss[e].busy | way[w].line != miss[e].line
  end end;

invariant "no update is lost"
  forall l: Line do
    (exists w: Way do way[w].valid & way[w].line = l end)
    ? (forall w: Way do
         !way[w].valid | way[w].line != l
         | (way[w].data = committed[l]
            & (way[w].dirty | NewestOutside(l) = way[w].data))
       end)
    : NewestOutside(l) = committed[l]
  end;

invariant "tracker and bank agree on the newest data when idle"
  !Quiet() | forall l: Line do committed[l] = latest[l] end;

liveness "every request is answered"
  Quiet();

-- tracker, install, broadcast, link engine, chain walks and the shared array port, one rule per cycle

const
  SLOTS: 2;
  JOBS: 2;
  JOB_CYCLES: 5;
  MSI_PER_KEY: 2;
  MSI_TOTAL: 2;

type
  Key: scalarset(2);
  Walk: scalarset(2);
  Slot: scalarset(SLOTS);
  Class: enum { PAGE, HOST };

  -- stale is not in the design: it marks a link recorded before its target's word was rewritten
  Link: record
    valid: boolean;
    slot: Slot;
    stale: boolean;
  end;

  -- previous is not valid while first, when the design's field holds the bucket
  Chain: record
    first: boolean;
    previous: Link;
    next: Link;
  end;

  -- reverse-map word; the key stands for both buckets and both signatures
  Word: record
    linked: boolean;
    key: Key;
    chain: array [Class] of Chain;
  end;

  Tag: record
    valid: boolean;
    key: Key;
    old: boolean;
  end;

  -- W_SLOT covers the slot lookup and the second-stage read, before any key is written
  WalkState: enum { W_FREE, W_SLOT, W_GUEST, W_HOST, W_COMPOSED, W_WRITE };

  WalkEntry: record
    state: WalkState;
    key: Key;
    stale: boolean;
    old: boolean;
    victim: Slot;
  end;

  -- a lookup or interrupt in flight
  Item: record
    valid: boolean;
    key: Key;
    hit: boolean;
    old: boolean;
    installSeen: boolean;
    counted: boolean;
  end;

  Kind: enum { C_PAGE, C_HOST, C_WAIT };

  Command: record
    kind: Kind;
    key: Key;
  end;

  Phase: enum { E_IDLE, E_BROADCAST, E_QUEUED, E_CHAIN, E_KILL, E_DRAIN };

  SlotRegister: record
    valid: boolean;
    slot: Slot;
  end;

  Job: record
    slot: Slot;
    key: Key;
  end;

  Software: enum { SW_IDLE, SW_WRITTEN, SW_WAITING };

  -- previous fields that a job has updated
  Updated: array [Slot] of array [Class] of boolean;

var
  tags: array [Slot] of Tag;
  words: array [Slot] of Word;

  -- each key has a page bucket of its own, and both host entries share one host bucket
  pageHead: array [Key] of Link;
  hostHead: Link;
  sameSignature: boolean;

  jobs: array [0..JOBS-1] of Job;
  jobCount: 0..JOBS;
  jobCycle: 0..JOB_CYCLES-1;

  walks: array [Walk] of WalkEntry;
  parked: array [Key] of 0..MSI_PER_KEY;
  replay: array [Key] of 0..MSI_PER_KEY;
  inflight: array [Key] of 0..MSI_PER_KEY;

  stage2: Item;
  stage3: Item;
  stage5: Item;
  output: Item;
  leader: Item;

  software: Software;
  commands: array [0..1] of Command;
  commandCount: 0..2;
  phase: Phase;
  command: Command;
  walkAhead: 0..JOBS;
  chainAddress: SlotRegister;
  chainData: SlotRegister;
  chainFrom: SlotRegister;
  kill: SlotRegister;

procedure ClearItem(var item: Item);
begin
  item.valid := false;
  undefine item.key;
  item.hit := false;
  item.old := false;
  item.installSeen := false;
  item.counted := false;
end;

procedure ClearRegister(var r: SlotRegister);
begin
  r.valid := false;
  undefine r.slot;
end;

procedure LoadRegister(var r: SlotRegister; s: Slot);
begin
  r.valid := true;
  r.slot := s;
end;

procedure ClearLink(var l: Link);
begin
  l.valid := false;
  undefine l.slot;
  l.stale := false;
end;

procedure FreshLink(var l: Link; s: Slot);
begin
  l.valid := true;
  l.slot := s;
  l.stale := false;
end;

function Names(l: Link; s: Slot): boolean;
begin
  if !l.valid then return false; endif;
  return l.slot = s;
end;

procedure FreeWalk(w: Walk);
begin
  walks[w].state := W_FREE;
  undefine walks[w].key;
  walks[w].stale := false;
  walks[w].old := false;
  undefine walks[w].victim;
end;

procedure Restart(w: Walk);
begin
  walks[w].state := W_SLOT;
  walks[w].stale := false;
  walks[w].old := false;
  undefine walks[w].victim;
end;

-- walks that may have read the guest entry or the host entry
function GuestRead(w: Walk): boolean;
begin
  return walks[w].state = W_GUEST | walks[w].state = W_HOST |
         walks[w].state = W_COMPOSED | walks[w].state = W_WRITE;
end;

function HostRead(w: Walk): boolean;
begin
  return walks[w].state = W_HOST | walks[w].state = W_COMPOSED |
         walks[w].state = W_WRITE;
end;

-- keys are written before the reads that they govern are issued
function PageKeyWritten(w: Walk): boolean;
begin
  return walks[w].state = W_GUEST | walks[w].state = W_HOST |
         walks[w].state = W_COMPOSED | walks[w].state = W_WRITE;
end;

function HostKeyWritten(w: Walk): boolean;
begin
  return walks[w].state = W_HOST | walks[w].state = W_COMPOSED |
         walks[w].state = W_WRITE;
end;

-- the broadcast key of this cycle against the written keys of a walk
function Matches(w: Walk): boolean;
begin
  if phase != E_BROADCAST | walks[w].state = W_FREE then return false; endif;
  if walks[w].key != command.key then return false; endif;
  if command.kind = C_PAGE then return PageKeyWritten(w); endif;
  return HostKeyWritten(w);
end;

function WalkOf(k: Key): boolean;
begin
  for w: Walk do
    if walks[w].state != W_FREE & walks[w].key = k then return true; endif;
  endfor;
  return false;
end;

function CommandClass(): Class;
begin
  if command.kind = C_PAGE then return PAGE; endif;
  return HOST;
end;

function SignatureMatches(s: Slot): boolean;
begin
  if words[s].key = command.key then return true; endif;
  return command.kind = C_HOST & sameSignature;
end;

-- the first slot of a walk names the walk's bucket, any other the slot read before it
function CameFrom(s: Slot): boolean;
var
  own: Chain;
begin
  if !words[s].linked then return false; endif;
  own := words[s].chain[CommandClass()];
  if !chainFrom.valid then
    return own.first & (command.kind = C_HOST | words[s].key = command.key);
  endif;
  return !own.first & Names(own.previous, chainFrom.slot);
end;

function Head(c: Class; k: Key): Link;
begin
  if c = PAGE then return pageHead[k]; endif;
  return hostHead;
end;

procedure SetHead(c: Class; k: Key; l: Link);
begin
  if c = PAGE then
    pageHead[k] := l;
  else
    hostHead := l;
  endif;
end;

procedure Kill(s: Slot);
begin
  tags[s].valid := false;
  undefine tags[s].key;
  tags[s].old := false;
end;

-- a neighbour must be linked and not the job's slot
function Neighbour(t: Slot; s: Slot): boolean;
begin
  return words[t].linked & t != s;
end;

-- the neighbours take the slot's own previous and next fields
procedure Unlink(s: Slot; c: Class; var previousUpdated: Updated);
var
  own: Chain;
  p: Slot;
  n: Slot;
begin
  own := words[s].chain[c];
  if own.first then
    assert Names(Head(c, words[s].key), s) "role check: the old bucket's head names the slot";
    SetHead(c, words[s].key, own.next);
  else
    p := own.previous.slot;
    assert Neighbour(p, s) & Names(words[p].chain[c].next, s) "role check: the previous slot names the slot";
    words[p].chain[c].next := own.next;
  endif;
  if own.next.valid then
    n := own.next.slot;
    assert Neighbour(n, s) & !words[n].chain[c].first & Names(words[n].chain[c].previous, s)
      "role check: the next slot names the slot";
    words[n].chain[c].previous := own.previous;
    words[n].chain[c].first := own.first;
    previousUpdated[n][c] := true;
  endif;
end;

procedure AgeLink(var l: Link; s: Slot);
begin
  if Names(l, s) then l.stale := true; endif;
end;

-- every link to the slot that is left when its word is rewritten predates the install
procedure AgeLinksTo(s: Slot);
begin
  for t: Slot do
    if words[t].linked then
      for c: Class do
        AgeLink(words[t].chain[c].previous, s);
        AgeLink(words[t].chain[c].next, s);
      endfor;
    endif;
  endfor;
  for k: Key do AgeLink(pageHead[k], s); endfor;
  AgeLink(hostHead, s);
end;

-- a slot reinstalled first into its own bucket updates its next slot's previous field twice
procedure PointBack(first: Link; c: Class; s: Slot; returning: boolean; var previousUpdated: Updated);
begin
  if first.valid then
    assert Neighbour(first.slot, s) & words[first.slot].chain[c].first "role check: the old head is first";
    assert !previousUpdated[first.slot][c] | returning "role check: no field takes two updates";
    words[first.slot].chain[c].first := false;
    FreshLink(words[first.slot].chain[c].previous, s);
  endif;
end;

-- one job, whose merged read-modify-writes all land in its last cycle
procedure RunJob();
var
  s: Slot;
  k: Key;
  pageFirst: Link;
  hostFirst: Link;
  pageReturning: boolean;
  hostReturning: boolean;
  previousUpdated: Updated;
begin
  s := jobs[0].slot;
  k := jobs[0].key;
  for t: Slot do
    for c: Class do previousUpdated[t][c] := false; endfor;
  endfor;
  pageReturning := false;
  hostReturning := false;

  -- unlink from both chains
  if words[s].linked then
    pageReturning := words[s].chain[PAGE].first & words[s].key = k;
    hostReturning := words[s].chain[HOST].first;
    Unlink(s, PAGE, previousUpdated);
    Unlink(s, HOST, previousUpdated);
  endif;

  -- heads left after the unlink
  pageFirst := pageHead[k];
  hostFirst := hostHead;

  -- own word, first in both new buckets
  words[s].linked := true;
  words[s].key := k;
  for c: Class do
    words[s].chain[c].first := true;
    ClearLink(words[s].chain[c].previous);
  endfor;
  words[s].chain[PAGE].next := pageFirst;
  words[s].chain[HOST].next := hostFirst;
  AgeLinksTo(s);

  -- old heads point back, and the heads take the slot
  PointBack(pageFirst, PAGE, s, pageReturning, previousUpdated);
  PointBack(hostFirst, HOST, s, hostReturning, previousUpdated);
  FreshLink(pageHead[k], s);
  FreshLink(hostHead, s);
end;

procedure PopJob();
begin
  jobs[0] := jobs[1];
  undefine jobs[1];
  jobCount := jobCount - 1;
  jobCycle := 0;
end;

procedure MarkOld(var item: Item; k: Key);
begin
  if item.valid & item.hit & item.key = k then item.old := true; endif;
end;

procedure PopCommand();
begin
  commands[0] := commands[1];
  undefine commands[1];
  commandCount := commandCount - 1;
  phase := E_IDLE;
  undefine command;
  walkAhead := 0;
end;

function AnyCounted(): boolean;
begin
  return (stage2.valid & stage2.counted) | (stage3.valid & stage3.counted) |
         (stage5.valid & stage5.counted) |
         (output.valid & output.counted) | (leader.valid & leader.counted);
end;

procedure CheckCompletion();
begin
  for s: Slot do
    assert !(tags[s].valid & tags[s].old) "completion with an old shadow entry";
  endfor;
  for w: Walk do
    assert !(walks[w].old & !walks[w].stale) "completion with a walk of old data that is not stale";
  endfor;
  assert !(stage2.valid & stage2.old) "completion with an old interrupt in flight";
  assert !(stage3.valid & stage3.old) "completion with an old interrupt in flight";
  assert !(stage5.valid & stage5.old) "completion with an old interrupt in flight";
  assert !(output.valid & output.old) "completion with an old interrupt in flight";
  assert !(leader.valid & leader.old) "completion with an old interrupt in flight";
end;

function Owed(k: Key): 0..7;
var
  count: 0..7;
begin
  count := parked[k] + replay[k];
  if stage2.valid & stage2.key = k then count := count + 1; endif;
  if stage3.valid & stage3.key = k then count := count + 1; endif;
  if stage5.valid & stage5.key = k then count := count + 1; endif;
  if output.valid & output.key = k then count := count + 1; endif;
  if leader.valid & leader.key = k then count := count + 1; endif;
  for w: Walk do
    if walks[w].state != W_FREE & walks[w].key = k then count := count + 1; endif;
  endfor;
  return count;
end;

function Inflight(): 0..MSI_TOTAL;
var
  count: 0..MSI_TOTAL;
begin
  count := 0;
  for k: Key do count := count + inflight[k]; endfor;
  return count;
end;

-- chain structure

function Follow(c: Class; s: Slot): Link;
begin
  return words[s].chain[c].next;
end;

-- a path from the slot of at most SLOTS links ends
function Ends(c: Class; s: Slot): boolean;
var
  l: Link;
begin
  l := Follow(c, s);
  for step: 1..SLOTS do
    if !l.valid then return true; endif;
    if !words[l.slot].linked then return true; endif;
    l := Follow(c, l.slot);
  endfor;
  return !l.valid;
end;

-- visits of the slot on the chain from a head, which stops at an unlinked slot
function Visits(c: Class; head: Link; s: Slot): 0..SLOTS+1;
var
  l: Link;
  count: 0..SLOTS+1;
begin
  l := head;
  count := 0;
  for step: 0..SLOTS do
    if !l.valid then return count; endif;
    if l.slot = s then count := count + 1; endif;
    if !words[l.slot].linked then return count; endif;
    l := Follow(c, l.slot);
  endfor;
  return count;
end;

function Fresh(l: Link): boolean;
begin
  if !l.valid then return true; endif;
  return !l.stale;
end;

function Mutual(c: Class; s: Slot): boolean;
var
  own: Chain;
begin
  own := words[s].chain[c];
  if own.next.valid then
    if !words[own.next.slot].linked then return false; endif;
    if words[own.next.slot].chain[c].first then return false; endif;
    if !Names(words[own.next.slot].chain[c].previous, s) then return false; endif;
  endif;
  if own.first then
    if own.previous.valid then return false; endif;
    return Names(Head(c, words[s].key), s);
  endif;
  if !own.previous.valid then return false; endif;
  if !words[own.previous.slot].linked then return false; endif;
  return Names(words[own.previous.slot].chain[c].next, s);
end;

function HeadMutual(c: Class; head: Link): boolean;
begin
  if !head.valid then return true; endif;
  if !words[head.slot].linked then return false; endif;
  return words[head.slot].chain[c].first;
end;

-- the chains change only here, so they are checked after every job
procedure CheckChains();
begin
  for s: Slot do
    for c: Class do
      if words[s].linked then
        assert Ends(c, s) "no chain has a cycle";
      endif;
    endfor;
  endfor;

  for s: Slot do
    for c: Class do
      if words[s].linked then
        assert Fresh(words[s].chain[c].previous) & Fresh(words[s].chain[c].next)
          "no link to a slot whose word was rewritten since";
      endif;
    endfor;
  endfor;
  for k: Key do
    assert Fresh(pageHead[k]) "no link to a slot whose word was rewritten since";
  endfor;
  assert Fresh(hostHead) "no link to a slot whose word was rewritten since";

  for s: Slot do
    for k: Key do
      assert Visits(PAGE, pageHead[k], s) = (words[s].linked & words[s].key = k ? 1 : 0)
        "each linked slot is in exactly the chain of its bucket";
    endfor;
    assert Visits(HOST, hostHead, s) = (words[s].linked ? 1 : 0)
      "each linked slot is in exactly the chain of its bucket";
  endfor;

  for s: Slot do
    for c: Class do
      if words[s].linked then
        assert Mutual(c, s) "links are mutual";
      endif;
    endfor;
  endfor;
  for k: Key do
    assert HeadMutual(PAGE, pageHead[k]) "links are mutual";
  endfor;
  assert HeadMutual(HOST, hostHead) "links are mutual";
end;

-- the two host entries have equal signatures in one start state and different ones in the other
ruleset same: boolean do
startstate
begin
  sameSignature := same;
  for s: Slot do
    tags[s].valid := false;
    undefine tags[s].key;
    tags[s].old := false;
    words[s].linked := false;
    undefine words[s].key;
    undefine words[s].chain;
  endfor;
  for k: Key do
    ClearLink(pageHead[k]);
    parked[k] := 0;
    replay[k] := 0;
    inflight[k] := 0;
  endfor;
  ClearLink(hostHead);
  undefine jobs;
  jobCount := 0;
  jobCycle := 0;
  for w: Walk do FreeWalk(w); endfor;
  ClearItem(stage2);
  ClearItem(stage3);
  ClearItem(stage5);
  ClearItem(output);
  ClearItem(leader);
  software := SW_IDLE;
  undefine commands;
  commandCount := 0;
  phase := E_IDLE;
  undefine command;
  walkAhead := 0;
  ClearRegister(chainAddress);
  ClearRegister(chainData);
  ClearRegister(chainFrom);
  ClearRegister(kill);
end;
end;

-- inputs: an msi of a key, software (0 none, 1 guest page write of a key,
-- 2 host entry write of a key, 3 wait), irq_ready, a walk's fetch returning,
-- and the composed walk and victim slot for an install; unused key and walk
-- inputs are tied to others to keep duplicate rules down
ruleset msiValid: boolean; msi: Key; action: 0..3; softwareKey: Key; ready: boolean;
        fetchValid: boolean; fetch: Walk; installer: Walk; victim: Slot do
rule "cycle"
  (msiValid | msi = softwareKey) &
  (action = 1 | action = 2 | softwareKey = msi) &
  (fetchValid | fetch = installer) &
  (output.valid | !ready) &
  ((action != 1 & action != 2) | software = SW_IDLE) &
  (action != 3 | software = SW_WRITTEN) &
  (!fetchValid | walks[fetch].state = W_SLOT | walks[fetch].state = W_GUEST |
                 walks[fetch].state = W_HOST) &
  (walks[installer].state = W_COMPOSED |
   (installer = fetch & forall w: Walk do walks[w].state != W_COMPOSED endforall)) &
  (!msiValid | (inflight[msi] < MSI_PER_KEY & Inflight() < MSI_TOTAL))
==>
var
  writer: Walk;
  writing: boolean;
  written: boolean;
  writtenKey: Key;
  arrayBusy: boolean;
  walkTurn: boolean;
  walkHolds: boolean;
  advance: boolean;
  head: Link;
  next: Link;
  item: Item;
  wk: Key;
  found: boolean;
  leaderReady: boolean;
begin
  leaderReady := leader.valid;
  walkTurn := phase = E_QUEUED & walkAhead = 0;
  walkHolds := walkTurn | phase = E_CHAIN;

  -- software writes a table before it sends the invalidation
  if action = 1 | action = 2 then
    for s: Slot do
      if tags[s].valid & tags[s].key = softwareKey then tags[s].old := true; endif;
    endfor;
    for w: Walk do
      if walks[w].state != W_FREE then
        if walks[w].key = softwareKey & action = 1 & GuestRead(w) then walks[w].old := true; endif;
        if walks[w].key = softwareKey & action = 2 & HostRead(w) then walks[w].old := true; endif;
      endif;
    endfor;
    MarkOld(stage2, softwareKey);
    MarkOld(stage3, softwareKey);
    MarkOld(stage5, softwareKey);
    MarkOld(output, softwareKey);
    MarkOld(leader, softwareKey);
  endif;

  -- kill decided from last cycle's chain data; it takes the array port first
  arrayBusy := false;
  if kill.valid then
    Kill(kill.slot);
    ClearRegister(kill);
    arrayBusy := true;
  endif;

  -- link engine: the job at the front runs unless the walk has its turn
  if jobCount > 0 & !walkHolds then
    if jobCycle = JOB_CYCLES - 1 then
      RunJob();
      CheckChains();
      PopJob();
      if phase = E_QUEUED then walkAhead := walkAhead - 1; endif;
    else
      jobCycle := jobCycle + 1;
    endif;
  endif;

  -- install write cycle, behind a kill: stale bit and same-cycle broadcast checked here
  writing := false;
  written := false;
  undefine writer;
  undefine writtenKey;
  for w: Walk do
    if walks[w].state = W_WRITE then
      writing := true;
      writer := w;
    endif;
  endfor;
  if writing & !arrayBusy then
    arrayBusy := true;
    if walks[writer].stale | Matches(writer) then
      Restart(writer);
    else
      written := true;
      wk := walks[writer].key;
      writtenKey := wk;
      tags[walks[writer].victim].valid := true;
      tags[walks[writer].victim].key := wk;
      tags[walks[writer].victim].old := walks[writer].old;
      jobs[jobCount].slot := walks[writer].victim;
      jobs[jobCount].key := wk;
      jobCount := jobCount + 1;
      leader.valid := true;
      leader.key := wk;
      leader.hit := true;
      leader.old := walks[writer].old;
      leader.installSeen := false;
      leader.counted := false;
      replay[wk] := replay[wk] + parked[wk];
      parked[wk] := 0;
      if stage2.valid & stage2.key = wk then stage2.installSeen := true; endif;
      FreeWalk(writer);
    endif;
  endif;

  -- victim choice, one install at a time, with the leader register free and room in the link queue
  if walks[installer].state = W_COMPOSED & !writing & !leader.valid & jobCount < JOBS then
    walks[installer].state := W_WRITE;
    walks[installer].victim := victim;
  endif;

  -- invalidation engine
  switch phase
  case E_IDLE:
    if commandCount > 0 then
      command := commands[0];
      if command.kind = C_WAIT then
        -- every item past the tag read may still compose an interrupt
        phase := E_DRAIN;
        if stage2.valid then stage2.counted := true; endif;
        if stage3.valid then stage3.counted := true; endif;
        if stage5.valid then stage5.counted := true; endif;
        if output.valid then output.counted := true; endif;
        if leader.valid then leader.counted := true; endif;
      else
        phase := E_BROADCAST;
      endif;
    endif;

  case E_BROADCAST:
    for w: Walk do
      if Matches(w) then walks[w].stale := true; endif;
    endfor;
    walkAhead := jobCount;
    phase := E_QUEUED;

  case E_QUEUED:
    if walkTurn then
      head := Head(CommandClass(), command.key);
      if head.valid then
        LoadRegister(chainAddress, head.slot);
        phase := E_CHAIN;
      else
        PopCommand();
      endif;
    endif;

  case E_CHAIN:
    if chainAddress.valid then
      chainData := chainAddress;
      ClearRegister(chainAddress);
    else
      -- data of last cycle's read; the next read goes out from the raw link
      assert CameFrom(chainData.slot) "role check: the walk's word names the slot it came from";
      if SignatureMatches(chainData.slot) then LoadRegister(kill, chainData.slot); endif;
      next := Follow(CommandClass(), chainData.slot);
      if next.valid then
        LoadRegister(chainFrom, chainData.slot);
        chainData.slot := next.slot;
      else
        ClearRegister(chainData);
        ClearRegister(chainFrom);
        if kill.valid then phase := E_KILL; else PopCommand(); endif;
      endif;
    endif;

  case E_KILL:
    PopCommand();

  case E_DRAIN:
    if !AnyCounted() then
      CheckCompletion();
      PopCommand();
      software := SW_IDLE;
    endif;
  endswitch;

  -- command stream
  if action = 1 then
    commands[commandCount].kind := C_PAGE;
    commands[commandCount].key := softwareKey;
    commandCount := commandCount + 1;
    software := SW_WRITTEN;
  elsif action = 2 then
    commands[commandCount].kind := C_HOST;
    commands[commandCount].key := softwareKey;
    commandCount := commandCount + 1;
    software := SW_WRITTEN;
  elsif action = 3 then
    commands[commandCount].kind := C_WAIT;
    undefine commands[commandCount].key;
    commandCount := commandCount + 1;
    software := SW_WAITING;
  endif;

  -- walk progress: second-stage read writes the page key, guest entry the host key
  if fetchValid then
    switch walks[fetch].state
    case W_SLOT:
      walks[fetch].state := W_GUEST;
    case W_GUEST:
      if walks[fetch].stale then Restart(fetch); else walks[fetch].state := W_HOST; endif;
    case W_HOST:
      if walks[fetch].stale then Restart(fetch); else walks[fetch].state := W_COMPOSED; endif;
    endswitch;
  endif;

  -- lookup pipeline, stalled while the output register is held
  advance := !output.valid | ready;
  if output.valid & ready then
    inflight[output.key] := inflight[output.key] - 1;
    ClearItem(output);
  endif;
  if advance then
    if stage5.valid then
      output := stage5;
    elsif leaderReady then
      output := leader;
      ClearItem(leader);
    endif;
    stage5 := stage3;
    ClearItem(stage3);

    -- tag compare; a miss after an install of its key replays
    if stage2.valid then
      if stage2.hit then
        stage3 := stage2;
      elsif stage2.installSeen | (written & writtenKey = stage2.key) then
        replay[stage2.key] := replay[stage2.key] + 1;
      elsif WalkOf(stage2.key) then
        parked[stage2.key] := parked[stage2.key] + 1;
      else
        found := false;
        for w: Walk do
          if !found & walks[w].state = W_FREE then
            found := true;
            walks[w].state := W_SLOT;
            walks[w].key := stage2.key;
          endif;
        endfor;
        assert found "no walk entry";
      endif;
      ClearItem(stage2);
    endif;

    -- tag read on the shared port: replays before new msis, in either order among keys
    found := false;
    if !arrayBusy then
      if replay[msi] > 0 then
        found := true;
        replay[msi] := replay[msi] - 1;
        item.key := msi;
      endif;
      for k: Key do
        if !found & replay[k] > 0 then
          found := true;
          replay[k] := replay[k] - 1;
          item.key := k;
        endif;
      endfor;
      if !found & msiValid then
        found := true;
        item.key := msi;
        inflight[msi] := inflight[msi] + 1;
      endif;
    endif;
    if found then
      item.valid := true;
      item.hit := false;
      item.old := false;
      item.installSeen := false;
      item.counted := false;
      for s: Slot do
        if tags[s].valid & tags[s].key = item.key then
          item.hit := true;
          item.old := tags[s].old;
        endif;
      endfor;
      stage2 := item;
    endif;
  endif;
end;
end;

-- ownership

invariant "one valid copy of a key"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & tags[s1].valid & tags[s2].valid) -> tags[s1].key != tags[s2].key
  endforall endforall;

invariant "one walk entry per key"
  forall w1: Walk do forall w2: Walk do
    (w1 != w2 & walks[w1].state != W_FREE & walks[w2].state != W_FREE) ->
      walks[w1].key != walks[w2].key
  endforall endforall;

-- a second walk would install a second copy
invariant "no walk for a key with a valid copy"
  forall k: Key do
    WalkOf(k) -> forall s: Slot do !(tags[s].valid & tags[s].key = k) endforall
  endforall;

invariant "a parked follower has a leader"
  forall k: Key do parked[k] > 0 -> WalkOf(k) endforall;

-- every msi taken is a lookup, a follower, a replay, a walk or an interrupt until irq_ready takes it
invariant "each msi owes one outcome"
  forall k: Key do inflight[k] = Owed(k) endforall;

-- collisions that the rules above must survive
cover "a host walk kills an entry of the other host entry"
  kill.valid & phase != E_IDLE & command.kind = C_HOST & words[kill.slot].key != command.key;

cover "a host walk passes an entry of the other host entry"
  phase = E_CHAIN & chainData.valid & command.kind = C_HOST &
  words[chainData.slot].key != command.key & !sameSignature;

cover "a walk kills an entry installed after its broadcast over a word of another key"
  kill.valid & tags[kill.slot].valid & tags[kill.slot].key != words[kill.slot].key;

cover "a walk reads the second slot of its chain"
  phase = E_CHAIN & chainData.valid & !words[chainData.slot].chain[CommandClass()].first;

cover "a slot is reinstalled into its own page bucket"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & words[jobs[0].slot].linked & words[jobs[0].slot].key = jobs[0].key;

cover "a slot is reinstalled into another page bucket"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & words[jobs[0].slot].linked & words[jobs[0].slot].key != jobs[0].key;

cover "a job unlinks a slot that has a neighbour in both chains"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & words[jobs[0].slot].linked &
  forall c: Class do
    words[jobs[0].slot].chain[c].next.valid | !words[jobs[0].slot].chain[c].first
  endforall;

cover "a walk waits for a job queued before its broadcast"
  phase = E_QUEUED & walkAhead > 0;

cover "a job waits for a walk"
  phase = E_CHAIN & jobCount > 0;

cover "an install waits for room in the link queue"
  jobCount = JOBS & !leader.valid &
  exists w: Walk do walks[w].state = W_COMPOSED endexists &
  forall w: Walk do walks[w].state != W_WRITE endforall;

cover "an install waits behind a kill"
  kill.valid & exists w: Walk do walks[w].state = W_WRITE endexists;

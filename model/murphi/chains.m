-- reverse map alone: link jobs, walks with their splices, drains and kills, with installs
-- and invalidations at any time between engine steps

const
  SLOTS: 3;
  JOBS: 2;
  -- the design's dead lists hold 16 slots; 2 here let a third kill find its list full
  DEAD_SLOTS: 2;

type
  -- keys 0 and 1 share a page bucket and a page signature, key 2 has the other page bucket;
  -- keys 0 and 2 share a host bucket, key 1 has the other
  Key: 0..2;
  Bucket: 0..1;
  Slot: scalarset(SLOTS);
  Class: enum { PAGE, HOST };

  -- stale is not in the design: it marks a link recorded before its target left the chain or was rewritten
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

  -- the key stands for both buckets and both signatures
  Word: record
    linked: boolean;
    key: Key;
    chain: array [Class] of Chain;
  end;

  -- fresh is not in the design: it marks an entry written after the broadcast of the pending walk
  Tag: record
    valid: boolean;
    key: Key;
    fresh: boolean;
  end;

  Kind: enum { C_PAGE, C_HOST };

  Command: record
    kind: Kind;
    key: Key;
  end;

  Phase: enum { E_IDLE, E_QUEUED, E_CHAIN, E_KILL };

  SlotRegister: record
    valid: boolean;
    slot: Slot;
  end;

  Job: record
    slot: Slot;
    key: Key;
  end;

  Early: record
    valid: boolean;
    slot: Slot;
    word: Word;
  end;

  DeadList: record
    slots: array [0..DEAD_SLOTS-1] of Slot;
    count: 0..DEAD_SLOTS;
  end;

  -- not in the design: a kill that found its list full in a class, and a later walk of that class over it
  Overflow: enum { O_NONE, O_PAGE, O_HOST, O_VISITED };

  Updated: array [Slot] of array [Class] of boolean;

var
  tags: array [Slot] of Tag;
  words: array [Slot] of Word;

  sameSignature: boolean;
  pageHead: array [Bucket] of Link;
  hostHead: array [Bucket] of Link;
  deadList: array [Class] of DeadList;
  overflow: array [Slot] of Overflow;

  jobs: array [0..JOBS-1] of Job;
  jobCount: 0..JOBS;
  early: Early;

  phase: Phase;
  command: Command;
  walkAhead: 0..JOBS;
  chainData: SlotRegister;
  chainFrom: SlotRegister;
  lastKept: SlotRegister;
  spliced: boolean;
  killQueue: SlotRegister;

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

procedure ClearEarly();
begin
  early.valid := false;
  undefine early.slot;
  undefine early.word;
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

function PageBucket(k: Key): Bucket;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function HostBucket(k: Key): Bucket;
begin
  if k = 1 then return 1; endif;
  return 0;
end;

-- keys 0 and 2 have equal host signatures in one start state
function HostSignature(k: Key): 0..1;
begin
  if k = 2 & !sameSignature then return 1; endif;
  return 0;
end;

function CommandClass(): Class;
begin
  if command.kind = C_PAGE then return PAGE; endif;
  return HOST;
end;

function Other(c: Class): Class;
begin
  if c = PAGE then return HOST; endif;
  return PAGE;
end;

function SignatureMatches(s: Slot): boolean;
begin
  if command.kind = C_PAGE then return PageBucket(words[s].key) = PageBucket(command.key); endif;
  return HostSignature(words[s].key) = HostSignature(command.key);
end;

function InBucket(c: Class; s: Slot; k: Key): boolean;
begin
  if c = PAGE then return PageBucket(words[s].key) = PageBucket(k); endif;
  return HostBucket(words[s].key) = HostBucket(k);
end;

-- the first slot of a walk names the walk's bucket, any other the slot read before it
function CameFrom(s: Slot): boolean;
var
  own: Chain;
begin
  if !words[s].linked then return false; endif;
  own := words[s].chain[CommandClass()];
  if !chainFrom.valid then
    return own.first & InBucket(CommandClass(), s, command.key);
  endif;
  return !own.first & Names(own.previous, chainFrom.slot);
end;

function Head(c: Class; k: Key): Link;
begin
  if c = HOST then return hostHead[HostBucket(k)]; endif;
  return pageHead[PageBucket(k)];
end;

procedure SetHead(c: Class; k: Key; l: Link);
begin
  if c = HOST then
    hostHead[HostBucket(k)] := l;
  else
    pageHead[PageBucket(k)] := l;
  endif;
end;

procedure Kill(s: Slot);
begin
  tags[s].valid := false;
  undefine tags[s].key;
  tags[s].fresh := false;
end;

function JobQueued(s: Slot): boolean;
begin
  for i: 0..JOBS-1 do
    if i < jobCount then
      if jobs[i].slot = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function OnDeadList(c: Class; s: Slot): boolean;
begin
  for i: 0..DEAD_SLOTS-1 do
    if i < deadList[c].count then
      if deadList[c].slots[i] = s then return true; endif;
    endif;
  endfor;
  return false;
end;

function Draining(): boolean;
begin
  return deadList[PAGE].count > 0 | deadList[HOST].count > 0;
end;

function DrainClass(): Class;
begin
  if deadList[PAGE].count > 0 then return PAGE; endif;
  return HOST;
end;

function DeadListFull(c: Class): boolean;
begin
  return deadList[c].count = DEAD_SLOTS;
end;

procedure Push(c: Class; s: Slot);
begin
  deadList[c].slots[deadList[c].count] := s;
  deadList[c].count := deadList[c].count + 1;
end;

procedure Pop(c: Class);
begin
  for i: 0..DEAD_SLOTS-1 do
    if i + 1 < deadList[c].count then deadList[c].slots[i] := deadList[c].slots[i + 1]; endif;
  endfor;
  deadList[c].count := deadList[c].count - 1;
  undefine deadList[c].slots[deadList[c].count];
end;

-- a slot on the dead list of a class keeps its stale fields of that class, which no operation may follow
procedure NotDead(t: Slot; c: Class);
begin
  assert !OnDeadList(c, t) "a slot on a dead list is no neighbour in its class";
end;

-- a neighbour must be linked and not the operation's slot
function Neighbour(t: Slot; s: Slot): boolean;
begin
  return words[t].linked & t != s;
end;

-- the neighbours take the slot's own previous and next fields, as read in its own word
procedure Unlink(s: Slot; k: Key; own: Chain; c: Class; var previousUpdated: Updated);
var
  p: Slot;
  n: Slot;
begin
  if own.first then
    assert Names(Head(c, k), s) "role check: the old bucket's head names the slot";
    SetHead(c, k, own.next);
  else
    p := own.previous.slot;
    NotDead(p, c);
    assert Neighbour(p, s) & Names(words[p].chain[c].next, s) "role check: the previous slot names the slot";
    words[p].chain[c].next := own.next;
  endif;
  if own.next.valid then
    n := own.next.slot;
    NotDead(n, c);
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

-- links of one class to a slot that leaves its chain
procedure AgeClassLinksTo(s: Slot; c: Class);
begin
  for t: Slot do
    if words[t].linked then
      AgeLink(words[t].chain[c].previous, s);
      AgeLink(words[t].chain[c].next, s);
    endif;
  endfor;
  if c = PAGE then
    for b: Bucket do AgeLink(pageHead[b], s); endfor;
  else
    for b: Bucket do AgeLink(hostHead[b], s); endfor;
  endif;
end;

-- every link to the slot that is left when its word is rewritten predates the rewrite
procedure AgeLinksTo(s: Slot);
begin
  AgeClassLinksTo(s, PAGE);
  AgeClassLinksTo(s, HOST);
end;

-- a slot reinstalled first into its own bucket updates its next slot's previous field twice
procedure PointBack(first: Link; c: Class; s: Slot; returning: boolean; var previousUpdated: Updated);
begin
  if first.valid then
    NotDead(first.slot, c);
    assert Neighbour(first.slot, s) & words[first.slot].chain[c].first "role check: the old head is first";
    assert !previousUpdated[first.slot][c] | returning "role check: no field takes two updates";
    words[first.slot].chain[c].first := false;
    FreshLink(words[first.slot].chain[c].previous, s);
  endif;
end;

-- own word of an operation: the early copy when one was read, else the word itself
function OwnWord(s: Slot): Word;
begin
  if early.valid then
    assert early.slot = s "the early read is of the operation that runs next";
    return early.word;
  endif;
  return words[s];
end;

-- early read of the next operation's own word, and the write that replaces it
procedure ReadEarly(s: Slot);
begin
  early.valid := true;
  early.slot := s;
  early.word := words[s];
end;

procedure ReplaceEarly();
begin
  if early.valid then
    cover "an operation writes the own word of the operation after it"
      words[early.slot].linked != early.word.linked |
      (early.word.linked & (words[early.slot].chain[PAGE].first != early.word.chain[PAGE].first |
                            words[early.slot].chain[HOST].first != early.word.chain[HOST].first));
    early.word := words[early.slot];
  endif;
end;

-- whether a job, and not the pending walk, runs after the operation ending now
function JobNext(ahead: 0..JOBS): boolean;
begin
  if jobCount <= ahead then return false; endif;
  return !(phase = E_QUEUED & walkAhead = ahead);
end;

-- one job, whose merged read-modify-writes all land in its last cycle
procedure RunJob();
var
  s: Slot;
  k: Key;
  own: Word;
  pageFirst: Link;
  hostFirst: Link;
  pageReturning: boolean;
  hostReturning: boolean;
  previousUpdated: Updated;
  link: Link;
begin
  assert !Draining() "every dead list is empty when a job or a walk of the other class starts";
  s := jobs[0].slot;
  k := jobs[0].key;
  own := OwnWord(s);
  ClearEarly();
  if JobNext(1) then ReadEarly(jobs[1].slot); endif;
  for t: Slot do
    for c: Class do previousUpdated[t][c] := false; endfor;
  endfor;
  pageReturning := false;
  hostReturning := false;

  -- unlink from both chains
  if own.linked then
    cover "a job unlinks a slot whose kill found its dead list full, after a later walk over it"
      overflow[s] = O_VISITED;
    pageReturning := own.chain[PAGE].first & PageBucket(own.key) = PageBucket(k);
    hostReturning := own.chain[HOST].first & HostBucket(own.key) = HostBucket(k);
    Unlink(s, own.key, own.chain[PAGE], PAGE, previousUpdated);
    Unlink(s, own.key, own.chain[HOST], HOST, previousUpdated);
  endif;

  -- heads left after the unlink
  pageFirst := Head(PAGE, k);
  hostFirst := Head(HOST, k);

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
  overflow[s] := O_NONE;

  -- old heads point back, and the heads take the slot
  PointBack(pageFirst, PAGE, s, pageReturning, previousUpdated);
  PointBack(hostFirst, HOST, s, hostReturning, previousUpdated);
  FreshLink(link, s);
  SetHead(PAGE, k, link);
  SetHead(HOST, k, link);
  ReplaceEarly();
end;

-- one drain step: the slot at the front of the dead list leaves its other chain and is written free
procedure DrainStep();
var
  s: Slot;
  own: Word;
  c: Class;
  o: Class;
  previousUpdated: Updated;
begin
  c := DrainClass();
  o := Other(c);
  s := deadList[c].slots[0];
  own := OwnWord(s);
  ClearEarly();
  assert own.linked "drain: the slot is linked";
  Pop(c);
  if deadList[c].count > 0 then
    ReadEarly(deadList[c].slots[0]);
  elsif JobNext(0) then
    ReadEarly(jobs[0].slot);
  endif;
  for t: Slot do
    for d: Class do previousUpdated[t][d] := false; endfor;
  endfor;

  cover "a drain step updates a neighbour that waits on the dead list"
    (own.chain[o].previous.valid & OnDeadList(c, own.chain[o].previous.slot)) |
    (own.chain[o].next.valid & OnDeadList(c, own.chain[o].next.slot));
  Unlink(s, own.key, own.chain[o], o, previousUpdated);
  AgeLinksTo(s);
  words[s].linked := false;
  undefine words[s].key;
  undefine words[s].chain;
  ReplaceEarly();
end;

procedure PopJob();
begin
  jobs[0] := jobs[1];
  undefine jobs[1];
  jobCount := jobCount - 1;
end;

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

-- in its chain, a slot's neighbours are in the chain and name it back
function InClassChain(c: Class; t: Slot): boolean;
begin
  return words[t].linked & !OnDeadList(c, t);
end;

function Mutual(c: Class; s: Slot): boolean;
var
  own: Chain;
begin
  own := words[s].chain[c];
  if own.next.valid then
    if !InClassChain(c, own.next.slot) then return false; endif;
    if words[own.next.slot].chain[c].first then return false; endif;
    if !Names(words[own.next.slot].chain[c].previous, s) then return false; endif;
  endif;
  if own.first then
    if own.previous.valid then return false; endif;
    return Names(Head(c, words[s].key), s);
  endif;
  if !own.previous.valid then return false; endif;
  if !InClassChain(c, own.previous.slot) then return false; endif;
  return Names(words[own.previous.slot].chain[c].next, s);
end;

function HeadMutual(c: Class; head: Link): boolean;
begin
  if !head.valid then return true; endif;
  if !InClassChain(c, head.slot) then return false; endif;
  return words[head.slot].chain[c].first;
end;

function InChain(c: Class; s: Slot; k: Key): boolean;
begin
  return InClassChain(c, s) & InBucket(c, s, k);
end;

function Listed(s: Slot): 0..2*DEAD_SLOTS;
var
  count: 0..2*DEAD_SLOTS;
begin
  count := 0;
  for c: Class do
    for i: 0..DEAD_SLOTS-1 do
      if i < deadList[c].count then
        if deadList[c].slots[i] = s then count := count + 1; endif;
      endif;
    endfor;
  endfor;
  return count;
end;

-- the chains change only in jobs, walks and drain steps, and are checked after each;
-- the fields of a slot in the class of its dead list are stale and not checked
procedure CheckChains();
begin
  for s: Slot do
    for c: Class do
      if InClassChain(c, s) then
        assert Ends(c, s) "no chain has a cycle";
      endif;
    endfor;
  endfor;

  for s: Slot do
    for c: Class do
      if InClassChain(c, s) then
        assert Fresh(words[s].chain[c].previous) & Fresh(words[s].chain[c].next)
          "no link to a slot that has left its chain or been rewritten since";
      endif;
    endfor;
  endfor;
  for k: Key do
    assert Fresh(Head(PAGE, k)) & Fresh(Head(HOST, k))
      "no link to a slot that has left its chain or been rewritten since";
  endfor;

  for s: Slot do
    assert Listed(s) = 0 | (Listed(s) = 1 & words[s].linked) "a slot on a dead list is linked and listed once";
    for k: Key do
      for c: Class do
        assert Visits(c, Head(c, k), s) = (InChain(c, s, k) ? 1 : 0)
          "each linked slot is in exactly the chain of its bucket";
      endfor;
    endfor;
  endfor;

  for s: Slot do
    for c: Class do
      if InClassChain(c, s) then
        assert Mutual(c, s) "links are mutual";
      endif;
    endfor;
  endfor;
  for k: Key do
    for c: Class do
      assert HeadMutual(c, Head(c, k)) "links are mutual";
    endfor;
  endfor;
end;

-- walk of one word: a killed slot leaves the chain for the dead list, or stays when the list is full;
-- a kept slot closes the splice before it
procedure Decide(s: Slot);
var
  c: Class;
  skip: boolean;
  kill: boolean;
  link: Link;
begin
  c := CommandClass();
  skip := JobQueued(s);
  kill := SignatureMatches(s) & !skip;
  cover "a walk keeps a slot installed after its broadcast" skip & SignatureMatches(s);
  if (c = PAGE & overflow[s] = O_PAGE) | (c = HOST & overflow[s] = O_HOST) then
    overflow[s] := O_VISITED;
  endif;
  if kill then
    cover "a walk kills the first slot of its bucket" !chainFrom.valid;
    cover "a walk kills two adjacent slots one after the other" spliced;
    cover "a host walk kills an entry of the other host entry" command.kind = C_HOST & words[s].key != command.key;
    LoadRegister(killQueue, s);
  endif;

  if kill & !DeadListFull(c) then
    AgeClassLinksTo(s, c);
    Push(c, s);
    overflow[s] := O_NONE;
    spliced := true;
  else
    if kill then
      cover "a kill finds its dead list full and leaves its slot linked" true;
      if overflow[s] = O_NONE then overflow[s] := (c = PAGE ? O_PAGE : O_HOST); endif;
    endif;
    if spliced then
      cover "a walk splices next to a slot whose job is queued"
        skip | (lastKept.valid & JobQueued(lastKept.slot));
      if lastKept.valid then
        cover "a walk splices killed slots out between two kept slots" true;
        FreshLink(words[lastKept.slot].chain[c].next, s);
        words[s].chain[c].first := false;
        FreshLink(words[s].chain[c].previous, lastKept.slot);
      else
        words[s].chain[c].first := true;
        ClearLink(words[s].chain[c].previous);
        FreshLink(link, s);
        SetHead(c, command.key, link);
      endif;
      spliced := false;
      CheckChains();
    endif;
    LoadRegister(lastKept, s);
  endif;
end;

-- end of a walk: the last kept slot, or the head, ends the chain
procedure CloseChain();
var
  c: Class;
  none: Link;
begin
  c := CommandClass();
  if spliced then
    cover "a walk splices next to a slot whose job is queued" lastKept.valid & JobQueued(lastKept.slot);
    ClearLink(none);
    if lastKept.valid then
      words[lastKept.slot].chain[c].next := none;
    else
      SetHead(c, command.key, none);
    endif;
    spliced := false;
    CheckChains();
  endif;
  ClearRegister(lastKept);
end;

-- every entry of the key written before the broadcast is gone once the last kill is written
procedure Complete();
begin
  for s: Slot do
    if tags[s].valid & !tags[s].fresh then
      assert tags[s].key != command.key "an entry of the invalidated key survives its walk";
    endif;
  endfor;
  phase := E_IDLE;
  undefine command;
  walkAhead := 0;
  for s: Slot do tags[s].fresh := false; endfor;
end;

ruleset same: boolean do
startstate
begin
  sameSignature := same;
  for s: Slot do
    tags[s].valid := false;
    undefine tags[s].key;
    tags[s].fresh := false;
    words[s].linked := false;
    undefine words[s].key;
    undefine words[s].chain;
    overflow[s] := O_NONE;
  endfor;
  for b: Bucket do
    ClearLink(pageHead[b]);
    ClearLink(hostHead[b]);
  endfor;
  for c: Class do
    undefine deadList[c].slots;
    deadList[c].count := 0;
  endfor;
  undefine jobs;
  jobCount := 0;
  ClearEarly();
  phase := E_IDLE;
  undefine command;
  walkAhead := 0;
  ClearRegister(chainData);
  ClearRegister(chainFrom);
  ClearRegister(lastKept);
  spliced := false;
  ClearRegister(killQueue);
end;
end;

-- an install writes the tag and queues its job; it drops a kill of its slot not yet written
ruleset v: Slot; k: Key do
rule "install"
  jobCount < JOBS
==>
begin
  cover "an install reuses a slot that waits on a dead list" OnDeadList(PAGE, v) | OnDeadList(HOST, v);
  if killQueue.valid & killQueue.slot = v then
    cover "an install drops a walk's kill of its slot" true;
    ClearRegister(killQueue);
  endif;
  tags[v].valid := true;
  tags[v].key := k;
  tags[v].fresh := phase != E_IDLE;
  jobs[jobCount].slot := v;
  jobs[jobCount].key := k;
  jobCount := jobCount + 1;
end;
end;

-- an invalidation broadcasts, and its walk waits for the jobs queued so far
ruleset host: boolean; k: Key do
rule "invalidation"
  phase = E_IDLE
==>
begin
  command.kind := host ? C_HOST : C_PAGE;
  command.key := k;
  walkAhead := jobCount;
  phase := E_QUEUED;
end;
end;

rule "job"
  jobCount > 0 & phase != E_CHAIN & !(phase = E_QUEUED & walkAhead = 0) & !Draining()
==>
begin
  RunJob();
  CheckChains();
  PopJob();
  if phase = E_QUEUED then walkAhead := walkAhead - 1; endif;
end;

-- the drain waits while a walk of its class is due with no job ahead of it
rule "drain step"
  Draining() & phase != E_CHAIN & !(phase = E_QUEUED & walkAhead = 0 & CommandClass() = DrainClass())
==>
begin
  DrainStep();
  CheckChains();
end;

rule "walk start"
  phase = E_QUEUED & walkAhead = 0 & deadList[Other(CommandClass())].count = 0
==>
var
  head: Link;
begin
  assert deadList[Other(CommandClass())].count = 0
    "every dead list is empty when a job or a walk of the other class starts";
  cover "a walk runs ahead of the drain of the walk before it" Draining();
  -- a copy read for the next drain step is dropped when a walk goes ahead of that step
  if early.valid then
    cover "a walk that falls due during a drain drops the early copy of the next step's word" true;
    ClearEarly();
  endif;
  head := Head(CommandClass(), command.key);
  if head.valid then
    LoadRegister(chainData, head.slot);
    phase := E_CHAIN;
  else
    Complete();
  endif;
end;

-- the walk decides the word that it has read; its kill waits in one register
rule "walk step"
  phase = E_CHAIN & !killQueue.valid
==>
var
  next: Link;
begin
  NotDead(chainData.slot, CommandClass());
  assert CameFrom(chainData.slot) "role check: the walk's word names the slot it came from";
  next := Follow(CommandClass(), chainData.slot);
  Decide(chainData.slot);
  if next.valid then
    LoadRegister(chainFrom, chainData.slot);
    chainData.slot := next.slot;
  else
    ClearRegister(chainData);
    ClearRegister(chainFrom);
    CloseChain();
    if killQueue.valid then phase := E_KILL; else Complete(); endif;
  endif;
end;

rule "kill"
  killQueue.valid
==>
begin
  assert !tags[killQueue.slot].fresh "a walk kills no entry written after its broadcast";
  Kill(killQueue.slot);
  ClearRegister(killQueue);
  if phase = E_KILL then Complete(); endif;
end;

cover "a walk reads the third slot of its chain"
  phase = E_CHAIN & chainFrom.valid & !words[chainFrom.slot].chain[CommandClass()].first;

cover "a job waits for a drain"
  Draining() & jobCount > 0;

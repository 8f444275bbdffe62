-- tracker, install, broadcast, link engine, chain walks, drains and the shared array port, one rule per cycle

const
  SLOTS: 2;
  JOBS: 2;
  -- the design's dead lists hold 16 slots; 1 here lets the second kill of a walk find its list full
  DEAD_SLOTS: 1;
  JOB_CYCLES: 5;
  DRAIN_CYCLES: 5;
  MSI_PER_KEY: 2;
  MSI_TOTAL: 2;

type
  Key: scalarset(2);
  Walk: scalarset(2);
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

  -- reverse-map word; the key stands for both buckets and both signatures
  Word: record
    linked: boolean;
    key: Key;
    chain: array [Class] of Chain;
  end;

  -- fresh is not in the design: it marks an entry written after the broadcast of the pending walk
  Tag: record
    valid: boolean;
    key: Key;
    old: boolean;
    fresh: boolean;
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

  Phase: enum { E_IDLE, E_BROADCAST, E_QUEUED, E_CHAIN, E_KILL, E_WAIT };

  SlotRegister: record
    valid: boolean;
    slot: Slot;
  end;

  KillRegister: record
    valid: boolean;
    slot: Slot;
    walk: boolean;
  end;

  Job: record
    slot: Slot;
    key: Key;
  end;

  -- own word of the next job or drain step, read during the operation before it
  Early: record
    valid: boolean;
    slot: Slot;
    word: Word;
  end;

  Software: enum { SW_IDLE, SW_WRITTEN, SW_WAITING };

  DeadList: record
    slots: array [0..DEAD_SLOTS-1] of Slot;
    count: 0..DEAD_SLOTS;
  end;

  -- previous fields that a job has updated
  Updated: array [Slot] of array [Class] of boolean;

var
  tags: array [Slot] of Tag;
  words: array [Slot] of Word;

  -- both keys share one host bucket; each has a page bucket of its own, or both share one page
  pageShared: boolean;
  sameSignature: boolean;
  parityKilled: boolean;
  pageHead: array [Key] of Link;
  sharedPageHead: Link;
  hostHead: Link;
  deadList: array [Class] of DeadList;

  jobs: array [0..JOBS-1] of Job;
  jobCount: 0..JOBS;
  jobCycle: 0..JOB_CYCLES-1;
  early: Early;

  drainCycle: 0..DRAIN_CYCLES-1;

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
  lastKept: SlotRegister;
  spliced: boolean;

  -- a kill decided in one cycle passes cycle 0 in the next and is written in cycle 1 after it
  killQueue: KillRegister;
  killZero: KillRegister;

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

procedure ClearKill(var r: KillRegister);
begin
  r.valid := false;
  undefine r.slot;
  r.walk := false;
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

function SamePage(a: Key; b: Key): boolean;
begin
  return pageShared | a = b;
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
  if command.kind = C_PAGE then
    return SamePage(walks[w].key, command.key) & PageKeyWritten(w);
  endif;
  return walks[w].key = command.key & HostKeyWritten(w);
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

function Other(c: Class): Class;
begin
  if c = PAGE then return HOST; endif;
  return PAGE;
end;

function SignatureMatches(s: Slot): boolean;
begin
  if command.kind = C_PAGE then return SamePage(words[s].key, command.key); endif;
  return words[s].key = command.key | sameSignature;
end;

function InBucket(c: Class; s: Slot; k: Key): boolean;
begin
  if c = PAGE then return SamePage(words[s].key, k); endif;
  return true;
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
  if c = HOST then return hostHead; endif;
  if pageShared then return sharedPageHead; endif;
  return pageHead[k];
end;

procedure SetHead(c: Class; k: Key; l: Link);
begin
  if c = HOST then
    hostHead := l;
  elsif pageShared then
    sharedPageHead := l;
  else
    pageHead[k] := l;
  endif;
end;

procedure Kill(s: Slot);
begin
  tags[s].valid := false;
  undefine tags[s].key;
  tags[s].old := false;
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
    for k: Key do AgeLink(pageHead[k], s); endfor;
    AgeLink(sharedPageHead, s);
  else
    AgeLink(hostHead, s);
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
    pageReturning := own.chain[PAGE].first & SamePage(own.key, k);
    hostReturning := own.chain[HOST].first;
    Unlink(s, own.key, own.chain[PAGE], PAGE, previousUpdated);
    Unlink(s, own.key, own.chain[HOST], HOST, previousUpdated);
  endif;

  -- heads left after the unlink
  pageFirst := Head(PAGE, k);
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
  FreshLink(link, s);
  SetHead(PAGE, k, link);
  hostHead := link;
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
  jobCycle := 0;
end;

procedure MarkOld(var item: Item; k: Key; page: boolean);
begin
  if item.valid & item.hit then
    if item.key = k | (page & pageShared) then item.old := true; endif;
  endif;
end;

procedure PopCommand();
begin
  commands[0] := commands[1];
  undefine commands[1];
  commandCount := commandCount - 1;
  phase := E_IDLE;
  undefine command;
  walkAhead := 0;
  for s: Slot do tags[s].fresh := false; endfor;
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
  if kill then
    cover "a walk kills the first slot of its bucket" !chainFrom.valid;
    cover "a walk kills two adjacent slots one after the other" spliced;
    cover "a host walk kills an entry of the other host entry" command.kind = C_HOST & words[s].key != command.key;
    killQueue.valid := true;
    killQueue.slot := s;
    killQueue.walk := true;
  endif;

  if kill & !DeadListFull(c) then
    AgeClassLinksTo(s, c);
    Push(c, s);
    spliced := true;
  else
    if kill then
      cover "a kill finds its dead list full and leaves its slot linked" true;
    endif;
    if spliced then
      cover "a walk splices next to a slot whose job is queued"
        skip | (lastKept.valid & JobQueued(lastKept.slot));
      if lastKept.valid then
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


function KindClass(k: Kind): Class;
begin
  if k = C_PAGE then return PAGE; endif;
  return HOST;
end;

-- with no job queued, the earliest of the pending walk, the command being decoded and the command
-- after the port is an invalidation of the class; a walk of the class that is due goes ahead as well
function DrainHeld(): boolean;
var
  c: Class;
begin
  c := DrainClass();
  switch phase
  case E_QUEUED:
    return walkAhead = 0 & CommandClass() = c;
  case E_BROADCAST:
    return jobCount = 0 & CommandClass() = c;
  case E_IDLE:
    return jobCount = 0 & commandCount > 0 & commands[0].kind != C_WAIT & KindClass(commands[0].kind) = c;
  case E_KILL:
    return jobCount = 0 & commandCount > 1 & commands[1].kind != C_WAIT & KindClass(commands[1].kind) = c;
  else
    return false;
  endswitch;
end;

-- the two host entries have equal signatures in one start state and different ones in the other;
-- a shared page is taken with equal signatures only, to keep the run within five minutes
ruleset same: boolean; shared: boolean do
startstate
begin
  sameSignature := same | shared;
  pageShared := shared;
  parityKilled := false;
  for s: Slot do
    tags[s].valid := false;
    undefine tags[s].key;
    tags[s].old := false;
    tags[s].fresh := false;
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
  ClearLink(sharedPageHead);
  ClearLink(hostHead);
  for c: Class do
    undefine deadList[c].slots;
    deadList[c].count := 0;
  endfor;
  undefine jobs;
  jobCount := 0;
  jobCycle := 0;
  ClearEarly();
  drainCycle := 0;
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
  ClearRegister(lastKept);
  spliced := false;
  ClearKill(killQueue);
  ClearKill(killZero);
end;
end;

-- inputs: an msi of a key, software or the pipeline (0 none, 1 guest page write of a key,
-- 2 host entry write of a key, 3 wait, 4 a parity kill of the victim input's slot),
-- irq_ready, a walk's fetch returning, and the composed walk and victim slot for an install;
-- unused key and walk inputs are tied to others to keep duplicate rules down.
-- One parity kill is allowed, on a quiet engine, to leave a linked slot without its entry:
-- with 2 keys nothing else lets a key refetch while both slots hold valid entries.
ruleset msiValid: boolean; msi: Key; action: 0..4; softwareKey: Key; ready: boolean;
        fetchValid: boolean; fetch: Walk; installer: Walk; victim: Slot do
rule "cycle"
  (msiValid | msi = softwareKey) &
  (action = 1 | action = 2 | softwareKey = msi) &
  (fetchValid | fetch = installer) &
  (output.valid | !ready) &
  ((action != 1 & action != 2) | software = SW_IDLE) &
  (action != 3 | software = SW_WRITTEN) &
  (action != 4 | (tags[victim].valid & !parityKilled & software = SW_IDLE & phase = E_IDLE & jobCount = 0 & !Draining())) &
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
  zeroBusy: boolean;
  walkTurn: boolean;
  walkHolds: boolean;
  advance: boolean;
  head: Link;
  next: Link;
  item: Item;
  wk: Key;
  v: Slot;
  found: boolean;
  leaderReady: boolean;
begin
  leaderReady := leader.valid;
  walkTurn := phase = E_QUEUED & walkAhead = 0 & deadList[Other(CommandClass())].count = 0 & drainCycle = 0;
  walkHolds := walkTurn | phase = E_CHAIN;

  -- software writes a table before it sends the invalidation
  if action = 1 | action = 2 then
    for s: Slot do
      if tags[s].valid then
        if tags[s].key = softwareKey | (action = 1 & pageShared) then tags[s].old := true; endif;
      endif;
    endfor;
    for w: Walk do
      if walks[w].state != W_FREE then
        if action = 1 & SamePage(walks[w].key, softwareKey) & GuestRead(w) then walks[w].old := true; endif;
        if action = 2 & walks[w].key = softwareKey & HostRead(w) then walks[w].old := true; endif;
      endif;
    endfor;
    MarkOld(stage2, softwareKey, action = 1);
    MarkOld(stage3, softwareKey, action = 1);
    MarkOld(stage5, softwareKey, action = 1);
    MarkOld(output, softwareKey, action = 1);
    MarkOld(leader, softwareKey, action = 1);
  endif;

  -- kills: cycle 1 writes the kill that passed cycle 0 last cycle, ahead of an install
  arrayBusy := false;
  if killZero.valid then
    if killZero.walk then
      assert !tags[killZero.slot].fresh "a walk kills no entry written after its broadcast";
    endif;
    Kill(killZero.slot);
    arrayBusy := true;
  endif;
  killZero := killQueue;
  ClearKill(killQueue);
  if action = 4 then
    killZero.valid := true;
    killZero.slot := victim;
    killZero.walk := false;
    parityKilled := true;
  endif;
  zeroBusy := killZero.valid;

  -- link engine: the job at the front runs unless the walk has its turn or a dead list is not empty
  if jobCount > 0 & !walkHolds & !Draining() then
    if jobCycle = JOB_CYCLES - 1 then
      RunJob();
      CheckChains();
      PopJob();
      if phase = E_QUEUED then walkAhead := walkAhead - 1; endif;
    else
      jobCycle := jobCycle + 1;
    endif;
  endif;

  -- a walk of the drain's class that falls due waits for the step under way and goes ahead of the rest
  if Draining() & phase != E_CHAIN & !(drainCycle = 0 & DrainHeld()) then
    if drainCycle = DRAIN_CYCLES - 1 then
      DrainStep();
      CheckChains();
      drainCycle := 0;
    else
      drainCycle := drainCycle + 1;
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
      v := walks[writer].victim;
      cover "an install reuses a slot that waits on a dead list" OnDeadList(PAGE, v) | OnDeadList(HOST, v);
      if killZero.valid & killZero.slot = v then
        cover "an install drops a walk's kill of its slot" killZero.walk;
        ClearKill(killZero);
      endif;
      tags[v].valid := true;
      tags[v].key := wk;
      tags[v].old := walks[writer].old;
      tags[v].fresh := phase = E_QUEUED | phase = E_CHAIN | phase = E_KILL;
      jobs[jobCount].slot := v;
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
        phase := E_WAIT;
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
      assert deadList[Other(CommandClass())].count = 0
        "every dead list is empty when a job or a walk of the other class starts";
      -- a copy read for the next drain step is dropped when a walk goes ahead of that step
      ClearEarly();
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
      next := Follow(CommandClass(), chainData.slot);
      Decide(chainData.slot);
      if next.valid then
        LoadRegister(chainFrom, chainData.slot);
        chainData.slot := next.slot;
      else
        ClearRegister(chainData);
        ClearRegister(chainFrom);
        CloseChain();
        if killQueue.valid | killZero.valid then phase := E_KILL; else PopCommand(); endif;
      endif;
    endif;

  case E_KILL:
    if !killQueue.valid & !killZero.valid then PopCommand(); endif;

  case E_WAIT:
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

    -- tag read, after kills in cycle 0 and writes in cycle 1: replays before new msis
    found := false;
    if !arrayBusy & !zeroBusy then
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
cover "a host walk passes an entry of the other host entry"
  phase = E_CHAIN & chainData.valid & !chainAddress.valid & command.kind = C_HOST &
  words[chainData.slot].key != command.key & !sameSignature;

cover "a walk reads the second slot of its chain"
  phase = E_CHAIN & chainData.valid & chainFrom.valid;

cover "a slot is reinstalled into its own page bucket"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & words[jobs[0].slot].linked & words[jobs[0].slot].key = jobs[0].key;

cover "a slot is reinstalled into another page bucket"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & !pageShared & words[jobs[0].slot].linked &
  words[jobs[0].slot].key != jobs[0].key;

cover "a job unlinks a slot that has a neighbour in both chains"
  jobCount > 0 & jobCycle = JOB_CYCLES - 1 & words[jobs[0].slot].linked &
  forall c: Class do
    words[jobs[0].slot].chain[c].next.valid | !words[jobs[0].slot].chain[c].first
  endforall;

cover "a walk waits for a job queued before its broadcast"
  phase = E_QUEUED & walkAhead > 0;

cover "a job waits for a walk"
  phase = E_CHAIN & jobCount > 0;

cover "a job waits for a drain"
  Draining() & jobCount > 0;

cover "an install waits for room in the link queue"
  jobCount = JOBS & !leader.valid &
  exists w: Walk do walks[w].state = W_COMPOSED endexists &
  forall w: Walk do walks[w].state != W_WRITE endforall;

cover "an install waits behind a kill"
  killZero.valid & exists w: Walk do walks[w].state = W_WRITE endexists;

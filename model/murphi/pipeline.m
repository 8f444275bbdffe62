-- tracker, install, broadcast, reverse-map kills and the shared array port, one rule per cycle

const
  SLOTS: 1;
  KEYS: 2;
  WALKS: 2;
  STEP_LIMIT: 64;
  MSI_PER_KEY: 2;
  MSI_TOTAL: 2;

type
  Key: 0..KEYS-1;
  Walk: 0..WALKS-1;
  Slot: 0..SLOTS-1;
  -- installs into the target since the count was recorded, modulo 16
  Age: 0..15;
  Step: 1..STEP_LIMIT;

  Link: record
    valid: boolean;
    target: Slot;
    age: Age;
  end;

  -- reverse-map word; the guest class has one bucket, the host class one per key
  Word: record
    valid: boolean;
    guestLink: Link;
    hostLink: Link;
    hostSignature: Key;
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

  Kind: enum { C_GUEST, C_HOST, C_WAIT };

  Command: record
    kind: Kind;
    key: Key;
  end;

  Phase: enum { E_IDLE, E_BROADCAST, E_HEAD, E_CHAIN, E_SWEEP, E_DRAIN };

  Read: record
    valid: boolean;
    slot: Slot;
    age: Age;
    step: Step;
  end;

  Software: enum { SW_IDLE, SW_WRITTEN, SW_WAITING };

var
  tags: array [Slot] of Tag;
  words: array [Slot] of Word;
  guestHead: Link;
  hostHead: array [Key] of Link;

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
  chainRead: Read;
  chainNext: Read;
  chainFail: boolean;
  sweepNext: 0..SLOTS;
  sweepRead: Read;

procedure ClearItem(var item: Item);
begin
  item.valid := false;
  undefine item.key;
  item.hit := false;
  item.old := false;
  item.installSeen := false;
  item.counted := false;
end;

procedure ClearRead(var r: Read);
begin
  r.valid := false;
  undefine r.slot;
  undefine r.age;
  undefine r.step;
end;

procedure ClearLink(var l: Link);
begin
  l.valid := false;
  undefine l.target;
  undefine l.age;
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
function GuestKeyWritten(w: Walk): boolean;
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
  if command.kind = C_GUEST then return GuestKeyWritten(w); endif;
  return HostKeyWritten(w) & walks[w].key = command.key;
end;

function WalkOf(k: Key): boolean;
begin
  for w: Walk do
    if walks[w].state != W_FREE & walks[w].key = k then return true; endif;
  endfor;
  return false;
end;

function Signature(s: Slot): boolean;
begin
  if !words[s].valid then return false; endif;
  if command.kind = C_GUEST then return true; endif;
  return words[s].hostSignature = command.key;
end;

-- an install bumps the slot's count, which ages every count recorded for it
procedure AgeLink(var l: Link; s: Slot);
begin
  if l.valid then
    if l.target = s then l.age := (l.age + 1) % 16; endif;
  endif;
end;

procedure AgeRead(var r: Read; s: Slot);
begin
  if r.valid then
    if r.slot = s then r.age := (r.age + 1) % 16; endif;
  endif;
end;

procedure Reinstall(s: Slot);
begin
  for t: Slot do
    AgeLink(words[t].guestLink, s);
    AgeLink(words[t].hostLink, s);
  endfor;
  AgeLink(guestHead, s);
  for k: Key do AgeLink(hostHead[k], s); endfor;
  AgeRead(chainRead, s);
  AgeRead(chainNext, s);
end;

procedure Kill(s: Slot);
begin
  tags[s].valid := false;
  undefine tags[s].key;
  tags[s].old := false;
end;

procedure MarkOld(var item: Item; c: Kind; k: Key);
begin
  if item.valid & item.hit & (c = C_GUEST | item.key = k) then item.old := true; endif;
end;

procedure ClearHead();
begin
  if command.kind = C_GUEST then
    ClearLink(guestHead);
  else
    ClearLink(hostHead[command.key]);
  endif;
end;

procedure PopCommand();
begin
  commands[0] := commands[1];
  undefine commands[1];
  commandCount := commandCount - 1;
  phase := E_IDLE;
  undefine command;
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

startstate
begin
  for s: Slot do
    tags[s].valid := false;
    undefine tags[s].key;
    tags[s].old := false;
    words[s].valid := false;
    ClearLink(words[s].guestLink);
    ClearLink(words[s].hostLink);
    undefine words[s].hostSignature;
  endfor;
  ClearLink(guestHead);
  for k: Key do
    ClearLink(hostHead[k]);
    parked[k] := 0;
    replay[k] := 0;
    inflight[k] := 0;
  endfor;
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
  ClearRead(chainRead);
  ClearRead(chainNext);
  chainFail := false;
  undefine sweepNext;
  ClearRead(sweepRead);
end;

-- replacement takes an invalid way first
-- inputs: msi (0 none, else key+1), software (0 none, 1 guest page write,
-- 2 host entry write of key, 3 wait), irq_ready, a walk's fetch returning,
-- and the composed walk and victim slot for an install
ruleset msi: 0..KEYS; action: 0..3; softwareKey: Key; ready: boolean;
        fetch: 0..WALKS; installer: Walk; victim: Slot do
rule "cycle"
  (msi = 0 | (inflight[msi-1] < MSI_PER_KEY &
              inflight[0] + inflight[1] < MSI_TOTAL)) &
  (action != 2 | software = SW_IDLE) &
  (action = 2 | softwareKey = 0) &
  (action != 1 | software = SW_IDLE) &
  (action != 3 | software = SW_WRITTEN) &
  (fetch = 0 | walks[fetch-1].state = W_SLOT | walks[fetch-1].state = W_GUEST |
               walks[fetch-1].state = W_HOST) &
  ((walks[installer].state = W_COMPOSED &
    (!tags[victim].valid | forall s: Slot do tags[s].valid endforall)) |
   (installer = 0 & victim = 0 &
    forall w: Walk do walks[w].state != W_COMPOSED endforall))
==>
var
  writer: Walk;
  writing: boolean;
  written: boolean;
  writtenKey: Key;
  starting: boolean;
  rmBusy: boolean;
  arrayBusy: boolean;
  advance: boolean;
  ok: boolean;
  link: Link;
  item: Item;
  wk: Key;
  found: boolean;
  leaderReady: boolean;
begin
  leaderReady := leader.valid;

  -- software writes a table before it sends the invalidation
  if action = 1 | action = 2 then
    for s: Slot do
      if tags[s].valid & (action = 1 | tags[s].key = softwareKey) then tags[s].old := true; endif;
    endfor;
    for w: Walk do
      if walks[w].state != W_FREE then
        if action = 1 & GuestRead(w) then walks[w].old := true; endif;
        if action = 2 & HostRead(w) & walks[w].key = softwareKey then walks[w].old := true; endif;
      endif;
    endfor;
    if action = 1 then
      MarkOld(stage2, C_GUEST, softwareKey);
      MarkOld(stage3, C_GUEST, softwareKey);
      MarkOld(stage5, C_GUEST, softwareKey);
      MarkOld(output, C_GUEST, softwareKey);
      MarkOld(leader, C_GUEST, softwareKey);
    else
      MarkOld(stage2, C_HOST, softwareKey);
      MarkOld(stage3, C_HOST, softwareKey);
      MarkOld(stage5, C_HOST, softwareKey);
      MarkOld(output, C_HOST, softwareKey);
      MarkOld(leader, C_HOST, softwareKey);
    endif;
  endif;

  -- install write cycle: stale bit and same-cycle broadcast checked here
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
  if writing then
    if walks[writer].stale | Matches(writer) then
      Restart(writer);
    else
      written := true;
      wk := walks[writer].key;
      writtenKey := wk;
      Reinstall(walks[writer].victim);
      tags[walks[writer].victim].valid := true;
      tags[walks[writer].victim].key := wk;
      tags[walks[writer].victim].old := walks[writer].old;
      words[walks[writer].victim].valid := true;
      words[walks[writer].victim].guestLink := guestHead;
      words[walks[writer].victim].hostLink := hostHead[wk];
      words[walks[writer].victim].hostSignature := wk;
      guestHead.valid := true;
      guestHead.target := walks[writer].victim;
      guestHead.age := 0;
      hostHead[wk].valid := true;
      hostHead[wk].target := walks[writer].victim;
      hostHead[wk].age := 0;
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

  -- install victim read, one at a time and only with the leader register free
  starting := false;
  if walks[installer].state = W_COMPOSED & !writing & !leader.valid then
    starting := true;
    walks[installer].state := W_WRITE;
    walks[installer].victim := victim;
  endif;

  -- installs take both ports ahead of the engine and lookups
  rmBusy := writing | starting;
  arrayBusy := writing;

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
    phase := E_HEAD;

  case E_HEAD:
    if command.kind = C_GUEST then link := guestHead; else link := hostHead[command.key]; endif;
    if !link.valid then
      PopCommand();
    elsif !rmBusy then
      chainRead.valid := true;
      chainRead.slot := link.target;
      chainRead.age := link.age;
      chainRead.step := 1;
      phase := E_CHAIN;
    endif;

  case E_CHAIN:
    if chainRead.valid then
      -- data of last cycle's read; a read from an unchecked link is dropped here
      if chainFail then
        ClearRead(chainRead);
        chainFail := false;
        ClearHead();
        phase := E_SWEEP;
        sweepNext := 0;
      else
        assert !arrayBusy "kill and install in one cycle";
        arrayBusy := true;
        ok := words[chainRead.slot].valid & chainRead.age = 0 &
              Signature(chainRead.slot);
        if ok then Kill(chainRead.slot); endif;
        if command.kind = C_GUEST then
          link := words[chainRead.slot].guestLink;
        else
          link := words[chainRead.slot].hostLink;
        endif;
        if !link.valid & ok then
          ClearRead(chainRead);
          PopCommand();
        elsif !ok | chainRead.step = STEP_LIMIT then
          if !rmBusy & link.valid & chainRead.step < STEP_LIMIT then
            chainRead.slot := link.target;
            chainRead.age := link.age;
            chainRead.step := chainRead.step + 1;
            chainFail := true;
          else
            ClearRead(chainRead);
            ClearHead();
            phase := E_SWEEP;
            sweepNext := 0;
          endif;
        elsif !rmBusy then
          chainRead.slot := link.target;
          chainRead.age := link.age;
          chainRead.step := chainRead.step + 1;
        else
          chainNext.valid := true;
          chainNext.slot := link.target;
          chainNext.age := link.age;
          chainNext.step := chainRead.step + 1;
          ClearRead(chainRead);
        endif;
      endif;
    elsif chainNext.valid & !rmBusy then
      chainRead := chainNext;
      ClearRead(chainNext);
    endif;

  case E_SWEEP:
    if sweepRead.valid then
      assert !arrayBusy "kill and install in one cycle";
      arrayBusy := true;
      if Signature(sweepRead.slot) then Kill(sweepRead.slot); endif;
      ClearRead(sweepRead);
    endif;
    if sweepNext < SLOTS & !rmBusy then
      sweepRead.valid := true;
      sweepRead.slot := sweepNext;
      sweepNext := sweepNext + 1;
    elsif sweepNext = SLOTS & !sweepRead.valid then
      undefine sweepNext;
      PopCommand();
    endif;

  case E_DRAIN:
    if !AnyCounted() then
      CheckCompletion();
      PopCommand();
      software := SW_IDLE;
    endif;
  endswitch;

  -- command stream
  if action = 1 then
    commands[commandCount].kind := C_GUEST;
    undefine commands[commandCount].key;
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

  -- walk progress: second-stage read writes the guest key, guest entry the host key
  if fetch > 0 then
    switch walks[fetch-1].state
    case W_SLOT:
      walks[fetch-1].state := W_GUEST;
    case W_GUEST:
      if walks[fetch-1].stale then Restart(fetch-1); else walks[fetch-1].state := W_HOST; endif;
    case W_HOST:
      if walks[fetch-1].stale then Restart(fetch-1); else walks[fetch-1].state := W_COMPOSED; endif;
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

    -- tag read on the shared port: replays before new msis
    found := false;
    if !arrayBusy then
      for k: Key do
        if !found & replay[k] > 0 then
          found := true;
          replay[k] := replay[k] - 1;
          item.key := k;
        endif;
      endfor;
      if !found & msi > 0 then
        found := true;
        item.key := msi - 1;
        inflight[msi-1] := inflight[msi-1] + 1;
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

-- a second walk would install a second copy once the cache has more ways
invariant "no walk for a key with a valid copy"
  forall k: Key do
    WalkOf(k) -> forall s: Slot do !(tags[s].valid & tags[s].key = k) endforall
  endforall;

invariant "a parked follower has a leader"
  forall k: Key do parked[k] > 0 -> WalkOf(k) endforall;

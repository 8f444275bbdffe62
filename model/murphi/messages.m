-- lookups, walks, installs, kills and completions at message level

const
  SLOTS: 2;
  WRITES: 2;
  COMMAND_DEPTH: 2;
  IRQ_DEPTH: 2;

type
  Key: scalarset(2);
  Walk: scalarset(2);
  Slot: 0..SLOTS-1;
  Version: 0..WRITES;

  -- guest page, second-stage page, host entry of the key, domain slot
  Data: record
    guest: Version;
    stage2: Version;
    host: Version;
    config: Version;
  end;

  Entry: record
    valid: boolean;
    key: Key;
    data: Data;
  end;

  Line: record
    valid: boolean;
    stage2: Version;
    config: Version;
  end;

  WalkState: enum {
    W_FREE,
    W_SLOT,
    W_LOOKUP,
    W_DESCRIPTOR_AR,
    W_DESCRIPTOR_R,
    W_FILL,
    W_GUEST_AR,
    W_GUEST_R,
    W_HOST_AR,
    W_HOST_R,
    W_INSTALL
  };

  WalkEntry: record
    state: WalkState;
    key: Key;
    stale: boolean;
    pageKeys: boolean;
    hostKey: boolean;
    data: Data;
  end;

  Beat: record
    busy: boolean;
    value: Version;
    config: Version;
  end;

  CommandKind: enum { C_GUEST, C_STAGE2, C_HOST, C_SLOT, C_WAIT };

  Command: record
    kind: CommandKind;
    key: Key;
    version: Version;
  end;

  Phase: enum { E_IDLE, E_DROP, E_BROADCAST, E_KILL, E_DRAIN };

  Follower: enum { F_NONE, F_PARKED, F_REPLAY, F_FAULT };

  Irq: record
    key: Key;
    data: Data;
  end;

var
  shadow: array [Slot] of Entry;
  line: Line;
  walks: array [Walk] of WalkEntry;
  beats: array [Walk] of Beat;
  follower: array [Key] of Follower;
  owed: array [Key] of 0..4;

  irqs: array [0..IRQ_DEPTH-1] of Irq;
  irqCount: 0..IRQ_DEPTH;

  commands: array [0..COMMAND_DEPTH-1] of Command;
  commandCount: 0..COMMAND_DEPTH;
  phase: Phase;
  killSlot: Slot;
  drain: 0..IRQ_DEPTH;

  -- table contents in memory
  memoryGuest: Version;
  memoryStage2: Version;
  memoryHost: array [Key] of Version;
  pendingConfig: Version;
  slotRegister: Version;
  writes: 0..WRITES;

  -- versions covered by broadcasts so far, and by the last completion
  coveredGuest: Version;
  coveredStage2: Version;
  coveredHost: array [Key] of Version;
  doneGuest: Version;
  doneStage2: Version;
  doneHost: array [Key] of Version;
  doneConfig: Version;

function Current(d: Data; k: Key): boolean;
begin
  return d.guest >= doneGuest & d.stage2 >= doneStage2 &
         d.host >= doneHost[k] & d.config >= doneConfig;
end;

function Oldest(a: Version; b: Version): Version;
begin
  if a < b then return a; endif;
  return b;
end;

function Hold(): boolean;
begin
  return phase = E_BROADCAST &
         (commands[0].kind = C_STAGE2 | commands[0].kind = C_SLOT);
end;

function HitSlot(k: Key): boolean;
begin
  for s: Slot do
    if shadow[s].valid & shadow[s].key = k then return true; endif;
  endfor;
  return false;
end;

function WalkOf(k: Key): boolean;
begin
  for w: Walk do
    if walks[w].state != W_FREE & walks[w].key = k then return true; endif;
  endfor;
  return false;
end;

function FreeWalk(): boolean;
begin
  for w: Walk do
    if walks[w].state = W_FREE then return true; endif;
  endfor;
  return false;
end;

-- msis of a key that have not had their interrupt or fault record
function Owing(k: Key): 0..4;
var n: 0..4;
begin
  n := 0;
  if WalkOf(k) then n := n + 1; endif;
  if follower[k] != F_NONE then n := n + 1; endif;
  for i: 0..IRQ_DEPTH-1 do
    if i < irqCount then
      if irqs[i].key = k then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure PushIrq(k: Key; d: Data);
begin
  assert irqCount < IRQ_DEPTH "interrupt output overflow";
  irqs[irqCount].key := k;
  irqs[irqCount].data := d;
  irqCount := irqCount + 1;
end;

procedure Outcome(k: Key);
begin
  assert owed[k] > 0 "outcome for an msi that has had one";
  owed[k] := owed[k] - 1;
end;

procedure Enqueue(kind: CommandKind; k: Key; v: Version);
begin
  commands[commandCount].kind := kind;
  if kind = C_HOST then commands[commandCount].key := k; endif;
  if kind != C_WAIT then commands[commandCount].version := v; endif;
  commandCount := commandCount + 1;
end;

procedure Allocate(k: Key);
var done: boolean;
begin
  done := false;
  for w: Walk do
    if !done & walks[w].state = W_FREE then
      walks[w].state := W_SLOT;
      walks[w].key := k;
      walks[w].stale := false;
      walks[w].pageKeys := false;
      walks[w].hostKey := false;
      done := true;
    endif;
  endfor;
  assert done "no walk entry";
end;

-- the slot lookup recomputes the page, so a restart goes back to it
procedure Restart(w: Walk);
begin
  walks[w].state := W_SLOT;
  undefine walks[w].data.config;
  walks[w].stale := false;
  walks[w].pageKeys := false;
  walks[w].hostKey := false;
  undefine walks[w].data.guest;
  undefine walks[w].data.stage2;
  undefine walks[w].data.host;
end;

-- free the entry and wake the parked follower, with the leader's fault if any
procedure Release(w: Walk; fault: boolean);
var k: Key;
begin
  k := walks[w].key;
  if follower[k] = F_PARKED then
    if fault then follower[k] := F_FAULT; else follower[k] := F_REPLAY; endif;
  endif;
  walks[w].state := W_FREE;
  walks[w].stale := false;
  walks[w].pageKeys := false;
  walks[w].hostKey := false;
  undefine walks[w].key;
  undefine walks[w].data;
end;

procedure DropBeat(w: Walk);
begin
  beats[w].busy := false;
  undefine beats[w].value;
  undefine beats[w].config;
end;

-- one lookup: hit, follow a walk of the key, or lead a new one
procedure Lookup(k: Key);
begin
  if HitSlot(k) then
    for s: Slot do
      if shadow[s].valid & shadow[s].key = k then PushIrq(k, shadow[s].data); endif;
    endfor;
  elsif WalkOf(k) then
    follower[k] := F_PARKED;
  else
    Allocate(k);
  endif;
end;

function LookupPossible(k: Key): boolean;
begin
  if HitSlot(k) then return irqCount < IRQ_DEPTH; endif;
  if WalkOf(k) then return follower[k] != F_PARKED; endif;
  return FreeWalk();
end;

startstate
begin
  for s: Slot do
    shadow[s].valid := false;
    undefine shadow[s].key;
    undefine shadow[s].data;
  endfor;
  line.valid := false;
  undefine line.stage2;
  undefine line.config;
  for w: Walk do
    walks[w].state := W_FREE;
    undefine walks[w].key;
    walks[w].stale := false;
    walks[w].pageKeys := false;
    walks[w].hostKey := false;
    undefine walks[w].data;
    beats[w].busy := false;
    undefine beats[w].value;
    undefine beats[w].config;
  endfor;
  for k: Key do
    follower[k] := F_NONE;
    owed[k] := 0;
    memoryHost[k] := 0;
    coveredHost[k] := 0;
    doneHost[k] := 0;
  endfor;
  undefine irqs;
  irqCount := 0;
  undefine commands;
  commandCount := 0;
  phase := E_IDLE;
  undefine killSlot;
  undefine drain;
  memoryGuest := 0;
  memoryStage2 := 0;
  pendingConfig := 0;
  slotRegister := 0;
  writes := 0;
  coveredGuest := 0;
  coveredStage2 := 0;
  doneGuest := 0;
  doneStage2 := 0;
  doneConfig := 0;
end;

-- software writes a table, then sends its invalidation

rule "write guest page"
  writes < WRITES & commandCount < COMMAND_DEPTH
==>
var k: Key;
begin
  memoryGuest := memoryGuest + 1;
  writes := writes + 1;
  undefine k;
  Enqueue(C_GUEST, k, memoryGuest);
end;

rule "write second-stage page"
  writes < WRITES & commandCount < COMMAND_DEPTH
==>
var k: Key;
begin
  memoryStage2 := memoryStage2 + 1;
  writes := writes + 1;
  undefine k;
  Enqueue(C_STAGE2, k, memoryStage2);
end;

ruleset k: Key do
  rule "write host entry"
    writes < WRITES & commandCount < COMMAND_DEPTH
  ==>
  begin
    memoryHost[k] := memoryHost[k] + 1;
    writes := writes + 1;
    Enqueue(C_HOST, k, memoryHost[k]);
  end;
end;

-- new guest and second-stage table bases for the domain's slot
rule "configure domain slot"
  writes < WRITES & commandCount < COMMAND_DEPTH
==>
var k: Key;
begin
  pendingConfig := pendingConfig + 1;
  writes := writes + 1;
  undefine k;
  Enqueue(C_SLOT, k, pendingConfig);
end;

rule "send wait"
  commandCount < COMMAND_DEPTH &
  (commandCount = 0 | commands[commandCount-1].kind != C_WAIT)
==>
var k: Key;
begin
  undefine k;
  Enqueue(C_WAIT, k, 0);
end;

-- invalidation engine

rule "decode command"
  phase = E_IDLE & commandCount > 0
==>
begin
  switch commands[0].kind
  case C_STAGE2, C_SLOT:
    phase := E_DROP;
  case C_GUEST, C_HOST:
    phase := E_BROADCAST;
  case C_WAIT:
    phase := E_DRAIN;
    drain := irqCount;
  endswitch;
end;

-- the walker's cache port is held from here until the broadcast
rule "drop second-stage line"
  phase = E_DROP
==>
begin
  line.valid := false;
  undefine line.stage2;
  undefine line.config;
  phase := E_BROADCAST;
end;

-- page and host keys match only once written; the domain is always known
rule "broadcast"
  phase = E_BROADCAST
==>
var c: Command;
begin
  c := commands[0];
  for w: Walk do
    if walks[w].state != W_FREE then
      switch c.kind
      case C_GUEST, C_STAGE2:
        if walks[w].pageKeys then walks[w].stale := true; endif;
      case C_HOST:
        if walks[w].hostKey & walks[w].key = c.key then walks[w].stale := true; endif;
      case C_SLOT:
        walks[w].stale := true;
      endswitch;
    endif;
  endfor;
  switch c.kind
  case C_GUEST:
    coveredGuest := c.version;
  case C_STAGE2:
    coveredStage2 := c.version;
  case C_HOST:
    coveredHost[c.key] := c.version;
  case C_SLOT:
    slotRegister := c.version;
  endswitch;
  phase := E_KILL;
  killSlot := 0;
end;

rule "kill"
  phase = E_KILL
==>
var c: Command;
begin
  c := commands[0];
  if shadow[killSlot].valid &
     (c.kind != C_HOST | shadow[killSlot].key = c.key) then
    shadow[killSlot].valid := false;
    undefine shadow[killSlot].key;
    undefine shadow[killSlot].data;
  endif;
  if killSlot = SLOTS-1 then
    for i: 0..COMMAND_DEPTH-2 do commands[i] := commands[i+1]; endfor;
    undefine commands[COMMAND_DEPTH-1];
    commandCount := commandCount - 1;
    phase := E_IDLE;
    undefine killSlot;
  else
    killSlot := killSlot + 1;
  endif;
end;

rule "send completion"
  phase = E_DRAIN & drain = 0
==>
begin
  doneGuest := coveredGuest;
  doneStage2 := coveredStage2;
  for k: Key do doneHost[k] := coveredHost[k]; endfor;
  doneConfig := slotRegister;
  for i: 0..COMMAND_DEPTH-2 do commands[i] := commands[i+1]; endfor;
  undefine commands[COMMAND_DEPTH-1];
  commandCount := commandCount - 1;
  phase := E_IDLE;
  undefine drain;
end;

-- interrupt output

rule "interrupt leaves"
  irqCount > 0
==>
begin
  Outcome(irqs[0].key);
  for i: 0..IRQ_DEPTH-2 do irqs[i] := irqs[i+1]; endfor;
  undefine irqs[IRQ_DEPTH-1];
  irqCount := irqCount - 1;
  if phase = E_DRAIN & drain > 0 then drain := drain - 1; endif;
end;

-- msi intake and replay

ruleset k: Key do
  rule "msi arrives"
    follower[k] = F_NONE & LookupPossible(k)
  ==>
  begin
    owed[k] := owed[k] + 1;
    Lookup(k);
  end;

  rule "follower replays"
    follower[k] = F_REPLAY & LookupPossible(k)
  ==>
  begin
    follower[k] := F_NONE;
    Lookup(k);
  end;

  -- the follower takes the leader's fault reason without a walk
  rule "follower fault record"
    follower[k] = F_FAULT
  ==>
  begin
    follower[k] := F_NONE;
    Outcome(k);
  end;
end;

-- walks

ruleset w: Walk do
  -- finds the domain's slot and computes the guest page
  rule "slot lookup"
    walks[w].state = W_SLOT
  ==>
  begin
    walks[w].stale := false;
    walks[w].data.config := slotRegister;
    walks[w].state := W_LOOKUP;
  end;

  rule "domain in no valid slot"
    walks[w].state = W_SLOT
  ==>
  begin
    Outcome(walks[w].key);
    Release(w, true);
  end;

  rule "second-stage lookup"
    walks[w].state = W_LOOKUP & !Hold()
  ==>
  begin
    if walks[w].stale then
      Restart(w);
    elsif line.valid then
      walks[w].pageKeys := true;
      walks[w].data.stage2 := line.stage2;
      walks[w].data.config := Oldest(walks[w].data.config, line.config);
      walks[w].state := W_GUEST_AR;
    else
      walks[w].pageKeys := true;
      walks[w].state := W_DESCRIPTOR_AR;
    endif;
  end;

  rule "descriptor read"
    walks[w].state = W_DESCRIPTOR_AR
  ==>
  begin
    if walks[w].stale then
      Restart(w);
    else
      assert !beats[w].busy "second read outstanding";
      beats[w].busy := true;
      beats[w].value := memoryStage2;
      beats[w].config := slotRegister;
      walks[w].state := W_DESCRIPTOR_R;
    endif;
  end;

  rule "second-stage fill"
    walks[w].state = W_FILL & !Hold()
  ==>
  begin
    if walks[w].stale then
      Restart(w);
    else
      line.valid := true;
      line.stage2 := walks[w].data.stage2;
      line.config := walks[w].data.config;
      walks[w].state := W_GUEST_AR;
    endif;
  end;

  rule "guest read"
    walks[w].state = W_GUEST_AR
  ==>
  begin
    if walks[w].stale then
      Restart(w);
    else
      assert !beats[w].busy "second read outstanding";
      beats[w].busy := true;
      beats[w].value := memoryGuest;
      walks[w].state := W_GUEST_R;
    endif;
  end;

  rule "host read"
    walks[w].state = W_HOST_AR
  ==>
  begin
    if walks[w].stale then
      Restart(w);
    else
      assert !beats[w].busy "second read outstanding";
      beats[w].busy := true;
      beats[w].value := memoryHost[walks[w].key];
      walks[w].state := W_HOST_R;
    endif;
  end;

  rule "read data"
    beats[w].busy
  ==>
  var beat: Beat;
  begin
    beat := beats[w];
    DropBeat(w);
    if walks[w].stale then
      switch walks[w].state
      case W_DESCRIPTOR_R, W_GUEST_R, W_HOST_R:
        Restart(w);
      else
        error "read data in a state without a read";
      endswitch;
    else
      switch walks[w].state
      case W_DESCRIPTOR_R:
        walks[w].data.stage2 := beat.value;
        walks[w].data.config := Oldest(walks[w].data.config, beat.config);
        walks[w].state := W_FILL;
      case W_GUEST_R:
        walks[w].data.guest := beat.value;
        walks[w].hostKey := true;
        walks[w].state := W_HOST_AR;
      case W_HOST_R:
        walks[w].data.host := beat.value;
        walks[w].state := W_INSTALL;
      else
        error "read data in a state without a read";
      endswitch;
    endif;
  end;

  -- descriptor, guest or host entry not present, or an error response
  rule "read data faults"
    beats[w].busy & !walks[w].stale
  ==>
  begin
    DropBeat(w);
    Outcome(walks[w].key);
    Release(w, true);
  end;

  ruleset s: Slot do
    rule "install"
      walks[w].state = W_INSTALL & irqCount < IRQ_DEPTH
    ==>
    begin
      if walks[w].stale then
        Restart(w);
      else
        shadow[s].valid := true;
        shadow[s].key := walks[w].key;
        shadow[s].data := walks[w].data;
        PushIrq(walks[w].key, walks[w].data);
        Release(w, false);
      endif;
    end;
  end;
end;

-- ownership

invariant "one valid copy of a key"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & shadow[s1].valid & shadow[s2].valid) -> shadow[s1].key != shadow[s2].key
  endforall endforall;

invariant "one walk entry per key"
  forall w1: Walk do forall w2: Walk do
    (w1 != w2 & walks[w1].state != W_FREE & walks[w2].state != W_FREE) ->
      walks[w1].key != walks[w2].key
  endforall endforall;

invariant "a parked follower has a leader"
  forall k: Key do follower[k] = F_PARKED -> WalkOf(k) endforall;

invariant "read outstanding only in a read state"
  forall w: Walk do
    beats[w].busy ->
      (walks[w].state = W_DESCRIPTOR_R | walks[w].state = W_GUEST_R |
       walks[w].state = W_HOST_R)
  endforall;

-- every msi has exactly one outcome
invariant "each msi owes one outcome"
  forall k: Key do owed[k] = Owing(k) endforall;

-- data

invariant "shadow entries are current"
  forall s: Slot do
    shadow[s].valid -> Current(shadow[s].data, shadow[s].key)
  endforall;

invariant "second-stage line is current"
  line.valid -> (line.stage2 >= doneStage2 & line.config >= doneConfig);

-- order: nothing queued for output predates the last completion
invariant "interrupts are current"
  forall i: 0..IRQ_DEPTH-1 do
    i < irqCount -> Current(irqs[i].data, irqs[i].key)
  endforall;

-- collisions that the rules above must survive
cover "second-stage broadcast before a walk's cache read"
  phase = E_KILL & commands[0].kind = C_STAGE2 &
  exists w: Walk do walks[w].state = W_LOOKUP & !walks[w].stale endexists;

cover "host-entry broadcast while the guest entry is read"
  phase = E_KILL & commands[0].kind = C_HOST &
  exists w: Walk do walks[w].state = W_GUEST_R & !walks[w].stale endexists;

cover "slot configured while a walk is past its slot lookup"
  phase = E_KILL & commands[0].kind = C_SLOT &
  exists w: Walk do walks[w].state = W_GUEST_R & walks[w].stale endexists;

cover "follower gets its leader's fault"
  exists k: Key do follower[k] = F_FAULT endexists;

-- every engine phase has a rule that is always enabled, so commands drain as long as this holds
invariant "a wait counts only queued interrupts"
  phase = E_DRAIN -> drain <= irqCount;

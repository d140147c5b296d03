-- Kapuas-ISQ copy pipeline

const
  ENTRIES: 2;
  SLOTS: 3;
  HISTORY: 8;
  SOUTH_HISTORY: 3;
  -- Rename may reuse a tag this many cycles after it was on a bus. The
  -- interface allows 16; a shorter gap only gives rename more freedom.
  REUSE_GAP: 2;
  MAX_FAULTS: 1;
  LOAD_TAG: 3;
  -- The specification leaves these open; the values here are the proposed
  -- rules, and the opposite values reproduce the counterexamples.
  ROLLBACK_CLEARS_INPUT: true;
  -- cycles after a FLUSH before rename may give out the tags it freed
  FLUSH_TAG_HOLD: 6;
  STORED_INVERTS_TWICE: false;
  -- Run options
  CHECK_PROGRESS: false;
  FLUSHES: true;

type
  EntryId: 0..ENTRIES-1;
  Tag: 0..3;
  PoolTag: 0..2;
  SlotId: 0..SLOTS-1;
  Age: 0..5;
  Gap: 1..REUSE_GAP;
  Fault: enum { NO_FAULT, TAG_ONCE, TAG_STORED, GRANT_DROP };
  Dispatch: enum { IDLE, MICRO_OP, IN_TRANSIT, FLUSH, RESTART };
  Injection: enum { NO_INJECTION, PRIMARY_ONCE, PRIMARY_STORED, PRIMARY_DROP,
                    CHECKER_ONCE, CHECKER_STORED, CHECKER_DROP };
  SlotState: enum { UNSENT, LIVE, DONE };

  -- slot and stale are bookkeeping of the model, not hardware
  Beat: record
    valid: boolean;
    has_src: boolean;
    src: Tag;
    flag: boolean;
    dest: Tag;
    slot: SlotId;
    stale: boolean;
  end;

  Inputs: record
    beat: Beat;
    flush: boolean;
    kill: boolean;
    rollback: boolean;
    load: boolean;
  end;

  Entry: record
    valid: boolean;
    age: Age;
    failed: boolean;
    rank: EntryId;
    dest: Tag;
    has_src: boolean;
    src: Tag;
    ready: boolean;
    pending: Age;
    south: boolean;
    slot: SlotId;
    stale: boolean;
    true_dest: Tag;
  end;

  PastGrant: record
    valid: boolean;
    tag: Tag;
  end;

  GrantRegister: record
    valid: boolean;
    entry: EntryId;
    failed: boolean;
    flip: boolean;
    stored: boolean;
    slot: SlotId;
    stale: boolean;
    true_dest: Tag;
    early: boolean;
  end;

  IssueRegister: record
    valid: boolean;
    dest: Tag;
    slot: SlotId;
    stale: boolean;
    bad: boolean;
    early: boolean;
  end;

  CopyState: record
    entry: array [EntryId] of Entry;
    input: Beat;
    history: array [1..HISTORY] of PastGrant;
    south: array [1..SOUTH_HISTORY] of boolean;
    grant: GrantRegister;
    tags: IssueRegister;
    issue: IssueRegister;
  end;

  CheckRecord: record
    valid: boolean;
    entry: EntryId;
    failed: boolean;
    dest: Tag;
    grant_differs: boolean;
    checker_valid: boolean;
    checker_failed: boolean;
  end;

var
  primary: CopyState;
  checker: CopyState;
  delay: array [1..2] of Inputs;

  stage1: CheckRecord;
  stage2: CheckRecord;
  stage3: CheckRecord;
  rob_kill: boolean;
  rob_rollback: boolean;
  broadcast: boolean;
  broadcast_tag: Tag;
  recent_kill: array [1..3] of boolean;
  discard: boolean;
  flush_due: boolean;
  dispatch_ready: boolean;
  held: Dispatch;

  slot_state: array [SlotId] of SlotState;
  slot_tag: array [SlotId] of Tag;
  depends: array [SlotId] of boolean;
  tag_age: array [PoolTag] of Gap;
  tag_fresh: array [PoolTag] of boolean;
  tag_held: array [PoolTag] of boolean;
  hold_count: 0..FLUSH_TAG_HOLD;
  load_age: 0..2;
  restart_due: boolean;
  faults: 0..MAX_FAULTS;
  calm: boolean;
  progressed: boolean;
  shown: array [1..2] of IssueRegister;

-- Functions

function Flip(t: Tag): Tag;
begin
  if t % 2 = 0 then return t + 1; else return t - 1; endif;
end;

function Requests(e: Entry): boolean;
begin
  return e.valid & e.age = 0 & (!e.has_src | e.ready | e.south);
end;

function AllDone(): boolean;
begin
  for s: SlotId do
    if slot_state[s] != DONE then return false; endif;
  endfor;
  return true;
end;

function NextSlot(): SlotId;
begin
  for s: SlotId do
    if slot_state[s] = UNSENT then return s; endif;
  endfor;
  error "no slot left to send";
end;

function TagInUse(t: Tag): boolean;
begin
  for s: SlotId do
    if slot_state[s] != UNSENT & slot_tag[s] = t then return true; endif;
  endfor;
  return false;
end;

-- Rename's ready flag: 0 clear, 1 either, 2 set
function FlagRule(t: Tag; load_now: boolean): 0..2;
begin
  if t = LOAD_TAG then
    if load_now then return 1; endif;
    if load_age = 0 then return 0; endif;
    if load_age = 1 then return 1; endif;
    return 2;
  endif;
  if broadcast & broadcast_tag = t then return 1; endif;
  if tag_fresh[t] then return 0; endif;
  if tag_age[t] = 1 then return 1; endif;
  return 2;
end;

function SlotSource(s: SlotId): Tag;
begin
  if s = 0 then return LOAD_TAG; endif;
  return slot_tag[s - 1];
end;

function SlotHasSource(s: SlotId; dep: boolean): boolean;
begin
  return s = 0 | dep;
end;

function TagFree(tag: PoolTag): boolean;
begin
  return !TagInUse(tag) & !tag_held[tag] & tag_age[tag] = REUSE_GAP
         & !(broadcast & broadcast_tag = tag);
end;

function CanSend(tag: PoolTag; flag: boolean; dep: boolean; load: boolean): boolean;
var s: SlotId; need: 0..2;
begin
  if restart_due | rob_rollback then return false; endif;
  if forall t: SlotId do slot_state[t] != UNSENT endforall then return false; endif;
  s := NextSlot();
  if !TagFree(tag) then return false; endif;
  if s = 0 & dep then return false; endif;

  -- After faults and flushes stop, rename sends at once with the lowest tag
  if calm then
    for t: PoolTag do
      if t < tag & TagFree(t) then return false; endif;
    endfor;
  endif;

  if SlotHasSource(s, dep) then
    need := FlagRule(SlotSource(s), load);
    if calm then return flag = (need != 0); endif;
    return need = 1 | flag = (need = 2);
  endif;
  return !flag;
end;

function SendPossible(): boolean;
begin
  if !dispatch_ready | restart_due | rob_rollback then return false; endif;
  if forall t: SlotId do slot_state[t] != UNSENT endforall then return false; endif;
  return exists t: PoolTag do TagFree(t) endexists;
end;

procedure CanonRecord(var r: CheckRecord);
begin
  if !r.valid then
    undefine r.entry;
    undefine r.failed;
    undefine r.dest;
  endif;
  if isundefined(r.checker_valid) | !r.checker_valid then
    undefine r.checker_failed;
  endif;
end;

procedure ClearBeat(var b: Beat);
begin
  undefine b;
  b.valid := false;
end;

procedure ClearIssue(var r: IssueRegister);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearGrant(var r: GrantRegister);
begin
  undefine r;
  r.valid := false;
end;

procedure ClearEntry(var e: Entry);
begin
  undefine e;
  e.valid := false;
end;

procedure ClearRecord(var r: CheckRecord);
begin
  undefine r;
  r.valid := false;
end;

-- Mark all that the environment sent so far as flushed or rolled back
procedure MarkStale();
begin
  for e: EntryId do
    if primary.entry[e].valid then primary.entry[e].stale := true; endif;
  endfor;
  if primary.input.valid then primary.input.stale := true; endif;
  if primary.grant.valid then primary.grant.stale := true; endif;
  if primary.tags.valid then primary.tags.stale := true; endif;
  if primary.issue.valid then primary.issue.stale := true; endif;
  for i: 1..2 do
    if shown[i].valid then shown[i].stale := true; endif;
  endfor;
end;

-- Restart the program from its oldest micro-op that is not done
procedure Resend(hold: boolean);
var first: boolean;
begin
  first := false;
  for s: SlotId do
    if slot_state[s] != DONE then first := true; endif;
    if first & slot_state[s] != UNSENT then
      slot_state[s] := UNSENT;
      if hold then
        tag_held[slot_tag[s]] := true;
      endif;
      undefine slot_tag[s];
      undefine depends[s];
    endif;
  endfor;
end;

-- One cycle of one copy
procedure StepCopy(var c: CopyState; in: Inputs; fault: Fault; is_primary: boolean);
var
  blocked: boolean;
  granted: boolean;
  g: EntryId;
  wake: Tag;
  flip: boolean;
  stored: boolean;
  drop: boolean;
  writing: boolean;
  keep: boolean;
  w: EntryId;
  found: boolean;
  n: Entry;
  pending: Age;
  survivors: 0..ENTRIES;
  older: 0..ENTRIES;
  old: CopyState;
begin
  old := c;
  blocked := in.kill | in.rollback | in.flush;

  -- Select the oldest requesting entry
  granted := false;
  if !blocked then
    for e: EntryId do
      if Requests(old.entry[e]) & (!granted | old.entry[e].rank < old.entry[g].rank) then
        g := e;
        granted := true;
      endif;
    endfor;
  endif;

  if granted then
    wake := old.entry[g].dest;
    if is_primary then
      for e: EntryId do
        if e != g & Requests(old.entry[e]) & old.entry[e].stale = old.entry[g].stale then
          assert old.entry[e].slot > old.entry[g].slot "grant not oldest first";
        endif;
      endfor;
    endif;
  endif;

  -- Corrupt this grant when the environment asks for it
  assert fault = NO_FAULT | granted "fault without a grant";
  flip := fault = TAG_ONCE;
  stored := fault = TAG_STORED;
  drop := fault = GRANT_DROP;

  -- Update resident entries
  for e: EntryId do
    if old.entry[e].valid then
      if old.entry[e].has_src then
        if in.kill then
          if old.entry[e].pending != 0 then
            c.entry[e].ready := false;
            c.entry[e].pending := 0;
          endif;
        else
          if old.entry[e].pending != 0 then
            c.entry[e].pending := old.entry[e].pending - 1;
          endif;
          if granted & old.entry[e].src = wake then
            c.entry[e].ready := true;
            c.entry[e].pending := 5;
          endif;
        endif;
        if in.load & old.entry[e].src = LOAD_TAG then
          c.entry[e].south := true;
        endif;
      endif;

      if granted & e = g then
        c.entry[e].age := 5;
        if stored then
          c.entry[e].dest := Flip(old.entry[e].dest);
        endif;
      elsif old.entry[e].age != 0 then
        if in.kill then
          if old.entry[e].age = 1 then
            c.entry[e].failed := true;
          endif;
          c.entry[e].age := 0;
        elsif old.entry[e].age = 1 then
          if is_primary & !old.entry[e].stale then
            assert slot_state[old.entry[e].slot] = DONE "entry freed without a surviving issue";
          endif;
          ClearEntry(c.entry[e]);
        else
          c.entry[e].age := old.entry[e].age - 1;
        endif;
      endif;
    endif;
  endfor;

  -- Write the beat of the input register
  writing := old.input.valid;
  if writing then
    found := false;
    for e: EntryId do
      if !found & !old.entry[e].valid then
        w := e;
        found := true;
      endif;
    endfor;
    assert found "accepted micro-op finds no free entry";

    undefine n;
    n.valid := true;
    n.age := 0;
    n.failed := false;
    n.dest := old.input.dest;
    n.has_src := old.input.has_src;
    if is_primary then
      n.slot := old.input.slot;
      n.stale := old.input.stale;
      n.true_dest := old.input.dest;
    endif;
    if n.has_src then
      n.src := old.input.src;
      n.ready := old.input.flag;
      n.pending := 0;
      n.south := false;

      -- Catch own grants the flag may miss
      if !old.input.flag then
        if granted & n.src = wake then
          n.ready := true;
          n.pending := 5;
        endif;
        -- Two matches keep the larger pending count, so a kill undoes either
        for k: 1..HISTORY do
          if old.history[k].valid & old.history[k].tag = n.src & !(in.kill & k <= 5) then
            if k <= 4 then pending := 5 - k; else pending := 0; endif;
            if !n.ready | pending > n.pending then
              n.pending := pending;
            endif;
            n.ready := true;
          endif;
        endfor;
      endif;

      -- Catch the south bus
      if n.src = LOAD_TAG then
        if in.load then n.south := true; endif;
        for k: 1..SOUTH_HISTORY do
          if old.south[k] then n.south := true; endif;
        endfor;
      endif;
    endif;
    c.entry[w] := n;
  endif;

  -- Keep the age order compact, the new entry youngest
  survivors := 0;
  for e: EntryId do
    if c.entry[e].valid & !(writing & e = w) then
      older := 0;
      for f: EntryId do
        if c.entry[f].valid & !(writing & f = w) & old.entry[f].rank < old.entry[e].rank then
          older := older + 1;
        endif;
      endfor;
      c.entry[e].rank := older;
      survivors := survivors + 1;
    endif;
  endfor;
  if writing then
    c.entry[w].rank := survivors;
  endif;

  -- Clear on rollback or flush
  keep := writing & in.rollback & !in.flush & !ROLLBACK_CLEARS_INPUT;
  if in.rollback | in.flush then
    for e: EntryId do
      if !(keep & e = w) then
        if is_primary & c.entry[e].valid then
          assert c.entry[e].stale "live micro-op cleared from the queue";
        endif;
        ClearEntry(c.entry[e]);
      endif;
    endfor;
  endif;

  -- Shift the grant and south histories
  for k := HISTORY to 2 by -1 do
    c.history[k] := old.history[k - 1];
  endfor;
  undefine c.history[1];
  c.history[1].valid := granted;
  if granted then c.history[1].tag := wake; endif;
  if in.kill then
    for k := 2 to 6 do
      undefine c.history[k];
      c.history[k].valid := false;
    endfor;
  endif;
  if in.rollback then
    for k: 1..HISTORY do
      undefine c.history[k];
      c.history[k].valid := false;
    endfor;
  endif;
  for k := SOUTH_HISTORY to 2 by -1 do
    c.south[k] := old.south[k - 1];
  endfor;
  c.south[1] := in.load;

  -- Issue pipeline
  if is_primary then
    if old.tags.valid & !in.kill & !in.rollback then
      c.issue := old.tags;
    else
      ClearIssue(c.issue);
    endif;
  endif;

  if old.grant.valid & !in.kill & !in.rollback then
    undefine c.tags;
    c.tags.valid := true;
    c.tags.dest := old.entry[old.grant.entry].dest;
    if old.grant.flip then c.tags.dest := Flip(c.tags.dest); endif;
    -- The stored tag is already inverted, and a second flip would undo it
    if old.grant.stored & STORED_INVERTS_TWICE then c.tags.dest := Flip(c.tags.dest); endif;
    if is_primary then
      c.tags.slot := old.grant.slot;
      c.tags.stale := old.grant.stale;
      c.tags.bad := c.tags.dest != old.grant.true_dest;
      c.tags.early := old.grant.early;
    endif;
  else
    ClearIssue(c.tags);
  endif;

  if granted & !drop then
    undefine c.grant;
    c.grant.valid := true;
    c.grant.entry := g;
    c.grant.failed := old.entry[g].failed;
    c.grant.flip := flip;
    c.grant.stored := stored;
    if is_primary then
      c.grant.slot := old.entry[g].slot;
      c.grant.stale := old.entry[g].stale;
      c.grant.true_dest := old.entry[g].true_dest;
      c.grant.early := old.entry[g].has_src & old.entry[g].src = LOAD_TAG & load_age = 0;
    endif;
  else
    ClearGrant(c.grant);
  endif;

  c.input := in.beat;
end;

procedure InitCopy(var c: CopyState);
begin
  for e: EntryId do ClearEntry(c.entry[e]); endfor;
  ClearBeat(c.input);
  for k: 1..HISTORY do
    undefine c.history[k];
    c.history[k].valid := false;
  endfor;
  for k: 1..SOUTH_HISTORY do c.south[k] := false; endfor;
  ClearGrant(c.grant);
  ClearIssue(c.tags);
  ClearIssue(c.issue);
end;

procedure ClearInputs(var in: Inputs);
begin
  ClearBeat(in.beat);
  in.flush := false;
  in.kill := false;
  in.rollback := false;
  in.load := false;
end;

startstate "reset"
begin
  InitCopy(primary);
  InitCopy(checker);
  ClearInputs(delay[1]);
  ClearInputs(delay[2]);
  ClearRecord(stage1);
  ClearRecord(stage2);
  ClearRecord(stage3);
  stage3.checker_valid := false;
  stage3.grant_differs := false;
  rob_kill := false;
  rob_rollback := false;
  broadcast := false;
  undefine broadcast_tag;
  for k: 1..3 do recent_kill[k] := false; endfor;
  discard := false;
  flush_due := false;
  dispatch_ready := true;
  held := IDLE;
  for s: SlotId do
    slot_state[s] := UNSENT;
    undefine slot_tag[s];
    undefine depends[s];
  endfor;
  for t: PoolTag do
    tag_age[t] := REUSE_GAP;
    tag_fresh[t] := false;
    tag_held[t] := false;
  endfor;
  hold_count := FLUSH_TAG_HOLD;
  load_age := 0;
  restart_due := false;
  faults := 0;
  calm := false;
  progressed := false;
  ClearIssue(shown[1]);
  ClearIssue(shown[2]);
end;

function PrimaryFault(inj: Injection): Fault;
begin
  switch inj
    case PRIMARY_ONCE: return TAG_ONCE;
    case PRIMARY_STORED: return TAG_STORED;
    case PRIMARY_DROP: return GRANT_DROP;
  endswitch;
  return NO_FAULT;
end;

function CheckerFault(inj: Injection): Fault;
begin
  switch inj
    case CHECKER_ONCE: return TAG_ONCE;
    case CHECKER_STORED: return TAG_STORED;
    case CHECKER_DROP: return GRANT_DROP;
  endswitch;
  return NO_FAULT;
end;

function Grants(c: CopyState; in: Inputs): boolean;
begin
  if in.kill | in.rollback | in.flush then return false; endif;
  return exists e: EntryId do Requests(c.entry[e]) endexists;
end;

-- One clock cycle with the environment's choices for it
procedure Cycle(d: Dispatch; tag: PoolTag; flag: boolean; dep: boolean;
                load: boolean; inj: Injection);
var
  transfer: boolean;
  discard_now: boolean;
  kill_now: boolean;
  was_broadcast: boolean;
  was_broadcast_tag: Tag;
  pin: Inputs;
  cin: Inputs;
  beat: Beat;
  s: SlotId;
  next1: CheckRecord;
  next2: CheckRecord;
  next3: CheckRecord;
  skip: boolean;
  fail: boolean;
  tag_differs: boolean;
  rollback_next: boolean;
  kill_next: boolean;
  broadcast_next: boolean;
  broadcast_tag_next: Tag;
  free: 0..ENTRIES;
begin
  transfer := dispatch_ready & d != IDLE;
  progressed := false;
  discard_now := rob_rollback | discard;
  kill_now := rob_kill | rob_rollback;
  was_broadcast := broadcast;
  if broadcast then was_broadcast_tag := broadcast_tag; endif;

  -- Check what the ROB sees
  if !kill_now then
    if shown[2].valid then
      assert broadcast & broadcast_tag = shown[2].dest "surviving issue not broadcast";
      assert !shown[2].bad "divergent issue reached the ROB unkilled";
      if !shown[2].stale then
        s := shown[2].slot;
        assert slot_state[s] = LIVE "micro-op issued twice unkilled";
        if s = 0 then
          assert !shown[2].early "consumer issued before its load result";
        elsif depends[s] then
          assert slot_state[s - 1] = DONE "consumer issued before its producer";
        endif;
        slot_state[s] := DONE;
        progressed := true;
      endif;
    else
      assert !broadcast "broadcast without a surviving issue";
    endif;
  endif;
  if kill_now then
    ClearIssue(shown[2]);
    ClearIssue(shown[1]);
  else
    shown[2] := shown[1];
    shown[1] := primary.issue;
  endif;

  -- Rename reacts to a rollback or a flush
  if rob_rollback then
    MarkStale();
    Resend(false);
    restart_due := true;
  endif;
  if transfer & d = FLUSH then
    MarkStale();
    Resend(FLUSH_TAG_HOLD > 1);
    if FLUSH_TAG_HOLD > 1 then hold_count := 1; endif;
  endif;

  -- Build the beat
  undefine beat;
  beat.valid := false;
  if transfer & d = MICRO_OP then
    s := NextSlot();
    beat.valid := true;
    beat.has_src := SlotHasSource(s, dep);
    if beat.has_src then
      beat.src := SlotSource(s);
      beat.flag := flag;
    endif;
    beat.dest := tag;
    beat.slot := s;
    beat.stale := false;
    slot_state[s] := LIVE;
    slot_tag[s] := tag;
    tag_fresh[tag] := true;
    depends[s] := dep;
  elsif transfer & d = IN_TRANSIT then
    beat.valid := true;
    beat.has_src := false;
    beat.dest := 0;
    beat.slot := 0;
    beat.stale := true;
  endif;

  -- Inputs of both copies in this cycle
  undefine pin;
  if beat.valid & !discard_now then
    pin.beat := beat;
  else
    ClearBeat(pin.beat);
  endif;
  pin.flush := flush_due;
  pin.kill := rob_kill;
  pin.rollback := rob_rollback;
  pin.load := load;
  cin := delay[2];
  delay[2] := delay[1];
  delay[1] := pin;
  if delay[1].beat.valid then
    undefine delay[1].beat.slot;
    undefine delay[1].beat.stale;
  endif;

  -- Shared pipeline: record, compare, decide
  undefine next1;
  next1.valid := primary.grant.valid;
  if primary.grant.valid then
    next1.entry := primary.grant.entry;
    next1.failed := primary.grant.failed;
  endif;

  next2 := stage1;
  if stage1.valid & primary.tags.valid then
    next2.dest := primary.tags.dest;
  endif;

  next3 := stage2;
  next3.checker_valid := checker.grant.valid;
  if checker.grant.valid then
    next3.checker_failed := checker.grant.failed;
  endif;
  next3.grant_differs := stage2.valid != checker.grant.valid
    | (stage2.valid & checker.grant.valid & stage2.entry != checker.grant.entry);

  skip := rob_kill | rob_rollback | recent_kill[1] | recent_kill[2] | recent_kill[3];
  fail := false;
  rollback_next := false;
  kill_next := false;
  broadcast_next := false;
  if !skip then
    tag_differs := false;
    if stage3.valid & stage3.checker_valid & !stage3.grant_differs then
      assert !isundefined(stage3.dest) & checker.tags.valid "tag record missing";
      tag_differs := stage3.dest != checker.tags.dest;
    endif;
    fail := stage3.grant_differs | tag_differs;
    if fail then
      assert faults > 0 "check failed without a fault";
      if (stage3.valid & stage3.failed) | (stage3.checker_valid & stage3.checker_failed) then
        rollback_next := true;
      else
        kill_next := true;
      endif;
    elsif stage3.valid then
      broadcast_next := true;
      broadcast_tag_next := stage3.dest;
    endif;
  endif;

  -- Advance both copies
  StepCopy(primary, pin, PrimaryFault(inj), true);
  StepCopy(checker, cin, CheckerFault(inj), false);

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
  undefine stage1.grant_differs;
  undefine stage1.checker_valid;
  undefine stage2.grant_differs;
  undefine stage2.checker_valid;
  CanonRecord(stage1);
  CanonRecord(stage2);
  CanonRecord(stage3);

  recent_kill[3] := recent_kill[2];
  recent_kill[2] := recent_kill[1];
  recent_kill[1] := kill_now;
  rob_kill := kill_next;
  rob_rollback := rollback_next;
  broadcast := broadcast_next;
  if broadcast_next then
    broadcast_tag := broadcast_tag_next;
  else
    undefine broadcast_tag;
  endif;

  -- Discard state and the next dispatch_ready
  discard := discard_now & !(transfer & d = RESTART & !rob_rollback);
  flush_due := transfer & d = FLUSH;
  free := 0;
  for e: EntryId do
    if !primary.entry[e].valid then free := free + 1; endif;
  endfor;
  if !dispatch_ready & (d = FLUSH | d = RESTART) then
    held := d;
    dispatch_ready := true;
  else
    held := IDLE;
    dispatch_ready := free >= 2 | (free = 1 & !primary.input.valid);
  endif;

  -- Rename's view of the buses
  for t: PoolTag do
    if was_broadcast & was_broadcast_tag = t then
      tag_age[t] := 1;
      tag_fresh[t] := false;
    elsif tag_age[t] < REUSE_GAP then
      tag_age[t] := tag_age[t] + 1;
    endif;
  endfor;
  if load then
    load_age := 1;
  elsif load_age = 1 then
    load_age := 2;
  endif;
  if FLUSH_TAG_HOLD > 1 & !(transfer & d = FLUSH) then
    if hold_count < FLUSH_TAG_HOLD then hold_count := hold_count + 1; endif;
    if hold_count = FLUSH_TAG_HOLD then
      for t: PoolTag do tag_held[t] := false; endfor;
    endif;
  endif;
  if transfer & d = RESTART & !rob_rollback then
    restart_due := false;
  endif;
  if inj != NO_INJECTION then faults := faults + 1; endif;
end;

function PrimaryInputs(): Inputs;
var in: Inputs;
begin
  ClearInputs(in);
  in.flush := flush_due;
  in.kill := rob_kill;
  in.rollback := rob_rollback;
  return in;
end;

function FaultAllowed(inj: Injection): boolean;
begin
  if calm | faults = MAX_FAULTS then return false; endif;
  if PrimaryFault(inj) != NO_FAULT then return Grants(primary, PrimaryInputs()); endif;
  return Grants(checker, delay[2]);
end;

function Allowed(d: Dispatch; load: boolean): boolean;
begin
  if held != IDLE then return d = held; endif;
  if !dispatch_ready & d != IDLE & d != FLUSH & d != RESTART then return false; endif;

  -- After faults and flushes stop, the environment never waits
  if calm then
    if load_age = 0 & !load then return false; endif;
    if restart_due & !rob_rollback then return d = RESTART; endif;
    if SendPossible() then return d = MICRO_OP; endif;
    return d = IDLE;
  endif;

  switch d
    case IN_TRANSIT: return restart_due | rob_rollback;
    case FLUSH: return !AllDone();
    case RESTART: return restart_due | rob_rollback;
  endswitch;
  return true;
end;

ruleset load: boolean; inj: Injection do
  rule "idle"
    (!load | load_age = 0) & (inj = NO_INJECTION | FaultAllowed(inj))
    & Allowed(IDLE, load)
  ==>
    Cycle(IDLE, 0, false, false, load, inj);
  end;

  rule "flush"
    FLUSHES & (!load | load_age = 0) & (inj = NO_INJECTION | FaultAllowed(inj))
    & Allowed(FLUSH, load)
  ==>
    Cycle(FLUSH, 0, false, false, load, inj);
  end;

  rule "restart"
    (restart_due | rob_rollback)
    & (!load | load_age = 0) & (inj = NO_INJECTION | FaultAllowed(inj))
    & Allowed(RESTART, load)
  ==>
    Cycle(RESTART, 0, false, false, load, inj);
  end;

  rule "in transit"
    (restart_due | rob_rollback) & dispatch_ready
    & (!load | load_age = 0) & (inj = NO_INJECTION | FaultAllowed(inj))
    & Allowed(IN_TRANSIT, load)
  ==>
    Cycle(IN_TRANSIT, 0, false, false, load, inj);
  end;

  ruleset tag: PoolTag; flag: boolean; dep: boolean do
    rule "micro-op"
      dispatch_ready & held = IDLE & !restart_due & !rob_rollback
      & (!load | load_age = 0) & (inj = NO_INJECTION | FaultAllowed(inj))
      & CanSend(tag, flag, dep, load) & Allowed(MICRO_OP, load)
    ==>
      Cycle(MICRO_OP, tag, flag, dep, load, inj);
    end;
  end;
end;

rule "faults and flushes stop"
  CHECK_PROGRESS & !calm
==>
  calm := true;
end;

-- Properties

liveness "every micro-op completes once faults and flushes stop"
  !calm | AllDone() | progressed;

invariant "flushed or rolled-back micro-op left in the queue"
  forall e: EntryId do
    primary.entry[e].valid -> (!primary.entry[e].stale | flush_due)
  endforall;

invariant "micro-op lost"
  forall s: SlotId do
    slot_state[s] = LIVE ->
      ((primary.input.valid & !primary.input.stale & primary.input.slot = s)
       | exists e: EntryId do
           primary.entry[e].valid & !primary.entry[e].stale & primary.entry[e].slot = s
         endexists)
  endforall;

invariant "wakeup lost"
  forall e: EntryId do
    (primary.entry[e].valid & !primary.entry[e].stale & primary.entry[e].age = 0
     & primary.entry[e].has_src & !primary.entry[e].ready & !primary.entry[e].south)
    ->
    (primary.entry[e].slot = 0 -> load_age = 0)
    & (primary.entry[e].slot != 0 -> slot_state[primary.entry[e].slot - 1] != DONE)
  endforall;

cover "kill" MAX_FAULTS = 0 | rob_kill;
cover "rollback" MAX_FAULTS = 0 | rob_rollback;
cover "check fails with no primary grant"
  MAX_FAULTS = 0 | (!recent_kill[1] & !rob_kill & !rob_rollback & !recent_kill[2] & !recent_kill[3]
                    & !stage3.valid & stage3.checker_valid);
cover "flush with a check open" !FLUSHES | (primary.tags.valid & flush_due);
cover "program completes after a rollback" MAX_FAULTS = 0 | (AllDone() & faults > 0);

-- Version protocol, message level: intake, lookup, miss table, spill queue and walker

const
  NREGION : 2;
  NWAY : 1;
  NMISS : 2;
  NSPILL : 1;
  NHANDLE : 6;
  NPIPE : 2;
  VMAX : 3;
  WAIT_BOUND : 1;

  -- fault switches for the demonstration runs, 0 in the checked model
  FAULT_FREE_RULE : 0;
  FAULT_ADVANCE_CAP : 0;

type
  Region : 0..NREGION-1;
  Way : 0..NWAY-1;
  MissIndex : 0..NMISS-1;
  Handle : 0..NHANDLE-1;
  Version : 0..VMAX;
  Group : 0..2;
  Count : 0..3;

  Kind : enum { LOOKUP, ADVANCE, RETRY };

  PipeEntry : record
    kind : Kind;
    region : Region;
    expect : Version;
    miss : MissIndex;
  end;

  TagEntry : record
    valid : boolean;
    dirty : boolean;
    pending : boolean;
    region : Region;
    version : Version;
  end;

  FillState : enum { NO_WAY, QUEUED, WALKING, FETCHED };

  MissEntry : record
    valid : boolean;
    region : Region;
    way : Way;
    fill : FillState;
    advances : 0..2;
    handle : array [Group] of Handle;
    fetched : Version;
    retry : boolean;
    waited : 0..WAIT_BOUND+1;
  end;

  HandleEntry : record
    used : boolean;
    expect : Version;
  end;

  SpillEntry : record
    region : Region;
    version : Version;
  end;

  WalkKind : enum { IDLE, FILL, SPILL };

var
  ghost : array [Region] of Version;

  pipe : array [0..NPIPE-1] of PipeEntry;
  pipeCount : 0..NPIPE;

  tags : array [Way] of TagEntry;
  misses : array [MissIndex] of MissEntry;
  handles : array [Handle] of HandleEntry;

  spills : array [0..NSPILL-1] of SpillEntry;
  spillCount : 0..NSPILL;

  fillQueue : array [0..NMISS-1] of MissIndex;
  fillCount : 0..NMISS;

  walk : WalkKind;
  walkMiss : MissIndex;

  -- table in DRAM
  stored : array [Region] of Version;
  spilled : array [Region] of Version;
  tampered : boolean;
  integrity : boolean;

  afterTwoAdvances : array [Region] of boolean;

-- queries and updates

function freeMisses() : Count;
var n : Count;
begin
  n := 0;
  for m : MissIndex do
    if !misses[m].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function missOf(r : Region) : 0..NMISS;
begin
  for m : MissIndex do
    if misses[m].valid & misses[m].region = r then return m; endif;
  endfor;
  return NMISS;
end;

function wayOf(r : Region) : 0..NWAY;
begin
  for w : Way do
    if tags[w].valid & tags[w].region = r then return w; endif;
  endfor;
  return NWAY;
end;

function anyFree() : boolean;
begin
  return exists w : Way do !tags[w].pending endexists;
end;

-- any way that is not pending may be the victim, which covers every pseudo-LRU state
function victimAllowed(v : Way) : boolean;
begin
  return !tags[v].pending | !anyFree();
end;

function spillOf(r : Region) : 0..NSPILL;
begin
  for s : 0..NSPILL-1 do
    if s < spillCount & spills[s].region = r then return s; endif;
  endfor;
  return NSPILL;
end;

function advanceInPipe() : boolean;
begin
  for p : 0..NPIPE-1 do
    if p < pipeCount & pipe[p].kind = ADVANCE then return true; endif;
  endfor;
  return false;
end;

function advancesInPipe(r : Region) : Count;
var n : Count;
begin
  n := 0;
  for p : 0..NPIPE-1 do
    if p < pipeCount & pipe[p].kind = ADVANCE & pipe[p].region = r then n := n + 1; endif;
  endfor;
  return n;
end;

function twoAdvancesWaiting() : boolean;
begin
  return exists m : MissIndex do misses[m].valid & misses[m].advances = 2 endexists;
end;

function canIssue() : boolean;
begin
  return !integrity & pipeCount < NPIPE
       & (FAULT_FREE_RULE = 1
          | (freeMisses() > pipeCount & NSPILL - spillCount > pipeCount));
end;

-- version the design holds for r, counting only advances already decided
function heldVersion(r : Region) : Version;
var m : 0..NMISS;
var w : 0..NWAY;
var s : 0..NSPILL;
var base : Version;
begin
  w := wayOf(r);
  if w < NWAY & !tags[w].pending then return tags[w].version; endif;
  s := spillOf(r);
  if s < NSPILL then base := spills[s].version; else base := stored[r]; endif;
  m := missOf(r);
  if m < NMISS then
    if misses[m].fill = FETCHED then base := misses[m].fetched; endif;
    return base + misses[m].advances;
  endif;
  return base;
end;

procedure pushPipe(k : Kind; r : Region; e : Version);
begin
  pipe[pipeCount].kind := k;
  pipe[pipeCount].region := r;
  if k = LOOKUP then pipe[pipeCount].expect := e; else undefine pipe[pipeCount].expect; endif;
  undefine pipe[pipeCount].miss;
  pipeCount := pipeCount + 1;
end;

procedure popPipe();
begin
  for p : 0..NPIPE-2 do
    pipe[p] := pipe[p+1];
  endfor;
  undefine pipe[NPIPE-1];
  pipeCount := pipeCount - 1;
end;

procedure allocHandle(m : MissIndex; g : Group; e : Version);
var found : boolean;
begin
  found := false;
  for h : Handle do
    if !found & !handles[h].used then
      handles[h].used := true;
      handles[h].expect := e;
      misses[m].handle[g] := h;
      found := true;
    endif;
  endfor;
  assert found "miss decided with no free handle";
end;

procedure freeHandle(h : Handle);
begin
  handles[h].used := false;
  undefine handles[h].expect;
end;

-- victim choice, tag write and spill of a dirty victim in one step
procedure takeWay(m : MissIndex; w : Way);
begin
  if tags[w].pending then
    misses[m].fill := NO_WAY;
    return;
  endif;

  if tags[w].valid & tags[w].dirty then
    assert spillCount < NSPILL "dirty victim with the spill queue full";
    spills[spillCount].region := tags[w].region;
    spills[spillCount].version := tags[w].version;
    spillCount := spillCount + 1;
  endif;

  tags[w].valid := true;
  tags[w].pending := true;
  tags[w].dirty := false;
  tags[w].region := misses[m].region;
  undefine tags[w].version;

  misses[m].way := w;
  misses[m].fill := QUEUED;
  misses[m].waited := 0;
  fillQueue[fillCount] := m;
  fillCount := fillCount + 1;
end;

procedure newMiss(r : Region; advance : boolean; e : Version; w : Way);
var m : 0..NMISS;
begin
  m := NMISS;
  for i : MissIndex do
    if m = NMISS & !misses[i].valid then m := i; endif;
  endfor;
  assert m < NMISS "miss decided with the miss table full";

  misses[m].valid := true;
  misses[m].region := r;
  misses[m].retry := false;
  undefine misses[m].handle;
  if advance then
    misses[m].advances := 1;
  else
    misses[m].advances := 0;
    allocHandle(m, 0, e);
  endif;
  takeWay(m, w);
end;

procedure freeMiss(m : MissIndex);
begin
  undefine misses[m];
  misses[m].valid := false;
end;

procedure dropFill(m : MissIndex);
var j : 0..NMISS;
begin
  j := 0;
  for i : 0..NMISS-1 do
    if i < fillCount & fillQueue[i] != m then
      fillQueue[j] := fillQueue[i];
      j := j + 1;
    endif;
  endfor;
  for i : 0..NMISS-1 do
    if i >= j then undefine fillQueue[i]; endif;
  endfor;
  fillCount := j;
end;

procedure popSpill();
begin
  for s : 0..NSPILL-1 do
    if s + 1 < spillCount then spills[s] := spills[s+1]; endif;
  endfor;
  undefine spills[spillCount-1];
  spillCount := spillCount - 1;
end;

-- intake

ruleset r : Region do
  rule "issue lookup"
    canIssue()
  ==>
  begin
    pushPipe(LOOKUP, r, ghost[r]);
  end;

  rule "issue advance"
    canIssue() & ghost[r] < VMAX & !advanceInPipe()
    & (FAULT_ADVANCE_CAP = 1 | !twoAdvancesWaiting())
  ==>
  begin
    ghost[r] := ghost[r] + 1;
    pushPipe(ADVANCE, r, 0);
  end;
endruleset;

-- lookup decisions, oldest first

ruleset v : Way do
rule "decide lookup"
  pipeCount > 0 & pipe[0].kind = LOOKUP & victimAllowed(v)
==>
var r : Region;
var w : 0..NWAY;
var m : 0..NMISS;
var g : Group;
begin
  r := pipe[0].region;
  w := wayOf(r);
  m := missOf(r);

  if w < NWAY & !tags[w].pending then
    assert m = NMISS "hit on a region with a miss entry";
    assert tags[w].version = pipe[0].expect "hit answered with a stale version";
  elsif m < NMISS then
    g := misses[m].advances;
    if isundefined(misses[m].handle[g]) then
      allocHandle(m, g, pipe[0].expect);
    else
      assert handles[misses[m].handle[g]].used "miss answer on an answered handle";
      assert handles[misses[m].handle[g]].expect = pipe[0].expect "miss joins a handle of another version";
    endif;
  else
    assert w = NWAY "pending way without a miss entry";
    newMiss(r, false, pipe[0].expect, v);
  endif;

  afterTwoAdvances[r] := false;
  popPipe();
end;
endruleset;

ruleset v : Way do
rule "decide advance"
  pipeCount > 0 & pipe[0].kind = ADVANCE & victimAllowed(v)
==>
var r : Region;
var w : 0..NWAY;
var m : 0..NMISS;
begin
  r := pipe[0].region;
  w := wayOf(r);
  m := missOf(r);

  if w < NWAY & !tags[w].pending then
    cover "third advance after two waited" NWAY > 1 | afterTwoAdvances[r];
    tags[w].version := tags[w].version + 1;
    tags[w].dirty := true;
  elsif m < NMISS then
    assert misses[m].advances < 2 "third advance waits on a missing region";
    cover "advance closes a handle" !isundefined(misses[m].handle[misses[m].advances]);
    misses[m].advances := misses[m].advances + 1;
  else
    newMiss(r, true, 0, v);
  endif;

  afterTwoAdvances[r] := false;
  popPipe();
end;
endruleset;

ruleset v : Way do
rule "decide retry"
  pipeCount > 0 & pipe[0].kind = RETRY & victimAllowed(v)
==>
var m : MissIndex;
begin
  m := pipe[0].miss;
  assert misses[m].valid & misses[m].fill = NO_WAY & misses[m].retry "retry of a miss that holds a way";
  misses[m].retry := false;
  takeWay(m, v);
  popPipe();
end;
endruleset;

-- a miss without a way goes through the lookup again once a way frees
ruleset m : MissIndex do
  rule "insert retry"
    misses[m].valid & misses[m].fill = NO_WAY & misses[m].retry
    & !(exists p : 0..NPIPE-1 do p < pipeCount & pipe[p].kind = RETRY & pipe[p].miss = m endexists)
    & pipeCount < NPIPE & !integrity
  ==>
  begin
    pipe[pipeCount].kind := RETRY;
    pipe[pipeCount].region := misses[m].region;
    undefine pipe[pipeCount].expect;
    pipe[pipeCount].miss := m;
    pipeCount := pipeCount + 1;
  end;
endruleset;

-- install and fill answers

ruleset m : MissIndex do
  rule "install"
    misses[m].valid & misses[m].fill = FETCHED & !integrity
  ==>
  var w : Way;
  var v : Version;
  var r : Region;
  begin
    w := misses[m].way;
    r := misses[m].region;
    v := misses[m].fetched;
    assert tags[w].pending & tags[w].region = r "install into a way the miss does not own";
    cover "fill answers three handles" NWAY > 1 | misses[m].advances = 2
      & !isundefined(misses[m].handle[0]) & !isundefined(misses[m].handle[2]);

    for g : Group do
      if g <= misses[m].advances & !isundefined(misses[m].handle[g]) then
        assert handles[misses[m].handle[g]].expect = v + g "fill answer with a stale version";
        freeHandle(misses[m].handle[g]);
      endif;
    endfor;

    tags[w].pending := false;
    tags[w].version := v + misses[m].advances;
    tags[w].dirty := misses[m].advances > 0;
    assert tags[w].version = ghost[r] - advancesInPipe(r) "installed version misses an advance";
    afterTwoAdvances[r] := misses[m].advances = 2;
    freeMiss(m);

    cover "install frees a way for a waiting miss"
      NWAY > 1 | exists i : MissIndex do misses[i].valid & misses[i].fill = NO_WAY endexists;
    for i : MissIndex do
      if misses[i].valid & misses[i].fill = NO_WAY then misses[i].retry := true; endif;
    endfor;
  end;
endruleset;

-- walker

rule "walker start"
  walk = IDLE & !integrity & (fillCount > 0 | spillCount > 0)
==>
var pick : 0..NMISS;
var blocking : boolean;
var chosen : WalkKind;
begin
  pick := NMISS;
  for i : 0..NMISS-1 do
    if pick = NMISS & i < fillCount & spillOf(misses[fillQueue[i]].region) = NSPILL then
      pick := i;
    endif;
  endfor;
  blocking := exists i : 0..NMISS-1 do
    i < fillCount & spillOf(misses[fillQueue[i]].region) < NSPILL endexists;

  if spillCount = NSPILL | blocking | (pick = NMISS & spillCount > 0) then
    chosen := SPILL;
  else
    chosen := FILL;
  endif;

  for i : 0..NMISS-1 do
    if i < fillCount & !(chosen = FILL & i = pick) then
      misses[fillQueue[i]].waited := misses[fillQueue[i]].waited + 1;
      assert misses[fillQueue[i]].waited <= WAIT_BOUND "fill waits too long";
    endif;
  endfor;

  walk := chosen;
  if chosen = FILL then
    walkMiss := fillQueue[pick];
    misses[walkMiss].fill := WALKING;
    dropFill(walkMiss);
  endif;
end;

rule "walker spill done"
  walk = SPILL & !integrity
==>
var r : Region;
begin
  r := spills[0].region;
  if tampered then
    cover "spill sees the tamper" true;
    integrity := true;
  else
    stored[r] := spills[0].version;
    spilled[r] := spills[0].version;
    popSpill();
  endif;
  walk := IDLE;
end;

rule "walker fill done"
  walk = FILL & !integrity
==>
var m : MissIndex;
var r : Region;
begin
  m := walkMiss;
  r := misses[m].region;
  assert spillOf(r) = NSPILL "fill overtook a spill of its region";

  if tampered then
    cover "fill sees the tamper" stored[r] != spilled[r];
    integrity := true;
  else
    assert stored[r] = spilled[r] "fill passed a stale table";
    misses[m].fill := FETCHED;
    misses[m].fetched := stored[r];
  endif;
  walk := IDLE;
  undefine walkMiss;
end;

-- a shared tree node written back to an older state

ruleset r : Region; v : Version do
  rule "tamper"
    !tampered & v < stored[r]
  ==>
  begin
    stored[r] := v;
    tampered := true;
  end;
endruleset;

rule "halted"
  integrity
==>
begin
end;

startstate
begin
  for r : Region do
    ghost[r] := 0;
    stored[r] := 0;
    spilled[r] := 0;
    afterTwoAdvances[r] := false;
  endfor;
  undefine pipe;
  pipeCount := 0;
  for w : Way do
    undefine tags[w];
    tags[w].valid := false;
    tags[w].pending := false;
    tags[w].dirty := false;
  endfor;
  for m : MissIndex do
    undefine misses[m];
    misses[m].valid := false;
  endfor;
  for h : Handle do
    handles[h].used := false;
    undefine handles[h].expect;
  endfor;
  undefine spills;
  spillCount := 0;
  undefine fillQueue;
  fillCount := 0;
  walk := IDLE;
  undefine walkMiss;
  tampered := false;
  integrity := false;
end;

-- ownership

invariant "region in at most one way"
  forall a : Way do forall b : Way do
    (a != b & tags[a].valid & tags[b].valid) -> tags[a].region != tags[b].region
  endforall endforall;

invariant "pending way owned by exactly one miss"
  forall w : Way do
    tags[w].pending ->
      (exists m : MissIndex do misses[m].valid & misses[m].fill != NO_WAY & misses[m].way = w endexists
       & forall a : MissIndex do forall b : MissIndex do
           (a != b & misses[a].valid & misses[b].valid & misses[a].fill != NO_WAY & misses[b].fill != NO_WAY)
             -> (misses[a].way != w | misses[b].way != w)
         endforall endforall)
  endforall;

invariant "miss with a way holds it pending"
  forall m : MissIndex do
    (misses[m].valid & misses[m].fill != NO_WAY)
      -> (tags[misses[m].way].pending & tags[misses[m].way].region = misses[m].region)
  endforall;

invariant "one miss entry per region"
  forall a : MissIndex do forall b : MissIndex do
    (a != b & misses[a].valid & misses[b].valid) -> misses[a].region != misses[b].region
  endforall endforall;

-- data
invariant "held version follows every advance"
  integrity | tampered
  | forall r : Region do heldVersion(r) = ghost[r] - advancesInPipe(r) endforall;

liveness "work drains"
  integrity | (pipeCount = 0 & spillCount = 0 & walk = IDLE
               & forall m : MissIndex do !misses[m].valid endforall);

-- Version lookup pipeline, cycle by cycle: capture, decide, answer, write

const
  NREGION : 4;
  NSET : 2;
  NWAY : 2;
  NMISS : 2;
  NSPILL : 1;
  NHANDLE : 6;
  VMAX : 1;

  -- fault switches for the demonstration runs, 0 in the checked model
  FAULT_FREE_RULE : 0;
  FAULT_OPEN_SLOT : 0;
  FAULT_NO_FORWARD : 0;

type
  Region : 0..NREGION-1;
  SetIndex : 0..NSET-1;
  Way : 0..NWAY-1;
  MissIndex : 0..NMISS-1;
  Handle : 0..NHANDLE-1;
  Version : 0..VMAX;
  Group : 0..2;
  Count : 0..7;

  Kind : enum { LOOKUP, ADVANCE, RETRY, FILL };

  TagEntry : record
    valid : boolean;
    dirty : boolean;
    pending : boolean;
    region : Region;
    version : Version;
  end;

  -- tags and versions of two adjacent sets at one SRAM address
  Word : array [SetIndex] of array [Way] of TagEntry;

  Op : record
    valid : boolean;
    kind : Kind;
    region : Region;
    expect : Version;
    miss : MissIndex;
    -- set by the decision
    answerHandle : Handle;
    answerVersion : Version;
    fillAnswer : boolean;
    writes : boolean;
    word : Word;
  end;

  FillState : enum { NO_WAY, QUEUED, FETCHED };

  MissEntry : record
    valid : boolean;
    region : Region;
    way : Way;
    fill : FillState;
    advances : 0..2;
    handle : array [Group] of Handle;
    fetched : Version;
    sent : 0..2;
    busy : boolean;
    retry : boolean;
  end;

  HandleEntry : record
    used : boolean;
    region : Region;
    expect : Version;
  end;

  SpillEntry : record
    region : Region;
    version : Version;
  end;

var
  ghost : array [Region] of Version;

  port : Op;
  capture : Op;
  decide : Op;
  answer : Op;
  write : Op;

  lkpReady : boolean;
  advanceReady : boolean;

  sram : Word;
  lru : array [SetIndex] of Way;

  misses : array [MissIndex] of MissEntry;
  handles : array [Handle] of HandleEntry;
  spills : array [0..NSPILL-1] of SpillEntry;
  spillCount : 0..NSPILL;
  stored : array [Region] of Version;


function setOf(r : Region) : SetIndex;
begin
  if r = NREGION - 1 then return 1; else return 0; endif;
end;

function isLookup(o : Op) : boolean;
begin
  return o.valid & (o.kind = LOOKUP | o.kind = ADVANCE | o.kind = RETRY);
end;

-- undecided lookups after this edge
function inFlight(openSlot : boolean) : Count;
var n : Count;
begin
  n := 0;
  if isLookup(capture) then n := n + 1; endif;
  if isLookup(decide) then n := n + 1; endif;
  if FAULT_OPEN_SLOT = 0 & openSlot then n := n + 1; endif;
  return n;
end;

function freeMisses() : Count;
var n : Count;
begin
  n := 0;
  for m : MissIndex do
    if !misses[m].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function advanceAhead(r : Region) : Count;
var n : Count;
begin
  n := 0;
  if port.valid & port.kind = ADVANCE & port.region = r then n := n + 1; endif;
  if capture.valid & capture.kind = ADVANCE & capture.region = r then n := n + 1; endif;
  if decide.valid & decide.kind = ADVANCE & decide.region = r then n := n + 1; endif;
  return n;
end;

function advanceInside() : boolean;
begin
  return (capture.valid & capture.kind = ADVANCE) | (decide.valid & decide.kind = ADVANCE);
end;

function launchAllowed(launch : 0..2*NREGION) : boolean;
begin
  if launch = 0 then return true; endif;
  if launch <= NREGION then return lkpReady; endif;
  return advanceReady & ghost[launch - NREGION - 1] < VMAX;
end;

function missOf(r : Region) : 0..NMISS;
begin
  for m : MissIndex do
    if misses[m].valid & misses[m].region = r then return m; endif;
  endfor;
  return NMISS;
end;

-- newest write still in the pipeline wins
function readWord() : Word;
begin
  if FAULT_NO_FORWARD = 0 then
    if answer.valid & answer.writes then return answer.word; endif;
    if write.valid & write.writes then return write.word; endif;
  endif;
  return sram;
end;

function internalWaiting() : boolean;
begin
  return exists m : MissIndex do
    misses[m].valid & ((misses[m].fill = FETCHED & !misses[m].busy)
                       | (misses[m].fill = NO_WAY & misses[m].retry))
  endexists;
end;

procedure clearOp(var o : Op);
begin
  undefine o;
  o.valid := false;
end;

procedure allocHandle(m : MissIndex; g : Group; e : Version);
var found : boolean;
begin
  found := false;
  for h : Handle do
    if !found & !handles[h].used then
      handles[h].used := true;
      handles[h].expect := e;
      handles[h].region := misses[m].region;
      misses[m].handle[g] := h;
      found := true;
    endif;
  endfor;
  assert found "miss decided with no free handle";
end;

-- victim among ways that are not pending, pseudo-LRU way first
procedure takeWay(m : MissIndex; var word : Word);
var s : SetIndex;
var w : 0..NWAY;
begin
  s := setOf(misses[m].region);
  w := NWAY;
  if !word[s][lru[s]].pending then
    w := lru[s];
  else
    for i : Way do
      if w = NWAY & !word[s][i].pending then w := i; endif;
    endfor;
  endif;

  if w = NWAY then
    misses[m].fill := NO_WAY;
    return;
  endif;

  if word[s][w].valid & word[s][w].dirty then
    assert spillCount < NSPILL "dirty victim with the spill queue full";
    spills[spillCount].region := word[s][w].region;
    spills[spillCount].version := word[s][w].version;
    spillCount := spillCount + 1;
  endif;

  word[s][w].valid := true;
  word[s][w].pending := true;
  word[s][w].dirty := false;
  word[s][w].region := misses[m].region;
  undefine word[s][w].version;

  lru[s] := (w + 1) % NWAY;
  misses[m].way := w;
  misses[m].fill := QUEUED;
end;

procedure newMiss(r : Region; advance : boolean; e : Version; var word : Word);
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
  misses[m].sent := 0;
  misses[m].busy := false;
  undefine misses[m].handle;
  if advance then
    misses[m].advances := 1;
  else
    misses[m].advances := 0;
    allocHandle(m, 0, e);
    decide.answerHandle := misses[m].handle[0];
  endif;
  takeWay(m, word);
end;

-- closed groups that no lookup joined need no answer
procedure skipEmptyGroups(m : MissIndex);
begin
  while misses[m].sent < misses[m].advances & isundefined(misses[m].handle[misses[m].sent]) do
    misses[m].sent := misses[m].sent + 1;
  endwhile;
end;

-- decide cycle
procedure decideOp();
var word : Word;
var s : SetIndex;
var r : Region;
var w : 0..NWAY;
var m : 0..NMISS;
var g : Group;
begin
  word := readWord();
  decide.writes := false;
  decide.fillAnswer := false;

  if decide.kind = LOOKUP | decide.kind = ADVANCE then
    r := decide.region;
    s := setOf(r);
    w := NWAY;
    for i : Way do
      if word[s][i].valid & word[s][i].region = r then w := i; endif;
    endfor;
    m := missOf(r);

    if w < NWAY & !word[s][w].pending then
      assert m = NMISS "hit on a region with a miss entry";
      lru[s] := (w + 1) % NWAY;
      if decide.kind = LOOKUP then
        decide.answerVersion := word[s][w].version;
        assert word[s][w].version = decide.expect "hit answered with a stale version";
        cover "hit forwarded from a write in flight"
          answer.valid & answer.writes & sram[s][w] != word[s][w];
        cover "lookup decided behind a lookup's write"
          NSPILL = 1 | (isLookup(answer) & answer.writes) | (isLookup(write) & write.writes);
      else
        word[s][w].version := word[s][w].version + 1;
        word[s][w].dirty := true;
        decide.writes := true;
      endif;
    elsif m < NMISS then
      assert w < NWAY | misses[m].fill = NO_WAY "miss entry holds a way the tags do not show";
      assert w = NWAY | word[s][w].pending "miss entry on a way that is not pending";
      g := misses[m].advances;
      if decide.kind = LOOKUP then
        if isundefined(misses[m].handle[g]) then
          allocHandle(m, g, decide.expect);
        else
          assert handles[misses[m].handle[g]].used "miss joins an answered handle";
          assert handles[misses[m].handle[g]].expect = decide.expect "miss joins a handle of another version";
        endif;
        decide.answerHandle := misses[m].handle[g];
        cover "miss decided in the cycle before an install"
          capture.valid & capture.kind = FILL & capture.miss = m;
      else
        assert misses[m].advances < 2 "third advance waits on a missing region";
        misses[m].advances := misses[m].advances + 1;
      endif;
    else
      assert w = NWAY "pending way without a miss entry";
      newMiss(r, decide.kind = ADVANCE, decide.expect, word);
      decide.writes := true;
    endif;

  elsif decide.kind = RETRY then
    m := decide.miss;
    assert misses[m].valid & misses[m].fill = NO_WAY "retry of a miss that holds a way";
    misses[m].retry := false;
    takeWay(m, word);
    decide.writes := misses[m].fill = QUEUED;

  else
    m := decide.miss;
    skipEmptyGroups(m);

    -- The group is chosen here and not when the step is inserted, because an advance
    -- decided just ahead can still close a group.
    if misses[m].sent < misses[m].advances then
      g := misses[m].sent;
      decide.fillAnswer := true;
      decide.answerHandle := misses[m].handle[g];
      decide.answerVersion := misses[m].fetched + g;
      misses[m].sent := g + 1;
      misses[m].busy := false;
    else
      r := misses[m].region;
      s := setOf(r);
      w := misses[m].way;
      assert word[s][w].pending & word[s][w].region = r "install into a way the miss does not own";
      g := misses[m].advances;
      word[s][w].pending := false;
      word[s][w].version := misses[m].fetched + g;
      word[s][w].dirty := g > 0;
      decide.writes := true;
      assert word[s][w].version = ghost[r] - advanceAhead(r) "installed version misses an advance";
      if !isundefined(misses[m].handle[g]) then
        decide.fillAnswer := true;
        decide.answerHandle := misses[m].handle[g];
        decide.answerVersion := word[s][w].version;
      endif;
      undefine misses[m];
      misses[m].valid := false;
      for i : MissIndex do
        if misses[i].valid & misses[i].fill = NO_WAY then misses[i].retry := true; endif;
      endfor;
    endif;
  endif;

  if decide.writes then
    decide.word := word;
  endif;
end;

-- answer launched on ver_
procedure answerOp();
var h : Handle;
begin
  if answer.fillAnswer then
    h := answer.answerHandle;
    assert handles[h].used "fill answer on a free handle";
    assert handles[h].expect = answer.answerVersion "fill answer with a stale version";
    handles[h].used := false;
    undefine handles[h].expect;
    undefine handles[h].region;
  elsif answer.kind = LOOKUP & !isundefined(answer.answerHandle) then
    h := answer.answerHandle;
    assert handles[h].used & handles[h].region = answer.region
      "miss answer after the fill answer of its handle";
  endif;
end;

-- internal operations for a free capture slot
procedure internalOp(var o : Op);
var done : boolean;
begin
  done := false;
  for m : MissIndex do
    if !done & misses[m].valid & misses[m].fill = FETCHED & !misses[m].busy then
      o.valid := true;
      o.kind := FILL;
      o.miss := m;
      o.region := misses[m].region;
      misses[m].busy := true;
      done := true;
    endif;
  endfor;
  for m : MissIndex do
    if !done & misses[m].valid & misses[m].fill = NO_WAY & misses[m].retry
       & !(decide.valid & decide.kind = RETRY & decide.miss = m)
       & !(capture.valid & capture.kind = RETRY & capture.miss = m) then
      o.valid := true;
      o.kind := RETRY;
      o.miss := m;
      o.region := misses[m].region;
      done := true;
    endif;
  endfor;
end;

-- one rising edge, with the top's launch (none, a lookup or an advance)
ruleset launch : 0..2*NREGION do
  rule "edge"
    launchAllowed(launch)
  ==>
  var next : Op;
  var free : boolean;
  var openSlot : boolean;
  var openAdvance : boolean;
  begin
    openSlot := lkpReady;
    openAdvance := advanceReady;

    if decide.valid then decideOp(); endif;

    if answer.valid then answerOp(); endif;
    if write.valid & write.writes then sram := write.word; endif;

    write := answer;
    answer := decide;
    decide := capture;

    clearOp(next);
    if port.valid then
      next := port;
    else
      internalOp(next);
    endif;
    capture := next;

    clearOp(port);
    if launch > 0 then
      port.valid := true;
      if launch <= NREGION then
        port.kind := LOOKUP;
        port.region := launch - 1;
        port.expect := ghost[launch - 1];
      else
        port.kind := ADVANCE;
        port.region := launch - NREGION - 1;
        ghost[launch - NREGION - 1] := ghost[launch - NREGION - 1] + 1;
      endif;
    endif;

    -- Ready flops. The top's port register can't be seen from here, so a launch at
    -- this edge is counted whenever lkp_ready was 1.
    free := FAULT_FREE_RULE = 1
            | (freeMisses() > inFlight(openSlot) & NSPILL - spillCount > inFlight(openSlot));
    lkpReady := free & !internalWaiting();
    advanceReady := lkpReady & (FAULT_OPEN_SLOT = 1 | !openAdvance) & !advanceInside()
                    & !(exists m : MissIndex do misses[m].valid & misses[m].advances = 2 endexists);
  end;
endruleset;

-- walker, one operation between two edges, spills first
rule "walker"
  spillCount > 0 | exists m : MissIndex do misses[m].valid & misses[m].fill = QUEUED endexists
==>
var done : boolean;
begin
  done := false;
  if spillCount > 0 then
    stored[spills[0].region] := spills[0].version;
    for i : 0..NSPILL-1 do
      if i + 1 < spillCount then spills[i] := spills[i+1]; endif;
    endfor;
    undefine spills[spillCount-1];
    spillCount := spillCount - 1;
    done := true;
  endif;
  for m : MissIndex do
    if !done & misses[m].valid & misses[m].fill = QUEUED then
      misses[m].fill := FETCHED;
      misses[m].fetched := stored[misses[m].region];
      done := true;
    endif;
  endfor;
end;

startstate
begin
  for r : Region do
    ghost[r] := 0;
    stored[r] := 0;
  endfor;
  clearOp(port);
  clearOp(capture);
  clearOp(decide);
  clearOp(answer);
  clearOp(write);
  lkpReady := true;
  advanceReady := true;
  for s : SetIndex do
    lru[s] := 0;
    for w : Way do
      undefine sram[s][w];
      sram[s][w].valid := false;
      sram[s][w].dirty := false;
      sram[s][w].pending := false;
    endfor;
  endfor;
  for m : MissIndex do
    undefine misses[m];
    misses[m].valid := false;
  endfor;
  for h : Handle do
    undefine handles[h];
    handles[h].used := false;
  endfor;
  undefine spills;
  spillCount := 0;
end;

invariant "region in at most one way"
  forall s : SetIndex do forall a : Way do forall b : Way do
    (a != b & sram[s][a].valid & sram[s][b].valid) -> sram[s][a].region != sram[s][b].region
  endforall endforall endforall;

invariant "one miss entry per region"
  forall a : MissIndex do forall b : MissIndex do
    (a != b & misses[a].valid & misses[b].valid) -> misses[a].region != misses[b].region
  endforall endforall;

invariant "two misses never share a way"
  forall a : MissIndex do forall b : MissIndex do
    (a != b & misses[a].valid & misses[b].valid & misses[a].fill != NO_WAY & misses[b].fill != NO_WAY
     & setOf(misses[a].region) = setOf(misses[b].region)) -> misses[a].way != misses[b].way
  endforall endforall;

liveness "work drains"
  !port.valid & !capture.valid & !decide.valid & !answer.valid & !write.valid
  & spillCount = 0 & forall m : MissIndex do !misses[m].valid endforall;

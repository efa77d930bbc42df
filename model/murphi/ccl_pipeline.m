-- smallest size at which requests collide

const
  NumLabels: 4;
  NumBanks: 2;
  QueueDepth: 2;
  WindowSize: 2;
  MaxFolds: 4;
  MaxPairs: 3;
  MaxX: 1;

type
  Label: 0..NumLabels-1;
  LabelCount: 0..NumLabels;
  WalkIndex: -1..NumLabels-1;
  Bank: 0..NumBanks-1;
  Count: 0..MaxFolds;
  QueueIndex: 0..QueueDepth-1;
  WindowIndex: 0..WindowSize-1;

  Stats: record
    count: Count;
    xmin: 0..MaxX+1;
    xmax: 0..MaxX;
  end;

  Entry: record
    parent: Label;
    stats: Stats;
  end;

  OpKind: enum { OpFold, OpMove, OpHop, OpCompress, OpLink, OpWalk, OpWalkFold };

  Op: record
    kind: OpKind;
    label: Label;
    target: Label;
    stats: Stats;
  end;

  -- write stage: the entry as read (or as just written, when combined) and the operation
  Stage: record
    valid: boolean;
    op: Op;
    source: Entry;
  end;

  -- either label may be the smaller, and both may be equal
  Pair: record
    first: Label;
    second: Label;
  end;

  Fold: record
    label: Label;
    stats: Stats;
  end;

  UnionPhase: enum { UnionIdle, UnionFindA, UnionFindB, UnionCompressA, UnionCompressB,
                     UnionLink, UnionMove };

  Slot: record
    label: Label;
    ready: boolean;
    parent: Label;
    stats: Stats;
  end;

  PlanePhase: enum { Streaming, Ended, Walking };

  -- one cycle of the front end: a fold, a merge pair and the plane end
  FoldChoice: 0..NumLabels;
  PairChoice: 0..NumLabels*NumLabels;

var
  phase: PlanePhase;
  table: array [Label] of Entry;
  stage: array [Bank] of Stage;

  allocated: LabelCount;
  foldsUsed: 0..MaxFolds;
  pairsUsed: 0..MaxPairs;

  mergeQueue: array [QueueIndex] of Pair;
  mergeCount: 0..QueueDepth;
  foldQueue: array [QueueIndex] of Fold;
  foldCount: 0..QueueDepth;

  unionPhase: UnionPhase;
  unionWaiting: boolean;
  unionA: Label;
  unionB: Label;
  unionCursor: Label;
  unionFirst: Label;
  unionRootA: Label;
  unionRootB: Label;
  unionMoved: Stats;
  responseValid: boolean;
  responseParent: Label;
  responseStats: Stats;

  walkNext: WalkIndex;
  window: array [WindowIndex] of Slot;
  windowCount: 0..WindowSize;
  walkFoldPending: array [Label] of boolean;
  egressValid: boolean;

  component: array [Label] of Label;
  folded: array [Label] of Stats;
  totalFolded: 0..MaxFolds;
  emittedCount: 0..MaxFolds;
  emitted: array [Label] of boolean;
  walked: array [Label] of boolean;

function EmptyStats(): Stats;
var s: Stats;
begin
  s.count := 0;
  s.xmin := MaxX + 1;
  s.xmax := 0;
  return s;
end;

function Combine(a: Stats; b: Stats): Stats;
var s: Stats;
begin
  s.count := a.count + b.count;
  s.xmin := (a.xmin < b.xmin) ? a.xmin : b.xmin;
  s.xmax := (a.xmax > b.xmax) ? a.xmax : b.xmax;
  return s;
end;

function BankOf(l: Label): Bank;
begin
  return l % NumBanks;
end;

function InitialEntry(l: Label): Entry;
var e: Entry;
begin
  e.parent := l;
  e.stats := EmptyStats();
  return e;
end;

function IsFold(k: OpKind): boolean;
begin
  return k = OpFold | k = OpMove | k = OpWalkFold;
end;

function MakeOp(kind: OpKind; l: Label; target: Label; s: Stats): Op;
var o: Op;
begin
  undefine o;
  o.kind := kind;
  o.label := l;
  if kind = OpCompress | kind = OpLink then
    o.target := target;
  end;
  if IsFold(kind) then
    o.stats := s;
  end;
  return o;
end;

-- reference objects

procedure Join(a: Label; b: Label);
var keep: Label;
    drop: Label;
begin
  keep := component[a] < component[b] ? component[a] : component[b];
  drop := component[a] < component[b] ? component[b] : component[a];
  for l: Label do
    if l < allocated then
      if component[l] = drop then
        component[l] := keep;
      end;
    end;
  end;
end;

function ObjectStats(root: Label): Stats;
var s: Stats;
begin
  s := EmptyStats();
  for l: Label do
    if l < allocated then
      if component[l] = root then
        s := Combine(s, folded[l]);
      end;
    end;
  end;
  return s;
end;

procedure ClearUnion();
begin
  unionPhase := UnionIdle;
  unionWaiting := false;
  undefine unionA;
  undefine unionB;
  undefine unionCursor;
  undefine unionFirst;
  undefine unionRootA;
  undefine unionRootB;
  undefine unionMoved;
end;

procedure StartPlane();
begin
  phase := Streaming;
  for l: Label do
    table[l] := InitialEntry(l);
    walkFoldPending[l] := false;
    emitted[l] := false;
    walked[l] := false;
  end;
  for b: Bank do
    stage[b].valid := false;
    undefine stage[b].op;
    undefine stage[b].source;
  end;
  allocated := 0;
  foldsUsed := 0;
  pairsUsed := 0;
  undefine mergeQueue;
  mergeCount := 0;
  undefine foldQueue;
  foldCount := 0;
  ClearUnion();
  responseValid := false;
  undefine responseParent;
  undefine responseStats;
  walkNext := -1;
  undefine window;
  windowCount := 0;
  undefine component;
  undefine folded;
  totalFolded := 0;
  emittedCount := 0;
end;

startstate "plane start"
begin
  egressValid := false;
  StartPlane();
end;

-- write stage of one bank: modify, write back, answer
procedure WriteStage(b: Bank);
var o: Op;
    e: Entry;
    l: Label;
    found: boolean;
begin
  o := stage[b].op;
  l := o.label;
  e := stage[b].source;

  switch o.kind
  case OpFold, OpMove, OpWalkFold:
    if walked[l] then
      error "fold into an entry the walk has cleared";
    end;
    cover "fold into a linked entry" o.kind = OpFold & e.parent != l;
    e.stats := Combine(e.stats, o.stats);
    if o.kind = OpWalkFold then
      walkFoldPending[l] := false;
    end;

  case OpHop:
    responseValid := true;
    responseParent := e.parent;

  case OpCompress:
    if e.parent = l then
      error "compress of a root";
    end;
    cover "path compressed" true;
    e.parent := o.target;

  case OpLink:
    if e.parent != l then
      error "link of a non-root";
    end;
    responseValid := true;
    responseStats := e.stats;
    e.parent := o.target;
    e.stats := EmptyStats();

  case OpWalk:
    if walked[l] then
      error "second walk read";
    end;
    found := false;
    for i: WindowIndex do
      if i < windowCount then
        if window[i].label = l then
          assert !window[i].ready "walk data for a slot already filled";
          window[i].ready := true;
          window[i].parent := e.parent;
          window[i].stats := Combine(window[i].stats, e.stats);
          found := true;
        end;
      end;
    end;
    if !found then
      error "walk data with no window slot";
    end;
    walked[l] := true;
    e := InitialEntry(l);
  end;

  if o.kind != OpHop then
    table[l] := e;
  end;
  stage[b].source := e;
end;

-- the bank takes the operation if its port is free, or combines a fold with the entry in the write stage
function CanCombine(b: Bank; o: Op): boolean;
begin
  return stage[b].valid & stage[b].op.kind != OpHop & stage[b].op.label = o.label & IsFold(o.kind);
end;

function PortFree(b: Bank): boolean;
begin
  return !stage[b].valid | stage[b].op.kind = OpHop;
end;

procedure Accept(b: Bank; o: Op; combine: boolean; var next: Stage);
begin
  next.valid := true;
  next.op := o;
  if combine then
    cover "fold combined in the write stage" o.kind = OpFold;
    cover "statistics move combined in the write stage" o.kind = OpMove;
    next.source := stage[b].source;
  else
    next.source := table[o.label];
  end;
end;

procedure Emit(e: Slot);
var expected: Stats;
begin
  expected := ObjectStats(e.label);
  if component[e.label] != e.label | emitted[e.label] then
    error "descriptor for a label that is not an object";
  end;
  if e.stats.count != expected.count then
    error "descriptor count differs from the folds";
  end;
  if e.stats.count > 0 & (e.stats.xmin != expected.xmin | e.stats.xmax != expected.xmax) then
    error "descriptor box differs from the folds";
  end;
  emitted[e.label] := true;
  emittedCount := emittedCount + e.stats.count;
end;

procedure Cycle(foldLabel: FoldChoice; foldX: 0..MaxX; pair: PairChoice; ending: boolean;
                egressReady: boolean);
var next: array [Bank] of Stage;
    taken: array [Bank] of boolean;
    request: Op;
    leaving: Slot;
    left: boolean;
    found: boolean;
    popFold: boolean;
    popMerge: boolean;
    unionStarted: boolean;
    s: Stats;
    bank: Bank;
    high: Label;
    low: Label;
    slotReady: boolean;
    readyBefore: array [WindowIndex] of boolean;
    popped: Label;
    sent: boolean;
    respondedValid: boolean;
    respondedParent: Label;
    respondedStats: Stats;
    egressFree: boolean;
begin
  for b: Bank do
    next[b].valid := false;
    undefine next[b].op;
    undefine next[b].source;
    taken[b] := false;
  end;
  popFold := false;
  popMerge := false;
  unionStarted := false;
  sent := false;
  egressFree := !egressValid | egressReady;
  slotReady := windowCount > 0 & window[0].ready;
  for i: WindowIndex do
    readyBefore[i] := i < windowCount & window[i].ready;
  end;

  -- responses of the last cycle are registered for the union engine
  respondedValid := responseValid;
  if responseValid then
    if unionPhase = UnionLink then
      respondedStats := responseStats;
    else
      respondedParent := responseParent;
    end;
  end;
  responseValid := false;
  undefine responseParent;
  undefine responseStats;

  -- write stages
  for b: Bank do
    if stage[b].valid then
      WriteStage(b);
    end;
  end;

  -- walk: the oldest slot leaves once read
  left := false;
  if phase = Walking & slotReady then
    leaving := window[0];
    if leaving.parent = leaving.label then
      if egressFree then
        Emit(leaving);
        sent := true;
        left := true;
      end;
    elsif leaving.stats.count = 0 then
      left := true;
    else
      assert leaving.parent < leaving.label "parent above its child";
      found := false;
      for i: WindowIndex do
        if i > 0 & i < windowCount then
          if window[i].label = leaving.parent then
            cover "fold into a window slot read in this cycle" window[i].ready & !readyBefore[i];
            window[i].stats := Combine(window[i].stats, leaving.stats);
            found := true;
          end;
        end;
      end;
      if found then
        left := true;
      else
        -- below the window: fold through the parent's bank, hold the parent's read
        assert leaving.parent <= walkNext "fold to a label already read";
        request := MakeOp(OpWalkFold, leaving.parent, leaving.parent, leaving.stats);
        bank := BankOf(leaving.parent);
        if PortFree(bank) | CanCombine(bank, request) then
          Accept(bank, request, CanCombine(bank, request), next[bank]);
          taken[bank] := true;
          walkFoldPending[leaving.parent] := true;
          cover "walk fold below the window" true;
          left := true;
        end;
      end;
    end;
  end;
  if left then
    for i: WindowIndex do
      if i + 1 < windowCount then
        window[i] := window[i + 1];
      end;
    end;
    windowCount := windowCount - 1;
    undefine window[windowCount];
  end;

  -- walk: one read per cycle
  if phase = Walking & walkNext >= 0 & windowCount < WindowSize then
    if !walkFoldPending[walkNext] & !taken[BankOf(walkNext)] & PortFree(BankOf(walkNext)) then
      request := MakeOp(OpWalk, walkNext, walkNext, EmptyStats());
      Accept(BankOf(walkNext), request, false, next[BankOf(walkNext)]);
      taken[BankOf(walkNext)] := true;
      window[windowCount].label := walkNext;
      window[windowCount].ready := false;
      window[windowCount].stats := EmptyStats();
      windowCount := windowCount + 1;
      walkNext := walkNext - 1;
    end;
  end;

  -- merge queue head: an equal pair is dropped whatever the union engine does
  if mergeCount > 0 then
    if mergeQueue[0].first = mergeQueue[0].second then
      cover "equal pair dropped" true;
      cover "equal pair dropped while the union engine is busy" unionPhase != UnionIdle;
      popMerge := true;
    elsif unionPhase = UnionIdle then
      assert mergeQueue[0].first != mergeQueue[0].second "equal labels reach the union engine";
      cover "pair with the larger label first" mergeQueue[0].first > mergeQueue[0].second;
      unionA := mergeQueue[0].first;
      unionB := mergeQueue[0].second;
      popMerge := true;
      unionStarted := true;
      unionCursor := unionA;
      unionPhase := UnionFindA;
    end;
  end;

  -- union engine
  if unionWaiting & respondedValid then
    unionWaiting := false;
    switch unionPhase
    case UnionFindA, UnionFindB:
      if unionCursor = ((unionPhase = UnionFindA) ? unionA : unionB) then
        unionFirst := respondedParent;
      end;
      if respondedParent != unionCursor then
        assert respondedParent < unionCursor "parent above its child";
        unionCursor := respondedParent;
      elsif unionPhase = UnionFindA then
        unionRootA := unionCursor;
        unionPhase := (unionFirst != unionRootA) ? UnionCompressA : UnionFindB;
        undefine unionFirst;
        unionCursor := unionB;
      else
        unionRootB := unionCursor;
        unionPhase := (unionFirst != unionRootB) ? UnionCompressB : UnionLink;
        undefine unionFirst;
        undefine unionCursor;
      end;
    case UnionLink:
      if respondedStats.count = 0 then
        ClearUnion();
      else
        unionMoved := respondedStats;
        unionPhase := UnionMove;
        cover "link moves statistics" true;
      end;
    else
      error "unexpected response";
    end;
  end;
  if unionPhase = UnionLink & !unionWaiting then
    if unionRootA = unionRootB then
      ClearUnion();
    end;
  end;
  if unionPhase != UnionIdle & !unionWaiting & !unionStarted then
    switch unionPhase
    case UnionFindA, UnionFindB:
      request := MakeOp(OpHop, unionCursor, unionCursor, EmptyStats());
    case UnionCompressA:
      request := MakeOp(OpCompress, unionA, unionRootA, EmptyStats());
    case UnionCompressB:
      request := MakeOp(OpCompress, unionB, unionRootB, EmptyStats());
    case UnionLink:
      high := (unionRootA > unionRootB) ? unionRootA : unionRootB;
      low := (unionRootA > unionRootB) ? unionRootB : unionRootA;
      request := MakeOp(OpLink, high, low, EmptyStats());
    case UnionMove:
      low := (unionRootA > unionRootB) ? unionRootB : unionRootA;
      request := MakeOp(OpMove, low, low, unionMoved);
    end;
    bank := BankOf(request.label);
    if !taken[bank] & (PortFree(bank) | CanCombine(bank, request)) then
      Accept(bank, request, CanCombine(bank, request), next[bank]);
      taken[bank] := true;
      switch unionPhase
      case UnionFindA, UnionFindB, UnionLink:
        unionWaiting := true;
      case UnionCompressA:
        unionPhase := UnionFindB;
      case UnionCompressB:
        unionPhase := UnionLink;
      case UnionMove:
        ClearUnion();
      end;
    end;
  end;

  -- fold queue head
  if foldCount > 0 then
    request := MakeOp(OpFold, foldQueue[0].label, foldQueue[0].label, foldQueue[0].stats);
    bank := BankOf(request.label);
    if !taken[bank] & (PortFree(bank) | CanCombine(bank, request)) then
      Accept(bank, request, CanCombine(bank, request), next[bank]);
      taken[bank] := true;
      popFold := true;
    end;
  end;

  for b: Bank do
    stage[b] := next[b];
  end;

  -- queue pops, then this cycle's pushes from the front end
  if popMerge then
    for i: QueueIndex do
      if i + 1 < mergeCount then
        mergeQueue[i] := mergeQueue[i + 1];
      end;
    end;
    mergeCount := mergeCount - 1;
    undefine mergeQueue[mergeCount];
  end;
  if popFold then
    popped := foldQueue[0].label;
    for i: QueueIndex do
      if i + 1 < foldCount then
        foldQueue[i] := foldQueue[i + 1];
      end;
    end;
    foldCount := foldCount - 1;
    undefine foldQueue[foldCount];
  end;

  if pair < NumLabels * NumLabels then
    if mergeCount = QueueDepth then
      error "merge queue overrun";
    end;
    mergeQueue[mergeCount].first := pair / NumLabels;
    mergeQueue[mergeCount].second := pair % NumLabels;
    mergeCount := mergeCount + 1;
    pairsUsed := pairsUsed + 1;
    Join(pair / NumLabels, pair % NumLabels);
  end;

  if foldLabel < NumLabels then
    s.count := 1;
    s.xmin := foldX;
    s.xmax := foldX;
    if foldLabel = allocated then
      component[foldLabel] := foldLabel;
      folded[foldLabel] := EmptyStats();
      allocated := allocated + 1;
    end;
    folded[foldLabel] := Combine(folded[foldLabel], s);
    totalFolded := totalFolded + 1;
    foldsUsed := foldsUsed + 1;
    -- a tail popped in this cycle is never combined into
    cover "fold to the label popped in this cycle" popFold & foldCount = 0 & popped = foldLabel;
    if foldCount > 0 & foldQueue[foldCount - 1].label = foldLabel then
      cover "fold added into the queue tail" true;
      foldQueue[foldCount - 1].stats := Combine(foldQueue[foldCount - 1].stats, s);
    else
      if foldCount = QueueDepth then
        error "fold queue overrun";
      end;
      foldQueue[foldCount].label := foldLabel;
      foldQueue[foldCount].stats := s;
      foldCount := foldCount + 1;
    end;
  end;

  if ending then
    phase := Ended;
  end;

  if sent then
    egressValid := true;
  elsif egressReady then
    egressValid := false;
  end;
end;

function Drained(): boolean;
begin
  return mergeCount = 0 & foldCount = 0 & unionPhase = UnionIdle & !responseValid &
         !stage[0].valid & !stage[1].valid;
end;

-- front end: at most one fold and one merge pair per cycle, fresh labels in raster order.
-- An equal pair is only tested for equality at the queue head, so (0, 0) stands for
-- every equal pair and keeps the state space within the time limit.
ruleset foldLabel: FoldChoice; foldX: 0..MaxX; pair: PairChoice; ending: boolean do
  rule "stream cycle"
    phase = Streaming &
    (foldLabel = NumLabels | (foldLabel <= allocated & foldsUsed < MaxFolds)) &
    (foldLabel < NumLabels | foldX = 0) &
    (pair = NumLabels * NumLabels |
      (pairsUsed < MaxPairs & pair / NumLabels < allocated & pair % NumLabels < allocated &
       (pair / NumLabels != pair % NumLabels | pair = 0)))
  ==>
  begin
    Cycle(foldLabel, foldX, pair, ending, true);
  end;
end;

rule "drain cycle"
  phase = Ended & !Drained()
==>
begin
  Cycle(NumLabels, 0, NumLabels * NumLabels, false, true);
end;

ruleset egressReady: boolean do
  rule "walk cycle"
    phase = Walking &
    (walkNext >= 0 | windowCount > 0 | stage[0].valid | stage[1].valid | egressValid)
  ==>
  begin
    Cycle(NumLabels, 0, NumLabels * NumLabels, false, egressReady);
  end;
end;

rule "walk start"
  phase = Ended & Drained()
==>
begin
  for l: Label do
    if l < allocated then
      if table[l].parent = l & component[l] != l then
        error "second root in an object";
      end;
      if component[l] = l & table[l].parent != l then
        error "smallest label of an object is not a root";
      end;
    end;
  end;
  phase := Walking;
  walkNext := allocated - 1;
end;

-- end-of-plane record once the descriptor register is free, then the next plane
rule "walk end"
  phase = Walking & walkNext = -1 & windowCount = 0 & !stage[0].valid & !stage[1].valid &
  !egressValid
==>
begin
    for l: Label do
      if table[l].parent != l | table[l].stats.count != 0 |
         table[l].stats.xmin != MaxX + 1 | table[l].stats.xmax != 0 then
        error "table not clean after the walk";
      end;
      if l < allocated then
        if !emitted[component[l]] then
          error "object without a descriptor";
        end;
      end;
      if walkFoldPending[l] then
        error "walk fold still pending";
      end;
    end;
    assert emittedCount = totalFolded "pixels lost or counted twice";
    StartPlane();
    egressValid := true;
end;

rule "egress accept"
  egressValid & phase != Walking
==>
begin
  egressValid := false;
end;

function PixelsHeld(): 0..255;
var total: 0..255;
begin
  total := emittedCount;
  if unionPhase = UnionMove then
    total := total + unionMoved.count;
  end;
  if responseValid & unionPhase = UnionLink then
    total := total + responseStats.count;
  end;
  for l: Label do
    total := total + table[l].stats.count;
  end;
  for b: Bank do
    if stage[b].valid then
      if IsFold(stage[b].op.kind) then
        total := total + stage[b].op.stats.count;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < foldCount then
      total := total + foldQueue[i].stats.count;
    end;
  end;
  for i: WindowIndex do
    if i < windowCount then
      total := total + window[i].stats.count;
    end;
  end;
  return total;
end;

invariant "pixels conserved"
  PixelsHeld() = totalFolded;

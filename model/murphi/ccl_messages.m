-- smallest size at which requests collide

const
  NumLabels: 4;
  NumBanks: 2;
  QueueDepth: 2;
  WordsInFlight: 2;
  ChannelDepth: 2;
  WindowSize: 2;
  -- three folds allocate three labels; a fourth label with early pushes exceeds the time limit
  MaxFolds: 3;
  MaxPairs: 3;
  MaxWords: 3;
  MaxX: 1;

type
  Label: 0..NumLabels-1;
  LabelCount: 0..NumLabels;
  WalkIndex: -1..NumLabels-1;
  Bank: 0..NumBanks-1;
  Count: 0..MaxFolds;
  Credit: 0..QueueDepth;
  QueueIndex: 0..QueueDepth-1;
  ChannelIndex: 0..ChannelDepth-1;
  WindowIndex: 0..WindowSize-1;
  WordIndex: 0..WordsInFlight-1;

  -- an empty box has xmin above xmax
  Stats: record
    count: Count;
    xmin: 0..MaxX+1;
    xmax: 0..MaxX;
  end;

  Entry: record
    parent: Label;
    stats: Stats;
  end;

  OpKind: enum { OpFold, OpMove, OpHop, OpCompress, OpLink, OpWalk, OpWalkFold, OpInit };

  Op: record
    kind: OpKind;
    label: Label;
    target: Label;
    stats: Stats;
    ahead: 0..NumBanks*ChannelDepth;
  end;

  Channel: record
    count: 0..ChannelDepth;
    slots: array [ChannelIndex] of Op;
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

  -- bounds still reserved by a word in flight
  Word: record
    mergeBound: Credit;
    foldBound: Credit;
  end;

  PairChoice: 0..NumLabels*NumLabels;

  UnionPhase: enum { UnionIdle, UnionHopA, UnionWaitA, UnionCompressA, UnionHopB, UnionWaitB,
                     UnionCompressB, UnionLink, UnionWaitLink, UnionMove };

  Slot: record
    label: Label;
    ready: boolean;
    parent: Label;
    stats: Stats;
  end;

  PlanePhase: enum { Initializing, Idle, Streaming, Ended, Walking };

var
  phase: PlanePhase;
  table: array [Label] of Entry;
  initNext: LabelCount;

  -- front end and credits
  allocated: LabelCount;
  foldsUsed: 0..MaxFolds;
  pairsUsed: 0..MaxPairs;
  words: array [WordIndex] of Word;
  wordCount: 0..WordsInFlight;
  wordsUsed: 0..MaxWords;
  broadcasting: boolean;
  mergeFree: Credit;
  foldFree: Credit;
  mergeReturn: Credit;
  foldReturn: Credit;

  -- queues
  mergeQueue: array [QueueIndex] of Pair;
  mergeCount: 0..QueueDepth;
  foldQueue: array [QueueIndex] of Fold;
  foldCount: 0..QueueDepth;

  -- bank channels, served in arrival order
  channel: array [Bank] of Channel;

  -- union engine
  unionPhase: UnionPhase;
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

  -- resolve walk
  walkNext: WalkIndex;
  window: array [WindowIndex] of Slot;
  windowCount: 0..WindowSize;
  walkFoldPending: array [Label] of 0..NumLabels;

  -- reference state
  component: array [Label] of Label;
  folded: array [Label] of Stats;
  totalFolded: 0..MaxFolds;
  emittedCount: 0..MaxFolds;
  emitted: array [Label] of boolean;
  walked: array [Label] of boolean;
  inFlight: array [Label] of 0..NumBanks*ChannelDepth;

-- statistics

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

-- bank channels

function ChannelFree(b: Bank): boolean;
begin
  return channel[b].count < ChannelDepth;
end;

procedure Send(kind: OpKind; l: Label; target: Label; s: Stats);
var b: Bank;
    o: Op;
begin
  b := BankOf(l);
  assert channel[b].count < ChannelDepth "bank channel overrun";
  undefine o;
  o.kind := kind;
  o.label := l;
  if kind = OpCompress | kind = OpLink then
    o.target := target;
  end;
  if kind = OpFold | kind = OpMove | kind = OpWalkFold then
    o.stats := s;
  end;
  if kind != OpInit then
    o.ahead := inFlight[l];
    inFlight[l] := inFlight[l] + 1;
  end;
  channel[b].slots[channel[b].count] := o;
  channel[b].count := channel[b].count + 1;
end;

procedure PopChannel(b: Bank);
begin
  for i: ChannelIndex do
    if i + 1 < channel[b].count then
      channel[b].slots[i] := channel[b].slots[i + 1];
    end;
  end;
  channel[b].count := channel[b].count - 1;
  undefine channel[b].slots[channel[b].count];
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

function WindowHolds(l: Label): boolean;
begin
  for i: WindowIndex do
    if i < windowCount then
      if window[i].label = l then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure ResetPlane();
begin
  allocated := 0;
  foldsUsed := 0;
  pairsUsed := 0;
  undefine words;
  wordCount := 0;
  wordsUsed := 0;
  broadcasting := false;
  undefine mergeQueue;
  mergeCount := 0;
  undefine foldQueue;
  foldCount := 0;
  unionPhase := UnionIdle;
  undefine unionA;
  undefine unionB;
  undefine unionCursor;
  undefine unionFirst;
  undefine unionRootA;
  undefine unionRootB;
  undefine unionMoved;
  responseValid := false;
  undefine responseParent;
  undefine responseStats;
  walkNext := -1;
  undefine window;
  windowCount := 0;
  for l: Label do
    walkFoldPending[l] := 0;
    emitted[l] := false;
    walked[l] := false;
    inFlight[l] := 0;
  end;
  undefine component;
  undefine folded;
  totalFolded := 0;
  emittedCount := 0;
end;

-- reset and initialisation sweep

startstate "reset"
begin
  phase := Initializing;
  undefine table;
  initNext := 0;
  for b: Bank do
    channel[b].count := 0;
    undefine channel[b].slots;
  end;
  mergeFree := QueueDepth;
  foldFree := QueueDepth;
  mergeReturn := 0;
  foldReturn := 0;
  ResetPlane();
end;

rule "init issue"
  phase = Initializing & initNext < NumLabels & ChannelFree(BankOf(initNext))
==>
begin
  Send(OpInit, initNext, initNext, EmptyStats());
  initNext := initNext + 1;
end;

rule "init done"
  phase = Initializing & initNext = NumLabels & channel[0].count = 0 & channel[1].count = 0
==>
begin
  phase := Idle;
end;

-- memory test between planes leaves the table unknown
rule "bist"
  phase = Idle
==>
begin
  phase := Initializing;
  undefine table;
  initNext := 0;
end;

rule "plane start"
  phase = Idle
==>
begin
  phase := Streaming;
end;

-- admission reserves the word's bound
ruleset mergeBound: Credit; foldBound: Credit do
  rule "admit word"
    !broadcasting & phase = Streaming & wordCount < WordsInFlight & wordsUsed < MaxWords &
    mergeBound + foldBound > 0 &
    mergeFree >= mergeBound & foldFree >= foldBound
  ==>
  begin
    words[wordCount].mergeBound := mergeBound;
    words[wordCount].foldBound := foldBound;
    cover "solid word with the full bound admitted" mergeBound = QueueDepth & foldBound = QueueDepth;
    wordCount := wordCount + 1;
    wordsUsed := wordsUsed + 1;
    mergeFree := mergeFree - mergeBound;
    foldFree := foldFree - foldBound;
  end;
end;

-- a pair of any two allocated labels, charged to a word's remaining bound
function PairAllowed(code: PairChoice; w: WordIndex): boolean;
begin
  return code < NumLabels * NumLabels & code / NumLabels < allocated & code % NumLabels < allocated &
         w < wordCount & words[w].mergeBound > 0 & pairsUsed < MaxPairs;
end;

procedure PushPair(code: PairChoice; w: WordIndex);
var first: Label;
    second: Label;
begin
  first := code / NumLabels;
  second := code % NumLabels;
  if mergeCount = QueueDepth then
    error "merge queue overrun";
  end;
  mergeQueue[mergeCount].first := first;
  mergeQueue[mergeCount].second := second;
  mergeCount := mergeCount + 1;
  pairsUsed := pairsUsed + 1;
  words[w].mergeBound := words[w].mergeBound - 1;
  Join(first, second);
end;

-- a label's first run lies at x = 0 and its later runs at x = 1
procedure PushFold(l: Label);
var s: Stats;
begin
  s.count := 1;
  s.xmin := (l = allocated) ? 0 : 1;
  s.xmax := s.xmin;
  if l = allocated then
    component[l] := l;
    folded[l] := EmptyStats();
    allocated := allocated + 1;
  end;
  folded[l] := Combine(folded[l], s);
  totalFolded := totalFolded + 1;
  foldsUsed := foldsUsed + 1;

  -- same label as the tail: add into it and free the credit at once
  if foldCount > 0 & foldQueue[foldCount - 1].label = l then
    cover "fold added into the queue tail" true;
    foldQueue[foldCount - 1].stats := Combine(foldQueue[foldCount - 1].stats, s);
    foldReturn := foldReturn + 1;
  else
    if foldCount = QueueDepth then
      error "fold queue overrun";
    end;
    foldQueue[foldCount].label := l;
    foldQueue[foldCount].stats := s;
    foldCount := foldCount + 1;
  end;
end;

-- segment pairs of any word in flight, pushed before that word's broadcast
ruleset w: WordIndex; code: PairChoice do
  rule "early merge pair"
    PairAllowed(code, w) & !(broadcasting & w = 0)
  ==>
  begin
    cover "early pair pushed while an older word broadcasts" broadcasting;
    PushPair(code, w);
  end;
end;

-- the word's pushes happen in one cycle, so the back end waits until the broadcast ends
rule "broadcast start"
  wordCount > 0 & !broadcasting
==>
begin
  broadcasting := true;
end;

ruleset l: Label do
  rule "broadcast fold"
    broadcasting & words[0].foldBound > 0 & foldsUsed < MaxFolds & l <= allocated
  ==>
  begin
    PushFold(l);
    words[0].foldBound := words[0].foldBound - 1;
  end;
end;

-- carry pair, if any, and the return of the unused bounds
ruleset code: PairChoice do
  rule "broadcast end"
    broadcasting & (code = NumLabels * NumLabels | PairAllowed(code, 0))
  ==>
  begin
    if code < NumLabels * NumLabels then
      PushPair(code, 0);
    end;
    mergeFree := mergeFree + words[0].mergeBound;
    foldFree := foldFree + words[0].foldBound;
    for i: WordIndex do
      if i + 1 < wordCount then
        words[i] := words[i + 1];
      end;
    end;
    wordCount := wordCount - 1;
    undefine words[wordCount];
    broadcasting := false;
  end;
end;

-- returns reach the front end one register later
rule "credit return"
  !broadcasting & (mergeReturn > 0 | foldReturn > 0)
==>
begin
  mergeFree := mergeFree + mergeReturn;
  mergeReturn := 0;
  foldFree := foldFree + foldReturn;
  foldReturn := 0;
end;

rule "plane end"
  phase = Streaming & wordCount = 0
==>
begin
  phase := Ended;
end;

-- fold queue to the banks
rule "fold issue"
  !broadcasting & foldCount > 0 & ChannelFree(BankOf(foldQueue[0].label))
==>
begin
  Send(OpFold, foldQueue[0].label, foldQueue[0].label, foldQueue[0].stats);
  for i: QueueIndex do
    if i + 1 < foldCount then
      foldQueue[i] := foldQueue[i + 1];
    end;
  end;
  foldCount := foldCount - 1;
  undefine foldQueue[foldCount];
  foldReturn := foldReturn + 1;
end;

procedure StartUnion(p: Pair);
begin
  if p.first = p.second then
    error "equal labels reach the union engine";
  end;
  assert unionPhase = UnionIdle "pair taken while the union engine is busy";
  cover "pair with the smaller label first" p.first < p.second;
  cover "pair with the larger label first" p.first > p.second;
  unionA := p.first;
  unionB := p.second;
  unionCursor := unionA;
  unionPhase := UnionHopA;
end;

-- merge queue head: an equal pair is dropped, any other goes to the idle union engine
rule "merge pop"
  !broadcasting & mergeCount > 0 &
  (mergeQueue[0].first = mergeQueue[0].second | unionPhase = UnionIdle)
==>
var head: Pair;
begin
  head := mergeQueue[0];
  for i: QueueIndex do
    if i + 1 < mergeCount then
      mergeQueue[i] := mergeQueue[i + 1];
    end;
  end;
  mergeCount := mergeCount - 1;
  undefine mergeQueue[mergeCount];
  mergeReturn := mergeReturn + 1;
  if head.first = head.second then
    cover "equal pair dropped" true;
  else
    StartUnion(head);
  end;
end;

rule "union hop"
  !broadcasting & (unionPhase = UnionHopA | unionPhase = UnionHopB) & ChannelFree(BankOf(unionCursor))
==>
begin
  Send(OpHop, unionCursor, unionCursor, EmptyStats());
  unionPhase := (unionPhase = UnionHopA) ? UnionWaitA : UnionWaitB;
end;

rule "union hop response"
  !broadcasting & (unionPhase = UnionWaitA | unionPhase = UnionWaitB) & responseValid
==>
var start: Label;
begin
  responseValid := false;
  start := (unionPhase = UnionWaitA) ? unionA : unionB;
  if unionCursor = start then
    unionFirst := responseParent;
  end;
  if responseParent != unionCursor then
    assert responseParent < unionCursor "parent above its child";
    unionCursor := responseParent;
    unionPhase := (unionPhase = UnionWaitA) ? UnionHopA : UnionHopB;
  elsif unionPhase = UnionWaitA then
    unionRootA := unionCursor;
    if unionFirst != unionRootA then
      undefine unionFirst;
      unionPhase := UnionCompressA;
    else
      undefine unionFirst;
      unionCursor := unionB;
      unionPhase := UnionHopB;
    end;
  else
    unionRootB := unionCursor;
    undefine unionCursor;
    if unionFirst != unionRootB then
      unionPhase := UnionCompressB;
    else
      unionPhase := UnionLink;
    end;
    undefine unionFirst;
  end;
  undefine responseParent;
end;

rule "union compress"
  !broadcasting &
  ((unionPhase = UnionCompressA & ChannelFree(BankOf(unionA))) |
   (unionPhase = UnionCompressB & ChannelFree(BankOf(unionB))))
==>
begin
  if unionPhase = UnionCompressA then
    Send(OpCompress, unionA, unionRootA, EmptyStats());
    unionCursor := unionB;
    unionPhase := UnionHopB;
  else
    Send(OpCompress, unionB, unionRootB, EmptyStats());
    undefine unionCursor;
    unionPhase := UnionLink;
  end;
end;

rule "union link"
  !broadcasting & unionPhase = UnionLink
==>
var high: Label;
    low: Label;
begin
  if unionRootA = unionRootB then
    unionPhase := UnionIdle;
    undefine unionA;
    undefine unionB;
    undefine unionCursor;
    undefine unionRootA;
    undefine unionRootB;
  else
    high := (unionRootA > unionRootB) ? unionRootA : unionRootB;
    low := (unionRootA > unionRootB) ? unionRootB : unionRootA;
    if ChannelFree(BankOf(high)) then
      Send(OpLink, high, low, EmptyStats());
      unionPhase := UnionWaitLink;
    end;
  end;
end;

rule "union link response"
  !broadcasting & unionPhase = UnionWaitLink & responseValid
==>
begin
  responseValid := false;
  if responseStats.count = 0 then
    unionPhase := UnionIdle;
    undefine unionA;
    undefine unionB;
    undefine unionCursor;
    undefine unionRootA;
    undefine unionRootB;
  else
    unionMoved := responseStats;
    unionPhase := UnionMove;
    cover "link moves statistics" true;
  end;
  undefine responseStats;
end;

rule "union move"
  !broadcasting & unionPhase = UnionMove
==>
var low: Label;
begin
  low := (unionRootA > unionRootB) ? unionRootB : unionRootA;
  if ChannelFree(BankOf(low)) then
    Send(OpMove, low, low, unionMoved);
    unionPhase := UnionIdle;
    undefine unionA;
    undefine unionB;
    undefine unionCursor;
    undefine unionRootA;
    undefine unionRootB;
    undefine unionMoved;
  end;
end;

-- bank applies the oldest operation of its channel
ruleset b: Bank do
  rule "bank apply"
    !broadcasting & channel[b].count > 0
  ==>
  var o: Op;
      l: Label;
      found: boolean;
  begin
    o := channel[b].slots[0];
    l := o.label;
    PopChannel(b);

    if o.kind != OpInit then
      assert phase != Initializing & phase != Idle "table operation outside a plane";
      assert l < allocated "operation on an unallocated label";
      assert o.ahead = 0 "operations on one entry out of order";
      inFlight[l] := inFlight[l] - 1;
      for k: Bank do
        for i: ChannelIndex do
          if i < channel[k].count then
            if channel[k].slots[i].label = l & channel[k].slots[i].kind != OpInit then
              channel[k].slots[i].ahead := channel[k].slots[i].ahead - 1;
            end;
          end;
        end;
      end;
    end;

    switch o.kind
    case OpInit:
      table[l] := InitialEntry(l);

    case OpFold, OpMove, OpWalkFold:
      if walked[l] then
        error "fold into an entry the walk has cleared";
      end;
      cover "fold into a linked entry" o.kind = OpFold & table[l].parent != l;
      table[l].stats := Combine(table[l].stats, o.stats);
      if o.kind = OpWalkFold then
        walkFoldPending[l] := walkFoldPending[l] - 1;
      end;

    case OpHop:
      if walked[l] | responseValid then
        error "unexpected find read";
      end;
      assert unionPhase = UnionWaitA | unionPhase = UnionWaitB "hop response with no find";
      responseValid := true;
      responseParent := table[l].parent;

    case OpCompress:
      if table[l].parent = l then
        error "compress of a root";
      end;
      assert o.target < l "compress upwards";
      cover "path compressed" true;
      table[l].parent := o.target;

    case OpLink:
      if table[l].parent != l then
        error "link of a non-root";
      end;
      if table[o.target].parent != o.target then
        error "link under a non-root";
      end;
      assert unionPhase = UnionWaitLink & !responseValid "link response with no link";
      responseValid := true;
      responseStats := table[l].stats;
      table[l].parent := o.target;
      table[l].stats := EmptyStats();

    case OpWalk:
      if walked[l] then
        error "second walk read";
      end;
      if walkFoldPending[l] > 0 then
        error "walk read ahead of a fold to it";
      end;
      found := false;
      for i: WindowIndex do
        if i < windowCount then
          if window[i].label = l & !window[i].ready then
            window[i].ready := true;
            window[i].parent := table[l].parent;
            window[i].stats := Combine(window[i].stats, table[l].stats);
            found := true;
          end;
        end;
      end;
      if !found then
        error "walk data with no window slot";
      end;
      walked[l] := true;
      table[l] := InitialEntry(l);
    end;
  end;
end;

-- resolve walk
rule "walk start"
  phase = Ended & mergeCount = 0 & foldCount = 0 & unionPhase = UnionIdle &
  channel[0].count = 0 & channel[1].count = 0
==>
begin
  -- every object has exactly one root, its smallest label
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

rule "walk issue"
  phase = Walking & walkNext >= 0 & windowCount < WindowSize &
  walkFoldPending[walkNext] = 0 & ChannelFree(BankOf(walkNext))
==>
begin
  Send(OpWalk, walkNext, walkNext, EmptyStats());
  window[windowCount].label := walkNext;
  window[windowCount].ready := false;
  window[windowCount].stats := EmptyStats();
  windowCount := windowCount + 1;
  walkNext := walkNext - 1;
end;

-- the oldest slot leaves once read, its fold placed or its descriptor sent
rule "walk leave"
  phase = Walking & windowCount > 0 & window[0].ready
==>
var e: Slot;
    placed: boolean;
    expected: Stats;
begin
  e := window[0];
  placed := true;
  if e.parent = e.label then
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
  elsif e.stats.count > 0 then
    assert e.parent < e.label "parent above its child";
    if WindowHolds(e.parent) then
      for i: WindowIndex do
        if i < windowCount then
          if window[i].label = e.parent then
            cover "fold into a window slot" true;
            window[i].stats := Combine(window[i].stats, e.stats);
          end;
        end;
      end;
    elsif ChannelFree(BankOf(e.parent)) then
      assert e.parent <= walkNext "fold below the window to a label already read";
      Send(OpWalkFold, e.parent, e.parent, e.stats);
      walkFoldPending[e.parent] := walkFoldPending[e.parent] + 1;
      cover "walk fold below the window" true;
    else
      placed := false;
    end;
  end;
  if placed then
    for i: WindowIndex do
      if i + 1 < windowCount then
        window[i] := window[i + 1];
      end;
    end;
    windowCount := windowCount - 1;
    undefine window[windowCount];
  end;
end;

-- end-of-plane record, table clean for the next plane
rule "walk end"
  phase = Walking & walkNext = -1 & windowCount = 0 & channel[0].count = 0 &
  channel[1].count = 0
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
  end;
  assert emittedCount = totalFolded "pixels lost or counted twice";
  phase := Idle;
  ResetPlane();
end;

-- credit accounting over the words in flight
function MergeReserved(): 0..WordsInFlight*QueueDepth;
var total: 0..WordsInFlight*QueueDepth;
begin
  total := 0;
  for i: WordIndex do
    if i < wordCount then
      total := total + words[i].mergeBound;
    end;
  end;
  return total;
end;

function FoldReserved(): 0..WordsInFlight*QueueDepth;
var total: 0..WordsInFlight*QueueDepth;
begin
  total := 0;
  for i: WordIndex do
    if i < wordCount then
      total := total + words[i].foldBound;
    end;
  end;
  return total;
end;

invariant "merge credits add up to the depth"
  mergeFree + mergeReturn + mergeCount + MergeReserved() = QueueDepth;

invariant "fold credits add up to the depth"
  foldFree + foldReturn + foldCount + FoldReserved() = QueueDepth;

-- a word with the full bound can always be admitted again
liveness "every credit returns"
  mergeFree = QueueDepth & foldFree = QueueDepth;

-- pixel conservation while the plane is in flight
function PixelsHeld(): 0..255;
var total: 0..255;
begin
  total := emittedCount;
  if unionPhase = UnionMove then
    total := total + unionMoved.count;
  end;
  if responseValid & unionPhase = UnionWaitLink then
    total := total + responseStats.count;
  end;
  for l: Label do
    total := total + table[l].stats.count;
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
  for b: Bank do
    for i: ChannelIndex do
      if i < channel[b].count then
        if channel[b].slots[i].kind = OpFold | channel[b].slots[i].kind = OpMove |
           channel[b].slots[i].kind = OpWalkFold then
          total := total + channel[b].slots[i].stats.count;
        end;
      end;
    end;
  end;
  return total;
end;

invariant "pixels conserved"
  (phase = Streaming | phase = Ended | phase = Walking) -> PixelsHeld() = totalFolded;

invariant "parent below its child"
  (phase = Streaming | phase = Ended) ->
  forall l: Label do l < allocated -> table[l].parent <= l end;

-- Miss, fault, reclaim and invalidation messages of the Illkirch-MTT tracker

const
  ROB_DEPTH: 1;
  PAGE_LAST: 2;
  ENTRY_COUNT: 2;
  LEAF_COUNT: 2;
  WAY_COUNT: 1;

  -- One table change per run keeps make model within five minutes.
  CHANGE_COUNT: 1;

  -- group beats with an error (SLVERR) per run
  ERROR_COUNT: 1;

  -- Deliberate faults, each false here. Setting one to true makes the run
  -- fail.
  -- A read issued again while its invalidation is active is marked stale
  -- again (Design review row S2, before its fix).
  BUG_REFETCH_STALE: false;
  -- The confirm of an entry that a mark turned direct is still a confirm,
  -- and leaves the old leaf in a valid way behind the slot pass.
  BUG_CONFIRM_OF_DIRECT: false;
  -- The idle sweep ignores the leaves that tracker entries hold, at the pass
  -- and again when the engine takes its victim.
  BUG_SWEEP_IGNORES_HOLDS: false;
  -- Only the waiting victim is not checked again.
  BUG_SWEEP_VICTIM_UNCHECKED: false;
  -- The tracker sees a first beat's error a cycle late, so the next beat may
  -- be presented, and the crossbar pairs its held first beat with any
  -- presented second beat of the group and keeps it until one comes.
  BUG_FILL_ACROSS_READS: false;

type
  PortId: 0..1;
  EntryId: scalarset(ENTRY_COUNT);
  LeafId: scalarset(LEAF_COUNT);
  WayId: 0..WAY_COUNT-1;
  Region: 0..1;
  Offset: 0..1;
  Page: 0..PAGE_LAST;
  RobIndex: 0..ROB_DEPTH-1;
  RobCount: 0..ROB_DEPTH;
  BeatCount: 0..2;

  -- BusError is only ever a response
  Mapping: enum { NotPresent, MapA, MapB, BusError };

  -- A direct entry (rule I4) trusts no leaf: it reads the slot and then the
  -- group from the slot's table, answers, and fills nothing (P5). An owner
  -- holds the pending way and leaf that it reserved. In Confirm its slot
  -- read is back and its confirm is offered to the slot cache, so it no
  -- longer counts as allocating (I2).
  EntryState: enum { Free, WaitSlot, SlotRead, Confirm, PteRead, Held };
  Entry: record
    state: EntryState;
    page: Page;
    leaf: LeafId;
    owner: boolean;
    direct: boolean;
    stale: boolean;
    restart: boolean;
    region_fault: boolean;
  end;

  ReadKind: enum { NoRead, SlotFetch, GroupFetch };
  Read: record
    kind: ReadKind;
    sampled: boolean;
    slot_present: boolean;
    data: array[Offset] of Mapping;
    beats: BeatCount;
    errored: boolean;
    first_presented: boolean;
  end;

  WayState: enum { WayInvalid, WayPending, WayValid };
  Way: record
    state: WayState;
    region: Region;
    leaf: LeafId;
  end;

  Leaf: record
    allocated: boolean;
    region: Region;
  end;

  BankEntry: record
    valid: boolean;
    leaf: LeafId;
    value: Mapping;
  end;

  SlotState: enum { Waiting, Ready };
  RobSlot: record
    state: SlotState;
    page: Page;
    entry: EntryId;
    retry: boolean;
    result: Mapping;
    drain: boolean;
    forbid: Mapping;
  end;

  Port: record
    count: RobCount;
    rob: array[RobIndex] of RobSlot;
  end;

  Phase: enum { Clean, Changed, Removing };

var
  -- block
  port: array[PortId] of Port;
  entry: array[EntryId] of Entry;
  axi_read: array[EntryId] of Read;
  way: array[WayId] of Way;
  leaf: array[LeafId] of Leaf;
  bank: array[Page] of BankEntry;
  inval_active: boolean;
  inval_purged: boolean;
  inval_first: Page;
  inval_last: Page;
  victim_valid: boolean;
  victim: LeafId;
  errors_left: 0..ERROR_COUNT;

  -- crossbar: the held first beat of a group (region 0), and the entry
  -- whose read presented it. The value is kept apart only when the held
  -- beat can outlive its read.
  held_valid: boolean;
  held_entry: EntryId;
  held_value: Mapping;

  -- host memory and driver
  host_pte: array[Page] of Mapping;
  host_slot: array[Region] of boolean;
  page_event: array[Page] of boolean;
  region_event: array[Region] of boolean;

  -- checker: the last change of each page, until an invalidation removes it
  phase: array[Page] of Phase;
  old: array[Page] of Mapping;
  slot_phase: array[Region] of Phase;
  fault_cleared: array[Page] of boolean;
  slot_change: boolean;
  changes_left: 0..CHANGE_COUNT;

-- Region 0 holds pages 0 and 1 (one PTE group of two beats), region 1
-- holds page 2 alone.

function RegionOf(p: Page): Region;
begin
  return p / 2;
end;

function OffsetOf(p: Page): Offset;
begin
  return p % 2;
end;

function PageOf(r: Region; o: Offset): Page;
begin
  return r * 2 + o;
end;

function LastOffset(r: Region): Offset;
begin
  if r * 2 + 1 <= PAGE_LAST then
    return 1;
  end;
  return 0;
end;

function Effective(p: Page): Mapping;
begin
  if host_slot[RegionOf(p)] then
    return host_pte[p];
  end;
  return NotPresent;
end;

function InRange(p: Page): boolean;
begin
  return inval_first <= p & p <= inval_last;
end;

function RegionOverlaps(r: Region): boolean;
begin
  return exists q: Page do RegionOf(q) = r & InRange(q) end;
end;

function RegionCovered(r: Region): boolean;
begin
  return forall q: Page do RegionOf(q) = r -> InRange(q) end;
end;

-- a miss in a region wholly in the active range (rule I4)
function FreshRegion(r: Region): boolean;
begin
  return inval_active & RegionCovered(r);
end;

-- The driver changes one PTE or slot at a time and invalidates it before
-- the next change.
function AllClean(): boolean;
begin
  return (forall p: Page do phase[p] = Clean end) &
         (forall r: Region do slot_phase[r] = Clean end);
end;

-- a page made present by the last change (of its PTE or of its slot)
function JustMapped(p: Page): boolean;
begin
  return phase[p] = Changed & old[p] = NotPresent;
end;

-- Entries

function RegionHold(e: EntryId): boolean;
begin
  return entry[e].state = Held & entry[e].region_fault;
end;

function PageHold(e: EntryId): boolean;
begin
  return entry[e].state = Held & !entry[e].region_fault;
end;

function RegionHeld(r: Region): boolean;
begin
  return exists f: EntryId do RegionHold(f) & RegionOf(entry[f].page) = r end;
end;

procedure ClearEntry(e: EntryId);
begin
  assert axi_read[e].kind = NoRead "entry freed with a read outstanding";
  entry[e].state := Free;
  undefine entry[e].page;
  undefine entry[e].leaf;
  undefine entry[e].owner;
  undefine entry[e].direct;
  undefine entry[e].stale;
  undefine entry[e].restart;
  undefine entry[e].region_fault;
end;

procedure IssueRead(e: EntryId; kind: ReadKind);
begin
  assert axi_read[e].kind = NoRead "second read on one AXI ID";
  axi_read[e].kind := kind;
  if kind = SlotFetch then
    axi_read[e].sampled := false;
  end;
  axi_read[e].beats := 0;
  axi_read[e].errored := false;
  axi_read[e].first_presented := false;
  entry[e].stale := false;
  entry[e].restart := false;
end;

procedure EndRead(e: EntryId);
begin
  undefine axi_read[e];
  axi_read[e].kind := NoRead;
end;

procedure WriteBank(q: Page; l: LeafId; value: Mapping);
begin
  if value = NotPresent then
    bank[q].valid := false;
    undefine bank[q].leaf;
    undefine bank[q].value;
  else
    bank[q].valid := true;
    bank[q].leaf := l;
    bank[q].value := value;
  end;
end;

procedure SetReady(x: PortId; i: RobIndex; retry: boolean; value: Mapping);
begin
  port[x].rob[i].state := Ready;
  undefine port[x].rob[i].entry;
  port[x].rob[i].retry := retry;
  if retry then
    undefine port[x].rob[i].result;
  else
    port[x].rob[i].result := value;
  end;
end;

procedure AnswerEntry(e: EntryId; retry: boolean; value: Mapping);
begin
  for x: PortId do
    for i: RobIndex do
      if i < port[x].count then
        if port[x].rob[i].state = Waiting then
          if port[x].rob[i].entry = e then
            SetReady(x, i, retry, value);
          end;
        end;
      end;
    end;
  end;
end;

procedure Hold(e: EntryId; region_fault: boolean);
begin
  entry[e].state := Held;
  entry[e].region_fault := region_fault;
  undefine entry[e].leaf;
  undefine entry[e].owner;
  undefine entry[e].direct;
  undefine entry[e].stale;
  undefine entry[e].restart;
  if region_fault then
    region_event[RegionOf(entry[e].page)] := true;
  else
    page_event[entry[e].page] := true;
  end;
end;

procedure StartPteRead(e: EntryId; l: LeafId);
begin
  entry[e].state := PteRead;
  entry[e].leaf := l;
  entry[e].owner := false;
  entry[e].direct := false;
  IssueRead(e, GroupFetch);
end;

-- the direct path: key context and slot, then the group from the slot
procedure StartDirect(e: EntryId);
begin
  entry[e].state := SlotRead;
  undefine entry[e].leaf;
  entry[e].owner := false;
  entry[e].direct := true;
  IssueRead(e, SlotFetch);
end;

-- An owner gives its pending way and leaf back.
procedure Release(e: EntryId);
begin
  for w: WayId do
    if way[w].state = WayPending & way[w].leaf = entry[e].leaf then
      way[w].state := WayInvalid;
      undefine way[w].region;
      undefine way[w].leaf;
    end;
  end;
  leaf[entry[e].leaf].allocated := false;
  undefine leaf[entry[e].leaf].region;
  entry[e].owner := false;
  undefine entry[e].leaf;
end;

-- An entry holds its leaf against the idle sweep from the reserve (owner)
-- or from taking it until its group read is back.
function HoldsLeaf(e: EntryId; l: LeafId): boolean;
begin
  return entry[e].state != Free & entry[e].state != Held &
         !isundefined(entry[e].leaf) & entry[e].leaf = l &
         (entry[e].owner | (entry[e].state = PteRead & !entry[e].direct));
end;

function LeafHeld(l: LeafId): boolean;
begin
  return exists e: EntryId do HoldsLeaf(e, l) end;
end;

-- Purge by leaf: slot cache (and the context caches, its copies), banks,
-- tracker
procedure Reclaim(l: LeafId; sweep: boolean);
begin
  if sweep then
    assert !LeafHeld(l) "idle sweep reclaims a leaf that a tracker entry holds (S1)";
  end;
  for w: WayId do
    if way[w].state = WayValid & way[w].leaf = l then
      way[w].state := WayInvalid;
      undefine way[w].region;
      undefine way[w].leaf;
    end;
  end;
  for p: Page do
    if bank[p].valid & bank[p].leaf = l then
      bank[p].valid := false;
      undefine bank[p].leaf;
      undefine bank[p].value;
    end;
  end;
  for e: EntryId do
    if entry[e].state = PteRead & !entry[e].direct & entry[e].leaf = l then
      entry[e].stale := true;
      entry[e].restart := true;
    end;
  end;
  leaf[l].allocated := false;
  undefine leaf[l].region;
end;

-- Slot set full: the victim is a valid way, whose leaf is reclaimed at once
-- unless the engine is busy with an invalidation.
procedure SetFull();
var
  done: boolean;
begin
  done := inval_active;
  for w: WayId do
    if !done & way[w].state = WayValid then
      done := true;
      Reclaim(way[w].leaf, false);
    end;
  end;
end;

-- Slot-cache lookup for an entry whose page is set. It returns false for a
-- RETRY (no free leaf, or a full set, which starts a set-full reclaim).
function StartLookup(e: EntryId): boolean;
var
  r: Region;
  free_leaf: boolean;
  l: LeafId;
begin
  r := RegionOf(entry[e].page);
  if FreshRegion(r) then
    StartDirect(e);
    return true;
  end;
  entry[e].owner := false;
  entry[e].direct := false;
  for w: WayId do
    if way[w].state = WayValid & way[w].region = r then
      StartPteRead(e, way[w].leaf);
      return true;
    end;
  end;
  for w: WayId do
    if way[w].state = WayPending & way[w].region = r then
      entry[e].state := WaitSlot;
      undefine entry[e].leaf;
      return true;
    end;
  end;

  -- reserve a leaf and a way
  free_leaf := false;
  for f: LeafId do
    if !leaf[f].allocated then
      free_leaf := true;
      l := f;
    end;
  end;
  if !free_leaf then
    return false;
  end;
  for w: WayId do
    if way[w].state = WayInvalid then
      leaf[l].allocated := true;
      leaf[l].region := r;
      way[w].state := WayPending;
      way[w].region := r;
      way[w].leaf := l;
      entry[e].state := SlotRead;
      entry[e].leaf := l;
      entry[e].owner := true;
      IssueRead(e, SlotFetch);
      return true;
    end;
  end;
  SetFull();
  return false;
end;

-- The waiters of a leader that gave its way back start again from the
-- reserve.
procedure RestartWaiters(r: Region);
begin
  for f: EntryId do
    if entry[f].state = WaitSlot & RegionOf(entry[f].page) = r then
      if !StartLookup(f) then
        AnswerEntry(f, true, NotPresent);
        ClearEntry(f);
      end;
    end;
  end;
end;

-- Request acceptance, lookup and miss

procedure Miss(x: PortId; i: RobIndex; p: Page);
var
  found: boolean;
begin
  -- merge
  found := false;
  for e: EntryId do
    if !found & entry[e].state != Free then
      if RegionHold(e) & RegionOf(entry[e].page) = RegionOf(p) then
        found := true;
        SetReady(x, i, false, NotPresent);
      elsif !RegionHold(e) & entry[e].page = p then
        found := true;
        if entry[e].state = Held then
          SetReady(x, i, false, NotPresent);
        else
          port[x].rob[i].state := Waiting;
          port[x].rob[i].entry := e;
        end;
      end;
    end;
  end;
  if found then
    return;
  end;

  -- allocate
  for e: EntryId do
    if !found & entry[e].state = Free then
      found := true;
      entry[e].page := p;
      entry[e].region_fault := false;
      if StartLookup(e) then
        port[x].rob[i].state := Waiting;
        port[x].rob[i].entry := e;
        return;
      end;
      ClearEntry(e);
    end;
  end;

  -- no entry, no leaf or no way
  SetReady(x, i, true, NotPresent);
end;

procedure Accept(x: PortId; p: Page);
var
  i: RobIndex;
  l: LeafId;
begin
  i := port[x].count;
  port[x].count := port[x].count + 1;
  port[x].rob[i].page := p;
  port[x].rob[i].drain := false;
  undefine port[x].rob[i].forbid;
  if phase[p] = Removing then
    port[x].rob[i].forbid := old[p];
  elsif fault_cleared[p] then
    port[x].rob[i].forbid := NotPresent;
  end;

  -- a request in the active range is a miss (rule I1)
  if inval_active & InRange(p) then
    Miss(x, i, p);
    return;
  end;

  -- slot cache (the context caches are copies of it), then the bank
  for w: WayId do
    if way[w].state = WayValid & way[w].region = RegionOf(p) then
      l := way[w].leaf;
      if bank[p].valid then
        if bank[p].leaf = l then
          SetReady(x, i, false, bank[p].value);
          return;
        end;
      end;
    end;
  end;
  Miss(x, i, p);
end;

ruleset x: PortId; p: Page do
  rule "request"
    port[x].count < ROB_DEPTH
  ==>
  begin
    Accept(x, p);
  end;
end;

-- Misses to different pages in one cycle behave as two single steps, so
-- only the same page is offered to both ports at once.
ruleset x: PortId; y: PortId; p: Page do
  rule "requests on both ports in one cycle"
    x != y & port[x].count < ROB_DEPTH & port[y].count < ROB_DEPTH
  ==>
  begin
    Accept(x, p);
    Accept(y, p);
  end;
end;

-- Responses in request order

ruleset x: PortId do
  rule "response"
    port[x].count > 0 & port[x].rob[0].state = Ready
  ==>
  var
    p: Page;
  begin
    p := port[x].rob[0].page;
    if !port[x].rob[0].retry then
      assert isundefined(port[x].rob[0].forbid) |
             port[x].rob[0].forbid != port[x].rob[0].result
        "response carries a translation removed before it was accepted or answered";
      if phase[p] = Clean & port[x].rob[0].result != BusError then
        assert port[x].rob[0].result = Effective(p)
          "response differs from an unchanged host table";
      end;
    end;
    for i: RobIndex do
      if i + 1 < port[x].count then
        port[x].rob[i] := port[x].rob[i + 1];
      end;
    end;
    port[x].count := port[x].count - 1;
    undefine port[x].rob[port[x].count];
  end;
end;

-- AXI reads. A slot is read from memory some time before its beat comes
-- back; a group is read at its first beat, and its second beat can come
-- back after the driver has changed the table. Beats of one ID stay in
-- order, beats of different IDs interleave freely.

ruleset e: EntryId do
  rule "host reads the slot"
    axi_read[e].kind = SlotFetch & !axi_read[e].sampled
  ==>
  begin
    axi_read[e].sampled := true;
    axi_read[e].slot_present := host_slot[RegionOf(entry[e].page)];
  end;

  rule "slot beat"
    axi_read[e].kind = SlotFetch & axi_read[e].sampled
  ==>
  var
    r: Region;
    present: boolean;
  begin
    if entry[e].state != SlotRead then
      error "slot beat for an entry that is not reading a slot";
    end;
    r := RegionOf(entry[e].page);
    present := axi_read[e].slot_present;
    EndRead(e);

    if entry[e].stale & entry[e].owner & entry[e].direct then
      -- a mark or region resume redirected the owner (I2, P1)
      Release(e);
      RestartWaiters(r);
      StartDirect(e);
      entry[e].stale := BUG_REFETCH_STALE & inval_active & RegionOverlaps(r);
    elsif entry[e].stale then
      IssueRead(e, SlotFetch);
      entry[e].stale := BUG_REFETCH_STALE & inval_active & RegionOverlaps(r);
    elsif present & entry[e].direct then
      entry[e].state := PteRead;
      IssueRead(e, GroupFetch);
    elsif present then
      -- the leaf context is written and the confirm offered, which ends the
      -- allocation
      entry[e].state := Confirm;
    else
      -- region fault: the reserved leaf and way are given back
      if entry[e].owner then
        Release(e);
      end;
      AnswerEntry(e, false, NotPresent);
      for f: EntryId do
        if entry[f].state = WaitSlot & RegionOf(entry[f].page) = r then
          AnswerEntry(f, false, NotPresent);
          ClearEntry(f);
        end;
      end;

      -- A direct read and an older one of the same region can both find the
      -- slot absent. The second merges into the first one's hold (P2).
      if RegionHeld(r) then
        ClearEntry(e);
      else
        Hold(e, true);
      end;
    end;
  end;

  -- A confirm whose entry a mark has turned direct goes out as a release,
  -- because the slot pass may already have read the set with the way
  -- pending (I2).
  rule "slot cache takes the confirm"
    entry[e].state = Confirm
  ==>
  var
    r: Region;
    l: LeafId;
  begin
    r := RegionOf(entry[e].page);
    l := entry[e].leaf;
    if entry[e].direct & !BUG_CONFIRM_OF_DIRECT then
      Release(e);
      RestartWaiters(r);
      StartDirect(e);
    else
      for w: WayId do
        if way[w].state = WayPending & way[w].leaf = l then
          way[w].state := WayValid;
        end;
      end;
      if entry[e].direct then
        StartDirect(e);
      else
        StartPteRead(e, l);
      end;
      for f: EntryId do
        if entry[f].state = WaitSlot & RegionOf(entry[f].page) = r then
          StartPteRead(f, l);
        end;
      end;
    end;
  end;
end;

-- Group beats, one of which per run may carry an error. Only an error of a
-- read that can fill matters, so it is offered only there. A beat is presented
-- to the crossbar only from a read that is not stale or direct and has had
-- no error, this beat included. The crossbar holds a presented first beat,
-- and the tracker marks the last beat of the read whose first beat is held
-- (paired), which drops the held beat whether it is presented or not.

ruleset e: EntryId; bad: boolean do
  rule "group beat"
    axi_read[e].kind = GroupFetch &
    (!bad | errors_left > 0 & LastOffset(RegionOf(entry[e].page)) = 1 &
            !entry[e].stale & !entry[e].direct)
  ==>
  var
    r: Region;
    value: Mapping;
    b: Offset;
    presented: boolean;
    paired: boolean;
  begin
    if entry[e].state != PteRead then
      error "group beat for an entry that is not reading a group";
    end;
    r := RegionOf(entry[e].page);
    b := axi_read[e].beats;
    if bad then
      errors_left := errors_left - 1;
    end;

    -- the host reads the whole group before the first beat
    if b = 0 then
      for g: Page do
        if RegionOf(g) = r then
          axi_read[e].data[OffsetOf(g)] := host_pte[g];
        end;
      end;
    end;

    presented := !entry[e].direct & !entry[e].stale & !bad &
                 (!axi_read[e].errored | BUG_FILL_ACROSS_READS);
    if bad & !entry[e].stale then
      axi_read[e].errored := true;
    end;

    if b != LastOffset(r) then
      if presented then
        held_valid := true;
        held_entry := e;
        if BUG_FILL_ACROSS_READS then
          held_value := axi_read[e].data[b];
        end;
        axi_read[e].first_presented := true;
      end;
      axi_read[e].beats := b + 1;
      return;
    end;

    -- Last beat. The group is written from both beats of one read without an
    -- error, checked against the ranges as it reaches the crossbar (F1).
    paired := false;
    if b != 0 & held_valid then
      paired := BUG_FILL_ACROSS_READS | held_entry = e;
    end;
    if presented & !(inval_active & RegionOverlaps(r)) then
      assert !axi_read[e].errored "fill written from a read with an error beat (F1)";
      value := axi_read[e].data[b];
      WriteBank(PageOf(r, b), entry[e].leaf, value);
      if paired then
        assert held_entry = e & axi_read[e].first_presented
          "fill written from beats of two reads (F1)";
        if BUG_FILL_ACROSS_READS then
          WriteBank(PageOf(r, 0), entry[e].leaf, held_value);
        else
          WriteBank(PageOf(r, 0), entry[e].leaf, axi_read[e].data[0]);
        end;
      end;
    end;
    if paired & (presented | !BUG_FILL_ACROSS_READS) then
      held_valid := false;
      undefine held_entry;
      undefine held_value;
    end;

    value := axi_read[e].data[OffsetOf(entry[e].page)];
    if axi_read[e].errored then
      value := BusError;
    end;
    EndRead(e);
    if entry[e].stale & entry[e].direct then
      -- a stale read in a region wholly in the range reads the slot again (P3)
      StartDirect(e);
      entry[e].stale := BUG_REFETCH_STALE;
    elsif entry[e].stale & entry[e].restart then
      -- the leaf was freed under the read: look up again as a new miss (P4)
      entry[e].state := WaitSlot;
      undefine entry[e].leaf;
      if RegionHeld(r) then
        AnswerEntry(e, false, NotPresent);
        ClearEntry(e);
      elsif !StartLookup(e) then
        AnswerEntry(e, true, NotPresent);
        ClearEntry(e);
      end;
    elsif entry[e].stale then
      IssueRead(e, GroupFetch);
      entry[e].stale := BUG_REFETCH_STALE & inval_active & RegionOverlaps(r);
    else
      -- answer even when the fill was dropped (rule F2)
      AnswerEntry(e, false, value);
      if value = NotPresent then
        Hold(e, false);
      else
        ClearEntry(e);
      end;
    end;
  end;
end;

-- Idle sweep. At a pass any leaf named by a valid way may have aged out,
-- which covers every interval and age, but not one that a tracker entry
-- holds. The engine takes the victim when it is free and drops it if an
-- entry has taken the leaf by then (S1).

ruleset l: LeafId do
  rule "sweep picks a victim"
    !inval_active & !victim_valid &
    (exists w: WayId do way[w].state = WayValid & way[w].leaf = l end) &
    (BUG_SWEEP_IGNORES_HOLDS | !LeafHeld(l))
  ==>
  begin
    victim_valid := true;
    victim := l;
  end;
end;

rule "engine takes the sweep's victim"
  victim_valid & !inval_active
==>
var
  l: LeafId;
  named: boolean;
begin
  l := victim;
  victim_valid := false;
  undefine victim;
  named := exists w: WayId do way[w].state = WayValid & way[w].leaf = l end;
  if named & (BUG_SWEEP_IGNORES_HOLDS | BUG_SWEEP_VICTIM_UNCHECKED | !LeafHeld(l)) then
    Reclaim(l, true);
  end;
end;

-- Invalidation: acceptance and the mark at the tracker (I2), purge (slot
-- pass, bank pass, leaves freed), completion after the drain

procedure AcceptInvalidation(first: Page; last: Page);
begin
  inval_active := true;
  inval_purged := false;
  inval_first := first;
  inval_last := last;

  -- a changed slot is removed only by a range over its whole region
  for p: Page do
    if InRange(p) & phase[p] = Changed then
      if !slot_change | RegionCovered(RegionOf(p)) then
        phase[p] := Removing;
      end;
    end;
  end;
  for r: Region do
    if slot_phase[r] = Changed & RegionCovered(r) then
      slot_phase[r] := Removing;
    end;
  end;

  -- An owner is still allocating and turns direct on any overlap. Once its
  -- confirm is offered it is found as a non-owner, which only a mark over
  -- the whole region turns direct.
  for e: EntryId do
    switch entry[e].state
    case SlotRead:
      if RegionOverlaps(RegionOf(entry[e].page)) then
        entry[e].stale := true;
        entry[e].direct := true;
      end;
    case Confirm:
      if RegionCovered(RegionOf(entry[e].page)) then
        entry[e].direct := true;
      end;
    case WaitSlot:
      if RegionCovered(RegionOf(entry[e].page)) then
        StartDirect(e);
      end;
    case PteRead:
      if RegionOverlaps(RegionOf(entry[e].page)) then
        entry[e].stale := true;
      end;
      if RegionCovered(RegionOf(entry[e].page)) then
        entry[e].direct := true;
      end;
    case Held:
      if entry[e].region_fault then
        if RegionOverlaps(RegionOf(entry[e].page)) then
          ClearEntry(e);
        end;
      elsif InRange(entry[e].page) then
        ClearEntry(e);
      end;
    else
    end;
  end;
end;

rule "purge"
  inval_active & !inval_purged
==>
begin
  inval_purged := true;

  -- slot pass: a region wholly in the range loses its way, and its leaf is
  -- freed (with the bank pass and the stale marks of Reclaim)
  for w: WayId do
    if way[w].state = WayValid then
      if RegionCovered(way[w].region) then
        Reclaim(way[w].leaf, false);
      end;
    end;
  end;

  -- bank pass
  for p: Page do
    if InRange(p) & bank[p].valid then
      bank[p].valid := false;
      undefine bank[p].leaf;
      undefine bank[p].value;
    end;
  end;

  -- every request accepted and not yet answered is drained
  for x: PortId do
    for i: RobIndex do
      if i < port[x].count then
        port[x].rob[i].drain := true;
      end;
    end;
  end;
end;

rule "complete invalidation"
  inval_active & inval_purged &
  forall x: PortId do forall i: RobIndex do
    i < port[x].count -> !port[x].rob[i].drain
  end end
==>
begin
  for p: Page do
    if InRange(p) & phase[p] = Removing then
      for x: PortId do
        for i: RobIndex do
          if i < port[x].count then
            if port[x].rob[i].page = p then
              port[x].rob[i].forbid := old[p];
            end;
          end;
        end;
      end;
      phase[p] := Clean;
      undefine old[p];
      fault_cleared[p] := false;
    end;
  end;
  for r: Region do
    if slot_phase[r] = Removing then
      slot_phase[r] := Clean;
    end;
  end;
  if AllClean() then
    slot_change := false;
  end;
  inval_active := false;
  undefine inval_purged;
  undefine inval_first;
  undefine inval_last;
end;

-- A resume is decoded while an invalidation drains. A read in flight may
-- have sampled the table before the driver fixed it, so it is marked stale
-- like an invalidation's (P1). Here a group is a region. A region resume
-- also turns an allocating owner direct, but leaves an entry whose confirm
-- is offered to finish.
procedure Resume(region_resume: boolean; p: Page);
var
  r: Region;
begin
  r := RegionOf(p);
  for e: EntryId do
    if RegionHold(e) & region_resume & RegionOf(entry[e].page) = r then
      ClearEntry(e);
    elsif PageHold(e) & !region_resume & entry[e].page = p then
      ClearEntry(e);
    elsif entry[e].state = SlotRead & RegionOf(entry[e].page) = r then
      entry[e].stale := true;
      if region_resume & entry[e].owner then
        entry[e].direct := true;
      end;
    elsif entry[e].state = PteRead & RegionOf(entry[e].page) = r then
      entry[e].stale := true;
    end;
  end;
  for q: Page do
    if RegionOf(q) = r & (region_resume | q = p) then
      if JustMapped(q) & slot_change = region_resume then
        fault_cleared[q] := true;
      end;
    end;
  end;
end;

-- Driver: changes the host tables, then invalidates. It resumes a page or
-- region after its event, or at once after mapping it, even before the
-- event has arrived.

-- A PTE is changed to MapB or unmapped. Mapping page 0 to MapA would only
-- mirror MapB.
ruleset p: Page; v: Mapping do
  rule "driver changes a PTE"
    changes_left > 0 & host_slot[RegionOf(p)] & AllClean() &
    host_pte[p] != v & v != MapA & v != BusError
  ==>
  begin
    changes_left := changes_left - 1;
    old[p] := host_pte[p];
    phase[p] := Changed;
    slot_change := false;
    host_pte[p] := v;
    fault_cleared[p] := false;
    for x: PortId do
      for i: RobIndex do
        if i < port[x].count then
          if port[x].rob[i].page = p then
            if !isundefined(port[x].rob[i].forbid) then
              if port[x].rob[i].forbid = v then
                undefine port[x].rob[i].forbid;
              end;
            end;
          end;
        end;
      end;
    end;
  end;
end;

ruleset r: Region do
  rule "driver changes a slot"
    changes_left > 0 & AllClean()
  ==>
  var
    before: array[Page] of Mapping;
  begin
    for q: Page do
      before[q] := Effective(q);
    end;
    changes_left := changes_left - 1;
    host_slot[r] := !host_slot[r];
    slot_change := true;
    slot_phase[r] := Changed;
    for q: Page do
      if Effective(q) != before[q] then
        old[q] := before[q];
        phase[q] := Changed;
        fault_cleared[q] := false;
        for x: PortId do
          for i: RobIndex do
            if i < port[x].count then
              if port[x].rob[i].page = q then
                if !isundefined(port[x].rob[i].forbid) then
                  if port[x].rob[i].forbid = Effective(q) then
                    undefine port[x].rob[i].forbid;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  rule "driver resumes a region"
    region_event[r] |
    slot_change & exists q: Page do RegionOf(q) = r & JustMapped(q) end
  ==>
  begin
    region_event[r] := false;
    Resume(true, PageOf(r, 0));
  end;
end;

ruleset p: Page do
  rule "driver resumes a page"
    page_event[p] | !slot_change & JustMapped(p)
  ==>
  begin
    page_event[p] := false;
    Resume(false, p);
  end;
end;

-- Ranges lie in one region or cover both, and a range that covers no
-- changed page removes nothing the checker can see, so it is not offered.
-- A second invalidation would wait in the command register, which is left
-- out: nothing waits on it.
ruleset first: Page; last: Page do
  rule "driver invalidates a range"
    !inval_active & first <= last &
    (RegionOf(first) = RegionOf(last) | first = 0 & last = PAGE_LAST) &
    ((exists p: Page do first <= p & p <= last & phase[p] = Changed end) |
     (exists p: Page do first <= p & p <= last & slot_phase[RegionOf(p)] = Changed end))
  ==>
  begin
    AcceptInvalidation(first, last);
  end;
end;

startstate
begin
  for x: PortId do
    port[x].count := 0;
    undefine port[x].rob;
  end;
  for e: EntryId do
    entry[e].state := Free;
    undefine entry[e].page;
    undefine entry[e].leaf;
    undefine entry[e].owner;
    undefine entry[e].direct;
    undefine entry[e].stale;
    undefine entry[e].restart;
    undefine entry[e].region_fault;
    undefine axi_read[e];
    axi_read[e].kind := NoRead;
  end;
  for w: WayId do
    way[w].state := WayInvalid;
    undefine way[w].region;
    undefine way[w].leaf;
  end;
  for l: LeafId do
    leaf[l].allocated := false;
    undefine leaf[l].region;
  end;
  for p: Page do
    bank[p].valid := false;
    undefine bank[p].leaf;
    undefine bank[p].value;
    host_pte[p] := MapA;
    page_event[p] := false;
    phase[p] := Clean;
    undefine old[p];
    fault_cleared[p] := false;
  end;
  for r: Region do
    host_slot[r] := true;
    region_event[r] := false;
    slot_phase[r] := Clean;
  end;
  slot_change := false;
  changes_left := CHANGE_COUNT;
  inval_active := false;
  undefine inval_purged;
  undefine inval_first;
  undefine inval_last;
  victim_valid := false;
  undefine victim;
  errors_left := ERROR_COUNT;
  held_valid := false;
  undefine held_entry;
  undefine held_value;

  -- Page 0 and region 1 start unmapped, so that one change can map them.
  -- Page 1 is mapped: its beat is the second, which can lag the read.
  host_pte[0] := NotPresent;
  host_slot[1] := false;
end;

-- Ownership and naming

invariant "one entry per page"
  forall e: EntryId do forall f: EntryId do
    (e != f & entry[e].state != Free & entry[f].state != Free &
     !RegionHold(e) & !RegionHold(f)) -> entry[e].page != entry[f].page
  end end;

invariant "one held fault, so one event, per page and region"
  forall e: EntryId do forall f: EntryId do
    e != f ->
      !(RegionHold(e) & RegionHold(f) &
        RegionOf(entry[e].page) = RegionOf(entry[f].page)) &
      !(PageHold(e) & PageHold(f) & entry[e].page = entry[f].page)
  end end;

invariant "a leaf is named by exactly one valid or pending way, or is free"
  forall l: LeafId do
    (leaf[l].allocated ->
      exists w: WayId do way[w].state != WayInvalid & way[w].leaf = l &
        way[w].region = leaf[l].region end) &
    (!leaf[l].allocated ->
      forall w: WayId do way[w].state != WayInvalid -> way[w].leaf != l end)
  end;

invariant "a pending way is the reservation of exactly one owner"
  (forall w: WayId do
    way[w].state = WayPending ->
      exists e: EntryId do
        (entry[e].state = SlotRead | entry[e].state = Confirm) &
        entry[e].owner & entry[e].leaf = way[w].leaf
      end
  end) &
  (forall e: EntryId do
    ((entry[e].state = SlotRead | entry[e].state = Confirm) & entry[e].owner) ->
      (exists w: WayId do
        way[w].state = WayPending & way[w].leaf = entry[e].leaf &
        way[w].region = RegionOf(entry[e].page)
      end) &
      forall f: EntryId do
        (f != e & (entry[f].state = SlotRead | entry[f].state = Confirm)) ->
          !(entry[f].owner & entry[f].leaf = entry[e].leaf)
      end
  end);

invariant "no valid way names a slot that an invalidation has removed"
  forall w: WayId do
    way[w].state = WayValid ->
      (host_slot[way[w].region] | slot_phase[way[w].region] != Clean)
  end;

invariant "banks hold the host mapping of every unchanged page"
  forall p: Page do
    (phase[p] = Clean & bank[p].valid) -> bank[p].value = Effective(p)
  end;

invariant "bank entries name a live leaf of their region"
  forall p: Page do
    bank[p].valid -> (leaf[bank[p].leaf].allocated &
                      leaf[bank[p].leaf].region = RegionOf(p))
  end;

invariant "waiting requests name a working entry"
  forall x: PortId do forall i: RobIndex do
    (i < port[x].count & port[x].rob[i].state = Waiting) ->
      (entry[port[x].rob[i].entry].state != Free &
       entry[port[x].rob[i].entry].state != Held &
       entry[port[x].rob[i].entry].page = port[x].rob[i].page)
  end end;

-- Progress: from every state, one in which no request waits on the tracker
-- and no invalidation is active can be reached. Answered requests can
-- always leave.

liveness "requests answered and invalidations completed"
  forall x: PortId do forall i: RobIndex do
    i < port[x].count -> port[x].rob[i].state = Ready
  end end &
  !inval_active;

-- Collisions the run must reach

cover "both ports wait on one entry"
  exists e: EntryId do
    forall x: PortId do exists i: RobIndex do
      i < port[x].count & port[x].rob[i].state = Waiting & port[x].rob[i].entry = e
    end end
  end;

cover "two entries fetch one group"
  exists e: EntryId do exists f: EntryId do
    e != f & entry[e].state = PteRead & entry[f].state = PteRead &
    RegionOf(entry[e].page) = RegionOf(entry[f].page)
  end end;

cover "invalidation marks a reading entry stale"
  inval_active & exists e: EntryId do
    (entry[e].state = PteRead | entry[e].state = SlotRead) & entry[e].stale
  end;

cover "leaf reclaimed under a read"
  exists e: EntryId do entry[e].state = PteRead & entry[e].restart end;

cover "direct read in a region wholly in the range"
  exists e: EntryId do entry[e].state = PteRead & entry[e].direct end;

cover "mark redirects an allocating owner"
  exists e: EntryId do entry[e].state = SlotRead & entry[e].owner & entry[e].direct end;

cover "mark finds an offered confirm, which goes out as a release"
  exists e: EntryId do entry[e].state = Confirm & entry[e].direct end;

cover "offered confirm finishes under a mark over part of its region"
  inval_active & exists e: EntryId do
    entry[e].state = Confirm & !entry[e].direct &
    RegionOverlaps(RegionOf(entry[e].page)) & !RegionCovered(RegionOf(entry[e].page))
  end;

cover "sweep victim waits while an entry takes its leaf"
  victim_valid & LeafHeld(victim);

cover "completion waits for a miss accepted before the purge"
  inval_active & inval_purged & exists x: PortId do
    port[x].count > 0 & port[x].rob[0].state = Waiting & port[x].rob[0].drain
  end;

cover "region fault held"
  exists e: EntryId do RegionHold(e) end;

cover "entry waits for a region being allocated"
  exists e: EntryId do entry[e].state = WaitSlot end;

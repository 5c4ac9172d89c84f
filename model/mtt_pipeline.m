-- Hit pipeline, fill path and purge of the Illkirch-MTT, cycle by cycle

const
  DEPTH: 2;

  -- Edge (counted from acceptance) of the register loaded after a port
  -- compares its request with the invalidation range. The range reaches
  -- the ports at A + 3, so any edge before t0 + 4 lets the request accepted
  -- at A hit.
  RANGE_EDGE: 4;

  -- Deliberate fault (Design review row R2, before its fix): a fill is checked
  -- only when it leaves F1, and the purge does not wait for the fill
  -- stations. Set it to true to see the model fail.
  BUG_CHECK_AT_F1_ONLY: false;

type
  PortId: 0..1;
  Page: 0..1;
  Slot: 0..DEPTH-1;
  Count: 0..DEPTH;
  Stage: 0..5;
  Offer: 0..2;
  CommandChoice: 0..2;

  Mapping: enum { MapA, MapB, Retry };
  Status: enum { Lookup, Hit, Miss, Answered, Done };

  -- stage k: the register loaded at t0 + k (5: waiting in the reorder buffer)
  Request: record
    page: Page;
    stage: Stage;
    status: Status;
    value: Mapping;
    forced: boolean;
    linked: boolean;
    after: boolean;
    drain: boolean;
  end;

  Port: record
    count: Count;
    request: array[Slot] of Request;
    lost: boolean;
  end;

  Message: record
    valid: boolean;
    page: Page;
  end;

  BankEntry: record
    valid: boolean;
    value: Mapping;
  end;

  Phase: enum { Idle, Accepted, Station, WaitFills, SlotPass, BankPass, Drain };

var
  -- ports and banks (page p is in bank p)
  port: array[PortId] of Port;
  priority: array[Page] of PortId;
  ready_drop: boolean;
  bank: array[Page] of BankEntry;

  -- tracker, one entry
  miss_station: array[PortId] of Message;
  entry_busy: boolean;
  entry_page: Page;
  entry_stale: boolean;
  entry_generation: boolean;
  entry_reading: boolean;

  -- AXI read and fill stations: beats land in the input register, F1
  -- collects the group, F2 holds it until a freed cycle at both banks
  beats_returned: 0..2;
  host_read: array[Page] of Mapping;
  pin_valid: boolean;
  pin_beat: Page;
  pin_value: Mapping;
  f1_beats: 0..2;
  f1_data: array[Page] of Mapping;
  f2_valid: boolean;
  f2_data: array[Page] of Mapping;
  f2_generation: boolean;

  leaf_generation: boolean;

  -- invalidation engine and range registers
  phase: Phase;
  tracker_range: boolean;
  port_range: boolean;
  range_first: Page;
  range_last: Page;
  issued: boolean;

  -- host memory and checker
  host: array[Page] of Mapping;
  changed: Page;
  old_value: Mapping;
  purged: boolean;
  completed: boolean;

function InRange(p: Page): boolean;
begin
  return range_first <= p & p <= range_last;
end;

-- Port x's request in the input register loses the bank this cycle
function Loses(x: PortId): boolean;
begin
  return exists a: Slot do exists b: Slot do
    a < port[x].count & b < port[1 - x].count &
    port[x].request[a].stage = 0 & port[1 - x].request[b].stage = 0 &
    port[x].request[a].page = port[1 - x].request[b].page &
    priority[port[x].request[a].page] != x
  end end;
end;

-- The rx port keeps two requests outstanding, the tx port one. A port
-- takes no request while it loses and for one cycle after. After the
-- completion no request is offered: the banks are then checked directly.
function Ready(x: PortId): boolean;
begin
  return !ready_drop & !port[x].lost & !Loses(x) & !completed &
         port[x].count < DEPTH - x;
end;

function StationsEmpty(): boolean;
begin
  return f1_beats < 2 & !f2_valid;
end;

procedure ClearEntry();
begin
  entry_busy := false;
  undefine entry_page;
  undefine entry_stale;
  undefine entry_generation;
  undefine entry_reading;
  undefine beats_returned;
end;

procedure IssueRead();
begin
  entry_reading := true;
  entry_stale := false;
  entry_generation := leaf_generation;
  beats_returned := 0;
end;

procedure Respond(x: PortId);
var
  r: Request;
begin
  r := port[x].request[0];
  if r.value != Retry then
    if r.after then
      assert !(r.page = changed & r.value = old_value)
        "request accepted after the invalidation gets the removed translation";
    end;
    if completed | isundefined(changed) then
      assert r.value = host[r.page]
        "response differs from an unchanged host table";
    elsif r.page != changed then
      assert r.value = host[r.page]
        "response differs from an unchanged host table";
    end;
  end;
  for i: Slot do
    if i + 1 < port[x].count then
      port[x].request[i] := port[x].request[i + 1];
    end;
  end;
  port[x].count := port[x].count - 1;
  undefine port[x].request[port[x].count];
end;

ruleset offer0: Offer; offer1: Offer; beat: boolean; command: CommandChoice do
  rule "cycle"
    (offer0 = 0 | Ready(0)) & (offer1 = 0 | Ready(1)) &
    (!beat | (entry_busy & entry_reading & beats_returned < 2)) &
    (command = 0 | (phase = Idle & !issued))
  ==>
  var
    grant: array[PortId] of boolean;
    reader: array[Page] of boolean;
    banks_free: boolean;
    fill_passes: boolean;
    fill_writes: boolean;
    probe_writes: boolean;
    waiting_write: boolean;
    stations_empty: boolean;
    found: boolean;
    p: Page;
    offer: Offer;
    i: Slot;
  begin
    stations_empty := StationsEmpty();

    -- arbitration in the cycle to t0 + 1, priority alternating per bank
    for x: PortId do
      grant[x] := !Loses(x);
      port[x].lost := !grant[x];
    end;
    for x: PortId do
      if !grant[x] then
        for a: Slot do
          if a < port[x].count then
            if port[x].request[a].stage = 0 then
              priority[port[x].request[a].page] := x;
            end;
          end;
        end;
      end;
    end;

    -- SRAM reads at this edge: requests loading the SRAM inputs (t0 + 2)
    for q: Page do
      reader[q] := false;
    end;
    for x: PortId do
      for a: Slot do
        if a < port[x].count then
          if port[x].request[a].stage = 1 then
            assert !reader[port[x].request[a].page] "two reads of one bank in one cycle";
            reader[port[x].request[a].page] := true;
          end;
        end;
      end;
    end;

    -- Rule F1 at the bank write. A fill that fails it is dropped at once; one
    -- that passes needs a freed cycle, and the probe goes first.
    fill_passes := f2_valid;
    if f2_valid & !BUG_CHECK_AT_F1_ONLY then
      fill_passes := !entry_stale & f2_generation = leaf_generation & !port_range;
    end;
    banks_free := !reader[0] & !reader[1];
    probe_writes := phase = BankPass & banks_free;
    fill_writes := fill_passes & banks_free & !probe_writes;
    waiting_write := (phase = BankPass & !probe_writes) | (fill_passes & !fill_writes);

    -- responses in order, the output register bypassing the reorder buffer
    for x: PortId do
      if port[x].count > 0 then
        if port[x].request[0].stage >= 4 &
           (port[x].request[0].status = Hit | port[x].request[0].status = Done) then
          Respond(x);
        end;
      end;
    end;

    -- bank pass: one probe clears the range in both banks
    if probe_writes then
      for q: Page do
        if InRange(q) then
          bank[q].valid := false;
          undefine bank[q].value;
        end;
      end;
      purged := true;
    end;

    -- fill from F2, all banks in one freed cycle
    if fill_writes then
      for q: Page do
        if purged then
          assert f2_data[q] = host[q] "stale translation written after the purge";
        end;
        bank[q].valid := true;
        bank[q].value := f2_data[q];
      end;
    end;
    if f2_valid & (fill_writes | !fill_passes) then
      f2_valid := false;
      undefine f2_data;
      undefine f2_generation;
      if !entry_reading then
        ClearEntry();
      end;
    end;

    -- completions reach the reorder buffers one station after the tracker
    for x: PortId do
      for a: Slot do
        if a < port[x].count then
          if port[x].request[a].status = Answered then
            port[x].request[a].status := Done;
          end;
        end;
      end;
    end;

    -- tracker range register and stale marks at T = A + 2
    if phase = Station then
      tracker_range := true;
      if entry_busy then
        entry_stale := true;
      end;
    end;

    -- F1: a complete group answers the waiting requests (rule F2) and
    -- moves on to F2. A stale group answers nothing and is read again.
    if f1_beats = 2 then
      assert entry_busy "group with no entry";
      if entry_stale then
        IssueRead();
      else
        for x: PortId do
          for a: Slot do
            if a < port[x].count then
              if port[x].request[a].status = Miss & port[x].request[a].linked then
                port[x].request[a].status := Answered;
                port[x].request[a].value := f1_data[entry_page];
                port[x].request[a].linked := false;
              end;
            end;
          end;
        end;
        if BUG_CHECK_AT_F1_ONLY &
           (tracker_range | entry_generation != leaf_generation) then
          ClearEntry();
        else
          assert !f2_valid "F2 overrun";
          f2_valid := true;
          f2_data := f1_data;
          f2_generation := entry_generation;
        end;
      end;
      f1_beats := 0;
      undefine f1_data;
    end;

    -- AXI input register to F1
    if pin_valid then
      f1_data[pin_beat] := pin_value;
      f1_beats := f1_beats + 1;
      if f1_beats = 2 then
        entry_reading := false;
      end;
      pin_valid := false;
      undefine pin_beat;
      undefine pin_value;
    end;

    -- misses reach the tracker one station after the port
    for x: PortId do
      if miss_station[x].valid then
        p := miss_station[x].page;
        found := false;
        for a: Slot do
          if !found & a < port[x].count then
            if port[x].request[a].status = Miss & !port[x].request[a].linked then
              found := true;
              i := a;
            end;
          end;
        end;
        assert found "miss message with no waiting request";
        if entry_busy & (entry_page != p | !entry_reading) then
          port[x].request[i].status := Done;
          port[x].request[i].value := Retry;
        else
          if !entry_busy then
            entry_busy := true;
            entry_page := p;
            IssueRead();
          end;
          port[x].request[i].linked := true;
        end;
        miss_station[x].valid := false;
        undefine miss_station[x].page;
      end;
    end;

    -- pipelines advance, oldest first
    for x: PortId do
      for a: Slot do
        if a < port[x].count then
          switch port[x].request[a].stage
          case 0:
            if grant[x] then
              port[x].request[a].stage := 1;
            end;
          case 1:
            p := port[x].request[a].page;
            if bank[p].valid then
              port[x].request[a].status := Hit;
              port[x].request[a].value := bank[p].value;
            else
              port[x].request[a].status := Miss;
            end;
            port[x].request[a].stage := 2;
          case 2:
            port[x].request[a].stage := 3;
          case 3:
            if RANGE_EDGE = 4 & port_range & InRange(port[x].request[a].page) then
              port[x].request[a].forced := true;
            end;
            if port[x].request[a].forced then
              port[x].request[a].status := Miss;
              undefine port[x].request[a].value;
            end;
            port[x].request[a].stage := 4;
          case 4:
            port[x].request[a].stage := 5;
            if port[x].request[a].status = Miss then
              assert !miss_station[x].valid "miss station overrun";
              miss_station[x].valid := true;
              miss_station[x].page := port[x].request[a].page;
            end;
          else
          end;
        end;
      end;
    end;

    -- acceptances
    for x: PortId do
      if x = 0 then
        offer := offer0;
      else
        offer := offer1;
      end;
      if offer != 0 then
        i := port[x].count;
        port[x].count := port[x].count + 1;
        port[x].request[i].page := offer - 1;
        port[x].request[i].stage := 0;
        port[x].request[i].status := Lookup;
        port[x].request[i].forced := false;
        port[x].request[i].linked := false;
        port[x].request[i].after := phase != Idle | command != 0;
        port[x].request[i].drain := false;
      end;
    end;
    -- range compare at an earlier edge, for RANGE_EDGE below 4
    if RANGE_EDGE < 4 then
      for x: PortId do
        for a: Slot do
          if a < port[x].count then
            if port[x].request[a].stage = RANGE_EDGE & port_range then
              if InRange(port[x].request[a].page) then
                port[x].request[a].forced := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- invalidation engine
    switch phase
    case Accepted:
      phase := Station;
    case Station:
      if BUG_CHECK_AT_F1_ONLY then
        phase := SlotPass;
      else
        phase := WaitFills;
      end;
    case WaitFills:
      port_range := true;
      if stations_empty then
        phase := SlotPass;
      end;
    case SlotPass:
      port_range := true;
      leaf_generation := !leaf_generation;
      phase := BankPass;
    case BankPass:
      if probe_writes then
        phase := Drain;
        for x: PortId do
          for a: Slot do
            if a < port[x].count then
              port[x].request[a].drain := true;
            end;
          end;
        end;
      end;
    case Drain:
      if forall x: PortId do forall a: Slot do
           a < port[x].count -> !port[x].request[a].drain
         end end then
        phase := Idle;
        completed := true;
        tracker_range := false;
        port_range := false;
      end;
    else
    end;

    -- AXI beat from the host, which reads the whole group at its first beat
    if beat then
      if beats_returned = 0 then
        for q: Page do
          host_read[q] := host[q];
        end;
      end;
      pin_valid := true;
      pin_beat := beats_returned;
      pin_value := host_read[beats_returned];
      beats_returned := beats_returned + 1;
      if beats_returned = 2 then
        undefine host_read;
      end;
    end;

    -- driver: change page 1, then invalidate page 1 alone (command 1) or
    -- the whole group (command 2). The banks have the same timing, so page 0
    -- would only mirror this.
    if command != 0 then
      issued := true;
      phase := Accepted;
      changed := 1;
      old_value := host[1];
      host[1] := MapB;
      range_first := command - 1;
      range_last := 1;
    end;

    ready_drop := waiting_write;
  end;
end;

startstate
begin
  for x: PortId do
    port[x].count := 0;
    undefine port[x].request;
    port[x].lost := false;
    miss_station[x].valid := false;
    undefine miss_station[x].page;
  end;
  for q: Page do
    priority[q] := 0;
    bank[q].valid := false;
    undefine bank[q].value;
    host[q] := MapA;
  end;
  ready_drop := false;
  ClearEntry();
  undefine beats_returned;
  undefine host_read;
  pin_valid := false;
  undefine pin_beat;
  undefine pin_value;
  f1_beats := 0;
  undefine f1_data;
  f2_valid := false;
  undefine f2_data;
  undefine f2_generation;
  leaf_generation := false;
  phase := Idle;
  tracker_range := false;
  port_range := false;
  undefine range_first;
  undefine range_last;
  issued := false;
  undefine changed;
  undefine old_value;
  purged := false;
  completed := false;
end;

invariant "banks hold no removed translation after completion"
  completed -> forall q: Page do bank[q].valid -> bank[q].value = host[q] end;

-- From every state, a state with the invalidation completed (or not yet
-- issued) and no request outstanding can be reached.
liveness "the invalidation completes and every request is answered"
  phase = Idle & forall x: PortId do port[x].count = 0 end;

cover "both ports want one bank in one cycle"
  port[0].lost | port[1].lost;

cover "fill waits for a freed cycle"
  ready_drop & f2_valid;

cover "group in a fill station when the range reaches the tracker"
  phase = WaitFills & !StationsEmpty();

cover "probe waits for a freed cycle"
  phase = BankPass & ready_drop;

cover "request forced to miss by the range"
  exists x: PortId do exists a: Slot do
    a < port[x].count & port[x].request[a].forced
  end end;

cover "hit behind a miss drains before completion"
  phase = Drain & exists x: PortId do
    port[x].count = 2 & port[x].request[0].status = Miss &
    port[x].request[1].status = Hit & port[x].request[1].drain
  end;

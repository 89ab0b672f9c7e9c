-- Header cache lookup pipeline, cycle by cycle

const
  NADDR: 3;
  NWAY: 2;
  NMISS: 3;
  NWB: 2;
  NID: 2;
  NLKQ: 2;
  MAXVER: 2;
  LOOKUPS: 3;
  REGIONS: 3;
  FLUSHES: 1;
  INSERT_SLOTS: 2;

type
  Addr: scalarset(NADDR);
  Id: scalarset(NID);
  Way: 0..NWAY-1;
  Miss: 0..NMISS-1;
  Ver: 0..MAXVER;
  WbCount: 0..NWB;
  LkCount: 0..NLKQ;

  Line: record
    valid: boolean;
    dirty: boolean;
    addr: Addr;
    data: Ver;
  end;

  MissState: enum { M_FREE, M_WAIT_AR, M_WAIT_R, M_READY, M_PARK_MISS, M_PARK_WB, M_REPLAY, M_RETRY, M_FILL };

  MissEntry: record
    state: MissState;
    addr: Addr;
    id: Id;
    drop: boolean;
    wait: Miss;
    data: Ver;
    err: boolean;
  end;

  Op: enum { OP_LOOKUP, OP_REPLAY, OP_FILL, OP_INSERT, OP_SCAN };

  Stage: record
    valid: boolean;
    op: Op;
    addr: Addr;
    id: Id;
    entry: Miss;
    data: Ver;
    hit: boolean;
    way: Way;
    sel_valid: boolean;
    sel_dirty: boolean;
    sel_addr: Addr;
    sel_data: Ver;
    more: boolean;
    live: boolean;
    live_entry: Miss;
    in_wb: boolean;
    mark: boolean;
    lost: boolean;
  end;

  WbEntry: record
    addr: Addr;
    data: Ver;
    replaced: boolean;
  end;

  Request: record
    addr: Addr;
    id: Id;
  end;

  Outstanding: record
    busy: boolean;
    addr: Addr;
    minver: Ver;
  end;

  RegionState: enum { G_IDLE, G_PEND, G_OFFER, G_OFFER_LOST };
  FlushState: enum { F_IDLE, F_WAIT_PEND, F_SCAN, F_WAIT_B };

  Design: record
    way: array [Way] of Line;
    lru: Way;
    miss: array [Miss] of MissEntry;
    compare: Stage;
    action: Stage;
    queue: array [0..NLKQ-1] of Request;
    queue_count: LkCount;
    ins_valid: boolean;
    ins_addr: Addr;
    ins_data: Ver;
    ins_lost: boolean;
    marker: array [Addr] of boolean;
    ar_valid: boolean;
    ar_entry: Miss;
    wb: array [0..NWB-1] of WbEntry;
    wb_count: WbCount;
    wb_sent: WbCount;
    flush_state: FlushState;
    flush_mask: boolean;
    flush_count: WbCount;
    scan_rest: 0..3;
  end;

  -- One environment event in each cycle
  Event: enum { E_NONE, E_LOOKUP, E_TAKE, E_PAYLOAD_OK, E_PAYLOAD_ERR, E_R_OK, E_R_ERR, E_B_OK, E_B_ERR, E_FLUSH };

var
  hc: Design;

  -- Memory
  mem: array [Addr] of Ver;
  ar_out: array [Miss] of boolean;

  -- Compressor side
  region: RegionState;
  region_addr: Addr;
  region_ver: Ver;
  regions_left: 0..REGIONS;

  -- Fetch side
  out: array [Id] of Outstanding;
  lookups_left: 0..LOOKUPS;
  flushes_left: 0..FLUSHES;
  rested: boolean;

  -- Reference values
  taken: array [Addr] of Ver;
  installed: array [Addr] of Ver;
  lost: array [Addr] of boolean;
  poisoned: array [Addr] of boolean;
  need: array [Addr] of Ver;

-- Helpers

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.op;
  undefine s.addr;
  undefine s.id;
  undefine s.entry;
  undefine s.data;
  undefine s.hit;
  undefine s.way;
  undefine s.sel_valid;
  undefine s.sel_dirty;
  undefine s.sel_addr;
  undefine s.sel_data;
  undefine s.more;
  undefine s.live;
  undefine s.live_entry;
  undefine s.in_wb;
  undefine s.mark;
  undefine s.lost;
end;

procedure clear_miss(var m: MissEntry);
begin
  m.state := M_FREE;
  undefine m.addr;
  undefine m.id;
  undefine m.wait;
  undefine m.data;
  m.drop := false;
  m.err := false;
end;

function writer(s: Stage): boolean;
begin
  return s.valid & (s.op = OP_FILL | s.op = OP_INSERT | s.op = OP_SCAN);
end;

function is_new_lookup(s: Stage): boolean;
begin
  return s.valid & s.op = OP_LOOKUP;
end;

function free_count(old: Design): 0..NMISS;
var n: 0..NMISS;
begin
  n := 0;
  for m: Miss do
    if old.miss[m].state = M_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pend_match(a: Addr): boolean;
begin
  return region != G_IDLE & region_addr = a;
end;

function live_primary(old: Design; a: Addr): 0..NMISS;
begin
  for m: Miss do
    if (old.miss[m].state = M_WAIT_AR | old.miss[m].state = M_WAIT_R | old.miss[m].state = M_READY
        | old.miss[m].state = M_FILL)
       & !old.miss[m].drop & old.miss[m].addr = a then
      return m;
    endif;
  endfor;
  return NMISS;
end;

function current(a: Addr): Ver;
var v: Ver;
begin
  for w: Way do
    if hc.way[w].valid & hc.way[w].addr = a then
      return hc.way[w].data;
    endif;
  endfor;
  v := mem[a];
  for i: 0..NWB-1 do
    if i < hc.wb_count & hc.wb[i].addr = a then
      v := hc.wb[i].data;
    endif;
  endfor;
  return v;
end;

procedure answer(id: Id; data: Ver; err: boolean);
begin
  if !out[id].busy then
    error "answer for a lookup that is not outstanding";
  endif;
  if !err then
    assert data >= out[id].minver "lookup returned a stale header";
    assert data <= installed[out[id].addr] "lookup returned a header that was never installed";
  endif;
  out[id].busy := false;
  undefine out[id].addr;
  undefine out[id].minver;
end;

procedure push_wb(a: Addr; v: Ver);
begin
  if hc.wb_count = NWB then
    error "write-back buffer overflow";
  endif;
  hc.wb[hc.wb_count].addr := a;
  hc.wb[hc.wb_count].data := v;
  hc.wb[hc.wb_count].replaced := false;
  hc.wb_count := hc.wb_count + 1;
end;

procedure wake_miss(k: Miss);
begin
  for m: Miss do
    if hc.miss[m].state = M_PARK_MISS & hc.miss[m].wait = k then
      hc.miss[m].state := M_REPLAY;
      undefine hc.miss[m].wait;
    endif;
  endfor;
end;

-- Place a missing lookup in entry m, by the registered matches
procedure resolve(old: Design; m: Miss);
begin
  if old.action.live then
    hc.miss[m].state := M_PARK_MISS;
    hc.miss[m].wait := old.action.live_entry;
  elsif old.action.in_wb then
    hc.miss[m].state := M_PARK_WB;
  else
    hc.miss[m].state := M_WAIT_AR;
  endif;
end;

function quiescent(): boolean;
begin
  return lookups_left = 0 & regions_left = 0 & flushes_left = 0
       & region = G_IDLE & hc.queue_count = 0 & !hc.ins_valid & hc.flush_state = F_IDLE
       & hc.wb_count = 0 & !hc.compare.valid & !hc.action.valid & !hc.ar_valid
       & (forall i: Id do !out[i].busy endforall)
       & (forall m: Miss do hc.miss[m].state = M_FREE & !ar_out[m] endforall);
end;

-- One clock cycle
procedure tick(event: Event; event_addr: Addr; event_id: Id; event_entry: Miss);
var
  old: Design;
  issue: boolean;
  issue_op: Op;
  issue_entry: Miss;
  pick: 0..NMISS;
  hit_way: 0..NWAY;
  victim_way: Way;
  dirty_way: 0..NWAY;
  dirty_count: 0..NWAY;
  k: 0..NMISS;
  m: 0..NMISS;
  popping: boolean;
  action_writes: boolean;
  lk_pop: boolean;
  scan_done: boolean;
  pend_before: boolean;
  new_primary: 0..NMISS;
begin
  old := hc;
  pend_before := region != G_IDLE;
  popping := event = E_B_OK | event = E_B_ERR;
  action_writes := false;
  lk_pop := false;
  scan_done := false;
  new_primary := NMISS;

  -- Arbitrate the issue slot
  issue := false;
  if !writer(old.compare) & !writer(old.action) then
    pick := NMISS;
    for j: Miss do
      if pick = NMISS & old.miss[j].state = M_READY then
        pick := j;
      endif;
    endfor;
    if old.ins_valid & old.wb_count + INSERT_SLOTS <= NWB then
      issue := true;
      issue_op := OP_INSERT;
    elsif pick != NMISS & old.wb_count < NWB then
      issue := true;
      issue_op := OP_FILL;
      issue_entry := pick;
    else
      pick := NMISS;
      for j: Miss do
        if pick = NMISS & old.miss[j].state = M_REPLAY then
          pick := j;
        endif;
      endfor;
      if pick != NMISS then
        issue := true;
        issue_op := OP_REPLAY;
        issue_entry := pick;
      elsif old.flush_state = F_SCAN & old.wb_count < NWB & old.scan_rest = 0 then
        issue := true;
        issue_op := OP_SCAN;
      elsif old.queue_count > 0 & !pend_match(old.queue[0].addr)
            & !(old.ins_valid & old.ins_addr = old.queue[0].addr)
            & free_count(old) > (is_new_lookup(old.compare) ? 1 : 0) + (is_new_lookup(old.action) ? 1 : 0) then
        issue := true;
        issue_op := OP_LOOKUP;
      endif;
    endif;
  endif;

  -- Action stage works on the tables as they stand
  if old.action.valid then
    switch old.action.op
    case OP_LOOKUP, OP_REPLAY:
      if old.action.lost then
        answer(old.action.id, 0, true);
        if old.action.op = OP_REPLAY then
          clear_miss(hc.miss[old.action.entry]);
        endif;
      elsif old.action.hit then
        answer(old.action.id, old.action.sel_data, false);
        hc.lru := 1 - old.action.way;
        if old.action.op = OP_REPLAY then
          clear_miss(hc.miss[old.action.entry]);
        endif;
      else
        if old.action.op = OP_LOOKUP then
          m := NMISS;
          for j: Miss do
            if m = NMISS & old.miss[j].state = M_FREE then
              m := j;
            endif;
          endfor;
          if m = NMISS then
            error "lookup missed with no free miss entry";
          endif;
          hc.miss[m].addr := old.action.addr;
          hc.miss[m].id := old.action.id;
          hc.miss[m].drop := false;
          hc.miss[m].err := false;
        else
          m := old.action.entry;
        endif;
        resolve(old, m);
        if !old.action.live & !old.action.in_wb then
          new_primary := m;
        endif;
      endif;

    case OP_FILL:
      if old.miss[old.action.entry].err then
        answer(old.action.id, 0, true);
      else
        if !old.action.hit & old.action.sel_valid & old.action.sel_dirty then
          push_wb(old.action.sel_addr, old.action.sel_data);
        endif;
        if old.action.hit then
          error "fill for a header that is already cached";
        endif;
        hc.way[old.action.way].valid := true;
        hc.way[old.action.way].dirty := false;
        hc.way[old.action.way].addr := old.action.addr;
        hc.way[old.action.way].data := old.action.data;
        action_writes := true;
        hc.lru := 1 - old.action.way;
        answer(old.action.id, old.action.data, false);
      endif;
      clear_miss(hc.miss[old.action.entry]);
      wake_miss(old.action.entry);

    case OP_INSERT:
      if old.action.mark then
        -- A lost region leaves a marker and touches nothing else
        hc.marker[old.action.addr] := true;
        lost[old.action.addr] := true;
        installed[old.action.addr] := old.action.data;
      else
      if !old.action.hit & old.action.sel_valid & old.action.sel_dirty then
        push_wb(old.action.sel_addr, old.action.sel_data);
      endif;
      hc.way[old.action.way].valid := true;
      hc.way[old.action.way].addr := old.action.addr;
      hc.way[old.action.way].data := old.action.data;
      if old.flush_state != F_IDLE then
        hc.way[old.action.way].dirty := false;
        push_wb(old.action.addr, old.action.data);
      else
        hc.way[old.action.way].dirty := true;
      endif;
      action_writes := true;
      hc.lru := 1 - old.action.way;
      installed[old.action.addr] := old.action.data;
      hc.marker[old.action.addr] := false;
      lost[old.action.addr] := false;
      for i: 0..NWB-1 do
        if i < old.wb_count & old.wb[i].addr = old.action.addr then
          hc.wb[i].replaced := true;
        endif;
      endfor;

      -- The insert wins over a fill in flight
      k := NMISS;
      if old.action.live then
        k := old.action.live_entry;
      endif;
      if live_primary(old, old.action.addr) != k then
        error "registered fill match is out of date";
      endif;
      if k != NMISS then
        if old.miss[k].state = M_FILL then
          error "insert meets a fill in the pipeline";
        endif;
        answer(old.miss[k].id, old.action.data, false);
        wake_miss(k);
        if old.miss[k].state = M_READY | ((event = E_R_OK | event = E_R_ERR) & event_entry = k) then
          clear_miss(hc.miss[k]);
        else
          hc.miss[k].drop := true;
          undefine hc.miss[k].id;
        endif;
      endif;
      endif;

    case OP_SCAN:
      if old.action.sel_valid then
        push_wb(old.action.sel_addr, old.action.sel_data);
        hc.way[old.action.way].dirty := false;
        action_writes := true;
      endif;
      if !old.action.more then
        scan_done := true;
      endif;
    endswitch;
  endif;

  if action_writes & issue then
    error "SRAM read and write in one cycle";
  endif;

  -- Compare stage, on the tags read in the previous cycle
  clear_stage(hc.action);
  if old.compare.valid then
    hc.action.valid := true;
    hc.action.op := old.compare.op;

    -- Match fills and write-backs for the action stage
    if old.compare.op != OP_SCAN then
      k := live_primary(old, old.compare.addr);
      if new_primary != NMISS & old.action.addr = old.compare.addr then
        k := new_primary;
      endif;
      hc.action.live := k != NMISS;
      if k != NMISS then
        hc.action.live_entry := k;
      endif;
      hc.action.in_wb := false;
      for i: 0..NWB-1 do
        if i < old.wb_count & old.wb[i].addr = old.compare.addr & !(popping & i = 0) then
          hc.action.in_wb := true;
        endif;
      endfor;
      hc.action.lost := old.marker[old.compare.addr]
                      | (event = E_B_ERR & old.wb[0].addr = old.compare.addr & !old.wb[0].replaced);
    endif;
    if old.compare.op = OP_INSERT then
      hc.action.mark := old.compare.mark;
    endif;
    if old.compare.op != OP_SCAN then
      hc.action.addr := old.compare.addr;
    endif;
    if old.compare.op = OP_LOOKUP | old.compare.op = OP_REPLAY | old.compare.op = OP_FILL then
      hc.action.id := old.compare.id;
    endif;
    if old.compare.op = OP_REPLAY | old.compare.op = OP_FILL then
      hc.action.entry := old.compare.entry;
    endif;
    if old.compare.op = OP_INSERT | (old.compare.op = OP_FILL & !old.miss[old.compare.entry].err) then
      hc.action.data := old.compare.data;
    endif;

    hit_way := NWAY;
    dirty_count := 0;
    dirty_way := NWAY;
    for w: Way do
      if old.compare.op != OP_SCAN & old.way[w].valid & old.way[w].addr = old.compare.addr then
        hit_way := w;
      endif;
      if old.way[w].valid & old.way[w].dirty then
        dirty_count := dirty_count + 1;
        if dirty_way = NWAY then
          dirty_way := w;
        endif;
      endif;
    endfor;
    victim_way := old.lru;
    for w: Way do
      if !old.way[NWAY - 1 - w].valid then
        victim_way := NWAY - 1 - w;
      endif;
    endfor;

    if old.compare.op = OP_SCAN then
      hc.action.more := dirty_count > 1;
      if dirty_way != NWAY then
        hc.action.way := dirty_way;
        hc.action.sel_valid := true;
        hc.action.sel_dirty := true;
        hc.action.sel_addr := old.way[dirty_way].addr;
        hc.action.sel_data := old.way[dirty_way].data;
      else
        hc.action.sel_valid := false;
      endif;
    elsif hit_way != NWAY then
      hc.action.hit := true;
      hc.action.way := hit_way;
      if old.compare.op = OP_LOOKUP | old.compare.op = OP_REPLAY then
        hc.action.sel_data := old.way[hit_way].data;
      endif;
    else
      hc.action.hit := false;
      if old.compare.op = OP_FILL | old.compare.op = OP_INSERT then
        hc.action.way := victim_way;
        hc.action.sel_valid := old.way[victim_way].valid;
        if old.way[victim_way].valid then
          hc.action.sel_dirty := old.way[victim_way].dirty;
          if old.way[victim_way].dirty then
            hc.action.sel_addr := old.way[victim_way].addr;
            hc.action.sel_data := old.way[victim_way].data;
          endif;
        endif;
      endif;
    endif;
  endif;

  -- Issue: the tag and data macros read the set
  clear_stage(hc.compare);
  if issue then
    hc.compare.valid := true;
    hc.compare.op := issue_op;
    switch issue_op
    case OP_INSERT:
      hc.compare.addr := old.ins_addr;
      hc.compare.data := old.ins_data;
      hc.compare.mark := old.ins_lost;
      hc.ins_valid := false;
      undefine hc.ins_addr;
      undefine hc.ins_data;
      undefine hc.ins_lost;
    case OP_FILL:
      hc.compare.addr := old.miss[issue_entry].addr;
      hc.compare.id := old.miss[issue_entry].id;
      hc.compare.entry := issue_entry;
      if !old.miss[issue_entry].err then
        hc.compare.data := old.miss[issue_entry].data;
      endif;
      hc.miss[issue_entry].state := M_FILL;
    case OP_REPLAY:
      hc.compare.addr := old.miss[issue_entry].addr;
      hc.compare.id := old.miss[issue_entry].id;
      hc.compare.entry := issue_entry;
      hc.miss[issue_entry].state := M_RETRY;
    case OP_LOOKUP:
      hc.compare.addr := old.queue[0].addr;
      hc.compare.id := old.queue[0].id;
      lk_pop := true;
    case OP_SCAN:
    endswitch;
  endif;

  -- Leave every fourth cycle of a scan to other work
  if issue & issue_op = OP_SCAN then
    hc.scan_rest := 3;
  elsif old.scan_rest > 0 then
    hc.scan_rest := old.scan_rest - 1;
  endif;

  -- Lookup queue
  if lk_pop then
    for i: 0..NLKQ-2 do
      if i + 1 < old.queue_count then
        hc.queue[i] := old.queue[i+1];
      else
        undefine hc.queue[i];
      endif;
    endfor;
    undefine hc.queue[NLKQ-1];
    hc.queue_count := old.queue_count - 1;
  endif;
  if event = E_LOOKUP then
    if hc.queue_count = NLKQ | old.queue_count = NLKQ then
      error "lookup taken while the queue is full";
    endif;
    hc.queue[hc.queue_count].addr := event_addr;
    hc.queue[hc.queue_count].id := event_id;
    hc.queue_count := hc.queue_count + 1;
    lookups_left := lookups_left - 1;
    out[event_id].busy := true;
    out[event_id].addr := event_addr;
    out[event_id].minver := taken[event_addr];
  endif;

  -- AR register: presented for one cycle, taken at once
  if old.ar_valid then
    if ar_out[old.ar_entry] then
      error "AR on an ID that is still in flight";
    endif;
    ar_out[old.ar_entry] := true;
  endif;
  hc.ar_valid := false;
  undefine hc.ar_entry;
  for j: Miss do
    if !hc.ar_valid & old.miss[j].state = M_WAIT_AR then
      hc.ar_valid := true;
      hc.ar_entry := j;
      hc.miss[j].state := M_WAIT_R;
    endif;
  endfor;

  -- R from memory, in any order across IDs
  if event = E_R_OK | event = E_R_ERR then
    if old.miss[event_entry].state != M_WAIT_R | !ar_out[event_entry] then
      error "R for a miss entry that does not wait for one";
    endif;
    ar_out[event_entry] := false;
    if hc.miss[event_entry].state = M_WAIT_R then
      if old.miss[event_entry].drop then
        clear_miss(hc.miss[event_entry]);
      else
        hc.miss[event_entry].state := M_READY;
        hc.miss[event_entry].err := event = E_R_ERR;
        if event = E_R_OK then
          hc.miss[event_entry].data := mem[old.miss[event_entry].addr];
        endif;
      endif;
    endif;
  endif;

  -- Write-back channel: AW and W taken the cycle after the push
  hc.wb_sent := old.wb_sent;
  if old.wb_sent < old.wb_count then
    hc.wb_sent := old.wb_sent + 1;
  endif;
  if popping then
    if old.wb_sent = 0 then
      error "B with no write-back waiting for one";
    endif;
    if event = E_B_OK then
      assert hc.wb[0].data >= mem[hc.wb[0].addr] "memory moved back to an older header";
      mem[hc.wb[0].addr] := hc.wb[0].data;
    else
      poisoned[hc.wb[0].addr] := true;
      if !hc.wb[0].replaced then
        hc.marker[hc.wb[0].addr] := true;
        lost[hc.wb[0].addr] := true;
      endif;
    endif;
    for i: 0..NWB-2 do
      if i + 1 < hc.wb_count then
        hc.wb[i] := hc.wb[i+1];
      else
        undefine hc.wb[i];
      endif;
    endfor;
    undefine hc.wb[NWB-1];
    hc.wb_count := hc.wb_count - 1;
    hc.wb_sent := hc.wb_sent - 1;
    -- Wake every parked lookup, including one parked in this cycle
    for j: Miss do
      if hc.miss[j].state = M_PARK_WB then
        hc.miss[j].state := M_REPLAY;
      endif;
    endfor;
  endif;

  -- Compressor: take a region, write its payload, offer its header
  if event = E_TAKE then
    regions_left := regions_left - 1;
    region := G_PEND;
    region_addr := event_addr;
    taken[event_addr] := taken[event_addr] + 1;
    region_ver := taken[event_addr];
  elsif event = E_PAYLOAD_ERR then
    poisoned[region_addr] := true;
    region := G_OFFER_LOST;
  elsif event = E_PAYLOAD_OK then
    region := G_OFFER;
  elsif (region = G_OFFER | region = G_OFFER_LOST) & !old.ins_valid then
    hc.ins_valid := true;
    hc.ins_addr := region_addr;
    hc.ins_data := region_ver;
    hc.ins_lost := region = G_OFFER_LOST;
    region := G_IDLE;
    undefine region_addr;
    undefine region_ver;
  endif;

  -- Flush
  switch old.flush_state
  case F_IDLE:
    if event = E_FLUSH then
      flushes_left := flushes_left - 1;
      hc.flush_state := F_WAIT_PEND;
      hc.flush_mask := pend_before;
      for a: Addr do
        need[a] := taken[a];
      endfor;
    endif;
  case F_WAIT_PEND:
    hc.flush_mask := old.flush_mask & pend_before;
    if !hc.flush_mask & !old.ins_valid
       & !(old.compare.valid & old.compare.op = OP_INSERT) & !(old.action.valid & old.action.op = OP_INSERT) then
      hc.flush_state := F_SCAN;
    endif;
  case F_SCAN:
    if scan_done then
      hc.flush_state := F_WAIT_B;
      hc.flush_count := hc.wb_count;
    endif;
  case F_WAIT_B:
    if old.flush_count = 0 then
      for a: Addr do
        if !poisoned[a] then
          assert mem[a] >= need[a] "flush completed before a covered header reached memory";
        endif;
        undefine need[a];
      endfor;
      hc.flush_state := F_IDLE;
    elsif popping then
      hc.flush_count := old.flush_count - 1;
    endif;
  endswitch;
end;

startstate
begin
  for w: Way do
    hc.way[w].valid := false;
    hc.way[w].dirty := false;
    undefine hc.way[w].addr;
    undefine hc.way[w].data;
  endfor;
  hc.lru := 0;
  for m: Miss do
    clear_miss(hc.miss[m]);
    ar_out[m] := false;
  endfor;
  clear_stage(hc.compare);
  clear_stage(hc.action);
  for i: 0..NLKQ-1 do
    undefine hc.queue[i];
  endfor;
  hc.queue_count := 0;
  hc.ins_valid := false;
  undefine hc.ins_addr;
  undefine hc.ins_data;
  undefine hc.ins_lost;
  hc.ar_valid := false;
  undefine hc.ar_entry;
  for i: 0..NWB-1 do
    undefine hc.wb[i];
  endfor;
  hc.wb_count := 0;
  hc.wb_sent := 0;
  hc.flush_state := F_IDLE;
  hc.flush_mask := false;
  hc.flush_count := 0;
  hc.scan_rest := 0;
  for a: Addr do
    mem[a] := 0;
    taken[a] := 0;
    installed[a] := 0;
    lost[a] := false;
    hc.marker[a] := false;
    poisoned[a] := false;
    undefine need[a];
  endfor;
  region := G_IDLE;
  undefine region_addr;
  undefine region_ver;
  regions_left := REGIONS;
  for i: Id do
    out[i].busy := false;
    undefine out[i].addr;
    undefine out[i].minver;
  endfor;
  lookups_left := LOOKUPS;
  flushes_left := FLUSHES;
  rested := false;
end;

-- Cycle rules, one for each kind of event

rule "cycle with no event"
  !quiescent()
==>
var a: Addr; i: Id;
begin
  undefine a;
  undefine i;
  tick(E_NONE, a, i, 0);
end;

ruleset a: Addr; i: Id do
  rule "cycle with a lookup"
    lookups_left > 0 & !out[i].busy & hc.queue_count < NLKQ
  ==>
  begin
    tick(E_LOOKUP, a, i, 0);
  end;
end;

ruleset a: Addr do
  rule "cycle with a region taken"
    region = G_IDLE & regions_left > 0 & taken[a] < MAXVER
  ==>
  var i: Id;
  begin
    undefine i;
    tick(E_TAKE, a, i, 0);
  end;
end;

ruleset e: boolean do
  rule "cycle with a payload written"
    region = G_PEND
  ==>
  var a: Addr; i: Id;
  begin
    undefine a;
    undefine i;
    tick(e ? E_PAYLOAD_ERR : E_PAYLOAD_OK, a, i, 0);
  end;
end;

ruleset m: Miss; e: boolean do
  rule "cycle with an R"
    ar_out[m]
  ==>
  var a: Addr; i: Id;
  begin
    undefine a;
    undefine i;
    tick(e ? E_R_ERR : E_R_OK, a, i, m);
  end;
end;

ruleset e: boolean do
  rule "cycle with a B"
    hc.wb_sent > 0
  ==>
  var a: Addr; i: Id;
  begin
    undefine a;
    undefine i;
    tick(e ? E_B_ERR : E_B_OK, a, i, 0);
  end;
end;

rule "cycle with a flush request"
  hc.flush_state = F_IDLE & flushes_left > 0
==>
var a: Addr; i: Id;
begin
  undefine a;
  undefine i;
  tick(E_FLUSH, a, i, 0);
end;

-- Toggle so that the finished state is not taken for a deadlock
rule "rest"
  quiescent()
==>
begin
  rested := !rested;
end;

-- Properties

invariant "one copy of a header"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & hc.way[w1].valid & hc.way[w2].valid) -> hc.way[w1].addr != hc.way[w2].addr
  endforall endforall;

invariant "cache and memory hold the last installed header"
  forall a: Addr do
    lost[a] | current(a) = installed[a]
  endforall;

invariant "a lost header keeps its marker"
  forall a: Addr do
    lost[a] -> hc.marker[a]
  endforall;

invariant "one live fill per header"
  forall m1: Miss do forall m2: Miss do
    (m1 != m2
     & (hc.miss[m1].state = M_WAIT_AR | hc.miss[m1].state = M_WAIT_R | hc.miss[m1].state = M_READY
        | hc.miss[m1].state = M_FILL) & !hc.miss[m1].drop
     & (hc.miss[m2].state = M_WAIT_AR | hc.miss[m2].state = M_WAIT_R | hc.miss[m2].state = M_READY
        | hc.miss[m2].state = M_FILL) & !hc.miss[m2].drop)
      -> hc.miss[m1].addr != hc.miss[m2].addr
  endforall endforall;

-- Collisions that the search must reach
cover "a fill in flight lost to an insert"
  exists m: Miss do hc.miss[m].drop endexists;

cover "a lookup parked on a fill"
  exists m: Miss do hc.miss[m].state = M_PARK_MISS endexists;

cover "a lookup parked on a write-back"
  exists m: Miss do hc.miss[m].state = M_PARK_WB endexists;

cover "an insert written through during a flush"
  hc.action.valid & hc.action.op = OP_INSERT & hc.flush_state != F_IDLE;

cover "a flush waiting for its B responses"
  hc.flush_state = F_WAIT_B & hc.flush_count > 0;

cover "a full write-back buffer"
  hc.wb_count = NWB;

cover "a lookup issued while a flush scans"
  hc.compare.valid & hc.compare.op = OP_LOOKUP & hc.flush_state = F_SCAN;

cover "a lookup answered for a lost header"
  hc.action.valid & (hc.action.op = OP_LOOKUP | hc.action.op = OP_REPLAY) & hc.action.lost;

cover "a replayed lookup answered for a lost header"
  hc.action.valid & hc.action.op = OP_REPLAY & hc.action.lost;

cover "a lost region offered to the cache"
  hc.action.valid & hc.action.op = OP_INSERT & hc.action.mark;

cover "a dirty header evicted by a fill"
  hc.action.valid & hc.action.op = OP_FILL & !hc.action.hit & hc.action.sel_valid & hc.action.sel_dirty;

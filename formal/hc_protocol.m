-- Header cache message protocol

const
  NADDR: 3;
  NWAY: 2;
  NMISS: 2;
  NWB: 2;
  NID: 2;
  NLKQ: 2;
  MAXVER: 2;
  LOOKUPS: 3;
  REGIONS: 2;
  FLUSHES: 1;

type
  Addr: scalarset(NADDR);
  Way: 0..NWAY-1;
  Miss: 0..NMISS-1;
  Id: scalarset(NID);
  Ver: 0..MAXVER;
  WbCount: 0..NWB;
  LkCount: 0..NLKQ;

  Line: record
    valid: boolean;
    dirty: boolean;
    addr: Addr;
    data: Ver;
  end;

  -- Miss entry states
  MissState: enum { M_FREE, M_WAIT_AR, M_WAIT_R, M_READY, M_PARK_MISS, M_PARK_WB, M_REPLAY };

  MissEntry: record
    state: MissState;
    addr: Addr;
    id: Id;
    drop: boolean;
    wait: Miss;
    data: Ver;
    err: boolean;
  end;

  WbEntry: record
    addr: Addr;
    data: Ver;
    sent: boolean;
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

  RegionState: enum { G_IDLE, G_PEND, G_OFFER };
  FlushState: enum { F_IDLE, F_WAIT_PEND, F_SCAN, F_WAIT_B };

var
  -- Cache
  way: array [Way] of Line;
  miss: array [Miss] of MissEntry;
  wb: array [0..NWB-1] of WbEntry;
  wb_count: WbCount;
  queue: array [0..NLKQ-1] of Request;
  queue_count: LkCount;
  flush_state: FlushState;
  flush_mask: boolean;
  flush_way: Way;
  flush_count: WbCount;

  -- Memory and its channels
  mem: array [Addr] of Ver;
  ar_pend: array [Miss] of boolean;
  r_valid: array [Miss] of boolean;
  r_data: array [Miss] of Ver;
  r_err: array [Miss] of boolean;
  w_count: WbCount;
  w_addr: array [0..NWB-1] of Addr;
  w_data: array [0..NWB-1] of Ver;
  b_count: WbCount;
  b_err: array [0..NWB-1] of boolean;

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
  poisoned: array [Addr] of boolean;
  need: array [Addr] of Ver;

-- Helpers

function hit_way(a: Addr): 0..NWAY;
begin
  for w: Way do
    if way[w].valid & way[w].addr = a then
      return w;
    endif;
  endfor;
  return NWAY;
end;

function live_primary(a: Addr): 0..NMISS;
begin
  for m: Miss do
    if (miss[m].state = M_WAIT_AR | miss[m].state = M_WAIT_R | miss[m].state = M_READY)
       & !miss[m].drop & miss[m].addr = a then
      return m;
    endif;
  endfor;
  return NMISS;
end;

function in_wb(a: Addr): boolean;
begin
  for i: 0..NWB-1 do
    if i < wb_count & wb[i].addr = a then
      return true;
    endif;
  endfor;
  return false;
end;

function current(a: Addr): Ver;
var v: Ver;
begin
  if hit_way(a) != NWAY then
    return way[hit_way(a)].data;
  endif;
  v := mem[a];
  for i: 0..NWB-1 do
    if i < wb_count & wb[i].addr = a then
      v := wb[i].data;
    endif;
  endfor;
  return v;
end;

function pending(a: Addr): boolean;
begin
  return region != G_IDLE & region_addr = a;
end;

function free_miss(): 0..NMISS;
begin
  for m: Miss do
    if miss[m].state = M_FREE then
      return m;
    endif;
  endfor;
  return NMISS;
end;

procedure clear_miss(m: Miss);
begin
  miss[m].state := M_FREE;
  undefine miss[m].addr;
  undefine miss[m].id;
  undefine miss[m].wait;
  undefine miss[m].data;
  miss[m].drop := false;
  miss[m].err := false;
end;

procedure clear_line(w: Way);
begin
  way[w].valid := false;
  way[w].dirty := false;
  undefine way[w].addr;
  undefine way[w].data;
end;

-- Receive an answer at the fetch side
procedure answer(id: Id; data: Ver; err: boolean);
begin
  if !out[id].busy then
    error "answer for a lookup that is not outstanding";
  endif;
  if !err & !poisoned[out[id].addr] then
    assert data >= out[id].minver "lookup returned a stale header";
    assert data <= installed[out[id].addr] "lookup returned a header that was never installed";
  endif;
  out[id].busy := false;
  undefine out[id].addr;
  undefine out[id].minver;
end;

procedure wake(k: Miss);
begin
  for m: Miss do
    if miss[m].state = M_PARK_MISS & miss[m].wait = k then
      miss[m].state := M_REPLAY;
      undefine miss[m].wait;
    endif;
  endfor;
end;

procedure push_wb(a: Addr; hc: Ver);
begin
  assert wb_count < NWB "write-back buffer overflow";
  wb[wb_count].addr := a;
  wb[wb_count].data := hc;
  wb[wb_count].sent := false;
  wb_count := wb_count + 1;
end;

-- Resolve a miss: wait on a live fill, wait on a write-back, or fetch
procedure resolve_miss(m: Miss);
var k: 0..NMISS;
begin
  k := live_primary(miss[m].addr);
  if k != NMISS then
    miss[m].state := M_PARK_MISS;
    miss[m].wait := k;
  elsif in_wb(miss[m].addr) then
    miss[m].state := M_PARK_WB;
  else
    miss[m].state := M_WAIT_AR;
  endif;
end;

procedure touch_flush();
begin
  if flush_state = F_WAIT_B & flush_count = 0 then
    for a: Addr do
      if !poisoned[a] then
        assert mem[a] >= need[a] "flush completed before a covered header reached memory";
      endif;
    endfor;
    flush_state := F_IDLE;
    for a: Addr do
      undefine need[a];
    endfor;
  endif;
end;

function quiescent(): boolean;
begin
  return lookups_left = 0 & regions_left = 0 & flushes_left = 0
       & region = G_IDLE & queue_count = 0 & flush_state = F_IDLE & wb_count = 0
       & w_count = 0 & b_count = 0
       & (forall i: Id do !out[i].busy endforall)
       & (forall m: Miss do miss[m].state = M_FREE & !ar_pend[m] & !r_valid[m] endforall);
end;

startstate
begin
  for w: Way do
    clear_line(w);
  endfor;
  for m: Miss do
    clear_miss(m);
    ar_pend[m] := false;
    r_valid[m] := false;
    undefine r_data[m];
    r_err[m] := false;
  endfor;
  for i: 0..NWB-1 do
    undefine wb[i];
    undefine w_addr[i];
    undefine w_data[i];
    b_err[i] := false;
  endfor;
  for i: 0..NLKQ-1 do
    undefine queue[i];
  endfor;
  wb_count := 0;
  queue_count := 0;
  w_count := 0;
  b_count := 0;
  flush_state := F_IDLE;
  flush_mask := false;
  flush_way := 0;
  flush_count := 0;
  region := G_IDLE;
  undefine region_addr;
  undefine region_ver;
  regions_left := REGIONS;
  lookups_left := LOOKUPS;
  flushes_left := FLUSHES;
  rested := false;
  for i: Id do
    out[i].busy := false;
    undefine out[i].addr;
    undefine out[i].minver;
  endfor;
  for a: Addr do
    mem[a] := 0;
    taken[a] := 0;
    installed[a] := 0;
    poisoned[a] := false;
    undefine need[a];
  endfor;
end;

-- Fetch side issues a lookup
ruleset a: Addr; i: Id do
  rule "fetch issues a lookup"
    lookups_left > 0 & !out[i].busy & queue_count < NLKQ
  ==>
  begin
    lookups_left := lookups_left - 1;
    out[i].busy := true;
    out[i].addr := a;
    out[i].minver := taken[a];
    queue[queue_count].addr := a;
    queue[queue_count].id := i;
    queue_count := queue_count + 1;
  end;
end;

-- Cache takes the lookup at the head of its queue
rule "cache serves a lookup"
  queue_count > 0 & !pending(queue[0].addr)
  & (hit_way(queue[0].addr) != NWAY | free_miss() != NMISS)
==>
var w: 0..NWAY; m: 0..NMISS;
begin
  w := hit_way(queue[0].addr);
  if w != NWAY then
    answer(queue[0].id, way[w].data, false);
  else
    m := free_miss();
    miss[m].addr := queue[0].addr;
    miss[m].id := queue[0].id;
    miss[m].drop := false;
    miss[m].err := false;
    resolve_miss(m);
  endif;
  for i: 0..NLKQ-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    else
      undefine queue[i];
    endif;
  endfor;
  undefine queue[NLKQ-1];
  queue_count := queue_count - 1;
end;

-- Cache replays a woken lookup
ruleset m: Miss do
  rule "cache replays a lookup"
    miss[m].state = M_REPLAY
  ==>
  var w: 0..NWAY;
  begin
    w := hit_way(miss[m].addr);
    if w != NWAY then
      answer(miss[m].id, way[w].data, false);
      clear_miss(m);
    else
      resolve_miss(m);
    endif;
  end;
end;

-- Cache sends a fill request
ruleset m: Miss do
  rule "cache sends AR"
    miss[m].state = M_WAIT_AR
  ==>
  begin
    if ar_pend[m] | r_valid[m] then
      error "AR on an ID that is still in flight";
    endif;
    miss[m].state := M_WAIT_R;
    ar_pend[m] := true;
  end;
end;

-- Memory answers any fill, in any order across IDs
ruleset m: Miss; e: boolean do
  rule "memory answers AR"
    ar_pend[m]
  ==>
  begin
    ar_pend[m] := false;
    r_valid[m] := true;
    r_err[m] := e;
    if e then
      undefine r_data[m];
    else
      r_data[m] := mem[miss[m].addr];
    endif;
  end;
end;

-- Cache takes R
ruleset m: Miss do
  rule "cache takes R"
    r_valid[m]
  ==>
  begin
    if miss[m].state != M_WAIT_R then
      error "R for a miss entry that does not wait for one";
    endif;
    if miss[m].drop then
      clear_miss(m);
    else
      miss[m].state := M_READY;
      miss[m].err := r_err[m];
      if !r_err[m] then
        miss[m].data := r_data[m];
      endif;
    endif;
    r_valid[m] := false;
    r_err[m] := false;
    undefine r_data[m];
  end;
end;

-- Cache installs a fill, evicting way v
ruleset m: Miss; v: Way do
  rule "cache installs a fill"
    miss[m].state = M_READY
    & (miss[m].err | !(way[v].valid & way[v].dirty) | wb_count < NWB)
  ==>
  begin
    if miss[m].err then
      answer(miss[m].id, 0, true);
    else
      if hit_way(miss[m].addr) != NWAY then
        error "fill for a header that is already cached";
      endif;
      if way[v].valid & way[v].dirty then
        push_wb(way[v].addr, way[v].data);
      endif;
      way[v].valid := true;
      way[v].dirty := false;
      way[v].addr := miss[m].addr;
      way[v].data := miss[m].data;
      answer(miss[m].id, miss[m].data, false);
    endif;
    wake(m);
    clear_miss(m);
  end;
end;

-- Compressor takes a region; its payload is then written
ruleset a: Addr do
  rule "compressor takes a region"
    region = G_IDLE & regions_left > 0 & taken[a] < MAXVER
  ==>
  begin
    regions_left := regions_left - 1;
    region := G_PEND;
    region_addr := a;
    region_ver := taken[a] + 1;
    taken[a] := taken[a] + 1;
  end;
end;

ruleset e: boolean do
  rule "payload write ends"
    region = G_PEND
  ==>
  begin
    if e then
      poisoned[region_addr] := true;
      region := G_IDLE;
      undefine region_addr;
      undefine region_ver;
    else
      region := G_OFFER;
    endif;
  end;
end;

-- Cache installs the offered header, in way v on a miss
ruleset v: Way do
  rule "cache takes an insert"
    region = G_OFFER
    & wb_count + (hit_way(region_addr) = NWAY & way[v].valid & way[v].dirty ? 1 : 0)
               + (flush_state != F_IDLE ? 1 : 0) <= NWB
  ==>
  var w: 0..NWAY; k: 0..NMISS; a: Addr; hc: Ver;
  begin
    a := region_addr;
    hc := region_ver;
    w := hit_way(a);
    if w = NWAY then
      w := v;
      if way[w].valid & way[w].dirty then
        push_wb(way[w].addr, way[w].data);
      endif;
    endif;
    way[w].valid := true;
    way[w].addr := a;
    way[w].data := hc;
    if flush_state != F_IDLE then
      way[w].dirty := false;
      push_wb(a, hc);
    else
      way[w].dirty := true;
    endif;
    installed[a] := hc;

    -- Insert wins over a fill in flight
    k := live_primary(a);
    if k != NMISS then
      answer(miss[k].id, hc, false);
      wake(k);
      if miss[k].state = M_READY then
        clear_miss(k);
      else
        miss[k].drop := true;
        undefine miss[k].id;
      endif;
    endif;

    region := G_IDLE;
    undefine region_addr;
    undefine region_ver;
  end;
end;

-- Write-back channel: send, memory applies in order, B in order
rule "cache sends AW and W"
  exists i: 0..NWB-1 do i < wb_count & !wb[i].sent endexists
==>
var i: 0..NWB;
begin
  i := 0;
  while wb[i].sent do
    i := i + 1;
  endwhile;
  wb[i].sent := true;
  w_addr[w_count] := wb[i].addr;
  w_data[w_count] := wb[i].data;
  w_count := w_count + 1;
end;

ruleset e: boolean do
  rule "memory takes a write"
    w_count > 0
  ==>
  begin
    if !e then
      assert w_data[0] >= mem[w_addr[0]] "memory moved back to an older header";
      mem[w_addr[0]] := w_data[0];
    else
      poisoned[w_addr[0]] := true;
    endif;
    for i: 0..NWB-2 do
      if i + 1 < w_count then
        w_addr[i] := w_addr[i+1];
        w_data[i] := w_data[i+1];
      else
        undefine w_addr[i];
        undefine w_data[i];
      endif;
    endfor;
    undefine w_addr[NWB-1];
    undefine w_data[NWB-1];
    w_count := w_count - 1;
    b_err[b_count] := e;
    b_count := b_count + 1;
  end;
end;

rule "cache takes B"
  b_count > 0
==>
begin
  if wb_count = 0 | !wb[0].sent then
    error "B with no write-back waiting for one";
  endif;
  for i: 0..NWB-2 do
    if i + 1 < wb_count then
      wb[i] := wb[i+1];
    else
      undefine wb[i];
    endif;
    b_err[i] := b_err[i+1];
  endfor;
  undefine wb[NWB-1];
  b_err[NWB-1] := false;
  wb_count := wb_count - 1;
  b_count := b_count - 1;

  -- Lookups waiting on a write-back retry
  for m: Miss do
    if miss[m].state = M_PARK_WB then
      miss[m].state := M_REPLAY;
    endif;
  endfor;

  if flush_state = F_WAIT_B then
    flush_count := flush_count - 1;
    touch_flush();
  endif;
end;

-- Flush
rule "flush requested"
  flush_state = F_IDLE & flushes_left > 0
==>
begin
  flushes_left := flushes_left - 1;
  flush_state := F_WAIT_PEND;
  flush_mask := region != G_IDLE;
  for a: Addr do
    need[a] := taken[a];
  endfor;
end;

rule "flush pending regions cleared"
  flush_state = F_WAIT_PEND & !(flush_mask & region != G_IDLE)
==>
begin
  flush_state := F_SCAN;
  flush_mask := false;
  flush_way := 0;
end;

rule "flush scans a way"
  flush_state = F_SCAN & (!(way[flush_way].valid & way[flush_way].dirty) | wb_count < NWB)
==>
begin
  if way[flush_way].valid & way[flush_way].dirty then
    push_wb(way[flush_way].addr, way[flush_way].data);
    way[flush_way].dirty := false;
  endif;
  if flush_way = NWAY - 1 then
    flush_state := F_WAIT_B;
    flush_count := wb_count;
    flush_way := 0;
    touch_flush();
  else
    flush_way := flush_way + 1;
  endif;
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
    (w1 != w2 & way[w1].valid & way[w2].valid) -> way[w1].addr != way[w2].addr
  endforall endforall;

invariant "cache and memory hold the last installed header"
  forall a: Addr do
    poisoned[a] | current(a) = installed[a]
  endforall;

invariant "clean lines match memory"
  forall w: Way do
    (way[w].valid & !way[w].dirty & !poisoned[way[w].addr] & !in_wb(way[w].addr))
      -> mem[way[w].addr] = way[w].data
  endforall;

invariant "one live fill per header"
  forall m1: Miss do forall m2: Miss do
    (m1 != m2 & miss[m1].state != M_FREE & miss[m2].state != M_FREE
     & (miss[m1].state = M_WAIT_AR | miss[m1].state = M_WAIT_R | miss[m1].state = M_READY) & !miss[m1].drop
     & (miss[m2].state = M_WAIT_AR | miss[m2].state = M_WAIT_R | miss[m2].state = M_READY) & !miss[m2].drop)
      -> miss[m1].addr != miss[m2].addr
  endforall endforall;

-- Collisions that the search must reach
cover "a fill in flight lost to an insert"
  exists m: Miss do miss[m].drop endexists;

cover "a lookup parked on a fill"
  exists m: Miss do miss[m].state = M_PARK_MISS endexists;

cover "a lookup parked on a write-back"
  exists m: Miss do miss[m].state = M_PARK_WB endexists;

cover "a flush scanning with a write-back in flight"
  flush_state = F_SCAN & wb_count > 0;

cover "a flush waiting for its B responses"
  flush_state = F_WAIT_B & flush_count > 0;

cover "a failed fill waiting to answer"
  exists m: Miss do miss[m].state = M_READY & miss[m].err endexists;

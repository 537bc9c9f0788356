-- ----------------------------------------------------------------------------
-- tlb_messages.m  Port, TLB and MMU message protocol
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  REQUESTERS     : 2;
  QUEUE_ENTRIES  : 2;
  PIPE_DEPTH     : 2;
  MMU_SLOTS      : 2;
  VERSIONS       : 2;
  REQUEST_BUDGET : 3;
  REMAP_BUDGET   : 1;
  INV_BUDGET     : 1;
  RESET_BUDGET   : 1;

type
  requester_t  : scalarset(REQUESTERS);
  entry_t      : 0..QUEUE_ENTRIES-1;
  rank_t       : 0..QUEUE_ENTRIES-1;
  pipe_t       : 0..PIPE_DEPTH-1;
  pipe_count_t : 0..PIPE_DEPTH;
  slot_t       : 0..MMU_SLOTS-1;
  version_t    : 0..VERSIONS-1;
  ctx_t        : 0..1;

  -- Y0 and Y1 are two 4 KB VPNs inside one 2 MB page
  key_t        : enum { C0_X, C0_Y0, C0_Y1 };
  page_t       : enum { PAGE_C0_X, PAGE_C0_Y };

  scope_t      : enum { SCOPE_PAGE, SCOPE_CONTEXT, SCOPE_ALL };
  wake_t       : enum { WAKE_PLAIN, WAKE_FORCED, WAKE_FAULT };
  place_t      : enum { AT_IDLE, AT_MISS_BUFFER, AT_PIPE, AT_QUEUE, AT_RETRY, AT_WOKEN };
  op_t         : enum { OP_LOOKUP, OP_FILL };
  inv_state_t  : enum { INV_IDLE, INV_DRAIN, INV_L1_CLEAR };

  result_t : record
    mapped      : boolean;
    version     : version_t;
  end;

  cached_t : record
    valid       : boolean;
    version     : version_t;
  end;

  requester_state_t : record
    busy        : boolean;
    key         : key_t;
    floor       : version_t;
  end;

  port_state_t : record
    place       : place_t;
    forced      : boolean;
    wake        : wake_t;
    fault       : version_t;
  end;

  entry_state_t : record
    valid       : boolean;
    sent        : boolean;
    presented   : boolean;
    stale       : boolean;
    key         : key_t;
    rank        : rank_t;
    waiters     : array[requester_t] of boolean;
  end;

  op_state_t : record
    kind        : op_t;
    requester   : requester_t;
    hit         : boolean;
    version     : version_t;
    key         : key_t;
    result      : result_t;
    written     : boolean;
  end;

  entry_register_t : record
    valid       : boolean;
    entry       : entry_t;
  end;

  fill_register_t : record
    valid       : boolean;
    key         : key_t;
    result      : result_t;
  end;

  mmu_slot_t : record
    valid       : boolean;
    key         : key_t;
    result      : result_t;
  end;

  invalidation_t : record
    valid       : boolean;
    scope       : scope_t;
    ctx         : ctx_t;
    key         : key_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Configuration
  l0_enable      : boolean;
  l1_enable      : boolean;

  -- Requesters (lsu warp 0, tex warp 0)
  requester      : array[requester_t] of requester_state_t;
  requests_left  : 0..REQUEST_BUDGET;

  -- TLB
  port           : array[requester_t] of port_state_t;
  l0             : array[page_t] of cached_t;
  l1             : array[page_t] of cached_t;
  pipe           : array[pipe_t] of op_state_t;
  pipe_count     : pipe_count_t;
  queue          : array[entry_t] of entry_state_t;
  next_reg       : entry_register_t;
  request_reg    : entry_register_t;
  fill_reg       : fill_register_t;
  inv_state      : inv_state_t;

  -- MMU and page table
  mmu            : array[slot_t] of mmu_slot_t;
  inv            : invalidation_t;
  current        : array[page_t] of version_t;
  floor          : array[page_t] of version_t;
  mapped         : array[page_t] of array[version_t] of boolean;
  remaps_left    : 0..REMAP_BUDGET;
  invs_left      : 0..INV_BUDGET;
  resets_left    : 0..RESET_BUDGET;

-- ============================================================================
-- Address functions
-- ============================================================================

function page_of(k : key_t) : page_t;
begin
  if k = C0_X then
    return PAGE_C0_X;
  end;
  return PAGE_C0_Y;
end;

function ctx_of_page(p : page_t) : ctx_t;
begin
  return 0;
end;

-- Page scope compares VPN[35:9], which for this map is the page of the key
function inv_covers(p : page_t) : boolean;
begin
  switch inv.scope
    case SCOPE_PAGE    : return page_of(inv.key) = p;
    case SCOPE_CONTEXT : return ctx_of_page(p) = inv.ctx;
  else
    return true;
  endswitch;
end;

-- ============================================================================
-- Checks
-- ============================================================================

procedure check_install(p : page_t; v : version_t);
begin
  assert v >= floor[p] "translation installed after its invalidation completed";
  assert mapped[p][v] "fault result installed";
end;

procedure respond(r : requester_t; p : page_t; res : result_t);
begin
  if !requester[r].busy then
    error "response to an idle requester";
  end;
  assert page_of(requester[r].key) = p "response for another page";
  assert res.version >= requester[r].floor "translation retired before the request";
  assert res.version >= floor[p] "translation returned after its invalidation completed";
  assert mapped[p][res.version] = res.mapped "fault code does not match the page table";
  requester[r].busy := false;
  undefine requester[r].key;
  undefine requester[r].floor;
  port[r].place := AT_IDLE;
  port[r].forced := false;
  undefine port[r].wake;
  undefine port[r].fault;
end;

-- ============================================================================
-- Miss queue functions
-- ============================================================================

function valid_entries() : 0..QUEUE_ENTRIES;
var n : 0..QUEUE_ENTRIES;
begin
  n := 0;
  for e : entry_t do
    if queue[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_entry(e : entry_t);
begin
  queue[e].valid := false;
  queue[e].sent := false;
  queue[e].presented := false;
  queue[e].stale := false;
  undefine queue[e].key;
  undefine queue[e].rank;
  for r : requester_t do
    queue[e].waiters[r] := false;
  end;
end;

procedure free_entry(e : entry_t);
var gone : rank_t;
begin
  gone := queue[e].rank;
  clear_entry(e);
  for other : entry_t do
    if queue[other].valid & queue[other].rank > gone then
      queue[other].rank := queue[other].rank - 1;
    end;
  end;

  -- A freed entry leaves the next-request register
  if next_reg.valid & next_reg.entry = e then
    next_reg.valid := false;
    undefine next_reg.entry;
  end;

  -- Every retry-marked request looks up again
  for r : requester_t do
    if port[r].place = AT_RETRY then
      cover "retry mark woken by a freed entry" true;
      port[r].place := AT_WOKEN;
      port[r].wake := WAKE_PLAIN;
    end;
  end;
end;

procedure wake_waiters(e : entry_t; w : wake_t; v : version_t);
begin
  for r : requester_t do
    if queue[e].waiters[r] then
      queue[e].waiters[r] := false;
      port[r].place := AT_WOKEN;
      port[r].wake := w;
      if w = WAKE_FAULT then
        port[r].fault := v;
      end;
    end;
  end;
end;

function own_entry_found(k : key_t) : boolean;
begin
  return exists e : entry_t do queue[e].valid & queue[e].sent & queue[e].key = k end;
end;

function own_entry(k : key_t) : entry_t;
var found : entry_t;
begin
  for e : entry_t do
    if queue[e].valid & queue[e].sent & queue[e].key = k then
      found := e;
    end;
  end;
  return found;
end;

-- ============================================================================
-- Reset and start
-- ============================================================================

procedure reset_tlb();
begin
  for r : requester_t do
    port[r].place := AT_IDLE;
    port[r].forced := false;
    undefine port[r].wake;
    undefine port[r].fault;
  end;
  for p : page_t do
    l0[p].valid := false;
    undefine l0[p].version;
    l1[p].valid := false;
    undefine l1[p].version;
  end;
  for i : pipe_t do
    undefine pipe[i];
  end;
  pipe_count := 0;
  for e : entry_t do
    clear_entry(e);
  end;
  next_reg.valid := false;
  undefine next_reg.entry;
  request_reg.valid := false;
  undefine request_reg.entry;
  fill_reg.valid := false;
  undefine fill_reg.key;
  undefine fill_reg.result;
  inv_state := INV_IDLE;
end;

ruleset enables : boolean; x_mapped : boolean do
startstate "configuration"
  l0_enable := enables;
  l1_enable := enables;
  for r : requester_t do
    requester[r].busy := false;
    undefine requester[r].key;
    undefine requester[r].floor;
  end;
  requests_left := REQUEST_BUDGET;
  reset_tlb();
  for s : slot_t do
    mmu[s].valid := false;
    undefine mmu[s].key;
    undefine mmu[s].result;
  end;
  inv.valid := false;
  undefine inv.scope;
  undefine inv.ctx;
  undefine inv.key;
  for p : page_t do
    current[p] := 0;
    floor[p] := 0;
    for v : version_t do
      mapped[p][v] := true;
    end;
  end;
  mapped[PAGE_C0_X][0] := x_mapped;
  remaps_left := REMAP_BUDGET;
  invs_left := INV_BUDGET;
  resets_left := RESET_BUDGET;
end;
end;

-- ============================================================================
-- Requesters and port lookup
-- ============================================================================

procedure port_lookup(r : requester_t);
var p : page_t;
    res : result_t;
begin
  p := page_of(requester[r].key);
  if l0_enable & l0[p].valid then
    res.mapped := true;
    res.version := l0[p].version;
    respond(r, p, res);
  else
    port[r].place := AT_MISS_BUFFER;
  end;
end;

ruleset r : requester_t; k : key_t do
rule "request"
  !requester[r].busy & requests_left > 0
==>
begin
  if port[r].place != AT_IDLE then
    error "request while the port still holds one for the warp";
  end;
  requester[r].busy := true;
  requester[r].key := k;
  requester[r].floor := floor[page_of(k)];
  requests_left := requests_left - 1;
  port[r].forced := false;
  port_lookup(r);
end;
end;

-- ============================================================================
-- Port pipeline replays
-- ============================================================================

ruleset r : requester_t do
rule "replay"
  port[r].place = AT_WOKEN
==>
var res : result_t;
begin
  switch port[r].wake
    case WAKE_FAULT :
      res.mapped := false;
      res.version := port[r].fault;
      respond(r, page_of(requester[r].key), res);
    case WAKE_FORCED :
      port[r].forced := true;
      undefine port[r].wake;
      port_lookup(r);
    case WAKE_PLAIN :
      port[r].forced := false;
      undefine port[r].wake;
      port_lookup(r);
  endswitch;
end;
end;

-- ============================================================================
-- L1 pipeline entry at P0
-- ============================================================================

ruleset r : requester_t do
rule "P0 lookup"
  port[r].place = AT_MISS_BUFFER & inv_state = INV_IDLE & pipe_count < PIPE_DEPTH
==>
var p : page_t;
begin
  p := page_of(requester[r].key);
  pipe[pipe_count].kind := OP_LOOKUP;
  pipe[pipe_count].requester := r;
  pipe[pipe_count].hit := (l1_enable | port[r].forced) & l1[p].valid;
  cover "forced replay hits the L1 with lookups disabled" !l1_enable & pipe[pipe_count].hit;
  assert !port[r].forced | l1[p].valid | invs_left < INV_BUDGET
    "replay woken by a fill looks up before the fill's L1 write";
  if pipe[pipe_count].hit then
    pipe[pipe_count].version := l1[p].version;
  end;
  pipe_count := pipe_count + 1;
  port[r].place := AT_PIPE;
end;
end;

-- Written only for a live own entry, status ok, and no written fill of its page ahead
rule "P0 fill"
  fill_reg.valid & inv_state = INV_IDLE & pipe_count < PIPE_DEPTH
==>
var own : entry_t;
    p : page_t;
    ahead : boolean;
begin
  if !own_entry_found(fill_reg.key) then
    error "fill matches no sent miss queue entry";
  end;
  own := own_entry(fill_reg.key);
  p := page_of(fill_reg.key);
  ahead := exists i : pipe_t do
    i < pipe_count & pipe[i].kind = OP_FILL & pipe[i].written & page_of(pipe[i].key) = p
  end;
  cover "fill held back by a written fill of its page" ahead & !queue[own].stale;
  pipe[pipe_count].kind := OP_FILL;
  pipe[pipe_count].key := fill_reg.key;
  pipe[pipe_count].result := fill_reg.result;
  pipe[pipe_count].written := !queue[own].stale & fill_reg.result.mapped & !ahead;
  if pipe[pipe_count].written then
    check_install(p, fill_reg.result.version);
    l1[p].valid := true;
    l1[p].version := fill_reg.result.version;
  end;
  pipe_count := pipe_count + 1;
  fill_reg.valid := false;
  undefine fill_reg.key;
  undefine fill_reg.result;
end;

-- ============================================================================
-- L1 pipeline P2 response and P3 queue work
-- ============================================================================

procedure finish_lookup(op : op_state_t);
var r : requester_t;
    p : page_t;
    k : key_t;
    res : result_t;
    target : entry_t;
    found : boolean;
begin
  r := op.requester;
  k := requester[r].key;
  p := page_of(k);

  -- L1 hit answered and refilled into the L0
  if op.hit then
    res.mapped := true;
    res.version := op.version;
    respond(r, p, res);
    if l0_enable then
      check_install(p, op.version);
      l0[p].valid := true;
      l0[p].version := op.version;
    end;
    return;
  end;

  -- Miss merged on exact key whatever the entry's state, else allocated, else retried
  found := false;
  for e : entry_t do
    if queue[e].valid & queue[e].key = k then
      target := e;
      found := true;
    end;
  end;
  if !found then
    for e : entry_t do
      if !found & !queue[e].valid then
        target := e;
        found := true;
        queue[e].valid := true;
        queue[e].sent := false;
        queue[e].presented := false;
        queue[e].stale := false;
        queue[e].key := k;
        queue[e].rank := valid_entries() - 1;
      end;
    end;
  end;
  if found then
    cover "miss merged into a stale entry" queue[target].stale;
    cover "miss merged while its entry's fill is in the pipeline"
      exists i : pipe_t do i < pipe_count & pipe[i].kind = OP_FILL & pipe[i].key = k end;
    queue[target].waiters[r] := true;
    port[r].place := AT_QUEUE;
  else
    cover "request parked with a retry mark" true;
    port[r].place := AT_RETRY;
  end;
  port[r].forced := false;
end;

procedure finish_fill(op : op_state_t);
var own : entry_t;
    p : page_t;
begin
  if !own_entry_found(op.key) then
    error "fill lost its miss queue entry in the pipeline";
  end;
  own := own_entry(op.key);
  p := page_of(op.key);

  -- The wake-up follows the own entry's state at P3, stale first
  if queue[own].stale then
    cover "stale entry takes its own fault fill" !op.result.mapped;
    cover "stale entry with waiters takes its own fill"
      exists r : requester_t do queue[own].waiters[r] end;
    wake_waiters(own, WAKE_PLAIN, 0);
    free_entry(own);
    return;
  end;

  if !op.result.mapped then
    wake_waiters(own, WAKE_FAULT, op.result.version);
    free_entry(own);
    return;
  end;

  -- Good fill writes the L0, wakes the page and retires the other entries
  assert op.written "good fill of a live entry reaches P3 unwritten";
  if l0_enable then
    check_install(p, op.result.version);
    l0[p].valid := true;
    l0[p].version := op.result.version;
  end;
  wake_waiters(own, WAKE_FORCED, 0);
  free_entry(own);
  for e : entry_t do
    if queue[e].valid & page_of(queue[e].key) = p then
      wake_waiters(e, WAKE_FORCED, 0);
      if queue[e].sent | queue[e].presented then
        cover "presented entry kept as stale" !queue[e].sent;
        cover "sent entry of the filled page made stale" queue[e].sent;
        queue[e].stale := true;
      else
        cover "unsent entry of the filled page freed" true;
        free_entry(e);
      end;
    end;
  end;
end;

rule "P3 finish"
  pipe_count > 0
==>
var op : op_state_t;
begin
  op := pipe[0];
  for i : pipe_t do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];
  if op.kind = OP_LOOKUP then
    finish_lookup(op);
  else
    finish_fill(op);
  end;
end;

-- ============================================================================
-- Miss requests and fills
-- ============================================================================

-- Oldest entry neither sent, presented nor held as the next request
rule "choose next request"
  !next_reg.valid &
  exists e : entry_t do queue[e].valid & !queue[e].sent & !queue[e].presented end
==>
var pick : entry_t;
    found : boolean;
begin
  found := false;
  for e : entry_t do
    if queue[e].valid & !queue[e].sent & !queue[e].presented then
      if !found | queue[e].rank < queue[pick].rank then
        pick := e;
        found := true;
      end;
    end;
  end;
  next_reg.valid := true;
  next_reg.entry := pick;
end;

rule "present request"
  !request_reg.valid & next_reg.valid
==>
begin
  request_reg := next_reg;
  queue[next_reg.entry].presented := true;
  next_reg.valid := false;
  undefine next_reg.entry;
end;

rule "mmu takes request"
  request_reg.valid
==>
var e : entry_t;
    free : slot_t;
    found : boolean;
    p : page_t;
begin
  e := request_reg.entry;
  if !queue[e].valid | !queue[e].presented | queue[e].sent then
    error "request register names a freed or sent entry";
  end;
  for s : slot_t do
    if mmu[s].valid & mmu[s].key = queue[e].key then
      error "second outstanding request for one address";
    end;
  end;
  found := false;
  for s : slot_t do
    if !found & !mmu[s].valid then
      free := s;
      found := true;
    end;
  end;
  if !found then
    error "more outstanding requests than queue entries";
  end;

  -- The MMU walks at receipt, the oldest page table a fill can carry
  p := page_of(queue[e].key);
  mmu[free].valid := true;
  mmu[free].key := queue[e].key;
  mmu[free].result.version := current[p];
  mmu[free].result.mapped := mapped[p][current[p]];
  queue[e].sent := true;
  queue[e].presented := false;
  request_reg.valid := false;
  undefine request_reg.entry;
end;

ruleset s : slot_t do
rule "mmu fill"
  mmu[s].valid & !fill_reg.valid
==>
begin
  fill_reg.valid := true;
  fill_reg.key := mmu[s].key;
  fill_reg.result := mmu[s].result;
  mmu[s].valid := false;
  undefine mmu[s].key;
  undefine mmu[s].result;
end;
end;

-- ============================================================================
-- Page table changes and invalidations
-- ============================================================================

-- A remap either maps the page anew or unmaps a mapped page
ruleset p : page_t; m : boolean do
rule "remap"
  remaps_left > 0 & !inv.valid & current[p] = floor[p] & current[p] < VERSIONS - 1 &
  (m | mapped[p][current[p]])
==>
begin
  current[p] := current[p] + 1;
  mapped[p][current[p]] := m;
  remaps_left := remaps_left - 1;
end;
end;

ruleset scope : scope_t; c : ctx_t; k : key_t do
rule "mmu invalidates"
  invs_left > 0 & !inv.valid &
  (scope = SCOPE_PAGE -> c = 0) & (scope != SCOPE_PAGE -> k = C0_X) &
  (scope = SCOPE_ALL -> c = 0)
==>
begin
  inv.valid := true;
  inv.scope := scope;
  inv.ctx := c;
  inv.key := k;
  invs_left := invs_left - 1;
end;
end;

rule "accept invalidation"
  inv.valid & inv_state = INV_IDLE
==>
begin
  inv_state := INV_DRAIN;
end;

-- After the drain the L0 is cleared, entries in scope become stale and fault
-- replays look up again
rule "clear L0 and mark stale"
  inv_state = INV_DRAIN & pipe_count = 0
==>
begin
  for p : page_t do
    if inv_covers(p) then
      l0[p].valid := false;
      undefine l0[p].version;
    end;
  end;
  for e : entry_t do
    if queue[e].valid & inv_covers(page_of(queue[e].key)) then
      queue[e].stale := true;
    end;
  end;
  for r : requester_t do
    if port[r].place = AT_WOKEN & port[r].wake = WAKE_FAULT then
      cover "fault replay turned into a plain replay" true;
      port[r].wake := WAKE_PLAIN;
      undefine port[r].fault;
    end;
  end;
  inv_state := INV_L1_CLEAR;
end;

rule "clear L1 and complete"
  inv_state = INV_L1_CLEAR
==>
begin
  for p : page_t do
    if inv_covers(p) then
      l1[p].valid := false;
      undefine l1[p].version;
    end;
  end;

  -- At mmu_inv_ready the MMU retires every older translation it covered
  for p : page_t do
    if inv_covers(p) then
      floor[p] := current[p];
      assert !l0[p].valid | l0[p].version = current[p] "L0 keeps a retired translation";
      assert !l1[p].valid | l1[p].version = current[p] "L1 keeps a retired translation";
    end;
  end;
  inv.valid := false;
  undefine inv.scope;
  undefine inv.ctx;
  undefine inv.key;
  inv_state := INV_IDLE;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- The MMU drops this core's requests and fills, and the requesters restart
rule "core reset"
  resets_left > 0
==>
begin
  cover "core reset with a request at the MMU" exists s : slot_t do mmu[s].valid end;
  reset_tlb();
  for r : requester_t do
    requester[r].busy := false;
    undefine requester[r].key;
    undefine requester[r].floor;
  end;
  for s : slot_t do
    mmu[s].valid := false;
    undefine mmu[s].key;
    undefine mmu[s].result;
  end;
  resets_left := resets_left - 1;
end;

rule "quiescent"
  forall r : requester_t do !requester[r].busy end &
  inv_state = INV_IDLE & !inv.valid & pipe_count = 0 & !fill_reg.valid &
  !next_reg.valid & !request_reg.valid &
  forall s : slot_t do !mmu[s].valid end &
  forall e : entry_t do !queue[e].valid end
==>
begin
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one entry per address"
  forall a : entry_t do forall b : entry_t do
    (a != b & queue[a].valid & queue[b].valid) -> queue[a].key != queue[b].key
  end end;

invariant "request registers name live unsent entries"
  (request_reg.valid ->
    (queue[request_reg.entry].valid & queue[request_reg.entry].presented &
     !queue[request_reg.entry].sent)) &
  (next_reg.valid ->
    (queue[next_reg.entry].valid & !queue[next_reg.entry].presented &
     !queue[next_reg.entry].sent)) &
  forall e : entry_t do
    queue[e].presented -> (request_reg.valid & request_reg.entry = e)
  end;

invariant "every waiter in exactly one place"
  forall r : requester_t do
    (requester[r].busy = (port[r].place != AT_IDLE)) &
    ((port[r].place = AT_QUEUE) ->
      exists e : entry_t do queue[e].valid & queue[e].waiters[r] end) &
    (forall a : entry_t do forall b : entry_t do
      (a != b) -> !(queue[a].waiters[r] & queue[b].waiters[r])
    end end) &
    ((port[r].place != AT_QUEUE) ->
      forall e : entry_t do !queue[e].waiters[r] end) &
    ((port[r].place = AT_PIPE) =
      exists i : pipe_t do i < pipe_count & pipe[i].kind = OP_LOOKUP & pipe[i].requester = r end)
  end;

invariant "waiters only in matching entries"
  forall e : entry_t do forall r : requester_t do
    queue[e].waiters[r] -> (queue[e].valid & requester[r].busy & requester[r].key = queue[e].key)
  end end;

invariant "sent entry has its request at the MMU or its fill on the way"
  forall e : entry_t do
    (queue[e].valid & queue[e].sent) ->
      ((exists s : slot_t do mmu[s].valid & mmu[s].key = queue[e].key end) |
       (fill_reg.valid & fill_reg.key = queue[e].key) |
       (exists i : pipe_t do i < pipe_count & pipe[i].kind = OP_FILL & pipe[i].key = queue[e].key end))
  end;

invariant "cached translations are live"
  forall p : page_t do
    (l0[p].valid -> l0[p].version >= floor[p]) &
    (l1[p].valid -> l1[p].version >= floor[p])
  end;

liveness "every request is answered"
  forall r : requester_t do !requester[r].busy end;

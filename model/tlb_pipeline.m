-- ----------------------------------------------------------------------------
-- tlb_pipeline.m  Cycle model of the port and L1 pipelines
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WARPS          : 2;
  LSU_WARPS_MIN  : 1;
  LSU_WARPS_MAX  : 2;
  L0_ENTRIES     : 2;
  QUEUE_ENTRIES  : 2;
  MMU_SLOTS      : 2;
  BUFFER_DEPTH   : 2;
  VERSIONS       : 2;
  REQUEST_BUDGET : 3;
  INV_BUDGET     : 1;
  STALL_LIMIT    : 20;

  -- Start with the lookups disabled (0) and enabled (1), or enabled only
  ENABLES_MIN    : 0;

  -- Sharing rule of free miss queue entries. Only RULE_TURNS is the design's.
  -- The others are rules that the checks must reject, selected by
  -- MODEL_RETRY_RULE of run_models.sh.
  RULE_TURNS        : 0;
  RULE_WAKE_ALL     : 1;
  RULE_NO_PORT_TURN : 2;
  RULE_WAKE_ON_FREE : 3;
  RETRY_RULE        : RULE_TURNS;

type
  warp_t      : 0..WARPS-1;
  port_t      : 0..1;
  l0_t        : 0..L0_ENTRIES-1;
  entry_t     : 0..QUEUE_ENTRIES-1;
  rank_t      : 0..QUEUE_ENTRIES-1;
  slot_t      : 0..MMU_SLOTS-1;
  depth_t     : 0..BUFFER_DEPTH;
  buffer_t    : 0..BUFFER_DEPTH-1;
  stage_t     : 0..2;
  version_t   : 0..VERSIONS-1;
  pick_t      : 0..WARPS;
  request_t   : 0..3*WARPS;
  others_t    : 0..2*WARPS;

  -- Y0 and Y1 are two 4 KB VPNs inside the 2 MB page Y
  vpn_t       : enum { VPN_X, VPN_Y0, VPN_Y1 };
  page_t      : enum { PAGE_X, PAGE_Y };

  kind_t      : enum { KIND_NEW, KIND_PLAIN, KIND_FORCED, KIND_FAULT };
  op_t        : enum { OP_NONE, OP_LOOKUP, OP_REFILL, OP_FILL };
  inv_state_t : enum { INV_IDLE, INV_DRAIN, INV_L1_STEP };
  scope_t     : enum { SCOPE_PAGE, SCOPE_CONTEXT };

  -- Inputs of one cycle
  issue_t     : enum { ISSUE_NONE, ISSUE_X, ISSUE_Y0, ISSUE_Y1 };
  fill_act_t  : enum { FILL_NONE, FILL_SLOT0, FILL_SLOT1 };

  -- A page's mapping flipped, and the invalidation sent after it
  mmu_act_t   : enum { ACT_NONE, ACT_PAGE_X, ACT_PAGE_Y1, ACT_CONTEXT_X, ACT_CONTEXT_Y };

  warp_state_t : record
    busy        : boolean;
    vpn         : vpn_t;
    floor       : version_t;
    kind        : kind_t;
    fault       : version_t;
    retry       : boolean;
    woken       : boolean;
    retried     : boolean;
    others      : others_t;
  end;

  filter_t : record
    valid       : boolean;
    page        : page_t;
    index       : l0_t;
  end;

  f_register_t : record
    valid       : boolean;
    warp        : warp_t;
    hit         : boolean;
    index       : l0_t;
  end;

  drop_t : record
    valid       : boolean;
    warp        : warp_t;
    index       : l0_t;
  end;

  l0_entry_t : record
    valid       : boolean;
    page        : page_t;
    version     : version_t;
    nru         : boolean;
  end;

  cached_t : record
    valid       : boolean;
    version     : version_t;
  end;

  stage_op_t : record
    op          : op_t;
    warp        : warp_t;
    hit         : boolean;
    page        : page_t;
    version     : version_t;
    vpn         : vpn_t;
    mapped      : boolean;
    written     : boolean;
  end;

  entry_state_t : record
    valid       : boolean;
    sent        : boolean;
    presented   : boolean;
    stale       : boolean;
    vpn         : vpn_t;
    rank        : rank_t;
    waiters     : array[warp_t] of boolean;
  end;

  entry_register_t : record
    valid       : boolean;
    entry       : entry_t;
  end;

  fill_register_t : record
    valid       : boolean;
    vpn         : vpn_t;
    mapped      : boolean;
    version     : version_t;
  end;

  mmu_slot_t : record
    valid       : boolean;
    vpn         : vpn_t;
    mapped      : boolean;
    version     : version_t;
  end;

  invalidation_t : record
    valid       : boolean;
    scope       : scope_t;
    vpn         : vpn_t;
  end;

  response_t : record
    valid       : boolean;
    warp        : warp_t;
    page        : page_t;
    mapped      : boolean;
    version     : version_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- Configuration, fixed after start
  warp_port      : array[warp_t] of port_t;
  l0_enable      : boolean;
  filter_enable  : boolean;
  l1_enable      : boolean;

  -- Requesters and parked table
  warp           : array[warp_t] of warp_state_t;
  requests_left  : 0..REQUEST_BUDGET;

  -- Port pipelines
  a_buffer       : array[port_t] of array[buffer_t] of warp_t;
  a_count        : array[port_t] of depth_t;
  last_replay    : array[port_t] of warp_t;
  ready          : array[port_t] of boolean;
  f_reg          : array[port_t] of f_register_t;
  miss_buffer    : array[port_t] of array[buffer_t] of warp_t;
  miss_count     : array[port_t] of depth_t;
  filter         : array[warp_t] of filter_t;
  drop           : array[port_t] of drop_t;

  -- L0, L1 and the L1 pipeline (stage 0 is P1, stage 1 is P2, stage 2 is P3)
  l0             : array[l0_t] of l0_entry_t;
  l1             : array[page_t] of cached_t;
  stage          : array[stage_t] of stage_op_t;
  round_robin    : port_t;

  -- Miss queue and MMU interface registers
  queue          : array[entry_t] of entry_state_t;
  next_reg       : entry_register_t;
  request_reg    : entry_register_t;
  fill_reg       : fill_register_t;
  inv_state      : inv_state_t;

  -- Turns of retried requests
  turn_point     : array[port_t] of warp_t;
  last_port      : port_t;

  -- Checker count of cycles with an entry free beside a retried request
  stall          : 0..STALL_LIMIT+1;

  -- MMU and page table
  mmu            : array[slot_t] of mmu_slot_t;
  inv            : invalidation_t;
  current        : array[page_t] of version_t;
  floor          : array[page_t] of version_t;
  mapped         : array[page_t] of array[version_t] of boolean;
  invs_left      : 0..INV_BUDGET;

  -- Inputs of the cycle, chosen in two steps
  inputs_chosen  : boolean;
  in_issue       : array[warp_t] of issue_t;
  in_take        : boolean;

-- ============================================================================
-- Address functions
-- ============================================================================

function page_of(v : vpn_t) : page_t;
begin
  if v = VPN_X then
    return PAGE_X;
  end;
  return PAGE_Y;
end;

-- Page scope compares VPN[35:9], so either Y VPN covers the whole of Y
function inv_covers(p : page_t) : boolean;
begin
  return inv.scope = SCOPE_CONTEXT | page_of(inv.vpn) = p;
end;

function issue_vpn(i : issue_t) : vpn_t;
begin
  switch i
    case ISSUE_X  : return VPN_X;
    case ISSUE_Y0 : return VPN_Y0;
  else
    return VPN_Y1;
  endswitch;
end;

function act_page(a : mmu_act_t) : page_t;
begin
  if a = ACT_PAGE_X | a = ACT_CONTEXT_X then
    return PAGE_X;
  end;
  return PAGE_Y;
end;

-- ============================================================================
-- Retried requests and turns
-- ============================================================================

function port_warps(p : port_t) : pick_t;
var count : pick_t;
begin
  count := 0;
  for w : warp_t do
    if warp_port[w] = p then
      count := count + 1;
    end;
  end;
  return count;
end;

function retried_on(p : port_t) : boolean;
begin
  return exists w : warp_t do warp_port[w] = p & warp[w].retried end;
end;

-- Turn holder: the lowest retried warp above the rotation point, else the
-- lowest retried warp
function turn_holder(p : port_t) : warp_t;
var pick : warp_t;
    found : boolean;
begin
  found := false;
  for w : warp_t do
    if !found & warp_port[w] = p & warp[w].retried & w > turn_point[p] then
      pick := w;
      found := true;
    end;
  end;
  for w : warp_t do
    if !found & warp_port[w] = p & warp[w].retried then
      pick := w;
      found := true;
    end;
  end;
  return pick;
end;

function entry_free() : boolean;
begin
  return exists e : entry_t do !queue[e].valid end;
end;

procedure leave_retried(w : warp_t);
begin
  warp[w].retried := false;
  undefine warp[w].others;
end;

procedure mark_retry(w : warp_t);
begin
  if !warp[w].retried then
    warp[w].retried := true;
    warp[w].others := 0;
  end;
  warp[w].retry := true;
end;

procedure wake_retry(w : warp_t);
begin
  warp[w].retry := false;
  warp[w].woken := true;
  warp[w].kind := KIND_PLAIN;
end;

-- Entries that went to other requests, counted for every retried warp
procedure count_allocation(w : warp_t);
begin
  for v : warp_t do
    if v != w & warp[v].retried & warp[v].busy & warp[v].others < 2 * WARPS then
      warp[v].others := warp[v].others + 1;
    end;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

procedure check_install(p : page_t; v : version_t);
begin
  assert v >= floor[p] "translation installed after its invalidation completed";
  assert mapped[p][v] "fault result installed";
end;

procedure deliver(r : response_t);
var w : warp_t;
begin
  w := r.warp;
  if !warp[w].busy then
    error "response to an idle warp";
  end;
  assert page_of(warp[w].vpn) = r.page "response for another page";
  assert r.version >= warp[w].floor "translation retired before the request";
  assert r.version >= floor[r.page] "translation returned after its invalidation completed";
  assert mapped[r.page][r.version] = r.mapped "fault code does not match the page table";
  cover "retried request answered without an entry" warp[w].retried;
  warp[w].busy := false;
  undefine warp[w].vpn;
  undefine warp[w].floor;
  undefine warp[w].kind;
  undefine warp[w].fault;
end;

-- ============================================================================
-- Miss queue functions
-- ============================================================================

procedure clear_entry(e : entry_t);
begin
  queue[e].valid := false;
  queue[e].sent := false;
  queue[e].presented := false;
  queue[e].stale := false;
  undefine queue[e].vpn;
  undefine queue[e].rank;
  for w : warp_t do
    queue[e].waiters[w] := false;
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

  -- Retry wake of the rules that the design replaced
  if RETRY_RULE = RULE_WAKE_ALL then
    for w : warp_t do
      if warp[w].retry then
        wake_retry(w);
      end;
    end;
  elsif RETRY_RULE = RULE_WAKE_ON_FREE then
    for p : port_t do
      if retried_on(p) & warp[turn_holder(p)].retry then
        wake_retry(turn_holder(p));
      end;
    end;
  end;
end;

procedure wake_waiters(e : entry_t; k : kind_t; v : version_t);
begin
  for w : warp_t do
    if queue[e].waiters[w] then
      queue[e].waiters[w] := false;
      warp[w].woken := true;
      warp[w].kind := k;
      if k = KIND_FAULT then
        warp[w].fault := v;
      end;
    end;
  end;
end;

function own_entry_found(v : vpn_t) : boolean;
begin
  return exists e : entry_t do queue[e].valid & queue[e].sent & queue[e].vpn = v end;
end;

function own_entry(v : vpn_t) : entry_t;
var found : entry_t;
begin
  for e : entry_t do
    if queue[e].valid & queue[e].sent & queue[e].vpn = v then
      found := e;
    end;
  end;
  return found;
end;

-- Oldest entry neither sent, presented nor held as the next request
function choosable(e : entry_t) : boolean;
begin
  return queue[e].valid & !queue[e].sent & !queue[e].presented &
         !(next_reg.valid & next_reg.entry = e);
end;

function choice_found() : boolean;
begin
  return exists e : entry_t do choosable(e) end;
end;

function choice() : entry_t;
var pick : entry_t;
    found : boolean;
begin
  found := false;
  for e : entry_t do
    if choosable(e) then
      if !found | queue[e].rank < queue[pick].rank then
        pick := e;
        found := true;
      end;
    end;
  end;
  return pick;
end;

-- ============================================================================
-- L0 functions
-- ============================================================================

function l0_victim(p : page_t) : l0_t;
begin
  for e : l0_t do
    if l0[e].valid & l0[e].page = p then
      return e;
    end;
  end;
  for e : l0_t do
    if !l0[e].valid then
      return e;
    end;
  end;
  for e : l0_t do
    if !l0[e].nru then
      return e;
    end;
  end;

  -- Every bit set happens only when each entry was hit or written in one cycle
  return 0;
end;

function l0_search_hit(p : page_t) : boolean;
begin
  return exists e : l0_t do l0[e].valid & l0[e].page = p end;
end;

function l0_search(p : page_t) : l0_t;
var pick : l0_t;
    found : boolean;
begin
  found := false;
  for e : l0_t do
    if !found & l0[e].valid & l0[e].page = p then
      pick := e;
      found := true;
    end;
  end;
  return pick;
end;

-- ============================================================================
-- Pipeline functions
-- ============================================================================

function pipe_empty() : boolean;
begin
  return forall s : stage_t do stage[s].op = OP_NONE end;
end;

function fill_ahead(p : page_t) : boolean;
begin
  return exists s : stage_t do
    stage[s].op = OP_FILL & stage[s].written & page_of(stage[s].vpn) = p
  end;
end;

-- Woken warp of a port taken into F ahead of the A buffer: the lowest woken
-- warp above the one last taken, else the lowest woken warp
function woken_found(p : port_t) : boolean;
begin
  return exists w : warp_t do warp_port[w] = p & warp[w].woken end;
end;

function woken_pick(p : port_t) : warp_t;
var pick : warp_t;
    found : boolean;
begin
  found := false;
  for w : warp_t do
    if !found & warp_port[w] = p & warp[w].woken & w > last_replay[p] then
      pick := w;
      found := true;
    end;
  end;
  for w : warp_t do
    if !found & warp_port[w] = p & warp[w].woken then
      pick := w;
      found := true;
    end;
  end;
  return pick;
end;

-- ============================================================================
-- Start
-- ============================================================================

ruleset lsu_warps : LSU_WARPS_MIN..LSU_WARPS_MAX; enables : ENABLES_MIN..1 do
startstate "configuration"
  for w : warp_t do
    warp_port[w] := (w < lsu_warps) ? 0 : 1;
  end;
  l0_enable := enables = 1;
  filter_enable := enables = 1;
  l1_enable := enables = 1;
  for p : port_t do
    last_replay[p] := WARPS - 1;
    turn_point[p] := WARPS - 1;
  end;
  last_port := 0;
  stall := 0;

  for w : warp_t do
    warp[w].busy := false;
    undefine warp[w].vpn;
    undefine warp[w].floor;
    undefine warp[w].kind;
    undefine warp[w].fault;
    warp[w].retry := false;
    warp[w].woken := false;
    warp[w].retried := false;
    undefine warp[w].others;
    filter[w].valid := false;
    undefine filter[w].page;
    undefine filter[w].index;
  end;
  requests_left := REQUEST_BUDGET;

  for p : port_t do
    undefine a_buffer[p];
    a_count[p] := 0;
    ready[p] := true;
    f_reg[p].valid := false;
    undefine f_reg[p].warp;
    f_reg[p].hit := false;
    undefine f_reg[p].index;
    undefine miss_buffer[p];
    miss_count[p] := 0;
    drop[p].valid := false;
    undefine drop[p].warp;
    undefine drop[p].index;
  end;

  for e : l0_t do
    l0[e].valid := false;
    undefine l0[e].page;
    undefine l0[e].version;
    l0[e].nru := false;
  end;
  for p : page_t do
    l1[p].valid := false;
    undefine l1[p].version;
  end;
  for s : stage_t do
    undefine stage[s];
    stage[s].op := OP_NONE;
  end;
  round_robin := 0;

  for e : entry_t do
    clear_entry(e);
  end;
  next_reg.valid := false;
  undefine next_reg.entry;
  request_reg.valid := false;
  undefine request_reg.entry;
  fill_reg.valid := false;
  undefine fill_reg.vpn;
  undefine fill_reg.mapped;
  undefine fill_reg.version;
  inv_state := INV_IDLE;

  for s : slot_t do
    mmu[s].valid := false;
    undefine mmu[s].vpn;
    undefine mmu[s].mapped;
    undefine mmu[s].version;
  end;
  inv.valid := false;
  undefine inv.scope;
  undefine inv.vpn;

  -- X starts unmapped and Y mapped, so each flip goes one way
  for p : page_t do
    current[p] := 0;
    floor[p] := 0;
    for v : version_t do
      mapped[p][v] := true;
    end;
  end;
  mapped[PAGE_X][0] := false;
  invs_left := INV_BUDGET;

  inputs_chosen := false;
  for w : warp_t do
    in_issue[w] := ISSUE_NONE;
  end;
  in_take := false;
end;
end;

-- ============================================================================
-- One clock edge
-- ============================================================================

procedure clock(issue : array[warp_t] of issue_t; take : boolean;
                fill : fill_act_t; act : mmu_act_t);
var
  -- Invalidation sequence
  accept         : boolean;
  clear_step     : boolean;
  l1_step        : boolean;

  -- P0 grant
  grant_fill     : boolean;
  grant_lookup   : boolean;
  grant_port     : port_t;
  granted        : stage_op_t;
  fill_own       : entry_t;

  -- Request registers
  chosen         : boolean;
  chosen_entry   : entry_t;
  move           : boolean;
  freed          : array[entry_t] of boolean;

  -- Ports
  l_hold         : array[port_t] of boolean;
  l_respond      : array[port_t] of boolean;
  l_response     : array[port_t] of response_t;
  l_to_miss      : array[port_t] of boolean;
  l_hit_entry    : array[port_t] of l0_t;
  l_l0_hit       : array[port_t] of boolean;
  filter_update  : array[port_t] of boolean;
  f_move         : array[port_t] of boolean;
  f_next         : array[port_t] of f_register_t;
  f_from_replay  : array[port_t] of boolean;

  -- P2 response
  p2_respond     : boolean;
  p2_response    : response_t;

  -- L0 write from P3
  l0_write       : boolean;
  l0_write_page  : page_t;
  l0_write_ver   : version_t;
  l0_index       : l0_t;
  pointer_clear  : array[l0_t] of boolean;
  nru_set        : array[l0_t] of boolean;
  all_set        : boolean;

  -- Retry wake and turns
  retry_wake     : array[port_t] of boolean;
  wake_warp      : array[port_t] of warp_t;
  answered       : array[warp_t] of boolean;
  own            : port_t;
  allowed        : boolean;
  both_retried   : boolean;

  -- Scratch
  op             : stage_op_t;
  w              : warp_t;
  p              : page_t;
  e              : entry_t;
  found          : boolean;
  responses      : array[port_t] of 0..2;
  slot           : slot_t;
begin
  -- ==========================================================================
  -- Decisions from the registers of this cycle
  -- ==========================================================================

  -- Invalidation sequence
  accept := inv.valid & inv_state = INV_IDLE;
  clear_step := inv_state = INV_DRAIN & pipe_empty();
  l1_step := inv_state = INV_L1_STEP;

  -- P0 arbitration, a fill ahead of lookups that alternate between ports
  grant_fill := false;
  grant_lookup := false;
  undefine granted;
  granted.op := OP_NONE;
  if inv_state = INV_IDLE then
    if fill_reg.valid then
      grant_fill := true;
    elsif miss_count[round_robin] > 0 then
      grant_lookup := true;
      grant_port := round_robin;
    elsif miss_count[1 - round_robin] > 0 then
      grant_lookup := true;
      grant_port := 1 - round_robin;
    end;
  end;

  -- Fill at P0, written only for a live own entry, status ok and no written fill of
  -- its page ahead
  if grant_fill then
    if !own_entry_found(fill_reg.vpn) then
      error "fill matches no sent miss queue entry";
    end;
    fill_own := own_entry(fill_reg.vpn);
    p := page_of(fill_reg.vpn);
    granted.op := OP_FILL;
    granted.vpn := fill_reg.vpn;
    granted.mapped := fill_reg.mapped;
    granted.version := fill_reg.version;
    granted.written := !queue[fill_own].stale & fill_reg.mapped & !fill_ahead(p);
    cover "fill held back by a written fill of its page" fill_ahead(p) & !queue[fill_own].stale;
    if granted.written then
      check_install(p, fill_reg.version);
      l1[p].valid := true;
      l1[p].version := fill_reg.version;
    end;
  end;

  -- Lookup at P0, the macros read at the P0 edge
  if grant_lookup then
    w := miss_buffer[grant_port][0];
    p := page_of(warp[w].vpn);
    granted.op := OP_LOOKUP;
    granted.warp := w;
    granted.page := p;
    granted.hit := (l1_enable | warp[w].kind = KIND_FORCED) & l1[p].valid;
    cover "forced replay hits the L1 with lookups disabled" !l1_enable & granted.hit;
    assert warp[w].kind != KIND_FORCED | l1[p].valid | invs_left < INV_BUDGET
      "replay woken by a fill looks up before the fill's L1 write";
    if granted.hit then
      granted.version := l1[p].version;
    end;
  end;

  -- Retry wake of each port's turn holder, read from the entries' valid flops
  for port : port_t do
    retry_wake[port] := false;
    undefine wake_warp[port];
    if (RETRY_RULE = RULE_TURNS | RETRY_RULE = RULE_NO_PORT_TURN) &
       entry_free() & retried_on(port) then
      if warp[turn_holder(port)].retry then
        retry_wake[port] := true;
        wake_warp[port] := turn_holder(port);
      end;
    end;
  end;

  -- Requests answered at the last edge, as the response registers show
  for v : warp_t do
    answered[v] := warp[v].retried & !warp[v].busy;
  end;

  -- Next request, chosen a cycle ahead of mmu_req_ready
  chosen := choice_found();
  if chosen then
    chosen_entry := choice();
  end;
  move := !request_reg.valid | take;
  for q : entry_t do
    freed[q] := false;
  end;

  -- ==========================================================================
  -- Port stages F and L
  -- ==========================================================================

  for port : port_t do
    l_hold[port] := false;
    l_respond[port] := false;
    l_to_miss[port] := false;
    l_l0_hit[port] := false;
    filter_update[port] := false;
    undefine l_response[port];
    undefine l_hit_entry[port];

    if f_reg[port].valid then
      w := f_reg[port].warp;
      p := page_of(warp[w].vpn);

      -- L stage result
      if warp[w].kind = KIND_FAULT then
        l_respond[port] := true;
        l_response[port].mapped := false;
        l_response[port].version := warp[w].fault;
      elsif l0_enable & filter_enable & f_reg[port].hit then
        assert l0[f_reg[port].index].valid & l0[f_reg[port].index].page = p
          "filter pointer names an entry that no longer maps its page";
        l_respond[port] := true;
        l_l0_hit[port] := true;
        l_hit_entry[port] := f_reg[port].index;
      elsif l0_enable & l0_search_hit(p) then
        l_respond[port] := true;
        l_l0_hit[port] := true;
        l_hit_entry[port] := l0_search(p);
        filter_update[port] := filter_enable;
      else
        l_to_miss[port] := true;
      end;
      l_response[port].valid := l_respond[port];
      l_response[port].warp := w;
      l_response[port].page := p;
      if l_l0_hit[port] then
        l_response[port].page := l0[l_hit_entry[port]].page;
        l_response[port].mapped := true;
        l_response[port].version := l0[l_hit_entry[port]].version;
      end;

      -- Reserved edge, with an L1 result of this port in P2
      if l_respond[port] & stage[1].op = OP_LOOKUP & warp_port[stage[1].warp] = port then
        l_hold[port] := true;
        cover "L0 hit held for an L1 result" l_l0_hit[port];
        cover "fault replay held for an L1 result" !l_l0_hit[port];
      end;
      cover "miss leaves L at a reserved edge"
        l_to_miss[port] & stage[1].op = OP_LOOKUP & warp_port[stage[1].warp] = port;
      if l_to_miss[port] & miss_count[port] = BUFFER_DEPTH &
         !(grant_lookup & grant_port = port) then
        l_hold[port] := true;
      end;
      if l_hold[port] then
        l_respond[port] := false;
        l_to_miss[port] := false;
        l_l0_hit[port] := false;
        filter_update[port] := false;
      end;
    end;

    -- F input, a woken replay ahead of the A buffer head
    f_move[port] := !f_reg[port].valid | !l_hold[port];
    f_from_replay[port] := false;
    f_next[port] := f_reg[port];
    if f_move[port] then
      f_next[port].valid := false;
      undefine f_next[port].warp;
      f_next[port].hit := false;
      undefine f_next[port].index;
      if woken_found(port) then
        f_from_replay[port] := true;
        f_next[port].valid := true;
        f_next[port].warp := woken_pick(port);
        last_replay[port] := f_next[port].warp;
      elsif a_count[port] > 0 then
        f_next[port].valid := true;
        f_next[port].warp := a_buffer[port][0];
      end;
      if f_next[port].valid then
        w := f_next[port].warp;
        p := page_of(warp[w].vpn);
        if l0_enable & filter_enable & filter[w].valid & filter[w].page = p then
          assert !(drop[port].valid & drop[port].warp = w)
            "warp reads its last-page register before the landing update is dropped";
          f_next[port].hit := true;
          f_next[port].index := filter[w].index;
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- P3 refill, merge or allocate, and fill completion
  -- ==========================================================================

  l0_write := false;
  op := stage[2];
  if op.op = OP_REFILL then
    if l0_enable then
      l0_write := true;
      l0_write_page := op.page;
      l0_write_ver := op.version;
    end;
  elsif op.op = OP_LOOKUP then
    w := op.warp;
    own := warp_port[w];

    -- Merge on exact VPN whatever the entry's state
    found := false;
    for q : entry_t do
      if queue[q].valid & queue[q].vpn = warp[w].vpn then
        e := q;
        found := true;
      end;
    end;

    -- While a request is retried, free entries go to the turn holders only,
    -- and to the two ports in turn
    allowed := true;
    both_retried := retried_on(0) & retried_on(1);
    if RETRY_RULE != RULE_WAKE_ALL & (retried_on(0) | retried_on(1)) then
      allowed := warp[w].retried;
      if allowed then
        allowed := turn_holder(own) = w;
      end;
      if RETRY_RULE != RULE_NO_PORT_TURN & both_retried & last_port = own then
        cover "turn holder refused at its port's turn" allowed & entry_free() & !found;
        allowed := false;
      end;
      cover "new miss marked for retry beside a free entry" !warp[w].retried & entry_free() & !found;
    end;

    -- Allocate the lowest free entry, else mark for retry
    if !found & allowed then
      for q : entry_t do
        if !found & !queue[q].valid then
          e := q;
          found := true;
          queue[q].valid := true;
          queue[q].sent := false;
          queue[q].presented := false;
          queue[q].stale := false;
          queue[q].vpn := warp[w].vpn;
          queue[q].rank := 0;
          for other : entry_t do
            if other != q & queue[other].valid then
              queue[q].rank := queue[q].rank + 1;
            end;
          end;
          count_allocation(w);
          if warp[w].retried then
            cover "retried request takes an entry" true;
            cover "retried request takes an entry with both ports retried" both_retried;
            cover "retried request takes an entry after 2 W - 1 to others"
              warp[w].others = 2 * port_warps(own) - 1;
            turn_point[own] := w;
            last_port := own;
          end;
        end;
      end;
    end;
    if found then
      cover "miss merged while its entry's fill is in flight"
        exists x : stage_t do x < 2 & stage[x].op = OP_FILL & stage[x].vpn = queue[e].vpn end;
      cover "miss merged into a stale entry" queue[e].stale;
      queue[e].waiters[w] := true;
      if warp[w].retried then
        leave_retried(w);
      end;
    else
      cover "request parked with a retry mark" true;
      mark_retry(w);
    end;
  elsif op.op = OP_FILL then
    if !own_entry_found(op.vpn) then
      error "fill lost its miss queue entry in the pipeline";
    end;
    e := own_entry(op.vpn);
    p := page_of(op.vpn);

    -- The wake-up follows the own entry's state at P3, stale first
    if queue[e].stale then
      cover "stale entry takes its own fault fill" !op.mapped;
      cover "stale entry with waiters takes its own fill"
        exists v : warp_t do queue[e].waiters[v] end;
      wake_waiters(e, KIND_PLAIN, 0);
      free_entry(e);
      freed[e] := true;
    elsif !op.mapped then
      wake_waiters(e, KIND_FAULT, op.version);
      free_entry(e);
      freed[e] := true;
    else
      assert op.written "good fill of a live entry reaches P3 unwritten";
      if l0_enable then
        l0_write := true;
        l0_write_page := p;
        l0_write_ver := op.version;
      end;
      wake_waiters(e, KIND_FORCED, 0);
      free_entry(e);
      freed[e] := true;
      for q : entry_t do
        if queue[q].valid & page_of(queue[q].vpn) = p then
          wake_waiters(q, KIND_FORCED, 0);
          if queue[q].sent | queue[q].presented then
            cover "presented entry kept as stale" !queue[q].sent;
            cover "sent entry of the filled page made stale" queue[q].sent;
            queue[q].stale := true;
          else
            cover "unsent entry of the filled page freed" true;
            cover "entry freed as it moves to the request register"
              move & next_reg.valid & next_reg.entry = q;
            free_entry(q);
            freed[q] := true;
          end;
        end;
      end;
    end;
  end;

  -- ==========================================================================
  -- P2 writes an L1 hit into the port's response register
  -- ==========================================================================

  op := stage[1];
  p2_respond := op.op = OP_LOOKUP & op.hit;
  undefine p2_response;
  p2_response.valid := p2_respond;
  if p2_respond then
    p2_response.warp := op.warp;
    p2_response.page := op.page;
    p2_response.mapped := true;
    p2_response.version := op.version;
  end;

  -- ==========================================================================
  -- Stage registers
  -- ==========================================================================

  -- An answered lookup continues to P3 as an L0 refill
  stage[2] := stage[1];
  if p2_respond then
    undefine stage[2];
    stage[2].op := OP_REFILL;
    stage[2].page := op.page;
    stage[2].version := op.version;
  end;
  stage[1] := stage[0];
  stage[0] := granted;

  -- ==========================================================================
  -- L0 write or invalidation clear, with every pointer to the entry
  -- ==========================================================================

  for x : l0_t do
    pointer_clear[x] := false;
    nru_set[x] := false;
  end;
  if l0_write then
    check_install(l0_write_page, l0_write_ver);
    l0_index := l0_victim(l0_write_page);
    l0[l0_index].valid := true;
    l0[l0_index].page := l0_write_page;
    l0[l0_index].version := l0_write_ver;
    pointer_clear[l0_index] := true;
    nru_set[l0_index] := true;
  end;
  if clear_step then
    for x : l0_t do
      if l0[x].valid & inv_covers(l0[x].page) then
        l0[x].valid := false;
        undefine l0[x].page;
        undefine l0[x].version;
        l0[x].nru := false;
        pointer_clear[x] := true;
      end;
    end;
  end;

  -- Not-recently-used bits of both L stage hits and the write
  for port : port_t do
    if l_l0_hit[port] & l0[l_hit_entry[port]].valid then
      nru_set[l_hit_entry[port]] := true;
    end;
  end;
  cover "both ports hit the L0 in one cycle" l_l0_hit[0] & l_l0_hit[1];
  all_set := forall x : l0_t do l0[x].nru | nru_set[x] end;
  for x : l0_t do
    if nru_set[x] then
      l0[x].nru := true;
    elsif all_set then
      l0[x].nru := false;
    end;
  end;

  -- ==========================================================================
  -- Last-page registers and port registers
  -- ==========================================================================

  -- Registers that name a cleared entry, and F register hits formed this cycle
  for x : l0_t do
    if pointer_clear[x] then
      for v : warp_t do
        if filter[v].valid & filter[v].index = x then
          cover "last-page register cleared by an invalidation" clear_step;
          cover "last-page register cleared by an L0 write" l0_write;
          filter[v].valid := false;
          undefine filter[v].page;
          undefine filter[v].index;
        end;
      end;
      for port : port_t do
        if f_next[port].valid & f_next[port].hit & f_next[port].index = x then
          cover "F register hit cleared by an invalidation" clear_step;
          cover "F register hit cleared by an L0 write" l0_write;
          f_next[port].hit := false;
          undefine f_next[port].index;
        end;
      end;
    end;
  end;

  -- A landing update to a cleared entry is dropped one cycle later
  for port : port_t do
    if drop[port].valid then
      w := drop[port].warp;
      if filter[w].valid & filter[w].index = drop[port].index then
        filter[w].valid := false;
        undefine filter[w].page;
        undefine filter[w].index;
      end;
      drop[port].valid := false;
      undefine drop[port].warp;
      undefine drop[port].index;
    end;
    if filter_update[port] then
      w := f_reg[port].warp;
      filter[w].valid := true;
      filter[w].page := page_of(warp[w].vpn);
      filter[w].index := l_hit_entry[port];
      if pointer_clear[l_hit_entry[port]] then
        cover "landing update dropped a cycle later" true;
        drop[port].valid := true;
        drop[port].warp := w;
        drop[port].index := l_hit_entry[port];
      end;
    end;
  end;

  for port : port_t do
    -- Miss buffer
    if grant_lookup & grant_port = port then
      if miss_count[port] > 1 then
        miss_buffer[port][0] := miss_buffer[port][1];
      else
        undefine miss_buffer[port][0];
      end;
      undefine miss_buffer[port][1];
      miss_count[port] := miss_count[port] - 1;
    end;
    if l_to_miss[port] then
      miss_buffer[port][miss_count[port]] := f_reg[port].warp;
      miss_count[port] := miss_count[port] + 1;
    end;

    -- F register and A buffer
    if f_move[port] & f_next[port].valid then
      if f_from_replay[port] then
        warp[f_next[port].warp].woken := false;
      else
        if a_count[port] > 1 then
          a_buffer[port][0] := a_buffer[port][1];
        else
          undefine a_buffer[port][0];
        end;
        undefine a_buffer[port][1];
        a_count[port] := a_count[port] - 1;
      end;
    end;
    f_reg[port] := f_next[port];
  end;

  -- ==========================================================================
  -- Responses, at most one a port and edge
  -- ==========================================================================

  for port : port_t do
    responses[port] := 0;
    if l_respond[port] then
      responses[port] := responses[port] + 1;
    end;
    if p2_respond & warp_port[p2_response.warp] = port then
      responses[port] := responses[port] + 1;
    end;
    if responses[port] > 1 then
      error "two responses on one port at one edge";
    end;
  end;
  for port : port_t do
    if l_respond[port] then
      deliver(l_response[port]);
    end;
  end;
  if p2_respond then
    deliver(p2_response);
  end;

  -- ==========================================================================
  -- Invalidation sequence
  -- ==========================================================================

  if accept then
    inv_state := INV_DRAIN;
  elsif clear_step then
    -- Stale marking, and fault replays not yet answered look up again
    for q : entry_t do
      if queue[q].valid & inv_covers(page_of(queue[q].vpn)) then
        queue[q].stale := true;
      end;
    end;
    for v : warp_t do
      if warp[v].busy & warp[v].kind = KIND_FAULT then
        cover "fault replay turned into a plain replay" true;
        warp[v].kind := KIND_PLAIN;
        undefine warp[v].fault;
      end;
    end;
    inv_state := INV_L1_STEP;
  elsif l1_step then
    for q : page_t do
      if inv_covers(q) then
        l1[q].valid := false;
        undefine l1[q].version;
      end;
    end;

    -- At mmu_inv_ready the MMU retires every older translation covered
    for q : page_t do
      if inv_covers(q) then
        floor[q] := current[q];
        assert forall x : l0_t do !(l0[x].valid & l0[x].page = q & l0[x].version != current[q]) end
          "L0 keeps a retired translation";
        assert !l1[q].valid | l1[q].version = current[q] "L1 keeps a retired translation";
      end;
    end;
    inv.valid := false;
    undefine inv.scope;
    undefine inv.vpn;
    inv_state := INV_IDLE;
  end;

  -- ==========================================================================
  -- MMU interface
  -- ==========================================================================

  -- Fill register taken into P0, then refilled from the MMU
  if grant_fill then
    fill_reg.valid := false;
    undefine fill_reg.vpn;
    undefine fill_reg.mapped;
    undefine fill_reg.version;
  end;

  -- mmu_req handshake, the MMU walking at receipt
  if request_reg.valid & take then
    e := request_reg.entry;
    if !queue[e].valid | queue[e].sent | !queue[e].presented then
      error "request register names a freed or sent entry";
    end;
    for s : slot_t do
      if mmu[s].valid & mmu[s].vpn = queue[e].vpn then
        error "second outstanding request for one address";
      end;
    end;
    if forall s : slot_t do mmu[s].valid end then
      error "more outstanding requests than queue entries";
    end;
    found := false;
    for s : slot_t do
      if !found & !mmu[s].valid then
        slot := s;
        found := true;
      end;
    end;
    p := page_of(queue[e].vpn);
    mmu[slot].valid := true;
    mmu[slot].vpn := queue[e].vpn;
    mmu[slot].version := current[p];
    mmu[slot].mapped := mapped[p][current[p]];
    queue[e].sent := true;
    queue[e].presented := false;
  end;

  -- Request registers, which a freed entry leaves
  if move then
    request_reg.valid := false;
    undefine request_reg.entry;
    if next_reg.valid & !freed[next_reg.entry] then
      request_reg.valid := true;
      request_reg.entry := next_reg.entry;
      queue[next_reg.entry].presented := true;
    end;
  end;
  if move | !next_reg.valid | freed[next_reg.entry] then
    next_reg.valid := false;
    undefine next_reg.entry;
    if chosen & !freed[chosen_entry] then
      next_reg.valid := true;
      next_reg.entry := chosen_entry;
    end;
  end;

  -- mmu_fill, with ready high while the fill register is empty
  if fill != FILL_NONE then
    slot := (fill = FILL_SLOT0) ? 0 : 1;
    fill_reg.valid := true;
    fill_reg.vpn := mmu[slot].vpn;
    fill_reg.mapped := mmu[slot].mapped;
    fill_reg.version := mmu[slot].version;
    mmu[slot].valid := false;
    undefine mmu[slot].vpn;
    undefine mmu[slot].mapped;
    undefine mmu[slot].version;
  end;

  -- Page table change, and the invalidation that follows it
  if act != ACT_NONE then
    p := act_page(act);
    current[p] := current[p] + 1;
    mapped[p][current[p]] := !mapped[p][current[p] - 1];
    inv.valid := true;
    inv.scope := (act = ACT_CONTEXT_X | act = ACT_CONTEXT_Y) ? SCOPE_CONTEXT : SCOPE_PAGE;
    inv.vpn := (act = ACT_PAGE_Y1) ? VPN_Y1 : VPN_X;
    invs_left := invs_left - 1;
  end;

  -- ==========================================================================
  -- Requests, taken when ready was high in this cycle
  -- ==========================================================================

  if grant_lookup then
    round_robin := 1 - grant_port;
  end;

  -- Retry wake, retried bits of answered requests and the stall count
  for port : port_t do
    if retry_wake[port] then
      cover "turn holder woken by a free entry" true;
      wake_retry(wake_warp[port]);
    end;
  end;
  for v : warp_t do
    if answered[v] then
      leave_retried(v);
    end;
  end;
  if entry_free() & exists v : warp_t do warp[v].retried end then
    if stall <= STALL_LIMIT then
      stall := stall + 1;
    end;
  else
    stall := 0;
  end;

  for v : warp_t do
    if issue[v] != ISSUE_NONE then
      warp[v].busy := true;
      warp[v].vpn := issue_vpn(issue[v]);
      warp[v].floor := floor[page_of(warp[v].vpn)];
      warp[v].kind := KIND_NEW;
      requests_left := requests_left - 1;
      a_buffer[warp_port[v]][a_count[warp_port[v]]] := v;
      a_count[warp_port[v]] := a_count[warp_port[v]] + 1;
    end;
  end;
  for port : port_t do
    ready[port] := a_count[port] <= 1;
  end;
end;

-- ============================================================================
-- Environment choices
-- ============================================================================

-- Request of one port: 0 for none, else warp (c - 1) / 3 asks for VPN X, Y0
-- or Y1 as (c - 1) % 3 gives. One parameter per port keeps the rule instances
-- few, which the liveness pass evaluates again in every sweep.
function request_warp(c : request_t) : warp_t;
begin
  return (c - 1) / 3;
end;

function request_issue(c : request_t) : issue_t;
begin
  switch (c - 1) % 3
    case 0 : return ISSUE_X;
    case 1 : return ISSUE_Y0;
  else
    return ISSUE_Y1;
  endswitch;
end;

function request_ok(p : port_t; c : request_t) : boolean;
begin
  if c = 0 then
    return true;
  end;
  return warp_port[request_warp(c)] = p & !warp[request_warp(c)].busy & ready[p];
end;

function act_ok(act : mmu_act_t) : boolean;
begin
  return act = ACT_NONE |
         (invs_left > 0 & !inv.valid & current[act_page(act)] < VERSIONS - 1);
end;

-- Requests and mmu_req_ready first, then fills and invalidations with the edge
ruleset lsu_request : request_t; tex_request : request_t; take : boolean do
rule "inputs"
  !inputs_chosen &
  request_ok(0, lsu_request) & request_ok(1, tex_request) &
  ((lsu_request > 0) ? 1 : 0) + ((tex_request > 0) ? 1 : 0) <= requests_left &
  (take -> request_reg.valid)
==>
begin
  inputs_chosen := true;
  if lsu_request > 0 then
    in_issue[request_warp(lsu_request)] := request_issue(lsu_request);
  end;
  if tex_request > 0 then
    in_issue[request_warp(tex_request)] := request_issue(tex_request);
  end;
  in_take := take;
end;
end;

ruleset fill : fill_act_t; act : mmu_act_t do
rule "clock"
  inputs_chosen &
  (fill = FILL_NONE | (!fill_reg.valid & mmu[(fill = FILL_SLOT0) ? 0 : 1].valid)) &
  act_ok(act)
==>
begin
  clock(in_issue, in_take, fill, act);
  inputs_chosen := false;
  for w : warp_t do
    in_issue[w] := ISSUE_NONE;
  end;
  in_take := false;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "a page is held once in the L0"
  forall a : l0_t do forall b : l0_t do
    (a != b & l0[a].valid & l0[b].valid) -> l0[a].page != l0[b].page
  end end;

invariant "last-page registers name entries that map their page"
  forall w : warp_t do
    (filter[w].valid & !(drop[warp_port[w]].valid & drop[warp_port[w]].warp = w)) ->
      (l0[filter[w].index].valid & l0[filter[w].index].page = filter[w].page)
  end;

invariant "F register hits name entries that map their page"
  forall port : port_t do
    (f_reg[port].valid & f_reg[port].hit) ->
      (l0[f_reg[port].index].valid &
       l0[f_reg[port].index].page = page_of(warp[f_reg[port].warp].vpn))
  end;

invariant "one entry per address"
  forall a : entry_t do forall b : entry_t do
    (a != b & queue[a].valid & queue[b].valid) -> queue[a].vpn != queue[b].vpn
  end end;

invariant "request registers name live unsent entries"
  (request_reg.valid ->
    (queue[request_reg.entry].valid & queue[request_reg.entry].presented &
     !queue[request_reg.entry].sent)) &
  (next_reg.valid ->
    (queue[next_reg.entry].valid & !queue[next_reg.entry].presented &
     !queue[next_reg.entry].sent)) &
  forall q : entry_t do
    queue[q].presented -> (request_reg.valid & request_reg.entry = q)
  end;

invariant "every waiter in exactly one place"
  forall w : warp_t do
    ((warp[w].busy ? 1 : 0) =
      (exists b : buffer_t do b < a_count[warp_port[w]] & a_buffer[warp_port[w]][b] = w end ? 1 : 0) +
      ((f_reg[warp_port[w]].valid & f_reg[warp_port[w]].warp = w) ? 1 : 0) +
      (exists b : buffer_t do b < miss_count[warp_port[w]] & miss_buffer[warp_port[w]][b] = w end ? 1 : 0) +
      (exists s : stage_t do stage[s].op = OP_LOOKUP & stage[s].warp = w end ? 1 : 0) +
      (exists q : entry_t do queue[q].waiters[w] end ? 1 : 0) +
      (warp[w].retry ? 1 : 0) +
      (warp[w].woken ? 1 : 0)) &
    (forall a : entry_t do forall b : entry_t do
      (a != b) -> !(queue[a].waiters[w] & queue[b].waiters[w])
    end end) &
    (forall a : stage_t do forall b : stage_t do
      (a != b & stage[a].op = OP_LOOKUP & stage[b].op = OP_LOOKUP) -> stage[a].warp != stage[b].warp
    end end) &
    (forall a : buffer_t do forall b : buffer_t do
      (a != b & a < a_count[warp_port[w]] & b < a_count[warp_port[w]]) ->
        !(a_buffer[warp_port[w]][a] = w & a_buffer[warp_port[w]][b] = w)
    end end) &
    (forall a : buffer_t do forall b : buffer_t do
      (a != b & a < miss_count[warp_port[w]] & b < miss_count[warp_port[w]]) ->
        !(miss_buffer[warp_port[w]][a] = w & miss_buffer[warp_port[w]][b] = w)
    end end)
  end;

invariant "waiters only in matching entries"
  forall q : entry_t do forall w : warp_t do
    queue[q].waiters[w] -> (queue[q].valid & warp[w].busy & warp[w].vpn = queue[q].vpn)
  end end;

invariant "no lookup or fill enters the L1 while an invalidation is pending"
  inv_state = INV_L1_STEP -> pipe_empty();

invariant "cached translations are live"
  (forall x : l0_t do l0[x].valid -> l0[x].version >= floor[l0[x].page] end) &
  (forall q : page_t do l1[q].valid -> l1[q].version >= floor[q] end);

invariant "a retried request waits for at most 2 W - 1 entries of others"
  forall w : warp_t do
    warp[w].retried -> warp[w].others <= 2 * port_warps(warp_port[w]) - 1
  end;

invariant "no entry stays free beside a retried request"
  stall <= STALL_LIMIT;

invariant "retried requests wait on no entry"
  forall w : warp_t do
    warp[w].retried -> !(exists q : entry_t do queue[q].waiters[w] end)
  end;

liveness "every request is answered"
  forall w : warp_t do !warp[w].busy end;

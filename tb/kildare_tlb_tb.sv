// ----------------------------------------------------------------------------
// kildare_tlb_tb.sv  Self-checking top-level testbench of Kildare-TLB
// ----------------------------------------------------------------------------
module kildare_tlb_tb;
  import kildare_tlb_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real  period_ns = 1.06667;
  logic clk       = 1'b0;
  logic cfg_clk   = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register port clock, 250 MHz with its own phase
  initial begin
    #1.37;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic        rst_n     = 1'b1;
  logic        cfg_rst_n = 1'b1;

  logic        req_valid [PORTS];
  logic        req_ready [PORTS];
  logic [47:0] req_va    [PORTS];
  logic [4:0]  req_warp  [PORTS];
  logic [3:0]  req_ctx   [PORTS];
  logic        rsp_valid [PORTS];
  logic [39:0] rsp_pa    [PORTS];
  logic [2:0]  rsp_fault [PORTS];
  logic [4:0]  rsp_warp  [PORTS];

  logic        mmu_req_valid;
  logic        mmu_req_ready   = 1'b0;
  logic [35:0] mmu_req_vpn;
  logic [3:0]  mmu_req_ctx;
  logic [1:0]  mmu_req_port;
  logic        mmu_fill_valid  = 1'b0;
  logic        mmu_fill_ready;
  logic [35:0] mmu_fill_vpn    = '0;
  logic [3:0]  mmu_fill_ctx    = '0;
  logic [27:0] mmu_fill_ppn    = '0;
  logic [1:0]  mmu_fill_size   = '0;
  logic [2:0]  mmu_fill_perm   = '0;
  logic [1:0]  mmu_fill_status = '0;
  logic        mmu_inv_valid   = 1'b0;
  logic        mmu_inv_ready;
  logic [1:0]  mmu_inv_scope   = '0;
  logic [3:0]  mmu_inv_ctx     = '0;
  logic [35:0] mmu_inv_vpn     = '0;

  logic        cfg_req         = 1'b0;
  logic        cfg_req_pin     = 1'b0;
  logic        cfg_ack;
  logic        cfg_write       = 1'b0;
  logic [7:0]  cfg_addr        = '0;
  logic [31:0] cfg_wdata       = '0;
  logic [31:0] cfg_rdata;

  logic        scan_enable     = 1'b0;
  logic [7:0]  scan_in         = '0;
  logic [7:0]  scan_out;
  logic        test_mode       = 1'b0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = 1'b0;
      req_va[p]    = '0;
      req_warp[p]  = '0;
      req_ctx[p]   = '0;
    end
  end

  // The Sequencer class writes cfg_req from a static task, and Verilator
  // then re-evaluates netlist logic fed by it only at the next cfg_clk edge,
  // which hides the request from the front's capture gate. The request
  // reaches the pin through this module-level copy instead.
  always @(cfg_req) cfg_req_pin <= cfg_req;

  kildare_tlb dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .lsu_req_valid   (req_valid[0]),
    .lsu_req_ready   (req_ready[0]),
    .lsu_req_va      (req_va[0]),
    .lsu_req_warp    (req_warp[0]),
    .lsu_req_ctx     (req_ctx[0]),
    .lsu_rsp_valid   (rsp_valid[0]),
    .lsu_rsp_pa      (rsp_pa[0]),
    .lsu_rsp_fault   (rsp_fault[0]),
    .lsu_rsp_warp    (rsp_warp[0]),
    .tex_req_valid   (req_valid[1]),
    .tex_req_ready   (req_ready[1]),
    .tex_req_va      (req_va[1]),
    .tex_req_warp    (req_warp[1]),
    .tex_req_ctx     (req_ctx[1]),
    .tex_rsp_valid   (rsp_valid[1]),
    .tex_rsp_pa      (rsp_pa[1]),
    .tex_rsp_fault   (rsp_fault[1]),
    .tex_rsp_warp    (rsp_warp[1]),
    .mmu_req_valid   (mmu_req_valid),
    .mmu_req_ready   (mmu_req_ready),
    .mmu_req_vpn     (mmu_req_vpn),
    .mmu_req_ctx     (mmu_req_ctx),
    .mmu_req_port    (mmu_req_port),
    .mmu_fill_valid  (mmu_fill_valid),
    .mmu_fill_ready  (mmu_fill_ready),
    .mmu_fill_vpn    (mmu_fill_vpn),
    .mmu_fill_ctx    (mmu_fill_ctx),
    .mmu_fill_ppn    (mmu_fill_ppn),
    .mmu_fill_size   (mmu_fill_size),
    .mmu_fill_perm   (mmu_fill_perm),
    .mmu_fill_status (mmu_fill_status),
    .mmu_inv_valid   (mmu_inv_valid),
    .mmu_inv_ready   (mmu_inv_ready),
    .mmu_inv_scope   (mmu_inv_scope),
    .mmu_inv_ctx     (mmu_inv_ctx),
    .mmu_inv_vpn     (mmu_inv_vpn),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req_pin),
    .cfg_ack         (cfg_ack),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata),
    .scan_enable     (scan_enable),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .test_mode       (test_mode)
  );

  // ==========================================================================
  // Run state and error reporting
  // ==========================================================================
  string       test_name    = "workload";
  int          seed         = 1;
  int          errors       = 0;
  int          cycle        = 0;
  int          max_cycles   = 200000;
  logic [31:0] seq_rng      = 32'h1234_5678;
  logic [31:0] eng_rng      = 32'h8765_4321;
  logic        checks_on    = 1'b0;
  logic        trace        = 1'b0;

  localparam int ERROR_LIMIT = 25;

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("%0d errors, run stopped", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic logic [31:0] seq_rand();
    seq_rng = xorshift32(seq_rng);
    return seq_rng;
  endfunction

  function automatic logic [31:0] eng_rand();
    eng_rng = xorshift32(eng_rng);
    return eng_rng;
  endfunction

  function automatic int seq_range(int low, int high);
    return low + int'(seq_rand() % 32'(high - low + 1));
  endfunction

  function automatic int eng_range(int low, int high);
    return low + int'(eng_rand() % 32'(high - low + 1));
  endfunction

  function automatic string port_name(int p);
    return (p == 0) ? "lsu" : "tex";
  endfunction

  // ==========================================================================
  // Page table and its history
  // ==========================================================================
  // Every change is kept with the cycle from which the MMU sees it, and every
  // completed invalidation with its first and last cycle. A response may carry
  // any state of its page that held at some time before the response, unless
  // an invalidation that covers the change had completed before the response.
  typedef struct {
    int          t;
    logic        unmap;
    logic [3:0]  ctx;
    logic [35:0] vpn;
    page_t       page;
  } pt_event_t;

  typedef struct {
    logic [1:0]  scope;
    logic [3:0]  ctx;
    logic [35:0] vpn;
    int          t_start;
    int          t_done;
  } inv_t;

  pt_event_t pt_log[$];
  inv_t      inv_log[$];
  logic      pt_hash = 1'b1;

  function automatic page_key_t [2:0] keys_initial(logic [3:0] ctx, logic [35:0] vpn);
    page_key_t [2:0] keys;
    page_t           page;
    keys = '0;
    if (pt_hash) begin
      page = hash_page(ctx, vpn);
      if (page.kind == KIND_OK) begin
        keys[page.size].present = 1'b1;
        keys[page.size].page    = page;
      end
    end
    return keys;
  endfunction

  function automatic logic event_touches(pt_event_t e, logic [3:0] ctx, logic [35:0] vpn);
    return e.ctx == ctx && e.vpn[35:9] == vpn[35:9];
  endfunction

  // A map removes every page that overlaps it, and an unmap every page that holds its VPN.
  function automatic page_key_t [2:0] keys_apply(page_key_t [2:0] keys, pt_event_t e, logic [35:0] vpn);
    page_key_t [2:0] next;
    logic [1:0]      larger;
    next = keys;
    for (int k = 0; k < 3; k++) begin
      if (!next[k].present)
        continue;
      if (e.unmap) begin
        if (same_page(vpn, e.vpn, 2'(k)))
          next[k].present = 1'b0;
      end else begin
        larger = (2'(k) > e.page.size) ? 2'(k) : e.page.size;
        if (same_page(vpn, e.vpn, larger))
          next[k].present = 1'b0;
      end
    end
    if (!e.unmap && same_page(vpn, e.vpn, e.page.size)) begin
      next[e.page.size].present = 1'b1;
      next[e.page.size].page    = e.page;
    end
    return next;
  endfunction

  function automatic page_t keys_page(page_key_t [2:0] keys, logic [35:0] vpn);
    page_t page;
    for (int k = 0; k < 3; k++)
      if (keys[k].present)
        return keys[k].page;
    page      = '0;
    page.kind = KIND_UNMAPPED;
    page.base = vpn;
    return page;
  endfunction

  function automatic page_t pt_state(logic [3:0] ctx, logic [35:0] vpn, int t);
    page_key_t [2:0] keys;
    keys = keys_initial(ctx, vpn);
    foreach (pt_log[i])
      if (pt_log[i].t <= t && event_touches(pt_log[i], ctx, vpn))
        keys = keys_apply(keys, pt_log[i], vpn);
    return keys_page(keys, vpn);
  endfunction

  function automatic logic inv_covers(inv_t inv, logic [3:0] ctx, logic [35:0] vpn, page_t page);
    case (inv.scope)
      SCOPE_PAGE: begin
        if (inv.ctx != ctx)
          return 1'b0;
        if (page.kind == KIND_OK)
          return same_page(inv.vpn, page.base, page.size);
        return inv.vpn[35:9] == vpn[35:9];
      end
      SCOPE_CONTEXT:
        return inv.ctx == ctx;
      default:
        return 1'b1;
    endcase
  endfunction

  // First completion of an invalidation, started at or after t_end, that removes the state
  function automatic int state_dead(logic [3:0] ctx, logic [35:0] vpn, page_t page, int t_end);
    int dead;
    dead = NEVER;
    foreach (inv_log[i])
      if (inv_log[i].t_start >= t_end && inv_log[i].t_done < dead && inv_covers(inv_log[i], ctx, vpn, page))
        dead = inv_log[i].t_done;
    return dead;
  endfunction

  function automatic logic state_fits(page_t page, logic [47:0] va, logic [2:0] fault, logic [39:0] pa);
    logic [2:0]  want_fault;
    logic [39:0] want_pa;
    page_answer(page, va, want_fault, want_pa);
    return fault == want_fault && pa == want_pa;
  endfunction

  function automatic logic answer_allowed(logic [3:0] ctx, logic [47:0] va, int t_rsp,
                                          logic [2:0] fault, logic [39:0] pa);
    page_key_t [2:0] keys;
    page_t           page;
    logic [35:0]     vpn;
    int              t_from;
    vpn    = va[47:12];
    keys   = keys_initial(ctx, vpn);
    page   = keys_page(keys, vpn);
    t_from = -NEVER;
    foreach (pt_log[i]) begin
      if (!event_touches(pt_log[i], ctx, vpn))
        continue;
      if (pt_log[i].t > t_rsp)
        break;
      if (t_from < pt_log[i].t && t_rsp <= state_dead(ctx, vpn, page, pt_log[i].t)
          && state_fits(page, va, fault, pa))
        return 1'b1;
      keys   = keys_apply(keys, pt_log[i], vpn);
      page   = keys_page(keys, vpn);
      t_from = pt_log[i].t;
    end
    return state_fits(page, va, fault, pa);
  endfunction


  function automatic page_t pt_now(logic [3:0] ctx, logic [35:0] vpn);
    return pt_state(ctx, vpn, cycle + 1);
  endfunction

  // ==========================================================================
  // Requesters and scoreboard
  // ==========================================================================
  localparam int RQ_OFF    = 0;
  localparam int RQ_STREAM = 1;
  localparam int RQ_RANDOM = 2;

  localparam int WL_HIT   = 0;
  localparam int WL_L1    = 1;
  localparam int WL_MIXED = 2;

  typedef struct {
    logic [4:0]  warp;
    logic [3:0]  ctx;
    logic [47:0] va;
    int          latency;
    logic        parity;
  } directed_t;

  typedef struct {
    logic [2:0]  fault;
    logic [39:0] pa;
    int          latency;
    int          t;
  } response_t;

  typedef struct packed {
    logic [3:0]  ctx;
    logic [47:0] base;
    logic [47:0] mask;
  } pool_t;

  // drive plan, applied at the falling edge
  logic        dv_valid    [PORTS];
  logic [47:0] dv_va       [PORTS];
  logic [4:0]  dv_warp     [PORTS];
  logic [3:0]  dv_ctx      [PORTS];
  int          dv_latency  [PORTS];
  logic        dv_parity   [PORTS];
  logic        dv_directed [PORTS];

  // request sources
  int          rq_mode     [PORTS];
  int          rq_limit    [PORTS];
  int          rq_rate     [PORTS];
  int          rq_accepted [PORTS];
  int          rq_workload = WL_HIT;
  logic [31:0] st_rng      [PORTS];
  int          st_index    [PORTS];
  logic        st_pending  [PORTS];
  logic [4:0]  st_warp     [PORTS];
  logic [3:0]  st_ctx      [PORTS];
  logic [47:0] st_va       [PORTS];
  logic [37:0] st_current  [PORTS][WARPS];
  pool_t       pool[$];
  directed_t   dir_q       [PORTS][$];
  int          dir_posted  [PORTS];
  int          dir_taken   [PORTS];

  // requests in flight
  logic        fl_busy     [PORTS][WARPS];
  logic [3:0]  fl_ctx      [PORTS][WARPS];
  logic [47:0] fl_va       [PORTS][WARPS];
  int          fl_t        [PORTS][WARPS];
  int          fl_latency  [PORTS][WARPS];
  logic        fl_parity   [PORTS][WARPS];
  logic        fl_aged     [PORTS][WARPS];

  // responses
  logic        rsp_keep    = 1'b0;
  response_t   rsp_buf     [PORTS * WARPS][$];
  int          rsp_count   [PORTS];
  int          fault_seen  [8];
  int          last_latency[PORTS];
  int          lat_max     [PORTS];
  int          win_low     = NEVER;
  int          win_high    = NEVER;
  int          win_count   = 0;
  int          win_port    [PORTS];
  int          age_limit   = 20000;
  int          last_rsp_t  [PORTS];
  int          reuse_pct   = 0;
  int          withdraw_pct = 0;
  logic        hit_run     = 1'b0;
  int          t_disturb   = 0;
  int          quiet_checked = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      dv_valid[p]     = 1'b0;
      dv_va[p]        = '0;
      dv_warp[p]      = '0;
      dv_ctx[p]       = '0;
      dv_latency[p]   = 0;
      dv_parity[p]    = 1'b0;
      dv_directed[p]  = 1'b0;
      rq_mode[p]      = RQ_OFF;
      rq_limit[p]     = 0;
      rq_rate[p]      = 0;
      rq_accepted[p]  = 0;
      st_rng[p]       = '0;
      st_index[p]     = 0;
      st_pending[p]   = 1'b0;
      st_warp[p]      = '0;
      st_ctx[p]       = '0;
      st_va[p]        = '0;
      dir_posted[p]   = 0;
      dir_taken[p]    = 0;
      rsp_count[p]    = 0;
      last_latency[p] = 0;
      lat_max[p]      = 0;
      win_port[p]     = 0;
      last_rsp_t[p]   = 0;
      for (int w = 0; w < WARPS; w++) begin
        fl_busy[p][w]    = 1'b0;
        fl_ctx[p][w]     = '0;
        fl_va[p][w]      = '0;
        fl_t[p][w]       = 0;
        fl_latency[p][w] = 0;
        fl_parity[p][w]  = 1'b0;
        fl_aged[p][w]    = 1'b0;
        st_current[p][w] = '0;
      end
    end
    for (int f = 0; f < 8; f++)
      fault_seen[f] = 0;
  end

  function automatic logic [31:0] stream_draw(int p);
    st_rng[p] = xorshift32(st_rng[p]);
    return st_rng[p];
  endfunction

  function automatic void page_request(logic [37:0] page, logic [31:0] offset_draw,
                                       output logic [3:0] ctx, output logic [47:0] va);
    logic [1:0] size;
    size = page[33:32];
    ctx  = page[37:34];
    va   = page_va(size, page[31:0]) | (48'(offset_draw) & page_bytes_mask(size));
  endfunction

  // Next request of a port's workload stream (warp i mod 32)
  function automatic void stream_next(int p);
    int          i;
    logic [37:0] page;
    logic [31:0] r1;
    int          limit;
    i = st_index[p];
    st_warp[p] = 5'(i % WARPS);
    case (rq_workload)
      WL_HIT:
        page = hot_page((i % WARPS) % 8);
      WL_L1:
        page = l1_page((i + 32 * p) % 64);
      default: begin
        r1 = stream_draw(p);
        if (r1[7:0] < 8'd224)
          page = st_current[p][i % WARPS];
        else if (r1[7:0] < 8'd248) begin
          limit = 1 + int'(r1[23:16]) % 20;
          page  = hot_page(int'(r1[15:8]) % limit);
          st_current[p][i % WARPS] = page;
        end else
          page = cold_page(int'(r1[21:8]));
      end
    endcase
    page_request(page, stream_draw(p), st_ctx[p], st_va[p]);
    st_index[p]   = i + 1;
    st_pending[p] = 1'b1;
  endfunction

  task automatic stream_start(int workload, logic lsu_on, logic tex_on, int limit);
    rq_workload = workload;
    for (int p = 0; p < PORTS; p++) begin
      st_rng[p]     = (p == 0) ? 32'h2545_F491 : 32'h9E37_79B9;
      st_index[p]   = 0;
      st_pending[p] = 1'b0;
      rq_limit[p]   = limit;
      for (int w = 0; w < WARPS; w++)
        st_current[p][w] = hot_page(w % 20);
      rq_mode[p] = ((p == 0) ? lsu_on : tex_on) ? RQ_STREAM : RQ_OFF;
    end
  endtask

  function automatic int pick_index(logic [31:0] r, int count);
    logic [31:0] n;
    n = 32'(count);
    return int'(r % n);
  endfunction

  function automatic pool_t pool_item(logic [31:0] r);
    return pool[pick_index(r, pool.size())];
  endfunction

  function automatic void random_next(int p, output logic [3:0] ctx, output logic [47:0] va);
    pool_t item;
    item = pool_item(eng_rand());
    ctx  = item.ctx;
    va   = item.base | ({eng_rand()[15:0], eng_rand()} & item.mask);
  endfunction

  function automatic int free_warp(int p);
    int start;
    int w;
    start = int'(eng_rand() % WARPS);
    for (int k = 0; k < WARPS; k++) begin
      w = (start + k) % WARPS;
      if (!fl_busy[p][w])
        return w;
    end
    return -1;
  endfunction

  function automatic void take_request(int p);
    int w;
    w = int'(req_warp[p]);
    assert (!fl_busy[p][w])
      else $error("%s warp %0d has two requests in flight", port_name(p), w);
    if (fl_busy[p][w])
      fail($sformatf("%s warp %0d accepted a second request while one is in flight", port_name(p), w));
    fl_busy[p][w]    = 1'b1;
    fl_aged[p][w]    = 1'b0;
    fl_ctx[p][w]     = req_ctx[p];
    fl_va[p][w]      = req_va[p];
    fl_t[p][w]       = cycle;
    fl_latency[p][w] = dv_latency[p];
    fl_parity[p][w]  = dv_parity[p];
    rq_accepted[p]++;
    if (dv_directed[p])
      dir_taken[p]++;
    else if (rq_mode[p] == RQ_STREAM)
      st_pending[p] = 1'b0;
    dv_valid[p] = 1'b0;
  endfunction

  function automatic void take_response(int p, logic [4:0] warp, logic [2:0] fault, logic [39:0] pa);
    int        w;
    int        latency;
    response_t record;
    w = int'(warp);
    if (!fl_busy[p][w]) begin
      fail($sformatf("%s response for warp %0d, which has no request in flight (fault %0d pa %h)",
                     port_name(p), w, fault, pa));
      return;
    end
    latency = cycle - fl_t[p][w];
    if (!(fault == FAULT_PARITY && pa == 40'd0 && fl_parity[p][w])
        && !answer_allowed(fl_ctx[p][w], fl_va[p][w], cycle, fault, pa)) begin
      logic [2:0]  want_fault;
      logic [39:0] want_pa;
      page_answer(pt_state(fl_ctx[p][w], fl_va[p][w][47:12], cycle), fl_va[p][w], want_fault, want_pa);
      fail($sformatf("%s warp %0d ctx %0d va %h (taken at %0d): answered fault %0d pa %h, page table gives fault %0d pa %h",
                     port_name(p), w, fl_ctx[p][w], fl_va[p][w], fl_t[p][w], fault, pa, want_fault, want_pa));
    end
    if (fl_latency[p][w] != 0 && latency != fl_latency[p][w])
      fail($sformatf("%s warp %0d va %h: latency %0d cycles, expected %0d",
                     port_name(p), w, fl_va[p][w], latency, fl_latency[p][w]));
    // Latency bound under contention, applied where no fill, invalidation,
    // readback or reset has touched the L1 pipeline since shortly before the request
    if (t_disturb < fl_t[p][w] - 24) begin
      quiet_checked++;
      if (latency > (hit_run ? 8 : 12))
        fail($sformatf("%s warp %0d va %h: latency %0d cycles with no fill, replay or invalidation, bound %0d",
                       port_name(p), w, fl_va[p][w], latency, hit_run ? 8 : 12));
    end
    last_latency[p] = latency;
    last_rsp_t[p]   = cycle;
    if (latency > lat_max[p])
      lat_max[p] = latency;
    fault_seen[fault]++;
    rsp_count[p]++;
    if (cycle >= win_low && cycle <= win_high) begin
      win_count++;
      win_port[p]++;
    end
    if (rsp_keep) begin
      record.fault   = fault;
      record.pa      = pa;
      record.latency = latency;
      record.t       = cycle;
      rsp_buf[p * WARPS + w].push_back(record);
    end
    fl_busy[p][w] = 1'b0;
  endfunction

  function automatic void plan_request(int p);
    int          w;
    logic [3:0]  ctx;
    logic [47:0] va;
    if (dv_valid[p] && !dv_directed[p] && rq_mode[p] == RQ_RANDOM && eng_range(0, 99) < withdraw_pct)
      dv_valid[p] = 1'b0;
    if (dv_valid[p])
      return;
    if (dir_q[p].size() != 0 && !fl_busy[p][dir_q[p][0].warp]) begin
      dv_valid[p]    = 1'b1;
      dv_warp[p]     = dir_q[p][0].warp;
      dv_ctx[p]      = dir_q[p][0].ctx;
      dv_va[p]       = dir_q[p][0].va;
      dv_latency[p]  = dir_q[p][0].latency;
      dv_parity[p]   = dir_q[p][0].parity;
      dv_directed[p] = 1'b1;
      void'(dir_q[p].pop_front());
      return;
    end
    dv_directed[p] = 1'b0;
    dv_latency[p]  = 0;
    dv_parity[p]   = 1'b0;
    case (rq_mode[p])
      RQ_STREAM: begin
        if (!st_pending[p] && st_index[p] < rq_limit[p])
          stream_next(p);
        if (st_pending[p] && !fl_busy[p][st_warp[p]]) begin
          dv_valid[p] = 1'b1;
          dv_warp[p]  = st_warp[p];
          dv_ctx[p]   = st_ctx[p];
          dv_va[p]    = st_va[p];
        end
      end
      RQ_RANDOM: begin
        if (rq_accepted[p] < rq_limit[p] && pool.size() != 0 && eng_range(0, 99) < rq_rate[p]) begin
          w = free_warp(p);
          if (w >= 0) begin
            random_next(p, ctx, va);
            dv_valid[p] = 1'b1;
            dv_warp[p]  = 5'(w);
            dv_ctx[p]   = ctx;
            dv_va[p]    = va;
          end
        end
      end
      default: ;
    endcase
  endfunction

  function automatic int in_flight();
    int n;
    n = 0;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++)
        n += int'(fl_busy[p][w]);
    return n;
  endfunction

  // ==========================================================================
  // Miss queue model of the order test
  // ==========================================================================
  // While aq_on, the entries are followed by the queue's own rules: a new miss
  // takes the lowest free entry, a fill frees its own entry and the unsent
  // entries of its page. Each request presented must be the oldest entry not
  // yet presented, with exactly its waiting ports, and each presentation
  // records which entries stood beside it in the oldest-first choice.
  localparam int MQ_ENTRIES = 16;

  logic        aq_on        = 1'b0;
  logic        aq_valid     [MQ_ENTRIES];
  logic        aq_presented [MQ_ENTRIES];
  logic        aq_stale     [MQ_ENTRIES];
  logic [3:0]  aq_ctx       [MQ_ENTRIES];
  logic [35:0] aq_vpn       [MQ_ENTRIES];
  logic [1:0]  aq_ports     [MQ_ENTRIES];
  int          aq_order     [MQ_ENTRIES];
  int          aq_known     [MQ_ENTRIES];
  logic        aq_met       [MQ_ENTRIES][MQ_ENTRIES];
  int          aq_serial    = 0;
  int          aq_last_load = 0;

  function automatic void aq_clear();
    for (int e = 0; e < MQ_ENTRIES; e++) begin
      aq_valid[e]     = 1'b0;
      aq_presented[e] = 1'b0;
      aq_stale[e]     = 1'b0;
      aq_ports[e]     = 2'b00;
      for (int f = 0; f < MQ_ENTRIES; f++)
        aq_met[e][f] = 1'b0;
    end
    aq_last_load = cycle;
  endfunction

  function automatic int aq_find(logic [3:0] ctx, logic [35:0] vpn);
    for (int e = 0; e < MQ_ENTRIES; e++)
      if (aq_valid[e] && aq_ctx[e] == ctx && aq_vpn[e] == vpn)
        return e;
    return -1;
  endfunction

  function automatic int aq_free_count();
    int n;
    n = 0;
    for (int e = 0; e < MQ_ENTRIES; e++)
      n += int'(!aq_valid[e]);
    return n;
  endfunction

  // A miss taken now, which reaches P3 and its entry by t_known
  function automatic int aq_miss(int p, logic [3:0] ctx, logic [35:0] vpn, int t_known);
    int e;
    e = aq_find(ctx, vpn);
    if (e >= 0) begin
      if (!aq_presented[e])
        aq_ports[e][p] = 1'b1;
      return e;
    end
    for (e = 0; e < MQ_ENTRIES; e++)
      if (!aq_valid[e])
        break;
    if (e == MQ_ENTRIES) begin
      fail($sformatf("order test: miss ctx %0d vpn %h finds the queue full", ctx, vpn));
      return -1;
    end
    aq_valid[e]     = 1'b1;
    aq_presented[e] = 1'b0;
    aq_stale[e]     = 1'b0;
    aq_ctx[e]       = ctx;
    aq_vpn[e]       = vpn;
    aq_ports[e]     = 2'b00;
    aq_ports[e][p]  = 1'b1;
    aq_order[e]     = aq_serial++;
    aq_known[e]     = t_known;
    return e;
  endfunction

  function automatic void aq_fill(logic [3:0] ctx, logic [35:0] vpn, logic good, logic [1:0] size);
    int own;
    own = -1;
    for (int e = 0; e < MQ_ENTRIES; e++)
      if (aq_valid[e] && aq_presented[e] && aq_ctx[e] == ctx && aq_vpn[e] == vpn)
        own = e;
    if (own < 0)
      return;
    if (good && !aq_stale[own])
      for (int e = 0; e < MQ_ENTRIES; e++)
        if (e != own && aq_valid[e] && aq_ctx[e] == ctx && same_page(aq_vpn[e], vpn, size)) begin
          if (aq_presented[e])
            aq_stale[e] = 1'b1;
          else
            aq_valid[e] = 1'b0;
        end
    aq_valid[own] = 1'b0;
  endfunction

  function automatic void aq_present(logic [3:0] ctx, logic [35:0] vpn, logic [1:0] ports);
    int e;
    int oldest;
    e      = -1;
    oldest = -1;
    for (int k = 0; k < MQ_ENTRIES; k++)
      if (aq_valid[k] && !aq_presented[k]) begin
        if (aq_ctx[k] == ctx && aq_vpn[k] == vpn)
          e = k;
        if (oldest < 0 || aq_order[k] < aq_order[oldest])
          oldest = k;
      end
    if (e < 0) begin
      fail($sformatf("order test: miss request ctx %0d vpn %h for no waiting entry", ctx, vpn));
      return;
    end
    if (e != oldest)
      fail($sformatf("order test: miss request for vpn %h (entry %0d), the oldest waiting is vpn %h (entry %0d)",
                     vpn, e, aq_vpn[oldest], oldest));
    if (ports != aq_ports[e])
      fail($sformatf("order test: miss request for vpn %h names ports %b, waiting ports are %b",
                     vpn, ports, aq_ports[e]));

    // it was chosen when the request before it was loaded
    for (int k = 0; k < MQ_ENTRIES; k++)
      if (k != e && aq_valid[k] && !aq_presented[k] && aq_known[k] <= aq_last_load && aq_known[e] <= aq_last_load)
        aq_met[e][k] = 1'b1;
    aq_presented[e] = 1'b1;
    aq_last_load    = cycle;
  endfunction

  function automatic int aq_pairs_met();
    int n;
    n = 0;
    for (int e = 0; e < MQ_ENTRIES; e++)
      for (int f = 0; f < MQ_ENTRIES; f++)
        n += int'(aq_met[e][f]);
    return n;
  endfunction

  // ==========================================================================
  // MMU model
  // ==========================================================================
  localparam int MMU_AUTO = 0;
  localparam int MMU_HOLD = 1;

  typedef struct {
    logic [3:0]  ctx;
    logic [35:0] vpn;
    int          t_taken;
    int          due;
    logic        walked;
    fill_t       fill;
  } mmu_entry_t;

  mmu_entry_t mmu_q[$];
  fill_t      dir_fill_q[$];
  fill_t      stray_q[$];
  int         mmu_mode       = MMU_AUTO;
  int         mmu_ready_pct  = 100;
  int         mmu_fill_pct   = 100;
  int         mmu_lat_min    = 40;
  int         mmu_lat_max    = 40;
  logic       mmu_in_order   = 1'b1;
  logic       mmu_garbage    = 1'b0;
  int         error_code     = -1;
  logic       mmu_block      = 1'b0;
  int         mmu_allow      = 0;
  logic [35:0] sent_log[$];
  int         mmu_requests   = 0;
  int         mmu_fills      = 0;
  int         dir_fill_posted = 0;
  int         dir_fill_done  = 0;

  logic       fl_out_valid   = 1'b0;
  fill_t      fl_out         = '0;
  logic       fl_out_directed = 1'b0;
  logic       fl_out_stray   = 1'b0;
  int         fl_out_since   = 0;
  logic       mr_plan_ready  = 1'b0;
  logic       mq_prev_valid  = 1'b0;
  logic       mq_prev_taken  = 1'b0;
  logic [41:0] mq_prev_word  = '0;
  int         last_mreq_load = 0;
  int         last_fill_t    = 0;

  // A walk reads the page table now. Fields a fill need not carry get noise.
  function automatic fill_t mmu_walk(logic [3:0] ctx, logic [35:0] vpn, int t);
    page_t page;
    fill_t fill;
    page = pt_state(ctx, vpn, t);
    fill = '0;
    fill.vpn = vpn;
    fill.ctx = ctx;
    case (page.kind)
      KIND_OK: begin
        fill.status = STATUS_OK;
        fill.size   = page.size;
        fill.perm   = page.perm;
        fill.ppn    = page.ppn;
        if (mmu_garbage)
          fill.ppn = fill.ppn | (eng_rand()[27:0] & ~clear_low_ppn(28'hFFF_FFFF, page.size));
      end
      KIND_ERROR: begin
        case ((error_code >= 0) ? error_code : mmu_garbage ? eng_range(0, 2) : 0)
          0: fill.status = STATUS_MMU_ERROR;
          1: fill.status = STATUS_RESERVED;
          default: begin
            fill.status = STATUS_OK;
            fill.size   = 2'd3;
          end
        endcase
        if (mmu_garbage) begin
          fill.ppn  = eng_rand()[27:0];
          fill.perm = eng_rand()[2:0];
        end
      end
      default: begin
        fill.status = STATUS_NOT_MAPPED;
        if (mmu_garbage) begin
          fill.ppn  = eng_rand()[27:0];
          fill.perm = eng_rand()[2:0];
          fill.size = 2'(eng_range(0, 2));
        end
      end
    endcase
    return fill;
  endfunction

  function automatic int mmu_find(logic [3:0] ctx, logic [35:0] vpn);
    foreach (mmu_q[i])
      if (mmu_q[i].ctx == ctx && mmu_q[i].vpn == vpn)
        return i;
    return -1;
  endfunction

  function automatic logic mmu_outstanding(logic [3:0] ctx, logic [35:0] vpn);
    if (mmu_find(ctx, vpn) >= 0)
      return 1'b1;
    foreach (dir_fill_q[i])
      if (dir_fill_q[i].ctx == ctx && dir_fill_q[i].vpn == vpn)
        return 1'b1;
    return fl_out_valid && !fl_out_stray && fl_out.ctx == ctx && fl_out.vpn == vpn;
  endfunction

  function automatic logic waiter_exists(int p, logic [3:0] ctx, logic [35:0] vpn);
    for (int w = 0; w < WARPS; w++)
      if (fl_busy[p][w] && fl_ctx[p][w] == ctx && fl_va[p][w][47:12] == vpn)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void mmu_request_side();
    logic        taken;
    logic [41:0] word;
    mmu_entry_t  entry;
    int          latency;
    taken = mmu_req_valid && mmu_req_ready;
    word  = {mmu_req_ctx, mmu_req_vpn, mmu_req_port};
    if (mmu_req_valid) begin
      if (!mq_prev_valid || mq_prev_taken) begin
        last_mreq_load = cycle;
        if (aq_on)
          aq_present(mmu_req_ctx, mmu_req_vpn, mmu_req_port);
        if (mmu_req_port == 2'b00)
          fail($sformatf("miss request ctx %0d vpn %h names no waiting port", mmu_req_ctx, mmu_req_vpn));
        for (int p = 0; p < PORTS; p++)
          if (mmu_req_port[p] && !waiter_exists(p, mmu_req_ctx, mmu_req_vpn))
            fail($sformatf("miss request ctx %0d vpn %h names %s, which has no such request waiting",
                           mmu_req_ctx, mmu_req_vpn, port_name(p)));
      end else if (word != mq_prev_word)
        fail("miss request changed while waiting for mmu_req_ready");
    end
    if (taken) begin
      if (mmu_outstanding(mmu_req_ctx, mmu_req_vpn))
        fail($sformatf("second miss request for ctx %0d vpn %h while the first is unanswered",
                       mmu_req_ctx, mmu_req_vpn));
      latency       = eng_range(mmu_lat_min, mmu_lat_max);
      entry.ctx     = mmu_req_ctx;
      entry.vpn     = mmu_req_vpn;
      entry.t_taken = cycle;
      entry.due     = cycle + latency - 1;
      entry.walked  = (mmu_mode == MMU_AUTO);
      entry.fill    = entry.walked ? mmu_walk(mmu_req_ctx, mmu_req_vpn, cycle) : '0;
      mmu_q.push_back(entry);
      sent_log.push_back(mmu_req_vpn);
      if (mmu_block && mmu_allow > 0)
        mmu_allow--;
      mmu_requests++;
      if (trace)
        $display("trace %0d: miss request ctx %0d vpn %h port %b", cycle, mmu_req_ctx, mmu_req_vpn, mmu_req_port);
    end
    mq_prev_valid = mmu_req_valid;
    mq_prev_taken = taken;
    mq_prev_word  = word;
  endfunction

  function automatic void mmu_fill_side();
    int due[$];
    int pick;
    if (mmu_fill_valid && mmu_fill_ready) begin
      fl_out_valid = 1'b0;
      if (trace)
        $display("trace %0d: fill ctx %0d vpn %h ppn %h size %0d perm %0d status %0d", cycle, fl_out.ctx,
                 fl_out.vpn, fl_out.ppn, fl_out.size, fl_out.perm, fl_out.status);
      last_fill_t  = cycle;
      t_disturb    = cycle;
      mmu_fills++;
      if (fl_out_directed)
        dir_fill_done++;
    end
    if (fl_out_valid && cycle - fl_out_since > 5000) begin
      fail("fill not taken for 5000 cycles");
      fl_out_since = cycle;
    end
    mr_plan_ready = mmu_block ? (mmu_allow > 0) : ((mmu_mode == MMU_HOLD) || (eng_range(0, 99) < mmu_ready_pct));
    if (fl_out_valid)
      return;
    fl_out_directed = 1'b0;
    fl_out_stray    = 1'b0;
    if (stray_q.size() != 0) begin
      fl_out          = stray_q.pop_front();
      fl_out_valid    = 1'b1;
      fl_out_stray    = 1'b1;
    end else if (dir_fill_q.size() != 0) begin
      fl_out          = dir_fill_q.pop_front();
      fl_out_valid    = 1'b1;
      fl_out_directed = 1'b1;
    end else if (mmu_mode == MMU_AUTO && mmu_q.size() != 0) begin
      if (mmu_in_order) begin
        if (mmu_q[0].due <= cycle)
          due.push_back(0);
      end else
        foreach (mmu_q[i])
          if (mmu_q[i].due <= cycle)
            due.push_back(i);
      if (due.size() != 0 && eng_range(0, 99) < mmu_fill_pct) begin
        pick         = due[pick_index(eng_rand(), due.size())];
        fl_out       = mmu_q[pick].walked ? mmu_q[pick].fill : mmu_walk(mmu_q[pick].ctx, mmu_q[pick].vpn, cycle);
        fl_out_valid = 1'b1;
        mmu_q.delete(pick);
      end
    end
    if (fl_out_valid)
      fl_out_since = cycle;
  endfunction

  // ==========================================================================
  // Invalidation port
  // ==========================================================================
  inv_t inv_q[$];
  inv_t iv_current;
  logic iv_active   = 1'b0;
  int   inv_posted  = 0;
  int   inv_done    = 0;
  int   iv_gap      = 0;
  int   iv_gap_max  = 1;
  logic iv_timed    = 1'b0;
  int   iv_t_ref    = 0;

  initial iv_current = '{default: '0};

  function automatic void inv_side();
    if (mmu_inv_ready) begin
      if (!mmu_inv_valid || !iv_active)
        fail("mmu_inv_ready pulsed with no invalidation pending");
      else begin
        iv_current.t_done = cycle;
        inv_log.push_back(iv_current);
        if (trace)
          $display("trace %0d: invalidation scope %0d ctx %0d vpn %h done in %0d cycles, %0d timed", cycle,
                   iv_current.scope, iv_current.ctx, iv_current.vpn, cycle - 1 - iv_current.t_start,
                   iv_timed ? cycle - 1 - iv_t_ref : -1);
        iv_active = 1'b0;
        inv_done++;
        iv_gap = eng_range(0, iv_gap_max);
        if (iv_timed && cycle - 1 - iv_t_ref > inv_bound(iv_current.scope))
          fail($sformatf("invalidation scope %0d took %0d cycles, bound %0d", iv_current.scope,
                         cycle - 1 - iv_t_ref, inv_bound(iv_current.scope)));
      end
    end
    if (iv_active)
      t_disturb = cycle;
    if (core_reset_seen || wait_ready)
      iv_timed = 1'b0;
    if (iv_active && cycle - iv_current.t_start > 20000) begin
      fail($sformatf("invalidation scope %0d ctx %0d vpn %h not complete after 20000 cycles",
                     iv_current.scope, iv_current.ctx, iv_current.vpn));
      iv_current.t_start = cycle;
    end
    if (iv_gap > 0) begin
      iv_gap--;
      return;
    end
    if (!iv_active && inv_q.size() != 0) begin
      iv_current         = inv_q.pop_front();
      iv_current.t_start = cycle;
      iv_active          = 1'b1;
      iv_timed           = !core_reset_seen && !wait_ready;
      iv_t_ref           = cycle;
      t_disturb          = cycle;
    end
  endfunction

  function automatic int inv_bound(logic [1:0] scope);
    case (scope)
      SCOPE_PAGE:    return 10;
      SCOPE_CONTEXT: return 520;
      default:       return 264;
    endcase
  endfunction

  // ==========================================================================
  // Retried requests
  // ==========================================================================
  // A retried warp replays when it becomes its port's turn holder while an
  // entry is free, which need not follow a fill, so the quiet latency bound
  // is left out while a request may be retried. The first retry mark needs
  // a full queue. Valid entries are at most those with outstanding miss
  // requests or fills in the last MQ_FILL_CYCLES, plus those not yet sent,
  // which are at most MQ_SEND_CYCLES while mmu_req_valid is low and grow by
  // at most one in each cycle in which the MMU does not take a request.
  // A request that has been in flight for MQ_P3_CYCLES, at some cycle with
  // no outstanding miss request for its page, may be retried once the queue
  // may be full or an earlier one may be retried, and is held as such until
  // it is answered. A retried request is in flight for more than
  // MQ_HIT_CYCLES, so a younger one keeps no other one retried.
  localparam int MQ_FILL_CYCLES = 8;
  localparam int MQ_SEND_CYCLES = 3;
  localparam int MQ_P3_CYCLES   = 7;
  localparam int MQ_HIT_CYCLES  = 12;

  logic may_retry    [PORTS][WARPS];
  logic missed       [PORTS][WARPS];
  int   recent_fills [$];
  int   fills_seen   = 0;
  int   unsent_max   = MQ_SEND_CYCLES;

  initial
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++) begin
        may_retry[p][w] = 1'b0;
        missed[p][w]    = 1'b0;
      end

  function automatic void retry_side();
    int   held;
    logic retry;
    while (fills_seen < mmu_fills) begin
      recent_fills.push_back(cycle);
      fills_seen++;
    end
    while (recent_fills.size() != 0 && recent_fills[0] < cycle - MQ_FILL_CYCLES)
      void'(recent_fills.pop_front());
    if (!mq_prev_valid)
      unsent_max = MQ_SEND_CYCLES;
    else if (!mq_prev_taken && unsent_max < MQ_ENTRIES)
      unsent_max++;

    // queue possibly full, or a request possibly retried
    held  = mmu_q.size() + dir_fill_q.size() + int'(fl_out_valid && !fl_out_stray) + recent_fills.size()
            + unsent_max;
    retry = 1'b0;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++) begin
        if (!fl_busy[p][w] || fl_t[p][w] == cycle) begin
          may_retry[p][w] = 1'b0;
          missed[p][w]    = 1'b0;
        end
        missed[p][w] |= fl_busy[p][w] && cycle - fl_t[p][w] >= MQ_P3_CYCLES
                        && !mmu_outstanding(fl_ctx[p][w], fl_va[p][w][47:12]);
        retry |= may_retry[p][w] && cycle - fl_t[p][w] > MQ_HIT_CYCLES;
      end
    if (held < MQ_ENTRIES && !retry)
      return;

    t_disturb = cycle;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++)
        may_retry[p][w] |= missed[p][w];
  endfunction

  // ==========================================================================
  // Core reset tracking
  // ==========================================================================
  localparam int WALK_SETS        = 256;
  localparam int READY_CYCLE      = 259;
  localparam int READY_CYCLE_TEST = 257;

  logic    core_in_reset     = 1'b0;
  logic    core_reset_seen   = 1'b0;
  int      ready_cycle       = READY_CYCLE;
  int      post_release      = 0;
  int      t_ready_first     = 0;
  logic    wait_ready        = 1'b1;
  int      core_resets       = 0;
  realtime core_reset_time   = 0.0;
  realtime core_release_time = 0.0;

  function automatic string core_outputs_high();
    string names;
    names = "";
    if (req_ready[0] !== 1'b0)   names = {names, " lsu_req_ready"};
    if (req_ready[1] !== 1'b0)   names = {names, " tex_req_ready"};
    if (rsp_valid[0] !== 1'b0)   names = {names, " lsu_rsp_valid"};
    if (rsp_valid[1] !== 1'b0)   names = {names, " tex_rsp_valid"};
    if (mmu_req_valid !== 1'b0)  names = {names, " mmu_req_valid"};
    if (mmu_fill_ready !== 1'b0) names = {names, " mmu_fill_ready"};
    if (mmu_inv_ready !== 1'b0)  names = {names, " mmu_inv_ready"};
    return names;
  endfunction

  function automatic string ready_outputs(logic level);
    string names;
    names = "";
    if (req_ready[0] !== level)   names = {names, " lsu_req_ready"};
    if (req_ready[1] !== level)   names = {names, " tex_req_ready"};
    if (mmu_fill_ready !== level) names = {names, " mmu_fill_ready"};
    return names;
  endfunction

  function automatic void on_core_reset();
    inv_t cleared;
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++)
        fl_busy[p][w] = 1'b0;
    mmu_q.delete();
    if (fl_out_valid && fl_out_directed)
      dir_fill_done++;
    fl_out_valid = 1'b0;
    dir_fill_done += dir_fill_q.size();
    dir_fill_q.delete();
    cleared.scope   = SCOPE_ALL;
    cleared.ctx     = '0;
    cleared.vpn     = '0;
    cleared.t_start = cycle;
    cleared.t_done  = cycle;
    inv_log.push_back(cleared);
    core_resets++;
  endfunction

  // Every ready and valid is low 1 ps after rst_n falls
  always @(negedge rst_n) begin
    string high;
    #0.001;
    if (checks_on && !rst_n) begin
      high = core_outputs_high();
      if (high != "" && test_mode)
        fail({"outputs still high right after rst_n fell in test mode:", high});
      else if (high != "")
        fail({"outputs still high right after rst_n fell:", high});
    end
  end

  // The first edge after the release of rst_n is edge 1, and an edge shows the
  // outputs of the cycle that it ends, so post_release k samples cycle k - 1.
  // An edge at the instant rst_n falls also ends a cycle out of reset, so the
  // reset is seen from the next edge on, whichever process runs first.
  function automatic void reset_side();
    string high;
    core_reset_seen = !rst_n && core_reset_time < $realtime;
    if (core_reset_seen) begin
      if (!core_in_reset)
        on_core_reset();
      core_in_reset = 1'b1;
      post_release  = 0;
      wait_ready    = 1'b1;
      t_disturb     = cycle;

      // test_mode takes the reset synchronizer out, so the walk starts two edges sooner
      ready_cycle = test_mode ? READY_CYCLE_TEST : READY_CYCLE;
    end else if (core_in_reset) begin
      post_release++;
      if (post_release > WALK_SETS)
        core_in_reset = 1'b0;
    end else if (wait_ready) begin
      post_release++;
      if (post_release <= ready_cycle) begin
        high = ready_outputs(1'b0);
        if (high != "")
          fail($sformatf("high in cycle %0d after the core reset was released, before cycle %0d:%s",
                         post_release - 1, ready_cycle, high));
      end else begin
        high = ready_outputs(1'b1);
        if (high != "")
          fail($sformatf("not high in cycle %0d after the core reset was released:%s", ready_cycle, high));
        wait_ready    = 1'b0;
        t_ready_first = cycle;

        // An invalidation held over the reset is timed from the first cycle
        // after the walk, cycle 258 (256 in test mode).
        if (iv_active && !iv_timed) begin
          iv_timed = 1'b1;
          iv_t_ref = (iv_current.t_start > cycle - 2) ? iv_current.t_start : cycle - 2;
        end
      end
    end
    if (core_in_reset && checks_on) begin
      high = core_outputs_high();
      if (high != "")
        fail($sformatf("during core reset or its L1 walk (%0d cycles after release):%s",
                       post_release, high));
    end
  endfunction

  // No control output may be unknown once reset has acted
  function automatic void control_known();
    if ($isunknown({req_ready[0], req_ready[1], rsp_valid[0], rsp_valid[1],
                    mmu_req_valid, mmu_fill_ready, mmu_inv_ready}))
      fail("a ready or valid output is unknown");
    for (int p = 0; p < PORTS; p++)
      if (rsp_valid[p] === 1'b1 && $isunknown({rsp_pa[p], rsp_fault[p], rsp_warp[p]}))
        fail($sformatf("%s response fields unknown", port_name(p)));
    if (mmu_req_valid === 1'b1 && $isunknown({mmu_req_vpn, mmu_req_ctx, mmu_req_port}))
      fail("miss request fields unknown");
  endfunction

  // ==========================================================================
  // Engine: one step at every rising edge of clk
  // ==========================================================================
  always @(posedge clk) begin
    cycle = cycle + 1;
    reset_side();
    if (checks_on)
      control_known();
    for (int p = 0; p < PORTS; p++)
      if (rsp_valid[p] === 1'b1)
        take_response(p, rsp_warp[p], rsp_fault[p], rsp_pa[p]);
    for (int p = 0; p < PORTS; p++)
      if (req_valid[p] && req_ready[p] === 1'b1)
        take_request(p);
    mmu_request_side();
    mmu_fill_side();
    inv_side();
    retry_side();
    for (int p = 0; p < PORTS; p++)
      plan_request(p);
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WARPS; w++)
        if (cycle % 64 == 0 && fl_busy[p][w] && !fl_aged[p][w] && cycle - fl_t[p][w] > age_limit) begin
          fail($sformatf("%s warp %0d va %h unanswered after %0d cycles",
                         port_name(p), w, fl_va[p][w], age_limit));
          fl_aged[p][w] = 1'b1;
        end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
      finish_run();
    end
  end

  // Inputs change at the falling edge, so that flops behind clock gates, whose
  // edge comes a delta later, never see them change at their sampling edge.
  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (!dv_valid[p] && rq_mode[p] == RQ_RANDOM && rsp_valid[p] === 1'b1
          && rq_accepted[p] < rq_limit[p] && eng_range(0, 99) < reuse_pct) begin
        random_next(p, dv_ctx[p], dv_va[p]);
        dv_valid[p]    = 1'b1;
        dv_warp[p]     = rsp_warp[p];
        dv_directed[p] = 1'b0;
        dv_latency[p]  = 0;
        dv_parity[p]   = 1'b0;
      end
    for (int p = 0; p < PORTS; p++) begin
      req_valid[p] = dv_valid[p];
      req_va[p]    = dv_va[p];
      req_warp[p]  = dv_warp[p];
      req_ctx[p]   = dv_ctx[p];
    end
    mmu_req_ready   = mr_plan_ready;
    mmu_fill_valid  = fl_out_valid;
    mmu_fill_vpn    = fl_out.vpn;
    mmu_fill_ctx    = fl_out.ctx;
    mmu_fill_ppn    = fl_out.ppn;
    mmu_fill_size   = fl_out.size;
    mmu_fill_perm   = fl_out.perm;
    mmu_fill_status = fl_out.status;
    mmu_inv_valid   = iv_active;
    mmu_inv_scope   = iv_current.scope;
    mmu_inv_ctx     = iv_current.ctx;
    mmu_inv_vpn     = iv_current.vpn;
  end

  // ==========================================================================
  // Register port
  // ==========================================================================
  logic cfg_abort     = 1'b0;
  logic cfg_ack_prev  = 1'b0;
  logic cfg_req_prev  = 1'b0;
  logic cfg_in_reset  = 1'b0;
  logic cfg_checks_on = 1'b0;
  int   cfg_accesses  = 0;
  logic cfg_acked     = 1'b0;
  realtime cfg_release_time = 0.0;

  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      if (cfg_ack !== 1'b0 && cfg_checks_on)
        fail("cfg_ack high while the register port is in reset");
      cfg_in_reset = 1'b1;
    end else if (cfg_checks_on) begin
      if ($isunknown(cfg_ack))
        fail("cfg_ack unknown");
      if (cfg_ack === 1'b1 && !cfg_ack_prev && !cfg_req_prev && !cfg_req)
        fail("cfg_ack rose with no request");
      if (cfg_ack === 1'b1 && !cfg_ack_prev && !rst_n)
        fail("cfg_ack rose while the core was in reset");
      if (cfg_ack === 1'b0 && cfg_ack_prev && cfg_req && cfg_req_prev && !cfg_in_reset)
        fail("cfg_ack fell while cfg_req was still high");
      cfg_in_reset = 1'b0;
    end
    cfg_ack_prev = (cfg_ack === 1'b1);
    cfg_req_prev = cfg_req;
  end

  // ==========================================================================
  // Scenario files
  // ==========================================================================
  // Directory listing is not available to the simulator, so the replayed
  // files are named here.
  string scenario_files[$];
  int    scenario_lines = 0;

  initial begin
    scenario_files.push_back("tests/cases/leftover_large_fill.scn");
    scenario_files.push_back("tests/cases/context_inval_stale.scn");
    scenario_files.push_back("tests/cases/all_inval_stale.scn");
    scenario_files.push_back("tests/cases/reset_outstanding_miss.scn");
    scenario_files.push_back("tests/cases/stale_fault_fill.scn");
    scenario_files.push_back("tests/cases/disabled_levels.scn");
    scenario_files.push_back("tests/cases/one_port_l1_stream.scn");
    scenario_files.push_back("tests/cases/both_ports_one_page.scn");
    scenario_files.push_back("tests/cases/lookup_meets_fill.scn");
    scenario_files.push_back("tests/cases/fill_meets_invalidation.scn");
    scenario_files.push_back("tests/cases/merge_meets_fill.scn");
    scenario_files.push_back("tests/cases/victim_named_by_filter.scn");
    scenario_files.push_back("tests/cases/replay_meets_request.scn");
    scenario_files.push_back("tests/cases/retry_turn_meets_request.scn");
    scenario_files.push_back("tests/cases/retry_port_turns.scn");
    scenario_files.push_back("tests/cases/retry_turn_wake.scn");
    scenario_files.push_back("tests/cases/retry_merge_clears.scn");
    scenario_files.push_back("tests/cases/register_meets_traffic.scn");
    scenario_files.push_back("tests/cases/large_page_stale.scn");
    scenario_files.push_back("tests/cases/model_leftover_large_page_fill.scn");
    scenario_files.push_back("tests/cases/model_invalidation_vs_miss.scn");
    scenario_files.push_back("tests/cases/model_stale_fault_fill.scn");
    scenario_files.push_back("tests/cases/model_enables_off.scn");
    scenario_files.push_back("tests/cases/model_merge_fill_in_flight.scn");
    scenario_files.push_back("tests/cases/model_l0_entry_reuse.scn");
    scenario_files.push_back("tests/cases/model_invalidation_drain.scn");
    scenario_files.push_back("tests/cases/model_port_races.scn");
    scenario_files.push_back("tests/cases/filter_hits_top_warp.scn");
    scenario_files.push_back("tests/cases/tester_reset.scn");
  end

  // ==========================================================================
  // Tests
  // ==========================================================================
  typedef struct {
    logic [7:0]  addr;
    logic [31:0] reset_value;
    logic [31:0] reset_mask;
    logic [31:0] write_mask;
    logic        clear_on_write;
  } reg_spec_t;

  reg_spec_t reg_table[$];

  logic side_done = 1'b1;

  localparam int WAIT_REQUEST  = 0;
  localparam int WAIT_ACKED    = 1;
  localparam int WAIT_RELEASED = 2;

  // Sequencer steps and tests are static methods of a class, so that Verilator
  // compiles each once instead of inlining it at every call.
  `include "kildare_tlb_tb_tests.svh"
  `include "kildare_tlb_tb_stress.svh"

  // A run may name several tests, separated by commas, which run in turn
  function automatic void split_tests(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  // ==========================================================================
  // Run
  // ==========================================================================
  string test_list[$];

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seq_rng = xorshift32(32'h9E37_79B9 ^ 32'(seed * 7919 + 1));
    eng_rng = xorshift32(32'h6A09_E667 ^ 32'(seed * 104729 + 3));
    $display("test %s seed %0d period %0.5f ns", test_name, seed, period_ns);

    // first reset of both domains
    #0.1;
    core_reset_time = $realtime;
    rst_n           = 1'b0;
    cfg_rst_n       = 1'b0;
    repeat (12) @(posedge clk);
    checks_on     = 1'b1;
    cfg_checks_on = 1'b1;
    #0.3;
    cfg_rst_n         = 1'b1;
    rst_n             = 1'b1;
    core_release_time = $realtime;
    cfg_release_time  = $realtime;
    Sequencer::wait_core_ready();

    split_tests(test_name, test_list);
    foreach (test_list[i]) begin
      test_name = test_list[i];
      case (test_name)
        "workload":       Sequencer::test_workload();
        "random":         Sequencer::test_random();
        "backpressure":   Sequencer::test_backpressure();
        "inval_race":     Sequencer::test_inval_race();
        "merge_storm":    Sequencer::test_merge_storm();
        "large_pages":    Sequencer::test_large_pages();
        "fault_fill":     Sequencer::test_fault_fill();
        "parity":         Sequencer::test_parity();
        "registers":      Sequencer::test_registers();
        "core_reset":     Sequencer::test_core_reset();
        "cfg_reset":      Sequencer::test_cfg_reset();
        "scenarios":      Sequencer::test_scenarios();
        "cfg_core_reset": StressSequencer::test_cfg_core_reset();
        "retry_fairness": StressSequencer::test_retry_fairness();
        default:          fail({"unknown test ", test_name});
      endcase
    end
    $display("cycles %0d, responses lsu %0d tex %0d, miss requests %0d, fills %0d, invalidations %0d, register accesses %0d",
             cycle, rsp_count[0], rsp_count[1], mmu_requests, mmu_fills, inv_done, cfg_accesses);
    $display("%0d responses checked against the latency bound under contention", quiet_checked);
    finish_run();
  end

endmodule

// ----------------------------------------------------------------------------
// kildare_tlb.sv  Two-level translation buffer of a shader core
// ----------------------------------------------------------------------------
module kildare_tlb
  import kildare_tlb_pkg::*;
#(
  parameter int L0_ENTRIES = 20
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lsu_req_valid,
  output logic        lsu_req_ready,
  input  logic [47:0] lsu_req_va,
  input  logic [4:0]  lsu_req_warp,
  input  logic [3:0]  lsu_req_ctx,
  output logic        lsu_rsp_valid,
  output logic [39:0] lsu_rsp_pa,
  output logic [2:0]  lsu_rsp_fault,
  output logic [4:0]  lsu_rsp_warp,

  input  logic        tex_req_valid,
  output logic        tex_req_ready,
  input  logic [47:0] tex_req_va,
  input  logic [4:0]  tex_req_warp,
  input  logic [3:0]  tex_req_ctx,
  output logic        tex_rsp_valid,
  output logic [39:0] tex_rsp_pa,
  output logic [2:0]  tex_rsp_fault,
  output logic [4:0]  tex_rsp_warp,

  output logic        mmu_req_valid,
  input  logic        mmu_req_ready,
  output logic [35:0] mmu_req_vpn,
  output logic [3:0]  mmu_req_ctx,
  output logic [1:0]  mmu_req_port,

  input  logic        mmu_fill_valid,
  output logic        mmu_fill_ready,
  input  logic [35:0] mmu_fill_vpn,
  input  logic [3:0]  mmu_fill_ctx,
  input  logic [27:0] mmu_fill_ppn,
  input  logic [1:0]  mmu_fill_size,
  input  logic [2:0]  mmu_fill_perm,
  input  logic [1:0]  mmu_fill_status,

  input  logic        mmu_inv_valid,
  output logic        mmu_inv_ready,
  input  logic [1:0]  mmu_inv_scope,
  input  logic [3:0]  mmu_inv_ctx,
  input  logic [35:0] mmu_inv_vpn,

  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  input  logic        scan_enable,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        test_mode
);

  localparam int L0_IDX_W = $clog2(L0_ENTRIES);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  logic core_reset_n;
  logic cfg_reset_n;

  tlb_reset_sync u_core_reset (
    .clk           (clk),
    .async_reset_n (rst_n),
    .test_mode     (test_mode),
    .reset_n       (core_reset_n)
  );

  tlb_reset_sync u_cfg_reset (
    .clk           (cfg_clk),
    .async_reset_n (cfg_rst_n),
    .test_mode     (test_mode),
    .reset_n       (cfg_reset_n)
  );

  // --------------------------------------------------------------------------
  // Register file outputs
  // --------------------------------------------------------------------------
  logic l0_enable;
  logic filter_enable;
  logic l1_enable;
  logic inject_parity;
  logic inject_used;

  // --------------------------------------------------------------------------
  // Port pipelines
  // --------------------------------------------------------------------------
  logic                     walk_done;
  logic                     lsu_ready_q;
  logic                     tex_ready_q;
  logic                     lsu_rsp_valid_q;
  logic                     tex_rsp_valid_q;

  logic [1:0]               search_valid;
  logic [1:0][VPN_W-1:0]    search_vpn;
  logic [1:0][CTX_W-1:0]    search_ctx;
  logic [1:0]               search_filter_hit;
  logic [1:0][L0_IDX_W-1:0] search_filter_index;
  logic [1:0]               search_hit;
  logic [1:0][L0_IDX_W-1:0] search_index;
  logic [1:0][PPN_W-1:0]    search_ppn;
  logic [1:0][1:0]          search_size;
  logic [1:0][PERM_W-1:0]   search_perm;
  logic [L0_ENTRIES-1:0]    l0_clear;

  logic [1:0]               miss_valid;
  logic [1:0][VA_W-1:0]     miss_va;
  logic [1:0][CTX_W-1:0]    miss_ctx;
  logic [1:0][WARP_W-1:0]   miss_warp;
  logic [1:0]               miss_lookup_l1;
  logic [1:0]               miss_grant;

  logic [1:0]               l1_rsp_valid;
  logic [PA_W-1:0]          l1_rsp_pa;
  logic [FAULT_W-1:0]       l1_rsp_fault;
  logic [WARP_W-1:0]        l1_rsp_warp;

  logic [1:0]               retry_valid;
  logic [WARP_W-1:0]        retry_warp;
  logic [1:0]               retry_join;
  logic [1:0]               turn_taken;
  logic                     entry_free;
  logic [1:0][WARPS-1:0]    retried_kept;
  logic [1:0]               retried_any;
  logic [1:0][WARP_W-1:0]   turn_last;
  logic [1:0][WARPS-1:0]    wake_mask;
  logic                     wake_force_l1;
  logic                     wake_fault_valid;
  logic [FAULT_W-1:0]       wake_fault;

  logic                     stale_mark_valid;
  logic [1:0]               stale_mark_scope;
  logic [CTX_W-1:0]         stale_mark_ctx;
  logic [VPN_W-1:0]         stale_mark_vpn;

  logic [1:0]               event_lookup;
  logic [1:0]               event_filter_hit;
  logic [1:0]               event_l0_hit;

  tlb_port #(
    .L0_ENTRIES (L0_ENTRIES)
  ) u_lsu (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .open                (walk_done),
    .l0_enable           (l0_enable),
    .filter_enable       (filter_enable),
    .l1_enable           (l1_enable),
    .req_valid           (lsu_req_valid),
    .req_ready           (lsu_ready_q),
    .req_va              (lsu_req_va),
    .req_warp            (lsu_req_warp),
    .req_ctx             (lsu_req_ctx),
    .rsp_valid           (lsu_rsp_valid_q),
    .rsp_pa              (lsu_rsp_pa),
    .rsp_fault           (lsu_rsp_fault),
    .rsp_warp            (lsu_rsp_warp),
    .search_valid        (search_valid[0]),
    .search_vpn          (search_vpn[0]),
    .search_ctx          (search_ctx[0]),
    .search_filter_hit   (search_filter_hit[0]),
    .search_filter_index (search_filter_index[0]),
    .search_hit          (search_hit[0]),
    .search_index        (search_index[0]),
    .search_ppn          (search_ppn[0]),
    .search_size         (search_size[0]),
    .search_perm         (search_perm[0]),
    .l0_clear            (l0_clear),
    .miss_valid          (miss_valid[0]),
    .miss_va             (miss_va[0]),
    .miss_ctx            (miss_ctx[0]),
    .miss_warp           (miss_warp[0]),
    .miss_lookup_l1      (miss_lookup_l1[0]),
    .miss_grant          (miss_grant[0]),
    .l1_rsp_valid        (l1_rsp_valid[0]),
    .l1_rsp_pa           (l1_rsp_pa),
    .l1_rsp_fault        (l1_rsp_fault),
    .l1_rsp_warp         (l1_rsp_warp),
    .retry_valid         (retry_valid[0]),
    .retry_warp          (retry_warp),
    .retry_join          (retry_join[0]),
    .turn_taken          (turn_taken[0]),
    .entry_free          (entry_free),
    .retried_kept        (retried_kept[0]),
    .retried_any         (retried_any[0]),
    .turn_last           (turn_last[0]),
    .wake_mask           (wake_mask[0]),
    .wake_force_l1       (wake_force_l1),
    .wake_fault_valid    (wake_fault_valid),
    .wake_fault          (wake_fault),
    .fault_replay_clear  (stale_mark_valid),
    .event_lookup        (event_lookup[0]),
    .event_filter_hit    (event_filter_hit[0]),
    .event_l0_hit        (event_l0_hit[0])
  );

  tlb_port #(
    .L0_ENTRIES (L0_ENTRIES)
  ) u_tex (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .open                (walk_done),
    .l0_enable           (l0_enable),
    .filter_enable       (filter_enable),
    .l1_enable           (l1_enable),
    .req_valid           (tex_req_valid),
    .req_ready           (tex_ready_q),
    .req_va              (tex_req_va),
    .req_warp            (tex_req_warp),
    .req_ctx             (tex_req_ctx),
    .rsp_valid           (tex_rsp_valid_q),
    .rsp_pa              (tex_rsp_pa),
    .rsp_fault           (tex_rsp_fault),
    .rsp_warp            (tex_rsp_warp),
    .search_valid        (search_valid[1]),
    .search_vpn          (search_vpn[1]),
    .search_ctx          (search_ctx[1]),
    .search_filter_hit   (search_filter_hit[1]),
    .search_filter_index (search_filter_index[1]),
    .search_hit          (search_hit[1]),
    .search_index        (search_index[1]),
    .search_ppn          (search_ppn[1]),
    .search_size         (search_size[1]),
    .search_perm         (search_perm[1]),
    .l0_clear            (l0_clear),
    .miss_valid          (miss_valid[1]),
    .miss_va             (miss_va[1]),
    .miss_ctx            (miss_ctx[1]),
    .miss_warp           (miss_warp[1]),
    .miss_lookup_l1      (miss_lookup_l1[1]),
    .miss_grant          (miss_grant[1]),
    .l1_rsp_valid        (l1_rsp_valid[1]),
    .l1_rsp_pa           (l1_rsp_pa),
    .l1_rsp_fault        (l1_rsp_fault),
    .l1_rsp_warp         (l1_rsp_warp),
    .retry_valid         (retry_valid[1]),
    .retry_warp          (retry_warp),
    .retry_join          (retry_join[1]),
    .turn_taken          (turn_taken[1]),
    .entry_free          (entry_free),
    .retried_kept        (retried_kept[1]),
    .retried_any         (retried_any[1]),
    .turn_last           (turn_last[1]),
    .wake_mask           (wake_mask[1]),
    .wake_force_l1       (wake_force_l1),
    .wake_fault_valid    (wake_fault_valid),
    .wake_fault          (wake_fault),
    .fault_replay_clear  (stale_mark_valid),
    .event_lookup        (event_lookup[1]),
    .event_filter_hit    (event_filter_hit[1]),
    .event_l0_hit        (event_l0_hit[1])
  );

  // --------------------------------------------------------------------------
  // L0
  // --------------------------------------------------------------------------
  logic                  l0_write_valid;
  logic [CTX_W-1:0]      l0_write_ctx;
  logic [VPN_W-1:0]      l0_write_vpn;
  logic [1:0]            l0_write_size;
  logic [PPN_W-1:0]      l0_write_ppn;
  logic [PERM_W-1:0]     l0_write_perm;
  logic [CTX_W-1:0]      l0_next_ctx;
  logic [VPN_W-1:0]      l0_next_vpn;

  logic                  l0_inv_valid;
  logic [1:0]            l0_inv_scope;
  logic [CTX_W-1:0]      l0_inv_ctx;
  logic [VPN_W-1:0]      l0_inv_vpn;

  logic [4:0]            l0_readback_index;
  logic                  l0_readback_valid;
  logic [CTX_W-1:0]      l0_readback_ctx;
  logic [VPN_W-1:0]      l0_readback_vpn;
  logic [1:0]            l0_readback_size;
  logic [PPN_W-1:0]      l0_readback_ppn;
  logic [PERM_W-1:0]     l0_readback_perm;
  logic                  l0_readback_nru;

  tlb_l0 #(
    .L0_ENTRIES (L0_ENTRIES)
  ) u_l0 (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .search_valid        (search_valid),
    .search_vpn          (search_vpn),
    .search_ctx          (search_ctx),
    .search_filter_hit   (search_filter_hit),
    .search_filter_index (search_filter_index),
    .search_hit          (search_hit),
    .search_index        (search_index),
    .search_ppn          (search_ppn),
    .search_size         (search_size),
    .search_perm         (search_perm),
    .write_valid         (l0_write_valid),
    .write_ctx           (l0_write_ctx),
    .write_vpn           (l0_write_vpn),
    .write_size          (l0_write_size),
    .write_ppn           (l0_write_ppn),
    .write_perm          (l0_write_perm),
    .next_write_ctx      (l0_next_ctx),
    .next_write_vpn      (l0_next_vpn),
    .inv_valid           (l0_inv_valid),
    .inv_scope           (l0_inv_scope),
    .inv_ctx             (l0_inv_ctx),
    .inv_vpn             (l0_inv_vpn),
    .clear               (l0_clear),
    .readback_index      (l0_readback_index),
    .readback_valid      (l0_readback_valid),
    .readback_ctx        (l0_readback_ctx),
    .readback_vpn        (l0_readback_vpn),
    .readback_size       (l0_readback_size),
    .readback_ppn        (l0_readback_ppn),
    .readback_perm       (l0_readback_perm),
    .readback_nru        (l0_readback_nru)
  );

  // --------------------------------------------------------------------------
  // Fill input
  // --------------------------------------------------------------------------
  logic                  fill_ready_q;
  logic [CTX_W-1:0]      query_ctx;
  logic [VPN_W-1:0]      query_vpn;
  logic                  query_found;
  logic [MQ_IDX_W-1:0]   query_index;
  logic                  query_stale;
  logic [WAYS-1:0]       query_valid_bits;

  logic                  fill_valid;
  logic [VPN_W-1:0]      fill_vpn;
  logic [CTX_W-1:0]      fill_ctx;
  logic [PPN_W-1:0]      fill_ppn;
  logic [1:0]            fill_size;
  logic [PERM_W-1:0]     fill_perm;
  logic [1:0]            fill_status;
  logic                  fill_write;
  logic                  fill_stale;
  logic                  fill_owner_found;
  logic [MQ_IDX_W-1:0]   fill_owner;
  logic [1:0]            fill_way;
  logic                  fill_grant;

  tlb_fill u_fill (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_enable),
    .open               (walk_done),
    .mmu_fill_valid     (mmu_fill_valid),
    .mmu_fill_ready     (fill_ready_q),
    .mmu_fill_vpn       (mmu_fill_vpn),
    .mmu_fill_ctx       (mmu_fill_ctx),
    .mmu_fill_ppn       (mmu_fill_ppn),
    .mmu_fill_size      (mmu_fill_size),
    .mmu_fill_perm      (mmu_fill_perm),
    .mmu_fill_status    (mmu_fill_status),
    .query_ctx          (query_ctx),
    .query_vpn          (query_vpn),
    .query_found        (query_found),
    .query_index        (query_index),
    .query_stale        (query_stale),
    .query_valid_bits   (query_valid_bits),
    .stale_mark_valid   (stale_mark_valid),
    .stale_mark_scope   (stale_mark_scope),
    .stale_mark_ctx     (stale_mark_ctx),
    .stale_mark_vpn     (stale_mark_vpn),
    .fill_valid         (fill_valid),
    .fill_vpn           (fill_vpn),
    .fill_ctx           (fill_ctx),
    .fill_ppn           (fill_ppn),
    .fill_size          (fill_size),
    .fill_perm          (fill_perm),
    .fill_status        (fill_status),
    .fill_write         (fill_write),
    .fill_stale         (fill_stale),
    .fill_owner_found   (fill_owner_found),
    .fill_owner         (fill_owner),
    .fill_way           (fill_way),
    .fill_grant         (fill_grant)
  );

  // --------------------------------------------------------------------------
  // L1 issue stage (P0)
  // --------------------------------------------------------------------------
  logic                  inv_ready_q;
  logic                  inv_busy;
  logic                  event_invalidation;
  logic                  inv_match_valid;
  logic [WAYS-1:0]       inv_match;

  logic                  l1_readback_start;
  logic [3:0]            l1_readback_macro;
  logic [7:0]            l1_readback_set;
  logic                  l1_readback_done;
  logic [63:0]           l1_readback_word;

  logic [MACROS-1:0]     macro_enable;
  logic [MACROS-1:0]     macro_write;
  logic [7:0]            address_4k;
  logic [6:0]            address_64k;
  logic [6:0]            address_2m;
  logic [33:0]           write_tag;
  logic [31:0]           write_data;
  logic [63:0]           write_64k;
  logic [63:0]           write_2m;

  l1_op_t                op_p1;

  tlb_l1_issue u_issue (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_enable),
    .lookup_valid       (miss_valid),
    .lookup_va          (miss_va),
    .lookup_ctx         (miss_ctx),
    .lookup_warp        (miss_warp),
    .lookup_l1          (miss_lookup_l1),
    .lookup_grant       (miss_grant),
    .fill_valid         (fill_valid),
    .fill_vpn           (fill_vpn),
    .fill_ctx           (fill_ctx),
    .fill_ppn           (fill_ppn),
    .fill_size          (fill_size),
    .fill_perm          (fill_perm),
    .fill_status        (fill_status),
    .fill_write         (fill_write),
    .fill_stale         (fill_stale),
    .fill_owner_found   (fill_owner_found),
    .fill_owner         (fill_owner),
    .fill_way           (fill_way),
    .fill_grant         (fill_grant),
    .inject_parity      (inject_parity),
    .inject_used        (inject_used),
    .readback_start     (l1_readback_start),
    .readback_macro     (l1_readback_macro),
    .readback_set       (l1_readback_set),
    .inv_valid          (mmu_inv_valid),
    .inv_scope          (mmu_inv_scope),
    .inv_ctx            (mmu_inv_ctx),
    .inv_vpn            (mmu_inv_vpn),
    .inv_ready          (inv_ready_q),
    .inv_match_valid    (inv_match_valid),
    .inv_match          (inv_match),
    .l0_inv_valid       (l0_inv_valid),
    .l0_inv_scope       (l0_inv_scope),
    .l0_inv_ctx         (l0_inv_ctx),
    .l0_inv_vpn         (l0_inv_vpn),
    .stale_mark_valid   (stale_mark_valid),
    .stale_mark_scope   (stale_mark_scope),
    .stale_mark_ctx     (stale_mark_ctx),
    .stale_mark_vpn     (stale_mark_vpn),
    .macro_enable       (macro_enable),
    .macro_write        (macro_write),
    .address_4k         (address_4k),
    .address_64k        (address_64k),
    .address_2m         (address_2m),
    .write_tag          (write_tag),
    .write_data         (write_data),
    .write_64k          (write_64k),
    .write_2m           (write_2m),
    .op_p1              (op_p1),
    .walk_done          (walk_done),
    .inv_busy           (inv_busy),
    .event_invalidation (event_invalidation)
  );

  // --------------------------------------------------------------------------
  // L1 ways (P1)
  // --------------------------------------------------------------------------
  logic                  compare_lookup;
  logic                  compare_inv;

  logic [WAYS-1:0]       way_hit;
  logic [WAYS-1:0]       way_parity_error;
  logic [WAYS-1:0]       way_entry_valid;
  logic [WAYS-1:0]       way_inv_match;
  logic [WAYS-1:0][PPN_W-1:0]  way_ppn;
  logic [WAYS-1:0][PERM_W-1:0] way_perm;
  logic [MACROS-1:0][63:0]     macro_read;

  assign compare_lookup = op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
  assign compare_inv    = op_p1.valid && (op_p1.kind == OP_INV_READ);

  tlb_l1_way4k u_way4k_0 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .tag_enable      (macro_enable[MACRO_TAG_BASE + 0]),
    .tag_write       (macro_write[MACRO_TAG_BASE + 0]),
    .data_enable     (macro_enable[MACRO_DAT_BASE + 0]),
    .data_write      (macro_write[MACRO_DAT_BASE + 0]),
    .address         (address_4k),
    .tag_write_data  (write_tag),
    .data_write_data (write_data),
    .tag_read        (macro_read[MACRO_TAG_BASE + 0]),
    .data_read       (macro_read[MACRO_DAT_BASE + 0]),
    .compare_lookup  (compare_lookup),
    .compare_inv     (compare_inv),
    .compare_scope   (op_p1.inv_scope),
    .compare_vpn     (op_p1.va[VA_W-1:12]),
    .compare_ctx     (op_p1.ctx),
    .hit             (way_hit[WAY_4K_BASE + 0]),
    .parity_error    (way_parity_error[WAY_4K_BASE + 0]),
    .entry_valid     (way_entry_valid[WAY_4K_BASE + 0]),
    .inv_match       (way_inv_match[WAY_4K_BASE + 0]),
    .ppn             (way_ppn[WAY_4K_BASE + 0]),
    .perm            (way_perm[WAY_4K_BASE + 0])
  );

  tlb_l1_way4k u_way4k_1 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .tag_enable      (macro_enable[MACRO_TAG_BASE + 1]),
    .tag_write       (macro_write[MACRO_TAG_BASE + 1]),
    .data_enable     (macro_enable[MACRO_DAT_BASE + 1]),
    .data_write      (macro_write[MACRO_DAT_BASE + 1]),
    .address         (address_4k),
    .tag_write_data  (write_tag),
    .data_write_data (write_data),
    .tag_read        (macro_read[MACRO_TAG_BASE + 1]),
    .data_read       (macro_read[MACRO_DAT_BASE + 1]),
    .compare_lookup  (compare_lookup),
    .compare_inv     (compare_inv),
    .compare_scope   (op_p1.inv_scope),
    .compare_vpn     (op_p1.va[VA_W-1:12]),
    .compare_ctx     (op_p1.ctx),
    .hit             (way_hit[WAY_4K_BASE + 1]),
    .parity_error    (way_parity_error[WAY_4K_BASE + 1]),
    .entry_valid     (way_entry_valid[WAY_4K_BASE + 1]),
    .inv_match       (way_inv_match[WAY_4K_BASE + 1]),
    .ppn             (way_ppn[WAY_4K_BASE + 1]),
    .perm            (way_perm[WAY_4K_BASE + 1])
  );

  tlb_l1_way4k u_way4k_2 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .tag_enable      (macro_enable[MACRO_TAG_BASE + 2]),
    .tag_write       (macro_write[MACRO_TAG_BASE + 2]),
    .data_enable     (macro_enable[MACRO_DAT_BASE + 2]),
    .data_write      (macro_write[MACRO_DAT_BASE + 2]),
    .address         (address_4k),
    .tag_write_data  (write_tag),
    .data_write_data (write_data),
    .tag_read        (macro_read[MACRO_TAG_BASE + 2]),
    .data_read       (macro_read[MACRO_DAT_BASE + 2]),
    .compare_lookup  (compare_lookup),
    .compare_inv     (compare_inv),
    .compare_scope   (op_p1.inv_scope),
    .compare_vpn     (op_p1.va[VA_W-1:12]),
    .compare_ctx     (op_p1.ctx),
    .hit             (way_hit[WAY_4K_BASE + 2]),
    .parity_error    (way_parity_error[WAY_4K_BASE + 2]),
    .entry_valid     (way_entry_valid[WAY_4K_BASE + 2]),
    .inv_match       (way_inv_match[WAY_4K_BASE + 2]),
    .ppn             (way_ppn[WAY_4K_BASE + 2]),
    .perm            (way_perm[WAY_4K_BASE + 2])
  );

  tlb_l1_way4k u_way4k_3 (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_enable),
    .tag_enable      (macro_enable[MACRO_TAG_BASE + 3]),
    .tag_write       (macro_write[MACRO_TAG_BASE + 3]),
    .data_enable     (macro_enable[MACRO_DAT_BASE + 3]),
    .data_write      (macro_write[MACRO_DAT_BASE + 3]),
    .address         (address_4k),
    .tag_write_data  (write_tag),
    .data_write_data (write_data),
    .tag_read        (macro_read[MACRO_TAG_BASE + 3]),
    .data_read       (macro_read[MACRO_DAT_BASE + 3]),
    .compare_lookup  (compare_lookup),
    .compare_inv     (compare_inv),
    .compare_scope   (op_p1.inv_scope),
    .compare_vpn     (op_p1.va[VA_W-1:12]),
    .compare_ctx     (op_p1.ctx),
    .hit             (way_hit[WAY_4K_BASE + 3]),
    .parity_error    (way_parity_error[WAY_4K_BASE + 3]),
    .entry_valid     (way_entry_valid[WAY_4K_BASE + 3]),
    .inv_match       (way_inv_match[WAY_4K_BASE + 3]),
    .ppn             (way_ppn[WAY_4K_BASE + 3]),
    .perm            (way_perm[WAY_4K_BASE + 3])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_64K)
  ) u_way64k_0 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_64K_BASE + 0]),
    .write          (macro_write[MACRO_64K_BASE + 0]),
    .address        (address_64k),
    .write_data     (write_64k),
    .read_data      (macro_read[MACRO_64K_BASE + 0]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_64K_BASE + 0]),
    .parity_error   (way_parity_error[WAY_64K_BASE + 0]),
    .entry_valid    (way_entry_valid[WAY_64K_BASE + 0]),
    .inv_match      (way_inv_match[WAY_64K_BASE + 0]),
    .ppn            (way_ppn[WAY_64K_BASE + 0]),
    .perm           (way_perm[WAY_64K_BASE + 0])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_64K)
  ) u_way64k_1 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_64K_BASE + 1]),
    .write          (macro_write[MACRO_64K_BASE + 1]),
    .address        (address_64k),
    .write_data     (write_64k),
    .read_data      (macro_read[MACRO_64K_BASE + 1]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_64K_BASE + 1]),
    .parity_error   (way_parity_error[WAY_64K_BASE + 1]),
    .entry_valid    (way_entry_valid[WAY_64K_BASE + 1]),
    .inv_match      (way_inv_match[WAY_64K_BASE + 1]),
    .ppn            (way_ppn[WAY_64K_BASE + 1]),
    .perm           (way_perm[WAY_64K_BASE + 1])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_64K)
  ) u_way64k_2 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_64K_BASE + 2]),
    .write          (macro_write[MACRO_64K_BASE + 2]),
    .address        (address_64k),
    .write_data     (write_64k),
    .read_data      (macro_read[MACRO_64K_BASE + 2]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_64K_BASE + 2]),
    .parity_error   (way_parity_error[WAY_64K_BASE + 2]),
    .entry_valid    (way_entry_valid[WAY_64K_BASE + 2]),
    .inv_match      (way_inv_match[WAY_64K_BASE + 2]),
    .ppn            (way_ppn[WAY_64K_BASE + 2]),
    .perm           (way_perm[WAY_64K_BASE + 2])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_64K)
  ) u_way64k_3 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_64K_BASE + 3]),
    .write          (macro_write[MACRO_64K_BASE + 3]),
    .address        (address_64k),
    .write_data     (write_64k),
    .read_data      (macro_read[MACRO_64K_BASE + 3]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_64K_BASE + 3]),
    .parity_error   (way_parity_error[WAY_64K_BASE + 3]),
    .entry_valid    (way_entry_valid[WAY_64K_BASE + 3]),
    .inv_match      (way_inv_match[WAY_64K_BASE + 3]),
    .ppn            (way_ppn[WAY_64K_BASE + 3]),
    .perm           (way_perm[WAY_64K_BASE + 3])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_2M)
  ) u_way2m_0 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_2M_BASE + 0]),
    .write          (macro_write[MACRO_2M_BASE + 0]),
    .address        (address_2m),
    .write_data     (write_2m),
    .read_data      (macro_read[MACRO_2M_BASE + 0]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_2M_BASE + 0]),
    .parity_error   (way_parity_error[WAY_2M_BASE + 0]),
    .entry_valid    (way_entry_valid[WAY_2M_BASE + 0]),
    .inv_match      (way_inv_match[WAY_2M_BASE + 0]),
    .ppn            (way_ppn[WAY_2M_BASE + 0]),
    .perm           (way_perm[WAY_2M_BASE + 0])
  );

  tlb_l1_way_large #(
    .SIZE (SIZE_2M)
  ) u_way2m_1 (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_enable),
    .enable         (macro_enable[MACRO_2M_BASE + 1]),
    .write          (macro_write[MACRO_2M_BASE + 1]),
    .address        (address_2m),
    .write_data     (write_2m),
    .read_data      (macro_read[MACRO_2M_BASE + 1]),
    .compare_lookup (compare_lookup),
    .compare_inv    (compare_inv),
    .compare_scope  (op_p1.inv_scope),
    .compare_vpn    (op_p1.va[VA_W-1:12]),
    .compare_ctx    (op_p1.ctx),
    .hit            (way_hit[WAY_2M_BASE + 1]),
    .parity_error   (way_parity_error[WAY_2M_BASE + 1]),
    .entry_valid    (way_entry_valid[WAY_2M_BASE + 1]),
    .inv_match      (way_inv_match[WAY_2M_BASE + 1]),
    .ppn            (way_ppn[WAY_2M_BASE + 1]),
    .perm           (way_perm[WAY_2M_BASE + 1])
  );

  // --------------------------------------------------------------------------
  // L1 select (P2)
  // --------------------------------------------------------------------------
  l1_op_t                op_p2;
  logic                  p2_hit;
  logic                  p2_parity;
  logic [1:0]            p2_size;
  logic [PPN_W-1:0]      p2_ppn;
  logic [PERM_W-1:0]     p2_perm;
  logic [WAYS-1:0]       p2_valid_bits;
  logic [1:0]            event_l1_hit;
  logic [1:0]            event_parity;

  tlb_l1_select u_select (
    .clk              (clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_enable),
    .op_p1            (op_p1),
    .way_hit          (way_hit),
    .way_parity_error (way_parity_error),
    .way_entry_valid  (way_entry_valid),
    .way_inv_match    (way_inv_match),
    .way_ppn          (way_ppn),
    .way_perm         (way_perm),
    .macro_read       (macro_read),
    .op_p2            (op_p2),
    .rsp_valid        (l1_rsp_valid),
    .rsp_pa           (l1_rsp_pa),
    .rsp_fault        (l1_rsp_fault),
    .rsp_warp         (l1_rsp_warp),
    .p2_hit           (p2_hit),
    .p2_parity        (p2_parity),
    .p2_size          (p2_size),
    .p2_ppn           (p2_ppn),
    .p2_perm          (p2_perm),
    .p2_valid_bits    (p2_valid_bits),
    .inv_match_valid  (inv_match_valid),
    .inv_match        (inv_match),
    .readback_done    (l1_readback_done),
    .readback_word    (l1_readback_word),
    .event_l1_hit     (event_l1_hit),
    .event_parity     (event_parity)
  );

  // --------------------------------------------------------------------------
  // L1 resolve (P3) and miss queue
  // --------------------------------------------------------------------------
  logic                  mq_miss_valid;
  logic                  mq_miss_port;
  logic [WARP_W-1:0]     mq_miss_warp;
  logic [CTX_W-1:0]      mq_miss_ctx;
  logic [VPN_W-1:0]      mq_miss_vpn;
  logic [WAYS-1:0]       mq_miss_valid_bits;
  logic                  mq_miss_merged;
  logic                  mq_miss_retry;
  logic                  mq_miss_admit;

  logic                  mq_fill_valid;
  logic                  mq_fill_owner_found;
  logic [MQ_IDX_W-1:0]   mq_fill_owner;
  logic [CTX_W-1:0]      mq_fill_ctx;
  logic [VPN_W-1:0]      mq_fill_vpn;
  logic [1:0]            mq_fill_size;
  logic [1:0]            mq_fill_status;
  logic                  mq_fill_stale;
  logic                  mq_fill_owner_stale;

  logic [1:0]            event_miss;
  logic [1:0]            event_merge;
  logic [1:0]            event_fill;
  logic [4:0]            mq_occupancy;
  logic                  mmu_req_valid_q;

  tlb_l1_resolve u_resolve (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .l0_enable           (l0_enable),
    .op_p2               (op_p2),
    .p2_hit              (p2_hit),
    .p2_parity           (p2_parity),
    .p2_size             (p2_size),
    .p2_ppn              (p2_ppn),
    .p2_perm             (p2_perm),
    .p2_valid_bits       (p2_valid_bits),
    .l0_write_valid      (l0_write_valid),
    .l0_write_ctx        (l0_write_ctx),
    .l0_write_vpn        (l0_write_vpn),
    .l0_write_size       (l0_write_size),
    .l0_write_ppn        (l0_write_ppn),
    .l0_write_perm       (l0_write_perm),
    .l0_next_ctx         (l0_next_ctx),
    .l0_next_vpn         (l0_next_vpn),
    .mq_miss_valid       (mq_miss_valid),
    .mq_miss_port        (mq_miss_port),
    .mq_miss_warp        (mq_miss_warp),
    .mq_miss_ctx         (mq_miss_ctx),
    .mq_miss_vpn         (mq_miss_vpn),
    .mq_miss_valid_bits  (mq_miss_valid_bits),
    .mq_miss_merged      (mq_miss_merged),
    .mq_miss_retry       (mq_miss_retry),
    .mq_miss_admit       (mq_miss_admit),
    .mq_fill_valid       (mq_fill_valid),
    .mq_fill_owner_found (mq_fill_owner_found),
    .mq_fill_owner       (mq_fill_owner),
    .mq_fill_ctx         (mq_fill_ctx),
    .mq_fill_vpn         (mq_fill_vpn),
    .mq_fill_size        (mq_fill_size),
    .mq_fill_status      (mq_fill_status),
    .mq_fill_stale       (mq_fill_stale),
    .mq_fill_owner_stale (mq_fill_owner_stale),
    .retried_kept        (retried_kept),
    .retried_any         (retried_any),
    .turn_last           (turn_last),
    .retry_valid         (retry_valid),
    .retry_join          (retry_join),
    .turn_taken          (turn_taken),
    .retry_warp          (retry_warp),
    .event_miss          (event_miss),
    .event_merge         (event_merge)
  );

  tlb_miss_queue u_miss_queue (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_enable       (scan_enable),
    .miss_valid        (mq_miss_valid),
    .miss_port         (mq_miss_port),
    .miss_warp         (mq_miss_warp),
    .miss_ctx          (mq_miss_ctx),
    .miss_vpn          (mq_miss_vpn),
    .miss_valid_bits   (mq_miss_valid_bits),
    .miss_admit        (mq_miss_admit),
    .miss_merged       (mq_miss_merged),
    .miss_retry        (mq_miss_retry),
    .entry_free        (entry_free),
    .fill_valid        (mq_fill_valid),
    .fill_owner_found  (mq_fill_owner_found),
    .fill_owner        (mq_fill_owner),
    .fill_ctx          (mq_fill_ctx),
    .fill_vpn          (mq_fill_vpn),
    .fill_size         (mq_fill_size),
    .fill_status       (mq_fill_status),
    .fill_stale        (mq_fill_stale),
    .fill_owner_stale  (mq_fill_owner_stale),
    .query_ctx         (query_ctx),
    .query_vpn         (query_vpn),
    .query_found       (query_found),
    .query_index       (query_index),
    .query_stale       (query_stale),
    .query_valid_bits  (query_valid_bits),
    .stale_mark_valid  (stale_mark_valid),
    .stale_mark_scope  (stale_mark_scope),
    .stale_mark_ctx    (stale_mark_ctx),
    .stale_mark_vpn    (stale_mark_vpn),
    .wake_mask         (wake_mask),
    .wake_force_l1     (wake_force_l1),
    .wake_fault_valid  (wake_fault_valid),
    .wake_fault        (wake_fault),
    .mmu_req_valid     (mmu_req_valid_q),
    .mmu_req_ready     (mmu_req_ready),
    .mmu_req_vpn       (mmu_req_vpn),
    .mmu_req_ctx       (mmu_req_ctx),
    .mmu_req_port      (mmu_req_port),
    .occupancy         (mq_occupancy),
    .event_fill        (event_fill)
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  logic                  cfg_req_level;
  logic                  cfg_write_held;
  logic [7:0]            cfg_addr_held;
  logic [31:0]           cfg_wdata_held;
  logic                  cfg_ack_level;
  logic [31:0]           cfg_core_rdata;
  logic                  cfg_ack_q;

  tlb_cfg_front u_cfg (
    .cfg_clk     (cfg_clk),
    .reset_n     (cfg_reset_n),
    .core_rst_n  (rst_n),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack_q),
    .cfg_rdata   (cfg_rdata),
    .req_level   (cfg_req_level),
    .write_held  (cfg_write_held),
    .addr_held   (cfg_addr_held),
    .wdata_held  (cfg_wdata_held),
    .ack_level   (cfg_ack_level),
    .core_rdata  (cfg_core_rdata)
  );

  tlb_regs u_regs (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_enable),
    .test_mode           (test_mode),
    .req_level           (cfg_req_level),
    .write_held          (cfg_write_held),
    .addr_held           (cfg_addr_held),
    .wdata_held          (cfg_wdata_held),
    .ack_level           (cfg_ack_level),
    .rdata               (cfg_core_rdata),
    .l0_enable           (l0_enable),
    .filter_enable       (filter_enable),
    .l1_enable           (l1_enable),
    .inject_parity       (inject_parity),
    .inject_used         (inject_used),
    .walk_done           (walk_done),
    .inv_busy            (inv_busy),
    .mq_occupancy        (mq_occupancy),
    .l0_readback_index   (l0_readback_index),
    .l0_readback_valid   (l0_readback_valid),
    .l0_readback_ctx     (l0_readback_ctx),
    .l0_readback_vpn     (l0_readback_vpn),
    .l0_readback_size    (l0_readback_size),
    .l0_readback_ppn     (l0_readback_ppn),
    .l0_readback_perm    (l0_readback_perm),
    .l0_readback_nru     (l0_readback_nru),
    .l1_readback_start   (l1_readback_start),
    .l1_readback_macro   (l1_readback_macro),
    .l1_readback_set     (l1_readback_set),
    .l1_readback_done    (l1_readback_done),
    .l1_readback_word    (l1_readback_word),
    .event_lookup        (event_lookup),
    .event_filter_hit    (event_filter_hit),
    .event_l0_hit        (event_l0_hit),
    .event_l1_hit        (event_l1_hit),
    .event_miss          (event_miss),
    .event_merge         (event_merge),
    .event_fill          (event_fill),
    .event_parity        (event_parity),
    .event_invalidation  (event_invalidation)
  );

  // --------------------------------------------------------------------------
  // Handshake outputs
  // --------------------------------------------------------------------------
  // Each ready and valid leaves its register through an AND with its
  // domain's reset, which asserts without a clock, so that no transfer is
  // offered or taken from the first edge of a reset on.
  assign lsu_req_ready  = lsu_ready_q & core_reset_n;
  assign tex_req_ready  = tex_ready_q & core_reset_n;
  assign lsu_rsp_valid  = lsu_rsp_valid_q & core_reset_n;
  assign tex_rsp_valid  = tex_rsp_valid_q & core_reset_n;
  assign mmu_req_valid  = mmu_req_valid_q & core_reset_n;
  assign mmu_fill_ready = fill_ready_q & core_reset_n;
  assign mmu_inv_ready  = inv_ready_q & core_reset_n;
  assign cfg_ack        = cfg_ack_q & cfg_reset_n;

  // Scan chains are stitched after placement and drive these ports then.
  assign scan_out = 8'b0;

endmodule

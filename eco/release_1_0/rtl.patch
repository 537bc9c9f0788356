# ----------------------------------------------------------------------------
# rtl.patch  L1 parity error taken as a miss that clears and refetches
# ----------------------------------------------------------------------------
--- a/rtl/kildare_tlb.sv
+++ b/rtl/kildare_tlb.sv
@@ -155,7 +155,6 @@
     .open                (walk_done),
     .l0_enable           (l0_enable),
     .filter_enable       (filter_enable),
-    .l1_enable           (l1_enable),
     .req_valid           (lsu_req_valid),
     .req_ready           (lsu_ready_q),
     .req_va              (lsu_req_va),
@@ -208,7 +207,6 @@
     .open                (walk_done),
     .l0_enable           (l0_enable),
     .filter_enable       (filter_enable),
-    .l1_enable           (l1_enable),
     .req_valid           (tex_req_valid),
     .req_ready           (tex_ready_q),
     .req_va              (tex_req_va),
@@ -388,6 +386,7 @@
   logic                  event_invalidation;
   logic                  inv_match_valid;
   logic [WAYS-1:0]       inv_match;
+  logic [15:0]           clear_vpn;
 
   logic                  l1_readback_start;
   logic [3:0]            l1_readback_macro;
@@ -442,6 +441,7 @@
     .inv_ready          (inv_ready_q),
     .inv_match_valid    (inv_match_valid),
     .inv_match          (inv_match),
+    .clear_vpn          (clear_vpn),
     .l0_inv_valid       (l0_inv_valid),
     .l0_inv_scope       (l0_inv_scope),
     .l0_inv_ctx         (l0_inv_ctx),
@@ -479,7 +479,9 @@
   logic [WAYS-1:0][PERM_W-1:0] way_perm;
   logic [MACROS-1:0][63:0]     macro_read;
 
-  assign compare_lookup = op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
+  // op_p1.lookup_l1 marks only a replay woken by a good fill, so l1_enable
+  // is applied here
+  assign compare_lookup = op_p1.valid && (op_p1.kind == OP_LOOKUP) && (op_p1.lookup_l1 || l1_enable);
   assign compare_inv    = op_p1.valid && (op_p1.kind == OP_INV_READ);
 
   tlb_l1_way4k u_way4k_0 (
@@ -747,6 +749,7 @@
     .clk              (clk),
     .reset_n          (core_reset_n),
     .scan_enable      (scan_enable),
+    .l1_enable        (l1_enable),
     .op_p1            (op_p1),
     .way_hit          (way_hit),
     .way_parity_error (way_parity_error),
@@ -822,6 +825,7 @@
     .l0_write_perm       (l0_write_perm),
     .l0_next_ctx         (l0_next_ctx),
     .l0_next_vpn         (l0_next_vpn),
+    .clear_vpn           (clear_vpn),
     .mq_miss_valid       (mq_miss_valid),
     .mq_miss_port        (mq_miss_port),
     .mq_miss_warp        (mq_miss_warp),
--- a/rtl/tlb_l1_issue.sv
+++ b/rtl/tlb_l1_issue.sv
@@ -38,6 +38,7 @@
   output logic                   inv_ready,
   input  logic                   inv_match_valid,
   input  logic [WAYS-1:0]        inv_match,
+  input  logic [15:0]            clear_vpn,
   output logic                   l0_inv_valid,
   output logic [1:0]             l0_inv_scope,
   output logic [CTX_W-1:0]       l0_inv_ctx,
@@ -76,6 +77,8 @@
   logic       occupied_p2;
   logic       occupied_p3;
   logic       prefer_tex;
+  logic       idle_clear;
+  logic       idle_or_clear;
 
   // --------------------------------------------------------------------------
   // Invalidation request
@@ -95,7 +98,7 @@
   logic [VPN_W-1:0] request_vpn;
 
   // The ready cycle is excluded because the MMU drops valid only after it.
-  assign accept = seq_idle && inv_valid && !ready_q;
+  assign accept = idle_or_clear && inv_valid && !ready_q;
 
   tlb_clock_gate u_request_gate (
     .clk         (clk),
@@ -148,6 +151,10 @@
   // one set behind the reads. The 128-set macros are read only for the
   // first 128 sets of a context walk, so their matches above that are stale
   // words and are dropped at capture.
+  //
+  // Matches that arrive outside the probe state are the ways of a lookup
+  // that read a parity error. They are written in the next cycle as a parity
+  // clear, at the sets of that lookup, which is then in P3.
   logic            reads_left;
   logic            probe_read;
   logic            probe_write;
@@ -159,6 +166,7 @@
   logic [WAYS-1:0] match_q;
   logic [7:0]      write_set;
   logic            write_pending;
+  logic            clear_due;
 
   assign probe_read  = reads_left && !phase;
   assign probe_write = write_pending;
@@ -166,7 +174,7 @@
   assign large_read  = page_scope || !set_count[7];
 
   assign captured_set   = set_count[7:0] - 8'd1;
-  assign captured_match = inv_match & {{6{page_scope || !captured_set[7]}}, 4'hf};
+  assign captured_match = inv_match & {{6{page_scope || !captured_set[7] || !seq_probe}}, 4'hf};
 
   tlb_clock_gate u_capture_gate (
     .clk         (clk),
@@ -180,6 +188,8 @@
     write_set <= captured_set;
   end
 
+  assign clear_due = inv_match_valid && (|captured_match);
+
   // --------------------------------------------------------------------------
   // Sequencer
   // --------------------------------------------------------------------------
@@ -189,6 +199,12 @@
   assign last_set = (set_count[7:0] == 8'hff);
   assign walk_end = seq_sweep && last_set;
 
+  // A parity clear leaves seq_idle low for its own cycle, which holds fills
+  // and lookups without a gate after the flop. No other state is set in
+  // that cycle, so idle_clear marks it for the return to idle and for accept.
+  assign idle_clear    = write_pending && !seq_drain && !seq_probe;
+  assign idle_or_clear = seq_idle || idle_clear;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       seq_idle      <= 1'b0;
@@ -203,7 +219,7 @@
       walk_done     <= 1'b0;
       ready_q       <= 1'b0;
     end else begin
-      seq_idle     <= (seq_idle && !accept) || probe_done || walk_end;
+      seq_idle     <= ((idle_or_clear && !accept) || probe_done || walk_end) && !clear_due;
       seq_drain    <= accept || (seq_drain && !drained);
       seq_clear_l0 <= seq_drain && drained;
       seq_probe    <= (seq_clear_l0 && !all_scope) || (seq_probe && !probe_done);
@@ -221,7 +237,7 @@
         reads_left <= 1'b1;
       else if (probe_read && (page_scope || last_set))
         reads_left <= 1'b0;
-      write_pending <= inv_match_valid && (|captured_match);
+      write_pending <= clear_due;
 
       // completion
       if (walk_end)
@@ -232,7 +248,8 @@
 
   assign inv_ready          = ready_q;
   assign event_invalidation = ready_q;
-  assign inv_busy           = walk_done && !seq_idle;
+  // Taken from the other states, since seq_idle is also low in a parity clear
+  assign inv_busy           = walk_done && (seq_drain || seq_clear_l0 || seq_probe || seq_sweep);
 
   // L0 clear
   assign l0_inv_valid = seq_clear_l0;
@@ -271,7 +288,7 @@
   // Arbitration
   // --------------------------------------------------------------------------
   // Fills and lookups enter only while the sequencer is idle, which also
-  // holds them off during the reset walk.
+  // holds them off during the reset walk and a parity clear.
   logic inv_step;
   logic traffic_open;
   logic fill_take;
@@ -339,6 +356,8 @@
   logic [7:0]        probe_4k;
   logic [6:0]        probe_64k;
   logic [6:0]        probe_2m;
+  logic              invalidation_slot;
+  logic              clear_slot;
 
   assign probe_slot   = probe_read || probe_write;
   assign fill_writes  = fill_take && fill_write;
@@ -368,7 +387,7 @@
                       | ({MACROS{probe_write}} & clear_macros)
                       | ({MACROS{fill_writes}} & fill_macros)
                       | ({MACROS{readback_take}} & readback_macros)
-                      | {MACROS{|(lookup_grant & lookup_l1)}};
+                      | {MACROS{|lookup_grant}};
 
   assign macro_write = {MACROS{seq_sweep}}
                      | ({MACROS{probe_write}} & clear_macros)
@@ -380,22 +399,30 @@
   assign probe_64k = page_scope ? vpn_q[10:4] : probe_set[6:0];
   assign probe_2m  = page_scope ? vpn_q[15:9] : probe_set[6:0];
 
+  // Invalidation probes and parity clears. A clear's set joins the reset
+  // walk's term, away from the probe term and its late scope select.
+  assign invalidation_slot = probe_slot && seq_probe;
+  assign clear_slot        = probe_write && !seq_probe;
+
   assign address_4k = ({8{seq_sweep}} & set_count[7:0])
-                    | ({8{probe_slot}} & probe_4k)
+                    | ({8{clear_slot}} & clear_vpn[7:0])
+                    | ({8{invalidation_slot}} & probe_4k)
                     | ({8{fill_take}} & fill_vpn[7:0])
                     | ({8{readback_take}} & readback_set_q)
                     | ({8{lookup_grant[0]}} & lookup_va[0][19:12])
                     | ({8{lookup_grant[1]}} & lookup_va[1][19:12]);
 
   assign address_64k = ({7{seq_sweep}} & set_count[6:0])
-                     | ({7{probe_slot}} & probe_64k)
+                     | ({7{clear_slot}} & clear_vpn[10:4])
+                     | ({7{invalidation_slot}} & probe_64k)
                      | ({7{fill_take}} & fill_vpn[10:4])
                      | ({7{readback_take}} & readback_set_q[6:0])
                      | ({7{lookup_grant[0]}} & lookup_va[0][22:16])
                      | ({7{lookup_grant[1]}} & lookup_va[1][22:16]);
 
   assign address_2m = ({7{seq_sweep}} & set_count[6:0])
-                    | ({7{probe_slot}} & probe_2m)
+                    | ({7{clear_slot}} & clear_vpn[15:9])
+                    | ({7{invalidation_slot}} & probe_2m)
                     | ({7{fill_take}} & fill_vpn[15:9])
                     | ({7{readback_take}} & readback_set_q[6:0])
                     | ({7{lookup_grant[0]}} & lookup_va[0][27:21])
--- a/rtl/tlb_l1_resolve.sv
+++ b/rtl/tlb_l1_resolve.sv
@@ -26,6 +26,7 @@
   output logic [PERM_W-1:0]   l0_write_perm,
   output logic [CTX_W-1:0]    l0_next_ctx,
   output logic [VPN_W-1:0]    l0_next_vpn,
+  output logic [15:0]         clear_vpn,
   output logic                mq_miss_valid,
   output logic                mq_miss_port,
   output logic [WARP_W-1:0]   mq_miss_warp,
@@ -140,6 +141,9 @@
   assign l0_next_ctx    = op_p2.ctx;
   assign l0_next_vpn    = op_p2.va[VA_W-1:12];
 
+  // Set bits of the lookup in P3, for the clear of its parity error
+  assign clear_vpn      = vpn_p3[15:0];
+
   // --------------------------------------------------------------------------
   // Miss: merge, allocate or retry mark
   // --------------------------------------------------------------------------
--- a/rtl/tlb_l1_select.sv
+++ b/rtl/tlb_l1_select.sv
@@ -7,6 +7,7 @@
   input  logic                        clk,
   input  logic                        reset_n,
   input  logic                        scan_enable,
+  input  logic                        l1_enable,
   input  l1_op_t                      op_p1,
   input  logic [WAYS-1:0]             way_hit,
   input  logic [WAYS-1:0]             way_parity_error,
@@ -48,15 +49,23 @@
 
   // op_p1 is all zero when no operation is in P1. The lookup decode is
   // registered beside it to keep it off the P2 select path.
+  //
+  // op_p1.lookup_l1 marks a replay woken by a good fill, and l1_enable is
+  // applied here. The mark goes on to P2 in fill_write, a flop that no
+  // lookup uses, so that it costs no flop.
   logic lookup_read;
+  logic replay_p1;
+
+  assign replay_p1 = op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
 
   always_ff @(posedge stage_clk) begin
     if (!reset_n) begin
       op_p2       <= '0;
       lookup_read <= 1'b0;
     end else begin
-      op_p2       <= op_p1;
-      lookup_read <= op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
+      op_p2            <= op_p1;
+      op_p2.fill_write <= op_p1.fill_write || replay_p1;
+      lookup_read      <= op_p1.valid && (op_p1.kind == OP_LOOKUP) && (op_p1.lookup_l1 || l1_enable);
     end
   end
 
@@ -95,9 +104,13 @@
   // --------------------------------------------------------------------------
   // A lookup that read no macro sees the previous results still held in
   // the way registers, so every lookup result is qualified by lookup_read.
+  // A parity error is answered with a fault only on a replay woken by a good
+  // fill, since a refetch has then already failed to mend it.
   logic parity;
+  logic parity_fault;
 
-  assign parity = lookup_read && (|way_parity_error);
+  assign parity       = lookup_read && (|way_parity_error);
+  assign parity_fault = parity && op_p2.fill_write;
 
   // --------------------------------------------------------------------------
   // Way select
@@ -157,11 +170,11 @@
   // Response to the port
   // --------------------------------------------------------------------------
   assign rsp_pa    = {frame, op_p2.va[11:0] & {12{hit}}};
-  assign rsp_fault = parity ? FAULT_PARITY : perm_fault(perm);
+  assign rsp_fault = parity_fault ? FAULT_PARITY : perm_fault(perm);
   assign rsp_warp  = op_p2.warp;
 
-  assign rsp_valid[0] = (hit || parity) && !op_p2.port;
-  assign rsp_valid[1] = (hit || parity) && op_p2.port;
+  assign rsp_valid[0] = (hit || parity_fault) && !op_p2.port;
+  assign rsp_valid[1] = (hit || parity_fault) && op_p2.port;
 
   assign event_l1_hit[0] = hit && !op_p2.port;
   assign event_l1_hit[1] = hit && op_p2.port;
@@ -172,18 +185,25 @@
   // Result to P3
   // --------------------------------------------------------------------------
   assign p2_hit        = hit;
-  assign p2_parity     = parity;
+  assign p2_parity     = parity_fault;
   assign p2_size       = huge_page ? SIZE_2M : (large_page ? SIZE_64K : SIZE_4K);
   assign p2_ppn[27:9]  = frame[27:9];
   assign p2_ppn[8:4]   = frame[8:4] & {5{!huge_page}};
   assign p2_ppn[3:0]   = frame[3:0] & {4{!large_page}};
   assign p2_perm       = perm;
-  assign p2_valid_bits = way_entry_valid & {WAYS{lookup_read}};
+  // For a lookup the match register of a way holds its parity error, and a
+  // way read with an error is recorded as invalid so that the refetch can
+  // take the way that the clear empties.
+  assign p2_valid_bits = way_entry_valid & ~way_inv_match & {WAYS{lookup_read}};
 
   // --------------------------------------------------------------------------
-  // Invalidation probe result
-  // --------------------------------------------------------------------------
-  assign inv_match_valid = op_p2.valid && (op_p2.kind == OP_INV_READ);
+  // Ways to clear
+  // --------------------------------------------------------------------------
+  // A probe's matches, or the ways in which a lookup read a parity error,
+  // which P1 marks in the same registers. Every lookup that read the L1
+  // passes its marks, which are zero without an error, so that the parity
+  // OR above gains no load.
+  assign inv_match_valid = (op_p2.valid && (op_p2.kind == OP_INV_READ)) || lookup_read;
   assign inv_match       = way_inv_match & {WAYS{inv_match_valid}};
 
 endmodule
--- a/rtl/tlb_l1_way4k.sv
+++ b/rtl/tlb_l1_way4k.sv
@@ -101,7 +101,7 @@
       hit          <= hit_next;
       parity_error <= parity_next;
       entry_valid  <= word_valid;
-      inv_match    <= inv_next;
+      inv_match    <= inv_next || parity_next;
     end
   end
 
--- a/rtl/tlb_l1_way_large.sv
+++ b/rtl/tlb_l1_way_large.sv
@@ -101,7 +101,7 @@
       hit          <= hit_next;
       parity_error <= parity_next;
       entry_valid  <= word_valid;
-      inv_match    <= inv_next;
+      inv_match    <= inv_next || parity_next;
     end
   end
 
--- a/rtl/tlb_port.sv
+++ b/rtl/tlb_port.sv
@@ -14,7 +14,6 @@
   input  logic                  open,
   input  logic                  l0_enable,
   input  logic                  filter_enable,
-  input  logic                  l1_enable,
   input  logic                  req_valid,
   output logic                  req_ready,
   input  logic [VA_W-1:0]       req_va,
@@ -532,7 +531,8 @@
   // Miss buffer
   // --------------------------------------------------------------------------
   // Slot 0 is the head that the L1 issue stage sees, and slot 1 moves up on
-  // a grant.
+  // a grant. The L1 bit holds force_l1 alone, and the L1 pipeline applies
+  // l1_enable at P1.
   logic [1:0]              miss_slot_load;
   logic [1:0][VA_W-1:0]    miss_slot_va;
   logic [1:0][CTX_W-1:0]   miss_slot_ctx;
@@ -552,13 +552,13 @@
       miss_slot_va[0]   <= miss_shift ? miss_slot_va[1]   : f_va;
       miss_slot_ctx[0]  <= miss_shift ? miss_slot_ctx[1]  : f_ctx;
       miss_slot_warp[0] <= miss_shift ? miss_slot_warp[1] : f_warp;
-      miss_slot_l1[0]   <= miss_shift ? miss_slot_l1[1]   : (l1_enable || f_force_l1);
+      miss_slot_l1[0]   <= miss_shift ? miss_slot_l1[1]   : f_force_l1;
     end
     if (miss_slot_load[1]) begin
       miss_slot_va[1]   <= f_va;
       miss_slot_ctx[1]  <= f_ctx;
       miss_slot_warp[1] <= f_warp;
-      miss_slot_l1[1]   <= l1_enable || f_force_l1;
+      miss_slot_l1[1]   <= f_force_l1;
     end
   end
 

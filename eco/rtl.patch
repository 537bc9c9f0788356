# ----------------------------------------------------------------------------
# rtl.patch  L1 parity error taken as a miss that clears and refetches
# ----------------------------------------------------------------------------
--- a/rtl/kildare_tlb.sv
+++ b/rtl/kildare_tlb.sv
@@ -131,6 +131,9 @@
 
   logic [1:0]               retry_valid;
   logic [WARP_W-1:0]        retry_warp;
+  logic [1:0]               refetch_mark;
+  logic [WARP_W-1:0]        refetch_warp;
+  logic [1:0]               refetch_read;
   logic [1:0]               retry_join;
   logic [1:0]               turn_taken;
   logic                     entry_free;
@@ -193,6 +196,9 @@
     .l1_rsp_warp         (l1_rsp_warp),
     .retry_valid         (retry_valid[0]),
     .retry_warp          (retry_warp),
+    .refetch_mark        (refetch_mark[0]),
+    .refetch_warp        (refetch_warp),
+    .refetch_read        (refetch_read[0]),
     .retry_join          (retry_join[0]),
     .turn_taken          (turn_taken[0]),
     .entry_free          (entry_free),
@@ -251,6 +257,9 @@
     .l1_rsp_warp         (l1_rsp_warp),
     .retry_valid         (retry_valid[1]),
     .retry_warp          (retry_warp),
+    .refetch_mark        (refetch_mark[1]),
+    .refetch_warp        (refetch_warp),
+    .refetch_read        (refetch_read[1]),
     .retry_join          (retry_join[1]),
     .turn_taken          (turn_taken[1]),
     .entry_free          (entry_free),
@@ -403,6 +412,8 @@
   logic                  event_invalidation;
   logic                  inv_match_valid;
   logic [WAYS-1:0]       inv_match;
+  logic [15:0]           clear_vpn;
+  logic                  clear_pending;
 
   logic                  l1_readback_start;
   logic [3:0]            l1_readback_macro;
@@ -457,6 +468,8 @@
     .inv_ready          (inv_ready_q),
     .inv_match_valid    (inv_match_valid),
     .inv_match          (inv_match),
+    .clear_vpn          (clear_vpn),
+    .clear_pending      (clear_pending),
     .l0_inv_valid       (l0_inv_valid),
     .l0_inv_scope       (l0_inv_scope),
     .l0_inv_ctx         (l0_inv_ctx),
@@ -749,6 +762,7 @@
   // L1 select (P2)
   // --------------------------------------------------------------------------
   l1_op_t                op_p2;
+  logic                  refetch_p1;
   logic                  p2_hit;
   logic                  p2_parity;
   logic [1:0]            p2_size;
@@ -758,11 +772,16 @@
   logic [1:0]            event_l1_hit;
   logic [1:0]            event_parity;
 
+  // Refetch mark of the lookup in P1, read from its port by warp
+  assign refetch_warp = op_p1.warp;
+  assign refetch_p1   = op_p1.port ? refetch_read[1] : refetch_read[0];
+
   tlb_l1_select u_select (
     .clk              (clk),
     .reset_n          (core_reset_n),
     .scan_enable      (scan_enable),
     .op_p1            (op_p1),
+    .refetch_p1       (refetch_p1),
     .way_hit          (way_hit),
     .way_parity_error (way_parity_error),
     .way_entry_valid  (way_entry_valid),
@@ -838,6 +857,7 @@
     .l0_write_perm       (l0_write_perm),
     .l0_next_ctx         (l0_next_ctx),
     .l0_next_vpn         (l0_next_vpn),
+    .clear_vpn           (clear_vpn),
     .mq_miss_valid       (mq_miss_valid),
     .mq_miss_port        (mq_miss_port),
     .mq_miss_warp        (mq_miss_warp),
@@ -867,6 +887,10 @@
     .event_merge         (event_merge)
   );
 
+  // A miss at P3 that read a parity error marks its warp for one refetch
+  assign refetch_mark[0] = mq_miss_valid && !mq_miss_port && clear_pending;
+  assign refetch_mark[1] = mq_miss_valid && mq_miss_port && clear_pending;
+
   tlb_miss_queue u_miss_queue (
     .clk               (clk),
     .reset_n           (core_reset_n),
--- a/rtl/tlb_l1_issue.sv
+++ b/rtl/tlb_l1_issue.sv
@@ -38,6 +38,8 @@
   output logic                   inv_ready,
   input  logic                   inv_match_valid,
   input  logic [WAYS-1:0]        inv_match,
+  input  logic [15:0]            clear_vpn,
+  output logic                   clear_pending,
   output logic                   l0_inv_valid,
   output logic [1:0]             l0_inv_scope,
   output logic [CTX_W-1:0]       l0_inv_ctx,
@@ -76,6 +78,8 @@
   logic       occupied_p2;
   logic       occupied_p3;
   logic       prefer_tex;
+  logic       idle_clear;
+  logic       idle_or_clear;
 
   // --------------------------------------------------------------------------
   // Invalidation request
@@ -95,7 +99,7 @@
   logic [VPN_W-1:0] request_vpn;
 
   // The ready cycle is excluded because the MMU drops valid only after it.
-  assign accept = seq_idle && inv_valid && !ready_q;
+  assign accept = idle_or_clear && inv_valid && !ready_q;
 
   tlb_clock_gate u_request_gate (
     .clk         (clk),
@@ -148,6 +152,10 @@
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
@@ -159,6 +167,7 @@
   logic [WAYS-1:0] match_q;
   logic [7:0]      write_set;
   logic            write_pending;
+  logic            clear_due;
 
   assign probe_read  = reads_left && !phase;
   assign probe_write = write_pending;
@@ -166,7 +175,7 @@
   assign large_read  = page_scope || !set_count[7];
 
   assign captured_set   = set_count[7:0] - 8'd1;
-  assign captured_match = inv_match & {{6{page_scope || !captured_set[7]}}, 4'hf};
+  assign captured_match = inv_match & {{6{page_scope || !captured_set[7] || !seq_probe}}, 4'hf};
 
   tlb_clock_gate u_capture_gate (
     .clk         (clk),
@@ -180,6 +189,12 @@
     write_set <= captured_set;
   end
 
+  assign clear_due = inv_match_valid && (|captured_match);
+
+  // Outside an invalidation probe, set while the lookup that read the error
+  // is in P3
+  assign clear_pending = write_pending;
+
   // --------------------------------------------------------------------------
   // Sequencer
   // --------------------------------------------------------------------------
@@ -189,6 +204,12 @@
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
@@ -203,7 +224,7 @@
       walk_done     <= 1'b0;
       ready_q       <= 1'b0;
     end else begin
-      seq_idle     <= (seq_idle && !accept) || probe_done || walk_end;
+      seq_idle     <= ((idle_or_clear && !accept) || probe_done || walk_end) && !clear_due;
       seq_drain    <= accept || (seq_drain && !drained);
       seq_clear_l0 <= seq_drain && drained;
       seq_probe    <= (seq_clear_l0 && !all_scope) || (seq_probe && !probe_done);
@@ -221,7 +242,7 @@
         reads_left <= 1'b1;
       else if (probe_read && (page_scope || last_set))
         reads_left <= 1'b0;
-      write_pending <= inv_match_valid && (|captured_match);
+      write_pending <= clear_due;
 
       // completion
       if (walk_end)
@@ -232,7 +253,8 @@
 
   assign inv_ready          = ready_q;
   assign event_invalidation = ready_q;
-  assign inv_busy           = walk_done && !seq_idle;
+  // Taken from the other states, since seq_idle is also low in a parity clear
+  assign inv_busy           = walk_done && (seq_drain || seq_clear_l0 || seq_probe || seq_sweep);
 
   // L0 clear
   assign l0_inv_valid = seq_clear_l0;
@@ -271,7 +293,7 @@
   // Arbitration
   // --------------------------------------------------------------------------
   // Fills and lookups enter only while the sequencer is idle, which also
-  // holds them off during the reset walk.
+  // holds them off during the reset walk and a parity clear.
   logic inv_step;
   logic traffic_open;
   logic fill_take;
@@ -339,6 +361,8 @@
   logic [7:0]        probe_4k;
   logic [6:0]        probe_64k;
   logic [6:0]        probe_2m;
+  logic              invalidation_slot;
+  logic              clear_slot;
 
   assign probe_slot   = probe_read || probe_write;
   assign fill_writes  = fill_take && fill_write;
@@ -380,22 +404,30 @@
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
   output logic [PERM_W-1:0]       l0_write_perm,
   output logic [CTX_W-1:0]        l0_next_ctx,
   output logic [VPN_W-1:0]        l0_next_vpn,
+  output logic [15:0]             clear_vpn,
   output logic                    mq_miss_valid,
   output logic                    mq_miss_port,
   output logic [WARP_W-1:0]       mq_miss_warp,
@@ -240,6 +241,9 @@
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
@@ -8,6 +8,7 @@
   input  logic                        reset_n,
   input  logic                        scan_enable,
   input  l1_op_t                      op_p1,
+  input  logic                        refetch_p1,
   input  logic [WAYS-1:0]             way_hit,
   input  logic [WAYS-1:0]             way_parity_error,
   input  logic [WAYS-1:0]             way_entry_valid,
@@ -48,15 +49,23 @@
 
   // op_p1 is all zero when no operation is in P1. The lookup decode is
   // registered beside it to keep it off the P2 select path.
+  //
+  // A lookup that reads the L1 with its warp's refetch mark goes on to P2
+  // with fill_write set, a flop that no lookup uses, so that the mark costs
+  // no flop.
+  logic lookup_p1;
   logic lookup_read;
 
+  assign lookup_p1 = op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
+
   always_ff @(posedge stage_clk) begin
     if (!reset_n) begin
       op_p2       <= '0;
       lookup_read <= 1'b0;
     end else begin
-      op_p2       <= op_p1;
-      lookup_read <= op_p1.valid && (op_p1.kind == OP_LOOKUP) && op_p1.lookup_l1;
+      op_p2            <= op_p1;
+      op_p2.fill_write <= op_p1.fill_write || (lookup_p1 && refetch_p1);
+      lookup_read      <= lookup_p1;
     end
   end
 
@@ -95,9 +104,13 @@
   // --------------------------------------------------------------------------
   // A lookup that read no macro sees the previous results still held in
   // the way registers, so every lookup result is qualified by lookup_read.
+  // A parity error is answered with a fault only on a lookup that carries
+  // the refetch mark, one already refetched once for a parity error.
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
@@ -47,6 +47,9 @@
   input  logic [WARP_W-1:0]     l1_rsp_warp,
   input  logic                  retry_valid,
   input  logic [WARP_W-1:0]     retry_warp,
+  input  logic                  refetch_mark,
+  input  logic [WARP_W-1:0]     refetch_warp,
+  output logic                  refetch_read,
   input  logic                  retry_join,
   input  logic                  turn_taken,
   input  logic                  entry_free,
@@ -97,6 +100,9 @@
     return warp;
   endfunction
 
+  // Wake kind of a replay woken by a good fill, beside fault codes 2 and 3
+  localparam logic [FAULT_W-1:0] WOKEN_GOOD = 3'd1;
+
   // --------------------------------------------------------------------------
   // Stage signals
   // --------------------------------------------------------------------------
@@ -289,22 +295,41 @@
   end
 
   // Wake kind, read only while the warp is woken
-  // An invalidation turns every fault still waiting to be replayed into a
-  // plain replay, so that no fault read before it is answered after it.
+  // park_fault holds fault code 2 or 3, or WOKEN_GOOD for a replay woken by
+  // a good fill. An invalidation turns every wake kind still waiting to be
+  // replayed into a plain replay, so that no fault read before it is
+  // answered after it.
+  always_ff @(posedge clk) begin
+    for (int w = 0; w < WARPS; w++) begin
+      if (wake_mask[w])
+        park_fault[w] <= wake_fault_valid ? wake_fault : (wake_force_l1 ? WOKEN_GOOD : FAULT_NONE);
+      else if (retry_fire[w] || fault_replay_clear)
+        park_fault[w] <= FAULT_NONE;
+    end
+  end
+
+  // Refetch mark
+  // park_force_l1 keeps its frozen name and now marks a warp whose L1 miss
+  // read a parity error. It is set at P3 by that miss. A pass of the warp
+  // in L clears it, except the replay woken by the refetch's good fill,
+  // which keeps it until P1 reads it by warp.
+  logic [WARPS-1:0] refetch_set;
+  logic             refetch_keep;
+
+  assign refetch_set  = refetch_mark ? (WARPS'(1) << retry_warp) : '0;
+  assign refetch_keep = f_force_l1 && f_fault == WOKEN_GOOD;
+
   always_ff @(posedge clk) begin
     for (int w = 0; w < WARPS; w++) begin
-      if (wake_mask[w]) begin
-        park_force_l1[w] <= wake_force_l1;
-        park_fault[w]    <= wake_fault_valid ? wake_fault : FAULT_NONE;
-      end else if (retry_fire[w]) begin
+      if (refetch_set[w])
+        park_force_l1[w] <= 1'b1;
+      else if (park_load[w] && !refetch_keep)
         park_force_l1[w] <= 1'b0;
-        park_fault[w]    <= FAULT_NONE;
-      end else if (fault_replay_clear) begin
-        park_fault[w]    <= FAULT_NONE;
-      end
     end
   end
 
+  assign refetch_read = park_force_l1[refetch_warp];
+
   // Landing pointer check
   // A pointer that lands at the edge where the L0 rewrites or clears its
   // entry is dropped one cycle later, which keeps the encoded search index
@@ -533,7 +558,7 @@
   // --------------------------------------------------------------------------
   // L: L0 search, answer or miss
   // --------------------------------------------------------------------------
-  assign l_fault = f_fault != FAULT_NONE;
+  assign l_fault = f_fault[1];
 
   assign search_valid        = f_valid && !l_fault && l0_enable;
   assign search_vpn          = f_va[VA_W-1:12];
@@ -601,7 +626,12 @@
   // Miss buffer
   // --------------------------------------------------------------------------
   // Slot 0 is the head that the L1 issue stage sees, and slot 1 moves up on
-  // a grant.
+  // a grant. A replay woken by a good fill reads the L1 also while
+  // l1_enable is clear.
+  logic read_l1;
+
+  assign read_l1 = l1_enable || f_fault == WOKEN_GOOD;
+
   logic [1:0]              miss_slot_load;
   logic [1:0][VA_W-1:0]    miss_slot_va;
   logic [1:0][CTX_W-1:0]   miss_slot_ctx;
@@ -621,13 +651,13 @@
       miss_slot_va[0]   <= miss_shift ? miss_slot_va[1]   : f_va;
       miss_slot_ctx[0]  <= miss_shift ? miss_slot_ctx[1]  : f_ctx;
       miss_slot_warp[0] <= miss_shift ? miss_slot_warp[1] : f_warp;
-      miss_slot_l1[0]   <= miss_shift ? miss_slot_l1[1]   : (l1_enable || f_force_l1);
+      miss_slot_l1[0]   <= miss_shift ? miss_slot_l1[1]   : read_l1;
     end
     if (miss_slot_load[1]) begin
       miss_slot_va[1]   <= f_va;
       miss_slot_ctx[1]  <= f_ctx;
       miss_slot_warp[1] <= f_warp;
-      miss_slot_l1[1]   <= l1_enable || f_force_l1;
+      miss_slot_l1[1]   <= read_l1;
     end
   end
 

// ----------------------------------------------------------------------------
// kildare_tlb_tb_stress.svh  Register access across core reset, sustained miss load
// ----------------------------------------------------------------------------

  // cfg_ack never rises while the core reset is asserted
  always @(posedge cfg_ack)
    if (checks_on && rst_n === 1'b0)
      fail("cfg_ack rose while rst_n was low");

  class StressSequencer;

    // ==========================================================================
    // Register write across a core reset
    // ==========================================================================
    localparam int RELEASE_TO_ACK_BOUND = 8;

    static logic    reset_done         = 1'b1;
    static logic    requester_acked    = 1'b0;
    static logic    acked_before_reset = 1'b0;
    static int      release_to_ack_max = 0;
    static int      held_accesses      = 0;
    static int      ends_before_reset  = 0;
    static real     reset_delay_ns     = 0.0;
    static int      reset_hold         = 4;

    // Core reset reset_delay_ns from now, held reset_hold clk cycles and a random fraction
    static task automatic reset_later();
      #(reset_delay_ns);
      acked_before_reset = requester_acked;
      core_reset_time    = $realtime;
      rst_n              = 1'b0;
      #(period_ns * (real'(reset_hold) + real'(seq_range(0, 30)) / 100.0));
      rst_n             = 1'b1;
      core_release_time = $realtime;
      reset_done        = 1'b1;
    endtask

    static function automatic logic [31:0] reset_value(logic [7:0] addr);
      return (addr == REG_CTRL) ? CTRL_DEFAULT : 32'd0;
    endfunction

    // One write with a core reset delay_clk cycles after cfg_req rises, or
    // with drop_first, after cfg_req falls. The requester keeps to the four
    // phases, so the write must take effect after the reset exactly when the
    // reset came before the requester saw cfg_ack. With drop_at_edge the
    // requester drops cfg_req just after the edge at which it sees cfg_ack,
    // as a register on cfg_clk would, so the request level falls 8 ns later.
    static task automatic reset_trial(logic [7:0] addr, logic [31:0] value, logic drop_first,
                                      logic drop_at_edge, real delay_clk, int hold_cycles);
      logic [31:0] want;
      logic [31:0] data;
      logic        acked_after_release;
      int          edges;
      int          waited;
      string       where;
      string       state;
      where = $sformatf("write %h to %h, core reset %0.2f clk cycles after cfg_req %s, held %0d",
                        value, addr, delay_clk, drop_first ? "fell" : "rose", hold_cycles);
      if (drop_first && drop_at_edge)
        where = {where, ", cfg_req dropped at a rising edge"};
      reset_done         = 1'b0;
      requester_acked    = 1'b0;
      acked_before_reset = 1'b0;
      reset_delay_ns     = delay_clk * period_ns;
      reset_hold         = hold_cycles;

      // phase 1
      @(negedge cfg_clk);
      cfg_addr  = addr;
      cfg_write = 1'b1;
      cfg_wdata = value;
      cfg_req   = 1'b1;
      if (!drop_first)
        fork
          reset_later();
        join_none

      // phase 2, counting cfg_clk edges after the release of rst_n
      edges  = 0;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b1)
          break;
        if (reset_done && !drop_first)
          edges++;
        if (++waited > 300) begin
          fail($sformatf("%s: no cfg_ack after 300 cycles", where));
          break;
        end
      end
      acked_after_release = reset_done && !drop_first;
      requester_acked     = 1'b1;

      // phases 3 and 4
      if (drop_at_edge)
        #0.1;
      else
        @(negedge cfg_clk);
      cfg_req = 1'b0;
      if (drop_first)
        fork
          reset_later();
        join_none
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_ack === 1'b0)
          break;
        if (++waited > 300) begin
          fail($sformatf("%s: cfg_ack still high 300 cycles after cfg_req fell", where));
          break;
        end
      end
      cfg_accesses++;
      waited = 0;
      while (!reset_done) begin
        @(negedge clk);
        if (++waited > 1000) begin
          fail($sformatf("%s: core reset never released", where));
          return;
        end
      end
      Sequencer::wait_core_ready();

      if (trace)
        $display("trace %0d: %s: acknowledged before the reset %b, cfg_ack %0d edges after the release", cycle,
                 where, acked_before_reset, edges);

      // An access held across the reset is acknowledged soon after the release
      if (!acked_before_reset) begin
        held_accesses++;
        if (acked_after_release) begin
          if (edges > release_to_ack_max)
            release_to_ack_max = edges;
          if (edges > RELEASE_TO_ACK_BOUND)
            fail($sformatf("%s: cfg_ack rose at cfg_clk edge %0d after the release of rst_n, bound %0d",
                           where, edges, RELEASE_TO_ACK_BOUND));
        end
      end else
        ends_before_reset++;

      // the write lands once: after the reset only if it was still pending
      if (acked_before_reset) begin
        want  = reset_value(addr);
        state = "the requester had ended the access";
      end else begin
        want  = value;
        state = "the access was pending at the reset";
      end
      Sequencer::reg_read(addr, data);
      if (data != want)
        fail($sformatf("%s: register %h reads %h after the reset, expected %h since %s", where, addr, data, want,
                       state));
      if (addr == REG_L1_SELECT) begin
        Sequencer::wait_cycles(20);
        Sequencer::reg_expect(REG_L1_STATUS, acked_before_reset ? 32'd0 : 32'd1);
      end
    endtask

    static task automatic test_cfg_core_reset();
      logic [7:0]  addr;
      logic [31:0] value;
      int          holds[10] = '{4, 5, 6, 8, 11, 16, 23, 30, 45, 60};
      max_cycles = cycle + 80000;
      Sequencer::stop_traffic();
      Sequencer::drain(20000, 1'b0);
      Sequencer::wait_cycles(20);

      // Reset just after the requester has ended the write, mostly short
      for (int k = 0; k < 72; k++) begin
        case (k % 3)
          1:       begin addr = REG_INJECT;    value = 32'd1; end
          2:       begin addr = REG_L1_SELECT; value = 32'h0500 | 32'(k); end
          default: begin addr = REG_CTRL;      value = 32'(k % 15); end
        endcase
        reset_trial(addr, value, 1'b1, k % 2 == 0, 0.5 + real'(seq_range(0, 100)) / 100.0,
                    (k < 48) ? 4 + (k / 2) % 3 : holds[k % 10]);
      end

      // Reset while the write is pending, from before the core performs it
      // to after its acknowledge level has risen, and a few after cfg_ack
      for (int k = 0; k < 48; k++) begin
        case (k % 4)
          2:       begin addr = REG_INJECT;    value = 32'd1; end
          3:       begin addr = REG_L1_SELECT; value = 32'h0400 | 32'(k); end
          default: begin addr = REG_CTRL;      value = 32'(k % 15); end
        endcase
        reset_trial(addr, value, 1'b0, k % 2 == 1, 3.0 + 0.4 * real'(k) + real'(seq_range(0, 39)) / 100.0,
                    holds[k % 10]);
      end

      $display("cfg_core_reset: %0d writes held across the reset, %0d ended before it; cfg_ack at most %0d cfg_clk edges after the release",
               held_accesses, ends_before_reset, release_to_ack_max);
      if (held_accesses < 20 || ends_before_reset < 72)
        fail($sformatf("only %0d writes held across the reset and %0d ended before it", held_accesses,
                       ends_before_reset));
      Sequencer::reg_write(REG_CTRL, CTRL_DEFAULT);
    endtask

    // ==========================================================================
    // Retried misses under sustained miss load
    // ==========================================================================
    // Both ports keep every warp busy on pages never asked for before, so the
    // miss queue fills and many misses are retried. No request may wait
    // longer than RETRY_WAIT_BOUND, whatever the other warps do.
    //
    // The MMU takes each miss request at once and answers it 40 cycles or
    // more later, and every request misses on a page of its own. The miss
    // requests taken between a request's transfer and its own are those of
    // entries waiting at the transfer and of entries given out after it,
    // ahead of its own. The limit takes the request's first miss to reach P3
    // within 40 cycles of the transfer, which the interface does not bound,
    // so that no entry sent after the transfer is freed before then and the
    // entries waiting or given out up to that miss number at most 16. After
    // its first retry mark at most 63 entries go to other requests, 31 on
    // its own port and 32 on the other.
    localparam int         RETRY_WAIT_BOUND   = 1500;
    localparam int         MISSES_AHEAD_LIMIT = 16 + 63;
    localparam int         LOAD_CYCLES        = 3000;
    localparam logic [3:0] LOAD_CTX           = 4'd2;

    static logic load_on     = 1'b0;
    static logic load_watch  = 1'b0;
    static int   load_serial = 0;
    static int   idle_warps [PORTS][$];
    static int   worst_wait  = 0;
    static int   worst_port  = 0;
    static int   worst_warp  = 0;

    static logic ahead_open  [PORTS][WARPS];
    static int   ahead_from  [PORTS][WARPS];
    static int   ahead_t     [PORTS][WARPS];
    static int   worst_ahead = 0;
    static int   ahead_port  = 0;
    static int   ahead_warp  = 0;
    static int   sent_max    = 0;

    // A page of the next size, each one new
    static function automatic logic [47:0] fresh_va();
      logic [1:0]  size;
      logic [31:0] number;
      size   = 2'(load_serial % 3);
      number = 32'(load_serial / 3);
      case (size)
        SIZE_64K: number = number + 32'h0010_0000;
        SIZE_2M:  number = number + 32'h0001_0000;
        default:  number = number + 32'h0100_0000;
      endcase
      load_serial++;
      return page_va(size, number) | (48'(seq_rand()) & page_bytes_mask(size));
    endfunction

    // A warp presents its next request in the cycle of its response
    static task automatic load_driver();
      int w;
      int waited;
      while (load_watch) begin
        @(negedge clk);
        for (int p = 0; p < PORTS; p++) begin
          if (rsp_valid[p] === 1'b1) begin
            w      = int'(rsp_warp[p]);
            waited = cycle + 1 - fl_t[p][w];
            if (waited > worst_wait) begin
              worst_wait = waited;
              worst_port = p;
              worst_warp = w;
            end
            if (load_on)
              idle_warps[p].push_back(w);
          end
          if (load_on && !dv_valid[p] && idle_warps[p].size() != 0) begin
            dv_valid[p]    = 1'b1;
            dv_warp[p]     = 5'(idle_warps[p].pop_front());
            dv_ctx[p]      = LOAD_CTX;
            dv_va[p]       = fresh_va();
            dv_directed[p] = 1'b0;
            dv_latency[p]  = 0;
            req_valid[p]   = 1'b1;
            req_warp[p]    = dv_warp[p];
            req_ctx[p]     = dv_ctx[p];
            req_va[p]      = dv_va[p];
          end
        end
      end
    endtask

    // Sent entries not yet filled, and the miss requests of other pages that
    // the MMU takes between the transfer of each request and the miss
    // request of its own page, or its response
    static task automatic watch_misses();
      logic        presented;
      logic [3:0]  ctx;
      logic [35:0] vpn;
      int          ahead;
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < WARPS; w++)
          ahead_open[p][w] = 1'b0;
      while (load_watch) begin
        @(negedge clk);
        if (load_on && mmu_q.size() + int'(fl_out_valid) > sent_max)
          sent_max = mmu_q.size() + int'(fl_out_valid);
        presented = 1'b0;
        foreach (mmu_q[i])
          if (mmu_q[i].t_taken == cycle) begin
            presented = 1'b1;
            ctx       = mmu_q[i].ctx;
            vpn       = mmu_q[i].vpn;
          end
        for (int p = 0; p < PORTS; p++)
          for (int w = 0; w < WARPS; w++) begin
            if (ahead_open[p][w]) begin
              ahead = -1;
              if (!fl_busy[p][w] || fl_t[p][w] != ahead_t[p][w])
                ahead = mmu_requests - ahead_from[p][w];
              else if (presented && fl_ctx[p][w] == ctx && fl_va[p][w][47:12] == vpn)
                ahead = mmu_requests - 1 - ahead_from[p][w];
              if (ahead >= 0) begin
                ahead_open[p][w] = 1'b0;
                if (ahead > worst_ahead) begin
                  worst_ahead = ahead;
                  ahead_port  = p;
                  ahead_warp  = w;
                end
              end
            end
            if (!ahead_open[p][w] && fl_busy[p][w] && fl_t[p][w] == cycle) begin
              ahead_open[p][w] = 1'b1;
              ahead_from[p][w] = mmu_requests;
              ahead_t[p][w]    = cycle;
            end
          end
      end
    endtask

    static task automatic count_misses(output int misses, output int merges);
      logic [31:0] value;
      misses = 0;
      merges = 0;
      for (int p = 0; p < PORTS; p++) begin
        Sequencer::counter_read(p, CNT_MISSES, value);
        misses += int'(value);
        Sequencer::counter_read(p, CNT_MERGES, value);
        merges += int'(value);
      end
    endtask

    static task automatic sustained_misses(int latency);
      logic [31:0] status;
      int          occupancy;
      int          served;
      int          requests;
      int          misses_prior;
      int          merges_prior;
      int          misses;
      int          merges;
      int          retried;
      set_mmu_fixed(latency);
      count_misses(misses_prior, merges_prior);
      worst_wait  = 0;
      worst_ahead = 0;
      sent_max    = 0;
      occupancy   = 0;
      served      = rsp_count[0] + rsp_count[1];
      requests    = mmu_requests;
      for (int p = 0; p < PORTS; p++) begin
        idle_warps[p].delete();
        for (int w = 0; w < WARPS; w++)
          idle_warps[p].insert(seq_range(0, w), w);
      end
      load_on    = 1'b1;
      load_watch = 1'b1;
      fork
        load_driver();
        watch_misses();
      join_none
      for (int k = 0; k < 4; k++) begin
        Sequencer::wait_cycles(LOAD_CYCLES / 4);
        Sequencer::reg_read(REG_STATUS, status);
        if (int'(status[12:8]) > occupancy)
          occupancy = int'(status[12:8]);
      end
      load_on = 1'b0;
      Sequencer::drain(20000, 1'b1);
      load_watch = 1'b0;
      Sequencer::wait_cycles(2);

      // A miss that neither merged nor allocated an entry was marked for retry
      count_misses(misses, merges);
      misses  -= misses_prior;
      merges  -= merges_prior;
      retried  = misses - merges - (mmu_requests - requests);
      $display("retry_fairness: MMU latency %0d, %0d responses, %0d misses of which %0d retried, longest wait %0d cycles (%s warp %0d)",
               latency, rsp_count[0] + rsp_count[1] - served, misses, retried, worst_wait,
               port_name(worst_port), worst_warp);
      $display("retry_fairness: MMU latency %0d, at most %0d miss requests outstanding, STATUS occupancy at most %0d",
               latency, sent_max, occupancy);
      $display("retry_fairness: MMU latency %0d, at most %0d miss requests of other pages ahead of a request's own (%s warp %0d), limit %0d",
               latency, worst_ahead, port_name(ahead_port), ahead_warp, MISSES_AHEAD_LIMIT);
      if (sent_max != 16 || 3 * retried < misses)
        fail($sformatf("MMU latency %0d: not a sustained miss load, at most %0d miss requests outstanding, %0d of %0d misses retried",
                       latency, sent_max, retried, misses));
      if (worst_wait > RETRY_WAIT_BOUND)
        fail($sformatf("MMU latency %0d: %s warp %0d waited %0d cycles under sustained misses, bound %0d",
                       latency, port_name(worst_port), worst_warp, worst_wait, RETRY_WAIT_BOUND));
      if (worst_ahead > MISSES_AHEAD_LIMIT)
        fail($sformatf("MMU latency %0d: %0d miss requests of other pages were taken between the transfer of a %s warp %0d request and its own, limit %0d",
                       latency, worst_ahead, port_name(ahead_port), ahead_warp, MISSES_AHEAD_LIMIT));
    endtask

    static task automatic set_mmu_fixed(int latency);
      Sequencer::set_mmu(MMU_AUTO, 100, 100, latency, latency, 1'b1, 1'b0);
      mmu_block = 1'b0;
    endtask

    static task automatic test_retry_fairness();
      int latencies[5] = '{40, 47, 58, 69, 80};
      max_cycles = cycle + 60000;
      Sequencer::stop_traffic();
      Sequencer::drain(20000, 1'b0);
      Sequencer::reg_write(REG_CTRL, CTRL_DEFAULT);
      foreach (latencies[i])
        sustained_misses(latencies[i]);
      Sequencer::expect_idle_status();
    endtask

  endclass

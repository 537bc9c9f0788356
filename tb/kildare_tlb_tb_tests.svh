// ----------------------------------------------------------------------------
// kildare_tlb_tb_tests.svh  Sequencer steps and test sequences of the testbench
// ----------------------------------------------------------------------------
  class Sequencer;

    // ==========================================================================
    // Page table changes
    // ==========================================================================
    // A change made now is seen by the MMU from the next edge on
    static task automatic pt_map(logic [3:0] ctx, logic [35:0] vpn, logic [27:0] ppn, logic [1:0] size,
                                 logic [2:0] perm, logic [1:0] kind = KIND_OK);
      pt_event_t e;
      e.t         = cycle + 1;
      e.unmap     = 1'b0;
      e.ctx       = ctx;
      e.vpn       = vpn;
      e.page      = '0;
      e.page.kind = kind;
      e.page.size = size;
      e.page.base = page_base(vpn, size);
      e.page.ppn  = clear_low_ppn(ppn, size);
      e.page.perm = perm;
      pt_log.push_back(e);
      if (trace)
        $display("trace %0d: map ctx %0d vpn %h ppn %h size %0d perm %0d kind %0d", e.t, ctx, vpn, ppn, size, perm, kind);
    endtask

    static task automatic pt_unmap(logic [3:0] ctx, logic [35:0] vpn);
      pt_event_t e;
      e.t     = cycle + 1;
      e.unmap = 1'b1;
      e.ctx   = ctx;
      e.vpn   = vpn;
      e.page  = '0;
      pt_log.push_back(e);
      if (trace)
        $display("trace %0d: unmap ctx %0d vpn %h", e.t, ctx, vpn);
    endtask

    // ==========================================================================
    // Register accesses
    // ==========================================================================
    // Four-phase access, which returns ok = 0 when a register-port reset abandons it
    static task automatic cfg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata,
                                     output logic [31:0] rdata, output logic ok, input int hold = 0);
      int   waited;
      logic timed;
      ok    = 1'b0;
      rdata = '0;
      @(negedge cfg_clk);
      if (cfg_abort)
        return;
      if (test_mode)
        fail($sformatf("register access to %h while test_mode is high", addr));

      // the 8-cycle bounds hold while the core and the front end are out of reset
      timed = rst_n && $realtime - core_release_time > 20.0 && $realtime - cfg_release_time > 20.0;
      cfg_addr  = addr;
      cfg_write = write;
      cfg_wdata = wdata;
      cfg_req   = 1'b1;
      cfg_acked = 1'b0;
      waited    = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_abort)
          return;
        if (!rst_n)
          timed = 1'b0;
        if (cfg_ack === 1'b1) begin
          rdata = cfg_rdata;
          if (!write && $isunknown(cfg_rdata))
            fail($sformatf("register %h read data unknown", addr));
          if (timed && waited > 9)
            fail($sformatf("register %h: cfg_ack rose %0d cycles after cfg_req, bound 8", addr, waited - 1));
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("register %s %h: no cfg_ack after 300 cycles", write ? "write" : "read", addr));
          cfg_req = 1'b0;
          return;
        end
      end
      cfg_acked = 1'b1;
      if (write && addr == REG_L1_SELECT)
        t_disturb = cycle + 12;
      repeat (hold) begin
        @(posedge cfg_clk);
        if (cfg_abort)
          return;
      end
      @(negedge cfg_clk);
      if (cfg_abort)
        return;
      cfg_req = 1'b0;
      waited  = 0;
      forever begin
        @(posedge cfg_clk);
        if (cfg_abort)
          return;
        if (!rst_n)
          timed = 1'b0;
        if (cfg_ack === 1'b0) begin
          if (timed && waited > 9)
            fail($sformatf("register %h: cfg_ack fell %0d cycles after cfg_req, bound 8", addr, waited - 1));
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("register %h: cfg_ack still high 300 cycles after cfg_req fell", addr));
          return;
        end
      end
      cfg_accesses++;
      ok = 1'b1;
    endtask

    static task automatic reg_write(logic [7:0] addr, logic [31:0] data);
      logic [31:0] unused;
      logic        ok;
      cfg_access(1'b1, addr, data, unused, ok);
      if (!ok && !cfg_abort)
        fail($sformatf("register write %h not completed", addr));
    endtask

    static task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
      logic ok;
      cfg_access(1'b0, addr, 32'd0, data, ok);
      if (!ok && !cfg_abort)
        fail($sformatf("register read %h not completed", addr));
    endtask

    static task automatic reg_expect(logic [7:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
      logic [31:0] data;
      reg_read(addr, data);
      if ((data & mask) !== (want & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, want, mask));
    endtask

    static task automatic counter_read(int p, int index, output logic [31:0] value);
      reg_read(((p == 0) ? REG_LSU_BASE : REG_TEX_BASE) + 8'(index), value);
    endtask

    // ==========================================================================
    // Sequencer primitives (run at the falling edge of clk)
    // ==========================================================================
    static task automatic wait_cycles(int n);
      repeat (n) @(negedge clk);
    endtask

    static task automatic post_request(int p, int warp, logic [3:0] ctx, logic [47:0] va,
                                       int latency = 0, logic parity = 1'b0);
      directed_t item;
      item.warp    = 5'(warp);
      item.ctx     = ctx;
      item.va      = va;
      item.latency = latency;
      item.parity  = parity;
      dir_q[p].push_back(item);
      dir_posted[p]++;
    endtask

    static task automatic request(int p, int warp, logic [3:0] ctx, logic [47:0] va,
                                  int latency = 0, logic parity = 1'b0);
      int target;
      int waited;
      post_request(p, warp, ctx, va, latency, parity);
      target = dir_posted[p];
      waited = 0;
      while (dir_taken[p] < target) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s warp %0d request va %h not accepted in 5000 cycles", port_name(p), warp, va));
          return;
        end
      end
    endtask

    static task automatic next_response(int p, int warp, output response_t record, output logic ok);
      int waited;
      int slot;
      slot   = p * WARPS + warp;
      waited = 0;
      ok     = 1'b0;
      while (rsp_buf[slot].size() == 0) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("%s warp %0d: no response in 5000 cycles", port_name(p), warp));
          return;
        end
      end
      record = rsp_buf[slot].pop_front();
      ok     = 1'b1;
    endtask

    static task automatic expect_response(int p, int warp, logic [2:0] fault, logic [39:0] pa);
      response_t record;
      logic      ok;
      next_response(p, warp, record, ok);
      if (ok && (record.fault != fault || record.pa != pa))
        fail($sformatf("%s warp %0d answered fault %0d pa %h, expected fault %0d pa %h",
                       port_name(p), warp, record.fault, record.pa, fault, pa));
    endtask

    static task automatic expect_translation(int p, int warp, logic [3:0] ctx, logic [47:0] va);
      logic [2:0]  fault;
      logic [39:0] pa;
      page_answer(pt_now(ctx, va[47:12]), va, fault, pa);
      expect_response(p, warp, fault, pa);
    endtask

    static task automatic expect_any(int p, int warp);
      response_t record;
      logic      ok;
      next_response(p, warp, record, ok);
    endtask

    static task automatic clear_responses();
      for (int i = 0; i < PORTS * WARPS; i++)
        rsp_buf[i].delete();
    endtask

    static task automatic invalidate(logic [1:0] scope, logic [3:0] ctx, logic [35:0] vpn, logic wait_done = 1'b1);
      inv_t item;
      int   target;
      int   waited;
      item.scope   = scope;
      item.ctx     = ctx;
      item.vpn     = vpn;
      item.t_start = 0;
      item.t_done  = 0;
      inv_q.push_back(item);
      inv_posted++;
      if (!wait_done)
        return;
      target = inv_posted;
      waited = 0;
      while (inv_done < target) begin
        @(negedge clk);
        waited++;
        if (waited > 30000) begin
          fail("invalidation not complete in 30000 cycles");
          return;
        end
      end
    endtask

    static task automatic wait_invalidations();
      int waited;
      waited = 0;
      while (inv_done < inv_posted) begin
        @(negedge clk);
        waited++;
        if (waited > 30000) begin
          fail("invalidations not complete in 30000 cycles");
          return;
        end
      end
    endtask

    static task automatic wait_mmu_request(logic [3:0] ctx, logic [35:0] vpn, int limit = 5000);
      int waited;
      waited = 0;
      while (mmu_find(ctx, vpn) < 0) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("no miss request for ctx %0d vpn %h in %0d cycles", ctx, vpn, limit));
          return;
        end
      end
    endtask

    // Both miss requests taken and still unanswered, the first one earlier
    static task automatic expect_mmu_order(string where, logic [3:0] ctx, logic [35:0] first, logic [35:0] second);
      int early;
      int late;
      wait_mmu_request(ctx, first);
      wait_mmu_request(ctx, second);
      early = mmu_find(ctx, first);
      late  = mmu_find(ctx, second);
      if (early < 0 || late < 0)
        return;
      if (mmu_q[late].t_taken < mmu_q[early].t_taken)
        fail($sformatf("%s: miss request for vpn %h taken in cycle %0d, before vpn %h in cycle %0d", where,
                       second, mmu_q[late].t_taken, first, mmu_q[early].t_taken));
    endtask

    static task automatic mmu_walk_now(logic [3:0] ctx, logic [35:0] vpn);
      int index;
      index = mmu_find(ctx, vpn);
      if (index < 0) begin
        fail($sformatf("mmu_walk: no outstanding request for ctx %0d vpn %h", ctx, vpn));
        return;
      end
      mmu_q[index].fill   = mmu_walk(ctx, vpn, cycle + 1);
      mmu_q[index].walked = 1'b1;
    endtask

    // Sends the fill of an outstanding request and waits until the block takes it
    static task automatic mmu_send_fill(logic [3:0] ctx, logic [35:0] vpn);
      int    index;
      int    target;
      int    waited;
      fill_t fill;
      index = mmu_find(ctx, vpn);
      if (index < 0) begin
        fail($sformatf("mmu_fill: no outstanding request for ctx %0d vpn %h", ctx, vpn));
        return;
      end
      fill = mmu_q[index].walked ? mmu_q[index].fill : mmu_walk(ctx, vpn, cycle + 1);
      mmu_q.delete(index);
      dir_fill_q.push_back(fill);
      dir_fill_posted++;
      target = dir_fill_posted;
      waited = 0;
      while (dir_fill_done < target) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail($sformatf("fill ctx %0d vpn %h not taken in 5000 cycles", ctx, vpn));
          return;
        end
      end
    endtask

    // Stops the request sources after the requests already generated
    static task automatic stop_traffic();
      for (int p = 0; p < PORTS; p++)
        if (rq_mode[p] == RQ_RANDOM)
          rq_limit[p] = rq_accepted[p];
        else if (rq_mode[p] == RQ_STREAM)
          rq_limit[p] = st_index[p];
    endtask

    static function automatic logic sources_done();
      for (int p = 0; p < PORTS; p++)
        if ((rq_mode[p] == RQ_RANDOM && rq_accepted[p] < rq_limit[p])
            || (rq_mode[p] == RQ_STREAM && (st_pending[p] || st_index[p] < rq_limit[p])))
          return 1'b0;
      return 1'b1;
    endfunction

    // Waits until every request is answered and, with mmu_idle, every miss request filled
    static task automatic drain(int limit = 30000, logic mmu_idle = 1'b1);
      int waited;
      waited = 0;
      forever begin
        if (sources_done() && in_flight() == 0 && !dv_valid[0] && !dv_valid[1] && dir_q[0].size() == 0
            && dir_q[1].size() == 0 && inv_done == inv_posted
            && (!mmu_idle || (mmu_q.size() == 0 && !fl_out_valid && stray_q.size() == 0
                              && dir_fill_q.size() == 0)))
          break;
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("drain: %0d requests, %0d miss requests and %0d invalidations still open after %0d cycles",
                         in_flight(), mmu_q.size(), inv_posted - inv_done, limit));
          for (int p = 0; p < PORTS; p++)
            for (int w = 0; w < WARPS; w++)
              if (fl_busy[p][w])
                $display("  open: %s warp %0d ctx %0d va %h since %0d", port_name(p), w,
                         fl_ctx[p][w], fl_va[p][w], fl_t[p][w]);
          return;
        end
      end
      for (int p = 0; p < PORTS; p++)
        rq_mode[p] = RQ_OFF;
    endtask

    static task automatic wait_core_ready();
      int waited;
      waited = 0;
      while (wait_ready || !rst_n) begin
        @(negedge clk);
        waited++;
        if (waited > 3000) begin
          fail("core not ready 3000 cycles after reset");
          return;
        end
      end
    endtask

    // Pulse the core reset at an arbitrary point of a cycle
    static task automatic core_reset_pulse(int cycles = 8);
      @(negedge clk);
      #(period_ns * real'(seq_range(5, 45)) / 100.0);
      core_reset_time = $realtime;
      rst_n           = 1'b0;
      repeat (cycles) @(posedge clk);
      #(period_ns * real'(seq_range(10, 90)) / 100.0);
      rst_n             = 1'b1;
      core_release_time = $realtime;
    endtask

    static task automatic core_reset(int cycles = 8);
      core_reset_pulse(cycles);
      wait_core_ready();
    endtask

    static task automatic cfg_reset_pulse(int cycles = 8);
      @(negedge cfg_clk);
      #(real'(seq_range(2, 18)) / 10.0);
      cfg_abort = 1'b1;
      cfg_req   = 1'b0;
      cfg_rst_n = 1'b0;
      #0.001;
      if (cfg_ack !== 1'b0 && cfg_checks_on)
        fail("cfg_ack still high right after cfg_rst_n fell");
      repeat (cycles) @(posedge cfg_clk);
      #(real'(seq_range(2, 18)) / 10.0);
      cfg_rst_n        = 1'b1;
      cfg_abort        = 1'b0;
      cfg_release_time = $realtime;
    endtask

    // Reset as a tester gives it: test_mode high, then both resets together
    // for the given clk cycles, every pin changing at a falling edge of clk.
    static task automatic tester_reset_pulse(int cycles = 20);
      @(negedge clk);
      test_mode = 1'b1;
      @(negedge clk);
      cfg_abort       = 1'b1;
      cfg_req         = 1'b0;
      core_reset_time = $realtime;
      rst_n           = 1'b0;
      cfg_rst_n       = 1'b0;
      #0.001;
      if (cfg_ack !== 1'b0)
        fail("cfg_ack still high right after cfg_rst_n fell in test mode");
      repeat (cycles) @(negedge clk);
      rst_n             = 1'b1;
      cfg_rst_n         = 1'b1;
      cfg_abort         = 1'b0;
      core_release_time = $realtime;
      cfg_release_time  = $realtime;
    endtask

    // Clears the page table history, which is sound only right after a core reset
    static task automatic fresh_history(logic hash);
      pt_log.delete();
      inv_log.delete();
      pt_hash = hash;
    endtask

    static task automatic set_mmu(int mode, int ready_pct, int fill_pct, int lat_min, int lat_max,
                                  logic in_order, logic garbage);
      mmu_mode      = mode;
      mmu_ready_pct = ready_pct;
      mmu_fill_pct  = fill_pct;
      mmu_lat_min   = lat_min;
      mmu_lat_max   = lat_max;
      mmu_in_order  = in_order;
      mmu_garbage   = garbage;
    endtask

    static task automatic random_traffic(int lsu_rate, int tex_rate, int limit);
      rq_rate[0] = lsu_rate;
      rq_rate[1] = tex_rate;
      for (int p = 0; p < PORTS; p++) begin
        rq_accepted[p] = 0;
        rq_limit[p]    = limit;
        rq_mode[p]     = RQ_RANDOM;
      end
    endtask

    static function automatic logic traffic_done();
      return rq_accepted[0] >= rq_limit[0] && rq_accepted[1] >= rq_limit[1];
    endfunction

    // Pool entries: a page, or a 4 KB page inside one, of the current table
    static task automatic pool_add(logic [3:0] ctx, logic [47:0] va, logic [1:0] size);
      pool_t item;
      item.ctx  = ctx;
      item.mask = page_bytes_mask(size);
      item.base = va & ~item.mask;
      pool.push_back(item);
    endtask

    static task automatic pool_add_page(logic [3:0] ctx, logic [1:0] size, logic [31:0] number);
      pool_add(ctx, page_va(size, number), size);
    endtask

    // Idle check at the end of a run: walk done, no invalidation, empty queue
    static task automatic expect_idle_status();
      wait_cycles(20);
      reg_expect(REG_STATUS, 32'h0000_0001);
    endtask

    // ==========================================================================
    // Remapping for invalidation races
    // ==========================================================================
    // Changes the page holding va and returns a VPN inside its old page
    static task automatic remap_random(logic [3:0] ctx, logic [47:0] va, output logic [35:0] inv_vpn);
      page_t       old;
      logic [35:0] vpn;
      int          choice;
      vpn    = va[47:12];
      old    = pt_now(ctx, vpn);
      inv_vpn = (old.kind == KIND_OK)
                ? (old.base | (36'(seq_rand()) & ~page_base(36'hF_FFFF_FFFF, old.size)))
                : vpn;
      choice = seq_range(0, 9);
      if (old.kind != KIND_OK || choice < 5)
        pt_map(ctx, vpn, seq_rand()[27:0], (old.kind == KIND_OK) ? old.size : SIZE_4K,
               3'(seq_range(0, 7)));
      else if (choice < 7)
        pt_map(ctx, vpn, seq_rand()[27:0], 2'(seq_range(0, 2)), 3'b011);
      else if (choice < 9)
        pt_unmap(ctx, vpn);
      else
        pt_map(ctx, vpn, seq_rand()[27:0], old.size, 3'b011, KIND_ERROR);
    endtask

    // ==========================================================================
    // Scenario file commands
    // ==========================================================================
    static function automatic logic [63:0] hex_value(string text);
      logic [63:0] value;
      string       body;
      body = text;
      if (body.len() > 2 && body.getc(0) == "0" && (body.getc(1) == "x" || body.getc(1) == "X"))
        body = body.substr(2, body.len() - 1);
      value = '0;
      void'($sscanf(body, "%h", value));
      return value;
    endfunction

    static function automatic int port_number(string text);
      if (text == "lsu")
        return 0;
      if (text == "tex")
        return 1;
      return -1;
    endfunction

    static task automatic split_words(string line, ref string words[$]);
      string word;
      byte   c;
      words.delete();
      word = "";
      for (int i = 0; i < line.len(); i++) begin
        c = line.getc(i);
        if (c == "#")
          break;
        if (c == " " || c == "\t" || c == "\n" || c == "\r") begin
          if (word.len() != 0)
            words.push_back(word);
          word = "";
        end else
          word = {word, string'(c)};
      end
      if (word.len() != 0)
        words.push_back(word);
    endtask

    static task automatic scenario_command(string where, string words[$]);
      string       op;
      int          p;
      int          argc;
      logic [31:0] data;
      op   = words[0];
      argc = words.size() - 1;
      case (op)
        "map": begin
          if (argc != 5) begin fail({where, ": map takes 5 fields"}); return; end
          pt_map(4'(hex_value(words[1])), 36'(hex_value(words[2])), 28'(hex_value(words[3])),
                 2'(hex_value(words[4])), 3'(hex_value(words[5])));
        end
        "unmap": begin
          if (argc != 2) begin fail({where, ": unmap takes 2 fields"}); return; end
          pt_unmap(4'(hex_value(words[1])), 36'(hex_value(words[2])));
        end
        "req": begin
          if (argc != 4) begin fail({where, ": req takes 4 fields"}); return; end
          p = port_number(words[1]);
          if (p < 0) begin fail({where, ": unknown port ", words[1]}); return; end
          if (fl_busy[p][words[2].atoi()])
            fail({where, ": request on a warp that already has one in flight"});
          request(p, words[2].atoi(), 4'(hex_value(words[3])), 48'(hex_value(words[4])));
        end
        "mmu_walk": begin
          if (argc != 2) begin fail({where, ": mmu_walk takes 2 fields"}); return; end
          mmu_walk_now(4'(hex_value(words[1])), 36'(hex_value(words[2])));
        end
        "mmu_fill": begin
          if (argc != 2) begin fail({where, ": mmu_fill takes 2 fields"}); return; end
          mmu_send_fill(4'(hex_value(words[1])), 36'(hex_value(words[2])));
        end
        "inv", "inv_start": begin
          if (argc < 1) begin fail({where, ": inv needs a scope"}); return; end
          case (words[1])
            "page":
              if (argc != 3) fail({where, ": inv page takes CTX VPN"});
              else invalidate(SCOPE_PAGE, 4'(hex_value(words[2])), 36'(hex_value(words[3])), op == "inv");
            "context":
              if (argc != 2) fail({where, ": inv context takes CTX"});
              else invalidate(SCOPE_CONTEXT, 4'(hex_value(words[2])), '0, op == "inv");
            "all":
              invalidate(SCOPE_ALL, '0, '0, op == "inv");
            default:
              fail({where, ": unknown invalidation scope ", words[1]});
          endcase
        end
        "wait": begin
          if (argc != 1) begin fail({where, ": wait takes N"}); return; end
          wait_cycles(words[1].atoi());
        end
        "wait_mmu_req": begin
          if (argc != 2 && argc != 3) begin fail({where, ": wait_mmu_req takes 2 or 3 fields"}); return; end
          wait_mmu_request(4'(hex_value(words[1])), 36'(hex_value(words[2])), (argc == 3) ? words[3].atoi() : 5000);
        end
        "mmu_order": begin
          if (argc != 3) begin fail({where, ": mmu_order takes 3 fields"}); return; end
          expect_mmu_order(where, 4'(hex_value(words[1])), 36'(hex_value(words[2])), 36'(hex_value(words[3])));
        end
        "expect": begin
          if (argc != 4) begin fail({where, ": expect takes 4 fields"}); return; end
          p = port_number(words[1]);
          if (p < 0) begin fail({where, ": unknown port ", words[1]}); return; end
          expect_response(p, words[2].atoi(), 3'(hex_value(words[3])), 40'(hex_value(words[4])));
        end
        "expect_any": begin
          if (argc != 2) begin fail({where, ": expect_any takes 2 fields"}); return; end
          p = port_number(words[1]);
          if (p < 0) begin fail({where, ": unknown port ", words[1]}); return; end
          expect_any(p, words[2].atoi());
        end
        "core_reset": begin
          core_reset_pulse(8);
        end
        "cfg_reset": begin
          cfg_reset_pulse(8);
        end
        "tester_reset": begin
          tester_reset_pulse(20);
        end
        "test_mode": begin
          if (argc != 1 || (words[1] != "0" && words[1] != "1")) begin
            fail({where, ": test_mode takes 0 or 1"});
            return;
          end
          @(negedge clk);
          test_mode = (words[1] == "1");
        end
        "cfg_write": begin
          if (argc != 2) begin fail({where, ": cfg_write takes 2 fields"}); return; end
          reg_write(8'(hex_value(words[1])), 32'(hex_value(words[2])));
        end
        "cfg_read": begin
          if (argc != 2) begin fail({where, ": cfg_read takes 2 fields"}); return; end
          reg_read(8'(hex_value(words[1])), data);
          if (data !== 32'(hex_value(words[2])))
            fail($sformatf("%s: register %s reads %h, expected %s", where, words[1], data, words[2]));
        end
        "drain": begin
          drain(20000, 1'b0);
        end
        default:
          fail({where, ": unknown command ", op});
      endcase
    endtask

    static task automatic run_scenario(string path);
      int    fd;
      int    number;
      string line;
      string words[$];
      fd = $fopen(path, "r");
      if (fd == 0) begin
        fail({"scenario file missing: ", path});
        return;
      end
      $display("scenario %s", path);
      test_mode = 1'b0;
      core_reset();
      fresh_history(1'b0);
      set_mmu(MMU_HOLD, 100, 100, 1, 1, 1'b1, 1'b0);
      clear_responses();
      rsp_keep = 1'b1;
      number   = 0;
      while (!$feof(fd)) begin
        line = "";
        if ($fgets(line, fd) == 0)
          break;
        number++;
        split_words(line, words);
        if (words.size() == 0)
          continue;
        scenario_lines++;
        scenario_command($sformatf("%s:%0d", path, number), words);
      end
      $fclose(fd);

      // left-over requests are answered from the page table
      set_mmu(MMU_AUTO, 100, 100, 5, 20, 1'b0, 1'b0);
      drain(20000, 1'b1);
      rsp_keep = 1'b0;
      clear_responses();
    endtask

    // ==========================================================================
    // Workload: throughput, latency and L0 hit rate
    // ==========================================================================
    static task automatic measure_throughput(int workload, logic lsu_on, logic tex_on, output real rate);
      core_reset_pulse();
      stream_start(workload, lsu_on, tex_on, NEVER);
      wait_core_ready();
      win_count   = 0;
      win_port[0] = 0;
      win_port[1] = 0;
      win_low     = t_ready_first + 1000;
      win_high    = t_ready_first + 2999;
      while (cycle <= win_high)
        wait_cycles(1);
      rate    = real'(win_count) / 2000.0;
      win_low = NEVER;
      stop_traffic();
      drain();
    endtask

    // One request on an idle block, returning the edge of its response
    static task automatic single_request(int p, int warp, logic [37:0] page, int latency,
                                         output int t_answer);
      logic [3:0]  ctx;
      logic [47:0] va;
      wait_cycles(100);
      page_request(page, 32'd0, ctx, va);
      request(p, warp, ctx, va, latency);
      drain();
      t_answer = last_rsp_t[p];
    endtask

    static task automatic test_workload();
      real         hit_rate;
      real         l1_rate;
      real         lsu_rate;
      real         tex_rate;
      real         l0_rate;
      int          l0_latency;
      int          l1_latency;
      int          lookups;
      int          first_misses;
      int          t_answer;
      int          t_taken;
      logic [31:0] value;
      logic [3:0]  ctx;
      logic [47:0] va;
      logic [3:0]  ctx_b;
      logic [47:0] va_b;

      max_cycles = 90000;
      set_mmu(MMU_AUTO, 100, 100, 40, 40, 1'b1, 1'b0);

      // steady-state throughput, both ports and each port alone
      hit_run = 1'b1;
      measure_throughput(WL_HIT, 1'b1, 1'b1, hit_rate);
      hit_run = 1'b0;
      measure_throughput(WL_L1, 1'b1, 1'b1, l1_rate);
      if (win_port[0] - win_port[1] > 2 || win_port[1] - win_port[0] > 2)
        fail($sformatf("L1 probes not shared equally: lsu %0d, tex %0d in 2000 cycles", win_port[0], win_port[1]));
      measure_throughput(WL_L1, 1'b1, 1'b0, lsu_rate);
      measure_throughput(WL_L1, 1'b0, 1'b1, tex_rate);
      $display("l1 probes per cycle, one port alone: lsu %0.3f, tex %0.3f", lsu_rate, tex_rate);
      if (lsu_rate < 1.0 || tex_rate < 1.0)
        fail($sformatf("one port alone reaches %0.3f (lsu) and %0.3f (tex) L1 probes per cycle, not 1",
                       lsu_rate, tex_rate));

      // L0 hit latency after 64 hit requests per port
      core_reset_pulse();
      stream_start(WL_HIT, 1'b1, 1'b1, 64);
      wait_core_ready();
      hit_run = 1'b1;
      drain();
      single_request(0, 0, hot_page(0), 3, t_answer);
      hit_run = 1'b0;
      l0_latency = last_latency[0];

      // L1 hit latency after 192 L1 requests on lsu alone
      core_reset_pulse();
      stream_start(WL_L1, 1'b1, 1'b0, 192);
      wait_core_ready();
      drain();
      single_request(0, 0, l1_page(8), 6, t_answer);
      l1_latency = last_latency[0];
      single_request(0, 1, l1_page(20), 6, t_answer);

      // one lost arbitration costs one cycle
      wait_cycles(100);
      page_request(l1_page(21), 32'd0, ctx, va);
      page_request(l1_page(22), 32'd0, ctx_b, va_b);
      post_request(0, 2, ctx, va);
      post_request(1, 2, ctx_b, va_b);
      drain();
      if (!((last_latency[0] == 6 && last_latency[1] == 7) || (last_latency[0] == 7 && last_latency[1] == 6)))
        fail($sformatf("two L1 hits taken together answered in %0d and %0d cycles, expected 6 and 7",
                       last_latency[0], last_latency[1]));

      // miss request within 9 cycles, woken replay 7 cycles after its fill, 10 with the L0 off
      single_request(0, 3, l1_page(100), 0, t_answer);
      t_taken = t_answer - last_latency[0];
      $display("miss request presented %0d cycles after its transfer, woken request answered %0d cycles after its fill",
               last_mreq_load - t_taken, t_answer - last_fill_t);
      if (last_mreq_load - t_taken > 9)
        fail($sformatf("miss request presented %0d cycles after its transfer, bound 9", last_mreq_load - t_taken));
      if (t_answer - last_fill_t != 7)
        fail($sformatf("woken request answered %0d cycles after its fill, expected 7", t_answer - last_fill_t));
      reg_write(REG_CTRL, 32'hC);
      single_request(0, 4, l1_page(101), 0, t_answer);
      $display("woken request with the L0 off answered %0d cycles after its fill", t_answer - last_fill_t);
      if (t_answer - last_fill_t != 10)
        fail($sformatf("woken request with the L0 off answered %0d cycles after its fill, expected 10",
                       t_answer - last_fill_t));
      reg_write(REG_CTRL, CTRL_DEFAULT);

      // Mixed workload. A first pass that left the L0 is counted by the block as
      // an L1 hit or a miss, so the hit rate is read from the counters.
      core_reset_pulse();
      stream_start(WL_MIXED, 1'b1, 1'b1, 20000);
      wait_core_ready();
      drain(60000);
      lookups      = 0;
      first_misses = 0;
      for (int p = 0; p < PORTS; p++) begin
        counter_read(p, CNT_LOOKUPS, value);
        if (value != 32'd20000)
          fail($sformatf("%s lookup counter reads %0d after 20000 requests", port_name(p), value));
        lookups += int'(value);
        counter_read(p, CNT_L1_HITS, value);
        first_misses += int'(value);
        counter_read(p, CNT_MISSES, value);
        first_misses += int'(value);
      end
      l0_rate = (lookups == 0) ? 0.0 : 1.0 - real'(first_misses) / real'(lookups);
      $display("%0d responses checked against the latency bound under contention", quiet_checked);

      $display("FIGURE hit_translations_per_cycle %0.3f", hit_rate);
      $display("FIGURE l1_probes_per_cycle %0.3f", l1_rate);
      $display("FIGURE l0_hit_latency_cycles %0d", l0_latency);
      $display("FIGURE l1_hit_latency_cycles %0d", l1_latency);
      $display("FIGURE l0_hit_rate %0.3f", l0_rate);
    endtask

    // ==========================================================================
    // Random traffic setup
    // ==========================================================================
    // A mix of pages in every size, some sharing L1 sets, some unmapped
    static task automatic build_pool(int contexts, int pages_4k, int pages_64k, int pages_2m, int unmapped, int errors_per_ctx);
      logic [35:0] vpn;
      pool.delete();
      for (int c = 0; c < contexts; c++) begin
        for (int k = 0; k < pages_4k; k++)
          if (k % 2 == 0)
            pool_add_page(4'(c), SIZE_4K, 32'h1_0010 + 32'(k) * 32'h1000 + 32'(c));
          else
            pool_add_page(4'(c), SIZE_4K, 32'h300 + 32'(k) * 32'h25 + 32'(c) * 32'h7);
        for (int k = 0; k < pages_64k; k++)
          pool_add_page(4'(c), SIZE_64K, (k % 2 == 0) ? 32'h405 + 32'(k) * 32'h80 : 32'h40 + 32'(k));
        for (int k = 0; k < pages_2m; k++)
          pool_add_page(4'(c), SIZE_2M, (k % 2 == 0) ? 32'h13 + 32'(k) * 32'h80 : 32'h20 + 32'(k));
        for (int k = 0; k < unmapped; k++)
          pool_add(4'(c), (48'h3 << 40) | (48'(k + c * 16) << 12), SIZE_4K);
        for (int k = 0; k < errors_per_ctx; k++) begin
          vpn = 36'h0_0000_0E00 + 36'(k) * 36'h11 + 36'(c);
          pt_map(4'(c), vpn, 28'd0, SIZE_4K, 3'b011, KIND_ERROR);
          pool_add(4'(c), {vpn, 12'h000}, SIZE_4K);
        end
      end
    endtask

    static task automatic status_sane();
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      if (!value[0] || value[12:8] > 5'd16 || (value & ~32'h0000_1F03) != 0)
        fail($sformatf("STATUS reads %h", value));
    endtask

    static task automatic l1_readback(logic [3:0] macro, logic [7:0] set, output logic [63:0] word);
      logic [31:0] value;
      int          polls;
      reg_write(REG_L1_SELECT, {20'd0, macro, set});
      polls = 0;
      forever begin
        reg_read(REG_L1_STATUS, value);
        if (value[0])
          break;
        polls++;
        if (polls > 20) begin
          fail($sformatf("L1 readback of macro %0d set %h never done", macro, set));
          break;
        end
      end
      reg_read(REG_L1_DATA0, value);
      word[31:0] = value;
      reg_read(REG_L1_DATA1, value);
      word[63:32] = value;
    endtask

    // One background action of the random runs
    static task automatic random_action(int kind);
      pool_t       item;
      logic [35:0] inv_vpn;
      logic [63:0] word;
      logic [31:0] value;
      case (kind)
        0: reg_write(REG_CTRL, {28'd0, 1'b1, 3'(seq_rand())});
        1: begin
          item = pool_item(seq_rand());
          remap_random(item.ctx, item.base | (48'(seq_rand()) & item.mask), inv_vpn);
          invalidate(SCOPE_PAGE, item.ctx, inv_vpn, seq_range(0, 1) == 1);
        end
        2: status_sane();
        3: l1_readback(4'(seq_range(0, 13)), 8'(seq_rand()), word);
        4: begin
          reg_write(REG_L0_SELECT, 32'(seq_range(0, 15)));
          reg_read(REG_L0_DATA0, value);
          reg_read(REG_L0_DATA2, value);
        end
        5: begin
          item = pool_item(seq_rand());
          remap_random(item.ctx, item.base | (48'(seq_rand()) & item.mask), inv_vpn);
          invalidate(SCOPE_CONTEXT, item.ctx, '0, 1'b0);
        end
        6: begin
          item = pool_item(seq_rand());
          remap_random(item.ctx, item.base | (48'(seq_rand()) & item.mask), inv_vpn);
          invalidate((seq_range(0, 1) == 1) ? SCOPE_ALL : 2'd3, '0, '0, 1'b0);
        end
        default: begin
          item = pool_item(seq_rand());
          invalidate(SCOPE_PAGE, item.ctx, item.base[47:12], 1'b0);
        end
      endcase
    endtask

    static task automatic finish_traffic(int limit = 40000);
      stop_traffic();
      wait_invalidations();
      drain(limit);
      reg_write(REG_CTRL, CTRL_DEFAULT);
      expect_idle_status();
    endtask

    // ==========================================================================
    // Random traffic, enables changed under traffic
    // ==========================================================================
    static task automatic test_random();
      int heavy;
      max_cycles = 60000;
      build_pool(4, 6, 3, 2, 2, 1);
      set_mmu(MMU_AUTO, 75, 80, 2, 60, 1'b0, 1'b1);
      reuse_pct    = 30;
      withdraw_pct = 5;
      random_traffic(70, 70, 2500);
      heavy = 0;
      while (!traffic_done()) begin
        wait_cycles(seq_range(60, 300));
        case (seq_range(0, 9))
          0, 1, 2: random_action(0);
          3, 4:    random_action(1);
          5:       random_action(2);
          6:       random_action(3);
          7:       random_action(4);
          default: if (heavy < 3) begin random_action(seq_range(5, 6)); heavy++; end
                   else random_action(7);
        endcase
      end
      finish_traffic();
      if (fault_seen[FAULT_NOT_MAPPED] == 0 || fault_seen[FAULT_MMU_ERROR] == 0 || fault_seen[FAULT_OK] == 0)
        fail("random traffic did not reach ok, not-mapped and MMU-error answers");
    endtask

    // ==========================================================================
    // MMU back-pressure, long fills, full miss queue
    // ==========================================================================
    static task automatic test_backpressure();
      max_cycles = 60000;
      build_pool(3, 16, 4, 2, 1, 0);
      set_mmu(MMU_AUTO, 15, 25, 1, 250, 1'b0, 1'b1);
      reuse_pct    = 50;
      withdraw_pct = 10;
      random_traffic(100, 100, 900);
      while (!traffic_done()) begin
        wait_cycles(seq_range(200, 600));
        rq_rate[0] = seq_range(20, 100);
        rq_rate[1] = seq_range(20, 100);
        mmu_ready_pct = seq_range(5, 60);
        mmu_fill_pct  = seq_range(5, 60);
        if (seq_range(0, 3) == 0)
          status_sane();
      end
      finish_traffic();
    endtask

    // ==========================================================================
    // Invalidations raced against fills, merges and replays
    // ==========================================================================
    static task automatic test_inval_race();
      int          heavy;
      pool_t       item;
      logic [35:0] inv_vpn;
      max_cycles = 60000;
      pool.delete();
      for (int c = 1; c <= 3; c++) begin
        pool_add_page(4'(c), SIZE_4K, 32'h2_0100 + 32'(c));
        pool_add_page(4'(c), SIZE_4K, 32'h2_1100 + 32'(c));
        pool_add_page(4'(c), SIZE_64K, 32'h655 + 32'(c));
        pool_add_page(4'(c), SIZE_2M, 32'h91 + 32'(c));
        pool_add(4'(c), (48'h3 << 40) | (48'(c) << 12), SIZE_4K);
      end
      set_mmu(MMU_AUTO, 70, 70, 1, 80, 1'b0, 1'b1);
      reuse_pct  = 30;
      iv_gap_max = 2;
      random_traffic(80, 80, 2500);
      heavy = 0;
      while (!traffic_done()) begin
        wait_cycles(seq_range(15, 120));
        case (seq_range(0, 19))
          0, 1, 2, 3, 4, 5, 6, 7, 8: random_action(1);
          9, 10, 11:                 random_action(7);
          12: begin
            // two changes of one context, one context invalidation
            item = pool_item(seq_rand());
            remap_random(item.ctx, item.base, inv_vpn);
            foreach (pool[i])
              if (pool[i].ctx == item.ctx && seq_range(0, 1) == 1) begin
                remap_random(item.ctx, pool[i].base | (48'(seq_rand()) & pool[i].mask), inv_vpn);
                break;
              end
            if (heavy < 4) begin invalidate(SCOPE_CONTEXT, item.ctx, '0, 1'b0); heavy++; end
            else invalidate(SCOPE_PAGE, item.ctx, item.base[47:12], 1'b0);
          end
          13: if (heavy < 4) begin random_action(6); heavy++; end
          14: begin
            // a change made while an invalidation is under way needs one more
            item = pool_item(seq_rand());
            invalidate(SCOPE_PAGE, item.ctx, item.base[47:12], 1'b0);
            wait_cycles(seq_range(0, 6));
            remap_random(item.ctx, item.base, inv_vpn);
            invalidate(SCOPE_PAGE, item.ctx, inv_vpn, 1'b0);
          end
          default: random_action(seq_range(0, 2) == 0 ? 0 : 1);
        endcase
      end
      finish_traffic();
      if (inv_done < 20)
        fail($sformatf("only %0d invalidations completed", inv_done));
    endtask

    // ==========================================================================
    // Oldest-first order between every pair of miss queue entries
    // ==========================================================================
    // Each round queues 16 misses with the MMU held and then lets it take
    // them all. A round frees the entries of the previous one by fills in its
    // own order, and each new miss takes the entry just freed, so the plan
    // below is the age order. The first two misses of a round go straight to
    // the request registers, and only later ones are chosen against others.
    // Over the four planned rounds every entry is third or later and ahead of
    // every other entry once, so each pair is compared in both orders.
    static function automatic int age_plan(int round, int k);
      case (round)
        0:       return k;
        1:       return 15 - k;
        2:       return (k + 4) % 16;
        3:       return 15 - (k + 12) % 16;
        default: return k;
      endcase
    endfunction

    static function automatic logic [35:0] age_fresh_vpn(logic in_2m);
      aq_serial++;
      if (in_2m)
        return (page_va(SIZE_2M, 32'h300 + 32'(aq_serial)) >> 12) | 36'(seq_range(0, 31) * 16);
      return 36'h9_0000 + 36'(aq_serial) * 36'h13;
    endfunction

    // A request on the first idle warp, from port first, then the other port
    static task automatic age_request(int first, logic [35:0] vpn, output int entry);
      int p;
      int w;
      entry = -1;
      for (int k = 0; k < 2 * WARPS; k++) begin
        p = (first + k / WARPS) % PORTS;
        w = k % WARPS;
        if (!fl_busy[p][w])
          break;
      end
      if (fl_busy[p][w]) begin
        fail("order test: no idle warp");
        return;
      end
      request(p, w, 4'd3, {vpn, 12'(seq_rand())});
      entry = aq_miss(p, 4'd3, vpn, cycle + 14);
      wait_cycles(14);
    endtask

    static task automatic age_fill(int entry);
      page_t page;
      page = pt_now(aq_ctx[entry], aq_vpn[entry]);
      mmu_send_fill(aq_ctx[entry], aq_vpn[entry]);
      aq_fill(aq_ctx[entry], aq_vpn[entry], page.kind == KIND_OK, page.size);
      wait_cycles(6);
    endtask

    // Kept out of line: Verilator drops a store that the same task overwrites
    // after a wait, which would leave the MMU held.
    static task automatic mmu_hold(logic hold);
      mmu_block = hold;
      mmu_allow = 0;
    endtask

    // Lets the MMU take every queued miss, then holds it again
    static task automatic age_send_all();
      int   waited;
      logic waiting;
      mmu_hold(1'b0);
      waited = 0;
      forever begin
        waiting = 1'b0;
        for (int e = 0; e < MQ_ENTRIES; e++)
          waiting |= aq_valid[e] && !aq_presented[e];
        if (!waiting && mmu_req_valid !== 1'b1)
          break;
        wait_cycles(1);
        if (++waited > 400) begin
          fail("order test: queued misses not sent");
          break;
        end
      end
      mmu_hold(1'b1);
      wait_cycles(4);
    endtask

    static task automatic age_merges(int count);
      int entry;
      int joined;
      for (int k = 0; k < count; k++) begin
        entry = seq_range(0, MQ_ENTRIES - 1);
        if (!aq_valid[entry] || aq_presented[entry] || aq_ports[entry] == 2'b11)
          continue;
        age_request(aq_ports[entry][0] ? 1 : 0, aq_vpn[entry], joined);
        if (joined != entry)
          fail($sformatf("order test: merge on vpn %h took entry %0d, not %0d", aq_vpn[entry], joined, entry));
      end
    endtask

    // Entry by entry in the round's order: free it, then queue a new miss in it
    static task automatic age_round(int round, logic in_2m);
      int plan[MQ_ENTRIES];
      int x;
      int entry;
      int swap;
      for (int k = 0; k < MQ_ENTRIES; k++)
        plan[k] = age_plan(round, k);
      if (round >= 4)
        for (int k = MQ_ENTRIES - 1; k > 0; k--) begin
          swap       = seq_range(0, k);
          x          = plan[k];
          plan[k]    = plan[swap];
          plan[swap] = x;
        end
      for (int k = 0; k < MQ_ENTRIES; k++) begin
        x = plan[k];
        if (aq_valid[x])
          age_fill(x);
        age_request(k % 2, age_fresh_vpn(in_2m && x % 4 == 1), entry);
        if (entry != x)
          fail($sformatf("order test: round %0d put a new miss in entry %0d, expected entry %0d", round, entry, x));
      end
      age_merges(4);
      age_send_all();
    endtask

    // Fills in random order, with misses inside the 2 MB pages of queued
    // entries, which those pages' fills free unsent (or leave stale once
    // presented)
    static task automatic age_covered_round();
      int          entries_2m[$];
      int          entries_4k[$];
      int          pick;
      int          entry;
      logic [35:0] vpn;
      for (int e = 0; e < MQ_ENTRIES; e++)
        if (pt_now(aq_ctx[e], aq_vpn[e]).size == SIZE_2M)
          entries_2m.push_back(e);
        else
          entries_4k.push_back(e);
      foreach (entries_2m[i]) begin
        pick = pick_index(seq_rand(), entries_4k.size());
        age_fill(entries_4k[pick]);
        entries_4k.delete(pick);
        vpn = aq_vpn[entries_2m[i]] ^ 36'(seq_range(1, 31) * 16 + 1);
        age_request(i % 2, vpn, entry);
      end
      while (entries_2m.size() != 0) begin
        pick = pick_index(seq_rand(), entries_2m.size());
        age_fill(entries_2m[pick]);
        entries_2m.delete(pick);
      end
      while (aq_free_count() != 0)
        age_request(seq_range(0, 1), age_fresh_vpn(1'b0), entry);
      while (entries_4k.size() != 0) begin
        pick = pick_index(seq_rand(), entries_4k.size());
        age_fill(entries_4k[pick]);
        entries_4k.delete(pick);
        age_request(seq_range(0, 1), age_fresh_vpn(1'b0), entry);
      end
      age_merges(4);
      age_send_all();
    endtask

    static task automatic age_pairs();
      int pick;
      int entry;
      aq_clear();
      aq_on = 1'b1;
      mmu_hold(1'b1);
      for (int round = 0; round < 5; round++)
        age_round(round, round == 4);
      age_covered_round();

      // answer the last round in random order
      while (mmu_q.size() != 0) begin
        pick  = pick_index(seq_rand(), mmu_q.size());
        entry = aq_find(mmu_q[pick].ctx, mmu_q[pick].vpn);
        if (entry < 0) begin
          fail($sformatf("order test: outstanding vpn %h not in the model", mmu_q[pick].vpn));
          mmu_send_fill(mmu_q[pick].ctx, mmu_q[pick].vpn);
        end else
          age_fill(entry);
      end
      mmu_hold(1'b0);
      drain(5000, 1'b0);
      aq_on = 1'b0;
      if (aq_free_count() != MQ_ENTRIES)
        fail($sformatf("order test: %0d entries left in the model", MQ_ENTRIES - aq_free_count()));
      $display("order test: %0d of %0d ordered pairs of entries met in the oldest-first choice",
               aq_pairs_met(), MQ_ENTRIES * (MQ_ENTRIES - 1));
      if (aq_pairs_met() != MQ_ENTRIES * (MQ_ENTRIES - 1))
        fail("order test: not every ordered pair of entries met in the oldest-first choice");
    endtask

    // ==========================================================================
    // Replay order of warps woken together
    // ==========================================================================
    static task automatic replay_round(int round);
      int          p;
      int          lead;
      int          group[4];
      int          order[4];
      int          seen[4];
      int          key;
      int          x;
      logic [35:0] vpn;
      string       want_text;
      string       seen_text;
      p     = (round == 4) ? 1 : 0;
      group = (round == 4) ? '{5, 19, 21, 30} : '{9, 0, 7, 14};
      case (round)
        0:       lead = 10;
        1:       lead = 31;
        2:       lead = 3;
        3:       lead = 9;
        default: lead = 20;
      endcase
      vpn = 36'h3777 + 36'(round) * 36'h10;

      // the lead warp replays alone
      request(p, lead, 4'd1, {vpn + 36'h8, 12'h0});
      wait_mmu_request(4'd1, vpn + 36'h8);
      mmu_send_fill(4'd1, vpn + 36'h8);
      expect_any(p, lead);

      // the group merges into one entry and is woken by one fill
      foreach (group[k])
        post_request(p, group[k], 4'd1, {vpn, 12'(k * 16)});
      wait_mmu_request(4'd1, vpn);
      wait_cycles(30);
      mmu_send_fill(4'd1, vpn);
      drain(5000, 1'b0);

      // expected order: by distance above the lead warp, modulo 32
      order = group;
      for (int i = 1; i < 4; i++)
        for (int j = i; j > 0; j--) begin
          key = (order[j] - lead + WARPS - 1) % WARPS;
          if (key < (order[j - 1] - lead + WARPS - 1) % WARPS) begin
            x            = order[j];
            order[j]     = order[j - 1];
            order[j - 1] = x;
          end
        end

      // observed order, by response cycle
      seen = group;
      for (int i = 1; i < 4; i++)
        for (int j = i; j > 0; j--)
          if (rsp_buf[p * WARPS + seen[j]].size() != 0 && rsp_buf[p * WARPS + seen[j - 1]].size() != 0
              && rsp_buf[p * WARPS + seen[j]][0].t < rsp_buf[p * WARPS + seen[j - 1]][0].t) begin
            x           = seen[j];
            seen[j]     = seen[j - 1];
            seen[j - 1] = x;
          end

      want_text = "";
      seen_text = "";
      foreach (order[k]) begin
        want_text = {want_text, $sformatf(" %0d", order[k])};
        seen_text = {seen_text, $sformatf(" %0d", seen[k])};
      end
      for (int k = 0; k < 4; k++) begin
        if (rsp_buf[p * WARPS + order[k]].size() != 1) begin
          fail($sformatf("%s warp %0d of a woken group: %0d responses, expected 1", port_name(p), order[k],
                         rsp_buf[p * WARPS + order[k]].size()));
          return;
        end
        if (k > 0 && rsp_buf[p * WARPS + order[k]][0].t <= rsp_buf[p * WARPS + order[k - 1]][0].t) begin
          fail($sformatf("%s warps woken together after warp %0d replayed answered in order%s, expected%s",
                         port_name(p), lead, seen_text, want_text));
          break;
        end
      end
      clear_responses();
    endtask

    // ==========================================================================
    // Turn order of retried warps
    // ==========================================================================
    // Sixteen sent entries of the other port keep the queue full. A retried
    // request of the lead warp takes the entry that one fill frees, and a plain
    // miss of another warp replays after it, so the replay order and the turn
    // order start from different warps. Four retried warps then take the
    // entries that four fills free one at a time, in rotating order from the
    // lead warp.
    static task automatic retry_turn_round(int round);
      int          p;
      int          q;
      int          lead;
      int          other;
      int          group[4];
      int          order[4];
      int          taken[4];
      int          index;
      int          key;
      int          x;
      logic        in_order;
      logic [35:0] base;
      logic [35:0] filler[$];
      string       want_text;
      string       seen_text;
      case (round)
        0:       begin p = 0; lead = 10; other = 3;  group = '{9, 0, 7, 14};   end
        1:       begin p = 0; lead = 31; other = 8;  group = '{9, 0, 7, 14};   end
        2:       begin p = 0; lead = 9;  other = 2;  group = '{9, 0, 7, 14};   end
        default: begin p = 1; lead = 20; other = 29; group = '{5, 19, 21, 30}; end
      endcase
      q    = 1 - p;
      base = 36'h4_1000 + 36'(round) * 36'h40;

      // queue full of sent entries
      for (int k = 0; k < 16; k++) begin
        post_request(q, k, 4'd1, {base + 36'(k), 12'h0});
        filler.push_back(base + 36'(k));
      end
      foreach (filler[k])
        wait_mmu_request(4'd1, filler[k]);

      // lead warp retried, then given the freed entry
      request(p, lead, 4'd1, {base + 36'h20, 12'h0});
      wait_cycles(20);
      mmu_send_fill(4'd1, filler.pop_front());
      wait_mmu_request(4'd1, base + 36'h20);
      mmu_send_fill(4'd1, base + 36'h20);
      expect_any(p, lead);

      // plain miss and replay of another warp
      request(p, other, 4'd1, {base + 36'h21, 12'h0});
      wait_mmu_request(4'd1, base + 36'h21);
      mmu_send_fill(4'd1, base + 36'h21);
      expect_any(p, other);

      // queue full again, group retried
      request(q, 16, 4'd1, {base + 36'h10, 12'h0});
      filler.push_back(base + 36'h10);
      wait_mmu_request(4'd1, base + 36'h10);
      foreach (group[k])
        post_request(p, group[k], 4'd1, {base + 36'h28 + 36'(k), 12'h0});
      wait_cycles(40);
      for (int k = 0; k < 4; k++) begin
        mmu_send_fill(4'd1, filler.pop_front());
        wait_cycles(30);
      end

      // expected order: by distance above the lead warp, modulo 32
      order = group;
      for (int i = 1; i < 4; i++)
        for (int j = i; j > 0; j--) begin
          key = (order[j] - lead + WARPS - 1) % WARPS;
          if (key < (order[j - 1] - lead + WARPS - 1) % WARPS) begin
            x            = order[j];
            order[j]     = order[j - 1];
            order[j - 1] = x;
          end
        end

      // observed order, by the cycle in which each miss request was taken
      in_order  = 1'b1;
      want_text = "";
      seen_text = "";
      foreach (order[k]) begin
        foreach (group[i])
          if (group[i] == order[k])
            index = mmu_find(4'd1, base + 36'h28 + 36'(i));
        taken[k]  = (index < 0) ? NEVER : mmu_q[index].t_taken;
        in_order &= taken[k] != NEVER && (k == 0 || taken[k] > taken[k - 1]);
        want_text = {want_text, $sformatf(" %0d", order[k])};
        seen_text = {seen_text, (taken[k] == NEVER) ? " -" : $sformatf(" %0d", taken[k])};
      end
      if (!in_order)
        fail($sformatf("%s retried warps expected in order%s after warp %0d took an entry had their miss requests taken in cycles%s",
                       port_name(p), want_text, lead, seen_text));

      // answer everything
      while (mmu_q.size() != 0)
        mmu_send_fill(mmu_q[0].ctx, mmu_q[0].vpn);
      drain(5000, 1'b0);
      clear_responses();
    endtask

    // ==========================================================================
    // Merge storm: a full miss queue, retries, then merges under load
    // ==========================================================================
    static task automatic test_merge_storm();
      logic [31:0] value;
      logic [31:0] merges;
      int          page;
      int          waited;
      int          pick;
      int          first_requests;
      max_cycles = 60000;

      // 64 requests on 24 pages with the MMU holding every request
      set_mmu(MMU_HOLD, 100, 100, 1, 1, 1'b1, 1'b0);
      first_requests = mmu_requests;
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < WARPS; w++) begin
          page = (w * 7 + p * 3) % 24;
          post_request(p, w, 4'd1, page_va(SIZE_4K, 32'h3000 + 32'(page) * 32'h3) | 48'(w * 8));
        end
      wait_cycles(400);
      if (mmu_requests - first_requests != 16)
        fail($sformatf("with 24 pages missing, %0d miss requests were sent, expected 16 (queue full)",
                       mmu_requests - first_requests));
      reg_read(REG_STATUS, value);
      if (value[12:8] != 5'd16)
        fail($sformatf("STATUS occupancy %0d with a full miss queue", value[12:8]));

      // fills in random order free entries, which the retried requests take in turn
      waited = 0;
      while (in_flight() != 0 || dv_valid[0] || dv_valid[1] || dir_q[0].size() != 0 || dir_q[1].size() != 0) begin
        if (mmu_q.size() != 0) begin
          pick = pick_index(seq_rand(), mmu_q.size());
          mmu_send_fill(mmu_q[pick].ctx, mmu_q[pick].vpn);
        end
        wait_cycles(seq_range(0, 12));
        waited++;
        if (waited > 3000) begin
          fail("merge storm: requests still open");
          break;
        end
      end
      if (mmu_requests - first_requests != 24)
        fail($sformatf("24 pages were fetched with %0d miss requests", mmu_requests - first_requests));

      // Misses waiting for the MMU leave oldest first, also after entries were
      // freed out of order and reused. Each round sends some misses, fills a
      // random part of them, adds as many new misses, and then expects the
      // rest in the order in which they missed.
      for (int round = 0; round < 4; round++) begin
        int          sends;
        logic [35:0] order[$];
        logic [35:0] vpn;
        mmu_block = 1'b1;
        mmu_allow = 0;
        order.delete();
        for (int k = 0; k < 16; k++) begin
          vpn = 36'h5500 + 36'(round) * 36'h1000 + 36'(k) * 36'h11;
          post_request(0, k, 4'd2, {vpn, 12'h0});
          order.push_back(vpn);
        end
        wait_cycles(120);
        sent_log.delete();
        sends     = seq_range(3, 10);
        mmu_allow = sends;
        wait_cycles(40);
        for (int k = 0; k < sends; k++)
          if (seq_range(0, 2) != 0) begin
            mmu_send_fill(4'd2, order[k]);
            vpn = 36'h6600 + 36'(round) * 36'h1000 + 36'(k) * 36'h13;
            request(0, 16 + k, 4'd2, {vpn, 12'h0});
            order.push_back(vpn);
            wait_cycles(seq_range(6, 14));
          end
        wait_cycles(40);
        mmu_block = 1'b0;
        wait_mmu_request(4'd2, order[order.size() - 1]);
        wait_cycles(10);
        foreach (order[k])
          if (sent_log.size() <= k || sent_log[k] != order[k]) begin
            fail($sformatf("round %0d: miss request %0d sent for vpn %h, expected the oldest waiting miss %h",
                           round, k, (sent_log.size() > k) ? sent_log[k] : 36'h0, order[k]));
            break;
          end
        while (mmu_q.size() != 0) begin
          pick = pick_index(seq_rand(), mmu_q.size());
          mmu_send_fill(mmu_q[pick].ctx, mmu_q[pick].vpn);
        end
        drain(5000, 1'b0);
      end
      age_pairs();

      // Warps woken together replay one per cycle in rotating order, from the
      // first woken warp above the warp that last replayed on the port. A
      // lone miss of the lead warp sets that warp before each group.
      rsp_keep = 1'b1;
      clear_responses();
      for (int round = 0; round < 5; round++)
        replay_round(round);
      for (int round = 0; round < 4; round++)
        retry_turn_round(round);
      rsp_keep = 1'b0;
      clear_responses();

      // merges under load, with large pages holding several requested VPNs
      pool.delete();
      for (int c = 1; c <= 2; c++) begin
        pool_add_page(4'(c), SIZE_2M, 32'h55 + 32'(c));
        pool_add_page(4'(c), SIZE_64K, 32'h777 + 32'(c));
        pool_add_page(4'(c), SIZE_4K, 32'h4_4000 + 32'(c));
      end
      set_mmu(MMU_AUTO, 50, 60, 20, 150, 1'b0, 1'b1);
      for (int round = 0; round < 3; round++) begin
        random_traffic(95, 95, 400);
        while (!traffic_done())
          wait_cycles(50);
        drain(40000);
        invalidate(SCOPE_ALL, '0, '0);
      end
      merges = 0;
      for (int p = 0; p < PORTS; p++) begin
        counter_read(p, CNT_MERGES, value);
        merges += value;
      end
      if (merges == 0)
        fail("no merge was counted in the merge storm");
      finish_traffic();
    endtask

    // ==========================================================================
    // Large pages
    // ==========================================================================
    static task automatic test_large_pages();
      logic [35:0] base;
      logic [35:0] inv_vpn;
      logic [47:0] va;
      max_cycles = 60000;

      // a stale 2 MB fill for one VPN after an invalidation at another VPN of the page
      set_mmu(MMU_HOLD, 100, 100, 1, 1, 1'b1, 1'b0);
      rsp_keep = 1'b1;
      clear_responses();
      base = page_va(SIZE_2M, 32'h91) >> 12;
      va   = {base + 36'h5, 12'h345};
      request(0, 3, 4'd5, va);
      wait_mmu_request(4'd5, va[47:12]);
      mmu_walk_now(4'd5, va[47:12]);
      pt_map(4'd5, base, 28'hABC_DE00, SIZE_2M, 3'b111);
      invalidate(SCOPE_PAGE, 4'd5, base);
      mmu_send_fill(4'd5, va[47:12]);
      wait_mmu_request(4'd5, va[47:12]);
      mmu_send_fill(4'd5, va[47:12]);
      expect_translation(0, 3, 4'd5, va);

      // a 2 MB fill answers two outstanding VPNs of its page
      request(0, 4, 4'd6, {base + 36'h10, 12'h010});
      request(1, 4, 4'd6, {base + 36'h1F0, 12'h020});
      wait_mmu_request(4'd6, base + 36'h10);
      wait_mmu_request(4'd6, base + 36'h1F0);
      mmu_send_fill(4'd6, base + 36'h10);
      expect_translation(0, 4, 4'd6, {base + 36'h10, 12'h010});
      expect_translation(1, 4, 4'd6, {base + 36'h1F0, 12'h020});
      mmu_send_fill(4'd6, base + 36'h1F0);
      request(1, 5, 4'd6, {base + 36'h1F0, 12'h030});
      expect_translation(1, 5, 4'd6, {base + 36'h1F0, 12'h030});
      drain(5000, 1'b0);
      rsp_keep = 1'b0;
      clear_responses();

      // every way of every size holds its page: with the L0 off each one
      // answers from the L1 in 6 cycles
      set_mmu(MMU_AUTO, 100, 100, 5, 10, 1'b1, 1'b0);
      invalidate(SCOPE_ALL, '0, '0);
      reg_write(REG_CTRL, 32'hC);
      for (int size = 0; size < 3; size++)
        for (int round = 0; round < 2; round++)
          for (int k = 0; k < ((size == 2) ? 2 : 4); k++) begin
            va = page_va(2'(size), (size == 0) ? 32'h0A5 + 32'(k) * 32'h100
                                 : (size == 1) ? 32'h33 + 32'(k) * 32'h80
                                 :               32'h15 + 32'(k) * 32'h80) | 48'h123;
            request(k % 2, k, 4'(7 + k % 2), va, (round == 1) ? 6 : 0);
            drain(2000, 1'b1);
          end
      reg_write(REG_CTRL, CTRL_DEFAULT);

      // traffic on large pages sharing sets, remapped under traffic
      pool.delete();
      for (int c = 1; c <= 2; c++) begin
        for (int k = 0; k < 6; k++)
          pool_add_page(4'(c), SIZE_64K, 32'h205 + 32'(k) * 32'h80);
        for (int k = 0; k < 4; k++)
          pool_add_page(4'(c), SIZE_2M, 32'h17 + 32'(k) * 32'h80);
        pool_add_page(4'(c), SIZE_4K, 32'h50);
        pool_add_page(4'(c), SIZE_4K, 32'h2050);
      end
      set_mmu(MMU_AUTO, 70, 70, 5, 90, 1'b0, 1'b1);
      random_traffic(80, 80, 2000);
      while (!traffic_done()) begin
        wait_cycles(seq_range(40, 200));
        case (seq_range(0, 5))
          0, 1: random_action(1);
          2:    random_action(7);
          3:    random_action(2);
          default: ;
        endcase
      end
      finish_traffic();
    endtask

    // ==========================================================================
    // Fault fills and permission faults
    // ==========================================================================
    static function automatic logic [31:0] find_perm_page(logic [3:0] ctx, logic [2:0] perm, logic [31:0] from);
      page_t page;
      for (logic [31:0] n = from; n < from + 32'h1000; n++) begin
        page = hash_page(ctx, 36'(n));
        if (page.perm == perm)
          return n;
      end
      return from;
    endfunction

    static task automatic test_fault_fill();
      logic [35:0] vpn_x;
      logic [35:0] vpn_y;
      logic [35:0] vpn_z;
      int          prior;
      max_cycles = 60000;

      // stale beats fault: an unmapped page mapped again while its fill is out
      set_mmu(MMU_HOLD, 100, 100, 1, 1, 1'b1, 1'b0);
      rsp_keep = 1'b1;
      clear_responses();
      vpn_x = 36'h4444;
      pt_unmap(4'd6, vpn_x);
      request(0, 0, 4'd6, {vpn_x, 12'h111});
      wait_mmu_request(4'd6, vpn_x);
      mmu_walk_now(4'd6, vpn_x);
      invalidate(SCOPE_PAGE, 4'd6, vpn_x);
      pt_map(4'd6, vpn_x, 28'h123_4567, SIZE_4K, 3'b011);
      request(0, 1, 4'd6, {vpn_x, 12'h222});
      wait_cycles(30);
      mmu_send_fill(4'd6, vpn_x);
      wait_mmu_request(4'd6, vpn_x);
      mmu_send_fill(4'd6, vpn_x);
      expect_translation(0, 0, 4'd6, {vpn_x, 12'h111});
      expect_translation(0, 1, 4'd6, {vpn_x, 12'h222});

      // faults are not kept: the same unmapped page is fetched again
      vpn_y  = 36'h3_0000_0077;
      prior = mmu_requests;
      for (int k = 0; k < 2; k++) begin
        request(1, 2, 4'd6, {vpn_y, 12'h0});
        wait_mmu_request(4'd6, vpn_y);
        mmu_send_fill(4'd6, vpn_y);
        expect_response(1, 2, FAULT_NOT_MAPPED, 40'd0);
      end
      if (mmu_requests - prior != 2)
        fail($sformatf("two lookups of an unmapped page sent %0d miss requests", mmu_requests - prior));

      // every MMU error encoding, with merged waiters
      vpn_z = 36'h5151;
      pt_map(4'd6, vpn_z, 28'd0, SIZE_4K, 3'b011, KIND_ERROR);
      for (int code = 0; code < 3; code++) begin
        error_code = code;
        request(0, 4, 4'd6, {vpn_z, 12'h0});
        request(1, 4, 4'd6, {vpn_z, 12'h8});
        wait_mmu_request(4'd6, vpn_z);
        wait_cycles(20);
        mmu_send_fill(4'd6, vpn_z);
        expect_response(0, 4, FAULT_MMU_ERROR, 40'd0);
        expect_response(1, 4, FAULT_MMU_ERROR, 40'd0);
      end
      error_code = -1;
      drain(5000, 1'b0);
      rsp_keep = 1'b0;
      clear_responses();

      // random traffic over faulting and read-only pages
      pool.delete();
      for (int c = 2; c <= 4; c++) begin
        pool_add_page(4'(c), SIZE_4K, find_perm_page(4'(c), 3'b001, 32'h600));
        pool_add_page(4'(c), SIZE_4K, find_perm_page(4'(c), 3'b010, 32'h700));
        pool_add_page(4'(c), SIZE_4K, find_perm_page(4'(c), 3'b011, 32'h800));
        pool_add_page(4'(c), SIZE_64K, 32'h91);
        pool_add(4'(c), (48'h3 << 40) | (48'(c) << 12), SIZE_4K);
        pool_add(4'(c), (48'hF0 << 40) | (48'(c) << 20), SIZE_4K);
        pt_map(4'(c), 36'h6161 + 36'(c), 28'd0, SIZE_4K, 3'b011, KIND_ERROR);
        pool_add(4'(c), {36'h6161 + 36'(c), 12'h0}, SIZE_4K);
      end
      set_mmu(MMU_AUTO, 70, 70, 10, 120, 1'b0, 1'b1);
      random_traffic(80, 80, 1500);
      while (!traffic_done()) begin
        wait_cycles(seq_range(50, 250));
        if (seq_range(0, 2) == 0)
          random_action(1);
      end
      finish_traffic();
      for (int f = 0; f <= 5; f++)
        if (f != 4 && fault_seen[f] == 0)
          fail($sformatf("fault code %0d never answered", f));
    endtask

    // ==========================================================================
    // Parity injection
    // ==========================================================================
    // Scans the tag or word macros of a size for the valid way of a page
    static task automatic find_way(logic [1:0] size, logic [35:0] vpn, output int way, output logic [63:0] word);
      logic [7:0]  set;
      logic [63:0] value;
      int          ways;
      int          first;
      way   = -1;
      word  = '0;
      case (size)
        SIZE_4K:  begin set = vpn[7:0];         first = 0;  ways = 4; end
        SIZE_64K: begin set = {1'b0, vpn[10:4]}; first = 8;  ways = 4; end
        default:  begin set = {1'b0, vpn[15:9]}; first = 12; ways = 2; end
      endcase
      for (int w = 0; w < ways; w++) begin
        l1_readback(4'(first + w), set, value);
        if ((size == SIZE_4K && value[32] && value[27:0] == vpn[35:8])
            || (size == SIZE_64K && value[56] && value[51:27] == vpn[35:11])
            || (size == SIZE_2M && value[46] && value[41:22] == vpn[35:16])) begin
          way  = w;
          word = value;
        end
      end
    endtask

    static task automatic test_parity();
      logic [35:0] vpn_p;
      logic [35:0] vpn_q;
      logic [35:0] vpn_r;
      logic [35:0] vpn_s;
      logic [35:0] vpn_t;
      logic [35:0] vpn_u;
      logic [35:0] vpn_v;
      logic [63:0] word;
      logic [63:0] data_word;
      int          way;
      max_cycles = 40000;
      set_mmu(MMU_AUTO, 100, 100, 10, 30, 1'b1, 1'b0);
      rsp_keep = 1'b1;
      clear_responses();

      // 4 KB way, with the L0 off so that every lookup reads the L1
      reg_write(REG_CTRL, 32'hC);
      vpn_p = 36'h777;
      vpn_q = 36'h1777;
      vpn_r = 36'h778;
      reg_write(REG_INJECT, 32'h1);
      reg_expect(REG_INJECT, 32'h1, 32'h1);
      request(0, 0, 4'd1, {vpn_p, 12'h123}, 0, 1'b1);
      expect_response(0, 0, FAULT_PARITY, 40'd0);
      reg_expect(REG_INJECT, 32'h0, 32'h1);
      request(0, 1, 4'd1, {vpn_p, 12'h456}, 0, 1'b1);
      expect_response(0, 1, FAULT_PARITY, 40'd0);
      request(1, 0, 4'd1, {vpn_q, 12'h789}, 0, 1'b1);
      expect_response(1, 0, FAULT_PARITY, 40'd0);
      request(0, 2, 4'd1, {vpn_r, 12'h0AB});
      expect_translation(0, 2, 4'd1, {vpn_r, 12'h0AB});
      reg_expect(REG_LSU_BASE + 8'(CNT_PARITY_ERRORS), 32'd2);
      reg_expect(REG_TEX_BASE + 8'(CNT_PARITY_ERRORS), 32'd1);

      // the tag word carries the inverted parity bit, the data word does not
      find_way(SIZE_4K, vpn_p, way, word);
      if (way < 0)
        fail("poisoned 4 KB way not found by readback");
      else begin
        l1_readback(4'(4 + way), vpn_p[7:0], data_word);
        if (parity_of(word) != 1'b1 || parity_of(data_word) != 1'b0 || word[63:34] != 0 || data_word[63:32] != 0)
          fail($sformatf("injected 4 KB tag and data words read %h and %h", word, data_word));
      end

      // a page invalidation clears the poisoned way
      invalidate(SCOPE_PAGE, 4'd1, vpn_p);
      request(0, 3, 4'd1, {vpn_p, 12'h321});
      expect_translation(0, 3, 4'd1, {vpn_p, 12'h321});
      request(1, 1, 4'd1, {vpn_q, 12'h654});
      expect_translation(1, 1, 4'd1, {vpn_q, 12'h654});

      // 64 KB way, and a 4 KB lookup that reads the same 64 KB set
      vpn_s = page_va(SIZE_64K, 32'h155) >> 12;
      vpn_t = 36'h550;
      reg_write(REG_INJECT, 32'h1);
      request(0, 4, 4'd1, {vpn_s + 36'h3, 12'h004}, 0, 1'b1);
      expect_response(0, 4, FAULT_PARITY, 40'd0);
      request(1, 2, 4'd1, {vpn_t, 12'h0}, 0, 1'b1);
      expect_response(1, 2, FAULT_PARITY, 40'd0);
      invalidate(SCOPE_ALL, '0, '0);
      request(0, 5, 4'd1, {vpn_s + 36'h3, 12'h004});
      expect_translation(0, 5, 4'd1, {vpn_s + 36'h3, 12'h004});

      // 2 MB way
      vpn_u = page_va(SIZE_2M, 32'h33) >> 12;
      reg_write(REG_INJECT, 32'h1);
      request(1, 3, 4'd1, {vpn_u + 36'h1AB, 12'hFFF}, 0, 1'b1);
      expect_response(1, 3, FAULT_PARITY, 40'd0);
      find_way(SIZE_2M, vpn_u, way, word);
      if (way < 0)
        fail("poisoned 2 MB way not found by readback");
      else if (parity_of(word) != 1'b1)
        fail($sformatf("injected 2 MB word reads %h, should fail even parity", word));
      invalidate(SCOPE_ALL, '0, '0);

      // with the L0 on, the L0 copy written by the fill stays good
      reg_write(REG_CTRL, CTRL_DEFAULT);
      vpn_v = 36'h999;
      reg_write(REG_INJECT, 32'h1);
      request(0, 6, 4'd1, {vpn_v, 12'h010}, 0, 1'b1);
      expect_any(0, 6);
      request(0, 7, 4'd1, {vpn_v, 12'h020});
      expect_translation(0, 7, 4'd1, {vpn_v, 12'h020});
      reg_write(REG_CTRL, 32'hC);
      request(0, 8, 4'd1, {vpn_v, 12'h030}, 0, 1'b1);
      expect_response(0, 8, FAULT_PARITY, 40'd0);
      invalidate(SCOPE_ALL, '0, '0);
      reg_write(REG_CTRL, CTRL_DEFAULT);
      drain(5000);
      rsp_keep = 1'b0;
      clear_responses();
      expect_idle_status();
    endtask

    // ==========================================================================
    // Registers
    // ==========================================================================

    static task automatic reg_spec(logic [7:0] addr, logic [31:0] reset_value, logic [31:0] reset_mask,
                                   logic [31:0] write_mask, logic clear_on_write = 1'b0);
      reg_spec_t item;
      item.addr           = addr;
      item.reset_value    = reset_value;
      item.reset_mask     = reset_mask;
      item.write_mask     = write_mask;
      item.clear_on_write = clear_on_write;
      reg_table.push_back(item);
    endtask

    // Built-in map, replaced by tests/cases/registers.txt when present
    static task automatic load_register_table();
      int    fd;
      string line;
      string words[$];
      reg_table.delete();
      fd = $fopen("tests/cases/registers.txt", "r");
      if (fd != 0) begin
        while (!$feof(fd)) begin
          line = "";
          if ($fgets(line, fd) == 0)
            break;
          split_words(line, words);
          if (words.size() < 4)
            continue;
          reg_spec(8'(hex_value(words[0])), 32'(hex_value(words[1])), 32'(hex_value(words[2])),
                   32'(hex_value(words[3])), words.size() > 4 && words[4] == "clear");
        end
        $fclose(fd);
        $display("register table: %0d rows from tests/cases/registers.txt", reg_table.size());
        if (reg_table.size() == 0)
          fail("tests/cases/registers.txt holds no rows");
        return;
      end
      reg_spec(REG_ID,        ID_VALUE,      32'hFFFF_FFFF, 32'h0);
      reg_spec(REG_CTRL,      CTRL_DEFAULT,  32'hFFFF_FFFF, 32'hF);
      reg_spec(REG_STATUS,    32'h1,         32'hFFFF_FFFF, 32'h0);
      reg_spec(REG_INJECT,    32'h0,         32'hFFFF_FFFF, 32'h1);
      reg_spec(REG_L0_SELECT, 32'h0,         32'hFFFF_FFE0, 32'h1F);
      reg_spec(REG_L0_DATA0,  32'h0,         32'h8000_0000, 32'h0);
      reg_spec(REG_L0_DATA1,  32'h0,         32'h0,         32'h0);
      reg_spec(REG_L0_DATA2,  32'h0,         32'hFFFF_F800, 32'h0);
      reg_spec(REG_L1_SELECT, 32'h0,         32'hFFFF_F000, 32'hFFF);
      reg_spec(REG_L1_STATUS, 32'h0,         32'hFFFF_FFFE, 32'h0);
      reg_spec(REG_L1_DATA0,  32'h0,         32'h0,         32'h0);
      reg_spec(REG_L1_DATA1,  32'h0,         32'h0,         32'h0);
      for (int i = 0; i < 9; i++) begin
        reg_spec(REG_LSU_BASE + 8'(i), 32'h0, 32'hFFFF_FFFF, 32'h0, 1'b1);
        reg_spec(REG_TEX_BASE + 8'(i), 32'h0, 32'hFFFF_FFFF, 32'h0, 1'b1);
      end
    endtask

    static function automatic logic near_register(logic [7:0] addr);
      foreach (reg_table[i])
        if ($countones(addr ^ reg_table[i].addr) == 1)
          return 1'b1;
      return 1'b0;
    endfunction

    static function automatic int reg_row(logic [7:0] addr);
      foreach (reg_table[i])
        if (reg_table[i].addr == addr)
          return i;
      return -1;
    endfunction

    static task automatic counter_expect(int p, int index, int want);
      logic [31:0] value;
      counter_read(p, index, value);
      if (value != 32'(want))
        fail($sformatf("%s counter %0d reads %0d, expected %0d", port_name(p), index, value, want));
    endtask

    static task automatic clear_counters();
      for (int i = 0; i < 9; i++) begin
        reg_write(REG_LSU_BASE + 8'(i), 32'hFFFF_FFFF);
        reg_write(REG_TEX_BASE + 8'(i), 32'h0);
      end
    endtask

    // Stored word with its even-parity bit set at position bit
    static function automatic logic [63:0] with_parity(logic [63:0] word, int bit_index);
      return word | (64'(parity_of(word)) << bit_index);
    endfunction

    static task automatic test_registers();
      logic [31:0] value;
      logic [31:0] prior;
      logic [31:0] pattern;
      logic [35:0] vpn_a;
      logic [35:0] vpn_b;
      logic [35:0] vpn_c;
      page_t       page;
      logic [63:0] word;
      logic [63:0] data_word;
      int          way;
      int          row;
      max_cycles = 80000;
      load_register_table();

      // reset values of every register and of a spread of unused addresses
      for (int a = 0; a < 256; a++) begin
        row = reg_row(8'(a));
        if (row < 0 && a % 5 != 0 && a < 8'hF0)
          continue;
        reg_read(8'(a), value);
        if (row < 0) begin
          if (value != 32'd0)
            fail($sformatf("unused register %h reads %h after reset", a, value));
        end else if ((value & reg_table[row].reset_mask) != (reg_table[row].reset_value & reg_table[row].reset_mask))
          fail($sformatf("register %h reads %h after reset, expected %h (mask %h)", a, value,
                         reg_table[row].reset_value, reg_table[row].reset_mask));
      end

      // writable bits and read-only bits
      foreach (reg_table[i]) begin
        if (reg_table[i].clear_on_write || reg_table[i].addr == REG_INJECT || reg_table[i].addr == REG_L1_SELECT)
          continue;
        reg_read(reg_table[i].addr, prior);
        for (int k = 0; k < 3; k++) begin
          pattern = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'h0 : 32'hA5A5_5A5A;
          reg_write(reg_table[i].addr, pattern);
          if (reg_table[i].write_mask != 0)
            reg_expect(reg_table[i].addr, pattern & reg_table[i].write_mask);
          else
            reg_expect(reg_table[i].addr, prior, reg_table[i].reset_mask);
        end
        if (reg_table[i].write_mask != 0)
          reg_write(reg_table[i].addr, reg_table[i].reset_value);
      end

      // unused addresses one bit away from a register ignore writes and alias none
      for (int a = 0; a < 256; a++)
        if (reg_row(8'(a)) < 0 && (near_register(8'(a)) || a % 9 == 0))
          reg_write(8'(a), 32'hFFFF_FFFF);
      for (int a = 0; a < 256; a++)
        if (reg_row(8'(a)) >= 0)
          reg_expect(8'(a), reg_table[reg_row(8'(a))].reset_value, reg_table[reg_row(8'(a))].reset_mask);
        else if (a % 9 == 0 || a % 16 == 12)
          reg_expect(8'(a), 32'h0);
      reg_expect(REG_CTRL, CTRL_DEFAULT);
      reg_expect(REG_INJECT, 32'h0);
      reg_expect(REG_L0_SELECT, 32'h0);
      reg_write(REG_INJECT, 32'h1);
      reg_expect(REG_INJECT, 32'h1);
      reg_write(REG_INJECT, 32'h0);
      reg_expect(REG_INJECT, 32'h0);
      reg_write(REG_L1_SELECT, 32'hFFFF_FFFF);
      reg_expect(REG_L1_SELECT, 32'hFFF);
      reg_write(REG_L1_SELECT, 32'h0);
      reg_expect(REG_L1_SELECT, 32'h0);

      // counters under directed traffic
      set_mmu(MMU_HOLD, 100, 100, 1, 1, 1'b1, 1'b0);
      rsp_keep = 1'b1;
      clear_responses();
      clear_counters();
      vpn_a = 36'h2222;
      request(0, 0, 4'd1, {vpn_a, 12'h100});
      wait_mmu_request(4'd1, vpn_a);
      mmu_send_fill(4'd1, vpn_a);
      expect_translation(0, 0, 4'd1, {vpn_a, 12'h100});
      counter_expect(0, CNT_LOOKUPS, 1);
      counter_expect(0, CNT_MISSES, 1);
      counter_expect(0, CNT_MERGES, 0);
      counter_expect(0, CNT_FILLS, 1);
      counter_expect(1, CNT_LOOKUPS, 0);
      counter_expect(1, CNT_FILLS, 0);

      // L0 entry 0 holds the first fill after reset, the others read 0
      page = pt_now(4'd1, vpn_a);
      reg_write(REG_L0_SELECT, 32'd0);
      reg_expect(REG_L0_DATA0, {1'b1, page.perm, page.ppn});
      reg_expect(REG_L0_DATA1, vpn_a[31:0]);
      reg_expect(REG_L0_DATA2, {22'd0, 2'(SIZE_4K), 4'd1, vpn_a[35:32]}, 32'hFFFF_FBFF);
      for (int e = 1; e < 32; e += (e < 20) ? 7 : 1) begin
        reg_write(REG_L0_SELECT, 32'(e));
        for (int a = 0; a < 3; a++)
          reg_expect(REG_L0_DATA0 + 8'(a), 32'h0);
      end

      // the L1 words of the fill, with even parity
      find_way(SIZE_4K, vpn_a, way, word);
      if (way < 0)
        fail("4 KB fill not found by L1 readback");
      else begin
        l1_readback(4'(4 + way), vpn_a[7:0], data_word);
        if (word != with_parity({31'd0, 1'b1, 4'd1, vpn_a[35:8]}, 33))
          fail($sformatf("4 KB tag word reads %h", word));
        if (data_word != with_parity({33'd0, page.perm, page.ppn}, 31))
          fail($sformatf("4 KB data word reads %h", data_word));
      end

      // a search hit, then a filter hit
      request(0, 1, 4'd1, {vpn_a, 12'h200});
      expect_translation(0, 1, 4'd1, {vpn_a, 12'h200});
      counter_read(0, CNT_L0_HITS, prior);
      counter_expect(0, CNT_FILTER_HITS, 0);
      request(0, 1, 4'd1, {vpn_a, 12'h300});
      expect_translation(0, 1, 4'd1, {vpn_a, 12'h300});
      counter_expect(0, CNT_FILTER_HITS, 1);
      counter_expect(0, CNT_LOOKUPS, 3);

      // one miss merged into another
      vpn_b = 36'h2323;
      request(0, 2, 4'd1, {vpn_b, 12'h0});
      wait_mmu_request(4'd1, vpn_b);
      request(0, 3, 4'd1, {vpn_b, 12'h8});
      wait_cycles(20);
      reg_read(REG_STATUS, value);
      if (value[12:8] != 5'd1)
        fail($sformatf("STATUS occupancy %0d with one miss outstanding", value[12:8]));
      mmu_send_fill(4'd1, vpn_b);
      expect_translation(0, 2, 4'd1, {vpn_b, 12'h0});
      expect_translation(0, 3, 4'd1, {vpn_b, 12'h8});
      counter_expect(0, CNT_MISSES, 3);
      counter_expect(0, CNT_MERGES, 1);
      counter_expect(0, CNT_FILLS, 2);

      // an L1 hit with the L0 off, which applies to every request taken after the write
      reg_write(REG_CTRL, 32'hC);
      counter_read(0, CNT_L1_HITS, prior);
      request(0, 4, 4'd1, {vpn_a, 12'h400}, 6);
      expect_translation(0, 4, 4'd1, {vpn_a, 12'h400});
      counter_expect(0, CNT_L1_HITS, int'(prior) + 1);

      // counting stops with the counter enable clear
      reg_write(REG_CTRL, 32'h7);
      request(0, 5, 4'd1, {vpn_a, 12'h500});
      expect_translation(0, 5, 4'd1, {vpn_a, 12'h500});
      counter_expect(0, CNT_LOOKUPS, 6);
      reg_write(REG_CTRL, CTRL_DEFAULT);

      // invalidations count in both ports
      invalidate(SCOPE_PAGE, 4'd1, vpn_b);
      counter_expect(0, CNT_INVALIDATIONS, 1);
      counter_expect(1, CNT_INVALIDATIONS, 1);

      // a context invalidation shows busy in STATUS
      invalidate(SCOPE_CONTEXT, 4'd1, '0, 1'b0);
      reg_read(REG_STATUS, value);
      if (!value[1])
        fail($sformatf("STATUS reads %h during a context invalidation, busy bit clear", value));
      wait_invalidations();
      reg_expect(REG_STATUS, 32'h1);

      // a 2 MB page in the L0 and the L1
      vpn_c = (page_va(SIZE_2M, 32'h66) >> 12) + 36'h42;
      request(1, 0, 4'd3, {vpn_c, 12'h0});
      wait_mmu_request(4'd3, vpn_c);
      mmu_send_fill(4'd3, vpn_c);
      expect_translation(1, 0, 4'd3, {vpn_c, 12'h0});
      page = pt_now(4'd3, vpn_c);
      find_way(SIZE_2M, vpn_c, way, word);
      if (way < 0)
        fail("2 MB fill not found by L1 readback");
      else if (word != with_parity({17'd0, 1'b1, 4'd3, vpn_c[35:16], page.perm, page.ppn[27:9]}, 47))
        fail($sformatf("2 MB word reads %h", word));
      for (int e = 0; e < 12; e++) begin
        reg_write(REG_L0_SELECT, 32'(e));
        reg_read(REG_L0_DATA2, value);
        if (value[7:4] == 4'd3 && value[9:8] == SIZE_2M) begin
          reg_expect(REG_L0_DATA0, {1'b1, page.perm, page.ppn});
          reg_expect(REG_L0_DATA1, page_base(vpn_c, SIZE_2M) & 32'hFFFF_FFFF);
          reg_expect(REG_L0_DATA2, {22'd0, 2'(SIZE_2M), 4'd3, vpn_c[35:32]}, 32'hFFFF_FBFF);
          break;
        end
        if (e == 11)
          fail("2 MB page not found in the L0 readback");
      end

      // macros 14 and 15 read 0
      l1_readback(4'd14, 8'h22, word);
      if (word != 64'd0)
        fail($sformatf("L1 readback of macro 14 reads %h", word));

      // counters clear on write
      for (int i = 0; i < 9; i++) begin
        reg_write(REG_LSU_BASE + 8'(i), 32'h1234);
        reg_expect(REG_LSU_BASE + 8'(i), 32'h0);
      end
      rsp_keep = 1'b0;
      clear_responses();
      set_mmu(MMU_AUTO, 100, 100, 10, 30, 1'b1, 1'b0);
      drain(5000);
      expect_idle_status();
    endtask

    // ==========================================================================
    // Core reset alone in mid-traffic
    // ==========================================================================
    static task automatic stray_fills(int count);
      fill_t fill;
      pool_t item;
      page_t page;
      for (int k = 0; k < count; k++) begin
        item = pool_item(seq_rand());
        page = pt_now(item.ctx, item.base[47:12]);
        fill        = '0;
        fill.vpn    = item.base[47:12];
        fill.ctx    = item.ctx;
        fill.ppn    = page.ppn ^ 28'h5A5_A000;
        fill.size   = page.size;
        fill.perm   = 3'b011;
        fill.status = STATUS_OK;
        stray_q.push_back(fill);
      end
    endtask

    static task automatic wait_side();
      int waited;
      waited = 0;
      while (!side_done) begin
        @(negedge clk);
        waited++;
        if (waited > 5000) begin
          fail("side register access never finished");
          return;
        end
      end
    endtask

    static function automatic pool_t pool_item_of(logic [3:0] ctx);
      pool_t items[$];
      foreach (pool[i])
        if (pool[i].ctx == ctx)
          items.push_back(pool[i]);
      return items[pick_index(seq_rand(), items.size())];
    endfunction

    static task automatic test_core_reset();
      logic [31:0] value;
      logic        held [PORTS];
      pool_t       item;
      logic [35:0] inv_vpn;
      max_cycles = 60000;
      build_pool(3, 6, 2, 2, 1, 0);
      set_mmu(MMU_AUTO, 60, 70, 5, 80, 1'b0, 1'b1);
      random_traffic(70, 70, NEVER);
      for (int round = 0; round < 3; round++) begin
        wait_cycles(seq_range(800, 1500));
        reg_write(REG_CTRL, 32'h7);
        if (round == 1)
          invalidate(SCOPE_CONTEXT, 4'd1, '0, 1'b0);
        rq_rate[0] = 100;
        rq_rate[1] = 100;
        wait_cycles(seq_range(2, 20));

        // reset with requests, misses and fills in flight
        side_done = 1'b0;
        fork
          begin
            wait_cycles(2);
            reg_expect(REG_ID, ID_VALUE);
            side_done = 1'b1;
          end
        join_none
        core_reset_pulse(8);
        for (int p = 0; p < PORTS; p++)
          held[p] = dv_valid[p];
        if (!held[0] || !held[1])
          fail("a port had no request waiting in the first cycle after the core reset");
        stray_fills(3);
        wait_side();
        reg_expect(REG_STATUS, 32'h0, 32'h1);
        reg_expect(REG_CTRL, CTRL_DEFAULT);
        counter_expect(0, CNT_LOOKUPS, 0);
        wait_core_ready();
        reg_expect(REG_STATUS, 32'h1, 32'h1);
        rq_rate[0] = 70;
        rq_rate[1] = 70;
      end

      // A reset in the middle of a context walk. The walk's invalidation is
      // held over the reset and taken after the L1 walk, and new changes and
      // invalidations of every scope follow from the first cycle after it.
      for (int round = 0; round < 2; round++) begin
        wait_cycles(seq_range(300, 600));
        wait_invalidations();
        for (int k = 0; k < 3; k++) begin
          item = pool_item_of(4'd1 + 4'(round));
          remap_random(item.ctx, item.base | (48'(seq_rand()) & item.mask), inv_vpn);
        end
        invalidate(SCOPE_CONTEXT, 4'd1 + 4'(round), '0, 1'b0);
        while (!iv_active)
          wait_cycles(1);
        wait_cycles(seq_range(20, 480));
        core_reset_pulse(8);
        for (int k = 0; k < 3; k++) begin
          item = pool_item(seq_rand());
          remap_random(item.ctx, item.base | (48'(seq_rand()) & item.mask), inv_vpn);
          case ((k + round) % 3)
            0:       invalidate(SCOPE_PAGE, item.ctx, inv_vpn, 1'b0);
            1:       invalidate(SCOPE_CONTEXT, item.ctx, '0, 1'b0);
            default: invalidate(SCOPE_ALL, '0, '0, 1'b0);
          endcase
        end
        wait_core_ready();
        wait_invalidations();
      end

      wait_cycles(1000);
      finish_traffic();
      if (core_resets < 6)
        fail("core resets not seen by the testbench");
    endtask

    // ==========================================================================
    // Register-port reset alone in mid-traffic
    // ==========================================================================

    // Waits for a phase of the access running beside the sequencer
    static task automatic wait_cfg_edge(int phase);
      int waited;
      waited = 0;
      forever begin
        @(posedge cfg_clk);
        if ((phase == WAIT_REQUEST && cfg_req) || (phase == WAIT_ACKED && cfg_acked && cfg_req)
            || (phase == WAIT_RELEASED && cfg_acked && !cfg_req))
          break;
        waited++;
        if (waited > 300) begin
          fail($sformatf("register access never reached phase %0d", phase));
          break;
        end
      end
    endtask

    static task automatic side_access(logic write, logic [7:0] addr, logic [31:0] data, int hold = 0);
      logic [31:0] unused;
      logic        ok;
      side_done = 1'b0;
      fork
        begin
          cfg_access(write, addr, data, unused, ok, hold);
          side_done = 1'b1;
        end
      join_none
    endtask

    static task automatic test_cfg_reset();
      logic [31:0] value;
      logic [31:0] lookups_prior;
      int          responses_prior;
      max_cycles = 60000;
      build_pool(2, 6, 2, 1, 1, 0);
      set_mmu(MMU_AUTO, 70, 80, 5, 60, 1'b0, 1'b1);
      random_traffic(60, 60, NEVER);
      reuse_pct = 20;
      reg_write(REG_CTRL, 32'hD);
      wait_cycles(500);
      counter_read(0, CNT_LOOKUPS, lookups_prior);
      responses_prior = rsp_count[0] + rsp_count[1];

      // a read abandoned before its acknowledge must not answer the next read
      side_access(1'b0, REG_ID, 32'h0);
      wait_cfg_edge(WAIT_REQUEST);
      @(posedge cfg_clk);
      cfg_reset_pulse(8);
      wait_side();
      reg_expect(REG_CTRL, 32'hD);

      // a write acknowledged with the request still high has taken effect
      side_access(1'b1, REG_L0_SELECT, 32'h0000_0007, 6);
      wait_cfg_edge(WAIT_ACKED);
      cfg_reset_pulse(8);
      wait_side();
      reg_expect(REG_L0_SELECT, 32'h7);

      // an abandoned write may or may not take effect
      side_access(1'b1, REG_L0_SELECT, 32'h0000_0015);
      wait_cfg_edge(WAIT_REQUEST);
      @(posedge cfg_clk);
      cfg_reset_pulse(8);
      wait_side();
      reg_read(REG_L0_SELECT, value);
      if (value != 32'h7 && value != 32'h15)
        fail($sformatf("L0_SELECT reads %h after an abandoned write of 15 over 7", value));

      // request dropped, acknowledge still high
      side_access(1'b0, REG_CTRL, 32'h0);
      wait_cfg_edge(WAIT_RELEASED);
      cfg_reset_pulse(8);
      wait_side();
      reg_expect(REG_ID, ID_VALUE);

      // an L1 readback in flight
      side_access(1'b1, REG_L1_SELECT, 32'h0000_0A11);
      wait_cfg_edge(WAIT_REQUEST);
      cfg_reset_pulse(8);
      wait_side();
      reg_expect(REG_CTRL, 32'hD);

      // idle
      cfg_reset_pulse(20);
      reg_expect(REG_CTRL, 32'hD);

      // the core kept its state and its traffic
      if (rsp_count[0] + rsp_count[1] <= responses_prior)
        fail("no responses while the register port was reset");
      counter_read(0, CNT_LOOKUPS, value);
      if (value <= lookups_prior)
        fail($sformatf("lookup counter went from %0d to %0d across register-port resets", lookups_prior, value));
      wait_cycles(500);
      finish_traffic();
    endtask

    // ==========================================================================
    // Scenario files
    // ==========================================================================
    static task automatic test_scenarios();
      max_cycles = 150000;
      foreach (scenario_files[i])
        run_scenario(scenario_files[i]);
      $display("%0d scenario files, %0d commands", scenario_files.size(), scenario_lines);
      set_mmu(MMU_AUTO, 100, 100, 10, 30, 1'b1, 1'b0);
      expect_idle_status();
    endtask

  endclass

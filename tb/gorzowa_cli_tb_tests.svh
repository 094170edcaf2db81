    // TEST HELPERS

    // Reads a register in the middle of a symbol and expects STATUS.BUSY.
    task automatic check_busy_in_symbol();
      reg_result_t result;
      int starts;
      wait_mid_symbol();
      starts = model.start_count;
      reg_access(0, REG_STATUS, 0, result);
      if (model.start_count == starts && model.in_symbol() && !result.err && !result.rdata[8]) begin
        fail($sformatf("STATUS.BUSY is 0 in the middle of a symbol (%h)", result.rdata));
      end
    endtask

    // Random reads of registers that only change by the register port.
    task automatic register_traffic();
      int w;
      int j;
      while (!reg_traffic_stop) begin
        if (reg_traffic_pause) begin
          @(posedge reg_clk);
          continue;
        end
        w = stimulus.below(SYMBOLS);
        j = stimulus.below(N_ACC);
        case (stimulus.below(5))
          0: check(REG_ID);
          1: check(REG_RS_SYMBOLS);
          2: check(REG_SCHED + 12'(16 * w + j));
          3: check(REG_STATUS, 32'h0000_0307);
          default: check(REG_FILTER_K);
        endcase
        wait_reg(stimulus.range(0, 12));
      end
    endtask

    task automatic stop_register_traffic();
      reg_traffic_pause = 1;
      @(posedge reg_clk);
      while (reg_lock) @(posedge reg_clk);
    endtask

    task automatic write_mask_word_in_traffic(input int address, input bit [255:0] value, output reg_result_t result);
      write_mask_word(address, value, 1, result);
    endtask

    function automatic int window_id(int slot, int symbol);
      return slot * SYMBOLS + symbol;
    endfunction

    // WORKLOAD
    // Every set measures in every window, two resources per set over the slot:
    // resources base to base + N_ACC - 1 on masks 0 to N_ACC - 1 in windows 0 to 6,
    // and the next N_ACC resources on the next N_ACC masks in windows 7 to 13.
    function automatic void workload_schedule(output schedule_t entries, input int resource_base);
      int remaining [N_ACC];
      int half;
      bit last;
      foreach (remaining[j]) begin
        remaining[j] = 0;
      end
      for (int w = 0; w < SYMBOLS; w++) begin
        half = w / 7;
        for (int j = 0; j < N_ACC; j++) begin
          if (remaining[j] == 0) begin
            remaining[j] = stimulus.range(1, 3);
          end
          remaining[j]--;
          last = remaining[j] == 0 || w == 6 || w == SYMBOLS - 1;
          if (last) begin
            remaining[j] = 0;
          end
          entries[w][j] = sched_entry(1, last, resource_base + N_ACC * half + j, N_ACC * half + j, random_weight(),
                                    stimulus.below(4));
        end
      end
    endfunction

    task automatic test_workload();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      int symbols;
      symbols = 8;
      void'($value$plusargs("symbols=%d", symbols));
      start_up();
      configure_random();
      random_masks(masks0);
      random_masks(masks1);
      for (int m = 0; m < N_ACC; m++) begin
        masks0[m] = random_mask(stimulus.range(60, 100));
        masks1[m] = random_mask(stimulus.range(60, 100));
      end
      for (int m = N_ACC; m < 2 * N_ACC; m++) begin
        masks0[m] = random_mask(stimulus.range(60, 100));
        masks1[m] = random_mask(stimulus.range(60, 100));
      end
      load_masks(0, masks0, 0, 2);
      load_masks(1, masks1, 0, 2);
      workload_schedule(entries, stimulus.range(0, 64 - 2 * N_ACC));
      write_schedule(entries);
      stream_parked = 1;
      send_random_page(0, 0);
      write(REG_CTRL, 1);
      check(REG_CTRL);
      sequence_plans(plans, 19, 14 - symbols / 2, symbols);
      check_prep_gap = 1;
      est_stop = 0;
      watch_stop = 0;
      stream_parked = 0;
      fork
        begin
          run_stream(plans);
          est_stop = 1;
          watch_stop = 1;
        end
        run_estimates();
        watch_snapshots(12);
        time_snapshots();
        check_busy_in_symbol();
      join
      check_prep_gap = 0;
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();
      $display("longest wait before tone 0: %0d cycles, symbol period %0d cycles, est_ready lag %0d cycles, %0d latencies bounded by an early read",
               prep_wait_max, symbol_period_max, est_ready_lag_max, snapshot_bounds);
      if (legal_symbols != symbols) begin
        fail($sformatf("%0d of %0d symbols ended legally", legal_symbols, symbols));
      end
      if (symbol_period_max == 0 || latency_max < 0) begin
        fail("no back-to-back symbols to measure");
      end
      $display("FIGURE symbol_cycles %0d", symbol_cycles_max);
      $display("FIGURE totals_latency_cycles %0d", latency_max);
    endtask

    // CORE RESET
    task automatic pick_configuration();
      config_n_id = stimulus.range(0, 1023);
      config_k0 = stimulus.range(0, 10);
      config_rs = 14'(stimulus.next()) | 14'h1001;
      config_shift = stimulus.range(0, 4);
      config_filter_k = stimulus.range(0, 5);
      config_recip[0] = 17'd65536;
      for (int i = 1; i < 4; i++) begin
        config_recip[i] = 17'(stimulus.range(1, 65536));
      end
    endtask

    task automatic apply_configuration();
      configure(config_n_id, config_k0, config_rs, config_shift, config_filter_k, config_recip[0], config_recip[1],
                config_recip[2], config_recip[3]);
    endtask

    // Asserts rst_n in traffic with a read in flight, checks the answers during the
    // reset, releases it with an access on every port in the first cycle after, checks
    // the reset values and restores the configuration.
    // With at_symbol_end set, the reset falls in the gap between a legal symbol's last
    // tone and the next tone 0, while the engine prepares the next symbol.
    task automatic reset_in_traffic(input schedule_t entries, input real hold_ns, input bit at_symbol_end = 0);
      reg_result_t in_flight;
      reg_result_t result;
      bit [31:0] value;
      int starts;
      int tries;
      int legal;
      stop_register_traffic();
      legal = model.legal_count;
      fork
        reg_access(0, REG_ID, 0, in_flight);
        begin
          if (at_symbol_end) begin
            while (model.legal_count == legal) @(monitor_done);
            wait_clk(stimulus.range(0, 5));
            #(clk_period * 0.05 * stimulus.range(2, 17));
            $display("core reset %0d cycles after the last tone of a symbol", cycle - last_legal_end_cycle);
          end else begin
            wait_reg(stimulus.range(1, 3));
            #(reg_period * 0.1 * stimulus.range(1, 8));
          end
          rst_n = 1'b0;
        end
      join
      if (!in_flight.aborted && in_flight.err && in_flight.rdata !== 0) begin
        fail("access cut by the core reset answered with data");
      end
      if (!in_flight.aborted && !in_flight.err && in_flight.rdata !== ID_VALUE) begin
        fail($sformatf("access cut by the core reset read ID as %h", in_flight.rdata));
      end
      $display("core reset at %0t, access in flight answered with reg_err %0d", $realtime, in_flight.err);

      // requests while the core is in reset
      reg_access(0, REG_ID, 0, result);
      if (!result.err || result.rdata !== 0) begin
        fail($sformatf("read during core reset: reg_err %0d data %h", result.err, result.rdata));
      end
      reg_access(1, REG_CTRL, 1, result);
      if (!result.err) begin
        fail("write during core reset answered without reg_err");
      end
      reg_access(1, REG_MASK_COMMIT, 32'd0, result);
      if (!result.err) begin
        fail("mask commit during core reset answered without reg_err");
      end
      reg_access(0, REG_SCHED, 0, result);
      if (!result.err || result.rdata !== 0) begin
        fail("schedule read during core reset answered without reg_err");
      end
      if (rst_n !== 1'b0) begin
        fail("bench: core reset too short for its register checks");
      end
      #(hold_ns);

      // release with an access on every port in the first cycle after
      rpt_mode = 0;
      no_tone_start = 1;
      starts = symbol_starts;
      @(posedge clk);
      #(clk_period * 0.05 * stimulus.range(2, 17));
      rst_n = 1'b1;
      reg_access(0, REG_ID, 0, result);
      if (result.err ? result.rdata !== 0 : result.rdata !== ID_VALUE) begin
        fail($sformatf("first read after core reset: reg_err %0d data %h", result.err, result.rdata));
      end
      tries = 0;
      while (result.err && tries < 8) begin
        reg_access(0, REG_ID, 0, result);
        tries++;
      end
      if (result.err) begin
        fail("register port still answers reg_err after the core reset ended");
      end

      // reset values
      check(REG_CTRL);
      check(REG_STATUS);
      check(REG_STREAM_ERRORS);
      check(REG_SCRAMBLING_ID);
      check(REG_RS_K0);
      check(REG_RS_SYMBOLS);
      check(REG_EST_SHIFT);
      check(REG_FILTER_K);
      check(REG_RECIP0);
      check(REG_SNAP_INFO);
      check(REG_SNAP_LATENCY);
      check(REG_BIST_STATUS);
      check(REG_MASK_STAGE0 + 3);
      check(REG_SCHED + 12'(16 * stimulus.below(SYMBOLS) + stimulus.below(N_ACC)));
      check(REG_SNAP + 12'(stimulus.below(16 * N_ACC)));
      if (rpt_valid === 1'b1) begin
        fail("rpt_valid high after a core reset with no occasion closed");
      end

      // configuration again; the mask RAM keeps its words over the reset
      apply_configuration();
      write_schedule(entries);
      if (symbol_starts != starts) begin
        fail("a symbol started while CTRL.ENABLE was 0 after the core reset");
      end
      no_tone_start = 0;
      write(REG_CTRL, 1);
      rpt_mode = 1;
      reg_traffic_pause = 0;
    endtask

    task automatic test_reset_core();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      start_up();
      pick_configuration();
      apply_configuration();
      random_masks(masks0);
      random_masks(masks1);
      load_masks(0, masks0, 0, 1);
      load_masks(1, masks1, 0, 1);
      random_schedule(entries, N_ACC, 2, stimulus.range(0, 56), 0, 80);
      entries[3][0] = sched_entry(1, 1, 63, 0, 256, 0);
      write_schedule(entries);
      send_random_page(0, 0);
      write(REG_CTRL, 1);
      sequence_plans(plans, 4, 5, 4);
      sequence_plans(plans, 11, 2, 3);
      sequence_plans(plans, 2, 12, 4);
      rpt_mode = 1;
      est_stop = 0;
      reg_traffic_stop = 0;
      reg_traffic_pause = 0;
      stream_parked = 0;
      fork
        begin
          run_stream(plans);
          est_stop = 1;
          reg_traffic_stop = 1;
        end
        run_estimates();
        register_traffic();
        begin
          // mid-symbol, register and estimate traffic running
          wait_tone(4, 6, stimulus.range(300, 2500));
          reset_in_traffic(entries, 20.0 + stimulus.range(0, 40));
          // reports held back and lost, a page half written
          // hold only this window's reports, so that the next symbol may still start
          wait_tone(11, 3, 200);
          while (model.reports.size() != 0) begin
            @(posedge clk);
          end
          rpt_mode = 2;
          wait_tone(11, 4, stimulus.range(100, 250));
          if (model.reports.size() == 0) begin
            fail("bench: no reports pending at the second core reset");
          end
          $display("second core reset with %0d report words pending", model.reports.size());
          reset_in_traffic(entries, 30.0);
          // between two symbols
          wait_tone(2, 13, 2800);
          reset_in_traffic(entries, 25.0, 1);
        end
      join
      rpt_mode = 0;
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();

      // a core reset pulse between two clk edges, with est_ready high before it
      core_reset_pulse(20.0);
      wait_clk(12);
      if (est_ready !== 1'b1) begin
        fail("est_ready low after a core reset with both pages free");
      end
      @(posedge clk);
      #(clk_period * 0.05 * stimulus.range(2, 6));
      rst_n = 1'b0;
      #(clk_period * 0.05 * stimulus.range(2, 6));
      rst_n = 1'b1;
      wait_clk(12);
      if (est_ready !== 1'b1) begin
        fail("est_ready low after a short core reset");
      end
      wait_reg(4);
      check(REG_CTRL);
      check(REG_SCRAMBLING_ID);
      check(REG_STATUS);
    endtask

    // REGISTER PORT RESET
    // Drives reg_rst_n low between reg_clk edges for about cycles reg_clk cycles and
    // returns in the first reg_clk cycle after the release.
    task automatic reg_reset_pulse(int cycles);
      @(posedge reg_clk);
      #(reg_period * 0.1 * stimulus.range(1, 8));
      reg_rst_n = 1'b0;
      wait_reg(cycles);
      #(reg_period * 0.1 * stimulus.range(1, 8));
      reg_rst_n = 1'b1;
    endtask

    task automatic test_reset_reg();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      reg_result_t result;
      reg_result_t commit;
      bit [255:0] word;
      bit [31:0] value;
      bit [31:0] expected;
      bit expected_err;
      int address;
      realtime end_time;
      start_up();
      pick_configuration();
      apply_configuration();
      random_masks(masks0);
      random_masks(masks1);
      load_masks(0, masks0, 0, 1);
      load_masks(1, masks1, 0, 1);
      random_schedule(entries, N_ACC, 2, stimulus.range(0, 56), 0, 75);
      // nothing straddles into slot 4, so page 1 is idle there
      for (int j = 0; j < N_ACC; j++) begin
        entries[13][j] = sched_entry(1, 1, 56 + j, j, random_weight(), stimulus.below(4));
      end
      write_schedule(entries);
      send_random_page(1, 0);
      write(REG_CTRL, 1);
      sequence_plans(plans, 3, 9, 8);
      plans.push_back(plan(5, 0));
      plans.push_back(plan(5, 1));
      rpt_mode = 1;
      est_stop = 0;
      stream_parked = 0;
      fork
        begin
          run_stream(plans);
          est_stop = 1;
        end
        run_estimates();
        begin
          // idle port
          wait_tone(3, 9, stimulus.range(300, 2000));
          reg_reset_pulse(stimulus.range(2, 6));
          check(REG_RS_SYMBOLS);
          $display("register port reset with the port idle at %0t", $realtime);

          // read in flight
          wait_tone(3, 11, 300);
          fork
            reg_access(0, REG_SCHED + 12'(16 * 5 + 1), 0, result);
            begin
              wait_reg(stimulus.range(1, 3));
              #(reg_period * 0.1 * stimulus.range(1, 8));
              reg_rst_n = 1'b0;
            end
          join
          wait_reg(4);
          #(reg_period * 0.1 * stimulus.range(1, 8));
          reg_rst_n = 1'b1;
          reg_access(0, REG_RECIP0 + 1, 0, result);
          expected = model.reg_read(REG_RECIP0 + 1, expected_err);
          if (result.err || result.rdata !== expected) begin
            fail($sformatf("first read after a register port reset: reg_err %0d data %h, expected %h", result.err,
                           result.rdata, expected));
          end
          $display("register port reset with a read in flight, first access after it took %0d reg_clk cycles",
                   result.latency);

          // commit waiting for its page; slot 3 reads page 1
          wait_tone(3, 13, 100);
          address = PAGE_WORDS + stimulus.below(GROUP_WORDS);
          word = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
          for (int i = 0; i < 8; i++) begin
            write(REG_MASK_STAGE0 + 12'(i), word[32 * i +: 32]);
          end
          fork
            reg_access(1, REG_MASK_COMMIT, address, commit);
            begin
              wait_tone(3, 13, stimulus.range(800, 2000));
              #(reg_period * 0.1 * stimulus.range(1, 8));
              reg_rst_n = 1'b0;
            end
          join
          if (!commit.aborted) begin
            fail("commit to the page of the symbol in progress was acknowledged before the symbol ended");
          end
          wait_reg(stimulus.range(2, 6));
          #(reg_period * 0.1 * stimulus.range(1, 8));
          reg_rst_n = 1'b1;
          reg_access(0, REG_SCHED + 12'(16 * 2 + 3), 0, result);
          end_time = window_end_time[window_id(3, 13)];
          expected = model.reg_read(REG_SCHED + 12'(16 * 2 + 3), expected_err);
          if (result.err || result.rdata !== expected) begin
            fail($sformatf("first read after a reset during a commit: reg_err %0d data %h, expected %h", result.err,
                           result.rdata, expected));
          end
          if (end_time == 0.0 || result.ack_time <= end_time) begin
            fail($sformatf("first access after a reset during a commit answered at %0t, before the commit's symbol ended at %0t",
                           result.ack_time, end_time));
          end
          void'(model.reg_write(REG_MASK_COMMIT, address));
          $display("register port reset during a commit wait, first access answered %0.1f ns after the symbol ended",
                   result.ack_time - end_time);

          // configuration kept
          check(REG_CTRL);
          check(REG_SCRAMBLING_ID);
          check(REG_RS_K0);
          check(REG_EST_SHIFT);
          check(REG_FILTER_K);
          check(REG_RECIP0 + 3);
          check(REG_MASK_STAGE0 + 7);
          check(REG_SCHED + 12'(16 * 13));
        end
      join
      rpt_mode = 0;
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();
    endtask

    // MASKS
    task automatic commit_in_traffic(input int address, input bit expect_wait, input int slot, input int symbol);
      reg_result_t result;
      bit [255:0] word;
      word = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
      write_mask_word_in_traffic(address, word, result);
      if (result.aborted) begin
        return;
      end
      if (expect_wait) begin
        if (window_end_time[window_id(slot, symbol)] == 0.0 || result.ack_time <= window_end_time[window_id(slot, symbol)]) begin
          fail($sformatf("commit to word %0d acknowledged at %0t, before slot %0d symbol %0d ended", address,
                         result.ack_time, slot, symbol));
        end
        $display("commit to the outgoing page waited %0d reg_clk cycles", result.latency);
      end else if (result.latency > 24) begin
        fail($sformatf("commit to idle word %0d took %0d reg_clk cycles", address, result.latency));
      end
    endtask

    task automatic test_masks();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      start_up();
      configure(stimulus.range(0, 1023), stimulus.range(0, 10), 14'(stimulus.next()), stimulus.range(0, 4), 2, 17'd65536,
                17'(stimulus.range(1, 65536)), 17'd32768, 17'(stimulus.range(1, 65536)));
      random_masks(masks0);
      random_masks(masks1);
      masks0[1] = '0;
      masks0[2] = prb_range(0, PRBS - 1);
      masks0[3] = prb_range(0, 0);
      masks1[4] = prb_range(PRBS - 1, PRBS - 1);
      masks1[5] = prb_range(100, 180);
      load_masks(0, masks0, 0, MASKS / N_ACC, 1);
      load_masks(1, masks1, 0, MASKS / N_ACC, 1);

      // every mask of the page in windows 0 to 5, each on its own resource; in even
      // windows the lower half of the sets continues into the odd window
      foreach (entries[w, j]) begin
        entries[w][j] = 0;
      end
      for (int w = 0; w < MASKS / N_ACC; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = sched_entry(1, w % 2 == 1 || j >= N_ACC / 2, N_ACC * w + j, N_ACC * w + j, random_weight(),
                                    stimulus.below(4));
        end
      end
      // masks 24 to 31 select no PRB
      for (int j = 0; j < N_ACC; j++) begin
        entries[6][j] = sched_entry(stimulus.chance(80), 1, 40 + j,
                                  j < N_ACC / 2 ? stimulus.range(MASKS, 31) : stimulus.below(MASKS), random_weight(),
                                  stimulus.below(4));
        entries[12][j] = sched_entry(j < N_ACC - 2, 1, 48 + j, stimulus.below(MASKS), random_weight(), stimulus.below(4));
        entries[13][j] = sched_entry(1, j < N_ACC - 2, 56 + j % 8, stimulus.below(MASKS), random_weight(),
                                   stimulus.below(4));
      end
      write_schedule(entries);
      send_random_page(0, 0);
      write(REG_CTRL, 1);

      // slot 6 on page 0, two sets straddle into slot 7 on page 1
      sequence_plans(plans, 6, 0, 7);
      sequence_plans(plans, 6, 12, 5);
      plans.push_back(plan(8, 0));
      plans.push_back(plan(8, 1));
      rpt_mode = 1;
      est_stop = 0;
      watch_stop = 0;
      stream_parked = 0;
      fork
        begin
          run_stream(plans);
          est_stop = 1;
          watch_stop = 1;
        end
        run_estimates();
        watch_snapshots(6);
        begin
          // the next slot's page, idle during slot 6
          wait_tone(6, 2, 100);
          for (int i = 0; i < 3; i++) begin
            commit_in_traffic(PAGE_WORDS + i * GROUP_WORDS + stimulus.below(GROUP_WORDS), 0, 0, 0);
          end
          // the outgoing page while the straddling sets read it
          wait_tone(7, 0, 200);
          commit_in_traffic(stimulus.below(GROUP_WORDS), 1, 7, 0);
          wait_tone(7, 1, 200);
          commit_in_traffic(GROUP_WORDS + stimulus.below(GROUP_WORDS), 0, 0, 0);
          commit_in_traffic(stimulus.below(GROUP_WORDS), 0, 0, 0);
        end
      join
      rpt_mode = 0;
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();
    endtask

    // MALFORMED STREAMS
    // Snapshot registers of the band-edge sets: residual of sets 0 to 3, totals of sets 0 and 1.
    task automatic check_edge_snapshot();
      bit [31:0] info_first;
      bit [31:0] info_second;
      bit [31:0] values [$];
      bit [11:0] addresses [$];
      bit [31:0] value;
      bit [31:0] expected;
      int j;
      int e;
      cli_window window;
      read(REG_SNAP_INFO, info_first);
      for (int set = 0; set < 4; set++) begin
        for (int kind_antenna = 0; kind_antenna < 8; kind_antenna++) begin
          if (kind_antenna < 4 && set >= 2) begin
            continue;
          end
          for (int h = 0; h < 2; h++) begin
            addresses.push_back(REG_SNAP + 12'(16 * set + 2 * kind_antenna + h));
            read(addresses[$], value);
            values.push_back(value);
          end
        end
      end
      read(REG_SNAP_INFO, info_second);
      if (info_first != info_second) begin
        fail("bench: SNAP_INFO changed while the stream was parked");
        return;
      end
      window = model.find_window(info_first[4:0], info_first[11:8], info_first[16]);
      if (window == null || window.number != model.window_count) begin
        fail($sformatf("SNAP_INFO %h does not name the last window", info_first));
        return;
      end
      foreach (addresses[n]) begin
        j = (addresses[n] - REG_SNAP) / 16;
        e = addresses[n][3:1];
        expected = addresses[n][0] ? {20'd0, window.energy[j][e][43:32]} : window.energy[j][e][31:0];
        snapshot_values++;
        if (values[n] !== expected) begin
          fail($sformatf("band-edge SNAP[%0d][%0d] half %0d of slot %0d symbol %0d (RS_K0 %0d) reads %h, expected %h", j, e,
                         addresses[n][0], window.slot, window.symbol, model.k0, values[n], expected));
        end
      end
      snapshot_checks++;
    endtask

    task automatic test_stream();
      schedule_t entries;
      mask_set_t masks;
      symbol_plan_t plans [$];
      symbol_plan_t group [$];
      int errors_before;
      int windows_before;
      int n;
      start_up();
      configure(stimulus.range(0, 1023), 0, 14'h3FFF, stimulus.range(1, 4), 1, 17'd65536, 17'(stimulus.range(1, 65536)),
                17'd16384, 17'(stimulus.range(1, 65536)));
      random_masks(masks);
      masks[0] = prb_range(0, 0);
      masks[1] = prb_range(PRBS - 1, PRBS - 1);
      masks[2] = prb_range(0, 1);
      masks[3] = prb_range(PRBS - 2, PRBS - 1);
      load_masks(0, masks, 0, 1);
      load_masks(1, masks, 0, 1);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = sched_entry(1, w % 2 == 1, 10 + j, j % 4, random_weight(), stimulus.below(4));
        end
      end
      write_schedule(entries);
      send_random_page(2, 0);
      write(REG_CTRL, 1);

      // Groups of plans go back to back, with a pause and register checks between
      // groups. RS_K0 steps over both band edges.
      // a discarded window before the first legal one leaves SNAP at 0
      plans.push_back(ending(plan(1, 12, FAULT_GAP, stimulus.range(1, 600)), 1));
      plans.push_back(ending(with_k0(plan(1, 13, FAULT_LATE_ENTRY, stimulus.range(1, 3000)), 0), 1));
      plans.push_back(joined(plan(2, 0)));
      plans.push_back(plan(2, 1, FAULT_GAP, stimulus.range(1, 1500)));
      plans.push_back(with_k0(plan(2, 2, FAULT_NONE, 0, 5), 2));
      plans.push_back(plan(2, 3, FAULT_SWAP, stimulus.range(1, 1500)));
      plans.push_back(with_k0(plan(2, 4), 4));
      // the symbol right behind an early tone_tlast loses its tone 0
      plans.push_back(ending(plan(2, 5, FAULT_EARLY_LAST, stimulus.range(1, 1500)), 1));
      plans.push_back(joined(plan(2, 6)));
      plans.push_back(with_k0(plan(2, 7, FAULT_NONE, 0, 5), 6));
      plans.push_back(ending(plan(2, 8, FAULT_MISSING_LAST), 1));
      plans.push_back(joined(plan(2, 9)));
      plans.push_back(with_k0(plan(2, 10), 8));
      plans.push_back(plan(2, 11, FAULT_REPEAT, stimulus.range(3100, 3270)));
      plans.push_back(with_k0(plan(2, 12), 10));
      // a tone 0 in the middle of a symbol is the offending tone
      plans.push_back(ending(plan(2, 13, FAULT_RESTART, stimulus.range(2, 1500)), 1));
      plans.push_back(joined(plan(3, 0)));
      plans.push_back(with_k0(plan(3, 1), 1));
      plans.push_back(plan(3, 2, FAULT_HIGH_INDEX, stimulus.range(1, 1500)));
      plans.push_back(with_k0(plan(3, 3), 9));
      plans.push_back(with_k0(plan(7, 5), 5));
      plans.push_back(ending(plan(7, 6, FAULT_BAD_SYMBOL, 0, 0, 30), 0));
      plans.push_back(with_k0(plan(7, 6), 3));
      plans.push_back(ending(plan(7, 7, FAULT_BAD_SLOT, 0, 0, 30), 0));
      plans.push_back(with_k0(plan(7, 7), 7));
      plans.push_back(plan(7, 8, FAULT_EARLY_LAST, 0));
      plans.push_back(plan(7, 9, FAULT_GAP, stimulus.range(3200, 3270), 0, 3));
      plans.push_back(with_k0(plan(7, 10), 0));
      // tones outside a symbol are dropped uncounted, and the next tone 0 starts
      plans.push_back(ending(with_k0(plan(7, 11, FAULT_LATE_ENTRY, stimulus.range(100, 3000)), 2), 1));
      plans.push_back(joined(plan(7, 12)));
      // one idle cycle after the offending tone keeps the next tone 0
      plans.push_back(ending(plan(7, 13, FAULT_EARLY_LAST, stimulus.range(1, 1500)), 2));
      plans.push_back(joined(plan(8, 0), stimulus.range(1, 3)));
      // a tone 0 with a bad slot right behind the offending tone is dropped with it, uncounted
      plans.push_back(ending(plan(8, 1, FAULT_EARLY_LAST, stimulus.range(1, 1500)), 1));
      plans.push_back(joined(plan(8, 2, FAULT_BAD_SLOT, 0, 0, 30)));
      plans.push_back(plan(8, 2));
      // an early tone_tlast on the tone 0 right behind a legal symbol, whose sums are not final yet
      plans.push_back(polled(ending(with_k0(plan(8, 3), 4), 2)));
      plans.push_back(joined(plan(8, 4, FAULT_EARLY_LAST, 0)));

      rpt_mode = 1;
      n = 0;
      while (n < plans.size()) begin
        group.delete();
        group.push_back(plans[n]);
        n++;
        while (n < plans.size() && plans[n].back_to_back) begin
          group.push_back(plans[n]);
          n++;
        end
        if (group[0].rs_k0 >= 0) begin
          write(REG_RS_K0, group[0].rs_k0);
        end
        errors_before = model.stream_errors;
        windows_before = model.window_count;
        if (group[0].poll_status) begin
          fork
            run_stream(group);
            poll_legal_then_discard(group[0].slot, group[0].symbol);
          join
        end else begin
          run_stream(group);
        end
        wait_clk(40);
        note($sformatf("group from slot %0d symbol %0d: %0d errors, %0d windows, %0d tones dropped", group[0].slot,
                       group[0].symbol, model.stream_errors - errors_before, model.window_count - windows_before,
                       model.dropped_count));
        if (group[0].windows >= 0 && model.window_count - windows_before != group[0].windows) begin
          fail($sformatf("the group from slot %0d symbol %0d ended %0d windows, expected %0d", group[0].slot,
                         group[0].symbol, model.window_count - windows_before, group[0].windows));
        end
        check(REG_STREAM_ERRORS);
        check(REG_STATUS, STATUS_BUSY);
        check(REG_SNAP_INFO);
        if (model.window_count != 0) begin
          check_edge_snapshot();
        end
        if (stimulus.chance(30)) begin
          write(REG_STATUS, 1);
          check(REG_STATUS, STATUS_BUSY);
        end
      end
      rpt_mode = 0;
      wait_quiet();
      check_idle_registers();
      $display("%0d windows discarded, %0d tone 0 with bad fields, %0d tones dropped outside a symbol",
               model.discard_count, model.bad_field_count, model.dropped_count);
      if (model.discard_count < 9 || model.bad_field_count != 2) begin
        fail($sformatf("bench: only %0d symbols were discarded", model.discard_count));
      end
    endtask

    // MEMORY BIST
    // Runs BIST from idle while a tone and an estimate page wait, CTRL.ENABLE is set
    // and a mask commit is issued during the run.
    task automatic bist_with_waiting_ports(input bit [13:0] expected_fail);
      reg_result_t result;
      bit [31:0] value;
      symbol_plan_t plans [$];
      bit aborted;
      page_t words;
      plans.push_back(plan(0, 0));
      plans.push_back(plan(0, 1));
      random_page(words, 0);
      fork
        run_bist(expected_fail);
        begin
          while (!model.bist_busy) @(posedge clk);
          fork
            send_page(words, 1, 1, -1, aborted);
            run_stream(plans);
            begin
              write(REG_CTRL, 1);
              write(REG_MASK_STAGE0 + 2, 32'hA5A5_0F0F);
              reg_access(1, REG_MASK_COMMIT, 32'd5, result);
              if (!result.err) begin
                void'(model.reg_write(REG_MASK_COMMIT, 32'd5));
              end
              reg_access(0, REG_BIST_STATUS, 0, result);
              if (!result.rdata[1]) begin
                fail($sformatf("mask commit during BIST acknowledged before BIST ended (BIST_STATUS %h)", result.rdata));
              end
            end
          join
        end
      join
    endtask

    task automatic test_mbist();
      schedule_t entries;
      mask_set_t masks;
      symbol_plan_t plans [$];
      reg_result_t result;
      start_up();
      bist_with_waiting_ports(0);
      wait_quiet();

      // traffic after BIST, every occasion closes in its window
      pick_configuration();
      apply_configuration();
      random_masks(masks);
      load_masks(0, masks, 0, 1);
      load_masks(1, masks, 0, 1);
      random_schedule(entries, N_ACC, 1, 4, 0, 90);
      entries[5][0] = sched_entry(1, 1, 3, 0, 256, 0);
      write_schedule(entries);
      send_random_page(0, 0);
      sequence_plans(plans, 0, 2, 3);
      rpt_mode = 1;
      fork
        run_stream(plans);
        begin
          // refused during traffic
          wait_tone(0, 3, 500);
          write_in_symbol(REG_BIST_CTRL, 1);
          if (!model.bist_refused_last) begin
            fail("bench: BIST start during traffic not refused by the model");
          end
          check(REG_BIST_STATUS);
          check(REG_STATUS, STATUS_BUSY);
          write(REG_STATUS, 32'h4);
          check(REG_STATUS, STATUS_BUSY);
        end
      join

      // refused with ENABLE at 0 while reports are held
      rpt_mode = 0;
      wait_quiet();
      rpt_mode = 2;
      plans.delete();
      sequence_plans(plans, 0, 5, 1);
      run_stream(plans);
      write(REG_CTRL, 0);
      wait_clk(100);
      if (model.reports.size() == 0) begin
        fail("bench: no reports held before the second BIST start");
      end
      write(REG_BIST_CTRL, 1);
      if (!model.bist_refused_last) begin
        fail("bench: BIST start with reports held not refused by the model");
      end
      check(REG_BIST_STATUS);
      check(REG_STATUS, STATUS_BUSY);
      rpt_mode = 0;
      wait_quiet();
      check(REG_STATUS);

      // second run from idle; pages, filter state and masks start over
      run_bist(0);
      load_masks(0, masks, 0, 1);
      write(REG_CTRL, 1);
      plans.delete();
      sequence_plans(plans, 0, 6, 1);
      run_stream(plans);
      // both pages free: the second page follows the first with no idle cycle
      write(REG_RS_SYMBOLS, 14'h3FFF);
      begin
        page_t first;
        page_t second;
        random_page(first, 0);
        random_page(second, 0);
        send_pages_joined(first, second);
      end
      plans.delete();
      sequence_plans(plans, 0, 7, 2);
      run_stream(plans);
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();
    endtask

    task automatic test_mbist_stuck();
      string stuck_macro;
      bit [13:0] expected_fail;
      expected_fail = 0;
      if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
        case (stuck_macro)
          "fakeram_256x64": expected_fail = 14'h0FFF;
          "fakeram7_64x256": expected_fail = 14'h1000;
          "fakeram_256x128": expected_fail = 14'h2000;
          default: fail({"bench: unknown stuck_macro ", stuck_macro});
        endcase
      end
      start_up();
      run_bist(expected_fail);
      check(REG_STATUS);
      if (model.bist_pass == (expected_fail != 0)) begin
        fail("bench: model BIST result does not follow the planted fault");
      end
      // BIST again gives the same answer, a start while it runs is ignored
      run_bist(expected_fail, 1);
      check_idle_registers();
    endtask

    // BACKPRESSURE
    task automatic test_backpressure();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      page_t words;
      bit aborted;
      int words_before;
      int held_at;
      int guard;
      int starts_target;
      bit unused_error;
      start_up();
      pick_configuration();
      apply_configuration();
      random_masks(masks0);
      random_masks(masks1);
      load_masks(0, masks0, 0, 2);
      load_masks(1, masks1, 0, 2);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = sched_entry(1, 1, 20 + j, j, random_weight(), stimulus.below(4));
        end
      end
      write_schedule(entries);

      // two complete pages with their own shift, a third waits for a free page
      write(REG_EST_SHIFT, 1);
      random_page(words, 0);
      send_page(words, 1, 0, 100, aborted);
      check(REG_STATUS);
      write(REG_EST_SHIFT, 3);
      random_page(words, 1);
      send_page(words, 0, 0, -1, aborted);
      words_before = est_words;
      est_valid_percent = 100;
      sequence_plans(plans, 0, 0, 8);
      rpt_mode = 0;
      est_stop = 0;
      stream_parked = 0;
      status_stop = 0;
      fork
        watch_status(4);
      join_none
      fork
        begin
          wait_clk(300);
          if (est_words != words_before) begin
            fail("estimate word accepted while both pages were complete");
          end
          write(REG_EST_SHIFT, 2);
          write(REG_CTRL, 1);
          run_stream(plans);
        end
        begin
          run_estimates();
        end
        begin
          // reports held until a tone 0 is held back
          wait_tone(0, 1, 1000);
          est_stop = 1;
          wait_tone(0, 2, 100);
          rpt_mode = 2;
          guard = 0;
          while (tone0_wait < 400 && guard < 20000) begin
            @(posedge clk);
            guard++;
          end
          if (tone0_wait < 400) begin
            fail("tone 0 never held back while rpt_ready was low");
          end else begin
            held_at = model.legal_count;
            $display("tone 0 held after %0d legal symbols with %0d report words pending", held_at,
                     model.reports.size());
            begin
              reg_result_t result;
              reg_access(0, REG_STATUS, 0, result);
              if (result.rdata !== (model.reg_read(REG_STATUS, unused_error) | STATUS_BUSY)) begin
                fail($sformatf("STATUS reads %h while reports are held", result.rdata));
              end
            end
            // the held symbol has not started: new entries and a new page apply to it
            while (est_running) @(posedge clk);
            @(monitor_done);
            if (model.est_free()) begin
              random_page(words, 2);
              send_page(words, 1, 0, -1, aborted);
            end
            entries[(model.symbol + 1) % SYMBOLS][0] = sched_entry(1, 1, 33, 7, 256, 0);
            write(REG_SCHED + 12'(16 * ((model.symbol + 1) % SYMBOLS)), {8'd0, entries[(model.symbol + 1) % SYMBOLS][0]});
            if (tone0_wait == 0) begin
              fail("bench: the held tone 0 was taken during the hold");
            end
            // ENABLE cleared while the tone 0 waits keeps it waiting once the reports drain
            write(REG_CTRL, 0);
            no_tone_start = 1;
            rpt_mode = 1;
            wait_clk(400);
            no_tone_start = 0;
            write(REG_CTRL, 1);
          end
        end
      join
      rpt_mode = 0;
      est_valid_percent = 90;
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();

      // a non-successor start closes open occasions while the report queue is
      // full; reports are let through in short bursts whenever a tone 0 waits
      for (int j = 0; j < N_ACC; j++) begin
        entries[9][j] = sched_entry(1, 1, 40 + j, j, random_weight(), stimulus.below(4));
        entries[10][j] = sched_entry(1, 0, 44 + j, N_ACC + j, random_weight(), stimulus.below(4));
        entries[11][j] = sched_entry(1, 0, 48 + j, j, random_weight(), stimulus.below(4));
      end
      write_schedule(entries);
      plans.delete();
      sequence_plans(plans, 0, 9, 3);
      plans.push_back(plan(1, 2));
      starts_target = model.start_count + plans.size();
      rpt_mode = 2;
      fork
        run_stream(plans);
        begin
          while (model.start_count < starts_target) begin
            @(posedge clk);
            if (tone0_wait > 60) begin
              rpt_mode = 1;
              wait_clk(stimulus.range(10, 40));
              rpt_mode = 2;
            end
          end
          rpt_mode = 1;
        end
      join
      rpt_mode = 0;
      wait_quiet();
      if (model.invalid_close_count < N_ACC) begin
        fail("bench: the non-successor start closed no occasion");
      end
      check_snapshot(0, 1);
      check_idle_registers();

      // one set on page 0: two occasions fill the report queue, a non-successor start
      // closes the third while the queue is full, and the set measures on meanwhile
      begin
        int set;
        int closes;
        set = stimulus.below(N_ACC);
        foreach (entries[w, j]) begin
          entries[w][j] = 0;
        end
        entries[0][set] = sched_entry(1, 1, 50, set, stimulus.range(1, 256), 0);
        entries[1][set] = sched_entry(1, 1, 51, set, stimulus.range(1, 256), 0);
        entries[2][set] = sched_entry(1, 0, 52, set, stimulus.range(1, 256), 0);
        entries[5][set] = sched_entry(1, 0, 53, set, stimulus.range(1, 256), 0);
        entries[6][set] = sched_entry(1, 1, 54, set, stimulus.range(1, 256), 0);
        write_schedule(entries);
        plans.delete();
        sequence_plans(plans, 2, 0, 3);
        sequence_plans(plans, 2, 5, 2);
        closes = model.invalid_close_count;
        rpt_mode = 2;
        run_stream(plans);
        wait_clk(100);
        if (model.invalid_close_count != closes + 1 || model.reports.size() < 24) begin
          fail($sformatf("bench: %0d invalid closes and %0d report words pending with the queue held",
                         model.invalid_close_count - closes, model.reports.size()));
        end
        rpt_mode = 1;
        wait_quiet();
        check_snapshot(0, 1);
        check_idle_registers();
      end

      // a page completes 1 to 4 cycles after a tone 0 is offered to the waiting engine
      write(REG_RS_SYMBOLS, 14'h3FFF);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = sched_entry(1, 1, 20 + j, j, 256, 0);
        end
      end
      write_schedule(entries);
      if (!model.est_free()) begin
        send_one(plan(3, 0));
      end
      for (int offset = 1; offset <= 4; offset++) begin
        page_after_tone0(3, offset, offset);
      end
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();

      // reports held from idle across two window ends at full rate
      plans.delete();
      sequence_plans(plans, 3, 5, 3);
      run_held(plans, 400);
      wait_quiet();

      // With reports held, three occasions closed at a window end fill the queue and the filter. The next symbol
      // is no successor, and the close of the last set's open occasion waits for the filter, so the start after
      // it must wait too.
      foreach (entries[w, j]) begin
        entries[w][j] = 0;
      end
      for (int j = 0; j < 3; j++) begin
        entries[4][j] = sched_entry(1, 1, 24 + j, j, stimulus.range(1, 256), 0);
      end
      entries[4][N_ACC - 1] = sched_entry(1, 0, 27, N_ACC - 1, stimulus.range(1, 256), 0);
      write_schedule(entries);
      plans.delete();
      plans.push_back(plan(4, 4));
      plans.push_back(plan(4, 7));
      plans.push_back(plan(4, 8));
      run_held(plans, 400);
      wait_quiet();
      status_stop = 1;
      check_snapshot(0, 1);
      check_idle_registers();
      $display("%0d window status checks, %0d with the combiner holding an earlier window, SNAP_LATENCY at most %0d",
               status_checks, status_held, latency_max);
      if (status_held == 0) begin
        fail("bench: no window status read while the combiner held an earlier window");
      end
    endtask

    // Full-rate symbols with rpt_ready low from before the first one until a tone 0 has waited hold_cycles. With
    // every set closing an occasion in every window, the first window's reports fill the queue and the filter, so
    // the combiner holds that window while the next one ends, and the third tone 0 must wait.
    task automatic run_held(input symbol_plan_t plans [$], input int hold_cycles);
      int guard;
      bit waited;
      rpt_mode = 2;
      waited = 0;
      fork
        run_stream(plans);
        begin
          guard = 0;
          while (tone0_wait < hold_cycles && guard < 40000) begin
            @(posedge clk);
            guard++;
          end
          waited = tone0_wait >= hold_cycles;
          $display("rpt_ready released at cycle %0d after tone 0 waited %0d cycles, %0d report words pending", cycle,
                   tone0_wait, model.reports.size());
          rpt_mode = 0;
        end
      join
      if (!waited) begin
        fail("tone 0 never held back while rpt_ready was low");
      end
    endtask

    // Sends all but the last word of a page, then offers tone 0 of (slot, symbol) and the
    // last word offset cycles later, so that the page completes while the engine prepares.
    task automatic page_after_tone0(input int slot, input int symbol, input int offset);
      page_t words;
      random_page(words, 0);
      est_running = 1;
      @(posedge clk);
      for (int p = 0; p < PRBS; p++) begin
        if (p == PRBS - 1) begin
          est_valid_drive = 1'b0;
          fork
            send_one(plan(slot, symbol));
            begin
              repeat (offset + 1) @(posedge clk);
            end
          join_any
        end
        est_valid_drive = 1'b1;
        est_data_drive = words[p];
        est_prb_drive = 9'(p);
        est_last_drive = p == PRBS - 1;
        do begin
          @(posedge clk);
        end while (!(est_valid === 1'b1 && est_ready === 1'b1));
      end
      est_valid_drive = 1'b0;
      @(monitor_done);
      est_running = 0;
      wait (stream_parked);
      $display("page completed %0d cycles before tone 0 was taken", symbol_start_cycle - est_last_cycle);
    endtask

    // REGISTER MAP
    task automatic test_regs();
      schedule_t entries;
      mask_set_t masks;
      page_t words;
      bit aborted;
      bit [31:0] value;
      bit [11:0] unmapped [$];
      bit [11:0] address;
      reg_result_t result;
      cli_window first;
      cli_window second;
      start_up();

      // reset values
      for (int a = 0; a < 12'h032; a++) begin
        if (model.mapped(a)) begin
          check(a);
        end
      end
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          check(REG_SCHED + 12'(16 * w + j));
        end
      end
      for (int a = 0; a < 16 * N_ACC; a += 3) begin
        check(REG_SNAP + 12'(a));
      end

      // unmapped addresses
      unmapped = '{12'h00E, 12'h00F, 12'h012, 12'h01F, 12'h029, 12'h02F, 12'h032, 12'h0FF, 12'h1E0, 12'h1FF,
                   12'h2FF, 12'h300, 12'h7FF, 12'hFFF};
      if (N_ACC < 16) begin
        unmapped.push_back(REG_SCHED + 12'(N_ACC));
        unmapped.push_back(REG_SCHED + 12'(16 * 13 + 15));
        unmapped.push_back(REG_SNAP + 12'(16 * N_ACC));
      end
      for (int i = 0; i < 6; i++) begin
        address = 12'(stimulus.range(12'h300, 12'hFFF));
        unmapped.push_back(address);
      end
      foreach (unmapped[i]) begin
        if (model.mapped(unmapped[i])) begin
          continue;
        end
        check(unmapped[i]);
        write(unmapped[i], stimulus.next());
      end
      check(REG_SCHED);
      check(REG_SCHED + 12'(N_ACC - 1));
      check(REG_SCHED + 12'(16 * 13 + N_ACC - 1));
      check(REG_CTRL);

      // fields, clamps and unused bits
      write(REG_CTRL, 32'hFFFF_FFFE);
      check(REG_CTRL);
      write(REG_CTRL, 32'h1);
      check(REG_CTRL);
      write(REG_CTRL, 32'h0);
      check(REG_CTRL);
      for (int v = 0; v < 16; v++) begin
        write(REG_RS_K0, (32'(stimulus.next()) & 32'hFFFF_FFF0) | v);
        check(REG_RS_K0);
      end
      for (int v = 0; v < 8; v++) begin
        write(REG_EST_SHIFT, (32'(stimulus.next()) & 32'hFFFF_FFF8) | v);
        check(REG_EST_SHIFT);
      end
      for (int i = 0; i < 3; i++) begin
        write(REG_SCRAMBLING_ID, stimulus.next());
        check(REG_SCRAMBLING_ID);
        write(REG_RS_SYMBOLS, stimulus.next());
        check(REG_RS_SYMBOLS);
        write(REG_FILTER_K, stimulus.next());
        check(REG_FILTER_K);
        for (int r = 0; r < 4; r++) begin
          write(REG_RECIP0 + 12'(r), stimulus.next());
          check(REG_RECIP0 + 12'(r));
        end
      end
      for (int i = 0; i < 8; i++) begin
        write(REG_MASK_STAGE0 + 12'(i), stimulus.next());
        check(REG_MASK_STAGE0 + 12'(i));
      end
      for (int i = 0; i < 40; i++) begin
        address = REG_SCHED + 12'(16 * stimulus.below(SYMBOLS) + stimulus.below(N_ACC));
        value = stimulus.next();
        if (i % 3 == 0) begin
          value[21:13] = 9'(stimulus.range(250, 511));
        end
        write(address, value);
        check(address);
      end
      foreach (entries[w, j]) begin
        entries[w][j] = 0;
      end
      write_schedule(entries);

      // read-only registers ignore writes, write-only ones read as zero
      write(REG_ID, stimulus.next());
      write(REG_BIST_STATUS, 32'hFFFF_FFFF);
      write(REG_SNAP_INFO, 32'hFFFF_FFFF);
      write(REG_SNAP_LATENCY, 32'hFFFF_FFFF);
      write(REG_SNAP + 12'd5, 32'hFFFF_FFFF);
      check(REG_ID);
      check(REG_BIST_STATUS);
      check(REG_SNAP_INFO);
      check(REG_SNAP + 12'd5);
      check(REG_FILTER_CLEAR);
      check(REG_BIST_CTRL);
      check(REG_MASK_COMMIT);

      // sticky status bits
      random_page(words, 0);
      send_page(words, 0, 0, 50, aborted);
      check(REG_STATUS);
      write(REG_CTRL, 1);
      send_one(plan(0, 0, FAULT_EARLY_LAST, 700));
      send_one(plan(0, 1, FAULT_GAP, 20));
      wait_clk(40);
      check(REG_STATUS);
      check(REG_STREAM_ERRORS);
      write(REG_BIST_CTRL, 1);
      check(REG_BIST_STATUS);
      check(REG_STATUS);
      write(REG_STATUS, 32'hFFFF_FCF8);
      check(REG_STATUS);
      write(REG_STATUS, 32'h2);
      check(REG_STATUS);
      write(REG_STATUS, 32'h1);
      check(REG_STATUS);
      write(REG_STATUS, 32'h4);
      check(REG_STATUS);
      write(REG_STREAM_ERRORS, 32'h0000_1234);
      check(REG_STREAM_ERRORS);

      // EST_SHIFT of each page on the residual, FILTER_CLEAR on the state
      write(REG_CTRL, 0);
      write(REG_RS_SYMBOLS, 14'h3FFF);
      write(REG_RS_K0, stimulus.range(0, 10));
      write(REG_SCRAMBLING_ID, stimulus.range(0, 1023));
      write(REG_FILTER_K, 3);
      write(REG_RECIP0, 65536);
      write(REG_RECIP0 + 1, stimulus.range(65537, 131071));
      random_masks(masks);
      load_masks(0, masks, 0, 2);
      load_masks(1, masks, 0, 2);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < 4; j++) begin
          entries[w][j] = sched_entry(1, 1, 1 + j, j, 256, 0);
        end
      end
      write_schedule(entries);
      write(REG_EST_SHIFT, 0);
      random_page(words, 2);
      send_page(words, 0, 0, -1, aborted);
      write(REG_CTRL, 1);
      send_one(plan(0, 2));
      first = model.windows[$];
      write(REG_EST_SHIFT, 4);
      send_page(words, 1, 0, -1, aborted);
      send_one(plan(0, 3));
      second = model.windows[$];
      wait_quiet();
      check_snapshot(0, 1);
      if (first.energy[0][4] == second.energy[0][4] && first.energy[1][5] == second.energy[1][5]) begin
        fail("bench: EST_SHIFT left the residual unchanged");
      end
      // FILTER_CLEAR only once the filter has finished the closed occasions
      write(REG_FILTER_CLEAR, stimulus.next());
      send_one(plan(0, 4));
      wait_quiet();
      write(REG_FILTER_CLEAR, 0);
      send_one(plan(0, 5, FAULT_GAP, 100));
      send_one(plan(0, 6));

      // a schedule write inside a symbol applies from the next start
      fork
        send_one(plan(0, 7));
        begin
          wait_tone(0, 7, 500);
          write_in_symbol(REG_SCHED + 12'(16 * 7), {8'd0, sched_entry(1, 1, 9, 6, 100, 1)});
          write_in_symbol(REG_SCHED + 12'(16 * 7 + N_ACC - 1), {8'd0, sched_entry(1, 1, 10, stimulus.range(MASKS, 31), 256, 0)});
          write_in_symbol(REG_SCHED + 12'(16 * 7 + 1), {8'd0, sched_entry(1, 0, 11, 5, 256, 0)});
          check_busy_in_symbol();
        end
      join
      send_one(plan(0, 7));

      // clearing CTRL.ENABLE lets the symbol in progress finish and holds the next tone 0
      fork
        send_one(plan(0, 8));
        begin
          wait_tone(0, 8, 400);
          write_in_symbol(REG_CTRL, 0);
        end
      join
      no_tone_start = 1;
      fork
        send_one(plan(0, 9));
        begin
          wait_clk(300);
          no_tone_start = 0;
          write(REG_CTRL, 1);
        end
      join

      // cleared while the engine waits, prepared, for a tone 0
      wait_clk(60);
      write(REG_CTRL, 0);
      no_tone_start = 1;
      fork
        send_one(plan(0, 10));
        begin
          wait_clk(200);
          no_tone_start = 0;
          write(REG_CTRL, 1);
        end
      join
      wait_quiet();
      check_snapshot(0, 1);
      check_idle_registers();
      check(REG_STATUS);
    endtask

    // SCAN SHIFT WORKLOAD
    // Both clocks stop low for the mode rule and start again on one edge.
    task automatic stop_clocks();
      clocks_run = 0;
      wait (clk === 1'b0 && reg_clk === 1'b0);
      #(MODE_GAP + 0.3);
    endtask

    task automatic start_clocks();
      #(MODE_GAP + 0.3);
      clocks_run = 1;
      @(posedge clk);
    endtask

    // Random fill through every chain at the shift period, then functional mode and both resets. In a netlist the
    // outputs carry chain contents from the first shift edge until the resets, so nothing judges them there.
    task automatic test_shift_power();
      int cycles;
      int filled;
      cycles = 2000;
      void'($value$plusargs("shift_cycles=%d", cycles));
      filled = 1000;                                // beyond the longest chain of 926 flops
      start_up();
      wait_clk(16);

      // shift
      stop_clocks();
      functional_checks = 0;
      test_mode = 1'b1;
      #(0.5);
      scan_en = 1'b1;
      scan_fill = 1;
      start_clocks();
      wait_clk(filled);
      scan_watch = 1;
      $display("FIGURE shift_filled_ns %0d", longint'($realtime));
      wait_clk(cycles - filled);
      $display("FIGURE shift_end_ns %0d", longint'($realtime));
      stop_clocks();
      scan_watch = 0;
      if ($isunknown(scan_out)) begin
        fail($sformatf("scan_out is %b after the last shift edge", scan_out));
      end
      $display("%0d shift cycles at %0.3f ns, scan_out checked from cycle %0d", cycles, clk_period, filled);

      // The power workload ends here, with the chains full and the clocks stopped.
      if ($test$plusargs("shift_only")) begin
        return;
      end

      // functional mode, then both resets before any clock edge
      scan_fill = 0;
      scan_in = '0;
      scan_en = 1'b0;
      #(0.5);
      test_mode = 1'b0;
      #(1.0);
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      functional_checks = 1;
      start_clocks();
      start_up();

      // reset values
      for (int a = 0; a < 12'h032; a++) begin
        if (model.mapped(a)) begin
          check(a);
        end
      end
      for (int w = 0; w < SYMBOLS; w++) begin
        check(REG_SCHED + 12'(16 * w + stimulus.below(N_ACC)));
      end
      for (int i = 0; i < 4; i++) begin
        check(REG_SNAP + 12'(stimulus.below(16 * N_ACC)));
      end
      check_idle_registers();

      // idle outputs
      repeat (32) begin
        @(posedge clk);
        if (tone_tready !== 1'b0 || est_ready !== 1'b1 || rpt_valid !== 1'b0 || reg_ack !== 1'b0
            || scan_out !== 16'd0) begin
          fail($sformatf("outputs after reset: tone_tready %b est_ready %b rpt_valid %b reg_ack %b scan_out %h",
                         tone_tready, est_ready, rpt_valid, reg_ack, scan_out));
          break;
        end
      end
    endtask

    // WINDOW STATUS UNDER HELD REPORTS
    // Full-rate symbols with every set closing an occasion in every window and rpt_ready held low until tone 0 has
    // waited hold_cycles. Every window's status is read from the cycle its sums are final.
    task automatic test_snap_held();
      schedule_t entries;
      mask_set_t masks0;
      mask_set_t masks1;
      symbol_plan_t plans [$];
      int symbols;
      int hold_cycles;
      symbols = 6;
      hold_cycles = 600;
      void'($value$plusargs("hold_cycles=%d", hold_cycles));
      start_up();
      configure_random();
      random_masks(masks0);
      random_masks(masks1);
      for (int m = 0; m < N_ACC; m++) begin
        masks0[m] = random_mask(stimulus.range(60, 100));
        masks1[m] = random_mask(stimulus.range(60, 100));
      end
      load_masks(0, masks0, 0, 1);
      load_masks(1, masks1, 0, 1);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = sched_entry(1, 1, 10 + j, j, random_weight(), stimulus.below(4));
        end
      end
      write_schedule(entries);
      stream_parked = 1;
      send_random_page(0, 0);
      write(REG_CTRL, 1);
      sequence_plans(plans, 0, 0, symbols);
      status_stop = 0;
      fork
        watch_status(2 * N_ACC);
      join_none
      run_held(plans, hold_cycles);
      wait_quiet();
      status_stop = 1;
      check_snapshot(0, 1);
      check_idle_registers();
      if (legal_symbols != symbols || tones_accepted != symbols * TONES) begin
        fail($sformatf("%0d of %0d symbols legal, %0d tones accepted", legal_symbols, symbols, tones_accepted));
      end
      if (status_checks != symbols || status_held == 0) begin
        fail($sformatf("bench: %0d window status checks for %0d windows, %0d with the combiner held", status_checks,
                       symbols, status_held));
      end
    endtask

// Estimate write port, page control and the twelve estimate RAMs with their read-ahead.
module cli_estimate (
  input  logic clk,
  input  logic rst_n,                          // registered copy of the core reset
  input  logic port_rst_n,                     // core reset, asserted asynchronously
  input  logic test_mode,
  input  logic scan_en,

  // ESTIMATE PORT
  input  logic est_valid,
  output logic est_ready,
  input  logic [191:0] est_data,
  input  logic [8:0] est_prb,
  input  logic est_last,
  input  logic [2:0] cfg_est_shift,
  input  logic bist_busy,
  output logic est_error,                      // one-cycle pulse, PRB above 272

  // ENGINE
  input  logic prep_enable,
  input  logic symbol_started,                 // two cycles after the acceptance of tone 0
  input  logic read_request,
  input  logic [8:0] read_prb,
  output logic est_ok,                         // next symbol's first pair is loaded
  output logic est_completing,                 // a page's last word is taken at this edge, straight from the port
  output logic [2:0] est_shift,                // page shift of the symbol
  output logic [3:0] prep_load,                // a copy for each lane
  output logic [191:0] even_data,
  output logic [191:0] odd_data,

  // BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic [11:0] bist_fail);              // bit 6 page + 3 bank + slice

  typedef enum logic [1:0] {
    FREE = 2'd0,
    COMPLETE = 2'd1,
    IN_USE = 2'd2
  } page_state_t;

  localparam logic [8:0] LAST_PRB = 9'd272;

  page_state_t [1:0] page_state;
  page_state_t [1:0] page_state_next;
  logic newest;
  logic newest_next;
  logic pending;
  logic free0;
  logic write_page;
  logic [1:0][2:0] page_shift;
  logic [1:0][2:0] page_shift_next;
  logic have_page;
  logic in_use;
  logic read_page;
  logic read_zero;
  logic [2:0] read_shift;
  logic take_page;                             // the symbol takes a complete page into use
  logic release_other;                         // and frees the other one

  logic ready_q;
  logic ready_kept;
  logic ready_after_last;
  logic take;
  logic has_complete;
  logic target_valid;
  logic target;

  logic word_clk;
  logic word_valid;
  logic word_last;
  logic [191:0] word_data;
  logic [8:0] word_prb;
  logic word_page;
  logic [2:0] word_shift;
  logic word_write;

  logic [1:0] prep_phase;
  logic prep_ok;
  logic prep_read;
  logic run_read;
  logic [1:0] bank_page;
  logic [1:0] bank_zero;

  logic [1:0][1:0] ram_ce;
  logic [1:0][1:0] ram_we;
  logic [1:0][1:0][7:0] ram_addr;
  logic [1:0][1:0][191:0] ram_rdata;

  // PAGE STATE
  // A word is registered before it is written, and a page completes when its last word leaves the register. Until
  // then that page counts as no longer free. The write page is page 0 whenever page 0 is free.
  assign pending = word_valid && word_last;
  assign free0 = (page_state[0] == FREE) && !(pending && !word_page);
  assign write_page = !free0;
  assign take = est_valid && est_ready;
  assign est_completing = take && est_last;

  // The ready is a register. Its next value is prepared both ways, for a word taken now with est_last and
  // without, and the late port only picks one.
  assign ready_kept = (page_state_next[0] == FREE) || (page_state_next[1] == FREE);
  assign ready_after_last = (page_state_next[!write_page] == FREE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= est_completing ? ready_after_last : ready_kept;
    end
  end

  assign est_ready = ready_q && !bist_busy && port_rst_n;
  assign has_complete = (page_state[0] == COMPLETE) || (page_state[1] == COMPLETE);
  assign target_valid = has_complete || have_page;
  assign target = has_complete ? newest : in_use;
  assign est_shift = read_shift;

  // A symbol takes the page that its first pair was read from, which was the newest complete page when tone 0
  // was accepted, or one cycle before that. The page used before and an older complete page are freed then, but a
  // page completed since the read stays complete for the next symbol.
  always_comb begin
    page_state_next = page_state;
    newest_next = newest;
    page_shift_next = page_shift;
    if (symbol_started && take_page) begin
      page_state_next[read_page] = IN_USE;
      if (release_other) begin
        page_state_next[!read_page] = FREE;
      end
    end
    if (pending) begin
      page_state_next[word_page] = COMPLETE;
      newest_next = word_page;
      page_shift_next[word_page] = word_shift;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_busy) begin
      page_state <= {FREE, FREE};
      newest <= 1'b0;
      page_shift <= '0;
      have_page <= 1'b0;
      in_use <= 1'b0;
    end else begin
      page_state <= page_state_next;
      newest <= newest_next;
      page_shift <= page_shift_next;
      if (symbol_started && take_page) begin
        have_page <= 1'b1;
        in_use <= read_page;
      end
    end
  end

  // WORD REGISTER
  clock_gate u_word_gate (
    .clk(clk),
    .en(take),
    .test_en(scan_en),
    .gclk(word_clk));

  always_ff @(posedge word_clk) begin
    word_data <= est_data;
    word_prb <= est_prb;
    word_page <= write_page;
    word_shift <= cfg_est_shift;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_last <= 1'b0;
      est_error <= 1'b0;
    end else begin
      word_valid <= take;
      word_last <= est_completing;
      est_error <= word_valid && (word_prb > LAST_PRB);
    end
  end

  assign word_write = word_valid && (word_prb <= LAST_PRB);

  // PREPARATION READ
  // The next symbol's first pair is read ahead from the page it will take. A page completed meanwhile
  // changes that page, so the read is repeated. The page switch of a symbol discarded at tone 0 lands after
  // preparation has restarted, so the read waits for it.
  assign prep_read = prep_enable && !bist_busy && (prep_phase == 2'd0) && !pending && !symbol_started;

  // A read asked for by a tone taken after its symbol was discarded would land on the preparation read.
  assign run_read = read_request && !prep_enable;

  always_ff @(posedge clk) begin
    if (!rst_n || !prep_enable || bist_busy) begin
      prep_phase <= 2'd0;
      prep_ok <= 1'b0;
    end else if (pending) begin
      prep_phase <= 2'd0;
      prep_ok <= 1'b0;
    end else if (prep_read) begin
      prep_phase <= 2'd1;
    end else if (prep_phase == 2'd1) begin
      prep_phase <= 2'd2;
      prep_ok <= 1'b1;
    end
  end

  assign est_ok = prep_ok && !pending;

  // RAM CONTROL
  always_comb begin
    ram_ce = '0;
    ram_we = '0;
    for (int page = 0; page < 2; page++) begin
      for (int bank = 0; bank < 2; bank++) begin
        ram_addr[page][bank] = 8'd0;
      end
    end
    if (word_write) begin
      ram_ce[word_page][word_prb[0]] = 1'b1;
      ram_we[word_page][word_prb[0]] = 1'b1;
      ram_addr[word_page][word_prb[0]] = word_prb[8:1];
    end
    if (prep_read && target_valid) begin
      ram_ce[target][0] = 1'b1;
      ram_ce[target][1] = 1'b1;
    end
    if (run_read && !read_zero) begin
      ram_ce[read_page][read_prb[0]] = 1'b1;
      ram_addr[read_page][read_prb[0]] = read_prb[8:1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_busy) begin
      bank_page <= 2'b0;
      bank_zero <= 2'b11;
      read_page <= 1'b0;
      read_zero <= 1'b1;
      read_shift <= 3'd0;
      take_page <= 1'b0;
      release_other <= 1'b0;
    end else begin
      if (prep_read) begin
        bank_page <= {2{target}};
        bank_zero <= {2{!target_valid}};
        read_page <= target;
        read_zero <= !target_valid;
        read_shift <= target_valid ? page_shift[target] : 3'd0;
        take_page <= has_complete;
        release_other <= (page_state[!target] != FREE);
      end else if (run_read) begin
        bank_page[read_prb[0]] <= read_page;
        bank_zero[read_prb[0]] <= read_zero;
      end
      if (symbol_started) begin
        take_page <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_load <= '0;
    end else begin
      prep_load <= {4{prep_read}};
    end
  end
  assign even_data = bank_zero[0] ? 192'b0 : ram_rdata[bank_page[0]][0];
  assign odd_data = bank_zero[1] ? 192'b0 : ram_rdata[bank_page[1]][1];

  // ESTIMATE RAMS
  for (genvar page = 0; page < 2; page++) begin : g_page
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      for (genvar slice = 0; slice < 3; slice++) begin : g_slice
        sram_256x64 u_ram (
          .clk(clk),
          .test_mode(test_mode),
          .scan_en(scan_en),
          .ce(ram_ce[page][bank]),
          .we(ram_we[page][bank]),
          .addr(ram_addr[page][bank]),
          .wdata(word_data[64*slice +: 64]),
          .rdata(ram_rdata[page][bank][64*slice +: 64]),
          .bist_active(bist_active),
          .bist_ce(bist_ce),
          .bist_we(bist_we),
          .bist_addr(bist_addr),
          .bist_data(bist_data),
          .bist_check(bist_check),
          .bist_fail(bist_fail[6*page + 3*bank + slice]));
      end
    end
  end

endmodule

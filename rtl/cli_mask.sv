// Schedule row of the symbol, PRB masks of every set fetched ahead of the tones, and the mask RAM port.
module cli_mask
  import cli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // SYMBOL
  input  sched_entry_t [N_ACC-1:0] sched_row,
  input  logic prep_row,
  input  logic slot_parity,                    // page of the slot of the symbol being prepared
  input  logic nonsuccessor,
  input  logic symbol_started,
  input  logic symbol_stop,
  input  logic symbol_active,
  input  logic window_closed,
  output sched_entry_t [N_ACC-1:0] row,
  output logic [N_ACC-1:0] row_accumulate,     // EN with a mask inside the page

  // STAGE 7 LOOKUP
  input  logic lookup_valid,
  input  logic [3:0] lookup_block,
  input  logic [5:0] lookup_offset,
  input  logic lookup_block_first,
  input  logic lookup_resid,
  input  logic [N_ACC-1:0] lookup_en,
  output logic [N_ACC-1:0][3:0] en_total,      // stage 8, a copy for each antenna
  output logic [N_ACC-1:0][3:0] en_resid,

  // MASK COMMIT
  input  logic [255:0] mask_stage,
  input  logic mask_commit_req,
  input  logic [5:0] mask_commit_addr,
  output logic mask_commit_done,
  output logic commit_wait,
  input  logic bist_busy,

  // BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic bist_fail);

  localparam int N_FETCH = 2 * N_GROUP;
  localparam int FETCH_W = $clog2(N_FETCH);
  localparam int GROUP_W = (N_GROUP > 1) ? $clog2(N_GROUP) : 1;
  localparam int OFFSET_W = $clog2(MASK_PRBS);
  localparam logic [3:0] LAST_BLOCK = 4'(MASK_WORDS - 1);

  logic row_clk;
  logic [N_ACC-1:0] fetch_page;
  logic [N_ACC-1:0] occasion_open;
  logic [N_ACC-1:0] occasion_page;
  logic [N_ACC-1:0] close_mask;
  logic [N_ACC-1:0] open_after_close;
  logic [N_ACC-1:0][GROUP_W-1:0] set_group;
  logic [N_ACC-1:0][4:0] set_column;
  logic [N_ACC-1:0] set_mask_valid;
  logic [N_ACC-1:0] row_en;
  logic [1:0] reads_page;

  logic [N_FETCH-1:0] needed;
  logic [N_FETCH-1:0] pending;
  logic fetch_start;
  logic [3:0] start_block;
  logic start_buffer;
  logic [3:0] fetch_block;
  logic fetch_buffer;
  logic issue;
  logic [FETCH_W-1:0] issue_index;
  logic return_valid;
  logic [FETCH_W-1:0] return_index;
  logic return_buffer;
  logic prefetch;
  logic read_buffer;
  logic lookup_buffer;

  logic [N_ACC-1:0][1:0] buffer_clk;
  logic [N_ACC-1:0][1:0] buffer_load;
  logic [N_ACC-1:0][1:0][MASK_PRBS-1:0] mask_buffer;
  logic [N_ACC-1:0][MASK_PRBS-1:0] extracted;

  logic [5:0] issue_word;
  logic ram_ce;
  logic ram_we;
  logic [5:0] ram_addr;
  logic [255:0] ram_rdata;
  logic commit_now;

  // ROW AND OCCASION PAGES
  // An occasion keeps the page of the slot in which its first window lay.
  assign open_after_close = occasion_open & ~close_mask & {N_ACC{!nonsuccessor}};

  clock_gate u_row_gate (
    .clk(clk),
    .en(prep_row),
    .test_en(scan_en),
    .gclk(row_clk));

  always_ff @(posedge row_clk) begin
    row <= sched_row;
    for (int j = 0; j < N_ACC; j++) begin
      fetch_page[j] <= open_after_close[j] ? occasion_page[j] : slot_parity;
    end
  end

  always_comb begin
    for (int j = 0; j < N_ACC; j++) begin
      row_en[j] = row[j].en;
      set_group[j] = GROUP_W'(row[j].mask / N_ACC);
      set_column[j] = 5'(row[j].mask % N_ACC);
      set_mask_valid[j] = (row[j].mask < 5'(N_MASK));
    end
  end

  assign row_accumulate = row_en & set_mask_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occasion_open <= '0;
      occasion_page <= '0;
      close_mask <= '0;
    end else begin
      if (symbol_started) begin
        occasion_open <= open_after_close | row_en;
        for (int j = 0; j < N_ACC; j++) begin
          if (row_en[j]) begin
            occasion_page[j] <= fetch_page[j];
          end
        end
        close_mask <= '0;
      end
      // A symbol discarded at tone 0 ends in the same cycle as it starts here, so its closes must follow the start.
      if (window_closed) begin
        for (int j = 0; j < N_ACC; j++) begin
          close_mask[j] <= row[j].en && row[j].last;
        end
      end
    end
  end

  // FETCH LIST
  // Entry 2 x group + page is needed when some enabled set reads that group on that page.
  always_comb begin
    needed = '0;
    reads_page = 2'b0;
    for (int j = 0; j < N_ACC; j++) begin
      if (row_en[j] && set_mask_valid[j]) begin
        needed[2*set_group[j] + fetch_page[j]] = 1'b1;
      end
      if (row_en[j]) begin
        reads_page[fetch_page[j]] = 1'b1;
      end
    end
    reads_page = reads_page & {2{symbol_active}};
  end

  // FETCH SEQUENCE
  // The first block is fetched while the symbol is prepared, every later one as the tones enter the block before.
  // The fetch list is registered first, so that the RAM address comes from registers.
  assign prefetch = lookup_valid && lookup_block_first && (lookup_block != LAST_BLOCK);
  assign issue = (pending != '0) && !symbol_stop;

  always_comb begin
    issue_index = '0;
    for (int f = N_FETCH - 1; f >= 0; f--) begin
      if (pending[f]) begin
        issue_index = FETCH_W'(f);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_start <= 1'b0;
      pending <= '0;
      return_valid <= 1'b0;
    end else begin
      fetch_start <= prep_row || prefetch;
      if (fetch_start) begin
        pending <= needed;
      end else if (symbol_stop) begin
        pending <= '0;
      end else if (issue) begin
        pending[issue_index] <= 1'b0;
      end
      return_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (prep_row) begin
      start_block <= 4'd0;
      start_buffer <= !read_buffer;
    end else if (prefetch) begin
      start_block <= lookup_block + 4'd1;
      start_buffer <= !lookup_buffer;
    end
    if (fetch_start) begin
      fetch_block <= start_block;
      fetch_buffer <= start_buffer;
    end
    return_index <= issue_index;
    return_buffer <= fetch_buffer;
  end

  // EXTRACTION
  // Bit (p mod P) x N_ACC + column of a group word holds the mask bit of PRB p.
  always_comb begin
    for (int j = 0; j < N_ACC; j++) begin
      for (int b = 0; b < MASK_PRBS; b++) begin
        extracted[j][b] = ram_rdata[b*N_ACC + int'(set_column[j])];
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        buffer_load[j][buffer] = return_valid && (return_buffer == 1'(buffer)) && row_en[j]
                               && (return_index == FETCH_W'(2 * set_group[j] + fetch_page[j]));
      end
    end
  end

  for (genvar j = 0; j < N_ACC; j++) begin : g_set
    for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
      clock_gate u_buffer_gate (
        .clk(clk),
        .en(buffer_load[j][buffer]),
        .test_en(scan_en),
        .gclk(buffer_clk[j][buffer]));

      logic [MASK_PRBS-1:0] bits;

      always_ff @(posedge buffer_clk[j][buffer]) begin
        bits <= extracted[j];
      end

      assign mask_buffer[j][buffer] = bits;
    end
  end

  // LOOKUP
  // The buffer toggles on the first tone of each block, so the first block of a symbol uses the other buffer.
  assign lookup_buffer = lookup_block_first ? !read_buffer : read_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_buffer <= 1'b0;
      en_total <= '0;
      en_resid <= '0;
    end else begin
      if (lookup_valid) begin
        read_buffer <= lookup_buffer;
      end
      for (int j = 0; j < N_ACC; j++) begin
        en_total[j] <= {4{lookup_valid && lookup_en[j] && mask_buffer[j][lookup_buffer][lookup_offset[OFFSET_W-1:0]]}};
        en_resid[j] <= {4{lookup_valid && lookup_en[j] && mask_buffer[j][lookup_buffer][lookup_offset[OFFSET_W-1:0]] && lookup_resid}};
      end
    end
  end

  // MASK RAM
  assign ram_ce = issue || commit_now;
  assign ram_we = !issue && commit_now;
  assign issue_word = 6'(PAGE_WORDS) * {5'b0, issue_index[0]} + 6'(MASK_WORDS) * 6'(issue_index[FETCH_W-1:1]) + {2'b0, fetch_block};
  assign ram_addr = issue ? issue_word : mask_commit_addr;

  // A commit waits while a symbol in progress reads its page, and for every engine fetch.
  assign commit_now = mask_commit_req && !mask_commit_done && !reads_page[mask_commit_addr[5]] && !bist_busy && !issue;
  assign commit_wait = mask_commit_req && reads_page[mask_commit_addr[5]];

  // The done flag records the RAM write itself, so it takes no reset: the register core withdraws its request ahead
  // of any edge at which it is reset, and acknowledges a commit exactly when the word is written.
  always_ff @(posedge clk) begin
    mask_commit_done <= commit_now;
  end

  sram_64x256 u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(mask_stage),
    .rdata(ram_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail));

endmodule

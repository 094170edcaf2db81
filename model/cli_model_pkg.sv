package cli_model_pkg;

  import cli_pkg::N_ACC;

  // SIZES
  localparam int PRBS = 273;
  localparam int TONES = 12 * PRBS;
  localparam int LAST_TONE = TONES - 1;
  localparam int SYMBOLS = 14;
  localparam int SLOTS = 20;
  localparam int MASKS = 24;
  localparam int PAGE_WORDS = 32;
  localparam int GROUP_PRBS = 256 / N_ACC;                        // P
  localparam int GROUP_WORDS = (PRBS + GROUP_PRBS - 1) / GROUP_PRBS;  // W
  localparam int GOLD_OFFSET = 1600;                              // Nc
  localparam int GOLD_BITS = 4 * PRBS;
  localparam int HISTORY = 16;
  localparam int TOTALS_LATENCY = 12;                             // cycles from a legal symbol's last tone to final sums
  localparam int REPORT_ROOM = 17;                                // 16 queued report words and the one on the port
  localparam int FILTER_WORDS = 8;                                // the occasion that the filter waits with

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h001;
  localparam bit [11:0] REG_STATUS = 12'h002;
  localparam bit [11:0] REG_STREAM_ERRORS = 12'h003;
  localparam bit [11:0] REG_SCRAMBLING_ID = 12'h004;
  localparam bit [11:0] REG_RS_K0 = 12'h005;
  localparam bit [11:0] REG_RS_SYMBOLS = 12'h006;
  localparam bit [11:0] REG_EST_SHIFT = 12'h007;
  localparam bit [11:0] REG_FILTER_K = 12'h008;
  localparam bit [11:0] REG_FILTER_CLEAR = 12'h009;
  localparam bit [11:0] REG_RECIP0 = 12'h00A;
  localparam bit [11:0] REG_BIST_CTRL = 12'h010;
  localparam bit [11:0] REG_BIST_STATUS = 12'h011;
  localparam bit [11:0] REG_MASK_STAGE0 = 12'h020;
  localparam bit [11:0] REG_MASK_COMMIT = 12'h028;
  localparam bit [11:0] REG_SNAP_INFO = 12'h030;
  localparam bit [11:0] REG_SNAP_LATENCY = 12'h031;
  localparam bit [11:0] REG_SCHED = 12'h100;
  localparam bit [11:0] REG_SNAP = 12'h200;

  localparam bit [31:0] ID_VALUE = 32'h434C_4931;
  localparam bit [31:0] STATUS_BUSY = 32'h0000_0100;
  localparam bit [31:0] STATUS_COMMIT_WAIT = 32'h0000_0200;

  localparam bit [55:0] PARTIAL_MAX = {56{1'b1}};
  localparam bit [47:0] MEAN_MAX = {48{1'b1}};

  // SCHEDULE ENTRY FIELDS
  function automatic bit [23:0] sched_entry(bit en, bit last, int resource, int mask, int weight, int recip_sel);
    bit [23:0] entry;
    entry[0] = en;
    entry[1] = last;
    entry[7:2] = resource[5:0];
    entry[12:8] = mask[4:0];
    entry[21:13] = weight[8:0];
    entry[23:22] = recip_sel[1:0];
    return entry;
  endfunction

  function automatic bit [23:0] sched_stored(bit [31:0] data);
    bit [23:0] entry;
    entry = data[23:0];
    if (entry[21:13] > 9'd256) begin
      entry[21:13] = 9'd256;
    end
    return entry;
  endfunction

  function automatic int interp_weight(int k);
    case (k)
      0: return 17;
      1: return 20;
      2: return 23;
      3: return 25;
      4: return 28;
      5: return 31;
      6: return 1;
      7: return 4;
      8: return 7;
      9: return 9;
      10: return 12;
      default: return 15;
    endcase
  endfunction

  // MASK RAM LAYOUT
  function automatic int mask_word(int page, int mask, int prb);
    return page * PAGE_WORDS + (mask / N_ACC) * GROUP_WORDS + prb / GROUP_PRBS;
  endfunction

  function automatic int mask_bit(int mask, int prb);
    return (prb % GROUP_PRBS) * N_ACC + mask % N_ACC;
  endfunction

  // Mask bitmaps of one page packed into its 32 RAM words.
  function automatic void pack_masks(input bit [PRBS-1:0] masks [MASKS], output bit [255:0] words [PAGE_WORDS]);
    foreach (words[i]) begin
      words[i] = '0;
    end
    for (int m = 0; m < MASKS; m++) begin
      for (int p = 0; p < PRBS; p++) begin
        words[mask_word(0, m, p)][mask_bit(m, p)] = masks[m][p];
      end
    end
  endfunction

  // WINDOW RECORD
  class cli_window;
    int number;
    int slot;
    int symbol;
    bit discarded;
    bit [43:0] energy [N_ACC][8];                 // snapshot registers after this window
    longint end_cycle;
    longint shown_cycle;                          // the window status shows this window from here on
    int words_before;                             // report words of occasions closed before this window's end
  endclass

  // ENGINE MODEL
  typedef enum int {PAGE_FREE, PAGE_COMPLETE, PAGE_IN_USE} page_state_t;
  typedef enum int {STREAM_IDLE, STREAM_SYMBOL, STREAM_DROP} stream_state_t;

  class cli_model;

    // REGISTERS
    bit enable;
    bit [9:0] scrambling_id;
    bit [3:0] rs_k0;
    bit [13:0] rs_symbols;
    bit [2:0] est_shift;
    bit [3:0] filter_k;
    bit [16:0] recip [4];
    bit [23:0] sched [SYMBOLS][N_ACC];
    bit [255:0] mask_stage;
    bit stream_err;
    bit est_err;
    bit bist_refused;
    bit [15:0] stream_errors;
    bit bist_busy;
    bit bist_done;
    bit bist_pass;
    bit bist_refused_last;
    bit [13:0] bist_fail_mask;
    int bist_ignored_count;
    bit snap_valid;
    bit latency_cleared;                          // SNAP_LATENCY still at its reset value
    bit snap_discarded;
    bit [4:0] snap_slot;
    bit [3:0] snap_symbol;
    bit [43:0] snap [N_ACC][8];

    // MEMORIES, KEPT OVER RESET
    bit [191:0] est_ram [2][PRBS];
    bit est_known [2][PRBS];
    bit [255:0] mask_ram [2 * PAGE_WORDS];
    bit mask_known [2 * PAGE_WORDS];
    bit [63:0] state [64][8];

    // ESTIMATE PAGES
    page_state_t page_state [2];
    int page_age [2];
    bit [2:0] page_shift [2];
    int use_page;
    int age_count;

    // COMBINER AND FILTER
    bit state_valid [64];
    bit occ_open [N_ACC];
    bit occ_invalid [N_ACC];
    bit [5:0] occ_resource [N_ACC];
    int occ_page [N_ACC];
    bit [55:0] partial [N_ACC][8];

    // SYMBOL IN PROGRESS
    stream_state_t stream;
    int next_tone;
    longint error_cycle;                          // acceptance cycle of the last offending tone
    int slot;
    int symbol;
    bit have_previous;
    int previous_slot;
    int previous_symbol;
    bit [23:0] row [N_ACC];
    bit [PRBS-1:0] set_prbs [N_ACC];
    bit rs_symbol;
    int k0;
    int shift;
    int page;
    bit gold [GOLD_BITS];
    longint unsigned acc [N_ACC][8];

    // RESULTS
    bit [63:0] reports [$];
    int produced_count;                           // report words since the last core reset
    int taken_count;
    int produced_at_start;                        // report words closed up to the last symbol start
    longint legal_shown_cycle;
    int reset_window_count;                       // windows ended before the last core reset
    cli_window windows [$];
    int window_count;
    int legal_count;
    int discard_count;
    int bad_field_count;
    int dropped_count;                            // tones dropped outside a symbol
    int start_count;
    int close_count;
    int invalid_close_count;
    string complaints [$];

    function new();
      foreach (est_known[i, j]) begin
        est_known[i][j] = 0;
      end
      foreach (mask_known[i]) begin
        mask_known[i] = 0;
      end
      core_reset();
    endfunction

    function void complain(string text);
      complaints.push_back(text);
    endfunction

    // RESET
    function void core_reset();
      enable = 0;
      scrambling_id = 0;
      rs_k0 = 0;
      rs_symbols = 0;
      est_shift = 0;
      filter_k = 0;
      foreach (recip[i]) begin
        recip[i] = 0;
      end
      foreach (sched[w, j]) begin
        sched[w][j] = 0;
      end
      mask_stage = 0;
      stream_err = 0;
      est_err = 0;
      bist_refused = 0;
      stream_errors = 0;
      bist_busy = 0;
      bist_done = 0;
      bist_pass = 0;
      bist_refused_last = 0;
      bist_fail_mask = 0;
      snap_valid = 0;
      latency_cleared = 1;
      snap_discarded = 0;
      snap_slot = 0;
      snap_symbol = 0;
      foreach (snap[j, e]) begin
        snap[j][e] = 0;
      end
      pages_free();
      foreach (state_valid[r]) begin
        state_valid[r] = 0;
      end
      foreach (occ_open[j]) begin
        occ_open[j] = 0;
        occ_invalid[j] = 0;
        occ_resource[j] = 0;
        occ_page[j] = 0;
        for (int e = 0; e < 8; e++) begin
          partial[j][e] = 0;
        end
      end
      stream = STREAM_IDLE;
      next_tone = 0;
      error_cycle = -2;
      have_previous = 0;
      reports.delete();
      produced_count = 0;
      taken_count = 0;
      produced_at_start = 0;
      legal_shown_cycle = -1;
      reset_window_count = window_count;
    endfunction

    function void pages_free();
      page_state[0] = PAGE_FREE;
      page_state[1] = PAGE_FREE;
      page_age[0] = 0;
      page_age[1] = 0;
      page_shift[0] = 0;
      page_shift[1] = 0;
      use_page = -1;
    endfunction

    // STATUS SEEN FROM OUTSIDE
    function bit busy();
      return stream == STREAM_SYMBOL || reports.size() != 0;
    endfunction

    function int write_page();
      if (page_state[0] == PAGE_FREE) begin
        return 0;
      end
      if (page_state[1] == PAGE_FREE) begin
        return 1;
      end
      return -1;
    endfunction

    function bit est_free();
      return write_page() >= 0;
    endfunction

    function bit in_symbol();
      return stream == STREAM_SYMBOL;
    endfunction

    // REPORT QUEUE
    // Reports leave in the order their occasions closed, and none is lost while rpt_ready is low.
    function bit [63:0] take_report();
      taken_count++;
      return reports.pop_front();
    endfunction

    // The combiner holds one window and the sums the next, so a symbol start needs every occasion closed up to
    // the previous start to have left the combiner. Beyond it there is room for REPORT_ROOM words in the queue and
    // the occasion the filter works on.
    function bit start_blocked();
      return produced_at_start - taken_count > REPORT_ROOM + FILTER_WORDS;
    endfunction

    // Closed occasions whose words cannot all have left the combiner, so that it still holds a window that
    // ended before the given one.
    function bit combiner_holds_before(cli_window window);
      return window.words_before - taken_count > REPORT_ROOM + FILTER_WORDS;
    endfunction

    // A legal window is shown once its sums are final, and a discarded one at its end, but never ahead of the
    // legal window before it. Returns the number of the newest window that must be shown at the cycle.
    function int shown_floor(longint at_cycle);
      for (int i = windows.size() - 1; i >= 0; i--) begin
        if (windows[i].number <= reset_window_count) begin
          break;
        end
        if (windows[i].shown_cycle <= at_cycle) begin
          return windows[i].number;
        end
      end
      return 0;
    endfunction

    // REGISTER PORT
    function bit mapped(bit [11:0] address);
      if (address <= REG_RECIP0 + 3) begin
        return 1;
      end
      if (address == REG_BIST_CTRL || address == REG_BIST_STATUS) begin
        return 1;
      end
      if (address >= REG_MASK_STAGE0 && address <= REG_MASK_COMMIT) begin
        return 1;
      end
      if (address == REG_SNAP_INFO || address == REG_SNAP_LATENCY) begin
        return 1;
      end
      if (address >= REG_SCHED && address < REG_SCHED + 16 * SYMBOLS) begin
        return address[3:0] < N_ACC;
      end
      if (address >= REG_SNAP && address < REG_SNAP + 16 * N_ACC) begin
        return 1;
      end
      return 0;
    endfunction

    // Returns the error flag. MASK_COMMIT takes effect here, so the caller
    // calls this when the commit is known to be written.
    function bit reg_write(bit [11:0] address, bit [31:0] data);
      if (!mapped(address)) begin
        return 1;
      end
      if (address >= REG_SCHED && address < REG_SNAP) begin
        sched[(address - REG_SCHED) / 16][address[3:0]] = sched_stored(data);
        return 0;
      end
      if (address >= REG_MASK_STAGE0 && address < REG_MASK_COMMIT) begin
        mask_stage[32 * (address - REG_MASK_STAGE0) +: 32] = data;
        return 0;
      end
      if (address >= REG_RECIP0 && address < REG_RECIP0 + 4) begin
        recip[address - REG_RECIP0] = data[16:0];
        return 0;
      end
      case (address)
        REG_CTRL: enable = data[0];
        REG_STATUS: begin
          if (data[0]) stream_err = 0;
          if (data[1]) est_err = 0;
          if (data[2]) bist_refused = 0;
        end
        REG_STREAM_ERRORS: stream_errors = 0;
        REG_SCRAMBLING_ID: scrambling_id = data[9:0];
        REG_RS_K0: rs_k0 = (data[3:0] > 10) ? 4'd10 : data[3:0];
        REG_RS_SYMBOLS: rs_symbols = data[13:0];
        REG_EST_SHIFT: est_shift = (data[2:0] > 4) ? 3'd4 : data[2:0];
        REG_FILTER_K: filter_k = data[3:0];
        REG_FILTER_CLEAR: begin
          foreach (state_valid[r]) begin
            state_valid[r] = 0;
          end
        end
        REG_BIST_CTRL: begin
          if (data[0]) begin
            void'(bist_start());
          end
        end
        REG_MASK_COMMIT: begin
          mask_ram[data[5:0]] = mask_stage;
          mask_known[data[5:0]] = 1;
        end
        default: ;
      endcase
      return 0;
    endfunction

    // BUSY and COMMIT_WAIT of STATUS and SNAP_LATENCY read as zero here.
    function bit [31:0] reg_read(bit [11:0] address, output bit error);
      int j;
      int e;
      error = !mapped(address);
      if (error) begin
        return 0;
      end
      if (address >= REG_SCHED && address < REG_SNAP) begin
        return {8'd0, sched[(address - REG_SCHED) / 16][address[3:0]]};
      end
      if (address >= REG_SNAP) begin
        j = (address - REG_SNAP) / 16;
        e = address[3:1];
        return address[0] ? {20'd0, snap[j][e][43:32]} : snap[j][e][31:0];
      end
      if (address >= REG_MASK_STAGE0 && address < REG_MASK_COMMIT) begin
        return mask_stage[32 * (address - REG_MASK_STAGE0) +: 32];
      end
      if (address >= REG_RECIP0 && address < REG_RECIP0 + 4) begin
        return {15'd0, recip[address - REG_RECIP0]};
      end
      case (address)
        REG_ID: return ID_VALUE;
        REG_CTRL: return {31'd0, enable};
        REG_STATUS: return {29'd0, bist_refused, est_err, stream_err};
        REG_STREAM_ERRORS: return {16'd0, stream_errors};
        REG_SCRAMBLING_ID: return {22'd0, scrambling_id};
        REG_RS_K0: return {28'd0, rs_k0};
        REG_RS_SYMBOLS: return {18'd0, rs_symbols};
        REG_EST_SHIFT: return {29'd0, est_shift};
        REG_FILTER_K: return {28'd0, filter_k};
        REG_BIST_STATUS: return {2'd0, bist_fail_mask, 12'd0, bist_refused_last, bist_pass, bist_done, bist_busy};
        REG_SNAP_INFO: return {snap_valid, 14'd0, snap_discarded, 4'd0, snap_symbol, 3'd0, snap_slot};
        default: return 0;
      endcase
    endfunction

    // MEMORY BIST
    // Returns 1 when the start is refused. A start while BIST runs changes nothing,
    // and an accepted run is finished by bist_finish.
    function bit bist_start();
      if (bist_busy) begin
        bist_ignored_count++;
        return 0;
      end
      if (enable || busy()) begin
        bist_refused = 1;
        bist_refused_last = 1;
        return 1;
      end
      bist_busy = 1;
      bist_done = 0;
      bist_pass = 0;
      bist_refused_last = 0;
      bist_fail_mask = 0;
      have_previous = 0;
      stream = STREAM_IDLE;
      pages_free();
      foreach (est_known[i, j]) begin
        est_known[i][j] = 0;
      end
      foreach (mask_known[i]) begin
        mask_known[i] = 0;
      end
      foreach (state_valid[r]) begin
        state_valid[r] = 0;
      end
      return 0;
    endfunction

    function void bist_finish(bit [13:0] fail_mask);
      bist_busy = 0;
      bist_done = 1;
      bist_fail_mask = fail_mask;
      bist_pass = fail_mask == 0;
    endfunction

    // ESTIMATE PORT
    function void est_word(int prb, bit [191:0] data, bit last);
      int target;
      target = write_page();
      if (target < 0) begin
        complain($sformatf("estimate word for PRB %0d accepted with no free page", prb));
        return;
      end
      if (prb >= PRBS) begin
        est_err = 1;
      end else begin
        est_ram[target][prb] = data;
        est_known[target][prb] = 1;
      end
      if (last) begin
        page_state[target] = PAGE_COMPLETE;
        age_count++;
        page_age[target] = age_count;
        page_shift[target] = est_shift;
      end
    endfunction

    function void switch_pages();
      int newest;
      newest = -1;
      for (int pg = 0; pg < 2; pg++) begin
        if (page_state[pg] == PAGE_COMPLETE && (newest < 0 || page_age[pg] > page_age[newest])) begin
          newest = pg;
        end
      end
      if (newest < 0) begin
        return;
      end
      for (int pg = 0; pg < 2; pg++) begin
        if (pg != newest && page_state[pg] != PAGE_FREE) begin
          page_state[pg] = PAGE_FREE;
        end
      end
      page_state[newest] = PAGE_IN_USE;
      use_page = newest;
    endfunction

    // GOLD SEQUENCE
    function void gold_fill(int slot_index, int symbol_index, int n_id);
      bit x1 [GOLD_OFFSET + GOLD_BITS];
      bit x2 [GOLD_OFFSET + GOLD_BITS];
      longint unsigned c_init;
      c_init = (64'd1024 * (14 * slot_index + symbol_index + 1) * (2 * n_id + 1) + n_id) % 64'h8000_0000;
      for (int i = 0; i < 31; i++) begin
        x1[i] = (i == 0);
        x2[i] = c_init[i];
      end
      for (int n = 0; n + 31 < GOLD_OFFSET + GOLD_BITS; n++) begin
        x1[n + 31] = x1[n + 3] ^ x1[n];
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n];
      end
      for (int n = 0; n < GOLD_BITS; n++) begin
        gold[n] = x1[n + GOLD_OFFSET] ^ x2[n + GOLD_OFFSET];
      end
    endfunction

    // MASK LOOKUP
    function bit [PRBS-1:0] mask_prbs(int mask_page, int mask);
      bit [PRBS-1:0] bits;
      int word;
      if (mask >= MASKS) begin
        return '0;
      end
      for (int p = 0; p < PRBS; p++) begin
        word = mask_word(mask_page, mask, p);
        if (word >= 2 * PAGE_WORDS) begin
          bits[p] = 0;
          continue;
        end
        if (!mask_known[word]) begin
          complain($sformatf("mask %0d of page %0d read from unwritten word %0d", mask, mask_page, word));
        end
        bits[p] = mask_ram[word][mask_bit(mask, p)];
      end
      return bits;
    endfunction

    // FILTER
    function void close_occasion(int j, bit invalid, int recip_sel);
      int r;
      int e;
      bit [127:0] product;
      bit [47:0] mean;
      bit [63:0] target;
      bit signed [66:0] difference;
      bit [47:0] value;
      r = occ_resource[j];
      for (int i = 0; i < 8; i++) begin
        e = 4 * (i % 2) + i / 2;
        if (!invalid) begin
          product = 128'(partial[j][e]) * 128'(recip[recip_sel]);
          product = product >> 24;
          mean = (product > 128'(MEAN_MAX)) ? MEAN_MAX : product[47:0];
          target = {mean, 16'd0};
          if (!state_valid[r]) begin
            state[r][e] = target;
          end else begin
            difference = $signed({3'd0, target}) - $signed({3'd0, state[r][e]});
            difference = difference >>> filter_k;
            state[r][e] = 64'($signed({3'd0, state[r][e]}) + difference);
          end
          value = state[r][e][63:16];
        end else begin
          value = state_valid[r] ? state[r][e][63:16] : 48'd0;
        end
        reports.push_back({r[5:0], 2'(i / 2), 1'(i % 2), invalid, 6'd0, value});
        produced_count++;
      end
      if (!invalid) begin
        state_valid[r] = 1;
      end
      occ_open[j] = 0;
      occ_invalid[j] = 0;
      for (int k = 0; k < 8; k++) begin
        partial[j][k] = 0;
      end
      close_count++;
      if (invalid) begin
        invalid_close_count++;
      end
    endfunction

    // COMBINER
    function void window_end(bit legal, longint at_cycle);
      cli_window record;
      bit [63:0] sum;
      bit [23:0] entry;
      int words_before;
      words_before = produced_count;
      for (int j = 0; j < N_ACC; j++) begin
        entry = row[j];
        if (!entry[0]) begin
          continue;
        end
        if (legal) begin
          for (int e = 0; e < 8; e++) begin
            sum = 64'(partial[j][e]) + acc[j][e] * entry[21:13];
            partial[j][e] = (sum > 64'(PARTIAL_MAX)) ? PARTIAL_MAX : sum[55:0];
          end
        end else begin
          occ_invalid[j] = 1;
        end
        if (entry[1]) begin
          close_occasion(j, occ_invalid[j], entry[23:22]);
        end
      end
      if (legal) begin
        for (int j = 0; j < N_ACC; j++) begin
          for (int e = 0; e < 8; e++) begin
            snap[j][e] = acc[j][e][43:0];
          end
        end
        legal_count++;
        latency_cleared = 0;
      end else begin
        discard_count++;
      end
      snap_valid = 1;
      snap_discarded = !legal;
      snap_slot = slot[4:0];
      snap_symbol = symbol[3:0];
      window_count++;
      record = new();
      record.number = window_count;
      record.slot = slot;
      record.symbol = symbol;
      record.discarded = !legal;
      record.energy = snap;
      record.words_before = words_before;
      if (legal) begin
        record.end_cycle = at_cycle;
        record.shown_cycle = at_cycle + TOTALS_LATENCY;
        legal_shown_cycle = record.shown_cycle;
      end else begin
        record.end_cycle = at_cycle + 1;
        record.shown_cycle = (legal_shown_cycle > record.end_cycle) ? legal_shown_cycle : record.end_cycle;
      end
      windows.push_back(record);
      if (windows.size() > HISTORY) begin
        void'(windows.pop_front());
      end
    endfunction

    function void count_stream_error();
      stream_err = 1;
      if (stream_errors != 16'hFFFF) begin
        stream_errors++;
      end
    endfunction

    function void discard(longint at_cycle);
      count_stream_error();
      window_end(0, at_cycle);
      stream = STREAM_DROP;
      error_cycle = at_cycle;
    endfunction

    function bit successor(int slot_index, int symbol_index);
      if (previous_symbol == SYMBOLS - 1) begin
        return symbol_index == 0 && slot_index == (previous_slot + 1) % SLOTS;
      end
      return symbol_index == previous_symbol + 1 && slot_index == previous_slot;
    endfunction

    function void start_symbol(int slot_index, int symbol_index, longint at_cycle);
      bit [23:0] entry;
      start_count++;
      if (slot_index >= SLOTS || symbol_index >= SYMBOLS) begin
        count_stream_error();
        stream = STREAM_DROP;
        error_cycle = at_cycle;
        bad_field_count++;
        return;
      end
      if (start_blocked()) begin
        complain($sformatf("slot %0d symbol %0d started with %0d report words of occasions closed up to the previous start not taken, so the combiner still held the window before the previous one",
                           slot_index, symbol_index, produced_at_start - taken_count));
      end
      if (have_previous && !successor(slot_index, symbol_index)) begin
        for (int j = 0; j < N_ACC; j++) begin
          if (occ_open[j]) begin
            close_occasion(j, 1, 0);
          end
        end
      end
      produced_at_start = produced_count;
      have_previous = 1;
      previous_slot = slot_index;
      previous_symbol = symbol_index;
      slot = slot_index;
      symbol = symbol_index;
      switch_pages();
      page = use_page;
      shift = (use_page >= 0) ? page_shift[use_page] : 0;
      rs_symbol = rs_symbols[symbol_index];
      k0 = rs_k0;
      gold_fill(slot_index, symbol_index, scrambling_id);
      for (int j = 0; j < N_ACC; j++) begin
        entry = sched[symbol_index][j];
        row[j] = entry;
        for (int e = 0; e < 8; e++) begin
          acc[j][e] = 0;
        end
        set_prbs[j] = '0;
        if (!entry[0]) begin
          continue;
        end
        if (!occ_open[j]) begin
          occ_open[j] = 1;
          occ_invalid[j] = 0;
          occ_resource[j] = entry[7:2];
          occ_page[j] = slot_index % 2;
          for (int e = 0; e < 8; e++) begin
            partial[j][e] = 0;
          end
        end
        set_prbs[j] = mask_prbs(occ_page[j], entry[12:8]);
      end
      stream = STREAM_SYMBOL;
      next_tone = 0;
    endfunction

    // PER-TONE PROCESSING
    function int estimate(int prb, int antenna, int port, bit quadrature);
      bit [23:0] field;
      if (page < 0) begin
        return 0;
      end
      if (!est_known[page][prb]) begin
        complain($sformatf("estimate of PRB %0d read from unwritten word of page %0d", prb, page));
      end
      field = est_ram[page][prb][48 * antenna + 24 * port +: 24];
      return quadrature ? int'($signed(field[23:12])) : int'($signed(field[11:0]));
    endfunction

    function int interpolate(int tone, int antenna, int port, bit quadrature);
      int p;
      int k;
      int low_prb;
      int high_prb;
      int low;
      int high;
      p = tone / 12;
      k = tone % 12;
      if (k < 6) begin
        low_prb = (p == 0) ? 0 : p - 1;
        high_prb = p;
      end else begin
        low_prb = p;
        high_prb = (p == PRBS - 1) ? p : p + 1;
      end
      low = estimate(low_prb, antenna, port, quadrature);
      high = estimate(high_prb, antenna, port, quadrature);
      return low + (((high - low) * interp_weight(k)) >>> 5);
    endfunction

    function int saturate(int value);
      if (value > 65535) return 65535;
      if (value < -65535) return -65535;
      return value;
    endfunction

    function void accumulate(bit [127:0] data, int tone);
      int p;
      int k;
      int k_prime;
      bit rs_tone;
      int i_value;
      int q_value;
      int g_i;
      int g_q;
      int u;
      int v;
      int r_i;
      int r_q;
      int d_i;
      int d_q;
      longint unsigned tone_energy [4];
      longint unsigned residual_energy [4];
      p = tone / 12;
      k = tone % 12;
      k_prime = k - k0;
      rs_tone = rs_symbol && (k_prime == 0 || k_prime == 1);
      if (rs_tone) begin
        u = gold[4 * p + 2 * k_prime] ? -1 : 1;
        v = gold[4 * p + 2 * k_prime + 1] ? -1 : 1;
      end
      for (int a = 0; a < 4; a++) begin
        i_value = int'($signed(data[32 * a +: 16]));
        q_value = int'($signed(data[32 * a + 16 +: 16]));
        tone_energy[a] = longint'(i_value) * i_value + longint'(q_value) * q_value;
        residual_energy[a] = 0;
        if (rs_tone) begin
          if (k_prime == 0) begin
            g_i = interpolate(tone, a, 0, 0) + interpolate(tone, a, 1, 0);
            g_q = interpolate(tone, a, 0, 1) + interpolate(tone, a, 1, 1);
          end else begin
            g_i = interpolate(tone, a, 0, 0) - interpolate(tone, a, 1, 0);
            g_q = interpolate(tone, a, 0, 1) - interpolate(tone, a, 1, 1);
          end
          r_i = (g_i * u - g_q * v) * (1 << shift);
          r_q = (g_i * v + g_q * u) * (1 << shift);
          d_i = saturate(i_value - r_i);
          d_q = saturate(q_value - r_q);
          residual_energy[a] = longint'(d_i) * d_i + longint'(d_q) * d_q;
        end
      end
      for (int j = 0; j < N_ACC; j++) begin
        if (!row[j][0] || !set_prbs[j][p]) begin
          continue;
        end
        for (int a = 0; a < 4; a++) begin
          acc[j][a] = (acc[j][a] + tone_energy[a]) & 64'hFFF_FFFF_FFFF;
          acc[j][4 + a] = (acc[j][4 + a] + residual_energy[a]) & 64'hFFF_FFFF_FFFF;
        end
      end
    endfunction

    // TONE INPUT
    // Called for every accepted tone, in order, with the cycle of its acceptance.
    // The check of a tone ends one cycle after its acceptance, so the tone accepted
    // in the cycle after an offending one is dropped, whatever its index.
    function void tone(bit [127:0] data, bit [23:0] user, bit last, longint at_cycle);
      int index;
      index = user[11:0];
      if (at_cycle == error_cycle + 1) begin
        dropped_count++;
        return;
      end
      if (index == 0 && stream != STREAM_SYMBOL) begin
        start_symbol(user[20:16], user[15:12], at_cycle);
        if (stream != STREAM_SYMBOL) begin
          return;
        end
        if (last) begin
          discard(at_cycle);
          return;
        end
        accumulate(data, 0);
        next_tone = 1;
        return;
      end
      if (stream != STREAM_SYMBOL) begin
        dropped_count++;
        return;
      end
      if (index != next_tone || last != (index == LAST_TONE)) begin
        discard(at_cycle);
        return;
      end
      accumulate(data, index);
      if (index == LAST_TONE) begin
        window_end(1, at_cycle);
        stream = STREAM_IDLE;
      end else begin
        next_tone++;
      end
    endfunction

    // Window record whose SNAP_INFO fields match, newest first.
    function cli_window find_window(int slot_index, int symbol_index, bit discarded);
      for (int i = windows.size() - 1; i >= 0; i--) begin
        if (windows[i].slot == slot_index && windows[i].symbol == symbol_index && windows[i].discarded == discarded) begin
          return windows[i];
        end
      end
      return null;
    endfunction

  endclass

endpackage

// Tone stream slave, stream checks, symbol framing and the per-tone control pipeline.
module cli_ingest
  import cli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // TONE STREAM
  input  logic tone_tvalid,
  output logic tone_tready,
  input  logic [23:0] tone_tuser,
  input  logic tone_tlast,

  // CONFIGURATION
  input  logic cfg_enable,
  input  logic bist_busy,
  input  logic [3:0] cfg_rs_k0,
  input  logic [13:0] cfg_rs_symbols,

  // SYMBOL PREPARATION
  input  logic est_ok,                         // estimates of the next symbol are loaded
  input  logic est_completing,                 // a page completes at this edge
  input  logic [2:0] est_shift,                // page shift of the symbol
  input  logic [N_ACC-1:0] row_en,
  output logic prep_row,                       // schedule row and Gold start at this edge
  output logic [3:0] peek_symbol,
  output logic [4:0] peek_slot,
  output logic nonsuccessor,
  output logic symbol_started,                 // one cycle after the acceptance of tone 0
  output logic symbol_stop,                    // one cycle after a symbol ended, was discarded or was given up
  output logic symbol_active,
  output logic est_prep_enable,

  // WINDOW EVENTS
  output logic window_request,
  input  logic window_ack,
  output logic window_discard,
  output logic [3:0] window_symbol,            // held until the next symbol start
  output logic [4:0] window_slot,
  output logic window_closed,                  // a window ends at this edge
  output logic last_accept,                    // the expected last tone is accepted at this edge
  output logic closeall_request,               // one cycle after a symbol start that is no successor
  output logic stream_error,

  // EXPECTED TONE
  output logic [4:0] weight,                   // W[k], zero at the band edges
  output logic est_shift_pair,                 // tone (p, 5) taken, p above 0
  output logic est_load_upper,                 // and p below 272
  output logic est_upper_even,

  // STAGE CONTROLS
  output logic est_read,                       // stage 1
  output logic [8:0] est_read_prb,
  output logic kprime_s2,
  output logic gold_advance,                   // stage 2
  output logic [2:0] shift_s3,
  output logic lookup_valid,                   // stage 6
  output logic [3:0] lookup_block,
  output logic [5:0] lookup_offset,
  output logic lookup_block_first,
  output logic lookup_resid,
  output logic [N_ACC-1:0] lookup_en,
  output logic first_s6,
  output logic valid_s7,
  output logic valid_s8,
  output logic high_last,                      // the last tone of a legal symbol is in stage 8

  output logic busy);

  typedef enum logic [1:0] {
    WAIT = 2'd0,
    PREP = 2'd1,
    RUN = 2'd2
  } state_t;

  localparam logic [11:0] LAST_INDEX = 12'(N_TONE - 1);
  localparam logic [8:0] LAST_PRB = 9'(N_PRB - 1);
  localparam logic [5:0] LAST_OFFSET = 6'(MASK_PRBS - 1);

  state_t state;
  logic tready;
  logic [1:0] prep_step;
  logic dead;                                  // the symbol is already discarded
  logic stream_error_q;

  logic prev_valid;
  logic [3:0] prev_symbol;
  logic [4:0] prev_slot;
  logic [3:0] current_symbol;
  logic [4:0] current_slot;
  logic [3:0] rs_k0;
  logic rs_symbol;
  logic [15:0] rs_symbols_wide;

  logic [11:0] exp_index;
  logic [8:0] exp_prb;
  logic [3:0] exp_k;
  logic [3:0] exp_block;
  logic [5:0] exp_offset;
  logic exp_last;
  logic exp_first;

  // stream check, one cycle after acceptance
  logic check_valid;
  logic [11:0] check_index;
  logic [11:0] check_expected;
  logic check_tlast;
  logic check_last;
  logic bad;

  logic accept;
  logic run_accept;
  logic enabled;
  logic [11:0] tone_index;
  logic [3:0] tone_symbol;
  logic [4:0] tone_slot;
  logic tone_zero;
  logic fields_legal;
  logic ready_always;
  logic ready_unless_zero;
  logic prep_ready;
  logic symbol_start;
  logic discard;
  logic legal_end;
  logic stop;
  logic illegal_tone0;
  logic [3:0] k_next;
  logic [8:0] prb_next;
  logic [3:0] block_next;
  logic [5:0] offset_next;
  logic successor;
  logic [4:0] slot_after_prev;
  logic [3:0] rs_k1;

  // STAGE REGISTERS
  logic [8:1] valid;
  logic [6:1] first;
  logic [8:1] last;
  logic [6:1] resid;
  logic [2:1] kprime;
  logic [2:1] k11;
  logic [3:1][2:0] shift;
  logic [6:1][3:0] block;
  logic [6:1][5:0] offset;
  logic [6:1] block_first;
  logic [6:1][N_ACC-1:0] en;
  logic [6:1] tag;
  logic s1_k0;
  logic [8:0] s1_prb;
  logic symbol_tag;
  logic [1:0] killed;

  // Interpolation weights W[k] in 1/32.
  function automatic logic [4:0] weight_of(input logic [3:0] k);
    case (k)
      4'd0: weight_of = 5'd17;
      4'd1: weight_of = 5'd20;
      4'd2: weight_of = 5'd23;
      4'd3: weight_of = 5'd25;
      4'd4: weight_of = 5'd28;
      4'd5: weight_of = 5'd31;
      4'd6: weight_of = 5'd1;
      4'd7: weight_of = 5'd4;
      4'd8: weight_of = 5'd7;
      4'd9: weight_of = 5'd9;
      4'd10: weight_of = 5'd12;
      default: weight_of = 5'd15;
    endcase
  endfunction

  // Tones below the centre of PRB 0 and above that of PRB 272 take the edge estimate alone.
  function automatic logic band_edge(input logic [8:0] prb, input logic [3:0] k);
    band_edge = ((prb == 9'd0) && (k < 4'd6)) || ((prb == LAST_PRB) && (k >= 4'd6));
  endfunction

  // DECODE
  assign rs_symbols_wide = {2'b0, cfg_rs_symbols};
  assign tone_index = tone_tuser[11:0];
  assign tone_symbol = tone_tuser[15:12];
  assign tone_slot = tone_tuser[20:16];
  assign tone_zero = (tone_index == 12'd0);
  assign fields_legal = (tone_symbol <= 4'd13) && (tone_slot <= 5'd19);
  assign enabled = cfg_enable && !bist_busy;

  // A ready from a register still shows for one edge after a core reset starts, so the reset gates it.
  // A tone 0 inside a symbol is refused at once, since it starts the next symbol. This is the one input that
  // reaches tone_tready through gates, about three levels from tone_tuser.
  assign ready_always = tready && (((state == RUN) && exp_first) || ((state != RUN) && enabled));
  assign ready_unless_zero = tready && (state == RUN) && !exp_first;
  assign tone_tready = rst_n && (ready_always || (ready_unless_zero && !tone_zero));
  assign accept = tone_tvalid && tone_tready;

  // tready is always set in RUN. A refused tone 0 still steps the counters and enters the check, where it fails, so
  // it discards its symbol without a path from the input to more than the ready.
  assign run_accept = (state == RUN) && tone_tvalid;

  // STREAM CHECK
  // The index and tlast of a tone are checked in the cycle after it is taken, because the input arrives too late
  // for a 12-bit compare. tready stays high for that cycle, and a tone taken then is dropped with its symbol.
  always_ff @(posedge clk) begin
    check_index <= tone_index;
    check_tlast <= tone_tlast;
    check_expected <= exp_index;
    check_last <= exp_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= run_accept;
    end
  end

  assign bad = check_valid && ((check_index != check_expected) || (check_tlast != check_last));

  // FRAMING EVENTS
  // A page completed by the edge that raises tready changes the page of the next symbol, so the raise waits.
  // Two cycles after the row is latched leave time for up to six mask fetches before tone 0 reaches the lookup.
  assign prep_ready = (prep_step[1] == 1'b1) && est_ok && !est_completing;
  assign symbol_start = run_accept && exp_first;
  assign discard = bad && !dead;
  assign legal_end = check_valid && check_last && !bad && !dead;
  assign illegal_tone0 = (state == WAIT) && accept && tone_zero;
  assign prep_row = (state == PREP) && (prep_step == 2'd0) && !window_request && enabled;
  assign stop = legal_end || discard || ((state == PREP) && !enabled);
  assign symbol_active = ((state == PREP) && (prep_step != 2'd0)) || (state == RUN);
  assign est_prep_enable = (state != RUN);
  assign window_closed = legal_end || discard;
  assign last_accept = run_accept && exp_last;

  // SUCCESSOR
  assign slot_after_prev = (prev_slot == 5'd19) ? 5'd0 : (prev_slot + 5'd1);
  assign successor = (prev_symbol == 4'd13) ? ((peek_symbol == 4'd0) && (peek_slot == slot_after_prev))
                                             : ((peek_symbol == (prev_symbol + 4'd1)) && (peek_slot == prev_slot));
  assign nonsuccessor = prev_valid && !successor;

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT;
      tready <= 1'b0;
      prep_step <= 2'd0;
    end else begin
      case (state)
        WAIT: begin
          if (accept) begin
            tready <= 1'b0;
          end else if (tone_tvalid && enabled) begin
            if (!tone_zero || !fields_legal) begin
              tready <= 1'b1;
            end else begin
              state <= PREP;
              prep_step <= 2'd0;
            end
          end else begin
            tready <= 1'b0;
          end
        end
        PREP: begin
          if (!enabled) begin
            state <= WAIT;
            prep_step <= 2'd0;
          end else if (prep_step == 2'd0) begin
            if (!window_request) begin
              prep_step <= 2'd1;
            end
          end else begin
            if (prep_step != 2'd3) begin
              prep_step <= prep_step + 2'd1;
            end
            if (prep_ready) begin
              state <= RUN;
              tready <= 1'b1;
            end
          end
        end
        default: begin
          if ((run_accept && exp_last) || (bad && !dead)) begin
            tready <= 1'b0;
            state <= WAIT;
          end
        end
      endcase
    end
  end

  // PEEKED AND CURRENT SYMBOL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peek_symbol <= 4'd0;
      peek_slot <= 5'd0;
      prev_valid <= 1'b0;
      prev_symbol <= 4'd0;
      prev_slot <= 5'd0;
      current_symbol <= 4'd0;
      current_slot <= 5'd0;
      rs_k0 <= 4'd0;
      rs_symbol <= 1'b0;
    end else begin
      if ((state == WAIT) && !accept) begin
        peek_symbol <= tone_symbol;
        peek_slot <= tone_slot;
      end
      if (prep_row) begin
        rs_k0 <= cfg_rs_k0;
        rs_symbol <= rs_symbols_wide[peek_symbol];
      end
      if (symbol_started) begin
        prev_valid <= 1'b1;
        prev_symbol <= peek_symbol;
        prev_slot <= peek_slot;
        current_symbol <= peek_symbol;
        current_slot <= peek_slot;
      end
    end
  end

  // WINDOW REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_request <= 1'b0;
      window_discard <= 1'b0;
      dead <= 1'b0;
      symbol_started <= 1'b0;
      closeall_request <= 1'b0;
      symbol_stop <= 1'b0;
      stream_error_q <= 1'b0;
    end else begin
      if (window_closed) begin
        window_request <= 1'b1;
        window_discard <= discard;
      end else if (window_ack) begin
        window_request <= 1'b0;
      end
      if (symbol_start) begin
        dead <= 1'b0;
      end else if (discard || legal_end) begin
        dead <= 1'b1;
      end
      symbol_started <= symbol_start;
      closeall_request <= symbol_start && nonsuccessor;
      symbol_stop <= stop;
      stream_error_q <= discard || illegal_tone0;
    end
  end

  assign window_symbol = current_symbol;
  assign window_slot = current_slot;
  assign stream_error = stream_error_q;

  // EXPECTED TONE POSITION
  assign k_next = (exp_k == 4'd11) ? 4'd0 : (exp_k + 4'd1);
  assign prb_next = (exp_k == 4'd11) ? (exp_prb + 9'd1) : exp_prb;
  assign offset_next = (exp_k != 4'd11) ? exp_offset : ((exp_offset == LAST_OFFSET) ? 6'd0 : (exp_offset + 6'd1));
  assign block_next = ((exp_k == 4'd11) && (exp_offset == LAST_OFFSET)) ? (exp_block + 4'd1) : exp_block;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_index <= 12'd0;
      exp_prb <= 9'd0;
      exp_k <= 4'd0;
      exp_block <= 4'd0;
      exp_offset <= 6'd0;
      exp_last <= 1'b0;
      exp_first <= 1'b1;
      weight <= 5'd0;
    end else if (run_accept) begin
      exp_index <= exp_index + 12'd1;
      exp_prb <= prb_next;
      exp_k <= k_next;
      exp_block <= block_next;
      exp_offset <= offset_next;
      exp_last <= (exp_index == (LAST_INDEX - 12'd1));
      exp_first <= 1'b0;
      weight <= band_edge(prb_next, k_next) ? 5'd0 : weight_of(k_next);
    end else if (state != RUN) begin
      exp_index <= 12'd0;
      exp_prb <= 9'd0;
      exp_k <= 4'd0;
      exp_block <= 4'd0;
      exp_offset <= 6'd0;
      exp_last <= 1'b0;
      exp_first <= 1'b1;
      weight <= 5'd0;
    end
  end

  // The estimate pair moves on as tone (p, 5) is taken. PRB 0 keeps the pair (0, 1), and PRB 272 ends with (272, 272).
  assign est_shift_pair = run_accept && (exp_k == 4'd5) && (exp_prb != 9'd0);
  assign est_load_upper = est_shift_pair && (exp_prb != LAST_PRB);
  assign est_upper_even = exp_prb[0];

  // CONTROL PIPELINE
  // A tone enters stage 1 unchecked. Stage 2 drops it when its check fails or its symbol was discarded before.
  assign rs_k1 = rs_k0 + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:2], valid[1] && !bad && !dead, run_accept};
    end
  end

  always_ff @(posedge clk) begin
    first[1] <= exp_first;
    last[1] <= exp_last;
    resid[1] <= rs_symbol && ((exp_k == rs_k0) || (exp_k == rs_k1));
    kprime[1] <= (exp_k == rs_k1);
    k11[1] <= (exp_k == 4'd11);
    shift[1] <= est_shift;
    block[1] <= exp_block;
    offset[1] <= exp_offset;
    block_first[1] <= (exp_k == 4'd0) && (exp_offset == 6'd0);
    en[1] <= row_en;
    tag[1] <= symbol_start ? !symbol_tag : symbol_tag;
    s1_k0 <= (exp_k == 4'd0);
    s1_prb <= exp_prb;
    first[6:2] <= first[5:1];
    last[8:2] <= last[7:1];
    resid[6:2] <= resid[5:1];
    kprime[2] <= kprime[1];
    k11[2] <= k11[1];
    shift[3:2] <= shift[2:1];
    block[6:2] <= block[5:1];
    offset[6:2] <= offset[5:1];
    block_first[6:2] <= block_first[5:1];
    en[6:2] <= en[5:1];
    tag[6:2] <= tag[5:1];
  end

  // DISCARDED TONES
  // Tones of a discarded symbol still in the pipeline must not move the mask buffers or start fetches,
  // so each symbol carries a tag and a discard kills its tag until that tag starts a symbol again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbol_tag <= 1'b0;
      killed <= 2'b0;
    end else begin
      if (symbol_start) begin
        symbol_tag <= !symbol_tag;
        killed[!symbol_tag] <= 1'b0;
      end
      if (discard) begin
        killed[symbol_start ? !symbol_tag : symbol_tag] <= 1'b1;
      end
    end
  end

  assign est_read = valid[1] && s1_k0 && (s1_prb != LAST_PRB);
  assign est_read_prb = s1_prb + 9'd1;
  assign kprime_s2 = kprime[2];
  assign gold_advance = valid[2] && k11[2];
  assign shift_s3 = shift[3];
  assign lookup_valid = valid[6] && !killed[tag[6]];
  assign lookup_block = block[6];
  assign lookup_offset = offset[6];
  assign lookup_block_first = block_first[6];
  assign lookup_resid = resid[6];
  assign lookup_en = en[6];
  assign first_s6 = first[6];
  assign valid_s7 = valid[7];
  assign valid_s8 = valid[8];
  assign high_last = valid[8] && last[8];

  assign busy = (state != WAIT) || window_request || check_valid || stream_error_q || (valid != '0);

endmodule

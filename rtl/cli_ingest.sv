// Tone stream slave, stream checks, symbol framing and the per-tone control pipeline.
module cli_ingest
  import cli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                          // registered copy of the core reset
  input  logic port_rst_n,                     // core reset, asserted asynchronously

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
  output logic symbol_started,                 // two cycles after the acceptance of tone 0
  output logic symbol_stop,                    // one cycle after a symbol ended, was discarded or was given up
  output logic symbol_active,
  output logic est_prep_enable,

  // WINDOW EVENTS
  output logic window_request,
  input  logic window_ack,
  output logic window_discard,
  output logic [3:0] window_symbol,            // held until the next symbol start
  output logic [4:0] window_slot,
  output logic window_closed,                  // one cycle after a window ended
  output logic last_seen,                      // the expected last tone, accepted one edge before this one
  output logic closeall_request,               // one cycle after a symbol start that is no successor
  output logic stream_error,

  // STAGE 1 TONE
  output logic [4:0] weight,                   // W[k], zero at the band edges
  output logic est_shift_pair,                 // tone (p, 5), p above 0
  output logic est_load_upper,                 // and p below 272
  output logic [N_ANT-1:0] est_upper_even,     // a copy for each lane
  output logic est_read,
  output logic [8:0] est_read_prb,

  // STAGE CONTROLS
  output logic kprime_s2,
  output logic [2:0] shift_s3,
  output logic gold_advance,                   // stage 3
  output logic kprime_s3,
  output logic lookup_valid,                   // stage 7
  output logic [3:0] lookup_block,
  output logic [5:0] lookup_offset,
  output logic lookup_block_first,
  output logic lookup_resid,
  output logic [N_ACC-1:0] lookup_en,
  output logic first_s7,
  output logic valid_s8,
  output logic valid_s9,
  output logic sums_final,                     // the last tone of a legal symbol has left stage 9

  output logic busy);

  typedef enum logic [1:0] {
    IDLE = 2'd0,
    PREP = 2'd1,
    RUN = 2'd2
  } state_t;

  localparam logic [11:0] LAST_INDEX = 12'(N_TONE - 1);
  localparam logic [8:0] LAST_PRB = 9'(N_PRB - 1);
  localparam logic [5:0] LAST_OFFSET = 6'(MASK_PRBS - 1);

  state_t state;
  logic tready;
  logic [1:0] prep_step;
  logic stream_error_q;
  logic after_discard;                         // the tone taken with a discard is dropped without a check

  // input register
  logic in_valid;
  logic in_take;
  logic [11:0] in_index;
  logic [3:0] in_symbol;
  logic [4:0] in_slot;
  logic in_last;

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
  logic exp_first;
  logic exp_last;
  logic exp_before_last;

  logic enabled;
  logic accept;
  logic run_take;
  logic waiting;
  logic in_zero;
  logic in_fields_legal;
  logic drop_waiting;
  logic start_waiting;
  logic port_last;
  logic ends_here;
  logic bad;
  logic symbol_start;
  logic discard;
  logic legal_end;
  logic stop;
  logic illegal_tone0;
  logic prep_ready;
  logic [3:0] k_next;
  logic [8:0] prb_next;
  logic [3:0] block_next;
  logic [5:0] offset_next;
  logic successor;
  logic [4:0] slot_after_prev;
  logic [3:0] rs_k1;

  // STAGE REGISTERS
  logic [10:2] valid;
  logic [7:2] first;
  logic [10:2] last;
  logic [7:2] resid;
  logic [3:2] kprime;
  logic k11_s2;
  logic k11_s3;
  logic [3:2][2:0] shift;
  logic [7:2][3:0] block;
  logic [7:2][5:0] offset;
  logic [7:2] block_first;
  logic [7:2][N_ACC-1:0] en;
  logic [7:2] tag;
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

  // INPUT REGISTER
  // Every decision is taken on this copy of the port, one cycle after acceptance. While tone_tready is low the
  // source holds the waiting tone, so the copy also shows the tone that the next acceptance will take.
  assign accept = tone_tvalid && tone_tready;

  always_ff @(posedge clk) begin
    in_index <= tone_tuser[11:0];
    in_symbol <= tone_tuser[15:12];
    in_slot <= tone_tuser[20:16];
    in_last <= tone_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_take <= 1'b0;
    end else begin
      in_valid <= tone_tvalid;
      in_take <= accept;
    end
  end

  // DECODE
  assign rs_symbols_wide = {2'b0, cfg_rs_symbols};
  assign enabled = cfg_enable && !bist_busy;
  assign in_zero = (in_index == 12'd0);
  assign in_fields_legal = (in_symbol <= 4'd13) && (in_slot <= 5'd19);
  assign waiting = in_valid && !in_take && !tready;
  assign drop_waiting = (state == IDLE) && enabled && waiting && !(in_zero && in_fields_legal);
  assign start_waiting = (state == IDLE) && enabled && waiting && in_zero && in_fields_legal;
  assign run_take = (state == RUN) && in_take;

  // STREAM CHECK
  // The tone in the input register is checked against the expected one. A failed check discards the symbol, and
  // the tone that the same edge accepts is dropped with it.
  assign bad = run_take && ((in_index != exp_index) || (in_last != exp_last));
  assign symbol_start = run_take && exp_first;
  assign discard = bad;
  assign legal_end = run_take && exp_last && !bad;
  assign illegal_tone0 = (state == IDLE) && in_take && in_zero && !in_fields_legal && !after_discard;
  assign last_seen = run_take && exp_last;

  // The tone at the port is the expected last one when the symbol has taken all tones before it. A last tone with
  // its tone_tlast closes tone_tready at once, because the next tone 0 needs a preparation first.
  assign port_last = in_take ? exp_before_last : exp_last;
  assign ends_here = tone_tvalid && port_last && tone_tlast;

  // FRAMING EVENTS
  // A page completed by the edge that raises tready changes the page of the next symbol, so the raise waits.
  // Two cycles after the row is latched leave time for the mask fetches of the first block.
  assign prep_ready = (prep_step[1] == 1'b1) && est_ok && !est_completing;
  assign prep_row = (state == PREP) && (prep_step == 2'd0) && !window_request && enabled;
  assign stop = legal_end || discard || ((state == PREP) && !enabled);
  assign symbol_active = ((state == PREP) && (prep_step != 2'd0)) || (state == RUN);
  assign est_prep_enable = (state != RUN);

  // SUCCESSOR
  assign slot_after_prev = (prev_slot == 5'd19) ? 5'd0 : (prev_slot + 5'd1);
  assign successor = (prev_symbol == 4'd13) ? ((peek_symbol == 4'd0) && (peek_slot == slot_after_prev))
                                             : ((peek_symbol == (prev_symbol + 4'd1)) && (peek_slot == prev_slot));
  assign nonsuccessor = prev_valid && !successor;

  // STATE
  // Outside a symbol a waiting tone with a non-zero index, or a tone 0 with fields out of range, gets tready for
  // one cycle and is dropped. A legal tone 0 waits while the symbol is prepared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      tready <= 1'b0;
      prep_step <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          tready <= drop_waiting;
          if (start_waiting) begin
            state <= PREP;
            prep_step <= 2'd0;
          end
        end
        PREP: begin
          if (!enabled) begin
            state <= IDLE;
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
          if (bad || legal_end) begin
            state <= IDLE;
          end
          tready <= !bad && !legal_end && !ends_here;
        end
      endcase
    end
  end

  // The ready from a register still shows for one edge after a core reset starts, so the reset gates it.
  assign tone_tready = port_rst_n && tready;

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
      if (start_waiting) begin
        peek_symbol <= in_symbol;
        peek_slot <= in_slot;
      end
      if (prep_row) begin
        rs_k0 <= cfg_rs_k0;
        rs_symbol <= rs_symbols_wide[peek_symbol];
      end
      if (bist_busy) begin
        prev_valid <= 1'b0;
      end else if (symbol_started) begin
        prev_valid <= 1'b1;
      end
      if (symbol_start) begin
        current_symbol <= peek_symbol;
        current_slot <= peek_slot;
      end
      if (symbol_started) begin
        prev_symbol <= peek_symbol;
        prev_slot <= peek_slot;
      end
    end
  end

  // WINDOW REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_request <= 1'b0;
      window_discard <= 1'b0;
      symbol_started <= 1'b0;
      window_closed <= 1'b0;
      closeall_request <= 1'b0;
      symbol_stop <= 1'b0;
      stream_error_q <= 1'b0;
      after_discard <= 1'b0;
    end else begin
      if (legal_end || discard) begin
        window_request <= 1'b1;
        window_discard <= discard;
      end else if (window_ack) begin
        window_request <= 1'b0;
      end
      symbol_started <= symbol_start;
      window_closed <= legal_end || discard;
      closeall_request <= symbol_start && nonsuccessor;
      symbol_stop <= stop;
      stream_error_q <= discard || illegal_tone0;
      after_discard <= discard;
    end
  end

  assign window_symbol = current_symbol;
  assign window_slot = current_slot;
  assign stream_error = stream_error_q;

  // EXPECTED TONE POSITION
  // These describe the tone in the input register, or the next one to come when the register holds none.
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
      exp_first <= 1'b1;
      exp_last <= 1'b0;
      exp_before_last <= 1'b0;
      weight <= 5'd0;
      est_upper_even <= '0;
    end else if (run_take) begin
      exp_index <= exp_index + 12'd1;
      exp_prb <= prb_next;
      exp_k <= k_next;
      exp_block <= block_next;
      exp_offset <= offset_next;
      exp_first <= 1'b0;
      exp_last <= exp_before_last;
      exp_before_last <= (exp_index == (LAST_INDEX - 12'd2));
      weight <= band_edge(prb_next, k_next) ? 5'd0 : weight_of(k_next);
      est_upper_even <= {N_ANT{prb_next[0]}};
    end else if (state != RUN) begin
      exp_index <= 12'd0;
      exp_prb <= 9'd0;
      exp_k <= 4'd0;
      exp_block <= 4'd0;
      exp_offset <= 6'd0;
      exp_first <= 1'b1;
      exp_last <= 1'b0;
      exp_before_last <= 1'b0;
      weight <= 5'd0;
      est_upper_even <= '0;
    end
  end

  // STAGE 1 ESTIMATE CONTROL
  // The estimate pair moves on after tone (p, 5). PRB 0 keeps the pair (0, 1), and PRB 272 ends with (272, 272).
  // PRB p+1 is read at the first tone of PRB p.
  assign est_shift_pair = run_take && (exp_k == 4'd5) && (exp_prb != 9'd0);
  assign est_load_upper = est_shift_pair && (exp_prb != LAST_PRB);
  assign est_read = run_take && (exp_k == 4'd0) && (exp_prb != LAST_PRB);
  assign est_read_prb = exp_prb + 9'd1;

  // CONTROL PIPELINE
  // A tone leaves stage 1 only when its check passed.
  assign rs_k1 = rs_k0 + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:2], run_take && !bad};
    end
  end

  always_ff @(posedge clk) begin
    first[2] <= exp_first;
    last[2] <= exp_last;
    resid[2] <= rs_symbol && ((exp_k == rs_k0) || (exp_k == rs_k1));
    kprime[2] <= (exp_k == rs_k1);
    k11_s2 <= (exp_k == 4'd11);
    shift[2] <= est_shift;
    block[2] <= exp_block;
    offset[2] <= exp_offset;
    block_first[2] <= (exp_k == 4'd0) && (exp_offset == 6'd0);
    en[2] <= row_en;
    tag[2] <= symbol_start ? !symbol_tag : symbol_tag;
    first[7:3] <= first[6:2];
    last[10:3] <= last[9:2];
    resid[7:3] <= resid[6:2];
    kprime[3] <= kprime[2];
    k11_s3 <= k11_s2;
    shift[3] <= shift[2];
    block[7:3] <= block[6:2];
    offset[7:3] <= offset[6:2];
    block_first[7:3] <= block_first[6:2];
    en[7:3] <= en[6:2];
    tag[7:3] <= tag[6:2];
  end

  // DISCARDED TONES
  // Tones of a discarded symbol still in the pipeline must not move the mask buffers, start fetches or step the
  // Gold generator, so each symbol carries a tag and a discard kills its tag until that tag starts a symbol again.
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

  assign kprime_s2 = kprime[2];
  assign shift_s3 = shift[3];
  assign kprime_s3 = kprime[3];
  assign gold_advance = valid[3] && !killed[tag[3]] && k11_s3;
  assign lookup_valid = valid[7] && !killed[tag[7]];
  assign lookup_block = block[7];
  assign lookup_offset = offset[7];
  assign lookup_block_first = block_first[7];
  assign lookup_resid = resid[7];
  assign lookup_en = en[7];
  assign first_s7 = first[7];
  assign valid_s8 = valid[8];
  assign valid_s9 = valid[9];
  assign sums_final = valid[10] && last[10];

  assign busy = (state != IDLE) || run_take || window_request || stream_error_q || (valid != '0);

endmodule

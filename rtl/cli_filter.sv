// L1 filter: occasion average, first-order IIR per resource and antenna in the state RAM, and the report queue.
module cli_filter
  import cli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,                          // registered copy of the core reset
  input  logic port_rst_n,                     // core reset, asserted asynchronously
  input  logic test_mode,
  input  logic scan_en,

  // OCCASIONS
  input  logic occasion_valid,
  output logic occasion_ready,
  input  logic [$clog2(N_ACC)-1:0] occasion_set,
  input  logic [5:0] occasion_resource,
  input  logic [16:0] occasion_recip,
  input  logic occasion_invalid,
  output logic [$clog2(N_ACC)-1:0] partial_set,
  output logic partial_rotate,
  output logic partial_hold,
  input  logic [55:0] partial_data,

  // CONFIGURATION
  input  logic [3:0] cfg_filter_k,
  input  logic filter_clear,
  input  logic bist_busy,

  // REPORTS
  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [63:0] rpt_data,

  // BIST
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic bist_fail,

  output logic busy);

  typedef enum logic [3:0] {
    IDLE = 4'd0,
    READ = 4'd1,
    VALUE = 4'd2,
    MULTIPLY = 4'd3,
    ADD_PRODUCT = 4'd4,
    NEW_STATE = 4'd5,
    UPDATE_LOAD = 4'd6,
    SUBTRACT = 4'd7,
    SHIFT = 4'd8,
    ADD_STATE = 4'd9,
    PUSH = 4'd10,
    WRITE = 4'd11,
    FINISH = 4'd12
  } state_t;

  localparam int DEPTH = 17;                   // 16 words beyond the one on the port
  localparam int WORD_W = 58;                  // resource, antenna, kind, invalid, value

  state_t state;
  logic [$clog2(N_ACC)-1:0] occasion_set_q;
  logic [1:0] antenna;
  logic kind;
  logic [4:0] count;
  logic [2:0] reads;
  logic [5:0] resource;
  logic [16:0] recip;
  logic invalid;
  logic [3:0] shift;
  logic resource_valid;
  logic cleared;
  logic [63:0] valid_bits;

  logic [63:0] x;
  logic [63:0] y;
  logic carry;
  logic [55:0] multiplicand;
  logic [16:0] multiplier;
  logic [63:0] keep_total;

  logic [63:0] state_old;
  logic [63:0] addend;
  logic [63:0] step_sum;
  logic [63:0] step_carry;
  logic [16:0] digit;
  logic digit_subtract;
  logic [47:0] average;
  logic [64:0] shifted;

  logic ram_ce;
  logic ram_we;
  logic [127:0] ram_rdata;

  logic push;
  logic queue_full;
  logic [WORD_W-1:0] push_word;
  logic [4:0] head;
  logic [4:0] tail;
  logic [4:0] head_next;
  logic [4:0] tail_next;
  logic [4:0] fill;
  logic [4:0] fill_next;
  logic not_empty;
  logic pop;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0][WORD_W-1:0] entry;
  logic [WORD_W-1:0] out_word;
  logic [WORD_W-1:0] second_word;
  logic [WORD_W-1:0] word_after_pop;
  logic [WORD_W-1:0] word_if_kept;

  // DATAPATH
  assign state_old = kind ? ram_rdata[127:64] : ram_rdata[63:0];

  // The carry-save multiplier shifts right and drops one product bit each step. After 17 steps x + y is
  // (partial * RECIP) >> 17 exactly, and the average is its upper part from bit 7.
  always_comb begin
    logic [63:0] majority;
    addend = multiplier[0] ? {8'b0, multiplicand} : 64'b0;
    step_sum = x ^ y ^ addend;
    majority = (x & y) | (x & addend) | (y & addend);
    step_carry = majority;
  end

  assign digit_subtract = (state == SUBTRACT);
  assign digit = {1'b0, x[15:0]} + {1'b0, digit_subtract ? ~y[15:0] : y[15:0]} + {16'b0, carry};
  assign average = (x[63:55] != 9'b0) ? {48{1'b1}} : x[54:7];
  assign shifted = $signed({!carry, x}) >>> shift;

  // SEQUENCE
  assign occasion_ready = (state == IDLE);
  assign partial_set = occasion_set_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      antenna <= 2'd0;
      kind <= 1'b0;
      count <= 5'd0;
      reads <= 3'd0;
      partial_hold <= 1'b0;
      partial_rotate <= 1'b0;
      cleared <= 1'b0;
      valid_bits <= 64'b0;
    end else begin
      partial_rotate <= (state == VALUE) && !invalid;
      if (filter_clear || bist_busy) begin
        valid_bits <= 64'b0;
        cleared <= 1'b1;
      end
      case (state)
        IDLE: begin
          if (occasion_valid) begin
            cleared <= 1'b0;
            partial_hold <= !occasion_invalid;
            reads <= 3'd0;
            antenna <= 2'd0;
            kind <= 1'b0;
            state <= READ;
          end
        end
        READ: begin
          state <= VALUE;
        end
        VALUE: begin
          if (invalid) begin
            state <= PUSH;
          end else begin
            count <= 5'd0;
            reads <= reads + 3'd1;
            state <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          count <= count + 5'd1;
          // The set is let go once its eighth rotation, which runs two cycles behind the read, is done.
          if ((reads == 3'd0) && (count == 5'd2)) begin
            partial_hold <= 1'b0;
          end
          if (count == 5'd16) begin
            count <= 5'd0;
            state <= ADD_PRODUCT;
          end
        end
        ADD_PRODUCT: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            count <= 5'd0;
            state <= resource_valid ? UPDATE_LOAD : NEW_STATE;
          end
        end
        NEW_STATE: begin
          state <= PUSH;
        end
        UPDATE_LOAD: begin
          state <= SUBTRACT;
        end
        SUBTRACT: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            count <= 5'd0;
            state <= SHIFT;
          end
        end
        SHIFT: begin
          state <= ADD_STATE;
        end
        ADD_STATE: begin
          count <= count + 5'd1;
          if (count == 5'd3) begin
            count <= 5'd0;
            state <= PUSH;
          end
        end
        PUSH: begin
          if (!queue_full) begin
            if (!kind) begin
              kind <= 1'b1;
              state <= VALUE;
            end else begin
              state <= WRITE;
            end
          end
        end
        WRITE: begin
          antenna <= antenna + 2'd1;
          kind <= 1'b0;
          state <= (antenna == 2'd3) ? FINISH : READ;
        end
        default: begin
          if (!invalid && !cleared && !filter_clear && !bist_busy) begin
            valid_bits[resource] <= 1'b1;
          end
          state <= IDLE;
        end
      endcase
    end
  end

  // DATAPATH REGISTERS
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        occasion_set_q <= occasion_set;
        resource <= occasion_resource;
        recip <= occasion_recip;
        invalid <= occasion_invalid;
        shift <= cfg_filter_k;
        resource_valid <= valid_bits[occasion_resource] && !filter_clear && !bist_busy;
      end
      VALUE: begin
        multiplicand <= partial_data;
        multiplier <= recip;
        x <= (invalid && resource_valid) ? state_old : 64'b0;
        y <= 64'b0;
      end
      MULTIPLY: begin
        x <= {1'b0, step_sum[63:1]};
        y <= step_carry;
        multiplier <= {1'b0, multiplier[16:1]};
        carry <= 1'b0;
      end
      ADD_PRODUCT, SUBTRACT, ADD_STATE: begin
        x <= {digit[15:0], x[63:16]};
        y <= {16'b0, y[63:16]};
        carry <= digit[16];
      end
      NEW_STATE: begin
        x <= {average, 16'b0};
      end
      UPDATE_LOAD: begin
        x <= {average, 16'b0};
        y <= state_old;
        carry <= 1'b1;
      end
      SHIFT: begin
        x <= shifted[63:0];
        y <= state_old;
        carry <= 1'b0;
      end
      PUSH: begin
        if (!kind) begin
          keep_total <= x;
        end
      end
      default: begin
      end
    endcase
  end

  // STATE RAM
  // Word resource x 4 + antenna holds {residual state, total state}.
  assign ram_ce = (state == READ) || ((state == WRITE) && !invalid);
  assign ram_we = (state == WRITE);

  sram_256x128 u_ram (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ce(ram_ce),
    .we(ram_we),
    .addr({resource, antenna}),
    .wdata({x, keep_total}),
    .rdata(ram_rdata),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail));

  // REPORT QUEUE
  // The port word is a register that mirrors the head entry, with both of its next values prepared from registers,
  // so the late rpt_ready only picks one of them and moves the pointers.
  assign push = (state == PUSH) && !queue_full;
  assign queue_full = (fill == 5'(DEPTH));
  assign push_word = {resource, antenna, kind, invalid, x[63:16]};
  assign pop = not_empty && rpt_ready;
  assign head_next = (head == 5'(DEPTH - 1)) ? 5'd0 : (head + 5'd1);
  assign tail_next = (tail == 5'(DEPTH - 1)) ? 5'd0 : (tail + 5'd1);
  assign fill_next = fill + {4'b0, push} - {4'b0, pop};
  assign second_word = (head_next < 5'(DEPTH)) ? entry[head_next] : '0;
  assign word_after_pop = (fill > 5'd1) ? second_word : push_word;
  assign word_if_kept = not_empty ? out_word : push_word;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [WORD_W-1:0] word;

    clock_gate u_entry_gate (
      .clk(clk),
      .en(push && (tail == 5'(i))),
      .test_en(scan_en),
      .gclk(entry_clk[i]));

    always_ff @(posedge entry_clk[i]) begin
      word <= push_word;
    end

    assign entry[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 5'd0;
      tail <= 5'd0;
      fill <= 5'd0;
      not_empty <= 1'b0;
      out_word <= '0;
    end else begin
      if (push) begin
        tail <= tail_next;
      end
      if (pop) begin
        head <= head_next;
      end
      fill <= fill_next;
      not_empty <= (fill_next != 5'd0);
      out_word <= pop ? word_after_pop : word_if_kept;
    end
  end

  assign rpt_valid = not_empty && port_rst_n;
  assign rpt_data = {out_word[57:48], 6'b0, out_word[47:0]};

  assign busy = (state != IDLE) || not_empty;

endmodule

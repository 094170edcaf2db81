// Gold sequence of the serving CSI-RS, four bits per PRB, started from c_init past the first 1600 bits.
module cli_gold (
  input  logic clk,
  input  logic rst_n,

  // SYMBOL START
  input  logic start,                     // symbol and slot are stable from this cycle
  input  logic [4:0] slot,
  input  logic [3:0] symbol,
  input  logic [9:0] scrambling_id,

  // STAGE 2 TONE
  input  logic advance,                   // last tone of a PRB leaves stage 2
  input  logic kprime,
  output logic gold_x,                    // c(4p + 2k')
  output logic gold_y);                   // c(4p + 2k' + 1)

  // Matrices act on the 31-bit LFSR window, bit i holding x(n + i).
  function automatic logic [30:0][30:0] matrix_product(input logic [30:0][30:0] a, input logic [30:0][30:0] b);
    for (int i = 0; i < 31; i++) begin
      matrix_product[i] = '0;
      for (int j = 0; j < 31; j++) begin
        if (a[i][j]) begin
          matrix_product[i] = matrix_product[i] ^ b[j];
        end
      end
    end
  endfunction

  function automatic logic [30:0][30:0] step_power(input logic [30:0] taps, input int steps);
    logic [30:0][30:0] base;
    logic [30:0][30:0] result;
    for (int i = 0; i < 31; i++) begin
      base[i] = (i < 30) ? (31'b1 << (i + 1)) : taps;
      result[i] = 31'b1 << i;
    end
    for (int b = 0; b < 12; b++) begin
      if (steps[b]) begin
        result = matrix_product(result, base);
      end
      base = matrix_product(base, base);
    end
    step_power = result;
  endfunction

  function automatic logic [30:0] first_column(input logic [30:0][30:0] m);
    for (int i = 0; i < 31; i++) begin
      first_column[i] = m[i][0];
    end
  endfunction

  localparam int NC = 1600;
  localparam logic [30:0] X1_TAPS = 31'h9;          // x1(n+31) = x1(n+3) + x1(n)
  localparam logic [30:0] X2_TAPS = 31'hF;          // x2(n+31) = x2(n+3) + x2(n+2) + x2(n+1) + x2(n)
  localparam logic [30:0][30:0] X2_JUMP = step_power(X2_TAPS, NC);
  localparam logic [30:0] X1_START = first_column(step_power(X1_TAPS, NC));

  logic [2:0] stage_valid;
  logic [8:0] symbol_number;
  logic [9:0] id_s1;
  logic [9:0] id_s2;
  logic [19:0] product;
  logic [30:0] c_init;
  logic [30:0] x1;
  logic [30:0] x2;
  logic [3:0] x1_new;
  logic [3:0] x2_new;
  logic [3:0] sequence_bits;

  // C_INIT PIPELINE
  // c_init = 2^10 (14n + l + 1)(2 n_ID + 1) + n_ID. The product stays below 2^20, so no bit is lost mod 2^31.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    symbol_number <= {slot, 4'b0} - {3'b0, slot, 1'b0} + {5'b0, symbol} + 9'd1;
    id_s1 <= scrambling_id;
    product <= symbol_number * {id_s1, 1'b1};
    id_s2 <= id_s1;
    c_init <= {1'b0, product, id_s2};
  end

  // GENERATOR
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      x1_new[j] = x1[j+3] ^ x1[j];
      x2_new[j] = x2[j+3] ^ x2[j+2] ^ x2[j+1] ^ x2[j];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      x1 <= X1_START;
      for (int i = 0; i < 31; i++) begin
        x2[i] <= ^(c_init & X2_JUMP[i]);
      end
    end else if (advance) begin
      x1 <= {x1_new, x1[30:4]};
      x2 <= {x2_new, x2[30:4]};
    end
  end

  assign sequence_bits = x1[3:0] ^ x2[3:0];
  assign gold_x = kprime ? sequence_bits[2] : sequence_bits[0];
  assign gold_y = kprime ? sequence_bits[3] : sequence_bits[1];

endmodule

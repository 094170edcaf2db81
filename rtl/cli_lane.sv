// Per-antenna datapath: estimate interpolation, serving RS rebuild and subtraction, tone and residual energy.
module cli_lane (
  input  logic clk,
  input  logic scan_en,

  // TONE
  input  logic [31:0] tone_data,

  // ESTIMATES
  input  logic est_prep_load,             // PRB 0 and PRB 1 of the next symbol
  input  logic est_shift_pair,            // tone (p, 5) taken: the upper estimate becomes the lower one
  input  logic est_load_upper,            // and PRB p+1 becomes the upper one
  input  logic est_upper_even,            // PRB p+1 comes from the even bank
  input  logic [47:0] est_even_data,
  input  logic [47:0] est_odd_data,

  // TONE CONTROLS
  input  logic [4:0] weight,              // stage 1 tone, W[k], zero at the band edges
  input  logic kprime,                    // stage 2 tone, second tone of the CDM pair
  input  logic gold_x,                    // stage 3 tone
  input  logic gold_y,
  input  logic [2:0] est_shift,           // stage 3 tone

  // ENERGIES
  output logic [21:0] energy_total_low,   // stage 8
  output logic [21:0] energy_resid_low,
  output logic [9:0] energy_total_high,   // bits [31:22], stage 9
  output logic [10:0] energy_resid_high); // bits [32:22], stage 9

  logic lower_clk;
  logic upper_clk;
  logic [47:0] est_lower;
  logic [47:0] est_upper;

  logic [3:0][12:0] diff;
  logic [31:0] tone_s1;
  logic [31:0] tone_s2;
  logic [3:0][11:0] lower_s2;
  logic [3:0][12:0] diff_s2;
  logic [4:0] weight_s2;

  logic [3:0][11:0] interp;
  logic [31:0] tone_s3;
  logic [3:0][11:0] interp_s3;
  logic kprime_s3;
  logic [2:0] shift_s4;
  logic gold_x_s4;
  logic gold_y_s4;

  logic [1:0][12:0] combined;
  logic [31:0] tone_s4;
  logic [1:0][12:0] combined_s4;

  logic [1:0][18:0] rebuilt;
  logic [31:0] tone_s5;
  logic [1:0][18:0] rebuilt_s5;

  logic [1:0][15:0] resid_magnitude;
  logic [1:0][15:0] tone_magnitude;
  logic [1:0][15:0] resid_magnitude_s6;
  logic [1:0][15:0] tone_magnitude_s6;

  logic [1:0][1:0][15:0] high_high_s7;
  logic [1:0][1:0][15:0] high_low_s7;
  logic [1:0][1:0][15:0] low_low_s7;
  logic [1:0][24:0] low_sum;
  logic [1:0][21:0] low_s8;
  logic [1:0][2:0] carry_s8;
  logic [1:0][1:0][9:0] high_square_s8;
  logic [1:0][1:0][2:0] high_cross_s8;
  logic [1:0][10:0] high_sum;

  // ESTIMATE PAIR
  // The pair (p-1, p) serves tones k < 6 of PRB p and (p, p+1) tones k >= 6, so it moves by one PRB as tone (p, 5)
  // leaves stage 1. At the band edges W is zero and the lower estimate stands alone.
  clock_gate u_lower_gate (
    .clk(clk),
    .en(est_prep_load || est_shift_pair),
    .test_en(scan_en),
    .gclk(lower_clk));

  clock_gate u_upper_gate (
    .clk(clk),
    .en(est_prep_load || est_load_upper),
    .test_en(scan_en),
    .gclk(upper_clk));

  always_ff @(posedge lower_clk) begin
    est_lower <= est_prep_load ? est_even_data : est_upper;
  end

  always_ff @(posedge upper_clk) begin
    if (est_prep_load) begin
      est_upper <= est_odd_data;
    end else begin
      est_upper <= est_upper_even ? est_even_data : est_odd_data;
    end
  end

  // STAGE 1: DIFFERENCE
  // The input register holds the tone as it is accepted. Values 0 to 3 are port 0 I, port 0 Q, port 1 I and
  // port 1 Q.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      diff[v] = 13'($signed(est_upper[12*v +: 12])) - 13'($signed(est_lower[12*v +: 12]));
    end
  end

  always_ff @(posedge clk) begin
    tone_s1 <= tone_data;
    tone_s2 <= tone_s1;
    weight_s2 <= weight;
    lower_s2 <= est_lower;
    diff_s2 <= diff;
  end

  // STAGE 2: INTERPOLATED ESTIMATE
  // h = lower + ((diff * W) >>> 5), formed as (lower * 32 + diff * W) >>> 5 so that the floor is taken once.
  always_comb begin
    for (int v = 0; v < 4; v++) begin
      logic signed [18:0] total;
      total = (19'($signed(lower_s2[v])) <<< 5) + $signed(diff_s2[v]) * $signed({1'b0, weight_s2});
      interp[v] = total[16:5];
    end
  end

  // The lane keeps its own copies of the stage controls, since each steers a whole datapath word.
  always_ff @(posedge clk) begin
    tone_s3 <= tone_s2;
    interp_s3 <= interp;
    kprime_s3 <= kprime;
  end

  // STAGE 3: CDM COVER
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (kprime_s3) begin
        combined[c] = 13'($signed(interp_s3[c])) - 13'($signed(interp_s3[c+2]));
      end else begin
        combined[c] = 13'($signed(interp_s3[c])) + 13'($signed(interp_s3[c+2]));
      end
    end
  end

  always_ff @(posedge clk) begin
    tone_s4 <= tone_s3;
    combined_s4 <= combined;
    gold_x_s4 <= gold_x;
    gold_y_s4 <= gold_y;
    shift_s4 <= est_shift;
  end

  // STAGE 4: RS REBUILD AND PAGE SHIFT
  // u = 1 - 2x and v = 1 - 2y only flip signs.
  always_comb begin
    logic signed [14:0] g_i;
    logic signed [14:0] g_q;
    logic signed [14:0] term_i;
    logic signed [14:0] term_q;
    logic signed [14:0] r_i;
    logic signed [14:0] r_q;
    g_i = 15'($signed(combined_s4[0]));
    g_q = 15'($signed(combined_s4[1]));
    term_i = gold_x_s4 ? -g_i : g_i;
    term_q = gold_y_s4 ? g_q : -g_q;
    r_i = term_i + term_q;
    term_i = gold_y_s4 ? -g_i : g_i;
    term_q = gold_x_s4 ? -g_q : g_q;
    r_q = term_i + term_q;
    rebuilt[0] = 19'(r_i) <<< shift_s4;
    rebuilt[1] = 19'(r_q) <<< shift_s4;
  end

  always_ff @(posedge clk) begin
    tone_s5 <= tone_s4;
    rebuilt_s5 <= rebuilt;
  end

  // STAGE 5: MAGNITUDES
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic signed [19:0] sample;
      logic signed [19:0] estimate;
      logic [19:0] distance;
      sample = 20'($signed(tone_s5[16*c +: 16]));
      estimate = 20'($signed(rebuilt_s5[c]));
      distance = (sample >= estimate) ? 20'(sample - estimate) : 20'(estimate - sample);
      resid_magnitude[c] = (distance > 20'd65535) ? 16'hFFFF : distance[15:0];
      tone_magnitude[c] = tone_s5[16*c+15] ? 16'(-$signed(tone_s5[16*c +: 16])) : tone_s5[16*c +: 16];
    end
  end

  always_ff @(posedge clk) begin
    resid_magnitude_s6 <= resid_magnitude;
    tone_magnitude_s6 <= tone_magnitude;
  end

  // STAGE 6: BYTE PRODUCTS OF THE SQUARES
  // x^2 = a^2 * 2^16 + a*b * 2^9 + b^2 for x = 256a + b. Energy 0 is the tone, energy 1 the residual; component 0 is
  // I, component 1 is Q.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < 2; e++) begin
        logic [15:0] x;
        x = (e == 0) ? tone_magnitude_s6[c] : resid_magnitude_s6[c];
        high_high_s7[e][c] <= x[15:8] * x[15:8];
        high_low_s7[e][c] <= x[15:8] * x[7:0];
        low_low_s7[e][c] <= x[7:0] * x[7:0];
      end
    end
  end

  // STAGE 7: ENERGIES BELOW BIT 22
  // The sum is split like the accumulators, whose low half takes these bits one stage before the high half.
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      low_sum[e] = 25'({high_high_s7[e][0][5:0], 16'b0}) + 25'({high_low_s7[e][0][12:0], 9'b0}) + 25'(low_low_s7[e][0])
                 + 25'({high_high_s7[e][1][5:0], 16'b0}) + 25'({high_low_s7[e][1][12:0], 9'b0}) + 25'(low_low_s7[e][1]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      low_s8[e] <= low_sum[e][21:0];
      carry_s8[e] <= low_sum[e][24:22];
      for (int c = 0; c < 2; c++) begin
        high_square_s8[e][c] <= high_high_s7[e][c][15:6];
        high_cross_s8[e][c] <= high_low_s7[e][c][15:13];
      end
    end
  end

  // STAGE 8: ENERGIES FROM BIT 22
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      high_sum[e] = 11'(high_square_s8[e][0]) + 11'(high_square_s8[e][1]) + 11'(high_cross_s8[e][0])
                  + 11'(high_cross_s8[e][1]) + 11'(carry_s8[e]);
    end
  end

  always_ff @(posedge clk) begin
    energy_total_high <= high_sum[0][9:0];
    energy_resid_high <= high_sum[1];
  end

  assign energy_total_low = low_s8[0];
  assign energy_resid_low = low_s8[1];

endmodule

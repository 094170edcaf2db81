// One accumulator set: total and residual energy of four antennas, 44-bit sums split at bit 22, and the snapshot.
module cli_accum (
  input  logic clk,
  input  logic scan_en,

  // LOW HALF, STAGE 8
  input  logic early_first,                 // first tone of a symbol in stage 7
  input  logic low_valid,
  input  logic [3:0] en_total,              // one copy for each antenna
  input  logic [3:0] en_resid,
  input  logic [3:0][21:0] energy_total,
  input  logic [3:0][21:0] energy_resid,

  // HIGH HALF, STAGE 9
  input  logic high_valid,
  input  logic [3:0][9:0] energy_total_high,
  input  logic [3:0][10:0] energy_resid_high,

  // SNAPSHOT
  input  logic snap_load,                   // the sums of a legal symbol are final
  output logic [7:0][43:0] sums,            // shown until the combiner takes its snapshot
  output logic [7:0][43:0] snapshot);       // energy e = 4 x kind + antenna

  logic low_clk;
  logic high_clk;
  logic snap_clk;

  logic [7:0] low_first;
  logic [7:0] high_first;
  logic [7:0][21:0] low_sum;
  logic [7:0] carry;
  logic [3:0] en_total_high;
  logic [3:0] en_resid_high;
  logic [7:0][21:0] high_sum;

  logic [7:0][22:0] low_next;
  logic [7:0][21:0] high_next;

  clock_gate u_low_gate (
    .clk(clk),
    .en(low_valid),
    .test_en(scan_en),
    .gclk(low_clk));

  clock_gate u_high_gate (
    .clk(clk),
    .en(high_valid),
    .test_en(scan_en),
    .gclk(high_clk));

  clock_gate u_snap_gate (
    .clk(clk),
    .en(snap_load),
    .test_en(scan_en),
    .gclk(snap_clk));

  // LOCAL FLAGS
  // The first flag clears every sum bit of the set, so each sum has its own copy.
  always_ff @(posedge clk) begin
    low_first <= {8{early_first}};
  end

  // LOW HALF
  // The first tone of a symbol restarts every sum, whether or not this set takes it.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [21:0] base;
      logic [21:0] addend;
      base = low_first[e] ? 22'b0 : low_sum[e];
      if (e < 4) begin
        addend = en_total[e] ? energy_total[e] : 22'b0;
      end else begin
        addend = en_resid[e-4] ? energy_resid[e-4] : 22'b0;
      end
      low_next[e] = {1'b0, base} + {1'b0, addend};
    end
  end

  always_ff @(posedge low_clk) begin
    for (int e = 0; e < 8; e++) begin
      low_sum[e] <= low_next[e][21:0];
      carry[e] <= low_next[e][22];
    end
    high_first <= low_first;
    en_total_high <= en_total;
    en_resid_high <= en_resid;
  end

  // HIGH HALF
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      logic [21:0] base;
      logic [21:0] addend;
      base = high_first[e] ? 22'b0 : high_sum[e];
      if (e < 4) begin
        addend = en_total_high[e] ? {12'b0, energy_total_high[e]} : 22'b0;
      end else begin
        addend = en_resid_high[e-4] ? {11'b0, energy_resid_high[e-4]} : 22'b0;
      end
      high_next[e] = base + addend + {21'b0, carry[e]};
    end
  end

  always_ff @(posedge high_clk) begin
    high_sum <= high_next;
  end

  for (genvar e = 0; e < 8; e++) begin : g_sums
    assign sums[e] = {high_sum[e], low_sum[e]};
  end

  // SNAPSHOT
  // The snapshot loads from the sum registers one cycle after the last high add. The next symbol's first tone
  // reaches the sums only after its preparation, which waits for the combiner to take this window.
  always_ff @(posedge snap_clk) begin
    for (int e = 0; e < 8; e++) begin
      snapshot[e] <= {high_sum[e], low_sum[e]};
    end
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD = 5.0;
  localparam real EDGE = 1.2;                          // clk rises this long after a cycle starts
  localparam real MODE_GAP = 5.0;
  localparam int CYCLES = 3 * MAX_DEPTH;
  localparam int REG_CAPTURE_PULSES = 3;

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire tone_tready;
  wire est_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;

  gorzowa_cli dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .tone_tvalid(1'b0),
    .tone_tready(tone_tready),
    .tone_tdata(128'd0),
    .tone_tuser(24'd0),
    .tone_tlast(1'b0),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .est_data(192'd0),
    .est_prb(9'd0),
    .est_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .rpt_data(rpt_data),
    .reg_req(1'b0),
    .reg_we(1'b0),
    .reg_addr(12'd0),
    .reg_wdata(32'd0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out));

  // STIMULUS AND RESULTS
  bit stimulus [CHAIN_COUNT][CYCLES];
  bit masked [CHAIN_COUNT][CYCLES];
  int cycle = 0;
  int compared = 0;
  int errors = 0;
  int chain_errors [CHAIN_COUNT];
  int segment_errors [3] = '{0, 0, 0};
  string segment_name [3] = '{"shift only", "shift to capture and back without a clock",
    "capture on reg_clk alone"};
  real reg_skew = 0.0;
  realtime last_clk_fall = -100.0;

  // MODE RULE
  // scan_en and test_mode may change only while clk has been low for at least 5 ns.
  always @(scan_en or test_mode) begin
    if ($realtime > 0.0 && (clk !== 1'b0 || $realtime - last_clk_fall < MODE_GAP)) begin
      $error("mode changed %0.3f ns after the last clk edge", $realtime - last_clk_fall);
    end
  end

  always @(negedge clk) begin
    last_clk_fall = $realtime;
  end

  task automatic set_mode(input logic new_test_mode, input logic new_scan_en);
    #(MODE_GAP + 0.5);
    test_mode = new_test_mode;
    scan_en = new_scan_en;
    #(MODE_GAP);
  endtask

  // SHIFT CYCLE
  // scan_out is sampled and scan_in driven 1.2 ns ahead of the clk edge. reg_clk rises with clk, moved by the skew.
  task automatic shift(input int count);
    repeat (count) begin
      for (int c = 0; c < CHAIN_COUNT; c++) begin
        if (cycle >= CHAIN_DEPTH[c] && !masked[c][cycle]) begin
          logic expected;
          expected = stimulus[c][cycle - CHAIN_DEPTH[c]] ^ CHAIN_INVERTS[c];
          compared++;
          if (scan_out[c] !== expected) begin
            errors++;
            chain_errors[c]++;
            segment_errors[cycle / MAX_DEPTH]++;
            if (chain_errors[c] <= 3) begin
              $display("MISMATCH chain %0d (G%0d) cycle %0d: scan_out %b, expected %b", c, CHAIN_GROUP[c], cycle,
                scan_out[c], expected);
            end
          end
        end
        scan_in[c] = stimulus[c][cycle];
      end
      fork
        begin
          #(EDGE);
          clk = 1'b1;
          #(PERIOD / 2);
          clk = 1'b0;
        end
        begin
          #(EDGE + reg_skew);
          reg_clk = 1'b1;
          #(PERIOD / 2);
          reg_clk = 1'b0;
        end
      join
      #(PERIOD - EDGE - PERIOD / 2 - (reg_skew > 0.0 ? reg_skew : 0.0));
      cycle++;
    end
  endtask

  // CAPTURE ON REG_CLK
  // Only the reg_clk flops may change. The positions where they reach scan_out are taken out of the comparison.
  task automatic capture_reg_clk();
    for (int i = 0; i < CAPTURE_FLOPS; i++) begin
      int c;
      int at;
      c = CAPTURE_CHAIN[i];
      at = cycle + CAPTURE_SHIFTS[i];
      if (c >= 0 && at < CYCLES) begin
        masked[c][at] = 1'b1;
      end
    end
    repeat (REG_CAPTURE_PULSES) begin
      #(PERIOD / 2);
      reg_clk = 1'b1;
      #(PERIOD / 2);
      reg_clk = 1'b0;
    end
  endtask

  // FUNCTIONAL OUTPUT
  // scan_out must be exactly 0 while test_mode is 0, even with every flop still unknown.
  task automatic check_functional_output(input string when);
    if (scan_out !== 16'h0000) begin
      errors++;
      $display("MISMATCH scan_out %b in functional mode %s", scan_out, when);
    end
  endtask

  initial begin
    int unsigned seed;
    int skew_ps;
    seed = 1;
    skew_ps = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("reg_skew_ps=%d", skew_ps));
    reg_skew = skew_ps / 1000.0;
    for (int c = 0; c < CHAIN_COUNT; c++) begin
      chain_errors[c] = 0;
      for (int k = 0; k < CYCLES; k++) begin
        seed = seed ^ (seed << 13);
        seed = seed ^ (seed >> 17);
        seed = seed ^ (seed << 5);
        stimulus[c][k] = seed[7];
        masked[c][k] = 1'b0;
      end
    end

    // FUNC TO SHIFT, LOAD
    #(MODE_GAP);
    check_functional_output("from power-up");
    set_mode(1'b1, 1'b0);
    set_mode(1'b1, 1'b1);
    shift(MAX_DEPTH);

    // SHIFT TO CAPTURE AND BACK WITHOUT A CLOCK
    set_mode(1'b1, 1'b0);
    set_mode(1'b1, 1'b1);
    shift(MAX_DEPTH);

    // CAPTURE ON REG_CLK ALONE
    set_mode(1'b1, 1'b0);
    capture_reg_clk();
    set_mode(1'b1, 1'b1);
    shift(MAX_DEPTH);

    // BACK TO FUNC
    set_mode(1'b0, 1'b0);
    check_functional_output("after unload");

    for (int c = 0; c < CHAIN_COUNT; c++) begin
      $display("chain %2d G%0d: %4d flops, shift depth %4d, %0d mismatches", c, CHAIN_GROUP[c], CHAIN_LENGTH[c],
        CHAIN_DEPTH[c], chain_errors[c]);
    end
    for (int i = 0; i < 3; i++) begin
      $display("unload after %s: %0d mismatches", segment_name[i], segment_errors[i]);
    end
    if (errors == 0 && compared > 0) begin
      $display("SCAN SHIFT PASS: %0d bits compared on %0d chains, reg_clk skew %0d ps", compared, CHAIN_COUNT,
        skew_ps);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d bits wrong", errors, compared);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * (CYCLES + 100) + 200.0);
    $error("SCAN SHIFT FAIL: watchdog");
    $finish;
  end

endmodule

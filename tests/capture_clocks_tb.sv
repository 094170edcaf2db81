`timescale 1ns/1ps

module capture_clocks_tb;

  localparam real FUNC_PERIOD = 0.8888;
  localparam real SHIFT_PERIOD = 5.0;
  localparam real MODE_GAP = 5.0;
  localparam int WARM_CYCLES = 4;
  localparam int MEASURED_CYCLES = 8;
  localparam real COINCIDENT = 0.01;                   // cell models other than delay cells have no delay
  localparam int FAULT_LINES = 3;

  // PORTS
  logic clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  wire tone_tready;
  wire est_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;
  wire [15:0] scan_out;

  // Both resets stay asserted and reg_clk stays low, so that only the clock roots move.
  gorzowa_cli dut (
    .clk(clk),
    .reg_clk(1'b0),
    .rst_n(1'b0),
    .reg_rst_n(1'b0),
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
    .scan_in(16'd0),
    .scan_out(scan_out));

  // EDGE RECORDS
  bit recording = 0;
  string stopped_for = "";
  realtime clk_rises [$];
  realtime clk_falls [$];
  realtime group_rises [4][$];
  int unknown_changes [4];
  int errors = 0;
  int checked_modes = 0;

  always @(posedge clk) begin
    if (recording) begin
      clk_rises.push_back($realtime);
    end
  end

  always @(negedge clk) begin
    if (recording) begin
      clk_falls.push_back($realtime);
    end
  end

  // A group edge while clk is stopped for a mode change would clock its registers once more.
  for (genvar g = 0; g < 4; g++) begin : g_group_watch
    always @(dut.lane_clk[g]) begin
      if (stopped_for != "" && dut.lane_clk[g] !== 1'b0) begin
        errors++;
        $display("FAIL %s: G%0d goes to %b at %0.3f ns while clk is stopped", stopped_for, g, dut.lane_clk[g],
          $realtime);
      end
      if (recording) begin
        if ($isunknown(dut.lane_clk[g])) begin
          unknown_changes[g]++;
        end else if (dut.lane_clk[g] === 1'b1) begin
          group_rises[g].push_back($realtime);
        end
      end
    end
  end

  // CLOCK
  task automatic clock_cycles(input int count, input real period);
    repeat (count) begin
      clk = 1'b1;
      #(period / 2);
      clk = 1'b0;
      #(period / 2);
    end
  endtask

  // scan_en and test_mode change only while clk has been low for at least 5 ns.
  task automatic set_mode(input string mode, input logic new_test_mode, input logic new_scan_en);
    #(MODE_GAP + 0.5);
    stopped_for = {"entering ", mode};
    test_mode = new_test_mode;
    scan_en = new_scan_en;
    #(MODE_GAP);
    stopped_for = "";
  endtask

  // EDGE DESCRIPTION
  function automatic bit near(input realtime a, input realtime b);
    return (a - b) <= COINCIDENT && (b - a) <= COINCIDENT;
  endfunction

  function automatic int latest_rise(input realtime at);
    int found;
    found = -1;
    foreach (clk_rises[i]) begin
      if (clk_rises[i] <= at + COINCIDENT) begin
        found = i;
      end
    end
    return found;
  endfunction

  function automatic string describe(input realtime at);
    int rise;
    foreach (clk_rises[i]) begin
      if (near(at, clk_rises[i])) begin
        return $sformatf("on the rising edge of clk at %0.3f ns", clk_rises[i]);
      end
    end
    foreach (clk_falls[i]) begin
      if (near(at, clk_falls[i])) begin
        return $sformatf("on the falling edge of clk at %0.3f ns", clk_falls[i]);
      end
    end
    rise = latest_rise(at);
    if (rise < 0) begin
      return $sformatf("at %0.3f ns, before the first rising edge of clk", at);
    end
    return $sformatf("%0d ps after the rising edge of clk at %0.3f ns", $rtoi((at - clk_rises[rise]) * 1000.0 + 0.5),
      clk_rises[rise]);
  endfunction

  // JUDGEMENT
  // Each group edge must follow one clk edge of the expected kind, at once or through a delay line that ends before
  // clk's next edge. Every clk edge of that kind must have exactly one group edge, and no group edge may be left
  // over. The delay-line figures come from the cell models, so the 0.6 ns spacing is left to the stagger timing check.
  function automatic void judge_group(input string mode, input int g, input bit on_fall, input bit delayed,
                                      input real period);
    realtime references [$];
    realtime edges [$];
    bit matched [$];
    int hits [$];
    string edge_name;
    int stray;
    int missed;
    stray = 0;
    missed = 0;
    if (on_fall) begin
      references = clk_falls;
    end else begin
      references = clk_rises;
    end
    edges = group_rises[g];
    edge_name = on_fall ? "falling" : "rising";
    foreach (edges[k]) begin
      matched.push_back(1'b0);
    end

    foreach (references[r]) begin
      hits.push_back(0);
      foreach (edges[k]) begin
        realtime lag;
        lag = edges[k] - references[r];
        if (delayed ? (lag > COINCIDENT && lag < period / 2) : near(edges[k], references[r])) begin
          hits[r]++;
          matched[k] = 1'b1;
        end
      end
    end

    // Edges that follow no expected clk edge are listed first, since they tell where the group takes its clock.
    foreach (matched[k]) begin
      if (!matched[k]) begin
        stray++;
        if (stray <= FAULT_LINES) begin
          $display("FAIL %s: G%0d rises %s", mode, g, describe(edges[k]));
        end
      end
    end

    foreach (hits[r]) begin
      if (hits[r] != 1) begin
        missed++;
        if (missed <= FAULT_LINES && hits[r] == 0) begin
          $display("FAIL %s: G%0d misses the %s edge of clk at %0.3f ns", mode, g, edge_name, references[r]);
        end else if (missed <= FAULT_LINES) begin
          $display("FAIL %s: G%0d rises %0d times after the %s edge of clk at %0.3f ns", mode, g, hits[r], edge_name,
            references[r]);
        end
      end
    end
    errors += stray + missed;

    if (unknown_changes[g] > 0) begin
      errors++;
      $display("FAIL %s: G%0d is unknown %0d times", mode, g, unknown_changes[g]);
    end
  endfunction

  // One summary line a mode, with each group's edges placed after clk's latest rising edge.
  function automatic void summarize(input string mode, input real period);
    string line;
    line = $sformatf("%s: test_mode %b scan_en %b, clk period %0.1f ps, %0d rising edges of clk;", mode, test_mode,
      scan_en, period * 1000.0, clk_rises.size());
    for (int g = 0; g < 4; g++) begin
      realtime edges [$];
      int low;
      int high;
      edges = group_rises[g];
      low = 1 << 30;
      high = -1;
      foreach (edges[k]) begin
        int rise;
        int lag;
        rise = latest_rise(edges[k]);
        lag = rise < 0 ? -1 : $rtoi((edges[k] - clk_rises[rise]) * 1000.0 + 0.5);
        low = lag < low ? lag : low;
        high = lag > high ? lag : high;
      end
      if (edges.size() == 0) begin
        line = {line, $sformatf(" G%0d no edges", g)};
      end else if (low == high) begin
        line = {line, $sformatf(" G%0d %0d at +%0d ps", g, edges.size(), low)};
      end else begin
        line = {line, $sformatf(" G%0d %0d at +%0d to +%0d ps", g, edges.size(), low, high)};
      end
      line = {line, g < 3 ? "," : ""};
    end
    $display("%s", line);
  endfunction

  // MODE RUN
  // A few cycles settle the G2 gate's enable, and the edges of the next cycles are recorded until the last delayed
  // edge has landed.
  task automatic run_mode(input string mode, input logic new_test_mode, input logic new_scan_en, input real period);
    bit shift;
    set_mode(mode, new_test_mode, new_scan_en);
    clock_cycles(WARM_CYCLES, period);
    clk_rises.delete();
    clk_falls.delete();
    for (int g = 0; g < 4; g++) begin
      group_rises[g].delete();
      unknown_changes[g] = 0;
    end
    recording = 1;
    clock_cycles(MEASURED_CYCLES, period);
    #(MODE_GAP);
    recording = 0;

    summarize(mode, period);
    if (clk_rises.size() != MEASURED_CYCLES || clk_falls.size() != MEASURED_CYCLES) begin
      errors++;
      $display("FAIL %s: %0d rising and %0d falling edges of clk recorded, expected %0d", mode, clk_rises.size(),
        clk_falls.size(), MEASURED_CYCLES);
    end
    shift = new_test_mode && new_scan_en;
    judge_group(mode, 0, 1'b0, 1'b0, period);
    judge_group(mode, 1, 1'b0, shift, period);
    judge_group(mode, 2, shift, 1'b0, period);
    judge_group(mode, 3, shift, shift, period);
    checked_modes++;
  endtask

  // MODES
  // Capture follows shift, as in a launch-off-capture test, so the stagger must leave shift cleanly.
  initial begin
    run_mode("func", 1'b0, 1'b0, FUNC_PERIOD);
    run_mode("shift", 1'b1, 1'b1, SHIFT_PERIOD);
    run_mode("capture", 1'b1, 1'b0, FUNC_PERIOD);
    set_mode("func", 1'b0, 1'b0);

    if (errors == 0 && checked_modes == 3) begin
      $display("CAPTURE CLOCKS PASS: G0 to G3 on the rising edge of clk in func and capture, staggered in shift");
    end else begin
      $error("CAPTURE CLOCKS FAIL: %0d faults in %0d modes", errors, checked_modes);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(1000.0);
    $error("CAPTURE CLOCKS FAIL: watchdog");
    $finish;
  end

endmodule

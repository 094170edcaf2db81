`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real REG_PERIOD = 4.0;
  localparam real STROBE = 0.1;
  localparam real RESET_PATH = 0.2;                    // asynchronous reset to a handshake output
  localparam int STEP_LIMIT = 30;
  localparam int FAILED_STEP_LIMIT = 3;
  localparam int LAST_TONE = 3275;
  localparam logic [31:0] ID_VALUE = 32'h434C4931;

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
  logic tone_tvalid = 1'b0;
  logic [127:0] tone_tdata = '0;
  logic [23:0] tone_tuser = '0;
  logic tone_tlast = 1'b0;
  logic rpt_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire tone_tready;
  wire est_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire reg_err;
  wire [15:0] scan_out;

  gorzowa_cli dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .tone_tvalid(tone_tvalid),
    .tone_tready(tone_tready),
    .tone_tdata(tone_tdata),
    .tone_tuser(tone_tuser),
    .tone_tlast(tone_tlast),
    .est_valid(1'b0),
    .est_ready(est_ready),
    .est_data(192'd0),
    .est_prb(9'd0),
    .est_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out));

  // CLOCKS
  // Each clock can be stopped low, to assert a reset while no edge comes.
  bit clk_run = 0;
  bit reg_clk_run = 0;

  always begin
    wait (clk_run);
    #(CLK_PERIOD / 2) clk = 1'b1;
    #(CLK_PERIOD / 2) clk = 1'b0;
  end

  always begin
    wait (reg_clk_run);
    #(REG_PERIOD / 2) reg_clk = 1'b1;
    #(REG_PERIOD / 2) reg_clk = 1'b0;
  end

  // CHECKS
  int errors = 0;
  bit known_watch = 0;
  bit core_reset_watch = 0;
  bit reg_reset_watch = 0;
  string step = "power-up";

  int step_errors [string];
  int failed_steps = 0;

  task automatic fail(input string message);
    errors++;
    if (!step_errors.exists(step)) begin
      step_errors[step] = 0;
    end
    step_errors[step]++;
    if (step_errors[step] <= 3) begin
      $display("FAIL at %0.3f ns (%s): %s", $realtime, step, message);
    end

    // A design that stays unknown is stopped after three steps, since unknown values slow the simulation down.
    if (step_errors[step] == STEP_LIMIT) begin
      failed_steps++;
    end
    if (failed_steps >= FAILED_STEP_LIMIT) begin
      report();
    end
  endtask

  task automatic check_reset_outputs();
    if (core_reset_watch && (tone_tready !== 1'b0 || est_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
      fail($sformatf("core in reset: tone_tready %b est_ready %b rpt_valid %b", tone_tready, est_ready, rpt_valid));
    end
    if (reg_reset_watch && reg_ack !== 1'b0) begin
      fail($sformatf("register port in reset: reg_ack %b", reg_ack));
    end
  endtask

  task automatic check_known();
    if (known_watch && $isunknown({tone_tready, est_ready, rpt_valid, reg_ack, reg_err, scan_out})) begin
      fail($sformatf("unknown control output: tone_tready %b est_ready %b rpt_valid %b reg_ack %b reg_err %b %s %b",
        tone_tready, est_ready, rpt_valid, reg_ack, reg_err, "scan_out", scan_out));
    end
  endtask

  always begin
    #(STROBE);
    check_reset_outputs();
    check_known();
  end

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic err);
    int waited;
    @(posedge reg_clk);
    #0.3;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    rdata = reg_rdata;
    err = reg_err;
    #0.3;
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("acknowledge for address %h does not fall", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic err;
    reg_access(1'b1, address, data, rdata, err);
    if (err !== 1'b0) begin
      fail($sformatf("write to %h: reg_err %b", address, err));
    end
  endtask

  task automatic read_id();
    logic [31:0] rdata;
    logic err;
    reg_access(1'b0, 12'h000, 32'd0, rdata, err);
    if (err !== 1'b0 || rdata !== ID_VALUE) begin
      fail($sformatf("ID read %h with reg_err %b", rdata, err));
    end
  endtask

  // TONES
  // Tones of zero value for symbol 0 of slot 0 onwards. The stream stops after the given tone and keeps the next
  // one valid.
  task automatic send_tones(input int symbol, input int last);
    int index;
    int waited;
    index = 0;
    @(posedge clk);
    #0.1;
    tone_tvalid = 1'b1;
    waited = 0;
    while (index <= last && waited < 2 * LAST_TONE) begin
      waited++;
      tone_tuser = {8'd0, 4'(symbol), 12'(index)};
      tone_tlast = index == LAST_TONE;
      @(posedge clk);
      if (tone_tready === 1'b1) begin
        index++;
      end
      #0.1;
    end
    if (index <= last) begin
      fail($sformatf("tone %0d of symbol %0d not accepted", index, symbol));
    end
    if (last == LAST_TONE) begin
      tone_tvalid = 1'b0;
      tone_tlast = 1'b0;
    end else begin
      tone_tuser = {8'd0, 4'(symbol), 12'(index)};
    end
  endtask

  function automatic logic handshake(input int which);
    case (which)
      0: return tone_tready;
      1: return est_ready;
      default: return rpt_valid;
    endcase
  endfunction

  task automatic wait_for(input int which, input int cycles);
    string names [3] = '{"tone_tready", "est_ready", "rpt_valid"};
    int waited;
    waited = 0;
    while (handshake(which) !== 1'b1 && waited < cycles) begin
      @(posedge clk);
      waited++;
    end
    if (handshake(which) !== 1'b1) begin
      fail($sformatf("%s not high after %0d cycles", names[which], cycles));
    end
  endtask

  // Stops clk low just after an edge, then asserts rst_n with no clk edge to come.
  task automatic core_reset_stopped();
    @(posedge clk);
    clk_run = 0;
    for (int i = 0; i < 3; i++) begin
      if (handshake(i) !== 1'b1) begin
        fail($sformatf("handshake output %0d not high ahead of the core reset", i));
      end
    end
    #0.3;
    rst_n = 1'b0;
    #(RESET_PATH);
    core_reset_watch = 1;
    check_reset_outputs();
    tone_tvalid = 1'b0;
    #20.0;
    clk_run = 1;
    repeat (10) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    core_reset_watch = 0;
  endtask

  initial begin
    // POWER-UP IN RESET WITH CLOCKS STOPPED
    // The resets start unknown, as at power-up, and are asserted before any clock edge.
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_PATH);
    core_reset_watch = 1;
    reg_reset_watch = 1;
    check_reset_outputs();
    #10.0;
    step = "both resets, clocks running";
    clk_run = 1;
    reg_clk_run = 1;
    #40.0;

    // RELEASE
    step = "release of both resets";
    rst_n = 1'b1;
    core_reset_watch = 0;
    #(3.1);
    reg_rst_n = 1'b1;
    reg_reset_watch = 0;
    repeat (4) @(posedge reg_clk);
    known_watch = 1;
    read_id();

    // TRAFFIC
    // RECIP0 and the schedule entry of window 0, set 0 (EN, LAST, resource 0, mask 24 with no PRB, weight 256).
    // With rpt_ready low, the closed occasion keeps rpt_valid high.
    step = "traffic";
    reg_write(12'h00A, 32'h0001_0000);
    reg_write(12'h100, (32'd256 << 13) | (32'd24 << 8) | 32'h3);
    reg_write(12'h001, 32'h1);
    wait_for(1, 200);
    send_tones(0, LAST_TONE);
    wait_for(2, 2000);
    send_tones(1, 1000);

    // CORE RESET ALONE, CLK STOPPED
    // The reset comes in the middle of a symbol with a report waiting, so all three handshake outputs are high.
    step = "core reset with clk stopped";
    core_reset_stopped();
    step = "after core reset";
    repeat (20) @(posedge clk);
    read_id();

    // REGISTER RESET ALONE, REG_CLK STOPPED
    // The request stays up, so reg_ack is high when the reset comes.
    step = "register reset with reg_clk stopped";
    @(posedge reg_clk);
    #0.3;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 12'h000;
    wait (reg_ack === 1'b1);
    @(posedge reg_clk);
    reg_clk_run = 0;
    if (reg_ack !== 1'b1) begin
      fail("reg_ack not high ahead of the register reset");
    end
    #0.3;
    reg_rst_n = 1'b0;
    #(RESET_PATH);
    reg_reset_watch = 1;
    check_reset_outputs();
    #20.0;
    reg_clk_run = 1;
    reg_req = 1'b0;
    repeat (3) @(posedge reg_clk);
    #0.3;
    reg_rst_n = 1'b1;
    reg_reset_watch = 0;

    // ACCESS IN THE FIRST CYCLE AFTER RELEASE
    step = "access after register reset";
    read_id();

    // BOTH RESETS, BOTH CLOCKS STOPPED
    step = "both resets with clocks stopped";
    @(posedge clk);
    clk_run = 0;
    reg_clk_run = 0;
    #0.3;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_PATH);
    core_reset_watch = 1;
    reg_reset_watch = 1;
    check_reset_outputs();
    #20.0;
    clk_run = 1;
    reg_clk_run = 1;
    #20.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    core_reset_watch = 0;
    reg_reset_watch = 0;
    step = "after both resets";
    repeat (8) @(posedge reg_clk);
    read_id();
    repeat (20) @(posedge clk);

    report();
  end

  function automatic void report();
    foreach (step_errors[name]) begin
      $display("%s: %0d faults", name, step_errors[name]);
    end
    if (errors == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("RESET XCHECK FAIL: %0d faults%s", errors, failed_steps >= FAILED_STEP_LIMIT ? ", stopped" : "");
    end
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #20000.0;
    $error("RESET XCHECK FAIL: watchdog in step %s", step);
    $finish;
  end

endmodule

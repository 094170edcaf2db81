`timescale 1ns/1ps

module bist_netlist_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real REG_PERIOD = 4.0;
  localparam logic [11:0] CTRL = 12'h001;
  localparam logic [11:0] BIST_CTRL = 12'h010;
  localparam logic [11:0] BIST_STATUS = 12'h011;
  localparam int POLL_LIMIT = 400;

  // PORTS
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'bx;
  logic reg_rst_n = 1'bx;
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
    .rpt_ready(1'b1),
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
  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // REGISTER PORT
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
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
    end else if (reg_err !== 1'b0) begin
      fail($sformatf("reg_err %b for address %h", reg_err, address));
    end
    rdata = reg_rdata;
    #0.3;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
    end while (reg_ack !== 1'b0);
  endtask

  // EXPECTED FAIL MASK
  // The macro models hold bit 0 of every word at 1 in each instance of the type named by +stuck_macro.
  function automatic logic [13:0] expected_mask();
    string stuck_macro;
    logic [13:0] mask;
    mask = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      case (stuck_macro)
        "fakeram_256x64": mask = 14'h0FFF;
        "fakeram7_64x256": mask = 14'h1000;
        "fakeram_256x128": mask = 14'h2000;
        default: fail($sformatf("unknown macro %s", stuck_macro));
      endcase
    end
    if ($value$plusargs("expect_fail_mask=%h", mask)) begin
      $display("expected fail mask %h taken from the command line", mask);
    end
    return mask;
  endfunction

  initial begin
    logic [31:0] status;
    logic [13:0] expected;
    int polls;
    bit seen_busy;

    expected = expected_mask();
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // START
    reg_access(1'b0, CTRL, 32'd0, status);
    if (status[0] !== 1'b0) begin
      fail($sformatf("CTRL %h after reset", status));
    end
    reg_access(1'b1, BIST_CTRL, 32'h1, status);

    // POLL
    // The ready outputs are sampled between two reads that both found BIST busy.
    seen_busy = 0;
    polls = 0;
    do begin
      logic [1:0] ready;
      ready = {tone_tready, est_ready};
      reg_access(1'b0, BIST_STATUS, 32'd0, status);
      polls++;
      if (status[0] === 1'b1) begin
        if (seen_busy && ready !== 2'b00) begin
          fail($sformatf("tone_tready %b est_ready %b while BIST runs", ready[1], ready[0]));
        end
        seen_busy = 1;
      end
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);

    // RESULT
    $display("BIST_STATUS %h after %0d polls at %0.1f ns: busy %b done %b pass %b refused %b fail mask %h",
      status, polls, $realtime, status[0], status[1], status[2], status[3], status[29:16]);
    if (!seen_busy) begin
      fail("BUSY never seen");
    end
    if (status[1] !== 1'b1) begin
      fail("BIST not done");
    end
    if (status[3] !== 1'b0) begin
      fail("start refused");
    end
    if (status[29:16] !== expected) begin
      fail($sformatf("fail mask %h, expected %h", status[29:16], expected));
    end
    if (status[2] !== (expected == 0)) begin
      fail($sformatf("PASS %b with fail mask %h", status[2], status[29:16]));
    end
    if ($isunknown(status)) begin
      fail($sformatf("BIST_STATUS %h has unknown bits", status));
    end

    if (errors == 0) begin
      $display("BIST NETLIST PASS: fail mask %h as expected", expected);
    end else begin
      $error("BIST NETLIST FAIL: %0d faults", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000.0;
    $error("BIST NETLIST FAIL: watchdog");
    $finish;
  end

endmodule

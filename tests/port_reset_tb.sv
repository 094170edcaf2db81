`timescale 1ns/100fs

module port_reset_tb;

  localparam realtime CLK_PERIOD = 0.8888;
  localparam realtime REG_PERIOD = 4.0;
  localparam realtime REG_PHASE = 0.137;              // keeps reg_clk edges off clk edges
  localparam realtime HOST_DELAY = 0.3;
  localparam realtime RESET_PATH = 0.2;               // asynchronous reset to reg_ack
  localparam realtime RACE_WINDOW = 0.100;            // as in the reset synchronizer model
  localparam realtime SHORT_PULSE = 0.5;
  localparam realtime MID_CYCLE = 1.3;
  localparam int LONG_CYCLES = 5;
  localparam int ACK_LIMIT = 32;                      // reg_clk edges from a request to its acknowledge
  localparam int ERR_LIMIT = 2;                       // the same for a request while the core is in reset
  localparam int ATTEMPT_LIMIT = 6;                   // requests after a core reset until one is served
  localparam int MESSAGE_LIMIT = 4;
  localparam logic [31:0] ID_VALUE = 32'h434C4931;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam int WATCHED = 7;
  localparam realtime REGISTER_OFFSETS [11] = '{0.005, 0.020, 0.035, 0.050, 0.065, 0.080, 0.095, 0.150, 0.500,
                                               -0.010, -0.100};
  localparam realtime CORE_OFFSETS [9] = '{0.010, 0.040, 0.070, 0.095, 0.300, 1.000, 2.000, 3.000, -0.020};
  localparam realtime CLK_OFFSETS [4] = '{0.020, 0.045, 0.070, 0.095};

  // SETTINGS
  int seed = 1;
  int release_edges = 4;                               // reg_clk edges after rst_n rises until requests are served
  bit trace = 0;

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
  realtime clk_edge = 0.0;
  realtime reg_edge = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2) clk = ~clk;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      #(REG_PERIOD / 2) reg_clk = ~reg_clk;
    end
  end

  always @(posedge clk) clk_edge = $realtime;
  always @(posedge reg_clk) reg_edge = $realtime;

  // WATCHED REGISTERS
  // Read-write registers that reset to 0, with the bits that read back as written (schedule weights kept to 255).
  function automatic logic [11:0] watch_address(input int i);
    case (i)
      0: return 12'h004;
      1: return 12'h006;
      2: return 12'h008;
      3: return 12'h00B;
      4: return 12'h023;
      5: return 12'h100;
      default: return 12'h151;
    endcase
  endfunction

  function automatic logic [31:0] watch_mask(input int i);
    case (i)
      0: return 32'h0000_03FF;
      1: return 32'h0000_3FFF;
      2: return 32'h0000_000F;
      3: return 32'h0001_FFFF;
      4: return 32'hFFFF_FFFF;
      default: return 32'h00DF_FFFF;
    endcase
  endfunction

  function automatic string watch_name(input int i);
    case (i)
      0: return "SCRAMBLING_ID";
      1: return "RS_SYMBOLS";
      2: return "FILTER_K";
      3: return "RECIP1";
      4: return "MASK_STAGE3";
      5: return "SCHED[0][0]";
      default: return "SCHED[5][1]";
    endcase
  endfunction

  logic [31:0] held [WATCHED];

  // A value that differs from the register's and from the one given.
  function automatic logic [31:0] fresh(input int i, input logic [31:0] other = '0);
    logic [31:0] value;
    do begin
      value = $urandom & watch_mask(i);
    end while (value == held[i] || value == other || value == 0);
    return value;
  endfunction

  // CHECKS
  int errors = 0;
  int cases = 0;
  int case_errors = 0;
  string case_name = "power-up";
  bit watch = 0;
  realtime reg_reset_fall = 0.0;

  function automatic void fail(input string message);
    errors++;
    case_errors++;
    if (case_errors <= MESSAGE_LIMIT) begin
      $display("FAIL (%s) at %0.3f ns: %s", case_name, $realtime, message);
    end
  endfunction

  function automatic void note(input string message);
    if (trace) begin
      $display("%0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic void start_case(input string name);
    note(name);
    case_name = name;
    case_errors = 0;
    cases++;
  endfunction

  function automatic void check_outputs();
    if (!watch) begin
      return;
    end
    if ($isunknown(reg_ack)) begin
      fail($sformatf("reg_ack %b", reg_ack));
    end else if (reg_ack === 1'b1 && $isunknown({reg_err, reg_rdata})) begin
      fail($sformatf("reg_ack 1 with reg_err %b reg_rdata %h", reg_err, reg_rdata));
    end
    if (reg_rst_n === 1'b0 && $realtime - reg_reset_fall >= RESET_PATH && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b while reg_rst_n is low", reg_ack));
    end
  endfunction

  always @(posedge reg_clk or negedge reg_clk) check_outputs();

  always @(negedge reg_rst_n) begin
    reg_reset_fall = $realtime;
    #(RESET_PATH);
    check_outputs();
  end

  // HOST
  // The host drives its request HOST_DELAY after a reg_clk edge and samples reg_ack at the edges.
  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic await_ack(input int limit, output bit acked, output int edges, output logic [31:0] rdata,
                           output logic err);
    acked = 0;
    rdata = 'x;
    err = 1'bx;
    for (edges = 1; edges <= limit; edges++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1;
        rdata = reg_rdata;
        err = reg_err;
        return;
      end
    end
  endtask

  task automatic withdraw();
    #(HOST_DELAY);
    reg_req = 1'b0;
    for (int edges = 0; edges < ACK_LIMIT; edges++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b0) begin
        return;
      end
    end
    fail($sformatf("reg_ack still high %0d reg_clk edges after reg_req fell", ACK_LIMIT));
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data, input int limit,
                        output bit acked, output int edges, output logic [31:0] rdata, output logic err);
    raise(write, address, data);
    await_ack(limit, acked, edges, rdata, err);
    note($sformatf("%s %h data %h: acked %b after %0d edges, reg_err %b reg_rdata %h", write ? "write" : "read",
                   address, data, acked, edges, err, rdata));
    if (acked) begin
      withdraw();
    end else begin
      fail($sformatf("%s of %h not acknowledged within %0d reg_clk edges", write ? "write" : "read", address, limit));
      #(HOST_DELAY);
      reg_req = 1'b0;
    end
  endtask

  task automatic write_register(input int i, input logic [31:0] value);
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;
    access(1, watch_address(i), value, ACK_LIMIT, acked, edges, rdata, err);
    if (acked && err !== 1'b0) begin
      fail($sformatf("write of %h to %s answered with reg_err %b", value, watch_name(i), err));
    end
    held[i] = value;
  endtask

  task automatic read_id(input int limit, output bit served);
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;
    access(0, REG_ID, '0, limit, acked, edges, rdata, err);
    served = acked && err === 1'b0 && rdata === ID_VALUE;
    if (acked && !served) begin
      fail($sformatf("ID read as %h with reg_err %b", rdata, err));
    end
  endtask

  // Every watched register must read as held. The register of a cut-off write may also read as that write's value
  // where keep_cut is set, and must not otherwise.
  task automatic read_back(input int cut = -1, input logic [31:0] cut_value = '0, input bit keep_cut = 1);
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;
    for (int i = 0; i < WATCHED; i++) begin
      access(0, watch_address(i), '0, ACK_LIMIT, acked, edges, rdata, err);
      if (!acked) begin
        continue;
      end
      if (err !== 1'b0 || $isunknown(rdata)) begin
        fail($sformatf("read of %s answered with reg_err %b reg_rdata %h", watch_name(i), err, rdata));
      end else if (rdata === held[i]) begin
      end else if (i == cut && keep_cut && rdata === cut_value) begin
      end else if (i == cut && keep_cut) begin
        fail($sformatf("%s reads %h, expected %h (before) or %h (the cut-off write)", watch_name(i), rdata, held[i],
                       cut_value));
      end else if (i == cut) begin
        fail($sformatf("%s reads %h, expected %h: the cut-off write of %h took effect after the core reset",
                       watch_name(i), rdata, held[i], cut_value));
      end else begin
        fail($sformatf("%s reads %h with no access to it, expected %h", watch_name(i), rdata, held[i]));
      end
      held[i] = rdata;
    end
  endtask

  // Returns after the reg_clk edge that precedes the forwarding edge, with that edge's time.
  task automatic await_forward(output bit found, output realtime forward_edge);
    found = 0;
    #0.01;
    for (int edges = 0; edges < ACK_LIMIT; edges++) begin
      if (dut.u_regs.forward === 1'b1) begin
        found = 1;
        forward_edge = reg_edge + REG_PERIOD;
        return;
      end
      if (reg_ack === 1'b1) begin
        return;
      end
      @(posedge reg_clk);
      #0.05;
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment < $realtime) begin
      fail($sformatf("bench: %0.3f ns is already past", moment));
    end else begin
      #(moment - $realtime);
    end
  endtask

  function automatic void check_race(input realtime offset, input int races_before, input string reset_name);
    if (offset > 0.0 && offset <= RACE_WINDOW && port_reset_model_pkg::races == races_before) begin
      fail($sformatf("no reset synchronizer saw %s fall inside its race window", reset_name));
    end
  endfunction

  // CORE RESET WITH THE PORT IDLE
  task automatic core_reset_idle();
    @(posedge reg_clk);
    #(MID_CYCLE);
    rst_n = 1'b0;
    repeat (LONG_CYCLES) @(posedge reg_clk);
    #(MID_CYCLE);
    rst_n = 1'b1;
    foreach (held[i]) begin
      held[i] = '0;
    end
    repeat (40) @(posedge reg_clk);
  endtask

  // REGISTER RESET AT THE FORWARDING EDGE
  // The write before the racing one leaves its address and data in the port's access fields. With a core reset in
  // between, its register reads 0, so a replay of those fields shows.
  task automatic register_reset_at_forward(input realtime offset, input bit core_reset_first);
    int target;
    int previous;
    logic [31:0] value;
    bit found;
    realtime forward_edge;
    int races;
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;

    target = $urandom_range(WATCHED - 1);
    previous = (target + 1 + $urandom_range(WATCHED - 2)) % WATCHED;
    start_case($sformatf("a: write %s, reg_rst_n %0.3f ns before the forwarding edge%s", watch_name(target), offset,
                         core_reset_first ? ", after a core reset" : ""));
    write_register(previous, fresh(previous));
    if (core_reset_first) begin
      core_reset_idle();
    end
    value = fresh(target, held[previous]);
    races = port_reset_model_pkg::races;
    raise(1, watch_address(target), value);
    await_forward(found, forward_edge);
    if (!found) begin
      fail("write not forwarded");
    end else begin
      wait_until(forward_edge - offset);
    end
    reg_rst_n = 1'b0;
    note("reg_rst_n falls");
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b0;
    check_race(offset, races, "reg_rst_n");
    repeat (3) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_rst_n = 1'b1;

    // The read is raised in the first reg_clk cycle after the release.
    access(0, watch_address(target), '0, ACK_LIMIT, acked, edges, rdata, err);
    if (acked && (err !== 1'b0 || (rdata !== held[target] && rdata !== value))) begin
      fail($sformatf("first read after the release: %s reads %h with reg_err %b, expected %h (before) or %h %s",
                     watch_name(target), rdata, err, held[target], value, "(the cut-off write)"));
    end
    if (acked && err === 1'b0 && !$isunknown(rdata)) begin
      held[target] = rdata;
    end
    read_back();
  endtask

  // CORE RESET DURING AN ACCESS
  // The core reset falls offset ahead of the forwarding reg_clk edge, or with clk_edges > 0 ahead of that clk edge
  // after the forwarding edge. Every core register reads 0 after it.
  task automatic core_reset_in_access(input string name, input realtime offset, input int clk_edges, input bit write,
                                      input bit short_pulse);
    int target;
    logic [31:0] value;
    bit found;
    realtime forward_edge;
    realtime first_clk_edge;
    int races;
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;
    bit served;
    int attempts;

    target = $urandom_range(WATCHED - 1);
    start_case($sformatf("%s: %s %s, %s rst_n %0.3f ns before %s", name, write ? "write" : "read", watch_name(target),
                         short_pulse ? "short" : "long", offset,
                         clk_edges > 0 ? $sformatf("clk edge %0d after the forwarding edge", clk_edges) :
                         "the forwarding edge"));
    write_register(target, fresh(target));
    value = write ? fresh(target) : '0;
    races = port_reset_model_pkg::races;
    raise(write, watch_address(target), value);
    await_forward(found, forward_edge);
    if (!found) begin
      fail("request not forwarded");
    end else if (clk_edges == 0) begin
      wait_until(forward_edge - offset);
    end else begin
      first_clk_edge = clk_edge + CLK_PERIOD * $ceil((forward_edge - clk_edge) / CLK_PERIOD);
      wait_until(first_clk_edge + CLK_PERIOD * (clk_edges - 1) - offset);
    end
    rst_n = 1'b0;
    note("rst_n falls");
    if (short_pulse) begin
      fork
        #(SHORT_PULSE) rst_n = 1'b1;
      join_none
    end
    if (clk_edges > 0) begin
      #(RACE_WINDOW + 0.05);
      check_race(offset, races, "rst_n");
    end

    // THE CUT-OFF ACCESS
    await_ack(ACK_LIMIT, acked, edges, rdata, err);
    note($sformatf("cut-off access: acked %b after %0d edges, reg_err %b reg_rdata %h", acked, edges, err, rdata));
    if (!acked) begin
      fail($sformatf("no acknowledge within %0d reg_clk edges", ACK_LIMIT));
      #(HOST_DELAY);
      reg_req = 1'b0;
    end else begin
      if ($isunknown({err, rdata})) begin
        fail($sformatf("answered with reg_err %b reg_rdata %h", err, rdata));
      end else if (err && rdata !== 0) begin
        fail($sformatf("answered with reg_err 1 and reg_rdata %h", rdata));
      end else if (!err && !write && rdata !== held[target]) begin
        fail($sformatf("read answered normally with %h, expected %h from before the reset", rdata, held[target]));
      end
      withdraw();
    end

    // REQUEST DURING THE RESET
    if (!short_pulse) begin
      access(0, REG_ID, '0, ERR_LIMIT, acked, edges, rdata, err);
      if (acked && (err !== 1'b1 || rdata !== 0)) begin
        fail($sformatf("request while the core is in reset answered with reg_err %b reg_rdata %h", err, rdata));
      end
      @(posedge reg_clk);
      #(MID_CYCLE);
      rst_n = 1'b1;
    end
    wait (rst_n === 1'b1);

    // REQUESTS AFTER THE RESET
    // The first is raised just after the reg_clk edge at which the release is seen.
    repeat (release_edges - 1) @(posedge reg_clk);
    served = 0;
    attempts = 0;
    while (attempts < ATTEMPT_LIMIT && !served) begin
      attempts++;
      access(0, REG_ID, '0, ACK_LIMIT, acked, edges, rdata, err);
      if (!acked) begin
        break;
      end
      if (err === 1'b0) begin
        served = 1;
        if (rdata !== ID_VALUE) begin
          fail($sformatf("ID read as %h after the core reset", rdata));
        end
        if (attempts > 1) begin
          fail($sformatf("request raised %0d or more reg_clk edges after rst_n rose answered with reg_err",
                         release_edges));
        end
      end else if (err !== 1'b1 || rdata !== 0) begin
        fail($sformatf("request after the core reset answered with reg_err %b reg_rdata %h", err, rdata));
      end
    end
    if (!served) begin
      fail($sformatf("no request served after the core reset (%0d attempts)", attempts));
    end

    // A write answered normally was finished before the reset, and one answered with reg_err has no effect, so
    // every register reads 0.
    foreach (held[i]) begin
      held[i] = '0;
    end
    read_back(write ? target : -1, value, 0);
    register_reset_under_ack();
  endtask

  // REGISTER RESET WITH REG_ACK HIGH
  task automatic register_reset_under_ack();
    bit acked;
    int edges;
    logic [31:0] rdata;
    logic err;
    bit served;
    raise(0, REG_ID, '0);
    await_ack(ACK_LIMIT, acked, edges, rdata, err);
    if (!acked) begin
      fail("ID read not acknowledged ahead of the register reset");
    end
    #(MID_CYCLE);
    reg_rst_n = 1'b0;
    #(RESET_PATH);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack %b %0.1f ns after reg_rst_n fell", reg_ack, RESET_PATH));
    end
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #(HOST_DELAY);
    reg_rst_n = 1'b1;
    read_id(ACK_LIMIT, served);
  endtask

  // SEQUENCE
  initial begin
    string scenario;
    bit served;

    void'($value$plusargs("resolve_seed=%d", seed));
    void'($value$plusargs("release_edges=%d", release_edges));
    trace = $test$plusargs("trace");
    process::self().srandom(seed);
    scenario = "abc";
    void'($value$plusargs("scenario=%s", scenario));

    // POWER-UP
    #1.0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.0;
    rst_n = 1'b1;
    #3.1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    watch = 1;
    read_id(ACK_LIMIT, served);
    foreach (held[i]) begin
      held[i] = '0;
      write_register(i, fresh(i));
    end
    read_back();

    // SCENARIOS
    for (int i = 0; i < scenario.len(); i++) begin
      case (scenario[i])
        "a": begin
          foreach (REGISTER_OFFSETS[k]) begin
            register_reset_at_forward(REGISTER_OFFSETS[k], 0);
            register_reset_at_forward(REGISTER_OFFSETS[k], 1);
          end
        end
        "b": begin
          foreach (CORE_OFFSETS[k]) begin
            for (int kind = 0; kind < 4; kind++) begin
              core_reset_in_access("b", CORE_OFFSETS[k], 0, kind[0], kind[1]);
            end
          end
        end
        "c": begin
          for (int edges = 1; edges <= 8; edges++) begin
            for (int kind = 0; kind < 4; kind++) begin
              core_reset_in_access("c", CLK_OFFSETS[(edges + kind) % 4], edges, kind[0], kind[1]);
            end
          end
        end
        default: begin
          $error("PORT RESET FAIL: unknown scenario %s", scenario.substr(i, i));
          $finish;
        end
      endcase
    end

    report();
  end

  function automatic void report();
    $display("port reset: %0d cases in %0.1f ns, %0d reset races, %0d unknowns settled, resolve seed %0d", cases,
             $realtime, port_reset_model_pkg::races, port_reset_model_pkg::resolutions, seed);
    if (errors == 0) begin
      $display("PORT RESET PASS");
    end else begin
      $error("PORT RESET FAIL: %0d faults", errors);
    end
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #200000.0;
    $error("PORT RESET FAIL: watchdog in case %s", case_name);
    $finish;
  end

endmodule

`timescale 1ns/100fs

module commit_reset_tb;

  localparam realtime CLK_PERIOD = 0.8888;
  localparam realtime REG_PERIOD = 4.0;
  localparam realtime REG_PHASE = 0.137;              // keeps reg_clk edges off clk edges
  localparam realtime HOST_DELAY = 0.3;
  localparam realtime RACE_WINDOW = 0.100;            // as in the reset synchronizer model
  localparam realtime RACE_HOLD = 0.020;
  localparam realtime SHORT_PULSE = 0.5;
  localparam realtime MID_CYCLE = 1.3;
  localparam int ACK_LIMIT = 32;                      // reg_clk edges from a request to its acknowledge
  localparam int ERR_LIMIT = 2;                       // the same for a request while the core is in reset
  localparam int TAKE_LIMIT = 64;                     // clk edges from a request until the core takes it
  localparam int ATTEMPT_LIMIT = 6;
  localparam int MESSAGE_LIMIT = 4;
  localparam int RAM_WORDS = 64;
  localparam logic [31:0] ID_VALUE = 32'h434C4931;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_MASK_STAGE = 12'h020;
  localparam logic [11:0] REG_MASK_COMMIT = 12'h028;

  // The last offset lies outside the race window, where both copies take the fall at the same edge.
  localparam realtime CUT_OFFSETS [6] = '{0.010, 0.030, 0.050, 0.070, 0.095, 0.300};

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
  int clk_count = 0;
  int reg_count = 0;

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

  always @(posedge reg_clk) reg_count++;

  // EDGES OF THE RAM WRITE AND THE CORE'S ACKNOWLEDGE
  // Flops of the block load after this process has run at the same edge, so it sees the values ahead of the edge.
  int write_count = -1;
  logic [5:0] write_address;
  int ack_count = -1;

  always @(posedge clk) begin
    clk_edge = $realtime;
    clk_count++;
    if (dut.u_mask.u_ram.macro_ce === 1'b1 && dut.u_mask.u_ram.macro_we === 1'b1) begin
      write_count = clk_count;
      write_address = dut.u_mask.u_ram.macro_addr;
    end
    if (dut.u_regs.ack_set === 1'b1 && dut.u_regs.core_ack === 1'b0) begin
      ack_count = clk_count;
    end
  end

  logic [255:0] expected [RAM_WORDS];

  function automatic logic [255:0] ram_word(input int address);
    return dut.u_mask.u_ram.u_ram.mem[address];
  endfunction

  // A word whose every staging part differs from the same part of other and from 0.
  function automatic logic [255:0] fresh_word(input logic [255:0] other);
    logic [255:0] word;
    for (int i = 0; i < 8; i++) begin
      do begin
        word[32*i +: 32] = $urandom;
      end while (word[32*i +: 32] === other[32*i +: 32] || word[32*i +: 32] == 0);
    end
    return word;
  endfunction

  // CHECKS
  int errors = 0;
  int cases = 0;
  int case_errors = 0;
  string case_name = "power-up";
  bit watch = 0;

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

  always @(posedge reg_clk) begin
    if (watch && $isunknown(reg_ack)) begin
      fail($sformatf("reg_ack %b", reg_ack));
    end else if (watch && reg_ack === 1'b1 && $isunknown({reg_err, reg_rdata})) begin
      fail($sformatf("reg_ack 1 with reg_err %b reg_rdata %h", reg_err, reg_rdata));
    end
  end

  // Every word of the mask RAM must hold what its commits left in it, and words never written stay unknown. A word
  // found wrong is taken as it is, so that it is reported once.
  function automatic void check_ram();
    for (int address = 0; address < RAM_WORDS; address++) begin
      if (ram_word(address) !== expected[address]) begin
        fail($sformatf("mask RAM word %0d holds %h, expected %h", address, ram_word(address), expected[address]));
        expected[address] = ram_word(address);
      end
    end
  endfunction

  // HOST
  task automatic raise(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge reg_clk);
    #(HOST_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  task automatic await_ack(input int limit, output bit acked, output logic [31:0] rdata, output logic err);
    acked = 0;
    rdata = 'x;
    err = 1'bx;
    for (int edges = 1; edges <= limit; edges++) begin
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
                        output bit acked, output logic [31:0] rdata, output logic err);
    raise(write, address, data);
    await_ack(limit, acked, rdata, err);
    note($sformatf("%s %h data %h: acked %b, reg_err %b reg_rdata %h", write ? "write" : "read", address, data, acked,
                   err, rdata));
    if (acked) begin
      withdraw();
    end else begin
      fail($sformatf("%s of %h not acknowledged within %0d reg_clk edges", write ? "write" : "read", address, limit));
      #(HOST_DELAY);
      reg_req = 1'b0;
    end
  endtask

  task automatic write_normal(input logic [11:0] address, input logic [31:0] data);
    bit acked;
    logic [31:0] rdata;
    logic err;
    access(1, address, data, ACK_LIMIT, acked, rdata, err);
    if (acked && err !== 1'b0) begin
      fail($sformatf("write of %h to %h answered with reg_err %b", data, address, err));
    end
  endtask

  task automatic stage(input logic [255:0] word);
    for (int i = 0; i < 8; i++) begin
      write_normal(REG_MASK_STAGE + 12'(i), word[32*i +: 32]);
    end
  endtask

  // Returns just after the clk edge at which the core's request synchronizer first holds the request, with the edge
  // two later, at which the core takes it.
  task automatic await_take(output bit found, output realtime take_edge, output int take_count);
    found = 0;
    for (int edges = 0; edges < TAKE_LIMIT; edges++) begin
      @(posedge clk);
      #0.01;
      if (dut.u_regs.u_req_sync.meta === 1'b1) begin
        found = 1;
        take_edge = clk_edge + 2 * CLK_PERIOD;
        take_count = clk_count + 2;
        return;
      end
      if (reg_ack === 1'b1) begin
        return;
      end
    end
  endtask

  task automatic wait_until(input realtime moment);
    if (moment < $realtime) begin
      fail($sformatf("bench: %0.3f ns is already past", moment));
    end else begin
      #(moment - $realtime);
    end
  endtask

  // COMMIT WITHOUT A RESET
  // Edges are counted from the one at which the core takes the request.
  int write_edge = -1;
  int ack_edge = -1;

  task automatic commit_normal(input int address, input logic [255:0] word);
    bit found;
    realtime take_edge;
    int take_count;
    bit acked;
    logic [31:0] rdata;
    logic err;

    raise(1, REG_MASK_COMMIT, 32'(address));
    await_take(found, take_edge, take_count);
    await_ack(ACK_LIMIT, acked, rdata, err);
    if (!found) begin
      fail("commit not taken by the core");
    end
    if (!acked) begin
      fail($sformatf("commit of word %0d not acknowledged within %0d reg_clk edges", address, ACK_LIMIT));
      #(HOST_DELAY);
      reg_req = 1'b0;
      return;
    end
    withdraw();
    if (err !== 1'b0) begin
      fail($sformatf("commit of word %0d answered with reg_err %b", address, err));
    end
    if (ram_word(address) !== word) begin
      fail($sformatf("word %0d holds %h after its commit, expected %h", address, ram_word(address), word));
    end
    expected[address] = word;
    if (found && write_address === 6'(address) && write_count > take_count && ack_count > take_count) begin
      if (write_edge < 0) begin
        write_edge = write_count - take_count;
        ack_edge = ack_count - take_count;
      end else if (write_count - take_count != write_edge || ack_count - take_count != ack_edge) begin
        fail($sformatf("commit written at edge %0d and acknowledged at edge %0d, earlier ones at %0d and %0d",
                       write_count - take_count, ack_count - take_count, write_edge, ack_edge));
      end
    end else begin
      fail("commit's RAM write or acknowledge not seen");
    end
  endtask

  // COMMIT CUT BY A CORE RESET
  int races_seen = 0;
  int copies_alike = 0;
  int regs_first = 0;                                  // register core's copy took the fall, the mask unit's not
  int mask_first = 0;
  int written = 0;
  int kept = 0;

  task automatic commit_cut(input int edge_index, input realtime offset, input bit short_pulse);
    int address;
    logic [255:0] old_word;
    logic [255:0] new_word;
    int raise_count;
    bit found;
    realtime take_edge;
    int take_count;
    int races;
    int regs_settled;
    int mask_settled;
    bit race;
    bit acked;
    logic [31:0] rdata;
    logic err;
    bit served;
    int attempts;

    address = $urandom_range(RAM_WORDS - 1);
    start_case($sformatf("word %0d, %s rst_n %0.3f ns before commit edge %0d", address, short_pulse ? "short" : "long",
                         offset, edge_index));
    old_word = fresh_word(expected[address]);
    stage(old_word);
    commit_normal(address, old_word);
    new_word = fresh_word(old_word);
    stage(new_word);

    // THE CUT
    races = port_reset_model_pkg::races;
    regs_settled = dut.u_regs_reset.settled;
    mask_settled = dut.u_mask_reset.settled;
    raise(1, REG_MASK_COMMIT, 32'(address));
    raise_count = reg_count;
    await_take(found, take_edge, take_count);
    if (!found) begin
      fail("commit not taken by the core");
      wait_until($realtime + 1.0);
    end else begin
      wait_until(take_edge + CLK_PERIOD * edge_index - offset);
    end
    rst_n = 1'b0;
    note("rst_n falls");
    if (short_pulse) begin
      fork
        #(SHORT_PULSE) rst_n = 1'b1;
      join_none
    end
    #(offset + RACE_HOLD + 0.01);

    // RESOLUTION OF THE TWO COPIES
    race = port_reset_model_pkg::races != races;
    if (offset <= RACE_WINDOW && !race) begin
      fail("no race at the core reset synchronizer");
    end else if (race && (dut.u_regs_reset.settled != regs_settled + 1 || dut.u_mask_reset.settled != mask_settled + 1))
    begin
      fail("a race at the core reset synchronizer left a reset copy unsettled");
    end else if (race) begin
      races_seen++;
      if (dut.u_regs_reset.settled_value === dut.u_mask_reset.settled_value) begin
        copies_alike++;
        case_name = {case_name, $sformatf(", copies alike (%b)", dut.u_regs_reset.settled_value)};
      end else if (dut.u_regs_reset.settled_value === 1'b0) begin
        regs_first++;
        case_name = {case_name, ", copies apart (register core first)"};
      end else begin
        mask_first++;
        case_name = {case_name, ", copies apart (mask unit first)"};
      end
    end else begin
      case_name = {case_name, ", no race"};
    end

    // THE ANSWER
    await_ack(ACK_LIMIT - (reg_count - raise_count), acked, rdata, err);
    note($sformatf("cut commit: acked %b, reg_err %b reg_rdata %h", acked, err, rdata));
    if (!acked) begin
      fail($sformatf("commit of word %0d not acknowledged within %0d reg_clk edges", address, ACK_LIMIT));
      #(HOST_DELAY);
      reg_req = 1'b0;
    end else begin
      if ($isunknown(err)) begin
        fail($sformatf("commit answered with reg_err %b", err));
      end else if (err && rdata !== 0) begin
        fail($sformatf("commit answered with reg_err 1 and reg_rdata %h", rdata));
      end else if (err && ram_word(address) === new_word) begin
        fail($sformatf("commit of word %0d answered with reg_err, but the word was written", address));
      end else if (!err && ram_word(address) === old_word) begin
        fail($sformatf("commit of word %0d answered normally, but the word was not written", address));
      end else if (ram_word(address) !== (err ? old_word : new_word)) begin
        fail($sformatf("commit of word %0d answered with reg_err %b, the word holds %h", address, err,
                       ram_word(address)));
      end
      if (err === 1'b1) begin
        kept++;
      end else if (err === 1'b0) begin
        written++;
      end
      expected[address] = ram_word(address);
      withdraw();
    end

    // REQUEST DURING THE RESET
    if (!short_pulse) begin
      access(0, REG_ID, '0, ERR_LIMIT, acked, rdata, err);
      if (acked && (err !== 1'b1 || rdata !== 0)) begin
        fail($sformatf("request while the core is in reset answered with reg_err %b reg_rdata %h", err, rdata));
      end
      @(posedge reg_clk);
      #(MID_CYCLE);
      rst_n = 1'b1;
    end
    wait (rst_n === 1'b1);

    // REQUESTS AFTER THE RESET
    repeat (release_edges - 1) @(posedge reg_clk);
    served = 0;
    attempts = 0;
    while (attempts < ATTEMPT_LIMIT && !served) begin
      attempts++;
      access(0, REG_ID, '0, ACK_LIMIT, acked, rdata, err);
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

    // The RAM keeps its words through the reset, and nothing writes it after the answer.
    check_ram();
  endtask

  // SEQUENCE
  initial begin
    bit acked;
    logic [31:0] rdata;
    logic err;
    int address;
    logic [255:0] word;

    void'($value$plusargs("resolve_seed=%d", seed));
    trace = $test$plusargs("trace");
    process::self().srandom(seed);
    foreach (expected[i]) begin
      expected[i] = 'x;
    end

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
    access(0, REG_ID, '0, ACK_LIMIT, acked, rdata, err);
    if (!acked || err !== 1'b0 || rdata !== ID_VALUE) begin
      fail($sformatf("ID read as %h with reg_err %b", rdata, err));
    end

    // COMMIT TIMING
    start_case("commit without a reset");
    address = $urandom_range(RAM_WORDS - 1);
    word = fresh_word('0);
    stage(word);
    commit_normal(address, word);
    check_ram();
    $display("commit timing: RAM write at edge %0d and acknowledge at edge %0d after the core takes the request",
             write_edge, ack_edge);

    // CUTS
    // Every edge from the one at which the core takes the request to the one after its write and acknowledge.
    if (write_edge > 0 && ack_edge > 0) begin
      for (int edge_index = 0; edge_index <= ((ack_edge > write_edge) ? ack_edge : write_edge) + 1; edge_index++) begin
        foreach (CUT_OFFSETS[k]) begin
          commit_cut(edge_index, CUT_OFFSETS[k], 0);
          commit_cut(edge_index, CUT_OFFSETS[k], 1);
        end
      end
    end else begin
      fail($sformatf("commit timing not measured (write at edge %0d, acknowledge at edge %0d)", write_edge, ack_edge));
    end

    report();
  end

  function automatic void report();
    case_name = "summary";
    if (regs_first == 0 || mask_first == 0) begin
      fail($sformatf("the two reset copies never resolved apart one way (register core first %0d, mask unit first %0d)",
                     regs_first, mask_first));
    end
    if (written == 0 || kept == 0) begin
      fail($sformatf("cut commits all answered alike (written %0d, kept %0d)", written, kept));
    end
    $display("%s%s%s", $sformatf("commit reset: %0d cases in %0.1f ns, %0d races (copies alike %0d, ", cases,
                                 $realtime, races_seen, copies_alike),
             $sformatf("register core first %0d, mask unit first %0d), %0d unknowns settled, ", regs_first,
                       mask_first, port_reset_model_pkg::resolutions),
             $sformatf("%0d commits written and %0d kept, resolve seed %0d", written, kept, seed));
    if (errors == 0) begin
      $display("COMMIT RESET PASS");
    end else begin
      $error("COMMIT RESET FAIL: %0d faults", errors);
    end
    $finish;
  endfunction

  // WATCHDOG
  initial begin
    #500000.0;
    $error("COMMIT RESET FAIL: watchdog in case %s", case_name);
    $finish;
  end

endmodule

module gorzowa_cli_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import cli_pkg::N_ACC;
  import cli_model_pkg::*;

  // STIMULUS SOURCE
  class tb_random;
    bit [63:0] state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % 64'(n));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {
    FAULT_NONE,
    FAULT_GAP,
    FAULT_SWAP,
    FAULT_REPEAT,
    FAULT_EARLY_LAST,
    FAULT_MISSING_LAST,
    FAULT_RESTART,
    FAULT_HIGH_INDEX,
    FAULT_BAD_SYMBOL,
    FAULT_BAD_SLOT,
    FAULT_LATE_ENTRY
  } fault_t;

  typedef struct {
    int slot;
    int symbol;
    fault_t fault;
    int fault_at;
    int bubble_percent;
    int drop_after;                                 // tones sent after the fault
    bit back_to_back;                               // follows the previous plan with no idle cycle
    int lead_idle;                                  // idle cycles before the first tone
    int rs_k0;                                      // RS_K0 written before the plan, unless negative
    int windows;                                    // windows that the group from this plan ends, unless negative
    bit poll_status;                                // SNAP_INFO polled from the group's first last tone
  } symbol_plan_t;

  typedef struct {
    bit [31:0] rdata;
    bit err;
    bit aborted;
    bit core_reset;                                 // the access met a core reset
    int latency;                                    // reg_clk cycles from request to acknowledge
    realtime request_time;
    longint request_cycle;                          // clk edges counted when the request was driven
    realtime ack_time;
  } reg_result_t;

  typedef bit [23:0] schedule_t [SYMBOLS][N_ACC];
  typedef bit [PRBS-1:0] mask_set_t [MASKS];
  typedef bit [191:0] page_t [PRBS];

  // CLOCKS AND RESETS
  real clk_period = 0.8888;
  real reg_period = 4.0;
  real reg_phase = 1.337;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  bit clocks_run = 1;                               // cleared, both clocks stop low

  // DUT PORTS
  // Stimulus threads set the *_drive variables, and one process per clock copies
  // them to the ports a fixed delay after the next rising edge, as a port
  // register with its output delay would. The block clocks its registers through
  // cells, so an input changed on the edge itself would race them. The copy is a
  // blocking wait in one process because the sign-off simulator runs
  // intra-assignment delays (x <= #d v) one after another, and misses changes made
  // inside class methods on a delayed continuous assignment.
  localparam realtime DRIVE_DELAY = 0.2;
  localparam realtime REG_DRIVE_DELAY = 0.5;
  logic tone_tvalid_drive = 1'b0;
  logic [127:0] tone_tdata_drive = '0;
  logic [23:0] tone_tuser_drive = '0;
  logic tone_tlast_drive = 1'b0;
  logic est_valid_drive = 1'b0;
  logic [191:0] est_data_drive = '0;
  logic [8:0] est_prb_drive = '0;
  logic est_last_drive = 1'b0;
  logic rpt_ready_drive = 1'b0;
  logic reg_req_drive = 1'b0;
  logic reg_we_drive = 1'b0;
  logic [11:0] reg_addr_drive = '0;
  logic [31:0] reg_wdata_drive = '0;

  logic tone_tvalid = 1'b0;
  logic tone_tready;
  logic [127:0] tone_tdata = '0;
  logic [23:0] tone_tuser = '0;
  logic tone_tlast = 1'b0;
  logic est_valid = 1'b0;
  logic est_ready;
  logic [191:0] est_data = '0;
  logic [8:0] est_prb = '0;
  logic est_last = 1'b0;
  logic rpt_valid;
  logic rpt_ready = 1'b0;
  logic [63:0] rpt_data;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  bit scan_fill = 0;                                // a new random word on scan_in every clk cycle
  tb_random scan_random;

  // Payload signals carry random values while their valid or request is low.
  bit [63:0] junk_state = 64'h5DEE_CE66_D1CE_4E5B;
  function automatic bit [63:0] junk();
    junk_state ^= junk_state << 13;
    junk_state ^= junk_state >> 7;
    junk_state ^= junk_state << 17;
    return junk_state;
  endfunction

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    tone_tvalid = tone_tvalid_drive;
    tone_tdata = tone_tvalid_drive ? tone_tdata_drive : {junk(), junk()};
    tone_tuser = tone_tvalid_drive ? tone_tuser_drive : 24'(junk());
    tone_tlast = tone_tvalid_drive ? tone_tlast_drive : junk_state[0];
    est_valid = est_valid_drive;
    est_data = est_valid_drive ? est_data_drive : {junk(), junk(), junk()};
    est_prb = est_valid_drive ? est_prb_drive : 9'(junk() % 273);
    est_last = est_valid_drive ? est_last_drive : junk_state[1];
    rpt_ready = rpt_ready_drive;
    scan_in = scan_fill ? 16'(scan_random.next()) : 16'd0;
  end

  always @(posedge reg_clk) begin
    #(REG_DRIVE_DELAY);
    reg_req = reg_req_drive;
    reg_we = reg_req_drive ? reg_we_drive : junk_state[2];
    reg_addr = reg_req_drive ? reg_addr_drive : 12'(junk());
    reg_wdata = reg_req_drive ? reg_wdata_drive : 32'(junk());
  end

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
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_prb(est_prb),
    .est_last(est_last),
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
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int unsigned seed = 1;
  int error_count = 0;
  int error_limit = 25;
  longint cycle = 0;
  realtime watchdog_ns = 400000.0;
  cli_model model = new();
  tb_random stimulus;
  tb_random tone_random;
  tb_random est_random;
  tb_random rpt_random;

  // monitor records
  int symbol_starts = 0;
  int legal_symbols = 0;
  longint symbol_start_cycle = -1;
  longint previous_start_cycle = -1;
  longint last_tone_cycle = -1;
  longint last_legal_end_cycle = -1;
  realtime last_legal_end_time = 0.0;
  int symbol_cycles_max = 0;
  int symbol_cycles_min = 1 << 30;
  int symbol_period_max = 0;
  bit check_prep_gap = 0;
  int prep_wait_max = 0;
  longint tone_present_cycle = -1;
  bit tone_was_valid = 0;
  int tones_accepted = 0;
  int reports_taken = 0;
  bit previous_rpt_valid = 0;
  bit previous_rpt_ready = 0;
  bit [63:0] previous_rpt_data = '0;
  int est_words = 0;
  int est_pages = 0;
  int est_ready_lag = 0;
  int est_ready_lag_max = 0;
  longint est_last_cycle = -1;
  bit est_port_blocked = 0;
  bit no_tone_start = 0;                            // tone 0 must not be accepted
  realtime est_ready_first_high = 0.0;
  realtime tone_ready_first_high = 0.0;
  bit watch_ready = 0;
  localparam int BIST_CYCLES = 2564;                // clk cycles of a BIST run
  longint est_high_cycle = -1;                      // last clk edge with est_ready high, -1 from reset
  longint est_fall_cycle = -1;                      // first edge of the last low run
  int est_low_edges = 0;                            // length of the last ended low run
  bit functional_checks = 1;                        // off from shift until the next reset
  bit scan_watch = 0;                               // scan_out must be known
  int core_reset_falls = 0;
  realtime core_release_time = -1000.0;
  int reg_reset_epoch = 0;
  bit reg_lock = 0;
  int reg_timeout = 4000;
  int snapshot_checks = 0;
  int snapshot_skips = 0;
  int snapshot_values = 0;
  int snapshot_bounds = 0;                          // SNAP_LATENCY values bounded by an early SNAP read
  int latency_max = -1;
  int status_checks = 0;                            // window status read from the cycle it must be shown
  int status_held = 0;                              // of these, with the combiner holding an earlier window
  bit status_stop = 1;
  realtime window_end_time [SLOTS * SYMBOLS];

  // background control
  bit stream_parked = 1;
  bit tone_busy = 0;
  bit est_stop = 0;
  bit est_running = 0;
  bit watch_stop = 0;
  bit reg_traffic_stop = 0;
  int rpt_mode = 0;                                 // 0 ready, 1 random, 2 held low
  int rpt_percent = 70;
  int est_valid_percent = 90;

  // The simulator resumes waiters on this event after the edge's nonblocking
  // updates, so a thread that waits here sees the model with every transfer of
  // the edge taken. Drivers still sample the ports on the clock edge itself.
  event monitor_done;

  // REPORTING
  function automatic void fail(string text);
    error_count++;
    $display("ERROR %0t: %s", $realtime, text);
    if (error_count >= error_limit) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  bit verbose = 0;
  function automatic void note(string text);
    if (verbose) begin
      $display("%0t (cycle %0d): %s", $realtime, cycle, text);
    end
  endfunction

  function automatic string report_text(bit [63:0] word);
    return $sformatf("{resource %0d antenna %0d kind %0d invalid %0d zero %0h value %0h}",
                     word[63:58], word[57:56], word[55], word[54], word[53:48], word[47:0]);
  endfunction

  task automatic finish_test();
    if (model.reports.size() != 0) begin
      fail($sformatf("%0d expected report words never arrived, next %s", model.reports.size(),
                     report_text(model.reports[0])));
    end
    $display("summary: test %s seed %0d, %0d tones, %0d symbol starts, %0d legal, %0d windows, %0d reports, %0d closes (%0d invalid), %0d estimate words, %0d snapshot checks (%0d values, %0d skipped), %0d status checks (%0d held)",
             test_name, seed, tones_accepted, symbol_starts, legal_symbols, model.window_count, reports_taken,
             model.close_count, model.invalid_close_count, est_words, snapshot_checks, snapshot_values, snapshot_skips,
             status_checks, status_held);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCKS
  initial begin
    $timeformat(-9, 2, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("error_limit=%d", error_limit));
    stimulus = new(seed);
    tone_random = new(seed + 101);
    est_random = new(seed + 202);
    rpt_random = new(seed + 303);
    scan_random = new(seed + 404);
    reg_phase = 0.7 + 0.001 * stimulus.range(0, 2500);
    // The tester drives both clocks from one edge in shift.
    if (test_name == "shift_power") begin
      reg_period = clk_period;
      reg_phase = 0.0;
    end
    // a real falling edge, so that the asynchronous reset acts from the start
    #0.05;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      forever begin
        #(clk_period / 2.0);
        if (clocks_run || clk) clk = ~clk;
      end
      begin
        #(reg_phase);
        forever begin
          #(reg_period / 2.0);
          if (clocks_run || reg_clk) reg_clk = ~reg_clk;
        end
      end
    join_none
  end

  // MODE CHANGES
  localparam realtime MODE_GAP = 5.0;               // clk low before test_mode or scan_en may change
  realtime last_clk_fall = -1000.0;

  always @(negedge clk) begin
    last_clk_fall = $realtime;
  end

  always @(test_mode or scan_en) begin
    if (clk !== 1'b0 || $realtime - last_clk_fall < MODE_GAP) begin
      fail($sformatf("bench: test pins changed %0.3f ns after the last clk fall", $realtime - last_clk_fall));
    end
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    #(watchdog_ns);
    fail($sformatf("watchdog expired: tone_busy %0d est_running %0d (free %0d valid %0d ready %0d words %0d) stream_parked %0d reports pending %0d, register port %s",
                   tone_busy, est_running, model.est_free(), est_valid, est_ready, est_words, stream_parked, model.reports.size(), reg_lock ? "busy" : "idle"));
    $display("BENCH FAIL");
    $finish;
  end

  // CORE RESET EVENTS
  always @(negedge rst_n) begin
    model.core_reset();
    core_reset_falls++;
    #0.01;
    if (tone_tready !== 1'b0 || est_ready !== 1'b0 || rpt_valid !== 1'b0) begin
      fail("handshake output still high after rst_n fell");
    end
  end

  always @(posedge rst_n) begin
    core_release_time = $realtime;
  end

  // REGISTER PORT RESET EVENTS
  always @(negedge reg_rst_n) begin
    reg_req_drive = 1'b0;
    reg_reset_epoch++;
    #0.01;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack still high after reg_rst_n fell");
    end
  end

  // REPORT SINK
  always @(posedge clk) begin
    case (rpt_mode)
      0: rpt_ready_drive = 1'b1;
      1: rpt_ready_drive = rpt_random.chance(rpt_percent);
      default: rpt_ready_drive = 1'b0;
    endcase
  end

  // CORE PORT MONITOR
  function automatic void monitor_reports();
    bit [63:0] expected;
    if (previous_rpt_valid && !previous_rpt_ready) begin
      if (rpt_valid !== 1'b1) begin
        fail("rpt_valid fell before the word was taken");
      end else if (rpt_data !== previous_rpt_data) begin
        fail($sformatf("rpt_data changed before the word was taken: %s to %s", report_text(previous_rpt_data),
                       report_text(rpt_data)));
      end
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      reports_taken++;
      if (model.reports.size() == 0) begin
        fail($sformatf("unexpected report %s", report_text(rpt_data)));
      end else begin
        expected = model.take_report();
        if (rpt_data !== expected) begin
          fail($sformatf("report %0d is %s, expected %s", reports_taken, report_text(rpt_data), report_text(expected)));
        end
      end
    end
    previous_rpt_valid = rpt_valid === 1'b1;
    previous_rpt_ready = rpt_ready === 1'b1;
    previous_rpt_data = rpt_data;
  endfunction

  function automatic void monitor_estimates();
    if (est_ready === 1'b1 && watch_ready && est_ready_first_high == 0.0) begin
      est_ready_first_high = $realtime;
    end
    if (est_ready === 1'b1) begin
      if (est_high_cycle >= 0 && cycle - est_high_cycle > 1) begin
        est_fall_cycle = est_high_cycle + 1;
        est_low_edges = int'(cycle - est_high_cycle - 1);
      end
      est_high_cycle = cycle;
    end
    if (est_valid === 1'b1 && est_ready === 1'b1) begin
      if (!model.est_free()) begin
        fail($sformatf("estimate word for PRB %0d accepted with no free page", est_prb));
      end
      model.est_word(est_prb, est_data, est_last);
      est_words++;
      if (est_last) begin
        est_pages++;
        est_last_cycle = cycle;
        note($sformatf("estimate page complete, pages %0d %0d, in use %0d", model.page_state[0], model.page_state[1],
                       model.use_page));
      end
    end else if (est_ready === 1'b1 && !model.est_free()) begin
      fail("est_ready high with no free page");
    end
    if (est_ready !== 1'b1 && model.est_free() && !est_port_blocked) begin
      est_ready_lag++;
      if (est_ready_lag > est_ready_lag_max) begin
        est_ready_lag_max = est_ready_lag;
      end
      if (est_ready_lag == 9) begin
        fail("est_ready low for 9 cycles with a free page");
      end
    end else begin
      est_ready_lag = 0;
    end
  endfunction

  function automatic void monitor_tones();
    int index;
    int legal_before;
    int windows;
    longint allowed;
    if (tone_tready === 1'b1 && watch_ready && tone_ready_first_high == 0.0) begin
      tone_ready_first_high = $realtime;
    end
    if (tone_tvalid !== 1'b1) begin
      tone_was_valid = 0;
      return;
    end
    if (!tone_was_valid) begin
      tone_present_cycle = cycle;
    end
    tone_was_valid = 1;
    index = tone_tuser[11:0];
    if (tone_tready !== 1'b1) begin
      if (model.in_symbol() && index != 0) begin
        fail($sformatf("tone_tready low inside a symbol at tone %0d", index));
      end
      return;
    end
    tones_accepted++;
    if (index == 0) begin
      if (no_tone_start) begin
        fail("tone 0 accepted while the engine must hold it");
      end
      if (est_last_cycle == cycle) begin
        fail("bench: page completed in the cycle of a symbol start");
      end
      if (check_prep_gap && last_legal_end_cycle >= 0 && last_tone_cycle == last_legal_end_cycle) begin
        allowed = last_legal_end_cycle + 9;
        if (tone_present_cycle > allowed) begin
          allowed = tone_present_cycle;
        end
        if (cycle > allowed) begin
          fail($sformatf("tone 0 accepted %0d cycles after the previous last tone", cycle - last_legal_end_cycle));
        end
        if (cycle - last_legal_end_cycle - 1 > prep_wait_max) begin
          prep_wait_max = int'(cycle - last_legal_end_cycle - 1);
        end
      end
      symbol_starts++;
      note($sformatf("tone 0 of slot %0d symbol %0d accepted, pages %0d %0d", tone_tuser[20:16], tone_tuser[15:12],
                     model.page_state[0], model.page_state[1]));
      if (previous_start_cycle >= 0 && check_prep_gap && cycle - previous_start_cycle > symbol_period_max
          && last_tone_cycle == last_legal_end_cycle) begin
        symbol_period_max = int'(cycle - previous_start_cycle);
      end
      previous_start_cycle = cycle;
      symbol_start_cycle = cycle;
    end
    legal_before = model.legal_count;
    windows = model.window_count;
    model.tone(tone_tdata, tone_tuser, tone_tlast, cycle);
    if (model.window_count != windows) begin
      note($sformatf("window slot %0d symbol %0d ended, discarded %0d, %0d reports queued", model.windows[$].slot,
                     model.windows[$].symbol, model.windows[$].discarded, model.reports.size()));
      window_end_time[model.windows[$].slot * SYMBOLS + model.windows[$].symbol] = $realtime;
    end
    if (model.legal_count != legal_before) begin
      legal_symbols++;
      if (cycle - symbol_start_cycle + 1 > symbol_cycles_max) begin
        symbol_cycles_max = int'(cycle - symbol_start_cycle + 1);
      end
      if (cycle - symbol_start_cycle + 1 < symbol_cycles_min) begin
        symbol_cycles_min = int'(cycle - symbol_start_cycle + 1);
      end
      last_legal_end_cycle = cycle;
      last_legal_end_time = $realtime;
    end
    last_tone_cycle = cycle;
    tone_present_cycle = cycle + 1;
  endfunction

  // The core leaves reset on the second clk edge after rst_n rises, so no handshake
  // output may be high at the first two edges. A pulse between two edges counts too.
  int release_edges = 0;
  int release_falls = 0;
  always @(posedge clk) begin
    if (core_reset_falls != release_falls) begin
      release_falls = core_reset_falls;
      release_edges = 0;
    end
    if (rst_n !== 1'b1) begin
      release_edges = 0;
    end else if (release_edges < 3) begin
      release_edges++;
      if (release_edges <= 2 && (tone_tready !== 1'b0 || est_ready !== 1'b0 || rpt_valid !== 1'b0)) begin
        fail($sformatf("handshake output high at clk edge %0d after rst_n rose", release_edges));
      end
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (test_mode === 1'b0 && scan_out !== 16'd0) begin
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    end
    if (scan_watch && $isunknown(scan_out)) begin
      fail($sformatf("scan_out is %b in shift", scan_out));
    end
    if (rst_n !== 1'b1) begin
      if (tone_tready !== 1'b0) begin
        fail("tone_tready high during core reset");
      end
      if (est_ready !== 1'b0) begin
        fail("est_ready high during core reset");
      end
      if (rpt_valid !== 1'b0) begin
        fail("rpt_valid high during core reset");
      end
      previous_rpt_valid = 0;
      tone_was_valid = 0;
      est_ready_lag = 0;
      est_high_cycle = -1;
    end else if (functional_checks) begin
      monitor_reports();
      monitor_estimates();
      monitor_tones();
    end
    while (model.complaints.size() != 0) begin
      fail({"model: ", model.complaints.pop_front()});
    end
    -> monitor_done;
  end

  // REGISTER PORT MONITOR
  bit previous_ack = 0;
  bit previous_req = 0;
  always @(posedge reg_clk) begin
    if (reg_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0) begin
        fail("reg_ack high during register port reset");
      end
      previous_ack = 0;
      previous_req = 0;
    end else if (functional_checks) begin
      if (reg_ack === 1'b1 && !previous_ack && !previous_req) begin
        fail("reg_ack rose without a request");
      end
      if (reg_ack === 1'b1 && reg_err === 1'b1 && reg_rdata !== 32'd0) begin
        fail($sformatf("error answer carries data %h", reg_rdata));
      end
      previous_ack = reg_ack === 1'b1;
      previous_req = reg_req === 1'b1;
    end
  end

  bit reg_traffic_pause = 0;
  int config_n_id;
  int config_k0;
  bit [13:0] config_rs;
  int config_shift;
  int config_filter_k;
  bit [16:0] config_recip [4];

  // held tone 0
  int tone0_wait = 0;
  always @(posedge clk) begin
    if (rst_n === 1'b1 && tone_tvalid === 1'b1 && tone_tuser[11:0] == 0 && tone_tready !== 1'b1) begin
      tone0_wait++;
    end else begin
      tone0_wait = 0;
    end
  end

  // STIMULUS AND CHECKS
  // The sequences live in a class, so that the simulator compiles each one on its own.
  class bench;

    // WAITING
    task automatic wait_clk(int cycles);
      repeat (cycles) @(posedge clk);
    endtask

    task automatic wait_reg(int cycles);
      repeat (cycles) @(posedge reg_clk);
    endtask

    // Waits until the model sits inside the given symbol at or past a tone.
    task automatic wait_tone(int slot, int symbol, int index);
      int guard;
      guard = 0;
      while (!(model.in_symbol() && model.slot == slot && model.symbol == symbol && model.next_tone >= index)) begin
        @(posedge clk);
        guard++;
        if (guard > 200000) begin
          fail($sformatf("bench: slot %0d symbol %0d tone %0d never reached", slot, symbol, index));
          return;
        end
      end
    endtask

    task automatic wait_window_count(int count);
      int guard;
      guard = 0;
      while (model.window_count < count) begin
        @(posedge clk);
        guard++;
        if (guard > 200000) begin
          fail($sformatf("bench: window %0d never ended", count));
          return;
        end
      end
    endtask

    // Waits until every expected report was taken and the stream is idle.
    task automatic wait_quiet(int settle = 80);
      int guard;
      guard = 0;
      while (model.reports.size() != 0 || tone_busy || est_running) begin
        @(posedge clk);
        guard++;
        if (guard > 60000) begin
          fail($sformatf("%0d expected report words did not arrive, next %s", model.reports.size(),
                         report_text(model.reports[0])));
          model.reports.delete();
          break;
        end
      end
      repeat (settle) @(posedge clk);
    endtask

    // Page completions and engine settings wait for the middle of a symbol, or
    // for a parked stream, so that no symbol start falls between the port and the model.
    task automatic wait_mid_symbol();
      int guard;
      guard = 0;
      while (!stream_parked && !(model.in_symbol() && model.next_tone >= 64 && model.next_tone <= 2900)) begin
        @(posedge clk);
        guard++;
        if (guard > 200000) begin
          fail("bench: no symbol middle reached");
          return;
        end
      end
    endtask

    // REGISTER HOST
    task automatic reg_access(input bit we, input bit [11:0] address, input bit [31:0] data, output reg_result_t result);
      int epoch;
      int falls;
      int waited;
      while (reg_lock) @(posedge reg_clk);
      reg_lock = 1;
      result.aborted = 0;
      result.err = 0;
      result.rdata = 0;
      result.latency = 0;
      result.core_reset = 0;
      @(posedge reg_clk);
      while (reg_rst_n !== 1'b1) @(posedge reg_clk);
      epoch = reg_reset_epoch;
      falls = core_reset_falls;
      result.core_reset = rst_n !== 1'b1 || $realtime < core_release_time + 3.0 * reg_period;
      reg_req_drive = 1'b1;
      reg_we_drive = we;
      reg_addr_drive = address;
      reg_wdata_drive = data;
      result.request_time = $realtime;
      result.request_cycle = cycle;
      waited = 0;
      forever begin
        @(posedge reg_clk);
        waited++;
        if (reg_reset_epoch != epoch) begin
          result.aborted = 1;
          break;
        end
        if (reg_ack === 1'b1) begin
          break;
        end
        if (waited > reg_timeout) begin
          fail($sformatf("register access to %h not acknowledged", address));
          result.aborted = 1;
          reg_req_drive = 1'b0;
          break;
        end
      end
      if (!result.aborted) begin
        result.rdata = reg_rdata;
        result.err = reg_err === 1'b1;
        result.latency = waited;
        result.ack_time = $realtime;
        if (core_reset_falls != falls || rst_n !== 1'b1) begin
          result.core_reset = 1;
        end
        reg_req_drive = 1'b0;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (reg_reset_epoch != epoch || reg_ack !== 1'b1) begin
            break;
          end
          waited++;
          if (waited > 64) begin
            fail("reg_ack not withdrawn");
            break;
          end
        end
      end
      reg_lock = 0;
    endtask

    // A write that the model follows at its acknowledge.
    task automatic reg_write(input bit [11:0] address, input bit [31:0] data, output reg_result_t result);
      bit model_error;
      reg_access(1, address, data, result);
      if (result.aborted) begin
        return;
      end
      if (result.core_reset) begin
        if (!result.err && rst_n === 1'b1 && result.request_time > core_release_time) begin
          void'(model.reg_write(address, data));
        end
        return;
      end
      model_error = model.reg_write(address, data);
      if (result.err != model_error) begin
        fail($sformatf("write to %h answered with reg_err %0d, expected %0d", address, result.err, model_error));
      end
    endtask

    task automatic write(input bit [11:0] address, input bit [31:0] data);
      reg_result_t result;
      reg_write(address, data, result);
    endtask

    task automatic read(input bit [11:0] address, output bit [31:0] data);
      reg_result_t result;
      reg_access(0, address, 0, result);
      data = result.rdata;
      if (!result.aborted && !result.core_reset && result.err != !model.mapped(address)) begin
        fail($sformatf("read of %h answered with reg_err %0d", address, result.err));
      end
    endtask

    // Reads a register and compares it with the model, bits in ignore aside.
    task automatic check(input bit [11:0] address, input bit [31:0] ignore = 0);
      reg_result_t result;
      bit [31:0] expected;
      bit expected_err;
      reg_access(0, address, 0, result);
      if (result.aborted) begin
        return;
      end
      expected = model.reg_read(address, expected_err);
      if (result.core_reset) begin
        if (result.err) begin
          return;
        end
        if (address == REG_ID && result.rdata !== ID_VALUE) begin
          fail($sformatf("ID read as %h next to a core reset", result.rdata));
        end
        return;
      end
      if (result.err != expected_err) begin
        fail($sformatf("read of %h answered with reg_err %0d, expected %0d", address, result.err, expected_err));
      end else if ((result.rdata & ~ignore) !== (expected & ~ignore)) begin
        fail($sformatf("register %h reads %h, expected %h", address, result.rdata, expected));
      end
    endtask

    // Engine settings written during traffic must land inside one symbol.
    task automatic write_in_symbol(input bit [11:0] address, input bit [31:0] data);
      reg_result_t result;
      int starts;
      wait_mid_symbol();
      starts = model.start_count;
      reg_write(address, data, result);
      if (!stream_parked && model.start_count != starts) begin
        fail($sformatf("bench: write to %h spanned a symbol start (access took %0d reg_clk cycles)", address,
                       result.latency));
      end
    endtask

    // CONFIGURATION
    function automatic int random_weight();
      int pick;
      pick = stimulus.below(100);
      if (pick < 40) return 256;
      if (pick < 48) return stimulus.range(257, 511);
      if (pick < 54) return 0;
      return stimulus.range(1, 255);
    endfunction

    // Occasions of 1 to max_length windows per set, one resource per set.
    function automatic void random_schedule(output schedule_t entries, input int sets, input int max_length,
                                            input int resource_base, input int mask_base, input int en_percent);
      int remaining [N_ACC];
      foreach (remaining[j]) begin
        remaining[j] = 0;
      end
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          entries[w][j] = 0;
          if (j >= sets || !stimulus.chance(en_percent)) begin
            continue;
          end
          if (remaining[j] == 0) begin
            remaining[j] = stimulus.range(1, max_length);
          end
          remaining[j]--;
          entries[w][j] = sched_entry(1, remaining[j] == 0, resource_base + j, mask_base + j, random_weight(),
                                    stimulus.below(4));
        end
      end
    endfunction

    task automatic write_schedule(input schedule_t entries, input bit in_traffic = 0);
      for (int w = 0; w < SYMBOLS; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          if (model.sched[w][j] != sched_stored({8'd0, entries[w][j]})) begin
            if (in_traffic) begin
              write_in_symbol(REG_SCHED + 12'(16 * w + j), {8'd0, entries[w][j]});
            end else begin
              write(REG_SCHED + 12'(16 * w + j), {8'd0, entries[w][j]});
            end
          end
        end
      end
    endtask

    task automatic configure(input int n_id, input int k0, input bit [13:0] rs_symbols, input int shift,
                             input int filter_k, input bit [16:0] recip0, input bit [16:0] recip1,
                             input bit [16:0] recip2, input bit [16:0] recip3);
      write(REG_SCRAMBLING_ID, n_id);
      write(REG_RS_K0, k0);
      write(REG_RS_SYMBOLS, rs_symbols);
      write(REG_EST_SHIFT, shift);
      write(REG_FILTER_K, filter_k);
      write(REG_RECIP0, recip0);
      write(REG_RECIP0 + 1, recip1);
      write(REG_RECIP0 + 2, recip2);
      write(REG_RECIP0 + 3, recip3);
    endtask

    task automatic configure_random();
      configure(stimulus.range(0, 1023), stimulus.range(0, 10), 14'(stimulus.next()) | 14'h0811, stimulus.range(0, 4),
                stimulus.range(0, 6), 17'd65536, 17'(stimulus.range(1, 65536)), 17'(stimulus.range(1, 65536)),
                17'(stimulus.range(65537, 131071)));
    endtask

    // MASKS
    function automatic bit [PRBS-1:0] random_mask(int density);
      bit [PRBS-1:0] bits;
      for (int p = 0; p < PRBS; p++) begin
        bits[p] = stimulus.chance(density);
      end
      return bits;
    endfunction

    function automatic bit [PRBS-1:0] prb_range(int first, int last);
      bit [PRBS-1:0] bits;
      bits = '0;
      for (int p = first; p <= last; p++) begin
        bits[p] = 1;
      end
      return bits;
    endfunction

    function automatic void random_masks(output mask_set_t masks);
      for (int m = 0; m < MASKS; m++) begin
        masks[m] = random_mask(stimulus.range(20, 100));
      end
    endfunction

    task automatic write_mask_word(input int address, input bit [255:0] value, input bit in_traffic = 0,
                                   output reg_result_t result);
      for (int i = 0; i < 8; i++) begin
        if (value[32 * i +: 32] != model.mask_stage[32 * i +: 32]) begin
          reg_write(REG_MASK_STAGE0 + 12'(i), value[32 * i +: 32], result);
          if (in_traffic && result.latency > 16) begin
            fail($sformatf("staging write waited %0d reg_clk cycles", result.latency));
          end
        end
      end
      if (in_traffic) begin
        wait_mid_symbol();
      end
      reg_write(REG_MASK_COMMIT, address, result);
    endtask

    // Writes the words of groups [first_group, first_group + groups) of a page that differ
    // from the model. With junk set, PRB bits above 272 and the unused words get random ones.
    task automatic load_masks(input int page, input mask_set_t masks, input int first_group, input int groups,
                              input bit junk = 0);
      bit [255:0] words [PAGE_WORDS];
      reg_result_t result;
      int address;
      pack_masks(masks, words);
      if (junk) begin
        for (int g = 0; g < MASKS / N_ACC; g++) begin
          for (int bit_index = 0; bit_index < 256; bit_index++) begin
            if ((GROUP_WORDS - 1) * GROUP_PRBS + bit_index / N_ACC >= PRBS) begin
              words[g * GROUP_WORDS + GROUP_WORDS - 1][bit_index] = stimulus.chance(50);
            end
          end
        end
        for (int w = (MASKS / N_ACC) * GROUP_WORDS; w < PAGE_WORDS; w++) begin
          words[w] = {stimulus.next(), stimulus.next(), stimulus.next(), stimulus.next()};
        end
      end
      for (int w = 0; w < PAGE_WORDS; w++) begin
        address = page * PAGE_WORDS + w;
        if (w >= first_group * GROUP_WORDS && w < (first_group + groups) * GROUP_WORDS
            || junk && w >= (MASKS / N_ACC) * GROUP_WORDS) begin
          if (!model.mask_known[address] || model.mask_ram[address] != words[w]) begin
            write_mask_word(address, words[w], 0, result);
          end
        end
      end
    endtask

    // ESTIMATES
    function automatic bit [191:0] random_estimate(int style, int prb);
      bit [191:0] word;
      int value;
      for (int f = 0; f < 16; f++) begin
        case (style)
          1: value = ((f * 97 + prb * (f + 3) * 7) % 3000) - 1500 + est_random.range(-40, 40);
          2: value = est_random.chance(50) ? (est_random.chance(50) ? 2047 : -2048) : est_random.range(-2048, 2047);
          default: value = est_random.range(-2048, 2047);
        endcase
        word[12 * f +: 12] = value[11:0];
      end
      return word;
    endfunction

    function automatic void random_page(output page_t words, input int style);
      for (int p = 0; p < PRBS; p++) begin
        words[p] = random_estimate(style, p);
      end
    endfunction

    // Sends one page. A bad PRB word (above 272) goes before position bad_at when it is
    // not negative. The last word waits for the middle of a symbol when gate_last is set.
    task automatic send_page(input page_t words, input bit shuffle, input bit gate_last, input int bad_at,
                             output bit aborted);
      int order [PRBS];
      int swap_with;
      int keep;
      aborted = 0;
      est_running = 1;
      @(posedge clk);
      foreach (order[i]) begin
        order[i] = i;
      end
      if (shuffle) begin
        for (int i = PRBS - 1; i > 0; i--) begin
          swap_with = est_random.below(i + 1);
          keep = order[i];
          order[i] = order[swap_with];
          order[swap_with] = keep;
        end
      end
      for (int n = 0; n < PRBS; n++) begin
        for (int extra = 0; extra < 2; extra++) begin
          if (extra == 0 && n != bad_at) begin
            continue;
          end
          if (extra == 1 && n == PRBS - 1 && gate_last) begin
            est_valid_drive = 1'b0;
            wait_mid_symbol();
          end
          while (est_valid_percent < 100 && !est_random.chance(est_valid_percent)) begin
            est_valid_drive = 1'b0;
            @(posedge clk);
          end
          est_valid_drive = 1'b1;
          est_data_drive = (extra == 0) ? {est_random.next(), est_random.next(), est_random.next()} : words[order[n]];
          est_prb_drive = (extra == 0) ? 9'(est_random.range(PRBS, 511)) : 9'(order[n]);
          est_last_drive = extra == 1 && n == PRBS - 1;
          // A word offered between edges shows a quarter period later, so it counts
          // as taken only when valid was already high at the edge.
          do begin
            @(posedge clk);
            if (rst_n !== 1'b1) begin
              est_valid_drive = 1'b0;
              aborted = 1;
              est_running = 0;
              return;
            end
          end while (!(est_valid === 1'b1 && est_ready === 1'b1));
        end
      end
      est_valid_drive = 1'b0;
      @(monitor_done);
      est_running = 0;
    endtask

    task automatic send_random_page(input int style, input bit gate_last);
      page_t words;
      bit aborted;
      random_page(words, style);
      send_page(words, est_random.chance(50), gate_last, -1, aborted);
    endtask

    // Two pages with est_valid held high throughout, so that the first word of the
    // second page is offered in the cycle after the last word of the first.
    task automatic send_pages_joined(input page_t first, input page_t second);
      int order [2 * PRBS];
      int swap_with;
      int keep;
      int prb;
      est_running = 1;
      @(posedge clk);
      for (int half = 0; half < 2; half++) begin
        for (int i = 0; i < PRBS; i++) begin
          order[half * PRBS + i] = i;
        end
        for (int i = PRBS - 1; i > 0; i--) begin
          swap_with = est_random.below(i + 1);
          keep = order[half * PRBS + i];
          order[half * PRBS + i] = order[half * PRBS + swap_with];
          order[half * PRBS + swap_with] = keep;
        end
      end
      for (int n = 0; n < 2 * PRBS; n++) begin
        prb = order[n];
        est_valid_drive = 1'b1;
        est_data_drive = (n < PRBS) ? first[prb] : second[prb];
        est_prb_drive = 9'(prb);
        est_last_drive = n % PRBS == PRBS - 1;
        do begin
          @(posedge clk);
        end while (!(est_valid === 1'b1 && est_ready === 1'b1));
        if (n == PRBS) begin
          @(monitor_done);
          $display("second page started %0d cycles after the first completed", cycle - est_last_cycle);
        end
      end
      est_valid_drive = 1'b0;
      @(monitor_done);
      est_running = 0;
    endtask

    // Pages one after another until est_stop; after a core reset the next page
    // starts in the first cycle after the release.
    task automatic run_estimates();
      page_t words;
      bit aborted;
      while (!est_stop) begin
        while (!model.est_free() && !est_stop) begin
          @(posedge clk);
        end
        if (est_stop) begin
          break;
        end
        random_page(words, est_random.below(3));
        send_page(words, est_random.chance(50), 1, -1, aborted);
        if (aborted) begin
          wait (rst_n === 1'b1);
          @(posedge clk);
        end
      end
    endtask

    // TONE STREAM
    function automatic bit [127:0] random_tone();
      bit [127:0] data;
      int pick;
      data = {tone_random.next(), tone_random.next()};
      pick = tone_random.below(64);
      if (pick == 0) begin
        data[15:0] = 16'h8000;
        data[31:16] = 16'h8000;
      end else if (pick == 1) begin
        data[79:64] = 16'h7FFF;
        data[127:112] = 16'h8000;
      end
      return data;
    endfunction

    function automatic symbol_plan_t plan(int slot, int symbol, fault_t fault = FAULT_NONE, int fault_at = 0,
                                          int bubble_percent = 0, int drop_after = 24);
      symbol_plan_t result;
      result.slot = slot;
      result.symbol = symbol;
      result.fault = fault;
      result.fault_at = fault_at;
      result.bubble_percent = bubble_percent;
      result.drop_after = drop_after;
      result.back_to_back = 0;
      result.lead_idle = 0;
      result.rs_k0 = -1;
      result.windows = -1;
      result.poll_status = 0;
      return result;
    endfunction

    function automatic symbol_plan_t joined(symbol_plan_t item, int lead_idle = 0);
      item.back_to_back = 1;
      item.lead_idle = lead_idle;
      return item;
    endfunction

    function automatic symbol_plan_t with_k0(symbol_plan_t item, int k0);
      item.rs_k0 = k0;
      return item;
    endfunction

    function automatic symbol_plan_t ending(symbol_plan_t item, int windows);
      item.windows = windows;
      return item;
    endfunction

    function automatic symbol_plan_t polled(symbol_plan_t item);
      item.poll_status = 1;
      return item;
    endfunction

    // Plans for count legal symbols in sequence from (slot, symbol).
    function automatic void sequence_plans(ref symbol_plan_t plans [$], input int slot, input int symbol, input int count,
                                           input int bubble_percent = 0);
      for (int i = 0; i < count; i++) begin
        plans.push_back(plan(slot, symbol, FAULT_NONE, 0, bubble_percent));
        symbol++;
        if (symbol == SYMBOLS) begin
          symbol = 0;
          slot = (slot + 1) % SLOTS;
        end
      end
    endfunction

    task automatic send_symbol(input symbol_plan_t item, output bit aborted);
      int indices [$];
      bit lasts [$];
      int slot_field;
      int symbol_field;
      int stop;
      aborted = 0;
      slot_field = item.slot;
      symbol_field = item.symbol;
      stop = item.fault_at + item.drop_after;
      if (stop > LAST_TONE) begin
        stop = LAST_TONE;
      end
      case (item.fault)
        FAULT_GAP: begin
          for (int i = 0; i <= stop; i++) begin
            if (i != item.fault_at) begin
              indices.push_back(i);
              lasts.push_back(i == LAST_TONE);
            end
          end
        end
        FAULT_SWAP: begin
          for (int i = 0; i <= stop; i++) begin
            indices.push_back(i == item.fault_at ? i + 1 : (i == item.fault_at + 1 ? i - 1 : i));
            lasts.push_back(indices[$] == LAST_TONE);
          end
        end
        FAULT_REPEAT: begin
          for (int i = 0; i <= stop; i++) begin
            indices.push_back(i);
            lasts.push_back(i == LAST_TONE);
            if (i == item.fault_at) begin
              indices.push_back(i);
              lasts.push_back(i == LAST_TONE);
            end
          end
        end
        FAULT_EARLY_LAST: begin
          for (int i = 0; i <= item.fault_at; i++) begin
            indices.push_back(i);
            lasts.push_back(i == item.fault_at);
          end
        end
        FAULT_MISSING_LAST: begin
          for (int i = 0; i <= LAST_TONE; i++) begin
            indices.push_back(i);
            lasts.push_back(0);
          end
        end
        FAULT_RESTART: begin
          for (int i = 0; i < item.fault_at; i++) begin
            indices.push_back(i);
            lasts.push_back(0);
          end
        end
        FAULT_LATE_ENTRY: begin
          for (int i = item.fault_at; i <= LAST_TONE; i++) begin
            indices.push_back(i);
            lasts.push_back(i == LAST_TONE);
          end
        end
        FAULT_HIGH_INDEX: begin
          for (int i = 0; i <= stop; i++) begin
            indices.push_back(i == item.fault_at ? tone_random.range(TONES, 4095) : i);
            lasts.push_back(i == LAST_TONE);
          end
        end
        default: begin
          for (int i = 0; i <= LAST_TONE; i++) begin
            indices.push_back(i);
            lasts.push_back(i == LAST_TONE);
          end
          if (item.fault == FAULT_BAD_SYMBOL || item.fault == FAULT_BAD_SLOT) begin
            indices = indices[0:item.drop_after];
            lasts = lasts[0:item.drop_after];
          end
        end
      endcase
      tone_busy = 1;
      if (item.lead_idle != 0) begin
        tone_tvalid_drive = 1'b0;
        repeat (item.lead_idle) @(posedge clk);
      end
      foreach (indices[n]) begin
        if (item.bubble_percent != 0 && tone_random.chance(item.bubble_percent)) begin
          tone_tvalid_drive = 1'b0;
          repeat (tone_random.range(1, 3)) @(posedge clk);
        end
        if (n == 0 && item.fault == FAULT_BAD_SYMBOL) begin
          symbol_field = tone_random.range(SYMBOLS, 15);
        end else if (n == 0 && item.fault == FAULT_BAD_SLOT) begin
          slot_field = tone_random.range(SLOTS, 31);
        end
        tone_tvalid_drive = 1'b1;
        tone_tdata_drive = random_tone();
        tone_tuser_drive = {3'd0, 5'(slot_field), 4'(symbol_field), 12'(indices[n])};
        tone_tlast_drive = lasts[n];
        do begin
          @(posedge clk);
          if (rst_n !== 1'b1) begin
            tone_tvalid_drive = 1'b0;
            aborted = 1;
            tone_busy = 0;
            return;
          end
        end while (!(tone_tvalid === 1'b1 && tone_tready === 1'b1));
      end
      tone_tvalid_drive = 1'b0;
      tone_busy = 0;
    endtask

    // Sends the plans back to back. After a core reset the next plan starts in
    // the first cycle after the release.
    task automatic run_stream(input symbol_plan_t plans [$]);
      bit aborted;
      stream_parked = 0;
      @(posedge clk);
      foreach (plans[i]) begin
        send_symbol(plans[i], aborted);
        if (aborted) begin
          wait (rst_n === 1'b1);
          @(posedge clk);
        end
      end
      @(monitor_done);
      stream_parked = 1;
    endtask

    task automatic send_one(input symbol_plan_t single);
      symbol_plan_t plans [$];
      plans.push_back(single);
      run_stream(plans);
    endtask

    // SNAPSHOTS
    // Reads SNAP registers between two reads of SNAP_INFO and compares them with the
    // window that SNAP_INFO names, when it did not change in between.
    task automatic check_snapshot(input int reads, input bit all_registers = 0);
      bit [31:0] info_first;
      bit [31:0] info_second;
      bit [31:0] values [$];
      bit [11:0] addresses [$];
      bit [31:0] value;
      bit [31:0] expected;
      int window_floor;
      int j;
      int e;
      int h;
      reg_result_t result;
      cli_window window;
      reg_access(0, REG_SNAP_INFO, 0, result);
      if (result.aborted || result.core_reset || result.err) begin
        snapshot_skips++;
        return;
      end
      info_first = result.rdata;
      window_floor = model.shown_floor(result.request_cycle);
      if (all_registers) begin
        reads = 16 * N_ACC;
      end
      for (int n = 0; n < reads; n++) begin
        if (all_registers) begin
          j = n / 16;
          e = (n % 16) / 2;
          h = n % 2;
        end else begin
          j = stimulus.below(N_ACC);
          if (model.row[j][0] == 0 && stimulus.chance(75)) begin
            j = stimulus.below(N_ACC);
          end
          e = stimulus.below(8);
          h = stimulus.chance(70) ? 0 : 1;
        end
        addresses.push_back(REG_SNAP + 12'(16 * j + 2 * e + h));
        read(addresses[$], value);
        values.push_back(value);
      end
      read(REG_SNAP_INFO, info_second);
      if (info_first != info_second || !info_first[31]) begin
        snapshot_skips++;
        return;
      end
      window = model.find_window(info_first[4:0], info_first[11:8], info_first[16]);
      if (window == null) begin
        fail($sformatf("SNAP_INFO %h names no recent window", info_first));
        return;
      end
      if (window.number < window_floor) begin
        fail($sformatf("SNAP_INFO %h is stale: window %0d, but window %0d must be shown", info_first, window.number,
                       window_floor));
      end
      foreach (addresses[n]) begin
        j = (addresses[n] - REG_SNAP) / 16;
        e = addresses[n][3:1];
        expected = addresses[n][0] ? {20'd0, window.energy[j][e][43:32]} : window.energy[j][e][31:0];
        snapshot_values++;
        if (values[n] !== expected) begin
          fail($sformatf("SNAP[%0d][%0d] half %0d of slot %0d symbol %0d reads %h, expected %h", j, e, addresses[n][0],
                         window.slot, window.symbol, values[n], expected));
        end
      end
      snapshot_checks++;
    endtask

    // Snapshot reads after every window until watch_stop.
    task automatic watch_snapshots(int reads);
      int seen;
      seen = model.window_count;
      while (!watch_stop) begin
        @(posedge clk);
        if (model.window_count != seen) begin
          seen = model.window_count;
          repeat (16) @(posedge clk);
          check_snapshot(reads);
        end
      end
    endtask

    // WINDOW STATUS
    // Reads SNAP_INFO, SNAP_LATENCY and a few SNAP registers from the cycle in which the model requires the window
    // to be shown, and compares them with the window that SNAP_INFO names. Counts the checks made while the
    // combiner still held an earlier window through all the reads.
    task automatic check_window_status(input cli_window window, input int reads);
      reg_result_t result;
      bit [31:0] info_first;
      bit [31:0] info_second;
      bit [31:0] latency;
      bit [31:0] value;
      bit [31:0] values [$];
      bit [11:0] addresses [$];
      bit [31:0] expected;
      int window_floor;
      longint request_cycle;
      bit held;
      int j;
      int e;
      cli_window shown;
      while (cycle < window.shown_cycle) @(posedge clk);
      reg_access(0, REG_SNAP_INFO, 0, result);
      if (result.aborted || result.core_reset) begin
        return;
      end
      info_first = result.rdata;
      request_cycle = result.request_cycle;
      window_floor = model.shown_floor(request_cycle);
      read(REG_SNAP_LATENCY, latency);
      for (int n = 0; n < reads; n++) begin
        j = stimulus.below(N_ACC);
        e = stimulus.below(8);
        addresses.push_back(REG_SNAP + 12'(16 * j + 2 * e + stimulus.below(2)));
        read(addresses[$], value);
        values.push_back(value);
      end
      read(REG_SNAP_INFO, info_second);
      held = model.combiner_holds_before(window);
      shown = info_first[31] ? model.find_window(info_first[4:0], info_first[11:8], info_first[16]) : null;
      if (shown == null) begin
        fail($sformatf("SNAP_INFO reads %h %0d cycles after slot %0d symbol %0d ended, which names no ended window",
                       info_first, request_cycle - window.end_cycle, window.slot, window.symbol));
        return;
      end
      if (shown.number < window_floor) begin
        fail($sformatf("SNAP_INFO names slot %0d symbol %0d%s %0d cycles after slot %0d symbol %0d%s ended%s",
                       shown.slot, shown.symbol, shown.discarded ? " (discarded)" : "", request_cycle - window.end_cycle,
                       window.slot, window.symbol, window.discarded ? " (discarded)" : "",
                       held ? ", with the combiner holding an earlier window" : ""));

        // a late window still gets its SNAP_LATENCY checked once it shows
        for (int polls = 0; polls < 200 && shown != null && shown.number < window.number; polls++) begin
          reg_access(0, REG_SNAP_INFO, 0, result);
          shown = result.rdata[31] ? model.find_window(result.rdata[4:0], result.rdata[11:8], result.rdata[16]) : null;
        end
        read(REG_SNAP_LATENCY, latency);
        if (!window.discarded && (latency < 1 || latency > TOTALS_LATENCY)) begin
          fail($sformatf("SNAP_LATENCY reads %0d once slot %0d symbol %0d is shown, %0d cycles after its last tone",
                         latency, window.slot, window.symbol, cycle - window.end_cycle));
        end
        return;
      end
      if (model.latency_cleared ? latency != 0 : (latency < 1 || latency > TOTALS_LATENCY)) begin
        fail($sformatf("SNAP_LATENCY reads %0d after slot %0d symbol %0d ended%s", latency, window.slot, window.symbol,
                       held ? ", with the combiner holding an earlier window" : ""));
      end else if (!model.latency_cleared && int'(latency) > latency_max) begin
        latency_max = latency;
      end
      if (info_first != info_second) begin
        return;
      end
      foreach (addresses[n]) begin
        j = (addresses[n] - REG_SNAP) / 16;
        e = addresses[n][3:1];
        expected = addresses[n][0] ? {20'd0, shown.energy[j][e][43:32]} : shown.energy[j][e][31:0];
        snapshot_values++;
        if (values[n] !== expected) begin
          fail($sformatf("SNAP[%0d][%0d] half %0d after slot %0d symbol %0d ended reads %h, expected %h%s", j, e,
                         addresses[n][0], shown.slot, shown.symbol, values[n], expected,
                         held ? ", with the combiner holding an earlier window" : ""));
        end
      end
      status_checks++;
      note($sformatf("status of slot %0d symbol %0d read from %0d cycles after its end, words before %0d, taken %0d, held %0d",
                     window.slot, window.symbol, request_cycle - window.end_cycle, window.words_before, model.taken_count,
                     held));
      if (held) begin
        status_held++;
      end
    endtask

    // Window status after every window until status_stop.
    task automatic watch_status(input int reads);
      int seen;
      seen = model.window_count;
      while (!status_stop) begin
        @(monitor_done);
        if (model.window_count != seen && model.windows.size() != 0) begin
          seen = model.window_count;
          check_window_status(model.windows[$], reads);
        end
      end
    endtask

    // Polls SNAP_INFO from the last tone of the legal window (slot, symbol) until the discarded window right behind
    // it is shown. The legal window is shown first, so SNAP_INFO never goes back to it once the discarded one shows,
    // and SNAP and SNAP_LATENCY keep the legal window's values.
    task automatic poll_legal_then_discard(input int slot, input int symbol);
      reg_result_t result;
      cli_window legal;
      cli_window shown;
      bit [31:0] latency;
      int legal_before;
      int last_number;
      int window_floor;
      int polls;
      int guard;
      legal_before = model.legal_count;
      guard = 0;
      while (!(model.legal_count != legal_before && model.windows[$].slot == slot
               && model.windows[$].symbol == symbol)) begin
        @(monitor_done);
        guard++;
        if (guard > 20000) begin
          fail($sformatf("bench: slot %0d symbol %0d never ended legally", slot, symbol));
          return;
        end
      end
      legal = model.windows[$];
      last_number = 0;
      polls = 0;
      forever begin
        reg_access(0, REG_SNAP_INFO, 0, result);
        polls++;
        window_floor = model.shown_floor(result.request_cycle);
        shown = result.rdata[31] ? model.find_window(result.rdata[4:0], result.rdata[11:8], result.rdata[16]) : null;
        if (shown == null || shown.number > legal.number + 1) begin
          fail($sformatf("SNAP_INFO reads %h next to slot %0d symbol %0d", result.rdata, slot, symbol));
          return;
        end
        if (shown.number < last_number) begin
          fail($sformatf("SNAP_INFO went back to slot %0d symbol %0d%s %0d cycles after the last tone of slot %0d symbol %0d",
                         shown.slot, shown.symbol, shown.discarded ? " (discarded)" : "",
                         result.request_cycle - legal.end_cycle, slot, symbol));
        end
        if (shown.number < window_floor) begin
          fail($sformatf("SNAP_INFO names slot %0d symbol %0d%s %0d cycles after the last tone of slot %0d symbol %0d, with the discarded window behind it ended %0d cycles after that tone",
                         shown.slot, shown.symbol, shown.discarded ? " (discarded)" : "",
                         result.request_cycle - legal.end_cycle, slot, symbol,
                         model.windows[$].end_cycle - legal.end_cycle));
          return;
        end
        last_number = shown.number;
        if (shown.number == legal.number + 1) begin
          break;
        end
        if (polls == 40) begin
          fail($sformatf("the discarded window behind slot %0d symbol %0d was never shown", slot, symbol));
          return;
        end
      end
      if (!shown.discarded) begin
        fail("bench: the window behind the polled one was not discarded");
      end
      read(REG_SNAP_LATENCY, latency);
      if (latency < 1 || latency > TOTALS_LATENCY) begin
        fail($sformatf("SNAP_LATENCY reads %0d with a discarded window behind a legal one", latency));
      end
      check_snapshot(0, 1);
      $display("slot %0d symbol %0d and the discarded window behind it shown in order after %0d polls, SNAP_LATENCY %0d",
               slot, symbol, polls, latency);
    endtask

    // A SNAP read raised next to a symbol's last tone that still returns the window
    // before shows that the snapshot came after the read was sampled, at least one
    // reg_clk period after the request rose, so SNAP_LATENCY reads at least the clk
    // edges from the last tone to that sample.
    task automatic time_snapshots();
      int seen;
      int bound;
      int j;
      int e;
      bit [11:0] address;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] value;
      reg_result_t result;
      cli_window window;
      while (!watch_stop) begin
        @(monitor_done);
        if (!(model.in_symbol() && model.next_tone == LAST_TONE)) begin
          continue;
        end
        seen = model.legal_count;
        j = stimulus.below(N_ACC);
        e = stimulus.below(4);
        address = REG_SNAP + 12'(16 * j + 2 * e);
        reg_access(0, address, 0, result);
        if (model.legal_count != seen + 1 || result.aborted || result.err || result.core_reset) begin
          continue;
        end
        window = model.windows[$];
        old_value = model.windows.size() > 1 ? model.windows[model.windows.size() - 2].energy[j][e][31:0] : 32'd0;
        new_value = window.energy[j][e][31:0];
        if (old_value == new_value || result.rdata == new_value) begin
          continue;
        end
        if (result.rdata != old_value) begin
          fail($sformatf("SNAP read at %h returned %h, neither the window before (%h) nor the new one (%h)", address,
                         result.rdata, old_value, new_value));
          continue;
        end
        bound = int'(result.request_cycle - last_legal_end_cycle) + $rtoi(reg_period / clk_period);
        read(REG_SNAP_LATENCY, value);
        if (model.legal_count != seen + 1) begin
          continue;
        end
        snapshot_bounds++;
        if (int'(value[7:0]) < bound) begin
          fail($sformatf("SNAP_LATENCY reads %0d, but SNAP still held the window before %0d cycles after the last tone",
                         value[7:0], bound));
        end
      end
    endtask

    task automatic check_latency();
      bit [31:0] value;
      if (model.latency_cleared) begin
        check(REG_SNAP_LATENCY);
        return;
      end
      read(REG_SNAP_LATENCY, value);
      if (value[31:8] != 0 || value[7:0] < 1 || value[7:0] > 12) begin
        fail($sformatf("SNAP_LATENCY reads %0d, outside 1 to 12", value));
      end
      if (int'(value[7:0]) > latency_max) latency_max = value[7:0];
    endtask

    // Register checks that hold once the engine is idle.
    task automatic check_idle_registers();
      check(REG_STATUS);
      check(REG_STREAM_ERRORS);
      check(REG_SNAP_INFO);
      check(REG_BIST_STATUS);
      check(REG_CTRL);
      check_latency();
    endtask

    // RESETS
    task automatic start_up();
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      rpt_mode = 0;
      repeat (6) @(posedge reg_clk);
      #(0.37);
      reg_rst_n = 1'b1;
      repeat (3) @(posedge clk);
      #(0.21);
      rst_n = 1'b1;
      core_release_time = $realtime;
      repeat (4) @(posedge reg_clk);
      check(REG_ID);
    endtask

    // Drives rst_n low at a point between clock edges for about hold_ns.
    task automatic core_reset_pulse(real hold_ns);
      @(posedge clk);
      #(clk_period * 0.05 * stimulus.range(2, 17));
      rst_n = 1'b0;
      #(hold_ns);
      @(posedge clk);
      #(clk_period * 0.05 * stimulus.range(2, 17));
      rst_n = 1'b1;
    endtask

    // BIST
    task automatic run_bist(input bit [13:0] expected_fail, input bit restart = 0);
      bit [31:0] status;
      realtime busy_request;
      realtime start_ack;
      reg_result_t result;
      int polls;
      bit busy_seen;
      bit timed;
      longint start_cycle;
      est_port_blocked = 1;

      // With a free page and no estimate traffic, est_ready is low exactly while BIST runs.
      timed = est_ready === 1'b1 && !est_running;
      start_cycle = cycle;
      reg_write(REG_BIST_CTRL, 1, result);
      start_ack = $realtime;
      est_ready_first_high = 0.0;
      tone_ready_first_high = 0.0;
      watch_ready = 1;
      if (model.bist_refused_last) begin
        fail("bench: BIST start refused while idle");
      end
      busy_seen = 0;
      busy_request = start_ack;
      polls = 0;
      forever begin
        reg_access(0, REG_BIST_STATUS, 0, result);
        status = result.rdata;
        if (status[0]) begin
          busy_seen = 1;
          busy_request = result.request_time;
          if (status[1]) begin
            fail("BIST_STATUS shows BUSY and DONE together");
          end
          if (restart) begin
            reg_write(REG_BIST_CTRL, 1, result);
            if (!model.bist_busy) begin
              fail("bench: second BIST start not seen as ignored by the model");
            end
            check(REG_BIST_STATUS, 32'h3FFF_0007);
            check(REG_STATUS, STATUS_BUSY);
            restart = 0;
          end
        end else begin
          break;
        end
        polls++;
        if (polls > 2000) begin
          fail("BIST did not finish");
          break;
        end
        wait_reg(8);
      end
      if (!busy_seen) begin
        fail("BIST_STATUS.BUSY never seen after a start");
      end
      if (est_ready_first_high != 0.0 && est_ready_first_high < busy_request) begin
        fail($sformatf("est_ready high at %0t while BIST ran", est_ready_first_high));
      end
      if (tone_ready_first_high != 0.0 && tone_ready_first_high < busy_request) begin
        fail($sformatf("tone_tready high at %0t while BIST ran", tone_ready_first_high));
      end
      if (timed) begin
        if (est_fall_cycle <= start_cycle || est_high_cycle <= est_fall_cycle) begin
          fail("est_ready did not fall and rise again around BIST");
        end else if (est_low_edges != BIST_CYCLES) begin
          fail($sformatf("BIST ran for %0d clk cycles, expected %0d", est_low_edges, BIST_CYCLES));
        end
      end
      watch_ready = 0;
      model.bist_finish(expected_fail);
      check(REG_BIST_STATUS);
      $display("BIST done after %0d polls, status %h, est_ready low for %0d clk cycles", polls, status,
               timed ? est_low_edges : -1);
      est_port_blocked = 0;
    endtask

  `include "gorzowa_cli_tb_tests.svh"

  endclass


  // TEST SELECTION
  initial begin
    bench run;
    run = new();
    #1;
    $display("test %s seed %0d clk %0.4f ns reg_clk %0.3f ns phase %0.3f ns N_ACC %0d", test_name, seed, clk_period,
             reg_period, reg_phase, N_ACC);
    case (test_name)
      "workload": run.test_workload();
      "reset_core": run.test_reset_core();
      "reset_reg": run.test_reset_reg();
      "masks": run.test_masks();
      "stream": run.test_stream();
      "mbist": run.test_mbist();
      "mbist_stuck": run.test_mbist_stuck();
      "backpressure": run.test_backpressure();
      "regs": run.test_regs();
      "shift_power": run.test_shift_power();
      "snap_held": run.test_snap_held();
      default: fail({"unknown test ", test_name});
    endcase
    finish_test();
  end

endmodule

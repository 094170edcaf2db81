// Gorzowa-CLI cross-link interference measurement engine.
module gorzowa_cli
  import cli_pkg::*;
(
  input  logic clk,
  input  logic reg_clk,
  input  logic rst_n,
  input  logic reg_rst_n,

  // TONE INPUT
  input  logic tone_tvalid,
  output logic tone_tready,
  input  logic [127:0] tone_tdata,
  input  logic [23:0] tone_tuser,
  input  logic tone_tlast,

  // ESTIMATE PORT
  input  logic est_valid,
  output logic est_ready,
  input  logic [191:0] est_data,
  input  logic [8:0] est_prb,
  input  logic est_last,

  // REPORTS
  output logic rpt_valid,
  input  logic rpt_ready,
  output logic [63:0] rpt_data,

  // REGISTER PORT
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,

  // TEST
  input  logic scan_en,
  input  logic test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out);

  localparam int SET_W = $clog2(N_ACC);

  // CLOCKS AND RESET
  logic clk_g0;
  logic clk_g1;
  logic clk_g2;
  logic clk_g3;
  logic [3:0] lane_clk;
  logic [N_ACC-1:0] set_clk;
  logic [N_ACC-1:0] ring_clk;
  logic core_rst_n;
  logic regs_rst_n;
  logic mbist_rst_n;
  logic ingest_rst_n;
  logic gold_rst_n;
  logic estimate_rst_n;
  logic mask_rst_n;
  logic combiner_rst_n;
  logic filter_rst_n;

  // CONFIGURATION
  logic cfg_enable;
  logic [9:0] cfg_scrambling_id;
  logic [3:0] cfg_rs_k0;
  logic [13:0] cfg_rs_symbols;
  logic [2:0] cfg_est_shift;
  logic [3:0] cfg_filter_k;
  logic [3:0][16:0] cfg_recip;
  logic filter_clear;
  sched_entry_t [N_ACC-1:0] sched_row;
  logic [255:0] mask_stage;
  logic mask_commit_req;
  logic [5:0] mask_commit_addr;
  logic mask_commit_done;
  logic commit_wait;
  logic [7:0] snap_index;
  logic [31:0] snap_rdata;
  logic snap_valid;
  logic [4:0] snap_slot;
  logic [3:0] snap_symbol;
  logic snap_discarded;
  logic [7:0] snap_latency;
  logic busy;
  logic ingest_busy;
  logic combiner_busy;
  logic filter_busy;
  logic stream_error;
  logic est_error;

  // BIST
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic bist_pass;
  logic bist_refused;
  logic [13:0] bist_fail_mask;
  logic bist_active;
  logic bist_ce;
  logic bist_we;
  logic [7:0] bist_addr;
  logic bist_data;
  logic bist_check;
  logic [13:0] bist_fail;

  // SYMBOL CONTROL
  logic prep_row;
  logic [3:0] peek_symbol;
  logic [4:0] peek_slot;
  logic nonsuccessor;
  logic symbol_started;
  logic symbol_stop;
  logic symbol_active;
  logic est_prep_enable;
  logic window_request;
  logic window_ack;
  logic window_discard;
  logic [3:0] window_symbol;
  logic [4:0] window_slot;
  logic window_closed;
  logic last_seen;
  logic closeall_request;
  sched_entry_t [N_ACC-1:0] row;
  logic [N_ACC-1:0] row_accumulate;

  // TONE CONTROLS
  logic [4:0] weight;
  logic est_shift_pair;
  logic est_load_upper;
  logic [N_ANT-1:0] est_upper_even;
  logic est_read;
  logic [8:0] est_read_prb;
  logic kprime_s2;
  logic kprime_s3;
  logic gold_advance;
  logic gold_x;
  logic gold_y;
  logic [2:0] shift_s3;
  logic lookup_valid;
  logic [3:0] lookup_block;
  logic [5:0] lookup_offset;
  logic lookup_block_first;
  logic lookup_resid;
  logic [N_ACC-1:0] lookup_en;
  logic first_s7;
  logic valid_s8;
  logic valid_s9;
  logic sums_final;
  logic [N_ACC-1:0][3:0] en_total;
  logic [N_ACC-1:0][3:0] en_resid;

  // ESTIMATES
  logic est_ok;
  logic est_completing;
  logic [2:0] est_shift;
  logic [N_ANT-1:0] prep_load;
  logic [191:0] even_data;
  logic [191:0] odd_data;

  // ENERGIES
  logic [3:0][21:0] energy_total;
  logic [3:0][21:0] energy_resid;
  logic [3:0][9:0] energy_total_high;
  logic [3:0][10:0] energy_resid_high;
  logic [N_ACC-1:0][7:0][43:0] sums;
  logic [N_ACC-1:0][7:0][43:0] snapshot;
  logic snap_load;

  // OCCASIONS
  logic occasion_valid;
  logic occasion_ready;
  logic [SET_W-1:0] occasion_set;
  logic [5:0] occasion_resource;
  logic [16:0] occasion_recip;
  logic occasion_invalid;
  logic [SET_W-1:0] partial_set;
  logic partial_rotate;
  logic partial_hold;
  logic [55:0] partial_data;

  // SCAN GROUPS
  // Group g clocks lane g and the sets that follow it. The common units are shared out by flop count, with the
  // register file, its reg_clk side included, in group 0.
  localparam int REGS_GROUP = 0;
  localparam int GOLD_GROUP = 0;
  localparam int INGEST_GROUP = 1;
  localparam int MASK_GROUP = 1;
  localparam int RING0_GROUP = 1;
  localparam int ESTIMATE_GROUP = 2;
  localparam int COMBINER_GROUP = 2;
  localparam int MBIST_GROUP = 2;
  localparam int FILTER_GROUP = 3;

  clock_stagger u_clock_stagger (
    .clk(clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .clk_g0(clk_g0),
    .clk_g1(clk_g1),
    .clk_g2(clk_g2),
    .clk_g3(clk_g3));

  assign lane_clk = {clk_g3, clk_g2, clk_g1, clk_g0};

  for (genvar j = 0; j < N_ACC; j++) begin : g_set_clock
    localparam int GROUP = (4 * j) / N_ACC;
    assign set_clk[j] = lane_clk[GROUP];
    assign ring_clk[j] = (j == 0) ? lane_clk[RING0_GROUP] : lane_clk[GROUP];
  end

  reset_sync u_core_reset (
    .clk(clk_g0),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n));

  // RESET COPIES
  // Each unit resets from its own registered copy of the core reset, one cycle late, so that the synchronous
  // reset of thousands of registers is no single net. The handshake outputs still take the core reset itself.
  // The copies may take a fall of the core reset at different edges, so no decision that two units share may hang
  // on both of them: a mask commit's RAM write is decided by the register core's copy alone (see cli_regs).
  reset_copy u_regs_reset (.clk(lane_clk[REGS_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(regs_rst_n));
  reset_copy u_mbist_reset (.clk(lane_clk[MBIST_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(mbist_rst_n));
  reset_copy u_ingest_reset (.clk(lane_clk[INGEST_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(ingest_rst_n));
  reset_copy u_gold_reset (.clk(lane_clk[GOLD_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(gold_rst_n));
  reset_copy u_estimate_reset (.clk(lane_clk[ESTIMATE_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(estimate_rst_n));
  reset_copy u_mask_reset (.clk(lane_clk[MASK_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(mask_rst_n));
  reset_copy u_combiner_reset (.clk(lane_clk[COMBINER_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(combiner_rst_n));
  reset_copy u_filter_reset (.clk(lane_clk[FILTER_GROUP]), .rst_n_in(core_rst_n), .rst_n_out(filter_rst_n));

  assign scan_out = 16'b0;

  // REGISTERS AND BIST
  cli_regs u_regs (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .clk(lane_clk[REGS_GROUP]),
    .rst_n(rst_n),
    .core_rst_n(regs_rst_n),
    .test_mode(test_mode),
    .cfg_enable(cfg_enable),
    .cfg_scrambling_id(cfg_scrambling_id),
    .cfg_rs_k0(cfg_rs_k0),
    .cfg_rs_symbols(cfg_rs_symbols),
    .cfg_est_shift(cfg_est_shift),
    .cfg_filter_k(cfg_filter_k),
    .cfg_recip(cfg_recip),
    .sched_window(peek_symbol),
    .sched_row(sched_row),
    .filter_clear(filter_clear),
    .stream_err_event(stream_error),
    .est_err_event(est_error),
    .busy(busy),
    .commit_wait(commit_wait),
    .snap_valid(snap_valid),
    .snap_slot(snap_slot),
    .snap_symbol(snap_symbol),
    .snap_discarded(snap_discarded),
    .snap_latency(snap_latency),
    .snap_index(snap_index),
    .snap_rdata(snap_rdata),
    .mask_stage(mask_stage),
    .mask_commit_req(mask_commit_req),
    .mask_commit_addr(mask_commit_addr),
    .mask_commit_done(mask_commit_done),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_pass(bist_pass),
    .bist_refused(bist_refused),
    .bist_fail_mask(bist_fail_mask));

  cli_mbist u_mbist (
    .clk(lane_clk[MBIST_GROUP]),
    .rst_n(mbist_rst_n),
    .start(bist_start),
    .engine_idle(!cfg_enable && !busy),
    .busy(bist_busy),
    .done(bist_done),
    .pass(bist_pass),
    .refused(bist_refused),
    .fail_mask(bist_fail_mask),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail));

  assign busy = ingest_busy || combiner_busy || filter_busy;

  // INGEST AND GOLD SEQUENCE
  cli_ingest u_ingest (
    .clk(lane_clk[INGEST_GROUP]),
    .rst_n(ingest_rst_n),
    .port_rst_n(core_rst_n),
    .tone_tvalid(tone_tvalid),
    .tone_tready(tone_tready),
    .tone_tuser(tone_tuser),
    .tone_tlast(tone_tlast),
    .cfg_enable(cfg_enable),
    .bist_busy(bist_busy),
    .cfg_rs_k0(cfg_rs_k0),
    .cfg_rs_symbols(cfg_rs_symbols),
    .est_ok(est_ok),
    .est_completing(est_completing),
    .est_shift(est_shift),
    .row_en(row_accumulate),
    .prep_row(prep_row),
    .peek_symbol(peek_symbol),
    .peek_slot(peek_slot),
    .nonsuccessor(nonsuccessor),
    .symbol_started(symbol_started),
    .symbol_stop(symbol_stop),
    .symbol_active(symbol_active),
    .est_prep_enable(est_prep_enable),
    .window_request(window_request),
    .window_ack(window_ack),
    .window_discard(window_discard),
    .window_symbol(window_symbol),
    .window_slot(window_slot),
    .window_closed(window_closed),
    .last_seen(last_seen),
    .closeall_request(closeall_request),
    .stream_error(stream_error),
    .weight(weight),
    .est_shift_pair(est_shift_pair),
    .est_load_upper(est_load_upper),
    .est_upper_even(est_upper_even),
    .est_read(est_read),
    .est_read_prb(est_read_prb),
    .kprime_s2(kprime_s2),
    .shift_s3(shift_s3),
    .gold_advance(gold_advance),
    .kprime_s3(kprime_s3),
    .lookup_valid(lookup_valid),
    .lookup_block(lookup_block),
    .lookup_offset(lookup_offset),
    .lookup_block_first(lookup_block_first),
    .lookup_resid(lookup_resid),
    .lookup_en(lookup_en),
    .first_s7(first_s7),
    .valid_s8(valid_s8),
    .valid_s9(valid_s9),
    .sums_final(sums_final),
    .busy(ingest_busy));

  cli_gold u_gold (
    .clk(lane_clk[GOLD_GROUP]),
    .rst_n(gold_rst_n),
    .start(prep_row),
    .slot(peek_slot),
    .symbol(peek_symbol),
    .scrambling_id(cfg_scrambling_id),
    .advance(gold_advance),
    .kprime(kprime_s3),
    .gold_x(gold_x),
    .gold_y(gold_y));

  // ESTIMATES
  cli_estimate u_estimate (
    .clk(lane_clk[ESTIMATE_GROUP]),
    .rst_n(estimate_rst_n),
    .port_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .est_valid(est_valid),
    .est_ready(est_ready),
    .est_data(est_data),
    .est_prb(est_prb),
    .est_last(est_last),
    .cfg_est_shift(cfg_est_shift),
    .bist_busy(bist_busy),
    .est_error(est_error),
    .prep_enable(est_prep_enable),
    .symbol_started(symbol_started),
    .read_request(est_read),
    .read_prb(est_read_prb),
    .est_ok(est_ok),
    .est_completing(est_completing),
    .est_shift(est_shift),
    .prep_load(prep_load),
    .even_data(even_data),
    .odd_data(odd_data),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail[11:0]));

  // LANES
  for (genvar a = 0; a < N_ANT; a++) begin : g_lane
    cli_lane u_lane (
      .clk(lane_clk[a]),
      .scan_en(scan_en),
      .tone_data(tone_tdata[32*a +: 32]),
      .est_prep_load(prep_load[a]),
      .est_shift_pair(est_shift_pair),
      .est_load_upper(est_load_upper),
      .est_upper_even(est_upper_even[a]),
      .est_even_data(even_data[48*a +: 48]),
      .est_odd_data(odd_data[48*a +: 48]),
      .weight(weight),
      .kprime(kprime_s2),
      .gold_x(gold_x),
      .gold_y(gold_y),
      .est_shift(shift_s3),
      .energy_total_low(energy_total[a]),
      .energy_resid_low(energy_resid[a]),
      .energy_total_high(energy_total_high[a]),
      .energy_resid_high(energy_resid_high[a]));
  end

  // MASKS
  cli_mask u_mask (
    .clk(lane_clk[MASK_GROUP]),
    .rst_n(mask_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .sched_row(sched_row),
    .prep_row(prep_row),
    .slot_parity(peek_slot[0]),
    .nonsuccessor(nonsuccessor),
    .symbol_started(symbol_started),
    .symbol_stop(symbol_stop),
    .symbol_active(symbol_active),
    .window_closed(window_closed),
    .row(row),
    .row_accumulate(row_accumulate),
    .lookup_valid(lookup_valid),
    .lookup_block(lookup_block),
    .lookup_offset(lookup_offset),
    .lookup_block_first(lookup_block_first),
    .lookup_resid(lookup_resid),
    .lookup_en(lookup_en),
    .en_total(en_total),
    .en_resid(en_resid),
    .mask_stage(mask_stage),
    .mask_commit_req(mask_commit_req),
    .mask_commit_addr(mask_commit_addr),
    .mask_commit_done(mask_commit_done),
    .commit_wait(commit_wait),
    .bist_busy(bist_busy),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail[12]));

  // ACCUMULATOR SETS
  for (genvar j = 0; j < N_ACC; j++) begin : g_accum
    cli_accum u_accum (
      .clk(set_clk[j]),
      .scan_en(scan_en),
      .early_first(first_s7),
      .low_valid(valid_s8),
      .en_total(en_total[j]),
      .en_resid(en_resid[j]),
      .energy_total(energy_total),
      .energy_resid(energy_resid),
      .high_valid(valid_s9),
      .energy_total_high(energy_total_high),
      .energy_resid_high(energy_resid_high),
      .snap_load(snap_load),
      .sums(sums[j]),
      .snapshot(snapshot[j]));
  end

  // COMBINER AND FILTER
  cli_combiner u_combiner (
    .clk(lane_clk[COMBINER_GROUP]),
    .rst_n(combiner_rst_n),
    .scan_en(scan_en),
    .set_clk(ring_clk),
    .window_request(window_request),
    .window_ack(window_ack),
    .window_discard(window_discard),
    .window_symbol(window_symbol),
    .window_slot(window_slot),
    .window_closed(window_closed),
    .last_seen(last_seen),
    .row(row),
    .closeall_request(closeall_request),
    .sums_final(sums_final),
    .set_sums(sums),
    .snapshot(snapshot),
    .snap_load(snap_load),
    .cfg_recip(cfg_recip),
    .occasion_valid(occasion_valid),
    .occasion_ready(occasion_ready),
    .occasion_set(occasion_set),
    .occasion_resource(occasion_resource),
    .occasion_recip(occasion_recip),
    .occasion_invalid(occasion_invalid),
    .partial_set(partial_set),
    .partial_rotate(partial_rotate),
    .partial_hold(partial_hold),
    .partial_data(partial_data),
    .snap_valid(snap_valid),
    .snap_slot(snap_slot),
    .snap_symbol(snap_symbol),
    .snap_discarded(snap_discarded),
    .snap_latency(snap_latency),
    .snap_index(snap_index),
    .snap_rdata(snap_rdata),
    .busy(combiner_busy));

  cli_filter u_filter (
    .clk(lane_clk[FILTER_GROUP]),
    .rst_n(filter_rst_n),
    .port_rst_n(core_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .occasion_valid(occasion_valid),
    .occasion_ready(occasion_ready),
    .occasion_set(occasion_set),
    .occasion_resource(occasion_resource),
    .occasion_recip(occasion_recip),
    .occasion_invalid(occasion_invalid),
    .partial_set(partial_set),
    .partial_rotate(partial_rotate),
    .partial_hold(partial_hold),
    .partial_data(partial_data),
    .cfg_filter_k(cfg_filter_k),
    .filter_clear(filter_clear),
    .bist_busy(bist_busy),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .bist_active(bist_active),
    .bist_ce(bist_ce),
    .bist_we(bist_we),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail[13]),
    .busy(filter_busy));

endmodule

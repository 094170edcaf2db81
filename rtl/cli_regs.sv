// Register port in reg_clk, its handshake into clk, and the register file.
module cli_regs #(
  parameter int N_ACC = cli_pkg::N_ACC
) (
  input  logic reg_clk,
  input  logic reg_rst_n,
  input  logic reg_req,
  input  logic reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic cfg_enable,
  output logic [9:0] cfg_scrambling_id,
  output logic [3:0] cfg_rs_k0,
  output logic [13:0] cfg_rs_symbols,
  output logic [2:0] cfg_est_shift,
  output logic [3:0] cfg_filter_k,
  output logic [3:0][16:0] cfg_recip,
  input  logic [3:0] sched_window,
  output cli_pkg::sched_entry_t [N_ACC-1:0] sched_row,
  output logic filter_clear,
  input  logic stream_err_event,
  input  logic est_err_event,
  input  logic busy,
  input  logic commit_wait,
  input  logic snap_valid,
  input  logic [4:0] snap_slot,
  input  logic [3:0] snap_symbol,
  input  logic snap_discarded,
  input  logic [7:0] snap_latency,
  output logic [7:0] snap_index,
  input  logic [31:0] snap_rdata,
  output logic [255:0] mask_stage,
  output logic mask_commit_req,
  output logic [5:0] mask_commit_addr,
  input  logic mask_commit_done,
  output logic bist_start,
  input  logic bist_busy,
  input  logic bist_done,
  input  logic bist_pass,
  input  logic bist_refused,
  input  logic [13:0] bist_fail_mask
);

  localparam logic [31:0] ID_VALUE = 32'h434C4931;
  localparam int N_WINDOW = 14;
  localparam int SET_W = $clog2(N_ACC);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_ACK
  } port_state_t;

  typedef enum logic [2:0] {
    CORE_DOWN,
    CORE_RELEASE,
    CORE_IDLE,
    CORE_EXEC,
    CORE_COMMIT,
    CORE_ACK
  } core_state_t;

  // REGISTER PORT SIDE (reg_clk)
  logic reg_reset_n;
  logic core_rst_reg_n;                              // core reset in reg_clk, asserted asynchronously
  logic core_up;                                     // the same, one synchronous view
  port_state_t port_state;
  logic [2:0] settle_count;
  logic port_req;
  logic port_we;
  logic [11:0] port_addr;
  logic [31:0] port_wdata;
  logic ack_q;
  logic [31:0] rdata_q;
  logic err_q;
  logic ack_sync;
  logic idle_sync;
  logic down_sync;
  logic down_late;
  logic down_seen;                                   // core reset seen, no request out
  logic core_ready;
  logic forward;

  // CORE SIDE (clk)
  core_state_t core_state;
  logic req_sync;
  logic seen_sync;
  logic core_down;                                   // core reset not yet seen by the port
  logic core_ack;
  logic commit_req_q;                                // mask commit requested, before the core's reset gate
  logic ack_set;
  logic commit_hit;
  logic core_idle;
  logic [31:0] core_rdata;
  logic core_err;
  logic access_we;
  logic [11:0] access_addr;
  logic [31:0] access_wdata;

  // REGISTER FILE
  logic status_stream_err;
  logic status_est_err;
  logic status_bist_refused;
  logic [15:0] stream_errors;
  logic bist_start_seen;
  cli_pkg::sched_entry_t sched_table [N_WINDOW][N_ACC];

  // DECODE
  logic write_strobe;
  logic [3:0] block;
  logic [7:0] offset;
  logic [3:0] row;
  logic [3:0] column;
  logic sched_hit;
  logic snap_hit;
  logic low_hit;
  logic unmapped;
  logic [31:0] read_data;
  cli_pkg::sched_entry_t sched_value;

  // RESETS IN REG_CLK
  reset_sync u_reg_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(reg_reset_n)
  );

  reset_sync u_core_reset (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_reg_n)
  );

  // SYNCHRONIZERS
  sync_2ff u_core_up_sync (
    .clk(reg_clk),
    .d(core_rst_reg_n),
    .q(core_up)
  );

  sync_2ff u_ack_sync (
    .clk(reg_clk),
    .d(core_ack),
    .q(ack_sync)
  );

  sync_2ff u_idle_sync (
    .clk(reg_clk),
    .d(core_idle),
    .q(idle_sync)
  );

  sync_2ff u_down_sync (
    .clk(reg_clk),
    .d(core_down),
    .q(down_sync)
  );

  sync_2ff u_req_sync (
    .clk(clk),
    .d(port_req),
    .q(req_sync)
  );

  sync_2ff u_seen_sync (
    .clk(clk),
    .d(down_seen),
    .q(seen_sync)
  );

  // PORT STATE MACHINE
  // Every decision here is taken from flops of reg_clk, so the flops behind it agree at each edge. The core reset
  // is seen through two more flops, and the register reset is only their synchronous clear, so a forward cut short
  // by it still leaves a whole access in the fields. After reg_rst_n the idle flag is trusted only once the settle
  // count has run out, because a request cut short by the reset can still reach the core and clear its idle flag a
  // few cycles later. Seven cycles cover a core clock as slow as reg_clk.
  assign core_ready = (settle_count == 3'd0) & idle_sync & ~ack_sync;
  assign forward = (port_state == PORT_IDLE) & reg_req & core_up & ~down_sync & core_ready;

  // A forwarded access is failed on the core's reset only a cycle after its flag arrives, so that an acknowledge
  // the core raised before the reset, one flop ahead of the flag, is taken first.
  always_ff @(posedge reg_clk) begin
    down_late <= down_sync;
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      port_state <= PORT_IDLE;
      settle_count <= 3'd7;
      port_req <= 1'b0;
      down_seen <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
      err_q <= 1'b0;
    end else begin
      if (settle_count != 3'd0) begin
        settle_count <= settle_count - 3'd1;
      end
      down_seen <= down_sync & ~port_req;
      case (port_state)
        PORT_IDLE: begin
          if (reg_req & ~core_up) begin
            ack_q <= 1'b1;
            rdata_q <= 32'd0;
            err_q <= 1'b1;
            port_state <= PORT_ACK;
          end else if (forward) begin
            port_req <= 1'b1;
            port_state <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (ack_sync) begin
            port_req <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= core_rdata;
            err_q <= core_err;
            port_state <= PORT_ACK;
          end else if (down_late) begin
            port_req <= 1'b0;
            ack_q <= 1'b1;
            rdata_q <= 32'd0;
            err_q <= 1'b1;
            port_state <= PORT_ACK;
          end
        end
        default: begin
          if (!reg_req) begin
            ack_q <= 1'b0;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ACCESS FIELDS
  // No reset, so that an access forwarded at the edge where reg_rst_n arrives still reaches the core whole.
  always_ff @(posedge reg_clk) begin
    if (forward) begin
      port_we <= reg_we;
      port_addr <= reg_addr;
      port_wdata <= reg_wdata;
    end
  end

  // The acknowledge falls with the asynchronous reset, ahead of the first reg_clk edge.
  assign reg_ack = ack_q & reg_reset_n;
  assign reg_rdata = rdata_q;
  assign reg_err = err_q;

  // CORE STATE MACHINE
  // A core reset holds core_down until the port has seen it with no request out, and the core serves nothing until
  // the port has seen it fall. A request forwarded around the reset is therefore failed by the port and never
  // served, however short the reset. An access whose request is withdrawn by reg_rst_n is finished without an
  // acknowledge.
  assign commit_hit = access_we & low_hit & (offset == 8'h28);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state <= CORE_DOWN;
      core_down <= 1'b1;
      core_idle <= 1'b0;
      access_we <= 1'b0;
      access_addr <= 12'd0;
      access_wdata <= 32'd0;
      commit_req_q <= 1'b0;
      mask_commit_addr <= 6'd0;
    end else begin
      core_idle <= (core_state == CORE_IDLE) & ~req_sync;
      case (core_state)
        CORE_DOWN: begin
          if (seen_sync & ~req_sync) begin
            core_down <= 1'b0;
            core_state <= CORE_RELEASE;
          end
        end
        CORE_RELEASE: begin
          if (!seen_sync) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (req_sync) begin
            access_we <= port_we;
            access_addr <= port_addr;
            access_wdata <= port_wdata;
            core_state <= CORE_EXEC;
          end
        end
        CORE_EXEC: begin
          if (commit_hit) begin
            commit_req_q <= 1'b1;
            mask_commit_addr <= access_wdata[5:0];
            core_state <= CORE_COMMIT;
          end else if (req_sync) begin
            core_state <= CORE_ACK;
          end else begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_COMMIT: begin
          if (mask_commit_done) begin
            commit_req_q <= 1'b0;
            core_state <= req_sync ? CORE_ACK : CORE_IDLE;
          end
        end
        default: begin
          if (!req_sync) begin
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // MASK COMMIT REQUEST
  // The mask unit writes the RAM at an edge only while this request is high ahead of it, and the request is high only
  // while the reset input of this core is high, so that edge leaves the core in CORE_COMMIT. The mask unit's done
  // flag follows the write with no reset, and the core acknowledges the commit at the next edge, where core_ack takes
  // no reset. A commit is therefore answered normally exactly when its word is written, whichever edges the reset
  // copies of the two units take a core reset at.
  assign mask_commit_req = commit_req_q & core_rst_n;

  // CORE ANSWER
  // The acknowledge and its data have no core reset. An access finished at the edge where a core reset arrives, a
  // mask commit included, is still answered with its data, and the acknowledge falls only with the request.
  assign ack_set = req_sync & (((core_state == CORE_EXEC) & ~commit_hit)
                               | ((core_state == CORE_COMMIT) & mask_commit_done));

  always_ff @(posedge clk) begin
    if (core_state == CORE_EXEC) begin
      core_rdata <= access_we ? 32'd0 : read_data;
      core_err <= unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (!req_sync) begin
      core_ack <= 1'b0;
    end else if (ack_set) begin
      core_ack <= 1'b1;
    end
  end

  // ADDRESS DECODE
  assign block = access_addr[11:8];
  assign offset = access_addr[7:0];
  assign row = access_addr[7:4];
  assign column = access_addr[3:0];
  assign sched_hit = (block == 4'h1) & (row < 4'(N_WINDOW)) & (column < 4'(N_ACC));
  assign snap_hit = (block == 4'h2) & (row < 4'(N_ACC));
  assign snap_index = offset;
  assign write_strobe = (core_state == CORE_EXEC) & access_we;

  always_comb begin
    low_hit = 1'b0;
    if (block == 4'h0) begin
      low_hit = (offset <= 8'h0D) | (offset == 8'h10) | (offset == 8'h11) | ((offset >= 8'h20) & (offset <= 8'h28))
              | (offset == 8'h30) | (offset == 8'h31);
    end
  end

  assign unmapped = ~(low_hit | sched_hit | snap_hit);

  // READ DATA
  always_comb begin
    read_data = 32'd0;
    if (low_hit) begin
      case (offset)
        8'h00: read_data = ID_VALUE;
        8'h01: read_data[0] = cfg_enable;
        8'h02: read_data = {22'd0, commit_wait, busy, 5'd0, status_bist_refused, status_est_err, status_stream_err};
        8'h03: read_data[15:0] = stream_errors;
        8'h04: read_data[9:0] = cfg_scrambling_id;
        8'h05: read_data[3:0] = cfg_rs_k0;
        8'h06: read_data[13:0] = cfg_rs_symbols;
        8'h07: read_data[2:0] = cfg_est_shift;
        8'h08: read_data[3:0] = cfg_filter_k;
        8'h0A: read_data[16:0] = cfg_recip[0];
        8'h0B: read_data[16:0] = cfg_recip[1];
        8'h0C: read_data[16:0] = cfg_recip[2];
        8'h0D: read_data[16:0] = cfg_recip[3];
        8'h11: read_data = {2'd0, bist_fail_mask, 12'd0, bist_refused, bist_pass, bist_done, bist_busy};
        8'h20: read_data = mask_stage[31:0];
        8'h21: read_data = mask_stage[63:32];
        8'h22: read_data = mask_stage[95:64];
        8'h23: read_data = mask_stage[127:96];
        8'h24: read_data = mask_stage[159:128];
        8'h25: read_data = mask_stage[191:160];
        8'h26: read_data = mask_stage[223:192];
        8'h27: read_data = mask_stage[255:224];
        8'h30: read_data = {snap_valid, 14'd0, snap_discarded, 4'd0, snap_symbol, 3'd0, snap_slot};
        8'h31: read_data[7:0] = snap_latency;
        default: read_data = 32'd0;
      endcase
    end else if (sched_hit) begin
      read_data[23:0] = sched_table[row][column[SET_W-1:0]];
    end else if (snap_hit) begin
      read_data = snap_rdata;
    end
  end

  // CONFIGURATION
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_scrambling_id <= 10'd0;
      cfg_rs_k0 <= 4'd0;
      cfg_rs_symbols <= 14'd0;
      cfg_est_shift <= 3'd0;
      cfg_filter_k <= 4'd0;
      cfg_recip <= '0;
      mask_stage <= 256'd0;
    end else if (write_strobe & low_hit) begin
      case (offset)
        8'h01: cfg_enable <= access_wdata[0];
        8'h04: cfg_scrambling_id <= access_wdata[9:0];
        8'h05: cfg_rs_k0 <= (access_wdata[3:0] > 4'd10) ? 4'd10 : access_wdata[3:0];
        8'h06: cfg_rs_symbols <= access_wdata[13:0];
        8'h07: cfg_est_shift <= (access_wdata[2:0] > 3'd4) ? 3'd4 : access_wdata[2:0];
        8'h08: cfg_filter_k <= access_wdata[3:0];
        8'h0A: cfg_recip[0] <= access_wdata[16:0];
        8'h0B: cfg_recip[1] <= access_wdata[16:0];
        8'h0C: cfg_recip[2] <= access_wdata[16:0];
        8'h0D: cfg_recip[3] <= access_wdata[16:0];
        8'h20: mask_stage[31:0] <= access_wdata;
        8'h21: mask_stage[63:32] <= access_wdata;
        8'h22: mask_stage[95:64] <= access_wdata;
        8'h23: mask_stage[127:96] <= access_wdata;
        8'h24: mask_stage[159:128] <= access_wdata;
        8'h25: mask_stage[191:160] <= access_wdata;
        8'h26: mask_stage[223:192] <= access_wdata;
        8'h27: mask_stage[255:224] <= access_wdata;
        default: ;
      endcase
    end
  end

  // PULSES
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      filter_clear <= 1'b0;
      bist_start <= 1'b0;
      bist_start_seen <= 1'b0;
    end else begin
      filter_clear <= write_strobe & low_hit & (offset == 8'h09);
      bist_start <= write_strobe & low_hit & (offset == 8'h10) & access_wdata[0];
      bist_start_seen <= bist_start;
    end
  end

  // STATUS AND ERROR COUNT
  // An event in the cycle of a clearing write is kept, so that no error goes uncounted.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_stream_err <= 1'b0;
      status_est_err <= 1'b0;
      status_bist_refused <= 1'b0;
      stream_errors <= 16'd0;
    end else begin
      if (write_strobe & low_hit & (offset == 8'h02)) begin
        status_stream_err <= stream_err_event | (status_stream_err & ~access_wdata[0]);
        status_est_err <= est_err_event | (status_est_err & ~access_wdata[1]);
        status_bist_refused <= (bist_start_seen & bist_refused) | (status_bist_refused & ~access_wdata[2]);
      end else begin
        status_stream_err <= stream_err_event | status_stream_err;
        status_est_err <= est_err_event | status_est_err;
        status_bist_refused <= (bist_start_seen & bist_refused) | status_bist_refused;
      end
      if (write_strobe & low_hit & (offset == 8'h03)) begin
        stream_errors <= {15'd0, stream_err_event};
      end else if (stream_err_event & (stream_errors != 16'hFFFF)) begin
        stream_errors <= stream_errors + 16'd1;
      end
    end
  end

  // SCHEDULE TABLE
  always_comb begin
    sched_value = access_wdata[23:0];
    if (access_wdata[21:13] > 9'd256) begin
      sched_value.weight = 9'd256;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      for (int w = 0; w < N_WINDOW; w++) begin
        for (int j = 0; j < N_ACC; j++) begin
          sched_table[w][j] <= '0;
        end
      end
    end else if (write_strobe & sched_hit) begin
      sched_table[row][column[SET_W-1:0]] <= sched_value;
    end
  end

  always_comb begin
    for (int j = 0; j < N_ACC; j++) begin
      sched_row[j] = (sched_window < 4'(N_WINDOW)) ? sched_table[sched_window][j] : '0;
    end
  end

endmodule

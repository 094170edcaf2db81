// Window combiner: overlap-weighted partial sums per set, occasion bookkeeping and the snapshot hand-off.
module cli_combiner
  import cli_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [N_ACC-1:0] set_clk,            // partial sums of set j run on the clock of its scan group

  // WINDOW EVENTS
  input  logic window_request,
  output logic window_ack,
  input  logic window_discard,
  input  logic [3:0] window_symbol,
  input  logic [4:0] window_slot,
  input  logic window_closed,                  // one cycle after a window ended
  input  logic last_seen,                      // the expected last tone, accepted one edge before this one
  input  sched_entry_t [N_ACC-1:0] row,
  input  logic closeall_request,
  input  logic sums_final,                     // the last tone of a legal symbol has left the high half

  // SNAPSHOTS
  input  logic [N_ACC-1:0][7:0][43:0] set_sums,
  input  logic [N_ACC-1:0][7:0][43:0] snapshot,
  output logic snap_load,
  input  logic [3:0][16:0] cfg_recip,

  // OCCASIONS
  output logic occasion_valid,
  input  logic occasion_ready,
  output logic [$clog2(N_ACC)-1:0] occasion_set,
  output logic [5:0] occasion_resource,
  output logic [16:0] occasion_recip,
  output logic occasion_invalid,
  input  logic [$clog2(N_ACC)-1:0] partial_set,
  input  logic partial_rotate,
  input  logic partial_hold,
  output logic [55:0] partial_data,

  // STATUS
  output logic snap_valid,
  output logic [4:0] snap_slot,
  output logic [3:0] snap_symbol,
  output logic snap_discarded,
  output logic [7:0] snap_latency,
  input  logic [7:0] snap_index,
  output logic [31:0] snap_rdata,
  output logic busy);

  typedef enum logic [2:0] {
    IDLE = 3'd0,
    SET = 3'd1,
    MAC_READ = 3'd2,
    MAC_MULTIPLY = 3'd3,
    MAC_LOW = 3'd4,
    MAC_HIGH = 3'd5,
    CLOSE = 3'd6,
    CLOSE_ALL = 3'd7
  } state_t;

  localparam int SET_W = $clog2(N_ACC);
  localparam logic [SET_W-1:0] LAST_SET = SET_W'(N_ACC - 1);

  state_t state;
  logic [SET_W-1:0] set;
  logic [2:0] step;

  // window slot
  logic slot_clk;
  logic slot_full;
  logic slot_discard;
  logic [3:0] slot_symbol;
  logic [4:0] slot_slot;
  logic [N_ACC-1:0] slot_en;
  logic [N_ACC-1:0] slot_last;
  logic [N_ACC-1:0][5:0] slot_resource;
  logic [N_ACC-1:0][WEIGHT_W-1:0] slot_weight;
  logic [N_ACC-1:0][1:0] slot_recip;
  logic snap_done;
  logic snap_take;
  logic final_seen;
  logic closeall_pending;
  logic [7:0] latency;

  // window status
  logic legal_due;
  logic [3:0] legal_symbol;
  logic [4:0] legal_slot;
  logic discard_due;
  logic [3:0] discard_symbol;
  logic [4:0] discard_slot;
  logic show_discard;
  logic totals_written;

  // occasions
  logic [N_ACC-1:0] open;
  logic [N_ACC-1:0] invalid;
  logic [N_ACC-1:0] fresh;
  logic [N_ACC-1:0][5:0] resource;

  // multiply-accumulate
  logic [43:0] energy;
  logic [WEIGHT_W-1:0] weight;
  logic [55:0] partial_q;
  logic [52:0] product_sum;
  logic [52:0] product_carry;
  logic [52:0] product_sum_q;
  logic [52:0] product_carry_q;
  logic [55:0] partial_in;
  logic [56:0] merge_sum;
  logic [56:0] merge_carry;
  logic [28:0] low_next;
  logic [27:0] low_q;
  logic low_carry_q;
  logic [28:0] high_sum_q;
  logic [28:0] high_carry_q;
  logic [28:0] high_next;
  logic [56:0] total;
  logic [55:0] mac_result;

  // partial sums, a ring of eight per set in report order
  logic [N_ACC-1:0] ring_clk;
  logic [N_ACC-1:0] ring_rotate;
  logic [N_ACC-1:0] ring_recirculate;
  logic [N_ACC-1:0][7:0][55:0] ring;

  logic handoff;
  logic hold_by_filter;
  logic last_set;
  logic [3:0] read_set;
  logic [2:0] read_energy;

  function automatic logic [52:0] sum3(input logic [52:0] a, input logic [52:0] b, input logic [52:0] c);
    sum3 = a ^ b ^ c;
  endfunction

  function automatic logic [52:0] carry3(input logic [52:0] a, input logic [52:0] b, input logic [52:0] c);
    logic [51:0] majority;
    majority = (a[51:0] & b[51:0]) | (a[51:0] & c[51:0]) | (b[51:0] & c[51:0]);
    carry3 = {majority, 1'b0};
  endfunction

  // WINDOW SLOT
  // A window is taken only after the previous one and any pending close of all occasions are done. A symbol
  // discarded at tone 0 asks for its window together with its close of all occasions, which goes first.
  assign window_ack = window_request && !slot_full && !closeall_pending && !closeall_request;

  clock_gate u_slot_gate (
    .clk(clk),
    .en(window_ack),
    .test_en(scan_en),
    .gclk(slot_clk));

  always_ff @(posedge slot_clk) begin
    slot_discard <= window_discard;
    slot_symbol <= window_symbol;
    slot_slot <= window_slot;
    for (int j = 0; j < N_ACC; j++) begin
      slot_en[j] <= row[j].en;
      slot_last[j] <= row[j].last;
      slot_resource[j] <= row[j].resource;
      slot_weight[j] <= row[j].weight;
      slot_recip[j] <= row[j].recip_sel;
    end
  end

  // SNAPSHOT HAND-OFF
  // The snapshot loads once the window is taken and the sums are final, whichever comes last.
  assign snap_take = slot_full && !slot_discard && !snap_done && (final_seen || sums_final);
  assign snap_load = snap_take;
  assign last_set = (set == LAST_SET);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= 1'b0;
      snap_done <= 1'b0;
      final_seen <= 1'b0;
      closeall_pending <= 1'b0;
      latency <= 8'd0;
    end else begin
      if (window_ack) begin
        slot_full <= 1'b1;
        snap_done <= 1'b0;
      end else if ((state == SET) && !slot_en[set] && last_set) begin
        slot_full <= 1'b0;
      end else if ((state == CLOSE) && (!slot_last[set] || handoff) && last_set) begin
        slot_full <= 1'b0;
      end
      if (snap_take) begin
        snap_done <= 1'b1;
        final_seen <= 1'b0;
      end else if (sums_final) begin
        final_seen <= 1'b1;
      end
      if (closeall_request) begin
        closeall_pending <= 1'b1;
      end else if ((state == CLOSE_ALL) && (!open[set] || handoff) && last_set) begin
        closeall_pending <= 1'b0;
      end
      if (last_seen) begin
        latency <= 8'd2;
      end else if (latency != 8'hFF) begin
        latency <= latency + 8'd1;
      end
    end
  end

  // WINDOW STATUS
  // A legal window is shown as soon as its sums are final, whatever the combiner waits for. A discarded window is
  // shown at its end, but after the legal window before it, whose sums can still be in the pipeline then.
  assign show_discard = discard_due && !legal_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      legal_due <= 1'b0;
      legal_symbol <= 4'd0;
      legal_slot <= 5'd0;
      discard_due <= 1'b0;
      discard_symbol <= 4'd0;
      discard_slot <= 5'd0;
      totals_written <= 1'b0;
      snap_valid <= 1'b0;
      snap_slot <= 5'd0;
      snap_symbol <= 4'd0;
      snap_discarded <= 1'b0;
      snap_latency <= 8'd0;
    end else begin
      if (window_closed && !window_discard) begin
        legal_due <= 1'b1;
        legal_symbol <= window_symbol;
        legal_slot <= window_slot;
      end else if (sums_final) begin
        legal_due <= 1'b0;
      end
      if (window_closed && window_discard) begin
        discard_due <= 1'b1;
        discard_symbol <= window_symbol;
        discard_slot <= window_slot;
      end else if (show_discard) begin
        discard_due <= 1'b0;
      end
      if (sums_final) begin
        totals_written <= 1'b1;
        snap_valid <= 1'b1;
        snap_slot <= legal_slot;
        snap_symbol <= legal_symbol;
        snap_discarded <= 1'b0;
        snap_latency <= latency;
      end else if (show_discard) begin
        snap_valid <= 1'b1;
        snap_slot <= discard_slot;
        snap_symbol <= discard_symbol;
        snap_discarded <= 1'b1;
      end
    end
  end

  // SEQUENCE
  // Each enabled set of a legal window takes eight multiply-accumulates and then closes if LAST.
  // A set whose partial sums the filter still reads is waited for.
  assign hold_by_filter = partial_hold && (partial_set == set);
  assign handoff = occasion_valid && occasion_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      set <= '0;
      step <= 3'd0;
      open <= '0;
      invalid <= '0;
      fresh <= '0;
    end else begin
      case (state)
        IDLE: begin
          set <= '0;
          if (slot_full && (slot_discard || snap_done)) begin
            state <= SET;
          end else if (!slot_full && closeall_pending) begin
            state <= CLOSE_ALL;
          end
        end
        SET: begin
          step <= 3'd0;
          if (!slot_en[set]) begin
            set <= set + 1'b1;
            if (last_set) begin
              state <= IDLE;
            end
          end else if (!hold_by_filter) begin
            if (!open[set]) begin
              open[set] <= 1'b1;
              resource[set] <= slot_resource[set];
              fresh[set] <= 1'b1;
              invalid[set] <= slot_discard;
            end else begin
              invalid[set] <= invalid[set] || slot_discard;
            end
            state <= slot_discard ? CLOSE : MAC_READ;
          end
        end
        MAC_READ: begin
          state <= MAC_MULTIPLY;
        end
        MAC_MULTIPLY: begin
          state <= MAC_LOW;
        end
        MAC_LOW: begin
          state <= MAC_HIGH;
        end
        MAC_HIGH: begin
          step <= step + 3'd1;
          if (step == 3'd7) begin
            fresh[set] <= 1'b0;
            state <= CLOSE;
          end else begin
            state <= MAC_READ;
          end
        end
        CLOSE: begin
          if (!slot_last[set] || handoff) begin
            if (slot_last[set]) begin
              open[set] <= 1'b0;
            end
            set <= set + 1'b1;
            state <= last_set ? IDLE : SET;
          end
        end
        default: begin
          if (!open[set] || handoff) begin
            open[set] <= 1'b0;
            set <= set + 1'b1;
            if (last_set) begin
              state <= IDLE;
            end
          end
        end
      endcase
    end
  end

  // OCCASION HAND-OFF
  assign occasion_valid = ((state == CLOSE) && slot_last[set]) || ((state == CLOSE_ALL) && open[set]);
  assign occasion_set = set;
  assign occasion_resource = resource[set];
  assign occasion_recip = cfg_recip[slot_recip[set]];
  assign occasion_invalid = (state == CLOSE_ALL) || invalid[set];

  // MULTIPLY-ACCUMULATE
  // Step i takes antenna i/2 and kind i mod 2, which is snapshot energy 4 x kind + antenna.
  always_comb begin
    logic [8:0][52:0] rows;
    logic [52:0] s0;
    logic [52:0] c0;
    logic [52:0] s1;
    logic [52:0] c1;
    logic [52:0] s2;
    logic [52:0] c2;
    logic [52:0] s3;
    logic [52:0] c3;
    logic [52:0] s4;
    logic [52:0] c4;
    logic [52:0] s5;
    logic [52:0] c5;
    for (int i = 0; i < 9; i++) begin
      rows[i] = weight[i] ? ({9'b0, energy} << i) : 53'b0;
    end
    s0 = sum3(rows[0], rows[1], rows[2]);
    c0 = carry3(rows[0], rows[1], rows[2]);
    s1 = sum3(rows[3], rows[4], rows[5]);
    c1 = carry3(rows[3], rows[4], rows[5]);
    s2 = sum3(rows[6], rows[7], rows[8]);
    c2 = carry3(rows[6], rows[7], rows[8]);
    s3 = sum3(s0, c0, s1);
    c3 = carry3(s0, c0, s1);
    s4 = sum3(c1, s2, c2);
    c4 = carry3(c1, s2, c2);
    s5 = sum3(s3, c3, s4);
    c5 = carry3(s3, c3, s4);
    product_sum = sum3(s5, c5, c4);
    product_carry = carry3(s5, c5, c4);
  end

  assign partial_in = fresh[set] ? 56'b0 : ring[set][0];

  always_comb begin
    logic [56:0] a;
    logic [56:0] b;
    logic [56:0] c;
    a = {4'b0, product_sum_q};
    b = {4'b0, product_carry_q};
    c = {1'b0, partial_q};
    merge_sum = a ^ b ^ c;
    merge_carry = {((a[55:0] & b[55:0]) | (a[55:0] & c[55:0]) | (b[55:0] & c[55:0])), 1'b0};
  end

  assign low_next = {1'b0, merge_sum[27:0]} + {1'b0, merge_carry[27:0]};
  assign high_next = high_sum_q + high_carry_q + {28'b0, low_carry_q};
  assign total = {high_next, low_q};
  assign mac_result = total[56] ? {56{1'b1}} : total[55:0];

  always_ff @(posedge clk) begin
    if (state == MAC_READ) begin
      energy <= snapshot[set][{step[0], step[2:1]}];
      weight <= slot_weight[set];
    end
    if (state == MAC_MULTIPLY) begin
      product_sum_q <= product_sum;
      product_carry_q <= product_carry;
      partial_q <= partial_in;
    end
    if (state == MAC_LOW) begin
      low_q <= low_next[27:0];
      low_carry_q <= low_next[28];
      high_sum_q <= merge_sum[56:28];
      high_carry_q <= merge_carry[56:28];
    end
  end

  // PARTIAL SUM RINGS
  // A rotation asked by the filter is decoded into a register per set, since each steers 56 multiplexers.
  for (genvar j = 0; j < N_ACC; j++) begin : g_ring
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ring_recirculate[j] <= 1'b0;
      end else begin
        ring_recirculate[j] <= partial_rotate && (partial_set == SET_W'(j));
      end
    end

    assign ring_rotate[j] = ring_recirculate[j] || ((state == MAC_HIGH) && (set == SET_W'(j)));

    clock_gate u_ring_gate (
      .clk(set_clk[j]),
      .en(ring_rotate[j]),
      .test_en(scan_en),
      .gclk(ring_clk[j]));

    logic [7:0][55:0] sums;

    always_ff @(posedge ring_clk[j]) begin
      for (int i = 0; i < 7; i++) begin
        sums[i] <= sums[i+1];
      end
      sums[7] <= ring_recirculate[j] ? sums[0] : mac_result;
    end

    assign ring[j] = sums;
  end

  assign partial_data = ring[partial_set][0];

  // TOTALS READBACK
  // Until the combiner takes its snapshot, the totals are read from the sums themselves, which stay as they are
  // because the next symbol waits for this window to be taken.
  assign read_set = snap_index[7:4];
  assign read_energy = snap_index[3:1];

  always_comb begin
    logic [43:0] value;
    value = final_seen ? set_sums[read_set[SET_W-1:0]][read_energy] : snapshot[read_set[SET_W-1:0]][read_energy];
    if (!totals_written || (read_set >= 4'(N_ACC))) begin
      snap_rdata = 32'b0;
    end else if (snap_index[0]) begin
      snap_rdata = {20'b0, value[43:32]};
    end else begin
      snap_rdata = value[31:0];
    end
  end

  assign busy = slot_full || closeall_pending || (state != IDLE);

endmodule

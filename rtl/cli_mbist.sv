// March C- memory BIST over all macros through the shared wrapper bus.
module cli_mbist (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  input  logic engine_idle,
  output logic busy,
  output logic done,
  output logic pass,
  output logic refused,
  output logic [13:0] fail_mask,
  output logic bist_active,
  output logic bist_ce,
  output logic bist_we,
  output logic [7:0] bist_addr,
  output logic bist_data,
  output logic bist_check,
  input  logic [13:0] bist_fail
);

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_DRAIN
  } phase_t;

  phase_t phase;
  logic [2:0] element;                               // up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  logic [7:0] address;
  logic second;                                      // second operation of a read-write pair
  logic [1:0] drain_count;
  logic accept;
  logic pair;
  logic down;
  logic next_down;
  logic last_address;
  logic op_read;
  logic op_value;
  logic drain_end;

  // ELEMENT DECODE
  assign accept = (phase == PHASE_IDLE) & start & engine_idle;
  assign pair = (element != 3'd0) & (element != 3'd5);
  assign down = (element == 3'd3) | (element == 3'd4);
  assign next_down = (element == 3'd2) | (element == 3'd3);
  assign last_address = down ? (address == 8'd0) : (address == 8'd255);
  assign op_read = (element != 3'd0) & ~second;
  assign op_value = ((element == 3'd2) | (element == 3'd4)) ^ second;
  assign drain_end = (phase == PHASE_DRAIN) & (drain_count == 2'd3);

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      element <= 3'd0;
      address <= 8'd0;
      second <= 1'b0;
      drain_count <= 2'd0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (accept) begin
            phase <= PHASE_RUN;
            element <= 3'd0;
            address <= 8'd0;
            second <= 1'b0;
          end
        end
        PHASE_RUN: begin
          if (pair & ~second) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!last_address) begin
              address <= down ? address - 8'd1 : address + 8'd1;
            end else if (element == 3'd5) begin
              phase <= PHASE_DRAIN;
              drain_count <= 2'd0;
            end else begin
              element <= element + 3'd1;
              address <= next_down ? 8'd255 : 8'd0;
            end
          end
        end
        default: begin
          drain_count <= drain_count + 2'd1;
          if (drain_end) begin
            phase <= PHASE_IDLE;
          end
        end
      endcase
    end
  end

  // BIST BUS
  // The last read fails two edges after the macro takes it. The bus stays with BIST for four drain cycles, one more
  // than that needs, so that the fail lines from distant macros can take a register stage.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
      bist_ce <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_data <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_active <= accept | (phase == PHASE_RUN) | ((phase == PHASE_DRAIN) & ~drain_end);
      bist_ce <= phase == PHASE_RUN;
      bist_we <= (phase == PHASE_RUN) & ~op_read;
      bist_addr <= address;
      bist_data <= op_value;
      bist_check <= (phase == PHASE_RUN) & op_read;
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      pass <= 1'b0;
      refused <= 1'b0;
      fail_mask <= 14'd0;
    end else begin
      if (accept) begin
        done <= 1'b0;
        pass <= 1'b0;
        refused <= 1'b0;
        fail_mask <= 14'd0;
      end else if ((phase == PHASE_IDLE) & start) begin
        refused <= 1'b1;
      end else if (phase != PHASE_IDLE) begin
        fail_mask <= fail_mask | bist_fail;
      end
      if (drain_end) begin
        done <= 1'b1;
        pass <= (fail_mask | bist_fail) == 14'd0;
      end
    end
  end

  assign busy = phase != PHASE_IDLE;

endmodule

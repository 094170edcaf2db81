`timescale 1ns/100fs

// SEED AND COUNTS
// Each instance draws from its own stream, made from +resolve_seed and a hash of its path. The counts let a run
// show that its races and resolutions took place.
package port_reset_model_pkg;

  int races = 0;
  int resolutions = 0;

  function automatic int unsigned stream_seed(input string path);
    int unsigned seed;
    int unsigned hash;
    seed = 1;
    void'($value$plusargs("resolve_seed=%d", seed));
    hash = 32'd2166136261;
    foreach (path[i]) begin
      hash = (hash ^ path[i]) * 32'd16777619;
    end
    return hash ^ (seed * 32'd2654435761);
  endfunction

endpackage

// An unknown input settles to a random 0 or 1 in the first stage, as a metastable flop does.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  int unsigned stream;
  logic meta;

  initial begin
    stream = port_reset_model_pkg::stream_seed($sformatf("%m"));
  end

  // The stream and the package count are shared with other processes, so this is no always_ff.
  always @(posedge clk) begin
    if (d === 1'b0 || d === 1'b1) begin
      meta <= d;
    end else begin
      stream = stream * 32'd1664525 + 32'd1013904223;
      meta <= stream[31];
      port_reset_model_pkg::resolutions++;
      if ($test$plusargs("trace")) begin
        $display("%0.3f ns: %m settles %b to %b", $realtime, d, stream[31]);
      end
    end
    q <= meta;
  end

endmodule

// An unknown input settles to a random 0 or 1 for each instance, so that two copies that take the same reset
// race can resolve apart. The last settled value stays readable for a testbench.
module reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  int unsigned stream;
  int settled = 0;
  logic settled_value = 1'bx;

  initial begin
    stream = port_reset_model_pkg::stream_seed($sformatf("%m"));
  end

  always @(posedge clk) begin
    if (rst_n_in === 1'b0 || rst_n_in === 1'b1) begin
      rst_n_out <= rst_n_in;
    end else begin
      stream = stream * 32'd1664525 + 32'd1013904223;
      rst_n_out <= stream[31];
      settled++;
      settled_value = stream[31];
      port_reset_model_pkg::resolutions++;
      if ($test$plusargs("trace")) begin
        $display("%0.3f ns: %m settles %b to %b", $realtime, rst_n_in, stream[31]);
      end
    end
  end

endmodule

// A fall of rst_n_in within RACE_WINDOW ahead of the next clk edge leaves the output unknown until RACE_HOLD after
// that edge, so that every flop that takes the reset as data at that edge becomes unknown. The next edge is
// predicted from the last two, since the runs keep each clock periodic. Note that an if statement takes an unknown
// condition as false, so the flops behind "if (!reset_n)" all miss the reset at that edge, alike.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  localparam realtime RACE_WINDOW = 0.100;
  localparam realtime RACE_HOLD = 0.020;

  logic stage1;
  logic stage2;
  logic race = 1'b0;
  realtime last_edge = -1.0;
  realtime period = -1.0;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // CLOCK
  always @(posedge clk) begin
    if (last_edge >= 0.0) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // RACE
  always @(negedge rst_n_in) begin
    if (period > 0.0 && last_edge + period - $realtime <= RACE_WINDOW && last_edge + period > $realtime) begin
      race = 1'b1;
      port_reset_model_pkg::races++;
      @(posedge clk);
      #(RACE_HOLD);
      race = 1'b0;
    end
  end

  // TEST BYPASS
  assign rst_n_out = test_mode ? rst_n_in : (race ? 1'bx : stage2);

endmodule

// One registered copy of the core reset for a unit. The core reset falls asynchronously, so a fall close to a clock
// edge may be taken by one copy at that edge and by another copy only at the next.
module reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule

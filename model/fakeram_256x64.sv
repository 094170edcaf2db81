// Behavioural model of the fakeram_256x64 macro with plain writes and held read data.
module fakeram_256x64 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [256];
  logic [63:0] stuck;
  string stuck_macro;

  // FAULT PLANTING
  // +stuck_macro=fakeram_256x64 holds bit 0 of every word at 1 in each instance.
  initial begin
    stuck = '0;
    if ($value$plusargs("stuck_macro=%s", stuck_macro)) begin
      if (stuck_macro == "fakeram_256x64") begin
        stuck[0] = 1'b1;
      end
    end
  end

  // ACCESS
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] | stuck;
    end
  end

endmodule

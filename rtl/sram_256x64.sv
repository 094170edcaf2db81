// Wrapper of one 256x64 estimate RAM with its BIST port.
module sram_256x64 (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic bist_active,
  input  logic bist_ce,
  input  logic bist_we,
  input  logic [7:0] bist_addr,
  input  logic bist_data,
  input  logic bist_check,
  output logic bist_fail
);

  logic macro_ce;
  logic macro_we;
  logic [7:0] macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic macro_read;
  logic read_done;                                   // the macro output holds the last read
  logic [63:0] held_data;
  logic check_done;
  logic check_value;

  // PORT SELECT
  // The macro stays idle in shift, whatever the scan flops present to it.
  assign macro_ce = ~(test_mode & scan_en) & (bist_active ? bist_ce : ce);
  assign macro_we = bist_active ? bist_we : we;
  assign macro_addr = bist_active ? bist_addr : addr;
  assign macro_wdata = bist_active ? {64{bist_data}} : wdata;
  assign macro_read = macro_ce & ~macro_we;

  fakeram_256x64 u_ram (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(macro_we),
    .addr_in(macro_addr),
    .wd_in(macro_wdata),
    .rd_out(macro_rdata)
  );

  // READ HOLD
  // The macro output is only valid in the cycle after a read, so a register keeps the word from then on.
  always_ff @(posedge clk) begin
    read_done <= macro_read;
    if (read_done) begin
      held_data <= macro_rdata;
    end
  end

  assign rdata = read_done ? macro_rdata : held_data;

  // BIST COMPARE
  // The expected word is all zeros or all ones, so two reductions stand in for a full compare.
  always_ff @(posedge clk) begin
    check_done <= bist_active & bist_check & macro_read;
    check_value <= bist_data;
    bist_fail <= check_done & (check_value ? ~&macro_rdata : |macro_rdata);
  end

endmodule

// Clock gate built from a low-transparent latch and an AND cell.
module clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  logic enable;
  logic enable_latched;

  assign enable = en | test_en;

  // A separate latch and AND are used instead of an ICG cell, because the timer passes no edge through an ICG
  // whose enable is held at 1, which would leave the gated registers untimed in shift.
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(enable),
    .Q(enable_latched)
  );

  AND2x2_ASAP7_75t_R u_and (
    .A(clk),
    .B(enable_latched),
    .Y(gclk)
  );

endmodule

// Clock roots of the four scan groups, staggered in shift.
module clock_stagger (
  input  logic clk,
  input  logic test_mode,
  input  logic scan_en,
  output logic clk_g0,
  output logic clk_g1,
  output logic clk_g2,
  output logic clk_g3
);

  // Each line is 19 HB4xp67 cells and one shorter trim cell, set from the routed stagger check at SS and FF, where
  // the G1 line had 40 ps and the G3 line 74 ps too little at FF with 17 cells, and 330 and 275 ps to spare at SS.
  localparam int DELAY_CELLS = 19;

  logic shift;
  logic shift_n;
  logic [DELAY_CELLS:0] g1_line;
  logic g1_trimmed;
  logic g2_enable_n;
  logic g2_leg;
  logic [DELAY_CELLS:0] g3_line;
  logic g3_trimmed;

  // SHIFT SELECT
  assign shift = test_mode & scan_en;
  assign shift_n = ~shift;

  // G0
  // G0 passes a mux like the other groups, so that all four roots have the same cell in both modes.
  AO22x2_ASAP7_75t_R u_g0_mux (
    .A1(clk),
    .A2(shift_n),
    .B1(clk),
    .B2(shift),
    .Y(clk_g0)
  );

  // G1 DELAY LINE
  AND2x2_ASAP7_75t_R u_g1_source (
    .A(clk),
    .B(shift),
    .Y(g1_line[0])
  );

  for (genvar i = 0; i < DELAY_CELLS; i++) begin : g1_delay
    HB4xp67_ASAP7_75t_R u_cell (
      .A(g1_line[i]),
      .Y(g1_line[i+1])
    );
  end

  HB3xp67_ASAP7_75t_R u_g1_trim (
    .A(g1_line[DELAY_CELLS]),
    .Y(g1_trimmed)
  );

  AO22x2_ASAP7_75t_R u_g1_mux (
    .A1(clk),
    .A2(shift_n),
    .B1(g1_trimmed),
    .B2(shift),
    .Y(clk_g1)
  );

  // G2 GATE
  // The enable is cleared asynchronously while shift is low and can only set on a rising clk edge. The inverted leg
  // therefore opens while clk is high, and rests low once shift ends, so that no mode change makes a rising edge.
  DFFASRHQNx1_ASAP7_75t_R u_g2_enable (
    .CLK(clk),
    .D(shift),
    .RESETN(shift),
    .SETN(1'b1),
    .QN(g2_enable_n)
  );

  NOR2xp33_ASAP7_75t_R u_g2_gate (
    .A(clk),
    .B(g2_enable_n),
    .Y(g2_leg)
  );

  AO22x2_ASAP7_75t_R u_g2_mux (
    .A1(clk),
    .A2(shift_n),
    .B1(g2_leg),
    .B2(shift),
    .Y(clk_g2)
  );

  // G3 DELAY LINE
  assign g3_line[0] = g2_leg;

  for (genvar i = 0; i < DELAY_CELLS; i++) begin : g3_delay
    HB4xp67_ASAP7_75t_R u_cell (
      .A(g3_line[i]),
      .Y(g3_line[i+1])
    );
  end

  HB2xp67_ASAP7_75t_R u_g3_trim (
    .A(g3_line[DELAY_CELLS]),
    .Y(g3_trimmed)
  );

  AO22x2_ASAP7_75t_R u_g3_mux (
    .A1(clk),
    .A2(shift_n),
    .B1(g3_trimmed),
    .B2(shift),
    .Y(clk_g3)
  );

endmodule

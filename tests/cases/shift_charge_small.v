module gorzowa_cli (clock0,
    clock1,
    clock2,
    clock3,
    scan_in,
    scan_out);
 input clock0;
 input clock1;
 input clock2;
 input clock3;
 input scan_in;
 output scan_out;

 wire group0_clock;
 wire group1_clock;
 wire group2_clock;
 wire group3_clock;
 wire link0;
 wire link1;
 wire link2;

 BUFx2_ASAP7_75t_R group0_buffer (.A(clock0),
    .Y(group0_clock));
 BUFx2_ASAP7_75t_R group1_buffer (.A(clock1),
    .Y(group1_clock));
 BUFx2_ASAP7_75t_R group2_buffer (.A(clock2),
    .Y(group2_clock));
 BUFx2_ASAP7_75t_R group3_buffer (.A(clock3),
    .Y(group3_clock));
 SDFHx1_ASAP7_75t_R \flop[0]  (.CLK(group0_clock),
    .QN(link0),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \flop[1]  (.CLK(group1_clock),
    .QN(link1),
    .SI(link0));
 SDFHx1_ASAP7_75t_R \flop[2]  (.CLK(group2_clock),
    .QN(link2),
    .SI(link1));
 SDFHx1_ASAP7_75t_R \flop[3]  (.CLK(group3_clock),
    .QN(scan_out),
    .SI(link2));
endmodule

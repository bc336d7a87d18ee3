module chain (clk, scan_in, d, q);
 input clk;
 input scan_in;
 input d;
 output q;
 wire latch_q;
 wire buffered;
 wire first_q;

 SDFHx1_ASAP7_75t_R first (.CLK(clk),
    .D(d),
    .SE(scan_in),
    .SI(scan_in),
    .QN(first_q));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk),
    .D(first_q),
    .Q(latch_q));
 BUFx2_ASAP7_75t_R repair (.A(latch_q),
    .Y(buffered));
 SDFHx1_ASAP7_75t_R second (.CLK(clk),
    .D(buffered),
    .SE(scan_in),
    .SI(buffered),
    .QN(q));
endmodule

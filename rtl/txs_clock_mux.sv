module txs_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic muxed;

  // select is static in each mode, so no glitch-free switch is needed
  assign muxed = select ? clk1 : clk0;

  // fixed root cell: the constraints define clocks on its output
  BUFx4_ASAP7_75t_R u_root (
    .A (muxed),
    .Y (clk_out)
  );

endmodule

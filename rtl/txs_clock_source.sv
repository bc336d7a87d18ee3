module txs_clock_source (
  input  logic       clk,
  input  logic [1:0] phase_next,
  output logic       div2_source,
  output logic       div4_source
);

  // These two registers are written with blocking assignments so that in
  // simulation the divided edges come before the core registers update, as
  // they do in the balanced tree. Nothing else reads them.
  // verilator lint_off BLKSEQ
  always_ff @(posedge clk) begin
    div2_source = ~phase_next[0];
    div4_source = ~phase_next[1];
  end
  // verilator lint_on BLKSEQ

endmodule

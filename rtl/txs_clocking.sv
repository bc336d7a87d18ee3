module txs_clocking (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       div_align,
  input  logic       rst_core_n,
  input  logic       rst_div2_n,
  input  logic       rst_div4_n,
  input  logic       align_clear,
  output logic       core_clk,
  output logic       div2_clk,
  output logic       div4_clk,
  output logic [1:0] frame_phase,
  output logic       rst_core,
  output logic       rst_div2,
  output logic       rst_div4,
  output logic       rst_core_div2,
  output logic       rst_core_div4,
  output logic       rst_div2_core,
  output logic       align_mismatch
);
endmodule

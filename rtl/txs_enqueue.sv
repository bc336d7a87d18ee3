module txs_enqueue
  import txs_pkg::*;
#(
  parameter int NUM_PLANES = 8
) (
  input  logic                                core_clk,
  input  logic                                div2_clk,
  input  logic                                rst_core,
  input  logic                                rst_div2,
  input  logic                                rst_core_div2,
  input  logic [1:0]                          frame_phase,
  input  logic                                scan_en,
  input  logic                                enq_valid,
  input  logic [47:0]                         enq_desc,
  output logic                                enq_ready,
  output logic [47:0]                         last_desc,
  output logic                                sweep_done,
  output logic                                upd_valid,
  output logic [7:0]                          upd_dest,
  output logic [1:0]                          upd_class,
  output logic [7:0]                          upd_cells,
  input  logic [NUM_PLANES-1:0]               upd_claim,
  input  logic                                est_req,
  input  logic [7:0]                          est_dest,
  output logic                                vis_valid,
  output logic [7:0]                          vis_dest,
  input  logic [NUM_PLANES-1:0]               vis_claim,
  input  logic [NUM_PLANES*64-1:0]            plane_arrivals,
  output logic                                vis_done,
  output logic [63:0]                         vis_arrivals,
  input  logic [3:0]                          cfg_decay_shift,
  input  logic                                mnt_rd_en,
  input  logic [7:0]                          mnt_rd_dest,
  input  logic                                mnt_rsv_rd,
  input  logic                                mnt_rsv_wr_next,
  input  logic                                mnt_wr_en,
  input  logic [7:0]                          mnt_wr_dest,
  input  logic [2:0]                          mnt_bus_sel,
  input  logic [NUM_PLANES*DEST_WORDS_BITS-1:0] plane_words,
  output logic [DEST_WORDS_BITS-1:0]          mnt_bus_words,
  output logic [DEST_WORDS_BITS-1:0]          mnt_rd_words
);
endmodule

module txs_plane
  import txs_pkg::*;
#(
  parameter int NUM_PLANES = 8,
  parameter int PLANE = 0
) (
  input  logic                       core_clk,
  input  logic                       div2_clk,
  input  logic                       rst_core,
  input  logic                       rst_div2,
  input  logic                       rst_core_div2,
  input  logic                       rst_div2_core,
  input  logic                       div2_reset_seen,
  input  logic [1:0]                 frame_phase,
  input  logic                       scan_en,
  input  logic [31:0]                cfg_quantum,
  input  logic [3:0]                 cfg_decay_shift,
  input  logic                       slot_switch,
  input  logic                       guard_start,
  input  logic                       pick_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]                 pick_pos,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]                 pick_plane,
  input  logic                       pick_grant,
  input  logic [2:0]                 pick_owner,
  input  logic                       pick_found,
  input  logic [1:0]                 pick_class,
  output logic                       srv_found,
  output logic [1:0]                 srv_class,
  input  logic [7:0]                 stg_slot_index,
  input  logic [15:0]                stg_slot_seq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       stg_grant,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]                 stg_dest,
  input  logic [1:0]                 own_src,
  input  logic [1:0]                 own_rel,
  input  logic                       ld_bank,
  input  logic                       ld_bus,
  input  logic                       release_words,
  input  logic [DEST_WORDS_BITS-1:0] mnt_rd_words,
  input  logic [DEST_WORDS_BITS-1:0] mnt_bus_words,
  output logic [DEST_WORDS_BITS-1:0] words,
  input  logic                       upd_valid,
  input  logic [7:0]                 upd_dest,
  input  logic [1:0]                 upd_class,
  input  logic [7:0]                 upd_cells,
  output logic                       upd_claim,
  input  logic                       vis_valid,
  input  logic [7:0]                 vis_dest,
  output logic                       vis_claim,
  output logic [63:0]                arrivals,
  output logic                       cell_lost,
  output logic                       pb_req_valid,
  output logic [9:0]                 pb_req_voq,
  input  logic                       pb_cell_valid,
  input  logic [127:0]               pb_cell_data,
  output logic [63:0]                lane_data,
  output logic [1:0]                 lane_ctrl
);

  // owned words and pick service
  txs_plane_words #(
    .NUM_PLANES (NUM_PLANES),
    .PLANE      (PLANE)
  ) u_words (
    .core_clk        (core_clk),
    .rst_core        (rst_core),
    .div2_reset_seen (div2_reset_seen),
    .frame_phase     (frame_phase),
    .cfg_quantum     (cfg_quantum),
    .cfg_decay_shift (cfg_decay_shift),
    .slot_switch     (slot_switch),
    .guard_start     (guard_start),
    .pick_valid      (pick_valid),
    .pick_plane      (pick_plane),
    .pick_grant      (pick_grant),
    .pick_owner      (pick_owner),
    .srv_found       (srv_found),
    .srv_class       (srv_class),
    .stg_dest        (stg_dest),
    .own_src         (own_src),
    .own_rel         (own_rel),
    .ld_bank         (ld_bank),
    .ld_bus          (ld_bus),
    .release_words   (release_words),
    .mnt_rd_words    (mnt_rd_words),
    .mnt_bus_words   (mnt_bus_words),
    .words           (words),
    .upd_valid       (upd_valid),
    .upd_dest        (upd_dest),
    .upd_class       (upd_class),
    .upd_cells       (upd_cells),
    .upd_claim       (upd_claim),
    .vis_valid       (vis_valid),
    .vis_dest        (vis_dest),
    .vis_claim       (vis_claim),
    .arrivals        (arrivals)
  );

  // requests, beats and the staging ring
  logic        ring_we;
  logic [6:0]  ring_waddr;
  logic [63:0] ring_wdata;
  logic        ring_re;
  logic [6:0]  ring_raddr;
  logic [63:0] ring_rdata;
  logic [3:0]  send_count;
  logic [15:0] send_classes;
  logic [7:0]  send_lost;

  txs_plane_stage #(
    .PLANE (PLANE)
  ) u_stage (
    .core_clk      (core_clk),
    .div2_clk      (div2_clk),
    .rst_core      (rst_core),
    .rst_div2      (rst_div2),
    .rst_core_div2 (rst_core_div2),
    .rst_div2_core (rst_div2_core),
    .frame_odd     (frame_phase[0]),
    .scan_en       (scan_en),
    .guard_start   (guard_start),
    .pick_valid    (pick_valid),
    .pick_plane    (pick_plane),
    .pick_found    (pick_found),
    .pick_class    (pick_class),
    .stg_dest      (stg_dest),
    .cell_lost     (cell_lost),
    .pb_req_valid  (pb_req_valid),
    .pb_req_voq    (pb_req_voq),
    .pb_cell_valid (pb_cell_valid),
    .pb_cell_data  (pb_cell_data),
    .ring_we       (ring_we),
    .ring_waddr    (ring_waddr),
    .ring_wdata    (ring_wdata),
    .send_count    (send_count),
    .send_classes  (send_classes),
    .send_lost     (send_lost)
  );

  txs_sram_128x64 u_ring (
    .clk   (core_clk),
    .we    (ring_we),
    .waddr (ring_waddr),
    .wdata (ring_wdata),
    .re    (ring_re),
    .raddr (ring_raddr),
    .rdata (ring_rdata)
  );

  // lane
  txs_plane_transmit #(
    .PLANE (PLANE)
  ) u_transmit (
    .core_clk       (core_clk),
    .rst_core       (rst_core),
    .slot_switch    (slot_switch),
    .stg_slot_index (stg_slot_index),
    .stg_slot_seq   (stg_slot_seq),
    .stg_dest       (stg_dest),
    .send_count     (send_count),
    .send_classes   (send_classes),
    .send_lost      (send_lost),
    .ring_re        (ring_re),
    .ring_raddr     (ring_raddr),
    .ring_rdata     (ring_rdata),
    .lane_data      (lane_data),
    .lane_ctrl      (lane_ctrl)
  );

endmodule

module sayama_txs #(
  parameter int NUM_PLANES = 8
) (
  input  logic                       clk_core,
  input  logic                       scan_clk,
  input  logic                       rst_core_n,
  input  logic                       rst_div2_n,
  input  logic                       rst_div4_n,
  input  logic                       test_mode,
  input  logic                       scan_en,
  input  logic [15:0]                scan_in,
  output logic [15:0]                scan_out,
  input  logic                       div_align,

  input  logic                       enq_valid,
  input  logic [47:0]                enq_desc,
  output logic                       enq_ready,

  output logic [NUM_PLANES-1:0]      pb_req_valid,
  output logic [NUM_PLANES*10-1:0]   pb_req_voq,
  input  logic [NUM_PLANES-1:0]      pb_cell_valid,
  input  logic [NUM_PLANES*128-1:0]  pb_cell_data,

  output logic [NUM_PLANES*64-1:0]   lane_data,
  output logic [NUM_PLANES*2-1:0]    lane_ctrl,

  input  logic                       axil_awvalid,
  output logic                       axil_awready,
  input  logic [15:0]                axil_awaddr,
  input  logic                       axil_wvalid,
  output logic                       axil_wready,
  input  logic [31:0]                axil_wdata,
  input  logic [3:0]                 axil_wstrb,
  output logic                       axil_bvalid,
  input  logic                       axil_bready,
  output logic [1:0]                 axil_bresp,
  input  logic                       axil_arvalid,
  output logic                       axil_arready,
  input  logic [15:0]                axil_araddr,
  output logic                       axil_rvalid,
  input  logic                       axil_rready,
  output logic [31:0]                axil_rdata,
  output logic [1:0]                 axil_rresp,

  output logic                       sched_out_valid,
  output logic [63:0]                sched_out_data,
  output logic                       sched_out_last,
  output logic                       sched_out_swap_done,
  input  logic                       sched_in_valid,
  input  logic [63:0]                sched_in_data,
  input  logic                       sched_in_first
);

  import txs_pkg::*;

  localparam int P = NUM_PLANES;

  // chains are stitched after placement
  assign scan_out = '0;

  // clocks and resets
  logic       core_clk;
  logic       div2_clk;
  logic       div4_clk;
  logic [1:0] frame_phase;
  logic       rst_core;
  logic       rst_div2;
  logic       rst_div4;
  logic       rst_core_div2;
  logic       rst_core_div4;
  logic       rst_div2_core;
  logic       div2_reset_seen;
  logic       align_mismatch;
  logic       align_clear;

  txs_clocking u_clocking (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .div_align      (div_align),
    .rst_core_n     (rst_core_n),
    .rst_div2_n     (rst_div2_n),
    .rst_div4_n     (rst_div4_n),
    .align_clear    (align_clear),
    .core_clk       (core_clk),
    .div2_clk       (div2_clk),
    .div4_clk       (div4_clk),
    .frame_phase    (frame_phase),
    .rst_core       (rst_core),
    .rst_div2       (rst_div2),
    .rst_div4       (rst_div4),
    .rst_core_div2  (rst_core_div2),
    .rst_core_div4  (rst_core_div4),
    .rst_div2_core  (rst_div2_core),
    .div2_reset_seen(div2_reset_seen),
    .align_mismatch (align_mismatch)
  );

  // control registers
  logic [9:0]  cfg_guard_cycles;
  logic [3:0]  cfg_cells_per_slot;
  logic [4:0]  cfg_pb_latency;
  logic [7:0]  cfg_frame_slots;
  logic [3:0]  cfg_decay_shift;
  logic [31:0] cfg_quantum;
  logic        sweep_done;
  logic        table_valid;
  logic        swap_pending;
  logic        active_table;
  logic [15:0] refused_loads;
  logic [15:0] lost_cells;
  logic [15:0] slot_count;
  logic [15:0] epoch_count;
  logic [47:0] last_desc;

  txs_axil u_axil (
    .clk                (div2_clk),
    .rst_div2           (rst_div2),
    .rst_core_div2      (rst_core_div2),
    .scan_en            (scan_en),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .cfg_guard_cycles   (cfg_guard_cycles),
    .cfg_cells_per_slot (cfg_cells_per_slot),
    .cfg_pb_latency     (cfg_pb_latency),
    .cfg_frame_slots    (cfg_frame_slots),
    .cfg_decay_shift    (cfg_decay_shift),
    .cfg_quantum        (cfg_quantum),
    .align_clear        (align_clear),
    .sweep_done         (sweep_done),
    .table_valid        (table_valid),
    .swap_pending       (swap_pending),
    .active_table       (active_table),
    .align_mismatch     (align_mismatch),
    .refused_loads      (refused_loads),
    .lost_cells         (lost_cells),
    .slot_count         (slot_count),
    .epoch_count        (epoch_count),
    .last_desc          (last_desc)
  );

  // bank access frame
  logic                        upd_valid;
  logic [7:0]                  upd_dest;
  logic [1:0]                  upd_class;
  logic [7:0]                  upd_cells;
  logic [P-1:0]                upd_claim;
  logic                        est_req;
  logic [7:0]                  est_dest;
  logic                        vis_valid;
  logic [7:0]                  vis_dest;
  logic [P-1:0]                vis_claim;
  logic [P*64-1:0]             plane_arrivals;
  logic                        vis_done;
  logic [63:0]                 vis_arrivals;
  logic                        mnt_rd_en;
  logic [7:0]                  mnt_rd_dest;
  logic                        mnt_rsv_rd;
  logic                        mnt_rsv_wr_next;
  logic                        mnt_wr_en;
  logic [7:0]                  mnt_wr_dest;
  logic [2:0]                  mnt_bus_sel;
  logic [P*DEST_WORDS_BITS-1:0] plane_words;
  logic [DEST_WORDS_BITS-1:0]  mnt_bus_words;
  logic [DEST_WORDS_BITS-1:0]  mnt_rd_words;

  txs_enqueue #(.NUM_PLANES(P)) u_enqueue (
    .core_clk        (core_clk),
    .div2_clk        (div2_clk),
    .rst_core        (rst_core),
    .rst_div2        (rst_div2),
    .rst_core_div2   (rst_core_div2),
    .frame_phase     (frame_phase),
    .scan_en         (scan_en),
    .enq_valid       (enq_valid),
    .enq_desc        (enq_desc),
    .enq_ready       (enq_ready),
    .last_desc       (last_desc),
    .sweep_done      (sweep_done),
    .upd_valid       (upd_valid),
    .upd_dest        (upd_dest),
    .upd_class       (upd_class),
    .upd_cells       (upd_cells),
    .upd_claim       (upd_claim),
    .est_req         (est_req),
    .est_dest        (est_dest),
    .vis_valid       (vis_valid),
    .vis_dest        (vis_dest),
    .vis_claim       (vis_claim),
    .plane_arrivals  (plane_arrivals),
    .vis_done        (vis_done),
    .vis_arrivals    (vis_arrivals),
    .cfg_decay_shift (cfg_decay_shift),
    .mnt_rd_en       (mnt_rd_en),
    .mnt_rd_dest     (mnt_rd_dest),
    .mnt_rsv_rd      (mnt_rsv_rd),
    .mnt_rsv_wr_next (mnt_rsv_wr_next),
    .mnt_wr_en       (mnt_wr_en),
    .mnt_wr_dest     (mnt_wr_dest),
    .mnt_bus_sel     (mnt_bus_sel),
    .plane_words     (plane_words),
    .mnt_bus_words   (mnt_bus_words),
    .mnt_rd_words    (mnt_rd_words)
  );

  // slot timing, tables and ownership
  logic                 tbl_wr_valid;
  logic [7:0]           tbl_wr_addr;
  logic [127:0]         tbl_wr_data;
  logic                 tbl_load_done;
  logic                 tbl_swap_toggle;
  logic                 slot_switch;
  logic                 guard_start;
  logic                 pick_valid;
  logic [2:0]           pick_pos;
  logic [2:0]           pick_plane;
  logic                 pick_grant;
  logic [2:0]           pick_owner;
  logic [7:0]           stg_slot_index;
  logic [15:0]          stg_slot_seq;
  logic [P-1:0]         stg_grant;
  logic [P*8-1:0]       stg_dest;
  logic [P*2-1:0]       own_src;
  logic [P*2-1:0]       own_rel;
  logic [P-1:0]         ld_bank;
  logic [P-1:0]         ld_bus;
  logic [P-1:0]         release_words;
  logic [P-1:0]         cell_lost;

  txs_sequencer #(.NUM_PLANES(P)) u_sequencer (
    .core_clk           (core_clk),
    .rst_core           (rst_core),
    .div2_reset_seen    (div2_reset_seen),
    .frame_phase        (frame_phase),
    .cfg_guard_cycles   (cfg_guard_cycles),
    .cfg_cells_per_slot (cfg_cells_per_slot),
    .cfg_pb_latency     (cfg_pb_latency),
    .cfg_frame_slots    (cfg_frame_slots),
    .tbl_wr_valid       (tbl_wr_valid),
    .tbl_wr_addr        (tbl_wr_addr),
    .tbl_wr_data        (tbl_wr_data),
    .tbl_load_done      (tbl_load_done),
    .swap_pending       (swap_pending),
    .table_valid        (table_valid),
    .active_table       (active_table),
    .tbl_swap_toggle    (tbl_swap_toggle),
    .cell_lost          (cell_lost),
    .lost_cells         (lost_cells),
    .slot_count         (slot_count),
    .slot_switch        (slot_switch),
    .guard_start        (guard_start),
    .pick_valid         (pick_valid),
    .pick_pos           (pick_pos),
    .pick_plane         (pick_plane),
    .pick_grant         (pick_grant),
    .pick_owner         (pick_owner),
    .stg_slot_index     (stg_slot_index),
    .stg_slot_seq       (stg_slot_seq),
    .stg_grant          (stg_grant),
    .stg_dest           (stg_dest),
    .own_src            (own_src),
    .own_rel            (own_rel),
    .ld_bank            (ld_bank),
    .ld_bus             (ld_bus),
    .release_words      (release_words),
    .mnt_rd_en          (mnt_rd_en),
    .mnt_rd_dest        (mnt_rd_dest),
    .mnt_rsv_rd         (mnt_rsv_rd),
    .mnt_rsv_wr_next    (mnt_rsv_wr_next),
    .mnt_wr_en          (mnt_wr_en),
    .mnt_wr_dest        (mnt_wr_dest),
    .mnt_bus_sel        (mnt_bus_sel)
  );

  // demand estimator and schedule port
  txs_estimator u_estimator (
    .div4_clk            (div4_clk),
    .rst_div4            (rst_div4),
    .rst_core_div4       (rst_core_div4),
    .sched_out_valid     (sched_out_valid),
    .sched_out_data      (sched_out_data),
    .sched_out_last      (sched_out_last),
    .sched_out_swap_done (sched_out_swap_done),
    .sched_in_valid      (sched_in_valid),
    .sched_in_data       (sched_in_data),
    .sched_in_first      (sched_in_first),
    .est_req             (est_req),
    .est_dest            (est_dest),
    .vis_done            (vis_done),
    .vis_arrivals        (vis_arrivals),
    .tbl_wr_valid        (tbl_wr_valid),
    .tbl_wr_addr         (tbl_wr_addr),
    .tbl_wr_data         (tbl_wr_data),
    .tbl_load_done       (tbl_load_done),
    .swap_pending        (swap_pending),
    .tbl_swap_toggle     (tbl_swap_toggle),
    .refused_loads       (refused_loads),
    .epoch_count         (epoch_count)
  );

  // plane engines
  logic [P-1:0] srv_found;
  logic [P*2-1:0] srv_class;
  logic         pick_found;
  logic [1:0]   pick_class;

  // only the owner of the window's plane drives the service bus
  assign pick_found = |srv_found;

  always_comb begin
    pick_class = '0;
    for (int p = 0; p < P; p++) begin
      pick_class = pick_class | srv_class[2*p +: 2];
    end
  end

  for (genvar p = 0; p < P; p++) begin : g_plane
    txs_plane #(.NUM_PLANES(P), .PLANE(p)) u_plane (
      .core_clk        (core_clk),
      .div2_clk        (div2_clk),
      .rst_core        (rst_core),
      .rst_div2        (rst_div2),
      .rst_core_div2   (rst_core_div2),
      .rst_div2_core   (rst_div2_core),
      .div2_reset_seen (div2_reset_seen),
      .frame_phase     (frame_phase),
      .scan_en         (scan_en),
      .cfg_quantum     (cfg_quantum),
      .cfg_decay_shift (cfg_decay_shift),
      .slot_switch     (slot_switch),
      .guard_start     (guard_start),
      .pick_valid      (pick_valid),
      .pick_pos        (pick_pos),
      .pick_plane      (pick_plane),
      .pick_grant      (pick_grant),
      .pick_owner      (pick_owner),
      .pick_found      (pick_found),
      .pick_class      (pick_class),
      .srv_found       (srv_found[p]),
      .srv_class       (srv_class[2*p +: 2]),
      .stg_slot_index  (stg_slot_index),
      .stg_slot_seq    (stg_slot_seq),
      .stg_grant       (stg_grant[p]),
      .stg_dest        (stg_dest[8*p +: 8]),
      .own_src         (own_src[2*p +: 2]),
      .own_rel         (own_rel[2*p +: 2]),
      .ld_bank         (ld_bank[p]),
      .ld_bus          (ld_bus[p]),
      .release_words   (release_words[p]),
      .mnt_rd_words    (mnt_rd_words),
      .mnt_bus_words   (mnt_bus_words),
      .words           (plane_words[DEST_WORDS_BITS*p +: DEST_WORDS_BITS]),
      .upd_valid       (upd_valid),
      .upd_dest        (upd_dest),
      .upd_class       (upd_class),
      .upd_cells       (upd_cells),
      .upd_claim       (upd_claim[p]),
      .vis_valid       (vis_valid),
      .vis_dest        (vis_dest),
      .vis_claim       (vis_claim[p]),
      .arrivals        (plane_arrivals[64*p +: 64]),
      .cell_lost       (cell_lost[p]),
      .pb_req_valid    (pb_req_valid[p]),
      .pb_req_voq      (pb_req_voq[10*p +: 10]),
      .pb_cell_valid   (pb_cell_valid[p]),
      .pb_cell_data    (pb_cell_data[128*p +: 128]),
      .lane_data       (lane_data[64*p +: 64]),
      .lane_ctrl       (lane_ctrl[2*p +: 2])
    );
  end

endmodule

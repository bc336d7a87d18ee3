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

  localparam int P = NUM_PLANES;

  // intake
  logic accept;
  logic accepted;
  logic intake_open;
  logic desc_enable;
  logic desc_clk;

  assign enq_ready = intake_open && !accepted && !rst_div2 && !rst_core_div2;
  assign accept = enq_valid && enq_ready;

  // These need no reset, because accept is low in either reset and
  // sweep_done is cleared by the core reset.
  always_ff @(posedge div2_clk) begin
    intake_open <= sweep_done;
    accepted <= accept;
  end

  // the gate also opens in the div2 reset so that the register is cleared
  assign desc_enable = accept || rst_div2;

  txs_clock_gate u_desc_gate (
    .clk        (div2_clk),
    .enable     (desc_enable),
    .test_enable(scan_en),
    .gclk       (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (rst_div2) begin
      last_desc <= '0;
    end else begin
      last_desc <= enq_desc;
    end
  end

  // lookup
  // The fields are copied at the div2 edge that ends the cycle after the
  // acceptance, which is the end of phase 1 for an acceptance at phase 0.
  // Waiting for the end of phase 3 would lose them to a div2 reset that
  // clears last_desc at the edge in between.
  logic early_accept;
  logic update_write;

  always_ff @(posedge core_clk) begin
    if (frame_phase == 2'd1) begin
      early_accept <= accepted;
    end
    if (frame_phase[0] && accepted) begin
      upd_dest <= last_desc[9:2];
      upd_class <= last_desc[1:0];
      upd_cells <= {~|last_desc[16:10], last_desc[16:10]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      upd_valid <= 1'b0;
      update_write <= 1'b0;
    end else begin
      upd_valid <= (frame_phase == 2'd3) && (early_accept || accepted);
      update_write <= upd_valid && !(|upd_claim);
    end
  end

  // sweep
  logic [7:0] sweep_count;
  logic       sweep_active;
  logic       swept;
  logic       swept_next;

  assign sweep_active = !swept && !rst_core;
  assign swept_next = !rst_core && (swept || (sweep_count == 8'hff));

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      sweep_count <= 8'd0;
    end else if (!swept) begin
      sweep_count <= sweep_count + 8'd1;
    end
    swept <= swept_next;
  end

  // the div2 domain reads a copy that moves only at the edges that start
  // phase 1 or 3, where div2_clk does not rise
  always_ff @(posedge core_clk) begin
    if (!frame_phase[0]) begin
      sweep_done <= swept_next;
    end
  end

  // visit
  logic         visit_active;
  logic [P-1:0] visit_claim;
  logic         visit_claimed;

  assign vis_valid = (frame_phase == 2'd2) && est_req && swept && !mnt_rd_en && !mnt_rsv_rd && !mnt_rsv_wr_next;
  assign vis_dest = est_dest;

  always_ff @(posedge core_clk) begin
    if (rst_core) begin
      visit_active <= 1'b0;
    end else begin
      visit_active <= vis_valid;
    end
  end

  // held to the end of the next phase 2, so that the div4 edge ending phase 3
  // never moves the estimates
  always_ff @(posedge core_clk) begin
    if (frame_phase == 2'd2) begin
      visit_claim <= vis_claim;
    end
  end

  assign visit_claimed = |visit_claim;

  // The estimator takes the visit at the div4 edge that ends phase 3, where
  // visit_active falls. Its own flag is set with visit_active and falls only
  // at the end of phase 0, so that edge never moves it.
  always_ff @(posedge core_clk) begin
    if (frame_phase == 2'd2) begin
      vis_done <= vis_valid && !rst_core;
    end else if (frame_phase == 2'd0) begin
      vis_done <= 1'b0;
    end
  end

  // write-back bus
  always_comb begin
    mnt_bus_words = '0;
    for (int p = 0; p < P; p++) begin
      if (mnt_bus_sel == 3'(p)) begin
        mnt_bus_words = plane_words[DEST_WORDS_BITS*p +: DEST_WORDS_BITS];
      end
    end
  end

  // bank controls, one address for all four banks
  logic [7:0] bank_addr;
  logic [7:0] maintenance_dest;
  logic       bank_we;
  logic       shared_ce;
  logic       select_increment;
  logic       select_bus;
  logic       select_decay;

  assign maintenance_dest = mnt_rd_en ? mnt_rd_dest : (mnt_wr_en ? mnt_wr_dest : est_dest);

  always_comb begin
    if (!swept) begin
      bank_addr = sweep_count;
    end else if (frame_phase[1]) begin
      bank_addr = maintenance_dest;
    end else begin
      bank_addr = upd_dest;
    end
  end

  assign bank_we = !swept || frame_phase[0];
  assign shared_ce = sweep_active || mnt_rd_en || vis_valid || mnt_wr_en || (visit_active && !visit_claimed);

  // the selects come from registers, which keeps the increment one gate from the macro
  assign select_increment = swept && !frame_phase[1];
  assign select_bus = swept && frame_phase[1] && mnt_wr_en;
  assign select_decay = swept && frame_phase[1] && !mnt_wr_en;

  // banks
  logic [CLASSES-1:0] bank_ce;
  logic [63:0]        bank_rdata [CLASSES];
  logic [63:0]        bank_wdata [CLASSES];

  for (genvar c = 0; c < CLASSES; c++) begin : g_bank
    logic [23:0] occupancy;
    logic [15:0] arrivals;
    logic [7:0]  deficit;
    logic [23:0] occupancy_sum;
    logic [16:0] arrivals_sum;
    logic [15:0] arrivals_increment;
    logic [15:0] arrivals_decay;
    logic [63:0] increment_word;
    logic [63:0] decay_word;
    logic [63:0] bus_word;

    assign occupancy = bank_rdata[c][OCC_LSB +: OCC_BITS];
    assign arrivals = bank_rdata[c][ARR_LSB +: ARR_BITS];
    assign deficit = bank_rdata[c][DEF_LSB +: DEF_BITS];

    // read-modify-write in phase 1
    assign occupancy_sum = occupancy + {16'd0, upd_cells};
    assign arrivals_sum = {1'b0, arrivals} + {9'd0, upd_cells};
    assign arrivals_increment = arrivals_sum[16] ? 16'hffff : arrivals_sum[15:0];
    assign increment_word = {16'd0, deficit, arrivals_increment, occupancy_sum};

    // a shift of 0 gives 0 without a special case
    assign arrivals_decay = arrivals - (arrivals >> cfg_decay_shift);
    assign decay_word = {16'd0, deficit, arrivals_decay, occupancy};

    assign bus_word = {16'd0, mnt_bus_words[VOQ_BITS*c +: VOQ_BITS]};

    assign bank_wdata[c] = ({64{select_increment}} & increment_word) | ({64{select_bus}} & bus_word) | ({64{select_decay}} & decay_word);
    assign bank_ce[c] = shared_ce || ((upd_valid || update_write) && (upd_class == 2'(c)));

    assign mnt_rd_words[VOQ_BITS*c +: VOQ_BITS] = bank_rdata[c][VOQ_BITS-1:0];

    txs_sram_256x64 u_bank (
      .clk  (core_clk),
      .ce   (bank_ce[c]),
      .we   (bank_we),
      .addr (bank_addr),
      .wdata(bank_wdata[c]),
      .rdata(bank_rdata[c])
    );
  end

  // visit estimates
  logic [63:0] claimed_arrivals;
  logic [63:0] bank_arrivals;

  always_comb begin
    claimed_arrivals = '0;
    for (int p = 0; p < P; p++) begin
      claimed_arrivals = claimed_arrivals | ({64{visit_claim[p]}} & plane_arrivals[64*p +: 64]);
    end
  end

  for (genvar c = 0; c < CLASSES; c++) begin : g_arrivals
    assign bank_arrivals[16*c +: 16] = bank_rdata[c][ARR_LSB +: ARR_BITS];
  end

  assign vis_arrivals = visit_claimed ? claimed_arrivals : bank_arrivals;

  // invariants
  a_update_phase: assert property (
    @(posedge core_clk) disable iff (rst_core) upd_valid |-> (frame_phase == 2'd0)
  );

  a_fetch_phase: assert property (
    @(posedge core_clk) disable iff (rst_core) mnt_rd_en |-> (frame_phase == 2'd2)
  );

  a_store_phase: assert property (
    @(posedge core_clk) disable iff (rst_core) mnt_wr_en |-> (frame_phase == 2'd3)
  );

  a_claimed_update_kept: assert property (
    @(posedge core_clk) disable iff (rst_core) (upd_valid && |upd_claim) |=> !(|bank_ce)
  );

  a_claimed_visit_kept: assert property (
    @(posedge core_clk) disable iff (rst_core) (vis_valid && |vis_claim) |=> !(|bank_ce)
  );

  a_single_visit_claim: assert property (
    @(posedge core_clk) disable iff (rst_core) vis_valid |-> $onehot0(vis_claim)
  );

  a_visit_store_apart: assert property (
    @(posedge core_clk) disable iff (rst_core) visit_active |-> !mnt_wr_en
  );

  a_sweep_alone: assert property (
    @(posedge core_clk) disable iff (rst_core) !swept |-> !(upd_valid || update_write || mnt_rd_en || mnt_wr_en)
  );

endmodule

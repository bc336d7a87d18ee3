// deliberate test input: the clocking unit before the align window was retimed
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

  logic [1:0] phase_count;
  logic [1:0] phase_next;
  logic       div2_source;
  logic       div4_source;
  logic       align_sample;
  logic       align_last;
  logic       align_rise;
  logic       align_window;
  logic       align_conflict;
  logic       core_released;
  logic       div2_released;
  logic       div4_released;
  logic       core_reset_early;
  logic       div2_reset_early;
  logic       div4_reset_early;
  logic       div2_pin_released;
  logic       div4_pin_released;
  logic       core_reset_frame;
  logic       mismatch_next;
  logic       mismatch_held;

  // clock roots
  txs_clock_mux u_core_mux (
    .clk0   (clk_core),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(core_clk)
  );

  txs_clock_mux u_div2_mux (
    .clk0   (div2_source),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(div2_clk)
  );

  txs_clock_mux u_div4_mux (
    .clk0   (div4_source),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk_out(div4_clk)
  );

  // divider and align strobe
  assign align_rise = align_sample & ~align_last;
  assign align_window = rst_core & ~div2_pin_released & ~div4_pin_released;
  assign align_conflict = align_rise & ~align_window & (phase_count != 2'd2);
  assign phase_next = (align_rise & align_window) ? 2'd3 : phase_count + 2'd1;
  assign frame_phase = phase_count;

  // these registers have no reset: the divided clocks must run through every
  // reset to clock the div2 and div4 synchronizers, and the strobe must be
  // seen while all resets are asserted.
  always_ff @(posedge core_clk) begin
    align_sample <= div_align;
    align_last <= align_sample;
    phase_count <= phase_next;
  end

  // the clock sources are registers of their own, so no gate sits between
  // them and the muxes. they are written with blocking assignments so that in
  // simulation the divided edges come before the core registers update, as
  // they do in the balanced tree. nothing else reads them. no core register
  // that a divided register samples changes at a divided edge, so a netlist
  // with plain flip-flops here simulates the same.
  // verilator lint_off BLKSEQ
  always_ff @(posedge core_clk) begin
    div2_source = ~phase_next[0];
    div4_source = ~phase_next[1];
  end
  // verilator lint_on BLKSEQ

  // the clear pulse from the div2 domain lasts two core cycles. it is taken
  // only in the even phase, so that its second cycle cannot clear a mismatch
  // raised in its first.
  always_comb begin
    if (rst_core) begin
      mismatch_next = 1'b0;
    end else if (align_conflict) begin
      mismatch_next = 1'b1;
    end else if (align_clear && !phase_count[0]) begin
      mismatch_next = 1'b0;
    end else begin
      mismatch_next = mismatch_held;
    end
  end

  // Registers read by the divided domains get copies that move only at the
  // edges that start phase 1 or 3, where no divided clock rises. A copy takes
  // the value its register takes at that edge, so at every divided edge it
  // holds what the register held in the cycle before.
  always_ff @(posedge core_clk) begin
    mismatch_held <= mismatch_next;
    if (phase_next[0]) begin
      align_mismatch <= mismatch_next;
      core_reset_frame <= core_reset_early;
    end
  end

  // reset synchronizers
  txs_sync u_core_sync (
    .clk    (core_clk),
    .clear_n(rst_core_n),
    .d      (1'b1),
    .q      (core_released)
  );

  txs_sync u_div2_sync (
    .clk    (div2_clk),
    .clear_n(rst_div2_n),
    .d      (1'b1),
    .q      (div2_released)
  );

  txs_sync u_div4_sync (
    .clk    (div4_clk),
    .clear_n(rst_div4_n),
    .d      (1'b1),
    .q      (div4_released)
  );

  // the align window sees the divided resets through core-clock synchronizers
  // of their own, because the divided clocks are unknown until the first
  // alignment in a four-state start
  txs_sync u_div2_align_sync (
    .clk    (core_clk),
    .clear_n(rst_div2_n),
    .d      (1'b1),
    .q      (div2_pin_released)
  );

  txs_sync u_div4_align_sync (
    .clk    (core_clk),
    .clear_n(rst_div4_n),
    .d      (1'b1),
    .q      (div4_pin_released)
  );

  always_ff @(posedge core_clk) begin
    core_reset_early <= ~core_released;
    rst_core <= core_reset_early;
    rst_div2_core <= rst_div2;
  end

  always_ff @(posedge div2_clk) begin
    div2_reset_early <= ~div2_released;
    rst_div2 <= div2_reset_early;
    rst_core_div2 <= core_reset_frame;
  end

  always_ff @(posedge div4_clk) begin
    div4_reset_early <= ~div4_released;
    rst_div4 <= div4_reset_early;
    rst_core_div4 <= core_reset_frame;
  end

endmodule

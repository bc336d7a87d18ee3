module txs_estimator (
  input  logic         div4_clk,
  input  logic         rst_div4,
  input  logic         rst_core_div4,
  output logic         sched_out_valid,
  output logic [63:0]  sched_out_data,
  output logic         sched_out_last,
  output logic         sched_out_swap_done,
  input  logic         sched_in_valid,
  input  logic [63:0]  sched_in_data,
  input  logic         sched_in_first,
  output logic         est_req,
  output logic [7:0]   est_dest,
  input  logic         vis_done,
  input  logic [63:0]  vis_arrivals,
  output logic         tbl_wr_valid,
  output logic [7:0]   tbl_wr_addr,
  output logic [127:0] tbl_wr_data,
  output logic         tbl_load_done,
  input  logic         swap_pending,
  input  logic         tbl_swap_toggle,
  output logic [15:0]  refused_loads,
  output logic [15:0]  epoch_count
);

  logic reset;

  assign reset = rst_div4 || rst_core_div4;

  // outputs are also gated by the reset itself, because a core reset flips the swap toggle up
  // to a div4 cycle before rst_core_div4 arrives, and that change must not show as a swap
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic        out_last_q;
  logic        swap_done_q;
  logic        req_q;
  logic        wr_valid_q;
  logic        load_done_q;

  assign sched_out_valid = out_valid_q && !reset;
  assign sched_out_data = reset ? 64'd0 : out_data_q;
  assign sched_out_last = out_last_q && !reset;
  assign sched_out_swap_done = swap_done_q && !reset;
  assign est_req = req_q && !reset;
  assign tbl_wr_valid = wr_valid_q && !reset;
  assign tbl_load_done = load_done_q && !reset;

  // epoch and visits
  logic [11:0] epoch_cycle;
  logic        visit_taken;

  assign visit_taken = req_q && vis_done;

  always_ff @(posedge div4_clk) begin
    if (reset) begin
      epoch_cycle <= 12'd0;
      epoch_count <= 16'd0;
      req_q <= 1'b0;
      est_dest <= 8'd0;
    end else begin
      epoch_cycle <= epoch_cycle + 12'd1;
      if (epoch_cycle == 12'hfff) begin
        epoch_count <= epoch_count + 16'd1;
      end
      if (epoch_cycle == 12'd0) begin
        req_q <= 1'b1;
        est_dest <= 8'd0;
      end else if (visit_taken) begin
        est_dest <= est_dest + 8'd1;
        if (est_dest == 8'hff) begin
          req_q <= 1'b0;
        end
      end
    end
  end

  // schedule output
  logic swap_seen;

  always_ff @(posedge div4_clk) begin
    swap_seen <= tbl_swap_toggle;
  end

  always_ff @(posedge div4_clk) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      out_data_q <= 64'd0;
      out_last_q <= 1'b0;
      swap_done_q <= 1'b0;
    end else begin
      out_valid_q <= visit_taken;
      if (visit_taken) begin
        out_data_q <= vis_arrivals;
      end
      out_last_q <= visit_taken && (est_dest == 8'hff);
      swap_done_q <= tbl_swap_toggle != swap_seen;
    end
  end

  // table load, two words to an entry
  logic load_start;
  logic load_active;
  logic load_odd;

  assign load_start = sched_in_valid && sched_in_first;

  always_ff @(posedge div4_clk) begin
    if (reset) begin
      load_active <= 1'b0;
      load_odd <= 1'b0;
      wr_valid_q <= 1'b0;
      load_done_q <= 1'b0;
      refused_loads <= 16'd0;
    end else begin
      wr_valid_q <= 1'b0;
      load_done_q <= 1'b0;
      if (load_start && swap_pending) begin
        load_active <= 1'b0;
        if (refused_loads != 16'hffff) begin
          refused_loads <= refused_loads + 16'd1;
        end
      end else if (load_start) begin
        load_active <= 1'b1;
        load_odd <= 1'b1;
      end else if (sched_in_valid && load_active) begin
        load_odd <= !load_odd;
        if (load_odd) begin
          wr_valid_q <= 1'b1;
          if (tbl_wr_addr == 8'hff) begin
            load_done_q <= 1'b1;
            load_active <= 1'b0;
          end
        end
      end
    end
  end

  // the entry address steps on each even word
  always_ff @(posedge div4_clk) begin
    if (load_start) begin
      tbl_wr_addr <= 8'd0;
    end else if (sched_in_valid && load_active && !load_odd) begin
      tbl_wr_addr <= tbl_wr_addr + 8'd1;
    end
  end

  always_ff @(posedge div4_clk) begin
    if (sched_in_valid && (load_start || (load_active && !load_odd))) begin
      tbl_wr_data[63:0] <= sched_in_data;
    end
    if (sched_in_valid && !load_start && load_active && load_odd) begin
      tbl_wr_data[127:64] <= sched_in_data;
    end
  end

endmodule

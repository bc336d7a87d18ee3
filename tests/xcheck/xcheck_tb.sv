`timescale 1ns/1ps

// Four-state check: once the resets have acted and div_align has set the
// divider phase, no control output may be X or Z. +bad=align leaves the
// divider unaligned and +bad=enq drives an unknown enq_valid, to show that
// the check fails.
module xcheck_tb;

  localparam int P = 8;

  logic clk_core = 1'b0;
  always #0.4167 clk_core = ~clk_core;

  logic rst_core_n = 0, rst_div2_n = 0, rst_div4_n = 0;
  logic div_align = 0;
  logic enq_valid = 0;
  logic [47:0] enq_desc = '0;
  logic [P-1:0] pb_cell_valid = '0;
  logic [P*128-1:0] pb_cell_data = '0;
  logic axil_awvalid = 0, axil_wvalid = 0, axil_bready = 1, axil_arvalid = 0, axil_rready = 1;
  logic [15:0] axil_awaddr = '0, axil_araddr = '0;
  logic [31:0] axil_wdata = '0;
  logic [3:0] axil_wstrb = '1;
  logic sched_in_valid = 0, sched_in_first = 0;
  logic [63:0] sched_in_data = '0;

  logic enq_ready, axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid;
  logic [1:0] axil_bresp, axil_rresp;
  logic [31:0] axil_rdata;
  logic [P-1:0] pb_req_valid;
  logic [P*10-1:0] pb_req_voq;
  logic [P*64-1:0] lane_data;
  logic [P*2-1:0] lane_ctrl;
  logic sched_out_valid, sched_out_last, sched_out_swap_done;
  logic [63:0] sched_out_data;
  logic [15:0] scan_out;

  sayama_txs dut (
    .clk_core(clk_core), .scan_clk(1'b0), .rst_core_n(rst_core_n), .rst_div2_n(rst_div2_n),
    .rst_div4_n(rst_div4_n), .test_mode(1'b0), .scan_en(1'b0), .scan_in(16'h0),
    .scan_out(scan_out), .div_align(div_align),
    .enq_valid(enq_valid), .enq_desc(enq_desc), .enq_ready(enq_ready),
    .pb_req_valid(pb_req_valid), .pb_req_voq(pb_req_voq),
    .pb_cell_valid(pb_cell_valid), .pb_cell_data(pb_cell_data),
    .lane_data(lane_data), .lane_ctrl(lane_ctrl),
    .axil_awvalid(axil_awvalid), .axil_awready(axil_awready), .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid), .axil_wready(axil_wready), .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb), .axil_bvalid(axil_bvalid), .axil_bready(axil_bready),
    .axil_bresp(axil_bresp), .axil_arvalid(axil_arvalid), .axil_arready(axil_arready),
    .axil_araddr(axil_araddr), .axil_rvalid(axil_rvalid), .axil_rready(axil_rready),
    .axil_rdata(axil_rdata), .axil_rresp(axil_rresp),
    .sched_out_valid(sched_out_valid), .sched_out_data(sched_out_data),
    .sched_out_last(sched_out_last), .sched_out_swap_done(sched_out_swap_done),
    .sched_in_valid(sched_in_valid), .sched_in_data(sched_in_data), .sched_in_first(sched_in_first)
  );

  wire [P+P*2+24-1:0] control = {
    enq_ready, pb_req_valid, lane_ctrl, axil_awready, axil_wready, axil_bvalid, axil_bresp,
    axil_arready, axil_rvalid, axil_rresp, sched_out_valid, sched_out_last, sched_out_swap_done,
    scan_out
  };

  int cycle = 0;
  int unknown = 0;
  bit judge = 0;
  string bad = "";

  always @(posedge clk_core) begin
    cycle++;
    if (judge && $isunknown(control)) begin
      unknown++;
      if (unknown <= 5) $display("XCHECK unknown control output at cycle %0d: %b", cycle, control);
    end
  end

  initial begin
    void'($value$plusargs("bad=%s", bad));
    repeat (8) @(negedge clk_core);
    if (bad != "align") begin
      div_align = 1;
      @(negedge clk_core);
      div_align = 0;
      repeat (23) @(negedge clk_core);
      div_align = 1;
      @(negedge clk_core);
      div_align = 0;
    end
    repeat (40) @(negedge clk_core);
    // the synchronized resets have acted in every domain
    judge = 1;
    repeat (8) @(negedge clk_core);
    rst_core_n = 1;
    rst_div2_n = 1;
    rst_div4_n = 1;
    repeat (400) @(negedge clk_core);

    // some traffic on every input
    enq_valid = bad == "enq" ? 1'bx : 1'b1;
    enq_desc = {31'h1, 7'd2, 10'd5};
    axil_arvalid = 1;
    axil_araddr = 16'h0010;
    sched_in_valid = 1;
    sched_in_first = 1;
    repeat (4) @(negedge clk_core);
    enq_valid = 0;
    axil_arvalid = 0;
    sched_in_valid = 0;
    sched_in_first = 0;
    repeat (2000) @(negedge clk_core);
    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown);
    $finish;
  end

endmodule

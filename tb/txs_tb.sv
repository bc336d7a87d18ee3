`timescale 1ns/1ps

module txs_tb;
  import txs_model_pkg::*;

  localparam int P = 8;

  // clocks
  real period_ns = 0.8333;
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // ports
  logic                rst_core_n = 1'b0;
  logic                rst_div2_n = 1'b0;
  logic                rst_div4_n = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [15:0]         scan_in = '0;
  logic [15:0]         scan_out;
  logic                div_align = 1'b0;
  logic                enq_valid = 1'b0;
  logic [47:0]         enq_desc = '0;
  logic                enq_ready;
  logic [P-1:0]        pb_req_valid;
  logic [P*10-1:0]     pb_req_voq;
  logic [P-1:0]        pb_cell_valid = '0;
  logic [P*128-1:0]    pb_cell_data = '0;
  logic [P*64-1:0]     lane_data;
  logic [P*2-1:0]      lane_ctrl;
  logic                axil_awvalid = 1'b0;
  logic                axil_awready;
  logic [15:0]         axil_awaddr = '0;
  logic                axil_wvalid = 1'b0;
  logic                axil_wready;
  logic [31:0]         axil_wdata = '0;
  logic [3:0]          axil_wstrb = '0;
  logic                axil_bvalid;
  logic                axil_bready = 1'b0;
  logic [1:0]          axil_bresp;
  logic                axil_arvalid = 1'b0;
  logic                axil_arready;
  logic [15:0]         axil_araddr = '0;
  logic                axil_rvalid;
  logic                axil_rready = 1'b0;
  logic [31:0]         axil_rdata;
  logic [1:0]          axil_rresp;
  logic                sched_out_valid;
  logic [63:0]         sched_out_data;
  logic                sched_out_last;
  logic                sched_out_swap_done;
  logic                sched_in_valid = 1'b0;
  logic [63:0]         sched_in_data = '0;
  logic                sched_in_first = 1'b0;

  sayama_txs dut (
    .clk_core            (clk_core),
    .scan_clk            (scan_clk),
    .rst_core_n          (rst_core_n),
    .rst_div2_n          (rst_div2_n),
    .rst_div4_n          (rst_div4_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .div_align           (div_align),
    .enq_valid           (enq_valid),
    .enq_desc            (enq_desc),
    .enq_ready           (enq_ready),
    .pb_req_valid        (pb_req_valid),
    .pb_req_voq          (pb_req_voq),
    .pb_cell_valid       (pb_cell_valid),
    .pb_cell_data        (pb_cell_data),
    .lane_data           (lane_data),
    .lane_ctrl           (lane_ctrl),
    .axil_awvalid        (axil_awvalid),
    .axil_awready        (axil_awready),
    .axil_awaddr         (axil_awaddr),
    .axil_wvalid         (axil_wvalid),
    .axil_wready         (axil_wready),
    .axil_wdata          (axil_wdata),
    .axil_wstrb          (axil_wstrb),
    .axil_bvalid         (axil_bvalid),
    .axil_bready         (axil_bready),
    .axil_bresp          (axil_bresp),
    .axil_arvalid        (axil_arvalid),
    .axil_arready        (axil_arready),
    .axil_araddr         (axil_araddr),
    .axil_rvalid         (axil_rvalid),
    .axil_rready         (axil_rready),
    .axil_rdata          (axil_rdata),
    .axil_rresp          (axil_rresp),
    .sched_out_valid     (sched_out_valid),
    .sched_out_data      (sched_out_data),
    .sched_out_last      (sched_out_last),
    .sched_out_swap_done (sched_out_swap_done),
    .sched_in_valid      (sched_in_valid),
    .sched_in_data       (sched_in_data),
    .sched_in_first      (sched_in_first)
  );

  longint now = 0;
  bit     frozen = 0;

  // errors
  int errors = 0;
  string test_name = "workload";

  function automatic void fail(string msg);
    errors++;
    if (errors <= 25) $display("BENCH ERROR @%0t cycle %0d: %s", $time, now, msg);
  endfunction

  // core edges and the frame phase
  bit     aligned = 0;
  longint phase_zero_edge = 0;
  longint edges_checked_from = 0;

  function automatic int ph(longint c);
    return int'(((c - phase_zero_edge) % 4 + 4) % 4);
  endfunction

  // reset history as driven at the pins
  longint core_assert = -1, core_release = -1;
  longint div2_assert = -1, div2_release = -1;
  longint div4_assert = -1, div4_release = -1;
  longint div2_lo[$], div2_hi[$];
  bit     ever_reset = 0;

  function automatic bit near(longint t, longint a, longint r, longint ahead, longint after);
    if (a < 0) return 0;
    if (r < a) return t >= a - ahead;
    return t >= a - ahead && t <= r + after;
  endfunction

  // sure to be in reset, or sure to be out of it and settled
  // the divided domains see a reset only once the divider runs
  function automatic longint settled(longint a, int n);
    return (a > phase_zero_edge ? a : phase_zero_edge) + n;
  endfunction

  function automatic bit core_held(longint t);
    return core_assert >= 0 && core_release < core_assert && t >= settled(core_assert, 16);
  endfunction
  function automatic bit core_fuzzy(longint t);
    return near(t, core_assert, core_release, 0, 24) && !core_held(t);
  endfunction
  function automatic bit div2_held(longint t);
    return div2_assert >= 0 && div2_release < div2_assert && t >= settled(div2_assert, 16);
  endfunction
  function automatic bit div2_fuzzy(longint t);
    return near(t, div2_assert, div2_release, 0, 24) && !div2_held(t);
  endfunction
  function automatic bit div4_held(longint t);
    return div4_assert >= 0 && div4_release < div4_assert && t >= settled(div4_assert, 24);
  endfunction
  function automatic bit div4_fuzzy(longint t);
    return near(t, div4_assert, div4_release, 0, 40) && !div4_held(t);
  endfunction

  // the resets are kept in time order, so the search stops at the first one
  // that ended long ahead t
  function automatic bit pick_may_skip(longint t);
    for (int i = div2_lo.size() - 1; i >= 0 && div2_hi[i] + 40 >= t; i--)
      if (t >= div2_lo[i] - 6 && t <= div2_hi[i] + 30) return 1;
    return 0;
  endfunction
  // only a requested cell whose beats can run into a div2 reset may be lost:
  // its last beat comes at most 2*16 + 14 cycles after the launch, and no
  // request leaves once the domain is in reset
  function automatic bit request_may_be_cut(longint launch);
    for (int i = div2_lo.size() - 1; i >= 0 && div2_hi[i] + 40 >= launch; i--)
      if (launch >= div2_lo[i] - 50 && launch <= div2_hi[i] + 12) return 1;
    return 0;
  endfunction

  // RW registers as the core sees them: the old value up to the accepting
  // edge, the new one from two cycles after the response
  logic [31:0] rw_old[3], rw_new[3];
  longint      rw_from[3], rw_sure[3];

  function automatic int rw_slot(logic [15:0] addr);
    case (addr)
      A_CONFIG: return 0;
      A_FRAME: return 1;
      A_QUANTUM: return 2;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] rw_at(int i, longint t, output bit ambiguous);
    ambiguous = 0;
    if (t >= rw_sure[i]) return rw_new[i];
    if (t < rw_from[i]) return rw_old[i];
    ambiguous = rw_old[i] != rw_new[i];
    return rw_new[i];
  endfunction

  // every change of FRAME, for the decay shifts that a visit may have used
  longint frame_from[$], frame_sure[$];
  logic [31:0] frame_old[$], frame_new[$];

  function automatic void frame_history(int i);
    if (i != 1) return;
    frame_from.push_back(rw_from[1]);
    frame_sure.push_back(rw_sure[1]);
    frame_old.push_back(rw_old[1]);
    frame_new.push_back(rw_new[1]);
  endfunction

  // decay shifts that FRAME may have held at some time from t0 to t1
  function automatic void decay_shifts(longint t0, longint t1, ref int shifts[$]);
    shifts.delete();
    foreach (frame_from[i]) begin
      bit settled_before = frame_sure[i] <= t0;
      bit later_settled = i + 1 < frame_from.size() && frame_sure[i + 1] <= t0;
      if (frame_from[i] > t1 || later_settled) continue;
      shifts.push_back(int'(frame_new[i][11:8]));
      if (!settled_before) shifts.push_back(int'(frame_old[i][11:8]));
    end
  endfunction

  function automatic void rw_reset_values(longint t);
    for (int i = 0; i < 3; i++) begin
      logic [15:0] a = i == 0 ? A_CONFIG : i == 1 ? A_FRAME : A_QUANTUM;
      rw_old[i] = rw_new[i];
      rw_new[i] = reg_rw_reset(a);
      rw_from[i] = t;
      rw_sure[i] = t + 16;
      frame_history(i);
    end
  endfunction

  function automatic logic [31:0] cfg_now(int i);
    bit a;
    return rw_at(i, now, a);
  endfunction

  // model state
  txs_dest     dests[DESTS];
  txs_tables   tables;
  int          pb_head[VOQS], pb_tail[VOQS];
  int          sent_seq[VOQS];
  int          rx_next[VOQS];
  logic [47:0] last_desc = '0;
  int          accepted = 0;
  longint      last_acc_edge = -1;
  int          lost_seen = 0;

  initial begin
    tables = new();
    foreach (dests[d]) dests[d] = new();
    for (int i = 0; i < 3; i++) begin
      rw_new[i] = '0;
      rw_sure[i] = 0;
      rw_from[i] = 0;
    end
    rw_reset_values(0);
    for (int i = 0; i < 3; i++) rw_sure[i] = 0;
  end

  // request and packet-buffer records of each plane
  longint rq_launch[P][$];
  int     rq_voq[P][$];
  int     rq_seq[P][$];
  longint pbq_start[P][$];
  int     pbq_voq[P][$];
  int     pbq_seq[P][$];

  function automatic void model_core_reset();
    foreach (dests[d]) dests[d].clear();
    for (int v = 0; v < VOQS; v++) begin
      pb_head[v] = pb_tail[v];
      sent_seq[v] = pb_tail[v];
      rx_next[v] = pb_tail[v];
    end
    tables.core_reset();
    lost_seen = 0;
    // requests of picks whose slot the reset cut off
    for (int p = 0; p < P; p++) begin
      rq_launch[p].delete();
      rq_voq[p].delete();
      rq_seq[p].delete();
    end
  endfunction

  bit     pb_spurious = 0;
  bit     pb_idle_junk = 0;
  int     requests = 0;

  // slot tracker
  bit     track_enable = 0;
  bit     locked = 0;
  longint cur_s, next_s, prev_s;
  int     cur_g, cur_n, cur_idx, cur_seq;
  bit     cur_grant[P];
  int     cur_dest[P];
  longint cur_win_t[$];
  int     cur_win_k[$], cur_win_p[$];
  int     stg_g, stg_n, stg_idx;
  bit     stg_grant[P];
  int     stg_dest[P];
  longint stg_win_t[$];
  int     stg_win_k[$], stg_win_p[$];
  int     slot_frames_seen = 0;

  // what each lane must carry in the slot on the lanes
  int          exp_n[P];
  int          exp_voq[P][8], exp_seq[P][8];
  bit          exp_lost_ok[P][8], got_lost[P][8];
  logic [31:0] crc_seen[P], crc_model[P];
  bit          lane_bad[P];
  logic [15:0] exp_classes[P];
  bit          rx_pending = 0;

  // measurement
  bit     measure = 0;
  longint meas_slots = 0;
  longint meas_cells[P];
  int     meas_n = 8;
  int     full_slots = 0;
  int     nonempty_slots = 0;

  // header events for stimulus that follows the slots
  longint hdr_time = -1;
  int     hdr_idx = -1;
  event   hdr_event;

  // cover events
  bit         r1_active = 0, r13_active = 0;
  logic       ev_r1_pbl16 = 0, ev_r1_pbl2 = 0, ev_r2_enq = 0;
  logic [P-1:0] ev_r3_sent = '0;
  logic       ev_r9_last_slot = 0, ev_r9_refused = 0;
  logic [3:0] ev_r13_phase = '0;
  logic [1:0] r2_start_phase = '0;
  logic       r2_edge = 0;
  logic [2:0] r2_frame = '0;
  bit         mark_r1_pbl16 = 0, mark_r1_pbl2 = 0;
  logic [P-1:0] mark_r3_sent = '0;
  bit         mark_r9_last_slot = 0, mark_r9_refused = 0;
  logic [3:0] mark_r13_phase = '0;
  bit         r13_plan[longint];
  logic       cover_rst;
  assign cover_rst = !rst_core_n || !aligned;

  txs_tb_covers covers (
    .clk             (clk_core),
    .rst             (cover_rst),
    .ev_r1_pbl16     (ev_r1_pbl16),
    .ev_r1_pbl2      (ev_r1_pbl2),
    .ev_r13_phase    (ev_r13_phase),
    .ev_r2_enq       (ev_r2_enq),
    .r2_start_phase  (r2_start_phase),
    .r2_edge         (r2_edge),
    .r2_frame        (r2_frame),
    .ev_r3_sent      (ev_r3_sent),
    .ev_r9_last_slot (ev_r9_last_slot),
    .ev_r9_refused   (ev_r9_refused)
  );

  // scenario bookkeeping for R2/R3 and R9
  // guard enqueues of each plane, with the slot whose position 0 must send them
  int     r3_watch_voq[P][$];
  int     r3_watch_seq[P][$];
  bit     r9_expect_last = 0;
  int     r9_last_slot_swaps = 0;

  // swap indications
  longint swap_seen[$];
  longint swap_due_from = -1, swap_due_by = -1;
  int     swaps_expected = 0, swaps_matched = 0;

  // churn scenarios seen
  bit     churn_count = 0;
  int     churn_keeps[P];
  int     churn_handovers[P][P];
  int     churn_shadowed = 0;
  int     churn_stops = 0;
  int     est_large = 0;
  int     est_saturated = 0;

  // estimator
  int     est_word = 0;
  longint est_prev_out = 0;
  longint est_epoch_first = -1;
  longint est_epoch_lo = 0;
  int     epochs_seen = 0;
  int     est_words_total = 0;
  bit     est_checking = 1;

  // AXI records
  longint aw_edge = -1, w_edge = -1, b_edge = -1, ar_edge = -1, r_edge = -1;
  logic [1:0]  b_resp, r_resp;
  logic [31:0] r_data;
  longint bvalid_first = -1;
  bit     prev_bvalid = 0, prev_bready = 0, prev_rvalid = 0, prev_rready = 0;

  // output change bookkeeping
  logic        prev_enq_ready;
  logic [P-1:0] prev_pb_req_valid;
  logic        prev_axil_awready, prev_axil_arready, prev_axil_rvalid;
  logic        prev_sched_valid, prev_sched_last, prev_sched_swap;

  // ------------------------------------------------------------------
  // monitor: each rising edge sees the values of the cycle ahead it
  // ------------------------------------------------------------------
  always @(posedge clk_core) begin
    now = now + 1;
    if (aligned && !frozen) begin
      mark_r1_pbl16 = 0;
      mark_r1_pbl2 = 0;
      mark_r3_sent = '0;
      mark_r9_last_slot = 0;
      mark_r9_refused = 0;
      mark_r13_phase = '0;
      monitor_cycle(now - 1);
      // the covers sample these at the next edge, whatever the process order
      ev_r1_pbl16 <= mark_r1_pbl16;
      ev_r1_pbl2 <= mark_r1_pbl2;
      ev_r3_sent <= mark_r3_sent;
      ev_r9_last_slot <= mark_r9_last_slot;
      ev_r9_refused <= mark_r9_refused;
      ev_r13_phase <= mark_r13_phase;
    end
  end

  task automatic monitor_cycle(longint c);
    int edge_phase = ph(now);
    if (!ever_reset) return;
    check_clock_domains(c);
    check_reset_outputs(c);
    if (edge_phase == 0 || edge_phase == 2) div2_edge();
    if (edge_phase == 0) div4_edge();
    lanes(c);
  endtask

  // div2 outputs move only on clk_div2 edges, div4 outputs only on clk_div4
  // edges; this is also how the divider phase set by div_align is checked
  task automatic check_clock_domains(longint c);
    int p_c = ph(c);
    if (c >= edges_checked_from && (c > core_release + 8 || core_release < 0)) begin
      if (p_c != 0 && p_c != 2) begin
        if (enq_ready !== prev_enq_ready) fail("enq_ready moved off a clk_div2 edge");
        if (pb_req_valid !== prev_pb_req_valid) fail("pb_req_valid moved off a clk_div2 edge");
        if (axil_awready !== prev_axil_awready || axil_arready !== prev_axil_arready ||
            axil_rvalid !== prev_axil_rvalid)
          fail("AXI output moved off a clk_div2 edge");
      end
      if (p_c != 0) begin
        if (sched_out_valid !== prev_sched_valid || sched_out_last !== prev_sched_last ||
            sched_out_swap_done !== prev_sched_swap)
          fail("schedule port output moved off a clk_div4 edge");
      end
    end
    prev_enq_ready = enq_ready;
    prev_pb_req_valid = pb_req_valid;
    prev_axil_awready = axil_awready;
    prev_axil_arready = axil_arready;
    prev_axil_rvalid = axil_rvalid;
    prev_sched_valid = sched_out_valid;
    prev_sched_last = sched_out_last;
    prev_sched_swap = sched_out_swap_done;
  endtask

  task automatic check_reset_outputs(longint c);
    if (core_held(c) || div2_held(c)) begin
      if (enq_ready !== 1'b0) fail("enq_ready not low in reset");
      if (pb_req_valid !== '0 && (div2_held(c) || c >= core_assert + 24))
        fail("pb_req_valid not low in reset");
      if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
        fail("AXI ready not low in reset");
    end
    if (div2_held(c) && (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0))
      fail("AXI response valid in div2 reset");
    if ((core_held(c) && c >= core_assert + 24) || div4_held(c))
      if (sched_out_valid !== 1'b0 || sched_out_last !== 1'b0 || sched_out_swap_done !== 1'b0)
        fail("schedule port output not low in reset");
    if (core_held(c) && c >= core_assert + 24 && lane_ctrl !== '0)
      fail("lane not idle in core reset");
  endtask

  // ------------------------------------------------------------------
  // clk_div2 side: enqueue, packet buffer, AXI
  // ------------------------------------------------------------------
  task automatic div2_edge();
    longint e = now;
    bit in_core = core_held(e) || core_fuzzy(e) && e >= core_assert;

    // enqueue acceptance
    if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
      if (last_acc_edge >= 0 && e - last_acc_edge < 4 && !div2_fuzzy(e))
        fail("two descriptors accepted in one frame");
      last_acc_edge = e;
      if (!in_core) accept_descriptor(e, enq_desc);
    end

    // cell requests, launched at the clk_div2 edge ahead this one
    for (int p = 0; p < P; p++) begin
      if (pb_req_valid[p] === 1'b1) begin
        int voq = int'(pb_req_voq[10*p +: 10]);
        int seq = -1;
        int pbl = cfg_pb_latency(cfg_now(0));
        bit tolerated = in_core || core_fuzzy(e);
        if (rq_launch[p].size() > 0 && e - 2 - rq_launch[p][$] < 16 && !tolerated)
          fail($sformatf("plane %0d requests closer than eight clk_div2 cycles", p));
        if (pb_head[voq] < pb_tail[voq]) begin
          seq = pb_head[voq];
          pb_head[voq]++;
        end else if (!tolerated) begin
          fail($sformatf("plane %0d requested VOQ %0d, which the packet buffer holds no cell of", p, voq));
        end
        requests++;
        if (!tolerated) begin
          rq_launch[p].push_back(e - 2);
          rq_voq[p].push_back(voq);
          rq_seq[p].push_back(seq);
        end
        pbq_start[p].push_back(e - 2 + 2 * pbl);
        pbq_voq[p].push_back(voq);
        pbq_seq[p].push_back(seq);
      end else if (pb_req_valid[p] !== 1'b0 && !in_core && !div2_held(e)) begin
        fail($sformatf("pb_req_valid[%0d] unknown", p));
      end
    end

    // AXI handshakes
    if (axil_bvalid === 1'b1 && bvalid_first < 0) bvalid_first = e - 2;
    if (prev_bvalid && !prev_bready && axil_bvalid !== 1'b1 && !div2_fuzzy(e) && !div2_held(e))
      fail("bvalid dropped ahead it was taken");
    if (prev_rvalid && !prev_rready && axil_rvalid !== 1'b1 && !div2_fuzzy(e) && !div2_held(e))
      fail("rvalid dropped ahead it was taken");
    if (axil_awvalid && axil_awready === 1'b1) aw_edge = e;
    if (axil_wvalid && axil_wready === 1'b1) w_edge = e;
    if (axil_bvalid === 1'b1 && axil_bready) begin
      b_edge = e;
      b_resp = axil_bresp;
    end
    if (axil_arvalid && axil_arready === 1'b1) ar_edge = e;
    if (axil_rvalid === 1'b1 && axil_rready) begin
      r_edge = e;
      r_resp = axil_rresp;
      r_data = axil_rdata;
    end
    prev_bvalid = axil_bvalid === 1'b1;
    prev_bready = axil_bready;
    prev_rvalid = axil_rvalid === 1'b1;
    prev_rready = axil_rready;
  endtask

  function automatic void accept_descriptor(longint e, logic [47:0] d);
    int voq = int'(d[9:0]);
    int cells = d[16:10] == 0 ? 128 : int'(d[16:10]);
    desc_t rec;
    rec.accepted = e;
    rec.cls = voq % 4;
    rec.cells = cells;
    rec.optional = pick_may_skip(e);
    dests[voq / 4].add(rec);
    pb_tail[voq] += cells;
    last_desc = d;
    accepted++;
  endfunction

  // packet buffer: beats of each requested cell, PB_LATENCY clk_div2 cycles
  // after the request, driven half a cycle ahead of the edge that takes them
  always @(negedge clk_core) begin
    if (aligned && ph(now + 1) % 2 == 0) begin
      for (int p = 0; p < P; p++) begin
        automatic logic [127:0] beat = {$urandom, $urandom, $urandom, $urandom};
        automatic logic valid = pb_spurious;
        while (pbq_start[p].size() > 0 && pbq_start[p][0] + 16 <= now + 1) begin
          void'(pbq_start[p].pop_front());
          void'(pbq_voq[p].pop_front());
          void'(pbq_seq[p].pop_front());
        end
        // a beat with no request waiting: none presented, none in flight
        if (pb_idle_junk && pb_req_valid[p] !== 1'b1 && pbq_start[p].size() == 0) valid = 1'b1;
        if (pbq_start[p].size() > 0 && pbq_start[p][0] <= now + 1) begin
          automatic int b = int'((now + 1 - pbq_start[p][0]) / 2);
          valid = 1'b1;
          beat = pbq_seq[p][0] < 0 ? 128'(0) : cell_beat(pbq_voq[p][0], pbq_seq[p][0], b);
        end
        pb_cell_valid[p] <= valid;
        pb_cell_data[128*p +: 128] <= beat;
      end
    end
  end

  // ------------------------------------------------------------------
  // clk_div4 side: estimates, swaps, table loads
  // ------------------------------------------------------------------
  task automatic div4_edge();
    longint e = now;
    bit quiet = !core_held(e) && !core_fuzzy(e) && !div4_held(e) && !div4_fuzzy(e);
    // a word after a reset has ended belongs to the new epoch, even while the
    // synchronizers may still hold the estimator
    bit words_quiet = !core_held(e) && !div4_held(e) &&
                      !(core_fuzzy(e) && (core_release < core_assert || e < core_release + 2)) &&
                      !(div4_fuzzy(e) && (div4_release < div4_assert || e < div4_release + 2));

    if (sched_in_valid && quiet && e > core_release + 40 && e > div4_release + 40) begin
      bit was_pending = tables.pending;
      int refused_before = tables.refused;
      tables.word(sched_in_first, sched_in_data, e);
      if (tables.refused != refused_before) mark_r9_refused = 1;
      if (!was_pending && tables.pending) swap_table_done(e);
    end

    if (sched_out_swap_done === 1'b1 && quiet) swap_seen.push_back(e - 4);

    if (sched_out_valid === 1'b1 && words_quiet && est_checking) begin
      int d = est_word;
      string note;
      int shifts[$];
      longint lo = d == 0 ? est_epoch_lo : est_prev_out - 64;
      decay_shifts(lo - 8, e - 4, shifts);
      if (d == 0) begin
        if (est_epoch_first >= 0 && (e - est_epoch_first - 16384 > 300 ||
                                     e - est_epoch_first - 16384 < -300))
          fail($sformatf("epoch started %0d cycles after the last", e - est_epoch_first));
        est_epoch_first = e;
      end
      if (sched_out_last !== (d == 255))
        fail($sformatf("sched_out_last is %b on word %0d", sched_out_last, d));
      if (!dests[d].visit(lo - 8, e - 4, sched_out_data, shifts, note))
        fail($sformatf("estimate of destination %0d: %s", d, note));
      for (int c = 0; c < 4; c++) begin
        if (sched_out_data[16*c + 15]) est_large++;
        if (sched_out_data[16*c +: 16] == 16'hFFFF) est_saturated++;
      end
      est_prev_out = e;
      est_words_total++;
      est_word = d == 255 ? 0 : d + 1;
      if (d == 255) begin
        epochs_seen++;
        est_epoch_lo = e;
      end
    end else if (sched_out_valid === 1'b1 && words_quiet && !est_checking) begin
      est_word = sched_out_last === 1'b1 ? 0 : est_word + 1;
      if (sched_out_last === 1'b1) epochs_seen++;
    end
  endtask

  longint load_done_at = -1;
  function automatic void swap_table_done(longint e);
    load_done_at = e;
  endfunction

  // ------------------------------------------------------------------
  // lanes and the slot schedule
  // ------------------------------------------------------------------
  task automatic lanes(longint c);
    if (!track_enable || core_fuzzy(c) || core_held(c) || c < core_release + 4) begin
      locked = 0;
      rx_pending = 0;
      if (track_enable && core_held(c) && c >= core_assert + 24)
        for (int p = 0; p < P; p++)
          if (lane_ctrl[2*p +: 2] !== 2'b00 || lane_data[64*p +: 64] !== 64'd0)
            fail($sformatf("plane %0d lane not idle in core reset", p));
      return;
    end

    if (!locked) begin
      if (lane_ctrl[1:0] === 2'b01) begin
        first_slot(c);
      end else begin
        for (int p = 0; p < P; p++)
          if (lane_ctrl[2*p +: 2] !== 2'b00 || lane_data[64*p +: 64] !== 64'd0)
            fail($sformatf("plane %0d lane not idle ahead the first slot", p));
        if (c - core_release > 1200) begin
          fail("no slot header after the core reset");
          core_release = c;
        end
      end
      return;
    end

    if (c == next_s) slot_begin(c);
    if (c == cur_s + cur_g) header(c);
    lane_words(c);
  endtask

  task automatic first_slot(longint c);
    bit a;
    logic [31:0] cfg = rw_at(0, c, a);
    int gmin = effective_guard(cfg_guard(cfg), cfg_pb_latency(cfg), 8);
    int gmax = effective_guard(cfg_guard(cfg), cfg_pb_latency(cfg), 0);
    if (c - core_release < gmin || c - core_release > gmax + 24)
      fail($sformatf("first header %0d cycles after the core reset ended", c - core_release));
    locked = 1;
    cur_s = c;
    cur_g = 0;
    cur_n = cfg_cells(cfg);
    cur_idx = 0;
    cur_seq = 0;
    for (int p = 0; p < P; p++) cur_grant[p] = 0;
    cur_win_t.delete();
    cur_win_k.delete();
    cur_win_p.delete();
    prev_s = c - 1000;
    stage_next(c);
    header(c);
  endtask

  task automatic slot_begin(longint c);
    prev_s = cur_s;
    cur_s = c;
    cur_g = stg_g;
    cur_n = stg_n;
    cur_idx = stg_idx;
    cur_seq = (cur_seq + 1) % 65536;
    cur_grant = stg_grant;
    cur_dest = stg_dest;
    cur_win_t = stg_win_t;
    cur_win_k = stg_win_k;
    cur_win_p = stg_win_p;
    slot_frames_seen++;
    mark_r13_phase[ph(c)] = r13_plan.exists(c);
    stage_next(c);
  endtask


  // the slot staged during the one that starts at cycle c
  task automatic stage_next(longint c);
    bit a;
    logic [31:0] cfg = rw_at(0, c, a);
    logic [31:0] frame = rw_at(1, c, a);
    int frame_slots;
    if (a) fail("CONFIG or FRAME written too close to a guard start");
    stg_n = cfg_cells(cfg);
    stg_g = effective_guard(cfg_guard(cfg), cfg_pb_latency(cfg), stg_n < cur_n ? stg_n : cur_n);
    frame_slots = int'(frame[7:0]);
    stg_idx = cur_idx >= frame_slots ? 0 : cur_idx + 1;
    next_s = c + cur_g + 2 + 16 * cur_n;

    // entry 0 is read during the slot ahead this one
    if (stg_idx == 0 && tables.pending) begin
      if (tables.pending_since + 24 < prev_s) begin
        tables.swap();
        swaps_expected++;
        swap_due_from = prev_s - 8;
        swap_due_by = c + cur_g + 80;
        if (r9_expect_last) begin
          r9_expect_last = 0;
          r9_last_slot_swaps++;
          mark_r9_last_slot = 1;
        end
      end else if (tables.pending_since < c) begin
        fail("table load finished while entry 0 was being read ahead");
      end
    end

    stg_win_t.delete();
    stg_win_k.delete();
    stg_win_p.delete();
    for (int p = 0; p < P; p++) begin
      stg_grant[p] = tables.grant(stg_idx, p);
      stg_dest[p] = tables.dest(stg_idx, p);
    end
    if (churn_count) count_ownership(stg_idx);
    for (int k = 0; k < (stg_n < cur_n ? stg_n : cur_n); k++)
      for (int p = 0; p < P; p++)
        if (stg_grant[p]) begin
          stg_win_t.push_back(c + cur_g + 16 * k + 2 * p);
          stg_win_k.push_back(k);
          stg_win_p.push_back(p);
        end
  endtask

  // the owner of a destination is the lowest plane granted it
  function automatic int owner_of(bit grant[P], int dest[P], int d);
    for (int q = 0; q < P; q++) if (grant[q] && dest[q] == d) return q;
    return -1;
  endfunction

  function automatic void count_ownership(int idx);
    for (int p = 0; p < P; p++) begin
      int from;
      if (!stg_grant[p] || owner_of(stg_grant, stg_dest, stg_dest[p]) != p) continue;
      from = owner_of(cur_grant, cur_dest, stg_dest[p]);
      if (from == p) churn_keeps[p]++;
      else if (from >= 0) churn_handovers[from][p]++;
    end
    for (int p = 0; p < P; p++)
      if (!tables.grant(idx, p) && owner_of(stg_grant, stg_dest, tables.dest(idx, p)) >= 0)
        churn_shadowed++;
  endfunction

  // header of every plane, after the picks of the slot are settled
  task automatic header(longint c);
    logic [63:0] h[P];
    bit stopped[P];
    int n_seen[P];
    logic [31:0] quantum;
    bit a;
    longint last_t = 0;

    receive_order();
    rx_pending = 1;
    hdr_time = c;
    hdr_idx = cur_idx;
    -> hdr_event;

    for (int p = 0; p < P; p++) begin
      h[p] = lane_data[64*p +: 64];
      stopped[p] = 0;
      n_seen[p] = 0;
      exp_n[p] = 0;
      exp_classes[p] = '0;
      lane_bad[p] = 0;
      for (int k = 0; k < 8; k++) begin
        exp_lost_ok[p][k] = 0;
        got_lost[p][k] = 0;
      end
      if (lane_ctrl[2*p +: 2] !== 2'b01) begin
        fail($sformatf("plane %0d has no header at cycle %0d of the slot", p, cur_g));
        lane_bad[p] = 1;
      end
    end

    // picks in window order
    for (int i = 0; i < cur_win_t.size(); i++) begin
      longint t = cur_win_t[i];
      int k = cur_win_k[i];
      int p = cur_win_p[i];
      int d = cur_dest[p];
      int seen = -1;
      string note;
      if (stopped[p]) continue;
      quantum = rw_at(2, t, a);
      if (a) fail("QUANTUM written during a pick");
      if (h[p][24 + k] === 1'b1) seen = int'(h[p][32 + 2*k +: 2]);
      if (!dests[d].pick(t, seen, pick_may_skip(t), quantum, note))
        fail($sformatf("slot %0d plane %0d position %0d destination %0d: %s",
                       cur_seq, p, k, d, note));
      last_t = t;
      if (seen < 0) begin
        stopped[p] = 1;
        if (k + 1 < cur_n) churn_stops++;
        continue;
      end
      begin
        int voq = 4 * d + seen;
        bit found = 0;
        longint launch = -1;
        exp_voq[p][k] = voq;
        exp_seq[p][k] = sent_seq[voq];
        sent_seq[voq]++;
        exp_classes[p][2*k +: 2] = 2'(seen);
        exp_n[p] = k + 1;
        for (int j = 0; j < rq_launch[p].size(); j++) begin
          if (!found && rq_launch[p][j] > t + 2 && rq_launch[p][j] <= t + 6) begin
            found = 1;
            launch = rq_launch[p][j];
            if (rq_voq[p][j] != voq)
              fail($sformatf("plane %0d position %0d requested VOQ %0d, header says %0d",
                             p, k, rq_voq[p][j], voq));
            else if (rq_seq[p][j] != exp_seq[p][k])
              fail($sformatf("VOQ %0d cell %0d requested where %0d was next",
                             voq, rq_seq[p][j], exp_seq[p][k]));
            rq_launch[p].delete(j);
            rq_voq[p].delete(j);
            rq_seq[p].delete(j);
          end
        end
        exp_lost_ok[p][k] = found && request_may_be_cut(launch);
        if (!found) fail($sformatf("no request for plane %0d position %0d (VOQ %0d)", p, k, voq));
        if (k == 0 && r3_watch_seq[p].size() > 0 && r3_watch_seq[p][0] == cur_seq &&
            r3_watch_voq[p][0] == voq) begin
          void'(r3_watch_seq[p].pop_front());
          void'(r3_watch_voq[p].pop_front());
          mark_r3_sent[p] = 1;
        end
      end
    end

    // requests that no window explains
    for (int p = 0; p < P; p++) begin
      while (rq_launch[p].size() > 0 && rq_launch[p][0] < c) begin
        fail($sformatf("plane %0d request for VOQ %0d at cycle %0d matches no pick",
                       p, rq_voq[p][0], rq_launch[p][0]));
        void'(rq_launch[p].pop_front());
        void'(rq_voq[p].pop_front());
        void'(rq_seq[p].pop_front());
      end
      while (r3_watch_seq[p].size() > 0 && 16'(cur_seq - r3_watch_seq[p][0]) < 16'h8000) begin
        fail($sformatf("plane %0d did not send the guard enqueue at position 0 of slot %0d", p,
                       r3_watch_seq[p][0]));
        void'(r3_watch_seq[p].pop_front());
        void'(r3_watch_voq[p].pop_front());
      end
    end

    // header words
    for (int p = 0; p < P; p++) begin
      logic [63:0] want = header_word(cur_idx, cur_dest[p], p, exp_n[p], exp_classes[p], cur_seq);
      if (lane_bad[p]) continue;
      if (h[p] !== want) begin
        fail($sformatf("plane %0d header %h, expected %h", p, h[p], want));
        lane_bad[p] = 1;
      end
      crc_seen[p] = crc_step(32'hFFFF_FFFF, h[p]);
      crc_model[p] = crc_seen[p];
    end
  endtask

  task automatic lane_words(longint c);
    longint h = cur_s + cur_g;
    for (int p = 0; p < P; p++) begin
      logic [1:0]  ctrl = lane_ctrl[2*p +: 2];
      logic [63:0] data = lane_data[64*p +: 64];
      longint off = c - h;
      if (c < h || off > 16 * exp_n[p] + 1) begin
        if (ctrl !== 2'b00 || data !== 64'd0) begin
          fail($sformatf("plane %0d lane not idle at cycle %0d of slot %0d", p, c - cur_s, cur_seq));
          lane_bad[p] = 1;
        end
      end else if (off >= 1 && off <= 16 * exp_n[p]) begin
        int k = int'((off - 1) / 16);
        int w = int'((off - 1) % 16);
        logic [63:0] want = cell_word(exp_voq[p][k], exp_seq[p][k], w);
        if (ctrl !== 2'b10) begin
          fail($sformatf("plane %0d lane_ctrl %b in a cell word", p, ctrl));
          lane_bad[p] = 1;
        end
        if (w == 0 && data === 64'd0 && exp_lost_ok[p][k]) got_lost[p][k] = 1;
        if (got_lost[p][k] ? data !== 64'd0 : data !== want) begin
          if (!lane_bad[p])
            fail($sformatf("plane %0d slot %0d position %0d word %0d: %h, expected %h (VOQ %0d cell %0d)",
                           p, cur_seq, k, w, data, want, exp_voq[p][k], exp_seq[p][k]));
          lane_bad[p] = 1;
        end
        crc_seen[p] = crc_step(crc_seen[p], data);
        crc_model[p] = crc_step(crc_model[p], want);
      end else if (off == 16 * exp_n[p] + 1) begin
        bit any_lost = 0;
        logic [31:0] want_crc;
        for (int k = 0; k < exp_n[p]; k++) if (got_lost[p][k]) any_lost = 1;
        want_crc = any_lost ? crc_seen[p] : ~crc_seen[p];
        if (ctrl !== 2'b11 || data[63:32] !== 32'd0 ||
            (data[31:0] !== want_crc && !(any_lost && data[31:0] === crc_model[p]))) begin
          fail($sformatf("plane %0d slot %0d check word %h/%b, expected CRC %h", p, cur_seq,
                         data, ctrl, want_crc));
          lane_bad[p] = 1;
        end
        slot_done(p, any_lost);
      end
    end
  endtask

  // a plane's slot has passed its check word
  function automatic void slot_done(int p, bit any_lost);
    for (int k = 0; k < exp_n[p]; k++) begin
      int voq = exp_voq[p][k];
      if (got_lost[p][k]) begin
        lost_seen++;
        continue;
      end
    end
    if (p == 0) nonempty_slots += exp_n[0] > 0;
    if (measure && !lane_bad[p] && !any_lost) meas_cells[p] += exp_n[p];
    if (measure && p == 0) meas_slots++;
    if (p == P - 1) begin
      bit full = 1;
      for (int q = 0; q < P; q++) if (exp_n[q] != 8 || lane_bad[q]) full = 0;
      if (full) begin
        full_slots++;
        if (cur_g == 32 && cfg_pb_latency(cfg_now(0)) == 16) mark_r1_pbl16 = r1_active;
        if (cur_g == 32 && cfg_pb_latency(cfg_now(0)) == 2) mark_r1_pbl2 = r1_active;
      end
    end
  endfunction


  // receiver order within each VOQ: position, then plane, as the cells leave
  // the lanes side by side; run once every plane has passed its check word

  function automatic void receive_order();
    if (!rx_pending) return;
    rx_pending = 0;
    for (int k = 0; k < 8; k++)
      for (int p = 0; p < P; p++) begin
        int voq;
        if (k >= exp_n[p] || got_lost[p][k] || lane_bad[p]) continue;
        voq = exp_voq[p][k];
        if (exp_seq[p][k] < rx_next[voq])
          fail($sformatf("VOQ %0d cell %0d arrived after cell %0d", voq, exp_seq[p][k], rx_next[voq] - 1));
        rx_next[voq] = exp_seq[p][k] + 1;
      end
  endfunction

  // ------------------------------------------------------------------
  // stimulus helpers
  // ------------------------------------------------------------------
  task automatic cycles(int n);
    repeat (n) @(negedge clk_core);
  endtask

  // returns at the falling edge ahead a clk_div2 (or clk_div4) edge
  task automatic to_div2();
    do @(negedge clk_core); while (ph(now + 1) % 2 != 0);
  endtask
  task automatic to_div4();
    do @(negedge clk_core); while (ph(now + 1) != 0);
  endtask

  task automatic all_resets(int offset);
    rst_core_n = 0;
    rst_div2_n = 0;
    rst_div4_n = 0;
    core_assert = now;
    div2_assert = now;
    div4_assert = now;
    div2_lo.push_back(now);
    div2_hi.push_back(now + 100000000);
    ever_reset = 1;
    cycles(8);
    // two strobes of one phase: the first may meet divided resets that are
    // not yet synchronized when the divider starts from an unknown state
    cycles(offset);
    for (int i = 0; i < 2; i++) begin
      div_align = 1;
      @(negedge clk_core);
      div_align = 0;
      // output edges are judged only from the first aligned edge, because up
      // to the load the divided clocks still rise on the old phase, which is
      // unknown after power-up
      if (i == 0) begin
        phase_zero_edge = now + 2;
        edges_checked_from = phase_zero_edge;
        aligned = 1;
      end
      cycles(23);
    end
    cycles(24);
    release_all();
  endtask

  task automatic release_all();
    rst_core_n = 1;
    rst_div2_n = 1;
    rst_div4_n = 1;
    core_release = now;
    div2_release = now;
    div4_release = now;
    div2_hi[$] = now;
    rw_reset_values(div2_assert);
    model_core_reset();
    est_word = 0;
    est_epoch_first = -1;
    est_epoch_lo = now;
    foreach (dests[d]) dests[d].est_unknown = 0;
  endtask

  task automatic core_reset(int len);
    rst_core_n = 0;
    core_assert = now;
    model_core_reset();
    for (int p = 0; p < P; p++) begin
      r3_watch_seq[p].delete();
      r3_watch_voq[p].delete();
    end
    cycles(len);
    rst_core_n = 1;
    core_release = now;
    model_core_reset();
    est_word = 0;
    est_epoch_first = -1;
    est_epoch_lo = now;
    swap_due_by = -1;
  endtask

  function automatic logic [1023:0] all_outputs();
    return 1024'({scan_out, enq_ready, pb_req_valid, pb_req_voq, lane_data, lane_ctrl,
                  axil_awready, axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid,
                  axil_rdata, axil_rresp, sched_out_valid, sched_out_data, sched_out_last,
                  sched_out_swap_done});
  endfunction

  // AXI master, one access at a time
  task automatic axi_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strobe,
                           output logic [1:0] resp);
    longint start;
    int slot;
    to_div2();
    start = now;
    axil_awvalid = 1;
    axil_awaddr = addr;
    axil_wvalid = 1;
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_bready = 1;
    bvalid_first = -1;
    fork
      begin
        while (axil_awvalid || axil_wvalid) begin
          @(negedge clk_core);
          if (aw_edge == now) axil_awvalid = 0;
          if (w_edge == now) axil_wvalid = 0;
        end
      end
    join
    while (b_edge <= start) @(negedge clk_core);
    axil_bready = 0;
    resp = b_resp;
    slot = rw_slot(addr);
    if (slot >= 0 && addr[1:0] == 0) begin
      rw_old[slot] = rw_new[slot];
      rw_new[slot] = (apply_strobe(rw_new[slot], data, strobe)) & reg_rw_mask(addr);
      rw_from[slot] = aw_edge < w_edge ? aw_edge : w_edge;
      rw_sure[slot] = (bvalid_first >= 0 ? bvalid_first : b_edge) + 3;
      frame_history(slot);
    end
  endtask

  // AXI write with the address and data handshakes started apart: lead > 0
  // presents AW lead clk_div2 cycles ahead of W, lead < 0 W ahead of AW
  task automatic axi_write_apart(logic [15:0] addr, logic [31:0] data, int lead,
                                 output logic [1:0] resp);
    longint start;
    int slot;
    to_div2();
    start = now;
    axil_bready = 1;
    bvalid_first = -1;
    fork
      begin
        if (lead < 0) repeat (-lead) to_div2();
        axil_awvalid = 1;
        axil_awaddr = addr;
        do @(negedge clk_core); while (aw_edge != now);
        axil_awvalid = 0;
      end
      begin
        if (lead > 0) repeat (lead) to_div2();
        axil_wvalid = 1;
        axil_wdata = data;
        axil_wstrb = 4'hF;
        do @(negedge clk_core); while (w_edge != now);
        axil_wvalid = 0;
      end
      begin
        while (b_edge <= start) begin
          @(negedge clk_core);
          if (axil_bvalid === 1'b1 && (aw_edge <= start || w_edge <= start)) begin
            fail($sformatf("write response to %h ahead both handshakes", addr));
            break;
          end
        end
      end
    join
    while (b_edge <= start) @(negedge clk_core);
    axil_bready = 0;
    resp = b_resp;
    slot = rw_slot(addr);
    if (slot >= 0) begin
      rw_old[slot] = rw_new[slot];
      rw_new[slot] = data & reg_rw_mask(addr);
      rw_from[slot] = aw_edge < w_edge ? aw_edge : w_edge;
      rw_sure[slot] = (bvalid_first >= 0 ? bvalid_first : b_edge) + 3;
      frame_history(slot);
    end
  endtask

  task automatic axi_read(logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    longint start;
    to_div2();
    start = now;
    axil_arvalid = 1;
    axil_araddr = addr;
    axil_rready = 1;
    while (axil_arvalid) begin
      @(negedge clk_core);
      if (ar_edge == now) axil_arvalid = 0;
    end
    while (r_edge <= start) @(negedge clk_core);
    axil_rready = 0;
    data = r_data;
    resp = r_resp;
  endtask

  task automatic write_reg(logic [15:0] addr, logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of %h got response %b", addr, resp));
  endtask

  task automatic read_reg(logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h got response %b", addr, resp));
  endtask

  task automatic expect_reg(logic [15:0] addr, logic [31:0] want, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (want & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, want, mask));
  endtask

  // enqueue: presents the descriptor until it is taken
  task automatic enqueue(int voq, int cells, logic [30:0] tag = 31'h0);
    to_div2();
    enq_valid = 1;
    enq_desc = {tag == 0 ? 31'($urandom) : tag, 7'(cells), 10'(voq)};
    do @(negedge clk_core); while (last_acc_edge != now);
    enq_valid = 0;
  endtask

  // enqueue at exactly the clk_div2 edge at cycle e
  task automatic enqueue_at(longint e, int voq, int cells);
    while (now + 1 < e) @(negedge clk_core);
    if (now + 1 != e) begin
      fail("stimulus missed its enqueue edge");
      return;
    end
    enq_valid = 1;
    enq_desc = {31'($urandom), 7'(cells), 10'(voq)};
    @(negedge clk_core);
    enq_valid = 0;
    if (last_acc_edge != e) fail($sformatf("descriptor presented for edge %0d was not taken", e));
  endtask

  // background traffic
  bit bg_enq = 0;
  int bg_dest_lo = 0, bg_dest_hi = 255;
  int bg_cells_max = 16;
  int bg_gap = 0;
  int bg_class_max = 3;
  initial begin
    wait (aligned);
    forever begin
      if (bg_enq && enq_ready === 1'b1 && !core_held(now)) begin
        automatic int d = bg_dest_lo + int'($urandom_range(bg_dest_hi - bg_dest_lo));
        enqueue(4 * d + int'($urandom_range(bg_class_max)), 1 + int'($urandom_range(bg_cells_max - 1)));
        cycles(bg_gap);
      end else begin
        @(negedge clk_core);
      end
    end
  end

  // table loads
  logic [127:0] tbl_entries[256];

  task automatic load_table(int finish_idx = -1, int first_hold = 1);
    for (int w = 0; w < 512; w++) begin
      if (w == 511 && finish_idx >= 0) begin
        // word 510 is taken at this edge, before the pause
        to_div4();
        sched_in_valid = 0;
        @(hdr_event);
        while (hdr_idx != finish_idx) @(hdr_event);
      end
      to_div4();
      sched_in_valid = 1;
      sched_in_first = w == 0;
      sched_in_data = tbl_entries[w / 2][64 * (w % 2) +: 64];
      if (w == 0 && first_hold > 1)
        repeat (first_hold - 1) to_div4();
    end
    to_div4();
    sched_in_valid = 0;
    sched_in_first = 0;
    sched_in_data = {$urandom, $urandom};
  endtask

  function automatic void make_table(int pattern, int dest_base, int dest_span);
    for (int k = 0; k < 256; k++)
      for (int p = 0; p < P; p++) begin
        int d;
        case (pattern)
          0: d = (dest_base + k * 37 + p * 32) % 256;
          1: d = dest_base;
          2: d = dest_base + ((k * P + p) % dest_span);
          default: d = (k + p) % 256;
        endcase
        tbl_entries[k][16*p +: 16] = {7'($urandom), 1'b1, 8'(d)};
      end
  endfunction

  // a few destinations, so that every pair of planes shares, keeps and hands
  // over destinations; some entries group neighbouring planes on one
  // destination, some grant only a few planes, and a plane without a grant
  // often names a granted destination
  function automatic void make_churn_table(int dest_lo, int dest_span);
    for (int k = 0; k < 256; k++) begin
      int mode = int'($urandom_range(99));
      bit grouped = mode < 35;
      int grant_pct = mode >= 75 ? 30 : 75;
      for (int p = 0; p < P; p++) begin
        int d = dest_lo + int'($urandom_range(dest_span - 1));
        bit g = $urandom_range(99) < grant_pct;
        if (grouped && p > 0 && $urandom_range(1)) d = int'(tbl_entries[k][16*(p-1) +: 8]);
        else if (!grouped && k > 0 && $urandom_range(99) < 35) d = int'(tbl_entries[k - 1][16*p +: 8]);
        tbl_entries[k][16*p +: 16] = {7'($urandom), g, 8'(d)};
      end
      for (int p = 0; p < P; p++)
        if (!tbl_entries[k][16*p + 8] && $urandom_range(1)) begin
          int q = int'($urandom_range(P - 1));
          tbl_entries[k][16*p +: 8] = tbl_entries[k][16*q +: 8];
        end
    end

    // each ordered pair of owners, keeps included, in the first 128 entries
    for (int i = 0; i < P * P; i++) begin
      int d = dest_lo + int'($urandom_range(dest_span - 1));
      own_entry(2 * i, i / P, d, dest_lo, dest_span);
      own_entry(2 * i + 1, i % P, d, dest_lo, dest_span);
    end
  endfunction

  // grants d to plane p in entry k, with no lower plane granted d
  function automatic void own_entry(int k, int p, int d, int dest_lo, int dest_span);
    tbl_entries[k][16*p +: 9] = {1'b1, 8'(d)};
    for (int q = 0; q < p; q++)
      if (tbl_entries[k][16*q +: 9] == {1'b1, 8'(d)})
        tbl_entries[k][16*q +: 8] = 8'(dest_lo + (d - dest_lo + 1 + int'($urandom_range(dest_span - 2))) % dest_span);
  endfunction

  task automatic wait_valid_table();
    int guard = 0;
    while (!tables.valid && guard < 40000) begin
      @(negedge clk_core);
      guard++;
    end
    if (!tables.valid) fail("table never became valid");
  endtask

  // FRAME.slots is written inside a guard, so that the table read-ahead and
  // the slot that is staged take the new frame length from the same slot on
  task automatic write_frame_in_guard(logic [31:0] value);
    longint start;
    @(hdr_event);
    start = next_s;
    while (now < start) @(negedge clk_core);
    write_reg(A_FRAME, value);
    if (rw_sure[1] >= start + 30) fail("FRAME write did not settle inside the guard");
  endtask

  task automatic wait_slots(int n);
    repeat (n) @(hdr_event);
  endtask

  // bring-up: align, release, program, restart the core with the new settings
  task automatic bring_up(logic [31:0] config_word, logic [31:0] frame, logic [31:0] quantum);
    all_resets(int'($urandom_range(3)));
    cycles(8);
    write_reg(A_CONFIG, config_word);
    write_reg(A_FRAME, frame);
    write_reg(A_QUANTUM, quantum);
    cycles(4);
    core_reset(40);
    track_enable = 1;
    cycles(300);
  endtask

  task automatic backlog(int dest_lo, int dest_hi, int cells_lo, int cells_hi);
    for (int d = dest_lo; d <= dest_hi; d++)
      for (int c = 0; c < 4; c++)
        enqueue(4 * d + c, cells_lo + int'($urandom_range(cells_hi - cells_lo)));
  endtask

  // ------------------------------------------------------------------
  // tests
  // ------------------------------------------------------------------
  task automatic test_workload();
    logic [31:0] data;
    bring_up(CONFIG_RESET, 32'h0000_043F, 32'h0403_0201);
    make_table(0, 0, 256);
    fork
      backlog(0, 255, 24, 40);
      load_table(5);
    join
    wait_valid_table();
    bg_enq = 1;
    bg_cells_max = 24;
    wait_slots(3);
    measure = 1;
    fork
      begin
        wait_slots(150);
      end
      begin
        make_table(0, 77, 256);
        load_table(9);
      end
      begin
        repeat (40) begin
          cycles(400);
          read_reg(A_SLOT_COUNT, data);
          if (data[15:0] != 16'(cur_seq) && data[15:0] != 16'(cur_seq + 1) &&
              data[15:0] != 16'(cur_seq - 1))
            fail($sformatf("SLOT_COUNT %0d during slot %0d", data[15:0], cur_seq));
        end
      end
    join_any
    measure = 0;
    bg_enq = 0;
    begin
      real bits_per_ns = 0.0;
      real plane0, block;
      real slot_ns = real'(meas_slots) * 16.0 * meas_n * period_ns;
      plane0 = slot_ns > 0 ? real'(meas_cells[0]) * 1024.0 / slot_ns : 0.0;
      block = 0.0;
      for (int p = 0; p < P; p++) block += slot_ns > 0 ? real'(meas_cells[p]) * 1024.0 / slot_ns : 0.0;
      $display("FIGURE plane_gbps %0.3f", plane0);
      $display("FIGURE block_gbps %0.3f", block);
      $display("workload: %0d slots measured, %0d cells on plane 0, %0d requests, %0d descriptors",
               meas_slots, meas_cells[0], requests, accepted);
      if (plane0 < 76.8) fail($sformatf("plane throughput %0.3f Gb/s is below 76.8", plane0));
    end
  endtask

  task automatic test_covers();
    int expected[string];
    int r2 = 0, r3 = 0, r13[4];
    longint start;
    logic [31:0] data;

    // R1 at PB_LATENCY 16 and 2
    r1_active = 0;
    for (int pass = 0; pass < 2; pass++) begin
      logic [31:0] cfg = pass == 0 ? CONFIG_RESET : 32'h0208_0020;
      bring_up(cfg, 32'h0000_0403, 32'h0101_0101);
      make_table(0, 0, 256);
      fork
        backlog(0, 255, 10, 16);
        load_table(1);
      join
      wait_valid_table();
      wait_slots(2);
      r1_active = 1;
      begin
        int ahead = full_slots;
        wait_slots(6);
        r1_active = 0;
        expected[pass == 0 ? "R1 pbl16" : "R1 pbl2"] = full_slots - ahead;
        if (full_slots - ahead != 6) fail($sformatf("R1: %0d of 6 slots full and verified", full_slots - ahead));
        expected[pass == 0 ? "R1 pbl16" : "R1 pbl2"] = 6;
      end
    end

    // R13 and R2/R3: guard 33, so each slot starts one phase earlier
    bring_up(32'h1008_0021, 32'h0000_0407, 32'h0101_0101);
    make_table(2, 16, 64);
    load_table(2);
    wait_valid_table();
    wait_slots(2);
    r13_active = 1;
    for (int i = 0; i < 4; i++) r13[i] = 0;
    start = -1;
    for (int s = 0; s < 8; s++) begin
      // after the header of slot s-1, plan the guard of slot s; the last
      // enqueue of a guard can fall behind the header that follows it
      int idx_next, edge_sel, watch_seq;
      if (start < 0) @(hdr_event);
      else while (hdr_time < start) @(hdr_event);
      start = next_s;
      watch_seq = (cur_seq + 2) % 65536;
      idx_next = (stg_idx + 1) % 8;
      edge_sel = s / 4;
      r13[ph(start)]++;
      r13_plan[start] = 1;
      for (int f = 0; f < 8; f++) begin
        int g3 = ((3 - ph(start)) + 4) % 4 + 4 * f;
        longint e = start + g3 - 3 + 2 * edge_sel;
        int d = tbl_entries[idx_next][16*f +: 8];
        int cls = int'($urandom_range(3));
        if (e < start) continue;
        enqueue_at(e, 4 * d + cls, 1);
        r3_watch_voq[f].push_back(4 * d + cls);
        r3_watch_seq[f].push_back(watch_seq);
        r2_start_phase = 2'(ph(start));
        r2_edge = 1'(edge_sel);
        r2_frame = 3'(f);
        ev_r2_enq = 1;
        r2++;
        @(negedge clk_core);
        ev_r2_enq = 0;
      end
    end
    wait_slots(2);
    // the covers sample the last slot's events at the edges that follow
    cycles(2);
    r13_active = 0;
    expected["R2 enqueue in write-back frame"] = r2;
    expected["R3 sent at position 0"] = r2;
    for (int i = 0; i < 4; i++) expected[$sformatf("R13 phase%0d", i)] = r13[i];
    $display("covers: %0d of 64 write-back frame and edge combinations lie inside the guard", r2);

    // 32-cycle guards on both pairs of start phases, with one 33-cycle guard
    // between them. A 32-cycle guard that starts on phase 3 has plane 7's
    // fetch slot in its last cycle.
    begin
      int late = 0;
      for (int i = 0; i < 2; i++) begin
        @(hdr_event);
        write_reg(A_CONFIG, 32'h1008_0020);
        repeat (4) begin
          @(hdr_event);
          if (cur_g == 32 && ph(cur_s) == 3) late++;
        end
        if (i == 0) begin
          @(hdr_event);
          write_reg(A_CONFIG, 32'h1008_0021);
        end
      end
      if (late == 0) fail("no 32-cycle guard started on phase 3");
    end

    // R9: a load finishing in the last slot waits a pass; a second load
    // while the swap is pending is refused
    bring_up(CONFIG_RESET, 32'h0000_0403, 32'h0101_0101);
    make_table(0, 0, 256);
    fork
      backlog(0, 63, 8, 12);
      load_table(1);
    join
    wait_valid_table();
    bg_enq = 1;
    bg_dest_hi = 255;
    make_table(0, 101, 256);
    r9_expect_last = 1;
    load_table(3);
    cycles(40);
    if (!tables.pending) fail("R9: the load did not leave a swap pending");
    make_table(0, 55, 256);
    load_table(-1);
    wait_slots(8);
    if (r9_expect_last) fail("R9: swap of the load finished on the last slot never took effect");
    expect_reg(A_REFUSED, 32'd1, 32'hFFFF);
    expected["R9 swap on last slot"] = 1;
    expected["R9 second load refused"] = 1;
    bg_enq = 0;
    wait_slots(2);

    if (covers.report(expected) != 0) fail("cover counts differ from the expected counts");
    if (covers.alive_hits == 0) $display("covers: cover properties not evaluated by this build, mirror counts only");
  endtask

  task automatic test_cogrant();
    int d = 9;
    bring_up(CONFIG_RESET, 32'h0000_0401, 32'h0302_0201);
    make_table(1, d, 1);
    load_table(1);
    // (D,0) holds only c0 at the first pick; c1 and c2 follow
    enqueue(4 * d + 0, 1);
    for (int c = 1; c < 4; c++) enqueue(4 * d + c, 120);
    wait_valid_table();
    // first pick of the new table falls in the slot ahead its first slot
    begin
      longint t0;
      @(hdr_event);
      while (!stg_grant[0]) @(hdr_event);
      t0 = cur_s + cur_g;
      enqueue_at(t0 + 6 - 8 + ((ph(t0 + 6 - 8) % 2 == 0) ? 0 : 1) + 8, 4 * d, 1);
      enqueue(4 * d, 1);
    end
    for (int i = 0; i < 6; i++) begin
      for (int c = 1; c < 4; c++) enqueue(4 * d + c, 64);
      @(hdr_event);
    end
    // all three waiting from the start of a staging
    begin
      @(hdr_event);
      enqueue(4 * d, 3);
    end
    for (int i = 0; i < 6; i++) begin
      for (int c = 1; c < 4; c++) enqueue(4 * d + c, 64);
      @(hdr_event);
    end
    wait_slots(4);
    if (full_slots < 8) fail($sformatf("only %0d full slots with one destination on all planes", full_slots));
    if (rx_next[4 * d] != sent_seq[4 * d] || sent_seq[4 * d] < 5)
      fail($sformatf("VOQ (%0d,0): %0d cells sent, %0d received in order", d, sent_seq[4 * d], rx_next[4 * d]));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    int lost_before;
    // eight-slot frames keep each swap within a few slots of the load
    bring_up(CONFIG_RESET, 32'h0000_0407, QUANTUM_RESET);
    make_table(0, 0, 256);
    fork
      backlog(0, 255, 8, 12);
      load_table(1);
    join
    wait_valid_table();
    bg_enq = 1;
    bg_gap = 0;
    wait_slots(2);

    // div2 reset alone, asserted in each core cycle of a frame
    for (int phase = 0; phase < 4; phase++) begin
      // the reset returns FRAME.slots to 255 in the tail of a slot; where the
      // staged slot is the frame's last, the table read-ahead and the stager
      // may disagree on the slot after it
      do @(hdr_event); while (stg_idx == 7);
      cycles(40 + phase);
      while (ph(now + 1) != phase) @(negedge clk_core);
      fork
        begin
          logic [31:0] q;
          logic [1:0] r;
          axi_write(A_QUANTUM, QUANTUM_RESET, 4'hF, r);
        end
        begin
          cycles(1);
          rst_div2_n = 0;
          div2_assert = now;
          div2_lo.push_back(now);
          div2_hi.push_back(now + 100000);
          rw_reset_values(now);
          pb_spurious = 1;
          cycles(32);
          rst_div2_n = 1;
          div2_release = now;
          div2_hi[$] = now;
          // an access on every interface in the first cycle after
          axil_awvalid = 0;
          axil_wvalid = 0;
          axil_bready = 0;
          cycles(1);
          pb_spurious = 0;
        end
      join_any
      disable fork;
      axil_awvalid = 0;
      axil_wvalid = 0;
      axil_bready = 0;
      axil_arvalid = 0;
      axil_rready = 0;
      cycles(40);
      expect_reg(A_ID, ID_VALUE);
      expect_reg(A_CONFIG, CONFIG_RESET);
      wait_slots(3);
    end
    wait_slots(2);
    write_frame_in_guard(32'h0000_0407);
    read_reg(A_LOST, data);
    if (data[15:0] != 16'(lost_seen))
      fail($sformatf("LOST_CELLS %0d, %0d lost cells seen on the lanes", data[15:0], lost_seen));
    $display("resets: %0d cells lost to div2 resets", lost_seen);

    // div4 reset alone: estimator restarts, a pending swap survives
    for (int phase = 0; phase < 4; phase++) begin
      cycles(100);
      while (ph(now + 1) != phase) @(negedge clk_core);
      rst_div4_n = 0;
      div4_assert = now;
      foreach (dests[d]) dests[d].est_unknown = 1;
      cycles(32);
      rst_div4_n = 1;
      div4_release = now;
      est_word = 0;
      est_epoch_first = -1;
      est_epoch_lo = now;
      fork
        begin
          logic [31:0] q;
          read_reg(A_ID, q);
        end
      join
    end

    // core reset alone with a read in flight: the response is held
    for (int phase = 0; phase < 4; phase++) begin
      @(hdr_event);
      cycles(30);
      to_div2();
      axil_arvalid = 1;
      axil_araddr = phase % 2 ? A_SLOT_COUNT : A_ID;
      axil_rready = 0;
      do @(negedge clk_core); while (ar_edge != now);
      axil_arvalid = 0;
      // the first core edge that sees the reset takes each phase of the frame in turn
      while (ph(now + 1) != phase) @(negedge clk_core);
      rst_core_n = 0;
      core_assert = now;
      model_core_reset();
      bg_enq = 0;
      cycles(32);
      if (axil_rvalid !== 1'b1) fail("read response not held through the core reset");
      axil_rready = 1;
      do @(negedge clk_core); while (r_edge < core_assert);
      axil_rready = 0;
      if (phase % 2 == 0 && (r_resp !== RESP_OKAY || r_data !== ID_VALUE))
        fail($sformatf("ID read across the core reset gave %h/%b", r_data, r_resp));
      if (phase % 2 == 1 && !(r_resp === RESP_OKAY || (r_resp === RESP_SLVERR && r_data === 0)))
        fail($sformatf("SLOT_COUNT read across the core reset gave %h/%b", r_data, r_resp));
      // every interface active when the reset ends
      axil_arvalid = 1;
      axil_araddr = A_STATUS;
      axil_rready = 1;
      enq_valid = 1;
      enq_desc = {31'h1234, 7'd1, 10'd5};
      pb_spurious = 1;
      sched_in_valid = 1;
      sched_in_first = 1;
      sched_in_data = tbl_entries[0][63:0];
      rst_core_n = 1;
      core_release = now;
      model_core_reset();
      est_word = 0;
      est_epoch_first = -1;
      est_epoch_lo = now;
      swap_due_by = -1;
      do @(negedge clk_core); while (r_edge < core_release);
      axil_arvalid = 0;
      axil_rready = 0;
      cycles(2);
      pb_spurious = 0;
      if (r_resp !== RESP_OKAY) fail("STATUS read after the core reset was not OKAY");
      do @(negedge clk_core); while (last_acc_edge < core_release);
      enq_valid = 0;
      fork
        load_table(1, 12);
        backlog(0, 255, 4, 6);
      join
      bg_enq = 1;
      wait_valid_table();
      wait_slots(3);
      expect_reg(A_STATUS, 32'h3, 32'h7);
    end

    // all three together at minimum length
    bg_enq = 0;
    @(hdr_event);
    cycles(20);
    rst_core_n = 0;
    rst_div2_n = 0;
    rst_div4_n = 0;
    core_assert = now;
    div2_assert = now;
    div4_assert = now;
    div2_lo.push_back(now);
    div2_hi.push_back(now + 100000);
    model_core_reset();
    cycles(32);
    enq_valid = 1;
    enq_desc = {31'h77, 7'd2, 10'd9};
    release_all();
    track_enable = 1;
    do @(negedge clk_core); while (last_acc_edge < core_release);
    enq_valid = 0;
    expect_reg(A_CONFIG, CONFIG_RESET);
    write_frame_in_guard(32'h0000_0407);
    fork
      load_table(1, 12);
      backlog(0, 31, 4, 6);
    join
    wait_valid_table();
    wait_slots(4);
  endtask

  task automatic test_align();
    logic [31:0] data;
    // a second phase through a full reset
    bring_up(CONFIG_RESET, 32'h0000_0407, 32'h0101_0101);
    track_enable = 0;
    all_resets(int'($urandom_range(3)) + 1);
    write_reg(A_FRAME, 32'h0000_0407);
    core_reset(40);
    track_enable = 1;
    cycles(300);
    make_table(0, 0, 256);
    fork
      backlog(0, 255, 6, 10);
      load_table(2);
    join
    wait_valid_table();
    bg_enq = 1;
    wait_slots(4);
    expect_reg(A_STATUS, 32'h0, 32'h100);

    // in phase: no change and no mismatch
    while (ph(now + 3) != 0) @(negedge clk_core);
    div_align = 1;
    @(negedge clk_core);
    div_align = 0;
    wait_slots(2);
    expect_reg(A_STATUS, 32'h0, 32'h100);

    // out of phase: ignored, mismatch set, cleared by writing 1
    while (ph(now + 3) != 1) @(negedge clk_core);
    div_align = 1;
    @(negedge clk_core);
    div_align = 0;
    wait_slots(3);
    expect_reg(A_STATUS, 32'h100, 32'h100);
    write_reg(A_STATUS, 32'h0);
    expect_reg(A_STATUS, 32'h100, 32'h100);
    write_reg(A_STATUS, 32'h100);
    cycles(8);
    expect_reg(A_STATUS, 32'h0, 32'h100);
    wait_slots(3);
    bg_enq = 0;
  endtask

  task automatic test_estimator();
    int words_before;
    bring_up(CONFIG_RESET, 32'h0000_0407, 32'h0101_0101);
    make_table(2, 0, 64);
    load_table(2);
    wait_valid_table();
    for (int epoch = 0; epoch < 5; epoch++) begin
      int shift = epoch == 1 ? 0 : epoch == 2 ? 1 : epoch == 4 ? 15 : 4;
      // quiet window: after word 255, well ahead the next epoch
      while (!(est_word == 0 && epochs_seen > epoch - 1 && now > est_epoch_lo + 8)) @(negedge clk_core);
      if (epoch == 3) begin
        // long guard, one cell a slot
        @(hdr_event);
        write_reg(A_CONFIG, 32'h1001_012C);
      end
      if (epoch == 4) begin
        @(hdr_event);
        write_reg(A_CONFIG, 32'h1008_0060);
      end
      write_reg(A_FRAME, {20'h0, 4'(shift), 8'h07});
      if (epoch == 4) begin
        // 128-cell descriptors at full rate take the arrivals of VOQ (5,1)
        // past 65,535 in the banks, then keep them there for several passes
        // of the table, so that the planes that own it saturate them too
        for (int i = 0; i < 1400 && now < est_epoch_first + 16384 - 800; i++)
          enqueue(4 * 5 + 1, 128);
      end else begin
        for (int i = 0; i < 150 && now < est_epoch_first + 16384 - 800; i++) begin
          int d = int'($urandom_range(255));
          enqueue(4 * d + int'($urandom_range(3)), 1 + int'($urandom_range(127)));
        end
      end
      words_before = est_words_total;
      while (epochs_seen <= epoch) @(negedge clk_core);
    end
    if (est_words_total < 1280) fail($sformatf("%0d estimates in five epochs", est_words_total));
    if (est_saturated == 0) fail("no estimate of 65,535 after the saturating epoch");
    // the last word of an epoch leaves long before the epoch's 4,096 clk_div4
    // cycles end, so the epoch that has just given word 255 is still running
    if (now - est_epoch_first > 16384 - 2000) fail("EPOCH_COUNT read too near the end of an epoch");
    expect_reg(A_EPOCH, 32'(epochs_seen - 1), 32'hFFFF);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [1:0] resp;
    all_resets(int'($urandom_range(3)));
    cycles(300);
    expect_reg(A_ID, ID_VALUE);
    expect_reg(A_CONFIG, CONFIG_RESET);
    expect_reg(A_FRAME, FRAME_RESET);
    expect_reg(A_QUANTUM, QUANTUM_RESET);
    expect_reg(A_STATUS, 32'h1);
    expect_reg(A_REFUSED, 32'h0);
    expect_reg(A_LOST, 32'h0);
    expect_reg(A_DESC_LO, 32'h0);
    expect_reg(A_DESC_HI, 32'h0);
    expect_reg(A_EPOCH, 32'h0);
    read_reg(A_SLOT_COUNT, data);
    if (data[31:16] != 0) fail("SLOT_COUNT reserved bits set");

    // strobes
    for (int a = 0; a < 3; a++) begin
      logic [15:0] addr = a == 0 ? A_CONFIG : a == 1 ? A_FRAME : A_QUANTUM;
      logic [31:0] model = reg_rw_reset(addr);
      for (int i = 0; i < 6; i++) begin
        logic [31:0] v = $urandom;
        logic [3:0] s = 4'($urandom);
        axi_write(addr, v, s, resp);
        if (resp !== RESP_OKAY) fail($sformatf("write of %h got %b", addr, resp));
        model = apply_strobe(model, v, s) & reg_rw_mask(addr);
        expect_reg(addr, model);
      end
    end

    // read-only registers keep their values
    begin
      logic [15:0] ro[6] = '{A_ID, A_REFUSED, A_LOST, A_DESC_LO, A_DESC_HI, A_EPOCH};
      foreach (ro[i]) begin
        logic [31:0] ahead;
        read_reg(ro[i], ahead);
        axi_write(ro[i], 32'hFFFF_FFFF, 4'hF, resp);
        if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", ro[i], resp));
        expect_reg(ro[i], ahead);
      end
    end
    axi_write(A_STATUS, 32'hFFFF_FEFF, 4'hF, resp);
    expect_reg(A_STATUS, 32'h1);

    // address and data in either order, each write to another register than the last
    for (int lead = -4; lead <= 4; lead++) begin
      for (int a = 0; a < 3; a++) begin
        logic [15:0] addr = a == 0 ? A_CONFIG : a == 1 ? A_FRAME : A_QUANTUM;
        axi_write_apart(addr, $urandom, lead, resp);
        if (resp !== RESP_OKAY) fail($sformatf("write of %h with lead %0d got %b", addr, lead, resp));
      end
      expect_reg(A_CONFIG, rw_new[0]);
      expect_reg(A_FRAME, rw_new[1]);
      expect_reg(A_QUANTUM, rw_new[2]);
      axi_write_apart(16'h0030, 32'hFFFF_FFFF, lead, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write of 0030 with lead %0d got %b", lead, resp));
      expect_reg(A_CONFIG, rw_new[0]);
      expect_reg(A_FRAME, rw_new[1]);
      expect_reg(A_QUANTUM, rw_new[2]);
    end

    // unmapped and unaligned
    begin
      logic [15:0] bad[8] = '{16'h002C, 16'h0030, 16'h0100, 16'hFFFC, 16'h0005, 16'h0006, 16'h0007, 16'h000A};
      foreach (bad[i]) begin
        axi_read(bad[i], data, resp);
        if (resp !== RESP_SLVERR || data !== 0)
          fail($sformatf("read of %h gave %h/%b, expected 0/SLVERR", bad[i], data, resp));
        axi_write(bad[i], 32'hFFFF_FFFF, 4'hF, resp);
        if (resp !== RESP_SLVERR) fail($sformatf("write of %h gave %b, expected SLVERR", bad[i], resp));
      end
    end
    expect_reg(A_CONFIG, rw_new[0]);
    expect_reg(A_QUANTUM, rw_new[2]);

    // LAST_DESC after an enqueue
    write_reg(A_CONFIG, CONFIG_RESET);
    write_reg(A_FRAME, FRAME_RESET);
    enqueue(10'h2A5, 3, 31'h5A5A_1234);
    cycles(12);
    expect_reg(A_DESC_LO, last_desc[31:0]);
    expect_reg(A_DESC_HI, {16'h0, last_desc[47:32]});

    // a div2 reset returns the RW registers to their reset values
    write_reg(A_QUANTUM, 32'h0908_0706);
    rst_div2_n = 0;
    div2_assert = now;
    div2_lo.push_back(now);
    div2_hi.push_back(now + 100000);
    cycles(32);
    rst_div2_n = 1;
    div2_release = now;
    div2_hi[$] = now;
    rw_reset_values(div2_assert);
    last_desc = '0;
    cycles(16);
    expect_reg(A_QUANTUM, QUANTUM_RESET);
    expect_reg(A_DESC_LO, last_desc[31:0]);
    expect_reg(A_DESC_HI, {16'h0, last_desc[47:32]});

    // scan mode with scan_clk held low: clk_core and div_align reach no
    // register, so every output holds while the slots would run on
    begin
      logic [1023:0] held;

      // enter and leave at phase 3, where all three clocks are low, and stay
      // longer than a slot, which would otherwise send a header
      while (ph(now) != 3) @(negedge clk_core);
      frozen = 1;
      test_mode = 1;
      held = all_outputs();
      for (int i = 0; i < 256; i++) begin
        div_align = i >= 20 && i < 24;
        @(negedge clk_core);
        if (all_outputs() !== held) begin
          fail($sformatf("an output moved in scan mode, %0d cycles after test_mode rose", i + 1));
          break;
        end
      end
      while (ph(now) != 3) @(negedge clk_core);
      test_mode = 0;
      frozen = 0;
    end
    cycles(40);
    expect_reg(A_STATUS, 32'h1, 32'h10F);
    expect_reg(A_QUANTUM, QUANTUM_RESET);
  endtask

  task automatic test_config();
    logic [31:0] data;
    bring_up(32'h1001_0020, 32'h0000_0403, 32'h0201_0102);
    // entries 2 and 3 carry no grants, so the packet-buffer latency can change
    make_table(0, 0, 256);
    for (int k = 2; k < 4; k++)
      for (int p = 0; p < P; p++) tbl_entries[k][16*p + 8] = 1'b0;
    // one-cell slots are short, so the load is finished in slot 3, after the
    // read-ahead of entry 0, and the swap waits a pass
    fork
      backlog(0, 255, 12, 20);
      load_table(3);
    join
    wait_valid_table();
    bg_enq = 1;
    bg_cells_max = 8;
    pb_idle_junk = 1;
    wait_slots(4);
    if (cur_g != 66 && stg_g != 66) fail($sformatf("guard %0d with one cell and PB_LATENCY 16", cur_g));
    for (int n = 1; n <= 9; n++) begin
      logic [31:0] cfg = {3'b0, 5'd16, 4'b0, 4'(n % 9 == 0 ? 0 : n), 6'b0, 10'd32};
      @(hdr_event);
      while (cur_n < 2 && hdr_idx != 1) @(hdr_event);
      write_reg(A_CONFIG, cfg);
      wait_slots(3);
    end
    // packet-buffer latency, clamped, changed while slots 2 and 3 carry nothing
    begin
      logic [4:0] lat[6] = '{5'd2, 5'd0, 5'd31, 5'd7, 5'd1, 5'd16};
      foreach (lat[i]) begin
        int cells = i % 2 ? 8 : 3;
        @(hdr_event);
        while (hdr_idx != 2) @(hdr_event);
        write_reg(A_CONFIG, {3'b0, lat[i], 4'b0, 4'(cells), 6'b0, 10'd40});
        wait_slots(6);
      end
    end
    bg_enq = 0;
    pb_idle_junk = 0;
  endtask

  // tables drawn from six destinations with light traffic that lets the VOQs
  // run empty, then heavy traffic to eight others that drives the estimates
  // into the saturating range
  task automatic test_churn();
    for (int p = 0; p < P; p++) begin
      churn_keeps[p] = 0;
      for (int q = 0; q < P; q++) churn_handovers[q][p] = 0;
    end
    bring_up(32'h1008_0060, 32'h0000_040F, 32'h0302_0102);
    make_churn_table(0, 6);
    fork
      backlog(0, 5, 1, 3);
      load_table(-1);
    join
    wait_valid_table();
    write_frame_in_guard(32'h0000_04FF);
    churn_count = 1;
    bg_dest_lo = 0;
    bg_dest_hi = 5;
    bg_cells_max = 3;
    bg_gap = 40;
    bg_enq = 1;
    wait_slots(50);

    // single cells, so that VOQs empty and fill again between positions
    bg_cells_max = 1;
    bg_gap = 0;
    wait_slots(80);

    // the minimum guard and a backlog
    @(hdr_event);
    write_reg(A_CONFIG, 32'h1008_0020);
    bg_cells_max = 16;
    bg_gap = 6;
    wait_slots(40);

    // eight other destinations, each handed to the next lower plane every slot,
    // so that every plane holds one when it is visited
    for (int k = 0; k < 256; k++)
      for (int p = 0; p < P; p++)
        tbl_entries[k][16*p +: 16] = {7'($urandom), 1'b1, 8'(8 + (p + k) % 8)};
    load_table(-1);
    write_frame_in_guard(32'h0000_041F);

    // one descriptor a frame of up to 128 cells to classes 0 and 1, over four
    // epochs, with guards of 32 and 96 cycles and decay shifts 4 and 1
    bg_dest_lo = 8;
    bg_dest_hi = 15;
    bg_class_max = 1;
    bg_cells_max = 128;
    bg_gap = 0;
    for (int i = 0; i < 4; i++) begin
      int start_epochs = epochs_seen;
      @(hdr_event);
      write_reg(A_CONFIG, i % 2 ? 32'h1008_0020 : 32'h1008_0060);
      @(hdr_event);
      write_reg(A_FRAME, i == 3 ? 32'h0000_011F : 32'h0000_041F);
      while (epochs_seen == start_epochs) @(hdr_event);
    end

    // one cell a slot behind a guard of 1,000 cycles, so that the visits
    // find the planes' next sets loaded, with light traffic that keeps the
    // estimates below saturation
    @(hdr_event);
    write_reg(A_CONFIG, 32'h1001_03E8);
    @(hdr_event);
    write_reg(A_FRAME, 32'h0000_041F);
    bg_class_max = 3;
    bg_cells_max = 8;
    bg_gap = 16;
    for (int i = 0; i < 2; i++) begin
      int start_epochs = epochs_seen;
      while (epochs_seen == start_epochs) @(hdr_event);
    end

    // div2 resets a few cycles into a 96-cycle guard, while the last cells of
    // the slot on the lanes are still arriving; the reset returns CONFIG to a
    // 32-cycle guard, so it is written again each time
    @(hdr_event);
    write_reg(A_CONFIG, 32'h1008_0060);
    write_frame_in_guard(32'h0000_04FF);
    for (int i = 0; i < 2; i++) begin
      logic [31:0] lost;
      longint start;
      @(hdr_event);
      write_reg(A_CONFIG, 32'h1008_0060);
      wait_slots(2);
      @(hdr_event);
      start = next_s + 4 + i;
      while (now < start) @(negedge clk_core);
      rst_div2_n = 0;
      div2_assert = now;
      div2_lo.push_back(now);
      div2_hi.push_back(now + 100000);
      rw_reset_values(now);
      cycles(32);
      rst_div2_n = 1;
      div2_release = now;
      div2_hi[$] = now;
      wait_slots(3);
      read_reg(A_LOST, lost);
      if (lost[15:0] != 16'(lost_seen))
        fail($sformatf("LOST_CELLS %0d, %0d lost cells seen on the lanes", lost[15:0], lost_seen));
    end
    if (lost_seen == 0) fail("churn: the div2 resets lost no cells");
    bg_enq = 0;
    churn_count = 0;
    wait_slots(4);

    for (int q = 0; q < P; q++)
      for (int p = 0; p < P; p++)
        if (p == q ? churn_keeps[p] == 0 : churn_handovers[q][p] == 0) begin
          if (p == q) fail($sformatf("churn: plane %0d never kept a destination", p));
          else fail($sformatf("churn: no handover from plane %0d to plane %0d", q, p));
        end
    if (churn_shadowed == 0) fail("churn: no ungranted plane named a granted destination");
    if (churn_stops == 0) fail("churn: no pick found its destination empty ahead the last position");
    if (est_large < 16) fail($sformatf("churn: only %0d estimates of 32,768 or more", est_large));
    $display("churn: %0d ungranted planes on granted destinations, %0d early stops, %0d large estimates, %0d cells lost",
             churn_shadowed, churn_stops, est_large, lost_seen);
  endtask

  // a load left pending through one pass of 256 slots of 1,153 cycles, while
  // a new load starts, and is refused, in every clk_div4 cycle
  task automatic test_refusals();
    bring_up(32'h1008_03FF, FRAME_RESET, QUANTUM_RESET);
    make_table(0, 0, 256);
    load_table(-1);
    cycles(40);
    if (!tables.pending) fail("the load left no swap pending");
    for (int part = 0; part < 2; part++) begin
      int target = part == 0 ? 30000 : 65535;
      to_div4();
      sched_in_valid = 1;
      sched_in_first = 1;
      sched_in_data = tbl_entries[0][63:0];
      while (tables.refused < target && tables.pending) to_div4();

      // a few more starts once the count has saturated
      if (part == 1) repeat (8) to_div4();
      sched_in_valid = 0;
      sched_in_first = 0;
      if (!tables.pending) fail("the swap took effect during the refused loads");
      cycles(40);
      expect_reg(A_REFUSED, 32'(tables.refused));
    end
    expect_reg(A_STATUS, 32'h5, 32'h7);
  endtask

  // LOST_CELLS up to and past saturation: one div2 reset in every slot, in
  // the middle of the picks, so that each loses the cells in flight on all
  // planes. The registers hold their reset values throughout, so the resets
  // change no setting.
  task automatic div2_reset_pulse();
    rst_div2_n = 0;
    div2_assert = now;
    div2_lo.push_back(now);
    div2_hi.push_back(now + 100000);
    rw_reset_values(now);
    cycles(32);
    rst_div2_n = 1;
    div2_release = now;
    div2_hi[$] = now;
  endtask

  int lost_pulses = 0;

  task automatic lost_resets(int target, int most);
    int resets = 0;
    while (lost_seen < target && resets < most) begin
      @(hdr_event);
      for (int i = 0; i < 2; i++)
        enqueue(4 * int'($urandom_range(63)) + int'($urandom_range(3)), 1 + int'($urandom_range(126)));
      while (now < hdr_time + 64) @(negedge clk_core);
      div2_reset_pulse();
      resets++;
      lost_pulses++;
    end
    if (lost_seen < target)
      fail($sformatf("%0d cells lost in %0d div2 resets, %0d wanted", lost_seen, resets, target));
  endtask

  // exactly the cells seen lost on the lanes, or 65,535 once saturated
  task automatic expect_lost(bit saturated);
    logic [31:0] data;
    logic [15:0] want;
    wait_slots(3);
    want = saturated ? 16'hFFFF : 16'(lost_seen);
    read_reg(A_LOST, data);
    if (data !== {16'h0, want})
      fail($sformatf("LOST_CELLS %0d, expected %0d (%0d lost cells seen on the lanes)",
                     data, want, lost_seen));
  endtask

  task automatic test_lost();
    longint start;
    bring_up(CONFIG_RESET, 32'h0000_0407, QUANTUM_RESET);
    make_table(2, 0, 64);
    fork
      backlog(0, 63, 100, 127);
      load_table(1);
    join
    wait_valid_table();
    write_frame_in_guard(FRAME_RESET);
    wait_slots(2);

    start = now;
    lost_resets(2000, 400);
    expect_lost(0);
    lost_resets(65000, 6000);
    expect_lost(0);
    if (lost_seen > 65535) fail("LOST_CELLS saturated ahead the last check below saturation");
    lost_resets(65536 + 400, 100);
    expect_lost(1);
    $display("lost: %0d cells lost to %0d div2 resets in %0d cycles", lost_seen, lost_pulses, now - start);
  endtask

  // ------------------------------------------------------------------
  // run control
  // ------------------------------------------------------------------
  initial begin
    int seed;
    longint limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    for (int p = 0; p < P; p++) meas_cells[p] = 0;
    for (int v = 0; v < VOQS; v++) begin
      pb_head[v] = 0;
      pb_tail[v] = 0;
      sent_seq[v] = 0;
      rx_next[v] = 0;
    end
    $display("test %s", test_name);
    case (test_name)
      "workload": test_workload();
      "covers": test_covers();
      "cogrant": test_cogrant();
      "resets": test_resets();
      "align": test_align();
      "estimator": test_estimator();
      "registers": test_registers();
      "config": test_config();
      "churn": test_churn();
      "refusals": test_refusals();
      "lost": test_lost();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    cycles(64);
    finish_run();
  end

  // design assertions, armed once the first core reset has reached the units
  // From a random start the synchronizer's flops are taken by their clear at
  // the first core edge only, so rst_core is sure from the third edge after
  // the pin falls. The two-state simulator ignores the scope and switches
  // every assertion, which is harmless here because the bench has none of
  // its own that act before alignment.
  initial begin
    $assertoff(0, dut);
    wait (rst_core_n === 1'b0);
    repeat (4) @(posedge clk_core);
    $asserton(0, dut);
  end

  // swap indications against the model's swaps
  always @(negedge clk_core) begin
    if (swap_seen.size() > 0 && swap_due_from >= 0 && swap_seen[0] >= swap_due_from) begin
      void'(swap_seen.pop_front());
      swaps_matched++;
      swap_due_from = -1;
      swap_due_by = -1;
    end
    if (swap_due_by >= 0 && now > swap_due_by + 64) begin
      fail("no sched_out_swap_done for a table swap");
      swap_due_by = -1;
      swap_due_from = -1;
    end
  end

  // watchdog
  initial begin
    static longint limit = 300000;
    string name;
    if ($value$plusargs("test=%s", name) && name == "lost") limit = 800000;
    void'($value$plusargs("max_cycles=%d", limit));
    #(real'(limit) * period_ns);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    finish_run();
  end

  function automatic void finish_run();
    $display("summary: %0d cycles, %0d slots, %0d full, %0d descriptors, %0d requests, %0d estimates, %0d epochs, %0d swaps",
             now, slot_frames_seen, full_slots, accepted, requests, est_words_total, epochs_seen,
             swaps_matched);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule

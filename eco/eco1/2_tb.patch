--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -245,6 +245,7 @@
   int          sent_seq[VOQS];
   int          rx_next[VOQS];
   logic [47:0] last_desc = '0;
+  logic [15:0] desc_held = '0;
   int          accepted = 0;
   longint      last_acc_edge = -1;
   int          lost_seen = 0;
@@ -396,6 +397,13 @@
   longint bvalid_first = -1;
   bit     prev_bvalid = 0, prev_bready = 0, prev_rvalid = 0, prev_rready = 0;
 
+  // descriptor last accepted before each clk_div2 edge, and the one that stood
+  // at the edge where the latest read response was formed
+  logic [47:0] desc_ahead = '0, desc_ahead_prev = '0;
+  logic [47:0] formed_desc = '0;
+  longint formed_edge = -1;
+  bit     formed_same = 0;
+
   // output change bookkeeping
   logic        prev_enq_ready;
   logic [P-1:0] prev_pb_req_valid;
@@ -487,6 +495,15 @@
     longint e = now;
     bit in_core = core_held(e) || core_fuzzy(e) && e >= core_assert;
 
+    // a response is formed where rvalid rises, the clk_div2 edge before this one
+    desc_ahead_prev = desc_ahead;
+    desc_ahead = last_desc;
+    if (axil_rvalid === 1'b1 && !prev_rvalid) begin
+      formed_edge = e - 2;
+      formed_desc = desc_ahead_prev;
+      formed_same = last_acc_edge == e - 2;
+    end
+
     // enqueue acceptance
     if (enq_valid === 1'b1 && enq_ready === 1'b1) begin
       if (last_acc_edge >= 0 && e - last_acc_edge < 4 && !div2_fuzzy(e))
@@ -1050,6 +1067,8 @@
     div4_release = now;
     div2_hi[$] = now;
     rw_reset_values(div2_assert);
+    last_desc = '0;
+    desc_held = '0;
     model_core_reset();
     est_word = 0;
     est_epoch_first = -1;
@@ -2179,6 +2198,8 @@
     rst_div2_n = 1;
     div2_release = now;
     div2_hi[$] = now;
+    last_desc = '0;
+    desc_held = '0;
   endtask
 
   int lost_pulses = 0;
@@ -2233,6 +2254,226 @@
     $display("lost: %0d cells lost to %0d div2 resets in %0d cycles", lost_seen, lost_pulses, now - start);
   endtask
 
+  // LAST_DESC pairs under enqueues at the full acceptance rate
+  bit pair_traffic = 0;
+  int pairs = 0, torn = 0, same_edge = 0;
+
+  task automatic pair_driver();
+    forever begin
+      @(negedge clk_core);
+      if (pair_traffic && (enq_valid !== 1'b1 || last_acc_edge == now)) begin
+        enq_valid = 1;
+        enq_desc = 48'({$urandom, $urandom});
+      end else if (!pair_traffic) begin
+        enq_valid = 0;
+      end
+    end
+  endtask
+
+  // traffic until n more descriptors are taken, then quiet
+  task automatic pair_burst(int n);
+    int target = accepted + n;
+    pair_traffic = 1;
+    while (accepted < target) @(negedge clk_core);
+    pair_traffic = 0;
+    cycles(4);
+  endtask
+
+  // checks a LAST_DESC read against the descriptor that stood where its
+  // response was formed, and follows the holding register
+  function automatic void desc_check(logic [15:0] addr, logic [31:0] data, logic [1:0] resp);
+    if (addr == A_DESC_LO && resp === RESP_OKAY) begin
+      if (data !== formed_desc[31:0])
+        fail($sformatf("LAST_DESC_LO %h formed at %0d, expected %h", data, formed_edge, formed_desc[31:0]));
+      desc_held = formed_desc[47:32];
+    end else if (addr == A_DESC_LO) begin
+      if (resp !== RESP_SLVERR || data !== 0 || !(core_held(formed_edge) || core_fuzzy(formed_edge)))
+        fail($sformatf("LAST_DESC_LO %h/%b formed at %0d", data, resp, formed_edge));
+    end else if (resp !== RESP_OKAY || data !== {16'h0, desc_held}) begin
+      fail($sformatf("LAST_DESC_HI %h/%b, expected %h", data, resp, desc_held));
+    end
+  endfunction
+
+  task automatic desc_read(logic [15:0] addr, output logic [31:0] data);
+    logic [1:0] resp;
+    longint start = now;
+    axi_read(addr, data, resp);
+    if (formed_edge <= start) fail("no rvalid rise seen for a read");
+    desc_check(addr, data, resp);
+  endtask
+
+  // a read held on AR through the end of a reset, so that it is taken in
+  // the first cycle arready can be high
+  task automatic hold_read(logic [15:0] addr);
+    axil_arvalid = 1;
+    axil_araddr = addr;
+    axil_rready = 1;
+  endtask
+
+  task automatic finish_held_read(logic [15:0] addr, longint release_edge);
+    do @(negedge clk_core); while (ar_edge <= release_edge);
+    axil_arvalid = 0;
+    do @(negedge clk_core); while (r_edge <= ar_edge);
+    axil_rready = 0;
+    if (formed_edge <= ar_edge) fail("no rvalid rise seen for a read");
+    desc_check(addr, r_data, r_resp);
+  endtask
+
+  task automatic desc_pairs(int n);
+    logic [15:0] others[6] = '{A_ID, A_CONFIG, A_STATUS, A_LOST, A_SLOT_COUNT, A_EPOCH};
+    for (int i = 0; i < n; i++) begin
+      logic [31:0] lo, hi, other;
+      logic [47:0] want;
+      longint lo_edge;
+      bit same;
+      cycles($urandom_range(3) == 0 ? 0 : int'($urandom_range(80)));
+      desc_read(A_DESC_LO, lo);
+      want = formed_desc;
+      lo_edge = formed_edge;
+      same = formed_same;
+      if ($urandom_range(3) == 0) read_reg(others[$urandom_range(5)], other);
+      cycles($urandom_range(2) == 0 ? 0 : int'($urandom_range(80)));
+      read_reg(A_DESC_HI, hi);
+      pairs++;
+      same_edge += same;
+      if ({hi, lo} !== {16'h0, want}) begin
+        torn++;
+        fail($sformatf("LAST_DESC pair %h_%h, expected %h (LO formed at %0d)", hi, lo, want, lo_edge));
+      end
+      if ($urandom_range(3) == 0) begin
+        cycles($urandom_range(40));
+        desc_read(A_DESC_HI, hi);
+      end
+    end
+  endtask
+
+  task automatic test_desc_pair();
+    logic [31:0] data;
+    int slverr = 0;
+    bring_up(CONFIG_RESET, FRAME_RESET, QUANTUM_RESET);
+    fork
+      pair_driver();
+    join_none
+
+    // nothing loaded since power-up
+    desc_read(A_DESC_HI, data);
+
+    pair_traffic = 1;
+    desc_pairs(300);
+
+    // div2 reset under traffic, then a read of each half first
+    for (int first = 0; first < 2; first++) begin
+      logic [15:0] addr = first == 0 ? A_DESC_HI : A_DESC_LO;
+      desc_pairs(4);
+      fork
+        div2_reset_pulse();
+        begin
+          cycles(20);
+          hold_read(addr);
+        end
+      join
+      finish_held_read(addr, div2_release);
+      desc_read(A_DESC_HI, data);
+      desc_pairs(10);
+    end
+
+    // div4 reset under traffic
+    desc_pairs(4);
+    rst_div4_n = 0;
+    div4_assert = now;
+    foreach (dests[d]) dests[d].est_unknown = 1;
+    cycles(32);
+    rst_div4_n = 1;
+    div4_release = now;
+    est_word = 0;
+    est_epoch_first = -1;
+    est_epoch_lo = now;
+    desc_read(A_DESC_HI, data);
+    desc_read(A_DESC_LO, data);
+    desc_read(A_DESC_HI, data);
+    desc_pairs(10);
+
+    // core reset with traffic stopped before it; the holding register keeps
+    // the last OKAY LO read although later descriptors were taken
+    for (int first = 0; first < 2; first++) begin
+      logic [15:0] addr = first == 0 ? A_DESC_HI : A_DESC_LO;
+      desc_read(A_DESC_LO, data);
+      pair_burst(3);
+      fork
+        core_reset(40);
+        begin
+          cycles(20);
+          hold_read(addr);
+        end
+      join
+      finish_held_read(addr, core_release);
+      desc_read(A_DESC_HI, data);
+      pair_traffic = 1;
+      desc_pairs(10);
+    end
+
+    // LO reads placed across the core reset, the reset in each phase of the
+    // frame and the read up to six cycles later. Only a read taken at the
+    // edge where the slave's ready falls gets its response formed in reset,
+    // which gives SLVERR and must leave the holding register alone.
+    pair_traffic = 0;
+    for (int trial = 0; trial < 16; trial++) begin
+      longint start;
+      pair_burst(2);
+      desc_read(A_DESC_LO, data);
+      pair_burst(2);
+      to_div4();
+      start = now;
+      fork
+        begin
+          cycles(trial % 4);
+          core_reset(40);
+        end
+        begin
+          cycles(2 * (trial / 4));
+          hold_read(A_DESC_LO);
+          do @(negedge clk_core); while (ar_edge <= start);
+          axil_arvalid = 0;
+          do @(negedge clk_core); while (r_edge <= ar_edge);
+          axil_rready = 0;
+        end
+      join
+      if (formed_edge <= ar_edge) fail("no rvalid rise seen for a read");
+      desc_check(A_DESC_LO, r_data, r_resp);
+      slverr += r_resp === RESP_SLVERR;
+      desc_read(A_DESC_HI, data);
+    end
+    if (slverr == 0) fail("no LAST_DESC_LO read got SLVERR across the core reset");
+
+    // all three resets under traffic
+    for (int first = 0; first < 2; first++) begin
+      logic [15:0] addr = first == 0 ? A_DESC_HI : A_DESC_LO;
+      pair_traffic = 1;
+      desc_pairs(4);
+      rst_core_n = 0;
+      rst_div2_n = 0;
+      rst_div4_n = 0;
+      core_assert = now;
+      div2_assert = now;
+      div4_assert = now;
+      div2_lo.push_back(now);
+      div2_hi.push_back(now + 100000);
+      model_core_reset();
+      cycles(20);
+      hold_read(addr);
+      cycles(12);
+      release_all();
+      finish_held_read(addr, core_release);
+      desc_read(A_DESC_HI, data);
+      desc_pairs(10);
+    end
+
+    pair_traffic = 0;
+    $display("desc_pair: %0d pairs, %0d torn, %0d same-edge, %0d SLVERR LO reads across a core reset",
+             pairs, torn, same_edge, slverr);
+    if (same_edge == 0) fail("no LAST_DESC_LO response formed at an acceptance edge");
+  endtask
+
   // ------------------------------------------------------------------
   // run control
   // ------------------------------------------------------------------
@@ -2261,6 +2502,7 @@
       "churn": test_churn();
       "refusals": test_refusals();
       "lost": test_lost();
+      "desc_pair": test_desc_pair();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     cycles(64);
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -25,6 +25,7 @@
   "+test=churn +seed=9"
   "+test=refusals +seed=10"
   "+test=lost +seed=11"
+  "+test=desc_pair +seed=12"
 )
 
 # Random start: every register and memory of the design starts at a value

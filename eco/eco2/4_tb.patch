--- a/tb/txs_tb.sv
+++ b/tb/txs_tb.sv
@@ -249,6 +249,22 @@
   int          accepted = 0;
   longint      last_acc_edge = -1;
   int          lost_seen = 0;
+  int          lost_plane[P];
+
+  // counter clears: clearing edges of REFUSED_LOADS still ahead, its count
+  // and refusal at each recent clk_div4 edge, and LOST_CELLS counted from its
+  // last clear
+  longint      refused_clears[$];
+  longint      refused_edges[$];
+  int          refused_counts[$];
+  bit          refused_events[$];
+  int          lost_base = 0;
+  int          lost_before = 0;
+  longint      lost_clear_edge = -1;
+
+  function automatic int lost_expected();
+    return saturate(longint'(lost_seen) - lost_base);
+  endfunction
 
   initial begin
     tables = new();
@@ -279,6 +295,8 @@
     end
     tables.core_reset();
     lost_seen = 0;
+    lost_base = 0;
+    lost_before = 0;
     // requests of picks whose slot the reset cut off
     for (int p = 0; p < P; p++) begin
       rq_launch[p].delete();
@@ -394,7 +412,9 @@
   longint aw_edge = -1, w_edge = -1, b_edge = -1, ar_edge = -1, r_edge = -1;
   logic [1:0]  b_resp, r_resp;
   logic [31:0] r_data;
+  logic [15:0] aw_addr = '0;
   longint bvalid_first = -1;
+  longint b_rise = -1;
   bit     prev_bvalid = 0, prev_bready = 0, prev_rvalid = 0, prev_rready = 0;
 
   // descriptor last accepted before each clk_div2 edge, and the one that stood
@@ -547,7 +567,14 @@
       fail("bvalid dropped ahead it was taken");
     if (prev_rvalid && !prev_rready && axil_rvalid !== 1'b1 && !div2_fuzzy(e) && !div2_held(e))
       fail("rvalid dropped ahead it was taken");
-    if (axil_awvalid && axil_awready === 1'b1) aw_edge = e;
+    if (axil_awvalid && axil_awready === 1'b1) begin
+      aw_edge = e;
+      aw_addr = axil_awaddr;
+    end
+    if (axil_bvalid === 1'b1 && !prev_bvalid) begin
+      b_rise = e - 2;
+      if (reg_clears(aw_addr)) counter_clear(aw_addr, e - 2);
+    end
     if (axil_wvalid && axil_wready === 1'b1) w_edge = e;
     if (axil_bvalid === 1'b1 && axil_bready) begin
       b_edge = e;
@@ -565,6 +592,38 @@
     prev_rready = axil_rready;
   endtask
 
+  // a clear whose write has its response valid at edge t. The bench sees
+  // bvalid one clk_div2 edge late, so a clearing edge already taken is
+  // applied to the recorded counts from that edge on.
+  function automatic void counter_clear(logic [15:0] addr, longint t);
+    longint c = t + clear_delay(addr, ph(t));
+    if (addr == A_REFUSED && (refused_edges.size() == 0 || c > refused_edges[$])) begin
+      refused_clears.push_back(c);
+    end else if (addr == A_REFUSED) begin
+      int count = -1;
+      foreach (refused_edges[i]) begin
+        if (refused_edges[i] == c) count = 0;
+        if (count >= 0 && refused_events[i] && count < COUNT_MAX) count++;
+        if (count >= 0) refused_counts[i] = count;
+      end
+      if (count < 0) fail($sformatf("REFUSED_LOADS clearing edge %0d is not a recorded clk_div4 edge", c));
+      else tables.refused = count;
+    end else begin
+      lost_before = lost_expected();
+      lost_base = lost_seen;
+      lost_clear_edge = c;
+    end
+  endfunction
+
+  // REFUSED_LOADS as a response formed at edge f reads it: the count after
+  // the last clk_div4 edge ahead f
+  function automatic int refused_at(longint f);
+    for (int i = refused_edges.size() - 1; i >= 0; i--)
+      if (refused_edges[i] < f) return refused_counts[i];
+    fail($sformatf("no REFUSED_LOADS count recorded ahead edge %0d", f));
+    return -1;
+  endfunction
+
   function automatic void accept_descriptor(longint e, logic [47:0] d);
     int voq = int'(d[9:0]);
     int cells = d[16:10] == 0 ? 128 : int'(d[16:10]);
@@ -607,6 +666,7 @@
   // ------------------------------------------------------------------
   task automatic div4_edge();
     longint e = now;
+    bit refused_here = 0;
     bit quiet = !core_held(e) && !core_fuzzy(e) && !div4_held(e) && !div4_fuzzy(e);
     // a word after a reset has ended belongs to the new epoch, even while the
     // synchronizers may still hold the estimator
@@ -614,14 +674,29 @@
                       !(core_fuzzy(e) && (core_release < core_assert || e < core_release + 2)) &&
                       !(div4_fuzzy(e) && (div4_release < div4_assert || e < div4_release + 2));
 
+    while (refused_clears.size() > 0 && refused_clears[0] <= e) begin
+      if (refused_clears[0] == e) tables.clear_refused();
+      void'(refused_clears.pop_front());
+    end
+
     if (sched_in_valid && quiet && e > core_release + 40 && e > div4_release + 40) begin
       bit was_pending = tables.pending;
       int refused_before = tables.refused;
+      refused_here = sched_in_first && was_pending;
       tables.word(sched_in_first, sched_in_data, e);
       if (tables.refused != refused_before) mark_r9_refused = 1;
       if (!was_pending && tables.pending) swap_table_done(e);
     end
 
+    refused_edges.push_back(e);
+    refused_counts.push_back(tables.refused);
+    refused_events.push_back(refused_here);
+    if (refused_edges.size() > 32) begin
+      void'(refused_edges.pop_front());
+      void'(refused_counts.pop_front());
+      void'(refused_events.pop_front());
+    end
+
     if (sched_out_swap_done === 1'b1 && quiet) swap_seen.push_back(e - 4);
 
     if (sched_out_valid === 1'b1 && words_quiet && est_checking) begin
@@ -976,6 +1051,7 @@
       int voq = exp_voq[p][k];
       if (got_lost[p][k]) begin
         lost_seen++;
+        lost_plane[p]++;
         continue;
       end
     end
@@ -1222,6 +1298,121 @@
       fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, want, mask));
   endtask
 
+  // counter clears, with data and strobes drawn at random
+  task automatic clear_write(logic [15:0] addr);
+    logic [1:0] resp;
+    axi_write(addr, $urandom, 4'($urandom), resp);
+    if (resp !== RESP_OKAY) fail($sformatf("clear of %h got response %b", addr, resp));
+  endtask
+
+  // a clear whose handshakes fall on the clk_div2 edge at cycle e; the
+  // ready outputs rise one clk_div2 cycle after the valids
+  task automatic clear_at(logic [15:0] addr, longint e);
+    longint start;
+    while (now + 1 < e - 2) @(negedge clk_core);
+    start = now;
+    axil_awvalid = 1;
+    axil_awaddr = addr;
+    axil_wvalid = 1;
+    axil_wdata = $urandom;
+    axil_wstrb = 4'($urandom);
+    axil_bready = 1;
+    while (axil_awvalid || axil_wvalid) begin
+      @(negedge clk_core);
+      if (aw_edge == now) axil_awvalid = 0;
+      if (w_edge == now) axil_wvalid = 0;
+    end
+    if (aw_edge != e || w_edge != e) fail($sformatf("clear aimed at edge %0d taken at %0d/%0d", e, aw_edge, w_edge));
+    while (b_edge <= start) @(negedge clk_core);
+    axil_bready = 0;
+    if (b_resp !== RESP_OKAY) fail($sformatf("clear of %h got response %b", addr, b_resp));
+  endtask
+
+  // a counter read against the count that stood where its response was formed
+  function automatic void check_counter(logic [15:0] addr, logic [31:0] data, logic [1:0] resp);
+    int want;
+    string name;
+    if (addr == A_REFUSED) begin
+      name = "REFUSED_LOADS";
+      want = refused_at(formed_edge);
+    end else begin
+      name = "LOST_CELLS";
+      want = formed_edge >= lost_clear_edge + 2 ? lost_expected() : lost_before;
+    end
+    if (resp !== RESP_OKAY || data !== 32'(want))
+      fail($sformatf("%s reads %0d/%b, formed at cycle %0d, expected %0d", name, data, resp, formed_edge, want));
+  endfunction
+
+  task automatic counter_read(logic [15:0] addr, output logic [31:0] data);
+    logic [1:0] resp;
+    longint start = now;
+    axi_read(addr, data, resp);
+    if (formed_edge <= start) fail("no rvalid rise seen for a read");
+    check_counter(addr, data, resp);
+  endtask
+
+  // reads after a clear of the same counter, by the edge where the response
+  // was formed counted from the clearing edge, and the phases of the
+  // REFUSED_LOADS responses
+  int refused_read_from[int];
+  int lost_read_from[int];
+  int refused_clear_phases[4];
+
+  // a clear and a read of read_addr, presented read_lead clk_div2 edges
+  // after the write, or after its response where read_lead is negative
+  task automatic clear_counter(logic [15:0] addr, logic [15:0] read_addr, int read_lead,
+                               output logic [31:0] data);
+    longint start, read_start;
+    to_div2();
+    start = now;
+    axil_awvalid = 1;
+    axil_awaddr = addr;
+    axil_wvalid = 1;
+    axil_wdata = $urandom;
+    axil_wstrb = 4'($urandom);
+    axil_bready = 1;
+    fork
+      begin
+        while (axil_awvalid || axil_wvalid) begin
+          @(negedge clk_core);
+          if (aw_edge == now) axil_awvalid = 0;
+          if (w_edge == now) axil_wvalid = 0;
+        end
+        while (b_edge <= start) @(negedge clk_core);
+        axil_bready = 0;
+      end
+      begin
+        if (read_lead < 0) while (b_edge <= start) @(negedge clk_core);
+        else repeat (read_lead) to_div2();
+        read_start = now;
+        axil_arvalid = 1;
+        axil_araddr = read_addr;
+        axil_rready = 1;
+        while (axil_arvalid) begin
+          @(negedge clk_core);
+          if (ar_edge == now) axil_arvalid = 0;
+        end
+        while (r_edge <= ar_edge) @(negedge clk_core);
+        axil_rready = 0;
+      end
+    join
+    if (b_resp !== RESP_OKAY) fail($sformatf("clear of %h got response %b", addr, b_resp));
+    if (b_rise <= start) fail($sformatf("no bvalid rise seen for the clear of %h", addr));
+    if (formed_edge <= read_start) fail("no rvalid rise seen for a read");
+
+    // one access at a time: a read taken after the write is answered after it
+    if (ar_edge > aw_edge && formed_edge < b_rise + 8)
+      fail($sformatf("read taken after a clear formed %0d cycles after the write's response", formed_edge - b_rise));
+    data = r_data;
+    check_counter(read_addr, r_data, r_resp);
+    if (addr == A_REFUSED && read_addr == A_REFUSED) begin
+      refused_clear_phases[ph(b_rise)]++;
+      refused_read_from[int'(formed_edge - b_rise - clear_delay(addr, ph(b_rise)))]++;
+    end
+    if (addr == A_LOST && read_addr == A_LOST)
+      lost_read_from[int'(formed_edge - lost_clear_edge)]++;
+  endtask
+
   // enqueue: presents the descriptor until it is taken
   task automatic enqueue(int voq, int cells, logic [30:0] tag = 31'h0);
     to_div2();
@@ -1664,9 +1855,10 @@
     wait_slots(2);
     write_frame_in_guard(32'h0000_0407);
     read_reg(A_LOST, data);
-    if (data[15:0] != 16'(lost_seen))
+    if (data[15:0] != 16'(lost_expected()))
       fail($sformatf("LOST_CELLS %0d, %0d lost cells seen on the lanes", data[15:0], lost_seen));
     $display("resets: %0d cells lost to div2 resets", lost_seen);
+    if (lost_seen == 0) fail("resets: the div2 resets lost no cells");
 
     // div4 reset alone: estimator restarts, a pending swap survives
     for (int phase = 0; phase < 4; phase++) begin
@@ -1675,7 +1867,16 @@
       rst_div4_n = 0;
       div4_assert = now;
       foreach (dests[d]) dests[d].est_unknown = 1;
-      cycles(32);
+      tables.div4_reset();
+
+      // LOST_CELLS clears as usual, REFUSED_LOADS is held at 0
+      fork
+        cycles(32);
+        if (phase < 2) begin
+          cycles(8);
+          clear_write(phase == 0 ? A_LOST : A_REFUSED);
+        end
+      join
       rst_div4_n = 1;
       div4_release = now;
       est_word = 0;
@@ -1688,6 +1889,8 @@
         end
       join
     end
+    counter_read(A_LOST, data);
+    counter_read(A_REFUSED, data);
 
     // core reset alone with a read in flight: the response is held
     for (int phase = 0; phase < 4; phase++) begin
@@ -1864,6 +2067,12 @@
     // cycles end, so the epoch that has just given word 255 is still running
     if (now - est_epoch_first > 16384 - 2000) fail("EPOCH_COUNT read too near the end of an epoch");
     expect_reg(A_EPOCH, 32'(epochs_seen - 1), 32'hFFFF);
+    begin
+      logic [1:0] resp;
+      axi_write(A_EPOCH, 32'h0, 4'hF, resp);
+      if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", A_EPOCH, resp));
+      expect_reg(A_EPOCH, 32'(epochs_seen - 1), 32'hFFFF);
+    end
   endtask
 
   task automatic test_registers();
@@ -1871,6 +2080,9 @@
     logic [1:0] resp;
     all_resets(int'($urandom_range(3)));
     cycles(300);
+
+    // revision B of the 1.3 GHz grade
+    expect_reg(A_ID, 32'h5458_5302);
     expect_reg(A_ID, ID_VALUE);
     expect_reg(A_CONFIG, CONFIG_RESET);
     expect_reg(A_FRAME, FRAME_RESET);
@@ -1898,16 +2110,32 @@
       end
     end
 
-    // read-only registers keep their values
+    // read-only registers keep their values, the two counters clear
     begin
-      logic [15:0] ro[6] = '{A_ID, A_REFUSED, A_LOST, A_DESC_LO, A_DESC_HI, A_EPOCH};
+      logic [15:0] ro[4] = '{A_ID, A_DESC_LO, A_DESC_HI, A_EPOCH};
+      logic [31:0] ahead, after;
       foreach (ro[i]) begin
-        logic [31:0] ahead;
         read_reg(ro[i], ahead);
         axi_write(ro[i], 32'hFFFF_FFFF, 4'hF, resp);
         if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", ro[i], resp));
+        axi_write(ro[i], $urandom, 4'($urandom), resp);
+        if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", ro[i], resp));
         expect_reg(ro[i], ahead);
       end
+      clear_write(A_REFUSED);
+      counter_read(A_REFUSED, after);
+      clear_write(A_LOST);
+      counter_read(A_LOST, after);
+
+      // SLOT_COUNT moves on with the slots alone
+      read_reg(A_SLOT_COUNT, ahead);
+      axi_write(A_SLOT_COUNT, 32'h0, 4'hF, resp);
+      if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", A_SLOT_COUNT, resp));
+      axi_write(A_SLOT_COUNT, 32'hFFFF_FFFF, 4'hF, resp);
+      if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", A_SLOT_COUNT, resp));
+      read_reg(A_SLOT_COUNT, after);
+      if (ahead[15:0] == 0 || 16'(after - ahead) > 16'd2)
+        fail($sformatf("SLOT_COUNT %0d ahead two writes to it and %0d after", ahead[15:0], after[15:0]));
     end
     axi_write(A_STATUS, 32'hFFFF_FEFF, 4'hF, resp);
     expect_reg(A_STATUS, 32'h1);
@@ -1950,6 +2178,12 @@
     cycles(12);
     expect_reg(A_DESC_LO, last_desc[31:0]);
     expect_reg(A_DESC_HI, {16'h0, last_desc[47:32]});
+    axi_write(A_DESC_LO, 32'h0, 4'hF, resp);
+    if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", A_DESC_LO, resp));
+    axi_write(A_DESC_HI, 32'hFFFF_FFFF, 4'hF, resp);
+    if (resp !== RESP_OKAY) fail($sformatf("write to read-only %h got %b", A_DESC_HI, resp));
+    expect_reg(A_DESC_LO, last_desc[31:0]);
+    expect_reg(A_DESC_HI, {16'h0, last_desc[47:32]});
 
     // a div2 reset returns the RW registers to their reset values
     write_reg(A_QUANTUM, 32'h0908_0706);
@@ -2136,7 +2370,7 @@
       div2_hi[$] = now;
       wait_slots(3);
       read_reg(A_LOST, lost);
-      if (lost[15:0] != 16'(lost_seen))
+      if (lost[15:0] != 16'(lost_expected()))
         fail($sformatf("LOST_CELLS %0d, %0d lost cells seen on the lanes", lost[15:0], lost_seen));
     end
     if (lost_seen == 0) fail("churn: the div2 resets lost no cells");
@@ -2160,6 +2394,7 @@
   // a load left pending through one pass of 256 slots of 1,153 cycles, while
   // a new load starts, and is refused, in every clk_div4 cycle
   task automatic test_refusals();
+    logic [31:0] data;
     bring_up(32'h1008_03FF, FRAME_RESET, QUANTUM_RESET);
     make_table(0, 0, 256);
     load_table(-1);
@@ -2181,7 +2416,139 @@
       cycles(40);
       expect_reg(A_REFUSED, 32'(tables.refused));
     end
+
+    // saturated and at rest
+    clear_counter(A_REFUSED, A_REFUSED, -1, data);
+
+    // loads refused at every clk_div4 edge, cleared with the response on
+    // either phase and read from the write's own edge on
+    sched_in_valid = 1;
+    sched_in_first = 1;
+    sched_in_data = tbl_entries[0][63:0];
+    for (int i = 0; i < 20; i++) begin
+      cycles(12 + int'($urandom_range(7)));
+      clear_counter(A_REFUSED, A_REFUSED, i % 5 - 1, data);
+    end
+
+    // back to back: the same counter twice, and each after the other
+    clear_write(A_REFUSED);
+    clear_counter(A_REFUSED, A_REFUSED, -1, data);
+    clear_write(A_REFUSED);
+    clear_counter(A_LOST, A_REFUSED, -1, data);
+    counter_read(A_LOST, data);
+    clear_write(A_LOST);
+    clear_counter(A_REFUSED, A_REFUSED, -1, data);
+    sched_in_valid = 0;
+    sched_in_first = 0;
+    if (refused_clear_phases[0] == 0 || refused_clear_phases[2] == 0)
+      fail("REFUSED_LOADS clears did not have responses on both phases");
+    foreach (refused_read_from[d])
+      $display("refusals: %0d reads formed %0d cycles after the clearing edge", refused_read_from[d], d);
+
+    // at rest below saturation
+    cycles(40);
+    counter_read(A_REFUSED, data);
+    if (data == 0) fail("no refused loads counted ahead a clear at rest");
+    clear_counter(A_REFUSED, A_REFUSED, -1, data);
     expect_reg(A_STATUS, 32'h5, 32'h7);
+
+    refused_div4_resets();
+
+    // a clear that lands in the core reset, which also drops the pending swap
+    refuse_loads(9);
+    cycles(40);
+    counter_read(A_REFUSED, data);
+    if (data == 0) fail("no refused loads counted ahead the core reset");
+    fork
+      core_reset(40);
+      clear_write(A_REFUSED);
+    join
+    $display("refusals: clear of REFUSED_LOADS valid %0d cycles after the core reset pin fell",
+             b_rise - core_assert);
+    cycles(300);
+    counter_read(A_REFUSED, data);
+    counter_read(A_LOST, data);
+  endtask
+
+  task automatic refuse_loads(int n);
+    to_div4();
+    sched_in_valid = 1;
+    sched_in_first = 1;
+    sched_in_data = tbl_entries[0][63:0];
+    repeat (n) to_div4();
+    sched_in_valid = 0;
+    sched_in_first = 0;
+  endtask
+
+  // div4 resets under loads refused at every clk_div4 edge. The count starts
+  // again at the first edge out of reset, which the first reset finds. A
+  // clear that lands in the reset changes nothing, and a later one counts
+  // from its own edge.
+  task automatic refused_div4_resets();
+    int lands[5] = '{-16, -4, 0, 4, 12};
+    longint first_offset = 0;
+    int hits = 0;
+    sched_in_valid = 1;
+    sched_in_first = 1;
+    sched_in_data = tbl_entries[0][63:0];
+    for (int trial = 0; trial <= 5; trial++) begin
+      longint asserted, first, target, last, from, c;
+      logic [31:0] data;
+      logic [1:0] resp;
+      int want;
+      cycles(40);
+      while (ph(now + 1) != 1) @(negedge clk_core);
+      rst_div4_n = 0;
+      asserted = now;
+      div4_assert = now;
+      tables.div4_reset();
+      foreach (dests[d]) dests[d].est_unknown = 1;
+      first = asserted + first_offset;
+      target = trial > 0 ? first + lands[trial - 1] : -1;
+      fork
+        begin
+          cycles(32);
+          rst_div4_n = 1;
+          div4_release = now;
+          est_word = 0;
+          est_epoch_first = -1;
+          est_epoch_lo = now;
+        end
+        // taken on phase 0, so that the response is valid on phase 2
+        if (trial > 0) clear_at(A_REFUSED, target - 4);
+      join
+      cycles(60);
+      axi_read(A_REFUSED, data, resp);
+      last = formed_edge - (ph(formed_edge) == 0 ? 4 : 2);
+      if (resp !== RESP_OKAY || data == 0 || data > 100) begin
+        fail($sformatf("REFUSED_LOADS %0d/%b after a div4 reset", data, resp));
+        continue;
+      end
+      if (trial == 0) begin
+        first_offset = last - 4 * (longint'(data) - 1) - asserted;
+        $display("refusals: counting starts %0d cycles after the div4 reset pin fell", first_offset);
+        if (first_offset < 32 || first_offset > 72)
+          fail($sformatf("refused loads counted from %0d cycles after the div4 reset pin fell", first_offset));
+        continue;
+      end
+      c = b_rise + clear_delay(A_REFUSED, ph(b_rise));
+      from = c > first ? c : first;
+      want = int'((last - from) / 4 + 1);
+      hits += c - first == lands[trial - 1];
+      if (data != want)
+        fail($sformatf("REFUSED_LOADS %0d, expected %0d, with the clear %0d cycles from the first edge out of the div4 reset",
+                       data, want, c - first));
+    end
+    sched_in_valid = 0;
+    sched_in_first = 0;
+    if (hits != 5) fail($sformatf("%0d of 5 clears landed where planned around the div4 reset", hits));
+
+    // the bench's count is taken up again from a clear at rest
+    cycles(40);
+    begin
+      logic [31:0] data;
+      clear_counter(A_REFUSED, A_REFUSED, -1, data);
+    end
   endtask
 
   // LOST_CELLS up to and past saturation: one div2 reset in every slot, in
@@ -2224,7 +2591,7 @@
     logic [31:0] data;
     logic [15:0] want;
     wait_slots(3);
-    want = saturated ? 16'hFFFF : 16'(lost_seen);
+    want = saturated ? 16'hFFFF : 16'(lost_expected());
     read_reg(A_LOST, data);
     if (data !== {16'h0, want})
       fail($sformatf("LOST_CELLS %0d, expected %0d (%0d lost cells seen on the lanes)",
@@ -2252,6 +2619,191 @@
     lost_resets(65536 + 400, 100);
     expect_lost(1);
     $display("lost: %0d cells lost to %0d div2 resets in %0d cycles", lost_seen, lost_pulses, now - start);
+    lost_clears();
+  endtask
+
+  // the hold edge of a div2 reset asserted after edge a, which is the second
+  // clk_div2 edge after the pin falls
+  function automatic longint div2_hold(longint a);
+    longint d = a + 1;
+    while (ph(d) % 2 != 0) d++;
+    return d + 2;
+  endfunction
+
+  // a div2 reset in the picks of a slot, with a clear whose handshakes are
+  // aimed at aim cycles from the edge where the reset takes hold. Up to that
+  // edge the clear is taken, and there it gets no response.
+  int lost_at_hold_clears = 0;
+
+  task automatic lost_clear_pulse(int aim);
+    int ahead[P], lost[P];
+    int planes = 0, want, at, counted = 0;
+    longint asserted, hold, x;
+    bit taken;
+    logic [31:0] data;
+    string counts = "", at_clear = "";
+
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    counter_read(A_LOST, data);
+    if (data == 0) fail("LOST_CELLS reads 0 ahead a clear under traffic");
+    ahead = lost_plane;
+    @(hdr_event);
+    while (now < hdr_time + 56) @(negedge clk_core);
+    asserted = now + 8;
+    hold = div2_hold(asserted);
+    x = hold + aim;
+    fork
+      begin
+        cycles(8);
+        div2_reset_pulse();
+      end
+      begin
+        while (now + 1 < x - 2) @(negedge clk_core);
+        axil_awvalid = 1;
+        axil_awaddr = A_LOST;
+        axil_wvalid = 1;
+        axil_wdata = $urandom;
+        axil_wstrb = 4'($urandom);
+        axil_bready = 1;
+        while (now < x) @(negedge clk_core);
+        axil_awvalid = 0;
+        axil_wvalid = 0;
+        taken = aw_edge == x && w_edge == x;
+        if (taken != (aim <= 0))
+          fail($sformatf("clear aimed %0d cycles from the div2 reset's hold edge %s taken", aim, taken ? "was" : "not"));
+        if (aw_edge > x - 2 && !taken) fail($sformatf("clear aimed at edge %0d taken at %0d", x, aw_edge));
+
+        // no response: the clear starts where it would have become valid
+        while (now < x + 4) @(negedge clk_core);
+        if (taken && b_rise != x + 2) counter_clear(A_LOST, x + 2);
+        if (taken && (aim == 0) != (b_rise < x))
+          fail($sformatf("clear taken %0d cycles from the div2 reset's hold edge %s a response", aim,
+                         aim == 0 ? "got" : "did not get"));
+      end
+    join
+    axil_bready = 0;
+
+    wait_slots(3);
+    at = int'(lost_clear_edge - hold);
+    foreach (lost[p]) begin
+      int here;
+      lost[p] = lost_plane[p] - ahead[p];
+      here = taken && at >= 4 && at < 4 + lost[p];
+      planes += lost[p] > 0;
+      counts = {counts, $sformatf(" %0d", lost[p])};
+      at_clear = {at_clear, $sformatf(" %0d", here)};
+    end
+    counter_read(A_LOST, data);
+    if (planes < 2) fail($sformatf("only %0d planes lost cells to the div2 reset", planes));
+    if (!taken) begin
+      $display("lost: clear aimed %0d cycles from the div2 reset's hold edge not taken, cells lost by plane%s, LOST_CELLS %0d",
+               aim, counts, data);
+      return;
+    end
+
+    // taken at the hold edge, the clear lands on the first cells of the reset
+    counted = lost_counted_at(lost, at);
+    if (aim == 0) begin
+      lost_at_hold_clears++;
+      if (at != 4) fail($sformatf("clear taken at the div2 reset's hold edge clears %0d cycles after it", at));
+      if (counted < 2) fail($sformatf("%0d cells counted at the clearing edge, too few to tell their number", counted));
+    end
+    want = lost_after_clear(lost, at);
+    if (want != lost_expected())
+      fail($sformatf("%0d cells lost to the reset after the clear, %0d on the lanes since it", want, lost_expected()));
+    if (data != want) fail($sformatf("LOST_CELLS %0d after a clear at the div2 reset, expected %0d", data, want));
+    $display("lost: clear taken %0d cycles from the div2 reset's hold edge, clearing edge %0d after it, cells lost by plane%s, counted at the clearing edge by plane%s, LOST_CELLS %0d",
+             aim, at, counts, at_clear, data);
+  endtask
+
+  task automatic lost_clears();
+    logic [31:0] data;
+    logic [1:0] resp;
+
+    // saturated and at rest, then below saturation
+    clear_counter(A_LOST, A_LOST, -1, data);
+    lost_resets(lost_seen + 200, 40);
+    expect_lost(0);
+    clear_counter(A_LOST, A_LOST, -1, data);
+
+    // reads placed from the write's own edge on
+    for (int lead = 0; lead < 4; lead++) begin
+      lost_resets(lost_seen + 1, 4);
+      wait_slots(3);
+      clear_counter(A_LOST, A_LOST, lead, data);
+    end
+
+    // clears aimed around the edge where a div2 reset takes hold
+    for (int i = 0; i < 10; i++) lost_clear_pulse(2 - 2 * (i % 5));
+    if (lost_at_hold_clears != 2) fail($sformatf("%0d clears taken at the div2 reset's hold edge", lost_at_hold_clears));
+
+    // both counters held: a clear of one leaves the other, also back to back
+    load_table(1);
+    cycles(40);
+    if (!tables.pending) fail("the load left no swap pending");
+    refuse_loads(20);
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    clear_counter(A_REFUSED, A_LOST, -1, data);
+    if (data == 0) fail("LOST_CELLS reads 0 ahead a clear of REFUSED_LOADS");
+    counter_read(A_REFUSED, data);
+    refuse_loads(7);
+    cycles(40);
+    clear_counter(A_LOST, A_REFUSED, -1, data);
+    if (data == 0) fail("REFUSED_LOADS reads 0 ahead a clear of LOST_CELLS");
+    counter_read(A_LOST, data);
+
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    clear_write(A_LOST);
+    clear_counter(A_LOST, A_LOST, -1, data);
+    refuse_loads(5);
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    clear_write(A_REFUSED);
+    clear_counter(A_LOST, A_REFUSED, -1, data);
+    counter_read(A_LOST, data);
+    refuse_loads(5);
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    clear_write(A_LOST);
+    clear_counter(A_REFUSED, A_LOST, -1, data);
+    counter_read(A_REFUSED, data);
+
+    // writes to the unmapped indices 13 and 14, whose low three address bits
+    // are those of REFUSED_LOADS and LOST_CELLS, get SLVERR and clear
+    // neither, nor do the cycles after them while the slave holds that index
+    refuse_loads(5);
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    for (int i = 0; i < 2; i++) begin
+      logic [15:0] addr = i == 0 ? 16'h0034 : 16'h0038;
+      axi_write(addr, $urandom, 4'hF, resp);
+      if (resp !== RESP_SLVERR) fail($sformatf("write of %h gave %b, expected SLVERR", addr, resp));
+    end
+    cycles(40);
+    counter_read(A_LOST, data);
+    if (data == 0) fail("LOST_CELLS reads 0 after writes to indices 13 and 14");
+    counter_read(A_REFUSED, data);
+    if (data == 0) fail("REFUSED_LOADS reads 0 after writes to indices 13 and 14");
+    if (!tables.pending) fail("the swap took effect during the refused loads");
+
+    // a clear that lands in the core reset
+    lost_resets(lost_seen + 1, 4);
+    wait_slots(3);
+    counter_read(A_LOST, data);
+    if (data == 0) fail("LOST_CELLS reads 0 ahead the core reset");
+    fork
+      core_reset(40);
+      clear_write(A_LOST);
+    join
+    $display("lost: clear of LOST_CELLS valid %0d cycles after the core reset pin fell", b_rise - core_assert);
+    cycles(300);
+    counter_read(A_LOST, data);
+    counter_read(A_REFUSED, data);
+    foreach (lost_read_from[d])
+      $display("lost: %0d reads formed %0d cycles after the clearing edge", lost_read_from[d], d);
   endtask
 
   // LAST_DESC pairs under enqueues at the full acceptance rate
@@ -2482,7 +3034,10 @@
     longint limit;
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-    for (int p = 0; p < P; p++) meas_cells[p] = 0;
+    for (int p = 0; p < P; p++) begin
+      meas_cells[p] = 0;
+      lost_plane[p] = 0;
+    end
     for (int v = 0; v < VOQS; v++) begin
       pb_head[v] = 0;
       pb_tail[v] = 0;

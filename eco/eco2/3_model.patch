--- a/model/txs_model_pkg.sv
+++ b/model/txs_model_pkg.sv
@@ -18,13 +18,15 @@
   localparam logic [15:0] A_DESC_HI = 16'h24;
   localparam logic [15:0] A_EPOCH = 16'h28;
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
   localparam logic [31:0] CONFIG_RESET = 32'h1008_0020;
   localparam logic [31:0] FRAME_RESET = 32'h0000_04FF;
   localparam logic [31:0] QUANTUM_RESET = 32'h0101_0101;
   localparam logic [31:0] CONFIG_MASK = 32'h1F0F_03FF;
   localparam logic [31:0] FRAME_MASK = 32'h0000_0FFF;
 
+  localparam int COUNT_MAX = 65535;
+
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
 
@@ -37,6 +39,45 @@
     return addr >= A_STATUS && addr <= A_EPOCH;
   endfunction
 
+  // counters that a write clears
+  function automatic bit reg_clears(logic [15:0] addr);
+    return addr == A_REFUSED || addr == A_LOST;
+  endfunction
+
+  // core cycles from the clk_div2 edge where a clearing write's response is
+  // valid, at the given frame phase, to the edge where the counter clears
+  function automatic int clear_delay(logic [15:0] addr, int response_phase);
+    if (addr == A_LOST) return 2;
+    return addr == A_REFUSED && response_phase == 2 ? 2 : 0;
+  endfunction
+
+  // lost cells of one div2 reset counted at a core edge, numbered from the
+  // clk_div2 edge where the reset takes hold; plane p counts its lost[p]
+  // cells at edges 4, 5 and on
+  function automatic int lost_counted_at(int lost[PLANES], int at);
+    int n = 0;
+    foreach (lost[p]) n += at >= 4 && at < 4 + lost[p];
+    return n;
+  endfunction
+
+  // LOST_CELLS after a clear at edge clear_at, with the cells of that reset
+  // alone. The clearing edge loads the cells counted at it and drops the
+  // earlier ones.
+  function automatic int lost_after_clear(int lost[PLANES], int clear_at);
+    int count = 0;
+    int last = 4;
+    foreach (lost[p]) if (4 + lost[p] > last) last = 4 + lost[p];
+    for (int at = clear_at; at < last; at++) begin
+      if (at == clear_at) count = lost_counted_at(lost, at);
+      else count += lost_counted_at(lost, at);
+    end
+    return count;
+  endfunction
+
+  function automatic int saturate(longint count);
+    return count > COUNT_MAX ? COUNT_MAX : int'(count);
+  endfunction
+
   function automatic logic [31:0] reg_rw_mask(logic [15:0] addr);
     case (addr)
       A_CONFIG: return CONFIG_MASK;
@@ -375,11 +416,17 @@
 
     function void div4_reset();
       load_pos = -1;
+      refused = 0;
+    endfunction
+
+    // a clear of REFUSED_LOADS at a clk_div4 edge, ahead of that edge's word
+    function void clear_refused();
+      refused = 0;
     endfunction
 
     function void word(bit first, logic [63:0] data, longint now);
       if (first) load_pos = pending ? -2 : 0;
-      if (first && pending && refused < 65535) refused++;
+      if (first && pending && refused < COUNT_MAX) refused++;
       if (load_pos < 0) return;
       table_words[1 - active][load_pos / 2][64 * (load_pos % 2) +: 64] = data;
       load_pos++;

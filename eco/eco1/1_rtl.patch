--- a/rtl/txs_axil.sv
+++ b/rtl/txs_axil.sv
@@ -85,6 +85,9 @@
   logic        cfg_enable;
   logic        cfg_clk;
   logic [31:0] read_value;
+  logic        read_ok;
+  logic        load_held_desc;
+  logic [15:0] held_desc_high;
 
   // one access at a time, reads and writes taking turns when both wait
   assign idle = ~(ar_wait | read_pending | axil_rvalid | write_active | axil_bvalid);
@@ -266,7 +269,7 @@
       REG_LOST_CELLS: read_value = {16'b0, lost_cells};
       REG_SLOT_COUNT: read_value = {16'b0, slot_count};
       REG_LAST_DESC_LO: read_value = last_desc[31:0];
-      REG_LAST_DESC_HI: read_value = {16'b0, last_desc[47:32]};
+      REG_LAST_DESC_HI: read_value = {16'b0, held_desc_high};
       REG_EPOCH_COUNT: read_value = {16'b0, epoch_count};
       default: read_value = '0;
     endcase
@@ -274,6 +277,20 @@
 
   // everything from STATUS up is held by the core or div4 domain
   assign read_blocked = rst_core_div2 & (read_index >= REG_STATUS);
+  assign read_ok = read_mapped & ~read_blocked;
+
+  // LAST_DESC_HI returns the high half of the descriptor whose low half the
+  // last OKAY LAST_DESC_LO read returned, so that the pair is never torn by an
+  // acceptance between the two reads
+  assign load_held_desc = read_pending & read_ok & (read_index == REG_LAST_DESC_LO);
+
+  always_ff @(posedge clk) begin
+    if (rst_div2) begin
+      held_desc_high <= '0;
+    end else if (load_held_desc) begin
+      held_desc_high <= last_desc[47:32];
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst_div2) begin
@@ -288,8 +305,8 @@
       end
 
       if (read_pending) begin
-        axil_rdata <= (read_mapped && !read_blocked) ? read_value : '0;
-        axil_rresp <= (read_mapped && !read_blocked) ? RESP_OKAY : RESP_SLVERR;
+        axil_rdata <= read_ok ? read_value : '0;
+        axil_rresp <= read_ok ? RESP_OKAY : RESP_SLVERR;
       end
     end
   end

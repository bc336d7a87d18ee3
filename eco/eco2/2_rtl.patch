--- a/rtl/sayama_txs.sv
+++ b/rtl/sayama_txs.sv
@@ -110,6 +110,8 @@
   logic [15:0] slot_count;
   logic [15:0] epoch_count;
   logic [47:0] last_desc;
+  logic        refused_clear;
+  logic        write_lost;
 
   txs_axil u_axil (
     .clk                (div2_clk),
@@ -149,7 +151,9 @@
     .lost_cells         (lost_cells),
     .slot_count         (slot_count),
     .epoch_count        (epoch_count),
-    .last_desc          (last_desc)
+    .last_desc          (last_desc),
+    .refused_clear      (refused_clear),
+    .write_lost         (write_lost)
   );
 
   // bank access frame
@@ -259,6 +263,7 @@
     .tbl_swap_toggle    (tbl_swap_toggle),
     .cell_lost          (cell_lost),
     .lost_cells         (lost_cells),
+    .write_lost         (write_lost),
     .slot_count         (slot_count),
     .slot_switch        (slot_switch),
     .guard_start        (guard_start),
@@ -308,6 +313,7 @@
     .swap_pending        (swap_pending),
     .tbl_swap_toggle     (tbl_swap_toggle),
     .refused_loads       (refused_loads),
+    .refused_clear       (refused_clear),
     .epoch_count         (epoch_count)
   );
 
--- a/rtl/txs_axil.sv
+++ b/rtl/txs_axil.sv
@@ -36,7 +36,9 @@
   input  logic [15:0] lost_cells,
   input  logic [15:0] slot_count,
   input  logic [15:0] epoch_count,
-  input  logic [47:0] last_desc
+  input  logic [47:0] last_desc,
+  output logic        refused_clear,
+  output logic        write_lost
 );
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
@@ -54,7 +56,7 @@
   localparam logic [3:0] REG_LAST_DESC_HI = 4'd9;
   localparam logic [3:0] REG_EPOCH_COUNT = 4'd10;
 
-  localparam logic [31:0] ID_VALUE = 32'h5458_5301;
+  localparam logic [31:0] ID_VALUE = 32'h5458_5302;
 
   logic        idle;
   logic        write_request;
@@ -203,6 +205,24 @@
     end
   end
 
+  // counter clears
+  // A write of REFUSED_LOADS or LOST_CELLS is decoded in the cycle before its
+  // response, leaving out address bit 5, since write_mapped already excludes
+  // indices 13 and 14. The REFUSED_LOADS clear is held for a second cycle,
+  // so that exactly one clk_div4 edge takes it; the register has no reset, so
+  // a write that a div2 reset abandons at its response still clears.
+  logic write_refused;
+  logic refused_clear_held;
+
+  assign write_refused = write_go & write_mapped & (write_index[2:0] == 3'd5);
+  assign write_lost = write_go & write_mapped & (write_index[2:0] == 3'd6);
+
+  always_ff @(posedge clk) begin
+    refused_clear_held <= write_refused;
+  end
+
+  assign refused_clear = write_refused | refused_clear_held;
+
   // configuration registers
   assign write_config = write_go & write_mapped & (write_index == REG_CONFIG);
   assign write_frame = write_go & write_mapped & (write_index == REG_FRAME);
--- a/rtl/txs_estimator.sv
+++ b/rtl/txs_estimator.sv
@@ -20,6 +20,7 @@
   input  logic         swap_pending,
   input  logic         tbl_swap_toggle,
   output logic [15:0]  refused_loads,
+  input  logic         refused_clear,
   output logic [15:0]  epoch_count
 );
 
@@ -133,6 +134,11 @@
         end
       end
     end
+
+    // a clear takes the count of its own edge, a load refused there or none
+    if (refused_clear) begin
+      refused_loads <= {15'd0, load_start && swap_pending && !reset};
+    end
   end
 
   // the entry address steps on each even word
--- a/rtl/txs_sequencer.sv
+++ b/rtl/txs_sequencer.sv
@@ -21,6 +21,7 @@
   output logic                    tbl_swap_toggle,
   input  logic [NUM_PLANES-1:0]   cell_lost,
   output logic [15:0]             lost_cells,
+  input  logic                    write_lost,
   output logic [15:0]             slot_count,
   output logic                    slot_switch,
   output logic                    guard_start,
@@ -558,13 +559,31 @@
     end
   end
 
+  // clear from the register slave
+  // The write is high for one clk_div2 cycle. lost_clear_hold_n, the
+  // crossing register, sits on the late branch of the core tree with the
+  // other registers that take data from clk_div2; it holds the complement of
+  // the write from the end of that cycle's even phase to the end of the next
+  // clk_div2 cycle's even phase. lost_clear is then high for the cycle that
+  // ends at the following clk_div2 edge, where the count restarts from the
+  // cells counted at that edge. The copy for the slave moves only at the
+  // other edges. Neither register has a reset, so a write that a div2 reset
+  // abandons at its response still clears.
+  logic lost_clear_hold_n;
+  logic lost_clear;
+
+  always_ff @(posedge core_clk) begin
+    lost_clear_hold_n <= ~((write_lost & ~frame_phase[0]) | (~lost_clear_hold_n & frame_phase[0]));
+    lost_clear <= ~lost_clear_hold_n & ~frame_phase[0];
+  end
+
   always_ff @(posedge core_clk) begin
     if (rst_core) begin
       lost_burst <= 4'd0;
     end else begin
       lost_burst <= lost_burst_next;
     end
-    lost_total <= lost_total_next;
+    lost_total <= lost_clear ? {12'd0, lost_burst} : lost_total_next;
   end
 
   // slot number on the lanes, the one before the staged slot

diff -ruN a/rtl/saddleback.sv b/rtl/saddleback.sv
--- a/rtl/saddleback.sv
+++ b/rtl/saddleback.sv
@@ -66,9 +66,10 @@
   logic              evt_early_start;
   logic              evt_dropped;
   logic              evt_fill_error;
-  logic [2:0]        event_delay1;
-  logic [2:0]        event_delay2;
-  logic [2:0]        event_held;
+  logic              evt_spill_wait;
+  logic [3:0]        event_delay1;
+  logic [3:0]        event_delay2;
+  logic [3:0]        event_held;
   logic [2:0]        epoch;
 
   logic              block_valid;
@@ -180,10 +181,10 @@
   // events held for two core cycles so that a clk_axi edge sees them
   always_ff @(posedge clk) begin
     if (rst) begin
-      event_delay1 <= 3'd0;
-      event_delay2 <= 3'd0;
+      event_delay1 <= 4'd0;
+      event_delay2 <= 4'd0;
     end else begin
-      event_delay1 <= {evt_fill_error, evt_dropped, evt_early_start};
+      event_delay1 <= {evt_spill_wait, evt_fill_error, evt_dropped, evt_early_start};
       event_delay2 <= event_delay1;
     end
   end
@@ -220,6 +221,7 @@
     .evt_early_start  (event_held[0]),
     .evt_dropped      (event_held[1]),
     .evt_fill_error   (event_held[2]),
+    .evt_spill_wait   (event_held[3]),
     .epoch            (epoch)
   );
 
@@ -439,7 +441,8 @@
     .fill_data      (fill_data),
     .fill_index     (fill_index),
     .epoch          (epoch),
-    .evt_fill_error (evt_fill_error)
+    .evt_fill_error (evt_fill_error),
+    .evt_spill_wait (evt_spill_wait)
   );
 
   sb_output u_output (
diff -ruN a/rtl/sb_line_store.sv b/rtl/sb_line_store.sv
--- a/rtl/sb_line_store.sv
+++ b/rtl/sb_line_store.sv
@@ -32,6 +32,7 @@
   input  logic [15:0]  fill_index,
 
   output logic         evt_fill_error,
+  output logic         evt_spill_wait,
   output logic [2:0]   epoch
 );
 
@@ -188,6 +189,9 @@
   assign pack_spill = pack_done && pack_has_tail && !to_queue;
   assign pack_entry = {5'd0, epoch, pack_parity, pack_index, pack_tail};
 
+  // a group with a tail held behind a spilled tail that the port has not taken
+  assign evt_spill_wait = pack_valid && pack_has_tail && !to_queue && skid_valid;
+
   // the slot may be written while the tail still waits for room
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/sb_regs.sv b/rtl/sb_regs.sv
--- a/rtl/sb_regs.sv
+++ b/rtl/sb_regs.sv
@@ -31,6 +31,7 @@
   input  logic        evt_early_start,
   input  logic        evt_dropped,
   input  logic        evt_fill_error,
+  input  logic        evt_spill_wait,
   input  logic [2:0]  epoch
 );
 
@@ -67,8 +68,8 @@
   logic [13:0] height_merged;
   logic [12:0] chroma_qp;
   logic [31:0] chroma_qp_merged;
-  logic [2:0]  status;
-  logic [2:0]  status_clear;
+  logic [3:0]  status;
+  logic [3:0]  status_clear;
   logic [31:0] scratch;
   logic [31:0] read_value;
   logic        settings_write;
@@ -168,7 +169,7 @@
 
   assign pic_size = {2'd0, cfg_height, 2'd0, cfg_width};
   assign chroma_qp = {cfg_cr_qp_offset, 3'd0, cfg_cb_qp_offset};
-  assign status_clear = (write_now && aw_addr == ADDR_STATUS) ? (w_data[2:0] & {3{w_strb[0]}}) : 3'd0;
+  assign status_clear = (write_now && aw_addr == ADDR_STATUS) ? (w_data[3:0] & {4{w_strb[0]}}) : 4'd0;
 
   // a staged set ignores writes, so the core never takes it half written
   assign settings_write = write_now && !stage_valid;
@@ -218,9 +219,9 @@
   // sticky status, an event wins over a clear
   always_ff @(posedge clk_axi) begin
     if (axi_rst) begin
-      status <= 3'd0;
+      status <= 4'd0;
     end else begin
-      status <= (status & ~status_clear) | {evt_fill_error, evt_dropped, evt_early_start};
+      status <= (status & ~status_clear) | {evt_spill_wait, evt_fill_error, evt_dropped, evt_early_start};
     end
   end
 
@@ -230,7 +231,7 @@
       ADDR_ID:        read_value = ID_VALUE;
       ADDR_PIC_SIZE:  read_value = pic_size;
       ADDR_CHROMA_QP: read_value = {19'd0, chroma_qp};
-      ADDR_STATUS:    read_value = {29'd0, status};
+      ADDR_STATUS:    read_value = {28'd0, status};
       ADDR_EPOCH:     read_value = {29'd0, epoch};
       ADDR_SCRATCH:   read_value = scratch;
       ADDR_STAGE:     read_value = {31'd0, stage_valid};

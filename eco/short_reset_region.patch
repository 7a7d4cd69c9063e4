diff -ruN a/rtl/sb_edge_store.sv b/rtl/sb_edge_store.sv
--- a/rtl/sb_edge_store.sv
+++ b/rtl/sb_edge_store.sv
@@ -34,20 +34,25 @@
   logic [1:0] area_luma_bs [4][8];
   logic       area_chroma_bs [4][8];
 
-  // writes
+  // A region's QP and disable flag are written by its first block in port order, the top left
+  // one in a half and the top one in a column area. Blocks arrive in raster order, so that block is
+  // real wherever the region holds a real block, and filler blocks that complete the region leave
+  // the real blocks' values in place.
   always_ff @(posedge clk) begin
     for (int i = 0; i < 2; i++) begin
       if (write_lane[i]) begin
         if (write_comp[i] == 2'd0) begin
           if (write_held[i]) begin
-            area_qp[write_area[i]][write_by[i][3:1]] <= write_qp[i];
-            area_disable[write_area[i]][write_by[i][3:1]] <= write_disable[i];
             if (!write_by[i][0]) begin
+              area_qp[write_area[i]][write_by[i][3:1]] <= write_qp[i];
+              area_disable[write_area[i]][write_by[i][3:1]] <= write_disable[i];
               area_luma_bs[write_area[i]][write_by[i][3:1]] <= write_bs[i];
             end
           end else begin
-            half_qp[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_qp[i];
-            half_disable[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_disable[i];
+            if (!write_by[i][0] && !write_bx[i][0]) begin
+              half_qp[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_qp[i];
+              half_disable[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_disable[i];
+            end
             if (!write_by[i][0]) begin
               half_luma_bs[write_area[i][0]][{write_by[i][3:1], write_bx[i]}] <= write_bs[i];
             end
diff -ruN a/rtl/sb_regs.sv b/rtl/sb_regs.sv
--- a/rtl/sb_regs.sv
+++ b/rtl/sb_regs.sv
@@ -119,18 +119,27 @@
     end
   end
 
-  // ready and valid flops also see the raw port reset
+  // The readies take the raw port reset, so that no transfer completes while the logic behind
+  // them is in reset, and they can rise at R. The response valids take the raw and the registered
+  // reset, so that an access taken at or before E, which the registered reset clears, is never
+  // answered, also after a reset of one cycle.
   always_ff @(posedge clk_axi) begin
     if (!s_axi_aresetn) begin
       s_axi_awready <= 1'b0;
       s_axi_wready  <= 1'b0;
       s_axi_arready <= 1'b0;
-      s_axi_bvalid  <= 1'b0;
-      s_axi_rvalid  <= 1'b0;
     end else begin
       s_axi_awready <= !(aw_take || (aw_full && !write_now));
       s_axi_wready  <= !(w_take || (w_full && !write_now));
       s_axi_arready <= !(ar_take || (ar_full && !read_now));
+    end
+  end
+
+  always_ff @(posedge clk_axi) begin
+    if (!s_axi_aresetn || axi_rst) begin
+      s_axi_bvalid  <= 1'b0;
+      s_axi_rvalid  <= 1'b0;
+    end else begin
       if (write_now) begin
         s_axi_bvalid <= 1'b1;
       end else if (b_done) begin

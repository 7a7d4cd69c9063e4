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
diff -ruN a/tb/saddleback_tb.sv b/tb/saddleback_tb.sv
--- a/tb/saddleback_tb.sv
+++ b/tb/saddleback_tb.sv
@@ -20,6 +20,7 @@
   localparam int SPILL_WAIT_SETTLE = 8;
   localparam int STOP_CYCLES = 200;
   localparam int SINGLE_HOLD_WINDOW = 16;
+  localparam int SHORT_RESET_WAIT = 16;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PIC_SIZE = 12'h004;
@@ -1147,6 +1148,55 @@
     end
   end
 
+  // An AXI reset aborts every access in progress, one taken at its first edge included, so a response
+  // may only answer an access taken at an earlier edge and not aborted since.
+  initial begin
+    int write_addresses;
+    int write_data;
+    int reads;
+    bit stray_write;
+    bit stray_read;
+    write_addresses = 0;
+    write_data = 0;
+    reads = 0;
+    stray_write = 1'b0;
+    stray_read = 1'b0;
+    forever begin
+      axi_edge();
+      if (checks_on && s_axi_bvalid === 1'b1 && (write_addresses == 0 || write_data == 0) && !stray_write) begin
+        report_error($sformatf("AXI write response with no write outstanding (%0d addresses, %0d data)",
+                               write_addresses, write_data));
+      end
+      if (checks_on && s_axi_rvalid === 1'b1 && reads == 0 && !stray_read) begin
+        report_error("AXI read response with no read outstanding");
+      end
+      stray_write = s_axi_bvalid === 1'b1 && (write_addresses == 0 || write_data == 0);
+      stray_read = s_axi_rvalid === 1'b1 && reads == 0;
+
+      if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && write_addresses > 0 && write_data > 0) begin
+        write_addresses--;
+        write_data--;
+      end
+      if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && reads > 0) begin
+        reads--;
+      end
+      if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
+        write_addresses++;
+      end
+      if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
+        write_data++;
+      end
+      if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+        reads++;
+      end
+      if (s_axi_aresetn !== 1'b1) begin
+        write_addresses = 0;
+        write_data = 0;
+        reads = 0;
+      end
+    end
+  end
+
   // no handshake while a port is in reset
   initial begin
     bit core_reset_seen;
@@ -1466,6 +1516,365 @@
     wait_case_done();
     start_case("small");
     wait_case_done();
+    run_reset_axi_short();
+  endtask
+
+  // The readies come from flops, so once seen high after an edge they hold until the next one.
+  task automatic wait_axi_ready(input bit address, input bit data, input bit read);
+    int waited;
+    waited = 0;
+    axi_edge();
+    #(drive_ns);
+    while ((address && s_axi_awready !== 1'b1) || (data && s_axi_wready !== 1'b1)
+           || (read && s_axi_arready !== 1'b1)) begin
+      axi_edge();
+      #(drive_ns);
+      waited++;
+      if (waited > AXI_TIMEOUT) begin
+        fatal("AXI readies never high together");
+      end
+    end
+  endtask
+
+  // address and data offered together until both are taken, the response left to the caller
+  task automatic axi_offer_write(input logic [11:0] address, input logic [31:0] data, input string what);
+    int waited;
+    bit address_taken;
+    bit data_taken;
+    axi_edge();
+    #(drive_ns);
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    waited = 0;
+    while (s_axi_awvalid || s_axi_wvalid) begin
+      axi_edge();
+      address_taken = s_axi_awvalid && s_axi_awready;
+      data_taken = s_axi_wvalid && s_axi_wready;
+      #(drive_ns);
+      if (address_taken) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+      waited++;
+      if (waited > SHORT_RESET_WAIT) begin
+        fatal($sformatf("%s: write of 0x%08h to 0x%03h not taken", what, data, address));
+      end
+    end
+  endtask
+
+  // The reset was driven low ahead of edge E and the caller stands just after E. It is released so that
+  // R, the first edge that samples it high, is E + length.
+  task automatic axi_reset_release(input int length);
+    repeat (length - 1) begin
+      axi_edge();
+      #(drive_ns);
+    end
+    s_axi_aresetn = 1'b1;
+  endtask
+
+  // no response from R on, with both response readies high
+  task automatic expect_no_response(input string what);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    repeat (SHORT_RESET_WAIT) begin
+      axi_edge();
+      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
+        report_error($sformatf("%s: bvalid %b rvalid %b with no access taken since the reset", what, s_axi_bvalid,
+                               s_axi_rvalid));
+      end
+    end
+    #(drive_ns);
+    s_axi_bready = 1'b0;
+    s_axi_rready = 1'b0;
+  endtask
+
+  // a write whose address and data are both taken at E
+  task automatic short_reset_write_at_entry(input int length);
+    string what;
+    what = $sformatf("AXI reset of %0d clk_axi cycles, write taken at E", length);
+    wait_axi_ready(1'b1, 1'b1, 1'b0);
+    s_axi_awaddr = ADDR_SCRATCH;
+    s_axi_wdata = 32'h5a5a_5a5a;
+    s_axi_wstrb = 4'hf;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_aresetn = 1'b0;
+    axi_edge();
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1) begin
+      report_error($sformatf("%s: awready %b wready %b at E", what, s_axi_awready, s_axi_wready));
+    end
+    #(drive_ns);
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    axi_reset_release(length);
+    expect_no_response(what);
+    software_after_axi_reset();
+    expect_register(ADDR_SCRATCH, 32'd0, what);
+  endtask
+
+  // valids as they stand until both are taken, then the response
+  task automatic axi_finish_write(input string what);
+    int waited;
+    bit address_taken;
+    bit data_taken;
+    bit answered;
+    s_axi_bready = 1'b1;
+    answered = 1'b0;
+    waited = 0;
+    while (!answered) begin
+      axi_edge();
+      answered = !s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1;
+      address_taken = s_axi_awvalid && s_axi_awready;
+      data_taken = s_axi_wvalid && s_axi_wready;
+      #(drive_ns);
+      if (address_taken) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+      waited++;
+      if (waited > SHORT_RESET_WAIT) begin
+        fatal($sformatf("%s: write not answered", what));
+      end
+    end
+    s_axi_bready = 1'b0;
+  endtask
+
+  // Only the address is taken at E. Data offered after R starts a write of its own, which waits for a
+  // new address.
+  task automatic short_reset_address_at_entry(input int length);
+    string what;
+    bit data_taken;
+    what = $sformatf("AXI reset of %0d clk_axi cycles, write address taken at E and data after R", length);
+    wait_axi_ready(1'b1, 1'b0, 1'b0);
+    s_axi_awaddr = ADDR_SCRATCH;
+    s_axi_awvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_aresetn = 1'b0;
+    axi_edge();
+    if (s_axi_awready !== 1'b1) begin
+      report_error($sformatf("%s: awready %b at E", what, s_axi_awready));
+    end
+    #(drive_ns);
+    s_axi_awvalid = 1'b0;
+    axi_reset_release(length);
+    axi_edge();
+    #(drive_ns);
+    software_after_axi_reset();
+
+    // data alone
+    s_axi_wdata = 32'h5a5a_5a5a;
+    s_axi_wstrb = 4'hf;
+    s_axi_wvalid = 1'b1;
+    repeat (SHORT_RESET_WAIT) begin
+      axi_edge();
+      if (s_axi_bvalid !== 1'b0) begin
+        report_error($sformatf("%s: write response before a new address", what));
+      end
+      data_taken = s_axi_wvalid && s_axi_wready;
+      #(drive_ns);
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+    end
+
+    // a new address completes the write
+    s_axi_awaddr = ADDR_SCRATCH;
+    s_axi_awvalid = 1'b1;
+    axi_finish_write(what);
+    expect_register(ADDR_SCRATCH, 32'h5a5a_5a5a, what);
+  endtask
+
+  // a read whose address is taken at E
+  task automatic short_reset_read_at_entry(input int length);
+    string what;
+    what = $sformatf("AXI reset of %0d clk_axi cycles, read taken at E", length);
+    wait_axi_ready(1'b0, 1'b0, 1'b1);
+    s_axi_araddr = ADDR_ID;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b1;
+    s_axi_aresetn = 1'b0;
+    axi_edge();
+    if (s_axi_arready !== 1'b1) begin
+      report_error($sformatf("%s: arready %b at E", what, s_axi_arready));
+    end
+    #(drive_ns);
+    s_axi_arvalid = 1'b0;
+    axi_reset_release(length);
+    expect_no_response(what);
+    software_after_axi_reset();
+    expect_register(ADDR_ID, ID_VALUE, what);
+  endtask
+
+  // A second write is taken while the first one's response waits for bready, and the reset comes with
+  // every valid low.
+  task automatic short_reset_response_waiting(input int length);
+    string what;
+    int waited;
+    what = $sformatf("AXI reset of %0d clk_axi cycles, response waiting and a second write taken", length);
+    s_axi_bready = 1'b0;
+    axi_offer_write(ADDR_SCRATCH, 32'h0f0f_0f0f, what);
+    waited = 0;
+    while (s_axi_bvalid !== 1'b1) begin
+      axi_edge();
+      #(drive_ns);
+      waited++;
+      if (waited > SHORT_RESET_WAIT) begin
+        fatal($sformatf("%s: no response to the first write", what));
+      end
+    end
+    axi_offer_write(ADDR_SCRATCH, 32'h5a5a_5a5a, what);
+    repeat (2) begin
+      axi_edge();
+      #(drive_ns);
+    end
+    if (s_axi_bvalid !== 1'b1) begin
+      fatal($sformatf("%s: the first response no longer waits", what));
+    end
+    s_axi_aresetn = 1'b0;
+    axi_edge();
+    #(drive_ns);
+    axi_reset_release(length);
+    expect_no_response(what);
+    software_after_axi_reset();
+    expect_register(ADDR_SCRATCH, 32'd0, what);
+  endtask
+
+  // A read response completes at E. A write and a read offered from the edge after E on must be taken
+  // at the edge after R and answered.
+  task automatic short_reset_exit(input int length);
+    string what;
+    int waited;
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit write_done;
+    bit read_done;
+    logic [31:0] value;
+    logic [31:0] data;
+    what = $sformatf("AXI reset of %0d clk_axi cycles, accesses offered through it", length);
+    value = 32'h0c0f_fee0 + length;
+
+    // read response waiting at E
+    wait_axi_ready(1'b0, 1'b0, 1'b1);
+    s_axi_araddr = ADDR_ID;
+    s_axi_arvalid = 1'b1;
+    s_axi_rready = 1'b0;
+    axi_edge();
+    #(drive_ns);
+    s_axi_arvalid = 1'b0;
+    waited = 0;
+    while (s_axi_rvalid !== 1'b1) begin
+      axi_edge();
+      #(drive_ns);
+      waited++;
+      if (waited > SHORT_RESET_WAIT) begin
+        fatal($sformatf("%s: no read response before the reset", what));
+      end
+    end
+    s_axi_rready = 1'b1;
+    s_axi_aresetn = 1'b0;
+    axi_edge();
+    if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== ID_VALUE) begin
+      report_error($sformatf("%s: read response at E: rvalid %b data 0x%08h", what, s_axi_rvalid, s_axi_rdata));
+    end
+    #(drive_ns);
+
+    // a write and a read wait through the reset
+    s_axi_awaddr = ADDR_SCRATCH;
+    s_axi_wdata = value;
+    s_axi_wstrb = 4'hf;
+    s_axi_araddr = ADDR_ID;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = 1'b1;
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    axi_reset_release(length);
+    axi_edge();
+    #(drive_ns);
+    software_after_axi_reset();
+
+    // first edge after R
+    axi_edge();
+    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_arready !== 1'b1) begin
+      report_error($sformatf("%s: awready %b wready %b arready %b at the edge after R", what, s_axi_awready,
+                             s_axi_wready, s_axi_arready));
+    end
+    write_done = 1'b0;
+    read_done = 1'b0;
+    data = '0;
+    waited = 0;
+    forever begin
+      if (!s_axi_awvalid && !s_axi_wvalid && s_axi_bvalid === 1'b1) begin
+        write_done = 1'b1;
+      end
+      if (!s_axi_arvalid && s_axi_rvalid === 1'b1) begin
+        read_done = 1'b1;
+        data = s_axi_rdata;
+      end
+      address_taken = s_axi_awvalid && s_axi_awready;
+      data_taken = s_axi_wvalid && s_axi_wready;
+      read_taken = s_axi_arvalid && s_axi_arready;
+      #(drive_ns);
+      if (address_taken) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (read_taken) begin
+        s_axi_arvalid = 1'b0;
+      end
+      if (write_done) begin
+        s_axi_bready = 1'b0;
+      end
+      if (read_done) begin
+        s_axi_rready = 1'b0;
+      end
+      if (write_done && read_done) begin
+        break;
+      end
+      waited++;
+      if (waited > SHORT_RESET_WAIT) begin
+        fatal($sformatf("%s: write or read after the reset not answered", what));
+      end
+      axi_edge();
+    end
+    if (data !== ID_VALUE) begin
+      report_error($sformatf("%s: ID read after the reset returned 0x%08h", what, data));
+    end
+    expect_register(ADDR_SCRATCH, value, what);
+  endtask
+
+  // AXI resets of one to three clk_axi cycles meet accesses at E and R while the decoder streams, and the
+  // picture in flight keeps its settings.
+  task automatic run_reset_axi_short();
+    sao_ready_percent = 50;
+    start_case("small");
+    wait_until_accepted(64);
+    axi_lock();
+    for (int length = 1; length <= 3; length++) begin
+      $display("AXI resets of %0d clk_axi cycles from cycle %0d, decoder block %0d of %0d, SAO block %0d of %0d",
+               length, cycle, dec_next, stream_end, sao_next, expected_end);
+      short_reset_write_at_entry(length);
+      short_reset_address_at_entry(length);
+      short_reset_read_at_entry(length);
+      short_reset_response_waiting(length);
+      short_reset_exit(length);
+    end
+    if (sao_next >= expected_end) begin
+      report_error("short AXI resets: the picture was complete before the last reset");
+    end
+    axi_unlock();
+    wait_case_done();
   endtask
 
   task automatic run_spill();
@@ -1898,6 +2307,25 @@
     write_register(ADDR_STATUS, 32'h2);
     expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing bit 1");
     axi_unlock();
+    run_filler_region();
+  endtask
+
+  // Fillers complete the luma 8x8 regions below the last real blocks, whose top edges must still be
+  // filtered with the real blocks' QP and disable flag: one region of a half in filler_region, and
+  // every region of a block row, the held column's area included, in filler_row.
+  string filler_cases [2] = '{"filler_region", "filler_row"};
+
+  task automatic run_filler_region();
+    sao_ready_percent = 80;
+    foreach (filler_cases[index]) begin
+      start_case(filler_cases[index]);
+      wait_case_done();
+      axi_lock();
+      expect_register(ADDR_STATUS, 32'h1, "STATUS after fillers completed a region");
+      write_register(ADDR_STATUS, 32'h1);
+      expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing bit 0");
+      axi_unlock();
+    end
   endtask
 
   task automatic run_regs();
@@ -2627,9 +3055,11 @@
       "b2b": run_b2b();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
+      "reset_axi_short": run_reset_axi_short();
       "spill": run_spill();
       "flat": run_flat();
       "errors": run_errors();
+      "filler_region": run_filler_region();
       "regs": run_regs();
       "backpressure": run_backpressure();
       "workload": run_workload();

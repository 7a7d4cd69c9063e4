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
diff -ruN a/tb/saddleback_tb.sv b/tb/saddleback_tb.sv
--- a/tb/saddleback_tb.sv
+++ b/tb/saddleback_tb.sv
@@ -17,6 +17,9 @@
   localparam int POLL_LIMIT = 64;
   localparam int TAKE_CYCLES = 16;
   localparam int COLLISION_LEAD = 5;
+  localparam int SPILL_WAIT_SETTLE = 8;
+  localparam int STOP_CYCLES = 200;
+  localparam int SINGLE_HOLD_WINDOW = 16;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_PIC_SIZE = 12'h004;
@@ -28,6 +31,7 @@
 
   localparam logic [31:0] ID_VALUE = 32'h5342_4446;
   localparam logic [31:0] PIC_SIZE_RESET = 32'h0438_0780;
+  localparam logic [31:0] STATUS_SPILL_WAIT = 32'h0000_0008;
 
   // ports
   logic         clk;
@@ -172,6 +176,13 @@
   longint       fill_total;
   int unsigned  spill_random;
 
+  // spill wait
+  longint       spill_hold_cycle;
+  longint       spill_hold_count;
+  longint       spill_wait_clear_cycle;
+  bit           spill_single_armed;
+  longint       spill_single_cycle;
+
   // software thread
   bit           soft_run;
   int           soft_next;
@@ -624,6 +635,83 @@
     end
   endtask
 
+  // a write and then a read of one register, the read offered lag clk_axi edges after the write
+  task automatic axi_write_then_read(input logic [11:0] address, input logic [31:0] data, input int lag,
+                                     output logic [31:0] read_data, output longint write_cycle,
+                                     output longint read_cycle);
+    bit address_taken;
+    bit data_taken;
+    bit read_taken;
+    bit write_response;
+    bit read_response;
+    int waited;
+
+    axi_edge();
+    #(drive_ns);
+    s_axi_awaddr = address;
+    s_axi_wdata = data;
+    s_axi_wstrb = 4'hf;
+    s_axi_araddr = address;
+    s_axi_awvalid = 1'b1;
+    s_axi_wvalid = 1'b1;
+    s_axi_arvalid = (lag == 0);
+    s_axi_bready = 1'b1;
+    s_axi_rready = 1'b1;
+    write_cycle = 0;
+    read_cycle = 0;
+    write_response = 1'b0;
+    read_response = 1'b0;
+    waited = 0;
+    while (!write_response || !read_response) begin
+      axi_edge();
+      address_taken = s_axi_awvalid && s_axi_awready;
+      data_taken = s_axi_wvalid && s_axi_wready;
+      read_taken = s_axi_arvalid && s_axi_arready;
+      if (s_axi_bvalid && s_axi_bready) begin
+        if (s_axi_bresp !== 2'b00) begin
+          report_error($sformatf("axi write to 0x%03h: response %b", address, s_axi_bresp));
+        end
+        write_response = 1'b1;
+      end
+      if (s_axi_rvalid && s_axi_rready) begin
+        if (s_axi_rresp !== 2'b00) begin
+          report_error($sformatf("axi read of 0x%03h: response %b", address, s_axi_rresp));
+        end
+        read_data = s_axi_rdata;
+        read_response = 1'b1;
+      end
+      #(drive_ns);
+      if (address_taken || data_taken) begin
+        write_cycle = cycle;
+      end
+      if (read_taken) begin
+        read_cycle = cycle;
+      end
+      if (address_taken) begin
+        s_axi_awvalid = 1'b0;
+      end
+      if (data_taken) begin
+        s_axi_wvalid = 1'b0;
+      end
+      if (read_taken) begin
+        s_axi_arvalid = 1'b0;
+      end
+      if (write_response) begin
+        s_axi_bready = 1'b0;
+      end
+      if (read_response) begin
+        s_axi_rready = 1'b0;
+      end
+      waited++;
+      if (waited == lag) begin
+        s_axi_arvalid = 1'b1;
+      end
+      if (waited > AXI_TIMEOUT) begin
+        fatal($sformatf("axi write and read of 0x%03h did not complete", address));
+      end
+    end
+  endtask
+
   task automatic write_register(input logic [11:0] address, input logic [31:0] data);
     axi_write(address, data, 4'hf, 0, 0, 0);
   endtask
@@ -631,6 +719,11 @@
   task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
     logic [31:0] data;
     axi_read(address, data, 0);
+
+    // a held spill port may have set bit 3
+    if (address == ADDR_STATUS && data[3] === 1'b1 && spill_wait_possible()) begin
+      value[3] = 1'b1;
+    end
     if (data !== value) begin
       report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
     end
@@ -896,9 +989,11 @@
     logic [15:0] index;
     logic [63:0] data;
     longint ready_time;
+    bit valid_before;
     spill_ready = 1'b0;
     stalled = 1'b0;
     held = '0;
+    valid_before = 1'b0;
     forever begin
       @(posedge clk);
       taken = spill_valid && spill_ready;
@@ -934,6 +1029,14 @@
       end
       spill_random = xorshift(spill_random);
       spill_ready = (spill_random % 100) < spill_ready_percent;
+
+      // one held edge at the first tail after the port has run empty
+      if (spill_single_armed && spill_valid === 1'b1 && !valid_before) begin
+        spill_ready = 1'b0;
+        spill_single_armed = 1'b0;
+        spill_single_cycle = cycle;
+      end
+      valid_before = spill_valid === 1'b1;
     end
   end
 
@@ -962,6 +1065,63 @@
     end
   end
 
+  // STATUS bit 3 can only follow an edge at which the spill port held a tail off. The last events of a
+  // stop may still reach the bit up to SPILL_WAIT_SETTLE cycles after the last such edge, so a clear or an
+  // AXI reset counts only after that.
+  function automatic bit spill_wait_possible();
+    return spill_hold_cycle + SPILL_WAIT_SETTLE > spill_wait_clear_cycle;
+  endfunction
+
+  initial begin
+    bit held;
+    forever begin
+      @(posedge clk);
+      held = spill_valid === 1'b1 && spill_ready === 1'b0;
+      #(drive_ns);
+      if (held) begin
+        spill_hold_cycle = cycle;
+        spill_hold_count++;
+      end
+    end
+  end
+
+  // writes of 1 to STATUS bit 3 and the AXI reset
+  initial begin
+    bit address_seen;
+    bit data_seen;
+    bit in_reset;
+    bit clears;
+    logic [11:0] address;
+    address_seen = 1'b0;
+    data_seen = 1'b0;
+    clears = 1'b0;
+    address = '0;
+    forever begin
+      axi_edge();
+      in_reset = s_axi_aresetn !== 1'b1;
+      if (s_axi_awvalid && s_axi_awready) begin
+        address_seen = 1'b1;
+        address = s_axi_awaddr;
+      end
+      if (s_axi_wvalid && s_axi_wready) begin
+        data_seen = 1'b1;
+        clears = s_axi_wdata[3] && s_axi_wstrb[0];
+      end
+      #(drive_ns);
+      if (in_reset) begin
+        address_seen = 1'b0;
+        data_seen = 1'b0;
+        spill_wait_clear_cycle = cycle;
+      end else if (address_seen && data_seen) begin
+        address_seen = 1'b0;
+        data_seen = 1'b0;
+        if (address == ADDR_STATUS && clears) begin
+          spill_wait_clear_cycle = cycle;
+        end
+      end
+    end
+  end
+
   // axi responses hold while they wait
   initial begin
     bit write_stalled;
@@ -1385,6 +1545,12 @@
       axi_unlock();
     end
 
+    // bit 3 cleared before the port is held
+    axi_lock();
+    write_register(ADDR_STATUS, STATUS_SPILL_WAIT);
+    expect_spill_wait(32'd0, "before the port holds two tails past the queue");
+    axi_unlock();
+
     // The queue and its prefetch buffer take 514 tails, and the last two tails of the first CTB row
     // wait at the held spill port in its register and skid. The groups after them have no tail, so the
     // row must still be written and sent to SAO.
@@ -1408,6 +1574,14 @@
     wait_case_done();
     expect_status(32'd0, "STATUS after the spill port was held");
 
+    // two tails past the queue fill the port and its buffer, and no third one stops the line store
+    axi_lock();
+    expect_spill_wait(32'd0, "after the port held two tails past the queue");
+    axi_unlock();
+
+    run_spill_wait_held();
+    run_spill_wait_resets();
+
     // flat areas must not spill at all
     run_flat();
   endtask
@@ -1451,6 +1625,266 @@
     expect_status(32'd0, "STATUS after flat pictures");
   endtask
 
+  // the caller holds the AXI port
+  task automatic expect_spill_wait(input logic [31:0] value, input string what);
+    logic [31:0] data;
+    axi_read(ADDR_STATUS, data, 0);
+    if (data !== value) begin
+      report_error($sformatf("spill wait, %s: STATUS reads 0x%08h, expected 0x%08h", what, data, value));
+    end
+  endtask
+
+  task automatic read_spill_wait(output logic value, output longint address_cycle);
+    logic [31:0] data;
+    axi_lock();
+    axi_read(ADDR_STATUS, data, 0);
+    address_cycle = read_address_cycle;
+    axi_unlock();
+    value = data[3];
+    if (data[3] !== 1'b0 && !spill_wait_possible()) begin
+      report_error($sformatf("spill wait: STATUS reads 0x%08h with no tail held off at the spill port since bit 3 was cleared",
+                             data));
+    end
+  endtask
+
+  // The stop itself cannot be seen at the ports. With SAO always ready, a pipeline that has moved at
+  // neither data port for STOP_CYCLES while the spill port holds a tail off is waiting on the line store.
+  task automatic wait_spill_stop(input string what);
+    logic value;
+    longint address_cycle;
+    longint holds_before;
+    longint first_hold;
+    longint first_set;
+    longint last_progress;
+    longint decoder_seen;
+    longint sao_seen;
+    longint from;
+
+    // polled at a slow rate until a tail waits at the held port
+    holds_before = spill_hold_count;
+    from = cycle;
+    while (spill_hold_count == holds_before) begin
+      read_spill_wait(value, address_cycle);
+      wait_cycles(POLL_GAP);
+      if (cycle - from > idle_limit) begin
+        fatal($sformatf("spill wait, %s: no tail held off at the spill port after %0d cycles", what, idle_limit));
+      end
+    end
+    first_hold = spill_hold_cycle;
+
+    // then read after read until the pipeline stands still
+    first_set = -1;
+    last_progress = cycle;
+    decoder_seen = dec_total;
+    sao_seen = sao_total;
+    while (cycle - last_progress < STOP_CYCLES) begin
+      read_spill_wait(value, address_cycle);
+      if (value === 1'b1 && first_set < 0) begin
+        first_set = address_cycle;
+      end
+      wait_control();
+      if (dec_total != decoder_seen || sao_total != sao_seen) begin
+        decoder_seen = dec_total;
+        sao_seen = sao_total;
+        last_progress = cycle;
+      end
+      if (cycle - first_hold > idle_limit) begin
+        fatal($sformatf("spill wait, %s: the pipeline still moves %0d cycles after the spill port held a tail off",
+                        what, idle_limit));
+      end
+    end
+    if (spill_valid !== 1'b1) begin
+      fatal($sformatf("spill wait, %s: the pipeline stopped with no tail at the spill port", what));
+    end
+    if (first_set < 0) begin
+      $display("spill wait, %s: first tail held off at cycle %0d, last transfer at the data ports at cycle %0d, bit 3 not yet read 1",
+               what, first_hold, last_progress);
+    end else begin
+      $display("spill wait, %s: first tail held off at cycle %0d, last transfer at the data ports at cycle %0d, bit 3 first read 1 by a read taken at cycle %0d",
+               what, first_hold, last_progress, first_set);
+    end
+    axi_lock();
+    expect_spill_wait(STATUS_SPILL_WAIT, {what, ", line store stopped"});
+    axi_unlock();
+  endtask
+
+  // The port is held from the start of the spill case, so the first tail past the queue waits at the
+  // port, the next one in the buffer behind it, and the one after that stops the line store.
+  task automatic run_spill_wait_held();
+    logic [31:0] data;
+    longint write_cycle;
+    longint read_cycle;
+    longint last_hold;
+    longint spill_before;
+
+    sao_ready_percent = 100;
+    axi_lock();
+    write_register(ADDR_STATUS, 32'hf);
+    expect_spill_wait(32'd0, "before the held case");
+    axi_unlock();
+    spill_ready_percent = 0;
+    start_case("spill");
+    wait_spill_stop("port held from the start");
+
+    // a clear during the stop leaves the bit set, whichever edge the read falls on
+    for (int lag = 0; lag < 4; lag++) begin
+      axi_lock();
+      axi_write_then_read(ADDR_STATUS, STATUS_SPILL_WAIT, lag, data, write_cycle, read_cycle);
+      if (data !== STATUS_SPILL_WAIT) begin
+        report_error($sformatf("spill wait: STATUS read %0d cycles after a clear during the stop returned 0x%08h",
+                               read_cycle - write_cycle, data));
+      end
+      expect_spill_wait(STATUS_SPILL_WAIT, $sformatf("after a clear during the stop, read lag %0d", lag));
+      axi_unlock();
+    end
+    if (spill_valid !== 1'b1 || spill_ready !== 1'b0) begin
+      fatal("spill wait: the spill port no longer holds a tail off after the clears");
+    end
+
+    // the stop ends when the port takes its tail
+    axi_lock();
+    spill_before = spill_total;
+    spill_ready_percent = 100;
+    while (cycle <= spill_hold_cycle + 1) begin
+      wait_control();
+    end
+    last_hold = spill_hold_cycle;
+
+    // The address goes first and the data three clk_axi edges later, so that the slave can take the clear
+    // no earlier than SPILL_WAIT_SETTLE cycles after the last held edge, and soon after that.
+    axi_write(ADDR_STATUS, STATUS_SPILL_WAIT, 4'hf, 1, 2, 0);
+    if (spill_wait_clear_cycle - last_hold < SPILL_WAIT_SETTLE) begin
+      fatal($sformatf("spill wait: clear taken %0d cycles after the last held edge", spill_wait_clear_cycle - last_hold));
+    end
+    $display("spill wait: clear taken %0d cycles after the last edge with the spill port held", spill_wait_clear_cycle
+             - last_hold);
+    expect_spill_wait(32'd0, "after a clear once the stop had ended");
+    axi_unlock();
+
+    // the rest of the case spills with the port always ready
+    wait_case_done();
+    if (spill_hold_cycle != last_hold) begin
+      report_error("spill wait: the spill port held a tail off after it was released");
+    end
+    $display("spill wait: %0d spills with the port always ready after the clear", spill_total - spill_before);
+    axi_lock();
+    expect_spill_wait(32'd0, "after spills with the port always ready");
+    axi_unlock();
+  endtask
+
+  // In a stop the packer holds a group, its write buffer two more and the horizontal filter a third.
+  // Released, the port takes the tails of its register, skid and packer and runs empty for four cycles,
+  // and then the next three groups leave the packer on consecutive cycles. One held edge at the first of
+  // their tails puts the second into the skid, so the third waits for exactly one core cycle. The clear
+  // is taken four or five cycles after the release, once the stop's last event has reached the bit, so
+  // without the held edge the bit reads 0.
+  task automatic release_spill_stop(input int phase, input bit single);
+    string what;
+    longint release_cycle;
+
+    what = $sformatf("%s, phase %0d", single ? "one held edge after a stop" : "stop released", phase);
+    spill_ready_percent = 0;
+    wait_spill_stop(what);
+
+    // release in the chosen core cycle of the clk_axi period
+    axi_lock();
+    axi_edge();
+    #(control_ns);
+    wait_cycles(phase);
+    spill_single_cycle = -1;
+    spill_single_armed = single;
+    spill_ready_percent = 100;
+    release_cycle = cycle + 1;
+    axi_edge();
+    axi_write(ADDR_STATUS, STATUS_SPILL_WAIT, 4'hf, 0, 0, 0);
+    while (cycle <= release_cycle + SINGLE_HOLD_WINDOW) begin
+      wait_control();
+    end
+    if (spill_single_armed) begin
+      spill_single_armed = 1'b0;
+      fatal($sformatf("spill wait, %s: no tail reached the port within %0d cycles of the release", what,
+                      SINGLE_HOLD_WINDOW));
+    end
+    if (single) begin
+      $display("spill wait, %s: released at cycle %0d, clear taken %0d cycles and the port held %0d cycles after it",
+               what, release_cycle, write_taken_cycle - release_cycle, spill_single_cycle - release_cycle);
+      expect_spill_wait(STATUS_SPILL_WAIT, what);
+      write_register(ADDR_STATUS, STATUS_SPILL_WAIT);
+      expect_spill_wait(32'd0, {what, ", cleared"});
+    end else begin
+      $display("spill wait, %s: released at cycle %0d, clear taken %0d cycles after it", what, release_cycle,
+               write_taken_cycle - release_cycle);
+      expect_spill_wait(32'd0, what);
+    end
+    axi_unlock();
+  endtask
+
+  // The port is held in mid-traffic, four times released at once, and then until each reset alone meets
+  // the bit set.
+  task automatic run_spill_wait_resets();
+    longint from;
+    longint release_cycle;
+
+    sao_ready_percent = 100;
+    spill_ready_percent = 100;
+    start_case("spill");
+    from = cycle;
+    while (spill_case_count < 32) begin
+      wait_control();
+      if (cycle - from > idle_limit) begin
+        fatal($sformatf("spill wait: %0d spills in %0d cycles", spill_case_count, idle_limit));
+      end
+    end
+    axi_lock();
+    expect_spill_wait(32'd0, "after 32 spills with the port always ready");
+    axi_unlock();
+
+    // each clk_axi phase, first without and then with the held edge
+    for (int phase = 0; phase < 2; phase++) begin
+      release_spill_stop(phase, 1'b0);
+      release_spill_stop(phase, 1'b1);
+    end
+
+    spill_ready_percent = 0;
+    wait_spill_stop("port held in mid-traffic");
+
+    // core reset during the stop, with tails outside
+    $display("spill wait: core reset at cycle %0d with %0d tails outside", cycle, fill_count);
+    core_reset_assert();
+    dec_run = 1'b0;
+    dec_valid = 1'b0;
+    spill_ready_percent = 100;
+    axi_lock();
+    expect_spill_wait(STATUS_SPILL_WAIT, "during a core reset");
+    wait_cycles(4);
+    axi_edge();
+    @(posedge clk);
+    #(drive_ns);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+    expect_spill_wait(STATUS_SPILL_WAIT, "read offered in the first clk_axi cycle after a core reset");
+    $display("spill wait: STATUS read taken %0d cycles after the core reset was released", read_address_cycle
+             - release_cycle);
+    write_register(ADDR_STATUS, 32'd0);
+    expect_spill_wait(STATUS_SPILL_WAIT, "after writing 0 with the stop ended by the core reset");
+    read_epoch(epoch_now);
+    axi_unlock();
+
+    // AXI reset in mid-traffic
+    start_case("small");
+    wait_until_accepted(128);
+    axi_lock();
+    $display("spill wait: AXI reset at cycle %0d, decoder block %0d of %0d", cycle, dec_next, stream_end);
+    axi_reset_pulse();
+    software_after_axi_reset();
+    release_cycle = cycle;
+    expect_spill_wait(32'd0, "read offered in the first clk_axi cycle after an AXI reset");
+    $display("spill wait: STATUS read taken %0d cycles after the AXI reset was released", read_address_cycle
+             - release_cycle);
+    axi_unlock();
+    wait_case_done();
+  endtask
+
   task automatic run_errors();
     sao_ready_percent = 80;
     start_case("errors");
@@ -2156,6 +2590,11 @@
     fill_latency_min = 8;
     fill_latency_span = 0;
     fill_total = 0;
+    spill_hold_cycle = -2 * SPILL_WAIT_SETTLE;
+    spill_hold_count = 0;
+    spill_wait_clear_cycle = 0;
+    spill_single_armed = 1'b0;
+    spill_single_cycle = -1;
     progress_cycle = 0;
     shadow_pic_size = PIC_SIZE_RESET;
     shadow_chroma_qp = 32'd0;

module tb_transpose;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // run settings
  int seed = 1;
  int ctb_total = 60;
  int write_idle_percent = 20;
  int read_idle_percent = 20;
  int paced = 0;
  bit directed = 1'b0;

  // ports
  logic               wr_valid;
  logic               wr_ready;
  logic [1:0]         wr_lane;
  logic [1:0][159:0]  wr_data;
  logic [1:0][1:0]    wr_comp;
  logic [1:0][3:0]    wr_bx;
  logic [1:0][3:0]    wr_by;
  logic [1:0]         wr_held;
  logic [1:0][3:0]    wr_ctb;
  logic [1:0]         wr_param;
  logic [1:0][1:0]    wr_bs_top;
  logic [1:0][6:0]    wr_qp;
  logic [1:0]         wr_disable;
  logic               wr_last;
  logic               rb_valid;
  logic               rb_ready;
  logic [1:0]         rb_comp;
  logic [3:0]         rb_by;
  logic [3:0]         rb_ctb;
  logic               rb_rvalid;
  logic [159:0]       rb_rdata;
  logic               info_valid;
  logic [3:0]         info_ctb;
  logic [46:0]        info;
  logic               info_out_valid;
  logic               info_out_ready;
  logic [3:0]         info_out_ctb;
  logic [46:0]        info_out;
  logic               rd_valid;
  logic [1:0]         rd_comp;
  logic [3:0]         rd_bx;
  logic [3:0]         rd_by;
  logic               rd_held;
  logic [3:0]         rd_ctb;
  logic               rd_rvalid;
  logic [159:0]       rd_rdata;
  logic [1:0]         rd_bs_top;
  logic [6:0]         rd_qp;
  logic               rd_disable;
  logic [3:0]         ctb_written;

  sb_transpose dut (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (!rst),
    .scan_en        (1'b0),
    .wr_valid       (wr_valid),
    .wr_ready       (wr_ready),
    .wr_lane        (wr_lane),
    .wr_data        (wr_data),
    .wr_comp        (wr_comp),
    .wr_bx          (wr_bx),
    .wr_by          (wr_by),
    .wr_held        (wr_held),
    .wr_ctb         (wr_ctb),
    .wr_param       (wr_param),
    .wr_bs_top      (wr_bs_top),
    .wr_qp          (wr_qp),
    .wr_disable     (wr_disable),
    .wr_last        (wr_last),
    .rb_valid       (rb_valid),
    .rb_ready       (rb_ready),
    .rb_comp        (rb_comp),
    .rb_by          (rb_by),
    .rb_ctb         (rb_ctb),
    .rb_rvalid      (rb_rvalid),
    .rb_rdata       (rb_rdata),
    .info_valid     (info_valid),
    .info_ctb       (info_ctb),
    .info           (info),
    .info_out_valid (info_out_valid),
    .info_out_ready (info_out_ready),
    .info_out_ctb   (info_out_ctb),
    .info_out       (info_out),
    .rd_valid       (rd_valid),
    .rd_comp        (rd_comp),
    .rd_bx          (rd_bx),
    .rd_by          (rd_by),
    .rd_held        (rd_held),
    .rd_ctb         (rd_ctb),
    .rd_rvalid      (rd_rvalid),
    .rd_rdata       (rd_rdata),
    .rd_bs_top      (rd_bs_top),
    .rd_qp          (rd_qp),
    .rd_disable     (rd_disable),
    .ctb_written    (ctb_written)
  );

  // ctb shapes: luma block columns and rows, row ends
  int ctb_lcols [];
  int ctb_lrows [];
  bit ctb_first [];
  bit ctb_last [];

  // expected contents, keyed by ctb count, component and position
  logic [159:0] expect_data [int];
  logic [1:0]   expect_bs [int];
  logic [7:0]   region_qp [int];

  logic [159:0] back_pending [$];

  int errors = 0;
  int checked_reads = 0;
  int checked_backs = 0;
  int window_done = 0;
  int write_stalls = 0;
  int back_waits = 0;
  longint first_window_cycle [];
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // drive one time step after the edge, sample at the falling edge
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic int key(int ctb, int comp, int bx, int by);
    return ((ctb % 16) * 4 + comp) * 256 + by * 16 + bx;
  endfunction

  function automatic logic [159:0] random_block();
    logic [159:0] value;
    for (int i = 0; i < 5; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic int columns(int ctb, int comp);
    return comp == 0 ? ctb_lcols[ctb] : ctb_lcols[ctb] / 2;
  endfunction

  function automatic int rows(int ctb, int comp);
    return comp == 0 ? ctb_lrows[ctb] : ctb_lrows[ctb] / 2;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // picture layout: rows of 1 to 4 ctbs, the last one of a row often narrow, short rows now and then
  task automatic make_layout();
    int in_row = 0;
    int row_length = 0;
    int row_height = 16;
    ctb_lcols = new[ctb_total];
    ctb_lrows = new[ctb_total];
    ctb_first = new[ctb_total];
    ctb_last = new[ctb_total];
    first_window_cycle = new[ctb_total];
    for (int k = 0; k < ctb_total; k++) begin
      if (in_row == 0) begin
        row_length = paced ? 8 : $urandom_range(1, 4);
        row_height = (paced || chance(70)) ? 16 : 2 * $urandom_range(1, 8);
      end
      ctb_first[k] = (in_row == 0);
      ctb_last[k] = (in_row == row_length - 1) || (k == ctb_total - 1);
      ctb_lrows[k] = row_height;
      ctb_lcols[k] = (ctb_last[k] && !paced && chance(50)) ? 2 * $urandom_range(1, 8) : 16;
      in_row = ctb_last[k] ? 0 : in_row + 1;
    end
  endtask

  // vertical filter side
  task automatic write_blocks(int count, int comp [2], int bx [2], int by [2], bit held [2], int ctb [2],
                              bit param [2], logic [159:0] data [2], bit last);
    if (!paced && !directed) begin
      while (chance(write_idle_percent)) begin
        tick();
      end
    end
    wr_valid = 1'b1;
    wr_lane = (count == 2) ? 2'b11 : 2'b01;
    wr_last = last;
    for (int i = 0; i < 2; i++) begin
      if (i < count) begin
        wr_data[i] = data[i];
        wr_comp[i] = 2'(comp[i]);
        wr_bx[i] = 4'(bx[i]);
        wr_by[i] = 4'(by[i]);
        wr_held[i] = held[i];
        wr_ctb[i] = 4'(ctb[i] % 16);
        wr_param[i] = param[i];
        if (param[i]) begin
          int region = key(ctb[i], 0, comp[i] == 0 ? bx[i] / 2 : bx[i], comp[i] == 0 ? by[i] / 2 : by[i]);
          wr_bs_top[i] = expect_bs[key(ctb[i], comp[i], bx[i], by[i])];
          wr_qp[i] = region_qp[region][6:0];
          wr_disable[i] = region_qp[region][7];
        end
        expect_data[key(ctb[i], comp[i], bx[i], by[i])] = data[i];
      end
    end
    forever begin
      @(negedge clk);
      if (wr_ready) begin
        break;
      end
      write_stalls++;
      tick();
    end
    tick();
    wr_valid = 1'b0;
    wr_lane = 2'b00;
    wr_last = 1'b0;

    // at one block a cycle from the decoder, a rewritten held block costs no cycle
    if (paced) begin
      int fresh = 0;
      for (int i = 0; i < count; i++) begin
        fresh += (param[i] ? 1 : 0);
      end
      repeat (fresh - 1) tick();
    end
  endtask

  task automatic read_back(int ctb, int comp, int by, int held_column = -1);
    if (held_column < 0) begin
      held_column = columns(ctb, comp) - 1;
    end
    rb_valid = 1'b1;
    rb_comp = 2'(comp);
    rb_by = 4'(by);
    rb_ctb = 4'(ctb % 16);
    forever begin
      @(negedge clk);
      if (rb_ready) begin
        break;
      end
      back_waits++;
      tick();
    end
    tick();
    rb_valid = 1'b0;
    back_pending.push_back(expect_data[key(ctb, comp, held_column, by)]);
  endtask

  task automatic filter_ctb(int k);
    int comp [2];
    int bx [2];
    int by [2];
    bit held [2];
    int ctb [2];
    bit param [2];
    logic [159:0] data [2];

    // rule 1
    while (k - window_done > 1) begin
      tick();
    end
    info_valid = 1'b1;
    info_ctb = 4'(k % 16);
    info = {1'b0, 8'h00, 4'(ctb_lrows[k] / 2), 4'(ctb_lcols[k] / 2), 5'(ctb_lrows[k]), 5'(ctb_lcols[k]),
             1'b0, 1'b0, ctb_last[k], ctb_first[k], 14'(k), 2'(k % 4)};
    tick();
    info_valid = 1'b0;

    // edge parameters of this ctb
    for (int c = 0; c < 3; c++) begin
      for (int y = 0; y < 16; y++) begin
        for (int x = 0; x < 16; x++) begin
          expect_bs[key(k, c, x, y)] = 2'($urandom_range(2));
        end
      end
    end
    for (int y = 0; y < 8; y++) begin
      for (int x = 0; x < 8; x++) begin
        region_qp[key(k, 0, x, y)] = 8'($urandom_range(255));
      end
    end

    for (int c = 0; c < 3; c++) begin
      int cols = columns(k, c);
      int nrows = rows(k, c);
      for (int y = 0; y < nrows; y++) begin
        int x = 1;
        bit final_row = (c == 2) && (y == nrows - 1);
        if (!ctb_first[k]) begin
          read_back(k - 1, c, y);
          comp = '{c, c};
          bx[0] = columns(k - 1, c) - 1;
          bx[1] = 0;
          by = '{y, y};
          held = '{1'b1, cols == 1};
          ctb = '{k - 1, k};
          param = '{1'b0, 1'b1};
          data[0] = random_block();
          data[1] = random_block();
          write_blocks(2, comp, bx, by, held, ctb, param, data, final_row && cols == 1);
        end else begin
          comp = '{c, c};
          bx = '{0, 0};
          by = '{y, y};
          held = '{cols == 1, 1'b0};
          ctb = '{k, k};
          param = '{1'b1, 1'b0};
          data[0] = random_block();
          data[1] = random_block();
          write_blocks(1, comp, bx, by, held, ctb, param, data, final_row && cols == 1);
        end
        while (x < cols) begin
          int pair = (x + 1 < cols) ? 2 : 1;
          comp = '{c, c};
          bx = '{x, x + 1};
          by = '{y, y};
          held = '{x == cols - 1, x + 1 == cols - 1};
          ctb = '{k, k};
          param = '{1'b1, 1'b1};
          data[0] = random_block();
          data[1] = random_block();
          write_blocks(pair, comp, bx, by, held, ctb, param, data, final_row && x + pair >= cols);
          x += pair;
        end
      end
    end
  endtask

  // rule 3: a read-back of a held block whose write is still queued must wait for it
  task automatic queued_read_back();
    int comp [2];
    int bx [2];
    int by [2];
    bit held [2];
    int ctb [2];
    bit param [2];
    logic [159:0] data [2];
    comp = '{0, 0};
    bx[0] = 15;
    bx[1] = 13;
    by = '{0, 0};
    held = '{1'b1, 1'b0};
    ctb = '{15, 15};
    param = '{1'b0, 1'b0};
    data[0] = random_block();
    data[1] = random_block();
    fork
      begin
        // keep bank 3 busy so that the held write stays queued
        for (int i = 0; i < 4; i++) begin
          read_block(14, 0, 3, 0, 1'b0, 1'b1);
        end
      end
      begin
        write_blocks(1, comp, bx, by, held, ctb, param, data, 1'b0);
        read_back(15, 0, 0, 15);
      end
    join

    // the write presented in the same cycle as the read-back counts as queued
    by = '{1, 1};
    data[0] = random_block();
    fork
      write_blocks(1, comp, bx, by, held, ctb, param, data, 1'b0);
      read_back(15, 0, 1, 15);
    join
  endtask

  // blocks of one bank wait behind reads and leave one a cycle through the bank's write registers
  task automatic same_bank_writes();
    int comp [2];
    int bx [2];
    int by [2];
    bit held [2];
    int ctb [2];
    bit param [2];
    logic [159:0] data [2];
    int columns_written [5];
    columns_written = '{0, 4, 8, 12, 1};
    for (int x = 0; x < 16; x++) begin
      expect_bs[key(13, 0, x, 0)] = 2'($urandom_range(2));
    end
    for (int x = 0; x < 8; x++) begin
      region_qp[key(13, 0, x, 0)] = 8'($urandom_range(255));
    end
    comp = '{0, 0};
    by = '{0, 0};
    held = '{1'b0, 1'b0};
    ctb = '{13, 13};
    param = '{1'b1, 1'b1};
    fork
      begin
        // bank 0 read for six cycles
        for (int i = 0; i < 6; i++) begin
          read_block(12, 0, 0, 0, 1'b0, 1'b1);
        end
      end
      begin
        for (int x = 0; x < 12; x += 4) begin
          bx = '{x, x};
          data[0] = random_block();
          data[1] = random_block();
          write_blocks(1, comp, bx, by, held, ctb, param, data, 1'b0);
        end
        // a pair that puts a fourth block behind bank 0 and one into the idle bank 1
        bx = '{12, 1};
        data[0] = random_block();
        data[1] = random_block();
        write_blocks(2, comp, bx, by, held, ctb, param, data, 1'b0);
        if (dut.u_write_queue.count < 4'd4) begin
          $display("ERROR: bank 0 writes did not wait in the queue");
          errors++;
        end
      end
    join
    repeat (6) tick();
    foreach (columns_written[i]) begin
      read_block(13, 0, columns_written[i], 0, 1'b0);
    end
    repeat (4) tick();
  endtask

  // horizontal filter side
  typedef struct {
    int ctb;
    int comp;
    int bx;
    int by;
    bit held;
    bit ignore;
  } read_t;

  read_t pending [$];

  // read-back data, one cycle after the grant
  always @(negedge clk) begin
    if (!rst && rb_rvalid) begin
      if (back_pending.size() == 0) begin
        $display("ERROR: rb_rvalid without a granted read-back");
        errors++;
      end else begin
        logic [159:0] expected;
        expected = back_pending.pop_front();
        if (rb_rdata !== expected) begin
          $display("ERROR: read-back: got %h expected %h", rb_rdata, expected);
          errors++;
        end
        checked_backs++;
      end
    end else if (!rst && back_pending.size() > 0 && !rb_valid) begin
      $display("ERROR: read-back data missing");
      errors++;
      back_pending.delete();
    end
  end

  task automatic read_block(int ctb, int comp, int bx, int by, bit held, bit ignore = 1'b0);
    read_t request;
    if (!paced && !ignore) begin
      while (chance(read_idle_percent)) begin
        tick();
      end
    end
    rd_valid = 1'b1;
    rd_comp = 2'(comp);
    rd_bx = 4'(bx);
    rd_by = 4'(by);
    rd_held = held;
    rd_ctb = 4'(ctb % 16);
    request.ctb = ctb;
    request.comp = comp;
    request.bx = bx;
    request.by = by;
    request.held = held;
    request.ignore = ignore;
    pending.push_back(request);
    tick();
    rd_valid = 1'b0;
  endtask

  task automatic read_column(int ctb, int comp, int bx, bit held);
    for (int y = 0; y < rows(ctb, comp); y++) begin
      read_block(ctb, comp, bx, y, held);
    end
  endtask

  task automatic read_window(int k);
    // rule 2 and the ctb information
    forever begin
      @(negedge clk);
      if (info_out_valid && ((int'(ctb_written) - k) % 16 + 16) % 16 inside {[1:3]}) begin
        break;
      end
    end
    if (int'(info_out_ctb) != k % 16 || info_out[16] != ctb_first[k] || info_out[17] != ctb_last[k]) begin
      $display("ERROR: ctb information for W(%0d): ctb %0d", k, info_out_ctb);
      errors++;
    end
    tick();
    info_out_ready = 1'b1;
    tick();
    info_out_ready = 1'b0;
    first_window_cycle[k] = cycle;

    if (!ctb_first[k]) begin
      read_column(k - 1, 0, columns(k - 1, 0) - 1, 1'b1);
    end
    for (int x = 0; x < columns(k, 0) - 1; x++) begin
      read_column(k, 0, x, 1'b0);
    end
    for (int x = -1; x < columns(k, 1) - 1; x++) begin
      if (x >= 0 || !ctb_first[k]) begin
        for (int c = 1; c < 3; c++) begin
          if (x < 0) begin
            read_column(k - 1, c, columns(k - 1, c) - 1, 1'b1);
          end else begin
            read_column(k, c, x, 1'b0);
          end
        end
      end
    end
    if (ctb_last[k]) begin
      read_column(k, 0, columns(k, 0) - 1, 1'b1);
      read_column(k, 1, columns(k, 1) - 1, 1'b1);
      read_column(k, 2, columns(k, 2) - 1, 1'b1);
    end
    window_done++;
  endtask

  // no control output is unknown once reset has been applied
  always @(negedge clk) begin
    if (!rst && $isunknown({wr_ready, rb_ready, rb_rvalid, info_out_valid, rd_rvalid, ctb_written})) begin
      $display("ERROR: unknown control output");
      errors++;
    end
  end

  // read data, one cycle after each read
  always @(negedge clk) begin
    if (!rst && rd_rvalid) begin
      read_t request;
      logic [1:0] bs;
      logic [7:0] qp;
      int region_x;
      int region_y;
      if (pending.size() == 0) begin
        $display("ERROR: rd_rvalid without a read");
        errors++;
        request.ignore = 1'b1;
      end else begin
        request = pending.pop_front();
      end
      if (!request.ignore) begin
        region_x = request.comp == 0 ? request.bx / 2 : request.bx;
        region_y = request.comp == 0 ? request.by / 2 : request.by;
        qp = region_qp[key(request.ctb, 0, region_x, region_y)];
        bs = expect_bs[key(request.ctb, request.comp, request.bx, request.by)];
        if (request.by % 2 == 1) begin
          bs = 2'd0;
        end else if (request.comp != 0) begin
          bs = (bs == 2'd2) ? 2'd2 : 2'd0;
        end
        if (rd_rdata !== expect_data[key(request.ctb, request.comp, request.bx, request.by)]) begin
          $display("ERROR: read ctb %0d comp %0d (%0d, %0d): got %h expected %h", request.ctb, request.comp,
                   request.bx, request.by, rd_rdata, expect_data[key(request.ctb, request.comp, request.bx, request.by)]);
          errors++;
        end
        if (rd_bs_top !== bs || rd_qp !== qp[6:0] || rd_disable !== qp[7]) begin
          $display("ERROR: edge parameters ctb %0d comp %0d (%0d, %0d): bs %0d qp %0d disable %0d, expected %0d %0d %0d",
                   request.ctb, request.comp, request.bx, request.by, rd_bs_top, rd_qp, rd_disable, bs, qp[6:0], qp[7]);
          errors++;
        end
        checked_reads++;
      end
    end
    if (!rst && pending.size() > 0 && !rd_rvalid && !rd_valid) begin
      $display("ERROR: read data missing");
      errors++;
      pending.delete();
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("ctbs=%d", ctb_total));
    void'($value$plusargs("write_idle=%d", write_idle_percent));
    void'($value$plusargs("read_idle=%d", read_idle_percent));
    void'($value$plusargs("paced=%d", paced));
    void'($urandom(seed));
    make_layout();

    wr_valid = 1'b0;
    wr_lane = 2'b00;
    wr_last = 1'b0;
    wr_data = '0;
    wr_comp = '0;
    wr_bx = '0;
    wr_by = '0;
    wr_held = '0;
    wr_ctb = '0;
    wr_param = '0;
    wr_bs_top = '0;
    wr_qp = '0;
    wr_disable = '0;
    rb_valid = 1'b0;
    rb_comp = '0;
    rb_by = '0;
    rb_ctb = '0;
    info_valid = 1'b0;
    info_ctb = '0;
    info = '0;
    info_out_ready = 1'b0;
    rd_valid = 1'b0;
    rd_comp = '0;
    rd_bx = '0;
    rd_by = '0;
    rd_held = 1'b0;
    rd_ctb = '0;

    repeat (4) tick();
    rst = 1'b0;
    tick();
    directed = 1'b1;
    queued_read_back();
    same_bank_writes();
    directed = 1'b0;
    repeat (4) tick();

    fork
      begin
        for (int k = 0; k < ctb_total; k++) begin
          filter_ctb(k);
        end
      end
      begin
        for (int k = 0; k < ctb_total; k++) begin
          read_window(k);
        end
      end
    join_none
    for (int t = 0; t < 2000 * ctb_total && window_done < ctb_total; t++) begin
      tick();
    end
    if (window_done < ctb_total) begin
      $display("ERROR: time-out after %0d cycles, %0d windows done", 2000 * ctb_total, window_done);
      errors++;
    end
    repeat (4) tick();

    if (paced) begin
      $display("FIGURE ctb_cycles %0d", (first_window_cycle[ctb_total - 1] - first_window_cycle[ctb_total / 2]) /
               (ctb_total - 1 - ctb_total / 2));
    end
    $display("seed %0d: %0d ctbs, %0d reads, %0d read-backs checked, %0d write stall cycles, %0d read-back wait cycles",
             seed, ctb_total, checked_reads, checked_backs, write_stalls, back_waits);
    if (errors == 0 && window_done == ctb_total) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

module hfilter_tb;

  parameter int LINES = 4;
  parameter int READ_DELAY = 1;
  localparam int MAX_CTBS = 256;
  localparam int MAX_OUTPUTS = 131072;

  logic clk = 1'b0;
  logic rst;
  logic rst_port_n;

  always #1 clk = !clk;

  // test settings
  string case_dir;
  int    seed = 1;
  int    sao_percent = 100;
  int    line_percent = 100;
  int    write_percent = 100;
  int    line_latency = 3;
  int    start_percent = 70;
  int    written_percent = 60;
  int    reset_at = 0;

  // case files
  logic [31:0]  meta [0:2];
  logic [46:0]  ctb_info [0:MAX_CTBS-1];
  logic [169:0] blocks [0:MAX_CTBS*384-1];
  logic [175:0] expected [0:MAX_OUTPUTS-1];
  logic [15:0]  pictures [0:15];
  int ctb_total;
  int output_total;
  int picture_total;

  // unit under test
  logic         info_out_valid;
  logic         info_out_ready;
  logic [3:0]   info_out_ctb;
  logic [46:0]  info_out;
  logic [3:0]   ctb_written;
  logic [3:0]   window_done;
  logic         rd_valid;
  logic [1:0]   rd_comp;
  logic [3:0]   rd_bx;
  logic [3:0]   rd_by;
  logic         rd_held;
  logic [3:0]   rd_ctb;
  logic         rd_rvalid;
  logic [159:0] rd_rdata;
  logic [1:0]   rd_bs_top;
  logic [6:0]   rd_qp;
  logic         rd_disable;
  logic         lr_valid;
  logic         lr_ready;
  logic [11:0]  lr_index;
  logic         lr_rvalid;
  logic [159:0] lr_rdata;
  logic [6:0]   lr_qp;
  logic         lr_disable;
  logic         lw_valid;
  logic         lw_ready;
  logic [11:0]  lw_index;
  logic         lw_parity;
  logic [159:0] lw_data;
  logic [6:0]   lw_qp;
  logic         lw_disable;
  logic [3:0][4:0] cb_offset;
  logic [3:0][4:0] cr_offset;
  logic         out_valid;
  logic         out_ready;
  logic [159:0] out_data;
  logic [15:0]  out_tag;
  logic [1:0]   out_pic;
  logic         sao_valid;
  logic         sao_ready;
  logic [159:0] sao_data;
  logic [15:0]  sao_tag;
  logic         pic_done;
  logic [1:0]   pic_done_index;

  sb_hfilter #(
    .LINES (LINES)
  ) dut (
    .clk                    (clk),
    .rst                    (rst),
    .rst_port_n             (rst_port_n),
    .scan_en                (1'b0),
    .info_out_valid         (info_out_valid),
    .info_out_ready         (info_out_ready),
    .info_out_ctb           (info_out_ctb),
    .info_out               (info_out),
    .ctb_written            (ctb_written),
    .window_done            (window_done),
    .rd_valid               (rd_valid),
    .rd_comp                (rd_comp),
    .rd_bx                  (rd_bx),
    .rd_by                  (rd_by),
    .rd_held                (rd_held),
    .rd_ctb                 (rd_ctb),
    .rd_rvalid              (rd_rvalid),
    .rd_rdata               (rd_rdata),
    .rd_bs_top              (rd_bs_top),
    .rd_qp                  (rd_qp),
    .rd_disable             (rd_disable),
    .lr_valid               (lr_valid),
    .lr_ready               (lr_ready),
    .lr_index               (lr_index),
    .lr_rvalid              (lr_rvalid),
    .lr_rdata               (lr_rdata),
    .lr_qp                  (lr_qp),
    .lr_disable             (lr_disable),
    .lw_valid               (lw_valid),
    .lw_ready               (lw_ready),
    .lw_index               (lw_index),
    .lw_parity              (lw_parity),
    .lw_data                (lw_data),
    .lw_qp                  (lw_qp),
    .lw_disable             (lw_disable),
    .cfg_cb_qp_offset_queue (cb_offset),
    .cfg_cr_qp_offset_queue (cr_offset),
    .out_valid              (out_valid),
    .out_ready              (out_ready),
    .out_data               (out_data),
    .out_tag                (out_tag),
    .out_pic                (out_pic)
  );

  sb_output u_output (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_port_n),
    .scan_en        (1'b0),
    .in_valid       (out_valid),
    .in_ready       (out_ready),
    .in_data        (out_data),
    .in_tag         (out_tag),
    .in_pic         (out_pic),
    .sao_valid      (sao_valid),
    .sao_ready      (sao_ready),
    .sao_data       (sao_data),
    .sao_tag        (sao_tag),
    .pic_done       (pic_done),
    .pic_done_index (pic_done_index)
  );

  int cycle = 0;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // stand-in for the vertical filter: starts CTBs under rule 1 and writes them in order
  int started = 0;
  int written = 0;
  int windows = 0;
  int picture_number = -1;
  int info_queue[$];
  int count_owner [0:15];
  logic [3:0] window_done_seen = 4'd0;

  always @(posedge clk) begin
    if (rst) begin
      window_done_seen = 4'd0;
      started = 0;
      written = 0;
      windows = 0;
      picture_number = -1;
      info_queue.delete();
    end else begin
      if (window_done != window_done_seen) begin
        if (window_done != window_done_seen + 4'd1) begin
          fail("window_done skipped a count");
        end
        window_done_seen = window_done;
        windows++;
      end

      if (info_out_valid && info_out_ready) begin
        void'(info_queue.pop_front());
      end

      if ((started < ctb_total) && (info_queue.size() < 4) && (started <= windows + 1)
          && ($urandom_range(99) < start_percent)) begin
        if (ctb_info[started][18] && ctb_info[started][16]) begin
          picture_number++;
          cb_offset[picture_number % 4] <= pictures[picture_number][12:8];
          cr_offset[picture_number % 4] <= pictures[picture_number][4:0];
        end
        count_owner[started % 16] = started;
        info_queue.push_back(started);
        started++;
      end

      if ((written < started) && ($urandom_range(99) < written_percent)) begin
        written++;
      end
    end

    info_out_valid <= (info_queue.size() != 0);
    info_out_ctb <= (info_queue.size() != 0) ? 4'(info_queue[0]) : 4'd0;
    info_out <= (info_queue.size() != 0) ? ctb_info[info_queue[0]] : 47'd0;
    ctb_written <= 4'(written);
  end

  // stand-in for the transpose buffer
  logic [READ_DELAY-1:0]       read_valid_pipe;
  logic [READ_DELAY-1:0][14:0] read_address_pipe;

  always @(posedge clk) begin
    read_valid_pipe <= READ_DELAY'({read_valid_pipe, rd_valid});
    read_address_pipe[0] <= {rd_comp, rd_bx, rd_by, rd_held, rd_ctb};
    for (int i = 1; i < READ_DELAY; i++) begin
      read_address_pipe[i] <= read_address_pipe[i-1];
    end
    if (rst) begin
      read_valid_pipe <= '0;
    end
  end

  logic [169:0] read_word;
  logic [14:0]  read_address;

  assign read_address = read_address_pipe[READ_DELAY-1];

  always_comb begin
    int owner;
    int comp;
    int bx;
    int by;
    int index;
    owner = count_owner[read_address[3:0]];
    comp = int'(read_address[14:13]);
    bx = int'(read_address[12:9]);
    by = int'(read_address[8:5]);
    index = owner * 384 + ((comp == 0) ? (16 * by + bx) : (256 + 64 * (comp - 1) + 8 * by + bx));
    read_word = blocks[index];
  end

  assign rd_rvalid = read_valid_pipe[READ_DELAY-1];
  assign rd_rdata = rd_rvalid ? read_word[159:0] : 160'bx;
  assign rd_bs_top = read_word[161:160];
  assign rd_qp = read_word[168:162];
  assign rd_disable = read_word[169];

  // read checks: inside the CTB, held flag on the last column only
  always @(posedge clk) begin
    if (!rst && rd_valid) begin
      int owner;
      int columns;
      int rows;
      owner = count_owner[rd_ctb];
      columns = int'(ctb_info[owner][24:20]);
      rows = int'(ctb_info[owner][29:25]);
      if (rd_comp != 2'd0) begin
        columns = columns / 2;
        rows = rows / 2;
      end
      if ((int'(rd_bx) >= columns) || (int'(rd_by) >= rows)) begin
        fail($sformatf("read outside CTB %0d: comp %0d bx %0d by %0d", owner, rd_comp, rd_bx, rd_by));
      end
      if (rd_held != (int'(rd_bx) == columns - 1)) begin
        fail($sformatf("held flag %0d on column %0d of %0d", rd_held, rd_bx, columns));
      end
      if ((owner >= written) || (owner < windows - 1)) begin
        fail($sformatf("read of CTB %0d outside the ownership window", owner));
      end
    end
  end

  // stand-in for the line store
  logic [168:0] group_memory [0:4095];
  int           request_index[$];
  int           request_due[$];
  int           reads_issued = 0;
  int           writes_done = 0;

  always @(posedge clk) begin
    int due;
    logic return_now;
    return_now = 1'b0;
    if (rst) begin
      request_index.delete();
      request_due.delete();
    end else begin
      if (lr_valid && lr_ready) begin
        due = cycle + 1 + $urandom_range(line_latency);
        if ((request_due.size() != 0) && (due <= request_due[$])) begin
          due = request_due[$] + 1;
        end
        request_index.push_back(int'(lr_index));
        request_due.push_back(due);
        reads_issued++;
      end
      if (lw_valid && lw_ready) begin
        group_memory[lw_index] = {lw_parity, lw_disable, lw_qp, lw_data};
        writes_done++;
      end
      if ((request_due.size() != 0) && (request_due[0] <= cycle)) begin
        return_now = 1'b1;
      end
    end

    lr_rvalid <= return_now;
    if (return_now) begin
      lr_rdata <= group_memory[request_index[0]][159:0];
      lr_qp <= group_memory[request_index[0]][166:160];
      lr_disable <= group_memory[request_index[0]][167];
      void'(request_index.pop_front());
      void'(request_due.pop_front());
    end
    lr_ready <= ($urandom_range(99) < line_percent);
    lw_ready <= ($urandom_range(99) < write_percent);
  end

  // no control output may be unknown once reset has been applied
  always @(posedge clk) begin
    if ($isunknown({sao_valid, out_valid, out_ready, rd_valid, lr_valid, lw_valid, info_out_ready,
                    window_done, pic_done}) && (cycle > 0)) begin
      fail("control output unknown");
    end
  end

  // SAO port
  int received = 0;
  int pictures_done = 0;
  int last_picture_block = -1;
  int first_output_cycle = -1;
  int last_output_cycle = 0;
  int progress_cycle = 0;
  int last_block_cycle = -10;
  int first_read_cycle = -1;
  int first_sao_cycle = -1;

  always @(posedge clk) begin
    if (!rst && rd_valid && (first_read_cycle < 0)) begin
      first_read_cycle = cycle;
    end
    if (!rst && sao_valid && (first_sao_cycle < 0)) begin
      first_sao_cycle = cycle;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      received = 0;
      pictures_done = 0;
      first_output_cycle = -1;
    end
    if (!rst && sao_valid && sao_ready) begin
      if (received >= output_total) begin
        fail("output beyond the expected stream");
      end else if ({sao_tag, sao_data} != expected[received]) begin
        fail($sformatf("block %0d: tag %04x (column %0d j %0d comp %0d) expected %04x (column %0d j %0d comp %0d)%s",
                       received, sao_tag, sao_tag[15:12], sao_tag[11:7], sao_tag[1:0],
                       expected[received][175:160], expected[received][175:172],
                       expected[received][171:167], expected[received][161:160],
                       (sao_tag == expected[received][175:160]) ? ", data differs" : ""));
      end
      if (sao_tag[5]) begin
        last_picture_block = received;
        last_block_cycle = cycle;
      end
      if (first_output_cycle < 0) begin
        first_output_cycle = cycle;
      end
      last_output_cycle = cycle;
      received++;
      progress_cycle = cycle;
    end
    if (!rst && pic_done) begin
      if (cycle != last_block_cycle + 1) begin
        fail("pic_done not in the cycle after the last block of the picture");
      end
      if (int'(pic_done_index) != pictures_done % 4) begin
        fail($sformatf("pic_done index %0d for picture %0d", pic_done_index, pictures_done));
      end
      pictures_done++;
    end
    sao_ready <= ($urandom_range(99) < sao_percent);
  end

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $fatal(1, "no +case given");
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sao=%d", sao_percent));
    void'($value$plusargs("line=%d", line_percent));
    void'($value$plusargs("write=%d", write_percent));
    void'($value$plusargs("latency=%d", line_latency));
    void'($value$plusargs("start=%d", start_percent));
    void'($value$plusargs("written=%d", written_percent));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($urandom(seed));
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/ctbs.hex"}, ctb_info);
    $readmemh({case_dir, "/blocks.hex"}, blocks);
    $readmemh({case_dir, "/expected.hex"}, expected);
    $readmemh({case_dir, "/pictures.hex"}, pictures);
    ctb_total = int'(meta[0]);
    output_total = int'(meta[1]);
    picture_total = int'(meta[2]);

    rst = 1'b1;
    rst_port_n = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_port_n = 1'b1;
    @(negedge clk);
    rst = 1'b0;

    // core reset in mid-traffic: the port valid falls at the first edge, everything else once the
    // registered reset arrives, then the whole case runs again
    if (reset_at > 0) begin
      while (cycle < reset_at) begin
        @(posedge clk);
        cycle++;
      end
      @(negedge clk);
      if (!sao_valid) begin
        fail("no SAO transfer pending at the reset");
      end
      rst_port_n = 1'b0;
      @(negedge clk);
      if (sao_valid) begin
        fail("sao_valid high after the first edge of the port reset");
      end
      rst = 1'b1;
      repeat (3) @(negedge clk);
      if (rd_valid || lr_valid || lw_valid || out_valid || out_ready || sao_valid || (window_done != 4'd0)) begin
        fail("outputs active in reset");
      end
      @(negedge clk);
      rst_port_n = 1'b1;
      @(negedge clk);
      rst = 1'b0;
      $display("reset at cycle %0d, case restarted", cycle);
      progress_cycle = cycle;
    end

    while ((received < output_total) && (cycle - progress_cycle < 5000)) begin
      @(posedge clk);
      cycle++;
    end
    repeat (100) @(posedge clk);

    if (received != output_total) begin
      fail($sformatf("received %0d of %0d blocks", received, output_total));
    end
    if (windows != ctb_total) begin
      fail($sformatf("window_done counted %0d of %0d windows", windows, ctb_total));
    end
    if (pictures_done != picture_total) begin
      fail($sformatf("pic_done pulsed %0d times for %0d pictures", pictures_done, picture_total));
    end
    $display("first read to first SAO valid: %0d cycles", first_sao_cycle - first_read_cycle);
    $display("blocks %0d, CTBs %0d, cycles %0d, cycles per CTB %0.1f, group reads %0d, group writes %0d",
             received, ctb_total, last_output_cycle - first_output_cycle,
             real'(last_output_cycle - first_output_cycle) / real'(ctb_total), reads_issued, writes_done);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule

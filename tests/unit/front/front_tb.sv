module front_tb #(
  parameter int LINES = 4
);

  localparam int ENTRY_BITS = 232;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  int cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus knobs
  int seed = 1;
  int input_gap = 0;
  int write_stall = 0;
  int readback_stall = 0;
  int window_delay = 0;
  int done_delay = 0;
  int reset_after = -1;

  logic [ENTRY_BITS-1:0] stream [0:1048575];
  int stream_count;
  int log_file;

  // decoder port
  logic         dec_valid;
  logic         dec_ready;
  logic [159:0] dec_data;
  logic [31:0]  dec_side;
  logic [13:0]  cfg_width;
  logic [13:0]  cfg_height;
  logic [4:0]   cfg_cb_qp_offset;
  logic [4:0]   cfg_cr_qp_offset;
  logic [3:0][4:0] cfg_cb_qp_offset_queue;
  logic [3:0][4:0] cfg_cr_qp_offset_queue;
  logic         stage_valid;
  logic         stage_taken;

  logic [37:0]  staged_config;
  logic [37:0]  port_config;
  logic         pic_done;
  logic [1:0]   pic_done_index;
  logic         evt_early_start;
  logic         evt_dropped;

  logic         block_valid;
  logic         block_ready;
  logic [159:0] block_data;
  logic [1:0]   block_comp;
  logic [3:0]   block_bx;
  logic [3:0]   block_by;
  logic [3:0]   block_ctb;
  logic         block_first;
  logic         block_last;
  logic         block_held;
  logic [1:0]   block_bs_top;
  logic [6:0]   block_qp;
  logic         block_disable;
  logic         block_filter_edge;
  logic         block_disable_p;
  logic [8:0]   block_beta;
  logic [6:0]   block_tc;
  logic [46:0]  block_info;

  logic [3:0]   window_done;
  logic         wr_valid;
  logic         wr_ready;
  logic [1:0]   wr_lane;
  logic [1:0][159:0] wr_data;
  logic [1:0][1:0]   wr_comp;
  logic [1:0][3:0]   wr_bx;
  logic [1:0][3:0]   wr_by;
  logic [1:0]        wr_held;
  logic [1:0][3:0]   wr_ctb;
  logic [1:0]        wr_param;
  logic [1:0][1:0]   wr_bs_top;
  logic [1:0][6:0]   wr_qp;
  logic [1:0]        wr_disable;
  logic              wr_last;
  logic              rb_valid;
  logic              rb_ready;
  logic [1:0]        rb_comp;
  logic [3:0]        rb_by;
  logic [3:0]        rb_ctb;
  logic              rb_rvalid;
  logic [159:0]      rb_rdata;
  logic              info_valid;
  logic [3:0]        info_ctb;
  logic [46:0]       info;

  sb_input u_input (
    .clk                    (clk),
    .rst                    (rst),
    .rst_port_n             (rst_n),
    .scan_en                (1'b0),
    .dec_valid              (dec_valid),
    .dec_ready              (dec_ready),
    .dec_data               (dec_data),
    .dec_side               (dec_side),
    .cfg_width              (cfg_width),
    .cfg_height             (cfg_height),
    .cfg_cb_qp_offset       (cfg_cb_qp_offset),
    .cfg_cr_qp_offset       (cfg_cr_qp_offset),
    .stage_valid            (stage_valid),
    .stage_taken            (stage_taken),
    .cfg_cb_qp_offset_queue (cfg_cb_qp_offset_queue),
    .cfg_cr_qp_offset_queue (cfg_cr_qp_offset_queue),
    .pic_done               (pic_done),
    .pic_done_index         (pic_done_index),
    .evt_early_start        (evt_early_start),
    .evt_dropped            (evt_dropped),
    .block_valid            (block_valid),
    .block_ready            (block_ready),
    .block_data             (block_data),
    .block_comp             (block_comp),
    .block_bx               (block_bx),
    .block_by               (block_by),
    .block_ctb              (block_ctb),
    .block_first            (block_first),
    .block_last             (block_last),
    .block_held             (block_held),
    .block_bs_top           (block_bs_top),
    .block_qp               (block_qp),
    .block_disable          (block_disable),
    .block_filter_edge      (block_filter_edge),
    .block_disable_p        (block_disable_p),
    .block_beta             (block_beta),
    .block_tc               (block_tc),
    .block_info             (block_info)
  );

  sb_vfilter #(
    .LINES (LINES)
  ) u_vfilter (
    .clk               (clk),
    .rst               (rst),
    .rst_port_n        (rst_n),
    .scan_en           (1'b0),
    .block_valid       (block_valid),
    .block_ready       (block_ready),
    .block_data        (block_data),
    .block_comp        (block_comp),
    .block_bx          (block_bx),
    .block_by          (block_by),
    .block_ctb         (block_ctb),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_held        (block_held),
    .block_bs_top      (block_bs_top),
    .block_qp          (block_qp),
    .block_disable     (block_disable),
    .block_filter_edge (block_filter_edge),
    .block_disable_p   (block_disable_p),
    .block_beta        (block_beta),
    .block_tc          (block_tc),
    .block_info        (block_info),
    .window_done       (window_done),
    .wr_valid          (wr_valid),
    .wr_ready          (wr_ready),
    .wr_lane           (wr_lane),
    .wr_data           (wr_data),
    .wr_comp           (wr_comp),
    .wr_bx             (wr_bx),
    .wr_by             (wr_by),
    .wr_held           (wr_held),
    .wr_ctb            (wr_ctb),
    .wr_param          (wr_param),
    .wr_bs_top         (wr_bs_top),
    .wr_qp             (wr_qp),
    .wr_disable        (wr_disable),
    .wr_last           (wr_last),
    .rb_valid          (rb_valid),
    .rb_ready          (rb_ready),
    .rb_comp           (rb_comp),
    .rb_by             (rb_by),
    .rb_ctb            (rb_ctb),
    .rb_rvalid         (rb_rvalid),
    .rb_rdata          (rb_rdata),
    .info_valid        (info_valid),
    .info_ctb          (info_ctb),
    .info              (info)
  );

  // decoder side
  int sent = 0;
  logic [ENTRY_BITS-1:0] entry;

  assign entry = (sent < stream_count) ? stream[sent] : '0;
  assign dec_data = entry[159:0];
  assign dec_side = entry[191:160];
  assign port_config = entry[229:192];

  // software stages a start block's settings when it is offered and leaves them until the take;
  // afterwards the registers show the next transfer's random settings, which no picture may use
  always_ff @(posedge clk) begin
    if (stage_taken) begin
      stage_valid <= 1'b0;
    end else if (!stage_valid && sent < stream_count && entry[180]) begin
      stage_valid <= 1'b1;
      staged_config <= port_config;
    end
  end

  initial begin
    stage_valid = 1'b0;
  end

  assign {cfg_cr_qp_offset, cfg_cb_qp_offset, cfg_height, cfg_width} = stage_valid ? staged_config : port_config;

  logic offer;

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready) begin
      $fwrite(log_file, "D %0d %0d\n", cycle, sent);
      sent <= sent + 1;
    end
    offer <= ($urandom % 100) >= input_gap;
  end

  // the decoder keeps offering through a reset, so a handshake in reset would show
  // the block at the edge that first samples the reset is delivered and lost by design, so none is offered there
  assign dec_valid = (sent < stream_count) && offer && !(!rst_n && !rst);

  always_ff @(posedge clk) begin
    if (dec_valid && dec_ready && (rst || !rst_n)) begin
      $fwrite(log_file, "F %0d handshake while in reset\n", cycle);
    end
  end

  // stand-in transpose: held blocks by ctb slot, read data two cycles after the grant
  logic [159:0] held_store [0:15][0:2][0:15];
  logic [1:0][159:0] readback_pipe;
  logic [1:0] readback_pipe_valid;
  logic write_open;
  logic readback_open;

  assign wr_ready = write_open;
  assign rb_ready = readback_open;
  assign rb_rvalid = readback_pipe_valid[1];
  assign rb_rdata = readback_pipe[1];

  always_ff @(posedge clk) begin
    write_open <= ($urandom % 100) >= write_stall;
    readback_open <= ($urandom % 100) >= readback_stall;
    readback_pipe_valid <= {readback_pipe_valid[0], rb_valid && rb_ready};
    readback_pipe[1] <= readback_pipe[0];
    if (rb_valid && rb_ready) begin
      readback_pipe[0] <= held_store[rb_ctb][rb_comp][rb_by];
      $fwrite(log_file, "R %0d %0d %0d %0d\n", cycle, rb_ctb, rb_comp, rb_by);
    end
    if (wr_valid && wr_ready) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (wr_lane[lane]) begin
          if (wr_held[lane]) begin
            held_store[wr_ctb[lane]][wr_comp[lane]][wr_by[lane]] <= wr_data[lane];
          end
          $fwrite(log_file, "W %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %h\n", cycle, lane,
                  wr_ctb[lane], wr_comp[lane], wr_bx[lane], wr_by[lane], wr_held[lane],
                  wr_param[lane], wr_bs_top[lane], wr_qp[lane], wr_disable[lane], wr_last,
                  wr_data[lane]);
        end
      end
    end
    if (info_valid) begin
      $fwrite(log_file, "I %0d %0d %h\n", cycle, info_ctb, info);
    end
    if (pic_done) begin
      $fwrite(log_file, "P %0d %0d\n", cycle, pic_done_index);
    end
    if (evt_early_start) begin
      $fwrite(log_file, "E %0d\n", cycle);
    end
    if (evt_dropped) begin
      $fwrite(log_file, "X %0d\n", cycle);
    end
  end

  // stand-in horizontal filter: windows complete some time after their ctb is written
  logic [3:0] ctb_written;
  int window_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctb_written <= 4'd0;
      window_done <= 4'd0;
      window_wait <= 0;
    end else begin
      if (wr_valid && wr_ready && wr_last) begin
        ctb_written <= ctb_written + 4'd1;
      end
      if (window_done != ctb_written) begin
        if (window_wait >= window_delay) begin
          window_done <= window_done + 4'd1;
          window_wait <= 0;
        end else begin
          window_wait <= window_wait + 1;
        end
      end
    end
  end

  // rule 1: ctb k starts only after window k-2 is complete
  always_ff @(posedge clk) begin
    if (!rst && block_valid && block_ready && block_first && 4'(block_ctb - window_done) > 4'd1) begin
      $fwrite(log_file, "F %0d ctb %0d started with %0d windows done\n", cycle, block_ctb, window_done);
    end
  end

  // picture completion after the last ctb of a picture is written
  int done_wait;
  logic [1:0] done_queue [0:3];
  int done_count;

  always_ff @(posedge clk) begin
    pic_done <= 1'b0;
    if (rst) begin
      done_count <= 0;
      done_wait <= 0;
    end else begin
      if (info_valid && info[17] && info[19]) begin
        done_queue[done_count] <= info[1:0];
        done_count <= done_count + 1;
      end else if (done_count > 0) begin
        if (done_wait >= done_delay) begin
          pic_done <= 1'b1;
          pic_done_index <= done_queue[0];
          for (int i = 0; i < 3; i++) begin
            done_queue[i] <= done_queue[i + 1];
          end
          done_count <= done_count - 1;
          done_wait <= 0;
        end else begin
          done_wait <= done_wait + 1;
        end
      end
    end
  end

  // blocks seen at the internal boundary, for the throughput figure
  int idle_after;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("input_gap=%d", input_gap));
    void'($value$plusargs("write_stall=%d", write_stall));
    void'($value$plusargs("readback_stall=%d", readback_stall));
    void'($value$plusargs("window_delay=%d", window_delay));
    void'($value$plusargs("done_delay=%d", done_delay));
    void'($value$plusargs("reset_after=%d", reset_after));
    if (!$value$plusargs("count=%d", stream_count)) begin
      $fatal(1, "missing +count");
    end
    void'($urandom(seed));
    $readmemh("stream.hex", stream);
    log_file = $fopen("log.txt", "w");
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    if (reset_after >= 0) begin
      wait (sent == reset_after);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      $fwrite(log_file, "RST %0d\n", cycle);
      @(posedge clk);
      #1;
      if (!dec_ready) begin
        $fwrite(log_file, "F %0d not ready in the first cycle after reset\n", cycle);
      end
    end
    idle_after = 0;
    while (idle_after < 2000 + done_delay) begin
      @(posedge clk);
      if (sent >= stream_count && !wr_valid && !block_valid) begin
        idle_after = idle_after + 1;
      end else begin
        idle_after = 0;
      end
    end
    $fwrite(log_file, "END %0d %0d\n", cycle, sent);
    $fclose(log_file);
    $finish;
  end

endmodule

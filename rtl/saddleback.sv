module saddleback #(
  parameter int LINES = 2
) (
  input  logic         clk,
  input  logic         axi_phase,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [159:0] dec_data,
  input  logic [31:0]  dec_side,

  output logic         sao_valid,
  input  logic         sao_ready,
  output logic [159:0] sao_data,
  output logic [15:0]  sao_tag,

  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [63:0]  spill_data,
  output logic [15:0]  spill_index,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,
  input  logic [15:0]  fill_index,

  input  logic         s_axi_aresetn,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  logic              rst_sync_n;
  logic              rst;
  logic              axi_rst;
  logic              axi_enable;
  logic              clk_axi;

  logic [13:0]       cfg_width;
  logic [13:0]       cfg_height;
  logic [4:0]        cfg_cb_qp_offset;
  logic [4:0]        cfg_cr_qp_offset;
  logic [3:0][4:0]   cfg_cb_qp_offset_queue;
  logic [3:0][4:0]   cfg_cr_qp_offset_queue;
  logic              stage_valid;
  logic              stage_taken;

  logic              evt_early_start;
  logic              evt_dropped;
  logic              evt_fill_error;
  logic [2:0]        event_delay1;
  logic [2:0]        event_delay2;
  logic [2:0]        event_held;
  logic [2:0]        epoch;

  logic              block_valid;
  logic              block_ready;
  logic [159:0]      block_data;
  logic [1:0]        block_comp;
  logic [3:0]        block_bx;
  logic [3:0]        block_by;
  logic [3:0]        block_ctb;
  logic              block_first;
  logic              block_last;
  logic              block_held;
  logic [1:0]        block_bs_top;
  logic [6:0]        block_qp;
  logic              block_disable;
  logic              block_filter_edge;
  logic              block_disable_p;
  logic [8:0]        block_beta;
  logic [6:0]        block_tc;
  logic [46:0]       block_info;

  logic              wr_valid;
  logic              wr_ready;
  logic [1:0]        wr_lane;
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
  logic              info_out_valid;
  logic              info_out_ready;
  logic [3:0]        info_out_ctb;
  logic [46:0]       info_out;

  logic              rd_valid;
  logic [1:0]        rd_comp;
  logic [3:0]        rd_bx;
  logic [3:0]        rd_by;
  logic              rd_held;
  logic [3:0]        rd_ctb;
  logic              rd_rvalid;
  logic [159:0]      rd_rdata;
  logic [1:0]        rd_bs_top;
  logic [6:0]        rd_qp;
  logic              rd_disable;

  logic [3:0]        ctb_written;
  logic [3:0]        window_done;

  logic              lr_valid;
  logic              lr_ready;
  logic [11:0]       lr_index;
  logic              lr_rvalid;
  logic [159:0]      lr_rdata;
  logic [6:0]        lr_qp;
  logic              lr_disable;
  logic              lw_valid;
  logic              lw_ready;
  logic [11:0]       lw_index;
  logic              lw_parity;
  logic [159:0]      lw_data;
  logic [6:0]        lw_qp;
  logic              lw_disable;

  logic              out_valid;
  logic              out_ready;
  logic [159:0]      out_data;
  logic [15:0]       out_tag;
  logic [1:0]        out_pic;
  logic              pic_done;
  logic [1:0]        pic_done_index;

  // core reset and axi phase
  always_ff @(posedge clk) begin
    rst_sync_n <= rst_n;
    axi_enable <= axi_phase;
  end

  assign rst = !rst_sync_n;

  sb_clock_gate u_axi_clock_gate (
    .clk     (clk),
    .enable  (axi_enable),
    .scan_en (scan_en),
    .gclk    (clk_axi)
  );

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // events held for two core cycles so that a clk_axi edge sees them
  always_ff @(posedge clk) begin
    if (rst) begin
      event_delay1 <= 3'd0;
      event_delay2 <= 3'd0;
    end else begin
      event_delay1 <= {evt_fill_error, evt_dropped, evt_early_start};
      event_delay2 <= event_delay1;
    end
  end

  assign event_held = event_delay1 | event_delay2;

  sb_regs u_regs (
    .clk_axi          (clk_axi),
    .s_axi_aresetn    (s_axi_aresetn),
    .axi_rst          (axi_rst),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_cb_qp_offset (cfg_cb_qp_offset),
    .cfg_cr_qp_offset (cfg_cr_qp_offset),
    .stage_valid      (stage_valid),
    .stage_taken      (stage_taken),
    .evt_early_start  (event_held[0]),
    .evt_dropped      (event_held[1]),
    .evt_fill_error   (event_held[2]),
    .epoch            (epoch)
  );

  sb_input u_input (
    .clk                    (clk),
    .rst                    (rst),
    .rst_port_n             (rst_n),
    .scan_en                (scan_en),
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
    .scan_en           (scan_en),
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

  sb_transpose u_transpose (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_n),
    .scan_en        (scan_en),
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

  sb_hfilter #(
    .LINES (LINES)
  ) u_hfilter (
    .clk                    (clk),
    .rst                    (rst),
    .rst_port_n             (rst_n),
    .scan_en                (scan_en),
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
    .cfg_cb_qp_offset_queue (cfg_cb_qp_offset_queue),
    .cfg_cr_qp_offset_queue (cfg_cr_qp_offset_queue),
    .out_valid              (out_valid),
    .out_ready              (out_ready),
    .out_data               (out_data),
    .out_tag                (out_tag),
    .out_pic                (out_pic)
  );

  sb_line_store u_line_store (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_n),
    .axi_rst        (axi_rst),
    .scan_en        (scan_en),
    .lr_valid       (lr_valid),
    .lr_ready       (lr_ready),
    .lr_index       (lr_index),
    .lr_rvalid      (lr_rvalid),
    .lr_rdata       (lr_rdata),
    .lr_qp          (lr_qp),
    .lr_disable     (lr_disable),
    .lw_valid       (lw_valid),
    .lw_ready       (lw_ready),
    .lw_index       (lw_index),
    .lw_parity      (lw_parity),
    .lw_data        (lw_data),
    .lw_qp          (lw_qp),
    .lw_disable     (lw_disable),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_data     (spill_data),
    .spill_index    (spill_index),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_index     (fill_index),
    .epoch          (epoch),
    .evt_fill_error (evt_fill_error)
  );

  sb_output u_output (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_n),
    .scan_en        (scan_en),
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

endmodule

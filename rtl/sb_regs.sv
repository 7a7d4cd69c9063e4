module sb_regs (
  input  logic        clk_axi,
  input  logic        s_axi_aresetn,
  output logic        axi_rst,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  output logic [13:0] cfg_width,
  output logic [13:0] cfg_height,
  output logic [4:0]  cfg_cb_qp_offset,
  output logic [4:0]  cfg_cr_qp_offset,
  output logic        stage_valid,
  input  logic        stage_taken,

  input  logic        evt_early_start,
  input  logic        evt_dropped,
  input  logic        evt_fill_error,
  input  logic [2:0]  epoch
);

  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_PIC_SIZE  = 12'h004;
  localparam logic [11:0] ADDR_CHROMA_QP = 12'h008;
  localparam logic [11:0] ADDR_STATUS    = 12'h00c;
  localparam logic [11:0] ADDR_EPOCH     = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH   = 12'h014;
  localparam logic [11:0] ADDR_STAGE     = 12'h018;
  localparam logic [31:0] ID_VALUE       = 32'h5342_4446;
  localparam logic [13:0] SIZE_MIN       = 14'd64;
  localparam logic [13:0] SIZE_MAX       = 14'd8192;

  logic        reset_sync_n;
  logic        aw_full;
  logic        w_full;
  logic        ar_full;
  logic [11:0] aw_addr;
  logic [11:0] ar_addr;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_now;
  logic        read_now;
  logic        b_done;
  logic        r_done;
  logic [31:0] byte_mask;
  logic [31:0] pic_size;
  logic [31:0] pic_size_merged;
  logic [13:0] width_merged;
  logic [13:0] height_merged;
  logic [12:0] chroma_qp;
  logic [31:0] chroma_qp_merged;
  logic [2:0]  status;
  logic [2:0]  status_clear;
  logic [31:0] scratch;
  logic [31:0] read_value;
  logic        settings_write;

  // registered reset
  always_ff @(posedge clk_axi) begin
    reset_sync_n <= s_axi_aresetn;
  end

  assign axi_rst = !reset_sync_n;

  // handshakes
  assign aw_take   = s_axi_awvalid && s_axi_awready;
  assign w_take    = s_axi_wvalid && s_axi_wready;
  assign ar_take   = s_axi_arvalid && s_axi_arready;
  assign write_now = aw_full && w_full && !s_axi_bvalid;
  assign read_now  = ar_full && !s_axi_rvalid;
  assign b_done    = s_axi_bvalid && s_axi_bready;
  assign r_done    = s_axi_rvalid && s_axi_rready;

  // write address and data
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full  <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (write_now) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (write_now) begin
        w_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (aw_take) begin
      aw_addr <= s_axi_awaddr;
    end
    if (w_take) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  // ready and valid flops also see the raw port reset
  always_ff @(posedge clk_axi) begin
    if (!s_axi_aresetn) begin
      s_axi_awready <= 1'b0;
      s_axi_wready  <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
    end else begin
      s_axi_awready <= !(aw_take || (aw_full && !write_now));
      s_axi_wready  <= !(w_take || (w_full && !write_now));
      s_axi_arready <= !(ar_take || (ar_full && !read_now));
      if (write_now) begin
        s_axi_bvalid <= 1'b1;
      end else if (b_done) begin
        s_axi_bvalid <= 1'b0;
      end
      if (read_now) begin
        s_axi_rvalid <= 1'b1;
      end else if (r_done) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // byte strobes and size clamp
  assign byte_mask = {{8{w_strb[3]}}, {8{w_strb[2]}}, {8{w_strb[1]}}, {8{w_strb[0]}}};
  assign pic_size_merged = (pic_size & ~byte_mask) | (w_data & byte_mask);
  assign chroma_qp_merged = ({19'd0, chroma_qp} & ~byte_mask) | (w_data & byte_mask);

  always_comb begin
    width_merged  = {pic_size_merged[13:3], 3'd0};
    height_merged = {pic_size_merged[29:19], 3'd0};
    if (width_merged < SIZE_MIN) begin
      width_merged = SIZE_MIN;
    end else if (width_merged > SIZE_MAX) begin
      width_merged = SIZE_MAX;
    end
    if (height_merged < SIZE_MIN) begin
      height_merged = SIZE_MIN;
    end else if (height_merged > SIZE_MAX) begin
      height_merged = SIZE_MAX;
    end
  end

  assign pic_size = {2'd0, cfg_height, 2'd0, cfg_width};
  assign chroma_qp = {cfg_cr_qp_offset, 3'd0, cfg_cb_qp_offset};
  assign status_clear = (write_now && aw_addr == ADDR_STATUS) ? (w_data[2:0] & {3{w_strb[0]}}) : 3'd0;

  // a staged set ignores writes, so the core never takes it half written
  assign settings_write = write_now && !stage_valid;

  // register file
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      cfg_width        <= 14'd1920;
      cfg_height       <= 14'd1080;
      cfg_cb_qp_offset <= 5'd0;
      cfg_cr_qp_offset <= 5'd0;
      scratch          <= 32'd0;
    end else if (write_now) begin
      case (aw_addr)
        ADDR_PIC_SIZE: begin
          if (settings_write) begin
            cfg_width  <= width_merged;
            cfg_height <= height_merged;
          end
        end
        ADDR_CHROMA_QP: begin
          if (settings_write) begin
            cfg_cb_qp_offset <= chroma_qp_merged[4:0];
            cfg_cr_qp_offset <= chroma_qp_merged[12:8];
          end
        end
        ADDR_SCRATCH: begin
          scratch <= (scratch & ~byte_mask) | (w_data & byte_mask);
        end
        default: begin
        end
      endcase
    end
  end

  // staging set valid, the core's take wins over a write
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      stage_valid <= 1'b0;
    end else if (stage_taken) begin
      stage_valid <= 1'b0;
    end else if (write_now && aw_addr == ADDR_STAGE && w_strb[0]) begin
      stage_valid <= w_data[0];
    end
  end

  // sticky status, an event wins over a clear
  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      status <= 3'd0;
    end else begin
      status <= (status & ~status_clear) | {evt_fill_error, evt_dropped, evt_early_start};
    end
  end

  // read data
  always_comb begin
    case (ar_addr)
      ADDR_ID:        read_value = ID_VALUE;
      ADDR_PIC_SIZE:  read_value = pic_size;
      ADDR_CHROMA_QP: read_value = {19'd0, chroma_qp};
      ADDR_STATUS:    read_value = {29'd0, status};
      ADDR_EPOCH:     read_value = {29'd0, epoch};
      ADDR_SCRATCH:   read_value = scratch;
      ADDR_STAGE:     read_value = {31'd0, stage_valid};
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk_axi) begin
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
    if (read_now) begin
      s_axi_rdata <= read_value;
    end
  end

  always_ff @(posedge clk_axi) begin
    if (axi_rst) begin
      ar_full <= 1'b0;
    end else if (ar_take) begin
      ar_full <= 1'b1;
    end else if (read_now) begin
      ar_full <= 1'b0;
    end
  end

endmodule

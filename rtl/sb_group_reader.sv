module sb_group_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         info_out_valid,
  output logic         info_out_ready,
  input  logic [3:0]   info_out_ctb,
  input  logic [46:0]  info_out,
  input  logic         walk_idle,

  output logic         window_valid,
  input  logic         window_take,
  output logic [3:0]   window_ctb,
  output logic [46:0]  window_info,

  output logic         lr_valid,
  input  logic         lr_ready,
  output logic [11:0]  lr_index,
  input  logic         lr_rvalid,
  input  logic [159:0] lr_rdata,
  input  logic [6:0]   lr_qp,
  input  logic         lr_disable,

  input  logic         group_pop,
  output logic [159:0] group_data,
  output logic [6:0]   group_qp,
  output logic         group_disable
);

  // record of the window whose groups are read
  logic       reading;
  logic [1:0] phase;
  logic [11:0] index;
  logic [4:0] remaining;
  logic       last_in_row;
  logic [2:0] outstanding;
  logic       paced;

  logic load;
  logic phase_end;

  // after a window without reads, the next record waits for the walk to finish so that no group
  // is read ahead of its write by the row above (single-CTB rows under a first row)
  assign info_out_ready = !reading && !window_valid && info_out_valid && (paced || walk_idle);
  assign load = reading && (!lr_valid || lr_ready) && (outstanding != 3'd4);
  assign phase_end = (remaining == 5'd0);

  // window hand-over
  always_ff @(posedge clk) begin
    if (rst) begin
      window_valid <= 1'b0;
    end else if (info_out_ready) begin
      window_valid <= 1'b1;
    end else if (window_take) begin
      window_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (info_out_ready) begin
      window_ctb <= info_out_ctb;
      window_info <= info_out;
    end
  end

  // group index walk, four runs of consecutive groups: luma, chroma, then the flush pair
  logic [11:0] chroma_index;
  logic [4:0]  chroma_remaining;
  logic [11:0] flush_luma_index;
  logic [11:0] flush_chroma_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      phase <= 2'd0;
      index <= 12'd0;
      remaining <= 5'd0;
      last_in_row <= 1'b0;
      paced <= 1'b0;
    end else if (info_out_ready) begin
      reading <= !info_out[18];
      paced <= !info_out[18];
      phase <= 2'd0;
      index <= {1'b0, info_out[8:2], 4'd0} - {11'd0, !info_out[16]};
      remaining <= info_out[24:20] - 5'd2 + {4'd0, !info_out[16]};
      last_in_row <= info_out[17];
    end else if (load) begin
      if (!phase_end) begin
        index <= index + 12'd1;
        remaining <= remaining - 5'd1;
      end else begin
        phase <= phase + 2'd1;
        remaining <= (phase == 2'd0) ? chroma_remaining : 5'd0;
        case (phase)
          2'd0: begin
            index <= chroma_index;
          end
          2'd1: begin
            reading <= last_in_row;
            index <= flush_luma_index;
          end
          2'd2: begin
            index <= flush_chroma_index;
          end
          default: begin
            reading <= 1'b0;
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (info_out_ready) begin
      chroma_index <= {2'b10, info_out[8:2], 3'd0} - {11'd0, !info_out[16]};
      chroma_remaining <= {1'b0, info_out[33:30]} - 5'd2 + {4'd0, !info_out[16]};
      flush_luma_index <= {1'b0, info_out[8:2], info_out[23:20] - 4'd1};
      flush_chroma_index <= {2'b10, info_out[8:2], info_out[32:30] - 3'd1};
    end
  end

  // group read requests
  always_ff @(posedge clk) begin
    if (rst) begin
      lr_valid <= 1'b0;
      lr_index <= 12'd0;
    end else if (load) begin
      lr_valid <= 1'b1;
      lr_index <= index;
    end else if (lr_ready) begin
      lr_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, load} - {2'd0, group_pop};
    end
  end

  // returned groups
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [3:0][167:0] entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
    end else begin
      if (lr_rvalid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (group_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         gclk;
    logic [167:0] word;

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (lr_rvalid && (write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {lr_disable, lr_qp, lr_rdata};
    end

    assign entry[i] = word;
  end

  assign group_data = entry[read_pointer][159:0];
  assign group_qp = entry[read_pointer][166:160];
  assign group_disable = entry[read_pointer][167];

endmodule

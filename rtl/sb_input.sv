module sb_input (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port_n,
  input  logic             scan_en,

  input  logic             dec_valid,
  output logic             dec_ready,
  input  logic [159:0]     dec_data,
  input  logic [31:0]      dec_side,

  input  logic [13:0]      cfg_width,
  input  logic [13:0]      cfg_height,
  input  logic [4:0]       cfg_cb_qp_offset,
  input  logic [4:0]       cfg_cr_qp_offset,
  input  logic             stage_valid,
  output logic             stage_taken,
  output logic [3:0][4:0]  cfg_cb_qp_offset_queue,
  output logic [3:0][4:0]  cfg_cr_qp_offset_queue,
  input  logic             pic_done,
  input  logic [1:0]       pic_done_index,

  output logic             evt_early_start,
  output logic             evt_dropped,

  output logic             block_valid,
  input  logic             block_ready,
  output logic [159:0]     block_data,
  output logic [1:0]       block_comp,
  output logic [3:0]       block_bx,
  output logic [3:0]       block_by,
  output logic [3:0]       block_ctb,
  output logic             block_first,
  output logic             block_last,
  output logic             block_held,
  output logic [1:0]       block_bs_top,
  output logic [6:0]       block_qp,
  output logic             block_disable,
  output logic             block_filter_edge,
  output logic             block_disable_p,
  output logic [8:0]       block_beta,
  output logic [6:0]       block_tc,
  output logic [46:0]      block_info
);

  localparam int PORT_BITS = 160 + 21;
  localparam int RECORD_BITS = 160 + 2 + 4 + 4 + 4 + 1 + 1 + 1 + 2 + 7 + 1 + 1 + 1 + 47;
  localparam int BLOCK_BITS = RECORD_BITS + 9 + 7;
  localparam logic [159:0] FILLER_DATA = {16{10'd512}};

  // decoder port
  logic                 port_valid;
  logic                 port_ready;
  logic [PORT_BITS-1:0] port_entry;

  sb_skid_buffer #(
    .WIDTH (PORT_BITS)
  ) u_port_buffer (
    .clk          (clk),
    .rst          (rst),
    .port_reset_n (rst_port_n),
    .scan_en      (scan_en),
    .in_valid     (dec_valid),
    .in_ready     (dec_ready),
    .in_data      ({dec_side[20:0], dec_data}),
    .out_valid    (port_valid),
    .out_ready    (port_ready),
    .out_data     (port_entry)
  );

  logic [159:0] in_data;
  logic [1:0]   in_bs_left;
  logic [1:0]   in_bs_top;
  logic [6:0]   in_qp;
  logic         in_disable;
  logic [3:0]   in_beta_offset;
  logic [3:0]   in_tc_offset;
  logic         in_start;
  logic [10:0]  in_width8;
  logic [10:0]  in_height8;
  logic [4:0]   in_cb_qp_offset;
  logic [4:0]   in_cr_qp_offset;

  assign in_data = port_entry[159:0];
  assign in_bs_left = port_entry[161:160];
  assign in_bs_top = port_entry[163:162];
  assign in_qp = port_entry[170:164];
  assign in_disable = port_entry[171];
  assign in_beta_offset = port_entry[175:172];
  assign in_tc_offset = port_entry[179:176];
  assign in_start = port_entry[180];
  assign in_width8 = cfg_width[13:3];
  assign in_height8 = cfg_height[13:3];
  assign in_cb_qp_offset = cfg_cb_qp_offset;
  assign in_cr_qp_offset = cfg_cr_qp_offset;

  logic advance;

  // picture and position state
  logic        picture_open;
  logic        filling;
  logic [1:0]  comp;
  logic [3:0]  bx;
  logic [3:0]  by;
  logic [6:0]  ctb_x;
  logic [6:0]  ctb_y;
  logic [6:0]  last_ctb_x;
  logic [6:0]  last_ctb_y;
  logic [4:0]  last_lcols;
  logic [4:0]  last_lrows;
  logic [4:0]  lcols;
  logic [4:0]  lrows;
  logic [3:0]  ctb_count;
  logic [1:0]  pic;
  logic [3:0]  ctb_beta_offset;
  logic [3:0]  ctb_tc_offset;
  logic        ctb_filler;
  logic [4:0]  pic_cb_qp_offset;
  logic [4:0]  pic_cr_qp_offset;
  logic [6:0]  previous_qp;
  logic        previous_disable;
  logic [31:0][6:0] left_qp;
  logic [31:0]      left_disable;

  // configuration queue
  logic [3:0]  entry_busy;
  logic [1:0]  entry_next;

  // block selection
  logic start_taken;
  logic normal_block;
  logic drop;
  logic take_start;
  logic stage_ready;
  logic early_start;
  logic emit;
  logic emit_filler;

  // a start block waits one cycle in the port buffer while the picture geometry is loaded
  assign normal_block = port_valid && picture_open && !filling && (!in_start || start_taken);
  assign drop = port_valid && !picture_open && !in_start;
  assign stage_ready = stage_valid && !stage_taken;
  assign take_start = port_valid && in_start && !picture_open && !entry_busy[entry_next] && stage_ready;
  assign early_start = port_valid && in_start && picture_open && !start_taken && !filling;
  assign emit_filler = filling;
  assign emit = advance && (filling || normal_block);
  assign port_ready = advance && (normal_block || drop);

  // current block geometry
  logic [4:0] cols;
  logic [4:0] rows;
  logic       first_in_row;
  logic       row_end;
  logic       comp_end;
  logic       ctb_end;
  logic       picture_end;
  logic       first_block;

  assign cols = (comp == 2'd0) ? lcols : {1'b0, lcols[4:1]};
  assign rows = (comp == 2'd0) ? lrows : {1'b0, lrows[4:1]};
  assign first_in_row = ctb_x == 7'd0;
  assign row_end = {1'b0, bx} == cols - 5'd1;
  assign comp_end = row_end && ({1'b0, by} == rows - 5'd1);
  assign ctb_end = comp_end && comp == 2'd2;
  assign picture_end = ctb_end && ctb_x == last_ctb_x && ctb_y == last_ctb_y;
  assign first_block = comp == 2'd0 && bx == 4'd0 && by == 4'd0;

  // side band of the emitted block
  logic [159:0] block_data_now;
  logic [1:0]   bs_left_now;
  logic [1:0]   bs_top_now;
  logic [6:0]   qp_now;
  logic         disable_now;
  logic [3:0]   beta_offset_now;
  logic [3:0]   tc_offset_now;
  logic         filler_now;
  logic [4:0]   left_index;
  logic [6:0]   qp_p_now;
  logic         disable_p_now;
  logic         edge_on_grid;
  logic         filter_edge_now;
  logic [4:0]   chroma_qp_offset_now;

  always_comb begin
    if (emit_filler) begin
      block_data_now = FILLER_DATA;
      bs_left_now = 2'd0;
      bs_top_now = 2'd0;
      qp_now = 7'd0;
      disable_now = 1'b1;
    end else begin
      block_data_now = in_data;
      bs_left_now = in_bs_left;
      bs_top_now = in_bs_top;
      qp_now = in_qp;
      disable_now = in_disable;
    end

    if (!first_block) begin
      beta_offset_now = ctb_beta_offset;
      tc_offset_now = ctb_tc_offset;
    end else if (emit_filler) begin
      beta_offset_now = 4'd0;
      tc_offset_now = 4'd0;
    end else begin
      beta_offset_now = in_beta_offset;
      tc_offset_now = in_tc_offset;
    end

    filler_now = emit_filler || (ctb_filler && !first_block);

    case (comp)
      2'd0:    left_index = {1'b0, by};
      2'd1:    left_index = {2'b10, by[2:0]};
      default: left_index = {2'b11, by[2:0]};
    endcase

    if (bx == 4'd0) begin
      qp_p_now = left_qp[left_index];
      disable_p_now = left_disable[left_index];
    end else begin
      qp_p_now = previous_qp;
      disable_p_now = previous_disable;
    end

    edge_on_grid = !bx[0] && (bx != 4'd0 || !first_in_row);
    if (comp == 2'd0) begin
      filter_edge_now = edge_on_grid && bs_left_now != 2'd0;
    end else begin
      filter_edge_now = edge_on_grid && bs_left_now == 2'd2;
    end

    chroma_qp_offset_now = (comp == 2'd1) ? pic_cb_qp_offset : pic_cr_qp_offset;
  end

  // ctb geometry of the picture being started
  logic [9:0] width8_minus_one;
  logic [9:0] height8_minus_one;

  assign width8_minus_one = 10'(in_width8 - 11'd1);
  assign height8_minus_one = 10'(in_height8 - 11'd1);

  // sequencer
  always_ff @(posedge clk) begin
    if (rst) begin
      picture_open <= 1'b0;
      filling <= 1'b0;
      start_taken <= 1'b0;
      comp <= 2'd0;
      bx <= 4'd0;
      by <= 4'd0;
      ctb_x <= 7'd0;
      ctb_y <= 7'd0;
      ctb_count <= 4'd0;
      pic <= 2'd0;
      entry_next <= 2'd0;
      ctb_filler <= 1'b0;
      evt_early_start <= 1'b0;
      evt_dropped <= 1'b0;
    end else begin
      evt_early_start <= advance && early_start;
      evt_dropped <= advance && drop;

      if (advance && early_start) begin
        filling <= 1'b1;
      end

      if (advance && take_start) begin
        picture_open <= 1'b1;
        start_taken <= 1'b1;
        pic <= entry_next;
        entry_next <= entry_next + 2'd1;
      end else if (emit) begin
        start_taken <= 1'b0;
      end

      if (emit) begin
        if (first_block) begin
          ctb_filler <= emit_filler;
        end else if (emit_filler) begin
          ctb_filler <= 1'b1;
        end

        if (!row_end) begin
          bx <= bx + 4'd1;
        end else if (!comp_end) begin
          bx <= 4'd0;
          by <= by + 4'd1;
        end else if (!ctb_end) begin
          bx <= 4'd0;
          by <= 4'd0;
          comp <= comp + 2'd1;
        end else begin
          bx <= 4'd0;
          by <= 4'd0;
          comp <= 2'd0;
          ctb_count <= ctb_count + 4'd1;
          if (picture_end) begin
            picture_open <= 1'b0;
            filling <= 1'b0;
            ctb_x <= 7'd0;
            ctb_y <= 7'd0;
          end else if (ctb_x == last_ctb_x) begin
            ctb_x <= 7'd0;
            ctb_y <= ctb_y + 7'd1;
          end else begin
            ctb_x <= ctb_x + 7'd1;
          end
        end
      end
    end
  end

  // ctb sizes follow the position
  logic [4:0] new_last_lcols;
  logic [4:0] new_last_lrows;

  assign new_last_lcols = {4'(width8_minus_one[2:0]) + 4'd1, 1'b0};
  assign new_last_lrows = {4'(height8_minus_one[2:0]) + 4'd1, 1'b0};

  always_ff @(posedge clk) begin
    if (advance && take_start) begin
      last_ctb_x <= width8_minus_one[9:3];
      last_ctb_y <= height8_minus_one[9:3];
      last_lcols <= new_last_lcols;
      last_lrows <= new_last_lrows;
      pic_cb_qp_offset <= in_cb_qp_offset;
      pic_cr_qp_offset <= in_cr_qp_offset;
      lcols <= (width8_minus_one[9:3] == 7'd0) ? new_last_lcols : 5'd16;
      lrows <= (height8_minus_one[9:3] == 7'd0) ? new_last_lrows : 5'd16;
    end else if (emit && ctb_end && !picture_end) begin
      if (ctb_x == last_ctb_x) begin
        lcols <= (last_ctb_x == 7'd0) ? last_lcols : 5'd16;
        lrows <= (ctb_y + 7'd1 == last_ctb_y) ? last_lrows : 5'd16;
      end else begin
        lcols <= (ctb_x + 7'd1 == last_ctb_x) ? last_lcols : 5'd16;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      previous_qp <= qp_now;
      previous_disable <= disable_now;
      if (first_block) begin
        ctb_beta_offset <= beta_offset_now;
        ctb_tc_offset <= tc_offset_now;
      end
      if (row_end) begin
        left_qp[left_index] <= qp_now;
        left_disable[left_index] <= disable_now;
      end
    end
  end

  // The take stays flagged until the register is seen cleared, so one staged set serves one picture.
  // It has no core reset, because a core reset between the take and the clear must not revive the set.
  always_ff @(posedge clk) begin
    stage_taken <= (stage_taken || (advance && take_start)) && stage_valid;
  end

  // configuration queue, entries freed in any order by picture completion
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_busy <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (advance && take_start && entry_next == 2'(i)) begin
          entry_busy[i] <= 1'b1;
        end else if (pic_done && pic_done_index == 2'(i)) begin
          entry_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (advance && take_start && entry_next == 2'(i)) begin
        cfg_cb_qp_offset_queue[i] <= in_cb_qp_offset;
        cfg_cr_qp_offset_queue[i] <= in_cr_qp_offset;
      end
    end
  end

  // ctb information
  logic [46:0] info_now;
  logic [3:0]  ccols;
  logic [3:0]  crows;

  assign ccols = lcols[4:1];
  assign crows = lrows[4:1];
  assign info_now = {filler_now, tc_offset_now, beta_offset_now, crows, ccols, lrows, lcols,
                     ctb_y == last_ctb_y, ctb_y == 7'd0, ctb_x == last_ctb_x, first_in_row,
                     ctb_y, ctb_x, pic};

  // stage 1 record
  logic [RECORD_BITS-1:0] record_now;
  logic                   valid_1;
  logic [RECORD_BITS-1:0] record_1;
  logic [6:0]             qp_p_1;
  logic [6:0]             qp_q_1;
  logic [1:0]             bs_left_1;
  logic                   chroma_1;
  logic [4:0]             chroma_qp_offset_1;
  logic [3:0]             beta_offset_1;
  logic [3:0]             tc_offset_1;
  logic                   gclk;

  assign record_now = {info_now, disable_p_now, filter_edge_now, disable_now, qp_now, bs_top_now,
                       row_end, ctb_end, first_block, ctb_count, by, bx, comp, block_data_now};

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    record_1 <= record_now;
    qp_p_1 <= qp_p_now;
    qp_q_1 <= qp_now;
    bs_left_1 <= bs_left_now;
    chroma_1 <= comp != 2'd0;
    chroma_qp_offset_1 <= chroma_qp_offset_now;
    beta_offset_1 <= beta_offset_now;
    tc_offset_1 <= tc_offset_now;
  end

  // beta and tc of the left edge, four stages
  logic [8:0] beta;
  logic [6:0] tc;

  sb_beta_tc u_beta_tc (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           (advance),
    .qp_p             (qp_p_1),
    .qp_q             (qp_q_1),
    .bs               (bs_left_1),
    .beta_offset      (beta_offset_1),
    .tc_offset        (tc_offset_1),
    .chroma           (chroma_1),
    .chroma_qp_offset (chroma_qp_offset_1),
    .beta             (beta),
    .tc               (tc)
  );

  logic [3:0]                  valid_delay;
  logic [3:0][RECORD_BITS-1:0] record_delay;

  always_ff @(posedge gclk) begin
    record_delay <= {record_delay[2:0], record_1};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_delay <= 4'd0;
    end else if (advance) begin
      valid_1 <= emit;
      valid_delay <= {valid_delay[2:0], valid_1};
    end
  end

  // output buffer, its registered ready stalls every stage above
  logic [BLOCK_BITS-1:0] block_entry;

  sb_skid_buffer #(
    .WIDTH (BLOCK_BITS)
  ) u_block_buffer (
    .clk          (clk),
    .rst          (rst),
    .port_reset_n (1'b1),
    .scan_en      (scan_en),
    .in_valid     (valid_delay[3] && advance),
    .in_ready     (advance),
    .in_data      ({tc, beta, record_delay[3]}),
    .out_valid    (block_valid),
    .out_ready    (block_ready),
    .out_data     (block_entry)
  );

  assign {block_tc, block_beta, block_info, block_disable_p, block_filter_edge, block_disable,
          block_qp, block_bs_top, block_held, block_last, block_first, block_ctb, block_by,
          block_bx, block_comp, block_data} = block_entry;

endmodule

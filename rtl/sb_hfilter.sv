module sb_hfilter #(
  parameter int LINES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_port_n,
  input  logic              scan_en,

  input  logic              info_out_valid,
  output logic              info_out_ready,
  input  logic [3:0]        info_out_ctb,
  input  logic [46:0]       info_out,
  input  logic [3:0]        ctb_written,
  output logic [3:0]        window_done,

  output logic              rd_valid,
  output logic [1:0]        rd_comp,
  output logic [3:0]        rd_bx,
  output logic [3:0]        rd_by,
  output logic              rd_held,
  output logic [3:0]        rd_ctb,
  input  logic              rd_rvalid,
  input  logic [159:0]      rd_rdata,
  input  logic [1:0]        rd_bs_top,
  input  logic [6:0]        rd_qp,
  input  logic              rd_disable,

  output logic              lr_valid,
  input  logic              lr_ready,
  output logic [11:0]       lr_index,
  input  logic              lr_rvalid,
  input  logic [159:0]      lr_rdata,
  input  logic [6:0]        lr_qp,
  input  logic              lr_disable,

  output logic              lw_valid,
  input  logic              lw_ready,
  output logic [11:0]       lw_index,
  output logic              lw_parity,
  output logic [159:0]      lw_data,
  output logic [6:0]        lw_qp,
  output logic              lw_disable,

  input  logic [3:0][4:0]   cfg_cb_qp_offset_queue,
  input  logic [3:0][4:0]   cfg_cr_qp_offset_queue,

  output logic              out_valid,
  input  logic              out_ready,
  output logic [159:0]      out_data,
  output logic [15:0]       out_tag,
  output logic [1:0]        out_pic
);

  // pipeline positions, counted in enabled steps after the slot leaves the queue
  localparam int LINE_STAGE = 5;
  localparam int LATE_STAGE = LINE_STAGE + 3;
  localparam int OUT_STAGE = (LINES == 4) ? LINE_STAGE + 4 : LINE_STAGE + 5;
  localparam int QUEUE_DEPTH = 4;

  function automatic logic [79:0] luma_line(input logic [159:0] p, input logic [159:0] q, input int c);
    for (int r = 0; r < 4; r++) begin
      luma_line[10*r +: 10] = p[(4*r + c)*10 +: 10];
      luma_line[10*(4 + r) +: 10] = q[(4*r + c)*10 +: 10];
    end
  endfunction

  function automatic logic [39:0] chroma_line(input logic [159:0] p, input logic [159:0] q, input int c);
    chroma_line[9:0] = p[(8 + c)*10 +: 10];
    chroma_line[19:10] = p[(12 + c)*10 +: 10];
    chroma_line[29:20] = q[c*10 +: 10];
    chroma_line[39:30] = q[(4 + c)*10 +: 10];
  endfunction

  logic run;

  assign run = out_ready;

  // window walk
  logic        window_valid;
  logic        window_take;
  logic        walk_idle;
  logic [3:0]  window_ctb;
  logic [46:0] window_info;
  logic        queue_pop;
  logic        write_done;
  logic [159:0] group_data;
  logic [6:0]  group_qp;
  logic        group_disable;
  logic        group_pop;

  logic        slot_valid;
  logic [1:0]  slot_comp;
  logic [4:0]  slot_index;
  logic        slot_read;
  logic        slot_group_use;
  logic        slot_group_pop;
  logic        slot_top_half;
  logic        slot_half;
  logic        slot_output;
  logic        slot_pair;
  logic        slot_write;
  logic        slot_cb_capture;
  logic [11:0] slot_write_index;
  logic        slot_write_parity;
  logic        slot_filler;
  logic        slot_first;
  logic        slot_last;
  logic        slot_flush;
  logic [3:0]  slot_column;
  logic [3:0]  slot_beta_offset;
  logic [3:0]  slot_tc_offset;
  logic [1:0]  slot_pic;
  logic        slot_window_end;

  sb_group_reader u_group_reader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .info_out_valid (info_out_valid),
    .info_out_ready (info_out_ready),
    .info_out_ctb   (info_out_ctb),
    .info_out       (info_out),
    .walk_idle      (walk_idle),
    .window_valid   (window_valid),
    .window_take    (window_take),
    .window_ctb     (window_ctb),
    .window_info    (window_info),
    .lr_valid       (lr_valid),
    .lr_ready       (lr_ready),
    .lr_index       (lr_index),
    .lr_rvalid      (lr_rvalid),
    .lr_rdata       (lr_rdata),
    .lr_qp          (lr_qp),
    .lr_disable     (lr_disable),
    .group_pop      (group_pop),
    .group_data     (group_data),
    .group_qp       (group_qp),
    .group_disable  (group_disable)
  );

  sb_window_walk #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_window_walk (
    .clk               (clk),
    .rst               (rst),
    .window_valid      (window_valid),
    .window_take       (window_take),
    .window_ctb        (window_ctb),
    .window_info       (window_info),
    .ctb_written       (ctb_written),
    .walk_idle         (walk_idle),
    .queue_pop         (queue_pop),
    .group_arrive      (lr_rvalid),
    .write_done        (write_done),
    .rd_valid          (rd_valid),
    .rd_comp           (rd_comp),
    .rd_bx             (rd_bx),
    .rd_by             (rd_by),
    .rd_held           (rd_held),
    .rd_ctb            (rd_ctb),
    .slot_valid        (slot_valid),
    .slot_comp         (slot_comp),
    .slot_index        (slot_index),
    .slot_read         (slot_read),
    .slot_group_use    (slot_group_use),
    .slot_group_pop    (slot_group_pop),
    .slot_top_half     (slot_top_half),
    .slot_half         (slot_half),
    .slot_output       (slot_output),
    .slot_pair         (slot_pair),
    .slot_write        (slot_write),
    .slot_cb_capture   (slot_cb_capture),
    .slot_write_index  (slot_write_index),
    .slot_write_parity (slot_write_parity),
    .slot_filler       (slot_filler),
    .slot_first        (slot_first),
    .slot_last         (slot_last),
    .slot_flush        (slot_flush),
    .slot_column       (slot_column),
    .slot_beta_offset  (slot_beta_offset),
    .slot_tc_offset    (slot_tc_offset),
    .slot_pic          (slot_pic),
    .slot_window_end   (slot_window_end)
  );

  // windows completed once their last read is done
  always_ff @(posedge clk) begin
    if (rst) begin
      window_done <= 4'd0;
    end else if (slot_valid && slot_window_end) begin
      window_done <= window_done + 4'd1;
    end
  end

  // slot queue, shifted so that the head is a register
  localparam int SLOT_BITS = 47;

  logic [SLOT_BITS-1:0] slot_word;
  logic [QUEUE_DEPTH-1:0][SLOT_BITS-1:0] slot_entry;
  logic [2:0] slot_count;
  logic       head_ready;

  assign slot_word = {slot_pic, slot_tc_offset, slot_beta_offset, slot_column, slot_flush, slot_last,
                      slot_first, slot_filler, slot_write_parity, slot_write_index, slot_cb_capture,
                      slot_write, slot_pair, slot_output, slot_half, slot_top_half, slot_group_pop,
                      slot_group_use, slot_read, slot_index, slot_comp};

  logic [1:0]  head_comp;
  logic [4:0]  head_index;
  logic        head_read;
  logic        head_group_use;
  logic        head_group_pop;
  logic        head_top_half;
  logic        head_half;
  logic        head_output;
  logic        head_pair;
  logic        head_write;
  logic        head_cb_capture;
  logic [11:0] head_write_index;
  logic        head_write_parity;
  logic        head_filler;
  logic        head_first;
  logic        head_last;
  logic        head_flush;
  logic [3:0]  head_column;
  logic [3:0]  head_beta_offset;
  logic [3:0]  head_tc_offset;
  logic [1:0]  head_pic;

  assign {head_pic, head_tc_offset, head_beta_offset, head_column, head_flush, head_last,
          head_first, head_filler, head_write_parity, head_write_index, head_cb_capture,
          head_write, head_pair, head_output, head_half, head_top_half, head_group_pop,
          head_group_use, head_read, head_index, head_comp} = slot_entry[0];

  // a one-hot copy of the count keeps the decode off the pop path
  logic [QUEUE_DEPTH:0] slot_at;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_count <= 3'd0;
      slot_at <= (QUEUE_DEPTH + 1)'(1);
    end else begin
      slot_count <= slot_count + {2'd0, slot_valid} - {2'd0, queue_pop};
      if (slot_valid && !queue_pop) begin
        slot_at <= slot_at << 1;
      end else if (!slot_valid && queue_pop) begin
        slot_at <= slot_at >> 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop) begin
        if (slot_valid && slot_at[i + 1]) begin
          slot_entry[i] <= slot_word;
        end else if (i < QUEUE_DEPTH - 1) begin
          slot_entry[i] <= slot_entry[(i < QUEUE_DEPTH - 1) ? i + 1 : i];
        end
      end else if (slot_valid && slot_at[i]) begin
        slot_entry[i] <= slot_word;
      end
    end
  end

  // returned blocks, written straight from the transpose read select
  logic [1:0] data_write_pointer;
  logic [1:0] data_read_pointer;
  logic [2:0] data_count;
  logic [QUEUE_DEPTH-1:0][169:0] data_entry;
  logic [159:0] head_data;
  logic [1:0]   head_bs;
  logic [6:0]   head_qp;
  logic         head_disable;
  logic         data_pop;

  assign {head_disable, head_qp, head_bs, head_data} = data_entry[data_read_pointer];
  assign head_ready = (slot_count != 3'd0) && (!head_read || (data_count != 3'd0));
  assign queue_pop = run && head_ready;
  assign data_pop = queue_pop && head_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      data_write_pointer <= 2'd0;
      data_read_pointer <= 2'd0;
      data_count <= 3'd0;
    end else begin
      if (rd_rvalid) begin
        data_write_pointer <= data_write_pointer + 2'd1;
      end
      if (data_pop) begin
        data_read_pointer <= data_read_pointer + 2'd1;
      end
      data_count <= data_count + {2'd0, rd_rvalid} - {2'd0, data_pop};
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_data_entry
    logic         gclk;
    logic [169:0] word;

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (rd_rvalid && (data_write_pointer == 2'(i))),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      word <= {rd_disable, rd_qp, rd_bs_top, rd_rdata};
    end

    assign data_entry[i] = word;
  end

  // pair of blocks across the edge at the top of the slot's block
  logic         head_luma;
  logic [159:0] group_block;
  logic [159:0] previous_block;
  logic [6:0]   previous_qp;
  logic         previous_disable;
  logic [159:0] pair_p;
  logic [159:0] pair_q;
  logic [6:0]   pair_qp_p;
  logic         pair_disable_p;
  logic         filter_luma;
  logic         filter_chroma;
  logic [4:0]   chroma_qp_offset;
  logic         uses_lines;

  assign head_luma = (head_comp == 2'd0);
  assign group_pop = queue_pop && head_group_pop;

  always_comb begin
    case (head_comp)
      2'd1:    group_block = {group_data[79:0], 80'd0};
      2'd2:    group_block = {group_data[159:80], 80'd0};
      default: group_block = group_data;
    endcase

    if (head_group_use) begin
      pair_p = group_block;
      pair_qp_p = group_qp;
      pair_disable_p = group_disable;
    end else begin
      pair_p = previous_block;
      pair_qp_p = previous_qp;
      pair_disable_p = previous_disable;
    end

    // rows outside the picture are cleared at the output
    pair_q = head_data;
    filter_luma = head_pair && head_luma && (head_bs != 2'd0);
    filter_chroma = head_pair && !head_luma && (head_bs == 2'd2);
    chroma_qp_offset = (head_comp == 2'd1) ? cfg_cb_qp_offset_queue[head_pic] : cfg_cr_qp_offset_queue[head_pic];
    uses_lines = (LINES == 4) || head_pair || (head_luma && (head_index == 5'd0));
  end

  logic previous_clock;

  sb_clock_gate u_previous_clock_gate (
    .clk     (clk),
    .enable  (data_pop),
    .scan_en (scan_en),
    .gclk    (previous_clock)
  );

  always_ff @(posedge previous_clock) begin
    previous_block <= head_data;
    previous_qp <= head_qp;
    previous_disable <= head_disable;
  end

  // line store write of the last rows of a column
  logic [79:0] cb_rows;

  logic cb_clock;

  sb_clock_gate u_cb_clock_gate (
    .clk     (clk),
    .enable  (queue_pop && head_cb_capture),
    .scan_en (scan_en),
    .gclk    (cb_clock)
  );

  always_ff @(posedge cb_clock) begin
    cb_rows <= head_data[159:80];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lw_valid <= 1'b0;
    end else if (queue_pop && head_write) begin
      lw_valid <= 1'b1;
    end else if (lw_ready) begin
      lw_valid <= 1'b0;
    end
  end

  logic write_clock;

  sb_clock_gate u_write_clock_gate (
    .clk     (clk),
    .enable  (queue_pop && head_write),
    .scan_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    lw_index <= head_write_index;
    lw_parity <= head_write_parity;
    lw_data <= head_luma ? head_data : {head_data[159:80], cb_rows};
    lw_qp <= head_qp;
    lw_disable <= head_disable;
  end

  assign write_done = lw_valid && lw_ready;

  // stage valid bits
  logic [OUT_STAGE:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else if (run) begin
      stage_valid <= {stage_valid[OUT_STAGE-1:1], queue_pop};
    end
  end

  // control carried along the pipeline
  localparam int CONTROL_BITS = 28;

  logic [15:0] head_tag;
  logic [CONTROL_BITS-1:0] control_in;
  logic [OUT_STAGE-1:0][CONTROL_BITS-1:0] control;

  assign head_tag = {head_column, head_index, head_flush, head_last, head_first, head_filler, head_half, head_comp};
  assign control_in = {head_top_half, uses_lines, head_disable, pair_disable_p, filter_chroma, filter_luma, head_pair,
                       head_index[0], head_luma, head_output, head_pic, head_tag};

  sb_delay_line #(
    .WIDTH (CONTROL_BITS),
    .DEPTH (OUT_STAGE)
  ) u_control_delay (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (run),
    .data_in (control_in),
    .stage   (control)
  );

  // stage n of the pipeline is index n-1
  logic [1:0]  out_stage_pic;
  logic        out_stage_output;
  logic        out_stage_luma;
  logic        out_stage_odd;
  logic        out_stage_half;
  logic        out_stage_top;
  logic [159:0] out_block;
  logic        line_stage_filter_luma;
  logic        late_stage_filter_chroma;
  logic        late_stage_disable_p;
  logic        late_stage_disable_q;

  assign out_stage_pic = control[OUT_STAGE-1][17:16];
  assign out_stage_output = control[OUT_STAGE-1][18];
  assign out_stage_luma = control[OUT_STAGE-1][19];
  assign out_stage_odd = control[OUT_STAGE-1][20];
  assign out_stage_half = control[OUT_STAGE-1][2];
  assign out_stage_top = control[OUT_STAGE-1][27];
  assign line_stage_filter_luma = control[LINE_STAGE-1][22];
  assign late_stage_filter_chroma = control[LATE_STAGE-1][23];
  assign late_stage_disable_p = control[LATE_STAGE-1][24];
  assign late_stage_disable_q = control[LATE_STAGE-1][25];

  // edge parameters
  logic [8:0] beta;
  logic [6:0] tc;
  logic [29:0] parameter_in;
  logic [0:0][29:0] parameter_stage;

  assign parameter_in = {chroma_qp_offset, !head_luma, head_tc_offset, head_beta_offset, head_bs, head_qp, pair_qp_p};

  sb_delay_line #(
    .WIDTH (30),
    .DEPTH (1)
  ) u_parameter_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (run),
    .data_in (parameter_in),
    .stage   (parameter_stage)
  );

  sb_beta_tc u_beta_tc (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           (run),
    .qp_p             (parameter_stage[0][6:0]),
    .qp_q             (parameter_stage[0][13:7]),
    .bs               (parameter_stage[0][15:14]),
    .beta_offset      (parameter_stage[0][19:16]),
    .tc_offset        (parameter_stage[0][23:20]),
    .chroma           (parameter_stage[0][24]),
    .chroma_qp_offset (parameter_stage[0][29:25]),
    .beta             (beta),
    .tc               (tc)
  );

  // sample pair delayed to meet beta and tc
  localparam int DATA_DEPTH = (LINES == 4) ? LINE_STAGE : LINE_STAGE + 1;

  logic [DATA_DEPTH-1:0][319:0] pair_stage;
  logic [159:0] line_p;
  logic [159:0] line_q;

  sb_delay_line #(
    .WIDTH (320),
    .DEPTH (DATA_DEPTH)
  ) u_pair_delay (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (run),
    .data_in ({pair_q, pair_p}),
    .stage   (pair_stage)
  );

  assign line_p = pair_stage[LINE_STAGE-1][159:0];
  assign line_q = pair_stage[LINE_STAGE-1][319:160];

  // luma decision from lines 0 and 3
  logic [1:0] mode;
  logic       dep;
  logic       deq;

  sb_luma_decision u_luma_decision (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (run),
    .line0       (luma_line(line_p, line_q, 0)),
    .line3       (luma_line(line_p, line_q, 3)),
    .beta        (beta),
    .tc          (tc),
    .filter_edge (line_stage_filter_luma),
    .mode        (mode),
    .dep         (dep),
    .deq         (deq)
  );

  // line filters
  logic [LINES-1:0][79:0] luma_in;
  logic [LINES-1:0][39:0] chroma_in;
  logic [LINES-1:0][79:0] luma_out;
  logic [LINES-1:0][39:0] chroma_out;
  logic [6:0] line_tc;
  logic [1:0] late_mode;
  logic       late_dep;
  logic       late_deq;
  logic       late_filter_chroma;
  logic       late_disable_p;
  logic       late_disable_q;

  if (LINES == 4) begin : g_four_lines
    always_comb begin
      for (int c = 0; c < 4; c++) begin
        luma_in[c] = luma_line(line_p, line_q, c);
        chroma_in[c] = chroma_line(line_p, line_q, c);
      end
    end

    assign line_tc = tc;
    assign late_mode = mode;
    assign late_dep = dep;
    assign late_deq = deq;
    assign late_filter_chroma = late_stage_filter_chroma;
    assign late_disable_p = late_stage_disable_p;
    assign late_disable_q = late_stage_disable_q;
  end else begin : g_two_lines
    // a segment takes two steps, columns 0 and 1 then 2 and 3 from the next stage
    logic [159:0] second_p;
    logic [159:0] second_q;
    logic         second_half;
    logic         second_late;
    logic [6:0]   tc_held;
    logic [1:0]   mode_held;
    logic         dep_held;
    logic         deq_held;

    assign second_p = pair_stage[LINE_STAGE][159:0];
    assign second_q = pair_stage[LINE_STAGE][319:160];
    assign second_half = stage_valid[LINE_STAGE+1] && control[LINE_STAGE][26];
    assign second_late = stage_valid[LATE_STAGE+1] && control[LATE_STAGE][26];

    always_ff @(posedge clk) begin
      if (run) begin
        tc_held <= tc;
        mode_held <= mode;
        dep_held <= dep;
        deq_held <= deq;
      end
    end

    always_comb begin
      for (int c = 0; c < 2; c++) begin
        luma_in[c] = second_half ? luma_line(second_p, second_q, c + 2) : luma_line(line_p, line_q, c);
        chroma_in[c] = second_half ? chroma_line(second_p, second_q, c + 2) : chroma_line(line_p, line_q, c);
      end
    end

    // two slots that use the line filters never follow each other
    assert property (@(posedge clk) disable iff (rst || !rst_port_n)
                     !(stage_valid[LINE_STAGE] && control[LINE_STAGE-1][26] && second_half));

    assign line_tc = second_half ? tc_held : tc;
    assign late_mode = second_late ? mode_held : mode;
    assign late_dep = second_late ? dep_held : dep;
    assign late_deq = second_late ? deq_held : deq;
    assign late_filter_chroma = second_late ? control[LATE_STAGE][23] : late_stage_filter_chroma;
    assign late_disable_p = second_late ? control[LATE_STAGE][24] : late_stage_disable_p;
    assign late_disable_q = second_late ? control[LATE_STAGE][25] : late_stage_disable_q;
  end

  for (genvar c = 0; c < LINES; c++) begin : g_line
    sb_luma_line u_luma_line (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (run),
      .line      (luma_in[c]),
      .tc        (line_tc),
      .mode      (late_mode),
      .dep       (late_dep),
      .deq       (late_deq),
      .disable_p (late_disable_p),
      .disable_q (late_disable_q),
      .line_out  (luma_out[c])
    );

    sb_chroma_line u_chroma_line (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (run),
      .line        (chroma_in[c]),
      .tc          (line_tc),
      .filter_edge (late_filter_chroma),
      .disable_p   (late_disable_p),
      .disable_q   (late_disable_q),
      .line_out    (chroma_out[c])
    );
  end

  // filtered columns back into blocks
  logic [3:0][79:0] luma_column;
  logic [3:0][39:0] chroma_column;
  logic [159:0]     filtered_p;
  logic [159:0]     filtered_q;
  logic [159:0]     filtered_chroma;
  logic [159:0]     line_block;

  if (LINES == 4) begin : g_four_columns
    assign luma_column = luma_out;
    assign chroma_column = chroma_out;
    assign line_block = out_stage_luma ? filtered_p : filtered_chroma;
  end else begin : g_two_columns
    logic [1:0][79:0] luma_first;
    logic [1:0][39:0] chroma_first;
    logic [159:0]     bypass_in;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0][159:0] bypass_stage;
    /* verilator lint_on UNUSEDSIGNAL */

    logic first_clock;

    sb_clock_gate u_first_clock_gate (
      .clk     (clk),
      .enable  (run),
      .scan_en (scan_en),
      .gclk    (first_clock)
    );

    always_ff @(posedge first_clock) begin
      luma_first <= luma_out;
      chroma_first <= chroma_out;
    end

    assign luma_column = {luma_out, luma_first};
    assign chroma_column = {chroma_out, chroma_first};

    // slots that skip the line filters
    assign bypass_in = control[LINE_STAGE-1][19] ? line_p : {line_q[79:0], line_p[159:80]};

    sb_delay_line #(
      .WIDTH (160),
      .DEPTH (5)
    ) u_bypass_delay (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (run),
      .data_in (bypass_in),
      .stage   (bypass_stage)
    );

    assign line_block = !control[OUT_STAGE-1][26] ? bypass_stage[4]
                      : out_stage_luma ? filtered_p : filtered_chroma;
  end

  logic [159:0] q_held;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        filtered_p[(4*r + c)*10 +: 10] = luma_column[c][10*r +: 10];
        filtered_q[(4*r + c)*10 +: 10] = luma_column[c][10*(4 + r) +: 10];
        filtered_chroma[(4*r + c)*10 +: 10] = chroma_column[c][10*r +: 10];
      end
    end
  end

  // q of a luma pair, sent in the slot after its p
  logic q_clock;

  sb_clock_gate u_q_clock_gate (
    .clk     (clk),
    .enable  (run && stage_valid[OUT_STAGE] && out_stage_luma && !out_stage_odd),
    .scan_en (scan_en),
    .gclk    (q_clock)
  );

  always_ff @(posedge q_clock) begin
    q_held <= filtered_q;
  end

  // output
  assign out_valid = stage_valid[OUT_STAGE] && out_stage_output;
  assign out_block = (out_stage_luma && out_stage_odd) ? q_held : line_block;
  assign out_data[79:0] = (out_stage_half && out_stage_top) ? 80'd0 : out_block[79:0];
  assign out_data[159:80] = (out_stage_half && !out_stage_top) ? 80'd0 : out_block[159:80];
  assign out_tag = control[OUT_STAGE-1][15:0];
  assign out_pic = out_stage_pic;

endmodule

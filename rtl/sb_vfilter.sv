module sb_vfilter #(
  parameter int LINES = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_port_n,
  input  logic                scan_en,

  input  logic                block_valid,
  output logic                block_ready,
  input  logic [159:0]        block_data,
  input  logic [1:0]          block_comp,
  input  logic [3:0]          block_bx,
  input  logic [3:0]          block_by,
  input  logic [3:0]          block_ctb,
  input  logic                block_first,
  input  logic                block_last,
  input  logic                block_held,
  input  logic [1:0]          block_bs_top,
  input  logic [6:0]          block_qp,
  input  logic                block_disable,
  input  logic                block_filter_edge,
  input  logic                block_disable_p,
  input  logic [8:0]          block_beta,
  input  logic [6:0]          block_tc,
  input  logic [46:0]         block_info,

  input  logic [3:0]          window_done,

  output logic                wr_valid,
  input  logic                wr_ready,
  output logic [1:0]          wr_lane,
  output logic [1:0][159:0]   wr_data,
  output logic [1:0][1:0]     wr_comp,
  output logic [1:0][3:0]     wr_bx,
  output logic [1:0][3:0]     wr_by,
  output logic [1:0]          wr_held,
  output logic [1:0][3:0]     wr_ctb,
  output logic [1:0]          wr_param,
  output logic [1:0][1:0]     wr_bs_top,
  output logic [1:0][6:0]     wr_qp,
  output logic [1:0]          wr_disable,
  output logic                wr_last,

  output logic                rb_valid,
  input  logic                rb_ready,
  output logic [1:0]          rb_comp,
  output logic [3:0]          rb_by,
  output logic [3:0]          rb_ctb,
  input  logic                rb_rvalid,
  input  logic [159:0]        rb_rdata,

  output logic                info_valid,
  output logic [3:0]          info_ctb,
  output logic [46:0]         info
);

  localparam int BEATS = 4 / LINES;
  localparam int LANE_BITS = 26;
  localparam int TAG_BITS = 2 * LANE_BITS + 12;
  localparam int SINGLE_BITS = 160 + LANE_BITS + 1;

  // with two beats a pair, blocks without a partner bypass the filter lines,
  // because the lines are busy every cycle
  localparam bit BYPASS = BEATS > 1;

  // the whole pipeline holds while a write waits
  logic output_free;
  logic pipe_hold;
  logic advance;

  assign output_free = !wr_valid || wr_ready;
  assign advance = output_free && !pipe_hold;

  // read-back buffer
  logic         readback_valid;
  logic [159:0] readback_data;
  logic [2:0]   readback_count;
  logic         readback_pop;

  sb_readback_buffer u_readback_buffer (
    .clk        (clk),
    .rst        (rst),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .push       (rb_rvalid),
    .push_data  (rb_rdata),
    .pop        (readback_pop),
    .head_valid (readback_valid),
    .head_data  (readback_data),
    .count      (readback_count)
  );

  // held-column writes seen at the write port, in stream order
  logic [3:0] held_ctb;
  logic [5:0] held_count;
  logic [1:0] held_first_write;

  for (genvar lane = 0; lane < 2; lane++) begin : g_held
    assign held_first_write[lane] = wr_lane[lane] && wr_held[lane] && wr_param[lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_ctb <= 4'd15;
      held_count <= 6'd0;
    end else if (wr_valid && wr_ready && |held_first_write) begin
      if ((held_first_write[1] ? wr_ctb[1] : wr_ctb[0]) == held_ctb) begin
        held_count <= held_count + 6'd1;
      end else begin
        held_ctb <= held_first_write[1] ? wr_ctb[1] : wr_ctb[0];
        held_count <= 6'd1;
      end
    end
  end

  // read-back tasks: the held column of a ctb that has a right neighbour
  logic       task_active;
  logic [3:0] task_ctb;
  logic [4:0] task_lrows;
  logic [3:0] task_crows;
  logic [5:0] task_index;
  logic       next_valid;
  logic [3:0] next_ctb;
  logic [4:0] next_lrows;
  logic [3:0] next_crows;
  logic [2:0] outstanding;
  logic [5:0] task_total;
  logic       task_written;
  logic       can_issue;
  logic       new_task;
  logic [5:0] chroma_index;

  logic       granted;

  // a read-back is issued only once its block has left the write port
  assign task_total = 6'(task_lrows) + 6'(task_crows) + 6'(task_crows);
  assign task_written = (held_ctb == task_ctb && held_count > task_index) || held_ctb == task_ctb + 4'd1;

  // the arbiter's grant comes late in the cycle, so it only drives two flops and moves the task a cycle later
  assign can_issue = task_active && !rb_valid && !granted && task_index != task_total && task_written
                  && (outstanding + readback_count) < 3'd4;
  assign chroma_index = task_index - 6'(task_lrows);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid <= 1'b0;
      granted <= 1'b0;
      task_active <= 1'b0;
      next_valid <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + 3'(granted) - 3'(rb_rvalid);
      granted <= rb_valid && rb_ready;

      if (rb_valid) begin
        if (rb_ready) begin
          rb_valid <= 1'b0;
        end
      end else if (can_issue) begin
        rb_valid <= 1'b1;
        rb_ctb <= task_ctb;
        if (task_index < 6'(task_lrows)) begin
          rb_comp <= 2'd0;
          rb_by <= task_index[3:0];
        end else if (chroma_index < 6'(task_crows)) begin
          rb_comp <= 2'd1;
          rb_by <= chroma_index[3:0];
        end else begin
          rb_comp <= 2'd2;
          rb_by <= 4'(chroma_index - 6'(task_crows));
        end
      end

      if (granted) begin
        task_index <= task_index + 6'd1;
      end

      if (task_active && !rb_valid && !granted && task_index == task_total) begin
        task_active <= next_valid || new_task;
        next_valid <= next_valid && new_task;
        task_index <= 6'd0;
        if (next_valid) begin
          task_ctb <= next_ctb;
          task_lrows <= next_lrows;
          task_crows <= next_crows;
        end else begin
          task_ctb <= block_ctb;
          task_lrows <= block_info[29:25];
          task_crows <= block_info[37:34];
        end
      end else if (new_task && !task_active) begin
        task_active <= 1'b1;
        task_index <= 6'd0;
        task_ctb <= block_ctb;
        task_lrows <= block_info[29:25];
        task_crows <= block_info[37:34];
      end else if (new_task) begin
        next_valid <= 1'b1;
      end

      if (new_task) begin
        next_ctb <= block_ctb;
        next_lrows <= block_info[29:25];
        next_crows <= block_info[37:34];
      end
    end
  end

  // pairing: an even column is q of the edge at its left
  logic             job_valid;
  logic             job_pair;
  logic [1:0]       job_beat;
  logic             load_allowed;
  logic             rule_one;
  logic             need_readback;
  logic             consume;
  logic             make_job;
  logic             hold_pending;
  logic             block_luma;
  logic             block_even;
  logic             block_first_in_row;
  logic             block_pair;
  logic             block_single;
  logic             single_ready;
  logic [3:0]       inflight;

  assign block_luma = block_comp == 2'd0;
  assign block_even = !block_bx[0];
  assign block_first_in_row = block_info[16];
  assign block_pair = block_even && (block_bx != 4'd0 || !block_first_in_row);
  assign rule_one = !block_first || (block_ctb - window_done) <= 4'd1;
  assign need_readback = block_even && block_bx == 4'd0 && !block_first_in_row;
  assign load_allowed = advance && (!job_valid || !job_pair || job_beat == 2'(BEATS - 1));
  assign hold_pending = !block_even && !block_held;
  assign block_single = !hold_pending && !block_pair;
  assign consume = advance && block_valid && rule_one
                && (hold_pending
                    || (BYPASS && block_single && single_ready && (!block_first || inflight == 4'd0))
                    || (!(BYPASS && block_single) && load_allowed && (!need_readback || readback_valid)));
  assign make_job = consume && !hold_pending && !(BYPASS && block_single);
  assign block_ready = consume;
  assign readback_pop = consume && need_readback;
  assign new_task = consume && block_first && !block_info[17];

  logic [LANE_BITS-1:0] block_lane;
  logic [LANE_BITS-1:0] readback_lane;
  logic [LANE_BITS-1:0] pending_lane;
  logic [159:0]         pending_data;
  logic                 gclk_pending;

  assign block_lane = {block_disable, block_qp, block_bs_top, 1'b1, block_ctb, block_held,
                       block_by, block_bx, block_comp};

  // only the last ctb of a row is narrow, so a left neighbour always holds column 15 or 7
  assign readback_lane = {1'b0, 7'd0, 2'd0, 1'b0, block_ctb - 4'd1, 1'b1,
                          block_by, block_luma ? 4'd15 : 4'd7, block_comp};

  sb_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (consume && hold_pending),
    .scan_en (scan_en),
    .gclk    (gclk_pending)
  );

  always_ff @(posedge gclk_pending) begin
    pending_data <= block_data;
    pending_lane <= block_lane;
  end

  // job register
  logic [159:0]         job_p;
  logic [159:0]         job_q;
  logic [1:0]           job_lanes;
  logic [LANE_BITS-1:0] job_lane_0;
  logic [LANE_BITS-1:0] job_lane_1;
  logic                 job_chroma;
  logic                 job_filter;
  logic                 job_disable_p;
  logic                 job_disable_q;
  logic                 job_last;
  logic [8:0]           job_beta;
  logic [6:0]           job_tc;
  logic                 gclk_job;

  sb_clock_gate u_job_gate (
    .clk     (clk),
    .enable  (make_job),
    .scan_en (scan_en),
    .gclk    (gclk_job)
  );

  always_ff @(posedge gclk_job) begin
    job_chroma <= !block_luma;
    job_filter <= block_filter_edge;
    job_disable_p <= block_disable_p;
    job_disable_q <= block_disable;
    job_last <= block_last;
    job_beta <= block_beta;
    job_tc <= block_tc;
    if (!block_pair) begin
      job_p <= block_data;
      job_lanes <= 2'b01;
      job_lane_0 <= block_lane;
    end else if (block_bx == 4'd0) begin
      job_p <= readback_data;
      job_q <= block_data;
      job_lanes <= 2'b11;
      job_lane_0 <= readback_lane;
      job_lane_1 <= block_lane;
    end else begin
      job_p <= pending_data;
      job_q <= block_data;
      job_lanes <= 2'b11;
      job_lane_0 <= pending_lane;
      job_lane_1 <= block_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_valid <= 1'b0;
      job_pair <= 1'b0;
      job_beat <= 2'd0;
    end else if (advance) begin
      if (load_allowed) begin
        job_valid <= make_job;
        job_pair <= block_pair;
        job_beat <= 2'd0;
      end else begin
        job_beat <= job_beat + 2'd1;
      end
    end
  end

  // ctb information, pushed with the last block because the filler flag is known only then
  always_ff @(posedge clk) begin
    if (rst) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= consume && block_last;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && block_last) begin
      info_ctb <= block_ctb;
      info <= block_info;
    end
  end

  // lines of this beat
  logic [LINES-1:0][79:0] line_in;
  logic [LINES-1:0][39:0] chroma_in;

  logic [3:0][39:0] rows_p;
  logic [3:0][39:0] rows_q;
  logic             second_beat;

  assign rows_p = job_p;
  assign rows_q = job_q;
  assign second_beat = BEATS > 1 && job_beat[0];

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      if (!job_pair) begin
        line_in[j] = (j < 2) ? job_p[80 * (j % 2) +: 80] : 80'd0;
      end else if (second_beat) begin
        line_in[j] = {rows_q[(LINES + j) % 4], rows_p[(LINES + j) % 4]};
      end else begin
        line_in[j] = {rows_q[j], rows_p[j]};
      end
      chroma_in[j] = line_in[j][59:20];
    end
  end

  // segment decision from lines 0 and 3
  logic [1:0] mode;
  logic       dep;
  logic       deq;

  sb_luma_decision u_decision (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (advance),
    .line0       ({job_q[39:0], job_p[39:0]}),
    .line3       ({job_q[159:120], job_p[159:120]}),
    .beta        (job_beta),
    .tc          (job_tc),
    .filter_edge (job_valid && job_pair && !job_chroma && job_filter),
    .mode        (mode),
    .dep         (dep),
    .deq         (deq)
  );

  // beat tags
  logic [TAG_BITS-1:0]      tag_now;
  logic [3:0]               tag_valid;
  logic [3:0][TAG_BITS-1:0] tag;
  logic                     gclk_tag;

  assign tag_now = {job_lane_1, job_lane_0, job_lanes, job_last, job_disable_q, job_disable_p,
                    job_filter, job_chroma, job_pair, job_beat, !job_pair || job_beat == 2'(BEATS - 1),
                    job_beat == 2'd0};

  sb_clock_gate u_tag_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (gclk_tag)
  );

  always_ff @(posedge gclk_tag) begin
    tag <= {tag[2:0], tag_now};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 4'd0;
    end else if (advance) begin
      tag_valid <= {tag_valid[2:0], job_valid};
    end
  end

  // late inputs three stages behind the lines
  logic [1:0] mode_held;
  logic       dep_held;
  logic       deq_held;
  logic [1:0] mode_late;
  logic       dep_late;
  logic       deq_late;
  logic       tag_pair_3;
  logic       tag_first_beat_3;
  logic       tag_chroma_3;
  logic       tag_filter_3;
  logic       tag_disable_p_3;
  logic       tag_disable_q_3;

  assign tag_first_beat_3 = tag[2][0];
  assign tag_pair_3 = tag[2][4];
  assign tag_chroma_3 = tag[2][5];
  assign tag_filter_3 = tag[2][6];
  assign tag_disable_p_3 = tag[2][7];
  assign tag_disable_q_3 = tag[2][8];

  always_ff @(posedge gclk_tag) begin
    mode_held <= mode_late;
    dep_held <= dep_late;
    deq_held <= deq_late;
  end

  always_comb begin
    if (!tag_pair_3) begin
      mode_late = 2'd0;
      dep_late = 1'b0;
      deq_late = 1'b0;
    end else if (tag_first_beat_3) begin
      mode_late = mode;
      dep_late = dep;
      deq_late = deq;
    end else begin
      mode_late = mode_held;
      dep_late = dep_held;
      deq_late = deq_held;
    end
  end

  // filter lines
  logic [LINES-1:0][79:0] line_out;
  logic [LINES-1:0][39:0] chroma_out;

  for (genvar j = 0; j < LINES; j++) begin : g_line
    sb_luma_line u_luma_line (
      .clk       (clk),
      .scan_en   (scan_en),
      .enable    (advance),
      .line      (line_in[j]),
      .tc        (job_tc),
      .mode      (mode_late),
      .dep       (dep_late),
      .deq       (deq_late),
      .disable_p (tag_disable_p_3),
      .disable_q (tag_disable_q_3),
      .line_out  (line_out[j])
    );

    sb_chroma_line u_chroma_line (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (advance),
      .line        (chroma_in[j]),
      .tc          (job_tc),
      .filter_edge (tag_pair_3 && tag_chroma_3 && tag_filter_3),
      .disable_p   (tag_disable_p_3),
      .disable_q   (tag_disable_q_3),
      .line_out    (chroma_out[j])
    );
  end

  // last stage tags and merged lines
  logic                 tag_valid_4;
  logic                 tag_last_beat_4;
  logic                 tag_pair_4;
  logic                 tag_chroma_4;
  logic                 tag_last_4;
  logic [1:0]           tag_lanes_4;
  logic [LANE_BITS-1:0] tag_lane_0_4;
  logic [LANE_BITS-1:0] tag_lane_1_4;
  logic [LINES-1:0][79:0] merged;

  assign tag_valid_4 = tag_valid[3];
  assign tag_last_beat_4 = tag[3][1];
  assign tag_pair_4 = tag[3][4];
  assign tag_chroma_4 = tag[3][5];
  assign tag_last_4 = tag[3][9];
  assign tag_lanes_4 = tag[3][11:10];
  assign tag_lane_0_4 = tag[3][12 +: LANE_BITS];
  assign tag_lane_1_4 = tag[3][12 + LANE_BITS +: LANE_BITS];

  always_comb begin
    for (int j = 0; j < LINES; j++) begin
      merged[j] = line_out[j];
      if (tag_chroma_4) begin
        merged[j][49:30] = chroma_out[j][29:10];
      end
    end
  end

  // blocks that bypass the lines
  logic                   single_valid;
  logic                   single_go;
  logic [SINGLE_BITS-1:0] single_entry;
  logic                   single_last;
  logic                   pipe_write;
  logic                   pipe_written;
  logic [3:0]             last_wait;
  logic                   single_eligible;

  assign pipe_write = tag_valid_4 && tag_last_beat_4;
  assign pipe_written = advance && pipe_write;
  assign single_last = single_entry[SINGLE_BITS-1];

  if (BYPASS) begin : g_bypass
    sb_skid_buffer #(
      .WIDTH (SINGLE_BITS)
    ) u_single_buffer (
      .clk          (clk),
      .rst          (rst),
      .port_reset_n (1'b1),
      .scan_en      (scan_en),
      .in_valid     (consume && block_single),
      .in_ready     (single_ready),
      .in_data      ({block_last, block_lane, block_data}),
      .out_valid    (single_valid),
      .out_ready    (single_go),
      .out_data     (single_entry)
    );
  end else begin : g_no_bypass
    assign single_ready = 1'b0;
    assign single_valid = 1'b0;
    assign single_entry = '0;
  end

  // the last block of a ctb waits for every earlier pipeline write, then goes before later ones
  assign single_eligible = single_valid && (!single_last || last_wait == 4'd0);
  assign pipe_hold = pipe_write && single_eligible && (single_last || tag_last_4);
  assign single_go = output_free && single_eligible && (!pipe_write || pipe_hold);

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight <= 4'd0;
      last_wait <= 4'd0;
    end else begin
      inflight <= inflight + 4'(make_job) - 4'(pipe_written);
      if (consume && block_single && block_last) begin
        last_wait <= inflight - 4'(pipe_written);
      end else if (pipe_written && last_wait != 4'd0) begin
        last_wait <= last_wait - 4'd1;
      end
    end
  end

  // write assembly, the first beat of a pair waits in the half register
  logic [3:0][79:0] pair_rows;

  if (BEATS > 1) begin : g_half
    logic [LINES-1:0][79:0] half;
    logic                   gclk_half;

    sb_clock_gate u_half_gate (
      .clk     (clk),
      .enable  (advance && tag_valid_4 && !tag_last_beat_4),
      .scan_en (scan_en),
      .gclk    (gclk_half)
    );

    always_ff @(posedge gclk_half) begin
      half <= merged;
    end

    assign pair_rows = {merged, half};
  end else begin : g_no_half
    assign pair_rows = merged;
  end

  logic gclk_write;

  sb_clock_gate u_write_gate (
    .clk     (clk),
    .enable  (pipe_written || single_go),
    .scan_en (scan_en),
    .gclk    (gclk_write)
  );

  always_ff @(posedge gclk_write) begin
    if (single_go) begin
      wr_data[0] <= single_entry[159:0];
      wr_lane <= 2'b01;
      wr_last <= single_last;
      {wr_disable[0], wr_qp[0], wr_bs_top[0], wr_param[0], wr_ctb[0], wr_held[0], wr_by[0],
       wr_bx[0], wr_comp[0]} <= single_entry[160 +: LANE_BITS];
    end else begin
      if (!tag_pair_4) begin
        wr_data[0] <= {merged[1], merged[0]};
      end else begin
        for (int r = 0; r < 4; r++) begin
          wr_data[0][40 * r +: 40] <= pair_rows[r][39:0];
          wr_data[1][40 * r +: 40] <= pair_rows[r][79:40];
        end
      end
      wr_lane <= tag_lanes_4;
      wr_last <= tag_last_4;
      {wr_disable[0], wr_qp[0], wr_bs_top[0], wr_param[0], wr_ctb[0], wr_held[0], wr_by[0],
       wr_bx[0], wr_comp[0]} <= tag_lane_0_4;
      {wr_disable[1], wr_qp[1], wr_bs_top[1], wr_param[1], wr_ctb[1], wr_held[1], wr_by[1],
       wr_bx[1], wr_comp[1]} <= tag_lane_1_4;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid <= 1'b0;
    end else if (output_free) begin
      wr_valid <= pipe_written || single_go;
    end
  end

endmodule

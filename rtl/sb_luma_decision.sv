module sb_luma_decision (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [79:0] line0,
  input  logic [79:0] line3,
  input  logic [8:0]  beta,
  input  logic [6:0]  tc,
  input  logic        filter_edge,
  output logic [1:0]  mode,
  output logic        dep,
  output logic        deq
);

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage 1: outer pairs and signed differences of lines 0 and 3
  // the second differences are finished in stage 2, because a three-input sum from the line inputs is too slow here
  logic [1:0][7:0][9:0] sample;

  assign sample[0] = line0;
  assign sample[1] = line3;

  logic [1:0][10:0] pair_p;
  logic [1:0][10:0] pair_q;
  logic [1:0][10:0] step_p;
  logic [1:0][10:0] step_q;
  logic [1:0][10:0] step_edge;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      pair_p[i] = 11'(sample[i][1]) + 11'(sample[i][3]);
      pair_q[i] = 11'(sample[i][6]) + 11'(sample[i][4]);
      step_p[i] = 11'(sample[i][0]) - 11'(sample[i][3]);
      step_q[i] = 11'(sample[i][4]) - 11'(sample[i][7]);
      step_edge[i] = 11'(sample[i][3]) - 11'(sample[i][4]);
    end
  end

  logic [1:0][10:0] pair_p_1;
  logic [1:0][10:0] pair_q_1;
  logic [1:0][9:0]  middle_p_1;
  logic [1:0][9:0]  middle_q_1;
  logic [1:0][10:0] step_p_1;
  logic [1:0][10:0] step_q_1;
  logic [1:0][10:0] step_edge_1;
  logic [8:0]              beta_1;
  logic [6:0]              tc_1;
  logic                    filter_edge_1;

  always_ff @(posedge gclk) begin
    pair_p_1 <= pair_p;
    pair_q_1 <= pair_q;
    middle_p_1 <= {sample[1][2], sample[0][2]};
    middle_q_1 <= {sample[1][5], sample[0][5]};
    step_p_1 <= step_p;
    step_q_1 <= step_q;
    step_edge_1 <= step_edge;
    beta_1 <= beta;
    tc_1 <= tc;
    filter_edge_1 <= filter_edge;
  end

  // stage 2: magnitudes and thresholds
  logic [1:0][11:0] curve_p;
  logic [1:0][11:0] curve_q;
  logic [1:0][10:0] activity_p;
  logic [1:0][10:0] activity_q;
  logic [1:0][10:0] flat_sum;
  logic [1:0][9:0]  edge_step;
  logic [8:0]       tc_limit;
  logic [6:0]       side_limit;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      curve_p[i] = 12'(pair_p_1[i]) - (12'(middle_p_1[i]) << 1);
      curve_q[i] = 12'(pair_q_1[i]) - (12'(middle_q_1[i]) << 1);
      activity_p[i] = curve_p[i][11] ? 11'(-curve_p[i]) : 11'(curve_p[i]);
      activity_q[i] = curve_q[i][11] ? 11'(-curve_q[i]) : 11'(curve_q[i]);
      flat_sum[i] = (step_p_1[i][10] ? 11'(-step_p_1[i]) : 11'(step_p_1[i]))
                  + (step_q_1[i][10] ? 11'(-step_q_1[i]) : 11'(step_q_1[i]));
      edge_step[i] = step_edge_1[i][10] ? 10'(-step_edge_1[i]) : 10'(step_edge_1[i]);
    end
    tc_limit = 9'((10'(tc_1) * 10'd5 + 10'd1) >> 1);
    side_limit = 7'((10'(beta_1) + 10'(beta_1 >> 1)) >> 3);
  end

  logic [1:0][10:0] activity_p_2;
  logic [1:0][10:0] activity_q_2;
  logic [1:0][10:0] flat_sum_2;
  logic [1:0][9:0]  edge_step_2;
  logic [8:0]       beta_2;
  logic [8:0]       tc_limit_2;
  logic [6:0]       side_limit_2;
  logic             filter_edge_2;

  always_ff @(posedge gclk) begin
    activity_p_2 <= activity_p;
    activity_q_2 <= activity_q;
    flat_sum_2 <= flat_sum;
    edge_step_2 <= edge_step;
    beta_2 <= beta_1;
    tc_limit_2 <= tc_limit;
    side_limit_2 <= side_limit;
    filter_edge_2 <= filter_edge_1;
  end

  // stage 3: decisions
  logic [1:0][11:0] activity_line;
  logic [12:0]      activity;
  logic [11:0]      activity_side_p;
  logic [11:0]      activity_side_q;
  logic [1:0]       strong_line;
  logic             filtered;

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      activity_line[i] = 12'(activity_p_2[i]) + 12'(activity_q_2[i]);
      strong_line[i] = ({activity_line[i], 1'b0} < 13'(beta_2 >> 2))
                     && (flat_sum_2[i] < 11'(beta_2 >> 3))
                     && (edge_step_2[i] < 10'(tc_limit_2));
    end
    activity = 13'(activity_line[0]) + 13'(activity_line[1]);
    activity_side_p = 12'(activity_p_2[0]) + 12'(activity_p_2[1]);
    activity_side_q = 12'(activity_q_2[0]) + 12'(activity_q_2[1]);
    filtered = filter_edge_2 && (activity < 13'(beta_2));
  end

  always_ff @(posedge gclk) begin
    if (!filtered) begin
      mode <= 2'd0;
    end else if (strong_line[0] && strong_line[1]) begin
      mode <= 2'd2;
    end else begin
      mode <= 2'd1;
    end
    dep <= filtered && (activity_side_p < 12'(side_limit_2));
    deq <= filtered && (activity_side_q < 12'(side_limit_2));
  end

endmodule

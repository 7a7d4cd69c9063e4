module sb_luma_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [79:0] line,
  input  logic [6:0]  tc,
  input  logic [1:0]  mode,
  input  logic        dep,
  input  logic        deq,
  input  logic        disable_p,
  input  logic        disable_q,
  output logic [79:0] line_out
);

  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    if (value < 12'sd0) begin
      return 10'd0;
    end else if (value > 12'sd1023) begin
      return 10'd1023;
    end else begin
      return value[9:0];
    end
  endfunction

  function automatic logic signed [10:0] clip_symmetric(input logic signed [10:0] value,
                                                         input logic [8:0] limit);
    if (value > $signed({2'b00, limit})) begin
      return $signed({2'b00, limit});
    end else if (value < -$signed({2'b00, limit})) begin
      return -$signed({2'b00, limit});
    end else begin
      return value;
    end
  endfunction

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage 1: filter sums
  logic signed [15:0] p3;
  logic signed [15:0] p2;
  logic signed [15:0] p1;
  logic signed [15:0] p0;
  logic signed [15:0] q0;
  logic signed [15:0] q1;
  logic signed [15:0] q2;
  logic signed [15:0] q3;

  assign p3 = 16'(line[9:0]);
  assign p2 = 16'(line[19:10]);
  assign p1 = 16'(line[29:20]);
  assign p0 = 16'(line[39:30]);
  assign q0 = 16'(line[49:40]);
  assign q1 = 16'(line[59:50]);
  assign q2 = 16'(line[69:60]);
  assign q3 = 16'(line[79:70]);

  logic signed [15:0] delta_sum;
  logic signed [10:0] half_p_sum;
  logic signed [10:0] half_q_sum;
  logic signed [15:0] strong_p0_sum;
  logic signed [15:0] strong_p1_sum;
  logic signed [15:0] strong_p2_sum;
  logic signed [15:0] strong_q0_sum;
  logic signed [15:0] strong_q1_sum;
  logic signed [15:0] strong_q2_sum;

  // each strong sum is taken relative to its own sample, (a >> n) - s == (a - (s << n)) >> n
  assign delta_sum = 16'sd9 * (q0 - p0) - 16'sd3 * (q1 - p1) + 16'sd8;
  assign half_p_sum = 11'(((p2 + p0 + 16'sd1) >>> 1) - p1);
  assign half_q_sum = 11'(((q2 + q0 + 16'sd1) >>> 1) - q1);
  assign strong_p0_sum = p2 + (p1 <<< 1) - 16'sd6 * p0 + (q0 <<< 1) + q1 + 16'sd4;
  assign strong_p1_sum = p2 - 16'sd3 * p1 + p0 + q0 + 16'sd2;
  assign strong_p2_sum = (p3 <<< 1) - 16'sd5 * p2 + p1 + p0 + q0 + 16'sd4;
  assign strong_q0_sum = p1 + (p0 <<< 1) - 16'sd6 * q0 + (q1 <<< 1) + q2 + 16'sd4;
  assign strong_q1_sum = p0 + q0 - 16'sd3 * q1 + q2 + 16'sd2;
  assign strong_q2_sum = p0 + q0 + q1 - 16'sd5 * q2 + (q3 <<< 1) + 16'sd4;

  logic [79:0]        line_1;
  logic [6:0]         tc_1;
  logic [9:0]         tc_limit_1;
  logic signed [10:0] delta_1;
  logic signed [10:0] half_p_1;
  logic signed [10:0] half_q_1;
  logic signed [10:0] strong_p0_1;
  logic signed [10:0] strong_p1_1;
  logic signed [10:0] strong_p2_1;
  logic signed [10:0] strong_q0_1;
  logic signed [10:0] strong_q1_1;
  logic signed [10:0] strong_q2_1;

  always_ff @(posedge gclk) begin
    line_1 <= line;
    tc_1 <= tc;
    tc_limit_1 <= 10'(tc) * 10'd10;
    delta_1 <= 11'(delta_sum >>> 4);
    half_p_1 <= half_p_sum;
    half_q_1 <= half_q_sum;
    strong_p0_1 <= 11'(strong_p0_sum >>> 3);
    strong_p1_1 <= 11'(strong_p1_sum >>> 2);
    strong_p2_1 <= 11'(strong_p2_sum >>> 3);
    strong_q0_1 <= 11'(strong_q0_sum >>> 3);
    strong_q1_1 <= 11'(strong_q1_sum >>> 2);
    strong_q2_1 <= 11'(strong_q2_sum >>> 3);
  end

  // stage 2: clips against tc
  logic [9:0] delta_magnitude;
  logic [8:0] strong_limit;

  assign delta_magnitude = delta_1[10] ? 10'(-delta_1) : 10'(delta_1);
  assign strong_limit = {1'b0, tc_1, 1'b0};

  logic [79:0]        line_2;
  logic [5:0]         tc_half_2;
  logic               normal_2;
  logic signed [10:0] delta_2;
  logic signed [10:0] half_p_2;
  logic signed [10:0] half_q_2;
  logic signed [10:0] strong_p0_2;
  logic signed [10:0] strong_p1_2;
  logic signed [10:0] strong_p2_2;
  logic signed [10:0] strong_q0_2;
  logic signed [10:0] strong_q1_2;
  logic signed [10:0] strong_q2_2;

  always_ff @(posedge gclk) begin
    line_2 <= line_1;
    tc_half_2 <= tc_1[6:1];
    normal_2 <= delta_magnitude < tc_limit_1;
    delta_2 <= clip_symmetric(delta_1, {2'b00, tc_1});
    half_p_2 <= half_p_1;
    half_q_2 <= half_q_1;
    strong_p0_2 <= clip_symmetric(strong_p0_1, strong_limit);
    strong_p1_2 <= clip_symmetric(strong_p1_1, strong_limit);
    strong_p2_2 <= clip_symmetric(strong_p2_1, strong_limit);
    strong_q0_2 <= clip_symmetric(strong_q0_1, strong_limit);
    strong_q1_2 <= clip_symmetric(strong_q1_1, strong_limit);
    strong_q2_2 <= clip_symmetric(strong_q2_1, strong_limit);
  end

  // stage 3: apply the deltas
  logic signed [11:0] p2_2;
  logic signed [11:0] p1_2;
  logic signed [11:0] p0_2;
  logic signed [11:0] q0_2;
  logic signed [11:0] q1_2;
  logic signed [11:0] q2_2;
  logic signed [11:0] side_p_sum;
  logic signed [11:0] side_q_sum;

  assign p2_2 = 12'(line_2[19:10]);
  assign p1_2 = 12'(line_2[29:20]);
  assign p0_2 = 12'(line_2[39:30]);
  assign q0_2 = 12'(line_2[49:40]);
  assign q1_2 = 12'(line_2[59:50]);
  assign q2_2 = 12'(line_2[69:60]);
  assign side_p_sum = 12'(half_p_2) + 12'(delta_2);
  assign side_q_sum = 12'(half_q_2) - 12'(delta_2);

  logic [79:0]        line_3;
  logic               normal_3;
  logic signed [11:0] normal_p0_3;
  logic signed [11:0] normal_q0_3;
  logic signed [10:0] side_p_3;
  logic signed [10:0] side_q_3;
  logic [9:0]         strong_p0_3;
  logic [9:0]         strong_p1_3;
  logic [9:0]         strong_p2_3;
  logic [9:0]         strong_q0_3;
  logic [9:0]         strong_q1_3;
  logic [9:0]         strong_q2_3;

  always_ff @(posedge gclk) begin
    line_3 <= line_2;
    normal_3 <= normal_2;
    normal_p0_3 <= p0_2 + 12'(delta_2);
    normal_q0_3 <= q0_2 - 12'(delta_2);
    side_p_3 <= clip_symmetric(11'(side_p_sum >>> 1), {3'b000, tc_half_2});
    side_q_3 <= clip_symmetric(11'(side_q_sum >>> 1), {3'b000, tc_half_2});
    strong_p0_3 <= 10'(p0_2 + 12'(strong_p0_2));
    strong_p1_3 <= 10'(p1_2 + 12'(strong_p1_2));
    strong_p2_3 <= 10'(p2_2 + 12'(strong_p2_2));
    strong_q0_3 <= 10'(q0_2 + 12'(strong_q0_2));
    strong_q1_3 <= 10'(q1_2 + 12'(strong_q1_2));
    strong_q2_3 <= 10'(q2_2 + 12'(strong_q2_2));
  end

  // stage 4: select by the segment decision
  logic [9:0] normal_p0;
  logic [9:0] normal_p1;
  logic [9:0] normal_q0;
  logic [9:0] normal_q1;
  logic [79:0] result;

  assign normal_p0 = clip_sample(normal_p0_3);
  assign normal_q0 = clip_sample(normal_q0_3);
  assign normal_p1 = clip_sample(12'(line_3[29:20]) + 12'(side_p_3));
  assign normal_q1 = clip_sample(12'(line_3[59:50]) + 12'(side_q_3));

  always_comb begin
    result = line_3;
    if (mode == 2'd2) begin
      if (!disable_p) begin
        result[19:10] = strong_p2_3;
        result[29:20] = strong_p1_3;
        result[39:30] = strong_p0_3;
      end
      if (!disable_q) begin
        result[49:40] = strong_q0_3;
        result[59:50] = strong_q1_3;
        result[69:60] = strong_q2_3;
      end
    end else if (mode == 2'd1 && normal_3) begin
      if (!disable_p) begin
        result[39:30] = normal_p0;
        if (dep) begin
          result[29:20] = normal_p1;
        end
      end
      if (!disable_q) begin
        result[49:40] = normal_q0;
        if (deq) begin
          result[59:50] = normal_q1;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    line_out <= result;
  end

endmodule

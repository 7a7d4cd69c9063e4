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

  function automatic logic [31:0] compress(input logic [15:0] a,
                                           input logic [15:0] b,
                                           input logic [15:0] c);
    logic [15:0] sum;
    logic [15:0] carry;

    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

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

  function automatic logic [9:0] clip_range(input logic signed [11:0] value,
                                            input logic [9:0] low,
                                            input logic [9:0] high);
    if (value < $signed({2'b00, low})) begin
      return low;
    end else if (value > $signed({2'b00, high})) begin
      return high;
    end else begin
      return value[9:0];
    end
  endfunction

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage 1: normal-filter delta in carry-save form
  // the sum 9*(q0 - p0) - 3*(q1 - p1) + 8 is only compressed to two words here, because a
  // carry chain from the line input does not fit the stage. The constant 12 holds the 8 of
  // the filter and the 1 that each of the four inverted terms needs.
  logic [15:0] p0_wide;
  logic [15:0] p1_wide;
  logic [15:0] q0_wide;
  logic [15:0] q1_wide;
  logic [31:0] level_a;
  logic [31:0] level_b;
  logic [31:0] level_c;
  logic [31:0] level_d;
  logic [31:0] level_e;
  logic [31:0] level_f;
  logic [31:0] level_g;

  assign p0_wide = 16'(line[39:30]);
  assign p1_wide = 16'(line[29:20]);
  assign q0_wide = 16'(line[49:40]);
  assign q1_wide = 16'(line[59:50]);
  assign level_a = compress(q0_wide << 3, q0_wide, p1_wide << 1);
  assign level_b = compress(p1_wide, ~(p0_wide << 3), ~p0_wide);
  assign level_c = compress(~(q1_wide << 1), ~q1_wide, 16'd12);
  assign level_d = compress(level_a[15:0], level_a[31:16], level_b[15:0]);
  assign level_e = compress(level_b[31:16], level_c[15:0], level_c[31:16]);
  assign level_f = compress(level_d[15:0], level_d[31:16], level_e[15:0]);
  assign level_g = compress(level_f[15:0], level_f[31:16], level_e[31:16]);

  logic [79:0] line_1;
  logic [6:0]  tc_1;
  logic [15:0] delta_sum_1;
  logic [15:0] delta_carry_1;

  always_ff @(posedge gclk) begin
    line_1 <= line;
    tc_1 <= tc;
    delta_sum_1 <= level_g[15:0];
    delta_carry_1 <= level_g[31:16];
  end

  // stage 2: delta, strong sums and normal-filter bounds
  logic signed [15:0] p3;
  logic signed [15:0] p2;
  logic signed [15:0] p1;
  logic signed [15:0] p0;
  logic signed [15:0] q0;
  logic signed [15:0] q1;
  logic signed [15:0] q2;
  logic signed [15:0] q3;

  assign p3 = 16'(line_1[9:0]);
  assign p2 = 16'(line_1[19:10]);
  assign p1 = 16'(line_1[29:20]);
  assign p0 = 16'(line_1[39:30]);
  assign q0 = 16'(line_1[49:40]);
  assign q1 = 16'(line_1[59:50]);
  assign q2 = 16'(line_1[69:60]);
  assign q3 = 16'(line_1[79:70]);

  // delta is compared with -tc, tc and 10 * tc (scaled by 16) on the carry-save pair, in
  // parallel with the carry chain that resolves it
  logic signed [15:0] delta_sum;
  logic signed [15:0] tc_16;
  logic signed [15:0] tc_160;
  logic               above_tc;
  logic               below_tc;
  logic               below_limit;
  logic               above_limit;
  logic signed [11:0] delta;
  logic signed [11:0] delta_clipped;

  assign delta_sum = delta_sum_1 + delta_carry_1;
  assign delta = 12'(delta_sum >>> 4);
  assign tc_16 = 16'(tc_1) <<< 4;
  assign tc_160 = (16'(tc_1) <<< 7) + (16'(tc_1) <<< 5);
  assign above_tc = $signed(delta_sum_1 + delta_carry_1 - tc_16 - 16'sd16) >= 16'sd0;
  assign below_tc = $signed(delta_sum_1 + delta_carry_1 + tc_16) < 16'sd0;
  assign below_limit = $signed(delta_sum_1 + delta_carry_1 - tc_160) < 16'sd0;
  assign above_limit = $signed(delta_sum_1 + delta_carry_1 + tc_160 - 16'sd16) >= 16'sd0;

  always_comb begin
    if (above_tc) begin
      delta_clipped = 12'(tc_1);
    end else if (below_tc) begin
      delta_clipped = -12'(tc_1);
    end else begin
      delta_clipped = delta;
    end
  end

  // each strong sum is taken relative to its own sample, (a >> n) - s == (a - (s << n)) >> n
  logic signed [15:0] strong_p0_sum;
  logic signed [15:0] strong_p1_sum;
  logic signed [15:0] strong_p2_sum;
  logic signed [15:0] strong_q0_sum;
  logic signed [15:0] strong_q1_sum;
  logic signed [15:0] strong_q2_sum;

  assign strong_p0_sum = p2 + (p1 <<< 1) - 16'sd6 * p0 + (q0 <<< 1) + q1 + 16'sd4;
  assign strong_p1_sum = p2 - 16'sd3 * p1 + p0 + q0 + 16'sd2;
  assign strong_p2_sum = (p3 <<< 1) - 16'sd5 * p2 + p1 + p0 + q0 + 16'sd4;
  assign strong_q0_sum = p1 + (p0 <<< 1) - 16'sd6 * q0 + (q1 <<< 1) + q2 + 16'sd4;
  assign strong_q1_sum = p0 + q0 - 16'sd3 * q1 + q2 + 16'sd2;
  assign strong_q2_sum = p0 + q0 + q1 - 16'sd5 * q2 + (q3 <<< 1) + 16'sd4;

  // p1 + ((((p2 + p0 + 1) >> 1) - p1 + d) >> 1) == (((p2 + p0 + 1) >> 1) + p1 + d) >> 1
  logic [10:0] side_p_base;
  logic [10:0] side_q_base;
  logic [5:0]  tc_half;
  logic [10:0] side_p_low;
  logic [10:0] side_p_high;
  logic [10:0] side_q_low;
  logic [10:0] side_q_high;

  assign side_p_base = 11'((p2 + p0 + 16'sd1) >>> 1) + 11'(p1);
  assign side_q_base = 11'((q2 + q0 + 16'sd1) >>> 1) + 11'(q1);

  // p1 and q1 bounds, clamped to the sample range in place of the final clip
  assign tc_half = tc_1[6:1];
  assign side_p_low = 11'(line_1[29:20]) - 11'(tc_half);
  assign side_p_high = 11'(line_1[29:20]) + 11'(tc_half);
  assign side_q_low = 11'(line_1[59:50]) - 11'(tc_half);
  assign side_q_high = 11'(line_1[59:50]) + 11'(tc_half);

  logic [79:0]        line_2;
  logic [6:0]         tc_2;
  logic               normal_2;
  logic signed [11:0] delta_2;
  logic [10:0]        side_p_base_2;
  logic [10:0]        side_q_base_2;
  logic [9:0]         side_p_low_2;
  logic [9:0]         side_p_high_2;
  logic [9:0]         side_q_low_2;
  logic [9:0]         side_q_high_2;
  logic signed [10:0] strong_p0_2;
  logic signed [10:0] strong_p1_2;
  logic signed [10:0] strong_p2_2;
  logic signed [10:0] strong_q0_2;
  logic signed [10:0] strong_q1_2;
  logic signed [10:0] strong_q2_2;

  always_ff @(posedge gclk) begin
    line_2 <= line_1;
    tc_2 <= tc_1;
    normal_2 <= below_limit && above_limit;
    delta_2 <= delta_clipped;
    side_p_base_2 <= side_p_base;
    side_q_base_2 <= side_q_base;
    side_p_low_2 <= side_p_low[10] ? 10'd0 : side_p_low[9:0];
    side_p_high_2 <= side_p_high[10] ? 10'd1023 : side_p_high[9:0];
    side_q_low_2 <= side_q_low[10] ? 10'd0 : side_q_low[9:0];
    side_q_high_2 <= side_q_high[10] ? 10'd1023 : side_q_high[9:0];
    strong_p0_2 <= 11'(strong_p0_sum >>> 3);
    strong_p1_2 <= 11'(strong_p1_sum >>> 2);
    strong_p2_2 <= 11'(strong_p2_sum >>> 3);
    strong_q0_2 <= 11'(strong_q0_sum >>> 3);
    strong_q1_2 <= 11'(strong_q1_sum >>> 2);
    strong_q2_2 <= 11'(strong_q2_sum >>> 3);
  end

  // stage 3: filtered samples
  logic signed [11:0] p2_2;
  logic signed [11:0] p1_2;
  logic signed [11:0] p0_2;
  logic signed [11:0] q0_2;
  logic signed [11:0] q1_2;
  logic signed [11:0] q2_2;
  logic [8:0]         strong_limit;
  logic signed [12:0] side_p_sum;
  logic signed [12:0] side_q_sum;

  assign p2_2 = 12'(line_2[19:10]);
  assign p1_2 = 12'(line_2[29:20]);
  assign p0_2 = 12'(line_2[39:30]);
  assign q0_2 = 12'(line_2[49:40]);
  assign q1_2 = 12'(line_2[59:50]);
  assign q2_2 = 12'(line_2[69:60]);
  assign strong_limit = {1'b0, tc_2, 1'b0};
  assign side_p_sum = 13'(side_p_base_2) + 13'(delta_2);
  assign side_q_sum = 13'(side_q_base_2) - 13'(delta_2);

  logic [79:0] line_3;
  logic        normal_3;
  logic [9:0]  normal_p0_3;
  logic [9:0]  normal_p1_3;
  logic [9:0]  normal_q0_3;
  logic [9:0]  normal_q1_3;
  logic [9:0]  strong_p0_3;
  logic [9:0]  strong_p1_3;
  logic [9:0]  strong_p2_3;
  logic [9:0]  strong_q0_3;
  logic [9:0]  strong_q1_3;
  logic [9:0]  strong_q2_3;

  always_ff @(posedge gclk) begin
    line_3 <= line_2;
    normal_3 <= normal_2;
    normal_p0_3 <= clip_sample(p0_2 + delta_2);
    normal_q0_3 <= clip_sample(q0_2 - delta_2);
    normal_p1_3 <= clip_range(12'(side_p_sum >>> 1), side_p_low_2, side_p_high_2);
    normal_q1_3 <= clip_range(12'(side_q_sum >>> 1), side_q_low_2, side_q_high_2);
    strong_p0_3 <= 10'(p0_2 + 12'(clip_symmetric(strong_p0_2, strong_limit)));
    strong_p1_3 <= 10'(p1_2 + 12'(clip_symmetric(strong_p1_2, strong_limit)));
    strong_p2_3 <= 10'(p2_2 + 12'(clip_symmetric(strong_p2_2, strong_limit)));
    strong_q0_3 <= 10'(q0_2 + 12'(clip_symmetric(strong_q0_2, strong_limit)));
    strong_q1_3 <= 10'(q1_2 + 12'(clip_symmetric(strong_q1_2, strong_limit)));
    strong_q2_3 <= 10'(q2_2 + 12'(clip_symmetric(strong_q2_2, strong_limit)));
  end

  // stage 4: select by the segment decision
  logic [79:0] result;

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
        result[39:30] = normal_p0_3;
        if (dep) begin
          result[29:20] = normal_p1_3;
        end
      end
      if (!disable_q) begin
        result[49:40] = normal_q0_3;
        if (deq) begin
          result[59:50] = normal_q1_3;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    line_out <= result;
  end

endmodule

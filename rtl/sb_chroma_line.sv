module sb_chroma_line (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [39:0] line,
  input  logic [6:0]  tc,
  input  logic        filter_edge,
  input  logic        disable_p,
  input  logic        disable_q,
  output logic [39:0] line_out
);

  function automatic logic [27:0] compress(input logic [13:0] a,
                                           input logic [13:0] b,
                                           input logic [13:0] c);
    logic [13:0] sum;
    logic [13:0] carry;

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

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage 1: delta in carry-save form
  // the sum 4*(q0 - p0) + p1 - q1 + 4 is only compressed to two words here. The constant 6 holds
  // the 4 of the filter and the 1 that each of the two inverted terms needs.
  logic [13:0] p1;
  logic [13:0] p0;
  logic [13:0] q0;
  logic [13:0] q1;
  logic [27:0] level_a;
  logic [27:0] level_b;
  logic [27:0] level_c;

  assign p1 = 14'(line[9:0]);
  assign p0 = 14'(line[19:10]);
  assign q0 = 14'(line[29:20]);
  assign q1 = 14'(line[39:30]);
  assign level_a = compress(q0 << 2, ~(p0 << 2), p1);
  assign level_b = compress(level_a[13:0], level_a[27:14], ~q1);
  assign level_c = compress(level_b[13:0], level_b[27:14], 14'd6);

  logic [39:0] line_1;
  logic [6:0]  tc_1;
  logic [13:0] delta_sum_1;
  logic [13:0] delta_carry_1;

  always_ff @(posedge gclk) begin
    line_1 <= line;
    tc_1 <= tc;
    delta_sum_1 <= level_c[13:0];
    delta_carry_1 <= level_c[27:14];
  end

  // stage 2: delta clipped against tc
  // the limits are compared on the carry-save pair, in parallel with its sum
  logic signed [13:0] delta_sum;
  logic [13:0]        tc_8;
  logic               above_tc;
  logic               below_tc;
  logic signed [10:0] delta_clipped;

  assign delta_sum = delta_sum_1 + delta_carry_1;
  assign tc_8 = 14'(tc_1) << 3;
  assign above_tc = $signed(delta_sum_1 + delta_carry_1 - tc_8 - 14'd8) >= 14'sd0;
  assign below_tc = $signed(delta_sum_1 + delta_carry_1 + tc_8) < 14'sd0;

  always_comb begin
    if (above_tc) begin
      delta_clipped = 11'(tc_1);
    end else if (below_tc) begin
      delta_clipped = -11'(tc_1);
    end else begin
      delta_clipped = 11'(delta_sum >>> 3);
    end
  end

  logic [39:0]        line_2;
  logic signed [10:0] delta_2;

  always_ff @(posedge gclk) begin
    line_2 <= line_1;
    delta_2 <= delta_clipped;
  end

  // stage 3: apply the delta
  logic [39:0] line_3;
  logic [9:0]  p0_3;
  logic [9:0]  q0_3;

  always_ff @(posedge gclk) begin
    line_3 <= line_2;
    p0_3 <= clip_sample(12'(line_2[19:10]) + 12'(delta_2));
    q0_3 <= clip_sample(12'(line_2[29:20]) - 12'(delta_2));
  end

  // stage 4: select
  logic [39:0] result;

  always_comb begin
    result = line_3;
    if (filter_edge && !disable_p) begin
      result[19:10] = p0_3;
    end
    if (filter_edge && !disable_q) begin
      result[29:20] = q0_3;
    end
  end

  always_ff @(posedge gclk) begin
    line_out <= result;
  end

endmodule

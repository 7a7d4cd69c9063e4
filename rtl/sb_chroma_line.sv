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

  // stage 1: delta
  logic signed [13:0] p1;
  logic signed [13:0] p0;
  logic signed [13:0] q0;
  logic signed [13:0] q1;
  logic signed [13:0] delta_sum;

  assign p1 = 14'(line[9:0]);
  assign p0 = 14'(line[19:10]);
  assign q0 = 14'(line[29:20]);
  assign q1 = 14'(line[39:30]);
  assign delta_sum = ((q0 - p0) <<< 2) + p1 - q1 + 14'sd4;

  logic [39:0]        line_1;
  logic [6:0]         tc_1;
  logic signed [10:0] delta_1;

  always_ff @(posedge gclk) begin
    line_1 <= line;
    tc_1 <= tc;
    delta_1 <= 11'(delta_sum >>> 3);
  end

  // stage 2: clip against tc
  logic signed [10:0] limit;
  logic signed [10:0] delta_2;
  logic [39:0]        line_2;

  assign limit = 11'(tc_1);

  always_ff @(posedge gclk) begin
    line_2 <= line_1;
    if (delta_1 > limit) begin
      delta_2 <= limit;
    end else if (delta_1 < -limit) begin
      delta_2 <= -limit;
    end else begin
      delta_2 <= delta_1;
    end
  end

  // stage 3: apply the delta
  logic [39:0]        line_3;
  logic signed [11:0] p0_3;
  logic signed [11:0] q0_3;

  always_ff @(posedge gclk) begin
    line_3 <= line_2;
    p0_3 <= 12'(line_2[19:10]) + 12'(delta_2);
    q0_3 <= 12'(line_2[29:20]) - 12'(delta_2);
  end

  // stage 4: select
  logic [39:0] result;

  always_comb begin
    result = line_3;
    if (filter_edge && !disable_p) begin
      result[19:10] = clip_sample(p0_3);
    end
    if (filter_edge && !disable_q) begin
      result[29:20] = clip_sample(q0_3);
    end
  end

  always_ff @(posedge gclk) begin
    line_out <= result;
  end

endmodule

module sb_group_unpack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic         in_chroma,
  input  logic [10:0]  in_width,
  input  logic [170:0] in_code,
  output logic         out_valid,
  output logic [159:0] out_data,
  output logic [6:0]   out_qp,
  output logic         out_disable
);

  // stage valids
  logic       code_valid;
  logic       term_valid;
  logic [3:0] sum_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= '0;
    end else begin
      code_valid <= in_valid;
      term_valid <= code_valid;
      sum_valid <= {sum_valid[2:0], term_valid};
    end
  end

  assign out_valid = sum_valid[3];

  // code capture
  logic         code_clk;
  logic [170:0] code;
  logic         chroma;
  logic [10:0]  luma_select;
  logic [10:0]  chroma_select;

  sb_clock_gate u_code_gate (
    .clk     (clk),
    .enable  (in_valid),
    .scan_en (scan_en),
    .gclk    (code_clk)
  );

  always_ff @(posedge code_clk) begin
    code <= in_code;
    chroma <= in_chroma;
    luma_select <= in_chroma ? 11'd0 : in_width;
    chroma_select <= in_chroma ? in_width : 11'd0;
  end

  // residuals for every width, then select
  logic [10:0][15:0][9:0] luma_term;
  logic [10:0][15:0][9:0] chroma_term;

  for (genvar c = 0; c <= 10; c++) begin : g_width
    always_comb begin
      for (int i = 0; i < 16; i++) begin
        luma_term[c][i] = '0;
        chroma_term[c][i] = '0;
      end
      luma_term[c][0] = code[20:11];
      chroma_term[c][0] = code[20:11];
      chroma_term[c][8] = code[21 + 7 * c +: 10];
      for (int i = 1; i < 16; i++) begin
        for (int b = 0; b < 10; b++) begin
          if (c > 0) begin
            luma_term[c][i][b] = code[21 + (i - 1) * c + ((b < c) ? b : c - 1)];
          end
        end
      end
      for (int i = 1; i < 8; i++) begin
        for (int b = 0; b < 10; b++) begin
          if (c > 0) begin
            chroma_term[c][i][b] = code[21 + (i - 1) * c + ((b < c) ? b : c - 1)];
          end
        end
      end
      for (int i = 9; i < 16; i++) begin
        for (int b = 0; b < 10; b++) begin
          if (c > 0) begin
            chroma_term[c][i][b] = code[31 + 7 * c + (i - 9) * c + ((b < c) ? b : c - 1)];
          end
        end
      end
    end
  end

  logic [15:0][9:0] term_next;

  always_comb begin
    term_next = '0;
    for (int c = 0; c <= 10; c++) begin
      term_next = term_next | ({160{luma_select[c]}} & luma_term[c]) | ({160{chroma_select[c]}} & chroma_term[c]);
    end
  end

  logic             term_clk;
  logic [15:0][9:0] term;
  logic             term_chroma;
  logic [6:0]       term_qp;
  logic             term_disable;

  sb_clock_gate u_term_gate (
    .clk     (clk),
    .enable  (code_valid),
    .scan_en (scan_en),
    .gclk    (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term <= term_next;
    term_chroma <= chroma;
    term_qp <= {1'b0, code[5:0]} - 7'd12;
    term_disable <= code[6];
  end

  // running sums, one doubling of the span a stage; cr starts again at position 8
  logic [4:0][15:0][9:0] sum;
  logic [3:0]            sum_chroma;
  logic [4:0][6:0]       sum_qp;
  logic [4:0]            sum_disable;
  logic [3:0]            level_valid;

  assign sum[0] = term;
  assign sum_chroma[0] = term_chroma;
  assign sum_qp[0] = term_qp;
  assign sum_disable[0] = term_disable;
  assign level_valid = {sum_valid[2:0], term_valid};

  for (genvar level = 0; level < 4; level++) begin : g_level
    localparam int SPAN = 1 << level;
    logic [15:0][9:0] sum_next;
    logic             level_clk;
    logic [15:0][9:0] level_sum;
    logic [6:0]       level_qp;
    logic             level_disable;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        sum_next[i] = sum[level][i];
        if (i >= SPAN && !(sum_chroma[level] && i >= 8 && i - SPAN < 8)) begin
          sum_next[i] = sum[level][i] + sum[level][i - SPAN];
        end
      end
    end

    sb_clock_gate u_level_gate (
      .clk     (clk),
      .enable  (level_valid[level]),
      .scan_en (scan_en),
      .gclk    (level_clk)
    );

    always_ff @(posedge level_clk) begin
      level_sum <= sum_next;
      level_qp <= sum_qp[level];
      level_disable <= sum_disable[level];
    end

    assign sum[level + 1] = level_sum;
    if (level < 3) begin : g_chroma
      logic level_chroma;

      always_ff @(posedge level_clk) begin
        level_chroma <= sum_chroma[level];
      end

      assign sum_chroma[level + 1] = level_chroma;
    end
    assign sum_qp[level + 1] = level_qp;
    assign sum_disable[level + 1] = level_disable;
  end

  assign out_data = sum[4];
  assign out_qp = sum_qp[4];
  assign out_disable = sum_disable[4];

endmodule

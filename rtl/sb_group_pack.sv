module sb_group_pack (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         in_valid,
  input  logic [11:0]  in_index,
  input  logic         in_parity,
  input  logic [159:0] in_data,
  input  logic [6:0]   in_qp,
  input  logic         in_disable,
  output logic         out_valid,
  output logic [11:0]  out_index,
  output logic         out_parity,
  output logic [127:0] out_slot,
  output logic [42:0]  out_tail,
  output logic         out_has_tail
);

  // stage valids
  logic capture_valid;
  logic residual_valid;
  logic flag_valid;
  logic width_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      residual_valid <= 1'b0;
      flag_valid <= 1'b0;
      width_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      capture_valid <= in_valid;
      residual_valid <= capture_valid;
      flag_valid <= residual_valid;
      width_valid <= flag_valid;
      out_valid <= width_valid;
    end
  end

  // input capture
  logic         capture_clk;
  logic [159:0] capture_data;
  logic [6:0]   capture_qp;
  logic         capture_disable;
  logic [11:0]  capture_index;
  logic         capture_parity;

  sb_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (advance & in_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= in_data;
    capture_qp <= in_qp;
    capture_disable <= in_disable;
    capture_index <= in_index;
    capture_parity <= in_parity;
  end

  // residuals
  logic [15:1][9:0] residual_next;
  logic [6:0]       header_next;

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      residual_next[i] = capture_data[10 * i +: 10] - capture_data[10 * (i - 1) +: 10];
    end
    header_next = {capture_disable, 6'(capture_qp + 7'd12)};
  end

  logic             residual_clk;
  logic [15:1][9:0] residual;
  logic [9:0]       first_sample;
  logic [9:0]       middle_sample;
  logic [6:0]       residual_header;
  logic [11:0]      residual_index;
  logic             residual_parity;

  sb_clock_gate u_residual_gate (
    .clk     (clk),
    .enable  (advance & capture_valid),
    .scan_en (scan_en),
    .gclk    (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual <= residual_next;
    first_sample <= capture_data[9:0];
    middle_sample <= capture_data[89:80];
    residual_header <= header_next;
    residual_index <= capture_index;
    residual_parity <= capture_parity;
  end

  // per residual: which widths hold it
  logic [15:1][10:1] fit_next;
  logic [15:1]       nonzero_next;

  always_comb begin
    for (int i = 1; i < 16; i++) begin
      nonzero_next[i] = |residual[i];
      for (int w = 1; w <= 10; w++) begin
        fit_next[i][w] = 1'b1;
        for (int b = w - 1; b < 9; b++) begin
          if (residual[i][b] != residual[i][9]) begin
            fit_next[i][w] = 1'b0;
          end
        end
      end
    end

    // the raw cr sample is not a residual
    if (residual_index[11]) begin
      nonzero_next[8] = 1'b0;
      fit_next[8] = '1;
    end
  end

  logic             flag_clk;
  logic [15:1][10:1] fit;
  logic [15:1]      nonzero;
  logic [15:1][9:0] flag_residual;
  logic [9:0]       flag_first;
  logic [9:0]       flag_middle;
  logic [6:0]       flag_header;
  logic [11:0]      flag_index;
  logic             flag_parity;

  sb_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (advance & residual_valid),
    .scan_en (scan_en),
    .gclk    (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    fit <= fit_next;
    nonzero <= nonzero_next;
    flag_residual <= residual;
    flag_first <= first_sample;
    flag_middle <= middle_sample;
    flag_header <= residual_header;
    flag_index <= residual_index;
    flag_parity <= residual_parity;
  end

  // residual width of the group, one select line per width and component
  logic [10:1] fit_all;
  logic [10:0] width_onehot;

  always_comb begin
    for (int w = 1; w <= 10; w++) begin
      fit_all[w] = &{fit[15][w], fit[14][w], fit[13][w], fit[12][w], fit[11][w],
                     fit[10][w], fit[9][w], fit[8][w], fit[7][w], fit[6][w],
                     fit[5][w], fit[4][w], fit[3][w], fit[2][w], fit[1][w]};
    end
    width_onehot[0] = !(|nonzero);
    width_onehot[1] = fit_all[1] && (|nonzero);
    for (int w = 2; w <= 10; w++) begin
      width_onehot[w] = fit_all[w] && !fit_all[w - 1];
    end
  end

  logic             width_clk;
  logic [10:0]      luma_select;
  logic [10:0]      chroma_select;
  logic [15:1][9:0] width_residual;
  logic [9:0]       width_first;
  logic [9:0]       width_middle;
  logic [6:0]       width_header;
  logic [11:0]      width_index;
  logic             width_parity;

  sb_clock_gate u_width_gate (
    .clk     (clk),
    .enable  (advance & flag_valid),
    .scan_en (scan_en),
    .gclk    (width_clk)
  );

  always_ff @(posedge width_clk) begin
    luma_select <= flag_index[11] ? 11'd0 : width_onehot;
    chroma_select <= flag_index[11] ? width_onehot : 11'd0;
    width_residual <= flag_residual;
    width_first <= flag_first;
    width_middle <= flag_middle;
    width_header <= flag_header;
    width_index <= flag_index;
    width_parity <= flag_parity;
  end

  // code for every width, then select
  logic [10:0][170:0] luma_code;
  logic [10:0][170:0] chroma_code;

  for (genvar c = 0; c <= 10; c++) begin : g_width
    always_comb begin
      luma_code[c] = '0;
      luma_code[c][10:0] = {4'(c), width_header};
      luma_code[c][20:11] = width_first;
      for (int i = 1; i < 16; i++) begin
        for (int b = 0; b < c; b++) begin
          luma_code[c][21 + (i - 1) * c + b] = width_residual[i][b];
        end
      end

      chroma_code[c] = '0;
      chroma_code[c][10:0] = {4'(c), width_header};
      chroma_code[c][20:11] = width_first;
      for (int i = 1; i < 8; i++) begin
        for (int b = 0; b < c; b++) begin
          chroma_code[c][21 + (i - 1) * c + b] = width_residual[i][b];
        end
      end
      for (int b = 0; b < 10; b++) begin
        chroma_code[c][21 + 7 * c + b] = width_middle[b];
      end
      for (int i = 9; i < 16; i++) begin
        for (int b = 0; b < c; b++) begin
          chroma_code[c][31 + 7 * c + (i - 9) * c + b] = width_residual[i][b];
        end
      end
    end
  end

  logic [170:0] code_next;
  logic         has_tail_next;

  always_comb begin
    code_next = '0;
    for (int c = 0; c <= 10; c++) begin
      code_next = code_next | ({171{luma_select[c]}} & luma_code[c]) | ({171{chroma_select[c]}} & chroma_code[c]);
    end
    has_tail_next = (|luma_select[10:8]) || (|chroma_select[10:7]);
  end

  logic out_clk;

  sb_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (advance & width_valid),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_slot <= code_next[127:0];
    out_tail <= code_next[170:128];
    out_has_tail <= has_tail_next;
    out_index <= width_index;
    out_parity <= width_parity;
  end

endmodule

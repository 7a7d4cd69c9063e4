module sb_beta_tc (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              enable,
  input  logic signed [6:0] qp_p,
  input  logic signed [6:0] qp_q,
  input  logic        [1:0] bs,
  input  logic signed [3:0] beta_offset,
  input  logic signed [3:0] tc_offset,
  input  logic              chroma,
  input  logic signed [4:0] chroma_qp_offset,
  output logic        [8:0] beta,
  output logic        [6:0] tc
);

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // stage 1: qp average folded into each index sum
  logic signed [4:0] offset_clipped;
  logic signed [9:0] qp_sum;
  logic signed [9:0] beta_sum;
  logic signed [9:0] tc_sum;
  logic signed [9:0] chroma_sum;
  logic signed [6:0] tc_step;

  always_comb begin
    if (chroma_qp_offset < -5'sd12) begin
      offset_clipped = -5'sd12;
    end else if (chroma_qp_offset > 5'sd12) begin
      offset_clipped = 5'sd12;
    end else begin
      offset_clipped = chroma_qp_offset;
    end
  end

  assign tc_step = 7'(signed'({1'b0, bs})) - 7'sd1 + 7'(tc_offset);
  assign qp_sum = 10'(qp_p) + 10'(qp_q) + 10'sd1;
  assign beta_sum = qp_sum + (10'(beta_offset) <<< 2);
  assign tc_sum = qp_sum + (10'(tc_step) <<< 2);
  assign chroma_sum = qp_sum + (10'(offset_clipped) <<< 1);

  logic signed [8:0] beta_index_1;
  logic signed [8:0] tc_index_1;
  logic signed [8:0] chroma_qpi_1;
  logic signed [6:0] tc_step_1;
  logic              chroma_1;

  always_ff @(posedge gclk) begin
    beta_index_1 <= 9'(beta_sum >>> 1);
    tc_index_1 <= 9'(tc_sum >>> 1);
    chroma_qpi_1 <= 9'(chroma_sum >>> 1);
    tc_step_1 <= tc_step;
    chroma_1 <= chroma;
  end

  // stage 2: luma clips and chroma qp mapping
  logic [5:0]        beta_q;
  logic [5:0]        luma_tc_q;
  logic signed [8:0] chroma_qp;

  always_comb begin
    if (beta_index_1 < 9'sd0) begin
      beta_q = 6'd0;
    end else if (beta_index_1 > 9'sd51) begin
      beta_q = 6'd51;
    end else begin
      beta_q = 6'(beta_index_1);
    end

    if (tc_index_1 < 9'sd0) begin
      luma_tc_q = 6'd0;
    end else if (tc_index_1 > 9'sd53) begin
      luma_tc_q = 6'd53;
    end else begin
      luma_tc_q = 6'(tc_index_1);
    end

    case (chroma_qpi_1)
      9'sd30:  chroma_qp = 9'sd29;
      9'sd31:  chroma_qp = 9'sd30;
      9'sd32:  chroma_qp = 9'sd31;
      9'sd33:  chroma_qp = 9'sd32;
      9'sd34:  chroma_qp = 9'sd33;
      9'sd35:  chroma_qp = 9'sd33;
      9'sd36:  chroma_qp = 9'sd34;
      9'sd37:  chroma_qp = 9'sd34;
      9'sd38:  chroma_qp = 9'sd35;
      9'sd39:  chroma_qp = 9'sd35;
      9'sd40:  chroma_qp = 9'sd36;
      9'sd41:  chroma_qp = 9'sd36;
      9'sd42:  chroma_qp = 9'sd37;
      9'sd43:  chroma_qp = 9'sd37;
      default: chroma_qp = (chroma_qpi_1 > 9'sd43) ? chroma_qpi_1 - 9'sd6 : chroma_qpi_1;
    endcase
  end

  logic [5:0]        beta_q_2;
  logic [5:0]        luma_tc_q_2;
  logic signed [8:0] chroma_qp_2;
  logic signed [6:0] tc_step_2;
  logic              chroma_2;

  always_ff @(posedge gclk) begin
    beta_q_2 <= beta_q;
    luma_tc_q_2 <= luma_tc_q;
    chroma_qp_2 <= chroma_qp;
    tc_step_2 <= tc_step_1;
    chroma_2 <= chroma_1;
  end

  // stage 3: chroma tc index
  logic signed [9:0] chroma_tc_sum;
  logic [5:0]        tc_q;

  assign chroma_tc_sum = 10'(chroma_qp_2) + (10'(tc_step_2) <<< 1);

  always_comb begin
    if (!chroma_2) begin
      tc_q = luma_tc_q_2;
    end else if (chroma_tc_sum < 10'sd0) begin
      tc_q = 6'd0;
    end else if (chroma_tc_sum > 10'sd53) begin
      tc_q = 6'd53;
    end else begin
      tc_q = 6'(chroma_tc_sum);
    end
  end

  logic [5:0] beta_q_3;
  logic [5:0] tc_q_3;

  always_ff @(posedge gclk) begin
    beta_q_3 <= beta_q_2;
    tc_q_3 <= tc_q;
  end

  // stage 4: beta' and tc' tables of ITU-T H.265, clause 8.7.2, scaled for 10 bit
  logic [6:0] beta_table;
  logic [4:0] tc_table;

  always_comb begin
    if (beta_q_3 < 6'd16) begin
      beta_table = 7'd0;
    end else if (beta_q_3 < 6'd29) begin
      beta_table = 7'(beta_q_3) - 7'd10;
    end else begin
      beta_table = (7'(beta_q_3) <<< 1) - 7'd38;
    end

    case (tc_q_3)
      6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26: tc_table = 5'd1;
      6'd27, 6'd28, 6'd29, 6'd30: tc_table = 5'd2;
      6'd31, 6'd32, 6'd33, 6'd34: tc_table = 5'd3;
      6'd35, 6'd36, 6'd37: tc_table = 5'd4;
      6'd38, 6'd39: tc_table = 5'd5;
      6'd40, 6'd41: tc_table = 5'd6;
      6'd42: tc_table = 5'd7;
      6'd43: tc_table = 5'd8;
      6'd44: tc_table = 5'd9;
      6'd45: tc_table = 5'd10;
      6'd46: tc_table = 5'd11;
      6'd47: tc_table = 5'd13;
      6'd48: tc_table = 5'd14;
      6'd49: tc_table = 5'd16;
      6'd50: tc_table = 5'd18;
      6'd51: tc_table = 5'd20;
      6'd52: tc_table = 5'd22;
      6'd53: tc_table = 5'd24;
      default: tc_table = 5'd0;
    endcase
  end

  always_ff @(posedge gclk) begin
    beta <= {beta_table, 2'b00};
    tc <= {tc_table, 2'b00};
  end

endmodule

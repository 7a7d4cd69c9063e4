module arith_tb;

  localparam int VECTOR_BITS = 640;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic [VECTOR_BITS-1:0] vectors [0:65535];
  logic [VECTOR_BITS-1:0] vector;
  int vector_count;
  int pushed;
  int seed;
  int result_file;

  always #5 clk = ~clk;

  // vector fields
  logic [3:0][79:0] luma_lines;
  logic [3:0][39:0] chroma_lines;
  logic [8:0] beta_in;
  logic [6:0] tc_in;
  logic [6:0] chroma_tc_in;
  logic filter_edge;
  logic chroma_filter_edge;
  logic disable_p;
  logic disable_q;
  logic [6:0] qp_p;
  logic [6:0] qp_q;
  logic [1:0] bs;
  logic [3:0] beta_offset;
  logic [3:0] tc_offset;
  logic chroma;
  logic [4:0] chroma_qp_offset;

  assign luma_lines = vector[319:0];
  assign chroma_lines = vector[479:320];
  assign beta_in = vector[488:480];
  assign tc_in = vector[495:489];
  assign chroma_tc_in = vector[502:496];
  assign filter_edge = vector[503];
  assign chroma_filter_edge = vector[504];
  assign disable_p = vector[505];
  assign disable_q = vector[506];
  assign qp_p = vector[513:507];
  assign qp_q = vector[520:514];
  assign bs = vector[522:521];
  assign beta_offset = vector[526:523];
  assign tc_offset = vector[530:527];
  assign chroma = vector[531];
  assign chroma_qp_offset = vector[536:532];

  // late inputs three enabled edges behind
  logic [2:0][3:0] late_flags;
  logic [3:0] late_now;

  assign late_now = late_flags[2];

  always_ff @(posedge clk) begin
    if (enable) begin
      late_flags <= {late_flags[1:0], {1'b0, disable_q, disable_p, chroma_filter_edge}};
    end
  end

  logic [8:0] beta_out;
  logic [6:0] tc_out;
  logic [1:0] mode;
  logic dep;
  logic deq;
  logic [3:0][79:0] luma_out;
  logic [3:0][39:0] chroma_out;

  sb_beta_tc u_beta_tc (
    .clk              (clk),
    .scan_en          (1'b0),
    .enable           (enable),
    .qp_p             (qp_p),
    .qp_q             (qp_q),
    .bs               (bs),
    .beta_offset      (beta_offset),
    .tc_offset        (tc_offset),
    .chroma           (chroma),
    .chroma_qp_offset (chroma_qp_offset),
    .beta             (beta_out),
    .tc               (tc_out)
  );

  sb_luma_decision u_decision (
    .clk         (clk),
    .scan_en     (1'b0),
    .enable      (enable),
    .line0       (luma_lines[0]),
    .line3       (luma_lines[3]),
    .beta        (beta_in),
    .tc          (tc_in),
    .filter_edge (filter_edge),
    .mode        (mode),
    .dep         (dep),
    .deq         (deq)
  );

  for (genvar i = 0; i < 4; i++) begin : g_line
    sb_luma_line u_luma (
      .clk       (clk),
      .scan_en   (1'b0),
      .enable    (enable),
      .line      (luma_lines[i]),
      .tc        (tc_in),
      .mode      (mode),
      .dep       (dep),
      .deq       (deq),
      .disable_p (late_now[1]),
      .disable_q (late_now[2]),
      .line_out  (luma_out[i])
    );

    sb_chroma_line u_chroma (
      .clk         (clk),
      .scan_en     (1'b0),
      .enable      (enable),
      .line        (chroma_lines[i]),
      .tc          (chroma_tc_in),
      .filter_edge (late_now[0]),
      .disable_p   (late_now[1]),
      .disable_q   (late_now[2]),
      .line_out    (chroma_out[i])
    );
  end

  // decision and beta/tc outputs lag the lines, so keep them for the line's log entry
  logic [3:0][12:0] decision_history;

  always_ff @(posedge clk) begin
    if (enable) begin
      decision_history <= {decision_history[2:0], {mode, dep, deq, 9'd0}};
    end
  end

  initial begin
    if (!$value$plusargs("count=%d", vector_count)) begin
      $fatal(1, "missing +count");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh("vectors.hex", vectors);
    result_file = $fopen("results.txt", "w");
    pushed = 0;
    vector = '0;
    late_flags = '0;
    decision_history = '0;
    while (pushed < vector_count + 3) begin
      @(negedge clk);
      enable = ($urandom(seed) % 4) != 0;
      seed = seed + 1;
      vector = (pushed < vector_count) ? vectors[pushed] : '0;
      @(posedge clk);
      if (enable) begin
        pushed = pushed + 1;
        #1;
        if (pushed >= 4) begin
          $fwrite(result_file, "%0d %h %h %h %h %h %h %h %h %h %h %h\n", pushed - 4,
                  luma_out[0], luma_out[1], luma_out[2], luma_out[3],
                  chroma_out[0], chroma_out[1], chroma_out[2], chroma_out[3],
                  decision_history[0][12:9], beta_out, tc_out);
        end
      end
    end
    $fclose(result_file);
    $finish;
  end

endmodule

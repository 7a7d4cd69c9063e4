module sb_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [159:0] in_data,
  input  logic [15:0]  in_tag,
  input  logic [1:0]   in_pic,

  output logic         sao_valid,
  input  logic         sao_ready,
  output logic [159:0] sao_data,
  output logic [15:0]  sao_tag,

  output logic         pic_done,
  output logic [1:0]   pic_done_index
);

  localparam int SELECT_COPIES = 6;

  logic         take;
  logic         advance;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [SELECT_COPIES-1:0] skid_select;
  logic [177:0] in_word;
  logic [177:0] skid_word;
  logic [177:0] port_word;
  logic [1:0]   out_pic;

  logic         pending;
  logic         holding;
  logic         leaving_last;

  assign take = in_valid && in_ready;
  assign in_word = {in_pic, in_tag, in_data};

  // terms ahead of the port ready, so that sao_ready meets one gate before each register
  assign pending = skid_valid || take;
  assign holding = sao_valid && pending;
  assign leaving_last = sao_valid && sao_tag[5];
  assign advance = !sao_valid || sao_ready;

  // skid entry, loaded on every accepted block and used only when the port stalls
  logic skid_clock;

  sb_clock_gate u_skid_clock_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_word <= in_word;
  end

  assign skid_valid_next = holding && !sao_ready;

  // copies of the skid flag share out the load of the port register select
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      skid_select <= '0;
      in_ready <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
      skid_select <= {SELECT_COPIES{skid_valid_next}};
      in_ready <= !skid_valid_next;
    end
  end

  // port registers
  logic port_clock;

  sb_clock_gate u_port_clock_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    for (int i = 0; i < 178; i++) begin
      port_word[i] <= skid_select[i / 30] ? skid_word[i] : in_word[i];
    end
  end

  assign {out_pic, sao_tag, sao_data} = port_word;

  always_ff @(posedge clk) begin
    if (!rst_port_n || rst) begin
      sao_valid <= 1'b0;
    end else begin
      sao_valid <= sao_ready ? pending : (pending || sao_valid);
    end
  end

  // picture completion
  always_ff @(posedge clk) begin
    if (rst) begin
      pic_done <= 1'b0;
      pic_done_index <= 2'd0;
    end else begin
      pic_done <= leaving_last && sao_ready;
      pic_done_index <= out_pic;
    end
  end

endmodule

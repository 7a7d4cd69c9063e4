module sb_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             port_reset_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  // two entries written straight from the input, so the input side has no logic ahead of the flops
  logic [1:0]       entry_valid;
  logic             write_pointer;
  logic             read_pointer;
  logic [WIDTH-1:0] entry_data_0;
  logic [WIDTH-1:0] entry_data_1;
  logic             push;
  logic             pop;
  logic             gclk_0;
  logic             gclk_1;

  assign push = in_valid && in_ready;
  assign pop = out_valid && out_ready;
  assign out_valid = entry_valid[read_pointer];
  assign out_data = read_pointer ? entry_data_1 : entry_data_0;

  sb_clock_gate u_clock_gate_0 (
    .clk     (clk),
    .enable  (push && !write_pointer),
    .scan_en (scan_en),
    .gclk    (gclk_0)
  );

  sb_clock_gate u_clock_gate_1 (
    .clk     (clk),
    .enable  (push && write_pointer),
    .scan_en (scan_en),
    .gclk    (gclk_1)
  );

  always_ff @(posedge gclk_0) begin
    entry_data_0 <= in_data;
  end

  always_ff @(posedge gclk_1) begin
    entry_data_1 <= in_data;
  end

  logic [1:0] entry_valid_next;

  always_comb begin
    entry_valid_next = entry_valid;
    if (pop) begin
      entry_valid_next[read_pointer] = 1'b0;
    end
    if (push) begin
      entry_valid_next[write_pointer] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (push) begin
        write_pointer <= !write_pointer;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
      end
    end
  end

  // ready also takes the raw port reset, so no transfer completes while the logic behind it is in reset
  always_ff @(posedge clk) begin
    if (!port_reset_n) begin
      in_ready <= 1'b0;
    end else if (rst) begin
      in_ready <= 1'b1;
    end else begin
      in_ready <= !(&entry_valid_next);
    end
  end

endmodule

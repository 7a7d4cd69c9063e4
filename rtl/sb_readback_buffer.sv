module sb_readback_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [159:0] push_data,
  input  logic         pop,
  output logic         head_valid,
  output logic [159:0] head_data,
  output logic [2:0]   count
);

  logic [3:0][159:0] entry_data;
  logic [1:0]        write_pointer;
  logic [1:0]        read_pointer;
  logic [3:0]        gclk;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [159:0] data;

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(i)),
      .scan_en (scan_en),
      .gclk    (gclk[i])
    );

    always_ff @(posedge gclk[i]) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

  assert property (@(posedge clk) disable iff (rst || !rst_port_n) push |-> (count != 3'd4 || pop));

  assign head_valid = count != 3'd0;
  assign head_data = entry_data[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule

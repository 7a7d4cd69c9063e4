module sb_info_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port_n,
  input  logic        scan_en,

  input  logic        push_valid,
  input  logic [3:0]  push_ctb,
  input  logic [46:0] push_info,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [3:0]  out_ctb,
  output logic [46:0] out_info
);

  logic [1:0]       write_pointer;
  logic [1:0]       read_pointer;
  logic [2:0]       count;
  logic             push;
  logic             pop;
  logic [3:0][50:0] entry;

  assign push = push_valid;
  assign pop = out_valid & out_ready;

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
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic gclk;

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (push && write_pointer == 2'(i)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    logic [50:0] data;

    always_ff @(posedge gclk) begin
      data <= {push_ctb, push_info};
    end

    assign entry[i] = data;
  end

  assign out_valid = (count != 3'd0);
  assign out_ctb = entry[read_pointer][50:47];
  assign out_info = entry[read_pointer][46:0];

  // the vertical filter never pushes into a full fifo
  assert property (@(posedge clk) disable iff (rst || !rst_port_n) !(push && count == 3'd4));

endmodule

module sb_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,
  input  logic                        enable,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] stage
);

  logic gclk;

  sb_clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    stage[0] <= data_in;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= stage[i-1];
    end
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic               clk;
  logic               axi_phase;
  logic               rst_n;
  logic               scan_en;
  logic [CHAINS-1:0]  scan_in;
  logic [CHAINS-1:0]  scan_out;
  logic               dec_valid;
  logic               dec_ready;
  logic [159:0]       dec_data;
  logic [31:0]        dec_side;
  logic               sao_valid;
  logic               sao_ready;
  logic [159:0]       sao_data;
  logic [15:0]        sao_tag;
  logic               spill_valid;
  logic               spill_ready;
  logic [63:0]        spill_data;
  logic [15:0]        spill_index;
  logic               fill_valid;
  logic               fill_ready;
  logic [63:0]        fill_data;
  logic [15:0]        fill_index;
  logic               s_axi_aresetn;
  logic               s_axi_awvalid;
  logic               s_axi_awready;
  logic [11:0]        s_axi_awaddr;
  logic               s_axi_wvalid;
  logic               s_axi_wready;
  logic [31:0]        s_axi_wdata;
  logic [3:0]         s_axi_wstrb;
  logic               s_axi_bvalid;
  logic               s_axi_bready;
  logic [1:0]         s_axi_bresp;
  logic               s_axi_arvalid;
  logic               s_axi_arready;
  logic [11:0]        s_axi_araddr;
  logic               s_axi_rvalid;
  logic               s_axi_rready;
  logic [31:0]        s_axi_rdata;
  logic [1:0]         s_axi_rresp;

  saddleback dut (.*);

  logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
  string pattern_file;
  int cycles;
  real half_period_ns;

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan_shift_tb needs +pattern=FILE and +cycles=N");
    end
    if (!$value$plusargs("half_period_ns=%f", half_period_ns)) begin
      half_period_ns = 5.0;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);

    // shift mode, every functional input quiet
    clk = 1'b0;
    axi_phase = 1'b0;
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    dec_valid = 1'b0;
    dec_data = '0;
    dec_side = '0;
    sao_ready = 1'b0;
    spill_ready = 1'b0;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_index = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;

    // scan_out is sampled just before the edge that takes the same cycle's scan_in
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(half_period_ns);
      $display("shift %0d %b", cycle, scan_out);
      clk = 1'b1;
      #(half_period_ns);
      clk = 1'b0;
    end
    $display("shift done");
    $finish;
  end

endmodule

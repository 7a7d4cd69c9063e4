`timescale 1ns/1ps

module xprop_tb;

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

  localparam int MAX_BLOCKS = 4096;

  logic [191:0] stream [0:MAX_BLOCKS-1];
  logic [175:0] expected [0:MAX_BLOCKS-1];
  string stream_file;
  string expected_file;
  int blocks;
  int outputs;
  int reset_cycles;
  int run_cycles;
  real half_period_ns;
  int cycle;
  logic axi_edge_next;
  logic [8:0] control;
  logic [8:0] control_before_edge;
  logic [175:0] sao_before_edge;
  int accepted;
  int delivered;

  assign control = {dec_ready, sao_valid, spill_valid, fill_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
                    s_axi_arready, s_axi_rvalid};

  // clock, and axi_phase high in every other core cycle
  initial begin
    clk = 1'b0;
    axi_phase = 1'b0;
    axi_edge_next = 1'b0;
    cycle = 0;
    wait (half_period_ns > 0.0);
    forever begin
      #(half_period_ns);
      clk = 1'b1;
      #(half_period_ns / 4);
      cycle++;
      axi_edge_next = axi_phase;
      axi_phase = ~axi_phase;
      #(half_period_ns * 3 / 4);
      clk = 1'b0;
    end
  end

  // outputs are read at the falling edge, where they hold the value that the next rising edge sees
  always @(negedge clk) begin
    control_before_edge = control;
    sao_before_edge = {sao_tag, sao_data};
    $display("control %0d %b", cycle, control);
  end

  task automatic wait_edge();
    @(posedge clk);
    #(half_period_ns / 2);
  endtask

  task automatic axi_edge();
    do @(posedge clk); while (!axi_edge_next);
    #(half_period_ns / 2);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    address_done = 0;
    data_done = 0;
    while (!address_done || !data_done) begin
      axi_edge();
      address_done |= s_axi_awvalid && control_before_edge[4];
      data_done |= s_axi_wvalid && control_before_edge[3];
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
    end
    do axi_edge(); while (!control_before_edge[2]);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do axi_edge(); while (!control_before_edge[1]);
    s_axi_arvalid = 1'b0;
    do @(negedge clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    axi_edge();
    s_axi_rready = 1'b0;
  endtask

  always @(posedge clk) begin
    if (cycle > run_cycles) begin
      $display("xprop timeout at cycle %0d", cycle);
      $finish;
    end
  end

  // SAO transfers against the expected stream
  always @(posedge clk) begin
    if (sao_ready === 1'b1 && control_before_edge[7] === 1'b1 && delivered < outputs) begin
      if ($isunknown(sao_before_edge)) begin
        $display("sao %0d unknown", delivered);
      end else if (sao_before_edge !== expected[delivered]) begin
        $display("sao %0d differs", delivered);
      end else begin
        $display("sao %0d ok", delivered);
      end
      delivered++;
    end
  end

  initial begin
    logic [31:0] identity;
    if (!$value$plusargs("stream=%s", stream_file) || !$value$plusargs("expected=%s", expected_file) ||
        !$value$plusargs("blocks=%d", blocks) || !$value$plusargs("outputs=%d", outputs) ||
        !$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("run_cycles=%d", run_cycles) ||
        !$value$plusargs("half_period_ns=%f", half_period_ns)) begin
      $fatal(1, "xprop_tb lacks a plusarg");
    end
    $readmemh(stream_file, stream, 0, blocks - 1);
    $readmemh(expected_file, expected, 0, outputs - 1);
    accepted = 0;
    delivered = 0;

    // functional mode, both resets asserted from the first edge
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    dec_valid = 1'b0;
    dec_data = '0;
    dec_side = '0;
    sao_ready = 1'b1;
    spill_ready = 1'b1;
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
    repeat (reset_cycles) wait_edge();
    axi_edge();
    s_axi_aresetn = 1'b1;
    repeat (2) wait_edge();
    rst_n = 1'b1;
    repeat (4) wait_edge();

    // picture size and its staging, then a read of the identity register
    axi_write(12'h004, {2'b00, 14'd64, 2'b00, 14'd64});
    axi_write(12'h018, 32'd1);
    axi_read(12'h000, identity);
    $display("identity %h", identity);

    // decoder blocks
    while (accepted < blocks) begin
      dec_valid = 1'b1;
      {dec_side, dec_data} = stream[accepted];
      wait_edge();
      if (control_before_edge[8] === 1'b1) begin
        accepted++;
      end
    end
    dec_valid = 1'b0;
    $display("accepted %0d", accepted);

    while (delivered < outputs && cycle < run_cycles) begin
      wait_edge();
    end
    $display("delivered %0d", delivered);
    $display("xprop done");
    $finish;
  end

endmodule

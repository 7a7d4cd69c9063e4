module sb_transpose (
  input  logic               clk,
  input  logic               rst,
  input  logic               rst_port_n,
  input  logic               scan_en,

  // writes from the vertical filter
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [1:0]         wr_lane,
  input  logic [1:0][159:0]  wr_data,
  input  logic [1:0][1:0]    wr_comp,
  input  logic [1:0][3:0]    wr_bx,
  input  logic [1:0][3:0]    wr_by,
  input  logic [1:0]         wr_held,
  input  logic [1:0][3:0]    wr_ctb,
  input  logic [1:0]         wr_param,
  input  logic [1:0][1:0]    wr_bs_top,
  input  logic [1:0][6:0]    wr_qp,
  input  logic [1:0]         wr_disable,
  input  logic               wr_last,

  // read-back of the held column
  input  logic               rb_valid,
  output logic               rb_ready,
  input  logic [1:0]         rb_comp,
  input  logic [3:0]         rb_by,
  input  logic [3:0]         rb_ctb,
  output logic               rb_rvalid,
  output logic [159:0]       rb_rdata,

  // ctb information
  input  logic               info_valid,
  input  logic [3:0]         info_ctb,
  input  logic [46:0]        info,
  output logic               info_out_valid,
  input  logic               info_out_ready,
  output logic [3:0]         info_out_ctb,
  output logic [46:0]        info_out,

  // reads from the horizontal filter
  input  logic               rd_valid,
  input  logic [1:0]         rd_comp,
  input  logic [3:0]         rd_bx,
  input  logic [3:0]         rd_by,
  input  logic               rd_held,
  input  logic [3:0]         rd_ctb,
  output logic               rd_rvalid,
  output logic [159:0]       rd_rdata,
  output logic [1:0]         rd_bs_top,
  output logic [6:0]         rd_qp,
  output logic               rd_disable,

  output logic [3:0]         ctb_written
);

  // bank address map
  function automatic logic [7:0] block_addr(input logic [1:0] comp, input logic [1:0] column_group,
                                            input logic [3:0] by, input logic held, input logic [1:0] area);
    if (held) begin
      if (comp == 2'd0) begin
        return {3'b110, area, 1'b0, by[3:2]};
      end
      return {3'b110, area, 1'b1, comp[1], by[2]};
    end
    if (comp == 2'd0) begin
      return {1'b0, area[0], by, column_group};
    end
    return {2'b10, area[0], comp[1], by[2:0], column_group[0]};
  endfunction

  function automatic logic [3:0] bank_decode(input logic [1:0] bank);
    return 4'b0001 << bank;
  endfunction

  // request decode
  logic [3:0]       read_bank;
  logic [7:0]       read_addr;
  logic [3:0]       back_bank;
  logic [7:0]       back_addr;
  logic [1:0][3:0]  lane_bank;
  logic [1:0][7:0]  lane_addr;

  assign read_bank = bank_decode(rd_bx[1:0] + rd_by[1:0]);
  assign read_addr = block_addr(rd_comp, rd_bx[3:2], rd_by, rd_held, rd_ctb[1:0]);

  // a read-back always reads a full-width ctb, whose held column is 15 (luma) or 7 (chroma)
  assign back_bank = bank_decode(rb_by[1:0] + 2'd3);
  assign back_addr = block_addr(rb_comp, 2'd3, rb_by, 1'b1, rb_ctb[1:0]);

  for (genvar i = 0; i < 2; i++) begin : g_lane
    assign lane_bank[i] = bank_decode(wr_bx[i][1:0] + wr_by[i][1:0]);
    assign lane_addr[i] = block_addr(wr_comp[i], wr_bx[i][3:2], wr_by[i], wr_held[i], wr_ctb[i][1:0]);
  end

  // write queue
  logic [1:0]         offer_lane;
  logic [1:0]         write_grant;
  logic [3:0]         bank_write;
  logic [1:0]         head_valid;
  logic [1:0][3:0]    head_bank;
  logic [7:0]         slot_queued;
  logic [7:0][8:0]    slot_tag;
  logic [3:0][159:0]  bank_data;
  logic [3:0][7:0]    bank_addr;
  logic [1:0]         written_step;

  logic [1:0][8:0]    lane_tag;

  assign offer_lane = wr_lane & {2{wr_valid}};

  // a tag names a block within the buffer, and only held blocks are ever compared
  for (genvar i = 0; i < 2; i++) begin : g_lane_tag
    assign lane_tag[i] = {wr_held[i], wr_ctb[i][1:0], wr_comp[i], wr_by[i]};
  end

  sb_write_queue u_write_queue (
    .clk          (clk),
    .rst          (rst),
    .rst_port_n   (rst_port_n),
    .scan_en      (scan_en),
    .offer_lane   (offer_lane),
    .push_data    (wr_data),
    .push_addr    (lane_addr),
    .push_bank    (lane_bank),
    .push_tag     (lane_tag),
    .push_last    (wr_last),
    .ready        (wr_ready),
    .grant        (write_grant),
    .bank_write   (bank_write),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .slot_queued  (slot_queued),
    .slot_tag     (slot_tag),
    .bank_data    (bank_data),
    .bank_addr    (bank_addr),
    .written_step (written_step)
  );

  // rule 3: a queued or incoming write of the block holds the read-back
  logic [8:0] back_tag;
  logic [7:0] queued_hit;
  logic [1:0] incoming_hit;
  logic       back_hazard;

  // The compare takes the request fields straight from the vertical filter's registers, because
  // the hazard feeds the grants to the macro enables.
  assign back_tag = {1'b1, rb_ctb[1:0], rb_comp, rb_by};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      queued_hit[s] = slot_queued[s] && slot_tag[s] == back_tag;
    end
    // any held write presented in the same cycle holds the read-back, which keeps the lane fields off this path
    for (int i = 0; i < 2; i++) begin
      incoming_hit[i] = wr_valid && wr_lane[i] && wr_held[i];
    end
  end

  assign back_hazard = (|queued_hit) | (|incoming_hit);

  // arbiter
  // The filters' request registers clear at the same edge as this unit's, so reset is kept off
  // the grant path to the macro enables.
  logic       back_grant;
  logic [3:0] bank_read;
  logic [3:0] bank_back;

  sb_bank_arbiter u_bank_arbiter (
    .read_valid  (rd_valid),
    .read_bank   (read_bank),
    .back_valid  (rb_valid),
    .back_hazard (back_hazard),
    .back_bank   (back_bank),
    .entry_valid (head_valid),
    .entry_bank  (head_bank),
    .back_grant  (back_grant),
    .write_grant (write_grant),
    .bank_read   (bank_read),
    .bank_back   (bank_back),
    .bank_write  (bank_write)
  );

  assign rb_ready = back_grant;

  // bank pairs: bits 9:2 of the 16 samples in the wide macro, bits 1:0 in the narrow one
  logic [3:0][159:0] bank_rdata;
  logic [3:0]        bank_pending;

  assign bank_pending = (head_bank[0] & {4{head_valid[0]}}) | (head_bank[1] & {4{head_valid[1]}});

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0]   addr;
    logic         ce;
    logic         we;
    logic [127:0] upper_wdata;
    logic [31:0]  lower_wdata;
    logic [127:0] upper_rdata;
    logic [31:0]  lower_rdata;

    assign addr = bank_read[b] ? read_addr : (bank_back[b] ? back_addr : bank_addr[b]);
    // a bank that holds one of the two oldest writes is enabled whichever request takes it,
    // which keeps the write grants off the enable
    assign ce = bank_read[b] | bank_back[b] | bank_pending[b];
    assign we = bank_write[b];

    for (genvar s = 0; s < 16; s++) begin : g_sample
      assign upper_wdata[8*s +: 8] = bank_data[b][10*s + 2 +: 8];
      assign lower_wdata[2*s +: 2] = bank_data[b][10*s +: 2];
      assign bank_rdata[b][10*s +: 10] = {upper_rdata[8*s +: 8], lower_rdata[2*s +: 2]};
    end

    sb_sram_256x128 u_upper (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (upper_wdata),
      .rdata (upper_rdata)
    );

    sb_sram_256x32 u_lower (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (lower_wdata),
      .rdata (lower_rdata)
    );
  end

  // read select, registered with the read
  logic [3:0] read_select;
  logic [3:0] back_select;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_rvalid <= 1'b0;
      rb_rvalid <= 1'b0;
      read_select <= 4'd0;
      back_select <= 4'd0;
    end else begin
      rd_rvalid <= rd_valid;
      rb_rvalid <= back_grant;
      read_select <= bank_read;
      back_select <= bank_back;
    end
  end

  always_comb begin
    rd_rdata = '0;
    rb_rdata = '0;
    for (int b = 0; b < 4; b++) begin
      rd_rdata = rd_rdata | (bank_rdata[b] & {160{read_select[b]}});
      rb_rdata = rb_rdata | (bank_rdata[b] & {160{back_select[b]}});
    end
  end

  // edge parameters
  // The store takes a presented write whether or not the queue accepts it this cycle. The filter
  // holds the same block until it is accepted, so the repeat is harmless and wr_ready stays off
  // the enables of some 2,000 flops.
  logic [1:0][1:0] write_area;

  assign write_area[0] = wr_ctb[0][1:0];
  assign write_area[1] = wr_ctb[1][1:0];

  sb_edge_store u_edge_store (
    .clk           (clk),
    .write_lane    (wr_lane & wr_param & {2{wr_valid}}),
    .write_comp    (wr_comp),
    .write_bx      (wr_bx),
    .write_by      (wr_by),
    .write_held    (wr_held),
    .write_area    (write_area),
    .write_bs      (wr_bs_top),
    .write_qp      (wr_qp),
    .write_disable (wr_disable),
    .read_valid    (rd_valid),
    .read_comp     (rd_comp),
    .read_bx       (rd_bx),
    .read_by       (rd_by),
    .read_held     (rd_held),
    .read_area     (rd_ctb[1:0]),
    .read_bs       (rd_bs_top),
    .read_qp       (rd_qp),
    .read_disable  (rd_disable)
  );

  // ctb information
  sb_info_fifo u_info_fifo (
    .clk        (clk),
    .rst        (rst),
    .rst_port_n (rst_port_n),
    .scan_en    (scan_en),
    .push_valid (info_valid & !rst),
    .push_ctb   (info_ctb),
    .push_info  (info),
    .out_valid  (info_out_valid),
    .out_ready  (info_out_ready),
    .out_ctb    (info_out_ctb),
    .out_info   (info_out)
  );

  // ctbs whose writes have all left the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      ctb_written <= 4'd0;
    end else begin
      ctb_written <= ctb_written + {2'b00, written_step};
    end
  end

endmodule

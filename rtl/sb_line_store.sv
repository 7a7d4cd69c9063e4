module sb_line_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port_n,
  input  logic         axi_rst,
  input  logic         scan_en,

  input  logic         lr_valid,
  output logic         lr_ready,
  input  logic [11:0]  lr_index,
  output logic         lr_rvalid,
  output logic [159:0] lr_rdata,
  output logic [6:0]   lr_qp,
  output logic         lr_disable,

  input  logic         lw_valid,
  output logic         lw_ready,
  input  logic [11:0]  lw_index,
  input  logic         lw_parity,
  input  logic [159:0] lw_data,
  input  logic [6:0]   lw_qp,
  input  logic         lw_disable,

  output logic         spill_valid,
  input  logic         spill_ready,
  output logic [63:0]  spill_data,
  output logic [15:0]  spill_index,

  input  logic         fill_valid,
  output logic         fill_ready,
  input  logic [63:0]  fill_data,
  input  logic [15:0]  fill_index,

  output logic         evt_fill_error,
  output logic [2:0]   epoch
);

  // epoch
  logic rst_previous;

  always_ff @(posedge clk) begin
    rst_previous <= rst;
  end

  // an AXI reset alone leaves the epoch, because tails outside would then come back as stale
  always_ff @(posedge clk) begin
    if (axi_rst && rst) begin
      epoch <= '0;
    end else if (rst && !rst_previous) begin
      epoch <= epoch + 3'd1;
    end
  end

  // queue and tail accounting
  logic        queue_push_valid;
  logic        queue_push_ready;
  logic [63:0] queue_push_data;
  logic        queue_room;
  logic        queue_empty;
  logic        queue_pop_valid;
  logic        queue_pop_ready;
  // verilator lint_off UNUSEDSIGNAL
  // only the group of a popped entry is checked
  logic [63:0] queue_pop_data;
  // verilator lint_on UNUSEDSIGNAL
  logic [11:0] outside;
  logic        outside_zero;

  sb_overflow_queue u_overflow_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (queue_push_valid),
    .push_ready (queue_push_ready),
    .push_data  (queue_push_data),
    .room       (queue_room),
    .empty      (queue_empty),
    .pop_valid  (queue_pop_valid),
    .pop_ready  (queue_pop_ready),
    .pop_data   (queue_pop_data)
  );

  // write buffer, so that lw_ready comes from a register
  localparam int WRITE_BITS = 181;

  logic [1:0]                  write_count;
  logic [1:0]                  write_count_next;
  logic                        write_in;
  logic                        write_out;
  logic                        write_head;
  logic                        write_tail;
  logic [1:0][WRITE_BITS-1:0]  write_entry;
  logic [WRITE_BITS-1:0]       write_group;

  assign write_in = lw_valid && lw_ready;
  assign write_count_next = rst ? 2'd0 : 2'(write_count + {1'b0, write_in} - {1'b0, write_out});

  for (genvar e = 0; e < 2; e++) begin : g_write
    logic                  entry_clk;
    logic [WRITE_BITS-1:0] entry;

    sb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (write_in && (write_tail == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {lw_index, lw_parity, lw_qp, lw_disable, lw_data};
    end

    assign write_entry[e] = entry;
  end

  assign write_group = write_entry[write_head];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_head <= 1'b0;
      write_tail <= 1'b0;
      lw_ready <= 1'b0;
    end else begin
      if (write_in) begin
        write_tail <= !write_tail;
      end
      if (write_out) begin
        write_head <= !write_head;
      end
      lw_ready <= write_count_next != 2'd2;
    end
    write_count <= write_count_next;
  end

  // packer
  logic         pack_advance;
  logic         pack_valid;
  logic [11:0]  pack_index;
  logic         pack_parity;
  logic [127:0] pack_slot;
  logic [42:0]  pack_tail;
  logic         pack_has_tail;

  assign write_out = (write_count != 2'd0) && pack_advance;

  sb_group_pack u_pack (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .advance      (pack_advance),
    .in_valid     (write_count != 2'd0),
    .in_index     (write_group[180:169]),
    .in_parity    (write_group[168]),
    .in_data      (write_group[159:0]),
    .in_qp        (write_group[167:161]),
    .in_disable   (write_group[160]),
    .out_valid    (pack_valid),
    .out_index    (pack_index),
    .out_parity   (pack_parity),
    .out_slot     (pack_slot),
    .out_tail     (pack_tail),
    .out_has_tail (pack_has_tail)
  );

  // group write and tail placement
  logic        request_valid;
  logic [11:0] request_macro;
  logic [11:0] request_index;
  logic        slot_free;
  logic        slot_written;
  logic        slot_write;
  logic        to_queue;
  logic        tail_placed;
  logic        pack_done;
  logic        pack_spill;
  logic [63:0] pack_entry;
  logic        skid_valid;

  logic [15:0] request_macro_wide;

  assign request_macro_wide = {4'd0, request_macro};
  assign slot_free = !request_macro_wide[pack_index[11:8]];
  assign slot_write = pack_valid && !slot_written && slot_free;
  assign to_queue = outside_zero && queue_room;
  assign tail_placed = !pack_has_tail || (to_queue ? queue_push_ready : !skid_valid);
  assign pack_done = pack_valid && (slot_written || slot_free) && tail_placed;
  assign pack_advance = !pack_valid || pack_done;
  assign pack_spill = pack_done && pack_has_tail && !to_queue;
  assign pack_entry = {5'd0, epoch, pack_parity, pack_index, pack_tail};

  // the slot may be written while the tail still waits for room
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_written <= 1'b0;
    end else begin
      slot_written <= pack_valid && !pack_done && (slot_written || slot_free);
    end
  end

  // fill buffer
  logic [1:0]       fill_count;
  logic             fill_write;
  logic             fill_read;
  logic [1:0][58:0] fill_entry;
  logic             fill_accept;
  logic             fill_head_valid;
  logic [58:0]      fill_head;
  logic [1:0]       fill_copy_bad;
  logic             fill_head_bad;
  logic             fill_stale;
  logic             fill_unexpected;
  logic             fill_push;
  logic             fill_pop;
  logic [1:0]       fill_count_next;

  assign fill_accept = fill_valid && fill_ready;

  for (genvar e = 0; e < 2; e++) begin : g_fill
    logic        entry_clk;
    logic [58:0] entry;
    logic [20:0] copy;

    sb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (fill_accept && (fill_write == 1'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {fill_index, fill_data[42:0]};
      copy <= fill_data[63:43];
    end

    // the index copy is compared after the port register
    assign fill_entry[e] = entry;
    assign fill_copy_bad[e] = (copy[15:0] != entry[58:43]) || (copy[20:16] != 5'd0);
  end

  assign fill_head_valid = fill_count != 2'd0;
  assign fill_head = fill_entry[fill_read];
  assign fill_head_bad = fill_copy_bad[fill_read];
  assign fill_stale = fill_head[58:56] != epoch;
  assign fill_unexpected = !fill_stale && outside_zero;
  assign fill_push = fill_head_valid && !fill_stale && !outside_zero;
  assign fill_pop = fill_head_valid && (fill_stale || fill_unexpected || queue_push_ready);
  assign fill_count_next = rst ? 2'd0 : 2'(fill_count + {1'b0, fill_accept} - {1'b0, fill_pop});

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_write <= 1'b0;
      fill_read <= 1'b0;
    end else begin
      if (fill_accept) begin
        fill_write <= !fill_write;
      end
      if (fill_pop) begin
        fill_read <= !fill_read;
      end
    end
    fill_count <= fill_count_next;
    fill_ready <= rst_port_n && (fill_count_next != 2'd2);
  end

  // queue push, from the packer or from the fill port, never both
  assign queue_push_valid = (pack_valid && (slot_written || slot_free) && pack_has_tail && to_queue) || fill_push;
  assign queue_push_data = fill_push ? {5'd0, fill_head} : pack_entry;

  logic outside_up;
  logic outside_down;

  assign outside_up = pack_spill;
  assign outside_down = fill_push && queue_push_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      outside <= '0;
      outside_zero <= 1'b1;
    end else if (outside_up && !outside_down) begin
      outside <= outside + 12'd1;
      outside_zero <= 1'b0;
    end else if (outside_down && !outside_up) begin
      outside <= outside - 12'd1;
      outside_zero <= outside == 12'd1;
    end
  end

  // spill port
  logic        spill_load;
  logic        spill_clk;
  logic        skid_clk;
  logic [63:0] skid_entry;

  assign spill_load = !spill_valid || spill_ready;

  sb_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (pack_spill && !spill_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_entry <= pack_entry;
  end

  sb_clock_gate u_spill_gate (
    .clk     (clk),
    .enable  (spill_load && (skid_valid || pack_spill)),
    .scan_en (scan_en),
    .gclk    (spill_clk)
  );

  always_ff @(posedge spill_clk) begin
    spill_data <= skid_valid ? skid_entry : pack_entry;
    spill_index <= skid_valid ? skid_entry[58:43] : pack_entry[58:43];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      spill_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid ? !spill_load : (pack_spill && !spill_load);
      spill_valid <= rst_port_n && (spill_load ? (skid_valid || pack_spill) : 1'b1);
    end
  end

  // group read request, issued to its macro in the next cycle ahead of any write
  logic [2:0] read_count;
  logic       read_accept;
  logic       read_issue;

  logic [2:0] read_count_next;

  assign read_accept = lr_valid && lr_ready;
  assign read_count_next = read_count + {2'd0, read_accept} - {2'd0, read_issue};

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_macro <= '0;
      read_count <= '0;
      lr_ready <= 1'b0;
    end else begin
      request_valid <= read_accept;
      for (int m = 0; m < 12; m++) begin
        request_macro[m] <= read_accept && (lr_index[11:8] == 4'(m));
      end
      read_count <= read_count_next;
      lr_ready <= read_count_next < 3'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (read_accept) begin
      request_index <= lr_index;
    end
  end

  // slot macros, slot g in macro g[11:8] at address g[7:0]
  logic [11:0]        capture_enable;
  logic [11:0][127:0] capture;
  logic [11:0][10:0]  capture_width;
  logic [11:0][1:0]   capture_tail;

  for (genvar m = 0; m < 12; m++) begin : g_slot
    logic         read_hit;
    logic         write_hit;
    logic [127:0] rdata;
    logic         capture_clk;
    logic [127:0] capture_data;

    assign read_hit = request_macro[m];
    assign write_hit = slot_write && (pack_index[11:8] == 4'(m));

    sb_sram_256x128 u_sram (
      .clk   (clk),
      .ce    (read_hit || write_hit),
      .we    (write_hit),
      .addr  (read_hit ? request_index[7:0] : pack_index[7:0]),
      .wdata (pack_slot),
      .rdata (rdata)
    );

    sb_clock_gate u_capture_gate (
      .clk     (clk),
      .enable  (capture_enable[m]),
      .scan_en (scan_en),
      .gclk    (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      capture_data <= rdata;
    end

    assign capture[m] = capture_data;

    // width of the code, decoded at every macro ahead of the select
    for (genvar w = 0; w <= 10; w++) begin : g_width
      assign capture_width[m][w] = capture_data[10:7] == 4'(w);
    end

    assign capture_tail[m] = {capture_data[10:7] >= 4'd7, capture_data[10:7] >= 4'd8};
  end

  logic        fetch_valid;
  logic        select_valid;
  logic [11:0] fetch_index;
  logic [11:0] select_index;
  logic [11:0] select_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      select_valid <= 1'b0;
      capture_enable <= '0;
    end else begin
      fetch_valid <= request_valid;
      select_valid <= fetch_valid;
      for (int m = 0; m < 12; m++) begin
        capture_enable[m] <= request_macro[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    fetch_index <= request_index;
    select_index <= fetch_index;
    select_macro <= capture_enable;
  end

  // slots waiting for their tails
  localparam int WAIT_BITS = 152;

  logic [1:0]                 wait_write;
  logic [3:0]                 wait_read;
  logic [2:0]                 wait_count;
  logic [3:0][WAIT_BITS-1:0]  wait_entry;
  logic [127:0]               selected_slot;
  logic [10:0]                selected_width;
  logic                       selected_tail;

  logic [1:0] selected_tails;

  always_comb begin
    selected_slot = '0;
    selected_width = '0;
    selected_tails = '0;
    for (int m = 0; m < 12; m++) begin
      selected_slot = selected_slot | ({128{select_macro[m]}} & capture[m]);
      selected_width = selected_width | ({11{select_macro[m]}} & capture_width[m]);
      selected_tails = selected_tails | ({2{select_macro[m]}} & capture_tail[m]);
    end
    selected_tail = select_index[11] ? selected_tails[1] : selected_tails[0];
  end

  for (genvar e = 0; e < 4; e++) begin : g_wait
    logic                 entry_clk;
    logic [WAIT_BITS-1:0] entry;

    sb_clock_gate u_entry_gate (
      .clk     (clk),
      .enable  (select_valid && (wait_write == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {selected_tail, selected_width, select_index, selected_slot};
    end

    assign wait_entry[e] = entry;
  end

  logic [WAIT_BITS-1:0] head;
  logic                 head_valid;
  logic [127:0]         head_slot;
  logic [11:0]          head_index;
  logic [10:0]          head_width;
  logic                 head_needs_tail;
  logic                 tail_missing;
  logic [42:0]          head_tail;

  always_comb begin
    head = '0;
    for (int e = 0; e < 4; e++) begin
      head = head | ({WAIT_BITS{wait_read[e]}} & wait_entry[e]);
    end
  end

  assign head_valid = wait_count != 3'd0;
  assign head_slot = head[127:0];
  assign head_index = head[139:128];
  assign head_width = head[150:140];
  assign head_needs_tail = head[151];

  // a needed tail that is neither queued nor outside is replaced by zeros and flagged
  assign tail_missing = !queue_pop_valid && queue_empty && outside_zero;
  assign read_issue = head_valid && (!head_needs_tail || queue_pop_valid || tail_missing);
  assign queue_pop_ready = read_issue && head_needs_tail;
  assign head_tail = (head_needs_tail && queue_pop_valid) ? queue_pop_data[42:0] : 43'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_write <= '0;
      wait_read <= 4'b0001;
      wait_count <= '0;
    end else begin
      if (select_valid) begin
        wait_write <= wait_write + 2'd1;
      end
      if (read_issue) begin
        wait_read <= {wait_read[2:0], wait_read[3]};
      end
      wait_count <= wait_count + {2'd0, select_valid} - {2'd0, read_issue};
    end
  end

  // unpacker
  sb_group_unpack u_unpack (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .in_valid    (read_issue),
    .in_chroma   (head_index[11]),
    .in_width    (head_width),
    .in_code     ({head_tail, head_slot}),
    .out_valid   (lr_rvalid),
    .out_data    (lr_rdata),
    .out_qp      (lr_qp),
    .out_disable (lr_disable)
  );

  // popped tails are checked one cycle later
  logic        check_valid;
  logic        check_missing;
  logic [11:0] check_index;
  logic [11:0] check_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_missing <= 1'b0;
    end else begin
      check_valid <= queue_pop_ready && queue_pop_valid;
      check_missing <= read_issue && head_needs_tail && tail_missing;
    end
  end

  always_ff @(posedge clk) begin
    check_index <= head_index;
    check_group <= queue_pop_data[54:43];
  end

  // fill errors
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_fill_error <= 1'b0;
    end else begin
      evt_fill_error <= (fill_head_valid && fill_unexpected)
                      || (fill_pop && !fill_stale && fill_head_bad)
                      || check_missing
                      || (check_valid && (check_index != check_group));
    end
  end

endmodule

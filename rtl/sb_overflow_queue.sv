module sb_overflow_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_data,
  output logic        room,
  output logic        empty,
  output logic        pop_valid,
  input  logic        pop_ready,
  output logic [63:0] pop_data
);

  // pointers, counts and their flags
  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [9:0] stored;
  logic [9:0] used;
  logic       stored_any;
  logic       pending;
  logic [1:0] flight_stage;
  logic [1:0] buffered;
  logic       prefetch_room;

  // macro access: the prefetch read first, the pending write when its macro is free
  logic read_go;
  logic write_go;
  logic push;
  logic pop;

  assign read_go = stored_any && prefetch_room;
  assign write_go = pending && !(read_go && (read_pointer[0] == write_pointer[0]));
  assign push_ready = (!pending || write_go) && room;
  assign push = push_valid && push_ready;
  assign pop_valid = buffered != 2'd0;
  assign pop = pop_valid && pop_ready;
  assign empty = !stored_any && !pending && (flight_stage == 2'd0) && (buffered == 2'd0);

  // counts step by one, so both neighbours are formed ahead of the select
  logic [9:0] stored_next;
  logic [9:0] used_next;
  logic [1:0] flight_stage_next;
  logic [1:0] buffered_next;
  logic [8:0] write_pointer_next;
  logic [8:0] read_pointer_next;

  always_comb begin
    stored_next = stored;
    if (write_go && !read_go) begin
      stored_next = stored + 10'd1;
    end else if (read_go && !write_go) begin
      stored_next = stored - 10'd1;
    end

    used_next = used;
    if (push && !read_go) begin
      used_next = used + 10'd1;
    end else if (read_go && !push) begin
      used_next = used - 10'd1;
    end

    write_pointer_next = write_pointer + 9'd1;
    read_pointer_next = read_pointer + 9'd1;
  end

  assign flight_stage_next = {flight_stage[0], read_go};
  assign buffered_next = buffered + {1'b0, flight_stage[1]} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      used <= '0;
      stored_any <= 1'b0;
      room <= 1'b1;
      pending <= 1'b0;
      flight_stage <= '0;
      buffered <= '0;
      prefetch_room <= 1'b1;
    end else begin
      if (write_go) begin
        write_pointer <= write_pointer_next;
      end
      if (read_go) begin
        read_pointer <= read_pointer_next;
      end
      stored <= stored_next;
      used <= used_next;
      stored_any <= stored_next != 10'd0;
      room <= used_next < 10'd512;
      pending <= push || (pending && !write_go);
      flight_stage <= flight_stage_next;
      buffered <= buffered_next;
      prefetch_room <= ({2'd0, flight_stage_next[0]} + {2'd0, flight_stage_next[1]} + {1'b0, buffered_next}) < 3'd2;
    end
  end

  // pending write, placed at write_pointer
  logic        pending_clk;
  logic [63:0] pending_data;

  sb_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (push),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data <= push_data;
  end

  // macros, entry e in macro e[0] at address e[8:1]
  logic [1:0][63:0] capture;
  logic [1:0]       capture_enable;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        read_hit;
    logic        write_hit;
    logic [63:0] rdata;
    logic        capture_clk;
    logic [63:0] capture_data;

    assign read_hit = read_go && (read_pointer[0] == 1'(m));
    assign write_hit = write_go && (write_pointer[0] == 1'(m));

    sb_sram_256x64 u_sram (
      .clk   (clk),
      .ce    (read_hit || write_hit),
      .we    (write_hit),
      .addr  (read_hit ? read_pointer[8:1] : write_pointer[8:1]),
      .wdata (pending_data),
      .rdata (rdata)
    );

    // read data is registered at the macro before any select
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
  end

  logic capture_macro;
  logic select_macro;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_enable <= '0;
    end else begin
      capture_enable <= {read_go && read_pointer[0], read_go && !read_pointer[0]};
    end
  end

  always_ff @(posedge clk) begin
    capture_macro <= read_pointer[0];
    select_macro <= capture_macro;
  end

  // output buffer
  logic [1:0][63:0] buffer;
  logic             buffer_write;
  logic             buffer_read;

  for (genvar e = 0; e < 2; e++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] buffer_data;

    sb_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (flight_stage[1] && (buffer_write == 1'(e))),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      buffer_data <= capture[select_macro];
    end

    assign buffer[e] = buffer_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_write <= 1'b0;
      buffer_read <= 1'b0;
    end else begin
      if (flight_stage[1]) begin
        buffer_write <= !buffer_write;
      end
      if (pop) begin
        buffer_read <= !buffer_read;
      end
    end
  end

  assign pop_data = buffer[buffer_read];

endmodule

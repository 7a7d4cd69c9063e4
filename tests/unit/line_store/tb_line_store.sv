module tb_line_store;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // reset of the core domain, registered here as the top does
  logic rst_port_n = 1'b0;
  logic rst = 1'b1;
  logic axi_rst = 1'b1;

  always_ff @(posedge clk) begin
    rst <= !rst_port_n;
  end

  logic         lr_valid = 1'b0;
  logic         lr_ready;
  logic [11:0]  lr_index = '0;
  logic         lr_rvalid;
  logic [159:0] lr_rdata;
  logic [6:0]   lr_qp;
  logic         lr_disable;
  logic         lw_valid = 1'b0;
  logic         lw_ready;
  logic [11:0]  lw_index = '0;
  logic         lw_parity = 1'b0;
  logic [159:0] lw_data = '0;
  logic [6:0]   lw_qp = '0;
  logic         lw_disable = 1'b0;
  logic         spill_valid;
  logic         spill_ready = 1'b0;
  logic [63:0]  spill_data;
  logic [15:0]  spill_index;
  logic         fill_valid = 1'b0;
  logic         fill_ready;
  logic [63:0]  fill_data = '0;
  logic [15:0]  fill_index = '0;
  logic         evt_fill_error;
  logic [2:0]   epoch;

  sb_line_store dut (
    .clk            (clk),
    .rst            (rst),
    .rst_port_n     (rst_port_n),
    .axi_rst        (axi_rst),
    .scan_en        (1'b0),
    .lr_valid       (lr_valid),
    .lr_ready       (lr_ready),
    .lr_index       (lr_index),
    .lr_rvalid      (lr_rvalid),
    .lr_rdata       (lr_rdata),
    .lr_qp          (lr_qp),
    .lr_disable     (lr_disable),
    .lw_valid       (lw_valid),
    .lw_ready       (lw_ready),
    .lw_index       (lw_index),
    .lw_parity      (lw_parity),
    .lw_data        (lw_data),
    .lw_qp          (lw_qp),
    .lw_disable     (lw_disable),
    .spill_valid    (spill_valid),
    .spill_ready    (spill_ready),
    .spill_data     (spill_data),
    .spill_index    (spill_index),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill_data      (fill_data),
    .fill_index     (fill_index),
    .evt_fill_error (evt_fill_error),
    .epoch          (epoch)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // reference code of a group, built bit by bit
  function automatic int code_of(input logic [159:0] data, input logic [6:0] qp, input logic disable_flag,
                                 input logic chroma, output logic [170:0] code);
    int width;
    int length;
    int value;
    width = 0;
    for (int i = 1; i < 16; i++) begin
      if (!(chroma && i == 8)) begin
        value = int'(data[10 * i +: 10]) - int'(data[10 * (i - 1) +: 10]);
        value = ((value % 1024) + 1024) % 1024;
        if (value >= 512) begin
          value = value - 1024;
        end
        while (!(value >= -(1 <<< width) / 2 && value <= (1 <<< width) / 2 - 1) || (width == 0 && value != 0)) begin
          width++;
        end
      end
    end
    code = '0;
    code[5:0] = 6'(qp + 7'd12);
    code[6] = disable_flag;
    code[10:7] = 4'(width);
    code[20:11] = data[9:0];
    length = 21;
    for (int i = 1; i < 16; i++) begin
      if (chroma && i == 8) begin
        for (int b = 0; b < 10; b++) begin
          code[length] = data[80 + b];
          length++;
        end
      end else begin
        for (int b = 0; b < width; b++) begin
          code[length] = 1'(10'(data[10 * i +: 10] - data[10 * (i - 1) +: 10]) >> b);
          length++;
        end
      end
    end
    return length;
  endfunction

  // random group with a chosen residual width
  function automatic logic [159:0] make_group(input int width, input logic chroma);
    logic [159:0] data;
    int           low;
    int           high;
    int           step;
    low = (width == 0) ? 0 : -(1 <<< (width - 1));
    high = (width == 0) ? 0 : (1 <<< (width - 1)) - 1;
    data[9:0] = 10'($urandom);
    for (int i = 1; i < 16; i++) begin
      if (chroma && i == 8) begin
        data[80 +: 10] = 10'($urandom);
      end else begin
        step = low + int'($urandom % 32'(high - low + 1));
        if (i == 3) begin
          step = ($urandom % 2 == 0) ? low : high;
        end
        data[10 * i +: 10] = data[10 * (i - 1) +: 10] + 10'(step);
      end
    end
    return data;
  endfunction

  // content of the run
  int content = 0;
  localparam int CONTENT_MIXED = 0;
  localparam int CONTENT_NOISY = 1;
  localparam int CONTENT_FLAT = 2;
  localparam int CONTENT_SMALL = 3;

  // external memory
  typedef struct packed {
    logic [15:0] index;
    logic [63:0] data;
  } tail_t;

  tail_t memory[$];
  int    memory_capacity = 100000;
  int    spill_ready_percent = 90;
  int    fill_percent = 70;
  bit    fill_hold = 1'b0;
  int    spills = 0;
  int    fills = 0;
  int    stale_fills = 0;
  bit    corrupt_next = 1'b0;
  bit    corrupt_copy = 1'b0;

  // groups, order and expected data of the current picture
  logic [11:0]  groups[$];
  logic [159:0] expected_data[logic [11:0]];
  logic [6:0]   expected_qp[logic [11:0]];
  logic         expected_disable[logic [11:0]];
  logic [159:0] response_data[$];
  logic [6:0]   response_qp[$];
  logic         response_disable[$];
  logic [11:0]  response_index[$];
  tail_t        tail_log[$];
  int           tail_next = 0;

  // driver state
  bit  running = 1'b0;
  int  rows = 0;
  int  row = 0;
  int  read_position = 0;
  int  write_position = 0;
  int  pace = 8;
  int  read_wait = 0;
  int  write_wait = 0;
  bit  write_after_response = 1'b0;
  int  responses = 0;
  int  stalls = 0;
  int  error_events = 0;
  int  queue_pushes = 0;
  int  read_issue_time[$];
  int  latency_min = 1000000;
  int  latency_max = 0;
  int  cycle = 0;
  int  run_start = 0;
  bit  read_taken = 1'b0;
  bit  write_taken = 1'b0;
  bit  spill_taken = 1'b0;
  tail_t spill_sample;
  bit  fill_taken = 1'b0;

  function automatic bit reads_in_row();
    return row > 0;
  endfunction

  function automatic bit writes_in_row();
    return row < rows - 1;
  endfunction

  task automatic new_write();
    logic [11:0]  g;
    logic         chroma;
    logic [159:0] data;
    logic [170:0] code;
    int           width;
    int           length;
    g = groups[write_position];
    chroma = g[11];
    case (content)
      CONTENT_NOISY: width = 10;
      CONTENT_FLAT: width = 0;
      CONTENT_SMALL: width = int'($urandom % (chroma ? 7 : 8));
      default: width = int'($urandom % 11);
    endcase
    data = make_group(width, chroma);
    lw_index = g;
    lw_parity = 1'(row);
    lw_data = data;
    lw_qp = 7'(int'($urandom % 64) - 12);
    lw_disable = 1'($urandom);
    length = code_of(data, lw_qp, lw_disable, chroma, code);
    if (length > 128) begin
      tail_log.push_back({{epoch, 1'(row), g}, {5'd0, epoch, 1'(row), g, code[170:128]}});
    end
  endtask

  always @(negedge clk) begin
    cycle++;

    // transfers at the last edge
    if (read_taken) begin
      read_position++;
      read_wait = pace;
    end
    if (write_taken) begin
      expected_data[lw_index] = lw_data;
      expected_qp[lw_index] = lw_qp;
      expected_disable[lw_index] = lw_disable;
      write_position++;
      write_wait = pace;
    end
    if (spill_taken) begin
      spills++;
      if (spill_sample.data[58:43] != spill_sample.index || spill_sample.data[63:59] != 5'd0) begin
        fail($sformatf("spill index %h does not match its data %h", spill_sample.index, spill_sample.data));
      end
      while (tail_next < tail_log.size() && tail_log[tail_next] != spill_sample) begin
        tail_next++;
      end
      if (tail_next == tail_log.size()) begin
        fail($sformatf("spill %h %h out of order or never written", spill_sample.index, spill_sample.data));
        tail_next = 0;
      end else begin
        tail_next++;
      end
      if (corrupt_next) begin
        spill_sample.index[0] = !spill_sample.index[0];
        spill_sample.data[43] = !spill_sample.data[43];
        corrupt_next = 1'b0;
      end
      if (corrupt_copy) begin
        spill_sample.data[43] = !spill_sample.data[43];
        corrupt_copy = 1'b0;
      end
      memory.push_back(spill_sample);
    end
    if (fill_taken) begin
      fills++;
      if (fill_index[15:13] != epoch) begin
        stale_fills++;
      end
      void'(memory.pop_front());
    end
    if (read_wait > 0) begin
      read_wait--;
    end
    if (write_wait > 0) begin
      write_wait--;
    end

    // responses
    if (lr_rvalid) begin
      if (response_data.size() == 0) begin
        fail("response without a read");
      end else begin
        if (lr_rdata != response_data[0] || lr_qp != response_qp[0] || lr_disable != response_disable[0]) begin
          fail($sformatf("group %0d read back %h qp %0d disable %0d, written %h qp %0d disable %0d",
                         response_index[0], lr_rdata, lr_qp, lr_disable, response_data[0], response_qp[0],
                         response_disable[0]));
        end
        void'(response_data.pop_front());
        void'(response_qp.pop_front());
        void'(response_disable.pop_front());
        void'(response_index.pop_front());
        if (cycle - read_issue_time[0] < latency_min) begin
          latency_min = cycle - read_issue_time[0];
        end
        if (cycle - read_issue_time[0] > latency_max) begin
          latency_max = cycle - read_issue_time[0];
        end
        void'(read_issue_time.pop_front());
        responses++;
      end
    end
    if (evt_fill_error) begin
      error_events++;
    end
    if (rst && (fill_ready || spill_valid)) begin
      fail("fill_ready or spill_valid high in reset");
    end
    if (cycle > 8 && $isunknown({lr_ready, lw_ready, lr_rvalid, spill_valid, fill_ready, evt_fill_error, epoch})) begin
      fail("control output unknown after reset");
    end
    if (dut.queue_push_valid && dut.queue_push_ready) begin
      queue_pushes++;
    end

    // row progress
    if (running && (!reads_in_row() || (read_position == groups.size() && responses == groups.size()))
        && (!writes_in_row() || write_position == groups.size())) begin
      row++;
      read_position = 0;
      write_position = 0;
      responses = 0;
      if (row == rows) begin
        running = 1'b0;
      end
    end

    // group read requests, up to four ahead of the writes
    if (!(lr_valid && !read_taken)) begin
      lr_valid = 1'b0;
      if (running && reads_in_row() && read_position < groups.size() && read_wait == 0
          && (!writes_in_row() || read_position < write_position + 4)) begin
        lr_valid = 1'b1;
        lr_index = groups[read_position];
      end
    end

    // group writes, never ahead of the read of the same group
    if (!(lw_valid && !write_taken)) begin
      lw_valid = 1'b0;
      if (running && writes_in_row() && write_position < groups.size() && write_wait == 0
          && (!reads_in_row() || (write_after_response ? write_position < responses : write_position < read_position))) begin
        lw_valid = 1'b1;
        new_write();
      end
    end

    // external memory
    spill_ready = (memory.size() < memory_capacity) && (int'($urandom % 100) < spill_ready_percent);
    if (!(fill_valid && !fill_taken)) begin
      fill_valid = 1'b0;
      if (memory.size() > 0 && !fill_hold && int'($urandom % 100) < fill_percent) begin
        fill_valid = 1'b1;
        fill_index = memory[0].index;
        fill_data = memory[0].data;
      end
    end

    // transfers at the next edge
    read_taken = lr_valid && lr_ready;
    write_taken = lw_valid && lw_ready;
    spill_taken = spill_valid && spill_ready;
    spill_sample = {spill_index, spill_data};
    fill_taken = fill_valid && fill_ready;
    if ((lr_valid && !lr_ready) || (lw_valid && !lw_ready)) begin
      stalls++;
    end
    if (read_taken) begin
      if (!expected_data.exists(lr_index)) begin
        fail($sformatf("read of group %0d that was never written", lr_index));
      end else begin
        response_data.push_back(expected_data[lr_index]);
        response_qp.push_back(expected_qp[lr_index]);
        response_disable.push_back(expected_disable[lr_index]);
        response_index.push_back(lr_index);
        read_issue_time.push_back(cycle);
      end
    end
  end

  // run control
  task automatic picture_groups(input int ctbs);
    groups.delete();
    for (int c = 0; c < ctbs; c++) begin
      for (int x = 0; x < 16; x++) begin
        groups.push_back(12'(16 * c + x));
      end
      for (int x = 0; x < 8; x++) begin
        groups.push_back(12'(2048 + 8 * c + x));
      end
    end
  endtask

  task automatic start_picture(input int ctbs, input int picture_rows);
    picture_groups(ctbs);
    expected_data.delete();
    expected_qp.delete();
    expected_disable.delete();
    rows = picture_rows;
    row = 0;
    read_position = 0;
    write_position = 0;
    responses = 0;
    running = 1'b1;
  endtask

  task automatic wait_picture(input int limit, input string name);
    int start;
    start = cycle;
    while (running && cycle - start < limit) begin
      @(negedge clk);
    end
    if (running) begin
      fail($sformatf("%s did not complete in %0d cycles: row %0d, read %0d, written %0d, responses %0d",
                     name, limit, row, read_position, write_position, responses));
      running = 1'b0;
    end
  endtask

  task automatic drain_memory();
    int start;
    start = cycle;
    while (memory.size() > 0 && cycle - start < 20000) begin
      @(negedge clk);
    end
  endtask

  // core reset of a few cycles; the bench forgets what was written, the memory keeps its tails
  task automatic core_reset(input int length);
    @(negedge clk);
    rst_port_n = 1'b0;
    running = 1'b0;
    lr_valid = 1'b0;
    lw_valid = 1'b0;
    read_taken = 1'b0;
    write_taken = 1'b0;
    repeat (length) @(negedge clk);
    rst_port_n = 1'b1;
    response_data.delete();
    response_qp.delete();
    response_disable.delete();
    response_index.delete();
    read_issue_time.delete();
    tail_log.delete();
    tail_next = 0;
  endtask

  // status lines
  task automatic report(input string name);
    $display("RUN %s cycles %0d spills %0d fills %0d stale %0d stalls %0d latency %0d..%0d fill errors %0d epoch %0d",
             name, cycle - run_start, spills, fills, stale_fills, stalls, latency_min, latency_max, error_events, epoch);
  endtask

  task automatic clear_counts();
    spills = 0;
    fills = 0;
    stale_fills = 0;
    stalls = 0;
    error_events = 0;
    queue_pushes = 0;
    latency_min = 1000000;
    latency_max = 0;
    run_start = cycle;
  endtask

  int epoch_before;
  int ready_when_full;

  initial begin
    repeat (4) @(negedge clk);
    axi_rst = 1'b0;
    rst_port_n = 1'b1;
    repeat (3) @(negedge clk);
    if (epoch != 3'd0) begin
      fail("epoch is not 0 after the first reset");
    end

    // every width, pace of one group in 8 cycles, no tail outside
    clear_counts();
    content = CONTENT_MIXED;
    pace = 8;
    start_picture(4, 4);
    wait_picture(20000, "mixed");
    report("mixed");
    if (stalls != 0 || spills != 0) begin
      fail("stalls or spills without a tail outside");
    end

    // fits in the slot: no tail at all
    clear_counts();
    content = CONTENT_SMALL;
    start_picture(32, 2);
    wait_picture(40000, "small");
    report("small");
    if (spills != 0 || stalls != 0 || queue_pushes != 0) begin
      fail("a group that fits left a tail");
    end
    clear_counts();
    content = CONTENT_FLAT;
    pace = 0;
    start_picture(32, 2);
    wait_picture(40000, "flat");
    report("flat");
    if (spills != 0 || queue_pushes != 0) begin
      fail("a flat group left a tail");
    end

    // full speed, write right behind the read of the same slot
    clear_counts();
    content = CONTENT_MIXED;
    pace = 0;
    start_picture(8, 4);
    wait_picture(40000, "mixed fast");
    report("mixed fast");

    // noise over a whole row: tails spill and return
    clear_counts();
    content = CONTENT_NOISY;
    pace = 2;
    write_after_response = 1'b1;
    start_picture(32, 3);
    wait_picture(200000, "noisy");
    report("noisy");
    if (spills == 0 || fills != spills || error_events != 0) begin
      fail("noisy row: spills, fills or fill errors wrong");
    end

    // same with a slow memory and backpressure
    clear_counts();
    content = CONTENT_NOISY;
    pace = 0;
    write_after_response = 1'b0;
    spill_ready_percent = 40;
    fill_percent = 20;
    start_picture(32, 3);
    wait_picture(400000, "slow memory");
    report("slow memory");
    spill_ready_percent = 90;
    fill_percent = 70;
    if (spills == 0 || fills != spills || error_events != 0) begin
      fail("slow memory: spills, fills or fill errors wrong");
    end

    // core reset with tails outside, then an access in the first cycle after it
    clear_counts();
    content = CONTENT_NOISY;
    pace = 0;
    fill_hold = 1'b1;
    start_picture(32, 3);
    while (!(row == 1 && read_position > 100)) begin
      @(negedge clk);
    end
    epoch_before = int'(epoch);
    core_reset(3);
    fill_hold = 1'b0;
    start_picture(32, 3);
    wait_picture(400000, "after reset");
    report("after reset");
    if (int'(epoch) != (epoch_before + 1) % 8 || stale_fills == 0 || error_events != 0) begin
      fail("reset with tails outside: epoch, stale fills or fill errors wrong");
    end

    // stale tails must not wait for room in a full queue (model, first counterexample)
    clear_counts();
    fill_hold = 1'b1;
    start_picture(32, 3);
    while (!(row == 1 && read_position > 100)) begin
      @(negedge clk);
    end
    core_reset(2);
    memory_capacity = memory.size() + 2;
    start_picture(32, 2);
    while (dut.u_overflow_queue.room) begin
      @(negedge clk);
    end
    fill_hold = 1'b0;
    ready_when_full = 0;
    repeat (50) begin
      @(negedge clk);
      if (fill_ready && !dut.u_overflow_queue.room) begin
        ready_when_full++;
      end
    end
    wait_picture(400000, "stale with full queue");
    memory_capacity = 100000;
    report("stale full queue");
    if (ready_when_full == 0 || stale_fills == 0 || error_events != 0) begin
      fail("stale fills were not taken while the queue was full");
    end

    // AXI reset alone while stale tails are outside (model, second counterexample)
    clear_counts();
    fill_hold = 1'b1;
    start_picture(32, 3);
    while (!(row == 1 && read_position > 100)) begin
      @(negedge clk);
    end
    core_reset(2);
    epoch_before = int'(epoch);
    start_picture(32, 3);
    repeat (20) @(negedge clk);
    axi_rst = 1'b1;
    repeat (4) @(negedge clk);
    axi_rst = 1'b0;
    fill_hold = 1'b0;
    wait_picture(400000, "AXI reset");
    report("axi reset");
    if (int'(epoch) != epoch_before || stale_fills == 0 || error_events != 0) begin
      fail("AXI reset alone changed the epoch or caused a fill error");
    end

    // a returned tail whose index names another group is used and flagged
    drain_memory();
    clear_counts();
    pace = 2;
    start_picture(32, 3);
    while (spills < 20) begin
      @(negedge clk);
    end
    corrupt_next = 1'b1;
    wait_picture(400000, "index error");
    report("index error");
    if (error_events != 1) begin
      fail("a fill with another group's index did not give exactly one fill error");
    end

    // a returned tail whose index disagrees with its copy in the data
    drain_memory();
    clear_counts();
    start_picture(32, 3);
    while (spills < 20) begin
      @(negedge clk);
    end
    corrupt_copy = 1'b1;
    wait_picture(400000, "copy error");
    report("copy error");
    if (error_events != 1) begin
      fail("a fill whose index copy differs did not give exactly one fill error");
    end
    pace = 0;

    // fill of the current epoch while no tail is outside
    drain_memory();
    clear_counts();
    repeat (10) @(negedge clk);
    memory.push_back({{epoch, 1'b0, 12'd5}, {5'd0, epoch, 1'b0, 12'd5, 43'd0}});
    repeat (40) @(negedge clk);
    report("unexpected fill");
    if (error_events != 1) begin
      fail("an unexpected fill did not give exactly one fill error");
    end
    clear_counts();
    content = CONTENT_MIXED;
    start_picture(4, 3);
    wait_picture(40000, "after error");
    report("after error");

    if (errors == 0) begin
      $display("PASS line store unit test");
    end else begin
      $fatal(1, "FAIL line store unit test: %0d errors", errors);
    end
    $finish;
  end

  // the whole run must end in bounded time
  initial begin
    #20000000;
    $fatal(1, "FAIL line store unit test: time-out at cycle %0d", cycle);
  end

endmodule

module saddleback_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int STREAM_MAX = 65536;
  localparam int EXPECTED_MAX = 65536;
  localparam int TAILS_MAX = 16384;
  localparam int PICTURES_MAX = 256;
  localparam int CTBS_MAX = 4096;
  localparam int FILL_MAX = 16384;
  localparam int DETAIL_LIMIT = 4;
  localparam int ERROR_LIMIT = 40;
  localparam int AXI_TIMEOUT = 256;
  localparam int CTB_BLOCKS = 384;
  localparam int POLL_GAP = 16;
  localparam int POLL_LIMIT = 64;
  localparam int TAKE_CYCLES = 16;
  localparam int COLLISION_LEAD = 5;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_PIC_SIZE = 12'h004;
  localparam logic [11:0] ADDR_CHROMA_QP = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_EPOCH = 12'h010;
  localparam logic [11:0] ADDR_SCRATCH = 12'h014;
  localparam logic [11:0] ADDR_STAGE = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h5342_4446;
  localparam logic [31:0] PIC_SIZE_RESET = 32'h0438_0780;

  // ports
  logic         clk;
  logic         axi_phase;
  logic         rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;
  logic         dec_valid;
  wire          dec_ready;
  logic [159:0] dec_data;
  logic [31:0]  dec_side;
  wire          sao_valid;
  logic         sao_ready;
  wire  [159:0] sao_data;
  wire  [15:0]  sao_tag;
  wire          spill_valid;
  logic         spill_ready;
  wire  [63:0]  spill_data;
  wire  [15:0]  spill_index;
  logic         fill_valid;
  wire          fill_ready;
  logic [63:0]  fill_data;
  logic [15:0]  fill_index;
  logic         s_axi_aresetn;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  wire  [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  logic [11:0]  s_axi_araddr;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;

  saddleback dut (.*);

  // run settings
  string       test_name;
  string       case_root;
  string       traffic_case;
  int unsigned seed;
  real         period_ns;
  real         high_ns;
  real         low_ns;
  real         tick_ns;
  real         drive_ns;
  real         control_ns;
  longint      max_cycles;
  longint      idle_limit;

  // time base
  longint      cycle;
  logic        axi_edge_next;
  bit          checks_on;
  bit          started = 1'b0;
  bit          finished = 1'b0;

  // results
  int          error_count;
  int          detail_count;

  // case data
  string        case_name;
  logic [31:0]  meta [0:3];
  logic [191:0] stream [0:STREAM_MAX-1];
  logic [63:0]  pictures [0:PICTURES_MAX-1];
  logic [63:0]  other_pictures [0:PICTURES_MAX-1];
  logic [175:0] expected [0:EXPECTED_MAX-1];
  logic [79:0]  tails [0:TAILS_MAX-1];
  int           stream_count;
  int           expected_count;
  int           tail_count;
  int           picture_count;
  int           ctb_start [0:CTBS_MAX-1];
  int           ctb_count;
  bit           ctb_table_valid;
  int           hold_point [0:PICTURES_MAX-1];
  int           hold_count;
  int           picture_stream [0:PICTURES_MAX-1];
  int           picture_expected [0:PICTURES_MAX-1];
  int           first_tag_count;

  // pictures played from the loaded case
  int           picture_begin;
  int           picture_end;
  int           stream_end;
  int           expected_end;
  int           stage_limit;
  bit           early_take_reported;

  // decoder agent
  bit           dec_run;
  int           dec_next;
  int           dec_gap_percent;
  longint       accept_cycle [0:STREAM_MAX-1];
  longint       dec_total;
  longint       dec_first_cycle;
  longint       dec_last_cycle;
  int unsigned  dec_random;

  // sao agent
  int           sao_next;
  int           sao_picture;
  int           sao_ready_percent;
  int           sao_pattern_period;
  int           sao_pattern_ready;
  int           sao_pattern_step;
  bit           sao_hold_enable;
  int           sao_hold_cycles;
  int           sao_hold_left;
  int           sao_hold_index;
  longint       sao_total;
  int unsigned  sao_random;

  // external memory for spill and fill
  logic [2:0]   epoch_now;
  int           tail_next;
  int           spill_ready_percent;
  bit           spill_forbidden;
  longint       spill_total;
  int           spill_case_count;
  logic [63:0]  fill_queue_data [0:FILL_MAX-1];
  logic [15:0]  fill_queue_index [0:FILL_MAX-1];
  longint       fill_queue_time [0:FILL_MAX-1];
  int           fill_head;
  int           fill_tail;
  int           fill_count;
  longint       fill_last_time;
  bit           fill_open;
  int           fill_latency_min;
  int           fill_latency_span;
  int           fill_latency_fixed;
  longint       fill_total;
  int unsigned  spill_random;

  // software thread
  bit           soft_run;
  int           soft_next;
  bit           soft_staged;

  // axi master
  bit           axi_busy;
  longint       read_address_cycle;
  longint       read_response_cycle;
  longint       write_taken_cycle;
  longint       write_response_cycle;
  logic [31:0]  shadow_pic_size;
  logic [31:0]  shadow_chroma_qp;
  logic [31:0]  shadow_scratch;

  longint       progress_cycle;

  // common tasks
  function automatic int unsigned xorshift(input int unsigned value);
    int unsigned next;
    next = (value == 0) ? 32'h1234_5678 : value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic report_error(input string message);
    error_count++;
    $display("error: %s (cycle %0d)", message, cycle);
    if (error_count >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  task automatic fatal(input string message);
    error_count++;
    $display("error: %s (cycle %0d)", message, cycle);
    finish_run();
  endtask

  // Some simulators complete the time step after $finish, so the caller is held here.
  task automatic finish_run();
    if (finished) begin
      wait (!finished);
    end
    finished = 1'b1;
    report_throughput();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
      $fatal(1, "%0d errors", error_count);
    end
    $finish;
    wait (!finished);
  endtask

  task automatic report_throughput();
    real per_ctb;
    if (dec_total < 2) begin
      $display("throughput: no decoder traffic in this run");
    end else begin
      per_ctb = real'(dec_last_cycle - dec_first_cycle) * CTB_BLOCKS / real'(dec_total - 1);
      $display("throughput: %0d decoder blocks in %0d cycles (%0.1f cycles for 384 blocks), %0d SAO blocks, %0d spills, %0d fills",
               dec_total, dec_last_cycle - dec_first_cycle + 1, per_ctb, sao_total, spill_total, fill_total);
    end
  endtask

  function automatic string tag_text(input logic [15:0] tag);
    string name;
    case (tag[1:0])
      2'd0: name = "Y";
      2'd1: name = "Cb";
      2'd2: name = "Cr";
      default: name = "comp3";
    endcase
    name = $sformatf("%s column %0d j %0d", name, tag[15:12], tag[11:7]);
    if (tag[2]) name = {name, " half"};
    if (tag[3]) name = {name, " filler"};
    if (tag[4]) name = {name, " first"};
    if (tag[5]) name = {name, " last"};
    if (tag[6]) name = {name, " flush"};
    return name;
  endfunction

  // clock and axi phase
  initial begin
    clk = 1'b0;
    wait (started);
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // The block's AXI clock rises at core edge E when axi_phase was high in the
  // cycle that began at edge E-2, so the bench follows that edge one cycle ahead.
  initial begin
    axi_phase = 1'b0;
    axi_edge_next = 1'b0;
    cycle = 0;
    forever begin
      @(posedge clk);
      #(tick_ns);
      cycle++;
      axi_edge_next = axi_phase;
      axi_phase = ~axi_phase;
    end
  end

  task automatic wait_control();
    @(posedge clk);
    #(control_ns);
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) wait_control();
  endtask

  task automatic axi_edge();
    do @(posedge clk); while (!axi_edge_next);
  endtask

  // case loading
  task automatic check_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fatal($sformatf("cannot read %s", path));
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    int count;
    int width;
    int height;
    int ctb_x;
    int ctb_y;
    int position;
    int luma_columns;
    int luma_rows;
    int first;

    folder = {case_root, "/", name};
    case_name = name;
    check_file({folder, "/meta.hex"});
    $readmemh({folder, "/meta.hex"}, meta);
    stream_count = meta[0];
    expected_count = meta[1];
    tail_count = meta[2];
    picture_count = meta[3];
    if (stream_count < 1 || stream_count > STREAM_MAX || expected_count < 1 || expected_count > EXPECTED_MAX
        || tail_count < 0 || tail_count > TAILS_MAX || picture_count < 1 || picture_count > PICTURES_MAX) begin
      fatal($sformatf("case %s: sizes in meta.hex out of range (%0d %0d %0d %0d)", name, stream_count,
                      expected_count, tail_count, picture_count));
    end

    // A file shorter than meta.hex says leaves these all-ones lines, which no
    // valid line can be, so two-state simulators see it as well.
    for (int index = 0; index < stream_count; index++) stream[index] = '1;
    for (int index = 0; index < expected_count; index++) expected[index] = '1;
    for (int index = 0; index < tail_count; index++) tails[index] = '1;
    for (int index = 0; index < picture_count; index++) pictures[index] = '1;

    check_file({folder, "/stream.hex"});
    check_file({folder, "/pictures.hex"});
    check_file({folder, "/expected.hex"});
    $readmemh({folder, "/stream.hex"}, stream, 0, stream_count - 1);
    $readmemh({folder, "/pictures.hex"}, pictures, 0, picture_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, expected_count - 1);
    if (tail_count > 0) begin
      check_file({folder, "/tails.hex"});
      $readmemh({folder, "/tails.hex"}, tails, 0, tail_count - 1);
    end
    if (stream[stream_count - 1] === '1 || expected[expected_count - 1] === '1 || pictures[picture_count - 1] === '1
        || (tail_count > 0 && tails[tail_count - 1] === '1)) begin
      fatal($sformatf("case %s: a file has fewer lines than meta.hex gives", name));
    end

    // start flags against pictures.hex
    count = 0;
    for (int index = 0; index < stream_count; index++) begin
      if ($isunknown(stream[index])) begin
        fatal($sformatf("case %s: stream line %0d unreadable", name, index));
      end
      if (stream[index][180]) begin
        if (count < PICTURES_MAX) begin
          picture_stream[count] = index;
        end
        count++;
      end
    end
    if (count != picture_count) begin
      fatal($sformatf("case %s: %0d start flags against %0d pictures", name, count, picture_count));
    end
    if (!stream[0][180]) begin
      fatal($sformatf("case %s: the stream does not begin with a start of picture", name));
    end

    // first block of every CTB
    ctb_count = 0;
    position = 0;
    for (int picture = 0; picture < picture_count; picture++) begin
      width = int'(pictures[picture][63:48]);
      height = int'(pictures[picture][47:32]);
      for (ctb_y = 0; ctb_y * 64 < height; ctb_y++) begin
        for (ctb_x = 0; ctb_x * 64 < width; ctb_x++) begin
          luma_columns = ((width - ctb_x * 64) > 64 ? 64 : (width - ctb_x * 64)) / 4;
          luma_rows = ((height - ctb_y * 64) > 64 ? 64 : (height - ctb_y * 64)) / 4;
          if (ctb_count < CTBS_MAX) begin
            ctb_start[ctb_count] = position;
          end
          ctb_count++;
          position += luma_columns * luma_rows + luma_columns * luma_rows / 2;
        end
      end
    end
    ctb_table_valid = (position == stream_count) && (ctb_count <= CTBS_MAX);

    // SAO hold points shortly before every picture end
    hold_count = 0;
    first_tag_count = 0;
    first = 0;
    for (int index = 0; index < expected_count; index++) begin
      if ($isunknown(expected[index])) begin
        fatal($sformatf("case %s: expected line %0d unreadable", name, index));
      end
      if (expected[index][164]) begin
        first = index;
        if (first_tag_count < PICTURES_MAX) begin
          picture_expected[first_tag_count] = index;
        end
        first_tag_count++;
      end
      if (expected[index][165] && hold_count < PICTURES_MAX) begin
        hold_point[hold_count] = (index - 40 > first) ? index - 40 : first;
        hold_count++;
      end
    end

    $display("case %s: %0d stream blocks, %0d expected blocks, %0d tails, %0d pictures, %0d CTBs",
             name, stream_count, expected_count, tail_count, picture_count, ctb_count);
  endtask

  // axi master
  task automatic axi_lock();
    while (axi_busy) begin
      @(posedge clk);
      #(control_ns);
    end
    axi_busy = 1'b1;
  endtask

  task automatic axi_unlock();
    axi_busy = 1'b0;
  endtask

  // order 0 sends address and data together, 1 the address first, 2 the data first
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int order, input int gap, input int response_delay);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    logic [1:0] response;
    int waited;

    axi_edge();
    #(drive_ns);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid = (order != 1);
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid || (order != 0 && waited < gap)) begin
      axi_edge();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      #(drive_ns);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        write_taken_cycle = cycle;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        write_taken_cycle = cycle;
      end
      waited++;
      if (waited == gap && order == 1) begin
        s_axi_wvalid = 1'b1;
      end
      if (waited == gap && order == 2) begin
        s_axi_awvalid = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fatal($sformatf("axi write to 0x%03h: address or data not taken", address));
      end
    end

    waited = 0;
    s_axi_bready = (response_delay == 0);
    response_taken = 1'b0;
    while (!response_taken) begin
      axi_edge();
      response_taken = s_axi_bvalid && s_axi_bready;
      response = s_axi_bresp;
      #(drive_ns);
      waited++;
      if (response_taken) begin
        s_axi_bready = 1'b0;
        write_response_cycle = cycle;
      end else if (waited >= response_delay) begin
        s_axi_bready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fatal($sformatf("axi write to 0x%03h: no response", address));
      end
    end
    if (response !== 2'b00) begin
      report_error($sformatf("axi write to 0x%03h: response %b", address, response));
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int response_delay);
    bit address_taken;
    bit response_taken;
    logic [1:0] response;
    int waited;

    axi_edge();
    #(drive_ns);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    while (s_axi_arvalid) begin
      axi_edge();
      address_taken = s_axi_arready;
      #(drive_ns);
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        read_address_cycle = cycle;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fatal($sformatf("axi read of 0x%03h: address not taken", address));
      end
    end

    waited = 0;
    s_axi_rready = (response_delay == 0);
    response_taken = 1'b0;
    while (!response_taken) begin
      axi_edge();
      response_taken = s_axi_rvalid && s_axi_rready;
      response = s_axi_rresp;
      data = s_axi_rdata;
      #(drive_ns);
      waited++;
      if (response_taken) begin
        s_axi_rready = 1'b0;
        read_response_cycle = cycle;
      end else if (waited >= response_delay) begin
        s_axi_rready = 1'b1;
      end
      if (waited > AXI_TIMEOUT) begin
        fatal($sformatf("axi read of 0x%03h: no data", address));
      end
    end
    if (response !== 2'b00) begin
      report_error($sformatf("axi read of 0x%03h: response %b", address, response));
    end
  endtask

  // a write and a read of one register offered at the same clk_axi edge
  task automatic axi_write_and_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                    output longint write_cycle, output longint read_cycle);
    bit address_taken;
    bit data_taken;
    bit read_taken;
    bit write_response;
    bit read_response;
    int waited;

    axi_edge();
    #(drive_ns);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_araddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_arvalid = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    write_cycle = 0;
    read_cycle = 0;
    write_response = 1'b0;
    read_response = 1'b0;
    waited = 0;
    while (!write_response || !read_response) begin
      axi_edge();
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      read_taken = s_axi_arvalid && s_axi_arready;
      if (address_taken || data_taken) begin
        write_cycle = cycle;
      end
      if (read_taken) begin
        read_cycle = cycle;
      end
      if (s_axi_bvalid) begin
        if (s_axi_bresp !== 2'b00) begin
          report_error($sformatf("axi write to 0x%03h: response %b", address, s_axi_bresp));
        end
        write_response = 1'b1;
      end
      if (s_axi_rvalid) begin
        if (s_axi_rresp !== 2'b00) begin
          report_error($sformatf("axi read of 0x%03h: response %b", address, s_axi_rresp));
        end
        read_data = s_axi_rdata;
        read_response = 1'b1;
      end
      #(drive_ns);
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      if (read_taken) begin
        s_axi_arvalid = 1'b0;
      end
      if (write_response) begin
        s_axi_bready = 1'b0;
      end
      if (read_response) begin
        s_axi_rready = 1'b0;
      end
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fatal($sformatf("axi write and read of 0x%03h did not complete", address));
      end
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    axi_write(address, data, 4'hf, 0, 0, 0);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    axi_read(address, data, 0);
    if (data !== value) begin
      report_error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, value));
    end
  endtask

  task automatic read_epoch(output logic [2:0] value);
    logic [31:0] data;
    axi_read(ADDR_EPOCH, data, 0);
    if (data[31:3] !== 29'd0 || $isunknown(data)) begin
      report_error($sformatf("EPOCH reads 0x%08h", data));
    end
    value = data[2:0];
  endtask

  function automatic logic [31:0] size_word(input int picture);
    logic [15:0] width;
    logic [15:0] height;
    width = pictures[picture][63:48];
    height = pictures[picture][47:32];
    return {2'b00, height[13:0], 2'b00, width[13:0]};
  endfunction

  function automatic logic [31:0] offset_word(input int picture);
    logic [7:0] cb_offset;
    logic [7:0] cr_offset;
    cb_offset = pictures[picture][31:24];
    cr_offset = pictures[picture][23:16];
    return {19'd0, cr_offset[4:0], 3'd0, cb_offset[4:0]};
  endfunction

  // the caller holds the AXI port
  task automatic write_settings(input int picture);
    shadow_pic_size = size_word(picture);
    shadow_chroma_qp = offset_word(picture);
    write_register(ADDR_PIC_SIZE, shadow_pic_size);
    write_register(ADDR_CHROMA_QP, shadow_chroma_qp);
  endtask

  function automatic int picture_of(input int index);
    int picture;
    picture = 0;
    while (picture + 1 < picture_count && picture + 1 < PICTURES_MAX && picture_stream[picture + 1] <= index) begin
      picture++;
    end
    return picture;
  endfunction

  // one error for each case
  task automatic report_early_take(input int picture, input string what);
    if (!early_take_reported) begin
      early_take_reported = 1'b1;
      report_error($sformatf("staging: case %s, picture %0d: %0d blocks taken from its start block on, %s",
                             case_name, picture, dec_next - picture_stream[picture], what));
    end
  endtask

  // decoder port
  initial begin
    bit taken;
    int picture;
    dec_valid = 1'b0;
    dec_data = '0;
    dec_side = '0;
    forever begin
      @(posedge clk);
      taken = dec_valid && dec_ready;

      // While a picture's set is not staged, its start block and one more
      // block may be taken, and dec_ready must then stay low.
      if (checks_on && dec_ready !== 1'b0 && dec_next < stream_end) begin
        picture = picture_of(dec_next);
        if (picture >= stage_limit && dec_next - picture_stream[picture] >= 2) begin
          report_early_take(picture, $sformatf("dec_ready %b before STAGE was written 1", dec_ready));
        end
      end
      #(drive_ns);
      if (taken) begin
        accept_cycle[dec_next] = cycle;
        if (dec_total == 0) begin
          dec_first_cycle = cycle;
        end
        dec_last_cycle = cycle;
        dec_total++;
        progress_cycle = cycle;
        dec_next++;
        dec_valid = 1'b0;
      end
      if (dec_run && !dec_valid && dec_next < stream_end) begin
        dec_random = xorshift(dec_random);
        if (dec_random % 100 >= dec_gap_percent) begin
          dec_valid = 1'b1;
          {dec_side, dec_data} = stream[dec_next];
        end
      end
    end
  end

  // Software stages one picture's settings at a time and writes the next set
  // only after STAGE reads 0. It runs apart from the decoder port, so a start
  // block can reach the port before its set is staged.
  initial begin
    logic [31:0] data;
    bit waiting;
    forever begin
      wait_control();
      if (soft_run && (soft_staged || soft_next < picture_end)) begin
        axi_lock();
        waiting = 1'b0;
        if (soft_run && soft_staged) begin
          axi_read(ADDR_STAGE, data, 0);
          if ($isunknown(data) || data[31:1] !== 31'd0) begin
            report_error($sformatf("STAGE reads 0x%08h", data));
          end
          if (data[0] === 1'b0) begin
            if (dec_next <= picture_stream[soft_next - 1]) begin
              report_error($sformatf("case %s: STAGE reads 0 before the start block of picture %0d was taken",
                                     case_name, soft_next - 1));
            end
            soft_staged = 1'b0;
          end else begin
            waiting = 1'b1;
          end
        end else if (soft_run && soft_next < picture_end) begin
          write_settings(soft_next);
          stage_limit = soft_next + 1;
          write_register(ADDR_STAGE, 32'd1);
          soft_staged = 1'b1;
          soft_next++;
        end
        axi_unlock();
        if (waiting) begin
          wait_cycles(POLL_GAP);
        end
      end
    end
  end

  // An AXI reset clears STAGE and the registers, so a set that no start block
  // took before it is staged again. The caller holds the AXI port.
  task automatic software_after_axi_reset();
    shadow_pic_size = PIC_SIZE_RESET;
    shadow_chroma_qp = 32'd0;
    if (soft_staged) begin
      soft_staged = 1'b0;
      if (dec_next <= picture_stream[soft_next - 1]) begin
        soft_next--;
        stage_limit = soft_next;
      end
    end
  endtask

  // sao port
  task automatic check_sao(input logic [15:0] tag, input logic [159:0] data);
    logic [15:0] expected_tag;
    logic [159:0] expected_data;
    if (sao_next >= expected_end) begin
      report_error($sformatf("case %s: SAO transfer %0d beyond the %0d expected (tag 0x%04h, %s)",
                             case_name, sao_next, expected_end, tag, tag_text(tag)));
      sao_next++;
      return;
    end
    {expected_tag, expected_data} = expected[sao_next];
    if (expected_tag[4]) begin
      sao_picture++;
    end
    if (tag !== expected_tag || data !== expected_data) begin
      if (detail_count < DETAIL_LIMIT) begin
        detail_count++;
        $display("mismatch: case %s, SAO transfer %0d, picture %0d, expected %s", case_name, sao_next, sao_picture,
                 tag_text(expected_tag));
        if (tag !== expected_tag) begin
          $display("  tag 0x%04h (%s), expected 0x%04h", tag, tag_text(tag), expected_tag);
        end
        for (int sample = 0; sample < 16; sample++) begin
          if (data[sample*10 +: 10] !== expected_data[sample*10 +: 10]) begin
            $display("  sample row %0d column %0d: %0d, expected %0d", sample / 4, sample % 4,
                     data[sample*10 +: 10], expected_data[sample*10 +: 10]);
          end
        end
      end
      report_error($sformatf("case %s: SAO transfer %0d differs (picture %0d, %s)", case_name, sao_next,
                             sao_picture, tag_text(expected_tag)));
    end
    sao_next++;
  endtask

  initial begin
    bit taken;
    bit stalled;
    logic [175:0] held;
    logic [15:0] tag;
    logic [159:0] data;
    sao_ready = 1'b0;
    stalled = 1'b0;
    held = '0;
    forever begin
      @(posedge clk);
      taken = sao_valid && sao_ready;
      tag = sao_tag;
      data = sao_data;
      if (checks_on && stalled && rst_n && (!sao_valid || {sao_tag, sao_data} !== held)) begin
        report_error("SAO output changed while it waited for ready");
      end
      stalled = sao_valid && !sao_ready && rst_n;
      held = {sao_tag, sao_data};
      #(drive_ns);
      if (taken) begin
        sao_total++;
        progress_cycle = cycle;
        check_sao(tag, data);
      end
      if (sao_hold_enable && sao_hold_index < hold_count && sao_next == hold_point[sao_hold_index]) begin
        sao_hold_left = sao_hold_cycles;
        sao_hold_index++;
      end
      sao_random = xorshift(sao_random);
      if (sao_hold_left > 0) begin
        sao_hold_left--;
        sao_ready = 1'b0;
      end else if (sao_pattern_period > 0) begin
        sao_ready = sao_pattern_step < sao_pattern_ready;
      end else begin
        sao_ready = (sao_random % 100) < sao_ready_percent;
      end
      if (sao_pattern_period > 0) begin
        sao_pattern_step = (sao_pattern_step + 1) % sao_pattern_period;
      end
    end
  end

  // spill port
  task automatic check_spill(input logic [15:0] index, input logic [63:0] data);
    logic [15:0] expected_index;
    logic [63:0] expected_data;
    int position;
    if (spill_forbidden) begin
      report_error($sformatf("case %s: spill of group %0d where no tail may spill", case_name, index[11:0]));
      return;
    end
    position = tail_next;
    while (position < tail_count && tails[position][76:64] !== index[12:0]) begin
      position++;
    end
    if (position >= tail_count) begin
      report_error($sformatf("case %s: spill index 0x%04h (group %0d, parity %0d) is not among the tails after %0d",
                             case_name, index, index[11:0], index[12], tail_next));
      return;
    end
    expected_index = {epoch_now, tails[position][76:64]};
    expected_data = tails[position][63:0];
    expected_data[58:56] = epoch_now;
    if (index !== expected_index || data !== expected_data) begin
      report_error($sformatf("case %s: spill of tail %0d is 0x%04h 0x%016h, expected 0x%04h 0x%016h", case_name,
                             position, index, data, expected_index, expected_data));
    end
    tail_next = position + 1;
  endtask

  initial begin
    bit taken;
    bit stalled;
    logic [79:0] held;
    logic [15:0] index;
    logic [63:0] data;
    longint ready_time;
    spill_ready = 1'b0;
    stalled = 1'b0;
    held = '0;
    forever begin
      @(posedge clk);
      taken = spill_valid && spill_ready;
      index = spill_index;
      data = spill_data;
      if (checks_on && stalled && rst_n && (!spill_valid || {spill_index, spill_data} !== held)) begin
        report_error("spill output changed while it waited for ready");
      end
      stalled = spill_valid && !spill_ready && rst_n;
      held = {spill_index, spill_data};
      #(drive_ns);
      spill_random = xorshift(spill_random);
      if (taken) begin
        spill_total++;
        spill_case_count++;
        progress_cycle = cycle;
        check_spill(index, data);
        if (fill_count >= FILL_MAX) begin
          fatal("external memory full");
        end
        ready_time = cycle + longint'(fill_latency_min);
        if (fill_latency_fixed >= 0) begin
          ready_time = cycle + longint'(fill_latency_fixed);
        end else if (fill_latency_span > 0) begin
          ready_time += longint'(spill_random % fill_latency_span);
        end
        fill_last_time = (ready_time > fill_last_time) ? ready_time : fill_last_time;
        fill_queue_index[fill_tail] = index;
        fill_queue_data[fill_tail] = data;
        fill_queue_time[fill_tail] = fill_last_time;
        fill_tail = (fill_tail + 1) % FILL_MAX;
        fill_count++;
      end
      spill_random = xorshift(spill_random);
      spill_ready = (spill_random % 100) < spill_ready_percent;
    end
  end

  // fill port, in spill order
  initial begin
    bit taken;
    fill_valid = 1'b0;
    fill_data = '0;
    fill_index = '0;
    forever begin
      @(posedge clk);
      taken = fill_valid && fill_ready;
      #(drive_ns);
      if (taken) begin
        fill_total++;
        progress_cycle = cycle;
        fill_head = (fill_head + 1) % FILL_MAX;
        fill_count--;
        fill_valid = 1'b0;
      end
      if (!fill_valid && fill_open && fill_count > 0 && fill_queue_time[fill_head] <= cycle) begin
        fill_valid = 1'b1;
        fill_index = fill_queue_index[fill_head];
        fill_data = fill_queue_data[fill_head];
      end
    end
  end

  // axi responses hold while they wait
  initial begin
    bit write_stalled;
    bit read_stalled;
    logic [1:0] held_bresp;
    logic [33:0] held_read;
    write_stalled = 1'b0;
    read_stalled = 1'b0;
    forever begin
      axi_edge();
      if (checks_on && s_axi_aresetn) begin
        if (write_stalled && (!s_axi_bvalid || s_axi_bresp !== held_bresp)) begin
          report_error("AXI write response changed while it waited for bready");
        end
        if (read_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== held_read)) begin
          report_error("AXI read data changed while it waited for rready");
        end
      end
      write_stalled = s_axi_bvalid && !s_axi_bready && s_axi_aresetn;
      read_stalled = s_axi_rvalid && !s_axi_rready && s_axi_aresetn;
      held_bresp = s_axi_bresp;
      held_read = {s_axi_rresp, s_axi_rdata};
    end
  end

  // no handshake while a port is in reset
  initial begin
    bit core_reset_seen;
    core_reset_seen = 1'b0;
    forever begin
      @(posedge clk);
      if (checks_on && core_reset_seen && (dec_ready !== 1'b0 || sao_valid !== 1'b0 || spill_valid !== 1'b0
                                           || fill_ready !== 1'b0)) begin
        report_error($sformatf("core port active in reset: dec_ready %b sao_valid %b spill_valid %b fill_ready %b",
                               dec_ready, sao_valid, spill_valid, fill_ready));
      end
      core_reset_seen = !rst_n;
    end
  end

  initial begin
    bit axi_reset_seen;
    axi_reset_seen = 1'b0;
    forever begin
      axi_edge();
      if (checks_on && axi_reset_seen && (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
                                          || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) begin
        report_error($sformatf("AXI port active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      axi_reset_seen = !s_axi_aresetn;
    end
  end

  // Only a four-state simulator can see an unknown here, so the check is an
  // immediate assertion that two-state builds accept and never fire.
  always @(posedge clk) begin
    if (checks_on) begin
      assert (!$isunknown({dec_ready, sao_valid, spill_valid, fill_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
                           s_axi_arready, s_axi_rvalid}))
      else begin
        $error("control output unknown after reset: dec_ready %b sao_valid %b spill_valid %b fill_ready %b awready %b wready %b bvalid %b arready %b rvalid %b",
               dec_ready, sao_valid, spill_valid, fill_ready, s_axi_awready, s_axi_wready, s_axi_bvalid,
               s_axi_arready, s_axi_rvalid);
        error_count++;
      end
    end
  end

  // watchdog
  initial begin
    wait (started);
    forever begin
      @(posedge clk);
      if (cycle > max_cycles) begin
        fatal($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      end
    end
  end

  // case control
  task automatic load_pictures(input string name, input int first, input int count);
    load_case(name);
    if (count == 0) begin
      count = picture_count - first;
    end
    picture_begin = first;
    picture_end = first + count;
    if (first == 0 && picture_end == picture_count) begin
      stream_end = stream_count;
      expected_end = expected_count;
      sao_next = 0;
    end else if (first < 0 || count < 1 || picture_end > picture_count || first_tag_count != picture_count) begin
      fatal($sformatf("case %s: pictures %0d to %0d cannot be played alone", name, first, picture_end - 1));
    end else begin
      stream_end = (picture_end < picture_count) ? picture_stream[picture_end] : stream_count;
      expected_end = (picture_end < picture_count) ? picture_expected[picture_end] : expected_count;
      sao_next = picture_expected[first];
    end
    sao_picture = first - 1;
    sao_hold_index = 0;
    while (sao_hold_index < hold_count && hold_point[sao_hold_index] < sao_next) begin
      sao_hold_index++;
    end
    sao_hold_left = 0;
    tail_next = 0;
    spill_case_count = 0;
    dec_next = picture_stream[first];
    stage_limit = first;
    early_take_reported = 1'b0;
  endtask

  task automatic start_case(input string name);
    axi_lock();

    // a set that the last case staged and never used would go to this case's first picture
    if (soft_staged) begin
      write_register(ADDR_STAGE, 32'd0);
      soft_staged = 1'b0;
    end
    load_pictures(name, 0, 0);
    soft_next = picture_begin;
    soft_run = 1'b1;
    axi_unlock();
    dec_run = 1'b1;
  endtask

  task automatic wait_case_done();
    progress_cycle = cycle;
    while (dec_next < stream_end || sao_next < expected_end || fill_count > 0) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal($sformatf("case %s: no progress for %0d cycles (decoder %0d of %0d, SAO %0d of %0d, %0d fills waiting)",
                        case_name, idle_limit, dec_next, stream_end, sao_next, expected_end, fill_count));
      end
    end
    wait_cycles(200);
    if (sao_next != expected_end) begin
      report_error($sformatf("case %s: %0d SAO transfers, expected %0d", case_name, sao_next, expected_end));
    end
    $display("case %s: %0d SAO blocks checked, %0d spills, done at cycle %0d", case_name, sao_next,
             spill_case_count, cycle);
  endtask

  task automatic expect_status(input logic [31:0] value, input string what);
    axi_lock();
    expect_register(ADDR_STATUS, value, what);
    axi_unlock();
  endtask

  task automatic wait_until_accepted(input int count);
    progress_cycle = cycle;
    while (dec_next < count) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal($sformatf("case %s: decoder stalled at block %0d", case_name, dec_next));
      end
    end
  endtask

  task automatic core_reset_assert();
    rst_n = 1'b0;
    @(posedge clk);
    #(control_ns);
    // the port flops saw the raw reset at this edge
    if (dec_ready !== 1'b0 || sao_valid !== 1'b0 || spill_valid !== 1'b0 || fill_ready !== 1'b0) begin
      report_error($sformatf("first reset cycle: dec_ready %b sao_valid %b spill_valid %b fill_ready %b",
                             dec_ready, sao_valid, spill_valid, fill_ready));
    end
  endtask

  // initial reset
  task automatic reset_all();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    wait_cycles(16);
    axi_edge();
    #(drive_ns);
    s_axi_aresetn = 1'b1;
    wait_cycles(2);
    rst_n = 1'b1;
    wait_cycles(4);
    checks_on = 1'b1;
  endtask

  // runs
  task automatic run_basic();
    sao_ready_percent = 70;
    start_case(traffic_case);
    wait_case_done();
    expect_status(32'd0, "STATUS after clean pictures");
  endtask

  task automatic run_tall();
    sao_ready_percent = 90;
    start_case("tall");
    wait_case_done();

    // With SAO always ready, pictures whose last CTB column is narrow back up the transpose write
    // queue, so that banks take their second queued block from the upper slots.
    sao_ready_percent = 100;
    start_case("queue");
    wait_case_done();

    // SAO ready in a fixed pattern paces the reads against the writes of a narrow CTB, which fills
    // the write queue until it refuses writes. Which bank backs up depends on the phase of the
    // pattern, so the pattern of three in four cycles is played from each of its phases.
    sao_pattern_period = 4;
    sao_pattern_ready = 3;
    for (int phase = 0; phase < 4; phase++) begin
      sao_pattern_step = phase;
      start_case("deep");
      wait_case_done();
    end
    sao_pattern_period = 7;
    sao_pattern_ready = 5;
    sao_pattern_step = 0;
    start_case("deep");
    wait_case_done();
    sao_pattern_period = 0;
    expect_status(32'd0, "STATUS after clean pictures");
  endtask

  task automatic run_b2b();
    sao_hold_enable = 1'b1;
    sao_hold_cycles = 300;
    start_case("b2b");
    wait_case_done();
    expect_status(32'd0, "STATUS after clean pictures");
  endtask

  task automatic run_reset_core();
    logic [2:0] epoch_before;
    logic [2:0] epoch_after;
    longint release_cycle;

    sao_ready_percent = 80;
    start_case("basic");
    wait_until_accepted(stream_count / 2);
    axi_lock();
    shadow_scratch = 32'h5ad0_0b1e;
    write_register(ADDR_SCRATCH, shadow_scratch);
    read_epoch(epoch_before);
    axi_unlock();

    // reset while a block is offered and SAO has output pending
    progress_cycle = cycle;
    while (!(dec_valid && sao_next > 0 && sao_next < expected_end)) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal("no point to reset in mid-traffic");
      end
    end
    $display("core reset at cycle %0d: decoder block %0d of %0d, SAO block %0d of %0d", cycle, dec_next, stream_end,
             sao_next, expected_end);
    core_reset_assert();
    dec_run = 1'b0;
    axi_lock();
    expect_register(ADDR_PIC_SIZE, shadow_pic_size, "PIC_SIZE kept through a core reset");
    expect_register(ADDR_CHROMA_QP, shadow_chroma_qp, "CHROMA_QP kept through a core reset");
    expect_register(ADDR_SCRATCH, shadow_scratch, "SCRATCH kept through a core reset");
    axi_unlock();

    // the first block of the next picture waits at the port through the reset, with its set staged
    dec_valid = 1'b0;
    start_case("small");
    progress_cycle = cycle;
    while (!(dec_valid && dec_next == 0 && soft_staged)) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal("case small: settings not staged during the core reset");
      end
    end
    wait_cycles(4);
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_until_accepted(1);
    $display("first decoder block taken %0d cycles after the reset was released", accept_cycle[0] - release_cycle);
    wait_case_done();

    axi_lock();
    read_epoch(epoch_after);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after a core reset");
    axi_unlock();
    if (epoch_after !== epoch_before + 3'd1) begin
      report_error($sformatf("EPOCH %0d after a core reset, %0d before", epoch_after, epoch_before));
    end
  endtask

  // the caller holds the AXI port
  task automatic axi_reset_pulse();
    axi_edge();
    #(drive_ns);
    s_axi_aresetn = 1'b0;
    repeat (4) axi_edge();
    #(drive_ns);
    s_axi_aresetn = 1'b1;
  endtask

  task automatic run_reset_axi();
    int second_start;
    longint release_cycle;

    sao_ready_percent = 80;
    start_case("basic");
    second_start = stream_count;
    for (int index = stream_count - 1; index > 0; index--) begin
      if (stream[index][180]) begin
        second_start = index;
      end
    end
    wait_until_accepted(second_start + 64 < stream_count ? second_start + 64 : stream_count / 2);
    axi_lock();
    shadow_scratch = 32'h600d_cafe;
    write_register(ADDR_SCRATCH, shadow_scratch);
    expect_register(ADDR_SCRATCH, shadow_scratch, "SCRATCH before the AXI reset");
    if (sao_next >= expected_end) begin
      report_error("AXI reset test: pictures were complete before the reset");
    end
    $display("AXI reset at cycle %0d: decoder block %0d of %0d, SAO block %0d of %0d", cycle, dec_next, stream_end,
             sao_next, expected_end);

    axi_reset_pulse();
    software_after_axi_reset();

    // first clk_axi cycle after the reset ends
    release_cycle = cycle;
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH read in the first cycle after the AXI reset");
    $display("AXI read offered in the first cycle after the reset, data back %0d cycles after the release",
             cycle - release_cycle);
    write_register(ADDR_SCRATCH, 32'h1357_9bdf);
    expect_register(ADDR_SCRATCH, 32'h1357_9bdf, "SCRATCH written after the AXI reset");
    expect_register(ADDR_ID, ID_VALUE, "ID after the AXI reset");
    expect_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE after the AXI reset");
    expect_register(ADDR_CHROMA_QP, 32'd0, "CHROMA_QP after the AXI reset");
    expect_register(ADDR_STATUS, 32'd0, "STATUS after the AXI reset");
    expect_register(ADDR_EPOCH, 32'd0, "EPOCH after the AXI reset");
    expect_register(ADDR_STAGE, 32'd0, "STAGE after the AXI reset");
    epoch_now = 3'd0;
    axi_unlock();

    wait_case_done();
    start_case("small");
    wait_case_done();
  endtask

  task automatic run_spill();
    logic [2:0] epoch_before;
    logic [2:0] epoch_after;
    longint spill_before;
    int row_end;

    // core reset while tails are outside
    sao_ready_percent = 90;
    spill_ready_percent = 80;
    fill_latency_min = 1;
    fill_latency_span = 300;
    axi_lock();
    read_epoch(epoch_before);
    axi_unlock();
    fill_open = 1'b0;
    start_case("spill");
    progress_cycle = cycle;
    while (fill_count < 32) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal($sformatf("case spill: %0d tails outside after %0d blocks, too few to reset against", fill_count,
                        dec_next));
      end
    end
    $display("core reset at cycle %0d with %0d tails outside", cycle, fill_count);
    core_reset_assert();
    dec_run = 1'b0;
    fill_open = 1'b1;
    wait_cycles(8);
    axi_lock();
    axi_unlock();
    dec_valid = 1'b0;
    fill_open = 1'b0;
    rst_n = 1'b1;
    wait_cycles(4);
    axi_lock();
    read_epoch(epoch_after);
    axi_unlock();
    if (epoch_after !== epoch_before + 3'd1) begin
      report_error($sformatf("EPOCH %0d after a core reset, %0d before", epoch_after, epoch_before));
    end
    epoch_now = epoch_after;

    // stale tails return ahead of the new ones
    start_case("spill");
    progress_cycle = cycle;
    while (spill_case_count == 0) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal("case spill: no spill after the reset");
      end
    end
    $display("first spill after the reset at cycle %0d, %0d stale tails still outside", cycle, fill_count - 1);
    fill_open = 1'b1;
    wait_case_done();
    start_case("small");
    wait_case_done();
    expect_status(32'd0, "STATUS after stale fills");

    // unrequested fills: another epoch is dropped, the current one is an error
    return_fill({epoch_now - 3'd1, 13'd5}, 64'd0);
    expect_status(32'd0, "STATUS after a fill of another epoch");

    // A single-cycle event reaches STATUS on one clk_axi phase only, so the
    // error fill is offered once in each phase.
    for (int phase = 0; phase < 2; phase++) begin
      axi_edge();
      #(control_ns);
      wait_cycles(phase);
      return_fill({epoch_now, 13'd5}, 64'd0);
      expect_status(32'h4, $sformatf("STATUS after a fill with no tail outside, phase %0d", phase));
      axi_lock();
      write_register(ADDR_STATUS, 32'h4);
      expect_register(ADDR_STATUS, 32'd0, "STATUS after clearing bit 2");
      axi_unlock();
    end

    // The queue and its prefetch buffer take 514 tails, and the last two tails of the first CTB row
    // wait at the held spill port in its register and skid. The groups after them have no tail, so the
    // row must still be written and sent to SAO.
    spill_ready_percent = 0;
    spill_before = spill_total;
    start_case("spill_hold");
    row_end = first_row_end();
    progress_cycle = cycle;
    while (sao_next < row_end) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal($sformatf("case spill_hold: stalled at SAO block %0d of the first CTB row's %0d with the spill port held",
                        sao_next, row_end));
      end
    end
    if (spill_valid !== 1'b1 || spill_total != spill_before) begin
      report_error($sformatf("case spill_hold: spill_valid %b and %0d spills at the end of the first CTB row",
                             spill_valid, spill_total - spill_before));
    end
    spill_ready_percent = 80;
    wait_case_done();
    expect_status(32'd0, "STATUS after the spill port was held");

    // flat areas must not spill at all
    run_flat();
  endtask

  // the first CTB row ends with its flush window
  function automatic int first_row_end();
    int index;
    index = 0;
    while (index < expected_count && !expected[index][166]) begin
      index++;
    end
    while (index < expected_count && expected[index][166]) begin
      index++;
    end
    return index;
  endfunction

  task automatic return_fill(input logic [15:0] index, input logic [63:0] data);
    fill_queue_index[fill_tail] = index;
    fill_queue_data[fill_tail] = data;
    fill_queue_time[fill_tail] = cycle;
    fill_tail = (fill_tail + 1) % FILL_MAX;
    fill_count++;
    progress_cycle = cycle;
    while (fill_count > 0) begin
      wait_control();
      if (cycle - progress_cycle > idle_limit) begin
        fatal($sformatf("fill 0x%04h not taken", index));
      end
    end
    wait_cycles(8);
  endtask

  task automatic run_flat();
    start_case("flat");
    if (tail_count != 0) begin
      report_error($sformatf("case flat lists %0d tails", tail_count));
    end
    spill_forbidden = 1'b1;
    wait_case_done();
    expect_status(32'd0, "STATUS after flat pictures");
  endtask

  task automatic run_errors();
    sao_ready_percent = 80;
    start_case("errors");
    wait_case_done();
    axi_lock();
    expect_register(ADDR_STATUS, 32'h3, "STATUS after an early start and dropped blocks");
    write_register(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h3, "STATUS after writing 0");
    write_register(ADDR_STATUS, 32'h1);
    expect_register(ADDR_STATUS, 32'h2, "STATUS after clearing bit 0");
    write_register(ADDR_STATUS, 32'h2);
    expect_register(ADDR_STATUS, 32'h0, "STATUS after clearing bit 1");
    axi_unlock();
  endtask

  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] old_value;
    longint write_cycle;
    longint read_cycle;
    logic [2:0] epoch;

    axi_lock();

    // reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE reset");
    expect_register(ADDR_CHROMA_QP, 32'd0, "CHROMA_QP reset");
    expect_register(ADDR_STATUS, 32'd0, "STATUS reset");
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH reset");
    expect_register(ADDR_STAGE, 32'd0, "STAGE reset");
    read_epoch(epoch);

    // read-only and unmapped addresses
    write_register(ADDR_ID, 32'hffff_ffff);
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    write_register(ADDR_EPOCH, 32'hffff_ffff);
    expect_register(ADDR_EPOCH, {29'd0, epoch}, "EPOCH after a write");
    for (int index = 0; index < 7; index++) begin
      logic [11:0] address;
      case (index)
        0: address = 12'h024;
        1: address = 12'h01c;
        2: address = 12'h020;
        3: address = 12'h104;
        4: address = 12'h7fc;
        5: address = 12'h814;
        default: address = 12'hffc;
      endcase
      write_register(address, 32'ha5a5_a5a5);
      expect_register(address, 32'd0, "unmapped address");
    end
    expect_register(ADDR_SCRATCH, 32'd0, "SCRATCH after unmapped writes");
    expect_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, "PIC_SIZE after unmapped writes");
    expect_register(ADDR_STAGE, 32'd0, "STAGE after unmapped writes");

    // STAGE keeps bit 0 only
    write_register(ADDR_STAGE, 32'hffff_fffe);
    expect_register(ADDR_STAGE, 32'd0, "STAGE after writing 0xfffffffe");
    write_register(ADDR_STAGE, 32'hffff_ffff);
    expect_register(ADDR_STAGE, 32'd1, "STAGE after writing 0xffffffff");
    write_register(ADDR_STAGE, 32'd0);
    expect_register(ADDR_STAGE, 32'd0, "STAGE after writing 0");

    // write strobes
    write_register(ADDR_SCRATCH, 32'hdead_beef);
    expect_register(ADDR_SCRATCH, 32'hdead_beef, "SCRATCH");
    axi_write(ADDR_SCRATCH, 32'h1122_3344, 4'b0101, 0, 0, 0);
    expect_register(ADDR_SCRATCH, 32'hde22_be44, "SCRATCH with strobes 0101");
    axi_write(ADDR_SCRATCH, 32'ha0b0_c0d0, 4'b1000, 0, 0, 0);
    expect_register(ADDR_SCRATCH, 32'ha022_be44, "SCRATCH with strobes 1000");
    axi_write(ADDR_SCRATCH, 32'h0000_0000, 4'b0000, 0, 0, 0);
    expect_register(ADDR_SCRATCH, 32'ha022_be44, "SCRATCH with no strobe");
    axi_write(ADDR_SCRATCH, 32'h5566_7788, 4'b0010, 0, 0, 0);
    expect_register(ADDR_SCRATCH, 32'ha022_7744, "SCRATCH with strobes 0010");

    // picture size clamping
    write_register(ADDR_PIC_SIZE, {16'd64, 16'd64});
    expect_register(ADDR_PIC_SIZE, {16'd64, 16'd64}, "PIC_SIZE 64x64");
    write_register(ADDR_PIC_SIZE, 32'd0);
    expect_register(ADDR_PIC_SIZE, {16'd64, 16'd64}, "PIC_SIZE 0x0 clamped");
    write_register(ADDR_PIC_SIZE, {16'd56, 16'd8192});
    expect_register(ADDR_PIC_SIZE, {16'd64, 16'd8192}, "PIC_SIZE 8192x56");
    write_register(ADDR_PIC_SIZE, {16'd16376, 16'd8184});
    expect_register(ADDR_PIC_SIZE, {16'd8192, 16'd8184}, "PIC_SIZE 8184x16376 clamped");
    write_register(ADDR_PIC_SIZE, {16'd1083, 16'd1925});
    expect_register(ADDR_PIC_SIZE, {16'd1080, 16'd1920}, "PIC_SIZE low bits");
    write_register(ADDR_PIC_SIZE, {16'd8200, 16'd63});
    expect_register(ADDR_PIC_SIZE, {16'd8192, 16'd64}, "PIC_SIZE 63x8200 clamped");

    // chroma offsets are stored as written
    write_register(ADDR_CHROMA_QP, 32'h0000_0c14);
    expect_register(ADDR_CHROMA_QP, 32'h0000_0c14, "CHROMA_QP -12 and 12");
    write_register(ADDR_CHROMA_QP, 32'h0000_110d);
    expect_register(ADDR_CHROMA_QP, 32'h0000_110d, "CHROMA_QP 13 and -15");

    // status bits are set only by events
    write_register(ADDR_STATUS, 32'hffff_ffff);
    expect_register(ADDR_STATUS, 32'd0, "STATUS after writing ones");

    // address and data in either order, slow response ready
    axi_write(ADDR_SCRATCH, 32'h0101_0101, 4'hf, 1, 3, 0);
    expect_register(ADDR_SCRATCH, 32'h0101_0101, "SCRATCH written address first");
    axi_write(ADDR_SCRATCH, 32'h0202_0202, 4'hf, 2, 3, 0);
    expect_register(ADDR_SCRATCH, 32'h0202_0202, "SCRATCH written data first");
    axi_write(ADDR_SCRATCH, 32'h0303_0303, 4'hf, 1, 1, 4);
    expect_register(ADDR_SCRATCH, 32'h0303_0303, "SCRATCH written address one cycle first");
    axi_write(ADDR_SCRATCH, 32'h0404_0404, 4'hf, 2, 1, 2);
    axi_read(ADDR_SCRATCH, data, 5);
    if (data !== 32'h0404_0404) begin
      report_error($sformatf("SCRATCH read with slow rready: 0x%08h", data));
    end

    // read and write of one register in the same cycle
    old_value = 32'h0404_0404;
    axi_write_and_read(ADDR_SCRATCH, 32'hcafe_f00d, data, write_cycle, read_cycle);
    $display("write and read of SCRATCH taken at cycles %0d and %0d, read returned 0x%08h", write_cycle, read_cycle,
             data);
    if (write_cycle != read_cycle) begin
      report_error($sformatf("write and read offered together were taken at cycles %0d and %0d", write_cycle,
                             read_cycle));
    end else if (data !== old_value) begin
      report_error($sformatf("read in the cycle of a write returned 0x%08h, expected the old 0x%08h", data,
                             old_value));
    end
    expect_register(ADDR_SCRATCH, 32'hcafe_f00d, "SCRATCH after the write in the same cycle as a read");
    axi_write_and_read(ADDR_CHROMA_QP, 32'h0000_0305, data, write_cycle, read_cycle);
    if (write_cycle == read_cycle && data !== 32'h0000_110d) begin
      report_error($sformatf("CHROMA_QP read in the cycle of a write returned 0x%08h", data));
    end
    expect_register(ADDR_CHROMA_QP, 32'h0000_0305, "CHROMA_QP after the write in the same cycle as a read");

    // a core reset keeps the registers
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(8);
    expect_register(ADDR_SCRATCH, 32'hcafe_f00d, "SCRATCH after a core reset");
    expect_register(ADDR_PIC_SIZE, {16'd8192, 16'd64}, "PIC_SIZE after a core reset");
    expect_register(ADDR_EPOCH, {29'd0, epoch + 3'd1}, "EPOCH after a core reset");
    axi_unlock();
  endtask

  task automatic run_backpressure();
    dec_gap_percent = 30;
    sao_ready_percent = 50;
    spill_ready_percent = 50;
    fill_latency_min = 1;
    fill_latency_span = 200;
    start_case(traffic_case);
    wait_case_done();

    // group reads and writes meet on one slot macro only in pictures of three or more CTB rows
    if (traffic_case != "tall") begin
      start_case("tall");
      wait_case_done();
    end
    expect_status(32'd0, "STATUS after backpressure");
  endtask

  task automatic run_workload();
    longint span;
    int ctb_cycles;
    start_case("workload");
    wait_case_done();
    if (!ctb_table_valid || ctb_count < 2) begin
      report_error("case workload: CTB positions do not add up to the stream");
    end else begin
      span = accept_cycle[ctb_start[ctb_count - 1]] - accept_cycle[ctb_start[0]];
      ctb_cycles = int'((span + longint'(ctb_count) - 2) / longint'(ctb_count - 1));
      $display("workload: %0d CTBs, first blocks %0d cycles apart", ctb_count, span);
      $display("FIGURE ctb_cycles %0d", ctb_cycles);
      $display("FIGURE workload_start_ns %0d", longint'(real'(accept_cycle[0]) * period_ns));
      $display("FIGURE workload_end_ns %0d", longint'(real'(accept_cycle[stream_count - 1]) * period_ns));
    end
    expect_status(32'd0, "STATUS after the workload");
  endtask

  // staging register
  task automatic read_settings(input string name, input int picture, output logic [31:0] size,
                               output logic [31:0] offsets);
    logic [15:0] width;
    logic [15:0] height;
    logic [7:0] cb_offset;
    logic [7:0] cr_offset;
    check_file({case_root, "/", name, "/pictures.hex"});
    other_pictures[picture] = '1;
    $readmemh({case_root, "/", name, "/pictures.hex"}, other_pictures, 0, picture);
    if (other_pictures[picture] === '1) begin
      fatal($sformatf("case %s: no picture %0d in pictures.hex", name, picture));
    end
    {width, height, cb_offset, cr_offset} = other_pictures[picture][63:16];
    size = {2'b00, height[13:0], 2'b00, width[13:0]};
    offsets = {19'd0, cr_offset[4:0], 3'd0, cb_offset[4:0]};
  endtask

  task automatic stage_picture(input int picture, output longint response_cycle);
    axi_lock();
    write_settings(picture);
    stage_limit = picture + 1;
    write_register(ADDR_STAGE, 32'd1);
    response_cycle = write_response_cycle;
    axi_unlock();
  endtask

  task automatic wait_start_offered(input int picture);
    int index;
    longint from;
    index = picture_stream[picture];
    from = cycle;
    while (!(dec_valid && dec_next == index) && dec_next <= index) begin
      wait_control();
      if (cycle - from > idle_limit) begin
        fatal($sformatf("staging: start block of picture %0d never offered", picture));
      end
    end
  endtask

  task automatic expect_start_waits(input int picture, input int cycles, input string what);
    repeat (cycles) begin
      if (dec_next > picture_stream[picture] + 2) begin
        report_early_take(picture, what);
        return;
      end
      wait_control();
    end
  endtask

  task automatic show_early_blocks(input int picture);
    int index;
    index = picture_stream[picture];
    if (dec_next > index) begin
      $display("staging: blocks of picture %0d taken before STAGE was written 1: %0d, the last at cycle %0d",
               picture, dec_next - index, accept_cycle[dec_next - 1]);
    end else begin
      $display("staging: no block of picture %0d taken before STAGE was written 1", picture);
    end
  endtask

  // STAGE is polled until it reads 0. A read returns the value at the edge at
  // which the slave performs it, which is never before its address is taken,
  // so every read whose address is taken more than TAKE_CYCLES after the later
  // of the start block's handshake and the B response of the write of 1 must
  // return 0. A read that returns 0 must end after that handshake.
  task automatic expect_stage_cleared(input int picture, input longint write_cycle);
    logic [31:0] data;
    int index;
    int polls;
    bit taken;
    longint reference;

    index = picture_stream[picture];
    polls = 0;
    reference = 0;
    axi_lock();
    do begin
      axi_read(ADDR_STAGE, data, 0);
      polls++;
      taken = dec_next > index && accept_cycle[index] < read_response_cycle;
      if (taken) begin
        reference = (accept_cycle[index] > write_cycle) ? accept_cycle[index] : write_cycle;
      end
      if ($isunknown(data) || data[31:1] !== 31'd0) begin
        report_error($sformatf("staging: STAGE reads 0x%08h", data));
        break;
      end
      if (data[0] === 1'b0 && !taken) begin
        report_error($sformatf("staging: STAGE reads 0 at cycle %0d before the start block of picture %0d was taken",
                               read_response_cycle, picture));
        break;
      end
      if (data[0] === 1'b1 && taken && read_address_cycle > reference + TAKE_CYCLES) begin
        report_error($sformatf("staging: STAGE still reads 1 with its read address taken %0d cycles after the start block of picture %0d and the write of 1, more than %0d",
                               read_address_cycle - reference, picture, TAKE_CYCLES));
        break;
      end
      if (polls >= POLL_LIMIT) begin
        report_error($sformatf("staging: STAGE still reads 1 after %0d reads, start block of picture %0d %s", polls,
                               picture, taken ? "taken" : "not taken"));
        break;
      end
    end while (data[0] !== 1'b0);
    axi_unlock();
    if (data === 32'd0 && taken) begin
      $display("staging: STAGE reads 0 at read %0d, its address taken %0d cycles after the start block of picture %0d and the write of 1",
               polls, read_address_cycle - reference, picture);
    end
  endtask

  // picture 0 is staged before its stream starts and picture 1 meets the port unstaged
  task automatic run_staging_pictures();
    logic [31:0] next_size;
    logic [31:0] next_offsets;
    longint offered_cycle;
    longint staged_cycle;

    dec_run = 1'b0;
    load_pictures("b2b", 0, 2);
    next_size = size_word(1);
    next_offsets = offset_word(1);

    // writes to a staged set are ignored
    axi_lock();
    expect_register(ADDR_STAGE, 32'd0, "staging: STAGE before picture 0 is staged");
    write_settings(0);
    stage_limit = 1;
    write_register(ADDR_STAGE, 32'd1);
    staged_cycle = write_response_cycle;
    expect_register(ADDR_STAGE, 32'd1, "staging: STAGE after picture 0 is staged");
    write_register(ADDR_PIC_SIZE, next_size);
    write_register(ADDR_CHROMA_QP, next_offsets);
    expect_register(ADDR_PIC_SIZE, shadow_pic_size, "staging: PIC_SIZE written while STAGE is 1");
    expect_register(ADDR_CHROMA_QP, shadow_chroma_qp, "staging: CHROMA_QP written while STAGE is 1");
    axi_unlock();
    dec_run = 1'b1;
    expect_stage_cleared(0, staged_cycle);

    // picture 0 drains while the start block of picture 1 waits
    wait_start_offered(1);
    offered_cycle = cycle;
    if (sao_next >= picture_expected[1]) begin
      report_error("staging: picture 0 was complete at SAO before the start block of picture 1 was offered");
    end
    $display("staging: start block of picture 1 offered at cycle %0d, SAO at block %0d of picture 0's %0d", cycle,
             sao_next, picture_expected[1]);
    axi_lock();
    expect_register(ADDR_STAGE, 32'd0, "staging: STAGE while the start block of picture 1 waits");
    axi_unlock();
    while (sao_next < picture_expected[1] || cycle - offered_cycle < 200) begin
      wait_control();
      if (cycle - offered_cycle > idle_limit) begin
        fatal($sformatf("staging: picture 0 stopped at SAO block %0d of %0d while the start block of picture 1 waited",
                        sao_next, picture_expected[1]));
      end
    end
    $display("staging: picture 0 complete at SAO at cycle %0d while the start block of picture 1 waited", cycle);

    // two writes with a pause between them, then the set is staged
    axi_lock();
    write_register(ADDR_PIC_SIZE, next_size);
    axi_unlock();
    expect_start_waits(1, 100, "after PIC_SIZE alone was written");
    axi_lock();
    write_register(ADDR_CHROMA_QP, next_offsets);
    expect_register(ADDR_PIC_SIZE, next_size, "staging: PIC_SIZE of picture 1");
    expect_register(ADDR_CHROMA_QP, next_offsets, "staging: CHROMA_QP of picture 1");
    shadow_pic_size = next_size;
    shadow_chroma_qp = next_offsets;
    axi_unlock();
    expect_start_waits(1, 100, "after both settings were written and before STAGE was written 1");
    show_early_blocks(1);
    axi_lock();
    stage_limit = 2;
    write_register(ADDR_STAGE, 32'd1);
    staged_cycle = write_response_cycle;
    axi_unlock();
    expect_stage_cleared(1, staged_cycle);
    wait_case_done();
  endtask

  task automatic run_staging_withdraw();
    logic [31:0] other_size;
    logic [31:0] other_offsets;
    longint staged_cycle;

    dec_run = 1'b0;
    read_settings("b2b", 1, other_size, other_offsets);
    load_pictures("small", 0, 1);

    // a set of another picture is staged and withdrawn
    axi_lock();
    write_register(ADDR_PIC_SIZE, other_size);
    write_register(ADDR_CHROMA_QP, other_offsets);
    write_register(ADDR_STAGE, 32'd1);
    expect_register(ADDR_STAGE, 32'd1, "staging: STAGE before the withdrawal");
    write_register(ADDR_STAGE, 32'd0);
    expect_register(ADDR_STAGE, 32'd0, "staging: STAGE after the withdrawal");
    axi_unlock();
    dec_run = 1'b1;
    wait_start_offered(0);
    expect_start_waits(0, 300, "after its set was withdrawn");
    show_early_blocks(0);

    axi_lock();
    write_settings(0);
    expect_register(ADDR_PIC_SIZE, shadow_pic_size, "staging: PIC_SIZE written after the withdrawal");
    expect_register(ADDR_CHROMA_QP, shadow_chroma_qp, "staging: CHROMA_QP written after the withdrawal");
    stage_limit = 1;
    write_register(ADDR_STAGE, 32'd1);
    staged_cycle = write_response_cycle;
    axi_unlock();
    expect_stage_cleared(0, staged_cycle);
    wait_case_done();
  endtask

  // picture 0 of the errors case lacks one block, so the start block of picture 1 cuts it short
  task automatic run_staging_early_start();
    longint staged_cycle;
    longint offered_cycle;

    dec_run = 1'b0;
    load_pictures("errors", 0, 2);
    stage_picture(0, staged_cycle);
    dec_run = 1'b1;
    expect_stage_cleared(0, staged_cycle);

    // fillers complete picture 0 while picture 1 waits unstaged
    wait_start_offered(1);
    offered_cycle = cycle;
    while (sao_next < picture_expected[1]) begin
      wait_control();
      if (cycle - offered_cycle > idle_limit) begin
        fatal($sformatf("staging: picture 0 of errors not completed with fillers while picture 1 waited (SAO block %0d of %0d)",
                        sao_next, picture_expected[1]));
      end
    end
    $display("staging: picture 0 of errors complete at SAO %0d cycles after the early start block was offered",
             cycle - offered_cycle);
    expect_start_waits(1, 100, "after its start block cut picture 0 short");
    axi_lock();
    expect_register(ADDR_STATUS, 32'h1, "staging: STATUS while the early start block waits");
    expect_register(ADDR_STAGE, 32'd0, "staging: STAGE while the early start block waits");
    axi_unlock();
    show_early_blocks(1);

    stage_picture(1, staged_cycle);
    expect_stage_cleared(1, staged_cycle);
    wait_case_done();

    // the blocks after picture 1 have no start flag and are dropped
    axi_lock();
    expect_register(ADDR_STATUS, 32'h3, "staging: STATUS after the errors case");
    write_register(ADDR_STATUS, 32'h3);
    expect_register(ADDR_STATUS, 32'd0, "staging: STATUS after clearing");
    axi_unlock();
  endtask

  task automatic run_staging_axi_reset();
    logic [31:0] next_size;
    logic [31:0] next_offsets;
    longint staged_cycle;

    dec_run = 1'b0;
    read_settings("small", 0, next_size, next_offsets);
    load_pictures("b2b", 2, 1);
    stage_picture(2, staged_cycle);
    dec_run = 1'b1;
    expect_stage_cleared(2, staged_cycle);
    wait_until_accepted(picture_stream[2] + 96);

    // the next set is staged when the reset comes in mid-traffic
    axi_lock();
    write_register(ADDR_PIC_SIZE, next_size);
    write_register(ADDR_CHROMA_QP, next_offsets);
    write_register(ADDR_STAGE, 32'd1);
    expect_register(ADDR_STAGE, 32'd1, "staging: STAGE before the AXI reset");
    if (dec_next >= stream_end || sao_next >= expected_end) begin
      report_error("staging: picture 2 was complete before the AXI reset");
    end
    $display("staging: AXI reset at cycle %0d, decoder block %0d of %0d, SAO block %0d of %0d", cycle, dec_next,
             stream_end, sao_next, expected_end);
    axi_reset_pulse();
    software_after_axi_reset();
    expect_register(ADDR_STAGE, 32'd0, "staging: STAGE after the AXI reset");
    expect_register(ADDR_PIC_SIZE, PIC_SIZE_RESET, "staging: PIC_SIZE after the AXI reset");
    expect_register(ADDR_CHROMA_QP, 32'd0, "staging: CHROMA_QP after the AXI reset");
    axi_unlock();
    wait_case_done();

    // the next start block waits for a new set
    load_pictures("small", 0, 1);
    wait_start_offered(0);
    expect_start_waits(0, 300, "after the AXI reset cleared STAGE");
    show_early_blocks(0);
    stage_picture(0, staged_cycle);
    expect_stage_cleared(0, staged_cycle);
    wait_case_done();
  endtask

  task automatic run_staging_core_reset();
    logic [31:0] next_size;
    logic [31:0] next_offsets;
    longint staged_cycle;
    longint release_cycle;

    dec_run = 1'b0;
    read_settings("small", 0, next_size, next_offsets);
    load_pictures("b2b", 2, 1);
    stage_picture(2, staged_cycle);
    dec_run = 1'b1;
    expect_stage_cleared(2, staged_cycle);
    wait_until_accepted(picture_stream[2] + 96);

    // the next set is staged when the core reset comes in mid-traffic
    axi_lock();
    write_register(ADDR_PIC_SIZE, next_size);
    write_register(ADDR_CHROMA_QP, next_offsets);
    write_register(ADDR_STAGE, 32'd1);
    axi_unlock();
    $display("staging: core reset at cycle %0d, decoder block %0d of %0d, SAO block %0d of %0d", cycle, dec_next,
             stream_end, sao_next, expected_end);
    core_reset_assert();
    dec_run = 1'b0;
    dec_valid = 1'b0;

    // the start block of the next picture is offered through the reset and takes the kept set
    load_pictures("small", 0, 1);
    stage_limit = 1;
    dec_run = 1'b1;
    axi_lock();
    expect_register(ADDR_STAGE, 32'd1, "staging: STAGE during the core reset");
    expect_register(ADDR_PIC_SIZE, next_size, "staging: PIC_SIZE during the core reset");
    expect_register(ADDR_CHROMA_QP, next_offsets, "staging: CHROMA_QP during the core reset");
    axi_unlock();
    if (!(dec_valid && dec_next == 0)) begin
      report_error("staging: start block not offered during the core reset");
    end
    rst_n = 1'b1;
    release_cycle = cycle;
    expect_stage_cleared(0, 0);
    if (dec_next == 0 || accept_cycle[0] - release_cycle > 64) begin
      report_error("staging: start block not taken within 64 cycles after the core reset kept its staged set");
    end
    axi_lock();
    read_epoch(epoch_now);
    axi_unlock();
    wait_case_done();
  endtask

  // A second write of 1 to STAGE is moved across the take of a start block, one
  // clk_axi cycle a step. A core reset after each step drops the opened picture
  // and keeps the set. The take itself cannot be seen at the ports, so a write
  // close to it may leave STAGE at 0 or 1, and only writes that end before the
  // handshake or start after the bound have one outcome.
  task automatic run_staging_collision();
    logic [31:0] data;
    longint handshake;
    int step;

    dec_run = 1'b0;
    load_pictures("small", 0, 1);
    axi_lock();
    write_settings(0);
    axi_unlock();
    step = 0;
    do begin
      axi_lock();
      write_register(ADDR_STAGE, 32'd1);
      axi_unlock();
      stage_limit = 1;
      stream_end = 1;
      dec_next = 0;
      fork
        begin
          repeat (COLLISION_LEAD) axi_edge();
          #(drive_ns);
          dec_run = 1'b1;
        end
        begin
          repeat (step) axi_edge();
          axi_lock();
          write_register(ADDR_STAGE, 32'd1);
          axi_unlock();
        end
      join
      wait_until_accepted(1);
      dec_run = 1'b0;
      handshake = accept_cycle[0];
      while (cycle < handshake + TAKE_CYCLES + 2 || cycle < write_response_cycle + TAKE_CYCLES + 2) begin
        wait_control();
      end
      axi_lock();
      axi_read(ADDR_STAGE, data, 0);
      axi_unlock();
      $display("staging: second write of 1 taken at %0d and answered at %0d cycles from the start block's handshake, STAGE reads %0d",
               write_taken_cycle - handshake, write_response_cycle - handshake, data);
      if ($isunknown(data) || data[31:1] !== 31'd0) begin
        report_error($sformatf("staging: STAGE reads 0x%08h", data));
      end else if (write_response_cycle < handshake && data[0] !== 1'b0) begin
        report_error("staging: STAGE reads 1 after a take that followed the second write of 1");
      end else if (write_taken_cycle > handshake + TAKE_CYCLES && data[0] !== 1'b1) begin
        report_error($sformatf("staging: STAGE reads 0 after a write of 1 taken %0d cycles after the start block's handshake",
                               write_taken_cycle - handshake));
      end
      if (step == 0 && write_response_cycle >= handshake) begin
        report_error("staging: the first step's write of 1 did not end before the start block's handshake");
      end

      core_reset_assert();
      wait_cycles(4);
      rst_n = 1'b1;
      wait_cycles(4);
      step++;
      if (step > 3 * TAKE_CYCLES) begin
        fatal("staging: the second write of 1 never passed the take");
      end
    end while (write_taken_cycle <= handshake + TAKE_CYCLES);
    axi_lock();
    read_epoch(epoch_now);
    axi_unlock();

    // the set staged again by the last write goes to the next start block
    load_pictures("small", 0, 1);
    stage_limit = 1;
    dec_run = 1'b1;
    expect_stage_cleared(0, 0);
    wait_case_done();
  endtask

  task automatic run_staging();
    sao_ready_percent = 100;
    run_staging_pictures();
    run_staging_withdraw();
    run_staging_early_start();
    run_staging_axi_reset();
    run_staging_core_reset();
    run_staging_collision();
    expect_status(32'd0, "STATUS after the staging run");
  endtask

  // main
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("case=%s", traffic_case)) begin
      traffic_case = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 400000;
    end
    if (!$value$plusargs("fill_latency=%d", fill_latency_fixed)) begin
      fill_latency_fixed = -1;
    end
    case_root = "tests/cases";
    idle_limit = 20000;

    // half periods on the picosecond grid
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - high_ns;
    drive_ns = $floor(period_ns * 150.0 + 0.5) / 1000.0;
    tick_ns = drive_ns / 2.0;
    control_ns = 2.0 * drive_ns;

    dec_random = xorshift(seed * 32'h9e37_79b9 + 1);
    sao_random = xorshift(seed * 32'h85eb_ca6b + 2);
    spill_random = xorshift(seed * 32'hc2b2_ae35 + 3);
    error_count = 0;
    detail_count = 0;
    checks_on = 1'b0;
    axi_busy = 1'b0;
    dec_run = 1'b0;
    dec_next = 0;
    dec_gap_percent = 0;
    soft_run = 1'b0;
    soft_next = 0;
    soft_staged = 1'b0;
    stage_limit = 0;
    read_address_cycle = 0;
    read_response_cycle = 0;
    write_taken_cycle = 0;
    write_response_cycle = 0;
    picture_begin = 0;
    picture_end = 0;
    stream_end = 0;
    expected_end = 0;
    dec_total = 0;
    dec_first_cycle = 0;
    dec_last_cycle = 0;
    stream_count = 0;
    expected_count = 0;
    tail_count = 0;
    picture_count = 0;
    hold_count = 0;
    sao_next = 0;
    sao_picture = -1;
    sao_ready_percent = 100;
    sao_pattern_period = 0;
    sao_pattern_ready = 0;
    sao_pattern_step = 0;
    sao_hold_enable = 1'b0;
    sao_hold_cycles = 0;
    sao_hold_left = 0;
    sao_hold_index = 0;
    sao_total = 0;
    epoch_now = 3'd0;
    tail_next = 0;
    spill_ready_percent = 100;
    spill_forbidden = 1'b0;
    spill_total = 0;
    spill_case_count = 0;
    fill_head = 0;
    fill_tail = 0;
    fill_count = 0;
    fill_last_time = 0;
    fill_open = 1'b1;
    fill_latency_min = 8;
    fill_latency_span = 0;
    fill_total = 0;
    progress_cycle = 0;
    shadow_pic_size = PIC_SIZE_RESET;
    shadow_chroma_qp = 32'd0;
    shadow_scratch = 32'd0;

    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    $display("test %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);
    started = 1'b1;

    reset_all();
    axi_lock();
    read_epoch(epoch_now);
    axi_unlock();

    case (test_name)
      "basic": run_basic();
      "tall": run_tall();
      "b2b": run_b2b();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "spill": run_spill();
      "flat": run_flat();
      "errors": run_errors();
      "regs": run_regs();
      "backpressure": run_backpressure();
      "workload": run_workload();
      "staging": run_staging();
      "staging_pictures": run_staging_pictures();
      "staging_withdraw": run_staging_withdraw();
      "staging_axi_reset": run_staging_axi_reset();
      "staging_core_reset": run_staging_core_reset();
      "staging_early_start": run_staging_early_start();
      "staging_collision": run_staging_collision();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

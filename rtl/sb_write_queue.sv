module sb_write_queue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 rst_port_n,
  input  logic                 scan_en,

  input  logic [1:0]           offer_lane,
  input  logic [1:0][159:0]    push_data,
  input  logic [1:0][7:0]      push_addr,
  input  logic [1:0][3:0]      push_bank,
  input  logic [1:0][8:0]      push_tag,
  input  logic                 push_last,
  output logic                 ready,

  input  logic [1:0]           grant,
  input  logic [3:0]           bank_write,
  output logic [1:0]           head_valid,
  output logic [1:0][3:0]      head_bank,
  output logic [7:0]           slot_queued,
  output logic [7:0][8:0]      slot_tag,
  output logic [3:0][159:0]    bank_data,
  output logic [3:0][7:0]      bank_addr,
  output logic [1:0]           written_step
);

  // Blocks stay in their slots, with their addresses, from push to write. Only the short order
  // list below moves when writes leave, which keeps the late grants off the wide registers.
  logic [3:0]            count;
  logic [7:0]            entry_valid;
  logic [7:0][3:0]       entry_bank;
  logic [7:0][2:0]       entry_slot;
  logic [7:0][1:0]       entry_marks;
  logic [7:0]            slot_free;
  logic [7:0][159:0]     slot_data;
  logic [7:0][7:0]       slot_addr;

  assign ready = (count <= 4'd6) & !rst;

  logic [1:0]            push_lane;
  logic                  pair_offered;

  assign push_lane = offer_lane & {2{ready}};
  assign pair_offered = (offer_lane == 2'b11);

  logic [1:0]            push_count;

  assign push_count = {1'b0, push_lane[0]} + {1'b0, push_lane[1]};

  // two free slots, lowest first
  logic [2:0]            first_slot;
  logic [2:0]            second_slot;
  logic [7:0]            allocated;
  logic [1:0][2:0]       lane_slot;

  always_comb begin
    first_slot = 3'd0;
    second_slot = 3'd0;
    for (int s = 7; s >= 0; s--) begin
      if (slot_free[s]) begin
        first_slot = 3'(s);
      end
    end
    for (int s = 7; s >= 0; s--) begin
      if (slot_free[s] && 3'(s) != first_slot) begin
        second_slot = 3'(s);
      end
    end
    allocated = '0;
    if (push_count != 2'd0) begin
      allocated[first_slot] = 1'b1;
    end
    if (push_count == 2'd2) begin
      allocated[second_slot] = 1'b1;
    end
  end

  assign lane_slot[0] = first_slot;
  assign lane_slot[1] = push_lane[0] ? second_slot : first_slot;

  // removal from the two oldest entries
  logic [7:0]            released;

  always_comb begin
    released = '0;
    if (grant[0]) begin
      released[entry_slot[0]] = 1'b1;
    end
    if (grant[1]) begin
      released[entry_slot[1]] = 1'b1;
    end
  end

  // the younger entry may leave first; its marks then wait on the oldest
  always_comb begin
    written_step = 2'd0;
    if (grant[0]) begin
      written_step = entry_marks[0] + (grant[1] ? entry_marks[1] : 2'd0);
    end
  end

  // order list for none, one or two leaving
  // The outcomes come from registers and the push alone, and the grants pick one of them last,
  // so that the arbiter's late grants reach the list through a single 3:1 select.
  logic [2:0][3:0]       outcome_count;
  logic [2:0][7:0]       outcome_valid;
  logic [2:0][7:0][3:0]  outcome_bank;
  logic [2:0][7:0][2:0]  outcome_slot;
  logic [2:0][7:0][1:0]  outcome_marks;

  always_comb begin
    for (int leaving = 0; leaving < 3; leaving++) begin
      outcome_count[leaving] = count + {2'b00, push_count} - 4'(leaving);

      for (int j = 0; j < 8; j++) begin
        int   source;
        logic kept;
        logic first_new;
        logic second_new;
        logic take_lane0;
        logic take_lane1;
        logic take_last;

        // a kept entry moves up, then the pushed blocks follow in lane order
        source = (j + leaving < 8) ? j + leaving : 7;
        kept = 4'(j + leaving) < count;
        first_new = 4'(j + leaving) == count && push_lane != 2'b00;
        second_new = 4'(j + leaving) == count + 4'd1 && push_lane == 2'b11;
        take_lane0 = 4'(j + leaving) == count && push_lane[0];
        take_lane1 = (4'(j + leaving) == count && push_lane == 2'b10) || second_new;
        take_last = (first_new && push_lane != 2'b11) || second_new;

        outcome_valid[leaving][j] = kept | first_new | second_new;
        outcome_bank[leaving][j] = (entry_bank[source] & {4{kept}}) | (push_bank[0] & {4{take_lane0}}) |
                                   (push_bank[1] & {4{take_lane1}});
        outcome_slot[leaving][j] = (entry_slot[source] & {3{kept}}) | (first_slot & {3{first_new}}) |
                                   (second_slot & {3{second_new}});
        outcome_marks[leaving][j] = (entry_marks[source] & {2{kept}}) | {1'b0, push_last & take_last};
      end
    end
  end

  logic [3:0]            next_count;
  logic [7:0]            next_valid;
  logic [7:0][3:0]       next_bank;
  logic [7:0][2:0]       next_slot;
  logic [7:0][1:0]       next_marks;

  always_comb begin
    next_count = outcome_count[0];
    next_valid = outcome_valid[0];
    next_bank = outcome_bank[0];
    next_slot = outcome_slot[0];
    next_marks = outcome_marks[0];
    case (grant)
      2'b01: begin
        next_count = outcome_count[1];
        next_valid = outcome_valid[1];
        next_bank = outcome_bank[1];
        next_slot = outcome_slot[1];
        next_marks = outcome_marks[1];
      end
      2'b10: begin
        // the oldest stays and takes over the younger one's marks
        next_count = outcome_count[1];
        next_valid = outcome_valid[1];
        next_bank = outcome_bank[1];
        next_slot = outcome_slot[1];
        next_marks = outcome_marks[1];
        next_bank[0] = entry_bank[0];
        next_slot[0] = entry_slot[0];
        next_marks[0] = entry_marks[0] + entry_marks[1];
      end
      2'b11: begin
        next_count = outcome_count[2];
        next_valid = outcome_valid[2];
        next_bank = outcome_bank[2];
        next_slot = outcome_slot[2];
        next_marks = outcome_marks[2];
      end
      default: begin
        next_count = outcome_count[0];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      entry_valid <= '0;
      entry_marks <= '0;
      slot_free <= '1;
    end else begin
      count <= next_count;
      entry_valid <= next_valid;
      entry_marks <= next_marks;
      slot_free <= (slot_free | released) & ~allocated;
    end
  end

  always_ff @(posedge clk) begin
    entry_bank <= next_bank;
    entry_slot <= next_slot;
  end

  assign head_valid = entry_valid[1:0];
  assign head_bank[0] = entry_bank[0];
  assign head_bank[1] = entry_bank[1];
  assign slot_queued = ~slot_free;

  // block data, address and tag, one clock gate per slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         gclk;
    logic         load;
    logic [159:0] data;
    logic [7:0]   addr;
    logic [8:0]   tag;

    assign load = allocated[s];

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    // steered by the offered lanes, so that the queue's ready stays off the data select
    always_ff @(posedge gclk) begin
      if ((pair_offered && second_slot == 3'(s)) || offer_lane == 2'b10) begin
        data <= push_data[1];
        addr <= push_addr[1];
        tag <= push_tag[1];
      end else begin
        data <= push_data[0];
        addr <= push_addr[0];
        tag <= push_tag[0];
      end
    end

    assign slot_data[s] = data;
    assign slot_addr[s] = addr;
    assign slot_tag[s] = tag;
  end

  // bank write registers
  // Each bank keeps the data and address of its oldest queued block in flops, so the macros take
  // their write data straight from a register. The slot of the bank's second block is kept in
  // flops too, and a grant only enables the load.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic         present;
    logic         third_present;
    logic [7:0]   third_select;
    logic         second_valid;
    logic [7:0]   second_select;
    logic         next_second_valid;
    logic [7:0]   next_second_select;
    logic [1:0]   push_here;
    logic         push_any;
    logic [7:0]   push_select;
    logic [159:0] second_data;
    logic [7:0]   second_addr;
    logic         load;
    logic         gclk;
    logic [159:0] data;
    logic [7:0]   addr;

    // blocks of this bank in the order list
    always_comb begin
      logic [1:0] seen;

      seen = 2'd0;
      third_present = 1'b0;
      third_select = '0;
      for (int j = 0; j < 8; j++) begin
        if (entry_valid[j] && entry_bank[j][b]) begin
          if (seen == 2'd2 && !third_present) begin
            third_present = 1'b1;
            third_select[entry_slot[j]] = 1'b1;
          end
          if (seen != 2'd2) begin
            seen = seen + 2'd1;
          end
        end
      end
      present = (seen != 2'd0);
    end

    // the lanes of one cycle are in different banks, so at most one pushes here
    assign push_here[0] = push_lane[0] & push_bank[0][b];
    assign push_here[1] = push_lane[1] & push_bank[1][b];
    assign push_any = |push_here;

    always_comb begin
      push_select = '0;
      if (push_here[1]) begin
        push_select[lane_slot[1]] = 1'b1;
      end else if (push_here[0]) begin
        push_select[lane_slot[0]] = 1'b1;
      end
    end

    // second block
    // The slot to load does not depend on the grant, which only enables the load.
    assign next_second_valid = bank_write[b] ? third_present | (second_valid & push_any) :
                                               second_valid | (present & push_any);
    assign next_second_select = (second_valid & third_present) ? third_select : push_select;

    always_ff @(posedge clk) begin
      if (rst) begin
        second_valid <= 1'b0;
      end else begin
        second_valid <= next_second_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (bank_write[b] || !second_valid) begin
        second_select <= next_second_select;
      end
    end

    always_comb begin
      second_data = '0;
      second_addr = '0;
      for (int s = 0; s < 8; s++) begin
        second_data = second_data | (slot_data[s] & {160{second_select[s]}});
        second_addr = second_addr | (slot_addr[s] & {8{second_select[s]}});
      end
    end

    // oldest block
    assign load = bank_write[b] | (!present & push_any);

    sb_clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (second_valid) begin
        data <= second_data;
        addr <= second_addr;
      end else if (push_here[1]) begin
        data <= push_data[1];
        addr <= push_addr[1];
      end else begin
        data <= push_data[0];
        addr <= push_addr[0];
      end
    end

    assign bank_data[b] = data;
    assign bank_addr[b] = addr;

    // a granted write finds its block in the bank's registers
    assert property (@(posedge clk) disable iff (rst || !rst_port_n)
      grant[0] && entry_bank[0][b] |-> data == slot_data[entry_slot[0]] && addr == slot_addr[entry_slot[0]]);
    assert property (@(posedge clk) disable iff (rst || !rst_port_n)
      grant[1] && entry_bank[1][b] |-> data == slot_data[entry_slot[1]] && addr == slot_addr[entry_slot[1]]);
  end

  // The checks also wait for the raw port reset, because from an arbitrary start state the
  // registered reset only asserts one edge later.

  // never more than eight entries, and a slot for every entry
  assert property (@(posedge clk) disable iff (rst || !rst_port_n) next_count <= 4'd8);
  assert property (@(posedge clk) disable iff (rst || !rst_port_n) (allocated & ~slot_free) == 8'd0);

endmodule

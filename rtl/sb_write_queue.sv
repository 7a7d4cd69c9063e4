module sb_write_queue (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic [1:0]           offer_lane,
  input  logic [1:0][159:0]    push_data,
  input  logic [1:0][7:0]      push_addr,
  input  logic [1:0][3:0]      push_bank,
  input  logic [1:0][1:0]      push_row,
  input  logic                 push_last,
  output logic                 ready,

  input  logic [1:0]           grant,
  output logic [7:0]           entry_valid,
  output logic [7:0][7:0]      entry_addr,
  output logic [1:0][3:0]      head_bank,
  output logic [7:0][1:0]      entry_row,
  output logic [1:0][159:0]    head_data,
  output logic [1:0]           written_step
);

  // Block data stays in its slot from push to write. Only the short order list below moves
  // when writes leave, which keeps the late grants off the wide data registers.
  logic [3:0]            count;
  logic [7:0][2:0]       entry_slot;
  logic [7:0][1:0]       entry_marks;
  logic [7:0]            slot_free;
  logic [7:0][3:0]       entry_bank;
  logic [7:0][159:0]     slot_data;

  assign ready = (count <= 4'd6) & !rst;

  logic [1:0]            push_lane;
  logic                  pair_offered;

  assign push_lane = offer_lane & {2{ready}};
  assign pair_offered = (offer_lane == 2'b11);

  // compacted push
  logic [1:0]            push_count;
  logic [1:0][7:0]       new_addr;
  logic [1:0][3:0]       new_bank;
  logic [1:0][1:0]       new_row;
  logic [1:0][1:0]       new_marks;

  always_comb begin
    new_addr = push_addr;
    new_bank = push_bank;
    new_row = push_row;
    new_marks = '0;
    push_count = 2'd0;
    case (push_lane)
      2'b01: begin
        push_count = 2'd1;
        new_marks[0] = {1'b0, push_last};
      end
      2'b10: begin
        push_count = 2'd1;
        new_addr[0] = push_addr[1];
        new_bank[0] = push_bank[1];
        new_row[0] = push_row[1];
        new_marks[0] = {1'b0, push_last};
      end
      2'b11: begin
        push_count = 2'd2;
        new_marks[1] = {1'b0, push_last};
      end
      default: begin
        push_count = 2'd0;
      end
    endcase
  end

  // two free slots, lowest first
  logic [2:0]            first_slot;
  logic [2:0]            second_slot;
  logic [7:0]            allocated;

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

  // removal from the two oldest entries
  logic [1:0]            removed;
  logic [3:0]            kept;
  logic [7:0]            released;

  assign removed = {1'b0, grant[0]} + {1'b0, grant[1]};
  assign kept = count - {2'b00, removed};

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

  // order list
  logic [7:0]            next_valid;
  logic [7:0][7:0]       next_addr;
  logic [7:0][3:0]       next_bank;
  logic [7:0][1:0]       next_row;
  logic [7:0][2:0]       next_slot;
  logic [7:0][1:0]       next_marks;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      int plus_one;
      int plus_two;
      logic [1:0] shift;

      // entries move up by the number of writes that left, the oldest stays when only the younger left
      plus_one = (j + 1 < 8) ? j + 1 : j;
      plus_two = (j + 2 < 8) ? j + 2 : j;
      shift = (j == 0 && !grant[0]) ? 2'd0 : removed;

      next_valid[j] = 1'b0;
      next_addr[j] = entry_addr[j];
      next_bank[j] = entry_bank[j];
      next_row[j] = entry_row[j];
      next_slot[j] = entry_slot[j];
      next_marks[j] = 2'd0;

      if (4'(j) < kept) begin
        next_valid[j] = 1'b1;
        case (shift)
          2'd0: begin
            next_addr[j] = entry_addr[j];
            next_bank[j] = entry_bank[j];
            next_row[j] = entry_row[j];
            next_slot[j] = entry_slot[j];
            next_marks[j] = entry_marks[j];
          end
          2'd1: begin
            next_addr[j] = entry_addr[plus_one];
            next_bank[j] = entry_bank[plus_one];
            next_row[j] = entry_row[plus_one];
            next_slot[j] = entry_slot[plus_one];
            next_marks[j] = entry_marks[plus_one];
          end
          default: begin
            next_addr[j] = entry_addr[plus_two];
            next_bank[j] = entry_bank[plus_two];
            next_row[j] = entry_row[plus_two];
            next_slot[j] = entry_slot[plus_two];
            next_marks[j] = entry_marks[plus_two];
          end
        endcase
        if (j == 0 && !grant[0] && grant[1]) begin
          next_marks[j] = entry_marks[0] + entry_marks[1];
        end
      end else if (4'(j) == kept && push_count != 2'd0) begin
        next_valid[j] = 1'b1;
        next_addr[j] = new_addr[0];
        next_bank[j] = new_bank[0];
        next_row[j] = new_row[0];
        next_slot[j] = first_slot;
        next_marks[j] = new_marks[0];
      end else if (4'(j) == kept + 4'd1 && push_count == 2'd2) begin
        next_valid[j] = 1'b1;
        next_addr[j] = new_addr[1];
        next_bank[j] = new_bank[1];
        next_row[j] = new_row[1];
        next_slot[j] = second_slot;
        next_marks[j] = new_marks[1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 4'd0;
      entry_valid <= '0;
      entry_marks <= '0;
      slot_free <= '1;
    end else begin
      count <= kept + {2'b00, push_count};
      entry_valid <= next_valid;
      entry_marks <= next_marks;
      slot_free <= (slot_free | released) & ~allocated;
    end
  end

  always_ff @(posedge clk) begin
    entry_addr <= next_addr;
    entry_bank <= next_bank;
    entry_row <= next_row;
    entry_slot <= next_slot;
  end

  // block data, one clock gate per slot
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic         gclk;
    logic         load;
    logic [159:0] data;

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
      end else begin
        data <= push_data[0];
      end
    end

    assign slot_data[s] = data;
  end

  assign head_bank[0] = entry_bank[0];
  assign head_bank[1] = entry_bank[1];
  assign head_data[0] = slot_data[entry_slot[0]];
  assign head_data[1] = slot_data[entry_slot[1]];

  // never more than eight entries, and a slot for every entry
  assert property (@(posedge clk) disable iff (rst) kept + {2'b00, push_count} <= 4'd8);
  assert property (@(posedge clk) disable iff (rst) (allocated & ~slot_free) == 8'd0);

endmodule

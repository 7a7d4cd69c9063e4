module sb_window_walk #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        window_valid,
  output logic        window_take,
  input  logic [3:0]  window_ctb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [46:0] window_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]  ctb_written,
  output logic        walk_idle,

  input  logic        queue_pop,
  input  logic        group_arrive,
  input  logic        write_done,

  output logic        rd_valid,
  output logic [1:0]  rd_comp,
  output logic [3:0]  rd_bx,
  output logic [3:0]  rd_by,
  output logic        rd_held,
  output logic [3:0]  rd_ctb,

  output logic        slot_valid,
  output logic [1:0]  slot_comp,
  output logic [4:0]  slot_index,
  output logic        slot_read,
  output logic        slot_group_use,
  output logic        slot_group_pop,
  output logic        slot_top_half,
  output logic        slot_half,
  output logic        slot_output,
  output logic        slot_pair,
  output logic        slot_write,
  output logic        slot_cb_capture,
  output logic [11:0] slot_write_index,
  output logic        slot_write_parity,
  output logic        slot_filler,
  output logic        slot_first,
  output logic        slot_last,
  output logic        slot_flush,
  output logic [3:0]  slot_column,
  output logic [3:0]  slot_beta_offset,
  output logic [3:0]  slot_tc_offset,
  output logic [1:0]  slot_pic,
  output logic        slot_window_end
);

  // window record
  logic       walking;
  logic [3:0] ctb;
  logic [3:0] previous_ctb;
  logic [6:0] ctb_x;
  logic [6:0] previous_ctb_x;
  logic       row_parity;
  logic       first_in_row;
  logic       last_in_row;
  logic       first_row;
  logic       last_row;
  logic [3:0] lcols;
  logic [2:0] ccols;
  logic [3:0] luma_final_bx;
  logic [2:0] chroma_final_bx;
  logic       chroma_single;
  logic [4:0] luma_final_slot;
  logic [4:0] chroma_final_slot;
  logic [3:0] beta_offset;
  logic [3:0] tc_offset;
  logic       filler;
  logic [1:0] pic;
  logic [3:0] previous_beta_offset;
  logic [3:0] previous_tc_offset;
  logic       previous_filler;

  // position in the window
  logic       flush;
  logic [1:0] comp;
  logic       held;
  logic [3:0] bx;
  logic [3:0] column;
  logic [4:0] slot;
  logic [4:0] column_final_slot;
  logic       slot_zero;

  // credits
  logic [2:0] queue_credit;
  logic [2:0] groups_ready;
  logic       write_busy;

  // rule 2, checked a cycle late on a record that has waited at least one cycle
  logic [3:0] written_ahead;
  logic       window_written;
  logic       window_waited;
  logic       start;

  assign written_ahead = ctb_written - window_ctb;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_written <= 1'b0;
      window_waited <= 1'b0;
    end else begin
      window_written <= (written_ahead != 4'd0) && (written_ahead <= 4'd3);
      window_waited <= window_valid && !start;
    end
  end

  assign start = !walking && window_valid && window_waited && window_written;
  assign window_take = start;
  assign walk_idle = !walking;

  // slot attributes, where only the last row has a slot after the last read
  logic       luma;
  logic       final_of_column;
  logic       column_final;
  logic       to_flush;
  logic       window_end;
  logic       read;
  logic       needs_group;
  logic       write;
  logic       owner_previous;
  logic [6:0] owner_x;
  logic       advance;

  assign luma = (comp == 2'd0);
  assign final_of_column = (slot == column_final_slot);
  assign read = !(final_of_column && last_row);

  always_comb begin
    if (flush) begin
      column_final = 1'b1;
    end else if (luma) begin
      column_final = !held && (bx == luma_final_bx);
    end else if (held) begin
      column_final = chroma_single;
    end else begin
      column_final = (bx[2:0] == chroma_final_bx);
    end
  end

  assign to_flush = (comp == 2'd2) && column_final && final_of_column && last_in_row && !flush;
  assign window_end = (comp == 2'd2) && column_final && final_of_column && !to_flush;
  assign needs_group = slot_zero && !first_row && (comp != 2'd2);
  assign write = final_of_column && !last_row && (comp != 2'd1);
  assign owner_previous = held && !flush;
  assign owner_x = owner_previous ? previous_ctb_x : ctb_x;

  // credits return a cycle after the pop, which four entries cover at one slot a cycle
  assign advance = walking
                && (queue_credit != 3'd0)
                && (!needs_group || (groups_ready != 3'd0))
                && (!write || !write_busy);

  // window start and walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      flush <= 1'b0;
      comp <= 2'd0;
      held <= 1'b0;
      bx <= 4'd0;
      column <= 4'd0;
      slot <= 5'd0;
      column_final_slot <= 5'd0;
      slot_zero <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
      flush <= 1'b0;
      comp <= 2'd0;
      held <= !window_info[16];
      bx <= window_info[16] ? 4'd0 : 4'd15;
      column <= 4'd0;
      slot <= 5'd0;
      column_final_slot <= window_info[29:25] - {4'd0, !window_info[19]};
      slot_zero <= 1'b1;
    end else if (advance) begin
      if (!final_of_column) begin
        slot <= slot + 5'd1;
        slot_zero <= 1'b0;
      end else begin
        slot <= 5'd0;
        slot_zero <= 1'b1;
        case (comp)
          2'd0: begin
            if (column_final) begin
              column_final_slot <= chroma_final_slot;
              comp <= 2'd1;
              column <= 4'd0;
              held <= flush || !first_in_row;
              bx <= flush ? {1'b0, ccols - 3'd1} : (first_in_row ? 4'd0 : 4'd7);
            end else begin
              column <= column + 4'd1;
              held <= 1'b0;
              bx <= held ? 4'd0 : bx + 4'd1;
            end
          end
          2'd1: begin
            comp <= 2'd2;
          end
          default: begin
            if (to_flush) begin
              column_final_slot <= luma_final_slot;
              flush <= 1'b1;
              comp <= 2'd0;
              column <= 4'd0;
              held <= 1'b1;
              bx <= lcols - 4'd1;
            end else if (column_final) begin
              walking <= 1'b0;
            end else begin
              comp <= 2'd1;
              column <= column + 4'd1;
              held <= 1'b0;
              bx <= held ? 4'd0 : bx + 4'd1;
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      ctb <= window_ctb;
      previous_ctb <= window_ctb - 4'd1;
      ctb_x <= window_info[8:2];
      previous_ctb_x <= window_info[8:2] - 7'd1;
      row_parity <= window_info[9];
      first_in_row <= window_info[16];
      last_in_row <= window_info[17];
      first_row <= window_info[18];
      last_row <= window_info[19];
      lcols <= window_info[23:20];
      ccols <= window_info[32:30];
      luma_final_bx <= window_info[23:20] - 4'd2;
      chroma_final_bx <= window_info[32:30] - 3'd2;
      chroma_single <= (window_info[33:30] == 4'd1);
      luma_final_slot <= window_info[29:25] - {4'd0, !window_info[19]};
      chroma_final_slot <= {1'b0, window_info[37:34]} - {4'd0, !window_info[19]};
      beta_offset <= window_info[41:38];
      tc_offset <= window_info[45:42];
      filler <= window_info[46];
      pic <= window_info[1:0];
      previous_beta_offset <= beta_offset;
      previous_tc_offset <= tc_offset;
      previous_filler <= filler;
    end
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_credit <= 3'(QUEUE_DEPTH);
      groups_ready <= 3'd0;
      write_busy <= 1'b0;
    end else begin
      queue_credit <= queue_credit - {2'd0, advance} + {2'd0, queue_pop};
      groups_ready <= groups_ready + {2'd0, group_arrive} - {2'd0, advance && needs_group};
      if (advance && write) begin
        write_busy <= 1'b1;
      end else if (write_done) begin
        write_busy <= 1'b0;
      end
    end
  end

  // transpose read
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= advance && read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      rd_comp <= comp;
      rd_bx <= bx;
      rd_by <= slot[3:0];
      rd_held <= held;
      rd_ctb <= owner_previous ? previous_ctb : ctb;
    end
  end

  // slot record
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      slot_comp <= comp;
      slot_index <= slot;
      slot_read <= read;
      slot_group_use <= slot_zero && !first_row;
      slot_group_pop <= slot_zero && !first_row && (comp != 2'd1);
      slot_top_half <= !luma && slot_zero && first_row;
      slot_half <= !luma && ((slot_zero && first_row) || !read);
      slot_output <= !(luma && slot_zero && first_row);
      slot_pair <= !slot[0] && read && !(slot_zero && first_row);
      slot_write <= write;
      slot_cb_capture <= final_of_column && !last_row && (comp == 2'd1);
      slot_write_index <= luma ? {1'b0, owner_x, bx} : {2'b10, owner_x, bx[2:0]};
      slot_write_parity <= row_parity;
      slot_filler <= owner_previous ? previous_filler : filler;
      slot_first <= first_row && first_in_row && !flush && luma && (column == 4'd0) && (slot == 5'd1);
      slot_last <= flush && last_row && (comp == 2'd2) && final_of_column;
      slot_flush <= flush;
      slot_column <= column;
      slot_beta_offset <= owner_previous ? previous_beta_offset : beta_offset;
      slot_tc_offset <= owner_previous ? previous_tc_offset : tc_offset;
      slot_pic <= pic;
      slot_window_end <= window_end;
    end
  end

endmodule

module sb_edge_store (
  input  logic            clk,

  input  logic [1:0]      write_lane,
  input  logic [1:0][1:0] write_comp,
  input  logic [1:0][3:0] write_bx,
  input  logic [1:0][3:0] write_by,
  input  logic [1:0]      write_held,
  input  logic [1:0][1:0] write_area,
  input  logic [1:0][1:0] write_bs,
  input  logic [1:0][6:0] write_qp,
  input  logic [1:0]      write_disable,

  input  logic            read_valid,
  input  logic [1:0]      read_comp,
  input  logic [3:0]      read_bx,
  input  logic [3:0]      read_by,
  input  logic            read_held,
  input  logic [1:0]      read_area,
  output logic [1:0]      read_bs,
  output logic [6:0]      read_qp,
  output logic            read_disable
);

  // halves: qp and disable of the 64 regions, luma bs at even rows, chroma bs == 2 at even rows
  logic [6:0] half_qp [2][64];
  logic       half_disable [2][64];
  logic [1:0] half_luma_bs [2][128];
  logic       half_chroma_bs [2][64];

  // column areas: the held column only
  logic [6:0] area_qp [4][8];
  logic       area_disable [4][8];
  logic [1:0] area_luma_bs [4][8];
  logic       area_chroma_bs [4][8];

  // writes
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (write_lane[i]) begin
        if (write_comp[i] == 2'd0) begin
          if (write_held[i]) begin
            area_qp[write_area[i]][write_by[i][3:1]] <= write_qp[i];
            area_disable[write_area[i]][write_by[i][3:1]] <= write_disable[i];
            if (!write_by[i][0]) begin
              area_luma_bs[write_area[i]][write_by[i][3:1]] <= write_bs[i];
            end
          end else begin
            half_qp[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_qp[i];
            half_disable[write_area[i][0]][{write_by[i][3:1], write_bx[i][3:1]}] <= write_disable[i];
            if (!write_by[i][0]) begin
              half_luma_bs[write_area[i][0]][{write_by[i][3:1], write_bx[i]}] <= write_bs[i];
            end
          end
        end else if (!write_by[i][0]) begin
          if (write_held[i]) begin
            area_chroma_bs[write_area[i]][{write_comp[i][1], write_by[i][2:1]}] <= (write_bs[i] == 2'd2);
          end else begin
            half_chroma_bs[write_area[i][0]][{write_comp[i][1], write_by[i][2:1], write_bx[i][2:0]}] <= (write_bs[i] == 2'd2);
          end
        end
      end
    end
  end

  // read, registered with the bank read
  logic [5:0] region;
  logic [1:0] bs;
  logic [6:0] qp;
  logic       disable_flag;

  always_comb begin
    if (read_comp == 2'd0) begin
      region = {read_by[3:1], read_bx[3:1]};
    end else begin
      region = {read_by[2:0], read_bx[2:0]};
    end

    if (read_held) begin
      qp = area_qp[read_area][region[5:3]];
      disable_flag = area_disable[read_area][region[5:3]];
    end else begin
      qp = half_qp[read_area[0]][region];
      disable_flag = half_disable[read_area[0]][region];
    end

    bs = 2'd0;
    if (read_comp == 2'd0) begin
      if (!read_by[0]) begin
        if (read_held) begin
          bs = area_luma_bs[read_area][read_by[3:1]];
        end else begin
          bs = half_luma_bs[read_area[0]][{read_by[3:1], read_bx}];
        end
      end
    end else if (!read_by[0]) begin
      if (read_held) begin
        bs = {area_chroma_bs[read_area][{read_comp[1], read_by[2:1]}], 1'b0};
      end else begin
        bs = {half_chroma_bs[read_area[0]][{read_comp[1], read_by[2:1], read_bx[2:0]}], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_bs <= bs;
      read_qp <= qp;
      read_disable <= disable_flag;
    end
  end

endmodule

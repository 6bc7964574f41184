// Lane output staging: a shifting queue whose first four slots drive the lane output.
module smb_lane_staging #(
  parameter int DEPTH = smb_pkg::STAGE_DEPTH
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         issue,
  input  logic [2:0]   issue_count,
  input  logic         issue_last,
  input  logic         issue_empty,
  input  logic [255:0] chunk_data,
  output logic [4:0]   room,

  output logic [2:0]   col_avail,
  output logic [255:0] col_data,
  output logic [3:0]   col_eor,
  output logic [3:0]   col_empty,
  input  logic [2:0]   col_take
);

  // READ TAG
  logic        tag_valid;
  logic [2:0]  tag_count;
  logic        tag_last;
  logic        tag_empty;

  // CHUNK REGISTER
  logic        out_valid;
  logic [2:0]  out_count;
  logic        out_last;
  logic        out_empty;
  logic [52:0] out_data [4];
  logic        out_clk;

  // SLOTS
  logic [52:0] slot_data [DEPTH];
  logic        slot_eor [DEPTH];
  logic        slot_empty [DEPTH];
  logic [52:0] next_data [DEPTH];
  logic        next_eor [DEPTH];
  logic        next_empty [DEPTH];
  logic [4:0]  occupancy;
  logic [4:0]  next_occupancy;
  logic        slot_clk;

  // Space is reserved when the walker issues, so a chunk register never
  // waits. The take of the same cycle is not counted, to keep col_take off
  // the walker's path to the chunk memories.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= 1'b0;
      tag_count <= '0;
      tag_last <= 1'b0;
      tag_empty <= 1'b0;
      out_valid <= 1'b0;
      out_count <= '0;
      out_last <= 1'b0;
      out_empty <= 1'b0;
      room <= 5'(DEPTH);
    end else begin
      tag_valid <= issue;
      tag_count <= issue_count;
      tag_last <= issue_last;
      tag_empty <= issue_empty;
      out_valid <= tag_valid;
      out_count <= tag_count;
      out_last <= tag_last;
      out_empty <= tag_empty;
      room <= room + 5'(col_take) - (issue ? 5'(issue_count) : 5'd0);
    end
  end

  // Entries beyond the row's count are dropped at the shift below.
  smb_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((tag_valid && !tag_empty) | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    for (int j = 0; j < 4; j++) begin
      out_data[j] <= {chunk_data[64*j+32 +: 32], chunk_data[64*j +: 21]};
    end
  end

  // SHIFT
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_data[i] = '0;
      next_eor[i] = 1'b0;
      next_empty[i] = 1'b0;
      for (int t = 0; t <= 4; t++) begin
        if (col_take == 3'(t)) begin
          if (i + t < 32'(occupancy)) begin
            if (i + t < DEPTH) begin
              next_data[i] = slot_data[i+t];
              next_eor[i] = slot_eor[i+t];
              next_empty[i] = slot_empty[i+t];
            end
          end else if (out_valid && i + t - 32'(occupancy) < 32'(out_count)) begin
            for (int j = 0; j < 4; j++) begin
              if (i + t - 32'(occupancy) == j) begin
                next_data[i] = out_data[j];
                next_eor[i] = out_last && 32'(out_count) == j + 1;
                next_empty[i] = out_empty;
              end
            end
          end
        end
      end
    end
  end

  assign next_occupancy = occupancy - 5'(col_take) + (out_valid ? 5'(out_count) : 5'd0);

  smb_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (col_take != 3'd0 || out_valid || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_eor[i] <= 1'b0;
        slot_empty[i] <= 1'b0;
      end
      occupancy <= '0;
      col_avail <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_eor[i] <= next_eor[i];
        slot_empty[i] <= next_empty[i];
      end
      occupancy <= next_occupancy;
      col_avail <= next_occupancy > 5'd4 ? 3'd4 : next_occupancy[2:0];
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      slot_data[i] <= next_data[i];
    end
  end

  // LANE OUTPUT
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      col_data[64*i +: 64] = {slot_data[i][52:21], 11'd0, slot_data[i][20:0]};
      col_eor[i] = slot_eor[i];
      col_empty[i] = slot_empty[i];
    end
  end

endmodule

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

  output logic [3:0]   col_run,
  output logic         col_ends,
  output logic [255:0] col_data,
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

  // COMBINED VIEW
  // Position p is slot p below the occupancy and then the chunk register, so
  // the next slots are the view shifted by the take.
  localparam int VIEW = DEPTH + 4;

  logic [52:0] view_data [VIEW];
  logic        view_valid [VIEW];
  logic        view_eor [VIEW];
  logic        view_empty [VIEW];
  logic [4:0]  arrive;

  assign arrive = out_valid ? 5'(out_count) : 5'd0;

  always_comb begin
    for (int p = 0; p < VIEW; p++) begin
      view_data[p] = '0;
      view_valid[p] = 1'b0;
      view_eor[p] = 1'b0;
      view_empty[p] = 1'b0;
      if (p < DEPTH && p < 32'(occupancy)) begin
        view_data[p] = slot_data[p];
        view_valid[p] = 1'b1;
        view_eor[p] = slot_eor[p];
        view_empty[p] = slot_empty[p];
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (p - 32'(occupancy) == j && j < 32'(arrive)) begin
            view_data[p] = out_data[j];
            view_valid[p] = 1'b1;
            view_eor[p] = out_last && 32'(out_count) == j + 1;
            view_empty[p] = out_empty;
          end
        end
      end
    end
  end

  // HEAD RUN FOR EACH TAKE
  // The run of the next head is worked out for every take from registers,
  // so the take only selects it.
  logic [3:0] run_for [5];
  logic       ends_for [5];

  always_comb begin
    for (int t = 0; t <= 4; t++) begin
      logic open;
      open = 1'b1;
      run_for[t] = '0;
      ends_for[t] = 1'b0;
      for (int k = 0; k < 4; k++) begin
        if (open && view_valid[t+k]) begin
          run_for[t][k] = 1'b1;
          ends_for[t] = ends_for[t] | view_eor[t+k];
        end
        open = open && view_valid[t+k] && !view_eor[t+k];
      end
    end
  end

  // SHIFT
  logic [4:0] take_is;

  always_comb begin
    for (int t = 0; t <= 4; t++) begin
      take_is[t] = col_take == 3'(t);
    end
    for (int i = 0; i < DEPTH; i++) begin
      next_data[i] = '0;
      next_eor[i] = 1'b0;
      next_empty[i] = 1'b0;
      for (int t = 0; t <= 4; t++) begin
        if (take_is[t]) begin
          next_data[i] = next_data[i] | view_data[i+t];
          next_eor[i] = next_eor[i] | view_eor[i+t];
          next_empty[i] = next_empty[i] | view_empty[i+t];
        end
      end
    end
  end

  assign next_occupancy = occupancy - 5'(col_take) + arrive;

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
      col_run <= '0;
      col_ends <= 1'b0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_eor[i] <= next_eor[i];
        slot_empty[i] <= next_empty[i];
      end
      occupancy <= next_occupancy;
      col_run <= '0;
      col_ends <= 1'b0;
      for (int t = 0; t <= 4; t++) begin
        if (take_is[t]) begin
          col_run <= run_for[t];
          col_ends <= ends_for[t];
        end
      end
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
      col_empty[i] = slot_empty[i];
    end
  end

endmodule

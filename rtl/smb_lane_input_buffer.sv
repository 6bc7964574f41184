// Six-record lane input buffer, written straight from the insert bus.
module smb_lane_input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [3:0]   lane_index,
  input  logic [3:0]   ins_valid,
  input  logic [255:0] ins_data,
  input  logic         pop,
  output logic         not_empty,
  output logic [59:0]  head_record     // {value, column, local row}
);

  localparam int DEPTH = smb_pkg::CREDITS;

  logic [3:0]  slot_hit;
  logic [59:0] incoming;
  logic        arrive;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [2:0]  fill_count;
  logic [59:0] entry [DEPTH];

  // SLOT SELECT
  // The distributor sends at most one valid slot a cycle to a lane.
  always_comb begin
    incoming = '0;
    for (int s = 0; s < 4; s++) begin
      slot_hit[s] = ins_valid[s] && ins_data[64*s +: 4] == lane_index;
      if (slot_hit[s]) begin
        incoming = incoming | ins_data[64*s+4 +: 60];
      end
    end
  end

  assign arrive = |slot_hit;

  // ENTRIES
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_write;
    logic        entry_clk;
    logic [59:0] record;

    assign entry_write = arrive && write_pointer == 3'(e);

    smb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write | ~rst_n),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= incoming;
    end

    assign entry[e] = record;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill_count <= '0;
    end else begin
      if (arrive) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? '0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? '0 : read_pointer + 3'd1;
      end
      fill_count <= fill_count + 3'(arrive) - 3'(pop);
    end
  end

  assign not_empty = fill_count != '0;

  always_comb begin
    head_record = entry[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (read_pointer == 3'(e)) begin
        head_record = entry[e];
      end
    end
  end

endmodule

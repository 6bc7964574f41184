// Lane insert pipeline: row-table read, same-row update and chunk write.
module smb_lane_insert (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        enable,

  input  logic        head_valid,
  input  logic [59:0] head_record,
  output logic        pop,

  output logic [6:0]  lookup_row,
  input  logic        lookup_valid,

  output logic        table_read,
  output logic [6:0]  table_read_address,
  input  logic [36:0] table_read_data,
  output logic        table_write,
  output logic [6:0]  table_write_address,
  output logic [63:0] table_write_data,

  output logic [3:0]  chunk_write,
  output logic [7:0]  chunk_address,
  output logic [63:0] chunk_word,

  input  logic [7:0]  free_chunk0,
  input  logic [7:0]  free_chunk1,
  input  logic        free_has_one,
  input  logic        free_has_two,
  output logic [1:0]  free_pops,

  output logic        busy,
  output logic        drop
);

  // ROW STATE
  typedef struct packed {
    logic [7:0]  head;
    logic [7:0]  tail;
    logic [7:0]  next;
    logic [1:0]  fill;
    logic [10:0] count;
  } row_state_t;

  // POP STAGE
  logic [6:0]  pop_row;

  // UPDATE STAGE
  logic        update_valid;
  logic [6:0]  update_row;
  logic [20:0] update_column;
  logic [31:0] update_value;
  logic        update_row_valid;
  logic        update_forward_write;   // row of the record one ahead
  logic        update_forward_held;    // row of the record two ahead

  logic        live_in;
  row_state_t  state_in;
  row_state_t  state_out;
  logic        need_two;
  logic        need_one;
  logic        admit;

  // WRITE STAGE
  logic        write_valid;
  logic        write_admit;
  logic [6:0]  write_row;
  logic        write_live;
  row_state_t  write_state;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic        word_clk;

  // HELD STATE
  logic        held_live;
  row_state_t  held_state;

  // POP
  assign pop = enable && head_valid;
  assign pop_row = head_record[6:0];
  assign lookup_row = pop_row;
  assign table_read = pop;
  assign table_read_address = pop_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    update_row <= pop_row;
    update_column <= head_record[27:7];
    update_value <= head_record[59:28];
    update_row_valid <= lookup_valid;
    update_forward_write <= update_valid && update_row == pop_row;
    update_forward_held <= write_valid && write_row == pop_row;
  end

  // SAME-ROW UPDATE
  // The two records ahead have not landed in the row table when this one
  // was read, so their states are taken from the pipeline instead.
  always_comb begin
    if (update_forward_write) begin
      live_in = write_live;
      state_in = write_state;
    end else if (update_forward_held) begin
      live_in = held_live;
      state_in = held_state;
    end else begin
      live_in = update_row_valid;
      state_in = update_row_valid ? row_state_t'(table_read_data) : '0;
    end
  end

  assign need_two = !live_in;
  assign need_one = live_in && state_in.fill == 2'd0;
  assign admit = need_two ? free_has_two : (need_one ? free_has_one : 1'b1);

  always_comb begin
    if (!update_valid || !admit) begin
      free_pops = 2'd0;
    end else if (need_two) begin
      free_pops = 2'd2;
    end else if (need_one) begin
      free_pops = 2'd1;
    end else begin
      free_pops = 2'd0;
    end
  end

  always_comb begin
    state_out = state_in;
    if (!live_in) begin
      state_out.head = free_chunk0;
      state_out.tail = free_chunk0;
      state_out.next = free_chunk1;
      state_out.fill = 2'd1;
      state_out.count = 11'd1;
    end else begin
      state_out.fill = state_in.fill + 2'd1;
      state_out.count = state_in.count + 11'd1;
      if (state_in.fill == 2'd3) begin
        state_out.tail = state_in.next;
      end
      if (state_in.fill == 2'd0) begin
        state_out.next = free_chunk0;
      end
    end
  end

  // WRITE STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_admit <= 1'b0;
      drop <= 1'b0;
    end else begin
      write_valid <= update_valid;
      write_admit <= update_valid && admit;
      drop <= update_valid && !admit;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= update_row;
    write_live <= live_in || admit;
    write_state <= admit ? state_out : state_in;
    held_live <= write_live;
    held_state <= write_state;
  end

  // Entry 0 of a chunk carries the number of its successor.
  smb_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (update_valid | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    write_macro <= live_in ? state_in.fill : 2'd0;
    write_address <= live_in ? state_in.tail : free_chunk0;
    write_word <= {update_value, 3'b000, live_in ? free_chunk0 : free_chunk1, update_column};
  end

  // MEMORY WRITES
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      chunk_write[i] = write_admit && write_macro == 2'(i);
    end
  end

  assign chunk_address = write_address;
  assign chunk_word = write_word;
  assign table_write = write_admit;
  assign table_write_address = write_row;
  assign table_write_data = {27'd0, write_state};

  assign busy = update_valid || write_valid;

endmodule
